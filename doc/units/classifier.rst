Classifier
==========

The classifier sits between a port's receive FIFO and its ingress buffer in ``clk_core``. It passes the lane words on unchanged, two cycles later, and produces one ``cls_t`` per frame from the frame's header, its timestamp record and the port's stream table. There is one instance per port (``rtl/classify/classifier.sv``). Its stream table and the match bitmaps of its keys share two 512x32 block RAMs (``rtl/classify/stream_ram.sv``), and the key match is in ``rtl/classify/stream_keys.sv``. Bit 14 of the keys, the rate state ages and the counters are in distributed RAM.

Design
------

Every lane word is registered once on entry and once more on the way out, so ``out_lane`` is the input delayed by exactly two cycles. Words that arrive outside a frame, for example after a core reset in mid-frame, are not passed on.

The parser counts the words of the frame (plus 2, which the length check needs) and looks for type fields at word 6, then two words on after an 802.1Q tag (0x8100) and three words on after an R-tag (0xF1C1). The first type field that is neither ends the header and is the EtherType. The lookup key is (PCP, VID) from word 7 of a tagged frame, or (0, ``DEFAULT_VID``) when word 6 is not 0x8100. A priority-tagged frame (VID 0) is looked up under (PCP, ``DEFAULT_VID``), as 802.1Q classifies it, so an entry keyed with VID 0 is hit only while ``DEFAULT_VID`` is 0.

The key is registered from the lane input together with the key word. In the next cycle both block RAMs read the bitmap rows of entries 0 to 31 at the key's two seven-bit chunks, and in the cycle after that those of entries 32 to 63 (see Key store). Each half is matched as its rows return, and inside each group of four entries the lowest match is registered. One set of eight group registers serves both halves: the upper half is loaded only when the lower half has no hit, and a flag records which half the registers hold. The lowest matching entry across the eight groups is resolved in every read cycle of the lookup and becomes the block RAM address, because the group hits and the record hold until the next frame's sof word ends the lookup. Without any hit it is entry 63, whose rows the lookup still reads. The lookup reads the entry's rows in four cycles and takes each word from the block RAM output in the cycle after its read:

.. list-table::
   :header-rows: 1

   * - Read cycle
     - Block RAM 0
     - Block RAM 1
     - Used in
   * - 0
     - key and action
     -
     - action registered in cycle 1, decision for classes 0 and 3 in cycle 4
   * - 1
     - maximum length
     - close of the record's bank
     - ``phase < close`` and the deadline in cycle 2, ``MAX_LEN`` registered in cycle 2 for the length check at the eof word from cycle 6
   * - 2
     - BAG
     - open of the record's bank
     - ``phase >= open`` and ``ticks - BAG`` in cycle 3
   * - 3
     - last accepted timestamp
     -
     - rate check in cycles 4 and 7, decision for classes 1 and 2 in cycle 8

One subtractor forms ``edge + ~phase`` for both window words, straight from the block RAM output, so each stage of the window check is the block RAM and one carry chain. Its carry out is ``phase < edge``. At the close its sum, ``close - phase - 1``, is shifted right by three and registered as the addend of the time adder, which until then holds ``ct_delay``. The time adder forms the release, ``ticks + ct_delay``, in every cycle from the one after the record is paired to read cycle 2, and the deadline in cycle 3 as ``release + (sum >> 3)``, plus one when the low three bits of the sum are all ones. This equals ``release + floor((close - phase) / 8)`` modulo 2^32 whenever ``phase < close``. The release register then holds until the next frame's lookup. The rate check also has one subtractor, which forms ``ticks - BAG`` in cycle 3 and subtracts the last accepted timestamp from that in cycle 4, both from the block RAM output. Both adders take their first operand from one of two registers, and the choice is made by the LUTs of their own carry cells (see Timing and resources).

The decision itself starts from registers only. It fires when the header is complete and the lookup has reached cycle 4 (cycle 8 for classes 1 and 2), or at once when the port is disabled. A frame whose eof word arrives first is decided in its eof cycle. The result registers follow the decision inputs until the frame is decided and then hold, so ``cls_valid`` never comes after the frame's eof word on ``out_lane``.

Result and drop reasons
-----------------------

A hit gives the stream's class, mask, 802.1CB role and trap bit. A miss is class 0 to ``DEFAULT_MASK``. A trap bit adds the host (mask bit 8). A gPTP frame (EtherType 0x88F7) while ``PORT_CTRL`` bit 1 is set goes to the host only, as class 0 with ``trap`` set, and is not policed, because a time-aware relay never forwards it. With bit 1 clear it is looked up like any other frame.

The first reason that applies is given:

.. list-table::
   :header-rows: 1

   * - Precedence
     - Reason
     - Condition
   * - 1
     - ``DROP_DISABLED``
     - ``PORT_CTRL`` bit 0 clear, or lookups have not yet started after a core reset (see Key store)
   * - 2
     - ``DROP_RX``
     - the frame ended before its lookup was done, that is, its eof word reached the lane input two or more cycles before the decision cycle of a complete frame (the cycle before its ``cls_valid``, see Latency). An eof that arrives later is left to the buffer, which drops a frame with a bad status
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

``out_drop`` marks the eof word of a frame of a hit stream in classes 1 to 3 that was not dropped and whose length with FCS (lane bytes plus 4) is over ``MAX_LEN``. It is counted as ``DROP_LENGTH``. The maximum length is known from lookup cycle 6, so a frame that ends earlier (at most about 32 bytes, a runt) is not checked.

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

In general, with K the cycle of the key word and H that of the last header word, the result comes at the later of K + 9 and H + 3 for classes 0 and 3, and of K + 13 and H + 3 for classes 1 and 2. A record that reaches the FIFO head after K + 2 delays both by the difference, because the classifier sees the head a cycle late. Against the 14 cycles (180 ns) that the budget gives the classifier, a tagged scheduled frame takes 8. The two cycles after the key word beyond the first seven give the key match its block RAM reads.

A host key write holds the block RAMs for at most 8 cycles (see Key store). A frame whose compare or lookup would start in that time starts when it ends, so its result comes up to 8 cycles later. This happens at most once per host key write.

802.1CB requests
----------------

The classifiers of ports 0 and 4 read the sequence number two words behind the R-tag's type field and make the lookups and end reports of the elimination unit as one-cycle pulses from registers (``cb_lookup``, ``cb_end``, with ``cb_stream``, ``cb_seq`` and ``cb_good``). A lookup goes out once the frame hits a stream of role 2, its number is read and the lookup has reached cycle 2, which is always before the frame's decision, and never in the cycle of the eof word. The decision sets ``cb_lookup``, ``vlan`` and ``rtag`` in ``cls_t``. The end follows the eof word by one cycle and is good when the status is clean, ``out_drop`` is low and the frame was not dropped. The classifier does not wait for the result, so its latency is unchanged. The other ports have the same logic with the requests tied off.

Timestamp pairing
-----------------

From the cycle after the sof word, the classifier looks at the timestamp FIFO head every cycle. A record whose tag is 1 to 7 behind the frame's tag is popped and discarded, a matching record is popped and kept, and a record 8 to 15 ahead means the frame's own record was lost, so the frame gets ``DROP_NO_TS`` and the record stays for its frame.

The time base sits across the die, so ``ts_valid`` and the record tag are registered where they arrive and ``ts_pop`` leaves a register. The classifier therefore sees the FIFO head a cycle late, and it ignores the head for three cycles after each of its pops, until ``ts_valid`` has fallen. The rest of the record is taken as it stands in the cycle of the decision (``doc/units/time.rst``, Classifier handshake).

The wait is bounded: a record must be at the FIFO head no later than 18 cycles (230 ns) after the cycle in which the sof word is on the lane input. The classifier waits one cycle longer than the bound (``REC_WAIT`` is 17) to cover its input register. The first lane word leaves the receive MAC at least 12 bytes (96 ns) after the SFD, so a record has at least 326 ns from the SFD, against at most about 235 ns that the time base needs. With the record at that bound, a minimum-size frame of class 1 or 2 arriving back to back is still decided two cycles before its eof word. A record that arrives later is discarded at the next frame.

Stream table
------------

Each block RAM holds parameter rows in its lower half and bitmap rows in its upper half:

.. list-table::
   :header-rows: 1

   * - Block RAM
     - Address
     - Bits
     - Contents
   * - 0
     - ``entry * 4``
     - 15:0, 31:18
     - key, action (31 trap, 30:29 role, 28:27 class, 26:18 mask)
   * - 0
     - ``entry * 4 + 1``
     - 10:0
     - ``MAX_LEN``
   * - 0
     - ``entry * 4 + 2``
     - 23:0
     - ``BAG``
   * - 0
     - ``entry * 4 + 3``
     - 31:0
     - last accepted timestamp (classes 1 and 2, written by the policer)
   * - 1
     - ``entry * 4 + bank * 2``
     - 31:0
     - ``WIN_OPEN`` of the bank
   * - 1
     - ``entry * 4 + bank * 2 + 1``
     - 31:0
     - ``WIN_CLOSE`` of the bank
   * - 0
     - ``256 + half * 128 + key[6:0]``
     - 31:0
     - bitmap of key bits 6:0, bit i for entry ``half * 32 + i``
   * - 1
     - ``256 + half * 128 + key[13:7]``
     - 31:0
     - bitmap of key bits 13:7, bit i for entry ``half * 32 + i``

Key and action share a row and are written through separate byte lanes. A host write moves only the bits that the layout moves (the key's valid bit and the action fields) and clears the upper byte of the BAG row, which the rate check takes whole. Bits 17:16 of row 0 and bits 31:11 of the ``MAX_LEN`` row keep what the host wrote there, because every read masks them. The block RAMs are never reset, so the stream configuration survives a core reset, and they power up with every key invalid and every bitmap clear. Host reads of every field come from the block RAMs.

Key store
~~~~~~~~~

The compare needs all 64 keys at once. The 15-bit key ``{PCP, VID}`` is cut into two seven-bit chunks, bits 6:0 and bits 13:7, each with a bitmap of 128 rows by 64 entries, and bit 14 (PCP bit 2). A bitmap bit is set when the entry is valid and has that chunk value, and bit 14 of every key is kept in eight 16x4 distributed RAMs. Word 0 of RAM k holds entries 4k to 4k + 3 and word 1 entries 32 + 4k to 35 + 4k, so one read of all eight gives the half that the block RAMs return. A write reads its word and changes one bit in the same cycle, which is free of compares. Entry e matches when its bit is set in both rows read at the frame's chunks and its bit 14 equals the frame's. Each block RAM holds one bitmap, so one read cycle returns both rows of one half of the entries.

A key write changes one bit in each bitmap row of the old key and of the new key. The rows are read and written back with the bit changed, one byte lane wide:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reads
     - Writes
   * - 0
     - key row
     -
   * - 1
     -
     - key row, bit 14, rate state cleared
   * - 2
     - rows of the old key
     -
   * - 3
     - rows of the new key
     - rows of the old key, bit cleared
   * - 4
     -
     - rows of the new key, bit set

When the old and the new key share a row, cycle 3 writes its final value and cycle 4 leaves it alone, so the read of that row in cycle 3, which meets its write, is never used. An invalid old key has no bits to clear and an invalid new key none to set. The write is acknowledged after cycle 4, 6 cycles after the request when the block RAMs are free. From the cycle after the request to cycle 4 no compare and no lookup starts, and one already reading runs to its end first, which takes at most 3 cycles. A compare that starts in the request cycle itself still sees the old key, and the write is then acknowledged one cycle later, 7 cycles after the request. A compare or lookup thus sees every key either before or after the write.

The update registers (entry, old and new key, and a busy flag) are not reset, because a reset can cut an update short while the block RAMs and the bit 14 RAMs keep their contents. The key row, bit 14 and the busy flag are written in the same cycle, so after any reset the busy flag tells whether the bitmaps may disagree with the key rows. In that case the update runs again from cycle 2 before the first lookup, which makes them agree. Lookups start once the age sweep after the reset is done (see Rate state), 66 cycles after the reset. Frames whose header completes before then are dropped with ``DROP_DISABLED``.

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
     - counter reads 2 cycles, other accesses next cycle

The compare owns the read ports for two cycles and the lookup for four, and host accesses wait for them. A host write also waits for the policer's write of the last accepted timestamp, which waits in turn while a key write uses the write port of block RAM 0. A host write never meets a read of its own row, because the block RAM returns an undefined word when one address is read and written in one cycle.

Window fields reach the shadow bank (``!core_bank``), for reads and writes. While ``core_swap_pending`` is high a window write is dropped, ``err_shadow_write`` pulses for one cycle, and the write is still acknowledged. The other fields are written as usual.

The counters are 32 bits and cleared by ``rst_core``. Each has a free-running five-bit pre-counter and a word in a 16 x 32 distributed RAM, which holds the count at the counter's last flush. The pre-counter steps through the 32 states of a maximal LFSR with the all-zero state added, which takes two LUTs where a binary count takes six. A flush registers its slot and the pre-counter's count, looked up from its state, and in the next cycle reads the word at the registered slot and writes back that count as the low five bits, with the upper bits stepped on by one when the count is below the old low bits. One counter is flushed in every cycle without a register request, in turn, and a counter read flushes the counter it reads. Because register requests are at least two cycles apart, every counter is flushed within 22 cycles, fewer than the 32 events its pre-counter tells apart. The read comes after the write of the flush before, so a counter flushed twice in a row reads its own new word.

A counter read is answered with the sum that its own flush writes back. The sum is registered in the cycle after the request, so a counter read is acknowledged two cycles after its request, and every other read and every write in the next cycle. The answer holds every event up to the cycle before the request and none of the request cycle, which is the count before the increment of an event in that cycle (see the interface note, Register map). Until the first round of flushes after a reset has ended, and in the cycle after it, every word is taken as zero, so a read in that time returns the events since the reset, which are all still in the pre-counter. In simulation every answer is compared with a shadow count of the events before the request. On a copy of 9d98965 that answered with the RAM word, 300 counter reads during the line-rate case of the unit testbench tripped that check 40 times over the testbench's two instances, and never on 9d98965 itself. The committed testbench reads counters only while no frame arrives.

The counters are:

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
   * - grade 8, seed 1, keys in distributed RAM
     - 122.5 MHz
     - 1,925
     - registered group hits through the priority encoder into the block RAM read address
   * - grade 8, seed 1, keys in block RAM, first version
     - 126.2 MHz
     - 1,513
     - the same, 7.9 ns
   * - grade 8, seed 1, after the counter and write data changes
     - 118.0 MHz
     - 1,474
     - lane input register through the key event and the read port arbitration into the address of block RAM 0, 8.5 ns
   * - grade 8, seed 2, after the counter and write data changes
     - 126.0 MHz
     - 1,474
     - registered group hits through the priority encoder into the block RAM read address, 7.9 ns
   * - grade 8, seed 1, before the area rework
     - 129.1 MHz
     - 1,460
     - the same, 7.7 ns
   * - grade 8, seed 2, before the area rework
     - 123.8 MHz
     - 1,460
     - lane input register through the key event into the address of block RAM 1, 8.1 ns
   * - grade 7, seed 1, before the area rework
     - 111.6 MHz
     - 1,460
     - the same, 9.0 ns
   * - grade 8, seed 1, before the area rework, run again at a667cb2
     - 124.1 MHz
     - 1,460
     - registered group hits through the priority encoder into the block RAM read address
   * - grade 8, seed 2, before the area rework, run again at a667cb2
     - 123.1 MHz
     - 1,460
     - the same
   * - grade 8, seed 1, area rework with the 11-bit word position compare (20e9323)
     - 127.4 MHz
     - 1,276
     - word position through the key event into the address of block RAM 0, 7.3 ns
   * - grade 8, seed 2, area rework with the 11-bit word position compare (20e9323)
     - 121.8 MHz
     - 1,276
     - the same, 7.6 ns
   * - grade 8, seed 1, this version
     - 125.0 MHz
     - 1,277
     - registered group hits through the priority encoder into the address of block RAM 1, 8.0 ns
   * - grade 8, seed 2, this version
     - 121.7 MHz
     - 1,277
     - the same, 8.2 ns
   * - grade 8, seed 1, counter answer register (9d98965)
     - 131.3 MHz
     - 1,284
     - block RAM 1 output through the key match into a group hit register, 7.6 ns
   * - grade 8, seed 2, counter answer register (9d98965)
     - 129.2 MHz
     - 1,284
     - registered group hits through the priority encoder into the address of block RAM 1, 7.7 ns

The last four rows are from one pair of runs with the same tools, before (b2c2493, seeds 1 and 2 at 124.95 and 121.70 MHz) and after the counter answer register (9d98965). The register takes the sum that the flush already forms for its write-back, so it adds no logic level, and no counter path is among the worst paths of either run. It costs 33 flip-flops (the 32-bit answer and the delayed read flag) and 7 LUT4, so the unit goes from 951 to 958 LUT4 and from 873 to 906 flip-flops, and from 1,239 to 1,246 logic cells counted as below.

The type fields are compared on the lane input and registered with the word, and the write data of the last accepted timestamp follow the frame until a write is pending, which shortens the two paths that limited seed 1 to 118.0 MHz before.

The bitmap writes take the row from the block RAM output in the cycle it arrives, change one bit and write it back to the read address registered a cycle before. Each write data bit is one LUT of the host word, the read word and a code registered a cycle ahead (block RAM 0 adds the last accepted timestamp in a second LUT), so the write needs no decode of its own. The counter write adds the wrap to the upper bits of the word that distributed RAM returns in the same cycle, in a carry chain whose LUTs also take the word as zero in the first round after a reset (``clear_increment``, LUT ``word & !clear`` on C and D, A and B low, so the generate term is 0). We compared it with the plain expression by random simulation of 300,000 words against the Yosys equations of the cell, with no mismatch, and a wrong mask failed. The length check is one carry chain from registers, ``{word position, !half}`` against ``MAX_LEN``, which is the frame length with its FCS minus one because the word position is kept 2 ahead, so the eof word and the FCS need no add of their own. The header compares use the low four bits of the word position and a registered flag that it is below 16, which keeps the 11-bit compare off the key event's path.

The time adder and the rate subtractor are 16 CCU2C cells each, instantiated under ``SYNTHESIS`` with their LUTs set to ``(pick ? a1 : a0) ^ b`` (or ``^ ~b``) on inputs D, C, B and A. With C and D low that function gives ``b`` (or ``~b``), which is the generate term the carry takes whenever the propagate term is low, so the operand choice needs no LUT of its own. Simulation uses the plain expression, so the unit test script does not exercise the cells. We compared the two by random simulation of 300,000 operand sets each, adding and subtracting, against the Yosys model of the cell, with no mismatch, and a wrong LUT mask failed that comparison. The unit testbench, compiled by hand with ``SYNTHESIS`` defined and a model of the cell, also passed all 31 cases, and with a wrong mask in the time adder 11 cases failed. The flow's cell library does not declare CCU2C, so the file declares its ports for synthesis.

With the flow of e0dde41 (``make BUILD=<b> SEED=<s> <b>/ooc/classifier/done``, flattened, adders and compares of up to 10 bits in LUTs) the unit's synthesis and placement give:

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Chains
     - DPR16X4
     - Flip-flops
     - Logic cells
     - Packed
     - Fmax, seeds 1 and 2
   * - e0dde41
     - 987
     - 75
     - 6
     - 20
     - 996
     - 1,257
     - 1,283
     - 126.97, 129.53 MHz
   * - 145e839
     - 925
     - 75
     - 6
     - 20
     - 850
     - 1,195
     - 1,221
     - 121.02, 127.05 MHz

Logic cells are LUT4 + 2 x CCU2C + 6 x DPR16X4 (four in RAM mode and the write-port slice). Packed is the count of TRELLIS_COMB after packing, which adds the carry ends of each chain. The unit also has two DP16KD. The epoch tick stays in each classifier, from its own LFSR. A single ``age_epoch`` for the switch saved about 17 LUT4 and 28 flip-flops a port (the row below), but its register would have reached the sweep of every port in one core cycle, a path across the die, so it was not kept. Single changes of about 10 cells or less are within the spread that ABC gives for one design. At e0dde41, taking each part out of the synthesis in turn frees 217 cells for the counters, 186 for the key store update (write codes, bitmap write data and the update's addresses), 92 for key bit 14 with its RAMs, 62 for the host read data, 33 for the timestamp write data and 16 for the epoch LFSR.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT4
     - Flip-flops
     - Logic cells
   * - e0dde41
     - 987
     - 996
     - 1,257
   * - one set of eight group registers for both halves of the key match
     - 985
     - 973
     - 1,255
   * - counter word read at the registered slot, first-round clear in the carry cells
     - 986
     - 942
     - 1,256
   * - epoch tick from a shared ``age_epoch`` (not kept)
     - 969
     - 914
     - 1,239
   * - host word changed only where the table layout needs it
     - 950
     - 914
     - 1,220
   * - drop counters picked by the reason alone, bitmap codes from one flag and one value
     - 934
     - 914
     - 1,204
   * - window and rate words from the block RAM outputs, without output registers
     - 925
     - 850
     - 1,195

Forms that were synthesized and dropped because they were no smaller:

- Bitmap write codes formed after their registers from four flags (880 flip-flops, but 1,010 LUT4).
- The host read word as an AND-OR of six field flags registered with the request (939 LUT4, 920 flip-flops).
- The entry of the timestamp write taken from ``idx_q`` instead of its own register (939 LUT4, 908 flip-flops).
- The length check as two 6-bit compares, or the word position as a 4-bit and a 7-bit count, which take the two short carry chains to LUTs (1,217 and 1,210 logic cells).
- The update's bitmap row address in a register of its own instead of a choice between the old and the new key (937 LUT4, 928 flip-flops).

The counters, the key store update, key bit 14 and the host read data take 557 of the 1,257 cells. Each of them handles 32-bit words bit by bit, and the timing of each is fixed at the ports. A counter is answered two cycles after its request from a 16 x 32 RAM with one read port, the bitmap rows are changed in place through the byte lanes of the block RAMs, and the host read word is registered from either block RAM. We found no smaller form of them that keeps every acknowledge cycle and leaves the lookup its read ports.

Limits
------

- Windows cannot wrap across the cycle start, since the test is ``open <= phase < close`` on unsigned values.
- With duplicate valid keys the lowest entry wins.
- A ``MAX_LEN`` of 0 marks every frame of the stream.
- A frame that arrives without an eof word before the next sof word gets no result.
- Right after a swap, a frame whose SFD came before it is policed against the old bank, which is by then the shadow. A host write that lands in the few cycles between the swap and that frame's lookup can be seen by it. The host normally writes only after it has read the swap as done.
- The 4-bit tag tells older from newer records only while fewer than eight frames separate them, which the four-record timestamp FIFO ensures.
