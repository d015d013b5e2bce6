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

Figures name the commit they come from. The whole switch fits the device, places and routes on grade 8 (960803b, three seeds), and every clock and the four largest reset trees run on global networks. The receive and QSPI clocks meet their targets, but `clk_core` reaches about 41 to 44 MHz of 78.125 and `clk_tx` about 69 to 72 MHz of 125, so the design is not closed.

| Item | Target | Result | Commit |
|---|---|---|---|
| Scheduled latency, pin to pin | at most 2 us | 994 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length) | 1da4026 |
| Latency variation | at most 100 ns | 8 ns (`sched_phase`), 7 ns (`launcher_mix`) | 1da4026 |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | 1da4026 |
| Top-level scenarios, full length | all pass | 19 of 19, with `discard_sweep` across the transmit discard limit (`runs/2026-12-23-register-tree.md`) | b6e1d8b |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | b6e1d8b |
| Unit tests | all pass | 236 checks of `make test` pass, one known miss (time_unit, listed in `tests/known_failures.txt`) | b6e1d8b |
| Scheduled latency, pin to pin | at most 2 us | 994 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length), the same at 1da4026 and a510374 | a510374 |
| Latency variation | at most 100 ns | 8 ns (`sched_phase`), 7 ns (`launcher_mix`) | a510374 |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | a510374 |
| Top-level scenarios, full length | all pass | 19 of 19, with `discard_sweep` across the transmit discard limit | a510374 |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | a510374 |
| Unit tests | all pass | 236 checks of `make test` pass, one known miss (time_unit, listed in `tests/known_failures.txt`); in the same run the time unit's PPS testbench timed out on a loaded machine, and it passed when run alone | a510374 |
| Top-level scenarios, full length | all pass | 19 of 19 on the RTL of ab09cb8; `time_step`, `holdover` and `table_swap` again on 7957ed0 | ab09cb8, 7957ed0 |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | 7957ed0 |
| Unit tests | all pass | 237 checks of `make test` pass, one known miss (time_unit, listed in `tests/known_failures.txt`). Under load the fabric build and the PPS case ran past their time limits in the `make test` run and passed when run again alone | 7957ed0 |
| Top-level scenarios, full length | all pass | 19 of 19, with `discard_sweep` across the transmit discard limit | 296750c (RTL of 960803b) |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | 09c2cc1 |
| Unit tests | all pass | 278 checks of `make test` pass, three known misses (time_unit, frer_eliminate, frer_replicate, listed in `tests/known_failures.txt`) | f35f5dd |
| Unit tests | all pass | 320 checks of `make test` pass, one known miss (time_unit, listed in `tests/known_failures.txt`). Both 802.1CB units pass every case (34 and 10) | 455a286 |
| 802.1CB units out of context | 104.2 MHz | `frer_eliminate` 109.05 and 113.26 MHz, `frer_replicate` 108.41 and 110.23 MHz on seeds 1 and 2 (`doc/units/frer.rst`, Results) | 0e500b5 |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203; all 7 broken variants fail | 7f76b45 |
| Logic on the device | fits | 76% of the logic cells (`TRELLIS_COMB 63435/83640`), 53% of the flip-flops, 195 of 208 block RAMs | 960803b |
| Logic after synthesis | about 53,300 LUTs | 55,171 LUT4 positions (4,433 CCU2C counted twice), 1,041 LUT RAMs, 44,908 flip-flops, against 54,851 and 44,282 with the single register decoder (960803b) | b6e1d8b |
| Global networks | every clock on one | all 16 networks used: 8 receive clocks, `clk_tx`, `clk_tx90`, `clk_core`, `qspi_sck` and 4 reset trees, each on its own network in every run (`runs/2026-12-22-global-networks-and-congestion.md`) | d391730 |
| Place and route, grade 8 | every clock met | routed with no overuse on seeds 1 to 3 after 287 to 313 router2 iterations, routing and placement without timing, `--timing-allow-fail`. `clk_core` 44.18, 42.43, 40.90 MHz against 78.125; `clk_tx` 71.62, 68.66, 70.30 MHz against 125; receive clocks 129.12 to 175.25 MHz against 125; `qspi_sck` 91.99 to 97.62 MHz against 50; seed 4 not run; the configuration of seed 1 packs (`runs/2026-12-23-first-routed-result.md`). On the RTL of 86eb766 the same flow did not converge (`runs/2026-12-23-congestion-growth-and-row-order.md`) | 960803b (flow of 4335497) |
| Out of context, a third above each clock | met | time_unit misses on clk_tx (142.41 MHz against 166.7 on seed 1, 150.24 to 153.66 on seeds 2 to 4, e910c08); fabric 131.51 MHz (seed 1, 3470947), classifier 125.0 and 121.7 MHz (seeds 1 and 2, f2b9e51), ingress buffer 119.10, 109.27 and 111.63 MHz (seeds 1 to 3, f0e22be), each on its branch before the merge; register_tree 296.91 MHz (seed 1, b6e1d8b); the rest met at 045b8fb (`runs/2026-12-21-area-rework-and-routing.md` and the unit notes) | e910c08, 3470947, f2b9e51, f0e22be, b6e1d8b, 045b8fb |
| Scheduled latency, pin to pin | at most 2 us | 995 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length; 994 to 1,002 ns at b2c2493 in a run beside it. The testbench places frames by the captured PTP time, which now reaches a given value 4 ticks later, so the frames meet the drifting receive clocks at other phases) | 3ef7606 (RTL of 4a27aa0) |
| Latency variation | at most 100 ns | 7 ns (`sched_phase`, 8 ns at b2c2493), 7 ns (`launcher_mix`) | 3ef7606 (RTL of 4a27aa0) |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | 3ef7606 (RTL of 4a27aa0) |
| Top-level scenarios, full length | all pass | 19 of 19, with `discard_sweep` across the transmit discard limit; every scenario sends, drops and cuts the same frames as at b2c2493, and `window_edges` and `guard_band` report the same band cases (21 and 14) | 3ef7606 (RTL of 4a27aa0) |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | 3ef7606 (RTL of 4a27aa0) |
| Unit tests | all pass | 218 checks of `make test` pass, one known miss (time_unit, listed in `tests/known_failures.txt`); on a loaded machine the fabric build and the time unit's PPS run hit their time-outs and failed, and both pass when run alone (fabric 18 of 18, time unit 18 of 19 with the known miss) | 3ef7606 (RTL of 4a27aa0) |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203; all 7 broken variants fail | 7f76b45 |
| Logic on the device | fits | 76% of the logic cells (`TRELLIS_COMB 63435/83640`), 53% of the flip-flops, 195 of 208 block RAMs | 960803b |
| Logic after synthesis | about 53,300 LUTs | 55,287 LUT4 positions (4,628 CCU2C counted twice), 1,041 LUT RAMs, 47,777 flip-flops; 54,851, 4,437 and 44,282 at 960803b, before the local copies at the ports | 4a27aa0 |
| Global networks | every clock on one | all 16 networks used: 8 receive clocks, `clk_tx`, `clk_tx90`, `clk_core`, `qspi_sck` and 4 reset trees, each on its own network in every run (`runs/2026-12-22-global-networks-and-congestion.md`) | d391730 |
| Place and route, grade 8 | every clock met | routed with no overuse on seeds 1 to 3 after 287 to 313 router2 iterations, routing and placement without timing, `--timing-allow-fail`. `clk_core` 44.18, 42.43, 40.90 MHz against 78.125; `clk_tx` 71.62, 68.66, 70.30 MHz against 125; receive clocks 129.12 to 175.25 MHz against 125; `qspi_sck` 91.99 to 97.62 MHz against 50; seed 4 not run; the configuration of seed 1 packs (`runs/2026-12-23-first-routed-result.md`). On the RTL of 86eb766 the same flow did not converge (`runs/2026-12-23-congestion-growth-and-row-order.md`) | 960803b (flow of 4335497) |
| Out of context, a third above each clock | met | one port's gate engine alone (`engine_site`) meets clk_tx at 189.04, 195.69, 176.24 and 189.18 MHz on seeds 1 to 4 (4a27aa0); time_unit misses on clk_tx (159.08 and 154.23 MHz against 166.7 on seeds 1 and 2 at 4a27aa0, worst paths in the cycle timer; 142.41 and 151.93 MHz at e910c08); fabric 131.51 MHz (seed 1, 3470947), classifier 125.0 and 121.7 MHz (seeds 1 and 2, f2b9e51), ingress buffer 119.10, 109.27 and 111.63 MHz (seeds 1 to 3, f0e22be), each on its branch before the merge; the rest met at 045b8fb (`runs/2026-12-21-area-rework-and-routing.md` and the unit notes) | 4a27aa0, e910c08, 3470947, f2b9e51, f0e22be, 045b8fb |
| Out of context, a third above each clock | met | time_base alone 168.83 to 175.04 MHz on clk_tx and 147.62 to 154.61 MHz on clk_core (seeds 1 to 4, ab09cb8, `runs/2026-12-23-time-base-alone.md`); time_unit misses on clk_tx (142.41 MHz against 166.7 on seed 1, 150.24 to 153.66 on seeds 2 to 4, e910c08); fabric 131.51 MHz (seed 1, 3470947), classifier 125.0 and 121.7 MHz (seeds 1 and 2, f2b9e51), ingress buffer 119.10, 109.27 and 111.63 MHz (seeds 1 to 3, f0e22be), each on its branch before the merge; the rest met at 045b8fb (`runs/2026-12-21-area-rework-and-routing.md` and the unit notes) | ab09cb8, e910c08, 3470947, f2b9e51, f0e22be, 045b8fb |
| Place and route, timing-driven with regions | every clock met | all four seeds legalise with the regions since b5d54e0 (the flow of 2d6ef9f hung in the legaliser); no seed had reached routing when the record was written (`runs/2026-12-23-timing-driven-regions.md`) | b5d54e0 |
| Out of context, a third above each clock | met | time_unit misses on clk_tx (142.41 MHz against 166.7 on seed 1, 150.24 to 153.66 on seeds 2 to 4, e910c08); fabric 131.51 MHz (seed 1, 3470947), classifier 125.0 and 121.7 MHz (seeds 1 and 2, f2b9e51), ingress buffer 119.10, 109.27 and 111.63 MHz (seeds 1 to 3, f0e22be), each on its branch before the merge; the rest met at 045b8fb (`runs/2026-12-21-area-rework-and-routing.md` and the unit notes) | e910c08, 3470947, f2b9e51, f0e22be, 045b8fb |
| Pins | 127 with bank plan | 127 of 259, checked against the Trellis database by `make check-pinout` | 045b8fb |
| `make ci` | about 20 minutes | 602 s for `.ci/run` on a clean clone with an empty HOME, 8 passed, 0 failed | 4a75b1e |
| Grade 7 | same pins and rates | not started | |
| Scheduled latency, pin to pin | at most 2 us | 995 to 1,002 ns over 596 frames (`sched_phase`, full length) | b9ee8fe (RTL of 7ae763c) |
| Latency variation | at most 100 ns | 7 ns (`sched_phase`), 7 ns (`launcher_mix`) | b9ee8fe (RTL of 7ae763c) |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | b9ee8fe (RTL of 7ae763c) |
| Top-level scenarios, full length | all pass | 19 of 19, run six at a time | b9ee8fe (RTL of 7ae763c) |
| Top-level scenarios in CI (short) | all pass | 5 of 5 | b9ee8fe (RTL of 7ae763c) |
| Store-and-forward multicast from one port to seven idle ports | line rate | not met: `sf_multicast` (short run, written on its own branch and run against this RTL) loses 798 of 2,100 copies, and port 0 drops 114 frames at the queue cap. The full run loses 6,006 of 11,200 copies | b9ee8fe (RTL of 7ae763c) |
| Protocol models (`make model`) | no error, broken variants fail | multicast queues 22,931 states with 3 of 3 broken variants failing, buffer cell protocol 772,277, free list 2,677, 802.1CB recovery 12,112; on a machine with a load average near 50 the 802.1CB pipeline gave no result within 300 s, so that run failed. Run again alone at a load near 13, it passed with 742,203 states in 59 s and both broken variants failed | b9ee8fe |
| Unit tests | all pass | `make test` gave 266 passed and 3 failed at a load average of about 40: the fabric testbench and the 802.1CB elimination build ran past their time limits. Run again alone, the fabric passed 20 of 20 and elimination 33 of 34, with its known miss. The known misses of time_unit and frer_replicate stayed as listed | b9ee8fe (RTL of 7ae763c) |
| Out of context, fabric, ingress buffer and transmit port | a third above each clock | seed 1: fabric 126.77 MHz, ingress buffer 115.71 MHz, transmit port 117.62 MHz on clk_core and 169.58 MHz on clk_tx, against 104.2 and 166.7 | b9ee8fe (RTL of 7ae763c) |

The scenarios of the top-level testbench, each run full length at b6e1d8b:
The scenarios of the top-level testbench, each run full length at 3ef7606, whose RTL is that of 4a27aa0:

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

## Known issues

Parts not yet built:

- 802.1CB replication and elimination. Its protocol is model-checked (`model/frer_*.m`) and its rules are in `doc/spec.rst` and `doc/units/frer.rst`. R-tag insertion and removal in the egress lane go with it.
- The host frame path (trapped gPTP frames to the host, host frames to a port, egress timestamps). The host's lane drains what reaches it.
- Per-stream policing counters, the gate-level smoke test, the four-state run of the whole chip, coverage and the full-size seed runs of `make release` (their targets say so and fail).

Misses:

- `clk_core` and `clk_tx` miss their targets on the routed design (960803b, seeds 1 to 3: 40.90 to 44.18 MHz against 78.125, 68.66 to 71.62 MHz against 125). The worst `clk_core` paths run from the register decoder's address through the classifiers' merged address decode across the die, and from the time base's request into its record RAM. The register tree of b6e1d8b replaces that decoder and has not been routed yet. The worst `clk_tx` paths carry `ticks_tx` from the time base at the top of the die to a transmit MAC's compare. Placement and routing ran without timing. The plan per clock is in `runs/2026-12-23-first-routed-result.md`. No hold analysis and no routed delay of the clock crossings exist yet.
- `clk_core` and `clk_tx` miss their targets on the routed design (960803b, seeds 1 to 3: 40.90 to 44.18 MHz against 78.125, 68.66 to 71.62 MHz against 125). The worst `clk_core` paths run from the register decoder's address through the classifiers' merged address decode across the die, and from the time base's request into its record RAM. The worst `clk_tx` paths carry `ticks_tx` from the time base at the top of the die to a transmit MAC's compare. Placement and routing ran without timing. The plan per clock is in `runs/2026-12-23-first-routed-result.md`. The flow is timing-driven and holds the units to regions since b5d54e0, and its first full run had not finished routing when its record was written (`runs/2026-12-23-timing-driven-regions.md`). No hold figure and no routed delay of the clock crossings exist yet.
- The whole switch did not route on the RTL of 86eb766 with the flow of 4335497 (549 to 883 overused wires at best, then 550 to 1,100), because every buffer's head-length bus and load strobes reached all eight arbiters stacked in one patch. It routes since 960803b selects the length in the buffers (`runs/2026-12-23-congestion-growth-and-row-order.md`).
- `time_unit` reaches 142.41 MHz on `clk_tx` out of context against 166.7 MHz at e910c08 (seed 1; 150.24 to 153.66 MHz on seeds 2 to 4). The worst paths left run from an engine's fetch register through five LUT levels into its issue decision, and from the bank bit through the select of the cycle time in force into the division remainder, both mostly routing.
- The units are above the estimates of the requirements: fabric 10,737 logic cells against 4,000 LUTs (960803b), time unit 11,242 against 8,700 (01c74f8), ingress buffer 2,146 against 1,400 per port (960803b), classifier 1,229 against 1,200 per port (f2b9e51). The whole switch synthesizes to 55,171 LUT4 positions against an estimate of 53,300 (b6e1d8b).
- The units are above the estimates of the requirements: fabric 10,737 logic cells against 4,000 LUTs (960803b), time unit 11,242 against 8,700 (01c74f8), ingress buffer 2,146 against 1,400 per port (960803b), classifier 1,229 against 1,200 per port (f2b9e51, 1,246 with the counter answer register at 9d98965). The whole switch synthesizes to 54,851 LUT4 positions against an estimate of 53,300 (960803b).
- The classifier's rate, release and deadline adders are CCU2C cells with hand-set truth tables in synthesis and plain expressions in every other simulation. `tests/carry` runs the classifier's unit testbench against the Yosys cell models to cover them, and no gate-level simulation of the whole switch exists.
- The free list's handshakes in reset and the classifier's counter read (both under weaknesses below) fail their unit tests at b2c2493 and are listed in `tests/known_failures.txt`, the counter read also in the carry-cell run.
- `clk_core` and `clk_tx` miss their targets on the routed design (960803b, seeds 1 to 3: 40.90 to 44.18 MHz against 78.125, 68.66 to 71.62 MHz against 125). The worst `clk_core` paths run from the register decoder's address through the classifiers' merged address decode across the die, and from the time base's request into its record RAM. The worst `clk_tx` paths carry `ticks_tx` from the time base at the top of the die to a transmit MAC's compare. Since 4a27aa0 each transmit port and gate engine works from its own copies of the tick count and the timer state, pipelined from the time base, but no whole-chip run has placed and routed that RTL yet. Placement and routing ran without timing. The plan per clock is in `runs/2026-12-23-first-routed-result.md`. No hold analysis and no routed delay of the clock crossings exist yet.
- The whole switch did not route on the RTL of 86eb766 with the flow of 4335497 (549 to 883 overused wires at best, then 550 to 1,100), because every buffer's head-length bus and load strobes reached all eight arbiters stacked in one patch. It routes since 960803b selects the length in the buffers (`runs/2026-12-23-congestion-growth-and-row-order.md`).
- `time_unit` reaches 159.08 and 154.23 MHz on `clk_tx` out of context against 166.7 MHz at 4a27aa0 (seeds 1 and 2; 142.41 and 151.93 MHz at e910c08). Its worst paths now run inside the cycle timer, from the phase accumulator through the near-start decode and into the step's `landed_less`. One port's engine timed alone (`engine_site`) meets on every seed run (`doc/units/time.rst`, Engines timed alone). Seeds 3 and 4 of the whole unit were not run at 4a27aa0. With the whole-cycle runs and the faster seek it reaches 161.16 and 161.47 MHz on seeds 1 and 2 (65e4006), and `engine_site` 172.62 to 184.57 MHz on seeds 1 to 4.
- The units are above the estimates of the requirements: fabric 10,737 logic cells against 4,000 LUTs (960803b), time unit 11,523 against 8,700 (4a27aa0), ingress buffer 2,146 against 1,400 per port (960803b), classifier 1,229 against 1,200 per port (f2b9e51). The whole switch synthesizes to 55,287 LUT4 positions against an estimate of 53,300 (4a27aa0).
- The transmit port costs 960 logic cells against its budget of 950 since its tick copy (4a27aa0, 925 before), because each port's copy adds its own 32-bit carry chain.
- The classifier's rate, release and deadline adders are CCU2C cells with hand-set truth tables in synthesis and plain expressions in every other simulation. `tests/carry` runs the classifier's unit testbench against the Yosys cell models to cover them, and no gate-level simulation of the whole switch exists.
- `time_unit` reaches 157.33 and 154.25 MHz on `clk_tx` out of context against 166.7 MHz at ab09cb8 (seeds 1 and 2; 142.41 MHz on seed 1 at e910c08, 155.42 MHz at b2c2493). The division no longer appears. The worst paths left run inside an engine from its data register into its issue decision, and from the time block's register request through the next value of `SCHED_CTRL` into the cycle timer's registered events, both mostly routing. The time base alone meets 166.7 MHz on four seeds.
- The units are above the estimates of the requirements: fabric 10,737 logic cells against 4,000 LUTs (960803b), time unit 11,242 against 8,700 (01c74f8), ingress buffer 2,146 against 1,400 per port (960803b), classifier 1,229 against 1,200 per port (f2b9e51). The whole switch synthesizes to 54,851 LUT4 positions against an estimate of 53,300 (960803b).
- The classifier's rate, release and deadline adders are CCU2C cells with hand-set truth tables in synthesis and plain expressions in every other simulation. `tests/carry` runs the classifier's unit testbench against the Yosys cell models to cover them, and no gate-level simulation of the whole switch exists.
- Store-and-forward multicast at line rate from one ingress port is not sustained: each copy is a separate read (`doc/design_review.rst`, row 12).
- 802.1CB elimination test `lookup_behind_a_held_copy`: `frer_eliminate` takes a port's next lookup into its request register while the port's copy is held and decides it after the release, so the result comes 26 cycles after the take in this case. The port table of `doc/units/frer.rst` bounds every result at 4 to 7 cycles after the take, and the same note says that the lookup stays in its request register, so the two rules conflict. It is listed in `tests/known_failures.txt`.
- 802.1CB replication test `frame_and_access_in_the_first_cycles_after_reset`: a frame classified in the first cycle after a core reset ends gets no number and does not advance its counter, and `cls_valid` has no handshake to hold it off. Frames one and two cycles later are numbered. It is listed in `tests/known_failures.txt`.
- Store-and-forward multicast at line rate from one ingress port is not sustained: each copy is a separate read (`doc/design_review.rst`, row 12). The top-level `sf_multicast` fails on it and is listed in `tests/known_failures.txt`. At 3d55ee5 (RTL of 7ae763c) 114 of its 300 frames are dropped at the queue cap, and 858 of 1,600 in the full run, where the model admits every frame with at most 13 cells a queue.
- Store-and-forward multicast at line rate from one ingress port is not sustained: each copy is a separate read (`doc/design_review.rst`, row 12). The fix, one read for every lane of the mask that can take the frame in the same cycle, is designed in `doc/units/fabric.rst` and `doc/units/ingress_buffer.rst` and is not built.
- The four-entry look-ahead can block a store-and-forward queue whose class is open all cycle through short entries that cannot be merged (row 24).
- 802.1CB elimination test `lookup_behind_a_held_copy`: `frer_eliminate` takes a port's next lookup into its request register while the port's copy is held and decides it after the release, so the result comes 26 cycles after the take in this case. The port table of `doc/units/frer.rst` bounds every result at 4 to 7 cycles after the take, and the same note says that the lookup stays in its request register, so the two rules conflict. It is listed in `tests/known_failures.txt`.
- 802.1CB replication test `frame_and_access_in_the_first_cycles_after_reset`: a frame classified in the first cycle after a core reset ends gets no number and does not advance its counter, and `cls_valid` has no handshake to hold it off. Frames one and two cycles later are numbered. It is listed in `tests/known_failures.txt`.
- Store-and-forward multicast at line rate from one ingress port is not sustained: each copy is a separate read (`doc/design_review.rst`, row 12).
- A class open all cycle is reported open to the end of the cycle or of the next one (row 24), but a run that spans more than four entries and closes within the cycle is still reported as ending at the fourth, and for about one cycle after a swap or `rst_tx` a class open all cycle is reported only as far as four entries reach. An engine that is still seeking when a swap takes effect closes its gates until the following cycle start.

Weaknesses found and not yet fixed:

- The time unit's step case checks `gate_tx` of every port against the old grid up to 4 + n ticks after the `STEP_GO` write is issued and against the new grid from 276 + n ticks after its acknowledge, because the testbench cannot see the tick at which the step lands. The gates held while an engine seeks are not checked, and neither is the look-ahead before the bound. The SET case still runs without gate and look-ahead checks, so no test shows the bound of 349 ticks.
- The store-and-forward multicast design (multicast queues, joined start, join limit of 1,536 ticks) has not been through a design review of its own, and its rules are in the unit notes and not yet in `doc/spec.rst`. The counterexamples of `model/buffer_multicast.m` (a per-destination fall-back when the multicast queue is full, a multicast head shown over a lane queue that holds frames, two readers on one lane) are not yet tests, because the RTL is not built. The join limit rests on the backlog bound of the transmit FIFO in `doc/units/tx_port.rst`, which no run has measured.

- The official time trails the cycle timer by 16 ticks since 4a27aa0 (12 before), so a rate, step or set reaches it 4 ticks later than before. A rate write is acknowledged as soon as it lands, and a `TIME_CAPTURE` requested right after the acknowledge can still include up to 16 ticks at the old rate (`doc/units/time.rst`, Official time).
- The pipeline registers of the tick count, the timer state, `gate_tx` and the views have no placement constraint. Placement runs without timing, so whether they spread evenly between the time base and the ports has not been seen on a routed design.
- The local copies at the ports and the official lag of 16 ticks (4a27aa0) change the architecture and have not yet been through a design review (`doc/design_review.rst`).
- The SFD capture stays with the time base, fed by the receive ports' SFD toggles through synchronizers, so it works from the time base's own count and no `clk_tx` path of it reaches a port.
- The tick copy's check in the `tx_port` unit test starts three ticks after the first `arst`, because that testbench runs its count through it. Fault F024 on the copy's reset values is caught only by the mid-run `arst` case.
- The static placer keeps to the placement regions only when it legalises, not in its global solve, so the regions of `flow/regions.tsv` added about a quarter to the wirelength at legalisation on every seed of b5d54e0. Whether the refinement wins it back, and whether the regions help timing at all, is not yet known.

- nextpnr 0.11.1 gives no hold slack for the ECP5. It checks hold after routing but lists only violations, and only in its log, so `make pnr` reports listed violations per clock and seed, or none. The release will take hold as met when every routing run finishes without `--timing-allow-fail` and lists no violation. This version applies the clock-to-clock delay of related clocks with the wrong sign, so a path captured by the later of two related clocks is never listed (`doc/flow.rst`, Hold).

- After a step, SET or a large step the cycle timer finds its place by division in about 77 ticks, during which gates and records follow the old grid.
- The ingress buffer checks the reserve only when a store-and-forward frame is admitted, so an admitted frame can leave 29 free cells of the 52 reserved. That is exactly what conforming scheduled traffic needs at a `CT_DELAY` of 212 to 268 ticks, so no cell is to spare at the 2 us limit (`doc/budgets.rst`, Scheduled reserve). The bound rests on the release engine's figure of about nine cycles, which no test measures, and does not hold through a transmit reset, a backward time step while frames wait for their release, or a `SCHED_RESERVE` below 52.
- After a SET or a step of 2^22 ns or more the cycle timer finds its place by division in about 78 ticks, during which gates and records follow the old grid. Smaller steps are placed without the divider.
- The division of the cycle timer with a negative distance (a SET to a time before the grid reference, or a `BASE` more than 2^32 ns ahead) is run by no test. The unit test covers a SET forward and back while the schedule runs, and the top-level scenarios the division at each schedule enable.
- The ingress buffer checks the reserve only when a store-and-forward frame is admitted, so one frame can take up to 24 reserved cells.
- A multicast store-and-forward frame is dropped when any one of its queues is at its cap.
- A held 802.1CB copy may be released after its own release tick and dropped as late (row 26).
- A refused higher-class head is tested again only at the fabric's next 64-cycle sweep restart, plus 7 cycles for each refused head ahead of it, so a lower class can start while a higher-class head has fitted for up to about 71 cycles (37 with the 32-cycle restart before a510374). A head that fits is proposed within 192 cycles behind up to nine heads that keep failing, and never behind ten in some phases of the restart (`tb_sweep` in `tests/unit/fabric`, a510374; `doc/units/fabric.rst`, Limits).
- Every port-to-fabric signal is registered at both ends and the crossbar has a side stage on each half of the die (977787c, 207eca0), so each crossing is one wire between two registers, but no routed result of the whole switch exists for these commits and no floorplan places the side stages (`g_side[0]`, `g_side[1]`) yet. The change costs three core cycles of the scheduled path's margin before the release (about 54 ns left), a newly picked head is tested three cycles after its pick instead of one, and the `lane_ready` loop is exactly the 12 cycles that the specification allows. The gate snapshot is at most 39 ticks old at the arbiters against 40, so a register added on the time unit's side of `gate_close` would exceed the limit.
- The time unit's per-engine look-ahead views have no reset and are unknown for one tick after reset in a four-state simulation. The timestamp tick count is rebuilt from 11 bits on the core side, which holds while a record is read within 2,048 ticks (the 64-cycle expiry bounds it near 400).
- A refused higher-class head is tested again only at the fabric's next 32-cycle sweep restart, plus 5 cycles for each refused head ahead of it (4 before 960803b), so a lower class can start while a higher-class head has fitted for up to about 37 cycles. A head that fits waits up to about 74 cycles for its start behind seven or eight heads of its class that keep failing, and is never tested behind nine. These figures come from cycle-by-cycle working of the rules (`doc/units/fabric.rst`, Limits) and no test covers them.
- Since 960803b a newly picked head is tested one cycle later, and the two paths that now cross the die for the guard band (an arbiter's pick into a buffer's length register, and that register into the arbiter's `len60_t2`) are not yet shown to meet `clk_core` on a routed design: the first routed result is limited to about 41 to 44 MHz by other paths.
- The time unit's per-engine look-ahead views and their two registers toward the converter have no reset and are unknown for up to three ticks after reset in a four-state simulation. The timestamp tick count is rebuilt from 11 bits on the core side, which holds while a record is read within 2,048 ticks (the 64-cycle expiry bounds it near 400).
- The ingress buffer's header-word write relies on the spacing of classification results, which is asserted in simulation only. The receive and transmit pre-counter widths rely on spacing between events that is argued in the unit notes and not checked.
- Yosys merges flip-flops with equal inputs even under `(* keep *)`, so some register copies meant to cut fanout (the time unit's table-address copy, and possibly its older step copies) are one register in the netlist. Copies that must stay apart are built so that their inputs differ (the time unit's inverted accumulator copies, the fabric's reader copies, the register tree's group registers, each loaded only when its group is addressed).
- The free list accepts a release (`rfree_ready`) and grants a link read (`lrd_grant`) while it is in reset, found by reading the RTL. Its users in the ingress buffer share its reset, so no transfer is lost, but the rule that no port accepts a transfer in reset is not kept inside the unit. Its own assertion lets the allocation register stay empty for two cycles after a take, where the unit note says one; `tests/unit/buffer_freelist` checks the one cycle.
- Yosys merges flip-flops with equal inputs even under `(* keep *)`, so some register copies meant to cut fanout (the time unit's table-address copy, and possibly its older step copies) are one register in the netlist. Copies that must stay apart are built so that their inputs differ (the time unit's inverted accumulator copies, the fabric's reader copies).
- The free list refuses a release and a link read in reset since 73c92f3, but no unit test yet drives either during its reset or checks the first cycle after it. Its `take`, `used` and `wfree_valid` inputs have no handshake and are ignored in reset, which relies on the buffer driving them from registers on the same reset.
- The read data registers of the ingress buffer and the verdict register of the classifier have no reset, so they are unknown until their first load in a four-state run. Both are sampled only with their valid or acknowledge.
- The checker accepts either fate for a scheduled frame whose start decision falls inside the band in which an earlier dropped frame's last word may reach the transmit FIFO, about 115 ticks wide, because that arrival cannot be seen at the pins. In `rx_clock_stop` frame 110 falls in such a band, so that scenario alone no longer checks the 5-tick margin it had at 46f70ed. `discard_sweep` checks the limit with the arrival known (`doc/units/tx_port.rst`, Discarding a dropped frame).
- The reference model does not time the discard of a frame excused by a disturbance, the late end of a frame whose receive clock stopped, or a discard after an underrun.
- The 3-bit frame-end count of the transmit FIFO is guarded only by a simulation assertion (7fb12e2). The `TF_DEADLINE` word is checked by a simulation assertion on the first preamble tick, where it is used, since the head is still empty in `M_DEADLINE` (`doc/units/tx_port.rst`).
- A classifier counter read answers from the RAM word as it stands, without the events still in the counter's pre-counter, so it can leave out the events of the last 25 cycles (`doc/units/classifier.rst`, found by reading the RTL). That is looser than the rule of `doc/interface.rst` (Register map) that a read returns the count before or after the increment of an event in the same cycle.
- The register bus is a tree since b6e1d8b (`register_tree`, `doc/spec.rst`, Register tree). Each slave group registers its own request and its reply, and the root registers the reply again, so an access takes one cycle more than behind the single decoder and the classifiers' address decoders are no longer shared (`scripts/regbus_netlist.py`). The tree has not been routed in the whole switch, so its effect on `clk_core` is not measured. In a placement without timing (seed 1) the register bus no longer leads the `clk_core` estimate, and the tree's worst path is a group's load enable, decoded from `m_addr` in six LUTs (24.01 ns estimated, against 34.55 ns for the worst path of the single decoder, `runs/2026-12-23-register-tree.md`). It has no unit testbench yet, and it has not been through a design review of its own. A fabric counter read now needs the QSPI retry in 17 of its 27 flush turns (16 before), and a stream table read in a burst takes exactly the 12 cycles that the read window allows (`doc/units/host_if.rst`, Read turnaround budget).
- A slave that acknowledges after the master has timed out is passed on when it is the target of the next request, or when its acknowledge falls in the cycle of the next request, and can then be taken for that request's acknowledge.
- The PPS case of `tests/unit/time_unit` needs about 50 s of processor time and is stopped at 55 s. On a machine with a load average of about 45 it timed out in two `make test` runs at b6e1d8b with four groups at a time, and passed alone and with `TEST_JOBS=2`.
- A classifier counter read returns the count of its request cycle since 9d98965 and is acknowledged two cycles after the request. A simulation check compares every answer with a shadow count, but the unit testbench reads the counters only while no frame arrives, so no committed test reads a counter with events still in its pre-counter.
- The register bus is a single-cycle star: the decoder in `switch_core` drives every slave's request and gathers every reply in one `clk_core` cycle each way, across the chip. After the reply chain was replaced by an AND-OR (86eb766) these are among the slowest paths of the placement estimates. Synthesis merges the eight classifiers' identical address decoders into shared cells, which puts a cross-chip net on each classifier's counter read. Per-group request copies made the estimate worse and were reverted (8a74b4b). A register stage per slave group each way adds two cycles to every access and must be checked against the read turnaround budget (`doc/units/host_if.rst`).
- A placement written by nextpnr and read back for routing needs every logic cell bound again (`flow/nextpnr_rebind.py`), or the routing run stops on an arc into a LUT input. The state that the read-back leaves was not traced in nextpnr's source.
- Synthesis reads the design with `read_slang --keep-hierarchy`, which Yosys marks experimental. The netlist has the same cell counts as the flat read, but no gate-level simulation of it has been run.
