# Area of the transmit port

## Cause

The whole switch needs more logic cells than the LFE5U-85F has, and each of the eight transmit ports cost 1,283 cells out of context at 243a913. Two 32-bit adders in it only moved a time by a constant. The tick copy added 3 to the broadcast count in every port, and the lane added or took off 6 ticks from the deadline of a frame whose R-tag it inserted or removed. The lane also chose each transmit FIFO word's data through the full condition tree of the converter, although the word is written only with its write enable.

## Fix

Every time test of the MAC is a window of 2^31 ticks modulo 2^32 that ends at a small constant, so a constant offset on an operand can be moved into the constant with the same result for any count. The tick copy now hands the MAC the count of three ticks before, and the MAC adds 3 to its constants. `TF_DEADLINE` carries the deadline as received, and the MAC moves its cut constant by 6 for a tagged frame from the flags it already reads. The cut test is registered one tick ahead, as the cut decision already was. In the lane the header steps became 0, 2 and 3, so both time words come from the same half-word choice as the data, the word's data is chosen by state alone, the R-tag sequence number waits in the carry register, the input FIFO count is a ripple counter and the converter's state is binary.

## Results

Before is 243a913 and after is 269951b. The figures come from `make $(BUILD)/ooc/tx_port/done` on the same machine and tools, except seeds 3 and 4 before (see the last section). Cost is LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4.

| Figure | 243a913 | 269951b |
|---|---|---|
| LUT4, CCU2C, chains, DPR16X4 | 873, 75, 8, 38 | 775, 40, 5, 38 |
| Logic cells | 1,283 | 1,103 |
| Flip-flops | 720 | 671 |
| `clk_core`, seeds 1 to 4 (104.2 MHz) | 103.06, 110.39, 106.60, 108.28 MHz | 114.53, 111.91, 112.46, 109.23 MHz |
| `clk_tx`, seeds 1 to 4 (166.7 MHz) | 184.95, 177.56, 186.50, 176.74 MHz | 178.73, 188.61, 188.96, 178.73 MHz |
| `tests/unit/tx_port/run.sh` | 20 of 20 | 20 of 20 |

From the reports of seed 1:

    243a913  Warning: Max frequency for clock 'clk_core': 103.06 MHz (FAIL at 104.21 MHz)
    269951b  Info: Max frequency for clock 'clk_core': 114.53 MHz (PASS at 104.21 MHz)
    269951b  Info: Max frequency for clock   'clk_tx': 178.73 MHz (PASS at 166.72 MHz)

The worst `clk_core` path still starts in the converter's state and runs through the input FIFO's read address into the transmit FIFO word, with 6.36 ns of routing against 7.33 ns before. It is shorter but was not removed.

A lockstep testbench, kept outside the repository, ran the port of 243a913 (modules renamed) beside the new one with one stimulus and compared `tx_data`, `tx_en`, `tx_err`, `host_sfd`, `lane_ready`, `reg_ack` and `reg_rdata` in every cycle of both clocks. The stimulus was random frames of 40 to 1,600 bytes with malformed headers, `err` ends, both R-tag roles, random releases and deadlines (some 2^31 ticks away), random gates, register reads, and resets of each domain in mid-traffic. With port 0 (tag insertion) it ran 2,000,000 `clk_tx` and 1,250,000 `clk_core` cycles on each of seeds 1 to 3 without a mismatch. Each seed had 233 to 249 deadline cuts (28 to 39 after an inserted tag, 14 to 21 after a removed one), 80 to 92 start waits, 206 to 214 late drops and 238 to 270 gate drops. Port 2 ran 400,000 `clk_tx` cycles on seeds 1 to 3 without a mismatch. Two planted faults failed it on seed 1: a tag of 5 ticks in the MAC's cut constant (7,650 mismatches from tick 64,452) and a lost `sched` bit in `TF_FLAGS` (mismatches from tick 63,591, then the lane's full-FIFO assertion).

The planted faults F021 and F024 of the tick copy still fail the unit test (the copy's assertion and the `arst` case).

The top-level testbench was built from 269951b (`make -C tb/top build`). The short list passed 24 of 25, `mc_loaded_three` failing only on checks that `tests/known_failures.txt` lists (port 3 register 0x11 reads 3, 9 expected, as on main). The full-length forms of `line_rate`, `g2w_latency`, `g2w_close`, `rtag_guard`, `cb_path_loss`, `ppm_fast_sched` and `sched_phase` (seed 1) passed, 7 of 7:

    frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
    RESULT line_rate PASS
    scheduled latency over 596 copies: min 994.000 ns, max 1001.988 ns, variation 7.987 ns
    RESULT sched_phase PASS
    scheduled latency over 240 copies: min 1000.757 ns, max 1003.243 ns, variation 2.486 ns
    RESULT ppm_fast_sched PASS

## Not done

The reduction is 14%, short of the 20% aimed at. The input FIFO (204 cells of LUT RAM and a choice of four RAM outputs for each bit of the half word), the CRC byte step (about 46 LUT4) and the counters, transmit FIFO and event crossings that the receive port uses as well (about 230) were left as they are. Seeds 3 and 4 of 243a913 were not run again; their figures are those of e19cba3, whose port is the same RTL. The whole chip was not synthesized or packed with the change, and hold was not looked at.
