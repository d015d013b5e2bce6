# Full-length top-level list on 243a913

The tree of 243a913 holds every mend of that day's run records, each of which ran its own scenarios full length on its own tree. The whole full-length list (`tests/cases/full.list`, 39 runs with `+full=1`) was then run on the merged tree, three at a time, with the testbench of `make -C tb/top build` and the RTL's simulation assertions on. It took 13 minutes.

| Result | Scenarios |
|---|---|
| pass | 38, among them `rtag_guard`, `mc_loaded_port`, `short_cycle_open`, `step_at_wrap`, `ppm_fast_sched`, `priority_tag`, `pps_in_reset` and `ptp_host` |
| fail | `mc_loaded_three`, the listed miss |

`mc_loaded_three` full (480 frames, ports 1, 5 and 7 loaded) lost frames 59, 61 and 64 whole, on every idle port of the mask as well as on the loaded ones:

```
ERROR copy on an idle port: 3 of 480 copies lost on port 6
ERROR buffer counters: port 3 register 0x11 (dropped at the queue cap) reads 223, 229 expected
ERROR buffer counters: port 3 register 0x10 (frames queued) reads 477, 480 expected
```

## On 077c581

The same list on 077c581 (the multicast mend, the area changes, the 10-bit adder mapping has no effect on simulation), five at a time: 39 of 39 pass, `mc_loaded_three` full with 480 of 480 copies on each idle port.

Not run: seeds other than those of the list.
