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
database of unit-reader-1 (0c8d0c6), which unit-signoff-7 signed off (runs/).*

## Status

Release 1.1 is in progress and is not signed off as a release. Each memory
macro's clock is gated by the macro's own enable (the plan's Macro clock
gates), to meet the specification's power goals over the sustained window of
the workload: at most 40 mW for the slice and 175 mW for the unit. The top's
index reader was mended (0c8d0c6): an entry is read whenever the read still
finds it, so an entry whose credit comes in time is no longer skipped, and the
marker of a gap beat's resume orbit goes before later gap beats, so two
credits end a run of overwrites on a slow receiver. The interface's Index link
and Link protocol sections give the rules. Every stage of both levels was
built from an empty build folder at 0c8d0c6 (runs/, "Index link mend: both
levels again"). At this commit:

- The mended reader passes the locked bench (16 runs), the index link bench
  (`make index-link`, six runs, which fail on the previous reader), the
  port-trace comparison of both revisions, and the landing checks (`.ci/run`
  on a fresh clone of 0801840 with an empty HOME).
- Both slices pass at the release bars: `SIGNOFF PASS scout_slice`, 29
  checks (slice-release-3), setup +4.4 ps at SS, hold +8.3 ps at FF, 31.77 mW
  against the goal of 40 mW; `SIGNOFF PASS scout_slice_eco`, 30 checks
  (slice-eco-release-3), 45 cells added, 6 swapped to a faster flavour, none
  moved, setup +0.9 ps and hold +2.0 ps, 31.81 mW. The ECO slice's margins are
  thin, since the remaining paths on the ring inputs have no cell left to
  swap.
- The top is signed off: `SIGNOFF PASS scout_unit`, 29 checks
  (unit-signoff-7, a `--record` run, not at the release bars), setup +31.4 ps
  at SS, hold +3.5 ps at FF, port registers within 26.6 ps of the mean (limit
  47.15), clock slew 46.1 ps at TT (limit 60), VDD drop 0.97%, and 142.24 mW
  against the goal of 175 mW (release 1.0: 281.4 mW over the whole run). The
  timing ECO's clock step moved five port registers off a far leaf (74.8 ps of
  slew at SS) and repaired their hold with 15 ps more uncertainty at the moved
  pins.
- The ECO revision's top is signed off: `SIGNOFF PASS scout_unit_eco`, 30
  checks (unit-eco-signoff-7, a `--record` run), with placement, clock tree,
  ports, pins and outline frozen (0 changes) and the base top's figures but
  power, 142.38 mW, and VDD drop 0.97%.
- Flat timing passes both modes at SS and FF: the base revision (flat-reader-1)
  setup +31.4 ps, hold +3.5 ps, and +13.4 to +22.6 ps into the slices at FF;
  the ECO revision (flat-eco-reader-1) setup +31.4 ps, hold +3.5 ps,
  and +13.3 to +22.6 ps into the slices at FF.
- The project's checks on the layouts pass (own-layout-reader-1: scan shift,
  floorplan, SLVT share, four-state, macro clock gating), and `make views` and
  `make model-check` pass in both revisions (views-5).
- All power and drop figures are estimates (typical-only macro models), and
  the macros' saving rests on those models' clock energy, which charges an
  idle edge as much as an access; a compiled memory with its enable off
  draws less on an idle edge, so on silicon the saving would be smaller.

The table gives the figures of the present layouts, which were all built at
0c8d0c6 from an empty build folder (runs/, "Index link mend: both levels
again" and "The ECO top on the mended layout"); the runs that it names ran at
0c8d0c6 to d743d91, whose later changes are records, documents and the order of
the sign-off runs in the Makefile. Figures that rest on the buffer and index
macros' typical-only views are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| slice setup and hold after routing, sign-off, SS and FF, 5% OCV, 28 ps uncertainty | no negative slack | setup +4.4 ps (SS), hold +8.3 ps (FF), 17,050 endpoints | slice-release-3 | met |
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks, the record among them | slice-release-3 | met |
| slice routing, DRC, LVS | no marker beyond a stock block's | 0 routing violations, shorts or opens in 22,289 nets; the deck passes; LVS traced clean | slice-release-3 | met |
| slice IR drop | at most 1% | VDD 0.501%, VSS 0.501% (estimate) | slice-release-3 | met |
| slice scan | every flop in a chain, shift passes | 4 chains of 958 to 959 flops, 3,833 of 3,833 flops, 0 wrong bits | own-layout-reader-1 | met |
| top scan | the slices' chains on their own top ports; shift passes | 18 chains, 17,500 of 17,500 flops, 0 wrong bits | own-layout-reader-1 | met |
| ECO: pT-zero rule, slice | signed off with the same limits; at most 150 cells added or moved; placement and clock tree frozen | SIGNOFF PASS at the release bars, 30 checks; 45 cells added, 0 moved, 6 swapped to a faster flavour; 149 nets rerouted; setup +0.9 ps (SS), hold +2.0 ps (FF) | slice-eco-release-3 | met |
| top routing and whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with `--record` (so the record was written, not compared; not at the release bars); 0 routing violations, shorts or opens in 21,872 nets; the deck passes; LVS traced clean | unit-signoff-7 | met |
| top setup and hold, sign-off | no negative slack | setup +31.4 ps (SS), hold +3.5 ps (FF), both modes, 12,928 endpoints; the flow's final report gave +31.4 and +3.5 | unit-signoff-7, unit-reader-1 | met |
| top clocks | port registers within 5% of the period of the mean; clock slew at most 60 ps at TT | port registers within 26.6 ps of the mean at SS (limit 47.15, 0 of 1,070 over); clock slew 46.1 ps at TT | unit-signoff-7 | met |
| top IR drop | at most 2% | VDD 0.971%, VSS 0.851% (estimate) | unit-signoff-7 | met |
| ECO revision of the top | signed off around the revised slice | SIGNOFF PASS, 30 checks; setup +31.4 ps (SS), hold +3.5 ps (FF); placement, clock tree, ports, pins and outline frozen (0 changes); VDD 0.972% (estimate) | unit-eco-signoff-7 | met |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF, both revisions | setup +31.4 ps (SS), hold +3.5 ps (FF), +13.4 ps into the slices at FF; the ECO revision +31.4 ps, +3.5 ps and +13.3 ps | flat-reader-1, flat-eco-reader-1 | met |
| flow against sign-off | within 5 ps | base top: the flow's final report +31.4 ps (SS) and +3.5 ps (FF), as the sign-off; ECO slice: the flow's +1.2 ps of setup after the swap against the sign-off's +0.9 ps | unit-reader-1, unit-signoff-7, slice-eco-signoff-6 | met |
| unit timing model against the unit | port slack within a stated margin at SS and FF | every port group within 8 ps at SS and 5 ps at FF in both revisions; the largest single port 8.6 ps (SS), since the check judges groups | views-5 (`make model-check`) | met |
| sustained occupancy | at least 44.0 slots a crossing | 44.0 | slice-release-3, `+test=sustained_workload` | met |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | every run passes; the unit 99.9% of lines (741 of 742) and 99.7% of branches, the slice 100% and 100%; 29 of 30 and 20 of 20 mutants at both levels | unit-signoff-7, slice-release-3 | met |
| slice utilisation with macros | 46% at RTL freeze | 46.7% at global placement, 50.4% routed | own-layout-reader-1 | met at placement |
| SLVT share | at most 32% of cells | slice 14.9%, top 3.2%, both routed | own-layout-reader-1 | met |
| cells | about 109,000 placed; estimates 23,000 a slice and 17,000 top | 21,219 standard cells a slice and 20,079 in the top, taps, fillers and decaps aside; 107,037 leaf cells linked in the flat unit | own-layout-reader-1, flat-reader-1 | met |
| memory macros | 34 | 34 (8 a slice, 2 index) | floorplan | met |
| slice power, TT, sustained window | at most 40 mW | 31.77 mW with the macro gates; the ECO slice 31.81 mW (estimates; release 1.0's slice 66.56 mW) | slice-release-3, slice-eco-release-3 | met |
| unit power, TT, sustained window | at most 175 mW | 142.24 mW with the macro gates; the ECO revision 142.38 mW (estimates; release 1.0: 281.38 mW over the whole run) | unit-signoff-7, unit-eco-signoff-7 | met |

Open at this commit, for release 1.1:

- Release 1.1: `make signoff` with `--release` from an empty folder. The
  slices pass at the release bars (slice-release-3, slice-eco-release-3);
  the tops' sign-offs here are `--record` runs, not release runs. A top's
  release run takes about 1 h 50 min, the two cannot run side by side in
  47 GB, and the whole make from an empty folder takes about seven hours here.
- Thin margins: the ECO slice's setup +0.9 ps and hold +2.0 ps, the slice's
  setup +4.4 ps, and the top's hold +3.5 ps at FF.

### Release notes, 1.0

Release 1.0 is made at commit a591c74 (release-2 in
[runs/README.rst](runs/README.rst)): `make -j3 signoff SIGNOFF_FLAGS=--release`
passed, with `SIGNOFF PASS` for all four configurations at the release bars and
the project's own checks passed on their layouts:

- `SIGNOFF PASS scout_slice` (slice-release-2, 29 checks) and `SIGNOFF PASS
  scout_slice_eco` (slice-eco-release-2, 30 checks; 45 cells added, none
  moved, placement and clock tree frozen).
- `SIGNOFF PASS scout_unit` (unit-release-2, 30 checks) and `SIGNOFF PASS
  scout_unit_eco` (unit-eco-release-2, 31 checks; placement, clock tree, ports
  and pins frozen).
- Flat timing passes both revisions, both modes, at SS and FF (flat-release-2,
  flat-eco-release-2); scan shift, floorplan, SLVT share, four-state
  simulation and the port-trace comparison of both revisions pass.
- `make views` and `make model-check` pass in the same build (views-4); the
  hand-off manifests of both revisions name a591c74.

The layouts are those of release-1, the `make signoff` that built every stage
from an empty build folder (commits c921fbd to 589cf92). That make passed both
slices, while the top failed only its record check, which held figures of an
earlier layout; the record was renewed from the release layouts
(unit-record-1, unit-eco-record-1), and release-2 ran the make again in the
same build at a591c74, whose changes from 589cf92 are documents and the
record. Its content stamps found every layout stage up to date, so the four
release runs read release-1's databases.

For release 1.0, every target of the specification was closed and the
pending list was empty, but no single make from an empty folder passed end to
end: one takes about seven hours here (the slice's flow about 1 h, the top's
2 h 20 min, a top's sign-off 1 h 30 min to 1 h 50 min, one after the other,
as each takes about 30 GB of the 47), and release 1.0 rests on the two makes
above in one build folder.

- Both revisions, the base and the pT-zero ECO, are signed off at both levels
  and handed off by `make views` (GDS, LEF, Liberty at SS, TT and FF, netlists,
  SPEF, SDC of both modes, manifest), with integration notes in
  `doc/integration.rst`.
- No target of the specification is missed, so there is no pending row.
- Thin margins: the top's VDD drop 1.997% (limit 2%; an estimate, on
  typical-only macro power), its clock slew 58.2 ps at TT (limit 60 ps), the
  ECO slice's setup +2.1 ps, and flat hold +2.1 ps into `u_slice3` at FF. See
  the known limits below.

Release 1.0's table of figures is in the README at a591c74, and its runs in
runs/ (release-1 and release-2).

The RTL is frozen at commit 3ddb9c1 (specification, section RTL freeze), with
changes since in the top's index reader, for design review finding L4
(3c8ce85) and for the two faults of the index link (0c8d0c6), and the memory
macros' clock gates of release 1.1.
`BUFFER_DEPTH` stays at 256: at 512 each slice would hold 16 macros, against
the 34 of the specification, and the first synthesis gave 16,541 cells a slice
and 7,815 in the top, below the estimates at any depth. Release 1.0 missed no
design target. The SDC sets
no clock-path slew limit, so the project has no clock slew script; the
sign-off's clocks check judges slew at every clock pin.

Mutants that survive on the gated design, each changing no port: in the
unit's draw of the landing run at 58fb4dc (29 of 30 caught), the test enable
of one buffer macro's read gate inverted, which holds that gate open in
functional mode, so the macro sees a clock edge in every cycle and does
nothing on the extra edges, since its read enable is low; in the slice's draw
of slice-gate-6 (29 of 30 caught, one set aside), `rst_n` stuck at 1 in the
writer's entry gate enable, which keeps that gate shut during reset; no
bench run shows a difference at the ports, and why was not traced. The gating check
(`make gating`) counts every macro clock pulse and fails on a gate that opens
more often (one of its six bad inputs), so the first of them is caught there;
the sign-off's draw uses the top-level bench alone.

In release 1.0 the testbench caught 30 of the 30 mutants that the sign-off drew: it flips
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

The reader reads an entry whenever the read still finds it, up to the cycle
before the write cycle of the store that takes its address, and the marker of
a gap beat's resume orbit goes before later gap beats once the link has held
two credits. `make index-link` runs the cases that the locked bench cannot
pin down (tests/index_link): a credit in each cycle from the start to ten
cycles after it, with the entry waiting alone or behind its marker, a lap with
entries read before the write, and receivers that return each credit 24, 25
or 30 cycles after its beat once the writer has lapped the reader. The locked
bench's model takes, in the three cycles after a store, either the entry read
before it or the gap beat, since it does not follow the reads, so the credit
race of the new bench is the check of that case.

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
  paths into the slices with 25 ps more setup uncertainty and, in its timing
  ECO, repairs hold to 15 ps, and to 25 ps on the paths into the slices; the
  sign-off reads the model as it is, and flat timing is the check
  of the boundary.
- The ECO revision's slice is routed locally (slice-eco-route-local-4): 130
  nets routed again, 18 neighbours moved by the router, every other wire the
  base slice's. While the detailed router runs, the untouched clock trunks go
  without their double-spacing rule, because the router reads some of their
  stored vias and segments as breaking it; a scratch check found no changed
  wire inside the rule's spacing, and nothing in the stage enforces it. The
  sign-off counts new nets and every existing net whose wires changed, the
  stage only the nets that it cut: `scripts/trace_rerouted.py` on the
  sign-off's two DEF files splits slice-eco-gate-6's 192 into 45 new nets, 85
  existing nets that the stage cut and 62 neighbours that the detailed router
  moved to clear markers beside the new wires, and slice-eco-gate-7's 150 into
  45, 85 and 20. Release 1.0's 175 is 45 more than its stage's 130, which fits
  the same split, but its databases were not traced. The new gates load the
  ring inputs' nets, and a flavour swap after the ECO, six cells on
  slice-eco-signoff-6, keeps those paths above setup; it keeps no margin
  beyond +0.9 ps, because no cell is left to swap on them. The ECO top keeps the base top's routing, and the
  blockages over the slices keep the two apart.
- The IR figures rest on the typical-only macro views and on the analysis's
  model of each slice as one current source at the middle of its M6 pins. On
  the present layout the top's VDD drop is 0.97% (limit 2%) and its clock
  slew 46.1 ps at TT (limit 60 ps; unit-signoff-7); release 1.0's top, without
  the macro clock gates, had 0.003% and 1.8 ps to spare.
- Flat timing's hold margin into the slices rests on the top's timing ECO,
  which repairs those paths through the slice's model to 25 ps and then routes
  every signal net of the top again; flat-5 found +13.8 ps there,
  flat-release-2 +2.1 ps into u_slice3 on release 1.0's slice, and
  flat-reader-1 +13.4 ps on the present layouts.
- `make views` and `make model-check` ran on the present layouts (views-5).
  The unit's late and early models read in place of the unit give each port
  group's worst slack within 8 ps of the unit's own at SS and 5 ps at FF in
  both revisions; the largest single port differs by 8.6 ps (ring_cmd_addr[6]
  setup at SS; 8.2 ps on release 1.0's layout, views-4), since the check
  judges groups. The rest is the input drivers' transition, which
  single-valued setup and hold times cannot follow.
- A whole `make -j3 signoff` from an empty build takes about seven hours
  here, so release 1.0 rests on two makes in one build folder (release-1 from empty, release-2);
  the two tops' sign-offs, 1 h 30 min to 1 h 50 min each, cannot run side by
  side in 47 GB, and a top's run reads its slice's sign-off folder, so it
  waits for that slice's run.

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
| `tests/` | four-state reset simulation, port-trace comparison, macro clock gating check, index link cases, scan shift check |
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
| `make test` | testbench, coverage and mutants of both levels; the slice through global placement; the early sign-off of both levels; the floorplan check; the four-state simulation; the trace comparison; the gating check; the index link cases |
| `make place` | both levels through detailed placement |
| `make -j3 signoff` | both levels and the ECO revision from a clean build to GDS, the sign-off runs of all four configurations (each its own target, logged in `build/signoff/NAME.log`; the slices' runs go beside the top's flow, the tops' runs one after the other; `SIGNOFF_FLAGS=--release` makes the release runs, which compare their figures with `runs/signoff.csv`), and the project's own checks: scan shift, floorplan, SLVT share, four-state simulation, trace comparison and gating check beside the tops' runs (`build/signoff/own_layout.log`), flat timing after them (`build/signoff/own_flat.log`) |
| `make gating` | the gated memory wrappers against the original ungated ones in Icarus, cycle by cycle, with each macro clock pin's pulses checked against its enable |
| `make index-link` | the index link's cases of a credit racing the entry write, a lap and a slow receiver, in Verilator, on `rtl/` or on the RTL folder given to `tests/index_link/run.sh` |
| `make eco-bench`, `make eco-trace` | the ECO revision's bench, and its port traces with the rule off against the original RTL |
| `make views` | the hand-off views of both revisions, each in its own folder under `build/handoff` with a manifest: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels |
| `make model-check` | the unit's late and early timing models read in place of the unit, against the unit's own port slack at SS and FF, within 8 ps at SS and 5 ps at FF |

`build/` is a link to a folder outside the checkout, made by hand, so that
`.ci/run` and a release start empty.
