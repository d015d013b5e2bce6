# Register tree, synthesis and netlist check

On the first routed result (960803b, seeds 1 and 3) the worst `clk_core` path ran from the register decoder's `s_addr` through the eight classifiers' address decode, which synthesis had merged into shared cells, across the die into a counter flush. The decoder drove all 50 slave requests from one set of registers and gathered every reply in the same cycle. b6e1d8b replaces it with `register_tree` (`doc/spec.rst`, Register tree). Each of the ten slave groups registers its own request and reply, and the root registers the reply again. A group's request registers load only when the group is addressed, so no two groups have flip-flops with equal inputs for Yosys to merge, and each classifier decodes its own group's address.

## How it was run

`make synth` on b2c2493 (the RTL of 960803b with the single decoder) and on b6e1d8b, then `scripts/regbus_netlist.py --json <build>/synth/marsala_top.json` on both netlists. The check was also run on a copy of b6e1d8b in which every port group loads its request registers on every `m_req` (the request pulse itself still decoded per group), which is a working design whose group registers have equal inputs. `make <build>/ooc/register_tree/done` placed and routed the tree out of context on seed 1 at 104.2 MHz.

## Utilization after synthesis

| Resource | b2c2493 | b6e1d8b | Change |
|---|---|---|---|
| LUT4 positions (CCU2C counted twice) | 54,851 | 55,171 | +320 |
| CCU2C | 4,437 | 4,433 | -4 |
| Flip-flops | 44,282 | 44,908 | +626 |
| LUT RAMs (DPR16X4) | 1,041 | 1,041 | 0 |
| Block RAMs | 195 | 195 | 0 |
| Multipliers | 1 | 0 | -1 |

The multiplier was the single decoder's slave index (`5 * port + unit`). Out of context the tree alone takes 1,109 logic cells and 845 flip-flops.

## Netlist check

The script takes the flip-flops whose D input is a bit of `m_addr`, groups them by clock enable, and follows every group's address flip-flops forward through LUTs and carry cells up to the next register or RAM. On b6e1d8b:

```
group 0 (port): 12 address flip-flops, enable net 1125
...
group 8 (fabric): 11 address flip-flops, enable net 92972
group 9 (time): 16 address flip-flops, enable net 94409
combinational cells fed by group addresses: 2752, per group 327 345 330 336 327 345 344 334 45 19
PASS every group has its own address flip-flops, and no decoding cell is shared between groups
```

On b2c2493 it fails, because one set of address registers serves every slave:

```
group 0 (None): 12 address flip-flops, enable net 516
combinational cells fed by group addresses: 1371, per group 1371
FAIL enable 516 loads address bits [0, 1, 2, 3, 4, 5, 6, 7, 12, 13, 14, 15], which match no group
FAIL found 1 address groups (None 1), want 8 port groups, fabric and time
```

On the copy that loads every port group on every request, Yosys merged the eight port groups' address, block, write enable and write data registers into one set (44,586 flip-flops, 322 fewer than b6e1d8b), and the check failed:

```
group 0 (port): 12 address flip-flops, enable net 6575
group 1 (fabric): 11 address flip-flops, enable net 91935
group 2 (time): 16 address flip-flops, enable net 93294
FAIL found 3 address groups (fabric 1, port 1, time 1), want 8 port groups, fabric and time
```

The names of the tree's address nets in the JSON are not a reliable guide. After LUT mapping, `u_regs.fabric_register` and bits 11:9 of each port group's `addr` name bits with no driver and no load, while the flip-flops that hold those bits drive other nets. The check therefore finds the registers by their wiring and not by name.

## Timing

| Run | Target | Result |
|---|---|---|
| `register_tree` out of context, seed 1, b6e1d8b | 104.2 MHz | 296.91 MHz, worst path a group's held select through the read-data AND-OR |
| whole switch, placement only, seed 1, b2c2493 | 78.125 MHz | nextpnr estimate 36.76 MHz, `scripts/path_estimate.py` worst 34.55 ns |
| whole switch, placement only, seed 1, b6e1d8b | 78.125 MHz | nextpnr estimate 41.09 MHz, `scripts/path_estimate.py` worst 28.42 ns |
| whole switch, routed | 78.125 MHz | not run |

Both placements ran the placement command of `make pnr` by hand (static placer, `--no-tmdriv`, the global network and floorplan hooks, one thread, `--no-route`), on netlists prepared by `scripts/clock_globals.py`, in about 22 minutes each. The wire length after refinement fell from 523,466 to 508,315. Without timing-driven placement the estimates mostly measure where the placer happened to put each path, and `clk_tx` moved from 72.55 to 60.79 MHz with no change to its logic, so the figures give the order of the paths and not a result.

On b2c2493 the first four `clk_core` paths of the estimate were the register bus:

```
 34.55 ns    7 cells  u_core.u_host.rd_data_LUT4_Z_5_D_LUT4_Z_B_TRELLIS_FF_Q.DI
           u_core.reply_rdata_LUT4_Z_238_D_LUT4_Z_A (38, 11) > u_core.reply_rdata_LUT4_Z_241_D_LUT4_Z (101, 85) > ...
 29.37 ns   10 cells  u_core.g_port[7].u_cls.flush_low_TRELLIS_FF_Q_2.DI
           u_core.s_addr_TRELLIS_FF_Q_7 (92, 11) > u_core.g_port[7].u_cls (84, 14) > u_core.g_port[1].u_cls (19, 12) > ...
```

On b6e1d8b the time base and the gate engine come first, and the tree's worst path is the load enable of a group, decoded from `m_addr` in six LUTs that the placer spread from (41, 8) to (24, 79):

```
 28.42 ns    8 cells  u_core.u_time.u_time_base.grant_low_TRELLIS_FF_Q_4.DI
 26.07 ns    4 cells  u_core.u_time.u_gate_engine.word_q_TRELLIS_FF_Q_26.DI
 24.01 ns    8 cells  u_core.u_regs.g_port[3].addr_TRELLIS_FF_Q_5.CE
```

The estimate names several further endpoints after buffer and classifier nets, but they are the group's own request flip-flops on the same enable, named after the slave nets that they drive. The first read-data path into `host_if` is estimated at 18.82 ns. The decode of the group hits is shared between the groups, which is allowed, since it reads `m_addr` before any group register. It is still the deepest logic of the tree. Because `host_if` sets `m_addr` one cycle before it raises `m_req`, the hits could be registered at the root without a cycle of latency, but that would make the early address part of the master's handshake, and it was not done.

## Tests at b6e1d8b

| Run | Result |
|---|---|
| `make lint` | clean |
| `make test` | 236 pass, one known miss (time_unit). Two earlier runs with four groups at a time, at a load average of about 45, stopped the PPS case of `tests/unit/time_unit` at its 55 s limit. That test builds only `rtl/time` and `rtl/common`, and it passed alone and in the run with `TEST_JOBS=2` |
| `make -C tb/top ci` (model tests, testbench self-check, short list) | 189 model checks pass, stand-in self-check 5 of 5 (every planted fault fails the checker), 5 of 5 scenarios pass |
| `tests/cases/full.list`, full length | 19 of 19 pass |

The full list was run with the list's own runner (`tb/top/run_list.sh`, `FULL=1`), one scenario per list file and six at a time, on the binary that `make -C tb/top ci` built from the RTL of b6e1d8b.

## Not run or not checked

- No whole-chip routing with the tree, so its effect on `clk_core` is not measured.
- The out-of-context run does not time paths from the tree's ports, so the hops between `host_if` and the groups and between the groups and their slaves, which the tree exists to shorten, are not in its figure.
- The tree has no unit testbench yet. Its latency, reset and miss rules are in `doc/spec.rst` for that test.
- The top-level host model reads a word again whenever its status is not 0xA5 and does not count the attempts, so the scenarios pass whichever attempt succeeds and do not show the added retries of the fabric counters. No scenario has a slave that never answers.
- `scripts/regbus_netlist.py` is not part of `make ci`, so a later change that lets synthesis merge the groups again is seen only when the script is run.
- `doc/units/time.rst` gives 4 and 5 cycles for a cycle table read and write. The state machine of `gate_engine` acknowledges 5 and 6 cycles after `reg_req`, which `doc/units/host_if.rst` uses. Both are inside the budget.
