Budgets
=======

All times are at the pins. A tick is 8 ns and one byte on the wire, and a core cycle is 12.8 ns.

Scheduled latency
-----------------

A scheduled frame's SFD leaves the transmit pins exactly ``CT_DELAY`` ticks after its SFD arrived at the receive pins, so its latency is the cut-through delay: 125 ticks (1.0 us) by default, against the specification's limit of 2 us. The delay must be longer than the worst path from the receive pins to the transmit MAC, including the preamble that the MAC sends ahead of the SFD.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst case
     - Basis
   * - Header up to the end of the 802.1Q tag (18 bytes), or of an R-tag (24 bytes)
     - 192 ns
     - 24 bytes after the SFD
   * - RGMII receive, four-byte FCS hold-back, receive FIFO crossing
     - 90 ns
     - IDDR and MAC registers, 32 ns hold-back, three core cycles
   * - Classifier: parse, lookup, policer, release and deadline
     - 180 ns
     - 14 core cycles
   * - Enqueue, scheduled allocation, reader start
     - 80 ns
     - 6 core cycles
   * - Read pipeline with SECDED, crossbar, egress lane
     - 130 ns
     - 10 core cycles
   * - Transmit FIFO crossing, frame header words, preamble ahead of the SFD
     - 120 ns
     - 3 core cycles, 3 ticks, 7 preamble ticks
   * - Total before the release
     - 792 ns
     -

The figures per unit are the units' own (``doc/units``), except two lines that the units measured higher: the receive path takes about 118 ns to the first lane word, and the transmit port needs the header words 26 ticks (208 ns) before the release. With those the total is about 908 ns, and the margin before a 1.0 us release is about 92 ns. The top-level testbench measured 994 to 1,002 ns pin to pin over 596 frames at every phase of the window (``sched_phase``, full length, commit 463d2a4), and no frame was dropped as late. The host may lower ``CT_DELAY`` only while the margin stays positive, and the top-level testbench flags any frame dropped as late.

After the header, every byte keeps its distance from the release, because each stage moves at least 1.25 Gb/s against 1 Gb/s arriving. The slowest step is packing eight bytes into one buffer word before it is written, which holds a byte back by at most 64 ns, inside the margin.

Latency variation
-----------------

The transmit SFD is placed on the release tick, so nothing between the pins varies the latency but the timestamp. The SFD toggle is sampled by a two-flop synchronizer in ``clk_tx`` against a receive clock that drifts by up to 100 ppm, which puts the captured tick up to two ticks (16 ns) from the true SFD time after the fixed correction. The transmit side adds no variation, because the release tick and the transmit pins share ``clk_tx``. The variation is therefore at most 16 ns, against the specification's limit of 100 ns. The same run measured 8 ns.

Grant-to-wire latency and the guard band
----------------------------------------

``G2W_TICKS`` bounds the time from a store-and-forward grant to the frame's preamble at the transmit pins when the wire is free: reader start and the first words (10 core cycles), egress lane and transmit FIFO (3 core cycles and 3 ticks), the MAC's start and output registers (4 ticks). That is 166 ns plus 56 ns, or 28 ticks. ``G2W_TICKS`` is 48 ticks (384 ns), which leaves room for a read slot taken by the cut-through reader and for the round trip of ``lane_ready``.

The core's copy of time is reloaded from a snapshot every 8 ticks and advanced at the exact ratio between the two clocks, so its error comes only from the snapshot's crossing. The crossing delay is known to within one core cycle (2 ticks) and compensated, and ``CORE_ERR_TICKS`` adds 4 ticks (32 ns) to every guard-band test.

Ingress buffer bandwidth
------------------------

The write port needs one 64-bit word per 8 bytes, or one word every 5 core cycles at 1 Gb/s (one in four at the lane's 1.25 Gb/s). The read port delivers one word per core cycle, 5 Gb/s. One cut-through reader and two store-and-forward readers at the lane rate take three words in four cycles, 75% of the read port. A 64-byte frame takes 84 byte times, 52.5 core cycles, on the wire, which bounds how often the classifier and the arbiter see a new frame per port.

Cells
-----

A 1,528-byte frame needs 24 cells. The scheduled reserve of 52 cells holds two such frames with room for the partly filled last cells. The default cap of 96 cells per store-and-forward queue keeps 384 - 52 = 332 cells shared by at least three queues at their cap.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs (estimate)
     - Block RAMs
   * - Receive port with MAC and FIFO, transmit port with MAC and FIFO
     - 8
     - 14,400
     - 16
   * - Classifier with stream table and policer
     - 8
     - 9,600
     - 8
   * - Ingress buffer with SECDED, cells and queues
     - 8
     - 11,200
     - 104
   * - Gate engine with two 256-entry banks
     - 8
     - 7,200
     - 8
   * - Fabric
     - 1
     - 4,000
     - 0
   * - 802.1CB
     - 2
     - 2,400
     - 4
   * - Time base
     - 1
     - 1,500
     - 0
   * - Host interface
     - 1
     - 3,000
     - 4
   * - Total
     -
     - 53,300
     - 144 of 208

The two banks of a port's cycle table fit in one 512x36 block, so the gate engines take 8 blocks instead of 16, and the stream table's block has room for both window banks. At 56b3983 the whole switch synthesized to 63,126 LUT4 positions and used 195 block RAMs, above both estimates, with the per-unit figures in ``runs/2026-12-21-area-rework-and-routing.md``. At 4a27aa0 it synthesizes to 55,287 LUT4 positions and 47,777 flip-flops. The local copies of the tick count and the timer state at the ports, the registers of ``gate_tx`` and of the views, and the converter's longer delay lines add about 3,500 flip-flops and 436 LUT4 positions to 960803b (``doc/units/time.rst``, Local time at the ports). No latency figure moves, because every release follows the arrival tick and every gate the official time.

Pins
----

Each port uses 14 pins in its own bank, 112 in all. MDC and MDIO add four, and the host, PPS, reset and reference pins eleven, for 127 of the package's 259 I/O.
