# Failing and near-failing setup endpoints of a saved stage at SS, one line each, for scripts/path_classes.py
# Environment: STAGE_DB, SDC, SPEF (optional, else placement estimates), SLACK_MAX_PS, PATH_TSV

set start_db $::env(STAGE_DB)
set layout_corners {ss}
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $sdc_file
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Endpoints whose worst path runs through a canary compare
# Their bound is the compare floor of constraints/flow_margins.sdc, so they form a class of their own.
set slack_max $::env(SLACK_MAX_PS)
set compare_pins [get_pins -quiet *u_canary_*.g_compare*.u_compare/Y]
set compare_ends {}
foreach path [find_timing_paths -path_delay max -through $compare_pins -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max] {
  dict set compare_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Every endpoint under the bound, worst path each
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open $::env(PATH_TSV) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set through ""
  if {[dict exists $compare_ends $end] && abs([dict get $compare_ends $end] - $slack) < 0.05} {
    set through compare
  }
  puts $out [format "%.1f\t%s\t%s\t%s" $slack $start $end $through]
}
close $out
puts [format "paths: %d endpoints under %.1f ps, worst %.1f ps" [llength $paths] $::env(SLACK_MAX_PS) \
  [expr {1e12 * [sta::worst_slack_cmd max]}]]
