# Ticket unit: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # twice the 22,000-cell estimate; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0                  # the ticket unit's share of the 3% rail budget; the top grid takes 2%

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline, fixed at RTL freeze: 60.912 x 155.52 um holds the placed ticket unit at 58% utilization,
# and the bound leaves 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 9560
