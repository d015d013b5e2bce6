802.1CB unit
============

The elimination side of the ``frer`` unit runs the vector recovery algorithm (IEEE Std 802.1CB-2017, clause 7.4.3.4) for streams that arrive on ports 0 and 4. Because scheduled frames are cut through, a copy is forwarded before its FCS is known, so the unit keeps a sequence number provisional until its copy ends. The replication side numbers the frames of the streams that are sent to both redundant ports. The rules below are the ones that the two Murphi models in ``model/`` decide, and the RTL must follow them.

The unit is two modules on ``clk_core``, ``frer_eliminate`` and ``frer_replicate``, held with their request queues and output registers in ``frer_unit``, which ``switch_core`` places once. The wiring is described under Wiring in the switch.

Recovery state
--------------

Each stream has one entry in block RAM. It is read and written only through the pipeline described below.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``take_any``
     - set by reset and by the timeout, the next copy passes whatever its number
   * - ``recov``
     - RecovSeqNum, the highest number recorded. Undefined while ``take_any`` is set
   * - ``hist``
     - history bits, bit i stands for ``recov - i``
   * - ``age``
     - reset-sweep visits since the last passed copy, 0 to 3

Each redundant port also has one set of registers for the copy that it is handling. A port carries one frame at a time, so these registers are per port and not per stream.

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
   * - ``copy``
     - state of the port's copy (table below)
   * - ``cstream``, ``cseq``
     - stream and sequence number of that copy

.. list-table::
   :header-rows: 1

   * - Copy state
     - Meaning
   * - ``IDLE``
     - no copy of a redundant stream in progress
   * - ``PASSING``
     - forwarded, its number is provisional
   * - ``DROPPING``
     - eliminated, the rest of the copy is discarded
   * - ``HELD_RX``
     - the other port has the same number provisional, the copy is still arriving
   * - ``HELD_GOOD``, ``HELD_BAD``
     - held, and the copy has ended with a good or bad FCS

Normal operation
----------------

A lookup is made when the classifier has read the R-tag. The number is recorded in the history at once, so the recovery function is the standard one:

- With ``take_any`` set the copy passes, ``recov`` takes its number and the history holds only that number.
- A number ahead of ``recov`` by less than the history length passes and shifts the history.
- A number at or behind ``recov`` by less than the history length passes if its bit is clear and is eliminated if it is set.
- Any other number is a rogue and is eliminated.

A copy that passes goes to ``PASSING`` and its number is provisional until the copy ends. When it ends with a good FCS the number is committed, which changes nothing in the entry because the bit is already set. When it ends bad the number is withdrawn, which clears its bit. ``recov`` is not moved back, and ``take_any`` is not set again when the withdrawn copy was the one that cleared it.

A lookup whose number is provisional on the other port does not look at the entry. The copy goes to ``HELD_RX`` and waits in its ingress buffer. When the other copy ends, the held copy is released in the same step:

.. list-table::
   :header-rows: 1

   * - Held copy
     - Other copy committed
     - Other copy withdrawn
   * - ``HELD_RX``
     - ``DROPPING``
     - ``PASSING``, and the number stays provisional for this copy
   * - ``HELD_GOOD``
     - discarded
     - forwarded as a whole frame, the number stays set
   * - ``HELD_BAD``
     - discarded
     - discarded, the bit is cleared

The unit gives a held copy no new release. A scheduled copy released for forwarding reaches its egress with its own release tick and deadline, and leaves only if the first copy ended at least ``CB_HOLD_LEAD`` (96) ticks before that release and the wire is free by then or within the two ticks of the start wait (``doc/units/tx_port.rst``, Start wait). Otherwise the transmit MAC drops it as late. A first copy that ends bad at its last byte therefore loses the frame whenever the two copies overlap on the egress wire, and a schedule that must survive that keeps the copies at least n + 20 ticks apart, at which no copy is ever held.

A port with a held copy takes no further lookup until that copy is released. Its later frames keep arriving and wait behind it in the cut-through queue, and their lookups wait at the receive side in arrival order. The end of the held copy itself is taken while it is held.

The timeout sets ``take_any`` and leaves ``recov`` and ``hist`` undefined. Because every passed copy restarts the timer and the reset time is far longer than a frame, the timer never fires while a copy of the stream is provisional or held.

A message that the copy state does not expect is an error: a lookup while ``copy`` is not ``IDLE``, or the end of a copy while ``copy`` is ``IDLE``, ``HELD_GOOD`` or ``HELD_BAD``. The RTL must assert on these in simulation.

Pipeline
--------

Every operation of both ports enters one pipeline, one operation per cycle, and every change of the entry and of the port registers is made in its decide stage. The operations are the lookup at the R-tag and the end of a copy with its FCS status. Both are registered at the request before the arbiter.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - issue
     - c
     - arbiter picks port 0, else port 4. The RAM address is the stream number
   * - read
     - c + 1
     - RAM output
   * - decide
     - c + 2
     - RAM data registered, bypass, recovery decision, port registers updated, result to the port
   * - write
     - c + 3
     - new entry on the RAM write port. Every operation writes its entry back, changed or not

The RAM gives undefined data when an address is read in the cycle in which the other port writes it, which is the case for an operation issued exactly three cycles after another on the same stream. The decide stage therefore takes the entry from the youngest matching source:

.. list-table::
   :header-rows: 1

   * - Earlier operation on the same stream issued
     - Source of the entry
   * - 1 cycle before
     - write-stage register (``wr``)
   * - 2 cycles before
     - entry written one cycle ago (``old1``)
   * - 3 cycles before
     - entry written two cycles ago (``old2``), the RAM data is undefined
   * - 4 or more cycles before
     - RAM

There is no stall on the stream. The port registers are read and written only in the decide stage, so they need no bypass.

Issue rules:

- Port 0 wins when both ports have a request, so port 4 sees port 0's result when both present the same stream in one cycle. Port 0 can issue at most three operations in a row (an end, a lookup and the end of that copy) before it waits for its lookup result, so port 4 waits at most three cycles.
- A port presents its next lookup only after the result of its previous lookup has come back and none of its copies is held.
- A port can present the end of its copy at any time after its lookup request has been taken.

A request is taken into the port's request register in cycle t and can issue in t + 1, so its result or release is at the outputs in t + 4 at the earliest and t + 7 at the latest (51 to 90 ns). The models do not check this figure.

The unit enforces the second rule at the request register. A lookup is refused until the port's previous result has come back and the port holds no copy, so a lookup that is taken always issues within the bound. Both models let a port hand over a lookup only under this rule, and a lookup parked in the request register behind a held copy would be a case that neither model checks. It would also be decided long after its take (26 cycles in one unit test case), where the port table promises 4 to 7.

RTL pipeline
------------

``frer_eliminate`` builds the pipeline above with two further requesters behind the ports: the host's access to an entry, then the reset sweep. Both enter the same arbiter and take the same bypass, so the timeout and the host see and change the entry exactly as a frame operation does. Because the two ports together issue at most about six operations in a row, the host waits a few cycles at most, and ``reg_ack`` comes within 16 cycles.

The entry is 35 bits (``cb_entry_t`` in ``rtl/frer/frer_pkg.sv``): ``take_any``, a 2-bit age, ``recov`` and 16 history bits. The 64 entries fill one DP16KD. Marks in distributed RAM, 16 rows of four, record the entries written since the last core reset, and an entry that is not marked reads as ``take_any``, so a core reset resets every stream at once without clearing the RAM. A row's marks count only once the row has been written since the reset, which clears its 16 row flags, and the first write to a row after the reset replaces the row's stale marks with its own. The marks take two DPR16X4, one read by the arbiter's stream and one at the write address, in place of 64 flip-flops with 64 enables.

Two changes from the plain form keep the decide stage inside one cycle. They change neither the sources of the table nor their priority:

- The bypass from ``old1`` and ``old2`` is selected in the read stage, from ``wr`` and ``old1``, which hold the same entries one cycle earlier. The chosen word is registered beside the RAM word, so the decide stage picks one of three: ``wr``, the RAM word, or the early word.
- The position of the number against ``recov`` (ahead or behind by less than the history length, and by how much) is worked out in the read stage for the early word and for ``wr``, once with ``recov`` moved to the previous operation's number and once with it left as it was. The decide stage computes it only for the RAM word, which is registered. No subtractor is left in the loop from ``wr`` through the decision back to ``wr``.

Each of the three registered positions comes from one subtractor. The number is ahead by d = number - recov when the top 12 bits of d are zero and its low nibble is not. It is behind when d is zero, or when the top 12 bits of d are all ones and its low nibble is not zero, by the negated low nibble. The position of the RAM word in the decide stage keeps two subtractors, because the negation would add a level to that path.

With the bypass multiplexer ahead of the subtractors, the unit reached 98.9 to 104.9 MHz out of context over four seeds. The figures of the present form are under Results.

The sweep counts ``CB_RESET_INTERVAL`` units of 1,024 cycles and then issues one operation for each of the 64 streams. A stream that is not ``take_any`` and that no port is handling gets its age advanced, and is reset when its age already was 3. Every passed copy, and every held copy released to be forwarded, clears the age. A stream is therefore reset between 3 and 4 intervals after its last passed copy.

Wiring in the switch
--------------------

``frer_unit`` sits between the two redundant ports and the classifiers of all eight ports. Every signal between it and a port's classifier or ingress buffer leaves from a register and is taken into a register, because ports 0 and 4 are on opposite sides of the die.

Requests. The classifier of port 0 or 4 offers the lookup and the end of a copy as one-cycle pulses:

- The lookup goes out when the frame hits a stream of role 2, carries an R-tag whose sequence number has been read, and the lookup has reached step 2 (the action word is registered). It always goes out before the frame's ``cls_valid``, and never in the cycle of the frame's ``eof`` word. A frame that ends before that makes no lookup.
- The end goes out in the cycle after the ``eof`` word of a frame that made a lookup. It is good when the status is clean, ``out_drop`` is low and the classifier did not drop the frame.

``frer_unit`` keeps the pulses of each port in a queue of 32 entries, in arrival order, and presents its head to ``frer_eliminate`` as ``rq_valid`` until ``rq_ready``. The queue takes the lookups that arrive behind a held copy. Ports 0 and 4 receive at most one frame per 84 ticks, and a held copy waits for at most one frame of 1,528 bytes on the other port, so at most 20 frames (40 entries) could arrive behind it in the worst case. 32 entries cover 16 frames, and a simulation assertion stops a run whose queue overflows. The schedule constraints keep the redundant streams far below that.

Results. ``res_valid`` with ``res_code`` and ``rel_valid`` with ``rel_forward`` are registered in ``frer_unit`` and go to the ingress buffer of the port, not to the classifier. The classifier does not wait for the result, so a frame's ``cls_valid`` is not delayed. ``cls_t`` carries ``cb_lookup``, set when the frame made a lookup, and the buffer pairs the results with these frames in order. A result can reach the buffer before the frame is bound (a frame classified late), and the buffer keeps one such result. It can never keep more, because the port's next lookup is made only after the frame's ``eof``.

Where a held copy waits. A cut-through copy waits as its entry of the cut-through ring:

.. list-table::
   :header-rows: 1

   * - Ring entry of a copy with ``cb_lookup``
     - Shown at the head of the ring
   * - result not yet known
     - no, later entries wait behind it
   * - ``CB_PASS``, or ``rel_valid`` with ``rel_forward``
     - yes, and it is read as usual with its own release and deadline
   * - ``CB_HOLD``
     - no, until ``rel_valid``
   * - ``CB_DROP``, or ``rel_valid`` without ``rel_forward``
     - no. When the entry reaches the head, the buffer starts its own cut-through reader on it with an empty mask, and the cells go back to the free list as after any read. No lane takes the words and no ``ct_done`` is sent to the fabric

A stored copy (classes 0 to 2) takes its result at its end. It is queued if its result is ``CB_PASS`` or a release for forwarding, and its cells are returned otherwise, including when the result is still unknown or held at its end. A stored copy held at its end is therefore lost, and its number may stay committed, because the classifier has reported its end as good. Holding a stored copy after its end is not built.

Numbering. ``frer_replicate`` takes ``cls_valid`` and ``cls`` of all eight classifiers through one register and returns ``seq_valid`` and ``seq`` to the buffer of the port through registers at both ends, 6 to 13 cycles after ``cls_valid``. A port's next ``cls_valid`` is at least 12 cycles later and is bound by the buffer at least 2 cycles after that, so at most one number per port is outstanding. A cut-through frame of role 1 is not shown at the head of the ring until its number has arrived. The number goes into a 16-entry table beside the ring and is merged into ``XK_HDR1`` as the reader sends it. A stored frame of role 1 takes the number into its ``XK_HDR1`` at its end, and a simulation assertion checks that the number has arrived by then.

Egress lanes. Every lane reads ``cb_role``, ``vlan`` and ``rtag`` from ``XK_HDR1``:

- Ports 0 and 4 insert ``rtag_word(rtag_seq)`` into a frame of role 1, after byte 16 when ``vlan`` is set and after byte 12 otherwise, and set ``rtag_inserted``. A scheduled frame's deadline is written 6 ticks later.
- Every port removes the six bytes at byte 16 or 12 from a frame of role 2 that has ``rtag`` set, and sets ``rtag_removed``. A scheduled frame's deadline is written 6 ticks earlier.
- The transmit MAC applies the class 3 gate close 6 ticks late for a scheduled frame with ``rtag_inserted``. The gate at the release is not shifted, and a held copy that reaches the MAC after its release is dropped as late (transmit counter 0x03).

After the tag bytes every following byte is two bytes off the lane's four-byte grid, so the converter carries two bytes from each half word into the next.

Registers. The block 0x06 is the eleventh group of the register tree, with its request and reply stages next to ``frer_unit``. The group decodes offsets 0x0000 to 0x0FFF to ``frer_eliminate`` and 0x1000 to 0x1FFF to ``frer_replicate``.


Simulation checks
-----------------

Both modules carry assertions that are compiled out in synthesis. The block RAM model returns X for an entry read in the cycle in which it is written, so a missing bypass gives a wrong or unknown entry, which the shadow check reports. On copies of ``frer_eliminate`` with the early ``old1`` select removed (the model's variant 1) or the ``wr`` bypass removed, the shadow check fired in cases 5 and 4 of the throwaway bench.

.. list-table::
   :header-rows: 1

   * - Module
     - Check
   * - ``frer_eliminate``
     - a lookup decided while the port's copy is not ``IDLE``
   * - ``frer_eliminate``
     - an end decided while the port's copy is ``IDLE``, ``HELD_GOOD`` or ``HELD_BAD``
   * - ``frer_eliminate``
     - an end whose stream and number differ from the port's copy
   * - ``frer_eliminate``
     - a held copy whose other port has no provisional copy of the same number
   * - ``frer_eliminate``
     - a lookup in the request register while the port waits for a result or holds a copy
   * - ``frer_eliminate``
     - a decision on an entry that differs from a shadow copy of all 64 entries, updated at every decision (the ``truth`` of the pipeline model)
   * - ``frer_replicate``
     - a number drawn from a word that differs from a shadow copy of the counters
   * - ``frer_replicate``
     - a port classified again before its previous number was drawn

Results
-------

Each unit was placed and routed alone at 104.2 MHz on ``clk_core`` with the options of ``make synth-ooc``, on seeds 1 and 2. The RTL of 0e500b5 is compared with that of 7ae763c, which gives the same figures as 937e21b.

.. list-table::
   :header-rows: 1

   * - Unit
     - RTL
     - Seed 1
     - Seed 2
     - Logic cells
     - Flip-flops
     - DP16KD
   * - ``frer_eliminate``
     - 7ae763c
     - 112.03 MHz
     - 112.99 MHz
     - 1,521
     - 687
     - 1
   * - ``frer_eliminate``
     - 0e500b5
     - 109.05 MHz
     - 113.26 MHz
     - 1,489
     - 687
     - 1
   * - ``frer_replicate``
     - 7ae763c
     - 115.19 MHz
     - 114.35 MHz
     - 424
     - 437
     - 1
   * - ``frer_replicate``
     - 0e500b5
     - 108.41 MHz
     - 110.23 MHz
     - 424
     - 436
     - 1

Seeds 3 and 4 were run only at 937e21b, where ``frer_eliminate`` reached 106.41 and 114.10 MHz and ``frer_replicate`` 113.52 and 113.60 MHz.

Refusing a lookup at the request register takes the copy state out of the arbiter and saves 32 logic cells in ``frer_eliminate``. Its worst path on both seeds still runs from the decide-stage registers (the RAM word and the number) through the recovery decision into ``wr_data``, about three quarters routing. In ``frer_replicate`` the worst path on both seeds runs from the round-robin grant through the counter address into the block RAM. The logic of that path is the same at both commits, so its loss of 4 to 7 MHz comes from placement and routing. Together the units take 1,913 logic cells against the estimate of 2,400 and 2 block RAMs against 4.

The unit testbenches (``tests/unit/frer_eliminate`` and ``tests/unit/frer_replicate``) pass 34 of 34 and 10 of 10 cases at 0e500b5.

With the wiring (b474160) the units were placed and routed again on seed 1: ``frer_eliminate`` 109.05 MHz with 1,489 logic cells and ``frer_replicate`` 112.82 MHz with 426, on RTL unchanged but for the wider ``cls_t``. The top-level 802.1CB scenarios are kept outside this tree. A short run of them against b474160 passed ``cb_both_good``, ``cb_first_bad``, ``cb_seq_wrap`` and ``cb_rep_window``. ``cb_path_loss`` failed on the content of a first copy cut at byte 40 whose tag is removed, and ``cb_history_reset`` on the sweep counter (2 resets, 1 expected). Neither cause was found.

The numbering pipeline of ``frer_replicate`` was rebuilt because the unit missed 104.2 MHz on seed 1. Its worst path ran on every seed from the turn and the waiting requests through the round robin, the choice of the port's stream and the host's address into the address pins of the block RAM, 9 to 10 LUT4 levels with 6.74 to 7.44 ns of routing. The grant is now registered with the address before the RAM is read, and the register behind the RAM is gone, so a number still takes the same cycles. The round robin runs as two first-bit searches side by side on the mask described under Ports of frer_replicate, and the increment moved behind the write-stage register. Both units were placed and routed alone on ``clk_core`` at 104.2 MHz with the options of ``make synth-ooc``, before at 243a913 and after at d480f47.

.. list-table::
   :header-rows: 1

   * - ``frer_replicate``
     - Before (243a913)
     - After (d480f47)
   * - ``clk_core``, seeds 1 to 4
     - 101.99, 109.82, 107.12, 106.35 MHz
     - 143.58, 144.28, 142.47, 143.06 MHz
   * - Logic cells, flip-flops, DP16KD
     - 427, 436, 1
     - 321, 399, 1
   * - ``tests/unit/frer_replicate/run.sh``
     - 10 of 10
     - 10 of 10

The worst path of every seed now starts at the RAM output, whose 4.26 ns clock-to-out is most of it, and runs through the bypass choice into the write-stage register or ``reg_rdata`` (6.93 to 7.02 ns). The outputs are unchanged cycle for cycle. A lockstep bench that is not in the repository ran the unit beside the RTL of 243a913 for 300,000 cycles on each of three seeds, with every port classifying at random at least 12 cycles apart, host reads and writes of the same counters, and core resets between bursts. It found no difference in ``seq_valid``, ``seq``, ``reg_ack`` or ``reg_rdata``. Copies without the ``wr`` or ``old1`` bypass stopped on the shadow check, and a copy without the turn mask differed in ``seq_valid``.

With the registered positions on one subtractor each and the written marks in distributed RAM, ``frer_eliminate`` was placed and routed alone again, before at e0dde41 and after at 30d1b66, on seeds 1 and 2 with the options of ``make synth-ooc``. The figures include its ``counter_bank``, and logic cells count 4 per carry chain:

.. list-table::
   :header-rows: 1

   * - ``frer_eliminate``
     - Before (e0dde41)
     - After (30d1b66)
   * - LUT4, CCU2C, chains, DPR16X4
     - 1,146, 104, 12, 8
     - 1,095, 80, 9, 10
   * - Logic cells, flip-flops, DP16KD
     - 1,450, 687, 1
     - 1,351, 636, 1
   * - ``clk_core``, seeds 1 and 2
     - 118.08, 116.73 MHz
     - 112.87, 113.57 MHz
   * - ``tests/unit/frer_eliminate/run.sh``
     - 34 of 34
     - 34 of 34

The worst path on both seeds runs from the read-stage stream through the recovery decision into the event register. A lockstep bench that is not in the repository ran the unit beside the RTL of 94baccb on three seeds of more than 200,000 cycles, with the same numbers offered on both ports with losses, gaps, old numbers and skew, host reads and resets of entries, history and interval writes, and core resets. It found no difference in any output. A copy in which the behind test read 11 top bits instead of 12 differed in 31,065 cycles of seed 1, and a copy that kept a row's stale marks across the reset stopped on the stale-entry check.

Ports of frer_eliminate
-----------------------

The two redundant ports are indexed 0 (port 0) and 1 (port 4). Each has one request register for its lookups and copy ends, which the port fills in arrival order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - clock and its reset, asynchronous assertion
   * - ``rq_valid``
     - in
     - [1:0]
     - a request of that port is offered. It is held with its fields until ``rq_ready``
   * - ``rq_end``
     - in
     - [1:0]
     - 0 for the lookup at the R-tag, 1 for the end of the copy that was last looked up
   * - ``rq_stream``
     - in
     - [1:0][5:0]
     - lookup only, the stream number from the port's stream table (``cls_t.stream``)
   * - ``rq_seq``
     - in
     - [1:0][15:0]
     - lookup only, the sequence number of the R-tag
   * - ``rq_good``
     - in
     - [1:0]
     - end only, the copy ended with no ``rx_status_t`` bit set and ``out_drop`` low
   * - ``rq_ready``
     - out
     - [1:0]
     - the request register is free and, for a lookup (``rq_end`` low), the port has no result outstanding and no held copy. A request is taken in a cycle with ``rq_valid`` and ``rq_ready``. Low in reset and in the first cycle after it
   * - ``res_valid``
     - out
     - [1:0]
     - one-cycle result of the port's lookup, 4 to 7 cycles after it was taken
   * - ``res_code``
     - out
     - [1:0][1:0]
     - with ``res_valid``: ``CB_PASS`` (0) forward, ``CB_DROP`` (1) discard as duplicate or rogue, ``CB_HOLD`` (2) keep the copy in the ingress buffer until its release
   * - ``rel_valid``
     - out
     - [1:0]
     - one-cycle release of the port's held copy, 4 to 7 cycles after the other port's end was taken
   * - ``rel_forward``
     - out
     - [1:0]
     - with ``rel_valid``: 1 forward the copy, 0 discard it
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     -
     - register slave of block 0x06, offsets 0x0000 to 0x0FFF (``doc/interface.rst``)
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     -
     - acknowledge 1 to 16 cycles after ``reg_req``

A lookup stays offered at the port, with its fields held, until the result of the port's previous lookup has come back and the port holds no copy. Only then is ``rq_ready`` high for it. The end of a copy is taken whenever the request register is free, so the end of a held copy is taken while it is held. Because ``rq_ready`` depends on ``rq_end`` in the same cycle, the port must drive ``rq_valid`` and ``rq_end`` without looking at ``rq_ready``. A port must offer the end of a copy only after that copy's lookup was taken, and must offer no lookup for a frame without an R-tag or for a stream whose role is not eliminate. A copy of an eliminated stream that has no R-tag is forwarded without a lookup.

The receive side of a redundant port applies the results as follows:

.. list-table::
   :header-rows: 1

   * - Result
     - Cut-through copy
     - Stored copy
   * - ``CB_PASS``
     - forwarded, provisional until its end
     - queued at its end if its status is clean
   * - ``CB_DROP``
     - never started, its cells are returned
     - dropped at its end
   * - ``CB_HOLD``
     - not started until ``rel_valid``
     - not queued until ``rel_valid``
   * - ``rel_valid`` with ``rel_forward``
     - started as usual, with its own release and deadline
     - queued at its end if its status is clean, or at once if it has ended
   * - ``rel_valid`` without ``rel_forward``
     - discarded
     - discarded

The end request should be offered no later than 2 cycles after the copy's ``eof`` word leaves the classifier, and the lookup as soon as the stream number is known, in parallel with the policer. A result waited for after the classifier's verdict would add up to 7 core cycles (90 ns) to every frame of a redundant stream, about the whole margin of the latency budget.

Ports of frer_replicate
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - clock and its reset
   * - ``cls_valid``
     - in
     - [7:0]
     - classification result of each port, once per frame. It has no handshake and is taken in every cycle out of reset, the first cycle after ``rst_core`` included. It is ignored while ``rst_core`` is asserted
   * - ``cls``
     - in
     - ``cls_t`` [7:0]
     - the result. A frame is numbered when ``hit`` is set, ``drop`` is clear and ``cb_role`` is 1
   * - ``seq_valid``
     - out
     - [7:0]
     - one cycle per numbered frame, 4 to 11 cycles after its ``cls_valid``, in the port's frame order
   * - ``seq``
     - out
     - [7:0][15:0]
     - with ``seq_valid``, the frame's sequence number, to ``XK_HDR1.rtag_seq``
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     -
     - register slave of block 0x06, offsets 0x1000 to 0x1FFF
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     -
     - acknowledge 1 to 16 cycles after ``reg_req``

Each port and stream has its own counter of the next number, 512 in all. The counters sit in one block RAM and are not cleared by a core reset, so the numbers run on across it. A port's ``cls_valid`` must be at least 12 cycles after its previous one, which a frame of 18 bytes or more always is. Frames dropped later, for the queue cap or a bad status, leave a gap in the numbers, which the receiver's recovery accepts as a lost frame.

The numbers are drawn in a pipeline on the one RAM, one operation a cycle. A port's request waits in its register until the round robin grants it, and the host's access goes in a cycle in which no port waits. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - grant
     - c
     - round robin from the port after the last grant, the host last
   * - issue
     - c + 1
     - grant and counter address registered, RAM read
   * - decide
     - c + 2
     - RAM word taken without a register, or the word of an operation issued one cycle earlier (``wr``) or two cycles earlier (``old1``, whose write meets this read), number registered to ``seq``
   * - write
     - c + 3
     - the word plus one for a frame, the word or the host's value for the host, written back

A request with ``cls_valid`` in cycle t is granted in t + 1 at the earliest and in t + 8 behind the seven other ports, so ``seq_valid`` comes 4 to 11 cycles after ``cls_valid``. The turn is held as the mask of the ports after the last grant, and the grant is the first waiting port inside that mask, or the first waiting port when the mask holds none.

The egress lanes insert and remove the R-tag as described under Wiring in the switch.

Model runs
----------

``make model`` runs ``model/run_models.sh``, which checks every model and then each of its broken variants, which must fail. Both models run under rumur with 2 threads and deadlock detection, compiled with ``gcc -O2 -mcx16``. Idle fields are undefined. The figures are from one run on 2 cores.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``frer_recovery``
     - sequence space 8, history 4, 3 frames on each path, every start number, fresh or running entry
     - 12,112
     - under 1 s
     - no error
   * - ``frer_pipeline``
     - sequence space 8, history 2, stream 0 with 2 frames (numbers 7 and 0) and stream 1 with 1 frame on each path
     - 742,203
     - 47 to 57 s
     - no error

Both models check that no number is delivered twice, that a number with at least one good copy is delivered exactly once when the paths are quiet, that only good copies count as delivered, and that a frame leaves after a later one only when a copy of it was lost or ended bad. The message model also checks that a held copy always waits for a provisional copy of its number on the other port, that a provisional number is set in the history, and that a held copy is always released (liveness). The pipeline model also checks that every decision is made on exactly the entry that the operations decided before it produced (``truth``), that the RAM holds that entry whenever no write to it is pending, and that every frame is eventually decided (liveness).

In both models a copy can be lost before its R-tag or end bad at any point after it, and the environment keeps the skew between the paths inside the history. The pipeline model lets each port present a request in any cycle that its rules allow.

Broken variants
---------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - ``frer_recovery`` 1
     - number committed at the R-tag, no hold and no withdrawal
     - ``no loss`` fails
   * - ``frer_recovery`` 2
     - withdrawal but no hold, the second copy is decided at once
     - ``no loss`` fails
   * - ``frer_recovery`` 3
     - a held copy is released only by a commit
     - ``a held copy waits for a provisional one`` fails
   * - ``frer_pipeline`` 1
     - no bypass from ``old2``
     - read of undefined RAM data in the decide stage
   * - ``frer_pipeline`` 2
     - no bypass
     - ``decision on a stale entry``

Test cases
----------

Each counterexample of a broken variant is a test case for the unit testbench of ``frer_eliminate``. The models count modulo 8 and the RTL modulo 65,536, so the model's numbers 7 and 0 become 65,535 and 0, which keeps the wrap between them. ``CB_HISTORY`` is set to the model's history length first. "Taken in cycle t" means ``rq_valid`` and ``rq_ready`` are both high in cycle t, and every lookup below waits for the result of the one before it on the same port. Every case must end with no simulation check firing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Case and source
     - Inputs
     - Expected
   * - 1. ``frer_recovery`` variant 1, number committed at the R-tag
     - ``CB_HISTORY`` 4. Stream 0 brought to ``recov`` 65,535 with only bit 0 set (port 0 looks up 65,535 and ends good). Then port 0 looks up 0, port 4 looks up 0, port 0 ends bad, port 4 ends good
     - port 0 ``CB_PASS``, port 4 ``CB_HOLD``, one ``rel_valid`` on port 4 with ``rel_forward`` 4 to 7 cycles after port 0's end was taken, nothing after port 4's end. ``CB_ENTRY`` of stream 0 reads 0x00000000 and ``CB_ENTRY_HIST`` 0x0003. Counters: 2 passed, 1 held, 1 held forwarded, no withdrawal
   * - 2. ``frer_recovery`` variant 2, no hold
     - ``CB_HISTORY`` 4. Stream 0 fresh after a core reset. Port 0 looks up 0, port 4 looks up 0, port 0 ends bad, port 4 ends good
     - as case 1, with ``CB_ENTRY`` 0x00000000 and ``CB_ENTRY_HIST`` 0x0001
   * - 3. ``frer_recovery`` variant 3, a held copy released only by a commit
     - as case 1 up to port 0's bad end, then port 4 ends good and offers the lookup of 1
     - ``rel_valid`` with ``rel_forward`` on port 4 after port 0's end. The lookup of 1 is taken after port 4's end and gives ``CB_PASS``
   * - 4. ``frer_pipeline`` variant 2, no bypass
     - ``CB_HISTORY`` 2. Stream 0 fresh. Port 4's lookup of 65,535 taken in cycle t and its good end in t + 2, so that the end issues two cycles after the lookup. Then port 0 looks up 65,535
     - port 4 ``CB_PASS``, port 0 ``CB_DROP``. ``CB_ENTRY`` 0x0000FFFF, ``CB_ENTRY_HIST`` 0x0001. The same with port 0's lookup of 65,535 and port 4's in the same cycle, and one cycle later: port 0 ``CB_PASS`` and port 4 ``CB_HOLD``
   * - 5. ``frer_pipeline`` variant 1, no bypass from ``old2``
     - ``CB_HISTORY`` 2. Stream 0 fresh. Port 4's lookup of 65,535 taken in cycle t and its good end in t + 3, so that the end reads the RAM in the cycle of the lookup's write. Then port 0 looks up 65,535
     - as case 4. Also port 0's lookup of 65,535 with port 4's lookup of 65,535 taken three cycles later: port 4 ``CB_HOLD``

In the counterexample of case 5 the model's port 4 first loses the frame of stream 1, which gives no request. The expected outputs of all five cases were checked on the RTL of 2874667 (the same logic as 937e21b) with a throwaway bench that is not in the repository.

Reference model
---------------

The reference model (``refmodel/``) has the unit's rules in the same terms as this note:

- ``Recovery`` runs the vector recovery with provisional numbers, held copies, the reset sweep, the host reset and the core reset, and counts what the counters of ``frer_eliminate`` count. It follows the message model, one message at a time.
- ``SequenceGenerator`` numbers each port's streams from 0, modulo 2^16.
- ``insert_rtag`` and ``remove_rtag`` build the copies, and ``Model::decide`` gives every egress port its tag change (``PortExpect::rtag``). A scheduled copy with an inserted tag is 6 bytes longer, has 6 ticks more to its deadline and sees the class 3 close 6 ticks late. A removed tag takes 6 bytes and 6 ticks off.
- ``held_copy_start`` says whether a held copy released for forwarding leaves on time, from the first copy's end, with the 64 ticks of a clock loss. It gives either fate in the 96 ticks before the release, where the figure is a budget. Whether the wire is free is the ``TransmitMac``'s answer.

``make test`` runs the model's tests of each rule. ``Model::decide`` stays one frame at a time, so the fate of a copy at the eliminator is not part of it and the top-level checker does not use ``Recovery`` yet. The transmit FIFO word count of a copy whose tag is inserted or removed is not adjusted in the ``TransmitMac`` timing.

What the models leave out
-------------------------

- Time. The models decide which copy leaves, not when. A held copy keeps its own release tick, and if it is released too late the transmit MAC drops it as late (specification, 802.1CB, Held copies). Whether it is late depends on the path skew, which the models do not bound in time. The skew limits are schedule constraints (``doc/interface.rst``).
- The timeout in the pipeline. The timer is checked only in the message model, where it fires while both paths are quiet and level. Checking it as a third writer multiplied the pipeline model's states by more than eight and ran past five minutes, so it was taken out. In the RTL the sweep enters through the same arbiter, after port 4 and the host, and takes the same bypass. The host's accesses to the entries are not modelled either.
- Sizes. The models use 2 streams and numbers of 3 bits, where the RTL has 64 streams and numbers of 16 bits. The rogue case is never reached because the models keep the path skew inside the history. The depth of the queue of lookups behind a held copy is not modelled.
- The replication side, R-tag insertion and removal, and the deadline shift for an inserted tag. These are in the reference model.
- Resets of ``clk_core`` and of a receive side in the middle of a copy. A copy truncated by a receive reset ends bad and is covered as a bad end, but a core reset that clears the port registers and the entries together is not modelled.
