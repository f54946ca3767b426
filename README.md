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

*`aloft_fme` after detailed routing and the threshold swaps of its routed
ECO (run top-route-18, on lane-final-6): eight lanes in two rows, the tile
bus in the centre channel, the feed and result buses in the north channel
and south strip, the west, east and south strips around them; signal and
clock wires on M2 to M7.*

**Status: neither level is signed off on the current RTL.** The RTL since
08e30ea mends four defects (doc/design_review.rst, D1 to D3 and D6), each
with a bench check that failed before the mend: the west readies never rose
when both resets were released close together, a refining lane held the
shared source port, a core reset reloaded the status word while the fabric
could still capture it, and a second MBIST start written during a run was
answered by that run's done. `scan_en` is timed in the `shift` mode, and
`make views` builds the hand-off views.

`fme_lane` stands as lane-final-7 (RTL 7dc4237, flow and constraints of
734511e, slew swaps of dbc68f9): SIGNOFF OPEN with 25 checks passed. Hold
meets in every mode, `shift` included, and `scan_en` meets a buffer alone
at the pin. Two misses are open: setup at SS by 1.5 ps on 6 of 22,396
endpoints, from `tile_valid` to the tile input's enables, and 17 pins at
0.3295 ns against the slew limit of 0.32 ns, all on one tile decoder net of
70 loads. The bench, gate-level runs, mutants, equivalence, LVS, DRC and IR
pass, and so do the flat timing, scan shift and power ratio scripts.

`aloft_fme` of the current RTL was routed on lane-final-7 (top-route-20)
with no violation. Its routed ECO's first buffer pass, routed with the old
wires kept, stopped on a pin without an access point, as in top-route-13,
-18 and -19, so the routed ECO now routes every signal net from the start
(21f9158). Routed that way, the first pass reached 0 violations in 81
minutes, with setup +2.1 ps and hold +0.2 ps on its extracted wires; the
second pass was routing when this was written, so the top of the current
RTL has no final layout and no sign-off run. The last whole
sign-off of the top is top-route-17, on the RTL of 08e30ea with
lane-final-5: 28 passed, open `electrical` on one pin; the top rows of the
table below are from that run. Open items stand in `signoff/pending`, and
the run records in `runs/` give each figure with its cause.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (11580fb, again at 62de004) |
| pipe rate from a search stage one block ahead | 555 / 8 = 69.4 cycles a macroblock, within 2% | 69.38 with random and with worst windows | bench `+test=one_ahead` (62de004) |
| west readies after both resets, released up to 16 core cycles apart | within 32 core plus 8 fabric cycles (49.6 ns) | at most 24.0 ns | bench `+test=fabric_reset` (62de004) |
| tile latency, west port to decoder | at most 6 cycles | 5 (lanes 2, 3, 6 and 7, through a relay; 4 on the others) | `tests/latency` (11580fb) |
| result latency, lane register to east port | at most 5 cycles | 4 | `tests/latency` (11580fb) |
| lane size | about 27,000 cells | 76,208 routed, 5,758 of them hold buffers | lane-final-4 (lane RTL fd8cb72) |
| top own size | about 14,000 cells | 39,219 routed, of which 23,789 from synthesis and the rest hold and repair buffers, clock tree and ECO | `tests/slvt` on top-route-17 (f112089) |
| lane setup at SS, routed | met | -1.5 ps on 6 of 22,396 endpoints, `tile_valid` to the tile input's enables | signoff on lane-final-7 (7dc4237, flow of dbc68f9) |
| lane hold, routed | met | met in every mode, `shift` included (+1.2 ps at FF) | signoff on lane-final-7 |
| top setup at SS, hold at FF (RTL 08e30ea) | met | routed: setup +13.2 ps, hold +1.7 ps at FF after the routed ECO (234 threshold swaps, 245 buffers) | signoff on top-route-17 (f112089) |
| top slew at SS (RTL 08e30ea) | at most 320 ps | 1 pin over: 0.385 ns | signoff on top-route-17 (f112089) |
| lane slew | at most 320 ps | 17 pins over (0.3295 ns), all on one tile decoder net of 70 loads | signoff on lane-final-7 |
| lane outline | 1.6:1 at 54% start | core 217.3 x 135.5 µm, 54.2% | lane-final-2 (fd8cb72) |
| top outline | about 3:1, channels at most 12 µm | 958.5 x 329.6 µm, channels 11.9 µm | top-route-11, top-route-14 |
| lane skew | at most 80 ps | 49.5 ps on timing paths, latency spread 63.0 ps, routed | `tests/flat --lane` on lane-final-7 |
| skew across the hierarchy | at most 100 ps | top, routed: 95.8 ps among the top's own registers, 86.3 ps across the lane boundary, latency spread 108.8 ps (func, SS) | `tests/flat func` on top-route-17 |
| SLVT share | at most 35% of cells | lane 20.9% routed (15,896 of 76,208), top 12.4% (4,846 of 39,219) | `tests/slvt` on lane-final-5 and top-route-17 |
| virus against sustained cell power | at least 1.2 | lane 1.545 (lane-final-7; 1.581 on lane-final-5), top 1.297 (22.7 against 17.5 mW of its own cells) | `tests/power` on lane-final-7 and top-route-17 |
| scan chains | 8 a lane, 33 at the top | lane: 8 of 1,320 or 1,321 flops, flushed in simulation on the routed netlist (lane-final-5 to lane-final-7); top: 33 chains of 210 to 2,851 flops through the lanes, flushed in simulation on the routed netlists of both levels (4,770 bits, no mismatch) | `tests/scan` on lane-final-5 to lane-final-7, and on top-route-17 with lane-final-5 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 and on the RTL of aa81688 |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants in `make ci` (c6c6bc4), again at 62de004 |
| coverage, lines and branches | at least 90% | passes at both levels (lane: lines 100%, branches 99.4%) | signoff coverage in `make ci` (22a90ff), signoff on lane-final-2 |
| IR drop | at most 3% per rail at 1.25 times virus power | lane 0.23% on VDD (1.63 mV) and 0.19% on VSS (lane-final-7) against its share of 0.6% (48.0 mW analysed; estimate, typical-only SRAM views); top 1.38% on VDD and 1.42% on VSS against its share of 1.8% | signoff on lane-final-7 and top-route-17 |
| DRC, LVS | no error beyond a stock block's | lane: DRC passes on the windows drawn (62 of 308; 35,890 markers in 15 rules that stock blocks break too, lane-final-7), LVS passes with the metal traced to the cells' pins (the kit has no LVS deck); top: DRC passes on the windows drawn (634 of 3,168; 930,064 markers in 18 rules that stock blocks break too), LVS passes | signoff on lane-final-7 and top-route-17 (f112089) |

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
