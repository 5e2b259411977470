# Canary pairs: tap, placement and clock of each canary beside its main flop

set canary_groups {alu mem_result_q branch u_fetch.fetch_pc_q mul mul_result_q load wbreg_value_q}

# Each canary with its main flop and delay-line cells, as database instances
proc canary_pairs {} {
  global canary_groups
  set pairs {}
  foreach core {0 1} {
    foreach {group main_name} $canary_groups {
      set prefix "core\\\[$core\\\].u_core"
      set canaries [get_cells -quiet "$prefix.u_canary_$group.canary_q*"]
      if {[llength $canaries] != 32} {
        error "core $core group $group has [llength $canaries] canaries, not 32"
      }
      foreach canary $canaries {
        regexp {canary_q\[(\d+)\]} [get_full_name $canary] -> bit
        set main [get_cells -quiet "$prefix.$main_name\\\[$bit\\\]*"]
        set line [get_cells -quiet "$prefix.u_canary_$group.g_bit\\\[$bit\\\].u_delay_line.u_*"]
        if {[llength $main] != 1 || [llength $line] == 0} {
          error "canary [get_full_name $canary] has [llength $main] main flops and [llength $line] delay-line cells"
        }
        set cells {}
        foreach cell $line {
          lappend cells [sta::sta_to_db_inst $cell]
        }
        lappend pairs [dict create name "core$core.$group\[$bit\]" \
                         canary_cell $canary main_cell $main \
                         canary [sta::sta_to_db_inst $canary] \
                         main [sta::sta_to_db_inst $main] \
                         line $cells]
      }
    }
  }
  return $pairs
}

# The delay line's input pins, found on the net that feeds its first delay cell
proc canary_tap_pins {pair} {
  set first ""
  foreach inst [dict get $pair line] {
    if {[string match *u_delay1 [$inst getName]]} {
      set first $inst
    }
  }
  set net [[$first findITerm A] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact [dict get $pair line] [$iterm getInst]] >= 0} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Taps at the main flop's D pin
# The RTL taps the main flop's next value ahead of its reset gate, and
# repair can put buffers between that point and the D pin. Either would take
# its delay off the window, so the delay line is moved onto the D pin's own
# net after every step that can change that net. The value is the same, since
# the delay line gives 0 in reset anyway.
proc canary_follow_main {} {
  set moved 0
  foreach pair [canary_pairs] {
    set main_net [[[dict get $pair main] findITerm D] getNet]
    foreach iterm [canary_tap_pins $pair] {
      if {[$iterm getNet] ne $main_net} {
        # The delay-line cells are dont_touch, which the database also
        # enforces on their pins.
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $main_net
        $inst setDoNotTouch 1
        incr moved
      }
    }
  }
  puts "canary: $moved delay-line inputs moved onto their main flop's D net"
  return $moved
}

# Placement beside the main flop
# After global placement each canary and its delay line are packed in two
# rows around its main flop, and detailed placement then legalizes them.
proc canary_place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set step [expr {round(0.432 * $dbu)}]
  set moved 0
  foreach pair [canary_pairs] {
    lassign [[dict get $pair main] getLocation] x y
    set cells [linsert [dict get $pair line] 0 [dict get $pair canary]]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      set column [expr {$index / 2 - $count / 4}]
      set row [expr {$index % 2 ? 1 : -1}]
      [lindex $cells $index] setLocation [expr {$x + $column * $step}] [expr {$y + $row * $row_height}]
      [lindex $cells $index] setPlacementStatus PLACED
      incr moved
    }
  }
  puts "canary: $moved canary and delay-line cells placed beside their main flops"
}

# Cells of every pair held in place while later steps legalize
proc canary_hold {status} {
  foreach pair [canary_pairs] {
    foreach inst [linsert [dict get $pair line] 0 [dict get $pair canary]] {
      $inst setPlacementStatus $status
    }
  }
}

# One clock net for each pair
# A canary and its main flop must share their leaf, so that the window's skew
# term is only the wire between them. The tree builder clusters by location
# alone, so a canary that lands on another leaf is moved onto its main flop's.
proc canary_share_clock {} {
  set moved 0
  foreach pair [canary_pairs] {
    set canary_pin [[dict get $pair canary] findITerm CLK]
    set main_net [[[dict get $pair main] findITerm CLK] getNet]
    foreach iterm [$main_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        error "[dict get $pair name]: the main flop's clock is gated, the canary's is not"
      }
    }
    if {[$canary_pin getNet] ne $main_net} {
      $canary_pin disconnect
      $canary_pin connect $main_net
      incr moved
    }
  }
  puts "canary: $moved canaries moved onto their main flop's clock net"
  return $moved
}

# Distances, taps and clocks of every pair
proc canary_report {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set worst 0.0
  set worst_line 0.0
  set worst_name ""
  set taps 0
  set clocks 0
  set inserted 0
  foreach pair [canary_pairs] {
    set main [dict get $pair main]
    lassign [$main getLocation] main_x main_y
    lassign [[dict get $pair canary] getLocation] x y
    set distance [expr {(abs($x - $main_x) + abs($y - $main_y)) / $dbu}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [dict get $pair name]
    }
    foreach inst [dict get $pair line] {
      lassign [$inst getLocation] x y
      set worst_line [expr {max($worst_line, (abs($x - $main_x) + abs($y - $main_y)) / $dbu)}]
    }
    foreach iterm [canary_tap_pins $pair] {
      if {[$iterm getNet] ne [[$main findITerm D] getNet]} {
        incr taps
      }
    }
    if {[[[dict get $pair canary] findITerm CLK] getNet] ne [[$main findITerm CLK] getNet]} {
      incr clocks
    }
    foreach iterm [[[[dict get $pair canary] findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match *u_mux3 [[$iterm getInst] getName]]} {
        incr inserted
      }
    }
  }
  puts [format "canary: %s largest canary-to-main distance %.2f um (%s), delay-line cells within %.2f um" \
          $stage $worst $worst_name $worst_line]
  puts "canary: $stage $taps delay-line inputs off their main flop's D net, $clocks canaries on another clock net, $inserted cells between a delay line and its canary"
}

# Clock skew of every pair: the canary's clock arrival less its main flop's
proc canary_pair_skew {corner} {
  set worst 0.0
  set worst_name ""
  foreach pair [canary_pairs] {
    set canary_pin [get_pins -of_objects [dict get $pair canary_cell] -filter "name == CLK"]
    set main_pin [get_pins -of_objects [dict get $pair main_cell] -filter "name == CLK"]
    set skew [expr {[get_property $canary_pin arrival_max_rise] - [get_property $main_pin arrival_max_rise]}]
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_name [dict get $pair name]
    }
  }
  puts [format "clock %s canary pairs: largest skew %.1f ps (%s)" $corner $worst $worst_name]
}
