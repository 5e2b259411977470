# Clock latency and slew by sink group, at one corner

set flow_dir [file dirname [file normalize [info script]]]
set layout_corners [list [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "tt"}]]
set start_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set corner [lindex $layout_corners 0]
set slew_limit 60.0

# Late arrival and slew of the rising edge at each pin of a group
proc report_sink_group {clock group pins} {
  global corner
  set latencies {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pins {
    lappend latencies [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {[llength $latencies] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock %s %s %s: %d pins, latency %.1f to %.1f ps (mean %.1f, spread %.1f), slew up to %.1f ps at %s" \
          $corner $clock $group [llength $pins] $low $high $mean [expr {$high - $low}] $worst_slew $worst_pin]
  return [list $low $high $worst_slew]
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]

set worst 0.0
foreach clock {clk_core clk_aon} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
      lappend registers $pin
    }
  }
  set range($clock) [report_sink_group $clock registers $registers]
  set worst [expr {max($worst, [lindex $range($clock) 2])}]
  set latches [all_registers -clock $clock -level_sensitive -clock_pins]
  if {[llength $latches] > 0} {
    set worst [expr {max($worst, [lindex [report_sink_group $clock latches $latches] 2])}]
  }
}
set sram_range [report_sink_group clk_core srams $sram_pins]
set worst [expr {max($worst, [lindex $sram_range 2])}]
set worst [expr {max($worst, [lindex [report_sink_group clk_core gates $gate_pins] 2])}]

puts [format "clock %s: worst sink slew %.1f ps, limit %.1f ps at the typical corner" $corner $worst $slew_limit]
report_clock_skew -corner $corner
report_clock_skew -corner $corner -hold
canary_pair_skew $corner

# The SRAMs must hang on the register tree, not on one of their own.
set sram_window 30.0
lassign $range(clk_core) register_low register_high
lassign $sram_range sram_low sram_high
if {$sram_low < $register_low - $sram_window || $sram_high > $register_high + $sram_window} {
  error [format "SRAM clock latency %.1f to %.1f ps lies outside the registers' %.1f to %.1f ps" \
           $sram_low $sram_high $register_low $register_high]
}
