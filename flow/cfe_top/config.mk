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
export TYPICAL_LIB_FILES     += $(SRAM_LIB) $(PARTITION_VIEWS)/fetch_channel_typical.lib
export GDS_ALLOW_EMPTY        = fakeram.*
# The routed partition's layout goes into the top's GDS.
PARTITION_GDS                ?= $(PROJECT_ROOT)/build/fetch_channel_be/results/asap7/fetch_channel/base/6_final.gds
export ADDITIONAL_GDS         = $(wildcard $(PARTITION_GDS))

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

# Partition 69.876 x 69.930 um, eight in a row at a pitch of 81.648 um (the
# largest multiple of the 0.432 um x grid that leaves at most 12 um between
# partitions, so gaps of 11.772 um): 641.412 um. The SRAM row needs less:
# six pairs of 78.5 um (two 33.25 um SRAMs and a 12 um pin channel) and five
# 0.216 um backs, 472.1 um, so the predictor and map pairs stand flush with
# the row's ends and no SRAM reaches beyond the partitions.
# Height: strip 2.70 (10 rows) + halo 2.16 + partition 69.93 + logic band
# 40 + SRAM 84 = 198.79 um.
# A margin of 5% each way asks for 673.48 x 208.73 um of core, taken as
# 673.488 x 209.520 um (12,472 sites by 776 rows), the height at which the
# SRAM row, on the 2.16 um step, stands 0.24 um under the core's north edge.
# The vertical margin goes to the logic band, which is 50.49 um between the
# partitions and the SRAMs. A 2.16 um ring gives an outline of
# 677.808 x 213.840 um (3.17 : 1).
export DIE_AREA               = 0 0 677.808 213.840
export CORE_AREA              = 2.160 2.160 675.648 211.680

# Rows stop 2 um from every macro, which keeps standard cells off the
# macros' edge pins and the partitions' boundary wiring.
export MACRO_ROWS_HALO_X      = 2.0
export MACRO_ROWS_HALO_Y      = 2.0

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
# (about 74 um) to legalise, as the strip is fenced for port buffers. The
# limits are in um.
export LEGALIZE_DISPLACEMENT  = 100 80
export DETAIL_PLACEMENT_ARGS  = -max_displacement {$(LEGALIZE_DISPLACEMENT)}

# Setup repair on the legal placement, ahead of the clock tree
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/detail_place_post.tcl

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

# Trunks, spines and regional clock gates are placed ahead of the tree
# builder, which grows only the regional trees (clock_tree.tcl). Macro and
# test clock taps follow the tree (macro_clocks.tcl, channel_clocks.tcl).
# The trunk alone is SLVT: it sets most of the insertion, and the top's
# SLVT share is at its limit.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree.tcl
export CLOCK_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_SPAN_UM    = 90
export CLOCK_GATES_AT         = leaf
export CLOCK_GATE_SPLIT_Y_UM  = 76.95 127.44
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_SL
export CLOCK_GAP_COPIES       = 1
export CLOCK_TRUNK_Y_UM       = 102.06
export CHANNEL_SPINE_Y_UM     = 84.24 87.48
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export TAP_REACH_UM           = 40
export PARTITION_TAP_REACH_UM = 70
# Regional roots still more than ROOT_BALANCE_PS from the core mean after
# their taps get up to ROOT_BALANCE_BUFFERS clock buffers in front of their
# gate (macro_clocks.tcl): the small gated trees landed up to 70 ps early
# (run top-route-d, hierarchy skew 121.3 ps). One buffer there adds some
# 50 ps at the slow corner (run top-cts-i).
export ROOT_BALANCE_BUFFER    = BUFx4f_ASAP7_75t_L
export ROOT_BALANCE_PS        = 30
export ROOT_BALANCE_DELAY_PS  = 50
export ROOT_BALANCE_BUFFERS   = 2
# 1 judges each root by the registers behind the gates on its tree as well
# (trial top-cts-k: tree-stage skew 158.8 to 135.2 ps, not yet routed)
export ROOT_BALANCE_THROUGH_GATES ?= 0
# 1 measures every root of a balance round before the round edits any
# (trial top-cts-l)
export ROOT_BALANCE_MEASURE_FIRST ?= 0
# Buffer of each gap gate's scan enable, at the gap's head (clock_tree.tcl)
export GAP_ENABLE_BUFFER      = BUFx4f_ASAP7_75t_L
export CHANNEL_DELAY_STAGE_PS = 16
export CHANNEL_REGISTER_OFFSET_PS = -68
export CHANNEL_RATE_ACK_OFFSET_PS = -20
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# The last electrical repair runs on the global routes, and the routed scan
# nets came out up to 38% over the slew limit and one net 3% over its
# capacitance limit (run top-signoff-d), so that repair aims below both.
export GRT_SLEW_MARGIN        = 20
export GRT_CAP_MARGIN         = 10

# Timing repair on the routed guides can leave high-fanout nets over the slew
# limit, so the electrical repair runs once more after it.
# Horizontal capacity ends at the partitions, whose obstructions reach M6,
# so the port buffer strip and the gaps carry every east-west detour. The
# first global route kept about 2,500 overflowing cells there after 15 of its
# 30 rip-up rounds, at two minutes a round, so it stops after 10 and leaves
# the rest to detailed routing.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/global_route_pre.tcl
# The stock timing repair on the routed guides took over 10 minutes on setup
# (84 endpoints left, the worst a scan input that it cannot reach) and then
# met 4,843 hold endpoints, about a hundred buffers a minute (run top-grt-d),
# so the stage repairs hold alone in POST_GLOBAL_ROUTE_TCL, then slew and
# capacitance once more.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route_post.tcl
export GRT_HOLD_MAX_BUFFER_PERCENT = 3

# The clock muxes select a clock ahead of the ports' reference pins, where
# the stock metrics' report_checks -from does not end.
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW)/final_rc.tcl

# ----------------------------------------------------------------------------
# Repair round on the routed top (make eco-cfe_top, flow/cfe_top/eco.tcl)
# ----------------------------------------------------------------------------

# The round times the top in one of its sign-off modes, at the slow and the
# fast corner, on wires extracted with sign-off's via resistances (ohms).
export ECO_MODE               = high
export ECO_CUT_OHMS           = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# Margins in percent (slew, capacitance) and ps (setup, hold)
export ECO_SLEW_MARGIN        = 10
export ECO_CAP_MARGIN         = 10
# The setup margin covers what the changed nets lose from their placement
# estimates to their routes: with 3 ps, the round read the reset's fan-out
# into u_regs/tile_count at +5.9 ps and sign-off at -7.8 ps once routed (run
# top-signoff-i).
export ECO_SETUP_MARGIN       = 20
# The hold margin covers the same for the clock nets that the round's clock
# edits make: with 5 ps, a scan path between two scorer registers that the
# round read at +5.0 ps missed by 5.7 ps at FF once routed (run
# top-signoff-j).
export ECO_HOLD_MARGIN        = 15
export ECO_MAX_BUFFER_PERCENT = 10
# Setup slack in ps below which the hold repair adds no buffer on a path
export ECO_HOLD_SETUP_MARGIN  = 0
# 1: slew and capacitance are repaired again after the timing repairs
export ECO_SECOND_DESIGN_REPAIR = 1
# Modes whose hold a session of its own repairs after the round's session
# (flow/cfe_top/eco_hold.tcl), with its margin in ps: the flow and the round
# time mode high, and mode low alone times each switch's lo_enable register
# into its rate_ack register (run top-signoff-i: -52.8 ps at SS). A session
# in shift, whose setup is loose, put a hold buffer on the core reset
# synchronizer's output for an endpoint at +6.6 ps, and setup in high then
# missed by 18.1 ps on the reset's fan-out (run top-signoff-j).
export ECO_HOLD_MODES        ?= low
export ECO_HOLD_MODE_MARGIN   = 10
# Delay stages (MACRO_CLOCK_BUFFER) that the round adds in front of each
# switch's source-clock registers, and the reach in um beyond which a leaf's
# register clock loads get a buffer of their own (eco.tcl)
export ECO_SWITCH_SOURCE_STAGES = 2
export ECO_CLOCK_LEAF_UM      = 60
# Clock nets whose register loads go behind a further delay stage, and
# cells given another master (instance and master pairs); the third round
# names them (Makefile, ECO3_ARGS). ECO_NAME prefixes the names of the
# round's clock buffers, which differ from round to round.
export ECO_CLOCK_DELAY_NETS  ?=
# Clock net, reach in um and target clock net: the register loads of the
# net beyond the reach move onto the target net (eco_clock_join)
export ECO_CLOCK_JOIN        ?=
export ECO_RESIZE            ?=
export ECO_NAME              ?= eco
# incremental: only the nets that the round changes are routed again, the
# others keep their wires; full: every signal wire is removed and the top is
# routed again (eco.tcl)
export ECO_ROUTE             ?= incremental
