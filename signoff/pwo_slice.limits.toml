# Home slice, from the Tain-PWO specification
kind = "block"
kit = "asap7"

# Planned 22,000 instances; the ceiling is twice that
cells = 44000

# Drop limit 3 % per rail at 1.25 x full load, shared with the top level.
# The slice's share is 0.625 % at 1.25 x, so 0.5 % at the sustained run.
[limits]
ir_drop_pct = 0.5

# Every SRAM is taken at its enabled power in the drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M6"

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

# Outline at the 54 % starting utilization and about 1:1.4, from the first
# synthesis: 172.8 x 123.12 um
[[goal]]
figure = "die_area_um2"
max = 21300
