Integration of the scouting stream unit
=======================================

The unit ``scout_unit`` is placed on the chip as one hardened block of
734 x 264 um in ASAP7. It holds four hardened slices ``scout_slice`` along its
north edge and two index memories at the south centre. The ports, their timing
and the register map are in *Interface of the scouting stream unit*; this page
gives what the chip's floorplan, clock, power and test need besides.

Outline and pins
----------------

Every signal pin is on the die edge, 24 x 192 nm, with the ports on the north
and south edges on M5 and those on the west edge on M4. The block routes
signals on M2 to M7 and uses M8 and M9 for power alone, so the chip may route
over it from M8 up only where it leaves the power straps free.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``trig<k>_data``, ``trig<k>_valid`` and ``trig<k>_last`` under slice k,
       each bit in line with its slice pin; ``trig_bx_start`` and
       ``trig_orbit_start`` under the channel between slices 1 and 2
   * - north
     - ``link<k>_*`` above slice k, in line with its slice pins; the index link
       (``idx_*``) above the channel between slices 1 and 2
   * - west
     - the ring's host port (``ring_*``) at the south end, ``core_clk`` and
       ``core_rst_n`` near y = 120 um, and ``scan_en``, ``scan_in`` and
       ``scan_out`` level with the slices

The slices sit at y = 189.312 um, slice k at x = 9.024 + 181.872 k um, with
16 rows of the top's cells north of them for the link port buffers. Every port
that switches has a buffer next to its pin. The trigger inputs have 380 ps of
the period before the pins and the links and credits 470 ps, counted from the
mean clock arrival at the top's registers; the ring ports have 4 ns of
``ring_clk``'s 10 ns. The links drive 10 fF.

Clocks
------

``core_clk`` (943 ps at SS) and ``ring_clk`` (10 ns) enter on the west edge and
are asynchronous to each other. Each has its own tree inside the unit, which
starts at the pin. The port budgets count from the mean arrival at the top's
registers, so the chip's clock may arrive at the pin with any latency, as long
as the trigger source and the link receivers are clocked on the same edge as
that mean.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the top's registers, SS
     - mean arrival, FF
   * - ``core_clk``
     - 643.4 ps (spread 64.8 ps)
     - 409.6 ps (spread 53.4 ps)
   * - ``ring_clk``
     - 180.7 ps
     - 120.6 ps

These are the latest arrivals from the pin with the 5% late derate, from flat
timing of the present layout (flat-reader-1, base revision, on the sign-offs'
own extraction). The registers at the ports lie within 29.2 ps of the
``core_clk`` mean at SS and 29.5 ps at FF. Each slice's registers arrive later
than the top's registers that drive its inputs, by the boundary skew below.
Both levels' timing accounts for it, and the chip sees none of it at the
unit's ports.

.. list-table::
   :header-rows: 1

   * - slice
     - boundary skew, SS
     - boundary skew, FF
   * - ``u_slice0``
     - +73.0 ps
     - +32.3 ps
   * - ``u_slice1``
     - +82.0 ps
     - +36.4 ps
   * - ``u_slice2``
     - +12.7 ps
     - +8.0 ps
   * - ``u_slice3``
     - +54.4 ps
     - +33.0 ps

Resets and start-up
-------------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronised inside the unit. Each must be held low for at least 40 ns with
both clocks running, so that the other domain sees it. The core logic leaves
reset at most 6 cycles after ``core_rst_n`` rises, and inputs from the 6th
cycle after the release on are taken.

After a core reset every link's credit count is zero and returned credits are
ignored, because the receiver may still hold beats from before the reset. The
host then loads each receiver's depth into ``LINK_CREDITS`` of each slice and
into ``IDX_CREDITS`` of the top, once the receiver is empty and no credit return
is under way. ``IDX_CREDITS`` must be at least 2, since an orbit marker's two
beats leave back to back. Credits must cover the round trip from a beat to its
returned credit, or the link idles with words waiting.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its power straps are on
M9, 1.7 um wide at a pitch of 5.4 um, VDD and VSS 2.7 um apart, over M8 straps
of the same pitch. The IR analysis of the top assumed 16 um bump pads on the M9
straps: a 32 um checkerboard of VDD and VSS pads south of the slices and two
rows of five pads over each slice, centred on it (``scripts/bump_sources.py``
writes the sites). The static drop budget of 3% is split into 1% inside each
slice and 2% in the top. Both shares rest on the typical-only views of the
memories, so they are estimates.

Scan
----

Full scan has 18 chains, each on its own port pair, with no lockup latch since
each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops
   * - slice k, four chains
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - 958 or 959 each, 3,833 a slice
   * - the top's ``core_clk`` flops
     - ``scan_in[16]``, ``scan_out[16]``
     - the rest of the top's core flops
   * - the top's ``ring_clk`` flops
     - ``scan_in[17]``, ``scan_out[17]``
     - the ring domain's flops

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and every clock gate
is open. The scan flops (SDFHx1) have only an inverted output, so a chain
inverts every other bit; the shift check (``scripts/scan_shift.sh``) knows this.
Chains 0 to 15 run from the west edge to the slices, so in functional mode the
scan ports have a nominal 2% of the period and are held by the tester. There,
setup from the scan inputs is a false path, since ``scan_en`` at 0 holds every
scan flop on its data input; hold from them stays timed. The flat timing script
checks that every path from a scan input ends on such a flop.

Timing models
-------------

The slice's Liberty models (SS, TT and FF, one corner a session) are written
from its routed database with its extracted parasitics and no driving cell. Their
arcs carry no on-chip variation: on a path into a slice at FF, flat timing
found 11 ps less hold margin than the model gave, so the top's timing ECO
repairs hold to 15 ps, and 25 ps on the paths into a slice, and flat timing
across both levels is the check of the boundary.

The unit's models (``make views``) are written the same way, and each corner
has two: the late model ``scout_unit_<corner>.lib`` for setup and the early
model ``scout_unit_<corner>_early.lib`` for hold. Both must be read, the late
one for the maximum and the early one for the minimum delays:

.. code-block:: tcl

   read_liberty -max scout_unit_slow.lib
   read_liberty -min scout_unit_slow_early.lib

Their setup and hold times carry the unit's own on-chip variation, the 5% on
every cell and net and the 10% on the index memories that its sign-off uses.
Their clock-to-output delays are nominal, of the longest path to each output in
the late model and of the shortest in the early one, so that the chip derates
them as it derates any cell's arcs.

OpenSTA's ``write_timing_model`` gives neither. It leaves out the derates, and
it writes one clock-to-output delay for both checks. So the session that writes
the model (``flow/lib/model_derates.tcl``) also times every port of the unit
with and without the derates, and each table is moved as follows, for a rising
and a falling input or output apart.

.. list-table::
   :header-rows: 1

   * - table
     - moved by
   * - setup time of an input
     - (r - d) without the derates less (r - d) with them, where d is the delay
       of the port's worst setup path from the pin to its register and r the
       path's required time there
   * - hold time of an input
     - (d - r) without the derates less (d - r) with them, on the port's worst
       hold path
   * - clock-to-output delay, late model
     - the nominal arrival of the longest path at the output, less the table's
       value at the output's load
   * - clock-to-output delay, early model
     - the nominal arrival of the shortest path, less the same value

With one derate of 5%, a setup or hold time grows by 5% of the delay from the
pin plus 5% of the clock's insertion at the register, about 40 ps on the
trigger inputs at SS. An output's load is the constraints' 10 fF (4 fF on the
scan outputs) plus the model pin's own capacitance, which is the unit's wire
behind the pin, and the tables keep the slope over the load that
``write_timing_model`` gave them.

The setup and hold times are single values at an ideal transition at the pin.
The unit's functional constraints drive every input from a BUFx4 and each clock
from a BUFx8, and behind those drivers the unit's own timing has up to 7.1 ps
less setup slack at SS than its models give (4.5 ps at FF), and up to 5.1 ps
more hold slack. At an ideal transition on both sides, the two agree within
0.1 ps at every port. ``make model-check`` compares each port group's worst
slack on the models with the unit's own on its netlist and SPEF, at SS and FF,
and allows 8 ps at SS and 5 ps at FF for the drivers. Chip integration should
keep 8 ps of setup margin at SS (5 ps at FF) on the unit's inputs, more behind
a driver weaker than a BUFx4, or time the unit's netlist with its SPEF. The late
model read alone gives the outputs up to 37 ps more hold slack than the unit
has. The clock pins' insertion delays (the min and max clock tree paths) stay
nominal.

ECO revision
------------

The ECO revision adds the pT-zero rule to each slice: the register
``PT_ZERO_RULE`` (slice register 0x08, bit 0, reset 0) makes a slot with a zero
pT field empty. With the rule off it behaves like the base revision at every
port. The change added 45 cells to each slice and moved none, and only the
nets that it touches were routed again, so the slice's pins and almost all of
its wires and blockages are the base slice's. The top, its floorplan, pins,
routing and clock tree are the base revision's, so the unit's abstract, pin
timing and power grid are the same in both revisions.
