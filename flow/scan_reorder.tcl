# Clock-aware scan reorder

# Neighbours on a chain that hang on different leaves of the tree can differ
# in clock arrival by a few buffer delays, and each such pair then needs hold
# buffers in shift. Once the tree is built, each run of flops between two
# other cells on a chain is put in order of its clock leaves: the flops of a
# leaf stay together, in chain order, and the leaves follow in the order in
# which the chain first reaches them. The last flop of each run keeps its
# place, so the chain's ends, and the rule that no chain ends on a first
# stage, do not change.
set block [ord::get_db_block]

proc reorder_flop {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

# Link each flop to the flop that its QN feeds on the chain
set flops {}
set next [dict create]
set previous [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$inst getName] has no scan input"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [reorder_flop $iterm] ne ""} {
      dict set previous $inst [$iterm getInst]
      dict set next [$iterm getInst] $inst
    }
  }
}

# Collect the runs of flops
set runs {}
foreach inst $flops {
  if {[dict exists $previous $inst]} {
    continue
  }
  set run [list $inst]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
  }
  lappend runs $run
}
set linked 0
foreach run $runs {
  incr linked [llength $run]
}
if {$linked != [llength $flops]} {
  error "scan reorder: [expr {[llength $flops] - $linked}] flops lie on a loop"
}

# Count neighbours on different leaves
proc leaf_changes {run} {
  set changes 0
  for {set i 1} {$i < [llength $run]} {incr i} {
    set from [[[lindex $run [expr {$i - 1}]] findITerm CLK] getNet]
    set to [[[lindex $run $i] findITerm CLK] getNet]
    if {$from ne $to} {
      incr changes
    }
  }
  return $changes
}

# Put each run in leaf order and stitch it again
set before 0
set after 0
foreach run $runs {
  if {[llength $run] < 3} {
    continue
  }
  incr before [leaf_changes $run]
  set last [lindex $run end]
  set leaves [dict create]
  foreach inst [lrange $run 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  lappend order $last
  set net [[[lindex $run 0] findITerm SI] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  incr after [leaf_changes $order]
}
puts "Scan reorder: [llength $flops] flops in [llength $runs] runs, neighbours on different clock leaves $before before and $after after"
