# Palmela-OFE sign-off limits, from the specification.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized cell count: twice the planned 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.5

# Core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Feature stream, west edge
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Flow stream and status, east edge
[[timing.port]]
name = "flow_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Gyro samples, south edge, on the fabric clock
[[timing.port]]
name = "gyro_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks and resets, south edge
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift, every port at the tester's 2 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained throughput, cycles per pixel per level when unstalled
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

# Sustained throughput of each pyramid level, unstalled rows only
[[goal]]
figure = "bench_cycles_per_pixel_l0"
max = 8.0

[[goal]]
figure = "bench_cycles_per_pixel_l1"
max = 8.0

[[goal]]
figure = "bench_cycles_per_pixel_l2"
max = 8.0

# Outline fixed at RTL freeze: 288.576 x 192.240 um (3:2), sized for 54%
# utilization over the area that macros, halos and the keep-out leave
[[goal]]
figure = "die_area_um2"
min = 55470
max = 55480
