# Congestion growth, store-row order and placement without timing, speed grade 8

These runs follow `runs/2026-12-22-floorplan-and-timing-off-routing.md`, where routing with the block RAM floorplan and router2's alternate weights stopped falling at 1,000 to 1,800 overused wires. All runs used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8`, the committed LPF, `--no-promote-globals`, the global network hook, the static placer, one thread and `--timing-allow-fail`, and the netlist of `make synth` at the RTL of 86eb766 (54,383 LUT4 positions, 62,963 of 83,640 logic cells after packing). Each placement was written and routed in a second run with `timing_driven` cleared, as the flow does. None of them produced a routed result.

## Present-congestion growth

The alternate weights (`--router2-alt-weights`) keep router2's present-congestion cost at 5 for every iteration, and add 0.5 to a wire's history cost for every iteration in which it is overused. Without a growing present cost, two nets that both want a wire keep sharing it whenever every detour costs more than five times the wire, and history alone moves them only slowly. The flow (4335497) sets `router2/currCongWeightMult` to 0.02 in the routing netlist, so the present cost grows from 5 to 13 over 400 iterations. Overused wires on the placement of seed 1 without timing, store rows in the old order:

| Routing | 30 | 50 | 75 | 100 | 150 | 200 | 300 | 400 | Lowest (iteration) |
|---|---|---|---|---|---|---|---|---|---|
| present cost constant | 7,051 | 4,968 | 4,458 | 3,396 | 2,586 | | | | 2,438 (181), stopped at 189 |
| growth 0.02 | 6,236 | 4,227 | 2,969 | 1,953 | 1,442 | 1,246 | 895 | 1,172 | 691 (284) |
| history 1.0 in place of 0.5 | 6,997 | 6,012 | | | | | | | 4,650 (72), stopped at 72 |

A growth of 0.05 on seed 2 of the flow's placement (below) fell faster at first, 2,441 against 3,202 at iteration 50, but was no lower from iteration 150 on (1,343 against 1,329) and higher at iteration 250 (1,625 against 951). It was stopped at iteration 270.

## Store rows by width slice

Each buffer stores its frames in three rows of four 1024x18 block RAMs, each block holding 18 bits of every 72-bit word of its row. The floorplan placed the blocks row by row, so the three blocks that share a bit sat up to eight sites (about 20 tiles) apart, and the write word (`a_asm`) and the row outputs (`row_q`) were the two most overused buffer nets at iteration 14 (939 and 1,266 of 10,372, `scripts/congestion_report.py`). At 4335497 the rows are interleaved by width slice. The wirelength after placement refinement went from 526,945 to 530,387 over the four seeds to 513,975 to 519,323, and the overuse with a constant present cost fell by about a quarter:

| Seed, constant present cost | 10 | 18 | 30 | 50 | 75 | 100 | 150 |
|---|---|---|---|---|---|---|---|
| 1, rows in order | 12,291 | 8,683 | 7,051 | 4,968 | 4,458 | 3,396 | 2,586 |
| 1, interleaved | 11,316 | 7,421 | 5,592 | 4,394 | 3,044 | 2,802 | 2,237 |
| 2, rows in order | 12,942 | 9,143 | 6,599 | 5,249 | 4,001 | 3,576 | |
| 2, interleaved | 10,981 | 7,577 | 5,339 | 3,969 | 2,968 | 2,444 | 2,129 |

## Placement without timing

The flow placed with timing until now. With the floorplan, a timing-driven placement of seed 1 routed worse than the placement without timing at every iteration compared: 7,861 against 7,051 overused wires at iteration 30 and 5,002 against 4,458 at iteration 75 (both constant present cost). Since 4335497 the flow places without timing (`--no-tmdriv`) until the design routes.

## The flow at 4335497

`make pnr TIMING_ALLOW_FAIL=1 PNR_JOBS=4` placed the four seeds in about 17 minutes each and routed them with the growth of 0.02:

| Seed | 30 | 50 | 75 | 100 | 150 | 200 | 250 | 300 | 350 | Lowest (iteration) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 5,165 | 3,449 | 2,344 | 1,817 | 1,132 | 818 | 835 | 761 | 824 | 583 (233) |
| 2 | 4,838 | 3,202 | 2,380 | 1,763 | 1,329 | 927 | 951 | 889 | 890 | 586 (282) |
| 3 | 5,053 | 3,119 | 2,118 | 1,864 | 1,276 | 1,132 | 1,068 | 736 | 549 | 549 (350) |
| 4 | 5,524 | 3,467 | 2,421 | 1,797 | 1,478 | 1,323 | 924 | 1,056 | | 883 (257) |

From about iteration 200 the overuse moves between 550 and 1,100 on every seed, and the total of used wires keeps growing (1,357,489 at iteration 273 of seed 1, 1,366,898 at 378), as nets take longer detours without clearing the rest.

The heat map of the same placement as seed 2 (growth 0.05, iteration 246) and that of seed 1 without interleaving (growth 0.02, iteration 332) agree on where the rest is:

```
unit                       overuse       unit and signal                   overuse
u_fabric.u_arbiter            1337       u_buf     len_q[]                     334
u_buf                          909       u_fabric.u_arbiter  pick_t1[]         329
u_fabric                       352       u_buf.u_voq  head_set[]               146
u_buf.u_voq                    274       u_buf     sq[]                        100
u_time.u_gate_engine           199       u_time.u_gate_engine  ring_out[]       52
```

The eight regions of 8 by 8 tiles with the most overuse in the first map all lie in x 40 to 71, y 24 to 47, where the placer puts the eight egress arbiters side by side. In that placement the arbiters hold 57 to 91% of the logic cells and flip-flops of each of those eight regions. `len_q` is a buffer's 11-bit length bus, which loads its 27 head-length registers. Those registers feed the arbiters' 27-way length selects, which `pick_t1` drives, so the placer puts them with the arbiters and every buffer's `len_q` and `head_set` reach all eight arbiters. Wire type NONE, the tiles' own input wires, had fallen to about a fifth of the overuse (327 of 1,695), so what is left is track congestion in that patch, not pin access.

## Other things tried

- Wide LUTs. Synthesis without `-nowidelut` and without `-maxlut 4` in the ABC9 step gave 47,143 LUT4 and 601 L6MUX21, against 45,515 LUT4 with the flow's options. Not used.
- The static placer aims at 70% of the logic cells and adds spacers only below that. At 75.28% it adds none, so the placement cannot spread the arbiters' patch (`group COMB pre-spacer utilisation 75.28% (target 70.00%)` in the placement log).

## Placement

The placement of seed 1 at 4335497 (time unit orange, fabric red, buffers blue, classifiers green, receive ports purple, transmit ports cyan, host interface grey). Without timing the time unit spreads along the top and down both sides:

![placement](2026-12-23-placement-4335497.png)

## Plan

- Arbiter inputs. Each buffer forms the length of the head that each arbiter picked and sends one registered 11-bit length per lane, so the head-length registers and the 27-way selects leave the arbiters' patch. The arbiter's test in T2 then uses the length of the head picked a cycle earlier and is valid only while the pick has not moved, which keeps its time relations.
- Area. Below 70% of the logic cells the static placer spreads the design. That needs about 4,400 logic cells less, for example the counters of each port in one block RAM (about 1,250 cells) and the lane input FIFOs.
- Timing-driven placement and routing come back once the design routes.

The first item was built at 960803b, and with it the whole switch routed on three seeds (`runs/2026-12-23-first-routed-result.md`).

Not run: no routed result, so no timing report, hold figure or bitstream. The runs of the flow were still routing when this record was written.
