Runs
====

Each row is one run of the flow or of the sign-off, at the SS corner unless it
says otherwise. WNS and hold are the worst setup and hold slack in ps at that
stage, as the flow or the sign-off reported them; TNS is in ps. Overflow is the
global router's, DRC the count from the detailed router or the sign-off. A
record below each group explains the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, utilisation
   * - slice-place-1
     - d0a340b
     - detailed placement
     - -84.6
     - not kept
     - not timed
     - not run
     - not run
     - 16,549 after synthesis; 47%
   * - slice-place-2
     - 010894f
     - detailed placement
     - +0.4 (-6.3 at global placement)
     - 0
     - not timed
     - not run
     - not run
     - 16,846 placed; 47%
   * - slice-cts-1
     - 1c83ab3
     - clock tree, repaired
     - -24.6
     - -218.9
     - 243 hold buffers
     - not run
     - not run
     - 20,536; 50%
   * - slice-route-1, slice-route-2
     - 1c83ab3
     - detailed routing, stopped at the filler step
     -
     -
     -
     -
     -
     -
   * - slice-route-3
     - 1c83ab3 and the flow's later filler fix
     - GDS
     - -50.1 (flow estimate)
     - -422.3
     - -0.2
     - 0
     - 0 (router)
     - 21,098 placed; 49.8%
   * - slice-signoff-1
     - slice-route-3's database
     - whole sign-off
     - -27.8
     - not reported
     - -5.8 (FF)
     -
     - 9,441 (DRC deck), 11,192 (router's checker)
     - 15,357 logic cells, 21,098 placed
   * - unit-place-1
     - 1c83ab3
     - detailed placement
     - +18.7 (-324.2 at global placement)
     - 0
     - -1.6
     - not run
     - not run
     - 11,107 own cells placed; 29% of the top
   * - slice-route-4
     - efd4f72 (flow of e20de68 from the ECO stage on)
     - GDS, after the ECO stage
     - +7.2 placed; -0.6 after the tree; -13.7 at global route; +21.8 after the
       ECO stage (flow's view, extracted)
     - -33.4 at global route; 0 after the ECO stage
     - -35.0 after the tree; -31.9 before and +10.0 after the ECO stage
     - 0
     - 0 (router)
     - 21,884 placed before the ECO stage; 51%
   * - slice-signoff-3
     - slice-route-4, ECO stage saved after extraction
     - whole sign-off
     - +11.0
     - 0
     - +2.5 (FF)
     -
     - 8,558 V1-enclosure, 779 corner-spacing and 7 other deck markers; 11,317 router-check markers
     - 15,357 logic cells
   * - slice-signoff-4, slice-signoff-5
     - e667209
     - whole sign-off, SIGNOFF PASS
     - +11.0
     - 0
     - +2.5 (FF)
     -
     - 0
     - 15,357 logic cells; 65.4 mW; IR drop within 1%
   * - slice-eco-1
     - aab4f8e
     - ECO on the signed-off slice, GDS
     - not timed in the flow
     -
     -
     - 0
     - 0 (router)
     - 44 cells added, 0 moved
   * - slice-eco-signoff-1
     - slice-eco-1, reference netlist from a fresh synthesis of the patched RTL
     - whole sign-off
     - +2.4
     - 0
     - -4.5 (FF)
     -
     - 0
     - 15,390 logic cells
   * - slice-eco-2, slice-eco-signoff-2
     - b178980 (the database from the script of aab4f8e with the hold buffer)
     - whole sign-off, SIGNOFF PASS
     - +1.5
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 45 cells added, 0 moved
   * - unit-route-1
     - the in-line link and trigger pins (efd4f72, uncommitted then)
     - global route, stopped
     - -27.4 after the tree
     - -35.5
     - +9.7
     - 2,125
     - not run
     - slices on views of the first ECO stage
   * - unit-cts-2
     - aab4f8e in a scratch copy, 4 threads
     - clock tree, repaired
     - +1.7
     - 0
     - +9.9, 1,471 hold buffers
     - not run
     - not run
     - slices hung 80 ps later
   * - unit-route-2
     - 3cafd10
     - GDS, without the timing ECO stage
     - -138.1 at global route; +27.0 in the final report
     - 0 in the final report
     - -9.1 at global route; -169.2 in the final report (scan_en free), 2,342 hold buffers
     - 0
     - 0 (router, after 4 passes)
     - 4.57 million fillers in the top
   * - flat-1
     - 4845ed5
     - flat timing, both levels' sign-off parasitics
     - -40.3 (SS)
     - -105.6 (SS)
     - -75.1 (SS), -58.4 (FF)
     -
     -
     - 102,995 leaf cells
   * - bench-1
     - f932050
     - testbench, coverage, mutants of the top
     - 
     -
     -
     -
     -
     - 11 runs pass; 99.6% lines; 27 of 30 and 20 of 20 mutants
   * - ir-probe-1
     - e623d9a, own PSM runs on the placed top
     - static drop of grid variants, slices at 65.4 mW each
     - 
     -
     -
     -
     -
     - 14.3% / 10.6% with the old grid; 2.4% / 2.1% (VDD / VSS) with the committed one
   * - unit-route-3
     - e623d9a
     - GDS, with the timing ECO stage
     - -57.6 after the tree; -26.5 at global route; +122.2 at extraction
     - 0 at extraction
     - +8.7 at global route; -168.5 at extraction before the ECO, +10.0 after it
     - 0
     - 0 (router, 25.5 min on 12 threads; the ECO's reroute 24 min)
     - 4.53 million fillers; 56,624 um2 of cells, 30%
   * - unit-signoff-2
     - e623d9a
     - whole sign-off of the top
     - -197.4 (SS)
     - -2,471
     - -16.8 (FF)
     -
     - 0 (router check and deck)
     - see the record
   * - flat-2
     - e623d9a
     - flat timing, both levels' sign-off parasitics
     - -197.4 (SS)
     - -2,443 (SS)
     - -55.5 (FF), -4.9 (SS)
     -
     -
     - 108,313 leaf cells

   * - unit-route-4
     - 28a15b8
     - GDS, with the timing ECO and flavour swap stages
     - -53.4 after the tree; -48.0 at global route; +11.8 final
     - 0 final
     - +10.0 after the tree; +5.2 final (FF)
     - 0
     - 0 (router, 28.6 min on 12 threads; the ECO's reroute 27 min)
     - 56,348 um2 of cells, 29%
   * - unit-signoff-3
     - 28a15b8
     - whole sign-off of the top
     - +11.8 (SS)
     - 0
     - +5.2 (FF)
     -
     - 0 (router check and deck)
     - SIGNOFF FAIL, 27 passed; clocks and levels fail
   * - flat-3
     - 28a15b8
     - flat timing, both levels' sign-off parasitics
     - -37.9 (SS)
     - -55.0 (SS)
     - +2.5 (FF), +11.5 (SS)
     -
     -
     - ECO revision (flat-eco-3): -38.0 setup, +2.3 hold
   * - unit-eco-signoff-2
     - 87de712
     - whole sign-off of the ECO top
     - -197.4 (SS)
     - -2,471
     - -16.8 (FF)
     -
     - 0 (deck)
     - the base top's layout on the revised slice's abstract
slice-place-1: link credit
--------------------------

The first placement of the slice missed by 85 ps on a path from ``link_credit``
through ten gates into the link reader's read address::

    499.8  499.8 ^ input external delay
    ...
                 885.7   data arrival time
                 -84.6   slack (VIOLATED)

The credit pin fed the send decision without a register so that a returned
credit could carry the next beat, against the plan's rule that every slice port
is registered. We registered the pin (commit 010894f); a returned credit now
carries the beat two cycles later, and the interface says so. The next
placement met timing at SS with scan flops, clock gates, OCV and uncertainty
(+0.4 ps after detailed placement, -6.3 ps at global placement, both within 5%
of 943 ps).

slice-route-1 and slice-route-2: filler step
--------------------------------------------

Both detailed routes finished and then stopped when the flow inserted filler
cells, the first on a list of masters that OpenROAD reads as globs
(``DPL-0039 ... did not match any masters``), the second on a row class with no
filler (``DPL-0050 No fillers found for RVTN``). Each cost about 25 minutes of
routing. The flow's route stage now names the fillers of each flavour. It still
places them after detailed routing and saves its database only at the end, so a
late failure costs the whole route.

slice-signoff-1: first whole sign-off of the slice
--------------------------------------------------

The first whole ``signoff run`` of the slice, on the routed database of
slice-route-3, passed lock, design, bench, coverage (100% of the slice's lines
and branches), mutants, size, equivalence with the synthesised netlist and the
RTL, structure, crossings, placement, macros, grid, power, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions and goals. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, and what follows
   * - slack
     - setup -27.8 ps (8 of 8,321 endpoints, ``ring_in_done`` to ``credit_load``),
       hold -5.8 ps at FF (21 endpoints, ring inputs to the node's read selects)
     - the ring node's input side at a 75% input budget; an ECO on the routed
       database, or a second register on the input side
   * - routing, drc
     - 11,192 markers from the router's checker (corner spacing on M2 to M6);
       9,441 deck markers (V1 enclosure by M2, M2 and M3 corner spacing)
     - the flow's router reported none, so the fillers placed after detailed
       routing and the final stage's edits are the first suspects
   * - lvs
     - 5 M2 shapes of the database missing from the GDS
     - stream settings of the GDS step
   * - ir
     - VDD 1.04%, VSS 1.20% (limit 1%)
     - the macros' Liberty gives 56 mW of internal power for eight macros, far
       above the specification's 1.2 mW each, so the figure is an estimate;
       the straps near the macro clock buffers carry most of the drop
   * - gatesim
     - every run failed from the second random start
     - an RTL assertion at the top fired before reset had acted; fixed in the
       commit after this run by disabling it with the raw reset pin, and by
       taking out the writer's assertions, whose bound is now argued in the
       specification
   * - record
     - no row in runs/signoff.csv
     - a ``--record`` run waits for a run without failures

The run read a copy of the routed database in which the net ``macro_clock_root``
was renamed ``macro_clock``, because the flow had given a cell and a net that
name and Yosys could not read the written netlist. The flow now names the net
``macro_clock``.

unit-place-1
------------

The top placed with +18.7 ps of setup slack at SS after detailed placement,
against -324.2 ps at global placement, where the trigger inputs and the ring's
return leg still had no repair buffers. The slice was an abstract with the
timing views of its placed database. Hold at placement was -1.6 ps, before any
hold repair.

bench-1
-------

``signoff run signoff/scout_unit.toml --only lock,design,bench,coverage,mutants``
passed: eleven runs, the sustained workload at 44.0 slots a crossing, 99.6% of
lines and 99.1% of branches, 27 of 30 mutants caught and 20 of 20 in control
logic. The three survivors are listed in the README.

Own checks on bad inputs
------------------------

Each of the project's own checks was run once on a deliberately broken copy,
outside the repository, to see it fail:

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what it printed
   * - four-state simulation
     - the reset of ``link_last`` removed in a copy of the link reader
     - ``link0_last is x at core_clk edge, core cycle 43`` and
       ``FOURSTATE FAIL: 20 unknown control outputs``
   * - four-state simulation
     - the reset of ``ring_rsp_error`` removed in a copy of the ring's host side
     - ``ring_rsp_error is x at a ring_clk edge`` and 33 unknowns
   * - trace comparison
     - a copy of the RTL that treats zero-pT slots as empty
     - ``first difference in core cycle 489 on link0_valid: original 0,
       current 1`` and ``TRACE FAIL: port traces differ``
   * - scan shift
     - a chain cut after three flops in a small stitched netlist
     - ``SCAN TRACE FAIL: chain 1 is broken after 3 flops``
   * - scan shift
     - one flop left out of every chain
     - ``flops in chains: 25 of 26`` and an orphan named
   * - scan shift
     - a clock gate's test enable tied low
     - ``chain 0: length 7, 257 bits compared, 122 wrong`` and ``SCAN SHIFT FAIL``

The trace comparison passes a change to the credit logic unseen, because its
workload never runs short of credits; that is listed as a weakness in the
README. The scan shift check has run only on small netlists of its own, since
no level has a final stitched netlist yet.

slice-signoff-2: after the flow fixes of commit 0d2d0a8
-------------------------------------------------------

With the final stage writing the database and DEF before extraction, M5 straps
at 2.7 um pitch, unique names at the macro clock root and a 10 ps hold margin
at routing, ``signoff run --only timing,layout`` and ``--only decks`` on the new
final database of the slice passed placement, grid, macros, parasitics,
electrical, power (65.4 mW), IR drop (0.58%, was 1.04 and 1.20%), routing (0
markers, was 11,192), corners, clocks (clock slew 57.5 ps against 60 ps, skew
62 ps), sdc, constrained, exceptions, DRC and LVS. Slack stays open: setup
-28.3 ps at SS on 8 endpoints (ring_in_done to credit_load) and hold -2.4 ps at
FF on 10 endpoints, both on the ring node's input side. The buffer macros'
clock lead was 57 to 64 ps at FF, against at least 45. Gate-level simulation,
equivalence and the bench were not part of this run.

The top's first global route overflowed 2,168 times at the slices' north
edges, because its link pins were spread across each slice's column while the
slice's own link pins sit between its macro pairs. Placing each top link and
trigger pin in line with its slice pin is the next run; it is not committed.

slice-route-4 and the ECO stage
-------------------------------

With the ring hop split 30% in and 20% out, the slice placed at +7.2 ps and
left the clock tree stage at -0.6 ps, but its hold repair could not finish on
the ring inputs::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final |  0 |  38 |  0 |  +4.2% | -35.717 | -120.537 | u_node.hop_reg[0]_reg/D

Each ring input feeds a hop register directly and the frame decode, whose
setup is critical, so a hold buffer on the shared net would break setup. The
flow's new ECO stage on the routed database reads extracted parasitics, repairs
setup and hold, and gives each hold endpoint that shares its net with other
loads a buffer of its own (96 of them), which the next hold repair pads. It
took three tries to route:

.. list-table::
   :header-rows: 1

   * - try
     - what happened
   * - 1
     - the incremental global route stopped on congestion (GRT-0116)
   * - 2
     - the detailed router, started on the old wires with the changed nets cut,
       reported 724,226 markers after its first pass
   * - 3
     - every signal wire routed again along the incremental global route: 0
       markers after 17 minutes on 8 threads

In the flow's view the stage took hold from -31.9 to +10.0 ps and setup from
+35.8 to +21.8 ps.

slice-signoff-3 to slice-signoff-5
----------------------------------

The first sign-off of this database (slice-signoff-3) passed slack for the first
time (setup +11.0 ps at SS, hold +2.5 ps at FF) and gate-level simulation, but
failed routing, DRC and LVS on min-area, corner-spacing and V1-enclosure
markers. The ECO stage had saved its database after extracting parasitics,
which drops the router's patches:

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

With the database saved first, slice-signoff-4 passed every check and failed
only on the pending rows that no longer failed. slice-signoff-5 recorded the
figures in runs/signoff.csv and ended ``SIGNOFF PASS scout_slice: 28 passed``.
The scan shift check on the same final netlist passed: four chains of 958 to
959 flops, all 3,833 flops in chains, 0 wrong bits.

slice-eco-1 and slice-eco-2: the pT-zero rule
---------------------------------------------

The rule was mapped by hand onto the signed-off slice: a frame decode of
register 0x08 from the ring inputs, the enable flop on the node's clock leaf and
scan chain, its read-back ORed into bit 0 of the frame data, and for each slot a
zero test of the 16 pT bits (an AND of the stage-0 registers' QN outputs) that
clears the slot's occupied mark while the rule is on. Every placed cell was
locked, the new cells legalised around them, and all signal nets routed again
along the incremental global route. A timing repair on placement estimates was
left out, because it would have touched paths across the frozen slice.

Two tries failed before routing: extraction stopped on the clock leaf that the
new flop had joined (``ODB-0390 order_wires failed ... shorts to another
term``), and the stage saved under a name that the stage table lacked.

The first sign-off (slice-eco-signoff-1) passed frozen, LVS, DRC, routing, the
bench of the patched RTL and the RTL equivalence check, and failed twice:

* hold by 4.5 ps at FF from ``ring_in_data[0]`` into the new enable, which
  reaches it through one gate less than the decode. The data bit now passes a
  buffer first.
* equivalence, with 288 CRC registers undecided, because its reference was a
  fresh synthesis of the patched RTL, mapped differently throughout. The same
  edits are now applied to the frozen synthesised netlist
  (``flow/scout_slice/eco_netlist.tcl``), so the two netlists differ only where
  the rule does. The RTL check still compares the final netlist with the
  patched RTL.

slice-eco-signoff-2 gave ``SIGNOFF PASS scout_slice_eco: 29 passed`` with
``eco_cells_added_or_moved=45``, setup +1.5 ps and hold +2.3 ps. The ring decode
paths lost 9.5 ps of setup to the new loads on the ring inputs. The scan shift
check of its final netlist passed with the new flop in chain 1 (959 flops).

The top: pins, links and the slices' clock
------------------------------------------

The top's first global route (unit-route-1) overflowed 2,125 times over the
slices, mostly on M4 to M7 along the links, although each link pin now sat in
line with its slice pin:

    Total         22408885        825565            3.68%             7 / 11 / 2125

The flow's port buffers were the cause. A slice's north edge is 1.3 um below
the die edge, with no row between them, so each link's output buffer went beside
the slice and its net ran back across the slice. The link nets now stay as the
slices drive them, and the next global routes had no overflow.

Before that, the orbit and crossing-number broadcast reached slice 3 with a 1 ns
transition, because the resizer neither buffers nor times the wire into a
hardened block's pin, and the slice's model has a scalar setup. Each slice pin
of a net that feeds several slices now gets a buffer beside it.

With the links unbuffered, the slices' registers, hung by their full insertion
delay ahead of the earliest top register that launches into them, ran 60 to 90
ps ahead of the top's mean arrival at FF. The links missed hold by up to 67 ps
and the broadcast to slice 3 missed setup by 75 ps at SS. A scratch copy of
the clock stage with the slices hung 80 ps later (unit-cts-2) gave +1.7 ps setup
and +9.9 ps hold with 1,471 hold buffers, against -57.8 ps and 2,507 buffers;
its database was taken into the build. The credits then missed hold by up to
102 ps, because the resizer does not buffer a net that a port drives, so each
credit now gets a buffer in the channel beside its slice.

unit-route-2 reached detailed routing with no overflow, but at global route the
hold repair's 2,342 buffers left setup at -138.1 ps on the broadcast to slice 3
(a BUFx2 driving 13 loads at 162 ps of transition, and hold buffers on nets
that also feed the far slice) and -124.8 ps on ``link3_credit``, whose hold and
setup needs overlap. Its detailed routing ran at about 10% of the first pass
every 7 minutes on 6 threads.

unit-route-2 finished its detailed routing after four passes and two hours on 6
threads with 0 markers. Its timing ECO stage was started and stopped: its hold
repair at extracted parasitics met 2,164 endpoints, most of them scan inputs of
the top's own chains with scan_en free, and its full reroute of the top would
have taken as long again. The final stage ran on the routed database copied in
its place, so the top's signed database is the route stage's.

The scan shift check of the top's final netlist failed at once::

    SCAN TRACE FAIL: chain 0 is broken after 958 flops: nothing beyond u_slice0/wc_flags\[0\]_reg reaches a scan input or scan_out

The top's RTL leaves each slice's ``scan_out`` open and ties the top's
``scan_out`` to zero, and the flow stitches only the top's own chains 16 and
17, so the slices' 16 chains reach no top port. The fix is in the top's scan
stitching, which must join each slice's ``scan_out`` to its top port, and needs
the top to be placed and routed again.

flat-1: timing across the hierarchy
-----------------------------------

``scripts/flat_timing.sh`` linked the top's final netlist with the slice's as
its four instances (102,995 leaf cells), read the top's SPEF and the slice's
once for each instance, and timed both modes at SS and FF, about 95 s a session
on one thread. No driver lacked parasitics. The worst path of each crossing, in
ps, functional mode:

.. list-table::
   :header-rows: 1

   * - crossing
     - setup SS
     - hold SS
     - hold FF
   * - into u_slice0 / u_slice1 / u_slice2 / u_slice3
     - +214.3 / +285.3 / +101.1 / -40.3
     - -75.1 / -24.0 / +15.4 / +164.3
     - -58.4 / -36.3 / -22.0 / +47.6
   * - out of the slices
     - +123.1 at least
     - +147.2 at least
     - +76.8 at least
   * - ring hops u_slice0 to u_slice3
     - +154.0 at least
     - +178.9 at least
     - +69.7 at least
   * - ring return from u_slice3
     - +280.0
     - +283.2
     - +182.7
   * - ring entry into u_slice0
     - +441.1
     - -16.1
     - -11.6

The ring hops over each slice and the return leg (design review R7) pass at
both corners. The misses are on the top's paths into the slices: hold into
slices 0 to 2 up to 75 ps short, and setup of the crossing broadcast into slice
3, 40 ps short. The flow, which times the slices by their models, saw at most
-9.1 ps of hold at global route, so the gap between the models and the slices'
netlists and parasitics is the first suspect; it has not been traced yet. The
slices' own paths pass, as in their sign-off.

unit-signoff-1 and unit-eco-signoff-1: the top's first sign-off
---------------------------------------------------------------

Both runs read the database of unit-route-2: the first with the base slice's
views and GDS, the second with the ECO revision's. At the top, with 4.57 million
fillers, the extraction alone took about 50 minutes, and neither run had ended
after 90 minutes. unit-eco-signoff-1 then ended in ``SIGNOFF FAIL scout_unit_eco:
20 passed``, with slack at setup -39.5 ps (SS, the broadcast into slice 3) and
hold -52.0 ps (SS) and -27.8 ps (FF) on scan inputs of the top's own chains,
whose hold repair the route stage had not finished; routing passed. Its frozen
and goal checks failed on a frozen table that named the final database as its
own start, removed after the run. The checks that had ended in both runs:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - equiv, rtl, bench, coverage, mutants, gatesim, design, grid, placement,
       corners, parasitics, power, sdc, constrained, exceptions
     - pass
   * - drc (ECO revision)
     - pass
   * - structure
     - 16 constant outputs, ``scan_out[0..15]``: the slices' chains reach no top
       port
   * - lvs
     - 3 shorts in the top's routing, next to the slices
   * - crossings
     - 80 crossings with no entry; entries added after the run, not re-run
   * - electrical
     - slew 452 ps at SS into two slice-pin buffers of the broadcast; 520 link
       ports meet a slice pin with no buffer
   * - ir
     - VDD 14.3%, VSS 10.6% against 2%, worst over slices 0 and 1 (estimate)
   * - clocks
     - clock slew 227.6 ps at TT at 6 of 2,166 pins
   * - macros (ECO revision)
     - the top's database carries the base slice abstract

The link ports and the top's grid are floorplan work: the slices need rows
between their north edge and the die edge for the link buffers, and the top's
M8 and M9 grid has to carry the slices' current to their M6 pins. The run is
not recorded in runs/signoff.csv, since it failed.

unit-route-3 and unit-signoff-2: the top placed and routed again
----------------------------------------------------------------

unit-signoff-1 and unit-eco-signoff-1 named the floorplan work. The top now
keeps 16 rows (4.3 um) between the slices and its north edge, and each of the
524 link ports gets a buffer there at the floorplan, since ``buffer_ports``
leaves out ports that meet a block's pin. The slices' 16 chains reach top
``scan_out[0..15]``. M1 to M5 are blocked over each slice, except 0.5 um strips
at its pin edges: the three shorts of unit-eco-signoff-1 were top wires in gaps
of the base slice's abstract (its south-edge strip below the first row, and one
M5 gap) that the ECO slice's routing had since filled; the base top's GDS had
none. M1 to M2 vias every 0.432 um instead of every cut pitch cut the router's
memory from 26 to 13 GB and its time from two hours on 6 threads to 25 minutes on
12.

The drop analysis takes each slice's 65 mW in at the middle of each of its nine
VDD and nine VSS M6 pins, so the first grid dropped 100 mV there (14.3%). A probe
of our own (ir-probe-1: the placed top with each variant of the grid, the
kit's layer resistances and the slices at 65.4 mW, in PSM) measured the
changes before the run:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um at 16 um, bumps every 64 um
     - 14.3%
     - 10.6%
   * - own M7 straps over the slices at 5.4 um, a pair at each slice's centre
     - 11.1%
     - not run
   * - M8 1.7 um and M9 2 um at 5.4 um, bumps on a 32 um checkerboard
     - 2.8%
     - 2.7%
   * - the same with a VDD strap on each slice's centre line and pads at
       the slices' centres (committed, e623d9a)
     - 2.4%
     - 2.1%
   * - M8 2 um wide, M5 at 2.7 um and the core's M7 at 5.4 um (not run through
       the flow)
     - 2.0 to 2.1%
     - 1.8 to 2.0%

The deck allows M8 and M9 2 um wide at most, so wider straps were not kept.

The clock stage first cut every clock wire at 40 um (``repair_clock_nets``) to
keep the builder's far leaf sinks under 60 ps of slew; that added 170 ps to the
register tree at SS and left setup at -117.4 ps after the tree. It now buffers
only groups of register clock pins more than 15 um from their driver (21
buffers), and setup after the tree was -57.6 ps.

At extraction, before the timing ECO stage, setup was +122.2 ps and hold
-168.5 ps at FF on 2,044 endpoints. The clock of the top's gated registers runs
through 16 delay buffers that the tree builder added to balance them with the
register tree at SS; at FF those buffers are 14 ps each against 21 ps at SS,
while the register tree scales about three times, so the gated registers are
clocked 140 ps after the others at FF::

    173.9  ^ idx_gap_event_reg/CLK                       (register tree, FF)
    314.6  ^ u_top_node.gap_count[0]_reg/CLK             (delaybuf_1 to 16, ICG, FF)

The ECO stage repaired hold to +10.0 ps in its own session and routed the top
again (24 minutes, 0 markers).

unit-signoff-2 (``signoff run signoff/scout_unit.toml``, complete, recorded in
runs/signoff.csv) ended in ``SIGNOFF FAIL scout_unit: 25 passed; failed: slack,
clocks, electrical; open: ir``. Structure, crossings, LVS, DRC, routing,
placement, macros, grid, power and all function checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -197.4 ps at SS on 43 endpoints, the start, orbit and gap error
       counters of the top node; hold -16.8 ps at FF on 83 trigger inputs
     - the hold buffers for the gated registers at FF sit on the counters'
       enable (eight in a row before a net of fanout 55), and cost those
       paths over 200 ps at SS, where the two trees are balanced
   * - clocks
     - port skew 78.6 ps at SS (limit 47.2) at ``slice_data[701]_reg`` and two
       more port registers
     - the far-sink buffer of that lone flop adds a buffer's delay to its clock
   * - electrical
     - slew 446 ps at SS at ``wire9137/A`` (limit 320), 372 ps at a slice pin
       buffer of the broadcast, 329 ps at one more pin
     - long broadcast segments after the 100 um repair
   * - ir (pending)
     - VDD 2.41%, 16.8 mV at u_slice2 (limit 2%); VSS within 2% (estimate)
     - the slices' current enters at their pins' middle

Flat timing of this top and slice-signoff-5 (flat-2, 108,313 leaf cells) fails
the same setup path at SS (-197.4 ps) and holds into slice 3 at FF (-55.5 ps,
340 endpoints) and slice 2 (-8.9 ps); into slices 0 and 1 it now passes at
both corners (flat-1: -75.1 ps), and the ring hops and return leg pass. The
scan shift check of the final netlist passes: 18 chains, 17,498 flops.

The next step is the clock tree: a gated branch balanced by a chain of lightly
loaded buffers holds at one corner only, so the gates should sit on the
register tree's lower levels (or the chain be built from loaded stages), and
the far-sink buffer should not serve a port register.

unit-eco-signoff-2: the ECO revision's top
------------------------------------------

The ECO revision's top is the base top's final layout read on the revised
slice's abstract (``flow/scout_unit_eco/final.tcl``) and streamed with the
revised slice's GDS. A reroute of the 2,627 top nets whose pins span a slice was
tried first: it left 4,298 router markers after its first pass and was stopped
by the machine's memory beside a sign-off run, so the base routing stands, kept
clear of the slice's inside by the blockages over the slices.

``signoff run signoff/scout_unit_eco.toml`` (complete, recorded in
runs/signoff.csv) passes frozen (placement, clock tree, ports, pins and
outline of the base top), macros (the database now carries the revised
abstract), LVS and DRC, and every function check with the ECO revision's
bench. Slack, clocks, electrical and the IR drop fail with the base top's
figures: setup -197.4 ps at SS, hold -16.8 ps at FF, port skew 78.6 ps, slew
446 ps and VDD 2.41%, so the revised slice changed no path at the top. The
routing check passes too: ``SIGNOFF FAIL scout_unit_eco: 26 passed; failed:
slack, clocks, electrical; open: ir``.

bench-2: the index link after a gap
-----------------------------------

The reader now follows a gap that resumes in a later orbit than the last orbit
marker with that orbit's marker (design review, L4). The bench has an index
receiver that places every entry from the stream alone (entries step the bx,
markers set the orbit, a gap beat sets the resume bx) and checks each entry's
orbit and bx against the crossing it carries, and against the slice 0 count
that the test planned for that orbit and bx. ``index_resume`` holds the index
credits from bx 3000 of orbit 0 through a short orbit 1 of 2,000 crossings, so
that the writer's start of orbit 2 laps the reader::

    index receiver cycle 157991: resume at orbit 1 bx 400 after the entry of orbit 0 bx 2999, 964 skipped

``index_saturation`` now also needs a resume in a later orbit after a skipped
count of 4095 (at orbit 1 bx 711). ``signoff run signoff/scout_unit.toml --only
lock,design,bench`` passes 16 of 16 items, all 12 runs, with the sustained
workload at 44.0 slots a crossing.

.. list-table::
   :header-rows: 1

   * - reader
     - index_credits
     - index_saturation
     - index_resume
   * - original (commit a23fb48)
     - fails: entry where the orbit marker of crossing 3590 is due
     - fails: entry where the marker of crossing 4225 is due
     - fails: entry where the marker of crossing 3964 is due
   * - marker after every gap (first version)
     - passes
     - fails: 3,855 entries checked, at least 3,864 expected
     - passes
   * - marker after a gap into a later orbit (committed)
     - passes
     - passes
     - passes

The first version starved the link of entries while credits came back one or
two a crossing, since each gap then cost three beats and the marker waits for
two credits; the review of the change found it (finding G1). Not run on the new
reader in this record: coverage, mutants and gate-level simulation, which the
top's next whole sign-off runs.

corr-1: the flow's post-route timing against the sign-off's
------------------------------------------------------------

The final stage's report left 22,129 drivers without parasitics, and the ECO
stage's hold figure was 27 ps better than the sign-off's. ``extract_parasitics``
annotates only the first of the session's two corners, and the port budgets
were taken from the tree before extraction. On the final database of
unit-route-3 (func mode; the flow does not time shift mode, where it leaves
scan_en free):

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - sign-off (unit-signoff-2)
     - flow before
     - flow after
   * - setup, SS
     - -197.4
     - -197.4
     - -197.4
   * - setup, FF
     - +181.0
     - +266.3
     - +181.2
   * - hold, SS
     - +24.4
     - -32.3 (a scan input into slice 1)
     - +24.4
   * - hold, FF
     - -16.8
     - -37.5 (gap_count behind the clock gate)
     - -17.2

After: the extraction written once and read into each corner with
``read_spef -corner``, then the constraints read again (``flow/lib/extract.tcl``,
in the ECO and final stages). The 141 drivers left without parasitics are the
tree's dummy loads and unused slice outputs, which drive nothing; the stage
stops on any other. Shift mode was not compared.

flat-trace-1: why flat timing and the slice's model disagree
------------------------------------------------------------

Flat timing (flat-2) found hold -55.5 ps at FF into slice 3 where the top's
sign-off against the slice's model found +7.1 ps on the same path,
``link3_credit`` to the slice's ``credit_pin_reg``. We traced it stage by stage
in sta with the sign-off's parasitics, derates and uncertainty:

.. list-table::
   :header-rows: 1

   * - stage (FF, ps)
     - flat
     - model
   * - data at the slice pin
     - 310.1
     - 310.1
   * - clock at the slice's pin
     - 236.8
     - 232.3
   * - hold constraint, from the pin's clock buffer
     - 124.6
     - 63.0
   * - slack
     - -55.5
     - +7.1

The models were written without parasitics: ``views.tcl`` extracted but never
read the extraction back, so ``write_timing_model`` saw the bare pins' load. A
model written again from the slice's netlist without SPEF matched the
committed one to 0.0001 ps; with the sign-off SPEF the hold arc went from 62.7
to 110.8 ps (48.1 ps of the difference). The pins' real slews add 2.2 ps, and
11.3 ps is the 5% OCV on the slice's inner arcs, which the model does not
carry. The slices' hanging rested on the same figure: the model's insertion
delay was 141.8 ps at FF against 195 for the latest flop. Fixes: the views are
read with their extraction (insertion now 303.6 ps at SS and 185.7 at FF), the
top hangs each slice on that figure at both corners, and the top's ECO stage
repairs hold to 15 ps, over the OCV that the model leaves out.

The same run's clock report (scripts/flat_timing.sh, clocks.rpt) gave the tree
before the change, latest arrivals in ps:

.. list-table::
   :header-rows: 1

   * - group
     - SS mean
     - FF mean
   * - top core_clk registers (2,083)
     - 527.9
     - 340.8
   * - behind the bank and return clock gates (163)
     - 604.1 to 607.6
     - 363.6 to 366.0
   * - slice registers, slice 0 / 1 / 2 / 3
     - 665.2 / 649.3 / 559.1 / 597.1
     - 410.1 / 399.5 / 357.3 / 403.8
   * - farthest port register (slice_data[701]_reg) from the mean
     - +83.5
     - +60.6

ir-probe-2: where the top's drop is lost
----------------------------------------

unit-signoff-2 found VDD 2.41% (16.8 mV) at a node of slice 2. Its drop map
(``scripts/drop_map.py`` on the run's instance voltages) shows 15 to 16.8 mV at
the four slices and under 3 mV at the top's own cells, because the analysis
feeds each slice's 65 mW in at the middle of its nine VDD M6 pins. We replayed
the sign-off's IR script in our own PSM runs on the placed top (16.8 mV, as
the sign-off) and followed the worst node up to its bump:

.. list-table::
   :header-rows: 1

   * - step
     - voltage
     - loss
   * - bump feed point on M9
     - 0.700000
     -
   * - M9 to its V8 over the VDD M8 strap
     - 0.695079
     - 4.9 mV
   * - V8 and M8 to the slice's centre M7 strap
     - 0.692773
     - 2.3 mV
   * - V7 into M7 at the M8 strap's south edge
     - 0.690776
     - 2.0 mV
   * - M7 stub 0.34 um south to the pin
     - 0.687445
     - 3.3 mV
   * - V6, 28 cuts, into the pin's middle
     - 0.683182
     - 4.3 mV

The VDD M8 strap stood 0.16 um north of the VDD pin, so the pin's V6 cuts landed
on M7 short of M8. The same replay measured these grids (bump sites unchanged;
feed points every 2 um along each 16 um pad in place of three points):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - committed before (M8 1.7/1.0 north of the pin, M9 2.0/0.7, three points a pad)
     - 2.40%
     - 1.77%
   * - M8 and M9 2.0/0.7, M8 over the pin, M5 at 2.7 um, core M7 at 5.4 um
     - 1.96%
     - 1.71%
   * - M8 and M9 1.7/1.0, M8 centred on the pin, slice M7 at 5.4 um
     - 2.19%
     - 1.91%
   * - the same with slice M7 at 2.7 um (committed, 62cd19c)
     - 1.97%
     - 1.75%

Straps 2 um wide at 0.7 um spacing break the deck's wide-metal spacing
(M8.S.8 and M9.S.8, 1 um from 1 um width on): the previous grid had 270 such
M9 markers, which the sign-off counts as a stock class. The committed grid has
none in a KLayout run of those rules on the grid's M8 and M9. The figures rest
on the typical-only macro views and are estimates; the rest of the deck, EM and
the M7 routing over the slices were not checked in the probe.

unit-route-4: the top's new clock tree, broadcast trunks and grid
-----------------------------------------------------------------

The top from the index link change through GDS (commits 3c8ce85 to 28a15b8),
12 threads. The clock stage (``flow/scout_unit/clock.tcl``) reported::

    clock: u_top_node.u_bank_gate.u_icg serves 32 sinks, 3 clones for the rest
    clock: register tree mean arrival 577.3 ps at SS, 377.8 ps at FF, 1920 registers
    clock: u_top_node.u_bank_gate.u_icg_clone_1 on clknet_3_1_1_core_clk, -1.3 ps at SS and -9.8 ps at FF from the wanted arrival
    clock: u_ring_master.u_core.u_return_gate.u_icg on clknet_4_1__leaf_core_clk, +34.3 ps at SS and +18.3 ps at FF from the wanted arrival
    clock: 3 delay cells ahead of the register tree, the latest pin fed from the root -7.7 ps late
    clock: u_slice0_clock_buffer with 8 delay cells, +15.9 ps at SS and +4.4 ps at FF from the wanted arrival
    clock: 86 broadcast nets, 132 repeaters at 80.0 um

The gates' registers now sit within 15 ps of the tree's mean at both corners
(the return gate's, 35 registers, 18 to 43 ps late: its nearest tree nets are a
level apart). Slice 2 hangs on the tree's root net; slices 0, 1 and 3 had no
tree net near them early enough and are fed from beside the root. Three of the
flow's runs stopped in the clock stage on faults of the new script, each fixed
before the next: the port registers' move picked a leaf of ``ring_clk``'s
tree for a ring register (caught by a 3.5 ns crossing path), the index macros
were taken for slices, and a broadcast riser and its net had one name, which
Yosys can't read.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - clock tree, placement estimates
     - -53.4 (scan_in[12] to slice 3)
     - +10.0
     -
   * - global route, after repair
     - -48.0 (orbit broadcast to slice 3)
     - +7.5
     - no overflow
   * - detailed route
     -
     -
     - 0 markers, 28.6 min, 18.6 GB
   * - extraction before the ECO, both corners
     - -6.2
     - -22.5 (FF)
     -
   * - after the ECO's repair (hold to 15 ps) and reroute
     - -4.4 (index credit counter)
     - +5.2
     - 0 markers, 27 min
   * - flavour swap, 20 cells to SLVT
     - +11.8
     - +5.2
     - no wire moved
   * - final
     - +11.8
     - +5.2
     - 56,348 um2 of cells, 29%

The ECO stage's own reroute moves wires enough to leave a few ps either way
on the paths it repaired, so the last setup misses are taken by the swap stage,
which changes no wire. Scan shift on the final netlist passes: 18 chains,
17,498 of 17,498 flops (chain 16 of 2,083 flops, chain 17 of 83).

unit-signoff-3: the top's fourth route
--------------------------------------

``signoff run signoff/scout_unit.toml`` on unit-route-4 (complete, 88 minutes
beside the ECO top's run, recorded in runs/signoff.csv) ended in
``SIGNOFF FAIL scout_unit (not signed off): 27 passed; failed: clocks,
levels``. Slack, electrical, IR, DRC, LVS, routing, grid, power and all function
checks pass, with 30 of 30 mutants caught.

.. list-table::
   :header-rows: 1

   * - figure
     - unit-signoff-2
     - unit-signoff-3
   * - setup, SS
     - -197.4 ps
     - +11.8 ps
   * - hold, FF
     - -16.8 ps
     - +5.2 ps
   * - slew, electrical
     - 446 ps at a broadcast segment
     - within the limits
   * - IR drop
     - VDD 2.41%
     - 14.0 mV, 1.998% (estimate)
   * - port skew, SS
     - 78.6 ps at 3 port registers
     - 76.3 ps at 97 of 1,070 port registers
   * - clock slew, TT
     - within 60 ps
     - 75.2 ps at 128 registers

The flow's final report gave the same setup and hold (+11.8 ps at SS, +5.2 ps
at FF) as the sign-off on this database. The clocks misses are the tree's, not
the hanging's: the register tree's leaves spread 121 ps at SS (flat-3), so
port registers at its late leaves stand up to 76 ps after the mean, and the
bank gate's four clones drive 32 registers each from an ICGx4, which gives
75 ps of clock slew at TT::

    fail port_skew/func/SS/core_clk: 0.076316 ns (at most 0.04715), slice_data[57]_reg/CLK at 0.6189, mean 0.5426; 97 of 1070 port registers over
    fail slew/func/TT: 75.208 ps (at most 60), u_top_node.orbit_error_count[15]_reg/CLK; 128 of 2166 pins over

The next tree should cut the clones to 16 registers or take a stronger gate,
and balance the register tree's leaves rather than only its levels. Levels
fails because the slice's run predates the index reader change, which the
slice's design reads with the top's bench::

    fail scout_slice: build/signoff/slice_full/report.json says PASS, but changed since: rtl/scout_index_reader.sv

The drop map (``doc/unit_drop_vdd.png``, ``scripts/drop_map.py`` on this run)
shows 12 to 14 mV at the slices' current nodes and under 3 mV at the top's
cells.

The ECO top's run (unit-eco-signoff-3, on the base layout with the revised
slice's abstract, views and GDS) passed lock, size, structure, equiv, design,
frozen, bench, coverage, gatesim and rtl, and was then stopped by the
machine's memory, as its lower priority intended, beside the base top's run.
It was not run again in this round.

flat-3: flat timing of unit-route-4
-----------------------------------

``scripts/flat_timing.sh`` on unit-signoff-3 and slice-signoff-5: hold passes
in both modes at SS (+11.5 ps) and FF (+2.5 ps), where flat-2 had -55.5 ps into
slice 3. Setup misses at SS by 37.9 ps on 5 endpoints into slice 3: the scan
input ``scan_in[12]`` to the slice's first scan flop in functional mode, where
the port has a nominal 2% of the period and runs 600 um, and the orbit broadcast
from the trigger input of slice 0 (-7.4 ps). The top's repair met these paths
against the slice's model, whose inner arcs carry no on-chip variation; the
sign-off of the top passed them. The ECO revision (flat-eco-3, slice-eco-signoff-2
with the ECO top's sign-off parasitics) gives -38.0 ps and +2.3 ps alike. The
clock report of this run is in the specification's table of boundary skew.

unit-cts-5 to unit-cts-8: the top's tree balanced at its port registers
-----------------------------------------------------------------------

Four runs of the top's clock stage from unit-route-4's placement, toward the
two clocks misses of unit-signoff-3. The bank gate is now cloned for every 16
registers (32 gave 75 ps of clock slew at TT), and the registers at the ports
are found by a walk of the netlist that counts the slices' and macros' pins as
ports, as the sign-off does (1,437 registers, the sign-off's 1,149 among them).
unit-cts-5 stopped in OpenSTA's fan-in search, which the slice model's supply
pins crash.

unit-cts-6 balanced the port leaves one at a time before the gates and slices
were hung. The repairs and the legalisation after it moved the leaves again,
and at the end of the stage the port registers spread from -50 to +108 ps
about the mean at SS (estimates). Its worst setup, -104.5 ps, was the scan
input of slice 3 in functional mode, now with a buffer at the slice pin and
the new 25 ps margin at the slice's clock pin::

    -53.0 1204.8   clock uncertainty
    ...
    -104.5   slack (VIOLATED)

Setup from the scan inputs in functional mode is a false path now: scan_en
holds every scan flop on its data input there. The flat timing script checks
the claim on every hold path from the scan inputs, which has the setup paths'
ends: in flat-3's data all 18 ends are SI pins whose SE is at 0 by case
analysis, and with scan_en left free (``FLAT_FREE_SCAN_EN=1``) the check fails
on each of them::

    flat func SS: scan inputs reach 18 ends, each a scan flop's SI pin with SE at 0
    flat func SS: FAIL a scan input path ends at u_slice0/wc_valid_reg/SI, which is no scan input held by SE at 0

unit-cts-7 balanced the leaves after the repairs, still one at a time, and let
a leaf hang on another leaf. Leaves that moved later dragged the leaves hung
on them, which formed chains of six leaves and a spread of -38 to +147 ps; we
stopped it. unit-cts-8 moves leaves only onto the tree's upper levels, in
passes that predict each move from the delay behind the present net, take at
most two leaves onto one net, and undo each move that left its leaf further
out. On unit-cts-6's tree the passes took the worst leaf from 146 to 38 ps in
44 s.

.. list-table::
   :header-rows: 1

   * - run
     - port registers about the mean, SS (estimate)
     - setup, with the flow's margins
     - hold
   * - unit-cts-6
     - -50 to +108 ps
     - -104.5 ps
     - +9.9 ps
   * - unit-cts-7
     - -38 to +147 ps
     - stopped
     -
   * - unit-cts-8
     - -50 to +28 ps
     - +14.1 ps
     - +9.9 ps

The slices' clock pins also get delay cells after the repairs where their
registers run early; at unit-cts-8 they stand within 14 ps of the mean at SS
and 21 ps at FF.
