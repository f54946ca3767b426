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

*`aloft_fme` in its final layout (run top-route-20, on lane-final-7): eight
lanes in two rows, the tile bus in the centre channel, the feed and result
buses in the north channel and south strip, the west, east and south strips
around them; signal and clock wires on M2 to M7, those over the lanes on
M7.*

**Status: the lane is signed off on the current RTL, and the top is not.**
The RTL since 08e30ea mends four defects (doc/design_review.rst, D1 to D3
and D6), each with a bench check that failed before the mend: the west
readies never rose when both resets were released close together, a refining
lane held the shared source port, a core reset reloaded the status word
while the fabric could still capture it, and a second MBIST start written
during a run was answered by that run's done. `scan_en` is timed in the
`shift` mode, and `make views` builds the hand-off views.

`fme_lane` is signed off as lane-final-8 (RTL 7dc4237, flow and constraints
of 494ec88): SIGNOFF PASS with 27 checks passed, at 195b0c9 and again on the
same layout rebuilt from synthesis at 1ca44a5. Setup is +10.4 ps at SS, hold
+3.1 ps at FF, no pin is over a limit, the static drop is 0.23% against the
lane's share of 0.6%, and the flat timing, scan shift and power ratio scripts
pass.

`aloft_fme` is not signed off. Its last finished layout is top-route-20 (RTL
of aa81688 on lane-final-7), which gives SIGNOFF OPEN at 63dc793 with 28
checks passed and only `levels` open, because lane-final-7 is not signed
off: setup +11.6 ps at SS, hold +2.9 ps at FF, no pin over a limit, static
drop 1.29% on VDD and 1.45% on VSS against the top's share of 1.8%. The flat
timing of that layout misses hold by 0.5 ps at FF inside `u_lane7`. The top
on lane-final-8 (top-route-22) is routed, but its routed ECO had not
finished when this was written, so no sign-off of it exists yet. Open items stand in
`signoff/pending`, and the run records in `runs/` give each figure with its
cause.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb, again at 62de004) |
| pipe rate from a search stage one block ahead | 555 / 8 = 69.4 cycles a macroblock, within 2% | 69.38 with random and with worst windows | bench `+test=one_ahead` (62de004) |
| west readies after both resets, released up to 16 core cycles apart | within 32 core plus 8 fabric cycles (49.6 ns) | at most 24.0 ns | bench `+test=fabric_reset` (62de004) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 80,589 placed (sign-off count), 69,833 from synthesis | lane-final-8 (lane RTL 7dc4237) |
| top own size | about 14,000 cells | 39,373 routed, of which 23,698 from synthesis and the rest hold and repair buffers, clock tree and ECO | `tests/slvt` on top-route-20 (63dc793) |
| lane setup at SS, routed | met | +10.4 ps (the valids at 35% of the period, the other inputs at 30%) | signoff on lane-final-8 (494ec88) |
| lane hold, routed | met | met in every mode, `shift` included (+3.1 ps at FF) | signoff on lane-final-8 |
| top setup at SS, hold at FF | met | routed: setup +11.6 ps, hold +2.9 ps at FF after the routed ECO (298 threshold swaps, 135 buffers) | signoff on top-route-20 (63dc793) |
| top slew | at most 320 ps | no pin over, in every mode and corner | signoff on top-route-20 (63dc793) |
| lane slew | at most 320 ps | no pin over | signoff on lane-final-8 |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.5 x 329.6 µm, channels 11.9 µm | top-route-11, top-route-14 |
| lane skew | at most 80 ps | 68.1 ps on timing paths, latency spread 88.4 ps, routed | `tests/flat --lane` on lane-final-8 |
| flat timing across the hierarchy | met in every mode | setup +9.8 ps at SS; hold -0.5 ps at FF inside `u_lane7` (+1.2 ps in the lane alone), +17.0 ps at SS | `tests/flat` on top-route-20 with lane-final-7 |
| skew across the hierarchy | at most 100 ps | top, routed: 95.1 ps among the top's own registers, 97.3 ps across the lane boundary, latency spread 120.3 ps (func, SS) | `tests/flat func` on top-route-20 |
| SLVT share | at most 35% of cells | lane 19.9% routed (15,291 of 76,866, lane-final-7), top 12.5% (4,914 of 39,373) | `tests/slvt` on lane-final-7 and top-route-20 |
| virus against sustained cell power | at least 1.2 | lane 1.548 (lane-final-8; 1.545 on lane-final-7), top 1.281 (22.8 against 17.8 mW of its own cells) | `tests/power` on lane-final-8 and top-route-20 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist (lane-final-5 to lane-final-8); top: 33 chains of 211 to 2,851 flops through the lanes, flushed in simulation on the routed netlists of both levels (4,760 bits, no mismatch) | `tests/scan` on lane-final-5 to lane-final-8, and on top-route-20 with lane-final-7 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 and on the RTL of aa81688 |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.23% on VDD (1.59 mV) and 0.22% on VSS (lane-final-8) against its share of 0.6% (48.3 mW analysed; estimate, typical-only SRAM views); top 1.29% on VDD and 1.45% on VSS against its share of 1.8% | signoff on lane-final-8 and top-route-20 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 36,551 markers in 14 rules that stock blocks break too, lane-final-8), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck); top: DRC passes on the windows drawn (634 of 3,168; 928,504 markers in 18 rules that stock blocks break too), LVS passes | signoff on lane-final-8 and top-route-20 (63dc793) |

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
