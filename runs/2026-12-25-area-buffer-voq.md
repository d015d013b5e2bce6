# Area of the ingress buffer's queues

## Cause

The switch does not fit the LFE5U-85F well enough to place, and each of the eight `buffer_voq` instances cost 1,465 logic cells and 931 flip-flops at e0dde41 (the RTL of 94baccb). A quarter of its LUT4 went into one select. Every lane chose its picked length from six head registers (its own three queues and the three multicast queues) by class and side, an AND-OR of 12 inputs for each of 88 bits, fed by 297 head length flip-flops (those of the three host queues were already left out by synthesis). The rest of the excess was smaller: a 3-bit saturating quiet count in each of the 24 slots, three multicast counts that Yosys built as `$macc` cells on carry chains, a multicast mask RAM with a quarter that no class used, and a second select of the role bit with the head loader's bypass in every slot.

## Fix

- Each gated lane keeps the lengths of its six heads in a LUT RAM of its own (16 x 11, six words used), written by the head loader at the queue's side and class and read at the registered pick. The eight lanes read in one cycle, which the one port of the head lookup block could not do. The RAMs are not reset, so every lane writes zeros through the clearing after a reset and the picked length is held at zero until it ends. The read takes the class from the pick's bits 2:1, which the specification allows because a pick names at most one class, and a new simulation assertion stops on a pick that names two.
- The quiet count became the slot's valid flags of the last three cycles and a registered settled flag, with the same four-cycle wait after reset and after every valid cycle.
- The multicast counts step by plus or minus one, so they map to LUTs.
- The mask RAM is 48 x 8, addressed by class.
- A slot's role flag is loaded from the next state of its head's role bit, which the head register takes as well.

Nothing changed at the unit's ports in any cycle.

## Results

Before is e0dde41 and after is the commit of this change. The unit alone is `buffer_voq` synthesized with `flow/synth.tcl` and `TOP=buffer_voq`. Out of context is `make $(BUILD)/ooc/ingress_buffer/done` on seeds 1 and 2 in separate build folders. Cost is LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4.

| Figure | e0dde41 | after |
|---|---|---|
| `buffer_voq` LUT4, CCU2C, chains, DPR16X4 | 1,319, 13, 4, 20 | 895, 4, 1, 42 |
| `buffer_voq` logic cells | 1,481 | 1,159 |
| `buffer_voq` flip-flops | 931 | 658 |
| `ingress_buffer` LUT4, CCU2C, chains, DPR16X4 | 3,413, 43, 8, 45 | 3,001, 34, 5, 67 |
| `ingress_buffer` logic cells (formula) | 3,801 | 3,491 |
| `ingress_buffer` TRELLIS_COMB after packing | 3,803 | 3,493 |
| `ingress_buffer` flip-flops | 2,593 | 2,320 |
| `clk_core` seeds 1 and 2 (104.2 MHz) | 111.38, 108.30 MHz | 109.34, 109.59 MHz |
| `tests/unit/ingress_buffer/run.sh` | | 17 of 17 |

The queues lose 322 cells (22%) and 273 flip-flops (29%) per buffer, 2,576 cells and 2,184 flip-flops for the eight. Without the chain term the figures are 1,465 and 1,155 (21%).

From the reports:

    e0dde41  seed 1  Info: Max frequency for clock 'clk_core': 111.38 MHz (PASS at 104.21 MHz)
    e0dde41  seed 2  Info: Max frequency for clock 'clk_core': 108.30 MHz (PASS at 104.21 MHz)
    after    seed 1  Info: Max frequency for clock 'clk_core': 109.34 MHz (PASS at 104.21 MHz)
    after    seed 2  Info: Max frequency for clock 'clk_core': 109.59 MHz (PASS at 104.21 MHz)

The worst path of seed 1 after the change runs from the head lookup block's output (`start_cells`) through the cell count's adder into the write data of the count's LUT RAM, 5.18 ns logic and 3.97 ns routing of 9.15 ns. That path is not new.

Yosys results move by up to about 50 cells when equivalent RTL is written another way. The write enable of the lane RAMs was written in four equivalent forms, which gave 1,155 to 1,209 cells, and the form that decodes it from the loader's head flags was kept.

## Lockstep

A lockstep testbench, kept outside the repository, ran `buffer_voq` of 94baccb (module renamed) beside the new one under Verilator with `--assert` and compared every output in every cycle, including the simulation outputs `head_len` and `slot_len`. Its stimulus models the copy sequencer and the fabric: frames of 14 to 1,531 bytes from a frame table that answers each length read in the next cycle (other cycles carry other frames' entries), unicast, host and multicast masks, enqueues held by start requests, starts on looked-up queues with the lanes that show a multicast head, splits after `mc_split` with `mc_hold` until their copies are queued, caps honoured from `capped` and `mc_full`, random `lane_reading`, `reader_last` and picks, `cap_limit` rewritten every 20,000 cycles, and resets in mid-traffic. A model of the queues checked that every start took the frame and cells it expected.

Seeds 1 to 3 ran 1,000,000 cycles each with no mismatch and no model error. Per seed there were 35,861 to 45,582 starts (2,407 to 3,410 joined multicast starts and 5,397 to 6,858 splits), 39,112 to 47,239 enqueues and 16 to 21 resets. `head_valid` toggled 72,168 to 87,102 times, `slot_valid` 221,884 to 285,796, `slot_mc` 20,610 to 25,570, `mc_split` 10,968 to 13,858, `mc_full` 5,772 to 7,752 and `capped` 6,413 to 9,880, and `pick_len` was nonzero in all but 48 cycles.

Two planted faults failed it. Without the zero writes of the clearing, seeds 1 to 3 failed on `pick_len` after the first reset in mid-traffic (first mismatch at cycles 41,896, 35,451 and 41,307). With the slot history reset to zeros, seed 1 failed on `slot_mc` in cycle 6. A pick naming two classes stopped the run with the new assertion (`buffer_voq: lane 3 picks more than one class`).

## Top level

The top-level testbench was built from this change (`make -C tb/top build`). The short list passed 25 of 25. The full-length forms (seed 1) of `line_rate`, `congestion`, `sf_multicast`, `mc_loaded_port`, `mc_loaded_three` and `discard_sweep` passed, 6 of 6:

    frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
    RESULT line_rate PASS
    frames 1600, transmitted 11200, copies checked 11200, dropped 0, excused by a disturbance 0
    RESULT sf_multicast PASS
    frames 600, transmitted 3157, copies checked 3157, dropped 54, excused by a disturbance 0
    RESULT mc_loaded_three PASS
    scheduled latency over 12 copies: min 994.560 ns, max 1000.325 ns, variation 5.765 ns
    RESULT congestion PASS

## Not done

The whole chip was not synthesized or packed with the change, seeds 3 and 4 were not run, and hold was not looked at. The lockstep testbench drives picks, lanes and readers at random rather than from the fabric's arbiters. It does not cover a pick that names two classes, which the new design answers with one length where the old one ORed two.
