# Global placement, scan chains, repair and detailed placement

# A run can start again from any saved step: PLACE_FROM names the first step.
set place_steps {global scan repair detail}
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set place_dir $build_dir/place
set first_step [expr {[info exists ::env(PLACE_FROM)] ? $::env(PLACE_FROM) : "global"}]
set first [lsearch -exact $place_steps $first_step]
if {$first < 0} {
  error "PLACE_FROM must be one of $place_steps"
}
if {$first == 0} {
  set start_db $build_dir/floorplan/floorplan.odb
} else {
  set start_db $place_dir/[lindex $place_steps [expr {$first - 1}]].odb
}

source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
file mkdir $place_dir

proc save_step {name} {
  global place_dir
  write_db $place_dir/$name.odb
  write_def $place_dir/$name.def
}

set_routing_layers -signal M2-M7 -clock M4-M7

# The scan enable gets its own tree after stitching, so placement must not
# buffer it before.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Timing-driven global placement
# The canary inputs are held from the start: the timing-driven placement
# buffers nets too, and on the release with the logic fixes it put two or
# three cells between a delay line and its canary, each of which widened
# that canary's window by up to 34 ps at SS.
canary_protect_inputs
if {$first <= 0} {
  global_placement -timing_driven -density $place_density
  save_step global
}

# Canaries and scan chains
# Each canary block is placed beside its main flop and held, then the chains
# are stitched in the order the placement gives, and the new latches and
# enable buffers are placed among the rest.
if {$first <= 1} {
  canary_place
  scan_stitch_chains
  scan_build_enable_tree
  set_dont_touch [get_cells scan_lockup_*]
  global_placement -incremental -timing_driven -density $place_density
  canary_report global
  save_step scan
}

# Spare cells and electrical repair
if {$first <= 2} {
  spare_insert
  revision_pair_place
  estimate_parasitics -placement
  repair_design
  canary_follow_main
  canary_drive_taps 50 40
  save_step repair
}

# Detailed placement
# The canary blocks stay FIRM for every later step.
if {$first <= 3} {
  detailed_placement
  improve_placement
  revision_pair_abut
  check_placement -verbose
  canary_report placed
  spare_report placed
  revision_pair_report placed
  save_step detail
}

source $flow_dir/check_supply.tcl

# Placed views
write_def $place_dir/gable_mcu.def
write_verilog -remove_cells [get_lib_cells */TAPCELL*] $place_dir/gable_mcu.v

# Reports
estimate_parasitics -placement
report_design_area
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -corner ss -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5
report_checks -corner ff -path_delay min -group_path_count 3
report_worst_slack -max
report_tns
