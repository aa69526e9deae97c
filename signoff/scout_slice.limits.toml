# Scouting stream unit, slice level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 46000                     # twice the slice estimate of 23,000

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% budget; the top holds the other 2%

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2
# Power, and the static drop computed from it, over the sustained window of the workload run: reset and the drain
# at the end are left out
workload = "+test=sustained_workload +seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[goal]]
figure = "bench_sustained_slots_per_crossing"
min = 44.0

# Outline at RTL freeze: 170 x 69 um, which places the slice's cells and eight macros at the specified 46%
[[goal]]
figure = "die_area_um2"
min = 11700.0
max = 11750.0

# Release 1.1: power of the slice at TT over that window
[[goal]]
figure = "power_mw"
max = 40.0
