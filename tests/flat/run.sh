#!/bin/bash
# Flat timing and clock skew
#
# Usage: tests/flat/run.sh [--lane] [MODE] [CORNER]
set -euo pipefail
cd "$(dirname "$0")/../.."

level=flat
if [ "${1:-}" = --lane ]; then
  level=lane
  shift
fi
modes=${1:-func mbist shift}
corners=${2:-slow fast}
for mode in ${modes}; do
  case ${mode} in func|mbist|shift) ;; *) echo "flat: unknown mode ${mode}"; exit 1 ;; esac
done
for corner in ${corners}; do
  case ${corner} in slow|fast) ;; *) echo "flat: unknown corner ${corner}"; exit 1 ;; esac
done

# Limits
lane_skew_limit=80
flat_skew_limit=100
unannotated_floor=${FLAT_UNANNOTATED_FLOOR:-0}

# Design files
lane_base=build/flow_fme_lane/results/asap7/fme_lane/base
top_base=build/flow_aloft_fme/results/asap7/aloft_fme/base
export FLAT_LANE_NETLIST=${FLAT_LANE_NETLIST:-${lane_base}/6_final.v}
export FLAT_LANE_SPEF=${FLAT_LANE_SPEF:-${lane_base}/6_final.spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-${top_base}/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-${top_base}/6_final.spef}
lane_views=${FLAT_LANE_VIEWS:-build/flow_fme_lane/results/asap7/fme_lane/views}
build=${FLAT_BUILD:-build/flat_timing}/${level}
mkdir -p "${build}"

# Liberty of a corner
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries() {
  local corner=$1
  local vt
  for vt in L R SL; do
    echo "${nldm}/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "${nldm}/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz"
    echo "${nldm}/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "${nldm}/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "${nldm}/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
  done
  echo "${nldm}/fakeram7_64x256.lib"
  echo "${nldm}/fakeram7_128x64.lib"
}

# Constraints of a mode
constraints() {
  if [ $1 = lane ]; then
    echo "${FLAT_SDC:-constraints/fme_lane_$2.sdc}"
  else
    echo "${FLAT_SDC:-constraints/aloft_fme_$2.sdc}"
  fi
}

# Check every input before the first session
inputs="${FLAT_LANE_NETLIST} ${FLAT_LANE_SPEF} $(libraries SS) $(libraries FF)"
if [ ${level} = flat ]; then
  inputs="${inputs} ${FLAT_TOP_NETLIST} ${FLAT_TOP_SPEF} ${lane_views}/fme_lane_slow.lib ${lane_views}/fme_lane_fast.lib"
fi
for mode in ${modes}; do
  inputs="${inputs} $(constraints ${level} ${mode})"
done
missing=0
for file in ${inputs}; do
  if [ ! -s "${file}" ]; then
    echo "flat: missing ${file}"
    missing=1
  fi
done
if [ ${missing} -ne 0 ]; then
  echo "flat: FAIL, inputs missing"
  exit 1
fi

# Timing session
cat > "${build}/session.tcl" <<'EOF'
source tests/flat/skew.tcl
set level $::env(FLAT_LEVEL)
set label "flat: $level $::env(FLAT_MODE) $::env(FLAT_CORNER):"
set reports $::env(FLAT_REPORTS)
set start [clock seconds]
proc step {text} {
  puts "$::label $text ([expr {[clock seconds] - $::start}] s)"
  flush stdout
}

# Libraries
step "reading [llength $::env(FLAT_LIBERTY)] Liberty files"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Netlists
if {$level ne "abstract"} {
  step "reading $::env(FLAT_LANE_NETLIST)"
  read_verilog $::env(FLAT_LANE_NETLIST)
}
if {$level eq "lane"} {
  link_design fme_lane
} else {
  step "reading $::env(FLAT_TOP_NETLIST)"
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design aloft_fme
}

# Check the link
# Tap, filler and decap cells have no Liberty view and stay black boxes.
set unlinked {}
set leaves 0
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    set cell [get_name [$instance cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr unlinked $cell
    }
  }
}
dict for {cell count} $unlinked {
  puts "$label $count instances of $cell are not linked"
}
if {[dict size $unlinked]} {
  error "unlinked instances"
}
set lanes [get_cells -quiet -filter "ref_name == fme_lane" *]
if {$level ne "lane" && [llength $lanes] != 8} {
  error "[llength $lanes] lane instances instead of 8"
}
step "linked [get_name [[sta::top_instance] cell]] with $leaves leaf instances"

# Parasitics
# The reader's warnings are caught and counted, because a SPEF of another
# netlist still annotates every net that happens to share a name.
if {$level eq "lane"} {
  set parasitics [list {} $::env(FLAT_LANE_SPEF)]
} else {
  set parasitics [list {} $::env(FLAT_TOP_SPEF)]
}
if {$level eq "flat"} {
  foreach lane $lanes {
    lappend parasitics [get_full_name $lane] $::env(FLAT_LANE_SPEF)
  }
}
set warnings 0
foreach {path spef} $parasitics {
  step "reading $spef[expr {$path eq {} ? {} : " for $path"}]"
  sta::redirect_string_begin
  if {$path eq ""} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $path $spef} message]
  }
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  foreach line [split $text "\n"] {
    if {[string match Warning* $line]} {
      incr warnings
      if {$warnings <= 10} {
        puts "$label $line"
      }
    }
  }
}
puts "FIGURE spef_warnings $warnings"

# Count the loaded nets without parasitics
# A driver with no load, such as a dummy clock load or an unused input,
# has nothing to extract and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] && [llength [get_fanout -from $driver -flat -pin_levels 1]] < 2} {
    incr dangling
  } else {
    incr unannotated
    if {$unannotated <= 10} {
      puts "$label no parasitics at $name"
    }
  }
}
step "$unannotated loaded nets without parasitics, $dangling drivers without a load"
puts "FIGURE unannotated $unannotated"

# Constraints
# Port budgets count from the mean clock arrival of the top's own registers,
# as in the top's sign-off where the lanes are macros. The lane registers
# would outnumber them here and move every port budget, so the SDC's look-up
# of registers is narrowed to the top's own while it is read.
set ::clock_tree_built 1
if {$level eq "flat"} {
  rename ::sta::all_registers ::sta::all_registers_unfiltered
  proc ::sta::all_registers {args} {
    set found {}
    foreach object [all_registers_unfiltered {*}$args] {
      set instance [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
      if {[skew_partition $instance] eq "aloft_fme"} {
        lappend found $object
      }
    }
    return $found
  }
}
step "reading $::env(FLAT_SDC)"
source $::env(FLAT_SDC)
if {$level eq "flat"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_unfiltered ::sta::all_registers
}

# Open the clock gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. While scan_en is 1,
# each gate's SE is held at 0 here instead, so that its clock reaches them.
set scan_enable [sta::get_port_pin_error port [get_ports scan_en]]
if {[sta::pin_case_logic_value $scan_enable] eq "1"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  step "opened [llength $gates] clock gates for shift"
}

# Worst and total negative slack
# The report fields are input pins, hierarchical pins, capacitance, slew and
# fanout, so that a path shows where it crosses a lane pin.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
foreach {check side} {setup max hold min} {
  step "timing $check"
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1.0} {
    puts "FIGURE ${check}_wns none"
  } else {
    puts [format "FIGURE %s_wns %.1f" $check [sta::time_sta_ui $worst]]
  }
  puts [format "FIGURE %s_tns %.1f" $check [sta::time_sta_ui $total]]

  # Ten worst paths
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
                      -sort_by_slack] 0 9]
  foreach end $ends {
    puts [format "%s %8.1f  %s -> %s" $label [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  sta::redirect_file_begin $reports/$check.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# Registers without a clock, and skew at the slow corner
if {$level ne "abstract"} {
  if {$::env(FLAT_CORNER) eq "slow"} {
    step "skew"
    skew_report $label
  } else {
    skew_registers $label
  }
}
step "done"
EOF

# Run one session
session() {
  local session_level=$1
  local mode=$2
  local corner=$3
  local reports=$4
  mkdir -p "${reports}"
  local library_corner=SS
  [ ${corner} = fast ] && library_corner=FF
  local liberty
  liberty=$(libraries ${library_corner})
  [ ${session_level} = abstract ] && liberty="${liberty} ${lane_views}/fme_lane_${corner}.lib"
  set +e
  FLAT_LEVEL=${session_level} FLAT_MODE=${mode} FLAT_CORNER=${corner} FLAT_REPORTS=${reports} \
  FLAT_LIBERTY="${liberty}" FLAT_SDC=$(constraints ${session_level} ${mode}) \
    sta -no_init -no_splash -threads ${threads} -exit "${build}/session.tcl" 2>&1 \
    | tee "${reports}/session.log" | grep --line-buffered '^flat:\|^Error'
  local status=${PIPESTATUS[0]}
  set -e
  [ ${status} -eq 0 ] && grep -q '^flat: .*: done (' "${reports}/session.log"
}

# Run the sessions of one mode and corner
# The abstract session times the top with the lane's Liberty view, as the
# top's sign-off does, for comparison with the flat result.
run_case() {
  local reports=${build}/$1_$2
  rm -rf "${reports}"
  mkdir -p "${reports}"
  if [ ${level} = flat ]; then
    session abstract $1 $2 "${reports}/abstract" || echo abstract-session >> "${reports}/failed"
  fi
  session ${level} $1 $2 "${reports}" || echo session >> "${reports}/failed"
}

# Run every mode and corner
# Two sessions at a time with two threads each keep to four threads, and a
# flat session holds about 6.5 GB.
parallel=${FLAT_JOBS:-2}
threads=$(( 4 / parallel > 0 ? 4 / parallel : 1 ))
start=${SECONDS}
for mode in ${modes}; do
  for corner in ${corners}; do
    run_case ${mode} ${corner} &
    while [ "$(jobs -rp | wc -l)" -ge ${parallel} ]; do
      wait -n || true
    done
  done
done
wait

# Figure from a session log
figure() {
  awk -v name="$2" -v class="${3:-}" \
    '$1 == "FIGURE" && $2 == name && (class == "" || $3 == class) { print (class == "" ? $3 : $4) }' "$1"
}

# Judge each mode and corner
summary=${build}/summary.txt
: > "${summary}"
verdict=PASS
for mode in ${modes}; do
  for corner in ${corners}; do
    reports=${build}/${mode}_${corner}
    log=${reports}/session.log
    line="${level} ${mode} ${corner}:"
    if [ -e "${reports}/failed" ]; then
      echo "flat: ${line} FAIL ($(echo $(cat "${reports}/failed")) stopped, see ${reports})"
      echo "${line} FAIL" >> "${summary}"
      verdict=FAIL
      continue
    fi
    failures=""

    # Slack
    for check in setup hold; do
      wns=$(figure "${log}" ${check}_wns)
      tns=$(figure "${log}" ${check}_tns)
      line="${line} ${check} WNS ${wns:-?} TNS ${tns:-?}"
      if [ ${level} = flat ]; then
        line="${line} (abstract WNS $(figure "${reports}/abstract/session.log" ${check}_wns))"
      fi
      [ ${check} = setup ] && [ ${corner} = fast ] && continue
      if [ -z "${wns}" ] || awk -v wns="${wns}" 'BEGIN { exit !(wns != "none" && wns < 0) }'; then
        failures="${failures} ${check}"
      fi
    done

    # Parasitics
    unannotated=$(figure "${log}" unannotated)
    warnings=$(figure "${log}" spef_warnings)
    if [ -z "${unannotated}" ] || [ "${unannotated}" -gt "${unannotated_floor}" ] || [ "${warnings:-1}" -ne 0 ]; then
      failures="${failures} parasitics"
    fi

    # Registers that no clock edge reaches
    untimed=$(figure "${log}" untimed_registers)
    if [ "${untimed:-1}" -ne 0 ]; then
      line="${line}, ${untimed:-?} registers untimed"
      failures="${failures} untimed"
    fi

    # Skew
    if [ ${corner} = slow ]; then
      classes=$(awk '$1 == "FIGURE" && $2 == "skew_ps" { print $3 }' "${log}")
      [ -z "${classes}" ] && failures="${failures} skew"
      skews=""
      lane_worst=""
      for class in ${classes}; do
        skew=$(figure "${log}" skew_ps "${class}")
        limit=${flat_skew_limit}
        case ${class} in fme_lane|u_lane*) limit=${lane_skew_limit} ;; esac
        if [ ${limit} = ${lane_skew_limit} ]; then
          worst=${lane_worst#* }
          if [ -z "${lane_worst}" ] || awk -v a="${skew#-}" -v b="${worst#-}" 'BEGIN { exit !(a > b) }'; then
            lane_worst="${class} ${skew}"
          fi
        else
          skews="${skews}, ${class} ${skew}"
        fi
        if awk -v skew="${skew#-}" -v limit="${limit}" 'BEGIN { exit !(skew > limit) }'; then
          failures="${failures} skew-${class}"
        fi
      done
      spread=$(awk '$1 == "FIGURE" && $2 == "latency_ps" && $3 == "all" { printf " %s %s", $6, $4 }' "${log}")
      line="${line}, skew ${lane_worst:-?}${skews} ps, latency spread${spread:- ?} ps"
    fi

    if [ -n "${failures// /}" ]; then
      line="${line} FAIL ($(echo ${failures}))"
      verdict=FAIL
    else
      line="${line} PASS"
    fi
    echo "flat: ${line}"
    echo "${line}" >> "${summary}"
  done
done
echo "flat: skew limits ${lane_skew_limit} ps within a lane, ${flat_skew_limit} ps elsewhere"
echo "flat: ${verdict} after $(( SECONDS - start )) s, reports in ${build}"
[ ${verdict} = PASS ]
