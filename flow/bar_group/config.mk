# Bar group flow settings

export DESIGN_NAME = bar_group
export DESIGN_NICKNAME = bar_group
export PLATFORM = sky130hd

# Corners
# Synthesis and every OpenROAD stage time the slow corner, and repair also sees the fast one.
PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
override export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES = $(shell python3 flow/lib/rtl_files.py bar_group)
export SDC_FILE = constraints/bar_group_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Leave adders to the Kogge-Stone carry map and ABC
# The kit's full-adder map builds ripple carries, and a 32-bit one with saturation took 16.4 ns
# at the slow corner in the state update.
export ADDER_MAP_FILE =

# Floorplan
# The first synthesis gave 275,790 um2, and scan flops add 37,240 um2. At 50% that needs a core
# of 626,000 um2, so 2,431 sites by 206 rows (1,118.26 x 560.32 um, 2:1).
export DIE_AREA = 0 0 1138.50 582.08
export CORE_AREA = 10.12 10.88 1128.38 571.20
export FOOTPRINT_TCL = flow/bar_group/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan.tcl
export SCAN_CHAINS = clk:0 clk:1
export PDN_TCL = flow/bar_group/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = flow/bar_group/setup.tcl
export POST_GLOBAL_PLACE_TCL = flow/lib/place_scan.tcl
export PRE_DETAIL_PLACE_TCL = flow/bar_group/setup.tcl
export POST_DETAIL_PLACE_TCL = flow/bar_group/eco.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# Repair slew and load with margins
# Run 18 left 38 slow-corner pins up to 0.914 ns against 0.75 ns, all on nets that antenna
# repair loaded with diodes after the last repair_design.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# The stock tree puts the ungated registers about 0.4 ns behind the gated state rings, so the
# segment select registers, whose paths end in the rings, are moved up the tree afterwards.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/bar_group/tree.tcl
export POST_CTS_TCL = flow/bar_group/clock.tcl
export FLOW_SDC = constraints/bar_group_func.sdc

# Routing
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = flow/bar_group/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/lib/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
