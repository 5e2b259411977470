# Spare-cell groups for metal-only fixes

# Each group can build a small fix: inverters, buffers, NAND2, NOR2, AOI22,
# OAI22, XOR2, XNOR2 and one flop of the kind the design uses. Every input is
# tied low by one of the group's two tie cells, and every output is open.
set spare_group_cells {
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R
  buf_1 BUFx2_ASAP7_75t_R
  nand2_0 NAND2xp5_ASAP7_75t_R
  nand2_1 NAND2xp5_ASAP7_75t_R
  nor2_0 NOR2xp33_ASAP7_75t_R
  nor2_1 NOR2xp33_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  oai22 OAI22xp5_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R
  xnor2 XNOR2xp5_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Spacing
# A square lattice at the outline's spare pitch (84 rows on the standard
# outline) over the whole standard-cell area, and a second one offset by half
# the pitch where most flops nearby belong to a core or the crossbar, so those
# have twice the density. A group needs room for its 5.1 um of cells in two
# rows, so points within 4 um of a macro, the keep-out or the core edge are
# dropped.
set spare_clearance 4.0
set spare_dense_share 0.5

# Held groups
# The offset lattice follows the flops' placement, so a new placement could
# add or drop groups. Once an outline's groups are written (release 1.1's for
# the standard outline, the first routed layout's for a derivative), they
# stay: an offset point gets a group only if the held file has one within a
# quarter pitch of it (spare_groups.csv of the outline, written by
# scripts/spare_groups.py from the routed DEF), and the plain lattice must
# match the file too.
set spare_groups_file [file join $outline_dir spare_groups.csv]
set spare_release_groups {}
if {[file exists $spare_groups_file]} {
  set handle [open $spare_groups_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+),([-0-9.]+),([-0-9.]+)$} $line -> index gx gy]} {
      lappend spare_release_groups [list $gx $gy]
    }
  }
  close $handle
  if {[llength $spare_release_groups] == 0} {
    error "no spare groups in $spare_groups_file"
  }
}

proc spare_release_group_near {x y} {
  global spare_release_groups spare_pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group $spare_release_groups {
    lassign $group gx gy
    if {abs($gx - double($x) / $dbu) <= $spare_pitch / 4 && abs($gy - double($y) / $dbu) <= $spare_pitch / 4} {
      return 1
    }
  }
  return 0
}

proc spare_group_points {} {
  global spare_pitch spare_clearance spare_dense_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {round($spare_clearance * $dbu)}]
  set pitch [expr {round($spare_pitch * $dbu)}]

  # Keep-out, macros and their clearance
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                       [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }

  # Share of the named flops near a point that belong to a core or the crossbar
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y [regexp {^(core|u_xbar)} [$inst getName]]]
    }
  }

  set points {}
  set xlo [expr {[$core xMin] + $clearance}]
  set ylo [expr {[$core yMin] + $clearance}]
  set xhi [expr {[$core xMax] - $clearance}]
  set yhi [expr {[$core yMax] - $clearance}]
  foreach offset {0 1} {
    set start [expr {$offset * $pitch / 2}]
    for {set y [expr {$ylo + $start}]} {$y <= $yhi} {incr y $pitch} {
      for {set x [expr {$xlo + $start}]} {$x <= $xhi} {incr x $pitch} {
        set free 1
        foreach box $blocked {
          lassign $box bxlo bylo bxhi byhi
          if {$x >= $bxlo && $x <= $bxhi && $y >= $bylo && $y <= $byhi} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set near 0
        set dense 0
        foreach flop $flops {
          lassign $flop fx fy in_core
          if {abs($fx - $x) <= $pitch / 2 && abs($fy - $y) <= $pitch / 2} {
            incr near
            incr dense $in_core
          }
        }
        set is_dense [expr {$near > 0 && double($dense) / $near >= $spare_dense_share}]
        if {[llength $::spare_release_groups] > 0} {
          set is_dense [spare_release_group_near $x $y]
          if {$offset == 0 && !$is_dense} {
            error "spares: lattice point ([expr {double($x) / [$block getDbUnitsPerMicron]}], [expr {double($y) / [$block getDbUnitsPerMicron]}]) um has no held group"
          }
        }
        if {$offset == 0 || $is_dense} {
          lappend points [list $x $y $offset]
        }
      }
    }
  }
  if {[llength $::spare_release_groups] > 0} {
    # Every release group is matched by exactly one point, and no point is left over.
    set dbu [$block getDbUnitsPerMicron]
    foreach group $::spare_release_groups {
      lassign $group gx gy
      set matches 0
      foreach point $points {
        lassign $point x y
        if {abs($gx - double($x) / $dbu) <= $spare_pitch / 4 && abs($gy - double($y) / $dbu) <= $spare_pitch / 4} {
          incr matches
        }
      }
      if {$matches != 1} {
        error "spares: the held group at ($gx, $gy) um has $matches lattice points"
      }
    }
    if {[llength $points] != [llength $::spare_release_groups]} {
      error "spares: [llength $points] groups, the held file has [llength $::spare_release_groups]"
    }
  }
  return $points
}

# Groups are put down in two rows at their point, and detailed placement
# legalizes them with the rest. Every spare is dont_touch, so that repair,
# buffer removal and resizing leave it alone, except the flop: a dont_touch
# flop stops the clock tree builder, and nothing there removes an unread
# flop whose clock is tied.
proc spare_insert {} {
  global spare_group_cells spare_tie_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]

  set index 0
  set cells 0
  set area 0.0
  set dense_groups 0
  foreach point [spare_group_points] {
    lassign $point x y lattice
    incr dense_groups $lattice
    set prefix [format spare_%02d $index]
    set y [expr {($y / $row_height) * $row_height}]

    set ties {}
    foreach side {0 1} {
      set net [odb::dbNet_create $block ${prefix}_low_$side]
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_$side]
      [$tie findITerm L] connect $net
      $tie setLocation [expr {$x - round(0.324 * $dbu) + $side * round(0.162 * $dbu)}] [expr {$y + $side * $row_height}]
      $tie setPlacementStatus PLACED
      lappend ties $net
      incr cells
      set area [expr {$area + 0.162 * 0.27}]
    }

    set offsets {0 0}
    set member 0
    foreach {name master_name} $spare_group_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      set side [expr {$member % 2}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties $side]
        }
      }
      set offset [lindex $offsets $side]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $side * $row_height}]
      $inst setPlacementStatus PLACED
      lset offsets $side [expr {$offset + [$master getWidth]}]
      incr member
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    incr index
  }

  set keep {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_flop $name]} {
      lappend keep $name
    }
  }
  set_dont_touch [get_cells $keep]
  set_dont_touch [get_nets spare_*_low_*]
  puts [format "spares: %d groups (%d on the offset lattice), %d cells, %.1f um2" \
          $index $dense_groups $cells $area]
}

# Every spare is still there and every input still tied
proc spare_report {stage} {
  set block [ord::get_db_block]
  set count 0
  set untied 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
          incr untied
        }
      }
    }
  }
  puts "spares: $stage $count cells, $untied inputs not tied"
  return $count
}

# Revision tie pairs
# Each revision bit has a TIEHI and a TIELO, and a metal fix moves the bit's
# net from one to the other, so the pair must stand side by side. The cell
# that drives nothing would otherwise be placed anywhere; after global
# placement it is put against its partner, and detailed placement keeps it
# close.
proc revision_pair_cells {} {
  set block [ord::get_db_block]
  set pairs {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set high [$block findInst "u_reg_bridge_aon.u_revision.g_bit\[$bit\].u_high"]
    set low [$block findInst "u_reg_bridge_aon.u_revision.g_bit\[$bit\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "revision bit $bit has no tie pair"
    }
    lappend pairs [list $bit $high $low]
  }
  return $pairs
}

proc revision_pair_place {} {
  foreach pair [revision_pair_cells] {
    lassign $pair bit high low
    set high_used [expr {[[$high findITerm H] getNet] ne "NULL" && [llength [[[$high findITerm H] getNet] getITerms]] > 1}]
    lassign [expr {$high_used ? [list $high $low] : [list $low $high]}] used open
    lassign [$used getLocation] x y
    $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $open setPlacementStatus PLACED
  }
}

# After detailed placement each open cell is moved against its partner,
# into free sites beside it on its row or on the row above or below. Where
# none is free, the pair moves together to the nearest free slot within
# 3 um that holds both. Both are then held FIRM, so that later legalization
# keeps the pair together.
proc revision_row_orient {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return [$row getOrient]
    }
  }
  return ""
}

proc revision_is_free {boxes x y width height} {
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    if {$xlo < $x + $width && $xhi > $x && $ylo < $y + $height && $yhi > $y} {
      return 0
    }
  }
  return 1
}

proc revision_pair_abut {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set reach [expr {56 * $site}]
  set beside 0
  set moved 0
  foreach pair [revision_pair_cells] {
    lassign $pair bit high low
    set high_used [expr {[[$high findITerm H] getNet] ne "NULL" && [llength [[[$high findITerm H] getNet] getITerms]] > 1}]
    lassign [expr {$high_used ? [list $high $low] : [list $low $high]}] used open
    set box [$used getBBox]
    set used_width [[$used getMaster] getWidth]
    set width [[$open getMaster] getWidth]
    set height [[$open getMaster] getHeight]

    # Cells near the pair, the pair itself left out
    set boxes {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $used && $other ne $open
          && [$other_box xMax] > [$box xMin] - 2 * $reach && [$other_box xMin] < [$box xMax] + 2 * $reach
          && [$other_box yMax] > [$box yMin] - 2 * $reach && [$other_box yMin] < [$box yMax] + 2 * $reach} {
        lappend boxes [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      }
    }

    set spots [list [list [$box xMax] [$box yMin]] [list [expr {[$box xMin] - $width}] [$box yMin]]]
    foreach y [list [$box yMax] [expr {[$box yMin] - $height}]] {
      lappend spots [list [$box xMin] $y] [list [expr {[$box xMax] - $width}] $y]
    }
    set done 0
    foreach spot $spots {
      lassign $spot x y
      set orient [revision_row_orient $block $x $y $width]
      if {$orient ne "" && [revision_is_free $boxes $x $y $width $height]} {
        $open setOrient $orient
        $open setLocation $x $y
        incr beside
        set done 1
        break
      }
    }

    # Both cells to the nearest slot that holds them side by side
    if {!$done} {
      set candidates {}
      for {set row -2} {$row <= 2} {incr row} {
        set y [expr {[$box yMin] + $row * $height}]
        for {set x [expr {[$box xMin] - $reach}]} {$x <= [$box xMin] + $reach} {incr x $site} {
          lappend candidates [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $x $y]
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set orient [revision_row_orient $block $x $y [expr {$used_width + $width}]]
        if {$orient ne "" && [revision_is_free $boxes $x $y [expr {$used_width + $width}] $height]} {
          $used setOrient $orient
          $used setLocation $x $y
          $open setOrient $orient
          $open setLocation [expr {$x + $used_width}] $y
          incr moved
          set done 1
          break
        }
      }
    }
    if {!$done} {
      error "revision bit $bit: no free slot within 3 um for its tie pair"
    }
    $used setPlacementStatus FIRM
    $open setPlacementStatus FIRM
  }
  puts "revision: $beside open tie cells put beside their partners, $moved pairs moved together"
}

proc revision_pair_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  foreach pair [revision_pair_cells] {
    lassign $pair bit high low
    set a [$high getBBox]
    set b [$low getBBox]
    set gap_x [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set gap_y [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    set worst [expr {max($worst, $gap_x + $gap_y)}]
  }
  puts [format "revision: %s 16 tie pairs, largest gap between partners %.3f um" $stage [expr {double($worst) / $dbu}]]
}
