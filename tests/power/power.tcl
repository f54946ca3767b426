# Standard-cell power of one bench run

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_LEVEL)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Check the core clock
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
  puts "power: FAIL, the constraints define no core_clk"
  exit 1
}
set clock_activity [get_property [get_ports core_clk] activity]
puts "power: core_clk period [get_property $core_clock period] ps, port activity $clock_activity"

# Annotate the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Find the macros
set macros {}
foreach macro $::env(POWER_MACROS) {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $macro"]
}
puts "power: [llength $macros] macro instances left out"

# Count register outputs with activity from the dump
set register_outputs 0
set annotated 0
foreach register [all_registers -cells] {
  if {[get_property $register ref_name] in $::env(POWER_MACROS)} {
    continue
  }
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    incr register_outputs
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}

# Count clock-gate outputs with activity from the dump
set gates 0
set gates_annotated 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    incr gates
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr gates_annotated
    }
  }
}
puts "power: $gates_annotated of $gates clock-gate outputs from the dump"

# Subtract the macros from the total
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
}
report_power > $::env(POWER_REPORT)
puts [format "POWER RESULT %.4f %.4f %.4f %d %d" [expr {($total - $macro_power) * 1e3}] \
  [expr {$macro_power * 1e3}] [expr {$total * 1e3}] $register_outputs $annotated]
