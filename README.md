# Aloft-FME

Aloft-FME is the sub-pel motion refinement engine of an 8K encoder SoC. It takes
integer motion vectors from motion search on its west edge, decodes the
compressed reference tiles of each macroblock's window, tries the half- and
quarter-sample candidates around the integer vector with H.264 luma
interpolation, costs each by 4x4 Hadamard SATD and vector bits, and sends the
best quarter-sample vector and its cost east to mode decision. It is built in
the ASAP7 PDK at 1.08 GHz as eight hardened lanes, `fme_lane`, under the top
level `aloft_fme`, with 48 SRAMs.

![aloft_fme routed](runs/aloft_fme_routed.png)

*`aloft_fme` after detailed routing and the routed ECO (run top-route-17):
eight lanes in two rows, the tile bus in the centre channel, the feed and
result buses in the north channel and south strip, the west, east and south
strips around them; signal and clock wires on M2 to M7.*

**Status: `fme_lane` signed off, `aloft_fme` not.** `fme_lane`'s whole
sign-off run ends SIGNOFF PASS (runs lane-final-4 and lane-final-5, which
was rebuilt from an empty build at f112089 and signed off again with 27
checks passed). `aloft_fme`, rebuilt from synthesis in the same run, is
routed with no violation, over the lanes on M7, and then carries a routed
ECO of threshold swaps, two passes of buffers for clock slew, slew and
hold, each routed again with no violation, and final threshold swaps on
the final wires (run top-route-17). Its whole sign-off run meets setup
(+13.2 ps at SS), hold (+1.7 ps at FF), clock slew, IR (1.38% on VDD and 1.42% on VSS against the
top's 1.8%), DRC and LVS, and the project's flat timing, scan, SLVT and
power checks pass. Open is `electrical` alone: one pin over the 320 ps
slew limit (0.385 ns), at an ECO buffer that was placed beside its load
instead of halfway along the channel; the flow now places it halfway
(adeb030), which a rebuild of the routed ECO has yet to route. Open items
stand in `signoff/pending`, and the run records in `runs/` give each
figure below with its cause. RTL is frozen at 08e30ea: a later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 76,208 routed, 5,758 of them hold buffers | lane-final-4 (lane RTL fd8cb72) |
| top own size | about 14,000 cells | 39,219 routed, of which 23,789 from synthesis and the rest hold and repair buffers, clock tree and ECO | `tests/slvt` on top-route-17 (f112089) |
| lane setup at SS, routed | met | +6.2 ps after a routed ECO of 34 threshold swaps | signoff PASS on lane-final-4 (9c35be3, again from 5fd7fd8) and lane-final-5 (90a32c9) |
| lane hold at FF, routed | met | +2.5 ps | signoff PASS on lane-final-4 and lane-final-5 |
| top setup at SS, hold at FF | met | routed: setup +13.2 ps, hold +1.7 ps at FF after the routed ECO (234 threshold swaps, 245 buffers) | signoff on top-route-17 (f112089) |
| top slew at SS | at most 320 ps | 1 pin over: 0.385 ns | signoff on top-route-17 (f112089) |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.5 x 329.6 µm, channels 11.9 µm | top-route-11, top-route-14 |
| lane skew | at most 80 ps | 37.9 ps on timing paths, latency spread 57.4 ps, routed | `tests/flat --lane` on lane-final-5 (583c15b) |
| skew across the hierarchy | at most 100 ps | top, routed: 95.8 ps among the top's own registers, 86.3 ps across the lane boundary, latency spread 108.8 ps (func, SS) | `tests/flat func` on top-route-17 |
| SLVT share | at most 35% of cells | lane 20.9% routed (15,896 of 76,208), top 12.4% (4,846 of 39,219) | `tests/slvt` on lane-final-5 and top-route-17 |
| virus against sustained cell power | at least 1.2 | lane 1.581 (64.4 against 40.7 mW), top 1.297 (22.7 against 17.5 mW of its own cells) | `tests/power` on lane-final-5 and top-route-17 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist (lane-final-5); top: 33 chains of 210 to 2,851 flops through the lanes, flushed in simulation on the routed netlists of both levels (4,770 bits, no mismatch) | `tests/scan` on lane-final-5 and on top-route-17 with lane-final-5 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.34% (2.40 mV) against its share of 0.6% (47.8 mW analysed; estimate, typical-only SRAM views); top 1.38% on VDD and 1.42% on VSS against its share of 1.8% | signoff on lane-final-5 and top-route-17 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 35,403 markers in 16 rules that stock blocks break too), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck); top: DRC passes on the windows drawn (634 of 3,168; 930,064 markers in 18 rules that stock blocks break too), LVS passes | signoff on lane-final-5 and top-route-17 (f112089) |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy and
pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the latency and four-state checks, the lane through placement with its floorplan check and `signoff --early`, and the top's synthesis with `signoff --early` |
| `make test` | the reference model's unit tests |
| `make lane-place`, `make lane-check` | `fme_lane` through placement, and the floorplan and constraint check |
| `make top-place`, `make top-check` | `aloft_fme` through placement on the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks on the final netlists (`make final-checks`: scan shift, SLVT, power ratio, flat timing and skew) |

Make `build/` a link to a folder outside the checkout before a long run. Synthesis,
floorplan, placement, the lane's clock tree and the routed ECO rerun when the
content of their inputs changes (`flow/stage_inputs.py`); the ECO's settings
for the top are in `flow/aloft_fme/eco.mk` for that reason.

## Contents

| folder | contents |
|---|---|
| `doc/` | `spec.rst` (the specification, floorplan and clocking), `interface.rst` (ports, registers, bitstream), `verification.rst` (bench runs and surviving mutants), `integration.rst`, `design_review.rst` |
| `model/` | bit-exact Python reference model and its unit tests |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | case generator and generated cases, unit tests, latency and four-state checks |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement and view scripts, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
