FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
SIGNOFF_CONFIG = signoff/attn_engine.toml

# FLOW
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/attn_engine/base
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_ARGS)

RTL = $(wildcard rtl/*.v)
LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
STAGE_LIBS = $(foreach flavour,LVT RVT SLVT,$(LIBRARY_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32,$(LIBRARY_DIR)/$(macro).lib)
SDC = $(wildcard constraints/*.sdc)

# STAMPS
# Each stage depends on a stamp that holds the hashes of its inputs, rewritten only when they change. A
# checkout laid anew gives every file a new date, and the stages that build/ already holds stay put.
STAMPS = $(FLOW_WORK)/stamps

define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The flow's settings (flow/config.mk) reach every stage, so a change there starts again from synthesis.
$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/config.mk))
$(eval $(call stamp,constraints,$(SDC)))
$(eval $(call stamp,floorplan,flow/outline.tcl flow/floorplan.tcl flow/scan_flops.tcl flow/scan_swap.tcl))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/pdn_channels.tcl))
$(eval $(call stamp,place,flow/place_post.tcl flow/clone_registers.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,cts,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/clock_groups.tcl flow/macro_clock.tcl))
$(eval $(call stamp,grt,flow/grt_pre.tcl))
$(eval $(call stamp,eco,flow/eco.tcl flow/stage_recover.tcl flow/clock_eco.tcl flow/clock_groups.tcl flow/grt_segments.tcl \
	flow/scan_enable_eco.tcl))
$(eval $(call stamp,vt,flow/eco_vt.tcl))
$(eval $(call stamp,skew,flow/eco_skew.tcl))
$(eval $(call stamp,final,flow/final_rc.tcl))

.PHONY: FORCE

# STAGES
.PHONY: synth floorplan global-place place cts global-route route final gds

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(STAMPS)/constraints
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-2_1_floorplan
	FLOORPLAN_DB=$@ openroad -no_init -no_splash -exit flow/scan_swap.tcl

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup is repaired on the legal placement, ahead of the tree, and the repaired database feeds the tree.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# ROUTED-DATABASE STAGE
# Slew, capacitance, setup, hold and the clock's long wires are repaired on the routed database
# (flow/eco.tcl), timed on the parasitics that the sign-off command extracts from it. Round 0 is the routed
# database itself; round N starts from round N-1's database (5_4_eco_N.odb from 5_4_eco_<N-1>.odb), so that
# raising ECO_ROUNDS runs only the new rounds. Round 1 reads back the global routes of the global-route
# stage (flow/grt_segments.tcl); a later round reads the guides that its input keeps from the previous
# round's incremental global route. ECO_ROUNDS=0 keeps the routed database as it is.
# With these defaults, `make signoff` runs one round, then the threshold-voltage and clock-skew stages.
ECO_ROUNDS ?= 1
ECO_DIR = build/signoff/eco

# eco_round: round, previous round, global routes to read back (none: the input's guides).
define eco_round
signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_4_eco_$(2) --out $(ECO_DIR)_$(1)
ECO_INPUT=5_4_eco_$(2).odb ECO_PARASITICS=$(CURDIR)/$(ECO_DIR)_$(1)/parasitics ECO_SEGMENTS=$(3) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)
mv $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco_$(1).odb
endef

$(FLOW_RESULTS)/5_4_eco_0.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route.sdc
	cp $< $@

$(FLOW_RESULTS)/5_4_eco_1.odb: $(FLOW_RESULTS)/5_4_eco_0.odb $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_segments.tcl RUN_LOG_NAME_STEM=5_1_grt_segments
	$(call eco_round,1,0,$(CURDIR)/$(FLOW_RESULTS)/5_1_grt.segs)

define eco_later
$(FLOW_RESULTS)/5_4_eco_$(1).odb: $(FLOW_RESULTS)/5_4_eco_$(2).odb
	$$(call eco_round,$(1),$(2),)
endef
$(eval $(call eco_later,2,1))
$(eval $(call eco_later,3,2))
$(eval $(call eco_later,4,3))

# THRESHOLD-VOLTAGE STAGE
# With ECO_VT=1, the last round's database goes through flow/eco_vt.tcl, which only swaps cells between
# flavours of one layout on sign-off's parasitics of that database, so that no net is routed again.
# Going back to ECO_VT=0 needs 5_route.odb removed by hand, since it is newer than the last round.
ECO_VT ?= 1
# The stage stops taking new paths after VT_MINUTES.
export VT_MINUTES ?= 45
$(FLOW_RESULTS)/5_4_vt.odb: $(FLOW_RESULTS)/5_4_eco_$(ECO_ROUNDS).odb $(STAMPS)/vt
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=5_4_eco_$(ECO_ROUNDS) --out $(ECO_DIR)_vt
	ECO_INPUT=5_4_eco_$(ECO_ROUNDS).odb ECO_PARASITICS=$(CURDIR)/$(ECO_DIR)_vt/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt

# CLOCK-SKEW STAGE
# With ECO_SKEW=1, the threshold-voltage stage's database goes through flow/eco_skew.tcl, which swaps the
# flavours of clock cells and registers against the skew of the setup paths that are left, on the same
# parasitics (the two stages change no wire). It needs ECO_VT=1. Going back to ECO_SKEW=0 needs
# 5_route.odb removed by hand, since it is newer than 5_4_vt.odb.
ECO_SKEW ?= 1
# The stage stops taking new candidates after SKEW_MINUTES.
export SKEW_MINUTES ?= 90
$(FLOW_RESULTS)/5_4_skew.odb: $(FLOW_RESULTS)/5_4_vt.odb $(STAMPS)/skew
	ECO_INPUT=5_4_vt.odb ECO_PARASITICS=$(CURDIR)/$(ECO_DIR)_vt/parasitics \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_4_skew

ifeq ($(ECO_SKEW)$(ECO_VT),10)
$(error ECO_SKEW=1 needs ECO_VT=1)
endif
ROUTED = $(if $(filter 1,$(ECO_SKEW)),5_4_skew,$(if $(filter 1,$(ECO_VT)),5_4_vt,5_4_eco_$(ECO_ROUNDS)))
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/$(ROUTED).odb
	cp $< $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

.PHONY: timing-placed placed-checks ci-flow ci views picture signoff check-floorplan clean-flow

# CHECKS
# CHANNEL_DB, a legalized database, is read for the cells in the channels (checks-final: the final layout).
check-floorplan:
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	$(if $(CHANNEL_DB),CHANNEL_DB=$(CHANNEL_DB)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Placed timing at the slow corner, then the score stages, on the database as it stands.
timing-placed:
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/placed_timing.tcl
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_SDC=constraints/func.sdc STAGE_SPEF=build/flow/placed_slow.spef \
	STAGE_REPORT=build/flow/stage_balance.txt STAGE_LIBS="$(STAGE_LIBS)" \
	openroad -no_init -no_splash -exit scripts/stage_balance.tcl

placed-checks: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_MODE=func PLACED_DB=$< openroad -no_init -no_splash -exit scripts/check_placed.tcl
	CHECK_MODE=shift PLACED_DB=$< openroad -no_init -no_splash -exit scripts/check_placed.tcl
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early
	$(MAKE) check-floorplan

# CI places in a work area of its own.
ci-flow:
	$(MAKE) placed-checks FLOW_WORK=build/flow-ci

ci:
	python3 tests/model/run_tests.py
	scripts/reset_xprop.sh
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

# HAND-OFF VIEWS
# GDS, scan netlist, SPEF, LEF, Liberty at SS and FF, and the resolved constraints of both modes.
VIEWS = build/handoff

views: $(VIEWS)/attn_engine_FF.lib

$(VIEWS)/attn_engine_FF.lib: $(FLOW_RESULTS)/6_final.gds flow/views.tcl
	for step in slow shift fast; do \
	  VIEW_STEP=$$step VIEW_RESULTS=$(FLOW_RESULTS) VIEW_DIR=$(VIEWS) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/views.tcl || exit 1; \
	done

# LAYOUT PICTURE
# The routed block drawn from its GDS, for the records.
PYTHON_EXE ?= python3
PICTURE_WIDTH ?= 900
picture: $(FLOW_RESULTS)/6_final.gds scripts/gds_picture.py
	PICTURE_GDS=$< PICTURE_PNG=build/layout.png PICTURE_WIDTH=$(PICTURE_WIDTH) $(PYTHON_EXE) scripts/gds_picture.py

# SIGN-OFF
# The whole flow from a clean checkout to GDS and the views, the sign-off command, then the project's own
# checks on the final layout. If the layout cannot be built the target stops there: runs r25, r27 and r28
# went on to sign the final database of an earlier run after their round had stopped. Past the GDS every
# part runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) gds
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k checks-final || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)

# PROJECT CHECKS
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
STAGE_CLOCK ?= ideal
CHECK_OUT = build/checks
CHECK_TOOL = timeout 900 openroad -no_init -no_splash -threads 4 -exit

check-scan:
	SCAN_DB=$(CHECK_DB) SCAN_OUT=$(CHECK_OUT)/scan SCAN_REPORT=$(CHECK_OUT)/scan_shift.txt SCAN_THREADS=4 scripts/scan_shift.sh

check-fanout:
	mkdir -p $(CHECK_OUT)
	FANOUT_DB=$(CHECK_DB) FANOUT_REPORT=$(CHECK_OUT)/fanout.txt $(CHECK_TOOL) scripts/fanout_check.tcl

check-slvt:
	mkdir -p $(CHECK_OUT)
	SLVT_DB=$(CHECK_DB) SLVT_REPORT=$(CHECK_OUT)/slvt_share.txt $(CHECK_TOOL) scripts/slvt_share.tcl

check-latency:
	mkdir -p $(CHECK_OUT)
	LATENCY_DB=$(CHECK_DB) LATENCY_REPORT=$(CHECK_OUT)/score_latency.txt $(CHECK_TOOL) scripts/score_latency.tcl

check-reset:
	scripts/reset_xprop.sh

check-gates:
	mkdir -p $(CHECK_OUT)
	GATES_DB=$(CHECK_DB) GATES_REPORT=$(CHECK_OUT)/clock_gates.txt $(CHECK_TOOL) scripts/clock_gates.tcl

# Score stages at SS on the final layout, with the parasitics that the sign-off run extracted and the
# propagated clock.
check-stages:
	mkdir -p $(CHECK_OUT)
	STAGE_DB=$(CHECK_DB) STAGE_SDC=constraints/func.sdc STAGE_SPEF=$(STAGE_SPEF) STAGE_CLOCK=$(STAGE_CLOCK) \
	STAGE_REPORT=$(CHECK_OUT)/stage_balance.txt STAGE_LIBS="$(STAGE_LIBS)" $(CHECK_TOOL) scripts/stage_balance.tcl

checks-placed: check-scan check-fanout check-slvt check-latency check-reset check-gates

checks-final:
	$(MAKE) -k check-scan check-fanout check-slvt check-latency check-reset check-gates check-stages check-floorplan \
		CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_OUT=build/checks-final \
		STAGE_SPEF=build/signoff/attn_engine/parasitics/SS.spef STAGE_CLOCK=propagated CHANNEL_DB=$(FLOW_RESULTS)/6_final.odb

.PHONY: check-scan check-fanout check-slvt check-latency check-reset check-gates check-stages checks-placed checks-final
