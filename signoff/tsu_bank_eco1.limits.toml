# Lobby-TSU bank partition after its first ECO: the bank's limits from the specification, unchanged
kind = "block"
kit = "asap7"

# ceiling: twice the estimated 24,000 cells
cells = 48000

[limits]
# share of the 3% per rail left to the partition; the top has 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline fixed at RTL freeze: 94.176 x 132.840 um, the partition at 52%
# utilization with its eight SRAMs
[[goal]]
figure = "die_area_um2"
min = 12450
max = 12575
