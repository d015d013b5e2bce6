# Multicast lanes that fall behind together are joined again

`mc_backlog_all` (design review row 44) sends 64-byte frames back to back from port 0 to ports 1 to 7 while each of those ports takes two 1,518-byte frames from its neighbour port. Each egress then carries 3,076 ticks beyond its line rate once, which its queue absorbs, but up to 061ddea 286 to 349 of 1,680 copies were lost at the own queues' caps and the ports finished up to 21,634 ticks late.

## Cause

When the long frames reached the wires every lane went over its join limit (1,536 ticks less the head). The buffer still showed each head to every lane, each lane proposed it alone, the fabric started one lane and the buffer declined and split the others. A declined lane with split copies on its own queue is left out of every later head, and at line rate its own queue never empties, so from then on every copy was a read of its own. The two store-and-forward readers carry about 3.3 copies a frame time against the seven needed.

## Fix

- The fabric sends each lane's join room to the buffers (`lane_room`, four flags a lane, from a register, registered again at the buffer): any head, under 256 ticks of backlog (short of work), heads under 512 bytes, 60-byte heads. 9c6b828 sent a 3-bit code, which the buffers compared with the head's need at 24 places; the flags (the commit after 4c0ab01) save 73 LUT4 a buffer out of context.
- A lane is ready for a multicast head only if its room reaches the head's figure, so a lane over its limit is not shown the head.
- The 48-cycle wait before a head is shown without its unready lanes is not counted while every lane of the head has 256 ticks of backlog or more. No wire runs dry during such a wait.
- A load leaves out lanes with deep own queues only while some lane of the mask runs short of work, and a lane left out of a start while over its limit is not declined.
- The multicast queue takes 31 frames and refuses at 29 behind its head (13 before), because the backlog beyond the join limit now waits there, up to about 19 minimum frames after the second long frame (budgets note).

A first form held the count only while every lane of the head was over its limit and kept the decline rule. It lost as many copies as before (286 to 349 short on seeds 1 to 4): the lanes commit their long frames a frame or two apart, the first ones were shown heads while the others could join, and they were declined and split for good. Holding the count while no lane runs short lets the heads wait until such a lane has read its split copies, because with equal loads its backlog plus those copies equals the others' backlog.

## Results

| Run | 061ddea | 9c6b828 |
|---|---|---|
| `mc_backlog_all` short, seeds 1 to 4, copies lost | 317, 349, 338, 287 of 1,680 | 0 |
| the same, last copy after the last frame's end (ticks) | 5,727 to 21,634 | 3,176, 3,176, 2,980 to 2,991, 1,734 to 1,745 |
| `mc_backlog_all` full, seed 1 | 5,719 of 11,200 lost, up to 23,175 ticks | 0 lost, 3,186 ticks on every port |
| `mc_closed_gates` short and full, seed 1 | pass | pass, same figures |
| `mc_loaded_port`, `mc_loaded_three`, `sf_multicast` short and full, seed 1 | pass | pass |
| short list | 26 of 27 | 27 of 27 |
| unit tests `ingress_buffer`, `fabric` | 18, 27 pass | 18, 27 pass (the buffer bench ties `lane_room` to 4) |

```
  port 7 sent its last copy 3186 ticks after the last frame's end
  port 0 buffer: 1600 frames queued, 0 dropped at the queue cap, 0 for the reserve; at the pins 0 frames lost on every port and 0 lone copies lost
RESULT mc_backlog_all PASS
```

The short runs and the full runs of the table ran on a build of the change before `at_most` moved to `tsn_pkg`, which changes no logic; the short list and the unit tests ran on the committed RTL.

## Not run

- Row 43's case (port 0's receive clock 100 ppm fast for 200,000 frames), which the same rules should turn into drops at the multicast queue's limit.
- Multicast streams of longer frames with every port behind. Their room bands are conservative (a 100-byte head waits for room 2, a 1,000-byte head for room 4), which was reasoned and not run.
- The cost in logic cells and the out-of-context timing of the buffer and the fabric (see the device fit records).
