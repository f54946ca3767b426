# Scan flop swap

# Swap each plain flop for the scan flop of the same drive and threshold by
# odb, because the flow's scan_replace fails on ASAP7. DFFHQN and SDFH both
# have D, CLK and QN, so the data keeps its polarity. SE follows scan_en, and
# SI stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  set name [$flop getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }

  # Create the twin and move the connections over
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Replace the flop and keep its name
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

puts "Scan flops: $swapped flops swapped to SDFH"
