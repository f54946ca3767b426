# Aloft-FME physical flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS from a design's config, so it is given here.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Thread counts are pinned, so that runs repeat. The top's global placement
# has converged at 8 threads every time and circled at 14 (top-cts-4). Make
# finishes the lane before the top starts, so the top's detailed routing has
# the machine to itself and runs at 14 threads (top-route-17). The routed
# ECO buffers are routed at 12, the count at which they first routed clean
# (top-route-13).
THREADS_fme_lane = $(NUM_CORES)
THREADS_aloft_fme = 8
ROUTE_THREADS_aloft_fme = 14
ECO_THREADS_aloft_fme = 12

orfs = cd $(ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(ROOT)/build/flow_$(1) \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'
run = $(call orfs,$(1)) run RUN_SCRIPT=flow/$(2).tcl RUN_LOG_NAME_STEM=$(notdir $(2))

MODES = func mbist shift
LANE_RESULTS = $(ROOT)/build/flow_fme_lane/results/asap7/fme_lane/base
TOP_RESULTS = $(ROOT)/build/flow_aloft_fme/results/asap7/aloft_fme/base
LANE_VIEWS = $(ROOT)/build/flow_fme_lane/results/asap7/fme_lane/views

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final
.PHONY: lane-views lane-report lane-check lane-picture
.PHONY: top top-synth top-floorplan top-place top-cts top-route top-eco top-final top-report top-check top-picture
.PHONY: views clean-lane clean-top
.DELETE_ON_ERROR:

# Lane
lane: lane-check lane-report lane-views

lane-synth:
	$(call orfs,fme_lane) synth

lane-floorplan:
	$(call orfs,fme_lane) floorplan

lane-place:
	$(call orfs,fme_lane) place

lane-cts:
	$(call orfs,fme_lane) cts

lane-grt:
	$(call orfs,fme_lane) grt

lane-route:
	$(call orfs,fme_lane) route

# Routed ECO: threshold swaps found on extracted parasitics (flow/eco.tcl),
# then applied to the routed database as read (flow/eco_apply.tcl), saved as
# 5_4_eco.odb in place of 5_route.odb. The swaps run as the top's final swaps
# do, with the port budgets measured again on the extracted wires. One pass
# of buffers for clock slew, slew and hold follows, placed and routed as at
# the top (5_5_eco_buffers.odb), and threshold swaps on its wires close it
# (5_7_eco_swaps.odb). The settings are in flow/fme_lane/eco.mk.
include $(ROOT)/flow/fme_lane/eco.mk

lane-eco: lane-route
	if [ ! $(LANE_RESULTS)/5_4_eco.odb -nt $(LANE_RESULTS)/5_2_route.odb ]; then \
	  $(call run,fme_lane,eco) ECO_FINAL=1 ECO_SWAPS=5_4_eco_swaps && \
	  $(call run,fme_lane,eco_apply) ECO_SWAPS=5_4_eco_swaps ECO_RESULT=5_4_eco; \
	fi
	if [ ! $(LANE_RESULTS)/5_5_eco_buffers.odb -nt $(LANE_RESULTS)/5_4_eco.odb ]; then \
	  $(call run,fme_lane,eco_buffers) && \
	  $(call eco_route,fme_lane,5_5_eco_buffers); \
	fi
	$(call final_swaps,fme_lane,5_5_eco_buffers)

# The flow merges the GDS again on every call, and each merge stamps a new
# date into the file, which a level's sign-off run has then not judged. The
# final stage therefore runs only when its GDS is older than the routed
# database (or, at the top, than the lane's GDS).
lane-final: lane-eco
	if [ ! $(LANE_RESULTS)/6_final.gds -nt $(LANE_RESULTS)/5_route.odb ]; then \
	  $(call orfs,fme_lane) finish; \
	fi

# Lane views, one corner a session
# The hand-off takes them from the routed lane. With LANE_VIEWS_FROM=place
# they come from the placed lane and a trial tree, which serves the top's
# synthesis and placement in CI; with LANE_VIEWS_FROM=cts, from the lane's
# clock tree stage, which lets the top go to routing while the lane routes.
# The abstract is the same from every stage: the lane's power grid already
# occupies M1 to M6, so each is blocked whole.
LANE_VIEWS_FROM ?= final
VIEW_STAGE_final = 6_final
VIEW_STAGE_cts = 4_cts
VIEW_STAGE_place = 3_place

# The views' date is kept by a file of its own, because the top's stamps
# date the views back whenever their content is unchanged. The file names
# the stage that the views come from, for the hand-off views.
lane-views: lane-$(LANE_VIEWS_FROM)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANE_VIEWS)/written

$(LANE_VIEWS)/written: $(LANE_RESULTS)/$(VIEW_STAGE_$(LANE_VIEWS_FROM)).odb
	$(call run,fme_lane,views) VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_STAGE_$(LANE_VIEWS_FROM))
	$(call run,fme_lane,views) VIEW_CORNER=typical VIEW_SOURCE=$(VIEW_STAGE_$(LANE_VIEWS_FROM))
	$(call run,fme_lane,views) VIEW_CORNER=fast VIEW_SOURCE=$(VIEW_STAGE_$(LANE_VIEWS_FROM))
	echo $(VIEW_STAGE_$(LANE_VIEWS_FROM)) > $@

lane-report: lane-place
	$(call run,fme_lane,report_placed)

lane-check: lane-place
	$(call run,fme_lane,check_floorplan)
	for mode in $(MODES); do $(call run,fme_lane,check_floorplan) CHECK_MODE=$$mode || exit 1; done

lane-picture: lane-place
	$(call run,fme_lane,picture)

# Top
top: top-check top-report

top-synth: lane-views
	$(call orfs,aloft_fme) synth

top-floorplan: top-synth
	$(call orfs,aloft_fme) floorplan

top-place: top-floorplan
	$(call orfs,aloft_fme) place

top-cts: top-place
	$(call orfs,aloft_fme) cts

top-route: top-cts
	$(call orfs,aloft_fme) route NUM_CORES=$(ROUTE_THREADS_aloft_fme)

# Route a placed ECO (flow/eco_route.tcl) at the thread count of a first
# route. No placed database is left when the pass had nothing to change.
ROUTE_THREADS_fme_lane = $(THREADS_fme_lane)
eco_route = if [ -f $(call results,$(1))/$(2)_placed.odb ]; then \
    $(call run,$(1),eco_route) NUM_CORES=$(ROUTE_THREADS_$(1)) ECO_RESULT=$(2) \
      RUN_LOG_NAME_STEM=$(2)_route; \
  fi

# Threshold swaps on the wires of a level's last buffer pass, with the port
# budgets measured again as sign-off measures them, saved as 5_7_eco_swaps.odb
results = $(ROOT)/build/flow_$(1)/results/asap7/$(1)/base
final_swaps = if [ ! $(call results,$(1))/5_7_eco_swaps.odb -nt $(call results,$(1))/$(2).odb ]; then \
    $(call run,$(1),eco) RUN_LOG_NAME_STEM=eco_final ECO_FINAL=1 ECO_SPEF_STEM=$(2) ECO_SWAPS=5_7_eco_swaps && \
    $(call run,$(1),eco_apply) RUN_LOG_NAME_STEM=eco_apply_final ECO_SWAPS=5_7_eco_swaps ECO_RESULT=5_7_eco_swaps; \
  fi

# Routed ECO of the top: threshold swaps, then buffers
# for clock slew, slew and hold, placed by flow/eco_buffers.tcl and routed by
# flow/eco_route.tcl, which saves 5_5_eco_buffers.odb in place of
# 5_route.odb. A
# second pass of buffers, planned on the first pass's extracted wires, saves
# 5_6_eco_buffers.odb. The first pass's own buffers left misses of their
# own (top-route-14). Last, threshold swaps on the final wires, with port
# budgets measured again as sign-off measures them (top-route-15), save
# 5_7_eco_swaps.odb.
top-eco: top-route
	if [ ! $(TOP_RESULTS)/5_4_eco.odb -nt $(TOP_RESULTS)/5_2_route.odb ]; then \
	  $(call run,aloft_fme,eco) && $(call run,aloft_fme,eco_apply); \
	fi
	if [ ! $(TOP_RESULTS)/5_5_eco_buffers.odb -nt $(TOP_RESULTS)/5_4_eco.odb ]; then \
	  $(call run,aloft_fme,eco_buffers) NUM_CORES=$(ECO_THREADS_aloft_fme) && \
	  $(call eco_route,aloft_fme,5_5_eco_buffers); \
	fi
	if [ ! $(TOP_RESULTS)/5_6_eco_buffers.odb -nt $(TOP_RESULTS)/5_5_eco_buffers.odb ]; then \
	  $(call run,aloft_fme,extract) EXTRACT_STEM=5_5_eco_buffers && \
	  $(call run,aloft_fme,eco_buffers) NUM_CORES=$(ECO_THREADS_aloft_fme) RUN_LOG_NAME_STEM=eco_buffers_second \
	    ECO_SPEF=$(TOP_RESULTS)/5_5_eco_buffers.spef ECO_RESULT=5_6_eco_buffers && \
	  $(call eco_route,aloft_fme,5_6_eco_buffers); \
	fi
	$(call final_swaps,aloft_fme,5_6_eco_buffers)

# The bump table for sign-off follows the top's power grid
top-final: top-eco
	if [ ! $(TOP_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/5_route.odb ] || \
	   [ $(LANE_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.gds ]; then \
	  $(call orfs,aloft_fme) finish; \
	fi
	$(call run,aloft_fme,bumps) BUMPS_TOML=$(ROOT)/build/aloft_fme_bumps.toml
	cmp -s $(ROOT)/build/aloft_fme_bumps.toml $(ROOT)/signoff/aloft_fme_bumps.toml || \
	  { echo "signoff/aloft_fme_bumps.toml differs from the grid: copy build/aloft_fme_bumps.toml"; exit 1; }

top-report: top-place
	$(call run,aloft_fme,report_placed)

top-check: top-place
	$(call run,aloft_fme,check_floorplan)
	for mode in $(MODES); do $(call run,aloft_fme,check_floorplan) CHECK_MODE=$$mode || exit 1; done

top-picture: top-place
	$(call run,aloft_fme,picture)

# Hand-off views
# Every view of both levels goes to one folder, from the final layout. With
# VIEWS_FROM=place they come from the placed levels into build/views-place
# instead, with estimated parasitics, to try the scripts without a routed
# layout. A placed level has no GDS, so that view then fails.
VIEWS_FROM ?= final
VIEWS_STAGE = $(VIEW_STAGE_$(VIEWS_FROM))
VIEWS = $(ROOT)/build/views$(if $(filter final,$(VIEWS_FROM)),,-$(VIEWS_FROM))
TOP_HANDOFF = aloft_fme.gds aloft_fme.lef aloft_fme_slow.lib aloft_fme_fast.lib aloft_fme.v aloft_fme.spef \
              $(foreach mode,$(MODES),aloft_fme_$(mode).sdc)
LANE_HANDOFF = fme_lane.v fme_lane.spef fme_lane.lef fme_lane_slow.lib fme_lane_fast.lib

views: $(addprefix $(VIEWS)/,$(TOP_HANDOFF) $(LANE_HANDOFF))

# GDS, once it is found to hold the routed lane
$(VIEWS)/aloft_fme.gds: $(TOP_RESULTS)/$(VIEWS_STAGE).gds $(LANE_RESULTS)/$(VIEWS_STAGE).gds $(ROOT)/flow/handoff_gds.py
	mkdir -p $(VIEWS)
	python3 $(ROOT)/flow/handoff_gds.py $(TOP_RESULTS)/$(VIEWS_STAGE).gds $(LANE_RESULTS)/$(VIEWS_STAGE).gds $@

# Netlists and parasitics of both levels
$(VIEWS)/aloft_fme.v $(VIEWS)/aloft_fme.spef &: $(TOP_RESULTS)/$(VIEWS_STAGE).odb $(ROOT)/flow/handoff_netlist.tcl
	$(call run,aloft_fme,handoff_netlist) VIEW_SOURCE=$(VIEWS_STAGE) VIEW_DIR=$(VIEWS)

$(VIEWS)/fme_lane.v $(VIEWS)/fme_lane.spef &: $(LANE_RESULTS)/$(VIEWS_STAGE).odb $(ROOT)/flow/handoff_netlist.tcl
	$(call run,fme_lane,handoff_netlist) VIEW_SOURCE=$(VIEWS_STAGE) VIEW_DIR=$(VIEWS)

# Lane abstract and timing models, as the top read them
$(addprefix $(VIEWS)/,fme_lane.lef fme_lane_slow.lib fme_lane_fast.lib) &: $(LANE_VIEWS)/written
	grep -qx $(VIEWS_STAGE) $< || { echo "views: the lane's views come from $$(cat $<), not $(VIEWS_STAGE):" \
	  "remove $< and make lane-views LANE_VIEWS_FROM=$(VIEWS_FROM)"; exit 1; }
	mkdir -p $(VIEWS)
	cp $(LANE_VIEWS)/fme_lane.lef $(LANE_VIEWS)/fme_lane_slow.lib $(LANE_VIEWS)/fme_lane_fast.lib $(VIEWS)

# Top abstract and timing models, one corner a session
# The top's M9 straps are its supply pins. The models wait for the hand-off
# SPEF, because views.tcl estimates the wires of a stage without one, and the
# copy stops the build when the final stage lacks it.
$(VIEWS)/aloft_fme_slow.lib $(VIEWS)/aloft_fme.lef &: $(TOP_RESULTS)/$(VIEWS_STAGE).odb $(VIEWS)/aloft_fme.spef \
  $(VIEWS)/fme_lane_slow.lib $(ROOT)/flow/views.tcl
	$(call run,aloft_fme,views) VIEW_CORNER=slow VIEW_SOURCE=$(VIEWS_STAGE) VIEW_DIR=$(VIEWS) \
	  VIEW_SUPPLY_LAYER=M9 RUN_LOG_NAME_STEM=views_slow

$(VIEWS)/aloft_fme_fast.lib: $(TOP_RESULTS)/$(VIEWS_STAGE).odb $(VIEWS)/aloft_fme.spef $(VIEWS)/fme_lane_fast.lib \
  $(ROOT)/flow/views.tcl
	$(call run,aloft_fme,views) VIEW_CORNER=fast VIEW_SOURCE=$(VIEWS_STAGE) VIEW_DIR=$(VIEWS) \
	  RUN_LOG_NAME_STEM=views_fast

# Top constraints of each mode, written out expanded
# A fresh OpenSTA session must read each back on the hand-off netlist and
# parasitics without a warning before it takes its name. The check runs
# through the flow's run target, with OpenSTA in place of OpenROAD, for the
# kit's Liberty lists.
$(VIEWS)/aloft_fme_%.sdc: $(TOP_RESULTS)/$(VIEWS_STAGE).odb $(VIEWS)/aloft_fme.v $(VIEWS)/aloft_fme.spef \
  $(VIEWS)/fme_lane_slow.lib $(VIEWS)/fme_lane_fast.lib $(ROOT)/constraints/aloft_fme_%.sdc \
  $(ROOT)/constraints/aloft_fme.sdc $(ROOT)/flow/handoff_sdc.tcl $(ROOT)/flow/handoff_sdc_check.tcl
	$(call run,aloft_fme,handoff_sdc) VIEW_MODE=$* VIEW_SOURCE=$(VIEWS_STAGE) VIEW_DIR=$(VIEWS) \
	  RUN_LOG_NAME_STEM=handoff_sdc_$*
	$(call run,aloft_fme,handoff_sdc_check) VIEW_MODE=$* VIEW_DIR=$(VIEWS) OPENROAD_EXE=sta \
	  RUN_LOG_NAME_STEM=handoff_sdc_check_$*
	mv $@.unchecked $@

clean-lane:
	rm -rf $(ROOT)/build/flow_fme_lane

clean-top:
	rm -rf $(ROOT)/build/flow_aloft_fme
