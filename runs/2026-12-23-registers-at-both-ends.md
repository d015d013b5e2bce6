# Registers at both ends of the port-to-fabric signals

The first routed result (`runs/2026-12-23-first-routed-result.md`) left `clk_core` at 40.90 to 44.18 MHz, and the fabric's remaining long paths crossed the die inside one cycle: the returned head length through max(n, 60) into `len60_t2` (design review row 29), the lane words from the source registers through each lane's 9-way head select, and the raw start, gate and pick inputs into logic. At 977787c every signal between a port's units and the fabric leaves a register and enters a register with no logic between them, the buffers return max(n, 60) from their head registers, and the crossbar selects each lane's source within each half of the die in a side stage (`u_xbar.g_side[0]` for sources 0 to 3, `g_side[1]` for 4 to 8, named at 207eca0). The cycle relations that moved are derived in `doc/units/fabric.rst` (Registers at both ends).

## What failed on the way

The fabric unit test first failed in 8 of 18 cases, because its buffer model still answered a pick one cycle later with the raw length and showed a new head 3 cycles after a start. With the model set to the built buffer (two registers, max(n, 60), head 4 cycles after a start, 5 read stages) the one remaining failure was the idle-lane guard case, whose close was set for a start 6 cycles after the head. The start now comes 9 cycles after the head, and the case fails when set for 8.

Each refusal now costs 7 cycles instead of 5, because a test waits until the pick has been the same for four cycles. A harness that drives one gated arbiter through every phase of the sweep restart, with the buffer's and fabric's registers on the length path, gave these results:

| Restart, cost of a refusal | Deepest fitting head reached | Worst proposal there |
|---|---|---|
| 32 cycles, 5 (b2c2493, RTL of 960803b) | behind 8 failing heads | 105 cycles |
| 32 cycles, 7 (977787c) | behind 5 failing heads | 107 cycles |
| 48 cycles, 7 | behind 7 failing heads | 148 cycles |
| 64 cycles, 7 (a510374) | behind 9 failing heads | 192 cycles |

With the 32-cycle restart a fitting head behind six failing heads was never proposed in some phases. At a510374 the restart is every 64 cycles, and the harness is the unit testbench `tests/unit/fabric/tb_sweep.sv`, which fails with a 32-cycle restart. The price is a longer priority inversion after a class's room grows, up to about 71 cycles instead of 37.

## Out of context

Seed 1, `make BUILD=... $(BUILD)/ooc/<unit>/done`, `clk_core` against 104.2 MHz:

```
b2c2493 fabric   Info: Max frequency for clock 'clk_core': 131.68 MHz (PASS at 104.21 MHz)
207eca0 fabric   Info: Max frequency for clock 'clk_core': 126.26 MHz (PASS at 104.21 MHz)
207eca0 fabric   Info: 2.67 ns logic, 5.25 ns routing (guard band T2, backlog_t2 to the pass register)
```

| Unit | b2c2493, seeds 1 to 3 | 207eca0, seeds 1 to 3 |
|---|---|---|
| `fabric` | 131.68, 125.45, 130.26 | 126.26, 125.13, 133.58 |
| `ingress_buffer` | 122.58, 120.71, 121.49 | 121.83, 105.67, 121.68 |
| `tx_port`, `clk_core` | 126.61, 119.19, 109.25 | 122.29, 117.10, 107.84 |
| `tx_port`, `clk_tx` | 190.99, 181.36, 191.98 | 171.82, 187.30, 167.11 |

The worst paths after the change are of kinds that the change did not touch. Out of context the new crossings start or end at ports and are not timed.

## Not checked

No routed run of the whole switch was made on these commits, so the gain on `clk_core` is not measured, and no floorplan places the side stages. Hold was not checked. Seed 4 was not run. The lane flow control loop is exactly the specification's 12 cycles with the buffer as built.
