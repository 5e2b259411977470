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

# The delay line's input pins, found on the net of the first mux input
proc canary_tap_pins {pair} {
  set first ""
  foreach inst [dict get $pair line] {
    if {[string match *u_mux1_0 [$inst getName]]} {
      set first $inst
    }
  }
  set net [[$first findITerm A1] getNet]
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

# Canary inputs
# The net from each delay line's last mux to its canary is dont_touch. Hold
# repair once put a buffer on one of them, which lengthened that canary's
# window alone by 14.8 ps at SS (the window select's hold path ends there).
proc canary_protect_inputs {} {
  foreach pair [canary_pairs] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [dict get $pair canary_cell] -filter "name == D"]]
  }
}

# Placement beside the main flop
# After global placement each pair becomes a block of three rows: the delay
# line in chain order above the main flop, with each first-level mux cell
# right after the taps it selects, the main flop, and the rest of the mux,
# the selects and the canary below. Every tap then has the same short wire.
# Detailed placement scattered such lines over up to 8.6 um, which lengthened
# setting 7 by about 5 ps per um, and incremental placement drew main flops
# 48 um away from lines held alone, so the blocks are legalized here among
# themselves, clear of taps, macros and row ends, and held FIRM. The rest of
# the placement is then spread and legalized around them.
proc canary_place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.27 * $dbu)}]
  set order {u_delay1_0 u_delay1_1 u_mux1_0 u_delay2_0 u_delay2_1 u_delay3_0 u_delay3_1 u_mux1_1
             u_delay4_0 u_delay4_1 u_delay5_0 u_delay5_1 u_mux1_2 u_delay6_0 u_delay6_1 u_delay7_0
             u_delay7_1 u_mux1_3}

  # Free sites of every row, less the fixed cells already in it
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        dict set taken [$box yMin],[expr {$x / $site}] 1
      }
    }
  }

  set moved 0
  set shifted 0
  foreach pair [canary_pairs] {
    # The main flop is not legalized yet, so its row is the nearest one.
    lassign [[dict get $pair main] getLocation] x y
    set y [expr {$row_height * round(double($y) / $row_height)}]
    set upper {}
    foreach name $order {
      foreach inst [dict get $pair line] {
        if {[string match *.$name [$inst getName]]} {
          lappend upper $inst
        }
      }
    }
    set lower {}
    foreach inst [lsort -command canary_by_name [dict get $pair line]] {
      if {$inst ni $upper} {
        lappend lower $inst
      }
    }
    lappend lower [dict get $pair canary]
    set middle [list [dict get $pair main]]

    # Nearest free spot: the main flop's own row and the rows above and below
    # it first, then rows further out, each tried at growing offsets in x
    set spot ""
    # A tight compare bound packs a group's main flops closely, so a second,
    # wider search reaches 12 rows and about 20 um out, and a third, for a
    # main flop that placement left in a crowded corner (core1.load[27] once),
    # 24 rows and about 40 um out before it gives up.
    set searches {
      {{0 1 -1 2 -2 3 -3 4 -4 6 -6} {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16 -24 24}}
      {{0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 12 -12} {0 -4 4 -8 8 -16 16 -24 24 -32 32 -40 40 -48 48}}
      {{0 2 -2 4 -4 6 -6 8 -8 10 -10 12 -12 14 -14 16 -16 18 -18 20 -20 22 -22 24 -24} {0 -8 8 -16 16 -32 32 -48 48 -64 64 -80 80 -96 96}}
    }
    foreach search $searches {
      lassign $search row_offsets steps
      foreach row_offset $row_offsets {
        foreach step $steps {
          set start [expr {$x + $step * 8 * $site}]
          set row_y [expr {$y + $row_offset * $row_height}]
          set spot [canary_fit $rows $taken $site $start \
                      [list [expr {$row_y + $row_height}] $upper $row_y $middle [expr {$row_y - $row_height}] $lower]]
          if {$spot ne ""} {
            break
          }
        }
        if {$spot ne ""} {
          break
        }
      }
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      error "no room for the delay line of [dict get $pair name]"
    }
    if {$row_offset != 0 || $step != 0} {
      incr shifted
    }
    foreach {inst inst_x inst_y orient} $spot {
      $inst setOrient $orient
      $inst setLocation $inst_x $inst_y
      $inst setPlacementStatus FIRM
      for {set column [expr {$inst_x / $site}]} {$column < ($inst_x + [[$inst getMaster] getWidth]) / $site} {incr column} {
        dict set taken $inst_y,$column 1
      }
      incr moved
    }
  }
  puts "canary: $moved canary, delay-line and main flop cells placed in blocks, $shifted blocks moved off their first spot"
}

# Locations for rows of cells centred on x, or nothing if a site is taken
proc canary_fit {rows taken site x placement} {
  set spot {}
  foreach {y cells} $placement {
    if {![dict exists $rows $y]} {
      return ""
    }
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$site * (($x - $width / 2) / $site)}]
    set orient ""
    foreach segment [dict get $rows $y] {
      lassign $segment row_start row_end row_orient
      if {$left >= $row_start && $left + $width <= $row_end} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return ""
    }
    for {set column [expr {$left / $site}]} {$column < ($left + $width) / $site} {incr column} {
      if {[dict exists $taken $y,$column]} {
        return ""
      }
    }
    foreach inst $cells {
      lappend spot $inst $left $y $orient
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $spot
}

proc canary_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Drive at the tap
# The delay line's first stages slow down with the slew at the main flop's D
# net, and a weak gate there (NOR2xp33 drove some at 130 to 170 ps at SS)
# widened those windows by 30 ps. Each such driver is swapped for the
# next stronger cell of its own family until the slew is within the limit.
proc canary_drive_taps {slew_limit_ps buffer_slack_ps} {
  set swapped 0
  set weak {}
  foreach pair [canary_pairs] {
    set pin [get_pins -of_objects [dict get $pair main_cell] -filter "name == D"]
    if {[canary_slew_ps $pin] <= $slew_limit_ps} {
      continue
    }
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    set master [get_property $driver ref_name]
    if {![regexp {^([A-Z0-9]+[A-Z0-9]*?)(xp\d+|x\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> family drive suffix vt]} {
      lappend weak $pin
      continue
    }
    set candidates {}
    foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_*"] {
      set name [get_name $cell]
      if {[regexp "^${family}(xp\\d+|x\\d+)${suffix}_ASAP7_75t_(SL|L|R)\$" $name -> other other_vt]
          && [canary_drive_strength $other] > [canary_drive_strength $drive]
          && ![get_property $cell dont_use]} {
        lappend candidates [list [canary_drive_strength $other] [expr {$other_vt ne $vt}] $name]
      }
    }
    set fixed 0
    foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
      replace_cell $driver [lindex $candidate 2]
      if {[canary_slew_ps $pin] <= $slew_limit_ps} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr swapped
    } else {
      lappend weak $pin
    }
  }

  # A driver without a stronger cell gets a buffer in front of the D net, if
  # the main flop's setup slack at SS can pay for it.
  lassign [canary_buffer_taps $weak $buffer_slack_ps] buffered left_over
  puts "canary: $swapped tap drivers upsized, [llength $buffered] buffered, [llength $left_over] taps still over $slew_limit_ps ps of slew"
  foreach pin $left_over {
    puts [format "canary: tap left over %s slew %.1f ps slack %.1f ps driver %s" [get_full_name $pin] \
            [canary_slew_ps $pin] [canary_slack_ps $pin] \
            [get_property [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ref_name]]
  }
}

# Setup slack and slew of a pin in ps, whatever time unit the timer reports in
proc canary_slack_ps {pin} {
  return [expr {1e12 * [sta::time_ui_sta [get_property $pin slack_max]]}]
}

proc canary_slew_ps {pin} {
  return [expr {1e12 * [sta::time_ui_sta [get_property $pin slew_max]]}]
}

# A buffer in front of each main flop's D net whose setup slack is at least
# buffer_slack_ps; the slacks are all read before the first buffer goes in.
# Returns the buffered pins and those left over.
proc canary_buffer_taps {pins buffer_slack_ps} {
  set buffered {}
  set left_over {}
  set slacks {}
  foreach pin $pins {
    lappend slacks [canary_slack_ps $pin]
  }
  foreach pin $pins slack $slacks {
    if {$slack < $buffer_slack_ps} {
      lappend left_over $pin
      continue
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name canary_tap_buffer -net_name canary_tap_net
    lappend buffered $pin
  }
  return [list $buffered $left_over]
}

proc canary_drive_strength {drive} {
  return [expr {[string match xp* $drive] ? double("0.[string range $drive 2 end]") : double([string range $drive 1 end])}]
}

# Status of every block, FIRM while the layout is built and PLACED in the final views
proc canary_hold {status} {
  foreach pair [canary_pairs] {
    foreach inst [concat [dict get $pair line] [list [dict get $pair canary] [dict get $pair main]]] {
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
  set worst_span 0.0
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
    set xs {}
    set ys {}
    foreach inst [dict get $pair line] {
      lassign [$inst getLocation] x y
      set worst_line [expr {max($worst_line, (abs($x - $main_x) + abs($y - $main_y)) / $dbu)}]
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set worst_span [expr {max($worst_span, $span)}]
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
  puts [format "canary: %s largest canary-to-main distance %.2f um (%s), delay-line cells within %.2f um, widest line %.2f um" \
          $stage $worst $worst_name $worst_line $worst_span]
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
