# Area of the fabric arbiters and fabric control

The switch needs about 8,000 logic cells fewer before it can place. In `fabric` the nine arbiters cost 5,458 logic cells at e0dde41 and the top level of the unit 2,298. We cut them to 4,554 and 2,339, 863 cells or 11.1% of the two, with no output of `fabric` changed in any cycle. The arbiters alone lose 16.6%. The fifth that was asked for is not met.

## How it was run

- Per-module figures come from Yosys on `fabric` with the commands of `flow/synth.tcl`, without `flatten` and with `-noflatten` on every `synth_ecp5` call. Logic cells are LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4, with the chains counted as CCU2C cells whose carry input comes from no other CCU2C.
- Out of context, `make BUILD=<b> SEED=1 <b>/ooc/fabric/done` and the same with `SEED=2` in a second build folder, from copies of the tree at e0dde41 and at c3f3413.
- A lockstep testbench outside the repository runs `fabric` beside the four fabric files of 94baccb under other module names and compares every output in every cycle (details below).
- `tests/unit/fabric/run.sh`, the short top-level list (`tests/cases/ci.list`) and the full-length forms (`+full=1`, seed 1) of `line_rate`, `guard_band`, `congestion`, `video_blocking`, `sf_multicast`, `mc_loaded_port`, `mc_loaded_three` and `launcher_mix`.

## Changes

- 64c649c: the arbiter chooses the class first and makes one round-robin pick over it, compares a pick with the one before by port and class (18 flip-flops more a lane, a 27-bit compare less), and tests the horizon and join limits with constants in gates, which leaves T2 one carry chain behind its adder.
- ad7e06a: the scheduled-end compare moves from the eight arbiters to the booking unit, which compares once against the backlog of the lane it visits.
- c3f3413: the top level gathers a busy lane and a lane being bound once per lane in the scheduled allocation, and gathers the start class from lanes that can start.

The class-first pick was tried at 2a08f64 and undone at e2ff72b because it put 12 LUTs on the pick path. It is back because the device does not fit, and it still meets 104.2 MHz. It is now the worst path of seed 2:

```
Info: 2.19 ns logic, 6.88 ns routing
Info: Max frequency for clock 'clk_core': 110.18 MHz (PASS at 104.21 MHz)
```

On seed 1 the worst path is in the counter store (`u_counters.pending` into the 32-bit add, 2.19 ns logic and 7.14 ns routing), which no change touched.

## Results

| Check | e0dde41 | c3f3413 |
|---|---|---|
| `fabric_arbiter`, nine lanes: logic cells (LUT4, CCU2C, chains, FF) | 5,458 (4,210, 508, 58, 3,440) | 4,554 (3,770, 324, 34, 3,567) |
| one gated lane (lane 2) | 637 (485, 62, 7, 407) | 531 (437, 39, 4, 424) |
| host lane | 236 (236, 0, 0, 126) | 201 (201, 0, 0, 117) |
| `fabric` top level | 2,298 (2,170, 52, 6, 2,917) | 2,339 (2,189, 61, 7, 2,925) |
| arbiters and top level | 7,756 | 6,893 |
| `fabric` flattened: LUT4, CCU2C, FF | 9,964, 576, 10,698 | 9,692, 401, 10,806 |
| `fabric` out of context, `TRELLIS_COMB` | 11,490 | 10,762 |
| `clk_core`, seeds 1 and 2, MHz | 131.06, 128.57 | 107.16, 110.18 |
| Lockstep, 3 seeds x 200,000 cycles | | no difference |
| `tests/unit/fabric/run.sh` | | 27 passed |
| Short list | | 25 of 25 |
| Full length, eight scenarios | | 8 of 8 |

At 64c649c the arbiters cost 4,864 and at ad7e06a 4,574, where the top level cost 2,446 with the shared compare. Seed 1 of ad7e06a reached 111.25 MHz. The short list passed 25 of 25 at both commits.

The lockstep testbench drives nine buffer models that queue frames of 0 to 2,047 bytes in three classes, some multicast and some of role 1, hide a started head for 4 to 7 cycles, return the picked length two cycles after the pick, and read the started frames onto `xin` through four stages while `lane_ready_out` allows, with `ct_done` and `sf_done` at the last word. Gates open and close per port and class with closes up to 40,000 ticks ahead and now and then a random close, core time steps back and forth now and then, `lane_ready_in` drops for up to 40 cycles, registers are read and written, and `rst_core` is asserted a few times a run. Per seed of 200,000 cycles on c3f3413: 1,100 to 1,601 store-and-forward starts, 655 to 1,354 scheduled starts, 36,189 to 46,519 changes of `sf_pick`, 239,172 to 350,776 words on `xout`, 1,067 to 1,358 refusals, about 7,000 changes of `lane_ready_out` and 3,200 register acknowledgements. Three more seeds with most frames multicast also showed no difference.

The testbench stopped these copies:

- the horizon limit one tick short (`HORIZON_ROOM - 1`): mismatches on every seed, first at cycles 4,426, 7,138 and 125,369;
- the scheduled-end compare given the backlog of the next lane: mismatches in `sf_pick` on every seed, first at cycles 631, 450 and 727;
- the pick compare without the class: the arbiter's own length assertion stops it in cycle 11.

A compare of the scheduled end with `>=` in place of `>` shows no difference, and it is equivalent: an end equal to q takes the same value as q one cycle later.

The testbench's first form built each returned length in a variable that kept its value from one cycle to the next, so the lengths piled up and the arbiters' length assertion stopped the run at cycle 11. With that mended both copies ran clean.

## Not met or not checked

- The cut is 11.1% of the arbiters and top level against a fifth. A lane's close select and 32-bit room subtraction (about 100 cells), its pick (about 165) and the choice in the top level (about 700) remain. Folding the close select into the carry chain would save 32 LUT4s a lane, but the carry cell's declaration sits in the classifier's file and may not be repeated.
- Flip-flops grow by 135 in the two, since each lane keeps its pick's port twice.
- Few multicast heads were joined in the lockstep runs (1 to 14 a seed), so the join terms of the choice were exercised lightly there. The unit test's `tb_join` covers them.
- Out-of-context margin fell from 26% to 3% on seed 1. Hold was not checked, and the whole switch was not synthesized or packed with these modules.

Full-length figures at c3f3413:

```
line_rate:       frames 16000, transmitted 16000, copies checked 16000, dropped 0
guard_band:      frames 71, transmitted 71, copies checked 71, dropped 0
congestion:      scheduled latency over 12 copies: min 994.560 ns, max 1000.325 ns
video_blocking:  scheduled latency over 160 copies: min 994.313 ns, max 1001.945 ns
sf_multicast:    frames 1600, transmitted 11200, copies checked 11200, dropped 0
mc_loaded_three: idle port 0: 480 of 480 copies left, 0 sent twice, 0 broken, 0 out of order
launcher_mix:    scheduled latency over 160 copies: min 994.053 ns, max 1001.856 ns
```
