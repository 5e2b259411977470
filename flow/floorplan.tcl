# Outline, keep-out, bank array, scan flops, pins, taps and grid

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set floorplan_dir $build_dir/floorplan
file mkdir $floorplan_dir

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep-out
# The side is rounded up to whole rows and sites, so its edges meet the row grid.
set keepout_rows [expr {int(ceil(($die_width / 5.0 - $core_margin) / $row_height))}]
set keepout_sites [expr {int(ceil(($die_width / 5.0 - $core_margin) / $site_width))}]
set keepout_x [expr {$core_margin + $core_width - $keepout_sites * $site_width}]
set keepout_y [expr {$core_margin + $keepout_rows * $row_height}]
set keepout_box [list [expr {round($keepout_x * $dbu)}] 0 \
                   [expr {round($die_width * $dbu)}] [expr {round($keepout_y * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# The tap inserter cuts rows only around macros, so the rows under the
# keep-out are shortened here to end at its west edge. The row just above it
# is shortened too, because its lower rail would lie on the keep-out's edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [lindex $keepout_box 3] && [$box xMax] > [lindex $keepout_box 0]} {
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set sites [expr {([lindex $keepout_box 0] - $x) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
}

set free_area [expr {$core_width * $core_height
                     - ($core_margin + $core_width - $keepout_x) * ($keepout_y - $core_margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
        $die_width $die_height $core_width $core_height]
puts [format "floorplan: keep-out %.3f x %.3f um at x %.3f" \
        [expr {$die_width - $keepout_x}] $keepout_y $keepout_x]
puts [format "floorplan: utilization %.1f%% of %.1f um2 free core" \
        [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $free_area]

# Bank array
# Each row holds two pairs. The left macro of a pair is mirrored (MY), so its
# pins face the right one's across the channel between them, and the pairs stand
# back to back. The rows are split by the crossbar channel, which is either
# given and centred on the core or all the height that rows against the north
# and south core edges leave.
set macro_width 16.72
set macro_height 42.0
set array_x [expr {$core_margin + $fabric_strip}]
if {$bank_rows eq "centred"} {
  set array_height [expr {2 * $macro_height + $crossbar_channel}]
  set array_y [expr {$core_margin + $row_height * round(($core_height - $array_height) / 2.0 / $row_height)}]
} elseif {$bank_rows eq "edges"} {
  set crossbar_channel [expr {$core_height - 2 * $macro_height}]
  set array_y $core_margin
} else {
  error "bank_rows must be centred or edges, not $bank_rows"
}
puts [format "floorplan: fabric strip %.2f um, pin channels %.2f um, crossbar channel %.2f um" \
        $fabric_strip $pin_channel $crossbar_channel]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "no bank index in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}

foreach bank [lsort -integer -index 0 $banks] {
  lassign $bank index inst
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$array_x + $pair * (2 * $macro_width + $pin_channel)
               + $side * ($macro_width + $pin_channel)}]
  set y [expr {$array_y + (1 - $row) * ($macro_height + $crossbar_channel)}]
  set orientation [lindex $bank_orients $row $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %d %s %s at %.3f %.3f" $index [$inst getName] $orientation \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Scan flops
scan_replace_flops
read_sdc $sdc_file
source $repo_dir/constraints/flow_margins.sdc

# Canary taps on the main flops' D nets
canary_follow_main
canary_report floorplan

# Pins
# Every signal pin keeps the layer and place it had in the outline's first
# routed layout (release 1.0 for the standard outline), from the fixed pin
# file, so that a rebuilt layout does not move a pin under the chip's routing.
# A port that the file lacks stops the floorplan. PIN_FILE names another file
# only for an outline's first layout.
set pin_file [open [env_or PIN_FILE $outline_dir/pins.csv]]
set fixed_pins {}
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction layer xlo ylo xhi yhi
  dict set fixed_pins $name [list $layer $xlo $ylo $xhi $yhi]
}
close $pin_file

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $fixed_pins $name]} {
    error "port $name is not in the pin file"
  }
  lassign [dict get $fixed_pins $name] layer xlo ylo xhi yhi
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($xlo + $xhi) / 2.0}] [expr {($ylo + $yhi) / 2.0}]] \
    -pin_size [list [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]]
  dict unset fixed_pins $name
}
if {[dict size $fixed_pins] > 0} {
  error "pin file names ports the netlist lacks: [dict keys $fixed_pins]"
}
puts "floorplan: pins placed from the pin file"

# Taps
# Rows are cut around the macros with a halo. The pin channels keep rows
# over 14 um wide, so they get taps too.
set macro_halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_dir/pdn.tcl
source $flow_dir/check_supply.tcl

write_db $floorplan_dir/floorplan.odb
write_def $floorplan_dir/floorplan.def
