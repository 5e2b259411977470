# SDC of one mode as the routed block is signed off

# All three corners are loaded, so that each port budget counts from a
# register whose clock arrival is nearest the mean at every corner.
set mode $::env(VIEW_MODE)
set view_corners {ss tt ff}
source [file join [file dirname [info script]] view_setup.tcl]

read_db $view_base.odb
foreach corner $view_corners {
  read_spef -corner $corner ${view_base}_[string toupper $corner].spef
}

# Propagated clocks, and port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
report_worst_slack -max
report_worst_slack -min

set sdc_view ${grade_base}_$mode.sdc
write_sdc -no_timestamp $sdc_view

# The writer ties each driving cell to the first corner's library, which a
# session at another corner lacks, so the cell is left to be found by name.
set handle [open $sdc_view]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set handle [open $sdc_view w]
puts -nonewline $handle $text
close $handle
puts "constraint view: [file tail $sdc_view] in $mode mode from [file tail $::env(VIEW_MODE_SDC)]"
