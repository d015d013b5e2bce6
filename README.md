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

which lints the design, runs the unit tests and the short top-level testbench, synthesizes the whole chip, packs it onto the device with its pin constraints (`nextpnr --pack-only`), checks the pin plan and the flow settings, and plants faults from `faults/table.csv` in copies of the tree. `.ci/run` installs what it needs and runs it. Other targets:

| Target | Runs |
|---|---|
| `make pnr` | place and route on seeds 1 to 4, two at a time, with a timing summary per clock |
| `make pack` | the bitstream of the committed seed |
| `make synth-ooc` | every unit placed and routed out of context at a third above its clock |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make -C tb/top full` | the full top-level scenario set |
| `make release` | every full-size run of a release |

Every stage writes under `build/` and is redone when the content of its inputs changes.

## Status

Figures name the commit they come from. A full place and route of the whole switch has not yet succeeded, so no clock is shown met on the device.

| Item | Target | Result | Commit |
|---|---|---|---|
| Scheduled latency, pin to pin | at most 2 us | 994 to 1,002 ns over 596 frames at every phase of the window (`sched_phase`, full length) | 463d2a4 |
| Latency variation | at most 100 ns | 8 ns (`sched_phase`), 7 ns (`launcher_mix`) | 463d2a4 |
| Minimum frames on all eight ports both ways | line rate | 16,000 of 16,000 frames forwarded (`line_rate`, full length) | 463d2a4 |
| Top-level scenarios, full length | all pass | 17 of 18 pass, `guard_band` fails | 463d2a4 |
| Top-level scenarios in CI (short) | all pass | 4 of 4 | 463d2a4 |
| Unit tests | all pass | host_if 30/30, rx_port 18/18, tx_port 15/15, classifier 29/29, ingress_buffer 14/14, fabric 18/18, time_unit 18/19 | 463d2a4 |
| Protocol models (`make model`) | no error, broken variants fail | buffer cell protocol 772,277 states, free list 2,677, 802.1CB recovery 12,112, 802.1CB pipeline 742,203; all 7 broken variants fail | 7f76b45 |
| Logic on the device | fits | 121% of the logic cells (`TRELLIS_COMB 101560/83640`), 57% of the flip-flops, 168 of 208 block RAMs | 3ca5169 |
| Place and route, grade 8 | every clock met | not reached: the design does not fit (`runs/2026-12-21-first-full-pnr.md`) | 3ca5169 |
| Out of context, a third above each clock | met | see `runs/2026-12-21-unit-area-and-timing.md`: time_unit (92.9 MHz on clk_tx) and fabric (97.8 MHz) miss, rx_port misses by 0.2% | various |
| Pins | 127 with bank plan | 127 of 259, checked against the Trellis database by `make check-pinout` | 463d2a4 |
| Grade 7 | same pins and rates | not started | |

The scenarios of the top-level testbench, each run full length at 463d2a4:

| Scenario | Checks | Result |
|---|---|---|
| `qspi_first` | first QSPI transaction after power-up at 50 MHz | pass |
| `no_schedule` | store-and-forward traffic while no schedule runs | pass |
| `sched_phase` | scheduled frames at every phase of their window, latency and variation | pass |
| `line_rate` | minimum frames back to back on all ports, all to all | pass |
| `guard_band` | best-effort frames of 100 to 1,518 bytes ending at every offset around a gate close | fail |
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

## Known issues

Parts not yet built:

- 802.1CB replication and elimination. Its protocol is model-checked (`model/frer_*.m`) and its rules are in `doc/spec.rst` and `doc/units/frer.rst`. R-tag insertion and removal in the egress lane go with it.
- The host frame path (trapped gPTP frames to the host, host frames to a port, egress timestamps). The host's lane drains what reaches it.
- Per-stream policing counters, the gate-level smoke test, the four-state run of the whole chip, coverage and the full-size seed runs of `make release` (their targets say so and fail).

Misses:

- The design does not fit the LFE5U-85F: the packer counts 121% of the logic cells. The LUT-RAM cells cost about seven logic cells each in the packer (2,739 of them), and the fabric (15,942 LUT4-equivalents against an estimate of 4,000), the ingress buffers (3,499 each against 1,400) and the time unit (14,411 against 8,700) are above their estimates. No routed result exists yet.
- `time_unit` reaches 92.9 MHz on `clk_tx` out of context against 167 MHz, and would miss 125 MHz on the device. The fabric reaches 97.8 MHz against 104 MHz.
- Top-level `guard_band` (full length): four best-effort frames near the end of the run never leave port 2. The cause is not found. The fabric's own testbench also showed, about once in 3,500 starts, a lower class started while a higher-class head had fitted for 40 cycles.
- Time-unit test "step while the schedule runs keeps the cycle grid": after a step, a port with 256 entries of 64 ns needs about 200 ticks to find its entry, and the test checks its gates 130 ticks after the switch. The test also records look-ahead claims made before the step. It is listed in `tests/known_failures.txt`.
- Store-and-forward multicast at line rate from one ingress port is not sustained: each copy is a separate read (`doc/design_review.rst`, row 12).
- The four-entry look-ahead can block a store-and-forward queue whose class is open all cycle through short entries that cannot be merged (row 24).
- `make ci` takes about 40 minutes, mostly the whole-chip synthesis, against an aim of 20.

Weaknesses found and not yet fixed:

- After a step, SET or a large step the cycle timer finds its place by division in about 75 ticks, during which gates and records follow the old grid.
- The ingress buffer checks the reserve only when a store-and-forward frame is admitted, so one frame can take up to 24 reserved cells.
- A multicast store-and-forward frame is dropped when any one of its queues is at its cap.
- A held 802.1CB copy may be released after its own release tick and dropped as late (row 26).
