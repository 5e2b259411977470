# Kit libraries at the view corners, for the hand-off views and their read-back

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne "" ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set design gable_mcu

# A script names its corners (ss, tt, ff) before it sources this file.
define_corners {*}$view_corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $view_corners {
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

# Every view is named after the block. The Liberty and SDC views of a grade
# other than 960 MHz are in a folder of their own.
set view_base $::env(VIEWS_DIR)/$design
set grade_base $view_base
if {[info exists ::env(VIEWS_GRADE_DIR)] && $::env(VIEWS_GRADE_DIR) ne ""} {
  set grade_base $::env(VIEWS_GRADE_DIR)/$design
}
