# ============================================================================
# pdn.tcl : power grid of cfe_top, M1 rails to M9 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 cover the whole die and carry the supply pins. M5 straps stand
# at half the M6 pitch, since the scorer's dense cluster dropped 2.0% on VSS
# with both at 10.8 um (run top-signoff-a). M5 and M6 start
# 1.0 um above the core edge, so that one pair of each lies in the port buffer
# strip under the partitions and ties its rails to the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4   -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6  -offset 4.0

# Vias above M5 at the cut pitches that the DRC deck accepts: the tool's own
# arrays stand 34 nm apart on V6 (45 nm needed), and V8 needs 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition brings its supply out as M6 straps. The core grid's M7 straps
# run on over it and are joined to them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fetch_channel \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM's supply pins are M4 rails across its full width. M5 straps cross
# them every 5.4 um and meet the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
