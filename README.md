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

*`fme_lane` after detailed routing (run lane-final-2): window banks in
mirrored columns at the west and east ends, source SRAMs north-middle,
signal and clock wires on M2 to M6.*

**Status: `fme_lane` signed off, `aloft_fme` not.** `fme_lane` was
routed with no violation and repaired on the routed database by 45
threshold swaps that move no wire. Its whole sign-off run on that layout
ends SIGNOFF PASS, 28 checks passed (run lane-final-2), also with the top's
latest RTL in its bench (11580fb). `aloft_fme` now has relay registers for
its far lanes, a ranking stage and a registered east ready in its RTL, and
a clock tree of strip spines, clock gate taps and lane taps (run
top-cts-4). After its clock tree stage setup is -154.5 ps and hold +8.0 ps
on placement parasitics, against -279.3 and -35.7 ps before (top-cts-3).
Its global routing is clean (no overflow, 1,191 mm of wire); detailed
routing was started but did not finish in this pass (12,482 violations
after its first pass). No whole sign-off run of the top
has been made. Its worst paths now run from the result relays to the
collector. Open
items stand in `signoff/pending`, and the run records in `runs/` give each
figure below with its cause.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 76,838 routed, 10,799 of them repair and hold buffers | lane-final-2 (fd8cb72) |
| top own size | about 14,000 cells | 32,471 after the clock tree stage, 3,672 of them hold buffers | top-cts-4 (e4ef525) |
| lane setup at SS, routed | met | +2.4 ps after a routed ECO of 45 threshold swaps (-9.1 ps before it) | signoff PASS and `tests/flat --lane` on lane-final-2 (ECO 57c81ea) |
| lane hold at FF, routed | met | +3.7 ps | signoff PASS and `tests/flat --lane` on lane-final-2 |
| top setup at SS, hold at FF | met | setup -154.5 ps, hold +8.0 ps, after the clock tree stage on placement parasitics (worst paths: result relays to the collector) | top-cts-4 (e4ef525) |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.0 x 329.5 µm, channels 11.9 µm | top-cts-4 |
| lane skew | at most 80 ps | 59.5 ps on timing paths, latency spread 74.1 ps, routed | `tests/flat --lane` on lane-final-2 |
| SLVT share | at most 35% of cells | lane 21.0% routed (16,100 of 76,828) | `tests/slvt` on lane-final-2 |
| virus against sustained cell power | at least 1.2 | 1.578 (lane, routed: 65.6 against 41.6 mW) | `tests/power` on lane-final-2 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist; top: 33 stitched, reordered by clock leaf | `tests/scan` on lane-final-2; top-cts-3 |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff mutants (11580fb) |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (22a90ff) |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.24% (1.70 mV) against its share of 0.6% (47.7 mW analysed; estimate, typical-only SRAM views) | signoff on lane-final-2 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 34,974 markers in 15 rules that stock blocks break too), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck) | signoff on lane-final-2 |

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
