# Area of the host frame path, register tree, 802.1CB elimination, counters and receive MAC

## Cause

The switch packs into 96.6% of the logic cells and does not place, so about 10% of the logic must come out of the RTL. This record covers `host_frames`, `register_tree`, `frer_eliminate` with its `counter_bank`, and the per-port `port_counters`, `bram_fifo` and `rx_mac`. Their ports were to stay the same in every cycle.

The largest item was in `host_frames`. Its eight 32-bit event counters were flip-flops with an adder each (128 CCU2C), read through a 32-bit, eight-way multiplexer in the status register stage. The head descriptor of the receive buffer was copied into 64 flip-flops, and the descriptor write went through another 64-bit register. In `frer_eliminate` each of the three positions that the read stage registers took two 16-bit subtractors, and the entries written since a core reset were marked in 64 flip-flops with an enable each. In `register_tree` the three single-slave groups gated their slave's data with the active flag in a LUT of their own before the reply register.

## Fix

- `host_frames` keeps its counters in a `counter_bank` with `READ_NOW`, which answers from its adder in the cycle where the register mux took a counter, so a read still takes 3 cycles. The bank needs reads two cycles apart, and the bus gives at least four.
- The receive descriptor is written from the frame's own registers in the cycle of its write. The head descriptor is read from the RAM output, where the read port rests between window reads, and only its length stays in flip-flops.
- A lost timestamp record stores the capture register as it stands, and `HF_TS_NS` reads 0 for it through the read select.
- The transmit RAM's output register is cleared behind the two header phases, a clear that Yosys merges into the DP16KD's reset, so the source word's data is the RAM word with three header bits ORed in.
- `frer_eliminate` takes each registered position from one subtractor: ahead when the top 12 bits of number - recov are zero, behind when they are all ones (or the difference is zero), by the negated low nibble. The decide-stage position keeps its two subtractors.
- Its marks of the entries written since a core reset move from 64 flip-flops with 64 enables into two DPR16X4 as rows of four, with 16 row flags that the reset clears.
- `register_tree` registers the fabric, 802.1CB and host frame data ungated and ANDs them at the root with registered copies of their active flags, where the gate shares the reply OR's LUT. `doc/spec.rst` (Register tree) says so.

`port_counters`, `bram_fifo` and `rx_mac` are unchanged. A CRC written on the shared byte `crc[7:0] ^ data` gave the same 139 LUT4 in `rx_mac`, so ABC already finds it.

## Results

Out of context, `make <build>/ooc/<unit>/done` on seeds 1 and 2 in separate build folders, before at e0dde41 and after at the commit named. Logic cells are LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4.

| Unit | LUT4, CCU2C, chains, DPR16X4 before | after | Logic cells | Flip-flops | `clk_core` seeds 1, 2 before | after |
|---|---|---|---|---|---|---|
| `host_frames` (f2cc07f) | 1,297, 178, 17, 20 | 1,107, 66, 10, 28 | 1,841 to 1,447 | 1,127 to 872 | 148.35, 135.37 MHz | 125.30, 122.76 MHz |
| `frer_eliminate` (30d1b66) | 1,146, 104, 12, 8 | 1,095, 80, 9, 10 | 1,450 to 1,351 | 687 to 636 | 118.08, 116.73 MHz | 112.87, 113.57 MHz |
| `register_tree` (582ec82) | 1,183, 0, 0, 0 | 1,116, 0, 0, 0 | 1,183 to 1,116 | 1,024 to 1,027 | 275.03, 285.14 MHz | 273.52, 291.72 MHz |
| `rx_port` (unchanged) | 323, 9, 1, 11 | same | 411 | 330 | 200.44, 200.80 MHz | not rerun |
| `tx_port` (unchanged) | 797, 25, 2, 38 | same | 1,083 | 671 | 111.91, 113.16 MHz | not rerun |

`host_frames` kept `clk_tx` at 342.11 and 338.29 MHz (376.08 and 383.88 before). `tx_port` reached `clk_tx` 170.07 MHz on seed 1 and missed on seed 2 (163.13 against 166.7) at e0dde41, with RTL that this work did not touch. From the reports:

    e0dde41  host_frames    Info: Max frequency for clock 'clk_core': 135.37 MHz (PASS at 104.21 MHz)
    f2cc07f  host_frames    Info: Max frequency for clock 'clk_core': 122.76 MHz (PASS at 104.21 MHz)
    30d1b66  frer_eliminate Info: Max frequency for clock 'clk_core': 112.87 MHz (PASS at 104.21 MHz)
    582ec82  register_tree  Info: Max frequency for clock 'clk_core': 291.72 MHz (PASS at 104.21 MHz)

By the per-instance figures of e0dde41 (chain term left out) the six units hold 8,345 logic cells and 5,742 flip-flops in the switch. The changes measured above take 520 cells (6.2%) and 303 flip-flops (5.3%) off that. The aim of 20% is not met for the six units, and `host_frames` alone is 21% smaller. In `host_frames` the worst `clk_core` path now runs from the register index through the bank's read address and adder into its RAM on both seeds.

A first form of the head change read the length from the RAM output too. The pop adder then started at the block RAM's 4.10 ns clock-to-out, and seed 2 missed with 100.34 MHz. The length went back into 11 flip-flops. A `counter_bank` that read unwritten entries from a zeroed upper half of its RAM saved 32 cells alone but none inside `host_frames` and `frer_eliminate`, and was dropped. So was a one-hot select for the `host_frames` status registers, which cost 33 cells more.

## Lockstep

A bench for each changed unit, outside the repository, ran it beside the RTL of 94baccb (modules renamed) with one stimulus and compared every output in every cycle. It drove only what the ports allow: one register request at a time, the next after the acknowledge, `m_addr` set before `m_req`, and no request during reset.

| Unit | Stimulus | Seeds 1, 2, 3 |
|---|---|---|
| `host_frames` | host lane frames of 1 to 190 words with `err` ends and random gaps, counter, status, window and pop accesses, sends of 0 to 2,047 bytes with wrong word counts and class 3, fabric starts and picks, `lane_ready_out` dropouts, SFD pulses or none, resets of each domain | 236,188, 221,575, 222,578 cycles, no mismatch. Seed 1: 5,321 source words, 168 `sf_done`, 59,354 acknowledges, 4,181 counter reads (3,268 not zero) |
| `frer_eliminate` | the same numbers offered on both ports with losses, gaps, old numbers, jumps and skew, new numbers after each core reset, entry reads and resets, history and interval writes | 241,083, 201,692, 234,133 cycles with 6, 5 and 6 core resets, no mismatch. Seed 1: 2,498 passes, 9,839 drops, 266 holds, 266 releases, 8,675 acknowledges |
| `register_tree` | every block and group, misses, random slave data in every cycle, acknowledges 1 to 48 cycles late, missing, after the time-out and from slaves not asked, core resets | 251,476, 206,543, 205,886 cycles, no mismatch. Seed 1: 11,681 `m_ack`, 6,623 with data |

Each bench failed on a planted fault. `host_frames`: two counter events swapped (997 mismatches on seed 1), the lost record's zero left out (6), `HF_RX_TS` not gated by a loaded head (218), and the RAM output cleared in header phase 0 only (169). `frer_eliminate`: the behind test on 11 top bits (31,065), and a row's stale marks kept across a reset, which stopped the run on the unit's stale-entry assertion (seeds 1 and 3) and, with the assertions compiled out, gave 84,789 mismatches on seed 1. `register_tree`: the fabric's data gated by the 802.1CB flag (12,663). The first form of the `host_frames` bench gave `bytes` on every data word, which jammed the receive buffer after four frames, so the head and timestamp cases passed a planted fault. The bench was mended and the final RTL run again on all three seeds.

## Tests

- `make test` (`TEST_JOBS=1 JOBS=2 LIST_JOBS=2`) on 30d1b66: 399 passed, 0 failed, none listed as a known miss, in 25 minutes. Its `cases` group ran the top-level short list (`tests/cases/ci.list`), 25 of 25. The same on f2cc07f gave 399 of 399.
- `make lint` on 30d1b66 with no warning, and `tests/unit/{host_frames,register_tree,frer_eliminate}/run.sh` 9, 19 and 34 of their cases on e0dde41 and after each step of their unit.
- The short list alone on f29dd79 (`make -C tb/top build`, then `run_list.sh`, 2 at a time): 25 of 25.
- Full length (`+full=1`, seed 1) on f29dd79, f2cc07f and 30d1b66, 8 of 8 each time: `line_rate`, `discard_sweep`, `ptp_host`, `qspi_first`, `cb_path_loss`, `cb_history_reset`, `rx_clock_stop` and `reset_rx`. From 30d1b66:

        frames 16000, transmitted 16000, copies checked 16000, dropped 0, excused by a disturbance 0
        egress timestamps against the SFD at the pins: 160, -2.000 to -2.000 ns
        802.1CB: 66 numbers with a good copy checked for exactly one delivery, 0 lost by rule, 33 frames numbered, 0 held copies released near their release tick

## Not checked

`make pnr` and the whole switch's packing were not run, so the cells saved in the packed design are not measured. The `host_frames` head change rests on the register bus rule that no request comes before the previous acknowledge. The unit benches keep that rule and do not test a request that breaks it. `rx_port` and `tx_port` were not placed again, because none of their RTL changed.
