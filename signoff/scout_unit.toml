include = "signoff/scout_unit.limits.toml"
design = "designs/scout_unit.json"

[files]
synth = "build/scout_unit/1_synth.v"
odb = "build/scout_unit/6_final.odb"
gds = "build/scout_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scout_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scout_unit.shift.sdc"]

# The hardened slice, by the views written from its own routed database
[[macro]]
name = "scout_slice"
lef = "build/scout_slice/views/scout_slice.lef"
gds = "build/scout_slice/6_final.gds"
lib = { slow = "build/scout_slice/views/scout_slice_slow.lib", typical = "build/scout_slice/views/scout_slice_typical.lib", fast = "build/scout_slice/views/scout_slice_fast.lib" }

# The register files inside the slices; the shipped model has other ports than the views.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched by location after global placement"

# Scan ports: half the period of their chain's clock in shift mode, a nominal 2% in functional mode
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 50.0]
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 2.0]
load_ff = 4

# Shift mode keeps the functional budgets as written.
[[timing.port]]
name = ["trig*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["link*_credit", "idx_credit"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["link*", "idx_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of the SDC
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["trig*", "link*_credit", "idx_credit", "ring_cmd_*", "core_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["link*", "idx_*", "ring_cmd_ready", "ring_rsp_*"]
load_ff = 10

# Bumps on M9, written by scripts/bump_sources.py
[power]
sources.VDD = [
    ["M9", 8.48, 10], ["M9", 8.48, 16], ["M9", 8.48, 22], ["M9", 13.88, 10], ["M9", 13.88, 16], ["M9", 13.88, 22],
    ["M9", 19.28, 10], ["M9", 19.28, 16], ["M9", 19.28, 22], ["M9", 73.28, 10], ["M9", 73.28, 16], ["M9", 73.28, 22],
    ["M9", 78.68, 10], ["M9", 78.68, 16], ["M9", 78.68, 22], ["M9", 84.08, 10], ["M9", 84.08, 16], ["M9", 84.08, 22],
    ["M9", 138.08, 10], ["M9", 138.08, 16], ["M9", 138.08, 22], ["M9", 143.48, 10], ["M9", 143.48, 16], ["M9", 143.48, 22],
    ["M9", 148.88, 10], ["M9", 148.88, 16], ["M9", 148.88, 22], ["M9", 202.88, 10], ["M9", 202.88, 16], ["M9", 202.88, 22],
    ["M9", 208.28, 10], ["M9", 208.28, 16], ["M9", 208.28, 22], ["M9", 213.68, 10], ["M9", 213.68, 16], ["M9", 213.68, 22],
    ["M9", 267.68, 10], ["M9", 267.68, 16], ["M9", 267.68, 22], ["M9", 273.08, 10], ["M9", 273.08, 16], ["M9", 273.08, 22],
    ["M9", 278.48, 10], ["M9", 278.48, 16], ["M9", 278.48, 22], ["M9", 332.48, 10], ["M9", 332.48, 16], ["M9", 332.48, 22],
    ["M9", 337.88, 10], ["M9", 337.88, 16], ["M9", 337.88, 22], ["M9", 343.28, 10], ["M9", 343.28, 16], ["M9", 343.28, 22],
    ["M9", 397.28, 10], ["M9", 397.28, 16], ["M9", 397.28, 22], ["M9", 402.68, 10], ["M9", 402.68, 16], ["M9", 402.68, 22],
    ["M9", 408.08, 10], ["M9", 408.08, 16], ["M9", 408.08, 22], ["M9", 456.68, 10], ["M9", 456.68, 16], ["M9", 456.68, 22],
    ["M9", 462.08, 10], ["M9", 462.08, 16], ["M9", 462.08, 22], ["M9", 467.48, 10], ["M9", 467.48, 16], ["M9", 467.48, 22],
    ["M9", 521.48, 10], ["M9", 521.48, 16], ["M9", 521.48, 22], ["M9", 526.88, 10], ["M9", 526.88, 16], ["M9", 526.88, 22],
    ["M9", 532.28, 10], ["M9", 532.28, 16], ["M9", 532.28, 22], ["M9", 586.28, 10], ["M9", 586.28, 16], ["M9", 586.28, 22],
    ["M9", 591.68, 10], ["M9", 591.68, 16], ["M9", 591.68, 22], ["M9", 597.08, 10], ["M9", 597.08, 16], ["M9", 597.08, 22],
    ["M9", 651.08, 10], ["M9", 651.08, 16], ["M9", 651.08, 22], ["M9", 656.48, 10], ["M9", 656.48, 16], ["M9", 656.48, 22],
    ["M9", 661.88, 10], ["M9", 661.88, 16], ["M9", 661.88, 22], ["M9", 715.88, 10], ["M9", 715.88, 16], ["M9", 715.88, 22],
    ["M9", 721.28, 10], ["M9", 721.28, 16], ["M9", 721.28, 22], ["M9", 726.68, 10], ["M9", 726.68, 16], ["M9", 726.68, 22],
    ["M9", 40.88, 42], ["M9", 40.88, 48], ["M9", 40.88, 54], ["M9", 46.28, 42], ["M9", 46.28, 48], ["M9", 46.28, 54],
    ["M9", 51.68, 42], ["M9", 51.68, 48], ["M9", 51.68, 54], ["M9", 105.68, 42], ["M9", 105.68, 48], ["M9", 105.68, 54],
    ["M9", 111.08, 42], ["M9", 111.08, 48], ["M9", 111.08, 54], ["M9", 116.48, 42], ["M9", 116.48, 48], ["M9", 116.48, 54],
    ["M9", 170.48, 42], ["M9", 170.48, 48], ["M9", 170.48, 54], ["M9", 175.88, 42], ["M9", 175.88, 48], ["M9", 175.88, 54],
    ["M9", 181.28, 42], ["M9", 181.28, 48], ["M9", 181.28, 54], ["M9", 235.28, 42], ["M9", 235.28, 48], ["M9", 235.28, 54],
    ["M9", 240.68, 42], ["M9", 240.68, 48], ["M9", 240.68, 54], ["M9", 246.08, 42], ["M9", 246.08, 48], ["M9", 246.08, 54],
    ["M9", 300.08, 42], ["M9", 300.08, 48], ["M9", 300.08, 54], ["M9", 305.48, 42], ["M9", 305.48, 48], ["M9", 305.48, 54],
    ["M9", 310.88, 42], ["M9", 310.88, 48], ["M9", 310.88, 54], ["M9", 364.88, 42], ["M9", 364.88, 48], ["M9", 364.88, 54],
    ["M9", 370.28, 42], ["M9", 370.28, 48], ["M9", 370.28, 54], ["M9", 375.68, 42], ["M9", 375.68, 48], ["M9", 375.68, 54],
    ["M9", 424.28, 42], ["M9", 424.28, 48], ["M9", 424.28, 54], ["M9", 429.68, 42], ["M9", 429.68, 48], ["M9", 429.68, 54],
    ["M9", 435.08, 42], ["M9", 435.08, 48], ["M9", 435.08, 54], ["M9", 489.08, 42], ["M9", 489.08, 48], ["M9", 489.08, 54],
    ["M9", 494.48, 42], ["M9", 494.48, 48], ["M9", 494.48, 54], ["M9", 499.88, 42], ["M9", 499.88, 48], ["M9", 499.88, 54],
    ["M9", 553.88, 42], ["M9", 553.88, 48], ["M9", 553.88, 54], ["M9", 559.28, 42], ["M9", 559.28, 48], ["M9", 559.28, 54],
    ["M9", 564.68, 42], ["M9", 564.68, 48], ["M9", 564.68, 54], ["M9", 618.68, 42], ["M9", 618.68, 48], ["M9", 618.68, 54],
    ["M9", 624.08, 42], ["M9", 624.08, 48], ["M9", 624.08, 54], ["M9", 629.48, 42], ["M9", 629.48, 48], ["M9", 629.48, 54],
    ["M9", 683.48, 42], ["M9", 683.48, 48], ["M9", 683.48, 54], ["M9", 688.88, 42], ["M9", 688.88, 48], ["M9", 688.88, 54],
    ["M9", 694.28, 42], ["M9", 694.28, 48], ["M9", 694.28, 54], ["M9", 8.48, 74], ["M9", 8.48, 80], ["M9", 8.48, 86],
    ["M9", 13.88, 74], ["M9", 13.88, 80], ["M9", 13.88, 86], ["M9", 19.28, 74], ["M9", 19.28, 80], ["M9", 19.28, 86],
    ["M9", 73.28, 74], ["M9", 73.28, 80], ["M9", 73.28, 86], ["M9", 78.68, 74], ["M9", 78.68, 80], ["M9", 78.68, 86],
    ["M9", 84.08, 74], ["M9", 84.08, 80], ["M9", 84.08, 86], ["M9", 138.08, 74], ["M9", 138.08, 80], ["M9", 138.08, 86],
    ["M9", 143.48, 74], ["M9", 143.48, 80], ["M9", 143.48, 86], ["M9", 148.88, 74], ["M9", 148.88, 80], ["M9", 148.88, 86],
    ["M9", 202.88, 74], ["M9", 202.88, 80], ["M9", 202.88, 86], ["M9", 208.28, 74], ["M9", 208.28, 80], ["M9", 208.28, 86],
    ["M9", 213.68, 74], ["M9", 213.68, 80], ["M9", 213.68, 86], ["M9", 267.68, 74], ["M9", 267.68, 80], ["M9", 267.68, 86],
    ["M9", 273.08, 74], ["M9", 273.08, 80], ["M9", 273.08, 86], ["M9", 278.48, 74], ["M9", 278.48, 80], ["M9", 278.48, 86],
    ["M9", 332.48, 74], ["M9", 332.48, 80], ["M9", 332.48, 86], ["M9", 337.88, 74], ["M9", 337.88, 80], ["M9", 337.88, 86],
    ["M9", 343.28, 74], ["M9", 343.28, 80], ["M9", 343.28, 86], ["M9", 397.28, 74], ["M9", 397.28, 80], ["M9", 397.28, 86],
    ["M9", 402.68, 74], ["M9", 402.68, 80], ["M9", 402.68, 86], ["M9", 408.08, 74], ["M9", 408.08, 80], ["M9", 408.08, 86],
    ["M9", 456.68, 74], ["M9", 456.68, 80], ["M9", 456.68, 86], ["M9", 462.08, 74], ["M9", 462.08, 80], ["M9", 462.08, 86],
    ["M9", 467.48, 74], ["M9", 467.48, 80], ["M9", 467.48, 86], ["M9", 521.48, 74], ["M9", 521.48, 80], ["M9", 521.48, 86],
    ["M9", 526.88, 74], ["M9", 526.88, 80], ["M9", 526.88, 86], ["M9", 532.28, 74], ["M9", 532.28, 80], ["M9", 532.28, 86],
    ["M9", 586.28, 74], ["M9", 586.28, 80], ["M9", 586.28, 86], ["M9", 591.68, 74], ["M9", 591.68, 80], ["M9", 591.68, 86],
    ["M9", 597.08, 74], ["M9", 597.08, 80], ["M9", 597.08, 86], ["M9", 651.08, 74], ["M9", 651.08, 80], ["M9", 651.08, 86],
    ["M9", 656.48, 74], ["M9", 656.48, 80], ["M9", 656.48, 86], ["M9", 661.88, 74], ["M9", 661.88, 80], ["M9", 661.88, 86],
    ["M9", 715.88, 74], ["M9", 715.88, 80], ["M9", 715.88, 86], ["M9", 721.28, 74], ["M9", 721.28, 80], ["M9", 721.28, 86],
    ["M9", 726.68, 74], ["M9", 726.68, 80], ["M9", 726.68, 86], ["M9", 40.88, 106], ["M9", 40.88, 112], ["M9", 40.88, 118],
    ["M9", 46.28, 106], ["M9", 46.28, 112], ["M9", 46.28, 118], ["M9", 51.68, 106], ["M9", 51.68, 112], ["M9", 51.68, 118],
    ["M9", 105.68, 106], ["M9", 105.68, 112], ["M9", 105.68, 118], ["M9", 111.08, 106], ["M9", 111.08, 112], ["M9", 111.08, 118],
    ["M9", 116.48, 106], ["M9", 116.48, 112], ["M9", 116.48, 118], ["M9", 170.48, 106], ["M9", 170.48, 112], ["M9", 170.48, 118],
    ["M9", 175.88, 106], ["M9", 175.88, 112], ["M9", 175.88, 118], ["M9", 181.28, 106], ["M9", 181.28, 112], ["M9", 181.28, 118],
    ["M9", 235.28, 106], ["M9", 235.28, 112], ["M9", 235.28, 118], ["M9", 240.68, 106], ["M9", 240.68, 112], ["M9", 240.68, 118],
    ["M9", 246.08, 106], ["M9", 246.08, 112], ["M9", 246.08, 118], ["M9", 300.08, 106], ["M9", 300.08, 112], ["M9", 300.08, 118],
    ["M9", 305.48, 106], ["M9", 305.48, 112], ["M9", 305.48, 118], ["M9", 310.88, 106], ["M9", 310.88, 112], ["M9", 310.88, 118],
    ["M9", 364.88, 106], ["M9", 364.88, 112], ["M9", 364.88, 118], ["M9", 370.28, 106], ["M9", 370.28, 112], ["M9", 370.28, 118],
    ["M9", 375.68, 106], ["M9", 375.68, 112], ["M9", 375.68, 118], ["M9", 424.28, 106], ["M9", 424.28, 112], ["M9", 424.28, 118],
    ["M9", 429.68, 106], ["M9", 429.68, 112], ["M9", 429.68, 118], ["M9", 435.08, 106], ["M9", 435.08, 112], ["M9", 435.08, 118],
    ["M9", 489.08, 106], ["M9", 489.08, 112], ["M9", 489.08, 118], ["M9", 494.48, 106], ["M9", 494.48, 112], ["M9", 494.48, 118],
    ["M9", 499.88, 106], ["M9", 499.88, 112], ["M9", 499.88, 118], ["M9", 553.88, 106], ["M9", 553.88, 112], ["M9", 553.88, 118],
    ["M9", 559.28, 106], ["M9", 559.28, 112], ["M9", 559.28, 118], ["M9", 564.68, 106], ["M9", 564.68, 112], ["M9", 564.68, 118],
    ["M9", 618.68, 106], ["M9", 618.68, 112], ["M9", 618.68, 118], ["M9", 624.08, 106], ["M9", 624.08, 112], ["M9", 624.08, 118],
    ["M9", 629.48, 106], ["M9", 629.48, 112], ["M9", 629.48, 118], ["M9", 683.48, 106], ["M9", 683.48, 112], ["M9", 683.48, 118],
    ["M9", 688.88, 106], ["M9", 688.88, 112], ["M9", 688.88, 118], ["M9", 694.28, 106], ["M9", 694.28, 112], ["M9", 694.28, 118],
    ["M9", 8.48, 138], ["M9", 8.48, 144], ["M9", 8.48, 150], ["M9", 13.88, 138], ["M9", 13.88, 144], ["M9", 13.88, 150],
    ["M9", 19.28, 138], ["M9", 19.28, 144], ["M9", 19.28, 150], ["M9", 73.28, 138], ["M9", 73.28, 144], ["M9", 73.28, 150],
    ["M9", 78.68, 138], ["M9", 78.68, 144], ["M9", 78.68, 150], ["M9", 84.08, 138], ["M9", 84.08, 144], ["M9", 84.08, 150],
    ["M9", 138.08, 138], ["M9", 138.08, 144], ["M9", 138.08, 150], ["M9", 143.48, 138], ["M9", 143.48, 144], ["M9", 143.48, 150],
    ["M9", 148.88, 138], ["M9", 148.88, 144], ["M9", 148.88, 150], ["M9", 202.88, 138], ["M9", 202.88, 144], ["M9", 202.88, 150],
    ["M9", 208.28, 138], ["M9", 208.28, 144], ["M9", 208.28, 150], ["M9", 213.68, 138], ["M9", 213.68, 144], ["M9", 213.68, 150],
    ["M9", 267.68, 138], ["M9", 267.68, 144], ["M9", 267.68, 150], ["M9", 273.08, 138], ["M9", 273.08, 144], ["M9", 273.08, 150],
    ["M9", 278.48, 138], ["M9", 278.48, 144], ["M9", 278.48, 150], ["M9", 332.48, 138], ["M9", 332.48, 144], ["M9", 332.48, 150],
    ["M9", 337.88, 138], ["M9", 337.88, 144], ["M9", 337.88, 150], ["M9", 343.28, 138], ["M9", 343.28, 144], ["M9", 343.28, 150],
    ["M9", 397.28, 138], ["M9", 397.28, 144], ["M9", 397.28, 150], ["M9", 402.68, 138], ["M9", 402.68, 144], ["M9", 402.68, 150],
    ["M9", 408.08, 138], ["M9", 408.08, 144], ["M9", 408.08, 150], ["M9", 456.68, 138], ["M9", 456.68, 144], ["M9", 456.68, 150],
    ["M9", 462.08, 138], ["M9", 462.08, 144], ["M9", 462.08, 150], ["M9", 467.48, 138], ["M9", 467.48, 144], ["M9", 467.48, 150],
    ["M9", 521.48, 138], ["M9", 521.48, 144], ["M9", 521.48, 150], ["M9", 526.88, 138], ["M9", 526.88, 144], ["M9", 526.88, 150],
    ["M9", 532.28, 138], ["M9", 532.28, 144], ["M9", 532.28, 150], ["M9", 586.28, 138], ["M9", 586.28, 144], ["M9", 586.28, 150],
    ["M9", 591.68, 138], ["M9", 591.68, 144], ["M9", 591.68, 150], ["M9", 597.08, 138], ["M9", 597.08, 144], ["M9", 597.08, 150],
    ["M9", 651.08, 138], ["M9", 651.08, 144], ["M9", 651.08, 150], ["M9", 656.48, 138], ["M9", 656.48, 144], ["M9", 656.48, 150],
    ["M9", 661.88, 138], ["M9", 661.88, 144], ["M9", 661.88, 150], ["M9", 715.88, 138], ["M9", 715.88, 144], ["M9", 715.88, 150],
    ["M9", 721.28, 138], ["M9", 721.28, 144], ["M9", 721.28, 150], ["M9", 726.68, 138], ["M9", 726.68, 144], ["M9", 726.68, 150],
    ["M9", 40.88, 170], ["M9", 40.88, 176], ["M9", 40.88, 182], ["M9", 46.28, 170], ["M9", 46.28, 176], ["M9", 46.28, 182],
    ["M9", 51.68, 170], ["M9", 51.68, 176], ["M9", 51.68, 182], ["M9", 105.68, 170], ["M9", 105.68, 176], ["M9", 105.68, 182],
    ["M9", 111.08, 170], ["M9", 111.08, 176], ["M9", 111.08, 182], ["M9", 116.48, 170], ["M9", 116.48, 176], ["M9", 116.48, 182],
    ["M9", 170.48, 170], ["M9", 170.48, 176], ["M9", 170.48, 182], ["M9", 175.88, 170], ["M9", 175.88, 176], ["M9", 175.88, 182],
    ["M9", 181.28, 170], ["M9", 181.28, 176], ["M9", 181.28, 182], ["M9", 235.28, 170], ["M9", 235.28, 176], ["M9", 235.28, 182],
    ["M9", 240.68, 170], ["M9", 240.68, 176], ["M9", 240.68, 182], ["M9", 246.08, 170], ["M9", 246.08, 176], ["M9", 246.08, 182],
    ["M9", 300.08, 170], ["M9", 300.08, 176], ["M9", 300.08, 182], ["M9", 305.48, 170], ["M9", 305.48, 176], ["M9", 305.48, 182],
    ["M9", 310.88, 170], ["M9", 310.88, 176], ["M9", 310.88, 182], ["M9", 364.88, 170], ["M9", 364.88, 176], ["M9", 364.88, 182],
    ["M9", 370.28, 170], ["M9", 370.28, 176], ["M9", 370.28, 182], ["M9", 375.68, 170], ["M9", 375.68, 176], ["M9", 375.68, 182],
    ["M9", 424.28, 170], ["M9", 424.28, 176], ["M9", 424.28, 182], ["M9", 429.68, 170], ["M9", 429.68, 176], ["M9", 429.68, 182],
    ["M9", 435.08, 170], ["M9", 435.08, 176], ["M9", 435.08, 182], ["M9", 489.08, 170], ["M9", 489.08, 176], ["M9", 489.08, 182],
    ["M9", 494.48, 170], ["M9", 494.48, 176], ["M9", 494.48, 182], ["M9", 499.88, 170], ["M9", 499.88, 176], ["M9", 499.88, 182],
    ["M9", 553.88, 170], ["M9", 553.88, 176], ["M9", 553.88, 182], ["M9", 559.28, 170], ["M9", 559.28, 176], ["M9", 559.28, 182],
    ["M9", 564.68, 170], ["M9", 564.68, 176], ["M9", 564.68, 182], ["M9", 618.68, 170], ["M9", 618.68, 176], ["M9", 618.68, 182],
    ["M9", 624.08, 170], ["M9", 624.08, 176], ["M9", 624.08, 182], ["M9", 629.48, 170], ["M9", 629.48, 176], ["M9", 629.48, 182],
    ["M9", 683.48, 170], ["M9", 683.48, 176], ["M9", 683.48, 182], ["M9", 688.88, 170], ["M9", 688.88, 176], ["M9", 688.88, 182],
    ["M9", 694.28, 170], ["M9", 694.28, 176], ["M9", 694.28, 182], ["M9", 24.68, 201.812], ["M9", 24.68, 207.812], ["M9", 24.68, 213.812],
    ["M9", 30.08, 201.812], ["M9", 30.08, 207.812], ["M9", 30.08, 213.812], ["M9", 35.48, 201.812], ["M9", 35.48, 207.812], ["M9", 35.48, 213.812],
    ["M9", 57.08, 233.812], ["M9", 57.08, 239.812], ["M9", 57.08, 245.812], ["M9", 62.48, 233.812], ["M9", 62.48, 239.812], ["M9", 62.48, 245.812],
    ["M9", 67.88, 233.812], ["M9", 67.88, 239.812], ["M9", 67.88, 245.812], ["M9", 89.48, 201.812], ["M9", 89.48, 207.812], ["M9", 89.48, 213.812],
    ["M9", 94.88, 201.812], ["M9", 94.88, 207.812], ["M9", 94.88, 213.812], ["M9", 100.28, 201.812], ["M9", 100.28, 207.812], ["M9", 100.28, 213.812],
    ["M9", 121.88, 233.812], ["M9", 121.88, 239.812], ["M9", 121.88, 245.812], ["M9", 127.28, 233.812], ["M9", 127.28, 239.812], ["M9", 127.28, 245.812],
    ["M9", 132.68, 233.812], ["M9", 132.68, 239.812], ["M9", 132.68, 245.812], ["M9", 154.28, 201.812], ["M9", 154.28, 207.812], ["M9", 154.28, 213.812],
    ["M9", 159.68, 201.812], ["M9", 159.68, 207.812], ["M9", 159.68, 213.812], ["M9", 165.08, 201.812], ["M9", 165.08, 207.812], ["M9", 165.08, 213.812],
    ["M9", 208.28, 201.812], ["M9", 208.28, 207.812], ["M9", 208.28, 213.812], ["M9", 213.68, 201.812], ["M9", 213.68, 207.812], ["M9", 213.68, 213.812],
    ["M9", 219.08, 201.812], ["M9", 219.08, 207.812], ["M9", 219.08, 213.812], ["M9", 240.68, 233.812], ["M9", 240.68, 239.812], ["M9", 240.68, 245.812],
    ["M9", 246.08, 233.812], ["M9", 246.08, 239.812], ["M9", 246.08, 245.812], ["M9", 251.48, 233.812], ["M9", 251.48, 239.812], ["M9", 251.48, 245.812],
    ["M9", 273.08, 201.812], ["M9", 273.08, 207.812], ["M9", 273.08, 213.812], ["M9", 278.48, 201.812], ["M9", 278.48, 207.812], ["M9", 278.48, 213.812],
    ["M9", 283.88, 201.812], ["M9", 283.88, 207.812], ["M9", 283.88, 213.812], ["M9", 300.08, 233.812], ["M9", 300.08, 239.812], ["M9", 300.08, 245.812],
    ["M9", 305.48, 233.812], ["M9", 305.48, 239.812], ["M9", 305.48, 245.812], ["M9", 310.88, 233.812], ["M9", 310.88, 239.812], ["M9", 310.88, 245.812],
    ["M9", 332.48, 201.812], ["M9", 332.48, 207.812], ["M9", 332.48, 213.812], ["M9", 337.88, 201.812], ["M9", 337.88, 207.812], ["M9", 337.88, 213.812],
    ["M9", 343.28, 201.812], ["M9", 343.28, 207.812], ["M9", 343.28, 213.812], ["M9", 386.48, 201.812], ["M9", 386.48, 207.812], ["M9", 386.48, 213.812],
    ["M9", 391.88, 201.812], ["M9", 391.88, 207.812], ["M9", 391.88, 213.812], ["M9", 397.28, 201.812], ["M9", 397.28, 207.812], ["M9", 397.28, 213.812],
    ["M9", 418.88, 233.812], ["M9", 418.88, 239.812], ["M9", 418.88, 245.812], ["M9", 424.28, 233.812], ["M9", 424.28, 239.812], ["M9", 424.28, 245.812],
    ["M9", 429.68, 233.812], ["M9", 429.68, 239.812], ["M9", 429.68, 245.812], ["M9", 451.28, 201.812], ["M9", 451.28, 207.812], ["M9", 451.28, 213.812],
    ["M9", 456.68, 201.812], ["M9", 456.68, 207.812], ["M9", 456.68, 213.812], ["M9", 462.08, 201.812], ["M9", 462.08, 207.812], ["M9", 462.08, 213.812],
    ["M9", 483.68, 233.812], ["M9", 483.68, 239.812], ["M9", 483.68, 245.812], ["M9", 489.08, 233.812], ["M9", 489.08, 239.812], ["M9", 489.08, 245.812],
    ["M9", 494.48, 233.812], ["M9", 494.48, 239.812], ["M9", 494.48, 245.812], ["M9", 516.08, 201.812], ["M9", 516.08, 207.812], ["M9", 516.08, 213.812],
    ["M9", 521.48, 201.812], ["M9", 521.48, 207.812], ["M9", 521.48, 213.812], ["M9", 526.88, 201.812], ["M9", 526.88, 207.812], ["M9", 526.88, 213.812],
    ["M9", 570.08, 201.812], ["M9", 570.08, 207.812], ["M9", 570.08, 213.812], ["M9", 575.48, 201.812], ["M9", 575.48, 207.812], ["M9", 575.48, 213.812],
    ["M9", 580.88, 201.812], ["M9", 580.88, 207.812], ["M9", 580.88, 213.812], ["M9", 602.48, 233.812], ["M9", 602.48, 239.812], ["M9", 602.48, 245.812],
    ["M9", 607.88, 233.812], ["M9", 607.88, 239.812], ["M9", 607.88, 245.812], ["M9", 613.28, 233.812], ["M9", 613.28, 239.812], ["M9", 613.28, 245.812],
    ["M9", 634.88, 201.812], ["M9", 634.88, 207.812], ["M9", 634.88, 213.812], ["M9", 640.28, 201.812], ["M9", 640.28, 207.812], ["M9", 640.28, 213.812],
    ["M9", 645.68, 201.812], ["M9", 645.68, 207.812], ["M9", 645.68, 213.812], ["M9", 667.28, 233.812], ["M9", 667.28, 239.812], ["M9", 667.28, 245.812],
    ["M9", 672.68, 233.812], ["M9", 672.68, 239.812], ["M9", 672.68, 245.812], ["M9", 678.08, 233.812], ["M9", 678.08, 239.812], ["M9", 678.08, 245.812],
    ["M9", 699.68, 201.812], ["M9", 699.68, 207.812], ["M9", 699.68, 213.812], ["M9", 705.08, 201.812], ["M9", 705.08, 207.812], ["M9", 705.08, 213.812],
    ["M9", 710.48, 201.812], ["M9", 710.48, 207.812], ["M9", 710.48, 213.812],
]
sources.VSS = [
    ["M9", 43.58, 10], ["M9", 43.58, 16], ["M9", 43.58, 22], ["M9", 48.98, 10], ["M9", 48.98, 16], ["M9", 48.98, 22],
    ["M9", 54.38, 10], ["M9", 54.38, 16], ["M9", 54.38, 22], ["M9", 108.38, 10], ["M9", 108.38, 16], ["M9", 108.38, 22],
    ["M9", 113.78, 10], ["M9", 113.78, 16], ["M9", 113.78, 22], ["M9", 119.18, 10], ["M9", 119.18, 16], ["M9", 119.18, 22],
    ["M9", 173.18, 10], ["M9", 173.18, 16], ["M9", 173.18, 22], ["M9", 178.58, 10], ["M9", 178.58, 16], ["M9", 178.58, 22],
    ["M9", 183.98, 10], ["M9", 183.98, 16], ["M9", 183.98, 22], ["M9", 232.58, 10], ["M9", 232.58, 16], ["M9", 232.58, 22],
    ["M9", 237.98, 10], ["M9", 237.98, 16], ["M9", 237.98, 22], ["M9", 243.38, 10], ["M9", 243.38, 16], ["M9", 243.38, 22],
    ["M9", 297.38, 10], ["M9", 297.38, 16], ["M9", 297.38, 22], ["M9", 302.78, 10], ["M9", 302.78, 16], ["M9", 302.78, 22],
    ["M9", 308.18, 10], ["M9", 308.18, 16], ["M9", 308.18, 22], ["M9", 362.18, 10], ["M9", 362.18, 16], ["M9", 362.18, 22],
    ["M9", 367.58, 10], ["M9", 367.58, 16], ["M9", 367.58, 22], ["M9", 372.98, 10], ["M9", 372.98, 16], ["M9", 372.98, 22],
    ["M9", 426.98, 10], ["M9", 426.98, 16], ["M9", 426.98, 22], ["M9", 432.38, 10], ["M9", 432.38, 16], ["M9", 432.38, 22],
    ["M9", 437.78, 10], ["M9", 437.78, 16], ["M9", 437.78, 22], ["M9", 491.78, 10], ["M9", 491.78, 16], ["M9", 491.78, 22],
    ["M9", 497.18, 10], ["M9", 497.18, 16], ["M9", 497.18, 22], ["M9", 502.58, 10], ["M9", 502.58, 16], ["M9", 502.58, 22],
    ["M9", 556.58, 10], ["M9", 556.58, 16], ["M9", 556.58, 22], ["M9", 561.98, 10], ["M9", 561.98, 16], ["M9", 561.98, 22],
    ["M9", 567.38, 10], ["M9", 567.38, 16], ["M9", 567.38, 22], ["M9", 615.98, 10], ["M9", 615.98, 16], ["M9", 615.98, 22],
    ["M9", 621.38, 10], ["M9", 621.38, 16], ["M9", 621.38, 22], ["M9", 626.78, 10], ["M9", 626.78, 16], ["M9", 626.78, 22],
    ["M9", 680.78, 10], ["M9", 680.78, 16], ["M9", 680.78, 22], ["M9", 686.18, 10], ["M9", 686.18, 16], ["M9", 686.18, 22],
    ["M9", 691.58, 10], ["M9", 691.58, 16], ["M9", 691.58, 22], ["M9", 11.18, 42], ["M9", 11.18, 48], ["M9", 11.18, 54],
    ["M9", 16.58, 42], ["M9", 16.58, 48], ["M9", 16.58, 54], ["M9", 21.98, 42], ["M9", 21.98, 48], ["M9", 21.98, 54],
    ["M9", 75.98, 42], ["M9", 75.98, 48], ["M9", 75.98, 54], ["M9", 81.38, 42], ["M9", 81.38, 48], ["M9", 81.38, 54],
    ["M9", 86.78, 42], ["M9", 86.78, 48], ["M9", 86.78, 54], ["M9", 140.78, 42], ["M9", 140.78, 48], ["M9", 140.78, 54],
    ["M9", 146.18, 42], ["M9", 146.18, 48], ["M9", 146.18, 54], ["M9", 151.58, 42], ["M9", 151.58, 48], ["M9", 151.58, 54],
    ["M9", 200.18, 42], ["M9", 200.18, 48], ["M9", 200.18, 54], ["M9", 205.58, 42], ["M9", 205.58, 48], ["M9", 205.58, 54],
    ["M9", 210.98, 42], ["M9", 210.98, 48], ["M9", 210.98, 54], ["M9", 264.98, 42], ["M9", 264.98, 48], ["M9", 264.98, 54],
    ["M9", 270.38, 42], ["M9", 270.38, 48], ["M9", 270.38, 54], ["M9", 275.78, 42], ["M9", 275.78, 48], ["M9", 275.78, 54],
    ["M9", 329.78, 42], ["M9", 329.78, 48], ["M9", 329.78, 54], ["M9", 335.18, 42], ["M9", 335.18, 48], ["M9", 335.18, 54],
    ["M9", 340.58, 42], ["M9", 340.58, 48], ["M9", 340.58, 54], ["M9", 394.58, 42], ["M9", 394.58, 48], ["M9", 394.58, 54],
    ["M9", 399.98, 42], ["M9", 399.98, 48], ["M9", 399.98, 54], ["M9", 405.38, 42], ["M9", 405.38, 48], ["M9", 405.38, 54],
    ["M9", 459.38, 42], ["M9", 459.38, 48], ["M9", 459.38, 54], ["M9", 464.78, 42], ["M9", 464.78, 48], ["M9", 464.78, 54],
    ["M9", 470.18, 42], ["M9", 470.18, 48], ["M9", 470.18, 54], ["M9", 524.18, 42], ["M9", 524.18, 48], ["M9", 524.18, 54],
    ["M9", 529.58, 42], ["M9", 529.58, 48], ["M9", 529.58, 54], ["M9", 534.98, 42], ["M9", 534.98, 48], ["M9", 534.98, 54],
    ["M9", 588.98, 42], ["M9", 588.98, 48], ["M9", 588.98, 54], ["M9", 594.38, 42], ["M9", 594.38, 48], ["M9", 594.38, 54],
    ["M9", 599.78, 42], ["M9", 599.78, 48], ["M9", 599.78, 54], ["M9", 648.38, 42], ["M9", 648.38, 48], ["M9", 648.38, 54],
    ["M9", 653.78, 42], ["M9", 653.78, 48], ["M9", 653.78, 54], ["M9", 659.18, 42], ["M9", 659.18, 48], ["M9", 659.18, 54],
    ["M9", 713.18, 42], ["M9", 713.18, 48], ["M9", 713.18, 54], ["M9", 718.58, 42], ["M9", 718.58, 48], ["M9", 718.58, 54],
    ["M9", 723.98, 42], ["M9", 723.98, 48], ["M9", 723.98, 54], ["M9", 43.58, 74], ["M9", 43.58, 80], ["M9", 43.58, 86],
    ["M9", 48.98, 74], ["M9", 48.98, 80], ["M9", 48.98, 86], ["M9", 54.38, 74], ["M9", 54.38, 80], ["M9", 54.38, 86],
    ["M9", 108.38, 74], ["M9", 108.38, 80], ["M9", 108.38, 86], ["M9", 113.78, 74], ["M9", 113.78, 80], ["M9", 113.78, 86],
    ["M9", 119.18, 74], ["M9", 119.18, 80], ["M9", 119.18, 86], ["M9", 173.18, 74], ["M9", 173.18, 80], ["M9", 173.18, 86],
    ["M9", 178.58, 74], ["M9", 178.58, 80], ["M9", 178.58, 86], ["M9", 183.98, 74], ["M9", 183.98, 80], ["M9", 183.98, 86],
    ["M9", 232.58, 74], ["M9", 232.58, 80], ["M9", 232.58, 86], ["M9", 237.98, 74], ["M9", 237.98, 80], ["M9", 237.98, 86],
    ["M9", 243.38, 74], ["M9", 243.38, 80], ["M9", 243.38, 86], ["M9", 297.38, 74], ["M9", 297.38, 80], ["M9", 297.38, 86],
    ["M9", 302.78, 74], ["M9", 302.78, 80], ["M9", 302.78, 86], ["M9", 308.18, 74], ["M9", 308.18, 80], ["M9", 308.18, 86],
    ["M9", 362.18, 74], ["M9", 362.18, 80], ["M9", 362.18, 86], ["M9", 367.58, 74], ["M9", 367.58, 80], ["M9", 367.58, 86],
    ["M9", 372.98, 74], ["M9", 372.98, 80], ["M9", 372.98, 86], ["M9", 426.98, 74], ["M9", 426.98, 80], ["M9", 426.98, 86],
    ["M9", 432.38, 74], ["M9", 432.38, 80], ["M9", 432.38, 86], ["M9", 437.78, 74], ["M9", 437.78, 80], ["M9", 437.78, 86],
    ["M9", 491.78, 74], ["M9", 491.78, 80], ["M9", 491.78, 86], ["M9", 497.18, 74], ["M9", 497.18, 80], ["M9", 497.18, 86],
    ["M9", 502.58, 74], ["M9", 502.58, 80], ["M9", 502.58, 86], ["M9", 556.58, 74], ["M9", 556.58, 80], ["M9", 556.58, 86],
    ["M9", 561.98, 74], ["M9", 561.98, 80], ["M9", 561.98, 86], ["M9", 567.38, 74], ["M9", 567.38, 80], ["M9", 567.38, 86],
    ["M9", 615.98, 74], ["M9", 615.98, 80], ["M9", 615.98, 86], ["M9", 621.38, 74], ["M9", 621.38, 80], ["M9", 621.38, 86],
    ["M9", 626.78, 74], ["M9", 626.78, 80], ["M9", 626.78, 86], ["M9", 680.78, 74], ["M9", 680.78, 80], ["M9", 680.78, 86],
    ["M9", 686.18, 74], ["M9", 686.18, 80], ["M9", 686.18, 86], ["M9", 691.58, 74], ["M9", 691.58, 80], ["M9", 691.58, 86],
    ["M9", 11.18, 106], ["M9", 11.18, 112], ["M9", 11.18, 118], ["M9", 16.58, 106], ["M9", 16.58, 112], ["M9", 16.58, 118],
    ["M9", 21.98, 106], ["M9", 21.98, 112], ["M9", 21.98, 118], ["M9", 75.98, 106], ["M9", 75.98, 112], ["M9", 75.98, 118],
    ["M9", 81.38, 106], ["M9", 81.38, 112], ["M9", 81.38, 118], ["M9", 86.78, 106], ["M9", 86.78, 112], ["M9", 86.78, 118],
    ["M9", 140.78, 106], ["M9", 140.78, 112], ["M9", 140.78, 118], ["M9", 146.18, 106], ["M9", 146.18, 112], ["M9", 146.18, 118],
    ["M9", 151.58, 106], ["M9", 151.58, 112], ["M9", 151.58, 118], ["M9", 200.18, 106], ["M9", 200.18, 112], ["M9", 200.18, 118],
    ["M9", 205.58, 106], ["M9", 205.58, 112], ["M9", 205.58, 118], ["M9", 210.98, 106], ["M9", 210.98, 112], ["M9", 210.98, 118],
    ["M9", 264.98, 106], ["M9", 264.98, 112], ["M9", 264.98, 118], ["M9", 270.38, 106], ["M9", 270.38, 112], ["M9", 270.38, 118],
    ["M9", 275.78, 106], ["M9", 275.78, 112], ["M9", 275.78, 118], ["M9", 329.78, 106], ["M9", 329.78, 112], ["M9", 329.78, 118],
    ["M9", 335.18, 106], ["M9", 335.18, 112], ["M9", 335.18, 118], ["M9", 340.58, 106], ["M9", 340.58, 112], ["M9", 340.58, 118],
    ["M9", 394.58, 106], ["M9", 394.58, 112], ["M9", 394.58, 118], ["M9", 399.98, 106], ["M9", 399.98, 112], ["M9", 399.98, 118],
    ["M9", 405.38, 106], ["M9", 405.38, 112], ["M9", 405.38, 118], ["M9", 459.38, 106], ["M9", 459.38, 112], ["M9", 459.38, 118],
    ["M9", 464.78, 106], ["M9", 464.78, 112], ["M9", 464.78, 118], ["M9", 470.18, 106], ["M9", 470.18, 112], ["M9", 470.18, 118],
    ["M9", 524.18, 106], ["M9", 524.18, 112], ["M9", 524.18, 118], ["M9", 529.58, 106], ["M9", 529.58, 112], ["M9", 529.58, 118],
    ["M9", 534.98, 106], ["M9", 534.98, 112], ["M9", 534.98, 118], ["M9", 588.98, 106], ["M9", 588.98, 112], ["M9", 588.98, 118],
    ["M9", 594.38, 106], ["M9", 594.38, 112], ["M9", 594.38, 118], ["M9", 599.78, 106], ["M9", 599.78, 112], ["M9", 599.78, 118],
    ["M9", 648.38, 106], ["M9", 648.38, 112], ["M9", 648.38, 118], ["M9", 653.78, 106], ["M9", 653.78, 112], ["M9", 653.78, 118],
    ["M9", 659.18, 106], ["M9", 659.18, 112], ["M9", 659.18, 118], ["M9", 713.18, 106], ["M9", 713.18, 112], ["M9", 713.18, 118],
    ["M9", 718.58, 106], ["M9", 718.58, 112], ["M9", 718.58, 118], ["M9", 723.98, 106], ["M9", 723.98, 112], ["M9", 723.98, 118],
    ["M9", 43.58, 138], ["M9", 43.58, 144], ["M9", 43.58, 150], ["M9", 48.98, 138], ["M9", 48.98, 144], ["M9", 48.98, 150],
    ["M9", 54.38, 138], ["M9", 54.38, 144], ["M9", 54.38, 150], ["M9", 108.38, 138], ["M9", 108.38, 144], ["M9", 108.38, 150],
    ["M9", 113.78, 138], ["M9", 113.78, 144], ["M9", 113.78, 150], ["M9", 119.18, 138], ["M9", 119.18, 144], ["M9", 119.18, 150],
    ["M9", 173.18, 138], ["M9", 173.18, 144], ["M9", 173.18, 150], ["M9", 178.58, 138], ["M9", 178.58, 144], ["M9", 178.58, 150],
    ["M9", 183.98, 138], ["M9", 183.98, 144], ["M9", 183.98, 150], ["M9", 232.58, 138], ["M9", 232.58, 144], ["M9", 232.58, 150],
    ["M9", 237.98, 138], ["M9", 237.98, 144], ["M9", 237.98, 150], ["M9", 243.38, 138], ["M9", 243.38, 144], ["M9", 243.38, 150],
    ["M9", 297.38, 138], ["M9", 297.38, 144], ["M9", 297.38, 150], ["M9", 302.78, 138], ["M9", 302.78, 144], ["M9", 302.78, 150],
    ["M9", 308.18, 138], ["M9", 308.18, 144], ["M9", 308.18, 150], ["M9", 362.18, 138], ["M9", 362.18, 144], ["M9", 362.18, 150],
    ["M9", 367.58, 138], ["M9", 367.58, 144], ["M9", 367.58, 150], ["M9", 372.98, 138], ["M9", 372.98, 144], ["M9", 372.98, 150],
    ["M9", 426.98, 138], ["M9", 426.98, 144], ["M9", 426.98, 150], ["M9", 432.38, 138], ["M9", 432.38, 144], ["M9", 432.38, 150],
    ["M9", 437.78, 138], ["M9", 437.78, 144], ["M9", 437.78, 150], ["M9", 491.78, 138], ["M9", 491.78, 144], ["M9", 491.78, 150],
    ["M9", 497.18, 138], ["M9", 497.18, 144], ["M9", 497.18, 150], ["M9", 502.58, 138], ["M9", 502.58, 144], ["M9", 502.58, 150],
    ["M9", 556.58, 138], ["M9", 556.58, 144], ["M9", 556.58, 150], ["M9", 561.98, 138], ["M9", 561.98, 144], ["M9", 561.98, 150],
    ["M9", 567.38, 138], ["M9", 567.38, 144], ["M9", 567.38, 150], ["M9", 615.98, 138], ["M9", 615.98, 144], ["M9", 615.98, 150],
    ["M9", 621.38, 138], ["M9", 621.38, 144], ["M9", 621.38, 150], ["M9", 626.78, 138], ["M9", 626.78, 144], ["M9", 626.78, 150],
    ["M9", 680.78, 138], ["M9", 680.78, 144], ["M9", 680.78, 150], ["M9", 686.18, 138], ["M9", 686.18, 144], ["M9", 686.18, 150],
    ["M9", 691.58, 138], ["M9", 691.58, 144], ["M9", 691.58, 150], ["M9", 11.18, 170], ["M9", 11.18, 176], ["M9", 11.18, 182],
    ["M9", 16.58, 170], ["M9", 16.58, 176], ["M9", 16.58, 182], ["M9", 21.98, 170], ["M9", 21.98, 176], ["M9", 21.98, 182],
    ["M9", 75.98, 170], ["M9", 75.98, 176], ["M9", 75.98, 182], ["M9", 81.38, 170], ["M9", 81.38, 176], ["M9", 81.38, 182],
    ["M9", 86.78, 170], ["M9", 86.78, 176], ["M9", 86.78, 182], ["M9", 140.78, 170], ["M9", 140.78, 176], ["M9", 140.78, 182],
    ["M9", 146.18, 170], ["M9", 146.18, 176], ["M9", 146.18, 182], ["M9", 151.58, 170], ["M9", 151.58, 176], ["M9", 151.58, 182],
    ["M9", 200.18, 170], ["M9", 200.18, 176], ["M9", 200.18, 182], ["M9", 205.58, 170], ["M9", 205.58, 176], ["M9", 205.58, 182],
    ["M9", 210.98, 170], ["M9", 210.98, 176], ["M9", 210.98, 182], ["M9", 264.98, 170], ["M9", 264.98, 176], ["M9", 264.98, 182],
    ["M9", 270.38, 170], ["M9", 270.38, 176], ["M9", 270.38, 182], ["M9", 275.78, 170], ["M9", 275.78, 176], ["M9", 275.78, 182],
    ["M9", 329.78, 170], ["M9", 329.78, 176], ["M9", 329.78, 182], ["M9", 335.18, 170], ["M9", 335.18, 176], ["M9", 335.18, 182],
    ["M9", 340.58, 170], ["M9", 340.58, 176], ["M9", 340.58, 182], ["M9", 394.58, 170], ["M9", 394.58, 176], ["M9", 394.58, 182],
    ["M9", 399.98, 170], ["M9", 399.98, 176], ["M9", 399.98, 182], ["M9", 405.38, 170], ["M9", 405.38, 176], ["M9", 405.38, 182],
    ["M9", 459.38, 170], ["M9", 459.38, 176], ["M9", 459.38, 182], ["M9", 464.78, 170], ["M9", 464.78, 176], ["M9", 464.78, 182],
    ["M9", 470.18, 170], ["M9", 470.18, 176], ["M9", 470.18, 182], ["M9", 524.18, 170], ["M9", 524.18, 176], ["M9", 524.18, 182],
    ["M9", 529.58, 170], ["M9", 529.58, 176], ["M9", 529.58, 182], ["M9", 534.98, 170], ["M9", 534.98, 176], ["M9", 534.98, 182],
    ["M9", 588.98, 170], ["M9", 588.98, 176], ["M9", 588.98, 182], ["M9", 594.38, 170], ["M9", 594.38, 176], ["M9", 594.38, 182],
    ["M9", 599.78, 170], ["M9", 599.78, 176], ["M9", 599.78, 182], ["M9", 648.38, 170], ["M9", 648.38, 176], ["M9", 648.38, 182],
    ["M9", 653.78, 170], ["M9", 653.78, 176], ["M9", 653.78, 182], ["M9", 659.18, 170], ["M9", 659.18, 176], ["M9", 659.18, 182],
    ["M9", 713.18, 170], ["M9", 713.18, 176], ["M9", 713.18, 182], ["M9", 718.58, 170], ["M9", 718.58, 176], ["M9", 718.58, 182],
    ["M9", 723.98, 170], ["M9", 723.98, 176], ["M9", 723.98, 182], ["M9", 21.98, 233.812], ["M9", 21.98, 239.812], ["M9", 21.98, 245.812],
    ["M9", 27.38, 233.812], ["M9", 27.38, 239.812], ["M9", 27.38, 245.812], ["M9", 32.78, 233.812], ["M9", 32.78, 239.812], ["M9", 32.78, 245.812],
    ["M9", 54.38, 201.812], ["M9", 54.38, 207.812], ["M9", 54.38, 213.812], ["M9", 59.78, 201.812], ["M9", 59.78, 207.812], ["M9", 59.78, 213.812],
    ["M9", 65.18, 201.812], ["M9", 65.18, 207.812], ["M9", 65.18, 213.812], ["M9", 86.78, 233.812], ["M9", 86.78, 239.812], ["M9", 86.78, 245.812],
    ["M9", 92.18, 233.812], ["M9", 92.18, 239.812], ["M9", 92.18, 245.812], ["M9", 97.58, 233.812], ["M9", 97.58, 239.812], ["M9", 97.58, 245.812],
    ["M9", 119.18, 201.812], ["M9", 119.18, 207.812], ["M9", 119.18, 213.812], ["M9", 124.58, 201.812], ["M9", 124.58, 207.812], ["M9", 124.58, 213.812],
    ["M9", 129.98, 201.812], ["M9", 129.98, 207.812], ["M9", 129.98, 213.812], ["M9", 151.58, 233.812], ["M9", 151.58, 239.812], ["M9", 151.58, 245.812],
    ["M9", 156.98, 233.812], ["M9", 156.98, 239.812], ["M9", 156.98, 245.812], ["M9", 162.38, 233.812], ["M9", 162.38, 239.812], ["M9", 162.38, 245.812],
    ["M9", 205.58, 233.812], ["M9", 205.58, 239.812], ["M9", 205.58, 245.812], ["M9", 210.98, 233.812], ["M9", 210.98, 239.812], ["M9", 210.98, 245.812],
    ["M9", 216.38, 233.812], ["M9", 216.38, 239.812], ["M9", 216.38, 245.812], ["M9", 237.98, 201.812], ["M9", 237.98, 207.812], ["M9", 237.98, 213.812],
    ["M9", 243.38, 201.812], ["M9", 243.38, 207.812], ["M9", 243.38, 213.812], ["M9", 248.78, 201.812], ["M9", 248.78, 207.812], ["M9", 248.78, 213.812],
    ["M9", 270.38, 233.812], ["M9", 270.38, 239.812], ["M9", 270.38, 245.812], ["M9", 275.78, 233.812], ["M9", 275.78, 239.812], ["M9", 275.78, 245.812],
    ["M9", 281.18, 233.812], ["M9", 281.18, 239.812], ["M9", 281.18, 245.812], ["M9", 302.78, 201.812], ["M9", 302.78, 207.812], ["M9", 302.78, 213.812],
    ["M9", 308.18, 201.812], ["M9", 308.18, 207.812], ["M9", 308.18, 213.812], ["M9", 313.58, 201.812], ["M9", 313.58, 207.812], ["M9", 313.58, 213.812],
    ["M9", 335.18, 233.812], ["M9", 335.18, 239.812], ["M9", 335.18, 245.812], ["M9", 340.58, 233.812], ["M9", 340.58, 239.812], ["M9", 340.58, 245.812],
    ["M9", 345.98, 233.812], ["M9", 345.98, 239.812], ["M9", 345.98, 245.812], ["M9", 389.18, 233.812], ["M9", 389.18, 239.812], ["M9", 389.18, 245.812],
    ["M9", 394.58, 233.812], ["M9", 394.58, 239.812], ["M9", 394.58, 245.812], ["M9", 399.98, 233.812], ["M9", 399.98, 239.812], ["M9", 399.98, 245.812],
    ["M9", 421.58, 201.812], ["M9", 421.58, 207.812], ["M9", 421.58, 213.812], ["M9", 426.98, 201.812], ["M9", 426.98, 207.812], ["M9", 426.98, 213.812],
    ["M9", 432.38, 201.812], ["M9", 432.38, 207.812], ["M9", 432.38, 213.812], ["M9", 453.98, 233.812], ["M9", 453.98, 239.812], ["M9", 453.98, 245.812],
    ["M9", 459.38, 233.812], ["M9", 459.38, 239.812], ["M9", 459.38, 245.812], ["M9", 464.78, 233.812], ["M9", 464.78, 239.812], ["M9", 464.78, 245.812],
    ["M9", 486.38, 201.812], ["M9", 486.38, 207.812], ["M9", 486.38, 213.812], ["M9", 491.78, 201.812], ["M9", 491.78, 207.812], ["M9", 491.78, 213.812],
    ["M9", 497.18, 201.812], ["M9", 497.18, 207.812], ["M9", 497.18, 213.812], ["M9", 518.78, 233.812], ["M9", 518.78, 239.812], ["M9", 518.78, 245.812],
    ["M9", 524.18, 233.812], ["M9", 524.18, 239.812], ["M9", 524.18, 245.812], ["M9", 529.58, 233.812], ["M9", 529.58, 239.812], ["M9", 529.58, 245.812],
    ["M9", 572.78, 233.812], ["M9", 572.78, 239.812], ["M9", 572.78, 245.812], ["M9", 578.18, 233.812], ["M9", 578.18, 239.812], ["M9", 578.18, 245.812],
    ["M9", 583.58, 233.812], ["M9", 583.58, 239.812], ["M9", 583.58, 245.812], ["M9", 599.78, 201.812], ["M9", 599.78, 207.812], ["M9", 599.78, 213.812],
    ["M9", 605.18, 201.812], ["M9", 605.18, 207.812], ["M9", 605.18, 213.812], ["M9", 610.58, 201.812], ["M9", 610.58, 207.812], ["M9", 610.58, 213.812],
    ["M9", 632.18, 233.812], ["M9", 632.18, 239.812], ["M9", 632.18, 245.812], ["M9", 637.58, 233.812], ["M9", 637.58, 239.812], ["M9", 637.58, 245.812],
    ["M9", 642.98, 233.812], ["M9", 642.98, 239.812], ["M9", 642.98, 245.812], ["M9", 664.58, 201.812], ["M9", 664.58, 207.812], ["M9", 664.58, 213.812],
    ["M9", 669.98, 201.812], ["M9", 669.98, 207.812], ["M9", 669.98, 213.812], ["M9", 675.38, 201.812], ["M9", 675.38, 207.812], ["M9", 675.38, 213.812],
    ["M9", 696.98, 233.812], ["M9", 696.98, 239.812], ["M9", 696.98, 245.812], ["M9", 702.38, 233.812], ["M9", 702.38, 239.812], ["M9", 702.38, 245.812],
    ["M9", 707.78, 233.812], ["M9", 707.78, 239.812], ["M9", 707.78, 245.812],
]

# Ring host port (ring_clk) and core (core_clk): a four-phase request and acknowledge, each flag through a two-stage
# synchroniser, with the command and the response held while the handshake is open
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.request_reg", "u_ring_master.acknowledge_reg", "u_ring_master.ring_active_reg", "u_ring_master.core_active_reg"]
reason = "handshake flags and each domain's out-of-reset flag, each into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.command_reg[*]_reg", "u_ring_master.command_node[*]_reg", "u_ring_master.command_data[*]_reg", "u_ring_master.command_write_reg"]
reason = "the command is held from the request until the acknowledge, and the core takes it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.response_rdata[*]_reg", "u_ring_master.response_error_reg"]
reason = "the response is held from the acknowledge until the request falls, and the host takes it on its synchronised acknowledge"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "both edges of each raw reset pass through its own domain's two-stage synchroniser"
