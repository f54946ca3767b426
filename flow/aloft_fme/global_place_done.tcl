# After global placement

source flow/aloft_fme/release_regions.tcl
source flow/aloft_fme/relays.tcl
source flow/scan_chains.tcl
