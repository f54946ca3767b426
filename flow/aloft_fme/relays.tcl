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
  set name [$inst getName]
  foreach pattern {u_tile_relay/* g_feed_relay* g_relay* u_source_router/g_row*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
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
set cells {}
set unmatched {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 1} {
    lappend cells $cell
  } else {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  puts "Relays: [llength $unmatched] of [llength $names] buffers not found by name, left in place,\
    such as [lrange $unmatched 0 9]"
}
if {[llength $cells]} {
  remove_buffers {*}$cells
}
puts "Relays: [llength $cells] buffers on the relays' nets removed"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Place a register and the inverter on its output
# SDFH has only QN, so each register drives its bit through an inverter of
# its own. Left where global placement put it, the inverter pulled the bit
# back along the channel and out again: a result relay bit ran 5 buffers
# west to its inverter before it turned east to the collector (top-route-5).
proc place_register {inst x y} {
  $inst setLocation $x $y
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return
  }
  set load [[lindex $loads 0] getInst]
  if {[string match INV* [[$load getMaster] getName]]} {
    $load setLocation $x $y
  }
}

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
    place_register $inst $x [expr {$band_bottom + $row * $row_height}]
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

# Find the east end of the lane array
set lanes_right [$core xMin]
set lanes_left [$core xMax]
foreach lane {u_lane0 u_lane3 u_lane4 u_lane7} {
  lassign [lane_box $block $lane] left bottom right
  set lanes_left [expr {min($lanes_left, $left)}]
  set lanes_right [expr {max($lanes_right, $right)}]
}

# Result relays halfway to the east strip
# Each result relay register stands in its row's outer band, halfway between
# its bit's lane pin and the collector in the east strip, so that both hops
# are at most about 350 um. Left to global placement they stood beside their
# lanes, and the far lanes' hop to the collector missed setup by up to 221 ps
# (top-cts-4).
set moved [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_relay\\?\[([0-7])\\?\]\.u_relay/([a-z_]+)(\\?\[([0-9]+)\\?\])?} \
          [$inst getName] -> lane register - bit]} {
    continue
  }
  switch $register {
    data        {set pin "res_data\[$bit\]"}
    valid       {set pin res_valid; set bit 64}
    lane_credit {set pin res_credit; set bit 65}
    default     {continue}
  }
  set lane_inst [$block findInst u_lane$lane]
  set iterm [$lane_inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "relays: u_lane$lane has no pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  set band [expr {$lane < 4 ? "north" : "south"}]
  lassign [dict get $bands $band] band_bottom band_top
  set row [expr {($band_top - $band_bottom) / $row_height - 3 - 2 * ($bit % 6)}]
  place_register $inst [expr {($x + $lanes_right) / 2}] [expr {$band_bottom + $row * $row_height}]
  dict incr moved $lane
}
foreach lane {0 1 2 3 4 5 6 7} {
  if {![dict exists $moved $lane]} {
    error "relays: no result relay registers of lane $lane"
  }
}
puts "Relays: result relay registers moved halfway to the east strip ([join [dict values $moved] {, }])"

# Source router rows between the queue and their bands
# Each feed row's registers stand in the west strip a third of the way from
# the descriptor queue to that row's outer band (the north channel, or the
# south strip), which the row's lanes face. The queue's selection logic
# takes most of the cycle before the register, and the hop after it has the
# lane's pin budget. Global placement pulled both rows towards the feed
# relays that it saw in the west strip, and row 1's bits then crossed lane 4
# (top-cts-4). Set in the band itself, row 1 missed setup by 179 ps from the
# queue (top-route-5).
set strip_width [expr {$lanes_left - [$core xMin]}]
set queue_y 0
set queue_cells 0
foreach inst [$block getInsts] {
  if {[string match u_desc_queue/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set queue_y [expr {$queue_y + $y}]
    incr queue_cells
  }
}
if {$queue_cells == 0} {
  error "relays: no cells of u_desc_queue"
}
set queue_y [expr {$queue_y / $queue_cells}]
foreach {row band} {0 north 1 south} {
  lassign [dict get $bands $band] band_bottom band_top
  set target [expr {$queue_y + (($band_bottom + $band_top) / 2 - $queue_y) / 3}]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_source_router/g_row\\?\[([01])\\?\]\.(row_data\\?\[([0-9]+)|u_gate/)} \
            [$inst getName] -> cell_row - bit] || $cell_row != $row} {
      continue
    }
    if {$bit eq ""} {
      set bit 128
    }
    set column [expr {$bit % 8}]
    set line [expr {2 * ($bit / 8) - 16}]
    place_register $inst [expr {[$core xMin] + $strip_width * (2 + 5 * $column) / 44}] \
      [expr {$target + $line * $row_height}]
    incr placed
  }
  if {$placed < 128} {
    error "relays: $placed cells of source router row $row found"
  }
  puts [format "Relays: source router row %d, %d cells at y = %.1f um, the queue at %.1f um" \
    $row $placed [ord::dbu_to_microns $target] [ord::dbu_to_microns $queue_y]]
}
