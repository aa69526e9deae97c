# Scouting stream unit

The scouting stream unit records every bunch crossing of a global trigger
processor for the scouting DAQ. Four identical slices each take a 256-bit
trigger stream, classify and compact the objects of every crossing, pack them
into a buffer of 256 words of 256 bits, and send them in CRC-protected packets on
a 128-bit credited link. The top numbers crossings and orbits, keeps an orbit
index of each slice's word counts in two SRAMs and streams it on a fifth link,
and holds the register ring. The design is in ASAP7 at 1.06 GHz (943 ps, SS),
as a hardened slice `scout_slice` placed four times in the top `scout_unit`,
with 34 memory macros.

![The routed unit](doc/unit_layout.png)

*The routed top (734 x 264 um): the four slices along the north edge as
hardened blocks, the two index macros at the south centre, the top's own cells
in grey, mostly the trigger input stages under the slices and the index logic
between the macros. Drawn by `scripts/layout_picture.py` from the final
database of unit-route-4 in runs/.*

## Status

The slice and its ECO revision are signed off on the present RTL and
benches: `signoff run` gives `SIGNOFF PASS scout_slice` (run slice-signoff-6,
28 checks) and `SIGNOFF PASS scout_slice_eco` (run slice-eco-signoff-3, 29
checks), both on the layouts of slice-signoff-5 and slice-eco-signoff-2. The
top is not signed off, so the unit as a whole is not. Its latest complete
sign-off (unit-signoff-3, layout unit-route-4) passes 27 checks, slack,
electrical, IR drop, DRC, LVS and all function checks among them, and fails
clocks, on port skew and on clock slew at the clock gates' clones. A new tree
for those two misses (clones of 16 registers, port leaves balanced after the
repairs) routed clean in unit-route-5 with its port registers within -47 to
+45 ps of the mean by the flow's extraction. Its timing ECO stage, after two
attempts that stopped on unrouted nets of its own clock edits, went through
with setup +15.6 ps, hold +3.3 ps and port registers at -36 to +44 ps (flow's
figures), but the layout was not taken to GDS or signed off in this round (see
the record). The ECO revision's top
was not signed off. Flat timing (flat-3, on unit-route-4) passes hold
everywhere and misses setup by 37.9 ps into slice 3 at SS; the scan input path
behind that figure is now a functional-mode false path, checked in flat timing,
and the rest is the model's missing OCV and input transition, which the new
layout buffers and margins for. The figures come from the runs named in
[runs/README.rst](runs/README.rst) at commit b797fd2 and later; those that rest
on the buffer and index macros' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| slice setup and hold after routing, sign-off, SS and FF, 5% OCV, 28 ps uncertainty | no negative slack | setup +11.0 ps (SS), hold +2.5 ps (FF), 17,018 endpoints | slice-signoff-5 | met |
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the present RTL | slice-signoff-6 | met |
| slice routing, DRC, LVS | no marker beyond a stock block's | 0 router-check markers, 0 deck markers, LVS traced clean | slice-signoff-5 | met |
| slice IR drop | at most 1% | within 1% (estimate: typical-only macro power) | slice-signoff-5 | met |
| slice scan | every flop in a chain, shift passes | 4 chains of 958 to 959 flops, 3,833 of 3,833 flops, 0 wrong bits | `scripts/scan_shift.sh` on the final netlist | met |
| top scan | the slices' chains on their own top ports; shift passes | 18 chains, 17,498 of 17,498 flops, 0 wrong bits | `scripts/scan_shift.sh` on unit-route-4 | met |
| ECO: pT-zero rule, slice | signed off with the same limits; at most 150 cells added or moved; placement and clock tree frozen | SIGNOFF PASS, 29 checks, with the rule switched inside records in the bench; 45 cells added, 0 moved; setup +1.5 ps, hold +2.3 ps | slice-eco-signoff-3 | met |
| top routing and whole sign-off | SIGNOFF PASS | routed to GDS with 0 router markers; SIGNOFF FAIL, 27 passed: slack (setup and hold at SS, TT and FF), electrical, DRC, LVS, routing, IR and every function check pass; clocks and levels fail | unit-route-4, unit-signoff-3 | open |
| top setup and hold, sign-off | no negative slack | setup +11.8 ps (SS), hold +5.2 ps (FF), both modes, 12,922 endpoints; the flow's final report gave the same | unit-signoff-3 | met |
| top clocks | port registers within 5% of the period of the mean; clock slew at most 60 ps at TT | port skew 76.3 ps at SS at slice_data[57]_reg (limit 47.2, 97 of 1,070 port registers over); slew 75.2 ps at TT at 128 registers behind the bank gate's clones of 32. The new tree: -47 to +45 ps by the flow's extraction, clones of 16, not signed off | unit-signoff-3, unit-route-5 | open |
| top IR drop | at most 2% | 14.0 mV, 1.998% (estimate; own replay before the run 1.97% VDD, 1.75% VSS) | unit-signoff-3, ir-probe-2 | met |
| ECO revision of the top | signed off around the revised slice | not signed off: its last run (unit-eco-signoff-3) stopped on the machine's memory beside the base top's after 10 checks had passed; it shares the base top's layout, which is being replaced | unit-eco-signoff-3 | open |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF, both revisions | hold met everywhere (+2.5 ps at FF, +11.5 ps at SS); setup -37.9 ps at SS into slice 3 on 5 endpoints (scan_in[12] in func mode, the orbit broadcast at -7.4 ps); the ECO revision alike (-38.0 ps) | flat-3, flat-eco-3 | open |
| flow against sign-off | within 5 ps | within 0.4 ps at SS and FF in func mode on unit-route-3's database; equal on unit-route-4's | corr-1, unit-signoff-3 | met |
| sustained occupancy | at least 44.0 slots a crossing | 44.0 | slice-signoff-5, `+test=sustained_workload` | met |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (13 in the ECO revision); 99.9% lines, 99.7% branches; 30 of 30, 20 of 20 | unit-signoff-3 | met |
| slice utilisation with macros | 46% at RTL freeze | 46.7% at global placement, 50.5% routed | CI's placement, slice-route-4 | met at placement |
| SLVT share | at most 32% of cells | slice 12.8% (routed), top 3.4% (after clock tree) | `scripts/vt_share.tcl` | met |
| cells | about 109,000 placed; estimates 23,000 a slice and 17,000 top | 21,509 a slice routed; 104,660 leaf cells in the unit (108,313 in flat-2) | slice-route-4, flat-3 | met |
| memory macros | 34 | 34 (8 a slice, 2 index) | floorplan | met |

The RTL is frozen at commit 3ddb9c1 (specification, section RTL freeze), with
one change since, in the top's index reader for design review finding L4
(commit 3c8ce85).
`BUFFER_DEPTH` stays at 256: at 512 each slice would hold 16 macros, against
the 34 of the specification, and the first synthesis gave 16,541 cells a slice
and 7,815 in the top, below the estimates at any depth. Every miss is listed
with its figure and cause in [signoff/pending](signoff/pending). The SDC sets
no clock-path slew limit, so the project has no clock slew script; the
sign-off's clocks check judges slew at every clock pin.

The testbench catches 30 of the 30 mutants that the sign-off draws: it flips
stored bits in the index macro's simulation model, so the single-bit correction
is exercised, and runs records that end at the next start after a full first
beat, which reach the writer's CRC gate. The writer's queue bound is argued in
the specification rather than asserted, since an assertion on it fired from a
random start before the first reset.

After a gap on the index link that resumes in a later orbit than the last orbit
marker, the marker of that orbit now follows the gap beat (design review, L4,
and the review of the change, G1 to G7). The bench's index receiver places every
entry from the stream alone, and the original reader fails three of its runs.
The `index_credits` run ends with the cases for the last two findings of that
review (G3, G7), which `+test=index_one_credit` and `+test=index_reset` run
alone. With `IDX_CREDITS` at 1 the link sends gap beats alone until a second
credit lets the marker go. A hold across an orbit's end gives a resume at bx 0
behind its marker, and core resets hit the link with a gap beat pending, with
a marker pending behind one, and with the first marker waiting on one credit.
After each reset the receiver finds the stream's opening marker and places the
entries that follow. Two faults put by hand into copies of the reader (a
marker sent on one credit, and a pending gap beat kept through a reset) pass
every run of the earlier bench and fail these cases.

The port-trace comparison runs two workloads on the original and the final RTL
of both revisions: the sustained one, and one that runs short of link and index
credits across two orbit boundaries without lapping the index reader. A lap is
where the index link now differs from the original on purpose, and no trace
compares it. The ECO revision's bench also switches the pT-zero rule inside
records at every beat position, on and off, in one slice and in several: the
interface gives the beat from which the new value holds, the model follows it,
and a model that moves it by one beat either way fails the run. The switching
cases run at the end of the `pt_zero` run, since the sign-off takes at most
twelve runs a bench; `+test=pt_zero_switch` runs them alone.

While the switching test was written, the last frame of a block that it queued
reached the pins as an idle frame. The cause was the bench's driver as
Verilator 5.046 compiles it. The if-else chain that picks each cycle's frame
became one select over the 1,034-bit frame, which evaluates every arm, so the
queue's `pop_front()` ran every cycle before the queue's size was tested. The
last frame of the queue was dropped for an idle one whenever the queue ran
empty, in every test, and frames queued within six cycles after a core reset
was released were dropped as well. The model and the RTL take the same inputs,
so no run failed. The driver now pops the queue in a statement of its own, and
every run checks each frame that the bench queues against the trigger pins at
their sampling edge. On the old driver that check fails the `malformed`,
`reset_traffic` and both `random_traffic` runs, where the lost frame differs
from an idle one, and `pt_zero_switch` once its blocks end on the record's last
beat again, as they now do. The traffic that `reset_traffic` starts at each
core reset's release was dropped whole, because the bench still counted the
core as in reset in that cycle. It is now queued once the bench has seen the
release, so the first crossing after each of those resets starts in the
earliest cycle that the bench drives after the release.

Known limits of the layout and the flow:

- The slice's timing model carries no on-chip variation on its inner arcs
  (OpenSTA's `write_timing_model` ignores derates), worth about 11 ps of hold
  and 20 ps of setup on a path into a slice. Its setup and hold times are
  single values taken at an ideal input transition, while 909 of the 1,428
  slice inputs switched at 30 to 270 ps on unit-route-4. The top's flow
  therefore buffers every slice input driven from more than 12 um away, times
  paths into the slices with 25 ps more setup uncertainty and repairs hold to
  15 ps; the sign-off reads the model as it is, and flat timing is the check
  of the boundary. The unit's own models take its derates into their setup
  and hold times and come with early models for hold at the outputs; read in
  place of the unit they give each port group's worst slack within 6.6 ps of
  the unit's own at SS and 3.9 ps at FF (model-check-2, on copies of the
  top's final database after unit-route-5), the rest being the drivers'
  input transition, which their single-valued setup and hold times leave
  out.
- The ECO revision's delivered slice (slice-eco-2) was routed again in full by
  its ECO stage, so its abstract and parasitics differ from the base slice's
  everywhere. The stage now routes only the nets that the ECO touches and the
  neighbours that the router moves (slice-eco-route-local-3), but the final,
  views and sign-off stages have not yet run on that database. The ECO top
  keeps the base top's routing, since a reroute of the nets at the slices did
  not converge, and the blockages over the slices keep the two apart.
- The IR figures rest on the typical-only macro views and on the analysis's
  model of each slice as one current source at the middle of its M6 pins.
- `make views` and `make model-check` have run only on copies of the
  databases, not end to end, and the ECO revision's unit models have not been
  written with the derates.
- The timing ECO stage's delay cells in front of early port leaves went
  through routing and extraction once (unit-route-5), with no sign-off yet.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the memories, clock gates and synchronisers |
| `model/`, `tb/` | reference model and self-checking top-level testbench; simulation models of the two macros in `tb/macros/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each level's setup, floorplan, power grid and clock scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification (`plan.rst`), interface and register map (`interface.rst`), integration notes (`integration.rst`), design review, layout picture and drop map |
| `eco/` | the ECO revision's patch of the RTL, model and testbench, and its make rules |
| `tests/` | four-state reset simulation, port-trace comparison, scan shift check |
| `scripts/` | flat timing, scan shift, floorplan and scan targets check, SLVT share, layout picture |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus
Verilog 13, KLayout, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`) and the installed `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of every landing: `make test` from an empty build folder |
| `make test` | testbench, coverage and mutants of both levels; the slice through global placement; the early sign-off of both levels; the floorplan check; the four-state simulation; the trace comparison |
| `make place` | both levels through detailed placement |
| `make signoff` | both levels and the ECO revision from a clean build to GDS, the sign-off runs of all four configurations, then the project's own checks: flat timing, scan shift, floorplan, SLVT share, four-state simulation and trace comparison |
| `make eco-bench`, `make eco-trace` | the ECO revision's bench, and its port traces with the rule off against the original RTL |
| `make views` | the hand-off views of both revisions, each in its own folder under `build/handoff` with a manifest: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels |
| `make model-check` | the unit's late and early timing models read in place of the unit, against the unit's own port slack at SS and FF, within 8 ps at SS and 5 ps at FF |

`build/` is a link to a folder outside the checkout, made by hand, so that
`.ci/run` and a release start empty.
