# Metal-only change on the routed release database
# Environment: ECO_START_DB (routed database with fill), ECO_CHANGE (the
# change, a Tcl file of eco_connect and eco_disconnect calls), ECO_DIR

set flow_dir [file dirname [file normalize [info script]]]
set start_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl
add_shift_mode

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# Every cell as it stands: master, place, orientation and status
proc eco_cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set cells_before [eco_cell_table]

# Change commands
# A change may only reconnect pins of cells that are already placed. Nets it
# names that do not exist are created. Every net whose pins change loses its
# wires and is routed again.
set eco_nets {}
set eco_pins 0

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_touch {net} {
  global eco_nets
  if {$net ne "NULL" && [lsearch -exact $eco_nets [$net getName]] < 0} {
    lappend eco_nets [$net getName]
  }
}

# Spares and their tie nets are dont_touch, which the database enforces on
# every connection. The flags are lifted for the one edit and set again, so
# that the cells and nets keep them for later fixes.
proc eco_with_touch {iterm net command} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  eval $command
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

proc eco_disconnect {inst_name pin} {
  global eco_pins
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  eco_touch $net
  eco_with_touch $iterm $net [list $iterm disconnect]
  incr eco_pins
  puts "eco: $inst_name/$pin disconnected"
}

proc eco_connect {inst_name pin net_name} {
  global eco_pins
  set block [ord::get_db_block]
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: net $net_name created"
  }
  set old_net [$iterm getNet]
  eco_touch $old_net
  eco_touch $net
  if {$old_net ne "NULL"} {
    eco_with_touch $iterm $old_net [list $iterm disconnect]
  }
  eco_with_touch $iterm $net [list $iterm connect $net]
  incr eco_pins
  puts "eco: $inst_name/$pin connected to $net_name"
}

# Net on a pin, for the change file
proc eco_net_of {inst_name pin} {
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$net getName]
}

# Instance names are in no drawn layer, so a change may rename a cell to
# follow the patched RTL. The cell guard compares it under its new name.
set eco_renames {}

proc eco_rename {inst_name new_name} {
  global eco_renames
  if {![[eco_find_inst $inst_name] rename $new_name]} {
    error "eco: $inst_name cannot take the name $new_name"
  }
  dict set eco_renames $inst_name $new_name
  puts "eco: $inst_name renamed $new_name"
}

# Nearest spare of a kind whose output is still open
proc eco_spare {kind near_name} {
  set block [ord::get_db_block]
  set near_box [[eco_find_inst $near_name] getBBox]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "spare_*_$kind" [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$near_box xMin]) + abs([$box yMin] - [$near_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  puts [format "eco: spare %s is %.1f um from %s" $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $near_name]
  return $best
}

# Change
global_route -start_incremental
source $::env(ECO_CHANGE)
if {[llength $eco_nets] == 0} {
  error "eco: the change touched no net"
}
foreach name $eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $eco_pins pins reconnected, [llength $eco_nets] nets to route: [lsort $eco_nets]"
global_route -end_incremental

# The change must leave every cell as it was
dict for {old_name new_name} $eco_renames {
  dict set cells_before $new_name [dict get $cells_before $old_name]
  dict unset cells_before $old_name
}
set cells_after [eco_cell_table]
set changed 0
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
  if {![dict exists $cells_after $name]} {
    puts "eco: cell $name removed"
    incr changed
  } elseif {![dict exists $cells_before $name]} {
    puts "eco: cell $name added"
    incr changed
  } elseif {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
    puts "eco: cell $name changed from [dict get $cells_before $name] to [dict get $cells_after $name]"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed cells added, removed, moved or changed"
}
puts "eco: [dict size $cells_after] cells, none added, removed, moved or changed, [dict size $eco_renames] renamed"

# Routing of the changed nets
file delete -force $eco_dir/drc.rpt
set_thread_count [env_or DETAIL_ROUTE_THREADS 4]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
set_thread_count [env_or LAYOUT_THREADS 4]
set violations 0
if {[file exists $eco_dir/drc.rpt]} {
  set report [open $eco_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations violations left by the router"

# The router must not have moved a cell either
set cells_routed [eco_cell_table]
if {$cells_routed ne $cells_after} {
  error "eco: detailed routing changed the cells"
}
global_connect

write_db $eco_dir/gable_mcu.odb
write_def $eco_dir/gable_mcu.def
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco_dir/gable_mcu.v

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/gable_mcu.spef
read_spef $eco_dir/gable_mcu.spef
report_checks -corner ss -path_delay max -group_path_count 3
report_checks -corner ff -path_delay min -group_path_count 3
puts [format "eco: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
if {$violations > 0} {
  error "eco: the router left $violations violations"
}
