# fme_lane power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M6 straps are the lane's supply pins, for the top's M7 straps to land on.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Datapath straps
# The interpolator, SATD and decoder between the bank columns draw the most
# current, so a second set of M5 straps halves the pitch there.
set core [[ord::get_db_block] getCoreArea]
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
set datapath_start [expr {ceil(($bank_width + 2.7) / 5.4) * 5.4 + 0.3 + 2.7}]
set datapath_width [expr {[ord::dbu_to_microns [$core dx]] - 2 * $datapath_start}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $datapath_start \
  -number_of_straps [expr {int($datapath_width / 5.4) + 1}]

# SRAM grid
# The SRAMs' M4 rails join the M5 straps above them through V4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
