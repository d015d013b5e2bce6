# First place and route of the whole switch, speed grade 8

We synthesized the whole switch at commit 3ca5169 with `flow/synth.tcl` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut` with the LUT mapping less `&mfs`) and ran nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --lpf constraints/marsala.lpf --placer static --timing-allow-fail` on seeds 1 and 2 side by side. This first run is allowed to fail timing. It failed earlier, on capacity.

## Synthesis

```
LUT4 (with 2 per CCU2C)       80706    83640  96.5%
  of which CCU2C               7646
TRELLIS_DPR16X4                2739
FF                            47548    83640  56.8%
DP16KD                          168      208  80.8%
IO (port bits)                  127      259  49.0%
EHXPLLL                           1        4  25.0%
clock nets                       12       16  75.0%
```

The whole-chip run took about 25 minutes on a loaded machine, most of it in `memory_libmap` and `abc9`.

## Packing

```
Info: 	              DP16KD:     168/    208    80%
Info: 	          TRELLIS_FF:   47548/  83640    56%
Info: 	        TRELLIS_COMB:  101560/  83640   121%
Info: 	        TRELLIS_RAMW:    2739/  10455    26%
```

The packer needs 101,560 logic cells where the device has 83,640. The gap to the synthesis count (80,706) is the distributed RAM: 2,739 `TRELLIS_DPR16X4` add about 20,900 logic cells, about seven and a half each. Every I/O, the PLL and the block RAMs were legal for the device (the same netlist passes `make pack-check`).

## Placement

The static placer ran with the logic group at 121% of the device. We stopped both seeds after about seven minutes and 200 iterations, with the overlap still at `COMB=97.5%, FF=94.5%, RAM=81.8%` on seed 1 and `COMB=97.4%, FF=94.5%, RAM=78.0%` on seed 2: spreading cannot remove an overlap that the device has no room for, so no legal placement could come out of it. No placement picture exists for this run, and no clock has a routed figure.

| Run | Seed | Result |
|---|---|---|
| whole chip, grade 8 | 1 | stopped in placement after about 200 iterations, logic over capacity |
| whole chip, grade 8 | 2 | stopped in placement after about 200 iterations, logic over capacity |

## Plan

The logic must come down by at least 18,000 cells, and by about 30,000 to leave the placer room to meet timing. In order of size:

- Distributed RAM. Each 16x4 cell costs about seven logic cells in the packer. The ingress buffers (1,016 cells), the classifiers' key bitmaps (736), the time unit's timestamp FIFOs and look-ahead ring (592) and the transmit ports (352) hold the most. Deep ones move to the 40 spare block RAMs, shallow ones to flip-flops, of which 36,000 are free.
- Fabric, 15,942 LUT4-equivalents against 4,000 estimated: the crossbar select (about 4,850) and the arbiters.
- Ingress buffers, 3,499 each against 1,400.
- Time unit, 14,411 against 8,700, which also misses 125 MHz on `clk_tx` out of context and must be restructured for timing anyway.

Each clock's plan once the design fits: `clk_core` and the receive clocks are within a few percent of their out-of-context targets; `clk_tx` needs the gate engine's window decision and the cycle timer's step compare pipelined (92.9 MHz out of context).
