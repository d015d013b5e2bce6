# Area of the gate engine's per-port part

The switch packs into 80,820 of the 83,640 logic cells and does not place, and the eight `gate_port` are 5,736 of them. We looked for cells in `gate_port`, `engine_site` and `table_ram` that can go without moving any output of `engine_site` by a tick. Four changes were found. Together they take 47 logic cells and 30 flip-flops out of a site (6.3% and 3.6%), short of the 20% aimed for.

## Where the cells are

`gate_port` was synthesized alone with `flow/synth.tcl` (TOP=gate_port) at e0dde41, and again with one function cut out at a time. The cut versions are not designs, only a measure of what each part costs.

| Cut out | logic cells | change |
|---|---|---|
| nothing (e0dde41) | 740 | |
| the whole view | 599 | -141 (93 LUT4, 8 DPR16X4) |
| the view of whole-cycle runs | 675 | -65 (LUT4 only) |
| the slot 0 compare with its finish register | 665 | -75 |
| the cut compare | 702 | -38 |
| the hold compare | 703 | -37 |
| `hold_early` | 692 | -48 |

Every 33-bit compare or sum costs 37 or 38 cells, and every one of the five is read in a tick that the outputs depend on. The three copies of the window's finishes (a register for slot 0, a ring for slot 1 and a ring for the view) each serve a read in every tick, and a DPR16X4 has one read port. `hold_early` stood out, because its 19-bit compare cost 26 LUT4 beside a chain of 9 CCU2C. The rings use 8 of the 16 words of their DPR16X4.

## Changes

- `hold_early` is written as `switch_ns >= total[18:0]`. Yosys builds `a <= b` from the difference and a zero test of all its bits, while `>=` is the carry out alone. This takes out 21 LUT4 in `gate_port` alone.
- The fetch index is incremented by gates. Synthesis keeps every adder of `rtl/time/` on the carry logic, and the 8-bit increment was a chain of four CCU2C with the two cells that nextpnr adds to every chain.
- In the tick of the read the view registers the ring address of the end slot and its next-cycle flag, instead of the head, the slot number and the flags of slots 0 to 3. The fall-back after a commit from another bank is folded into `look_extend`, so `steady_moved` goes.
- `steady_time` moves into the upper half of the look-ahead ring. The last segment of a whole list is written there at the tail address, and a flag in the slot registers and the flag ring (`kept_whole`) says which half holds a slot's finish. Only these writes reach the upper half, and always at the tail, so the word of a segment in the window is never overwritten, and the newest one is the steady cycle time. The view reads it through its address, so its 32-bit multiplexer and the 32 flip-flops of `steady_time` go. With an empty window the view shows the word written at the tail in the tick of the read, as at 94baccb, so the half of that read follows the write of the same tick.

The first three changes are 47f6f4e and the fourth is this version.

## Figures

Logic cells are LUT4 + 2 x CCU2C + 4 per chain + 6 x DPR16X4, with the chains counted in the netlist. `engine_site` and `time_unit` ran `make BUILD=<b> SEED=n <b>/ooc/<unit>/done` in separate build folders for each version, and `gate_port` and `gate_engine` ran `flow/synth.tcl` alone.

| Unit | LUT4 | CCU2C | chains | DPR16X4 | FF | logic cells |
|---|---|---|---|---|---|---|
| `gate_port`, e0dde41 | 410 | 97 | 7 | 18 | 460 | 740 |
| `gate_port`, 47f6f4e | 400 | 93 | 6 | 18 | 454 | 718 |
| `gate_port`, this version | 374 | 93 | 6 | 18 | 430 | 692 |
| `engine_site`, e0dde41 | 413 | 97 | 7 | 18 | 844 | 743 |
| `engine_site`, 47f6f4e | 400 | 93 | 6 | 18 | 838 | 718 |
| `engine_site`, this version | 378 | 93 | 6 | 18 | 814 | 696 |
| `gate_engine`, e0dde41 | 3,634 | 863 | 64 | 162 | 8,908 | 6,588 |
| `gate_engine`, 47f6f4e | 3,581 | 839 | 56 | 162 | 8,860 | 6,455 |
| `gate_engine`, this version | 3,391 | 839 | 56 | 162 | 8,668 | 6,265 |
| `time_unit`, e0dde41 | 6,806 | 1,855 | 135 | 227 | 14,269 | 12,418 |
| `time_unit`, 47f6f4e | 6,796 | 1,831 | 127 | 227 | 14,221 | 12,328 |
| `time_unit`, this version | 6,633 | 1,831 | 127 | 227 | 14,029 | 12,165 |

| `clk_tx`, MHz | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|
| `engine_site`, e0dde41 | 185.77 | 185.25 | 192.38 | 190.59 | | |
| `engine_site`, 47f6f4e | 178.86 | 178.64 | 181.75 | 183.89 | | |
| `engine_site`, this version | 190.01 | 186.12 | 187.48 | 190.77 | | |
| `time_unit`, e0dde41 | 160.28 | 159.16 | 156.10 | 169.52 | 158.86 | 156.54 |
| `time_unit`, 47f6f4e | 153.23 | 162.95 | 154.39 | 154.89 | 165.07 | 157.08 |
| `time_unit`, this version | 158.45 | 165.56 | 146.07 | 162.00 | 156.86 | 162.65 |

`clk_core` stays above 198 MHz for `engine_site`. For `time_unit` it gives 140.53 to 164.02 MHz on seeds 1 to 6 (151.77 to 155.74 MHz at e0dde41), with the worst path from the block RAM of the record log into a capture head in the time base on seeds 5 and 6, as at e0dde41.

```
Info: Max frequency for clock 'clk_core': 203.75 MHz (PASS at 104.21 MHz)
Info: Max frequency for clock   'clk_tx': 190.01 MHz (PASS at 166.72 MHz)
```

`engine_site` meets `clk_tx` on every seed. At 47f6f4e it was 7.7 MHz slower than e0dde41 in the mean of seeds 1 to 4 (180.8 against 188.5 MHz), with its worst paths through lines that had not changed, and a version of it without the index change gave 185.08, 177.84, 189.07 and 181.39 MHz. This version gives a mean of 188.6 MHz. We read the differences as placement spread.

`time_unit` still misses 166.7 MHz. Over seeds 1 to 6 its mean is 158.6 MHz against 160.1 MHz at e0dde41, and seed 3 gives 146.07 MHz. Its worst `clk_tx` path lies in the cycle timer on all six seeds (into `landed`, `landed_less` and `reference_cycle`, with 3.6 to 5.4 ns of routing), which no change here touches, while at e0dde41 the worst paths of seeds 1, 2 and 4 were in the engines. We read the difference as placement spread of the timer, but six seeds cannot show that.

## Equivalence

A lockstep testbench, kept in the build folder, runs `engine_site` beside the 94baccb files of `engine_site`, `gate_port` and `table_ram` (`git show`, modules renamed) at 8 ns and 12.8 ns. A timer model enables, waits and runs schedules with increments of 7 to 9 ns and now and then up to 63 ns, steps to random places with `resync`, decides swaps five to eight ticks after a wrap, changes `CT_DELAY` only while no swap is pending and at every second request sets it to the end of an entry of the new table. The core side loads whole lists of 1 to 256 entries into the shadow bank and writes and reads single words. Resets of either side come at random. `gate`, `view`, `host_rdata`, `timer_seen` and `sweep_seen` are compared at every falling edge. A second run per seed adds events that the timer never makes (a wrap flipped, `next_valid` flipped, a jump of the phase without `resync`, each 300 times in a million ticks). These trip the engine's seek bound assertion, which that run counts but does not stop on.

The stimulus depends on the seed alone, so 47f6f4e and this version gave the same counts:

| 250,000 ticks | seed 1 | seed 2 | seed 3 | seed 1, loose | seed 2, loose | seed 3, loose |
|---|---|---|---|---|---|---|
| mismatches | 0 | 0 | 0 | 0 | 0 | 0 |
| changes of `gate` | 881 | 1,510 | 998 | 624 | 1,531 | 138 |
| views taken (non-zero) | 31,252 | 31,252 | 31,252 | 31,245 | 31,246 | 31,248 |
| changes of `view.open` | 10,211 | 13,612 | 13,565 | 6,427 | 13,281 | 1,463 |
| changes of `view.finish` | 18,262 | 17,182 | 17,154 | 13,883 | 18,590 | 13,357 |
| views of a whole-cycle run | 2,988 | 5,248 | 6,135 | 4,098 | 5,649 | 2,580 |
| segments kept | 1,102 | 2,055 | 1,212 | 860 | 2,157 | 288 |
| bank changes, entries ending at it | 25, 12 | 33, 16 | 34, 13 | 27, 7 | 37, 12 | 4, 2 |
| seeks, whole-list commits | 17, 307 | 12, 646 | 16, 326 | 14, 188 | 28, 693 | 2, 123 |
| host reads compared | 156,249 | 156,249 | 156,249 | 156,249 | 156,249 | 156,249 |

Seeds 4 to 23 ran 1,000,000 ticks each without the loose events, on both versions, with no mismatch.

Planted faults, seed 1, 250,000 ticks:

| Fault | mismatches |
|---|---|
| view's next-cycle flag taken from slot 0 | 6,344 |
| `hold_early` as `switch_ns > total[18:0]` | 263 |
| `kept_whole` of slot 3 not refilled from the flag ring | 2,955 |
| the view's half taken from the slot flag with the window empty | 1 |

The second fault passed the first version of the testbench, whose host writes reached the shadow bank while a swap was pending and whose `CT_DELAY` never met the end of an entry, so no entry ended at the bank change. With both mended, 12 entries ended exactly there on seed 1. The last fault shows a single stale word on seed 1, which is how rarely an empty window meets a commit in the tick of a read.

## Tests

Both 47f6f4e and this version passed the following, each on its own build of the testbench:

- `make lint`: no warning.
- `tests/unit/engine_runs`: 7 passed, 0 failed. `tests/unit/time_unit`: 30 passed, 0 failed.
- Short list (`tests/cases/ci.list`, seed 1, `make -C tb/top build` with the RTL's simulation assertions on): 25 passed, 0 failed.
- Full length (`+full=1`, seed 1): `sched_phase`, `guard_band`, `window_edges`, `table_swap`, `time_step`, `short_cycle_open`, `step_at_wrap`, `g2w_latency` and `g2w_close` pass, 9 of 9.

`sched_phase` gives the same latency on both:

```
  scheduled latency over 596 copies: min 994.000 ns, max 1001.988 ns, variation 7.987 ns
RESULT sched_phase PASS
```

## Tried and not kept

- The cut compare and `hold_early` written as one subtraction with a blocking bit between them, to save a chain's two extra cells. Yosys kept them as two chains (717 cells against 718).
- The emitted finish taken from `limit_q` instead of `limit` costs 3 LUT4 more. `limit_q` replaced by `limit` in the cut compare saves 32 flip-flops and costs 15 LUT4.

Not run: grade 7, the whole chip, and the other units' tests (`make test` as a whole).
