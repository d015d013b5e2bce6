# Area of the gate engine's per-port part

The switch packs into 80,820 of the 83,640 logic cells and does not place, and the eight `gate_port` are 5,736 of them. We looked for cells in `gate_port`, `engine_site` and `table_ram` that can go without moving any output of `engine_site` by a tick. Three changes were found, and together they take 25 cells out of a site (3.4%), far short of the 20% aimed for.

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

Every 33-bit compare or sum costs 37 or 38 cells, and every one of the five is read in a tick that the outputs depend on. The three copies of the window's finishes (a register for slot 0, a ring for slot 1 and a ring for the view) each serve a read in every tick, and a DPR16X4 has one read port. `hold_early` stood out, because its 19-bit compare cost 26 LUT4 beside a chain of 9 CCU2C.

## Changes

- `hold_early` is written as `switch_ns >= total[18:0]`. Yosys builds `a <= b` from the difference and a zero test of all its bits, while `>=` is the carry out alone. This takes out 21 LUT4 in `gate_port` alone.
- The fetch index is incremented by gates. Synthesis keeps every adder of `rtl/time/` on the carry logic, and the 8-bit increment was a chain of four CCU2C with the two cells that nextpnr adds to every chain.
- In the tick of the read the view registers the ring address of the end slot and its next-cycle flag, instead of the head, the slot number and the flags of slots 0 to 3. The fall-back after a commit from another bank is folded into `look_extend`, so `steady_moved` goes. This saves six flip-flops.

## Figures

Logic cells are LUT4 + 2 x CCU2C + 4 per chain + 6 x DPR16X4, with the chains counted in the netlist. `engine_site` and `time_unit` ran `make BUILD=<b> SEED=n <b>/ooc/<unit>/done` in separate build folders for e0dde41 and this version, and `gate_port` and `gate_engine` ran `flow/synth.tcl` alone.

| Unit | LUT4 | CCU2C | chains | DPR16X4 | FF | logic cells |
|---|---|---|---|---|---|---|
| `gate_port`, e0dde41 | 410 | 97 | 7 | 18 | 460 | 740 |
| `gate_port`, this version | 400 | 93 | 6 | 18 | 454 | 718 |
| `engine_site`, e0dde41 | 413 | 97 | 7 | 18 | 844 | 743 |
| `engine_site`, this version | 400 | 93 | 6 | 18 | 838 | 718 |
| `gate_engine`, e0dde41 | 3,634 | 863 | 64 | 162 | 8,908 | 6,588 |
| `gate_engine`, this version | 3,581 | 839 | 56 | 162 | 8,860 | 6,455 |
| `time_unit`, e0dde41 | 6,806 | 1,855 | 135 | 227 | 14,269 | 12,418 |
| `time_unit`, this version | 6,796 | 1,831 | 127 | 227 | 14,221 | 12,328 |

| `clk_tx`, MHz | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|
| `engine_site`, e0dde41 | 185.77 | 185.25 | 192.38 | 190.59 | | |
| `engine_site`, this version | 178.86 | 178.64 | 181.75 | 183.89 | | |
| `time_unit`, e0dde41 | 160.28 | 159.16 | 156.10 | 169.52 | 158.86 | 156.54 |
| `time_unit`, this version | 153.23 | 162.95 | 154.39 | 154.89 | 165.07 | 157.08 |

`clk_core` stays above 200 MHz for `engine_site` on seeds 1 to 4 and between 152.56 and 163.37 MHz for `time_unit` on seeds 1 to 6.

```
Info: Max frequency for clock 'clk_core': 201.21 MHz (PASS at 104.21 MHz)
Info: Max frequency for clock   'clk_tx': 178.86 MHz (PASS at 166.72 MHz)
```

`engine_site` meets `clk_tx` on every seed, but it is 7.7 MHz slower in the mean of the four (180.8 against 188.5 MHz). Its worst paths at this version run from `count` through the window logic back into `count_new` (seed 1) and from `switch_past_end` through the fetch logic (seed 2), both with 4.12 ns of routing, and neither passes through a line that changed. A version without the index change (720 logic cells) gave 185.08, 177.84, 189.07 and 181.39 MHz, a mean of 183.3 MHz, so the spread between seeds is as large as the difference.

In the flat `time_unit` the LUT4 count falls by 10 only, so most of the gain there is the eight index chains. `time_unit` still misses 166.7 MHz. Over seeds 1 to 4 its mean is 156.4 MHz against 161.3 MHz, and over seeds 1 to 6 it is 157.9 MHz against 160.1 MHz, with this version ahead on seeds 2, 5 and 6. Its worst `clk_tx` path lies in the cycle timer on seeds 1, 2, 3, 5 and 6 (into `due_next`, `reference_cycle` and `landed_less`), which this change does not touch, and on seed 4 in engine 1 from `slot_addr` through the ring read of slot 1 and the chain of `next_sum` into the stepping logic, a path that the change leaves as it was (2.46 ns logic, 4.00 ns routing). At e0dde41 the worst paths of seeds 1, 2 and 4 were in the engines and that of seed 3 in the cycle timer. We put the difference down to placement, but four seeds cannot show that.

## Equivalence

A lockstep testbench, kept in the build folder, runs `engine_site` beside the 94baccb files of `engine_site`, `gate_port` and `table_ram` (`git show`, modules renamed) at 8 ns and 12.8 ns. A timer model enables, waits and runs schedules with increments of 7 to 9 ns and now and then up to 63 ns, steps to random places with `resync`, decides swaps five to eight ticks after a wrap, changes `CT_DELAY` only while no swap is pending and at every second request sets it to the end of an entry of the new table. The core side loads whole lists of 1 to 256 entries into the shadow bank and writes and reads single words. Resets of either side come at random. `gate`, `view`, `host_rdata`, `timer_seen` and `sweep_seen` are compared at every falling edge. A second run per seed adds events that the timer never makes (a wrap flipped, `next_valid` flipped, a jump of the phase without `resync`, each 300 times in a million ticks). These trip the engine's seek bound assertion, which that run counts but does not stop on.

| 250,000 ticks | seed 1 | seed 2 | seed 3 | seed 1, loose | seed 2, loose | seed 3, loose |
|---|---|---|---|---|---|---|
| mismatches | 0 | 0 | 0 | 0 | 0 | 0 |
| changes of `gate` | 881 | 1,510 | 998 | 624 | 1,531 | 138 |
| views taken (non-zero) | 31,252 | 31,252 | 31,252 | 31,245 | 31,246 | 31,248 |
| changes of `view.open` | 10,211 | 13,612 | 13,565 | 6,427 | 13,281 | 1,463 |
| changes of `view.finish` | 18,262 | 17,182 | 17,154 | 13,883 | 18,590 | 13,357 |
| segments kept | 1,102 | 2,055 | 1,212 | 860 | 2,157 | 288 |
| bank changes, entries ending at it | 25, 12 | 33, 16 | 34, 13 | 27, 7 | 37, 12 | 4, 2 |
| seeks, whole-list commits | 17, 307 | 12, 646 | 16, 326 | 14, 188 | 28, 693 | 2, 123 |
| host reads compared | 156,249 | 156,249 | 156,249 | 156,249 | 156,249 | 156,249 |

Seeds 4 to 23 ran 1,000,000 ticks each without the loose events, with no mismatch.

Planted faults, seed 1, 250,000 ticks:

| Fault | mismatches |
|---|---|
| view's next-cycle flag taken from slot 0 | 6,344 |
| `hold_early` as `switch_ns > total[18:0]` | 263 |

The second fault passed the first version of the testbench, whose host writes reached the shadow bank while a swap was pending and whose `CT_DELAY` never met the end of an entry, so no entry ended at the bank change. With both mended, 12 entries ended exactly there on seed 1.

## Tests

- `make lint`: no warning.
- `tests/unit/engine_runs`: 7 passed, 0 failed. `tests/unit/time_unit`: 30 passed, 0 failed.
- Short list (`tests/cases/ci.list`, seed 1, `make -C tb/top build` with the RTL's simulation assertions on): 25 passed, 0 failed.
- Full length (`+full=1`, seed 1): `sched_phase`, `guard_band`, `window_edges`, `table_swap`, `time_step`, `short_cycle_open`, `step_at_wrap`, `g2w_latency` and `g2w_close` pass, 9 of 9. `sched_phase` gives the same latency as before:

```
  scheduled latency over 596 copies: min 994.000 ns, max 1001.988 ns, variation 7.987 ns
RESULT sched_phase PASS
```

## Tried and not kept

- The cut compare and `hold_early` written as one subtraction with a blocking bit between them, to save a chain's two extra cells. Yosys kept them as two chains (717 cells against 718).
- `steady_time` kept in a spare word of the look-ahead ring, read through the view's address, would save the view's 32-bit multiplexer and 32 flip-flops. The ring has one write port, and the only ticks free to write that word can be ticks in which the view reads the word at the tail with the window empty. The view then shows a different stale finish than 94baccb does, so it was not built.
- The emitted finish taken from `limit_q` instead of `limit` costs 3 LUT4 more. `limit_q` replaced by `limit` in the cut compare saves 32 flip-flops and costs 15 LUT4.

Not run: grade 7, the whole chip, and the other units' tests (`make test` as a whole).
