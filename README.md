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

*`aloft_fme` after detailed routing (run top-route-10): eight lanes in two
rows, the tile bus in the centre channel, the feed and result buses in the
north channel and south strip, the west, east and south strips around
them; signal and clock wires on M2 to M7.*

**Status: `fme_lane` signed off, `aloft_fme` not.** `fme_lane` was
rebuilt again on a new machine with the same layout and its whole
sign-off run ends SIGNOFF PASS, 27 checks passed (run lane-final-4).
`aloft_fme` was routed a second time with no router violation (run
top-route-10), with a power grid that now reaches every channel rail and
denser M8 and M9 straps, slew limits on the lane's pins, clock groups fed
by tuned chains, repair after global routing and west port skids that
load by enable. Its sign-off run without DRC (20 checks passed) leaves
setup at -55.6 ps (50 endpoints), hold at -15.6 ps at FF, 424 pins over
the slew limit, clock slew of 459 ps on 27 pins, IR drop of 2.33% on VDD
and 2.14% on VSS against the top's share of 1.8%, and 32 scan outputs with
two drivers, a flow fault that is fixed but not yet laid out. DRC was not
run on this layout. Open items stand in `signoff/pending`, and the run
records in `runs/` give each figure below with its cause. RTL is not
frozen: the top's RTL changed in 9c35be3.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 76,208 routed, 5,758 of them hold buffers | lane-final-4 (lane RTL fd8cb72) |
| top own size | about 14,000 cells | 35,601 placed (sign-off's count), mostly hold and repair buffers | top-route-10 (ced10c9) |
| lane setup at SS, routed | met | +6.2 ps after a routed ECO of 34 threshold swaps | signoff PASS on lane-final-4 (9c35be3) |
| lane hold at FF, routed | met | +2.5 ps | signoff PASS on lane-final-4 |
| top setup at SS, hold at FF | met | routed: setup -55.6 ps (50 endpoints, TNS -0.94 ns), hold -15.6 ps at FF (33 endpoints) | signoff on top-route-10 (ced10c9) |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.5 x 329.6 µm, channels 11.9 µm | top-route-10 |
| lane skew | at most 80 ps | 59.5 ps on timing paths, latency spread 74.1 ps, routed | `tests/flat --lane` on lane-final-2 |
| skew across the hierarchy | at most 100 ps | top, routed: 145.1 ps among the top's own registers, 139.8 ps across the lane boundary, latency spread 159.1 ps (func, SS) | `tests/flat func slow` on top-route-10 |
| SLVT share | at most 35% of cells | lane 20.9% routed (15,896 of 76,208), top 13.4% (4,763 of 35,587) | `tests/slvt` on lane-final-4 and top-route-10 |
| virus against sustained cell power | at least 1.2 | 1.578 (lane, routed: 65.6 against 41.6 mW) | `tests/power` on lane-final-2 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist; top: 33 chains of 210 to 2,849 flops through the lanes, flushed in simulation on the routed netlists of both levels (4,768 bits, no mismatch) | `tests/scan` on lane-final-2 and on top-route-5 with lane-final-3; not run on top-route-10 |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff mutants (11580fb) |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (22a90ff) |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.34% (2.40 mV) against its share of 0.6% (47.8 mW analysed; estimate, typical-only SRAM views); top 2.33% on VDD and 2.14% on VSS against its share of 1.8% (403.6 mW) | signoff on lane-final-4 and top-route-10 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 35,403 markers in 16 rules that stock blocks break too), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck); top: LVS passes on top-route-10, DRC not run on it (it passed on the windows drawn of top-route-5) | signoff on lane-final-4, top-route-10 and top-route-5 |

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
