# Register clock skew
#
# Skew is taken on every register-to-register timing path whose launch and
# capture registers are clocked by the same clock, and is the capture
# register's clock arrival minus the launch register's clock arrival. The
# arrival is the late arrival of the register's active clock edge at its clock
# pin, less the time of that edge at the clock source, with the on-chip
# variation derates set to 1.0 because they belong to the slack and not to the
# tree. Clock gates, SRAMs and ports are not registers and take no part. A
# path is within a partition (the top or one lane) when both registers are in
# it, and crosses the hierarchy when they are in different partitions. Paths
# between the same two registers share one skew, so each pair counts once. The
# figure of a class is the skew of largest magnitude over its pairs. The
# latency spread of a partition, its latest minus its earliest register
# arrival, is given for information only.

# Active edge of a register clock pin
proc skew_active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Lane instance that holds an instance, or else the top design
proc skew_partition {instance} {
  set top [sta::top_instance]
  set parent [$instance parent]
  while {$parent ne $top} {
    if {[get_name [$parent cell]] eq "fme_lane"} {
      return [get_full_name $parent]
    }
    set parent [$parent parent]
  }
  return [get_name [$top cell]]
}

# Registers with their partition, clock and arrival in ps
# A register reached by two clocks has no single arrival, so it is reported
# and left out. A register that no clock edge reaches on its active edge is
# untimed in the mode and counted.
proc skew_registers {{label skew:}} {
  set registers {}
  set edges {}
  set several {}
  set untimed {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source_edge {rise fall} {
      set source_time [sta::time_sta_ui [$clock time $source_edge]]
      foreach pin [all_registers -edge_triggered -clock_pins -${source_edge}_clock $clock] {
        set instance [$pin instance]
        if {[get_property $instance is_memory]} {
          continue
        }
        if {[dict exists $registers $instance]} {
          lappend several [get_full_name $instance]
          continue
        }
        set cell [get_property $instance ref_name]
        if {![dict exists $edges $cell]} {
          dict set edges $cell [skew_active_edge $pin]
        }
        set arrival [get_property $pin arrival_max_[dict get $edges $cell]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          lappend untimed [get_full_name $instance]
          continue
        }
        dict set registers $instance [list [skew_partition $instance] $clock_name \
          [expr {$arrival - $source_time}] [get_full_name $instance]]
      }
    }
  }
  foreach name [lsort -unique $several] {
    puts "$label $name is clocked by more than one clock and left out"
  }
  foreach name [lrange [lsort $untimed] 0 9] {
    puts "$label no clock reaches the active edge of $name"
  }
  puts "FIGURE untimed_registers [llength $untimed]"
  return $registers
}

# Measure and print the skew figures
proc skew_report {{label skew:}} {
  puts "$label skew is capture minus launch clock arrival on register-to-register paths of one clock"
  puts "$label arrivals are late, of the active edge, with derates 1.0, clock gates and SRAMs excluded"

  # Remove on-chip variation
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Register arrivals
  set registers [skew_registers $label]
  puts "$label [dict size $registers] registers"
  set latest {}
  set earliest {}
  dict for {instance entry} $registers {
    lassign $entry partition clock arrival
    foreach group [list $partition all] {
      set key [list $group $clock]
      if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
        dict set latest $key $arrival
      }
      if {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} {
        dict set earliest $key $arrival
      }
    }
  }

  # Walk every launch register to its capture registers
  set worst {}
  set pairs {}
  set done 0
  dict for {instance entry} $registers {
    lassign $entry partition clock launch_arrival launch_name
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set captures {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set capture [$pin instance]
      if {[dict exists $captures $capture] || ![dict exists $registers $capture]} {
        continue
      }
      dict set captures $capture 1
      lassign [dict get $registers $capture] capture_partition capture_clock capture_arrival capture_name
      if {$capture_clock ne $clock} {
        continue
      }
      set class [expr {$capture_partition eq $partition ? $partition : "crossing"}]
      set skew [expr {$capture_arrival - $launch_arrival}]
      dict incr pairs $class
      if {![dict exists $worst $class] || abs($skew) > abs([lindex [dict get $worst $class] 0])} {
        dict set worst $class [list $skew $launch_name $capture_name $clock]
      }
    }
    incr done
    if {$done % 20000 == 0} {
      puts "$label $done of [dict size $registers] launch registers traced"
      flush stdout
    }
  }

  # Figures
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] skew launch capture clock
    puts [format "FIGURE skew_ps %s %.1f pairs %d clock %s launch %s capture %s" \
      $class $skew [dict get $pairs $class] $clock $launch $capture]
  }
  foreach key [lsort [dict keys $latest]] {
    lassign $key group clock
    set late [dict get $latest $key]
    set early [dict get $earliest $key]
    puts [format "FIGURE latency_ps %s %.1f clock %s earliest %.1f latest %.1f" \
      $group [expr {$late - $early}] $clock $early $late]
  }
}
