Design review
=============

The plan was checked by working concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Each row is a case that failed on the plan, with its fix and the test or run that covers it. Rows 1 to 9 come from the review of the architecture, rows 10 to 15 from a second reading of the plan against the requirements, rows 16 to 25 from the review of the plan as changed in ``doc/spec.rst`` (gate engine on ``clk_tx``, live egress gate, double-buffered windows, swap deferral, QSPI reads, allocation, guard band, resets), row 26 from the protocol models of 802.1CB, rows 27 to 30 from the review of the head lengths selected in the buffers (960803b), rows 31 to 40 from the review of the structural timing changes (register tree, registers at both ends of the port-to-fabric signals, local time at the ports, registered time-base requests), rows 41 to 47 from the review of the store-and-forward multicast design of fbbc72f (since corrected and built at 9934faf, see the rows), rows 48 to 51 from a review of the 802.1CB held-copy rule, rows 52 to 56 from the review of the host frame path as designed at 6a7c97d (not built), rows 57 to 59 from the review of the multicast join room of 9c6b828, and rows 60 to 63 from the review of the backlog room and lane hold of ae6cf91. The worked cases of the last six reviews follow the table. A row whose test does not exist yet says so.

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
     - ``frer_eliminate`` unit cases and the reference model tests of provisional numbers pass. Wired into the switch at c3dbdb8, with a held cut-through copy kept as its ring entry. The top-level 802.1CB scenarios are not in this tree, and a run of them against b474160 passed 4 of 6 (``doc/units/frer.rst``, Results)
   * - 11
     - The arrival windows were single-buffered in the stream table while the cycle tables swapped at a cycle start, so no order of host writes avoided dropping valid frames when a schedule moved a window.
     - major
     - The windows are double-buffered and swap with the cycle tables. The policer takes the bank from the frame's timestamp record, captured at its SFD. The block RAM that holds the stream table has room for both banks.
     - top-level ``table_swap`` (stream A moves its window): passes
   * - 12
     - Store-and-forward multicast: port 0 receives 64-byte frames at line rate with a default mask of ports 1 to 7. Each copy is a separate read, so the seven copies need 56 word slots per frame where the read port has 52.5, and two readers cover fewer than half of the copies.
     - major
     - A multicast frame is queued once per class and shown to every lane of its mask in one cycle. The lanes that pass their own guard band and join limit in the same cycle are started together on one read, and every other copy is queued on its own lane's queue at that start. The transmit FIFO takes the whole copy behind the join limit, so no separate egress buffer is needed (``doc/units/fabric.rst`` and ``doc/units/ingress_buffer.rst``, Store-and-forward multicast and Multicast queues; ``doc/budgets.rst``, Store-and-forward multicast and Block RAM). Building it fixed the lanes of a head at its load and made the next head wait for the split of the last, both in ``model/buffer_multicast.m``. Unicast store-and-forward and scheduled multicast are not affected. The design has not been through a review of its own.
     - top-level ``sf_multicast``. It failed on the RTL of 7ae763c with 798 of 2,100 copies lost in the short run and 6,006 of 11,200 in the full run, and passes at 9934faf with no copy lost in either. ``model/buffer_multicast.m`` passes and its four broken variants fail
   * - 13
     - A ``clk_tx`` soft reset cleared the tick count, so a frame queued with a release near 10^9 ticks waited about 8 s and blocked its port.
     - major
     - The free-running tick count is reset only by the global reset, which also clears the queues.
     - time-unit test (tick count restarts only with arst) and top-level ``reset_tx``: pass
   * - 14
     - The R-tag correction shifted the whole deadline. A removed tag let a frame that was still arriving at its window close leave whole, and an inserted tag let a frame run 48 ns past its egress gate close.
     - major
     - Only the ingress term moves (+48 ns inserted, -48 ns removed), padding is not counted against it, and the egress gate close is applied by the transmit MAC from the live gate state.
     - gate term: top-level scenario 4 and transmit-port unit test. Tag shifts: reference model tests of an inserted and a removed tag on both sides of the window close. The egress lane's tag handling and deadline terms are built at c3dbdb8 (b474160 for stomped frames), and no unit test in this tree exercises them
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
     - reference model test: a replicated frame ending at its window close leaves whole on ports 0 and 4 and is cut without the late close. The MAC's term is built at c3dbdb8, and no unit test in this tree exercises it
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
     - reference model tests of the held copy on both sides of the lead (``make test``). The hold is built for cut-through copies at c3dbdb8, and a held stored copy is discarded at its end (not built). No test in this tree measures the lead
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
   * - 31
     - A ``clk_tx`` soft reset while the bank in force is 1. The official delay ring reads zero until it has filled, 16 ticks after ``rst_tx`` ends, and the snapshots launched meanwhile carry that zero as the bank, so ``core_bank`` drops to 0 for about ten core cycles. The cycle table slave and the classifiers' window writes take ``~core_bank`` as the shadow bank, so a host write in that time lands in the bank in force and is lost at the next enable, which makes the other bank the one in force. At 50 MHz a cycle table write in the QSPI transaction that follows the ``CONTROL`` write of ``rst_tx`` reaches the slave about 12 core cycles after the reset ends, inside that time. A monitor added to a copy of the time-unit testbench shows ``core_bank`` at 0 against a bank in force of 1 in core cycles 8 to 17 after the reset (c429fdc, whose RTL is that of 4bb65c7). The time note says that ``core_bank`` stays valid through ``rst_tx``.
     - major
     - Fixed at 0c3c876. No snapshot is launched until the delay line's output holds state from after ``rst_tx`` (``official_fresh``, 16 ticks after the reset ends), so the core keeps its last bank and pending flag until the first snapshot, launched at the 18th to 25th edge after the reset. The core copy of time tolerates the skipped snapshots because its error bound does not grow with them (time note, Core copy of time).
     - Directed test for the time-unit testbench: with the bank in force at 1 and the schedule off, hold ``rst_tx`` for 40 ticks, write entry 7 of port 5 (half 0, 0x1234) in core cycle 10 after the reset ends and read it back in cycle 60. Expected: ``core_bank`` at 1 in every core cycle after the reset, and the read returns 0x1234. Written as the case ``rst_tx with bank 1 in force`` of ``tests/unit/time_unit`` with these inputs and expected values: passes at 0c3c876, and fails with the time base of 016859d (one-off run with 11 errors: ``core_bank`` at 0 from core cycle 8 after the reset in ten of them, and the read returning 0).
   * - 32
     - Every engine site counts its own look-ahead sweep (``port_sweep``, reset to 1 by ``xrst_tx``) beside the converter's sweep, which labels each view with its port and class, and nothing brings the nine counters back in step. ``xrst_tx`` comes from one synchronizer in the time unit, off the global networks, so its release at an engine placed at its port is a ``clk_tx`` path across the die in one tick, the kind of path the change set out to remove. A site whose release lands a tick late labels its views with the neighbouring class until the next crossing reset. A one-off copy with port 5's counter reset to 0 instead of 1 fails seven cases of the time-unit test that pass as built, the first with port 5's class 1 reported open until tick 20,682 while it closed at 18,185, so the fabric would admit against a close 2,497 ticks late. The synthesized time unit keeps a separate counter at each site (c429fdc, the RTL of 4bb65c7).
     - major
     - Fixed at 0c3c876. Each site takes the converter's sweep through two registers, the second adding 3, and both reset with ``xrst_tx`` to the values of the first tick after it, so a site released late is back in step two ticks after its own release. ``gate_engine`` asserts in simulation that every ``port_sweep`` equals the converter's sweep plus one, from three ticks after ``xrst_tx`` ends. The release still reaches a site in one tick from its synchronizer, but a late release no longer leaves a lasting error. In the synthesized ``time_unit`` each of the eight sites keeps its own five flip-flops loaded from the converter's sweep. ``engine_site`` alone meets ``clk_tx`` at 183.65 and 189.18 MHz on seeds 1 and 2 (189.04 and 195.69 at 016859d).
     - time-unit test with the counter slipped: fails (one-off run). After the fix, port 5's compensation set to 2 instead of 3 stops the unit test on the new assertion at 140 ns (one-off run). Directed test after the fix: hold the reset of port 5's line one tick longer than the rest in the gate-per-tick case. Expected: the case passes. Written as the ``+late_sweep`` run of ``tests/unit/time_unit``, which forces the reset input of port 5's site one tick past the release of ``xrst_tx`` and then runs the gate-per-tick case: passes at 0c3c876. No release skew on the device is simulated.
   * - 33
     - The crossbar's side stages keep one copy per side of each lane's select code. Bit ``a_low`` is used on both sides (sources 1 and 3 on the left, the host source on the right), its two copies have equal inputs, and synthesis merges them. In the out-of-context synthesis of ``fabric`` (c429fdc, the RTL of 4bb65c7) each of the 63 select bits of the nine lanes has exactly one copy flip-flop, where ``a_low`` needs two. One register per lane therefore drives the head select of both sides, and the fabric note's statement that only the side registers' outputs cross the die does not hold for these nine bits.
     - minor
     - Fixed at 43de155. The select code has a bit of its own for source 8 (``host``), registered from ``bind_source[e][8]`` at the bind, and the right side selects the host on it in place of ``a_low``. No code bit is read on both sides, so every side copy has inputs of its own. Out of context the fabric has 18 more flip-flops and one LUT4 less.
     - ``scripts/xbar_netlist.py``, run by hand on the netlist of ``make synth`` (not in ``make ci``). It fails on the chip netlist of 6cb5e2b, where the ``a_low`` copy of each of the nine lanes is one flip-flop reaching both sides' selects (and 229 cells of each of lanes 0 to 7 are loaded from both sides), and passes on that of the RTL of 43de155 (26 copy flip-flops on the left, 18 on the right). The out-of-context ``fabric`` netlists give the same verdicts (27 and 36 copies at 43de155). Fabric unit tests: 20 of 20 at 43de155. The routed chip was not run.
   * - 34
     - Grant-to-wire latency of a store-and-forward frame admitted at the last tick that the guard band allows. The budgets note gives the transmit port 4 core cycles and 7 ticks (13.4 ticks), but the transmit port note measured 22 to 23 ticks from ``XK_HDR0`` at ``xin`` to the first preamble byte with the wire free, before its input register added a core cycle. With the 12 core cycles (19.2 ticks) from the grant to the port, the wire start is then about 44 ticks after the grant, and about 4 of the 48 ticks of ``G2W_TICKS`` remain for read slots taken from the first words by the cut-through reader and the other store-and-forward reader, where the budget states 15. A frame whose first words lose more than about three slots starts after its projected start and runs past the gate close, where the MAC cuts it. No test measures the latency, and no failing case has been simulated.
     - major
     - Fixed by raising ``G2W_TICKS`` from 48 to 72 ticks, the idle figure of 44 ticks measured at the pins plus about twice the worst slot loss measured (``doc/budgets.rst``, Latency). The slot loss is measured and not derived, which is listed as a weakness.
     - top-level ``g2w_latency`` and ``g2w_close`` at 0244c54 (RTL of fbbc72f), both failing and listed in ``tests/known_failures.txt``. A probe reads the fabric's start registers, and the 64-byte frame from port 1 to port 6 waits for port 6's class 0 gate to open while port 1 starts a 1,518-byte frame to port 7 and reads a scheduled frame to port 5, at phases swept over 240 rounds. The first preamble symbol reaches the pins 43 or 44 ticks after the grant with port 1 idle and 36 to 58 ticks under that load, and 16 frames are over 48, each granted within 8 ticks of the cut-through reader's start. With port 6's class 0 run one tick longer each round, the guard band admits frames down to its limit of 144 ticks of room and no frame is cut at the close, but frame 196, admitted with 145 ticks, ends 15 ticks before the close, inside the 16 that its gap and guard term need. One-off runs: the bound raised to 58 passes ``g2w_latency``, and ``G2W_TICKS`` of the RTL lowered to 16 fails ``g2w_close`` (``doc/verification.rst``, Grant to wire at the guard band).
   * - 35
     - Time steps of +36,000 and -24,000 ns and a SET while the schedule runs. The tick copies are untouched, and the resync and the new phase reach every engine two ticks later together, which the official lag of 16 absorbs, so by construction the gates follow the new grid as before the change. But no passing test checks a port's gate after a step or a SET. The step case of the time-unit test fails with 2,258 errors (known miss), which hides any new error, the SET case switches the gate and look-ahead checks off, and the top-level ``time_step`` checks frame fates only.
     - minor
     - Fixed in the test at eed17fd. The step case was not split, because every port, port 3 with its 256 entries included, follows the new grid from the bound of the specification (276 + n ticks after the step lands). The testbench takes the landing at the ``STEP_GO`` acknowledge for the bound and at the write for the take-over, so both checks start late. Closes reported before a step are dropped with it, and the look-ahead is checked again from 40 ticks after the bound.
     - ``tests/unit/time_unit``, step case: passes at eed17fd with ``gate_tx`` of all eight ports checked for 2,038 ticks from the bound after each step. One-off runs fail it with the bound 200 ticks short (68 errors, the first at port 3) and with the old grid checked until 200 ticks after the write (282 errors). The gates held during a seek are not checked. The SET case still runs without gate and look-ahead checks, so no test shows the bound of 349 ticks.
   * - 36
     - A scheduled frame released on the first tick of its class 3 gate. The MAC reads the class 3 gate in tick ``release - 10``. The engine runs 12 ticks ahead and the port adds two registers, so on either side of the die that is the gate in force at the SFD, and the release tick is unchanged. At the top level only egress port 2, on the left side, has such a frame (``guard_band``, release at the class 0 close).
     - minor
     - None needed in the design.
     - ``guard_band`` for port 2: passes at full length (3ef7606). Right side: none yet. Directed top-level test: the table of port 2 on port 6 and stream 302 sent to port 6, one frame released on the first tick of the class 3 gate and one a tick before it. Expected: the first SFD on port 6's pins exactly on its release tick, the second frame dropped and counted in transmit counter 0x02.
   * - 37
     - The register tree's unit testbench drives ``m_addr`` in the same cycle as ``m_req``. The tree registers its group hits from ``m_addr`` a cycle ahead (46ffde1) and asserts in simulation that the address is stable in the cycle of ``m_req``, so the testbench stops at 136 ns in its first case, and without the assertion its requests would reach the group of the previous address. The test is not in ``tests/known_failures.txt``.
     - major
     - Fix required in the testbench. Its master sets ``m_addr`` a cycle before ``m_req`` and holds it, as ``host_if`` does. The planted fault of the tree can be judged only once the unchanged tree passes.
     - ``tests/unit/register_tree``: failed with 0 of 18 cases at 4bb65c7. Its master sets the address 1 to 4 cycles ahead since 92eec15, and it passes 19 of 19, with a case that breaks the rule on purpose and expects the assertion to stop the run
   * - 38
     - The 802.1CB hold lead budget still takes 6 core cycles from the release to the reader start and 130 ns for the read pipeline, crossbar and egress lane, where the latency budget now gives 7 cycles and 155 ns. The total becomes about 711 ns (89 ticks) against ``CB_HOLD_LEAD`` of 96, so about 57 ns remain for a read slot and the ``lane_ready`` round trip instead of the 94 ns stated.
     - minor
     - Fix required in the budgets note. ``CB_HOLD_LEAD`` can stay at 96.
     - none yet (802.1CB is not wired in)
   * - 39
     - Figures of the time note that the lag of 16 moved and that were not updated. A log word is written 21 ticks (``PIN_LAG``) before its record is captured, not 17, and is overwritten 496 ticks after its pin tick, not 500 (also in a comment in ``time_base``). The latency table gives 4 to 11 core cycles from a new head to ``ts_valid``, where the text gives 12, and 4 and 5 cycles for a cycle table read and write, where the RTL and the host-interface note give 5 and 6. No bound changes.
     - minor
     - Fixed at 0c3c876 in the time note (Timestamps, Latencies) and the comment in ``time_base``.
     - none needed
   * - 40
     - Back-pressure on lane 6 while a cut-through frame from port 1 streams through the left side stage. Every word passes each crossbar register once and is taken only by a bound lane, the sides load a new select code at least five cycles before the first word of its frame, and the loop from ``lane_ready`` to the lane FIFO is exactly the specification's 12 cycles, so the FIFO holds at most 29 of its 32 words and no word is lost or repeated. A word that finds the FIFO full would be dropped with no simulation check, and the margin is three words.
     - minor
     - Fixed at 90881bc. An assertion in ``tx_lane`` stops a simulation on a valid word at the lane's input register while the input FIFO holds 32 words, which is the word that would be dropped.
     - fabric (loop limit 11 at ``xout``), ingress buffer (12) and transmit port (13) unit tests, each with a model of the rest of the loop. The transmit port test passes 19 of 19 at 90881bc with the assertion compiled in, and ``make test`` at 90881bc gives 329 passed with the one listed miss (``sf_multicast``), with no run stopped by the assertion. Two one-off runs stop the transmit port test on the assertion in its ``lane_ready`` flow-control case: ``lane_ready`` held high up to 24 words (8 free), and the fabric model's delay raised from 11 to 16 cycles. End to end: none yet. Directed fabric unit test: a 1,500-byte cut-through frame from source 1 to lane 6 with ``lane_ready_in[6]`` held low for 1 to 20 cycles at every word phase. Expected: the words on ``xout[6]`` equal the words of source 1 with mask bit 6, in order and once each. Not written.
   * - 41
     - Store-and-forward multicast. A slot loses its multicast head without a start on its own lane when a frame is queued on the lane's own queue. Port 0 sends a 64-byte frame M to ports 3 and 5, port 5's class 0 gate is closed, and a 1,518-byte frame U from port 0 to port 3 alone is queued on (3, 0) in cycle u while slot (3, 0) shows M. The slot drops its valid flag in u + 1 and shows U from u + 6, when the jump has loaded it. Lane 3, free from about u - 5, passes a test of M in T2 in cycle u + 2 or u + 3, made on the buffer's flags of u - 4 to u, and the start (``start_lanes`` with bit 3 only) is taken by the buffer in u + 6 or u + 7, when the slot shows U. Nothing in the start says which head was meant, so the buffer can only start U, which was booked and guard-banded as 60 bytes. U then runs up to 1,454 ticks past its class 0 close, the MAC cuts it, and a scheduled frame released at that close finds the wire busy and is dropped as late. A start taken in u + 1 to u + 5 finds no head and is ignored as built, so lane 3 stays granted with no ``XK_HDR0`` to bind it and port 0 loses a store-and-forward reader, both until a core reset.
     - critical
     - Fixed in the design at 0486447 and built at 9934faf. The lanes that may show a multicast head are fixed when it is loaded, and a queue that fills while the head waits no longer takes the head off its slot (``mc_lanes`` in ``buffer_voq``), which is the fix this row asked for. The frame so queued is newer than the multicast head, so no stream is reordered.
     - No directed test. ``sf_multicast`` passes at 9934faf as that commit reports (not run here), but it sends no unicast frame of port 0 beside the stream. Directed test still needed: the case above with the cycle of U's end swept over 12 cycles around lane 3's first valid test of M. Expected: every start finds the head it names, M leaves on port 3 before U, U is booked at 1,538 ticks, and no simulation check fires. Not written.
   * - 42
     - Store-and-forward multicast, order of two frames M1 and M2 of one stream from port 0 to ports 1 to 7. Lane 7 is still bound to another frame when M1 starts in cycle t with lanes 1 to 6, so its copy is split to queue (7, 0). The copy sequencer as built serves one frame at a time, one destination a cycle, and loads a frame end ahead of anything else. With a trapped frame of port 0 ending at the buffer in t - 1 (destinations 0 to 8), the split starts in t + 10 and writes lane 7's entry in t + 18, or t + 19 behind the start request of M1. M2 shows in slot (7, 0) from t + 7 when the head loader reaches the multicast queue within two cycles of the start, queue (7, 0) is still flagged empty, and lane 7, free and settled, is started on M2 by the buffer in t + 18 (9 cycles from the head to ``start_valid``, two more to the buffer). M2 then leaves port 7 ahead of M1. The design gives no order or bound between a frame end and a split in the sequencer, and ``model/buffer_multicast.m`` makes the split one step, so the model cannot find this.
     - major
     - Fixed in the design at 0486447 and built at 9934faf. The next head of a class is not loaded before the split of the last one is queued (``mc_hold``), a frame end and one split per class wait in registers of their own, and ``model/buffer_multicast.m`` writes the split one copy at a time, with a broken variant for a head loaded before the split is done. That model passes with 116,739 states in 9 s (run here on the model of 9934faf).
     - A one-off copy of ``model/buffer_multicast.m`` (not committed) that writes the split entries one lane per step and shows the multicast head while the lane's entry is still pending fails "copy overtakes an older frame of its stream" after 194 states (frame A joined on lane 1 alone, lane 2's entry pending, frame B of the same stream joined on lane 2). With the own-queue flag set at the joined start it passes, 462,854 states in 42 s on two threads. Directed buffer unit test with the inputs above and the head loader's phase swept over the 30 queues, expected on lane 7 the copy of M1 before that of M2 in every phase: not written.
   * - 43
     - Store-and-forward multicast, the row 12 case with port 0's receive clock 100 ppm above the reference, which the specification allows. Port 0 then delivers a frame every 84 x (1 - 10^-4) ticks and every lane sends one each 84 ticks, so each lane's backlog grows by 0.0084 ticks a frame. The budgets note says that it stays below one frame. After about 170,000 frames (115 ms) the backlog passes the 1,476 ticks that the join limit leaves a 64-byte frame, and all seven lanes fail ``join_t2`` in the same test, because they carry the same frames and their backlogs are equal. Their proposals still pass the guard band and are chosen by the unicast rule, so one lane starts alone and six copies go to their own queues, a state that the stream cannot leave (row 44). An excess of 10^-4 should cost about one frame in 10,000 at a cap, not half of the copies.
     - major
     - Fix required in the design. A lane proposes a multicast head only with ``join_t2`` set. When every lane that shows the head is kept out by its join limit alone, the head is neither started nor split, because each backlog falls by one tick a tick and the wait is under one frame time (52.5 cycles for 64 bytes, inside the 64-cycle limit). The excess then collects in the multicast queue and is dropped at its cap. A lane that is over its limit while others join is still split, as designed. The budgets note should derive the backlog with the 100 ppm of the receive clocks. The built fabric (9934faf) keeps the rule of this row: a lane above the join limit that proposes the head alone takes it alone. Built otherwise at 9c6b828: the fabric sends every lane's join room to the buffers (``lane_room``), a lane over its limit is not ready for the head and is not shown it, and the head's wait is not counted while every lane of it has 256 ticks of backlog or more. Seven lanes over the limit together are therefore waited for, the excess collects in the multicast queue and is refused at its limit of 29 frames. The budgets note does not yet derive the backlog with the 100 ppm.
     - none yet (built at 9c6b828, not run). Full-length top-level run outside CI: the row 12 stream for 200,000 frames with port 0's receive clock at +100 ppm. Expected: the copies lost on each port at most one in 5,000, all of them counted at the multicast queue's cap. Not written.
   * - 44
     - Store-and-forward multicast has no way back from one read per copy while the stream keeps line rate. Row 12 traffic starts while ports 1 to 7 each have two 1,518-byte frames from other ports committed, about 3,076 ticks of backlog. For the first 19 or so multicast frames no lane is under its join limit, so their copies go to the own queues. An own queue empties only while its wire is faster than port 0, which never happens at line rate, so no slot shows the multicast head again, and every later frame costs seven reads. The port serves about 3.3 copies per frame time (``sf_multicast`` at 7ae763c, full run, 742 of 1,600 frames admitted and all their 5,194 copies sent), so the own queues reach their cap and copies are lost as in row 12, while each egress port got only two frames beyond line rate, which its 96-cell queue absorbs. At 44e3ac5 a port that misses a start is declined and left out of the heads until its own queue is empty and it is ready again, which at line rate never happens here, so every copy stays a read of its own.
     - major
     - Mended at 9c6b828, in place of the per-lane positions proposed here, which would not bring lanes at different positions back into one read. The fabric sends every lane's join room to the buffers (``lane_room``). A lane is ready for a head only within its join limit, the head's wait is not counted while every lane of it has 256 ticks of backlog or more (no wire runs dry meanwhile), a load leaves out deep lanes only while a lane of the mask runs short of work, and a lane over its limit is never declined. Ports that fell behind together carry equal loads, so the head waits for all of them, those that were split a copy or two read them meanwhile, and every later head is joined. The excess beyond the join limit, about 19 minimum frames, waits in the multicast queue, which now takes 29 frames behind its head (budgets note, Store-and-forward multicast). The review of this change found two losses that it brought (rows 57 and 58). b9e92b3 shows long heads whatever the room and holds the lanes of a waiting head for it, which mends the first and part of the second.
     - ``mc_loaded_three`` (ports 1, 5 and 7 loaded, 44e3ac5): every copy on the four idle ports, short on seeds 1 to 4 and full on seed 1, where 243a913 lost 3 whole frames on seed 1 short. The row's own case is top-level ``mc_backlog_all``, the row 12 stream of 240 frames (1,600 in the full run) started while each of ports 1 to 7 takes two 1,518-byte frames from its neighbour port. It failed up to 061ddea, losing 286 to 349 of 1,680 copies short on seeds 1 to 4 and 5,719 of 11,200 full on seed 1 at its own queues' caps. At 9c6b828 it passes short on seeds 1 to 4 and full on seed 1, with every copy once and in order, and each port's last copy 1,734 to 3,176 ticks (3,186 full) after the last frame's end, against 3,076 ticks of load beyond its line rate
   * - 45
     - Store-and-forward multicast queue at its 15 frames. Port 0 sends the row 12 stream while the class 0 gates of ports 1 to 7 are closed together for 50 us, a common place for a scheduled window. No lane joins, so each head is split 76 cycles after it is loaded and the next is loaded after the split, about 88 cycles a head against a frame every 52.5 cycles, and the multicast queue reaches its limit after about 23 us. Whole frames are then refused, at least 16 of the 74 in the window, although no own queue holds more than about 44 cells, where the per-destination queues of fbbc72f keep all 74 (figures worked for the design of 9934faf). The design also does not say where a full multicast queue is tested. If it is tested at binding like the caps, on flags up to a scan round old, a 16th frame can be queued. Its mask is written at the low four bits of its write pointer, which is the entry of the head, so the head's copies go to the lanes of the newer frame while its copy count stays that of its own mask, and its cells are freed under a reader or never.
     - major
     - The 16th frame is fixed in the design at 0486447 and built at 9934faf: a frame is refused while 13 frames wait behind the head, which leaves room for the two that may be on their way (``mc_full``). Since 9c6b828 the queue takes 31 frames and refuses at 29, for row 44. For the rate, a port whose own queue holds more than one cell is left out at the load (since 2632664). Once the first two heads of the closure have been split to every own queue, each later head is therefore loaded with no port and split at once, within about 45 cycles (the split of seven copies and a round of the head loader) against a frame every 52.5. No whole frame should then be refused in the window, and the 74 copies on each own queue stay under the cap. The declined ports of 44e3ac5 take no part, because a head split at its time-out declines no port. Once the gates open the ports hold those copies, which is row 44. This is derived from the RTL's rules and was not run.
     - top-level ``mc_closed_gates``, the row 12 stream with the class 0 gates of ports 1 to 7 closed together for 50 us (one closure short, three full). It passes at e0dde41 on seeds 1 to 4 short and seed 1 full: every frame queued (buffer counter 0x10), none dropped at the cap or for the reserve, every copy once and in order on every port after the opening, and at most 78 copies of a port waiting. The drain after the opening takes up to 17,937 ticks for about 75 copies, since each is a read of its own (row 44). At 9c6b828 it passes short and full on seed 1 with the same figures as at e0dde41 (last copy 8,726 to 17,937 ticks after the opening short, 7,988 to 15,739 full). Buffer unit case ``mc_queue_cap`` (9c6b828, passes on 7e0854a): 40 multicast frames of alternating masks (ports 1 to 3, ports 4 to 7) with no start, 30 queued and the other 10 refused and counted at the cap (0x11), and after the starts every copy on the lanes of its own mask and all 384 cells back in the free list. A copy that refuses at 13 frames fails it
   * - 46
     - Store-and-forward multicast and a mask write. The host narrows a stream's egress mask from ports 1 to 7 to port 3 while frames of the stream wait in the multicast queue, behind a closed gate for example. Its next frames go to queue (3, c), and slot (3, c) shows its own queue whenever that queue holds frames, so they leave port 3 ahead of the older frames. At fbbc72f every frame goes to its destination queues, and no mask write reorders a stream. At 9934faf the head waiting at the write keeps lane 3, but the older heads behind it are loaded without lane 3 (its queue is held) and reach it through a split, behind the newer frames.
     - minor
     - State in the interface note (Outcomes where requests meet) that the order of a stream's frames is free across a write of its egress mask, or let the older multicast head go first. The per-lane positions of row 44 do not change this.
     - none needed once stated
   * - 47
     - Store-and-forward multicast, contracts. At fbbc72f the specification (Ingress buffer, Fabric, Unit ports) still queued a store-and-forward frame on each destination, listed ``start_dest`` and no ``sf_head_mc``, and had no rule for a multicast frame when some of its queues are at the cap. The buffer note derived the cap scan for 27 queues under 40 cycles, where the design has 30 queues and, while copies are split, up to 16 enqueues and start requests in a frame time. No reset value was given for the new state. At 9934faf the ports and the admission rule are in the specification, but its next paragraph still says that a frame to several ports is queued on each, and the notes still give no reset values (the RTL clears the held flags and the multicast state with ``rst``).
     - minor
     - Partly fixed at 9934faf. Remove the sentence that queues a frame on each destination, state that every new flag and limit counter is cleared by ``rst_core`` and that the mask RAM is never read before it is written, and give the scan round, which stays inside a frame time (30 steps against about 36 free cycles of 52.5). A core reset in the middle of a joined start needs nothing more (see the worked cases below).
     - none needed
   * - 48
     - 802.1CB, a held copy released for forwarding after its slot has passed. The copies are 0 ticks apart and 1,528 bytes long, the first copy (port 0) ends with a bad FCS at its last byte in tick e, and port 4 receives a scheduled frame F of another stream 20 ticks after its held copy ends. The held copy is released at about e + 29 and, as the specification says, is started so that the transmit MAC can drop it as late. All its words have arrived, so the cut-through reader moves them at the converter's 2.5 Gb/s, about 590 ticks for 1,528 bytes, and F waits behind it in the ring. F's ``XK_HDR0`` reaches its lane at about e + 670, where it was due by its release less 26 ticks (e + 119), and F is dropped as late. A frame that follows back to back is lost in this way behind any held copy over about 170 bytes, and behind a 1,528-byte copy a frame whose SFD comes up to about 550 ticks after it. The held copy also keeps its 24 cells for about 660 ticks after its last byte, against the 135 ticks of the reserve bound (budgets note, Scheduled reserve), and the frames behind it keep theirs as well.
     - major
     - Fix required in the design. The buffer discards a held copy released for forwarding when core time is less than 60 ticks before its release tick (the release-to-reader, read pipeline and lane lead lines of the hold lead budget, 478 ns), and returns its cells at its end without a read. It is counted as dropped late. The specification (802.1CB, Held copies) and the reference model must say so.
     - none yet (802.1CB not wired in). Top-level scenario: the case above. Expected: F leaves on its release tick, the held copy is counted as dropped late once, and no cell is held after the held copy's end plus 30 ticks. Not written.
   * - 49
     - 802.1CB, a frame behind a held copy when the other path's clock stops. The copies of frame A are s = 0 to 25 ticks apart with port 0 first, and port 0's receive clock stops within the last 26 - s bytes of its copy. Port 4's copy of A is held until the truncated end, which the watchdog gives up to 64 ticks after the last byte, so the release comes up to n + 93 ticks after the first copy's SFD. A scheduled frame B of another redundant stream follows A back to back on port 4, and its lookup, ready about 40 ticks after its SFD, waits because port 4 holds a copy. B's result then comes up to 33 - s ticks late, against about 7 ticks of margin in the latency budget, so B is dropped as late on the one path that still carries it.
     - minor
     - Either let a port take the lookup of another stream while its copy is held (a second set of port registers, which both models would need), or state the limit in the specification (802.1CB) and in the interface note's schedule constraints: a frame that follows a held copy on its port within 33 ticks of its end can be lost when the other path's clock stops.
     - none yet (802.1CB not wired in). Top-level scenario: streams A and B back to back on both redundant ports, s = 10, port 0's receive clock stopped at A's byte n - 10. Expected: B leaves port 4's egress on its release tick. Not written.
   * - 50
     - 802.1CB path skew between n - 22 and n + 19 ticks. The specification (802.1CB, Path skew) says that under ``n + max(20, CB_HOLD_LEAD - CT_DELAY)`` the later copy is held while the first is provisional. From a skew of about n - 22 the later copy's lookup (about 40 ticks after its SFD) comes after the first copy's end request (about 18 ticks after its last byte), so it is decided at once and never held. If the first copy ended bad, the later copy passes and its own release falls while the first copy, its stomped FCS and gap still hold the wire, so it is dropped as late. The outcome is the one the specification states, the mechanism and the counters (no held copy, 0x13) are not. The second term of the bound never applies, because the latency budget keeps ``CT_DELAY`` above 96 ticks.
     - minor
     - Correct the text: held below a skew of about n - 22, decided at once above it, and lost on a bad first copy below n + 20 either way. Drop the second term or say that it is for a ``CT_DELAY`` below 96 ticks, which the latency budget does not allow.
     - none yet (802.1CB not wired in). Top-level scenario with a skew of exactly n: expected no held copy counted, the later copy dropped as late (transmit counter 0x03) when the first ends bad, and eliminated when it ends good. Not written.
   * - 51
     - 802.1CB, skew of n + 20 ticks, the lower limit of the interface note's last constraint, with the earlier copy's path severed near its end. Port 0's receive clock stops after byte k of the first copy. The watchdog ends that copy up to 64 ticks later, so its end request comes up to k + 82 ticks after its SFD, after the later copy's lookup (s + 40) whenever k > n - 22, and the later copy is held. By the specification's own rule it leaves on time only if k + 64 <= s + ``CT_DELAY`` - 96, that is k <= n - 15. For a cut in the last 15 bytes the first copy leaves stomped and the held copy is dropped as late, so the frame is lost on both paths, where the specification (802.1CB, Path skew) says that above this skew the frame leaves once if either copy is good, whatever the first copy's fault. The path from the watchdog through the receive FIFO's reset to the truncated ``eof`` is not in the hold lead budget either.
     - major
     - Fix required in the specification and the interface note. With a lost receive clock counted, the bound is ``s >= n + max(20, 160 - CT_DELAY)`` ticks, n + 35 at the default, 1,563 ticks for 1,528-byte frames, where 160 is the 64 ticks of the watchdog plus ``CB_HOLD_LEAD``. The budgets note should add the watchdog path to the truncated ``eof`` to the hold lead.
     - none yet (802.1CB not wired in). Top-level scenario ``rx_clock_stop`` on a redundant stream: s = n + 20, port 0's receive clock stopped after byte n - 5 of the first copy. Expected with the present bound: the frame lost (the failing case). Expected at s = n + 35: the later copy leaves on its release tick. Not written.
   * - 52
     - Host frame path, receive buffer shared by gPTP and other trapped frames. Port 1's default mask includes the host, and port 1 receives 64-byte best-effort frames at half the line rate, one every 1.3 us. A QSPI read takes 26 clocks a word (16 turnaround, status byte, data), so at 50 MHz the host needs about 10 us to read and pop one such frame (15 data words with the info, timestamp and pop), and the 4 KiB buffer stays full. Each pop frees room for one frame, which the next data frame takes within 1.3 us, so a gPTP frame from another port finds room in about one tenth of the time and some nine in ten are dropped at their end as overflowed. The host lane reads every trapped frame at once whatever the room, so no queue in front of it keeps the gPTP frames either. 802.1AS stops treating a link as capable after a few Pdelay responses lost in a row (allowedLostResponses, 3 by default), so the servo loses its ports, although the requirement has the host run the servo on these frames and the design names a default mask with the host bit as a normal source.
     - major
     - Fix required in the design. Carry a gPTP flag in a reserved bit of ``XK_HDR1`` (set by the classifier with the trap of EtherType 0x88F7), and write any other frame only while more than a reserve of words (64, seven gPTP frames) would stay free after it, so that no amount of trapped data takes the room of gPTP frames. Count the two drops apart.
     - none yet (not built). Top-level scenario: the data flow above on port 1 with the host reading as fast as QSPI allows, and a Sync and a Pdelay exchange every 10 ms on ports 2 to 7. Expected: every gPTP frame reaches the host with its timestamp, and data frames are dropped and counted. Not written.
   * - 53
     - Host frame path, a host frame that never passes the guard band. The transmit path is one queue with one frame in flight and no way to cancel a send. The host sends a frame in class 0 to port 2, whose table has no class 0 window (or only windows shorter than the frame, or a swap has just taken them away), and then Sync and Pdelay responses to ports 3 to 7. The head is never admitted, as the fabric note's limits say of any such head, so every later host frame to every port waits behind it, and the 4,096-cycle wait does not help, because it runs only from a start. The host cannot send gPTP frames again until it resets the core, which also clears the whole datapath.
     - major
     - Fix required in the design. Add ``HF_TX_FLUSH``, which drops the head and every queued send with a lost record each, and drop a head that has not been started within a set time (for example 4,096 core cycles after it showed) with a lost record, counted apart. Per-port queues would remove the blocking altogether at the cost of eight heads.
     - none yet (not built). Top-level scenario: port 2 with no class 0 window, a host frame to port 2 in class 0, then one to port 5. Expected: the frame to port 5 leaves within the head limit, and the frame to port 2 returns a lost record. Not written.
   * - 54
     - Host frame path, a timestamp matched to the wrong frame. The record takes the sequence number of the frame in flight at the source, and the design holds that a started frame's SFD leaves within 3,200 ticks, so that after 4,096 core cycles (52.4 us) a frame can only have been flushed by ``rst_tx``. A time step breaks this. Host frame H (64 bytes, class 0, port 2) is admitted near the end of port 2's class 0 window (0 to 400 us of a 1 ms cycle) and waits in the transmit FIFO behind a 1,518-byte frame. The host's servo then steps time by +20 us, port 2's class 0 gate follows the new grid within 276 ticks and closes before H starts, and H waits for the next window, about 600 us. The source writes H's record as lost, starts H2 to port 5, which leaves, and later H3. When H's SFD finally leaves port 2, the record is taken with the number of the frame then in flight, so the host gets H's time under another frame's number, and that frame's own record follows with the same number. Two host frames are then in flight, which the OR of the eight ``host_sfd`` pulses and the record's held payload do not allow.
     - major
     - Fix required in the design. Carry the sequence number with the frame (bits 63:32 of ``XK_HDR1`` carry nothing for a host frame) through ``TF_FLAGS`` to the MAC, and send it with ``host_sfd``, so that every record names the frame that left. A record that comes after its frame's wait has run out is then still delivered with its own number, marked late. Keep a record per port, or a small queue, in place of the OR, for the case of two frames in flight.
     - none yet (not built). Top-level scenario: the case above with a step of +20 us 1 us after H's start. Expected: H's record with H's number and port 2, and every record of H2 and H3 with their own numbers. Not written.
   * - 55
     - Host frame path, records that do not say what became of the frame. A host frame whose SFD has left returns a plain timestamp at P + 2, so a frame that ``rst_tx`` cuts later, or that the MAC cuts at a gate close (row 34), is reported as sent while the far end sees a bad FCS. A gPTP Sync lost that way still gets its Follow_Up. A record that finds the 16-record FIFO full is dropped and counted (0x16), while the interface note says that each accepted send gives exactly one record. A host frame cannot be dropped as late, because it is never a scheduled frame, so the case of a late drop does not arise.
     - minor
     - Mark a record whose frame ended stomped (the record can be taken at the frame's end with the time of P held), and either hold the next head while the record FIFO is full or correct the interface text.
     - none yet (not built). Top-level case: ``rst_tx`` 20 ticks after a host frame's SFD. Expected: its record marked stomped or lost. Not written.
   * - 56
     - Host frame path, contracts. The register tree gets an eleventh group, while the specification still says that ``scripts/regbus_netlist.py`` fails unless it finds ten groups, and the script has ``GROUPS = 10``, so the check fails on the first netlist with ``host_frames``. The ports of ``host_frames`` take ``start_dest``, which the built multicast design (9934faf) has replaced by ``start_lanes``. The budgets note points to a Results section of ``doc/units/host_frames.rst`` that does not exist. The note does not say whether ``rst_core`` clears the count of words written since the last send.
     - minor
     - Partly fixed in the build at 95a871a: the script has ``GROUPS = 11`` and ``rst_core`` clears the word count (``tx_count``). Still needed: the specification's sentence on ten groups, ``start_lanes`` with one bit for the host source when it meets the multicast build of 9934faf (it takes ``start_dest`` there), the pointer to the missing Results section, and a note that the refusal of a half-written frame after a reset relies on the cleared count.
     - ``scripts/regbus_netlist.py`` on the first chip netlist with the host group, expected eleven groups found and no shared cell: not run here
   * - 57
     - Store-and-forward multicast of long frames at line rate. Port 0 receives 1,000-byte best-effort frames back to back with its default mask of ports 1 to 7, which carry nothing else, so no egress is oversubscribed. A head of 512 bytes or more needs ``lane_room`` 4, which the fabric gives only at a backlog of 2 ticks or less. The buffer sees the room two registers later, and the joined start follows about eight cycles after the head is shown, so the wire is idle for about 11 ticks before each joined copy and every copy leaves later after its frame than the one before. The run gives 98, 108, 118, 130, 142, 154 and 167 ticks from each frame's end to its copies for frames 1 to 7 on every port. The eighth head is loaded while the lanes still hold most of the seventh copy. Its count stops while they have 256 ticks or more, runs out 48 cycles (77 ticks) later with no lane down to 2 ticks, and the head is split to all seven lanes. Each frame then needs seven reads of 127 words in its 637 cycles, and the own queues overflow. At 061ddea the join limit alone decided, and the same stream lost nothing. The change is for row 44, but a backlog of long frames on every port still loses copies as before.
     - major
     - Mended at 75e0310. ``lane_room`` carries each lane's backlog in 32-tick steps, led by 12 ticks (row 60), and a buffer compares it with the limit of a head of any length (47 - n[10:5], less 1 when n[4:0] > 26). ``mc_long_stream`` and ``mc_backlog_long`` pass short and full, the last copy of ``mc_backlog_long`` 1,300 to 1,311 ticks after the last frame's end (1,330 to 1,341 full). At b9e92b3 a head of 512 bytes or more was shown whatever the room, which mended the stream and left the backlog case open. Originally proposed: a long head must be shown while its lanes still have work, which the four room codes cannot express. For example, send each lane's backlog to the buffers in steps of 32 ticks and take a lane as within the limit for a head of n bytes when the backlog is at most 1,530 - max(n, 60) plus the ticks from the room register to the start. A lane shown the head before it is within the limit must then not propose it alone (the rule that row 43 asks for). The wait must not time out while the lanes are only waiting for their room.
     - top-level ``mc_long_stream`` (``tb/top/scen_mc_review.cpp``, 60 frames, 420 copies) fails at 9c6b828 on seeds 1 to 4 with 109 copies dropped at the own queues' caps, 0 to 26 a port. The full run (400 frames) loses 1,057 copies at the caps and 4 frames for the reserve. The scenario passes at 061ddea with no copy lost. ``mc_mid_stream`` (400-byte frames, rooms 2 and 3) passes on both. ``mc_backlog_long`` (the ``mc_backlog_all`` case with 1,000-byte frames) loses 143 of 420 copies at 9c6b828 and 131 at 061ddea, 136 copies at 9fc124a, and passes at 75e0310. ``mc_ring_burst`` (seeded source and length of 513 to 800 bytes, a ring of long frames on the seven other ports) loses 86 copies at 9fc124a and passes at 75e0310 short and full
   * - 58
     - Store-and-forward multicast head held behind lower-class traffic. Ports 1 to 7 each receive best-effort 1,518-byte frames back to back from the next port, so each is loaded beyond its line rate in class 0. Port 0 sends a class 1 stream of 64-byte frames to ports 1 to 7, one every 1,000 ticks. With class 0 frames queued, every arbiter commits the next one as soon as the horizon allows it (a backlog of 3,092 - 1,514 = 1,578 ticks). Every lane therefore stays between about 1,580 and 3,100 ticks, above the 1,470 of room 1, and the class 1 head is never shown. Its count stays stopped, because no lane falls under 256 ticks. A class 1 unicast frame would be committed ahead of the class 0 heads at its next test, as the specification's class order requires. Within one class the head gets no round-robin turn on lanes that other ports keep loaded. While such a head waits and a reader is held, the own heads of lanes outside its mask are hidden for as long as it waits.
     - major
     - Mended at 75e0310 for the lanes held between a head's wait and its start, and open for the class order and the loaded ports. A head flags its lanes on ``sf_mc_wait`` from its load to its start or time-out, and each arbiter holds other ports' frames of the class and below while the waiting port's own heads pass, so no other port takes a lane between the end of the wait and the start and no split copy is left on a loaded port's own queue. ``mc_idle_reserve`` (the loaded ports' copies ran the buffer into its reserve, so frames to an idle port were dropped) passes its checks short and full, and ``mc_loaded_for_good`` gives port 7 all 800 frames in the full run. Still open: between two heads each lane takes one frame of the load in its round-robin turn, so a stream of small frames gets one head for each long frame of the load, and ``mc_loaded_for_good`` gives ports 1 to 5 178 of 200 short and 618 of 800 full. In ``mc_class_order`` lanes loaded by different ports fall to the limit at different times, the head times out on the first lane that runs short and is split to the others, and one copy a port leaves up to 3,669 ticks after its frame against 3,400. Both stay known misses. The history: at b9e92b3 the buffer flagged every lane of a head that waited for a lane over its limit on ``sf_mc_wait``, and while a multicast queue of class c holds frames it flags the lanes of its last head for class c - 1. Each arbiter takes no candidate of a flagged class or below (``hold_class``). ``mc_class_order`` then delivers 60 of 60 frames on every port (400 of 400 full), with 1 or 2 copies a port up to 4,291 ticks after their frame at the start of the run. Since d9ba79f a head that waits for a lane over its limit keeps no reader from the port's unicast heads, and ``mc_loaded_for_good`` gives port 7 all 200 frames with a longest wait of 231 ticks and ports 1 to 5 181 to 182 of 200. In its full run (800 frames a port) ports 1 to 5 get only 311 to 497, port 7 loses 89 frames and port 0's buffer drops 231 frames for the reserve, where 061ddea delivers every frame on ports 1 to 5 and 7: the split copies that wait on the loaded ports' queues keep their cells, and the buffer runs down to its reserve. Both scenarios still fail and are listed. Within one class a lane still takes one frame of another port between two heads, and each head then waits for that frame to drain. The turn for the waiting port is not built. Originally proposed: lanes that other traffic keeps over the limit must not hold a head. For example, the buffer flags each lane and class that a head waits for to the fabric, and that lane's arbiter then commits no frame of a lower class and gives the waiting port the next turn in its class. The backlog then falls to the limit and the head joins. A plain bound on the stopped count would bring back the splits of row 44. ``model/buffer_multicast.m`` should get the room wait and the stopped count before the RTL, with a deadlock check that covers this case (row 59).
     - top-level ``mc_class_order`` (``tb/top/scen_mc_review.cpp``) fails at 9c6b828. 13 of 60 frames are refused whole at the multicast queue's limit, and on every port 30 of the 47 copies that leave wait more than 3,400 ticks (up to 47,662) and leave only after the load has ended. At 061ddea all 60 copies leave on every port within 3,285 ticks. ``mc_loaded_for_good`` loads ports 1 to 6 from ports 2 to 7 for the whole run, and port 0 asks for about a tenth of ports 1 to 5 in class 0. At 9c6b828 ports 1 to 5 get 50 of 200 frames each (150 refused whole), against 200 of 200 at 061ddea. Port 0's frames to port 6, loaded the same way, get 63 of 100. Port 7 gets all 200 of its frames in both, with a longest wait of 1,113 ticks at 9c6b828 against 340
   * - 59
     - Store-and-forward multicast join room, contracts. The specification gives ``lane_room`` two bits a lane, with 3 for any head, and stops the 48 cycles while every port of the head is over its join limit. The RTL has three bits, with 4 for any head and 3 for a head under 512 bytes with under 256 ticks of backlog, and stops the count while no lane of the head has under 256 ticks. The two rules differ in both directions. A 64-byte head whose lanes all hold 300 to 1,470 ticks (within the limit), one of them still reading its own queue, keeps its count stopped in the RTL and counts by the specification. A 1,000-byte head whose lanes hold 3 to 255 ticks (over the limit) counts and is split (row 57). The ingress buffer note (Multicast queues), the fabric note (Store-and-forward multicast) and the budgets note still give a 48 x 8 mask RAM, 15 frames and a refusal at 13 behind the head, and still show a lane over its join limit the head and decline it when it misses the start. ``model/buffer_multicast.m`` has neither the wait for room nor the stopped count, so the liveness of a waiting head was not model-checked before the RTL changed (row 58).
     - minor
     - Fixed in the documents at 4c0ab01, 7e0854a and b9e92b3: the specification and the notes give the room flags (three since 4b41124), the count rule, the hold and the queue limit of 29. The model lets each lane's room change at every show since 1e8df37, but has neither the stopped count nor the hold, so the liveness of a waiting head is still not model-checked.
     - none needed for the text. Model of the stopped count and the hold: not written
   * - 60
     - Store-and-forward multicast of maximum frames at line rate from idle. Port 0 receives 1,518-byte best-effort frames back to back with its default mask of ports 1 to 7, which carry nothing else, so no egress is oversubscribed. For n = 1,514 the join limit is L = 0 steps, so a lane counts as within it only once its backlog m is 0, that is, once its committed frames end no later than core time + ``G2W_TICKS`` + 12. The room then passes the fabric's output register, the buffer's input register and the compare before the head is shown, picked, tested and granted, so the joined start comes later than the 12 ticks of the lag term cover and the wire idles before each copy. The copies leave 116, 130, 144, 158 and 173 ticks after the end of frames 1 to 5 on every port, 14 ticks more for each frame. From the sixth head on, the lanes still hold more than the 77 ticks that the 48 counted cycles take off once they are at 224 ticks or less, so no lane is within the limit at the end of the count, the head is shown to no lane and split to all seven, and every later frame costs seven reads of a 1,518-byte copy. At 9fc124a heads of 512 bytes or more were shown whatever the room, and the same stream leaves every copy 96 to 99 ticks after its frame. Every head with L = 0 (n of 1,499 bytes or more) is affected. With L = 1 the lane is shown 32 ticks early, which covers the path.
     - major
     - Mended at b58b35f: ``lane_room`` gives ceil((m - 12) / 32) steps, because a head shown on a room is tested by the arbiters no sooner than 8 cycles later, when core time has moved on by at least 12 ticks. With r = 1 in the limit, a 1,518-byte head with an R-tag is then shown at m <= 12 and tested at m <= 0, within 1,536, so the room needs no r = 0 form. ``mc_max_stream`` passes at 75e0310 short and full, the last copy 233 ticks after the last frame's end (995 full). Proposed: L = floor((1,530 - max(n, 60) + D) / 32), where D is the backlog that a lane is sure to lose on the shortest path from ``lane_room`` to a grant (about 12 cycles or 19 ticks, to be derived from the RTL). The arbiters' join test at T2 still keeps every joined copy inside the transmit FIFO. With D = 19 and r = 1, heads with n of 1,518 bytes or more (tagged maximum frames) still get L = 0, so the room of lanes 1 to 3 and 5 to 7, which insert no R-tag, must also be formed with r = 0, or a lane that fails ``join_t2`` at an L = 0 head must be tested again instead of proposing the head alone. Row 61 must be fixed as well.
     - top-level ``mc_max_stream`` (``tb/top/scen_mc_review.cpp``, 40 frames, 280 copies) fails at ae6cf91 on seed 1: 64 copies dropped at the own queues' caps, 0 to 19 a port. It passes at 9fc124a (every copy 96 to 99 ticks after its frame). A one-off copy of the scenario (not committed) with other lengths passes at ae6cf91 up to 1,502 bytes (L = 1, copies 116 to 117 ticks after their frames at 1,500 bytes) and fails at 1,503 bytes (L = 0) with 60 copies dropped at the caps and one frame for the reserve, where 9fc124a passes at 1,503 bytes. The full run (300 frames) fails on both, with 705 copies dropped at the caps at ae6cf91 and 299 at 9fc124a and one frame for the reserve in each. At 9fc124a the first ten copies of the full run leave 96 to 99 ticks after their frames, and the cause of its later loss was not traced. In ``ci.list`` and ``full.list`` since 75e0310, where it passes
   * - 61
     - Store-and-forward multicast, count stopped for long heads. The row 44 case with 1,375-byte frames or longer: ports 1 to 7 each take two 1,518-byte frames from their neighbour port, and port 0's stream of long frames to ports 1 to 7 starts among them. Every lane falls from about 3,000 ticks of backlog. The count stays stopped until the first lane is at 224 ticks (7 steps) and then runs out 48 cycles (77 ticks) later, with the lanes at about 150 ticks. A head with L of 4 steps or fewer (n of 1,371 bytes or more) finds no lane within its limit then, so it is shown to no lane and split to all of them. Each split copy takes 22 to 24 cells, so the own queues are deep at every later load while the lanes run short, every later head leaves all lanes out and is split at once, and the stream never rejoins. The change mends the case up to 1,374 bytes (L = 5, 160 ticks) and leaves it open from 1,375 bytes, while the specification says that a buffer tests a head of any length against its join limit.
     - major
     - Mended at 75e0310 in another form: a cycle counts while a lane of the head runs short of work and is not over the head's limit, from the load. A lane short of work but over the limit does not count, so lanes that fell together are waited for until they reach the limit. The form proposed here (b58b35f, only beside a ready lane) stopped the count for good when every lane held split copies behind a closed gate (``mc_closed_gates`` lost 48 frames whole) and, with the count held through the settle time, cost ``mc_loaded_three`` 18 frames whole in its full run, so lanes that wait only for their own copies count again. ``mc_backlog_max`` passes short and full, the last copy 2,665 ticks after the last frame's end (3,428 full). Proposed: The wait for the first ready lane then has no bound in the buffer, as now while no lane runs short of work, and the hold keeps other ports off the lanes, so their backlogs fall at line rate. The budgets note must then derive the wait for a 1,518-byte head (about 3,000 ticks in this case).
     - top-level ``mc_backlog_max`` (``tb/top/scen_mc_review.cpp``, the ``mc_backlog_all`` case with 1,518-byte frames, 40 frames) fails at ae6cf91 and at 9fc124a with copies dropped at the caps (figures in the worked cases below). The one-off copy of the scenario passes at ae6cf91 with 1,374-byte frames on seeds 1 and 2 and fails with 1,375-byte frames, 73 copies dropped on seed 1 and 74 on seed 2. At 9fc124a both lengths fail (72 and 74 dropped). In ``ci.list`` and ``full.list`` since 75e0310, where it passes
   * - 62
     - Store-and-forward multicast heads of two ports on the same lanes. Ports 0 and 1 each send a 64-byte class 0 frame to ports 2 to 7 every 172 ticks, in the same tick, so each egress carries 168 ticks of every 172. Both heads flag lanes 2 to 7 from their loads, and every arbiter then sees two waiting ports in class 0 and holds both (``several`` in ``fabric``), which is what the specification says ("from any other ingress port"). As the RTL reads, neither head can then be picked on any of its lanes, so both wait to the 64-cycle time-out after they are shown, and the split copies on the own queues are held as well while the next heads wait. Whenever one head leaves, the other is alone and starts, so the two ports fare differently. Port 0's copies to ports 5 to 7 fall ever further behind and are lost at its own queues' caps, while the same traffic at 9fc124a is joined every time.
     - major
     - Mended at b58b35f as proposed: each arbiter keeps an owner, the first port to flag the lane or the lowest-numbered of those that flag it first in one cycle, until its flags fall, and no other port's flag holds the owner's frames of its flagged class or below. The specification states the rule, and the fabric unit test covers two ports flagging in one cycle and 20 cycles apart. ``mc_two_sources`` passes at 75e0310 short and full, port 0's copies at most 203 ticks and port 1's at most 205 ticks after their frames. Proposed: the port whose flag the lane saw first, with ties going to the lower port number. The flags of one head rise on all its lanes in the same cycle, so every lane orders two heads alike and one of them can always start. The other port's heads wait for that start and then take the lanes. The specification should state the rule in place of "from any other ingress port", and the fabric unit test should cover two buffers flagging one lane in the same cycle and in cycles one apart.
     - top-level ``mc_two_sources`` (``tb/top/scen_mc_review.cpp``) fails at ae6cf91 (figures in the worked cases below) and passes at 9fc124a with every copy 96 to 98 ticks (port 0) and 180 to 182 ticks (port 1) after its frame. The full run (1,000 frames from each port) drops 1,346 of port 0's copies at its caps at ae6cf91 (164 to port 5, 575 to port 6, 607 to port 7) and passes at 9fc124a with the same waits. In ``ci.list`` and ``full.list`` since 75e0310, where it passes
   * - 63
     - Backlog room and lane hold, tests and notes. The change lands with the unit testbenches of the old ``lane_room``. ``tests/unit/ingress_buffer`` drives the 24 bits of three flags a lane into the 56-bit port, so its full room sets the bound bit and 63 steps on lanes 0 to 2, and it passes 8 of 25 cases at ae6cf91 against 25 of 25 at 9fc124a. ``tests/unit/fabric`` passes 27 and fails 2: ``tb_fabric`` reads ``lane_room`` as flags and fails "join room against the committed backlog" with 18,315 errors, and ``tb_sweep`` does not build (``Pin not found: 'hold_class'``), against 29 of 29 at 9fc124a. ``make test`` in CI therefore fails, and the room code, the limit compare and the per-port hold have no unit case. The fabric note (Join room), the ingress buffer note (Multicast queues and its unit-test table) and the budgets note (Store-and-forward multicast) still give three flags, 256 ticks and long heads shown whatever the room, and ``tests/known_failures.txt`` still lists ``mc_backlog_long``, which passes at ae6cf91.
     - major
     - Fixed at 75e0310: both unit testbenches take the 7-bit room and the per-port hold with its owner, test each head at its last step within the limit and one step above (60, 100, 1,000 and 1,518 bytes) and the fabric's room at its step edges, and each changed check was seen to fail on a planted fault (the unit notes' case tables). The notes and the known-failures list follow the RTL. The edges for 61, 1,370, 1,371, 1,498 and 1,499 bytes have no case of their own; the arithmetic was checked by script for every length in this review.
     - ``tests/unit/ingress_buffer`` 26 of 26 and ``tests/unit/fabric`` 29 of 29 at 75e0310

Structural timing changes
-------------------------

We worked six cases cycle by cycle through the RTL of 4bb65c7 and the notes, which describe the register tree, the registers at both ends of every port-to-fabric signal with the crossbar's side stages, the local tick count and timer copies at the ports with the official lag of 16 ticks, and the registered log read of the time base.

Time step and SET at a running port
   ``ticks_tx`` never jumps, so each port's copy (two registers plus 3) equals it through every step and SET. The timer's resync, new phase and list time travel down each engine's two-register line together, and the engine's gate still leads the official time by 12 ticks at the unit and by 10 at the MAC. A step under 2^22 ns is taken over 4 ticks after the jump plus one per cycle time, and a SET about 78 ticks after it, as before. This agrees with the specification, but no passing test shows it at a port's gate (row 35).

``clk_tx`` reset with frames on the wire
   ``rst_tx`` leaves ``ticks_tx`` and the tick copies alone, so releases of frames queued after the reset are exact from the first tick. The transmit MAC cuts the frame on the wire with a stomped FCS, the engines' flag stages reset with the timer, and the two unreset gate registers in each port hold the all-open gates of the engines in reset. The fabric keeps the last gate snapshots until the converter's first views land, which only refuses frames, because every gate is open after the reset. The core's shadow bank is wrong for about ten core cycles after the reset when the bank in force is 1 (row 31).

Register access in the first cycle after a core reset
   The root's hit registers follow ``m_addr`` through the reset, so a request in the first cycle after ``rst_core`` reaches a port group's slave in cycle 1 and is answered in cycle 3 + L, because ``rst_core`` comes off its global network at every slave in the same cycle. At the time group the register slave waits two cycles for its crossing reset and stays inside its 48 cycles. ``host_if`` raises ``m_req`` in the second cycle after the release at the earliest. At 50 MHz the time block (L up to 48, k = 51) returns 0x50 on the first attempt and 0xA5 on the retry with about 47 ns to spare, and the port group's slaves and the cycle tables answer on the first attempt. This agrees with the specification. The tree's own test of this case does not run (row 37), and the time unit's first-access cases pass (20 cases passed and the known step case failed, 4bb65c7).

Gate edge at a release tick on both sides
   The release tick is the timestamp from the time base's own count plus ``CT_DELAY``, and the MAC compares it with its tick copy, so it is unchanged. The MAC reads the class 3 gate in tick ``release - 10``, which is the gate in force at the SFD on both sides, since every port has the same two registers of ``gate_tx`` and every engine the same two-register copy of the timer. The frame leaves on the same tick at the pins as before the change, and the transmit port unit test, with its case of a gate opening on the release tick, passes (19 of 19, 4bb65c7). The right side has no top-level case at the gate edge (row 36).

Guard band at its last admitted tick
   The rule of the specification is unchanged. Core time still enters the fabric through one register and is 7 cycles old at the start, so the lag term of 12 ticks holds, and the gate snapshot is at most 39 ticks old at the arbiters against 40. Each close is an absolute tick, so an older snapshot is still exact. The arithmetic is exact as long as the wire start never comes later than ``G2W_TICKS`` after the grant, and the notes' own figures leave only about 4 ticks of that bound for lost read slots (row 34).

Back-pressure on a lane under a cut-through frame
   No word is lost or repeated in the side stages, and the ``lane_ready`` loop is exactly 12 cycles, so the lane FIFO holds at most 29 words (row 40). Synthesis merges one select bit of each lane's two side copies (row 33). The fabric and ingress buffer unit tests pass at 4bb65c7 (20 of 20 and 15 of 15).

Store-and-forward multicast
---------------------------

We worked the cases below through the fabric, ingress buffer and transmit port notes, the budgets note and ``model/buffer_multicast.m`` as committed at fbbc72f, where the design was not built, so every figure is from the notes and the units that it keeps. Rows 41 to 47 hold the faults. The design was then corrected (0486447) and built (9934faf). We read the changed notes and the multicast parts of ``buffer_voq`` at 9934faf against each row: rows 41 and 42 and the queue limit of row 45 are fixed there, and rows 43, 44, 46, the rate of row 45 and part of row 47 still hold. The built RTL was not simulated here.

Row 12 case from idle
   A 64-byte frame ends at the buffer every 52.5 cycles. It is queued once on multicast queue 27, the loader jumps to it, and the fabric's joined start comes about 25 cycles after the end, with all seven lanes free and settled, because the previous joined copy left every lane in the same cycle. One read of 10 slots serves the seven copies, and each lane's backlog stays under one frame. The case passes as long as port 0's clock is no faster than the egress (row 43) and no lane has fallen out of the join (row 44).

One lane closed or busy
   A lane whose class 0 gate is closed, or whose backlog from a 1,518-byte frame of another port is over the join limit, does not join, and the others start together. Its copy is split to its own queue, and each frame costs two reads (20 slots, 38% of the read port), which the port sustains. At line rate that lane's queue never empties again, so it stays on its own reads until the burst ends, and its copies beyond its cap are dropped, which the requirement allows for an oversubscribed egress. Three such lanes at once exceed what the read port sustains (row 44).

Scheduled frame at a lane with a multicast copy queued
   A registered scheduled request for a lane blocks every store-and-forward start on it. A joined start that names the lane loses it at the grant check, and its copy is split. A lane already bound to a joined copy is held as long as a unicast copy would be, because the join limit keeps every joined converter running, so the joined read moves at the pace of one lane. The scheduled frame's release is not affected. It costs the multicast stream one split copy on that lane.

Multicast queue at its cap
   See row 45. The caps of the own queues hold, because the scan still reaches every queue within a frame time and a queue takes at most three or four frames on a stale flag, 215 cells at most against the 255 that the count holds. The built buffer asserts on the 255.

Core reset in the middle of a joined start
   ``rst_core`` comes off its global network at the fabric, every buffer and every transmit port in the same cycle. The joined start, the reader, the crossbar lanes and the lane FIFOs are cleared together, each transmit FIFO is flushed as a unit, and a copy on the wire is stomped by its output stage, as for a unicast copy. The queue RAMs are cleared through their own addresses in 30 steps, before the first enqueue can come (about 40 cycles after the reset for a 60-byte frame). Nothing new is needed, except the reset values that row 47 asks for.

Two multicast frames of one stream
   While the own queue of a lane is empty, both frames leave it in multicast queue order. Once a copy of the first is split, order rests on the split entry being in place before the second can show on that lane, which row 42 shows was not bounded at fbbc72f. Since 0486447 the second head is not loaded before the split is queued. A write of the stream's mask can reorder it (row 46).

802.1CB held copies
-------------------

The skew s is from the earlier copy's SFD to the later one's at the receive pins, n is the copy's length with its R-tag and FCS, and ``CT_DELAY`` is 125 ticks. The later copy's lookup reaches the elimination unit about 40 ticks after its SFD (R-tag complete at byte 22, receive path and parse), and the first copy's end about 18 ticks after its last byte (118 ns of receive path and 2 core cycles).

s = 0 and s = 20
   The lookups meet in the unit within a few cycles. The one taken first passes and the other is held, port 0 first when both come in one cycle. A good first copy discards the held copy at its end. A first copy that ends bad after its R-tag releases the held copy about 29 ticks after its last byte, long after the held copy's release tick, and on the same egress the wire is busy with the first copy as well, so the frame is lost, as the specification states. The late read of that held copy costs a frame of another stream (row 48).

s = n
   The later copy's lookup comes about 22 ticks after the first copy's end, so it is decided at once and not held (row 50). If the first copy ended bad the later one passes, but its preamble falls 7 ticks before the end of the first copy's stomped FCS on the same egress, and it is dropped as late.

s = n + 20
   The copies do not overlap on the egress wire. If the first copy ends bad at any byte, its end is decided before the later copy's lookup, which then passes and leaves on its release tick. A first copy whose receive clock stops is the exception (row 51).

First copy bad at its last byte while the second is held
   The second copy leaves only if s is at least n - 29 (the hold lead) and no egress of the first copy is shared, which no redundant stream allows. Rows 48 and 49 give what the hold costs other frames.

Reset timer between two copies
   A passed copy clears the entry's age at its lookup, and a stream that a port handles is not aged, so the entry is reset at the earliest three sweep intervals after the first copy's end. The interface's limit (s + n below three intervals) keeps the later copy inside that time with room to spare, and a withdrawn first copy leaves the age cleared. No fault found.

Sequence number wrap
   Distances are taken modulo 2^16, and the replication unit counts modulo 2^16, so 65,535 followed by 0 is one ahead, and a copy of 0 held behind a provisional 0 is matched on its number. Unit test cases 1, 4 and 5 of ``frer_eliminate`` use 65,535 and 0 and pass (0e500b5). No fault found.

Maximum copy on a redundant port
   A 1,528-byte copy takes 24 cells, the receive MAC ends an oversize frame on ports 0 and 4 after 1,525 bytes, and with its tag removed the copy leaves as 1,522 bytes. A replicated 1,522-byte frame gains its tag on ports 0 and 4 and is 385 transmit FIFO words with its header, inside the 496. This is the worst case of row 48.

Host frame path
---------------

We worked the cases below through the notes that commit 6a7c97d of the host path design adds or changes (``doc/units/host_frames.rst``, the specification, the interface and budgets notes). Rows 52 to 56 hold the faults. The path was then built at 95a871a with the same notes. We read its ``host_frames.sv`` against each row: it keeps no room for gPTP frames (row 52), has no flush and times the wait from the start (row 53), and writes the record with the number of the frame in flight (row 54). The built RTL was not simulated here.

Trapped gPTP frame while the receive buffer is full
   The host lane is always ready, so the reader of the ingress buffer sends the frame at full speed and is never held, and a scheduled frame with the trap bit is not delayed. The frame finds no free word, is marked overflowed and is dropped whole at its end with receive counter 0x11 and ``IRQ_STATUS`` bit 6, and the write pointer goes back to its descriptor slot, which was never written, so the frames ahead of it are intact. That much is as designed. The room that gPTP frames get against other trapped frames is not (row 52).

Host frame while the egress has scheduled traffic in its window
   The host frame is a store-and-forward frame of source 8. Its arbiter admits it only while its class gate is open and it passes the guard band against the gate close, so it cannot delay a scheduled frame or overrun a close, and the host source's path from a start to ``xin`` is shorter than a buffer's, inside ``G2W_TICKS``. Its ``lane_ready`` loop is shorter than a buffer's as well. While the class gate is closed the frame waits as the head of the one host queue (row 53).

Egress timestamp of a frame that is dropped late
   A host frame is always of class 0 to 2, and the MAC never drops a store-and-forward frame, so it cannot be dropped as late. Its SFD leaves when the wire and its gate are free. ``host_sfd`` rises at P - 9, three registers bring it to ``host_frames`` at P - 6, and the PTP time taken at P + 2 through two registers is T(P), which the design's assertion in ``switch_core`` checks (11 ticks from the MAC). A frame cut after its SFD is the weak point (row 55).

Matching a timestamp to its frame
   On the receive side the descriptor carries the frame's own ingress time from its ``XK_HDR1``, so the match holds by construction. On the transmit side it holds while exactly one frame is in flight, which the design bases on a bound that a time step breaks (row 54). Sequence numbers count accepted sends only, and with at most 8 queued sends and 16 records, 256 numbers cannot alias.

Core reset with a host frame half written
   On the receive side the frame is lost with the buffer and the lane is freed by the fabric's own reset. On the transmit side the host's remaining words land after the reset, and its send then finds fewer words than its length and is refused, counted and discarded, so no partial frame leaves, provided that the reset clears the word count (row 56). The sequence number restarts at 0, and a record in flight is lost with the crossing, which ``xrst_tx`` resets from ``rst_core``.

Multicast join room
-------------------

We worked the cases below through the specification, ``buffer_voq``, ``ingress_buffer`` and ``fabric`` as changed at 9c6b828, and ran the top-level scenarios named, on seed 1 unless stated. The new scenarios are in ``tb/top/scen_mc_review.cpp`` and were also run on the RTL of 061ddea for comparison. Rows 57 to 59 hold the faults.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 061ddea
     - 9c6b828
   * - ``mc_long_stream``, 1,000-byte frames to ports 1 to 7
     - pass, 420 of 420 copies
     - fail, 109 copies dropped at the caps
   * - ``mc_mid_stream``, 400-byte frames
     - pass, 1,050 of 1,050
     - pass, 1,050 of 1,050
   * - ``mc_backlog_mid``, ``mc_backlog_all`` with 200-byte frames
     - fail, 642 copies dropped at the caps
     - pass on seeds 1 and 2
   * - ``mc_backlog_long``, the same with 1,000-byte frames
     - fail, 131 dropped
     - fail, 143 dropped
   * - ``mc_class_order``, class 1 behind class 0 load
     - pass, 60 of 60 on every port
     - fail, 13 frames refused, waits up to 47,662 ticks
   * - ``mc_loaded_for_good``, ports 1 to 6 loaded for the whole run
     - pass, 200 of 200 on ports 1 to 5
     - fail, 50 of 200

``mc_backlog_all``, ``mc_loaded_port``, ``mc_loaded_three``, ``mc_closed_gates`` and ``sf_multicast`` pass at 9c6b828.

Stream from idle
   A 64-byte head needs room 1 and a head of 61 to 511 bytes room 2. After a joined copy each lane holds one copy, 84 or up to about 530 ticks, which is within either, so the next head is shown as soon as it is loaded (``sf_multicast``, ``mc_mid_stream``). From 512 bytes a head waits for an idle lane (row 57).

One or three ports loaded from elsewhere for good
   The loaded lane's own queue is deep and the other lanes are short of work after each joined copy, so the loaded lane is left out at the load as before the change, and it loses copies only at its own cap. While its queue holds one cell it costs a head up to 48 cycles, which the budgets note already covers (``mc_loaded_port``, ``mc_loaded_three``).

Every port over its join limit together
   With 64-byte and 200-byte heads the count stays stopped until the first lane runs short, and every copy leaves with none dropped (``mc_backlog_all``, and ``mc_backlog_mid`` on seeds 1 and 2). With 1,000-byte heads see row 57.

Receive clock 100 ppm fast (row 43)
   Worked by hand, not run, because the case needs about half a second of traffic. The seven lanes carry the same joined copies and have equal backlogs. After about 175,000 frames of 64 bytes they reach the 1,470 ticks of room 1, and each head then waits with its count stopped for under a frame time until they fall back to it. The excess collects in the multicast queue and is refused at its 29 frames, about one frame in 10,000, which is the rate that row 43 asks for. At 512 bytes or more the stream fails without any drift (row 57).

Unicast of the same port beside a waiting head
   Frames of port 0 to a port outside the mask still leave, but while a head waits and one reader is held, their slot shows nothing. In ``mc_loaded_for_good`` port 7 got all 200 of its frames, with a longest wait of 1,113 ticks against 340 at 061ddea. The wait lasts as long as the head waits (row 58).

Class gate closed on some lanes of the mask
   A lane with its gate closed has no new commitments, so it soon has room 4 and is short of work. It is ready, is shown the head, and is declined at the joined start because it is not over its limit, and later heads leave it out as before. With all seven gates closed every head is split at its time-out, and from the third head on at once (``mc_closed_gates``). No fault.

Core reset while a head waits
   ``rst_core`` sets every backlog to -64, ``lane_room`` and each buffer's ``room_in`` to 4, and clears the heads, counts and declined flags in the same cycle, so no room from before the reset is used. No fault.

Staleness of the room
   ``lane_room`` is registered in the fabric and again at each buffer, so a buffer sees a backlog two cycles (3.2 ticks) old. Between commits a backlog only falls, so a stale room can only be too low, which delays a head by two cycles. Across a commit of another frame to the lane in those two cycles the lane can be shown the head while over its limit. It then fails ``join_t2`` and proposes the head alone, the choice takes the joined lanes, and its copy is split. If the joined start reaches the buffer within the two cycles the lane is declined, and the flag is cleared in the next cycle, because the lane is now behind. No fault beyond that one split copy.

Backlog room and lane hold
--------------------------

We worked the cases below through the specification as changed at ae6cf91 and through ``buffer_voq``, ``ingress_buffer``, ``fabric`` and ``fabric_arbiter`` of that commit, and ran the top-level scenarios named on seed 1 at ae6cf91 and at its parent 9fc124a, short unless stated. The three new scenarios are in ``tb/top/scen_mc_review.cpp`` and in no list. Rows 60 to 63 hold the faults.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 9fc124a
     - ae6cf91
   * - ``mc_max_stream``, 1,518-byte frames to ports 1 to 7 from idle
     - pass, 280 of 280 copies, 96 to 99 ticks after their frames
     - fail, 64 copies dropped at the own queues' caps (0 to 19 a port)
   * - ``mc_backlog_max``, ``mc_backlog_all`` with 1,518-byte frames
     - fail, 85 copies dropped at the caps (0 to 23 a port)
     - fail, 78 copies dropped at the caps (0 to 18 a port), 78 on seed 2 as well
   * - ``mc_two_sources``, ports 0 and 1 to ports 2 to 7, 400 frames each
     - pass, every copy 96 to 98 ticks (port 0) or 180 to 182 ticks (port 1) after its frame
     - fail, 255 copies of port 0 dropped at its caps (114 to port 6, 141 to port 7), port 0's copies to port 5 up to 10,406 ticks after their frames and port 1's up to 1,274
   * - ``mc_long_stream``
     - pass, copies 98 to 99 ticks after their frames
     - pass, 117 to 118 ticks
   * - ``mc_backlog_long``
     - listed as failing (row 57), not run here
     - pass, 420 of 420, the first ten copies 1,295 to 1,307 ticks after their frames
   * - ``mc_class_order``
     - listed as failing (row 58), not run here
     - fail, one copy on each of ports 1 to 6 later than 3,400 ticks (3,622 to 3,669)
   * - ``mc_loaded_for_good``
     - listed as failing (row 58), not run here
     - fail, 182 of 200 on ports 1 to 5, 56 frames dropped at the cap

``mc_backlog_all``, ``mc_loaded_port``, ``mc_closed_gates``, ``mc_mid_stream`` and ``sf_multicast`` pass at ae6cf91.

Limit and room arithmetic
   We checked the buffer's limit (``limit_next`` from the length bits) against floor((1,530 - max(n, 60)) / 32) for every n from 0 to 2,047, and the fabric's step code against min(ceil(max(q, 0) / 32), 63) for every q from -64 to 65,535, with a script outside the repository. Both agree everywhere. L is 45 steps (1,440 ticks) for heads of up to 60 bytes, 4 or fewer from n = 1,371, and 0 from n = 1,499. No frame that the receive MAC passes is longer than 1,524 bytes, so no head is too long for every lane. Short of work is 7 steps or fewer, which is m <= 224 as specified. No fault.

Stream from idle
   A joined copy leaves each lane one copy of backlog, which the next head finds within its limit up to L = 1, and one-off runs at 1,200 to 1,502 bytes pass. The settle costs every head 12 cycles (``mc_long_stream``, 19 ticks later than at 9fc124a), which the frame time hides. At L = 0 see row 60.

Every port over its join limit together
   The count now stops above 224 ticks instead of 256. A 64-byte head keeps 1,440 ticks of each backlog in the transmit FIFO, so the multicast queue holds about (3,090 - 1,440) / 84 = 20 minimum frames of the row 44 case beyond those that wait anyway, within its 29, and ``mc_backlog_all`` passes (longest wait 3,195 ticks, up to 38 copies waiting). The 1,000-byte case that row 57 left open passes. From 1,375 bytes see row 61. At L = 0 the whole backlog of that case waits in the multicast queue, two 1,518-byte frames or 48 cells, inside the 332 shared cells, and the copies of row 61 are lost at the own queues' caps, not for the reserve.

Settle of 12 cycles
   A head set in cycle t is flagged on ``sf_mc_wait`` from t + 2, in the fabric's ``wait_a`` from t + 3 and in ``hold`` from t + 4. A pick that was steady before then can still pass T2 in t + 5 and be granted in t + 7. Its lane is bound from t + 8, so bit 6 reaches the buffer's compare (``over``) in t + 11 and the booked backlog in t + 12, and no lane is ready before t + 13. The backlog has one cycle to spare and bit 6 two, and bit 6 stays set until ``XK_LAST``, by which time the backlog is booked. Worked by hand. No fault.

Time-out and hold
   The flags drop when the head is hidden at its 64-cycle time-out, 12 cycles before the split, and at its start, so a head holds its lanes for at most 48 counted cycles before it is shown and 64 cycles after, and longer only while no lane of it runs short, when the held lanes drain at line rate. Two heads of one buffer on a lane are of different classes and only the higher class holds the lower. Heads of two buffers on the same lanes hold each other (row 62).

Class order and gates
   The waiting port's own heads of the head's class pass, lower classes of every port are held, and higher classes are not, as specified. The late copies of ``mc_class_order`` wait at most 3,669 ticks against the 4,291 that row 58 gives, and the row stands. A lane whose class gate is closed has no backlog, is ready after the settle, is left out of the start and is declined, as before the change, and ``mc_closed_gates`` passes (84 of 84 copies on every port). No fault.

Scheduled frames on a held lane
   The hold acts on store-and-forward candidates only. A scheduled request still blocks store-and-forward starts, a lane moving a cut-through frame has bit 6 set and is not ready, and a scheduled end booked after the show makes the lane fail ``join_t2`` and take one split copy, as before. Worked by hand. No fault.

Readers and read slots
   During the settle ``behind`` is set on every lane, so ``room_wait`` holds and the head keeps no reader, and an own head can take the last reader in those cycles. The head then waits for a reader while its lanes are held. ``mc_loaded_port`` still passes with 160 of 160 copies on every idle port. Worked by hand beyond the run. No fault shown.

802.1CB R-tags
   The room is formed with r = 1 on every lane, and the arbiters add 6 ticks only for heads of role 1 on lanes 0 and 4, so the room is never looser than the join test that follows it. Worked by hand. No fault, but row 60 needs r = 0 on the lanes without an inserted tag.

Resets
   ``rst_core`` resets ``lane_room`` and every ``room_in`` to 0 (not bound, no backlog), and clears ``settle``, ``over``, the heads and the flags, in the same cycle as the backlogs, so no room from before the reset is used. Worked by hand. No fault.
