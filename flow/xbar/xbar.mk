TOP := build/xbar
TOP_THREADS ?= 5

# SLICE VIEWS
# SLICE_ABSTRACT names the slice's views for placement, the tree and
# routing, and SLICE_FINAL those for the final timing and the GDS, which
# must be the routed slice's. A new timing view reruns the top from global
# placement, and a new final view reruns only the final stage. A placed
# slice's view has an ideal clock, which leaves the paths into the slice
# about 200 ps tighter than a view with the slice's tree, so the placer
# pulls the command bus register out of the spine's centre. The top is
# built on the globally routed slice's views, which carry the slice's tree
# from wire estimates and are ready before the slice's detailed route, as
# run t12 was built; its final timing reads the routed views.
SLICE_ABSTRACT ?= $(SLICE)/abstract_grt
SLICE_FINAL ?= $(SLICE)/abstract
SLICE_GDS ?= $(SLICE)/6_final.gds

.PHONY: synth-top floorplan-top place-top grt-place-top cts-top grt-top route-top eco-top eco-swap-top final-top gds-top image-top

define top_timed
	@mkdir -p $(TOP)/logs
	/usr/bin/time -f "$(1): %e s wall, %U s user, $(2) threads" -a -o $(TOP)/logs/times.log \
		timeout $(STAGE_TIMEOUT) $(3) > $(TOP)/logs/$(1).log 2>&1
endef

# The same, as one shell command for use inside a shell condition.
top_timed_sh = /usr/bin/time -f "$(1): %e s wall, %U s user, $(2) threads" -a -o $(TOP)/logs/times.log \
		timeout $(STAGE_TIMEOUT) $(3) > $(TOP)/logs/$(1).log 2>&1

# SLICE BLACK BOX
# Synthesis of the top takes the slice's ports from its RTL, so it does not
# wait for the slice's abstract.
$(TOP)/xbar_slice_ports.v: rtl/slice/xbar_slice.v
	@mkdir -p $(TOP)
	$(YOSYS) -q -p "read_verilog -lib $<; write_verilog -blackboxes $@"

# KIT VIEWS
# The physical stages read macros from a kit folder, a view of the stripped
# kit with the slice as its only macro, at the slow corner and, for the
# repair stages, at the fast one. The slice's files are read through
# content stamps only, so the top never starts a slice build.
TOP_KIT := $(TOP)/kit
FINAL_KIT := $(TOP)/kit_final
slice_view_files = $(1)/xbar_slice.lef $(1)/xbar_slice_ss.lib $(1)/xbar_slice_ff.lib \
	$(1)/xbar_slice_ss.latency $(1)/xbar_slice_ff.latency

define kit_view
	@mkdir -p $(1)/macros
	ln -sfn $(abspath $(KIT)/lef) $(1)/lef
	ln -sfn $(abspath $(KIT)/lib) $(1)/lib
	cp $(2)/xbar_slice_ss.lib $(1)/macros/xbar_slice.lib
	cp $(2)/xbar_slice_ff.lib $(1)/macros/xbar_slice_ff.lib
	cp $(2)/xbar_slice.lef $(1)/macros/xbar_slice.lef
	cp $(2)/xbar_slice_ss.latency $(1)/macros/xbar_slice_ss.latency
	cp $(2)/xbar_slice_ff.latency $(1)/macros/xbar_slice_ff.latency
endef

$(TOP)/slice_views.sha: FORCE
	$(call content_stamp,$@,$(call slice_view_files,$(SLICE_ABSTRACT)))

$(TOP_KIT)/macros/xbar_slice.lef: $(TOP)/slice_views.sha $(KIT)/removed_cells.txt
	$(call kit_view,$(TOP_KIT),$(SLICE_ABSTRACT))

$(TOP)/final_views.sha: FORCE
	$(call content_stamp,$@,$(call slice_view_files,$(SLICE_FINAL)))

# The layout keeps the slice's outline, pins and obstructions from the
# floorplan, so a final view with another LEF stops the build.
$(FINAL_KIT)/macros/xbar_slice.lef: $(TOP)/final_views.sha $(TOP_KIT)/macros/xbar_slice.lef $(KIT)/removed_cells.txt
	cmp $(SLICE_FINAL)/xbar_slice.lef $(TOP_KIT)/macros/xbar_slice.lef
	$(call kit_view,$(FINAL_KIT),$(SLICE_FINAL))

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

$(TOP)/1_synth.v: $(TOP)/synth.sha | $(KIT)/removed_cells.txt
	$(call top_timed,1_synth,1,$(TOP_SYNTH_ENV) VERILOG_FILES="$(TOP_RTL) $(TOP)/xbar_slice_ports.v" \
		$(YOSYS) -c flow/lib/synth.tcl)
	tclsh scripts/celllist.tcl report $@ | tee $(TOP)/reports/1_synth_banned.rpt

$(TOP)/floorplan.sha: FORCE $(TOP)/1_synth.v $(TOP_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/1_synth.v $(TOP_KIT)/macros/xbar_slice.lef \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/floorplan.tcl flow/xbar/pdn.tcl \
		flow/lib/load.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha
	$(call top_timed,2_floorplan,$(TOP_THREADS),$(TOP_OPENROAD) flow/lib/floorplan.tcl)

$(TOP)/gpl.sha: FORCE $(TOP)/2_floorplan.odb $(TOP_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/2_floorplan.odb $(TOP_KIT)/macros/xbar_slice.lib $(TOP_SDC) $(TOP_SETUP) flow/xbar/global_place.tcl \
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
TOP_ROUTE_SCRIPTS := flow/xbar/global_route.tcl flow/xbar/grt_balance.tcl flow/xbar/trunk_route.tcl flow/xbar/images.tcl flow/lib/load.tcl flow/lib/report.tcl \
	flow/lib/repair.tcl flow/xbar/flat_mean.tcl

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
	$(call content_stamp,$@,$(TOP)/4_cts.odb $(TOP_KIT)/macros/xbar_slice.lib $(TOP_KIT)/macros/xbar_slice_ff.lib \
		$(TOP_KIT)/macros/xbar_slice_ss.latency $(TOP_KIT)/macros/xbar_slice_ff.latency \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/views.tcl $(TOP_ROUTE_SCRIPTS))

$(TOP)/5_1_grt.odb: $(TOP)/grt.sha
	$(call top_timed,5_1_grt,$(TOP_THREADS),env ROUTE_STAGE=5_1_grt $(TOP_REPAIR_OPENROAD) flow/xbar/global_route.tcl)

# DETAILED ROUTE AND FILL
# Signals route on M2 to M7, and M8 and M9 carry only the grid.
TOP_PLAIN_OPENROAD := $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

route-top: $(TOP)/5_3_fill.odb

$(TOP)/route.sha: FORCE $(TOP)/5_1_grt.odb
	$(call content_stamp,$@,$(TOP)/5_1_grt.odb $(TOP_SETUP) flow/lib/load.tcl flow/lib/detail_route.tcl)

$(TOP)/5_2_route.odb: $(TOP)/route.sha
	$(call top_timed,5_2_route,$(TOP_THREADS),$(TOP_PLAIN_OPENROAD) flow/lib/detail_route.tcl)

$(TOP)/fill.sha: FORCE $(TOP)/5_2_route.odb
	$(call content_stamp,$@,$(TOP)/5_2_route.odb $(TOP_SETUP) flow/lib/load.tcl flow/lib/fill.tcl)

$(TOP)/5_3_fill.odb: $(TOP)/fill.sha
	$(call top_timed,5_3_fill,1,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/lib/fill.tcl)

# ECO
# Each round extracts a routed layout in one session, since extraction
# drops the router's patches from the database in memory. The next session
# repairs hold, slew and setup on those parasitics and gives the changed
# nets new guides (eco.tcl), and the last routes only those nets and fills
# (eco_route.tcl). The ECO times the top with the routed slice's views.
# The first round (5_4_eco) repairs the first route, the second (5_5_eco)
# the first round's route, with the port budgets 10 ps tighter. The first
# round routes every scan enable net again (eco_route.tcl). The second
# routes again only those with a pin within 20 um of a changed cell: on
# run t18 the first round's route, with all 413 of them, took 7,311 s on
# 8 threads, against a few changed cells in the second round. A route
# that stops on a pin without an access point, as t15's second round did
# on the scan enable pin of u_port5.entry0[55] that none of its 164 nets
# reached, is taken up by the next session with that pin's net. On t18
# the second round's first session so stopped after 2,649 s, on the scan
# enable pin of u_return_east.g_slice[0].u_buffer.entry0[60], and its
# second was stopped unfinished: whether the radius saves time over
# every net is not yet known.
eco-top: $(TOP)/5_5_eco.odb
ECO_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow DESIGN_DIR=flow/xbar \
	KIT_DIR=$(FINAL_KIT) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) CORNERS="SS FF" SLICE_CLOCK_TREE=$(SLICE_CLOCK_TREE)
ECO_SCRIPTS := $(TOP_SDC) $(TOP_SETUP) flow/xbar/views.tcl flow/xbar/eco_extract.tcl flow/xbar/eco.tcl flow/xbar/eco_clock.tcl \
	flow/xbar/eco_tap.tcl flow/xbar/trunk_route.tcl \
	flow/lib/load.tcl flow/lib/report.tcl flow/lib/repair.tcl flow/xbar/flat_mean.tcl \
	$(FINAL_KIT)/macros/xbar_slice_ss.latency $(FINAL_KIT)/macros/xbar_slice_ff.latency $(SLICE_CLOCK_TREE)
# Both rounds trim the clock tree on the extracted layout
# (eco_clock.tcl): padding buffers come out where registers below them
# are later than the limit and none would fall below the floor, and
# delay buffers go in above subtrees that start below the floor (ps at SS
# without derates, as the flat clock check measures). Against skew
# 100 ps and insertion 595 ps, the limit keeps 5 ps and the spread
# between floor and limit 6 ps for the route that follows. The changed
# clock nets have no wire until they are routed, so the second round
# measures the first one's changes on its extraction and mends what they
# left. On run t18 only the second round trimmed, on late arrivals: it
# planned the earliest register at 505.2 ps, which the flat check, on
# early arrivals, read at 490.5 ps on the routed result.
ECO_CLOCK_LIMIT ?= 590
ECO_CLOCK_FLOOR ?= 496
# The route session exits with status 3 when the router stops on pins
# without an access point, which it lists; the next session reads the
# repaired layout afresh and routes those pins' nets too (at most six).
ECO_ROUTE_SESSIONS ?= 6

# A content stamp that also holds the stage's settings
define settings_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# eco_round: name, routed input, settings of the repair, settings of the route
define eco_round
$$(TOP)/$(1).sha: FORCE $$(TOP)/$(2).odb $$(FINAL_KIT)/macros/xbar_slice.lef $$(SLICE_CLOCK_TREE)
	$$(call settings_stamp,$$@,$$(TOP)/$(2).odb $$(FINAL_KIT)/macros/xbar_slice.lib $$(FINAL_KIT)/macros/xbar_slice_ff.lib \
		$$(ECO_SCRIPTS),$(3))

$$(TOP)/$(1)_grt.odb: $$(TOP)/$(1).sha
	rm -f $$(TOP)/$(1)_before.spef $$@
	$$(call top_timed,$(1)_extract,$$(TOP_THREADS),$$(ECO_ENV) ECO_NAME=$(1) ECO_INPUT=$(2) $$(OPENROAD) \
		-no_init -no_splash -threads $$(TOP_THREADS) -exit flow/xbar/eco_extract.tcl)
	$$(call top_timed,$(1),$$(TOP_THREADS),$$(ECO_ENV) ECO_NAME=$(1) ECO_INPUT=$(2) $(3) $$(OPENROAD) \
		-no_init -no_splash -threads $$(TOP_THREADS) -exit flow/xbar/eco.tcl)
	test -f $$@

$$(TOP)/$(1)_route.sha: FORCE $$(TOP)/$(1)_grt.odb
	$$(call settings_stamp,$$@,$$(TOP)/$(1)_grt.odb $$(TOP_SETUP) flow/lib/load.tcl flow/xbar/eco_route.tcl,$(4))

$$(TOP)/$(1).odb $$(TOP)/$(1)_route.odb: $$(TOP)/$(1)_route.sha
	rm -f $$(TOP)/$(1)_route_pins.txt $$(TOP)/$(1)_route.odb $$(TOP)/$(1).odb
	for session in $$$$(seq 1 $$(ECO_ROUTE_SESSIONS)); do \
		$$(call top_timed_sh,$(1)_route_$$$$session,$$(TOP_THREADS),$$(ECO_ENV) ECO_NAME=$(1) $(4) $$(OPENROAD) \
			-no_init -no_splash -threads $$(TOP_THREADS) -exit flow/xbar/eco_route.tcl); status=$$$$?; \
		[ $$$$status -eq 3 ] || break; \
	done; [ $$$$status -eq 0 ]
	test -f $$(TOP)/$(1).odb
endef
$(eval $(call eco_round,5_4_eco,5_2_route,ECO_PORT_MARGIN=0 ECO_CLOCK_LIMIT=$(ECO_CLOCK_LIMIT) ECO_CLOCK_FLOOR=$(ECO_CLOCK_FLOOR),ECO_SCAN_ENABLE_RADIUS=all))
$(eval $(call eco_round,5_5_eco,5_4_eco_route,ECO_PORT_MARGIN=10 ECO_CLOCK_LIMIT=$(ECO_CLOCK_LIMIT) ECO_CLOCK_FLOOR=$(ECO_CLOCK_FLOOR) ECO_WIRE_SLEW=1,ECO_SCAN_ENABLE_RADIUS=20))

# THRESHOLD VOLTAGE SWAP
# The second round's routed layout is extracted in a session of its own,
# then the hold misses that its route left are mended by giving cells on
# their data paths a slower flavor of the same footprint (eco_swap.tcl),
# which needs no routing. On run t18 the second round's route left one
# hold miss at FF (-1.4 ps in the final stage).
eco-swap-top: $(TOP)/5_6_eco.odb
SWAP_SCRIPTS := $(TOP_SDC) $(TOP_SETUP) flow/xbar/views.tcl flow/xbar/eco_extract.tcl flow/xbar/eco_swap.tcl \
	flow/lib/load.tcl flow/lib/report.tcl flow/xbar/flat_mean.tcl \
	$(FINAL_KIT)/macros/xbar_slice_ss.latency $(FINAL_KIT)/macros/xbar_slice_ff.latency

$(TOP)/5_6_eco_extract.sha: FORCE $(TOP)/5_5_eco.odb $(FINAL_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/5_5_eco.odb $(FINAL_KIT)/macros/xbar_slice.lib $(FINAL_KIT)/macros/xbar_slice_ff.lib \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/views.tcl flow/xbar/eco_extract.tcl flow/lib/load.tcl flow/lib/report.tcl)

$(TOP)/5_6_eco_before.spef: $(TOP)/5_6_eco_extract.sha
	rm -f $@
	$(call top_timed,5_6_eco_extract,$(TOP_THREADS),$(ECO_ENV) ECO_NAME=5_6_eco ECO_INPUT=5_5_eco $(OPENROAD) \
		-no_init -no_splash -threads $(TOP_THREADS) -exit flow/xbar/eco_extract.tcl)
	test -f $@

$(TOP)/5_6_eco.sha: FORCE $(TOP)/5_6_eco_before.spef
	$(call content_stamp,$@,$(TOP)/5_5_eco.odb $(TOP)/5_6_eco_before.spef $(FINAL_KIT)/macros/xbar_slice.lib \
		$(FINAL_KIT)/macros/xbar_slice_ff.lib $(SWAP_SCRIPTS))

$(TOP)/5_6_eco.odb: $(TOP)/5_6_eco.sha
	rm -f $@
	$(call top_timed,5_6_eco,$(TOP_THREADS),$(ECO_ENV) ECO_NAME=5_6_eco ECO_INPUT=5_5_eco $(OPENROAD) \
		-no_init -no_splash -threads $(TOP_THREADS) -exit flow/xbar/eco_swap.tcl)
	test -f $@

# FINAL STAGE
# The final timing reads the routed slice's views from their own kit.
# The final stage takes the threshold voltage swap on the second ECO
# round's routed, filled layout; with TOP_FINAL_INPUT = 5_5_eco it takes
# the second round's layout, with 5_4_eco the first round's, and with
# 5_3_fill the first route's.
TOP_FINAL_INPUT ?= 5_6_eco
FINAL_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow DESIGN_DIR=flow/xbar \
	KIT_DIR=$(FINAL_KIT) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) CORNERS="SS FF" FINAL_INPUT=$(TOP_FINAL_INPUT)

final-top: $(TOP)/6_final.odb

$(TOP)/final.sha: FORCE $(TOP)/$(TOP_FINAL_INPUT).odb $(FINAL_KIT)/macros/xbar_slice.lef
	$(call content_stamp,$@,$(TOP)/$(TOP_FINAL_INPUT).odb $(FINAL_KIT)/macros/xbar_slice.lib $(FINAL_KIT)/macros/xbar_slice_ff.lib \
		$(TOP_SDC) $(TOP_SETUP) flow/xbar/final.tcl flow/xbar/views.tcl flow/lib/load.tcl flow/lib/report.tcl \
		flow/lib/finish.tcl flow/xbar/flat_mean.tcl $(FINAL_KIT)/macros/xbar_slice_ss.latency \
		$(FINAL_KIT)/macros/xbar_slice_ff.latency)

$(TOP)/6_final.odb: $(TOP)/final.sha
	$(call top_timed,6_final,$(TOP_THREADS),$(FINAL_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit \
		flow/xbar/final.tcl)
	tclsh scripts/celllist.tcl report $(TOP)/6_final.v | tee $(TOP)/reports/6_final_banned.rpt

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# GDS
# The slice's own GDS is merged with the kit's cells. Its register files
# have no layout, so their cells stay empty.
gds-top: $(TOP)/6_final.gds

TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FINAL_KIT)/macros/xbar_slice.lef

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(FINAL_KIT)/macros/xbar_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/gds.sha: FORCE $(TOP)/6_final.def
	$(call content_stamp,$@,$(TOP)/6_final.def $(SLICE_GDS))

$(TOP)/6_final.gds: $(TOP)/gds.sha $(TOP)/klayout.lyt
	$(call top_timed,6_gds,1,env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=xbar \
		-rd in_def=$(TOP)/6_final.def -rd in_files="$(CELL_GDS) $(SLICE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# ROUTED LAYOUT PICTURE
runs/xbar_route.png: $(TOP)/6_final.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DB=$< IMAGE_FILE=$(TOP)/xbar_route.png \
		$(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl > $(TOP)/logs/image_route.log 2>&1
	cp $(TOP)/xbar_route.png $@

# LAYOUT PICTURES
# The pictures in runs/ come from the route check at placement, which
# judges the floorplan. The route after the tree leaves its own in reports/.
image-top: runs/xbar_layout.png runs/xbar_grt_congestion.png

runs/xbar_layout.png: $(TOP)/3_grt.odb
	cp $(TOP)/reports/3_grt_layout.png $@

runs/xbar_grt_congestion.png: $(TOP)/3_grt.odb
	cp $(TOP)/reports/3_grt_congestion.png $@

# HAND-OFF VIEWS
# Each level's GDS, final netlist, SPEF and SDC, with its LEF and one
# Liberty per corner, collected under build/handoff. The top's LEF and
# Liberty are written as the slice's are (flow/lib/abstract.tcl): one
# corner a session, each with the routed slice's view of that corner, from
# the SDC without set_driving_cell and the top's extracted parasitics.
HANDOFF := build/handoff
TOP_ABSTRACT := $(TOP)/abstract
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff abstract-top
abstract-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/xbar_$(corner).lib)

$(TOP)/abstract.sdc: $(TOP_SDC)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TOP)/kit_corner_%/macros/xbar_slice.lib: $(SLICE_FINAL)/xbar_slice_%.lib $(FINAL_KIT)/macros/xbar_slice.lef
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(KIT)/lef) $(TOP)/kit_corner_$*/lef
	ln -sfn $(abspath $(KIT)/lib) $(TOP)/kit_corner_$*/lib
	cp $< $@
	cp $(SLICE_FINAL)/xbar_slice.lef $(dir $@)xbar_slice.lef

$(TOP_ABSTRACT)/xbar_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/abstract.sdc \
		$(TOP)/kit_corner_%/macros/xbar_slice.lib flow/lib/abstract.tcl
	$(call top_timed,abstract_$*,2,env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow DESIGN_DIR=flow/xbar \
		KIT_DIR=$(TOP)/kit_corner_$* BUILD_DIR=$(TOP) CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func \
		ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_SDC=$(TOP)/abstract.sdc \
		$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/lib/abstract.tcl)

$(TOP_ABSTRACT)/xbar.lef: $(TOP_ABSTRACT)/xbar_ss.lib

# The per-corner kits are kept, so that the views are not written again
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/kit_corner_$(corner)/macros/xbar_slice.lib)

# HAND-OFF CONSTRAINTS
# One SDC per signed-off mode and level, which a timing tool reads alone:
# the committed constraints as sign-off reads them, on the routed netlist
# with its parasitics, written back by the timer. A session of each corner
# alone first writes the register that sign-off's reading takes as that
# corner's reference, and every register's clock arrival; each port delay
# then names as its reference pin the register whose arrivals stand the
# same distance from those references at all three corners most nearly,
# less that distance (flow/lib/handoff_sdc.tcl). The top's file applies to
# the top netlist linked with the slice netlist.
HANDOFF_MODES := func shift
HANDOFF_STA = env LEVEL=$(1) SIGNOFF_MODE=$(2) KIT_DIR=$(KIT) SDC_FILE=$(3) HANDOFF_SDC=$@ \
	SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
	TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef
define handoff_sdc
	@mkdir -p $(dir $@)
	rm -f $@.SS.arrivals $@.TT.arrivals $@.FF.arrivals
	for corner in SS TT FF; do \
		$(call HANDOFF_STA,$(1),$(2),$(3)) HANDOFF_PHASE=measure CORNER=$$corner \
			sta -no_init -no_splash -exit flow/lib/handoff_sdc.tcl > $(dir $@)$(1)_$(2)_$$corner.log 2>&1 & \
	done; wait; \
	failed=0; for corner in SS TT FF; do \
		grep '^handoff_sdc' $(dir $@)$(1)_$(2)_$$corner.log; \
		grep -q '^handoff_sdc: wrote' $(dir $@)$(1)_$(2)_$$corner.log || { tail -20 $(dir $@)$(1)_$(2)_$$corner.log; failed=1; }; \
	done; test $$failed = 0
	$(call HANDOFF_STA,$(1),$(2),$(3)) HANDOFF_PHASE=write \
		sta -no_init -no_splash -exit flow/lib/handoff_sdc.tcl > $(dir $@)$(1)_$(2).log 2>&1 \
		|| { tail -20 $(dir $@)$(1)_$(2).log; exit 1; }
	grep '^handoff_sdc' $(dir $@)$(1)_$(2).log
endef

$(SLICE)/handoff/xbar_slice_%.sdc: $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE_SDC) flow/lib/handoff_sdc.tcl
	$(call handoff_sdc,xbar_slice,$*,$(SLICE_SDC))

$(TOP)/handoff/xbar_%.sdc: $(TOP)/6_final.v $(TOP)/6_final.spef $(SLICE)/6_final.v $(SLICE)/6_final.spef \
		$(TOP_SDC) flow/lib/handoff_sdc.tcl
	$(call handoff_sdc,xbar,$*,$(TOP_SDC))

# Each hand-off file is timed alone against the committed SDC in its mode
# at every corner, after the case of a shift-mode reading held against the
# func file, which must fail.
HANDOFF_CHECK = env KIT_DIR=$(KIT) SDC_FILE=$(3) SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
	TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef bash scripts/handoff_sdc_check.sh $(1) $(2) $(4) SS TT FF

.PHONY: handoff-sdc-check
handoff-sdc-check: handoff-sdc scripts/handoff_sdc_check.sh scripts/handoff_sdc_compare.tcl
	! env KIT_DIR=$(KIT) SDC_FILE=$(SLICE_SDC) SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final.spef \
		bash scripts/handoff_sdc_check.sh xbar_slice shift $(SLICE)/handoff/xbar_slice_func.sdc SS
	$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_CHECK,xbar_slice,$(mode),$(SLICE_SDC),$(SLICE)/handoff/xbar_slice_$(mode).sdc) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_CHECK,xbar,$(mode),$(TOP_SDC),$(TOP)/handoff/xbar_$(mode).sdc) &&) true

# Each level's views read the committed SDC without set_driving_cell
define handoff_level
	mkdir -p $(HANDOFF)/$(2)
	cp $(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(1)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $(1)/6_final.spef $(HANDOFF)/$(2)/$(2).spef
	$(foreach mode,$(HANDOFF_MODES),cp $(1)/handoff/$(2)_$(mode).sdc $(HANDOFF)/$(2)/$(2)_$(mode).sdc;)
	cp $(3)/$(2).lef $(HANDOFF)/$(2)/$(2).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(2)_$(corner).lib $(HANDOFF)/$(2)/$(2)_$(corner).lib;)
endef

.PHONY: handoff-sdc
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(SLICE)/handoff/xbar_slice_$(mode).sdc $(TOP)/handoff/xbar_$(mode).sdc)

handoff: $(SLICE)/6_final.gds $(SLICE_VIEWS) $(TOP)/6_final.gds $(TOP_ABSTRACT)/xbar.lef abstract-top handoff-sdc
	rm -rf $(HANDOFF)
	$(call handoff_level,$(SLICE),xbar_slice,$(SLICE)/abstract)
	$(call handoff_level,$(TOP),xbar,$(TOP_ABSTRACT))
	ls -l $(HANDOFF)/xbar_slice $(HANDOFF)/xbar
