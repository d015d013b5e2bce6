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
     - committed end, guard-band pipeline, class and round-robin choice, refusal detection
   * - ``fabric_xbar``
     - 1
     - three crossbar register stages, lane binding, length count, ``lane_ready`` return path
   * - ``fabric_counters``
     - 1
     - per-egress counters and the port unit 4 register slave

The ports are those of the switch specification (Unit ports), with the register slave written out as ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack`` and ``reg_rdata[31:0]``. Lane 8 and source 8 are the host. The host source is served like any other and is tied off at the top level for now.

Crossbar
--------

A word passes three registers from ``xin`` to ``xout``:

- the source register, to be placed next to its ingress buffer,
- the lane register, which selects the bound source with a one-hot AND-OR, to be placed near the centre line,
- the output register, to be placed next to the egress lane.

The latency is 3 cycles for every source and lane, so the crossbar adds no variation. ``lane_ready_in`` comes back through two registers, one near the lane and one near the centre, to ``lane_ready_out``.

Each lane has three states. A start moves it from free to granted and records the source. The source's next ``XK_HDR0`` with the lane's mask bit binds it. Every later word of that source with the lane's bit set is passed up to and including ``XK_LAST``, which frees the lane. All other words leave the lane with ``valid`` low. ``xout[e].mask`` carries only bit e, because the lane has no use for the other copies' bits.

Reader starts
-------------

The fabric counts the free readers of each ingress buffer: one cut-through reader, decremented by a scheduled start and set again by ``ct_done``, and two store-and-forward readers, decremented by a store-and-forward start and incremented by ``sf_done``. Both done pulses are registered once. An ingress port gets at most one start per cycle. A scheduled start wins over a store-and-forward start to the same port, which then tries again in the next cycle.

Scheduled allocation
~~~~~~~~~~~~~~~~~~~~

An ingress port requests while ``ct_head_valid`` is set, its cut-through reader is free and its 5-cycle hold after the last scheduled start has run out. The requests and masks are registered, and this one registered set drives both the offers and the store-and-forward blocking, so a lane can never be offered and granted in the same cycle.

In the allocation cycle every free lane offers itself to the lowest-numbered requesting port whose mask contains it. A port whose every mask lane offers itself is chosen. In the next cycle its lanes are bound, its reader count is taken, and ``start_sched`` is registered. A lane named by any registered request starts no store-and-forward frame, and neither does a lane being bound.

Store-and-forward arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's arbiter proposes one head every cycle: the highest class with a head that passes the guard band and whose ingress port has a reader free, and within that class the next port after the one granted last. A head without a free reader is skipped, so that it cannot hold the lane while another port could start. The host lane has no gate and no guard band, and its arbiter takes every valid head.

The proposals are resolved per ingress port. When several lanes propose the same port, the port serves the next lane after the one it served last. The choice is registered, and in the following cycle it is checked again against the lane, the free readers and the scheduled state of that cycle before it becomes a start. A choice that fails the check is dropped and made again.

The arbiters run all the time, so the next frame is chosen while the current one is still moving and is started as soon as its lane is free and settled. A lane settles 6 cycles after a start and 7 cycles after its ``XK_LAST``. These holds keep every result used for a start later than the buffer's head update (3 cycles) and the committed-end update that ``XK_LAST`` causes. They also keep a queue from being started twice within 4 cycles.

Guard band
----------

A store-and-forward frame of n bytes (without FCS) is admitted to class c of egress e if

    start + max(n, 60) + 4 + 20 + CORE_ERR_TICKS <= gate_close[e][c]

where start is the later of ``core_now`` + ``G2W_TICKS`` and the committed end of the lane. All terms are ticks, compared modulo 2^32 with ``ticks_before``. The specification's 6r term for an inserted R-tag is 0, because R-tags are not built.

We add the constant tail 4 + 20 + ``CORE_ERR_TICKS`` = 28 ticks once, to core time and to every committed end. The test per class is then one subtraction, room = close - start, followed by n <= room and 60 <= room. The pipeline is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - input registers: ``core_now``, ``gate_open``, ``gate_close``, the head signals
   * - B
     - projection: ``core_now`` + 48 + 15 + 28, shared by all lanes
   * - C
     - start: later of the projection and the committed end
   * - D
     - room = close - start, per class
   * - E
     - room saturated to 11 bits, sign and 60-byte test
   * - F
     - 27 length compares per lane
   * - G
     - class and round-robin choice
   * - H1, H2
     - per-port choice, then check and start

Core time is sampled 9 cycles before the start that uses it. In 9 cycles true time advances 9 x 8 / 5 = 14.4 ticks, and the pattern of core time steps gives at most 15. We add 15 ticks (``LAG_TICKS``). With the core-time error bound, the projected start is never earlier than the one the rule would give with the true time at the start. The rule needs nothing more, because the 4-tick bound already covers the core copy's own error. When a lane is idle, the pessimism is at most 1 tick. When it is busy, the start comes from the committed end and there is none.

The gate snapshot is taken straight from its input register at stage D, three cycles after core time was sampled. Any snapshot taken before the start is safe, because it describes an open run that lasts until its close, and a run that has since been extended only makes the test stricter.

Committed end
~~~~~~~~~~~~~

Both kinds of frame are anchored at the tick of their first preamble byte. A frame of n bytes then occupies max(n, 60) + 4 + 20 ticks including its interframe gap, and the next frame can start at

    end = anchor + max(n, 60) + 24

For a store-and-forward frame the anchor is the start its guard test used, carried through the pipeline with the proposal. A scheduled frame's SFD is on the wire at its release, so its preamble starts at release - 7, and

    end = release - 7 + max(n, 60) + 24 = release + max(n, 60) + 4 + 12 + 1

The release is snooped from ``XK_HDR0`` as it binds the lane. The length is counted from the words as they pass (8 bytes per ``XK_DATA``, ``bytes`` of ``XK_LAST`` with 0 meaning 8), because a cut-through frame does not know it at its start. The end is computed two cycles after ``XK_LAST`` and raises the committed end if it is later. Between these updates the committed end follows the projected start, so that a lane idle for more than 2^31 ticks cannot look booked into the future. After reset it is loaded from core time.

The committed end is not raised at the grant but when the frame's ``XK_LAST`` leaves the crossbar. No other frame can start on the lane in between, so every test sees the same value.

Refusals
~~~~~~~~

A head is refused when its class gate is open and it fails the guard band. Every head is counted once, the first time it is refused, and is counted again only after it has been started or has left the head. Refusals are not counted while the lane settles, because the queue just started may still show its old head against the new committed end.

Deadlock
--------

Scheduled allocation cannot deadlock, for these reasons:

- A request holds nothing. Offers last one cycle, and a lane is taken only when every lane of a mask offers in the same cycle, so no port ever waits while holding part of its mask.
- Take the lowest-numbered requesting port p. Each of its lanes is either free, and then offers itself to p, or busy with a frame that ends. A busy lane is freed by that frame's ``XK_LAST``, because the lane drains at wire rate and the buffer ends every frame, truncated ones included, with ``XK_LAST``.
- A freed lane of p cannot be taken by anyone else. Store-and-forward starts are blocked on every requested lane, and a higher-numbered port gets no offer from it. So p's lanes become free together and p starts, unless a lower-numbered port starts requesting first. In that case the same argument applies to that port.
- Readers wait only on their own lanes and on their buffer's writer, never on another reader's lane, so a frame in progress always ends.

The lowest-numbered rule is a fixed priority. Under scheduled traffic that keeps a lane busier than the schedule allows, a higher-numbered port can wait without bound. That is starvation, not deadlock, and a valid schedule never creates it. The testbench asserts both properties: no scheduled request may wait more than 4,000 cycles, and no lane may start a store-and-forward frame while a scheduled request for it has waited more than 8 cycles.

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
   * - new store-and-forward head to ``start_valid``, lane free and settled
     - 5
   * - start to the first word on ``xout``, with B cycles from the start to ``xin`` in the buffer
     - B + 3
   * - ``lane_ready_in`` to ``lane_ready_out``
     - 2
   * - ``XK_LAST`` at the lane register to the next ``start_valid`` on that lane
     - 10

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

Port unit 4 of port p (``reg_addr[15:12]`` = p, ``reg_addr[7:0]`` = register). Port 8 is the host lane. The counters are 32 bits, read-only and wrap. Writes are acknowledged and dropped, and every read is acknowledged in the next cycle.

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

The smoke testbench used for these results is not part of the repository. It drives nine behavioural buffers (read pipeline of 5 registers, head update 2 cycles after a start, readers that issue only while every lane of their mask is ready, random slot losses) and nine lanes that drain one word per 5 cycles. Lanes 4 to 7 run gate cycles that close every class in turn. It checks the guard band at every store-and-forward start against core time of that cycle, frame integrity and order on every lane, the lane FIFO and the ``lane_ready`` loop, reader counts, the 4-cycle restart rule, scheduled blocking and waiting, idle lanes that ignore a fitting head, and the counters through the register slave. It also floods single lanes with 60-byte frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 2,400 store-and-forward and 300 scheduled frames, 5 seeds
     - pass, about 3,360 frame copies and 640 refusals per run
   * - 60-byte frames from one port to lane 2
     - 48.8 cycles a frame (line rate 52.5, lane model 50)
   * - 60-byte frames from eight ports to lane 1
     - 49.6 cycles a frame
   * - 60-byte frames from nine ports to host lane 8 (drains every 2 cycles)
     - 26.2 cycles a frame, the per-lane turnaround
   * - ``lane_ready`` loop
     - 10 edges, limit 12

Planted faults, each in a copy of the RTL, must make the smoke test fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - no lag term in the projection
     - caught, frame ends past the gate close
   * - no core-time error term
     - caught, frame ends past the gate close
   * - no settle after ``XK_LAST``
     - caught, frame ends past the gate close
   * - store-and-forward ignores scheduled requests
     - caught, start while a scheduled request waits
   * - ``lane_ready`` not returned
     - caught, lane FIFO overflow
   * - three extra return registers
     - caught, loop of 13 edges
   * - busy readers not skipped
     - caught, idle lane with a fitting head
   * - no settle after a start
     - not caught, and equivalent here. The lane stays granted until its ``XK_LAST`` passes, which comes after the 6-cycle settle whenever the buffer needs 2 cycles or more from a start to ``xin``, and the settle after ``XK_LAST`` covers the rest
   * - a lane offers itself to every requesting port
     - caught, frames of two ports mixed on a lane

Out-of-context timing and size (``synth_ecp5 -nowidelut``, then nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --out-of-context --placer static`` at 104 MHz, one thread). Fmax is nextpnr's figure after routing. Hold was not checked.

.. list-table::
   :header-rows: 1

   * - Version
     - Fmax
     - LUT4
     - CCU2C
     - FF
   * - one grant stage, scheduled choice and binding in one cycle
     - 73.7 MHz
     - 13,201
     - 2,684
     - 11,422
   * - grant and allocation split into choice and apply
     - 99.0 MHz
     - 13,527
     - 2,504
     - 11,786
   * - redundant scheduled-bind term dropped from the grant check
     - 109.0 MHz
     - 13,605
     - 2,504
     - 11,786
   * - as above, an unused arbiter port removed (final)
     - 112.9 MHz
     - 13,708
     - 2,504
     - 11,786

The first version failed on a path from the lane state through the per-port round robin and the scheduled binding into the reader counts, about 13.5 ns. Splitting both decisions into a choice cycle and an apply cycle with a recheck brought it to 99.0 MHz. The remaining long path ran from the pending scheduled bind into the grant check, and that term is covered by ``sched_wait`` (see the comment in ``fabric.sv``). The last two rows have the same logic, so the 4 MHz between them is placement noise. The final critical path, 8.86 ns, runs from a lane's state through its arbiter's grant and the per-port start encoding. Placement uses 20,106 of 83,640 LUT positions (24 %) and 11,786 flip-flops.

Limits
------

- Size. The fabric takes about 20,100 LUT positions against the 4,000 estimated for the crossbar and the guard-band arbiter. The crossbar alone is about 5,100 LUT4, because every output bit is a 9-way select of 71 bits on 9 lanes, and a LUT4 takes at most two sources. Each of the eight gated arbiters takes about 600 LUT4 and 240 CCU2C, mostly its 27 exact length compares and four 32-bit subtractions. The 27 counters with their read multiplexer take about 750 LUT4 and 430 CCU2C. Testing one head per class per cycle, with refused heads skipped, would save about a third of the arbiter but would add cycles to every refusal.
- The crossbar registers are meant to be placed by region (sources at their buffers, lane registers at the centre, output registers at the lanes). Out of context they are placed freely, so the figures above do not include the cross-die routing of the full design.
- Scheduled allocation is a fixed priority (see Deadlock).
- A frame whose ``XK_LAST`` never arrives holds its lane and reader for good. The fabric relies on the buffer ending every frame.
- A store-and-forward head longer than every window of its class is never admitted and blocks its queue.
- R-tag insertion is not built, so the guard band has no 6r term and the committed end has no R-tag bytes.
