# Local time at the ports, out of context

The first routed result (`runs/2026-12-23-first-routed-result.md`) put the worst `clk_tx` paths on `ticks_tx`, from the time base at the top of the die into the `remaining` carry chain of a transmit MAC at a port's edge, with about 10 ns of wire in one tick. The gate engines followed the cycle timer's phase broadcast directly in the same way, and their views met in one OR in front of the converter. Out of context at e910c08 the time unit reached 142.41 MHz on `clk_tx` against 166.7 MHz, with an engine's issue decision and the time base's division among the worst paths.

## Fix

Each transmit port now rebuilds the tick count from a two-register broadcast plus 3, and registers `gate_tx` twice. Each engine sits in `engine_site` with its table, a two-register copy of the timer state and two registers on its view. The copies and their delays are derived in `doc/units/time.rst` (Local time at the ports) and `doc/units/tx_port.rst` (Local time). The gate at the MAC must still run 10 ticks ahead for the start decision, so the four registers between the timer and the MAC went into the official lag, which grew from 12 to 16 ticks. The snapshot's age bound stays at 37 ticks.

## Out of context

All runs use the make target's nextpnr command (`--placer static`, one thread, grade 8) on the netlist of the named RTL, other seeds with `--seed` on the same netlist.

| Unit | RTL | Cost | FF | `clk_tx` | `clk_core` |
|---|---|---|---|---|---|
| `time_unit`, seed 1 | e910c08 | 12,748 | | 142.41 MHz | 121.94 MHz |
| `time_unit`, seed 1 | 4a27aa0 | 11,523 | 12,670 | 159.08 MHz | 136.37 MHz |
| `time_unit`, seed 2 | e910c08 | 12,748 | | 151.93 MHz | 120.70 MHz |
| `time_unit`, seed 2 | 4a27aa0 | 11,523 | 12,670 | 154.23 MHz | 133.19 MHz |
| `engine_site`, seeds 1 to 4 | 4a27aa0 | 748 | 696 | 189.04, 195.69, 176.24, 189.18 MHz | no register paths |
| `tx_port`, seed 1 | 4a27aa0 | 960 | 553 | 177.97 MHz | 113.61 MHz |

```
Warning: Max frequency for clock   'clk_tx': 159.08 MHz (FAIL at 166.72 MHz)
Info: Max frequency for clock 'clk_core': 136.37 MHz (PASS at 104.21 MHz)
```

The worst `clk_tx` path of the whole unit now runs inside the cycle timer (1.48 ns logic, 4.81 ns routing), from `phase_acc[7]` through the near-start decode into `fit_next`. No engine path is among the reported ones. `engine_site` on seeds 5 to 8 gave 190.88 to 197.01 MHz.

A registered `fetch_index == 255` for the issue flags was tried on top and made `engine_site` slower on seven of eight seeds (168.98 to 187.76 MHz, mean 179.3 against 191.0 MHz, each run to the end of routing). It was not kept.

## Checks

- `tests/unit/time_unit`: 18 of 19, the known step case with 2,258 errors (2,270 at b2c2493 in the same run). The rate case now waits 32 ticks after its rate writes, because a rate change reaches the official time 16 ticks after it lands.
- `tests/unit/tx_port`: 17 of 17, with a new case for an `arst` in mid-run.
- Top-level short list: 5 of 5.
- Top-level full list (`tests/cases/full.list`, built at 3ef7606 whose RTL is that of 4a27aa0, the scenarios split over four `run_list.sh` runs of one binary): 19 of 19. Every scenario sent, dropped and cut the same frames as a full run of b2c2493 made beside it, and `window_edges` and `guard_band` checked the same band cases (21 and 14, none admitted either way).

| Scenario | b2c2493 | 3ef7606 |
|---|---|---|
| `sched_phase` latency | 994 to 1,002 ns, 8 ns | 995 to 1,002 ns, 7 ns |
| `launcher_mix` latency | 995 to 1,002 ns, 7 ns | 995 to 1,002 ns, 7 ns |
| `window_edges` | 33 sent, 15 dropped | 33 sent, 15 dropped |
| `guard_band` | 71 sent, 4 refusals checked | 71 sent, 4 refusals checked |
| `time_step` | 214 sent, 2 dropped | 214 sent, 2 dropped |
| `line_rate` | 16,000 of 16,000 | 16,000 of 16,000 |

The testbench relates PTP time to ticks only through `TIME_CAPTURE`, so with the longer official lag it places each frame 4 ticks later in simulated time, and the frames meet the drifting receive clocks at other phases. The lowest `sched_phase` latency moves by 1 ns with that.
- Planted faults on the tick copy: F021 and F024 caught by `unit-tx_port` through the copy's assertion, F022 and F023 equivalent in simulation. A one-off mutation that took the engine's copy of the timer data from its first stage made the unit test stop on the `gate_engine` assertion at 108 ns.

## Not run

No whole-chip placement and routing was run on this RTL, so the placement of the new pipeline registers between the time base and the ports has not been seen. `time_unit` was run on seeds 1 and 2 only. On seed 2 its worst `clk_tx` path is in the time base as well, in the cycle timer's step logic (`landed_less`). The design review that an architecture change needs has not been held.
