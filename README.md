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

*`aloft_fme` after detailed routing (run top-route-5): eight lanes in two
rows, the tile bus in the centre channel, the feed and result buses in the
north channel and south strip, the west, east and south strips around
them; signal and clock wires on M2 to M7.*

**Status: `fme_lane` signed off, `aloft_fme` not.** `fme_lane` was
rebuilt on a new machine, routed with no violation, repaired by 34
threshold swaps on the routed database, and its whole sign-off run ends
SIGNOFF PASS, 27 checks passed (run lane-final-3). `aloft_fme` has been
routed for the first time, with no router violation, and merged with the
lane GDS (run top-route-5). Its whole sign-off run (SIGNOFF FAIL, 20 checks passed, DRC and LVS among them) fails on slack (setup
-496.9 ps, hold -55.1 ps), slew, port register skew, IR drop (57.2% on VSS
in the channels' rows, 5.8% on VDD), and on equivalence at the lanes'
scan inputs; structure and crossings failed for want of configuration
entries, which are now written and pass on that layout. The worst setup
path, the north row's BIST status across both rows, is answered in the RTL
(bab51b4), and the scan order that broke equivalence in the flow (47d646b), but neither is laid out yet. Open items stand in `signoff/pending`, and
the run records in `runs/` give each figure below with its cause. RTL is
not frozen.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 76,208 routed, 5,758 of them hold buffers | lane-final-3 (fd8cb72) |
| top own size | about 14,000 cells | 31,880 routed, 3,174 of them hold buffers | top-route-5 (fa8c3eb) |
| lane setup at SS, routed | met | +6.2 ps after a routed ECO of 34 threshold swaps | signoff PASS on lane-final-3 (ECO 57c81ea) |
| lane hold at FF, routed | met | +2.5 ps | signoff PASS on lane-final-3 |
| top setup at SS, hold at FF | met | routed: setup -496.9 ps (351 endpoints), hold -55.1 ps at FF (161 endpoints); worst path the north row's BIST status | signoff on top-route-5 (fa8c3eb) |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.5 x 329.6 µm, channels 11.9 µm | top-route-5 |
| lane skew | at most 80 ps | 59.5 ps on timing paths, latency spread 74.1 ps, routed | `tests/flat --lane` on lane-final-2 |
| skew across the hierarchy | at most 100 ps | top, routed: 452.2 ps among the top's own registers, 371.5 ps across the lane boundary, latency spread 487.4 ps (func, SS) | `tests/flat func slow` on top-route-5 |
| SLVT share | at most 35% of cells | lane 20.9% routed (15,896 of 76,208), top 11.7% (3,742 of 31,880) | `tests/slvt` on lane-final-3 and top-route-5 |
| virus against sustained cell power | at least 1.2 | 1.578 (lane, routed: 65.6 against 41.6 mW) | `tests/power` on lane-final-2 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist; top: 33 chains of 210 to 2,849 flops through the lanes, flushed in simulation on the routed netlists of both levels (4,768 bits, no mismatch) | `tests/scan` on lane-final-2 and on top-route-5 with lane-final-3 |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff mutants (11580fb) |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (22a90ff) |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.34% (2.40 mV) against its share of 0.6% (47.8 mW analysed; estimate, typical-only SRAM views); top 57.2% on VSS and 5.8% on VDD against its share of 1.8% | signoff on lane-final-3 and top-route-5 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 35,403 markers in 16 rules that stock blocks break too), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck); top: DRC passes on the windows drawn (634 of 3,168; 343,194 markers in 18 stock rules), LVS passes | signoff on lane-final-3 and top-route-5 |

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

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes (`flow/stage_inputs.py`).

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
