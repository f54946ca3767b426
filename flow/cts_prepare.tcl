# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on
# M5 at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. cts_finish.tcl hangs each one on the register
# tree instead.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
