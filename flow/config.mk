# ============================================================================
# config.mk
# Flow settings of the snapshot engine block
# ============================================================================

# PROJECT_ROOT, BUILD_DIR and RTL_FILES come from the project's Makefile.

# ============================================================================
# Design and platform
# ============================================================================

export DESIGN_NAME      = snapshot_engine
export DESIGN_NICKNAME  = snapshot_engine
export PLATFORM         = asap7
export PLATFORM_DIR     = $(BUILD_DIR)/platform/asap7
export BLOCK_DIR        = $(PROJECT_ROOT)/flow/snapshot_engine

export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/snapshot_engine.sdc
export BLOCK_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# LVT gives the flops and clock buffers, SLVT is for repair only.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

# ============================================================================
# Synthesis
# ============================================================================

# Stock adder cells off, ABC with its delay script at the core period.
export ADDER_MAP_FILE          :=
export ABC_CLOCK_PERIOD_IN_PS   = 1250
export SYNTH_ARGS               = -noabc
export ABC_AREA                 = 0
export SYNTH_HIERARCHICAL       = 0
export SYNTH_HDL_FRONTEND       = slang
export VERILOG_TOP_PARAMS       = $(TOP_PARAMS)

# ============================================================================
# Floorplan
# ============================================================================

# The core is sized from the synthesized area in core_size.tcl.
export CORE_UTILIZATION_TARGET  = 52
export CORE_ASPECT_TARGET       = 1.25
export CORE_DIE_SPACING         = 2.16

export PRE_FLOORPLAN_TCL        = $(BLOCK_DIR)/core_size.tcl
export FOOTPRINT_TCL            = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL       = $(BLOCK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL      = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X        = 1.0
export MACRO_ROWS_HALO_Y        = 1.0
export PDN_TCL                  = $(BLOCK_DIR)/pdn.tcl

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL    = $(BLOCK_DIR)/supply_connect.tcl
export POST_RESIZE_TCL          = $(BLOCK_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1

# With the per-way row selects the placer diverged at iteration 1,170 with
# the stock step bound of 1.05 (GPL-0307, overflow rising from its minimum
# in one region), and the tool asks for a smaller bound.
export MAX_PLACE_STEP_COEF      = 1.03

# improve_placement ignores placement regions and moved pass-through flops
# out of their columns, so detailed placement stops at legalization.
export ENABLE_DPO               = 0
export PLACE_DENSITY            = 0.60
export TNS_END_PERCENT          = 100

# Repair aims past the limits by what routing and extraction added on run
# 11: the merge loop read +2.1 ps at global route and -40.7 ps at sign-off,
# and routed slews reached 362 ps where the estimate had held them under
# the Liberty limit of 320 ps (13% more).
export SETUP_SLACK_MARGIN       = 45
export SLEW_MARGIN              = 20
export CAP_MARGIN               = 20
export SKIP_REPORT_METRICS      = 1

# ============================================================================
# Clock tree
# ============================================================================

# The Makefile passes CORNERS = slow fast from here on, so the tree and
# every later repair see both corners. The memories have one typical view,
# which serves at both.
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export PRE_CTS_TCL              = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL             = $(BLOCK_DIR)/post_cts.tcl
export FLOW_SDC                 = $(PROJECT_ROOT)/constraints/snapshot_engine.sdc
export CTS_BUF_LIST             = BUFx12f_ASAP7_75t_L

# The tree builder chooses its own leaf clusters (30 registers within 50 um
# on run 11). Fixed clusters of 30 or 20 within 30 um left a few registers
# directly on branch nets, at 85 to 169 ps of slew, and more leaves wider
# than 35 um (trials on the run 11 placement), so none are given.
export SKIP_CTS_REPAIR_TIMING   = 1

# Hold is repaired 8 ps past the SDC's 8 ps uncertainty, after the tree
# and again at global route. On release 1.0 the global-route estimate of
# hold at FF was within 4.2 ps of sign-off on 99% of the scan inputs,
# 7.6 ps on the memory inputs, 2.5 ps on the input ports and 9.9 ps on the
# functional endpoints, which the routed ECO repairs with sign-off's
# extraction (runs/run22_clock_measurements.rst). The resizer takes one
# margin.
export HOLD_SLACK_MARGIN        = 8

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL     = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR      = 1

# The clock leaves are balanced on the routed estimate before any repair,
# so the stage's own repair is replaced by post_global_route.tcl.
export SKIP_INCREMENTAL_REPAIR  = 1

# A few overflowed edges are left to the detailed router instead of
# stopping the stage. The congestion report is read after every run.
export GLOBAL_ROUTE_ARGS        = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                  -verbose -allow_congestion

# ============================================================================
# Detailed route
# ============================================================================

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL     = $(BLOCK_DIR)/final.tcl

# ============================================================================
# ECO
# ============================================================================

# The routed ECO reads sign-off's own extraction, with which the flow's
# timer agreed within 1.3 ps on run 11 (runs/run15_correlation.rst), so its
# hold margin covers only the estimates of the wires that it adds.
export ECO_HOLD_MARGIN          = 5
