set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# registers as written, so that sign-off and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# libraries at the slow corner, the macro last
read_liberty {*}$::env(SYNTH_LIBS)

# flops without a scan twin, the slow adder cells and the platform's congestion bars
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  FAx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

read_rtl -top $::env(SYNTH_TOP) -parameter CHECKPOINTS=$::env(CHECKPOINTS) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# effort: medium for the 900 MHz revisions as released, high for a speed grade (tools.mk)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/bpu.v

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
