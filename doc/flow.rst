Build flow
==========

The image is built with Yosys (``read_slang`` and ``synth_ecp5``), nextpnr-ecp5 and ecppack, and the RTL is checked with Verilator and Icarus Verilog. Every stage is a make target that writes only under ``build/``, in a folder named after the stage. The test command of the repository is::

   make ci

It lints the design, runs the tests, synthesizes the whole chip, checks that the netlist packs onto the device with its pin constraints, runs the pin plan and flow checks, and plants faults in copies of the tree to show that those checks catch them. The synthesis and the pack check run in the background beside the other steps, each with its log in ``build/ci``, and their logs are printed when the rest has finished. Every step reports its time. It ends with a line ``N passed, M failed`` and fails if any step failed or did not run. ``.ci/run`` installs what the steps need and then runs it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Output
   * - ``lint``
     - ``verilator --lint-only -Wall`` on every file of ``rtl/`` and the primitive models of ``sim/prims``
     - ``build/lint``
   * - ``synth``
     - ``flow/synth.tcl``: ``read_slang`` of the design with its hierarchy, ``synth_ecp5`` up to memory mapping per module, then flattened and mapped to LUTs as one, and a utilization summary
     - ``build/synth``
   * - ``synth-ooc``
     - each unit synthesized, placed and routed out of context at a third above its clock
     - ``build/ooc/<unit>``
   * - ``pnr``
     - ``scripts/clock_globals.py`` on the netlist (see Global clocks), then on every seed of ``SEEDS``, two at a time and one core each, a placement run and a routing run of nextpnr-ecp5 (see Settings), then the global network check and the timing summary
     - ``build/globals``, ``build/pnr/seed<n>``
   * - ``pack``
     - ecppack of the committed seed's routed result
     - ``build/pack``
   * - ``pack-check``
     - nextpnr-ecp5 with the LPF on the prepared netlist, packing only (``flow/pack_check.py``), which proves that pins, I/O types and primitives are legal and that every global buffer finds a global network
     - ``build/packcheck``
   * - ``check-pinout``
     - ``scripts/check_pinout.py`` on the LPF and the pin table of ``doc/pinout.rst``
     -
   * - ``check-flow``
     - ``scripts/check_flow.py``, which compares the commands that make would run with the settings below
     -
   * - ``test``
     - ``tests/run_all.sh``, which runs every ``tests/*/run.sh`` and fails when it finds none
     - ``build/tests``
   * - ``model``
     - ``model/run_models.sh``, outside CI
     -
   * - ``faults``
     - ``scripts/plant_faults.py run`` on the rows of ``faults/table.csv``
     - ``build/faults``
   * - ``release``
     - ``pnr`` and ``pack`` on all seeds, long simulation, gate-level smoke test, four-state run and coverage
     -

The file list is taken from ``rtl/`` by the Makefile: ``rtl/tsn_pkg.sv`` first, other ``*_pkg.sv`` files next, then every other ``.sv`` file of ``rtl/`` and ``rtl/*/``, with ``rtl/switch_core.sv`` last. ``PKG``, ``CORE`` and ``RTL_FILES`` can be set on the command line for a trial run (for example a stand-in core under ``build/``).

A stage is redone when the content of its inputs changes. Each stage keeps an ``inputs.sha`` stamp, which is the hash of its input files, the tool version and the settings that reach the command. The stamp is rewritten only when that hash changes, and the stage's outputs depend on the stamp alone, so touching a file or checking out the tree again does not rebuild anything.

Settings
--------

``make check-flow`` reads this table and fails if the Makefile or the flow scripts run anything else.

.. csv-table::
   :header: "Setting", "Stage", "Value"

   device, place and route, ``--85k``
   package, place and route, ``CABGA554``
   speed, place and route, ``8``
   constraints, place and route, ``constraints/marsala.lpf``
   placer, place and route, ``static``
   router, place and route, ``router2``
   router weights, place and route, ``--router2-alt-weights``
   present-congestion growth, place and route, ``0.02``
   placement timing, place and route, ``--no-tmdriv``
   floorplan, place and route, ``flow/nextpnr_floorplan.py``
   rebind, place and route, ``flow/nextpnr_rebind.py``
   route settings, place and route, ``scripts/route_settings.py``
   committed seed, place and route, ``1``
   seeds, place and route, ``1 2 3 4``
   threads, place and route, ``1``
   synthesis options, synthesis, ``-nowidelut``
   lint options, lint, ``--lint-only -Wall``

The speed grade is the ``SPEED`` variable, so that release 2 can run ``make release SPEED=7`` on the same sources. ``PNR_JOBS`` (default 2) sets how many nextpnr runs go side by side.

Router2 runs with its alternate weights (``--router2-alt-weights``). With the default weights the cost of present congestion starts at 0.5 and grows by 2 every iteration, and on the whole switch at 80% of the logic cells the overuse fell for six to eight iterations and then grew again on every seed. The alternate weights start that cost at 5 and keep it there while the history cost grows, so the overuse falls slowly but without turning back: on the same placement (5a1222e, seed 3) it fell from 63,787 overused wires in the first iteration to 23,423 in the thirtieth, while the default weights reached 28,270 at best (``runs/2026-12-22-router-weights-and-area.md``). With a constant cost, though, the overuse stopped falling at 1,000 to 1,800 wires and stayed there for hundreds of iterations. The flow therefore lets the present cost grow by 0.02 an iteration (``router2/currCongWeightMult``, set in the routing netlist by ``scripts/route_settings.py``). On the placement of 86eb766, seed 1, that gave 1,953 overused wires at iteration 100 against 3,396 with a constant cost (``runs/2026-12-23-congestion-growth-and-row-order.md``).

Each seed is placed and routed in two nextpnr runs. The first places and writes the placement. ``scripts/route_settings.py`` clears ``timing_driven`` in the written netlist, because nextpnr takes the settings stored there over its command line, and the second run loads it with ``--no-pack --no-place`` and routes. For the same reason the router settings are given to the placement run too. Without them the routing runs of the flow at 08b5285 used router1, the default stored by the placement. router2 weighs the present congestion of a wire by 1 - c² of the arc's criticality c, taken against the worst slack of the clock domain, so while ``clk_core`` is far from its target many long arcs have c near 1 and ignore congestion. On the placement of 88f1ed7, seed 3, the overuse was 9,579 wires at iteration 40 with timing on and 7,517 at iteration 36 with timing off (``runs/2026-12-22-floorplan-and-timing-off-routing.md``). Before routing, ``flow/nextpnr_rebind.py`` binds every logic cell again, without which the routing run stopped on an arc into a LUT input that a one-run route reaches. Placement runs without timing too (``--no-tmdriv``). With the floorplan, the timing-driven placements of 86eb766 routed worse than the placements without timing, with 6,013 and 6,834 overused wires after about 50 iterations against 4,905 to 5,160, and on 86eb766 seed 1 at 5,002 against 4,458 after 75 iterations. Timing-driven placement comes back once the design routes.

Two scripts help to read a run that has not converged. ``scripts/congestion_report.py`` sums one iteration of router2's heat maps (``--router2-heatmap``) by wire type, by region and by unit of the design. Wire type NONE there holds the tiles' own input, output and bounce wires, so its overuse means pin access rather than a lack of tracks. ``scripts/path_estimate.py`` ranks the register paths of a written placement with a distance model, since nextpnr reports no paths before routing.

Floorplan
---------

Before placement ``flow/nextpnr_floorplan.py`` fixes all 195 block RAMs on the sites of ``flow/block_ram_plan.tsv``. Each port takes the outer 24 sites of one half of a block RAM row, the half on the side of its pins and the row nearest them, in the order transmit FIFO, gate table, classifier tables, buffer header and frame tables, buffer rows, queue and free-list memories. The buffer's three rows of four blocks are interleaved by width slice, so the three blocks that hold the same 18 bits of a word sit side by side. A data bit is then written to, and read from, three neighbouring sites instead of sites up to eight apart. On the placements of 86eb766 without timing, seed 2 had 7,577 overused wires at iteration 18 with the interleaved rows against 9,143 without them, and seed 1 had 11,316 against 12,291 at iteration 10. The time base takes three inner sites of row 46 on the left. The script stops the run if a block RAM matches no rule or a half row overflows, and ``make pack-check`` runs it in CI. Left to the placer, each buffer's 19 block RAMs were spread over two or three rows and up to 90 columns, and the half-perimeter wirelength after legalisation was 750,240 on seed 3; with the plan it is 621,296 (88f1ed7).

Timing
------

The clock targets are the ``FREQUENCY`` lines of ``constraints/marsala.lpf``. ``scripts/timing_report.py`` prints, for every seed, the achieved Fmax of each clock against its target. It reads the JSON report of nextpnr, or the log when nextpnr stopped before writing the report. ``pnr`` fails unless the committed seed and at least one other seed meet every clock. A clock that is constrained but has no register paths fails too, except ``clk_ref`` (PLL input only) and ``clk_tx90`` (TXC output registers only). A clock in the report that has no constraint also fails.

nextpnr times each clock domain on its own. It reports the delays between domains but never checks them, and it ignores ``set_false_path``, so every crossing has to be safe by construction (see the clock crossing table of the specification). The bound on the routed delay of each crossing is a release item that is not built yet. The nextpnr build in use reports no hold analysis for the ECP5 either.

``TIMING_ALLOW_FAIL=1`` passes ``--timing-allow-fail`` to nextpnr and lets ``pnr`` pass with a missed clock. It is meant for the first exploratory run only. ``make release`` stops at once when it is set.

Global clocks
-------------

Each clock enters its global network through a DCCA instantiated in the chip top, and the reset trees of ``clk_core`` and ``clk_tx`` through the two in ``switch_core``. nextpnr runs with ``--no-promote-globals``, so it adds no buffer of its own. The ECP5 has 16 global networks per quadrant, and nextpnr lets only networks 0 to 7 reach logic inputs, block RAM clock pins and set/reset pins. It hands out networks in the reverse order of its cell table, which follows cell names, and gives a network that carries only flip-flop clocks the lowest free number. With automatic promotion the eight receive clocks, ``qspi_sck`` and ``clk_tx90`` took networks 0 to 9 first, so ``clk_core`` and ``clk_tx`` (which clock block RAMs) and the resets were left to general routing, and the router never converged.

``scripts/clock_globals.py`` prepares the netlist for nextpnr:

- It counts the buffers, and fails on more than 16, or on more than 8 that drive anything other than flip-flop, LUT RAM write and DDR register clocks.
- It renames the buffers so that they sort ahead of every other cell, with the logic-driving ones last, so that those are served first. Packing never moves cells at the head of the table.
- It marks each buffer output as a global net (``ECP5_IS_GLOBAL``), on the net names whose every bit is a buffer output, and fails if an output has no such name. Without that mark the router treats the pre-routed global net as an ordinary one and fails on it.
- It fixes the site of the PLL and of each buffer fed by a pin or a PLL output from ``flow/clock_buffers.tsv``. Each site must have a dedicated input from its source in the DCC input multiplexers of the Trellis tiles ``LMID_0``, ``RMID_0`` and ``TMID_0``, and the script checks that against the database and the pin's ``PCLKT`` function. The buffers of the reset trees, which are driven from logic, get fixed sites too (source ``CIB``). Each must have an input from the fabric, and no two of them may share a fabric entry wire, because a run that left the site to nextpnr put ``rst_core`` on a site that its router could not reach (``Failed to route arc 0.0 of net 'u_core.rst_core_local' ... to X0/Y0/G_CLKI_TDCC6``).
- A row ``net:<name>`` of the same table puts a DCCA on a net that the RTL leaves unbuffered. It is used for the two reset trees of the time unit and the host interface with more than 1,500 loads each, which were among the nets with the most overused wires in the first routing iterations. The buffer is a physical directive only and has no behaviour of its own, so simulation does not see it.

``flow/nextpnr_globals.py`` runs inside nextpnr before placement and again before routing. It replays the assignment on the packed design and stops the run when a buffer would find no network, or when a net with five or more clock loads has no buffer. After each seed, ``clock_globals.py --log`` fails unless the log shows every buffer routed on a network of its own.

Out-of-context units
--------------------

``synth-ooc`` runs ``rx_port``, ``tx_port``, ``time_unit``, ``classifier``, ``ingress_buffer``, ``fabric``, ``host_if`` and ``register_tree`` each as the top, with ``--out-of-context`` and the unit's own clocks from ``flow/ooc/<unit>.lpf``. Targets are a third above the clock of the chip (104.2 MHz for ``clk_core``, 166.7 MHz for ``clk_tx`` and the receive clocks, 66.7 MHz for ``qspi_sck``). These runs use ``--timing-allow-fail`` so that every unit reports its Fmax, and the summary fails when any unit misses its target. They also use ``--lpf-allow-unconstrained``, because a unit's ports are not pins.

Planted faults
--------------

``faults/table.csv`` lists faults planted in copies of the tree. A row holds the file, an anchor (the faulted line and its two neighbours), the operator, the original and the mutated line, and the check that must catch it. Rows are drawn by ``scripts/plant_faults.py draw``, which picks lines at random from the named files and an operator from a fixed list for the kind of file:

- RTL: invert a condition, swap a comparison, change a constant by one, swap a logic or arithmetic operator, drop an asynchronous reset from a sensitivity list.
- Constraints: move a pin to another bank, change an I/O standard, change a clock frequency.
- Flow settings: change a flag value (seed, speed grade, device, package, placer), drop a flag.

``plant_faults.py run`` finds each row's line again by its anchor, so a fault follows its line when the line moves, and falls back to the most similar line of the file when the line was rewritten. It copies the tree under ``build/faults``, plants the fault, runs the row's check in the copy and expects it to fail. Each check first runs once on an unchanged copy and must pass there. A row whose line cannot be found, whose check cannot run, or whose fault is not caught fails the run.

Rows are only added. A row leaves the table only when its line no longer builds or its logic is deleted. A fault that is shown to be equivalent stays, with ``equivalent`` in its status column and the reason in its note, and another row is drawn in its place. CI plants every active row whose check is in its list (``pinout``, ``flow``, ``test-common``, ``lint``, ``unit-host_if`` and ``unit-register_tree``).

Not built yet
-------------

The release targets ``sim-long``, ``gate-smoke``, ``four-state`` and ``coverage`` fail with a message until they are wired up.
