Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below came with a case that fails. The
second table holds the cases of a later review of the plan. The last column
names the bench run (``+test=...`` of the top-level testbench) or the run record
that covers the finding.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 24-beat record at 26-cycle spacing ends at cycle 23. With the index
       write at the next start plus 5 (cycle 31), the input stage, the slice and
       the capture put the count at the writer in cycle 32 or 33, after the
       entry was written. Two one-beat records in a row also overwrote a single
       holding register.
     - high
     - The 8 cycles run from the last beat at the pins to the capture register
       (1 input stage, at most 4 in the slice, 1 route, 1 capture, 1 spare). The
       count comes from the object count at the record's end. Two holding
       registers per slice by crossing parity. Write slot at the next start
       plus 10.
     - ``+test=bursts``, every index entry checked; assertion on the
       budget in the top
   * - R2
     - Occupancy 45, 45, 45, 41 with a CRC trailer beat needs 106 beats in
       105.6 cycles, so the backlog grows and truncation starts after about
       4,600 crossings.
     - high
     - CRC-32 on the write side, stored in the header; no trailer. 25.5 beats a
       crossing in the worst pattern, packets back to back.
     - ``+test=sustained_workload`` (figure ``sustained_slots_per_crossing``)
   * - R3
     - A 40 ps clock offset for the buffer macros, built from buffers at SS, is
       about 24 ps at FF, so the macros' 50 ps hold failed at about 640 pins a
       slice.
     - medium
     - The offset is specified at FF (at least 45 ps) and checked at FF with
       OCV and the typical-only derate before routing.
     - hold at FF in the slice's clock-tree run (run records)
   * - R4
     - A core reset while the slice node's clock gate is closed left counters,
       credits and ``link_valid`` with old values, since the gated flops saw no
       edge.
     - high
     - Every clock gate's enable includes the synchronised reset.
     - ``+test=reset_traffic``; the four-state reset simulation
   * - R5
     - A core reset while a read frame was on the ring replayed the read and
       answered OK with a cleared count; a one-cycle acknowledge could be missed
       by the ring clock and a write replayed.
     - high
     - Four-phase level handshake, reset states passed across, a side that sees
       the other in reset drops its transfer and answers with an error, new
       requests only once the other side's signal is seen low. Minimum reset
       length of four ring clock periods.
     - ``+test=reset_sweep``
   * - R6
     - With index credits withheld for 1.2 orbits, the reader resumed under the
       old orbit's marker, so part of the next orbit went out labelled with the
       old orbit and again later.
     - medium
     - An overtaken reader moves past the overwritten entry and sends a gap beat
       with the resume bx and the number skipped.
     - ``+test=index_credits``, ``+test=index_saturation``
   * - R7
     - With 50% budgets at both slice ports, 27 ps remained for the ring hop over
       a slice, and the return from slice 3 gave a 550 ps transition.
     - medium
     - Ring and word-count ports at 75% (a quarter of the period inside the
       slice); the return leg runs down channel 2-3 and the south strip with
       two pipeline registers.
     - flat timing across the hierarchy (not yet run)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset alone with 40 beats unreturned: a credit count reloaded to
       the receiver's depth overflows it, and a count starting at zero loses the
       returns made during the reset, so the link loses capacity for good.
     - high
     - Credits are zero after reset and returns are ignored until the host loads
       the depth through ``LINK_CREDITS`` or ``IDX_CREDITS``.
     - ``+test=reset_traffic``
   * - S2
     - Ten empty crossings then one of 8 objects reported 13 words in the index,
       against 4 words in the stream.
     - high
     - An empty crossing counts 1 when it opens a run word and 0 when it extends
       one, with the empty flag; lost crossings have their own flag.
     - ``+test=bursts``, ``+test=sustained_workload``
   * - S3
     - A core reset just after the acknowledge entered the ring side's
       synchroniser cleared the read data, and the host got 0 with an OK.
     - high
     - The core side's response registers have no reset and load only with a new
       response.
     - ``+test=reset_sweep``
   * - S4
     - With only ``idx_last`` as sideband, gap and orbit marker beats could be
       read as entries.
     - medium
     - Control beats have count code 31 in slice 0's field (counts end at 25)
       and a type field; the orbit number follows in a second beat.
     - ``+test=index_credits``, ``+test=index_saturation``
   * - S5
     - An asynchronous reset assertion reached synchronous-reset D logic and
       clock gate enables inside their setup windows, untimed.
     - high
     - Both assertion and release pass through the domain's synchroniser, so
       every reset path is timed; the synchroniser's cycles are in each reset's
       minimum length.
     - timing of the reset paths in the slice's sign-off (slice-signoff-1); ``+test=reset_traffic``

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The slice's ``link_credit`` pin fed the send decision through ten gates
       after its 53% input budget, 85 ps short at SS after placement.
     - medium
     - The pin is registered like every other slice port; a credit carries the
       beat two cycles later.
     - slice-place-1 and slice-place-2; ``+test=link_credits``
   * - L2
     - The slice node merged the read value after its hop register, so
       ``ring_out_data`` needed about 250 ps after the clock against the
       quarter period left inside the slice.
     - medium
     - The hop through a slice takes two registers, with the read merge between
       them.
     - ``+test=registers``; slice-signoff-1 (the input side still misses by
       28 ps)
   * - L3
     - Choosing the index writer's holding register by crossing parity mixes two
       crossings when an orbit starts at an even bx.
     - medium
     - Each slice's counts fill its two holding registers in turn.
     - ``+test=malformed`` (orbit starts at the wrong bx)
   * - L4
     - After a gap whose resume point is in a later orbit at a bx other than 0,
       no orbit marker is sent. The receiver can count the orbit from the
       skipped entries, but not once the count saturates at 4095 or after a
       short orbit.
     - medium
     - A gap that resumes in a later orbit than the last orbit marker is
       followed by the marker of the resume orbit, whatever the resume bx, so
       the receiver never counts orbits from the skipped entries (interface,
       section Index link). The change was reviewed on its own; see below.
     - ``+test=index_resume`` (short orbit, resume at bx 400 of a later orbit)
       and ``+test=index_saturation`` (resume in a later orbit after a
       saturated count), both checked by the bench's index receiver
   * - L5
     - Assertions in the RTL fired at time zero from a random start, before the
       reset synchroniser had acted, so every gate-level run failed.
     - low
     - The top's assertion is also disabled by the raw reset pin; the writer's
       queue assertions were replaced by the bound's derivation in the
       specification.
     - slice-signoff-1 (gatesim, before); the gatesim check passes in
       slice-release-2 and unit-release-2
   * - L6
     - With a quarter of the period on each side of the ring hop, the slice's
       frame decode (ring inputs through four gates to the node's write
       strobes) missed by 28 ps at SS, while the output side, straight from
       registers, needed less than its quarter.
     - medium
     - The hop's half period inside the slices is split 30% in and 20% out;
       the sum that the top sees is unchanged.
     - slice-signoff-2 (before); flat timing across the hierarchy
   * - L7
     - Hung on the top's tree by their full insertion delay against the
       earliest register that launches into them, the slices' registers ran 60
       to 90 ps ahead of the top's mean arrival at FF. The links, which reach
       their pins without buffers, missed hold by up to 67 ps, and the crossing
       broadcast to slice 3 missed setup by 75 ps at SS.
     - medium
     - First the slices hung 80 ps later. They now hang so that their
       registers, at the pin's arrival plus the routed insertion delay of the
       slice's model at each corner, meet the top's mean arrival at SS and FF;
       the models are written with the slice's extracted parasitics.
     - unit-route-4; flat-3 (hold met into every slice at SS and FF)

Review of the index link change
-------------------------------

The change for L4 was reviewed apart from its writing, from the requirements,
the reader, the model's index part and the interface text alone. Its
first version sent a marker after every gap beat.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - G1
     - A marker after every gap beat costs two beats for each overwrite and
       waits for two credits, during which no entry is read. With credits
       returned at one or two a crossing, the reader sent no entry at all
       (394 gaps in 400 crossings, against 346 and 798 entries before).
     - high
     - The marker follows only a gap that resumes in a later orbit than the
       last marker; a gap inside the marker's orbit is followed by entries as
       before.
     - ``+test=index_credits`` and ``+test=index_saturation`` (entry counts
       as before the change)
   * - G2
     - The interface said that every gap beat is followed directly by the
       marker, but a writer that overtakes again after the gap beat has left
       brings a second gap beat first.
     - medium
     - The marker goes next, with the orbit in which reading then resumes,
       and the new gap beat follows it.
     - ``+test=index_credits``
   * - G3
     - The interface did not say that a marker's first beat waits for two
       credits, so ``IDX_CREDITS`` of 1 would never send the first marker.
     - low
     - Stated in the interface, with ``IDX_CREDITS`` at least 2.
     - ``+test=index_one_credit``, run at the end of ``index_credits``. With
       ``IDX_CREDITS`` of 1 the link sends gap beats alone for three short
       orbits, and one more credit lets the marker go. The link then runs on
       two credits across orbit boundaries and gaps. Closed.
   * - G4
     - A flag for the orbit having moved since the last marker duplicated
       ``marker_pending`` one cycle late and needed an argument about write
       spacing.
     - low
     - Dropped: a lap sets ``marker_pending``, and an overwrite leaves it as it
       is.
     - ``+test=index_resume``
   * - G5
     - Right after a lap, while credits come back one at a time, later gap
       beats go ahead of the waiting marker (47 in ``index_credits``).
     - low
     - Reversed: once the link has held two credits since its load, later
       gap beats wait behind the marker, because otherwise they never ended
       on two credits with a round trip near the crossing period.
     - The slow receivers of ``make index-link`` (``slow24``, ``slow25``,
       ``slow30`` and ``slow_full25``: two credits, each back 24, 25 or 30
       cycles after its beat once the writer has lapped the reader), which
       must send an entry at least every two crossings over their last 300
   * - G6
     - The model cancelled a started marker on an overwrite, which the RTL never
       does; reachable only through a credit load of 0 in the first beat's
       cycle.
     - low
     - The model keeps the second beat due.
     - none; no test loads credits during traffic
   * - G7
     - No test reaches a resume at bx 0 followed by its marker, or a reset with
       a gap or marker pending.
     - low
     - Both cases added to the bench.
     - ``+test=index_reset``, run at the end of ``index_credits``, resets
       the core with a gap beat pending and no credit, with the resume
       marker pending behind a gap beat, and with the marker of orbit 0
       waiting on one credit. The index receiver places the stream after
       each reset. In ``+test=index_one_credit`` the reader resumes at bx 0
       of orbit 7, and that orbit's marker follows once. Closed.

Review of the macro clock gates
-------------------------------

The macro clock gates (see the plan, Macro clock gates) were reviewed from the
requirements, the plan and the RTL change by a reviewer who did not write it.
The first five rows are the common cases, which hold. The ``gating`` check
(``tests/gating/run.sh``) compares the gated memories with the original ungated
wrappers in Icarus, four-state and cycle by cycle, at buffer depths 128, 256
and 512 and for both index banks, on directed cases and 20,000 random cycles
for each of three seeds, and checks that each macro clock pin pulses exactly
in the cycles whose enable, or the scan enable, is high.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Back-to-back writes across a bank boundary (address 127 then 128, and
       255 then 256 at depth 512). Each bank's gate takes its own staged enable
       bit, so bank 0 pulses on the first edge and bank 1 on the next, the edges
       at which each macro's ``wen_in`` is high. Holds.
     - none
     - none needed
     - ``gating`` directed case; the trace comparison
   * - M2
     - A read and a write of one bank in one cycle, also at one address. The
       two ports have separate gates and enable registers and both pulse on the
       same edge; the read returns the old word, as before. Holds.
     - none
     - none needed
     - ``gating`` directed case
   * - M3
     - A core reset in mid-traffic (1, 3 and 43 cycles and random lengths). A
       write staged on the edge before the reset is still pulsed and written;
       in reset the enables are 0 and the free-running macro did nothing
       either. Holds.
     - none
     - none needed
     - ``gating`` directed and random cases; ``+test=reset_traffic``
   * - M4
     - The first access after reset. The enable rises on the first edge after
       the release and the pin pulses on the next, the edge with the macro's
       enable high. Holds.
     - none
     - none needed
     - ``gating`` directed case
   * - M5
     - Scan shift, with ``scan_en`` held, toggled every cycle and in reset. The
       test enable opens every gate, so every pin pulses in every cycle as
       before. Holds.
     - none
     - none needed
     - ``gating`` directed case; the scan shift simulation of the layouts
   * - M6
     - The wrapper's ICGx1 drives a macro clock pin (25 fF) directly: 385 ps of
       slew at SS against the kit's 320 ps limit, and 83 ps of delay at FF
       against 25 ps for the BUFx12 it replaced, so no tree net was early enough
       for the 45 ps lead and every gated pin fell back to the root buffer.
     - high
     - The clock stage makes each macro gate an ICGx8DC (LVT, 36 ps at SS,
       19 ps at FF to the pin) beside its pin, hung on root buffers of the
       macros' own (the plan's Macro clock gates). A first try with an ICGx5
       (RVT, 71 ps and 36 ps) left the far lanes' gates without an early
       enough tree net and put five delay cells in front of the register
       tree.
     - slew and hold in the slice's and the top's sign-off
   * - M7
     - The plan said the macros are charged on every rising edge; the kit's
       Liberty charges 1.345 pJ on both edges, which the 2.85 mW a pin assumes.
     - low
     - Wording fixed.
     - none (document)
   * - M8
     - The plan listed the macro gates among the gates and still said every
       gate enable includes the reset; the macro gates have no reset term.
     - low
     - The sentence now covers the gates in front of registers, and the macro
       gates' section says why they need none.
     - ``gating`` reset cases
