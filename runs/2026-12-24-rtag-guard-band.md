# R-tag in the guard band and the booked ends

Stored frames of role 1 to ports 0 and 4 ran past their class 0 close, and a scheduled frame released on that close was then lost. The egress lanes of ports 0 and 4 insert a 6-byte R-tag into every frame of role 1, but the fabric tested the guard band without the specification's 6r term and booked every end without the 6 bytes. A run of 13 short frames drained into the close was booked about 78 ticks short, so its last frame was admitted when it no longer fitted.

## Cause and fix

The fabric could not tell a head of role 1 from any other, because the buffers sent only the valid flags, the multicast flags and the lengths. At dffe120 the buffers keep the role in bit 26 of the frame table, which was spare, copy it into the head registers with the length and show it on `sf_head_replicate` beside the valid flags. The arbiters of lanes 0 and 4 add 6r to m in T1, so the close test and the booking of a stored frame carry it, and the horizon constant takes it back out. For scheduled frames, lanes 0 and 4 read `cb_role` from `XK_HDR1` and the end unit folds 6r into its constant. The derivation is in `doc/units/fabric.rst` (Guard band, Backlog, Booking). The reference model's egress departures (`dedicated_egress_occupancy`) count the R-tag as well (d2e1630).

## Before and after

`rtag_guard`, short, on the RTL of cf42b92 (before) and of dffe120 merged with the scenario (after). The margin is the least number of ticks from the end of a stored frame's gap to the class 0 close, where the rule asks for 8.

| Seed | Port 0 margin | Port 4 margin | Port 2 margin (no R-tag) | Scheduled frames on release, ports 0, 4, 2 |
|---|---|---|---|---|
| 1, before | -16 | -16 | 48 | 5, 5, 7 of 7 |
| 2, before | -16 | -3 | 60 | 5, 6, 7 of 7 |
| 3, before | 3 | -16 | 48 | 6, 5, 7 of 7 |
| 4, before | -16 | -16 | 63 | 6, 5, 7 of 7 |
| 1, after | 54 | 43 | 48 | 7, 7, 7 of 7 |
| 2, after | 42 | 62 | 60 | 7, 7, 7 of 7 |
| 3, after | 43 | 42 | 48 | 7, 7, 7 of 7 |
| 4, after | 45 | 43 | 63 | 7, 7, 7 of 7 |

Seed 1 before, from the scenario's log:

```
ERROR gap before the close: frame 28 on port 4 (95 bytes) ends its gap -15 ticks before the class 0 close at tick 12007, 8 required
ERROR stored frame whole: frame 28 on port 4 at tick 11914 has 95 bytes for 95, bad FCS, R-tag
ERROR scheduled frame on release: frame 61 released at tick 12008 on the class 0 close of port 4 never left
ERROR transmit counters: port 4 register 0x03 (scheduled dropped late) reads 2, 0 expected
```

After, the full-length run of seed 1 passes with 280 stored frames on each port, least margins of 46, 45 and 41 ticks on ports 0, 4 and 2, 20 of 20 scheduled frames on their release per port and 995 to 1,002 ns of scheduled latency.

The fabric unit test gained six cases. On a copy of the fabric of cf42b92 with the new ports added and left unused, the three one-tick-outside cases fail (a frame started whose gap ends 1 tick past the close) and so does the mixed traffic case (horizon errors of 6 to 18 ticks on lane 0, from frames of role 1 booked short). At dffe120 all 26 pass. A copy that counts 6r on every gated lane fails the case with the untagged lane 2.

## Out of context

Seed 1, `make BUILD=... $(BUILD)/ooc/fabric/done`, `clk_core` against the 104.2 MHz of `flow/ooc/fabric.lpf`:

```
cf42b92 Info: Max frequency for clock 'clk_core': 125.42 MHz (PASS at 104.21 MHz)
dffe120 Info: Max frequency for clock 'clk_core': 128.55 MHz (PASS at 104.21 MHz)
dffe120 Info: 2.73 ns logic, 5.05 ns routing (guard band T2 of lane 6, len60_t2 through need_t2)
```

The change costs 83 LUT4, 12 CCU2C and 116 flip-flops (11,220 against 11,113). The worst path is the T2 sum on both netlists, and on a lane without R-tags after the change, so the difference in Fmax is seed noise rather than a gain.

The whole switch (`make synth`, ea043f0) takes 72,317 LUT4 positions, 63,478 flip-flops and 201 block RAMs, against 72,232, 63,254 and 201 in the README's figures for d04788c. Synthesis keeps the role flags only for lanes 0 and 4.

## Not checked

Only seed 1 was run out of context, the whole switch was not placed and routed, and hold was not checked. The buffer's unit test passes but does not look at the new flag, so the flag is checked only through the fabric's unit test (which drives it from a model) and the top-level scenario. `rtag_guard` was run short on seeds 1 to 4 and full on seed 1 only. No case places a multicast head of role 1 on lanes 0 and 4 together, where each joined lane tests its own r.
