Budgets
=======

All times are at the pins. A tick is 8 ns and one byte on the wire, and a core cycle is 12.8 ns.

Scheduled latency
-----------------

A scheduled frame's SFD leaves the transmit pins ``CT_DELAY`` ticks after its SFD arrived at the receive pins, within the variation derived below, so its latency is the cut-through delay: 125 ticks (1.0 us) by default, against the specification's limit of 2 us. The delay must be longer than the worst path from the receive pins to the transmit MAC, including the preamble that the MAC sends ahead of the SFD.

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
     - 90 ns
     - 7 core cycles, one of them the buffer's start input register
   * - Read pipeline with SECDED, crossbar, egress lane
     - 155 ns
     - 12 core cycles, with the crossbar's side stage and the egress lane's input register
   * - Transmit FIFO crossing, frame header words, preamble ahead of the SFD
     - 120 ns
     - 3 core cycles, 3 ticks, 7 preamble ticks
   * - Total before the release
     - 827 ns
     -

The figures per unit are the units' own (``doc/units``), except two lines that the units measured higher: the receive path takes about 118 ns to the first lane word, and the transmit port needs the header words 26 ticks (208 ns) before the release. With those the total is about 946 ns, and the margin before a 1.0 us release is about 54 ns. The registers at both ends of the port-to-fabric signals added three core cycles (38 ns) to this path, and the margin was about 92 ns before them. The top-level testbench measured 994 to 1,002 ns pin to pin over 596 frames at every phase of the window (``sched_phase``, full length, commit 977787c, as at 463d2a4), and no frame was dropped as late. The host may lower ``CT_DELAY`` only while the margin stays positive, and the top-level testbench flags any frame dropped as late.

Two 802.1CB waits fall into this path and are not in the table. They are derived from the RTL of c3dbdb8 and not measured:

- A scheduled copy of role 2 on port 0 or 4 is shown at the head of the cut-through ring only after its lookup result. The lookup leaves the classifier in lookup cycle 2 and its result reaches the buffer 8 to 11 cycles later, where the entry of a frame without a lookup would reach the head about 7 cycles after cycle 2. The copy can therefore start up to 4 core cycles (51 ns) later than a frame of another stream, inside the margin of about 54 ns but with almost nothing left.
- A scheduled frame of role 1 holds its ``XK_HDR1`` until its sequence number is in the buffer, 7 to 14 cycles after its ``cls_valid``, where the header word is otherwise read about 11 cycles after it. That delays the frame by up to 3 core cycles (38 ns).

Both can be taken back from ``CT_DELAY`` only while the margin stays positive, and the top-level testbench flags any frame dropped as late.

After the header, every byte keeps its distance from the release, because each stage moves at least 1.25 Gb/s against 1 Gb/s arriving. The slowest step is packing eight bytes into one buffer word before it is written, which holds a byte back by at most 64 ns, inside the margin.

Latency variation
-----------------

The latency varies with the capture of the receive SFD and with the start wait of the transmit MAC. Nothing else between the pins adds to it, because the release tick and the transmit pins share ``clk_tx`` and the registers between the ports and the fabric lie before the release.

The SFD toggle changes on an ``rx_clk`` edge at time u (in ticks) and is sampled by a two-flop synchronizer in ``clk_tx``, so the recorded tick is ceil(u) + 1, or ceil(u) + 2 when the first flop resolves a tick late. After the fixed correction the captured tick therefore lies up to two ticks (16 ns) after the true SFD time on the device, and up to one tick in simulation, where the first flop never resolves late.

The capture also sets the spacing of the releases. Two frames of one ingress port sent back to back have N = n + 20 receive clocks between their SFDs, n being the first frame's bytes with the FCS, and a frame needs the same n + 20 ticks on the egress wire. With the receive clock 100 ppm fast the N clocks last N (1 - 10^-4) ticks, and over a run of back-to-back frames N is the sum of their spacings. The captured ticks are at least floor(N (1 - 10^-4)) - 1 apart, which is N - 2 while N is below 10,000 ticks (80 us, about 119 minimum frames). A release can therefore fall up to two ticks inside the gap of the frame before it, one tick in simulation, although the frames kept the gap at the receive pins.

The transmit MAC lets such a frame wait up to ``START_WAIT`` (2) ticks for the gap to end (``doc/units/tx_port.rst``, Start wait). A frame that waited starts n + 20 ticks after the frame ahead of it, so its latency is that of the first frame of the run that started on its release, plus N x 10^-4 ticks. The wait takes back the capture error and does not add to it, and for frames of one ingress port the variation stays within the capture's two ticks plus under one tick of drift. A frame of another ingress port can wait behind a frame that the schedule placed two ticks too close, so the bound that holds for every frame is the capture's two ticks plus the wait's two:

.. list-table::
   :header-rows: 1

   * - Term
     - At most
   * - SFD capture
     - 16 ns
   * - Start wait
     - 16 ns
   * - Latency variation
     - 32 ns

The specification's limit is 100 ns. In simulation the capture spreads over one tick, so frames of one ingress port wait at most one tick there. The full-length ``sched_phase``, ``window_edges`` and ``launcher_mix`` runs measured 995 to 1,002 ns (7 ns) with the start wait (e19cba3), as before it. A longer run of back-to-back frames from a receive clock 100 ppm fast gains one more tick every 10,000 ticks on the egress wire. That run delivers more than the egress line rate, so the frame that would need a third tick of wait is dropped as late.

Host timestamps
---------------

The egress timestamp of a host frame is the PTP time of the SFD's pin tick P. The MAC raises ``host_sfd`` in tick P - 9, its first preamble tick, because the start is decided 10 ticks before the SFD reaches the pins. Three registers (``tx_port``, ``switch_core``, ``host_frames``) bring it to the host path in tick P - 6. The PTP time reaches the host path through two registers, so it is taken 8 ticks later, in tick P + 2, from the copy of tick P. Both delays are fixed counts of ``clk_tx`` registers, and the tick count at every port equals the time base's, so the timestamp has no spread at all. It drops the fraction of a nanosecond, and the output buffer and board add a constant.

The ingress timestamp is the record's PTP time. The record's tick lies 0 or 1 tick after the pin tick in simulation (the reference model's ``ts_offset_lo`` and ``ts_offset_hi``), and up to 2 ticks after it on the device (Latency variation). So the ingress timestamp spreads over 8 ns in simulation and 16 ns on the device, and nothing after the record adds to it.

A delay that the host measures through the switch, as t4 - t1 of a peer delay exchange, takes one ingress and one egress timestamp and varies by at most 16 ns.

Grant-to-wire latency and the guard band
----------------------------------------

``G2W_TICKS`` bounds the time from a store-and-forward grant to the frame's preamble at the transmit pins when the wire is free: reader start and the first words (12 core cycles, with the buffer's start input register and the crossbar's four stages), egress lane and transmit FIFO (4 core cycles, with the lane's input register, and 3 ticks), the MAC's start and output registers (4 ticks). That is 205 ns plus 56 ns, or 33 ticks, where it was 28 ticks before the registers at both ends. The transmit port, though, takes 22 to 23 ticks from ``XK_HDR0`` to the first preamble symbol and not 7, and the top-level scenario ``g2w_latency`` measures 43 to 44 ticks from the grant to the pins with the buffer otherwise idle (0244c54). When the grant falls within 8 ticks of the start of the buffer's cut-through reader, that reader's catch-up takes up to 9 read slots from the first words, and the frame reached the pins up to 58 ticks after its grant (16 of 240 frames over the old figure of 48). ``G2W_TICKS`` is therefore 72 ticks (576 ns): the idle 44 ticks plus 28 ticks for lost slots and the ``lane_ready`` round trip, about twice the worst loss seen. The loss is measured over a random sweep and not derived, so 72 rests on that measurement. A larger figure costs only admission room near a gate close, 24 ticks more than before.

The core's copy of time is reloaded from a snapshot every 8 ticks and advanced at the exact ratio between the two clocks, so its error comes only from the snapshot's crossing. The crossing delay is known to within one core cycle (2 ticks) and compensated, and ``CORE_ERR_TICKS`` adds 4 ticks (32 ns) to every guard-band test. The fabric takes ``core_now`` through one input register, as before, so core time is still 7 cycles old at the start it decides and the 12-tick lag term of the guard band is unchanged. The gate snapshot passes one more register at the fabric's input, which makes it at most 39 ticks old at the arbiters against the specification's 40, and an older snapshot is still exact for the run it describes.

802.1CB hold lead
-----------------

A scheduled copy held behind a provisional first copy leaves on its own release tick only if the first copy's end is known early enough. ``CB_HOLD_LEAD`` is the time from the first copy's last byte at the receive pins to the latest moment at which the held copy's ``XK_HDR0`` can reach its egress lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst case
     - Basis
   * - Last byte at the receive pins to the ``eof`` word at the classifier output
     - 118 ns
     - the receive path measured to the first lane word, FCS hold-back included
   * - ``eof`` to the end request at the elimination unit
     - 25.6 ns
     - 2 core cycles (``doc/units/frer.rst``)
   * - Request register, arbiter wait, issue, read, decide, release register
     - 89.6 ns
     - 7 core cycles, of which 3 are the longest wait behind port 0
   * - Release to the reader start
     - 128 ns
     - 4 core cycles to the head of the cut-through queue (the buffer's input register, its event queue, the entry's flag and ``ct_head_valid``), then the 6 of the latency budget
   * - Read pipeline with SECDED, crossbar, egress lane
     - 130 ns
     - latency budget
   * - ``XK_HDR0`` at the lane ahead of the release
     - 208 ns
     - 26 ticks (``doc/units/tx_port.rst``)
   * - Total
     - 699.2 ns
     - 87.4 ticks

We set ``CB_HOLD_LEAD`` to 96 ticks (768 ns), which keeps about 69 ns for a read slot taken by another reader and the round trip of ``lane_ready``. The chain is built since c3dbdb8, with two cycles more from the release to the head than the 2 that the first budget assumed, but no test measures it, so the figure is still a budget. A copy that ends by clock loss ends up to 64 ticks after its last byte, which the specification adds on top.

Ingress buffer bandwidth
------------------------

The write port needs one 64-bit word per 8 bytes, or one word every 5 core cycles at 1 Gb/s (one in four at the lane's 1.25 Gb/s). The read port delivers one word per core cycle, 5 Gb/s. One cut-through reader and two store-and-forward readers at the lane rate take three words in four cycles, 75% of the read port. A 64-byte frame takes 84 byte times, 52.5 core cycles, on the wire, which bounds how often the classifier and the arbiter see a new frame per port.

Store-and-forward multicast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hard case is port 0 receiving 64-byte best-effort frames back to back with a mask of ports 1 to 7, which are otherwise idle. A frame arrives every 52.5 core cycles, and a copy of it takes 10 read slots (``XK_HDR0``, ``XK_HDR1`` and 8 data words). With a read for each copy, the seven copies would need 70 slots per frame (56 for the data words alone) where the read port has 52.5, and the two store-and-forward readers at the lane rate of 1.25 Gb/s would carry fewer than half of them. Before the joined start was built the queues therefore reached their cap and whole frames were dropped (``sf_multicast`` lost 798 of 2,100 copies at 231c3cd).

With the joined start (``doc/units/fabric.rst``, Store-and-forward multicast) the frame is read once for all seven lanes:

- The frame is queued once on the multicast queue of its class and shows in the slots of lanes 1 to 7 in one cycle. Its joined start comes about 39 cycles after its end at the buffer (a cycle in the sequencer's job register, the enqueue, six cycles to the head, thirteen more of the head's settle time and nine to ``start_valid``), inside the 52.5 cycles to the next frame.
- One read of 10 slots serves the seven copies, 19% of the read port and one store-and-forward reader.
- Every lane sends one 84-tick frame per 84 ticks, so its backlog stays below one frame and far under the join limit of 1,536 ticks (``doc/units/tx_port.rst``, Transmit FIFO).

When one port X of the mask is also loaded by another ingress port beyond its line rate, X's backlog passes the join limit. X is then behind for the heads (``lane_room``), which are shown to the other ports after their wait and split to X, and once X's own queue is deep the heads leave X out at their load until it has read its copies and turns ready again (ingress buffer note, Multicast queues). A lane that commits another port's frame between the show and the start proposes the head alone, the fabric chooses the joined lanes before it, and it gets one split copy. The other six ports take each head together, because a head is shown to its ports only when all of them are ready. Per frame of 52.5 cycles the buffer then has:

- one joined read for the six ports, 10 read slots;
- at most one read of a split copy for X, 10 slots, and only as many as X's egress takes beside the other port's frames.

That is at most 20 slots, 38% of the read port, so the slots are not the limit. The readers are. A split copy to X is issued only as fast as X's lane takes it, so while X's transmit FIFO is full its reader is held for up to a frame time of X's wire (84 ticks, 52.5 cycles, for a 64-byte copy). The buffer therefore keeps a reader for the multicast head. While a head waits and at most one store-and-forward reader is free, X's own queue is not shown, and while a head is shown no own queue of the port is. The joined read holds its reader for about 22 cycles, from the start through 10 slots and the release, and its lanes count as busy 8 cycles longer. The next head is shown at the earliest when both have passed, and started about 12 cycles later, so one joined frame takes about 42 of the 52.5 cycles and one reader carries the stream. X's copies take what the other reader can carry, and those that X's egress cannot carry are dropped at X's cap, which the requirement allows for an oversubscribed egress. The other six ports stay at line rate.

One event costs a head more time. A port whose own queue holds exactly one cell at a load, usually the split copy of the frame before, or that is behind, is waited for up to ``MC_WAIT`` (48) counted cycles unless it is declined. An idle port reads that copy and is ready well within the wait. A loaded X that is ready, is shown the head and misses its start is declined, and no head waits for it again until it has caught up. A loaded X that is not ready by the end of a wait is not declined, and it is waited for again at the next load until its queue is deep, which happens while it reads about one copy per head. With about 10 cycles to spare per frame, one wait of 48 cycles is made up within five frames, and the 29 frames of the multicast queue hold the frames that arrive meanwhile.

When every port of the mask falls behind at once, for example because each takes two 1,518-byte frames of another port (3,076 ticks beyond its line rate, design review row 44), no head can be joined until the backlogs fall. No lane is both short of work and within the head's limit, so the wait is not counted and costs no wire a tick. The head holds its lanes meanwhile, so no other port's frame of its class adds to a backlog before the start. The ports carry the same frames and the same load, so their backlogs fall together and the head is joined again by all of them. The join limit keeps at most 1,440 ticks of each backlog in the transmit FIFO for a 64-byte head (45 steps of 32 ticks), and the rest waits in the multicast queue. The horizon admits the second long frame on a backlog of up to 3,092 - 1,518 = 1,574 ticks, so the backlog can reach about 3,090 ticks, and the multicast queue then holds about (3,090 - 1,440) / 84 = 20 minimum frames beyond the few that wait anyway, within its 29. Heads of any length wait for their own limit in the same way, 16 steps (512 ticks) for 1,000 bytes and an idle lane for 1,518 bytes, so long frames behind every port are joined again as well (``mc_backlog_long``, ``mc_ring_burst``). A port that commits its long frame a frame or two later than the others gets a split copy or two, and the heads wait for it to read them while no lane runs short, because with equal loads its backlog plus its split copies equal the others' backlog. Each port's last copy then leaves about 3,076 ticks after the stream's end. A stream that keeps line rate with one such port behind for good cannot be joined on that port and is split to it as above.

With two or three loaded ports the split copies of all of them share the second reader, and those that their egress ports cannot carry are dropped at their caps. A closed gate on one port has the same effect as a loaded port for as long as it is closed.

When every port of a head is loaded from elsewhere for good, no lane runs short of work and the head waits with its count stopped. It holds its lanes from its load, so their backlogs fall to its limit within the horizon of 3,200 ticks and it is joined, and no split copy is left on a loaded port's own queue. Between two heads each lane takes a frame of the load in its round-robin turn, so a stream of small frames gets one head for each long frame of the load. What the loaded ports cannot carry is refused whole at the multicast queue's limit of 29 frames, one cell each for 64-byte frames, and the other streams of the port keep their cells. Five own queues at the cap (480 cells) would exceed the 332 cells above the reserve, so the copies for loaded ports must not collect on their own queues, and the scenario ``mc_idle_reserve`` checks that a port outside the loaded ones loses no frame to the reserve.

Scheduled traffic keeps its guarantees, because the cut-through reader keeps priority in every read slot, a lane with a scheduled request starts no store-and-forward frame, and every joined copy passes the guard band of its own lane.

Measured at 2632664 and 44e3ac5, where ``mc_loaded_port`` sends port 3's stream of 64-byte frames to the seven other ports while 1,000-byte frames of another port load port 1 (and port 5 in the full run), and ``mc_loaded_three`` loads ports 1, 5 and 7:

.. list-table::
   :header-rows: 1

   * - Run
     - Copies on each idle port
     - Buffer 0x11 of port 3
   * - ``mc_loaded_port`` short, seeds 1 to 4
     - 160 of 160
     - 0
   * - ``mc_loaded_port`` full, seed 1, two loaded ports
     - 480 of 480
     - 0
   * - the same stream with ports 1, 4 and 6 loaded from port 2 (a run outside the scenario list, 2632664)
     - 148 of 160
     - 12
   * - ``mc_loaded_three`` short, seed 1, at 243a913
     - 157 of 160
     - 3
   * - ``mc_loaded_three`` short, seeds 1 to 4, at 44e3ac5
     - 160 of 160
     - 0, 0, 3, 0 (copies dropped at port 7's cap)
   * - ``mc_loaded_three`` full, seed 1, at 44e3ac5
     - 480 of 480
     - 269 (49 copies on port 5, 220 on port 7)

At 44e3ac5 ``mc_loaded_port``, ``sf_multicast``, ``line_rate``, ``congestion``, ``ecc`` and ``rtag_guard`` also pass at full length on seed 1.

At 9934faf ``sf_multicast`` sends every copy once and in order, 2,100 of 2,100 in the short run and 11,200 of 11,200 at full length, with no frame dropped at the cap or for the reserve. ``sched_phase`` and ``line_rate`` give the same figures as before the change (995 to 1,002 ns and 7 ns of variation over 596 frames, 16,000 of 16,000 frames).

Cells
-----

A 1,528-byte frame needs 24 cells. The scheduled reserve of 52 cells holds two such frames with room for the partly filled last cells. The default cap of 96 cells per store-and-forward queue keeps 384 - 52 = 332 cells shared by at least three queues at their cap.

Scheduled reserve
~~~~~~~~~~~~~~~~~

The reserve is tested once per store-and-forward frame, when its classification is bound. The frame is admitted while ``FREE_CELLS`` is above ``SCHED_RESERVE``, and the registered decision can come before the frame's first cell, so with the default reserve an admitted frame can leave 53 - 24 = 29 free cells behind it, 23 fewer than the reserve. It keeps them while it is queued. No store-and-forward frame is admitted again until ``FREE_CELLS`` is above 52, so every later admission leaves at least 29 as well. The question is whether 29 cells hold everything else that the port can have in the buffer at one time.

A port receives one frame at a time. A refused or dropped frame returns its cells at its end, so beyond the frame being written only scheduled frames hold cells, from their first word until their reader is done. No frame takes more than 24 cells, because the receive MAC ends an oversize frame after 1,525 bytes at most. We bound the return of a scheduled frame's cells from e, the time of its last byte at the receive pins:

- Its last byte leaves the transmit pins ``CT_DELAY`` after e, plus up to 2 ticks of SFD capture error (see Latency variation). A start that waits for the gap leaves up to two ticks later still. That keeps about half a word longer in the transmit FIFO and does not hold back the reader, so the read of ``XK_LAST`` is bounded as before.
- Its ``XK_LAST`` word was read at least 14.6 ticks before that: 4 core cycles of read pipeline, 2 through the egress lane's input FIFO and the converter's output register, and 5 ticks through the transmit FIFO's pointer crossing and its two read registers.
- The chain is back in the free list at most 14 core cycles (22.4 ticks) after that read. The release engine takes the reader's event within about nine cycles even when all three readers end together, acts two cycles later, and the free list splices it within three cycles behind a dropped chain and a link write.

The cells are therefore back by e + ``CT_DELAY`` + 9.8 ticks. Taking e as the end of the oldest frame still held, every other held cell was taken after e, so at most 24 cells plus those taken by the following frames before that return are held at once. A byte reaches the writer at least 15.2 ticks after it is at the receive pins (the 4-byte FCS hold-back, 3 core cycles of receive FIFO crossing, and the two register stages each of the classifier and the buffer). A cell is taken when its first 8-byte word is complete, or at the frame's end. The next SFD is at least 20 ticks after e, with a 12-byte gap and a 7-byte preamble. The densest traffic is frames of 65 bytes without FCS sent back to back. Each takes its cells at its bytes 8 and 65, and the frames are 89 ticks apart, so the cells come at 20 + 89j + 8 + 15.2 and 20 + 89j + 65 + 15.2 ticks after e. A longer frame takes only one cell per 64 bytes, a minimum frame one cell per 84 ticks, and a runt takes a cell no sooner and returns it at its end. The earliest time at which the k-th cell after e can be taken is then:

.. list-table::
   :header-rows: 1

   * - Cell k
     - Earliest, ticks after e
     - Taken before the return while ``CT_DELAY`` is at least
   * - 1
     - 43.2
     - 34
   * - 2
     - 100.2
     - 91
   * - 3
     - 132.2
     - 123
   * - 4
     - 189.2
     - 180
   * - 5
     - 221.2
     - 212
   * - 6
     - 278.2
     - 269

At most 24 + 5 = 29 cells are then needed while ``CT_DELAY`` is at most 268 ticks, which covers the 250 ticks (2 us) of the specification's latency limit. A scheduled frame is therefore never dropped for want of cells in this case. The bound is met with no cell to spare from a ``CT_DELAY`` of 212 ticks, and with 18 ticks to spare in time at 250. At the default of 125 ticks 27 cells are needed, two fewer than are left.

The bound assumes conforming traffic (a 12-byte gap and a 7-byte preamble), ``SCHED_RESERVE`` of at least 52, and a scheduled frame that is read out by the time its bytes leave, or are discarded at, the transmit pins. A transmit reset, a lane held low, or a time step backwards while frames wait for their release holds cells for longer, and an 802.1CB copy held behind a provisional first copy adds its frame, up to 24 cells, which the bound does not cover. The figure of nine cycles for the release engine comes from the ingress buffer note and is not measured by any test.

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
   * - Host interface with the host frame path
     - 1
     - 3,000
     - 4
   * - Total
     -
     - 53,300
     - 144 of 208

The two banks of a port's cycle table fit in one 512x36 block, so the gate engines take 8 blocks instead of 16, and the stream table's block has room for both window banks. At 56b3983 the whole switch synthesized to 63,126 LUT4 positions and used 195 block RAMs, above both estimates, with the per-unit figures in ``runs/2026-12-21-area-rework-and-routing.md``. At 4a27aa0 it synthesizes to 55,287 LUT4 positions and 47,777 flip-flops. The local copies of the tick count and the timer state at the ports, the registers of ``gate_tx`` and of the views, and the converter's longer delay lines add about 3,500 flip-flops and 436 LUT4 positions to 960803b (``doc/units/time.rst``, Local time at the ports). No latency figure moves, because every release follows the arrival tick and every gate the official time.

The 802.1CB units are wired in since c3dbdb8. They need 2 block RAMs, one for the 64 recovery entries of 35 bits and one for the 512 sequence counters of 16 bits, where the estimate allowed 4, which brings the chip from 195 blocks at 960803b to 197 of 208. Out of context at c3dbdb8 ``frer_eliminate`` takes 1,489 logic cells and ``frer_replicate`` 424, 1,913 against the estimate of 2,400. ``frer_unit`` adds the two request queues of 32 entries in distributed RAM and the input registers of the numbering path (8 x 10 flip-flops). The wiring adds to the units that carry it, out of context at c3dbdb8: the classifier 1,293 logic cells (1,246 at 9d98965), the ingress buffer 2,665 (2,146 at 960803b, most of the difference from other changes since) and the transmit port 1,283 (b474160). Their clocks out of context, seed 1 and seed 2: classifier 124.25 MHz (seed 2 not run), ingress buffer 113.77 and 110.93 MHz, transmit port 112.92 and 106.64 MHz on ``clk_core`` and 173.13 and 164.50 MHz on ``clk_tx``, the last below its 166.7 MHz. The whole chip was not synthesized at c3dbdb8.

Block RAM
~~~~~~~~~

The switch uses 195 of the 208 DP16KD at 960803b. A port's cycle table is 512 x 36 in true dual-port mode, which maps to two blocks, so the gate engines take 16 blocks and not the 8 of the table above.

.. list-table::
   :header-rows: 1

   * - Part
     - Blocks
   * - Ingress buffers, 19 each
     - 152
   * - Cycle tables, 2 each
     - 16
   * - Classifiers, 2 each
     - 16
   * - Transmit FIFOs, 1 each
     - 8
   * - Time base record log
     - 3
   * - Switch as built
     - 195
   * - 802.1CB, recovery entries and sequence counters (wired in at c3dbdb8)
     - 2
   * - Host frame path, receive and transmit buffers of 512 x 64 bits
     - 4
   * - Store-and-forward multicast
     - 0
   * - Total
     - 201 of 208

The host frame path takes 4 blocks, two for each 4 KiB buffer. A receive buffer of 4 KiB holds two maximum frames or 56 gPTP frames of 64 bytes, enough for a Sync, a Follow_Up and a Pdelay exchange on every port at once. Its logic was estimated at 1,200 LUT4 and 1,000 flip-flops. Out of context it takes 1,757 LUT4 and 1,135 flip-flops (95a871a, ``doc/units/host_frames.rst``, Results), so with the host interface's 1,276 LUT4 the host line of the table comes to about 3,030 against its 3,000.

The multicast design adds no block, and the switch still uses 195 of the 208 DP16KD at 9934faf. Its queues fit in the queue RAMs that the buffer has, its masks take eight DPR16X4 a buffer, and the transmit FIFO, at 2 KiB, is already large enough to take a whole copy behind the join limit. A separate frame buffer of one block at each egress would bring the total to 209, one more than the device has.

It costs logic instead. Each ingress buffer grows from 2,165 to 3,157 cells and the fabric from 10,563 to 11,079, synthesized alone (fbbc72f against 9934faf, ``doc/units/ingress_buffer.rst`` and ``doc/units/fabric.rst``), about 8,450 cells for the switch. The whole switch synthesizes to 64,103 LUT4 positions (5,052 CCU2C counted twice), 1,105 DPR16X4 and 56,785 flip-flops at 9934faf, 77% of the device's LUT4s, against 56,176, 1,041 and 52,825 at fbbc72f and the estimate of 53,300. That netlist has not been placed and routed.

Pins
----

Each port uses 14 pins in its own bank, 112 in all. MDC and MDIO add four, and the host, PPS, reset and reference pins eleven, for 127 of the package's 259 I/O.
