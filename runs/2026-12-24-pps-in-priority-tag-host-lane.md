# PPS_IN through a reset, priority-tagged frames and the host lane's fabric counters

Three small defects were mended on the RTL of cf42b92, each with a unit-test case that was run on the old files first. The top-level scenarios `pps_in_reset` and `priority_tag` came in by a merge of the scenario branch, together with `ppm_fast_sched`, which is another defect and stays listed.

## Causes and fixes

- `time_base` reset the PPS_IN synchronizer and `pps_in_last` to 0 with `rst_tx`. A PPS_IN held high through a `clk_tx` soft reset or RESET_N therefore read as a rise two ticks after the release, with `IRQ_STATUS` bit 1 set and PPS_IN_LO/HI at 0. No edge is now taken until both registers hold samples from after the release.
- The classifier loaded the key's VID from the tag whenever a tag was present, so a priority-tagged frame (VID 0) hit an entry keyed with VID 0. The VID now comes from `DEFAULT_VID` when the tag's VID is 0, and the PCP still from the tag. The reference model had the same rule and was changed with it.
- The register tree decoded the fabric group for ports 0 to 7 only and passed a 3-bit port, although `fabric_counters` keeps the counters of egress 8. Port 8 of unit 4 now reaches the fabric, and `ptp_host` reads 4 at 0x018401.
- `scripts/test_summary.py` excused a listed case by name prefix whatever had failed. A row now names the check, and a case is excused only when all its failed checks are shown and listed.

## Results

| Run | Before the mend | After |
|---|---|---|
| `tests/unit/time_unit`, two PPS_IN cases | 23 of 25, one `irq_pps_in` pulse through `rst_tx` and one through `arst` | 25 of 25 |
| `tests/unit/classifier`, `priority_tag_default_vid` | 32 of 33, entry 7 taken, 12 errors | 33 of 33 |
| `tests/unit/register_tree` | 14 of 19, `fabric_routing` 15 errors | 19 of 19 |
| `make -C refmodel test` | 340 of 341 | 341 of 341 |
| `tests/summary` with the old and the new script | 0 of 10 | 12 of 12 |
| `ptp_host`, short, seed 1 | fails on 0x018401 (listed) | passes, 323 counters compared |
| `priority_tag`, `pps_in_reset`, short, seed 1 | listed on the scenario branch | pass |
| `make test` on 59257aa | | 366 passed, 0 failed, 1 known miss (`ppm_fast_sched`) |

The `ppm_fast_sched` failure is excused on its three listed checks only:

    FAIL ppm_fast_sched (exit 1)   ERROR egress frames sent: register 0x016300 reads 0x00000039, expected 0x0000003C under mask 0xFFFFFFFF
        ERROR burst 2 frame 17 never left port 6
        ERROR burst 1 frame 3 never left port 6
        ERROR burst 0 frame 10 never left port 6
        ERROR egress scheduled frames dropped late: register 0x016303 reads 0x00000003, expected 0x00000000 under mask 0xFFFFFFFF

With the row of 0x016303 taken out of a copy of the list, the summary failed the scenario on that check. Fault F026 follows the rewritten `fabric_hit` line, and `make faults` caught all 18 of its faults (F026 through `unit-register_tree`).

Synthesis of the whole chip gives 72,176 LUT4 positions, 63,257 flip-flops and 201 block RAMs, and `scripts/regbus_netlist.py` passes on it with address bit 15 in the fabric group. The old expectation of the script fails on the same netlist. The classifier out of context reached 130.26 MHz on `clk_core` against 104.2 (seed 1).

Not run: the full top-level list, `make ci` as a whole (its pack check among it), and place and route of the chip. The reference model still allows 0 to 4 guard-band refusals on port 8 in `ptp_host`, where the interface gives 0.
