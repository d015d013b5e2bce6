Time base and gate engine
=========================

``time_unit`` holds the time base (``time_base``) and the gate engines of all eight ports (``gate_engine``). Everything that moves time runs on ``clk_tx``. The core side holds the two register slaves, the timestamp FIFO read ports and the core's copy of time. The ports are those of the specification (Unit ports), with the two register slaves written out as ``time_reg_*`` and ``cyc_reg_*``, and one more input, ``ct_delay[15:0]`` (``clk_core``, from the global ``CT_DELAY`` register), which places the gate engines' bank change.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``time_unit.sv``
     - crossing resets, the two halves, ``err_shadow_write``
   * - ``time_base.sv``
     - tick count, register block 0x04 on both sides, official time, SFD capture and record log, PPS input, holdover, time snapshot and ``core_now``
   * - ``ptp_clock.sv``
     - the 96-bit PTP adder
   * - ``cycle_timer.sv``
     - cycle phase and number, realignment, bank and swap
   * - ``pps_generator.sv``
     - PPS_OUT
   * - ``long_divider.sv``
     - 64 by 32 bit restoring divider used for realignment
   * - ``gate_engine.sv``
     - cycle table slave, ``CT_DELAY`` crossing, shared look-ahead converter, gate snapshot ring into ``clk_core``
   * - ``engine_site.sv``
     - what sits at one port: its table, its engine, the engine's copy of the timer and the registers of its view
   * - ``gate_port.sv``
     - the engine of one port
   * - ``gate_pkg.sv``
     - the view of one class that an engine gives the look-ahead converter
   * - ``table_ram.sv``
     - one port's 512 x 36 table, both banks
   * - ``handshake_cdc.sv``
     - toggle handshake with the payload held until the acknowledge

PTP clock
---------

Time is 64 bits of ns and 32 bits of fraction, and every tick adds ``INCR_NS.INCR_FRAC``. The sum is cut into three 32-bit segments (fraction, ns low, ns high). Segment i adds its part of tick t's addend at edge t+i, with the carry that segment i-1 registered one edge earlier. No carry chain is longer than 32 bits, and no adder sees more than two operands and a carry in. The readout delays the fraction by two registers and the low word by one, so ``ns`` and ``frac`` are the exact sum, three ticks after the addend was applied. Beside them the clock gives ``ns_inc``, the increment that the next edge adds (``INCR_NS`` plus the fraction carry), and ``ns_jump``, which marks an edge where a step or set lands. At that edge ``ns_inc`` still gives the regular increment, without the step, so a block can follow the time as it would have run without the jump. Every other block follows time through these two signals rather than by subtracting wide values. The clock also gives the regular increments of the two edges after the next one (``ns_inc_next``, ``ns_inc_later``), which lets the cycle timer and PPS decide a tick ahead. Both are registers. ``ns_inc_later`` is formed a tick early from ``INCR_NS`` and the carry of the fraction sum, so no increment adder sits in front of the timer's carry-save stage. The carry picks ``INCR_NS`` or ``INCR_NS + 1`` through an AND-OR, because Yosys turns a multiplexer of the two into an adder with the carry in its chain. Each segment takes its carry in as an extra low bit of its adder, so it is one carry chain.

The fraction is summed one tick earlier still, in ``frac_ahead``, and the fraction segment and its carry are plain delays of it. That keeps the 32-bit chain out of the path into ``ns_inc_later``, whose flops sit beside the cycle timer and PPS. ``frac_ahead`` must add the rate of the next tick, and a write of ``INCR_FRAC`` lands at the same edge, so the time base passes the write strobe with its data. The clock forms both sums, and the strobe and a set that applies in the next tick only select behind the two chains. ``frac_ahead`` resets to zero, which is the fraction of the first tick only because ``INCR_FRAC`` is reset by the same ``rst_tx``. The outputs keep the ticks they had with the fraction summed at edge t, and ``tests/unit/time_unit`` compares every output at every tick with a 96-bit model (``tb_ptp_clock.sv``). The clock also gives ``ns_jump`` a tick early (``ns_jump_next``).

A step writes ``INCR_NS + STEP`` into the addend for exactly one tick, computed in two halves beforehand. A set loads each segment at its own edge and clears the fraction.

Cycle timer
-----------

The phase is a 34-bit signed accumulator. Each tick it computes ``phase + ns_inc`` and ``phase + ns_inc - subtrahend`` in parallel, each one carry chain from registers. The second operand of the minus sum (``less_addend``) is prepared a tick ahead from a registered negation of the subtrahend. In ``RUN`` the subtrahend is the cycle time in force, and the second sum becoming non-negative is the cycle start.

The wrap is decided a tick ahead. ``wrap_due`` is the sign of ``phase + ns_inc + ns_inc_next - subtrahend``, computed through a carry-save stage from registers and registered, so the wrap only selects between the two sums. A cycle lasts at least 16 ticks, so no wrap follows a wrap. The sign of each of the two due sums (the running phase, and the new place at a take-over) is the last input of the LUT that forms ``wrap_due`` and the registered phase select (``ev_less_early``), and every other term is formed beside the chains from registers. The phase select reads two terms, ``pick_land`` and ``pick_phase``, which are both set when it is taken whatever the signs and one of them when one sign decides. ``due_hold``, ``pick_land`` and ``pick_phase`` carry the ``keep`` attribute, because without it ABC formed the phase select from ``due_next`` and put three LUT levels behind the signs. The prepared operands hold only once the subtrahend has been still for two ticks (``settled``), and every load of the subtrahend waits for that or falls where no wrap can be due. The wrap only moves the phase and loads the next cycle time into the subtrahend (prepared a tick earlier in ``upcoming``). Cycle number, bank, swap flags and the next cycle start follow one tick later (the cycle number plus one is kept in a register for this, since no wrap comes in the tick after the number changes), and the outputs to the gate engines are registered once more so that all of them line up.

The state leaves ``S_OFF`` in the tick after ``SCHED_CTRL`` bit 0 is seen set and returns in the tick after it is seen clear. The timer therefore keeps ``active`` as a register of that bit a tick late instead of decoding the state, which takes the decode out of every control term.

The events that move the phase are registered a tick ahead, because a decode of the state in the same tick put four levels of logic in front of the phase multiplexer. The register block gives the value that ``SCHED_CTRL`` bit 0 takes at the next edge and the PTP clock gives ``ns_jump_next``, so ``go`` (no disable or jump takes the tick) and ``run_on`` are registers. The placement, the fit, the take-over, the sample and the permission of a due wrap are registered from the state and flags that the state machine loads in the same edge. Their terms repeat the transitions of the state machine, and simulation assertions compare each of them with the decode of its own tick. The phase is then an AND-OR of ``phase + ns_inc``, ``phase + ns_inc - subtrahend``, the take-over phase and ``ns_inc`` behind registered selects. It is written as an AND-OR, because Yosys folds a multiplexer of the two sums into one adder with the select in front of its carry chain.

The phase goes to the engines as two copies (``phase_early_n``), one for ports 0 to 3 and one for ports 4 to 7, loaded from the same next value as the accumulator. A single copy drove nine compares and 256 flops across the die, and eight copies put the long routes in front of them instead. The copies hold the phase inverted, because Yosys merges flops with equal inputs and a plain copy became the accumulator itself. The engines test ``phase >= finish`` as the absence of a carry out of ``phase_early_n + finish``, which needs no inverter.

The next cycle start is kept as a 64-bit PTP time (``next_start``), added in two halves after each wrap. The swap decision compares it with ``SWAP`` (sampled at the request) and with ``t_request + 32 us``, each in two stages, and needs both to be reached. It is final (``next_valid``) about five ticks after each wrap and about eight ticks after a request, and it can only change from no swap to swap while a cycle runs.

Realignment
~~~~~~~~~~~

Setting ``SCHED_CTRL`` bit 0 makes the shadow bank the bank in force and samples the PTP time. The timer then places the schedule:

- If ``BASE`` is ahead by less than 2^32 ns, the phase is set to minus the distance and the timer waits (``WAIT``) with every gate open. The first cycle starts exactly at ``BASE``, and the gate engines have the first entries ready by then. A ``BASE`` further ahead is sampled again until it comes within range.
- Otherwise the distance from the grid reference (``BASE``, or the start of the cycle of the last swap) is divided by the cycle time. This takes 64 ticks whatever the distance and gives the cycle number and the time to the next grid point. The timer then waits for that cycle start with every gate open and records marked ``sched_on = 0``, because no schedule runs before its first cycle. A start less than 512 ns away is pushed on by one cycle time, so the engines can fetch their first entries.

In both cases the distance is loaded into the subtrahend and the phase is placed once it has settled, three ticks later.

Every operand of the decision and of the division is a register. The sign and the range of the distance are registered a tick before the decision, and both halves of the negated distance are formed in the ticks before they are used, so no 64-bit chain is left. After the divider finishes, the quotient (inverted for a negative distance), the zero test of the remainder and the cycle time less the remainder are registered, and the state machine acts two ticks after the divider's ``done`` instead of one. The cycle number after the division is then one carry chain from registers, and the distance and offset are selected from registers. The extra tick lengthens every realignment by division by one tick.

Step under a running schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step or set while the schedule runs keeps the grid, and the schedule never stops. The timer keeps the old phase, cycle number, gates and records running (``carry_on``) until it knows the new place, and then takes the new phase over in one tick:

- A step of less than 2^22 ns (about 4.2 ms) either way moves the phase by the step itself. Because ``ns_inc`` keeps the regular increment at the jump, the old phase runs on exactly, and the new phase is the old one plus the step. The timer brings it into the cycle by one cycle time a tick and counts the cycle number with it, so the take-over comes four ticks after the jump plus one tick per cycle time in the step.
- A set, or a larger step, goes through the division from the grid reference, and the take-over comes about 78 ticks after the jump whatever the distance.

The new phase is kept in two registers, ``landed`` and ``landed_less`` (``landed`` minus the cycle time), so that the test for the cycle reads their sign bits only. ``landed_less`` follows a tick after the step or the division. Each tick both registers take one of a few candidate sums, each one carry chain from registers: either register plus ``ns_inc``, ``landed`` plus the cycle time, either register minus the cycle time, and the new place itself. The sign bits only select behind the chains. The moves by one cycle time use addends prepared a tick ahead (``subtrahend + ns_inc_next`` and ``less_addend``), so they, the measurement of ``landed_less`` and the take-over all wait until the subtrahend has settled, which adds up to two ticks when the old phase has just wrapped. The range test of the step (below 2^22 ns) is registered, because the step register is written long before the jump.

At the take-over the timer pulses ``resync`` and computes the next cycle start again, so a pending swap is decided against the new time. The gate engines then find their new place in mid-cycle (Seek). Frames already accepted keep their release and deadline, because these are tick counts.

Swap
~~~~

``SWAP_CTRL`` bit 0 is refused (``err_swap_refused``, status bit 2) while a swap is pending or while the schedule is off. An accepted request samples the PTP time, and the swap takes place at the first cycle start at or after both ``SWAP`` and the sample plus 32,000 ns. It flips the bank, whose cycle time then applies, clears pending, sets done and pulses ``irq_swap_done``. The grid reference moves to that cycle start. Status bits 1 and 2 are cleared by the next accepted request. Clearing ``SCHED_CTRL`` also clears a pending swap.

The cycle times are double-buffered like the tables. ``CYCLE_TIME`` reads and writes the shadow bank's value and ``CYCLE_TIME_ACTIVE`` shows the one in force. A write while a swap is pending is dropped and pulses ``err_shadow_write``. Values below 1,000 ns are stored as 1,000 ns. Both cycle times reset to 1,000,000 ns.

Official time
-------------

The timer's state reaches each engine ``PHASE_PIPE_TICKS`` (2) ticks late, and the engine needs two more ticks to turn a phase into a gate, so ``GATE_LAG`` is 4. ``gate_tx`` then passes ``GATE_PIPE_TICKS`` (2) registers in the transmit port, and at the transmit MAC it must still run ``GATE_LEAD_TICKS`` (10) ticks ahead of ``ticks_tx``, because the MAC's start decision is made 10 ticks before the SFD reaches the pins (7 preamble ticks and 3 ticks of output pipeline). Every other consumer therefore uses the timer state delayed by ``OFFICIAL_LAG`` = ``GATE_LAG`` + ``GATE_PIPE_TICKS`` + ``GATE_LEAD_TICKS`` = 16 ticks, called the official time here. At any tick the official bank, swap flag and PTP time, ``ticks_tx`` and ``pps_out`` describe the same instant, ``gate_tx`` at the unit's output describes the instant 12 ticks later, and the gate at each MAC the instant 10 ticks later.

The lag was 12 ticks before the engines took their own copies of the timer. Against the official time no gate edge, release or timestamp moves, because all of them follow the official time. Against the host's writes every change of the PTP clock (rate, step, set) reaches the official time 4 ticks later than before. ``STEP_GO`` and ``SET_GO`` are acknowledged after four snapshots (at least 32 ticks), which covers the 16 ticks. A rate write is acknowledged as soon as it lands, so a ``TIME_CAPTURE`` requested right after the acknowledge can include up to 16 ticks at the old rate. The unit test therefore waits 32 ticks after its rate writes before it measures the rate.

The delay is a 16-word ring in distributed RAM, written every tick and read one tick ahead of an output register, so any lag from 2 to 17 ticks costs the same. The fill count that holds the output at zero after ``rst_tx`` now runs to ``PIN_LAG`` (21) instead of 17, because the record log needs the longer fill. It holds ``{swap_done, pps, pending, bank, frac, ns}`` (25 DPR16X4), so ``irq_swap_done`` is raised at the official cycle start of the swap. The output reads zero until the ring has filled after ``rst_tx``, so no capture sees state from before the reset. The fields of the timestamp records come from the record log instead (Timestamps).

Local time at the ports
-----------------------

The time base sits at the top of the die, and the ports sit on its left (0 to 3) and right (4 to 7) edges (``doc/pinout.rst``). A net from the time base to a port's logic carries about 10 ns of wire, more than a tick. No ``clk_tx`` path from the time base ends at a port's logic in the same tick any more. Each port works from copies kept in step by pipelined broadcasts of fixed delay, and every delay is compensated where the copy is used.

.. list-table::
   :header-rows: 1

   * - Broadcast
     - Registers
     - Compensated by
   * - ``ticks_tx`` to each transmit MAC
     - ``TICKS_PIPE_TICKS`` (2), then a third register (``tick_copy``)
     - adding 3 to the constants of the transmit MAC's time compares
   * - timer state to each engine
     - ``PHASE_PIPE_TICKS`` (2)
     - ``OFFICIAL_LAG`` and the converter's delay lines
   * - ``gate_tx`` to each transmit MAC
     - ``GATE_PIPE_TICKS`` (2), in ``tx_port``
     - ``OFFICIAL_LAG`` (the engines' gates run 12 ticks ahead)
   * - each engine's view to the converter
     - ``VIEW_PIPE_TICKS`` (2)
     - the converter's delay lines and tick offset
   * - the converter's sweep to each engine
     - 2, in ``engine_site``
     - adding 3 in the second register

The local tick count is the broadcast delayed by two registers plus three, formed in a third register at the port. We chose this over a local counter that is checked against the broadcast and reloaded, because ``ticks_tx`` never jumps. It is cleared by ``arst`` alone and then advances by exactly one every tick, through ``rst_tx``, steps and sets. A delayed copy plus its delay is then equal to the count in every tick, with no state of its own. It cannot drift, needs no compare or reload path, and a wrong value (after an ``arst`` whose release reached the port a tick apart from the time base, for example) flushes out within three ticks. The stages reset with ``arst`` to the counts they hold in the first tick after it, so the copy is exact from the first tick. A checked counter would add a 32-bit compare and a reload multiplexer in front of its own carry chain and would still need the pipelined broadcast.

Every engine follows its own copy of the timer state (``engine_site``). The copy is two registers of the inverted phase a tick ahead for its side of the die, the wrap, run, open, resync, next-valid and swap-clear flags, the bank in force, the next bank, the list time, ``switch_ns`` with its flag and ``switch_past_end``. Every field takes the same two registers, so the engine sees the timer exactly as it was two ticks before, and every gate, view and bank change moves two ticks later with it. The ``switch_reached`` flag (the phase a tick ahead at or past ``switch_ns``) is compared once for each side of the die in ``gate_engine``, from that side's phase copy, and registered there a tick before the first stage of the copy. It then takes two registers of its own at the site, so the engine sees the flag of the same tick as when each site made the compare itself, for 24 logic cells less per site. The eight lines have equal inputs, so their stages are kept, or synthesis would merge them into one line that reaches every port. In the synthesized ``engine_site`` every stage is present.

Resets, steps and sets act on the copies as follows:

- ``arst`` clears ``ticks_tx`` and the stages of every tick copy together, and each copy equals the count from the first tick after the reset.
- ``rst_tx`` does not touch ``ticks_tx`` or the tick copies. It resets the timer and the engines together, and the flags in every stage of the timer copies are reset to the values that the timer holds in reset. After ``rst_tx`` the engines see the timer's reset state for two more ticks, as if the timer had left the reset two ticks later.
- A step or ``SET`` does not touch ``ticks_tx`` or the tick copies. The timer realigns and issues ``resync``, and the resync and the new phase travel down the line together, two ticks later than before, which the official lag absorbs.

Three simulation checks compare every copy with an independent reference in every simulation that includes the units (the unit tests and the top-level testbench):

- ``tx_port`` compares its tick copy with the time base's count through a port that exists only in simulation (``ticks_reference``) in every tick after ``arst``. When the count did not sit at zero through ``arst``, as in the unit testbench of ``tx_port``, the check starts three ticks later.
- ``gate_engine`` keeps its own history of the timer state of the last 16 ticks and compares each engine's copy with the entry of ``PHASE_PIPE_TICKS`` ticks before, from ``PHASE_PIPE_TICKS`` ticks after ``rst_tx`` ends, when no stage holds a flag cleared by the reset any more. A one-off run with the engine's data taken from the first stage of its line stopped the unit test on this assertion at 108 ns.
- ``gate_engine`` checks in every tick that each site's ``port_sweep`` equals the converter's sweep plus one, from three ticks after ``xrst_tx`` ends, which leaves room for a site released one tick late (Look-ahead).

The SFD capture stays with the time base. Its only input from a port is the SFD toggle on the receive clock, which crosses through a synchronizer, and it writes the time base's own delayed count into the port's timestamp FIFO, whose read side is on ``clk_core``. No ``clk_tx`` path of the capture reaches a port.

Timestamps
----------

Each port's ``sfd_toggle`` passes through ``sync_bit``. A change writes an entry into that port's ``async_fifo`` (depth 4), and the tag is sampled in the same cycle, at least two ticks after it became stable. ``ticks`` comes from a second counter that runs ``RX_LATENCY_TICKS`` behind ``ticks_tx``, so the record is pin-referred.

The other fields (``sched_on``, ``bank``, ``cycle``, ``phase``, ``ptp_ns``, 82 bits) are the same for every record of one tick, so they are not stored per record. The timer state of every tick is written into a 512-word record log in block RAM (three DP16KD), at an address that equals bits 8:0 of the pin tick whose record needs it. The record is captured 21 ticks (``PIN_LAG``, ``OFFICIAL_LAG + RX_LATENCY_TICKS``) after the state was current, and its pin tick is 16 ticks after it. The FIFO entry holds only the tag, bits 10:0 of ``ticks`` and a flag for a record taken before the log had filled after ``rst_tx`` (16 bits, 4 DPR16X4 per port).

On the core side each port holds the log word of its head record in a register. The log read is a pipeline of four core cycles, each ending in a register:

- A port whose FIFO shows a head, with no head loaded and none on its way, raises its request.
- The lowest requesting port is granted, and its tag, flag and tick bits are registered. Bits 8:0 of the tick bits are the log address.
- The block RAM reads the word.
- The word goes into the port's head register with the tag and the rebuilt tick count, and ``ts_valid`` rises.

Neither the FIFO flags nor the pops reach the block RAM address in the cycle that uses it. A head is loaded at the earliest four cycles after its FIFO shows it, and at most 12 cycles after the head before it was taken, because each of the seven lower ports can be granted at most once in that time. ``ts_valid`` therefore stays low for at least four cycles after a head is taken. A flagged record is delivered with the 82 bits at zero.

The full ``ticks`` is rebuilt in the grant cycle, as the latest count at or before ``core_now`` with the same low bits. The record is then at least 7 ticks old (5 ticks of ``RX_LATENCY_TICKS``, the FIFO write and the pointer crossing, less the 2-tick error of ``core_now``), so its count never lies ahead of ``core_now``. It is at most about 390 ticks old (below), far inside the 2,048 ticks that 11 bits cover.

A log word is overwritten 496 ticks after the pin tick of its record. A head that is not popped within 64 core cycles of being loaded is therefore dropped (``LOG_EXPIRY``). It expires 32 to 63 cycles after its load, so each head of a full FIFO leaves at most 12 + 63 = 75 cycles after the one before it. The fourth record is loaded at most 3 x 75 + 12 = 237 core cycles (379 ticks) after the first one became visible. With its 5 ticks of age at the FIFO write and up to 6 ticks of pointer crossing, it is read at most about 390 ticks after its pin tick, against the 496 of the log.

``RX_LATENCY_TICKS`` is 5. It assumes three ``rx_clk`` cycles from the SFD at the receive pins to the ``sfd_toggle`` register, plus the two synchronizer ticks. The second part was measured in the smoke test (a toggle seen in tick n gives a record with ``ticks`` n - 3). The first part is the receive port's and is an assumption until the top-level simulation measures it. The sampling adds up to one tick of uncertainty, as the specification allows.

A record that finds its FIFO full, or that expires, is lost, and the classifier then drops the frame with ``DROP_NO_TS``. A toggle level present when the crossing reset ends is taken as the start state and makes no record.

Classifier handshake
~~~~~~~~~~~~~~~~~~~~

The classifiers sit at the ports on both edges of the die and the time base near the top. ``ts_valid``, the record tag and ``ts_pop`` therefore leave a register at one end and enter a register at the other, with no logic between. The rest of ``ts_rec`` comes from the head register and is taken by the classifier in its decision cycle without a register of its own, because it holds from the load until at least four cycles after the pop arrives. Counted from the cycle L in which a head is loaded, the fastest exchange runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Time base
     - Classifier
   * - L
     - sets ``ts_valid`` and the head registers
     -
   * - L + 1
     -
     - sees ``ts_valid``, pairs or discards the record and decides to pop
   * - L + 2
     -
     - drives ``ts_pop`` for one cycle and ignores the head it sees until L + 4
   * - L + 3
     - registers ``ts_pop``, reads the FIFO and drops the head
     -
   * - L + 4
     - ``ts_valid`` is low
     -
   * - L + 5
     -
     - sees ``ts_valid`` low
   * - L + 8
     - loads the next head at the earliest
     -

These rules keep the two ends in step:

- ``ts_valid`` falls two cycles after ``ts_pop`` rises, so the classifier ignores the head it sees for three cycles after each of its pops.
- A pop finds either the head that the classifier saw or no head. A head that expires while the pop is on its way is taken at its expiry, and the next head cannot be loaded until five cycles later, after the pop has arrived. A pop that finds no head is ignored. A simulation assertion in ``time_base`` checks that every pop that finds a head finds one loaded at least four cycles before.

Before these registers a head could be popped in the cycle of its load. Now the classifier sees it a cycle later and its pop takes effect two cycles after the decision, so a head is taken three cycles after its load at the earliest. Every record also reaches its head register one cycle later, through the registered log address. The effects on the figures above are these:

- The classifier waits one cycle longer for a record (``REC_WAIT`` 17), so the head must still be loaded by 18 cycles after the cycle in which the sof word is on its lane input. Without contention a head is loaded about 150 ns after the SFD at the receive pins, and with all eight ports taking a record at once about 235 ns, against at least 96 + 18 x 12.8 = 326 ns. A frame whose record comes late is decided a cycle later than before.
- A record that the classifier pairs leaves the FIFO three cycles later after its load than before, against an expiry that still comes 32 to 63 cycles after the load.
- The load bound grows from 11 to 12 cycles and the longest wait in a full FIFO from 236 to 237 cycles. The figures above include both.

Core copy of time
-----------------

A handshake carries ``{pending, bank, ticks_tx}`` of the official time into ``clk_core``. It is launched when ``ticks_tx[2:0]`` is 7, so once every 8 ticks while the previous one has been acknowledged, and the round trip takes at most 7 ticks. ``core_now`` is reloaded with the payload plus ``CORE_COMP_TICKS`` (6) in the cycle after the capture, and between reloads it gains 2, 1, 2, 1, 2 ticks in five core cycles.

The error bound follows from three terms:

- The request toggles one edge after the payload was taken. The synchronizer and the capture register place the capture 25.6 to 38.4 ns after that edge, and the reload one core cycle later, so 4.8 to 6.4 ticks after the launch edge. ``ticks_tx`` then reads payload + 5, + 6 or + 7, and the reload error is +1, 0 or -1 tick.
- Over m core cycles the pattern adds between 1.6m - 0.8 and 1.6m + 0.8 ticks, whatever its phase, because its sum over any five cycles is exactly 8.
- Over the same m cycles ``ticks_tx`` gains more than 1.6m - 1 and less than 1.6m + 1, since it is a sampled count.

The drift after a reload therefore stays above -1.8 and below +1.8, so within one tick, and ``|core_now - ticks_tx|`` is at most 2 ticks, against ``CORE_ERR_TICKS`` of 4. The bound does not grow when snapshots are skipped or held off by a reset, because the pattern and the clocks keep the exact 8/5 ratio. The smoke test measured 0 to +1 at one core clock phase.

``core_now``, ``core_bank`` and ``core_swap_pending`` are cleared by ``arst`` only, so they stay valid through ``rst_core`` and ``rst_tx``. After ``rst_tx`` the official delay line reads zero until it has filled, and a snapshot taken then would carry that zero as the bank in force. No snapshot is launched until the line's output holds state from after the reset (``official_fresh``, 16 ticks), so the first one is launched at the 18th to 25th edge after the reset ends, and the core keeps its last bank and pending flag until it lands. The skipped snapshots do not widen the error bound of ``core_now``. A swap that was pending when ``rst_tx`` came is still shown as pending at the core in that time, so a table write then is dropped with ``err_shadow_write``. Writes to ``SCHED_CTRL``, ``SWAP_CTRL``, ``STEP_GO`` and ``SET_GO`` are acknowledged only after four more snapshots, which cover the official delay, so when the host sees the acknowledge, ``core_bank``, ``core_swap_pending`` and ``TIME_CAPTURE`` already show the write.

The handshakes of the register block and of the time snapshot have no destination register. The source holds its payload from the request toggle until the acknowledge has come back, at least two source cycles after the destination pulse, and the destination uses the payload only in the cycle of that pulse and the next.

PPS
---

PPS_OUT follows the PTP time through its own position within the second, kept like the phase with two parallel sums. The second start and the end of the pulse are both found a tick ahead, from the position, ``ns_inc + ns_inc_next`` and a constant through a carry-save stage each. While the position is placed after a division, the constants also carry the remainder. It rises in the tick whose official time first reaches a multiple of 10^9 ns and falls once the position reaches 10^8 ns. After a step or set the position is found again by division, which takes 66 ticks, and no pulse starts until the next whole second is crossed.

A rising edge on PPS_IN is synchronized and placed at the tick of the first synchronizer flop. ``PPS_IN_LO/HI`` hold the official PTP time of that tick, and ``irq_pps_in`` pulses. ``rst_tx`` (and so ``arst``) clears ``PPS_IN_LO/HI`` and the synchronizer. For three ticks after its release no edge is taken, and the level that the synchronizer holds then is the start state, so a PPS_IN held high through the reset gives no capture and no interrupt until its next rising edge.

Holdover
--------

A counter of 65,536-tick units restarts at every write to ``INCR_NS``, ``INCR_FRAC``, ``STEP_GO`` or ``SET_GO``. ``holdover`` is raised while it is at or above ``HOLDOVER``, and crosses into ``clk_core`` through ``sync_bit``. Time and the schedule run on at the last increment.

Gate engine
-----------

Each port has one 512 x 36 table (two DP16KD in true dual-port mode). The address is ``{bank, entry}``. Port A is the cycle table slave on ``clk_core``, and port B is the engine's read port on ``clk_tx``. The block RAM has no output register in this mapping and its clock-to-output delay is over 4 ns, so the word read on port B is registered once more in the fabric, next to the block RAM.

The cycle table slave sits in the shared part of the gate engine, near the time base, while each table sits at its port. Port A's address, data, select and write enable are therefore registered at the site, and so is its read word before it crosses the die. The site registers the select a second time, and its read word register is cleared while that copy is low, so the word of a table that was not addressed reads 0. The clear is the flip-flop's own synchronous reset and costs no LUT. The slave ORs the eight read words and registers the result before the merge of a half-word write. A read is acknowledged 6 cycles after its request and a write with its write enable, which reaches the table two cycles after the acknowledge. A request that follows the acknowledge reaches a table at least two cycles later, so it always sees the write. In the placement estimate of 94f1e63 the unregistered path from the table outputs through the OR took 19 ns, 1.5 clock periods (``runs/2026-12-23-relays-and-site-registers.md``).

The engine keeps a window of up to six segments. Slot 0 is the segment in force, slots 1 to 3 feed the look-ahead and slots 4 and 5 keep the fetch ahead. A segment holds the class 3 to 0 gates, its finish in ns from its own cycle start, a ``last`` flag (holds until the cycle ends) and a cycle parity. The segment belongs to the next cycle while its parity differs from the engine's, which flips at every wrap, so a wrap changes no stored segment.

The window is a ring of eight words in distributed RAM, with a count and a registered read address for each of slots 0 to 4. A DPR16X4 has one read port, so each read has its own copy: the finish of slot 1, the parity, ``last`` flag and gates of slot 4, and one copy of the finishes for the look-ahead (18 DPR16X4 per port). The look-ahead copy is 16 words deep. The last segment of a list read whole (Whole-cycle runs) is written to its upper half instead, at the tail address, and a flag beside the gates (``kept_whole``, in the slot registers and in the flag ring) tells the view which half holds a slot's finish. That upper word also serves as ``steady_time`` until the next such segment, because only those writes reach the upper half and they land at the tail, outside the window. When the window is empty the view shows the word written at the tail in the tick of the read, so its half follows that write. The ``last`` flag, gates and next-cycle flag of slots 0 to 3 and the finish of slot 0 are kept in registers, loaded from the emitted segment or from the next slot as the window moves, because neither the stepping decision nor the look-ahead address can afford a RAM read. The registers hold whether a slot belongs to the next cycle rather than its parity, so they flip at every wrap. The ring is written at the tail every tick, and the written word counts as a segment only when an emitted entry is kept. The window moves by advancing the read addresses, and a flush only resets the count. A count of the next cycle's segments lets a late swap drop them from the tail.

Stepping
~~~~~~~~

The engine works 12 ticks ahead of ``ticks_tx`` (``GATE_LEAD_TICKS + GATE_PIPE_TICKS``), because it follows its copy of the timer while the rest of the unit follows the official time. The segment in slot 0 ends when the phase reaches its finish, or at the wrap if it is the last one. The compare against the finish is made one tick ahead on ``phase_early`` for every segment that can be in slot 0 next, so stepping only uses a registered flag. When the cycle end cuts a segment right after a short one, both end at the wrap. The window then moves by one, the gates come from slot 2, and a skip flag drops the second segment in the next tick.

``gate_tx`` is exact at every tick while the engine is in step. It is all open while no schedule is running or the schedule waits for its first start, and all closed if the engine has lost its place. An engine that finds slot 0 empty, or reaches a wrap without the next cycle's first segment, closes its gates at once, flushes in the next tick and rejoins at the following cycle start. The flush waits a tick so that the stepping decision never reaches the fetch enables.

The stepping outcome is formed for a wrap and for a running tick side by side, and the wrap flag picks one at the end. The gates and the step state use their own copies of the count and the wrap flag (``count_step``, ``wrap_step``), while the window moves on the same decision taken from the originals, so neither cone drives the other's loads.

The slot registers never wait for the emission decision. A slot that is empty after the move takes the emitted segment whether or not it is kept, because only the count says which slots hold segments.

Seek
~~~~

A ``resync`` under a running schedule makes the engine seek. It flushes its window, reads the list in force from entry 0 with the cycle time in force, and drops every entry that has ended by the time it would enter slot 0. The first entry kept enters slot 0, and the engine is in step again from the next tick. The drop compares the entry's finish with the phase a tick ahead, like the stepping compare, so the compare stays off the window write enable. Meanwhile ``gate_tx`` holds the gates of the old place rather than closing them under a frame on the wire, and the view to the look-ahead shows every class closed.

While the window is empty the seek issues a read in every tick, because the entries it drops never fill the window. The room rule of the fetch applies again from the tick in which the first entry is kept. At most five reads are then in flight behind it, so the window still never holds more than six segments. Entry k (counted from 0) is kept 6 + k ticks after the flush at the latest. The rule before this version stalled one tick in about five and took about 1.2 ticks an entry.

A seek can also meet the cycle end. Either it has not found its entry by the wrap, or it has kept the last entries of the cycle so close to the wrap that the next cycle's first entry is not yet in the window. The engine then loses its place at the wrap, and it seeks again in the new cycle without a flush. A seek is therefore followed by ``seek_tail`` until the engine passes a wrap in step. At that wrap:

- If the fetch has started the next cycle's list, the engine seeks in it. The first entry that has not ended is kept as it is emitted, at most 8 ticks after the old list's last entry was kept.
- Otherwise the fetch starts the list in force again from entry 0 at the wrap, with the list and cycle time it already had, because the bank has not changed. It empties the window and the pipeline in the same tick (``restart``), from registers only, so the stepping decision stays off the fetch enables. It keeps entry 0, or entry 1 if entry 0 is a minimum entry that has already ended, at most 7 ticks after the wrap.

Meanwhile ``gate_tx`` holds the gates of the old place, as in any seek. If a swap takes effect at that cycle start and the new list has not been started, the engine does not seek again. It closes its gates and rejoins at the following cycle start. A seek in the first cycle after a swap reads only the new table, so before the bank change the new table's gates are shown instead of the old one's.

Bound after a step or SET
~~~~~~~~~~~~~~~~~~~~~~~~~

We count the bound in the instants that ``gate_tx`` describes, from the instant at which the step or SET lands in the PTP clock (``ns_jump``). Three terms add up:

- The take-over (Step under a running schedule). It comes 4 + n ticks after the jump for a step below 2^22 ns, where n is the number of whole cycle times in the step, and up to 2 ticks later right after a wrap. A SET or a larger step goes through the division and is taken over 79 ticks after the jump (measured on both SETs of the unit test's SET case, from ``ns_jump`` to ``resync`` at the timer).
- The seek. The engine takes the ``resync`` at the same instant as the new phase, because both travel down its timer copy together. Entry k of a list of N entries is kept 6 + k ticks after the flush, and k is at most N - 1, so the old list is through by N + 5 ticks. A wrap that meets the seek comes no later than one tick after that, and the engine then keeps an entry of the new cycle at most 7 ticks after the wrap, or, if the new list had been started, at most 8 ticks after the old list's last entry. Either way the seek takes at most N - 1 + 6 + 8 = N + 13 ticks.
- One tick from the flush to the first ``gate_tx`` of the new place.

For the full table of 256 entries the seek and its last tick make 270 ticks, so the bound is 79 + 270 = 349 ticks (2.79 us) for a SET or a large step, and 4 + 2 + n + 270 = 276 + n ticks for a small step. The specification states both. A simulation assertion in ``gate_port`` checks the seek part in every simulation that includes the engines: no engine may still be out of step 269 ticks after the tick that follows its ``resync``, and an engine that loses its place at the wrap after its seek is held to the same count. The take-over figures are those of the cycle timer and are not checked by an assertion. A one-off run with the limit at 150 ticks stopped the unit test at the seek of port 3.

The unit test's port 3 holds 256 entries of 64 ns. At 7542099 its seeks took 72 to 161 ticks in the step and SET cases, and 8 to 26 ticks where the take-over lands near a cycle end. The step case checks every port's ``gate_tx`` against the new grid from the bound onward (the checked window is in ``doc/verification.rst``).

The case ``step whose take-over lands in the last ticks of a cycle`` finds the timer phase of one take-over, then steps ten times so that the take-over lands 2 to 18 ticks before a cycle end of the new grid, and checks the gates from the bound as the step case does. The RTL in which a seek ended at its first kept entry failed it at 2 and 6 ticks before the end, each time with four ports showing every gate at 0 for the rest of the cycle (185,752 errors). In a probed run of this version the engines rejoined 59 times (36 restarts, 21 in a started list, 2 at a wrap before the list had started), and no engine waited for a following cycle start.

Fetch
~~~~~

The fetch reads one entry per tick, speculatively in index order, through a five-stage pipeline (block RAM read, table register, data register, sum, hold). The block RAM takes its address at every edge from ``fetch_bank`` and a copy of ``fetch_index`` that is loaded on the same terms. The copy sits at the block RAM while the original stays with the fetch logic, and it stands in for an address register, so the data register is loaded two ticks after the read as before the table register was added. The sum stage adds the interval (zero stays zero, 1 to 63 become 64) to the running start. The hold stage passes an entry on once the next one has been summed, because a zero interval there makes it the last entry. An entry becomes the last one when its finish reaches the cut of the list (normally the cycle time, and it is then cut there), when it is entry 255, or when the next interval is zero. A zero interval in entry 0 makes entry 0's gates hold for the whole cycle. After the last entry the speculative reads are dropped and the fetch moves on to the next cycle, once the timer's decision for it (bank and cycle time) is final. It stops at the end of the next cycle. A swap decided after the next cycle was fetched drops those segments, which are fetched again. That decision comes at least five ticks after a wrap, so its flush is registered and lands a tick later, and segments emitted meanwhile are counted with the ones it drops. Reads are issued only while the window and the pipeline together held fewer than six entries in the tick before, counting a read issued then. The decision is a register, so the issue logic no longer adds up the count and the valid flags in front of the fetch enables, and the window holds at most six segments, which its ring of eight words allows. Nothing is read or emitted while the fetch waits between lists, so the bank and cycle time of the next list are loaded in every such tick rather than only at the start of the list. A flush clears only the valid flags of the pipeline. The data stages load without it, and the running start is cleared a tick after the flush, before the first entry of a new list can reach the sum stage. The compare of the hold stage (``hold_reached``) takes the running start as its operand in every tick. An entry that stays in the hold stage has nothing summed behind it, or only a zero interval, which adds nothing and ends the list, so the running start still equals the held finish whenever the result is used.

The sum stage keeps two flags, a summed entry with a zero interval and one with a non-zero interval, and the hold stage keeps a flag for a held entry that ends its list (cut, or entry 255). Emission is then one LUT from registers. The interval is clamped to 64 ns between the table register and the data register, so the running sum adds a register. The cut compare takes the limit a tick late, because the limit changes only between lists and the first entry of a list reaches the sum stage at least four ticks later. The high 13 bits of that register are written as a clear while the list is cut at ``switch_ns``, which the flip-flops' own reset takes, so the multiplexer of the emitted finish absorbs the rest of the limit select (9 LUT4 less).

Bank change
~~~~~~~~~~~

The timer changes the bank, and with it the windows of the timestamp records and ``core_bank``, at the cycle start C of a swap. The gate engines change at C plus ``CT_DELAY`` ticks. The fetch builds the first cycle after a swap from both tables. With P = 8 x ``CT_DELAY`` ns:

- The old table is read from entry 0 with the list cut at P instead of the cycle time. The entry that reaches P ends there, and if the old list ends earlier, its last entry holds until P.
- The fetch then restarts at entry 0 of the new table with the new cycle time. Entries that end at or before P are read and dropped, and the first one that ends after P is taken with its own finish, so it starts at P.

The segments of this cycle carry the new cycle time and the new cycle's parity like any other, so stepping, ``gate_tx`` and the look-ahead follow the bank in force at each instant with no special case. Dropped entries cost one read tick each, and the fetch reads eight times faster than segments of the minimum interval end, so the window stays ahead.

The compare is made on the phase in ns, so the change lands exactly at tick C + ``CT_DELAY`` at the nominal rate. With a rate offset of r it moves by r x ``CT_DELAY`` ticks, which stays under one tick for 100 ppm and delays below 10,000 ticks. A delay of 0 changes both at C. If P reaches the new cycle time, the whole first cycle runs on the old table and the new table starts with the second cycle.

``ct_delay`` is quasi-static. It crosses into ``clk_tx`` through a two-flop ``sync_bit`` of all 16 bits, and the engines take the value only once the synchronized copy has read the same for four ticks, so a value caught in the middle of a change is never used. The value in use resets to ``CT_DELAY_RESET`` with ``rst_tx``. ``CT_DELAY`` must not change while a swap is pending or in the first cycle after it, because the engines use it from the start of that cycle's fetch, about one cycle ahead, until the bank change.

Look-ahead
~~~~~~~~~~

One converter in ``gate_engine`` serves all engines. A free-running sweep names one port and one class per tick, so each class of each port is read every 32 ticks, classes 0 to 3 of a port in four consecutive ticks. The named engine finds where the run of that class ends: at the last slot, counting from 0, whose gate is open with all slots before it. A run still open in slot 3, or open up to a slot not yet fetched, is reported as ending there. In the tick of the read the engine registers its gate (forced closed while the skip flag or a seek is set), the ring address of the slot where the run ends and that slot's next-cycle flag. A tick later it registers the view, 35 bits with the finish read at that address from its look-ahead copy of the ring and the ``long_run`` flag (Whole-cycle runs). The ring is only written beyond the slots in use, so the word is still in place. Every other engine clears the same register, so the eight views meet in an OR. The converter keeps its sweep plus 3 in a register of its own (``sweep_ahead``), and each site takes it through two registers, so the site's ``port_sweep`` is the converter's sweep plus one in every tick without an adder at the site. The engine registers the port and class of the read a tick ahead from it. The two registers reset with ``xrst_tx`` to the values they hold in the first tick after it. The release of ``xrst_tx`` is not pipelined, so at a site at the die edge it can land a tick after the converter's. The site is then back in step two ticks after its own release, and its labels are wrong only before the converter takes its first view, at sweep 10 after the reset. Both registers of the eight sites have equal inputs, and in the synthesized ``time_unit`` every site still has its own ten flip-flops, as it has its own two of ``switch_reached``. Before this change each site counted the sweep on its own, and a site released a tick late kept labelling its views with the neighbouring class until the next crossing reset. The converter registers the room (``close - ticks``) before the adder that forms the close, so the snapshot ring is written from one carry chain. The result is registered once more and converted with the phase and cycle time of the tick the view describes and the tick count plus the engines' lead: ``close = ticks + floor((finish + (next ? cycle time : 0) - phase) / 8)``. Each view reaches the OR through ``VIEW_PIPE_TICKS`` (2) registers in its ``engine_site``, and the engine itself follows the timer ``PHASE_PIPE_TICKS`` (2) late, so the converter's delay lines of phase, cycle time, open and idle flags are 8 registers long (4 before), its sweep is delayed 2 ticks more, and the tick count is taken as ``ticks_tx + 8``, which is the engines' lead of 12 less the two ticks of the view and the two of its registers. A closed class reports ``close = ticks``. Without a schedule, and for a view with ``long_run`` set, an open class reports ``ticks`` plus 3,900, and while an enabled schedule waits for its first cycle it reports ``ticks``.

The division by 8 rounds down and uses the nominal rate. With 100 ppm of rate difference it is late by less than one tick for runs up to about 80 us, which covers every guard-band decision. Farther closes can be off by more, but they pass the guard band by a wide margin.

Whole-cycle runs
~~~~~~~~~~~~~~~~

Four slots cannot show a run that is longer than four entries. A class open all cycle through entries that differ in another class (2 us each, for example) would then show at most 8 us, which is less than the 1,594 ticks (12.75 us) that a 1,518-byte frame needs with its margins, so its queue would never be served. The engine therefore learns from the list itself which classes are open in every one of its segments:

- While a list is read from entry 0, outside a bank change and without a flush, each kept segment's gates are ANDed into ``list_open``. When its last segment is kept, the result, the list's bank and its cycle time become ``steady_open``, ``steady_bank`` and ``steady_time``. The cycle time is that segment's finish, kept in the upper half of the look-ahead ring at ``steady_addr`` (Window).
- The result stays valid while every list after it comes from the same bank without a bank change. A list from the other bank, a list that starts a bank change, a seek in the other bank, and any change of the bank in force clear ``steady_valid`` (the last one unless the new bank is the one committed). The bank in force is never written by the host, so its lists are all equal.
- The engine tags the cycle in force with the bank of its list and whether that list is free of a bank change. The tags pass from the next cycle to the current one at the wrap, so they describe slot 0.

A class that is set in ``steady_open``, with a valid result of the bank of the cycle in force and a cycle free of a bank change, stays open for as long as that bank stays in force. The end of the next cycle is not far enough. Two cycles of 5 us give 1,250 ticks of room, and two of 1 us give 250, against the 1,626 ticks (``G2W_TICKS`` + 1,518 + 36) that the guard band needs for a maximum frame. The view therefore reports such a class in one of three ways:

- While the timer's ``swap_clear`` is set, no swap can start within 32 us after the next cycle start. The view sets its ``long_run`` flag, and the converter gives the class the same 3,900 ticks of room as a class without a schedule. The 3,900 ticks (31.2 us) end before any swap can start, with 100 ticks to spare, so ``swap_clear`` may keep its old value for up to 100 ticks after a wrap while the timer compares the new next start.
- Otherwise, when the timer's decision for the next cycle is final and keeps the bank, the view reports the end of the next cycle (``{1, steady_time}``).
- Before that decision, in the first ticks after each wrap, it reports the end of the cycle in force (``{0, steady_time}``), unless the window's own answer already lies in the next cycle.

The timer clears ``swap_clear`` at a swap request and at a jump of the PTP clock while a swap is pending, and sets it again while no swap is pending. While a swap is pending it compares the next cycle start with ``SWAP`` less 32 us, found once after the request, two stages like the swap decision, and takes the result whenever that decision is final. A pending swap whose ``SWAP`` is more than 32 us ahead of the next cycle start therefore keeps the far report. Within those 32 us a class open all cycle falls back to the end of the cycle in force or of the next one, and in the cycle before the swap to the window, whose slots then hold the first segments of the new table, so the report ends at the close that the new bank gives. A cycle shorter than about 6.5 us then cannot admit a maximum frame of that class for up to 32 us and one cycle before the swap, and for about one cycle after it.

A reported close of an open class moves earlier in two places, when ``swap_clear`` falls and in the cycle before a swap. Both are safe because a swap comes at least 32 us after its request, beyond the fabric's commitment horizon of 3,200 ticks, and every close reported before is still true.

After a swap, or after ``rst_tx``, the first whole list of the new bank has to be read before a class is reported to a cycle end. That is the first list read in a cycle of its own, about one cycle after the swap. A commit from another bank changes ``steady_time`` in the tick between the read and the view, so that one view falls back to the window. The read tick clears ``look_extend`` for it. The cost is about 50 flip-flops and 66 LUT4 per engine (``engine_site`` below).

``tests/unit/engine_runs`` runs the time unit with cycles of eight 2 us entries. Port 0 keeps class 0 open in every entry, and port 1 closes it in entry 5. The testbench keeps every reported close as a claim until its tick and checks it against the schedule in every tick, like the fabric's committed frames. It also swaps to a table that closes the class, and it brings back a bank that was rewritten while out of force before a list of the other bank was read whole. Three more cases run cycles of three entries whose neighbours differ in class 3, 5 us ({0x0F, 1,000 ns}, {0x07, 2,000 ns}, {0x0F, 2,000 ns}) and 1 us (300, 300 and 400 ns), and at 1 us a swap requested 150 us ahead to a table that closes class 0 in entry 1. Every sample of port 0 class 0 must show at least 1,710 ticks of room, until 34 us before the swap in the last case, and after the swap the room must stay within the new table's longest run.

.. list-table::
   :header-rows: 1

   * - Case
     - Port 0 class 0 room, ticks
     - Port 1 class 0 room, ticks
   * - 16 us cycle, eight entries
     - 3,866 to 3,897
     - at most 996
   * - 5 us cycle
     - 3,866 to 3,897
     - at most 371
   * - 1 us cycle
     - 3,866 to 3,897
     - at most 84
   * - 1 us cycle, swap pending, to 34 us before it
     - 3,866 to 3,897
     -

No claim failed. The RTL that reported at most the end of the next cycle failed the three short-cycle cases, with as little as 588 ticks at 5 us and 88 ticks at 1 us. A one-off run with ``swap_clear`` set in every tick failed both swap cases and the claim check (879 claim errors). Earlier, a one-off run that set ``steady_open`` to all ones failed every case, and one without the clearing of ``steady_valid`` failed the rewritten-bank case with 500 claim errors.

Gate snapshot
~~~~~~~~~~~~~

Two results cross into ``clk_core`` as one 70-bit word (port, class pair, then gate state and close of each class) through an eight-word ring in distributed RAM (18 DPR16X4). The write pointer is Gray coded and crosses through ``sync_bit`` and one more flop. The core side copies one word per core cycle into the ``gate_open`` and ``gate_close`` entries of its port and class pair. The core drains 0.625 words a tick against 0.5 written, so the ring holds at most a word or two and the writer needs no full flag. The crossing is reset as a unit with the others.

The third pointer flop is there on purpose. A view describes the tick 11 ahead of the tick at which it is read (the engines' lead of 12, less one), and its copy must not reach the core before that tick, or a gate about to open would be reported open a few ticks early. The second class of a word is read a tick after the first, so the pointer moves a tick after the word is written. With the two view registers, a copy of the second class lands 13 to 15 ticks after its view was read, and one of the first class 14 to 16 ticks after, so the earliest copy still lands two ticks after the tick it describes.

Each class is read every 32 ticks and its copy lands at most 16 ticks later, so the snapshot in ``clk_core`` describes a tick at most 32 + 16 - 11 = 37 ticks old, against the specification's 40. The view registers and the engines' later timer copy add two ticks each to the landing and to the view's lead, so the bound is the same as before them. Each entry is an absolute tick, so an older entry is still exact for the run it describes. A gate that has opened since is seen up to that much later, which only delays store-and-forward frames.

Cycle table slave
~~~~~~~~~~~~~~~~~

The local address holds the port in bits 14:12, the entry in bits 8:1 and the half in bit 0. Addresses with bit 15 or bits 11:9 set read as 0 and ignore writes. Reads return the entry of the shadow bank (``~core_bank``). A write reads the 36-bit word, merges its half and writes it back, and is dropped with ``err_shadow_write`` while ``core_swap_pending`` is set. No reset clears the tables, so the host writes the shadow bank before it enables a schedule. The block RAMs hold zero after configuration. ``arst`` and ``rst_core`` reset only the slave, which answers from the first cycle after either reset.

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
   * - timer state to each engine's copy
     - 2 ticks
   * - timer phase to ``gate_tx`` at the unit's output
     - 4 ticks, which is 12 ticks ahead of the official time
   * - ``gate_tx`` to the transmit MAC
     - 2 ticks, 10 ticks ahead of the official time there
   * - timer state to official time
     - 16 ticks
   * - SFD toggle to FIFO write
     - 2 to 3 ticks, then the FIFO's two core cycles
   * - new head to ``ts_valid``
     - 4 to 12 core cycles, with the record log read
   * - ``ts_valid`` to the pop taking the head
     - at least 3 core cycles (Classifier handshake)
   * - time register access, request to acknowledge
     - at most 30 core cycles measured, with the snapshot wait (48 allowed)
   * - cycle table access
     - 6 core cycles for a read or a write
   * - look-ahead view read to its copy in ``clk_core``
     - 13 to 16 ticks
   * - gate snapshot refresh, every port and class
     - 32 ticks
   * - wrap to ``next_valid`` for the next cycle
     - about 5 ticks
   * - realignment after enable
     - up to 76 ticks, then the next cycle start
   * - step under 2^22 ns, jump to take-over
     - 4 ticks plus one per cycle time in the step, up to 2 more right after a wrap
   * - set or larger step, jump to take-over
     - about 78 ticks
   * - seek after the take-over
     - 6 ticks plus one per entry before the new place, at most 269 ticks for 256 entries

Resources and timing
--------------------

Area is measured on ``time_unit`` alone with ``synth_ecp5 -nowidelut``. The cost column counts the logic cells that each primitive blocks in the packer: LUT4 + 2 x CCU2C + 6 x DPR16X4. Timing is out of context on the LFE5U-85F, CABGA554, speed grade 8, from ``make build/ooc/time_unit/done`` (``nextpnr-ecp5 --placer static``, seed 1, one thread), with ``clk_tx`` constrained to 166.7 MHz and ``clk_core`` to 104.2 MHz.

.. list-table::
   :header-rows: 1

   * - ``time_unit``
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - cost
     - Fmax ``clk_tx``
     - Fmax ``clk_core``
   * - before the area rework
     - 9,221
     - 1,988
     - 592
     - 7,995
     - 16
     - 16,749
     - 92.9 MHz
     - 117.7 MHz
   * - views in an OR, shared ``switch_ns`` compare
     - 8,543
     - 1,874
     - 592
     - 8,290
     - 16
     - 15,843
     -
     -
   * - record log in block RAM
     - 8,618
     - 1,903
     - 411
     - 8,938
     - 19
     - 14,890
     -
     -
   * - fewer short carry chains
     - 8,472
     - 1,682
     - 411
     - 8,939
     - 19
     - 14,302
     - 108.4 MHz
     - 110.1 MHz
   * - one look-ahead lane, one class a tick
     - 8,263
     - 1,635
     - 331
     - 8,507
     - 19
     - 13,519
     -
     -
   * - list cut without a register
     - 7,491
     - 1,635
     - 331
     - 8,251
     - 19
     - 12,747
     - 99.9 MHz
     - 117.6 MHz
   * - wrap a tick ahead, 16-bit record FIFOs, slot 0 finish in a register
     - 8,085
     - 1,669
     - 219
     - 9,137
     - 19
     - 12,737
     - 115.7 MHz
     - 110.2 MHz
   * - stepping and emission off the fetch enables, two-tick look-ahead view
     - 8,088
     - 1,671
     - 219
     - 9,380
     - 19
     - 12,744
     - 140.8 MHz
     - 118.4 MHz
   * - this version, timing rework on ``clk_tx`` (see below)
     - 7,754
     - 1,840
     - 219
     - 10,019
     - 19
     - 12,748
     - 142.4 MHz
     - 121.9 MHz

With seed 2 the version before this one reached 104.8 MHz on ``clk_tx`` and 111.8 MHz on ``clk_core``, against 108.4 and 106.7 MHz for the version before it, so that gain on ``clk_tx`` was within the spread between seeds. Alone, ``gate_port`` costs 763 (467 LUT4, 94 CCU2C, 18 DPR16X4), so the eight engines are 6,104 of the total, and the cycle timer costs 3,162.

The savings came from structure:

- The look-ahead converter took a 148-bit view from one of eight engines through a multiplexer of about 1,000 LUT4. Each engine now registers a 34-bit view of one class, cleared unless it is read, and the eight registers meet in an OR. The engine reads the finish of the slot where the run ends from one look-ahead copy of its ring, and the copies of slots 2 and 3 are gone.
- One converter lane reads one class a tick, and the snapshot word carries two classes, so the snapshot ring is 18 DPR16X4 instead of 34. The price is a snapshot up to 36 ticks old instead of 19.
- The timestamp FIFOs held all 118 bits of every record (240 DPR16X4) and a 21-DPR16X4 ring delayed the timer state for them. The timer state now goes into the record log in three of the unit's block RAMs, and the FIFOs hold 37 bits.
- The compare of the phase with ``switch_ns`` is made once for all engines, and the cut of the list being read is a multiplexer of the cycle time register and ``switch_ns`` instead of a register with four loading paths.
- Compares against constants (start margin, minimum interval, the low bits of ``switch_ns``) use the bits themselves, and sums that chose between several adders (cycle number after a division or during a step, high word of the next cycle start) go through one.

The last rework took the three worst paths of the version before it apart, and paid for the new registers with area found elsewhere:

- The cycle timer's wrap is decided a tick ahead (``wrap_due``), from registered addends, so the wrap only selects between two sums that are each one carry chain from registers. The PPS position does the same for the second start and the end of the pulse.
- A step is placed with ``landed`` and ``landed_less`` as registers, so ``S_ADJUST`` reads two sign bits instead of an adder and a compare in series.
- The engine's ``hold_reached`` compare selects its operand by the hand-over of the sum stage alone, without the flush, which takes the emission decision out of the compare's chain at no cost in area.
- The look-ahead address no longer depends on a ring read, because slots 0 to 3 keep their flags in registers and the ring copy of the flags is read at slot 4.
- A flush clears only the valid flags of the fetch pipeline, so the data stages load without it.
- The swap decision compares the next cycle start with ``SWAP`` and with the request plus 32 us and needs both, which drops the register that held their maximum and its multiplexer.
- The timestamp FIFOs hold 11 bits of the tick count (4 DPR16X4 per port instead of 10), and the finish of slot 0 sits in a register instead of its own ring copy (18 DPR16X4 per engine instead of 26).

The version before this one did not close ``clk_tx``. Its worst path on seed 1 was 8.6 ns (2.0 ns logic, 6.6 ns routing) inside one engine, from the window flags through the stepping decision (``passed``, ``current_ok``, ``flush_all``) and ``flush_pipe`` into the enables of the fetch registers, ten LUT levels in all, with about 2,000 endpoints below zero slack. The timing rework took each decision off the loads that did not need it in the same tick:

- A lost engine closes its gates at once and flushes a tick later, and a swap decided after the next cycle was fetched flushes a tick later too, so neither decision reaches the fetch enables.
- The sum and hold stages keep end-of-list flags, so emission is one LUT from registers, and a slot that stays empty takes the emitted segment whether or not it is kept, so the slot registers and ``reach`` never wait for the emission decision.
- The stepping outcome is formed for a wrap and for a running tick side by side, from copies of the count and the wrap flag, while the window moves on the originals.
- The look-ahead view chooses its slot in the tick of the read and reads the ring a tick later, from a port and class that each engine registers a tick ahead.
- The interval zero tests are registered in groups with the table word, and the bank and cycle time of the next list load in every tick that the fetch waits.
- The timestamp log requests are registered, which takes the FIFO flags off the log address on ``clk_core``.
- The cycle timer keeps ``active`` as a register instead of a state decode.

The area stayed within 7 logic cells of the version before, and FF grew by 243. Alone, with ``clk`` at 166.7 MHz and the same placer, ``gate_port`` now costs 769 (473 LUT4, 94 CCU2C, 18 DPR16X4) and reaches 181.5 and 172.2 MHz on seeds 1 and 2, and the cycle timer costs 3,160 and reaches 163.3 and 155.6 MHz.

Each step of the rework was run with ``make build/ooc/time_unit/done`` (seed 1) and with the same ``nextpnr-ecp5`` command and ``--seed 2`` on the same netlist.

.. list-table::
   :header-rows: 1

   * - ``time_unit``
     - ``clk_tx`` seed 1
     - ``clk_tx`` seed 2
     - ``clk_core`` seed 1
     - ``clk_core`` seed 2
   * - before the timing rework
     - 115.7 MHz
     - 104.8 MHz
     - 110.2 MHz
     - 111.8 MHz
   * - delayed flushes, emission from stage flags
     - 122.3 MHz
     - 118.3 MHz
     - 103.0 MHz
     - 111.9 MHz
   * - two-tick look-ahead view, grouped zero tests, registered log requests
     - 126.0 MHz
     - 134.6 MHz
     - 124.5 MHz
     - 117.5 MHz
   * - stepping side by side, ``active`` register in the timer
     - 135.9 MHz
     - 134.7 MHz
     - 121.0 MHz
     - 116.6 MHz
   * - next list loaded while the fetch waits (this version)
     - 140.8 MHz
     - 144.8 MHz
     - 118.4 MHz
     - 122.8 MHz

``clk_tx`` now passes 140 MHz out of context on both seeds, which leaves the device its margin over 125 MHz, but not the 166.7 MHz of the constraint. The worst path on seed 1 is 7.1 ns (1.65 ns logic, 5.45 ns routing) inside one engine, from the window count into ``fetch_bank``, with one route of 2.7 ns. On seed 2 it is 6.9 ns through the cycle timer's state decode into the operands of the next-start adder. The worst slack is -1.1 ns on seed 1 and -0.9 ns on seed 2. The first ``clk_core`` run of the rework failed at 103.0 MHz on seed 1, through the FIFO flags and the log request priority into the record log address, which the registered requests fixed.

We tried clearing the read index a tick after a flush as well, which took one engine alone to 153.0 MHz. It costs one read tick after every flush, and the step case of the unit test then reported 2,716 errors instead of 2,311, so it was not kept.

Timing rework on ``clk_tx``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our own runs of ``make build/ooc/time_unit/done`` on the version before this one gave 129.67 MHz on ``clk_tx`` with seed 1 and 138.81 MHz with seed 2 (118.74 and 121.42 MHz on ``clk_core``), below the figures of the table above, which came from an earlier run. The worst paths had these causes:

- The new place after a step was formed through a carry-save stage behind a four-way operand select that decoded ``at_step``, ``measured`` and the sign bits, so four LUT levels sat in front of the 34-bit chain of ``landed_less`` (7.7 ns on seed 1).
- The phase and the next-start operands were selected by a decode of the state, ``enable`` and ``ns_jump`` that reached six LUT levels, and Yosys folded the multiplexer of the two phase sums into one adder with the select in front of its chain.
- The accumulator itself drove nine compares and the phase registers of all eight engines.
- The table word was taken from the block RAM output (4.1 to 4.3 ns clock to output) through the interval zero tests, and the clamp and the running sum sat in series behind it.
- In the engines the issue decision added the count and five valid flags in front of the fetch enables, and the fetch index sat at the block RAM, far from that logic.
- ``ns_inc_later`` was an adder in front of the timer's carry-save stage.

The rework keeps every port and every gate edge where it was. The changes are described in their sections above (Cycle timer, Step under a running schedule, Table, Fetch, Look-ahead). In short, every wide sum is now one carry chain from registers with its selects behind it, every select of the phase and the new place is a register or one LUT from registers, the phase reaches the engines through two copies, and the table word is registered at the block RAM. The step case of the unit test went from 2,311 to 2,293 errors with the new issue rule, and every other case passes. Simulation assertions in ``cycle_timer`` compare each registered event with the decode of its own tick. A planted fault in one of them (the settle count of the placement) made the unit test stop with the assertion.

Each step was run with the ``nextpnr-ecp5`` command of the make target and ``--detailed-timing-report``, on seeds 1 and 2, and the last two with the make target itself.

.. list-table::
   :header-rows: 1

   * - ``time_unit``
     - cost
     - ``clk_tx`` seed 1
     - ``clk_tx`` seed 2
     - ``clk_core`` seed 1
     - ``clk_core`` seed 2
   * - before the rework (make)
     - 12,744
     - 129.67 MHz
     - 138.81 MHz
     - 118.74 MHz
     - 121.42 MHz
   * - candidate sums, registered table word, registered selects of the phase, engine copies
     - 12,625
     - 138.95 MHz
     - 162.21 MHz
     - 109.84 MHz
     - 114.27 MHz
   * - ``ns_inc_later`` registered
     - 12,593
     - 153.02 MHz
     - 144.97 MHz
     - 122.25 MHz
     - 116.54 MHz
   * - subtrahend and settling from registered events (make)
     - 12,593
     - 145.82 MHz
     - 150.26 MHz
     - 112.08 MHz
     - 122.64 MHz
   * - step and offset sums apart (make)
     - 12,620
     - 157.68 MHz
     - 144.61 MHz
     - 117.90 MHz
     - 120.71 MHz
   * - cycle number of the step from two sums (make)
     - 12,640
     - 159.52 MHz
     - 145.58 MHz
     - 108.71 MHz
     - 120.76 MHz
   * - phase copies inverted, cycle number of the step as an AND-OR (make, this version)
     - 12,748
     - 142.41 MHz
     - 151.93 MHz
     - 121.94 MHz
     - 120.70 MHz

Seed 3 gave 145.50 MHz and 147.69 MHz on the third and fourth rows. This version reached 150.24 MHz on seed 3 and 153.66 MHz on seed 4 (``clk_core`` 123.46 and 114.76 MHz), so seed 1 is the lowest of the four. The spread between seeds is about 10%, larger than the gain of most single steps, so only the whole rework is a measured gain. An attempt that also kept the finish of slot 1 in a register took the stepping compares off the ring read, but it cost 90 logic cells per engine, which the area limit of the unit does not allow, so it was not kept.

``clk_tx`` still does not close at 166.7 MHz. In the version before the last step the worst path on seed 1 was 6.27 ns inside the cycle timer, from a state flop into the chain of the cycle number of a step (``number_step``), where Yosys had again moved the select in front of the chain, and on seed 2 it was 6.87 ns from the accumulator, which Yosys had merged with the phase copy of ports 4 to 7, through ``near_start`` and the state decode. The last step removed both causes. In this version the worst path on seed 1 is 7.02 ns inside engine 4, from a fetch flop through routes of 1.50 and 1.98 ns and five LUT levels of the list end and the flush into ``issue_final``. On seed 2 it is 6.58 ns in the cycle timer, from ``bank`` through the select of the cycle time in force (routes of 1.29 and 1.08 ns) into the chain of ``cycle time - remainder`` behind the division. Every path left is dominated by routing (5.4 ns of 7.0 ns on seed 1), because the timer and each engine are spread over twenty or more rows of the die, and which path is worst changes with the seed.

The next steps we see are a registered copy of the cycle time in force beside ``bank``, and an issue decision that takes the flushes registered as well. The second costs a read tick after every flush, which the seek time has to absorb.

Yosys merges flops that have the same inputs, and a ``keep`` attribute on the ``always_ff`` block of the copy does not stop it. In the synthesized netlist of this version the table address copy has the same flops as ``fetch_index``, and before the phase copies were inverted the copy of ports 4 to 7 had the same flops as the accumulator. A copy that must stay apart needs inputs of its own, as the inverted phase copies have. The other copies (``at_step``, ``at_offset``, the engine flags) have not been checked.

Time base alone
~~~~~~~~~~~~~~~

``make synth-ooc`` also runs ``time_base`` by itself (``flow/ooc/time_base.lpf``, the same two clocks), so that the figures of the time base, cycle timer, PTP clock and PPS do not move with the placement of the engines. Seeds 2 to 4 ran the nextpnr command of the make target with ``--seed n`` on the same netlist. The steps between the two rows, and what each gained, are in ``runs/2026-12-23-time-base-alone.md``.

.. list-table::
   :header-rows: 1

   * - ``time_base``
     - LUT4
     - CCU2C
     - FF
     - ``clk_tx`` seeds 1 to 4
     - ``clk_core`` seeds 1 to 4
   * - b2c2493
     - 3,045
     - 908
     - 4,947
     - 167.31, 158.20 MHz (3 and 4 not run)
     - 137.72, 144.01 MHz
   * - ab09cb8
     - 3,167
     - 896
     - 5,215
     - 169.06, 172.62, 168.83, 175.04 MHz
     - 154.08, 154.61, 152.70, 147.62 MHz
   * - 016859d
     - 3,122
     - 896
     - 5,215
     - 173.85, 169.49 MHz (3 and 4 not run)
     - 156.81, 153.80 MHz
   * - 0c3c876
     - 3,150
     - 896
     - 5,216
     - 168.80, 170.71 MHz (3 and 4 not run)
     - 158.30, 158.05 MHz
   * - 243a913
     - 3,230
     - 957
     - 5,319
     - 159.18, 171.09, 165.48, 160.13 MHz
     - 156.20, 152.35, 156.35, 154.20 MHz
   * - 5ff4f60
     - 3,217
     - 992
     - 5,352
     - 173.13, 167.81, 167.39, 173.85 MHz
     - 156.62, 155.71, 145.48, 149.57 MHz
   * - e055917
     - 3,209
     - 992
     - 5,352
     - 173.55, 169.06, 171.03, 169.98 MHz
     - 157.73, 154.58, 150.26, 151.91 MHz

At b2c2493 the worst ``clk_core`` path (7.26 ns on seed 1) ran from the registered log request through the port priority and three LUT levels of the grant's tick bits into the log address, and the worst ``clk_tx`` path of seed 2 (6.32 ns) from the phase through the chain of the due wrap and two LUT levels into ``wrap_due``. At ab09cb8 every worst path is near 6 ns and mostly routing. On ``clk_tx`` these are the fraction sum into ``inc_later`` (5.92 ns, seed 1) and the take-over sum of ``landed`` through the phase select into the accumulator (5.92 ns, seed 3). On ``clk_core`` it is the 4.26 ns clock-to-output of the log block RAM into the head registers (6.49 to 6.77 ns).

The snapshot hold-off of 0c3c876 adds one flip-flop (``official_fresh``) and one input to the launch term. Its worst ``clk_tx`` paths are in the PTP clock and the cycle timer, from ``ns_jump`` into the chain of ``less_next`` (5.92 ns, seed 1) and from the fraction segment into the low adder (5.86 ns, seed 2), so seed 1 keeps only 1.3% over 166.7 MHz. LUT4 grows by 28, more than the launch term needs, and we did not trace where.

The whole unit at ab09cb8 reaches 157.33 and 154.25 MHz on ``clk_tx`` with seeds 1 and 2 (``clk_core`` 135.46 and 122.67 MHz), against 155.42 MHz on seed 1 at b2c2493, so it still misses 166.7 MHz. The division no longer appears. The worst path of seed 1 (6.36 ns) is inside engine 1, from the data register through ``take`` and a chain into ``do_issue``. That of seed 2 (6.48 ns) starts at the register request of the time block and runs through the next value of ``SCHED_CTRL`` bit 0, ``go_next`` and ``free_next`` into ``fit_next``, five LUT levels with routes of up to 1.52 ns. Registering the next value of ``SCHED_CTRL`` a tick ahead in the register block would take that cone off the events, and was not tried.

At 243a913 the worst ``clk_tx`` path of seeds 1 and 4 ran from ``seg_frac`` through the 32-bit chain of the fraction sum and its carry into ``inc_later`` (6.28 and 6.24 ns, with a route of 1.86 to 2.16 ns to the flops of ``inc_later`` beside the cycle timer). Seed 3 missed in the cycle timer, from the state through the selects of ``less_next`` into ``landed_less`` (6.04 ns). At 5ff4f60 the fraction is summed a tick ahead (PTP clock) and ``near_start_next`` is the sign of one chain, and all four seeds meet 166.7 MHz. At e055917 the signs of the due sums also meet the phase select in one LUT, and the lowest seed rises from 167.39 to 169.06 MHz. Its worst paths are 5.76 to 5.91 ns, from ``reference_cycle`` into itself (seed 1), from ``two_inc`` through the carry-save stage of the PPS generator into its state (seed 2), from ``phase_acc`` into itself (seed 3) and from the timer state into the phase select (seed 4). Every seed ran through ``make``. The run is recorded in ``runs/2026-12-24-time-unit-clk-tx.md``.

Synthesis maps adders and compares of up to 10 bits to gates everywhere except in ``rtl/time/`` (``doc/flow.rst``, Device fit). At e0dde41 the time base alone meets ``clk_tx`` on seeds 1 to 4 (169.29, 172.03, 169.98 and 174.58 MHz) and the whole unit reaches 160.28, 159.16, 156.10 and 169.52 MHz. With the time unit's short adders mapped to gates as well, the time base reached 165.21, 171.61, 150.63 and 175.22 MHz and the unit 152.63, 140.29, 154.63 and 162.42 MHz. The worst path of the time base on seed 3 then ran from the due terms through ``phase_next`` and the chain of ``less_next`` into ``landed_less`` (6.64 ns, 5.16 ns of it routing). The runs are recorded in ``runs/2026-12-25-time-base-carry.md``.

Grade 7 has not been run.

Engines timed alone
~~~~~~~~~~~~~~~~~~~

``engine_site`` is a unit of its own in ``UNITS`` (``flow/ooc/engine_site.lpf``), so one port's engine is placed and routed alone with its table, its timer copy and its view registers. Its ``clk_core`` clocks the table's host port and the cycle-table request and read word registered at the site, so its constraints name ``clk_core`` a third above its rate (104.2 MHz) beside ``clk_tx``. At 1712876 it reaches 190.77, 179.76, 189.43 and 181.79 MHz on ``clk_tx`` and 200.64, 202.63, 202.35 and 200.76 MHz on ``clk_core`` on seeds 1 to 4. At 4a27aa0 it costs 420 LUT4, 110 CCU2C, 18 DPR16X4 (748 logic cells), 696 FF and 2 DP16KD, and meets ``clk_tx`` on every seed run.

.. list-table::
   :header-rows: 1

   * - Unit (RTL of 4a27aa0)
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``engine_site``, ``clk_tx``
     - 189.04 MHz
     - 195.69 MHz
     - 176.24 MHz
     - 189.18 MHz

Seeds 5 to 8 gave 190.88, 197.01, 193.46 and 196.46 MHz. The worst path ends in the window count on seeds 1 and 5, at the register behind the block RAM output on seeds 2 and 6 (4.26 ns clock to output), and in the stepping and bank-change logic on the others. The issue decision that limited the whole unit at e910c08 is the worst path on none of the eight. Alone, the engine no longer shares its placement with seven others and the timer's phase nets, which is what spread it over twenty rows before.

With the sweep copy of 0c3c876 ``engine_site`` has 701 FF (5 more) and the same LUT4, CCU2C and block RAMs, and it reaches 183.65 and 189.18 MHz on seeds 1 and 2, against 189.04 and 195.69 MHz at 016859d. The worst path runs inside the engine on both seeds (from ``data_final`` into ``take`` on seed 1, into a ring write on seed 2), not through the sweep registers. Seeds 3 and 4 were not run.

With the whole-cycle runs and the seek of this version, ``engine_site`` costs 486 LUT4, 110 CCU2C, 18 DPR16X4 (814 logic cells) and 747 FF, against 420 LUT4 and 696 FF before. It still meets ``clk_tx`` on four seeds.

.. list-table::
   :header-rows: 1

   * - ``engine_site``, ``clk_tx``
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - RTL of 4a27aa0
     - 189.04 MHz
     - 195.69 MHz
     - 176.24 MHz
     - 189.18 MHz
   * - whole-cycle runs, seek every tick
     - 172.62 MHz
     - 184.57 MHz
     - 179.21 MHz
     - 175.62 MHz

The worst path of seed 1 (5.79 ns) runs from ``slot_addr`` through the ring read of slot 1 into the chain of ``next_sum``, and those of seeds 2 to 4 start at ``switch_past_end`` (seeds 2 and 4) or ``data_final`` (seed 3) in the fetch logic. The whole unit at this version costs 7,161 LUT4, 1,837 CCU2C, 227 DPR16X4 (12,197 logic cells) and 13,346 FF, and reaches 161.16 and 161.47 MHz on ``clk_tx`` (``clk_core`` 135.43 and 134.08 MHz) on seeds 1 and 2, against 159.08 and 154.23 MHz at 4a27aa0. It still misses 166.7 MHz. The worst ``clk_tx`` path of seed 1 starts at ``data_final`` in the fetch of engine 4.

The two changes were timed apart, each on its own branch, and ``engine_site`` with both of them has not been run out of context.

The whole unit costs 11,523 logic cells (6,463 LUT4, 1,849 CCU2C, 227 DPR16X4) and 12,670 flip-flops at 4a27aa0, against 11,363 and 10,007 at b2c2493, the flip-flops being the timer copies, the view registers and the converter's longer delay lines. It reaches 159.08 and 154.23 MHz on ``clk_tx`` and 136.37 and 133.19 MHz on ``clk_core`` on seeds 1 and 2 (142.41, 151.93, 121.94 and 120.70 MHz at e910c08). Its worst ``clk_tx`` path now runs in the cycle timer on both seeds, from ``phase_acc`` through the near-start decode into ``fit_next`` on seed 1 (1.48 ns logic, 4.81 ns routing) and into the step's ``landed_less`` on seed 2.

We also tried a registered ``fetch_index == 255`` for the issue flags, which takes the index compare out of the enables of ``issue_final`` and ``fetch_stop``. It was slower on seven of the eight seeds (168.98 to 187.76 MHz, a mean of 179.3 against 191.0 MHz), so it was not kept.

The long-run flag and the rejoin after a seek were timed against cf42b92 on the same machine, with the make target on seed 1 and the same nextpnr command with ``--seed n`` on the same netlists. ``engine_site`` grows from 445 to 471 LUT4 and from 835 to 843 FF, with the same 110 CCU2C and 18 DPR16X4. The whole unit grows from 7,126 to 7,330 LUT4, from 1,837 to 1,898 CCU2C (the two 32-bit compares of ``swap_clear`` in the timer) and from 14,053 to 14,219 FF, a cost of 12,488 logic cells against 12,162.

.. list-table::
   :header-rows: 1

   * - ``clk_tx``
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``time_unit``, cf42b92
     - 153.47 MHz
     - 165.04 MHz
     - 161.66 MHz
     - 159.87 MHz
   * - ``time_unit``, 7542099
     - 157.83 MHz
     - 159.39 MHz
     - 165.18 MHz
     - 161.42 MHz
   * - ``engine_site``, cf42b92
     - 190.77 MHz
     - 179.76 MHz
     - 189.43 MHz
     - 181.79 MHz
   * - ``engine_site``, 7542099
     - 172.47 MHz
     - 168.49 MHz
     - 178.89 MHz
     - 184.54 MHz

The unit's mean over the four seeds moves from 160.0 to 161.0 MHz, inside the spread between seeds. Its worst path on seed 1 runs in the cycle timer, from the registered next value of ``SCHED_CTRL`` bit 0 through ``place_next`` and ``free_next`` into ``fit_next`` (1.48 ns logic, 4.86 ns routing). ``engine_site`` still meets 166.7 MHz on every seed, with a mean of 176.1 MHz against 185.4 MHz. Its worst path on seeds 1 and 2 runs from ``slot_addr`` through the ring read of slot 1 and the carry chain of ``next_sum`` into the stepping logic (2.40 ns logic, 3.40 to 3.53 ns routing), the path that limited the whole-cycle version on seed 1 at 172.62 MHz.

Whole unit on ``clk_tx``
~~~~~~~~~~~~~~~~~~~~~~~~

The fraction carry was the worst ``clk_tx`` path of ``time_unit`` on seed 1 only at 243a913. Seeds 2 to 4 missed in an engine's issue decision (seed 2) and in the cycle timer, from ``phase_acc`` into the register behind ``fit_next`` (seeds 3 and 4). The changes below take the PTP clock and the phase select off the worst paths, but other paths of about the same length take their place, so the unit still misses 166.7 MHz. Every figure below comes from ``make`` with ``SEED=n``.

.. list-table::
   :header-rows: 1

   * - ``time_unit``
     - cost
     - ``clk_tx`` seeds 1 to 4
     - ``clk_core`` seeds 1 to 4
   * - 243a913
     - 12,459
     - 157.23, 159.16, 159.03, 149.75 MHz
     - 160.41, 158.25, 155.91, 155.18 MHz
   * - fraction a tick ahead (012b9c9)
     - 12,463
     - 167.62, 159.95, 167.59, 156.08 MHz
     - 163.53, 153.19, 158.43, 153.16 MHz
   * - ``near_start_next`` from one chain (5ff4f60)
     - 12,507
     - 162.55, 160.62, 154.18, 154.06 MHz
     - 159.95, 153.96, 160.88, 153.05 MHz
   * - phase select from two kept picks (e055917)
     - 12,506
     - 163.72, 164.18, 161.47, 158.98 MHz
     - 156.03, 157.38, 159.36, 161.52 MHz

At 5ff4f60 the worst paths of seeds 2 and 4 ran from ``phase_acc`` through the chain of the due wrap and three LUT levels into the phase select (6.23 and 6.49 ns), which the kept picks of e055917 removed. At e055917 the worst paths are 6.09 to 6.29 ns, of which 3.8 to 4.8 ns is routing:

- seeds 1 and 3 run from the cycle timer's state through ``free_next`` and the picks into the phase select (6.11 and 6.19 ns),
- seed 2 runs from ``phase_acc`` through ``near_sum`` and ``fit_next`` into the phase select (6.09 ns),
- seed 4 runs in engine 1, from ``slot_addr`` through a ring read and a chain into ``count_new`` (6.29 ns).

The lower figures of 5ff4f60 on seeds 1 and 3 against 012b9c9 came from paths that do not pass through ``near_sum``, so we put them down to placement. Closing the unit needs ``free_next`` and the selects of ``landed`` and ``landed_less`` registered a tick ahead, and the engines' fetch decisions shortened, which these changes do not touch. A register of the ``SCHED_CTRL`` decode of the request word, a tick before ``request_valid``, took the address decode out of ``enable_next`` but gave 152.39 to 163.56 MHz for the unit, with an engine path on seed 4, and was not kept.

Area of the sites
~~~~~~~~~~~~~~~~~

We count logic cells as LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4, because the packer adds a carry-in and a carry-out cell pair to every chain. Eight changes take cells out of every site. None of them moves an output of ``gate_engine`` by a tick, and the last four leave every output of ``engine_site`` as it was:

- The ``switch_reached`` compare (a 20-bit chain) is made once per side of the die in ``gate_engine`` and reaches each site through two registers (Local time at the ports).
- The converter keeps ``sweep_ahead``, so the sites copy the sweep without a 5-bit chain of their own (Look-ahead).
- The high bits of ``limit_q`` are written as a clear (Fetch).
- The hold compare takes the running start without a 32-bit operand multiplexer (Fetch).
- ``hold_early`` is written as ``switch_ns >= total[18:0]``. Yosys builds ``a <= b`` from the difference and a zero test of all its bits, which cost 21 LUT4 beside the chain, while ``>=`` is the carry out alone.
- The fetch index is incremented by gates. Synthesis keeps the adders of ``rtl/time/`` on the carry logic, and an 8-bit chain costs four CCU2C and the two cells of its ends.
- The view registers the ring address of its end slot and that slot's next-cycle flag in the tick of the read (Look-ahead), which saves six flip-flops.
- ``steady_time`` is a word in the upper half of the look-ahead ring (Window), so the view reads it through its address and loses its 32-bit multiplexer, and the site loses 32 flip-flops.

The clear of an unaddressed table's read word moved from ``table_ram`` into the site register. Synthesis had already made that move on the flat netlist, so it saves no cell. Figures are from ``make <b>/ooc/<unit>/done`` with ``SEED=1`` and ``SEED=2`` in separate build folders, and ``gate_engine`` from the same synthesis script alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - chains
     - DPR16X4
     - FF
     - logic cells
     - ``clk_tx`` seeds 1, 2
   * - ``engine_site``, 243a913
     - 471
     - 110
     - 9
     - 18
     - 843
     - 835
     - 172.47, 168.49 MHz
   * - ``engine_site``, e8e5a84
     - 414
     - 97
     - 7
     - 18
     - 844
     - 744
     - 178.70, 184.60 MHz
   * - ``engine_site``, this version
     - 378
     - 93
     - 6
     - 18
     - 814
     - 696
     - 190.01, 186.12 MHz
   * - ``gate_engine``, 243a913
     - 4,070
     - 941
     - 78
     - 162
     - 8,893
     - 7,236
     -
   * - ``gate_engine``, e8e5a84
     - 3,630
     - 863
     - 64
     - 162
     - 8,908
     - 6,584
     -
   * - ``gate_engine``, this version
     - 3,391
     - 839
     - 56
     - 162
     - 8,668
     - 6,265
     -
   * - ``time_unit``, 243a913
     - 7,301
     - 1,898
     - 147
     - 227
     - 14,221
     - 13,047
     - 157.23, 159.16 MHz
   * - ``time_unit``, e8e5a84
     - 6,891
     - 1,820
     - 133
     - 227
     - 14,236
     - 12,425
     - 163.91, 157.73 MHz
   * - ``time_unit``, this version
     - 6,633
     - 1,831
     - 127
     - 227
     - 14,029
     - 12,165
     - 158.45, 165.56 MHz

``clk_core`` stays above 198 MHz for ``engine_site`` and above 140 MHz for ``time_unit``. Against 243a913 a site is 16.6% smaller, the gate engine 13.4% and the unit 6.8%, against an aim of 20%. The last four changes give 6.3% of a site and 30 of its flip-flops.

The rest of a site is what its outputs depend on in every tick: five compares of 33 bits (slot 0, slot 1, the hold stage, the running start and the cut), the two finish rings, and three 32-bit multiplexers (the emitted finish, the refill of slot 0 and the limit). Cut out of ``gate_port`` one at a time at e0dde41, each compare costs 37 or 38 cells, the compare of slot 0 with its finish register 75, and the view 141, of which 48 are its ring and 65 LUT4 the whole-cycle runs. The shared part of ``gate_engine`` spends 213 of its LUT4 on the two eight-way ORs of the read words and the views.

``engine_site`` meets ``clk_tx`` on seeds 1 to 4 (190.01, 186.12, 187.48 and 190.77 MHz, against 185.77, 185.25, 192.38 and 190.59 MHz at e0dde41). ``time_unit`` gives 158.45, 165.56, 146.07, 162.00, 156.86 and 162.65 MHz on seeds 1 to 6, against 160.28, 159.16, 156.10, 169.52, 158.86 and 156.54 MHz at e0dde41. Its worst path lies in the cycle timer on all six seeds, which the last four changes do not touch, while at e0dde41 it ran through an engine on seeds 1, 2 and 4.

The hold compare stays registered. Made without a register, from ``phase_ahead_n`` and ``hold_finish`` in the tick of the emission, its chain feeds the window write enable through the seek drop, and ``engine_site`` then reached 160.46 MHz on seed 2 (170.04 MHz on seed 1).

Limits
------

- The unit costs 12,165 logic cells (counting 4 per carry chain), against the target of 10,000 (Area of the sites). The mission estimates are 7,200 for the gate engines and 1,500 for the time base.
- ``clk_tx`` does not close at 166.7 MHz out of context (146.07 to 165.56 MHz on seeds 1 to 6, see Whole unit on ``clk_tx`` and Area of the sites). The time base alone meets it on four seeds at e0dde41, and one port's engine alone (``engine_site``) on four seeds with the present sites. It is above the 140 MHz that leaves the device its margin over 125 MHz, which no whole-chip run has confirmed yet.
- ``INCR_NS`` must stay below 64 so that at most one regular segment ends per tick. The realignment margin assumes 15 or less.
- After a step or set the gates and records follow the old grid until the take-over (4 ticks plus one per cycle time in the step, or about 78 ticks for a set or a step of 2^22 ns or more). A frame that arrives in that time is policed against the old grid. A step under 2^22 ns still takes one tick per cycle time, so with a 1 us cycle a 4 ms step runs about 4,000 ticks on the old grid.
- After the take-over each engine seeks its place at one entry per tick (Seek). Until it is found, ``gate_tx`` holds the old gates and the look-ahead reports the port closed. The gates follow the new time within 349 ticks of a SET and 276 + n ticks of a small step (Bound after a step or SET). If a swap takes effect at a cycle start that meets a seek before the new cycle's list has been started, the engine closes its gates until the following cycle start.
- The look-ahead reaches at most four segments and never beyond the end of the next cycle, except for a class open in every entry of the list, which is reported with 3,900 ticks of room while no swap can start within 32 us after the next cycle start, and otherwise to the end of the cycle or of the next one (Whole-cycle runs). Within those 32 us a cycle shorter than about 6.5 us cannot admit a maximum frame of that class. A run that is open through more than four entries and closes within the cycle is still reported as ending at the fourth. Such a run is longer than 8 us only with entries longer than 2 us, or with more than four entries in it. Tables should merge neighbouring entries with the same gates wherever they can.
- For about one cycle after a swap or ``rst_tx``, a class open all cycle is reported only as far as the four slots reach.
- With cycles of fewer than three entries the look-ahead can refuse frames that would fit.
- ``gate_close`` can describe a tick up to 37 ticks old, which delays the admission of store-and-forward frames after a gate opens by up to that much.
- A view taken while the skip flag is set (the tick after a double end at a cut) reports every class closed.
- The bank change is placed by phase, so with a rate offset it moves by the offset times ``CT_DELAY`` (under one tick for 100 ppm and delays below 10,000 ticks). The old table is not restarted when P exceeds the old cycle time, and its last gates hold until P instead. A delay longer than the new cycle time is cut to one new cycle.
- ``CT_DELAY`` must be stable while a swap is pending and during the first cycle after it.
- Timestamp records are lost while the timestamp FIFO is full or its crossing is in reset, and a head record that is not popped within 64 core cycles expires.
- ``RX_LATENCY_TICKS`` holds an assumed receive-port latency until the top-level simulation measures it.
- The step case of the unit test (``tests/unit/time_unit``) failed with 2,172 errors while it checked the gates about 130 ticks after the take-over, inside the bound. Since eed17fd it checks from the bound and passes. The SET case still leaves its gate and look-ahead checks off, so no test exercises the bound of 349 ticks after a SET.
