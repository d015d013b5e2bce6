Ingress buffer
==============

Every port has one ``ingress_buffer`` on ``clk_core``. It writes the port's frames into 64-byte cells as they arrive, queues scheduled frames for cut-through and the other classes per destination, and reads them out through one read port that serves a cut-through reader and two store-and-forward readers. Words are stored with SECDED check bits and corrected on the way out. The ports and the rules the buffer follows are those of the switch specification (sections Ingress buffer, Data formats, Unit ports and Fabric). This note describes the unit as built.

The RTL is in ``rtl/buffer``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ingress_buffer.sv``
     - top level: writer, admission, cut-through ring, header words, frame table, copy sequencer, readers, read pipeline, release engine, registers and counters
   * - ``buffer_freelist.sv``
     - allocation register, linked free list, link RAM
   * - ``buffer_voq.sv``
     - the 27 store-and-forward queues, the head registers, the picked lengths and the head lookup
   * - ``buffer_secded_dec.sv``
     - syndrome stage and correction of the read path
   * - ``buffer_ecc_pkg.sv``
     - the (71,64) Hamming code, its bit positions and the check bits of one lane word

Storage
-------

The data store holds 3072 words of 64 data and 8 check bits, addressed as ``{cell, word}`` with a 9-bit cell and a 3-bit word. A cell is eight words, so there are 384 cells. The store has one write port for the writer and one registered read port for the readers. It is built as three rows of 1024 words. A row that is not read in a slot holds its output at zero through the block RAM output reset, so the rows and the header block merge with an OR instead of a select. No word is read in the cycle it is written, so the store and the other block RAMs whose ports never meet on one address carry ``no_rw_check``, and Yosys adds no bypass for a read during a write.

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
     - 30 x 128 x 9
     - 2 DP16KD
     - copy sequencer
     - head loader
   * - frame table
     - 512 x 31
     - 1 DP16KD
     - end of a queued store-and-forward frame or of a cut-through frame with cells, release engine (count only)
     - head loader, release engine
   * - cut-through ring
     - 16 x 9, 16 x 21
     - LUT RAM
     - classification, frame end
     - cut-through reader, head output
   * - ring flags of 802.1CB
     - 16 x 2 (2), 16 x 1
     - LUT RAM
     - binding, result or release, binding
     - head output and discard reads, the same, cut-through reader
   * - 802.1CB owners and events
     - 32 x 7, 4 x 3
     - LUT RAM
     - binding, result or release
     - event at the head
   * - queue pointers and cells held
     - 32 x 7 (2), 32 x 8
     - LUT RAM
     - enqueue, head load, start
     - enqueue, head loader, start, cap scan
   * - multicast masks
     - 48 x 8
     - LUT RAM
     - enqueue on a multicast queue
     - head loader
   * - head lengths
     - 8 x 16 x 11
     - LUT RAM
     - head load, clearing
     - picked length of each lane
   * - head lookup
     - 32 x 30
     - 1 DP16KD
     - head load
     - every start request
   * - counters
     - 16 x 32
     - LUT RAM
     - flush, one counter a cycle
     - flush, register read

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
     - Hamming check bits. Data bit k sits at position 32 * k[5:4] + c(k[3:0]), where c takes the 16 values below 24 of weight 2 or 3 in rising order of weight and then of value (3, 5, 6, 9, 10, 12, 17, 18, 20, 7, 11, 13, 14, 19, 21, 22). Check bit i covers every position with bit i set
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
     - words (8 bits), valid bytes of the last word, err, head cell
     - at the frame's end
   * - ended count
     - one count for the ring, entries whose frame has ended
     - raised at every frame's end

.. list-table:: Frame, by head cell
   :header-rows: 1

   * - Table
     - Fields
   * - header words
     - ``XK_HDR1`` as it is sent, with the 802.1CB number (store and forward only)
   * - frame table
     - bytes without FCS (10:0), tail cell (19:11), cells (25:20), 802.1CB role 1 (26), copies not yet read (30:27, 1 to 9). The count starts at bit 27, so that it has a byte of its own for the write back

Write side
----------

The lane words, status and ``in_drop`` pass two register stages. The classification result is loaded into one register when it arrives and stays there until it has been bound and copied into the cut-through ring, and its admission decision is computed from that register every cycle, so a decision is at most one cycle old when it is used. The result reaches binding in the same cycle as a lane word that arrived with it. The register can serve as the only copy because two results are always more than eight cycles apart (the preamble, SFD and interframe gap between two frames alone take 20 byte times), and a waiting result binds at the next ``sof``, before the result of the frame after it can arrive. An assertion checks in simulation that no result arrives while the previous one waits, binds or is being copied into the ring.

The writer packs lane words into a 64-bit assembly register, four to a word, and commits a word when it is full or when the lane word carries ``eof``. The register is cleared when the first lane word of a word arrives, not when the word is committed, so it still holds the committed word in the next cycle, when the word is written to the store. The check bits are summed beside it in an 8-bit register as each lane word arrives. Every lane word of a word has the same 16 position codes, and its lane number only adds the word's parity to check bits 5 and 6 and selects which half of its bits counts for the parity bit, so the sum takes about 30 LUTs where an encoder of the whole word took about 90. A simulation assertion compares the sum with the word's own check bits at every store write. The cut-through reader watches a copy of the writer's registered word count and head cell, taken in the same edge as the store write, so a word counts as committed from the cycle after it is stored. The first word of every cell takes the writer's prefetched cell, which is refilled from the allocation register of the free list in the next cycle. Except for a frame's first cell, the writer then writes the new cell's number into the link of the previous cell, one cycle later. The writer never stalls the lane.

The classification result is bound to the frame that is in progress and has none yet. A result that arrives while no such frame exists (before ``sof``, or while the previous frame is still ending) waits and binds at the next ``sof``. The decisions are:

- A scheduled frame (class 3) takes an entry in the cut-through ring, unless the ring holds 15 entries. It is then queued at once and counted as queued.
- A store-and-forward frame is refused for the reserve if ``FREE_CELLS`` is at or below ``SCHED_RESERVE``, and otherwise for the cap if any of its destination queues holds ``QUEUE_CAP`` cells or more. A refused frame is still written, and its cells go back at its end.
- A frame with ``drop`` set, or with an empty mask, is written and returned at its end.

The ``trap`` bit adds the host (bit 8) to the mask.

At the frame's end the writer decides its fate. The frame's mask, class, timestamp and role are taken from the writer's per-frame registers in the cycle after ``eof``, which the next frame cannot yet have overwritten. The frame is clean if its status has no bit set, ``in_drop`` is low and no word was lost for want of a cell or for length. A scheduled frame finalizes its ring entry with its word count, last-word bytes, head cell and err (not clean), and writes its frame table word if it has cells. An admitted clean store-and-forward frame writes its frame table word (length, tail, cells and the number of destinations as reference count) and its ``XK_HDR1`` and hands its head cell to the copy sequencer. The sequencer steps through the destinations from 0 to the highest one in the mask, one a cycle, and writes a queue entry for every destination in the mask, so a frame takes at most nine cycles, plus one for every start request that holds an enqueue. Every other frame returns its cells to the free list.

When no cell is free at a cell boundary the rest of the frame is not stored. A scheduled frame then ends with err at the point where it was cut, and a store-and-forward frame is dropped at its end. Frames over 255 words (2,040 bytes) are cut the same way.

Queues
------

The cut-through ring is 16 entries in arrival order with three pointers: the next entry to fill, the next to start (its mask is ``ct_head_mask``) and the oldest, which the reader retires with its ``XK_LAST`` word. A fourth count passes every entry whose frame has ended. Frames end in ring order and only the newest entry can still be written, so the reader's frame has ended exactly when the count has passed its entry. An assertion checks the order in simulation. The entry is written from the result register in the cycle after binding and shows on ``ct_head_valid`` in the cycle after that, so the binding logic never drives the LUT RAM directly. The cut-through reader reads its header words from the entry's place in the header block, which is not reused before the reader retires the entry. The second header word is written two cycles after binding, from the result register, which the next result cannot replace before then.

Fifteen waiting scheduled frames are far more than the latency allows. A scheduled frame that waits in the ring longer than the cut-through delay minus the path to the pins (about 500 ns) leaves late anyway, and minimum frames arrive 672 ns apart.

There is one store-and-forward queue per destination and class, 27 in all, numbered ``3 * destination + class``. Each is a ring of 128 frame numbers in the queue RAM, with a write pointer and a read pointer. ``sf_head_valid`` shows the valid flags of the head registers.

The head lengths stay in the buffer. A head length is max(n, 60), the length that the guard band counts, which the loader forms from the frame table's length as it loads the head. Every gated lane keeps the lengths of the six heads that its slots can show (its own three queues and the three multicast queues) in a LUT RAM of its own, 16 words of 11 bits of which six are used, so that the eight lanes read in the same cycle. The loader writes a length into the RAM of the queue's lane, or into all eight for a multicast queue, at the address of the queue's side and class. For each gated lane e the fabric names one class on ``sf_pick[e]``. The buffer registers the pick as it enters, reads the RAM at the named class and the side that the slot shows, and registers the result on ``sf_pick_len[e]`` (8 x 11 flip-flops, 0 when no class is named). The address takes the class from the pick's bits 2:1, which is exact because a pick names at most one class, and a simulation assertion stops on a pick that names two. The LUT RAMs have no reset. The queue RAMs are cleared in the 30 cycles after a reset, while the loader steps through the queues, and every lane's length RAM takes a zero at each of those steps. The picked length is held at zero until the clearing ends. Only the 88 registered lengths go to the fabric. The length therefore leaves the buffer two cycles after the pick, and the fabric registers it once more as it enters (fabric note, Head lengths). No compare follows it on its way across the die. The host destination has no guard band and no picked length. In simulation the buffer also shows its head lengths on ``sf_head_len``, which feeds only the fabric's length check. The loader also copies the frame's role 1 bit into the head, and each slot shows it on ``sf_head_replicate`` from the same next state as its valid flag, because lanes 0 and 4 count an R-tag for such a head (fabric note, Guard band).

The head loader visits the queues in turn, one a cycle. It stays on a queue whose head register is empty while the queue's two pointers differ, and loads its oldest entry: the entry is read and registered, the frame's length is read from the frame table, and the head is loaded in the fourth cycle. The read pointer moves on when the load starts, so entries wait behind a head exactly while the pointers differ, and no per-queue flag is kept for them. The loader reads the write pointer through the enqueue's port, so it neither loads nor moves on in a cycle with an enqueue. The loaded queue and the started queue are each decoded in two parts (bits 1:0 and 4:2), and the parts enable the head register and ``sf_head_valid`` of that queue.

The head's frame, cells, tail cell and the bytes in its tail cell are also written to the head lookup block by queue number. The block is read with the queue of every start request, so a start finds them registered in the cycle that takes it. A head is written before its queue shows valid, so no start reads a head while it is written.

An enqueue that finds its queue holding no cells leaves a jump, and the loader takes it in place of its next step. A frame queued alone therefore shows its head six cycles after its enqueue. For a frame to destination d that is 9 + d cycles after its ``eof`` lane word has passed the input registers, because the copy sequencer steps through the destinations from 0, and a start request that holds the enqueue adds its cycle. The loader finishes a load in progress before it jumps, which adds up to four cycles. Only the first of several such enqueues jumps. The copy sequencer enqueues in rising queue order, so the loader's round from the first copy reaches the others a few steps later.

The cells held by a queue are one 8-bit count in a LUT RAM, raised at enqueue and lowered at start. A start request holds the enqueue of its cycle, and the copy sequencer waits with it, so the two updates never meet on the one write port. Every per-queue LUT RAM has a single read port. The cap scan reads the count through the update port in cycles with neither an enqueue nor a start request, one queue a cycle, and holds in the other cycles. The count read is registered with a one-hot copy of its queue number, which enables that queue's flag, and the flag follows its read by two cycles. A minimum frame takes 40 cycles on the lane with its gap, and in that time it brings at most nine enqueues and the two readers at most two starts, so a round of 27 queues takes under 40 cycles at line rate.

Eight bits hold every count the queue can reach. A frame is admitted only while its queue's flag is clear, and the flag is at most one round old. The writer admits one frame at a time, and a frame of one cell already takes 40 cycles on the lane, so at most two frames are admitted on a flag that is out of date. With ``QUEUE_CAP`` limited to 120 and a queued frame at most 24 cells (1,528 bytes), a queue holds at most 119 + 3 x 24 = 191 cells. An assertion stops simulation if an enqueue would take a count past 255.

Multicast queues
----------------

A frame read once for several lanes must reach all of their arbiters as one head at the same time. Copies on separate queues cannot do that, because the copy sequencer and the head loader bring their heads up one queue after another, over some 30 cycles for seven copies. The buffer therefore has three multicast queues, one per class, numbered 27 + class.

- Memories. The multicast queues use the same queue RAMs as the others. The queue entry block holds 30 rings of 128 in its 4,096 entries, and the pointer, cells-held and head lookup RAMs have 32 words each. The port mask of every queued multicast frame goes into a 96 x 8 LUT RAM, at the class and the low five bits of the queue's write pointer, so a multicast queue takes at most 31 frames behind its head. No block RAM is added.
- Enqueue. An admitted clean store-and-forward frame with two or more of ports 0 to 7 in its mask is queued once, on the multicast queue of its class, with those port bits. A trapped frame's host copy is queued on the host queue in the same job. The frame is refused at the cap when its multicast queue is at the cap, when the queue holds 29 frames or more behind its head (two admitted frames may still be on their way), or when its host queue is at the cap. It is never queued per destination instead, because its copy on a lane whose slot is still waiting for an older multicast frame of the same stream would leave before that frame.
- Copy sequencer. A frame end and one split per class wait in registers of their own, and the sequencer takes one job at a time, the frame end first. A frame end therefore reaches its first enqueue one cycle later than before.
- Slots. The fabric sees one head per lane and class. Slot (e, c) shows either queue (e, c) or the multicast head of class c, and ``sf_head_mc[e][c]`` tells which. A slot turns to the multicast side when its queue is not held, and back when its queue is held and no shown multicast head of the class is meant for the lane. Either turn waits for four cycles with the slot's valid flag low, which the fabric's length path needs (fabric note, Head lengths). The valid flags and the side flags leave the buffer from registers, loaded from the next state of the heads, so no cycle is added.
- Queue flags. Each port queue has a held flag (cells not zero) and a deep flag (more than ``DEEP_CELLS``, one cell). Both are written from a register of the new cell count one cycle after each enqueue or start, so they are exact two cycles after it and no compare sits on the count's write path.
- Join room. ``lane_room`` gives each lane's backlog less 12 ticks in 32-tick steps, rounded up, and a bit for a lane still taking a frame (specification, Ingress buffer), registered as it enters (``room_in``). At its load a head keeps n[10:5] and n[4:0] > 26 of max(n, 60) (``head_steps``, ``head_odd``), and the next cycle forms its limit ``mc_limit`` = 47 - steps - odd, with ``mc_never`` for a head too long for any lane. Each lane's steps are compared with the limit of one class a cycle, in turn, into the register ``over``, with the limit selected a cycle ahead, so each lane needs one compare for the three classes and a lane is behind for the head within three cycles after its room enters. A lane of 7 steps or fewer (236 ticks) runs short of work. A head of any length therefore waits for its own limit, where the three flags of the earlier design gave heads of 512 bytes or more no limit at all.
- Settle. No lane is ready for a head in its first 14 cycles (``settle``). Its flags on ``sf_mc_wait`` reach the arbiters' candidates 4 cycles after the load, and a frame of another port that was picked before can still be granted up to 3 cycles later. That start reaches ``over`` through the backlog, ``lane_room``, ``room_in`` and the compare of its class up to 7 cycles after it, so the head is never shown on a room older than its hold. The count of the wait runs from the load, settle or not.
- Lanes of a head. At its load a multicast head takes the lanes of its mask that are not declined. A lane whose queue of the class is deep is left out while some lane of the mask runs short of work, and kept otherwise. A lane whose queue holds one cell is kept, because that is usually the split copy of the frame before, which is read within about 30 cycles. Lanes are only ever removed from a head after its load, never added, because a start for it may already be on its way.
- Declined lanes. A lane that was shown a head, is not among the lanes of a start that took it and is not behind for the head is declined in its class. The fabric left it out because it is bound to another port's frame or closed, and that usually lasts longer than one frame. A lane that is behind is never declined, and its flag is cleared, because the wait below covers it. The flag is cleared when the lane turns ready again, after its split copies have been read. Until then the heads of the class leave the lane out at their load, so no head waits for a lane that the fabric would not join, and the lane costs copies only on itself. A split at the time-out declines no lane, because it also comes when both readers are held by split copies of backed-up lanes, and declined idle lanes would then read every copy alone.
- Shown together. A head stays off every slot until each of its lanes is ready: its slot is on the multicast side, its queue is not held, no reader of the buffer has held the lane in the last 8 cycles, the head has settled, and the lane is not behind. The 8 cycles cover the XK_LAST word's way through the crossbar, after which the fabric frees and settles the lane. A head still waiting after ``MC_WAIT`` (48) counted cycles is shown without the lanes that are not ready, which leave it. All lanes of a head therefore pick and test it in the same cycles and propose it together.
- Free wait. The count runs only while a lane of the head runs short of work and is within the head's limit, because only that wire can run dry while the head waits. A lane short of work that is over the limit, as every lane is for a long head while lanes that fell behind together drain, does not count, so those lanes are waited for until they reach the head's own limit. A lane short of work that waits only for its own split copies or its reader counts, because a closed gate can keep those copies for as long as it is closed. Lanes that fell behind together, over their join limit or with split copies on their queues, are then waited for until the first of them runs short, and read their split copies meanwhile, so the head is joined again once they have caught up.
- Lanes held. From the load of a head to its start, or to the time-out that takes it off the slots, ``sf_mc_wait`` flags every lane still in the head with the head's class, from a register. The fabric then gives those lanes no store-and-forward frame of that class or below from another ingress port, while the port's own heads of the class still pass (fabric note, Store-and-forward multicast). Without it, other ports that keep a lane loaded would hold it over the limit for good, and a lane that came within its limit, or was waiting only for its split copies to be read, would take another port's frame between the end of the wait and the start and leave the limit again. While the multicast queue of class c holds frames, the lanes of its last head are flagged for class c - 1 as well, so that in the cycles between two heads no lower class takes them, as the class order would not let it beside a unicast frame of class c.
- Own heads held back. While a multicast head is shown, the port lanes show no head of their own queues. The fabric puts joined lanes before a lane that proposes the port alone only among the proposals of one cycle, and an own head proposed a cycle earlier would take a reader from the head. While a head waits and at most one store-and-forward reader is free, only its lanes show their own heads, unless it waits for a lane over its join limit, which cannot start before that lane's backlog falls. A split copy to a lane loaded from another port is read at that lane's wire rate, and would otherwise hold the last reader for up to a frame time.
- Joined start. ``start_lanes`` names the lanes of a start. A start whose lanes show the multicast head in their slots takes that head into a store-and-forward reader with mask J = ``start_lanes``, and any other start takes the queue of its one lane. In the same step the lanes of the head's mask outside J go to the split register of the class, and the sequencer queues each of them on queue (e, c). The next head of the class is not loaded before that split is done, so its lanes are decided with the split copies already in their queues.
- Time-out. A head that no start has taken 64 counted cycles after it was shown is taken off the slots. A cycle in which a lane of the head is still bound to another frame (``lane_room`` bit 6) is not counted, because a lane that took a 1,518-byte frame just before the hold moves it for about 380 cycles. Twelve cycles after it leaves the slots the head is split with J empty through the start lookup, in a cycle that brings no start. A start that was already on its way in those 12 cycles takes the head as a joined start, and the split then finds no head and does nothing. A head shown to no lane is split at once. Lanes that stay busy or closed therefore never hold the queue.
- Cap. A split copy whose queue is at the cap is dropped and counted at the cap (0x11, one count per copy), and the frame keeps its other copies.
- Release. The frame table's copy count is the number of copies queued, host included. A reader's release event carries the number of lanes of its mask, and the release engine lowers the count by that number, or returns the frame when no copy is left. The copies dropped in a split lower it in one event of their own, which the engine takes after the readers' events and which sends no done pulse.

The joined start and the split do not change the reserve, the cut-through ring or the read slots. A joined read takes the read slots of one copy.

A lane of the mask that is loaded from another port beyond its line rate is behind at most loads. While the other lanes run short of work the heads are shown without it after their wait, and once its queue is deep they leave it out at the load, so its copies go to its own queue, where those that its egress cannot carry are dropped at its cap. Whenever it has caught up and turns ready, the next head includes it again. The other lanes keep taking every head together, because the fabric never lets a lane that proposes alone take the start from joined lanes (fabric note, Store-and-forward multicast). A lane that was left out only once, because it was busy at one start, reads its split copies at more than twice its wire rate, turns ready and then joins again (unit case ``mc_rejoin``). The read bandwidth that this needs is worked in the budgets note (Store-and-forward multicast).

``model/buffer_multicast.m`` checks these rules at frame level. It has three lanes, two streams (one to all three lanes and one to lane 2 alone, which fills lane 2's queue), four frames, lane queues of two entries, a multicast queue of two and two readers. A lane carries one frame at a time, as the fabric's lane binding does. Frames arrive, and the multicast head is loaded with any set of the lanes of its mask. This covers both the declined lanes that the RTL leaves out and the deep lanes that it takes while no lane of the mask runs short of work. The join room of each lane is chosen afresh at every show, because the fabric can change it in any cycle. A head is shown at any time without the lanes that are not ready, and a lane over its join limit is not ready. A slot turns between its queue and the head as in the RTL. A shown head starts on one lane or joined on any set of lanes that show it, is split when no start takes it, and ends. A split hands its copies to a sequencer that queues or drops them one at a time. The model checks that the copy count always equals the copies still owed, that every owed copy is queued, being split or being read, that a free frame is nowhere, that no lane gets a copy twice or before an older frame of its stream, and that every frame can leave. It passes with 829,372 states in about 83 s on two threads. Each of five broken variants fails:

.. list-table::
   :header-rows: 1

   * - Variant
     - Fails on
   * - per-destination fall-back when the multicast queue is full
     - a copy before an older frame of its stream
   * - a lane taken as ready while its own queue holds frames
     - a copy before an older frame of its stream
   * - a joined read that lowers the count by one
     - the copy count
   * - a head loaded before the split of the one before is done
     - a second split meets the first in the split register
   * - a lane over its join limit kept in the head at the show
     - a copy before an older frame of its stream

A slot on the multicast side whose queue has just taken a split copy may not have turned back when the next head is loaded, so readiness tests the held flag as well as the slot's side. The second variant drops that test, and the model then finds the next head joined on the lane ahead of the split copy. The fifth variant keeps a lane over its join limit in the head when it is shown, and the model then joins that lane on the next head while its queue still holds the split copy of the frame before.

The model leaves out the cycle timing of the slots, the four quiet cycles, the 8 cycles of a lane after its reader, ``MC_WAIT`` and the backlog that stops its count, the head lengths and room figures, the declined flags, the fabric's 8-cycle hold after a joined start and its choice between rivals, the 12 cycles before a split, the readers held back for a head, cells and the free list (``buffer_protocol.m`` covers those for unicast copies), and the host copy. Its multicast queue keeps two entries, where the RTL holds 29 frames behind the head. Because any lane may be left out at a load and the room is free at each show, the model does not check when a lane is declined or which deep lanes a load takes, only that no such choice loses, repeats or reorders a copy.

Read port
---------

Reader 0 is the cut-through reader and readers 1 and 2 are the store-and-forward readers. A start from the fabric is registered with its queue number and taken in the next cycle. A cut-through start takes the next ring entry, and a store-and-forward start takes the head of the queue named by its lanes and class (see Multicast queues) into the first free reader, with those lanes as its mask. A start that the buffer does not expect (reader busy, queue empty, destination or class out of range) is ignored and stops simulation with an assertion.

Each reader sends ``XK_HDR0``, ``XK_HDR1``, its data words and an ``XK_LAST`` word that carries the last data. For a store-and-forward frame ``XK_HDR0`` is zero. A header word takes a read slot and is read from the header block in the same way as a data word from the store. ``XK_HDR1`` carries the ingress timestamp, the port number, the 802.1CB role, ``vlan``, ``rtag``, the sequence number of a frame of role 1, the class and ``sched``. A cut-through frame's number is kept in a 16-entry table beside the ring and merged into the word as it is read (802.1CB below). A reader may issue a word when every lane of its mask showed ``lane_ready`` in the previous cycle, the word has been committed and the reader knows its cell. A store-and-forward reader takes the frame's tail cell and the bytes in it from the head lookup at its start and starts with its head cell as its current cell. Its word is the last one when its current cell is the tail cell and its word index the last word in that cell. A cell that arrives from the link RAM is compared with the tail as it arrives, and the result is registered before the reader uses the cell, because the link RAM has no output register and its data arrive late in the cycle. The cut-through reader compares its word index with the frame as it grows. At a cell boundary the reader reads the link of its current cell, which costs the cut-through reader two cycles and a store-and-forward reader three. The other readers use those slots. The cut-through reader has every slot it can use, and the store-and-forward readers alternate in the rest.

The err bit of ``XK_LAST`` is set when the frame was not clean (cut-through only), when any word of the frame was uncorrectable, or when nothing was left to send after the writer stopped storing the frame. In that last case the ``XK_LAST`` word carries no data (eight zero bytes). ``ct_done`` or ``sf_done`` is pulsed when the release engine takes the reader's release event (see Release of cells), at the earliest two cycles after the reader issued its ``XK_LAST`` word. The reader takes no start before its pulse.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - slot given to a reader, store address presented
   * - 1
     - store rows and header block merged (a block that is not read outputs zero)
   * - 2
     - syndrome and overall parity
   * - 3
     - correction, err of ``XK_LAST``, counters
   * - 4
     - ``xout`` valid

A change of ``lane_ready`` in cycle c is used for issue from cycle c + 1. The last word issued against the old value is on ``xout`` in cycle c + 4, which leaves 8 of the 12 cycles that the specification allows for the fabric and the egress lane, and they take all 8 (2 on ``lane_ready``, 6 on the words). The start signals are registered as they enter (``start_valid_in`` and its fields), and the queue lookup follows that register. After a start in cycle t the head signals of that queue change in cycle t + 3 (valid low, or the next entry of the cut-through ring), one cycle later than without the input register. A following store-and-forward head shows from cycle t + 7 if the loader stands on that queue, and otherwise once the loader reaches it, which is at most 27 steps away plus four cycles for every other head it loads on the way. That is within 40 cycles when no other queue loads, and well before a minimum frame of the same queue has left the egress (52.5 cycles), so the egress sees no gap.

Release of cells
----------------

Cells that were never used are handed out by a counter after reset. After that the free cells are a linked list through the link RAM with a head, a tail and a flag that the list holds a cell. Once the head is known, the list holds exactly one cell when the head is the tail, which decides whether a pop empties it. The allocation register always holds one free cell when one exists. It is refilled from the list head in the cycle after the writer takes it, and the new head arrives from the link RAM one cycle later, so a cell can be taken every second cycle (two lane words is the shortest frame). The writer's prefetched cell adds one more cell of buffering in front of it.

``FREE_CELLS`` is a count that the writer's use of a cell lowers and a splice raises, because the other moves of a cell (counter, list, allocation register, the writer's prefetched cell) keep it free. A frame goes back in one step: its chain is spliced onto the tail of the list by writing the tail's link. The writer's link write has priority over a splice. A splice in the cycle that pops the last listed cell loads the head and the tail from the chain itself and cancels the pop's link read. This is the case that the free-list model was written for (see below).

The free list shares ``rst`` with the rest of the buffer and takes no transfer while it is asserted. ``rfree_ready`` and ``lrd_grant`` are held low by ``rst`` itself, not by a register, and a link write from ``wlink_valid`` is ignored, because the link RAM is not reset and would otherwise keep it. The allocation register is empty in reset, so no take can happen, and ``used`` and ``wfree_valid`` change no state. In the first cycle after the reset both ports take a transfer as usual. The allocation register is filled from the counter in that cycle and is valid from the next.

The allocation register is empty for at most one cycle at a time while the counter or the list holds a cell, which is the cycle after a take (or the first cycle after a reset, or the cycle after a chain goes into an empty list). A simulation assertion in ``buffer_freelist`` stops on a second empty cycle.

Each reader holds the release event of its last frame from its ``XK_LAST`` word until the release engine takes it, and the engine takes the cut-through reader's event first. An event is the head cell, a cut-through flag and a flag for a cut-through frame that stored no word, all of them registers that the reader keeps until its next start. The reader's done pulse is sent when its event is taken, so the fabric cannot start it before. When all three readers end at once, the last is free about nine cycles after its ``XK_LAST`` word. The release engine takes one event, reads its frame table word and latches the count, tail and cells a cycle later, then acts on it, so it takes at most one event every three cycles and the count it reads always follows the last write. It takes no event in a cycle in which the head loader reads a length, because both reads use the one read port of the frame table. It returns a cut-through frame at once. For a store-and-forward copy it returns the frame if this was the last copy and otherwise writes the count back one lower. The writer's initial count write has priority over a decrement. The writer's own returns (dropped frames) wait in one register in the free list and are served before reader returns.

Registers
---------

Port unit 2. The configuration registers are acknowledged in the cycle after the request. The seven counters are 32-bit words in a LUT RAM. Each counter has a 3-bit pre-counter that takes every event, and the pre-counters are added into the RAM in turn, one a cycle, so a pre-counter holds at most seven events. A counter read waits for the flush of its counter and returns the sum written then, so it is acknowledged 2 to 8 cycles after the request. The RAM is never cleared. Its entry 15 is never written and holds the zero it is configured with, and each counter adds to that entry instead of its own until its first flush after a reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Behaviour as built
   * - 0x00
     - ``SCHED_RESERVE``
     - 10 bits. A written value over 1023 is kept and read back as 1023. Reset by ``arst``, kept over ``rst_core``
   * - 0x01
     - ``QUEUE_CAP``
     - 10 bits, written values saturate at 1023 as above. Values over 120 act as 120, because a queue holds at most 127 frames and the cap flags may be one scan round old. Reset by ``arst``, kept over ``rst_core``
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

The read port delivers 64 bits a cycle, 5 Gb/s. An egress lane drains 16 bits a cycle, so a reader held back by ``lane_ready`` uses at most one slot in four, and three readers use at most 75%. Header words add two slots per frame. A minimum frame (60 bytes without FCS, 84 bytes with preamble and gap) is 52.5 cycles on the wire and takes 10 slots, so a reader keeping pace with it uses 19% of the slots. A 1,514-byte frame is 961 cycles on the wire and takes 192 slots, 20%. The two cycles the cut-through reader loses at each cell boundary cost it 20% of its own rate, and the three of a store-and-forward reader 27%, so every reader still runs at more than twice the rate of the lane. The release engine and the copy sequencer use no read slots.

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

The third area round changed three things that the models touch, and none of the rules. A reader now holds its own release event until the engine takes it, where the free-list model has a two-entry release queue, and its done pulse waits for that, which the protocol model's late free-reader count already allows. The free list decides an empty list by a flag and a head-equals-tail test in place of its count, and simulation checks both against a length that it keeps. The head loader visits the queues in turn, which the protocol model does not model. The models were run again unchanged and pass as before (772,277 and 2,677 states, both variants fail).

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

The first case is at the unit ports. The second needs the list nearly empty at an exact cycle, which traffic at the ports rarely reaches, so it is a test of ``buffer_freelist`` alone with the list held near empty. The RTL asserts in simulation that the allocation register is never empty for two cycles in a row while a cell is free, which is the model's invariant. The third is checked by the fabric's hold and the buffer's assertion on unexpected starts.

Verification run
----------------

The committed unit test is ``tests/unit/ingress_buffer/run.sh``. Its file list includes ``rtl/common/counter_bank.sv``, which the buffer no longer uses, and the buffer's RTL stays in its five files.

Every step of the second area round (below) was checked with:

- the unit test (Verilator 5.046): 14 of 14 cases pass;
- the short top-level list (``make -C tb/top ci``): ``qspi_first``, ``ci_smoke``, ``no_schedule`` and ``window_edges`` pass;
- ``make lint``: clean.

The assertions added in that round were each seen to fire on a broken copy of the RTL run through the unit test (``BUFFER_RTL``): the header-word collision check when cut-through frames also wrote a stored frame's ``XK_HDR1`` at their end (``ct_cut_through``), the start check of ``buffer_voq`` when requests of class 1 were dropped (``sf_lengths``), and the ring order check when a frame's ring index was off by one (``ct_bad_status``).

The port-level smoke test and the four-state check of the first round used testbenches outside the repository and were not run again. The protocol models were not run again in the second round, because no rule that they model changed.

Every step of the third round was checked the same way, with the unit test at every change and the short top-level list at every commit. Its new assertions were seen to fire on broken copies: the queue cell check when enqueues added 60 cells too many with the cap flags held low, and the loader check when the one-hot position stopped at queue 13. The free-list checks did not fire in the unit test on a copy whose last-cell test ignored bit 0, because traffic at the ports never leaves the list near empty. A testbench of ``buffer_freelist`` alone, outside the repository, ran the new and the previous free list side by side for 400,000 cycles of random allocation and release, with the list holding 0 to 2 cells in 13,708 of them. Every output matched, no cell was allocated twice, and the broken copy tripped the list-flag check within 1,500 cycles. The unit test ``tests/unit/buffer_freelist`` now covers the same ground in the repository, with the list holding 0 to 3 cells in 67% of 250,000 random cycles and the model's counterexample at chain lengths 1, 2, 3 and 5.

Every step of the fourth round passed the unit test (14 of 14) and ``make lint``. The short top-level list passed at 00c24d1, 60b2a25 and 1712bbf, and the full list (``make -C tb/top full``, 18 scenarios at full length) passed 18 of 18 at 00c24d1 and at 1712bbf. Its new assertions were seen to fire on broken copies: the check that a queue holding no cells is empty when enqueues added no cells, and the check that the loader and the cap scan clear the same queue when the scan did not step while clearing. A copy whose counters added to their own entries from the first flush after a reset failed ``core_reset`` with seven counters read as nonzero. The protocol models were not run again, because the cell protocol and the free list are unchanged.

The picked lengths (960803b) are checked by the unit test, which names a random class or none for every lane at each falling edge and compares ``sf_pick_len`` two edges later with max(n, 60) of the head it named as that head stood one edge later, except while ``rst_core`` is asserted. The test also checks that a started queue shows no head three cycles after its start, which fails when checked a cycle earlier. A copy with the class bits of the select crossed fails the unit test. The fabric's unit test and the top-level runs check the lengths again through the arbiters' length check.

At 73c92f3 the free-list assertion on the allocation register fired on a copy that refills the register a cycle late after a take from the list, which the earlier bound of two empty cycles let pass, and the free-list unit test passed 9 of 9 and the buffer unit test 14 of 14. Gating the two handshakes and the link write with ``rst`` adds 19 LUT4 to the unit (cost 2,146 at b2c2493, 2,165 at 73c92f3), about the spread that ABC gives for one design. Out of context, with the same tools:

.. list-table::
   :header-rows: 1

   * - Seed
     - b2c2493
     - 73c92f3
     - Worst path at 73c92f3
   * - 1
     - 122.58 MHz
     - 116.95 MHz
     - a reader's ``lane_ready`` state through the slot grant into a store row's output reset, 6.27 of 8.55 ns in routing
   * - 2
     - 120.71 MHz
     - 120.83 MHz
     - the link RAM's read port into a reader's cell register

The fifth round was checked against the buffer of 94baccb in a lockstep testbench outside the repository, which ran both side by side and compared every output in every cycle. Its stimulus was random frames with bad status, drops, traps and multicast masks, 802.1CB results, releases and numbers, register writes of every configuration register, counter reads, stretches of low ``lane_ready``, a fabric model that starts every head it may, and core resets. On 9dca49f it ran 1,000,000 cycles on each of seeds 1 to 3 without a mismatch, with 126 to 168 discard reads and 168 to 176 toggles of ``err_uncorrectable`` per seed, and a heavier mix of short scheduled frames with lookups ran 500,000 cycles on each seed with 634 to 651 discard reads. Three faults planted in copies of the step they belong to each failed it: a discard flag left set at binding (first at cycle 20,827), the binding taking the result RAM's own turn (cycle 6,825) and syndrome bits 5 and 6 crossed (25,954 mismatching cycles). The unit test gained the case ``cb_results`` (18 cases), which passes on the RTL of 94baccb and fails on the second of those copies. The assertion on the summed check bits fired in the unit test on a copy that summed every lane word as lane 0.

The join-room cases drive ``lane_room`` from the testbench in place of the fabric, and the fabric model joins every free lane that shows the head. The bench gives each lane its room in the 32-tick steps of bits 5:0, which are what the buffer compares, with bit 6 for a bound lane, and a lane is idle (0 steps) unless the case sets it. The fabric's encoding of the backlog into steps is checked in its own unit test. A head is tested at the last step within its join limit L and at the step above it:

.. list-table::
   :header-rows: 1

   * - Head
     - L (steps)
     - Over (steps)
   * - 60 bytes
     - 45
     - 46
   * - 100 bytes
     - 44
     - 45
   * - 1,000 bytes
     - 16
     - 17
   * - 1,518 bytes
     - 0
     - 1

A lane at 7 steps runs short of work, and one at 8 steps does not. Lanes meant to be far over every limit are set to 63 steps. All eight cases pass on the RTL of cdf4db8 (26 of 26), and on the branch head, where the compare takes one class a cycle, the settle is 14 cycles and the count runs from the load, with the window of ``mc_room_wait`` and ``mc_room_short`` moved to 32 to 42 cycles (26 of 26). Each was also run on a copy of ``buffer_voq.sv`` with a fault of the last column (``BUFFER_RTL``) and failed. The faults marked cdf4db8 were planted in that commit. The others were run on ae6cf91, or on 71ed0ac for the bound lane, with the bench of that time, which set the same steps from a backlog in ticks:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Faults that fail it
   * - ``mc_room_none``
     - a 60-byte head to lanes 2, 3, 5 and 6 at 46 steps, then at 45
     - no head on any slot of class 0 and no start for 1,000 cycles, then the head on all four lanes in one cycle and one read
     - the limit one step higher or lower (48 or 46 less the steps of the head), or the wait counted at any backlog
   * - ``mc_room_wait``
     - a 60-byte head to lanes 1 to 4 with every lane idle, then one with lanes 1 and 2 at 63 steps and lane 3 at 7, their own queues not started, then a third head with all four lanes at 32 steps
     - the first head shown after its 14 settling cycles (26 cycles after its last word at the branch head). The second shown to lanes 3 and 4 alone, 32 to 42 cycles later than the first (34 measured), because its 48 cycles count from the load while lane 3 is short of work and within the limit, and split copies for lanes 1 and 2. The third waits while they hold those copies and is read once for all four
     - ``MC_WAIT`` of 40, or the count held during the settling cycles, both on the branch head (each fails this case and ``mc_room_short``). On cdf4db8, with the window of that rule: no settling cycles (the first head 11 cycles after its last word), the wait counted while any lane of the head is short of work, ready or not, or the wait stopped while a lane is over its limit (the second head not shown in 200 cycles)
   * - ``mc_room_size``
     - heads of class 1 to lanes 0, 5, 6 and 7: 100 bytes at 45 steps, then 44, and at 7. 1,000 bytes at 17, then 16. 1,518 bytes at 8, at 1 and then idle. 60 bytes at 8 steps with lane 5 bound and no start for 300 cycles, then lane 5 free and starts
     - each head off every slot of its class for 300 cycles over its limit (30 cycles at 1 step), then shown to all four lanes in one cycle and read once. The 100-byte head at 7 steps is shown within 40 cycles. The 60-byte head is shown to all four lanes while lane 5 is bound, stays on them for the 300 cycles, and is read once after lane 5 is freed
     - the time-out counted while a lane is bound (the head leaves its slots 64 cycles after the show), heads of 512 bytes or more given a limit of 63 steps, the limit one step higher or lower, short of work up to 15 steps, or no settling cycles (also on cdf4db8)
   * - ``mc_room_short``
     - 1,518-byte heads of class 0 to lanes 0, 5, 6 and 7: one on idle lanes, one with every lane at 3 steps and then idle, and one with lane 0 idle and lanes 5 to 7 at 3 steps
     - the first shown to all four lanes (24 cycles after its last word). The second on no slot of class 0, with no start and no split, for 600 cycles while every lane is short of work and none is ready, then shown to all four lanes in one cycle once they are at 0 steps and read once. The third shown to lane 0 alone 46 to 56 cycles later than the first (48 measured), and read four times in all, once joined and three split copies
     - the wait counted while any lane of the head is short of work (the second head split after 71 cycles, its copies shown on their own slots, the third 36 cycles after the first), the wait stopped while a lane is over its limit (the third head not shown in 200 cycles), or ``MC_WAIT`` of 40 (the third 40 cycles after the first), all cdf4db8
   * - ``mc_queue_cap``
     - 40 frames of 60 bytes with masks alternating between ports 1 to 3 and ports 4 to 7, every lane at 63 steps and no start, then idle lanes with starts
     - 30 frames queued (the head and 29 behind it, ``FREE_CELLS`` 354) and 10 refused and counted at 0x11. Then every copy on the lanes of its own mask and all 384 cells free
     - refusal at 13 frames behind the head (``FREE_CELLS`` 370)
   * - ``mc_deep_lane``
     - lane 6 holds a 100-byte frame of its own (two cells) when a 60-byte head to lanes 5 to 7 is loaded in class 2
     - with lanes 5 to 7 at 32 steps the head waits for lane 6 and is read once for all three. With lane 5 at 7 steps it is shown to lanes 5 and 7 in under ``MC_WAIT`` cycles, and lane 6 takes a split copy
     - deep lanes always left out
   * - ``mc_decline_limit``
     - a 60-byte head shown to lanes 1 to 3 at 7 steps and started 4 cycles after the show on lanes 1 and 2 alone, with lane 3 kept at 7 steps or raised to 46 at the show, then a second head while lane 3 holds its split copy
     - kept within the limit, lane 3 is declined and the second head is shown to lanes 1 and 2 in under ``MC_WAIT`` cycles. Over the limit, it is not declined and the second head waits ``MC_WAIT`` for it
     - no lane ever declined, or lanes over the limit declined (the over test left out of both terms of the declined flag)
   * - ``mc_hold_flags``
     - a 60-byte head of class 0 to lanes 1 to 3 at 32 steps with lane 2 at 46, then at 45 with starts held off for 40 cycles after the show. A second such head with every lane at 32 steps and no start. A 1,000-byte head with lanes 1 and 3 at 16 steps and lane 2 at 17, then at 16. Four 60-byte frames of class 1 to lanes 4 to 6 at 63 steps, then at 32
     - ``sf_mc_wait`` set for class 0 on lanes 1 to 3, and on no other bit, within 40 cycles of the last word, in each of the 300 cycles of the wait and the 40 of the show, and clear within 8 cycles of the start. The second head keeps them for 60 cycles after its show and clears them at its time-out (65 cycles after the show, at most 72 allowed), and its three split copies are read. The 1,000-byte head keeps them for 300 cycles and clears them after its start. Lanes 4 to 6 set for classes 0 and 1 while the class 1 heads are held, for class 0 until the last of the four is started, and no bit 8 cycles later
     - flags dropped while the head is shown (99 cycles wrong), flags only while a lane is over its limit as before ae6cf91 (102 cycles wrong), or flags kept to the split after the time-out (7 cycles wrong)

The wait of a head does not count while none of its lanes is both within the limit and short of work. The 1,518-byte limit of 0 steps lies under the 7 steps of short of work, so in ``mc_room_short`` every lane runs short of work long before any is within the limit, and a wait counted at any short lane would split the head to four own queues. A backlog far over the limit keeps the heads of ``mc_queue_cap`` off the slots, because a head that is shown and not started leaves through a split after 64 cycles and the queue would never fill. In ``mc_decline_limit`` the starts are held for 4 cycles after the show, so that the raised backlog has passed ``room_in`` and the over register before the start. The case also passes with the start in the cycle of the show. A copy that leaves the over test out of the start term of the declined flag alone passes every case, because the flag is cleared in the next cycle while the lane stays over its limit. The lanes left out in ``mc_room_wait`` are at 63 steps when the head is started, and no head follows the split in ``mc_deep_lane``.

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

Head loader and the rx_clock_stop scenario
------------------------------------------

The full-length ``rx_clock_stop`` scenario failed from the third area round on (commit 1da4026) and passed before it. Frame 110, a scheduled frame from port 3 to port 4, was dropped as late by port 4's transmit MAC where the reference model forwards it:

.. code-block:: text

   ERROR frame 110 after-ct port 3 SFD 140.933 us tick 17490 len 200 class 3: port 4: missing (whole) (model: forward, phase 15896)
   RESULT rx_clock_stop FAIL

The round-robin head loader of that round showed a store-and-forward head about 16 cycles after its enqueue, against 6 with the priority encoder before it. A store-and-forward frame of port 5 therefore ended on port 4 about 128 ns later, and port 4's transmit MAC was still discarding the late-dropped frame 109 when frame 110 reached its release time. The buffer is within its contract either way. The scenario is sensitive to the slower head because neither the reference model nor the checker counts the time the transmit MAC spends discarding a late frame.

The loader now jumps to a queue that an enqueue finds empty (see Queues), which costs 4 cells on the unit alone (2,060 to 2,064). In the unit test, 153 of the 194 heads of frames queued into an empty queue show six cycles after their enqueue, and the mean is 9.6 cycles where it was 20.6. The remaining ones wait behind the loads of other queues, mostly the other copies of a multicast frame. The full-length runs at this step:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Before
     - After
   * - ``rx_clock_stop``
     - fails (frame 110)
     - passes, 108 copies checked
   * - ``no_schedule``, ``congestion``, ``line_rate``, ``guard_band``, ``launcher_mix``
     - pass
     - pass

Timing and resources
--------------------

Area is measured on the unit alone with ``synth_ecp5 -nowidelut``. The cost figure counts the logic cells that the packer needs: one per LUT4, two per CCU2C, and six per DPR16X4, because a LUT RAM blocks four cells in RAM mode and the slice of its write port. Timing is from ``make build/ooc/ingress_buffer/done``: LFE5U-85F, speed grade 8, CABGA554, static placer, seed 1, one thread, ``clk_core`` constrained to 104.2 MHz, a third above its rate.

The first area round (counters in ``counter_bank``, one copy of the classification result, head lengths from a table, a ring of 16 entries) took the unit from 4,837 to 3,499 LUT4 equivalents, counting a LUT RAM as two cells, and to 107.5 MHz with the heap placer. The static placer did not converge on that netlist.

The second round went for the LUT RAMs and the wide selects:

- The reference counts joined the frame lengths in one block, which then grew into the frame table (tail, cells, length and count), so a release event is the head cell with two flags.
- ``XK_HDR0`` and ``XK_HDR1`` are written once into their own block and read in their slot. The ring's 16 x 98 LUT RAM, the frame info block, the readers' timestamp registers and the header select are gone.
- The store is read as three rows whose outputs are held at zero when not read, using the block RAM output reset, so rows and header words merge with an OR. In a test of the store on its own, the row select took 234 LUT4 and the OR takes 78.
- Memories whose ports never meet on one address carry ``no_rw_check``, which drops the bypass registers that Yosys adds for a read during a write.
- The store-and-forward readers count their words down from values taken at the start, and start on their head cell, so only the cut-through reader selects a first cell.
- The cut-through reader knows that its frame has ended from one count of ended entries, in place of a flag per ring entry.
- The head frame, length and cells of each queue sit in a block read with the queue of the start request. Each queue keeps one cell count, and every per-queue LUT RAM has one read port, shared with the cap scan and the head loader.
- ``FREE_CELLS`` is one count, and the copy sequencer shifts its mask instead of encoding it.
- Compares with constants, the ``ECC_INJECT`` count and the register decodes build no carry chains.

The static placer converged on every netlist of this round. Two intermediate netlists failed. One reached 100.2 MHz on a path from the registered start through the queue decode and the two cell sums into the LUT RAM write, which registering the queue number with the start and taking the head's cells from the lookup block fixed. The other reached 99.1 MHz from a reader's state through the slot grant and the selected address to the output reset of a store row, with 7.45 ns of its 10.09 ns in routing. Each row's read enable is now made from every reader's own row and its grant. The final run reports:

.. code-block:: text

   Info: Max frequency for clock 'clk_core': 112.01 MHz (PASS at 104.21 MHz)
   Info: 2.19 ns logic, 6.73 ns routing

Its worst path runs from the registered start queue through the cell count's read port and adder into the count's LUT RAM.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - Cost
     - FF
     - DP16KD
     - Fmax
   * - before the second round
     - 2,764
     - 246
     - 127
     - 4,018
     - 2,224
     - 17
     - 107.5 MHz (heap)
   * - after
     - 1,971
     - 144
     - 36
     - 2,475
     - 1,792
     - 19
     - 112.01 MHz (static)

Eight buffers then cost about 19,800 cells, down from 32,100.

The third round worked from a breakdown of the netlist by the register or memory that each LUT feeds. It went for state that can be derived from other state, and for decoders that a one-hot register makes unnecessary:

- The head loader visits the queues in turn instead of picking the lowest one with a priority encoder, and it sees waiting entries from the queue's two pointers. The 27 waiting flags, their enqueue decoder, the registered pick and the load-queue decoder are gone, and a one-hot copy of the loader's position enables the head registers. The cap scan enables its flags the same way.
- The queue cell counts are 8 bits.
- A store-and-forward reader finds its last word by tail cell and word index, with the tail and the bytes in the tail cell from the head lookup, so it keeps no word counter. The cut-through reader's three word flags come from one difference between the words it may read and its index.
- Each reader holds its release event until the engine takes it, so the release queue (three LUT RAMs) and its space test on the slot path are gone.
- A cut-through frame's ``XK_HDR1`` keeps length 0, so the ring entry drops its length (two LUT RAMs) and the read pipeline adds nothing to header words.
- The free list replaces its count by a flag and a head-equals-tail test.
- The cut-through reader's committed count and head cell are copies of the writer's registered values.
- The SECDED encoder takes the overall parity from the data bits of even position weight, and the decoder decodes the syndrome in two halves and flips each data bit on one pair of them.
- ``ECC_INJECT`` counts the words written up from 1 against n, the read data has no reset and takes its zeros from the flip-flops' synchronous reset, the queue number of a start is ``3 * destination + class`` by an adder, and the cap test selects one flag per destination by class.

Yosys and ABC move the cost of a netlist by up to about 20 cells for a change that removes nothing, so a step smaller than that was kept only where the logic it removes can be named. Three steps went the wrong way and were dropped: the decoder's overall parity taken from its syndrome (13 cells more on the decoder alone), a shared decode of the configuration reads with the read data still reset (11 more) and one signed step for ``FREE_CELLS`` (3 more). The netlist of commit f0e22be reports:

.. code-block:: text

   seed 1: Info: Max frequency for clock 'clk_core': 119.10 MHz (PASS at 104.21 MHz)
   seed 1: Info: 5.34 ns logic, 3.05 ns routing
   seed 2: Info: Max frequency for clock 'clk_core': 109.27 MHz (PASS at 104.21 MHz)
   seed 2: Info: 5.52 ns logic, 3.63 ns routing
   seed 3: Info: Max frequency for clock 'clk_core': 111.63 MHz (PASS at 104.21 MHz)
   seed 3: Info: 2.01 ns logic, 6.95 ns routing

On seeds 1 and 2 the worst path runs from the link RAM's read port (4.26 ns clock to output without the output register) through the store-and-forward reader's compare of the new cell with its tail into its last-word flag. On seed 3 it is the slot path again, from a reader's state through the grant to a store row's address, with most of its delay in routing.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - Cost
     - FF
     - DP16KD
     - Fmax, seeds 1 and 2
   * - before the third round (a667cb2)
     - 1,971
     - 144
     - 36
     - 2,475
     - 1,792
     - 19
     - 108.77, 111.45 MHz
   * - after (f0e22be)
     - 1,664
     - 111
     - 29
     - 2,060
     - 1,774
     - 19
     - 119.10, 109.27 MHz

On their own, the queues now cost 343 (478 before), the free list 159 (184) and the SECDED decoder 175 (190). Eight buffers cost about 16,500 cells, down from 19,800. A buffer's netlist also has 12,751 cell input connections against 13,797 before (same synthesis, clock and reset included), about 8,400 fewer for the eight.

The fourth round started from a measure of what each function costs, taken by synthesizing the unit with that function removed (netlist of e89774a, 2,039 cells):

.. list-table::
   :header-rows: 1

   * - Removed
     - Cells saved
   * - ``counter_bank`` and the counter reads
     - 226
   * - the cut-through reader
     - 201
   * - the second store-and-forward reader
     - 135
   * - the ``XK_HDR0`` write select of the header block
     - 62
   * - ``ECC_INJECT``
     - 56
   * - the cap scan
     - 42

Only the counters could go far inside the unit's contract. The round made these changes:

- An enqueue that finds its queue empty makes the head loader jump to it (see Head loader and the rx_clock_stop scenario). The head flags are set and cleared through two-part decoders of the loader position and the start queue, in place of the one-hot copy of the loader position.
- The queue RAMs are cleared after a reset through the addresses they already use, while the loader and the cap scan step together through the queues, so the clear counter and its address selects are gone.
- The counters are the buffer's own. Each has a 3-bit pre-counter, and the 32-bit words sit in a LUT RAM whose entry 15 is never written. A counter adds to that entry until its first flush after a reset, which replaces the 32-bit gate of ``counter_bank`` on the sum. Reads are answered from the flush sum without a second result register.
- The writer keeps only the bytes of its last word, and a stored frame's length is formed from its word count at its end, in place of an 11-bit saturating byte count.
- ``ECC_INJECT`` counts down from n, so no 12-bit compare is needed.
- A store-and-forward reader registers the compare of a new cell with its tail before using it (see Read port).

Each step was measured on the unit alone. Five other attempts were measured and dropped: an overall-parity flag for the decoder's correction (no change on the decoder), one adder for the queue cell count (7 cells more on the unit), register decodes on bits 7:0 only (2 more), a count of cells left in place of the tail compare (33 more, because each reader needs a decrementer) and one signed step for ``FREE_CELLS`` (1 fewer on the free list, not worth its sign handling).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - LUT4
     - CCU2C
     - Cost
     - FF
   * - ca6af75
     - start of the round
     - 1,664
     - 111
     - 2,060
     - 1,774
   * - 00c24d1
     - head loader jump, decoded head flags
     - 1,668
     - 111
     - 2,064
     - 1,753
   * - e89774a
     - queue RAMs cleared through their own addresses
     - 1,649
     - 108
     - 2,039
     - 1,748
   * - 5077884
     - counters in the buffer
     - 1,588
     - 108
     - 1,978
     - 1,708
   * - 60b2a25
     - byte count of the last word, ``ECC_INJECT`` count-down
     - 1,575
     - 102
     - 1,953
     - 1,699
   * - 1712bbf
     - registered tail compare
     - 1,579
     - 102
     - 1,957
     - 1,704

Every netlist of the round keeps 29 DPR16X4 and 19 DP16KD. Out of context, 60b2a25 reached 106.67 MHz on seed 1, 110.38 MHz on seed 2 and 103.55 MHz on seed 3. Seed 1 failed on the slot path, with 7.55 of its 9.38 ns in routing, and seed 3 on the link RAM's read port through seven levels into a store-and-forward reader's last-word flag:

.. code-block:: text

   seed 3: Warning: Max frequency for clock 'clk_core': 103.55 MHz (FAIL at 104.21 MHz)
   seed 3: Info: 5.52 ns logic, 4.13 ns routing

Registering the tail compare took that path away. The netlist of 1712bbf reports:

.. code-block:: text

   seed 1: Info: Max frequency for clock 'clk_core': 120.18 MHz (PASS at 104.21 MHz)
   seed 1: Info: 5.16 ns logic, 3.16 ns routing
   seed 2: Info: Max frequency for clock 'clk_core': 116.24 MHz (PASS at 104.21 MHz)

On seed 3 the static placer did not converge on this netlist. Its block RAM overlap stayed at 21.1%, and the run was stopped after 5,100 iterations (about ten minutes), where the other seeds place in about 440. Seed 4 reaches 120.53 MHz, against 106.97 MHz for ca6af75 on the same seed. The start of the round is ca6af75, whose buffer logic is that of f0e22be. Its seeds 1, 3 and 4 were run again with the same tools (119.10, 111.63 and 106.97 MHz).

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - Cost
     - FF
     - DP16KD
     - Fmax, seeds 1, 2 and 3
   * - before the fourth round (ca6af75)
     - 1,664
     - 111
     - 29
     - 2,060
     - 1,774
     - 19
     - 119.10, 109.27, 111.63 MHz
   * - after (1712bbf)
     - 1,579
     - 102
     - 29
     - 1,957
     - 1,704
     - 19
     - 120.18, 116.24 MHz, seed 3 not placed

Eight buffers cost about 15,660 cells, down from 16,480.

At 960803b the fabric names one head per gated lane and the buffer returns its registered length (see Queues). Seed 1, out of context:

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - Cost
     - FF
     - DP16KD
     - Fmax
   * - before (933e764)
     - 1,590
     - 105
     - 29
     - 1,974
     - 1,704
     - 19
     - 120.18 MHz
   * - after (960803b)
     - 1,762
     - 105
     - 29
     - 2,146
     - 1,759
     - 19
     - 122.58 MHz

Seed 2 on the same netlists gives 116.24 MHz before and 120.71 MHz after. The eight selects and their 88 registers cost 172 cells. The 33 head length flip-flops of the host destination are gone, because no lane asks for them. Eight buffers cost about 17,170 cells, and the fabric 1,099 less than before.

The queues (``buffer_voq``) were made smaller with no change at their ports. The head lengths moved from 297 flip-flops and a select of six heads per bit into the lane RAMs of Queues, the mask RAM lost the quarter that no class used, each slot keeps its last three valid flags and a settled flag in place of a quiet count, the multicast counts step up or down without a carry chain, and a slot's role flag is loaded from the next state of its head's role bit. ``buffer_voq`` synthesized alone with ``flow/synth.tcl``, before (e0dde41) and after:

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - Chains
     - DPR16X4
     - Cost
     - FF
     - DP16KD
   * - before
     - 1,319
     - 13
     - 4
     - 20
     - 1,465
     - 931
     - 3
   * - after
     - 895
     - 4
     - 1
     - 42
     - 1,155
     - 658
     - 3

That is 310 cells (21%) and 273 flip-flops less per buffer, 2,480 cells and 2,184 flip-flops for the eight. Out of context the unit needs 3,493 logic cells after packing against 3,803 and 2,320 flip-flops against 2,593, and reaches 109.34 and 109.59 MHz on seeds 1 and 2 against 111.38 and 108.30 MHz before. Hold was not checked.

The fifth round went for the top level, the free list and the decoder, whose cost is the same in all eight buffers. The figures of the per-module table come from ``flow/synth.tcl`` with flattening left out, so that each module keeps its own count. The cost here adds 4 cells for every carry chain. Between runs on the same RTL, ABC moves the top level by up to about 20 cells.

- The ring's waiting and discarded flags were 32 flip-flops, written by the binding and by the 802.1CB result through two decoded indices, and took about 100 LUT4. They are now two 16 x 2 LUT RAMs with turn bits (see 802.1CB). The number wait became a compare with the outstanding number's register, the numbered flags a 16 x 1 LUT RAM, and the event queue a LUT RAM with two pointers.
- The check bits are summed lane by lane as the word is assembled (see Write side), where the whole word used to be encoded at the store write. The bit positions of the code changed for that, and they are still those of a Hamming (71,64) code with an overall parity bit.
- The decoder takes syndrome bits 4:0 from the XOR of the four lane words, and bits 6:5 and the overall parity from the lanes' own parities.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C (chains)
     - DPR16X4
     - Cost
     - FF
   * - ``ingress_buffer`` top level, 94baccb
     - 1,796
     - 25 (3)
     - 25
     - 2,008
     - 1,465
   * - ``ingress_buffer`` top level, after
     - 1,498
     - 25 (3)
     - 32
     - 1,752
     - 1,402
   * - ``buffer_secded_dec``, 94baccb
     - 180
     - 0
     - 0
     - 180
     - 91
   * - ``buffer_secded_dec``, after
     - 159
     - 0
     - 0
     - 159
     - 91
   * - ``buffer_freelist``, both
     - 151
     - 5 (1)
     - 0
     - 165
     - 104

The three modules go from 2,353 to 2,076 cells (11.8%) and from 1,660 to 1,597 flip-flops. The free list was not changed, because each of its remaining parts (the fresh-cell counter, the head and tail registers with their sources, the link RAM address and data selects and the ``FREE_CELLS`` sum) has a job of its own.

In the chip the design is flattened before mapping. The 802.1CB results of ports 1 to 3 and 5 to 7 are tied off there, and their classifiers never set ``cb_lookup``. The whole unit with ``buffer_voq``, synthesized flat by ``flow/synth.tcl``, gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - 94baccb
     - after
   * - ``ingress_buffer`` as built (ports 0 and 4)
     - 3,801 cells, 2,593 FF
     - 3,531 cells, 2,530 FF
   * - the same with ``cb_lookup`` and the results tied off
     - 3,689 cells, 2,556 FF
     - 3,348 cells, 2,490 FF
   * - out of context, ``clk_core``, seeds 1 and 2
     - 111.38, 108.30 MHz
     - 105.90, 105.78 MHz

Synthesis does find ``cb_lookup`` constant behind the classifiers of those ports. The whole switch (``make pack-check``) packs into 78,343 logic cells (93.7%) with this round against 80,880 (96.7%) at e0dde41, and into 63,830 flip-flops against 64,352, with this change alone. With every area change of 013016f it packs into 73,841 (88.3%, ``runs/2026-12-25-area-round.md``). It has 1,217 LUT RAMs against 1,221, which is 7 more in each of the two buffers with 802.1CB and 3 fewer in each of the other six.

Limits and open points
----------------------

- With the multicast queues the unit costs 3,157 cells at 9934faf against 2,165 at fbbc72f, the same RTL without them, both synthesized alone with the flow of the fabric note (LUT4 2,629 against 1,781, CCU2C 153 against 105, DPR16X4 37 against 29, flip-flops 2,248 against 1,791, 19 DP16KD either way). ``buffer_voq`` alone goes from 532 to 1,241: the 24 slots with their side flag, quiet count and valid register, the lengths selected by side, the held flags, the multicast heads and their mask RAM. The rest is the job registers of the sequencer, the start lookup, the split and the release by copies. Out of context it reaches 114.22 and 115.37 MHz on seeds 1 and 2 against 118.71 MHz on seed 1 at fbbc72f, above the 104.2 MHz of its constraint. Hold was not checked.
- The multicast rules of 2632664 (queue flags, heads shown together, own heads held back, the lanes in use) take the unit from 2,953 to 3,131 LUT4, 159 to 163 CCU2C and 2,421 to 2,494 flip-flops, with 19 DP16KD either way, against the buffer RTL of cf42b92 synthesized the same way. Out of context 2632664 reaches 107.97 and 111.91 MHz on seeds 1 and 2, and the RTL of cf42b92 102.18 and 109.70 MHz, missing the 104.2 MHz constraint on seed 1. The worst path of seed 1 runs from a store row's output through the reader's issue into the word metadata, 7.25 of its 9.26 ns in routing. Hold was not checked.
- The declined lanes of 44e3ac5 (24 flags and 24 registers of the last readiness) take the unit from 3,197 to 3,265 LUT4 and from 2,545 to 2,593 flip-flops against 243a913, with 163 CCU2C and 19 DP16KD either way. Out of context 44e3ac5 reaches 108.54 and 109.76 MHz on seeds 1 and 2, and 243a913 110.10 and 117.92 MHz with the same tools. The worst paths start at a counter's entry register (seed 1) and at the header block's output reset (seed 2), with 6.56 and 6.47 ns of about 9.2 ns in routing. Hold was not checked.
- The unit costs 2,164 cells at 207eca0, where the input registers of the picks and the starts added 32 flip-flops (2,146 at 960803b, 1,957 at 1712bbf), against a target of 1,750. Out of context it reaches 121.83, 105.67 and 121.68 MHz on seeds 1 to 3 at 207eca0 against 122.58, 120.71 and 121.49 MHz at b2c2493 (fabric note, Registers at both ends). About 340 cells are the path that every word takes (the encoder 93, the OR of the rows and header words 72, the decoder 175), 141 the counters, 342 the queues and 159 the free list. The write data select of the header block takes 62 more, because ``XK_HDR0`` and ``XK_HDR1`` share its one write port. Of the flip-flops, 291 are the head registers of the 27 queues (27 valid flags and the 24 lengths that a gated lane can ask for) and 88 the picked lengths of the eight gated lanes.
- On seed 3 the static placer does not converge on the netlist of 1712bbf (see Timing and resources).
- The unit uses 19 block RAMs where the plan counts 13 (12 for data and one for descriptors, links and queues). The link RAM, the header words (two blocks), the frame table, the head lookup and the two queue blocks do not share a block.
- The cut-through ring takes 15 frames and a store-and-forward queue 127 frames. A scheduled frame that finds the ring full is dropped and counted at the cap.
- A cut-through frame's ``XK_HDR1`` always has length 0.
- A reader is free again when the release engine takes its event, which is at most about nine cycles after its ``XK_LAST`` word when all three readers end together.
- A store-and-forward head can follow the start of the one before it by up to about 40 cycles when no other queue loads, against 7 cycles with the priority encoder. Only an enqueue into an empty queue makes the loader jump.
- The reserve is checked at binding only, so a store-and-forward frame admitted with one cell above the reserve can take 23 reserved cells, and with the default 52 cells 29 remain. That is exactly what conforming traffic needs at a ``CT_DELAY`` of 212 to 268 ticks, and two cells more than it needs at the default of 125 ticks, so no scheduled frame is dropped for want of cells within the specification's latency limit (budgets note, Scheduled reserve). A lower ``SCHED_RESERVE``, a transmit reset, a time step backwards while scheduled frames wait, or the 802.1CB hold of a second copy can use up the remaining cells.
- A multicast head whose lanes are busy or closed holds its queue for 76 cycles after it is shown before it is split, and a head that waits for a lane holds it up to 48 counted cycles more before it is shown. While no lane of the head runs short of work the wait is not counted and has no bound in the buffer. The head holds its lanes against other ports meanwhile, so the wait ends within the 3,200-tick horizon as their backlogs fall, less any time that higher classes and scheduled frames, which are not held, keep them busy. The frames behind it wait, and the multicast queue refuses frames at its limit. A split copy costs a read of its own.
- While a multicast head is shown, and while one waits with at most one store-and-forward reader free, the other lanes' own heads of the port are held back, which delays unicast frames of the port by up to about 90 cycles behind a head whose lanes are closed.
- A lane loaded from another port that is behind, or whose queue holds exactly one cell, at a load costs the head up to ``MC_WAIT`` counted cycles. A lane that is ready, is shown the head and misses its start is declined and costs no further wait until it has caught up. A lane still not ready at the end of the wait is not declined, and is waited for again at the next load unless its queue is deep by then. The budgets note bounds how often the multicast queue can absorb that.
- The room is three to five registers old when it is compared. The 14 settle cycles cover the starts that another port can make before the hold reaches the arbiters. A start of a higher class or a scheduled frame, which the hold does not stop, can still take a lane between the compare and the joined start, and the lane then gets one split copy (design review, row 44).
- A multicast frame is refused when its multicast queue holds 29 frames behind its head, and a split copy is dropped when its lane queue is at the cap. The cap bound of a lane queue counts split copies like admitted frames, on flags that are up to one scan round (30 queues) old. The assertion on 255 cells guards it.
- A split drop and a frame refused at the cap in the same cycle count once in 0x11.
- A classification result may arrive at most one frame early, and never while the previous result waits, binds or is copied into the ring. A result that breaks either rule stops simulation with an assertion.
- The lane contract is assumed: every ``sof`` is followed by one ``eof``. A ``sof`` inside a frame stops simulation with an assertion and is not recovered.

Changes needed in the contracts:

- The interface note (port block, u=2) should say whether n in ``ECC_INJECT`` counts from 0 or 1, where frames ended with ``in_drop`` and scheduled frames refused for a full ring are counted, and how many bits ``SCHED_RESERVE`` and ``QUEUE_CAP`` keep.
- The top-level testbench's idle test (``tb_idle``) must count frames that the receive model holds before their start (see ECC injection on cut-through frames).
- The switch specification (section Data formats, ``xhdr1_t``) could say that a cut-through frame's ``XK_HDR1`` carries length 0, which is what the buffer sends and no unit reads.
- A read port with one store-and-forward reader would save 135 cells a buffer (netlist of e89774a), but the specification gives it two, and the fabric counts on both.
- ``counter_bank`` in ``rtl/common`` could clear its counters the way the buffer now does, by reading an entry that is never written until each counter's first flush after a reset, instead of gating the 32-bit sum. For a bank of seven counters that takes it from 134 to 102 LUT4 on its own.

802.1CB
-------

The buffer applies the results of the elimination unit and the numbers of the replication unit (``doc/units/frer.rst``, Wiring in the switch). All of them enter through a register.

- Every bound frame with ``cb_lookup`` writes an owner into a queue of 32: its ring entry, a stored frame's tag, or none for a frame that was not admitted. Results and releases wait in arrival order in a queue of four, and the head is acted on when an owner is there for it, so a result may come before its frame is bound. A release acts on the owner of the last ``CB_HOLD``. A result and a release never come in one cycle, so the queue of four is a LUT RAM with a write and a read pointer.
- A ring entry with ``cb_lookup`` is kept from the head (``ct_head_valid`` low) until ``CB_PASS`` or a release for forwarding. ``CB_DROP`` or a release for discarding marks it discarded. When a discarded entry reaches the head and the cut-through reader is free, the buffer starts the reader itself with an empty mask, so no lane takes its words, and it sends no ``ct_done`` for that read. ``ct_head_valid`` stays low while such a read runs.
- A stored copy with ``cb_lookup`` is queued at its end only if its own result or release for forwarding came while it was being written. Otherwise its cells are returned.
- A frame numbered by the replication unit (hit, not dropped, role 1) is kept in one register until its number arrives, which the unit's timing allows (at most one outstanding per port). A scheduled one gets its number in the table, and its reader holds ``XK_HDR1`` back until the number is there. A stored one takes the last number into ``XK_HDR1`` at its end.

The ring keeps its 802.1CB state in LUT RAMs with one write port each:

- The binding RAM holds ``cb_lookup`` and a turn bit per entry, and the result RAM a discard bit and a turn bit. The binding takes the turn opposite to the one it finds in the result RAM, and its owner carries that turn to the result or release, which writes it back. The entry waits while the two turns differ, and it is discarded when they are equal and the discard bit is set. Neither RAM is reset, because the binding sets the turns apart whatever the result RAM holds. Both power up at zero, which only keeps four-state simulation free of unknown turns.
- Both RAMs count only once an entry with a lookup has been bound since the reset. Ports without 802.1CB never bind one, so the flag stays low there, and where ``cb_lookup`` is constant synthesis removes the RAMs.
- The reader's wait for a number compares its entry with the register of the outstanding number, because that entry cannot be bound again before its reader has passed ``XK_HDR1``. Whether an entry is numbered at all is a 16 x 1 LUT RAM written at binding.

Simulation assertions stop a run on a second numbered frame before the first number, a number without a frame, a stored frame of role 1 that ends before its number, an overflow of either queue, a result and a release in one cycle, and a fabric start on a discarded entry.
