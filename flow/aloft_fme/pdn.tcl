# aloft_fme power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails and M5/M6 straps serve the strips and channels. M7 runs over
# everything, and M8 and M9 carry power only. The M9 straps, under the bumps,
# are the supply pins.
# M8 and M9 are dense, since the bumps stand 50 um apart and the kit's M9 is
# thin. At a pitch of 25 um and 1.6 um straps the lanes' pins read a VDD drop
# of 5.8% (top-route-5). The straps are 1.8 um wide, just under the width at
# which the kit asks for two cuts, on a pitch of 6.25 um that divides the
# bump pitch.
# M7 runs at the lanes' M6 pitch. At 10.8 um, each lane's current
# crowded into the few M7 straps near its supply node and the top read a VDD
# drop of 2.33% over lane 1 (top-route-10); at 5.4 um the same layout reads
# 1.38%. Signals leave M7 over the lanes almost unused.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Upper vias
# pdngen's default arrays break the V6 and V8 spacing rules, which only
# sign-off sees, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lane grid
# Each lane's supply pins are its M6 straps, which the M7 straps cross.
# The core grid stops 0.5 um from each lane, inside the 1 um row halo, so
# that the M5 straps still reach the outermost rail of each channel. Cut at
# 1 um, they stopped short of the ground rail under the north row, whose
# cells then drew their ground along the rail from the strips: 401 mV of VSS
# drop in those rows (top-route-5).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells fme_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
