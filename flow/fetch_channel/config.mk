# ============================================================================
# config.mk : flow settings of the fetch_channel partition
# ============================================================================

include $(dir $(DESIGN_CONFIG))../common/synthesis.mk

export DESIGN_NAME            = fetch_channel
export DESIGN_NICKNAME        = fetch_channel

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_ROOT)/rtl/fetch_*.sv)) \
                                $(PROJECT_ROOT)/rtl/gray_fifo.sv \
                                $(PROJECT_ROOT)/rtl/reset_sync.sv \
                                $(PROJECT_ROOT)/rtl/sync_2ff.sv \
                                $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/fetch_channel.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# First synthesis at TRACKER_ENTRIES = 128: 2,339.6 um2 of cells with 4,429
# flops. Swapping the 4,381 flops outside synchronizers for SDFHx1 adds
# 0.0729 um2 each, 319.4 um2 in all, so 2,659.0 um2 at 58% needs 4,584 um2 of
# core: a square of 67.7 um, taken as 1,254 sites by 251 rows (57.9%). A
# margin of 1.08 um (four rows) on every side holds the pins clear of the grid.
export DIE_AREA               = 0 0 69.876 69.930
export CORE_AREA              = 1.080 1.080 68.796 68.850

export PDN_TCL                = $(PROJECT_ROOT)/flow/fetch_channel/pdn.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SCAN_CHAIN_ROOTS       = core_clk ch_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/fetch_channel/pins.tcl

export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.68

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there instead of by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/cts_setup.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Shift-mode hold at the inputs is repaired on the routed guides, then the
# electrical repair of global_route_post.tcl runs.
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/fetch_channel/input_hold.tcl
