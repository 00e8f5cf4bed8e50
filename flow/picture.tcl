# Layout picture

source [file dirname [info script]]/common.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

read_physical_views
read_def $::env(FLOW_DEF)

# Leave out the fill, and the signal wires unless asked for. The display
# options go with save_image, since a session without a window ignores
# set_display_controls.
set options [list {Instances/Physical/* false}]
if {![info exists ::env(FLOW_PICTURE_WIRES)] || !$::env(FLOW_PICTURE_WIRES)} {
  lappend options {Nets/Signal false} {Nets/Clock false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
if {[info exists ::env(FLOW_PICTURE_AREA)]} {
  lappend arguments -area $::env(FLOW_PICTURE_AREA)
}
save_image -width $width {*}$arguments $::env(FLOW_PICTURE)
note "wrote $::env(FLOW_PICTURE)"
