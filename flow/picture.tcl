# Layout picture from a DEF

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Cell outlines, macros and pins only: the rails and straps would hide them.
# With SIGNAL_LAYERS set (as M2-M7), the signal wires on those layers are
# drawn too, and the supply nets are left out.
set shown {}
if {[info exists ::env(SIGNAL_LAYERS)] && [regexp {^M(\d)-M(\d)$} $::env(SIGNAL_LAYERS) -> low high]} {
  for {set level $low} {$level <= $high} {incr level} {
    lappend shown M$level
  }
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {[llength $shown] > 0} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image {*}$options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(PNG)
