# Multicast with every port behind, and with seven gates closed

We wrote two top-level scenarios for design review rows 44 and 45 and ran them on the RTL of e0dde41. Both send the `sf_multicast` stream, 64-byte frames back to back from port 0 to a `DEFAULT_MASK` of ports 1 to 7. In `mc_backlog_all` the stream starts while each of ports 1 to 7 takes two 1,518-byte frames from its neighbour port, so every port of the mask is over its join limit at once. In `mc_closed_gates` the class 0 gates of ports 1 to 7 close together for 50 us in the middle of a burst.

## Row 44 fails as the review predicted

Once every lane is over its join limit in the same test, no head is joined again. The first head is split to every own queue, each port is declined, and at line rate its own queue never empties, so every later copy is a read of its own. The read port serves too few of them and the own queues fill to the cap of 96. No frame is refused whole in the short runs. Every lost copy is dropped at its own queue's cap, which the specification allows, but each port carries only two frames (3,076 ticks) beyond its line rate and should lose nothing. The scenario therefore fails on the lost copies, on the drain time of every port and on buffer counter 0x11, and is listed in `tests/known_failures.txt` by those four checks.

```
ERROR copy lost: frame 167 (153 of 240) never left port 3, 96 earlier copies still to leave, cap 96
ERROR line rate: port 7 sent its last copy 20677 ticks after the last frame's end, its load beyond line rate is 3076 ticks
ERROR buffer counters: port 0 register 0x11 (dropped at the queue cap) reads 317, 0 expected
```

| Run | Copies lost, ports 1 to 7 | Lost of all copies | 0x10 | 0x11 | Last copy after the last frame's end (ticks) |
|---|---|---|---|---|---|
| seed 1 short | 2, 0, 65, 38, 60, 103, 49 | 317 of 1,680 | 240 | 317 | 10,168 to 20,677 |
| seed 2 short | 0, 0, 29, 78, 72, 61, 109 | 349 of 1,680 | 240 | 349 | 5,727 to 19,039 |
| seed 3 short | 0, 0, 60, 63, 44, 104, 67 | 338 of 1,680 | 240 | 338 | 9,487 to 20,875 |
| seed 4 short | 0, 26, 20, 44, 58, 71, 68 | 287 of 1,680 | 240 | 287 | 10,063 to 21,634 |
| seed 1 full | 324, 626, 730, 953, 975, 1,041, 1,070 | 5,719 of 11,200 | 1,600 | 5,719 | 8,106 to 23,175 |

Counter 0x11 equals the copies lost at the pins in every run. In the full run 6 frames lost their copy on all seven ports, each as seven drops at the caps, since 0x10 still reads all 1,600 frames queued. The full run reports 1,296 errors in all. Besides the scenario's own, they come from the general checker, and 368 of the 400 lines shown are copies that the reference model forwards and that are missing at the pins. Its admission estimate from the pins does not follow queues that fill behind reads rather than behind the wire. The short runs raise none of those.

## Row 45 passes after a fix of the scenario

The first version ended its run after the usual 20 us without traffic. On seeds 2 and 3, whose bursts end before the opening, the run stopped while the copies still waited behind the closed gates, and 74 to 75 frames were reported lost on every port with the transmit counters still moving. The scenario now waits for 60 us without traffic, longer than a closure.

```
ERROR gates closed: no copy on port 7 waited for an opening
ERROR counter 0x011300 reads 62, the model expects 80 to 80
```

| Run | Before (20 us quiet) | After (60 us quiet) | Frames | Copies held per port | Most copies of a port waiting | Last copy after the opening (ticks) |
|---|---|---|---|---|---|---|
| seed 1 short | pass | pass | 84 | 75 | 78 | 8,726 to 17,937 |
| seed 2 short | 75 frames lost on every port | pass | 80 | 73 | 74 | 6,490 to 15,039 |
| seed 3 short | 74 frames lost on every port | pass | 80 | 72 | 73 | 6,332 to 15,278 |
| seed 4 short | pass | pass | 88 | 75 | 78 | 8,332 to 16,885 |
| seed 1 full | 74 frames of the third burst lost | pass | 246 | 221 | 78 | 7,988 to 15,739 |

Every frame is queued (0x10), none is dropped at the cap or for the reserve, and every copy leaves once, whole and in order. This is the outcome that row 45 derived from the RTL's rules. The drain after the opening is slow, because every copy is then a read of its own. About 75 copies need some 6,300 ticks of wire, and the slowest port took 17,937 ticks. That is reported, not checked.

## Whole short list

The short list of `tests/cases/ci.list`, 27 runs with the two new ones, took 4 min 6 s on two jobs and gave 26 passed and 1 failed, the failure being `mc_backlog_all`. `scripts/test_summary.py` takes it as the listed known miss (26 passed, 0 failed, 1 known). In that run `mc_loaded_three` took 16.8 s and `mc_closed_gates` 33.2 s, most of it spent waiting for the closure and for the slow drain. `mc_backlog_all` took 21 to 28 s on its own runs.

## Checks seen to fail

The checks that pass on the RTL were made to fail on bad inputs. A scratch copy of the scenario file outside the repository, built into a copy of the build folder, changed each expectation by one case: one copy counted twice (port 3), one copy compared against a changed frame (port 4), one copy treated as missing (port 5), two frames swapped in the order, a join limit of 100,000 ticks, openings 300 ticks later, a port with no held copy, and 0x10 and 0x12 expected one higher. A second copy read two buffer counters instead of three. Each of the checks `copy once`, `copy whole`, `copy lost`, `copy in order`, `join limit reached`, both `gates closed` checks, the three buffer counters and the unread counters failed in at least one of the two scenarios. The `line rate`, `copy lost` and `copies in all` checks and counter 0x11 fail on the RTL itself.

## Not checked

- The drain rate of `mc_closed_gates` after the opening has no bound.
- The `join limit reached` check reads the longest wait of a copy, which a split copy also reaches. It shows that the ports fell behind, not the cycle in which every lane failed its join test.
- Only seed 1 was run full, and neither scenario was run with the RTL's fix for row 44, which does not exist yet.
