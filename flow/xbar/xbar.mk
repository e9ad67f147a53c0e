TOP := build/xbar
TOP_THREADS ?= 6
SLICE_ABSTRACT ?= $(SLICE)/abstract

.PHONY: synth-top floorplan-top place-top grt-place-top cts-top grt-top image-top

define top_timed
	@mkdir -p $(TOP)/logs
	/usr/bin/time -f "$(1): %e s wall, %U s user, $(2) threads" -a -o $(TOP)/logs/times.log \
		timeout $(STAGE_TIMEOUT) $(3) > $(TOP)/logs/$(1).log 2>&1
endef

# SLICE BLACK BOX
# Synthesis of the top takes the slice's ports from its RTL, so it does not
# wait for the slice's abstract.
$(TOP)/xbar_slice_ports.v: rtl/slice/xbar_slice.v
	@mkdir -p $(TOP)
	$(YOSYS) -q -p "read_verilog -lib $<; write_verilog -blackboxes $@"

# KIT VIEW
# The physical stages read macros from the kit folder, so the top gets a
# view of the stripped kit with the slice's abstract as its only macro, at
# the slow corner and, for the repair stages, at the fast one.
TOP_KIT := $(TOP)/kit
SLICE_LEF := $(SLICE_ABSTRACT)/xbar_slice.lef
SLICE_LIB := $(SLICE_ABSTRACT)/xbar_slice_ss.lib
SLICE_FAST_LIB := $(SLICE_ABSTRACT)/xbar_slice_ff.lib

$(TOP)/slice_views.sha: FORCE
	$(call content_stamp,$@,$(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB))

$(TOP_KIT)/macros/xbar_slice.lef: $(TOP)/slice_views.sha $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) $(KIT)/removed_cells.txt
	@mkdir -p $(TOP_KIT)/macros
	ln -sfn $(abspath $(KIT)/lef) $(TOP_KIT)/lef
	ln -sfn $(abspath $(KIT)/lib) $(TOP_KIT)/lib
	cp $(SLICE_LIB) $(TOP_KIT)/macros/xbar_slice.lib
	cp $(SLICE_FAST_LIB) $(TOP_KIT)/macros/xbar_slice_ff.lib
	cp $(SLICE_LEF) $@

# TOP
TOP_RTL := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/spine/*.v)) rtl/xbar.v
TOP_SDC := constraints/xbar.sdc
TOP_SETUP := flow/xbar/setup.tcl
TOP_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow DESIGN_DIR=flow/xbar \
	KIT_DIR=$(TOP_KIT) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC)
TOP_SYNTH_ENV := env FLOW_HOME=$(FLOW_HOME) DESIGN_DIR=flow/xbar KIT_DIR=$(KIT) BUILD_DIR=$(TOP)
TOP_OPENROAD := $(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
grt-place-top: $(TOP)/3_grt.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb

$(TOP)/synth.sha: FORCE $(TOP)/xbar_slice_ports.v $(KIT)/removed_cells.txt
	$(call content_stamp,$@,$(TOP_RTL) $(TOP)/xbar_slice_ports.v flow/lib/synth.tcl $(TOP_SETUP) $(KIT)/removed_cells.txt)

$(TOP)/1_synth.v: $(TOP)/synth.sha $(KIT)/removed_cells.txt
	$(call top_timed,1_synth,1,$(TOP_SYNTH_ENV) VERILOG_FILES="$(TOP_RTL) $(TOP)/xbar_slice_ports.v" \
		$(YOSYS) -c flow/lib/synth.tcl)
	tclsh scripts/celllist.tcl report $@ | tee $(TOP)/reports/1_synth_banned.rpt

$(TOP)/floorplan.sha: FORCE $(TOP)/1_synth.v $(TOP_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/1_synth.v $(TOP_KIT)/macros/xbar_slice.lef $(TOP_KIT)/macros/xbar_slice.lib \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/floorplan.tcl flow/xbar/pdn.tcl \
		flow/lib/load.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha
	$(call top_timed,2_floorplan,$(TOP_THREADS),$(TOP_OPENROAD) flow/lib/floorplan.tcl)

$(TOP)/gpl.sha: FORCE $(TOP)/2_floorplan.odb
	$(call content_stamp,$@,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/xbar/global_place.tcl \
		flow/lib/load.tcl flow/lib/scan.tcl flow/lib/report.tcl)

$(TOP)/3_1_gpl.odb: $(TOP)/gpl.sha
	$(call top_timed,3_1_gpl,$(TOP_THREADS),$(TOP_OPENROAD) flow/xbar/global_place.tcl)

$(TOP)/place.sha: FORCE $(TOP)/3_1_gpl.odb
	$(call content_stamp,$@,$(TOP)/3_1_gpl.odb $(TOP_SDC) $(TOP_SETUP) \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/buffer_tree.tcl flow/lib/detail_place.tcl)

$(TOP)/3_place.odb: $(TOP)/place.sha
	$(call top_timed,3_place,$(TOP_THREADS),$(TOP_OPENROAD) flow/lib/detail_place.tcl)
	tclsh scripts/celllist.tcl report $@ | tee $(TOP)/reports/3_place_banned.rpt

# ROUTE CHECK AT PLACEMENT
# The placed design is routed once before the tree to judge the floorplan.
# The route stages also save the layout and congestion pictures, which
# need the router's data from their own session.
TOP_ROUTE_SCRIPTS := flow/xbar/global_route.tcl flow/xbar/images.tcl flow/lib/load.tcl flow/lib/report.tcl \
	flow/lib/repair.tcl

$(TOP)/grt_place.sha: FORCE $(TOP)/3_place.odb
	$(call content_stamp,$@,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_ROUTE_SCRIPTS))

$(TOP)/3_grt.odb: $(TOP)/grt_place.sha
	$(call top_timed,3_grt,$(TOP_THREADS),env ROUTE_STAGE=3_grt $(TOP_OPENROAD) flow/xbar/global_route.tcl)

# CLOCK TREE AND GLOBAL ROUTE
# The repair stages load the slow and the fast corner together.
TOP_REPAIR_OPENROAD := env CORNERS="SS FF" $(TOP_OPENROAD)

$(TOP)/cts.sha: FORCE $(TOP)/3_place.odb $(TOP_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/3_place.odb $(TOP_KIT)/macros/xbar_slice.lib $(TOP_KIT)/macros/xbar_slice_ff.lib \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/clock.tcl flow/xbar/views.tcl \
		flow/lib/load.tcl flow/lib/report.tcl flow/lib/repair.tcl flow/lib/clock_tree.tcl)

$(TOP)/4_cts.odb: $(TOP)/cts.sha
	$(call top_timed,4_cts,$(TOP_THREADS),$(TOP_REPAIR_OPENROAD) flow/lib/clock_tree.tcl)
	tclsh scripts/celllist.tcl report $(TOP)/4_cts.v | tee $(TOP)/reports/4_cts_banned.rpt

$(TOP)/grt.sha: FORCE $(TOP)/4_cts.odb
	$(call content_stamp,$@,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_SETUP) flow/xbar/views.tcl $(TOP_ROUTE_SCRIPTS))

$(TOP)/5_1_grt.odb: $(TOP)/grt.sha
	$(call top_timed,5_1_grt,$(TOP_THREADS),env ROUTE_STAGE=5_1_grt $(TOP_REPAIR_OPENROAD) flow/xbar/global_route.tcl)

# LAYOUT PICTURES
# The pictures in runs/ come from the route check at placement, which
# judges the floorplan. The route after the tree leaves its own in reports/.
image-top: runs/xbar_layout.png runs/xbar_grt_congestion.png

runs/xbar_layout.png: $(TOP)/3_grt.odb
	cp $(TOP)/reports/3_grt_layout.png $@

runs/xbar_grt_congestion.png: $(TOP)/3_grt.odb
	cp $(TOP)/reports/3_grt_congestion.png $@
