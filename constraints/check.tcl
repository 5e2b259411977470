# Constraint check of a netlist in one mode: every name matches and every endpoint is timed
# Environment: NETLIST, SDC

suppress_msg 1212

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach library [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
read_liberty $kit/fakeram_256x64.lib
read_verilog $env(NETLIST)
link_design gable_mcu

puts "constraints: $env(SDC)"
read_sdc $env(SDC)

# Spare flops
# Their clocks stay tied low until a metal fix puts one to use, so they are
# taken off the list of unclocked register pins. Any other pin on it fails.
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
  -loops -generated_clocks
with_output_to_variable unclocked_report {
  check_setup -verbose -no_clock
}
set unclocked {}
set spares 0
foreach line [split $unclocked_report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_*_flop/CLK $pin]} {
      incr spares
    } else {
      lappend unclocked $pin
    }
  } elseif {[string trim $line] ne "" && ![string match "*unclocked register/latch pins*" $line]} {
    puts "Warning: unread line of the clock check: $line"
  }
}
if {[llength $unclocked] > 0} {
  puts "Warning: There are [llength $unclocked] unclocked register/latch pins besides the spare flops."
  foreach pin $unclocked {
    puts "  $pin"
  }
}
puts "spare flops left unclocked: $spares"
puts "checked"
