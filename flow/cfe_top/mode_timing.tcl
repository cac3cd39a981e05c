# ============================================================================
# mode_timing.tcl : placed setup timing of cfe_top in one mode
# ============================================================================

# openroad -exit flow/cfe_top/mode_timing.tcl, with TIMING_ODB, TIMING_LIBS,
# TIMING_SDC and SIGNOFF_MODE (high, low or shift) in the environment.

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Per path group
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
