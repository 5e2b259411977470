# Placed or routed layout with both corners, the functional constraints and parasitics

foreach name {CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: input $name is missing ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# A routed layout comes with its extracted parasitics and a built clock tree.
# CHECK_SPEF serves both corners unless CHECK_SPEF_FF names the fast corner's own.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  set spef_ff [expr {[info exists ::env(CHECK_SPEF_FF)] && $::env(CHECK_SPEF_FF) ne "" ? $::env(CHECK_SPEF_FF) : $spef}]
  foreach file [list $spef $spef_ff] {
    if {![file exists $file]} {
      puts "FAIL: parasitics $file are missing"
      exit 1
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_spef -corner ss $spef
  read_spef -corner ff $spef_ff
  puts "layout: $::env(CHECK_DEF) with parasitics from $spef (ss) and $spef_ff (ff), propagated clocks"
} else {
  read_sdc $::env(CHECK_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "layout: $::env(CHECK_DEF) with placement parasitics, ideal clocks"
}
