# Hand-off constraints check

set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set sdc $views/${design}_$mode.sdc.unchecked
set start [clock seconds]
proc step {text} {
  puts "Views check: $::mode: $text ([expr {[clock seconds] - $::start}] s)"
  flush stdout
}

# Refuse any trace of the sign-off tool's Tcl
set stream [open $sdc]
set text [read $stream]
close $stream
foreach pattern {{^\s*source\M} {^\s*proc\M} {at_mean_arrival} {clock_arrival} {/opt/signoff}} {
  if {[regexp -line -- $pattern $text line]} {
    error "views: $sdc still holds '$line'"
  }
}
step "[llength [split $text "\n"]] lines, no source and no proc"

# Read the hand-off libraries, netlist and parasitics at both corners
# The lane comes in through its own timing models, as an integrator reads it.
define_corners slow fast
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $library
}
read_liberty -corner slow $views/fme_lane_slow.lib
foreach library $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $library
}
read_liberty -corner fast $views/fme_lane_fast.lib
read_verilog $views/$design.v
link_design $design
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  error "views: $unlinked instances of $design.v have no Liberty cell"
}
step "linked $design.v"

# Count every warning of the readers
# A name that the netlist lacks only warns, and the constraint on it is lost.
set warnings 0
foreach {label command} [list "$design.spef at slow" [list read_spef -corner slow $views/$design.spef] \
                              "$design.spef at fast" [list read_spef -corner fast $views/$design.spef] \
                              [file tail $sdc] [list read_sdc $sdc]] {
  sta::redirect_string_begin
  set failed [catch $command message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error "views: reading $label: $message"
  }
  foreach line [split $output "\n"] {
    if {[string match -nocase *warning* $line]} {
      incr warnings
      puts "Views check: $mode: $line"
    }
  }
  step "read $label"
}
if {$warnings} {
  error "views: $warnings warnings while reading the $mode views"
}

# Report the worst slacks as a fresh session sees them
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step "$design $mode constraints read cleanly"
