# Cross-die register hops found in the placement, and what fixing them gained

Run E (94f1e63) placed with `clk_core` estimated at 52 to 58 MHz and `clk_tx` at about 98 MHz, and its routing did not converge. The placer prints no path, so we ran two more flows and read the placements themselves. All runs used `TIMING_ALLOW_FAIL=1`, timing-driven placement and routing without regions, and four seeds side by side.

| Run | Netlist | Outcome |
|---|---|---|
| F | fbbc72f (E's RTL with a renamed term in `gate_port`) | placed on seeds 1 to 4; routing stopped at iterations 189 to 226 with 2,774 to 4,030 overused wires, still falling by about 10 an iteration |
| G | 49577d3 (the fixes below, first form of the relay script) | every seed stopped after placement with `post-placement validity check failed for Bel 'X88/Y17/SLICEA.K0' (no cell)`; no estimate printed |
| G2 | 8e55677 (relays in slice pairs, checked legal at binding) | placed on seeds 1 to 4; routing at iterations 110 to 115 with 8,341 to 9,136 overused wires, falling by about 10 an iteration, when this record was written (E had 3,000 to 4,000 at that point) |

## What the placements showed

`scripts/path_estimate.py` ranks register paths of a placed netlist by a distance model. On E, seed 1, and on F it gave:

- `clk_core`, about 19 ns: the cycle table read. The eight table block RAMs sit at their ports, and their read words were ORed across the die into one register (`word_q`) in the same cycle.
- `clk_core`, about 15 ns: `u_buf.f_ok[2:1]`, two flip-flops that every ingress buffer sets to 1 after reset. Synthesis had merged the eight buffers' pairs into one, and that pair at (76, 31) fed the issue logic of every buffer, down to a store-row RAM's `RSTB` at (22, 82).
- `clk_tx`, 10 to 11 ns: broadcast lines from the time unit. The first stage of each line (`tick_copy` line 0 in every transmit port, the timer copy and sweep lines in every engine site) had been placed next to its port, so the first hop was 76 to 113 tiles for the tick count and up to 142 tiles for the sweep. The wirelength cost of a two-stage line is the same anywhere between its ends.

A one-off count over E's placement of every flip-flop whose output travels 60 tiles or more found 410, nearly all of them time-unit broadcasts, the register tree's command registers and the crossbar's `lane_ready_out`.

## Fixes (49577d3, 8e55677)

- `flow/nextpnr_relays.py` fixes the first stage of each line between the time unit and a port, a flip-flop fed on its bypass input straight from a flip-flop of the other side, half way between the time base's block RAMs and the block RAMs of the far unit. 1,606 flip-flops in 29 groups on 8e55677. Stages go in pairs of equal clock, reset and enable into both flip-flops of a slice and are checked legal at binding. The first form took one flip-flop per slice and left the other to the placer, which gave run G's illegal slice.
- Each engine site registers the cycle table request and its read word, and the slave acknowledges with its write enable. Reads and writes take 6 cycles.
- The buffers' constant word flags have a kept process of their own.

## Placer estimates

| Clock | Target | F seeds 1 / 2 / 3 / 4 | G2 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| `clk_core` | 78.125 | 63.30 / 57.43 / 61.14 / 55.08 | 71.14 / 78.02 / 71.14 / 71.45 |
| `clk_tx` | 125 | 98.24 / 93.14 / 95.34 / 95.34 | 90.16 / 90.66 / 85.89 / 90.66 |
| lowest receive clock | 125 | 121.20 (seed 3, `rx_clk[6]`) | 115.89 (seed 4, `rx_clk[0]`), 124.18 (seed 1, `rx_clk[2]`) |
| `qspi_sck` | 50 | 129.23 to 135.56 | 122.55 to 137.25 |

`clk_core` rose by 13 to 36% and reaches its target on seed 2 in the estimate. `clk_tx` fell by about 5%. The routed figures of C ran 10 to 20% above the estimate on `clk_tx` and 2 to 3% below on `clk_core`. Picture of G2, seed 2: `2026-12-23-placement-8e55677.png`.

## What limits G2 (seed 2, `scripts/path_estimate.py`)

- `clk_tx`: the gate engine's own logic in site 6 (`steady_commit`, 8 cells deep), and timer copy bits that pass a LUT between the time base and the site, so the relay rule does not see them.
- `clk_core`: the buffer's queue pick (`u_voq.pick_len`), the register tree's group hits from the master's address at (88, 14), the time base's holdover register behind the tree, and the classifier's stream RAM address, whose bank bit is the time base's `core_bank` register taken unregistered into all eight classifiers.

## Not run

Routing of G2 to the end (still running when this record was written, and not converging). Its overuse fell more slowly than E's, so the relays' fixed slices may cost routability; that was not traced, seeds of G2 routed to a hold report, any run on the RTL with store-and-forward multicast, 802.1CB and the host frame path merged (72,232 LUT4 positions after synthesis, 86% of the device, 201 block RAMs; `make pack-check` passes on it). The next fixes from the list above are a registered, relayed `core_bank` in each classifier and relays for the timer copy bits behind a LUT.
