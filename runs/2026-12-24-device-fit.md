# The whole switch does not fit the device

The tree of 243a913, with every function merged, was placed for the first time. On all four seeds the static placer finished its global solve at iteration 663 and then printed `Strict legalising 98658 cells...` and nothing more for 40 minutes (seeds 3 and 4) to 70 minutes (seeds 1 and 2), when the runs were stopped. The packer's own summary in the same logs gives the reason: the netlist needs more logic cells than the device has.

```
Info:         TRELLIS_FF:   64255/  83640    76%
Info:       TRELLIS_COMB:   85100/  83640   101%
Info:       TRELLIS_RAMW:    1221/  10455    11%
```

`make pack-check` passed on this netlist, because nextpnr packs an oversized design without complaint and the check only replayed the pins, the global networks and the floorplan. The README said the tree "packs onto the device". The utilization that synthesis reports (74,488 LUT4 positions, 89.1%) counts a CCU2C as two LUT4 and leaves out the cost of LUT RAM and of carry-chain ends.

## How it was run

`make pnr TIMING_ALLOW_FAIL=1` on 243a913, seeds 1 to 4 side by side, stopped by hand in the legaliser. The cell counts by mode came from a copy of the new `flow/pack_check.py` run on that netlist. The synthesis variants ran `flow/synth.tcl` with one line changed each, on the RTL of 243a913, and the 10-bit form was then packed by `make pack-check` in the tree with the change. The per-unit counts came from a synthesis with `-noflatten` on every `synth_ecp5` call and no `flatten`.

## Where the logic cells go

`flow/pack_check.py` now counts the packed cells by kind and mode (a copy of it ran on this netlist):

| Logic cells | Count |
|---|---|
| plain logic | 63,042 |
| carry (CCU2C halves) | 14,732 |
| LUT RAM (DPR16X4 in RAM mode) | 4,884 |
| blocked by LUT RAM write ports | 2,442 |
| total | 85,100 of 83,640 |

Synthesis made 5,724 CCU2C in 817 chains, which gives 11,448 carry cells. The other 3,284 are the two CCU2C that nextpnr adds to every chain for its carry-in and carry-out (4.0 cells a chain). 499 of the 817 chains are two to five CCU2C long, and they cost 5,478 cells. A synthesis of the same RTL with the hierarchy kept (84,691 cells by this count, 65,560 flip-flops, since nothing is merged across units) puts the cells (LUT4 + 2 x CCU2C + 6 x DPR16X4, without chain ends) in these units:

| Unit | Instances | Logic cells | Flip-flops |
|---|---|---|---|
| `ingress_buffer` with `buffer_voq`, `buffer_secded_dec`, `buffer_freelist` | 8 | 30,650 | 20,344 |
| `classifier` with `stream_keys` and `pick_add` | 8 | 9,990 | 7,670 |
| gate engine (`gate_port`, `gate_engine`, `engine_site`, `table_ram`) | 8 | 7,368 | 8,936 |
| `fabric`, `fabric_arbiter` (9), `fabric_xbar`, `fabric_counters` | 1 | 11,434 | 10,707 |
| everything else (receive ports, host interface and frames, register tree, 802.1CB, crossings) | | 11,817 | 8,937 |
| transmit port (`tx_lane`, `tx_mac`, `tx_out`, `tick_copy`, `tx_port`) | 8 | 8,202 | 3,922 |
| `cycle_timer`, `time_base`, `ptp_clock`, `pps_generator`, `long_divider` | 1 | 5,230 | 5,044 |

## Fix in the flow

- `flow/pack_check.py` fails when any kind of packed cell outnumbers its sites, and prints the use of each. On the netlist of 243a913 it fails with `more cells than sites on the device: TRELLIS_COMB`.
- `flow/synth.tcl` maps adders and compares of up to 10 bits to gates before the LUT mapping (`check-flow` setting "adders in LUTs", planted fault F030 caught).

| Synthesis of 243a913 | LUT4 positions | CCU2C | Chains | Logic cells after packing |
|---|---|---|---|---|
| as before | 74,488 | 5,724 | 817 | 85,100 (101.7%) |
| adders up to 6 bits to gates | 74,283 | 5,162 | 611 | about 84,050 (estimate) |
| adders up to 10 bits to gates | 73,423 | 4,194 | 379 | 82,283 (98.4%) |
| without `-nowidelut` | 74,488 | 5,724 | 817 | not packed (no change, since `abc9 -maxlut 4` fixes the LUT size) |

Out of context with the 10-bit mapping, seed 1: `ingress_buffer` 108.12 MHz (107.97 before), `fabric` 127.70 (128.55), `classifier` 126.97 (130.26), `time_unit` `clk_core` 152.98 (160.41) and `clk_tx` 152.53 (157.23, a miss before and after).

## The tree after the area work (077c581)

The same day's changes that made units smaller without a change at their ports were merged with the 10-bit mapping, the frer_replicate pipeline, the PTP clock look-ahead and the multicast mend. Each unit change was run in lockstep beside its RTL of 243a913 on random stimulus (benches outside the repository, each seen to fail on planted faults) and is described in its own run record.

| Change | Unit | Logic cells before, after | Record |
|---|---|---|---|
| tick copy and lane adders folded into the MAC's constants, registered cut test | `tx_port` (8) | 1,283, 1,103 each | `runs/2026-12-24-area-tx-port.md` |
| `switch_ns` compare shared per side of the die, sweep copied without an adder | gate engine | 7,236, 6,584 | `runs/2026-12-24-area-gate-engine.md` |
| head kind, lane state and counter slot in LUT4 | `fabric_xbar`, `fabric_counters` | 4,278, 4,090 | `runs/2026-12-24-area-fabric-xbar.md` |

`make pack-check` on 077c581:

```
pack_check: TRELLIS_COMB     80820   83640   96.6%
pack_check: TRELLIS_FF       64352   83640   76.9%
pack_check: TRELLIS_COMB CCU2          9200
pack_check: TRELLIS_COMB LOGIC        64294
```

`make pnr TIMING_ALLOW_FAIL=1` on 077c581, seeds 1 to 4 side by side, ended its global solve with less overlap than on 243a913 and then stayed in the legaliser with no output for 45 minutes on every seed, when the runs were stopped:

```
Info: overlap: COMB=12.2%, FF=3.7%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 100140 cells...
```

The same placer took the netlist of c429fdc (77% of the logic cells) through legalisation and routing. No picture of a placement is committed, because none was written.

## Not run

No placement of the 10-bit netlist of 243a913. The last routed netlist (c429fdc) used 77% of the logic cells, so the switch must shrink by about 20% more before a routed result can be expected. The ingress buffer, 36% of the cells, was not reworked for area.
