# Canary windows at every delay-line setting, at SS and FF

source [file join [file dirname [info script]] load_layout.tcl]

set window_min_ps 0.0
set window_max_ps 250.0
set spread_max_ps 40.0
set groups {alu mem_result_q branch u_fetch.fetch_pc_q mul mul_result_q load wbreg_value_q}
set table_path [expr {[info exists ::env(CHECK_TABLE)] ? $::env(CHECK_TABLE) : "canary_windows.tsv"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL window: $message"
  incr failures
}

# Canary and main flop D pins
set canaries {}
foreach core {0 1} {
  foreach {group main_name} $groups {
    set cells [get_cells "core\\\[$core\\\].u_core.u_canary_$group.canary_q*"]
    if {[llength $cells] == 0} {
      fail "core $core has no canary flops in group $group"
    }
    foreach canary $cells {
      set name [get_full_name $canary]
      regexp {canary_q\[(\d+)\]} $name -> bit
      set main [get_cells "core\\\[$core\\\].u_core.$main_name\\\[$bit\\\]*"]
      if {[llength $main] != 1} {
        fail "$name has [llength $main] main flops"
        continue
      }
      lappend canaries [list "core$core.$group\[$bit\]" \
                          [get_pins -of_objects $canary -filter "name == D"] \
                          [get_pins -of_objects $main -filter "name == D"]]
    }
  }
}
puts "window: [llength $canaries] canaries"

# The setting is the controller's window register. Its flops give QN, so each bit is held
# at its inverse there, and the value is read back on the delay lines' setting nets.
set setting_pins {}
foreach bit {0 1 2} {
  set flop [get_cells "u_eru.u_controller.window\\\[$bit\\\]*"]
  if {[llength $flop] != 1} {
    fail "[llength $flop] flops for window bit $bit"
  }
  lappend setting_pins [get_pins -of_objects $flop -filter "direction == output"]
}
if {$failures} {
  puts "FAIL window: $failures faults before timing"
  exit 1
}

# The canary D pins have no setup check in the constraints. Take the exceptions off in this
# session only, so that the late arrivals at those pins can be read.
unset_path_exceptions -setup -to [get_pins -of_objects [get_cells *u_canary_*.canary_q*] -filter "name == D"]

# Latest arrival of one data edge at a D pin less its clock arrival, over every
# path group (the reset input is one of its own). The delay line keeps the
# edge's direction and hangs on the main flop's D net, so for each edge the
# difference of the two pins is the window that edge sees.
proc arrival_ps {corner pin edge} {
  set latest ""
  foreach path [find_timing_paths -corner $corner -path_delay max -${edge}_to $pin] {
    set time [expr {([$path data_arrival_time] - [$path target_clk_delay]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# The delay line's inputs that take each setting bit directly
array set setting_loads {
  0 {u_select0_n/A u_mux1_0/B2 u_mux1_1/B2 u_mux1_2/B2 u_mux1_3/B2}
  1 {u_select1_n/A u_mux2_0/A2 u_mux2_1/A2}
  2 {u_select2_n/A u_select2_high/A}
}

# Setting paths
# The setting and the delay line's enable (the domain reset) are held while a
# window is measured, so a path that changes them carries no window edge. The
# case analysis below does not stop the timer from launching such paths, and
# where those nets are slow (up to 1,303 ps at SS to one canary of the compact
# outline) they would set the latest arrival at a canary.
set static_loads [concat $setting_loads(0) $setting_loads(1) $setting_loads(2) u_select2_low/B u_select2_high/B]
set static_inputs [get_pins [lmap load $static_loads {string cat "*.u_delay_line." $load}]]
if {[llength $static_inputs] != [llength $static_loads] * [llength $canaries]} {
  fail "[llength $static_inputs] setting and enable inputs for [llength $canaries] canaries"
}
set_false_path -through $static_inputs

set table [open $table_path w]
puts $table "corner\tsetting\tcanary\tedge\twindow_ps"
foreach corner {ss ff} {
  foreach canary $canaries {
    set main_d [lindex $canary 2]
    foreach edge {rise fall} {
      dict set main_arrival $corner $main_d $edge [arrival_ps $corner $main_d $edge]
    }
  }
}
foreach setting {0 1 2 3 4 5 6 7} {
  foreach bit {0 1 2} pin $setting_pins {
    set_case_analysis [expr {1 - (($setting >> $bit) & 1)}] $pin
  }
  # Each setting bit is read at every delay-line cell input that takes it. The
  # cells are dont_touch and keep their names, while repair may rebuffer the
  # setting nets and leave a port's net name on the other polarity.
  foreach bit {0 1 2} {
    set expected [expr {($setting >> $bit) & 1}]
    set pins [get_pins -quiet [lmap load $setting_loads($bit) {string cat "*.u_delay_line." $load}]]
    if {[llength $pins] != [llength $setting_loads($bit)] * [llength $canaries]} {
      fail "[llength $pins] delay-line inputs of setting bit $bit for [llength $canaries] canaries"
    }
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] ne $expected} {
        fail "setting $setting does not reach [get_full_name $pin]"
      }
    }
  }

  foreach corner {ss ff} {
    set least 1e9
    set most -1e9
    foreach canary $canaries {
      lassign $canary name canary_d main_d
      foreach edge {rise fall} {
        set canary_time [arrival_ps $corner $canary_d $edge]
        set main_time [dict get $main_arrival $corner $main_d $edge]
        if {$canary_time eq "" || $main_time eq ""} {
          fail "$name has no timed $edge path at setting $setting, $corner"
          continue
        }
        set window [expr {$canary_time - $main_time}]
        puts $table [format "%s\t%d\t%s\t%s\t%.1f" $corner $setting $name $edge $window]
        if {$window < $least} { set least $window; set least_name "$name $edge" }
        if {$window > $most} { set most $window; set most_name "$name $edge" }
      }
    }
    puts [format "window: %s setting %d  %6.1f ps (%s) to %6.1f ps (%s)" $corner $setting $least $least_name $most $most_name]
    if {$least < $window_min_ps} {
      fail [format "%s setting %d: %s window %.1f ps, below %.0f ps" $corner $setting $least_name $least $window_min_ps]
    }
    if {$most > $window_max_ps} {
      fail [format "%s setting %d: %s window %.1f ps, above %.0f ps" $corner $setting $most_name $most $window_max_ps]
    }
    if {$most - $least > $spread_max_ps} {
      fail [format "%s setting %d: windows spread over %.1f ps, limit %.0f ps" $corner $setting [expr {$most - $least}] $spread_max_ps]
    }
  }
}
close $table
puts "window: every canary's window is in $table_path"

if {$failures} {
  puts "FAIL window: $failures faults"
  exit 1
}
puts "PASS window: every window of either edge within $window_min_ps to $window_max_ps ps and within $spread_max_ps ps of the others at each setting"
