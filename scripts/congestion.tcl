# Congestion map

set def_file $::env(CONGESTION_DEF)
set png_file $::env(CONGESTION_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout after the clock tree
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
set macros {fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(AON_MACROS)] && $::env(AON_MACROS) ne ""} {
  set macros $::env(AON_MACROS)
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Route globally with the flow's layers and capacity
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/../flow/grt_prepare.tcl
global_route -allow_congestion -verbose

# Draw the routing congestion over the cells and macros
set view [string map [list PNG_FILE $png_file] {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.45 PNG_FILE
}]
gui::show $view false
puts "Congestion: wrote $png_file"
