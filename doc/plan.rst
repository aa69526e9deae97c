Scouting stream unit: specification
===================================

The scouting stream unit records every bunch crossing of the global trigger,
accepted or not, and sends it to the scouting DAQ. The chip has one unit. It is
built in ASAP7 as two levels: the slice ``scout_slice``, hardened once and
placed four times (``u_slice0`` to ``u_slice3``, west to east), and the top
``scout_unit``. The core runs at 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C). The register ring's host port has its own 100 MHz clock.

What is seen at the ports and registers is specified in the interface
specification of this repository (*Interface of the scouting stream unit*).
This page covers the structure, the clocks, the floorplan and the budgets, and
derives the main sizes and margins.

Data flow
---------

Each slice takes one 256-bit trigger stream of four 64-bit slots a beat. A
crossing's record has up to 24 beats (96 slots), and a record starts every 26.4
cycles on average, which is the 40.08 MHz crossing rate. The stream is never
stalled.

.. list-table:: Slice pipeline
   :header-rows: 1

   * - stage
     - work
   * - S0 input
     - registers ``in_*`` at the slice's south edge
   * - S1 classify
     - marks each slot occupied or empty in the registered ``slot_occupied[3:0]``,
       applies the framing rules, and builds the mask and object count
   * - S2 compact
     - moves the occupied slots of the beat to the low lanes and counts them;
       the record's end, with its object count and mask, leaves here
   * - S3 pack
     - rotates the compacted objects by the fill level and merges them into the
       512-bit merge register; four objects or more make a word
   * - S4 write
     - one buffer write a cycle: data words, the back-patched header or a run
       word
   * - read and link
     - reads committed words and sends each as two 128-bit beats under credits

``slot_occupied`` is a registered cut on purpose. Only its cone decides what
counts as an object, so a change to the empty-slot rule touches a few dozen
cells beside the classifier and leaves the rest of the slice alone.

The fill level, the rotator select and the merge register form a loop of one
cycle, since a beat arrives every cycle. The fill level is kept one-hot, and
replicate its register, one copy for each group of about 64 merge flops. Each
copy computes the same next state from the same inputs, so the select reaches
its flops without a buffer tree.

The top registers every trigger input once, in an input stage under each slice's
column. Its crossing timer numbers the crossings (bx 0 to 3563) and orbits,
checks the start spacing and the orbit length, and sends ``in_start``,
``in_bx`` and ``in_orbit`` to all slices with the first beat. The index writer
collects each slice's word count per crossing and stores it in the orbit index,
two ``fakeram7_2048x39`` macros, from which the index reader streams on the
32-bit index link.

Buffer
~~~~~~

The slice's buffer is eight ``fakeregfile_128x64`` macros: four 64-bit lanes by
two banks of 128 words, 256 words of 256 bits. ``BUFFER_DEPTH`` (128, 256 or
512) sets the number of banks. The writer reserves the header's address when a
record opens, writes the data words after it, and writes the header last, with
the CRC-32 computed on the write side. The commit pointer then moves past the
record, and the reader only reads committed words, so a read never meets a
write to the same address and the link needs no trailer beat.

Data words take the write port whenever they come, and each crossing's header,
truncated header or run word waits in a queue of four entries for a cycle
without a data word. The queue can't overflow. If a record's last words come at
most k cycles after the next record's start, n crossings that become ready in
turn span at least 26(n-2) - k cycles with at most 24(n-2) data words, so at
least 2(n-2) - k cycles are free for their entries, and the queue never holds
more than 2 + k/2 entries. The front end gives k = 2, so three entries at most.

The buffer's depth sets the burst tolerance. A full crossing is 25 words, so
256 words hold about ten full crossings while the link is behind.

Sustained rate
~~~~~~~~~~~~~~

A record of n objects takes ceil(n/4) + 1 words, two link beats each. At an
average of 44 of 96 slots the worst common pattern is 45, 45, 45, 41, which
needs

   2 x (13 + 13 + 13 + 12) / 4 = 25.5 beats a crossing,

against 26.4 cycles a crossing, so the link is 96.6% busy. Random occupancy at
the same mean rounds up less often and needs about 24.75 beats. With a trailer
beat for the CRC the pattern would need 27.5 beats and the buffer would fill
without bound, which is why the CRC sits in the header.

The link sends only while it holds credits, and a credit comes back one round
trip after its beat. The receiver must grant at least as many credits as the
round trip in cycles, or the link idles while words are waiting.

Word-count budget
~~~~~~~~~~~~~~~~~

The index writer stores the entry of crossing c on a fixed slot, 10 cycles
after the start of crossing c+1. The latest that a record can end is beat 23,
with the next start at cycle 26, so the slot is at cycle 36. The eight cycles
from the last beat at the top's pins to the writer's capture register are spent
as follows:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - top input stage
     - 1
   * - slice, from ``in_*`` to ``wc_*`` (S0, S1, the record's end, the count register)
     - 4
   * - route to the index writer (one pipeline register, the same for all slices)
     - 1
   * - capture register
     - 1
   * - spare
     - 1

A record ending at cycle 23 has its counts captured by cycle 31, five cycles
ahead of the write at cycle 36. The count comes from the object count at the
record's end, as ceil(objects / 4) + 1, so it does not wait for the writes. The
writer holds two crossings' counts per slice, chosen by crossing parity
(``wc_parity``), so that one-beat records back to back can't overwrite a count
before its entry is written.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - drives
   * - ``core_clk``
     - 943 ps (func), 10 ns (shift)
     - top port
     - everything but the ring's host side
   * - ``ring_clk``
     - 10 ns
     - top port
     - the ring master's host side

The two clocks are asynchronous. Their only crossing is the ring master's
four-phase handshake with its data held stable, and the two reset-state
synchronisers. These paths have a ``set_max_delay`` of one core period with
``-ignore_clock_latency`` and no hold check.

There are two modes, ``func`` and ``shift``. In shift mode ``scan_en`` is 1,
both clocks run at 100 MHz, and every clock gate's test enable follows
``scan_en``. The uncertainty is 28 ps for setup and 8 ps for hold in both modes.
Cells and nets are derated by 5% early and late, and the macros, which have a
typical view only, by 10%.

Clock trees
~~~~~~~~~~~

The slice builds its own tree from its ``core_clk`` pin. The buffer macros'
clock pins hang early on the register tree, by at least 45 ps at the fast corner
(about 75 ps at the slow one). The macros need 50 ps of hold at their inputs at
every corner, and the early clock buys that hold without hundreds of delay
cells, while their writes have over 700 ps of setup slack to spare. The offset
shrinks with buffer delay at the fast corner, so it is sized and checked there.

The top's tree drives the top's flops. Its two clock gates are cloned, one for
each group of at most 32 registers within 24 um, and placed among their
registers, and each clone hangs on the tree net that brings its registers
closest to the tree's mean arrival at both corners. A balancing chain of
lightly loaded buffers in front of a gate tracks the tree at one corner only,
so the tree has none. A register on a port path stays on a leaf net of the tree
and gets no buffer of its own.

Each slice's clock pin has a buffer in the channel beside it. It hangs where
the slice's registers, which follow the pin by the insertion delay of the
slice's timing model (303.2 ps at SS, 184.7 ps at FF, from the routed slice of the release build),
meet the mean arrival of the top's registers at both corners. A slice that no
tree net near it serves early enough is fed from beside the tree's root on a
repeated net of its own, the register tree then gets delay cells in front of it
until the latest such slice is on time, and each fed slice gets delay cells of
its own. The index macros hang early, as the slice's buffer macros do.

The boundary skew is the mean arrival of a slice's registers less that of the
top's registers. The clock stage balances it on placement parasitics and the
slice's model; flat timing of the routed unit measures it with both levels'
extracted parasitics and the 5% late derate, against the top's registers that
launch into the slice:

.. list-table::
   :header-rows: 1

   * - slice
     - SS, clock stage
     - FF, clock stage
     - SS, flat
     - FF, flat
   * - 0
     - -0.6 ps
     - -5.7 ps
     - +49.0 ps
     - +22.7 ps
   * - 1
     - +3.7 ps
     - -11.4 ps
     - +67.9 ps
     - +26.3 ps
   * - 2
     - +8.4 ps
     - +10.1 ps
     - +38.4 ps
     - +20.7 ps
   * - 3
     - -22.6 ps
     - +10.4 ps
     - +54.6 ps
     - +56.2 ps

These are the release build's figures: the clock stage's own report of the
top (``clock: u_sliceN_clock_buffer_final``) and flat timing (flat-release-1).
Flat timing finds every slice later than the clock stage aimed, by 30 to 77 ps
at SS and 11 to 46 ps at FF. Part of it is known: the model's insertion delay
is that of the slice's latest register, about 20 ps after its mean, and the
derate adds 5% of the slice's tree in flat timing. The rest was not traced.
Both levels' timing accounts for the skew, and flat timing passes with it.

Clock gates are behind ``scout_clock_gate`` and cover the write staging, the
link output stage, the header and mask registers, the ring nodes and each
memory macro's clock pins. Every enable of a gate in front of registers
includes the reset, so that a gated register still sees clock edges while its
reset is active.

Macro clock gates
~~~~~~~~~~~~~~~~~

The memory macros' models charge their full clock-pin energy on every clock
edge, whether or not the macro is enabled: 1.345 pJ on each rising and each
falling edge of a buffer macro's two clock pins, which at 1.06 GHz is 2.85 mW a
pin and 45.6 mW for the eight buffer macros of a slice. Each macro clock therefore has a gate of its
own, inside the memory wrapper, that lets an edge through only in a cycle that
uses the port:

.. list-table::
   :header-rows: 1

   * - macro pin
     - gate
     - enable
   * - buffer bank b, lane l, ``wclk``
     - ``u_back/u_buffer/g_bank[b].g_lane[l].u_ram/u_write_gate``
     - the staged write enable of bank b
   * - buffer bank b, lane l, ``rclk``
     - ``u_back/u_buffer/g_bank[b].g_lane[l].u_ram/u_read_gate``
     - the staged read enable of bank b
   * - index bank k, ``clk``
     - ``u_index_ramk/u_gate``
     - ``memory_enable[k]`` of the index writer

Each enable is the register that also drives the macro's own enable pin
(``wen_in``, ``ren_in`` or ``ce_in``). A macro does nothing on an edge with that
pin low, so the gated macro stores and reads exactly what the free-running one
did, and every port is unchanged cycle for cycle. The macros hold no state that
reset clears, and reset clears the enable registers, so the gates need no reset
term in their enables. In shift mode the test enable (``scan_en``) opens every
gate, as before.

The gate sits just outside its macro's halo, beside the pin it drives, and
takes the place of the macro's clock buffer. The clock stage makes it an
ICGx8DC (LVT), since the wrapper's ICGx1 gives 385 ps of slew at SS on a macro
clock pin against the kit's 320 ps limit. The ICGx8DC reaches the pin in
19 ps at FF and 36 ps at SS, against 25 ps and 42 ps for the BUFx12 that it
replaces.

In the slice the gates hang on root buffers of their own, one for each pair
of lanes, fed from the ``core_clk`` pin, and never on the register tree's
nets. Hung there, their wires to the far lanes loaded the net that feeds the
whole ungated register tree, which then ran 45 ps behind the gated branches
at FF and 50 ps ahead at SS, and the ring inputs, which are timed against one
register near the mean arrival, missed from both sides. Where the root
buffers alone do not give the 45 ps lead at FF, delay cells go in front of the
register tree. Each of them also costs the slice's port paths about 2.5 ps of
on-chip variation at SS, since a port path has no common clock path to take
credit for. The index macros' gates in the top hang like the index macros
did, on the top's tree.

The enable register is on the register tree, so its path to the gate has the
period less the uncertainty, the gate's lead over that register (about 75 ps
plus the gate's own delay at SS) and the gate's setup, about 800 ps for one
register and a wire. The timing runs check it against the gate's own
propagated clock arrival.

Scan
~~~~

Full scan uses SDFHx1 flops, stitched by location, one chain per clock domain,
so no chain needs a lockup latch. A slice has four chains, each on its own top
scan port pair (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``), and the top
has a core chain (bit 16) and a ring chain (bit 17). No chain ends on a
synchroniser's first stage.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. ASAP7's scan flops have no
asynchronous reset, so every flop resets synchronously. Both the assertion and
the release of each reset pass through a two-stage synchroniser in its own
domain (``scout_reset_sync``), so every reset path is a timed synchronous path,
and no reset edge reaches a flop's D logic or a clock gate's enable inside its
setup window. The core reset then passes one distribution register at the top
and another in each slice.

The core logic leaves reset at most 6 cycles after ``core_rst_n`` rises: two
synchroniser stages, the top's distribution register, and the slice's register.
A trigger beat at the pins takes one more cycle to reach the slice, so the
unit takes inputs from the 6th cycle on.

Each domain's reset state reaches the other through a two-stage synchroniser.
The minimum length of each reset is 40 ns, four ``ring_clk`` periods, with both
clocks running:

* the core reset reaches the core logic after two ``core_clk`` cycles, and the
  core's reset state then needs up to three ``ring_clk`` edges to pass the ring
  side's synchroniser with the release in the worst place, 30 ns plus about
  3 ns, within 40 ns;
* the ring reset needs two ``ring_clk`` edges to reach the ring logic, so it must
  span at least three edges (30 ns) to be seen in every phase; the core side
  then sees it within a few core cycles. 40 ns gives one edge to spare.

A reset of one domain alone makes the other side of the crossing drop its
pending transfer. The ring side answers the host with an error, and after any
reset each side takes a new request only once it has seen the other's handshake
signal low and the other side out of reset. The core side's response registers
have no reset and are loaded only with a new response, so an acknowledge already
in the synchroniser always finds its data unchanged.

Link credits are zero after a core reset, and returns are ignored until the host
loads the receiver's depth through ``LINK_CREDITS`` (``IDX_CREDITS`` for the
index link). A receiver that was not reset may still hold beats, so only the
host can know when the count is right again.

Floorplan
---------

The top is a rectangle of about 3:1. The four slices sit in a row along its
north side, with the index macros and the top's logic in the south strip.
Trigger data enters on the south edge, the five links and their credits leave
on the north edge, and the ring, clock, reset and scan enter on the west.

Slice
~~~~~

The slice's outline follows from its cell area and the 46% utilisation target,
macros included. The first estimate was 3,150 um2 of cells (23,000 cells) and
2,247 um2 of macros (eight of 8.36 x 33.6 um), which gives
(3,150 + 2,247) / 0.46 = 11,730 um2, or about 170 x 69 um. The outline is
re-derived from the first synthesis in the run records.

Data flows from south to north. The four 64-bit lanes run in bit order from west
to east. Each lane's two buffer macros sit in the northern half as a mirrored
pair (R0 and MY), pin edges facing a shared channel that holds that lane's write
staging and read mux. Input, classify, compact and pack fill the southern half
across the full width. The link register and CRC sit at the north edge between
the pairs, and the ring node and word-count logic at the west end. The input
pins are on the south edge, the link pins on the north edge, and the ring,
word-count, clock, reset and scan pins on the west edge.

A third of the M6 tracks over the slice is kept free for the top's buses to the
far slices by routing blockages. The macros' obstructions stop at M4, so M5 and
M6 cross over them. The rotator and the 256-bit macro buses are dense, and with
the reserved M6 tracks they use M4 and M5.

Top
~~~

Four slices of 170 um and three channels of at most 12 um take 716 um, and a
margin of 9 um on each side gives 734 um. The south strip is 195 um high, enough
for the index macros (20.3 x 166.6 um each) with their pins facing the index
logic between them at the south centre. The height is then 69 + 195 = 264 um,
2.8:1. The input stage sits under each slice's column, the ring master at the
west edge. The ring hops from slice k's west edge to slice k+1's over slice k on
the reserved M6 tracks. Word counts come down the channels to the index writer,
and the index link goes up channel 1-2 to the north edge. The ring's return
from slice 3 runs down channel 2-3 and along the south strip, with two pipeline
registers.

The slices stand 16 rows (4.3 um) below the core's north edge. Those rows hold
a buffer for each link port, beside the pin and above its slice pin, since the
resizer's port buffering leaves out ports that meet a block's pin. Over each
slice the top keeps off M1 to M5, except a 0.5 um strip at the M4 pins of the
west edge and the M5 pins of the south and north edges. The slice's abstract
leaves gaps in its blockages, such as the strip along its south edge below its
first row, and a slice routed again (as in the ECO revision) may use them.

Channels narrower than 14 um get no taps from the flow's tap cell command, so
the flow places the channels' taps itself.

Port budgets
------------

The top's budgets are the specification's. Each is an external delay counted
from the mean clock arrival at the port's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - left inside at 943 ps, less 28 ps uncertainty
   * - ``trig*`` in
     - 380 ps
     - 535 ps from the pin to the input stage
   * - ``link*`` and ``idx_*`` out
     - 470 ps
     - 445 ps from the output register to the pin
   * - ``link*_credit``, ``idx_credit`` in
     - 470 ps
     - 445 ps from the pin to the credit register
   * - ``ring_*``
     - 4 ns of the 10 ns ring period
     - 6 ns less uncertainty

The slice's budgets are the project's own. The input is 45% of the period
(424 ps outside, so the top has that long from its input stage to the slice's
pin, and the slice 491 ps from its pin to S0). The link is 53%, since the top
adds only the short route from the slice's north edge to its pin. The ring hop
leaves half the period inside the slices, because it crosses a whole slice on
unbuffered M6. That half is split as 30% on the input side, where the frame is
decoded before the first register, and 20% on the output side, where the
frame leaves straight from registers: ``ring_in_*`` are 70% and ``ring_out_*``
80%. The word-count outputs and the reset input are 75%.

Power
-----

Power reaches each slice on its M6 pins from the top's M8 and M9 grid. The
slice's grid is M1 and M2 rails with M5 and M6 straps, and the M5 straps cross
the buffer macros' M4 pins. The static IR-drop limit of 3% per rail is shared
between the levels, since their drops add: 1% in the slice and 2% in the top.
The macros are counted at 1.2 mW per ``fakeregfile_128x64`` and 2.5 mW per
``fakeram7_2048x39``.

The top is fed from bumps on M9: 16 um pads on a 32 um checkerboard south of the
slices, and two rows of five over each slice, centred on it, so that one pad of
each rail lies on the slice's centre line. Pads stand at least 32 um apart, and
35 um between pads of one rail. The four slices draw about 65 mW each, 93% of
the unit's power, on their M6 pins, nine VDD and nine VSS pins across their
width. M8 and M9 carry power only, in straps 1.7 um wide at 1.0 um spacing on
a 5.4 um pitch, the widest pair that the deck's wide-metal spacing allows, with
each M8 VDD strap centred on a slice VDD pin, so that the pin's cuts land under
M8. Over the slices the top's M7 straps are on a 2.7 um pitch, with a VDD strap
on each slice's centre line, since the IR analysis takes each slice's current
in at the middle of each of its M6 pins. Each pad feeds its strap at points
2 um apart over its length.

The SLVT share is at most 32% of cells; LVT is unrestricted.

Sizes
-----

The estimates were 23,000 cells per slice and 17,000 in the top's own logic,
about 109,000 placed cells and 34 macros in all. ``BUFFER_DEPTH`` moves the area
most. It is set at 256 words, within the accepted range of 128 to 512, once the
first synthesis of each level is counted (see the run records).

RTL freeze
----------

The RTL, the reference model and the testbench are frozen at commit 3ddb9c1.
The runs after it changed budgets, constraints and the flow, never the RTL. At
freeze the testbench covers 99.6% of the lines and 99.1% of the branches of
both levels. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, recorded in the runs, and the port-trace comparison against
commit f932050 must pass on it.

The pT-zero rule comes after freeze as the one functional ECO. The frozen RTL
stays as it is, and the change is a patch (``eco/pt_zero.patch``) that the
build applies to a copy. The slice's routed database is changed by a script
(``flow/scout_slice/eco.tcl``) that maps the rule by hand onto about 45 new
cells, with the clock tree and every placed cell left where they are. Both
revisions are signed off with the same limits, the ECO revision against its
start database.
