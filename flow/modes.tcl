# Functional and scan shift modes in one session

# The functional constraints drop hold between clk_aon and clk_core, but in
# shift the tester drives both clocks from one source and those paths keep
# their hold check. With the clk_aon tree about 160 ps shorter than the
# clk_core tree at SS, 49 such paths missed hold in shift, so every repair
# after the tree sees the shift mode beside the functional one. Shift setup
# at 100 MHz needs no repair.
proc add_shift_mode {} {
  global sdc_file shift_sdc_file repo_dir layout_corners
  set_mode func
  read_sdc $sdc_file
  source $repo_dir/constraints/flow_margins.sdc
  read_sdc -mode shift $shift_sdc_file
  foreach corner $layout_corners {
    set tag [string toupper $corner]
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {[string match "*_${tag}_*" $name] || $name eq "fakeram_256x64"} {
        lappend libraries $name
      }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode func
  puts "modes: [llength [get_modes]] modes in [llength [get_scenes]] scenes"
}
