# Repair of the violations that detailed routing leaves
# The router names the cells under each violation it cannot clear. Where two
# such cells abut, their pins leave fewer tracks than nets (the router's own
# words), and no reroute opens them. Each cell under a violation gets a site of
# padding on both sides and detailed placement moves those cells alone, with
# every other cell locked. The nets on the moved cells and the nets that the
# violations name lose their wires and are routed again.

# Violations of a report written by detailed_route -output_drc, as
# {type layer {x0 y0 x1 y1} {net ...}} in microns
proc route_violations {report_file} {
  set violations {}
  if {![file exists $report_file]} {
    return $violations
  }
  set report [open $report_file]
  set type ""
  set nets {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
      set nets {}
      foreach src $srcs {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        close $report
        error "route repair: a bounding box without a violation type in $report_file"
      }
      lappend violations [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|comment)} $line]} {
      close $report
      error "route repair: unread line in $report_file: $line"
    }
  }
  close $report
  return $violations
}

# Standard cells whose outline touches a violation's box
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
    if {[[$inst getMaster] getType] ne "CORE"} {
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
  set violations [route_violations $report_file]
  set cells {}
  set net_names {}
  foreach violation $violations {
    lassign $violation type layer box nets
    foreach inst [cells_under $block $box] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    foreach name $nets {
      if {[lsearch -exact $net_names $name] < 0} {
        lappend net_names $name
      }
    }
  }
  if {[llength $cells] == 0} {
    error "route repair: no cell lies under the [llength $violations] violations of $report_file"
  }
  set before {}
  foreach inst $cells {
    dict set before [$inst getName] [$inst getLocation]
    puts "route: repair round $round, cell [$inst getName] ([[$inst getMaster] getName]) at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] um"
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances $cells -left $round -right $round
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of the moved cells and of the violations
  set nets {}
  set moved 0
  foreach inst $cells {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    if {$x != $nx || $y != $ny} {
      incr moved
      puts [format "route: repair round %d moved %s by %.3f, %.3f um" $round [$inst getName] \
              [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: net $name of a violation is not in the design"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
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
proc route_repair {report_file max_rounds} {
  set left [llength [route_violations $report_file]]
  for {set round 1} {$left > 0 && $round <= $max_rounds} {incr round} {
    set left [route_repair_round $report_file $round]
    puts "route: repair round $round leaves $left violations"
  }
  return $left
}
