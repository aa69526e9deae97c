Interface of the scouting stream unit
=====================================

The scouting stream unit records every bunch crossing of the trigger for the
scouting DAQ. It takes four 256-bit trigger streams, one per slice, and sends
each slice's records on its own 128-bit credited link. An orbit index of word
counts goes out on a fifth, 32-bit credited link. A register ring, reached from
a host port on its own clock, holds the control and status registers of the top
and of each slice. This page gives everything that is seen at the ports and in
the registers, and is the reference for the testbench and the reference model.

All core-side ports are sampled and driven on the rising edge of ``core_clk``.
The host ports of the ring are on ``ring_clk``, which is asynchronous to it.
Cycle numbers below count ``core_clk`` rising edges at the top's pins.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.06 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - host clock of the register ring, 100 MHz
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``trig<k>_valid``, ``trig<k>_last``, ``trig<k>_data[255:0]``
     - in
     - core
     - trigger stream of slice k (k = 0 to 3)
   * - ``trig_bx_start``, ``trig_orbit_start``
     - in
     - core
     - first beat of a crossing in all four streams; first crossing of an orbit
   * - ``link<k>_valid``, ``link<k>_last``, ``link<k>_data[127:0]``
     - out
     - core
     - scouting link of slice k
   * - ``link<k>_credit``
     - in
     - core
     - one credit returned to slice k's link
   * - ``idx_valid``, ``idx_last``, ``idx_data[31:0]``
     - out
     - core
     - index link
   * - ``idx_credit``
     - in
     - core
     - one credit returned to the index link
   * - ``ring_cmd_valid``, ``ring_cmd_write``, ``ring_cmd_addr[7:0]``, ``ring_cmd_wdata[31:0]``
     - in
     - ring
     - host command
   * - ``ring_cmd_ready``
     - out
     - ring
     - the ring takes the command on this edge when valid is also high
   * - ``ring_rsp_valid``, ``ring_rsp_error``, ``ring_rsp_rdata[31:0]``
     - out
     - ring
     - host response
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - in/out
     -
     - scan; bits 4k to 4k+3 are slice k's chains, bit 16 the top's core chain, bit 17 the ring chain

``scan_en`` is 0 in functional operation. The scan chains are stitched after
synthesis, so in the RTL ``scan_out`` is driven low.

Trigger input and crossing timing
---------------------------------

Each slot is 64 bits. Bit 63 is the valid flag and bits 15:0 hold the
transverse momentum (pT). Slot j of a beat is ``trig<k>_data[64j+63:64j]``, and
slot 4b+j of a record is slot j of its beat b. A slot is occupied when its
valid flag is 1, and empty otherwise.

``trig_bx_start`` marks a crossing and is shared by the four streams. The top
accepts a start only when at least 26 cycles have passed since the last
accepted start, so starts 26 and 27 cycles apart (five crossings in 132 cycles)
are taken. An earlier start is dropped and counted in ``START_ERRORS``, and the
beats that come with it are treated as if the start were absent.

Every accepted start gets a crossing number ``bx`` (0 to 3563) and an orbit
number (32 bits). After a core reset the counters stand at bx 3563 and orbit
0xFFFFFFFF, so the first accepted start is crossing 0 of orbit 0. At each
accepted start:

* with ``trig_orbit_start`` high, bx becomes 0 and the orbit number increases
  by one. When the previous bx was not 3563, ``ORBIT_ERRORS`` counts one;
* otherwise bx increases by one, and from 3563 it wraps to 0 and the orbit
  number increases by one.

``trig_orbit_start`` without an accepted start has no effect.

Records
-------

A record is the beats of one slice for one crossing. Normally it has 1 to 24
contiguous beats starting with the start and ending with a beat that has
``trig<k>_last`` high, and an empty crossing arrives as one beat of four empty
slots. Each slice applies these rules to its own stream:

* an accepted start opens a record; the beat in that cycle, if valid, is its
  beat 0. A start without a valid beat opens the record with no beat yet;
* a valid beat with ``last`` closes the record, which may be the start's own
  beat; cycles with ``valid`` low inside a record are idle;
* a record keeps its first 24 beats. Later beats are dropped and the record is
  flagged *overlong*, and it still ends at its last beat or the next start;
* a start while a record is open ends that record in the same cycle, flagged
  *unterminated*, and opens the new one as usual;
* a valid beat while no record is open is dropped and counted in
  ``STRAY_BEATS``.

The object count of a record is the number of occupied slots among its kept
beats, 0 to 96, and its mask has bit i set when slot i is occupied. A crossing
is *empty* when its record has no object and no flag. A slice that receives no
beat at all for a crossing still has a record for it (opened by the start and
ended by the next one), which is empty apart from its unterminated flag.

Buffer and packets
------------------

Each slice stores its records in a buffer of ``BUFFER_DEPTH`` words of 256
bits (256 in this design) and sends them in packets on its link. A packet is a
record header followed by the record's data words, or a single run word.

Packing
~~~~~~~

A record's objects are packed four to a word, in slot order. The first object of
a word is in bits 63:0, the next in bits 127:64, and so on. The last word of a
record is padded with all-zero slots above its last object. A record of n
objects therefore has ceil(n/4) data words.

Record header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:248
     - type, 0xC1
   * - 247:200
     - zero
   * - 199:192
     - flags: bit 0 truncated, bit 1 overlong, bit 2 unterminated, others zero
   * - 191:184
     - number of data words that follow (0 to 24)
   * - 183:176
     - object count (0 to 96)
   * - 175:144
     - orbit number
   * - 143:128
     - bx (bits 143:140 zero)
   * - 127:96
     - CRC-32 of the packet
   * - 95:0
     - mask

A *truncated* header (flag bit 0) carries the crossing's bx, orbit, object
count and mask, but no data words follow it and its word field is zero.

Run word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:248
     - type, 0xC2
   * - 247:192
     - zero
   * - 191:176
     - run length, the number of empty crossings (1 to 3564)
   * - 175:144
     - orbit number of the first crossing of the run
   * - 143:128
     - bx of the first crossing of the run
   * - 127:96
     - CRC-32 of the packet
   * - 95:0
     - zero

CRC-32
~~~~~~

The CRC is the common CRC-32 of Ethernet and zlib: polynomial 0x04C11DB7,
reflected input and output, initial value 0xFFFFFFFF and a final XOR with
0xFFFFFFFF. Each 256-bit word is taken as 32 bytes, bits 7:0 first. A record's
CRC runs over its data words in order and then over its header with the CRC
field set to zero. A truncated header's and a run word's CRC runs over that word
alone, with the CRC field zero. For example, a record of one object
0x8000_0000_0000_0001 has one data word holding that object in bits 63:0, and
the CRC covers that word followed by the header.

Space in the buffer
~~~~~~~~~~~~~~~~~~~

A word of the buffer is in use from the time it is allocated until the second
beat of that word has left on the link. When a record opens, the slice looks at
the free words (``BUFFER_DEPTH`` less those in use):

* 25 or more: the record is stored in full (24 data words and a header at most);
* 1 to 24: the record is written as a truncated header only, and
  ``TRUNCATED`` counts one;
* none: the crossing is lost. Nothing is written and ``LOST`` counts one.

An empty crossing stored in full does not make a record packet. It opens a run
word, or extends the run word that is open, as follows:

* an empty crossing opens a run word of length 1 when none is open, or when its
  bx is 0 (each orbit starts a new run);
* an empty crossing with bx other than 0 extends the open run word by one;
* any other crossing (a record, a truncated or a lost crossing) closes the
  open run word, which is then sent ahead of that crossing's own packet.

A run word is rewritten in place while it grows and is sent only once it is
closed, so the link never carries a run word whose length can still change.
An open run word takes one word of buffer space.

Packets leave in crossing order. A record is sent only once all of its words
are in the buffer, so a read never meets a write to the same address.

Link protocol
-------------

Each word goes out as two beats, bits 127:0 first and then bits 255:128.
``link<k>_last`` is high on the second beat of the packet's last word, so a
one-word packet (a run word or a truncated header) has two beats with ``last``
on the second. Packets follow each other with no gap while credits allow.

The link sends a beat only while it holds a credit, and each beat uses one. A
pulse on ``link<k>_credit`` returns one credit. The credit count is held in the
slice and saturates at 255. A credit returned in the cycle in which a beat
leaves is counted, and the count then stays the same. The credit pin is
registered, so a credit returned in cycle t can carry the beat of cycle t+2.

After a core reset the count is zero and returned credits are ignored, because
the receiver may still hold beats from before the reset. The host loads the
receiver's depth into ``LINK_CREDITS`` once the receiver is empty and no return
is under way, and from then on returned credits count. The index link works in
the same way with ``IDX_CREDITS``, except that its credit pin is registered and
an entry is read from the index memory only against a credit. There a returned
credit is counted from cycle t+1, and a beat that was waiting for it leaves
within six cycles, or seven when its read meets the entry write. An orbit marker's first beat leaves only with two credits in
hand, because its second beat follows directly, so ``IDX_CREDITS`` must be at
least 2.

While ``link<k>_valid`` is low, ``link<k>_last`` is low and ``link<k>_data``
keeps the last beat's value.

The link's credits must cover the round trip from a beat to its returned credit,
or the link idles with words committed. With a round trip of r cycles, r
credits keep the link busy.

Word counts and the orbit index
-------------------------------

For each crossing each slice reports a word count and three flags to the top's
index writer:

.. list-table::
   :header-rows: 1

   * - crossing
     - count
     - flags (bit 0 truncated, bit 1 lost, bit 2 empty)
   * - record of n objects stored in full (n may be 0 for a flagged record)
     - ceil(n/4) + 1
     - 000
   * - empty, opens a run word
     - 1
     - 100
   * - empty, extends a run word
     - 0
     - 100
   * - truncated
     - 1
     - 001
   * - lost
     - 0
     - 010

The count is the number of buffer words that the crossing adds to the slice's
stream, so the counts of an orbit add up to the words sent on that slice's
link. For example, ten empty crossings and then a crossing of 8 objects give
counts 1, 0, 0, 0, 0, 0, 0, 0, 0, 0 and 3, for one run word and a record of
three words.

Index entry
~~~~~~~~~~~

The entry of a crossing holds 32 data bits, one byte for each slice: byte k
(bits 8k+7:8k) is slice k's count in bits 4:0 and its flags in bits 7:5. The
entry of crossing c is stored with seven check bits at address bx, 10 cycles
after the accepted start of crossing c+1. An entry is therefore stored only once
the next crossing has started.

The check bits are a Hamming code with an overall parity bit. Positions 1 to 38
hold the code word. The check bits c0 to c5 sit at positions 1, 2, 4, 8, 16 and
32, and data bits 0 to 31 fill the other positions from 3 upwards in order.
Check bit ci is the XOR of the data bits whose position has bit i set, and c6 is
the XOR of all 32 data bits and c0 to c5. The memory word holds the data bits
in bits 31:0, c0 to c5 in bits 37:32 and c6 in bit 38. When the entry is read, a
single-bit error is corrected. A double error cannot be corrected and the data
bits are sent as read. No register reports either. The index memory has no port
to inject an error, so the testbench flips stored bits in the memory's
simulation model.

Index link
~~~~~~~~~~

The index link sends the entries of each orbit in bx order, one beat each, with
an orbit marker before the entry of bx 0. Entries are sent once stored, one
beat per cycle while credits allow. Control beats have the value 31 in bits 4:0,
which no count can take (counts end at 25), and their type in bits 7:5:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - ``idx_last``
   * - entry
     - four slice bytes as above
     - 0
   * - orbit marker, first beat
     - 4:0 = 31, 7:5 = 1, 31:8 zero
     - 0
   * - orbit marker, second beat
     - the full 32-bit orbit number
     - 1
   * - gap
     - 4:0 = 31, 7:5 = 2, 19:8 resume bx, 31:20 entries skipped (saturating at 4095)
     - 0

The second beat of an orbit marker always follows its first beat directly, so a
receiver reads it as the orbit number and not as an entry.

After a core reset the reader starts at crossing 0 of orbit 0, so the stream
opens with the orbit marker of orbit 0, or, when the writer overwrites that
entry before the marker leaves, with a gap beat and then the marker of the
resume orbit.

An entry is read from the index memory five cycles before its beat leaves, and
only against a credit in hand. A read finds the entry as long as it comes
before the write cycle of the store that takes its address, which is the
cycle before that store: so an entry whose address the store of the accepted
start in cycle s takes is still sent, up to three cycles after the store, when
its credit is at the pins by cycle s+7; with a later credit the store
overwrites it first.

When the writer overwrites an entry that has not been read (the reader is a
whole orbit behind), the reader moves to the entry after the overwritten one.
When the writer starts an orbit while the reader is still an orbit behind it,
the reader also gives up the rest of its own orbit, and those entries count as
skipped. The reader then sends a gap beat before its next entry, with the bx of
that entry and the number of entries skipped since the last beat. If the writer
overtakes again before the gap beat leaves, the pending gap beat takes the new
resume bx and the sum of the skipped entries. When reading resumes in a later
orbit than that of the last orbit marker sent, whatever the resume bx, the
marker of the resume orbit follows the gap beat, and then the entries from the
resume point on. If the writer overtakes again after the gap beat has left but
before the marker, the marker still goes next, with the number of the orbit in
which reading then resumes, and the new gap beat follows it; no entry comes
between them. Later gap beats wait behind that marker while it waits for its two
credits, so two credits always end such a run. Only a link that has not held two
credits since ``IDX_CREDITS`` was loaded, below the minimum, sends its gap beats
first and never the marker. A gap that resumes in the orbit of the last marker
gets no marker, so that a link short of credits does not spend them on markers.
A receiver therefore knows the orbit of every entry from the last marker and the
last gap beat's resume bx, and never depends on the skipped count, which
saturates at 4095 and does not tell a short orbit. When the resume bx is 0, the
marker is the orbit's own, so it is sent once.

While ``idx_valid`` is low, ``idx_last`` is low and ``idx_data`` keeps its value.

Register ring
-------------

Host port
~~~~~~~~~

The host presents a command with ``ring_cmd_valid`` and holds it until a
``ring_clk`` edge on which ``ring_cmd_ready`` is also high. One command is
handled at a time: ``ring_cmd_ready`` is low from that edge until the response
has been given. The response is one cycle of ``ring_rsp_valid`` with
``ring_rsp_error`` and, for a read, ``ring_rsp_rdata``. Outside that cycle
``ring_rsp_error`` and ``ring_rsp_rdata`` keep their values.

``ring_cmd_addr[7:5]`` selects the node (0 the top, 1 to 4 slices 0 to 3) and
``ring_cmd_addr[4:0]`` the register. An address with no node or no register
answers with an error, and a write to it changes nothing. A write to a
read-only register is ignored and answered without an error. A read of a write
answers its data bits as zero.

Each command crosses into the core domain on a four-phase request and
acknowledge handshake and travels the ring once through the top's node and
slices 0 to 3, so it takes some ring cycles. The response of a read carries the
register's value at one cycle during the command, and a write takes effect
before its response.

Resets of the ring
~~~~~~~~~~~~~~~~~~

Each reset is synchronised in its own domain, for assertion and release alike,
so it acts on clock edges and both clocks must run during it. Each domain's
reset state is also passed to the other domain through a synchroniser.

* While the ring domain is in reset, ``ring_cmd_ready`` and ``ring_rsp_valid``
  are low.
* While the core domain is in reset, as seen from the ring domain,
  ``ring_cmd_ready`` is low. A command already taken gets an error response.
  A write in such a command may or may not have taken effect.
* A reset of the ring domain alone ends any command without a response. A
  write in it may or may not take effect.
* After either reset, the ring takes a new command only once both domains are
  out of reset and the handshake is idle on both sides.

The response of a command is never made from register contents that a reset
has cleared before the response was taken. A read answers either the value it
read or an error.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 40 ns (four ``ring_clk`` periods) with both clocks running
     - all core logic: every record, the buffers' pointers, credits, the index
       writer and reader, the crossing counters, and the core side of the ring
       with all registers of the top and slices
   * - ``ring_rst_n``
     - 40 ns (four ``ring_clk`` periods) with both clocks running
     - the ring domain: the host port and its side of the crossing

The minimum lengths let the other domain see each reset. A reset of 40 ns gives
the other domain's two-stage synchroniser at least three ``ring_clk`` edges to
see it, even with the release edge in the worst place.

While the core logic is in reset, the trigger inputs, ``link<k>_credit`` and
``idx_credit`` are ignored, ``link<k>_valid``, ``link<k>_last``, ``idx_valid``
and ``idx_last`` are low, and the slices' counters and registers return to their
reset values. The core logic leaves reset at most 6 cycles after
``core_rst_n`` rises. Inputs in the 6th cycle after the release and later are
taken; inputs in earlier cycles may be ignored. A reset of the core alone does
not touch the ring domain's state, and a reset of the ring alone does not touch
the core's, apart from the command under way.

Slice ports
-----------

The slice ``scout_slice`` is hardened once and placed four times. Every slice
port is registered inside the slice, so no path crosses a slice from port to
port.

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - port
     - dir
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock; core reset, already synchronous to ``core_clk``
   * - ``in_valid``, ``in_last``, ``in_data[255:0]``
     - in
     - the trigger stream, one cycle after the top's pins
   * - ``in_start``, ``in_bx[11:0]``, ``in_orbit[31:0]``
     - in
     - accepted start with its crossing and orbit numbers, aligned with the beat
   * - ``link_valid``, ``link_last``, ``link_data[127:0]``, ``link_credit``
     - out, in
     - the link, wired straight to the top's ``link<k>_*`` ports
   * - ``wc_valid``, ``wc_count[4:0]``, ``wc_flags[2:0]``, ``wc_parity``
     - out
     - word count of a crossing, with bit 0 of its bx
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ring frame: ``valid``, ``write``, ``node[2:0]``, ``reg[4:0]``, ``data[31:0]``,
       ``done``, ``error``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

A slice sends ``wc_valid`` for every crossing, at most four cycles after the
crossing's last beat reaches its ``in_*`` ports, so the count reaches the index
writer within 8 cycles of the last beat at the top's pins.

A ring frame takes two cycles through each slice, between registers at both
ports, and one cycle through the top's node. A slice node whose frame has ``valid``
high, ``done`` low and ``node`` equal to 1 performs the access, sets ``done``,
and sets ``error`` for an unmapped register. A read frame comes from the
master with data zero, and the node ORs the value into it. A write to
``PT_ZERO_RULE`` applies from the beat at ``in_*`` in the cycle in which its
frame is at ``ring_in_*``.
Every slice passes ``node`` on less one (never below zero), so slice k serves
node k+1 and the four slices are identical. The top's own node serves node 0
ahead of slice 0.

Register map
------------

Every register is 32 bits. Counters count events, saturate at 0xFFFFFFFF, and
reset to 0. A write sets a counter to the written value, plus one when its event
happens in the same cycle, so no event is lost.

Top, node 0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x53435501
     - unit identifier and revision
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x02
     - ``IDX_CREDITS``
     - RW
     - 0
     - write loads bits 7:0 as the index link's credit count (at least 2) and
       starts counting returns; read gives the count in bits 7:0 and bit 8 set
       once loaded
   * - 0x03
     - ``CROSSING``
     - RO
     - 0xDEB
     - bx of the last accepted start, in bits 11:0
   * - 0x04
     - ``ORBIT``
     - RO
     - 0xFFFFFFFF
     - orbit number of the last accepted start
   * - 0x05
     - ``START_ERRORS``
     - counter
     - 0
     - starts dropped for coming less than 26 cycles after the last
   * - 0x06
     - ``ORBIT_ERRORS``
     - counter
     - 0
     - orbit starts at a bx other than the orbit's end
   * - 0x07
     - ``IDX_GAPS``
     - counter
     - 0
     - gap beats sent on the index link

Slice k, node k+1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x53435301
     - slice identifier and revision
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x02
     - ``LINK_CREDITS``
     - RW
     - 0
     - write loads bits 7:0 as the link's credit count and starts counting
       returns; read gives the count in bits 7:0 and bit 8 set once loaded; a
       read gives the count of one cycle c of the command, which counts the
       credits returned up to cycle c - 1 and the beats sent up to cycle c
   * - 0x03
     - ``BUFFER_FILL``
     - RO
     - 0
     - buffer words in use, bits 9:0
   * - 0x04
     - ``LOST``
     - counter
     - 0
     - crossings lost for want of any free word
   * - 0x05
     - ``TRUNCATED``
     - counter
     - 0
     - crossings written as a truncated header
   * - 0x06
     - ``STRAY_BEATS``
     - counter
     - 0
     - valid beats outside any record
   * - 0x07
     - ``MALFORMED``
     - counter
     - 0
     - records flagged overlong or unterminated
   * - 0x08
     - ``PT_ZERO_RULE``
     - RO
     - 0
     - reserved for the rule that counts a slot with zero pT as empty; reads 0
       in the base revision (see the pT-zero rule below for the ECO revision)

pT-zero rule (ECO revision)
---------------------------

The unit is delivered in two revisions. In the base revision a slot is empty
only when its valid flag is 0. The ECO revision adds a second rule, which a
slice applies while bit 0 of its ``PT_ZERO_RULE`` register is 1: a slot whose
valid flag is 1 and whose pT field (bits 15:0) is zero is also empty. The
register resets to 0, and while the rule is off the ECO revision behaves like
the base revision at every port.

A slot that the rule makes empty is handled like a slot whose valid flag is 0.
It sets no bit in the record's mask, is not counted in the object count and is
not packed into a data word, so the CRC does not cover it either. A record with
no flag whose occupied slots all have a zero pT is an empty crossing, and opens
or extends a run word like any other. A flagged record of that kind is sent as
a header with no data words.

For example, take a one-beat record whose slots 0 to 3 are
0x8000_1234_0000_0000, 0x8000_0000_0000_0001, 0x0000_0000_0000_0005 and
0x8000_0000_0000_0000. With the rule off it has three objects (mask 0xB), and
its data word holds slots 0, 1 and 3. With the rule on only slot 1 is an object
(mask 0x2), and the data word holds it in bits 63:0 with the other lanes zero.

Each slice has its own enable, so the rule can be on in some slices and off in
others. In the ECO revision the register is read and written through the ring
like the other slice registers:

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - function
   * - 0x08
     - ``PT_ZERO_RULE``
     - RW
     - 0
     - bit 0 turns the pT-zero rule on in this slice; bits 31:1 are ignored on
       a write and read as 0

A core reset clears the register, and a reset of the ring alone leaves it as
it is.

Changing the rule
~~~~~~~~~~~~~~~~~

Each beat is classified under one value of the rule, and the four slots of a
beat always see the same value. The value changes at a fixed beat, which can
fall inside a record. Number the ``core_clk`` rising edges after the
``ring_clk`` edge that takes the write (``ring_cmd_valid`` and
``ring_cmd_ready`` high) as 1, 2, 3 and so on. A ``core_clk`` edge at the same
instant as that ``ring_clk`` edge is not counted. For a write to slice k, the
beat at the trigger pins on edge 4 + 2k is the first one classified under the
new value, and every beat before it is classified under the old one.

.. list-table::
   :header-rows: 1

   * - edge after the take
     - event
   * - 2
     - the core side sees the request through its two-stage synchroniser
   * - 3
     - the master puts the frame on the ring
   * - 4
     - the frame passes the top's node
   * - 4 + 2k
     - the first beat under the new value is at the trigger pins
   * - 5 + 2k
     - slice k's node takes the write
   * - 6 + 2k
     - that beat is classified, two registers behind the pins
   * - 16
     - the frame is back at the master and the acknowledge rises

``ring_rsp_valid`` follows on the third ``ring_clk`` edge after edge 16. Slice
k's node therefore holds the new value 11 - 2k core cycles before the
acknowledge and more than two ``ring_clk`` periods before the response, and
every beat that reaches the pins after the response is classified under the
new value. A read of ``PT_ZERO_RULE`` gives the value that slice k's node
holds when the read's frame passes it, so a read taken after the response of
the write gives the new value.

A record that is under way at the change keeps the split. Its beats up to edge
3 + 2k are classified under the old value and its later beats under the new
one. Its mask, object count, data words and CRC follow the classification of
each beat, and a record that is left with no object and no flag is an empty
crossing. For example, a write to slice 1 whose first counted edge carries
beat 10 of a record of 24 beats makes beats 0 to 14 old and beats 15 to 23
new.

The edge numbers are exact in the RTL. On silicon, a request that changes
close to a ``core_clk`` edge can be resolved one edge later by the
synchroniser, and every number above then moves by one edge. A host that needs
every record classified under one value changes the rule between records.

The ``ID`` registers read the same in both revisions. A host can tell the
revisions apart by writing 1 to a slice's ``PT_ZERO_RULE`` and reading it back,
because the base revision reads 0.

Where requests meet
-------------------

* Buffer write port. Data words, headers and run words of a slice share one
  write port. Data words of a record are written in order, its header after
  them, and an open run word is rewritten before the next crossing's packet is
  committed. The order of writes within a crossing is free; only the packet
  order on the link is seen.
* A read and a write on one buffer address never meet, because only words of
  sent packets are overwritten and only complete packets are read.
* Index memory. The entry write takes its fixed slot; the reader reads in the
  other cycles, so the write always wins the cycle and a read waits one cycle.
* A credit returned in the cycle in which a beat leaves is counted (see the
  link protocol).
* A host write to a counter in the cycle of a hardware event sets the counter
  to the written value plus one.
* A write to ``PT_ZERO_RULE`` while a record is under way splits the record at
  the beat given in "Changing the rule" above.
* Slice k's node loads a write to ``LINK_CREDITS`` on edge 6 + 2k after the
  take, and the top's node ``IDX_CREDITS`` on edge 5. The credit at the pins
  in the cycle before that edge is not counted, nor the beat at
  ``link<k>_valid`` in that edge's cycle (at ``idx_valid``, in the cycle after
  it).
