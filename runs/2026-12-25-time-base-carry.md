# Time base on clk_tx with the short adders kept on carry

Out of context the time base met 166.7 MHz on `clk_tx` on four seeds until synthesis began to map every adder and compare of up to 10 bits to gates for the device fit. On 94baccb it missed on seeds 1 and 3, and the whole time unit fell to 140.29 MHz on seed 2. The RTL of this release was not the cause: the same tree synthesized with the script of cf42b92 meets the time base on all four seeds.

## Cause

The worst `clk_tx` path of the time base on seed 3 ran from the due terms of the cycle timer through `phase_next` and the chain of `less_next` into `landed_less`, 6.64 ns with 1.48 ns of logic and 5.16 ns of routing. The timer's short compares and counters (the 10-bit address of line 724, the 1- and 2-bit steps of lines 511 and 867) and the time base's own small counters had become LUT trees. They add levels and nets to the timer's cone, and the placer spread it further.

## Fix

`flow/synth.tcl` now leaves out of the gate mapping every `$alu` whose source lies in `rtl/time/` (`{a:src=rtl/time/*} %d`). The rest of the chip keeps the mapping. `make check-flow` reads the exclusion against the setting "adders kept on carry" of `doc/flow.rst`, and the planted fault F031, which drops the exclusion, is caught.

We also tried keeping `rtl/common/async_fifo.sv` on carry (the time base has eight capture FIFOs). The time unit then gave 164.23, 159.26, 163.29 and 165.23 MHz, no better in the mean and still short of 166.7 MHz on every seed, so that variant was not taken.

## Results

`make BUILD=<b> SEED=<s> <b>/ooc/<unit>/done` for both units and seeds 1 to 4, before on b3ebe6b (the RTL of 94baccb) and after on e0dde41, eight runs side by side. `clk_tx`, MHz, against 166.7:

| Unit | Seed | Before | After |
|---|---|---|---|
| `time_base` | 1 | 165.21 | 169.29 |
| `time_base` | 2 | 171.61 | 172.03 |
| `time_base` | 3 | 150.63 | 169.98 |
| `time_base` | 4 | 175.22 | 174.58 |
| `time_unit` | 1 | 152.63 | 160.28 |
| `time_unit` | 2 | 140.29 | 159.16 |
| `time_unit` | 3 | 154.63 | 156.10 |
| `time_unit` | 4 | 162.42 | 169.52 |

The before figures are those of the earlier measurement to the hundredth. `clk_core` passed in every run. Synthesized alone, the time base goes from 3,254 LUT4 and 954 CCU2C to 3,209 and 992 (the figures of e055917), and the packed time unit from 12,289 to 12,420 logic cells.

The time base meets `clk_tx` on every seed again. The time unit is higher than before on every seed but still misses on seeds 1 to 3. Against cf42b92, where it gave 153.47, 165.04, 161.66 and 159.87 MHz, it is lower on seeds 2 and 3. After the change the worst path of seed 2 lies in engine 5, from the fetch through `take` and `steady_commit` (6.28 ns), and that of seed 3 in the cycle timer, from the phase through the chain of `less_next` into `landed_less` (6.41 ns), both mostly routing.
