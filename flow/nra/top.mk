# Top level
#
# Included at the end of the root Makefile, whose lane variables it reuses.

TOP := nra
TOP_BUILD := build/$(TOP)
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_DESIGN := design.json
TOP_HOOKS := flow/$(TOP)

# The lanes are hardened blocks: the top reads their views, not their RTL.
TOP_RTL ?= $(filter-out rtl/lane/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_SDC := constraints/$(TOP).sdc
TOP_SDC_ALL := $(filter-out constraints/$(LANE)%,$(wildcard constraints/$(TOP)*.sdc))

TOP_MACROS := fakeram7_128x64 fakeram_256x128
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(ASAP7_LIB)/$(macro).lib)

# ---------------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------------

# Abstract and timing views come from the lane's newest saved stage: the lane
# after its routing ECO once it exists, else the routed lane, until then its
# clock tree, placement or floorplan.
LANE_VIEWS := $(TOP_BUILD)/lane
LANE_VIEW_LEF := $(LANE_VIEWS)/$(LANE).lef
LANE_VIEW_CORNERS := slow typical fast
LANE_VIEW_STAGES := 6_final 5_route 4_cts 3_place 2_floorplan
LANE_VIEW_ODB ?= $(firstword $(wildcard $(LANE_ECO_RESULTS)/6_final.odb $(foreach stage,$(LANE_VIEW_STAGES),$(LANE_RESULTS)/$(stage).odb)))
LANE_VIEW_SDC := constraints/$(LANE)_views.sdc
lane_view_lib = $(LANE_VIEWS)/$(LANE)_$(1).lib

LANE_VIEW_LIBS_slow := $(LANE_SS_LIBS) $(LANE_MACRO_LIBS)
LANE_VIEW_LIBS_typical := $(subst _SS_,_TT_,$(LANE_SS_LIBS)) $(LANE_MACRO_LIBS)
LANE_VIEW_LIBS_fast := $(LANE_FF_LIBS) $(LANE_MACRO_LIBS)

# Views of one corner, each in a session of its own; the slow one writes the
# LEF. A view is redone when it came from another lane stage, or when the
# lane's database, the script or the SDC is newer. The lane's database is not
# a prerequisite, so that make never runs the lane's flow from here.
# $(1) corner
define lane_view
if [ -f $(call lane_view_lib,$(1)) ] && [ "$$(cat $(LANE_VIEWS)/source.txt 2>/dev/null)" = "$(LANE_VIEW_ODB)" ] \
	  && [ $(call lane_view_lib,$(1)) -nt $(LANE_VIEW_ODB) ] \
	  && [ $(call lane_view_lib,$(1)) -nt $(LANE_VIEW_SDC) ] && [ $(call lane_view_lib,$(1)) -nt $(TOP_HOOKS)/lane_views.tcl ]; then \
	  echo "lane-views: $(1) view is newer than $(LANE_VIEW_ODB)"; \
	else \
	  echo "lane-views: $(1) corner from $(LANE_VIEW_ODB)"; \
	  VIEW_ODB=$(LANE_VIEW_ODB) VIEW_CORNER=$(1) VIEW_LIBS="$(LANE_VIEW_LIBS_$(1))" \
	  VIEW_SDC=$(LANE_VIEW_SDC) VIEW_LIB=$(call lane_view_lib,$(1)) VIEW_LEF=$(if $(filter slow,$(1)),$(LANE_VIEW_LEF)) \
	  PLATFORM_DIR=$(ASAP7) $(OPENROAD_EXE) -exit -no_init -threads 6 $(TOP_HOOKS)/lane_views.tcl \
	  > $(LANE_VIEWS)/$(1).log 2>&1 || { tail -20 $(LANE_VIEWS)/$(1).log; exit 1; }; \
	  grep '^views:' $(LANE_VIEWS)/$(1).log; \
	fi
endef

TOP_VIEWS := $(LANE_VIEW_LEF) $(foreach corner,$(LANE_VIEW_CORNERS),$(call lane_view_lib,$(corner)))

.PHONY: lane-views top-synth top-place top-groute top-route top-early top-image top-timing

lane-views:
	@test -n "$(LANE_VIEW_ODB)" || { echo "lane-views: no saved lane stage under $(LANE_RESULTS)"; exit 1; }
	mkdir -p $(LANE_VIEWS)
	@$(call lane_view,slow)
	@$(call lane_view,typical)
	@$(call lane_view,fast)
	echo "$(LANE_VIEW_ODB)" > $(LANE_VIEWS)/source.txt

$(TOP_VIEWS) &:
	$(MAKE) --no-print-directory lane-views

# The top's synthesis and layout follow the views by their content. The stamp
# is rewritten only when a view changes, so that a netlist made from the views
# of an earlier lane stage is never kept.
LANE_VIEW_STAMP := $(LANE_VIEWS)/views.md5

.PHONY: lane-view-stamp
$(LANE_VIEW_STAMP): lane-view-stamp
	$(MAKE) --no-print-directory lane-views
	cd $(LANE_VIEWS) && md5sum $(notdir $(TOP_VIEWS)) > $(notdir $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane-views: changed"; cat $@; fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

TOP_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LANE_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(ASAP7_LEF)/$(macro).lef) $(LANE_VIEW_LEF)

top-synth: $(TOP_SYNTH)/$(TOP).v

# The lane's slow view stands for the four lanes, after the SRAM views.
$(TOP_SYNTH)/$(TOP).v: $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk $(LANE_VIEW_STAMP)
	mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC)" \
	SYNTH_LIBS="$(LANE_SS_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,slow)" \
	SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(LANE_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(TOP_SYNTH) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(TOP_SYNTH)/synth.log

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Settings of the layout tool itself stand with the tools
TOP_TOOL_SETTINGS := tools/top_layout.tcl
TOP_TOOL_LONG_NETS := tools/top_long_nets.tcl

# The layout leaves out the two smallest buffers as well. Repairs of slew
# strung the long wires across the band on them, at 100 to 145 ps a stage.
TOP_LAYOUT_DONT_USE := $(LANE_DONT_USE) BUFx2_* BUFx3_*

# Stock flow on the top's own configuration, from the repository root
# Its steps in one call run in order (-j1): make signoff runs this flow
# beside the lane's sign-off under -j2, which had merged the GDS before the
# final DEF was written.
TOP_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=6 \
  TOP_ROOT=$(CURDIR) TOP_SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  TOP_TOOL_SETTINGS=$(CURDIR)/$(TOP_TOOL_SETTINGS) TOP_TOOL_LONG_NETS=$(CURDIR)/$(TOP_TOOL_LONG_NETS) \
  DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)"

TOP_COMMON := $(TOP_CONFIG) $(wildcard flow/common/*.tcl)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/$(TOP).v
	mkdir -p $(TOP_RESULTS)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC_ALL)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $@

# One rule a step, each restarting from the database of the step before, and
# each leaving a DEF beside its database.
# $(1) step, $(2) what it reads besides that database
define top_step
$(TOP_RESULTS)/$(1).odb: $(2) $(TOP_COMMON) | $(TOP_VIEWS)
	$(TOP_FLOW) do-$(1)
	FLOW_ODB=$$@ FLOW_DEF=$$(@:.odb=.def) $(LANE_DEF)
endef

$(eval $(call top_step,1_synth,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(LANE_VIEW_STAMP)))
$(eval $(call top_step,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_HOOKS)/floorplan.tcl $(TOP_HOOKS)/fastroute.tcl $(TOP_HOOKS)/pins.tcl $(TOP_HOOKS)/lane_row.tcl $(TOP_TOOL_SETTINGS)))
$(eval $(call top_step,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_HOOKS)/macros.tcl))
$(eval $(call top_step,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call top_step,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(TOP_HOOKS)/pdn.tcl))
$(eval $(call top_step,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOKS)/scan_stitch.tcl $(TOP_HOOKS)/scan_enable.tcl))
$(eval $(call top_step,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call top_step,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb $(TOP_HOOKS)/global_place.tcl $(TOP_HOOKS)/port_split.tcl $(TOP_TOOL_LONG_NETS)))
$(eval $(call top_step,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_HOOKS)/resize.tcl))
$(eval $(call top_step,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb))
$(eval $(call top_step,4_1_cts,$(TOP_RESULTS)/3_place.odb $(TOP_HOOKS)/trunk.tcl $(TOP_HOOKS)/post_cts.tcl))
$(eval $(call top_step,5_1_grt,$(TOP_RESULTS)/4_cts.odb $(TOP_HOOKS)/grt.tcl $(TOP_HOOKS)/fastroute.tcl $(TOP_TOOL_SETTINGS)))
$(eval $(call top_step,5_2_route,$(TOP_RESULTS)/5_1_grt.odb))
$(eval $(call top_step,5_3_fillcell,$(TOP_RESULTS)/5_2_route.odb))

# Stage ends, as the stock flow names them
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(TOP_FLOW) do-2_floorplan do-2_floorplan.sdc
	cp $(<:.odb=.def) $(@:.odb=.def)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(TOP_FLOW) do-3_place do-3_place.sdc
	cp $(<:.odb=.def) $(@:.odb=.def)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_FLOW) do-4_cts
	cp $(<:.odb=.def) $(@:.odb=.def)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_FLOW) do-5_route do-5_route.sdc
	cp $(<:.odb=.def) $(@:.odb=.def)

# The top's GDS holds the routed lane after its ECO
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE_BUILD)/results/asap7/$(LANE)/eco/6_final.gds $(TOP_HOOKS)/final_report.tcl
	$(TOP_FLOW) ADDITIONAL_GDS=$(CURDIR)/$(LANE_BUILD)/results/asap7/$(LANE)/eco/6_final.gds \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/$(TOP_HOOKS)/final_report.tcl do-finish do-gds

top-place: $(TOP_RESULTS)/3_place.odb

top-groute: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/6_final.gds

# Layout picture and routing demand map of a saved step; the map needs the
# global route's guides
TOP_STEP ?= 5_1_grt
TOP_IMAGE_VARIANT ?= base

top-image: $(TOP_HOOKS)/save_images.tcl $(TOP_HOOKS)/congestion_map.py
	FLOW_DEF=$(TOP_BUILD)/results/asap7/$(TOP)/$(TOP_IMAGE_VARIANT)/$(TOP_STEP).def \
	FLOW_IMAGE=$(TOP_BUILD)/$(TOP)_$(TOP_IMAGE_VARIANT)_$(TOP_STEP).png FLOW_LEFS="$(TOP_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(TOP_HOOKS)/save_images.tcl
	$(if $(filter 5_%,$(TOP_STEP)),python3 $(TOP_HOOKS)/congestion_map.py $(TOP_RESULTS)/$(TOP_STEP).def \
	  $(TOP_RESULTS)/route.guide $(TOP_BUILD)/$(TOP)_$(TOP_STEP)_demand.png $(TOP_LEFS))

# Timing of a saved step, slow and fast
top-timing:
	FLOW_ODB=$(TOP_RESULTS)/$(TOP_STEP).odb FLOW_SDC=$(TOP_RESULTS)/$(if $(filter 5_%,$(TOP_STEP)),4_cts,$(patsubst 3_%,3_place,$(TOP_STEP))).sdc \
	FLOW_SLOW_LIBS="$(LANE_SS_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,slow)" \
	FLOW_FAST_LIBS="$(LANE_FF_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,fast)" \
	FLOW_RC=$(ASAP7)/setRC.tcl FLOW_PARASITICS=$(if $(filter 5_% 6_%,$(TOP_STEP)),global_routing) \
	$(OPENROAD_EXE) -exit -no_init flow/common/report_timing.tcl \
	| tee $(TOP_BUILD)/$(TOP_STEP).timing.txt

# Constraints and taps on the placed top
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Sign-off runs as steps of make signoff (scripts/signoff_step.py): a run is
# kept when its report is newer than its layout and the run was accepted, so
# that make signoff goes on from the last step that ended. The slack run
# before the timing ECO may fail in slack and electrical, whose misses the
# ECO reads; any other failure, or a check that could not run, stops make.
# SIGNOFF_FLAGS goes to the two whole runs (--record, say).
SIGNOFF_STEP := python3 scripts/signoff_step.py
SIGNOFF_FLAGS ?=
SIGNOFF_INPUTS := design.json designs/$(LANE).json signoff/$(TOP).toml signoff/$(LANE).toml \
  $(wildcard constraints/*.sdc)

# $(1) variant, $(2) folder of the run
define signoff_slack
$(SIGNOFF_STEP) --out $(2) --after $(TOP_BUILD)/results/asap7/$(TOP)/$(1)/6_final.gds \
	  --may-fail slack,electrical -- signoff run signoff/$(TOP).toml --only slack,electrical -j 6 -D variant=$(1)
endef

# ---------------------------------------------------------------------------
# Timing ECO on the routed top
# ---------------------------------------------------------------------------

TOP_SLACK_OUT ?= build/signoff/$(TOP)_slack
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

.PHONY: top-slack

# Slack and electrical checks of the routed top, with its extracted wires
top-slack:
	$(call signoff_slack,base,$(TOP_SLACK_OUT))

# The last fixes on the routed top, in two rounds, each timed with the
# constraints and wires of the sign-off slack run on the layout before it.
# The first takes out the detour of a late port branch, repairs slews over
# the limit (the test inputs' nets too) and setup within 5 ps, takes hold
# buffers off paths within 20 ps of setup where hold allows, delays early
# gated port registers and takes late ones off their leaf buffer, and gives
# far registers of a clock leaf a buffer of their own. The second mends
# what the first one's routing left, with the port steps held off, and pads
# hold on the stream outputs against the fast corner's reference by 45 ps
# more. Its result is the variant that sign-off reads.
TOP_FIX_VARIANT := final
TOP_FIX_FIRST := eco1
TOP_FIX_FIRST_SLACK := build/signoff/$(TOP)_slack_$(TOP_FIX_FIRST)
TOP_FIX_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/$(TOP_FIX_VARIANT)

# $(1) variant, $(2) variant before, $(3) slack run on it, $(4) settings
define top_fix_round
$(TOP_BUILD)/results/asap7/$(TOP)/$(1)/6_1_fill.odb: $(TOP_BUILD)/results/asap7/$(TOP)/$(2)/6_final.odb $(TOP_HOOKS)/eco_fix.tcl
	mkdir -p $$(@D) $(TOP_BUILD)/reports/asap7/$(TOP)/$(1) $(TOP_BUILD)/logs/asap7/$(TOP)/$(1)
	cp $(TOP_BUILD)/results/asap7/$(TOP)/$(2)/6_1_fill.sdc $$(@:.odb=.sdc)
	FLOW_ODB=$(TOP_BUILD)/results/asap7/$(TOP)/$(2)/6_final.odb FLOW_SDC=$(3)/timing/func/SS/effective.sdc \
	FLOW_SDC_FAST=$(3)/timing/func/FF/effective.sdc \
	FLOW_ECO_ODB=$$@ FLOW_ECO_REPORTS=$(TOP_BUILD)/reports/asap7/$(TOP)/$(1) \
	FLOW_LIBS_slow="$(LANE_SS_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,slow)" \
	FLOW_LIBS_typical="$(subst _SS_,_TT_,$(LANE_SS_LIBS)) $(TOP_MACRO_LIBS) $(call lane_view_lib,typical)" \
	FLOW_LIBS_fast="$(LANE_FF_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,fast)" \
	FLOW_SPEF_slow=$(3)/parasitics/SS.spef FLOW_SPEF_typical=$(3)/parasitics/TT.spef \
	FLOW_SPEF_fast=$(3)/parasitics/FF.spef \
	FLOW_DONT_USE="$(TOP_LAYOUT_DONT_USE)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	FLOW_HOLD_MARGIN=0.010 FLOW_CLOCK_SPLIT_SLEW=0.062 FLOW_CLOCK_SPLIT_BUFFER=BUFx8_ASAP7_75t_SL \
	FLOW_CLOCK_DELAY_STEP=0.031 FLOW_CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_R \
	FLOW_DETOUR_REACH=40 FLOW_DETOUR_SIDE_SLACK=0.1 FLOW_SLEW_MARGIN=5 FLOW_SETUP_REPAIR_MARGIN=0.005 \
	$(4) \
	$(OPENROAD_EXE) -exit -no_init -threads 6 $(TOP_HOOKS)/eco_fix.tcl 2>&1 | tee $(TOP_BUILD)/logs/asap7/$(TOP)/$(1)/6_0_fix.log; \
	test -f $$@

$(TOP_BUILD)/results/asap7/$(TOP)/$(1)/6_final.gds: $(TOP_BUILD)/results/asap7/$(TOP)/$(1)/6_1_fill.odb
	$(TOP_FLOW) FLOW_VARIANT=$(1) ADDITIONAL_GDS=$(CURDIR)/$(LANE_BUILD)/results/asap7/$(LANE)/eco/6_final.gds \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/$(TOP_HOOKS)/final_report.tcl do-6_report do-gds
endef

$(eval $(call top_fix_round,$(TOP_FIX_FIRST),base,$(TOP_SLACK_OUT),\
  FLOW_SETUP_MARGIN=0.020 FLOW_PORT_EARLY=0.030 FLOW_PORT_LATE=0.020 FLOW_OUTPUT_HOLD_MARGIN=0))
$(eval $(call top_fix_round,$(TOP_FIX_VARIANT),$(TOP_FIX_FIRST),$(TOP_FIX_FIRST_SLACK),\
  FLOW_SETUP_MARGIN=0 FLOW_PORT_EARLY=1 FLOW_PORT_LATE=1 FLOW_OUTPUT_HOLD_MARGIN=0.045))

.PHONY: top-fix top-fix-first top-slack-first
top-fix-first: $(TOP_BUILD)/results/asap7/$(TOP)/$(TOP_FIX_FIRST)/6_final.gds

top-slack-first:
	$(call signoff_slack,$(TOP_FIX_FIRST),$(TOP_FIX_FIRST_SLACK))

top-fix:
	$(MAKE) --no-print-directory top-fix-first
	$(MAKE) --no-print-directory top-slack-first
	$(MAKE) --no-print-directory $(TOP_FIX_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the timing ECO included, then
# sign-off and the project's own checks. The lane's whole run goes beside the
# top's flow, which needs only the lane's views, and the top's whole run
# follows both: it reads the lane's run. A run that stops goes on from its
# last finished step when started again.
.PHONY: signoff signoff-lane-run signoff-top-layout
SIGNOFF_LANE_CORES ?= 8
SIGNOFF_TOP_CORES ?= 10
signoff:
	$(MAKE) --no-print-directory lane-route
	$(MAKE) --no-print-directory lane-eco
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory -j2 signoff-lane-run signoff-top-layout
	$(SIGNOFF_STEP) --out build/signoff/$(TOP) --after $(TOP_FIX_RESULTS)/6_final.gds build/signoff/$(LANE)/report.json \
	  $(SIGNOFF_INPUTS) -- signoff run signoff/$(TOP).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks

signoff-lane-run:
	$(SIGNOFF_STEP) --out build/signoff/$(LANE) --after $(LANE_ECO_RESULTS)/6_final.gds $(SIGNOFF_INPUTS) \
	  -- signoff run signoff/$(LANE).toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_FLAGS)

# The top from synthesis to its final layout
signoff-top-layout:
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-slack
	$(MAKE) --no-print-directory top-fix

# ---------------------------------------------------------------------------
# Hand-off views of both levels, from the final layouts and the extracted
# wires of the two whole sign-off runs, which make signoff leaves. The top's
# timing view is written one corner a session, like the lane's, from the
# flow's final constraints without their driving cells.
HANDOFF := build/views
HANDOFF_TOP := $(TOP_FIX_RESULTS)
HANDOFF_LANE := $(LANE_BUILD)/results/asap7/$(LANE)/eco
HANDOFF_LIBS_slow := $(LANE_SS_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,slow)
HANDOFF_LIBS_typical := $(subst _SS_,_TT_,$(LANE_SS_LIBS)) $(TOP_MACRO_LIBS) $(call lane_view_lib,typical)
HANDOFF_LIBS_fast := $(LANE_FF_LIBS) $(TOP_MACRO_LIBS) $(call lane_view_lib,fast)
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF

# $(1) corner
define top_view
VIEW_ODB=$(HANDOFF_TOP)/6_final.odb VIEW_CORNER=$(1) VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	  VIEW_SDC=$(HANDOFF)/$(TOP)_views.sdc VIEW_SPEF=build/signoff/$(TOP)/parasitics/$(HANDOFF_SPEF_$(1)).spef \
	  VIEW_LIB=$(HANDOFF)/$(TOP)_$(1).lib VIEW_LEF=$(if $(filter slow,$(1)),$(HANDOFF)/$(TOP).lef) \
	  $(OPENROAD_EXE) -exit -no_init -threads 6 $(TOP_HOOKS)/top_views.tcl > $(HANDOFF)/$(TOP)_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(TOP)_$(1).log; exit 1; }
	grep '^views:' $(HANDOFF)/$(TOP)_$(1).log
endef

.PHONY: views
views:
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $(HANDOFF_TOP)/6_1_fill.sdc > $(HANDOFF)/$(TOP)_views.sdc
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)
	cp $(HANDOFF_TOP)/6_final.odb $(HANDOFF)/$(TOP).odb
	cp $(HANDOFF_LANE)/6_final.odb $(HANDOFF)/$(LANE).odb
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(HANDOFF_LANE)/6_final.gds $(HANDOFF)/$(LANE).gds
	cp $(HANDOFF_LANE)/6_final.v $(HANDOFF)/$(LANE).v
	cp $(LANE_VIEW_LEF) $(HANDOFF)/$(LANE).lef
	cp $(foreach corner,$(LANE_VIEW_CORNERS),$(call lane_view_lib,$(corner))) $(HANDOFF)/
	for corner in SS TT FF; do \
	  cp build/signoff/$(TOP)/parasitics/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef; \
	  cp build/signoff/$(LANE)/parasitics/$$corner.spef $(HANDOFF)/$(LANE)_$$corner.spef; \
	done
	for mode in func shift capture; do \
	  cp build/signoff/$(TOP)/timing/$$mode/SS/effective.sdc $(HANDOFF)/$(TOP)_$$mode.sdc; \
	  cp build/signoff/$(LANE)/timing/$$mode/SS/effective.sdc $(HANDOFF)/$(LANE)_$$mode.sdc; \
	done
	@echo "views: hand-off views in $(HANDOFF)"
