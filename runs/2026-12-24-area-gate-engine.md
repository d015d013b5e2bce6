# Area of the engine sites and the gate engine

The switch packs 85,100 logic cells against the 83,640 of the LFE5U-85F, and the eight engine sites are about half of the time unit. We took cells out of the sites where a function was computed eight times from the same broadcast, where synthesis shared a gate between a multiplexer and a register that could clear itself, and where a multiplexer chose between two values that are equal whenever the result is used. Every output of `gate_engine` stays the same in every cycle.

## Changes

- `switch_reached` was a 20-bit chain in each site, fed from the site's own timer copy. `gate_engine` now makes it once per side of the die, from the phase copy of that side, registers it a tick before the copy's first stage and sends it through two registers of its own at the site. The engine sees the flag of the same tick as before.
- Each site added 3 to its copy of the converter's sweep (a 5-bit chain). The converter keeps `sweep_ahead` (its sweep plus 3) in a register, and the sites copy it.
- `limit_q[31:19]` is written as a clear while the list is cut at `switch_ns`. The flip-flops take it as their synchronous reset, and the gate that the emitted finish shared with `limit_q` goes into the emitted finish's own multiplexer (9 LUT4).
- The hold compare took `take ? total : hold_finish`. An entry that stays in the hold stage has nothing summed behind it, or only a zero interval that ends the list, so `total` equals `hold_finish` in every tick whose result is used. The compare now takes `total` alone (36 logic cells).
- The clear of an unaddressed table's read word moved from `table_ram` into the site register. On the flat netlist synthesis had already put it there, so it saves nothing, but the table no longer needs the select.

## Figures

Logic cells are LUT4 + 2 x CCU2C + 4 per chain + 6 x DPR16X4, from `stat.json` and the chains counted in the netlist. `make BUILD=<b> SEED=n <b>/ooc/<unit>/done` ran with seeds 1 and 2 in separate build folders, and `gate_engine` through `flow/synth.tcl` alone.

| Unit | LUT4 | CCU2C | chains | DPR16X4 | FF | cells | `clk_tx` s1 / s2 | `clk_core` s1 / s2 |
|---|---|---|---|---|---|---|---|---|
| `engine_site` 243a913 | 471 | 110 | 9 | 18 | 843 | 835 | 172.47 / 168.49 | 201.53 / 202.59 |
| `engine_site` shared compare and sweep (79abed2) | 459 | 97 | 7 | 18 | 844 | 789 | 174.00 / 182.32 | 197.71 / 200.48 |
| `engine_site` limit clear (3102972) | 450 | 97 | 7 | 18 | 844 | 780 | 194.25 / 177.59 | 202.22 / 200.88 |
| `engine_site` this version | 414 | 97 | 7 | 18 | 844 | 744 | 178.70 / 184.60 | 202.76 / 200.28 |
| `gate_engine` 243a913 | 4,070 | 941 | 78 | 162 | 8,893 | 7,236 | | |
| `gate_engine` this version | 3,630 | 863 | 64 | 162 | 8,908 | 6,584 | | |
| `time_unit` 243a913 | 7,301 | 1,898 | 147 | 227 | 14,221 | 13,047 | 157.23 / 159.16 | 160.41 / 158.25 |
| `time_unit` this version | 6,891 | 1,820 | 133 | 227 | 14,236 | 12,425 | 163.91 / 157.73 | 159.21 / 154.44 |

```
== engine_site (.../s1c/ooc/engine_site, report)
   clock                      target   achieved  result
   clk_core                   104.20     202.76  met
   clk_tx                     166.70     178.70  met
timing: PASS (engine_site met)
```

A site is 10.9% smaller, the gate engine 9.0% and the time unit 4.8%, short of the 20% aimed for. Flip-flops grew by 15 in the gate engine. What is left in a site is used by its outputs in every tick: five 33-bit compares, two rings of finishes (16 of the 18 DPR16X4) and four 32-bit multiplexers. The time unit misses 166.7 MHz on `clk_tx` as it did before. Its worst path on both seeds runs in the cycle timer, into `landed`.

## Equivalence

A lockstep testbench, kept in the build folder and out of the repository, runs `gate_engine` beside the 243a913 files (`git show`, modules renamed) on `clk_tx` at 8 ns and `clk_core` at 12.8 ns. A loose timer model drives the phase, wraps, next-cycle decisions, bank changes, resyncs and resets, with a random tick now and then, and the core side writes and reads both banks of every table with short intervals. Every output of both clock domains is compared at every falling edge. A site's `switch_reached` reaches a gate only in a rare corner (two ticks in 100,000 saw a bank-change entry go straight into slot 0), so the testbench also compares each site's `switch_reached` and read sweep in every tick, `reach` while slot 0 holds a segment, and `hold_reached` in every tick that emits a held entry.

| This version, 200,000 `clk_tx` cycles | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|
| output and internal mismatches | 0 | 0 | 0 | 0 | 0 |
| table accesses acknowledged | 21,243 | 21,576 | 20,797 | 21,214 | 21,145 |
| changes of `gate_tx` | 2,794 | 2,331 | 687 | 477 | 438 |

Seeds 4 and 5 draw a random timer tick a hundred times as often (`+chaos=300`). Planted faults, seed 1, 200,000 cycles:

| Fault | output mismatches | internal mismatches |
|---|---|---|
| site `switch_reached` a tick early | 0 | 383 |
| site read sweep one too high | 104,906 | 201,448 |
| hold compare on `hold_finish` alone | 1,199 | 592 |

The first fault passes the output compare, which is why the internal compare was added. The first version of that compare also checked `reach` while slot 0 was empty and flagged this version 167 times, in ticks where no decision reads it.

## Tried and not kept

Making the hold compare from `phase_ahead_n` and `hold_finish` in the tick of the emission, without a register, also removes the operand multiplexer (755 cells on top of 79abed2). The chain then feeds the window write enable through the seek drop:

```
Warning: Max frequency for clock   'clk_tx': 160.46 MHz (FAIL at 166.72 MHz)
```

Seed 1 gave 170.04 MHz. It was not kept.

## Tests

- `make lint`: no warning.
- `tests/unit/time_unit`: 26 passed, 0 failed. `tests/unit/engine_runs`: 7 passed, 0 failed.
- Short list (`tests/cases/ci.list`, seed 1): 24 passed, 1 failed. The failure is `mc_loaded_three` with its listed checks (`port 3 register 0x11 (dropped at the queue cap) reads 3, 9 expected`).
- Full length (`+full=1`, seed 1): `sched_phase`, `window_edges`, `guard_band`, `table_swap`, `time_step`, `step_at_wrap`, `short_cycle_open` and `rtag_guard` pass, 8 of 8.

Not run: seeds 3 and 4, grade 7, and the whole chip.
