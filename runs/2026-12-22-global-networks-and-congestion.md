# Global networks fixed, routing congestion measured, speed grade 8

The runs of `runs/2026-12-21-area-rework-and-routing.md` left `clk_core`, `clk_tx` and the resets on general routing, and router2 did not converge. This record covers the fix of the global networks and the routing runs that followed. All runs used nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`, the committed LPF, one thread and `--timing-allow-fail`. None of them produced a routed result.

## Global networks

nextpnr-ecp5 hands out global networks in the reverse order of its cell table and lets only networks 0 to 7 reach logic inputs, block RAM clock pins and set/reset pins. Its own promotion inserts buffers for the clocks in order of falling load count, so the ten clocks with the fewest loads (receive clocks, `qspi_sck`, `clk_tx90`) took networks 0 to 9. A small design of ten flip-flop clocks and one block RAM clock showed the order exactly. The table is filled in the order of cell names, and packing moves only the cells at its tail.

The fix (a667cb2, d391730) is described in `doc/flow.rst`, Global clocks:

- every clock has a DCCA in the chip top, and nextpnr runs with `--no-promote-globals`;
- `scripts/clock_globals.py` renames the buffers to the head of the table with the logic-driving ones last, marks their outputs as global nets, and fixes the PLL and the pin-fed buffer sites after checking each dedicated route in the Trellis tiles `LMID_0`, `RMID_0` and `TMID_0`;
- the same table buffers two reset nets by name;
- `flow/nextpnr_globals.py` replays the assignment inside nextpnr before placement and before routing, and the log check fails a seed that leaves a buffer off the globals.

Without the global-net mark, router2 failed on the pre-routed net (`Failed to route arc 0.0 of net 'ckg[5]'` on the small design) and router1 stopped on an assertion. With it, every run since a667cb2 shows all buffers on networks of their own:

```
Info:     routing clock net clk_tx using global 0
Info:     routing clock net clk_core using global 1
Info:     routing clock net u_core.rst_tx using global 2
Info:     routing clock net u_core.rst_core using global 3
...
Info:     routing clock net rx_clk[0] using global 13
```

At d391730 the 16 networks are all used, 6 of them by nets that reach logic.

From d391730 the global-net mark also reached three ordinary nets, because it was put on two four-bit net names of the ingress buffer in which only one bit is a buffer output (the merged core hard reset). Whether nextpnr then treated those three nets as global was not checked, so the routing runs of d391730, 89f6a97 and 5a1222e below carry that doubt. The mark now goes only on names whose every bit is a buffer output, and the script fails if a buffer output has no such name.

## Routing runs

| Netlist | Placer | Router | Seed | Overused wires, iteration 1 | Lowest (iteration) | Last seen |
|---|---|---|---|---|---|---|
| a667cb2 | static | router2 | 1 | 110,533 | 41,711 (6) | 43,402 (8) |
| a667cb2 | static | router2 | 2 | 111,144 | 41,878 (6) | 45,302 (8) |
| a667cb2 | static | router2 | 3 | 106,685 | 29,165 (8) | 41,401 (15) |
| a667cb2 | static | router2 | 4 | 108,118 | 33,947 (7) | 39,036 (11) |
| a667cb2 | heap, density 0.7 | router2 | 1 | 112,913 | 53,212 (4) | stopped |
| a667cb2 | static | router1 | 3 | | | 239,994 arcs left after 739 s, stopped |
| a667cb2 | static, not timing-driven | | 1 | | | placer not converged after 5,400 iterations, stopped |
| d391730, two more reset buffers | static | router2 | 3 | 106,242 | 28,571 (7) | 32,552 (11) |
| b186339, local constants | static | router2 | 3 | 115,439 | 46,171 (6) | 47,050 (7) |
| 89f6a97 | static | router2 | 1 | 106,823 | 33,244 (6) | 33,385 (7) |
| 89f6a97 | static | router2 | 2 | 104,213 | 31,210 (7) | 31,745 (8) |
| 89f6a97, local constants | static | router2 | 1 | | | failed: `rst_core` buffer placed on TDCC6, unreachable from the fabric |
| 89f6a97, local constants | static | router2 | 2 | 110,270 | | 46,421 (4), stopped |
| 5a1222e (netlist of ea710b3, 80% of the logic cells), `make pnr` | static | router2 | 1 | 103,807 | 30,935 (7) | 45,540 (13) |
| 5a1222e, `make pnr` | static | router2 | 2 | 104,005 | 36,145 (6) | 38,964 (9) |
| 5a1222e, `make pnr` | static | router2 | 3 | 100,963 | 28,270 (7) | 40,907 (15) |
| 5a1222e, `make pnr` | static | router2 | 4 | 106,653 | 40,989 (6) | 44,192 (8) |

The last four runs are `make pnr TIMING_ALLOW_FAIL=1` of the committed flow on the netlist after the buffer, classifier, fabric and time unit reworks, with 67,063 of 83,640 logic cells (80%). All four diverge like the others. Four points less utilization lowered the best overuse by about a tenth (28,270 against 29,165 to 31,210), so the margin needed is larger than that.

Router2 brings the overuse down for six to eight iterations and then lets it grow again while the total wire count keeps rising (1.37 to 1.55 million on seed 3 of a667cb2). Nets detour around congestion and the detours congest other tiles, so demand exceeds supply. Iterations took about one minute at first and five minutes at iteration 13.

Routing the placement of b186339 again from its written netlist (`--no-pack --no-place`) failed at once on an arc inside one slice, so router settings cannot be tried on a saved placement with this nextpnr.

## Where the congestion is

Router2's heat map of iteration 1 (a667cb2, seed 3), summed over blocks of 8 by 8 tiles, lies between 450 and 2,500 overused wires per block over the whole die, with no single hot spot. The estimated demand (bounding box of every net spread over its area) and the logic occupancy are just as even. Occupancy of the logic tiles is 55 to 97% per block, and 6,532 of the 10,407 logic tiles in use hold all eight logic cells. The ingress buffers carry 35% of the estimated demand, the time unit 17%, the classifiers 14% and the fabric 12%.

The nets with the most overused wires in iteration 1 were:

| Net | Loads | a667cb2 | d391730 | b186339 |
|---|---|---|---|---|
| constant one (`$PACKER_VCC_NET`) | 1,901 | 737 | 669 | 230 |
| fabric class select (`sf_class`) | 385 | 557 | 570 | 595 |
| constant zero (`$PACKER_GND_NET`) | 2,403 | 552 | 474 | 408 |
| time unit `xrst_tx` | 1,919 | 489 | on a global | on a global |
| merged core hard reset (`rst_host`) | 1,723 | 368 | on a global | on a global |
| time unit `xrst_core` | 630 | 214 | 206 | 231 |

The two reset buffers of d391730 took those nets off general routing. The local constant drivers of b186339 (567 LUTs, 6,277 loads) cut the constant one net from 737 to 230 overused wires, but every run with them was worse than the same netlist and seed without them: on 89f6a97, seed 2, 46,421 against 37,359 overused wires at iteration 4. The one chip-wide constant net is a single routing tree, and 600 local nets with their own trees in the same congested tiles cost more wire than they save. The drivers were taken out again (5a1222e).

Seed 1 of 89f6a97 with the local constants stopped in routing:

```
ERROR: Failed to route arc 0.0 of net 'u_core.rst_core_local', from X95/Y3/Q4_SLICE to X0/Y0/G_CLKI_TDCC6.
```

nextpnr had placed the reset buffer on TDCC6, and the router found no path from the fabric to that site's input. The buffers driven from logic therefore get fixed sites as well, each with fabric entry wires that no other buffer uses (5a1222e, `doc/flow.rst`).

## Timing estimates after placement

| Netlist, seed | `clk_core` MHz (78.125) | `clk_tx` MHz (125) | Receive clocks MHz (125) | `qspi_sck` MHz (50) |
|---|---|---|---|---|
| a667cb2, 1 | 48.95 | 74.26 | 114.48 to 191.61 | 122.87 |
| a667cb2, 2 | 49.40 | 81.10 | 106.76 to 191.86 | 117.61 |
| a667cb2, 3 | 50.63 | 74.40 | 130.29 to 214.82 | 130.63 |
| a667cb2, 4 | 50.47 | 73.32 | 90.67 to 191.83 | 120.15 |
| d391730, 3 | 44.74 | 88.28 | | |
| b186339, 3 | 49.24 | 61.61 | 111.25 to 217.16 | 120.98 |
| 89f6a97, 1 | 49.54 | 90.16 | | |
| 89f6a97, 2 | 44.87 | 89.17 | | |
| 89f6a97 mapped per module, 1 | 48.35 | 71.37 | | |
| 5a1222e, 1 to 4 | 46.55 to 48.21 | 73.69 to 84.14 | | |

These are nextpnr's estimates before routing. No critical path report exists without a routed result.

ABC's mapping report shows one cause that the out-of-context runs cannot show. The whole switch is mapped as one network, its deepest path has a delay of 13,468 ps in ABC's model, and area recovery then lets every other path grow to that depth:

```
ABC: + &if -W 300 -v
ABC: A:  Del = 13468.00.  Ar =   52048.0.  Edge =   167517.  Cut =  1446821.  T =     1.35 sec
```

A delay target of 3,500 ps (`&if -D 3500`) changed nothing, because ABC falls back to the best delay it can reach. Mapping each module on its own before flattening is being tried instead.

## Placement

The placement of b186339, seed 3 (fabric red, ingress buffers blue, classifiers green, time unit orange, receive ports purple, transmit ports cyan, host interface grey):

![placement, seed 3](2026-12-22-placement-b186339.png)

## Plan

- Area. The logic must come down to about 75% of the device or below before routing can converge; 80% at 5a1222e is not enough. Since 89f6a97 the ingress buffer rework (1da4026) takes off about 3,300 logic cells, so ea710b3 synthesizes to 58,299 LUT4 positions against 61,310. The largest remaining gaps to the estimates of the requirements are the fabric (12,283 against 4,000) and the time unit (12,748 against 8,700).
- Shared counters. The classifier counters moved to one counter store save about 1,200 logic cells net, and storing the classifier's KEY and ACTION registers in the table's own bit layout about 460 more. The second changes the register map, so it has to come before the first release.
- Head lengths. Replacing the 297-bit `sf_head_len` bus of each buffer by a length lookup in the block RAM that already holds the heads saves 297 flip-flops per buffer and about 2,400 wires across the die.
- Timing. The estimates after placement (45 to 51 MHz for `clk_core`, 62 to 90 MHz for `clk_tx`) show that the nets between units dominate. The first routed result will give the critical paths. Pipeline registers on the buses between the buffers, the fabric and the transmit ports, and regions that keep each port's units together, come after it.
- Register copies. Yosys merges flip-flops with equal inputs even under `(* keep *)`, so fanout copies must be built with inputs that differ, or kept apart in the flow.
