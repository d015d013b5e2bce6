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

Figures name the commit they come from. The whole switch is built: cut-through and store-and-forward forwarding with one read for every lane of a multicast mask, 802.1CB on ports 0 and 4, the host frame path with its timestamps, PPS and MDIO. This release makes the switch smaller without a change at any unit's ports. The ingress buffer and its queues, the classifier, the fabric arbiters, the gate engines, the transmit lane, the host frame path, the register tree and the 802.1CB elimination unit were reworked, each checked cycle by cycle against its previous version, and the tree of 013016f packs into 73,841 logic cells (88.3%) against 80,880 (96.7%) at e0dde41 (`runs/2026-12-25-area-round.md`). That is still too full for the placers: the static placer's legaliser did not finish at 88.8% in an hour. The adders of the time base, the gate engines and the transmit FIFO stay on the carry logic, so the time base meets `clk_tx` out of context on four seeds again (`runs/2026-12-25-time-base-carry.md`). Store-and-forward multicast now waits for ports that fell behind together and joins them again (`lane_room`, the lane hold `sf_mc_wait`, a multicast queue of 29 frames), so `mc_backlog_all` (design review row 44) passes, at a cost of about 1,900 logic cells after packing, mostly in the eight buffers (73,841 at 013016f, 75,748 at d9ba79f, `runs/2026-12-25-multicast-join-room.md`). Since 75e0310 a multicast head of any length waits for its own join limit (`lane_room` in 32-tick steps) and holds its lanes from its load to its start, so long frames behind every port are joined again (`mc_backlog_long`, `mc_ring_burst`) and copies for ports loaded from elsewhere no longer run the buffer into its reserve (`mc_idle_reserve`), at about 2,300 logic cells after packing (`runs/2026-12-26-multicast-hold-to-start.md`). Two scenarios of the earlier review stay known misses (`mc_class_order`, and `mc_loaded_for_good` on its loaded ports). A probe of nextpnr showed that every flip-flop of a logic tile must share its clock and LSR, and Yosys turns data bits into synchronous resets on single flip-flops, each of which then takes a tile (`runs/2026-12-25-control-groups.md`). The design is not closed: the mended tree was not placed (the static legaliser did not finish at 75e0310), and on the last routed netlist (c429fdc, 77% of the logic cells) `clk_core` and `clk_tx` missed (`runs/2026-12-23-relays-and-site-registers.md`).

| Item | Target | Result | Commit |
|---|---|---|---|
| Scheduled latency, pin to pin | at most 2 us | 995 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length), the same with store-and-forward multicast (9934faf) and with 802.1CB wired in (b474160) | 231c3cd |
| Latency variation | at most 100 ns | 7 ns (`sched_phase`), 7 ns (`launcher_mix`); 7 ns over the 38 redundant commands of `cb_path_loss` (short) | 231c3cd, b474160 |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length), the same at 9934faf and b474160 | 231c3cd |
| Store-and-forward multicast from one port at line rate | line rate unless an egress is oversubscribed | met with idle egress ports (`sf_multicast`, 11,200 of 11,200 copies full length, and 400-, 1,000- and 1,518-byte streams in `mc_mid_stream`, `mc_long_stream` and `mc_max_stream`), with one to three ports of the mask loaded from other ingress ports (`mc_loaded_port`, `mc_loaded_three`), with every port of the mask behind at once (`mc_backlog_all`, `mc_backlog_mid`, `mc_backlog_long`, `mc_backlog_max` for 64- to 1,518-byte frames, and `mc_ring_burst`), with two ports' streams on the same ports (`mc_two_sources`) and with the class 0 gates of ports 1 to 7 closed together for 50 us (`mc_closed_gates`), all short and full at 75e0310. With six ports of port 0's streams loaded for good, every frame to the idle port 5 leaves and none is dropped for the reserve (`mc_idle_reserve`, 800 of 800 full), and port 7 of `mc_loaded_for_good` gets 800 of 800. Missed: `mc_loaded_for_good` ports 1 to 5 get 178 of 200 (618 of 800 full), because between two heads each loaded lane takes a frame of the load in its turn, and in `mc_class_order` 1 copy a port leaves up to 3,669 ticks after its frame against 3,400, both known misses (design review row 58). `mc_idle_reserve` fails on the reference model, which forwards the frames that the multicast queue refuses whole | 75e0310 |
| 802.1CB, path loss under the launcher mix | every command once, within 2 us and 100 ns of variation | `cb_path_loss` and the five other 802.1CB scenarios pass short and full on a merge of the wiring (b474160) with the scenarios | b474160 with 488b90a |
| Grant to wire of a store-and-forward frame | at most `G2W_TICKS` | 43 to 58 ticks measured; `G2W_TICKS` raised to 72, and `g2w_latency` and `g2w_close` pass short and full | 3175cb5 |
| Top-level scenarios | all pass | short (CI) list 33 of 36 with the RTL's simulation assertions on, and the full-length list 49 of 52 (`+full=1`, seed 1 of each row of `tests/cases/full.list`); the misses in both are `mc_class_order`, `mc_loaded_for_good` and `mc_idle_reserve` (the reference model's rows), listed in `tests/known_failures.txt` | 75e0310 |
| Unit tests (`make test`) | all pass | 418 pass, 0 fail, 3 known misses (`mc_class_order`, `mc_loaded_for_good`, `mc_idle_reserve`, in the short list) | e57d838 |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203, store-and-forward multicast 829,372 (with the join room, 1e8df37); all 12 broken variants fail | 7f76b45, 0486447, 1e8df37 |
| Logic after synthesis | about 53,300 LUTs | 67,976 LUT4 positions (3,870 CCU2C counted twice), 1,451 LUT RAMs, 62,089 flip-flops, 201 of 208 block RAMs (75e0310); 65,781 LUT4 positions and 60,897 flip-flops at 18de4bc, 64,079 and 1,403 LUT RAMs at 013016f | 75e0310, 18de4bc |
| Logic on the device | fits | fits, too full to place: 78,154 of 83,640 logic cells after packing (93.4%), and 62,089 of 83,640 flip-flops (`make pack-check` in the CI run of e57d838). 75,831 (90.7%) at 18de4bc before the mend of the multicast hold, 73,841 (88.3%) at 013016f, 80,880 (96.7%) at e0dde41. The last routed netlist (c429fdc) used 77% | e57d838, 18de4bc, 013016f, c429fdc |
| Global networks | every clock on one | 14 of 16 networks planned: 8 receive clocks, `clk_tx`, `clk_tx90`, `clk_core`, `qspi_sck` and the reset trees `rst_core` and `rst_tx`; no other reset net reaches 1,500 loads since the reset synchronizers are kept apart (`doc/flow.rst`, Global networks). Not placed with this plan | 1712876 |
| Place and route, grade 8 | every clock met, setup and hold, committed seed and one more | missed. The mended tree did not leave the static placer's legaliser: ae6cf91 (77,993 logic cells, 93.2%) on seeds 1 to 4 for 69 minutes, and 75e0310 (78,154 logic cells, 93.4%) on seeds 1 and 2 for 61 minutes, each stopped by hand (`runs/2026-12-26-multicast-hold-to-start.md`). Neither 243a913 (more logic cells than the device) nor 077c581 (96.6%) left the placer's legaliser on four seeds (`runs/2026-12-24-device-fit.md`), and a merge of the area changes at 88.8% stayed in the static legaliser for an hour on two seeds (`runs/2026-12-25-area-round.md`). Last routed result: seeds 1 and 2 of c429fdc, `clk_core` 62.04 and 58.72 MHz against 78.125, `clk_tx` 78.24 and 87.82 MHz against 125, receive clocks 132.57 to 200.64 MHz and `qspi_sck` 92.80 and 109.37 MHz. Placer estimates at 8e55677, seeds 1 to 4: `clk_core` 71.14, 78.02, 71.14, 71.45 MHz (52 to 63 before the fixes of this release), `clk_tx` 85.89 to 90.66 MHz, lowest receive clock 115.89 MHz (seed 4, `rx_clk[0]`). Its routing was at 8,341 to 9,136 overused wires at iterations 110 to 115, falling by about 10 an iteration, when this record was written | ae6cf91, 75e0310, 077c581, 243a913, c429fdc, 8e55677 |
| Hold | met | no violation listed on seeds 1 and 2 of c429fdc. nextpnr 0.11.1 lists hold violations only, and gives no slack (`doc/flow.rst`, Hold) | c429fdc |
| Out of context, a third above each clock | met | seed 1 of every unit on 013016f (`make synth-ooc`): met by `rx_port`, `tx_port` (114.89 and 180.25 MHz), `engine_site` (190.01 MHz on `clk_tx`), `time_base` (169.29), `classifier` 128.62, `host_if`, `host_frames` 125.30, `register_tree`, `frer_eliminate` 112.87 and `frer_replicate` 142.55 MHz. At 75e0310 `ingress_buffer` reaches 102.83, 104.32, 107.10, 104.45, 109.47, 104.60, 109.99 and 107.10 MHz on seeds 1 to 8 (105.46 MHz on average at 9fc124a, 106.23 here) and `fabric` 110.00, 104.98, 109.34, 110.86, 110.90, 112.17, 100.85 and 114.53 MHz (111.43 MHz on average at 9fc124a, 109.20 here). Missed: `time_unit` on `clk_tx` on seeds 1 to 4 (158.45, 165.56, 146.07, 162.00 MHz) against 166.7 MHz, `ingress_buffer` on seed 1 (102.83 MHz, and seed 2 at 9fc124a with 101.68) and `fabric` on seed 7 (100.85 MHz, in the counter flush, which the mend does not touch). `tx_port` meets `clk_tx` on seeds 1 to 4 (180.25, 182.68, 171.79, 177.65 MHz) | 013016f, 75e0310 |
| QSPI read data at the pins, 50 MHz | SCK pin to IO pin within 14 ns (host samples at the falling edge) | 12.27 ns on the pin check, of which 9.0 ns assumed for clock insertion and output buffer that nextpnr does not model; not checked on a routed chip (`make pin-timing`) | 6156349 |
| Pins | 127 with bank plan | 127 of 259, checked against the Trellis database by `make check-pinout` | 045b8fb |
| `make ci` | about 20 minutes | 889 s (14 min 49 s) for `make ci` and 891 s for `.ci/run` on a clean clone of e57d838 with an empty HOME, 9 steps passed and 0 failed (418 passed, 3 known misses); 1,094 s at 18de4bc | e57d838 |
| Grade 7 | same pins and rates | not started | |

The scenarios of the top-level testbench, all run full length at 75e0310 with the RTL's simulation assertions on (49 of 52 pass, `mc_class_order`, `mc_loaded_for_good` and `mc_idle_reserve` the known misses). The results column gives what each scenario showed when it was added:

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
| `cb_path_loss`, `cb_first_bad`, `cb_both_good`, `cb_seq_wrap`, `cb_history_reset`, `cb_rep_window` | 802.1CB: one path severed under the launcher mix, a damaged first copy, both copies good, a sequence wrap, the history reset after silence, a replicated 1,522-byte frame at its window close | pass short and full on the wiring of b474160 with the scenarios of 488b90a |
| `ptp_host` | two-step Sync and Pdelay exchanges through the host path, every timestamp against the pins | pass (short, seed 1) with the host lane's fabric counters mapped at port 8; failed on the read of 0x018401 before (95a871a with 3b84a37) |
| `rtag_guard` | role 1 frames with their R-tag stored and drained up to a class 0 close on ports 0 and 4, a scheduled frame released at the close | pass (short, seeds 1 to 4, and full); failed before the guard band counted the R-tag |
| `mc_loaded_port`, `mc_loaded_three` | store-and-forward multicast to seven ports with one, two (full) or three ports of the mask loaded from other ingress ports | pass short and full; `mc_loaded_three` lost 3 whole frames on every idle port at 243a913, before the fabric chose joined lanes first and a port left out of a start was declined for later heads |
| `short_cycle_open` | long stored frames under a class open all cycle at a 5 us cycle | pass; failed before the room of such a class was extended |
| `step_at_wrap` | steps and SETs whose take-over lands in the last ticks of a cycle | pass (short, seed 1); failed on every case before |
| `ppm_fast_sched` | scheduled minimum frames back to back from receive clocks 100 ppm fast | pass; one frame of each burst was dropped as late before |
| `priority_tag` | priority-tagged frames looked up under `DEFAULT_VID` | pass; failed before |
| `pps_in_reset` | PPS_IN held high through RESET_N and a `clk_tx` reset | pass; failed before |
| `mc_backlog_all` | the `sf_multicast` stream while every port of the mask has two 1,518-byte frames of its neighbour in flight (design review row 44) | pass since 9c6b828, every port's last copy 1,734 to 3,176 ticks after the stream's end short (3,186 full); lost 286 to 349 of 1,680 copies at the caps before |
| `mc_closed_gates` | the `sf_multicast` stream while the class 0 gates of ports 1 to 7 are closed together for 50 us (row 45) | pass |
| `mc_long_stream`, `mc_mid_stream` | 1,000-byte and 400-byte multicast streams to seven idle ports (rows 57 and 59) | pass; `mc_long_stream` lost 109 copies at 9c6b828, when a long head waited for an idle lane |
| `mc_backlog_mid`, `mc_backlog_long`, `mc_backlog_max` | `mc_backlog_all` with 200-, 1,000- and 1,518-byte frames (rows 57 and 61) | pass; `mc_backlog_mid` lost 642 copies before 9c6b828, `mc_backlog_long` 136 at 9fc124a and `mc_backlog_max` 85 there |
| `mc_max_stream` | 1,518-byte multicast stream to seven idle ports (row 60) | pass; 64 copies lost at ae6cf91 |
| `mc_two_sources` | two ports' multicast streams to the same six ports (row 62) | pass; 255 copies lost at ae6cf91 |
| `mc_ring_burst` | a multicast stream while every port of the mask takes two long frames of a ring | pass; 86 copies lost at 9fc124a |
| `mc_idle_reserve` | three streams of port 0, six of its egress ports loaded for good, one idle | every frame to the idle port, none dropped for the reserve; fails on the reference model's rows for the frames refused whole, known miss. At 9fc124a 6 of 480 frames to the idle port lost |
| `mc_class_order` | a class 1 multicast stream to ports that class 0 traffic keeps loaded (row 58) | fails: 60 of 60 frames, 1 copy a port up to 3,669 ticks late against 3,400; known miss |
| `mc_loaded_for_good` | a class 0 multicast stream to ports loaded by other ports for the whole run (row 58) | fails: 178 of 200 frames on ports 1 to 5 (618 of 800 full), every frame on port 7; known miss |

Every scenario that reads counters compares every unit's counters with the reference model's counts at its end (3,221 compared over 15 scenarios at 231c3cd).

## Known issues

Parts not yet built:

- Per-stream policing counters, the gate-level smoke test, the four-state run of the whole chip, coverage and the full-size seed runs of `make release` (their targets say so and fail).
- 802.1CB: a stored (class 0 to 2) copy that is still held or has no result at its end is discarded, and its number may stay committed because the classifier reported its end as good. A copy that the buffer drops when its ring is full is reported good as well. The reference model does not model the stored-copy rule.

Misses:

- Device fit: the tree of e57d838 needs 78,154 of the 83,640 logic cells (93.4%) and 62,089 flip-flops, still too many to place (75,831 and 60,897 at 18de4bc, before the mend of the multicast hold). The static legaliser stayed in `Strict legalising 94965 cells...` on the netlist of ae6cf91 for 69 minutes on four seeds, and on the netlist of 75e0310 (78,154 logic cells, 93.4%) on seeds 1 and 2 for 61 minutes, each stopped by hand. No script or patch of an earlier hand change to a layout exists; the hooks and scripts outside the build (`flow/nextpnr_regions.py`, `scripts/reset_groups.py`, `scripts/path_estimate.py`, `scripts/congestion_report.py`) are kept, and `scripts/reset_groups.py count` runs on the netlist of 75e0310 (523 synchronous groups, 147 of them single flip-flops). On the netlist of 013016f (88.3%) the static placer stayed in its legaliser (`Strict legalising 90390 cells...`) for 3 hours, HeAP with `--placer-heap-cell-placement-timeout 10000` stopped on a flip-flop it could not place, and the SA placer's initial placement stopped at 110,500 of 133,606 cells. nextpnr requires every flip-flop of a logic tile to share its clock and LSR, and Yosys gave 523 groups of flip-flops synchronous resets of their own, 147 of them single. Moving the resets of every group under 8 flip-flops into logic costs 168 cells and leaves none, yet neither placer finished at 91% either, and HeAP then failed on flip-flops of the largest groups (`runs/2026-12-25-control-groups.md`, `scripts/reset_groups.py`). The last netlist that routed used 77%. This round took 7,039 cells from the ingress buffers and queues (about 4,900), the fabric arbiters (730), the classifiers, gate engines, transmit lanes, host frame path and 802.1CB unit; each of those reworks fell short of 20% of its unit. Placement needs roughly another 10,000 cells against d9ba79f (the last routed netlist used 77%), and the remaining large blocks are the ingress buffers (3,219 logic cells a port out of context, as built on ports 0 and 4), the fabric (10,762) and the time unit (12,167) (`runs/2026-12-25-area-round.md`).
- Timing on grade 8: `clk_core` and `clk_tx` miss. The last routed figures are those of c429fdc above. The fixes of this release (relays for the broadcast lines between the time unit and the ports, the cycle table registered at each site, the buffers' constant flags kept apart) raised the `clk_core` estimate to 71 to 78 MHz, and the `clk_tx` estimate fell to 86 to 91 MHz. What limits them now, from `scripts/path_estimate.py` on the placement of 8e55677: the gate engine's own logic in each site and timer bits that pass a LUT before their line (`clk_tx`), the buffer's queue pick, the register tree's group hits from the master's address, and the time base's `core_bank` taken unregistered into every classifier's stream RAM address (`clk_core`). The merged tree did not fit at 243a913, and the tree of 077c581 fits only to 96.6% of the logic cells (`runs/2026-12-24-device-fit.md`).
- The placement regions of `flow/regions.tsv` hang the static placer's legaliser on the netlist of c429fdc: `Strict legalising 77661 cells...` and no progress for 18 minutes on four seeds with the side-stage rows and for 35 minutes on two seeds without them. The cause was not found, so `make pnr` runs without regions (`REGIONS := off`).
- Out of context, a third above the clocks, on 013016f: the whole `time_unit` misses `clk_tx` on seeds 1 to 4 (158.45, 165.56, 146.07, 162.00 MHz) against 166.7 MHz. Against cf42b92 (153.47, 165.04, 161.66, 159.87 MHz) that is lower on seed 3, and at e0dde41, before the gate engine's area changes, it gave 160.28, 159.16, 156.10 and 169.52 MHz. The worst path of every seed is in the cycle timer, which those changes do not touch. The time base alone meets it on seeds 1 to 4. With the short adders of `rtl/time/` mapped to gates (94baccb) the time base missed on seeds 1 and 3 (165.21, 150.63 MHz).
- Out of context `ingress_buffer` sits on its limit of 104.2 MHz, and its figures spread by placement more than by a change: two netlists of the mend that differ in one term of the wait count gave 104.48 to 107.65 and 106.52 to 110.72 MHz over seeds 1 to 4. On seeds 1 to 8, 9fc124a and 75e0310 each miss on one seed (101.68 and 102.83 MHz) with means of 105.46 and 106.23 MHz, and 75e0310 is slower on seeds 1, 3, 4 and 6. Its worst paths lie in the cut-through head and the queue loader, which the mend does not touch. The fabric is slower than at 9fc124a on six of seeds 1 to 8 (mean 109.20 against 111.43 MHz) and misses on seed 7 (100.85 MHz, in the counter flush of `fabric_counters`), after the per-port lane hold with its owner added about 837 packed logic cells. Its worst path on seed 2 runs from the hold registers through the pick, at the depth of the register that the hold replaced. The demand that the mend leave neither unit slower is therefore not met on every seed.
- A run open through more than four entries that closes within the cycle is still reported as closing at the fourth entry, and for about one cycle after a swap or `rst_tx` a class open all cycle is reported only as far as four entries (row 24). A class open in every entry of the list in force is reported open to the cycle end since bfb143d (`tests/unit/engine_runs`, which came with the change).
- The units are above the estimates of the requirements: fabric 11,079 logic cells against 4,000 LUTs and ingress buffer 3,157 against 1,400 per port with store-and-forward multicast (9934faf), time unit 11,523 against 8,700 (4a27aa0), classifier 1,293 against 1,200 per port (c3dbdb8), `host_frames` 1,757 LUT4 against 1,200 (95a871a). The whole switch synthesizes to 72,232 LUT4 positions against an estimate of 53,300 (d04788c).
- Design review rows 41 to 63 (`doc/design_review.rst`) were worked on the designs of this release and are open where they say so: among them a multicast stream of small frames to ports loaded for good, which gets one head for each long frame of the load, and a class 1 head split on lanes that fall to its limit at different times, up to 3,669 ticks late (row 58, `mc_loaded_for_good` and `mc_class_order` fail), all seven gates closed, under which every head after the first two is split at once (row 45, `mc_closed_gates` and the buffer case `mc_queue_cap` pass), a held 802.1CB copy released too late still being read out and delaying the next scheduled frame of its port (row 48), the skew bound that should be n + 35 ticks at the default `CT_DELAY` (row 51), other trapped frames crowding gPTP frames out of the host receive buffer (row 52), one host frame that never passes its guard band blocking every later host frame (row 53), and a timestamp returned under another frame's sequence number after a time step (row 54). None of the tests these rows describe is written.
- Design review row 34: `G2W_TICKS` is 72 ticks since 3175cb5, from the 43 to 44 ticks that `g2w_latency` measures with the ingress buffer idle and the 58 ticks it measured when the cut-through reader starts beside the grant (0244c54, with 48). The slot loss is measured over a random sweep, not derived, so the bound rests on that measurement.

Weaknesses found and not yet fixed:

- Host frame path: only one host frame is in flight, so a frame whose SFD is lost to a `rst_tx` holds the next one back for the 4,096-cycle wait. The egress stamp depends on a fixed count of `clk_tx` registers from `tx_mac` to `host_frames`, which a `switch_core` simulation assertion checks only in runs that send host frames. The host receive buffer keeps no frame that ends with `err`, so the host cannot see a damaged trapped frame. `host_frames` adds 1,757 LUT4 against an estimate of 1,200, and its out-of-context figures come from one seed. The time unit gains an output (`ptp_ns_tx`) for the stamp, which the whole `time_unit` out-of-context run did not see again.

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
- `flow/nextpnr_relays.py` fixes only line stages fed on their bypass input straight from a flip-flop of the other side. Timer bits that pass a LUT in the shared part of the gate engine before their line are not moved. The anchors are block RAM centres, not the placed logic.
- The scheduled reserve of the ingress buffer is checked only at admission. An admitted store-and-forward frame can leave 29 free cells of the 52 reserved, exactly what conforming scheduled traffic needs at a `CT_DELAY` of 212 to 268 ticks, and the bound relies on a release time that no test measures (`doc/budgets.rst`).
- A multicast head whose lanes are busy or closed holds its multicast queue for 76 cycles before its copies go to the lane queues, and each of those copies is then a read of its own. The fabric holds every multicast head of an ingress port for 8 cycles after a multicast start of that port, whatever its class. A multicast head can leave a lane's slot through a start on other lanes, and the lane's refusal count flag for the slot then stays set, so the next head of that slot may go uncounted in fabric register 0x02. A split copy dropped at the cap and a frame refused at the cap in the same cycle count once in buffer register 0x11. None of these has a directed test.
- A multicast store-and-forward frame is dropped whole only at the cap of its multicast or host queue, or with 29 frames behind its multicast head. A port that is shown a head and left out of its start while within its join limit is declined for the later heads of its class until it has read its split copies and is ready again. A head waits without a bound in the buffer while no lane of it is short of work and within its limit, and holds its lanes from its load to its start, so lanes that higher classes or scheduled frames keep busy, which the hold does not stop, hold the head as long. The room is in 32-tick steps, so a head waits for up to 31 ticks less backlog than its limit, and it is three to five registers old at the compare, which can cost a lane one split copy when a higher class takes it just before a joined start. The owner of a held lane keeps it while any of its flags stands, including the class c - 1 flags of a non-empty class c queue, so another port's head of that lower class waits for the queue to empty. The multicast model has neither the stopped count, the hold, its owner nor the settle time.
- A scheduled frame whose start finds the wire busy waits up to 2 ticks for the gap to end (`doc/budgets.rst`). Only one tick of that wait is reached at the top level, where the capture spreads by one tick; the second is run by the unit and model tests only. A stored frame behind a scheduled frame that waited can start up to 2 ticks after the fabric's booking, which the 8 ticks before a close are taken to cover; no test measures it.
- A class open all cycle is given 3,900 ticks of room while no swap can start within 32 us after the next cycle start. Nearer a swap, and for about a cycle after it, it falls back to the end of this or the next cycle, so below a cycle time of about 6.5 us a maximum frame waits for that time. The reference model still models the four-entry look-ahead.
- 802.1CB: a held copy keeps its own release tick and is dropped as late when released less than `CB_HOLD_LEAD` (96 ticks) before it; the 96 ticks are a budget, not a measurement, and the built chain leaves about 69 ns of it (`doc/budgets.rst`). A scheduled copy of role 2 can reach the head of its ring up to 51 ns later, and one of role 1 send its header up to 38 ns later, than another frame, against a latency margin of about 54 ns; both are derived, not measured. The request queue of `frer_unit` holds 16 frames behind a held copy where 20 can arrive in the worst case (a simulation assertion stops a run that overflows it). `scripts/regbus_netlist.py` expects twelve groups (802.1CB and host frames added) and passes on the synthesized netlist of d04788c, as does `scripts/xbar_netlist.py`. `tx_port` misses `clk_tx` out of context on seed 2 at b474160 (164.50 MHz against 166.7; seed 1 173.13 MHz). The early bypass select of `frer_eliminate` is argued equivalent to the model's pipeline, not model-checked, and the depth of the lookup queue behind a held copy is not bounded.
- The time unit's per-engine look-ahead views and their registers toward the converter have no reset and are unknown for up to three ticks after reset in a four-state simulation. The read data registers of the ingress buffer and the verdict register of the classifier have no reset either; each is sampled only with its valid or acknowledge.
- The timestamp tick count is rebuilt from 11 bits on the core side, which holds while a record is read within 2,048 ticks (about 390 at most).
- The ingress buffer's header-word write relies on the spacing of classification results, which is asserted in simulation only. The receive and transmit pre-counter widths rely on spacing between events that is argued in the unit notes and not checked.
- The checker accepts either fate for a scheduled frame whose start decision falls inside the band in which an earlier dropped frame's last word may reach the transmit FIFO, about 115 ticks wide. In `rx_clock_stop` frame 110 falls in such a band, so that scenario no longer checks the 5-tick margin it had at 46f70ed. The reference model does not time the discard of a frame excused by a disturbance, the late end of a frame whose receive clock stopped, or a discard after an underrun.
- Counters are read only after traffic has drained, so no top-level case reads a counter with events still in a pre-counter, and guard-band refusals have only a loose upper bound. The 100 ms PPS pulse end is checked only at 255 ns a tick.
- The classifier's rate, release and deadline adders are CCU2C cells with hand-set truth tables in synthesis and plain expressions in every other simulation. `tests/carry` runs the classifier's unit testbench against the Yosys cell models, and no gate-level simulation of the whole switch exists. Synthesis reads the design with `read_slang --keep-hierarchy`, which Yosys marks experimental.
- A placement written by nextpnr and read back for routing needs every logic cell bound again (`flow/nextpnr_rebind.py`), or the routing run stops on an arc into a LUT input.
- The unit tests stop a hung simulation after 300 s. On a machine with a load average near 50 the time unit's runs took about 100 s.
