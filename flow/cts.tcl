# Clock tree, timing repair and detailed placement

# A run can start again from the saved tree: CTS_FROM=repair.
set cts_steps {tree repair}
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set cts_dir $build_dir/cts
set first_step [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "tree"}]
set first [lsearch -exact $cts_steps $first_step]
if {$first < 0} {
  error "CTS_FROM must be one of $cts_steps"
}
if {$first == 0} {
  set start_db $build_dir/place/detail.odb
} else {
  set ::clock_tree_built 1
  set start_db $cts_dir/tree.odb
}

source $flow_dir/setup.tcl
file mkdir $cts_dir

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Sign-off asks for a buffer of its own at every port that switches. The
# clock ports get theirs from the tree. buffer_ports passes over a few
# inputs (scan_in[9], fab_req_write and mbist_start in our runs), so any
# port still without a buffer gets one by hand.
if {$first <= 0} {
  set port_buffer BUFx2_ASAP7_75t_L
  buffer_ports -inputs -outputs -buffer_cell $port_buffer

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_buffer_net
      puts "cts: buffer added at port [$bterm getName]"
    }
  }
  detailed_placement

  # Timing repair removes buffers that it did not add, a port's buffer among
  # them (scan_in[9] was left bare once), so each port's buffer is held.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend port_buffers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $port_buffers]
  puts "cts: [llength $port_buffers] port buffers held"
}

# Clock tree
if {$first <= 0} {
  # The SRAM clock pins stay connected. Each macro is the only load of its
  # bank's clock gate, so the builder has no group of macros to put on a tree
  # of its own, and it buffers and balances each gate's branch with the
  # registers. Taking the pins off for the build left the gates where the
  # placement had put them, up to 55 um from their macros, and the macros then
  # got their clock 165 ps late with a slew of 350 ps at SS. The clock report
  # checks that the macros stay within the registers' latency.
  #
  # The clock gates sit early in the tree, and without a bound on the span
  # of a cluster one leaf buffer drove ten of them across 85 um, with 75 ps
  # of slew at TT. Clusters are held to 40 um.
  #
  # The tree's buffers and cluster drivers may be BUFx6f as well as BUFx12f:
  # with BUFx12f alone, every small branch behind a clock gate got a large
  # buffer, and the workload's clock network drew 0.3 mW more.
  #
  # The bounds on skew and slew are options of the router's own, kept with
  # the tools.
  source $repo_dir/tools/hooks/clock_tree.tcl
  estimate_parasitics -placement
  clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
    -sink_clustering_max_diameter 40 \
    {*}$clock_tree_options
  canary_share_clock

  write_db $cts_dir/tree.odb
  write_def $cts_dir/tree.def

  set ::clock_tree_built 1
}

# Port budgets count from the mean register arrival once clocks are
# propagated, so the constraints are read again over the built tree, with
# the shift mode beside them.
source $flow_dir/modes.tcl
add_shift_mode

# Timing repair
# Setup is repaired at SS and hold at FF. The SRAM inputs ask for 50 ps of
# hold, about five buffers each, which the pin channels leave room for.
estimate_parasitics -placement
repair_design
canary_follow_main
canary_drive_taps 50 40
repair_timing -setup -setup_margin 5

# Later clock for the worst capture flops
# Where a worst setup path's capture clock arrives well before its launch
# clock (40.6 ps early on release 1.0's worst path), its capture flop gets a
# leaf of its own behind one buffer, which delays its clock by the buffer.
# A flop is taken only if its own hold and the setup of the paths it
# launches keep the buffer's delay and a margin. Canary and main flops stay
# on their shared leaf. Slacks here are in ps.
set late_leaf_buffer BUFx2_ASAP7_75t_R
set late_leaf_delay_ps 15.0
set late_leaf_margin_ps 10.0
# The database escapes the brackets of a name and the timer does not, so both
# sides are compared without escapes (before, a main flop could be moved).
set canary_flops {}
foreach pair [canary_pairs] {
  foreach role {canary main} {
    lappend canary_flops [string map {\\ {}} [[dict get $pair $role] getName]]
  }
}
set late_leaf_tried {}
set late_leaf_count 0
for {set attempt 0} {$attempt < [env_or LATE_LEAF_MAX 8]} {incr attempt} {
  estimate_parasitics -placement
  set chosen ""
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set flop [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[string match */D $pin] && [string map {\\ {}} $flop] ni $canary_flops && $flop ni $late_leaf_tried
        && [llength [get_pins -quiet $flop/QN]] == 1} {
      set chosen $flop
      set setup_ps [get_property $path slack]
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  lappend late_leaf_tried $chosen
  set hold_ps [get_property [get_pins $chosen/D] slack_min]
  set launch_ps [get_property [get_pins $chosen/QN] slack_max]
  if {$hold_ps < $late_leaf_delay_ps + $late_leaf_margin_ps
      || $launch_ps < $setup_ps + $late_leaf_delay_ps + $late_leaf_margin_ps} {
    puts [format "cts: %s kept on its leaf: setup %.1f ps, hold %.1f ps, launched paths %.1f ps" \
            $chosen $setup_ps $hold_ps $launch_ps]
    continue
  }
  insert_buffer -load_pins [get_pins $chosen/CLK] -buffer_cell $late_leaf_buffer \
    -buffer_name late_leaf_$late_leaf_count -net_name late_leaf_net_$late_leaf_count
  incr late_leaf_count
  estimate_parasitics -placement
  puts [format "cts: %s moved to a later leaf: setup %.1f ps, now %.1f ps; hold %.1f ps, launched paths %.1f ps before" \
          $chosen $setup_ps [get_property [get_pins $chosen/D] slack_max] $hold_ps $launch_ps]
}
puts "cts: $late_leaf_count capture flops on later leaves"

repair_timing -hold -hold_margin 5
canary_follow_main
detailed_placement
check_placement -verbose
canary_report cts
spare_report cts

write_db $cts_dir/cts.odb
write_def $cts_dir/cts.def

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -corner ff -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
