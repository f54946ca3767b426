# Far-lane relay placement

# Each relay data register stands beside the pin of the same bit on the last
# near lane of its row (lane 1, or lane 5 for the south row's feed bus). The
# bus bit then runs from the west strip to that point, where the near lane's
# pin and the relay take it, and on from there to the far lanes, so that it
# passes each point of the channel once, as it would without a relay. Both
# hops are at most about 470 um. Windows spread along the channel took each
# bit twice over their length, once in and once out, and global routing
# overflowed in them by thousands of tracks (top-route-2, top-route-3); in
# the gaps between lanes the relays' own wires ran long (top-cts-4).
# Global placement sees no reason to put a relay midway, since any point
# between the west strip and the far lanes gives the same wire length, so
# the registers are set out here after it, and legalization finds each a
# site. The relays' other registers and gates stand at the east end of the
# near lane.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Remove the buffers on the relays' nets
# Timing-driven global placement buffered the relays' wires while the relays
# stood in the west strip, and those buffers would stay there when the relays
# move: one bit ran from the relay at x = 309 um west to x = 96 um and back
# (top-cts-4). Repair after placement buffers the wires again.
proc relay_unit {inst} {
  set unit [lindex [split [$inst getName] /] 0]
  return [expr {[string match u_tile_relay $unit] || [string match g_feed_relay* $unit]}]
}
set relay_buffers [dict create]
foreach inst [$block getInsts] {
  if {![relay_unit $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[lsearch -exact {D QN A Y} [[$iterm getMTerm] getName]] < 0 || $net eq "NULL"} {
      continue
    }
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        if {[dict exists $relay_buffers [$buffer getName]]} {
          continue
        }
        dict set relay_buffers [$buffer getName] 1
        foreach pin [list [$buffer findITerm A] [$buffer findITerm Y]] {
          if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
}
set names [dict keys $relay_buffers]
set cells [get_cells -quiet $names]
if {[llength $cells] != [llength $names]} {
  error "relays: [llength $names] buffers found, [llength $cells] matched"
}
if {[llength $cells]} {
  remove_buffers {*}$cells
}
puts "Relays: [llength $names] buffers on the relays' nets removed"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find a lane's outline with its halo
proc lane_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "relays: no lane $name in [$block getName]"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Channel bands
lassign [lane_box $block u_lane1] lane1_left north_bottom lane1_right north_top
lassign [lane_box $block u_lane5] lane5_left south_bottom lane5_right south_top
set bands [dict create \
  centre [list $south_top $north_bottom] \
  north  [list $north_top [$core yMax]] \
  south  [list [$core yMin] $south_bottom]]

# Relay, the near lane and band it follows, and the lane pin of each data bit
set relays {
  u_tile_relay            u_lane1 centre {tile_data 256 tile_last}
  g_feed_relay*0*.u_relay u_lane1 north  {feed_data 128 feed_desc}
  g_feed_relay*1*.u_relay u_lane5 south  {feed_data 128 feed_desc}
}

foreach {pattern lane band pins} $relays {
  lassign $pins bus width flag
  lassign [dict get $bands $band] band_bottom band_top
  set band_rows [expr {($band_top - $band_bottom) / $row_height}]
  set lane_inst [$block findInst $lane]
  lassign [lane_box $block $lane] lane_left lane_bottom lane_right

  # Data registers beside their bits
  set placed 0
  set others {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [lindex [split [$inst getName] /] 0]]} {
      continue
    }
    if {![regexp {/out_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
      lappend others $inst
      continue
    }
    set pin [expr {$bit < $width ? "$bus\[$bit\]" : $flag}]
    set iterm [$lane_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "relays: $lane has no pin $pin"
    }
    lassign [$iterm getAvgXY] found x y
    set row [expr {2 + 2 * ($bit % 4)}]
    $inst setLocation $x [expr {$band_bottom + $row * $row_height}]
    incr placed
  }
  if {$placed == 0} {
    error "relays: no data registers of $pattern"
  }

  # The rest at the near lane's east end
  set index 0
  foreach inst $others {
    set row [expr {1 + 2 * ($index % max(1, $band_rows / 2 - 1))}]
    set column [expr {$index / max(1, $band_rows / 2 - 1)}]
    $inst setLocation [expr {$lane_right - [ord::microns_to_dbu 4.0] * ($column + 1)}] \
      [expr {$band_bottom + $row * $row_height}]
    incr index
  }
  puts [format "Relays: %s, %d data registers beside the pins of %s, %d other cells at its east end" \
    $pattern $placed $lane [llength $others]]
}
