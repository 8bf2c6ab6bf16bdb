set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] settings $level.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set supply [expr {$stage eq "grid"}]
set clock [expr {$stage eq "clock"}]
set options {}
foreach {control value} [list "Nets/Power" $supply "Nets/Ground" $supply "Nets/Signal" false "Nets/Clock" $clock \
                           "Blockages/Routing" false "Blockages/Placement" false] {
  lappend options -display_option [list $control $value]
}
save_image -width $picture_width {*}$options $::env(PICTURE)
