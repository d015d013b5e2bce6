# Area round of the whole switch

At e0dde41 the switch packed into 80,880 logic cells (`TRELLIS_COMB`) of 83,640 (96.7%), and neither placer left its legaliser. This round reworked eight groups of units for area, each without a change at its ports in any cycle, and merged them. Every rework was checked by a lockstep bench beside its version of 94baccb (the RTL of e0dde41) over at least 200,000 cycles on three seeds, with planted faults seen to fail, and by its unit tests, the short list and the full-length forms of its scenarios. The details are in the run record of each rework.

## Results

Whole switch, `make pack-check`:

| Figure | e0dde41 | 013016f |
|---|---|---|
| Logic cells after packing | 80,880 (96.7%) | 73,841 (88.3%) |
| of which logic, carry, LUT RAM | 64,136, 9,418, 7,326 | 56,677, 8,746, 8,418 |
| Flip-flops | 64,352 | 60,201 |
| LUT4 positions after synthesis (2 per CCU2C) | 72,064 | 64,079 |
| LUT RAMs (`TRELLIS_DPR16X4`) | 1,221 | 1,403 |
| Block RAMs | 201 | 201 |

Where the cells went, from the run records (logic cells by LUT4 + 2 x CCU2C + 4 per chain + 6 x DPR16X4):

| Rework | Record | Saving |
|---|---|---|
| queues (`buffer_voq`), head lengths in a LUT RAM per lane | `runs/2026-12-25-area-buffer-voq.md` | 310 a port, 2,480 in all |
| buffer top level and SECDED decoder | `runs/2026-12-25-area-ingress-buffer.md` | 277 a port on ports 0 and 4, more on the six without 802.1CB; 2,537 packed in the whole switch |
| fabric arbiters and fabric control | `runs/2026-12-25-area-fabric.md` | 728 packed |
| classifier | `runs/2026-12-25-area-classifier.md` | 41 a port packed out of context (1,283 to 1,242), with its own epoch LFSR |
| gate engine sites | `runs/2026-12-25-area-gate-port.md` | 253 in the time unit |
| transmit lane, MAC and output stage | `runs/2026-12-25-area-tx-lane.md` | 24 to 41 a port |
| host frame path, register tree, 802.1CB elimination | `runs/2026-12-25-area-misc.md` | 520 |

The classifier branch also gave the eight classifiers one shared epoch tick from `switch_core`. Its register would reach the rate-state sweep of every port in one core cycle, across the die, so that step was reverted on the merge. The transmit lane branch found the transmit FIFO's pointer difference, mapped to gates, the worst `clk_tx` path of the port on every placement, so the flow keeps the adders of `rtl/mac/bram_fifo.sv` on the carry logic as it does those of `rtl/time/` (c5fd0ab).

Out of context on 013016f, seed 1 of every unit (`make synth-ooc`), and seeds 2 to 4 of three:

| Unit | Clock | Seed 1 | Seeds 2, 3, 4 | e0dde41 or before, seed 1 |
|---|---|---|---|---|
| `ingress_buffer` | `clk_core` | 101.40 | 108.03, 97.13, 104.38 | 111.38 |
| `fabric` | `clk_core` | 107.16 | | 131.06 |
| `classifier` | `clk_core` | 128.62 | | 126.97 |
| `tx_port` | `clk_core`, `clk_tx` | 114.89, 180.25 | 116.25, 182.68; 118.51, 171.79; 120.99, 177.65 | 111.91, 170.07 |
| `time_unit` | `clk_tx` | 158.45 | 165.56, 146.07, 162.00 | 160.28 |
| `time_base` | `clk_tx` | 169.29 | | 169.29 |
| `engine_site` | `clk_tx` | 190.01 | | 185.77 |
| `host_frames` | `clk_core` | 125.30 | | 148.35 |
| `frer_eliminate` | `clk_core` | 112.87 | | 118.08 |

`rx_port`, `host_if`, `register_tree` and `frer_replicate` meet with wide margins. The ingress buffer misses 104.2 MHz on seeds 1 and 3. Seed 1 runs from the head lookup block RAM (4.10 ns clock to output) through the 8-bit cell-count sum, mapped to six LUT levels, into the count LUT RAM (9.86 ns). Seed 3 runs from the lane-ready register through the reader's issue and the select of the store rows' output reset (10.30 ns, 9 LUT levels). Both paths existed before, and each branch alone met seeds 1 and 2.

With the adders of `rtl/buffer/buffer_voq.sv` kept on the carry logic as well (a scratch copy of `flow/synth.tcl`, not committed), the ingress buffer meets 104.2 MHz on seeds 1 to 4 (114.63, 107.01, 109.57, 112.21 MHz), but packs into 3,412 logic cells against 3,219, about 1,540 more for the eight buffers. Yosys drops an attribute written on the SystemVerilog operator when it merges the adder into an `$alu`, so a single sum cannot be kept on carry by attribute, and the synthesis script can only name source files or lines.

Tests on 013016f: lint clean, `make test` 401 passed with the one known miss `mc_backlog_all`, the short list 26 of 27 and the full-length list 40 of 41 (the same miss, 5,719 of 11,200 copies lost, as on e0dde41).

## Placement

| Netlist | Fill | Placer, seeds | Outcome |
|---|---|---|---|
| 077c581 | 96.6% | HeAP, seeds 1 and 2 | no iteration finished in 20 minutes (seed 2) and 22 minutes (seed 1), stopped |
| merge of the first commits of the reworks | 88.8% | static, seeds 1 and 2 | global placement took 12 minutes, then `Strict legalising 91434 cells...` without an end for 61 minutes (seed 1) and 40 minutes (seed 2), stopped |
| the same | 88.8% | HeAP, seed 1 | no iteration finished in 27 minutes, stopped |
| the same | 88.8% | static without the relay pre-placement, seed 1 | `Strict legalising 93272 cells...` without an end for 60 minutes, stopped |
| 013016f | 88.3% | static and HeAP, seed 1 | see below |

The static placer's legaliser places the largest macros first and then every other cell at a random free site near its solver position, widening the search and ripping up cells only when the search radius grows past a limit that doubles over time. It gives up with an error after eight times as many placement steps as there are cells, so it ends, but not within an hour at this fill. On the netlist of 077c581 the flip-flops alone need 33,503 of the 41,820 slices, counted by their clock, set/reset and enable sets (3,928 sets, 1,431 of them single flip-flops), so the last LUT and flip-flop pairs find few slices whose set they match. The placement of c429fdc at 77% legalised in minutes. No placement picture exists for this round.
