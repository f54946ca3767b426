# Clock buffer chains

# Add one chain buffer at (x, y) driven by net, and return its output net
proc clock_chain_buffer {name index net master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${name}_$index"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${name}_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return [list $net $buffer]
}

# Build a chain of count buffers from a net, set out evenly from (x0, y0)
# towards (x1, y1), and return its last net and its buffers. The names are
# NAME_1 to NAME_count, and NAME_net_1 and so on for the nets.
proc clock_chain {name net master count x0 y0 x1 y1} {
  set buffers {}
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    lassign [clock_chain_buffer $name $i $net $master \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] net buffer
    lappend buffers $buffer
  }
  return [list $net $buffers]
}

# Build a chain of count buffers from a net along a path of points
# {x0 y0 x1 y1 ...}, and return its last net and its buffers. The first
# buffer stands at the path's start and the last one a step short of its
# end. Every chain from the trunk's end starts there, so that the trunk's
# last buffer drives some twenty pins at one point rather than as many
# wires.
proc clock_path {name net master count points} {
  set lengths {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set buffers {}
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$total * ($i - 1) / $count}]
    set index 0
    foreach length $lengths {
      if {$distance <= $length || $index == [llength $lengths] - 1} {
        break
      }
      set distance [expr {$distance - $length}]
      incr index
    }
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 3}]] x0 y0 x1 y1
    set fraction [expr {[lindex $lengths $index] > 0 ? $distance / [lindex $lengths $index] : 0.0}]
    lassign [clock_chain_buffer $name $i $net $master \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] net buffer
    lappend buffers $buffer
  }
  return [list $net $buffers]
}
