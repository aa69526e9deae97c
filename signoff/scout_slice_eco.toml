include = "signoff/scout_slice.limits.toml"
design = "designs/scout_slice_eco.json"

# ECO revision: the pT-zero rule, made on the routed database of the frozen slice
[files]
synth = "build/scout_slice_eco/1_synth.v"
odb = "build/scout_slice_eco/6_final.odb"
gds = "build/scout_slice_eco/6_final.gds"

[frozen]
start = "build/scout_slice/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
except = ["pt_zero_rule_reg"]
reason = "the rule's enable is the one new flop, placed on an existing leaf of the tree"

# The specification allows up to 150 cells per slice to be added or moved.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/scout_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scout_slice.shift.sdc"]

# The shipped model of the register file has other ports than its LEF and Liberty views.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched by location after global placement"

# The slice's own port budgets, as shares of the core period in both modes, with the drivers and loads of the SDC
[[timing.port]]
name = ["in_*"]
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["link_credit"]
input_pct = [0.0, 53.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["link_*"]
output_pct = [0.0, 53.0]
load_ff = 6

# The ring hop's inputs decode the frame before the first register and its outputs leave from registers, so the
# half period that the hop leaves inside the slices is split 30% in and 20% out.
[[timing.port]]
name = ["ring_in_*"]
input_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n"]
input_pct = [0.0, 75.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
output_pct = [0.0, 80.0]
load_ff = 35

[[timing.port]]
name = ["wc_*"]
output_pct = [0.0, 75.0]
load_ff = 35

# Scan ports: half the period in shift mode, a nominal tenth in functional mode
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 50.0]
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 10.0]
load_ff = 4

[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"
