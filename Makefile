# Aloft-FME build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANE_VIEWS_FROM ?= final
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES) LANE_VIEWS_FROM=$(LANE_VIEWS_FROM)

LANE_BASE = build/flow_fme_lane/results/asap7/fme_lane/base
TOP_BASE = build/flow_aloft_fme/results/asap7/aloft_fme/base
LANE_VIEWS = build/flow_fme_lane/results/asap7/fme_lane/views

.PHONY: ci test function function-lane function-top own latency fourstate held-word
.PHONY: lane-place lane-check lane-early lane-views top-synth top-early top-place top-check
.PHONY: lane-stamps top-stamps signoff clean sram-views lane-final top-final
.PHONY: final-checks scan-lane scan-top slvt power-lane power-top flat views views-stamps

# Continuous integration
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target function own flow-ci LANE_VIEWS_FROM=place

flow-ci: lane-check lane-early top-early

test:
	python3 -m pytest -q -p no:cacheprovider model

# SRAM run-time Liberty
SRAM_VIEWS = build/sram_views/fakeram7_64x256.lib build/sram_views/fakeram7_128x64.lib

sram-views: $(SRAM_VIEWS)

build/sram_views/%.lib: flow/sram_liberty.py
	python3 flow/sram_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Function checks by signoff
function: function-lane function-top

function-lane: test sram-views
	signoff run signoff/fme_lane.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function_fme_lane -j $(SIGNOFF_CORES)

function-top: test sram-views
	signoff run signoff/aloft_fme.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function_aloft_fme -j $(SIGNOFF_CORES)

# Own checks
own: latency fourstate held-word

latency:
	tests/latency/run.sh

fourstate:
	tests/fourstate/run.sh

held-word:
	tests/held_word/run.sh

# Content fingerprints of each stage's inputs
LANE_RTL = rtl/fme_lane.sv $(wildcard rtl/lane_*.sv) rtl/fme_sram_64x256.sv \
           rtl/fme_sram_128x64.sv rtl/fme_clock_gate.sv
TOP_RTL = rtl/aloft_fme.sv $(filter-out rtl/fme_lane.sv rtl/fme_sram_%.sv,$(wildcard rtl/fme_*.sv))
STAGE = python3 flow/stage_inputs.py

# The routed ECO writes 5_route.odb in place, so its stamp also removes that
# copy, and the flow takes it again from 5_3_fillcell.odb before the ECO reruns
ECO = flow/eco.tcl flow/eco_apply.tcl flow/eco_constraints.tcl flow/eco_buffers.tcl flow/eco_route.tcl
LANE_ECO = $(ECO) flow/fme_lane/eco.mk
ECO_RESULTS = 5_3_route_pre_eco.odb 5_3_route_pre_eco.spef 5_4_eco.odb 5_4_eco_swaps.tcl 5_route.odb \
              5_5_eco_buffers_placed.odb 5_5_eco_buffers.odb 5_5_eco_buffers.spef \
              5_7_eco_swaps.tcl 5_7_eco_swaps.odb
LANE_ECO_RESULTS = $(ECO_RESULTS)
TOP_ECO = $(ECO) flow/extract.tcl flow/aloft_fme/eco.mk
TOP_ECO_RESULTS = $(ECO_RESULTS) 5_6_eco_buffers_placed.odb 5_6_eco_buffers.odb 5_6_eco_buffers.spef

lane-stamps:
	$(STAGE) $(LANE_BASE)/../stamps/synth.sha \
	  --inputs $(LANE_RTL) flow/common.mk flow/fme_lane/config.mk $(wildcard constraints/fme_lane*.sdc) \
	  --results $(addprefix $(LANE_BASE)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
	$(STAGE) $(LANE_BASE)/../stamps/floorplan.sha \
	  --inputs flow/fme_lane/pins.tcl flow/fme_lane/macros.tcl flow/fme_lane/pdn.tcl flow/scan_flops.tcl flow/edge_pins.tcl \
	  --results $(addprefix $(LANE_BASE)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
	$(STAGE) $(LANE_BASE)/../stamps/place.sha \
	  --inputs flow/supplies.tcl flow/scan_chains.tcl \
	  --results $(addprefix $(LANE_BASE)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
	$(STAGE) $(LANE_BASE)/../stamps/cts.sha \
	  --inputs flow/cts_prepare.tcl flow/cts_finish.tcl \
	  --results $(addprefix $(LANE_BASE)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
	$(STAGE) $(LANE_BASE)/../stamps/eco.sha \
	  --inputs $(LANE_ECO) \
	  --results $(addprefix $(LANE_BASE)/,$(LANE_ECO_RESULTS))

top-stamps: lane-views
	$(STAGE) $(TOP_BASE)/../stamps/synth.sha \
	  --inputs $(TOP_RTL) flow/common.mk flow/aloft_fme/config.mk $(wildcard constraints/aloft_fme*.sdc) \
	    $(LANE_VIEWS)/fme_lane.lef $(LANE_VIEWS)/fme_lane_slow.lib $(LANE_VIEWS)/fme_lane_fast.lib \
	  --results $(addprefix $(TOP_BASE)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
	$(STAGE) $(TOP_BASE)/../stamps/floorplan.sha \
	  --inputs $(wildcard flow/aloft_fme/*.tcl) flow/scan_flops.tcl flow/edge_pins.tcl \
	  --results $(addprefix $(TOP_BASE)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
	$(STAGE) $(TOP_BASE)/../stamps/place.sha \
	  --inputs flow/supplies.tcl \
	  --results $(addprefix $(TOP_BASE)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
	$(STAGE) $(TOP_BASE)/../stamps/eco.sha \
	  --inputs $(TOP_ECO) \
	  --results $(addprefix $(TOP_BASE)/,$(TOP_ECO_RESULTS))

# Lane through placement
lane-place: lane-stamps
	$(FLOW) lane-place

lane-check: lane-place
	$(FLOW) lane-check

lane-early: lane-place sram-views
	signoff run signoff/fme_lane.toml --early $(LANE_BASE)/3_place.odb \
	  --out build/signoff/early_fme_lane -j $(SIGNOFF_CORES)

lane-views: lane-place
	$(FLOW) lane-views

# Top through placement
top-synth: top-stamps
	$(FLOW) top-synth

top-early: top-synth sram-views
	signoff run signoff/aloft_fme.toml --early $(TOP_BASE)/1_2_yosys.v \
	  --out build/signoff/early_aloft_fme -j $(SIGNOFF_CORES)

top-place: top-synth
	$(FLOW) top-place

top-check: top-place
	$(FLOW) top-check

# Routed levels
lane-final: lane-stamps
	$(FLOW) lane-final

top-final: top-stamps
	$(FLOW) top-final

# Own checks on the final netlists
LANE_FINAL = $(LANE_BASE)/6_final.v
TOP_FINAL = $(TOP_BASE)/6_final.v

final-checks: scan-lane scan-top slvt power-lane power-top flat

scan-lane: lane-final
	tests/scan/run.sh fme_lane $(LANE_FINAL)

scan-top: top-final
	tests/scan/run.sh aloft_fme $(TOP_FINAL) $(LANE_FINAL)

slvt: lane-final top-final
	tests/slvt/run.sh $(LANE_FINAL) $(TOP_FINAL)

power-lane: lane-final
	tests/power/run.sh fme_lane

power-top: top-final
	tests/power/run.sh aloft_fme

flat: lane-final top-final
	tests/flat/run.sh

# Hand-off views of both levels, into build/views
# VIEWS_FROM=place takes them from the placed levels into build/views-place,
# for a trial of the scripts.
VIEWS_FROM ?= final
VIEWS = build/views$(if $(filter final,$(VIEWS_FROM)),,-$(VIEWS_FROM))

views-stamps:
	$(STAGE) build/views-stamps/$(notdir $(VIEWS)).sha \
	  --inputs flow/views.tcl flow/handoff_netlist.tcl flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl \
	    flow/handoff_gds.py $(wildcard constraints/aloft_fme*.sdc) \
	  --results $(wildcard $(VIEWS)/*)

views: lane-$(VIEWS_FROM) top-$(VIEWS_FROM) views-stamps
	$(FLOW) views VIEWS_FROM=$(VIEWS_FROM)

# Whole sign-off of both levels, then the own checks
signoff: sram-views lane-final top-final views
	signoff run signoff/fme_lane.toml --out build/signoff/fme_lane -j $(NUM_CORES)
	signoff run signoff/aloft_fme.toml --out build/signoff/aloft_fme -j $(NUM_CORES)
	$(MAKE) --no-print-directory final-checks own

clean:
	rm -rf build/flow_fme_lane build/flow_aloft_fme build/signoff build/views build/views-*
