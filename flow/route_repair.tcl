# Repair of the violations that detailed routing leaves
# The router names the cells under each violation it cannot clear. Where two
# such cells abut, their pins leave fewer tracks than nets (the router's own
# words), and no reroute opens them. Each cell under a violation on the lower
# layers gets a site of padding on both sides and detailed placement moves
# those cells alone, with every other cell locked. The nets on those cells and
# the nets that the violations name lose their wires and are routed again.
# Violations higher up only have their nets routed again.

# Violations of a report written by detailed_route -output_drc, as
# {type layer {x0 y0 x1 y1} {net ...}} in microns
proc route_violations {report_file} {
  if {![file exists $report_file]} {
    error "route repair: the router wrote no report $report_file"
  }
  set violations {}
  set report [open $report_file]
  set type ""
  set nets {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> next_type]} {
      if {$type ne ""} {
        close $report
        error "route repair: violation $type without a bounding box in $report_file"
      }
      set type $next_type
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        close $report
        error "route repair: a bounding box without a violation type in $report_file"
      }
      lappend violations [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $report
      error "route repair: unread line in $report_file: $line"
    }
  }
  close $report
  if {$type ne ""} {
    error "route repair: violation $type without a bounding box in $report_file"
  }
  return $violations
}

# Movable standard cells whose outline touches a violation's box
proc cells_under {block box} {
  set dbu [$block getDefUnits]
  lassign $box x0 y0 x1 y1
  # A violation on an abutment line touches the cells on both sides.
  set slack 2
  set bx0 [expr {round($x0 * $dbu) - $slack}]
  set by0 [expr {round($y0 * $dbu) - $slack}]
  set bx1 [expr {round($x1 * $dbu) + $slack}]
  set by1 [expr {round($y1 * $dbu) + $slack}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMax] < $bx0 || [$b xMin] > $bx1 || [$b yMax] < $by0 || [$b yMin] > $by1} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# One round: pad and move the cells under the violations, and route their nets again.
# Returns the violations left.
proc route_repair_round {report_file round} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells {}
  set net_names {}
  foreach violation [route_violations $report_file] {
    lassign $violation type layer box nets
    if {[regexp {^(M[1-3]|V[12])$} $layer]} {
      foreach inst [cells_under $block $box] {
        if {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
    }
    foreach name $nets {
      if {[lsearch -exact $net_names $name] < 0} {
        lappend net_names $name
      }
    }
  }
  set before {}
  foreach inst $cells {
    dict set before [$inst getName] [$inst getLocation]
    puts "route: repair round $round, cell [$inst getName] ([[$inst getMaster] getName]) at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] um"
  }

  global_route -start_incremental
  if {[llength $cells] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set padded {}
    foreach inst $cells {
      lappend padded [sta::db_inst_to_sta $inst]
    }
    set_placement_padding -instances $padded -left $round -right $round
    set status [catch {detailed_placement -max_displacement {5 1}} message]
    set_placement_padding -instances $padded -left 0 -right 0
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$status} {
      error "route repair: detailed placement failed: $message"
    }
    check_placement -verbose
  }

  # Nets of the cells under the violations and of the violations
  # The clock nets of a cell that did not move keep their wires.
  set nets {}
  set moved 0
  foreach inst $cells {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set has_moved [expr {$x != $nx || $y != $ny}]
    if {$has_moved} {
      incr moved
      puts [format "route: repair round %d moved %s by %.3f, %.3f um" $round [$inst getName] \
              [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
        continue
      }
      set type [$net getSigType]
      if {$type eq "SIGNAL" || ($type eq "CLOCK" && $has_moved)} {
        lappend nets $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: net $name of a violation is not in the design"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "route: repair round $round routes clock net $name again"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "route repair: the violations of $report_file name no net and lie over no cell"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: repair round $round moved $moved of [llength $cells] cells and routes [llength $nets] nets again"
  global_route -end_incremental

  file delete -force $report_file
  detailed_route -output_drc $report_file -verbose 1
  return [llength [route_violations $report_file]]
}

# Rounds with one, then two sites of padding, until no violation is left
# More violations than max_count are a fault of placement or congestion, to be
# mended at its cause.
proc route_repair {report_file max_rounds max_count} {
  set left [llength [route_violations $report_file]]
  if {$left > $max_count} {
    puts "route: $left violations are more than the repair takes ($max_count)"
    return $left
  }
  for {set round 1} {$left > 0 && $round <= $max_rounds} {incr round} {
    set left [route_repair_round $report_file $round]
    puts "route: repair round $round leaves $left violations"
  }
  return $left
}
