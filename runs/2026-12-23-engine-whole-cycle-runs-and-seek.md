# Gate engine: whole-cycle runs and the seek after a step

## Cause

A class open all cycle through entries that differ in another class was reported open only as far as the four look-ahead slots reached. With entries of 2 us that is at most 8 us, against the 1,594 ticks (12.75 us) that a 1,518-byte frame needs with its margins, so such a queue was never served (design review row 24). After a step or SET the engine's seek issued a read only while fewer than six entries were in the window and the pipeline, which stalled it about one tick in five, and a seek that met the cycle end lost its place until the following cycle start.

## Fix

Each engine ANDs the gates of every segment of a list that it reads whole from entry 0 and keeps the result while its bank stays in force. A class set in that result is reported to the end of the cycle, or of the next one once the timer's decision keeps the bank. The seek issues a read in every tick while its window is empty, and a seek that meets the cycle end starts again from entry 0. The bound after a step or SET is now in the specification, and `gate_port` asserts the seek part of it in simulation.

## Results

The engine rows come from `tests/unit/engine_runs` and the step case of `tests/unit/time_unit`, run on the RTL of 7ae763c (before) and bfb143d (after) with the testbench of 1aa6ed9.

| Figure | 7ae763c | bfb143d |
|---|---|---|
| room of port 0 class 0, cycles of eight 2 us entries | at most about four entries, room check failed | 1,969 to 3,984 ticks |
| seeks of time-unit port 3 (256 entries of 64 ns) | 107, 112, 196, 245 ticks | 89, 92, 161, 201 ticks |
| step case of the time-unit test | 2,258 errors | 2,172 errors |
| `engine_site` cells | 420 LUT4, 110 CCU2C, 18 DPR16X4, 696 FF | 486 LUT4, 110 CCU2C, 18 DPR16X4, 747 FF |
| `time_unit` `clk_tx`, seeds 1 and 2 | 159.08, 154.23 MHz (4a27aa0) | 161.16, 161.47 MHz (65e4006) |
| `engine_site` `clk_tx`, seeds 1 to 4 | 189.04, 195.69, 176.24, 189.18 MHz (4a27aa0) | 172.62, 184.57, 179.21, 175.62 MHz |

From the reports of bfb143d:

    Info: Max frequency for clock 'clk_tx': 172.62 MHz (PASS at 166.72 MHz)
    KNOWN unit/time_unit: step while the schedule runs keeps the cycle grid (2172 errors)
    322 passed, 0 failed

A one-off run with `SEEK_LIMIT_TICKS` at 150 stopped the time-unit test at port 3 (`seek still open 151 ticks after its resync`), so the assertion fires.

`make test` passed 322 checks with the three listed misses, and `make lint` was clean. The full top-level list passed 19 of 19 and the short list 5 of 5, run six at a time with a binary built from the working tree before bfb143d, whose RTL differs from bfb143d only in where the assignment of `seek_start` stands. A binary built from the RTL of bfb143d (unchanged since) then passed the short list 5 of 5 and the 15 scenarios of the full list that the short list does not repeat, at full length. `qspi_first`, `no_schedule`, `window_edges` and `discard_sweep` ran full length only on the first binary.

## Not checked

- No whole-chip run includes this RTL. The whole `time_unit` ran on seeds 1 and 2 only (161.16 and 161.47 MHz on `clk_tx`, still below 166.7 MHz, against 159.08 and 154.23 MHz at 4a27aa0).
- The take-over of a SET (79 ticks) was measured on the two SETs of the time-unit test and is not asserted.
- The case of a swap that takes effect while an engine is still seeking, where the engine closes its gates until the following cycle start, is not tested.
