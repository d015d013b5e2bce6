Host frame path
===============

``host_frames`` gives the host its own Ethernet port into the switch. It takes the frames that reach the fabric's host lane (``xout[HOST]``) into a receive buffer, with the ingress port, the length and the ingress timestamp of each, and it is the fabric's ninth source (``HOST``) for the frames that the host writes into its transmit buffer. Every host frame returns the PTP time at which its SFD left the transmit pins. The host reaches both buffers and the timestamps through register block 0x07 (``doc/interface.rst``), which is a group of its own on the register tree. The unit is one file, ``rtl/host/host_frames.sv``, placed next to ``host_if`` and the time base at the top of the die.

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - Reset
   * - receive buffer, transmit buffer, source towards the fabric, register slave, counters
     - ``clk_core``
     - ``rst_core``
   * - egress timestamp capture
     - ``clk_tx``
     - ``xrst_tx``, from ``rst_tx`` or ``rst_core`` through ``reset_sync``
   * - record crossing to ``clk_core``
     - both
     - ``xrst_tx`` and ``xrst_core``, the crossing reset as one unit

Receive buffer
--------------

The buffer is 512 words of 64 bits in two DP16KD (4 KiB). A frame takes one descriptor word and one word for every eight bytes, so it holds two frames of 1,518 bytes or 56 gPTP frames of 64 bytes. The descriptor holds the ingress PTP time in bits 63:32, the ingress port in bits 15:12 and the length in bytes without FCS in bits 10:0.

The host lane's words enter through a register, with no logic in front. The writer works on them as follows:

- ``XK_HDR0`` opens a frame. Its descriptor slot is reserved at the write pointer, and the data follow it.
- ``XK_HDR1`` gives the ingress port and the ingress timestamp (``ts_ns``, below).
- Every ``XK_DATA`` word and the ``XK_LAST`` word are written while the buffer has a free word. A word that finds the buffer full marks the frame as overflowed and is not written.
- At ``XK_LAST`` the length is known. A frame that ends with ``err`` or that overflowed is discarded: the write pointer goes back to the descriptor slot and the frame is counted by its reason. Otherwise the descriptor is written in the next cycle, which is always an idle cycle or the ``XK_HDR0`` of the next frame, and the frame is committed.

The host lane is always ready. ``lane_ready_in[HOST]`` is a register that is high except in ``rst_core``, so the host never holds back a reader in a buffer, and a scheduled frame whose mask includes the host (a stream with the trap bit) is never delayed by it. The price is that the host loses frames when it does not read fast enough. A frame is kept whole or not at all, and every lost frame is counted (receive counters 0x11 and 0x12). We chose a drop at the end of the frame over a drop at its start because the length of a cut-through frame is not known at its start.

The host receives a frame as it arrived, an R-tag of role 2 included. It reads the head frame through ``HF_RX_INFO``, ``HF_RX_TS`` and the data window ``HF_RX_DATA``, whose word i holds bytes 4i to 4i + 3 of the frame with the first byte in bits 7:0. Reads have no side effects, so a QSPI retry or a burst that runs past the end of the frame does no harm. A write to ``HF_RX_POP`` releases the head frame. Every read of the buffer is one block RAM read, and the slave acknowledges 3 cycles after its request (L = 3 in ``doc/units/host_if.rst``), so every read returns valid data on the first attempt.

The head's descriptor is not copied out of the buffer. Between window reads the read port rests on the head's descriptor slot, so ``HF_RX_INFO`` and ``HF_RX_TS`` take the port and the time from the RAM output. A window read moves the port away only until its acknowledge, and the host makes no request before that. The length alone is kept in flip-flops, because the pointer adder of ``HF_RX_POP`` would otherwise start at the slow clock-to-out of the block RAM.

Transmit buffer and source
--------------------------

The transmit buffer is 512 words of 64 bits in two DP16KD (4 KiB). The host writes a frame as 32-bit words to the ``HF_TX_DATA`` window, first byte in bits 7:0, and then writes ``HF_TX_SEND`` with the length in bytes without FCS (14 to 1,518), the egress port (0 to 7) and the class (0 to 2). Every address of the window takes the next word, so a QSPI burst can write a whole frame. The send takes the words written since the previous send. It is refused and counted (transmit counter 0x14), and the words are discarded, when the length is out of range, when the number of words is not the length rounded up to whole words, when a word of the frame found the buffer full, or when eight frames already wait. A class of 3 is refused too, because scheduled frames come only from the ingress ports. The transmit MAC pads the frame and adds the FCS.

An accepted send is queued in a descriptor FIFO of eight entries and gets a sequence number, the count of accepted sends modulo 256 since ``rst_core``. ``HF_TX_STATUS`` shows the number that the next send will get.

The source follows the ingress buffer's store-and-forward interface (``doc/spec.rst``, Unit ports), with one reader and one queue:

- The head frame raises ``sf_head_valid[HOST][port][class]``, and ``ct_head_valid[HOST]`` is always low.
- ``sf_pick_len[HOST][e]`` is max(n, 60) two cycles after ``sf_pick[HOST][e]`` names the head's class on the head's port, and 0 otherwise.
- On ``start_valid[HOST]`` the reader sends ``XK_HDR0`` (data 0), ``XK_HDR1`` (ingress 8, class, length, ``sched`` 0), the data words and ``XK_LAST``, each only while ``lane_ready_out`` of its lane is high, and pulses ``sf_done[HOST]`` with the last word. Its mask names the one egress lane.
- The head valid falls in the cycle after the start, and the next head is shown only after the frame's egress timestamp has come back or its wait has timed out (below).

Every input from the fabric is registered as it enters, and every output leaves from a register. The lane-ready loop through this source is one input register, one block RAM read and one output register, shorter than the loop through an ingress buffer, so it stays within the 12 cycles of the specification. The transmit RAM's output register is cleared behind the two header phases, so the header words need only the ingress and class bits of ``XK_HDR1`` ORed onto it.

The host's frames are store-and-forward frames for the fabric. The egress arbiter admits one only when its class gate is open and the frame passes the guard band, so it never delays a scheduled frame or overruns a gate close. Within its class it takes its turn with the ingress ports in the arbiter's round robin, so it can neither starve the ports nor be starved by them.

One host frame at a time
~~~~~~~~~~~~~~~~~~~~~~~~

A host frame is started only after the previous one's egress timestamp has come back. This gives a simple match between frames and timestamps and costs no throughput that the host could use: a frame's timestamp comes back within a few microseconds of its start, and the QSPI port needs 2.6 us to write even a 64-byte frame. The fabric commits no store-and-forward frame whose end lies more than 3,200 ticks after the core time, so the SFD of a started frame leaves within 3,200 ticks (25.6 us) plus the crossings. The source waits at most 4,096 core cycles (52.4 us) from the start. After that it writes a record marked lost, counts it (transmit counter 0x15) and shows its next head. A frame can be lost that way only by a ``rst_tx`` while it waits in the transmit port.

Egress timestamp
----------------

The timestamp is the PTP time of the tick in which the frame's SFD is at the transmit pins. The transmit MAC decides a store-and-forward start TX_LEAD (10) ticks before the SFD reaches the pins (7 preamble ticks and 3 ticks of output pipeline), and its tick count is exact at every port (``doc/units/time.rst``, Local time at the ports). For a frame whose ``TF_FLAGS`` names ingress 8, the MAC raises ``host_sfd`` in the first preamble tick, which is the SFD's pin tick P less 9. ``tx_port`` registers it, ``switch_core`` registers it once more in the middle of the die, and ``host_frames`` registers it as it enters, so it shows at the unit in tick P - 6. The eight pulses are ORed after the input registers, which is safe because only one host frame is in flight.

The time unit gives the official PTP nanoseconds (``ptp_ns_tx``, bits 31:0) of the same instant as ``ticks_tx``. ``host_frames`` registers them twice, so in tick t it holds those of tick t - 2, and it takes them in tick P + 2, which is 8 ticks after the pulse. The record holds the 32 bits, the egress port from the pulse that came and the frame's sequence number. It crosses into ``clk_core`` through ``pulse_sync`` with its payload held in registers until the next record, which is at least one frame apart.

The time scale is the PTP time of the time base as ``doc/units/time.rst`` defines it (Official time): the nanoseconds of the time base's count, without its fraction, at the start of the tick. The ingress timestamps use the same scale, so the host's servo and peer delay arithmetic see one clock. The host extends the 32 bits with the upper word of ``TIME_NS_HI`` (they wrap every 4.29 s).

Ingress timestamp
-----------------

The ingress timestamp is the ``ptp_ns`` of the frame's timestamp record, the PTP time of the record's tick at the receive pins. The classifier passes it in ``cls.ts_ns``, the ingress buffer writes it into bits 63:32 of ``XK_HDR1`` in place of the tick count, which no other unit read, and the host lane takes it from there. A frame that goes cut through carries the same header, so a trapped scheduled frame has its timestamp too.

Accuracy at the pins
--------------------

Let P be the pin tick of an SFD, as the testbench places it: the tick whose ``clk_tx`` edge is the last one at or before the RXC edge that samples the SFD's first nibble (receive), or the edge that launches the SFD's first nibble from the ODDR (transmit). Let T(P) be the official PTP nanoseconds of tick P, which a test can compute from one ``TIME_CAPTURE`` as ``TIME_NS + (P - TIME_TICKS) x increment`` while no step, set or rate change lies between.

.. list-table::
   :header-rows: 1

   * - Timestamp
     - In simulation
     - On the device
   * - egress
     - T(P) exactly
     - T(P) exactly. The output buffer and board add a constant
   * - ingress
     - T(P) or T(P + 1), and T(P - 1) or T(P + 2) for an SFD within 3 ps of a tick edge
     - T(P) to T(P + 2)

The egress stamp has no spread, because the SFD leaves on a tick of the clock that counts time. The ingress stamp comes from the record, whose tick is quantized by the synchronizer of the SFD toggle (``doc/budgets.rst``, Latency variation), so it spreads over one tick (8 ns) in simulation and two ticks (16 ns) on the device, where the synchronizer's first flop can resolve a tick late. Both drop the fraction of a nanosecond. A peer delay or residence time measured through the switch therefore varies by at most 16 ns.

Interrupts
----------

``host_frames`` drives three levels into ``host_if``, which sets ``IRQ_STATUS`` bits 4 to 6 in every cycle in which they are high, so a bit comes back after a clear until its cause is gone:

- bit 4 while the receive buffer holds a frame,
- bit 5 while the timestamp FIFO holds a record,
- bit 6 for one cycle at each frame that is dropped or refused (receive counters 0x11 and 0x12, transmit counter 0x14) and each lost record (0x15, 0x16).

The timestamp FIFO holds 16 records. A record that finds it full is dropped and counted (0x16). A lost record stores the capture register as it stands, and ``HF_TS_NS`` reads 0 for it, so the zero costs one term of the read select instead of a gate on each of the 32 bits written.

The eight counters are a ``counter_bank`` with 32-bit values in distributed RAM and 5-bit pre-counters. A counter is read from the bank's adder in the cycle after the request, where the other registers are selected, so its read also takes 3 cycles. The bank needs its reads two cycles apart, and the register bus gives at least four.

Resets
------

``rst_core`` clears both buffers, the descriptor and timestamp FIFOs, the sequence number and the counters, and holds ``lane_ready_in[HOST]`` low. The reader stops in the middle of a frame, and the fabric's own reset frees the lane, as for an ingress buffer. A frame that the host lane had half written is lost with the buffer. ``rst_tx`` resets the capture and the record crossing, so a frame whose SFD falls in it returns a lost record after the wait.

Limits
------

- The receive and transmit buffers hold 4 KiB each. A host that sends a frame of 1,518 bytes can write the next one only up to the room left (about 2.5 KiB) before the first has left.
- Only one host frame is in flight, so the host path sends at most one frame per frame time plus about 1 us. The QSPI port is slower than that.
- The pipeline of the egress pulse is fixed by construction (one register in ``tx_port``, one in ``switch_core``, one in ``host_frames``). A simulation assertion in ``switch_core`` checks in every run with the whole switch that ``host_frames`` takes the PTP time exactly 11 ticks after the MAC raised ``host_sfd``, which is P + 2.

Results
-------

Out of context on LFE5U-85F, CABGA554, grade 8 (``make <build>/ooc/host_frames/done``, ``clk_core`` at 104.2 MHz and ``clk_tx`` at 166.7 MHz). Logic cells are LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4. Before is e0dde41, after is f2cc07f:

.. list-table::
   :header-rows: 1

   * - Figure
     - e0dde41
     - f2cc07f
   * - LUT4, CCU2C, chains, DPR16X4
     - 1,297, 178, 17, 20
     - 1,107, 66, 10, 28
   * - Logic cells
     - 1,841
     - 1,447
   * - Flip-flops, DP16KD
     - 1,127, 4
     - 872, 4
   * - ``clk_core``, seeds 1 and 2
     - 148.35, 135.37 MHz
     - 125.30, 122.76 MHz
   * - ``clk_tx``, seeds 1 and 2
     - 376.08, 383.88 MHz
     - 342.11, 338.29 MHz

The counters in flip-flops took 128 CCU2C and a 32-bit, eight-way read multiplexer, and the bank replaces both with 8 DPR16X4 and one adder. On both seeds the worst ``clk_core`` path now runs from the register index through the bank's read address and adder into its RAM, 8.0 and 8.2 ns against the 9.6 ns period.

The unit testbench (``tests/unit/host_frames``, Verilator) passes 9 of 9 cases:

- reset values of every register and counter, ``lane_ready`` high after ``rst_core``
- three frames of 60, 1,518 and 17 bytes read back whole with port, length and stamp, and pops down to empty
- an err frame and a buffer that fills without pops, checked against the reference model's rule, then a pointer wrap
- four frames that fill the 512 words exactly, with a frame one word too long dropped between them
- sends of 60, 1,518 and 14 bytes to ports 4, 7 and 0, two of them with ``lane_ready_out`` toggled at random, every word checked, the picked length 2 cycles after the pick, and the stamp equal to the PTP time 7 ticks after the input pulse
- a second frame held back until the first one's stamp, and a lost record after the wait
- sends refused for a word too many, class 3 and 13 bytes, which leave the sequence number alone

Three one-off mutations of ``host_frames.sv`` were run against it. The stamp taken a tick early (``STAMP_WAIT`` of 6) fails 4 cases, and a source output register that holds its last word fails 4. A room test that lets the buffer take a 513th word passed the first version of the testbench, which then gained the exact-fill case, and that case fails it.

A lockstep bench that is not in the repository ran the unit beside the RTL of 94baccb on three seeds of more than 200,000 cycles and found no difference in any output. It drove host lane frames with ``err`` ends, register reads and pops of every kind, sends with wrong word counts, fabric starts, picks and ready dropouts, SFD pulses or none, and resets of both domains, and kept the bus rule of one request at a time. It failed on each of three planted faults: two counter events swapped, the lost record's zero left out, and ``HF_RX_TS`` read without a loaded head.

In the whole switch at f2cc07f and at 30d1b66 the short top-level list passed 25 of 25. Full length, ``ptp_host`` sent 160 host frames, whose egress stamps all lay -2.000 ns from the SFD at the pins, and read 40 trapped frames with their ingress stamps.

The two-step Sync and Pdelay scenario ``ptp_host`` of the top-level testbench was run short, seed 1, on this RTL (791e1eb) merged with the testbench that carries it. Every timestamp check passed: 14 host frames were sent and their 14 egress stamps compared with the SFD at the pins (a constant -2.000 ns, all within the scenario's bound), 4 trapped Pdelay_Req frames were read with their ingress stamps (-5.000 to 0.000 ns), and the partners' link delay came out within -1.5 to 1.0 ns. The fabric counters of egress 8 (the host lane) are mapped at 0x018400 to 0x018402 (``doc/interface.rst``, Port block), and the scenario passes whole, with the store-and-forward start counter of the host lane (0x018401) at the 4 trapped frames.
