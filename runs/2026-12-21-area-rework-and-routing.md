# Area rework, faster synthesis and the first placements that fit, speed grade 8

The first full run (`runs/2026-12-21-first-full-pnr.md`) stopped in placement with 121% of the logic cells. Every unit was then reworked for area, each against a cost measured alone with `synth_ecp5 -nowidelut`: LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. The factor six for a 16x4 LUT RAM was measured by packing four of them alone, which gave 24 TRELLIS_COMB and 4 TRELLIS_RAMW, so a LUT RAM costs six logic cells and not the two that its LUT4 count suggests.

## Area per unit

Cost per instance, each unit synthesized alone. Before is commit bb24b1c, after is the last commit of each unit's rework, merged at 56b3983.

| Unit | Count | Cost before | Cost after | LUT RAM before | LUT RAM after | Block RAM after |
|---|---|---|---|---|---|---|
| rx_port | 8 | 603 | 466 | 15 | 11 | 0 |
| tx_port | 8 | 1,282 | 993 | 44 | 38 | 1 |
| classifier | 8 | 2,146 | 1,412 | 92 | 12 | 2 |
| ingress_buffer | 8 | 4,018 | 2,475 | 127 | 36 | 19 |
| fabric | 1 | 16,017 | 11,944 | 24 | 16 | 0 |
| time_unit | 1 | 16,749 | 12,737 | 592 | 219 | 19 |
| host_if | 1 | 1,178 | 1,178 | 14 | 14 | 0 |

The main changes:

- LUT RAMs moved into block RAM where the unit had spare width or a spare block: the classifier's key match (two 7-bit chunk bitmaps read in two added lookup cycles), the buffer's header words, frame table and queue heads, the time unit's timestamp records.
- Comparators against constants and short counters written as logic instead of carry chains, since a chain whose carry-out feeds logic costs one more CCU2C in the packer.
- The fabric's arbiters keep an 18-bit backlog relative to core time, and one shared unit books the scheduled ends of all lanes.
- Counters with 16-bit halves (ports) or in block RAM (classifier).

Five units are above the targets set for this rework (classifier 1,300, ingress buffer 2,400, tx_port 950, fabric 9,000, time unit 10,000), and the fabric and time unit are far above the estimates of the requirements.

## Whole chip

| | bb24b1c | 3ae501a (partial merge) | 56b3983 |
|---|---|---|---|
| LUT4 (CCU2C counted twice) | 81,006 | 63,850 | 63,126 |
| TRELLIS_DPR16X4 | 2,739 | 1,137 | 1,025 |
| FF | 47,659 | 42,821 | 43,707 |
| DP16KD | 168 | 195 | 195 |
| TRELLIS_COMB in the packer | 101,864 (121%) | 73,346 (87%) | 71,970 (86%) |

Block RAM is now 195 of 208, which leaves 13 blocks, four of them for 802.1CB.

## Synthesis time

Synthesis of the flat switch spent 1,025 of its 1,528 seconds in `memory_libmap`. Yosys now reads the design with its hierarchy (`read_slang --keep-hierarchy`), maps memories per module and flattens afterwards. The same commit gave 81,009 LUT4 positions against 81,006, and the whole chip now takes 489 seconds at 56b3983. `make ci` on a clean clone with an empty HOME took 575 seconds at 045b8fb (8 passed, 0 failed), with synthesis and the pack check running beside the other steps.

## Out of context, grade 8

`make synth-ooc` at 045b8fb, static placer, seed 1:

| Unit | Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|---|
| rx_port | rx_clk | 166.7 | 201.17 | met |
| rx_port | clk_tx | 166.7 | 260.42 | met |
| rx_port | clk_core | 104.2 | 136.80 | met |
| tx_port | clk_tx | 166.7 | 179.34 | met |
| tx_port | clk_core | 104.2 | 118.81 | met |
| classifier | clk_core | 104.2 | 127.65 | met |
| ingress_buffer | clk_core | 104.2 | 108.77 | met |
| fabric | clk_core | 104.2 | 103.19 | missed by 1% |
| time_unit | clk_tx | 166.7 | 109.35 | missed |
| time_unit | clk_core | 104.2 | 117.54 | met |
| host_if | clk_core | 104.2 | 142.45 | met |
| host_if | qspi_sck | 66.7 | 141.74 | met |

At 045b8fb the time unit's worst paths ran from a gate engine's window flags through its stepping decision into the enables of its fetch registers, ten LUT levels, mostly routing. The engines then took their loss and late-swap flushes a tick later, formed the stepping outcome for a wrap and for a running tick side by side, and loaded the next list while the fetch waits. At 069b382 the same run gives:

| Unit | Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|---|
| time_unit | clk_tx | 166.7 | 129.67 | missed |
| time_unit | clk_core | 104.2 | 118.74 | met |

The unit's own runs of that rework, on its branch, gave 140.8 and 144.8 MHz on seeds 1 and 2, so the spread between netlists and seeds is about 15 MHz.

## Placement and routing

All runs used nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`, the committed LPF, one thread and `--timing-allow-fail`. Runs that were still routing when this record was written are given with the last iteration seen.

| Netlist | Placer | Router | Seed | Result |
|---|---|---|---|---|
| 3ae501a, 87% | static | router1 | 1 | placement legal in about 25 min; routing stopped after 1,087 s with 324,473 of 329,509 arcs left |
| 3ae501a, 87% | static | router1 | 2 | the same, stopped after 981 s with 327,077 left |
| 3ae501a, 87% | static | router2 | 1, 2 | stopped at iteration 6 with 39,317 and 38,007 overused wires |
| 56b3983, 86% | static | none | 1 | placement legal, picture below |
| 56b3983, 86% | static | router2 | 1 | 45,949 overused wires at iteration 9, rising again after 42,316 at iteration 5 |
| 56b3983, 86% | static | router2 | 2 | 48,091 overused wires at iteration 6 |
| 56b3983, 86% | heap, density 0.75 | router2 | 1 | 50,180 overused wires at iteration 7 |
| 56b3983, 86% | heap, ports 0 to 3 held left of column 63 and ports 4 to 7 right of column 66 | router2 | 1 | failed in placement: a classifier cell found no legal site in its region |
| 56b3983, 86% | static, the same regions | router2 | 1 | still in strict legalisation after 35 minutes, stopped |
| c3f2933, 86%, resets through DCCA | static | router2 | 1 | 36,889 overused wires at iteration 6, 37,279 at iteration 7 |
| c3f2933, 86%, resets through DCCA | static | router2 | 2 | 31,869 overused wires at iteration 7, rising to 35,050 at iteration 10 |

```
Info:     iter=1 wires=1301677 overused=112060 overuse=137137 archfail=NA
Info:     iter=5 wires=1418306 overused=42316 overuse=43559 archfail=NA
Info:     iter=9 wires=1468882 overused=45949 overuse=47296 archfail=NA
```

Router2's heat map (seed 2, iteration 6) shows the overuse spread over the whole die in broad bands rather than in one spot, mostly on the tiles' local input wires (9,070 wires used twice) and on the length-2 and length-6 tracks (7,695 H02, 10,248 V02, 7,630 H06). The nets with the most overused wires are the core reset (804), the constant one (299), the transmit-domain reset of the time unit (219) and the crossbar's source selects (60 to 80 each). The core reset has 15,629 sinks and the transmit reset 6,271, all on general routing, because nextpnr promotes only the twelve clocks to the sixteen global networks.

The static placer put the fabric at the left edge of the die and the time unit at the top right (picture, fabric red, ingress buffers blue, classifiers green, time unit orange, receive ports purple, transmit ports cyan, host interface grey). Every crossbar word from the right-hand buffers crosses the die twice, and the 2,673 head-length wires from all buffers converge on the fabric.

![placement, seed 1](2026-12-21-placement-56b3983.png)

After placement nextpnr estimated, for seed 1 at 56b3983:

```
Info: Max frequency for clock                     '$glbnet$clk_tx': 71.90 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_core': 51.62 MHz (FAIL at 78.12 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 123.23 MHz (FAIL at 125.00 MHz)
```

The other receive clocks were estimated at 134.5 to 199.2 MHz and `qspi_sck` at 140.8 MHz. These are placement estimates. No routed delay exists.

## Global networks

The global router of nextpnr routed only ten of the promoted nets onto global networks in every run: `clk_tx90`, `qspi_sck` and the eight receive clocks, on globals 0 to 9.

```
Info:     routing clock net $glbnet$clk_tx90 using global 0
Info:     routing clock net $glbnet$qspi_sck$TRELLIS_IO_IN using global 1
...
Info:     routing clock net $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN using global 9
```

`clk_core`, `clk_tx` and, at c3f2933, the two resets were promoted but never routed on a global network. nextpnr gives a net that drives anything other than a flip-flop clock (here the block RAM clock pins and the flip-flop resets) only one of globals 0 to 7, and those were already taken by the ten clocks that drive flip-flops alone. The two main clocks, with 36,109 and 10,271 loads, were therefore left to the general router. This was found after the runs above and is the first thing to fix: the pure clocks must take globals 8 to 15, for example by buffering them in the RTL so that the global router meets them after the four nets that need fabric globals. The lower overuse at c3f2933 cannot be credited to the reset buffers for the same reason.

A small design of ten clocks driving flip-flops and one clock driving flip-flops and a block RAM shows the same: the ten take globals 0 to 9 and the eleventh is promoted but not routed on a global. A DCCA in the RTL does not change it, because nextpnr promotes the buffer's output again. With `--no-promote-globals` and a DCCA in the RTL for every clock, all eleven were routed on globals, the block RAM clock on global 2 by the order of the cells, but router2 then failed to route one flip-flop clock from its DCC (`Failed to route arc 0.0 of net 'ckg[5]', from X0/Y0/G_CLKO_RDCC4`). The global assignment therefore needs its own small study before the next full run. Routing the seed 1 placement of 56b3983 again with the two main clock buffers moved to the head of the netlist's cell list did not change the order either (the receive clocks took globals 0 to 7 again), so the order does not follow the netlist file.

## Plan

- Routing demand. `clk_core`, `clk_tx` and the two resets onto globals 0 to 7, the pure clocks onto 8 to 15, the fabric held in a central region with each port's units on its own side (regions sized to the block RAM rows at Y 22, 46, 70 and 82), and the head lengths cross as one length per lane and cycle instead of 27.
- Area, towards 75% of the logic cells: the 16-word transmit lane FIFO, the classifier counters in a shared block, and the remaining gate-engine and fabric reductions.
- `clk_tx`: the gate engine's stepping decision registered a tick ahead (one engine alone reaches 140.7 MHz).
- `clk_core`: pipeline registers on the buses between the buffers, the fabric and the transmit ports, with latency added where the budgets have room.
