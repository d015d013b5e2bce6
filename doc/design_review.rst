Design review
=============

The plan was checked by working concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Each row is a case that failed on the plan, with its fix and the test or run that covers it. Rows 1 to 9 come from the review of the architecture, rows 10 to 15 from a second reading of the plan against the requirements, rows 16 to 25 from the review of the plan as changed in ``doc/spec.rst`` (gate engine on ``clk_tx``, live egress gate, double-buffered windows, swap deferral, QSPI reads, allocation, guard band, resets), row 26 from the protocol models of 802.1CB, and rows 27 to 30 from the review of the head lengths selected in the buffers (960803b). A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The arbiter waited for the class 3 gate at grant time, so a frame that arrived at its window open left about 230 ns after its release while later ones left on time (about 250 ns of variation), and a maximum-length guard test refused short frames late in a window.
     - critical
     - Scheduled frames are granted as soon as they are queued, with no gate or guard test. The transmit MAC checks the class 3 gate at the release tick and the deadline bounds any overrun (specification, Fabric and Transmit path).
     - top-level ``sched_phase`` (every phase of the window, latency and variation pin to pin): passes
   * - 2
     - Three store-and-forward readers of 1,522-byte frames held every reader slot of an ingress buffer for 9.7 us, so a scheduled frame behind them left about 8 us late.
     - critical
     - One cut-through reader per buffer with priority in every word slot, two store-and-forward readers, and one read feeding every copy of a scheduled frame through the crossbar mask.
     - top-level ``video_blocking``: passes
   * - 3
     - With one free list for all queues, best-effort frames held behind a closed gate filled all 384 cells within about 200 us, and scheduled frames on the same port were then dropped inside their window.
     - critical
     - A reserve of cells for scheduled frames and a cap per store-and-forward queue, with the drop taken at the frame's start. The reference model applies the same rules.
     - top-level ``congestion``: passes
   * - 4
     - The guard band used the core time at the grant, so a frame already committed to the transmit FIFO, the grant-to-wire latency and the pick-ahead let a frame through that then ran past the gate close.
     - major
     - The guard band is tested against the projected wire start, the later of core time plus the grant-to-wire latency and the end of the committed frames, plus the core-time error bound.
     - top-level ``guard_band``: passes at full length, 71 of 71 frames (56b3983); fabric unit test guard-band cases pass
   * - 5
     - Timestamps and release referred to different points of the frame, about 96 ns apart, so a 64-byte frame that ended 50 ns before its window close was cut, and the policer misjudged starts near the edges.
     - major
     - Timestamps are referred to the receive pins by a fixed correction, and release and deadline refer to the SFD at the transmit pins.
     - top-level ``window_edges``: passes
   * - 6
     - An R-tag added 48 ns to each redundant copy, so a frame ending in the last 48 ns of its window was stomped on both paths, and the far side saw 1,528-byte frames as oversize.
     - major
     - The ingress term of the deadline moves by 48 ns for an inserted tag (row 14 corrects the rule), and ports 0 and 4 accept 1,528 bytes.
     - oversize limit: receive-port unit test. 1,528-byte R-tagged frames on ports 0 and 4 and their 1,522-byte copies: reference model test. Replicated maximum-length frame at the ports: not built yet (802.1CB)
   * - 7
     - A reset of one domain reset only its half of each crossing FIFO, so a core reset during transmission left the transmit MAC reading stale words as a new frame.
     - critical
     - Every crossing FIFO and handshake is reset as a unit, the frame in progress is stomped, and both halves are released together (specification, Resets).
     - top-level ``reset_core``, ``reset_tx``, ``reset_rx``: pass; transmit-port unit test reset cases pass
   * - 8
     - The QSPI shift logic was released synchronously to SCK, which runs only while CS_N is low, so the first two edges of every transaction were lost.
     - critical
     - CS_N clears the shift logic with asynchronous assertion and release. The host's CS_N-to-SCK setup is an assumed figure of the QSPI budget.
     - top-level ``qspi_first`` and the host-interface unit test: pass
   * - 9
     - A host step of the time base moved the release time of every frame in flight, so a -1.2 ms step stopped a port for 1.2 ms.
     - major
     - Release times and deadlines are carried in the free-running tick count, which no step, rate change or ``clk_tx`` soft reset touches.
     - top-level ``time_step``: passes
   * - 10
     - 802.1CB: a cut-through copy records its sequence number at the R-tag, before its FCS is known. If that copy is then cut (path severed at byte 40), the intact second copy on the other port is eliminated, and no valid frame reaches the receiver.
     - major
     - A sequence number stays provisional until its copy ends with a good FCS and is withdrawn otherwise. A second copy that arrives while the first is provisional waits in its ingress buffer for the first copy's end (specification, 802.1CB).
     - ``frer_eliminate`` built standalone (2874667). Test cases 1 to 3 of the unit note and the reference model tests of provisional numbers. No unit test yet
   * - 11
     - The arrival windows were single-buffered in the stream table while the cycle tables swapped at a cycle start, so no order of host writes avoided dropping valid frames when a schedule moved a window.
     - major
     - The windows are double-buffered and swap with the cycle tables. The policer takes the bank from the frame's timestamp record, captured at its SFD. The block RAM that holds the stream table has room for both banks.
     - top-level ``table_swap`` (stream A moves its window): passes
   * - 12
     - Store-and-forward multicast: port 0 receives 64-byte frames at line rate with a default mask of ports 1 to 7. Each copy is a separate read, so the seven copies need 56 word slots per frame where the read port has 52.5, and two readers cover fewer than half of the copies.
     - major
     - Still open. The fix needs one read to feed every lane of a store-and-forward mask and a frame buffer at each egress to absorb busy ports. Unicast store-and-forward and scheduled multicast are not affected.
     - none yet, listed as a known issue
   * - 13
     - A ``clk_tx`` soft reset cleared the tick count, so a frame queued with a release near 10^9 ticks waited about 8 s and blocked its port.
     - major
     - The free-running tick count is reset only by the global reset, which also clears the queues.
     - time-unit test (tick count restarts only with arst) and top-level ``reset_tx``: pass
   * - 14
     - The R-tag correction shifted the whole deadline. A removed tag let a frame that was still arriving at its window close leave whole, and an inserted tag let a frame run 48 ns past its egress gate close.
     - major
     - Only the ingress term moves (+48 ns inserted, -48 ns removed), padding is not counted against it, and the egress gate close is applied by the transmit MAC from the live gate state.
     - gate term: top-level scenario 4 and transmit-port unit test. Tag shifts: reference model tests of an inserted and a removed tag on both sides of the window close. The egress lane's tag handling is not built (802.1CB)
   * - 15
     - A swap requested 2 us before a cycle start closed a best-effort gate under a 1,522-byte frame admitted 3 us before against the old table, so a scheduled frame due 1 us after the start left 8 us late.
     - major
     - A swap takes effect at the first cycle start at or after both the requested time and 32 us after the request, and the look-ahead reads the table that will be in force across a cycle start.
     - time-unit test (swap deferred 32 us) and top-level ``table_swap``: pass
   * - 16
     - Clock loss in mid-frame: the receive FIFO was reset as a unit and its core half held in reset, so no ``eof`` reached the buffer. A cut-through reader of a 1,500-byte frame to ports 5 and 6 waited at the writer for as long as the PHY clock was absent, and both lanes stayed bound.
     - critical
     - The core half ends the frame with an ``eof`` marked ``truncated`` before it idles, a side without a clock counts as having seen the reset, the watchdog fires within 64 ticks, and the transmit MAC stomps a frame that runs out of data (specification, Resets).
     - receive-port unit test and top-level ``rx_clock_stop``: pass
   * - 17
     - A swap 32 us after its request closed a gate under a frame committed earlier: a full transmit FIFO (2,352 ticks), a bound 1,518-byte frame and a picked-ahead one put a frame on the wire from 31.2 to 43.5 us.
     - major
     - The fabric commits no store-and-forward frame whose projected end lies more than 3,200 ticks after the core time, which keeps every commitment inside the 32 us deferral.
     - fabric unit test (commitment horizon): passes
   * - 18
     - Frames accepted in the last cut-through delay of a cycle under the old windows were released in the next cycle under the new gates, dropped as gate closed or cut at the cycle start.
     - major
     - The gate engines change bank ``CT_DELAY`` ticks after the windows do.
     - time-unit test (gates change ct_delay after the windows) and top-level ``table_swap``: pass
   * - 19
     - The transmit MAC decides the preamble 10 ticks before the SFD reaches the pins, so the gate read at that moment was the gate 10 ticks before the release, and a frame released in the first ticks of its gate was dropped.
     - major
     - ``gate_tx`` runs ``GATE_LEAD_TICKS`` (10) ahead of ``ticks_tx``.
     - transmit-port unit test (gate opening on the release tick): passes
   * - 20
     - A store-and-forward frame admitted to end with its interframe gap exactly at a gate close left 5 bytes of gap before a scheduled preamble that starts 7 ticks before the release at that close.
     - major
     - The guard band keeps 8 more ticks before the close.
     - fabric unit test (guard band one tick inside and outside): passes
   * - 21
     - An inserted R-tag made a copy 6 bytes longer than the frame policed against its window, so the live class 3 gate, opened for the window shifted by the cut-through delay, cut both redundant copies of a frame that ended at its window close.
     - major
     - The MAC applies the class 3 gate close 6 ticks late for a copy with an inserted tag.
     - reference model test: a replicated frame ending at its window close leaves whole on ports 0 and 4 and is cut without the late close. The MAC's term is not built (802.1CB)
   * - 22
     - The BAG test compared 32-bit tick counts, which wrap every 34 s, so the first frame of a stream silent for 17 to 34 s was dropped as a rate violation.
     - major
     - A stream silent for 2^28 ticks or more is marked aged by a background sweep and always passes.
     - classifier unit test (rate-state ageing): passes
   * - 23
     - 280 counters of 32 bits with their own adders need about 9,000 LUTs and 9,000 flip-flops, which the resource estimate did not carry.
     - major
     - Counters sit in distributed RAM or block RAM with narrow pre-counters, flushed through one adder per unit.
     - ``runs/2026-12-21-area-rework-and-routing.md``: the whole switch fits, 86% of the logic cells at 56b3983
   * - 24
     - A class open all cycle through alternating entries that cannot be merged (2 us each) never showed a run longer than the four-entry look-ahead (8 us), so a 1,518-byte frame (1,594 ticks with the margins) was never admitted and its queue blocked.
     - minor
     - Each engine learns from a whole list of the bank in force which classes are open in every segment, and reports such a class open to the end of the cycle or of the next one (time unit note, Whole-cycle runs). A run that closes within the cycle is still cut at the fourth entry, which the note lists.
     - ``tests/unit/engine_runs`` at bfb143d: 1,969 to 3,984 ticks of room in cycles of eight 2 us entries, and every claim held through a swap to a table that closes the class and through a bank rewritten out of force
   * - 25
     - Stream entries 32 to 63 and cycle entries 128 to 255 set address bit 8, which the port block decodes as the unit, so half of each table was out of the host's reach.
     - minor
     - The stream and cycle blocks have no unit field: bits 11:0 are the offset.
     - classifier unit test (entries 32 to 63) and time-unit test (entries 128 and 255): pass
   * - 26
     - 802.1CB: a copy held behind a provisional first copy keeps its own release tick. When a long first copy ends with a bad FCS at its last byte, more than about 125 ticks after the second copy arrived, the second copy is released after its release tick and the transmit MAC drops it as late, so the frame is lost on both paths.
     - major
     - The held copy keeps its own release tick and is dropped as late when it is released too late, because a later release would take the egress slot of other frames. Two copies less than n + 20 ticks apart overlap on the egress wire, so no rule can send the later one after a first copy that ends bad at its last byte. The specification states when a held copy leaves on time (``CB_HOLD_LEAD``, 96 ticks) and the interface gives the path-skew limits as schedule constraints, the lower one for streams that must survive such a copy.
     - reference model tests of the held copy on both sides of the lead (``make test``). Unit and top-level tests not built yet (802.1CB)
   * - 27
     - Nine heads of one class on a lane, eight of which keep failing the guard band. A failing head is refused in up to four cycles after its first valid test and only the refusal in the restart cycle is lost, so heads start the next sweep already skipped. The note said a sweep tests seven heads in the same order. Worked cycle by cycle, a fitting head behind seven or eight failing heads starts within about 74 cycles, and one behind nine is never tested.
     - minor
     - The limit is restated in the fabric note (Limits, Sweep depth) and listed in the known issues. Dropping the refusals whose T1 came before the restart would make the depth exact. Not built. Since the registers at both ends a refusal costs 7 cycles, and the restart is every 64 cycles (a510374), which reaches a fitting head behind up to nine failing heads.
     - fabric unit test ``tb_sweep``: passes (a510374), fails with a 32-cycle restart
   * - 28
     - A head first picked in cycle j has its first valid test in j + 3 and is skipped from j + 5, where the note still said the fourth cycle.
     - minor
     - Note corrected (fabric, Refusals). With the registers at both ends (977787c) the first valid test is in j + 5 and the skip from j + 7.
     - fabric unit test: passes
   * - 29
     - The returned length passes the OR of nine and max(n, 60) on its way into ``len60_t2``. max(n, 60) tests bits 2 to 10, an OR of 81 register outputs, which is at least four LUT4s after a wire from the die edge. The note said two or three, and the out-of-context figures do not time it because it starts at a port.
     - minor
     - Fixed at 977787c. The buffer loads max(n, 60) into its head register, and every port-to-fabric signal is registered at both ends, so the length crosses the die from a register to the fabric's input register and only the OR of nine follows it into ``len60_t2``. The length arrives two cycles later, and a test needs the pick unchanged for four cycles (fabric note, Head lengths).
     - fabric and buffer unit tests and the arbiters' length check: pass; not timed on a routed design of the whole switch
   * - 30
     - The ingress buffer note still gave 1,957 cells and 324 head flip-flops, where 960803b has 2,146 cells and 291 (the 33 lengths of the host destination are no longer read).
     - minor
     - Note corrected. The host lane also takes the pick compare, which it does not need, and so loses one test on every pick change (three since 977787c). Left as is.
     - out-of-context run of ``ingress_buffer`` at 960803b
