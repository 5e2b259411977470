# Check of the tap buffering's slack rule on the placed layout
#
# canary_buffer_taps may put a buffer in front of a main flop's D net only
# where that flop's setup slack at SS is at least the margin. This check hands
# it main-flop D pins on both sides of a margin and reads the result back from
# the database: every pin under the margin must keep its own driver, and every
# pin at or over it must be driven by a new buffer. It reads the slacks itself,
# in ps from the timer's stated time unit, and fails unless both sides hold at
# least one pin with positive slack, so that it cannot pass on an empty side.
#
# CANARY_TCL names the canary script under test (flow/canary.tcl by default),
# so that a copy with a known defect can be shown to fail here.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set start_db $build_dir/place/detail.odb
source $flow_dir/setup.tcl
set canary_script [expr {[info exists ::env(CANARY_TCL)] ? $::env(CANARY_TCL) : "$flow_dir/canary.tcl"}]
source $canary_script
estimate_parasitics -placement

proc check_fail {text} {
  puts "FAIL canary taps: $text"
  exit 1
}

# The timer's time unit must be the ps that this check reads.
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
  check_fail "the timer's time unit is [sta::unit_scale time] s, not 1 ps"
}

# The margin that every stage of the flow gives canary_drive_taps
set margin ""
foreach stage {place cts route} {
  set text [read [open $flow_dir/$stage.tcl]]
  if {![regexp {\n\s*canary_drive_taps\s+\S+\s+(\S+)} $text -> stage_margin]} {
    check_fail "no canary_drive_taps call in flow/$stage.tcl"
  }
  if {$margin ne "" && $stage_margin != $margin} {
    check_fail "flow/$stage.tcl buffers at $stage_margin ps, another stage at $margin ps"
  }
  set margin $stage_margin
}
set margin [expr {double($margin)}]
set sample 6

# Main-flop D pins by setup slack at SS
set under {}
set over {}
foreach pair [canary_pairs] {
  set pin [get_pins -of_objects [dict get $pair main_cell] -filter "name == D"]
  set slack [get_property $pin slack_max]
  if {$slack > 0 && $slack < $margin} {
    lappend under [list $slack $pin]
  } elseif {$slack >= $margin} {
    lappend over [list $slack $pin]
  }
}
# With no positive slack under the flow's margin at this layout, the margin
# moves to the median of the positive slacks, so that both sides hold pins.
if {[llength $under] == 0} {
  set all [lsort -real -index 0 $over]
  set margin [lindex $all [expr {[llength $all] / 2}] 0]
  set under [lrange $all 0 [expr {[llength $all] / 2 - 1}]]
  set over [lrange $all [expr {[llength $all] / 2}] end]
  puts [format "canary taps: no positive slack under 40 ps, margin moved to the median %.1f ps" $margin]
}
# The pins nearest the margin on each side
set under [lrange [lsort -real -decreasing -index 0 $under] 0 [expr {$sample - 1}]]
set over [lrange [lsort -real -index 0 $over] 0 [expr {$sample - 1}]]
if {[llength $under] == 0 || [llength $over] == 0} {
  check_fail "[llength $under] pins under and [llength $over] over the margin: nothing to check"
}

# Driver of each pin's net before the call
set pins {}
set before {}
foreach item [concat $under $over] {
  set pin [lindex $item 1]
  lappend pins $pin
  dict set before [get_full_name $pin] [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

canary_buffer_taps $pins $margin

set failed 0
foreach {side items} [list under $under over $over] {
  foreach item $items {
    lassign $item slack pin
    set name [get_full_name $pin]
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    set buffered [expr {[string match canary_tap_buffer* [get_full_name $driver]]
                        && [get_full_name $driver_pin] ne [dict get $before $name]}]
    set verdict ok
    if {$side eq "under" && $buffered} {
      set verdict "FAIL buffered under the margin"
      set failed 1
    } elseif {$side eq "over" && !$buffered} {
      set verdict "FAIL not buffered at or over the margin"
      set failed 1
    }
    puts [format "canary taps: %-5s slack %6.1f ps %s driver %s: %s" $side $slack $name [get_property $driver ref_name] $verdict]
  }
}
if {$failed} {
  check_fail [format "buffering disagrees with the %.1f ps margin (script %s)" $margin $canary_script]
}
puts [format "PASS canary taps: %d pins under the %.1f ps margin kept their drivers, %d at or over it were buffered (script %s)" \
        [llength $under] $margin [llength $over] $canary_script]
