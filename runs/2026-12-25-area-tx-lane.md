# Area of the transmit lane, MAC and output stage

## Cause

The switch still needs about 8,000 fewer logic cells to place. Each of the eight transmit ports cost 1,083 logic cells out of context at e0dde41 (port 0), of which the lane, the MAC and the output stage took about 850. We looked again at the lane's LUT RAMs and at the MAC.

The LUT RAMs cannot shrink. The input FIFO holds 32 words, and an entry needs at least 66 bits, because `XK_HDR0`, `XK_DATA` and an eight-byte `XK_LAST` with and without `err` all fill the 64 data bits. Two banks of 17 DPR16X4 is therefore the least. What can shrink is the read: every bit of the half word is one of four RAM outputs, and with `-nowidelut` the mapping builds each such choice from three LUT4, never from the slice's own PFUMX. The MAC's byte choice is the same four-way choice. The MACs of the six ports whose lane never inserts an R-tag also carried the late class 3 close, a 12-stage line and its term in the cut test.

## Fix

- The half-word choice of the lane and the byte choice of the MAC are written as a LUT4 stage and a PFUMX. PFUMX has a blackbox in `flow/ecp5_io_bb.v` and a model in `sim/prims/PFUMX.sv`. The lane reads `XK_HDR1` from the half word, and the MAC's symbol byte is loaded in every tick, since the output stage reads it only with a data symbol.
- `tx_mac` takes `INSERT_RTAG` and ties `late_close` low where the lane never inserts.
- `tx_data` is cleared by the idle condition alone, with one constant for the preamble byte and the SFD.
- The input FIFO's read address is chosen by `peek_q`, a register loaded with the next cycle's `peek`. Without it seed 1 missed `clk_core` (103.66 MHz) on a path from the converter's state through the FIFO read into `lane_ready`, 12 LUT levels deep.

## Results

Before is e0dde41 (the transmit port of 94baccb) and after is 88e728d. Logic cells are LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4 from flat synthesis (`flow/synth.tcl`). Port 2 was synthesized through a wrapper that sets `PORT`, and the parts were synthesized alone.

| Figure | e0dde41 | 88e728d |
|---|---|---|
| LUT4, CCU2C, chains, DPR16X4, port 0 | 797, 25, 2, 38 | 773, 25, 2, 38 |
| Logic cells, port 0 | 1,083 | 1,059 |
| Logic cells, port 2 | 1,060 | 1,019 |
| TRELLIS_COMB after packing, port 0 | 1,085 | 1,061 |
| Flip-flops, port 0 and port 2 | 671 and 670 | 672 and 658 |
| Lane + MAC + output stage, averaged over 8 ports | 850 | 805 |
| `clk_core`, seeds 1 to 4 (104.2 MHz) | 111.91, 113.16, 120.95, 125.77 | 107.20, 117.80, 115.04, 115.70 |
| `clk_tx`, seeds 1 to 4 (166.7 MHz) | 170.07, 163.13, 168.92, 189.97 | 166.22, 163.69, 171.26, 165.92 |

The parts alone, in logic cells: lane 495 to 470 (port 0: 524 to 495), MAC 237 to 230 (port 0: 227), output stage 111 to 99.

From the reports of seed 1:

    e0dde41  Info: Max frequency for clock   'clk_tx': 170.07 MHz (PASS at 166.72 MHz)
    88e728d  Warning: Max frequency for clock   'clk_tx': 166.22 MHz (FAIL at 166.72 MHz)
    88e728d  Info: Max frequency for clock 'clk_core': 107.20 MHz (PASS at 104.21 MHz)

The worst `clk_tx` path of every run, before and after, is in `bram_fifo`: from `ram_valid` or `rd_bin` through the 10-bit pointer difference, mapped to LUT4s, into `room_at_rd`, `rd_plenty` or `fetch`. No file of the transmit port that we changed is on it. Its result moves with the placement alone. Over thirteen placements of the variants of this work, whose netlists differ only outside this path, it gave 150.22 to 171.26 MHz. A variant without the lane's PFUMX gave 160.05 and 164.91 MHz on seeds 1 and 2, and one without the MAC's gave 152.25 and 164.55 MHz, so neither is what moved it.

The path is the reader's level in `bram_fifo`, whose pointer difference is 10 bits wide, so the flow's rule for short adders maps it to LUT4s. In a copy of the flow that keeps the adders of `rtl/mac/bram_fifo.sv` on carry as well, as it does for `rtl/time/`, the port of 88e728d reached 180.25, 182.68 and 177.65 MHz on `clk_tx` and 114.89, 116.25 and 120.99 MHz on `clk_core` (seeds 1, 2 and 4), with 1,057 logic cells (729 LUT4, 40 CCU2C, 5 chains). Neither the flow nor `bram_fifo` belongs to this work, so the copy was not committed.

## Lockstep

A lockstep testbench, kept outside the repository, ran `tx_port` beside the port of 94baccb (its five modules renamed) with one stimulus and compared `tx_data`, `tx_en`, `tx_err`, `host_sfd`, `lane_ready`, `reg_ack` and `reg_rdata` in every cycle of both clocks. The stimulus offers frames of 40 to 1,600 bytes through a model of the `lane_ready` loop, with random releases and deadlines (some 2^31 ticks away), bursts of scheduled frames released at the end of the frame before, both R-tag roles, `err` ends, missing `XK_HDR1`, headers inside frames and stray words, random gates, register reads and writes, and resets of each domain in mid-traffic. Ports 0 and 2 ran 1,000,000 `clk_tx` cycles on each of seeds 1 to 3 with no mismatch. Per run there were 931 to 1,858 frames sent, 139 to 377 deadline cuts (up to 25 after an inserted tag and 16 after a removed one), 101 to 173 gate cuts, 53 to 181 start waits and 1,108 to 2,188 late drops, and `tx_data` changed 117,708 to 226,822 times, `tx_en` 1,864 to 3,716, `lane_ready` 2,117 to 4,763 and `reg_rdata` 7,504 to 7,931.

Planted faults, port 0, seed 1:

| Fault | Result |
|---|---|
| err padding: first pad byte taken from the FIFO | 10 mismatches from tick 186,980 |
| bit 5 of the half word from the other half | 49,622 mismatches from tick 206 |
| late class 3 close dropped on port 0 | 606 mismatches from tick 184,748 |
| `peek_q` without its `tf_reset` term | no mismatch in 400,000 ticks |

The last fault is real but was not reached, because it needs `tf_reset` to begin while the converter is in `C_HEADER` step 0, which usually lasts one cycle. `peek_q` loaded one cycle late stops the unit test on the new assertion.

## Tests

Lint clean. `tests/unit/tx_port/run.sh` 21 of 21. The top-level testbench of 88e728d passed the short list (`tests/cases/ci.list`, 25 of 25) and the full-length forms of `line_rate`, `g2w_latency`, `g2w_close`, `rtag_guard`, `cb_path_loss`, `ppm_fast_sched`, `sched_phase` and `reset_tx` (seed 1), 8 of 8, with the RTL's simulation assertions on:

    frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
    RESULT line_rate PASS
    scheduled latency over 596 copies: min 994.000 ns, max 1001.988 ns, variation 7.987 ns
    RESULT sched_phase PASS
    scheduled latency over 240 copies: min 1000.757 ns, max 1003.243 ns, variation 2.486 ns
    RESULT ppm_fast_sched PASS

`make lint` and `make check-flow` pass with the PFUMX blackbox added.

## Not done

The reduction is 2 to 4% of the port and 5% of the three parts, far short of the 20% aimed at. The input FIFO (204 cells), the R-tag removal that every lane needs (88 LUT4 and 28 flip-flops, measured by synthesizing a lane with `remove_now` tied low), the CRC byte step (about 50 LUT4) and the MAC's 32-bit time difference (16 CCU2C) make up most of what is left. ABC gives results about 10 LUT4 apart for equivalent netlists, so changes below that were not pursued. On `clk_tx` seeds 1 and 4 now miss by 0.5 and 0.8 MHz on the FIFO reader's path, where they met it before by 3.4 and 23 MHz, and seed 2 misses before and after. The whole chip was not synthesized or packed, and hold was not looked at.
