# Layout picture

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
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

# Draw cells, macros and pins in a hidden window, where the display
# controls apply
set view [string map [list PNG_FILE $png_file] {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.45 PNG_FILE
}]
gui::show $view false
puts "Picture: wrote $png_file"
