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
     - input registers of the gate snapshot and the scheduled heads, core-time terms shared by the lanes, reader counts, scheduled allocation, scheduled-end booking, store-and-forward choice and grants, start outputs
   * - ``fabric_arbiter``
     - 9, one per egress lane
     - its own copy of the reader flags, backlog of the lane, one guard-band test a cycle over the lane's heads in priority order, refusal detection
   * - ``fabric_xbar``
     - 1
     - input registers, a side stage on each half of the die, lane and output registers, lane binding, release and length of scheduled frames, ``lane_ready`` return path
   * - ``fabric_counters``
     - 1
     - the 27 counters in one distributed RAM and the port unit 4 register slave

The ports are those of the switch specification (Unit ports), with the register slave written out as ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack`` and ``reg_rdata[31:0]``. In simulation the fabric also takes every head length of the buffers on ``sf_head_len``, for the length check of the arbiters only. Lane 8 and source 8 are the host. The host source is served like any other and is tied off at the top level for now.

Crossbar
--------

Every signal between the fabric and a port's ingress buffer or transmit port leaves a register in one unit and enters a register in the other, with no logic between them, so each crossing of the die is a plain wire from register to register. The table lists the fabric's end of every crossing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Fabric register
   * - ``xin``
     - ``u_xbar.g_side[k].word``
   * - ``lane_ready_in``
     - ``u_xbar.g_side[k].ready``
   * - ``sf_head_valid``, ``sf_head_mc``, ``sf_pick_len`` (and ``sf_head_len`` in simulation)
     - ``g_arb[e].lane_head_valid``, ``g_arb[e].mc_a``, ``g_arb[e].lane_pick_len``
   * - ``sf_head_replicate``, lanes 0 and 4
     - ``g_arb[e].replicate_a``
   * - ``ct_head_valid``, ``ct_head_mask``, ``ct_done``, ``sf_done``
     - ``ct_valid_a``, ``ct_mask_a``, ``ct_done_a``, ``sf_done_a``
   * - ``gate_open``, ``gate_close``
     - ``open_a``, ``close_a``
   * - ``core_now``
     - ``now_1``
   * - ``sf_pick``, ``start_valid``, ``start_sched``, ``start_lanes``, ``start_class``
     - ``pick_t1`` of the arbiters and the start registers (outputs)
   * - ``xout``, ``lane_ready_out``
     - output registers of the lanes and of the return path
   * - ``lane_room``
     - its output register, from the arbiters' backlogs
   * - ``sf_mc_wait``
     - ``g_arb[e].wait_a``

The crossbar has a register stage on each side of the die. Ports 0 to 3 are on the left edge and ports 4 to 7 on the right, and each buffer and transmit port is placed in its port's half. ``g_side[0]`` holds sources 0 to 3 and ``g_side[1]`` sources 4 to 7 and the host. The host goes with the right side because its pins are in bank 1, on the right half of the top edge. A floorplan can place the two stages by these names (``u_core.u_fabric.u_xbar.g_side[0]`` and ``g_side[1]``). A word passes four registers from ``xin`` to ``xout``:

- the input register of its side (``word``), a plain copy of ``xin``,
- the side register (``head_q`` and ``body_q``), one per lane on each side, with the head and body of the source that the lane selects among the sources of that side,
- the lane register (``valid_mid``, ``kind_mid``), after the lane's state,
- the output register, to be placed next to the egress lane.

The body takes one more plain register (``body``) between the input register and its select, so that it meets the head at the output register. The side registers are the only crossbar registers whose outputs cross the die, to the lanes' state and to the join in front of the output register.

The latency is 4 cycles for every source and lane, so the crossbar adds no variation. A lane splits the word into a head (its own lane bit and ``kind``) and a body (``bytes``, ``err`` and ``data``, 68 bits). ``kind`` is decoded at the lane, in front of its state. The side head registers reset to ``XK_HDR1``, so ``xout[e].kind`` is ``XK_HDR1``, with ``valid`` low, in the two cycles after a reset.

The body is selected by two chains over sources 0 to 3 and 4 to 7, each of two 4-input stages, and a join that takes source 8. A chain that is not selected passes a bit of the lane's select code on to its next stage, so every stage is one LUT4 and a body bit costs 5 LUT4s. The chains end in the side registers and the join sits in front of the output register, with source 8 delayed by one register that all lanes share (``g_side[1].g_host.late``). Given the whole select in one cycle, the mapper rebuilds it with 6 or 7 LUT4s a bit. Each stage also has its own code bit, because two stages that share one make a plain 4:1 multiplexer, which the mapper builds from 3 LUT4s. The head is selected within each side before the side register, and the lane takes the head of its side in front of its state.

Each side keeps a copy of every lane's select code, loaded from the lane's register one cycle after the bind. That is safe because a frame's first word reaches the input registers at least 7 cycles after its bind: the buffer registers the start, takes it a cycle later and needs four more registers to ``xout``.

No code bit is read on both sides. The left side reads ``a_low``, ``a_pass`` and ``a_high``, and the right side reads ``b_low``, ``b_pass``, ``b_high`` and ``host``, which is set for source 8 only. Two copies of a bit that both sides read have equal inputs, and synthesis merges them into one flip-flop that drives both halves of the die. That happened to ``a_low`` while the right side took the host on it (design review row 33). The code has eight bits since 43de155. Out of context the fabric gains 18 flip-flops and loses one LUT4 (10,243 and 9,343 against 10,225 and 9,344 at 6cb5e2b). On seed 1 it reaches 129.55 MHz on ``clk_core`` against 104.2 (90881bc). ``scripts/xbar_netlist.py`` checks a synthesized netlist for this and is run by hand, because ``make ci`` runs no netlist check:

.. code-block:: text

   python3 scripts/xbar_netlist.py --json <build>/synth/marsala_top.json
   python3 scripts/xbar_netlist.py --json <build>/ooc/fabric/fabric.json --top fabric --xbar u_xbar

It finds each copy as a flip-flop loaded from a lane's select register whose loads reach, through logic only, the head or body select of a side (``g_side[k].g_pick[e]``). It fails when a lane has no copy on a side, when one flip-flop reaches both sides or another lane, or when any cell is loaded from the copies of both sides.

Each lane has three states (free, granted and bound), held in ``lane_free`` and ``bound``. A granted lane has neither set. A start moves the lane from free to granted and records the select code of the source. The source's next ``XK_HDR0`` with the lane's mask bit binds it. Every later word of that source with the lane's bit set is passed up to and including ``XK_LAST``, which frees the lane. All other words leave the lane with ``valid`` low. ``xout[e].mask`` carries only bit e, because the lane has no use for the other copies' bits. ``lane_ready_in`` comes back through two registers, the input register of the lane's side and one near the centre, to ``lane_ready_out``.

A lane bound to a scheduled frame keeps the release from ``XK_HDR0`` and counts the ``XK_DATA`` words, because a cut-through frame does not know its length at its start. The count stops at 256. It is built from LUT4s, which saves 36 logic cells over the eight lanes against a carry chain. At ``XK_LAST`` it copies the release, the count and the ``bytes`` of ``XK_LAST`` into registers that only the next ``XK_LAST`` changes, and reports the end for one cycle. The next frame's ``XK_HDR0`` therefore cannot alter an end before it is booked, whatever the depth of the buffer's read pipeline.

Reader starts
-------------

The fabric counts the free readers of each ingress buffer: one cut-through reader, decremented by a scheduled start and set again by ``ct_done``, and two store-and-forward readers, decremented by the registered store-and-forward start and incremented by ``sf_done``. Both done pulses are registered once. The count follows the registered start, so it is one cycle late after a start. The choice therefore skips an ingress port that it chose in the cycle before, and the grant tests the count alone. An ingress port gets at most one start per cycle. A scheduled start wins over a store-and-forward start to the same port, which then tries again in the next cycle.

Scheduled allocation
~~~~~~~~~~~~~~~~~~~~

An ingress port requests while ``ct_head_valid`` is set, its cut-through reader is free and its 5-cycle hold after the last scheduled start has run out. The requests and masks are registered, and this one registered set drives both the offers and the store-and-forward blocking, so a lane can never be offered and granted in the same cycle.

In the allocation cycle every free lane offers itself to the lowest-numbered requesting port whose mask contains it. A port whose every mask lane offers itself is chosen. In the next cycle its lanes are bound, its reader count is taken, and ``start_sched`` is registered. A lane named by any registered request starts no store-and-forward frame, and neither does a lane being bound.

Store-and-forward arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's arbiter tests one head per cycle against the guard band. A head of the lane's 27 (3 classes by 9 ingress ports) is a candidate while it is valid, its class gate is open, its ingress port had a store-and-forward reader free in the cycle before, and it has not been refused since the sweep began. The reader state is a cycle old to keep the reader count out of the pick path, and every arbiter keeps its own copy, because one shared register would drive the candidates of all nine. The choice and the grant test the current count. The pick takes the highest class with a candidate, and within it the first ingress port after the one granted last in that class. The class, with its gate, is chosen first, and one round-robin pick is made over the candidates of that class with its own pointer. A port after the last grant is picked if no candidate lies between the two, and a port up to the last grant only if no candidate lies after the grant or below the port.

The picked head is tested in every cycle but its first for as long as it stays the pick (see Head lengths), and every passing test is a proposal for one cycle. A proposal therefore always carries core time of a fixed age. A head that fails is refused and skipped, and the pick moves on to the next candidate. A new candidate ahead of the pick in priority order takes the pick at once.

The sweep starts again, with no head skipped, in these cases:

- the lane is granted,
- no candidate is left,
- every 64 cycles (``rescan``), so that a higher class whose run has been extended, or whose room has grown under the horizon, is seen while the lane proposes a lower one. The period was 32 cycles until each refusal cost 7 cycles (see Limits, Sweep depth).

The proposals are resolved per ingress port. When several lanes propose the same port, the lane named by a pointer wins, and otherwise the lowest-numbered one. Each arbiter also gives the port of its proposal as a number, and a lane is chosen unless another eligible lane proposes the same number and has the turn or a lower number. The pointer is shared by all ports and moves on by one lane every cycle, so a lane that keeps proposing has its turn every 9 cycles. A port chosen in one cycle is not chosen in the next. The proposal's class gate (``gate_open``) is tested again at this choice. The choice is registered, and in the following cycle it is checked against the lane, the free readers and the scheduled state of that cycle before it becomes a start. A choice that fails the check is dropped and made again.

The arbiters run all the time, so the next frame is found while the current one is still moving and is started as soon as its lane is free and settled. A lane settles 8 cycles after a store-and-forward start and 14 cycles after the ``XK_LAST`` of a scheduled frame. The first hold covers the old head of the queue just started. The arbiters see that head cleared 4 cycles after the grant's start register (the buffer's input register, its start register and the head register, then the fabric's input register), and the last test made on the old head is refused 2 cycles after that, so the lane settles 2 cycles later still. A lane is bound for much longer than the hold in any case, because even a minimum frame takes at least 14 cycles from its start to its ``XK_LAST`` at the lane. The second covers the booking of the scheduled frame's end (see Booking). A store-and-forward frame books its end in the cycle after its grant and needs no hold after ``XK_LAST``. The host lane has no gate and no guard band, and its arbiter proposes every valid head in the same order.

Guard band
----------

A store-and-forward frame of n bytes (without FCS) is admitted to class c of egress e if

    start + max(n, 60) + 6r + 4 + 20 + 8 + CORE_ERR_TICKS <= gate_close[e][c]
    start + max(n, 60) + 24 <= core_now + 3200

where start is the later of ``core_now`` + ``G2W_TICKS`` and the committed end of the lane, and r is 1 when the lane inserts an R-tag into the frame. All terms are ticks, compared modulo 2^32. Every committed end counts the R-tag as well (see Booking).

The transmit lanes of ports 0 and 4 insert an R-tag into every frame of role 1, so r is 1 only on lanes 0 and 4 and only for such a frame. Each buffer flags the heads of role 1 on ``sf_head_replicate``, a register beside ``sf_head_valid`` written from the same next state of its heads. The arbiters of lanes 0 and 4 register the flags as they enter (``replicate_a``) and once more, so the flag read in T1 with ``pick_t1`` comes from the same buffer cycle as the valid flags from which that pick was made, which is also the cycle in which its length was read (see Head lengths). Other lanes keep no flags and take r as 0.

Backlog
~~~~~~~

Each arbiter keeps the committed end of its lane as a backlog q, in ticks after the idle start now_3 + ``G2W_TICKS`` + 12. now_3 is ``core_now`` three cycles old, and 12 is the lag term below. q has 18 bits and a sign. With m = max(q, 0) the two tests become

    m + 6r + max(n, 60) <= gate_close[e][c] - (now_3 + 120)
    m + max(n, 60) <= 3092

The subtraction in the first test is the only 32-bit operation of a test. Its base now_3 + 120 is formed once for all lanes, and the result is reduced to 13 bits, a sign and a flag for 8,192 or more, which T2 forms. An m of 4,096 or more fails the horizon without a compare. The horizon uses core time as sampled, without the lag term, so it is conservative by at most 12 ticks.

T1 registers m + 6r in 13 bits in place of m, so the sum of T2, the close test, the join limit and the booking all count the R-tag. The horizon test adds 6r to its constant to take it out again, because the rule leaves it out there. The add in T1 is off the path of the 32-bit room.

Every cycle q loses the advance of now_3 at the next edge, which the fabric forms once from the low 6 bits of core time. Below zero q goes on following core time, so that a small backward step of core time is followed to the tick, and it stops once it is below -32, so an idle lane never wraps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - pick
     - candidates, class choice, round-robin pick over the chosen class
   * - T1
     - pick sent to the buffers, OR of the nine lengths returned for the pick four cycles earlier, close of its class less now_3 + 120, m + 6r, compare of the pick's port and class with those of the pick before
   * - T2
     - m + 6r + max(n, 60), flag for a room of 8,192 or more, close test as the borrow of a subtraction, horizon and join limits as compares with constants in gates, pass or fail only if the pick has been the same for four cycles, proposal register
   * - choice
     - choice among rival lanes with the gate recheck
   * - grant
     - check against lane, readers and scheduled state, start register, booking

Core time is sampled 7 cycles before the start that uses it. In 7 cycles true time advances 7 x 8 / 5 = 11.2 ticks, and the pattern of core-time steps gives at most 12. We add 12 ticks (``LAG_TICKS``). The pessimism is then at most 1 tick when the lane is idle, and none when the start comes from the committed end.

The gate snapshot is registered as it enters the fabric (``open_a``, ``close_a``) and read at T1, open and close from the same sample, so they always describe the same run. Any snapshot taken before the start is safe, because it describes an open run that lasts until its close. The input register makes the snapshot one core cycle older at the arbiters, so the time unit's bound of 37 ticks becomes 37 + 1.6, or 39 ticks, against the specification's 40. ``core_now`` enters through ``now_1``, which was already a plain register, so the age of core time at the start and ``LAG_TICKS`` are unchanged.

Head lengths
~~~~~~~~~~~~

The head lengths stay in the buffers. Each gated arbiter sends its registered pick (``pick_t1``, one-hot by ingress port and class) on ``sf_pick``, so buffer i receives, for each lane, the three class bits of port i. The buffer registers the pick as it enters, reads the length of the head of the lane and class it names from the lane's own LUT RAM and registers that (``sf_pick_len``, 8 x 11 flip-flops, ingress buffer note, Queues). The stored length is already max(n, 60), formed when the head is loaded, so the returned length needs no compare. The fabric registers the nine lengths of each lane as they enter (``lane_pick_len``), and the arbiter ORs them, of which at most one is not zero, into ``len60_t2``. That register therefore holds the length of the head picked three cycles before the head in T2, which is the head of ``pick_t5``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Arbiter
     - Buffer
   * - t - 5
     - pick made from the valid flags, which the fabric registered from the buffer's flags of cycle t - 6
     -
   * - t - 4
     - the pick in ``pick_t1``
     -
   * - t - 3
     -
     - pick input register, length of the head it names from the head registers of this cycle
   * - t - 2
     -
     - ``sf_pick_len`` register
   * - t - 1
     - input register, OR of the nine lengths, ``pick_t1`` compared with ``pick_t2``
     -
   * - t
     - T2 of ``pick_t2`` with the length of ``pick_t5``, which is the pick of cycle t - 5
     -

A test is valid only while ``pick_t2`` to ``pick_t5`` are equal. The compare of ``pick_t1`` with ``pick_t2`` is made in T1 on their ports (``ingress_t1``, ``ingress_t2``) and classes, which is exact because a pick is zero, with class 0, only when no class has a candidate. Its results of the two cycles before are kept in two flags (``steady``), so ``valid_t2`` takes all three and T2 gains no logic. The pick is sticky, so they differ only in the first three cycles after the pick moves, and those cycles neither pass nor fail. A newly picked head is therefore tested three cycles later than when the arbiter selected the length itself, and two cycles later than at 960803b.

No frame is proposed with another head's length:

- The four picks from cycle t - 5 to t - 2 were made from the buffer's valid flags of cycles t - 6 to t - 3, and all of them name the same queue, so its flag was set in each of those cycles. The length was read in cycle t - 3. The buffers as built show no head for at least four cycles after a start, so a head can be replaced only across a run of four cycles without a flag, which cannot fall inside that window. The length is therefore that of the head from which every pick was made, including ``pick_t2``.
- Every other operand of T2 (backlog, room, gate, far flag) is taken in T1 as before. A valid test is one that the previous arbiter made in the same cycle with the same operands, and only the first three tests of each pick are lost.
- The grant flush (``flush_t1`` and the grant term of ``valid_t2``) and the refusal gating act on the same cycles as before. The settle hold grows from 6 to 8 cycles, because the started head's flag now reaches the arbiter two cycles later (see Store-and-forward arbitration).

A head is still refused and counted once. A fail needs the same valid test, and the refused head is ``pick_t3`` in the cycle after the fail, which is then also the head whose length failed. Its skip flag keeps the pick off it until the sweep restarts, and its count flag stays set until that head is started, so a later fail of the same head after a restart is not counted again. The refusal is dropped in a grant cycle and while the lane settles, as before. A sweep restart that moves the pick costs the new pick its first three cycles, and so does every refusal: each head refused ahead of a head in the sweep costs 7 cycles, where it cost 5 at 960803b and 4 before.

The simulation model of each gated arbiter checks every valid test. It registers all the lane's head lengths (``sf_head_len``, a port of the buffers and the fabric that exists only in simulation) together with the valid flags, selects a reference length in the pick cycle, carries it to T2 and compares max(n, 60) of it with the register used by the test. The buffer sends its raw head lengths on this port, so the check also covers the max(n, 60) that the buffer applies. A copy of the arbiter whose ``valid_t2`` leaves out the two ``steady`` flags stops the fabric's unit test in its third case (lane 6 tested with length 0 for a head of 1,500 bytes).

Booking
~~~~~~~

Both kinds of frame are anchored at the tick of their first preamble byte. A frame of n bytes then occupies max(n, 60) + 6r + 4 + 20 ticks including its interframe gap, and the next frame can start at

    end = anchor + max(n, 60) + 6r + 24

A grant books the store-and-forward frame that its test passed, one cycle after the grant from a registered copy of it, q = m + 6r + max(n, 60) + 24 less the advance of now_3 from T1 to the second cycle after the grant. The fabric forms that advance once for all lanes. The delay keeps the grant's fan-out out of the backlog's adder, and the 6-cycle settle hold keeps every later test from reading the backlog before the booking.

A scheduled frame's SFD is on the wire at its release, so its preamble starts at release - 7, and

    end = release - 7 + max(n, 60) + 6r + 24 = release + max(n, 60) + 6r + 4 + 12 + 1

Lanes 0 and 4 take r from the ``cb_role`` of the frame's ``XK_HDR1`` and copy it at ``XK_LAST`` with the rest of the end. One unit in ``fabric`` books these ends for the eight lanes, which it visits in turn, one a cycle. For a lane that has reported an end it forms n from the copied count (8 bytes a data word plus the ``bytes`` of ``XK_LAST``, 0 meaning 8, saturated at 2,047) and then release + max(n, 60) + 6r less now_1 + 67, in two cycles. The 8 bytes of a full last word and the 6 of an R-tag are folded into the constant taken off n, and the saturation and the max(n, 60) test are decided from the count and the bytes directly, so that no add follows another in the first cycle. now_1 is core time one cycle old, and release less now_1 is saturated to 17 bits in the second cycle, ahead of the add. The result matches the backlog of the lane two cycles later, when now_1 has become now_3. In that cycle the fabric compares it with q of the lane it visited, selected by the visit flag, and registers the result for that lane, which takes the end in the next cycle if it is later, moved on by one step. One compare serves the eight lanes because a single lane is visited in a cycle. The end is booked at most 13 cycles after ``XK_LAST`` passed the lane, which the 14-cycle hold covers. ``CT_DELAY`` has 16 bits, so a release lies at most 65,535 ticks ahead, which the 18-bit backlog holds. A release more than 65,536 ticks in the past books nothing.

The lanes keep only the low 20 bits of a release, and the difference to now_1 is taken in 20 bits. This is exact while ``XK_LAST`` passes the lane less than 2^19 ticks (4.2 ms) after the release. In normal operation a scheduled frame passes its lane within microseconds of its release, because its words enter the transmit FIFO ahead of the wire. A frame that passed later would be booked as if its release lay ahead, and the lane would then hold back store-and-forward frames for up to 65,535 ticks. Scheduled frames are never held back by a booking.

Refusals
~~~~~~~~

A head is refused when its class gate is open and it fails the guard band or the horizon. A refusal takes effect one cycle after T2. It is dropped when that cycle holds a grant, because a head that is still picked may fail a test one cycle younger than the one that won, and while the lane settles, because the queue just started may still show its old head against the new backlog. A refused head is skipped from the seventh cycle after it was first picked (the fifth at 960803b, the fourth before). Every head is counted once, the first time it is refused, and is counted again only after it has been started. A lane refuses at most one head a cycle.

Each head of a lane has a skip flag and a count flag. The skip flags are cleared at every sweep restart, and a count flag when its head is started, which the arbiter takes from its pick three cycles before the grant. Neither is cleared when a head is not valid, because a head leaves its queue only through a start on its own lane. Both are on the asynchronous reset, so every flag costs one LUT4.

Deadlock
--------

Scheduled allocation cannot deadlock, for these reasons:

- A request holds nothing. Offers last one cycle, and a lane is taken only when every lane of a mask offers in the same cycle, so no port ever waits while holding part of its mask.
- Take the lowest-numbered requesting port p. Each of its lanes is either free, and then offers itself to p, or busy with a frame that ends. A busy lane is freed by that frame's ``XK_LAST``, because the lane drains at wire rate and the buffer ends every frame, truncated ones included, with ``XK_LAST``.
- A freed lane of p cannot be taken by anyone else. Store-and-forward starts are blocked on every requested lane, and a higher-numbered port gets no offer from it. So p's lanes become free together and p starts, unless a lower-numbered port starts requesting first. In that case the same argument applies to that port.
- Readers wait only on their own lanes and on their buffer's writer, never on another reader's lane, so a frame in progress always ends.

The lowest-numbered rule is a fixed priority. Under scheduled traffic that keeps a lane busier than the schedule allows, a higher-numbered port can wait without bound. That is starvation, not deadlock, and a valid schedule never creates it. The unit test asserts both properties: no scheduled request may wait more than 4,000 cycles, and no lane may start a store-and-forward frame while a scheduled request for it has waited more than 8 cycles.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``xin`` to ``xout``
     - 4
   * - ``ct_head_valid`` to ``start_sched``, lanes free
     - 4
   * - new store-and-forward head to ``start_valid``, lane free and settled, no head refused ahead of it
     - 9
   * - each head refused ahead of it in the sweep
     - 7 more
   * - start to the first word on ``xout``, with B cycles from the start to ``xin`` in the buffer
     - B + 4
   * - ``lane_ready_in`` to ``lane_ready_out``
     - 2
   * - ``XK_LAST`` selected by a lane to the next ``start_valid`` on that lane, after a store-and-forward frame
     - 3
   * - the same after a scheduled frame
     - 17
   * - counter read, ``reg_req`` to ``reg_ack``
     - 2 to 28

Lane flow control
~~~~~~~~~~~~~~~~~

The specification allows 12 cycles from a change of ``lane_ready`` to the last word issued against the old value reaching the lane FIFO. Counted in clock edges from the one that changes ``lane_ready_in``, with B the buffer's cycles from a change of its ``lane_ready`` to that word on its ``xout``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``lane_ready_in`` changes
   * - 1
     - input register of the lane's side
   * - 2
     - ``lane_ready_out`` changes
   * - 2 + B
     - the buffer's output register holds the last word issued against the old value
   * - 3 + B to 6 + B
     - crossbar input, side, lane and output registers
   * - 7 + B
     - the transmit port's input register
   * - 8 + B
     - the lane FIFO writes the word

The loop is 8 + B edges. The fabric's share is 6 (2 on the return path and 4 forward) and the egress lane's is 2, so the buffer may take up to B = 4, which is what it takes (ingress buffer note). The loop is therefore exactly 12 cycles, where it was 10 before the input registers and side stages. The words in flight are absorbed by the lane FIFO of the transmit port, 32 words that drop ``lane_ready`` when fewer than 16 are free, so it holds at most 16 + 1 + 12 = 29 words. The buffer's unit test models this split (2 cycles on ``lane_ready``, 6 on the words) and fails with a limit of 11. The fabric's unit test counts a word when it leaves ``xout``, one edge before the transmit port's input register, so its limit is 11 with a buffer model of 5 read stages, and it measures 11.

Registers
---------

Port unit 4 of port p (``reg_addr[15:12]`` = p, ``reg_addr[7:0]`` = register). Port 8 is the host lane. The counters are 32 bits, read-only and wrap. Writes and reads of other registers are acknowledged in the next cycle, writes are dropped and other registers read as 0. The 27 counters are kept in one distributed RAM at 9 x register + p and are flushed in turn from 5-bit pre-counters, one a cycle. A pre-counter is a shift register with XNOR feedback, which steps through 31 states from zero, and its state is turned into a count after the flush select. A pre-counter sees at most 27 events between flushes. The pre-counters are cleared from a register of their own (``clear``), which holds the turn of the next cycle and is all set from reset to the first cycle after it, so the clear needs no LUT. A read waits for the flush of its counter, so it is acknowledged 2 to 28 cycles after ``reg_req``.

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

The unit test ``tests/unit/fabric`` is written from the specification. The top-level runs are those of ``tb/top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - unit test, 18 cases (``bash tests/unit/fabric/run.sh``)
     - 1f1d39d
     - 18 pass
   * - top-level CI (``make -C tb/top ci``): model tests, stub faults, scenarios
     - 3eb7954, 4b148af, 53cdac5
     - 131 of 131, 5 of 5, 4 of 4 pass each time
   * - the same
     - 1f1d39d
     - 131 of 131, 5 of 5, 4 of 4 pass
   * - unit test and top-level CI
     - e8804a9, 24c9d7b, 3470947
     - 18 pass, 131 of 131, 5 of 5, 4 of 4 pass each time
   * - top-level ``guard_band``, full length
     - 3eb7954, 4b148af, 53cdac5
     - passes each time, 71 of 71 frames sent
   * - the same
     - 1f1d39d
     - passes, 71 of 71 frames sent
   * - the same, previous fabric
     - bb24b1c
     - fails, 67 of 71 frames sent, frames 22, 23, 24 and 46 (class 0 to port 2) still queued at the end
   * - unit test, short top-level list (``tb/top/run_list.sh`` with ``tests/cases/ci.list``)
     - 960803b
     - 18 pass, 4 of 4 pass
   * - top-level full list (``tests/cases/full.list``), full length
     - 960803b
     - 18 of 18 pass, 71 of 71 frames sent in ``guard_band``, 16,000 of 16,000 in ``line_rate``
   * - unit tests, short and full top-level lists, registers at both ends
     - 977787c, 207eca0
     - 18 pass, 5 of 5, 19 of 19 each time, 71 of 71 frames sent in ``guard_band``, 16,000 of 16,000 in ``line_rate``, 596 scheduled frames at 994 to 1,002 ns in ``sched_phase``
   * - unit tests with ``tb_sweep``, short and full top-level lists, 64-cycle restart
     - a510374
     - 19 pass, 5 of 5, 19 of 19, with the same frame counts and 994 to 1,002 ns in ``sched_phase``
   * - unit tests with the six R-tag cases, short top-level list
     - dffe120
     - 26 pass, 16 of 17 with ``ptp_host`` the listed miss
   * - ``rtag_guard`` short on seeds 1 to 4, full on seed 1
     - dffe120 with the scenario merged
     - passes each time, least margin after the gap 42 ticks on ports 0 and 4, every scheduled frame on its release
   * - the same short runs, previous fabric
     - cf42b92
     - fails on every seed, gaps ending up to 16 ticks after the close on ports 0 and 4 and 1 or 2 of 7 scheduled frames lost per port

Planted faults, each in a copy of the RTL at 1f1d39d (``FABRIC_RTL``), must make the unit test fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - scheduled end booked one tick early
     - caught, "committed end after a scheduled frame: one tick outside" fails
   * - settle hold after a scheduled ``XK_LAST`` cut from 14 to 3 cycles
     - caught, 4 cases fail
   * - 8-tick term left out of the guard tail
     - caught, 2 cases fail (one tick outside after a scheduled frame, mixed traffic)
   * - horizon test always passing
     - caught, 4 cases fail
   * - at dffe120, the fabric of cf42b92 with ``sf_head_replicate`` left unused
     - caught, 4 cases fail (the three one-tick-outside R-tag cases, mixed traffic)
   * - at dffe120, 6r counted on every gated lane
     - caught, "guard band with an R-tag, idle lane 4: one tick inside, lane 2 adds no tag" fails
   * - at 960803b, ``valid_t2`` compares ``pick_t1`` with itself, so the first test of a new pick uses the length of the pick before
     - caught by the length check in the third case (lane 6 tested with 60 bytes for a head of 1,500), which stops the simulation. With the check taken out as well, 4 cases fail (one tick outside on an idle lane and after a scheduled frame, the ``lane_ready`` loop, mixed traffic)

Size is from ``synth_ecp5 -nowidelut`` on the fabric alone. The cost counts a CCU2C as 2 LUT4 and a DPR16X4 as 6, the logic cells that each blocks in the packer. Fmax is from ``make build/ooc/fabric/done`` (nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --out-of-context --placer static``, seed 1, one thread, clock at 104.2 MHz). Hold was not checked.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Cost
     - Fmax MHz
   * - bb24b1c
     - previous version
     - 13,893
     - 990
     - 24
     - 7,281
     - 16,017
     - 97.8
   * - 7672c70
     - relative backlog, crossbar join after the lane register
     - 11,448
     - 962
     - 24
     - 6,533
     - 13,516
     -
   * - b2e7106
     - one counter store, plain-logic short compares
     - 11,542
     - 720
     - 16
     - 6,597
     - 13,078
     - 98.6
   * - 278adeb
     - shared scheduled-end unit
     - 11,573
     - 545
     - 16
     - 6,291
     - 12,759
     -
   * - 421c8a8
     - registered reader count in the grant, class chosen after the round-robin picks
     - 11,326
     - 554
     - 16
     - 6,353
     - 12,530
     - 109.3
   * - c86296a
     - ends copied at ``XK_LAST``, start encoders as ORs
     - 11,309
     - 519
     - 16
     - 6,617
     - 12,443
     -
   * - 3eb7954
     - pointer lane or lowest lane at the choice
     - 11,147
     - 519
     - 16
     - 6,617
     - 12,281
     - 112.6
   * - 386b220
     - skip and refusal flags cleared synchronously
     - 10,984
     - 519
     - 16
     - 6,618
     - 12,118
     -
   * - 4b148af
     - 43-tick tail folded into the length
     - 10,833
     - 509
     - 16
     - 6,586
     - 11,947
     - 100.9
   * - 53cdac5
     - sweep restart registered before the skip flags
     - 10,815
     - 509
     - 16
     - 6,594
     - 11,929
     - 100.4
   * - 829e7de
     - gate of the picked class read at the pick (undone)
     - 10,824
     - 509
     - 16
     - 6,858
     - 11,938
     - 90.9
   * - 1f1d39d
     - gate read in T1, far flag of the room formed in T2
     - 10,830
     - 509
     - 16
     - 6,730
     - 11,944
     - 107.1
   * - 529c724
     - the same fabric, measured again
     - 10,816
     - 509
     - 16
     - 6,730
     - 11,930
     - 101.6
   * - e8804a9
     - reductions in place of chains, choice among rival lanes, sum of the guard band in T2
     - 10,953
     - 568
     - 16
     - 6,887
     - 12,185
     - 119.0
   * - 24c9d7b
     - reader copy per arbiter, kind flags at the source, booking a cycle after the grant
     - 10,955
     - 568
     - 16
     - 7,093
     - 12,187
     - 127.1
   * - 3470947
     - pointer, refusal counts and backlog from a grant copy a cycle late
     - 11,051
     - 568
     - 16
     - 7,191
     - 12,283
     - 131.5
   * - 7104805
     - skip flags without the head valid, counts cleared at their start
     - 10,784
     - 568
     - 16
     - 7,615
     - 12,016
     - -
   * - 2a08f64
     - class chosen before one round-robin pick (undone)
     - 10,544
     - 568
     - 16
     - 7,615
     - 11,776
     - -
   * - cbe9bc8
     - releases booked from 20 bits
     - 10,473
     - 562
     - 16
     - 7,411
     - 11,693
     - 115.9
   * - 17cf0a3
     - flags on the asynchronous reset
     - 10,443
     - 562
     - 16
     - 7,410
     - 11,663
     - -
   * - e2ff72b
     - round-robin pick of each class again
     - 10,660
     - 562
     - 16
     - 7,410
     - 11,880
     - 137.8
   * - d10c382
     - shift-register pre-counters
     - 10,458
     - 562
     - 16
     - 7,411
     - 11,678
     - -
   * - 217f2c6
     - a lane keeps its port only when chosen
     - 10,387
     - 562
     - 16
     - 7,402
     - 11,607
     - 96.0
   * - be8d87d
     - pre-counter taken a cycle ahead
     - 10,555
     - 562
     - 16
     - 7,407
     - 11,775
     - 126.2
   * - 9b19416
     - count clear from the grant copy
     - 10,548
     - 562
     - 16
     - 7,623
     - 11,768
     - 118.7
   * - b9ddc56
     - choice flag and ungated port registers again
     - 10,654
     - 562
     - 16
     - 7,632
     - 11,874
     - -
   * - 54b3ee0
     - count decoded before its register
     - 10,589
     - 562
     - 16
     - 7,632
     - 11,809
     - 126.4
   * - 933e764
     - the same fabric, measured again
     - 10,616
     - 562
     - 16
     - 7,633
     - 11,836
     - 126.4
   * - 960803b
     - head lengths selected in the buffers
     - 9,517
     - 562
     - 16
     - 7,633
     - 10,737
     - 131.7
   * - cf42b92
     - the merged fabric, measured again
     - 9,779
     - 619
     - 16
     - 10,584
     - 11,113
     - 125.4
   * - dffe120
     - R-tag counted in the guard band and the booked ends
     - 9,862
     - 631
     - 16
     - 10,700
     - 11,220
     - 128.6

The parts, each synthesized alone, at 24c9d7b and at 54b3ee0. The last row is ``fabric`` itself with the hierarchy kept (``synth_ecp5 -noflatten``), so it holds the choice and grants, the scheduled allocation, the shared scheduled-end unit and the core-time terms.

.. list-table::
   :header-rows: 1

   * - Module
     - Cost at 24c9d7b
     - LUT4
     - CCU2C
     - FF
     - Cost at 54b3ee0
   * - ``fabric_xbar``
     - 3,796
     - 3,727
     - 40
     - 3,345
     - 3,807
   * - ``fabric_arbiter`` (one gated lane)
     - 772
     - 622
     - 55
     - 402
     - 732
   * - ``fabric_arbiter`` (host lane)
     - 194
     - 188
     - 0
     - 122
     - 188
   * - ``fabric_counters``
     - 511
     - 304
     - 25 (and 16 DPR16X4)
     - 245
     - 450
   * - ``fabric`` top level
     - about 1,500
     - 1,599
     - 57
     - 709
     - 1,713

Out of context at 24c9d7b the packer counts 12,468 ``TRELLIS_COMB``, 16 ``TRELLIS_RAMW`` and no DP16KD.

The previous version missed 104 MHz on the pick of one arbiter and on the loop from a start through the reader count and the grants back into the start. On the way we met more: the broadcast of a scheduled end into each lane's compare and backlog adder (99.5 MHz) and the pick again (102.9 MHz), both in runs between 278adeb and 421c8a8, then the sweep restart driving the skip flags' synchronous reset (100.9 MHz), and the close select, subtraction and far flag of T1 (100.4 MHz). The grant now tests the registered reader count alone, the scheduled-end compare and the sweep restart are registered, the class is chosen after the round-robin pick of each class, and the far flag is formed in T2. Reading the gate at the pick instead, which loads the class choice with a 96-bit select, made it worse (90.9 MHz) and was undone. The last run's critical path, 9.3 ns of which 6.2 ns is routing, runs through the length arithmetic of the shared scheduled-end unit. The figures vary by some megahertz from one netlist to the next with the static placer, so the margin at 1f1d39d (2.8%) is thin.

At 529c724 the same fabric reached 101.6, 101.9 and 105.7 MHz on seeds 1 to 3, and the worst paths ran 11 or 12 LUTs deep, about 2.4 ns of logic and 7.5 ns of routing:

::

    Info:      logic  0.18  9.73 Source u_xbar.g_lane[2].take_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z.F
    Info: 2.38 ns logic, 7.47 ns routing
    Warning: Max frequency for clock 'clk_core': 101.57 MHz (FAIL at 104.21 MHz)

The cause was the mapper, not the functions. ABC kept every OR that a loop gathered with ``|=`` and every first-set-bit search written with a running flag as a chain, one LUT per element, and the paths that were not critical in its own model were then stretched in area recovery to the depth of the deepest one. The choice with its per-port pick and 9-way OR per lane, the start outputs, the scheduled offers, the 27-way length select and the booking unit's selects were such chains. At e8804a9 each of them is one reduction or a search by ports before and after the last grant, the choice compares the proposals' port numbers, and the guard band's sum moved from T1 to T2 with both compares written as borrows of subtractions. At 24c9d7b the arbiters keep their own reader copies, the source register decodes ``kind``, a grant books its frame a cycle later, and the booking unit no longer adds twice in one cycle. No latency at the ports changed. We checked the later booking by recording every lane's backlog in each cycle of the unit test, for 24c9d7b and for e8804a9. The two differ in 1,186 samples, each in the cycle after a booking. The same recording with the time shift left one cycle short differs in 329,908 samples that are not of that kind. The unit test passes with that fault in place, because no case puts a frame at the limit behind a store-and-forward frame, and the recording is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 529c724
     - 101.57
     - 101.85
     - 105.72
     - not run
   * - e8804a9
     - 118.95
     - 120.98
     - 118.79
     - not run
   * - 24c9d7b
     - 127.10
     - 124.63
     - 119.72
     - 127.99
   * - 3470947
     - 131.51
     - 131.48
     - 127.10
     - 127.84
   * - cbe9bc8
     - 115.92
     - not run
     - not run
     - not run
   * - e2ff72b
     - 137.82
     - 131.27
     - not run
     - not run
   * - 217f2c6
     - 95.96
     - 92.44
     - not run
     - not run
   * - be8d87d
     - 126.15
     - 127.39
     - not run
     - not run
   * - 9b19416
     - 118.69
     - 129.08
     - 126.77
     - 125.39
   * - 54b3ee0
     - 126.42
     - 126.44
     - 132.28
     - 126.73
   * - 933e764
     - 126.42
     - 126.44
     - 132.28
     - not run
   * - 960803b
     - 131.68
     - 125.45
     - 130.26
     - not run

At 24c9d7b the worst path of seeds 1, 2 and 4 is the guard band's T2: the sum m + max(n, 60), the borrow of a compare and three LUTs to the pass or fail register, 7.8 to 8.0 ns. On seed 3 it is a grant driving the reset of a lane's refusal flags, 8.35 ns with one 2.5 ns hop. At 3470947 the round-robin pointer, the refusal counts and the backlog take the grant a cycle late from a registered copy in each arbiter, which the 6-cycle settle hold allows, and the unit test's port outputs are the same as at 24c9d7b in every cycle. In the mapped netlist the next ones are the pick from a lane's reader copy and the scheduled offers, 8 or 9 LUTs deep. Hold was not checked.

We traced the previous version's ``guard_band`` failure on lane 2. Its arbiter restarted the sweep whenever no head was a candidate, and a head with a test in flight was not a candidate. With two heads in the lane and three tests in flight, the restart came every third cycle, so a found head was dropped again within two cycles and its proposals came as short pulses. The starts on lane 2 of both runs take the same ports in the same order up to 305 us. There the previous version started a cycle later and from the other port, and in the window at 325 us it did not start a frame that fitted after the window's first one. Long class-0 heads then piled up in both queues, a scheduled frame took the start of every later window, and one long frame left per window until the run ended with four frames still behind them. The reworked arbiter keeps testing its pick every cycle and restarts only when no candidate is left at all, and it sends all 71 frames.


Cost rework
~~~~~~~~~~~

At 3470947 the fabric cost 12,283 against a target of 9,000. We took parts out of copies of the RTL and synthesized each copy alone, to see where the cost lies:

.. list-table::
   :header-rows: 1

   * - Part taken out
     - Unit
     - Saving
   * - 27-way select of the head lengths
     - gated arbiter, 775
     - 206
   * - skip and count flags
     - gated arbiter
     - 126
   * - close select and subtraction of T1
     - gated arbiter
     - 111
   * - round-robin pick, a fixed priority in its place
     - gated arbiter, 743 at 7104805
     - 116
   * - backlog subtraction
     - gated arbiter
     - 40
   * - booking arithmetic of the scheduled-end unit
     - top level, 1,787
     - 294
   * - blocking terms of the scheduled allocation
     - top level
     - 211
   * - choice among rival lanes
     - top level
     - 190

The crossbar body is 612 bits at 5 LUT4s, which is the least a 9-to-1 select takes in LUT4s, and its control costs about 67 a lane. The length select is one AND-OR per bit over 27 heads, which is also close to the least for 297 input bits.

These changes were kept:

- The skip flags are no longer cleared when a head is not valid, and a count flag is cleared when its own head is started, from a copy of the pick. Both sets are on the asynchronous reset, so each flag is one LUT4 (7104805, 17cf0a3, 9b19416). The gated arbiter went from 775 to 701, and to 738 with the later copy of the pick, whose 27 flip-flops keep the grant off the clear of every count flag.
- The lanes and the booking unit keep 20 bits of a release (cbe9bc8). The top level went from 1,787 to 1,713, with 192 flip-flops fewer in the lanes.
- The pre-counters of the counter store are shift registers with XNOR feedback on the flip-flops' own clear (d10c382, be8d87d, 54b3ee0), 511 to 454. The pre-counter of the next slot is taken and its state decoded into a count a cycle before the flush, and its next count starts in that cycle, so no event is lost and the read latency is unchanged. A copy with a wrong count decode fails 13 of the 18 unit cases.

Three steps failed and were changed:

- Choosing the class before a single round-robin pick over its ports saved about 30 a lane (2a08f64), but it put the class choice, a 3-way select and the pick in series, 12 LUTs deep, and seed 1 fell to 115.92 MHz at cbe9bc8. It was undone at e2ff72b and is used again since the arbiter area rework (see Arbiter area), because the switch does not fit the device and 115.92 MHz still meets the out-of-context target.
- The first shift-register counters turned the flushed state into a count between the flush select and the 32-bit add. That path of 10.4 ns missed 104 MHz on both seeds at 217f2c6 (95.96 and 92.44 MHz). At be8d87d the state is taken into a register a cycle ahead, and at 54b3ee0 it is also decoded before that register, after the decode and add were the worst path of seed 4 at 9b19416 (7.98 ns).
- A lane that kept the port of its proposal only when chosen made a start's destination and class plain ORs and saved 55 in the top level (217f2c6). The choice then drove the clear of nine port flip-flops in every lane, which was the worst path of seed 1 at 9b19416 (8.42 ns, 118.69 MHz). The choice flag and the ungated port registers are back at b9ddc56.

The fabric costs 11,809 at 54b3ee0, 474 less than at 3470947, and the target of 9,000 is not met. The figure moves by up to 170 between netlists that differ only in one part: 217f2c6 and be8d87d give 11,607 and 11,775 flattened, while every part of the two is within 3 of the other with the hierarchy kept. At 9b19416 the worst paths are the guard band's T2 on seeds 2 and 3 (7.75 and 7.89 ns), the choice of a lane into the clear of its registered port on seed 1 (8.42 ns, of which 6.48 ns is routing), and the count decode and 32-bit add of the counter store into ``reg_rdata`` on seed 4 (7.98 ns).

At 54b3ee0 the four seeds give 126.42 to 132.28 MHz against 127.10 to 131.51 MHz at 3470947, whose seeds 2 and 4 we ran for this comparison. The lowest seed is 0.7 MHz below the lowest of 3470947 and the mean is 1.5 MHz lower. The worst paths are of the kinds that 3470947 has on its own seeds: a crossbar lane's head select into the enable of its state (seed 1, 7.91 ns), the guard band's T2 (seeds 2 and 4, 7.91 and 7.89 ns), and on seed 3 the flush select and count decode of the counter store (7.56 ns). Hold was not checked.

In a chip netlist synthesized from 7104805 with ``flow/synth.tcl``, no net named after ``sf_class`` has more than 21 loads, so the 385-load net of the earlier routing runs is gone since the grants were rebuilt at e8804a9. The fabric nets with the most loads were the register address bits from the host (229 and 222), a clear of the count flags that the merged reset flags of the arbiters drove (192, gone at 17cf0a3), and the select registers of the crossbar lanes (144 each).

Head lengths in the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Router2 did not route the whole switch, and its heat maps put the remaining overuse where the placer stacked the eight arbiters, on the buffers' ``len_q`` and ``head_set`` nets and on ``pick_t1``. The 297 head length flip-flops of each buffer were placed next to the arbiters that read them, so every buffer's length and load enable crossed the die to all eight. At 960803b each buffer keeps its lengths and returns one registered length per gated lane (see Head lengths). A gated arbiter now takes 88 length lines from the eight port buffers and sends them 24 pick lines, where it took 264 lines of lengths, and its 27-way select became an OR of nine. Over the switch, 704 registered lengths and 192 pick lines replace 2,376 head length lines.

Both units alone, seed 1, with the out-of-context flow described under Results:

.. list-table::
   :header-rows: 1

   * - Unit
     - Commit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Cost
     - Fmax MHz
   * - ``fabric``
     - 933e764
     - 10,616
     - 562
     - 16
     - 7,633
     - 11,836
     - 126.42
   * - ``fabric``
     - 960803b
     - 9,517
     - 562
     - 16
     - 7,633
     - 10,737
     - 131.68
   * - ``ingress_buffer``
     - 933e764
     - 1,590
     - 105
     - 29
     - 1,704
     - 1,974
     - 120.18
   * - ``ingress_buffer``
     - 960803b
     - 1,762
     - 105
     - 29
     - 1,759
     - 2,146
     - 122.58

Seeds 2 and 3, run with the same nextpnr options on the same netlists, give 126.44 and 132.28 MHz at 933e764 and 125.45 and 130.26 MHz at 960803b (see the seed table in Results). On seed 3 the worst path of 960803b is the guard band's T2 from ``len60_t2`` (7.68 ns), and on seed 2 the counter store again.

The fabric loses 1,099 and each buffer gains 172, so the switch grows by about 280 cells. The buffer's flip-flops grow by 55, which is the 88 picked lengths less the 33 head lengths of the host destination, whose lengths no lane asks for. The fabric's worst path at 933e764 was a crossbar lane's select into its state (7.91 ns) and at 960803b it is the counter store's flush into its sum (7.60 ns). The buffer's worst path is unchanged, from the head lookup block's output through the cell count adder.

Out of context the new lines are ports, so the two paths that cross the die are not timed there: ``pick_t1`` into a buffer, and a buffer's returned length into the arbiter. At 960803b the first ran through the buffer's AND-OR into its length register, and the second through the arbiter's OR and max(n, 60) into ``len60_t2``, at least four LUT4s after a wire from the die edge, because max(n, 60) tests bits 2 to 10 of the length and each of them is an OR of nine returned bits.

Registers at both ends
~~~~~~~~~~~~~~~~~~~~~~

Since then every port-to-fabric signal is registered at both ends (see Crossbar), and both paths are plain wires. The buffer registers ``sf_pick`` as it enters, and it loads max(n, 60) into its head registers when a head is loaded, so the length returns from a register without a compare. The fabric registers the returned lengths as they enter and the arbiter ORs nine of them into ``len60_t2``. The cost is two cycles more from a pick to its length, which shows as a later first test of every new pick (see Head lengths), and one cycle more in the crossbar.

The relations that moved:

.. list-table::
   :header-rows: 1

   * - Relation
     - Before
     - Now
   * - pick to its length in ``len60_t2``
     - 2 cycles, test valid while ``pick_t2`` = ``pick_t3``
     - 4 cycles, test valid while ``pick_t2`` to ``pick_t5`` are equal
   * - new head at the fabric's port to ``start_valid``
     - 6
     - 9
   * - cost of each head refused ahead in the sweep
     - 5
     - 7
   * - ``start_valid`` to the head cleared in the buffer, seen by the arbiters
     - 2, 2
     - 3, 4
   * - settle hold after a store-and-forward grant
     - 6
     - 8
   * - ``xin`` to ``xout``
     - 3
     - 4
   * - ``lane_ready`` loop, buffer included
     - 10
     - 12, the specification's limit
   * - gate snapshot age at the arbiters
     - 37 ticks
     - 39 ticks
   * - ``start_valid`` to ``ct_head_valid`` of the next frame at the fabric's input register
     - 3
     - 4, inside the 5-cycle ``CT_HOLD``

Out of context, with the flow described under Results and seeds 1 to 3, before (b2c2493, whose RTL is that of 960803b) and after (207eca0). The figures are ``clk_core`` against the 104.2 MHz of the out-of-context constraints, and for ``tx_port`` also ``clk_tx`` against 166.7 MHz:

.. list-table::
   :header-rows: 1

   * - Unit
     - Commit
     - Cost
     - FF
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``fabric``
     - b2c2493
     - 10,737
     - 7,633
     - 131.68
     - 125.45
     - 130.26
   * - ``fabric``
     - 207eca0
     - 10,555
     - 10,224
     - 126.26
     - 125.13
     - 133.58
   * - ``ingress_buffer``
     - b2c2493
     - 2,146
     - 1,759
     - 122.58
     - 120.71
     - 121.49
   * - ``ingress_buffer``
     - 207eca0
     - 2,164
     - 1,791
     - 121.83
     - 105.67
     - 121.68
   * - ``tx_port``, ``clk_core``
     - b2c2493
     - 925
     - 449
     - 126.61
     - 119.19
     - 109.25
   * - ``tx_port``, ``clk_core``
     - 207eca0
     - 932
     - 520
     - 122.29
     - 117.10
     - 107.84
   * - ``tx_port``, ``clk_tx``
     - b2c2493
     -
     -
     - 190.99
     - 181.36
     - 191.98
   * - ``tx_port``, ``clk_tx``
     - 207eca0
     -
     -
     - 171.82
     - 187.30
     - 167.11

At a510374, with the 64-cycle restart, the fabric reaches 126.77 MHz on seed 1 at a cost of 10,564, and its worst path is again the guard band's T2, from ``len60_t2`` (7.89 ns). Every run meets its out-of-context constraint, a third above its clock, but the buffer on seed 2 (105.67 MHz) and the transmit port on seed 3 (107.84 and 167.11 MHz) leave less than 4%. The fabric gains 2,591 flip-flops (the input registers of the lane words, the gate snapshot, the heads and the picked lengths, and the body delay of the crossbar) and loses 182 LUT4s, since max(n, 60) left the nine arbiters. Its worst paths after the change are the guard band's T2 (seed 1, 7.92 ns, from ``backlog_t2`` through the sum and the horizon borrow), which is also the worst kind before it. The ingress buffer's worst path on seed 2 runs from the read address select into a store row's address (7.63 ns of routing in 9.46 ns), and the transmit port's from the converter's state into the lane counts or the FIFO room, both paths that the change did not touch. The spread between seeds of one netlist is as large as the change between netlists. None of the crossings that the registers at both ends create is timed here, because they begin or end at a port of the unit. Hold was not checked.

The start and done handshakes keep their rules. A start reaches the buffer's start register a cycle later, and a reader count in the fabric is taken at the fabric's own start, so it still never counts a reader as free before the buffer has freed it. ``ct_done`` and ``sf_done`` were already registered at both ends. After a scheduled start the fabric holds the port's next request for 5 cycles (``CT_HOLD``), and the buffer's ``ct_head_valid`` for the next frame now reaches ``ct_valid_a`` 4 cycles after ``start_valid``, one cycle inside the hold, where it had two.

Crossbar and counter area
~~~~~~~~~~~~~~~~~~~~~~~~~

We measured ``fabric_xbar`` and ``fabric_counters`` inside ``fabric`` with the hierarchy kept, using the commands of ``flow/synth.tcl`` without ``flatten`` and with ``-noflatten`` on every ``synth_ecp5`` call, then ``stat``. Logic cells count a LUT4 as 1, a CCU2C as 2, each carry chain as 4 more for the two cells that nextpnr adds at its ends, and a DPR16X4 as 6. The ``fabric`` rows are the whole unit out of context (``make <build>/ooc/fabric/done``), flattened.

.. list-table::
   :header-rows: 1

   * - Module
     - Commit
     - LUT4
     - CCU2C
     - Chains
     - DPR16X4
     - FF
     - Logic cells
   * - ``fabric_xbar``
     - 243a913
     - 3,686
     - 40
     - 8
     - 0
     - 4,105
     - 3,798
   * - ``fabric_xbar``
     - 2ab246a
     - 3,645
     - 0
     - 0
     - 0
     - 4,078
     - 3,645
   * - ``fabric_counters``
     - 243a913
     - 318
     - 25
     - 4
     - 16
     - 245
     - 480
   * - ``fabric_counters``
     - 2ab246a
     - 293
     - 22
     - 3
     - 16
     - 270
     - 445
   * - ``fabric``, flattened
     - 243a913
     - 9,862
     - 631
     - 78
     - 16
     - 10,700
     - 11,532
   * - ``fabric``, flattened
     - 2ab246a
     - 9,785
     - 588
     - 69
     - 16
     - 10,698
     - 11,333

The packer counts 11,550 ``TRELLIS_COMB`` at 243a913 and 11,351 at 2ab246a. Out of context the unit reaches 128.55 and 130.86 MHz on seeds 1 and 2 at 243a913, and 123.98 and 122.64 MHz at 2ab246a, against 104.2 MHz. The worst path of every run is the guard band's T2 of an arbiter, from ``len60_t2``, with 2.73 to 2.75 ns of logic, and the lower figures come from its routing (5.34 and 5.43 ns against 5.05 and 4.89 ns). Hold was not checked.

The crossbar body sets a floor. A LUT4 that selects can pass on at most two of its data inputs, because one input at least carries select information and one select bit cannot choose among three. A 9-to-1 select therefore takes at least five LUT4s, which is what the chains and the join use, so the 612 body bits take at least 3,060 of the crossbar's LUT4s. With the body held at zero the crossbar maps to 619 LUT4s at fa48a98, of which the lanes' heads, state and hold take 502 and the scheduled ends 117.

These changes were kept. The figures are from each module synthesized alone:

- The head carries ``kind`` in place of the flags for ``XK_HDR0``, ``XK_LAST`` and the high bit, and the lane decodes it in front of its state (3,678 to 3,597 LUT4s, 18 flip-flops fewer).
- The lane state is ``lane_free`` and ``bound``, so ``lane_free`` is no longer a copy of the state (17 LUT4s and 9 flip-flops fewer).
- The scheduled word count is built from LUT4s (40 CCU2C in 8 chains out and 76 LUT4s in, 36 logic cells fewer).
- ``lane_settled`` holds itself once set, so the hold runs on below zero without a test (13 LUT4s fewer).
- The pre-counters are cleared from the ``clear`` register (315 to 288 LUT4s, 25 flip-flops more). The slot steps in LUT4s and the slot of a read takes one add (8 LUT4s, 3 CCU2C and a chain fewer).

These forms were tried and dropped:

- The head selected with the chained form of the body, whole (3,720 LUT4s) or for the flags only (3,725). The plain select of the head absorbs the kind decode and the AND of the lane bit with ``valid``.
- The kind alone in the chained form (about 15 LUT4s fewer). Its side stage gives the passed code bit as the kind until the side's copy of a new select code is loaded, so a word in the cycle after a bind could bind the lane. The buffer never sends one that early, but the outputs would no longer match in every cycle.
- The slot of a read as a table of register and port (46 LUT4s more for 3 CCU2C fewer), and the slot kept as a register number and a port count (10 logic cells more).

Every kept change leaves the outputs of both modules as they were in every cycle. A lockstep testbench, which is not part of the repository, ran each module beside its copy at 243a913 for 200,000 cycles on seeds 1 to 3 and compared every output before and after every edge. Its stimulus has random words and frames with masks and kinds of any value, binds of any source at any time, select codes of several sources now and then, and resets asserted between edges. The crossbar runs took about 275,000 words and 3,600 scheduled ends a seed, 8 to 15 of them of 256 words or more, and the counter runs answered about 14,200 register reads a seed. No output differed. The same testbench stopped copies with a word count that loses a carry at bit 7, a ``lane_settled`` that does not hold itself, a ``clear`` register one slot early, and the kind change with head registers that reset to 0.

Arbiter area
~~~~~~~~~~~~

The switch does not place on the device, so the arbiters and the top level of ``fabric`` were made smaller with no change at the unit's ports. We measured them inside ``fabric`` with the hierarchy kept, as for the crossbar above, and count logic cells the same way.

These changes were kept:

- The class with a candidate is chosen first, and one round-robin pick is made over the candidates of that class with its pointer, where three picks were made side by side (see Store-and-forward arbitration).
- ``steady`` and ``valid_t2`` compare the pick with the pick before by its port and class, from two 9-bit registers of the port (``ingress_t1``, ``ingress_t2``) in place of a compare of 27 bits. The proposal takes its port from ``ingress_t2``. This adds 18 flip-flops to a lane.
- The horizon and join limits of T2 are compares with constants in gates. Only the close test stays a carry chain behind the adder.
- One compare in the top level finds whether a scheduled end lies after the backlog of the lane that the booking unit visits (see Booking). Each arbiter had its own 18-bit compare for an end that only one lane can take in a cycle.
- The scheduled allocation gathers a busy lane and a lane being bound once per lane, and the class of a store-and-forward start is gathered from lanes that can start.

.. list-table::
   :header-rows: 1

   * - Module
     - Commit
     - LUT4
     - CCU2C
     - Chains
     - FF
     - Logic cells
   * - ``fabric_arbiter``, nine lanes
     - e0dde41
     - 4,210
     - 508
     - 58
     - 3,440
     - 5,458
   * - ``fabric_arbiter``, nine lanes
     - c3f3413
     - 3,770
     - 324
     - 34
     - 3,567
     - 4,554
   * - ``fabric_arbiter``, one gated lane (lane 2)
     - e0dde41
     - 485
     - 62
     - 7
     - 407
     - 637
   * - ``fabric_arbiter``, one gated lane (lane 2)
     - c3f3413
     - 437
     - 39
     - 4
     - 424
     - 531
   * - ``fabric`` top level
     - e0dde41
     - 2,170
     - 52
     - 6
     - 2,917
     - 2,298
   * - ``fabric`` top level
     - c3f3413
     - 2,189
     - 61
     - 7
     - 2,925
     - 2,339
   * - ``fabric``, flattened
     - e0dde41
     - 9,964
     - 576
     -
     - 10,698
     - 11,490 ``TRELLIS_COMB``
   * - ``fabric``, flattened
     - c3f3413
     - 9,692
     - 401
     -
     - 10,806
     - 10,762 ``TRELLIS_COMB``

The arbiters and the top level together go from 7,756 to 6,893 logic cells (11.1%), and the arbiters alone by 16.6%. The aim of a fifth is not met. Each gated lane still holds its 3-way select of the close and the 32-bit room subtraction (about 100 cells), the pick (about 165), and the refusal flags (about 65), and the top level holds the choice among rival lanes (about 700). Folding the close select into the carry chain of the subtraction, as ``pick_add`` does in the classifier, would save 32 LUT4s a lane, but the carry cell may be declared only once in the tree and that declaration is in the classifier's file.

Out of context the fabric reaches 107.16 and 110.18 MHz on seeds 1 and 2 against 131.06 and 128.57 MHz at e0dde41, and 104.2 MHz is met. The pick over the chosen class is 11 LUTs deep and is the worst path of seed 2 (9.07 ns). Seed 1's runs through the counter store's pending count into its add. Hold was not checked.

These forms were tried and dropped, because they saved nothing after mapping: the port and class compares of the choice written once per pair of lanes, and the start class gathered from the chosen lanes without the lane test.

Every kept change leaves the outputs of ``fabric`` as they were in every cycle. A lockstep testbench, which is not part of the repository, runs the unit beside its copy at 94baccb with nine buffer models that start frames on the starts, return picked lengths and send the frames' words, gate windows that open and close with random closes, core-time steps, register accesses and core resets, and compares every output in every cycle. It stopped copies with the horizon limit one tick short and with the scheduled-end compare given the next lane's backlog.

Store-and-forward multicast
---------------------------

A store-and-forward frame to several ports is read once for all the lanes that can take it in the same cycle. The buffer shows a multicast head in the slot (port, class) of every lane that may take it, all at once, and flags it on ``sf_head_mc`` (ingress buffer note, Multicast queues). Lanes that are free and settled therefore pick and test it in step and propose it in the same cycle. Each lane tests the frame against its own gate, backlog and horizon, so every copy passes the same guard band as a unicast frame on its lane.

The join works as follows:

- The arbiter carries the flag of its pick from T1 (``mc_t2``). A slot changes sides only after four cycles without a head, so the flag read in T1 is that of the picked head.
- T2 forms one more flag, ``join_t2``, set when m + 6r + max(n, 60) <= ``JOIN_TICKS`` (1,536). It is a compare with a constant in gates beside the horizon test and loads only its own register. The proposal carries ``prop_mc`` and ``prop_join``, the second set for a multicast head with ``join_t2``.
- At the choice, a lane with ``prop_join`` is no rival of another such lane that proposes the same port and class. All of them are chosen together. A lane without ``prop_join`` (a unicast head, or a multicast head over the join limit) is no rival of a lane with it, and is not chosen while a lane with ``prop_join`` proposes the same port, whatever the turn. Between lanes without ``prop_join`` the rule is unchanged. A join and a single lane of the same port are therefore never chosen in one cycle, and a single lane never splits a join.
- The grant check is made per lane as before. Every joined lane that passes it is granted and books its own end from its own test. A lane that fails it drops out and the others start.
- The start carries the lanes, ``start_lanes[8:0]``, in place of ``start_dest``. A unicast start has one bit set. The port's store-and-forward reader count falls by one for the whole join.
- For 8 cycles after a start of a multicast head from port i, no lane is chosen for a multicast proposal of port i, of any class (``mc_hold``). This is the settle hold of the started lanes applied to the others, because a lane outside the join can still hold a proposal of the head that has just left its slot. The hold covers the three classes with one counter per port, which costs a multicast head of another class of the same port up to 8 cycles.

A lane of the mask that does not join gets its copy queued on its own queue in the buffer at the start, and that copy is read later like a unicast frame. The reasons are a busy or settling lane, a closed gate, a failed guard band, a backlog above the join limit, or a proposal in another cycle. The buffer then declines the lane, unless it was over its join limit, and leaves it out of the next heads until it has read its copies (ingress buffer note, Multicast queues). A lane above the join limit takes the head alone only when no lane within the limit proposes it in the same cycle, which the join room below makes rare. No copy waits for another lane, and in the worst case every copy is a read of its own. The host lane never joins, because the buffer queues the host copy on its own at the frame's end.

Every lane's join room goes to the buffers on ``lane_room`` (``g_room``), so that a head is shown only to lanes that can join it and waits for lanes that fell behind together. Bits 5:0 are the backlog less ``ROOM_LEAD`` (12 ticks) in steps of 32 ticks, ceil((m - 12) / 32) with m = max(q, 0), at least 0 and held at 63. A head shown on the room is first tested by the arbiters 8 cycles later at the earliest (the room register, the buffer's ``room_in`` and ``over``, the slot register, the fabric's head register, T1 and the two steady cycles), and core time moves on by at least 12 ticks in 8 cycles, so the room is that of the test. Bit 6 is the inverse of ``lane_free``, set while the lane is granted or bound to a frame that is still being moved into it. The steps are bits 10:5 of q + 19, one adder a lane, with 0 while that sum is below zero and 63 from 2,048. Each buffer compares the steps with the limit of its heads (ingress buffer note, Multicast queues) and stops the time-out of a shown head while bit 6 is set. The room of the host lane is not sent, because the host never joins.

A buffer flags every lane of a multicast head on ``sf_mc_wait`` with the head's class from its load to its start or time-out. Each arbiter registers the flags of its lane from the nine buffers (``wait_a``) and forms ``hold[i][c]`` in a second register: set when port i flags a class above c, or when a port other than i flags class c or above and port i is not the lane's owner with a flag at class c or above. The owner (``owner``, one-hot) is the port that flagged the lane first, the lowest-numbered of those that flagged it in one cycle, and it keeps the lane until all its flags fall, so two heads on the same lanes never hold each other and the one whose flags came first starts first. For each class the flags at or above it are gathered over the nine ports with a running OR and a second running term for two or more, so port i's own flag is taken out with one select. While ``hold[i][c]`` is set, the head of port i and class c is no candidate of the lane, so the lane commits nothing more of the held classes from other ports and its backlog falls to the limit, while the waiting port's own heads of the class, its split copies and the multicast head itself, still pass. Higher classes and scheduled frames are not held. The flag reaches the candidates three cycles after the buffer's register. A head already picked can still be granted up to three cycles after that, which the buffer's 14 settle cycles cover.

One read feeds every joined lane, and a reader issues a word only while every lane of its mask shows ``lane_ready``. A lane whose transmit FIFO filled would therefore hold the read back for the others, and a copy already on another wire could run empty. The join limit keeps a lane out unless its transmit FIFO can take the whole copy behind everything already committed to it (transmit port note, Transmit FIFO). The converters of the joined lanes then never stop during the copy, and the reader keeps every copy at more than twice the lane rate.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Source and fabric register
   * - ``sf_head_mc``
     - [8:0][7:0][2:0], by ingress port, lane and class
     - the buffer's slot side registers, into ``g_arb[e].mc_a`` beside ``lane_head_valid``
   * - ``start_lanes``
     - [8:0][8:0], by ingress port
     - the start register, in place of ``start_dest``
   * - ``sf_mc_wait``
     - [8:0][7:0][2:0], by ingress port, lane and class
     - the buffer's ``mc_wait`` register, into ``g_arb[e].wait_a``
   * - ``lane_room``
     - [7:0][6:0], by lane, to every buffer
     - the output register ``lane_room``, into the buffer's ``room_in``

Both keep the registers at both ends of every crossing. A joined start has the cycle figures of a unicast one (Latency), the same 8-cycle settle hold on every joined lane, and the 4 crossbar cycles, because each lane binds on the ``XK_HDR0`` that carries its own mask bit. The fabric's main unit test (``tb_fabric``) gives ``sf_head_mc`` as zero and reads the one lane of ``start_lanes``, so it runs no join. ``tb_join`` puts lane 1 over its join limit with two 1,400-byte frames from port 2 and then shows a 60-byte multicast head of port 3 on every other lane, once at each of the 9 positions of the turn pointer. Each start must carry exactly the six lanes within the limit, and each of them must receive the frame. The joins at full rate are run by the top-level ``sf_multicast``, ``mc_loaded_port`` and ``mc_loaded_three`` (see Results).

Out of context on seed 1, with the flow described under Results, the fabric costs 11,079 at 9934faf against 10,563 at fbbc72f, the same RTL without the multicast parts (LUT4 9,747 against 9,343, CCU2C 618 against 562, flip-flops 10,581 against 10,243), and reaches 129.42 MHz against 129.55 MHz, and 126.98 MHz on seed 2. The packer counts 11,401 ``TRELLIS_COMB`` against 10,853. The cost is the side flags and their input registers, the join borrow and the proposal flags of the eight gated lanes, the join terms of the choice and the hold counters. Hold was not checked.

Putting joined lanes first in the choice (52a7a81) adds 122 LUT4 against 243a913 (9,862 to 9,984, with 631 CCU2C and 10,700 flip-flops either way). Out of context the fabric then reaches 125.09 and 120.66 MHz on seeds 1 and 2, against 128.55 and 130.86 MHz, above the 104.2 MHz constraint. The worst paths of both seeds start at ``backlog_t2`` in the guard band of a lane, not in the choice. Hold was not checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - unit test (``bash tests/unit/fabric/run.sh``)
     - 9934faf
     - 20 pass
   * - short top-level list, full top-level list
     - 9934faf
     - 8 of 8, 22 of 22, ``sf_multicast`` with 2,100 of 2,100 and 11,200 of 11,200 copies
   * - ``sf_multicast`` short on a copy of 9934faf whose choice treats joined lanes as rivals
     - one-off
     - fails, 941 of 2,100 copies lost and 185 frames dropped at the cap
   * - ``tb_join`` on the choice of 243a913, where a lane over its join limit is a rival of the joined lanes above it
     - 243a913
     - fails at every turn position, the start taking lane 0 or lane 1 alone, or lane 0 and the lane with the turn
   * - ``tb_join`` with joined lanes first
     - 52a7a81
     - passes at all 9 turn positions
   * - ``tb_fabric`` case "join room against the committed backlog": scheduled frames of 60 bytes on lane 2 and of 1,000 bytes with an R-tag on lane 4, booked about 1,700 and 2,300 ticks ahead. Bits 5:0 of ``lane_room`` are compared in every cycle with ceil((m - 12) / 32), 0 for m <= 12 and held at 63, with m the backlog taken from core time four cycles earlier. Bit 6 must be set from the frame's ``XK_HDR0`` at ``xout`` to 2 cycles before its ``XK_LAST``, clear from 2 cycles after it and clear before the start. Every other lane must show 0
     - cdf4db8
     - passes, every sample exact on both sides of the steps at 12, 44, 236, 524 and 1,452 ticks on both lanes and of 1,996, 2,028 and 2,047 ticks on lane 4, with bit 6 set in 17 and 450 samples (unit test 29 of 29)
   * - the case as it ran on ae6cf91, with steps of ceil(m / 32), on copies whose steps round down, whose bit 6 is never set, or whose steps are not held at 63 above 2,047 ticks
     - ae6cf91, planted
     - fails, with 2,276 wrong samples (one step low wherever m is not a multiple of 32), with bit 6 wrong in 8 and 441 samples, or with 208 wrong samples (11 steps at m = 2,379)
   * - the same case on a copy of cdf4db8 whose steps have no lead (``ROOM_LEAD`` of 0, so ceil(m / 32))
     - cdf4db8, planted
     - fails with 873 wrong samples, the first on lane 2 at m = 1,708 (54 steps where 53 are expected)
   * - ``tb_fabric`` case "multicast hold: sf_mc_wait holds other ports' frames of its class and below on the lane": ingress 6 flags lane 4 for class 0 and then for class 1. Then ingresses 6 and 7 flag it for class 0 in one cycle, and the flags of ingress 6 fall first. Then ingress 7 flags it alone and ingress 3 flags it 20 cycles later. Each flag is held for 400 cycles while the flagging ports and others offer heads of classes 0 to 2 and ingress 5 a scheduled frame for lane 4
     - cdf4db8
     - passes (unit test 29 of 29). Under the class 0 flag the class 0 head of ingress 2 waits, and the own class 0 head of ingress 6, a class 1 head and a class 0 head for lane 5 start. Under the class 1 flag the class 0 and class 1 heads of other ports and the own class 0 head of ingress 6 wait, and its own class 1 head, the class 2 head and the scheduled frame start. Under the two class 0 flags ingress 6 owns the lane, so its own class 0 head and a class 1 head start while the class 0 heads of ingresses 7 and 2 wait. The head of ingress 7 starts after the flags of ingress 6 fall, and that of ingress 2 only after those of ingress 7 fall. With ingress 7 flagging first, its own class 0 head starts and that of ingress 3 waits until the flags of ingress 7 fall. Each held head starts after the flags that hold it are cleared
   * - the same case on copies of ae6cf91 whose hold exempts no port, exempts every class of the flagging port, or exempts the flagging port while another port flags the same class
     - ae6cf91, planted
     - fails, with the own class 0 and class 1 heads of ingress 6 held, with its own class 0 head started under its class 1 flag, or with both own class 0 heads started under the two flags
   * - the same case on copies of cdf4db8 whose owner is never exempt, whose owner is the port that flagged last, whose every flagging port is exempt, or whose hold comes from the owner's flags alone with the owner kept until every flag falls
     - cdf4db8, planted
     - fails. Never exempt: the own heads of ingress 6 under the two flags and of ingress 7 as the first flag are held (2 errors). Last flag: ingress 3 takes the lane, so the head of ingress 7 is held and that of ingress 3 starts before the flags of ingress 7 fall (3 errors). Every port exempt: the heads of ingresses 7 and 3 start under the owner's flags (4 errors). Owner's flags alone: the head of ingress 2 starts under the flag of ingress 7 once ingress 6 has cleared its own (2 errors)

Limits
------

- Size. The fabric costs 11,809 at 54b3ee0 (12,283 at 3470947) against a target of 9,000 and an estimate of 4,000 for the crossbar and the guard-band arbiter, so the target is not met. Out of context it packs to 10,762 ``TRELLIS_COMB`` at c3f3413 (see Arbiter area). At 960803b the fabric costs 10,737 (see Head lengths in the buffers). The crossbar body (612 bits at 5 LUT4s, 3,060) is set by the ports. We measured three port changes on copies of the gated arbiter at e2ff72b, which costs 726:

  - A room per port and class relative to core time from the time unit, 15 bits in place of the 32-bit close, brings a lane to 654. With the 32-bit base adder this saves about 600 in all.
  - Head lengths in 8-byte words, 8 bits in place of 11, bring a lane to 681, about 360 in all. The guard band would then refuse frames up to 7 ticks early, which the specification's rule does not allow as written.
  - One head per ingress port on each lane, of a class that the lane asks the buffers for, brings a lane to 348. That is about 3,000 in all and would bring the fabric under 9,000, with a sweep over classes that waits for the buffers' answer.

- A scheduled frame whose ``XK_LAST`` passes its lane more than 2^19 ticks after its release is booked as if its release lay ahead (see Booking).
- Class priority after a change. A head refused since the sweep began is tested again at the next restart, at most 64 cycles later, plus 7 cycles for each refused head ahead of it. A higher class whose room has grown under the horizon can therefore lose up to about 71 cycles (0.9 us) to a lower class that passes, where it lost up to about 37 with a 32-cycle restart and 5 cycles a refusal.
- Sweep depth. Without a grant the sweep restarts every 64 cycles. A head that keeps failing is refused 7 cycles after it is picked, and only the refusal in the cycle of the restart is lost, so some heads start the next sweep already skipped and the order differs from sweep to sweep. The unit testbench ``tb_sweep`` runs one gated arbiter with the buffer's and the fabric's registers on the length path, an idle lane, heads that fail by length ahead of one that fits, and every phase of the restart:

  .. list-table::
     :header-rows: 1

     * - Failing heads ahead
       - Proposal of the fitting head, cycles after the heads appear
     * - 0
       - 6
     * - 1
       - 13 to 23
     * - 3
       - 27 to 51
     * - 5
       - 41 to 79
     * - 7
       - 55 to 107
     * - 8
       - 62 to 121
     * - 9
       - 69 to 192
     * - 10 or more
       - never, in some phases

  The test requires every phase to propose within 200 cycles behind up to nine failing heads (a510374). With the 32-cycle restart of 960803b and 5 cycles a refusal the same harness reaches a fitting head behind up to eight failing heads (72 cycles at most behind seven, 105 behind eight) and never behind nine, in line with the cycle model of the review of 960803b. With a 32-cycle restart and 7 cycles a refusal it is never reached behind six, which is why the period is now 64. The previous version's smoke testbench reported about one such start in 3,500 with a margin of 60 ticks and 40 cycles, which this bound and the 12-tick conservatism of the horizon explain. That testbench is not in the repository and was not run on this version.
- The choice gives a lane its turn every 9 cycles, but a turn is lost when the port has no free reader or was chosen in the cycle before.
- The crossbar's side stages are meant to be placed by region (``g_side[0]`` on the left half, ``g_side[1]`` on the right half, output registers at their lanes). No floorplan places them yet, and out of context they are placed freely, so the timing figures do not include the cross-die routing of the full design.
- Scheduled allocation is a fixed priority (see Deadlock).
- A frame whose ``XK_LAST`` never arrives holds its lane and reader for good. The fabric relies on the buffer ending every frame.
- A store-and-forward head longer than every window of its class is never admitted and blocks its queue.
- A multicast head can leave a lane's slot through a start on other lanes. The lane's count flag for that slot then stays set, so a later head of the slot that is refused before it is started is not counted in 0x02. The skip flag is cleared at the next sweep restart as before.
