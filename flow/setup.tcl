# Design, libraries and constraints for every layout stage

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [env_or BUILD_DIR $repo_dir/build]

# Outline
# Each outline keeps its sizes, bumps, pins and spare groups in a folder of its
# own: flow/ for the standard outline, flow/NAME/ for a derivative.
set outline [env_or OUTLINE standard]
set outline_dir [env_or OUTLINE_DIR [expr {$outline eq "standard" ? $flow_dir : "$flow_dir/$outline"}]]
if {![file exists $outline_dir/outline.tcl]} {
  error "no outline settings in $outline_dir"
}
source $outline_dir/outline.tcl

set design gable_mcu
set netlist [env_or NETLIST $repo_dir/build/synth/gable_mcu.v]
set sdc_file [env_or SDC $repo_dir/constraints/func.sdc]
# The scan shift mode of the same grade as SDC
set shift_sdc_file [env_or SHIFT_SDC $repo_dir/constraints/shift.sdc]

set_thread_count [env_or LAYOUT_THREADS 4]

# Timing libraries
# A script may name its own corners before it sources this file.
if {![info exists layout_corners]} {
  set layout_corners {ss ff}
}
define_corners {*}$layout_corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $layout_corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macro has a typical view only, used at every corner
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# Physical views and netlist, or a saved stage
if {[info exists start_db]} {
  if {![file exists $start_db]} {
    error "missing $start_db: run the stage before"
  }
  read_db $start_db
} else {
  if {![file exists $netlist]} {
    error "missing netlist $netlist"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_verilog $netlist
  link_design $design
}

# Constraints
# On a fresh netlist the floorplan reads them after the scan flop swap,
# because the timer drops exceptions on the pins of a replaced cell.
if {![file exists $sdc_file]} {
  error "missing constraints $sdc_file"
}
if {[info exists start_db]} {
  read_sdc $sdc_file
  source $repo_dir/constraints/flow_margins.sdc
}

# Parasitic estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* DFFHQx4_* SDF* ICG* DLL* DHL*}

# Delay lines
# Their delay cells and tap muxes are the canary window, so neither repair nor
# buffer removal may touch them.
set delay_line_cells [get_cells -quiet *u_delay_line.u_*]
if {[llength $delay_line_cells] == 0} {
  error "no delay-line cells found"
}
set_dont_touch $delay_line_cells

# Canary pairs
source $flow_dir/canary.tcl

# Spare cells
# Once placed they are held in every later stage. The flops stay free, since
# a dont_touch flop stops the clock tree builder.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] > 0} {
  set_dont_touch [get_cells spare_* -filter "ref_name !~ SDFH*"]
  set_dont_touch [get_nets spare_*_low_*]
}
source $flow_dir/spares.tcl

# Revision tie cells and bit nets
# A metal fix changes the revision by moving a bit net between the cells of
# its pair, so neither cell nor net may be removed, merged or buffered.
set revision_ties [get_cells -quiet u_reg_bridge_aon.u_revision.g_bit*]
if {[llength $revision_ties] != 32} {
  error "expected 32 revision tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
