# Flip-flop control groups and placement of the whole switch

At 88 to 91% of the logic cells neither placer of nextpnr 0.11.1 finished the whole switch. The static placer stayed in `Strict legalising ...` for hours, and HeAP stopped with

```
ERROR: Unable to find legal placement for cell 'u_core.g_port[2].u_cls.u_keys.group_low_TRELLIS_FF_Q_4' of type 'TRELLIS_FF' after 128242 attempts
```

That cell was a flip-flop with a synchronous reset net of its own.

## Cause

A probe with the Python API of nextpnr bound two flip-flops of the packed switch into one logic tile and asked `isBelLocationValid`. In this nextpnr every flip-flop of a tile (4 slices, 8 flip-flops) must have the same CLK and LSR net and the same modes, while CE may differ between slices but not within one. A flip-flop whose (CLK, LSR) group has only one member therefore takes all eight flip-flop sites of its tile, and the LUTs of that tile can only take logic that feeds no flip-flop or feeds a compatible one.

Yosys takes any data bit that forces a register to a constant as a synchronous reset. In `stream_keys`, for example, `group_low` is forced by `lowest4(match)`, and each such register gets an LSR net of its own. The netlist of 013016f had 60,201 flip-flops in 679 groups. Of its 523 synchronous groups (6,375 flip-flops), 147 were single flip-flops and 17 were pairs, and 128 of the singles sat in `stream_keys` (16 a port). Running `dffunmap -srst-only` on every flip-flop removed all 523 groups but cost 5,371 logic cells (76,061 to 81,432, 97.4% of the device).

## What was tried

The trial flow (74a8b18) stopped synthesis before `map_ffs`, wrote the fine flip-flops with a synchronous reset to JSON, and `scripts/reset_groups.py select` grouped them by clock, reset net and polarities. A `$_SDFFCE_` is also grouped by its enable, because legalisation ANDs the enable into its reset. Every group with fewer flip-flops than a set load (`reset_min_load` in `flow/synth.tcl`) was listed in a selection file, which Yosys read back (`select -read`) and handed to `dffunmap -srst-only` before `map_ffs` ran. `scripts/reset_groups.py count` reads a netlist and prints the groups by LSR mode, the singles and pairs, and two lower bounds on the flip-flop tiles: one from (CLK, LSR, mode) groups of 8, and one where the CE of each slice is taken into account.

## Results

All builds are of 4c0ab01 (the base of the branch) with `make BUILD=<b> pack-check`, synthesis included, four side by side in about 13 minutes. A load of 1 selects nothing, which leaves the netlist as the flow of main builds it.

| Reset minimum load | 1 (main) | 4 | 8 | 16 |
|---|---|---|---|---|
| Flip-flops moved to logic (fine groups) | 0 | 325 (212) | 526 (256) | 1,736 (368) |
| Logic cells after packing | 76,009 (90.9%) | 76,018 (90.9%) | 76,177 (91.1%) | 77,274 (92.4%) |
| Flip-flops | 60,345 | 60,345 | 60,345 | 60,345 |
| Synchronous groups | 523 | 311 | 267 | 155 |
| Single and paired groups | 147, 60 | 0, 43 | 0, 43 | 0, 43 |
| All (CLK, LSR, mode) groups | 680 | 468 | 424 | 312 |
| Flip-flop tiles by (CLK, LSR), of 10,455 | 7,898 | 7,732 | 7,713 | 7,649 |
| The same with CE per slice | 8,165 | 7,991 | 7,972 | 7,909 |

The pairs that remain are asynchronous groups. At a load of 8 no synchronous group under 8 flip-flops is left, against 256 before (147 of 1, 17 of 2, 48 of 3, 27 of 4, 9 of 5 and 8 of 6). Moving the resets of up to 7 flip-flops costs 168 logic cells, and going to 16 costs 1,265, so 8 was the load placed. `count` finds 147 asynchronous groups where a count by (CLK, LSR, SRMODE) alone finds 146, because it also keeps groups with a different `CLKMUX` or `LSRMUX` apart.

## Placement

Two placements ran at a time, each on one core, beside one placement of another netlist on a machine of 15 cores.

- `make BUILD=<b> SEED=1 TIMING_ALLOW_FAIL=1 <b>/pnr/seed1/done` on the netlist of load 8, which is the static placer with the pre-placement of the flow (global buffers, block RAM floorplan, relays) followed by routing.
- HeAP by hand on the same netlist with the placement flags of the Makefile, `--placer heap --placer-heap-cell-placement-timeout 10000 --no-route`.
- The same two runs on the netlist of load 16, to see whether a deeper cut changes the outcome.

| Netlist | Placer | Start | Outcome |
|---|---|---|---|
| load 8 | HeAP | 06:05 | error after 18 min 33 s (197,580 attempts) on `u_core.g_port[6].u_buf.rfree_tail_TRELLIS_FF_Q_5` |
| load 8 | static | 06:05 | 690 global iterations, `Strict legalising 92251 cells...` at 06:16 (overlap COMB 10.7%, FF 2.9%), stopped at 08:02 after 1 h 46 min in the legaliser with no further output |
| load 16 | HeAP | 06:28 | error after 4 min 35 s (10,001 attempts) on `u_core.g_port[5].u_buf.u_rst_config.rst_TRELLIS_FF_Q` |
| load 16 | static | 06:43 | 663 global iterations, `Strict legalising 93190 cells...` at 06:56 (overlap COMB 11.3%, FF 2.4%), stopped at 08:02 after 1 h 6 min in the legaliser with no further output |

Neither cell that HeAP could not place has a small control group now:

- `rfree_tail` bit 5 of port 6 is in the largest group of the chip, `clk_core` without LSR (16,590 flip-flops), with CE `ev_load` shared by 19 flip-flops. Its D comes straight from the frame table block RAM (`frame_table.0.0`), which the floorplan fixes, so it has no LUT of its own and is wanted next to that block RAM column.
- `rst` of the configuration reset synchronizer of port 5 is in the group of `clk_core` with the asynchronous `arst` (36 flip-flops, one CE), which is spread over all the ports.

The budget of HeAP is not the number given on the command line. nextpnr takes the option as a divisor and allows max(10,000, n² / divisor) attempts per cell for n cells of the context, and n² overflows a 32-bit integer on this design. The load-8 netlist (n near 138,404) got 197,579 attempts, the load-16 netlist got the floor of 10,000, and the netlist of 013016f got 128,241. The two HeAP results are therefore not a comparison of the netlists.

In the nextpnr source of the static placer (read upstream, not checked line by line against 0.11.1) the legaliser places the largest blocks first and binds each placed block firmly. For a block (a LUT with its flip-flop, or a chain) it tries random sites in a growing radius and can displace only cells that belong to no block. Its loop over one block has no limit, so when no reachable site is legal for a block it never ends and prints nothing. This is the state in which both static runs stayed. The earlier placements that left this legaliser in 2 to 9 minutes were at 76% of the logic cells.

## Placer options on 013016f

Before the groups were counted, the netlist of 013016f (88.3%) was placed on seed 1 with other placer settings, each with the flow's pre-placement and `--no-route`:

| Placer | Outcome |
|---|---|
| static, no time limit | `Strict legalising 90390 cells...` at 05:02, no further output in 3 hours, stopped |
| HeAP, `--placer-heap-beta 0.97` | no iteration finished in 52 minutes, stopped |
| HeAP, `--placer-heap-beta 0.97 --placer-heap-no-ctrl-set` | no iteration finished in 33 minutes, stopped |
| HeAP, `--placer-heap-beta 0.95 --placer-heap-cell-placement-timeout 10000` | error after about 52 minutes on `group_low_TRELLIS_FF_Q_4` of port 2 (the cell above) |
| SA | the initial placement stopped at 110,500 of 133,606 cells and did not move for 32 minutes, stopped |

## Conclusion

No load that we tried lets a placer finish. At 8 the reset step costs 168 logic cells, removes every synchronous group under 8 flip-flops and lowers the flip-flop tile bound by 185 tiles (7,898 to 7,713), yet the static legaliser still does not end and HeAP fails on a flip-flop of the largest group. At 16 the cost is 1,265 cells and the static placer behaves the same. The small reset groups are therefore not the only thing that blocks legalisation at 91% of the logic cells. We expect logic density near the fixed block RAMs, together with the LUT and flip-flop pairs that the legaliser cannot displace, to matter as much, but that was not measured.

The flow change was reverted, so synthesis is as on main. `scripts/reset_groups.py` stays: `count` measures the groups of any netlist, and `select` is the step of 74a8b18 if a later flow needs it.

## Not run or not checked

- Seeds other than 1, and the static placer without the pre-placement hooks, were not tried.
- The routing step of `make .../pnr/seed1/done` never started, so there are no timing figures.
- The Verilator tests were not run again. The change is in synthesis only and `dffunmap -srst-only` keeps the logic of each flip-flop, but the netlist was not simulated or proved equal to the one before.
- The groups are formed before ABC, which merges equal reset logic. 547 fine groups became 523 LSR nets on the netlist of load 1, so a group under the load at synthesis may in principle belong to a larger LSR net after mapping. On the load-8 netlist no synchronous group under 8 flip-flops was left.
- On the trial flow `make check-flow` passed and failed on three broken copies of `flow/synth.tcl` (load 1, the `dffunmap` line removed, a fixed `--min-load`), `make faults` caught all 21 rows it plants, F032 included, and `make pin-timing` met its budget (12.47 ns against 14 ns). These checks went with the revert. The whole of `make ci` was not run.
