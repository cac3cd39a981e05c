# ============================================================================
# synthesis.mk : synthesis and library settings of both levels
# ============================================================================

export PLATFORM               = asap7
ifeq ($(PROJECT_ROOT),)
export PROJECT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# ----------------------------------------------------------------------------
# Front end and hierarchy
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock full-adder map gives slow carry chains at 1 GHz, so adders are left
# to ABC, and Yosys's own ABC pass is skipped in favour of the flow's timed one.
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The first flavour gives the flops and clock buffers. SLVT must stay at most
# a quarter of the cells, which the floorplan check counts.
export ASAP7_USE_VT           = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)
# Typical is used only to write a level's typical timing view.
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS unconditionally, so this list is given on
# make's command line. DFFHQx4 has no scan twin, so every flop must map to
# DFFHQN to be swapped for SDFH.
FLOW_DONT_USE_CELLS           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
