# Area of the classifier

## Cause

The switch needs about 8,000 fewer logic cells before it can be placed, and the eight classifiers cost 1,257 cells each out of context at e0dde41. Taking each part out of the synthesis in turn showed where they go: 217 cells for the counters, 186 for the key store update, 92 for key bit 14 with its RAMs, 62 for the host read data, 33 for the write data of the last accepted timestamp and 16 for the epoch LFSR. Every port kept its own copy of the 28-bit epoch LFSR, although all eight run from the same core reset and tick in the same cycles. The key match kept 16 groups of hit registers for both halves of the table, and the counter flush kept a 31-bit register of the RAM word that it had read. The host write word was rebuilt field by field, clearing bits that no read ever shows, and every window and rate word waited in a 32-bit register after its block RAM before it reached its carry chain.

## Fix

Six steps, each run in the lockstep testbench below before its commit:

- 8c6dacc: one set of eight group registers serves both halves. The upper half is loaded only when the lower half has no hit, and a flag says which half the registers hold, so the lowest entry is encoded from 8 groups.
- 1128401: the flush reads the counter word at its registered slot in the cycle of the sum, after the previous flush's write. The first-round clear sits in the LUTs of the increment's carry cells (`clear_increment`).
- 0105365: one `age_epoch` in `switch_core` gives the registered tick to all eight classifiers. It is set at LFSR state 0, the state before 1, so the tick comes in the same cycles as before.
- d61949d: the host word moves only the key's valid bit and the action fields and clears the upper byte of the BAG. Bits 17:16 of the key row and bits 31:11 of the `MAX_LEN` row keep the host's bits, which every read masks.
- 918b76a: the drop counters are picked by the reason alone, which is nonzero exactly when the result is a drop, and the bitmap write codes come from one write flag and one bit value per block RAM.
- 145e839: the window and rate words go from the block RAM outputs straight into their carry chains. Block RAM 1 reads the close and the open word one lookup cycle later than before, and the rate check runs one cycle earlier, so no result, decision or host wait moves.

## Results

Figures from `make BUILD=<b> SEED=<s> <b>/ooc/classifier/done` with the same tools, seeds 1 and 2 in separate build folders side by side. Logic cells are LUT4 + 2 x CCU2C + 6 x DPR16X4, and the chain term (4 per chain) is given apart.

| Figure | e0dde41 | 918b76a | 145e839 |
|---|---|---|---|
| LUT4, CCU2C, chains, DPR16X4 | 987, 75, 6, 20 | 934, 75, 6, 20 | 925, 75, 6, 20 |
| Logic cells (with chains) | 1,257 (1,281) | 1,204 (1,228) | 1,195 (1,219) |
| Packed TRELLIS_COMB | 1,283 | 1,230 | 1,221 |
| Flip-flops | 996 | 914 | 850 |
| `clk_core`, seeds 1 and 2 (104.2 MHz) | 126.97, 129.53 MHz | 132.29, 124.81 MHz | 121.02, 127.05 MHz |
| `tests/unit/classifier/run.sh` | 33 of 33 | 33 of 33 | 33 of 33 |

The shared `age_epoch` adds 12 LUT4 and 29 flip-flops once, so from the port-0 figures of 145e839 the eight classifiers would save 484 logic cells and 1,139 flip-flops. The whole switch synthesized with `make synth` from clean checkouts saves 323 LUT4 positions and 1,139 flip-flops:

| Whole switch (`utilization.txt`) | e0dde41 | 918b76a | 145e839 |
|---|---|---|---|
| LUT4 with 2 per CCU2C | 72,064 | 71,732 | 71,741 |
| of which CCU2C | 3,965 | 3,965 | 3,965 |
| TRELLIS_DPR16X4 | 1,221 | 1,221 | 1,221 |
| Flip-flops | 64,352 | 63,725 | 63,213 |

The six ports without 802.1CB lookups have less logic to save, and ABC maps the flat switch with its own spread. From the reports:

    e0dde41  Info: Max frequency for clock 'clk_core': 126.97 MHz (PASS at 104.21 MHz)
    e0dde41  Info: Max frequency for clock 'clk_core': 129.53 MHz (PASS at 104.21 MHz)
    145e839  Info: Max frequency for clock 'clk_core': 121.02 MHz (PASS at 104.21 MHz)
    145e839  Info: Max frequency for clock 'clk_core': 127.05 MHz (PASS at 104.21 MHz)

The worst paths of 145e839 run from the word position to a read address of block RAM 1 (8.26 ns on seed 1, 7.87 ns on seed 2). At e0dde41 they ended at block RAM 0, from the group hits (7.88 ns) and the word position (7.72 ns). The new paths from the block RAM outputs through the window and rate chains are not among the worst.

A lockstep testbench, kept outside the repository, ran the classifier, `stream_keys` and `stream_ram` of 94baccb (modules renamed) beside each new step and compared every output in every cycle. Two pairs ran together, port 0 with the 2^28 epoch and port 4 with a 2^11 epoch. The stimulus was random frames of 1 to 1,500 bytes, tagged, double-tagged, R-tagged and gPTP, with bubbles, stray words and bad status, timestamp records late, lost or with wrong tags, host writes to every field with random bits outside the fields, reads of every field and counter, port register writes, bank swaps and core resets in mid-traffic. Every step ran 200,000 cycles on seeds 1 to 3 without a mismatch, and 918b76a and 145e839 also ran 1,000,000 cycles on each seed.

In 200,000 cycles of seed 1 the two pairs together gave 4,716 results (2,652 forwarded, 1,812 hits of which 812 in entries 32 to 63, 22 scheduled frames passed, drops of every reason but `DROP_LENGTH`, which shows as 179 `out_drop` marks), 288,446 lane words, 3,974 timestamp pops, 66 802.1CB lookups and ends, 9,266 stream table and 4,816 port register acknowledges, 1,014 shadow write errors and 4 core resets. Each 1,000,000-cycle run had about 23,300 results, 700 to 770 802.1CB lookups, 47,000 stream table acknowledges and 19 to 34 core resets.

The three carry chains that are instantiated under `SYNTHESIS` (the two `pick_add` and `clear_increment`) were also run in the lockstep testbench with `SYNTHESIS` defined in both versions and a model of CCU2C written from the Yosys cell equations: 200,000 cycles on seeds 1 to 3 without a mismatch at 918b76a and at 145e839, and 1,522 mismatches from cycle 8 with a wrong mask (0x00F1) in the upper half of `clear_increment`. The increment alone matched the plain expression over 300,000 random words, and that wrong mask gave 255,011 mismatches.

Planted faults in copies of the new version failed it on seed 1:

| Fault | First mismatch | Mismatching cycles |
|---|---|---|
| upper half loaded into the group registers even after a lower hit | cycle 4,295 | 304,830 |
| counter wrap taken from the RAM word in the first round after a reset | cycle 53,599 | 2, then the counter assertion stopped the run |
| epoch tick one cycle late | cycle 81,329 | 4 |
| BAG row's upper byte written with the host's bits | cycle 31,120 | 3,597 |
| bitmap clear writing 0 where the new key shares the row | cycle 23,358 | 94,586 |
| rate result taken one lookup cycle late | cycle 17,053 | 11,062 |

## Top-level runs

The top-level testbench was built from 918b76a and again from 145e839 (`make -C tb/top build`). The short list (`tests/cases/ci.list`) passed 25 of 25 with both, as it did at 8c6dacc. The full-length forms (`+full=1`, seed 1) of `line_rate`, `guard_band`, `window_edges`, `launcher_mix`, `priority_tag`, `cb_path_loss`, `rtag_guard` and `ptp_host` passed 8 of 8 with both. At 145e839:

    frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
    RESULT line_rate PASS
    scheduled latency over 160 copies: min 994.053 ns, max 1001.856 ns, variation 7.804 ns
    RESULT launcher_mix PASS
    802.1CB: 66 numbers with a good copy checked for exactly one delivery, 0 lost by rule, 33 frames numbered, 0 held copies released near their release tick
    RESULT cb_path_loss PASS

The planted faults F019 and F020 of the classifier, planted in copies of 918b76a and of 145e839, still fail the unit test (8 and 29 of 33 cases), and the whole design lints clean with the new port.

## Not done

The reduction is 4.9% of the logic cells and 14.7% of the flip-flops, short of the 20% of logic cells aimed at. The counters, the key store update, key bit 14 and the host read data still take 557 of the 1,257 cells. Each works bit by bit on 32-bit words whose timing is fixed at the ports, and we found no smaller form that keeps every acknowledge cycle and leaves the lookup its read ports. Six more forms were synthesized and dropped because they were no smaller (listed in the unit note). Only the first of them, the bitmap codes formed after their registers, also ran in the lockstep testbench, clean on seeds 1 to 3. The switch was synthesized but not packed or placed with the changes, seeds 3 and 4 of the unit were not run, and hold was not looked at.

## On integration

The shared `age_epoch` of 0105365 was reverted when the branch was merged with the other area changes. Its register drives the sweep position of all eight classifiers in one core cycle, and in the placed switch the ports lie on both edges of the die, about 10 ns of wire from a common point against a 9.6 ns period. Each classifier keeps its own LFSR, which costs back about 17 LUT4 and 28 flip-flops a port from the figures above. The other five steps were kept.
