# LEF abstract and netlists of the routed block

set view_base $::env(VIEWS_DIR)/gable_mcu
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {left bottom right top} {
  return "        RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
}

# Bump plan
# Each bump lands on the straps of its own net under its pad.
set bump_file [open $::env(BUMPS)]
set pad_side ""
set bumps {}
foreach line [split [read $bump_file] \n] {
  if {[regexp {Pad: ([0-9.]+) x ([0-9.]+) um} $line -> pad_side]} {
    continue
  }
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name x y net
  lappend bumps [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $net]
}
close $bump_file
if {$pad_side eq "" || [llength $bumps] == 0} {
  error "no pad size or no bumps in $::env(BUMPS)"
}
set half_pad [expr {round($pad_side * $dbu / 2)}]

# Macro
set lef [open $view_base.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO gable_mcu"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN gable_mcu 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Signal pins as placed
set signal_pins 0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
  incr signal_pins
}

# Supply pins at the bumps
# A pin is the part of each M9 strap of the bump's net that lies under its pad, one port a bump.
foreach net {VDD VSS} use {POWER GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "no $net pin in the routed database"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  set ports 0
  foreach bump $bumps {
    lassign $bump name x y bump_net
    if {$bump_net ne $net} {
      continue
    }
    set shapes {}
    foreach strap $straps {
      lassign $strap left bottom right top
      set left [expr {max($left, $x - $half_pad)}]
      set right [expr {min($right, $x + $half_pad)}]
      set bottom [expr {max($bottom, $y - $half_pad)}]
      set top [expr {min($top, $y + $half_pad)}]
      if {$left < $right && $bottom < $top} {
        lappend shapes [rect $left $bottom $right $top]
      }
    }
    if {[llength $shapes] == 0} {
      error "bump $name has no $net strap under its pad"
    }
    puts $lef "    PORT"
    puts $lef "      CLASS BUMP ;"
    puts $lef "      LAYER M9 ;"
    puts $lef [join $shapes \n]
    puts $lef "    END"
    incr ports
    puts "abstract: bump $name on [llength $shapes] $net straps"
  }
  puts $lef "  END $net"
  set bump_ports($net) $ports
}

# Obstructions
# Signals route on M1 to M7 only, so those layers are closed over the whole
# outline, keep-out included. M8 and M9 carry the grid alone.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
puts $lef "  OBS"
foreach layer $obstruction_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
puts $lef "  END"
puts $lef "END gable_mcu\n\nEND LIBRARY"
close $lef
puts [format "abstract: %s x %s um, %d signal pins, %d VDD and %d VSS bumps, obstructions on %s" \
        [microns [$die dx]] [microns [$die dy]] $signal_pins $bump_ports(VDD) $bump_ports(VSS) \
        [join $obstruction_layers {, }]]

# Netlists
# Physical-only cells (taps, fill, decaps) are those without a signal pin.
set physical {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
    incr physical_count
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $view_base.v
write_verilog -include_pwr_gnd ${view_base}_physical.v
puts [format "abstract: netlists of %d instances, %d of them physical-only (%s)" \
        [llength [$block getInsts]] $physical_count [join $physical {, }]]
