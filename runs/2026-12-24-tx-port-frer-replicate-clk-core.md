# tx_port and frer_replicate out of context on clk_core

## Cause

Both units missed 104.2 MHz on `clk_core` on seed 1 at 243a913, with the flow of `make synth-ooc` (nextpnr-ecp5, grade 8, `--placer static`, one seed per build folder). The other seeds met by a few MHz.

In `tx_port` the worst path of every seed started at the lane converter's `step`. While the converter looked at `XK_HDR1` it read the input FIFO at the word behind the head, so `step` chose the read address of the DPR16X4. The path then ran through the RAM read, the bank choice, the decode of `XK_HDR1` and the choice of the written word into `tf_word`, 11 LUT4 levels of which three quarters were routing. Seed 3 ended in `in_count` through the pop instead:

```
Info:   clk-to-q  0.40  0.40 Source u_lane.step_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.90 Source u_lane.head_addr_LUT4_Z_3.F
Info:    routing  0.94  2.84 Net u_lane.head_addr[3] (69,53) -> (68,52)
Info:      logic  0.18  3.02 Source u_lane.in_mem.0.33$DPRAM_COMB3.F
Info:      setup  0.00  9.70 Source u_lane.tf_word_TRELLIS_FF_Q_27.DI
Info: 2.38 ns logic, 7.33 ns routing
Warning: Max frequency for clock 'clk_core': 103.06 MHz (FAIL at 104.21 MHz)
```

In `frer_replicate` the worst path of every seed ran from the turn and the waiting requests through the round robin, the choice of the granted port's stream and the choice against the host's address into the address pins of the block RAM, 9 to 10 LUT4 levels:

```
Info:      setup  0.17  9.81 Source mem.0.0.ADB7
Info: 2.37 ns logic, 7.44 ns routing
Warning: Max frequency for clock 'clk_core': 101.99 MHz (FAIL at 104.21 MHz)
```

## Fix

- `tx_lane` keeps the two oldest words of its input FIFO in two output registers (`head`, `behind`). The registers fill first, straight from the input register, so every word reaches the head in the same cycle as before. The converter reads `XK_HDR1` from `behind`, and no converter path passes through the RAM.
- `frer_replicate` registers the grant and the counter address before the RAM read, and the decide stage takes the RAM word without the register that followed the RAM. A number still takes 4 to 11 cycles. The round robin is two first-bit searches on a mask of the ports after the last grant. The bypass needs only `wr` and `old1` now, and the increment moved behind the write-stage register.

Neither change moves a value at the ports. Each unit was run in lockstep beside its RTL of 243a913 in a bench that is not in the repository. The lane ran 400,000 cycles on each of three seeds, with and without `INSERT_RTAG`, with frames of every R-tag role, `err` ends, missing header and last words, `tf_room` stalls and resets, and no cycle differed in `lane_ready`, `tf_write`, `tf_word` or `frame_end`. `frer_replicate` ran 300,000 cycles on each of three seeds with host reads and writes of the same counters and core resets between bursts, and no cycle differed in `seq_valid`, `seq`, `reg_ack` or `reg_rdata`. Both benches were seen to fail on planted mistakes in copies. The lane bench failed with the RAM word kept out of `behind`, with a pushed word kept out of the RAM while nothing was popped, and with `XK_HDR1` tested on `head`. The `frer_replicate` bench failed without the `wr` bypass or the `old1` bypass (both stop on the unit's shadow check) and without the turn mask.

## Results

Before is 243a913. After is the output-register form of `tx_lane` for `tx_port` and d480f47 for `frer_replicate`, measured on a tree that held both changes. Out-of-context figures are seeds 1 to 4, each in its own build folder.

| Check | Before | After |
|---|---|---|
| `tx_port`, `clk_core` | 103.06, 110.39, 106.60, 108.28 MHz | 145.56, 143.10, 148.92, 148.41 MHz |
| `tx_port`, `clk_tx` | 184.95, 177.56, 186.50, 176.74 MHz | 189.07, 189.83, 194.89, 184.67 MHz |
| `tx_port` worst `clk_core` path | `step` to `tf_word`, 9.06 to 9.70 ns | output registers or converter state through the pop to the enables of `head` and `behind`, 6.72 to 6.99 ns |
| `tx_port` LUT4, CCU2C, DPR16X4, flip-flops | 873, 75, 38, 720 (cost 1,251) | 1,013, 75, 38, 851 (cost 1,391) |
| `frer_replicate`, `clk_core` | 101.99, 109.82, 107.12, 106.35 MHz | 143.58, 144.28, 142.47, 143.06 MHz |
| `frer_replicate` worst path | grant to the RAM address, 9.11 to 9.81 ns | RAM output (4.26 ns clock-to-out) through the bypass choice to the write stage or `reg_rdata`, 6.93 to 7.02 ns |
| `frer_replicate` logic cells, flip-flops | 427, 436 | 321, 399 |
| `tests/unit/tx_port/run.sh` | 20 of 20 | 21 of 21, with a new R-tag removal case that also passes on the lane of 243a913 |
| `tests/unit/frer_replicate/run.sh` | 10 of 10 | 10 of 10 |
| `make lint` | not run | no finding |

The top-level testbench was built from that tree (both changes) and run with seed 1, four at a time, the short list as `make test` runs it and six scenarios full length:

| Run | Result |
|---|---|
| `tests/cases/run.sh` | model tests 356 of 356, testbench self-check 5 of 5, short list 24 of 25 with `mc_loaded_three` the listed miss (`scripts/test_summary.py`: 1 known miss, 0 failed) |
| `line_rate`, full | PASS, 16,000 of 16,000 frames |
| `g2w_latency`, full | PASS, grant to first preamble symbol 43 to 44 ticks idle and 36 to 58 loaded, against 72 |
| `g2w_close`, full | PASS, 9 frames admitted within 170 ticks of the close, at most 58 ticks grant to wire |
| `rtag_guard`, full | PASS, 280 stored frames on port 4 with the R-tag inserted, 20 of 20 scheduled frames on their release |
| `cb_path_loss`, full | PASS, 66 numbers delivered exactly once, 994.020 to 1,001.964 ns over 142 copies |
| `ppm_fast_sched`, full | PASS, 240 of 240 frames, 1,000.757 to 1,003.243 ns |

The grant-to-wire range and the latencies of `ppm_fast_sched` equal those of the earlier records (43 to 58 ticks, 1,000.757 to 1,003.243 ns), as a lane that is unchanged cycle for cycle should give.

After the fix the worst `clk_tx` path of seeds 1 to 3 runs from the transmit FIFO's block RAM output into its head register, and that of seed 4 into the enable of `ram_valid`.

## Not checked

- The unit testbench of `tx_port` builds port 2, so it inserts no R-tag. Insertion is covered only by the lockstep bench above and by the top-level 802.1CB scenarios. The new removal case fails on copies of the lane without the deadline shift, with the tag positions swapped, or with `XK_HDR1` read from `head`.
- The output registers cost 140 LUT4 per port, about 1,120 on the chip, and the whole chip was not synthesized or placed with them.

## What is in the tree

Only the `frer_replicate` pipeline (d480f47) and the new `tx_port` unit case are in the tree. The output registers of `tx_lane` are not, because the whole switch already needs more logic cells than the device has (`runs/2026-12-24-device-fit.md`) and they add about 1,120. The `clk_core` miss of `tx_port` on seed 1 (103.06 MHz) was closed instead by the area change of the port (`runs/2026-12-24-area-tx-port.md`, 109.23 to 114.53 MHz on seeds 1 to 4).
