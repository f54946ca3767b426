# Aloft-FME

Aloft-FME is the sub-pel motion refinement engine of an 8K encoder SoC. It takes
integer motion vectors from motion search on its west edge, decodes the
compressed reference tiles of each macroblock's window, tries the half- and
quarter-sample candidates around the integer vector with H.264 luma
interpolation, costs each by 4x4 Hadamard SATD and vector bits, and sends the
best quarter-sample vector and its cost east to mode decision. It is built in
the ASAP7 PDK at 1.08 GHz as eight hardened lanes, `fme_lane`, under the top
level `aloft_fme`, with 48 SRAMs.

![fme_lane after placement](runs/fme_lane_placed.png)

*`fme_lane` after global and detailed placement (run lane-place-3): window
banks in mirrored columns at the west and east ends, source SRAMs north-middle.*

**Status: not signed off.** Both levels are placed; neither is routed. Open
items stand in `signoff/pending` and `tb/pending`, and the run records in
`runs/` give each figure below with its cause.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| cycles between results of one lane | at most 540 | 531 | bench `+test=sustained` (31c949d) |
| tile latency, west port to decoder | at most 6 cycles | 3 | `tests/latency` (4c9e791) |
| result latency, lane register to east port | at most 5 cycles | 3 | `tests/latency` (4c9e791) |
| lane size | about 27,000 cells | 65,671 placed | lane-place-3 (31c949d) |
| top own size | about 14,000 cells | 18,874 synthesized | top-place-1 (RTL of 17:28) |
| lane setup at SS, placed | WNS no worse than -46 ps | +27.2 ps, TNS 0 | lane-place-3 (31c949d) |
| lane hold at FF, placed, ideal clock | met | +3.3 ps | lane-place-3 (31c949d) |
| top setup at SS, placed | WNS no worse than -46 ps | -688.2 ps, TNS -17.48 ns | top-place-2 (lane views of lane-place-1) |
| lane outline | 1.6:1 at 54% start | 213.5 x 133.1 µm core, 54.2% | lane-place-1 |
| top outline | about 3:1, channels at most 12 µm | 942.7 x 324.7 µm, channels 11.9 µm | top-place-1 |
| SLVT share | at most 35% of cells | lane 22.6%, top 9.7% | lane-place-3, top-place-1 |
| mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | signoff mutants in `make ci` (45b40f1) |
| mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | signoff mutants in `make ci` (45b40f1) |
| skew, IR drop, routing, DRC, LVS | see the specification | not yet run | |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy and
pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's unit tests, `signoff run --only lock,design,bench,mutants` on both levels, the latency and four-state checks, the lane through placement with its floorplan check and `signoff --early`, and the top's synthesis with `signoff --early` |
| `make test` | the reference model's unit tests |
| `make lane-place`, `make lane-check` | `fme_lane` through placement, and the floorplan and constraint check |
| `make top-place`, `make top-check` | `aloft_fme` through placement on the lane's views |

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes (`flow/stage_inputs.py`).

## Contents

| folder | contents |
|---|---|
| `doc/` | `spec.rst` (the specification, floorplan and clocking), `interface.rst` (ports, registers, bitstream), `integration.rst`, `design_review.rst` |
| `model/` | bit-exact Python reference model and its unit tests |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | case generator and generated cases, unit tests, latency and four-state checks |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement and view scripts, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
