# Gardiner-RSF slice: the specification's limits, for both revisions
kind = "block"
kit = "asap7"
cells = 160000                   # ceiling: twice the 80,000-cell estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x32 = 0.8 }

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Fabric channels, owner-forward and back-invalidate included (west)
[[timing.port]]
name = ["req*", "ofw_*", "binv_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Memory-controller and home-agent channels (east)
[[timing.port]]
name = ["mc_*", "ha_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite (south)
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Scan ports (south)
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput on the workload run: NUM_BANKS/4 at eight banks
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

# Ingress port to memory-controller port without bank conflict
[[goal]]
figure = "bench_max_direct_latency_cycles"
max = 8

# Outline frozen at RTL freeze: die 258.336 x 309.690 um, core 256.176 x 307.530 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 80004.1
