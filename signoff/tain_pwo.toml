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

# The home slice, hardened once and placed eight times
[[macro]]
name = "pwo_slice"
lef = "build/pwo_slice/pwo_slice.lef"
gds = "build/pwo_slice/6_final.gds"
lib = { slow = "build/pwo_slice/pwo_slice_slow.lib", fast = "build/pwo_slice/pwo_slice_fast.lib", typical = "build/pwo_slice/pwo_slice_typical.lib" }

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=sustained"
