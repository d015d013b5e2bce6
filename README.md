# marsala-tsn

An eight-port cut-through time-triggered Ethernet switch for launch-vehicle avionics, built as the FPGA image of an LFE5U-85F in CABGA554. Scheduled frames, identified by VLAN and priority, are cut through inside the windows of each port's cycle table and leave exactly the cut-through delay after they arrived, pin to pin. Rate-constrained and best-effort frames are stored and forwarded behind a guard band. A host microcontroller configures the switch over QSPI and runs the 802.1AS servo on the switch's timestamps.

The design is described in `doc/`:

| Note | Contents |
|---|---|
| `doc/spec.rst` | units, clocks, crossings, resets, word formats, forwarding rules |
| `doc/interface.rst` | pins, QSPI protocol, register map, outcomes where requests meet |
| `doc/budgets.rst` | latency, variation, bandwidth, cells, resources and pins, derived |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `doc/verification.rst` | reference model, top-level testbench and scenarios |
| `doc/flow.rst` | build flow and its settings |
| `doc/units/*.rst` | one note per unit |

## Build and test

The test command is

    make ci

which lints the design, runs the unit tests and the short top-level testbench, synthesizes the whole chip, packs it onto the device with its pin constraints and replays the assignment of the global networks (`flow/pack_check.py`), checks the pin plan and the flow settings, and plants faults from `faults/table.csv` in copies of the tree. `.ci/run` installs what it needs and runs it. Other targets:

| Target | Runs |
|---|---|
| `make pnr` | the netlist prepared for the global networks, then timing-driven place and route on seeds 1 to 4 side by side, with a check of the global networks and a summary of Fmax and listed hold violations per clock |
| `make pack` | the bitstream of the committed seed |
| `make synth-ooc` | every unit placed and routed out of context at a third above its clock |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make -C tb/top full` | the full top-level scenario set |
| `make release` | every full-size run of a release |

Every stage writes under `build/` and is redone when the content of its inputs changes.

## Status

Figures name the commit they come from. The whole switch fits the device and routes on grade 8, and every clock and the four largest reset trees run on global networks. The receive and QSPI clocks meet their targets. Since the structural changes of this release (register tree, registers at both ends of every port-to-fabric signal with a crossbar stage on each side of the die, local time at each port, a registered time-base request path) `clk_core` and `clk_tx` are faster on the routed design but still miss, so the design is not closed. The figures of the structural changes come from the RTL of c429fdc (`runs/2026-12-23-integrated-structure.md`).

| Item | Target | Result | Commit |
|---|---|---|---|
| Scheduled latency, pin to pin | at most 2 us | 995 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length) | 231c3cd |
| Latency variation | at most 100 ns | 7 ns (`sched_phase`), 7 ns (`launcher_mix`), the same at 9934faf | 231c3cd, 9934faf |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length), the same at 9934faf | 231c3cd, 9934faf |
| Store-and-forward multicast from one port at line rate | line rate unless an egress is oversubscribed | met with idle egress ports: `sf_multicast` sends 2,100 of 2,100 copies (short) and 11,200 of 11,200 (full length), once each and in order, where 231c3cd lost 798 and 6,006. No scenario loads one port of the mask from another ingress port | 9934faf |
| Top-level scenarios, full length | all pass | 22 of 22 with the RTL's simulation assertions on (`--assert`) | 9934faf |
| Top-level scenarios in CI (short) | all pass | 8 of 8 | 9934faf |
| Unit tests (`make test`) | all pass | 330 checks pass, no listed miss | 9934faf |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203, store-and-forward multicast 116,739 (the design as built); all 11 broken variants fail | 7f76b45, 0486447 |
| Latency variation | at most 100 ns | 7 ns (`sched_phase`), 7 ns (`launcher_mix`) | 231c3cd |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | 231c3cd |
| Store-and-forward multicast from one port at line rate | line rate unless an egress is oversubscribed | missed: `sf_multicast` loses 798 of 2,100 copies (short) and 6,006 of 11,200 (full length); the fix is designed, not built | 231c3cd |
| Top-level scenarios, full length | all pass | 21 of 22 with the RTL's simulation assertions on (`--assert`); `sf_multicast` fails and is listed | 231c3cd |
| Top-level scenarios in CI (short) | all pass | 7 of 8, the eighth the listed miss `sf_multicast` | 231c3cd |
| Top-level scenarios with 802.1CB wired in | all pass | short list 7 of 8 with the listed `sf_multicast` miss; full-length `sched_phase` 995 to 1,002 ns (7 ns variation) and `line_rate` 16,000 of 16,000 as before the wiring | b474160 |
| Unit tests (`make test`) | all pass | 329 checks pass, with one listed miss, `sf_multicast` among the short top-level runs (`tests/known_failures.txt`) | 1d2f328 (RTL of 231c3cd) |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203, store-and-forward multicast 22,931 (design of b9ee8fe); all 10 broken variants fail | 7f76b45, b9ee8fe |
| Logic on the device | fits | 77% of the logic cells (`TRELLIS_COMB 64199/83640`), 62% of the flip-flops, 195 of 208 block RAMs | c429fdc |
| Logic after synthesis | about 53,300 LUTs | 64,103 LUT4 positions (5,052 CCU2C counted twice), 1,105 LUT RAMs, 56,785 flip-flops at 9934faf, with store-and-forward multicast; 55,555 LUT4 positions (4,612 CCU2C counted twice), 1,041 LUT RAMs, 52,215 flip-flops; 54,851 and 44,282 at 960803b before the structural changes | 9934faf, c429fdc |
| Global networks | every clock on one | all 16 networks used: 8 receive clocks, `clk_tx`, `clk_tx90`, `clk_core`, `qspi_sck` and 4 reset trees (`runs/2026-12-22-global-networks-and-congestion.md`) | d391730 |
| Place and route, grade 8 | every clock met, setup and hold, committed seed and one more | missed. Timing-driven placement and routing without regions (the flow of `make pnr`): seeds 1 and 2 routed with no overuse after 478 and 412 router2 iterations, `clk_core` 62.04 and 58.72 MHz against 78.125, `clk_tx` 78.24 and 87.82 MHz against 125, receive clocks 132.57 to 200.64 MHz and `qspi_sck` 92.80 and 109.37 MHz (met). The worst path of each clock was a reset synchronizer that synthesis had merged across units, kept since 94f1e63. On that netlist the placer's estimate of `clk_tx` rose to about 98 MHz and that of `clk_core` fell to 52 to 58 MHz, and routing did not converge in 435 iterations (run E). Untimed, seed 2: 51.96 and 75.17 MHz. Seeds 3 and 4 not run (`runs/2026-12-23-integrated-structure.md`) | c429fdc |
| Hold | met | no violation listed on seeds 1 and 2 of the timing-driven flow. nextpnr 0.11.1 lists hold violations only, and gives no slack (`doc/flow.rst`, Hold) | c429fdc |
| Out of context, a third above each clock | met | met, each on its branch before the merge: `engine_site` 183.65 and 189.18 MHz on `clk_tx` (0c3c876), `time_base` 168.80 and 170.71 MHz on `clk_tx`, 158.30 and 158.05 MHz on `clk_core` (0c3c876), `register_tree` 296.91 MHz (b6e1d8b), fabric 126.26, 125.13, 133.58 MHz, ingress buffer 121.83, 105.67, 121.68 MHz and `tx_port` 122.29, 117.10, 107.84 MHz on `clk_core` and 171.82, 187.30, 167.11 MHz on `clk_tx` (207eca0), classifier 131.27 and 129.17 MHz (9d98965), with store-and-forward multicast fabric 129.42 and 126.98 MHz (seeds 1 and 2), ingress buffer 114.22 and 115.37 MHz and `tx_port` 119.59 MHz on `clk_core` and 180.34 MHz on `clk_tx` (seed 1) (9934faf), `frer_eliminate` 109.05 and 113.26 MHz, `frer_replicate` 108.41 and 110.23 MHz (0e500b5). Missed: the whole `time_unit` on `clk_tx`, 159.08 and 154.23 MHz against 166.7 (4a27aa0). The merged tree was not run again | listed |
| Pins | 127 with bank plan | 127 of 259, checked against the Trellis database by `make check-pinout` | 045b8fb |
| `make ci` | about 20 minutes | 650 s for `.ci/run` on a clean clone with an empty HOME, 8 passed, 0 failed (`make ci` 648 s) | bfa6a03 |
| Grade 7 | same pins and rates | not started | |
| Host frame path out of context | a third above each clock | `host_frames` 137.59 MHz on `clk_core`, 373.27 MHz on `clk_tx`, 1,757 LUT4, 4 block RAMs; `tx_port` 119.59 and 180.47 MHz, seed 1 only (`doc/units/host_frames.rst`) | 95a871a |

The scenarios of the top-level testbench, each run full length at 231c3cd with the RTL's simulation assertions on:

| Scenario | Checks | Result |
|---|---|---|
| `qspi_first` | first QSPI transaction after power-up at 50 MHz | pass |
| `no_schedule` | store-and-forward traffic while no schedule runs | pass |
| `sched_phase` | scheduled frames at every phase of their window, latency and variation | pass |
| `line_rate` | minimum frames back to back on all ports, all to all | pass |
| `guard_band` | best-effort frames of 100 to 1,518 bytes ending at every offset around a gate close | pass |
| `window_edges` | frames one byte inside and outside each window edge, at open and at close | pass |
| `video_blocking` | a scheduled command behind three video frames, and a stream to four ports | pass |
| `congestion` | a congested best-effort egress with scheduled traffic from the same ingress | pass |
| `ecc` | single and double SECDED errors in the middle of cut-through and stored frames | pass |
| `time_step` | positive and negative time steps while scheduled frames wait for release | pass |
| `rx_clock_stop` | a receive clock stopped and restarted in mid-frame | pass |
| `reset_core`, `reset_tx`, `reset_rx` | each domain reset alone in mid-traffic | pass |
| `table_swap` | a table swap under traffic | pass |
| `holdover` | the host stops writing the increment | pass |
| `launcher_mix` | commands, housekeeping and video over background traffic | pass |
| `ci_smoke` | short frames, stalls, errors and a reset on drifting clocks | pass |
| `discard_sweep` | a scheduled frame released across the limit behind a frame dropped as late | pass |
| `pps` | PPS_OUT at each second at the pin, PPS_IN captured | pass |
| `mdio` | clause 22 reads and writes on both masters against a PHY model at the pins | pass |
| `sf_multicast` | 64-byte frames from port 0 to ports 1 to 7 at line rate, every copy once and in order | pass at 9934faf (failed at 231c3cd) |
| `g2w_latency` | a 64-byte frame from port 1 to port 6 at most `G2W_TICKS` from its grant to the pins while port 1 reads two other frames (0244c54) | pass at 3175cb5 with `G2W_TICKS` 72 (failed at 0244c54 with 48) |
| `g2w_close` | the same frame admitted at the guard band's limit before a class 0 close leaves whole with its gap (0244c54) | pass at 3175cb5 with `G2W_TICKS` 72 (failed at 0244c54 with 48) |

Every scenario that reads counters compares every unit's counters with the reference model's counts at its end (3,221 compared over 15 scenarios at 231c3cd).

## Known issues

Parts not yet built:

- 802.1CB in the switch is wired since c3dbdb8 (`doc/units/frer.rst`, Wiring in the switch), with these parts not built: a stored (class 0 to 2) copy that is still held or has no result at its end is discarded, and its number may stay committed because the classifier reported its end as good; a copy that the buffer drops (ring full) is reported good as well; the reference model does not model the stored-copy rule. The top-level 802.1CB scenarios are not in this tree. Run against b474160 with the test writer's scenarios merged in a scratch copy, 4 of 6 passed in the short run (`cb_both_good`, `cb_first_bad`, `cb_seq_wrap`, `cb_rep_window`); `cb_path_loss` fails on the content of a first copy cut at byte 40 whose R-tag is removed, and `cb_history_reset` on the sweep counter (2 resets where the model expects 1), whose cause was not found.
- 802.1CB in the switch. The elimination and replication units are built at full size (`rtl/frer/`), meet their clock out of context and pass their unit tests, and the reference model has the 802.1CB rules, but the units are not wired into `switch_core`: the classifier does not send lookups and ends, the buffer does not hold and release copies, and the egress lane does not insert or remove the R-tag. The six top-level 802.1CB scenarios (`cb_path_loss`, `cb_first_bad`, `cb_both_good`, `cb_seq_wrap`, `cb_history_reset`, `cb_rep_window`) therefore fail and are listed in `tests/known_failures.txt`.
- The host frame path (trapped gPTP frames to the host, host frames to a port, egress timestamps). The host's lane drains what reaches it.
- 802.1CB in the switch. The elimination and replication units are built at full size (`rtl/frer/`), meet their clock out of context and pass their unit tests, and the reference model has the 802.1CB rules, but the units are not wired into `switch_core`: the classifier does not send lookups and ends, the buffer does not hold and release copies, and the egress lane does not insert or remove the R-tag. No top-level 802.1CB scenario exists.
- 802.1CB in the switch. The elimination and replication units are built at full size (`rtl/frer/`), meet their clock out of context and pass their unit tests, and the reference model has the 802.1CB rules, but the units are not wired into `switch_core`: the classifier does not send lookups and ends, the buffer does not hold and release copies, and the egress lane does not insert or remove the R-tag. No top-level 802.1CB scenario exists.
- The host frame path (trapped gPTP frames to the host, host frames to a port, egress timestamps). The host's lane drains what reaches it. The top-level scenario `ptp_host` fails for that reason and is listed in `tests/known_failures.txt` (`doc/verification.rst`, Host frame path).
- Store-and-forward multicast with one read for every lane of a mask: designed in the fabric, ingress buffer and transmit port notes and in `model/buffer_multicast.m`, not built.
- Per-stream policing counters, the gate-level smoke test, the four-state run of the whole chip, coverage and the full-size seed runs of `make release` (their targets say so and fail).

Misses:

- `clk_core` and `clk_tx` miss their targets on the routed design: 62.04 and 58.72 MHz against 78.125, 78.24 and 87.82 MHz against 125 on seeds 1 and 2 of the timing-driven flow (c429fdc). Their worst paths ran from merged reset synchronizers across the die (fixed in 94f1e63, whose routing did not converge, run E). Earlier in the same runs the untimed flow showed the transmit FIFO's Gray decode built as a chain of nine LUTs and the eight buffers' lane-ready registers merged into one (fixed in bb809a4; the placer's estimate rose by 10 to 15% on both clocks). What limits the clocks after these fixes is not known yet (`runs/2026-12-23-integrated-structure.md`).
- The placement regions of `flow/regions.tsv` hang the static placer's legaliser on the netlist of c429fdc: `Strict legalising 77661 cells...` and no progress for 18 minutes on four seeds with the side-stage rows and for 35 minutes on two seeds without them. The cause was not found, so `make pnr` runs without regions (`REGIONS := off`). On the netlist of b2c2493 the same hook legalised in 2 to 9 minutes.
- Store-and-forward multicast adds about 8,450 cells to the switch (each ingress buffer 2,165 to 3,157, the fabric 10,563 to 11,079, out of context at fbbc72f and 9934faf), and the whole switch synthesizes to 64,103 LUT4 positions at 9934faf against 56,176 at fbbc72f. That netlist has not been placed and routed, so its fit and its clocks on the device are not known. The fabric, the ingress buffer and `tx_port` meet a third above their clocks out of context (9934faf).
- The whole `time_unit` misses `clk_tx` out of context (159.08 and 154.23 MHz against 166.7 at 4a27aa0). Its parts timed alone (`engine_site`, `time_base`) meet it.
- A run open through more than four entries that closes within the cycle is still reported as closing at the fourth entry, and for about one cycle after a swap or `rst_tx` a class open all cycle is reported only as far as four entries (row 24). Since bfb143d a class open in every entry of the list in force is reported open to the cycle end, so a class open all cycle passes a maximum frame (room of 1,969 ticks or more in `tests/unit/engine_runs`). That test came with the change, not from the note alone.
- The units are above the estimates of the requirements: fabric 10,737 logic cells against 4,000 LUTs (960803b) and 11,079 with store-and-forward multicast (9934faf), time unit 11,523 against 8,700 (4a27aa0), ingress buffer 2,146 against 1,400 per port (960803b) and 3,157 with the multicast queues (9934faf), classifier 1,246 against 1,200 per port (9d98965), transmit port 960 against 950 (4a27aa0, its tick copy adds a 32-bit carry chain per port). The whole switch synthesizes to 55,555 LUT4 positions against an estimate of 53,300 (c429fdc).
- Design review row 34: `G2W_TICKS` is 72 ticks since this change, from the 43 to 44 ticks that `g2w_latency` measures with the ingress buffer idle and the 58 ticks it measured when the cut-through reader starts beside the grant (0244c54, with 48). The slot loss is measured over a random sweep, not derived, so the bound rests on that measurement. Raising the figure made the fabric's end term of a short scheduled frame negative, which the fabric unit test caught (commitment horizon case) and which is fixed with a signed term.

Weaknesses found and not yet fixed:

- Host frame path: the top-level scenario `ptp_host` passes every timestamp check on this RTL but fails on a read of the fabric's start counter of the host lane (0x018401), which the register map does not give (`doc/units/host_frames.rst`, Results). Only one host frame is in flight, so a frame whose SFD is lost to a `rst_tx` holds the next one back for the 4,096-cycle wait. The egress stamp depends on a fixed count of `clk_tx` registers from `tx_mac` to `host_frames`, which a `switch_core` simulation assertion checks only in runs that send host frames. The host receive buffer keeps no frame that ends with `err`, so the host cannot see a damaged trapped frame. `host_frames` adds 1,757 LUT4 against an estimate of 1,200, and its out-of-context figures come from one seed. The time unit gains an output (`ptp_ns_tx`) for the stamp, which the whole `time_unit` out-of-context run did not see again.

- Yosys merges flip-flops with equal inputs across units unless the register's process carries `(* keep *)`. The lane-ready input registers of the eight buffers were merged into one set that reached every buffer across the die (the worst routed `clk_core` path of c429fdc), and are kept since bb809a4. Other broadcast signals were checked by counting the ports that each flip-flop reaches in the synthesized netlist of c429fdc, but no netlist check in CI guards them. The crossbar's side stages share no select bit since 43de155 (row 33), which `scripts/xbar_netlist.py` checks on the synthesized netlist when run by hand, like `scripts/regbus_netlist.py`.
- nextpnr 0.11.1 gives no hold slack for the ECP5. It lists violations only, in its log, and only when routing is timing-driven, so `make pnr` reports listed violations per clock and seed, or none. The release will take hold as met when every routing run of `make release` finishes without `--timing-allow-fail` and lists no violation. In this version the clock-to-clock delay between related clocks has the wrong sign.
- No routed delay of the clock crossings was read on the routed design of c429fdc.
- The register tree reads `m_addr` in the cycle of `m_req` and the one before, and a simulation assertion holds the master to it. An address that moves between `m_req` and `m_ack` is seen by neither the tree nor its test. A slave that acknowledges after the master has timed out is passed on when it is the target of the next request.
- A fabric counter read needs the QSPI retry in 17 of its 27 flush turns (16 before the register tree), and a stream table read in a burst takes exactly the 12 cycles that the read window allows (`doc/units/host_if.rst`).
- The lane-ready loop is exactly the 12 cycles that the specification allows, and the lane FIFO holds at most 29 of its 32 words. A simulation assertion in `tx_lane` stops a run on a word that finds it full since 90881bc (row 40), and no directed test back-pressures a lane under a long cut-through frame. The gate snapshot is 39 of the 40 ticks old that the specification allows at the arbiters.
- A refused higher-class head is tested again only at the fabric's next 64-cycle sweep restart, plus 7 cycles for each refused head ahead of it, so a lower class can start while a higher-class head has fitted for up to about 71 cycles. A head that fits is reached within 192 cycles behind up to nine failing heads, and never in some phases behind ten or more. These figures are worked by hand (`doc/units/fabric.rst`, Limits).
- The specification bounds the time within which gates follow a step or SET (349 ticks after a SET or a step of 2^22 ns or more, 276 + n ticks after a smaller step of n cycle times). The step case of `tests/unit/time_unit` checks every port from that bound, but not the gates while an engine seeks, and the SET case keeps its gate checks off, so the bound after a SET is run by no test. The division with a negative distance is run by no test either.
- The official time trails the cycle timer by 16 ticks since 4a27aa0 (12 before), so a rate, step or set reaches it 4 ticks later. A `TIME_CAPTURE` right after a rate write can include up to 16 ticks at the old rate. After a `clk_tx` reset the core keeps its old swap-pending flag for 18 to 25 ticks, so a table write in that time is dropped and flagged when a swap was pending.
- `xrst_tx` reaches each engine site in one tick from its synchronizer. A late release is harmless since 0c3c876 (row 32), but the path crosses the die.
- The scheduled reserve of the ingress buffer is checked only at admission. An admitted store-and-forward frame can leave 29 free cells of the 52 reserved, exactly what conforming scheduled traffic needs at a `CT_DELAY` of 212 to 268 ticks, and the bound relies on a release time that no test measures (`doc/budgets.rst`).
- A multicast head whose lanes are busy or closed holds its multicast queue for 76 cycles before its copies go to the lane queues, and each of those copies is then a read of its own. The fabric holds every multicast head of an ingress port for 8 cycles after a multicast start of that port, whatever its class. A multicast head can leave a lane's slot through a start on other lanes, and the lane's refusal count flag for the slot then stays set, so the next head of that slot may go uncounted in fabric register 0x02. A split copy dropped at the cap and a frame refused at the cap in the same cycle count once in buffer register 0x11. None of these has a directed test.
- 802.1CB: a held copy keeps its own release tick and is dropped as late when released less than `CB_HOLD_LEAD` (96 ticks) before it; the 96 ticks are a budget, not a measurement, and row 38 leaves 57 ns of it for a read slot. The early bypass select of `frer_eliminate` is argued equivalent to the model's pipeline, not model-checked, and the depth of the lookup queue behind a held copy is not bounded.
- A multicast store-and-forward frame is dropped when any one of its queues is at its cap.
- 802.1CB: a held copy keeps its own release tick and is dropped as late when released less than `CB_HOLD_LEAD` (96 ticks) before it; the 96 ticks are a budget, not a measurement, and the built chain leaves about 69 ns of it (`doc/budgets.rst`). A scheduled copy of role 2 can reach the head of its ring up to 51 ns later, and one of role 1 send its header up to 38 ns later, than another frame, against a latency margin of about 54 ns; both are derived, not measured. The request queue of `frer_unit` holds 16 frames behind a held copy where 20 can arrive in the worst case (a simulation assertion stops a run that overflows it). `scripts/regbus_netlist.py` expects eleven groups since the 802.1CB group was added and was not run on a synthesized netlist. `tx_port` misses `clk_tx` out of context on seed 2 at b474160 (164.50 MHz against 166.7; seed 1 173.13 MHz). The early bypass select of `frer_eliminate` is argued equivalent to the model's pipeline, not model-checked, and the depth of the lookup queue behind a held copy is not bounded.
- The time unit's per-engine look-ahead views and their registers toward the converter have no reset and are unknown for up to three ticks after reset in a four-state simulation. The read data registers of the ingress buffer and the verdict register of the classifier have no reset either; each is sampled only with its valid or acknowledge.
- The timestamp tick count is rebuilt from 11 bits on the core side, which holds while a record is read within 2,048 ticks (about 390 at most).
- The ingress buffer's header-word write relies on the spacing of classification results, which is asserted in simulation only. The receive and transmit pre-counter widths rely on spacing between events that is argued in the unit notes and not checked.
- The checker accepts either fate for a scheduled frame whose start decision falls inside the band in which an earlier dropped frame's last word may reach the transmit FIFO, about 115 ticks wide. In `rx_clock_stop` frame 110 falls in such a band, so that scenario no longer checks the 5-tick margin it had at 46f70ed. The reference model does not time the discard of a frame excused by a disturbance, the late end of a frame whose receive clock stopped, or a discard after an underrun.
- Counters are read only after traffic has drained, so no top-level case reads a counter with events still in a pre-counter, and guard-band refusals have only a loose upper bound. The 100 ms PPS pulse end is checked only at 255 ns a tick.
- The classifier's rate, release and deadline adders are CCU2C cells with hand-set truth tables in synthesis and plain expressions in every other simulation. `tests/carry` runs the classifier's unit testbench against the Yosys cell models, and no gate-level simulation of the whole switch exists. Synthesis reads the design with `read_slang --keep-hierarchy`, which Yosys marks experimental.
- A placement written by nextpnr and read back for routing needs every logic cell bound again (`flow/nextpnr_rebind.py`), or the routing run stops on an arc into a LUT input.
- The unit tests stop a hung simulation after 300 s. On a machine with a load average near 50 the time unit's runs took about 100 s.
