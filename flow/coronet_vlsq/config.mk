# ==============================================================================
# config.mk : layout settings of the assembled block
# ==============================================================================

export DESIGN_NAME     = coronet_vlsq
export DESIGN_NICKNAME = coronet_vlsq
export PLATFORM        = asap7

LEVEL_DIR = $(PROJECT_ROOT)/flow/coronet_vlsq
HOOKS     = $(PROJECT_ROOT)/flow/scripts

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_FLOW_SDC)
export LEVEL_SDC           = $(TOP_FLOW_SDC)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The slice is a hardened block with its abstract and one timing view a corner
TABLE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TABLE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(TABLE_LEF) $(SLICE_ABSTRACT)/vlsq_slice.lef
export ADDITIONAL_LIBS = $(TABLE_LIB) $(SLICE_ABSTRACT)/vlsq_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(SLICE_ABSTRACT)/vlsq_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(SLICE_ABSTRACT)/vlsq_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(BUILD_ROOT)/vlsq_slice/layout/final.gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Band, slices, channels and centre as in the floorplan, 3.1
export DIE_AREA  = 0 0 1073.088 131.76
export CORE_AREA = 0.54 0.54 1072.548 131.22

# Slices west to east: lower left corners (um) and orientations
export SLICE_ORIGINS = 6.048 242.784 601.536 838.272
export SLICE_Y       = 4.32
export SLICE_ORIENTS = R0 R0 MY MY

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL         = $(HOOKS)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# M5 supply pairs, which the pin rows keep clear of
export STRAP_PITCH     = 10.8
export STRAP_M5_OFFSET = 5.4

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PIN_LAYER_NS          = M5
export PIN_LAYER_EW          = M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS                   = 8
export SCAN_GROUP_BY_CLOCK           = 1
export SCAN_FIRST_STAGE_PATTERNS     = *meta_q*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(LEVEL_DIR)/south_band.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10

# Two port buffers of scan_out reached 350 ps of slew at SS after routing,
# against the library's 320 ps, so repair aims 20% below the limit
export SLEW_MARGIN            = 20
export POST_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export CTS_BUF_LIST             = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R

# Leaves of 32 registers spread over 26 um gave 73.6 ps of clock-pin slew
# at TT, where sign-off allows 60 ps
export CTS_CLUSTER_SIZE         = 20
export CTS_CLUSTER_DIAMETER     = 18

# Both clock pins of a descriptor table macro take 50 fF, as much as 80
# registers. Hung on a leaf of 20 registers they saw 90.7 ps of slew at TT,
# so each macro gets a buffer of the leaf's size of its own.
export SRAM_CLOCK_BUFFERS       = 1
export PRE_CTS_TCL              = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL             = $(LEVEL_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export SKIP_REPORT_METRICS      = 1
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Band under the slices closed to through wires, then the router's own
# settings, which the tool include names in GLOBAL_ROUTE_HOOK
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis on the top's straps
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
