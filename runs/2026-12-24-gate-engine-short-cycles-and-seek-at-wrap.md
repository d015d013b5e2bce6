# Gate engine: room at short cycles and the seek at a wrap

## Cause

A class open in every entry of the list in force was reported open at most to the end of the next cycle. At a 5 us cycle that is 1,250 ticks, and at the 1 us minimum 250 ticks, against the 1,626 ticks that the guard band needs for a 1,518-byte frame (`G2W_TICKS` + 1,518 + 36). Frames of 1,200 and 1,518 bytes under such a class never left while the schedule ran, and their queues stayed blocked behind them.

A seek after a step, a SET or an enable ended when it kept its first entry. When that entry was the last of the cycle and the wrap came before the fetch had the next cycle's first entry, the engine lost its place at the wrap. Its flush did not seek again, because `seek_start` needed `resync_q` or `seeking`, so every gate of the port stayed closed until the following cycle start.

## Fix

The cycle timer gives `swap_clear`, set while no swap is pending or while a pending swap's `SWAP` lies more than 32 us after the next cycle start. An engine flags a class of its whole-cycle result `long_run` while `swap_clear` is set, and the converter gives it 3,900 ticks of room. Closer to a swap the view falls back to the end of this or the next cycle, and in the cycle before the swap to the window, which holds the new table's first segments.

After a seek the engine keeps `seek_tail` until it passes a wrap in step. If it loses its place at that wrap it seeks again without a flush, in the new cycle's list if the fetch has started it, or else from entry 0 of the list in force, which the fetch starts at the wrap with its window and pipeline emptied (`restart`). The seek assertion of `gate_port` now also counts a loss after the seek against the 269 ticks.

## Results

Unit tests ran on cf42b92 (before) and 7542099 (after). Top-level runs used the merge of the scenario branch at 65118b5, seed 1. Out-of-context runs are `make $(BUILD)/ooc/<unit>/done` (seed 1) and its nextpnr command with `--seed n` on the same netlist (seeds 2 to 4), on the same machine for both commits.

| Figure | cf42b92 | 7542099 |
|---|---|---|
| `engine_runs`, room of port 0 class 0 at 5 us | 588 to 1,237 ticks, case fails | 3,866 to 3,897 ticks |
| `engine_runs`, room of port 0 class 0 at 1 us | 88 to 243 ticks, case fails | 3,866 to 3,897 ticks |
| `engine_runs`, 1 us with a swap 150 us ahead | 88 ticks, case fails | 3,866 ticks until 34 us before the swap, no claim failed |
| `time_unit`, take-over 2 to 18 ticks before a cycle end | 185,752 errors | pass, 24 of 24 |
| `time_unit` cells | 7,126 LUT4, 1,837 CCU2C, 227 DPR16X4, 14,053 FF | 7,330 LUT4, 1,898 CCU2C, 227 DPR16X4, 14,219 FF |
| `time_unit` `clk_tx`, seeds 1 to 4 | 153.47, 165.04, 161.66, 159.87 MHz | 157.83, 159.39, 165.18, 161.42 MHz |
| `time_unit` `clk_core`, seeds 1 to 4 | 152.88, 154.30, 160.41, 157.58 MHz | 154.44, 155.23, 164.20, 149.03 MHz |
| `engine_site` cells | 445 LUT4, 110 CCU2C, 18 DPR16X4, 835 FF | 471 LUT4, 110 CCU2C, 18 DPR16X4, 843 FF |
| `engine_site` `clk_tx`, seeds 1 to 4 | 190.77, 179.76, 189.43, 181.79 MHz | 172.47, 168.49, 178.89, 184.54 MHz |

From the reports:

    ERROR port 0 class 0 reported as little as 88 ticks of room in a 1000 ns cycle, a maximum frame needs 1710
    step whose take-over lands in the last ticks of a cycle: port 4: gate_tx 0x0 at ticks_tx 137610, expected 0x6 for tick 137622
    Warning: Max frequency for clock   'clk_tx': 157.83 MHz (FAIL at 166.72 MHz)
    Info: Max frequency for clock   'clk_tx': 172.47 MHz (PASS at 166.72 MHz)

A probed run of the time-unit test counted 36 restarts, 21 rejoins in a started list and 2 at a wrap before the list had started, with no engine waiting for a following cycle start and at most 161 ticks from a resync to the engine in step. A one-off run with `swap_clear` set in every tick failed both swap cases of `engine_runs` with 879 claim errors.

The short top-level list passed 17 of 19, with `ptp_host` the listed miss. `step_at_wrap` failed on its own count of gate drops only: every checked frame was right (0 failed in all ten cases), and the transmit counters agree with the model, but each port read 1 to 3 fewer gate drops than the scenario expects (port 2 reads 19 against 22). The scenario counts every frame released where class 3 is closed as a gate drop, whatever its fate. A one-off copy of the scenario that also printed transmit counter 0x03 (scheduled frames dropped as late) showed that gate and late drops together fall inside the scenario's range on every port:

| Port | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| gate drops (0x02) | 12 | 19 | 19 | 22 | 22 | 22 | 22 | 16 |
| late drops (0x03) | 3 | 1 | 3 | 0 | 1 | 1 | 1 | 1 |
| scenario's range | 13 to 15 | 20 | 22 | 22 | 23 | 23 | 23 | 17 |

The counter check of the scenario, not the RTL, is what fails there. At full length `step_at_wrap` shows the same: 42 cases with no frame check failed, each port 4 to 15 gate drops under the scenario's count, and 88 frames dropped as late by the model. The same two results came again on the merge at 44a59cb. `short_cycle_open` passed short (9 of 9 frames, longest wait 8 ticks) and at full length. `guard_band`, `time_step`, `table_swap` and `sched_phase` passed at full length (scheduled latency 995 to 1,002 ns in `sched_phase`).

With the loss after a seek flushed and left waiting as before (rejoin, restart and the `seek_tail` term of `seek_start` taken out of a copy of the RTL), the seek assertion stopped the time-unit test at port 2 (`seek still open 270 ticks after its resync`).

The worst `clk_tx` path of `time_unit` runs in the cycle timer, from the registered next value of `SCHED_CTRL` bit 0 through `place_next` and `free_next` into `fit_next` (1.48 ns logic, 4.86 ns routing), a path that this change does not touch. That of `engine_site` runs from `slot_addr` through the ring read of slot 1 through the carry chain of `next_sum` into the stepping logic (2.40 ns logic, 3.40 ns routing), the same path as at the whole-cycle version, which reached 172.62 MHz on seed 1. The unit still meets its target.

## Not checked

- `time_unit` still misses 166.7 MHz on `clk_tx` on every seed (mean 161.0 MHz against 160.0 before). `engine_site` lost about 9 MHz on the mean of four seeds and meets its target on all four, by 1.8 MHz on seed 2.
- The case where a pending swap's `SWAP` lies exactly 32 us after a cycle start, and a rate offset, were not simulated.
- The restart after a seek was not run on a 256-entry list whose last entry is kept at the latest tick, which is where the bound of 269 ticks is tight. The derivation is in the time note.
- The reference model still reports the four-entry look-ahead for a class open all cycle. Its close is used only where the gate changes, so no check uses it for such a class.
