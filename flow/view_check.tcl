# Read-back of the routed database, the LEF abstract and the SPEF views in the router's database

set view_corners {ss tt ff}
source [file join [file dirname [info script]] view_setup.tcl]
set work_dir $::env(VIEWS_WORK)

proc fail {message} {
  error "view check: $message"
}

# Routed database
read_db $view_base.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "the database holds [$block getName], not $design"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set instances [$block getInsts]
if {[llength $instances] == 0} {
  fail "the database has no instances"
}

# Instance lists for the netlist read-back, all cells and logic cells alone
set all_list {}
set logic_list {}
foreach inst $instances {
  set master [$inst getMaster]
  set line "[$inst getName] [$master getName]"
  lappend all_list $line
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0} {
    lappend logic_list $line
  }
}
foreach {name list} [list instances.txt $all_list logic_instances.txt $logic_list] {
  set handle [open $work_dir/$name w]
  puts $handle [join [lsort $list] \n]
  close $handle
}
puts [format "read %s: block %s, %.3f x %.3f um, %d instances (%d logic), %d nets" \
        [file tail $view_base.odb] $design [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
        [llength $instances] [llength $logic_list] [llength [$block getNets]]]

# LEF abstract
read_lef -library $view_base.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in the LEF"
}
if {[$master getType] ne "BLOCK"} {
  fail "macro class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "macro size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}

proc shapes_of {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Pins: the same names, directions and uses, signal shapes exactly as placed,
# and each supply port on M9 within a strap of its own net
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins in the LEF, [llength [$block getBTerms]] in the database"
}
set bump_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing from the LEF"
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the database"
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    lappend placed {*}[shapes_of [$bpin getBoxes]]
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set drawn {}
    foreach mpin [$mterm getMPins] {
      lappend drawn {*}[shapes_of [$mpin getGeometry]]
    }
    if {[lsort $drawn] ne [lsort $placed]} {
      fail "pin $name has shapes {$drawn} in the LEF, {$placed} in the database"
    }
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [shapes_of [$mpin getGeometry]] {
      lassign $shape layer left bottom right top
      set inside 0
      foreach strap $placed {
        lassign $strap strap_layer strap_left strap_bottom strap_right strap_top
        if {$layer eq "M9" && $strap_layer eq "M9" && $left >= $strap_left && $right <= $strap_right
            && $bottom >= $strap_bottom && $top <= $strap_top} {
          set inside 1
        }
      }
      if {!$inside} {
        fail "$name shape $shape lies on no M9 strap of $name"
      }
    }
  }
  dict set bump_ports $name [llength [$mterm getMPins]]
}
foreach net {VDD VSS} {
  if {![dict exists $bump_ports $net] || [dict get $bump_ports $net] == 0} {
    fail "no $net bump port in the LEF"
  }
}

# Obstructions: M1 to M7 each closed over the outline, which takes in the
# keep-out's own obstructions, and nothing on M8 or M9
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend obstruction_layers $layer
  }
  if {$layer in {M8 M9}} {
    fail "the LEF obstructs $layer, which only the grid uses"
  }
}
set obstruction_layers [lsort -unique $obstruction_layers]
if {$obstruction_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "the outline is closed on {$obstruction_layers}, not on M1 to M7"
}
set keepout_boxes 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $obstruction_layers} {
    fail "keep-out obstruction on [[$box getTechLayer] getName] is not obstructed in the LEF"
  }
  incr keepout_boxes
}
puts [format "read %s: macro %s, class BLOCK, %.3f x %.3f um, %d pins match the database, VDD on %d and VSS on %d bumps, M1 to M7 closed over the outline and the %d keep-out obstructions" \
        [file tail $view_base.lef] $design [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [llength [$master getMTerms]] [dict get $bump_ports VDD] [dict get $bump_ports VSS] $keepout_boxes]

# SPEF at each corner
# Every driver of a routed net must be annotated. The timer lists the drivers
# that are not, and only nets without wires may stand there.
foreach corner $view_corners {
  set spef ${view_base}_[string toupper $corner].spef
  set tag [string toupper $corner]
  read_spef -name $tag -corner $corner $spef
  with_output_to_variable report [list report_parasitic_annotation -name $tag -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "no annotation report after reading $spef"
  }
  if {$partial > 0} {
    fail "$partial drivers are partly annotated by $spef"
  }
  set unrouted 0
  foreach line [split $report \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    if {[string first / $driver] >= 0} {
      set net [[$block findITerm $driver] getNet]
    } else {
      set net [[$block findBTerm $driver] getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      fail "routed net [$net getName] of $driver is not annotated by $spef"
    }
    incr unrouted
  }
  puts "read [file tail $spef]: every routed net annotated at $tag, $unrouted drivers without wires left out"
}
