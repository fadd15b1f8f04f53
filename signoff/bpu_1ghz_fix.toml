# R3-2 fixed in metal on the 1.0 GHz grade's routed layout with spares
include = "signoff/bpu_1ghz.limits.toml"
design = "design_1ghz_fix.json"

[vars]
flow = "build/flow_1ghz"
fix = "build/fix"

[files]
synth = "$fix/1_synth_1ghz/bpu.v"
def = "$fix/bpu_1ghz/6_final.def"
gds = "$fix/bpu_1ghz/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bpu_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bpu_1ghz_shift.sdc"]

[frozen]
start = "$flow/5_route.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only fix of design review row R3-2 on spare cells: cells, places, fill, the clock tree and the pins stay, and only the nets that the fix rewires are routed again, on M2 to M4, so that the layers listed keep every shape. M5 and V4 change because a copy of ring_rst_n that the fix reads loses its old wiring there when it is routed again, and M1 because each new V1 via has its bottom enclosure on a cell pin there"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.snapshot_request", "u_ring.snapshot_ack"]
reason = "toggles of the configuration and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_word", "u_ring.snapshot_word"]
reason = "words that their handshake holds still while the other side loads them, on a synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["spare_ring*_ring_clk_flop_*"]
reason = "the configuration tag of R3-2 on the spare ring-clock flop that the fix takes, which the ring loads with its word and holds still while the core compares it on the synchronized request toggle"

[[allow]]
what = "unread_input"
names = ["fetch_pc[0]", "fetch_pc[1]", "redirect_pc[0]", "redirect_pc[1]", "retire_pc[0]", "retire_pc[1]",
         "retire_target[0]", "retire_target[1]", "retire_pc[20]", "retire_pc[21]", "retire_pc[22]", "retire_pc[23]",
         "retire_pc[24]", "retire_pc[25]", "retire_pc[26]", "retire_pc[27]", "retire_pc[28]", "retire_pc[29]",
         "retire_pc[30]", "retire_pc[31]", "retire_pc[32]", "retire_pc[33]", "retire_pc[34]", "retire_pc[35]",
         "retire_pc[36]", "retire_pc[37]", "retire_pc[38]", "retire_pc[39]", "retire_pc[40]", "retire_pc[41]",
         "retire_pc[42]", "retire_pc[43]", "retire_pc[44]", "retire_pc[45]", "retire_pc[46]", "retire_pc[47]"]
reason = "instructions are 4-byte aligned, so PC bits 1:0 carry nothing, and an update indexes and tags its entries with retire_pc[19:2] alone; the ports keep the full 48-bit addresses of the interface"

[[extra_bench]]
top = "bpu_tb"
files = ["build/fix/src/tb/bpu_model_pkg.sv", "build/fix/src/tb/bpu_traffic_pkg.sv", "build/fix/src/tb/bpu_tb.sv"]
plusargs = [
  "+test=reset_core +seed=11 +period_ns=1.111",
  "+test=reset_core +seed=20 +period_ns=1.111",
  "+test=reset_core +seed=23 +period_ns=1.111",
  "+test=reset_core +seed=26 +period_ns=1.111",
  "+test=reset_core +seed=27 +period_ns=1.111",
  "+test=reset_core +seed=28 +period_ns=1.111",
  "+test=reset_core +seed=32 +period_ns=1.111",
  "+test=reset_core +seed=36 +period_ns=1.111",
  "+test=reset_core +seed=38 +period_ns=1.111",
  "+test=reset_core +seed=1 +period_ns=1.0",
  "+test=reset_core +seed=4 +period_ns=1.0",
  "+test=reset_core +seed=21 +period_ns=1.0",
  "+test=reset_core +seed=26 +period_ns=1.0",
  "+test=reset_core +seed=35 +period_ns=1.0",
  "+test=reset_core +seed=36 +period_ns=1.0",
  "+test=reset_ring +seed=36 +period_ns=1.111",
  "+test=reset_ring +seed=105 +period_ns=1.111",
  "+test=reset_ring +seed=137 +period_ns=1.111",
  "+test=reset_ring +seed=265 +period_ns=1.111",
  "+test=reset_ring +seed=291 +period_ns=1.111",
  "+test=reset_ring +seed=298 +period_ns=1.111",
  "+test=reset_ring +seed=388 +period_ns=1.111",
  "+test=reset_ring +seed=7 +period_ns=1.0",
  "+test=reset_ring +seed=8 +period_ns=1.0",
  "+test=reset_ring +seed=9 +period_ns=1.0",
  "+test=reset_ring +seed=12 +period_ns=1.0",
  "+test=reset_ring +seed=17 +period_ns=1.0",
  "+test=reset_ring +seed=23 +period_ns=1.0",
  "+test=reset_ring +seed=28 +period_ns=1.0",
  "+test=reset_ring +seed=29 +period_ns=1.0",
  "+test=reset_ring +seed=30 +period_ns=1.0",
  "+test=reset_ring +seed=33 +period_ns=1.0",
  "+test=reset_ring +seed=36 +period_ns=1.0",
  "+test=reset_ring +seed=105 +period_ns=1.0",
  "+test=reset_ring +seed=132 +period_ns=1.0",
  "+test=reset_ring +seed=137 +period_ns=1.0",
  "+test=reset_ring +seed=249 +period_ns=1.0",
  "+test=reset_ring +seed=265 +period_ns=1.0",
  "+test=reset_ring +seed=291 +period_ns=1.0",
  "+test=reset_ring +seed=298 +period_ns=1.0",
  "+test=reset_ring +seed=388 +period_ns=1.0",
  "+test=collision +seed=5 +period_ns=1.111",
  "+test=collision +seed=11 +period_ns=1.111",
  "+test=collision +seed=29 +period_ns=1.111",
  "+test=collision +seed=5 +period_ns=1.0",
  "+test=collision +seed=11 +period_ns=1.0",
  "+test=collision +seed=29 +period_ns=1.0",
  "+test=shared_code +seed=12 +period_ns=1.111",
  "+test=shared_code +seed=25 +period_ns=1.111",
  "+test=shared_code +seed=34 +period_ns=1.111",
  "+test=shared_code +seed=39 +period_ns=1.111",
  "+test=shared_code +seed=12 +period_ns=1.0",
  "+test=shared_code +seed=25 +period_ns=1.0",
  "+test=shared_code +seed=39 +period_ns=1.0",
  "+test=bypass +seed=38 +period_ns=1.111",
  "+test=clear_once +seed=1 +period_ns=1.111",
  "+test=clear_once +seed=2 +period_ns=1.111",
  "+test=clear_once +seed=3 +period_ns=1.111",
  "+test=clear_once +seed=4 +period_ns=1.111",
  "+test=clear_once +seed=1 +period_ns=1.0",
  "+test=clear_once +seed=2 +period_ns=1.0",
  "+test=clear_once +seed=3 +period_ns=1.0",
  "+test=clear_once +seed=4 +period_ns=1.0",
  "+test=reset_ring_ready +seed=1 +period_ns=1.0",
  "+test=reset_core_ready +seed=1 +period_ns=1.0",
  "+test=reset_core_clear +seed=1 +period_ns=1.0",
]
