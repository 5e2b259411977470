# Timing ECO on the routed database

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set start_db $build_dir/route/route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
add_shift_mode

set eco_dir $build_dir/eco
file mkdir $eco_dir
set_routing_layers -signal M2-M7 -clock M4-M7

# Extracted parasitics of the routed database
read_spef $build_dir/route/gable_mcu.spef

proc report_eco_timing {stage} {
  puts [format "eco: %s setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps" $stage \
          [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
          [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_eco_timing routed

# Repairs
# Cells that stand before the repair are locked, so that detailed placement
# moves only the new and resized ones.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0
canary_follow_main

set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Routing of the touched nets
file delete -force $eco_dir/drc.rpt
set_thread_count [env_or DETAIL_ROUTE_THREADS 4]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
set_thread_count [env_or LAYOUT_THREADS 4]
set violations 0
if {[file exists $eco_dir/drc.rpt]} {
  set report [open $eco_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations violations left by the router"

# Fill and views
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/gable_mcu.spef
read_spef $eco_dir/gable_mcu.spef
report_checks -corner ss -path_delay max -group_path_count 3
report_checks -corner ff -path_delay min -group_path_count 3
report_eco_timing extracted
