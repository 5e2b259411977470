# Read-back of the netlist with physical cells in the router's database, against the routed database's instances

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne "" ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set netlist $::env(VIEWS_DIR)/gable_mcu_physical.v

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_verilog $netlist
link_design gable_mcu

set block [ord::get_db_block]
set instances {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lappend instances "[$inst getName] [$master getName]"
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr physical
  }
}
if {$physical == 0} {
  error "netlist check: $netlist holds no physical-only cell"
}

# The same instances of the same cells as the routed database
set handle [open $::env(VIEWS_WORK)/instances.txt]
set expected [split [string trimright [read $handle] \n] \n]
close $handle
set instances [lsort $instances]
if {$instances ne $expected} {
  foreach found $instances wanted $expected {
    if {$found ne $wanted} {
      error "netlist check: $netlist has '$found' where the database has '$wanted'"
    }
  }
}

# Every supply pin of every cell is connected.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "netlist check: $open_supplies supply pins are open in $netlist"
}
puts "read [file tail $netlist]: [llength $instances] instances as in the database, $physical of them physical-only, every supply pin connected"
