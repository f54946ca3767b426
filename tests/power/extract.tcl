# Netlist and parasitics of a level

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)

# Estimate parasitics from the placement until a routed SPEF exists
if {$::env(POWER_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
}
