# First routed result of the whole switch, speed grade 8

The RTL of 960803b selects a head's length in its buffer (`doc/units/fabric.rst`, Head lengths), so the 27 head-length registers of each buffer no longer sit next to the egress arbiters. With the flow of 4335497 (placement without timing, store rows interleaved, present-congestion growth 0.02) all three seeds that were run routed with no overuse. This is the first routed result of the whole switch. It was run with `--timing-allow-fail`, and no clock domain of the core meets its target.

## How it was run

`make pnr BUILD=/var/cache/marsala-b5 TIMING_ALLOW_FAIL=1 SEEDS="1 2 3" PNR_JOBS=3` ran synthesis, the global network plan and the three placements on the RTL of 960803b. The make run then lost its working directory before the routing step, so each seed's written placement was routed with the flow's own routing commands, run by hand from the checkout of ea2e16e, whose flow files are those of 4335497: `scripts/route_settings.py --present-growth 0.02`, then nextpnr with `--no-pack --no-place`, the rebind and global hooks, router2 with the alternate weights, one thread and `--timing-allow-fail`. Seed 4 was not run. `scripts/timing_report.py` and `scripts/clock_globals.py --log` were then run on the three results as `make pnr` runs them.

## Routing

Overused wires by router2 iteration, against the same flow on the RTL of 86eb766 (`runs/2026-12-23-congestion-growth-and-row-order.md`):

| RTL, seed | 10 | 18 | 30 | 50 | 75 | 100 | 125 | Zero at |
|---|---|---|---|---|---|---|---|---|
| 86eb766, 1 | 11,006 | 7,192 | 5,165 | 3,449 | 2,344 | 1,817 | | never; 583 at best (233), 1,313 at 603 |
| 86eb766, 2 | 10,831 | 7,508 | 4,838 | 3,202 | 2,380 | 1,763 | | never; 586 at best (282) |
| 86eb766, 3 | 10,862 | 7,337 | 5,053 | 3,119 | 2,118 | 1,864 | | never; 549 at best (350), 1,633 at 655 |
| 960803b, 1 | 9,692 | 5,844 | 3,715 | 2,354 | 1,314 | 805 | 435 | 287 |
| 960803b, 2 | 9,591 | 5,629 | 3,433 | 1,933 | 1,099 | 669 | 388 | 313 |
| 960803b, 3 | 9,697 | 6,155 | 3,728 | 2,127 | 1,457 | 846 | 358 | 288 |

```
Info:     iter=287 wires=1348140 overused=0 overuse=0 archfail=0
Info: Router2 time 1261.77s
Info: Running router1 to check that route is legal...
Info: Routing complete.
```

The wirelength after placement refinement rose from 513,975 to 523,466 on seed 1, because each buffer now sends eight registered lengths of its own in place of one length bus shared by eight arbiters, but the lines no longer converge on the arbiters' patch. `scripts/clock_globals.py` found all 16 buffers on global networks in every run, and `ecppack --compress` packed the configuration of seed 1 into a bitstream (not committed).

## Utilization

| Resource | Used | Device | Estimate of the requirements |
|---|---|---|---|
| LUT4 positions after synthesis (CCU2C counted twice) | 54,851 | 83,640 | 53,300 |
| Logic cells after packing (`TRELLIS_COMB`) | 63,435 (76%) | 83,640 | |
| Flip-flops | 44,282 (53%) | 83,640 | |
| LUT RAMs (DPR16X4, `TRELLIS_RAMW`) | 1,041 | 10,455 | |
| Block RAMs (DP16KD) | 195 (94%) | 208 | 152 |
| I/O (`TRELLIS_IO`) | 127 | 365 sites, 259 package pins | about 130 |
| PLL (EHXPLLL) | 1 | 4 | |
| Global buffers (DCCA) | 16 | 56 (16 networks) | |
| Multipliers | 1 | 156 | 0 |

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_core` | 78.125 | 44.18 | 42.43 | 40.90 |
| `clk_tx` | 125 | 71.62 | 68.66 | 70.30 |
| `rgmii_rxc[0]` to `[7]` | 125 | 132.54 to 175.25 | 141.92 to 174.76 | 129.12 to 171.97 |
| `qspi_sck` | 50 | 97.62 | 94.41 | 91.99 |
| `clk_ref`, `clk_tx90` | 25, 125 | no register paths | | |

Routing ran without timing, so these are the delays of a congestion-only route. nextpnr reports no hold analysis for the ECP5 and times no path between clock domains.

## Worst paths

- `clk_core`, seeds 1 and 3 (22.63 and 24.45 ns). From the register decoder's address (`s_addr`) through the classifiers' address decode, which synthesis merged across the eight classifiers, into a classifier's counter flush: port 7, then port 1, then port 6 on seed 1, with wire hops of about 5, 7 and 3 ns between them. This is the register bus's single-cycle star listed in the known issues.
- `clk_core`, seed 2 (23.57 ns). From the time base's `load_ready` into the address of its `moment_log` block RAM, across the time unit, which spreads along the top and down both sides without timing-driven placement.
- `clk_tx`, all seeds (13.96 to 14.56 ns). From the time base's `ticks_tx` to a transmit MAC's `remaining` compare (ports 2, 0 and 1), with about 10 ns of wire from the time base at the top of the die to the port before a carry chain and three LUTs.

## Plan for the failing clocks

- `clk_core`. A register stage next to each slave group in each direction, with a per-group address decode that synthesis cannot merge, which adds two cycles to a register access and must be checked against the read turnaround budget of `doc/units/host_if.rst`. A register stage in the time base's request path and a region for the time unit. Timing-driven placement and routing come back now that the design routes, and are the next full run.
- `clk_tx`. A registered copy of `ticks_tx` next to each transmit port, with the pipeline delay taken out of the MAC's compares, and a region for the time unit.
- The unit figures out of context are in the unit notes and the README. They time the units alone at a third above their clocks, and the routed delays above show that the cross-die hops, not the units' logic, now set both clocks.

## Placement

Seed 1 of 960803b (time unit orange, fabric red, buffers blue, classifiers green, receive ports purple, transmit ports cyan, host interface grey):

![placement](2026-12-23-placement-960803b.png)

Not run: seed 4, timing-driven placement or routing of this RTL, hold analysis, the routed delay of each clock crossing, and a gate-level simulation of the netlist.
