# Power grid from the bump plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump plan
set bumps {}
set bump_file [open $outline_dir/bumps.csv]
while {[gets $bump_file line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line] || $line eq ""} {
    continue
  }
  lappend bumps [split $line ,]
}
close $bump_file

set die [$block getDieArea]
set keepout [lindex [$block getBlockages] 0]
set keepout_box [$keepout getBBox]
foreach bump $bumps {
  lassign $bump name x y net
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  if {$x_dbu < [$die xMin] || $x_dbu > [$die xMax] || $y_dbu < [$die yMin] || $y_dbu > [$die yMax]} {
    error "bump $name lies outside the die"
  }
  if {$x_dbu > [$keepout_box xMin] && $y_dbu < [$keepout_box yMax]} {
    error "bump $name lies over the keep-out"
  }
}
set bump_x [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set bump_y [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]

# Bank array and pin channels
# Found from the placed banks: each pin channel lies between the left macro of
# a pair, mirrored (MY) or turned (R180) so that its pins face east, and its
# partner.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set bank_bottoms [lsort -integer -unique [lmap box $bank_boxes {$box yMin}]]
set bank_tops [lsort -integer -unique [lmap box $bank_boxes {$box yMax}]]

set pin_channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] in {MY R180}} {
    set box [$inst getBBox]
    foreach other $bank_boxes {
      if {[$other yMin] == [$box yMin] && [$other xMin] > [$box xMax]
          && [$other xMin] - [$box xMax] < 30 * $dbu} {
        lappend pin_channels [list [expr {[$box xMax] / double($dbu)}] [expr {[$other xMin] / double($dbu)}]]
      }
    }
  }
}
set pin_channels [lsort -unique -real -index 0 $pin_channels]

# Straps along one axis
# Lays sets of VSS and VDD straps at the normal pitch, and at twice the pitch
# inside the given spans, so that the crossbar keeps most of its tracks. A set
# never straddles the start of a span, and the normal pitch resumes at its end.
proc add_thinned_straps {layer width pitch origin start end spans} {
  set position $start
  foreach span [concat $spans [list [list $end $end]]] {
    lassign $span span_start span_end
    set count [expr {int(floor(($span_start - $position) / $pitch))}]
    if {$count > 0} {
      add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
        -offset [expr {$position - $origin}] -number_of_straps $count
      set position [expr {$position + $count * $pitch}]
    }
    set count [expr {int(floor(($span_end - $position) / (2 * $pitch)))}]
    if {$count > 0} {
      add_pdn_stripe -grid core -layer $layer -width $width -pitch [expr {2 * $pitch}] \
        -offset [expr {$position - $origin}] -number_of_straps $count
      set position [expr {$position + $count * 2 * $pitch}]
    }
    set position [expr {max($position, $span_end)}]
  }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
add_thinned_straps M5 0.12 2.16 $core_x [expr {$core_x + 1.5}] $die_width $pin_channels
# The macros block M1 to M4, so M6 is the only horizontal layer over the bank
# array. With its straps thinned over the crossbar channel alone, two gcells
# at a bank's pin edge were left one track short, so they are thinned over the
# whole array.
set array_bottom [expr {[lindex $bank_bottoms 0] / double($dbu)}]
set array_top [expr {[lindex $bank_tops end] / double($dbu)}]
add_thinned_straps M6 0.288 4.32 $core_y [expr {$core_y + 1.5}] $die_height \
  [list [list $array_bottom $array_top]]

# The upper straps repeat eight times between bumps. A bump centre falls
# midway between a VSS and a VDD strap, so its pad covers both nets alike.
set bump_pitch 45.0
set upper_pitch [expr {$bump_pitch / 8}]
set upper_width 1.6
set m7_width 0.288
proc strap_offset {bump origin pitch width} {
  set offset [expr {fmod($bump - $origin - $pitch / 4 - $width / 2, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {2 * $upper_pitch}] \
  -offset [strap_offset [lindex $bump_x 0] $core_x [expr {2 * $upper_pitch}] $m7_width]
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch \
  -offset [strap_offset [lindex $bump_y 0] $core_y $upper_pitch $upper_width]
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch \
  -offset [strap_offset [lindex $bump_x 0] $core_x $upper_pitch $upper_width]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# The macros' supply pins are M4 bars across their width; M5 straps over each
# macro pick them up and join the core grid's M6.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
