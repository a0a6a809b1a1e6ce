# Interlock slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000                      # twice the 19,000-cell estimate; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% rail budget; the top grid takes 2%

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.04167                # 960 MHz, one eighth of 7,680 MT/s
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeregfile_64x64 = 4.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline, fixed at RTL freeze: 62.208 x 129.6 um holds the placed slice at 52% utilization,
# and the bound leaves 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 8140
