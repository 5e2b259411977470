# Slews and QN loads of the canary flops at SS, which set the deck of canary_tau.py

source [file join [file dirname [info script]] .. scripts load_layout.tcl]

proc summary {name values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "pins: %-9s %3d flops, min %5.2f, median %5.2f, 90%% below %5.2f, max %5.2f" $name $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.9 * $count)}]] \
    [lindex $sorted end]]
}

set canaries [get_cells -hierarchical *u_canary_*canary_q*]
if {[llength $canaries] == 0} {
  puts "FAIL pins: no canary flops in the layout"
  exit 1
}

set masters [dict create]
set slews [dict create clock {} data {}]
set loads {}
foreach canary $canaries {
  dict incr masters [get_property $canary ref_name]
  foreach {kind name} {clock CLK data D} {
    set pin [get_pins -of_objects $canary -filter "lib_pin_name == $name"]
    dict lappend slews $kind [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }

  # Total capacitance on QN, the larger of the range that the report gives
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects $canary -filter "lib_pin_name == QN"]]]
  sta::redirect_string_begin
  report_net -digits 3 $net
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    puts "FAIL pins: no capacitance for $net"
    exit 1
  }
  lappend loads [expr {$high eq "" ? $low : $high}]
}

dict for {master count} $masters {
  puts "pins: $count canary flops of $master"
}
summary "CLK slew" [dict get $slews clock]
summary "D slew" [dict get $slews data]
summary "QN load" $loads
puts "pins: slews in ps, the slower of rise and fall, loads in fF"
