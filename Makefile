# Nested record assembler

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

LANE := nra_lane
LANE_BUILD := build/$(LANE)
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_RESULTS := $(LANE_BUILD)/results/asap7/$(LANE)/base
LANE_CONFIG := flow/$(LANE)/config.mk
LANE_DESIGN := designs/$(LANE).json

LANE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN))
LANE_SDC := constraints/$(LANE).sdc
LANE_SDC_ALL := $(LANE_SDC) constraints/$(LANE)_ports.sdc

# Cells and macros at the slow corner
LANE_VT := R L SL
LANE_SS_LIBS := $(foreach vt,$(LANE_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
LANE_MACROS := fakeram7_64x256 fakeram_256x64
LANE_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(ASAP7_LIB)/$(macro).lib)
LANE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LANE_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(LANE_MACROS),$(ASAP7_LEF)/$(macro).lef)
LANE_FF_LIBS := $(subst _SS_,_FF_,$(LANE_SS_LIBS))
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Layout may size scan flops and clock gates, which synthesis must not add.
LANE_LAYOUT_DONT_USE := $(filter-out SDF* ICG*,$(LANE_DONT_USE))

# Stock flow on the lane's own configuration, from the repository root
# The stock flow's steps in one call run in order (-j1), even under a
# parallel make such as make signoff's.
LANE_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=6 \
  LANE_ROOT=$(CURDIR) LANE_SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  DONT_USE_CELLS="$(LANE_LAYOUT_DONT_USE)"

LANE_FLOW_DIR := flow/$(LANE)
LANE_DEF = $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl

.PHONY: lane-synth lane-place lane-route lane-equiv lane-equiv-placed lane-early lane-image lane-timing check-floorplan

# Synthesis
lane-synth: $(LANE_SYNTH)/$(LANE).v

$(LANE_SYNTH)/$(LANE).v: $(LANE_DESIGN) $(LANE_RTL) $(LANE_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(LANE_SYNTH)
	SYNTH_TOP=$(LANE) SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC="$(LANE_SDC)" \
	SYNTH_LIBS="$(LANE_SS_LIBS) $(LANE_MACRO_LIBS)" \
	SYNTH_LEFS="$(LANE_LEFS)" SYNTH_DONT_USE="$(LANE_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(LANE_SYNTH) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(LANE_SYNTH)/synth.log

# Hand the netlist and constraints to the stock flow
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH)/$(LANE).v
	mkdir -p $(LANE_RESULTS)
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC_ALL)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_SDC) $@

# Settings of each stage
LANE_FLOOR := $(LANE_FLOW_DIR)/floorplan.mk
LANE_PLACE := $(LANE_FLOW_DIR)/place.mk
LANE_CTS := $(LANE_FLOW_DIR)/cts.mk
LANE_ROUTE := $(LANE_FLOW_DIR)/route.mk

# One rule a step: each restarts from the database of the step before.
# $(1) step, $(2) what it reads besides that database
define lane_step
$(LANE_RESULTS)/$(1).odb: $(2) $(LANE_CONFIG) flow/common/write_def.tcl
	$(LANE_FLOW) do-$(1)
	FLOW_ODB=$$@ FLOW_DEF=$$(@:.odb=.def) $(LANE_DEF)
endef

$(eval $(call lane_step,1_synth,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc))
$(eval $(call lane_step,2_1_floorplan,$(LANE_RESULTS)/1_synth.odb $(LANE_FLOOR) $(LANE_FLOW_DIR)/floorplan.tcl $(LANE_FLOW_DIR)/pins.tcl flow/common/scan_swap.tcl))
$(eval $(call lane_step,2_2_floorplan_macro,$(LANE_RESULTS)/2_1_floorplan.odb $(LANE_FLOOR) $(LANE_FLOW_DIR)/macros.tcl))
$(eval $(call lane_step,2_3_floorplan_tapcell,$(LANE_RESULTS)/2_2_floorplan_macro.odb $(LANE_FLOOR)))
$(eval $(call lane_step,2_4_floorplan_pdn,$(LANE_RESULTS)/2_3_floorplan_tapcell.odb $(LANE_FLOOR) $(LANE_FLOW_DIR)/pdn.tcl))
$(eval $(call lane_step,3_1_place_gp_skip_io,$(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE) $(LANE_FLOW_DIR)/scan_stitch.tcl flow/common/scan_stitch.tcl))
$(eval $(call lane_step,3_2_place_iop,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_PLACE)))
$(eval $(call lane_step,3_3_place_gp,$(LANE_RESULTS)/3_2_place_iop.odb $(LANE_PLACE)))
$(eval $(call lane_step,3_4_place_resized,$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_PLACE)))
$(eval $(call lane_step,3_5_place_dp,$(LANE_RESULTS)/3_4_place_resized.odb $(LANE_PLACE)))
$(eval $(call lane_step,4_1_cts,$(LANE_RESULTS)/3_place.odb $(LANE_CTS) $(LANE_FLOW_DIR)/cts.tcl $(LANE_FLOW_DIR)/post_cts.tcl $(LANE_SDC_ALL)))
$(eval $(call lane_step,5_1_grt,$(LANE_RESULTS)/4_cts.odb $(LANE_ROUTE)))
$(eval $(call lane_step,5_2_route,$(LANE_RESULTS)/5_1_grt.odb $(LANE_ROUTE)))
$(eval $(call lane_step,5_3_fillcell,$(LANE_RESULTS)/5_2_route.odb $(LANE_ROUTE)))

# Stage ends, as the stock flow names them
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/2_4_floorplan_pdn.odb
	$(LANE_FLOW) do-2_floorplan do-2_floorplan.sdc

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_5_place_dp.odb
	$(LANE_FLOW) do-3_place do-3_place.sdc
	cp $(<:.odb=.def) $(@:.odb=.def)

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/4_1_cts.odb
	$(LANE_FLOW) do-4_cts
	cp $(<:.odb=.def) $(@:.odb=.def)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_3_fillcell.odb
	$(LANE_FLOW) do-5_route do-5_route.sdc
	cp $(<:.odb=.def) $(@:.odb=.def)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-finish do-gds

lane-place: $(LANE_RESULTS)/3_place.odb

lane-route: $(LANE_RESULTS)/6_final.gds

# Layout picture
lane-image: $(LANE_BUILD)/$(LANE).png

$(LANE_BUILD)/$(LANE).png: $(LANE_RESULTS)/3_place.odb flow/common/save_image.tcl
	FLOW_DEF=$(LANE_RESULTS)/3_place.def FLOW_IMAGE=$@ FLOW_LEFS="$(LANE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/save_image.tcl

# Timing of a saved step, by the flow's constraints or a mode's
LANE_STEP ?= 3_place
LANE_TIMING_SDC ?= $(LANE_RESULTS)/$(patsubst 3_%,3_place,$(patsubst 5_%,5_1_grt,$(LANE_STEP))).sdc

lane-timing:
	FLOW_ODB=$(LANE_RESULTS)/$(LANE_STEP).odb FLOW_SDC=$(LANE_TIMING_SDC) \
	FLOW_SLOW_LIBS="$(LANE_SS_LIBS) $(LANE_MACRO_LIBS)" FLOW_FAST_LIBS="$(LANE_FF_LIBS) $(LANE_MACRO_LIBS)" \
	FLOW_RC=$(ASAP7)/setRC.tcl FLOW_PARASITICS=$(if $(filter 5_% 6_%,$(LANE_STEP)),global_routing) \
	$(OPENROAD_EXE) -exit -no_init flow/common/report_timing.tcl \
	| tee $(LANE_BUILD)/$(LANE_STEP)$(if $(filter constraints/%,$(LANE_TIMING_SDC)),_$(basename $(notdir $(LANE_TIMING_SDC)))).timing.txt

# Floorplan and scan targets on the placed lane
check-floorplan: $(LANE_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_CONFIG=$(LANE_CONFIG) $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl

# Constraints and taps on the placed lane
lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/$(LANE).toml --early $(LANE_RESULTS)/3_place.def

# Equivalence of the synthesized netlist with the RTL
lane-equiv: $(LANE_SYNTH)/$(LANE).v
	EQUIV_LIBS="$(LANE_SS_LIBS) $(LANE_MACRO_LIBS)" \
	$(EQUIV_SCRIPT) $(LANE_BUILD)/equiv $(LANE) $< $(LANE_SYNTH)/stages -- $(LANE_RTL)

# Equivalence of the placed netlist, with scan held off and its outputs left out
$(LANE_BUILD)/$(LANE)_placed.v: $(LANE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	FLOW_ODB=$< FLOW_NETLIST=$@ $(OPENROAD_EXE) -exit -no_init flow/common/write_netlist.tcl

lane-equiv-placed: $(LANE_BUILD)/$(LANE)_placed.v
	EQUIV_LIBS="$(LANE_SS_LIBS) $(LANE_MACRO_LIBS)" EQUIV_CONSTANTS="{scan_en: 0}" EQUIV_REMOVE_PORTS=scan_out \
	$(EQUIV_SCRIPT) $(LANE_BUILD)/equiv_placed $(LANE) $< $(LANE_SYNTH)/stages -- $(LANE_RTL)
include flow/nra/top.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Sign-off's function checks on each level, the lane's flow through global
# placement with its floorplan check, equivalence and early sign-off, and the
# top's early sign-off on its synthesized netlist. The three groups run side by
# side under make -j3.
.PHONY: ci ci-lane-function ci-top-function ci-layout

ci:
	$(MAKE) --no-print-directory -j3 ci-lane-function ci-top-function ci-layout
	@echo "ci: every check passed"

ci-lane-function:
	signoff run signoff/$(LANE).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_$(LANE)_function

ci-top-function:
	signoff run signoff/nra.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_nra_function

ci-layout:
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory lane-early
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/nra.toml --early $(TOP_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory lane-equiv-placed
include scripts/checks.mk
include flow/nra_lane/eco.mk
