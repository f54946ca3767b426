# Pin rows along the die edges

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly along the north or south edge at height y, on the M5
# tracks, between two x positions.
proc place_row {pins y from to} {
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set x $from
  foreach pin $pins {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $track $y] -pin_size {0.024 0.24} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Spread pins evenly along the west or east edge at x, on the M4 tracks,
# between two y positions.
proc place_column {pins x from to} {
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set y $from
  foreach pin $pins {
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M4 -location [list $x $track] -pin_size {0.24 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Stop on any signal pin left without a place
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] has no place on the die edge"
    }
  }
}
