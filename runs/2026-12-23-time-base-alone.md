# Time base alone, out of context, grade 8

On the first routed result (960803b) the worst `clk_core` path of seed 2 ran from the time base's timestamp request into the address of its record log, and out of context the time unit missed `clk_tx` with a path from the bank in force into the chain behind the division. We added `time_base` to the out-of-context units (`flow/ooc/time_base.lpf`, `clk_tx` at 166.7 MHz and `clk_core` at 104.2 MHz) and reworked its request path and the cycle timer until four seeds met both clocks.

## How it was run

Seed 1 is the netlist and command of `make synth-ooc` for `time_base`. Seeds 2 to 4 ran the same `nextpnr-ecp5` command with `--seed n` on the same netlist. "Before" is the RTL of b2c2493 and the last row that of ab09cb8. Each step below was synthesized anew.

## Cause

Before the rework the time base alone reached these figures:

```
seed 1: Max frequency for clock 'clk_core': 137.72 MHz (PASS at 104.21 MHz)
        Max frequency for clock   'clk_tx': 167.31 MHz (PASS at 166.72 MHz)
seed 2: Max frequency for clock 'clk_core': 144.01 MHz (PASS at 104.21 MHz)
        Max frequency for clock   'clk_tx': 158.20 MHz (FAIL at 166.72 MHz)
```

The `clk_core` path (7.26 ns on seed 1, 1.47 ns of it logic) started at the registered log request, went through the priority of the eight ports, three LUT levels selecting the grant's tick bits out of the FIFO read data, and a route of 1.79 ns into the block RAM address. In the whole switch the same cone also carries the classifiers' `ts_pop`, which come from both edges of the die. The `clk_tx` path of seed 2 (6.32 ns) ran from the phase through the chain of the due wrap and two LUT levels with routes of 1.47 and 1.31 ns into `wrap_due`. Once these were cut, the next paths were each a 32- or 64-bit chain with a select in front of it or behind it: the remainder subtracted from the cycle time, the 64-bit negation of the distance, the quotient inverted by `negative` in front of the cycle-number chain, the cycle number plus one, the decision on the first start behind `&high_difference`, and the fraction carry into `ns_inc_later`.

## Fix

- The log read became a four-stage pipeline (request, grant with the address registered, block RAM, head). `ts_pop`, `ts_valid` and the tag are registered at both ends of the die. The handshake and its figures are in `doc/units/time.rst` (Timestamps, Classifier handshake).
- In the cycle timer every operand of the decision and the division became a register, and the state machine acts two ticks after the divider's `done` instead of one, which adds one tick to each realignment by division.
- The due wrap meets its two signs in one LUT, `cycle + 1` is a register, and `ns_inc_later` takes the fraction carry through an AND-OR.

| Step | `clk_tx` seeds 1, 2, 3, 4 (MHz) | `clk_core` seeds 1, 2, 3, 4 (MHz) |
|---|---|---|
| before (b2c2493) | 167.31, 158.20, not run, not run | 137.72, 144.01, not run, not run |
| request path, cycle time less remainder registered | 162.15, 157.51, 170.21, not run | 146.35, 146.69, 151.91, not run |
| due wrap in one LUT, negation in halves | 166.58, 166.47, 165.81, not run | 148.90, 150.56, 151.47, not run |
| the phase operand selected ahead of the chain, `cycle + 1` registered | 160.77, 156.89, 141.50, not run | 160.31, 155.57, 154.68, not run |
| phase select back behind the chain, quotient registered, `divided` a tick later | 150.31, 163.91, 164.91, 171.91 | 155.79, 152.84, 158.96, 153.63 |
| first-start decision registered | 164.69, 157.11, 163.59, 168.86 | 157.11, 158.03, 152.11, 156.32 |
| `ns_inc_later` as an AND-OR (ab09cb8) | 169.06, 172.62, 168.83, 175.04 | 154.08, 154.61, 152.70, 147.62 |

Selecting the phase operand ahead of the chain (fourth row) put the 34-way fanout of the registered event in series with the chain, 2.18 ns of route on seed 3, and was taken back. The worst paths now left are all near 6 ns and mostly routing: on `clk_tx` the fraction sum into `inc_later` (5.92 ns, seed 1) and the take-over sum of `landed` into the phase (5.92 ns, seed 3), and on `clk_core` the block RAM's 4.26 ns clock-to-output into the head registers (6.49 to 6.77 ns). The time base grew from 3,045 to 3,167 LUT4, from 908 to 896 CCU2C and from 4,947 to 5,215 flip-flops.

The whole `time_unit` at ab09cb8 still misses `clk_tx` (157.33 and 154.25 MHz on seeds 1 and 2, against 155.42 MHz on seed 1 at b2c2493). Its worst paths are in an engine's issue decision and in the time block's register request into the cycle timer's events, not in the division.

## Not run or not checked

- The whole switch was not placed and routed with this RTL, so the routed delay of the crossing between the classifiers and the time base is not known.
- Seeds 3 and 4 of the version before were not run.
- The classifier was not run out of context after it gained its handshake registers (eight flip-flops and a few LUTs per port).
