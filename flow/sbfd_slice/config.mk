# ============================================================================
# config.mk : flow settings of the slice level
# ============================================================================
SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT     := $(abspath $(SLICE_FLOW_DIR)/../..)

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME            = sbfd_slice
export DESIGN_NICKNAME        = sbfd_slice
export PLATFORM               = asap7

export VERILOG_FILES          = $(sort $(wildcard $(SLICE_ROOT)/rtl/*.sv))
export SDC_FILE               = $(SLICE_ROOT)/constraints/sbfd_slice/func.sdc
export SLICE_SDC              = $(SDC_FILE)
export SLICE_FLOW             = $(SLICE_ROOT)/flow/sbfd_slice

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT comes first, so taps, ties and clock buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LAYER_PARASITICS_FILE  = $(SLICE_FLOW)/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================
# The core is sized for 62% once the scan swap, taps and placement repair
# are in. The clock tree and hold repair add about 1.5 points more by the
# final layout, so the growth allowed at placement is set to land both
# within a point of the target.
export SLICE_WIDTH            = 235.0
export SLICE_UTILIZATION      = 62
export SLICE_PLACE_GROWTH     = 1.075
export SLICE_SRAM_CHANNEL     = 14.04

export PRE_FLOORPLAN_TCL      = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(SLICE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS         = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(SLICE_FLOW)/macros.tcl
export PDN_TCL                = $(SLICE_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY                 = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SLICE_FLOW)/pins.tcl
export POST_RESIZE_TCL               = $(SLICE_FLOW)/place_repair.tcl
export TNS_END_PERCENT               = 100

# ============================================================================
# Clock tree and repair
# ============================================================================
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_finish.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SLICE_SRAM_ADVANCE     = 75
# Inputs count their budgets from the register nearest the clock's mean
# arrival, which routing moves: at 10 ps, scan_in[1] into a late leaf read
# -0.7 ps of hold at FF at sign-off.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Reports
# ============================================================================
export SKIP_REPORT_METRICS    = 1
