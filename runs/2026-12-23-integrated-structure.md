# Structural timing changes on the whole switch, grade 8

The register tree, the registers at both ends of every port-to-fabric signal with a crossbar stage on each side of the die, the local tick count and timer copies at each port and the registered request path of the time base were merged and placed and routed together for the first time. We ran four flows on the netlist of c429fdc and one on bb809a4, which adds two fixes found in the first routed result. Every run used `TIMING_ALLOW_FAIL=1` and synthesis of c429fdc or bb809a4 as `make synth` writes it.

## Utilization (c429fdc)

| Resource | Used | Device | Use |
|---|---|---|---|
| `TRELLIS_COMB` | 64,199 | 83,640 | 77% |
| LUT4 positions after synthesis (CCU2C counted twice) | 55,555 | 83,640 | 66% |
| `TRELLIS_FF` | 52,215 | 83,640 | 62% |
| `TRELLIS_RAMW` (LUT RAM) | 1,041 | 10,455 | 10% |
| DP16KD | 195 | 208 | 94% |
| IO | 127 | 365 sites | 35% |
| DCCA | 16 | 56 | |

The structural changes added 7,933 flip-flops (44,282 at 960803b) and about 700 LUT4 positions.

## Runs

| Run | Netlist | Flow | Seeds | Outcome |
|---|---|---|---|---|
| A | c429fdc | as on main at b2c2493: placement and routing without timing, no regions | 1, 2 | seed 2 routed with no overuse after 349 iterations (router2 2,705 s); seed 1 fell to 145 overused wires at iteration 450, rose again to 1,507 at 687 and was stopped |
| B | c429fdc | timing-driven placement and routing with the regions of `flow/regions.tsv` and rows for the crossbar's side stages | 1 to 4 | every seed stopped after `Strict legalising 77661 cells...` with no progress for 18 minutes |
| B2 | c429fdc | as B without the side-stage rows (the flow of the regions branch as it legalised on b2c2493) | 1, 2 | the same, stopped after 35 minutes |
| C | c429fdc | timing-driven placement and routing, no regions | 1, 2 | seed 2 routed with no overuse after 412 iterations; seed 1 after 478 (router2 3,401 s) |
| D | bb809a4 | as C | 1, 2 | placed; routing stopped at iterations 34 and 37 (6,125 and 4,972 overused wires) once C had shown the reset paths below, fixed in 94f1e63 |
| E | 94f1e63 | as C | 1, 2 | placed with estimates of `clk_tx` 98.13 and 98.73 MHz and `clk_core` 52.40 and 58.26 MHz; routing did not converge: overused wires 4,399, 2,919, 3,340, 3,636 at iterations 100, 200, 300, 400 on seed 1 and 4,133, 3,026, 2,993, 4,267 on seed 2, still 4,151 and 3,842 at 416 and 435 when the session ended |

## Clocks

Routed Fmax in MHz, with the placer's estimates of C and D for comparison:

| Clock | Target | A seed 2 (untimed) | C seed 1 | C seed 2 | 960803b, seeds 1 to 3 (untimed) |
|---|---|---|---|---|---|
| `clk_core` | 78.125 | 51.96 | 62.04 | 58.72 | 40.90 to 44.18 |
| `clk_tx` | 125 | 75.17 | 78.24 | 87.82 | 68.66 to 71.62 |
| receive clocks | 125 | 128.01 to 165.65 | 132.57 to 190.08 | 148.63 to 200.64 | 129.12 to 175.25 |
| `qspi_sck` | 50 | 97.90 | 92.80 | 109.37 | 91.99 to 97.62 |

| Placement estimate | C seed 1 | C seed 2 | D seed 1 | D seed 2 |
|---|---|---|---|---|
| `clk_core` | 63.30 | 60.45 | 70.49 | 69.88 |
| `clk_tx` | 71.37 | 73.31 | 78.61 | 84.01 |

The two fixes of bb809a4 (below) raised the placer's estimate by 10 to 15% on both clocks. The routed `clk_tx` of C ran 10 to 20% above its estimate and `clk_core` 2 to 3% below it.

Placement pictures: `2026-12-23-placement-c429fdc.png` (A, seed 2) and `2026-12-23-placement-c429fdc-timing-driven.png` (C, seed 2).

## Worst paths of A, seed 2, and what was done

`clk_core` (19.25 ns): from `u_fabric.u_xbar.lane_ready_out` across the die (6.63 ns of wire from X31/Y79 to X79/Y25) into port 5's buffer, and through six LUTs of the reader's issue logic into a store-row block RAM's `RSTB`. Each buffer registers `lane_ready` on entry, so the crossing should end in a register at every buffer, but the eight input registers have equal inputs and `opt -full` merged them into one set of nine flip-flops, which then reached every buffer. The register is kept since bb809a4 (`(* keep *)` on its own process), which a small Yosys test showed to stop the merge. We then counted, in the netlist of c429fdc, every flip-flop whose output reaches three ports or more. The rest are sources of broadcasts that end in a register at each port (tick count, timer state, cycle table slave data, register tree requests, `ct_delay`), apart from the reset synchronizer outputs `xrst_tx`, `xrst_core` and `rst_*_hard`, which reach every port off the global networks.

`clk_tx` (13.30 ns): inside port 5's transmit FIFO, from the synchronized write pointer through a chain of nine XOR LUTs (`wr_decoded[9]` to `wr_decoded[0]`) into `wr_bin_at_rd`, 11.29 ns of it routing across the port's region. The decode kept every decoded bit as a net, to give the mapper anchors, and the mapper built each bit from the one above it. Since bb809a4 only the parities of groups of four Gray bits are kept, and each bit is formed from the groups above it and the bits of its own group, at most three LUT levels.

The receive clocks (128.01 to 165.65 MHz) and `qspi_sck` (97.90 MHz) meet their targets.

## Worst paths of C, seed 2

With timing-driven placement the worst path of each clock was a reset synchronizer's output on general routing:

```
clk_tx    clk-to-q 0.40  u_core.u_time.u_rst_tx_hard.rst
          routing 10.70  net u_core.u_time.rst_tx_hard (10,9) -> (99,93)
          setup    0.29  u_core.g_port[7].u_rx.u_heartbeat ... LSR          11.39 ns
clk_core  clk-to-q 0.40  u_core.u_time.u_xrst_core.rst
          routing 14.13  net u_core.u_time.xrst_core (120,44) -> (30,40)
          then five LUT and carry levels into u_core.g_port[1].u_tx.u_lane.in_count   17.03 ns
```

Every unit has its own `reset_sync` for the resets it needs, placed to release next to its logic, but synchronizers with the same clock and the same asynchronous source have equal inputs, and synthesis merged them: the `clk_tx` resets of the sixteen receive and transmit ports into the time unit's `rst_tx_hard`, the transmit FIFO resets into the crossing resets `xrst_core` and `xrst_tx`, and the configuration resets of the classifiers and buffers into the core's `rst_core_hard`. One flip-flop then drove every port across the die. `reset_sync` keeps its process since 94f1e63, which stops the merge. Run E (below) places and routes that netlist.

No hold violation was listed on seeds 1 and 2 of C (`scripts/timing_report.py --hold`), whose routing ran timing-driven. nextpnr gives no hold slack, so no margin is known.

## Regions

The regions hook gives every member of a packed block the region that most of the block has, and with it the legaliser finished all four seeds of b2c2493 in 2 to 9 minutes. On c429fdc it reported fills of 50 to 60% for the port regions, 27% for the fabric and 56% for the time region, and then the legaliser made no progress in runs B and B2. We did not find the cause. Candidates are a kind of packed block that the hook does not know, or a cell type whose sites run short inside a region (the engines' LUT RAMs moved from the time region to the port regions with `engine_site`). `make pnr` therefore runs without regions since 9bafd9d, and `make pnr REGIONS=on` applies them.

## Not run

Seeds 3 and 4 of every flow, a hold margin (nextpnr lists violations only), the routed delays of the clock crossings, `ecppack` on these results, and any run on the RTL after bb809a4 (the review fixes of 0c3c876 and the gate engine of bfb143d).

## Run E

Keeping the reset synchronizers apart raised the placer's `clk_tx` estimate from about 79 to 98 MHz, but its `clk_core` estimate fell from about 70 (D) to 52 and 58 MHz, and routing stalled at 3,000 to 4,000 overused wires after 200 iterations, where C had converged. The placer prints no critical path, so the new `clk_core` limit and the congestion were not traced. The next run must read the router2 heat maps of E (`scripts/congestion_report.py`) and the estimate's worst paths before anything else is changed.
