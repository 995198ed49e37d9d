Bioko-DCE interface
===================

Bioko-DCE takes chunk pairs on the ingest port, sends two super-features for
every sub-chunk on the sketch port, and sends the delta of every buffered
target chunk on the records port as copy and insert records. Thresholds and
counters are reached through the register port. The power manager switches
VDD_DE through the sleep handshake. This page gives everything that is seen at
the ports and registers, and is the reference for the testbench and the
reference model.

All signals except the register port and ``pm_sleep_req`` are synchronous to
the rising edge of ``clk``. Bit 0 of a byte vector is the byte with the lowest
chunk offset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.06 GHz (1.2 GHz in release 2.0)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, low active
   * - ``in_tdata``
     - 128
     - in
     - clk
     - ingest bytes, byte k in bits 8k+7 to 8k
   * - ``in_tkeep``
     - 16
     - in
     - clk
     - valid bytes of the beat
   * - ``in_tuser``
     - 1
     - in
     - clk
     - high on every beat of a reference chunk
   * - ``in_tlast``
     - 1
     - in
     - clk
     - last beat of a chunk
   * - ``in_tvalid``
     - 1
     - in
     - clk
     - beat offered
   * - ``in_tready``
     - 1
     - out
     - clk
     - beat accepted
   * - ``rec_tdata``
     - 128
     - out
     - clk
     - record beat
   * - ``rec_tkeep``
     - 16
     - out
     - clk
     - valid bytes of a literal beat, all ones on other beats
   * - ``rec_tlast``
     - 1
     - out
     - clk
     - last beat of a target's records
   * - ``rec_tvalid``
     - 1
     - out
     - clk
     - record beat offered
   * - ``rec_tready``
     - 1
     - in
     - clk
     - record beat taken
   * - ``sk_data``
     - 64
     - out
     - clk
     - super-features of one sub-chunk
   * - ``sk_valid``
     - 1
     - out
     - clk
     - sketch word offered
   * - ``sk_ready``
     - 1
     - in
     - clk
     - sketch word taken
   * - ``reg_clk``
     - 1
     - in
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset, low active
   * - ``reg_req``
     - 1
     - in
     - reg_clk
     - access request
   * - ``reg_ack``
     - 1
     - out
     - reg_clk
     - access acknowledge
   * - ``reg_wr``
     - 1
     - in
     - reg_clk
     - high for a write
   * - ``reg_addr``
     - 4
     - in
     - reg_clk
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - reg_clk
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``pm_sleep_req``
     - 1
     - in
     - async
     - power manager asks to switch VDD_DE off
   * - ``pm_sleep_ack``
     - 1
     - out
     - clk
     - partition isolated and in reset, VDD_DE may be off
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode
   * - ``scan_en``
     - 1
     - in
     - clk
     - scan shift enable
   * - ``scan_in``
     - SCAN_CHAINS
     - in
     - clk, reg_clk
     - chain inputs
   * - ``scan_out``
     - SCAN_CHAINS
     - out
     - clk, reg_clk
     - chain outputs, low while ``scan_mode`` is low

SCAN_CHAINS is SCAN_TOP + 1 + SCAN_DE (``bioko_pkg``). Chains 0 to SCAN_TOP-1
hold the always-on ``clk`` flops, chain SCAN_TOP the ``reg_clk`` flops, and
the last SCAN_DE chains the partition's flops.

Ingest
------

The ingest port is an AXI4-Stream slave. A beat is transferred in a cycle where
``in_tvalid`` and ``in_tready`` are both high. A chunk is a sequence of beats
ending with ``in_tlast``. Every beat of a chunk except the last carries 16
bytes (``in_tkeep`` all ones). The last beat carries 1 to 16 bytes, with
``in_tkeep`` ones from bit 0 upwards. Any other ``in_tkeep`` is a protocol
error, after which the sketch words of that chunk and the packet of its pair
are unspecified. Later chunks are handled as normal.
From release 2.2, STATUS bit 4 (KEEP_ERROR, see Register port) flags the two
errors that change chunk lengths and byte counts: a transferred beat with
``in_tkeep[0]`` low, and a transferred beat with ``in_tlast`` low and
``in_tkeep[15]`` low. The other patterns are not flagged. These are a last
beat with ``in_tkeep[0]`` high and a zero below its highest one, and a beat
other than a last beat with ``in_tkeep[0]`` and ``in_tkeep[15]`` high and a
zero between them. Detecting them takes a comparison of all 16 bits, about 40
gates across the ingest area, which release 2.2 leaves to a later change of
the base layers because it is made from spare cells in metal alone.
Bytes of a last beat above its ``in_tkeep`` are ignored by the hash and never
reach the records.
``in_tuser`` is high on every beat of a reference chunk and low on every beat
of a target chunk, and is constant within a chunk.

A chunk that reaches 8,192 bytes without ``in_tlast`` is closed after its
512th beat, and the following beats form a new chunk of the same role. The
SPLITS counter counts such closes. Each piece is a chunk of its own for
buffering, pairing and numbering, and its sub-chunk numbers and offsets start
again at 0. A close at 8,192 bytes is not an ``in_tlast`` for alignment.

At LANES = 8 the engine accepts one full beat every second cycle. A last beat
of at most eight bytes takes one cycle, and the first beat of the next chunk can
be accepted in the cycle after ``in_tlast``. ``in_tready`` is also held low:

* while ``rst_n`` is asserted and until the third rising ``clk`` edge after
  it rises,
* at the first beat of a chunk that must claim a buffer side whose previous
  pair has not yet left the records port (see Buffering),
* while the sketch port's queue holds words left by an ``sk_ready`` stall, or
  has no room for the results of the groups already accepted.

The first beat after ``rst_n`` can therefore be transferred at the fourth
rising ``clk`` edge after it rises.

Chunking and sketch
-------------------

Every chunk is cut into sub-chunks, whatever the power state. The gear hash
``h`` is 32 bits and is zero before a chunk's first byte. For each byte ``b``
in order, ``h = (h << 1) + G[b]`` modulo 2^32, where ``G`` is the gear table of
``bioko_gear_pkg`` (generated by ``model/gen_gear.py``). A sub-chunk ends at
the byte at chunk offset ``p``, with length ``L`` counted from the sub-chunk's
first byte, when the first of these holds:

#. ``p`` is the chunk's last byte,
#. ``L`` is 1,024,
#. ``L`` is at least 128 and ``h & CUT_MASK`` is zero after byte ``p``.

The hash runs on across sub-chunk ends within a chunk. CUT_MASK is sampled at
a chunk's first byte, so a register write changes the next chunk. A write
performed at the edge at which a chunk's first beat is transferred may apply
to that chunk or from the next.

Each byte position gives eight transformed values
``T_i = rotl32(h, 4 i) ^ K_i`` for i = 0 to 7, with the constants ``K_i`` of
``bioko_gear_pkg``. Feature ``F_i`` of a sub-chunk is the unsigned maximum of
``T_i`` over the sub-chunk's bytes. The super-features are
``SF0 = fold(F0 ^ F1 ^ F2 ^ F3)`` and ``SF1 = fold(F4 ^ F5 ^ F6 ^ F7)`` with
``fold(x) = x[31:16] ^ x[15:0]``.

Each sub-chunk gives one word on the sketch port, in input order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - SF0
   * - 31:16
     - SF1
   * - 44:32
     - offset of the sub-chunk's first byte in its chunk
   * - 55:45
     - length, 1 to 1,024
   * - 56
     - reference chunk
   * - 57
     - last sub-chunk of its chunk
   * - 63:58
     - number of the sub-chunk in its chunk, from 0

Once ``sk_valid`` is high, it and ``sk_data`` stay unchanged until the word
is taken. With ``sk_ready`` high from the handshake of the beat that holds a
sub-chunk's last byte, its word is offered at most 10 cycles after it (the
handshake cycle is cycle 0). The sketch port runs in every power state.

Buffering and pairing
---------------------

The partition holds two buffer sides. Each side holds one reference chunk and
one target chunk of up to 8,192 bytes each. A side is busy from its claim
until the last beat of its pair's records has left the partition for the
records port's two-entry output register.

A chunk is buffered only while the engine is awake (``pm_sleep_ack`` low, no
sleep request pending) and aligned. A chunk whose first beat is transferred at
the first ``clk`` edge that samples ``pm_sleep_req`` high, or up to three
edges after it, may still be buffered. A later one is not. The engine is not
aligned after ``rst_n`` until it has accepted a beat with ``in_tlast``. The
front end must resend a chunk that a reset interrupted, from its first byte.
At the first beat of a chunk the engine decides:

.. list-table::
   :header-rows: 1

   * - chunk
     - previous chunk
     - action
   * - reference
     - a buffered reference
     - reuse that side, the earlier reference is dropped
   * - reference
     - anything else
     - claim the next side, waiting while it is busy
   * - target
     - a buffered reference
     - buffer on the reference's side, paired with it
   * - target
     - anything else
     - claim the next side, waiting while it is busy; no reference

Sides are claimed alternately, starting with side 0 after ``rst_n``. A chunk
that is not buffered is still sketched. A target is paired only with the
buffered reference immediately before it. When a sleep request arrives, a
buffered reference whose target has not started is dropped and its side freed.

The index unit files every sub-chunk of a buffered reference and looks up
every sub-chunk of a paired target. Both bucket tables have 128 rows of three
ways. A super-feature selects row ``SF[6:0]`` and compares tag ``SF[15:7]``.
A reference's first sub-chunk empties both tables. A filing takes the lowest
free way of its row, and is dropped if the row is full. Each table files on
its own, so a filing can be dropped in one table and kept in the other. Descriptor number
``d`` is the sub-chunk's number in the reference. A lookup sees every filing
of the reference before it. It takes the matching way of the lowest number in
the SF0 table, or failing that in the SF1 table, and pairs the target
sub-chunk's offset with reference sub-chunk ``d``'s offset. A target
sub-chunk that finds no match has no pairing.

Compare and extend
------------------

The pairings of a target are taken in target order, with ``end`` the end of
the last copy (0 at first). A pairing (``t``, ``r``) with ``t < end`` is
dropped. Otherwise the engine counts ``back``, the largest ``k`` up to
``min(t - end, r)`` with the ``k`` bytes before ``t`` and ``r`` equal, and
``fwd``, the largest ``k`` up to ``min(TL - t, RL - r)`` with the ``k`` bytes
from ``t`` and ``r`` equal, where TL and RL are the chunk lengths. If
``back + fwd`` is at least MIN_COPY (taken as 1 when it is 0), the copy
covers target bytes ``t - back`` to ``t + fwd - 1`` from reference offset
``r - back``, and ``end`` becomes ``t + fwd``. A copy can have ``fwd`` of 0
when ``back`` alone reaches MIN_COPY. MIN_COPY is sampled when a pair starts
compare, after its target's last beat. A write performed before that beat is
transferred applies to the pair, and a later one applies to it or to a later
pair.

The engine reads both chunks in 16-byte windows, and a target's pairings read
at most 768 windows together. Counting ``back`` reads ``w(back, min(t - end,
r))`` windows and counting ``fwd`` reads ``w(fwd, min(TL - t, RL - r))``,
where ``w(k, L)`` is ``min(floor(k / 16), max(ceil(L / 16) - 1, 0)) + 1``. Two
kinds of pairing read no window and give no copy: one whose two limits add up
to less than MIN_COPY, and one on the diagonal of the last pairing that read
windows (the same ``t - r``) with ``t`` from that pairing's ``t - back`` up to
its ``t + fwd``. A pairing whose windows would take the target's count past
768 gives no copy, and the target's later pairings are dropped. A pairing that
brings the count to exactly 768 is decided as above, and the later pairings
are dropped. The count cannot pass 768 while MIN_COPY is at most 48.

Records
-------

Each buffered target gives one packet on the records port, in the order the
targets arrived: a pair header, then copy and insert records that cover the
target exactly, in offset order, with one insert for every gap between copies,
of any length. Copies are never merged. A target without a reference gives a
header and one insert of the whole chunk.
``rec_tlast`` marks the packet's last beat. Header beats have ``rec_tkeep``
all ones, and bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - record
     - bits 127:124
     - fields
   * - pair header
     - 1
     - 13:0 target length, 29:16 reference length (0 if none), 30 reference
       present, 47:32 target number
   * - copy
     - 2
     - 13:0 length, 28:16 target offset, 44:32 reference offset
   * - insert
     - 3
     - 13:0 length, 28:16 target offset

An insert of length ``L`` at offset ``t`` is followed by the target's 16-byte
words ``t >> 4`` to ``(t + L - 1) >> 4``, as stored. ``rec_tkeep`` marks the
bytes of each word that lie in the insert, and the other bytes are zero. The
target number counts every target chunk accepted since ``rst_n`` (split
remainders and unbuffered ones too), modulo 2^16, from 0.

The records port holds ``rec_tdata``, ``rec_tkeep`` and ``rec_tlast`` while
``rec_tvalid`` is high and ``rec_tready`` low. A long stall holds back the
buffer sides, and ingest then waits at a claim.

Throughput
----------

At LANES = 8 the engine takes eight bytes a cycle, so a pair of two 8 KB
chunks is ingested in ``16,384 / 8 = 2,048`` cycles while both output ports
are ready. A pair takes at most 2,150 cycles, which leaves 102 cycles for
chunk boundaries. This holds for any contents and any MIN_COPY, since the
window budget of section Compare and extend bounds compare and emission of a
pair to less than the next pair's ingest. Rates below count the bytes of both
chunks taken on the ingest port.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - releases
     - at 2,048 cycles a pair
     - at 2,150 cycles a pair
   * - 1.06 GHz
     - 1.0 and 1.1
     - 8.5 GB/s
     - 8.1 GB/s
   * - 1.2 GHz
     - 2.0
     - 9.6 GB/s
     - 9.1 GB/s

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets ``reg_wr``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until
``reg_ack`` is high. The engine captures the request when it accepts it,
performs it in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata``
valid for a read. The host then drops ``reg_req``, and the engine drops
``reg_ack``. The host raises ``reg_req`` again only after ``reg_ack`` is low.
An access takes about five ``reg_clk`` cycles, on fixed edges: the access is
performed at the third rising ``clk`` edge after the ``reg_clk`` edge that
accepts it, and ``reg_ack`` rises at the third rising ``reg_clk`` edge after
that. A request held across ``rst_n`` is performed at the fifth rising
``clk`` edge after ``rst_n`` rises. Edges of the two clocks within 10 ps of
each other have no defined order.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0
     - ID
     - read
     - 0xB10CDCE1
     - block identifier
   * - 1
     - CUT_MASK
     - read, write
     - 0xF0F00000
     - gear hash cut mask
   * - 2
     - MIN_COPY
     - read, write
     - 32
     - bits 13:0, shortest copy in bytes; every value is accepted and keeps
       the pair time of section Throughput
   * - 3
     - STATUS
     - read
     - 0x1
     - bit 0 ``pm_sleep_ack``, bit 1 side 0 busy, bit 2 side 1 busy,
       bit 3 aligned, bit 4 KEEP_ERROR (release 2.2)
   * - 4
     - CHUNKS
     - read
     - 0
     - chunks accepted, split remainders included
   * - 5
     - SPLITS
     - read
     - 0
     - chunks closed at 8,192 bytes
   * - 6
     - SUBCHUNKS
     - read
     - 0
     - words taken on the sketch port
   * - 7
     - PAIRS
     - read
     - 0
     - packets completed on the records port
   * - 8
     - CLEAR
     - write
     -
     - any write clears counters 4 to 7 and, from release 2.2,
       KEEP_ERROR; reads 0

Other addresses read 0 and ignore writes. Bits that the table does not list
read 0 and ignore writes (MIN_COPY bits 31:14, STATUS bits 31:5). STATUS bits
1 to 3 can follow the events that change them (a claim, a side freed, the
first beat with ``in_tlast`` after ``rst_n``) by up to two ``clk`` edges.
Counters are 32 bits and wrap. A write to CUT_MASK while a chunk is in
progress applies from the next one.

An event whose handshake is transferred at ``clk`` edge E is counted at edge
E+1. That handshake is the beat that closes a chunk (its ``in_tlast`` beat, or
the beat that holds byte 8,192 of a split chunk) for CHUNKS, the beat that
closes a split chunk for SPLITS, a word taken on the sketch port for
SUBCHUNKS, and a records beat with ``rec_tlast`` for PAIRS.
A CLEAR performed at an edge sets each counter to 1 if an event of that
counter is counted at the same edge, and to 0 otherwise, so no event is lost
when the controller reads the counters and then clears them under traffic.
In release 1.0 a CLEAR sets every counter to 0, and an event counted at the
edge of the clear is lost.

KEEP_ERROR (STATUS bit 4, release 2.2) is set at the rising ``clk`` edge at
which an ingest beat is transferred (``in_tvalid`` and ``in_tready`` high)
with ``in_tkeep[0]`` low, or with ``in_tlast`` low and ``in_tkeep[15]`` low.
A beat offered while ``in_tready`` is low sets nothing. Once set, the bit
stays set until a CLEAR or ``rst_n``. A CLEAR performed at an edge clears it,
except that a beat that sets it at the same edge leaves it set. A flagged
beat transferred one edge before the CLEAR is cleared by it. ``rst_n``
clears it, and ``reg_rst_n`` alone leaves it as it is. It works in every
power state, sketch-only operation with VDD_DE off included,
and it changes nothing else: the engine takes a flagged beat exactly as it
did before. A read of STATUS returns the bit as it stood before the edge at
which the read is performed, as for the other STATUS bits, so a beat that
sets it at the edge of a read shows at the next read. In releases up to 2.1
bit 4 reads 0.

Power handshake
---------------

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake. The power
manager raises ``pm_sleep_req`` only while ``pm_sleep_ack`` is low and drops
it only while ``pm_sleep_ack`` is high. On a request the engine stops
buffering new chunks, finishes a target in progress, drops a reference whose
target has not started, waits until both sides are free and the records port
is empty, then turns isolation on, asserts the partition's reset, stops its
clock and raises ``pm_sleep_ack``. VDD_DE may then be switched off.

When ``pm_sleep_req`` falls, VDD_DE must be up and stable. The engine runs the
partition's clock with its reset held for 16 cycles, releases the reset, then
releases isolation and drops ``pm_sleep_ack``. If ``pm_sleep_req`` is seen
high again before ``pm_sleep_ack`` falls, the engine returns to sleep with
isolation still on. While asleep, chunks are sketched and not buffered, and no
records are sent. Pairing resumes at the first reference that starts after
``pm_sleep_ack`` falls.

Resets
------

``rst_n`` and ``reg_rst_n`` assert asynchronously and release through
two-flop synchronizers. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the ``clk`` domain: the chunker, sketch and index pipelines,
       both sides, counters and thresholds. A records packet in progress
       ends without its last beat, and the receiver drops it. The power
       controller enters the sleep state (``pm_sleep_ack`` high, isolation
       on), so the engine always leaves reset asleep and wakes only by the
       handshake. A register access in progress is completed after the reset,
       from its captured copy. From release 2.2 it also clears KEEP_ERROR.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - clears the register port's handshake. A write already passed to the
       ``clk`` domain is done completely or not at all, never in part. The
       host must start the access again. KEEP_ERROR is kept.
   * - partition reset
     - 16 ``clk`` cycles
     - driven by the power controller only; held while asleep.

The captured request and the read data have no reset, and change only when a
new access is accepted or performed, so a reset of the other domain never
changes data that is being sampled.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - lookup and pending filing at a bucket table
     - the lookup goes first and sees the filing by bypass
   * - compare and literal read at a target bank
     - compare goes first, the literal read waits
   * - register write and counter update in one cycle
     - CLEAR keeps the event of its own cycle, so the counter reads 1. A
       CUT_MASK write at the edge of a chunk's first beat applies to that
       chunk or from the next. A MIN_COPY write performed before a target's
       last beat is transferred applies to its pair, and a later one to that
       pair or to a later pair.
   * - CLEAR and a flagged ingest beat at one edge (release 2.2)
     - KEEP_ERROR stays set
   * - STATUS read and a flagged ingest beat at one edge (release 2.2)
     - the read returns KEEP_ERROR as it was before the edge
   * - sleep request and a pair in progress
     - the target in progress is finished and sent, a reference without a
       target is dropped
   * - reference or unpaired target and a busy side
     - ingest waits at the chunk's first beat until the side is free

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - ``clk``
     - what is seen at the ports and registers
   * - 1.0
     - 1.06 GHz
     - this page, with release 1.0's CLEAR (see Register port)
   * - 1.1
     - 1.06 GHz
     - this page
   * - 2.0
     - 1.2 GHz
     - as release 1.1
   * - 2.1
     - 1.2 GHz
     - as release 1.1
   * - 2.2
     - 1.2 GHz
     - as release 1.1, with STATUS bit 4 KEEP_ERROR
   * - 2.3
     - 1.2 GHz
     - as release 2.2, cycle for cycle
   * - 3.0
     - 1.2 GHz
     - as release 2.3, cycle for cycle
   * - 4.0
     - 1.2 GHz
     - as release 2.3, with the same records in the same order, which can
       leave later (see below)

Release 2.0 is a speed grade of release 1.1. Its ports, port behaviour,
registers and counter rule are those of release 1.1, and every rule on this
page that is given in cycles or edges holds unchanged at 0.833 ns. A minimum
reset length of 16 ``clk`` cycles is then 13.3 ns. The ingest logic of
release 2.0 takes ``in_tvalid`` off every register enable (Bioko-DCE
specification, section Release 2.0, the 1.2 GHz grade). ``in_tready`` is
still a register and takes the same value in every cycle as in release 1.1.
Only data toward internal units differs, while its valid is low, and that is
not part of this interface.

Release 4.0 holds the buffers in four 256x256 macros, whose rows hold two
words each (Bioko-DCE specification, section Release 4.0, the buffers in
four 256x256 macros). Its ports, registers, counters and power handshake
are release 2.3's, and for the same input it gives the same records and
super-features in the same order. Only their timing can differ. The compare
engine spends one more cycle on a direction of extension whose first window
starts at an odd word of either chunk, at most 128 cycles in a pair, so a
record beat can leave later than in release 2.3, and the side that holds the
pair is freed as much later. ``in_tready`` is then held low for longer at
the first beat of a reference whose side is still busy (see Buffering and
pairing), and the sketch port's words follow the ingest as ever. A pair
of 8 KB chunks still takes at most 2,150 cycles. The register port sees no
change.

