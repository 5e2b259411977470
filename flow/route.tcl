# Global routing, timing repair on global routes and detailed routing

# A run can start again from the saved global routes: ROUTE_FROM=detail.
set route_steps {global detail}
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set route_dir $build_dir/route
set first_step [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "global"}]
set first [lsearch -exact $route_steps $first_step]
if {$first < 0} {
  error "ROUTE_FROM must be one of $route_steps"
}
set start_db [expr {$first == 0 ? "$build_dir/cts/cts.odb" : "$route_dir/global.odb"}]
set ::clock_tree_built 1

source $flow_dir/setup.tcl
file mkdir $route_dir
source $flow_dir/modes.tcl
source $flow_dir/route_repair.tcl
add_shift_mode

set block [ord::get_db_block]

# Signals on M2 to M7, M1 only for pin access. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep-out
# The floorplan blocks M1 to M7 over the southeast keep-out. Check that
# every layer still has its obstruction before any wire is laid.
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout_box xMin] && [$box yMin] <= [$keepout_box yMin]
      && [$box xMax] >= [$keepout_box xMax] && [$box yMax] >= [$keepout_box yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    error "keep-out has no routing obstruction on $layer"
  }
}
puts "route: keep-out blocked on [lsort -unique $blocked]"

proc report_timing_summary {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "route: %s setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps" $stage \
          [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
          [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Global routing
# The die uses about a quarter of its tracks, but the crossbar's muxes sit
# in a band of a few rows in the middle of the crossbar channel, and their
# selects and the traffic between the bank rows run east and west through
# it, where only M2, M4 and M6 are horizontal. With 0.45 off M2 and 0.25 off
# the upper layers, some 140 gcell edges there were short by 2 or 3 of about
# 20 tracks, all of them with tracks free. The horizontal layers are derated
# least: 0.2 on M2, which keeps room for the cells' pins, and 0.05 on M4
# and M6. M3 takes the pins' access, but at 0.35 one M3 edge in the pin
# channel of banks 2 and 3 was full, so it keeps 0.3. M5 and M7 keep 0.1
# for vias.
if {$first <= 0} {
  set_global_routing_layer_adjustment M2 0.20
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M5 0.10
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.10

  set congestion_file $route_dir/congestion.rpt
  file delete -force $congestion_file
  global_route -allow_congestion -verbose \
    -congestion_iterations 100 \
    -congestion_report_file $congestion_file

  estimate_parasitics -global_routing
  report_timing_summary global

  # Repair on global routes; the cells that move are routed again at the end.
  global_route -start_incremental
  repair_design
  canary_follow_main
  canary_drive_taps 50 40
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5
  canary_follow_main
  detailed_placement
  check_placement -verbose
  canary_report global-route
  global_route -end_incremental

  # The incremental route leaves the first route's congestion markers in
  # place, so the repaired placement is routed afresh. Without
  # -allow_congestion the router stops on any overflow that its iterations
  # leave, and that verdict is kept for the gate below. A layout with overflow
  # is routed again with it allowed, so that its reports can be read.
  file delete -force $congestion_file
  set overflow_file [open $route_dir/overflow.txt w]
  if {[catch {global_route -verbose -congestion_iterations 100 \
                -congestion_report_file $congestion_file} message]} {
    puts "route: global routing left overflow: $message"
    puts $overflow_file 1
    global_route -allow_congestion -verbose \
      -congestion_iterations 100 \
      -congestion_report_file $congestion_file
  } else {
    puts $overflow_file 0
  }
  close $overflow_file

  estimate_parasitics -global_routing
  report_design_area
  report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout}
  report_checks -corner ff -path_delay min -group_path_count 3
  report_timing_summary repaired

  write_db $route_dir/global.odb
  write_def $route_dir/global.def
}

# Gate for detailed routing
# Detailed routing is only worth its time when global routing left no
# overflow and setup is close. Otherwise the run stops here with the
# congestion report and the paths above. ROUTE_OVERFLOW_LIMIT and
# ROUTE_SETUP_FLOOR widen the gate for a trial run. The congestion report
# also lists gcells whose tracks over all layers are full while no layer
# overflows, so it is counted for the record only.
if {![file exists $route_dir/overflow.txt]} {
  error "no verdict of the global route in $route_dir/overflow.txt"
}
set verdict [open $route_dir/overflow.txt]
set overflow [string trim [read $verdict]]
close $verdict
if {$overflow ni {0 1}} {
  error "unreadable verdict of the global route: $overflow"
}
if {[file exists $route_dir/congestion.rpt]} {
  set report [open $route_dir/congestion.rpt]
  set full [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "route: $full gcells full over all layers in the congestion report"
}
set overflow_limit [env_or ROUTE_OVERFLOW_LIMIT 0]
set setup_floor [env_or ROUTE_SETUP_FLOOR -20.0]
estimate_parasitics -global_routing
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "route: overflow %s, setup WNS %.2f ps (floor %.1f ps)" [expr {$overflow ? "left" : "none"}] $setup_slack $setup_floor]
if {$overflow > $overflow_limit || $setup_slack < $setup_floor} {
  error "global route is not ready for detailed routing: see $route_dir/congestion.rpt and the paths above"
}

# Detailed routing
file delete -force $route_dir/drc.rpt
set_thread_count [env_or DETAIL_ROUTE_THREADS 4]
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
set violations [llength [route_violations $route_dir/drc.rpt]]
puts "route: $violations violations left by the router"
if {$violations > 0} {
  file copy -force $route_dir/drc.rpt $route_dir/drc_router.rpt
  set violations [route_repair $route_dir/drc.rpt 2 50]
  puts "route: $violations violations left after the repair"
}
set_thread_count [env_or LAYOUT_THREADS 4]
spare_report routed

write_db $route_dir/route.odb
write_def $route_dir/route.def

# Extracted timing
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/gable_mcu.spef
read_spef $route_dir/gable_mcu.spef
report_design_area
report_clock_skew
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -corner ff -path_delay min -group_path_count 3
report_timing_summary routed
