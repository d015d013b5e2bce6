Time base and gate engine
=========================

``time_unit`` holds the time base (``time_base``) and the gate engines of all eight ports (``gate_engine``). Everything that moves time runs on ``clk_tx``. The core side holds the two register slaves, the timestamp FIFO read ports and the core's copy of time. The ports are those of the specification (Unit ports), with the two register slaves written out as ``time_reg_*`` and ``cyc_reg_*``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``time_unit.sv``
     - crossing resets, the two halves, ``err_shadow_write``
   * - ``time_base.sv``
     - tick count, register block 0x04 on both sides, official time, SFD capture, PPS input, holdover, time snapshot and ``core_now``
   * - ``ptp_clock.sv``
     - the 96-bit PTP adder
   * - ``cycle_timer.sv``
     - cycle phase and number, realignment, bank and swap
   * - ``pps_generator.sv``
     - PPS_OUT
   * - ``long_divider.sv``
     - 64 by 32 bit restoring divider used for realignment
   * - ``gate_engine.sv``
     - tables, cycle table slave, gate snapshot into ``clk_core``
   * - ``gate_port.sv``
     - the engine of one port
   * - ``table_ram.sv``
     - one port's 512 x 36 table, both banks
   * - ``handshake_cdc.sv``
     - toggle handshake with the payload held until the acknowledge

PTP clock
---------

Time is 64 bits of ns and 32 bits of fraction, and every tick adds ``INCR_NS.INCR_FRAC``. The sum is cut into three 32-bit segments (fraction, ns low, ns high). Segment i adds its part of tick t's addend at edge t+i, with the carry that segment i-1 registered one edge earlier. No carry chain is longer than 32 bits, and no adder sees more than two operands and a carry in. The readout delays the fraction by two registers and the low word by one, so ``ns`` and ``frac`` are the exact sum, three ticks after the addend was applied. Beside them the clock gives ``ns_inc``, the increment that the next edge adds (``INCR_NS`` plus the fraction carry), and ``ns_jump``, which marks an edge where a step or set lands. Every other block follows time through these two signals rather than by subtracting wide values.

A step writes ``INCR_NS + STEP`` into the addend for exactly one tick, computed in two halves beforehand. A set loads each segment at its own edge and clears the fraction.

Cycle timer
-----------

The phase is a 34-bit signed accumulator. Each tick it computes ``phase + ns_inc`` and ``phase + ns_inc - subtrahend`` in parallel, the second through a carry-save stage, so each is one carry chain. In ``RUN`` the subtrahend is the cycle time in force, and the second sum becoming non-negative is the cycle start. The wrap only moves the phase and loads the next cycle time into the subtrahend (prepared a tick earlier in ``upcoming``). Cycle number, bank, swap flags and the next cycle start follow one tick later, and the outputs to the gate engines are registered once more so that all of them line up.

The next cycle start is kept as a 64-bit PTP time (``next_start``), added in two halves after each wrap. The swap decision compares it with ``max(SWAP, t_request + 32 us)`` in two stages. It is final (``next_valid``) about five ticks after each wrap and about ten ticks after a request, and it can only change from no swap to swap while a cycle runs.

Realignment
~~~~~~~~~~~

Setting ``SCHED_CTRL`` bit 0 makes the shadow bank the bank in force and samples the PTP time. The timer then places the schedule:

- If ``BASE`` is ahead by less than 2^32 ns, the phase is set to minus the distance and the timer waits (``WAIT``) with every gate open. The first cycle starts exactly at ``BASE``, and the gate engines have the first entries ready by then. A ``BASE`` further ahead is sampled again until it comes within range.
- Otherwise the distance from the grid reference (``BASE``, or the start of the cycle of the last swap) is divided by the cycle time. This takes 64 ticks whatever the distance, and gives the cycle number and the time to the next grid point. The timer then waits for that cycle start with every gate closed and records marked ``sched_on = 0``. A start less than 512 ns away is pushed on by one cycle time, so the engines can fetch their first entries.

A step or set while the schedule runs does the same from the grid reference. The schedule thus restarts at the first cycle start after the realignment, on the same grid as before, and the rest of the cycle in which the step lands is lost (gates closed, scheduled arrivals refused for lack of schedule). The specification moves the cycle start by one cycle time per tick instead. The outcome is the same grid and cycle number, but the division bounds the time to at most one cycle time plus about 70 ticks for any step, and has no limit on how far ``BASE`` may lie in the past.

Swap
~~~~

``SWAP_CTRL`` bit 0 is refused (``err_swap_refused``, status bit 2) while a swap is pending or while the schedule is off. An accepted request samples the PTP time, and the swap takes place at the first cycle start at or after both ``SWAP`` and the sample plus 32,000 ns. It flips the bank, whose cycle time then applies, clears pending, sets done and pulses ``irq_swap_done``. The grid reference moves to that cycle start. Status bits 1 and 2 are cleared by the next accepted request. Clearing ``SCHED_CTRL`` also clears a pending swap.

The cycle times are double-buffered like the tables. ``CYCLE_TIME`` reads and writes the shadow bank's value and ``CYCLE_TIME_ACTIVE`` shows the one in force. A write while a swap is pending is dropped and pulses ``err_shadow_write``. Values below 1,000 ns are stored as 1,000 ns. Both cycle times reset to 1,000,000 ns.

Official time
-------------

The gate engine needs two ticks to turn a phase into ``gate_tx``. Every other consumer therefore uses the timer state delayed by ``GATE_LAG`` (2) ticks, called the official time here. At any tick the official phase, cycle, bank and PTP time, ``gate_tx``, ``ticks_tx`` and ``pps_out`` all describe the same instant. Timestamp records, ``TIME_CAPTURE``, ``PPS_IN`` and the snapshots use it.

Timestamps
----------

Each port's ``sfd_toggle`` passes through ``sync_bit``. A change writes a record into that port's ``async_fifo`` (depth 4), and the tag is sampled in the same cycle, at least two ticks after it became stable. The record is pin-referred by taking every field from a shared history of the official state, ``RX_LATENCY_TICKS`` ticks back, and ``ticks`` from a second counter that runs ``RX_LATENCY_TICKS`` behind ``ticks_tx``.

``RX_LATENCY_TICKS`` is 5. It assumes three ``rx_clk`` cycles from the SFD at the receive pins to the ``sfd_toggle`` register, plus the two synchronizer ticks. The second part was measured in the smoke test (a toggle seen in tick n gives a record with ``ticks`` n - 3). The first part is the receive port's and is an assumption until the top-level simulation measures it. The sampling adds up to one tick of uncertainty, as the specification allows.

A record that finds its FIFO full is lost, and the classifier then drops the frame with ``DROP_NO_TS``. A toggle level present when the crossing reset ends is taken as the start state and makes no record.

Core copy of time
-----------------

A handshake carries ``{pending, bank, ticks_tx}`` of the official time into ``clk_core``. It is launched when ``ticks_tx[2:0]`` is 7, so once every 8 ticks while the previous one has been acknowledged, and the round trip takes at most 7 ticks. ``core_now`` is reloaded with the payload plus ``CORE_COMP_TICKS`` (6) in the cycle after the capture, and between reloads it gains 2, 1, 2, 1, 2 ticks in five core cycles.

The error bound follows from three terms:

- The request toggles one edge after the payload was taken. The synchronizer and the capture register place the capture 25.6 to 38.4 ns after that edge, and the reload one core cycle later, so 4.8 to 6.4 ticks after the launch edge. ``ticks_tx`` then reads payload + 5, + 6 or + 7, and the reload error is +1, 0 or -1 tick.
- Over m core cycles the pattern adds between 1.6m - 0.8 and 1.6m + 0.8 ticks, whatever its phase, because its sum over any five cycles is exactly 8.
- Over the same m cycles ``ticks_tx`` gains more than 1.6m - 1 and less than 1.6m + 1, since it is a sampled count.

The drift after a reload therefore stays above -1.8 and below +1.8, so within one tick, and ``|core_now - ticks_tx|`` is at most 2 ticks, against ``CORE_ERR_TICKS`` of 4. The bound does not grow when snapshots are skipped or held off by a reset, because the pattern and the clocks keep the exact 8/5 ratio. The smoke test measured -1 to +1 at five core clock phases.

``core_now``, ``core_bank`` and ``core_swap_pending`` are cleared by ``arst`` only, so they stay valid through ``rst_core`` and ``rst_tx``. Writes to ``SCHED_CTRL`` and ``SWAP_CTRL`` are acknowledged only after two more snapshots, so when the host sees the acknowledge, ``core_bank`` and ``core_swap_pending`` already show the write.

PPS
---

PPS_OUT follows the PTP time through its own position within the second, kept like the phase with two parallel sums. It rises in the tick whose official time first reaches a multiple of 10^9 ns and falls once the position reaches 10^8 ns. After a step or set the position is found again by division, which takes 66 ticks, and no pulse starts until the next whole second is crossed.

A rising edge on PPS_IN is synchronized and placed at the tick of the first synchronizer flop. ``PPS_IN_LO/HI`` hold the official PTP time of that tick, and ``irq_pps_in`` pulses.

Holdover
--------

A counter of 65,536-tick units restarts at every write to ``INCR_NS``, ``INCR_FRAC``, ``STEP_GO`` or ``SET_GO``. ``holdover`` is raised while it is at or above ``HOLDOVER``, and crosses into ``clk_core`` through ``sync_bit``. Time and the schedule run on at the last increment.

Gate engine
-----------

Each port has one 512 x 36 table (two DP16KD in true dual-port mode). The address is ``{bank, entry}``. Port A is the cycle table slave on ``clk_core``, and port B is the engine's read port on ``clk_tx``.

The engine keeps a window of five segments. Slot 0 is the segment in force, slots 1 to 3 feed the look-ahead and slot 4 keeps the fetch ahead. A segment holds the class 3 to 0 gates, its finish in ns from its own cycle start, and two flags: ``last`` (holds until the cycle ends) and ``next`` (belongs to the next cycle).

Stepping
~~~~~~~~

The segment in slot 0 ends when the phase reaches its finish, or at the wrap if it is the last one. The compare against the finish is made one tick ahead on ``phase_early`` for every segment that can be in slot 0 next, so stepping only uses a registered flag. When the cycle end cuts a segment right after a short one, both end at the wrap. The window then moves by one, the gates come from slot 2, and a skip flag drops the second segment in the next tick.

``gate_tx`` is exact at every tick while the engine is in step. It is all open while no schedule is running or the schedule waits for its first start, and all closed while the timer realigns or if the engine has lost its place. An engine that finds slot 0 empty, or reaches a wrap without the next cycle's first segment, flushes and rejoins at the following cycle start.

Fetch
~~~~~

The fetch reads one entry per tick, speculatively in index order, through a five-stage pipeline (issue, table, data register, sum, hold). The sum stage adds the interval (zero stays zero, 1 to 63 become 64) to the running start. The hold stage passes an entry on once the next one has been summed, because a zero interval there makes it the last entry. An entry becomes the last one when its finish reaches the cycle time (it is then cut there), when it is entry 255, or when the next interval is zero. A zero interval in entry 0 makes entry 0's gates hold for the whole cycle. After the last entry the speculative reads are dropped and the fetch moves on to the next cycle, once the timer's decision for it (bank and cycle time) is final. It stops at the end of the next cycle. A swap decided after the next cycle was fetched drops those segments, which are fetched again from the other bank. Reads are issued only while the window and the pipeline together hold fewer than five entries.

Look-ahead
~~~~~~~~~~

When ``ticks_tx[2:0]`` is 0, every engine takes its gates, the finishes of slots 0 to 3, the official phase and the tick count. For each class the run ends at the last slot, counting from 0, whose gate is open with all slots before it. A run still open in slot 3, or open up to a slot not yet fetched, is reported as ending there. The four classes are then converted one per tick: ``close = ticks + floor((finish + (next ? cycle time : 0) - phase) / 8)``. A closed class reports ``close = ticks``, and an open engine without schedule reports ``ticks + 2^30``. The eight engines finish together, and one handshake carries all 32 pairs into ``gate_open`` and ``gate_close``, so a snapshot that finds the handshake busy is skipped.

The division by 8 rounds down and uses the nominal rate. With 100 ppm of rate difference it is late by less than one tick for runs up to about 80 us, which covers every guard-band decision. Farther closes can be off by more, but they pass the guard band by a wide margin.

Cycle table slave
~~~~~~~~~~~~~~~~~

The local address holds the port in bits 14:12, the entry in bits 8:1 and the half in bit 0. Addresses with bit 15 or bits 11:9 set read as 0 and ignore writes. Reads return the entry of the shadow bank (``~core_bank``). A write reads the 36-bit word, merges its half and writes it back, and is dropped with ``err_shadow_write`` while ``core_swap_pending`` is set. After ``arst`` the slave clears all 512 words of every table (512 core cycles) and does not acknowledge meanwhile. ``rst_core`` resets the slave but keeps the tables.

Registers
---------

Block 0x04 lives on ``clk_tx``. The core slave carries each access through a request handshake (``{we, addr[4:0], wdata}``) and a reply handshake, and answers addresses with bits 15:5 set itself with 0. Register fields follow the interface note.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset by
   * - ``INCR_NS`` (8), ``INCR_FRAC``, ``STEP_*``, ``SET_*``, ``SCHED_CTRL``, swap status, time captures, ``PPS_IN_*``
     - ``rst_tx``
   * - ``BASE_*``, ``SWAP_LO/HI``, ``HOLDOVER`` (1,907), both cycle times, bank in force
     - ``arst`` only
   * - ``ticks_tx``, ``core_now``
     - ``arst`` only

A request taken in the first cycles after ``rst_core`` waits up to 8 cycles for the crossing reset to end. If the ``clk_tx`` side is in reset, or enters it while a request is out, the request is dropped without an acknowledge.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - timer phase to ``gate_tx`` (official time)
     - 2 ticks
   * - SFD toggle to FIFO write
     - 2 to 3 ticks, then the FIFO's two core cycles
   * - time register access, request to acknowledge
     - at most 20 core cycles measured, with the snapshot wait (48 allowed)
   * - cycle table access
     - 4 core cycles for a read, 5 for a write
   * - gate snapshot, window to ``gate_close``
     - about 14 ticks
   * - wrap to ``next_valid`` for the next cycle
     - about 5 ticks
   * - realignment after enable, step or set
     - up to 70 ticks, then the next cycle start

Resources and timing
--------------------

Out of context on the LFE5U-85F, CABGA554, speed grade 8, with ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --placer static`` on one thread. Both clocks were constrained to 167 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - CCU2C
     - RAM
     - Fmax ``clk_tx``
     - Fmax ``clk_core``
   * - ``gate_port`` (one of eight)
     - 1,012
     - 1,052
     - 162
     -
     - 148.3 MHz
     -
   * - ``time_base``
     - 2,955
     - 4,183
     - 626
     - 240 DPR16X4
     - 146.4 MHz
     - 232.0 MHz
   * - ``time_unit``
     - 11,304
     - 13,802
     - 1,816
     - 16 DP16KD, 240 DPR16X4
     - not placed
     -

Neither ``clk_tx`` part closes at 167 MHz yet. The first runs gave 100 MHz for ``gate_port`` and 109 MHz for ``time_base``. The compare of the phase against slot 0 then fed the whole stepping decision, and the cycle timer's wrap fed the cycle number, the bank and the next start in the same tick. Moving the compare a tick ahead, deferring the wrap bookkeeping by one tick and registering the cut test and the placement margin brought them to the figures above. The paths that remain are:

- ``gate_port``: the cut test of the summed entry (``total`` against the cycle time), 7 ns from register to register with 3.3 ns of routing. The stepping decision follows close behind.
- ``time_base``: the swap request enable (``swap_pending`` to the capture of the request time and the decision reset), 1.5 ns of logic and 5.4 ns of routing.

Grade 7 has not been run.

Limits
------

- The unit is about 2,600 LUTs over the mission estimates (7,200 for the gate engines and 1,500 for the time base). The gate engine's window and look-ahead, and the time base's realignment dividers and register crossing, take the most.
- ``clk_tx`` does not close at 167 MHz out of context yet (see above).
- ``INCR_NS`` must stay below 64 so that at most one regular segment ends per tick. The realignment margin assumes 15 or less.
- A step, a set or a start with ``BASE`` in the past costs the rest of the current cycle, with gates closed.
- The look-ahead reaches at most four segments and never beyond the end of the next cycle. With cycles of fewer than three entries it can refuse frames that would fit.
- A snapshot taken while the skip flag is set (the tick after a double end at a cut) reports every class closed.
- Timestamp records are lost while the timestamp FIFO is full or its crossing is in reset.
- ``RX_LATENCY_TICKS`` holds an assumed receive-port latency until the top-level simulation measures it.
