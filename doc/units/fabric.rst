Fabric
======

``fabric`` starts the readers of the nine ingress buffers, binds egress lanes to them and carries their words to the lanes. It runs on ``clk_core`` and resets with ``rst_core``. It is built from four modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``fabric``
     - 1
     - input registers, reader counts, scheduled allocation, store-and-forward grants, start outputs
   * - ``fabric_arbiter``
     - 9, one per egress lane
     - committed end, one guard-band test a cycle over the lane's heads in priority order, refusal detection
   * - ``fabric_xbar``
     - 1
     - three crossbar register stages, lane binding, scheduled-frame end, ``lane_ready`` return path
   * - ``fabric_counters``
     - 1
     - three ``counter_bank`` instances and the port unit 4 register slave

The ports are those of the switch specification (Unit ports), with the register slave written out as ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack`` and ``reg_rdata[31:0]``. Lane 8 and source 8 are the host. The host source is served like any other and is tied off at the top level for now.

Crossbar
--------

A word passes three registers from ``xin`` to ``xout``:

- the source register, to be placed next to its ingress buffer,
- the lane register, which selects the bound source with a one-hot AND-OR, to be placed near the centre line,
- the output register, to be placed next to the egress lane.

The latency is 3 cycles for every source and lane, so the crossbar adds no variation. The source register keeps the word's ``valid`` and ``mask`` as the set of lanes that may take it, so each lane selects 71 bits (its own lane bit, ``kind``, ``bytes``, ``err`` and ``data``) with the one-hot source register of its binding. The select of every bit is split by hand into four source pairs and a three-input join, 6 LUT4s a bit, because the mapper left to itself spends 7. ``lane_ready_in`` comes back through two registers, one near the lane and one near the centre, to ``lane_ready_out``.

Each lane has three states. A start moves it from free to granted and records the source. The source's next ``XK_HDR0`` with the lane's mask bit binds it. Every later word of that source with the lane's bit set is passed up to and including ``XK_LAST``, which frees the lane. All other words leave the lane with ``valid`` low. ``xout[e].mask`` carries only bit e, because the lane has no use for the other copies' bits.

Reader starts
-------------

The fabric counts the free readers of each ingress buffer: one cut-through reader, decremented by a scheduled start and set again by ``ct_done``, and two store-and-forward readers, decremented by the registered store-and-forward start and incremented by ``sf_done``. Both done pulses are registered once. Because the count follows the registered start, an ingress port that started in the cycle before shows no free reader for that one cycle. An ingress port gets at most one start per cycle. A scheduled start wins over a store-and-forward start to the same port, which then tries again in the next cycle.

Scheduled allocation
~~~~~~~~~~~~~~~~~~~~

An ingress port requests while ``ct_head_valid`` is set, its cut-through reader is free and its 5-cycle hold after the last scheduled start has run out. The requests and masks are registered, and this one registered set drives both the offers and the store-and-forward blocking, so a lane can never be offered and granted in the same cycle.

In the allocation cycle every free lane offers itself to the lowest-numbered requesting port whose mask contains it. A port whose every mask lane offers itself is chosen. In the next cycle its lanes are bound, its reader count is taken, and ``start_sched`` is registered. A lane named by any registered request starts no store-and-forward frame, and neither does a lane being bound.

Store-and-forward arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's arbiter tests one head per cycle against the guard band. The 27 heads of a lane (3 classes by 9 ingress ports) are taken in priority order: the highest class first, and within a class the ingress ports after the one granted last. A head is a candidate while it is valid, its class gate is open, its ingress port had a store-and-forward reader free in the cycle before, and it has not been refused since the sweep began. The reader state is a cycle old to keep the reader count out of the pick path, and the choice and the grant test the current one. The pick takes the first candidate that is not already in the test pipeline, so a sweep moves on by one head every cycle.

The first head that passes is found. From then on the pick offers only the found head and the candidates of higher classes, so the found head is tested again every cycle and its proposal always carries core time of a fixed age. A higher-class head that passes takes the place of the found one. A refused head is skipped and counted (see Refusals).

The sweep starts again, with the skipped heads cleared, in these cases:

- the lane is granted,
- the found head fails,
- no candidate is left,
- every 32 cycles (``rescan``), so that a higher class whose run has been extended, or whose room has grown under the horizon, is seen while the lane holds a proposal for a long frame.

A grant or a rescan also drops the picks and tests in flight. After a grant they were made against the old committed end and round-robin pointer, and after a rescan they would find the old head again ahead of a higher one.

The proposals are resolved per ingress port. When several lanes propose the same port, the port serves the next lane after the one it served last. The proposal's class gate (``gate_open``) is tested again at this choice. The choice is registered, and in the following cycle it is checked against the lane, the free readers and the scheduled state of that cycle before it becomes a start. A choice that fails the check is dropped and made again.

The arbiters run all the time, so the next frame is found while the current one is still moving and is started as soon as its lane is free and settled. A lane settles 6 cycles after a store-and-forward start and 7 cycles after the ``XK_LAST`` of a scheduled frame. The first hold keeps a start from using the old head of the queue just started (the buffer updates it within 3 cycles) and keeps a queue from being started twice within 4 cycles. The second covers the committed-end update that a scheduled ``XK_LAST`` causes. A store-and-forward frame books its end at its grant and needs no hold after ``XK_LAST``. The host lane has no gate and no guard band, and its arbiter proposes every valid head in the same order.

Guard band
----------

A store-and-forward frame of n bytes (without FCS) is admitted to class c of egress e if

    start + max(n, 60) + 4 + 20 + 8 + CORE_ERR_TICKS <= gate_close[e][c]
    start + max(n, 60) + 24 <= core_now + 3200

where start is the later of ``core_now`` + ``G2W_TICKS`` and the committed end of the lane. All terms are ticks, compared modulo 2^32. The specification's 6r term for an inserted R-tag is 0, because R-tags are not built.

We add the constant tail 4 + 20 + 8 + ``CORE_ERR_TICKS`` = 36 ticks once, to core time and to every committed end. The close test is then max(n, 60) <= close - start. With the projection P = ``core_now`` + 48 + 12 + 36 and the backlog q = committed end - P (0 when negative), the horizon test becomes max(n, 60) <= 3116 - q, a 13-bit subtraction. The horizon uses core time as sampled, without the lag term, so it is conservative by at most 12 ticks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A, B
     - input register of ``core_now``, then the projection P shared by all lanes
   * - P
     - pick of one head, start = later of P and the committed end, backlog q saturated to 12 bits
   * - T1
     - length and valid of the picked head (27-way select), close of its class minus start, max(n, 60), horizon room 3116 - q
   * - T2
     - close and horizon compares, pass or fail, end of the proposed frame = start + max(n, 60) + 24
   * - choice
     - proposal register, per-port choice with the gate recheck
   * - grant
     - check against lane, readers and scheduled state, start register

Core time is sampled 7 cycles before the start that uses it. In 7 cycles true time advances 7 x 8 / 5 = 11.2 ticks, and the pattern of core-time steps gives at most 12. We add 12 ticks (``LAG_TICKS``). The pessimism is then at most 1 tick when the lane is idle, and none when the start comes from the committed end.

The gate snapshot is read at T1, open and close in the same cycle, so they always describe the same run. Any snapshot taken before the start is safe, because it describes an open run that lasts until its close.

Committed end
~~~~~~~~~~~~~

Both kinds of frame are anchored at the tick of their first preamble byte. A frame of n bytes then occupies max(n, 60) + 4 + 20 ticks including its interframe gap, and the next frame can start at

    end = anchor + max(n, 60) + 24

A store-and-forward frame is booked at its grant, with the end that its last test computed. A scheduled frame's SFD is on the wire at its release, so its preamble starts at release - 7, and

    end = release - 7 + max(n, 60) + 24 = release + max(n, 60) + 4 + 12 + 1

The release is snooped from ``XK_HDR0`` as the frame binds the lane. The length is counted from the words as they pass (8 bytes per ``XK_DATA``, ``bytes`` of ``XK_LAST`` with 0 meaning 8), because a cut-through frame does not know it at its start. The end is computed two cycles after ``XK_LAST`` and raises the committed end if it is later. Between these updates the committed end follows the projected start, so that a lane idle for more than 2^31 ticks cannot look booked into the future. After reset it is loaded from core time.

Refusals
~~~~~~~~

A head is refused when its class gate is open and it fails the guard band or the horizon. A refusal takes effect one cycle after T2, and it is dropped when that cycle holds a grant or the lane is settling, because such a test may have seen the old head of the queue just started or the committed end before the booking. Every head is counted once, the first time it is refused, and is counted again only after it has been started or has left the head. A lane refuses at most one head a cycle.

Deadlock
--------

Scheduled allocation cannot deadlock, for these reasons:

- A request holds nothing. Offers last one cycle, and a lane is taken only when every lane of a mask offers in the same cycle, so no port ever waits while holding part of its mask.
- Take the lowest-numbered requesting port p. Each of its lanes is either free, and then offers itself to p, or busy with a frame that ends. A busy lane is freed by that frame's ``XK_LAST``, because the lane drains at wire rate and the buffer ends every frame, truncated ones included, with ``XK_LAST``.
- A freed lane of p cannot be taken by anyone else. Store-and-forward starts are blocked on every requested lane, and a higher-numbered port gets no offer from it. So p's lanes become free together and p starts, unless a lower-numbered port starts requesting first. In that case the same argument applies to that port.
- Readers wait only on their own lanes and on their buffer's writer, never on another reader's lane, so a frame in progress always ends.

The lowest-numbered rule is a fixed priority. Under scheduled traffic that keeps a lane busier than the schedule allows, a higher-numbered port can wait without bound. That is starvation, not deadlock, and a valid schedule never creates it. The testbenches assert both properties: no scheduled request may wait more than 4,000 cycles, and no lane may start a store-and-forward frame while a scheduled request for it has waited more than 8 cycles.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``xin`` to ``xout``
     - 3
   * - ``ct_head_valid`` to ``start_sched``, lanes free
     - 4
   * - new store-and-forward head to ``start_valid``, lane free and settled, no head refused ahead of it
     - 5
   * - each head refused ahead of it in the sweep
     - 1 more
   * - start to the first word on ``xout``, with B cycles from the start to ``xin`` in the buffer
     - B + 3
   * - ``lane_ready_in`` to ``lane_ready_out``
     - 2
   * - ``XK_LAST`` selected by a lane to the next ``start_valid`` on that lane, after a store-and-forward frame
     - 3
   * - the same after a scheduled frame
     - 10
   * - counter read, ``reg_req`` to ``reg_ack``
     - 3 to 12

Lane flow control
~~~~~~~~~~~~~~~~~

The specification allows 12 cycles from a change of ``lane_ready`` to the last word issued against the old value reaching the lane FIFO. Counted in clock edges from the one that changes ``lane_ready_in``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``lane_ready_in`` changes
   * - 1, 2
     - return registers. ``lane_ready_out`` changes at edge 2, and the buffer issues its last word against the old value in the cycle before it
   * - 2 to 1 + B
     - buffer read pipeline of B registers, the last one driving ``xin``
   * - 2 + B to 4 + B
     - crossbar registers
   * - 5 + B
     - the lane FIFO writes the word

The loop is 5 + B edges. The fabric's share is 5 (2 on the return path and 3 forward), so the buffer may take up to B = 7. With B = 5 the testbench measures 10.

Registers
---------

Port unit 4 of port p (``reg_addr[15:12]`` = p, ``reg_addr[7:0]`` = register). Port 8 is the host lane. The counters are 32 bits, read-only and wrap. Writes and reads of other registers are acknowledged in the next cycle, writes are dropped and other registers read as 0. Each register is one ``counter_bank`` instance of 9 counters, so a counter read is acknowledged 3 to 12 cycles after ``reg_req``.

.. list-table::
   :header-rows: 1

   * - Register
     - Counts
   * - 0x00
     - scheduled frames started on egress p (one per lane of the mask)
   * - 0x01
     - store-and-forward frames started on egress p
   * - 0x02
     - heads refused by the guard band on egress p, each once (always 0 for port 8)

Results
-------

Two testbenches were run. The unit test ``tests/unit/fabric`` is written from the specification. The smoke testbench used during the redesign is not part of the repository. It drives nine behavioural buffers (read pipeline of 5 registers, head update 2 cycles after a start, readers that issue only while every lane of their mask is ready, random slot losses) and nine lanes that drain one word per 5 cycles, with 2,400 store-and-forward and 300 scheduled frames per run. One scheduled frame in four is released 1,900 to 3,100 ticks ahead, so that the horizon limits the lanes behind it. Lanes 4 to 7 run gate cycles that close every class in turn. At every store-and-forward start it checks the guard band with the 8-tick term and the horizon against core time of that cycle, the gate, the readers, the 4-cycle restart rule, scheduled blocking, and that no higher class had a head that fitted with 60 ticks to spare while its reader, head and gate run had been stable for 40 cycles. It also checks frame integrity and order per lane, the ``lane_ready`` loop, waits of scheduled requests, idle lanes that ignore a fitting head, and the counters. At the end it floods every lane with 60-byte frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - unit test, 18 cases
     - 18 pass
   * - smoke testbench, seeds 1, 2, 3
     - each seed fails with one class-priority error (a class 0 or 1 start while a higher-class head had fitted for 40 cycles, one start in about 3,500) and nothing else
   * - 60-byte frames from eight ports to each of lanes 0 to 7, gates open
     - 49.2 to 49.3 cycles a frame on every lane (line rate 52.5, lane model 50)
   * - 60-byte frames from one port to lane 2
     - 48.8 cycles a frame
   * - 60-byte frames from nine ports to host lane 8 (drains every 2 cycles)
     - 19.7 cycles a frame
   * - ``lane_ready`` loop
     - 10 edges in the smoke testbench, 12 in the unit test (buffer of 7 registers), limit 12

Planted faults, each in a copy of the RTL, must make the smoke testbench fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - 8-tick term left out of the guard tail
     - caught, 11 frames end past the gate close (seed 2)
   * - horizon test always passing
     - caught, 217 frames committed past the horizon (seed 2), and 4 of the 18 unit test cases fail

Out-of-context size (``synth_ecp5 -nowidelut``) and timing (nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --out-of-context --placer static`` at 104 MHz, one thread). LUT4 equivalents count a CCU2C and a DPR16X4 as 2 LUT4 each. Hold was not checked. The first row's size was synthesized again, and its Fmax is from the run made when the horizon was added.

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4 equivalents
     - FF
     - Fmax
   * - all 27 heads tested every cycle
     - 13,940
     - 2,491
     - 24
     - 18,970
     - 8,160
     - 103.6 MHz
   * - one head a cycle, retested until refused
     - 13,268
     - 990
     - 24
     - 15,296
     - 6,974
     - 95.2 MHz
   * - one head a cycle in a sweep, found head, split crossbar select
     - 13,947
     - 990
     - 24
     - 15,975
     - 7,272
     - 93.5 MHz
   * - as above, the pick with a reader copy one cycle old (final)
     - 13,914
     - 990
     - 24
     - 15,942
     - 7,281
     - 96.1 MHz

The parts, each synthesized alone in the final version:

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - FF
   * - ``fabric_xbar``
     - 4,382
     - 232
     - 2,848
   * - ``fabric_arbiter`` (one gated lane)
     - 928
     - 86
     - 423
   * - ``fabric_counters``
     - 566
     - 51 (and 24 DPR16X4)
     - 294

The second version missed 104 MHz on the loop from the store-and-forward reader count through the grants of nine lanes and the per-port start back into the count, 10.5 ns of which 8.1 ns was routing. The reader count now follows the registered start, and the gate recheck moved from the grant to the choice, which takes the grant out of the loop. The third version then failed on the pick, from the reader count through the candidates, the class choice, the ingress select of the chosen class and the round-robin encoder into the pick register. The final version picks with a reader copy one cycle old, which takes the reader count out of that path.

The final critical path, 10.4 ns of which 8.2 ns is routing, still runs through the pick of one arbiter (candidates, class choice, ingress select, round-robin encoder) into the pick register, about 11 LUT4 levels. 104 MHz is not met. Computing the round-robin pick of the three classes side by side and choosing among them afterwards would take two or three levels off this path for about 60 LUT4 a lane. It is not built.

Limits
------

- Size. The fabric is about 16,000 LUT4 equivalents against a target of 10,000 and the 4,000 estimated for the crossbar and the guard-band arbiter, and 7,281 flip-flops against a target of 7,000. Neither target is met. The crossbar select alone is 639 bits of a 9-way one-hot select at 6 LUT4s a bit, about 3,800 LUT4, and the crossbar with its binding and scheduled-frame ends is about 4,850 LUT4 equivalents. A gated arbiter is about 1,100, of which the 27-way select of the picked head's length and valid takes about 230 (the 297 length and valid bits of a lane each enter one LUT4 input pair), the pick in priority order about 150, and the time arithmetic (backlog, close room, horizon room, booked end, scheduled end) about 290. Testing one head a cycle saved the 27 length compares of each lane, about 1,500 CCU2C over the fabric, but the sweep state (skip, found head, in-flight picks) gave part of it back.
- Timing. The final version reaches 96.1 MHz out of context against 104 MHz (see Results).
- The ways left to the size target are in the arbiters: keeping the committed end and the start as a 13-bit backlog relative to the projection instead of 32-bit times (about 70 LUT4 equivalents and 60 flip-flops a lane), serving two lanes with one test pipeline on alternate cycles, and narrowing the scheduled-frame end in the crossbar. None is built.
- Class priority after a change. A head refused since the sweep began, or one that was not a candidate when the sweep passed it (its reader was busy for a cycle), is tested again only at the next sweep, at most 32 cycles later. The smoke testbench still reports one or two starts in 3,500 where a higher class had fitted for 40 cycles. The cause is not yet found.
- The crossbar registers are meant to be placed by region (sources at their buffers, lane registers at the centre line, output registers at the lanes). Out of context they are placed freely, so the timing figures do not include the cross-die routing of the full design.
- Scheduled allocation is a fixed priority (see Deadlock).
- A frame whose ``XK_LAST`` never arrives holds its lane and reader for good. The fabric relies on the buffer ending every frame.
- A store-and-forward head longer than every window of its class is never admitted and blocks its queue.
- R-tag insertion is not built, so the guard band has no 6r term and the committed end has no R-tag bytes.
