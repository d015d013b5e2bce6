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
