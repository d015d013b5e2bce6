Transmit port
=============

``tx_port`` takes the crossbar words of one egress lane in ``clk_core`` and sends the frames on the RGMII transmit pins in ``clk_tx``. It is built from five parts:

- the egress lane (``tx_lane``): a 32-word input FIFO, ``lane_ready``, and the converter from crossbar words to transmit FIFO words,
- the transmit FIFO (``bram_fifo``): 512 words of 36 bits in one DP16KD, dual clock,
- the transmit MAC (``tx_mac``) in ``clk_tx``, which decides release, gate, deadline, padding and stomping and issues one symbol per tick, with its own copy of the tick count (``tick_copy``) and ``gate_tx`` registered twice in front of it,
- the output stage (``tx_out``), which owns ``tx_data``, ``tx_en`` and the FCS and is reset by ``arst`` alone,
- the transmit counters behind the port unit 3 register slave.

The ports are those of the switch specification (Unit ports) with two additions: ``arst``, which resets the output stage and the tick copy (see Resets), and ``ticks_reference``, which exists only in simulation and carries the time base's own count for the check of the tick copy (see Local time).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PORT``
     - 0
     - port number, not used inside
   * - ``PIN_TICKS``
     - 1
     - ticks from ``tx_data`` to the pins. The ODDRX1F drives ``D0`` in the cycle after the edge that captures it
   * - ``GATE_LEAD_TICKS``
     - ``GATE_LEAD_TICKS + GATE_PIPE_TICKS`` of ``tsn_pkg`` (12)
     - how many ticks ahead of ``ticks_tx`` the state on ``gate_tx`` applies at the port. The MAC sees it ``GATE_PIPE_TICKS`` (2) ticks later, 10 ticks ahead, which makes every gate decision exact (see Gates)

Egress lane
-----------

``xin`` comes from the far side of the die and is registered as it enters the lane, with no logic in front, so its crossing is a wire between the fabric's output register and this one. Every word of that register with ``valid`` set is written into the input FIFO in the next cycle, 32 entries of 68 bits in two banks of 17 DPR16X4. An entry holds the kind, ``err``, the data and a flag for an ``XK_LAST`` word of fewer than eight bytes, whose byte count goes into the unused top byte of the data (bits 58:56). The entry cannot be narrower than 66 bits, because ``XK_HDR0``, ``XK_DATA`` and an eight-byte ``XK_LAST`` with and without ``err`` all use the 64 data bits, so each bank keeps its seventeenth DPR16X4. Each bit of the half word that the converter reads is one of four RAM outputs. A LUT4 chooses the bank and the slice's PFUMX chooses the half by ``step[0]``, so the choice takes two LUT4 instead of the three that the flow's mapping without wide LUTs gives. ``lane_ready`` is registered and is high while at least 16 of the 32 words are free. After ``lane_ready`` falls, up to 12 more words can be written, the specification's bound for the whole loop, plus the one counted in the cycle of the change, so the FIFO holds at most 16 + 1 + 12 = 29 words. The input register is part of that loop, and the loop is exactly 12 cycles with the buffer and fabric as built (fabric note, Lane flow control). A word that found the FIFO full would be lost, which this bound rules out. A simulation assertion in ``tx_lane`` stops the run on a valid word at the input register while the FIFO holds 32 words. The unit test feeds the port through a 12-cycle model of the fabric and buffer in front of the input register, one cycle more than the specification allows, and no word is lost. The input register adds 71 flip-flops (925 to 932 cells, 207eca0), and out of context the port reaches 122.29, 117.10 and 107.84 MHz on ``clk_core`` on seeds 1 to 3 against 126.61, 119.19 and 109.25 MHz before it (b2c2493), on paths in the converter that the register does not touch.

``lane_ready`` is also held low while the write side of the transmit FIFO is in reset (see Resets). Its register is cleared asynchronously by that reset, so it is low in the same cycle as the reset and rises only after the converter has left it.

The converter reads one input word and writes at most one transmit FIFO word per core cycle:

.. list-table::
   :header-rows: 1

   * - Crossbar word
     - Transmit FIFO words
   * - ``XK_HDR0`` and ``XK_HDR1``
     - ``TF_FLAGS`` (ingress port, ``sched``, class), ``TF_RELEASE``, ``TF_DEADLINE``
   * - ``XK_DATA``
     - two ``TF_DATA``
   * - ``XK_LAST``, n bytes, no ``err``
     - ``TF_LASTn`` for n up to 4, else ``TF_DATA`` and ``TF_LAST(n-4)``
   * - ``XK_LAST`` with ``err``
     - one ``TF_DATA`` per whole four bytes, then ``TF_LAST_ERR``

``XK_HDR0`` stays at the head of the input FIFO until ``TF_DEADLINE`` is written. For ``TF_FLAGS`` the converter reads the word behind it (``XK_HDR1``) through a second read address, then writes the release and the deadline straight from ``XK_HDR0``, and then pops ``XK_HDR1`` without writing. The release and deadline therefore need no registers in the lane. The choice of the read address is a register (``peek_q``) loaded with the next cycle's state, because that choice starts the longest ``clk_core`` path. The header takes five core cycles. The release and deadline words are written for every frame and are ignored for store-and-forward frames.

An ``XK_HDR0`` that is not followed by ``XK_HDR1`` is dropped. An ``XK_HDR0`` or ``XK_HDR1`` inside a frame ends the open frame with ``TF_LAST_ERR``. Words outside a frame are dropped until the next ``XK_HDR0``. The MAC reads only the fields of ``TF_FLAGS`` named in the table and only the bytes that a last word counts, so the other bits of ``TF_FLAGS`` (``tsreq`` and the reserved bits), the bytes of a last word beyond its count and the whole of a ``TF_LAST_ERR`` word are not defined. The converter chooses a word's data from its state alone and leaves these bits as the half word gives them, which keeps the write conditions off the data path. A 64-bit data word takes two core cycles, so the converter moves 2.5 Gb/s against the 1.25 Gb/s of the lane.

The converter inserts and removes the 802.1CB R-tag on its way from the input FIFO to the transmit FIFO (``doc/units/frer.rst``, Wiring in the switch). The lanes of ports 0 and 4 (parameter ``INSERT_RTAG``) insert it into a frame of role 1, and every lane removes it from a frame of role 2 whose ``XK_HDR1`` has ``rtag`` set. The tag sits at half word 3 of the frame, or half word 4 after an 802.1Q tag (``vlan``). An insertion writes the first four tag bytes as an extra ``TF_DATA`` word and carries the two sequence number bytes into the next word. A removal drops the half word at the tag and keeps the upper two bytes of the next one as the carry. From there on each written word is the carry and the lower two bytes of the next half word, and a frame whose last half word leaves more than four bytes ends with one more word from the carry (state ``C_TAIL``). A frame with ``err`` that is shifted ends with ``TF_LAST_ERR`` at its ``XK_LAST`` word, without the last bytes. The sequence number is loaded into the carry register while ``XK_HDR1`` is read, because the carry is read only once the frame is shifted. The flags word carries ``rtag_inserted`` and ``rtag_removed``. ``TF_DEADLINE`` holds the deadline as received, and the MAC moves it for the tag (see Transmit MAC). An inserted tag adds one core cycle to the frame, a removed one saves one and a half.

The transmit MAC takes ``rtag_inserted`` of a scheduled frame from its flags, moves its deadline 6 ticks later and applies the class 3 gate close 6 ticks late. For ``rtag_removed`` it moves the deadline 6 ticks earlier. With the late close, the cut test sees the gate open while either the gate at the pins or the gate 6 ticks before it is open. The class 3 gate runs through a line of its own, 6 ticks longer than the frame's gate line, so the late close needs no refill when the class changes. Only the lanes of ports 0 and 4 set ``rtag_inserted``, so the MACs of the other ports are built without the late close and its line (parameter ``INSERT_RTAG``).

Transmit FIFO
-------------

The FIFO is reset as one unit by ``rst_core`` or ``rst_tx``, with the request synchronized into each clock. Its read side has two registers, the block RAM's own output register and a fabric register that holds the head word, because the RAM's clock-to-out is long. A fetch waits until the RAM output register is empty, so it depends only on registered state. The head loads whenever it is free or popped, with ``rd_valid`` marking whether a word came, so the MAC's pop reaches its enables through one LUT. Words reach the head at most every second tick. The MAC pops four-byte words every fourth tick, and the header schedule below allows for it. The discard of a dropped frame needs more, so the MAC raises ``rd_drain`` (``tf_drain``) while it discards. It is a register and promises a pop in every tick, so the FIFO also fetches while the RAM output register is full, because that register is emptied in the same tick. Words then reach the head one a tick (see Discarding a dropped frame). The FIFO gives each side one flag instead of a level. The reader sets ``room_at_rd`` while it sees fewer than 496 words in the RAM, and the flag crosses to the writer through a two-flop synchronizer as ``wr_room``. The converter writes only while ``wr_room`` is set. At most seven writes can be unseen by the reader when a write is decided: those behind the pointer crossing (three ``clk_tx`` edges), the flag's register and crossing (up to three core cycles) and the converter's output register. The RAM therefore never holds more than 503 words, and the writer needs no copy of the read pointer. The reader's ``rd_plenty`` is set while at least five words are present, counting those in the two output registers, two cycles old.

We use 512 words (2 KiB), one block, because a frame of 1,528 bytes is 385 words with its header. The whole of a store-and-forward frame can then enter the FIFO while the previous frame is still on the wire, so the fabric's reader is released early. A scheduled frame needs far less, because it arrives at line rate and leaves at line rate, ``CT_DELAY`` later. When the FIFO fills up (a closed gate holding a frame), the converter stops, the input FIFO fills, and ``lane_ready`` falls.

The same FIFO is the egress frame buffer of the store-and-forward multicast design (fabric note, Store-and-forward multicast). A lane joins a multicast read only while the FIFO can take the whole copy behind every frame committed to the lane, so that its converter never stops during the copy and no other joined lane waits for it. We derive the join limit from the backlog m that the lane's arbiter keeps (fabric note, Backlog):

- A committed store-and-forward frame of n bytes takes max(n, 60) + 24 ticks on the wire and 3 + ceil(n / 4) FIFO words, which is never more than a quarter of its ticks. A scheduled frame is booked on the same terms. Bytes already sent have left the FIFO, so the words held ahead of a new copy are at most a quarter of the ticks from now to the committed end.
- The committed end lies at most m + ``G2W_TICKS`` + ``LAG_TICKS`` = m + 60 ticks after now, and the copy adds max(n, 60) + 24 ticks.
- With ``JOIN_TICKS`` = 1,536 a lane joins while m + max(n, 60) <= 1,536, so the FIFO then needs at most (1,536 + 84) / 4 + 1 = 406 words. The converter stops at 489 words (496 less the seven that the reader may not see yet), which leaves 83 words, or 332 ticks, for the core-time error and the words in the input FIFO.

A lane with more backlog takes its copy through its own queue later, so a busy port costs a second read and never a stall of the others. A separate frame buffer per egress would need one block RAM per port, which the budget does not have (budgets note, Block RAM). The lane side of ``tx_port`` needs no change for the design, because a joined read delivers the same words as a unicast read.

The count of frame ends written also crosses, as a 3-bit Gray code taken two core cycles after the write of each last word. The MAC uses it to know that a whole frame is in the FIFO, and only while ``rd_plenty`` is low. At that time the FIFO held at most four words two ticks before, and every counted end is a word still in the FIFO, so fewer than eight ends are unread and a count modulo 8 tells them apart. A simulation assertion in ``tx_port`` checks this bound.

Transmit MAC
------------

The MAC takes one frame at a time. It pops ``TF_FLAGS`` and ``TF_RELEASE`` and waits with ``TF_DEADLINE`` at the head of the FIFO, which it pops with the first preamble symbol. ``TF_DEADLINE`` reaches the head in the second tick after the pop of ``TF_RELEASE``. The MAC spends the tick between in ``M_DEADLINE``, which the time compares need anyway, so ``M_WAIT`` still begins three ticks after the pop of ``TF_FLAGS``. The time words are taken without a check of their code, because the converter always writes the three header words together, in consecutive core cycles, and the FIFO is only flushed whole. A test of the code in ``M_DEADLINE`` would find the head empty in every frame, since ``TF_DEADLINE`` is not there yet. With such a test added, every unit case failed. A simulation assertion checks instead that ``TF_DEADLINE`` is at the head on the first preamble tick, where it is loaded and popped. One register (``target``) holds the release while the MAC waits and is loaded with the deadline on the first preamble tick, and one subtractor forms ``target - copy``, where the copy is ``ticks_tx`` of three ticks before (see Local time). Each test is a compare of that difference with a small constant, modulo 2^32. A test holds on a window of 2^31 ticks that ends at its constant, so the copy's lag of 3 ticks and the 6 ticks of a moved tag are added to the constants instead of the operands, with the same result for any count.

The frame then starts as follows:

- A scheduled frame starts on the tick ``release - 10``. If that tick has already passed when the MAC reaches the frame, the frame is dropped as late. If ``gate_tx[3]`` is closed on that tick, it is dropped for the gate. The wire is free when the release is at least n + 20 ticks after the previous SFD at the pins, n being the bytes that followed that SFD (FCS included). This is the SFD tick itself, n bytes, 12 idle bytes and 7 preamble bytes, so 84 ticks after a minimum frame and 120 ticks after a 100-byte frame. A start tick that finds the wire still busy goes to ``M_HOLD`` (see Start wait).
- A store-and-forward frame starts when the wire and its gap are free, ``gate_tx[class]`` is open, and either four words of the frame are in the FIFO (``rd_plenty``, which also counts ``TF_DEADLINE``) or its last word has been written.

A frame then gets seven preamble bytes, the SFD, its data, zero padding up to 60 bytes, and the FCS. The gap to the next frame is 12 idle ticks. A dropped frame's words are read and discarded up to its last word, one word a tick.

A symbol issued in tick t reaches the pins in tick t + 3: one tick in the symbol register, one in ``tx_data``, and ``PIN_TICKS`` in the ODDR. The first preamble symbol is therefore issued in tick ``release - 10`` and the SFD in tick ``release - 3``, so the SFD is on ``tx_data`` in tick ``release - 1`` and at the pins exactly on ``release``. The MAC registers ``release - copy`` in a short form (its sign, whether bits 30 to 4 are zero, and bits 3 to 0) and tests it in the next tick. Exactly 14 (11 on ``ticks_tx``) means that this tick is ``release - 10``, and below 14 as a signed number means late. Both work across the wrap of the tick count.

The byte of the symbol register is loaded in every tick, with the byte of the head word at ``byte_index`` or with zero while padding. The output stage reads it only with a data symbol, so its value with other symbols does not matter.

While a frame is sent, every data byte, and every FCS byte of a frame that needed no padding, is checked before it is issued. It is cut if it would reach the pins on or after the deadline (scheduled frames only), or while the frame's gate is closed at the pins. The deadline test is met when ``deadline - ticks_tx`` is at most 4 as a signed number, which is ``deadline - copy`` at most 7 for the deadline as received. The constant is 1 after an inserted tag and 13 after a removed one, each lowered by the ticks of a start wait, and at -1 the test is the sign alone. The test is made a tick ahead, on the difference of the tick before against the constant plus 1, and registered for both the cut decision and the counted event. This is the same test because ``ticks_tx`` advances by one every tick, and the deadline, the tag and the wait are settled at least six ticks before the first byte is tested. Padding and the FCS after padding are never cut, as the specification exempts padding. The result is the specification's rule that a frame is whole when ``1 + n <= deadline - release``, n counting the FCS. The frame is also stomped when its last word is ``TF_LAST_ERR`` and when the FIFO runs empty in the middle of it (underrun). ``tx_err`` is never driven, so stomping shows as an FCS error at the far end.

Cuts and stomped ends
~~~~~~~~~~~~~~~~~~~~~

Byte k after the SFD (k from 0, FCS included) is at the pins on tick ``sfd + 1 + k``. A frame with L data bytes is cut at the first tested byte k that meets the cut test, and it then ends as follows:

.. list-table::
   :header-rows: 1

   * - Cut at
     - Bytes after the SFD
   * - data byte k (k < L)
     - the first k data bytes, then the FCS over those k bytes with every byte inverted. There is no padding, so a frame cut early is shorter than 64 bytes
   * - FCS byte j (k = L + j, frames of 60 data bytes or more)
     - all L data bytes and the FCS over them, with FCS bytes 0 to j - 1 as computed and bytes j to 3 inverted. The frame keeps its length

A frame whose last word is ``TF_LAST_ERR`` loses the bytes of its last crossbar word that do not fill four bytes, because ``TF_LAST_ERR`` carries no data. It sends L' = 4 * floor(L / 4) data bytes, so it can be up to 3 bytes short, then zeros up to 60 bytes when L' is under 60, then the FCS over all of these with every byte inverted. Only its L' data bytes are tested. A cut at one of them ends the frame as in the table, and it is counted as a cut. A deadline or gate close that falls on its padding or its FCS changes nothing and is not counted, because that FCS is inverted already.

Every frame that ends with an inverted FCS byte counts once as stomped. A cut counts once, at the deadline when the deadline test was met and at a gate close otherwise.

After a cut the rest of the frame is read from the FIFO and discarded, starting in the tick after the last stomped FCS symbol (see Discarding a dropped frame). The next frame's header is read only after that. A scheduled frame is cut while it is still arriving, so the words behind the cut reach the FIFO at the receive line rate and the discard ends only when the last of them has come in. Two scheduled frames from one ingress port have releases at least the whole first frame plus 18 ticks apart, so the frame behind one cut at its deadline still leaves on time. A frame from another ingress port whose release comes sooner after a long cut frame can be dropped as late.

Start wait
~~~~~~~~~~

The capture of the SFD can bring two releases of one ingress port up to two ticks closer than the frames were at the receive pins (budgets note, Latency variation). A minimum frame that followed another at the receive pins with the 12-byte gap can therefore be released 82 or 83 ticks after it, inside its gap on the egress wire. Its start tick then finds ``wire_busy`` set, and the MAC moves to ``M_HOLD`` instead of dropping the frame. There it starts the frame on the first tick on which the wire is free, at most ``START_WAIT`` (2) ticks after ``release - 10``, and counts the ticks waited in ``delay``. If the wire is still busy on that last tick, the frame is dropped as late, so a release 81 ticks after a minimum frame is dropped. The gap on the wire stays 12 bytes.

A frame that waited d ticks is sent as if it had been released d ticks later:

- ``gate_tx[3]`` is tested on the tick the frame starts, and a closed gate drops it for the gate.
- The deadline moves by d, because the deadline compares take their constants lowered by ``delay``. The frame is therefore cut at the same byte as it would have been on its release, and the specification's rule for a whole frame holds unchanged.
- Its SFD leaves d ticks after the release, which adds at most two ticks to its latency.

Only a frame that the MAC reached by its start tick waits. A frame reached later is dropped as late as before, whatever the wire.

Discarding a dropped frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame dropped at its start (late or gate closed) and the rest of a cut frame stay in the FIFO ahead of the next frame's header, so the MAC reads them out in ``M_DROP``. It pops in every tick there and leaves after the pop of the frame's last word. Every frame in the FIFO ends with a last word, because the converter closes an interrupted frame with ``TF_LAST_ERR`` and the FIFO is flushed only whole, so the discard never reaches the next ``TF_FLAGS``. ``tf_drain`` is set exactly while the MAC is in ``M_DROP`` and lets the FIFO fetch one word a tick (see Transmit FIFO). A simulation assertion in ``bram_fifo`` reports a fetch over a RAM output word that did not move.

The MAC takes the start decision of a scheduled frame in tick d. This is ``release - 10`` when the MAC has reached the frame by then, up to two ticks later when it waits for the gap to end, and otherwise the tick in which it reaches it, so the frame is late. After a frame sent whole the MAC reaches the next one in the tick after that frame's last FCS byte is at the pins. After a discard it reaches it 4 ticks after the pop of the discarded frame's last word (``M_IDLE``, ``M_RELEASE``, ``M_DEADLINE``), and no sooner than 10 ticks after the drop or cut event, because the event gap holds ``M_IDLE`` for 6 ticks. A scheduled frame behind it leaves on time when the MAC reaches it by ``release - 10`` and the wire rule holds.

The discard pops one word a tick but never ahead of the words' arrival. With w words to discard, the last of them at the head of the FIFO from tick a on, and the first pop in tick p, the last pop is in tick max(p + w - 1, a):

.. list-table::
   :header-rows: 1

   * - Discard
     - First pop
     - Last pop
     - Next start decision, at least
   * - frame dropped in tick d
     - d + 1
     - max(d + w, a)
     - d + 10
   * - rest of a cut frame whose stomped FCS ends at the pins in tick x
     - x - 2
     - max(x - 3 + w, a)
     - x + 4

So a scheduled frame behind a dropped frame leaves on time when its release is at least max(d + w, a) + 14, and behind a cut frame when it is at least max(x - 3 + w, a) + 14, as well as after the wire rule. For a frame of L bytes without the FCS, w counts ``TF_DEADLINE`` and the ceil(L / 4) data words, or floor(L / 4) + 1 data words when the frame ends with ``TF_LAST_ERR``. A cut at data byte k leaves the words after the one that holds byte k, and that word as well unless byte k is its last, because the MAC pops a word with its last byte.

The tick a cannot be seen at the pins. It comes after the frame's last byte at the receive pins, because the receive MAC holds back the FCS. It comes no later than the tick at which the last word's first byte would be issued if the frame were sent whole, ``release + 4 W - 6`` for W data words, because a scheduled frame never runs the FIFO empty (Budgets, Scheduled latency). A frame dropped on its own start tick, or two ticks after it in ``M_HOLD``, is therefore gone in time for the next frame of its ingress port, whose release is at least n + 18 ticks later for a frame of n bytes. The bound matters for a frame of another ingress port, and when the MAC reaches a frame after its start tick, because the frame before it was still on the wire. The frame is then usually all in the FIFO, so d + w decides.

That happened in the full-length ``rx_clock_stop`` scenario, which we traced with prints in the MAC that were not kept. A store-and-forward frame held port 4's wire until its FCS ended in tick 17542. The MAC reached frame 109 (scheduled, port 3 to port 4, release 17395) only then and dropped it as late in tick 17546. Frame 110 followed it from the same ingress port with its release in tick 17615, so its start tick was 17605. At one word every second tick the discard of the 50 words of frame 109 ended in tick 17644, and frame 110 was dropped as late as well, where the reference model forwards it:

.. code-block:: text

   ERROR frame 110 after-ct port 3 SFD 140.933 us tick 17490 len 200 class 3: port 4: missing (whole) (model: forward, phase 15896)
   RESULT rx_clock_stop FAIL

At one word a tick the discard ends in tick 17596, frame 110 starts on tick 17605 and the scenario passes. The margin is 5 ticks (d + w + 14 = 17610 against the release in tick 17615).

Frame 108 (release 17175) came between the stopped frame and frame 109, while port 3 was still rejoining after its clock stop. Port 4's fabric counter shows 4 scheduled starts for the five frames 107 to 111, so frame 108 never reached port 4. The pins cannot show this, so the checker accepts both fates of frame 110, whose start decision falls between 17600 (frame 108 lost) and 17654 (frame 108 dropped ahead of frame 109).

Two ways of speeding up the discard were weighed:

- A fetch while the RAM output register is being emptied, allowed by a registered drain input. It costs one flip-flop and one more input to the fetch term, and the fetch still depends on registers alone, so the ``clk_tx`` path that the read side was rebuilt for stays short. The pop in ``M_DROP`` becomes a constant, which also takes the ``TF_FLAGS`` compare off the pop.
- A skip of the whole frame by the frame-end count (``ends_pending``, ``ends_pop``). The count says that a last word is in the FIFO, not where it is, and it is exact only while ``rd_plenty`` is low. A skip would need the read pointer to jump past the frame's last word, so the writer would have to pass the address of every frame end across the crossing, which is a second small dual-clock FIFO. A cut-through frame that is dropped is often not fully written yet, so the jump would wait for its end anyway.

We built the first. The unit case "frame dropped late discarded at a word a tick" places a 1,000-byte store-and-forward frame on the wire over the release of a 400-byte scheduled frame (101 words left when it is dropped) and releases a minimum scheduled frame 140 ticks after the wire is free. It fails on the two-tick discard and passes now. Moving that release in a copy of the testbench shows the limit. The frame leaves at 96 ticks after the wire is free and is dropped at 95, where the two-tick discard needed 198 ticks and failed at 197. The difference of 102 ticks is the 101 words with one tick of rounding.

The top-level scenario ``discard_sweep`` checks the same limit through the whole switch. A 1,500-byte store-and-forward frame holds port 2 over the release of a 200-byte scheduled frame (50 words), which is dropped as late, and a 64-byte scheduled frame from another ingress port follows with its release swept across d + w + 14. In the full run every release from 12 ticks to 1 tick before the limit was dropped as late and every one from the limit to 19 ticks after it left, 25 rounds in all.

Gates
~~~~~

``gate_tx`` comes from the port's gate engine and is registered ``GATE_PIPE_TICKS`` (2) times before the MAC sees it, so the engine works 12 ticks ahead and the MAC gets the gate 10 ticks ahead. The release gate test reads the class 3 gate in tick ``release - 10``, and the cut test reads the gate 7 ticks late (the MAC's lead less its three pipeline ticks). Both are exact because the gate at the MAC gives the state of tick ``ticks_tx + 10``. With a smaller lead at the MAC the release gate test is made early, and a frame released in the first ticks after its gate opens is dropped. A run of the unit test with the MAC given a lead of 6 failed three of its cases on gate decisions, so the registers in front of the MAC are paid for in the time unit's official lag and not in the MAC's lead.

Only the gate of the frame's class enters the delay line, and its last stage is registered together with the deadline compare into the cut decision. The class is fixed at ``TF_FLAGS``, at least ten ticks before the first byte is checked, so by then the line holds only the gates of that class.

Local time
~~~~~~~~~~

``ticks_tx`` comes from the time base at the top of the die. The MAC's time compares use a copy of it built in the port (``tick_copy``): the count passes ``TICKS_PIPE_TICKS`` (2) registers and a third, so the copy is the count of three ticks before. The MAC adds the 3 to the constants of its compares (see Transmit MAC), which replaces the adder of each port. Because the time base's count is cleared by ``arst`` alone and then advances by exactly one every tick, the copy plus 3 equals ``ticks_tx`` in every tick (``doc/units/time.rst``, Local time at the ports). The copy has no state of its own, so a wrong value can last at most three ticks. The stages are reset by ``arst`` through the port's own synchronizer to the counts they hold in the first tick after the reset, so the copy is exact from the first tick. ``rst_tx`` does not touch it, and steps and sets of the PTP clock do not move the count.

The copy costs 96 flip-flops per port and no logic, and the gate registers 8 more flip-flops.

The eight ports' copies have equal inputs, and their registers are kept so that synthesis does not merge them into one line that reaches every port. In the synthesized switch every port has its own 64 line flip-flops. A simulation assertion compares the copy plus 3 with ``ticks_reference`` in every tick after ``arst``, or from three ticks after ``arst`` when the reference did not sit at zero through it. The unit testbench starts its count at 0xFFFFE000 to reach the wrap early, so its check starts three ticks late. Its ``rst_tx`` case also compares the copy with the count in every tick of the reset, and its ``arst`` case clears the testbench's count with the reset, as the time base's is cleared, so the copy is checked from the first tick after it. The planted fault F021 (the count written into the second stage) stops the unit test on this assertion, and F024 (wrong reset values of the stages) fails its ``arst`` case. F022 and F023 on the same lines are equivalent in simulation, with the reasons in ``faults/table.csv``.

Output stage and resets
-----------------------

The output stage holds ``tx_data``, ``tx_en``, the CRC register and the gap counter, and is reset by ``arst`` only. ``tx_data`` and the CRC register have no reset. ``tx_data`` is cleared in every idle cycle, which ``arst`` forces, and the CRC register is preset before every SFD. It follows the MAC's symbols, and if the symbols stop in the middle of a frame after the SFD, it sends the rest of the FCS by itself, every byte inverted. This is what happens when ``rst_tx`` resets the MAC, or when a FIFO reset removes the frame's words. A frame whose preamble is cut before its SFD simply ends, because no receiver takes it for a frame. The gap counter runs through a reset, so the next frame keeps its 12 idle ticks.

``wire_busy`` (a frame or its gap on the wire) goes to the MAC's start decision. It is a register loaded one tick ahead with the value that ``state != O_OFF || ifg > 1`` takes in the next tick, because the combinational form put the output stage at the head of the longest ``clk_tx`` path. Leaving the preamble or the FCS always loads the gap, so only an idle wire can turn free. The register is therefore loaded low only in ``O_OFF``, when no preamble symbol arrives and the gap counter is at most 2. A simulation assertion compares it with the combinational form in every tick.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect here
   * - ``arst``
     - everything, output stage included
   * - ``rst_tx``
     - MAC reset, the tick copy runs on. The transmit FIFO is flushed as a unit. The frame on the wire ends with a stomped FCS from the output stage. ``lane_ready`` is low until the write side of the FIFO is out of reset, which is two core cycles after ``rst_tx`` ends. The fabric waits for this port during that time
   * - ``rst_core``
     - lane, converter and counters reset, ``lane_ready`` low during the reset and for two more core cycles. The transmit FIFO is flushed as a unit, the MAC drops its frame and the output stage stomps it if it was on the wire

While the write side of the FIFO is in reset, the lane pops every word that reaches it and writes nothing, so the words that the fabric issued before it saw ``lane_ready`` fall are dropped with their frames. After the reset the converter drops words until the next ``XK_HDR0``, and the MAC starts a frame only on ``TF_FLAGS``. The only frame that reaches the wire in part is the one on the wire at the reset, and it ends stomped. Every frame that the fabric starts on a ``lane_ready`` sampled after the reset has ended is sent whole, whatever the phase of the offer against the two clocks.

Earlier, ``lane_ready`` stayed high through ``rst_tx``. The write side is released two core cycles after ``rst_tx`` ends, so a frame whose ``XK_HDR0`` was offered in the first cycle after ``rst_tx`` could reach the converter while the write side was still in reset. It was dropped together with the rest of the frame, and the next frame went out in its place. Whether this happened depended on the phase of the offer against the two clocks.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Measured in the smoke testbench
   * - ``XK_HDR0`` at ``xin`` to the MAC waiting for the release
     - 13 to 16 ticks
   * - ``XK_HDR0`` at ``xin`` to the first preamble byte at the pins, store and forward, wire free
     - 22 to 23 ticks
   * - First preamble symbol to the SFD at the pins
     - 10 ticks

The figures are for header and data words offered back to back. They were measured before the transmit FIFO lost its spare register and were not measured again. With the three header words in the FIFO, the MAC's schedule is the same tick for tick. When the header is still arriving, the writes of one word per core cycle set the pace, and ``TF_DEADLINE`` is at the head by the first tick of ``M_WAIT``. The pop of ``XK_HDR1`` after the header costs the store-and-forward start one core cycle (21 ticks before), while ``TF_DEADLINE`` is written in the same cycle as before, so the scheduled figure is unchanged. A scheduled frame's ``XK_HDR0`` must therefore reach the lane at least 26 ticks (208 ns) before its release when the transmit FIFO is empty. The scheduled latency budget allows 120 ns for this stage, so the port takes about 90 ns of that budget's margin. In the grant-to-wire bound, the port's share is 23 ticks, inside the 72 ticks of ``G2W_TICKS`` together with the reader start and the slots lost to the other readers.

Counters
--------

Events are counted in ``clk_tx`` and cross with ``pulse_sync``. The MAC leaves at least eight ticks between two events of the same kind, which keeps pulses at least three core cycles apart. The counters are cleared by ``rst_core`` only. After ``rst_core`` ends, events are dropped for 12 core cycles plus 2 for every read served in that time, while the bank clears every counter.

.. list-table::
   :header-rows: 1

   * - Address (u=3)
     - Counter
     - Event
   * - 0x00
     - frames sent
     - every frame whose SFD went out, stomped ones included
   * - 0x01
     - frames stomped
     - a frame that ended with any FCS byte inverted
   * - 0x02
     - scheduled dropped, gate closed
     - ``gate_tx[3]`` closed at the release
   * - 0x03
     - scheduled dropped, late
     - start tick passed, or the wire still busy two ticks after it
   * - 0x04
     - cut at the deadline
     - a scheduled frame cut by its deadline
   * - 0x05
     - cut at a gate close
     - any frame cut by its gate

The counters are kept by ``port_counters`` as 16-bit halves in distributed RAM, as in the receive port, with a round of 12 slots and 3-bit pre-counters. Two events of one kind are at least eight ticks apart, which is at least four core cycles after the crossing, so a pre-counter holds at most 6 events in the 24 cycles between two flushes. The round leaves entry 15 of the RAM unused. It keeps its initial zero and is read in place of the counters during the first round, which needs no masking of the sum. A counter read is acknowledged 4 or 5 cycles after ``reg_req``. The slave decodes the whole local address, so only 0x0000 to 0x0005 return a counter. Every other address reads 0 and writes are ignored, both acknowledged after one cycle.

Results
-------

Area is from Yosys ``read_slang`` and ``synth_ecp5 -nowidelut`` on the unit alone, with ``GATE_LEAD_TICKS = 10`` as ``switch_core`` builds the port. The cost counts the logic cells that the packer blocks: LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. Fmax is from ``make build/ooc/tx_port/done`` (nextpnr-ecp5, out of context, grade 8, ``--placer static``, constraints of ``flow/ooc/tx_port.lpf``, ``clk_tx`` 167 MHz and ``clk_core`` 104 MHz) on seeds 1 to 3. Before is commit ca6af75 and after is commit e9916ae, both run again with the same tools. The earlier figures of this note (993, 171.7 and 123.6 MHz) came from an older run.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ca6af75)
     - After (e9916ae)
   * - LUT4, CCU2C, DPR16X4
     - 656, 54, 38
     - 613, 43, 38
   * - Cost
     - 992
     - 927
   * - TRELLIS_FF
     - 509
     - 447
   * - DP16KD
     - 1
     - 1
   * - ``clk_tx``, seeds 1 to 3
     - 172.74, 167.67, 159.97 MHz
     - 183.59, 180.34, 182.55 MHz
   * - ``clk_core``, seeds 1 to 3
     - 113.91, 117.98, 118.91 MHz
     - 120.21, 120.02, 119.73 MHz
   * - ``make lint``
     - no finding
     - no finding
   * - ``tests/unit/tx_port/run.sh``
     - 15 of 15
     - 15 of 15

The parts, each synthesized with its hierarchy kept, which counts a little more than the flat run:

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - egress lane (``tx_lane``)
     - 404
     - 403
   * - transmit MAC (``tx_mac``)
     - 218
     - 198
   * - transmit counters (``port_counters``, six)
     - 125
     - 120
   * - transmit FIFO (``bram_fifo``)
     - 121
     - 82
   * - output stage (``tx_out``)
     - 110
     - 108
   * - frame-end crossing and glue (``tx_port``)
     - 37
     - 14

The changes:

- The FIFO's read side has two registers instead of three (see Transmit FIFO). The spare register and the select in front of the head (36 flip-flops and 36 LUT4) are gone. The fetch no longer depends on the MAC's pop. The head loads whenever it is free, word or not, so the pop reaches the head's enables through one LUT.
- The frame-end count crosses in 3 bits instead of 7, with ripple counters instead of carry chains.
- The gate delay line holds the frame's own class only (18 flip-flops fewer).
- The padding tests are built from the bits of ``data_count``, which removes a carry chain whose carry-out fed logic.
- The counter bank registers the chosen slot and its pre-counter, so the counter reads take one cycle more (see Counters).

Four changes are for timing. The first runs with the new read side reached only 156.5 and 157.5 MHz on ``clk_tx`` (seeds 1 and 2). The paths ran from ``wire_busy`` through the start decision into the enables of the 32 ``target`` flip-flops, and from the write pointer's Gray decode, a chain of nine XORs, into ``wr_bin_at_rd``. The decode now starts every third bit from a kept net, three LUT levels deep, ``wire_busy`` is registered ahead (see Output stage and resets), and the deadline is loaded on the first preamble tick instead of on the start decision. After that, seed 2 reached 167.79 MHz on a path from the MAC's sequencer through the pop and the head's valid logic into the RAM output register's enable, which the head's free load shortened. A flag for the first preamble tick, in place of the ``pre_count`` test in the pop, was tried as well and lost 10 to 20 MHz on three seeds, so it was not kept. The ``clk_core`` path runs from the converter's step through the input FIFO count, as at ca6af75.

The lane's input FIFO is still the largest part. Its 32 entries of 68 bits need 34 DPR16X4 (cost 204), and the read side needs a four-way choice for every one of the 32 data bits (bank and half), which is two LUT4 and a PFUMX a bit (see Egress lane). The specification fixes its 32 words (Fabric, lane flow control). The CRC-32 byte step of the output stage takes about 50 LUT4.

Discard rate
~~~~~~~~~~~~

The drain input was measured against its parent commit with the same tools and flow as above, seeds 1 to 3. Before is commit 88f1ed7 and after is commit 7493021.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (88f1ed7)
     - After (7493021)
   * - LUT4, CCU2C, DPR16X4
     - 608, 43, 38
     - 611, 43, 38
   * - Cost
     - 922
     - 925
   * - TRELLIS_FF
     - 448
     - 449
   * - ``clk_tx``, seeds 1 to 3
     - 183.59, 180.34, 182.55 MHz
     - 190.99, 181.36, 191.98 MHz
   * - ``clk_core``, seeds 1 to 3
     - 120.21, 120.02, 119.73 MHz
     - 126.61, 119.19, 109.25 MHz
   * - ``tests/unit/tx_port/run.sh``
     - 15 of 16 (the discard case fails)
     - 16 of 16
   * - full-length scenarios (``tests/cases/full.list``)
     - 17 of 18 (``rx_clock_stop`` fails)
     - 18 of 18

The ``clk_core`` logic did not change, so its spread (109.25 MHz on seed 3) is placement. Its worst path runs from the converter's step into the input FIFO count on every run. On ``clk_tx`` the worst path of seeds 1 and 2 now runs from the write pointer's synchronizer through the Gray decode into the reader's level, and that of seed 3 from the block RAM output into the head. Before, seeds 2 and 3 ended at the enable of ``ram_valid``, from the MAC's state through the pop, and seed 1 ran from the registered time compare into the sequencer. The full-length runs after the change used commit 7493021 together with the receive MAC change of 46f70ed.

Start wait
~~~~~~~~~~

The start wait was measured against its parent with the flow above, seeds 1 to 5. Before is commit cf42b92 and after is commit e19cba3.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (cf42b92)
     - After (e19cba3)
   * - LUT4, CCU2C, DPR16X4
     - 836, 75, 38
     - 873, 75, 38
   * - Cost
     - 1,214
     - 1,251
   * - TRELLIS_FF
     - 717
     - 720
   * - ``clk_tx``, seeds 1 to 5
     - 174.70, 189.25, 187.09, 184.71, 178.99 MHz
     - 184.95, 177.56, 186.50, 176.74, 184.81 MHz
   * - ``clk_core``, seeds 1 to 5
     - 107.50, 108.44, 115.13, 104.31, 109.52 MHz
     - 103.06, 110.39, 106.60, 108.28, 103.81 MHz
   * - ``tests/unit/tx_port/run.sh``
     - 19 of 20 (the start wait case fails)
     - 20 of 20

Every seed meets 166.7 MHz on ``clk_tx`` before and after, and the lowest seed is 2 MHz higher after. The worst ``clk_tx`` path of seeds 1, 2 and 5 runs from the registered time compare into the sequencer, that of seed 3 into the CRC register and that of seed 4 from the MAC's state through the pop into the enable of ``ram_valid``. The ``clk_core`` logic did not change. Its worst path runs from the converter's step into the transmit FIFO word on every seed, with 7.33 ns of routing on seed 1, and seeds 1 and 5 fall below 104.2 MHz by placement.

Two smaller forms of the wait were timed and not kept. With ``M_HOLD`` and the deadline counter's compare taken from ``deadline_next`` a tick earlier, the port has 844 LUT4 and reached 163.21 and 162.18 MHz on ``clk_tx`` on seeds 1 and 5. Waiting in ``M_WAIT`` itself as well, with the drop and start branches shared, it has 849 LUT4 and reached 165.07 and 168.83 MHz on seeds 1 and 3.

Not built
---------

- Egress timestamps. ``tsreq`` is not written and not acted on.

Limits
------

- The gate tests are exact only with a 10-tick look-ahead at the MAC, 12 ticks on ``gate_tx`` at the port (see Gates).
- The scheduled header must reach the lane 26 ticks ahead of the release, above the 120 ns line of the latency budget.
- A frame ending with ``err`` can be up to three bytes shorter than it was received (see Cuts and stomped ends).
- An underrun is stomped and counted only as a stomped frame.
- ``PIN_TICKS`` assumes the ODDRX1F timing of the behavioural model and has not been checked against the chip top's pin timing.
- The cost is 1,059 logic cells as port 0 and 1,019 as port 2 against a budget of 950 (see Area). The lane's input FIFO alone takes 204 in LUT RAM and 64 LUT4 for its read, and the counters and the transmit FIFO, whose modules the receive port uses as well, take about 230.
- The tick at which the last word of a dropped or cut frame that is still arriving reaches the head of the FIFO is bounded only by its arrival at the receive pins and by the release schedule, about 115 ticks apart. The testbench accepts either fate of a scheduled frame whose start decision falls between the two. The upper bound also assumes that the frame reached the egress lane within its budget, which an earlier cut-through frame to the same port, still arriving, can prevent.
- The start wait covers a run of back-to-back frames of one ingress port from a receive clock 100 ppm fast for up to 10,000 ticks (budgets note, Latency variation). The fabric books a scheduled frame's end from its release, so a store-and-forward frame behind a frame that waited can start up to two ticks after its booking. The 8 ticks of the guard band before a close cover this, and no test brings the two together.
- The 3-bit pre-counters rely on the MAC's spacing of events of one kind. An assertion in ``port_counters`` checks it in simulation, but no testbench case brings events of one kind to the closest spacing.

Area
~~~~

The port was cut down for area against commit 243a913 without a change at its ports in any cycle. The cost here counts LUT4 + 2 x CCU2C + 4 per carry chain + 6 x TRELLIS_DPR16X4, the logic cells that the packer blocks, and comes from ``make $(BUILD)/ooc/tx_port/done`` (flat synthesis as ``flow/synth.tcl`` runs it, then nextpnr-ecp5 out of context, grade 8, ``--placer static``, ``clk_core`` at 104.2 MHz and ``clk_tx`` at 166.7 MHz). The synthesis is the same on every seed. Seeds 3 and 4 before are the figures of e19cba3 under Start wait, whose port is the same RTL, and seeds 1 and 2 were run again with the same result.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (243a913)
     - After (269951b)
   * - LUT4, CCU2C, carry chains, DPR16X4
     - 873, 75, 8, 38
     - 775, 40, 5, 38
   * - Cost
     - 1,283
     - 1,103
   * - TRELLIS_FF
     - 720
     - 671
   * - DP16KD
     - 1
     - 1
   * - ``clk_core``, seeds 1 to 4
     - 103.06, 110.39, 106.60, 108.28 MHz
     - 114.53, 111.91, 112.46, 109.23 MHz
   * - ``clk_tx``, seeds 1 to 4
     - 184.95, 177.56, 186.50, 176.74 MHz
     - 178.73, 188.61, 188.96, 178.73 MHz
   * - ``tests/unit/tx_port/run.sh``
     - 20 of 20
     - 20 of 20
   * - short top-level list (``tests/cases/ci.list``)
     -
     - 24 of 25, ``mc_loaded_three`` the listed miss
   * - ``line_rate``, ``g2w_latency``, ``g2w_close``, ``rtag_guard``, ``cb_path_loss``, ``ppm_fast_sched``, ``sched_phase``, full length
     -
     - 7 of 7

The changes:

- The tick copy has no adder. Its third register holds the count of three ticks before, and the MAC adds the 3 to the constants of its compares (-16 CCU2C).
- The lane writes ``TF_DEADLINE`` as received and the MAC moves the deadline of a tagged frame by 6 ticks in its cut test, so the lane's deadline register and adder are gone (-16 CCU2C, -32 flip-flops). The cut test of the next tick is a table of the tag flags, the wait and the low bits of the difference, and it is registered as the cut test of the following tick.
- The header steps of the converter are 0, 2 and 3, so ``TF_RELEASE`` and ``TF_DEADLINE`` come from the same half-word choice as the data. The word's data is chosen by state alone, and bits that the MAC never reads are left as the half word gives them.
- The R-tag sequence number waits in the carry register from the header on (-16 flip-flops).
- The input FIFO's count is a ripple counter, and the converter's state is binary.

The parts, synthesized with their hierarchy kept:

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - egress lane (``tx_lane``)
     - 678 (428 LUT4, 19 CCU2C)
     - 522 (318 LUT4)
   * - transmit MAC (``tx_mac``)
     - 234 (198 LUT4, 16 CCU2C)
     - 238 (202 LUT4, 16 CCU2C)
   * - tick copy (``tick_copy``)
     - 37 (16 CCU2C)
     - 0
   * - output stage (``tx_out``)
     - 111
     - 111
   * - frame-end crossing and glue (``tx_port``)
     - 14
     - 14

A lockstep testbench ran the port of 243a913 beside this one on random traffic (frames with both R-tag roles, malformed headers, ``err`` ends, random releases, deadlines and gates, register reads and resets of every domain) and compared every output in every cycle of both clocks. It found no difference in 2,000,000 ``clk_tx`` cycles on each of three seeds with port 0, and in 400,000 on each of three seeds with port 2 (``runs/2026-12-24-area-tx-port.md``).

The worst ``clk_core`` path still runs from the converter's state through the input FIFO's read address into the transmit FIFO word, now with 6.36 ns of routing on seed 1 against 7.33 ns.

That reduction was 14%. A second pass against 94baccb, whose transmit port is the RTL of e0dde41, again changed nothing at the ports in any cycle:

- The half-word choice of the lane and the byte choice of the MAC end in the slices' PFUMX (see Egress lane and Transmit MAC). The symbol byte is loaded in every tick.
- The MACs of ports 1 to 3 and 5 to 7 have no late class 3 close.
- ``tx_data`` is cleared by the idle condition alone, and the preamble byte and the SFD are one constant whose bit 7 comes from the symbol kind.
- The read address of the input FIFO is chosen by ``peek_q``, a register loaded with the next cycle's ``peek``, which takes a LUT level off the longest ``clk_core`` path. An assertion compares the two in every cycle.

The figures come from flat synthesis with ``flow/synth.tcl`` and from ``make $(BUILD)/ooc/tx_port/done`` as above. The out-of-context unit is built as port 0, which inserts the tag, and port 2 was synthesized through a wrapper that sets ``PORT``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (e0dde41)
     - After (88e728d)
   * - LUT4, CCU2C, carry chains, DPR16X4, port 0
     - 797, 25, 2, 38
     - 773, 25, 2, 38
   * - Logic cells, port 0 and port 2
     - 1,083 and 1,060
     - 1,059 and 1,019
   * - TRELLIS_COMB after packing, port 0
     - 1,085
     - 1,061
   * - TRELLIS_FF, port 0 and port 2
     - 671 and 670
     - 672 and 658
   * - ``clk_core``, seeds 1 to 4 (104.2 MHz)
     - 111.91, 113.16, 120.95, 125.77 MHz
     - 107.20, 117.80, 115.04, 115.70 MHz
   * - ``clk_tx``, seeds 1 to 4 (166.7 MHz)
     - 170.07, 163.13, 168.92, 189.97 MHz
     - 166.22, 163.69, 171.26, 165.92 MHz
   * - ``tests/unit/tx_port/run.sh``
     - 21 of 21
     - 21 of 21

The parts, each synthesized alone:

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - egress lane, port 2 (port 0)
     - 495 (524)
     - 470 (495)
   * - transmit MAC, port 2 (port 0)
     - 237 (237)
     - 230 (227)
   * - output stage
     - 111
     - 99
   * - the three, averaged over the eight ports
     - 850
     - 805

The worst ``clk_tx`` path of every run, before and after, lies in the transmit FIFO's reader, from ``ram_valid`` or ``rd_bin`` through the 10-bit difference of the pointers, which the flow maps to LUT4s, into ``room_at_rd`` or ``rd_plenty``. Its result moves with the placement alone. Over netlists that differ only outside this path we measured 150.22 to 171.26 MHz, so a single seed does not show whether a change helped it. With the difference kept on carry logic, as the flow keeps the adders of ``rtl/time/``, the port of 88e728d reached 177.65 to 182.68 MHz on seeds 1, 2 and 4 (``runs/2026-12-25-area-tx-lane.md``).

What is left is mostly fixed by the specification:

- The input FIFO takes 204 cells in LUT RAM, since it holds 32 words and an entry needs at least 66 bits (see Egress lane).
- The R-tag removal takes 88 LUT4 and 28 flip-flops of every lane, measured by synthesizing a lane with ``remove_now`` tied low. Every lane needs it, because a frame of role 2 can leave on any port.
- The CRC byte step takes about 50 LUT4 and the MAC's 32-bit time difference 16 CCU2C.
- ABC gives results about 10 LUT4 apart for equivalent netlists (the output stage alone: 99 and 109 LUT4 for two spellings of the same constant), so smaller changes were not pursued.

The counters, the transmit FIFO and the event crossings, which the receive port uses as well, take about 230 and were not changed.
