# Setup at SS and hold at FF of a saved stage, in one mode
# Environment: STAGE_DB (saved database), SDC (the mode's constraints), MODE

set start_db $::env(STAGE_DB)
source [file dirname [file normalize [info script]]]/setup.tcl

if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
estimate_parasitics -placement

# Worst paths
report_checks -corner ss -path_delay max -group_path_count 3 -fields {fanout}
report_checks -corner ff -path_delay min -group_path_count 3

# Mode summary
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
puts [format "mode %s: setup WNS %.1f ps TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
  $::env(MODE) [expr {1e12 * $setup_slack}] [expr {1e12 * $setup_tns}] [expr {1e12 * $hold_slack}]]
