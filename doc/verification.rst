Verification
============

The top-level testbench runs the real ``marsala_top`` with the simulation models of ``sim/prims`` in Verilator 5 with ``--timing``. Eight RGMII sources drive the receive pins, each on its own drifting PHY clock, eight monitors capture the transmit pins, and a host model configures the switch over the QSPI pins. Every frame a source sends is logged with the time and tick of its SFD at the pins, and every frame a monitor sees is logged the same way. At the end of a run the C++ reference model decides the fate of each received frame, and the checker compares the two logs against it.

Testbench
---------

The SV top (``tb/top/tb_top.sv``) holds the device, the port models and the host model. The C++ harness (``tb/top/bench.cpp``, ``checker.cpp``, ``scenarios.cpp``) holds the scenarios, the logs, the checker and the model, and is reached through DPI-C.

We chose DPI-C with the model and the scenarios in C++ for three reasons:

- The model is C++ and needs its own unit tests outside any simulator, so keeping the scenario code and the checker beside it avoids a second copy of frame building, CRC and register decoding.
- Pin timing stays in SV, where ``--timing`` gives real delays on a 1 fs grid. The drift of a receive clock (0.8 ps per cycle at 100 ppm) needs a grid finer than 1 ps.
- Checking after the run lets a tolerance band be resolved by what the pins showed. A frame inside a band is compared with every fate the band allows, and the fate that matched carries the state forward (the last accepted frame of a rate-constrained stream, for example).

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Behaviour
   * - Receive source
     - ``rgmii_rx_bfm.sv``
     - PHY clock at 8 ns times (1 + ppm), ppm set per port and wandering inside +-100. Data is launched on the PHY's edges and RXC follows a quarter period later (RGMII-ID), so data is centred on both edges. Seven preamble bytes, SFD, frame, at least 12 idle bytes. RX_ER at a chosen byte, and a clock stop inside a frame or between frames. A frame can be placed with its SFD on a chosen femtosecond, which needs a clock without wander: the source then holds RXC low once between frames, for less than one period, to move its clock grid
   * - Transmit monitor
     - ``rgmii_tx_mon.sv``
     - samples TXD on both edges of TXC, checks the preamble (seven 0x55) and the SFD, records TX_ER inside and outside frames, and reports each frame with the time and tick of the TXC edge that sampled its SFD
   * - Host
     - ``host_model.sv``
     - QSPI mode 0 at 50 MHz with 10 ns CS_N setup (an assumed host figure), write, read with status byte and retry from the first word not answered with 0xA5, status command, the RESET_N pin, and pulses or a held level on PPS_IN
   * - MDIO PHYs
     - ``mdio_phy.sv``
     - one model per management bus with a pull-up on MDIO, answering PHY addresses 0 to 3 on ``mdc[0]`` 300 ns after MDC rises and 4 to 7 on ``mdc[1]`` after 10 ns. It samples on the rising edge of MDC, checks the preamble, start, operation and turnaround of every frame and the clause 22 limits of MDC period, MDC pulse widths and MDIO setup and hold, and reports each frame. In a read it drives the second turnaround bit and the data, and checks that the line carries every bit it drives
   * - Stand-in core
     - ``stub/switch_core.sv``
     - replaces ``switch_core`` for checks of the testbench itself, never for results on the design

PPS_OUT and HOST_IRQ_N are watched at the pins, and each edge is logged with the tick in force.

The testbench reads the free-running tick count ``ticks_tx`` of ``switch_core`` (``TB_TICKS``) to give each pin event its tick. The only other internal signals it reads are the fabric's start registers, for the grant-to-wire scenarios (see Grant to wire at the guard band). PTP time is related to ticks only through the host's own ``TIME_CAPTURE`` reads, which latch the PTP time and the tick count together.

Frames carry a test EtherType (0x88B5), the bytes 0x4D 0x54, a 32-bit id and their length, then a fill derived from the id. The id matches every transmitted copy to its received frame. A copy cut too early to hold its id is matched by port and SFD tick against the model's expected cut.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make -C refmodel test``
     - the model's unit tests
   * - ``make -C tb/top ci``
     - the scenarios of ``tests/cases/ci.list``, short
   * - ``make -C tb/top full``
     - the scenarios of ``tests/cases/full.list`` with ``+full=1``
   * - ``make -C tb/top run SCENARIO=name [FULL=1] [SEED=n]``
     - one scenario
   * - ``make -C tb/top stub-faults``
     - the stand-in core clean and with each of its four planted faults

Everything is built under ``build/tb``. Verilator builds use four jobs. Every list ends with a line ``N passed, M failed`` and exits non-zero on any failure, and a scenario that cannot run (no binary, time-out, crash) counts as failed. Below the line of a failed scenario the list prints each of its ``ERROR`` lines, any ``%Error`` or ``%Fatal`` line, and ``timed out`` or ``no RESULT line`` where they apply.

A known miss in ``tests/known_failures.txt`` is one line of four tab-separated fields: the test group, the case, the check and the reason. The check is the start of the text that the failing check prints (for a scenario, what follows ``ERROR``), and ``*`` in it stands for any text. A case that fails on several checks has one line for each. ``scripts/test_summary.py`` excuses a failed case of that name only when the group log shows every check that failed in it, each one is a listed check of the case, and each listed check failed. Any other failure of a listed case fails, and so does one whose checks are not all shown (a case line that counts more errors than it shows, or a scenario's ``... N errors in all``). A listed case that passes or is not run fails as well. ``tests/summary`` runs the script on the inputs of ``tests/cases/summary``, among them a listed scenario that fails on another check besides the listed one.

Reference model
---------------

The model (``refmodel/model.hpp``) takes its configuration from the same register writes that the host sends, decoded by address as ``doc/interface.rst`` defines them. Schedule events (enable, swap, steps, increment changes) are entered with the ticks that bound the moment they took effect. For each frame it takes the port, the bytes, the tick of the SFD at the receive pins and a recorded-tick offset, and returns the frame's fate.

Rules
~~~~~

- Receive status: FCS, runt (under 64 bytes), oversize (over 1,522, or 1,528 on ports 0 and 4), RX_ER inside the frame, and truncation by a clock stop.
- Lookup: (VID, PCP) of the 802.1Q tag, or the port's ``DEFAULT_VID`` and PCP 0 when untagged. A priority-tagged frame (VID 0) is looked up under ``DEFAULT_VID`` with the PCP of its tag, as IEEE 802.1Q classifies it. A miss is class 0 to ``DEFAULT_MASK``. An empty mask is ``DROP_NO_ROUTE``, a disabled port ``DROP_DISABLED``.
- Scheduled (class 3): ``DROP_NO_SCHED`` while no schedule runs. The phase of the recorded tick must satisfy open <= phase < close for the windows of the bank in force, else ``DROP_WINDOW``. Release is the recorded tick plus ``CT_DELAY``, the deadline adds ``floor((close - phase) / 8)``.
- Scheduled transmit on each port of the mask: dropped if the class 3 gate of that port is closed at the release, otherwise the SFD is on the release tick. Byte k of the frame (FCS included) leaves at release + k. The frame is cut at the first tick at which a byte is left and the deadline has been reached or the class 3 gate has closed, and then ends with a stomped FCS. A frame with a bad receive status, over its stream's maximum length or with an uncorrectable SECDED error is sent whole and stomped.
- A scheduled frame is dropped as late when the transmit MAC of its port has not reached it by ``release - 10``, or when the wire is still busy with another frame or its gap two ticks after that, which is when the release is less than n + 18 ticks after the SFD of the frame before it, with n bytes after that SFD. A release n + 18 or n + 19 ticks after that SFD is expected to leave n + 20 ticks after it, with its gate and deadline moved by the wait (``Model::held_transmit``). A late drop is counted in place of a gate drop. The MAC reaches a frame one tick after the last FCS byte of a frame sent whole, and after a dropped or cut frame only once it has discarded that frame's words in the transmit FIFO, at one word a tick but never ahead of their arrival (``doc/units/tx_port.rst``, Discarding a dropped frame). The checker keeps one ``TransmitMac`` of the model per port, fed with the fates it chose in order of release and with the last frame seen at the pins.
- Rate-constrained (classes 2 and 1): ``DROP_RATE`` if fewer than BAG ticks separate its recorded tick from that of the stream's last accepted frame.
- Store and forward: dropped for a bad receive status or over its stream's maximum length (``DROP_LENGTH``). Admission drops it when its queue holds more than ``QUEUE_CAP`` cells or when no more than ``SCHED_RESERVE`` cells are free. A frame takes ceil((length - 4) / 64) cells. Otherwise it is sent whole on every port of its mask, stomped after an uncorrectable error.
- Store-and-forward multicast (two or more of ports 0 to 7): the queue at admission is the multicast queue of the class, which holds an earlier multicast frame until its first copy has left. A copy may then be missing on one port alone if that port's own queue may have held ``QUEUE_CAP`` cells less one (the buffer's cap flag may be one scan round old) between the frame's end and its first copy on the wire. Such a copy counts in buffer register 0x11 and starts no lane. The host queue is not estimated.
- Gates: the table of the bank in force, entries shorter than 64 ns taken as 64 ns, the list ending at its first zero interval or after entry 255, the last entry holding to the cycle end, and intervals cut at the cycle end. While no schedule runs every gate is open, and so is every gate of an empty list. The specification is silent on both, and the gate engine opens all gates while its timer is stopped.
- Time: PTP time at tick t is the captured time plus the increment (with its 32-bit fraction) times the ticks since the capture. The cycle phase is (PTP time - cycle origin) mod cycle time, with the origin at the base time and later at each swap.
- Swap: the windows change at the first cycle start at or after both the requested time and 32 us after the request reached the cycle timer. The gates change ``CT_DELAY`` ticks later and run the old table on the new cycle start until then. The tick of the request is bounded by the host write and 125 settling ticks, and a request whose two bounds give different cycle starts is not used.

The checker then applies the store-and-forward wire rules to every copy: the SFD comes after the last received byte, the class gate is open at the SFD and stays open to the last byte, the frame with its preamble and gap ends at least 8 ticks before the gate close (less ``CORE_ERR_TICKS``), and frames of one queue (ingress, egress, class) leave in arrival order.

Tolerance bands
~~~~~~~~~~~~~~~

Where the specification leaves a timing free inside a stated bound, the model returns every fate the bound allows and the checker accepts any of them. Each band case is counted and reported with the fate that was seen.

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Source
   * - Recorded tick of an SFD
     - the tick at the pins or the one after it, and also the tick on the other side of a tick edge that lies within 3 ps of the SFD
     - the specification's two ticks of capture uncertainty (``doc/budgets.rst``). The 3 ps cover the drift of the receive clock (100 ppm) over the three cycles from the pins to the SFD toggle
   * - Queue occupancy at admission
     - cells of earlier frames whose release falls between 2,400 ticks before their last byte leaves and that byte
     - the moment a cell is freed is not visible at the pins
   * - Admission at exactly ``QUEUE_CAP`` cells
     - either fate
     - "over its cap" leaves the equality open
   * - Cut inside the FCS
     - the bytes sent and a stomped FCS over them, the data and a stomped FCS, or the data and the FCS inverted from the cut on
     - the specification does not say how a cut inside the FCS ends
   * - Length of a stomped frame
     - up to three bytes short of its received length
     - ``TF_LAST_ERR`` carries no data, so the bytes of the last transmit word are lost
   * - Cut frame shorter than 60 bytes
     - unpadded or padded to 64 bytes
     - padding is not counted against the deadline
   * - ``PPS_IN_LO/HI``
     - the official time of the tick in which PPS_IN rose, or of one of the two ticks after it
     - the first synchronizer flop samples at the next ``clk_tx`` edge, and one more edge is allowed for metastability
   * - Last word of a dropped or cut scheduled frame at the head of the transmit FIFO
     - from the tick after its last byte at the receive pins to ``release + 4 W - 6`` for W data words
     - the specification bounds the path from the receive pins to the transmit MAC only from above. A frame whose start decision falls between the two discard ends may leave or be dropped as late

Ticks are exact everywhere else. The gate in force at a tick, the release, the deadline and the cut byte have no band. The core-time error (``CORE_ERR_TICKS``) enters only the guard-band check below, because the core's copy of time is used only by the fabric.

Testbench bounds
~~~~~~~~~~~~~~~~

Some events are seen at the pins only after a delay that the specification bounds loosely or not at all. The checker uses the following bounds, and a frame that falls inside one is excused only as stated.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Use
   * - Settling of a schedule write
     - 125 ticks after the write ends at the pins
     - enable and swap requests
   * - Schedule start
     - the first cycle start after the enable has settled
     - the specification does not say whether a schedule whose base time is past runs before its next cycle start, so no scheduled frame is sent until then
   * - Receive port rejoin
     - 1 us after its clock returns or its reset request ends
     - frames of that port in the window may be dropped or stomped, never sent whole with wrong content
   * - Core and ``clk_tx`` resets
     - from the write of ``CONTROL`` to 1 us after the first status poll that shows the domain ready
     - frames held by the switch in the window may be lost or stomped
   * - Store-and-forward queueing
     - 250 ticks after the last byte at the receive pins
     - guard-band refusal check
   * - Admission decision
     - 18 to 99 ticks after the SFD
     - occupancy band

Guard band
~~~~~~~~~~

A store-and-forward frame that waited across a gate close is checked against the fabric's rule. If the wire was free at tick t0 and the frame was queued by then, the fabric had a chance to test it with a start no later than t0 + ``G2W_TICKS``, against a core time up to ``CORE_ERR_TICKS`` behind. The frame was refused wrongly if s + max(n, 60) + 4 + 20 + 8 + 6r + ``CORE_ERR_TICKS`` <= close with s = t0 + ``G2W_TICKS`` + ``CORE_ERR_TICKS``, where close comes from the four-entry look-ahead and r is 1 for a copy that gets an R-tag on its egress port. A frame that runs past its gate close is caught by the wire rules above. The commitment horizon of 3,200 ticks never binds here, because the wire is free at t0.

Checks
------

A run fails on any of the following:

- a transmitted frame with no SFD, a preamble other than seven 0x55 bytes, or TX_ER;
- a copy whose id matches no received frame, or that the model does not send on that port;
- a missing copy, a second copy, or a copy with wrong content or length;
- a good FCS where a stomp is expected, or a bad one where a whole frame is expected;
- a scheduled copy whose SFD is not on its release tick;
- a store-and-forward copy that breaks the wire rules or the guard band;
- a counter that differs from the model's count (see Counters);
- a PPS_OUT edge off its tick, or one that was not expected;
- an MDIO frame on the pins that the host did not start, or that differs from the one it started;
- a register read that is not answered or reads a wrong value;
- a scheduled latency over 2 us or a latency variation over 100 ns;
- a frame the model cannot decide (the scenario placed it where time is unknown);
- a tick count that does not step by one on every ``clk_tx`` edge, soft resets included.

Counters
~~~~~~~~

After the traffic has drained, the host reads every counter of the five units of each port that the scenario names: the classifier (0x10 to 0x1F, where the unlisted 0x13 to 0x17 must read 0), the receive port, the ingress buffer, the transmit port and the fabric. The fabric counters of the host lane (port 8) are read too. The model gives the events of each frame from the fate that matched at the pins (``frame_counts`` in ``refmodel/model.cpp``), and the checker sums them over the run. Where several fates matched, a counter may take any value from the smallest to the largest of their sums.

A reset or a clock stop that touched a frame leaves counters uncompared. The receive, classifier and buffer counters of the port that the frame came in on are left out, and the transmit and fabric counters of every port in its mask. After a core or ``clk_tx`` reset no counter is compared. Clock losses are the exception and are compared on every port, unless a core reset cleared them. The classifier's drop counters are read as reasons 1 to 8 at 0x18 to 0x1F, because the register map names 0x1F for both reason 7 and reason 8 and this is the only reading in which all eight fit.

The model cannot give every count exactly, and the following are compared against a range:

.. list-table::
   :header-rows: 1

   * - Counter
     - Range
     - Reason
   * - ``DROP_RX``, stream hits, trapped frames, length drops and the buffer's classifier drops (0x13) of a frame with a bad receive status, and its frames queued (0x10) if it is store-and-forward
     - 0 or 1 each
     - the classifier may see the status before its decision or after it
   * - FCS errors of a frame with RX_ER
     - 0 or 1
     - the specification does not say whether the MAC keeps the byte received under RX_ER
   * - stream hits of a frame on a disabled port
     - 0 or 1
     - the specification does not say whether a disabled port looks the frame up
   * - guard-band refusals (fabric 0x02)
     - 0 up to the number of store-and-forward copies on that egress, exactly 0 if no schedule was enabled
     - the pins do not show when the fabric tested a head, and a schedule that waits for its first cycle refuses every head
   * - clock losses
     - 1 for a stop of at least 1 us, 0 for one under 400 ns, either in between
     - the watchdog waits 64 ticks for a change of a bit that changes every fourth receive clock cycle

The 802.1CB scenarios also read the eight elimination counters and ``CB_NUMBERED`` (block 0x06), which are compared exactly with the checker's recovery (802.1CB scenarios, below). The other scenarios do not read them.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Checks
   * - ``no_schedule``
     - a few scheduled and store-and-forward frames before any schedule is enabled, then every counter of the ports printed
     - store-and-forward frames pass with every gate open, scheduled frames are ``DROP_NO_SCHED``
   * - ``sched_phase``
     - four scheduled streams, frames across the whole window with the SFD at every sub-tick offset
     - release tick of every frame, latency and its variation pin to pin
   * - ``line_rate``
     - 64-byte frames back to back on all eight ports, all to all
     - no loss, order per queue
   * - ``sf_multicast``
     - 64-byte frames back to back on port 0 that miss its stream table, so they go to a ``DEFAULT_MASK`` of ports 1 to 7, which carry no other traffic. 300 frames, 1,600 in the full run
     - every copy once on every port of the mask and in arrival order, and no drop at the queue cap or the reserve (port 0 buffer counters 0x11 and 0x12). The checker's admission estimate comes from the copies seen at the pins and would accept a drop at a queue that the switch let fill, so the scenario holds every frame to the model's bound for egress ports that serve only this port (``dedicated_egress_occupancy``, at most 13 cells a queue here). The bound lets each copy start up to 1,000 ticks after the frame's last byte at the receive pins, or back to back behind the copy before it. The 1,000 ticks are a loose figure of the model, not of the specification. At 3d55ee5 (RTL of 7ae763c) port 0 drops 114 of 300 frames at the queue cap (858 of 1,600 in the full run), and each dropped frame loses its copy on all seven ports, so the scenario is a known failure (design review row 12). With the same frames sent at a quarter of the line rate, in a one-off run that was not committed, all 2,100 copies left and the scenario passed. At 44e3ac5 it passes short and full (seed 1, 11,200 of 11,200 copies). The case with one port of the mask oversubscribed is ``mc_loaded_port``
   * - ``mc_loaded_port``
     - port 3 sends 160 tagged 64-byte frames back to back to all seven other ports (480 in the full run). Starting at a phase set by the seed, port 2 sends a 1,000-byte frame to port 1 once every 12 of them, so port 1 carries twice its line rate. The full run loads port 5 from port 6 in the same way
     - every copy once, whole and in arrival order on each port that is not loaded. On a loaded port a copy may be missing only if at least ``QUEUE_CAP`` - 1 copies of earlier frames were still to leave that port at its last byte, and the port must fall behind by the join limit (1,536 ticks). Port 3's buffer counters must read 160 frames queued (0x10), the copies missing on loaded ports as drops at the cap (0x11) and no drop for the reserve. On the RTL of cf42b92 seeds 1 to 4 lose 16 to 22 whole frames on every port of the mask, and counter 0x10 reads 138 to 144. In the full run (seed 1) 49 to 73 copies are lost on each idle port. At 44e3ac5 it passes short and full on seeds 1 and 2, where 243a913 loses 2 whole frames in the full run of seed 2
   * - ``mc_loaded_three``
     - ``mc_loaded_port`` with ports 1, 5 and 7 of the mask loaded, from ports 2, 6 and 0, in the short and the full run
     - the checks of ``mc_loaded_port``. On the RTL of 243a913 seed 1 loses 3 whole frames on every idle port (counter 0x10 reads 157), seeds 2 to 4 pass, and the full run loses 3 whole frames. At 44e3ac5 seeds 1 to 4 pass short, with 0 to 3 copies dropped at port 7's cap, and the full run passes with 480 of 480 copies on every idle port and 49 and 220 copies dropped at the caps of ports 5 and 7
   * - ``mc_backlog_all``
     - the ``sf_multicast`` stream of 240 frames (1,600 in the full run), started at a point set by the seed while each of ports 1 to 7 receives two 1,518-byte frames back to back from its neighbour (port 2 to port 1, port 3 to port 2 and so on, port 1 to port 7). Every port of the mask is then over its join limit at once (design review row 44)
     - every copy once, whole and in arrival order on every port of the mask. Each port carries two frames (3,076 ticks) beyond its line rate, which its queue absorbs, so no copy may be missing, and each port must send its last copy within 4,076 ticks of the last frame's end (the 3,076 ticks and the model's loose 1,000 ticks for a copy behind its frame). A missing copy is reported with the copies of earlier frames still to leave its port at the frame's end, so a drop at the own queue's cap can be told from a frame refused whole. Every port must fall behind by the join limit (1,536 ticks), or the case was not reached. Port 0's buffer counters must read every frame queued (0x10) and no drop at the cap (0x11) or for the reserve (0x12). Up to 061ddea seeds 1 to 4 lost 286 to 349 copies, every one with its own queue at the cap, and the full run 5,719 of 11,200. At 9c6b828 seeds 1 to 4 pass short and seed 1 full, with no copy lost and every port's last copy 1,734 to 3,176 ticks after the last frame's end (3,186 in the full run)
   * - ``mc_closed_gates``
     - the ``sf_multicast`` stream with the class 0 gates of ports 1 to 7 closed together for 50 us, from 20 to 70 us of a 200 us cycle. A burst starts 3 to 8 us before the closure and ends within 2 us of the opening, both set by the seed, one burst in the short run and one in each of three cycles in the full run (design review row 45)
     - the copy checks of ``mc_backlog_all`` and its buffer counters, so no frame may be refused while the own queues are under their cap. A copy whose frame ended inside a closure must leave after the opening, and on every port at least one must have done so. The run ends only after 60 us without traffic, longer than a closure. At e0dde41 seeds 1 to 4 pass short (80 to 88 frames, 72 to 75 copies held on each port, at most 78 copies of a port waiting), and the full run passes with 246 of 246 copies on every port. After the opening the ports take 6,332 to 17,937 ticks for about 75 copies that need about 6,300 ticks of wire, because each copy is a read of its own. That is reported, not checked. At 9c6b828 seed 1 passes short and full with the same figures (8,726 to 17,937 ticks short, 7,988 to 15,739 full)
   * - ``mc_long_stream``, ``mc_mid_stream``
     - port 0 sends 1,000-byte (``mc_long_stream``) or 400-byte (``mc_mid_stream``) frames back to back to its default mask of ports 1 to 7, which carry nothing else (design review row 57)
     - every copy once, whole and in order on every port of the mask, and every frame queued with no drop at the cap or for the reserve (buffer counters 0x10 to 0x12). ``mc_long_stream`` lost 109 copies at 9c6b828 and passes since b9e92b3
   * - ``mc_backlog_mid``, ``mc_backlog_long``
     - the ``mc_backlog_all`` case with 200-byte and 1,000-byte frames
     - the checks of ``mc_long_stream``. ``mc_backlog_mid`` passes since 9c6b828 (642 copies lost before). ``mc_backlog_long`` lost copies at the caps up to 9fc124a (136 at the cap there) and passes short and full since 75e0310, the last copy 1,300 to 1,311 ticks after the last frame's end (1,330 to 1,341 full, row 57)
   * - ``mc_loaded_for_good``
     - ports 1 to 6 each take 1,518-byte frames back to back from the next port up for the whole run. Port 0 repeats two 64-byte frames to ports 1 to 5, two to port 7 and one 1,518-byte frame to port 6, all in class 0 (row 58)
     - every frame of port 0 on ports 1 to 5, since it asks for about a tenth of each, under the half that the round robin gives it, and every frame on port 7, which is not loaded. Its frames to port 6 may be lost at their cap. A known miss since 9c6b828: at 75e0310 port 7 gets every frame (800 of 800 full, longest wait 151 ticks) and ports 1 to 5 get 178 of 200 (618 of 800 full), where 061ddea passes. At d9ba79f ports 1 to 5 got 181 to 182 of 200, and in the full run 311 to 497 of 800 with 89 of port 7's 800 lost
   * - ``mc_class_order``
     - ports 1 to 7 each take 1,518-byte class 0 frames back to back from the next port for the whole run. Port 0 sends a class 1 stream of 64-byte frames to ports 1 to 7, one every 1,000 ticks (row 58)
     - every copy once on every port, each within 3,400 ticks of its frame's end, which the class 0 frames already committed to its port allow. A known miss since 9c6b828: at 75e0310 every copy leaves, and 1 copy a port leaves up to 3,669 ticks after its frame, short and full (1 or 2 up to 4,291 ticks at d9ba79f)
   * - ``mc_idle_reserve``
     - port 0 repeats a group of class 0 frames back to back: 64 bytes of stream A to ports 1, 2, 3, 4 and 7, 64 bytes of B to port 5, A, B and 1,518 bytes of C to port 6 (1,874 ticks a group). For the whole run ports 1, 2, 3, 4, 6 and 7 each take 1,518-byte frames back to back from another ingress port (3, 7, 2, 1, 5 and 6 in that order), so every egress but port 5 is oversubscribed. Receive clock offsets are drawn from the seed within 100 ppm. 240 groups, 400 in the full run
     - every frame of B once, whole and in order on port 5, and port 0's buffer counter 0x12 (dropped for the reserve) at 0, because the loaded ports may cost copies only on themselves. The copies of A and C that leave the loaded ports are reported against those offered, with port 0's counters 0x10 to 0x12, and are not checked. On seed 1 the first drop for the reserve comes after about 220 groups, so the short run takes 240 groups (150 s alone). At 9fc124a seeds 1 to 3 fail short with 6, 4 and 36 of 480 frames of B lost and counter 0x12 at 16, 11 and 94, and full with 76, 115 and 132 of 800 lost and 0x12 at 204, 293 and 341. The reference model also differs on the frames that port 0 refuses whole or drops, a known miss. Since 75e0310 every frame of B leaves and 0x12 reads 0, short (480 of 480) and full (800 of 800); the frames of A refused whole at the multicast queue's limit remain the model's known miss
   * - ``mc_ring_burst``
     - port S sends 60 frames of L bytes back to back to the seven other ports (400 in the full run). Each of the seven has a stream to the next of them in a ring, and from one tick before the sixth frame of S each receives two 1,518-byte frames of its ring stream back to back. Seed 1 takes port 2 and 515 bytes (ring frames 2,674 ticks after the first frame), and other seeds draw S from the eight ports and L from 513 to 800 bytes. Receive clock offsets are drawn from the seed within 100 ppm
     - every copy of every frame of S once, whole and in order on every port of the mask, every ring frame on its port, and S's buffer counters at every frame queued (0x10) with no drop at the cap (0x11) or for the reserve (0x12). Each egress carries two long frames (3,076 ticks) beyond its line rate once and its line rate afterwards, which its queues hold. The longest wait of a copy after its frame's end is reported for each port. At 9fc124a seeds 1 to 3 (S 2, 3 and 4, L 515, 566 and 533) lose 86, 89 and 102 copies at the own queues' caps with waits up to 19,861 ticks. The full runs lose 1,061, 1,082 and 1,088 of 2,800 copies, with waits up to 41,912 ticks and 1, 0 and 4 frames dropped for the reserve. Since 75e0310 seed 1 passes short and full, every copy within 1,661 ticks of its frame (1,674 full)
   * - ``mc_max_stream``
     - port 0 sends 1,518-byte frames back to back to its default mask of ports 1 to 7, which carry nothing else, 40 frames (300 in the full run) (design review row 60)
     - the checks of ``mc_long_stream``. At ae6cf91 64 copies were lost at the caps, because a head with a limit of 0 steps was shown only once its lanes had run dry. Passes since 75e0310, the last copy 233 ticks after the last frame's end (995 full)
   * - ``mc_backlog_max``
     - the ``mc_backlog_all`` case with 1,518-byte frames, 40 frames (300 in the full run) (row 61)
     - the checks of ``mc_long_stream``. 85 copies lost at 9fc124a and 78 at ae6cf91. Passes since 75e0310, the last copy 2,665 ticks after the last frame's end (3,428 full)
   * - ``mc_two_sources``
     - ports 0 and 1 each send a 64-byte class 0 frame to ports 2 to 7 every 172 ticks, in the same tick, 400 frames each (1,000 in the full run) (row 62)
     - every copy of both ports once and in order on every port, and both buffers' counters with every frame queued and nothing dropped. 255 of port 0's copies lost at ae6cf91, where the two heads held each other. Passes since 75e0310, port 0's copies at most 203 ticks and port 1's at most 205 ticks after their frames, short and full
   * - ``guard_band``
     - 100 to 1,518-byte frames from two ports into one egress whose class 0 gate closes every cycle, and a scheduled frame released on that close
     - no frame cut, the gap and margin kept before the close, no refusal beyond the margin, the scheduled frame on its release
   * - ``rtag_guard``
     - on ports 0 and 4, 14 stored frames of 64 to 120 bytes a cycle from a stream of role 1 (R-tag inserted), queued while class 0 is closed and drained from the next cycle start, so the last frame of each run meets the guard band at the class 0 close at 12 us. A 64-byte scheduled frame from another port is released on that close. Port 2 carries the same traffic with role 0 as the control. 7 cycles of 20 us, 20 in the full run, where the chains start at a random phase from 12.1 to 12.9 us
     - every stored frame once, in order, whole with its R-tag (numbers from 0), and the tick after its gap at least 8 ticks before the close. Every scheduled frame on its release, transmit counters 0x00 to 0x05 of each egress read back (only 0x00 non-zero), and at least 6 of the 7 runs with a frame still queued at the close. The guard-band refusal check counts the 6 ticks of an inserted R-tag. On the RTL of cf42b92 every seed from 1 to 4 fails on ports 0 and 4: chains end their gap up to 16 ticks after the close, some cut and stomped, and 1 to 2 of the 7 scheduled frames on each port are dropped as late. The control port keeps at least 48 ticks (41 in the full run) and passes. At 077c581 it passes short and full
   * - ``window_edges``
     - frames at open - 2 to open + 2 ticks, and ending at close - 2 to close + 1 ticks
     - drop, whole or cut with stomp, and the cut byte
   * - ``video_blocking``
     - three 1,500-byte frames to three ports, then scheduled commands to four ports, same ingress
     - the command's release on all four ports
   * - ``congestion``
     - one egress flooded from two ports, with scheduled and best-effort traffic to other ports from the same ingress
     - scheduled frames unaffected, admission drops inside the band, the free queue unaffected
   * - ``ecc``
     - single and double errors through ``ECC_INJECT`` of port 0 in scheduled and store-and-forward frames
     - whole after a single error, stomped after a double one, counters and ``ERROR`` bit 4
   * - ``time_step``
     - steps of +1.2 ms, -1.2 ms and +35 us while scheduled frames wait for release
     - frames in flight leave on their release, windows follow the new time
   * - ``short_cycle_open``
     - a 5 us cycle of three entries on every port with class 0 open in all three (``{0x0F, 1,000}``, ``{0x07, 2,000}``, ``{0x0F, 2,000}``), enabled 36 us before its first cycle and run for 40 us before traffic. Ports 1, 3 and 5 each send one class 0 frame to port 6 per round, of 1,000, 1,200 and 1,518 bytes, at random phases, with ten cycles after the last arrival. 3 rounds, 12 in the full run, then ``SCHED_CTRL`` is cleared
     - every frame leaves port 6 while the schedule runs, at most one cycle time plus ``G2W_TICKS`` after it was queued (250 ticks after its last byte) and the wire was free. Fabric counter 0x01 and transmit counter 0x00 of port 6 are read before the schedule is cleared
   * - ``step_at_wrap``
     - a 10 us cycle on every port with the table ``{0x07, 3,000}``, ``{0x08, 4,000}``, ``{0x00, 1,000}``, ``{0x08, 2,000}``. Each port sends scheduled frames (window 1,000 to 7,000 ns) to the next port and class 0 frames to the one after, at random phases. Five steps of 498 cycle times and a part, then five SETs, each placed so that its take-over comes 6 to 14 ticks before a cycle end of the new grid. The full run places 21 of each from 2 ticks after a cycle end to 300 ticks before it, with 3 cycles of traffic after each
     - from the specification's bound of 349 ticks after the change lands, every scheduled frame released where class 3 is open leaves on its release tick and every other one is dropped. Transmit counter 0x02 of every port counts the drops
   * - ``qspi_first``
     - read ID as the first transaction after power-up, then a status command and register accesses
     - first read answered with 0xA5 and the ID
   * - ``rx_clock_stop``
     - receive clock of port 3 stopped inside a store-and-forward frame, inside a scheduled frame and between frames, background on the other ports
     - port 3 resumes without a reset, the other ports lose nothing
   * - ``discard_sweep``
     - a 1,500-byte store-and-forward frame on port 2 over the release of a 200-byte scheduled frame, which is dropped as late, and a 64-byte scheduled frame from another port released 4 (12 in the full run) ticks either side of the end of the discard
     - late drop after the wire frame, discard at one word a tick, the frame behind it sent or dropped as late on each side
   * - ``reset_core``, ``reset_tx``, ``reset_rx``
     - each soft reset alone under traffic on all ports
     - register access and frames right after the reset, no wrong frame ever
   * - ``table_swap``
     - a moved window, a window ending with the cycle, a new cycle time and new gates swapped in under best-effort load, a second request and a shadow write while pending
     - old and new windows on each side of the swap, frames of the last microsecond released under the old gates, no best-effort frame cut, ``SWAP_CTRL`` and ``ERROR`` bits 2 and 3
   * - ``holdover``
     - increment with a fraction, then no host writes for longer than ``HOLDOVER``
     - holdover flag, windows kept on the last increment
   * - ``launcher_mix``
     - commands, rate-constrained housekeeping, 1,500-byte video and background, egress gates with guard windows
     - every rule above together, ``DROP_RATE`` for housekeeping faster than its BAG
   * - ``ci_smoke``
     - short frames at window edges, background, bad FCS, RX_ER, runt, a clock stop, a receive reset, drifting clocks
     - the short CI run
   * - ``ptp_host``
     - two-step Syncs sent by the host and peer-delay exchanges answered by it, over best-effort traffic on every port (Host frame path, below)
     - timestamps against the SFD at the pins, trapped frames read once, host frames once on their named port, unchanged
   * - ``pps``
     - PTP time set 30 us short of 3 s and PPS_IN raised 3 ns into a tick. The full run then raises the increment to 255 ns to reach the end of the pulse, raises PPS_IN again, and steps to 30 us short of 4 s at 8 ns a tick
     - PPS_OUT rises in the tick whose official time first reaches each second and falls in the tick that reaches 100 ms after it, with no other edge, even across the increment changes and the step. ``PPS_IN_LO/HI`` inside its band, ``IRQ_STATUS`` bit 1 and HOST_IRQ_N low until it is cleared
   * - ``mdio``
     - reads and writes on both masters, a read of an address that no PHY answers, a frame on each master at once, a start while busy, and operations 00 and 11
     - each frame at the PHY pins against the one the host started, turnaround and bus timing, read data through QSPI against the PHY's register, 0xFFFF from the absent PHY, busy set by a start, no frame for a dropped or ignored start
   * - ``ppm_fast_sched``
     - every receive clock 100 ppm fast, bursts of 20 scheduled 64-byte frames back to back from port 2 to port 6 with the 12-byte gap, one burst a 40 us cycle with its first SFD placed 1 us into the cycle. The SFDs slide 67.2 ps a frame against the ticks, and the first SFD is placed so that the SFD of a chosen frame is the first to cross a tick edge, 33.6 ps from it on either side, so that frame arrives 83 ticks after the one before it. 3 bursts, 12 in the full run, with the crossing at frames 1 to 19
     - the crossing at the planned frame, every frame once on port 6, whole, latency at most 2 us and its variation at most 100 ns, at least n + 20 ticks between SFDs on port 6, transmit counters 0x00, 0x02 and 0x03 of port 6 and stream hits of port 2
   * - ``priority_tag``
     - port 3 with ``DEFAULT_VID`` 77 and entries keyed (77, 5), (77, 0) and (77, 6) to ports 5, 6 and 7 (the last scheduled), beside decoys keyed (0, 5) and (0, 6) to ports 1 and 2. Each round sends, in a random order, priority-tagged frames with PCP 5, 0 and 6, frames tagged (77, 5) and (77, 6) and an untagged one. 4 rounds, 40 in the full run
     - every frame once on the port of its key (77, PCP) and on no other, unchanged with its tag, the scheduled one within a tick of ``CT_DELAY``, frames sent on ports 1, 2, 5, 6 and 7 and stream hits of port 3
   * - ``pps_in_reset``
     - PPS_IN raised before RESET_N ends and held high, ``IRQ_MASK`` 0x2, the time set, then PPS_IN lowered and raised again. With PPS_IN held high after that edge and ``IRQ_STATUS`` bit 1 cleared, a ``clk_tx`` soft reset (``CONTROL`` 0x2), the time set again, and one more edge. The full run repeats the ``clk_tx`` reset four times. The checks after each reset come 2 and 6 us after it has ended (2, 4 and 6 us in the full run)
     - after each reset ``IRQ_STATUS`` bit 1 clear and HOST_IRQ_N high, from the ``IRQ_MASK`` write or the ``CONTROL`` write on. Each real edge with ``PPS_IN_LO/HI`` inside its band, ``IRQ_STATUS`` bit 1 set and HOST_IRQ_N low until it is cleared. ``PPS_IN_LO/HI`` after the ``clk_tx`` reset is reported, not checked, because the specification does not say whether that reset clears it

802.1CB scenarios
-----------------

The 802.1CB scenarios (``tb/top/scen_frer.cpp``) are written from ``doc/spec.rst`` (802.1CB), ``doc/units/frer.rst``, ``doc/interface.rst`` (802.1CB block and schedule constraints) and design review rows 10, 14, 21 and 26. The RTL that wires the units into ``switch_core`` was not read for them.

The far side of each redundant path is played by the scenario. It sends both copies of a number with an R-tag after the 802.1Q tag, one on port 0 and one on port 4, with ids of their own, so the checker can tell which copy left. A redundant stream has the same entry number on both ports with role 2 and a maximum length of 1,528 bytes.

Checker
~~~~~~~

``Model::decide`` judges one frame at a time, so the checker plans replication and elimination for the whole run before it checks any frame (``cb_plan`` in ``tb/top/checker.cpp``):

- Every frame of a role 1 stream that the classifier does not drop takes the next number of its ingress port and stream from a ``SequenceGenerator`` loaded with the ``CB_SEQ`` values that the host wrote. Its copies on ports 0 and 4 must carry that number in an inserted R-tag.
- Every copy of a role 2 stream on port 0 or 4 with an R-tag gives a lookup at its R-tag (22 bytes after the SFD for a tagged frame) and an end at its last byte, or 64 ticks after the last byte when its receive clock stopped. The events of both ports go through ``Recovery`` in the order of their ticks at the pins, port 0 first on a tie. A lookup on a port that holds a copy waits for the release.
- Before a lookup, a stream whose last passed copy lies 4 sweep intervals back is reset, and one under 3 intervals back is kept (``cb_sweep_reset``).

A copy that the recovery discards takes the fate ``eliminated`` and must not appear on any port. A held scheduled copy that is released to be forwarded leaves on its release tick or is dropped as late, as ``held_copy_start`` decides from the first copy's end. Every other copy keeps the fate of ``Model::decide``, with the R-tag inserted or removed in the expected wire image.

The pins show a lookup and an end only to within the two receive pipelines. A lookup and the other port's end on the same stream closer than 42 ticks, the figure that the specification uses for the same order, are not decided, and the checker fails the run so the scenario must keep them apart.

Two checks stand apart from the per-frame fates:

- Every number of a role 2 stream with a good copy leaves each port of the mask exactly once with a good FCS. A number lost by a rule (a rogue, or a held copy released within ``CB_HOLD_LEAD`` of its release tick) is counted in the report instead, and so is one whose copy a disturbance touched.
- The elimination counters 0x060010 to 0x060017 equal the recovery's counts, and ``CB_NUMBERED`` the numbers drawn.

The register map does not say whether an eliminated copy counts in the ingress buffer's frames queued (0x10) or dropped (0x13), so both are compared as 0 or 1 for each such copy.

Scenarios
~~~~~~~~~

Skews are in ticks at the receive pins. Commands of 64 to 128 bytes are 134 bytes at most with the R-tag, so a skew of 200 ticks keeps the copies apart on the egress wire (at least n + 20) and no copy is ever held.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Checks
   * - ``cb_path_loss``
     - the launcher mix with two redundant command streams (A port 0 first, B port 4 first, skew 200) to ports 2 and 6, a command from port 1 replicated to ports 0 and 4, housekeeping, video and background. Port 0's path fails: for 2 cycles (10 in the full run) every frame on it is cut at byte 40, then its receive clock stops inside a copy of A for two cycles, then it returns for 2 cycles (10)
     - every command once at its receiver, latency at most 2 us and variation at most 100 ns over every scheduled copy, replicated copies with consecutive numbers on ports 0 and 4, elimination counters
   * - ``cb_first_bad``
     - first copy with a bad FCS, second good: scheduled A and B at skew 200, and store-and-forward C of 300 to 1,000 bytes at skew 100, whose second copy is held until the first one's bad end. 4 cycles, 30 in the full run
     - the first copy stomped, the second delivered once (row 10), held copy forwarded, numbers withdrawn
   * - ``cb_both_good``
     - both copies good: A and B at skew 200, scheduled D of 300 bytes at skew 40 (held, then discarded at the commit), stored C at skew 100 (held, discarded)
     - one copy delivered, the other eliminated, duplicates and held copies counted
   * - ``cb_seq_wrap``
     - A from 65,530 for 12 numbers (40), alternating which port sends first, and a command replicated from port 1 with ``CB_SEQ`` set to 65,532
     - every number once across the wrap, ``CB_ENTRY`` with ``recov`` and the history after the wrap, inserted numbers 65,532 to 0 and on, ``CB_SEQ`` afterwards
   * - ``cb_history_reset``
     - A passes 100 to 103, a rogue 30,000 after a silence under 3 sweep intervals, then 104 and 105, then a silence over 4 intervals and a restart at 40,000. ``CB_RESET_INTERVAL`` is 2 (reset after 78.6 to 104.9 us), the default 26 in the full run
     - the rogue discarded on both paths, ``take_any`` read back after the long silence, the restart accepted, one reset counted
   * - ``cb_rep_window``
     - a 1,522-byte frame from port 1 replicated to ports 0 and 4 and sent untagged to port 2, ending at its window close plus d ticks for d from -2 to 2 (three rounds in the full run). Port 0's class 3 gate stays open after the shifted close, ports 2 and 4 close with it
     - whole 1,528-byte copies up to d = 0 on ports 0 (the +6 tick deadline term) and 4 (the class 3 close applied 6 ticks late), cut copies after it (rows 6, 14 and 21)

Results
~~~~~~~

Every scenario was first run on the RTL of main (fbbc72f), where the units are not wired into ``switch_core``, with the testbench of 326a837. Each failed there, which is its first seen failure. The failures show the checks that fire when the switch forwards both copies and passes R-tags unchanged: the wire image with the tag removed or inserted, the eliminated fate, exactly one delivery per number, the elimination counters, ``CB_NUMBERED``, ``CB_ENTRY`` and ``CB_SEQ``. Times are wall clock on the shared machine.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Short run
     - Full run
     - First failure on main (short run)
   * - ``cb_path_loss``
     - 31.9 s
     - 84.5 s
     - copy of A on port 2 with its R-tag (97 bytes for 91), the eliminated copies on ports 2 and 6, replicated copies without R-tag
   * - ``cb_first_bad``
     - 11.7 s
     - 72.1 s
     - good copies 6 bytes long, elimination counters 0
   * - ``cb_both_good``
     - 22.4 s
     - 72.4 s
     - both copies of every number at the egress, two good copies where one is expected
   * - ``cb_seq_wrap``
     - 28.8 s
     - 79.9 s
     - ``CB_SEQ``, ``CB_ENTRY`` and ``CB_ENTRY_HIST`` read 0
   * - ``cb_history_reset``
     - 28.2 s
     - 151.5 s
     - ``CB_ENTRY`` reads 0 before and after the silence, rogue copies delivered
   * - ``cb_rep_window``
     - 10.9 s
     - 40.5 s
     - copies on ports 0 and 4 at 1,522 bytes with no R-tag

The short list of ``tests/cases/ci.list`` with the six added runs in 4 min 7 s on one binary (7 passed, 7 failed, the failures being ``sf_multicast`` and the six 802.1CB scenarios).

The same testbench was run on a scratch merge of the wiring branch (RTL of b474160) with the testbench of 057660f. All six pass in their short and full runs. ``cb_path_loss`` forwards every command once with latencies of 995 to 1,002 ns (7 ns of variation) over 38 scheduled copies in the short run, and in the full runs ``cb_history_reset`` takes 142 s and the others 34 to 64 s. Three fixes of the checker came from those runs, each for a case that the earlier scenarios never produced:

- A stomped copy under 60 data bytes is padded with zeros behind its data, where the expected image had its FCS (the 40-byte copies of ``cb_path_loss``).
- The bytes of the last transmit word that a stomp leaves off may appear as padding in such a copy, and a copy of 61 or 62 data bytes may come down to 60. Both are the stated band of a stomped frame's length.
- A copy excused by a disturbance may be a padded stomp whose data ended early.

The elimination counters are read before the port counters, because with ``CB_RESET_INTERVAL`` at 2 the port counter reads took long enough for the sweep to reset the stream a second time (2 resets read for 1).

Not covered:

- Both redundant ports presenting the same stream in one cycle. The pins cannot place two lookups in one core cycle, and the checker refuses to decide copies closer than 42 ticks.
- A held scheduled copy that leaves on time. With both copies to one egress it cannot happen: a hold needs the later R-tag before the first copy's end, and a free wire needs the skew to exceed the first copy's cut length by 24 ticks.
- A copy dropped by the classifier on a redundant port, whose lookup the specification does not give, and a host reset of an entry through ``CB_ENTRY``.

Self-check of the testbench
---------------------------

The stand-in core loops port p to port p xor 1 at a fixed delay and answers the host. ``make -C tb/top stub-faults`` runs it clean and with four planted faults (a corrupted byte, a dropped frame, a release two ticks late, a frame cut short), and passes only if the clean run passes and every fault fails.

Mutations for the pin and counter checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PPS, MDIO and counter checks were run against one-off mutations of the RTL of d3e49b6 with the testbench of d47ecf4 (of 47ca569 for the last four rows). The mutations were built in six copies of the tree, and where a copy holds more than one they sit in different units and fail different checks. The MDC mutation breaks the bus timing in every scenario, so its copy was run with the limit on printed errors raised to find the other two failures. Every check failed on its mutation, and the unmutated RTL passes all 21 scenarios of the full list.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Scenario
     - Check that failed
   * - ``pps_out`` taken from the timer's pulse before the official delay
     - ``pps``
     - rising edge at tick 4289 where 4301 is due, and an unexpected edge
   * - ``PPS_IN_LO/HI`` loaded from the PTP clock instead of the official time
     - ``pps``
     - capture 104 ns after the band
   * - receive runt counter fed with the FCS error event
     - ``ci_smoke``
     - runts of ports 3 and 5
   * - MDIO master releasing the line two bits late in a read
     - ``mdio``
     - second turnaround bit high on every read of a present PHY
   * - MDIO PHY address taken from command bits 28:24
     - ``mdio``
     - PHY address of every frame at the pins, and the read data over QSPI
   * - MDIO read data sampled from one bit later
     - ``mdio``
     - read data over QSPI, with every frame at the pins correct
   * - transmit counters of frames sent and stomped swapped
     - ``ci_smoke``
     - frames sent and stomped of every egress port compared
   * - fabric store-and-forward starts counted from the scheduled binds
     - ``ci_smoke``
     - store-and-forward starts of every egress port compared
   * - MDC at ``clk_core`` / 16
     - ``mdio``
     - MDC period and pulse widths, MDIO setup, and the frames
   * - MDIO start taken while busy
     - ``mdio``
     - the dropped write of 0xDEAD on the pins in place of the read it cut short, and the read data
   * - ``IRQ_STATUS`` bit 1 never set
     - ``pps``
     - ``IRQ_STATUS`` bit 1 and HOST_IRQ_N after PPS_IN
   * - clock-loss event of the receive counters held low
     - ``rx_clock_stop``
     - clock losses of port 3 (0 read, 3 expected)

Grant to wire at the guard band
-------------------------------

The guard band places the first preamble symbol of a store-and-forward frame on an idle port ``G2W_TICKS`` (72, 48 before the results below) after its grant. Two scenarios measure that latency at the pins, in the case of design review row 34: a 64-byte best-effort frame from port 1 to port 6, granted while port 1's cut-through reader reads a scheduled frame to port 5 and its other store-and-forward reader has just started a 1,518-byte frame to port 7.

The results below were taken with ``G2W_TICKS`` at 48. With 72 (3175cb5) both scenarios pass, short and full, on seed 1, and the testbench's grant probe reads ``start_lanes`` since the store-and-forward multicast merge (d28444f), reporting a cut-through start once with lane 15.

The grant is read by a probe in its own block of ``tb/top/tb_top.sv``, which reads ``u_fabric.start_valid``, ``start_sched``, ``start_dest`` and ``start_class`` a picosecond after every core edge. The block is compiled only into the real build (``TB_GRANT_PROBE``), because the stand-in core has no fabric. A scenario that sees no start fails. The figure of a frame is the tick of its first preamble symbol at the pins (SFD tick less the 7 preamble bytes) less the tick in force at the core edge that registered its grant. The time measured from the edge itself differs from it by less than a tick, and the report gives both.

Traffic
~~~~~~~

A cycle of 159,808 ns holds eight rounds of 2,497 ticks. In each round port 1 receives, in this order:

- a 1,518-byte frame to port 7, which waits for the class 0 gate of port 7 to open, from 8 ticks after to 120 ticks before the opening of port 6, by round,
- a 64-byte frame to port 6, which waits for the class 0 gate of port 6 to open 1,760 ticks into the round. One frame in four arrives 200 ticks later and is granted when it is queued, at a phase that no gate update sets,
- a 400-byte scheduled frame to port 5, 0 to 68 ticks behind the short frame, so that its cut-through reader starts from about 85 ticks before to 45 ticks after the grant.

The fabric sees a gate opening at its next gate update, every 32 ticks. The round of 2,497 ticks moves the opening by one tick against those updates from round to round and by eight from cycle to cycle, so four cycles take the grant through every phase. The first cycle carries the 64-byte frames alone. A grant is counted in the row's case when the scheduled frame is arriving at it, its cut-through reader started before the grant or at most 16 ticks after it, and the long frame started at most 100 ticks before the grant or 8 after it.

Checks
~~~~~~
Host frame path
---------------

``ptp_host`` (``tb/top/scen_host.cpp``) runs the gPTP exchanges of a time-aware relay through the host frame path (``doc/units/host_frames.rst``). The host model plays the relay's software. It writes frames into ``HF_TX_DATA`` and sends them with ``HF_TX_SEND``, and it serves the timestamp FIFO and the receive buffer whenever HOST_IRQ_N is low, with ``IRQ_MASK`` bits 4 and 5 set. After each service it clears ``IRQ_STATUS`` bits 4 and 5. The register accesses are in ``tb/top/host_frames.cpp`` and the message formats in ``tb/top/gptp.cpp``.

- Sync. On each Sync port the host sends a two-step Sync of 58 bytes in class 2, waits for its record, and sends a Follow_Up in class 2 whose origin time is the egress timestamp. The host extends the 32 bits of a stamp with the upper bits of the time it knows, as it would with ``TIME_NS_HI``.
- Peer delay. A link partner on each peer-delay port sends an untagged Pdelay_Req, padded to 64 bytes, between its background frames. The host reads it from the receive buffer and answers on the same port with a Pdelay_Resp in class 0 that carries the ingress timestamp, then with a Pdelay_Resp_Follow_Up that carries the egress timestamp of the Pdelay_Resp.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Port 6, class 0
     - Fails when
   * - ``g2w_latency``
     - open from the opening to the end of the round
     - a frame reaches the pins more than ``G2W_TICKS`` after its grant, a frame has no grant, or fewer than a quarter of the frames are in the row's case
   * - ``g2w_close``
     - open for a short run of 170 to 184 ticks by round, closed for 200 ticks, then open to the end of the round, where a refused frame leaves
     - a frame granted before the close is cut or still on the wire at the close, or no frame is admitted with less than 146 ticks of room (the guard band's least room for 64 bytes is 144), or none is refused

Both short runs are in ``tests/cases/ci.list``. With them the ``cases`` group of ``make test`` (model tests, the stand-in build and its faults, and the short list, with the real build up to date) took 4 min 53 s at 48e31cc, of which the two short runs take about 145 s (49 s and 96 s when run alone), and gave 7 passed with the three listed misses.

Every frame is also held to the checker's rules, so in ``g2w_close`` a frame must end with its gap and the 8 ticks before the close, less ``CORE_ERR_TICKS``, and a refusal must be within the margin (``guard_check``). The short runs use two loaded cycles for ``g2w_latency`` and eight for ``g2w_close``, the full runs thirty. The traffic of a short run is the first part of the full run's, because both draw the same random sequence.
   * - Setting
     - Short run
     - Full run
   * - Sync ports
     - 2, 6
     - 2, 6, 0, 4
   * - Peer-delay ports
     - 5, 1
     - 5, 1, 3, 7
   * - Exchanges per port
     - 2
     - 10
   * - Interval per port
     - 60 us
     - 150 us

Every port also sends best-effort frames of 64 to 400 bytes at half the line rate to random other ports, so the host frames meet ingress frames on every egress they use. The egress gates close class 2 for the last 8 us of every 20 us cycle, so a Sync or Follow_Up sent then waits for its gate. PTP time starts 60 us before the low 32 bits of the nanoseconds wrap, so the stamps cross that wrap. ``DEFAULT_MASK`` names only the host on every port (see Weaknesses below).

Let P be the pin tick of an SFD as the interface note defines it, which is the tick that the receive source and the transmit monitor report, and T(P) the PTP nanoseconds of tick P from the host's ``TIME_CAPTURE``. The scenario fails on any of the following:

- a host frame that is missing, seen twice or seen on a port other than the one it was sent to, whose bytes differ from the ones written (padded to 60 bytes, with a good FCS), whose preamble is not seven bytes or which carries TX_ER, or which leaves ahead of a frame sent before it;
- a record that is lost or names another port or sequence number than its send, or whose ``HF_TS_NS`` is not the low 32 bits of T(P) exactly;
- a host frame whose class gate is not open from its SFD to its last byte;
- a Pdelay_Req that reaches the host other than exactly once, from another port or with other bytes, or whose ``HF_RX_TS`` is not T(P) or T(P + 1) (T(P - 1) and T(P + 2) too for an SFD within 3 ps of a tick edge, the checker's band for the recorded tick), and any other frame at the host;
- a gPTP frame at any transmit pin that the host did not send there. The checker's own rules cover the trapped frames (no copy on any port) and the background;
- a Pdelay_Resp or Pdelay_Resp_Follow_Up that is missing, names another sequence number or requesting port, or leaves in the wrong order, and a Follow_Up ahead of its Sync;
- a link delay, computed by a partner as ((t4 - t1) - (t3 - t2)) / 2 from its own SFD times at the pins and the two timestamps of the responses, that varies by more than 16 ns, the interface note's figure;
- a Follow_Up origin time whose distance from its Sync's SFD time at the partner varies by 1 ns or more, because the egress timestamp has no spread;
- a frame or record still waiting at the end while HOST_IRQ_N is high, ``IRQ_STATUS`` bit 6 set, a buffer not empty or ``HF_TX_STATUS`` not naming the next sequence number at the end, and a counter of block 0x07 other than frames received and sent equal to the frames read and sent, and 0 for the rest;
- any counter of the ports against the model. The model has no host source, so the host frames' own counts (transmit 0x00, fabric 0x01, and fabric 0x02 up to one for each host frame) are taken off the values read before the checker compares them.

The scenario reports the spread of every stamp against the SFD instant at the pins, in PTP time. Note that T(P) is the time at the start of the tick, so an ingress stamp lies up to 8 ns either side of the instant and an egress stamp a constant amount before it.

Weaknesses of the scenario:

- The reference model marks a gPTP frame as trapped but keeps the mask of its stream or ``DEFAULT_MASK``, where the classifier note sends it to the host only. The scenario therefore sets ``DEFAULT_MASK`` to the host alone, so the model's fate is right, and the override of a mask that names ports is not tested at the top level. The stream trap bit (``ACTION`` bit 20) is not used, because the model does not add the host to the mask for it either.
- No case fills the receive buffer, sends a frame that ends with ``err`` to the host, has a send refused or a record lost, or resets a domain while host frames move, so receive counters 0x11 and 0x12, transmit counters 0x14 to 0x17 and ``IRQ_STATUS`` bit 6 are checked only at 0.
- A host frame is checked against its gate but not against the guard band's margin, and its latency from the send is not bounded.
- The timestamp checks have been seen to fail only on main, where no stamp comes back. No one-off mutation of the host path (a stamp taken a tick late, a wrong ingress tick) has been run against them yet.
- The reference model of ``hostpath`` has its own stamp rules (``host_egress_stamp``, ``host_ingress_stamps``). The scenario keeps its own copy of the ingress band until both are on one branch.

Results
~~~~~~~

Both scenarios fail at 0244c54 (RTL of fbbc72f) and are listed in ``tests/known_failures.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Grant to first preamble symbol
     - Result
   * - ``g2w_latency``, short (49 s)
     - 8 idle, 16 loaded, 10 in the row's case
     - 43 to 44 ticks idle, 36 to 58 loaded
     - fail, 2 frames over 48
   * - ``g2w_latency``, full (about 280 s)
     - 8 idle, 240 loaded, 154 in the row's case
     - 43 to 44 ticks idle, 36 to 58 loaded
     - fail, 16 frames over 48, every one in the row's case
   * - ``g2w_close``, short (96 s)
     - 8 idle, 64 loaded. 24 admitted before the close, 48 refused, 5 admitted with 144 or 145 ticks of room
     - 36 to 58 ticks, 58 among those admitted at the limit
     - fail, no frame cut, frame 196 ends 15 ticks before the close
   * - ``g2w_close``, full (about 290 s)
     - 8 idle, 240 loaded. 89 admitted, 159 refused, 9 admitted with 144 or 145 ticks of room
     - 36 to 58 ticks, 58 among those admitted at the limit
     - fail on the same frame 196, no frame cut

The loaded figures of the full ``g2w_latency`` run, in ticks with the number of frames (of them in the row's case): 36 11 (8), 37 1, 38 13 (5), 39 1, 41 1, 43 52 (35), 44 20, 45 52 (36), 46 13 (1), 47 56 (49), 48 4 (4), 50 1 (1), 51 4 (4), 53 2 (2), 55 3 (3), 56 4 (4), 58 2 (2).

With port 1 idle the frame reaches the pins 43 or 44 ticks after its grant, about what the design review worked out from the notes (44 ticks). Every frame over 48 ticks was granted within 8 ticks of the start of the cut-through reader, before or after it, so its first words met the reader's catch-up on the words of the scheduled frame already written. The long frame had started 60 ticks before to 4 ticks after the grant. The worst loss is 15 ticks, about 9 read slots, where the budget of ``G2W_TICKS`` leaves 4 to 5 ticks.

In ``g2w_close`` the guard band admitted frames down to exactly 144 ticks of room, its limit. No frame was cut by the MAC at the close, because a 64-byte frame admitted at the limit is cut only if it starts more than 72 ticks after its grant. Frame 196 was admitted with 145 ticks of room and started 58 ticks after its grant, so it ended 15 ticks before the close, where its gap and the 8 ticks of the guard band need 20 (16 with ``CORE_ERR_TICKS``). A scheduled frame released on port 6 at that close would find 8 ticks of gap before its preamble and be dropped as late.

One-off runs, not committed, show each check failing on a bad input:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Outcome
   * - the testbench's bound on the figure raised from 48 to 58 ticks
     - ``g2w_latency``, short
     - passes, so the figure is the only failing check and the row's case is reached (10 of 24 frames)
   * - ``G2W_TICKS`` of ``tsn_pkg`` lowered from 48 to 16 in a copy of the RTL
     - ``g2w_close``, short
     - fails, 11 frames admitted with down to 125 ticks of room end 6 to 15 ticks before the close (the checker's gap rule), none cut
   * - the close taken 16 ticks earlier in the testbench's check of the frame's end
     - ``g2w_close``, short
     - fails on frame 196, which ends 15 ticks before the close
   * - short runs of 300 to 314 ticks in place of 170 to 184
     - ``g2w_close``, short
     - fails, every frame admitted with 148 ticks of room or more and none refused, so the sweep does not reach the limit
   * - the testbench built with the stand-in core, which has no fabric and no probe
     - ``g2w_latency``
     - fails, no fabric start seen

What the scenarios leave open:

- Only port 1 to port 6 is measured, left side to right side, with 64-byte frames. A longer frame needs more words in the transmit FIFO before the MAC starts, which was not run.
- A grant set by a gate opening comes at a fixed phase of the 5:8 pattern of the two clocks, because the gate updates come every 32 ticks. Only the late frames put the grant at other phases.
- No scheduled frame is released on port 6 at the close, so the short gap of ``g2w_close`` is found by the checker's rule and not by a frame dropped as late at the pins.
- The sweep is random within the ranges above and does not prove that the worst slot loss was reached.
.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL
     - Run
     - Result
   * - 727f982
     - fbbc72f (main)
     - short, seed 1
     - fails with 18 errors. Block 0x07 is a miss on the register tree, so ``HF_RX_STATUS`` and ``HF_TX_STATUS`` read 0, no host frame leaves, no record comes back and no Pdelay_Req reaches the host. The host lane's store-and-forward starts (fabric counter 0x01 of port 8) read 0 where the model counts the 4 trapped frames
   * - ad1314c
     - fbbc72f (main)
     - short, seed 1
     - fails with the same 18 errors
   * - 3b84a37 merged with 95a871a (``hostpath``)
     - 95a871a
     - short, seed 1
     - fails. The simulation assertion of ``fabric_arbiter`` (``head tested with length 90, its own gives 60``) stops the run at 131 us on the first Follow_Up, because ``switch_core`` ties the simulation-only head lengths of the host source (``sf_head_len[HOST]``) to 0, so the check takes 60 bytes for every host frame. With ``+verilator+error+limit+1000000`` the run goes on with 120 firings, and every check of the host path passes (16 host frames each once on its port, their 16 egress stamps at T(P) exactly, 2.000 ns before the SFD at the monitor, the 4 Pdelay_Req read once with ingress stamps 5 to 0 ns before the SFD, link delays of -1.5 to 1.0 ns, 24 s for the run). One counter fails: the host lane's store-and-forward starts (fabric counter 0x01 of port 8) read 0 where the model counts the 4 trapped frames, as on main

Time step under a running schedule
----------------------------------

The step case of ``tests/unit/time_unit`` steps the PTP time by +36,000 ns and then by -24,000 ns while the schedule runs with the 16 us cycle, so n is 2 and 1. We check ``gate_tx`` of all eight ports against the reference in two stretches:

- the old grid for every instant up to 4 + n ticks after the ``STEP_GO`` write is issued, the earliest take-over,
- the new grid for every instant from 276 + n ticks after the write is acknowledged, the bound of the specification for a step under 2^22 ns.

The testbench cannot see the tick at which the step lands, only that it lies between the write and its acknowledge, so both stretches start late rather than early. Closes reported before the step are dropped, and the look-ahead is checked again from 40 ticks after the bound. At eed17fd the case passes with 2,038 ticks checked after each bound. With the bound 200 ticks short it fails with 68 errors, the first at port 3, and with the old grid checked to 200 ticks after the write it fails with 282 errors (one-off runs). The gates held while an engine seeks are not checked, and the SET case still runs without gate checks.

Gate engine at short cycles and cycle ends
------------------------------------------

``short_cycle_open`` and ``step_at_wrap`` check two rules of the gate engine (specification, Gate engine) at the pins and in the counters, apart from the model, because the model reports the gates and the four-entry look-ahead of the same rules and would pass a design that shared a fault with it.

``short_cycle_open`` keeps class 0 open in every entry of a 5 us cycle, so its look-ahead must admit a frame of any size. A frame counts as ready 250 ticks after its last byte at the receive pins, or when the copy before it on port 6 has left with its gap. It must then leave within one cycle time, ``G2W_TICKS`` and its preamble (704 ticks), and before ``SCHED_CTRL`` is cleared. Note that a report to the end of the next cycle gives at most two cycle times of room, 1,250 ticks here, while the guard band needs 1,626 ticks for a 1,518-byte frame started ``G2W_TICKS`` ahead. The scenario therefore holds the design to the rule that a class open all cycle admits a frame of any size, which the report to the next cycle end alone does not meet for cycles under about 6.5 us.

``step_at_wrap`` places the take-over of the cycle timer near a cycle end of the new grid. A SET lands with its own value, and its take-over comes 79 ticks later (``doc/units/time.rst``, Bound after a step or SET), so the SET value alone fixes the phase of the take-over. A step is added to the time where it lands, so the scenario starts the write of ``STEP_GO`` at a planned tick and computes the step for a landing 78 ticks later. The landing is not specified. The 78 ticks were measured with this scenario, as the landing at which steps fail at the same places before a cycle end as SETs do. If the take-over moves, the places move with it.

The testbench cannot see the tick J at which a step or SET lands. It takes the tick of the ``TIME_CAPTURE`` that follows less the 16 ticks of the official lag as the latest J, and checks releases from 349 ticks after that. The frames of a case are placed before its write, on the time expected after the change, with their first releases 349 ticks after the latest J that the runs have shown (100 ticks after the planned write, against 89 to 96 seen). The first release checked then comes 353 to 361 ticks after the latest J. The gates while an engine seeks are not checked. Frames whose arrival or release lies within 3 ticks of a window or gate edge, and frames whose gate would cut them, are left to the model.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Short run, seed 1, RTL of cf42b92
     - Seeds 2 to 4, and the full run
   * - ``short_cycle_open``
     - fails. Of 9 frames only the first 1,000-byte one leaves while the schedule runs. The 1,200 and 1,518-byte frames, and the 1,000-byte frames queued behind them, leave only after ``SCHED_CTRL`` is cleared, and port 6 reads 1 fabric start and 1 frame sent for 9 (22 s)
     - the same 8 frames held on every seed. The full run holds 15 of 36 frames, and the held frames fill the queues of their ports, so 20 more are dropped at ``QUEUE_CAP`` (45 s)
   * - ``step_at_wrap``
     - fails on all 10 cases. On every port the frames released from 458 to 863 ticks after the latest J where class 3 is open are dropped for their closed gate (64 frames after the steps, 62 after the SETs). The releases before 458 ticks fall where class 3 is closed. Transmit counter 0x02 reads 24 to 40 against 13 to 23 (56 s)
     - every case fails on every seed, with 10 to 15 frames each. The full run fails at 5 to 15 ticks before the cycle end and passes at -2 to 4 and 16 to 300, for steps and SETs alike (3 min 33 s). A step at 5 ticks fails on some runs and passes on others, so the place of a step is known to about a tick

At 077c581 both scenarios pass, short on seed 1 and full on the seed of ``tests/cases/full.list`` (``runs/2026-12-24-full-list-243a913.md``).

Three checks that the defects do not reach were seen to fail on one-off changes of the scenarios: the wait bound of ``short_cycle_open`` cut to 156 ticks (a 1,000-byte frame that waited 399 ticks on seed 3), a ``STEP_GO`` write planned too close to its ``STEP_LO/HI`` write, which then started 58 ticks late (every step case, and none of those steps failed the gate check), and the latest landing that the traffic assumes cut to 80 ticks (every case, seen landed 89 to 96 ticks after the planned write).

Carry cells
-----------

The classifier builds its rate, release and deadline adders from CCU2C cells when ``SYNTHESIS`` is defined, with the choice of the first operand inside the cells' truth tables, and from plain expressions otherwise. Every other simulation sees the plain expressions, so ``tests/carry/run.sh`` runs the classifier's unit testbench once more with ``SYNTHESIS`` defined and the ECP5 cell models of Yosys in place of the classifier's own port list of the cell. It fails unless the build contains the classifier's carry cells and every case passes. With one truth table changed by one bit, 11 of its 31 cases fail.

Resets in the unit tests
------------------------

The reset rule of the specification has two sides. While the logic behind a port is in reset, the port takes no transfer, so its ready, acknowledge and valid outputs stay low and nothing offered to it leaves a trace. In the first cycle after the reset ends, a transfer is handled as the unit note says for any other cycle. We test both sides in the unit testbenches, where a transfer can be put into a chosen cycle. The cases wait for the handshake of each port (valid and ready, request and acknowledge) rather than count cycles, so a change of latency in a unit does not break them. Where a case uses a number from a note, its comment names the note.

Results are for the tests of 1b6fb28 on the RTL of b2c2493, and on the RTL of 9d98965, which gates the free list's handshakes with its reset and counts the pre-counter in a classifier counter read. Cases added for this table are marked (new). The others were already in the testbenches and check the same rule.
802.1CB unit tests
------------------

``tests/unit/frer_eliminate`` and ``tests/unit/frer_replicate`` drive each 802.1CB module alone at its ports. They are written from ``doc/units/frer.rst``, ``doc/spec.rst`` (802.1CB) and ``doc/interface.rst`` (802.1CB block), and the RTL was read only for its port list. Expected results, entries and counter increments are written out per case from the rules of those notes. Only the random case of two paths checks properties instead: no number is delivered twice, and every number with a good copy is delivered once.

Both benches build in Verilator with ``--x-assign unique`` and run with a random reset value, so the undefined word that the block RAM model returns for a read in the cycle of a write reaches the decision as a random value and not as 0. The units' own simulation checks stay on. A check that fires is charged to the case that was running (``tests/unit/frer_common/cases.awk``), and that case fails. The host side follows the register bus of ``doc/spec.rst`` with one request at a time, and every request must get exactly one acknowledge within the 16 cycles of the unit note.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Domain
     - Test
     - b2c2493
     - 9d98965
   * - free list
     - ``rfree``, ``lrd``
     - ``clk_core``
     - ``reset_refuses_release_and_link_read`` (new): a chain and a link read offered through 6 reset cycles are neither accepted nor granted, and the counter hands out cell 0 first after the reset
     - fail
     - pass
   * - free list
     - ``take``
     - ``clk_core``
     - ``allocation_register_empty_one_cycle_after_take`` (new): after each of 48 takes from the list, with a link read asked for in every cycle, the register is full again by the second cycle
     - pass
     - pass
   * - classifier
     - ``port_reg``
     - ``clk_core``
     - ``counter_read_counts_events_in_pre_counter`` (new): a read of the frames-classified counter returns the count of ``cls_valid`` pulses before its request cycle or including it, at read spacings of 2 to 8 cycles under minimum frames
     - fail
     - pass
   * - classifier
     - lane, ``st_reg``, ``port_reg``
     - ``clk_core``
     - ``core_reset_mid_frame_counter_access``, ``core_reset_table_access``, ``core_reset_during_key_write``: no acknowledge of a request made in reset, a frame with its sof in the first cycle dropped as ``DROP_DISABLED``, a counter read, a table read and a key write in the first cycle
     - pass
     - pass
   * - ingress buffer
     - lane, ``cls``, ``start``, ``reg``
     - ``clk_core``
     - ``core_reset_first_cycle`` (new): a frame with its classification, starts and a register read offered in reset leave no head, read, count or acknowledge, and a scheduled sof with its classification in the first cycle is read whole. ``core_reset``: a register read in the first cycle
     - pass
     - pass
   * - fabric
     - ``xin``, heads, ``lane_ready_in``, ``reg``
     - ``clk_core``
     - ``rst_core: xin words in reset ...`` (new): words on every ``xin`` in reset and in the first cycle reach no lane, heads raised in the first cycle are started and delivered, a request made in reset is not acknowledged in 64 cycles. ``outputs low while rst_core is asserted`` and ``rst_core in mid-traffic, access and start in the first cycle after``
     - pass
     - pass
   * - transmit port
     - ``xin``, ``lane_ready``
     - ``clk_tx``
     - ``rst_tx: lane_ready low in reset ...`` (new): ``lane_ready`` low in 24 of 24 reset cycles, a frame pushed onto ``xin`` in reset never at the pins, the frame offered when ``lane_ready`` rises sent whole. ``rst_tx mid-frame: ... frame in the first cycle after sent whole``
     - pass
     - pass
   * - transmit port
     - ``xin``, ``lane_ready``, ``reg``
     - ``clk_core``
     - ``rst_core: lane_ready low in reset ...`` (new), as above for ``rst_core``. ``startup`` and ``rst_core mid-frame``: no acknowledge in reset, a counter read and a frame in the first cycle
     - pass
     - pass
   * - receive port
     - ``rx_data``
     - ``rx_clk``
     - ``receive-side reset: burst in reset ignored ...`` (new): a burst during ``host_rx_reset`` makes no toggle and no lane word, a burst with seven preamble bytes from the first ``rx_clk`` cycle after ``rst_rx`` falls is received whole
     - pass
     - pass
   * - receive port
     - ``rx_data``
     - ``rx_clk``
     - ``receive-side reset: SFD without preamble ...`` (new): a burst with no preamble and its SFD in cycle 1, 2, 3 or 4 after ``rst_rx`` falls is received whole. It passes since the MAC leaves its reset on the same edge as the FIFO's write side
     - fail in cycle 1
     - fail in cycle 1
   * - receive port
     - lane, ``reg``
     - ``clk_core``
     - ``startup``, ``rst_core mid-frame``: ``lane_valid`` low in reset, no acknowledge in reset, a counter read in the first cycle
     - pass
     - pass
   * - time unit
     - ``cyc_reg``, ``sfd_toggle``
     - ``clk_tx``
     - ``rst_tx alone: cycle table served ...`` (new): table write and read answered during ``rst_tx``, a read in the first core cycle after it returns the entry, an SFD in the first tick after it gives its exact record or none. ``rst_tx alone: tick count runs on ...``: time block dropped in reset, served in the first core cycle after
     - pass
     - pass
   * - time unit
     - ``time_reg``, ``cyc_reg``, ``ts_pop``
     - ``clk_core``
     - ``rst_core alone`` and the two ``arst`` cases: ``ts_valid`` low in reset, no acknowledge in reset, both slaves served in the first cycle
     - pass
     - pass
   * - host interface
     - QSPI
     - ``qspi_sck``
     - ``power_up_first_read``, ``_status``, ``_write``, ``_burst``: the first transaction 2, 18 and 300 ns after ``arst``, with SCK 10 ns after CS_N
     - pass
     - pass
   * - host interface
     - QSPI, ``m_req``, local blocks
     - ``clk_core``
     - ``core_reset``, ``core_reset_read_sweep``, ``core_reset_write_sweep``: reads answered 0x52 and writes dropped in reset, reads and writes swept across the end of the reset
     - pass
     - pass

One-off mutations of the RTL were run against the new cases that pass on b2c2493 (tests of 8d5faf5), each in a copy of ``rtl/`` given to the runner. Each case failed on its mutation:

- the free list refilled a cycle late after a take (``allocation_register_empty_one_cycle_after_take``, 471 errors),
- ``lane_ready`` set instead of cleared by the transmit FIFO reset (both new transmit port cases),
- the first lane word after a core reset dropped by the buffer (``core_reset_first_cycle``),
- the cycle table slave held by the crossing reset, which ``rst_tx`` also asserts (the new time unit case),
- the receive MAC held only by ``arst`` and taking an SFD while the FIFO is flushed (the new receive port case),
- every crossbar lane bound to source 0 by the reset (the new fabric case, while the older core reset case of the same testbench still passed).

Where the first cycle is not reached:

- The host interface sees ``rst_core`` end asynchronously to QSPI. Its cases sweep the start of a transaction across the end of the reset in steps of about 1 ns and find the earliest bus request within 3 cycles of the release, but no case puts it into a chosen cycle.
- The transmit FIFO is inside ``tx_port``, so its words are reached only through ``xin`` and ``lane_ready``. The read side after ``rst_tx`` is seen at the pins only.
- A receive-side reset started by clock loss uses the same ``rst_rx`` as ``host_rx_reset``, but only ``host_rx_reset`` starts it in the new cases.
- The top-level scenarios ``reset_core``, ``reset_tx`` and ``reset_rx`` do not reach the first cycle, because the host model reaches the switch only through QSPI and each reset is started by a register write. No top-level case was added.

Limits of the new cases:

- The receive port cases find the end of the receive-side reset on ``rst_rx`` inside ``rx_port``, so a change of that name breaks their build.
- The time unit case accepts a missing record for the SFD of the first tick after ``rst_tx``, as the note allows, and so cannot tell a lost record from a late crossing reset.
- The refill case passes on b2c2493 as well. There the allocation register was already refilled in the cycle after a take, and only the free list's own assertion allowed a second empty cycle.
Register tree
-------------

``tests/unit/register_tree`` runs ``register_tree`` alone against a model of each of its 43 slaves. Every ``reg_req`` and every ``m_ack`` must appear in the cycle that ``doc/spec.rst`` (Register tree) gives for it, with the expected address, write flag and data, and nothing else may appear. Slaves other than the target acknowledge at random and drive random read data in every cycle. The cases cover every slave at both ends of its window, latencies of 0 to 60 cycles, misses, back-to-back requests, slaves that never answer or answer late, and resets asserted under traffic and in the cycle of a request or a reply, with a request in the first cycle after release.

The testbench master keeps the address rule of the specification. It sets ``m_addr`` 1 to 4 cycles before ``m_req``, with a lead of one cycle for about half of the requests, and holds it through the cycle of ``m_ack`` or until its 64-cycle time-out. While no request is pending, ``m_addr`` is given a random value in every cycle, and ``m_we`` and ``m_wdata`` are randomized in every cycle without ``m_req``. The next address is set in the cycle after ``m_ack`` at the earliest, so the back-to-back cases raise ``m_req`` two cycles after the previous ``m_ack``. That is one cycle sooner than ``host_if`` can. For a request in the first cycle after a reset, the address is set during the reset. The early-request case moves the address before the earlier reply on purpose, because that case lies outside the master's rule of one outstanding request.

A second run with ``+break_address_rule`` makes 30 legal accesses and then changes ``m_addr`` in the cycle of ``m_req``. ``run.sh`` counts it as a pass only when the legal accesses pass, the first error of the run is the tree's address assertion, and it stops the run at the clock edge that takes the bad request.
   * - Case of ``frer_eliminate``
     - Checks
   * - ``take_any_after_reset``
     - every entry reads ``take_any`` after reset, the first copy passes whatever its number and leaves only its own bit
   * - ``ahead_within_history``
     - numbers 1 and 15 ahead pass and shift the history, 16 ahead is a rogue and leaves the entry unchanged
   * - ``behind_within_history_bit_clear_and_set``
     - numbers behind by 2 and 15 with the bit clear pass without moving ``recov``, with the bit set (and at ``recov``) they are duplicates
   * - ``rogues_ahead_and_behind``
     - 16 ahead, 16 behind and half the number space away are rogues, counted as such, with no change to the entry
   * - ``sequence_number_wrap``
     - 65,530 to 3, then behind across the wrap with the bit clear, set and out of the history, and 65,535 to 0
   * - ``history_length_register``
     - ``CB_HISTORY`` and ``CB_RESET_INTERVAL`` reset values, 0 acting as 1, 2, and 17 and 31 acting as 16 while reading back as written
   * - ``provisional_commit_and_withdraw``
     - a bad end clears the bit and leaves ``recov`` and ``take_any`` alone, a good end changes nothing, the other port then passes or drops the number
   * - ``damaged_first_copy_held_copy_forwarded``
     - design review row 10: the first copy ends bad while the second is held, the second is released for forwarding and its good end commits the number
   * - ``held_rx_other_committed`` and four more
     - each cell of the held-copy table: ``HELD_RX``, ``HELD_GOOD`` and ``HELD_BAD`` against the other copy committed or withdrawn, with the release, the entry and the counters
   * - ``held_copy_release_follows_the_other_end``
     - row 26: a held copy is released 4 to 7 cycles after the other copy's end whether that end comes 3, 40 or 300 cycles after the hold, and never before it
   * - ``lookup_behind_a_held_copy``
     - the port's next lookup, offered as soon as the held copy has ended, is decided after the release, and its result comes 4 to 7 cycles after it was taken
   * - ``bypass_port_0_then_port_4``
     - port 4's lookup on port 0's stream taken 0 to 5 cycles later (issued 1, 1, 2, 3, 4 and 5 cycles apart), with numbers whose result (116) or entry (105) differs on a stale entry
   * - ``bypass_ignores_other_streams``
     - the same distances with port 4 on another stream, which must be decided on its own entry
   * - ``bypass_lookup_then_end``
     - a copy's end taken 1 to 5 cycles after its lookup, good and bad, then the other port's lookup of the same number and the entry
   * - ``both_ports_in_one_cycle_port_0_wins``
     - the same number on both ports in one cycle gives port 0 ``CB_PASS`` and port 4 ``CB_HOLD``, and different numbers are decided in port order
   * - ``lookup_to_result_latency_4_to_7``
     - port 0 offers an end, a lookup and an end back to back while port 4 waits, the host reads and the sweep runs every 1,024 cycles
   * - ``history_reset_after_silence``
     - with ``CB_RESET_INTERVAL`` 1 the age counts the sweeps, the stream is still kept 40 cycles before 3 intervals and is reset 100 cycles after 4, and a pass clears the age
   * - ``sweep_visit_meets_a_passing_lookup``
     - a calibration run finds when the sweep resets a stream, and 25 trials repeat it with a passing lookup placed 12 cycles either side of that visit, which must never undo the pass
   * - ``sweep_skips_a_stream_in_use_and_stops_at_0``
     - a stream with a provisional or held copy is not aged over 11 intervals, it is reset 3 to 4 intervals after its release, and interval 0 stops the sweep
   * - ``register_access_of_block_0x06``
     - ``CB_ENTRY_HIST`` holds the history of the last ``CB_ENTRY`` read of any stream, only a write with bit 31 resets an entry, and a read or reset write offered in the cycle of a lookup is ordered after it
   * - ``register_acknowledge_under_load``
     - 150 counter reads while both ports run copies
   * - ``core_reset_in_traffic_and_first_cycle_after``
     - reset with a held copy, an end and a register read in flight, no output in reset, lookups and a read in the first cycle after it, registers and entries back to their reset values
   * - ``note_case_1_number_committed_at_the_rtag`` to ``note_case_5_no_bypass_from_old2``
     - the five cases of ``doc/units/frer.rst`` (Test cases) as written there
   * - ``two_paths_at_random_deliver_each_number_once``
     - 1,600 frames of four streams on both ports from number 65,400, 0 to 70 cycles of skew, 8% of copies lost before the R-tag and 20% ending bad, host reads, and the counters against the lookups
   * - ``end_while_idle_fires_the_unit_check``, ``lookup_while_passing_fires_the_unit_check``
     - an end with no copy and a second lookup before the end make the unit's own checks fire (the case fails if they stay silent)

.. list-table::
   :header-rows: 1

   * - Run (tests of 92eec15)
     - Result
   * - 18 cases, seeds 1, 2 and 7
     - all pass. Seed 1 raises 4,811 requests, 2,465 with a lead of 1 cycle and 789, 756 and 801 with 2, 3 and 4
   * - ``+break_address_rule``, seed 1
     - pass, the assertion stops the run at 2,952 ns
   * - planted fault F026
     - caught, 18 of the 19 fail (only ``time_group_routing`` passes)
   * - copy of the tree without the address assertion
     - ``address_moved_with_m_req_stops`` fails, the run goes on
   * - copy of the tree with the assertion one cycle late
     - ``address_moved_with_m_req_stops`` fails, the assertion comes one clock edge after the bad request

The two copies of the tree were one-off mutations given to the runner through ``HOST_RTL`` and were not committed. Limits of the test:

- The tree reads ``m_addr`` only in the cycle of ``m_req`` and the one before, and its assertion checks only that pair. An address that moves between ``m_req`` and ``m_ack`` is not detected by the tree or by this test.
- No case sets the next address in the cycle of ``m_ack`` itself, which the words "until the acknowledge" of the specification leave open.
   * - Case of ``frer_replicate``
     - Checks
   * - ``numbers_from_0_after_configuration``
     - the first frames of a stream are numbered from 0, per port and stream, and ``CB_NUMBERED`` counts them
   * - ``only_role_1_hit_and_kept_frames_are_numbered``
     - roles 0, 2 and 3, a miss and a dropped frame get no number and leave the counter alone
   * - ``eight_ports_in_one_cycle_in_frame_order``
     - all eight ports classified in one cycle every 12 or 13 cycles for 300 rounds, numbers in each port's frame order 4 to 11 cycles after the result, host reads beside
   * - ``sequence_number_wrap``
     - 65,534 and 65,535 are followed by 0
   * - ``register_access_of_block_0x06``
     - ``CB_SEQ`` written and read at the first and last port and stream, bits 31:16 of a write ignored
   * - ``counter_write_between_frames``
     - a ``CB_SEQ`` write between frames of its stream, at 12 offsets: frames up to the request keep the old count, frames after the acknowledge continue from the written value
   * - ``core_reset_keeps_the_counters``
     - the counters survive a quiet core reset and one with a frame in flight on every port, where at most the frames in flight are skipped
   * - ``frame_and_access_in_the_first_cycles_after_reset``
     - a frame classified 0, 1 and 2 cycles after the reset ends is numbered, and a register read in the first cycle is answered
   * - ``rtag_word_bytes``
     - ``rtag_word`` gives the bytes 0xF1, 0xC1, 0, 0 and the number most significant byte first
   * - ``results_too_close_fire_the_unit_check``
     - every port classified in two cycles in a row makes the unit's own spacing check fire

Results
~~~~~~~

At f35f5dd ``make test`` gives 278 passed and 0 failed, with 3 known misses, and ``make lint`` is clean.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
     - Pass
     - Known miss
   * - ``frer_eliminate``
     - 34
     - 33
     - ``lookup_behind_a_held_copy``
   * - ``frer_replicate``
     - 10
     - 9
     - ``frame_and_access_in_the_first_cycles_after_reset``

The two misses are listed in ``tests/known_failures.txt``:

- ``lookup_behind_a_held_copy``. The unit takes the port's next lookup into its request register while the held copy waits and decides it after the release, 26 cycles after the take in this case. The port table of ``doc/units/frer.rst`` bounds every result at 4 to 7 cycles after the take, while the same note says that the lookup stays in its request register. One of the two rules must change.
- ``frame_and_access_in_the_first_cycles_after_reset``. A frame classified in the first cycle after a core reset ends gets no number and leaves its counter alone. Frames 1 and 2 cycles later are numbered, and a register read in the first cycle is answered. ``cls_valid`` has no handshake, so the sender cannot hold the frame back until the unit is ready.

``bypass_ignores_other_streams`` was added after fault F027, whose line was drawn from the RTL, showed that the same-stream cases of the bypass table miss a select that ignores the stream.

In the random case of two paths 2,934 lookups were made and 158 copies held, no number was lost or delivered twice, and the longest result came 5 cycles after its take.

We planted faults F027 to F029 of ``faults/table.csv`` with ``scripts/plant_faults.py plant`` into copies of f35f5dd and ran the bench of the unit concerned. Each was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Cases that fail
   * - F027
     - the early ``old1`` select of ``frer_eliminate`` ignores the stream
     - 6 besides the known miss, among them ``bypass_ignores_other_streams``, the random case and the sweep trials, with 1,043 firings of the unit's checks
   * - F028
     - ``dec_stream`` of ``frer_eliminate`` one bit narrower
     - 7 besides the known miss
   * - F029
     - the run flag of ``frer_replicate`` cleared out of reset instead of in it
     - 8 besides the known miss, ``results_too_close_fire_the_unit_check`` among them because the unit's check went silent

The three rows name ``make test`` as their check, which ``make faults`` does not run, so CI does not plant them yet.

What the cases leave open:

- The notes bound every result at 4 to 7 cycles, but port 0 takes a request at most every second cycle, so the worst case of the pipeline (port 4 behind three operations of port 0) cannot be built at the ports. The longest result seen is 5 cycles.
- The withdrawal counter (0x16) is checked only where the unit note gives its value. Whether a held copy that ended bad and is discarded against a withdrawn first copy counts a withdrawal is not stated, and neither is a held copy that ended good and takes over a withdrawn number.
- The notes reset a stream 3 to 4 intervals after its last passed copy. In the calibration run of ``sweep_visit_meets_a_passing_lookup`` stream 33 passed 6 cycles after the start of the trial and was found reset by a read issued 4,139 cycles after the start, so the reset came some 25 to 40 cycles later than 4 intervals (4,096 cycles) after the pass. The cause was not traced. The time checks of the sweep cases allow 100 cycles past 4 intervals and 40 cycles before 3.
- The history bits at and above ``CB_HISTORY`` are not defined, so they are masked when the length is below 16. The fields of ``CB_ENTRY`` other than bit 31 are not checked while ``take_any`` is set, and the elimination counters are checked only by their increments, because their value after a core reset is not given.
- The replication unit is given the offsets 0x1000 to 0x1FFF on ``reg_addr``, and the elimination unit 0x0000 to 0x0FFF. The notes do not say which bits the switch decodes ahead of the two units.
- A held copy's own release tick and the drop as late belong to the transmit MAC (row 26), which these benches do not contain. They check only that the unit releases a held copy at the other copy's end.

Not covered yet
---------------

- The host frame path beyond the gPTP exchanges of ``ptp_host`` (see Host frame path for what that scenario leaves out). HOST_IRQ_N is checked for the PPS_IN capture and for bits 4 and 5.
- PPS_OUT after a step or set made while the pulse is high, because the specification does not say whether the pulse then ends. The short ``pps`` run crosses only one second for this reason.
- A master that still drives MDIO high in the first turnaround bit of a read, because the pull-up gives the same level at the pins.
- The MDIO preamble length, because the line idles high between frames. The PHY model checks only that at least 32 ones come before the start bits.
- A master that drives MDIO low while the PHY drives a 1, because the pins resolve a fight towards 1. A master that fails to release the line drives its idle ones, which the PHY model does see.
- The 100 ms pulse at 8 ns a tick, which would take about 12.5 million ticks. The pulse end is checked at 255 ns a tick.
- The model does not yet know that a store-and-forward frame longer than every open run of its class can never be admitted. Such a frame blocks its queue, so scenarios keep every open run longer than a maximum-length frame with its guard terms.
- A frame excused by a disturbance leaves no discard in the model's transmit MAC, so a scheduled frame of another ingress port released soon after it on the same egress port is checked as if that port were free.
- The full set (``make -C tb/top full``) has been run only in part. The short set runs every scenario.
