# Floorplan, timing-off routing and the register decoder, speed grade 8

These runs follow `runs/2026-12-22-router-weights-and-area.md`, where router2 stalled at 5,853 to 10,984 overused wires because critical arcs ignore congestion. All runs used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8`, the committed LPF, `--no-promote-globals`, the global network hook, the static placer, one thread and `--timing-allow-fail`. Netlists came from `make synth` at four commits: 88f1ed7, 46f70ed (transmit discard fix), 86eb766 (register replies) and edc88b2 (request copies, reverted by 8a74b4b, so the RTL at the end of these runs is that of 86eb766). None of them had produced a routed result when this record was written.

## Routing a written placement

Placing with timing and routing the written placement in a second run with `timing_driven` cleared keeps the timing-driven placement and takes criticality out of router2's congestion cost. nextpnr reads the settings stored in the written netlist over its command line, so the setting is cleared in the JSON (`scripts/route_settings.py`). The first routing runs of the placements of 88f1ed7, seeds 3 and 4, stopped in the first iteration:

```
ERROR: Failed to route arc 3.0 of net 'u_core.g_port[1].u_tx.ends_pop_..._LUT4_Z_C[0]', from X40/Y14/Q7_SLICE to X40/Y12/B7_SLICE.
```

The same failure, on another arc of the same transmit port, came with timing left on, so it was the read-back and not the setting. A tiny test design routed from a written placement, so the cause is in this netlist's cells. Binding every logic cell again in a pre-route hook (`flow/nextpnr_rebind.py`) made the run route past the first iteration. In nextpnr's source, binding a logic cell sets the slice's rule for permuting LUT inputs. The exact state that the read-back left was not traced.

A second trap came with the first `make pnr` of the new flow (08b5285 on the netlist of 86eb766). The placement run had no `--router`, so the netlist stored router1, and the routing run used router1 despite its own `--router router2`. Router1 left 59,337 of 282,803 arcs to route after 1,262 s and was stopped. Since 4172e20 the router settings go to both runs.

## Timing off in the router

| Placement | Router timing | Weights | Overused, iteration 36 to 40 | Lowest (iteration) | Outcome |
|---|---|---|---|---|---|
| 88f1ed7 seed 3, timing-driven | on (earlier record) | alternate | 9,579 (40) | 5,853 (324) | stalled |
| 88f1ed7 seed 3, timing-driven | off | alternate | 7,517 (36) | 4,533 (161) | stopped at 164 |
| 88f1ed7 seed 3, timing-driven | off | default | | 10,622 (11) | diverged, 21,143 at 20 |
| 88f1ed7 seed 4, timing-driven | off | default | | 17,172 (9) | diverged, 27,400 at 16 |
| 88f1ed7 seeds 1, 2, `--no-tmdriv` | off | default | | 12,811 (10), 11,854 (10) | diverged |
| 88f1ed7 seeds 1, 2, `--no-tmdriv` | off | alternate | | 7,690 (63), 5,763 (129) | stopped |

Without criticality the alternate weights gain about a fifth at equal iterations, but the default weights still diverge. Without the floorplan, timing-driven placement routed no worse than placement without timing. With it, the order turned (next section).

## Block RAM floorplan

Left to the placer, each buffer's 19 block RAMs were spread over two or three block RAM rows and up to 90 columns, and the buffer's own arcs longer than 20 tiles averaged about 40 tiles from driver to sink (88f1ed7, seed 3). `flow/nextpnr_floorplan.py` fixes every block RAM before placement, each port on the outer 24 sites of the half row nearest its pins (`flow/block_ram_plan.tsv`, `doc/flow.rst`).

| Netlist, seed, placement | HPWL after legalisation | Wire length after refinement | `clk_core` MHz (78.125) | `clk_tx` MHz (125) |
|---|---|---|---|---|
| 88f1ed7, 1, timing-driven | 768,434 | 634,270 | 49.86 | 77.44 |
| 88f1ed7, 1, timing-driven, floorplan | 620,851 | 567,851 | 46.81 | 73.88 |
| 88f1ed7, 3, timing-driven | 750,240 | 615,965 | 47.65 | 80.73 |
| 46f70ed, 2, timing-driven, floorplan | 623,784 | 571,225 | 46.54 | 70.03 |
| 88f1ed7, 2, `--no-tmdriv` | 682,105 | 570,744 | | |
| 46f70ed, 1, `--no-tmdriv`, floorplan | 591,568 | 542,495 | | |
| 46f70ed, 3, `--no-tmdriv`, floorplan | 595,290 | 545,729 | | |

The floorplan cuts the wire length by a tenth to a fifth but does not move the timing estimates, whose worst paths are set by logic depth and by the units without block RAMs (below). It helps routing most:

| Netlist, seed | Placement | Overused at 67 to 79 | Lowest (iteration) | Last seen (iteration) |
|---|---|---|---|---|
| 88f1ed7, 2 | `--no-tmdriv`, no floorplan, one run | 7,339 (63) | 5,763 (129) | 6,086 (145), stopped |
| 46f70ed, 1 | `--no-tmdriv`, floorplan, one run | 4,234 (67) | 1,052 (552) | 1,316 (624), running |
| 46f70ed, 3 | `--no-tmdriv`, floorplan, one run | 4,150 (79) | 1,581 (385) | 1,819 (431), running |
| 86eb766, 2 | `--no-tmdriv`, floorplan, one run | 4,176 (74) | 1,466 (399) | 1,653 (416), running |
| 86eb766, 4 | `--no-tmdriv`, floorplan, one run | 3,905 (82) | 1,326 (399) | 1,452 (455), running |

With the floorplan, the timing-driven placements of 86eb766 (seeds 1 and 3, routed without timing) had 6,013 and 6,834 overused wires after 53 and 50 iterations, against 4,905 to 5,160 for the placements without timing at iteration 53, and 3,881 and 4,617 at their lowest after about 100 iterations, where the placements without timing had 3,428 to 3,686 at iteration 104. The flow keeps timing-driven placement for now, since placement without timing gives up the timing that the ports need later; if regions do not close the gap, the flow's placement goes without timing until the design routes.

The heap placer with a density limit of 0.7 (`--placer-heap-beta 0.7`, floorplan, 46f70ed seed 1) routed worse, 16,650 overused wires at its lowest after 25 iterations, and was stopped.

## Paths

nextpnr gives no path report before routing, so `scripts/path_estimate.py` ranks the paths of a written placement with a distance model. Its delays are longer than nextpnr's estimate and are only used to order paths. At 88f1ed7 and 46f70ed the slowest `clk_core` paths all ended in the register read data: about 30 LUTs in a row from a slave's read register into the host interface. The register decoder chose the reply with a priority chain over its 50 slaves (`for ... if (sel_held[i]) m_rdata <= s_rdata[i]`), and the mapper kept it as a chain. An AND-OR per port group under kept nets (86eb766) brought that path to 7 cells, and the `clk_core` estimate from 46 to 50 MHz to 51.93 and 52.28 MHz (seeds 1 and 3).

The next paths ran from the decoder's address register through one LUT of port 7's classifier to the counter flush of every other classifier, across the chip. Synthesis had merged the eight classifiers' identical address decoders into shared cells. At edc88b2 each slave group had its own copy of the request, loaded only for its own requests, so the copies differed and could not be merged. The estimates of seeds 1 and 2 were then 45.73 and 49.37 MHz, against 51.93 MHz on seed 1 at 86eb766. The load enables of the copies now ran from the central decode across the chip, and the slowest paths were the register bus between the decoder and the groups in both directions (8 cells, the reply acknowledge through four hops between x 31 and x 95). The change was reverted (8a74b4b).

The paths left in the estimates of 86eb766 seed 1:

| Clock | Path | Cells | Cause |
|---|---|---|---|
| `clk_core` | time base `load_ready` to `grant_low` and the `moment_log` block RAM address | 8 | the time base spreads over the top of the chip, 9,700 cells without a region |
| `clk_core` | gate engine fetch to `word_q` | 4 | same, across the gate engine |
| `clk_core` | fabric crossbar `lane_ready_out` to a buffer's block RAM read address | 7 to 8 | crossbar in the middle, buffers at the edges |
| `clk_core` | buffer queue `load_pick` to `head_set` | 8 to 10 | buffer and its queue memories apart |
| `clk_tx` | gate engine and time base | | the same spread, 70 to 83 MHz in nextpnr's estimate |

## Placement

The placement of 86eb766, seed 1, with the floorplan (time unit orange, fabric red, buffers blue, classifiers green, receive ports purple, transmit ports cyan, host interface grey):

![placement](2026-12-22-placement-86eb766.png)

## Plan

- Routing. The floorplan brought the lowest overuse from 4,533 to 1,052 wires. Since then it has moved between about 1,000 and 1,800 without a clear trend. A heat map of the routing of the timing-driven placement of 46f70ed, seed 2, without timing (`--router2-heatmap`, the map of iteration 31 with 9,968 overused wires) puts most of the overuse at x 32 to 56, y 24 to 48. That is where the placer put all eight egress arbiters of the fabric, and the nets with the most overuse are the arbiters' binding state and the buffers' head lengths (`len_q`). Each arbiter takes 264 bits of head lengths from the eight buffers, so the eight side by side draw 2,376 wires into one patch. A run with each arbiter held to a region between its own port's buffer and the centre (86eb766, seed 2, `--no-tmdriv`, regions set by a pre-place script that was not committed) routed no better: 5,515 overused wires at iteration 50 against 5,160 without regions, and 4,539 against 4,538 at iteration 70. No heat map of that run was taken. Since moving the arbiters did not lower the overuse, their inputs are the next thing to shrink. Replacing the head-length buses by a length lookup in the buffers' head memory would remove most of those wires.
- Regions. The time unit and the fabric's egress arbiters have no block RAM to hold them: the gate engine and time base spread over the whole top edge, and all eight arbiters sit left of centre. Regions for the time unit, the arbiters next to their transmit ports and the crossbar between the buffer rows come next.
- `clk_core`. After the reply fix the estimate is 51.93 and 52.28 MHz (86eb766, seeds 1 and 3). The register bus needs a register stage next to each slave group in both directions, which adds two cycles to every register access and has to be checked against the read turnaround budget of `doc/units/host_if.rst`. Pipeline registers between the crossbar and the buffers' read addresses, and inside the time base's request path, come with the regions.
- `clk_tx`. The gate engine and time base paths need the regions first; the unit alone missed 166.7 MHz out of context at 142 to 154 MHz (e910c08).
- Area. 76% of the logic cells is still high for this router. The lane input FIFOs take 272 of the 1,041 LUT RAMs, and the counter stores 208; one block RAM per port for all of a port's counters would free about 1,250 logic cells and use 8 of the 13 free block RAMs.

The placements of 86eb766, seeds 1 and 3, from the two-run flow at 08b5285 were routed again without timing and with router2 once the router setting was found: 3,881 and 4,617 overused wires at their lowest after 104 and 102 iterations, still running when this record was written. The two-run flow with the router settings in both runs (4172e20) placed seeds 1 and 2 of edc88b2 and was stopped when that RTL was reverted.

Not run: none of these runs has a routed result, so no critical path report from nextpnr, no hold figure and no bitstream exist. The runs marked running were still going when this record was written.
