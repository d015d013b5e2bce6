# Store-and-forward multicast with a loaded port of the mask

Port 3 sends 160 back-to-back 64-byte frames of class 0 to the seven other ports, and after every twelfth of them port 2 receives a 1,000-byte frame to port 1, which loads port 1 beyond its line rate. On the buffer RTL of cf42b92 every port of the mask lost whole frames, the idle ones included. The mend is in the ingress buffer only (2632664).

## How it was run

The top-level runs use `tb/top` with the scenario `mc_loaded_port` (merged from its own branch) and, for two and three loaded ports, the same stream with 1,000-byte frames from port 2 to ports 1, 4 and 6 in turn, run from a copy of the tree outside the repository with a trace of port 3's starts. The unit runs use `tests/unit/ingress_buffer`, and the out-of-context runs `make build/ooc/ingress_buffer/done` with `scripts/timing_report.py --ooc`, seed 2 by the same nextpnr command with `--seed 2`.

## Cause

The trace of port 3's buffer showed the cascade. Port 1, busy with port 2's frame, missed one joined start and got its copy on its own queue. The next head was loaded right after that split, while the queue was still held (the flag cleared only when the cap scan came round), so it left port 1 out, which split port 1 again. The same happened to idle ports: a lane proposing its own head of port 3 is a rival of the joined lanes in the fabric's choice, so starts such as `lanes 001` (port 0 alone, six copies split) appeared, and once split those ports stayed split. The readers, one of them held at port 1's wire rate by its own copies, fell behind, the multicast queue reached 13 frames and whole frames were refused:

```
ERROR frame 109 multicast port 3 SFD 93.886 us tick 11609 len 64 class 0: port 0: missing (whole) (model: forward, phase 0)
ERROR counter 0x013211 reads 16, the model expects 0 to 0
```

## Fix

- The held and deep flags of each queue are exact, written from the new cell count.
- A head takes the lanes whose own queue holds at most one cell, and is shown to them together once each is ready, or after 48 cycles without those that are not.
- While a head is shown, and while one waits with a single reader left, the other lanes' own heads are held back.

A first form took a slot on the multicast side as ready. The multicast model failed on it (a head joined on a lane ahead of that lane's split copy), and readiness now also needs the queue empty. A second attempt left a partly started head shown to its other lanes for 20 cycles. It lost more frames (7 of 160 with two loaded ports, 19 with three), because a lane over the join limit proposing alone took the start one lane at a time, and it was dropped.

| Run | cf42b92 | 2632664 |
|---|---|---|
| `mc_loaded_port` short, seed 1, copies on each idle port | 143 of 160 | 160 of 160 |
| `mc_loaded_port` short, seeds 2 to 4 | not run here | 160 of 160 |
| `mc_loaded_port` full, seed 1 | not run here | 480 of 480 |
| the stream with the defect's traffic, one loaded port | 144 of 160 | 160 of 160 |
| the same, two loaded ports | not run | 160 of 160 |
| the same, three loaded ports | not run | 148 of 160 |
| unit case `mc_loaded_lane` | fails (frames read 5 times) | passes |
| ingress buffer out of context, seeds 1 and 2 | 102.18, 109.70 MHz | 107.97, 111.91 MHz |

## Not run or not checked

- Three loaded ports of the mask still lose whole frames on the idle ports.
- `rtag_guard`, new on the merged branch, fails with both RTLs on port 4's transmit counter 0x05, and `ptp_host` is the listed miss.
- Hold was not checked, and the whole switch was not synthesized or placed with this RTL.

## Three loaded ports (44e3ac5)

`mc_loaded_three` loads ports 1, 5 and 7 of the mask from ports 2, 6 and 0. On 243a913 it failed on seed 1 and at full length, with whole frames lost on every idle port:

```
ERROR buffer counters: port 3 register 0x11 (dropped at the queue cap) reads 3, 9 expected
ERROR copy on an idle port: frame 64 (64 of 160) never left port 6
```

We ran it with a trace of port 3's head loads, shows, splits and starts and of the fabric's proposals of port 3, bound into a build outside the repository. The trace showed the cause named in the scenario's listing. At cycle 4134 lanes 0, 1, 2, 4 and 6 proposed the same head, lanes 0, 2, 4 and 6 within the join limit and lane 1 (loaded) over it. Lane 1 was a rival of every joined lane above it, so the start went to lane 0 alone and five copies were split:

```
fab prop3 001010111 mc 001010111 join 001010101 elig 001010111 choose 000000001
fab START3 lanes 000000001
```

The fabric now chooses lanes within the join limit before any lane that proposes the same port alone, whatever the turn (52a7a81). With that alone the idle ports were never split again, but seed 4 still lost 2 whole frames on every idle port. In the trace 10 of the 17 heads from cycle 3935 to 5335 waited the full 48 cycles of `MC_WAIT` for a loaded lane whose own queue held its last split copy. Once shown, the loaded lane proposed the head over its join limit and was split anyway. The heads left about every 85 cycles against a frame every 52.5, and the multicast queue reached 13 frames (`mc_full` from cycle 5300).

A first try made the head loader jump back to the multicast queue at the end of each split, which brings the next load forward by up to a round of the queues. It was dropped after the buffer unit test alone: the wait for a lane then ended that much sooner, and in `mc_rejoin` lane 2 never joined again, with every frame after it came back read twice.

A lane that was shown a head and left out of a start that took it is now declined, and the heads of its class leave it out until it has read its copies and turns ready again (d5ec5a0, 44e3ac5). In its first form (d5ec5a0) a head split at its time-out declined all its lanes too. That passed the other runs of the table below, but `mc_loaded_port` full on seed 2 failed with up to 164 copies lost on an idle port. Both readers were held by split copies of the loaded ports 1 and 5, the head timed out, the idle lanes were declined, and from then on each of them read every copy alone:

```
7876 buf OPEN lanes 11010101->11010101 ready 11011101 reading 00000010 held 00100010 side 11011101 lready 11011101
7876 fab START3 lanes 000000010
7878 fab START3 lanes 000100000
7953 buf SPLIT
8001 buf LOAD mask 11110111 lanes 00000000 count 1 held 11110111 deep 00100010
```

A time-out declines no lane since 44e3ac5, and that run passes (243a913 lost 2 whole frames in it).

| Run | 243a913 | fabric choice only | 44e3ac5 |
|---|---|---|---|
| `mc_loaded_three` short, seed 1 | 157 of 160 on each idle port | 160 of 160 | 160 of 160 |
| `mc_loaded_three` short, seeds 2 to 4 | pass | pass, pass, 158 of 160 | pass |
| `mc_loaded_three` full, seed 1 | 477 of 480 | not run | 480 of 480 |
| `mc_loaded_port` full, seed 2 | 478 of 480 on port 0 | not run | 480 of 480 |
| unit case `tb_join` (fabric) | fails at all 9 turn positions | passes | passes |
| ingress buffer out of context, seeds 1 and 2 | 110.10, 117.92 MHz | not run | 108.54, 109.76 MHz (107.79, 106.77 at d5ec5a0) |
| fabric out of context, seeds 1 and 2 | 128.55, 130.86 MHz | not run | 125.09, 120.66 MHz |

At 44e3ac5 the short list passes 25 of 25, and `mc_loaded_port`, `sf_multicast`, `line_rate`, `congestion`, `ecc`, `rtag_guard` and `mc_loaded_three` pass at full length on seed 1, and `mc_loaded_port` and `mc_loaded_three` also on seed 2. The buffer unit test passes 17 of 17 and the fabric unit test 27 of 27. The multicast model passes with 736,150 states and its four broken variants fail. The ingress buffer grows from 3,197 to 3,265 LUT4 and from 2,545 to 2,593 flip-flops against 243a913, with 163 CCU2C and 19 DP16KD either way, and the fabric from 9,862 to 9,984 LUT4. Both meet the 104.2 MHz of their out-of-context constraint on both seeds, with lower figures than 243a913 on the same tools. `make test` passes 394 with no known miss left.

Not run or not checked:

- The case of design review row 44, every port of the mask over its join limit together, which these rules do not mend.
- The gates of the mask closed together (row 45). By the rules every head after the first two is split at once, but this was not run.
- Hold, and the whole switch synthesized or placed with this RTL.
