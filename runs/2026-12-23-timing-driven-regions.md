# Timing-driven placement and routing with regions, speed grade 8

The flow now places and routes with timing, keeps the congestion growth of 0.02 and the interleaved store rows, and holds each port's units, the fabric and the time unit to the regions of `flow/regions.tsv` (`doc/flow.rst`, Regions). The RTL is that of main at b2c2493, which differs from 960803b of the first routed result only in the white space of one port list, and synthesizes to the same 54,851 LUT4 positions and 63,435 logic cells after packing.

## How it was run

`make pnr BUILD=/var/cache/marsala-flowtd TIMING_ALLOW_FAIL=1` was started twice from the worktree of the branch, each time with synthesis and the global network plan redone from an empty build folder or reused by their stamps, and the four seeds placed side by side (`PNR_JOBS=4`). The machine was shared with other nextpnr runs at a load of 27 to 50 on 15 cores, so each seed had about a third of a core for most of the first run, and the wall times below are two to three times the CPU times.

## Placement hung in the legaliser (flow of 2d6ef9f)

The first run used the regions hook of 2d6ef9f, which kept carry chains and LUT RAMs in one region but not a LUT and the flip-flop it feeds. The timing-driven global placement took 583 to 630 iterations, about 33 minutes, and stopped at 17.7 to 18.0% logic overlap. All four seeds then printed `Strict legalising 70680 cells...` and printed nothing more for 25 minutes, so they were stopped.

The ECP5 packer ties a LUT to the flip-flop on its output, and the static placer's legaliser places such a pair as one block and tests each member against its own region. Yosys names a LUT after the net it drives, so at a unit boundary the two halves of a pair can carry different prefixes. A pair split between two regions that do not overlap (the time region and the fabric, or a left and a right port) has no legal site, and the legaliser's search for it never ends. A test design of eight LUTs feeding eight flip-flops, with the LUTs held to one corner and the flip-flops to the opposite one, stopped in the same line until its time-out. With the LUT's region given to its flip-flop it placed at once.

At b5d54e0 the hook joins a LUT and the flip-flop on its output into one block, like a chain or a LUT RAM, and every member of a block takes the region of most of its members. That moves 3,096 cells on this netlist, and the regions then hold:

| Region | Logic cells | LUT positions | Fill |
|---|---|---|---|
| `port0` to `port7` | 5,518 to 5,710 | 9,576 to 11,328 | 49 to 59% |
| `fabric` | 10,207 | 27,560 | 37% |
| `time` | 5,952 | 10,720 | 56% |

## Second run (flow of b5d54e0)

The second run started at 06:10 with the hook of b5d54e0. Every seed left the legaliser, in 2 to 9 minutes, and entered the annealing refinement:

| Seed | Global iterations | HPWL before legalisation | HPWL after legalisation | Refinement wirelength at 06:58 |
|---|---|---|---|---|
| 1 | 551 | 620,312 | 783,828 | 651,652 (iteration 25) |
| 2 | 583 | 654,623 | 827,290 | 674,700 (iteration 20) |
| 3 | 583 | 667,100 | 836,365 | 684,570 (iteration 20) |
| 4 | 583 | 644,633 | 812,192 | 666,607 (iteration 20) |

```
Info: Strict legalising 70680 cells...
Info: HPWL after legalise: 783828.000000 (delta: 163516.500000)
Info: Running simulated annealing placer for refinement.
Info:   at iteration #5: temp = 0.000000, timing cost = 2000, wirelen = 693067
```

Legalisation added 163,517 to 172,667 to the half-perimeter wirelength of every seed. The static placer's global solve does not know the regions, so it places the cells as if there were none, and only its legaliser and the annealing refinement keep to them. A cell that the solve put outside its region is moved to a site inside it found by a random search whose radius grows from the solver's position, so it lands near the region's edge. The growth is about a quarter of the wirelength. By 06:58 the refinement had won back 81 to 90% of it, and it was still falling by a few hundred an iteration. The untimed placement of the first routed result ended its refinement at a wirelength of 523,466 on seed 1 (960803b), so the placements of this run will start routing with longer nets unless the refinement closes the gap.

The global placement stopped at 17.7 to 18.9% logic overlap and 551 to 630 iterations in both runs, where the untimed placements of the first routed result took about 17 minutes for the whole placement. With timing, the global placement took about 25 minutes of wall time in the second run at a load near 30.

At the time of writing (06:58) no seed had finished placement, so nothing was routed. Whether timing-driven routing converges on this design is still open, and no router2 heat map exists for it.

## Utilization

| Resource | Used | Device |
|---|---|---|
| Logic cells (`TRELLIS_COMB`) | 63,435 (76%) | 83,640 |
| Flip-flops | 44,282 (53%) | 83,640 |
| LUT RAMs (`TRELLIS_RAMW`) | 1,041 | 10,455 |
| Block RAMs (DP16KD) | 195 (94%) | 208 |
| I/O | 127 | 365 sites, 259 package pins |
| Global buffers (DCCA) | 16 | 56 |
| PLL | 1 | 4 |
| Multipliers | 1 | 156 |

## Hold

nextpnr 0.11.1 lists hold violations after routing and gives no figure for a clock that meets hold (`doc/flow.rst`, Hold). `make pnr` now prints the listed violations per seed and capture clock through `scripts/timing_report.py --hold`, and fails when the log or its summary cannot be read. No seed of this run was routed, so no hold result exists for the design.

## Not run

- Routing of any seed, and with it Fmax per clock, hold per clock, the worst paths by clock, the comparison of timing-driven against untimed routing and the placement picture. The make run was still placing when this record was written, so these remain for the record of its end.
- A placement of the same netlist with timing and without regions, which would separate the two changes. The legalisation growth above suggests that the regions cost wirelength with this placer.
- The heat-map analysis of a stalled timing-driven route, since no route has started.
