# Rotor engine implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Every ORFS run uses a fixed thread count of 12, so that runs repeat exactly. The levels run
# one after the other, which leaves three of the machine's 15 cores to other work.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=12
BAR_GROUP = $(ORFS) DESIGN_CONFIG=flow/bar_group/config.mk WORK_HOME=build/bar_group
ROTOR_ENGINE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=12 DESIGN_CONFIG=flow/rotor_engine/config.mk WORK_HOME=build/rotor_engine

BAR_GROUP_RESULTS = build/bar_group/results/sky130hd/bar_group/base
ROTOR_ENGINE_RESULTS = build/rotor_engine/results/sky130hd/rotor_engine/base

.PHONY: all bar_group-synth bar_group-floorplan bar_group-global-place bar_group-place bar_group-cts bar_group-route bar_group-final bar_group-abstract
.PHONY: rotor_engine-netlist rotor_engine-synth rotor_engine-floorplan rotor_engine-place rotor_engine-cts rotor_engine-route rotor_engine-final
.PHONY: sram-views check-floorplan check-floorplan-cases ci-flow

all: rotor_engine-place

# Content stamps
# A rule of this file that names $(call stamp,FILE) reruns when FILE's content changes, not its
# date. A new stamp takes its source's date, so a fresh checkout does not redo work that make
# finds current by date.
STAMPS = build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ]; then sha1sum $* > $@ && touch -r $* $@; \
	 elif ! sha1sum $* | cmp -s - $@; then sha1sum $* > $@; fi

.PHONY: FORCE
FORCE:

# Partition
bar_group-synth:
	$(BAR_GROUP) synth
	cp $(BAR_GROUP_RESULTS)/1_2_yosys.v build/bar_group/synth.v

bar_group-floorplan:
	$(BAR_GROUP) floorplan

bar_group-global-place:
	$(BAR_GROUP) 3_3_place_gp

bar_group-place:
	$(BAR_GROUP) place

bar_group-cts:
	$(BAR_GROUP) cts

bar_group-route:
	$(BAR_GROUP) route

bar_group-final:
	$(BAR_GROUP) finish

# Post-route repair
# Each round copies the routed database, its SDC and parasitics into a variant of its own,
# repairs them there, and finishes with the flow's own final report and GDS steps. The first
# round moves the late factor word clock gates and repairs slew and load with the margins of the
# placement, since run 24 left 5 slow-corner slew misses on nets that antenna repair loaded with
# diodes after an unmargined repair. The second only sizes cells and swaps pins, because
# buffering on the first round's routes stopped with RSZ-0074.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=12
BAR_GROUP_ECO = $(ECO_ORFS) DESIGN_CONFIG=flow/bar_group/config.mk WORK_HOME=build/bar_group
BAR_GROUP_ECO1 = build/bar_group/results/sky130hd/bar_group/eco1
BAR_GROUP_ECO2 = build/bar_group/results/sky130hd/bar_group/eco2
BAR_GROUP_FINAL = build/bar_group/results/sky130hd/bar_group/eco3
ECO_SOURCES = flow/lib/route_eco.tcl flow/bar_group/setup.tcl flow/bar_group/clock_eco.tcl

.PHONY: bar_group-eco
bar_group-eco: $(BAR_GROUP_FINAL)/6_final.gds

$(BAR_GROUP_ECO1)/6_1_fill.odb: $(BAR_GROUP_RESULTS)/6_final.odb $(call stamp,$(ECO_SOURCES))
	mkdir -p $(BAR_GROUP_ECO1)
	for kind in odb sdc spef; do cp $(BAR_GROUP_RESULTS)/6_final.$$kind $(BAR_GROUP_ECO1)/6_0_routed.$$kind || exit 1; done
	ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_EDIT_TCL=flow/bar_group/clock_eco.tcl ECO_SETUP_MARGIN=0.4 \
	  ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 10" \
	  $(BAR_GROUP_ECO) FLOW_VARIANT=eco1 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(BAR_GROUP_ECO1)/6_final.gds: $(BAR_GROUP_ECO1)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco1 do-6_report do-gds

$(BAR_GROUP_ECO2)/6_1_fill.odb: $(BAR_GROUP_ECO1)/6_final.gds $(call stamp,$(ECO_SOURCES))
	mkdir -p $(BAR_GROUP_ECO2)
	for kind in odb spef; do cp $(BAR_GROUP_ECO1)/6_final.$$kind $(BAR_GROUP_ECO2)/6_0_routed.$$kind || exit 1; done
	cp $(BAR_GROUP_ECO1)/6_1_fill.sdc $(BAR_GROUP_ECO2)/6_0_routed.sdc
	ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_SETUP_MARGIN=0.4 ECO_TIMING_ARGS="-skip_buffering -skip_gate_cloning -skip_buffer_removal" \
	  $(BAR_GROUP_ECO) FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(BAR_GROUP_ECO2)/6_final.gds: $(BAR_GROUP_ECO2)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco2 do-6_report do-gds

# The third round times the second's result on the kit's own extraction at each corner, as the
# top's rounds do, and only sizes cells. After the second round the flow's extraction read
# +0.07 ns of setup where sign-off read -0.004 ns, on a multiplier path of g_row[1].u_second.
$(BAR_GROUP_FINAL)/6_1_fill.odb: $(BAR_GROUP_ECO2)/6_final.gds $(call stamp,flow/lib/extract.tcl $(ECO_SOURCES))
	mkdir -p $(BAR_GROUP_FINAL)
	cp $(BAR_GROUP_ECO2)/6_final.odb $(BAR_GROUP_FINAL)/6_0_routed.odb
	cp $(BAR_GROUP_ECO2)/6_1_fill.sdc $(BAR_GROUP_FINAL)/6_0_routed.sdc
	EXTRACT_ODB=$(BAR_GROUP_FINAL)/6_0_routed.odb EXTRACT_PREFIX=$(BAR_GROUP_FINAL)/6_0_routed \
	  openroad -no_splash -exit -threads 12 flow/lib/extract.tcl
	ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_CORNER_SPEF=1 ECO_SETUP_MARGIN=0.2 \
	  ECO_TIMING_ARGS="-skip_buffering -skip_gate_cloning -skip_buffer_removal" \
	  $(BAR_GROUP_ECO) FLOW_VARIANT=eco3 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(BAR_GROUP_FINAL)/6_final.gds: $(BAR_GROUP_FINAL)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco3 do-6_report do-gds

# Restart from a stage, for example make bar_group-clean_place

# The top's round extracts both corners with the kit's own rules and repairs slew and load with
# margins, since antenna diodes after the last repair loaded nets beyond the slew limit, and
# the flow's own extraction read setup 0.19 ns better than sign-off's. It first buffers the
# partition inputs whose met4 wires break the antenna ratio.
ROTOR_ENGINE_ECO = $(ECO_ORFS) DESIGN_CONFIG=flow/rotor_engine/config.mk WORK_HOME=build/rotor_engine
ROTOR_ENGINE_ECO1 = build/rotor_engine/results/sky130hd/rotor_engine/eco1
ROTOR_ENGINE_ECO2 = build/rotor_engine/results/sky130hd/rotor_engine/eco2
ROTOR_ENGINE_FINAL = build/rotor_engine/results/sky130hd/rotor_engine/eco3

.PHONY: rotor_engine-eco
rotor_engine-eco: $(ROTOR_ENGINE_FINAL)/6_final.gds

$(ROTOR_ENGINE_ECO1)/6_1_fill.odb: $(ROTOR_ENGINE_RESULTS)/6_final.odb $(call stamp,flow/lib/extract.tcl flow/lib/route_eco.tcl flow/lib/route_retry.tcl flow/rotor_engine/eco_setup.tcl flow/rotor_engine/setup.tcl flow/rotor_engine/antenna_eco.tcl)
	mkdir -p $(ROTOR_ENGINE_ECO1)
	for kind in odb sdc spef; do cp $(ROTOR_ENGINE_RESULTS)/6_final.$$kind $(ROTOR_ENGINE_ECO1)/6_0_routed.$$kind || exit 1; done
	EXTRACT_ODB=$(ROTOR_ENGINE_ECO1)/6_0_routed.odb EXTRACT_PREFIX=$(ROTOR_ENGINE_ECO1)/6_0_routed \
	  openroad -no_splash -exit -threads 12 flow/lib/extract.tcl
	rm -f $(ROTOR_ENGINE_ECO1)/6_0_eco_free_pins.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_EDIT_TCL=flow/rotor_engine/antenna_eco.tcl ECO_CORNER_SPEF=1 \
	    ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10" \
	    $(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco1 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && break; \
	  test "$$(sort -u $(ROTOR_ENGINE_ECO1)/6_0_eco_free_pins.txt 2>/dev/null | wc -l)" -eq $$attempt || exit 1; \
	done
	test -f $@

$(ROTOR_ENGINE_ECO1)/6_final.odb: $(ROTOR_ENGINE_ECO1)/6_1_fill.odb
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco1 do-6_report

# The second round extracts the first round's result, so that the buffers that the first added
# are repaired on their own routed wires.
# A round that stops with DRT-1231 lists the pin without access points (flow/lib/route_retry.tcl)
# and runs again from its start with the wires at the listed pins' instances destroyed, as long
# as each attempt lists a new pin.
$(ROTOR_ENGINE_ECO2)/6_1_fill.odb: $(ROTOR_ENGINE_ECO1)/6_final.odb $(call stamp,flow/lib/extract.tcl flow/lib/route_eco.tcl flow/lib/route_retry.tcl flow/rotor_engine/eco_setup.tcl flow/rotor_engine/setup.tcl)
	mkdir -p $(ROTOR_ENGINE_ECO2)
	for kind in odb spef; do cp $(ROTOR_ENGINE_ECO1)/6_final.$$kind $(ROTOR_ENGINE_ECO2)/6_0_routed.$$kind || exit 1; done
	cp $(ROTOR_ENGINE_ECO1)/6_1_fill.sdc $(ROTOR_ENGINE_ECO2)/6_0_routed.sdc
	EXTRACT_ODB=$(ROTOR_ENGINE_ECO2)/6_0_routed.odb EXTRACT_PREFIX=$(ROTOR_ENGINE_ECO2)/6_0_routed \
	  openroad -no_splash -exit -threads 12 flow/lib/extract.tcl
	rm -f $(ROTOR_ENGINE_ECO2)/6_0_eco_free_pins.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_CORNER_SPEF=1 \
	    ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10" \
	    $(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && break; \
	  test "$$(sort -u $(ROTOR_ENGINE_ECO2)/6_0_eco_free_pins.txt 2>/dev/null | wc -l)" -eq $$attempt || exit 1; \
	done
	test -f $@

$(ROTOR_ENGINE_ECO2)/6_final.odb: $(ROTOR_ENGINE_ECO2)/6_1_fill.odb
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco2 do-6_report

# The third round extracts the second's result and first makes the edits of
# flow/rotor_engine/eco_edits.tcl: weak drivers sized up against the slew limit, delay cells on
# the partition inputs whose hold margin at the top is within the difference that flat timing
# showed, and clock buffers in front of the SRAM clock pins that arrive early against their
# capture registers. Setup and hold are then repaired as in the second round. A partition input
# whose rerouted wire still breaks the antenna ratio after the diodes gets a buffer beside it.
$(ROTOR_ENGINE_FINAL)/6_1_fill.odb: $(ROTOR_ENGINE_ECO2)/6_final.odb $(call stamp,flow/lib/extract.tcl flow/lib/route_eco.tcl flow/lib/route_retry.tcl flow/rotor_engine/eco_setup.tcl flow/rotor_engine/setup.tcl flow/rotor_engine/eco_edits.tcl flow/rotor_engine/antenna_eco.tcl)
	mkdir -p $(ROTOR_ENGINE_FINAL)
	for kind in odb spef; do cp $(ROTOR_ENGINE_ECO2)/6_final.$$kind $(ROTOR_ENGINE_FINAL)/6_0_routed.$$kind || exit 1; done
	cp $(ROTOR_ENGINE_ECO2)/6_1_fill.sdc $(ROTOR_ENGINE_FINAL)/6_0_routed.sdc
	EXTRACT_ODB=$(ROTOR_ENGINE_FINAL)/6_0_routed.odb EXTRACT_PREFIX=$(ROTOR_ENGINE_FINAL)/6_0_routed \
	  openroad -no_splash -exit -threads 12 flow/lib/extract.tcl
	rm -f $(ROTOR_ENGINE_FINAL)/6_0_eco_free_pins.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_EDIT_TCL=flow/rotor_engine/eco_edits.tcl ECO_CORNER_SPEF=1 \
	    ECO_ANTENNA_BUFFER_TCL=flow/rotor_engine/antenna_eco.tcl \
	    ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10" \
	    $(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco3 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && break; \
	  test "$$(sort -u $(ROTOR_ENGINE_FINAL)/6_0_eco_free_pins.txt 2>/dev/null | wc -l)" -eq $$attempt || exit 1; \
	done
	test -f $@

$(ROTOR_ENGINE_FINAL)/6_final.gds: $(ROTOR_ENGINE_FINAL)/6_1_fill.odb $(BAR_GROUP_FINAL)/6_final.gds
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco3 do-6_report do-gds
bar_group-clean_%:
	$(BAR_GROUP) clean_$*

# Partition abstract for the top, one corner per session
# OpenROAD's abstract carries no antenna area, so each input pin gets the gate area of the
# partition's port buffer, and the top's antenna repair sees the nets that end there.
# The views are written to a scratch folder and copied only where their content changed, so
# that the top's flow is not run again for a partition whose abstract stays the same.
bar_group-abstract: build/bar_group/abstract/views.done

build/bar_group/abstract/views.done: $(BAR_GROUP_FINAL)/6_final.gds $(call stamp,flow/lib/views.tcl)
	rm -rf build/bar_group/abstract/new
	mkdir -p build/bar_group/abstract/new
	for corner in slow typical fast; do \
	  VIEW_LEVEL=bar_group VIEW_CORNER=$$corner VIEW_RESULTS=$(BAR_GROUP_FINAL) VIEW_DIR=build/bar_group/abstract/new \
	    openroad -no_splash -exit -threads 2 flow/lib/views.tcl || exit 1; \
	done
	sed -i -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' build/bar_group/abstract/new/bar_group.lef
	for view in build/bar_group/abstract/new/*; do \
	  cmp -s $$view build/bar_group/abstract/$$(basename $$view) || cp $$view build/bar_group/abstract/; \
	done
	touch $@

$(BAR_GROUP_RESULTS)/6_final.odb:
	$(BAR_GROUP) finish

# SRAM views for the flow
# The kit's 0.04 ns limit on address and mask pins stops repair at the slow corner, so the flow
# reads a copy without it and the SDC's design limit holds those pins. The kit's LEF has no
# antenna area, so its copy gives each input 0.06 um2 and the flow repairs the nets into them.
SRAM_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach name,$(SRAM_NAMES),build/rotor_engine/views/$(name)_TT_1p8V_25C.lib build/rotor_engine/views/$(name).lef)

sram-views: $(SRAM_VIEWS)

build/rotor_engine/views/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

build/rotor_engine/views/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Top level
# The netlist alone needs no partition abstract, so CI can judge the top's constraints early.
rotor_engine-netlist: sram-views
	$(ROTOR_ENGINE) $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v
	cp $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v build/rotor_engine/synth.v

rotor_engine-synth: sram-views
	$(ROTOR_ENGINE) synth
	cp $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v build/rotor_engine/synth.v

rotor_engine-floorplan: sram-views bar_group-abstract
	$(ROTOR_ENGINE) floorplan

rotor_engine-place: sram-views bar_group-abstract
	$(ROTOR_ENGINE) place

rotor_engine-cts: sram-views bar_group-abstract
	$(ROTOR_ENGINE) cts

rotor_engine-route: sram-views bar_group-abstract
	$(ROTOR_ENGINE) route

rotor_engine-final: sram-views bar_group-abstract
	$(ROTOR_ENGINE) finish

rotor_engine-clean_%:
	$(ROTOR_ENGINE) clean_$*

# Hand-off views of each level
# GDS, LEF, Liberty at each corner, netlist, SPEF and the functional SDC of the routed level.
.PHONY: handoff bar_group-handoff rotor_engine-handoff
handoff: bar_group-handoff rotor_engine-handoff

# Hand-off views of a level, after its timing views
# Each level hands over GDS, LEF, Liberty at three corners, the netlist with and without supply
# pins, SPEF from the kit's rules at three corners and the SDC of each mode. The partition's
# LEF and Liberty are the abstract that the top was built with.
define handoff_views
	mkdir -p build/handoff/$(1)
	cp $(2)/6_final.gds build/handoff/$(1)/$(1).gds
	NETLIST_ODB=$(2)/6_final.odb NETLIST_PREFIX=build/handoff/$(1)/$(1) \
	  openroad -no_splash -exit -threads 2 flow/lib/netlists.tcl
	EXTRACT_ODB=$(2)/6_final.odb EXTRACT_PREFIX=build/handoff/$(1)/$(1) EXTRACT_CORNERS="slow typical fast" \
	  openroad -no_splash -exit -threads 12 flow/lib/extract.tcl
	cat constraints/$(1)_func_case.sdc constraints/$(1)_func.sdc > build/handoff/$(1)/$(1)_func.sdc
	cp constraints/$(1)_shift.sdc build/handoff/$(1)/$(1)_shift.sdc
endef

bar_group-handoff: build/handoff/bar_group/views.done

build/handoff/bar_group/views.done: build/bar_group/abstract/views.done $(call stamp,flow/lib/netlists.tcl flow/lib/extract.tcl)
	$(call handoff_views,bar_group,$(BAR_GROUP_FINAL))
	cp build/bar_group/abstract/bar_group.lef build/bar_group/abstract/bar_group_*.lib build/handoff/bar_group/
	touch $@

rotor_engine-handoff: build/handoff/rotor_engine/views.done

build/handoff/rotor_engine/views.done: $(ROTOR_ENGINE_FINAL)/6_final.gds $(call stamp,flow/lib/views.tcl flow/lib/netlists.tcl flow/lib/extract.tcl)
	$(call handoff_views,rotor_engine,$(ROTOR_ENGINE_FINAL))
	for corner in slow typical fast; do \
	  VIEW_LEVEL=rotor_engine VIEW_CORNER=$$corner VIEW_RESULTS=$(ROTOR_ENGINE_FINAL) VIEW_DIR=build/handoff/rotor_engine \
	    VIEW_SPEF_PREFIX=build/handoff/rotor_engine/rotor_engine \
	    openroad -no_splash -exit -threads 2 flow/lib/views.tcl || exit 1; \
	done
	touch $@

$(ROTOR_ENGINE_RESULTS)/6_final.odb: sram-views bar_group-abstract
	$(ROTOR_ENGINE) finish

# Floorplan and scan targets of the placed levels
CHECK = openroad -no_splash -exit -threads 2 scripts/check_floorplan.tcl

check-floorplan:
	CHECK_LEVEL=bar_group CHECK_ODB=$(BAR_GROUP_RESULTS)/3_place.odb CHECK_CONFIG=flow/bar_group/config.mk $(CHECK)
	CHECK_LEVEL=rotor_engine CHECK_ODB=$(ROTOR_ENGINE_RESULTS)/3_place.odb CHECK_CONFIG=flow/rotor_engine/config.mk $(CHECK)

# Each bad case must miss its own target, so a crash does not count
check-floorplan-cases:
	CHECK_LEVEL=bar_group CHECK_ODB=$(BAR_GROUP_RESULTS)/3_place.odb CHECK_CONFIG=flow/bar_group/config.mk \
	  CHECK_CASE=tests/cases/floorplan_bad_pin_side.tcl $(CHECK) 2>&1 | grep "FAIL pin_sides"
	CHECK_LEVEL=bar_group CHECK_ODB=$(BAR_GROUP_RESULTS)/3_place.odb CHECK_CONFIG=tests/cases/floorplan_bad_layers.mk \
	  $(CHECK) 2>&1 | grep "FAIL routing_layers"
	CHECK_LEVEL=rotor_engine CHECK_ODB=$(ROTOR_ENGINE_RESULTS)/3_place.odb CHECK_CONFIG=flow/rotor_engine/config.mk \
	  CHECK_CASE=tests/cases/floorplan_bad_halo.tcl $(CHECK) 2>&1 | grep "FAIL macro_halo"
	CHECK_LEVEL=rotor_engine CHECK_ODB=$(ROTOR_ENGINE_RESULTS)/3_place.odb CHECK_CONFIG=flow/rotor_engine/config.mk \
	  CHECK_CASE=tests/cases/floorplan_bad_channel.tcl $(CHECK) 2>&1 | grep "FAIL columns"

ci-flow:
	scripts/ci_flow.sh

# Test command of the README
.PHONY: ci
ci:
	scripts/ci.sh

# Layout pictures for the run records
.PHONY: pictures
pictures:
	scripts/layout_pictures.sh

# Unit benches
.PHONY: unit
unit:
	scripts/unit_tests.sh

# Sign-off of both levels from a clean checkout
# The partition runs to GDS first, its views feed the top, and then the command and the own
# scripts judge both levels.
.PHONY: signoff signoff-cases
signoff: bar_group-eco bar_group-abstract rotor_engine-eco handoff build/bar_group/synth.v build/rotor_engine/synth.v
	scripts/signoff_all.sh

# Synthesized netlists that sign-off compares and simulates
build/bar_group/synth.v: $(BAR_GROUP_FINAL)/6_final.gds
	cp $(BAR_GROUP_RESULTS)/1_2_yosys.v $@

build/rotor_engine/synth.v: $(ROTOR_ENGINE_FINAL)/6_final.gds
	cp $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v $@

# Each own script must fail on its bad cases
signoff-cases:
	scripts/signoff_checks_cases.sh
	scripts/flat_timing_cases.sh
	scripts/scan_checks_cases.sh
	CHECK_CASE=tests/cases/clock_bad_gate_capture.tcl CHECK_CORNER=slow CHECK_ODB=$(ROTOR_ENGINE_RESULTS)/4_cts.odb \
	  CHECK_SPEF=estimate openroad -no_splash -exit -threads 2 scripts/clock_balance.tcl 2>&1 | grep "FAIL gate_capture_clock"
