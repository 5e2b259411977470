# Liberty timing model of the routed block at one corner, in func mode

# Each corner is written in a session of its own, because with several
# corners loaded the fast model would take the slow corner's clock-to-output
# and hide hold misses at the top.
set corner [string tolower $::env(VIEW_CORNER)]
set tag [string toupper $corner]
set view_corners [list $corner]
source [file join [file dirname [info script]] view_setup.tcl]

read_db $view_base.odb
read_spef ${view_base}_$tag.spef

# Functional constraints without the port drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min

write_timing_model -corner $corner -library_name gable_mcu_$tag -cell_name $design ${grade_base}_$tag.lib
puts "timing view: [file tail ${grade_base}_$tag.lib] at $tag, func mode from [file tail $::env(VIEW_SDC)], [file size ${grade_base}_$tag.lib] bytes"
