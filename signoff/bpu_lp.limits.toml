# Hinsdale-BPU low-power revision: sign-off limits, from the specification
# Core clock 900 MHz on the ECO revision's interface (redirect 55%, prediction 50%, refill exit in the eastern
# third of the south edge) and release 1.0's outline, with the register files' clocks gated.

kind = "block"
kit = "asap7"

# planned size, corrected at the first synthesis to about 25,000 placed cells at 48 checkpoints;
# this is a ceiling at twice that
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

# core clock 900 MHz and register ring 100 MHz in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets as a share of the port's clock period, functional mode
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["redirect_*"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["refill_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# the core reset reaches fetch_ready and retire_ready within its cycle, so that no port accepts a transfer
# in reset; the top delivers it within a fifth of the period
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port at the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained two-thread throughput, one prediction per cycle
[[goal]]
figure = "bench_prediction_rate_pct"
min = 100.0

# outline of release 1.0 (166.05 x 110.70 um), so that the revision takes the same place at the top
[[goal]]
figure = "die_area_um2"
max = 18480.0

# power at the workload, with 1.5 mW added for each register file: at most 70% of the ECO revision's 142.7 mW
[[goal]]
figure = "power_mw"
max = 100.0
