# Rotor engine implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3

BAR_GROUP_RESULTS = build/bar_group/results/sky130hd/bar_group/base
ROTOR_ENGINE_RESULTS = build/rotor_engine/results/sky130hd/rotor_engine/base

.PHONY: all bar_group-synth bar_group-floorplan bar_group-global-place bar_group-place bar_group-cts bar_group-route bar_group-final bar_group-abstract
.PHONY: rotor_engine-netlist rotor_engine-synth rotor_engine-floorplan rotor_engine-place rotor_engine-cts rotor_engine-route rotor_engine-final
.PHONY: sram-views check-floorplan check-floorplan-cases ci-flow

all: rotor_engine-place

# Content stamps
# A rule of this file that names $(call stamp,FILE) reruns when FILE's content changes, not its
# date. A new stamp takes its source's date, so a fresh checkout does not redo work that make
# finds current by date. The recipe runs under make -n too (+), so that a dry run shows only
# what a change of content would redo.
STAMPS = build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: FORCE
	+@mkdir -p $(dir $@)
	+@if [ ! -f $@ ]; then sha1sum $* > $@ && touch -r $* $@; \
	 elif ! sha1sum $* | cmp -s - $@; then sha1sum $* > $@; fi

.PHONY: FORCE
FORCE:

# Flow stages
# Each ORFS stage of a level has a key (flow/lib/stage_key.py) that lists the settings of its stage
# in the level's config.mk, the content of every file that they name or source, and the key of the
# stage before. The synthesis key also holds ORFS, its platform and the thread count. A key is
# rewritten only when its content changes, and a stage reruns when its key is newer than its
# done-file, a copy of the key that it was last built with. A touched or freshly checked out
# file therefore redoes nothing. The repair rounds after routing have keys of the same kind.
FLOW_STAGES = synth floorplan place cts grt route final
STAGE_KEY = python3 flow/lib/stage_key.py
STAGE_STEPS_synth = do-yosys-canonicalize do-yosys do-1_synth
STAGE_STEPS_floorplan = do-floorplan
STAGE_STEPS_place = do-place
STAGE_STEPS_cts = do-cts
STAGE_STEPS_grt = do-5_1_grt
STAGE_STEPS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
STAGE_STEPS_final = do-finish do-gds

STAGE_BEFORE_floorplan = synth
STAGE_BEFORE_place = floorplan
STAGE_BEFORE_cts = place
STAGE_BEFORE_grt = cts
STAGE_BEFORE_route = grt
STAGE_BEFORE_final = route

# One stage of a level: $(1) level, $(2) ORFS command, $(3) stage, $(4) stage before, $(5) inputs
# that other rules build
define flow_stage
build/$(1)/stamps/$(3).key: FORCE $(if $(4),build/$(1)/stamps/$(4).key) | $(5)
	+@$$(STAGE_KEY) $$@ --config flow/$(1)/config.mk --stage $(3) \
	  $(if $(4),--after build/$(1)/stamps/$(4).key,--tree $$(FLOW_HOME)/Makefile $$(FLOW_HOME)/scripts $$(FLOW_HOME)/platforms/sky130hd --setting "NUM_CORES=$$(FLOW_THREADS)")

build/$(1)/stamps/$(3).done: build/$(1)/stamps/$(3).key $(if $(4),build/$(1)/stamps/$(4).done)
	@echo "stage: $(1) $(3)"
	$(2) $$(STAGE_STEPS_$(3))
	cp $$< $$@
endef

# Every ORFS run uses a fixed thread count of 12, so that runs repeat exactly. The levels run
# one after the other, which leaves three of the machine's 15 cores to other work.
FLOW_THREADS = 12
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)
BAR_GROUP = $(ORFS) DESIGN_CONFIG=flow/bar_group/config.mk WORK_HOME=build/bar_group
ROTOR_ENGINE = $(ORFS) DESIGN_CONFIG=flow/rotor_engine/config.mk WORK_HOME=build/rotor_engine

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,bar_group,$$(BAR_GROUP),$(stage),$(STAGE_BEFORE_$(stage)))))

# Partition
bar_group-synth: build/bar_group/stamps/synth.done
	cp $(BAR_GROUP_RESULTS)/1_2_yosys.v build/bar_group/synth.v

bar_group-floorplan: build/bar_group/stamps/floorplan.done

# CI stops after global placement, which has no stage of its own
bar_group-global-place: build/bar_group/stamps/floorplan.done
	$(BAR_GROUP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

bar_group-place: build/bar_group/stamps/place.done

bar_group-cts: build/bar_group/stamps/cts.done

bar_group-route: build/bar_group/stamps/route.done

bar_group-final: build/bar_group/stamps/final.done

# Post-route repair
# Each round copies the routed database, its SDC and parasitics into a variant of its own,
# repairs them there, and finishes with the flow's own final report and GDS steps. The first
# round moves the late factor word clock gates and repairs slew and load with the margins of the
# placement, since run 24 left 5 slow-corner slew misses on nets that antenna repair loaded with
# diodes after an unmargined repair. The second only sizes cells and swaps pins, because
# buffering on the first round's routes stopped with RSZ-0074.
BAR_GROUP_ECO = $(BAR_GROUP)
BAR_GROUP_ECO1 = build/bar_group/results/sky130hd/bar_group/eco1
BAR_GROUP_ECO2 = build/bar_group/results/sky130hd/bar_group/eco2
BAR_GROUP_FINAL = build/bar_group/results/sky130hd/bar_group/eco3
ECO_SOURCES = flow/lib/route_eco.tcl flow/bar_group/setup.tcl flow/bar_group/clock_eco.tcl
BAR_GROUP_ECO1_ENV = ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_EDIT_TCL=flow/bar_group/clock_eco.tcl ECO_SETUP_MARGIN=0.4 \
  ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 10"
BAR_GROUP_ECO2_ENV = ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_SETUP_MARGIN=0.4 \
  ECO_TIMING_ARGS="-skip_buffering -skip_gate_cloning -skip_buffer_removal"
BAR_GROUP_ECO3_ENV = ECO_SETUP_TCL=flow/bar_group/setup.tcl ECO_CORNER_SPEF=1 ECO_SETUP_MARGIN=0.2 \
  ECO_TIMING_ARGS="-skip_buffering -skip_gate_cloning -skip_buffer_removal"

# Key of a repair round: $(1) level, $(2) round, $(3) stage before, $(4) scripts, $(5) settings
define round_key
build/$(1)/stamps/$(2).key: FORCE build/$(1)/stamps/$(3).key
	+@$$(STAGE_KEY) $$@ --after build/$(1)/stamps/$(3).key --file $(4) --setting 'NUM_CORES=$$(FLOW_THREADS) $(5)'
endef

$(eval $(call round_key,bar_group,eco1,final,$(ECO_SOURCES),$(BAR_GROUP_ECO1_ENV)))
$(eval $(call round_key,bar_group,eco2,eco1,$(ECO_SOURCES),$(BAR_GROUP_ECO2_ENV)))
$(eval $(call round_key,bar_group,eco3,eco2,flow/lib/extract.tcl $(ECO_SOURCES),$(BAR_GROUP_ECO3_ENV)))

.PHONY: bar_group-eco
bar_group-eco: build/bar_group/stamps/eco3.done

build/bar_group/stamps/eco1.done: build/bar_group/stamps/eco1.key build/bar_group/stamps/final.done
	@echo "stage: bar_group eco1"
	rm -rf $(BAR_GROUP_ECO1)
	mkdir -p $(BAR_GROUP_ECO1)
	for kind in odb sdc spef; do cp $(BAR_GROUP_RESULTS)/6_final.$$kind $(BAR_GROUP_ECO1)/6_0_routed.$$kind || exit 1; done
	$(BAR_GROUP_ECO1_ENV) $(BAR_GROUP_ECO) FLOW_VARIANT=eco1 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(BAR_GROUP_ECO1)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco1 do-6_report do-gds
	cp $< $@

build/bar_group/stamps/eco2.done: build/bar_group/stamps/eco2.key build/bar_group/stamps/eco1.done
	@echo "stage: bar_group eco2"
	rm -rf $(BAR_GROUP_ECO2)
	mkdir -p $(BAR_GROUP_ECO2)
	for kind in odb spef; do cp $(BAR_GROUP_ECO1)/6_final.$$kind $(BAR_GROUP_ECO2)/6_0_routed.$$kind || exit 1; done
	cp $(BAR_GROUP_ECO1)/6_1_fill.sdc $(BAR_GROUP_ECO2)/6_0_routed.sdc
	$(BAR_GROUP_ECO2_ENV) $(BAR_GROUP_ECO) FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(BAR_GROUP_ECO2)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco2 do-6_report do-gds
	cp $< $@

# The third round times the second's result on the kit's own extraction at each corner, as the
# top's rounds do, and only sizes cells. After the second round the flow's extraction read
# +0.07 ns of setup where sign-off read -0.004 ns, on a multiplier path of g_row[1].u_second.
build/bar_group/stamps/eco3.done: build/bar_group/stamps/eco3.key build/bar_group/stamps/eco2.done
	@echo "stage: bar_group eco3"
	rm -rf $(BAR_GROUP_FINAL)
	mkdir -p $(BAR_GROUP_FINAL)
	cp $(BAR_GROUP_ECO2)/6_final.odb $(BAR_GROUP_FINAL)/6_0_routed.odb
	cp $(BAR_GROUP_ECO2)/6_1_fill.sdc $(BAR_GROUP_FINAL)/6_0_routed.sdc
	EXTRACT_ODB=$(BAR_GROUP_FINAL)/6_0_routed.odb EXTRACT_PREFIX=$(BAR_GROUP_FINAL)/6_0_routed \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/lib/extract.tcl
	$(BAR_GROUP_ECO3_ENV) $(BAR_GROUP_ECO) FLOW_VARIANT=eco3 run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(BAR_GROUP_FINAL)/6_1_fill.odb
	$(BAR_GROUP_ECO) FLOW_VARIANT=eco3 do-6_report do-gds
	cp $< $@

# Restart from a stage, for example make bar_group-clean_place

# The top's round extracts both corners with the kit's own rules and repairs slew and load with
# margins, since antenna diodes after the last repair loaded nets beyond the slew limit, and
# the flow's own extraction read setup 0.19 ns better than sign-off's. It first buffers the
# partition inputs whose met4 wires break the antenna ratio. Every round gives each cell that
# repair puts on a partition output a diode beside it, as global route did for the others.
ROTOR_ENGINE_ECO = $(ROTOR_ENGINE)
ROTOR_ENGINE_ECO1 = build/rotor_engine/results/sky130hd/rotor_engine/eco1
ROTOR_ENGINE_ECO2 = build/rotor_engine/results/sky130hd/rotor_engine/eco2
ROTOR_ENGINE_FINAL = build/rotor_engine/results/sky130hd/rotor_engine/eco3
TOP_ECO_SOURCES = flow/lib/extract.tcl flow/lib/route_eco.tcl flow/lib/route_retry.tcl flow/rotor_engine/eco_setup.tcl \
  flow/rotor_engine/setup.tcl flow/rotor_engine/partition_diodes.tcl
ROTOR_ENGINE_ECO1_ENV = ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_EDIT_TCL=flow/rotor_engine/antenna_eco.tcl \
  ECO_DIODE_TCL=flow/rotor_engine/partition_diodes.tcl \
  ECO_CORNER_SPEF=1 ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10"
ROTOR_ENGINE_ECO2_ENV = ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_CORNER_SPEF=1 \
  ECO_DIODE_TCL=flow/rotor_engine/partition_diodes.tcl \
  ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10"
ROTOR_ENGINE_ECO3_ENV = ECO_SETUP_TCL=flow/rotor_engine/eco_setup.tcl ECO_EDIT_TCL=flow/rotor_engine/eco_edits.tcl \
  ECO_CORNER_SPEF=1 ECO_ANTENNA_BUFFER_TCL=flow/rotor_engine/antenna_eco.tcl \
  ECO_DIODE_TCL=flow/rotor_engine/partition_diodes.tcl \
  ECO_SETUP_MARGIN=0.2 ECO_DESIGN_ARGS="-slew_margin 20 -cap_margin 10"

$(eval $(call round_key,rotor_engine,eco1,final,$(TOP_ECO_SOURCES) flow/rotor_engine/antenna_eco.tcl,$(ROTOR_ENGINE_ECO1_ENV)))
$(eval $(call round_key,rotor_engine,eco2,eco1,$(TOP_ECO_SOURCES),$(ROTOR_ENGINE_ECO2_ENV)))
$(eval $(call round_key,rotor_engine,eco3,eco2,$(TOP_ECO_SOURCES) flow/rotor_engine/eco_edits.tcl flow/rotor_engine/antenna_eco.tcl $(BAR_GROUP_FINAL)/6_final.gds,$(ROTOR_ENGINE_ECO3_ENV)))

.PHONY: rotor_engine-eco
rotor_engine-eco: build/rotor_engine/stamps/eco3.done

# One repair round of the top: $(1) round, $(2) its folder, $(3) settings
# A round that stops with DRT-1231 lists the pin without access points (flow/lib/route_retry.tcl)
# and runs again from its start with the wires at the listed pins' instances destroyed, as long
# as each attempt lists a new pin.
define top_round
	EXTRACT_ODB=$(2)/6_0_routed.odb EXTRACT_PREFIX=$(2)/6_0_routed \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/lib/extract.tcl
	rm -f $(2)/6_0_eco_free_pins.txt
	for attempt in 1 2 3 4 5; do \
	  $(3) $(ROTOR_ENGINE_ECO) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco && break; \
	  test "$$(sort -u $(2)/6_0_eco_free_pins.txt 2>/dev/null | wc -l)" -eq $$attempt || exit 1; \
	done
	test -f $(2)/6_1_fill.odb
endef

build/rotor_engine/stamps/eco1.done: build/rotor_engine/stamps/eco1.key build/rotor_engine/stamps/final.done
	@echo "stage: rotor_engine eco1"
	rm -rf $(ROTOR_ENGINE_ECO1)
	mkdir -p $(ROTOR_ENGINE_ECO1)
	for kind in odb sdc spef; do cp $(ROTOR_ENGINE_RESULTS)/6_final.$$kind $(ROTOR_ENGINE_ECO1)/6_0_routed.$$kind || exit 1; done
	$(call top_round,eco1,$(ROTOR_ENGINE_ECO1),$(ROTOR_ENGINE_ECO1_ENV))
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco1 do-6_report
	cp $< $@

# The second round extracts the first round's result, so that the buffers that the first added
# are repaired on their own routed wires.
build/rotor_engine/stamps/eco2.done: build/rotor_engine/stamps/eco2.key build/rotor_engine/stamps/eco1.done
	@echo "stage: rotor_engine eco2"
	rm -rf $(ROTOR_ENGINE_ECO2)
	mkdir -p $(ROTOR_ENGINE_ECO2)
	for kind in odb spef; do cp $(ROTOR_ENGINE_ECO1)/6_final.$$kind $(ROTOR_ENGINE_ECO2)/6_0_routed.$$kind || exit 1; done
	cp $(ROTOR_ENGINE_ECO1)/6_1_fill.sdc $(ROTOR_ENGINE_ECO2)/6_0_routed.sdc
	$(call top_round,eco2,$(ROTOR_ENGINE_ECO2),$(ROTOR_ENGINE_ECO2_ENV))
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco2 do-6_report
	cp $< $@

# The third round extracts the second's result and first makes the edits of
# flow/rotor_engine/eco_edits.tcl: weak drivers sized up against the slew limit, delay cells on
# the partition inputs whose hold margin at the top is within the difference that flat timing
# showed, and clock buffers in front of the SRAM clock pins that arrive early against their
# capture registers. Setup and hold are then repaired as in the second round. A partition input
# whose rerouted wire still breaks the antenna ratio after the diodes gets a buffer beside it.
build/rotor_engine/stamps/eco3.done: build/rotor_engine/stamps/eco3.key build/rotor_engine/stamps/eco2.done
	@echo "stage: rotor_engine eco3"
	rm -rf $(ROTOR_ENGINE_FINAL)
	mkdir -p $(ROTOR_ENGINE_FINAL)
	for kind in odb spef; do cp $(ROTOR_ENGINE_ECO2)/6_final.$$kind $(ROTOR_ENGINE_FINAL)/6_0_routed.$$kind || exit 1; done
	cp $(ROTOR_ENGINE_ECO2)/6_1_fill.sdc $(ROTOR_ENGINE_FINAL)/6_0_routed.sdc
	$(call top_round,eco3,$(ROTOR_ENGINE_FINAL),$(ROTOR_ENGINE_ECO3_ENV))
	$(ROTOR_ENGINE_ECO) FLOW_VARIANT=eco3 do-6_report do-gds
	cp $< $@

bar_group-clean_%:
	$(BAR_GROUP) clean_$*
	rm -f build/bar_group/stamps/$(subst finish,final,$*).done $(if $(filter route,$*),build/bar_group/stamps/grt.done)

# Partition abstract for the top, one corner per session
# OpenROAD's abstract carries no antenna area, so each input pin gets the gate area of the
# partition's port buffer, and the top's antenna repair sees the nets that end there.
# The views are written to a scratch folder and copied only where their content changed, so
# that the top's flow is not run again for a partition whose abstract stays the same.
bar_group-abstract: build/bar_group/abstract/views.done

build/bar_group/abstract/views.done: build/bar_group/stamps/eco3.done $(call stamp,flow/lib/views.tcl)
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

# The stages read the SRAM views and the partition's abstract, which rules of this file build
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,rotor_engine,$$(ROTOR_ENGINE),$(stage),$(STAGE_BEFORE_$(stage)),sram-views bar_group-abstract)))

rotor_engine-synth: build/rotor_engine/stamps/synth.done
	cp $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v build/rotor_engine/synth.v

rotor_engine-floorplan: build/rotor_engine/stamps/floorplan.done

rotor_engine-place: build/rotor_engine/stamps/place.done

rotor_engine-cts: build/rotor_engine/stamps/cts.done

rotor_engine-route: build/rotor_engine/stamps/route.done

rotor_engine-final: build/rotor_engine/stamps/final.done

rotor_engine-clean_%:
	$(ROTOR_ENGINE) clean_$*
	rm -f build/rotor_engine/stamps/$(subst finish,final,$*).done $(if $(filter route,$*),build/rotor_engine/stamps/grt.done)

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
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/lib/extract.tcl
endef

# Constraints of each mode, as sign-off reads them
HANDOFF_SDC_func = $(1)_func_case $(1)_func $(if $(filter rotor_engine,$(1)),rotor_engine_sram_hold)
HANDOFF_SDC_shift = $(1)_shift $(if $(filter rotor_engine,$(1)),rotor_engine_sram_hold)

define handoff_sdc
build/handoff/$(1)/$(1)_$(2).sdc: $$(call stamp,$$(patsubst %,constraints/%.sdc,$$(call HANDOFF_SDC_$(2),$(1))))
	mkdir -p $$(dir $$@)
	cat $$(patsubst %,constraints/%.sdc,$$(call HANDOFF_SDC_$(2),$(1))) > $$@
endef

$(foreach level,bar_group rotor_engine,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

bar_group-handoff: build/handoff/bar_group/views.done build/handoff/bar_group/bar_group_func.sdc build/handoff/bar_group/bar_group_shift.sdc

build/handoff/bar_group/views.done: build/bar_group/abstract/views.done $(call stamp,flow/lib/netlists.tcl flow/lib/extract.tcl)
	$(call handoff_views,bar_group,$(BAR_GROUP_FINAL))
	cp build/bar_group/abstract/bar_group.lef build/bar_group/abstract/bar_group_*.lib build/handoff/bar_group/
	touch $@

rotor_engine-handoff: build/handoff/rotor_engine/views.done build/handoff/rotor_engine/rotor_engine_func.sdc \
  build/handoff/rotor_engine/rotor_engine_shift.sdc

build/handoff/rotor_engine/views.done: build/rotor_engine/stamps/eco3.done $(call stamp,flow/lib/views.tcl flow/lib/netlists.tcl flow/lib/extract.tcl)
	$(call handoff_views,rotor_engine,$(ROTOR_ENGINE_FINAL))
	for corner in slow typical fast; do \
	  VIEW_LEVEL=rotor_engine VIEW_CORNER=$$corner VIEW_RESULTS=$(ROTOR_ENGINE_FINAL) VIEW_DIR=build/handoff/rotor_engine \
	    VIEW_SPEF_PREFIX=build/handoff/rotor_engine/rotor_engine \
	    openroad -no_splash -exit -threads 2 flow/lib/views.tcl || exit 1; \
	done
	touch $@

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

# Formal proofs of the mutant survivors
# The partition's ring proofs run up to 20 minutes each, so CI runs only its coupling count tasks.
.PHONY: formal
formal:
	formal/run.sh rotor_engine
	formal/run.sh bar_group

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
build/bar_group/synth.v: build/bar_group/stamps/eco3.done
	cp $(BAR_GROUP_RESULTS)/1_2_yosys.v $@

build/rotor_engine/synth.v: build/rotor_engine/stamps/eco3.done
	cp $(ROTOR_ENGINE_RESULTS)/1_2_yosys.v $@

# Worst paths of both levels and the flat design, as excerpts for runs/
.PHONY: worst-paths
worst-paths:
	WORST_PATHS_RUN="$(RUN)" scripts/worst_paths.sh build build/worst_paths
	cp build/worst_paths/worst_paths_*.txt runs/

# SRAM access-time budget on the sign-off databases, an analysis beside sign-off
.PHONY: sram-budget
sram-budget:
	scripts/sram_budget.sh build/sram_budget

# Antenna ratios across macro edges on the final GDS of both levels, which sign-off's check sees
# only through the macros' LEF. gate_capture has no layout, so its abstract gives its pins.
.PHONY: antenna-gds
antenna-gds:
	mkdir -p build/antenna_gds
	$(PYTHON_EXE) scripts/antenna_gds.py $(BAR_GROUP_FINAL)/6_final.gds bar_group \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef build/antenna_gds/bar_group.rpt 3
	$(PYTHON_EXE) scripts/antenna_gds.py $(ROTOR_ENGINE_FINAL)/6_final.gds rotor_engine \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef build/antenna_gds/rotor_engine.rpt 3 \
	  --abstract views/gate_capture.lef

# Each own script must fail on its bad cases
signoff-cases:
	scripts/sram_budget_cases.sh build/sram_budget/cases
	scripts/antenna_gds_cases.sh build/antenna_gds/cases
	scripts/signoff_checks_cases.sh
	scripts/worst_paths.sh --cases
	scripts/flat_timing_cases.sh
	scripts/scan_checks_cases.sh
	CHECK_CASE=tests/cases/clock_bad_gate_capture.tcl CHECK_CORNER=slow CHECK_ODB=$(ROTOR_ENGINE_RESULTS)/4_cts.odb \
	  CHECK_SPEF=estimate openroad -no_splash -exit -threads 2 scripts/clock_balance.tcl 2>&1 | grep "FAIL gate_capture_clock"
