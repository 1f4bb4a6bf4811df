# ==============================================================================
# config.mk : layout settings of the lane slice
# ==============================================================================

export DESIGN_NAME     = vlsq_slice
export DESIGN_NICKNAME = vlsq_slice
export PLATFORM        = asap7

LEVEL_DIR = $(PROJECT_ROOT)/flow/vlsq_slice
HOOKS     = $(PROJECT_ROOT)/flow/scripts

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(SLICE_FLOW_SDC)
export LEVEL_SDC           = $(SLICE_FLOW_SDC)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Sized for 62% of the core from the placed area of the report-order RTL
# (floorplan, 2.1)
export DIE_AREA  = 0 0 228.744 100.44
export CORE_AREA = 0.54 0.54 228.204 99.9

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL         = $(HOOKS)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/supply_pins.tcl

# Supply pin shapes along each M6 strap, each under an M7 pair of the top
export SUPPLY_PIN_SEGMENTS = 20

export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# M5 supply pairs, which the pin rows keep clear of. The offset puts a pair
# at the row ends beside each macro (floorplan, 2.5).
export STRAP_PITCH     = 5.4
export STRAP_M5_OFFSET = 3.95

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export PIN_LAYER_NS          = M5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS                   = 16
export SCAN_FIRST_STAGE_PATTERNS     = *meta_q*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Hold inside a block reads a few ps worse in flat timing than alone, and
# setup inside u_slice0 read 3 ps worse (-0.3 ps flat against +2.7 alone)
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export CTS_BUF_LIST             = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export PRE_CTS_TCL              = $(HOOKS)/cts_pre.tcl
export POST_CTS_TCL             = $(HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export SRAM_CLOCK_BUFFERS       = 1
export FAST_LAUNCH_PORTS        = vrf_ld_err
export SKIP_REPORT_METRICS      = 1
export ROUTING_LAYER_ADJUSTMENT = 0.25
