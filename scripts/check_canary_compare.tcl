# Setup slack of the canary compare paths at SS

source [file join [file dirname [info script]] load_layout.tcl]

set floor_ps 403.0
set groups {alu mem_result_q branch u_fetch.fetch_pc_q mul mul_result_q load wbreg_value_q}
set failures 0

# First gate after a flop, through any repair buffers and inverters
proc compare_pins {flop} {
  set pins {}
  set nets [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      # The scan path to the next flop is no part of the compare.
      if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
        continue
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next_nets {*}[get_nets -of_objects $outputs]
      } else {
        lappend pins {*}$outputs
      }
    }
    set nets $next_nets
  }
  return $pins
}

proc worst_path {args} {
  return [lindex [find_timing_paths -corner ss -path_delay max -sort_by_slack {*}$args] 0]
}

foreach core {0 1} {
  set worst ""
  set worst_slack 1e9
  set lines {}
  foreach {group main_name} $groups {
    set canaries [get_cells "core\\\[$core\\\].u_core.u_canary_$group.canary_q*"]
    if {[llength $canaries] == 0} {
      puts "FAIL compare: core $core has no canary flops in group $group"
      incr failures
      continue
    }
    set group_worst 1e9
    set untimed 0
    foreach canary $canaries {
      set name [get_full_name $canary]
      if {![regexp {canary_q\[(\d+)\]} $name -> bit]} {
        puts "FAIL compare: cannot read the bit of $name"
        incr failures
        continue
      }
      set main [get_cells "core\\\[$core\\\].u_core.$main_name\\\[$bit\\\]*"]
      if {[llength $main] != 1} {
        puts "FAIL compare: [llength $main] main flops for $name"
        incr failures
        continue
      }
      set through [compare_pins $canary]
      if {[llength $through] == 0} {
        puts "FAIL compare: $name drives no compare gate"
        incr failures
        continue
      }
      foreach start [list $canary $main] {
        set path [worst_path -from $start -through $through]
        if {$path eq "" || [get_property $path slack] eq "INF"} {
          incr untimed
          continue
        }
        set slack [get_property $path slack]
        if {$slack < $group_worst} {
          set group_worst $slack
        }
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst $path
        }
      }
    }
    if {$untimed} {
      puts "FAIL compare: core $core group $group has $untimed untimed compare paths"
      incr failures
    }
    puts [format "compare: core %d group %-6s %3d canaries, worst slack %7.1f ps" $core $group [llength $canaries] $group_worst]
  }

  if {$worst eq ""} {
    puts "FAIL compare: core $core has no timed compare path"
    incr failures
    continue
  }
  set start_pin [get_full_name [get_property $worst startpoint]]
  set end_pin [get_full_name [get_property $worst endpoint]]
  puts [format "compare: core %d worst slack %.1f ps, %s to %s" $core $worst_slack $start_pin $end_pin]
  report_checks -corner ss -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] -fields {slew cap fanout}
  if {$worst_slack < $floor_ps} {
    puts [format "FAIL compare: core %d worst slack %.1f ps is below the %.0f ps floor" $core $worst_slack $floor_ps]
    incr failures
  }
}

if {$failures} {
  puts "FAIL compare: $failures faults"
  exit 1
}
puts "PASS compare: every canary compare path has at least $floor_ps ps of slack at SS"
