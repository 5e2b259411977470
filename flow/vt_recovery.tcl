# Threshold-voltage recovery on the routed database
# Repair takes a cell to SLVT wherever that helps a path at the time, and no
# later step takes it back once the path has slack to spare. Here every SLVT
# cell whose worst setup path keeps the margin goes to its LVT twin, and every
# LVT cell that keeps 20 ps more to its RVT twin. Twins have
# the same footprint and pins, so no wire moves.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set start_db $build_dir/route/route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
add_shift_mode

set recovery_dir $build_dir/recovery
file mkdir $recovery_dir
read_spef $build_dir/route/gable_mcu.spef

set margin [env_or VT_MARGIN_PS 30]
set batch_size 250

proc setup_wns {} {
  return [expr {1e12 * [sta::worst_slack_cmd max]}]
}

proc hold_wns {} {
  return [expr {1e12 * [sta::worst_slack_cmd min]}]
}

# Worst setup slack through a cell's outputs, in ps
proc cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set start_setup [setup_wns]
set start_hold [hold_wns]
set floor [expr {min($start_setup, $margin)}]
puts [format "recovery: routed setup WNS %.2f ps, hold WNS %.2f ps, margin %.1f ps" $start_setup $start_hold $margin]

# Candidates of one flavor
# Clock cells, canary blocks, spares and every dont_touch cell keep their
# flavor: the tree is balanced as built and the canary windows are measured
# on their own cells.
proc flavor_candidates {from to} {
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_$from $master]} {
      continue
    }
    set name [get_full_name $cell]
    if {[regexp {^(clkbuf|clkload|clockgate|cts)|u_canary_|u_delay_line|^spare_|revision} $name]
        || [regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $master]
        || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      continue
    }
    set twin [regsub "_${from}\$" $master _$to]
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    lappend candidates [list $cell $master $twin]
  }
  return $candidates
}

# Swaps in passes, best slack first
# A batch is swapped, and each of its cells whose slack then falls under the
# margin goes back. A pass that keeps nothing ends the step.
proc swap_flavor {from to margin floor batch_size} {
  set candidates [flavor_candidates $from $to]
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ranked {}
    foreach candidate $candidates {
      set slack [cell_slack [lindex $candidate 0]]
      if {$slack >= $margin + 10} {
        lappend ranked [concat [list $slack] $candidate]
      }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set kept 0
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
      set batch [lrange $ranked $first [expr {$first + $batch_size - 1}]]
      foreach entry $batch {
        replace_cell [lindex $entry 1] [lindex $entry 3]
      }
      set batch_kept 0
      foreach entry $batch {
        lassign $entry slack cell master twin
        if {[cell_slack $cell] < $margin} {
          replace_cell $cell $master
        } else {
          incr batch_kept
        }
      }
      if {[setup_wns] < $floor} {
        foreach entry $batch {
          replace_cell [lindex $entry 1] [lindex $entry 2]
        }
        set batch_kept 0
      }
      incr kept $batch_kept
    }
    set still {}
    foreach candidate $candidates {
      if {[get_property [lindex $candidate 0] ref_name] eq [lindex $candidate 1]} {
        lappend still $candidate
      }
    }
    set candidates $still
    incr swapped $kept
    puts [format "recovery: %s to %s pass %d swapped %d cells, setup WNS %.2f ps" $from $to $pass $kept [setup_wns]]
    if {$kept <= 0} {
      break
    }
  }
  return $swapped
}

proc flavor_count {flavor} {
  return [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavor" *]]
}

# SLVT to LVT first, then LVT to RVT where a wider margin is left
set slvt [flavor_count SL]
set to_lvt [swap_flavor SL L $margin $floor $batch_size]
set to_rvt [swap_flavor L R [expr {$margin + 20}] $floor $batch_size]
puts "recovery: $to_lvt cells from SLVT to LVT, $to_rvt from LVT to RVT, SLVT [flavor_count SL] of $slvt left"

set end_setup [setup_wns]
set end_hold [hold_wns]
puts [format "recovery: setup WNS %.2f ps, hold WNS %.2f ps" $end_setup $end_hold]
if {$end_setup < $floor || $end_hold < min($start_hold, 0.0)} {
  error "recovery left setup at $end_setup ps or hold at $end_hold ps"
}

write_db $recovery_dir/recovery.odb
