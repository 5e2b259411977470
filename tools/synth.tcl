# Synthesis of gable_mcu at the SS corner
# Words: output folder, thread count, top module, SDC file, then the RTL sources.

lassign $argv out threads top sdc
set sources [lrange $argv 4 end]
set_thread_count $threads

# Libraries
# The first library sets the units and the flops come from LVT alone, so LVT's sequential cells
# lead. The macro's view, in ns and pF, comes last.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
lappend libraries $kit/fakeram_256x64.lib
read_liberty $libraries

# Cells left out
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap after the floorplan.
# Scan flops, latches and clock gates come only from that swap and from the RTL's wrappers.
set_dont_use [get_lib_cells {*/DFFHQx4_* */SDF* */ICG* */DLL* */DHL* */*x1p*_ASAP7_*}]

read_rtl -top $top {*}$sources

# Registers keep their names and values
# Canary flops load the same data as their main flops and must never be joined with them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

link_design

# Delay lines and clock gates
foreach delay [get_cells -hierarchical *.u_mux1_0] {
    set_dont_touch [get_cells [string range [get_full_name $delay] 0 end-9]]
}
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells -hierarchical *.u_compare]

# Revision tie cells and their bit nets
# The RTL's keep attribute already holds the cells. Holding the nets too keeps
# their source names (g_bit[N].high or .low), which a metal fix has to find.
set_dont_touch [get_cells -hierarchical *.u_revision.g_bit*]
set_dont_touch [get_nets -hierarchical *.u_revision.g_bit*]

# The constraints read this to leave out what synthesis cannot use (constraints/interfaces.sdc).
set ::synthesis_run 1
read_sdc -read_dir /opt/signoff $sdc

# Clock gates from register enables
# Registers whose enable is often false get the kit's clock gate in place of the
# hold multiplexer; the layout connects each inferred gate's test enable to
# scan_en. The canary groups' main flops and canary flops keep a free clock,
# since the canary windows count from their shared clock leaf. The pipeline
# stage registers load on nearly every cycle of the workload: gated, they cost
# 228 gates and a tree buffer behind each for little saving (1.3 mW of clock
# network against the release's), so they keep their multiplexers too, as do
# the restart PC's lower 14 bits and the fabric port's head word, whose gates
# stayed open in every cycle of the workload. The restart PC's upper bits have
# the RTL's own gate. Each pattern must name registers: the step stops on
# SEQ-012, and tools/check_gating_except.py checks the netlist.
unset_dont_use [get_lib_cells */ICGx1_ASAP7_75t_L]
set_clock_gating -cells ICGx1_ASAP7_75t_L \
    -except {*.u_canary_* *.mem_result_q* *.fetch_pc_q* *.mul_result_q* *.wbreg_value_q*
             *.u_core.ex_* *.u_core.mem_* *.u_core.wb_* *.u_core.wbreg_* *.u_fetch.id_*
             *.u_core.restart_pc_low_q* u_fabric_port.head_*}

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_delay max -group_path_count 20 > $out/setup.txt
report_estimate -path_count 20 > $out/estimate.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

# Threshold voltage shares, which the SLVT limit counts by instances
set count [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    switch -regexp -- [get_property $cell ref_name] {
        {_ASAP7_75t_L$} { dict incr count LVT }
        {_ASAP7_75t_R$} { dict incr count RVT }
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        default { dict incr count other }
    }
}
set total 0
dict for {flavour number} $count { incr total $number }
set report [open $out/vt.txt w]
dict for {flavour number} $count {
    puts $report [format "%-6s %7d %6.2f%%" $flavour $number [expr {100.0 * $number / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

write_netlist $out/$top.v
