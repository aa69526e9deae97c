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

![The unit after clock tree synthesis](doc/unit_layout.png)

*The top after clock tree synthesis (734 x 264 um): the four slices along the
north edge as hardened blocks, the two index macros at the south centre, the
top's own cells in grey. Drawn by `scripts/layout_picture.py` from the run
recorded as unit-place-1 in runs/.*

## Status

The figures below come from the runs named in
[runs/README.rst](runs/README.rst), on the commits given there, all at or before
commit 3542ba8; the flow changes of commit 0d2d0a8 have not been run past
global placement yet. The design is not signed off: no level
has given SIGNOFF PASS yet.

| target | specification | measured | run | state |
|---|---|---|---|---|
| slice timing, placed, SS, scan flops, clock gates, 5% OCV, 28 ps uncertainty | within 5% of 943 ps | +0.4 ps (-6.3 ps at global placement) | slice-place-2 | met |
| top timing, placed, same conditions | within 5% of 943 ps | +18.7 ps (-324 ps at global placement) | unit-place-1 | met |
| slice setup and hold after routing, sign-off | no negative slack | setup -27.8 ps (SS), hold -5.8 ps (FF) | slice-signoff-1 | open |
| sustained occupancy | at least 44.0 slots a crossing | 44.0 | bench-1, `+test=sustained_workload` | met |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 runs pass; 99.6% lines, 99.1% branches; 27 of 30, 20 of 20 | bench-1 | met |
| slice utilisation with macros | 46% at RTL freeze | 46.6% at global placement, 49.8% routed | CI's placement, slice-signoff-1 | met at placement |
| SLVT share | at most 32% of cells | slice 13.3%, top 3.4% (after clock tree) | `scripts/vt_share.tcl` | met |
| cells | about 109,000 placed; estimates 23,000 a slice and 17,000 top | 21,098 a slice routed; 14,406 top's own after clock tree; about 99,000 in all | slice-signoff-1, unit-place-1 | below the estimates |
| memory macros | 34 | 34 (8 a slice, 2 index) | floorplan | met |
| slice IR drop | at most 1% | VDD 1.04%, VSS 1.20% (estimate: typical-only macro power) | slice-signoff-1 | open |
| slice routing, DRC, LVS | no marker beyond a stock block's | 11,192 router-check markers, 9,441 deck markers, 5 shapes missing from the GDS | slice-signoff-1 | open |
| slice equivalence, structure, crossings, clocks, electrical | pass | pass | slice-signoff-1 | met |
| top routing and whole sign-off | SIGNOFF PASS | not run | | open |
| ECO (pT-zero rule) and its sign-off | both revisions signed off | not started | | open |

`BUFFER_DEPTH` stays at 256: at 512 each slice would hold 16 macros, against
the 34 of the specification, and the first synthesis gave 16,541 cells a slice
and 7,815 in the top, below the estimates at any depth. Every miss is listed
with its figure and cause in [signoff/pending](signoff/pending).

Three mutants survive the testbench. Two sit in the index's single-bit
correction, which no port can reach because the index memory has no error
injection, so a stuck data bit is corrected on every read. The third inverts
the reset term of a clock gate's enable in the writer, whose registers are
reloaded at every record, so no port shows it. The writer's queue bound is
argued in the specification rather than asserted, since an assertion on it
fired from a random start before the first reset.

The port-trace comparison's workload never runs short of credits and never
crosses an orbit, so a change in the credit logic or at an orbit boundary
would pass it unseen. After a gap on the index link whose resume point lies in
a later orbit at a bx other than 0, no orbit marker is sent, and the receiver
depends on the skipped count, which fails once it saturates or after a short
orbit (design review, finding L4).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the memories, clock gates and synchronisers |
| `model/`, `tb/` | reference model and self-checking top-level testbench; simulation models of the two macros in `tb/macros/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each level's setup, floorplan, power grid and clock scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification (`plan.rst`), interface and register map (`interface.rst`), design review |
| `tests/` | four-state reset simulation, port-trace comparison, scan shift check |
| `scripts/` | floorplan and scan targets check, SLVT share, layout picture |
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
| `make signoff` | every level from a clean build to GDS, then the full sign-off runs and the project's own checks |
| `make views` | the hand-off views |

`build/` is a link to a folder outside the checkout, made by hand, so that
`.ci/run` and a release start empty.
