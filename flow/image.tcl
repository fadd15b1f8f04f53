set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)
set name $::env(IMAGE_NAME)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# cells and macros without the supply grid, and on a routed block with the clock tree alone
set signal_nets [expr {[info exists ::env(IMAGE_CLOCK_ONLY)] ? "false" : "true"}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_nets] $name.png

# placement density in 5 um bins
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
save_image -width $width -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} ${name}_density.png

# congestion after a quick global route
if {[info exists ::env(IMAGE_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -verbose -congestion_report_file ${name}_congestion.rpt
  gui::set_heatmap Routing ShowLegend 1
  save_image -width $width -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} ${name}_congestion.png
}
