# Multicast heads of any length held to their start

Two losses of store-and-forward multicast remained at 9fc124a, both on ports whose egress is not oversubscribed.

- Heads of 512 bytes or more had no room flag, so they were shown whatever their lanes' backlog. With every lane of the mask over its limit after a burst of long frames, no start came within 64 cycles and the head was split to every lane, the own queues then stayed deep, and every later head was split at once (`mc_backlog_long`, and the new `mc_ring_burst`: port 2's 515-byte frames to seven ports while each takes two 1,518-byte frames of a ring, 86 copies lost at the caps).
- The lane hold fell as soon as every lane of a waiting head was within its limit, whether or not the lanes were ready, so the loading ports' frames took the lanes in the cycles before the joined start. The heads were split, the split copies filled the loaded ports' own queues to the cap, five full own queues (480 cells) exceed the 332 cells above the reserve, and port 0 then dropped every store-and-forward frame at its start, those to an idle port too (the new `mc_idle_reserve`, and `mc_loaded_for_good` full: port 7 lost 89 of 800).

## Fix

- `lane_room` carries each lane's backlog in 32-tick steps, ceil((m - 12) / 32) held at 63, and a bit for a lane still taking a frame. A buffer keeps n[10:5] and n[4:0] > 26 of a head at its load and compares each lane with the limit 47 - n[10:5] - (n[4:0] > 26), one class a cycle. The 12 ticks are the least that core time advances between the room register and the first test of a head shown on it.
- A head flags its lanes on `sf_mc_wait` from its load to its start or time-out. Each arbiter holds other ports' frames of the class and below, but not the waiting port's own heads of the class, which are its split copies and the head itself. The first port to flag a lane owns it and is held by no other port's flag.
- No lane is ready in the first 14 cycles after a load, which covers a start that the arbiters had picked before the hold reached them.
- The 48 cycles count from the load while a lane short of work (7 steps or fewer) is within the head's limit, and the 64 cycles after a show do not count while a lane still takes another frame.

## Steps that failed on the way

| Commit | Change | What went wrong |
|---|---|---|
| ae6cf91 | steps and hold, with the bound bit in the join test | `mc_class_order`: a head shown while its lanes still moved a 1,518-byte frame of the load waited out its 64 cycles and was split (traced in port 0's buffer). With the bound bit in the test every head waited for its lanes to finish the last copy, and `mc_loaded_three` (full) refused 3 frames whole |
| 71ed0ac | bound bit stops the time-out instead | passed the multicast set short and full |
| a05c005 | limit from registered length bits | the limit's subtraction had set the worst path of `ingress_buffer` out of context on seed 1 (107.34 MHz, the frame table's clock-to-out of 4.10 ns and the carry chain) |
| ae6cf91, review | rows 60 to 63 | `mc_max_stream` (1,518-byte heads wait for an idle lane and the wire idles before each copy, 64 copies lost), `mc_backlog_max` (count runs out before long heads come within their limit, 78 lost), `mc_two_sources` (two ports' heads hold each other, 255 lost), and the unit tests left on the old room |
| 083fbba, b58b35f | room lead, owner, count rule | counting only beside a ready lane stopped the count for good behind closed gates (`mc_closed_gates`, 48 frames refused whole); counting only after the settle cost every time-out 12 cycles (`mc_loaded_three` full, 18 frames refused whole). Both mended at 75e0310 |

## Results

Top-level runs, seed 1, on 9fc124a and 75e0310 (`+full=1` where marked):

| Scenario | 9fc124a | 75e0310 |
|---|---|---|
| `mc_backlog_long` short | 136 copies lost at the cap | pass, last copy 1,300 to 1,311 ticks after the last frame's end |
| `mc_backlog_long` full | fail | pass, 1,330 to 1,341 ticks |
| `mc_ring_burst` short, full | 86 and 1,061 copies lost | pass, copies within 1,661 and 1,674 ticks of their frames |
| `mc_idle_reserve` short | 6 of 480 frames of B lost, 0x12 = 16 | 480 of 480, 0x12 = 0 |
| `mc_idle_reserve` full | 76 of 800 lost, 0x12 = 204 | 800 of 800, 0x12 = 0 |
| `mc_loaded_for_good` full, port 7 | 711 of 800 | 800 of 800, longest wait 151 ticks |
| `mc_loaded_for_good` ports 1 to 5 | 181 to 182 of 200 short | 178 of 200 short, 618 of 800 full (known miss) |
| `mc_class_order` short and full | 1 or 2 copies a port up to 4,291 ticks | 1 copy a port up to 3,669 ticks (known miss) |
| `mc_max_stream` short, full | pass (ae6cf91: 64 lost) | pass, last copy 233 and 995 ticks |
| `mc_backlog_max` short, full | 85 lost | pass, 2,665 and 3,428 ticks |
| `mc_two_sources` short, full | pass (ae6cf91: 255 lost) | pass, at most 203 and 205 ticks |

`mc_idle_reserve` still fails on the reference model's rows, which forward the frames of A that the multicast queue refuses whole at its 29 frames. The short list runs 33 of 36 and the full list 49 of 52 at 75e0310, the misses in both being `mc_class_order`, `mc_loaded_for_good` and `mc_idle_reserve` (model rows). Seeds 2 and 3 at 75e0310, short: `mc_ring_burst` (port 3 with 566-byte frames, port 4 with 533), `mc_max_stream`, `mc_backlog_max`, `mc_two_sources`, `mc_backlog_long`, `mc_backlog_all`, `mc_loaded_three` and `mc_closed_gates` pass, and `mc_idle_reserve` keeps every frame of B (480 of 480) with 0x12 at 0 and fails only on the model's rows. Unit tests at 75e0310: `ingress_buffer` 26 of 26, `fabric` 29 of 29.

Out of context, `clk_core` against 104.2 MHz, seeds 1 to 4 (MHz):

| Unit | 9fc124a | ae6cf91 | a05c005 | b58b35f | copy of b58b35f, one compare a lane | 75e0310 |
|---|---|---|---|---|---|---|
| `ingress_buffer` | 110.39, 101.68, 104.79, 110.13 | 107.34, 102.77, 105.60, 111.19 | 100.56, 102.91, 104.04, 108.51 | 104.48, 107.65, 102.09, 103.11 | 110.25, 110.72, 108.86, 106.52 | 102.83, 104.32, 107.10, 104.45 |
| `fabric` | 110.78, 111.30, 110.79, 109.71 | 113.28, 109.82, 108.45, 112.42 | as ae6cf91 | 110.00, 104.98, 109.34, 110.86 | | as b58b35f |

Seeds 5 to 8 of `fabric`: 115.42, 112.51, 108.94 and 111.97 MHz at 9fc124a, 110.90, 112.17, 100.85 and 114.53 MHz at 75e0310, means over eight seeds 111.43 and 109.20 MHz. The miss on seed 7 is in the counter flush of `fabric_counters` (10 LUTs, 7.54 ns of 9.92 in routing), which the change does not touch. Seeds 5 to 8 of `ingress_buffer`: 106.81, 104.92, 109.42 and 105.54 MHz at 9fc124a, 109.47, 104.60, 109.99 and 107.10 MHz at 75e0310. Over the eight seeds the mean is 105.46 MHz at 9fc124a and 106.23 at 75e0310, and each misses 104.2 MHz on one seed (101.68 on seed 2, 102.83 on seed 1).

The worst paths of `ingress_buffer` at 75e0310 and b58b35f lie in logic that the change does not touch: the cut-through head (`ct_head` to `ct_head_valid`, 11 LUTs, 7.4 ns of 9.8 in routing) and the queue loader (`enq_queue` to `rd_mem`). The copy with one compare a lane and 75e0310 differ only in one term of the count, and they differ by up to 6.4 MHz on a seed, so the figures spread by placement more than by the change. On the seeds of 9fc124a, 75e0310 is slower on seeds 1, 3 and 4 for `ingress_buffer` and on seeds 1 to 3 for `fabric`, where the worst path of seed 2 runs from the hold registers through the pick into `ingress_t1` (7.15 ns of 9.53 in routing), the same depth as before. The change adds 160 LUT4 and 113 flip-flops to each buffer (3,046 and 2,427 at 75e0310 against 2,886 and 2,314, 24 compares of the limit having cost about 105 LUT4 before they became one a lane) and 837 packed logic cells to the fabric (11,799 against 10,962), mostly the per-port hold with its owner.

## Layout

The whole switch was placed again with `make pnr` (static placer, the flow's pre-placement, `TIMING_ALLOW_FAIL=1`).

| Netlist | Logic cells | Flip-flops | Seeds | Outcome |
|---|---|---|---|---|
| ae6cf91 | 77,993 of 83,640 (93.2%) | 61,785 | 1 to 4 | `Strict legalising 94965 cells...` from 01:36, no further output until stopped at 02:45 |
| 75e0310 | 78,154 of 83,640 (93.4%) | 62,089 | 1 and 2 | `Strict legalising 94964 cells...` from 03:09 (overlap COMB 11.6% and 11.2%, FF 3.2% and 3.4% at its start), no further output until stopped at 04:10 |

At 75e0310 synthesis gives 67,976 LUT4 positions (3,870 CCU2C) and 62,089 flip-flops, with 523 synchronous reset groups of which 147 are single flip-flops (`scripts/reset_groups.py count`), as at 013016f. No placement finished, so there is no placement picture, no timing and no hold figure of the mended design. The last finished layout remains c429fdc.

## Not run

- The multicast model (`model/buffer_multicast.m`) has neither the stopped count, the hold, its owner nor the settle time, so the liveness of a waiting head is not model-checked.
- Row 43's 100 ppm case, and seeds other than 1 for the scenarios added here, except as stated.
- No gate-level simulation.
