# Project checks beyond the sign-off command
#
# Included at the end of the root Makefile, whose level variables it reuses.
# Each check reads what a whole sign-off run leaves under build/signoff; point
# the CHECK_* variables elsewhere to check other views.

CHECKS_WORK ?= build/checks
CHECK_THREADS ?= 4
CHECK_SIM ?= tools/sim.sh
CHECK_PERIOD_NS := 0.889
export SIM_THREADS := $(CHECK_THREADS)

# Views of each level
SIGNOFF_OUT := build/signoff
CHECK_LANE_NETLIST ?= $(SIGNOFF_OUT)/$(LANE)/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP)/layout/final.v
CHECK_LANE_COPIES := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_CORNERS := SS FF TT
$(foreach corner,$(CHECK_CORNERS),$(eval CHECK_LANE_SPEF_$(corner) ?= $(SIGNOFF_OUT)/$(LANE)/parasitics/$(corner).spef))
$(foreach corner,$(CHECK_CORNERS),$(eval CHECK_TOP_SPEF_$(corner) ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/$(corner).spef))
CHECK_LANE_SYNTH ?= $(LANE_SYNTH)/$(LANE).v
CHECK_TOP_SYNTH ?= $(TOP_SYNTH)/$(TOP).v

# Cells and macros of each corner, both levels' memories in every one
CHECK_MACRO_LIBS := $(LANE_MACRO_LIBS) $(TOP_MACRO_LIBS)
CHECK_LIBS_SS := $(LANE_SS_LIBS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_FF := $(LANE_FF_LIBS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_TT := $(subst _SS_,_TT_,$(LANE_SS_LIBS)) $(CHECK_MACRO_LIBS)
CHECK_FLAT_SDC := constraints/$(TOP)_func.sdc

# Simulation models: cells from Liberty, memories from models/
CHECK_CELLS := $(CHECKS_WORK)/cells.v
CHECK_MODELS := $(CHECK_CELLS) models/sram_fault_pkg.sv \
  $(foreach macro,$(TOP_MACROS) $(LANE_MACROS),models/$(macro).sv)

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
CHECK_BENCH := $(call design_list,$(TOP_DESIGN),["bench"]["files"])
CHECK_RTL := $(call design_list,$(TOP_DESIGN),["files"])

# A missing input fails the check by name
check_inputs = for file in $(1); do [ -r $$file ] || { echo "FAIL: missing input $$file"; exit 1; }; done

.PHONY: probe-errors checks check-flat check-start-hold check-clock check-slvt check-power check-scan check-reset check-bist

$(CHECK_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py -o $@ $(LANE_SS_LIBS)

# ---------------------------------------------------------------------------
# Flat timing and the clock tree across the levels
# ---------------------------------------------------------------------------

# $(1) corner, $(2) script
define flat_run
FLAT_TOP=$(TOP) FLAT_CORNER=$(1) FLAT_LIBS="$(CHECK_LIBS_$(1))" \
FLAT_NETLISTS="$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)" FLAT_BLOCK_INSTANCES="$(CHECK_LANE_COPIES)" \
FLAT_BLOCK_SPEF=$(CHECK_LANE_SPEF_$(1)) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) FLAT_SDC=$(or $(3),$(CHECK_FLAT_SDC)) \
$(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) $(2) 2>&1 | tee $(CHECKS_WORK)/$(basename $(notdir $(2)))_$(1)$(if $(3),_$(basename $(notdir $(3)))).log
endef

# Setup and hold at the slow and fast corners; both corners run before a miss fails
check-flat:
	mkdir -p $(CHECKS_WORK)
	status=0; \
	$(call flat_run,SS,scripts/flat_timing.tcl) || status=1; \
	$(call flat_run,FF,scripts/flat_timing.tcl) || status=1; \
	exit $$status

# The start crossing's hold in shift and capture, where one clock drives both
# ends, timed without the constraints' exception
check-start-hold:
	mkdir -p $(CHECKS_WORK)
	status=0; \
	for mode in shift capture; do \
	  $(call flat_run,FF,scripts/start_hold.tcl,constraints/$(TOP)_$$mode.sdc) || status=1; \
	done; \
	exit $$status

# Insertion delay and skew across partitions, at the slow corner
check-clock:
	mkdir -p $(CHECKS_WORK)
	$(call flat_run,SS,scripts/clock_tree.tcl)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

check-slvt:
	python3 scripts/slvt_share.py $(LANE)=$(CHECK_LANE_NETLIST) $(TOP)=$(CHECK_TOP_NETLIST)

# ---------------------------------------------------------------------------
# Power of the virus against the sustained workload
# ---------------------------------------------------------------------------

# Both runs simulate the final netlists and dump their activity through a top
# of their own, since the bench itself writes no file.
CHECK_POWER := $(CHECKS_WORK)/power

check-power: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_BENCH))
	mkdir -p $(CHECK_POWER)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_BENCH) scripts/power_dump.sv \
	  > $(CHECK_POWER)/files.f
	for run in sustained virus; do \
	  echo "power: simulating +test=$$run on the final netlists"; \
	  $(CHECK_SIM) power_dump $(CHECK_POWER)/files.f +test=$$run +period_ns=$(CHECK_PERIOD_NS) \
	    +dump=$(CHECK_POWER)/$$run.vcd > $(CHECK_POWER)/$$run.log 2>&1 \
	    || { tail -20 $(CHECK_POWER)/$$run.log; echo "FAIL: the $$run run did not pass on the netlists"; exit 1; }; \
	  grep '^FIGURE' $(CHECK_POWER)/$$run.log; \
	done
	POWER_SCOPE=power_dump/bench/dut POWER_REPORT=$(CHECK_POWER)/power.json \
	POWER_SUSTAINED_VCD=$(CHECK_POWER)/sustained.vcd POWER_SUSTAINED_LOG=$(CHECK_POWER)/sustained.log \
	POWER_VIRUS_VCD=$(CHECK_POWER)/virus.vcd POWER_VIRUS_LOG=$(CHECK_POWER)/virus.log \
	$(call flat_run,TT,scripts/power_compare.tcl)

# ---------------------------------------------------------------------------
# Simulations of the netlists
# ---------------------------------------------------------------------------

# Shift through every chain of the lane, then of the top with its lanes
check-scan: $(CHECK_CELLS)
	status=0; \
	SIM=$(CHECK_SIM) SCAN_TOP=$(LANE) SCAN_CHAINS=8 SCAN_NETLISTS="$(CHECK_LANE_NETLIST)" \
	SCAN_MODELS="$(CHECK_MODELS)" SCAN_TB=tests/scan_shift_tb.sv SCAN_WORK=$(CHECKS_WORK)/scan \
	  scripts/scan_shift.sh || status=1; \
	SIM=$(CHECK_SIM) SCAN_TOP=$(TOP) SCAN_CHAINS=40 SCAN_NETLISTS="$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)" \
	SCAN_MODELS="$(CHECK_MODELS)" SCAN_TB=tests/scan_shift_tb.sv SCAN_WORK=$(CHECKS_WORK)/scan \
	  scripts/scan_shift.sh || status=1; \
	exit $$status

# No control output unknown after reset, on the RTL and the synthesized netlists
check-reset: $(CHECK_CELLS)
	SIM=$(CHECK_SIM) XCHECK_MODELS="$(CHECK_MODELS)" XCHECK_RTL="$(CHECK_RTL)" \
	XCHECK_NETLISTS="rtl/nra_pkg.sv $(CHECK_LANE_SYNTH) $(CHECK_TOP_SYNTH)" \
	XCHECK_TB=tests/reset_xcheck_tb.sv XCHECK_WORK=$(CHECKS_WORK)/reset \
	  scripts/reset_xcheck.sh

# The bench's BIST and TAP runs on the lane's netlist in the top's RTL, then on both netlists
check-bist: $(CHECK_CELLS)
	SIM=$(CHECK_SIM) BIST_MODELS="$(CHECK_MODELS)" BIST_TOP_RTL="$(TOP_RTL)" \
	BIST_LANE_NETLIST=$(CHECK_LANE_NETLIST) BIST_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	BIST_BENCH="$(CHECK_BENCH)" BIST_PERIOD_NS=$(CHECK_PERIOD_NS) BIST_WORK=$(CHECKS_WORK)/bist \
	  scripts/bist_netlist.sh

# ---------------------------------------------------------------------------
# All of them, each run whatever the others gave
# ---------------------------------------------------------------------------

CHECKS := check-flat check-start-hold check-clock check-slvt check-power check-scan check-reset check-bist

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: checks that failed:$$failed"; exit 1; fi; \
	echo "PASS: every check passed ($(CHECKS))"

# ---------------------------------------------------------------------------
# Probe of two Errors rows on the RTL, outside the checks: it fails only on a
# column that never completes, and prints what each leaf took
# ---------------------------------------------------------------------------

probe-errors: $(CHECK_CELLS)
	mkdir -p $(CHECKS_WORK)/probe
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) tb/nra_model_pkg.sv tb/nra_tb_stimulus_pkg.sv \
	  tb/nra_tb_scoreboard_pkg.sv tests/errors_rows_probe_tb.sv > $(CHECKS_WORK)/probe/files.f
	$(CHECK_SIM) errors_rows_probe_tb $(CHECKS_WORK)/probe/files.f > $(CHECKS_WORK)/probe/probe.log 2>&1; \
	  status=$$?; grep -E '^(ROW|PROBE)|summary' $(CHECKS_WORK)/probe/probe.log; exit $$status
