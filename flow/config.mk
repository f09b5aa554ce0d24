export DESIGN_NAME = griffon_bre
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# A fixed thread count keeps runs repeatable and leaves the other cores free
export NUM_CORES = 12

# MACRO VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Every stage after synthesis times the slow and the fast corner, and synthesis maps
# against the slow one, where the main clock is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/griffon_bre_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7299

# The default ABC script gives slow logic on this kit, so the delay-mapping script of
# ABC_AREA is used, and the buffers that ABC adds are removed at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Units stay modules, so that every cell carries its unit's name for the floorplan's fences.
# The branches are kept by name: flattened, their six copies of the broadcast sample
# registers merge into one flop that serves the whole strip.
BRANCH_INDICES = 0 1 2 3 4 5
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 300
export SYNTH_KEEP_MODULES = $(foreach branch,$(BRANCH_INDICES),bre_branch$$griffon_bre.branches[$(branch)].branch)

# FLOORPLAN
# Synthesis gave 0.89 mm2 of cells without buffers and 7,972 flops. Scan adds 14.5 um2 a
# flop and hold repair about 1,000 delay cells, so 1.02 mm2 of cells and 0.80 mm2 of
# macros fill 52% of a 3,744 x 937.44 um core (7,800 sites, 248 rows, 4:1).
export DIE_AREA = 0 0 3764.16 960.12
export CORE_AREA = 10.08 11.34 3754.08 948.78
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PINS
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# SCAN
# Flops become scan flops before the power grid is built, and the chains are stitched
# by location once the cells have a first placement. The pin registers are put at their
# edges before that placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pin_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# The flow's port buffers would be placed at their loads, so the pre-placement script
# inserts them itself and puts each one at its pin. Spare cells are added after global
# placement, while the fences still mark the sections.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# The timing-driven placer's buffering stops on a net that leaves a fence (RSZ-2008), so
# global placement is driven by wire length and routability, and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0

# With the fences, the default step of 1.05 let the few unfenced cells diverge (GPL-0307)
export MAX_PLACE_STEP_COEF = 1.02

# Repair aims at half the slew and capacitance limits. In run b6 the long nets between
# sections, estimated just under the 300 fF limit at placement, were extracted at 1.3 to 1.5
# times that after routing, and sign-off's extraction read up to 556 fF.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# The detailed placement optimizer finds cells off the site grid on the rows cut around the
# macros (DPL-0314) and fails the placement check, so legalization alone places the cells.
export ENABLE_DPO = 0

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
# The trunk crosses a 3,744 um strip. Buffers 250 um apart drive their wire with little
# loss on this kit, where 100 um put twenty buf_16 in series and 2.8 ns of insertion delay.
export CTS_BUF_DISTANCE = 250
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.0

# A hold margin of 30 ps leaves nothing once sign-off extracts the layout
export HOLD_SLACK_MARGIN = 0.08

# ROUTING AND FINISH
# The overflow around the buffer columns falls steadily but had one tile left after the
# default 30 extra iterations.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
