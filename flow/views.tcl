# Abstract and timing views

# Load one corner only, because with several loaded every view gets the slow
# clock-to-output, which would hide hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$view_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc, so
# set_driving_cell is a no-op while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Estimate the clock tree
# A placed lane has no tree, and its unbuffered clock net would reach the top
# as a pin of 1.5 pF with 1.5 ns of insertion. A trial tree, which is never
# saved, stands in for it until the lane's own tree is built.
if {$view_source eq "3_place"} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
}
set_propagated_clock [all_clocks]

# Take the extracted parasitics of a routed lane
set spef $::env(RESULTS_DIR)/$view_source.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the views
set views [file dirname $::env(RESULTS_DIR)]/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views
set lib_file $views/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) $lib_file

# Give the pins the kit's slew limit
# The model carries no max_transition, so the top's repair left the far
# lanes' tile inputs on one inverter across 410 um, at a slew of 1.97 ns
# (top-grt-7). The limit is that of the cells behind the pins.
set stream [open $lib_file]
set text [read $stream]
close $stream
if {![regsub {(\n\s*time_unit\s*:[^\n]*\n)} $text "\\1  default_max_transition : 320;\n" text]} {
  error "views: no time_unit line in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# Open the supply pin layer
# The grid promotes the straps of VIEW_SUPPLY_LAYER to the VDD and VSS pins,
# and write_abstract_lef gives them as such, but then blocks the whole layer
# over them as well. No signal is routed that high, so the layer's blockage
# is dropped, to let the bumps land on the straps.
if {$view_corner eq "slow" && [info exists ::env(VIEW_SUPPLY_LAYER)]} {
  set layer $::env(VIEW_SUPPLY_LAYER)
  set lef_file $views/$::env(DESIGN_NAME).lef
  set stream [open $lef_file]
  set text [read $stream]
  close $stream

  # Match each supply pin with the grid's straps
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]} {
      error "views: no $name pin in $lef_file"
    }
    set layers [regexp -all -inline {LAYER \S+} $pin]
    set rects [regexp -all {RECT } $pin]
    if {$layers ne [list "LAYER $layer"] || $rects != $straps} {
      error "views: $name pin in $lef_file has $rects shapes on [join $layers], not the $straps $layer straps of the grid"
    }
    puts "Views: $name pin with its $straps $layer straps"
  }

  # Drop the layer from the obstructions
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: no obstructions in $lef_file"
  }
  set obstructions [string range $text $start $end]
  if {![regsub "\n\\s*LAYER $layer ;(\n\\s*RECT \[^\n\]*)*" $obstructions {} obstructions]} {
    error "views: no $layer obstruction in $lef_file"
  }
  set text "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
}
puts "Views: $view_corner written to $views"
