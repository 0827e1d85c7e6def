include = ["signoff/tain_pwo.limits.toml", "signoff/tain_pwo_bumps.toml"]
design = "design.json"

[files]
synth = "build/tain_pwo/1_synth.v"
odb = "build/tain_pwo/6_final.odb"
gds = "build/tain_pwo/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tain_pwo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tain_pwo_shift.sdc"]

# Scan capture, where scan_en is timed as a data input
[[mode]]
name = "capture"
sdc = ["constraints/tain_pwo_capture.sdc"]

# The home slice, hardened once and placed eight times
[[macro]]
name = "pwo_slice"
lef = "build/pwo_slice/pwo_slice.lef"
gds = "build/pwo_slice/6_final.gds"
lib = { slow = "build/pwo_slice/pwo_slice_slow.lib", fast = "build/pwo_slice/pwo_slice_fast.lib", typical = "build/pwo_slice/pwo_slice_typical.lib" }
# The slice's own whole run, where make signoff-runs writes it
report = "build/signoff_runs/pwo_slice/report.json"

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
hold = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; each slice's scan inputs then come from the top's chain segment and lockup latches, where the RTL joins the slices' scan ports directly, and inside a slice they reach only scan muxes that scan_en = 0 holds"

# Scan ports, which the locked limits leave to us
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
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
modes = ["func", "capture"]
reason = "the core reset enters the core clock domain only through its pwo_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg"]
modes = ["func", "capture"]
reason = "the ring reset enters the ring clock domain only through its pwo_sync"

[[crossing]]
scheme = "synchroniser"
from = ["node_ring_copy_reg"]
to = ["u_ring_node.u_ring_reset_sync.stage1_reg"]
modes = ["func"]
reason = "the registered ring reset enters the top's core domain through the ring node's pwo_sync"

[[crossing]]
scheme = "other"
from = ["g_slice_reset[*].ring_copy_reg"]
to = ["u_slice*.ring_rst_n"]
modes = ["func"]
reason = "inside each slice the ring reset reaches the core domain only through the ring node's pwo_sync, which the slice's own crossings check passes; the slice's Liberty view shows only the pin"

[[crossing]]
scheme = "other"
from = ["scan_lockup_u_slice*_*"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "a slice's scan input reaches its first scan flop, on the ring clock, only in shift mode, where one shift clock drives both trees; in functional mode scan_en holds every scan mux, which the slice's Liberty view does not show"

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
