# Scan flop swap

# Swap each plain flop for the scan flop of the same drive and threshold by
# odb, because the flow's scan_replace fails on ASAP7. DFFHQN and SDFH both
# have D, CLK and QN, so the data keeps its polarity. SE follows scan_en, and
# SI is tied low until the chains are stitched, since an open SI is an
# unconstrained endpoint.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# Create the scan-in tie
lassign $::env(TIELO_CELL_AND_PORT) tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_in_tie]
set scan_in_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm $tie_pin] connect $scan_in_low

foreach flop [$block getInsts] {
  set name [$flop getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }

  # Create the twin beside the flop
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_in_low

  # Replace the flop and keep its name
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

# Give each scan input its own tie cell
set tie_port [get_lib_pins -of_objects [get_lib_cells $tie_master] -filter "name == $tie_pin"]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_port 0]

puts "Scan flops: $swapped flops swapped to SDFH"
