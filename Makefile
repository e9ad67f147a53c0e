SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS ?= 8
STAGE_TIMEOUT ?= 3h

KIT := build/kit
SLICE := build/xbar_slice

.PHONY: all synth-slice floorplan-slice gpl-slice place-slice abstract-slice abstract-grt-slice \
	check-floorplan-slice image-slice celllist-test FORCE
all: place-slice
.DELETE_ON_ERROR:

-include models/model.mk

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns when the content
# of an input changes and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define timed
	@mkdir -p $(SLICE)/logs
	/usr/bin/time -f "$(1): %e s wall, %U s user, $(2) threads" -a -o $(SLICE)/logs/times.log \
		timeout $(STAGE_TIMEOUT) $(3) > $(SLICE)/logs/$(1).log 2>&1
endef

# CELL LIST
$(KIT)/inputs.sha: FORCE
	$(call content_stamp,$@,scripts/celllist.tcl)

$(KIT)/removed_cells.txt: $(KIT)/inputs.sha
	tclsh scripts/celllist.tcl strip $(PLATFORM_DIR) $(KIT)

BANNED_CASES := tests/cases/celllist

celllist-test: $(KIT)/removed_cells.txt
	tclsh scripts/celllist.tcl report $(BANNED_CASES)/clean_netlist.v
	tclsh scripts/celllist.tcl report $(BANNED_CASES)/banned_netlist.v > $(KIT)/banned_case.log; test $$? -eq 1
	grep -q '^celllist: 1 banned of' $(KIT)/banned_case.log

# SLICE
SLICE_RTL := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/slice/*.v))
SLICE_SDC := constraints/xbar_slice.sdc
SLICE_SETUP := flow/xbar_slice/setup.tcl
SLICE_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow DESIGN_DIR=flow/xbar_slice \
	KIT_DIR=$(KIT) BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC)
SLICE_OPENROAD := $(SLICE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
gpl-slice: $(SLICE)/3_1_gpl.odb
place-slice: $(SLICE)/3_place.odb

$(SLICE)/synth.sha: FORCE $(KIT)/removed_cells.txt
	$(call content_stamp,$@,$(SLICE_RTL) flow/lib/synth.tcl $(SLICE_SETUP) $(KIT)/removed_cells.txt)

$(SLICE)/1_synth.v: $(SLICE)/synth.sha | $(KIT)/removed_cells.txt
	$(call timed,1_synth,1,$(SLICE_ENV) VERILOG_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/lib/synth.tcl)
	tclsh scripts/celllist.tcl report $@ | tee $(SLICE)/reports/1_synth_banned.rpt

$(SLICE)/floorplan.sha: FORCE $(SLICE)/1_synth.v
	$(call content_stamp,$@,$(SLICE)/1_synth.v $(SLICE_SDC) $(SLICE_SETUP) flow/xbar_slice/floorplan.tcl \
		flow/lib/load.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sha
	$(call timed,2_floorplan,$(THREADS),$(SLICE_OPENROAD) flow/lib/floorplan.tcl)

$(SLICE)/gpl.sha: FORCE $(SLICE)/2_floorplan.odb
	$(call content_stamp,$@,$(SLICE)/2_floorplan.odb $(SLICE_SDC) $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/buffer_tree.tcl flow/lib/global_place.tcl)

$(SLICE)/3_1_gpl.odb: $(SLICE)/gpl.sha
	$(call timed,3_1_gpl,$(THREADS),$(SLICE_OPENROAD) flow/lib/global_place.tcl)

$(SLICE)/place.sha: FORCE $(SLICE)/3_1_gpl.odb
	$(call content_stamp,$@,$(SLICE)/3_1_gpl.odb $(SLICE_SDC) $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/detail_place.tcl)

$(SLICE)/3_place.odb: $(SLICE)/place.sha
	$(call timed,3_place,$(THREADS),$(SLICE_OPENROAD) flow/lib/detail_place.tcl)
	tclsh scripts/celllist.tcl report $@ | tee $(SLICE)/reports/3_place_banned.rpt

# SLICE CLOCK TREE AND ROUTING
# The repair stages load the slow and the fast corner together.
ROUTE_THREADS ?= 6
SLICE_REPAIR_OPENROAD := $(SLICE_ENV) CORNERS="SS FF" $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: cts-slice grt-slice route-slice eco-slice final-slice gds-slice image-route-slice
cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_3_fill.odb
gds-slice: $(SLICE)/6_final.gds

$(SLICE)/cts.sha: FORCE $(SLICE)/3_place.odb
	$(call content_stamp,$@,$(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_SETUP) flow/xbar_slice/clock.tcl \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/repair.tcl flow/lib/clock_tree.tcl)

$(SLICE)/4_cts.odb: $(SLICE)/cts.sha
	$(call timed,4_cts,$(ROUTE_THREADS),$(SLICE_REPAIR_OPENROAD) flow/lib/clock_tree.tcl)
	tclsh scripts/celllist.tcl report $(SLICE)/4_cts.v | tee $(SLICE)/reports/4_cts_banned.rpt

$(SLICE)/grt.sha: FORCE $(SLICE)/4_cts.odb
	$(call content_stamp,$@,$(SLICE)/4_cts.odb $(SLICE_SDC) $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/repair.tcl flow/lib/global_route.tcl)

$(SLICE)/5_1_grt.odb: $(SLICE)/grt.sha
	$(call timed,5_1_grt,$(ROUTE_THREADS),$(SLICE_REPAIR_OPENROAD) flow/lib/global_route.tcl)

$(SLICE)/route.sha: FORCE $(SLICE)/5_1_grt.odb
	$(call content_stamp,$@,$(SLICE)/5_1_grt.odb $(SLICE_SETUP) flow/lib/load.tcl flow/lib/detail_route.tcl)

$(SLICE)/5_2_route.odb: $(SLICE)/route.sha
	$(call timed,5_2_route,$(ROUTE_THREADS),$(SLICE_ENV) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/lib/detail_route.tcl)

$(SLICE)/fill.sha: FORCE $(SLICE)/5_2_route.odb
	$(call content_stamp,$@,$(SLICE)/5_2_route.odb $(SLICE_SETUP) flow/lib/load.tcl flow/lib/fill.tcl)

$(SLICE)/5_3_fill.odb: $(SLICE)/fill.sha
	$(call timed,5_3_fill,1,$(SLICE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/lib/fill.tcl)

# ECO
# The routed layout is timed with its extraction, and any setup or hold
# miss is repaired in place: only new and resized cells move, and only
# their nets are routed again. Without a miss the layout passes unchanged.
eco-slice: $(SLICE)/5_4_eco.odb

$(SLICE)/eco.sha: FORCE $(SLICE)/5_3_fill.odb
	$(call content_stamp,$@,$(SLICE)/5_3_fill.odb $(SLICE_SDC) $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/repair.tcl flow/lib/eco.tcl flow/lib/eco_apply.tcl)

$(SLICE)/5_4_eco.odb: $(SLICE)/eco.sha
	$(call timed,5_4_eco,$(ROUTE_THREADS),$(SLICE_REPAIR_OPENROAD) flow/lib/eco.tcl)
	$(call timed,5_4_eco_apply,1,$(SLICE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/lib/eco_apply.tcl)

$(SLICE)/final.sha: FORCE $(SLICE)/5_4_eco.odb
	$(call content_stamp,$@,$(SLICE)/5_4_eco.odb $(SLICE_SDC) $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/final.tcl flow/lib/finish.tcl)

$(SLICE)/6_final.odb: $(SLICE)/final.sha
	$(call timed,6_final,$(ROUTE_THREADS),env FINAL_INPUT=5_4_eco $(SLICE_REPAIR_OPENROAD) flow/lib/final.tcl)
	tclsh scripts/celllist.tcl report $(SLICE)/6_final.v | tee $(SLICE)/reports/6_final_banned.rpt

$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb

# GDS
# KLayout reads the DEF with the LEFs named in the technology file, whose
# paths count from the DEF's folder. The register files have no layout, so
# their cells stay empty in the GDS.
SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(KIT)/macros/fakeregfile_128x64.lef $(KIT)/macros/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(KIT)/removed_cells.txt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(SLICE_LEFS) --reference-dir $(SLICE)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb $(SLICE)/klayout.lyt
	$(call timed,6_gds,1,env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=xbar_slice \
		-rd in_def=$(SLICE)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# ROUTED LAYOUT PICTURE
image-route-slice: runs/xbar_slice_route.png

$(SLICE)/xbar_slice_route.png: $(SLICE)/6_final.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_ENV) IMAGE_DB=$< IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl > $(SLICE)/logs/image_route.log 2>&1

runs/xbar_slice_route.png: $(SLICE)/xbar_slice_route.png
	cp $< $@

# SLICE VIEWS FOR THE TOP
# The views are written one corner a session, from the SDC without its
# driving cell, which would otherwise be counted into every arc. They come
# from the routed slice with its extracted parasitics; ABSTRACT_STAGE =
# 3_place gives early views from the placed slice instead.
ABSTRACT_STAGE ?= 6_final
SLICE_VIEWS := $(SLICE)/abstract/xbar_slice.lef \
	$(foreach corner,ss tt ff,$(SLICE)/abstract/xbar_slice_$(corner).lib)

abstract-slice: $(SLICE_VIEWS)

final-slice: $(SLICE)/6_final.gds $(SLICE_VIEWS) runs/xbar_slice_route.png

$(SLICE)/abstract.sdc: $(SLICE_SDC)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

ABSTRACT_INPUTS := $(SLICE)/$(ABSTRACT_STAGE).odb $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(SLICE)/6_final.spef)

$(SLICE)/abstract.sha: FORCE $(ABSTRACT_INPUTS) $(SLICE)/abstract.sdc
	$(call content_stamp,$@,$(ABSTRACT_INPUTS) $(SLICE)/abstract.sdc $(SLICE_SETUP) flow/lib/load.tcl flow/lib/abstract.tcl)

$(SLICE)/abstract/xbar_slice_%.lib: $(SLICE)/abstract.sha
	$(call timed,abstract_$*,2,$(SLICE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_SDC=$(SLICE)/abstract.sdc \
		$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/lib/abstract.tcl)

$(SLICE)/abstract/xbar_slice.lef: $(SLICE)/abstract/xbar_slice_ss.lib

# Views of the globally routed slice let the top build its tree before the
# slice is routed. Their clock latency comes from wire estimates.
GRT_VIEWS := $(SLICE)/abstract_grt
abstract-grt-slice: $(foreach corner,ss tt ff,$(GRT_VIEWS)/xbar_slice_$(corner).lib)

$(GRT_VIEWS)/xbar_slice_%.lib: $(SLICE)/5_1_grt.odb $(SLICE)/abstract.sdc $(SLICE_SETUP) flow/lib/load.tcl flow/lib/abstract.tcl
	$(call timed,abstract_grt_$*,2,$(SLICE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func \
		ABSTRACT_STAGE=5_1_grt ABSTRACT_DIR=$(GRT_VIEWS) ABSTRACT_SDC=$(SLICE)/abstract.sdc \
		$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/lib/abstract.tcl)

$(GRT_VIEWS)/xbar_slice.lef: $(GRT_VIEWS)/xbar_slice_ss.lib

# The routed slice's own clock tree at the slow corner for a set of slews
# at its clock pin (flow/lib/clock_tree_table.tcl), which the top's clock
# trim reads beside the views.
SLICE_CLOCK_TREE := $(SLICE)/abstract/xbar_slice_ss.clock_tree

$(SLICE)/clock_tree.sha: FORCE $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE)/abstract.sdc
	$(call content_stamp,$@,$(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE)/abstract.sdc $(SLICE_SETUP) \
		flow/lib/load.tcl flow/lib/clock_tree_table.tcl)

$(SLICE_CLOCK_TREE): $(SLICE)/clock_tree.sha
	$(call timed,clock_tree_ss,1,$(SLICE_ENV) CORNER=SS SIGNOFF_MODE=func ABSTRACT_SDC=$(SLICE)/abstract.sdc \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/lib/clock_tree_table.tcl)
	test -f $@

# FLOORPLAN AND SCAN TARGETS
# The case first spoils the placed slice and must fail; the slice itself
# must then pass.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.tcl))
CHECK_FLOORPLAN := $(SLICE_ENV) CHECK_DB=$(SLICE)/3_place.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-slice: $(SLICE)/3_place.odb
	@mkdir -p $(SLICE)/reports
	for case in $(FLOORPLAN_CASES); do \
		CHECK_CASE=$$case $(CHECK_FLOORPLAN) > $(SLICE)/reports/check_floorplan_$$(basename $$case .tcl).rpt 2>&1; \
		if [ $$? -ne 1 ]; then echo "case $$case did not fail"; exit 1; fi; \
		grep -q '^check_floorplan: [1-9][0-9]* failed' $(SLICE)/reports/check_floorplan_$$(basename $$case .tcl).rpt || exit 1; \
		grep '^FAIL' $(SLICE)/reports/check_floorplan_$$(basename $$case .tcl).rpt; \
	done
	$(CHECK_FLOORPLAN) 2>&1 | grep -v '^\[INFO ODB' | tee $(SLICE)/reports/check_floorplan.rpt

# LAYOUT PICTURE
image-slice: runs/xbar_slice_place.png

$(SLICE)/xbar_slice_place.png: $(SLICE)/3_place.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_ENV) IMAGE_DB=$< IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl > $(SLICE)/logs/image.log 2>&1

runs/xbar_slice_place.png: $(SLICE)/xbar_slice_place.png
	cp $< $@

# TOP
-include flow/xbar/xbar.mk

# OWN CHECKS
-include scripts/own_checks.mk

.PHONY: reset-x reset-x-case
reset-x:
	bash scripts/reset_x_check.sh

reset-x-case:
	mkdir -p build/reset_x
	bash scripts/reset_x_check.sh tests/cases/reset_x/cl_wp_valid_no_reset.patch > build/reset_x/case.log; test $$? -eq 1
	grep -q 'cl<c>_wp_valid unknown' build/reset_x/case.log

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels are built through GDS, the slice first with its routed views,
# then judged by the sign-off command and by every own check on the routed
# databases. The whole runs keep their default folders under build/signoff,
# where the top's levels check finds the slice's report. Every item runs even when an earlier one failed. Its exit code
# lands in build/signoff_run/, and the last step prints one verdict a line.
SIGNOFF_RUN := build/signoff_run
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_TARGETS ?= final-top gds-top

define signoff_item
	@mkdir -p $(SIGNOFF_RUN)
	$(2) 2>&1 | tee $(SIGNOFF_RUN)/$(1).log; echo $${PIPESTATUS[0]} > $(SIGNOFF_RUN)/$(1).rc

endef

# Each own check with the logs that hold its figures
SIGNOFF_OWN := banned-routed=$(OWN)/celllist/xbar_slice.log,$(OWN)/celllist/xbar.log \
	floorplan-routed-slice=$(OWN)/floorplan/slice_routed.log \
	slvt-slice=$(OWN)/slvt/slice.log slvt-top=$(OWN)/slvt/top.log \
	clock-check-slice=$(OWN)/clock/slice_*.log clock-check-top=$(OWN)/clock/top_*.log \
	flat-timing=$(OWN)/flat_timing/func_*.log,$(OWN)/flat_timing/shift_*.log \
	idle-power=$(OWN)/idle_power.log \
	scan-shift-slice=$(OWN)/scan_shift/slice.log scan-shift-top=$(OWN)/scan_shift/top.log \
	reset-x=build/reset_x/rtl/reset_x.log

define signoff_own_checks
	$(foreach item,$(SIGNOFF_OWN),$(call signoff_item,$(firstword $(subst =, ,$(item))),\
		$(MAKE) OWN_ROUTED=1 $(if $(filter reset-x=%,$(item)),reset-x-case) $(firstword $(subst =, ,$(item)))))
endef

.PHONY: signoff signoff-checks
signoff:
	rm -rf $(SIGNOFF_RUN)
	mkdir -p $(SIGNOFF_RUN)
	touch $(SIGNOFF_RUN)/start
	$(call signoff_item,build-slice,$(MAKE) final-slice abstract-grt-slice)
	$(call signoff_item,build-top,$(MAKE) $(SIGNOFF_TOP_TARGETS))
	$(call signoff_item,signoff-xbar_slice,signoff run signoff/xbar_slice.toml -j $(SIGNOFF_JOBS))
	$(call signoff_item,signoff-xbar,signoff run signoff/xbar.toml -j $(SIGNOFF_JOBS))
	$(signoff_own_checks)
	bash scripts/signoff_summary.sh $(SIGNOFF_RUN) build-slice build-top signoff-xbar_slice signoff-xbar $(SIGNOFF_OWN)

# The own checks alone, on the routed databases as they stand
signoff-checks:
	rm -rf $(SIGNOFF_RUN)
	mkdir -p $(SIGNOFF_RUN)
	touch $(SIGNOFF_RUN)/start
	$(signoff_own_checks)
	bash scripts/signoff_summary.sh $(SIGNOFF_RUN) $(SIGNOFF_OWN)
