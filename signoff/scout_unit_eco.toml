include = "signoff/scout_unit.limits.toml"
design = "designs/scout_unit_eco.json"

# ECO revision: the pT-zero rule changes only the slice, whose abstract is unchanged, so the top's database serves
# as it is and only its GDS takes in the new slice.
[files]
synth = "build/scout_unit/1_synth.v"
odb = "build/scout_unit/6_final.odb"
gds = "build/scout_unit_eco/6_final.gds"

# No [frozen] table: the top's database is the base revision's itself, which the sign-off cannot compare with
# itself. The slice's configuration holds the ECO's frozen checks.

[[mode]]
name = "func"
sdc = ["constraints/scout_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scout_unit.shift.sdc"]

# The hardened slice of the ECO revision, by the views written from its own routed database
[[macro]]
name = "scout_slice"
lef = "build/scout_slice_eco/views/scout_slice_eco.lef"
gds = "build/scout_slice_eco/6_final.gds"
lib = { slow = "build/scout_slice_eco/views/scout_slice_eco_slow.lib", typical = "build/scout_slice_eco/views/scout_slice_eco_typical.lib", fast = "build/scout_slice_eco/views/scout_slice_eco_fast.lib" }

# The register files inside the slices; the shipped model has other ports than the views.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/macros/fakeram7_2048x39.sv"]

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

# Bumps on M9: VDD every 64 um on its straps, VSS halfway between, each pad fed at three points along its strap
[power]
sources.VDD = [
    ["M9", 7.48, 26.0], ["M9", 7.48, 32.0], ["M9", 7.48, 38.0], ["M9", 71.48, 26.0], ["M9", 71.48, 32.0], ["M9", 71.48, 38.0],
    ["M9", 135.48, 26.0], ["M9", 135.48, 32.0], ["M9", 135.48, 38.0], ["M9", 199.48, 26.0], ["M9", 199.48, 32.0], ["M9", 199.48, 38.0],
    ["M9", 263.48, 26.0], ["M9", 263.48, 32.0], ["M9", 263.48, 38.0], ["M9", 327.48, 26.0], ["M9", 327.48, 32.0], ["M9", 327.48, 38.0],
    ["M9", 391.48, 26.0], ["M9", 391.48, 32.0], ["M9", 391.48, 38.0], ["M9", 455.48, 26.0], ["M9", 455.48, 32.0], ["M9", 455.48, 38.0],
    ["M9", 519.48, 26.0], ["M9", 519.48, 32.0], ["M9", 519.48, 38.0], ["M9", 583.48, 26.0], ["M9", 583.48, 32.0], ["M9", 583.48, 38.0],
    ["M9", 647.48, 26.0], ["M9", 647.48, 32.0], ["M9", 647.48, 38.0], ["M9", 711.48, 26.0], ["M9", 711.48, 32.0], ["M9", 711.48, 38.0],
    ["M9", 7.48, 90.0], ["M9", 7.48, 96.0], ["M9", 7.48, 102.0], ["M9", 71.48, 90.0], ["M9", 71.48, 96.0], ["M9", 71.48, 102.0],
    ["M9", 135.48, 90.0], ["M9", 135.48, 96.0], ["M9", 135.48, 102.0], ["M9", 199.48, 90.0], ["M9", 199.48, 96.0], ["M9", 199.48, 102.0],
    ["M9", 263.48, 90.0], ["M9", 263.48, 96.0], ["M9", 263.48, 102.0], ["M9", 327.48, 90.0], ["M9", 327.48, 96.0], ["M9", 327.48, 102.0],
    ["M9", 391.48, 90.0], ["M9", 391.48, 96.0], ["M9", 391.48, 102.0], ["M9", 455.48, 90.0], ["M9", 455.48, 96.0], ["M9", 455.48, 102.0],
    ["M9", 519.48, 90.0], ["M9", 519.48, 96.0], ["M9", 519.48, 102.0], ["M9", 583.48, 90.0], ["M9", 583.48, 96.0], ["M9", 583.48, 102.0],
    ["M9", 647.48, 90.0], ["M9", 647.48, 96.0], ["M9", 647.48, 102.0], ["M9", 711.48, 90.0], ["M9", 711.48, 96.0], ["M9", 711.48, 102.0],
    ["M9", 7.48, 154.0], ["M9", 7.48, 160.0], ["M9", 7.48, 166.0], ["M9", 71.48, 154.0], ["M9", 71.48, 160.0], ["M9", 71.48, 166.0],
    ["M9", 135.48, 154.0], ["M9", 135.48, 160.0], ["M9", 135.48, 166.0], ["M9", 199.48, 154.0], ["M9", 199.48, 160.0], ["M9", 199.48, 166.0],
    ["M9", 263.48, 154.0], ["M9", 263.48, 160.0], ["M9", 263.48, 166.0], ["M9", 327.48, 154.0], ["M9", 327.48, 160.0], ["M9", 327.48, 166.0],
    ["M9", 391.48, 154.0], ["M9", 391.48, 160.0], ["M9", 391.48, 166.0], ["M9", 455.48, 154.0], ["M9", 455.48, 160.0], ["M9", 455.48, 166.0],
    ["M9", 519.48, 154.0], ["M9", 519.48, 160.0], ["M9", 519.48, 166.0], ["M9", 583.48, 154.0], ["M9", 583.48, 160.0], ["M9", 583.48, 166.0],
    ["M9", 647.48, 154.0], ["M9", 647.48, 160.0], ["M9", 647.48, 166.0], ["M9", 711.48, 154.0], ["M9", 711.48, 160.0], ["M9", 711.48, 166.0],
    ["M9", 7.48, 218.0], ["M9", 7.48, 224.0], ["M9", 7.48, 230.0], ["M9", 71.48, 218.0], ["M9", 71.48, 224.0], ["M9", 71.48, 230.0],
    ["M9", 135.48, 218.0], ["M9", 135.48, 224.0], ["M9", 135.48, 230.0], ["M9", 199.48, 218.0], ["M9", 199.48, 224.0], ["M9", 199.48, 230.0],
    ["M9", 263.48, 218.0], ["M9", 263.48, 224.0], ["M9", 263.48, 230.0], ["M9", 327.48, 218.0], ["M9", 327.48, 224.0], ["M9", 327.48, 230.0],
    ["M9", 391.48, 218.0], ["M9", 391.48, 224.0], ["M9", 391.48, 230.0], ["M9", 455.48, 218.0], ["M9", 455.48, 224.0], ["M9", 455.48, 230.0],
    ["M9", 519.48, 218.0], ["M9", 519.48, 224.0], ["M9", 519.48, 230.0], ["M9", 583.48, 218.0], ["M9", 583.48, 224.0], ["M9", 583.48, 230.0],
    ["M9", 647.48, 218.0], ["M9", 647.48, 224.0], ["M9", 647.48, 230.0], ["M9", 711.48, 218.0], ["M9", 711.48, 224.0], ["M9", 711.48, 230.0],
]
sources.VSS = [
    ["M9", 37.08, 58.0], ["M9", 37.08, 64.0], ["M9", 37.08, 70.0], ["M9", 101.08, 58.0], ["M9", 101.08, 64.0], ["M9", 101.08, 70.0],
    ["M9", 165.08, 58.0], ["M9", 165.08, 64.0], ["M9", 165.08, 70.0], ["M9", 229.08, 58.0], ["M9", 229.08, 64.0], ["M9", 229.08, 70.0],
    ["M9", 293.08, 58.0], ["M9", 293.08, 64.0], ["M9", 293.08, 70.0], ["M9", 357.08, 58.0], ["M9", 357.08, 64.0], ["M9", 357.08, 70.0],
    ["M9", 421.08, 58.0], ["M9", 421.08, 64.0], ["M9", 421.08, 70.0], ["M9", 485.08, 58.0], ["M9", 485.08, 64.0], ["M9", 485.08, 70.0],
    ["M9", 549.08, 58.0], ["M9", 549.08, 64.0], ["M9", 549.08, 70.0], ["M9", 613.08, 58.0], ["M9", 613.08, 64.0], ["M9", 613.08, 70.0],
    ["M9", 677.08, 58.0], ["M9", 677.08, 64.0], ["M9", 677.08, 70.0], ["M9", 37.08, 122.0], ["M9", 37.08, 128.0], ["M9", 37.08, 134.0],
    ["M9", 101.08, 122.0], ["M9", 101.08, 128.0], ["M9", 101.08, 134.0], ["M9", 165.08, 122.0], ["M9", 165.08, 128.0], ["M9", 165.08, 134.0],
    ["M9", 229.08, 122.0], ["M9", 229.08, 128.0], ["M9", 229.08, 134.0], ["M9", 293.08, 122.0], ["M9", 293.08, 128.0], ["M9", 293.08, 134.0],
    ["M9", 357.08, 122.0], ["M9", 357.08, 128.0], ["M9", 357.08, 134.0], ["M9", 421.08, 122.0], ["M9", 421.08, 128.0], ["M9", 421.08, 134.0],
    ["M9", 485.08, 122.0], ["M9", 485.08, 128.0], ["M9", 485.08, 134.0], ["M9", 549.08, 122.0], ["M9", 549.08, 128.0], ["M9", 549.08, 134.0],
    ["M9", 613.08, 122.0], ["M9", 613.08, 128.0], ["M9", 613.08, 134.0], ["M9", 677.08, 122.0], ["M9", 677.08, 128.0], ["M9", 677.08, 134.0],
    ["M9", 37.08, 186.0], ["M9", 37.08, 192.0], ["M9", 37.08, 198.0], ["M9", 101.08, 186.0], ["M9", 101.08, 192.0], ["M9", 101.08, 198.0],
    ["M9", 165.08, 186.0], ["M9", 165.08, 192.0], ["M9", 165.08, 198.0], ["M9", 229.08, 186.0], ["M9", 229.08, 192.0], ["M9", 229.08, 198.0],
    ["M9", 293.08, 186.0], ["M9", 293.08, 192.0], ["M9", 293.08, 198.0], ["M9", 357.08, 186.0], ["M9", 357.08, 192.0], ["M9", 357.08, 198.0],
    ["M9", 421.08, 186.0], ["M9", 421.08, 192.0], ["M9", 421.08, 198.0], ["M9", 485.08, 186.0], ["M9", 485.08, 192.0], ["M9", 485.08, 198.0],
    ["M9", 549.08, 186.0], ["M9", 549.08, 192.0], ["M9", 549.08, 198.0], ["M9", 613.08, 186.0], ["M9", 613.08, 192.0], ["M9", 613.08, 198.0],
    ["M9", 677.08, 186.0], ["M9", 677.08, 192.0], ["M9", 677.08, 198.0], ["M9", 37.08, 244.0], ["M9", 37.08, 250.0], ["M9", 37.08, 256.0],
    ["M9", 101.08, 244.0], ["M9", 101.08, 250.0], ["M9", 101.08, 256.0], ["M9", 165.08, 244.0], ["M9", 165.08, 250.0], ["M9", 165.08, 256.0],
    ["M9", 229.08, 244.0], ["M9", 229.08, 250.0], ["M9", 229.08, 256.0], ["M9", 293.08, 244.0], ["M9", 293.08, 250.0], ["M9", 293.08, 256.0],
    ["M9", 357.08, 244.0], ["M9", 357.08, 250.0], ["M9", 357.08, 256.0], ["M9", 421.08, 244.0], ["M9", 421.08, 250.0], ["M9", 421.08, 256.0],
    ["M9", 485.08, 244.0], ["M9", 485.08, 250.0], ["M9", 485.08, 256.0], ["M9", 549.08, 244.0], ["M9", 549.08, 250.0], ["M9", 549.08, 256.0],
    ["M9", 613.08, 244.0], ["M9", 613.08, 250.0], ["M9", 613.08, 256.0], ["M9", 677.08, 244.0], ["M9", 677.08, 250.0], ["M9", 677.08, 256.0],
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
