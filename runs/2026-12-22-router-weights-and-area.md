# Router weights and the merged area reworks, speed grade 8

The switch at 8d5cd9e carries the area reworks of the fabric (54b3ee0), the time unit (302e48f), the ingress buffer (1712bbf) and the ports (7fb12e2). `make synth` gives 54,758 LUT4 positions (4,434 of them in CCU2C), 1,041 TRELLIS_DPR16X4, 43,570 flip-flops and 195 of 208 DP16KD. nextpnr packs them into 63,338 of 83,640 logic cells (76%, `TRELLIS_COMB`), against 67,063 (80%) at 5a1222e. All runs used nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`, the committed LPF, the static placer, router2, one thread and `--timing-allow-fail`. None of them produced a routed result.

## Router weights

With its default weights router2 doubles the weight of present congestion every iteration. On every earlier run the overuse fell for six to eight iterations and then grew again. With `--router2-alt-weights` that weight stays constant and the history cost does the work. On the placement of 5a1222e, seed 3, the alternate weights went from 63,787 overused wires in iteration 1 to 23,423 in iteration 30 and 22,883 in iteration 38, while the default weights reached 28,270 at best and then diverged. Two other default-weight settings on the same placement also diverged (`router2/currCongWeightMult` 1.3, best 27,555, and `router2/bbMargin` 8 with a multiplier of 1.5, best 26,401). The flow has used the alternate weights since 8d5cd9e.

## Runs at 8d5cd9e

| Weights | Seed | Iteration 1 | Lowest (iteration) | Last seen (iteration) | `clk_core` estimate MHz (78.125) | `clk_tx` estimate MHz (125) |
|---|---|---|---|---|---|---|
| alternate, `make pnr` | 1 | 56,378 | 9,762 (228) | 9,841 (234) | 49.86 | 77.44 |
| alternate, `make pnr` | 2 | 57,595 | 10,984 (146) | 11,365 (151) | 47.64 | 78.03 |
| alternate, `make pnr` | 3 | 56,473 | 5,853 (324) | 6,345 (398) | 47.65 | 80.73 |
| alternate, `make pnr` | 4 | 57,350 | 10,772 (241) | 11,143 (293) | 46.14 | 89.19 |
| default | 1 | 93,880 | 13,448 (11) | 35,032 (22), stopped | 49.86 | 77.44 |
| default | 3 | 93,539 | 11,003 (12) | 28,860 (25), stopped | 47.65 | 80.73 |

The frequencies are nextpnr's estimates after placement. Four points less utilization cut the lowest overuse of the default weights from 28,270 to 11,003 and that of the alternate weights on seed 3 from 22,883 at iteration 38 to 9,579 at iteration 40. With the alternate weights the overuse still falls, but after iteration 150 it moves up and down by several hundred around a slow decline, so these runs will not converge in useful time. The four runs were stopped by hand after about four and a half hours, and the two default-weight runs once they had diverged. No routed netlist was written, so this record has no placement picture and no critical path report.

## Cause

router2 scales the present-congestion term of a wire by 1 - c², where c is the criticality of the arc being routed (`score_wire_for_arc` and `crit_weight` in `common/route/router2.cc` of nextpnr). The criticality is taken relative to the worst slack of the clock domain. With `clk_core` estimated at 46 to 50 MHz against 78.125 MHz, the arcs of many long paths have a criticality near 1, so they take their shortest route whatever its congestion and only the slowly growing history cost moves them. This fits the runs: the overuse falls fast while the weight of present congestion is small, and stalls at the critical nets.

The `timing_driven` setting turns the criticality off in the router, but it is read from the same setting as the placer's, and the static placer without it did not converge at a667cb2. The Python API of this nextpnr has no access to the settings (`ctx.settings` does not exist, tried in a pre-route script), so the router cannot be switched alone inside one run.

## Plan

- Route without criticality: place with timing, write the placement, and route it in a second run with timing off. Routing a written placement failed once at b186339 on an arc inside one slice, which must be understood first. Loosening the clock constraints of one run would not help, since the criticality is relative to the worst slack of each domain.
- Area. Every point of utilization still counts. The per-port counters of the classifier, the receive port and the transmit port can share one store per port (about 1,200 to 2,000 logic cells), and the fabric proposes one head per ingress port per lane (about 3,000, with a change of the buffer contract, `doc/units/fabric.rst`).
- Timing. The placement estimates are far from both core clocks, so the first routed result will be slow. Pipeline registers on the buses between the buffers, the fabric and the transmit ports come after it.
