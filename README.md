# Aloft-FME

Aloft-FME is the sub-pel motion refinement engine of an 8K encoder SoC. It takes
integer motion vectors from motion search on its west edge, decodes the
compressed reference tiles of each macroblock's window, tries the half- and
quarter-sample candidates around the integer vector with H.264 luma
interpolation, costs each by 4x4 Hadamard SATD and vector bits, and sends the
best quarter-sample vector and its cost east to mode decision. It is built in
the ASAP7 PDK at 1.08 GHz as eight hardened lanes, `fme_lane`, under the top
level `aloft_fme`, with 48 SRAMs.

![fme_lane routed](runs/fme_lane_routed.png)

*`fme_lane` after detailed routing (run lane-final-1): window banks in
mirrored columns at the west and east ends, source SRAMs north-middle,
signal and clock wires on M2 to M6.*

**Status: not signed off.** `fme_lane` is routed to GDS with no routing
violation, and its whole sign-off run passes 23 checks and fails on a setup
miss of 22 ps at SS, on slew at the SRAM read outputs and on the register
comparison with the RTL in the interpolator (run lane-final-1). `aloft_fme` has its
first clock tree and global routing (run top-route-1), and its detailed
routing is not finished. Its clock tree does not yet balance the top
against the lanes, so setup and hold are far from met.
Open items stand in `signoff/pending`, and the run records in `runs/` give
each figure below with its cause.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (14fc408) |
| tile latency, west port to decoder | at most 6 cycles | 4 | `tests/latency` (50b57ba) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (50b57ba) |
| lane size | about 27,000 cells | 76,848 routed, about 10,500 of them repair and hold buffers | lane-final-1 (a7984dd) |
| top own size | about 14,000 cells | 33,273 after global routing, 4,040 of them HB hold buffers | top-route-1 (14fc408) |
| lane setup at SS, routed | met | -22.3 ps, 14 endpoints (`read_window_q` to the row buffer) | signoff on lane-final-1 |
| lane hold at FF, routed | met | +1.0 ps | `tests/flat --lane` on lane-final-1 |
| top setup at SS, hold at FF | met | setup -453.3 ps without scan paths (1,757 endpoints), -795.2 ps with them; hold -162.4 ps; after global routing, placement parasitics | top-route-1 (14fc408) |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-1 (a7984dd) |
| top outline | about 3:1, channels at most 12 µm | 958.0 x 329.5 µm, channels 11.9 µm | top-route-1 |
| lane skew | at most 80 ps | 56.2 ps on timing paths, latency spread 79.9 ps, routed | `tests/flat --lane` on lane-final-1 |
| SLVT share | at most 35% of cells | lane 19.7% routed (15,106 of 76,832) | `tests/slvt` |
| virus against sustained cell power | at least 1.2 | 1.550 (lane, routed: 62.9 against 40.6 mW) | `tests/power` on lane-final-1 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist; top: 33 stitched, reordered by clock leaf | `tests/scan` on lane-final-1; top-route-1 |
| mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | signoff mutants in `make ci` (91426d4) |
| mutants caught, lane | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | signoff mutants in `make ci` (91426d4) |
| coverage, lines and branches | at least 90% | passes at both levels | signoff coverage in `make ci` (91426d4) |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.30% on VDD, 0.21% on VSS, against its share of 0.6% (47.7 mW analysed; estimate, typical-only SRAM views) | signoff on lane-final-1 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 35,325 markers in 14 rules that stock blocks break too), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck) | signoff on lane-final-1 |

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
