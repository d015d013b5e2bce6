Ingress buffer
==============

Every port has one ``ingress_buffer`` on ``clk_core``. It writes the port's frames into 64-byte cells as they arrive, queues scheduled frames for cut-through and the other classes per destination, and reads them out through one read port that serves a cut-through reader and two store-and-forward readers. Words are stored with SECDED check bits and corrected on the way out. The ports and the rules the buffer follows are those of the switch specification (sections Ingress buffer, Data formats, Unit ports and Fabric). This note describes the unit as built.

The RTL is in ``rtl/buffer``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ingress_buffer.sv``
     - top level: writer, admission, cut-through ring, copy sequencer, readers, read pipeline, release engine, registers (counters in ``rtl/common/counter_bank.sv``)
   * - ``buffer_freelist.sv``
     - allocation register, linked free list, link RAM
   * - ``buffer_voq.sv``
     - the 27 store-and-forward queues, the frame lengths and the head registers
   * - ``buffer_secded_dec.sv``
     - syndrome stage and correction of the read path
   * - ``buffer_ecc_pkg.sv``
     - the (71,64) Hamming code and its encoder

Storage
-------

The data store holds 3072 words of 64 data and 8 check bits, addressed as ``{cell, word}`` with a 9-bit cell and a 3-bit word. A cell is eight words, so there are 384 cells. The store has one write port for the writer and one registered read port for the readers.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Kind
     - Written
     - Read
   * - data store
     - 3 x 1024 x 72
     - 12 DP16KD
     - writer, one word per cycle at most
     - read port, one word per cycle
   * - header words
     - 512 x 64
     - 2 DP16KD
     - end of a queued store-and-forward frame, the two cycles after a cut-through binding
     - read port, header slots
   * - link RAM
     - 512 x 9
     - 1 DP16KD
     - writer (next cell), free-list splice
     - free-list pop, readers at cell boundaries
   * - queue entries
     - 27 x 128 x 9
     - 2 DP16KD
     - copy sequencer
     - head loader
   * - frame table
     - 512 x 31
     - 1 DP16KD
     - end of a queued store-and-forward frame or of a cut-through frame with cells, release engine (count only)
     - head loader, release engine
   * - cut-through ring
     - 16 x 9, 16 x 32
     - LUT RAM
     - classification, frame end
     - cut-through reader, head output
   * - queue pointers and cells held
     - 32 x 7 (2), 32 x 10
     - LUT RAM
     - enqueue, head load, start
     - enqueue, head load, start, cap scan
   * - head lookup
     - 32 x 20
     - 1 DP16KD
     - head load
     - every start request
   * - counters
     - 8 x 32
     - LUT RAM
     - ``counter_bank`` flush
     - register read

A frame is named by its first cell (its head cell) from the moment it has one until its last reader is done, so per-frame tables are indexed by the head cell and need no allocator of their own.

Word and descriptor formats
---------------------------

.. list-table:: Buffer word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - data, first byte of the word in bits 7:0
   * - 70:64
     - Hamming check bits. Data bit k sits at the k-th position of 1 to 71 that is not a power of two, and check bit i covers every position with bit i set
   * - 71
     - parity over bits 70:0

.. list-table:: Cut-through ring entry
   :header-rows: 1

   * - Part
     - Fields
     - Written
   * - mask
     - egress mask
     - in the cycle after binding
   * - header words
     - ``XK_HDR0`` (release, deadline) and ``XK_HDR1`` (ingress timestamp, port, 802.1CB role, class, ``sched``), at 384 + 2i and 385 + 2i of the header block
     - in the two cycles after binding
   * - final
     - words (8 bits), valid bytes of the last word, err, length (11 bits), head cell
     - at the frame's end
   * - finished flag
     - one bit per entry
     - cleared when the entry is taken, set at the frame's end

.. list-table:: Frame, by head cell
   :header-rows: 1

   * - Table
     - Fields
   * - header words
     - ``XK_HDR1`` as it is sent, with the length (store and forward only)
   * - frame table
     - bytes without FCS (10:0), tail cell (19:11), cells (25:20), copies not yet read (30:27, 1 to 9). Bit 26 is unused, so that the count has a byte of its own for the write back

Write side
----------

The lane words, status and ``in_drop`` pass two register stages. The classification result is loaded into one register when it arrives and stays there until it has been bound and copied into the cut-through ring, and its admission decision is computed from that register every cycle, so a decision is at most one cycle old when it is used. The result reaches binding in the same cycle as a lane word that arrived with it. The register can serve as the only copy because two results are always more than eight cycles apart (the preamble, SFD and interframe gap between two frames alone take 20 byte times), and a waiting result binds at the next ``sof``, before the result of the frame after it can arrive. An assertion checks in simulation that no result arrives while the previous one waits, binds or is being copied into the ring.

The writer packs lane words into a 64-bit assembly register, four to a word, and commits a word when it is full or when the lane word carries ``eof``. The register is cleared when the first lane word of a word arrives, not when the word is committed, so it still holds the committed word in the next cycle, when the word is encoded and written to the store. The count of committed words that the cut-through reader watches is updated in the same edge as the store write. The first word of every cell takes the writer's prefetched cell, which is refilled from the allocation register of the free list in the next cycle. Except for a frame's first cell, the writer then writes the new cell's number into the link of the previous cell, one cycle later. The writer never stalls the lane.

The classification result is bound to the frame that is in progress and has none yet. A result that arrives while no such frame exists (before ``sof``, or while the previous frame is still ending) waits and binds at the next ``sof``. The decisions are:

- A scheduled frame (class 3) takes an entry in the cut-through ring, unless the ring holds 15 entries. It is then queued at once and counted as queued.
- A store-and-forward frame is refused for the reserve if ``FREE_CELLS`` is at or below ``SCHED_RESERVE``, and otherwise for the cap if any of its destination queues holds ``QUEUE_CAP`` cells or more. A refused frame is still written, and its cells go back at its end.
- A frame with ``drop`` set, or with an empty mask, is written and returned at its end.

The ``trap`` bit adds the host (bit 8) to the mask.

At the frame's end the writer decides its fate. The frame's mask, class, timestamp and role are taken from the writer's per-frame registers in the cycle after ``eof``, which the next frame cannot yet have overwritten. The frame is clean if its status has no bit set, ``in_drop`` is low and no word was lost for want of a cell or for length. A scheduled frame finalizes its ring entry with its word count, last-word bytes, length, head cell and err (not clean), and writes its frame table word if it has cells. An admitted clean store-and-forward frame writes its frame table word (length, tail, cells and the number of destinations as reference count) and its ``XK_HDR1`` and hands its head cell to the copy sequencer. The sequencer steps through the destinations from 0 to the highest one in the mask, one a cycle, and writes a queue entry for every destination in the mask, so a frame takes at most nine cycles. Every other frame returns its cells to the free list.

When no cell is free at a cell boundary the rest of the frame is not stored. A scheduled frame then ends with err at the point where it was cut, and a store-and-forward frame is dropped at its end. Frames over 255 words (2,040 bytes) are cut the same way.

Queues
------

The cut-through ring is 16 entries in arrival order with three pointers: the next entry to fill, the next to start (its mask is ``ct_head_mask``) and the oldest, which the reader retires with its ``XK_LAST`` word. The entry is written from the result register in the cycle after binding and shows on ``ct_head_valid`` in the cycle after that, so the binding logic never drives the LUT RAM directly. The cut-through reader reads its header words from the entry's place in the header block, which is not reused before the reader retires the entry. The second header word is written two cycles after binding, from the result register, which the next result cannot replace before then.

Fifteen waiting scheduled frames are far more than the latency allows. A scheduled frame that waits in the ring longer than the cut-through delay minus the path to the pins (about 500 ns) leaves late anyway, and minimum frames arrive 672 ns apart.

There is one store-and-forward queue per destination and class, 27 in all, numbered ``3 * destination + class``. Each is a ring of 128 frame numbers in the queue RAM. A head loader moves the oldest entry of a queue whose head register is empty into that register. The queue is picked (lowest number first) and registered, then the entry is read, registered, the frame's length read from its block RAM, and the head loaded, one load every four cycles. Whether more entries wait behind the new head is settled in the same cycle as the head, with an enqueue in between counted. ``sf_head_valid`` and ``sf_head_len`` are the head registers. The head's frame and length are also written to the head lookup block by queue number. The block is read with the queue of every start request, so a start finds its head's frame and length registered in the cycle that takes it, instead of selecting one of the 27 length registers, and takes the head's cells from that length. A head is written before its queue shows valid, so no start reads a head while it is written. The cells held by a queue are one count in a LUT RAM, raised at enqueue and lowered at start. A start request holds the enqueue of its cycle, and the copy sequencer waits with it, so the two updates never meet on the one write port. Every per-queue LUT RAM has a single read port. The loader waits for a cycle without an enqueue to read a write pointer, and the cap scan reads the count through the update port in cycles with neither an enqueue nor a start request. The scan reads one queue a cycle and holds in the other cycles, and its read is registered before the compare with ``QUEUE_CAP``, so a flag follows its read by two cycles. A minimum frame takes 40 cycles on the lane with its gap, and in that time it brings at most nine enqueues and the two readers at most two starts, so a round of 27 queues takes under 40 cycles at line rate.

Read port
---------

Reader 0 is the cut-through reader and readers 1 and 2 are the store-and-forward readers. A start from the fabric is registered with its queue number and taken in the next cycle. A cut-through start takes the next ring entry, and a store-and-forward start takes the head of the named queue into the first free reader. A start that the buffer does not expect (reader busy, queue empty, destination or class out of range) is ignored and stops simulation with an assertion.

Each reader sends ``XK_HDR0``, ``XK_HDR1``, its data words and an ``XK_LAST`` word that carries the last data. For a store-and-forward frame ``XK_HDR0`` is zero. A header word takes a read slot and is read from the header block in the same way as a data word from the store. ``XK_HDR1`` carries the ingress timestamp, the port number, the 802.1CB role, the class, ``sched``, and the length once the frame has ended (always for store and forward). A reader may issue a word when every lane of its mask showed ``lane_ready`` in the previous cycle, the word has been committed and the reader knows its cell. A store-and-forward reader takes its word count, cells and last-word bytes from the head length at its start and counts its words down, while the cut-through reader compares its word index with the frame as it grows. At a cell boundary the reader reads the link of its current cell, which costs it two cycles. The other readers use those slots. The cut-through reader has every slot it can use, and the store-and-forward readers alternate in the rest.

The err bit of ``XK_LAST`` is set when the frame was not clean (cut-through only), when any word of the frame was uncorrectable, or when nothing was left to send after the writer stopped storing the frame. In that last case the ``XK_LAST`` word carries no data (eight zero bytes). ``ct_done`` or ``sf_done`` is pulsed in the cycle after the reader issued its ``XK_LAST`` word.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - slot given to a reader, store address presented
   * - 1
     - store rows and header block merged (a block that is not read outputs zero), the length of a cut-through frame added to its ``XK_HDR1``
   * - 2
     - syndrome and overall parity
   * - 3
     - correction, err of ``XK_LAST``, counters
   * - 4
     - ``xout`` valid

A change of ``lane_ready`` in cycle c is used for issue from cycle c + 1. The last word issued against the old value is on ``xout`` in cycle c + 4, which leaves 8 of the 12 cycles that the specification allows for the fabric. After a start in cycle t the head signals of that queue change in cycle t + 2 (valid low, or the next entry of the cut-through ring), and a following store-and-forward head shows from cycle t + 7.

Release of cells
----------------

Cells that were never used are handed out by a counter after reset. After that the free cells are a linked list through the link RAM with a head, a tail and a count. The allocation register always holds one free cell when one exists. It is refilled from the list head in the cycle after the writer takes it, and the new head arrives from the link RAM one cycle later, so a cell can be taken every second cycle (two lane words is the shortest frame). The writer's prefetched cell adds one more cell of buffering in front of it.

``FREE_CELLS`` is a count that the writer's use of a cell lowers and a splice raises, because the other moves of a cell (counter, list, allocation register, the writer's prefetched cell) keep it free. A frame goes back in one step: its chain is spliced onto the tail of the list by writing the tail's link. The writer's link write has priority over a splice. A splice in the cycle that pops the last listed cell loads the head and the tail from the chain itself and cancels the pop's link read. This is the case that the free-list model was written for (see below).

Readers post their ``XK_LAST`` events into a four-entry release queue, one cycle after the word, and a reader does not issue ``XK_LAST`` while the queue holds three or more. An event is the head cell, a cut-through flag and a flag for a cut-through frame that stored no word. The release engine pops one event, reads its frame table word and latches the count, tail and cells a cycle later, then acts on it, so it takes at most one event every three cycles and the count it reads always follows the last write. It pops no event in a cycle in which the head loader reads a length, because both reads use the one read port of the frame table. It returns a cut-through frame at once. For a store-and-forward copy it returns the frame if this was the last copy and otherwise writes the count back one lower. The writer's initial count write has priority over a decrement. The writer's own returns (dropped frames) wait in one register in the free list and are served before reader returns.

Registers
---------

Port unit 2. The configuration registers are acknowledged in the cycle after the request. The counters are one ``counter_bank`` of seven, so a counter read is acknowledged 3 to 10 cycles after the request.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Behaviour as built
   * - 0x00
     - ``SCHED_RESERVE``
     - 10 bits. A written value over 1023 is kept and read back as 1023. Cleared by ``rst_core``
   * - 0x01
     - ``QUEUE_CAP``
     - 10 bits, written values saturate at 1023 as above. Values over 120 act as 120, because a queue holds at most 127 frames and the cap flags may be one scan round old. Cleared by ``rst_core``
   * - 0x02
     - ``ECC_INJECT``
     - n counts from 1 (n = 0 acts as 1). Reads back n and the mode, which returns to 0 once applied
   * - 0x03
     - ``FREE_CELLS``
     - list, allocation register, the writer's prefetched cell and unused cells. Chains waiting to be spliced are not counted
   * - 0x10
     - frames queued
     - cut-through frames at binding, store-and-forward frames at their end (once per frame)
   * - 0x11
     - dropped at the queue cap
     - includes scheduled frames refused because the ring was full
   * - 0x12
     - dropped for the reserve
     -
   * - 0x13
     - dropped (classifier)
     - ``drop`` or empty mask at binding, and store-and-forward frames ended with ``in_drop``
   * - 0x14, 0x15
     - single-bit errors corrected, uncorrectable errors
     - header words are never counted
   * - 0x16
     - frames ended with err
     - one per ``XK_LAST`` word with err, so per copy

Bandwidth
---------

The lane brings at most one 16-bit word per cycle, 1.25 Gb/s at 78.125 MHz, so the writer commits at most one buffer word in four cycles and uses a quarter of the write port. At 1 Gb/s on the wire it is one word in five cycles.

The read port delivers 64 bits a cycle, 5 Gb/s. An egress lane drains 16 bits a cycle, so a reader held back by ``lane_ready`` uses at most one slot in four, and three readers use at most 75%. Header words add two slots per frame. A minimum frame (60 bytes without FCS, 84 bytes with preamble and gap) is 52.5 cycles on the wire and takes 10 slots, so a reader keeping pace with it uses 19% of the slots. A 1,514-byte frame is 961 cycles on the wire and takes 192 slots, 20%. The two cycles a reader loses at each cell boundary cost it 25% of its own rate, still four times the lane. The release engine and the copy sequencer use no read slots.

The link RAM has one read port for the allocation register (one read every two cycles at most) and the readers' cell boundaries (one per eight words per reader), with the allocation first.

Protocol models
---------------

Two Murphi models in ``model/`` were checked before the RTL was written. ``model/run_models.sh [output directory]`` compiles each with rumur and ``gcc -O2 -mcx16``, runs it on two threads (``MODEL_THREADS`` sets another count) with a 300 s limit, and then builds every variant that the model tests for (``VARIANT`` 1 and up, each a deliberately broken design) and requires each to fail. It prints one line per run and exits non-zero on any error, time-out, missing count or variant that passes.

``buffer_protocol.m`` is the cell protocol at frame level. Four cells of two words, frames of up to three words, two destinations, a two-entry cut-through ring, two entries per queue, the cut-through reader and two store-and-forward readers, three frame tags and cells as scalarsets. The writer takes cells from the free list word by word, binds the classification result at any point, and ends a frame clean or truncated at any point. The fabric starts readers from its own count of free readers, which ``ct_done`` and ``sf_done`` update one step late. It checks that no cell is freed twice or under a reader or the writer, that every word read is the word the writer stored for that frame and index (so reading ahead of the writer or after a free shows), that the err bit of ``XK_LAST`` is right, that the free list holds exactly the free cells, that queue cell sums match their frames, that no start arrives that the buffer cannot take, and, as a liveness property, that from every state all frames can end and all cells return.

``buffer_freelist.m`` is the free list cycle by cycle: the allocation register, the link RAM with a registered read that returns the old word on a write, the writer's link write with priority, the writer's drop register, a two-entry reader release queue and the splice, with four cells and frames of up to two cells. It checks that every allocated cell was free, that the list walk from the head (or the pending head) holds exactly the free cells, that the allocation register is refilled in the cycle after a take whenever the list holds cells, and that every cell can return.

.. list-table:: Results of ``model/run_models.sh``
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``buffer_protocol``
     - 772,277
     - 33 s (51 s on one thread)
     - no error
   * - ``buffer_protocol`` variant 1
     - 305 to 565
     - 0 s
     - fails, invariant "no queued frame has a free head cell"
   * - ``buffer_freelist``
     - 2,677
     - 0 s
     - no error
   * - ``buffer_freelist`` variant 1
     - 87 to 88
     - 0 s
     - fails, invariant "a pending list head comes from a written link"

What the models decided:

- The first protocol model let the fabric see head signals published before its own start had been taken, and it then started a queue of one frame twice. The head signals must be derived from the state after the start, so the buffer clears a started head within three cycles and the fabric holds that queue for four.
- A store-and-forward copy must not free the frame. Only the last copy does, through the reference count (variant 1 of the protocol model frees at the first reader).
- A splice into a list that this cycle's pop empties must load head and tail from the chain and drop the pop's link read (variant 1 of the free-list model decides by the count before the pop).

The area changes left the cell protocol as it was (the queues are still rings of frame numbers and the free list is unchanged), so the models were run again unchanged. The new parts that touch ordering are the single result register and the readers' registered index compares, and these are covered by assertions and the unit tests instead.

What they leave out:

- Sizes: at most three frames alive, frames of one or two cells, one class, two destinations.
- The protocol model queues all copies of a frame in one step, where the RTL writes one per cycle, and treats the free list as atomic. Header words, lane flow control and the crossbar are not modelled. An uncorrectable word is drawn once at the end of a cut-through frame because it changes no control state.
- Bad FCS, ``in_drop``, clock loss and the other status bits are one kind of unclean end. Truncation at the window close happens at the transmit MAC, after the buffer, so the model's readers simply read the whole frame.
- A classification result that arrives before ``sof``, the cap scan that is up to one round old, the ring-full flag that is one cycle late, the counter of unused cells after reset and frames longer than the store are not modelled.
- The free-list model leaves out the reference count (read when an event is latched and written back before the next event is latched, with the writer's initial write first), the queue head loader, and the readers' link reads, which are issued only after the writer has committed the next word and so never meet a write to the same link. It also lets the writer take the allocation register and write its link in one cycle, where the RTL has a prefetched cell in the writer and writes the link a cycle later. A link is followed no earlier than two cycles after the word that needs it.
- Liveness is "can end" (every state can reach an idle state), not "will end" under a fairness assumption about ``lane_ready``.

Counterexamples as test cases
-----------------------------

These are the cases that the broken variants failed on, kept as tests of the RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - A one-word store-and-forward frame to destinations 0 and 1, with lane 1 not ready. The copy for destination 0 is read and ends.
     - ``FREE_CELLS`` reads 383 until the copy for destination 1 has been read, then 384, and both copies carry the frame's data
   * - The free list holds one cell when the writer takes the allocation register, and a chain is released in the cycle that the last cell is popped to refill it.
     - the released chain becomes the list, the next allocation comes within two cycles, and no cell is allocated twice
   * - A store-and-forward queue with one frame is started, and its head signals are watched for the next three cycles.
     - ``sf_head_valid`` of that queue is low by the second cycle after the start, and no second start of it is taken

The first case is at the unit ports. The second needs the list nearly empty at an exact cycle, which traffic at the ports rarely reaches, so it is a test of ``buffer_freelist`` alone with the list held near empty. The RTL asserts (in simulation) that the allocation register is refilled within two cycles while the list holds cells, which is the model's invariant. The third is checked by the fabric's hold and the buffer's assertion on unexpected starts.

Verification run
----------------

The committed unit test is ``tests/unit/ingress_buffer/run.sh``. Its file list includes ``rtl/common/counter_bank.sv``. The other runs below used testbenches outside the repository and are recorded for what they showed.

- Unit test (Verilator 5.046): 13 of 14 cases pass on the current RTL. ``core_reset`` fails because ``SCHED_RESERVE`` and ``QUEUE_CAP`` are cleared by ``rst_core`` (see the limits below). The netlist before the area changes gives the same result.
- Port-level smoke test (Verilator 5.046): store-and-forward frames of 60 to 1,518 bytes in every class and to every destination, multicast to nine destinations, cut-through frames with the classification early and late, bad-status and ``in_drop`` frames of both kinds, injected single and double errors on cut-through and store-and-forward frames with ``n`` at every word from 1 to 70 at line rate, and 300 random frames under random ``lane_ready``. Every copy is checked byte by byte with its header and err bit, ``FREE_CELLS`` must return to 384 after each phase, the counters are read, and no word may reach ``xout`` for a lane more than four cycles after its ``lane_ready`` fell. It passes on the current RTL.
- Four-state check (Icarus Verilog 13, ``-g2012``): no unknown value on the head, done, error, register acknowledge or ``xout`` valid and mask outputs from the second cycle of reset through 200 idle cycles and a counter read. It passes, and it fails on a copy in which ``ct_done`` is not reset.
- Top-level testbench (the switch as it stands, with the idle fix described below in a copy of the bench): 17 of the 18 scenarios of the short list pass with this RTL. ``no_schedule`` fails with a store-and-forward frame missing at port 4, as it did before the change.
- Protocol models: both models and their broken variants give the results in the table above.

Not run: gate-level simulation and coverage.

ECC injection on cut-through frames
-----------------------------------

The top-level ``ecc`` scenario failed with the modes of its two cut-through cases swapped: the one-bit case left stomped, the two-bit case left whole, and counter 0x15 read 2. A trace of the buffer in that scenario showed that both ``ECC_INJECT`` writes for the cut-through cases reached the buffer at 30.4 us and 35.8 us, before the first of the two frames arrived at 46.0 us. The second write replaced the first, as the register is specified to do, so the first frame took the two-bit error and the second none:

.. code-block:: text

   30.447 us  ECC_INJECT written 0x281 (mode 1, n 40)
   35.823 us  ECC_INJECT written 0x282 (mode 2, n 40)
   48.777 us  word 0x05f written, count 39, mode 2, injected
   48.841 us  word 0x05f read by reader 0, uncorrectable

The buffer is not at fault. The scenario waits with ``drain`` between a frame and the next register write, and ``drain`` takes the bench as idle while a frame that the receive model has already taken sits waiting for its start time. Scheduled frames are sent at a fixed phase of a 20 us cycle, so the wait ended before the frame left. The store-and-forward cases passed only because their writes happened to fall after their frames. With ``tb_idle`` also counting a frame that has been handed to the receive model and not yet finished, the scenario passes on the current RTL (five frames checked, counters as expected).

The fix belongs to ``tb/top/bench.cpp`` and ``bench.hpp``. ``RxItem`` gets a flag that ``tb_rx_next`` sets when it hands the item to the receive model, and ``tb_idle`` returns 0 while any item has that flag or ``started`` set and ``done`` clear.

Timing and resources
--------------------

The unit was run out of context on the LFE5U-85F, speed grade 8, CABGA554, with ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --out-of-context --freq 104`` on one thread. The target is 104 MHz, a third above ``clk_core``. LUT4 equivalents count a carry cell and a LUT RAM cell as two LUT4 each.

The area went down in these steps, each checked with the unit test and the smoke test:

- The seven counters moved into one ``counter_bank`` (LUT RAM and one shared adder) from seven 32-bit registers with their own adders.
- The classification result is held once instead of three times (two input stages and the waiting register), and the cut-through ring is written from it directly.
- The cut-through reader reads its release, deadline, timestamp and role from the ring instead of copying them at its start, and header words are formed a cycle after their slot, so their 64 data bits need no register.
- The store write takes its data from the assembly register, and the frame-end actions take the frame's mask, class, timestamp and role from the writer's per-frame registers, so the copies of the write stage are gone.
- The frame lengths moved from a LUT RAM of 384 entries into the 17th block RAM.
- A start reads the head length from a LUT RAM indexed by queue, not through a 27-way select of the head registers. This step alone saved 230 LUT4 equivalents.
- The cut-through ring has 16 entries instead of 32.
- ``SCHED_RESERVE`` and ``QUEUE_CAP`` are 10-bit registers.

The first heap-placed run of the smaller netlist reached 97 to 100 MHz. Its worst path ran, as before, from a reader's word index through an 8-bit compare, the slot grant and the read address to the twelve data blocks, with 8 ns of its 10 ns in routing. The compares of each reader's word index with the frame view are now registered. They are computed a cycle ahead for both the index that follows a slot and the one that stays, and the grant picks between them, so the grant starts from flags. The worst path then moved to the writer (lane ``sof`` through the cell-edge and no-cell decision into the head cell register, 9.31 ns).

The static placer does not converge on this unit, before or after the changes. Its block RAM overlap stayed at 29.4% from the start through 10,200 iterations (17 minutes), and at 31.2% for the old netlist through 3,400 iterations, and both runs were stopped. The figures below are therefore from the heap placer, and 104 MHz with the static placer is not shown.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - LUT RAM
     - LUT4 equivalents
     - FF
     - DP16KD
     - Fmax
   * - before
     - 3,721
     - 337
     - 221
     - 4,837
     - 3,087
     - 16
     - 104.6 MHz (heap)
   * - after
     - 2,759
     - 243
     - 127
     - 3,499
     - 2,222
     - 17
     - 107.5 MHz (heap), 111.2 MHz (heap, seed 2)

Limits and open points
----------------------

- The unit takes 3,499 LUT4 equivalents and 2,222 flip-flops, against a target of 2,400 and 1,600. Eight buffers take about 28,000 LUT4 equivalents, down from 38,700. Of the flip-flops, 324 are the head registers of the 27 queues (``sf_head_valid`` and ``sf_head_len``), which the port list fixes, and about 270 are the read pipeline and ``xout``. The LUTs are spread over the writer, admission, the three readers with the slot grant, the SECDED encoder and decoder (about 300 LUT4), the queues (645 LUT4 equivalents with the head registers) and the free list (about 180). The queues were not rebuilt as linked lists of frame descriptors, because their LUT cost is in the pointers, cell sums and head loading, not in the entry store, which is already in two block RAMs.
- The unit uses 19 block RAMs where the plan counts 13 (12 for data and one for descriptors, links and queues). The link RAM, the header words (two blocks), the frame table, the head lookup and the two queue blocks do not share a block.
- ``SCHED_RESERVE`` and ``QUEUE_CAP`` are cleared by ``rst_core``. The specification keeps the configuration registers of the port blocks over a core reset, so the unit needs ``arst`` as the classifier has it (see below). The unit test's ``core_reset`` case fails on this.
- The cut-through ring takes 15 frames and a store-and-forward queue 127 frames. A scheduled frame that finds the ring full is dropped and counted at the cap.
- The reserve is checked at binding only, so a store-and-forward frame admitted with one cell above the reserve can take up to 24 reserved cells. With the default 52 cells, 28 remain for scheduled frames.
- A multicast store-and-forward frame is dropped if any one of its queues is at its cap.
- A classification result may arrive at most one frame early, and never while the previous result waits, binds or is copied into the ring. A result that breaks either rule stops simulation with an assertion.
- The lane contract is assumed: every ``sof`` is followed by one ``eof``. A ``sof`` inside a frame stops simulation with an assertion and is not recovered.

Changes needed in the contracts:

- ``ingress_buffer`` needs ``input logic arst`` (the global reset, as on ``classifier``), connected in ``switch_core``, so that ``SCHED_RESERVE`` and ``QUEUE_CAP`` are reset by ``arst`` only.
- The switch specification (section Ingress buffer) should say how a multicast store-and-forward frame is admitted when only some of its queues are at the cap, and the interface note (port block, u=2) whether n in ``ECC_INJECT`` counts from 0 or 1, where frames ended with ``in_drop`` and scheduled frames refused for a full ring are counted, and how many bits ``SCHED_RESERVE`` and ``QUEUE_CAP`` keep.
- The top-level testbench's idle test (``tb_idle``) must count frames that the receive model holds before their start (see ECC injection on cut-through frames).
