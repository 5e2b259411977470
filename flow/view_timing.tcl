# Read-back of the netlist, SPEF, SDC and Liberty views in static timing, one mode at one corner

set mode $::env(VIEW_MODE)
set corner [string tolower $::env(VIEW_CORNER)]
set tag [string toupper $corner]
set view_corners [list $corner]
source [file join [file dirname [info script]] view_setup.tcl]

proc fail {message} {
  error "view timing: $message"
}

# From here on every warning fails the read-back.
puts "view timing: kit libraries read"

read_verilog $view_base.v
link_design $design
read_spef ${view_base}_$tag.spef
read_sdc ${grade_base}_$mode.sdc

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated in [file tail ${grade_base}_$mode.sdc]"
  }
}
# The spare flops' clocks are tied low until a metal fix uses one, so they
# are the only unclocked register pins allowed.
with_output_to_variable setup_problems {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
    -loops -generated_clocks
}
with_output_to_variable unclocked_report {check_setup -verbose -no_clock}
set spare_clocks 0
foreach line [split $unclocked_report "\n"] {
  if {[regexp {^\s+spare_\d+_flop/CLK$} $line]} {
    incr spare_clocks
  } elseif {[string trim $line] ne "" && ![string match "*unclocked register/latch pins*" $line]} {
    append setup_problems "$line\n"
  }
}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  fail "check_setup finds faults with [file tail ${grade_base}_$mode.sdc]"
}
with_output_to_variable late {report_worst_slack -max -digits 2}
with_output_to_variable early {report_worst_slack -min -digits 2}
if {![regexp {worst slack (?:max )?([-0-9.]+)} $late -> setup_slack]
    || ![regexp {worst slack (?:min )?([-0-9.]+)} $early -> hold_slack]} {
  fail "no worst slack in '$late' and '$early'"
}
puts [format "read %s with %s at %s: %d clocks propagated, check_setup clean but %d spare flop clocks, worst setup slack %s ps, hold %s ps" \
        [file tail ${grade_base}_$mode.sdc] [file tail $view_base.v] $tag [llength [all_clocks]] $spare_clocks $setup_slack $hold_slack]

# The netlist and the timing model are read once, in the func session of
# each corner, the mode in which the model is written.
if {$mode eq "func"} {
  # Netlist: the routed database's logic cells, no more and no fewer
  set cells [lsort [lmap cell [get_cells *] {format "%s %s" [get_full_name $cell] [get_property $cell ref_name]}]]
  # The database escapes brackets in names that the timer holds plain.
  set handle [open $::env(VIEWS_WORK)/logic_instances.txt]
  set expected [lsort [split [string map {\\ {}} [string trimright [read $handle] \n]] \n]]
  close $handle
  if {$cells ne $expected} {
    foreach found $cells wanted $expected {
      if {$found ne $wanted} {
        fail "[file tail $view_base.v] has '$found' where the database has '$wanted'"
      }
    }
  }
  puts "read [file tail $view_base.v]: [llength $cells] instances, the database's logic cells"

  # Liberty: one cell with the netlist's ports, directions and timing arcs
  set library gable_mcu_$tag
  read_liberty ${grade_base}_$tag.lib
  set model [get_lib_cells -quiet $library/$design]
  if {[llength $model] != 1} {
    fail "no cell $design in library $library"
  }
  set ports [get_ports *]
  set model_bits 0
  foreach model_port [get_lib_pins $library/$design/*] {
    if {![$model_port is_bus] && ![$model_port is_pwr_gnd]} {
      incr model_bits
    }
  }
  if {$model_bits != [llength $ports]} {
    fail "the timing model has $model_bits ports, the netlist [llength $ports]"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set model_port [$model find_liberty_port $name]
    if {$model_port eq "NULL"} {
      fail "port $name is missing from the timing model"
    }
    if {[get_property $model_port direction] ne [get_property $port direction]} {
      fail "port $name is [get_property $model_port direction] in the model, [get_property $port direction] in the netlist"
    }
  }

  set roles {}
  set timed {}
  foreach arc_set [$model timing_arc_sets] {
    dict incr roles [$arc_set role]
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        lappend timed [$end name]
      }
    }
  }
  foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $roles $role]} {
      fail "the timing model has no $role arc"
    }
  }
  set untimed {}
  foreach port $ports {
    if {[get_full_name $port] ni $timed} {
      lappend untimed [get_full_name $port]
    }
  }
  puts [format "read %s: cell %s, %d ports as in the netlist, arcs %s, ports without arcs: %s" \
          [file tail ${grade_base}_$tag.lib] $design [llength $ports] \
          [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }] [join [lsort $untimed] { }]]
}
