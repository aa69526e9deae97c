# Scouting stream unit, top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000                     # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% budget; each slice holds the other 1%

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["trig*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["link*_credit", "idx_credit"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["link*", "idx_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 2.5
# Power, and the static drop computed from it, over the sustained window of the workload run: reset and the drain
# at the end are left out
workload = "+test=sustained_workload +seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[goal]]
figure = "bench_sustained_slots_per_crossing"
min = 44.0

# Outline at RTL freeze: 734 x 264 um, four slices with channels of at most 12 um over the index strip
[[goal]]
figure = "die_area_um2"
max = 193800.0

# Release 1.1: power of the whole unit, its four slices included, at TT over that window
[[goal]]
figure = "power_mw"
max = 175.0
