# Multicast lanes that fall behind together are joined again

`mc_backlog_all` (design review row 44) sends 64-byte frames back to back from port 0 to ports 1 to 7 while each of those ports takes two 1,518-byte frames from its neighbour port. Each egress then carries 3,076 ticks beyond its line rate once, which its queue absorbs, but up to 061ddea 286 to 349 of 1,680 copies were lost at the own queues' caps and the ports finished up to 21,634 ticks late.

## Cause

When the long frames reached the wires every lane went over its join limit (1,536 ticks less the head). The buffer still showed each head to every lane, each lane proposed it alone, the fabric started one lane and the buffer declined and split the others. A declined lane with split copies on its own queue is left out of every later head, and at line rate its own queue never empties, so from then on every copy was a read of its own. The two store-and-forward readers carry about 3.3 copies a frame time against the seven needed.

## Fix

- The fabric sends each lane's join room to the buffers (`lane_room`, flags a lane, from a register, registered again at the buffer): under 256 ticks of backlog (short of work), heads under 512 bytes, 60-byte heads. A fourth flag for any head, sent until the hold was built, went unread once long heads stopped waiting for it and was removed. 9c6b828 sent a 3-bit code, which the buffers compared with the head's need at 24 places; the flags (the commit after 4c0ab01) save 73 LUT4 a buffer out of context.
- A lane is ready for a multicast head only if its room reaches the head's figure, so a lane over its limit is not shown the head.
- The 48-cycle wait before a head is shown without its unready lanes is not counted while every lane of the head has 256 ticks of backlog or more. No wire runs dry during such a wait.
- A load leaves out lanes with deep own queues only while some lane of the mask runs short of work, and a lane left out of a start while over its limit is not declined.
- The multicast queue takes 31 frames and refuses at 29 behind its head (13 before), because the backlog beyond the join limit now waits there, up to about 19 minimum frames after the second long frame (budgets note).

A first form held the count only while every lane of the head was over its limit and kept the decline rule. It lost as many copies as before (286 to 349 short on seeds 1 to 4): the lanes commit their long frames a frame or two apart, the first ones were shown heads while the others could join, and they were declined and split for good. Holding the count while no lane runs short lets the heads wait until such a lane has read its split copies, because with equal loads its backlog plus those copies equals the others' backlog.

## Review of the change, and what followed

A review of 9c6b828 worked cases through the new rules and wrote six scenarios (`tb/top/scen_mc_review.cpp`, design review rows 57 to 59). Two of them were losses that the change brought:

- Row 57: a head of 512 bytes or more waited for the room flag of an idle lane, so a line-rate stream of 1,000-byte frames left about 11 ticks of idle wire before each joined copy, and the eighth head was split to all seven lanes (`mc_long_stream`, 109 copies lost). Since b9e92b3 such a head has no lane behind and is shown as at 061ddea.
- Row 58: a head hidden while its lanes were over the limit let other ports keep the lanes loaded. Since b9e92b3 the buffer flags the lanes of a waiting head (`sf_mc_wait`) and the fabric takes no other frame of that class or below for them (`hold_class`). Flagging only the lanes that were behind changed nothing, since a lane that came within its limit took another port's frame before the others arrived. Flagging every lane of the head still let a class 0 frame in between two class 1 heads (waits up to 39,418 ticks), so the lanes of a non-empty class c queue are held for class c - 1 as well. The unit case `mc_hold_flags` found that flag falling for 3 cycles during a head load (mended in d6c5b20). A waiting head held the port's last reader from its unicast heads, which cost port 7 up to 1,113 ticks and 114 frames in the full run, mended in d9ba79f.

## Results

| Run | 061ddea | 9c6b828 | d9ba79f |
|---|---|---|---|
| `mc_backlog_all` short, seeds 1 to 4, copies lost | 317, 349, 338, 287 of 1,680 | 0 | 0 |
| the same, last copy after the last frame's end (ticks) | 5,727 to 21,634 | 1,734 to 3,176 | 1,734 to 3,176 |
| `mc_backlog_all` full, seed 1 | 5,719 of 11,200 lost | 0 lost, 3,186 ticks | pass (full list) |
| `mc_long_stream` short | pass | 109 copies lost | pass |
| `mc_backlog_mid` short | 642 copies lost | pass | pass |
| `mc_backlog_long` short | 131 copies lost | 143 lost | lost, known miss |
| `mc_class_order` short | pass, longest wait 3,285 ticks | 13 of 60 frames refused, waits to 47,662 | 60 of 60, 1 or 2 copies a port up to 4,291 ticks against 3,400 |
| `mc_class_order` full | pass, 3,340 ticks | not run | 400 of 400, the same 1 or 2 copies up to 4,291 ticks |
| `mc_loaded_for_good` short, ports 1 to 5 | 200 of 200 | 50 of 200 | 181 to 182 of 200 |
| `mc_loaded_for_good` full, ports 1 to 5 and port 7 | 800 of 800, port 7 800 of 800 | not run | 311 to 497 of 800, port 7 711 of 800, 231 frames dropped for the reserve |
| `mc_closed_gates`, `mc_loaded_port`, `mc_loaded_three`, `sf_multicast`, `mc_mid_stream` short | pass | pass | pass |

The 061ddea figures of the review scenarios come from a build of 061ddea with the same scenario file. Logic cells after packing (`make pack-check`): 73,841 at 013016f, 76,061 at 9c6b828, 75,780 at 2fa1fe7 (room flags), 75,895 and 60,729 flip-flops at b9e92b3 (hold). Out of context, seed 1: `ingress_buffer` 110.71 MHz at 2fa1fe7 (112.88 on seed 2) and 104.18 MHz at b9e92b3 (a miss by 0.03 MHz), `fabric` 105.92 MHz at 7e0854a and 107.83 at b9e92b3, against 104.2.

## Not run

- Row 43's case (port 0's receive clock 100 ppm fast for 200,000 frames).
- The model has neither the stopped count nor the hold, so the liveness of a waiting head is not model-checked.
- Within one class a lane still takes one frame of another port between two heads, and each head then waits for it to drain, which `mc_loaded_for_good` shows. A turn for the waiting port in the arbiter was proposed by the review and is not built.
