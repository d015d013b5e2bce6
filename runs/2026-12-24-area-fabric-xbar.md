# Area of the crossbar and the counter store

The switch packs to more logic cells than the LFE5U-85F holds, so every unit has to give some back. Inside `fabric` at 243a913 the crossbar (`fabric_xbar`) costs 3,798 logic cells and the counter store (`fabric_counters`) 480. We cut both to 3,645 and 445, 188 cells or 4.4% of the two, with no output changed in any cycle. Most of the crossbar is a 9-to-1 select that LUT4s cannot build any smaller, so a larger cut needs a change at the ports.

## How it was run

- Per-module figures come from Yosys on `fabric` with the commands of `flow/synth.tcl`, without `flatten` and with `-noflatten` on every `synth_ecp5` call, then `stat`. Logic cells are LUT4 + 2 x CCU2C + 4 per carry chain + 6 x DPR16X4.
- Out of context, `make BUILD=<b> SEED=1 <b>/ooc/fabric/done` and the same with `SEED=2` in a second build folder.
- Each step was first synthesized as the module alone (about 20 s for the crossbar) to see its effect.
- A lockstep testbench outside the repository runs each new module beside a copy of the 243a913 file under another module name and compares every output before and after every edge, 200,000 cycles on seeds 1 to 3.
- `tests/unit/fabric/run.sh`, the short top-level list and the full-length forms (`+full=1`, seed 1) of `line_rate`, `sf_multicast`, `mc_loaded_port`, `congestion`, `ptp_host` and `video_blocking`.

## Where the cells go

A LUT4 that selects can pass on at most two of its data inputs, since one input at least carries select information and one select bit cannot choose among three. Every body bit of a lane is a 9-to-1 select, so it takes at least five LUT4s, and the 612 body bits take at least 3,060. The chains and join already use exactly five. With the body held at zero the crossbar maps to 619 LUT4s, of which the heads, lane state and hold take 502 (the kind select about 205, the hold and settle logic 109) and the scheduled ends 117. The counter store's cost is mostly its 16 DPR16X4 (96 cells), the 32-bit add and the 27-way select of the pre-counters.

## Changes

- The head carries `kind` where it carried three flags, and the lane decodes it (81 LUT4s and 18 flip-flops fewer). The side head registers now reset to `XK_HDR1`. The first form reset them to 0, and the lockstep testbench showed `xout[e].kind` at 0 where it had been `XK_HDR1` in the two cycles after each reset.
- The lane state is `lane_free` and `bound` (17 LUT4s, 9 flip-flops).
- The scheduled word count is built from LUT4s (36 cells).
- `lane_settled` holds itself once set, so the hold runs on below zero (13 LUT4s).
- The counter store clears its pre-counters from a `clear` register that is all set through reset (27 LUT4s for 25 flip-flops), and the slot steps in LUT4s.

Kind in the chained form of the body would save about 15 more LUT4s. It failed the lockstep run with one-hot sources only:

```
MISMATCH cycle 44
  xout[4] 84000000000000000000 / 00200000000000000000
```

The side stage gives its passed code bit as the kind until its copy of a new select code is loaded, so a word in the cycle after a bind could bind the lane. The buffer never sends one so early, but the change was dropped.

## Results

| Check | 243a913 | a5755b3 and fa48a98 | 2ab246a |
|---|---|---|---|
| `fabric_xbar`, logic cells (LUT4, CCU2C, chains, FF) | 3,798 (3,686, 40, 8, 4,105) | 3,654 (3,654, 0, 0, 4,078) | 3,645 (3,645, 0, 0, 4,078) |
| `fabric_counters`, logic cells (LUT4, CCU2C, chains, DPR16X4, FF) | 480 (318, 25, 4, 16, 245) | 445 (293, 22, 3, 16, 270) | 445, the same |
| `fabric` out of context, logic cells (`TRELLIS_COMB`) | 11,532 (11,550) | 11,361 (11,379) at the first form | 11,333 (11,351) |
| `fabric` flip-flops | 10,700 | 10,698 | 10,698 |
| `clk_core`, seeds 1 and 2, MHz | 128.55, 130.86 | 126.90, 127.13 at the first form, 128.42, 123.09 at fa48a98 | 123.98, 122.64 |
| Lockstep, 3 seeds x 200,000 cycles | | no difference | no difference |
| `tests/unit/fabric/run.sh` | | 26 passed | 26 passed |
| Short list | | 24 of 25, `mc_loaded_three` the listed miss | 24 of 25, the same miss with the same 3 frames lost on every idle port |
| Full length, six scenarios | | 6 of 6 on the first form | 6 of 6 |

The first form is the RTL of fa48a98 with the crossbar's word count written with a carry variable. The duplicate check flagged that function against the slot step of the counter store, so the crossbar's form was rewritten before the commit, and the lockstep run shows the two forms equal. The short list, the full-length runs and the first pair of clock figures in the middle column were made on the first form.

The worst path of every out-of-context run is the guard band's T2 of an arbiter from `len60_t2`, which no change touched:

```
Info: Max frequency for clock 'clk_core': 123.98 MHz (PASS at 104.21 MHz)
Info: 2.73 ns logic, 5.34 ns routing
```

Full-length figures at 2ab246a, the same as on the first form:

```
line_rate:       frames 16000, transmitted 16000, copies checked 16000, dropped 0
sf_multicast:    frames 1600, transmitted 11200, copies checked 11200, dropped 0
mc_loaded_port:  idle port 0: 480 of 480 copies left, 0 sent twice, 0 broken, 0 out of order
congestion:      scheduled latency over 12 copies: min 994.560 ns, max 1000.325 ns
ptp_host:        host frames: 160 sent, 40 trapped frames read, 40 Pdelay_Req sent by partners
video_blocking:  scheduled latency over 160 copies: min 994.313 ns, max 1001.945 ns
```

The lockstep testbench stopped each of these copies: a word count that loses its carry at bit 7, a `lane_settled` that does not hold itself, a `clear` register one slot early, and the kind change with head registers reset to 0.

## Not met or not checked

- The cut is 4.4% of the two modules, far from a fifth. The body select floor of 3,060 LUT4s is 84% of the new crossbar. It leaves at most 738 of the crossbar's 3,798 cells at 243a913 to take (19%), even if every LUT outside the body went, and a fifth of both modules would need 856 of the 1,218 cells that lie outside the floor.
- The separate flow change that maps adders and compares of up to 10 bits to LUTs would have taken most of the word count's 36 cells as well.
- The whole switch was not synthesized or packed with these modules. Hold was not checked, and no path inside the crossbar was looked at beyond the worst path of each run.
- The `fabric` top-level module has no change, yet its LUT4 count moves between 1,917 and 1,947 from one hierarchical run to the next.
