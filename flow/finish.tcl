# Fill, supply connections and the final views

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(FINAL_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
add_shift_mode

set final_dir $build_dir/final
file mkdir $final_dir

# Fill
# Filler cells only: decap cells placed after routing can break spacing to
# the wires beside them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views
canary_hold PLACED
canary_report final
spare_report final
revision_pair_report final
write_db $final_dir/gable_mcu.odb
write_def $final_dir/gable_mcu.def
# Taps and fillers have no timing view, so they are named by master.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/gable_mcu.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/gable_mcu.spef
read_spef $final_dir/gable_mcu.spef

# Reports
report_design_area
report_clock_skew
report_checks -corner ss -path_delay max -group_path_count 3
report_checks -corner ff -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
