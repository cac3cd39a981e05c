# ============================================================================
# config.mk : flow settings of the cfe_top level
# ============================================================================

include $(dir $(DESIGN_CONFIG))../common/synthesis.mk

export DESIGN_NAME            = cfe_top
export DESIGN_NICKNAME        = cfe_top
TOP_FLOW                     := $(PROJECT_ROOT)/flow/cfe_top

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition is read as its placed abstract from the partition flow. Point
# PARTITION_VIEWS elsewhere on the command line to use other views.
PARTITION_VIEWS              ?= $(PROJECT_ROOT)/build/fetch_channel/results/asap7/fetch_channel/base
ifeq ($(wildcard $(PARTITION_VIEWS)/fetch_channel.lef),)
$(error no fetch_channel abstract in $(PARTITION_VIEWS))
endif

SRAM_LEF                      = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SRAM_LIB                      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export ADDITIONAL_LEFS        = $(SRAM_LEF) $(PARTITION_VIEWS)/fetch_channel.lef
export ADDITIONAL_LIBS        = $(SRAM_LIB) $(PARTITION_VIEWS)/fetch_channel_slow.lib
export SLOW_LIB_FILES        += $(SRAM_LIB) $(PARTITION_VIEWS)/fetch_channel_slow.lib
export FAST_LIB_FILES        += $(SRAM_LIB) $(PARTITION_VIEWS)/fetch_channel_fast.lib
export GDS_ALLOW_EMPTY        = fakeram.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition comes from its Liberty view, so its RTL is left out: read with
# the rest, the blackbox would keep the module's parameter, which the view
# lacks.
PARTITION_RTL                 = $(wildcard $(PROJECT_ROOT)/rtl/fetch_*.sv) $(PROJECT_ROOT)/rtl/gray_fifo.sv
export VERILOG_FILES          = $(sort $(filter-out $(PARTITION_RTL),$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE              ?= $(PROJECT_ROOT)/constraints/cfe_top.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partition 63.40 x 63.45 um, eight in a row at a pitch of 75.17 um (gaps of
# 11.77 um): 589.6 um. Tile pair 0 stands flush with the east edge of
# partition 1 and pair 3 with the west edge of partition 6, so the predictor
# and map pairs (78.5 um each) reach 18.7 um beyond the row: the SRAM row is
# 626.9 um wide.
# Height: strip 3.24 + row halo 0.54 + partition 63.45 + logic band 40 +
# SRAM 84 = 191.2 um.
# A margin of 5% each way asks for 658.2 x 200.8 um of core, taken as
# 660.0 x 200.9 um (12,223 sites by 744 rows). The vertical margin goes to
# the logic band, which is 49.4 um. A 2.16 um ring gives an outline of
# 664.4 x 205.2 um (3.24 : 1).
export DIE_AREA               = 0 0 664.362 205.200
export CORE_AREA              = 2.160 2.160 662.202 203.040

# Rows stop one row pitch from a macro and two sites beside it.
export MACRO_ROWS_HALO_X      = 0.108
export MACRO_ROWS_HALO_Y      = 0.540

export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Port buffers are added after global placement and kept in the south strip.
export DONT_BUFFER_PORTS      = 1
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Cells that repair leaves in the strip under a partition must climb past it
# (about 67 um) to legalise, as the strip is fenced for port buffers. The
# limits are in um.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 80}

# Four chains of the top's own, on scan_in and scan_out bits 16 to 19, split
# over the core clock's flops by location, the last one also taking the APB
# bridge's. The roots are the outputs of the two root test muxes. Chains are
# stitched after global placement (global_place_post.tcl).
export SCAN_CHAIN_ROOTS       = u_core_clk_mux/* u_core_clk_mux/* u_core_clk_mux/* \
                                {u_core_clk_mux/* u_apb_clk_mux/*}
export SCAN_CHAIN_BITS        = 16 17 18 19

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there instead of by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
