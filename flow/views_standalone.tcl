source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set sdc $::env(VIEW_SDC)

# The session must not see the sign-off command's procedures, or the check proves nothing.
if {[file exists /opt/signoff/sdc.tcl]} {
  puts "FAIL the sign-off command's installation is visible"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# constraints read alone on the netlist
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {"clk" ni $clocks} {
  puts "FAIL [file tail $sdc] defines no clk"
  exit 1
}
set channel [open $::env(VIEW_RESULT) w]
puts $channel "[file tail $sdc] clocks $clocks, [llength [get_ports *]] ports, without the sign-off installation"
close $channel
