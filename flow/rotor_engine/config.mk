# Rotor engine flow settings

export DESIGN_NAME = rotor_engine
export DESIGN_NICKNAME = rotor_engine
export PLATFORM = sky130hd

# Macro views
# The SRAM Liberty is a run-time copy without the 0.04 ns pin limit, and the partition views
# are the abstract of the routed bar_group.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS = build/rotor_engine/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            build/rotor_engine/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PARTITION_DIR = build/bar_group/abstract
export ADDITIONAL_LEFS = build/rotor_engine/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         build/rotor_engine/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         views/gate_capture.lef \
                         $(PARTITION_DIR)/bar_group.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        build/bar_group/results/sky130hd/bar_group/eco3/6_final.gds

# gate_capture comes as a black box without layout, so its cell stays empty in the GDS
export GDS_ALLOW_EMPTY = gate_capture

# Corners
# Synthesis and every OpenROAD stage time the slow corner, and repair also sees the fast one.
PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) \
                        views/gate_capture_ss_100C_1v60.lib $(PARTITION_DIR)/bar_group_slow.lib
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) \
                        views/gate_capture_ff_n40C_1v95.lib $(PARTITION_DIR)/bar_group_fast.lib
override export LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) \
                            views/gate_capture_ss_100C_1v60.lib

# Synthesis
# The SRAMs and gate_capture are read from their Liberty views as black boxes. The partitions
# stay black boxes without a view, so that synthesis does not wait for their timing.
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/rotor_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = bar_group gate_capture
export SYNTH_CANONICALIZE_TCL = flow/rotor_engine/synth.tcl

# ABC sees neither wires nor the 5% derate and 0.4 ns of uncertainty, so it aims 2.3 ns short.
# At the full period the stator model's multiply and flux paths placed 1.1 ns late.
export ABC_CLOCK_PERIOD_IN_PS = 11000

# Leave adders to the Kogge-Stone carry map and ABC, as in the partition
export ADDER_MAP_FILE =

# Floorplan
# Four partitions of 1,138.50 x 582.08 um in a column with 25 um channels, a spine of 530 um,
# the coupling SRAMs (683.10 um wide) with a 30 um strip of rows on their west, and a south band
# of 600 um. A 20 um strip along the north edge leads the host pins into the spine. A 250 um
# spine overflowed in global route by 48,027, mostly on met2, and a 480 um band left only 64 um
# above the table SRAMs for every net between the spine and the band's east end.
export DIE_AREA = 0 0 2402.12 3046.40
export CORE_AREA = 10.12 10.88 2392.00 3035.52
export FOOTPRINT_TCL = flow/rotor_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan.tcl
export SCAN_CHAINS = clk:8 clk:9 clk:10 host_clk:11
export TAPCELL_TCL = flow/rotor_engine/tapcell.tcl
export PDN_TCL = flow/rotor_engine/pdn.tcl
export POST_PDN_TCL = flow/rotor_engine/grid.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = flow/rotor_engine/setup.tcl
export POST_GLOBAL_PLACE_TCL = flow/lib/place_scan.tcl
export PRE_RESIZE_TCL = flow/rotor_engine/setup.tcl
export PRE_DETAIL_PLACE_TCL = flow/rotor_engine/setup.tcl
export POST_DETAIL_PLACE_TCL = flow/rotor_engine/eco.tcl
export HOLD_SLACK_MARGIN = 0.05

# Repair with margins against the extracted wires
# Run 21's flow closed setup at -0.04 ns where sign-off read -0.23 ns, and met the 0.75 ns slew
# limit where sign-off found 1,969 slow-corner misses. A slew margin of 50% with 20% on load
# stopped repair_design with a segmentation fault, and 30% with 10% completed.
export SETUP_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 30
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# The partitions' views carry their own tree's insertion delay, which the tree builder takes
# into account for macro clock pins unless told otherwise.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/rotor_engine/macro_clocks_detach.tcl
export POST_CTS_TCL = flow/rotor_engine/clock.tcl
export FLOW_SDC = constraints/rotor_engine_func.sdc

# Routing
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = flow/rotor_engine/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/rotor_engine/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
