Switch specification
====================

The switch is an input-buffered eight-port Gigabit Ethernet switch for a time-triggered avionics network. Scheduled frames are cut through and leave exactly the cut-through delay after they arrived, measured pin to pin. Rate-constrained and best-effort frames are stored and forwarded. Forwarding is static. A host microcontroller owns every table and the 802.1AS servo and reaches the switch over QSPI. The device is an LFE5U-85F in CABGA554.

This note is the contract between the units. Each unit's own note under ``doc/units/`` gives its internals. The top-level pins, the QSPI protocol and the register map are in ``doc/interface.rst``, and the pin and bank plan is in ``doc/pinout.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Receive port
     - ``rx_port``
     - ``rx_clk[i]``, ``clk_core``
     - RGMII receive after the IDDR, preamble strip, FCS check and strip, length checks, SFD toggle with frame tag, receive FIFO, clock-loss detection
   * - Time base
     - ``time_base``
     - ``clk_tx``
     - PTP time, free-running tick count, cycle timer, PPS, SFD timestamp capture, timestamp FIFOs and the core's copy of time
   * - Gate engine
     - ``gate_engine``
     - ``clk_tx`` (table write in ``clk_core``)
     - double 256-entry cycle table per port, gate states, close-time look-ahead, swap
   * - Classifier
     - ``classifier``
     - ``clk_core``
     - header parse, 64-entry stream table, window and rate policer, release and deadline
   * - Ingress buffer
     - ``ingress_buffer``
     - ``clk_core``
     - cells, SECDED, admission, virtual output queues, read port with one cut-through and two store-and-forward readers
   * - Fabric
     - ``fabric``
     - ``clk_core``
     - crossbar, scheduled allocation, egress arbiters with the guard band
   * - Transmit port
     - ``tx_port``
     - ``clk_core``, ``clk_tx``
     - egress lane, transmit FIFO, transmit MAC with release, deadline, gate, stomp, pad and FCS
   * - Host interface
     - ``host_if``
     - ``qspi_sck``, ``clk_core``
     - QSPI slave, register bus master, global registers, resets, MDIO masters
   * - Host frame path
     - ``host_frames``
     - ``clk_core``, ``clk_tx``
     - host receive and transmit buffers, the fabric's host source and lane, egress timestamps of host frames
   * - Register tree
     - ``register_tree``
     - ``clk_core``
     - request and reply registers at each group of slaves, slave decode, answer to unmapped addresses
   * - 802.1CB
     - ``frer``
     - ``clk_core``
     - sequence generation and vector recovery for ports 0 and 4 (built as standalone modules, not wired in yet)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_ref``
     - 25 MHz
     - oscillator on a PLL input pin of bank 1
   * - ``clk_tx``
     - 125 MHz
     - PLL CLKOP, VCO 625 MHz divided by 5
   * - ``clk_tx90``
     - 125 MHz, 90 degrees
     - PLL CLKOS, forwarded TXC registers only
   * - ``clk_core``
     - 78.125 MHz
     - PLL CLKOS2, VCO divided by 8
   * - ``rx_clk[7:0]``
     - 125 MHz within 100 ppm of the reference
     - PHY RXC on a PCLK pin
   * - ``qspi_sck``
     - up to 50 MHz, only while CS_N is low
     - host

A tick is one ``clk_tx`` period, 8 ns, which is also one byte time on the wire. ``clk_core`` and ``clk_tx`` come from one VCO, so 5 core cycles take exactly 8 ticks, but every path between them is built as an asynchronous crossing, because nextpnr does not time paths between different clocks.

Clock crossings
---------------

Every crossing uses one of the modules in ``rtl/common``: ``sync_bit`` for levels that change rarely or are Gray coded, ``pulse_sync`` for events, and ``async_fifo`` for streams. A multi-bit value that is not Gray coded crosses only as the payload of a handshake or a FIFO, held stable from the request until the acknowledge.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - How
   * - ``rx_clk[i]``
     - ``clk_core``
     - lane words and status
     - receive FIFO (``async_fifo``)
   * - ``rx_clk[i]``
     - ``clk_tx``
     - SFD event and its frame tag
     - toggle with the tag held stable for 16 ticks
   * - ``clk_tx``
     - ``clk_core``
     - timestamp records
     - timestamp FIFO per port (``async_fifo``, depth 4)
   * - ``clk_tx``
     - ``clk_core``
     - time snapshot every 8 ticks, gate snapshot
     - handshake, payload held stable
   * - ``clk_core``
     - ``clk_tx``
     - transmit words
     - transmit FIFO per port
   * - ``clk_tx``
     - ``clk_core``
     - transmit MAC events (counters)
     - ``pulse_sync``
   * - ``clk_core``
     - ``clk_tx``
     - time-base and cycle-timer register accesses
     - handshake
   * - ``clk_core``
     - ``clk_tx``
     - cycle-table writes
     - dual-clock block RAM, the written bank is never read by the gate engine
   * - ``qspi_sck``
     - ``clk_core``
     - register writes
     - write FIFO (``async_fifo``)
   * - ``qspi_sck``
     - ``clk_core``
     - register reads
     - request toggle, address held stable; reply toggle with the data held stable
   * - ``clk_tx``
     - ``clk_core``
     - egress timestamp record of a host frame
     - ``pulse_sync``, payload held until the next record
   * - ``clk_tx``
     - ``rx_clk[i]``
     - clock-loss reset
     - asynchronous assertion, release through ``reset_sync`` in ``rx_clk[i]``

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it does
   * - ``arst``
     - RESET_N low or PLL unlocked
     - everything, time included. No schedule runs afterwards. The table memories are not cleared, so the host writes the shadow bank before it enables a schedule
   * - ``rst_core``
     - ``arst`` or host soft reset (global control register)
     - datapath, buffers, queues and counters cleared, tables, stream configuration and the configuration registers of the global and port blocks kept. The QSPI port answers not ready to reads and drops writes until the reset has ended
   * - ``rst_tx``
     - ``arst`` or host soft reset
     - PTP time, which restarts at 0, cycle timer and transmit MACs. A frame being sent is cut with a stomped FCS, except under ``arst``, which also resets the output stage, so the frame ends where it is. The free-running tick count is not reset (it restarts only with ``arst``), so release times of queued frames stay valid
   * - ``rst_rx[i]``
     - ``arst``, loss of ``rx_clk[i]``, PHY reset, host
     - that port's receive side. A frame in progress ends as truncated, the receive FIFO is flushed, and the port rejoins when its clock returns
   * - QSPI shift logic
     - CS_N high
     - asserted and released asynchronously

Every reset other than the QSPI one is asserted asynchronously and released synchronously in its own domain (``reset_sync``). A FIFO or handshake that crosses two domains is reset as one unit: the reset of either side is synchronized into the other, and both sides stay in reset until both have seen it. A side whose clock is known to be absent (``rx_clock_ok`` low) counts as having seen it. No unit accepts a transfer on any interface while the logic behind it is in reset: its ready, ack and valid outputs are low.

The reset of a receive side is the exception that keeps the fabric moving. When ``rst_rx[i]`` is asserted during a frame, the core half of the receive FIFO first ends that frame with one ``eof`` word whose status has ``truncated`` and then delivers nothing until the receive side is back. The buffer ends the frame, and a reader of it sends ``XK_LAST`` with ``err``, so no lane stays bound to a port whose clock has stopped. The clock-loss watchdog fires after at most 64 ticks without a receive clock edge. The transmit MAC ends a frame that runs out of data (transmit FIFO empty in mid-frame) at once with a stomped FCS and discards its remaining words up to its last word.

Data formats
------------

The word formats are defined once, in ``rtl/tsn_pkg.sv``. In every byte stream the first byte on the wire is in bits 7:0 of a word.

Receive lane
   ``lane_t``: 16 data bits at ``clk_core``, at most one word a cycle and never back-pressured. The frame runs from the first destination address byte to the last byte before the FCS. The receive MAC holds back four bytes so that the FCS is stripped. ``rx_status_t`` and the frame tag travel with the lane words: the tag with ``sof``, the status with ``eof``. A frame shorter than 18 bytes still has one ``sof`` word and one ``eof`` word.

Timestamp record
   ``ts_rec_t``: one per SFD, pin-referred. ``ticks`` is the free-running count and ``phase`` the ns since the current cycle start, both minus the fixed receive latency. ``bank`` is the schedule bank in force at that instant, which selects the arrival window.

Classification result
   ``cls_t``: exactly one per frame, delivered in the cycle of the frame's ``eof`` word or earlier.

Buffer word
   64 data bits and 8 SECDED check bits (a Hamming (71,64) code with an overall parity bit), stored as two 36-bit halves in a pair of 512x36 blocks. Twelve blocks give 3072 words.

Cell
   8 words, 64 bytes. 384 cells per port.

Crossbar word
   ``xword_t``. A frame is two header words (``XK_HDR0`` with the release in bits 31:0 and the deadline in bits 63:32, then ``XK_HDR1`` with ``xhdr1_t``), data words, and one ``XK_LAST`` word. ``mask`` names every egress lane that takes the word.

Second header word
   ``xhdr1_t``. The sequence number drawn by the replication unit takes the place of the length, which no unit read (the fabric takes its lengths from ``sf_pick_len``). ``vlan`` and ``rtag`` tell the egress lanes where the R-tag goes and whether there is one to remove:

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:32
        - ``ts_ns``, ingress PTP time (``ptp_ns`` of the timestamp record), read only by the host path
      * - 31:27
        - reserved, 0
      * - 26
        - ``vlan``, the frame carries an 802.1Q tag
      * - 25
        - ``rtag``, the frame carries an R-tag
      * - 24:21
        - ``ingress``
      * - 20:19
        - ``cb_role``
      * - 18:3
        - ``rtag_seq``, sequence number of a frame of role 1, else 0
      * - 2
        - ``sched``
      * - 1:0
        - ``tclass``

802.1CB role
   ``cb_role`` of the stream table: 0 none, 1 replicate (numbered at ingress, R-tag inserted by the egress lanes of ports 0 and 4), 2 eliminate (recovery on ports 0 and 4, R-tag removed by every egress lane), 3 reserved and treated as 0.

R-tag
   Six bytes after the 802.1Q tag, or after the source address of an untagged frame: EtherType 0xF1C1, two reserved bytes sent as 0 and ignored on receipt, then the sequence number, most significant byte first. As a 48-bit word with the first byte in bits 7:0 it is ``{seq[7:0], seq[15:8], 16'h0000, 8'hC1, 8'hF1}`` (``rtag_word`` in ``rtl/frer/frer_pkg.sv``).

Transmit FIFO word
   32 data bits and a 4-bit control code, in one 512x36 block. A frame is ``TF_FLAGS``, ``TF_RELEASE``, ``TF_DEADLINE``, then ``TF_DATA`` words and one ``TF_LASTn`` word, or ``TF_LAST_ERR`` when it must end stomped.

Time
----

The time base keeps PTP time as 64-bit nanoseconds with a 32-bit fraction and adds the host's increment (nominally 8 ns) every tick. A signed step is applied once on request. PPS_OUT rises when the nanoseconds pass a multiple of 10^9 and stays high for 100 ms. A step or SET ends a pulse in progress. A rising edge on PPS_IN is timestamped for the host.

The free-running tick count is 32 bits and wraps every 34 s. Release times and deadlines are tick counts, compared modulo 2^32 (``ticks_before``). Nothing ever waits for a time more than 2^31 ticks away.

The cycle timer starts when the host enables the schedule, with the first cycle at the base time. A base time in the past puts the first cycle at the next start on the base time's grid, and no schedule runs before it. The host enables a schedule at least 32 us before its first cycle. With a base time in the past, that is 32 us before the next start on its grid, and with a cycle time under 32 us the host sets the base time ahead instead. While no schedule is enabled, the look-ahead reports every class open for 3,900 ticks, which covers the fabric's commitment horizon. While an enabled schedule waits for its first cycle, it reports no room, so store-and-forward frames wait for the start. It produces the cycle phase in ns and the cycle number. A later step of PTP time moves the cycle starts with it: after a step the timer moves its cycle start by whole cycle times, one per tick, until the phase is in range again. The host must set a base time no more than 65,536 cycles in the past.

The core's copy of time is a tick count advanced by the exact 8/5 ratio (1 or 2 ticks a core cycle in the pattern 2,1,2,1,2 over five cycles) and reloaded from a snapshot every 8 ticks. Its error against ``clk_tx`` stays within ``CORE_ERR_TICKS`` (4 ticks, 32 ns), which the guard band adds to every test.

If the host writes no increment and no step for the holdover interval, the holdover flag is raised. Time and the schedule run on at the last increment.

Cycle tables
------------

Each port has two banks of 256 entries. One is in force, the other is the shadow that the host writes. An entry is 36 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:28
     - gate states of classes 7 to 0 (1 = open). Classes 7 to 4 are reserved and ignored
   * - 27:0
     - interval in ns, 0 ends the list

The minimum interval is 64 ns, and shorter non-zero intervals are taken as 64 ns. Entries run from index 0 in order. The list ends at its first zero interval or after entry 255, and the last entry's gates then hold until the cycle ends. Intervals that run past the cycle time are cut at the cycle end. The cycle time is 32 bits of ns, at least 1 us.

The cycle time, the arrival windows of the stream table and the cycle tables swap together. The host writes the shadow bank, then requests a swap at a PTP time. The swap takes effect at the first cycle start at or after both the requested time and 32 us after the request reached the cycle timer. The second term stops a swap from closing a gate under a store-and-forward frame that the guard band admitted against the old table. It holds because the fabric commits no store-and-forward frame whose projected end lies more than 3,200 ticks (25.6 us) after the core time (Fabric), which leaves 6.4 us for the request's crossing and the look-ahead. The windows change at the cycle start C. The gate engines change their bank ``CT_DELAY`` ticks later, at C plus the cut-through delay, because every scheduled frame accepted under the old windows has its deadline before that instant and every frame accepted under the new ones is released after it. The look-ahead and the guard band use the bank in force at each instant. While a swap is pending, host writes to the shadow bank are dropped and counted, and a second swap request is refused with an error flag. The swap status register shows pending and done.

Gate engine
-----------

The gate engine runs on ``clk_tx`` against the exact cycle phase. Each port's engine and transmit MAC sit at the port and follow copies of the timer state and the tick count that reach them through registers, with every delay compensated, so no ``clk_tx`` path crosses the die in one tick. While no schedule runs, every gate is open. For every port and class it gives two things:

- ``gate_tx[c]``: the gate state ``GATE_LEAD_TICKS + GATE_PIPE_TICKS`` (12) ticks ahead of ``ticks_tx``, to the transmit port in the same clock. The port registers it ``GATE_PIPE_TICKS`` (2) times, so the MAC sees the state 10 ticks ahead. The MAC decides each frame start 10 ticks before its SFD reaches the pins, so the gate it sees then is the gate in force when the SFD leaves, and it delays the gate by its own pipeline for the bytes.
- a look-ahead, to the fabric through a snapshot into ``clk_core``: the gate state now and the tick at which the current open run ends. The snapshot is never more than 40 ticks old where the fabric's arbiters use it, after the fabric's input register. The look-ahead reads the current entry and the next three, and across a cycle start it reads the table that will be in force after it. A class that is open in every entry of the list in force is reported open for 3,900 ticks, as without a schedule, while no swap can take effect within 32 us after the next cycle start. Closer to a swap it is reported open to the end of the cycle, and to the end of the next cycle once the next cycle is known to keep the bank. A class open all cycle therefore admits a frame of any size at every cycle time, except that a cycle shorter than about 6.5 us holds a maximum frame back for up to 32 us and a cycle before a swap, and for about a cycle after it. Any other run that is still open at the end of the fourth entry is reported as closing there, which is safe but can refuse a frame that would fit. Tables should merge neighbouring entries with the same gate states. No report reaches past the close that the tables in force at each instant give. While a class stays open, its reported close never moves earlier, because the fabric's committed frames were admitted against it. The approach of a swap is the exception: a class open all cycle falls back from 3,900 ticks to the cycle ends when a swap can take effect within 32 us after the next cycle start, and to the four entries in the cycle before the swap once the swap is decided. The swap comes at least 32 us after its request, beyond the commitment horizon, so no committed frame depends on the earlier report.

After a step or SET under a running schedule, ``gate_tx`` follows the old grid until the cycle timer takes the new place over, and then the old place until the engine has found its entry in the new one. For every instant from B ticks after the tick at which the step or SET lands in the PTP clock, ``gate_tx`` follows the new time, and the look-ahead follows it in the snapshot that describes that instant. B is 349 ticks (2.79 us) for a SET or a step of 2^22 ns or more, and 276 + n ticks for a smaller step, where n is the number of whole cycle times in the step. Both hold for tables of up to 256 entries, wherever the new place falls in the cycle. They are derived in the time unit's note (Bound after a step or SET). If a swap takes effect at a cycle start that meets an engine's seek before the engine has started the new cycle's list, that engine closes its gates until the following cycle start instead.

Receive path
------------

The receive MAC accepts frames that start with up to seven preamble bytes and an SFD. At the SFD it increments a 4-bit frame tag and toggles the SFD event, and the time base captures the record with that tag. The lane words follow into the receive FIFO. The classifier takes records from the port's timestamp FIFO and pairs each frame with the record of the same tag. Records with older tags are discarded. A frame whose record is missing is dropped with reason ``DROP_NO_TS``.

Oversize is over 1,522 bytes, and over 1,528 bytes on ports 0 and 4. A runt is under 64 bytes. Both, and RX_ER, mark the frame, which then ends stomped if it was cut through and is dropped otherwise.

Classification and policing
---------------------------

The classifier parses the destination and source addresses, one 802.1Q tag, an optional 802.1CB R-tag (EtherType 0xF1C1) and the EtherType. It looks up (VID, PCP) in the port's 64-entry stream table. An untagged frame uses the port's default VID and a PCP of 0, and a priority-tagged frame (VID 0) the port's default VID and the PCP of its tag. A hit gives the class, the egress mask, the two arrival windows, the BAG, the maximum length, the 802.1CB role and the stream number. A miss is class 0 to the port's default egress mask. gPTP frames (EtherType 0x88F7) are trapped to the host.

A class 3 frame is scheduled. Its arrival phase must satisfy open <= phase < close for the window of the bank in its record, else it is dropped with ``DROP_WINDOW``. It is also dropped with ``DROP_NO_SCHED`` while no schedule runs. The SFD occupies the tick ``ticks`` at the receive pins and the frame's n bytes (FCS included) the n ticks after it. The frame is whole at its window close if ``1 + n <= floor((close - phase) / 8)``. Its release is ``ticks + ct_delay`` and its deadline is ``ticks + ct_delay + floor((close - phase) / 8)``. The transmit MAC starts the SFD at the release tick and cuts the frame if a byte is left to send when the tick count reaches the deadline, so a frame is cut at the transmit pins exactly when it was still arriving at its window close at the receive pins. The division is a shift, and its error against PTP time is the rate difference over one window, under 1 ns for a 10 us window.

Classes 2 and 1 are rate-constrained. A frame is dropped with ``DROP_RATE`` if less than the BAG has passed between its timestamp and that of the stream's last accepted frame. A frame that passes this test counts as the stream's last accepted frame even if it later ends with a receive error. Tick counts wrap every 34 s, so a stream that has been silent for 2^28 ticks (2.1 s, far above the largest BAG of 2^24 ticks) or more always passes: a background sweep marks such streams as aged. A frame of classes 1 to 3 that turns out longer than its stream's maximum is marked with ``out_drop`` at its end: a store-and-forward frame is then dropped and a scheduled frame ends stomped, and both are counted with ``DROP_LENGTH``. Class 0 is not policed.

Ingress buffer
--------------

Cells are taken from one free list. Admission keeps a reserve of cells that only scheduled frames may take (register, default 52 cells, two frames of 1,528 bytes), and caps the cells that each store-and-forward virtual output queue may hold (register, default 96). A store-and-forward frame is dropped at its start, when its class is known, if its queue holds ``QUEUE_CAP`` cells or more or only the reserve is left. A dropped frame is still written, its cells are returned at its end, and nothing is queued. A scheduled frame is queued as soon as it is classified. A store-and-forward frame is queued at its end if its status is clean.

There is one virtual output queue per egress destination (eight ports and the host) and class 0 to 2, one multicast queue per class, and one cut-through queue for scheduled frames in arrival order. A scheduled frame is read once for all ports of its mask. A store-and-forward frame to two or more of ports 0 to 7 is queued once on the multicast queue of its class, and its host copy on its host queue. It is dropped at its start only for those two queues, or when its multicast queue holds 29 frames behind its head. Its cells go back to the free list after its last copy has been read.

The head of a multicast queue is shown to the ports of its mask together, and one read serves every port that takes it in the same start. A port whose egress is loaded from elsewhere must cost copies only on itself, which these rules give:

- A port whose own queue of the class holds more than one cell when the head is loaded is left out of it while a port of the mask runs short of work.
- A port that was shown a head of the class, is not among the ports of the start that took it and is within its join limit for the head is declined. It is left out of the heads of the class loaded before it is next ready. A port over its join limit is never declined.
- The head is shown once every other port of its mask is ready, which is when its own queue of the class is empty, it is bound to no reader of the buffer and its lane is within the join limit for the head, or after 48 counted cycles without the ports that are not ready by then. No port is ready in the first 14 cycles after the load. The 48 cycles are counted from the load, a cycle only while a port of the head runs short of work and is within its join limit for the head, because only that wire can run dry while the head waits for the others.
- From the load of a head to its start, or to its time-out, the buffer flags every port still in the head with the head's class on ``sf_mc_wait``. The fabric then gives those lanes no store-and-forward frame of that class or a lower one from another ingress port, so that their backlogs fall to the limit together and no other port takes a lane between the end of the wait and the start. When several ports flag a lane, the port that flagged it first owns it, the lowest-numbered one among those that flagged it in the same cycle, and no other port's flag holds the owner's frames of its flagged class or below. While a multicast queue of class c holds frames, the ports of its last head are flagged for class c - 1 as well, so that no lower class takes their lanes between two heads.
- While a multicast head is shown, the port lanes show no head of their own queues. While a head waits and at most one store-and-forward reader is free, only the ports that it waits for show their own heads, unless it waits for a port over its join limit.
- In the fabric's choice, the ports that join a head go before a port that proposes the same ingress port alone, whatever the turn.

A lane is within its join limit for a head of n bytes while m + 6r + max(n, 60) <= 1,536 ticks, where m is the lane's backlog (the ticks by which the end of its committed frames lies after core time + ``G2W_TICKS`` + 12, at least 0) and r is as in the guard band below, so that its transmit FIFO takes the whole copy. The fabric gives every lane's room to the buffers on ``lane_room``, seven bits from a register. Bit 6 is set while the lane is bound to a frame that is still being moved into it, and bits 5:0 hold the backlog less 12 ticks in steps of 32 ticks rounded up, ceil((m - 12) / 32), at least 0 and held at 63. The 12 ticks are the least that core time advances between the room register and the first test of a head shown on it by the arbiters (8 cycles), so the room is that of the test. For a head of n bytes with max(n, 60) = 32a + b (0 <= b < 32) a buffer takes a lane as within the limit while bits 5:0 are at most L = 47 - a, less 1 when b > 26. Then 32L <= 1,530 - max(n, 60), which is the limit with r = 1, and L falls short of the exact figure by less than one step. A head with L below 0 (n > 1,530) is within the limit of no lane. A lane runs short of work while bits 5:0 are at most 7 (m <= 236).

A port of the mask that no start has taken gets its copy on its own queue when the head leaves, and that copy is dropped alone when the queue is at the cap. A head that no start takes within 64 counted cycles of being shown leaves with no port, and a head shown to no port leaves at once. A cycle is not counted while a port of the head is bound to another frame that is still being moved into its lane (``lane_room`` bit 6), because a lane that took a long frame before the hold moves it for up to about 380 cycles.

The read port delivers one decoded word per core cycle. Slots go first to the cut-through reader and the rest round robin to the two store-and-forward readers. A reader issues a word only while every lane of its mask shows ``lane_ready``. A reader that reaches the writer of a frame still arriving waits for the next word. A frame that ends truncated, with a bad FCS or with an uncorrectable SECDED error ends with ``XK_LAST`` and ``err``. A single-bit error is corrected and counted.

Fabric
------

The fabric tracks every ingress buffer's readers and every egress lane. It starts at most one reader per ingress port per cycle.

- Scheduled: an ingress port with a scheduled frame at the head of its cut-through queue and its cut-through reader free requests every lane of the frame's mask. Each lane offers itself to the lowest-numbered requesting ingress port while the lane is free. The reader starts when every lane of its mask offers itself in the same cycle. There is no gate test, because the release time and the deadline pin the frame on the wire. While any scheduled request for a lane is waiting, the lane starts no store-and-forward frame.
- Store and forward: for each lane, the arbiter takes the highest class whose gate is open and which has a frame that passes the guard band, and round-robins among the ingress ports within that class. While a buffer flags the lane on ``sf_mc_wait`` for class c, no frame of class c or below is taken from any other ingress port, and none below class c from that buffer's own port. The first port to flag a lane, or the lowest-numbered of those that flag it first in one cycle, owns it until its flags fall, and its frames of its flagged class or below are held by no other port's flag. It picks the next frame while the current one is still being moved, so minimum-size frames leave back to back.

The guard band admits a store-and-forward frame of n bytes if ``start + max(n, 60) + 4 + 20 + 8 + 6r + CORE_ERR_TICKS <= close`` and ``start + max(n, 60) + 24 <= core_now + 3200``. ``start`` is the later of the core time plus ``G2W_TICKS`` and the end of the frames already committed to the port, ``close`` is the end of the class's open run from the look-ahead, and r is 1 if an R-tag will be inserted. The 20 ticks are the preamble, SFD and interframe gap of the frame itself. The 8 ticks keep the interframe gap whole when a scheduled frame's preamble, which starts 7 ticks before its release, follows the close. The horizon of 3,200 ticks bounds the commitment that a swap must wait for (Cycle tables). All terms are ticks.

Crossbar buses carry a fixed number of pipeline registers. A lane stays bound to one source from a frame's ``XK_HDR0`` word to its ``XK_LAST`` word. The crossbar has a register stage on each side of the die, one for the sources of ports 0 to 3 and one for ports 4 to 7 and the host.

Every signal between a port's ingress buffer or transmit port and the fabric leaves its unit from a register and enters the other unit through a register, with no logic between the two. This holds for the heads, picks and picked lengths, starts, done pulses, lane words, ``lane_ready``, ``lane_room`` and ``sf_mc_wait``, and for ``gate_open``, ``gate_close`` and ``core_now`` where they enter the fabric.

Lane flow control: every egress lane has an input FIFO of at least 32 words and asserts ``lane_ready`` while at least 16 are free. The time from a change of ``lane_ready`` to the last word issued against the old value reaching the lane FIFO is at most 12 cycles.

Transmit path
-------------

The egress lane turns crossbar words into transmit FIFO words. For a scheduled frame it writes the release and the deadline. The lanes of ports 0 and 4 insert the R-tag into a frame of role 1, and every lane removes it from a frame of role 2 that carries one (``doc/units/frer.rst``, Wiring in the switch). The deadline moves by +6 ticks for an inserted R-tag and -6 ticks for a removed one, and the egress gate term is not shifted.

The transmit MAC takes one frame at a time:

- Scheduled: it waits until the release tick and starts the SFD at the transmit pins on it. When an R-tag is inserted, the class 3 gate close is applied 6 ticks late, because the copy is 6 bytes longer than the frame that was policed against its window. If the class 3 gate (``gate_tx[3]``) is closed at the release, the frame is dropped and counted. If the release has already passed, the frame is dropped as late and counted. If the wire is still in the last two ticks of the previous frame's interframe gap at the release, the frame starts when the gap ends and is treated as released that many ticks later, for the gate and the deadline. A wire busy for longer drops it as late. It cuts the frame and ends it with a stomped FCS at the first tick at which a byte of the frame is left to send and either the deadline has been reached or ``gate_tx[3]`` has closed. Padding is not counted against the deadline.
- Store and forward: it starts as soon as the wire is free and the class gate is open. A frame still being sent when its class gate closes is cut and stomped, which the guard band should never allow.
- It pads frames to 64 bytes with the FCS, computes a fresh FCS, and sends it inverted (stomped) when the frame's last word is ``TF_LAST_ERR`` or when it is cut. The interframe gap is 12 bytes.

Host frame path
---------------

The host has a port of its own into the switch, built in ``host_frames`` (``doc/units/host_frames.rst``) and reached through register block 0x07.

- Every frame whose mask names the host (a trapped gPTP frame, a stream with the trap bit, or a default mask with bit 8) reaches the host lane and is written into a 4 KiB receive buffer with its ingress port, its length without FCS and its ingress PTP time. The host lane is always ready, so the host never holds back a buffer's reader. A frame that does not fit, or that ends with ``err``, is dropped whole at its end and counted.
- The host writes a frame into a 4 KiB transmit buffer and sends it to one egress port in class 0, 1 or 2. The frame enters the fabric as a store-and-forward frame of source 8, under the same class gate, guard band and round robin as a frame of any ingress port, so it never delays a scheduled frame.
- Every host frame returns the PTP time of the tick in which its SFD is at the transmit pins, with its egress port and the sequence number that its send was given. A host frame is started only after the previous one's timestamp has come back, or after 4,096 core cycles, when its record is marked lost.
- Timestamps are the low 32 bits of the time base's official PTP nanoseconds (``doc/units/time.rst``). An egress timestamp is exact to the tick of the SFD at the pins. An ingress timestamp is the PTP time of the record's tick, which lies from 0 to 1 tick after the SFD's pin tick in simulation and from 0 to 2 ticks on the device (``doc/budgets.rst``, Host timestamps).

Budgets
-------

Scheduled latency, pin to pin, is the cut-through delay, 125 ticks (1.0 us) by default, set in ticks by the global register ``CT_DELAY``. The worst internal path from the receive pins to the transmit MAC must end before the release, and the derivation is in ``doc/budgets.rst``. Latency variation comes from the timestamp capture (the SFD toggle is sampled in ``clk_tx``, two ticks of uncertainty) and from a start that waits up to two ticks for the interframe gap, and nothing else.

802.1CB
-------

The two modules of the unit (``rtl/frer``, ``doc/units/frer.rst``) sit in ``frer_unit`` in ``switch_core``. The classifiers of ports 0 and 4 make the lookups and report the ends of the copies, and the results go to the ingress buffers, where a held cut-through copy waits as its entry of the cut-through ring. The rules:

- Ports 0 and 4 are the redundant pair. The replication unit numbers each stream's frames and sends them to both with an R-tag. Frames of a role 1 stream must arrive without an R-tag.
- The elimination unit runs the vector recovery algorithm per stream. A sequence number is provisional from the moment the R-tag is read until its copy ends. It is committed only when that copy ends good (clean status, not over ``MAX_LEN`` in classes 1 to 3, and not dropped by the classifier) and is withdrawn otherwise, so a second copy that arrives later is then forwarded. A second copy that arrives while the first is still provisional is held in its ingress buffer until the first copy ends.
- When ports 0 and 4 present the same stream in one cycle, port 0's lookup is taken first and port 4's sees its result.

Every stream of a port's stream table has one recovery entry, and ports 0 and 4 share the 64 entries, so a redundant stream must have the same entry number in both ports' tables. The history holds ``CB_HISTORY`` numbers (1 to 16, default 16), ``recov`` and the ``CB_HISTORY - 1`` numbers behind it. A number ``CB_HISTORY`` or more ahead of ``recov``, or more than ``CB_HISTORY - 1`` behind it, is a rogue and is discarded. A stream whose last passed copy is 3 to 4 sweep intervals old is reset, and its next copy passes whatever its number. The interval is ``CB_RESET_INTERVAL`` units of 1,024 core cycles, by default 26 units (340.8 us), which resets a stream after 1.02 to 1.36 ms. A stream that a port is handling is never reset, and a core reset resets every entry.

Held copies
~~~~~~~~~~~

A held copy keeps its own release tick and deadline, taken from its own timestamp and window. It is never given a later release, because a later start would take the egress wire from the frames that the schedule placed behind it, and the deadline would cut it in any case. When the first copy ends bad and the held copy is released for forwarding, the transmit MAC treats it like any other scheduled frame: it starts on its release tick if it has reached the MAC in time and the wire is free, or when the gap ends as above, and otherwise it is dropped as late and counted (transmit counter 0x03). A held store-and-forward copy is simply forwarded after its release.

A scheduled copy released for forwarding leaves on its release tick when both of these hold:

- The first copy ended at the receive pins at least ``CB_HOLD_LEAD`` ticks (96) before the held copy's release tick. A copy that ends by the loss of its receive clock counts as ending 64 ticks after its last byte, the limit of the clock-loss watchdog. The figure is derived in ``doc/budgets.rst``.
- If the first copy was sent to the same egress port, the wire is free again: a first copy cut after k bytes leaves the wire, with its stomped FCS, gap and the next preamble, k + 24 ticks after its own release.

Path skew
~~~~~~~~~

The skew s of a frame is the time from the SFD of its earlier copy to the SFD of its later copy at the receive pins of ports 0 and 4, in ticks. For a stream with frames of at most n bytes (FCS and R-tag included) to the same egress port on both paths:

- With ``s >= n + max(20, CB_HOLD_LEAD - CT_DELAY)`` the copies do not overlap on the egress wire. The later copy's R-tag is complete 22 bytes after its SFD, at least 42 ticks after the first copy's last byte, and both take the same receive path, so the first copy's end reaches the elimination unit before the later copy's lookup. No copy is held, and the frame leaves once if either copy is good, whatever the first copy's fault. At the default ``CT_DELAY`` of 125 ticks the bound is ``n + 20``.
- With a smaller skew the later copy is held while the first is provisional. The frame then survives the loss of a copy before its R-tag, and a first copy cut after k bytes when ``s >= k + 24`` and the cut is known ``CB_HOLD_LEAD`` ticks before the later copy's release. A first copy that ends bad at its last byte loses the frame on both paths, because the later copy's slot on the egress wire has passed. This is the price of cutting through, and no rule inside the switch can recover it.

The skew also has an upper limit, so that the later copy still falls inside the history and the entry is not reset between the two copies. The limits are schedule constraints of the host's schedule and are given in ``doc/interface.rst`` (802.1CB schedule constraints).

Register bus
------------

The host interface is the only master. ``register_tree`` takes each request from the master, carries it to the unit that owns the address and brings the reply back. Every unit has its own slave port with a local word address. A per-port unit of the port block sees the register number in bits 7:0 and zeros above. A stream table sees its port in bits 15:12 and the offset in bits 11:0. The fabric serves unit 4 of every port and sees the port in bits 15:12 and the register in bits 7:0. The cycle and time blocks see address bits 15:0:

.. code-block:: systemverilog

   input  logic        reg_req,     // one-cycle request
   input  logic        reg_we,
   input  logic [15:0] reg_addr,    // word address inside the unit's window
   input  logic [31:0] reg_wdata,
   output logic        reg_ack,     // one cycle, 1 to 48 cycles after reg_req, once per request
   output logic [31:0] reg_rdata    // valid with reg_ack

The master issues no request before the previous one is acknowledged or has timed out, and gives up after 64 cycles. A slave in reset does not acknowledge. All slaves run on ``clk_core``.

Register tree
~~~~~~~~~~~~~

The slaves are split into eleven groups. Each group has a request stage and a reply stage of its own, so that both can be placed next to its units and only registered signals cross the die:

.. list-table::
   :header-rows: 1

   * - Group
     - Slaves
     - Addresses
   * - port p (0 to 7)
     - classifier port unit (unit 0), ``rx_port`` (unit 1), ``ingress_buffer`` (unit 2), ``tx_port`` (unit 3), stream table
     - block 0x01 with port p and unit 0 to 3, block 0x02 with port p
   * - fabric
     - ``fabric``
     - block 0x01 with port 0 to 7 and unit 4
   * - time
     - cycle tables, time registers
     - blocks 0x03 and 0x04
   * - 802.1CB
     - ``frer_eliminate`` (offsets 0x0000 to 0x0FFF), ``frer_replicate`` (0x1000 to 0x1FFF)
     - block 0x06
   * - host frames
     - ``host_frames``
     - block 0x07

The root compares ``m_addr`` with the addresses of every group in every cycle and registers the hits. The master sets ``m_addr`` at least one cycle before it raises ``m_req`` and holds it until the acknowledge, so in the cycle of ``m_req`` the registered hits belong to the request, and only the AND of ``m_req`` with a registered hit crosses the die. A simulation assertion in ``register_tree`` fails if ``m_addr`` changes in the cycle of ``m_req``. The group that is addressed loads its request registers (request, write enable, address and write data), and the other groups keep theirs. The group then decodes the slave from its own registered address and raises that slave's ``reg_req`` for one cycle. No two groups share a request register or a decoder, so the address of a slave never leaves its group. Yosys merges flip-flops with equal inputs even under ``(* keep *)``, and loading only the addressed group gives each group's registers their own enable, which keeps them apart. ``scripts/regbus_netlist.py --json <build>/synth/marsala_top.json`` checks this in the synthesized netlist. It finds the flip-flops whose D input is a bit of ``m_addr``, groups them by clock enable, and fails unless there are eleven groups with the expected address bits and no LUT or carry cell is fed, directly or through other logic, by the address flip-flops of two groups.

Each group also keeps an active flag, loaded at every ``m_req`` with whether that request addressed the group. The group gathers the acknowledges and read data of its slaves in an AND-OR under the slave decoded from its held address and the active flag, and registers the result. The fabric, 802.1CB and host frame groups have one slave each and register its read data ungated, and the root ANDs that data with a registered copy of the group's active flag. The root ORs the eleven registered replies into ``m_ack`` and ``m_rdata``, which are registers too. An acknowledge from any slave other than the target of the last request is therefore dropped.

With ``m_req`` asserted in cycle 0 and a slave that acknowledges L cycles after its request:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - the slave's ``reg_req``, with ``reg_we``, ``reg_addr`` and ``reg_wdata``
     - 1
   * - the slave's ``reg_ack`` and ``reg_rdata``
     - 1 + L
   * - ``m_ack``, with ``m_rdata``
     - 3 + L
   * - ``m_ack`` for a miss, with ``m_rdata`` zero
     - 1

The single-cycle decoder that the tree replaced took L + 2 cycles. Its request and reply crossed the die in one cycle each, and synthesis shared the address decoders of the eight classifiers.

``m_rdata`` changes only in a cycle in which ``m_ack`` is asserted and holds its value otherwise. ``m_ack`` follows each acknowledge of the target slave, one cycle for one. The tree reads ``m_we`` and ``m_wdata`` only in the cycle of ``m_req``, and ``m_addr`` in that cycle and the one before, so the master may change them afterwards. It takes a request in any cycle, and only the master's rule of one outstanding request keeps the replies apart. A request that comes before the previous one is answered moves the active flags, and the earlier reply is then dropped unless it comes from the new target or its ``reg_ack`` falls in the cycle of the new ``m_req``.

A request that addresses no group is a miss: a block other than 0x01 to 0x04, 0x06 and 0x07, an offset of 0x2000 or more in block 0x06, a port above 7 in blocks 0x01 and 0x02, or a unit above 4 in block 0x01. The root acknowledges it in the next cycle with ``m_rdata`` zero, and no slave sees it, so a write to such an address is dropped. A miss clears the active flag of every group.

Every register of the tree is cleared by ``rst_core``, so ``m_ack``, ``m_rdata`` and every ``*_req`` output are zero during and right after the reset. While ``rst_core`` is asserted the tree takes no request and gives no acknowledge. A request in the first cycle after ``rst_core`` is released is taken and carried like any other. The time registers may then wait up to 8 more cycles for their crossing reset (``doc/units/time.rst``, Registers). The host interface itself raises no ``m_req`` while ``rst_core`` is asserted.

The tree holds no pending state, so a slave that never answers cannot block it. The master gives up after 64 cycles and reports a time-out, and its next request is carried as usual. If that slave acknowledges later, the acknowledge reaches the master only when the slave is the target of the last request, where it can be taken for the acknowledge of that request. The replaced decoder stayed pending after such a request and dropped every later request until a core reset.

Ports of ``register_tree`` (``rtl/host/register_tree.sv``), all on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - clock and asynchronous reset
   * - ``m_req``, ``m_we``, ``m_addr``, ``m_wdata``
     - in
     - 1, 1, 24, 32
     - request from ``host_if``. ``m_req`` is a one-cycle pulse
   * - ``m_ack``, ``m_rdata``
     - out
     - 1, 32
     - registered reply to ``host_if``
   * - ``port_req[p][u]``
     - out
     - 8 x 5
     - request of port p's unit u (0 to 3) and of its stream table (u = 4)
   * - ``port_we[p]``, ``port_wdata[p]``
     - out
     - 8 x 1, 8 x 32
     - shared by the five slaves of port p
   * - ``port_addr[p]``
     - out
     - 8 x 16
     - ``{8'd0, register}`` for units 0 to 3
   * - ``stream_addr[p]``
     - out
     - 8 x 16
     - ``{p, offset}`` for the stream table
   * - ``port_ack[p][u]``, ``port_rdata[p][u]``
     - in
     - 8 x 5, 8 x 5 x 32
     - replies of port p's slaves
   * - ``fabric_req``, ``fabric_we``, ``fabric_addr``, ``fabric_wdata``
     - out
     - 1, 1, 16, 32
     - fabric request, address ``{p, 4'd0, register}``
   * - ``fabric_ack``, ``fabric_rdata``
     - in
     - 1, 32
     - fabric reply
   * - ``cycle_req``, ``time_req``
     - out
     - 1, 1
     - requests of the cycle tables (block 0x03) and the time registers (block 0x04)
   * - ``time_group_we``, ``time_group_addr``, ``time_group_wdata``
     - out
     - 1, 16, 32
     - shared by both, address bits 15:0 of ``m_addr``
   * - ``cycle_ack``, ``cycle_rdata``, ``time_ack``, ``time_rdata``
     - in
     - 1, 32, 1, 32
     - replies of the time group
   * - ``hostq_req``, ``hostq_we``, ``hostq_addr``, ``hostq_wdata``
     - out
     - 1, 1, 16, 32
     - request of the host frame path (block 0x07), address bits 15:0
   * - ``hostq_ack``, ``hostq_rdata``
     - in
     - 1, 32
     - reply of the host frame path

Unit ports
----------

Arrays indexed by port are packed, with port 0 in the lowest bits. ``xword_t`` and the other types are from ``tsn_pkg``. Every unit resets with the reset of its own clock; ``arst`` is the global reset, asynchronous and active high.

``rx_port`` (one per port, parameter ``PORT``):

.. code-block:: systemverilog

   input  logic        rx_clk,
   input  logic [7:0]  rx_data,        // IDDR outputs, {falling nibble, rising nibble}
   input  logic        rx_dv,          // RX_CTL, rising edge
   input  logic        rx_ctl_fall,    // RX_CTL, falling edge
   input  logic        clk_tx, rst_tx, // clock-loss watchdog
   input  logic        arst,
   input  logic        clk_core, rst_core,
   input  logic        host_rx_reset,  // clk_core level: PHY_RESET bit or CONTROL pulse stretched
   output logic        sfd_toggle,     // rx_clk register, to time_base
   output logic [3:0]  sfd_tag,        // rx_clk register, stable 16 ticks after each toggle
   output logic        lane_valid,     // clk_core from here on
   output lane_t       lane,
   output logic [3:0]  lane_tag,       // with sof
   output rx_status_t  lane_status,    // with eof
   output logic        rx_clock_ok,
   input  logic        reg_req, reg_we, input logic [15:0] reg_addr, input logic [31:0] reg_wdata,
   output logic        reg_ack, output logic [31:0] reg_rdata   // port unit 1

``time_base`` and ``gate_engine``, one instance each for all ports, wrapped in ``time_unit``:

.. code-block:: systemverilog

   input  logic        clk_tx, rst_tx, arst,
   input  logic        clk_core, rst_core,
   input  logic [15:0]       ct_delay,     // clk_core, CT_DELAY register
   input  logic [7:0]        sfd_toggle,   // rx_clk[i] registers
   input  logic [7:0][3:0]   sfd_tag,
   output logic [7:0]        ts_valid,     // clk_core, head of each timestamp FIFO
   output ts_rec_t [7:0]     ts_rec,
   input  logic [7:0]        ts_pop,
   output ticks_t            ticks_tx,     // clk_tx, free-running count
   output logic [7:0][3:0]   gate_tx,      // clk_tx, gate of classes 3..0 per port
   output ticks_t            core_now,     // clk_core copy of the tick count
   output logic              core_bank,    // clk_core, bank in force (same snapshot as core_now)
   output logic              core_swap_pending,
   output logic [7:0][3:0]   gate_open,    // clk_core snapshot
   output ticks_t [7:0][3:0] gate_close,   // clk_core snapshot, end of the open run
   output logic              holdover,     // clk_core
   output logic              irq_pps_in, irq_swap_done,   // clk_core pulses
   output logic              err_swap_refused, err_shadow_write,   // clk_core pulses
   output logic              pps_out,
   input  logic              pps_in,       // raw pin
   // two register slaves: time block (0x04) and cycle table block (0x03, all ports)
   input  logic time_reg_req, ..., output logic time_reg_ack, ...
   input  logic cyc_reg_req, ...,  output logic cyc_reg_ack, ...

``classifier`` (one per port):

.. code-block:: systemverilog

   input  logic        clk_core, rst_core,
   input  logic        arst,               // keeps the port registers over a core reset
   input  logic        lane_valid, input lane_t lane, input logic [3:0] lane_tag,
   input  rx_status_t  lane_status,
   input  logic        ts_valid, input ts_rec_t ts_rec, output logic ts_pop,
   input  logic [15:0] ct_delay,
   input  logic        core_bank,          // selects which window bank the host reaches
   input  logic        core_swap_pending,
   output logic        out_valid,          // lane into the buffer, same words, any fixed delay
   output lane_t       out_lane,
   output rx_status_t  out_status,         // with eof
   output logic        cls_valid,          // once per frame, at or before the out_lane eof word
   output cls_t        cls,
   output logic        out_drop,           // with eof: length over the stream's maximum
   output logic        err_shadow_write,
   // register slaves: stream table (0x02, port p) and port unit 0
   input  logic st_reg_req, ..., input logic port_reg_req, ...

``ingress_buffer`` (one per port):

.. code-block:: systemverilog

   input  logic        clk_core, rst_core,
   input  logic        arst,             // keeps SCHED_RESERVE and QUEUE_CAP over a core reset
   input  logic        in_valid, input lane_t in_lane, input rx_status_t in_status,
   input  logic        cls_valid, input cls_t cls,
   input  logic        in_drop,          // with eof: treat like a bad status
   output logic [8:0][2:0]        sf_head_valid,   // per destination and class 0..2
   output logic [7:0][2:0]        sf_head_mc,      // the head of a port lane's slot is a multicast head
   output logic [7:0][2:0]        sf_mc_wait,      // a multicast head waits for the lane or is shown to it, registered
   output logic [7:0][2:0]        sf_head_replicate, // the head of a port lane's slot is of role 1
   input  logic [7:0][2:0]        sf_pick,         // per egress lane 0..7, one class or none
   output logic [7:0][10:0]       sf_pick_len,     // max(n, 60), n bytes without FCS, registered
   output logic        ct_head_valid,
   output logic [8:0]  ct_head_mask,
   input  logic        start_valid,
   input  logic        start_sched,      // 1 cut-through reader on ct_head_mask
   input  logic [8:0]  start_lanes,      // store and forward: lanes, several only for a multicast head
   input  logic [1:0]  start_class,      // store and forward: class
   output logic        ct_done,          // pulse, cut-through reader free again
   output logic        sf_done,          // pulse, one store-and-forward reader free again
   input  logic [8:0]  lane_ready,
   input  logic [7:0][6:0] lane_room,    // per lane: bound, ceil((m - 12) / 32) held at 63
   output xword_t      xout,             // registered
   output logic        err_uncorrectable,
   input  logic reg_req, ...             // port unit 2

After a start in cycle t the buffer shows the new head signals of that queue from cycle t + 3 at the latest, and the fabric does not start the same queue again for 4 cycles.

A slot (port lane e, class c) shows either the queue of e and c or the multicast head of c, flagged on ``sf_head_mc[e][c]``, and changes sides only after four cycles with its valid flag low. ``sf_head_replicate[e][c]`` flags a head of 802.1CB role 1 and is registered in the same cycle as that head's valid flag. A start whose lanes show the multicast head takes it for all of them in one read. Its other lanes lose it from their slots at t + 3 as well, and the fabric starts no multicast head of that port for 8 cycles after the start.

``sf_pick[e]`` names at most one class. Two cycles later ``sf_pick_len[e]`` holds max(n, 60) of that class's head for destination e, where n is its length without FCS, as the head stood in the cycle after the pick, and 0 when no class was named. The host destination has no guard band and takes no length.

``fabric`` (one instance):

.. code-block:: systemverilog

   input  logic        clk_core, rst_core,
   input  ticks_t      core_now,
   input  logic   [7:0][3:0] gate_open,
   input  ticks_t [7:0][3:0] gate_close,
   input  logic [8:0][8:0][2:0]       sf_head_valid,   // [ingress][dest][class]
   input  logic [8:0][7:0][2:0]       sf_head_mc,      // [ingress][lane][class]
   input  logic [8:0][7:0][2:0]       sf_mc_wait,      // [ingress][lane][class]
   input  logic [8:0][7:0][2:0]       sf_head_replicate, // [ingress][lane][class], read for lanes 0 and 4
   output logic [8:0][7:0][2:0]       sf_pick,         // [ingress][lane][class]
   input  logic [8:0][7:0][10:0]      sf_pick_len,     // [ingress][lane], max(n, 60)
   input  logic [8:0]                 ct_head_valid,
   input  logic [8:0][8:0]            ct_head_mask,
   output logic [8:0]                 start_valid, start_sched,
   output logic [8:0][8:0]            start_lanes,
   output logic [8:0][1:0]            start_class,
   input  logic [8:0]                 ct_done, sf_done,
   input  xword_t [8:0]               xin,          // from the ingress buffers (8 = host source)
   output xword_t [8:0]               xout,         // to the egress lanes (8 = host)
   input  logic [8:0]                 lane_ready_in,   // from the egress lanes
   output logic [8:0]                 lane_ready_out,  // to the ingress buffers
   output logic [7:0][6:0]            lane_room,       // to the ingress buffers
   input  logic reg_req, ...                           // port unit 4 of all ports, reg_addr[15:12] = port

``tx_port`` (one per port):

.. code-block:: systemverilog

   input  logic        clk_core, rst_core,
   input  logic        clk_tx, rst_tx,
   input  xword_t      xin,              // from the fabric, already selected for this lane
   output logic        lane_ready,
   input  ticks_t      ticks_tx,
   input  logic [3:0]  gate_tx,
   output logic [7:0]  tx_data,          // clk_tx, {falling nibble, rising nibble} to the ODDR
   output logic        tx_en,
   output logic        tx_err,
   output logic        host_sfd,         // clk_tx register, a host frame's SFD reaches the pins 8 ticks later
   input  logic reg_req, ...             // port unit 3

``time_unit`` has one more output, ``ptp_ns_tx`` (``clk_tx``), bits 31:0 of the official PTP nanoseconds of the instant that ``ticks_tx`` shows.

``host_frames`` (one instance):

.. code-block:: systemverilog

   input  logic        clk_core, rst_core,
   input  logic        clk_tx, rst_tx,
   input  logic [31:0] ptp_ns_tx,                      // clk_tx, official PTP ns of ticks_tx
   input  xword_t      lane_in,                        // xout[HOST]
   output logic        lane_ready,                     // lane_ready_in[HOST]
   output logic [8:0][2:0]  sf_head_valid,             // [dest][class], dest 8 never set
   input  logic [7:0][2:0]  sf_pick,
   output logic [7:0][10:0] sf_pick_len,
   input  logic        start_valid, input logic [3:0] start_dest, input logic [1:0] start_class,
   output logic        sf_done,
   input  logic [8:0]  lane_ready_out,                 // from the fabric
   output xword_t      source_out,                     // xin[HOST]
   input  logic [7:0]  host_sfd,                       // clk_tx, one register from each tx_port
   output logic        irq_rx, irq_ts, irq_drop,      // clk_core, to host_if
   input  logic reg_req, ...                           // block 0x07

``host_if`` (one instance):

.. code-block:: systemverilog

   input  logic        qspi_sck, qspi_cs_n,
   input  logic [3:0]  qspi_io_i,
   output logic [3:0]  qspi_io_o,
   output logic        qspi_io_oe,
   input  logic        arst,
   input  logic        clk_core, clk_tx,
   input  logic [7:0]  rx_clk,
   output logic        rst_core, rst_tx,              // from arst and the soft resets
   output logic [7:0]  host_rx_reset,                 // clk_core levels to each rx_port
   output logic        m_req, m_we, output logic [23:0] m_addr, output logic [31:0] m_wdata,
   input  logic        m_ack, input logic [31:0] m_rdata,
   output logic [15:0] ct_delay,
   output logic [7:0]  phy_reset_n,
   input  logic [7:0]  phy_int_n,                     // raw pins
   input  logic [7:0]  rx_clock_ok,
   input  logic        holdover, irq_pps_in, irq_swap_done,
   input  logic        err_swap_refused, err_shadow_write, err_uncorrectable,
   input  logic        irq_rx, irq_ts, irq_drop,      // host frame path, IRQ_STATUS bits 4 to 6
   output logic        host_irq_n,
   output logic [1:0]  mdc, mdio_o, mdio_oe,
   input  logic [1:0]  mdio_i

``switch_core`` holds every unit and the register tree. The chip top ``marsala_top`` holds only the PLL, the I/O primitives and ``switch_core``:

.. code-block:: systemverilog

   input  logic            clk_core, clk_tx,
   input  logic            arst,              // RESET_N low or PLL unlocked
   input  logic [7:0]      rx_clk,
   input  logic [7:0][7:0] rx_data,           // IDDR outputs, rx_clk[i]
   input  logic [7:0]      rx_dv, rx_ctl_fall,
   output logic [7:0][7:0] tx_data,           // clk_tx, to the ODDR
   output logic [7:0]      tx_en, tx_err,
   output logic [7:0]      phy_reset_n,
   input  logic [7:0]      phy_int_n,
   output logic [1:0]      mdc, mdio_o, mdio_oe,
   input  logic [1:0]      mdio_i,
   input  logic            qspi_sck, qspi_cs_n,
   input  logic [3:0]      qspi_io_i,
   output logic [3:0]      qspi_io_o,
   output logic            qspi_io_oe,
   output logic            host_irq_n, pps_out,
   input  logic            pps_in
