Bioko-DCE specification
=======================

Bioko-DCE is the content-defined delta compression engine of the storage
controller. Chunk pairs arrive on the ingest port, reference first. The
chunker cuts every chunk into sub-chunks with a gear hash, and the sketch unit
folds each sub-chunk into two super-features, which go to the similarity index
on the sketch port and to the index unit. The index unit files the sub-chunks
of a reference and pairs each sub-chunk of the following target with a similar
one. In the VDD_DE partition the buffer banks hold both chunks, the
compare-extend engine grows every pairing into a copy, and the emitter sends
copy and insert records on the records port. The behaviour at the ports and
registers is given in the Bioko-DCE interface. Figures in this document are
those of LANES = 8 unless noted.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - supply
     - units
   * - top
     - ``bioko_dce``
     - VDD
     - ingest, chunker, sketch unit, index unit, register port, power
       controller, isolation clamps, records output stage
   * - partition
     - ``bioko_de`` (instance ``u_de``)
     - VDD_DE
     - buffer banks, pairing queue, compare-extend engine, emitter

The partition is hardened as a block of its own, so that VDD_DE has its own
region and grid and no always-on cell can be placed inside it. Its outputs are
clamped at the top, and its inputs need no clamp.

Parameters stand in ``bioko_pkg``: LANES, SCAN_TOP, SCAN_DE, the sub-chunk
and chunk sizes, the register addresses and reset values, the record kinds and
WAKE_RESET_CYCLES. The gear table and the feature constants stand in
``bioko_gear_pkg``, which ``model/gen_gear.py`` writes. LANES is the sizing
parameter and lies between 8 and 12. Below 8 lanes neither the pair time of
the requirements nor the 10-cycle sketch bound holds (the bound would be 11
cycles).

Module names
------------

.. list-table::
   :header-rows: 1

   * - module
     - instance in its parent
     - function
   * - ``bioko_ingest``
     - ``u_ingest``
     - beat acceptance, chunk roles, side claims, buffer writes, pair events
   * - ``bioko_ingest_queue``
     - ``u_ingest/u_queue``
     - beat stages and lane select
   * - ``bioko_chunker``
     - ``u_chunker``
     - gear tables, prefix sums, running hash, cut detection
   * - ``bioko_sketch``
     - ``u_sketch``
     - features, super-features, result slots, credits
   * - ``bioko_sketch_max``
     - ``u_sketch/g_close[k]/u_max_a``, ``u_max_rest``
     - maximum of a few 32-bit values
   * - ``bioko_sketch_queue``
     - ``u_sketch/u_queue``
     - sketch port register and its 16-entry queue
   * - ``bioko_index``
     - ``u_index``
     - bucket tables, descriptor table, row-valid vectors, pending filings,
       pairings
   * - ``bioko_index_insert``
     - ``u_index/u_insert0``, ``u_insert1``
     - new row of a filing
   * - ``bioko_index_match``
     - ``u_index/u_match0``, ``u_match1``
     - way match of a lookup, with the pending filings
   * - ``bioko_regport``
     - ``u_regport``
     - register port
   * - ``bioko_regport_host``
     - ``u_regport/u_host``
     - ``reg_clk`` side: handshake, captured request, read data
   * - ``bioko_regport_regs``
     - ``u_regport/u_regs``
     - ``clk`` side: registers and counters
   * - ``bioko_power``
     - ``u_power``
     - sleep handshake, isolation, partition reset and clock enable
   * - ``bioko_rec_out``
     - ``u_rec_out``
     - two-entry register slice of the records port
   * - ``bioko_de``
     - ``u_de``
     - the partition, with its input registers
   * - ``bioko_de_banks``
     - ``u_de/u_banks``
     - eight buffer macros, write and read ports, side select
   * - ``bioko_de_queue``
     - ``u_de/u_queue``
     - pairing queue halves, pair descriptors, pair order
   * - ``bioko_de_compare``
     - ``u_de/u_compare``
     - rotators, 16-byte compare, extension control, item queue
   * - ``bioko_de_emit``
     - ``u_de/u_emit``
     - record packing, literal reads, output queue

Wrappers, each around one kit cell or macro: ``bioko_sram_256x128``,
``bioko_sram_128x64``, ``bioko_sram_64x28``, ``bioko_clock_gate`` (ICG,
instance ``u_de_clock_gate``), ``bioko_clamp_and`` (isolation to 0, instances
``u_clamp_*``), ``bioko_clamp_or`` (isolation to 1, ``data_in`` OR
``block``), ``bioko_sync`` (two-flop synchronizer with a reset value) and
``bioko_reset_sync`` (asynchronous assert, synchronous release, instances
``u_reset_sync``, ``u_reg_reset_sync`` and ``u_clk_reset_sync``) and
``bioko_reset_bypass`` (the
port's reset in ``scan_mode``, an inverter and an AO22 of the kit, in each
reset synchronizer and for the partition's reset). Every
partition output clamps to 0, so ``bioko_clamp_or`` is not instantiated.

Internal interfaces
-------------------

All are on ``clk`` and are driven from registers of the sender, except the
lane groups, which leave the ingest queue through its lane select. The
partition registers every data input on entry except ``rec_tready`` (see
Partition).

Ingest to chunker, one lane group a cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``grp_valid``
     - 1
     - group offered; ingest offers only while ``grp_ready`` is high
   * - ``grp_ready``
     - 1
     - from the sketch unit: room for two results of every group in flight
   * - ``grp_ready_next``
     - 1
     - from the sketch unit: the value that ``grp_ready`` takes at the next
       edge
   * - ``grp_data``
     - 8 LANES
     - lane i holds the byte at the group's offset plus i
   * - ``grp_count``
     - clog2(LANES + 1)
     - valid lanes, 1 to LANES, from lane 0
   * - ``grp_first``
     - 1
     - first group of a chunk
   * - ``grp_last``
     - 1
     - last group of a chunk
   * - ``grp_cut_mask``
     - 32
     - CUT_MASK as it was when the chunk's first beat was accepted, read with
       ``grp_first``
   * - ``grp_target``
     - 1
     - the chunk is a target
   * - ``grp_side``
     - 1
     - buffer side of the chunk
   * - ``grp_buffered``
     - 1
     - the chunk is written to the buffers
   * - ``grp_pair_ok``
     - 1
     - reference: it is filed; target: it is looked up

Chunker to sketch unit (``chk_*``): the issue of a group, the lane hashes, and
for each group its cut results (lane masks up to and after the first cut,
close, second result, offset, length, number and last flag of the first
result, offset and length of the second) with the tag bits.

Sketch unit to index unit:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``res_valid``
     - 1
     - one result; at most one a cycle
   * - ``res_sf0``, ``res_sf1``
     - 16 each
     - super-features
   * - ``res_offset``
     - 13
     - offset of the sub-chunk in its chunk
   * - ``res_length``
     - 11
     - length, 1 to 1,024
   * - ``res_index``
     - 6
     - number of the sub-chunk in its chunk
   * - ``res_last``
     - 1
     - last sub-chunk of its chunk
   * - ``res_target``, ``res_side``, ``res_buffered``, ``res_pair_ok``
     - 1 each
     - the chunk's tag bits

Index unit to partition, one pairing or end mark a cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pr_valid``
     - 1
     - an entry
   * - ``pr_end``
     - 1
     - the entry only marks that every pairing of the side's target is sent
   * - ``pr_side``
     - 1
     - buffer side
   * - ``pr_toff``, ``pr_roff``
     - 13 each
     - target and reference offsets of the pairing

The end mark is sent for every buffered target, after its last sub-chunk's
lookup, also when it has no pairing.

Ingest to partition, buffer writes and pair events:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wr_valid``
     - 1
     - write one 16-byte word
   * - ``wr_side``, ``wr_target``
     - 1 each
     - side, and target or reference bank
   * - ``wr_addr``
     - 9
     - word number in the chunk; bit 0 selects the odd bank
   * - ``wr_data``
     - 128
     - the beat as received
   * - ``pair_valid``
     - 1
     - a buffered target is complete
   * - ``pair_side``
     - 1
     - its side
   * - ``pair_ref_present``
     - 1
     - its reference is buffered
   * - ``pair_ref_len``, ``pair_tgt_len``
     - 14 each
     - chunk lengths in bytes
   * - ``pair_seq``
     - 16
     - target number for the pair header

Partition to top, through the isolation clamps:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - clamp value
     - meaning
   * - ``rec_tdata``, ``rec_tkeep``, ``rec_tlast``, ``rec_tvalid``
     - 146
     - 0
     - records, to ``u_rec_out``
   * - ``side_done``
     - 2
     - 0
     - one-cycle pulse when ``u_rec_out`` takes a side's last record beat
   * - ``scan_out``
     - SCAN_DE
     - 0
     - partition chains

``rec_tready`` into the partition comes from ``u_rec_out``. The partition's
other inputs are ``min_copy`` (14 bits, from the register port), ``clk``
(gated), ``rst_n`` (partition reset), ``scan_mode``, ``scan_en`` and
``scan_in``.

Power controller signals:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``pwr_awake``
     - to ingest
     - chunks may claim sides
   * - ``pwr_drain``
     - to ingest
     - sleep requested: drop a reference without target, finish a target
   * - ``ingest_idle``
     - from ingest
     - no side busy and no buffered chunk in progress
   * - ``out_idle``
     - from ``u_rec_out``
     - the slice is empty
   * - ``iso_en``
     - to clamps
     - isolation on
   * - ``de_rst_n``
     - to ``u_de``
     - partition reset
   * - ``de_clk_en``
     - to the clock gate
     - partition clock running

Register port to the engine: ``cfg_cut_mask`` (32), ``cfg_min_copy`` (14),
and event pulses ``ev_chunk``, ``ev_split`` (ingest), ``ev_subchunk`` (sketch
port handshake), ``ev_pair`` (records port last-beat handshake). Status comes
back as ``side_busy``, ``aligned`` and ``pm_sleep_ack``.

Sketch path
-----------

The chunker and the sketch unit form one pipeline. Cycle numbers count from
the handshake of the beat that holds a sub-chunk's last byte (cycle 0), for a
byte in the upper half of the beat. A byte in the lower half is one cycle
earlier.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - stage
   * - 1
     - ingest
     - beat register; the lower half is offered as a lane group
   * - 2
     - ingest, chunker
     - the upper half is offered; gear look-up per lane
   * - 3
     - chunker
     - carry-save prefix sums of the shifted gear values
   * - 4
     - chunker
     - running hash in carry-save form, and the hash after every lane by a
       32-bit add per lane
   * - 5
     - chunker, sketch unit
     - cut test per lane, first cut lane, lane masks, length, offset and
       number updates; in parallel the sketch unit orders the lane pairs of
       each block of up to 4 lanes for the 8 features
   * - 6
     - sketch unit
     - block maxima up to the first cut and after it
   * - 7
     - sketch unit
     - merge with the running maxima, close of the sub-chunk
   * - 8
     - sketch unit
     - fold to super-features; one result a cycle to ``res_*`` and to the
       sketch port register
   * - 9
     - sketch port
     - ``sk_valid`` of the group's first result (slot A)
   * - 10
     - sketch port
     - the group's second result (slot B), or a slot A delayed behind the
       slot B of the group before

Ingest
------

``bioko_ingest`` accepts beats, tracks chunk roles and buffer sides, writes
buffered chunks into the partition and announces every completed target. Its
queue, ``bioko_ingest_queue``, holds two beat stages (three above 8 lanes,
where a full-rate group can span two beats) and offers one lane group a cycle
from a 32-byte window over the two oldest beats. Group offsets within a chunk
are multiples of the largest power of two that divides LANES.

``in_tready`` is a register. Its next value is formed for both outcomes of the
current cycle, and the late ``in_tvalid`` only selects between them. A beat is
accepted only when every earlier byte enters the lanes by the next cycle, so no
byte waits behind another beat, and a beat of a new chunk never shares a
stage with the last beat of the previous one, so a group never mixes two
chunks. ``in_tready`` also follows ``grp_ready_next``, so it is low in every
cycle in which ``grp_ready`` is low, which includes every cycle in which the
sketch queue holds words left by a stall. At 8 lanes a full beat takes two
cycles, and a last beat of at most eight bytes takes one.

The queue keeps one 32-bit copy of ``cfg_cut_mask``, loaded when a chunk's
first beat may be accepted, and hands it to the chunker with the chunk's first
group. One copy is enough, because a beat is offered only while ``grp_ready``
is high and at most one beat is queued, so a chunk start that waits has its
first group issued in any cycle in which another start can arrive. An
assertion holds that rule. Above 8 lanes, where the queue has three stages,
two starts could wait.

At a chunk's first beat ingest decides its role and side as the Bioko-DCE
interface gives in section Buffering and pairing. The state behind the
decision is the held reference (``ref_held``, ``ref_side``, its length), the
next side to claim, a busy flag per side, ``aligned`` and the power state.
``in_tready`` stays low at the first beat of a chunk whose side is busy. A
side's busy flag is set at its claim and cleared by ``side_done``. The power
state is read from ``pwr_awake`` and ``pwr_drain`` as they come, without a
register of their own. ``pwr_awake`` rises at the edge at which
``pm_sleep_ack`` falls, so a chunk whose first beat is accepted at the next
edge is buffered. While ``pwr_drain`` is high, a held reference whose target
has not started is dropped and its side freed, and a target in progress is
finished.

A buffered beat is written into the partition in the cycle after its
acceptance (``wr_*``), at its word number in the chunk. At the close of a
buffered target, ingest sends the pair event with both lengths, whether the
reference is present, and the target number. A chunk closes at ``in_tlast`` or
at its 512th beat, after which the next beats form a new chunk of the same
role (``ev_split``). ``ingest_idle`` is high when no side is busy and no
buffered chunk is being written.

Chunker
-------

``bioko_chunker`` runs the 32-bit gear hash over LANES byte lanes and finds the
cuts. Each lane holds its own 256 x 32 gear table as logic, taken from
``bioko_gear_pkg``. The tables are most of the chunker's cells.

In cycle 3 a parallel-prefix network of 4:2 compressors, in clog2(LANES) - 1
levels, leaves in each lane the sum of the gear values up to it, each shifted
by its distance, and the group's total at its last valid lane, all in
carry-save form. In cycle 4 the running hash is updated as the previous hash
shifted by the group's byte count plus the group's total. It stays in
carry-save form, so its one-cycle loop is a shift and one 4:2 compressor with
no carry propagation. The hash after each lane is formed from the same
previous hash and the lane's prefix sum, and only this value passes a 32-bit
carry-propagate add.

In cycle 5 every lane tests the cut condition of the Bioko-DCE interface
(section Chunking and sketch) against the sub-chunk length so far. The first
lane that passes ends the first result. Because a sub-chunk has at least 128
bytes, a group holds at most one content or length cut, plus the chunk's end
when the group is the chunk's last. A group therefore gives up to two results:
result A (up to the first cut, or the chunk end) and result B (from the cut to
the chunk end). The chunker passes two lane masks (lanes up to and including
the first cut, and lanes after it), the lengths, offsets and numbers, and it
keeps the current length, group offset, start offset, sub-chunk number and
mask. The mask is taken from ``grp_cut_mask`` with a chunk's first group and
held for the chunk, so a chunk is cut with CUT_MASK as it was when its first
beat was accepted.

Sketch unit
-----------

``bioko_sketch`` keeps eight running-maximum features per sub-chunk and folds
them into the two super-features. The lanes are split into blocks of up to
four (two blocks at 8 lanes). In cycle 5, for each feature and each block,
every pair of lanes is ordered by the feature's transformed value (96
comparators at 8 lanes). In cycle 6 each block picks, from those order bits
and the lane masks, its maximum up to the first cut and its maximum after it.
In cycle 7 the block maxima up to the cut merge with the running maximum of
the open sub-chunk. At a close the running maximum restarts from the maxima
after the cut. This merge is a one-cycle loop. A value of zero never wins, so
it stands for an empty segment. In cycle 8 the features are folded, and result
A leaves to ``res_*`` and the sketch port. A result B waits one cycle in a hold
register. A result A that meets a held B leaves one cycle later, and a group
with two results never meets a held one, since at least 128 bytes lie between
two such groups.

The sketch port is the ``sk_data`` register and a 16-entry queue behind it.
A result goes straight into ``sk_data`` when the queue is empty and the port is
free. The queue slot at the write pointer is written whenever a result
arrives, without waiting for ``sk_ready``, and the queue state, the credits and
``grp_ready`` are formed for both values of ``sk_ready``, which arrives late
and only selects between them.

Credits keep the port from overflowing. Each group reserves two slots when it
is issued, returns the unused ones at cycle 6 when its cut results are known,
and a word taken on the port returns one. ``grp_ready`` is high only when the
reserved slots plus two for a group that may be offered in this cycle plus
two for the next fit the 17 slots. It also stays low while the queue holds
words left from an ``sk_ready`` stall, so a group accepted with ``sk_ready``
high never queues behind older words and meets the 10-cycle bound. Its next
value leaves as ``grp_ready_next``, which ingest's ``in_tready`` follows, so
no beat is taken in those cycles either.
``ev_subchunk`` pulses on every sketch port handshake.

Index unit
----------

``bioko_index`` files every sub-chunk of a buffered reference into two bucket
tables, one per super-feature, and the descriptor table, and looks up every
sub-chunk of a paired target. A bucket row holds three ways of 16 bits
(valid, 9-bit tag ``SF[15:7]``, 6-bit descriptor number) in bits 47:0 of a
128x64 macro, and the row is ``SF[6:0]``. The descriptor table holds offset and
length of each reference sub-chunk at its number. Two 128-bit row-valid
vectors in flops mark the rows filed since the last clear, and a counter holds
the current reference's sub-chunk count. The vectors have no reset: nothing
reads them after ``rst_n`` before a reference's first sub-chunk has cleared
them, because a lookup needs a buffered reference and a filing starts with
that clear. An assertion checks this. Each clear and each filing's write
reaches the vectors a cycle late, and the row-valid bit of an access is
selected a cycle after the access from its registered row, so the bit is the
same as a same-cycle select would give and the 128-to-1 select stays off the
long path from the sketch unit.

Pairing path, in cycles after ``res_valid`` of a target sub-chunk:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - both bucket rows addressed; the pending filings compared with the
       lookup's rows and tags
   * - 1
     - rows read and registered with their row-valid bits
   * - 2
     - tag compare of three ways in each table, with the pending filings by
       bypass; descriptor addressed
   * - 3
     - descriptor read, pairing register
   * - 4
     - ``pr_valid`` at the partition's pins
   * - 5
     - an end mark that waits behind its sub-chunk's pairing
   * - 6
     - partition input register
   * - 7
     - the entry stands in its queue half

Filings wait in a list of two pending entries and are written by a
read-modify-write engine. The engine reads a row in a cycle with no lookup.
From two cycles later it writes the merged row in the first cycle with no
lookup, as long as the row register still holds its row, and reads again once
a lookup's row has replaced it. Lookups have priority at the bucket tables, and a lookup compares the pending
filings of its row as if they had taken the free ways in order, which is what
the engine will write. A lookup therefore sees every filing of its reference,
however late the engine is.

A reference's first sub-chunk clears both row-valid vectors and restarts the
count and the pending list with itself. A row not filed since the clear reads
as empty, and the first filing into it writes its other ways invalid. A way is
taken only when its descriptor number is below the count. The lowest matching
way of the SF0 table wins, or failing that of the SF1 table. A filing writes
its descriptor at cycle 2, the stage at which lookups read, so a later
reference never overwrites an entry that an earlier lookup still needs.

The end mark of a target leaves with its last sub-chunk's lookup result, one
cycle behind that sub-chunk's pairing when it has one. One assertion holds
every pairing and end mark to 5 cycles after its ``res_valid``, and another
checks that the pending list never overflows.

Register port
-------------

``bioko_regport`` carries the four-phase access of the Bioko-DCE interface
across the clocks. On the ``reg_clk`` side, ``u_host`` accepts a request only
when no access is in progress, ``reg_ack`` is low and the ``clk`` side is seen
idle, and captures ``reg_wr``, ``reg_addr`` and ``reg_wdata`` in flops without
reset. The captured level ``request`` crosses into ``clk`` through a
``bioko_sync`` that resets to 0. On the ``clk`` side, ``u_regs`` performs the
access once per rising request, from the captured copy, and raises ``done``,
which crosses back through a ``bioko_sync`` that resets to 1. ``reg_ack``
rises when ``done`` is seen, and for a read ``reg_rdata`` takes the read data
at the same edge.

The read data is held in flops without reset on both sides (``done_rdata`` and
``reg_rdata``), and changes only when a new read is performed. The captured
request changes only when a new access is accepted. A reset of one domain
therefore never changes data that the other is sampling. Because ``done``
resets to 1 on the ``reg_clk`` side, no access is accepted after
``reg_rst_n`` until the ``clk`` side is idle. ``rst_n`` clears ``done`` at
once, while the acknowledge synchronizer can still hold the ``done`` of an
access performed before the reset. ``u_clk_reset_sync``, a copy of the
``clk`` domain's reset on ``reg_clk``, therefore holds the acknowledge off
while ``rst_n`` is asserted and for two ``reg_clk`` edges after its release.
A request still high is then performed again from its captured copy at the
fifth rising ``clk`` edge after ``rst_n`` rises, and acknowledged, and a read
returns the state after the reset. The registers, counters and
CLEAR rule are those of the interface. An access takes about five ``reg_clk``
cycles.

Power controller
----------------

``bioko_power`` runs the sleep handshake and drives isolation, the partition
reset and the partition clock enable, all from flops. ``pm_sleep_req`` enters
through a ``bioko_sync`` that resets to the requesting value.

.. list-table::
   :header-rows: 1

   * - state
     - isolation
     - partition reset
     - partition clock
     - ``pm_sleep_ack``
     - leaves when
   * - SLEEP (after ``rst_n``)
     - on
     - asserted
     - stopped
     - high
     - request low
   * - WAKE
     - on
     - asserted
     - running
     - high
     - after WAKE_RESET_CYCLES (16), or a request
   * - RELEASED
     - on
     - released
     - running
     - high
     - next cycle
   * - AWAKE
     - off
     - released
     - running
     - low
     - request high
   * - DRAIN
     - off
     - released
     - running
     - low
     - ``ingest_idle`` and ``out_idle``
   * - ISOLATED
     - on
     - released
     - running
     - low
     - next cycle
   * - RESET_ON
     - on
     - asserted
     - running
     - low
     - next cycle
   * - CLOCK_OFF
     - on
     - asserted
     - stopped
     - low
     - next cycle, to SLEEP

Isolation and ``pm_sleep_ack`` drop in the same cycle, so a request seen before
the acknowledge falls always finds isolation on. A request seen in WAKE stops
the clock and returns to SLEEP. A request seen in RELEASED asserts the reset
again and returns to SLEEP through RESET_ON and CLOCK_OFF. ``pwr_awake`` is
high in AWAKE and ``pwr_drain`` in DRAIN. Ingest reads both without a
register, so it claims no side from the first DRAIN cycle on, and the idle
flags are read from that cycle. A chunk whose first beat is accepted at the
second edge after the first edge that samples ``pm_sleep_req`` high, or
earlier, can still be buffered. In ``scan_mode`` isolation is off, the partition's
reset follows ``rst_n`` and its clock gate is enabled, whatever the state.

Records output stage and clamps
-------------------------------

The partition's outputs pass 156 AND2 gates in six ``bioko_clamp_and``
instances, closed by ``iso_en``. ``bioko_rec_out`` is a two-entry register
slice: the output register on the records port and a skid entry. Its
``de_tready`` into the partition is the inverse of the skid entry's valid
flag, so it comes from a flop. ``out_idle`` is high when the output register
is empty, and ``ev_pair`` pulses on the handshake of a last beat.

Partition
---------

``bioko_de`` registers every data input on entry except ``rec_tready``, which
the emitter uses unregistered, because the AXI handshake needs the ready of the
same cycle. It only selects between values prepared in flops. Assertions check the
top's guarantees: no write to a busy side, no pair event for a busy side and no
pairing after its side's end mark.

Buffer banks
~~~~~~~~~~~~

``bioko_de_banks`` holds the eight 256x128 macros. Word ``w`` of a chunk is in
the even bank (``w`` even) or the odd bank at row ``w >> 1``. A window read at
word ``w`` reads the odd bank at row ``w >> 1`` and the even bank at row
``(w >> 1) + (w & 1)`` of the side's reference and target banks, so any 32
consecutive bytes are read in one cycle. The macro outputs are registered with
the side select and the even/odd swap, as 256-bit windows for the rotators,
and a literal read is registered as one 128-bit word.

A bank port serves, in order, a write, a compare read of its side and a
literal read. A write goes only to the side being filled, which is not read
before its pair event and end mark have arrived. Literal reads are blocked only by compare reads of the same side.

Pairing queue
~~~~~~~~~~~~~

``bioko_de_queue`` holds two halves of 64 entries, one per side, each entry a
target and a reference offset (26 bits) in flops, with the oldest entry of
each half in a registered head. It also holds the pair descriptor of each side
(reference present, both lengths, target number) and whether its end mark has
arrived. Pairs go to the compare engine in pair-event order through a
two-entry order queue, once both the pair event and the end mark of the side
are in. The half of a side is written only after the side was claimed, so
after its previous pair left. An assertion checks that no half overflows.

Compare-extend engine
~~~~~~~~~~~~~~~~~~~~~

``bioko_de_compare`` takes a pair, samples MIN_COPY (0 taken as 1), and
processes the side's pairings in target order as the interface gives in
section Compare and extend. Its states are IDLE, NEXT, BACK, FWD and SUM.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - accept
     - one cycle in NEXT: the head pairing is dropped (no reference, or
       target offset inside the last copy) or accepted
   * - issue
     - window reads at both offsets, one a cycle, back to back, backward
       from the word before the offsets, then forward from the offsets
   * - macro
     - the four macros of the side are read
   * - window
     - side select and even/odd swap, registered in the banks
   * - compare
     - both 32-to-16 byte rotators and the 16-byte compare, registered;
       backward windows are counted from their top byte
   * - decision
     - run of equal bytes, limit reached or not, stop of the direction

Backward extension is limited to ``min(t - end, r)`` and forward extension to
``min(TL - t, RL - r)``. A byte past the limit ends the run like an unequal
byte, before the first stop is picked, so the length never depends on bytes
outside the limit. Those bytes can lie in words never written since the side
was claimed, such as the word before offset 0. Reads issued after a stop are
discarded. SUM decides
whether ``back + fwd`` reaches MIN_COPY and forms the copy. One pairing
therefore takes its backward windows plus its forward windows plus 8 cycles,
at least one window each way. Start, copy and end items go to the emitter
through a queue of four items, the oldest in a registered head.

A pairing that cannot reach MIN_COPY is ended in BACK before its windows
count, and no record changes. ``copy_t``, ``copy_r`` and ``new_end_q`` hold
the run of the last extension, kept or rejected. A pairing on the same
diagonal (``t - copy_t`` equal to ``r - copy_r``) whose target offset lies in
that run or at its end can only find that run again, shortened by any later
copy, so ``skip_q`` ends it after 3 cycles. A pairing whose backward and
forward limits add up to less than MIN_COPY is ended by ``short_q`` after 5
cycles. ``last_run_valid`` is cleared at each pair's start.

The windows of a pair are counted against the budget of 768 that the interface
gives in section Compare and extend. ``effort_left`` is loaded with 768 when a
pair starts and counts down at every window that a decision takes, and
``effort_last`` marks the last one. Skipped and short pairings count no
window. A pairing that still needs a window after the last one, which is every
window of BACK and every one of FWD but its stop, is ended there
(``effort_out``) and gives no copy, and ``effort_spent`` then drops every later
pairing of the pair in one cycle. Such a pairing takes its counted windows plus
4 cycles when it ends in BACK, and plus 7 when it ends in FWD.

Emitter
~~~~~~~

``bioko_de_emit`` turns the items into records. A start item gives the pair
header. A copy item gives an insert record for the gap before it with the gap's
literal words, then the copy record. The end item gives an insert for the tail.
Its states are FETCH, HEADER, CHECK, LITERAL and COPY. A literal word takes two
cycles (macro and literal register), and record beats pass a matching two-stage
delay, so beats stay in order. Beats go through a four-beat queue into the
output register. A beat is issued only while fewer than four beats are issued
and not yet in the output register, so the queue never overflows. The output
register is reset asynchronously, so no unknown reaches the clamps after a
wake-up. ``side_done`` pulses when ``u_rec_out`` takes a side's last beat.

Measured in a simulation of the partition alone, from the pair event to
``side_done`` of 8 KB pairs:

.. list-table::
   :header-rows: 1

   * - pair
     - cycles
   * - identical target
     - 532
   * - all different
     - 1,163
   * - dense, 64 copies
     - 1,130
   * - dense, ``rec_tready`` high 70% of cycles
     - 1,348

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - level
     - organization
   * - reference buffers
     - fakeram_256x128
     - 16.72 x 84
     - 4
     - partition
     - side 0 and 1, even and odd words
   * - target buffers
     - fakeram_256x128
     - 16.72 x 84
     - 4
     - partition
     - as the reference buffers
   * - bucket tables
     - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - top
     - one per super-feature, 128 rows of three ways
   * - descriptor table
     - fakeram7_64x28
     - 14.63 x 6
     - 1
     - top
     - offset (13 bits) and length (11 bits) of each reference sub-chunk

Every macro reads one cycle after its address, has no write mask, and is
single-ported. Their Liberty views are typical only, so the constraints
derate them by 10%, and their power is the requirements' budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 0.943 ns (1.06 GHz); 10 ns in shift
     - everything but the register port's interface side
   * - ``reg_clk``
     - port ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``; 10 ns in shift
     - register port interface side

The partition runs on ``clk`` through the clock gate ``u_de_clock_gate`` in
the always-on area, so its registers are in the ``clk`` domain. Two signals
cross between the clocks, the register request and its acknowledge, each
through a ``bioko_sync``. The captured request and the read data are held
stable while the level that qualifies them crosses, so they need no
synchronizer, and the constraints bound every path between the clocks to one
``clk`` period. ``pm_sleep_req`` enters through a ``bioko_sync`` whose reset
value is 1. A normal access needs no ratio between the clocks, since each
side waits for the other's level. Only an access cut short by ``reg_rst_n``
needs ``clk`` to run at least about 2.3 times as fast as ``reg_clk``, so that
the falling request has passed the ``clk`` synchronizer before the
``reg_clk`` side can accept the next access. The specified 1.06 GHz and
200 MHz give 5.3.

``rst_n`` and ``reg_rst_n`` each pass a ``bioko_reset_sync``. The partition's
reset is a flop output of the power controller. In ``scan_mode`` every
asynchronous reset comes straight from its port through a
``bioko_reset_bypass``. Its kit cells are closed by a low ``scan_mode``, so no
port reset reaches a flop in ``func`` or ``sketch``, as the crossing check of
run 15 confirms. The minimum reset lengths are those of the Bioko-DCE
interface, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - conditions
   * - functional
     - ``func``
     - VDD_DE on, both clocks at speed, ``scan_en`` and ``scan_mode`` low
   * - sketch-only
     - ``sketch``
     - VDD_DE off and isolated, partition clock stopped, records port idle,
       sketch port at full rate
   * - scan shift
     - ``shift``
     - ``scan_mode`` and ``scan_en`` high, both clocks at 100 MHz, VDD_DE on

The partition has the ``func`` and ``shift`` modes. In the ``sketch``
constraints the clamp enables and the partition's clock gate are held at 0.

The layout stages of each level read ``constraints/LEVEL.flow.sdc``, the
functional constraints with ``scan_en`` free. Its paths get one 10 ns shift
period and no hold target, so that repair buffers the scan-enable tree and
times the chain hops into the SI pins for hold. Every signed-off mode holds
``scan_en`` by case analysis as above. The partition's clock tree is built
with ``scan_en`` held, which keeps its root at the clock pin. In run 15 the
worst ``scan_en`` slew was 0.091 ns, against 0.340 ns in run 14 with the
functional constraints.

Test
----

Every flop is on a scan chain. A flop with a scan twin in the kit is swapped
for it, and a flop with an asynchronous reset keeps its cell behind an AO22
scan multiplexer, since no scan flop of the kit has a reset. Clock gates are
the kit's ICG with the test enable on ``scan_en``. A chain stays within one
power domain and one clock: the top's ``clk`` flops on chains 0 to
SCAN_TOP-1, the ``reg_clk`` flops on chain SCAN_TOP, and the partition's flops
on its own scan ports, which leave the partition through the isolation
clamps. The clamps pass in ``scan_mode``.

Chains are stitched after a first rough placement. The flops of one clock are
cut into bands of equal count across the die, ordered as a snake through each
band, and no chain ends on the first stage of a synchronizer. Each chain
leaves through an AND2 with ``scan_mode``, which holds its scan output low
outside test, and a buffer drives the port.

Budgets
-------

Cells and area
~~~~~~~~~~~~~~

The first synthesis of both levels at LANES = 8 (commit b6701bf) gave the
counts below, and the frozen RTL (commit 2f1efa3) the last column. Cells are
those of the synthesized netlist, clock gates and ties included, before scan
and layout. The table is made by ``scripts/cell_table.py`` from each level's
netlist.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - planned
     - first synthesis
     - frozen RTL
     - cell area at freeze (um2)
   * - top
     - ``u_sketch``
     - 7,500
     - 19,184
     - 19,103
     - 2,671
   * - top
     - ``u_chunker``
     - 20,000
     - 16,516
     - 16,263
     - 2,004
   * - top
     - ``u_index``
     - 3,000
     - 2,689
     - 2,492
     - 361
   * - top
     - ``u_regport``
     - 1,200
     - 1,173
     - 1,177
     - 182
   * - top
     - ``u_ingest``
     - 1,500
     - 996
     - 980
     - 181
   * - top
     - ``u_rec_out`` and clamps
     - 600
     - 1,042
     - 1,040
     - 158
   * - top
     - ``u_power``, reset synchronizers, clock gate
     - 400
     - 78
     - 77
     - 13
   * - top
     - glue
     -
     - 988
     - 979
     - 47
   * - top
     - total (6,691 flops at freeze)
     - 34,200
     - 42,666
     - 42,111
     - 5,617
   * - partition
     - ``u_queue``
     - 5,000
     - 5,771
     - 5,761
     - 1,354
   * - partition
     - ``u_compare``
     - 4,500
     - 3,147
     - 3,152
     - 460
   * - partition
     - ``u_emit``
     - 3,000
     - 2,251
     - 2,261
     - 453
   * - partition
     - ``u_banks``
     - 1,500
     - 2,198
     - 2,192
     - 365
   * - partition
     - input registers and glue
     -
     - 605
     - 616
     - 93
   * - partition
     - total (5,979 flops, 408 clock gates)
     - 14,000
     - 13,972
     - 13,982
     - 2,725

The first synthesis came to 56,638 cells against the 48,000 of the
requirements, 18% over, mainly because the sketch unit's segmented maxima of
eight 32-bit features over eight lanes take 19,000 cells against a plan of
7,500. LANES cannot go below 8 without missing the pair time, so it stays at
8 and the planned size is corrected to the first synthesis. Both levels stay
inside their sign-off ceilings (68,000 at the top, 28,000 in the partition).
The reset bypass of commit 1a4e28b, made after the freeze, gives the top
41,968 cells in synthesis (runs 15 and 16).

The macros take 11,235.8 um2 in the partition (eight of 16.72 x 84 um) and
810.1 um2 at the top (two of 16.72 x 21.6 um and one of 14.63 x 6 um).

Outline
~~~~~~~

The outline follows from the two synthesized netlists of the frozen RTL
(``flow/common/outline.tcl``). The contents are the cell and macro areas of
both levels. The core area is the contents over 0.53. The width is
``sqrt(1.4 x area)`` rounded up to 0.432 um (a multiple of the site and of the
M5 pitch), the height is the width over 1.4 rounded up to the 0.27 um row, and
the die equals the core.

At the frozen RTL the flow printed ``core 232.416 x 166.050 um (38593 um2 for
20387 um2 of contents), partition 197.856 x 114.210 um at x 34.560``. The
aspect ratio is 1.400 and the contents fill 52.8% of the core; the rounding
to the grids can only lower the utilization.

The Makefile gives the flow this outline and partition box
(``OUTLINE_UM``) for release 1.0 and every later release but 3.0, so a later
RTL change must fit in 53% of 38,592.7 um2, which is 20,454 um2 of contents.
This tree's RTL, with the port mends and the window budget, gives 20,459 um2
at the default synthesis and 20,295 um2 (52.6%) synthesized for area, which
release 1.0's build uses.

Partition region
~~~~~~~~~~~~~~~~

The partition's width follows from its macro row: four pairs of two 16.72 um
banks facing a 12 um channel, a 2 um halo on each side of every pair, so
``4 x (2 x 16.72 + 12) + 8 x 2 = 197.76`` um, or 197.856 um on the 0.432 um
grid. Its height is the 2 um halo below the row, the 84 um macro, the 2 um
halo above it, and a band that holds the partition's 2,724 um2 of cells at 53%,
``2,724 / (0.53 x 197.856) = 26.0`` um. That is 114.0 um, or 114.21 um on the
row grid. The partition is 197.856 x 114.21 um.

Latency
~~~~~~~

The sketch bound is 10 cycles (see Sketch path). A lone result leaves at cycle
9, or 8 from the lower half of a beat. The worst legal case is a group with two
results in the upper half of a beat, followed one cycle later by a 1-byte chunk.
The group's results take cycles 9 and 10, and the next chunk's result, ready at
its own cycle 9, leaves one cycle later at its cycle 10. The bound holds with
``sk_ready`` high from the handshake of the beat that holds the sub-chunk's
last byte. The testbench checks it for every word whose beat saw ``sk_ready``
high from its handshake on, in every round. At fewer than 8 lanes a full beat
would take three groups, and the bound would be 11 cycles.

The pairing bound is 7 cycles from ``res_valid``, which rises in the same
cycle as ``sk_valid`` of the sub-chunk when ``sk_ready`` is high. The index
unit sends its pairings at cycle 4 and an end mark at cycle 5 at the latest
(the ``bioko_index`` assertion), and the partition's input register and queue
write add two.

Throughput
~~~~~~~~~~

At 8 lanes an 8 KB pair takes ``16,384 / 8 = 2,048`` cycles of ingest, and the
first beat of each chunk is accepted in the cycle after the previous
``in_tlast``. Against the pair time of 2,150 cycles this leaves 102 cycles for
chunk boundaries. Compare and emission of pair N run while pair N+1 is
ingested, and pair N+2's reference needs pair N's side only after those 2,048
cycles.

The compare bound follows from the cost per pairing and the window budget. A
target has at most 64 pairings. A dropped pairing costs 1 cycle, a skipped one
3, one whose limits fall short of MIN_COPY 5, and an extended one its windows
plus 8 cycles, at least one window each way. The windows of a pair add up to
at most 768, so compare takes at most ``768 + 64 x 8 + 2 = 1,282`` cycles of
its own a pair (the last 2 end the pair and push its last copy), for any
contents and any MIN_COPY. Rejected runs on diagonals of their own would
otherwise cost up to ``(MIN_COPY - 1) / 16`` windows each, 64 times a target.
The budget is never reached while MIN_COPY is at most 48: copies do not
overlap, so their windows add up to at most 512 plus 2 a copy, and a rejected
run of at most 47 bytes reads at most 4 windows, which gives at most
``512 + 2 + 63 x 4 = 766``. Every run of the locked testbench reads at most
513 windows a target.

The emitter's literal reads wait only for the compare's issue cycles on the
side, and the compare waits only while the emitter has work. A target has at
most ``512 + 2`` literal words when the budget is reached (each insert adds at
most two partial words and each copy of at least 49 bytes takes three or more
away), and the item queue holds at most four items when compare ends. A
pair's side is therefore free at most about ``17 + 1,282 + 514 + 12 = 1,825``
cycles after its pair event, within the 2,048 cycles of the next pair's
ingest. The slowest measured pair of the partition alone, ``near_min_copy``
(``sim-pair-time``: runs one byte short of MIN_COPY 192 on diagonals of their
own, the budget spent at the 60th pairing), frees its side after 1,790 cycles.
At the ports the pairs of ``sim-port-rules`` test ``pair_time_near_min_copy``,
whose runs fall one byte short of MIN_COPY 4,096 to 128, take 2,048 cycles
each.

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail at 1.25 times the peak power, the
window in which compare is busy every cycle. Static drop scales with current,
so the limit is 2.4% at the peak itself. The drops of the two levels add, so
the limit is shared: 2.0% at the top (bumps to the partition's pins and to the
always-on cells) and 0.4% in the partition (its M7 pins to its cells). The
eight buffer macros alone draw 40 mW at their budget of 5 mW each, about
1.8 W/mm2 over the partition, which gives the top the larger share. The index
macros draw 5 mW (2 mW per 128x64, 1 mW for the 64x28). Because the SRAM
power is a budget and not a model, every IR figure is an estimate.

Clock tree
~~~~~~~~~~

Insertion delay is at most 350 ps and skew at most 80 ps, measured flat across
both levels, so that the engine balances with the front end. The insertion is
split as 100 ps from the ``clk`` port to the partition's clock pin (about
120 um at the outline above) and 220 ps inside the partition (about 200 um to
its farthest registers), leaving 30 ps. The top's registers are balanced to
the partition's mean arrival. The SRAM clock pins hang on the register tree.
The top's tree runs from the south-west corner up the west strip and across
the north band. The partition's clock pin is on its west edge above the macro
row, where the first buffers of its tree can stand. The partition's clock
gate stands beside that pin and drives it with no tree buffer between.

.. list-table:: Clock arrival at SS with extracted wires
   :header-rows: 1

   * - part
     - budget
     - measured
     - run
   * - ``clk`` port to the partition's clock pin
     - 100 ps
     - 93.9 ps
     - 17
   * - partition's clock pin to its registers
     - 220 ps
     - 206.8 to 235.8 ps
     - 17
   * - ``clk`` port to the top's registers
     -
     - 262.4 to 297.7 ps
     - 17
   * - ``clk`` port to every register, flat
     - 350 ps
     - 262.4 to 330.3 ps
     - 17
   * - skew, flat
     - 80 ps
     - 67.9 ps
     - 17

The first three rows come from each level's own flow, the last two from the
flat timing of both levels. In run 17, the release, the latest registers are
the head entry of the partition's pairing queue.

Scan chains
~~~~~~~~~~~

No chain is longer than about 800 flops, and each stays within one domain and
one clock. SCAN_TOP is the top's ``clk`` flop count over 800, rounded up,
which gives 9. The chains as placed:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - flops
     - chains
     - flops a chain
     - run
   * - top
     - ``clk``
     - 6,616
     - 9 (SCAN_TOP)
     - 735 on eight, 736 on one
     - 17
   * - top
     - ``reg_clk``
     - 75
     - 1
     - 75
     - 17
   * - partition
     - ``clk``
     - 5,979
     - 8 (SCAN_DE)
     - 747 and 748
     - 17

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair use RVT and LVT cells. SLVT cells are at most 28% of all
cells of both levels, and are added only for paths that miss with RVT and LVT,
since they leak several times more.

Floorplan
---------

Top
~~~

The partition lies in the south-east corner, along the south edge and against
the east edge, at ``x = core width - 197.856`` um. The always-on area is an L: the
strip west of the partition and the band across the north above it. Ingest
and the chunker with its gear tables take the north-west and the upper west
strip, the sketch unit the north band west of the middle, the index unit the
north band above the partition's pairing pins, and the records clamps, slice
and pins the north-east. The register port, clock and reset entry and the
power controller are at the south-west corner. No always-on net crosses the
partition.

The three index macros stand in one row in the north band, upright, 4 um
above the partition on the M4 pitch, with 8 um before each. The row is
centred over the span of the partition's ``pr_*`` pins. Every macro has a
2 um keep-out, and tap cells stand every 25 um. No region is fenced for a
unit at either level. The placer draws the units to the places above by their
pins and macros.

Partition
~~~~~~~~~

The eight buffer macros stand upright in one row along the partition's south
edge, as four pairs. Each pair holds the side-0 bank (west, mirrored MY) and
the side-1 bank (east, upright R0) of one word stream, so that both pin edges
face the pair's 12 um channel, where the side select sits. From west to east
the pairs are reference even, reference odd, target even and target odd. The
rotators and the compare engine lie in the band above the macros, the emitter
towards the north-east where the records pins are, and the pairing queue at
the north edge under the index unit.

Pins
~~~~

Pins are on M4 along the west and east edges and on M5 along the north and
south edges, at least 0.096 um apart at the top. The partition's pins are
0.192 um (four tracks) apart, so that the top's wire into a pin and the
partition's via onto it keep clear of the neighbouring pins. Every macro pin
is on a track.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge and span
   * - top
     - ``clk``
     - west edge, 2 um above the south-west corner
   * - top
     - ``reg_*``, ``rst_n``, ``pm_*``
     - west edge, from 3 um up to the partition's height
   * - top
     - ``in_*``
     - west edge, in the north band
   * - top
     - ``rec_*``
     - east edge, in the north band
   * - top
     - ``sk_*``
     - north edge, from 10% to 50% of the width
   * - top
     - ``scan_*``
     - south edge, west of the partition
   * - partition
     - ``clk``
     - west edge, 1 um above the macro row's halo (y = 89 um)
   * - partition
     - ``rst_n``, ``scan_*``, ``min_copy``
     - west edge, above the macro row
   * - partition
     - ``wr_*``, ``pair_*``
     - north edge, from 0 to 40% of the width
   * - partition
     - ``pr_*``
     - north edge, from 40% to 70%
   * - partition
     - ``rec_*``, ``side_done``
     - north edge, from 70% to the east end

Power grid
~~~~~~~~~~

The top's grid runs up to M9. It has M1 and M2 rails, M5 straps at a
2.7 um pitch, M6 and M7 straps at 5.4 um, and M8 and M9 straps of 2.0 um at
a 6.0 um pitch. The partition's outline is a voltage domain of its own at the
top, so the VDD straps stop at it. Over the partition the top lays VDD_DE and
VSS straps on M8 and M9, which meet the partition's M7 straps from above.
Those M7 straps are the partition's supply pins. The VSS straps over the
partition are bridged to the top's VSS straps where they meet end to end at
its edges. The index macros have M5 straps at 1.08 um and M6 straps at
1.35 um of their own, joined down to their M4 rails and up to M7, because
with the core grid alone two V5 arrays carried the whole descriptor table
(run 14). The partition's own grid has M1 and M2 rails, M5 straps at a
2.06 um pitch from 0.22 um, and M6 and M7 straps at 5.4 um. The bank channels
repeat every 49.44 um (24 pitches), so a strap pair stands just inside the
west end of every channel, and the buffer macros' M4 rails join the M5
straps. Signals use M1 to M7.

Bumps stand on a 50 um pitch over the whole die, from 25 um off the
south-west corner, with power and ground alternating. A power bump over the
partition carries VDD_DE, elsewhere VDD. Each bump feeds the M9 straps of its
net under its 16 um pad, and the flow lists these feed points for the
sign-off grid analysis (``bumps.tsv`` and ``power_sources.toml`` in the top's
build folder). The bump map is given in the Bioko-DCE integration, section
Supplies and bumps.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a speed grade of release 1.1 with ``clk`` at 0.833 ns
(1.2 GHz). Its function is exactly that of release 1.1, the register port's
counter rule included, and it replaces release 1.1 in the chip with no change
at its boundary. The outline (232.416 x 166.050 um), the pins with their
layers and order, the ports, the supplies and the bump map are release 1.1's,
and so are the port budgets in picoseconds. The levels are the same two,
signed off by the configurations ``bioko_dce_1200`` and ``bioko_de_1200``.
The rest of this specification holds for the grade unless this section says
otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.x
     - release 2.0
   * - ``clk`` period at SS, 0.63 V, 100 C with 5% OCV
     - 0.943 ns (1.06 GHz)
     - 0.833 ns (1.2 GHz)
   * - uncertainty, setup and hold
     - 28 and 8 ps
     - 28 and 8 ps
   * - ``reg_clk``, and both clocks in scan shift
     - 5.0 ns, 10 ns
     - 5.0 ns, 10 ns
   * - port budgets of ingest, records, sketch and register port
     - 425, 470, 400 ps and 2.0 ns
     - 425, 470, 400 ps and 2.0 ns
   * - flat insertion delay and skew
     - at most 350 and 80 ps
     - at most 350 and 80 ps
   * - SLVT share of the cells of both levels
     - at most 28%
     - at most 28%
   * - sketch and pairing latency, pair time
     - 10 and 7 cycles, 2,150 cycles
     - 10 and 7 cycles, 2,150 cycles
   * - SRAM power budgets (256x128, 128x64, 64x28)
     - 5, 2 and 1 mW
     - 5.7, 2.3 and 1.2 mW
   * - IR limit at the peak, top and partition
     - 2.0% and 0.4%
     - 2.0% and 0.4%

The SRAM budgets are scaled by the clock ratio 1.2 / 1.06 and rounded up.
The grade is built by ``make signoff-2.0`` in ``build/grade_1200`` from
release 1.1's sources (``rtl/`` with the counter-clear patch of ``eco/``) and
the grade's own RTL patch, ``grade_1200/in_tvalid_ingest_enables.rtl.patch``.
Its constraints are in ``constraints/grade_1200``. Releases 1.0 and 1.1 still
build unchanged from the same checkout.

Timing budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path has about 725 ps for its data path. OCV is taken
as 5% late on a 300 ps launch tree (15 ps), 5% early on a 300 ps capture tree
(15 ps) and 5% on about 700 ps of data path (35 ps).

.. list-table::
   :header-rows: 1

   * - term
     - release 1.x (ps)
     - release 2.0 (ps)
   * - ``clk`` period
     - 943
     - 833
   * - setup uncertainty
     - -28
     - -28
   * - setup of the capturing flop, about
     - -15
     - -15
   * - OCV on both clock trees and the data path, about
     - -65
     - -65
   * - data path, about
     - 835
     - 725

Every path of release 1.x with less than about 110 ps of slack must therefore
get faster, the longest by about 13%.

An SRAM read starts with 218 ps from clock to output, since the kit's models
carry no corner. Sign-off derates them by 10%, to 240 ps. That leaves about
``833 - 28 - 15 - 240 - 30 = 520`` ps of derated path from the macro's output
to its register, where the last 30 ps are the OCV of the two clock trees.

A port budget is fixed in picoseconds and counts from the port-budget
reference (see Port-budget reference), so a port path loses the same 110 ps as
a register-to-register path. An input keeps the period less its budget, the
uncertainty and about 75 ps for setup and the capturing clock. An output keeps
the period less its budget, the uncertainty and about 35 ps for the launching
clock.

.. list-table::
   :header-rows: 1

   * - port
     - budget outside
     - derated path inside at 0.833 ns
     - path
   * - ingest inputs
     - 425 ps
     - about 305 ps
     - pin to its first register
   * - ``rec_tready``
     - 470 ps
     - about 260 ps
     - pin to the registers it selects
   * - ``sk_ready``
     - 400 ps
     - about 330 ps
     - pin to the registers it selects
   * - records outputs
     - 470 ps
     - about 300 ps
     - clock to output and the path to the pin
   * - sketch outputs
     - 400 ps
     - about 370 ps
     - clock to output and the path to the pin
   * - register port
     - 2.0 ns
     - about 2.9 ns, as in release 1.x
     - on ``reg_clk``, which keeps its 5.0 ns period

As in release 1.x, every path between ``reg_clk`` and ``clk`` is bounded to
one ``clk`` period with clock latency ignored, which is now 833 ps. The ratio
of the clocks is 6.0, above the 2.3 that an access cut short by ``reg_rst_n``
needs (see Clocks and resets). The wires of ``rst_n`` and ``pm_sleep_req`` to
their synchronizers are also bounded to one ``clk`` period.

The partition's boundary keeps the split of release 1.x, for the reasons that
``constraints/bioko_de.sdc`` gives. The top's side has 60% of the period and
the partition's side 40% less the uncertainty.

.. list-table::
   :header-rows: 1

   * - side of a boundary path
     - release 1.x
     - release 2.0
   * - top (register and wire to the partition's pin, or pin through a clamp
       to a register)
     - 566 ps
     - 500 ps
   * - partition (pin to its entry register, or its output register to the
       pin)
     - 349 ps
     - 305 ps

Release 1.1's routed layouts, timed at 0.833 ns, fail by up to 120.6 ps. The
failing endpoints by class, before and after each step of closure, are in the
release 2.0 run record.

Ingest change
~~~~~~~~~~~~~

In release 1.1, ``in_tvalid`` selects the next value of 81 register bits and
drives the write enable of the queue's 128-bit stage data. That fanout tree is
the worst path of release 1.1 at 0.833 ns. The grade's RTL patch keeps
``in_tvalid`` off every register enable. The queue's stage data and
byte-enable registers load whenever ``in_tready`` is high, whether or not a
beat is offered. The other state registers of ingest keep their next value
for both outcomes of a cycle, no beat and a beat accepted, in two registers,
and the one-bit flag ``accepted`` selects between them in the next cycle.
``in_tvalid`` then reaches the next-state logic of exactly seven register
bits.

.. list-table::
   :header-rows: 1

   * - register bit
     - unit
   * - ``in_tready``
     - ``u_ingest``
   * - ``accepted``
     - ``u_ingest``
   * - ``wr_valid``
     - ``u_ingest``
   * - ``pair_valid``
     - ``u_ingest``
   * - ``ev_chunk``
     - ``u_ingest``
   * - ``ev_split``
     - ``u_ingest``
   * - ``stage_valid[0]``
     - ``u_ingest/u_queue``

``in_tready`` stays a register, and its value in every cycle is that of
release 1.1. Every control output of ingest, and every data output while its
valid is high, is the same as in release 1.1 in every cycle. A data output
whose valid is low can differ, since the stage registers now also load a beat
that is not accepted. The change was checked by the testbench at 0.833 ns and
by a random comparison in lockstep with release 1.1's ingest
(``tests/ingest_lockstep``), which ``make ci`` runs together with a faulted
copy that it must catch.

Clock tree
~~~~~~~~~~

The grade keeps the clock structure of release 1.x (see Budgets, Clock tree).
The top's tree runs from the ``clk`` port at the south-west corner up the west
strip and across the north band. The partition's clock pin is on its west
edge above the macro row (see Pins), and the partition's clock gate stands
3 um west of that pin and drives it with no tree buffer between. Insertion
delay is at most 350 ps and skew at most 80 ps, measured flat across both
levels, with 100 ps planned from the ``clk`` port to the partition's clock
pin and 220 ps inside the partition. The top's registers are balanced to the
partition's mean arrival.

Useful skew is not used. Every register of both levels is balanced to the
same arrival, so the flat skew limit and the port budgets, which count from
the mean arrival, hold as in release 1.x, and the grade's slack comes from
its data paths alone.

Implementation rules
~~~~~~~~~~~~~~~~~~~~

#. SLVT cells are used only on paths that need them, and stay within 28% of
   the cells of both levels together. Synthesis maps to RVT and LVT as in
   release 1.x, and timing repair in layout may also take SLVT. Faster cells
   make hold at FF harder, and the hold buffers count in area and in the SLVT
   share.
#. No pipeline stage is added. The sketch and pairing latencies are at their
   bounds of 10 and 7 cycles, and a change of cycle behaviour anywhere is an
   architecture change that is reviewed before it is made.
#. The outline, the partition's box (197.856 x 114.210 um at x = 34.560 um)
   and the top's pins are those of release 1.1, whose routed layout gives
   each pin's layer, shape and place. The partition's box decides which bumps
   carry VDD_DE and which supply pins the abstract carries. Macros and units
   inside may move.
#. Synthesis keeps release 1.x's mapping settings and constraints. The fixed
   outline holds up to 20,449 um2 of synthesized contents at 53%, against
   20,387 um2 at release 1.x's freeze, so a synthesis mapped for 0.833 ns has
   only about 62 um2 (0.3%) of room to grow.
#. Timing is repaired in layout, where any growth counts against the placed
   margin that the floorplan check holds. The ingest change removes enable
   logic and gives area back.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

The testbench of release 1.1 runs unchanged on the grade at 0.833 ns. Its
register-port reset sweeps end 26.3 ns after the request at that period,
before the transfer ends, so the grade has checks of its own.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - register-port reset sweeps (``tests/regport_reset``)
     - ``rst_n``, ``reg_rst_n`` and both, swept to 40 ns after the request at
       0.833 ns and 0.79 ns, on the RTL and the final netlists; a copy that
       resets the acknowledge synchronizer from the ``clk`` domain must fail
       at both periods
   * - drop-in check (``scripts/check_dropin.py``)
     - the top's outline, every signal pin where it meets the outline, the
       supply pins and the bump map, against release 1.1's abstract and bump
       map; wire ends inside the outline are counted and not held, since the
       grade routes anew inside; ``tests/dropin/test_bad_dropin.py`` shows it
       failing on faulted copies
   * - frozen table and goals of ``bioko_dce_1200``
     - ports, pins, pin order and outline against release 1.1's routed top,
       and the die's width and height

Release 2.1, spare groups
-------------------------

Release 2.1 is release 2.0 laid out again with groups of spare cells in both
levels, so that a later functional change can be made in the metal layers
alone. Its function, RTL, constraints and targets are release 2.0's, and it
is signed off against the grade's limits by the configurations
``bioko_dce_2_1`` and ``bioko_de_2_1``. It replaces release 2.0 in the chip
with no change at its boundary: the outline, the pins with their layers and
order, the ports, the bump map and the supply pins of the abstract are
release 2.0's, and the partition keeps its box. Everything inside both levels
is placed, clocked and routed anew. ``make GRADE=1200 SPARES=1`` builds it in
``build/grade_1200_spares``.

Port-budget reference
~~~~~~~~~~~~~~~~~~~~~

Every port budget of the top counts from one register's clock pin, the
reference: the register of the top whose clock arrival lies nearest the mean
arrival over the top's own registers, at every corner together. The
partition's registers are never part of that mean. Read at the top alone,
with the partition as its abstract (synthesis, layout, sign-off and the
hand-off's resolution), the sign-off helper's documented ``at_mean_arrival``
picks that register. Read flat with the partition, the constraints take the
register by name: the flat timing check first reads the top alone at the
same corner, with the partition's timing view, and passes the pin that
``at_mean_arrival`` picked there in ``bioko_reference_pins``. Without that
name the constraints stop with an error. Up to release 2.1 the flat reading
found the register through two internal procedures of the helper, which
can change without notice; from release 2.2 it uses documented commands
only, and release 2.1's flat figures are unchanged (+19.6 ps setup, +13.0 ps
hold, every session's reports byte-equal). The reason is that the chip
takes the budgets from the top alone: the hand-off SDC writes the reference
as a pin of the top (see the Bioko-DCE integration, section Port timing), and
a mean that took in the partition's registers, whose tree is a separate one
behind the partition's clock pin, would move the budgets by the difference
between the two trees (14.4 ps at SS in release 2.0). The mode constraints,
read at the top or flat, and the hand-off constraints therefore time the
ports against the same register. The partition's boundary budgets count in
the same way from the partition's own registers.

Spare groups
~~~~~~~~~~~~

Each level's core is divided into equal squares of about 20 um: 12 x 9
squares of 19.37 x 18.45 um at the top and 10 x 6 squares of 19.79 x
19.04 um in the partition. A square that holds free row sites of the level's
own standard-cell area gets one group, in the slot of its square nearest the
square's centre. A square whose rows are all taken by a macro, its 2 um halo
or, at the top, the partition's box and halo gets no group, and a group is
never moved into another square. Groups take sites of their own and never
share one. This gives 47 groups at the top, in the west strip and the north
band, and 36 in the partition, 20 in the band above the banks and 16 in the
four bank channels. With a group's box no more than a square apart, every
row site of a level lies within 17.2 um (Manhattan) of a group.

A group holds 17 cells. The mix follows the cells that release 2.0's final
netlists use most, so that a small change of logic finds its gates nearby.

.. list-table::
   :header-rows: 1

   * - cells
     - role in a change
     - release 2.0's count, both levels
   * - ``TIELOx1``, ``TIEHIx1``
     - hold every spare input, and give a constant to a change
     - 43 and 100
   * - ``INVx1``, ``INVx2``
     - inverters of two strengths
     - 9,335 and 742
   * - ``BUFx2``, ``BUFx4``
     - buffers of two strengths
     - 9,340 and 1,350
   * - ``NAND2x1``, ``NOR2x1``
     - two-input gates
     - 598 and 779
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - and-or and or-and gates of three and four inputs
     - 301, 431, 111 and 787
   * - ``XOR2x2``
     - comparison and parity
     - 158 (and 136 ``XNOR2x2``)
   * - ``AO22x1``
     - two-way select
     - 802
   * - ``SDFHx1``
     - scan flop, the design's register
     - 11,337
   * - ``DFFASRHQNx1`` with an ``AO22x1`` scan multiplexer
     - register with asynchronous reset, scanned as the design's are
     - 569

All spare cells are RVT. The gates of a group stand in two rows, about
4.32 um wide: the ties and gates on the first, and ``XOR2x2``, ``AO22x1``,
the two flops and the scan multiplexer on the second. Where no two-row slot
fits in a square (the 4 um gaps between the top's index memories), the same
cells stand in four rows of at most 2.43 um.

Every spare gate input is on one of its group's ties: those of ``NAND2x1``,
``AOI21x1``, ``AOI22x1`` and ``AO22x1`` on the high tie, the rest on the low
tie, so that no tie drives more than 17 pins. Spare gate outputs are open.
The scan flop has D on the low tie, its scan enable on ``scan_en`` and its
clock on the level's ``clk`` net. The reset flop has SETN and RESETN on the
high tie and its clock on ``clk``, and its multiplexer takes the low tie as
data, ``scan_en`` and the inverted ``scan_en`` as selects. The flow's stitch
puts both flops into the chains of their domain's clock like any other, and
the tree builder takes their clock pins as sinks. A metal-only change that
uses a spare flop therefore keeps the chains and the tree's sinks as they are.

Names are ``spare_g<column>_<row>_<cell>``, such as ``spare_g06_06_nand2``,
with the tie nets ``spare_g06_06_low`` and ``spare_g06_06_high`` and the
reset flop's multiplexer ``spare_g06_06_rsff__scan_mux``. The top's groups
are on VDD in the always-on area, the partition's on VDD_DE.

The groups are made in the floorplan stage, after scan insertion and the
grid, and are placed fixed. Gates, ties and the tie nets are kept from repair
from their creation. The flops and the multiplexer are not, since the stitch
reconnects their scan inputs and the tree builder their clocks, and the
spare check follows them instead. The floorplan stage writes the spare list
(``spares.tsv`` in each level's build folder).

Layout settings of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three settings of release 2.1's layout answer faults that its first layouts
showed. All are off for releases 1.x and 2.0.

.. list-table::
   :header-rows: 1

   * - setting
     - what it does
     - fault it answers
   * - M3 keep-out at the top
     - M3 is kept out of the 0.108 um band inside the partition's west edge
       while the top is routed, so that the top reaches the partition's west
       pins in M4 from outside
     - the top's router dropped a V3 into two partition pins 18 nm inside
       the edge, abutting the partition's own via on each (V3 cut spacing)
   * - channel straps in the partition
     - an extra M5 strap pair just inside the east end of each bank channel
     - a BUFx24 leaf of the tree at a channel's east end, 1.7 um past the
       last strap, dropped VSS by 2.95 mV (0.42% against 0.4%)
   * - setup margin of the top's routed repair
     - the repair after detailed routing runs, and aims, at 15 ps of setup
       slack, where it ran only below 0
     - the repair stopped at +0.7 ps on a sketch path that launches 47 ps
       late, which left sign-off at +9.1 ps and flat timing at +0.7 ps

Checks of release 2.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - spare check (``scripts/check_spares.py``)
     - on each level's DEF and netlist after the tree and at the end: the
       group count, spares by cell, their share of the level's cells (at
       least 1%), the largest distance from a placed cell to its nearest
       group (at most 20 um), and every spare against the list: present,
       in place and fixed, the same cell, each input on its group's ties,
       no gate output connected, flops on the domain's clock and in a chain,
       and inside its own domain's area; ``tests/spares/test_bad_spares.py``
       shows it failing on a group removed, a gate input left floating, a
       gate output connected and a top spare inside the partition's box
   * - drop-in check
     - as for release 2.0, against release 2.0's abstract and bump map
   * - frozen tables
     - ``bioko_dce_2_1``: ports, pins, pin order and outline against release
       2.0's routed top; ``bioko_de_2_1``: ports and outline against release
       2.0's partition
   * - flat timing
     - three modes at three corners, on the mode constraints and on the
       hand-off constraints
   * - floorplan, scan, four-state runs, reset sweeps, clock tree, SLVT
     - as for release 2.0, on release 2.1's final layouts; the spare flops
       are counted in their chains

Release 2.2, the keep-error flag
--------------------------------

Release 2.2 adds one status bit, KEEP_ERROR (STATUS bit 4), to release 2.1
and changes nothing else. The bit is made in the metal layers of release
2.1's routed top alone, from its spare cells: the base layers, the
placement, the clock tree, the ports, pins and outline of release 2.1 stay as
they are, and the partition is release 2.1's, byte for byte. It is the
project's first metal-only change. It is signed off by the configuration
``bioko_dce_2_2`` with the grade's limits, and ``make GRADE=1200 SPARES=1
keep-error`` builds it in ``build/grade_1200_spares/keep_error``.

Function
~~~~~~~~

The bit's rule is given in the Bioko-DCE interface, sections Ingest and
Register port. In the RTL it is one register, ``keep_error`` in
``bioko_regport_regs``, reset by the register block's ``rst_n``, with the
next value ``keep_fault || (keep_error && !clear)``, and one input of the
STATUS read value. ``keep_fault`` is formed at the top from the ingest ports:
a transfer (``in_tvalid && in_tready``) with ``!in_tkeep[0] || (!in_tlast &&
!in_tkeep[15])``. The change to the RTL and the bench is a pair of patches
in ``eco/keep_error``, which make applies to a copy of release 2.1's sources.
Synthesis of that copy, with release 2.1's script and settings, gives the
reference netlist for equivalence. The files of release 2.1 stay as they
are.

The change in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

Two stages run on release 2.1's routed top. The plan stage
(``eco/keep_error/plan.tcl``) finds the spares and nets and writes every new
connection to ``plan.tsv``. The change stage (``eco/keep_error/eco.tcl``)
makes those connections and routes the changed nets. No cell is added,
removed, moved or resized.

The plan takes the ingest's nets by query. ``in_tkeep[0]`` is the port's net,
which had no load. ``in_tkeep[15]`` and ``in_tlast`` are taken after their
port buffers. The transfer is the output of the ingest's own AND of the
buffered ``in_tvalid`` and the net that drives the ``in_tready`` port's
buffer. Four nets of the register block are taken by their synthesis names in
release 2.1's netlist, and the plan checks each one's driving cell:

* ``u_regport/u_regs/_0329_``, the clear strobe (a CLEAR performed), driven by
  an inverter,
* ``u_regport/u_regs/_0132_``, low only for addresses 0 to 3,
* ``u_regport/u_regs/_0135_``, low only for addresses 3, 7, 11 and 15,
* ``u_regport/u_regs/_0168_``, input B of the ``NAND2x1`` whose output is the
  read value of bit 4, at pin A1 of the ``AO32x1`` that loads
  ``done_rdata[4]`` on a read.

The flag joins the read value at that NAND's input and not at its output,
because the output net has wire on M6, which the change must keep. The
term at B is replaced by ``b && !(address 3 && flag)``, so that the NAND
gives the old read value or address 3 and the flag.

Equivalence with the patched RTL proves that each of them does what its
name here says. Each group of gates is the spare group with the least summed
distance to its nets' drivers: ``g00_06`` by the ingest pins (its gates at
y = 119.6 um) and ``g00_02`` by the register block (y = 45.9 um), 73.7 um
apart.

The flag's flop is chosen before any wire is drawn, from the clock arrivals
of release 2.1's tree. The plan stage extracts the routed top and compares
the clock arrival of each spare reset flop within 40 um of the ingest group
with the mean arrival over the top's registers, from which the port budgets
count. It takes the nearest flop within 10 ps of the mean at both corners,
else the one nearest the mean. The candidates (``arrivals.tsv``):

.. list-table::
   :header-rows: 1

   * - flop
     - distance from the ingest group
     - arrival at SS, from the mean
     - arrival at FF, from the mean
   * - ``spare_g00_06_rsff``
     - 0 um
     - 302.8 ps, +4.4 ps
     - 192.8 ps, +2.2 ps
   * - ``spare_g00_07_rsff``, ``spare_g00_05_rsff``
     - 18.4 um
     - +3.5 and +4.7 ps
     - +1.5 and +3.3 ps
   * - ``spare_g01_06_rsff``
     - 19.3 um
     - +5.1 ps
     - +2.5 ps
   * - five more, 37 to 38 um away
     - 37.0 to 38.0 um
     - +1.9 to +6.1 ps
     - 0.0 to +3.9 ps

The mean is 298.3 ps at SS and 190.7 ps at FF. ``spare_g00_06_rsff`` is taken:
it arrives 4.4 ps after the mean at SS, which adds to the input paths' setup
budget, and 2.2 ps after it at FF, which takes as much from their hold
margin.

The gates of the change:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
     - output
   * - ``spare_g00_06_buf2``
     - port buffer of ``in_tkeep[0]``
     - ``in_tkeep[0]``
     - ``keep_error_keep0_port``
   * - ``spare_g00_06_buf4``
     - hold delay of ``in_tkeep[0]``
     - ``keep_error_keep0_port``
     - ``keep_error_keep0``
   * - ``spare_g00_06_oai21``
     - fault, ``!in_tkeep[0] | !in_tlast & !in_tkeep[15]``
     - buffered ``in_tlast`` (A1), buffered ``in_tkeep[15]`` (A2),
       ``keep_error_keep0`` (B)
     - ``keep_error_fault``
   * - ``spare_g00_06_nor2``
     - hold term, flag and not clear
     - the flop's QN, ``keep_error_clear``
     - ``keep_error_hold``
   * - ``spare_g00_06_ao22``
     - next value, transfer and fault, or hold
     - transfer, ``keep_error_fault``, ``keep_error_hold``, the high tie
     - ``keep_error_next``
   * - ``spare_g00_06_rsff__scan_mux``
     - the flop's scan multiplexer, functional input
     - ``keep_error_next`` (A1); scan inputs unchanged
     - the flop's D, unchanged
   * - ``spare_g00_06_rsff``
     - the flag, reset by ``core_rst_n``
     - RESETN on the leaf of ``core_rst_n``'s buffer tree nearest the flop
       among those with no wire on M6 and above; SETN on the high tie, clock
       and chain unchanged
     - QN (the inverted flag), unchanged net
   * - ``spare_g00_06_inv2``
     - the flag toward the register block
     - the flop's QN
     - ``keep_error_flag``
   * - ``spare_g00_02_buf4``
     - the clear strobe toward the ingest group
     - ``u_regport/u_regs/_0329_``
     - ``keep_error_clear``
   * - ``spare_g00_02_nor2``
     - address 3
     - ``u_regport/u_regs/_0132_``, ``u_regport/u_regs/_0135_``
     - ``keep_error_address``
   * - ``spare_g00_02_inv1``
     - read term, inverted
     - ``u_regport/u_regs/_0168_``
     - ``keep_error_term``
   * - ``spare_g00_02_aoi21``
     - read term unless address 3 and flag
     - ``keep_error_address`` (A1), ``keep_error_flag`` (A2),
       ``keep_error_term`` (B)
     - ``keep_error_read``, into pin B of ``u_regport/u_regs/_0893_``

That is ten gates and one flop with its multiplexer from two groups. The
flop's reset is ``core_rst_n``, the reset of the register block's own flops
after the scan-mode bypass, and never the synchronizer's output, which
carries scan data in shift. In shift, ``core_rst_n`` follows the ``rst_n``
port, which is held high, so the flag shifts like any other flop, in its own
place in its chain. The flop keeps its spare name. The flop and all gates
are RVT, as every spare is.

Every net whose connections change:

.. list-table::
   :header-rows: 1

   * - net
     - gains
     - loses
   * - ``in_tkeep[0]``
     - ``spare_g00_06_buf2/A`` (its first load)
     -
   * - buffered ``in_tkeep[15]`` (``net4265``)
     - ``spare_g00_06_oai21/A2``
     -
   * - buffered ``in_tlast`` (``net4275``)
     - ``spare_g00_06_oai21/A1``
     -
   * - transfer (``u_ingest/_0097_``)
     - ``spare_g00_06_ao22/A1``
     -
   * - the flop's QN (``spare_g00_06_rsff__scan_q``)
     - ``spare_g00_06_nor2/A``, ``spare_g00_06_inv2/A``
     -
   * - ``core_rst_n`` leaf (``net3089``)
     - ``spare_g00_06_rsff/RESETN``
     -
   * - ``u_regport/u_regs/_0329_``
     - ``spare_g00_02_buf4/A``
     -
   * - ``u_regport/u_regs/_0132_``
     - ``spare_g00_02_nor2/A``
     -
   * - ``u_regport/u_regs/_0135_``
     - ``spare_g00_02_nor2/B``
     -
   * - ``u_regport/u_regs/_0168_``
     - ``spare_g00_02_inv1/A``
     - ``u_regport/u_regs/_0893_/B``
   * - ``keep_error_keep0_port``, ``keep_error_keep0``, ``keep_error_fault``,
       ``keep_error_hold``, ``keep_error_next``, ``keep_error_flag``,
       ``keep_error_clear``, ``keep_error_address``, ``keep_error_term``,
       ``keep_error_read``
     - new nets, each from the output named above to its loads
     -
   * - ``spare_g00_06_low``
     - 
     - the inputs of ``buf2``, ``buf4``, ``oai21``, ``nor2`` and ``inv2``, and
       the multiplexer's A1
   * - ``spare_g00_06_high``
     -
     - A1, A2 and B1 of ``ao22``, and the flop's RESETN
   * - ``spare_g00_02_low``
     -
     - the inputs of ``buf4``, ``nor2`` and ``inv1``
   * - ``spare_g00_02_high``
     -
     - the inputs of ``aoi21``

That is 24 nets. The plan writes the same list, pin by pin, in ``plan.tsv``,
and the spare check reads it. The group's ties stay and drive their
remaining spares.

Routing
~~~~~~~

Only the changed nets are routed. Every other net's wires are marked fixed
while the router runs, since it otherwise moves sound wires to make way: in
the first try it moved 260 other nets, some of them on M6 and M7. The changed
nets are routed in two passes. In the first, the 22 changed nets that have
no wire on M6 and above in release 2.1 are routed on M2 to M5 at three times
the layers' spacing. In the second, the two that do (the buffered
``in_tkeep[15]`` and the flop's QN) take their new branches at the plain
spacing, up to M7, and their wires on M6 and M7 come back exactly as they
were. The wider spacing keeps the new wires' coupling off the nets that they
pass: with the plain spacing a chunker path 352 ps from its limit moved by
4.9 ps, and three more by over 2 ps. The reset leaf is chosen among those
without upper wire for the same reason. No wire or via on M6 to M9
changes, and the cell pins are reached on M1, so the change touches the
masks of M1 to M5 and V1 to V4 alone.

Budgets of the change
~~~~~~~~~~~~~~~~~~~~~

The input path from ``in_tkeep[0]``, ``in_tkeep[15]`` or ``in_tlast`` runs
through the fault term, the next value and the scan multiplexer to the flag's
D, three gates and the multiplexer, and ``in_tkeep[0]`` adds its two
buffers. Its budget is that of every ingest input, about 305 ps of derated
path at SS, and the flag's clock arrives 4.4 ps after the mean, which adds
as much. Hold at FF takes the same 2.2 ps the other way and is met with the
second buffer on ``in_tkeep[0]``. The flag's own paths, to ``done_rdata[4]``
and from the clear strobe, are register to register in the always-on area
and cross the 73.7 um between the groups once, through the flag's inverter
and the clear's buffer. Power, IR drop and utilization move by nothing
measurable, since the cells were already placed and leaking.

Checks of release 2.2
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``bioko_dce_2_2`` sign-off
     - the grade's limits on the change's top with release 2.1's partition,
       the 2.2 bench, the patched RTL synthesized as ``files.synth``; the
       frozen table against release 2.1's routed top (base layers,
       placement, clock tree, ports, pins, pin order, outline, and M6 to M9
       with their vias); goals of 0 cells added, removed, moved and resized
       and at most 48 nets routed again, twice the 24 changed nets
   * - bench (``eco/keep_error/bench.patch``)
     - written from the Bioko-DCE interface: each fault kind on a first,
       middle and last beat, beats that must not set the bit, a CLEAR alone
       and at the edge of a flagged beat, a STATUS read at the edge of a
       set, each reset alone and an access or a flagged beat in the first
       cycle after it, and flagged beats with VDD_DE off; bit 4 of every
       STATUS read against the model
   * - spare check with the plan (``check-spares-2.2``)
     - each used spare on exactly the nets of ``plan.tsv`` and on release
       2.1's rules at every other pin, every other spare on release 2.1's
       rules, the coverage of the groups left; its fault test adds a spare
       rewired that the plan does not name
   * - endpoint comparison (``check-keep-error-slacks``)
     - setup at SS and hold at FF of every endpoint against release 2.1's,
       in the change stage's extraction; an endpoint that no changed net
       reaches keeps its slack within 2 ps; its fault test shifts one such
       endpoint by 3 ps
   * - flat timing
     - three modes at three corners on the mode and the hand-off
       constraints; the worst setup and hold path from each ingest input of
       the change is written out with ``FLAT_REPORT_FROM``
   * - scan, four-state runs, reset sweeps, clock tree, SLVT, floorplan
     - as for release 2.1, on the change's final netlist and layout with
       release 2.1's partition; the flag shifts in its chain
   * - drop-in check
     - against release 2.1's abstract and bump map

A weakness of the spare plan showed in this change: the top has no spare
flop on ``reg_clk``, so a change on the register port's host side, such as a
new bit held in ``reg_clk``'s domain, needs new base layers. Release 2.2
needed none, since its flag lives in the ``clk`` domain and reaches the host
through ``done_rdata`` like every other read.

Release 2.3, power recovery in the grade
----------------------------------------

Release 2.3 is release 2.2's function, KEEP_ERROR included, laid out again
with new base layers in both levels to draw less power. It is a drop-in for
release 2.2: the outline, pins, pin order, bump map, supply pins and every
port budget are release 2.2's, and so is every cycle at the ports. The RTL is
release 2.2's with the patch of ``power_2_3`` applied to a copy, so that
``rtl/`` and every earlier release rebuild unchanged. It is signed off by the
configurations ``bioko_de_2_3`` and ``bioko_dce_2_3`` with the grade's
limits, and ``make GRADE=1200 SPARES=1 POWER=1 final`` builds it in
``build/grade_1200_spares_power``.

Power of release 2.2
~~~~~~~~~~~~~~~~~~~~

Sign-off's power figure is taken at TT over the bench's busy window of the
workload, 506 cycles (421.5 ns) in which compare extends an identical 8 KB
pair every cycle while the next chunks stream in. Release 2.2 draws
129.9 mW there with the partition (run 35). Sign-off adds the locked SRAM
budgets to each macro whatever its activity: 45.6 mW for the eight buffer
banks, 4.6 mW for the bucket tables and 1.2 mW for the descriptor table,
51.4 mW in all. The other 78.5 mW are the instance power of both levels, and
that is what release 2.3 reduces. ``scripts/power_breakdown.py`` splits it
from the two levels' sign-off reports (``power/instances.tsv``,
``report.json`` and the window's activity).

.. list-table:: Release 2.2 by unit, mW (run 35)
   :header-rows: 1

   * - unit
     - SRAM macros
     - gated flops
     - ungated flops
     - clock gates
     - clock tree
     - other logic
     - total
   * - ``u_de/u_banks``
     - 27.02
     - 1.52
     - 0.02
     - 0.09
     - 0.18
     - 0.91
     - 29.74
   * - ``u_index``
     - 10.08
     - 0
     - 0.96
     - 0
     - 0.07
     - 0.02
     - 11.13
   * - ``u_chunker``
     - 0
     - 0
     - 3.49
     - 0
     - 0
     - 7.45
     - 10.94
   * - ``u_sketch``
     - 0
     - 0
     - 6.12
     - 0
     - 0
     - 4.80
     - 10.93
   * - clock trees of both levels
     -
     -
     -
     -
     - 7.22
     -
     - 7.22
   * - the rest
     - 0
     - 0.06
     - 2.19
     - 0.16
     - 0
     - 6.12
     - 8.54
   * - all
     - 37.10
     - 1.59
     - 12.78
     - 0.25
     - 7.47
     - 19.31
     - 78.49

Figures are rounded to 0.01 mW, so a column may not add exactly.

The SRAMs' own Liberty power is almost all clock pin: each macro's timing
view charges 1.345 pJ for each clock edge, 3.23 mW a macro at 0.833 ns,
whether the macro is accessed or not, and every SRAM clock hangs ungated on
the register tree. That is 35.5 mW for the eleven macros, the largest single
part of the 78.5 mW. In the window four banks are read in every cycle, the
other side's reference banks are written in a quarter of the cycles each,
its target banks are idle, and the index tables are accessed in 3% of the
cycles or less.

.. list-table:: SRAM access in the window (run 35)
   :header-rows: 1

   * - SRAM
     - cycles accessed
     - clock pin (mW)
     - clock pin in idle cycles (mW)
   * - ``u_ref_even0``, ``u_ref_odd0``, ``u_tgt_even0``, ``u_tgt_odd0``
     - 506 each
     - 3.23 each
     - 0
   * - ``u_ref_even1``, ``u_ref_odd1``
     - 126 and 127
     - 3.23 each
     - 2.43 and 2.42
   * - ``u_tgt_even1``, ``u_tgt_odd1``
     - 0
     - 3.23 each
     - 3.23 each
   * - ``u_bucket0``, ``u_bucket1``
     - 16 each
     - 3.23 each
     - 3.13 each
   * - ``u_descriptor``
     - 8
     - 3.23
     - 3.18
   * - all eleven
     -
     - 35.52
     - 20.74

Synthesis gates every enable of 16 bits or more (408 gates in the
partition), and those banks draw only 1.59 mW: the largest of them, the
compare windows, load in every cycle of the window, and the emitter's and
record stage's banks in none. The 7,142 flops without a gate draw 12.78 mW,
10.0 mW of it at their clock pins, almost all in the chunker and sketch
pipelines, which load in every cycle and have no enable to gate.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - measure
     - expected saving
     - synthesized area
     - kept
   * - a clock gate ahead of each SRAM, open only in cycles that access it
     - 20.7 mW of clock pins, less the gates' own clock power
     - 11 ICGx3, 3.2 um2
     - yes
   * - cells sized down and moved to a higher threshold after routed
       repair, where slack allows
     - about 0.4 mW on release 2.1's layouts (leakage at TT is 1.5 mW)
     - none
     - yes
   * - clock enables on the ungated pipeline banks of the chunker and sketch
     - about half of their 7.1 mW of clock pins, since a beat is taken in
       half the window's cycles; those registers load in every cycle and
       hold no enable, so each stage needs one added
     - about 315 gates of 16 flops, 83 um2, and enable logic on every
       stage
     - no: more than the 35 um2 of room (review finding W3), and a
       change of the pipelines' cycle behaviour
   * - wide buses held when unused (compare's read path, gear table
       outputs, record packing)
     - none in the window, where these buses switch in every cycle
     - enables on 512 bits or more
     - no

The SRAM gates are the measure: they remove 20.7 mW of the 15.7 mW that
the target asks, with eleven cells. The recovery stage is kept for what
it gives at no area, and the rest are dropped.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``bioko_sram_256x128``, ``bioko_sram_128x64``,
``bioko_sram_64x28``) holds a ``bioko_clock_gate_sram``, an ICGx3, between
its ``clk`` and the macro's clock pin. The gate's enable is the macro's own
access decode: for a buffer bank its ``ce`` (a write of the ingest side, a
compare read of its side, or a literal read), formed from registers in one
or two gates; for the bucket tables ``bucket_ce``, a decode of the sketch
unit's result register and the filing engine's state. The descriptor table
is the exception. Its ``ce`` holds the bucket read's hit, which arrives too
late in the cycle for a gate, so its gate opens on every stage-2 lookup or
filing, of which its accesses are a subset. The macro keeps its ``ce``, so
a gate that opens in a cycle without an access changes nothing, and the
test enable is ``scan_en``, which runs every SRAM clock in shift as in
release 2.2.

Before the tree is built the gate's clock pin is taken off, as the macro's
clock pin was in release 2.2, and after it the gate is placed above the
macro's keep-out in line with its clock pin, where release 2.2 put the
macro's BUFx12f. An ICGx3 takes about 80 ps from CLK to GCLK at SS, two
buffer levels more than a leaf buffer, so the gate is fed from the tree
net two levels above the nearest register leaf. Fed at the leaf's own
level, the partition's macros were clocked 57 ps after its registers, the
partition's timing view gave a clock path 39 ps longer, and the top's tree
was balanced 23 ps later, up to 359 ps of insertion.

Power recovery
~~~~~~~~~~~~~~

``flow/common/recover.tcl`` runs in both levels' route stages after routed
repair, with ``POWER_RECOVERY=1``. It first sizes cells down by the
resizer's power recovery, with the incremental reroute of the routed repair,
in a trial that is taken back, wires and all, if the new extraction breaks a
margin or leaves a router marker. It then moves cells to a higher threshold,
SLVT to LVT or RVT and LVT to RVT, which keeps footprint and wires, in groups
with the most slack first; a group that breaks a margin is taken back and
tried in halves. Clock tree cells keep their threshold, so the partition's
timing views keep their latencies. The margins are the routed repair's:
15 ps of setup at SS and 5 ps of hold at FF, or the slack that repair left
where that was less. The stage writes its counts to ``final.recover.tsv``.
Given an activity file (``POWER_ACTIVITY_bioko_de``,
``POWER_ACTIVITY_bioko_dce``) it also reports power at TT before and after;
the releases' builds give none, since the window's activity is a product of
sign-off.

Spare flops on reg_clk
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's spare plan is kept in both levels. At the top, the groups
nearest the register port's pins, up to four within 30 um, each get one more
spare reset flop, a DFFASRHQNx1 with its scan multiplexer, clocked by
``reg_clk`` and chained in ``reg_clk``'s scan chain. Its reset is the host's
own reset after the scan-mode bypass, since any use on the host side needs
it; its set is on the group's high tie. The spare list has a ``clock``
column, and the spare check holds these flops to the spare rules with their
own clock, reset and chain, and reports their count and the largest distance
from a ``reg_clk`` register to the nearest of them.

Power of release 2.3
~~~~~~~~~~~~~~~~~~~~

The same breakdown of release 2.3's sign-off runs (run 37), beside release
2.2's and the figures that the measures gave reason to expect. The window is
the same 506 cycles (421.5 ns), since the ports see the same cycles.

.. list-table:: Power beyond the locked budgets, mW
   :header-rows: 1

   * - part
     - release 2.2 (run 35)
     - expected
     - release 2.3 (run 37)
   * - SRAM clock pins
     - 35.52
     - 14.78
     - 14.79
   * - rest of the SRAMs' Liberty power
     - 1.58
     - 1.58
     - 1.57
   * - flops behind a clock gate
     - 1.59
     - 1.59
     - 1.70
   * - flops without one
     - 12.78
     - 12.78
     - 13.01
   * - clock gates
     - 0.25
     - 0.55
     - 0.33
   * - clock trees
     - 7.47
     - 7.47
     - 7.12
   * - other logic
     - 19.31
     - 18.9
     - 18.35
   * - all
     - 78.49
     - 57.7
     - 56.88
   * - power_mw with the budgets
     - 129.89
     - 109.1
     - 108.28
   * - the partition's own power_mw
     - 80.69
     -
     - 69.13

.. list-table:: Sign-off's groups of each level, mW
   :header-rows: 1

   * - group
     - top 2.2 (run 35)
     - top 2.3 (run 37)
     - partition 2.1 and 2.2 (run 35)
     - partition 2.3 (run 37)
   * - internal
     - 28.43
     - 18.69
     - 29.76
     - 18.28
   * - switching
     - 14.52
     - 14.24
     - 4.27
     - 4.21
   * - leakage
     - 0.45
     - 0.42
     - 1.05
     - 1.04
   * - clock
     - 5.02
     - 4.95
     - 2.70
     - 2.51
   * - sequential
     - 11.97
     - 12.20
     - 2.39
     - 2.50
   * - combinational
     - 16.33
     - 15.55
     - 2.98
     - 2.80
   * - macro, with the budgets
     - 96.57
     - 75.57
     - 72.62
     - 61.32
   * - power_mw
     - 129.89
     - 108.28
     - 80.69
     - 69.13

The top's macro group holds the partition once, at its own run's power_mw,
beside the top's SRAMs and their budgets.

The SRAM gates took 20.73 mW off the clock pins, as the access duties
predicted, for 0.08 mW of their own, where about 0.03 mW a gate had been
allowed. The gated target banks of the idle side
draw only their leakage, the index tables 0.1 mW or less, and the four banks
read in every cycle draw what they drew before. The recovery stage and the
new layouts took about 1 mW off the other logic. The flops' figures moved by
0.3 mW with the new placement, and the count of flops behind a gate by 108,
since the breakdown counts a flop as gated only where clock buffers alone
lie between it and its gate.

Checks of release 2.3
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``bioko_de_2_3`` and ``bioko_dce_2_3`` sign-off
     - the grade's limits on both levels; the locked bench of 2.2 and its
       power window; frozen tables of ports and outline against release
       2.1's partition, and of ports, pins, pin order and outline against
       release 2.2's routed top; the power goal of 114.2 mW; release 2.2's
       two bench faults on 2.3's copy
   * - lockstep against 2.2 (``sim-lockstep-2.3``)
     - every output port of both releases' RTL, compared in every cycle of
       its clock, under the bench's traffic, random traffic and
       back-pressure, each reset alone and both together mid-traffic, sleep
       and wake with VDD_DE off, and register accesses with CLEAR; two
       faulted copies (one gate on the other side's enable, the
       descriptor's gate without its filing term) must differ
   * - tests of release 2.2's flag
     - ``sim-keep-error-lockstep``: release 2.2 against 2.1 under flagged
       beats on every output port, STATUS bit 4 masked in STATUS reads
       alone; ``sim-keep-error-clear-reset``: a CLEAR cut by ``reg_rst_n``
       in each cycle of its transfer, on 2.2 and 2.3; each with its faults
   * - spare check
     - release 2.1's rules on both levels after the tree and at the end,
       the ``reg_clk`` flops on their clock, reset and chain, and their
       coverage; its fault test adds six ``reg_clk`` faults
   * - drop-in check
     - against release 2.2's abstract and bump map, with its fault run
   * - flat timing, clock tree, SLVT, floorplan, scan, four-state runs,
       reset sweeps, mutant tests
     - as for release 2.1, on release 2.3's final layouts and netlists and
       its RTL copy

Release 3.0, the square outline
-------------------------------

Release 3.0 is release 2.3's function in a square outline of 196.56 x
196.29 um, for a square slot in the chip. Its function, clocks, modes, port
budgets, supplies and power intent are release 2.3's, KEEP_ERROR, the SRAM
clock gates, the spare plan and the recovery stage included, and so is every
cycle at the ports. The outline changes, and with it the floorplans of both
levels, the pins, the bump map, the power grid and the clock trees. It is
not a drop-in for release 2.3, and the chip takes a new abstract, bump map and
hand-off views (Bioko-DCE integration, section Release notes from 2.3 to
3.0). The RTL and bench are release 2.3's, copied unchanged into a build
folder of their own, so that ``rtl/`` and the sources of releases 1.0 to
2.3 stay as they were. ``make GRADE=1200 SPARES=1 POWER=1 OUTLINE=square final`` builds it in
``build/grade_1200_spares_power_square``. Its sign-off configurations are
``bioko_de_3_0``, with the grade's partition limits, and ``bioko_dce_3_0``,
with the grade's top limits, the square outline's die goals and release
2.3's power goal.

Outline
~~~~~~~

The outline follows the rule of release 1.x with an aspect of 1.0.
Release 2.3's synthesized contents are 20,410 um2, of which 2,726.8 um2
are partition cells, 11,235.8 um2 buffer banks, 5,637.4 um2 top cells and
810.1 um2 index SRAMs. At 53% they need 20,410 / 0.53 = 38,509 um2, a square of
196.24 um, which rounds up to 196.56 um (455 steps of the 0.432 um width
grid). A height of 728 rows of 0.27 um (196.56 um) would make the die
38,636 um2, over the grade's die-area limit of 38,600 um2, and the next
width down, 196.128 um, gives only 38,466 um2. The height is therefore one
row less, 727 rows or 196.29 um. The die is 196.56 x 196.29 um
(38,583 um2, aspect 1.0014), and the contents fill 52.9% of it.

The Makefile gives the flow the outline and the partition's box
(``OUTLINE_UM``), as for every release of the grade. The locked limits hold
the die's width and height within 1 nm and its area within 38,600 um2.

Partition box
~~~~~~~~~~~~~

The partition stands in the south-east corner at x = 68.256 um, y = 0, and
is 128.304 x 176.31 um. Release 2.3's row of four bank pairs is 197.76 um
wide with its halos, wider than the die, so the eight banks stand in two
rows of two pairs. Each pair is still the side-0 bank (mirrored MY, pins
east) and the side-1 bank (upright R0, pins west) of one word stream, facing
a 12 um channel where the side select sits. A pair with its halos takes
``2 x 16.72 + 12 + 2 x 2 = 49.44`` um, so the bank block is 98.88 um wide.

The height follows from the two rows. The lower row's origin is the 2 um
halo rounded up to the 0.048 um M4 pitch, 2.016 um, so that every bank pin
is on a track. The upper row's origin is ``2.016 + 84 + 2 x 2 = 90.016`` um,
rounded up to the pitch, 90.048 um. The rows stand 4.032 um apart, macro to
macro, and their halos meet. The upper row ends at 174.048 um, or
176.048 um with its halo, which rounds up to 653 rows, 176.31 um. That
leaves a north band of 196.29 - 176.31 = 19.98 um. A band of cells between
the rows does not fit. Release 2.3's 26 um band would make the partition
about 202 um tall, taller than the die, and any band of more than about
4 um pushes the north band below the records pins and the top row of bump
pads.

The width follows from the cells of both levels. The partition's
2,726.8 um2 of cells need 2,726.8 / 0.53 = 5,145 um2 beside the block, a
column of 29.18 um over the 176.31 um height, so the partition is at least
98.88 + 29.18 = 128.06 um wide. At about 150 um the top's own area
(38,583 - 150 x 176.31 = 12,137 um2) would be 53% full with its 6,447.5 um2
of cells and SRAMs, so the partition can be 128 to 150 um wide. The lower
end is taken, 128.304 um on the width grid, which gives the top's L the
most room. Its west strip is 68.256 um wide, and its cells and SRAMs fill
about 40% of its area. The partition's column is 128.304 - 98.88 =
29.424 um wide, which would hold its cells at 52.6% without the pair
channels.

The bank block stands against the partition's east and south edges, which
are the die's, and the column lies west of it, facing the top's west strip.
A column east of the block would put the partition's clock pin against a
macro and send the 216 ``wr_*``, ``pair_*`` and ``pr_*`` nets across 99 um
of macros.

.. list-table:: Buffer banks of release 3.0, in the partition's coordinates
   :header-rows: 1

   * - bank
     - row
     - orientation
     - origin (um)
   * - ``u_ref_even0``, ``u_ref_even1``
     - south
     - MY, R0
     - (31.424, 2.016), (60.144, 2.016)
   * - ``u_ref_odd0``, ``u_ref_odd1``
     - south
     - MY, R0
     - (80.864, 2.016), (109.584, 2.016)
   * - ``u_tgt_even0``, ``u_tgt_even1``
     - north
     - MY, R0
     - (31.424, 90.048), (60.144, 90.048)
   * - ``u_tgt_odd0``, ``u_tgt_odd1``
     - north
     - MY, R0
     - (80.864, 90.048), (109.584, 90.048)

Rows by stream
~~~~~~~~~~~~~~

Each row holds the even and the odd pair of one stream. The reference
pairs stand in the south row and the target pairs in the north row, even
pairs west.
The compare engine reads four banks in every cycle, one of each pair, into
its rotators, and each rotator then reads both of its banks from one row.
The target row is the north one, nearest the emitter's literal reads. The
choice was made by a placement trial of the partition (run 38), which
placed it with rows by stream and with rows by parity (even pairs south,
odd pairs north) and timed both at SS with ideal clocks and placement
parasitics, followed by a global route of the placement.

.. list-table:: Placement trial of the partition (run 38)
   :header-rows: 1

   * - figure
     - rows by stream (taken)
     - rows by parity
   * - worst setup slack
     - +53.4 ps (``u_compare``, ``copy_r``)
     - +38.1 ps (``u_compare``, ``fwd_room_r``)
   * - bank read to the window registers
     - +257.4 ps
     - +267.9 ps
   * - window registers through the rotators to compare
     - +81.2 ps
     - +121.7 ps
   * - emitter to the ``rec_*`` and ``side_done`` pins
     - +91.4 ps
     - +66.4 ps
   * - overflow of the first global route
     - 31,996 tracks on 10,948 edges
     - 46,870 tracks on 13,081 edges
   * - overflow at the last round reported
     - 8 tracks
     - 21 tracks

Rows by stream give the better worst path (by 15.3 ps), the better records
paths (by 25.0 ps) and 32% less overflow. Rows by parity give the read and
rotator paths more slack, but those keep at least +81.2 ps either way.
Release 2.3's partition has +16.4 ps at the same stage.

.. list-table:: Unit placement with rows by stream (run 38), median cell position in the partition
   :header-rows: 1

   * - unit
     - median (um)
     - where
   * - reference window registers
     - (54.6, 10.9)
     - the west reference pair's channel, by the banks' read pins, which lie
       in the lower 37 um of each macro
   * - target window registers
     - (104.7, 94.6)
     - the east target pair's channel, at the gap between the rows
   * - ``u_compare`` with the rotators
     - (56.1, 68.2), y = 21.5 to 90.6
     - the west pair channel and the column, between the reference row's
       read pins and the gap between the rows
   * - ``u_emit``
     - (53.1, 154.0), y = 107 to 173.5
     - the north part of the west target pair's channel, under the
       partition's ``rec_*`` pins
   * - ``u_queue``
     - (13.3, 80.9), x = 3.4 to 23.9
     - the column, beside the ``wr_*`` and ``pair_*`` pins

With rows by parity the window registers stood at (53.2, 39.3) and
(104.5, 48.5) um and the compare engine at (25.6, 111.1) um. The placer
draws the units to their places by their pins and macros.

Top floorplan
~~~~~~~~~~~~~

The always-on area is an L of the west strip, 68.256 um wide over the full
height, and the north band, 19.98 um tall over the full width. Ingest and
the chunker with its gear tables take the west strip, and the register
port, clock and reset entry and the power controller its south end. The
sketch unit lies under the sketch pins. Each records clamp stands at the
top beside its partition pin on the partition's north edge, as in release
1.0, and the clamped nets run east through the north band, buffered there
on VDD, to the records output slice by the east-edge pins. No always-on
net crosses the partition. No region is fenced at either level.

The index memories (21.6 um tall with a 2 um halo) do not fit in the north
band, so they stand in a column in the west strip beside the partition's
``pair_*`` and ``pr_*`` pins. Bucket table 0 is at the top and bucket
table 1 at the bottom, with the descriptor table between them, since its
read follows the bucket reads and it then feeds the pairing records. The
column is ``21.6 + 6 + 21.6 + 2 x 2 x 2 = 57.2`` um tall with the halos
between the memories. It is centred on the span of the ``pair_*`` and
``pr_*`` pins (122.1 to 158.0 um as placed in run 39) and kept below the
north band. Each memory's east edge is 2 + 8 um west of the partition's
edge, rounded down to the site, so 6 um of the channel between the two
halos is free for the wires into the partition's west pins. Every memory
is upright (R0), with its pins to the west, and its origin is on the M4
pitch.

.. list-table:: Index memories of release 3.0
   :header-rows: 1

   * - memory
     - cell
     - origin (um)
   * - ``u_index/u_bucket0``
     - ``fakeram7_128x64``
     - (41.526, 147.024)
   * - ``u_index/u_descriptor``
     - ``fakeram7_64x28``
     - (43.578, 136.992)
   * - ``u_index/u_bucket1``
     - ``fakeram7_128x64``
     - (41.526, 111.360)

Pins
~~~~

Pins are on M4 along the west and east edges and on M5 along the north and
south edges, at least 0.096 um apart at the top and 0.192 um apart in the
partition, as in release 2.3. Each group has a region on its edge, and the
pin placer chooses the places within it. The partition's north pins are
kept off its M5 straps.

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge, layer
     - region (um)
   * - ``clk``
     - west, M4
     - on the M4 track nearest y = 2
   * - ``reg_*``, ``rst_n``, ``pm_*``
     - west, M4
     - y = 3 to 40
   * - ``in_*``
     - west, M4
     - y = 70 to 193.29
   * - ``sk_*``
     - north, M5
     - x = 3 to 98.28 (half the width)
   * - ``rec_*``
     - east, M4
     - y = 178.31 to 195.29, in the north band
   * - ``scan_*``
     - south, M5
     - x = 0 to 68.256, west of the partition

The 147 records pins need about 14 um at 0.096 um. The sketch pins stand
over the west strip and the west part of the band, and the register port,
reset and power manager pins by the clock at the south-west corner. The
places within the regions are given in the Bioko-DCE integration, section
Floorplan and pins.

.. list-table:: Partition pins
   :header-rows: 1

   * - pins
     - edge, layer
     - region (um)
     - placed (um, run 39)
   * - ``clk``
     - west, M4
     - y = 89.004, between the bank rows
     - y = 89.004
   * - ``rst_n``, ``scan_*``, ``min_copy*``
     - west, M4
     - y = 20 to 85.004
     - y = 20.1 to 84.8
   * - ``wr_*``
     - west, M4
     - y = 93.004 to 122
     - y = 93.1 to 121.9
   * - ``pair_*``
     - west, M4
     - y = 122 to 140
     - y = 122.1 to 130.9
   * - ``pr_*``
     - west, M4
     - y = 140 to 174.31
     - y = 140.1 to 158.0
   * - ``rec_*``, ``side_done``
     - north, M5
     - x = 0 to 70
     - x = 38.2 to 69.9

That is 250 pins on the west edge, facing the top's west strip and its
column of index memories, and 149 on the north edge. The ``rec_*`` and
``side_done`` pins stand in the west half of the north edge, over the
emitter and the west target pair, so that the emitter's output flops and
the top's clamps are beside them. The clock pin lies between the rows,
1 um above the lower row's halo.

Bumps
~~~~~

Bumps stay on a 50 um pitch with 16 um pads. Power and ground alternate,
and a power bump over the partition carries VDD_DE, elsewhere VDD. With
release 2.3's offset of 25 um from the south-west corner, the top row of
pads (y = 167 to 183 um) and the second column (x = 67 to 83 um) would
straddle the partition's edges, and only the west column would lie wholly
over the always-on area, which would feed the top's VDD from two bumps
where release 2.3's has four.

The offset is therefore chosen with the floorplan, so that every pad lies
wholly over one domain:

* In y, the top row of pads must lie in the north band, so
  ``y0 + 150 - 8 >= 176.31`` and ``y0 + 150 + 8 <= 196.29``, and y0 lies
  between 34.31 and 38.29 um. It is 36.3 um, and the top row's pads span
  178.3 to 194.3 um.
* In x, the second column's pads must lie wholly over the partition,
  ``x0 + 50 - 8 >= 68.256``, and the east column's within the die,
  ``x0 + 150 + 8 <= 196.56``, so x0 lies between 26.256 and 38.56 um. It
  is 30.0 um, and the west column's pads (22 to 38 um) lie in the west
  strip.

The bumps then stand in four rows and four columns, at x = 30, 80, 130 and
180 um and y = 36.3, 86.3, 136.3 and 186.3 um. Seven sites lie over the
always-on area (the west column and the top row) and nine over the
partition, and the alternating assignment gives the top's VDD four bumps,
VDD_DE four and VSS eight.

.. list-table:: Bump map of release 3.0, north at the top
   :header-rows: 1

   * - row (y)
     - c0 (x = 30)
     - c1 (x = 80)
     - c2 (x = 130)
     - c3 (x = 180)
   * - r3 (186.3)
     - VSS
     - VDD
     - VSS
     - VDD
   * - r2 (136.3)
     - VDD
     - VSS
     - VDD_DE
     - VSS
   * - r1 (86.3)
     - VSS
     - VDD_DE
     - VSS
     - VDD_DE
   * - r0 (36.3)
     - VDD
     - VSS
     - VDD_DE
     - VSS

Each bump feeds the M9 straps of its net under its pad, at 415 points
(VDD 82, VDD_DE 117, VSS 216), which the flow writes from the top's
floorplan and sign-off reads from the committed copy,
``signoff/bioko_dce_3_0.sources.toml``. The build fails when the two
differ. The Bioko-DCE integration lists the bumps with their centres.

Power grid
~~~~~~~~~~

The grid of both levels is release 2.3's. The top has M1 and M2 rails,
M5 to M7 straps, and M8 and M9 straps of 2.0 um at a 6.0 um pitch. The
partition has M1 and M2 rails, M5 straps at 2.06 um, M6 and M7 straps at
5.4 um with its supply pins on M7, and a strap pair at the east end of
each bank channel. The partition's M5 straps move with the bank block.
Their offset is ``0.22 + fmod(29.424, 2.06) = 0.804`` um, so that a strap
pair stands just inside the west end of every channel, as in release 2.3.
The top bridges VSS across the partition's edges at 50 joints (run 39).
The IR limit is shared as before, 2.0% at the top and 0.4% in the
partition.

Clock tree
~~~~~~~~~~

The clock still enters at the south-west corner, and the partition's
clock pin is on its west edge between the bank rows, at (68.256, 89.004) um
in the top. The pin is 155 um (Manhattan) from the ``clk`` port, against
122 um in release 2.3, and the partition's farthest registers lie about
215 um beyond it, so the clock runs about 370 um from the port to the
partition's far corner. As in every release, flat insertion delay is at
most 350 ps and skew at most 80 ps at SS.

.. list-table:: Clock trees tried, arrival at SS
   :header-rows: 1

   * - trees
     - stage
     - partition's pin
     - partition's registers after its pin, min / mean / max (skew)
     - top's registers
     - run
   * - release 2.3's LVT buffers, ICGx1 as the partition's clock gate
     - routed
     - 156.9 ps
     - 217.1 / 231.8 / 263.5 ps (46.4 ps)
     - 333.4 to 355.9 ps
     - 38
   * - LVT, the tree builder's defaults
     - partition, after the tree
     -
     - 230.3 / 242.6 / 282.2 ps (51.9 ps)
     -
     - 38
   * - LVT, a skew target of 25 ps
     - partition, after the tree
     -
     - 254.8 / 264.2 / 283.7 ps (28.8 ps)
     -
     - 38
   * - LVT, a skew target of 25 ps and sink clusters of at most 20 um
     - partition, after the tree
     -
     - 235.0 / 251.5 / 277.0 ps (42.0 ps)
     -
     - 38
   * - SLVT buffers, ICGx5 as the partition's clock gate (taken)
     - routed
     - 98.8 ps
     - 165.7 / 182.2 / 199.1 ps (33.4 ps)
     - 242.0 to 257.3 ps (15.3 ps)
     - 39

With release 2.3's trees the partition's clock gate, an ICGx1, took 82 ps
with a 147 ps edge into the pin, and the partition's registers arrived
about 374 to 420 ps after the ``clk`` port. The top's own registers, at up
to 355.9 ps, also missed 350 ps. The tree builder's settings lowered the
partition's skew but not its latest sinks, so they are left at their
defaults.

Both levels' trees are therefore built of SLVT buffers (``BUFx12f``,
``BUFx16f`` and ``BUFx24`` in their SLVT flavours), and the top's
clock-tree script swaps the partition's clock gate for an
``ICGx5_ASAP7_75t_SL``, which still stands about 3 um west of the pin and
drives it with no tree buffer between. In run 39, routed, the partition's pin
arrived at 98.8 ps, its registers 165.7 to 199.1 ps after it and the top's
registers at 242.0 to 257.3 ps. Flat timing of both routed netlists in the
release run (run 41) measured the following clock arrivals at the
registers, with the partition's SRAM gates in the pair channels:

.. list-table::
   :header-rows: 1

   * - corner
     - top's registers (ps)
     - partition's registers (ps)
     - flat, min to max (ps)
     - flat skew (ps)
   * - SS
     - 247.9 to 269.3
     - 244.5 to 278.3
     - 244.5 to 278.3
     - 33.8
   * - TT
     - 195.5 to 210.1
     - 187.2 to 215.5
     - 187.2 to 215.5
     - 28.4
   * - FF
     - 162.3 to 182.4
     - 154.8 to 182.7
     - 154.8 to 182.7
     - 27.9

Release 2.3 reads 275.4 to 332.0 ps and 56.5 ps of skew at SS. The tree
buffers count in the SLVT share, which is 3.15% of both levels' cells.

Each SRAM's ICGx3 is fed two tree levels above the register leaf nearest
the macro's clock pin, as in release 2.3. Release 2.3 puts the gate just
above the macro's keep-out. In the square outline the halos of the two
rows meet and the upper row's halo reaches the partition's north edge, so
that place falls into a halo or outside the partition. Each gate stands
instead in its pair's channel, 2.5 um from the macro's pin edge and level
with its clock pin.

Power recovery
~~~~~~~~~~~~~~

The recovery stage is release 2.3's, with one change
(``RECOVERY_KEEP_PORT_PATHS``). The cells between a port and its
register keep their threshold in the swap passes, at every port but the
clocks, the resets, ``pm_sleep_req`` and the scan ports, at both levels. In
release 2.3, ``in_tready``'s path read +3.3 ps flat on the hand-off
constraints against the top's 15 ps floor, after swaps alone, because the
port budgets count from a reference register that differs between the
flow's constraints and the hand-off's. Sizing stays free, since with those
cells held the sizing pass stopped at the first path through one of them
and sized nothing.

In the release run (run 41) the partition held 1,450 cells and the top
2,383 on port paths. The partition's stage sized 789 cells down and 57 up
and moved 166 cells from SLVT to LVT, 236 from SLVT to RVT and 604 from LVT
to RVT, from 26.4 to 15.0 ps of setup slack. The top's sizing was taken
back, as in release 2.3, and it moved 196, 1,434 and 5,991 cells, from
15.5 to 15.0 ps. In run 39 the partition's sizing had been undone by the
repair itself (-2.6 ps of TNS), so the stage's outcome varies with small
changes of the routed layout. Flat setup on the hand-off constraints is
+15.0 ps at SS, where release 2.3 read +3.3 ps.

``make recovery-power-3.0``, run after ``make signoff-3.0``, measures the
stage's saving apart. It routes each level again from its global route
without the recovery stage and takes the power at TT of that layout and of
the release's, each with the activity of the level's sign-off run
(``scripts/level_power.tcl``; the SRAM budgets are not added). The stage is
not run again with the activity, since its sizing then chooses other cells
(1,101 sized down against 789 in run 40).

.. list-table::
   :header-rows: 1

   * - level, power at TT (mW)
     - internal
     - switching
     - leakage
     - total
   * - partition without recovery
     - 18.598
     - 4.567
     - 1.089
     - 24.254
   * - partition as released
     - 18.564
     - 4.556
     - 1.078
     - 24.198
   * - top without recovery
     - 19.207
     - 14.243
     - 0.444
     - 33.895
   * - top as released
     - 19.045
     - 14.206
     - 0.422
     - 33.672

The stage saves 0.28 mW of the 108.6 mW, 0.06 mW in the partition and
0.22 mW at the top.

Spare flops on reg_clk
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's spare plan is kept in both levels. The ``reg_clk`` spare flops
go to the four groups nearest the register port's pins within 40 um, where
release 2.3 had 30 um, because the square outline's grid of groups leaves
only two within 30 um. In run 39 they are in groups ``g00_00``,
``g00_01``, ``g00_02`` and ``g01_01``, and ``reg_clk``'s tree reaches its
79 sinks at 76 to 80 ps. In run 41 the spare check finds every ``reg_clk``
register within 15.7 um of one of them.

Checks of release 3.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``bioko_de_3_0`` and ``bioko_dce_3_0`` sign-off
     - the grade's limits on both levels; at the top, the die's width
       (196.56 um) and height (196.29 um) within 1 nm, its area at most
       38,600 um2 and power_mw at most 114.2 mW; the locked bench of 2.3
       and its power window; release 2.2's two bench faults on 3.0's copy;
       no frozen table, since nothing is held to release 2.3's layout
   * - sources (``check-source-3.0``)
     - the RTL and bench of the build folder against release 2.3's, file by
       file
   * - floorplan check with the square outline
     - the die's two sides and aspect; the partition in the south-east
       corner, 176.31 um tall and 128 to 150 um wide; reference pairs in
       the south row and target pairs halo to halo above them, both rows
       against the east edge, pin edges facing their channels; ``rec_*``
       and ``side_done`` on the partition's north edge within 75 um of its
       west end, its other pins on the west edge, ``clk`` between the rows;
       the top's pins on their edges; the index memories in the west strip
       beside the pairing pins; every bump pad wholly over one domain with
       its net, at least four VDD and four VDD_DE bumps; its fault test
       adds a flipped bank, an ingest pin on the east edge, a records pin
       off the north edge and a pad over both domains
   * - hand-off check with the bump map
     - the bump table's rows, its 50 um pitch, pads inside the abstract's
       outline and each on an M9 supply pin of its net, every feed point
       on such a pin; ``make handoff-test`` adds faults of the bump map
   * - power breakdown (``power-breakdown-3.0``)
     - release 2.3's breakdown on 3.0's sign-off runs, then the same script
       on faulted copies of their reports, which it must refuse
   * - recovery saving (``recovery-power-3.0``)
     - power at TT before and after the recovery stage with the sign-off
       activity, on layouts equal to the release's
   * - flat timing, clock tree, SLVT, scan, four-state runs, reset sweeps,
       spare check
     - as for release 2.3, on release 3.0's final layouts and netlists

Release 4.0, the buffers in four 256x256 macros
-----------------------------------------------

Release 4.0 is release 2.3 with other buffer memories. The eight 256x128
banks become four fakeram7_256x256 macros of the kit, one for each word
stream and side: ``u_ref0``, ``u_ref1``, ``u_tgt0`` and ``u_tgt1``. The
capacity, the function at the ports, the clocks, modes, port budgets,
supplies, power intent, KEEP_ERROR, the SRAM clock gates, the spare plan
with the reg_clk spare flops and the recovery stage are release 2.3's. It is
a drop-in for release 2.3: the top's RTL, outline, floorplan, pins, pin order
and bump map, and the partition's box (197.856 x 114.210 um at 34.560, 0)
and pins, are 2.3's. The block has seven SRAMs where releases 1.0 to 3.0
have eleven. The sources are release 2.3's copy with the patch of
``wide_4_0`` applied in a build folder of its own, and
``make GRADE=1200 SPARES=1 POWER=1 BANKS=wide final`` builds it in
``build/grade_1200_spares_power_wide``. Its sign-off configurations are
``bioko_de_4_0``, with the partition limits of the wide buffers (a budget of
11.4 mW for each 256x256, the two 5.7 mW budgets of the banks whose bits it
holds), and ``bioko_dce_4_0``, with the grade's top limits and a power goal
of 104.0 mW.

A 256x256 has the Liberty area of two 256x128 (2,751.9 um2) and a footprint
of 33.25 x 84 um (2,793.0 um2, against 2 x 1,404.5 um2), the same timing tables
(218 ps from clock to read data at the typical corner, 50 ps of setup) and the
same 1.345 pJ per clock edge. It has no write mask and 523 signal pins on its
west edge, with the read data in the lower 37 um.

Buffer organization
~~~~~~~~~~~~~~~~~~~

Row ``r`` of a macro holds words ``2r`` (bits 127:0) and ``2r + 1`` (bits
255:128) of its chunk. The ingest writes the words of a chunk in order, at
most one a cycle, and every write covers a whole row:

.. list-table::
   :header-rows: 1

   * - word written
     - row data
   * - even word ``2r``
     - the word in both halves; the upper half is written again with the
       next word
   * - odd word ``2r + 1``
     - the word in the upper half, the kept even word in the lower half

The banks keep the last even word written (``kept_word``, 128 flops, loaded
by every even write), and the macros' write data is the incoming word in the
upper half and, for an odd word, the kept word in the lower half. An odd
word's write must follow the even word of its row, stream and side with no
other even write between them, which the ingest's order guarantees; an
assertion in the banks checks it. A chunk that ends on an even word leaves a
copy of that word in its row's upper half, past the chunk's end, where
release 2.3's odd bank held stale data. The compare's limits already keep
such bytes out of every run, as they keep out words never written.

Read cadence
~~~~~~~~~~~~

The compare reads a 32-byte window of words ``k`` and ``k + 1`` in each
stream for each window it issues, ``k`` stepping down by one (backward) or up
by one (forward). The two words lie in one row when ``k`` is even and in two
rows when ``k`` is odd. The window register of each stream is reused across a
run of windows, so each stream reads one row a cycle at most:

.. list-table::
   :header-rows: 1

   * - issue cycle
     - row read
     - window register
   * - first window, ``k`` even
     - ``k >> 1``
     - the row
   * - later window, forward
     - the row of word ``k + 1``
     - the new word in the upper half, the old upper half in the lower
   * - later window, backward
     - the row of word ``k``
     - the old lower half in the upper half, the new word in the lower
   * - priming cycle, ``k`` odd
     - ``k >> 1`` forward, ``(k >> 1) + 1`` backward
     - the row, whose upper half (forward) or lower half (backward) holds
       the window's first word
   * - priming cycle, ``k`` even
     - none
     - held

A direction whose first window has an odd ``k`` in either stream starts
with one priming cycle, in which nothing is counted as a window and the
offsets do not step. Its first window is then issued as a later window in the
odd stream and as a first window in the even one. Every other window reads
one row in each stream. So each of a pair's directions costs at most one
cycle more than in release 2.3, and the compare reads two macros in every
issue cycle where release 2.3 read four. Reads issued after a stop still
update the window register; the next direction starts with a first window,
which does not read it. A row register for each stream, which would skip the
read whenever the register already holds the new word, is not kept (section
Area of release 4.0).

The window register takes the macro's read data through the side select and
the half select, as release 2.3's took it through the side select and the
even/odd swap, so the read path has the same depth: clock to read data of the
macro, a 2:1 side select, a 3:1 select into the register.

The emitter's literal read of word ``w`` reads row ``w >> 1`` of its side's
target macro and registers its half ``w & 1``. It keeps release 2.3's grant
rule: the compare has priority on its side in every issue cycle, priming
cycles included.

The compare bound of section Throughput becomes
``768 + 64 x 10 + 2 = 1,410`` cycles a pair: the 768 windows of the budget,
and 10 cycles for each of 64 pairings, two of them for priming cycles. The
literal reads share the target macros as in release 2.3 and count with the
emitter's time, so a side is free at most about ``17 + 1,410 + 514 + 12 =
1,953`` cycles after its pair event. The bound counts the compare's own
cycles. Where short copies leave long inserts, the compare also waits for the
emitter's item queue, whose literal reads it blocks on its side, and its busy
time then exceeds the bound in both releases while the pair stays within the
ingest's time.

.. list-table:: Pairs of the partition alone, 8 KB each (``sim-pair-time``)
   :header-rows: 1

   * - pair
     - release 2.3: pair, compare's own, waits
     - release 4.0: pair, compare's own, waits
     - priming cycles
   * - identical target
     - 550, 523, 0
     - 551, 524, 0
     - 1
   * - all different
     - 1,181, 641, 0
     - 1,245, 705, 0
     - 64
   * - dense, 64 copies
     - 1,122, 1,090, 0
     - 1,186, 1,154, 0
     - 64
   * - dense, every direction primed
     - 1,121, 1,088, 0
     - 1,249, 1,216, 0
     - 128
   * - short copies, every direction primed
     - 1,243, 706, 465
     - 1,371, 834, 465
     - 128
   * - the same, ``rec_tready`` high 70% of cycles
     - 1,346, 706, 544
     - 1,462, 834, 542
     - 128
   * - runs one byte short of MIN_COPY 192, each on its own diagonal
     - 1,790, 1,249, 0
     - 1,849, 1,308, 0
     - 59
   * - MIN_COPY 1,000, a copy that reads the budget's last window
     - 1,123, 842, 0
     - 1,132, 851, 0
     - 9
   * - the same, with the copy one window past the budget
     - 1,381, 841, 0
     - 1,390, 850, 0
     - 9

Release 4.0 takes exactly one cycle more than release 2.3 for each direction
whose first window starts at an odd word, as the read cadence states.

Area of release 4.0
~~~~~~~~~~~~~~~~~~~

Release 2.3's outline is 232.416 x 166.050 um (38,592.7 um2), so 53% holds
20,454 um2 of synthesized contents. Release 2.3's are 20,410 um2, which
leaves 44 um2. The organization needs the kept word (128 flops) and its
write select (128 selects), and the window registers' 3:1 selects replace the
2:1 swap. It drops four of the eight SRAM clock gates and half of the address
selects. Synthesized alone, the partition's cells grow from 2,726.8 to
2,858.3 um2, 131.5 um2 more, so the difference is paid for in release 4.0's
own build: both levels are synthesized for area, at the higher effort that
keeps the better of two builds, which takes the top's cells from 5,637.4 to
5,497.6 um2 and the partition's to 2,856.6 um2.

.. list-table:: Synthesized contents, um2
   :header-rows: 1

   * - part
     - release 2.3
     - release 4.0
   * - partition cells
     - 2,726.8
     - 2,856.6
   * - buffer macros (LEF footprints)
     - 11,235.8 (eight)
     - 11,172.0 (four)
   * - top cells
     - 5,637.4
     - 5,497.6
   * - index SRAMs
     - 810.1
     - 810.1
   * - all, and share of the outline
     - 20,410.1 (52.89%)
     - 20,336.3 (52.70%)

A row register for each stream (512 flops, about 190 um2 with its selects)
would save about half of the compare's reads, some 3 mW of SRAM clock power
in the window, but cannot be paid for in this way, so the window register is
reused instead.

Expected power
~~~~~~~~~~~~~~

In the sign-off window of 506 cycles the compare reads four banks in every
cycle in release 2.3, 12.9 mW of the 14.79 mW of SRAM clock pins (run 37).
Two macros a cycle take about 6.5 mW off. The kept word, the window
registers' new selects and a new layout's spread are allowed about 1 mW, so
the top with the partition is expected at about 102.8 mW against release
2.3's 108.3 mW, and the partition at about 63.6 mW against 69.1 mW. The
goal is 104.0 mW.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The macro row keeps release 2.3's place on the partition's south edge, its
origins on the M4 pitch, with the band of 26.2 um above it. The reference
pair (``u_ref0`` mirrored west of ``u_ref1``) stands against the west edge
and the target pair (``u_tgt0`` mirrored west of ``u_tgt1``) against the
east edge, each round a channel of 16 um that faces both macros' pins. The
cell column between the pairs is 24.7 um wide, from x = 86.6 to 111.3 um.
The placement trial of run 43 chose the width and the column's place from
the compare read path at 0.833 ns and the first global route:

.. list-table::
   :header-rows: 1

   * - channel, column
     - window registers through the rotators to the compare
     - worst path
     - first global route, overflowed tracks
   * - 12 um, between the pairs
     - +57.0 ps
     - +47.0 ps
     - 22,639
   * - 16 um, between the pairs
     - +105.6 ps
     - +72.0 ps
     - 16,999
   * - 20 um, between the pairs
     - +96.2 ps
     - +50.0 ps
     - 15,843
   * - 16 um, west
     - -14.2 ps
     - -14.2 ps
     - 17,140

At 12 um the placer pulls target window registers into the column, and
both target macros' read buses cross ``u_tgt0`` on M6. From 16 um the
window registers stay in their channels and the overflow falls no further
than the trial's noise. With the column at the west end the compare engine
moves into the band, 70 to 110 um from the window registers. Each stream's
window registers, side select and half select stand in its own channel,
and the compare engine in the column and the channels' north parts, 60 um
or less from both.

The partition's pins are release 2.3's, copied from a pin DEF that
``scripts/pin_def.py`` wrote from release 2.3's routed partition
(``flow/bioko_de/pins_2_3.def``); the top's pins come the same way from
2.3's routed top. The release run holds both pin DEFs to release 2.3's
rebuilt layouts, and the partition's sign-off holds its ports, pins, pin
order and outline to 2.3's routed partition. Release 2.1's channel straps
repeat at the 49.44 um pitch of 2.3's bank pairs and would fall on the wide
macros, so each channel end that no strap of the grid already meets gets
a pair of its own, ending at the top of the macro row. The SRAM clock gates
stand in the channels beside each macro's clock pin and are fed two tree
levels above the register leaves, as in release 3.0.

Power of release 4.0
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 4.0's sign-off runs beside release 2.3's. The
window is 507 cycles (422.3 ns), one cycle longer than 2.3's, since a
direction of the busy pair starts at an odd word.

.. list-table:: Power beyond the locked budgets, mW
   :header-rows: 1

   * - part
     - release 2.3 (run 37)
     - expected
     - release 4.0 (run 48)
   * - SRAM clock pins
     - 14.79
     - 8.3
     - 8.33
   * - rest of the SRAMs' Liberty power
     - 1.57
     -
     - 1.10
   * - flops behind a clock gate
     - 1.70
     -
     - 1.44
   * - flops without one
     - 13.01
     -
     - 13.11
   * - clock gates
     - 0.33
     -
     - 0.31
   * - clock trees
     - 7.12
     -
     - 7.12
   * - other logic
     - 18.35
     -
     - 18.64
   * - all
     - 56.88
     - 51.4
     - 50.05
   * - power_mw with the budgets
     - 108.28
     - 102.8
     - 101.45
   * - the partition's own power_mw
     - 69.13
     - 63.6
     - 62.50

Two macros are read in each cycle of the window where release 2.3 read four
banks, and the target macro of the idle side is not clocked. That takes
6.46 mW off the SRAM clock pins, as expected. The kept word and the window
selects cost less than the 1 mW allowed: both levels' ungated flops and
other logic draw 0.10 and 0.29 mW more, and the gated flops 0.26 mW less, since
the window registers are loaded only in cycles that read. The expected
figures are those of section Expected power: 6.5 mW off the SRAM clock pins
and 1 mW allowed back. The side that is
written (``u_ref1`` in the window, half of its cycles) draws what a written
bank drew.

Checks of release 4.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``bioko_de_4_0`` and ``bioko_dce_4_0`` sign-off
     - the partition limits of the wide buffers and the grade's top
       limits; power_mw of the top at most 104.0 mW; frozen tables: the
       partition's ports, pins, pin order and outline against release
       2.3's routed partition, the top's against release 2.3's routed top;
       the locked bench and 2.3's power window; release 2.2's two bench
       faults on 4.0's copy; the port-rule testbench as the partition's
       extra bench, which counts for its coverage and mutants outside a
       release
   * - comparison with release 2.3 (``sim-compare-4.0``)
     - record and sketch streams equal beat for beat on the same chunks,
       each release on its own handshakes, with events only where both are
       idle; its faults (a window half swapped, the sketch queue's last
       flag) must be caught
   * - pair times (``sim-pair-time``)
     - the partition alone on both releases: records equal to a model, the
       compare's own cycles at most 1,410 (1,282 in release 2.3) and each
       8 KB pair at most 2,048 cycles; seven faults must be caught, three of
       them in the window budget
   * - port rules (``sim-port-rules``)
     - on release 4.0's copy and on release 1.0's RTL: a chunk at the first
       edge after ``pm_sleep_ack`` falls is buffered, a register access held
       across ``rst_n`` is not acknowledged inside the reset and is
       performed after it, no beat is taken behind stalled sketch words and
       every word meets the 10-cycle bound, pairs with MIN_COPY 512 and
       16,383, pairs whose runs fall one byte short of MIN_COPY on one
       diagonal or on diagonals of their own take at most 2,150 cycles,
       pairs whose limits fall short of MIN_COPY take their ingest time, a
       copy that reads the window budget's last window is kept and one that
       needs one more is not, and CUT_MASK is the one of a chunk's first
       beat
   * - earlier releases (``earlier-releases``)
     - releases 1.0 to 3.0 rebuilt at commit 1fec6fe, 36 netlists and DEFs
       equal to the hashes of runs 37 and 41, and the check seen to refuse
       a changed hash
   * - pin DEFs (``check-pin-defs``)
     - both levels' pin DEFs equal to release 2.3's rebuilt layouts, and
       the check seen to refuse a moved pin
   * - floorplan check with release 4.0's rules
     - release 2.3's outline and partition box; synthesized contents 52% to
       53%, placed within 61%; the four macros in one row on the south
       edge, each pair mirrored round its channel, the column between the
       pairs; every partition pin at release 2.3's place; its fault test
       adds a swapped pair, a moved pin, and a wrong column and channel
   * - drop-in check
     - the abstract and bump map against release 2.3's hand-off, and its
       fault test
   * - hand-off check with the bump map
     - as for release 3.0, the pads held by their centres, since release
       2.3's map, which 4.0 keeps, has the east column's pads 0.584 um past
       the outline
   * - flat timing, clock tree, SLVT, scan, four-state runs, reset sweeps,
       spare check, power breakdown
     - as for release 2.3, on release 4.0's final layouts and netlists
