Bioko-DCE specification
=======================

Bioko-DCE is the content-defined delta compression engine of the storage
controller. What is seen at its ports and registers is given in the interface
document. This document gives the structure behind it: levels, units and
their connections, pipelines, memories, clocks, power, test, floorplan and
the budgets derived for them.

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

Parameters stand in ``bioko_pkg``: LANES (8), SCAN_TOP, SCAN_DE and the reset
values of the registers. The gear table and the feature constants stand in
``bioko_gear_pkg``, which ``model/gen_gear.py`` writes.

Module names
------------

.. list-table::
   :header-rows: 1

   * - module
     - instance in its parent
     - function
   * - ``bioko_ingest``
     - ``u_ingest``
     - beat register, byte queue, lane groups, chunk roles, side claims,
       buffer writes, pair events
   * - ``bioko_chunker``
     - ``u_chunker``
     - gear tables, prefix sums, cut detection
   * - ``bioko_sketch``
     - ``u_sketch``
     - features, super-features, result queue, sketch port
   * - ``bioko_index``
     - ``u_index``
     - bucket tables, descriptor table, row-valid vectors, pairings
   * - ``bioko_regport``
     - ``u_regport``
     - register port, both clock sides
   * - ``bioko_power``
     - ``u_power``
     - sleep handshake, isolation, partition reset and clock enable
   * - ``bioko_rec_out``
     - ``u_rec_out``
     - two-entry register slice of the records port
   * - ``bioko_de``
     - ``u_de``
     - the partition
   * - ``bioko_de_banks``
     - ``u_banks``
     - eight buffer macros, write and read ports, side select
   * - ``bioko_de_queue``
     - ``u_queue``
     - pairing queue halves and pair descriptors
   * - ``bioko_de_compare``
     - ``u_compare``
     - rotators, 16-byte compare, extension control
   * - ``bioko_de_emit``
     - ``u_emit``
     - record packing and literal reads

Wrappers, each around one kit cell or macro: ``bioko_sram_256x128``,
``bioko_sram_128x64``, ``bioko_sram_64x28``, ``bioko_clock_gate`` (ICG),
``bioko_clamp_and`` and ``bioko_clamp_or`` (isolation), ``bioko_sync``
(two-flop synchronizer) and ``bioko_reset_sync`` (asynchronous assert,
synchronous release, bypassed in ``scan_mode``).

Internal interfaces
-------------------

All are on ``clk`` and are registered at the sender unless noted.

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

The chunker passes the group, per-lane hashes, the cut positions and the tag
bits to the sketch unit on a pipeline of its own. The sketch unit gives each
result twice: to the index unit at once, and to the sketch port through a
queue.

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
     - one-cycle pulse when a side's last record beat is taken
   * - ``scan_out``
     - SCAN_DE
     - 0
     - partition chains

``rec_tready`` into the partition comes from ``u_rec_out``. The partition's
other inputs are ``min_copy`` (14 bits, from the register port), ``clk``
(gated), ``rst_n`` (partition reset), ``scan_mode``, ``scan_en`` and
``scan_in``. The partition registers every input on entry.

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
port handshake), ``ev_pair`` (records port last-beat handshake).

Pipelines
---------

Sketch latency, in cycles after the handshake of the beat that holds a
sub-chunk's last byte, at LANES = 8:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - beat register, lower half as a lane group
   * - 2
     - upper half as a lane group
   * - 3
     - gear table look-up per lane
   * - 4, 5
     - parallel-prefix sums of the shifted gear values
   * - 6
     - cut test per lane, first candidate lane
   * - 7
     - segmented maxima, close of the sub-chunk
   * - 8
     - fold to super-features
   * - 9
     - output register, ``sk_valid``
   * - 10
     - second result of the same group

Pairing latency, in cycles after ``res_valid`` of a target sub-chunk: bucket
read 1, tag compare 1, descriptor read 1, pairing register 1, partition input
register 1, queue write 1, spare 1 (7 in all). Lookups have priority over
filings at the bucket tables and compare against pending filings. An
assertion in ``bioko_index`` holds every pairing or end mark of a target
sub-chunk to 5 cycles after its ``res_valid``, and the partition adds two.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - level
     - organization
   * - reference buffers
     - fakeram_256x128
     - 4
     - partition
     - side 0 and 1, even and odd words
   * - target buffers
     - fakeram_256x128
     - 4
     - partition
     - as the reference buffers
   * - bucket tables
     - fakeram7_128x64
     - 2
     - top
     - one per super-feature, 128 rows of three ways
   * - descriptor table
     - fakeram7_64x28
     - 1
     - top
     - offset (13 bits) and length (11 bits) of each reference sub-chunk

Every macro reads one cycle after its address, has no write mask, and is
single-ported. Word ``w`` of a chunk is held in the even bank (``w`` even) or
odd bank at row ``w >> 1``. A 16-byte window at any byte offset reads the two
banks in one cycle and is aligned by a 32-to-16 byte rotator.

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
through a ``bioko_sync``. The captured request (``reg_wr``, ``reg_addr``,
``reg_wdata``) and the read data are held stable while the level that
qualifies them crosses, so they need no synchronizer. ``pm_sleep_req`` enters
through a ``bioko_sync`` whose reset value is 1. ``clk`` must run at least
2.5 times as fast as ``reg_clk``, so that a falling request has passed the
``clk`` synchronizer before the ``reg_clk`` side can accept the next access.

``rst_n`` and ``reg_rst_n`` each pass a ``bioko_reset_sync``. The partition's
reset is a flop output of the power controller. In ``scan_mode`` every
asynchronous reset comes straight from its port.

Power states
------------

.. list-table::
   :header-rows: 1

   * - state
     - isolation
     - partition reset
     - partition clock
     - ``pm_sleep_ack``
   * - sleep (after ``rst_n``)
     - on
     - asserted
     - stopped
     - high
   * - wake, 16 cycles
     - on
     - asserted
     - running
     - high
   * - wake, release
     - on
     - released
     - running
     - high
   * - awake
     - off
     - released
     - running
     - low
   * - drain
     - off
     - released
     - running
     - low

A request in the awake state moves to drain. When ingest reports no busy side
and no buffered chunk in progress and the records slice is empty, isolation
goes on, then the reset is asserted, then the clock stops, and
``pm_sleep_ack`` rises. A request seen during wake returns to sleep. In
``scan_mode`` isolation is off, the partition's reset follows ``rst_n`` and its
clock gate is enabled, whatever the state.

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

Test
----

Every flop is on a scan chain with a mux-D scan flop, or with a scan mux in
front where it has an asynchronous reset. Clock gates are the kit's ICG with
the test enable on ``scan_en``. A chain stays within one power domain and one
clock: the top's ``clk`` flops on chains 0 to SCAN_TOP-1, the ``reg_clk``
flops on chain SCAN_TOP, and the partition's flops on its own scan ports,
which leave the partition through the isolation clamps.
