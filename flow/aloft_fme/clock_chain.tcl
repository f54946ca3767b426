# Clock buffer chains

# Build a chain of count buffers from a net, set out evenly from (x0, y0)
# towards (x1, y1), and return its last net and its buffers. The names are
# NAME_1 to NAME_count, and NAME_net_1 and so on for the nets.
proc clock_chain {name net master count x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set buffers {}
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net_$i"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  return [list $net $buffers]
}
