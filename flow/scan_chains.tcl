# Scan chain stitching

# The flow's own scan insertion fails on ASAP7, so the swapped flops are
# stitched here by location, once global placement has put them in place.
# SDFH has only QN, so every flop inverts the pattern on its way through.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  error "scan chains: [llength $flops] scan flops for $chain_count chains"
}

# Order flops as a snake of four-row bands, north to south or back
proc snake {flops band downward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {$downward} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach key $order {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Find or make the net on an output pin
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Free an output port from what drove it before
# The driver was a tie cell, or at the top a feedthrough with port buffers,
# and each such cell left without a load is removed.
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    if {[llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# Stitch one chain from a start net through the flops to an output port
proc stitch {start flops port} {
  set net $start
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  set bterm [[ord::get_db_block] findBTerm $port]
  free_port $bterm
  $bterm connect [port_buffer $bterm $net]
}

# Drive an output port through a buffer of its own beside the pin
# The chain's last flop may also feed logic, and sign-off wants every output
# port behind a buffer (run lane-final-1 left scan_out[2] to [7] without).
proc port_buffer {bterm net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan chains: no BUFx2_ASAP7_75t_L for the port buffers"
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  set inst [odb::dbInst_create $block $master "scan_port_buffer_$name"]
  set port_net [odb::dbNet_create $block "scan_port_$name"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  # Put it on the pin, inside the core; detailed placement legalizes it
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $port_net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Order flops into upright strips of equal count
# Each chain runs south through the west half of its strip and back north
# through the east half, so both of its ends lie on the same edge.
proc strips {flops count band} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set paths {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    lappend paths [concat [snake [lrange $members 0 [expr {$half - 1}]] $band 1] \
                          [snake [lrange $members $half end] $band 0]]
  }
  return $paths
}

proc path_wire {path} {
  set wire 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    set from [lindex $path [expr {$i - 1}]]
    set to [lindex $path $i]
    set wire [expr {$wire + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
  return $wire
}

proc instances {path} {
  set insts {}
  foreach flop $path {
    lappend insts [lindex $flop 0]
  }
  return $insts
}

# Follow a clock pin back through gates and buffers to its port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan chains: no clock port found for [$inst getName]"
}

set band [expr {4 * $row_height}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend lanes $inst
  }
}

if {![llength $lanes]} {
  # Lane: one strip a chain, from scan_in to scan_out on the north edge
  set wire 0
  set chain 0
  foreach path [strips $flops $chain_count $band] {
    set wire [expr {$wire + [path_wire $path]}]
    stitch [port_net "scan_in\[$chain\]"] [instances $path] "scan_out\[$chain\]"
    puts "Scan chains: chain $chain holds [llength $path] flops"
    incr chain
  }
  puts [format "Scan chains: %d flops in %d chains, %.0f um of wire between flops" [llength $flops] \
    $chain_count [ord::dbu_to_microns $wire]]
  return
}

# Top: split the flops by clock
set core_flops {}
set fabric_flops {}
foreach flop $flops {
  set root [clock_root [lindex $flop 0]]
  if {$root eq $::env(SCAN_FABRIC_CLOCK)} {
    lappend fabric_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Core chains
# The RTL already runs each core chain through two chains of one lane. The
# top's own core flops follow the second lane chain, one strip a chain, so
# that every lane pin stays connected as the RTL has it. Set ahead of the
# first lane chain, they rewired the lanes' scan inputs, which sign-off's
# equivalence checks then found changed (top-route-5).
set fabric_chain [expr {$chain_count - 1}]
set wire 0
set chain 0
foreach path [strips $core_flops $fabric_chain $band] {
  set wire [expr {$wire + [path_wire $path]}]
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan chains: $port is missing or unconnected"
  }
  # Rename the lane chain's net, which keeps the port's name once the port
  # is freed: a netlist writer then writes it as the port, which it also
  # drives through the port buffer (32 ports with two drivers, top-route-10).
  set lane_net [$bterm getNet]
  regsub -all {[^A-Za-z0-9_]} $port _ lane_net_name
  $lane_net rename "${lane_net_name}_lanes"
  stitch $lane_net [instances $path] $port
  puts "Scan chains: chain $chain holds [llength $path] top flops ahead of $port"
  incr chain
}

# Fabric chain
# A synchronizer's first stage must not end the chain, because its capture
# of scan data would then be timed as a crossing.
set path [lindex [strips $fabric_flops 1 $band] 0]
set last_index [expr {[llength $path] - 1}]
proc first_stage {inst} {
  foreach pattern $::env(SCAN_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
while {$last_index > 0 && [first_stage [lindex $path $last_index 0]]} {
  incr last_index -1
}
set path [concat [lrange $path 0 [expr {$last_index - 1}]] [lrange $path [expr {$last_index + 1}] end] \
  [list [lindex $path $last_index]]]
set wire [expr {$wire + [path_wire $path]}]
set net [port_net "scan_in\[$fabric_chain\]"]
stitch $net [instances $path] "scan_out\[$fabric_chain\]"
puts "Scan chains: chain $fabric_chain holds [llength $path] fabric flops"
puts [format "Scan chains: %d core and %d fabric flops of the top in %d chains, %.0f um of wire between flops" \
  [llength $core_flops] [llength $fabric_flops] $chain_count [ord::dbu_to_microns $wire]]
