source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(ECO_ROUTE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_DIR)/reports
set name $::env(ECO_ROUTE_NAME)

# fill, then every net without wires
# The clock nets come in as special wiring, which the router takes as fixed shapes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect
global_route -congestion_report_file $reports/${name}_congestion.rpt -verbose
detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
write_def $::env(ECO_ROUTE_OUT)
