include = "signoff/pwo_slice.limits.toml"
design = "designs/pwo_slice.json"

[files]
synth = "build/pwo_slice/1_synth.v"
odb = "build/pwo_slice/6_final.odb"
gds = "build/pwo_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwo_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwo_slice_shift.sdc"]

# Scan capture, where scan_en is timed as a data input
[[mode]]
name = "capture"
sdc = ["constraints/pwo_slice_capture.sdc"]

# Our own models: the kit ships none for the data RAM and the wrong ports for the register file
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Partition budgets, derived in the Tain-PWO constraints document
[[timing.port]]
name = "bus*"
modes = ["func"]
input_ns = [0.04, 0.65]

[[timing.port]]
name = "rel_ptr*"
modes = ["func"]
input_ns = [0.04, 0.65]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.04, 0.65]

[[timing.port]]
name = "ack_vec*"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "queue_credit*"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "llc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]

# Shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "bus*"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "rel_ptr*"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Capture mode, on the shift clock
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "bus*"
modes = ["capture"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "rel_ptr*"
modes = ["capture"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=sustained"

# Lockup latches where a scan chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch holds the chain's data for the half cycle where it passes from one clock tree to the next"

# Crossings between the ring clock and the core clock, through the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_ack_reg", "u_ring_node.cfg_request_reg", "u_ring_node.cfg_want_reg", "u_ring_node.status_ack_reg", "u_ring_node.status_request_reg"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each through a pwo_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.stage1_reg"]
modes = ["func"]
reason = "the ring reset reaches the core only through its pwo_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold[*]_reg"]
to = ["u_ring_node.status_copy0[*]_reg", "u_ring_node.status_copy1[*]_reg"]
reason = "status held in the core domain until the ring has taken it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_hold[*]_reg"]
to = ["u_ring_node.cfg[*]_reg"]
reason = "configuration held in the ring domain until the core has taken it behind the synchronized request"
