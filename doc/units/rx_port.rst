Receive port
============

``rx_port`` turns one RGMII receive stream into the receive lane of ``clk_core``. It is built from four parts:

- the receive MAC (``rx_mac``) in ``rx_clk``, which finds the SFD, checks and strips the FCS, checks the length and packs bytes into lane words,
- the receive FIFO (``async_fifo``, 16 words of 28 bits) from ``rx_clk`` into ``clk_core``,
- the clock-loss watchdog in ``clk_tx``, with the receive-side reset that it drives,
- the receive counters behind the port unit 1 register slave (``port_counters``).

The ports are exactly those of the switch specification (Unit ports). ``PORT`` sets the oversize limit: 1,528 bytes on ports 0 and 4 and 1,522 bytes on the others, FCS included.

Receive MAC
-----------

``rx_data``, ``rx_dv`` and ``rx_ctl_fall`` are registered once, and RX_ER is taken as ``rx_dv xor rx_ctl_fall``. A frame may start with zero to seven preamble bytes (0x55) before the SFD (0xD5). An eighth preamble byte, any other byte, or RX_ER before the SFD makes the MAC ignore the burst until ``rx_dv`` falls.

At an accepted SFD the MAC increments the frame tag and toggles ``sfd_toggle``. The tag register is ``sfd_tag`` itself, and the receive FIFO words take it from there. Both are registers in ``rx_clk`` and are reset by ``arst`` alone, so a receive-side reset never makes a false toggle. The MAC accepts no SFD within 18 ``rx_clk`` cycles of the previous toggle. That keeps the tag stable for 16 ticks after every toggle even when ``rx_clk`` runs 200 ppm faster than ``clk_tx``. A burst refused in this way produces neither a toggle nor lane words. With a legal interframe gap two SFDs are at least 84 cycles apart, so the rule never applies to conforming traffic.

After the SFD every byte goes through a CRC-32 register and a four-byte hold-back. A byte leaves the hold-back when the fourth byte after it arrives, so the four bytes left when ``rx_dv`` falls are the FCS and never reach the lane. The FCS is good when the register holds the residue 0xDEBB20E3 after the last byte. The bytes that leave the hold-back are packed in pairs, first byte in bits 7:0. A complete word is held one more cycle, because only the next byte shows that it is not the last one. In an ``eof`` word with ``half`` set, bits 15:8 are not part of the frame. They keep the upper byte of the frame's last complete word, or 0 when the frame has none, because the held word is cleared between frames. The classifier parses these bits for runts, so they must not carry a byte of an earlier frame. Clearing the register costs no LUT, where a forced zero in the ``eof`` word costs one on each of the eight bits.

The byte count runs as an 11-bit LFSR (x^11 + x^9 + 1) instead of a binary counter, because it is only compared with two lengths. The MAC compares it with the states reached after 63 bytes and after the port's limit, and a flag set on the 64th byte gives ``runt``. The period of 2,047 is above the 1,529 bytes that the count can reach.

The ``eof`` word carries the status:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``fcs_bad``
     - the CRC register does not hold the residue at the end (not judged for an oversize frame)
   * - ``runt``
     - fewer than 64 bytes, FCS included
   * - ``oversize``
     - the frame passed the port's limit
   * - ``rx_err``
     - RX_ER was seen with ``rx_dv`` after the SFD
   * - ``truncated``
     - the frame was cut for FIFO room, or closed by a reset (see below)

An oversize frame is ended by the MAC itself. When byte ``limit + 1`` arrives, the lane frame is closed with ``oversize`` after its first ``limit - 3`` bytes, and the rest of the burst is ignored. A jabbering PHY therefore cannot hold a frame open. A frame with four bytes or fewer after the SFD still has one word with ``sof`` and ``eof``, which holds one filler byte (0x00) in bits 7:0 and 0 in bits 15:8 with ``half`` set, and is marked ``runt``.

Receive FIFO
------------

The FIFO word is ``{tag, status, lane}``, 4 + 5 + 19 bits. Every word carries the tag, but only the ``sof`` word's tag and only the ``eof`` word's status are used. ``clk_core`` reads a word in every cycle in which the FIFO is not empty, except the four cycles after each ``eof`` word, and registers it onto the lane, so the lane is never back-pressured. The pause keeps frame ends at least five core cycles apart for the counters (see Counters).

We use the common ``async_fifo`` with 16 words of distributed RAM rather than a block RAM. The writer adds at most one word every two ``rx_clk`` cycles, 62.5 M words/s, and the reader removes 78.125 M words/s. The occupancy can only grow while a written word crosses to the reader, which takes two ``clk_core`` cycles in the synchronizer and one to read. In that time (about 38 ns) fewer than three words arrive. The writer sees the read pointer two ``rx_clk`` cycles late, so its level can read three or four words high, and 16 words give more than twice that margin. The core side would keep up even at half its clock rate.

The pause does not let the FIFO grow from frame to frame. A frame of w words ends at least 2w + 5 ``rx_clk`` cycles (1.25w + 3.1 core cycles) after the frame before it, and the reader needs w + 4 cycles for it, which fits for w of 4 or more. Shorter frames are bounded by the 18-cycle SFD rule, 11.25 core cycles a frame against at most 7 needed. With a legal gap of 12 idle bytes and the preamble, the next frame's first word is written about 16 core cycles after the ``eof``, so the pause never delays a word of conforming traffic.

The writer judges room from ``wr_level`` of the cycle before. A non-``eof`` word is written only while the level is at most 13, which keeps one slot for the word in flight and one for a closing ``eof``. If a word finds no room, it is written as the ``eof`` with ``truncated`` instead and the rest of the frame is dropped. An SFD that finds no room is refused, and the frame is dropped without a toggle. Both cases count as one receive FIFO overflow. Because the reader keeps up, this is only reached if ``clk_core`` stops.

Resets and clock loss
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Clears
   * - keep (``rx_clk``)
     - ``arst``
     - ``reset_sync``
     - frame tag, ``sfd_toggle``, SFD spacing, heartbeat, overflow event source
   * - keep (``clk_tx``)
     - ``arst``
     - ``reset_sync``
     - watchdog, clock-loss event source
   * - receive side (``rx_clk``)
     - ``arst``, clock lost, ``host_rx_reset``
     - ``reset_sync`` and then 32 more ``rx_clk`` cycles
     - the receive MAC
   * - receive FIFO, both sides
     - receive-side reset or ``rst_core``
     - ``reset_sync`` in each clock
     - FIFO pointers
   * - core side
     - ``rst_core``
     - already synchronous
     - ``lane_valid``, counters, register slave

The watchdog runs in ``clk_tx``. A three-bit counter in ``rx_clk`` runs free, and its top bit changes every four cycles. It is synchronized into ``clk_tx``, and when no change has been seen for 64 ticks the clock is taken as lost. The receive side is then reset asynchronously, together with both halves of the receive FIFO. The first change seen again clears the loss. The receive side is released after the release synchronizer and 32 further ``rx_clk`` cycles, so it starts on a clock that has run for at least 34 of its own cycles. The watchdog is reset by ``arst`` only, with the clock marked lost until its first heartbeat. A transmit soft reset therefore never touches the receive side. For this reason ``rst_tx`` is an input that is not used.

A stop of ``rx_clk`` is seen 64 to 70 ticks after the last edge. ``rx_clock_ok`` is the inverse of the loss flag, synchronized into ``clk_core``, and follows it two core cycles later.

When the FIFO's read side goes into reset while the lane has a frame open (a ``sof`` without its ``eof``), the core side closes the frame with one word: ``eof`` and ``half`` set, a filler byte of 0x00, and status ``truncated``. This happens for clock loss, ``host_rx_reset`` and the receive side's own ``arst``, so readers downstream never wait for a frame end. The MAC drops the frame in progress when the FIFO's write side is reset, and writes nothing until the next SFD, so the lane never sees the tail of a frame without its ``sof``. The MAC's own reset is released through a synchronizer of the same depth as the FIFO's write side, from the end of the settling count, so after a receive-side reset both leave reset on the same ``rx_clk`` edge and an SFD in the first cycle after it is written. A reset of ``rst_core`` alone flushes the FIFO and clears the lane, and the classifier and buffer are in the same reset.

The lane word (``lane``, ``lane_tag``, ``lane_status``) and the framer's byte and CRC registers have no reset. The lane word takes the closing word in every cycle of a FIFO reset, which ``rst_core`` always causes, and the framer clears its registers in ``S_IDLE``, where a receive-side reset holds it while ``rx_clk`` runs. Only values that ``lane_valid`` or the framer state qualify are left undefined after power-up.

Latency
-------

The SFD is registered from ``rx_data`` on the first ``rx_clk`` edge after it appears there, and ``sfd_toggle`` changes on the second edge. The IDDRX1F adds one ``rx_clk`` cycle in front of ``rx_data``, so the toggle changes three ``rx_clk`` cycles after the SFD was sampled at the pins. The time base's fixed receive correction must include these three cycles.

The lane delay of every byte is its hold-back and packing delay in ``rx_clk`` plus the FIFO crossing:

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
   * - Input register
     - 1 tick
   * - FCS hold-back
     - 4 ticks
   * - Pairing and holding the complete word
     - 2 to 3 ticks
   * - FIFO write to lane register in ``clk_core``
     - 3 to 4 core cycles (38 to 51 ns), and up to 4 more behind an ``eof`` closer than a legal gap

The first lane word (bytes 0 and 1) leaves ``rx_port`` 110 ns after the SFD was registered from ``rx_data`` in the smoke testbench, and about 118 ns after the SFD at the pins. This is about 28 ns above the 90 ns line of the scheduled latency budget, and it is taken from that budget's margin.

Counters
--------

The counters are 32 bits, wrap, and are read-only. They are cleared by ``rst_core`` only. After ``rst_core`` ends, events are dropped until the bank has cleared every counter, which takes 16 core cycles plus 2 for every read served in that time. This also drops the false pulse that a ``pulse_sync`` gives after its destination reset when its source toggle is still set.

.. list-table::
   :header-rows: 1

   * - Address (u=1)
     - Counter
     - Event
   * - 0x00
     - frames
     - every ``eof`` on the lane, closing words included
   * - 0x01
     - FCS errors
     - ``eof`` with ``fcs_bad``
   * - 0x02
     - runts
     - ``eof`` with ``runt``
   * - 0x03
     - oversize
     - ``eof`` with ``oversize``
   * - 0x04
     - RX_ER
     - ``eof`` with ``rx_err``
   * - 0x05
     - truncated
     - ``eof`` with ``truncated``
   * - 0x06
     - receive FIFO overflow
     - a frame cut or refused for room (``pulse_sync`` from ``rx_clk``)
   * - 0x07
     - clock losses
     - the watchdog declaring the clock lost (``pulse_sync`` from ``clk_tx``)

The counters are kept by ``port_counters`` as 16-bit halves in one 16 x 16 distributed RAM, with a 3-bit pre-counter for each counter and one 16-bit adder. The bank runs a round of 16 slots. Slot 2i adds the pre-counter of counter i to its low half and clears it, and slot 2i + 1 adds the carry of that sum to the high half. A slot is chosen in one cycle, with its pre-counter registered, and its half is updated in the next, which keeps the choice out of the adder's path. A read takes the next pair of slots for its own counter while the round waits, so it sees both halves of one flush and is acknowledged 4 or 5 cycles after ``reg_req``.

A read request can come at most every four cycles, so at most 32 cycles pass between two flushes of one counter. Frame ends on the lane are at least five core cycles apart because of the reader's pause, so at most 7 fall into 32 cycles, which a pre-counter holds. Clock losses are more than 64 ticks apart. Overflow events come closer only while ``clk_core`` is stopped, when the ``pulse_sync`` cannot count them either. A simulation assertion in ``port_counters`` reports any event that finds its pre-counter full. The slave decodes the whole 16-bit local address, so only 0x0000 to 0x0007 return a counter, and every other address reads 0 after one cycle. Writes are acknowledged after one cycle and ignored.

Results
-------

Area is from Yosys ``read_slang`` and ``synth_ecp5 -nowidelut`` on the unit alone. The cost counts the logic cells that the packer blocks: LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, because a DPR16X4 takes four cells in RAM mode and the write-port slice. Fmax is from ``make build/ooc/rx_port/done`` (nextpnr-ecp5, out of context, grade 8, ``--placer static``, constraints of ``flow/ooc/rx_port.lpf``) on seeds 1 to 3. Before is commit ca6af75 and after is commit a4099a6 (the receive port was unchanged from there to 88f1ed7, see Byte above a half word for the change after), both run again with the same tools. The earlier figures of this note (466 and 206.6 MHz) came from an older run, and ca6af75 missed ``rx_clk`` on seed 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ca6af75)
     - After (a4099a6)
   * - LUT4, CCU2C, DPR16X4
     - 354, 24, 11
     - 304, 18, 11
   * - Cost
     - 468
     - 406
   * - TRELLIS_FF
     - 330
     - 328
   * - ``rx_clk``, seeds 1 to 3
     - 164.77, 170.27, 204.75 MHz
     - 225.53, 224.82, 246.85 MHz
   * - ``clk_tx``, seeds 1 to 3
     - 288.52, 256.41, 290.87 MHz
     - 297.80, 296.91, 270.56 MHz
   * - ``clk_core``, seeds 1 to 3
     - 144.53, 135.30, 134.05 MHz
     - 202.27, 207.00, 212.45 MHz
   * - ``make lint``
     - no finding
     - no finding
   * - ``tests/unit/rx_port/run.sh``
     - 18 of 18
     - 18 of 18

The saving came from four changes:

- The reader's pause after every ``eof`` (see Receive FIFO) keeps frame ends five cycles apart, so the eight pre-counters need three bits instead of five. The counter bank went from 201 to about 150.
- The byte count is an LFSR (see Receive MAC), which removes an 11-bit carry chain.
- Bits 15:8 of a ``half`` word are no longer forced to zero.
- The counter bank registers the chosen slot and its pre-counter (see Counters). This is for ``clk_core``, whose path at ca6af75 ran from the round's slot through the pre-counter select and the 16-bit adder.

The critical ``rx_clk`` path at both commits runs from the input registers through the SFD test into the framer's state, and it is shorter now on both seeds. The receive FIFO (seven DPR16X4), the counters and the CRC-32 byte step (about 50 LUT4) are the largest parts left.

Byte above a half word
~~~~~~~~~~~~~~~~~~~~~~

Until commit 88f1ed7 the held word kept its value from one frame to the next. A runt of five bytes or fewer, which fills no word, then carried the upper byte of an earlier frame's last word above its half byte, and after power-up an unknown byte, which the classifier parsed. The held word is now cleared in ``S_IDLE`` and ``S_PRE`` with the other frame registers. The unit case "byte above a half eof word from the frame itself or zero" sends runts of 5, 4, 1, 7, 65 and 2 bytes, each behind a 1,000-byte frame, and checks bits 15:8 of every ``half`` word. It found 32 stale bytes at 88f1ed7 (four runts on eight ports) and passes at 46f70ed.

The same result can be had by forcing the byte to 0 in the ``eof`` word while ``sof_written`` is low. Both were run out of context on seeds 1 to 3 with the flow of Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (88f1ed7)
     - Cleared register (46f70ed)
     - Forced byte (not kept)
   * - LUT4, CCU2C, DPR16X4
     - 308, 18, 11
     - 301, 18, 11
     - 315, 18, 11
   * - Cost
     - 410
     - 403
     - 417
   * - TRELLIS_FF
     - 328
     - 328
     - 328
   * - ``rx_clk``, seeds 1 to 3
     - 225.53, 224.82, 246.85 MHz
     - 199.12, 197.32, 193.39 MHz
     - 237.02, 234.80, 234.74 MHz
   * - ``clk_tx``, seeds 1 to 3
     - 297.80, 296.91, 270.56 MHz
     - 270.78, 286.12, 266.38 MHz
     - 260.15, 284.17, 251.57 MHz
   * - ``clk_core``, seeds 1 to 3
     - 202.27, 207.00, 212.45 MHz
     - 204.96, 193.95, 206.61 MHz
     - 185.60, 204.92, 191.28 MHz

We kept the cleared register, which is the cheapest and meets 166.7 MHz with about 16% to spare. Its worst ``rx_clk`` path runs from the input registers through the SFD test into the framer's state, as before, but the mapping puts seven LUTs on it on all three seeds, where it had five or six. The forced byte kept the worst path at five LUTs. If ``rx_clk`` becomes tight in the whole chip, the forced byte is the fallback, at 14 logic cells a port.

Limits
------

- The lane's closing word for a reset or an overflow cut holds a filler byte (0x00) that was never received. The frame is marked ``truncated``, so it is dropped or stomped downstream and the filler never reaches the wire with a good FCS.
- Bursts of eight or more preamble bytes are ignored, as are SFDs less than 18 cycles after the previous one. Neither case is counted.
- The first-word latency is above the budget line (see Latency).
- Bits 15:8 of a ``half`` word carry the byte before it in the same frame, or 0. The classifier reads them for frames short enough that the EtherType or a tag ends in that word, all of them runts, which are stomped or dropped whatever their parse.
- The 3-bit pre-counters rely on the spacing of the port's events (see Counters). An assertion checks it in simulation, but no testbench case brings frame ends closer than a legal gap.
