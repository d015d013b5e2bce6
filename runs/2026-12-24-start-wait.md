# Scheduled minimum frames from a fast receive clock dropped as late

## Cause

With every receive clock 100 ppm fast, 64-byte scheduled frames sent back to back with the 12-byte gap are 84 receive clocks, 83.99 ticks, apart at the pins. Their SFDs slide 67 ps a frame against `clk_tx`, and the frame whose SFD is the first to cross a tick edge is recorded 83 ticks after the one before it. Its release then falls one tick before that frame's gap ends on the egress wire. The transmit MAC dropped any scheduled frame whose start tick found the wire busy, so that frame was lost and counted in transmit counter 0x03, once in every burst. On the device the synchronizer's first flop can resolve a tick late, and the shortfall can reach two ticks.

The top-level scenario `ppm_fast_sched` (merged from its own branch at 2c84869) shows it on the RTL of main:

```
  3 bursts of 20 frames, 3 never left port 6, pin-to-pin latency 994.101 to 1001.966 ns
  ERROR burst 2 frame 17 never left port 6
  ERROR egress scheduled frames dropped late: register 0x016303 reads 0x00000003, expected 0x00000000 under mask 0xFFFFFFFF
RESULT ppm_fast_sched FAIL
```

## Fix

A start tick that finds the wire busy now sends the MAC to `M_HOLD`, where it starts the frame on the first tick the wire is free, at most two ticks later (`START_WAIT`). A frame still blocked after two ticks is dropped as late as before. The gate is tested on the tick the frame starts and the deadline moves with the start, so a frame that waited is treated as released that much later. The reference model (`TransmitMac::start`, `sfd_tick`, `Model::held_transmit`) and the checker follow the same rule. The budgets note derives the wait of two ticks from the capture and the latency variation again, 16 ns of capture and 16 ns of wait, 32 ns against the specification's 100 ns.

After the fix the frames behind the crossing wait one tick each, which takes back the capture error:

```
  scheduled latency over 240 copies: min 1000.757 ns, max 1003.243 ns, variation 2.486 ns
RESULT ppm_fast_sched PASS
```

## Results

Before is the RTL of cf42b92 (with the scenario branch for `ppm_fast_sched`), after is e19cba3 with the model of da9270f. Top-level runs use seed 1.

| Check | Before | After |
|---|---|---|
| `tests/unit/tx_port/run.sh` | 19 of 20, the start wait case fails | 20 of 20 |
| Reference model tests | 341 of 341, without the start wait test | 354 of 354 |
| `ppm_fast_sched`, short | FAIL, 3 of 60 frames dropped late | PASS, 60 of 60, 2.2 ns of variation |
| `ppm_fast_sched`, full | FAIL, 12 of 240 dropped late | PASS, 240 of 240, 2.5 ns of variation |
| `sched_phase`, full | PASS, 995 to 1,002 ns over 596 frames | the same |
| `window_edges`, full | PASS, 995 to 1,002 ns over 33 frames | the same |
| `launcher_mix`, full | PASS, 995 to 1,002 ns over 160 copies | the same |
| `line_rate`, full | PASS, 16,000 of 16,000 | the same |
| `tx_port` out of context, `clk_tx`, seeds 1 to 5 | 174.70, 189.25, 187.09, 184.71, 178.99 MHz | 184.95, 177.56, 186.50, 176.74, 184.81 MHz |
| `tx_port` out of context, `clk_core`, seeds 1 to 5 | 107.50, 108.44, 115.13, 104.31, 109.52 MHz | 103.06, 110.39, 106.60, 108.28, 103.81 MHz |
| LUT4 and flip-flops of `tx_port` | 836 and 717 | 873 and 720 |

The same four full-length runs on the merge with the scenario branch, whose testbench places SFDs to the picosecond, pass as well: `sched_phase` 994.000 to 1,001.988 ns over 596 frames, `window_edges` 994.589 to 1,001.723 ns over 32 frames, `launcher_mix` 994.053 to 1,001.856 ns over 160 copies, and `line_rate` 16,000 of 16,000.

The `clk_core` logic did not change. Its worst path runs from the lane converter's step into the transmit FIFO word on every seed, and seeds 1 and 5 now miss 104.2 MHz by placement. Two smaller forms of the wait were timed on the same flow and dropped because `clk_tx` fell: the wait inside `M_WAIT` with a registered deadline flag (165.07 and 168.83 MHz on seeds 1 and 3), the same with the wait kept in flags (144.34 to 158.03 MHz on seeds 1 to 3), and `M_HOLD` with the registered deadline flag (163.21 and 162.18 MHz on seeds 1 and 5).

Copies of the RTL with `START_WAIT` of 3 or 1, without the deadline shift, or with the gate tested on the first start tick each fail the unit test. A copy of the model with a wait of 1 fails three model tests.

## Not checked

- Simulation captures the SFD with one tick of spread, so no top-level run makes a frame wait two ticks. Only the unit test and the model tests cover the second tick.
- A store-and-forward frame that follows a scheduled frame that waited starts up to two ticks after the fabric's booking. The guard band's 8 ticks before a close are argued to cover it, and no test brings the two together.
- The short CI list was run with the merged tree; `ptp_host`, `priority_tag` and `pps_in_reset` are listed failures from other causes.
