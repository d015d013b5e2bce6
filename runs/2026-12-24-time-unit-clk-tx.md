# Time base and time unit on clk_tx, out of context

Out of context every unit is timed a third above its clock, 166.7 MHz for `clk_tx` and 104.2 MHz for `clk_core`. On 243a913 `time_unit` missed `clk_tx` on seeds 1 to 4 and `time_base` on seeds 1, 3 and 4. We ran `make BUILD=<b> SEED=<s> <b>/ooc/<unit>/done` for every seed and unit, four at a time, and read the critical paths in each `nextpnr.log`.

## Cause

The PTP clock was the worst path of three of the seven misses (`time_unit` seed 1, `time_base` seeds 1 and 4). Each ran from the fraction segment through the 32-bit chain of `frac_sum` (`ptp_clock.sv` line 106) and the LUT of `carry_next` into `inc_later`, whose flops the placer puts beside the cycle timer and PPS that read `ns_inc_later`. The source flop is named after its fanout by Yosys. Seed 1 of `time_unit`:

```
Info:   clk-to-q  0.40  0.40 Source u_time_base.u_clock.inc_later_TRELLIS_FF_Q_5_DI_..._CCU2C_S1_A0_TRELLIS_FF_Q.Q
Info:    routing  0.91  1.31 Net u_time_base.u_clock.inc_later_..._CCU2C_S1_A0 (57,19) -> (58,20)
Info:                               rtl/time/ptp_clock.sv:106.25-106.60
Info:      logic  0.33  2.83 Source u_time_base.u_clock.inc_later_TRELLIS_FF_Q_5_DI_LUT4_Z_D_LUT4_Z_D_CCU2C_S0$CCU2_COMB0.F
Info:    routing  1.50  4.33 Net u_time_base.u_clock.inc_later_TRELLIS_FF_Q_5_DI_LUT4_Z_D_LUT4_Z_D[1] (62,20) -> (54,33)
Info:    routing  1.55  6.06 Net u_time_base.u_clock.inc_later_TRELLIS_FF_Q_5_DI_LUT4_Z_C[1] (54,33) -> (35,37)
Info:      setup  0.00  6.36 Source u_time_base.u_clock.inc_later_TRELLIS_FF_Q.DI
Info: 2.28 ns logic, 4.08 ns routing
```

On `time_base` the same path took 6.28 ns on seed 1 and 6.24 ns on seed 4, with a last route of 2.16 and 1.86 ns. The other misses were not in the PTP clock. `time_base` seed 3 ran from the cycle timer's state through the selects of `less_next` into `landed_less` (6.04 ns). `time_unit` seed 2 ran in engine 6 into `issue_final` (6.28 ns), and seeds 3 and 4 from `phase_acc` into the register behind `fit_next` (6.29 and 6.68 ns).

With the fraction carry registered, `time_base` seed 1 missed at 155.55 MHz on a path from the phase through the three LUT levels of the near-start test (`&phase_acc[33:9] && |phase_acc[8:0]`), with two routes of 1.27 ns behind it:

```
Info:   clk-to-q  0.40  0.40 Source u_timer.phase_acc_TRELLIS_FF_Q_4.Q
Info:      logic  0.18  3.40 Source u_timer.near_start_next_LUT4_Z.F
Info:    routing  1.27  4.68 Net u_timer.near_start_next (60,45) -> (62,63)
Info:    routing  1.27  6.13 Net u_timer.due_next_LUT4_A_D[3] (62,63) -> (60,48)
Info:      setup  0.00  6.43 Source u_timer.due_next_LUT4_A_Z_TRELLIS_FF_DI.DI
Info: 1.29 ns logic, 5.13 ns routing
```

## Fix

- The fraction is summed one tick ahead (`frac_ahead`, 012b9c9), and the fraction segment and its carry are plain delays of it. `inc_later` is then one LUT from registers. The sum must use the rate of the next tick, so `time_base` passes the `INCR_FRAC` write strobe with its data. Both sums are formed and the strobe only selects behind the chains. This is a look-ahead, and every output of the clock keeps its tick.
- `near_start_next` is the sign of `phase + 511` in one 35-bit chain (5ff4f60). It equals the old test for every phase, since the sum cannot overflow.
- The phase select `ev_less_early` reads two kept terms, `pick_land` and `pick_phase`, beside the two due signs, and `due_hold` is kept as well (e055917). At 5ff4f60 ABC had formed the select from `due_next`, three LUT levels behind the signs, and that was the worst path of `time_unit` on seeds 2 and 4 (6.23 and 6.49 ns).

`tests/unit/time_unit` gained `tb_ptp_clock.sv`, which compares every output of the clock at every tick with a 96-bit model under rate writes, steps, sets and resets. The clock of 243a913 passes it, and so does the new one. Five planted faults each fail it (the write strobe ignored, the set clear without its step guard, `inc_later` from the delayed carry, the fraction carry dropped, the low-word carry dropped). The low-word carry is only reached by the SET, STEP and reset cases, because the first case never runs past 2^32 ns.

A copy of e055917 with the two signs swapped in the phase select stops the unit test at the cycle timer's assertion on `ev_less_early` (case 9 of the main run and the late sweep run).

We also registered the zero test of the high word of `SWAP` beside `near_low`, for a path of seed 3 into the set/reset input of `swap_near`. On top of e055917 it gave 159.41, 155.69, 160.23 and 163.61 MHz for `time_unit` and 171.76, 175.69, 176.34 and 173.97 MHz for `time_base`. The unit that misses did no better, and the path it aimed at had not come back, so it was not kept. Registering the `SCHED_CTRL` decode of the request word a tick before `request_valid` (the word is held from its toggle) takes the address decode out of `enable_next`. It gave 159.90, 163.56, 160.49 and 152.39 MHz for `time_unit` (seed 4 now limited by engine 7, 6.56 ns) and 172.83 to 177.37 MHz for `time_base`, so it was not kept either.

## Results

Cost is LUT4 + 2 x CCU2C + 6 x DPR16X4 from the synthesis of seed 1.

| `clk_tx`, seeds 1 to 4 (MHz) | `time_base` | `time_unit` |
|---|---|---|
| 243a913 | 159.18, 171.09, 165.48, 160.13 | 157.23, 159.16, 159.03, 149.75 |
| fraction ahead (012b9c9) | 155.55, 173.07, 173.25, 170.97 | 167.62, 159.95, 167.59, 156.08 |
| and `near_start_next` (5ff4f60) | 173.13, 167.81, 167.39, 173.85 | 162.55, 160.62, 154.18, 154.06 |
| and the kept picks (e055917) | 173.55, 169.06, 171.03, 169.98 | 163.72, 164.18, 161.47, 158.98 |

| `clk_core`, seeds 1 to 4 (MHz) | `time_base` | `time_unit` |
|---|---|---|
| 243a913 | 156.20, 152.35, 156.35, 154.20 | 160.41, 158.25, 155.91, 155.18 |
| fraction ahead (012b9c9) | 150.99, 154.85, 157.70, 163.51 | 163.53, 153.19, 158.43, 153.16 |
| and `near_start_next` (5ff4f60) | 156.62, 155.71, 145.48, 149.57 | 159.95, 153.96, 160.88, 153.05 |
| and the kept picks (e055917) | 157.73, 154.58, 150.26, 151.91 | 156.03, 157.38, 159.36, 161.52 |

| Cost | 243a913 | e055917 |
|---|---|---|
| `time_base` LUT4, CCU2C, FF | 3,230, 957, 5,319 | 3,209, 992, 5,352 |
| `time_unit` logic cells, FF | 12,459, 14,221 | 12,506, 14,254 |

The row of 012b9c9 ran on its RTL without the comment that the commit adds at the reset of `frac_ahead`. A copy of 5ff4f60 without its lint comments gave the figures of its row to the hundredth of a MHz. The row of e055917 ran on a copy identical to its RTL.

`time_base` meets both clocks on all four seeds. Its worst `clk_tx` paths at e055917 are 5.76 to 5.91 ns, in the cycle timer on seeds 1, 3 and 4 and in the PPS generator on seed 2. `time_unit` still misses `clk_tx` on every seed, by paths outside the PTP clock:

```
seed 1: timer state -> free_next, picks -> ev_less_early     6.11 ns (4.81 ns routing)
seed 2: phase_acc -> near_sum chain, fit_next -> ev_less_early 6.09 ns (3.81 ns routing)
seed 3: timer state -> free_next, picks -> ev_less_early     6.19 ns (4.72 ns routing)
seed 4: slot_addr -> ring read, chain -> count_new, engine 1  6.29 ns (4.00 ns routing)
```

No PTP clock path is the worst on any seed of either unit after the first change. The lower `time_unit` figures of 5ff4f60 on seeds 1 and 3 came from paths that do not pass through `near_sum`, so we put them down to placement.

| Check on e055917 | Result |
|---|---|
| `make lint` | clean |
| `tests/unit/time_unit/run.sh` | 30 passed, 0 failed (26 of the unit, 4 of the clock) |
| top-level short list, seed 1 | 24 passed, `mc_loaded_three` failing on its listed checks only |
| `sched_phase`, full length, seed 1 | pass, 994.000 to 1,001.988 ns over 596 copies |
| `ppm_fast_sched`, full length, seed 1 | pass, 1,000.757 to 1,003.243 ns over 240 copies |
| `ptp_host`, full length, seed 1 | pass, 2,954 copies checked |
| `time_step`, full length, seed 1 | pass |
| `step_at_wrap`, full length, seed 1 | pass, every step write started at its planned tick and no frame check failed |

The same checks passed on 5ff4f60, with the same latencies. We also built the top-level testbench on 243a913 and ran the short list and the five full-length runs there. Every one of the 30 logs is identical line for line to its run on e055917, apart from Verilator's run-time lines, `mc_loaded_three` included.

## Not run or not checked

- `time_unit` does not meet 166.7 MHz on `clk_tx` on any seed. Its remaining paths are in the cycle timer's next-state terms (`free_next`, the selects of `landed` and `landed_less`) and in the gate engines' fetch, none of which was changed.
- The whole chip was not placed and routed with this RTL, and grade 7 was not run.
- The clock's model in `tb_ptp_clock.sv` repeats the staging of steps and sets from the RTL, so it checks the arithmetic and the ticks of the outputs, not the staging itself. The top-level step scenarios exercise it.
