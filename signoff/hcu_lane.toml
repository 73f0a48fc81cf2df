include = "signoff/hcu_lane.limits.toml"
design = "designs/hcu_lane.json"

# The stage whose database is judged; CI names an earlier one with -D.
[vars]
stage = "6_final"

[files]
synth = "build/hcu_lane/1_synth.v"
odb = "build/hcu_lane/$stage.odb"
gds = "build/hcu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcu_lane_shift.sdc"]

# Lane port budgets, as set in the lane SDCs (specification, Partition
# budgets): each leaves the other side of its boundary its share and the
# top's wiring. The first entry that names a port binds.
[[timing.port]]
name = ["rec_in*", "rec_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ins_*", "block_time*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 19.0]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["scan_in[2]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 20.5]
output_ns = [0.0, 20.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["rec_in*", "rec_out*"]
modes = ["shift"]
input_ns = [0.0, 18.5]
output_ns = [0.0, 18.5]

[[timing.port]]
name = ["scan_*", "test_mode", "rst_core_n", "rst_ring_n"]
modes = ["shift"]
input_ns = [0.0, 20.5]
output_ns = [0.0, 20.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Outputs that drive the top's wiring, loaded above the most that the routed
# top gives them
[[timing.port]]
name = ["ring_out_*", "scan_out*"]
load_ff = 350.0

[[timing.port]]
name = ["ins_valid", "ins_index*", "ins_level*"]
load_ff = 450.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after synthesis and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer of its own clock, and test_mode bypasses both in the test modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.request", "u_ring.u_config.acknowledge", "u_ring.u_config.fetch", "u_ring.u_counters.request", "u_ring.u_counters.acknowledge"]
reason = "four-phase handshakes of the configuration and counter transfers, each level signal through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.transfer_set"]
reason = "the transfer registers change only while the handshake is idle, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_counters.snapshot"]
reason = "the counter snapshot changes only while the handshake is idle, and the ring side loads it only on the synchronized request"

[[allow]]
what = "constant_output"
names = ["rec_out_header[21]", "rec_out_header[22]", "rec_out_header[23]", "rec_out_header[24]", "rec_out_header[25]", "rec_out_header[26]", "rec_out_header[27]", "rec_out_header[28]", "rec_out_header[29]", "rec_out_header[30]", "rec_out_header[31]"]
reason = "header bits 31 to 21 are reserved and zero on output"

[[allow]]
what = "unread_input"
names = ["rec_in_header[21]", "rec_in_header[22]", "rec_in_header[23]", "rec_in_header[24]", "rec_in_header[25]", "rec_in_header[26]", "rec_in_header[27]", "rec_in_header[28]", "rec_in_header[29]", "rec_in_header[30]", "rec_in_header[31]"]
reason = "header bits 31 to 21 are reserved and ignored on input"

# Release 1.1: area and clock-power recovery at frozen RTL (the project's own
# goals, beside the specification's limits; specification, Release 1.1)
[[goal]]
figure = "cell_area_um2"
max = 670000

[[goal]]
figure = "power_mw"
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 1140000
