source $::env(DESIGN_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FIX_ROUTE_IN)
# The changed nets keep to the layers of their start wiring, so that the masks above stay as they are.
set_routing_layers -signal $::env(FIX_ROUTE_LAYERS) -clock $clock_layers
set reports [file dirname $::env(FIX_ROUTE_OUT)]/reports
file mkdir $reports

# only the changed nets have no wires; every other net is special wiring, which the router takes as fixed
# shapes, and the fill is the start's
global_route -congestion_report_file $reports/fix_congestion.rpt -verbose
detailed_route -output_drc $reports/fix_route_drc.rpt -verbose 1
write_def $::env(FIX_ROUTE_OUT)

set channel [open $reports/fix_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  puts "fix: $violations routing violations in $reports/fix_route_drc.rpt"
  exit 1
}
