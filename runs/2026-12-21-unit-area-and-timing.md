# Unit area and out-of-context timing, speed grade 8

The first whole-chip synthesis that completed (`flow/synth.tcl` at commit 88a31ff, with the ingress buffer then still being written, and with a LUT mapping that still allowed wide LUTs, 9,920 PFUMX) did not fit the device. Yosys reported 109,192 LUT4 positions (CCU2C counted twice) and 72,423 flip-flops against 83,640 of each, and nextpnr's packer counted 153% of the logic cells (`TRELLIS_COMB: 128712/83640`). The LUT-RAM cells cost more than their LUT count suggests: each `TRELLIS_DPR16X4` took about four logic cells in the packer.

We measured every unit alone with `synth_ecp5 -nowidelut` and `stat`, and reworked the largest ones for area. LUT4-equivalents below are LUT4 + 2 x CCU2C + 2 x DPR16X4, per instance.

| Unit | Count | LUT4-eq before | LUT4-eq after | FF before | FF after | Customer estimate per instance |
|---|---|---|---|---|---|---|
| rx_port | 8 | 543 | 541 | 361 | 361 | 1,800 (with tx) |
| tx_port | 8 | 1,215 | 1,103 | 684 | 623 | |
| classifier | 8 | 3,164 | 1,777 | 2,287 | 855 | 1,200 |
| ingress_buffer | 8 | 4,837 | 3,499 | 3,087 | 2,222 | 1,400 |
| fabric | 1 | 18,716 | 15,942 | 11,786 | 7,281 | 4,000 |
| time_unit | 1 | 15,668 | 14,411 | 13,802 | 7,988 | 8,700 (gates and time base) |
| host_if | 1 | 1,310 | 1,310 | 741 | 741 | 3,000 |

The causes and fixes:

- Counters. About 280 counters of 32 bits each had their own adder. `counter_bank` keeps a unit's counters in distributed RAM and flushes small pre-counters through one adder.
- Classifier keys. 64 keys in flip-flops with 64 comparators became chunked match bitmaps in distributed RAM, read once per lookup with the same latency.
- Buffer. One copy of the classification result instead of three, head lengths read from a table at a start instead of a 27-way select.
- Fabric. One head tested per lane per cycle instead of 27 at once. The crossbar itself is about 4,850 LUT4-equivalents and stays.
- Time unit. One shared look-ahead converter instead of one per port, and the gate snapshot held once instead of four times. The later fixes for steps and snapshot age gave part of it back.

The sum after the rework is about 87,000 LUT4-equivalents, still above the device before the packer's LUT-RAM cost.

## Out of context, grade 8

`make synth-ooc` (static placer, seed 1), at a third above each clock:

| Unit | Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|---|
| rx_port | rx_clk | 166.7 | 166.36 | missed by 0.2% |
| rx_port | clk_tx | 166.7 | 318.27 | met |
| rx_port | clk_core | 104.2 | 144.53 | met |
| tx_port | clk_tx | 166.7 | 174.09 | met |
| tx_port | clk_core | 104.2 | 123.15 | met |
| classifier | clk_core | 104.2 | 118.71 | met |
| fabric | clk_core | 104.2 | 97.84 | missed |
| host_if | clk_core | 104.2 | 149.05 | met |
| host_if | qspi_sck | 66.7 | 136.93 | met |

These figures are from the units' own runs with the same commands, not from `make synth-ooc`:

| Unit | Clock | Target MHz | Achieved MHz | Note |
|---|---|---|---|---|
| time_unit | clk_tx | 166.7 | 92.9 | a gate engine's window decision and the cycle timer's step compare, mostly routing |
| time_unit | clk_core | 104.2 | 117.7 | |
| ingress_buffer | clk_core | 104.2 | 107.5 | heap placer; the static placer did not converge on this unit (block RAM overlap stuck near 30%) |

The host_if run first reported the receive clocks as missing, because the unit takes `rx_clk` only for its port list. Its out-of-context constraints now name only its own clocks. Grade 7 was run for the classifier only (108.2 MHz).
