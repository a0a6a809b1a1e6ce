# Interlock top: limits from the specification
kind = "block"
kit = "asap7"
cells = 18000                      # twice the top's own 9,000-cell estimate; synthesis settings alone move the count by half
related_clocks = [["clk", "aclk"]] # aclk is clk divided by two, from the same generator

[limits]
ir_drop_pct = 2.0                  # the top grid's share of the 3% rail budget; each partition takes 1%

[timing]
max_delay_ns = 1.0                 # reset inputs, bounded to one core period

# Named clocks first: for each key the first entry that matches binds.
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.08333                # AXI4-Lite at half the core clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.04167                # 960 MHz, one eighth of 7,680 MT/s
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz, clk and aclk alike
uncertainty_ns = [0.008, 0.030]

# Port budgets: named interfaces first, then the rest
[[timing.port]]
name = "sw*"                       # shader write ports, north edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "td_*"                      # ticket return to shader dispatch, west edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "l2b*"                      # L2 bank ports, south edge, across the fabric
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "axi_*"                     # AXI4-Lite, east edge, against aclk
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"                         # rasterizer stamps (west edge) and every other port
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency, from the top-level testbench's FIGURE lines
[[goal]]
figure = "bench_accepted_per_cycle"   # steady-state window of at least 2,000 cycles
min = 3.99

[[goal]]
figure = "bench_issued_per_cycle"     # L2 writes, same kind of window
min = 3.99

[[goal]]
figure = "bench_overlap_drain_per_cycle"   # each slice, one quad, overlapping primitives
min = 0.995

[[goal]]
figure = "bench_eligible_latency_cycles"   # longest arrival to L2 port, without contention
max = 12

# Outline, fixed at RTL freeze: 365.904 x 164.16 um (2.23:1) holds the ticket unit and four slices
# in a row with 10.4 um channels under the crossbar band; the bound leaves 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 60660
