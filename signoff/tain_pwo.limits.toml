# Tain-PWO top level, from the Tain-PWO specification
kind = "block"
kit = "asap7"

# Planned 14,000 instances of the top's own; the ceiling is twice that
cells = 28000

# Drop limit 3 % per rail at 1.25 x full load, shared with the slices.
# The top's share is 2.375 % at 1.25 x, so 1.9 % at the sustained run.
[limits]
ir_drop_pct = 1.9

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register ring, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Root ports, across the die
[[timing.port]]
name = "rp*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# LLC banks, which abut
[[timing.port]]
name = "llc*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Two writes per cycle sustained, from the bench's sustained run
[[goal]]
figure = "bench_writes_per_kcycle"
min = 1990

# Outline: two rows of four slices of 172.8 x 123.12 um, channels of at most
# 12 um, the root-port column and the spine, 770.7 um wide and at most 353 um
# high
[[goal]]
figure = "die_area_um2"
max = 272000
