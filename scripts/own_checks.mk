OWN := build/own_checks
OWN_TOP := build/xbar
OWN_TOP_KIT := $(OWN_TOP)/kit
OWN_SLICE_ENV := env FLOW_HOME=$(FLOW_HOME) DESIGN_DIR=flow/xbar_slice KIT_DIR=$(KIT)
OWN_TOP_ENV := env FLOW_HOME=$(FLOW_HOME) DESIGN_DIR=flow/xbar KIT_DIR=$(OWN_TOP_KIT)
OWN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit
OWN_QUIET := grep -v '^\[\(INFO ODB\|WARNING ORD-2011\|WARNING STA-1212\)'

.PHONY: slvt-slice slvt-top clock-check-slice clock-check-top flat-timing idle-power scan-shift-slice

# The most advanced database of a level that exists, else the routed one,
# whose absence then fails the check by name.
latest_stage = $(or $(lastword $(wildcard $(1))),$(lastword $(1)))

# A case must fail with status 1 and a FAIL line before the real check runs.
define expect_failure
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(2); then echo "case $(2) did not fail (status $$status)"; exit 1; fi
	@grep -h '^\(slvt_share\|clock_check\|flat_timing\|flat_load\|idle_power\|chain\|FIGURE\)' $(2) | grep -v ' cells (\|clock buffers\|earliest\|latest' || true
endef

# SIMULATION MODELS
$(OWN)/models/cells.v: scripts/cell_models.sh sim/cells.v $(KIT)/removed_cells.txt
	bash scripts/cell_models.sh $(KIT) $@

# SLVT SHARE
SLVT_SLICE_INPUT ?= $(call latest_stage,$(SLICE)/1_synth.v $(SLICE)/3_place.odb $(SLICE)/4_cts.odb $(SLICE)/6_final.odb)
SLVT_TOP_INPUT ?= $(call latest_stage,$(OWN_TOP)/1_synth.v $(OWN_TOP)/3_place.odb $(OWN_TOP)/4_cts.odb $(OWN_TOP)/6_final.odb)
SLVT_CASES := $(sort $(wildcard tests/cases/slvt_share/*.tcl))

slvt-slice:
	$(foreach case,$(SLVT_CASES),$(call expect_failure,$(OWN_SLICE_ENV) SLVT_INPUT=$(SLVT_SLICE_INPUT) SLVT_CASE=$(case) \
		$(OWN_OPENROAD) scripts/slvt_share.tcl,$(OWN)/slvt/case_$(basename $(notdir $(case))).log))
	$(OWN_SLICE_ENV) SLVT_INPUT=$(SLVT_SLICE_INPUT) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | $(OWN_QUIET) | tee $(OWN)/slvt/slice.log

slvt-top:
	@mkdir -p $(OWN)/slvt
	$(OWN_TOP_ENV) SLVT_INPUT=$(SLVT_TOP_INPUT) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | $(OWN_QUIET) | tee $(OWN)/slvt/top.log

# CLOCK SKEW AND INSERTION
# One corner a session. The routed slice is timed with its SPEF, the tree
# stage with the placement estimate.
OWN_CORNERS := SS TT FF
CLOCK_SLICE_DB ?= $(call latest_stage,$(SLICE)/4_cts.odb $(SLICE)/6_final.odb)
CLOCK_SLICE_SPEF := $(if $(findstring 6_final,$(CLOCK_SLICE_DB)),$(SLICE)/6_final.spef)
CLOCK_SLICE_RUN := $(OWN_SLICE_ENV) CLOCK_DB=$(CLOCK_SLICE_DB) $(if $(CLOCK_SLICE_SPEF),CLOCK_SPEF=$(CLOCK_SLICE_SPEF)) \
	CLOCK_SDC=constraints/xbar_slice.sdc
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_check/*.tcl))

clock-check-slice:
	$(foreach case,$(CLOCK_CASES),$(call expect_failure,$(CLOCK_SLICE_RUN) CORNER=SS CLOCK_CASE=$(case) \
		$(OWN_OPENROAD) scripts/clock_check.tcl,$(OWN)/clock/case_$(basename $(notdir $(case))).log))
	failed=0; \
	for corner in $(OWN_CORNERS); do \
		$(CLOCK_SLICE_RUN) CORNER=$$corner $(OWN_OPENROAD) scripts/clock_check.tcl 2>&1 | $(OWN_QUIET) | tee $(OWN)/clock/slice_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The top is checked flat, both levels as routed netlists with their SPEF
FLAT_INPUTS := KIT_DIR=$(KIT) TOP_NETLIST=$(OWN_TOP)/6_final.v SLICE_NETLIST=$(SLICE)/6_final.v \
	TOP_SPEF=$(OWN_TOP)/6_final.spef SLICE_SPEF=$(SLICE)/6_final.spef

clock-check-top:
	@mkdir -p $(OWN)/clock
	failed=0; \
	for corner in $(OWN_CORNERS); do \
		env $(FLAT_INPUTS) CORNER=$$corner CLOCK_SDC=constraints/xbar.sdc \
			sta -no_init -no_splash -exit scripts/clock_check.tcl 2>&1 | tee $(OWN)/clock/top_$$corner.log || failed=1; \
	done; \
	exit $$failed

# FLAT TIMING
# Each mode at the slow and the fast corner, one session each. The case
# adds a full period of setup uncertainty, so it fails once the views exist.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_RUN := env $(FLAT_INPUTS) FLAT_REPORTS=$(OWN)/flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(OWN)/flat_timing
	failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			SIGNOFF_MODE=$$mode CORNER=$$corner FLAT_SDC=constraints/xbar.sdc $(FLAT_RUN) 2>&1 \
				| grep -v '^Warning' | tee $(OWN)/flat_timing/$${mode}_$$corner.log || failed=1; \
		done; \
	done; \
	grep -q '^flat_load: missing' $(OWN)/flat_timing/func_SS.log && exit 1; \
	SIGNOFF_MODE=func CORNER=SS FLAT_SDC=tests/cases/flat_timing/full_period_uncertainty.sdc $(FLAT_RUN) \
		> $(OWN)/flat_timing/case_full_period_uncertainty.log 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q '^FIGURE flat_setup_wns_func_SS_ps -' $(OWN)/flat_timing/case_full_period_uncertainty.log; then \
		echo "case full_period_uncertainty did not fail"; exit 1; \
	fi; \
	grep '^FIGURE flat_setup' $(OWN)/flat_timing/case_full_period_uncertainty.log; \
	exit $$failed

# IDLE POWER AND GATED FLOPS
POWER_SLICE_DB ?= $(call latest_stage,$(SLICE)/3_place.odb $(SLICE)/4_cts.odb $(SLICE)/6_final.odb)
POWER_TOP_DB ?= $(call latest_stage,$(OWN_TOP)/3_place.odb $(OWN_TOP)/4_cts.odb $(OWN_TOP)/6_final.odb)

idle-power: $(OWN)/models/cells.v
	env FLOW_HOME=$(FLOW_HOME) SLICE_KIT=$(KIT) TOP_KIT=$(OWN_TOP_KIT) \
		IDLE_CASE=tests/cases/idle_power/load_as_idle.env bash scripts/idle_power.sh $(POWER_SLICE_DB) $(POWER_TOP_DB) \
		> $(OWN)/idle_power_case.log 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q '^FAIL' $(OWN)/idle_power_case.log; then echo "case load_as_idle did not fail"; exit 1; fi
	grep '^FIGURE\|^idle_power: .*above\|^idle_power: .*below' $(OWN)/idle_power_case.log
	env FLOW_HOME=$(FLOW_HOME) SLICE_KIT=$(KIT) TOP_KIT=$(OWN_TOP_KIT) \
		bash scripts/idle_power.sh $(POWER_SLICE_DB) $(POWER_TOP_DB) 2>&1 | tee $(OWN)/idle_power.log

# SCAN SHIFT
SCAN_SLICE_DB ?= $(call latest_stage,$(SLICE)/3_place.odb $(SLICE)/4_cts.odb $(SLICE)/6_final.odb)
SCAN_CASES := $(sort $(wildcard tests/cases/scan_shift/*.tcl))

scan-shift-slice: $(OWN)/models/cells.v
	@mkdir -p $(OWN)/scan_shift
	for case in $(SCAN_CASES); do \
		$(OWN_SLICE_ENV) bash scripts/scan_shift.sh $(SCAN_SLICE_DB) $$case > $(OWN)/scan_shift/case_$$(basename $$case .tcl).log 2>&1; \
		if [ $$? -ne 1 ]; then echo "case $$case did not fail"; exit 1; fi; \
		grep '^chain .*wrong\|^FIGURE' $(OWN)/scan_shift/case_$$(basename $$case .tcl).log; \
	done
	$(OWN_SLICE_ENV) bash scripts/scan_shift.sh $(SCAN_SLICE_DB) 2>&1 | tee $(OWN)/scan_shift/slice.log
