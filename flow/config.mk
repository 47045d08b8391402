export DESIGN_NAME = tile_compositor
export DESIGN_NICKNAME = tile_compositor
export PLATFORM = asap7

# SOURCES
# design.json holds the one list of RTL files.
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE = flow/tile_compositor.sdc
export FLOW_SDC = flow/tile_compositor.sdc
export FUNC_SDC = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
# The kit ships these memories with a typical Liberty only.
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at the slow corner; the later stages time the slow and the fast one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first threshold voltage gives the flops and the clock buffers. LVT flops gained about
# 57 ps over RVT ones at placement.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = flow/synthesis.tcl
export ADDER_MAP_FILE :=

# FLOORPLAN
# The outline was fixed at RTL freeze: the frozen netlist at 52% utilization of cells and macros,
# with the core 1.5 wide to 1 high and a 2.16 um margin.
export DIE_AREA = 0 0 169.775 114.629
export CORE_AREA = 2.16 2.16 167.562 112.32
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/power_grid.tcl

# DATA NET RULES
# The flow's constraints hold data nets to these limits from placement on, and the repairs of
# every stage end with repair_design so that timing repair leaves no pin above them.
export DATA_MAX_TRANSITION = 120
export DATA_MAX_FANOUT = 16

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = flow/placement.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/chains.tcl
export POST_RESIZE_TCL = flow/connect.tcl
export POST_DETAIL_PLACE_TCL = flow/placed_repair.tcl

# CLOCK TREE
# SLVT buffers took the mean core_clk arrival at SS from 326 to 298 ps. They count against the
# SLVT limit, which the tree stage restores by making slack-rich logic cells LVT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/clock.tcl
export POST_CTS_TCL = flow/clock_repair.tcl
# Hold at FF missed by 0.5 ps at sign-off in run second_route after an 8 ps margin, since routing
# and extraction took 8.5 ps of hold slack from the global route's figure. Each picosecond of
# margin costs about 450 hold buffers on the scan paths (6,265 at 15 ps, 2,976 at 8 ps).
export HOLD_SLACK_MARGIN = 10

# Detailed routing and extraction took 15.4 ps of setup slack from the global route's figure in
# run first_route and 38 ps in run second_route, so the repairs after the tree and after global
# routing aim 25 ps above zero and the ECO on the extracted wires closes the rest.
export SETUP_SLACK_MARGIN = 25

# ROUTING
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/routed_repair.tcl
export PRE_FINAL_REPORT_TCL = flow/setup.tcl

# The memories have no GDS
export GDS_ALLOW_EMPTY = fakeregfile.*
