# Scan flops, chains and the scan enable tree

set scan_chain_count 16
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Synchronizer first stages must not end a chain.
set scan_sync_pattern {(^|[./_])stage1([_.$\\\[]|$)}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc scan_pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flop swap
# Every plain flop DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage,
# under the same name so that the constraints still find its pins. Both have
# only QN, so the function is unchanged. Clock gates are left alone.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net $block scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set clock [scan_pin_net $inst CLK]
    set data [scan_pin_net $inst D]
    set output [scan_pin_net $inst QN]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    scan_connect $flop CLK $clock
    scan_connect $flop D $data
    scan_connect $flop QN $output
    scan_connect $flop SE $scan_enable
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops replaced by scan flops"

  # Clock gates that synthesis inferred from register enables come with their
  # test enable tied low. Each gets scan_en, as the RTL's gates have it, so that
  # shift clocks every flop behind it; a tie cell left with no load goes.
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [scan_pin_net $inst SE]
    if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie to 0"
    }
    [$inst findITerm SE] disconnect
    scan_connect $inst SE $scan_enable
    if {[llength [$net getITerms]] == 1} { lappend ties $driver }
    incr gates
  }
  foreach tie [lsort -unique $ties] {
    set net [scan_pin_net $tie L]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  puts "scan: $gates inferred clock gates take scan_en, [llength [lsort -unique $ties]] tie cells removed"
}

# Clock domain of a flop
# Follows the clock net back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {inst} {
  set net [scan_pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [scan_pin_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [scan_pin_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_is_sync_first_stage {inst} {
  global scan_sync_pattern
  if {[regexp $scan_sync_pattern [$inst getName]]} {
    return 1
  }
  set output [scan_pin_net $inst QN]
  if {$output ne "NULL"} {
    if {[regexp $scan_sync_pattern [$output getName]]} {
      return 1
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        set next [scan_pin_net $load Y]
        if {$next ne "NULL" && [regexp $scan_sync_pattern [$next getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Flops behind one clock gate
# A hop from one gate's flops to another's sees the skew between the two
# gates' subtrees in hold, and the worst hold paths of release 1.0 were such
# hops in the register files. The flops of each gate are therefore kept
# together, at the place of the first of them in the chain's order.
proc scan_clock_gate {inst} {
  set net [scan_pin_net $inst CLK]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc scan_group_by_gate {flops} {
  set by_gate {}
  foreach flop $flops {
    dict lappend by_gate [scan_clock_gate $flop] $flop
  }
  set grouped {}
  dict for {gate gate_flops} $by_gate {
    lappend grouped {*}$gate_flops
  }
  return $grouped
}

# Chain order
# The flops are cut by x into as many stripes as chains, with counts within
# one. Each chain runs north through the west half of its stripe and back
# south through the east half, so both of its ends are near the south edge.
# Flops of the second clock follow those of the first, so a chain changes
# domain at most once.
proc scan_order_chains {flops chain_count} {
  set points {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend points [list $flop $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  set ordered {}
  set domain_of {}
  set ends {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set stripe [lrange $points $start [expr {$end - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]

    set by_domain {}
    foreach point [concat $west $east] {
      set flop [lindex $point 0]
      dict lappend by_domain [scan_clock_root $flop] $flop
    }
    foreach domain [lsort [dict keys $by_domain]] {
      foreach flop [scan_group_by_gate [dict get $by_domain $domain]] {
        lappend ordered $flop
        lappend domain_of $domain
      }
      lappend ends [expr {[llength $ordered] - 1}]
    }
    set start $end
  }

  # Chain ends and domain changes
  # The flop at each of them drives a lock-up latch or a scan output, and a
  # synchronizer's first stage may feed its second stage alone, so such a
  # flop trades places with the nearest plain flop of its domain, in its own
  # chain if it can, else in a neighbouring one.
  foreach end $ends {
    if {![scan_is_sync_first_stage [lindex $ordered $end]]} {
      continue
    }
    set domain [lindex $domain_of $end]
    set found -1
    for {set distance 1} {$distance < $total && $found < 0} {incr distance} {
      foreach candidate [list [expr {$end - $distance}] [expr {$end + $distance}]] {
        if {$candidate < 0 || $candidate >= $total || $candidate in $ends} {
          continue
        }
        if {[lindex $domain_of $candidate] eq $domain && ![scan_is_sync_first_stage [lindex $ordered $candidate]]} {
          set found $candidate
          break
        }
      }
    }
    if {$found < 0} {
      error "domain $domain has no plain flop to end a chain on"
    }
    set flop [lindex $ordered $end]
    lset ordered $end [lindex $ordered $found]
    lset ordered $found $flop
  }

  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Chain stitching
# QN of each flop drives SI of the next, so data inverts along a chain. A
# lock-up latch clocked by the launching flop's clock sits wherever a chain
# changes domain. The scan outputs come tied low from synthesis, so they are
# moved onto the last flop of each chain and the tie cell removed once idle.
proc scan_stitch_chains {} {
  global scan_chain_count scan_lockup_master
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster $scan_lockup_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $scan_chain_count} {
    error "only [llength $flops] scan flops"
  }

  set chains [scan_order_chains $flops $scan_chain_count]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set chain_flops [lindex $chains $chain]
    lappend lengths [llength $chain_flops]
    set previous ""
    foreach flop $chain_flops {
      if {$previous eq ""} {
        scan_connect $flop SI [scan_port_net $block "scan_in\[$chain\]"]
      } elseif {[scan_clock_root $previous] ne [scan_clock_root $flop]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        scan_connect $latch D [scan_pin_net $previous QN]
        scan_connect $latch CLK [scan_pin_net $previous CLK]
        scan_connect $latch Q $latch_output
        scan_connect $flop SI $latch_output
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      } else {
        scan_connect $flop SI [scan_pin_net $previous QN]
      }
      set previous $flop
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect [scan_pin_net $previous QN]
  }
  global_connect
  puts "scan: $scan_chain_count chains of [::tcl::mathfunc::min {*}$lengths] to\
        [::tcl::mathfunc::max {*}$lengths] flops, $latches lock-up latches"
}

# Scan enable tree
# The loads are split along the longer side, in proportion to the number of
# full groups on each side, until each group has at most scan_enable_fanout
# pins. Each group gets a buffer at its centre, and
# the buffers are grouped again until the port drives few enough.
proc scan_split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set height [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [scan_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_split_groups [lrange $sorted $half end] $limit]]
}

proc scan_build_enable_tree {} {
  global scan_enable_buffer scan_enable_fanout
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
  set port_net [scan_port_net $block scan_en]
  set port_net_name [get_nets -of_objects [get_ports scan_en]]
  unset_dont_touch $port_net_name

  set points {}
  foreach iterm [$port_net getITerms] {
    lassign [scan_center [$iterm getInst]] x y
    lappend points [list $iterm $x $y]
  }

  set level 0
  set buffers 0
  set tree_names {}
  while {[llength $points] > $scan_enable_fanout} {
    set next_points {}
    set group_index 0
    foreach group [scan_split_groups $points $scan_enable_fanout] {
      set name "scan_en_l${level}_$group_index"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      set x [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      scan_connect $buffer Y $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      set input [$buffer findITerm A]
      $input connect $port_net
      lappend next_points [list $input $x $y]
      lappend tree_names $name
      incr group_index
      incr buffers
    }
    set points $next_points
    incr level
  }

  # Root buffer
  # An outline may give the tree a strong buffer at the scan_en pin, so that
  # the tester's weak driver does not drive the top level across the die.
  if {[info exists ::scan_enable_root_buffer] && $::scan_enable_root_buffer ne ""} {
    set root_master [[ord::get_db] findMaster $::scan_enable_root_buffer]
    set root [odb::dbInst_create $block $root_master scan_en_root_buffer]
    set root_net [odb::dbNet_create $block scan_en_root]
    set pin_box [[$block findBTerm scan_en] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    foreach point $points {
      [lindex $point 0] connect $root_net
    }
    scan_connect $root Y $root_net
    scan_connect $root A $port_net
    set points [list [list [$root findITerm A] $x $y]]
    set_dont_touch [get_cells scan_en_root_buffer]
    set_dont_touch [get_nets scan_en_root]
    incr buffers
    incr level
  }
  set_dont_touch $port_net_name
  foreach name $tree_names {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets $name]
  }
  global_connect
  puts "scan: scan_en drives [llength $points] pins through $buffers buffers in $level levels"
}
