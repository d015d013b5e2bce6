# Area of the ingress buffer's top level, free list and decoder

## Cause

The switch packs into 96.6% of the logic cells and does not place. The eight ingress buffers are the largest share, and their top level, free list and SECDED decoder cost 2,353 logic cells per buffer at 94baccb when synthesized without flattening. Three parts stood out in a count of the LUTs by the register or memory that each one feeds:

- the 802.1CB flags of the cut-through ring, 64 flip-flops written at up to four decoded indices, which took about 160 LUT4
- the SECDED encoder of the 64-bit word at the store write, about 90 LUT4
- the decoder's syndrome, seven trees over about 33 of the 64 data bits each and a parity over all 72 bits

## Fix

The flags of entries still waiting for their number went, because the one outstanding number names its entry and that entry cannot be bound again before its reader has passed `XK_HDR1`. Whether an entry is numbered at all is a 16 x 1 LUT RAM. The waiting and discarded flags moved into two 16 x 2 LUT RAMs, one written at binding and one by the result, each with a turn bit that the owner carries from the one to the other. They count only once an entry with a lookup has been bound since the reset, so that synthesis can drop them on the ports without 802.1CB. The event queue is a LUT RAM with pointers.

The code's bit positions were changed so that the 16 bits of every lane word have the same low codes. The writer then sums the check bits lane by lane as the word is assembled, and the decoder takes syndrome bits 4:0 from the XOR of the four lane words. It is still a Hamming (71,64) code with an overall parity bit, and no error that `ECC_INJECT` can make decodes differently.

## Results

Before is 94baccb and after is 9dca49f. Cost is LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4, from `flow/synth.tcl` without flattening.

| Module | LUT4, CCU2C (chains), DPR16X4 | Cost | FF |
|---|---|---|---|
| `ingress_buffer` top level | 1,796, 25 (3), 25 -> 1,498, 25 (3), 32 | 2,008 -> 1,752 | 1,465 -> 1,402 |
| `buffer_secded_dec` | 180, 0, 0 -> 159, 0, 0 | 180 -> 159 | 91 -> 91 |
| `buffer_freelist` | 151, 5 (1), 0, unchanged | 165 -> 165 | 104 -> 104 |
| the three | | 2,353 -> 2,076 (11.8%) | 1,660 -> 1,597 |

Flattened as in the chip, with `buffer_voq`:

| Unit | 94baccb | 9dca49f |
|---|---|---|
| `ingress_buffer` (ports 0 and 4) | 3,801 cells, 2,593 FF | 3,531 cells, 2,530 FF |
| 802.1CB tied off (other ports) | 3,689 cells, 2,556 FF | 3,348 cells, 2,490 FF |
| `clk_core` out of context, seed 1 | 111.38 MHz | 105.90 MHz |
| `clk_core` out of context, seed 2 | 108.30 MHz | 105.78 MHz |

The whole switch was synthesized and packed (`make BUILD=<b> pack-check`) from e0dde41, the start of this branch, whose buffer is that of 94baccb, and from f997977 (the RTL of 7bff866):

| Whole switch | e0dde41 | f997977 |
|---|---|---|
| TRELLIS_COMB after packing | 80,880 (96.7%) | 78,343 (93.7%) |
| of which logic, carry, LUT RAM, RAM write blocks | 64,136, 9,418, 4,884, 2,442 | 61,543, 9,498, 4,868, 2,434 |
| TRELLIS_FF | 64,352 | 63,830 |
| TRELLIS_DPR16X4 | 1,221 | 1,217 |

The LUT RAMs fall by 4: 7 more in each of the two buffers with 802.1CB and 3 fewer in each of the other six, so synthesis does drop the ring's 802.1CB RAMs behind the classifiers of ports 1 to 3 and 5 to 7.

The out-of-context runs are `make BUILD=<b> SEED=<s> <b>/ooc/ingress_buffer/done`, side by side in separate folders, and pack the unit into 3,533 logic cells against 3,803:

    94baccb  seed 1  Info: Max frequency for clock 'clk_core': 111.38 MHz (PASS at 104.21 MHz)
    94baccb  seed 2  Info: Max frequency for clock 'clk_core': 108.30 MHz (PASS at 104.21 MHz)
    9dca49f  seed 1  Info: Max frequency for clock 'clk_core': 105.90 MHz (PASS at 104.21 MHz)
    9dca49f  seed 2  Info: Max frequency for clock 'clk_core': 105.78 MHz (PASS at 104.21 MHz)

Both seeds still meet 104.2 MHz, with less margin than before. The worst path of seed 1 runs from the registered start queue into a LUT RAM of `buffer_voq` (2.19 ns logic, 7.25 ns routing), that of seed 2 from a reader's state through the slot grant into a store row's output reset (2.64 ns logic, 6.81 ns routing). Neither passes through logic that this work changed, and both are paths the unit note already names. The netlist of fa70fa0, one step earlier, gave 108.53 and 107.34 MHz.

## Lockstep

A testbench kept outside the repository ran the buffer of 94baccb (modules renamed) beside the new one and compared every output in every cycle, `sf_head_len` included. Its stimulus was random frames of 20 to 2,100 bytes (cut at 255 words) with bad status, `in_drop`, drops, traps, empty and multicast masks, and results that arrive anywhere in the frame. A quarter of the frames had a lookup and got a pass, drop or hold in frame order, each hold a release. Numbered frames got their number 6 to 13 cycles after their classification. It also drove random register writes (`SCHED_RESERVE`, `QUEUE_CAP`, `ECC_INJECT` in both modes, unlisted addresses), counter reads, random `lane_ready` stretches, picks, a fabric model that starts every head it may, and core resets every 20,000 to 60,000 cycles.

On 9dca49f it ran 1,000,000 cycles on each of seeds 1 to 3 with every output equal in every cycle; each step before it ran 300,000 cycles on the same seeds. Per seed:

| Seed | Frames | Results (pass, drop, hold) | Discard reads | `xout` words | `xout.valid` toggles | `err_uncorrectable` toggles | Resets |
|---|---|---|---|---|---|---|---|
| 1 | 5,430 | 449, 484, 447 | 168 | 178,209 | 91,610 | 176 | 25 |
| 2 | 5,545 | 485, 456, 448 | 126 | 189,214 | 91,677 | 170 | 25 |
| 3 | 5,764 | 487, 455, 484 | 146 | 189,308 | 101,319 | 168 | 23 |

`ct_head_valid` toggled 1,782 to 1,870 times per seed, `reg_ack` 6,288 to 6,316 and `xout.data` 7.0 to 7.4 million bits. A heavier mix (half the frames scheduled, half with a lookup, mostly 20 to 120 bytes, 10 idle cycles between frames) ran 500,000 cycles on each of seeds 1 to 3 without a mismatch, with 634 to 651 discard reads and 3,000 to 3,270 toggles of `ct_head_valid` per seed.

A first version of the bench held a frame's start word on the lane across a one-cycle core reset, which broke the lane contract and stopped the heavier mix on seed 2 at the old buffer's `sof` assertion. The source now stops driving a frame in the cycle a reset is seen, and the figures above are from that version. Planted faults failed it at the step they belong to:

| Fault | Result |
|---|---|
| discard flag not cleared at binding (9aafa8d) | mismatch from cycle 20,827 |
| binding takes the result RAM's own turn (850cce7) | mismatch from cycle 6,825 |
| syndrome bits 5 and 6 crossed (fa70fa0) | 25,954 mismatching cycles |
| number wait without `number_ct` (9aafa8d) | no mismatch on any seed run |

The last one is no fault: the entry of an outstanding stored frame's number is the next ring entry, which no reader can be at, so the term is redundant. It was kept.

## Tests

Every step passed `tests/unit/ingress_buffer/run.sh` before it was committed, and `tests/unit/buffer_freelist/run.sh` passes 11 of 11 on the final tree. The buffer's unit test has 18 cases, the last, `cb_results`, new in this work. It passes on the buffer RTL of 94baccb and failed with 18 errors on the turn fault of the table above. The simulation assertion on the summed check bits fired in `sf_lengths` on a copy that summed every lane word as lane 0.

The top-level testbench was built (`make -C tb/top build`) from ce63c13, the step with the ring RAMs, and from 9dca49f. The short list passed 25 of 25 on both. The full-length forms of the seven scenarios of the area work passed on 9dca49f (`+full=1`, seed 1):

    frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
    RESULT line_rate PASS
    frames 1600, transmitted 11200, copies checked 11200, dropped 0, excused by a disturbance 0
    RESULT sf_multicast PASS
    frames 600, transmitted 3157, copies checked 3157, dropped 54, excused by a disturbance 0
    RESULT mc_loaded_three PASS
    scheduled latency over 142 copies: min 994.020 ns, max 1001.964 ns, variation 7.944 ns
    RESULT cb_path_loss PASS

`congestion`, `ecc` and `discard_sweep` passed as well. The same seven passed on fa70fa0.

fa70fa0 failed `make lint`, because the decoder left three bits of its lane sum unused. a1e2f59 mended it. The comment of `lookup_seen` was reworded after the last top-level build, with no change to the logic, and the unit tests, lint and a lockstep seed were run on it again.

## Not done

The reduction is 11.8% of the three modules, short of the 20% aimed at. The rest of the top level is spread over the readers (about 250 LUT4), the header block's write select (about 95, which two sources of 64 bits on one write port need), the OR of the store rows (88), the counters (about 190 cells with their LUT RAM and adder) and the copy sequencer (about 170). Keeping the counters in a ring of flip-flops would save their 48 cells of LUT RAM for 217 more flip-flops a buffer, and was not done. The whole switch still needs 93.7% of the logic cells, and it was not placed. Hold was not looked at, and seeds 3 and 4 were not run out of context.
