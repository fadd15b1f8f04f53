include = "signoff/bpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/bpu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bpu_shift.sdc"]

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
