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

check_setup -verbose
puts "checked"
