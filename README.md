# marsala-tsn

An eight-port cut-through time-triggered Ethernet switch for launch-vehicle avionics, built as the FPGA image of an LFE5U-85F in CABGA554. Scheduled frames, identified by VLAN and priority, are cut through inside the windows of each port's cycle table and leave exactly the cut-through delay after they arrived, pin to pin. Rate-constrained and best-effort frames are stored and forwarded behind a guard band. A host microcontroller configures the switch over QSPI and runs the 802.1AS servo on the switch's timestamps.

The design is described in `doc/`:

| Note | Contents |
|---|---|
| `doc/spec.rst` | units, clocks, crossings, resets, word formats, forwarding rules |
| `doc/interface.rst` | pins, QSPI protocol, register map, outcomes where requests meet |
| `doc/budgets.rst` | latency, variation, bandwidth, cells, resources and pins, derived |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `doc/verification.rst` | reference model, top-level testbench and scenarios |
| `doc/flow.rst` | build flow and its settings |
| `doc/units/*.rst` | one note per unit |

## Build and test

The test command is

    make ci

which lints the design, runs the unit tests and the short top-level testbench, synthesizes the whole chip, packs it onto the device with its pin constraints (`nextpnr --pack-only`), checks the pin plan and the flow settings, and plants faults from `faults/table.csv` in copies of the tree. `.ci/run` installs what it needs and runs it. Other targets:

| Target | Runs |
|---|---|
| `make pnr` | place and route on seeds 1 to 4, two at a time, with a timing summary per clock |
| `make pack` | the bitstream of the committed seed |
| `make synth-ooc` | every unit placed and routed out of context at a third above its clock |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make -C tb/top full` | the full top-level scenario set |
| `make release` | every full-size run of a release |

Every stage writes under `build/` and is redone when the content of its inputs changes.

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_PLACEHOLDER
