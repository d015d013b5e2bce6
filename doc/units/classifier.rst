Classifier
==========

The classifier sits between a port's receive FIFO and its ingress buffer in ``clk_core``. It passes the lane words on unchanged, two cycles later, and produces one ``cls_t`` per frame from the frame's header, its timestamp record and the port's stream table. There is one instance per port (``rtl/classify/classifier.sv``), with its stream table parameters in one 512x36 block RAM (``rtl/classify/stream_ram.sv``), its keys in distributed RAM (``rtl/classify/stream_keys.sv``) and its counters in a second block RAM.

Design
------

Every lane word is registered once on entry and once more on the way out, so ``out_lane`` is the input delayed by exactly two cycles. Words that arrive outside a frame, for example after a core reset in mid-frame, are not passed on.

The parser counts the words of the frame and looks for type fields at word 6, then two words on after an 802.1Q tag (0x8100) and three words on after an R-tag (0xF1C1). The first type field that is neither ends the header and is the EtherType. The lookup key is (PCP, VID) from word 7 of a tagged frame, or (0, ``DEFAULT_VID``) when word 6 is not 0x8100.

The key is registered from the lane input together with the key word, and in the next cycle the key store gives a match bit for each of the 64 entries (see Stream table). The lowest matching entry is resolved in two halves: inside each group of four entries (one distributed RAM word) in the compare cycle, and across the 16 groups in the first read cycle, where it becomes the block RAM address. The lookup then reads six words of that entry, one per cycle, and registers each once before it is used:

.. list-table::
   :header-rows: 1

   * - Read cycle
     - Row
     - Used in
   * - 0
     - close of the record's bank
     - ``phase < close`` and the deadline, cycle 2
   * - 1
     - open of the record's bank
     - ``phase >= open``, cycle 3
   * - 2
     - key and action
     - decision for classes 0 and 3, cycle 4
   * - 3
     - maximum length
     - length check at the eof word, from cycle 6
   * - 4
     - BAG
     - ``ticks - BAG``, cycle 6
   * - 5
     - last accepted timestamp
     - rate check, cycle 7, decision for classes 1 and 2 in cycle 8

One subtractor forms ``edge + ~phase`` for both window words, so each stage of the window check is one carry chain between registers. Its carry out is ``phase < edge``. At the close its sum, ``close - phase - 1``, is registered, and in the next cycle the deadline is formed as ``release + (sum >> 3)``, plus one when the low three bits of the sum are all ones. This equals ``release + floor((close - phase) / 8)`` modulo 2^32 whenever ``phase < close`` (``release = ticks + ct_delay``, registered after the record is paired).

The decision itself starts from registers only. It fires when the header is complete and the lookup has reached cycle 4 (cycle 8 for classes 1 and 2), or at once when the port is disabled. A frame whose eof word arrives first is decided in its eof cycle. The result registers follow the decision inputs until the frame is decided and then hold, so ``cls_valid`` never comes after the frame's eof word on ``out_lane``.

Result and drop reasons
-----------------------

A hit gives the stream's class, mask, 802.1CB role and trap bit. A miss is class 0 to ``DEFAULT_MASK``. A trap bit adds the host (mask bit 8). A gPTP frame (EtherType 0x88F7) while ``PORT_CTRL`` bit 1 is set goes to the host only, as class 0 with ``trap`` set, and is not policed, because a time-aware relay never forwards it. With bit 1 clear it is looked up like any other frame.

The first reason that applies is given:

.. list-table::
   :header-rows: 1

   * - Order
     - Reason
     - Condition
   * - 1
     - ``DROP_DISABLED``
     - ``PORT_CTRL`` bit 0 clear, or the key store is still being reloaded after a core reset
   * - 2
     - ``DROP_RX``
     - the frame ended before its decision, or its eof word is on the lane input in the decision cycle (the cycle before ``cls_valid``) with runt, oversize or RX_ER. An eof that arrives with ``cls_valid`` or later is left to the buffer, which drops a frame with a bad status
   * - 3
     - ``DROP_NO_TS``
     - no record paired
   * - 4
     - ``DROP_NO_ROUTE``
     - empty mask after the trap bits
   * - 5
     - ``DROP_NO_SCHED``
     - class 3 and ``sched_on`` clear in the record
   * - 6
     - ``DROP_WINDOW``
     - class 3 and not ``open <= phase < close`` for the record's bank
   * - 7
     - ``DROP_RATE``
     - class 1 or 2 and less than the BAG since the stream's last accepted frame

``release_tick`` and ``deadline`` are filled for every decided frame and mean something only for class 3. A frame that ends before its decision reports no hit.

``out_drop`` marks the eof word of a frame of a hit stream in classes 1 to 3 that was not dropped and whose length with FCS (lane bytes plus 4) is over ``MAX_LEN``. It is counted as ``DROP_LENGTH``. The maximum length is known from lookup cycle 6, so a frame that ends earlier (at most about 30 bytes, a runt) is not checked.

Latency
-------

With its record at the head of the timestamp FIFO in time and words arriving back to back, ``cls_valid`` is asserted this many cycles after the cycle in which the last header word is on the lane input:

.. list-table::
   :header-rows: 1

   * - Frame
     - Last header word
     - Classes 0 and 3
     - Classes 1 and 2
   * - 802.1Q tag
     - 8 (bytes 16, 17)
     - 8 (102.4 ns)
     - 12
   * - untagged
     - 6
     - 9
     - 13
   * - 802.1Q tag and R-tag
     - 11 (bytes 22, 23)
     - 5
     - 9

In general, with K the cycle of the key word and H that of the last header word, the result comes at the later of K + 9 and H + 3 for classes 0 and 3, and of K + 13 and H + 3 for classes 1 and 2. A record that reaches the FIFO head after K + 1 delays both by the difference. Against the 14 cycles (180 ns) that the budget gives the classifier, a tagged scheduled frame takes 8. The two cycles after the key word beyond the first seven give the key match its block RAM reads.

A key that meets the key store between the two writes of a host key write (see Stream table) is compared again in the next cycle, and that frame's result comes one cycle later. This happens at most once per host key write.

Timestamp pairing
-----------------

From the cycle after the sof word, the classifier looks at the timestamp FIFO head every cycle. A record whose tag is 1 to 7 behind the frame's tag is popped and discarded, a matching record is popped and kept, and a record 8 to 15 ahead means the frame's own record was lost, so the frame gets ``DROP_NO_TS`` and the record stays for its frame.

The wait is bounded: a record must be at the FIFO head no later than 18 cycles (230 ns) after the cycle in which the sof word is on the lane input. The first lane word leaves the receive MAC at least 12 bytes (96 ns) after the SFD, so a record has at least 326 ns from the SFD, against the few hundred ns that the time base needs. With the record at that bound, a minimum-size frame of class 1 or 2 arriving back to back is still decided three cycles before its eof word. A record that arrives later is discarded at the next frame.

Stream table
------------

The block RAM holds eight 36-bit rows per entry at address ``entry * 8 + row``:

.. list-table::
   :header-rows: 1

   * - Row
     - Bits
     - Contents
   * - 0
     - 15:0, 31:18
     - key, action (31 trap, 30:29 role, 28:27 class, 26:18 mask)
   * - 1
     - 10:0
     - ``MAX_LEN``
   * - 2
     - 23:0
     - ``BAG``
   * - 3
     - 31:0
     - last accepted timestamp (classes 1 and 2, written by the policer)
   * - 4, 5
     - 31:0
     - ``WIN_OPEN``, ``WIN_CLOSE`` of bank 0
   * - 6, 7
     - 31:0
     - ``WIN_OPEN``, ``WIN_CLOSE`` of bank 1

Key and action share row 0 and are written through separate 9-bit byte lanes. The block RAM is never reset, so the stream configuration survives a core reset, and it powers up with every key invalid. Host reads of every field come from the block RAM.

Key store
~~~~~~~~~

The compare needs all 64 keys at once, so the key store keeps them a second time in a form that a single distributed RAM read can match. The 15-bit key ``{PCP, VID}`` is cut into four chunks: VID bits 3:0, 7:4 and 11:8, and the PCP. Each chunk has a 16 x 64 bitmap addressed by the chunk value, in which bit e is set when entry e is valid and has that chunk value. The compare reads the four bitmaps at the four chunks of the frame's key and ANDs them, so entry e matches exactly when all four chunks agree. Each bitmap is made of 16 memories of 16 x 4 bits, one per group of four entries, so that one write changes only the group of its entry.

A copy of the keys, four to a row of 16 x 64 bits, gives every bitmap write its whole nibble. A write at chunk address a sets bit i of the group's nibble when key i of the group is valid and has chunk value a. This nibble is correct at any address, so no bitmap is ever read back. A load reads its copy row in its own cycle and registers it, and the writes start from those registers:

.. list-table::
   :header-rows: 1

   * - Load
     - Cycle after the load
     - Second cycle after the load
   * - reload (after a reset)
     - copy slot, bitmaps at the new key's chunks
     -
   * - host key write
     - copy slot, bitmaps at the old key's chunks
     - bitmaps at the new key's chunks

Between the two writes of a host key write the entry matches nothing. That cycle is flagged, and a key compared in it is compared again in the next cycle, when the entry matches its new key. A key compared in the cycle of the acknowledge or earlier sees the old key, and one compared later sees the new key, as with a key register that is written in the cycle after the acknowledge. Writing the old address first means that no key made of chunks from both the old and the new key can ever match. Loads are at least two cycles apart, and three after a host key write, because a copy row is read before the previous load has written it.

After every core reset the key store clears its bitmaps and copy in 16 cycles, and the classifier then reloads it from row 0 of each entry, one entry every other cycle. A reset can cut a host key write short between the block RAM and the key store, and the reload makes them agree again. The reload ends 145 cycles after the reset when the host does not access the table meanwhile. Frames whose header completes before it ends are dropped with ``DROP_DISABLED``.

Rate state
~~~~~~~~~~

The rate state is kept per stream as the last accepted timestamp in row 3 and a two-bit age in a 64 x 2 distributed RAM. Every 2^28 - 1 core cycles (3.4 s), counted by a maximal-length LFSR, a sweep steps each age on, one entry a cycle, and a state two steps old counts as none. The sweep yields the RAM to the lookup's read and to the two writers (the policer's accept and a host key write), so an entry is aged at most a few hundred cycles after the epoch starts. That keeps ``ticks - last`` below 2^31 wherever it is compared, and because 3.4 s is far above the largest BAG (2^24 ticks, 134 ms), forgetting a state never passes a frame that the BAG would have dropped. A state accepted while the sweep runs may be stepped at once, and is then still kept for a whole epoch. After a core reset the sweep sets every age to none before the first lookup. A write to the entry's key also clears the state.

Host access
-----------

.. list-table::
   :header-rows: 1

   * - Slave
     - Address bits used
     - Acknowledge
   * - ``st_reg``
     - 8:3 entry, 2:0 field, 11:9 must be 0
     - reads 3 to 9 cycles, writes 2 to 9 cycles
   * - ``port_reg``
     - 7:0
     - next cycle

The lookup owns the block RAM's read port for its six reads and the policer owns the write port for one cycle after accepting a class 1 or 2 frame, so a host access waits for at most both. A host read has priority over the reload. The reload does not read while a host write is requested or waiting, because the block RAM returns an undefined word when one address is read and written in one cycle, and a host write waits one cycle after each reload load to keep the key store loads apart.

Window fields reach the shadow bank (``!core_bank``), for reads and writes. While ``core_swap_pending`` is high a window write is dropped, ``err_shadow_write`` pulses for one cycle, and the write is still acknowledged. The other fields are written as usual.

The counters are 32 bits and cleared by ``rst_core``. Each has a five-bit pre-counter in LUTs and a word in a 16 x 32 block RAM. One counter is flushed per free cycle in turn: its word is read, and in the next cycle its pre-counter is added and the sum written back. A register request takes the block RAM read of its cycle, so a counter read is answered in the next cycle with the word as it stands in the block RAM. Because register requests are at least two cycles apart, every counter is flushed within 22 cycles, which its pre-counter holds, and a read leaves out at most the events of the last 25 cycles. A counter read of the word being written in that cycle would return an undefined word, so that write waits one cycle and the read returns the word before it. Until its first flush after a reset a counter reads as 0:

.. list-table::
   :header-rows: 1

   * - Offset
     - Counter
   * - 0x10
     - frames classified (every ``cls_valid``)
   * - 0x11
     - stream hits
   * - 0x12
     - frames trapped to the host and not dropped
   * - 0x17 + r
     - drops with reason r, 1 to 8 (0x1A counts ``out_drop``)

Timing and resources
--------------------

Out of context on the LFE5U-85F (``make build/ooc/classifier/done``, which runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --out-of-context --placer static`` with ``clk_core`` at 104.2 MHz):

.. list-table::
   :header-rows: 1

   * - Run
     - Fmax
     - Packed logic cells
     - Critical path
   * - grade 8, seed 1, counters in distributed RAM
     - 120.2 MHz
     - 2,262
     - counter flush pointer through the counter RAM and the adder into the RAM write data
   * - grade 8, seed 1, this version
     - 122.5 MHz
     - 1,925
     - registered group hits through the priority encoder into the block RAM read address
   * - grade 8, seed 2, this version
     - 127.8 MHz
     - 1,925
     - the same

Grade 7 has not been run again since the counters moved. On the earlier design it gave 108.2 and 107.2 MHz on seeds 1 and 2.

Every key store write starts from registers. The counter write adds the pre-counter to the block RAM output and writes the sum in the same cycle, one carry chain between the two ports of the counter RAM. The length check is one carry chain from registers, ``MAX_LEN`` against the byte count before the eof word, which is kept 5 ahead so that the word and the FCS need no add of their own.

Synthesized alone (``synth_ecp5 -nowidelut``), the unit uses 1,118 LUT4, 124 CCU2C, 84 TRELLIS_DPR16X4, 848 flip-flops and two DP16KD. Counting two logic cells per CCU2C and six per DPR16X4 (four in RAM mode and the write-port slice), that is 1,870 logic cells, against 2,146 before the rework and a target of 1,300. The target is not met. The key store alone takes 763 (its 80 distributed RAMs 480) and the counters 243. The compare has one cycle after the key register before the first block RAM read, because the latency given under Latency is fixed, and a 36-bit block RAM port cannot deliver the 256 bitmap bits of a 64-entry compare in that cycle. The budget's estimate of 1,200 LUTs per classifier is still exceeded.

Limits
------

- Windows cannot wrap across the cycle start, since the test is ``open <= phase < close`` on unsigned values.
- With duplicate valid keys the lowest entry wins.
- A ``MAX_LEN`` of 0 marks every frame of the stream.
- A frame that arrives without an eof word before the next sof word gets no result.
- Right after a swap, a frame whose SFD came before it is policed against the old bank, which is by then the shadow. A host write that lands in the few cycles between the swap and that frame's lookup can be seen by it. The host normally writes only after it has read the swap as done.
- The 4-bit tag tells older from newer records only while fewer than eight frames separate them, which the four-record timestamp FIFO ensures.
