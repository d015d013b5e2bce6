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
     - ``flow/synth.tcl``: ``read_slang`` of the design with its hierarchy, ``synth_ecp5`` up to memory mapping per module, then flattened, adders and compares of up to 10 bits taken to gates, and mapped to LUTs as one, and a utilization summary
     - ``build/synth``
   * - ``synth-ooc``
     - each unit synthesized, placed and routed out of context at a third above its clock
     - ``build/ooc/<unit>``
   * - ``pnr``
     - ``scripts/clock_globals.py`` on the netlist (see Global clocks), then on every seed of ``SEEDS``, four at a time and one core each, a placement run and a routing run of nextpnr-ecp5 (see Settings), then the global network check and the timing and hold summary
     - ``build/globals``, ``build/pnr/seed<n>``
   * - ``pack``
     - ecppack of the committed seed's routed result
     - ``build/pack``
   * - ``pack-check``
     - nextpnr-ecp5 with the LPF on the prepared netlist, packing only (``flow/pack_check.py``), which proves that pins, I/O types and primitives are legal, that every global buffer finds a global network and that no kind of packed cell outnumbers its sites on the device (it prints the use of each), then ``flow/nextpnr_relays.py`` and ``flow/nextpnr_regions.py`` on the packed design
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
   placement timing, place and route, ``on``
   routing timing, place and route, ``on``
   floorplan, place and route, ``flow/nextpnr_floorplan.py``
   relays, place and route, ``flow/nextpnr_relays.py``
   regions, place and route, ``flow/nextpnr_regions.py``
   placement regions, place and route, ``off``
   region table, place and route, ``flow/regions.tsv``
   region fill limit, place and route, ``0.80``
   rebind, place and route, ``flow/nextpnr_rebind.py``
   route settings, place and route, ``scripts/route_settings.py``
   committed seed, place and route, ``1``
   seeds, place and route, ``1 2 3 4``
   parallel seeds, place and route, ``4``
   threads, place and route, ``1``
   hold report, place and route, ``--hold``
   synthesis options, synthesis, ``-nowidelut``
   adders in LUTs, synthesis, ``10``
   adders kept on carry, synthesis, ``rtl/time/* rtl/mac/bram_fifo.sv*``
   lint options, lint, ``--lint-only -Wall``

The speed grade is the ``SPEED`` variable, so that release 2 can run ``make release SPEED=7`` on the same sources. ``PNR_JOBS`` (default 4) sets how many seeds are placed and routed side by side. Each run takes one core, and a placement run of the whole switch holds about 1.3 GB.

Router2 runs with its alternate weights (``--router2-alt-weights``). With the default weights the cost of present congestion starts at 0.5 and grows by 2 every iteration, and on the whole switch at 80% of the logic cells the overuse fell for six to eight iterations and then grew again on every seed. The alternate weights start that cost at 5 and keep it there while the history cost grows, so the overuse falls slowly but without turning back: on the same placement (5a1222e, seed 3) it fell from 63,787 overused wires in the first iteration to 23,423 in the thirtieth, while the default weights reached 28,270 at best (``runs/2026-12-22-router-weights-and-area.md``). With a constant cost, though, the overuse stopped falling at 1,000 to 1,800 wires and stayed there for hundreds of iterations. The flow therefore lets the present cost grow by 0.02 an iteration (``router2/currCongWeightMult``, set in the routing netlist by ``scripts/route_settings.py``). On the placement of 86eb766, seed 1, that gave 1,953 overused wires at iteration 100 against 3,396 with a constant cost (``runs/2026-12-23-congestion-growth-and-row-order.md``).

Each seed is placed and routed in two nextpnr runs. The first places and writes the placement. ``scripts/route_settings.py`` sets the timing mode of the routing run and the congestion growth in the written netlist, because nextpnr takes the settings stored there over its command line, and the second run loads it with ``--no-pack --no-place`` and routes. For the same reason the router settings are given to the placement run too. Without them the routing runs of the flow at 08b5285 used router1, the default stored by the placement. Before routing, ``flow/nextpnr_rebind.py`` binds every logic cell again, without which the routing run stopped on an arc into a LUT input that a one-run route reaches.

Placement and routing are timing-driven. They ran without timing from 4335497 until the design first routed (960803b), for two reasons:

- router2 weighs the present congestion of a wire by 1 - c² of the arc's criticality c, taken against the worst slack of the clock domain, so while ``clk_core`` is far from its target many long arcs have c near 1 and ignore congestion. On the placement of 88f1ed7, seed 3, the overuse was 9,579 wires at iteration 40 with timing on and 7,517 at iteration 36 with timing off (``runs/2026-12-22-floorplan-and-timing-off-routing.md``).
- With the floorplan, the timing-driven placements of 86eb766 routed worse than the placements without timing, 5,002 against 4,458 overused wires on seed 1 after 75 iterations.

Since 960803b the untimed route converges with a margin (287 to 313 iterations) and the slowest paths are cross-die hops that only a timing-driven placement shortens. The results of the timing-driven flow are in the run record named in the README.

Two scripts help to read a run that has not converged. ``scripts/congestion_report.py`` sums one iteration of router2's heat maps, which every routing run writes under ``heat/`` in its seed folder (``--router2-heatmap``), by wire type, by region and by unit of the design. Wire type NONE there holds the tiles' own input, output and bounce wires, so its overuse means pin access rather than a lack of tracks. ``scripts/path_estimate.py`` ranks the register paths of a written placement with a distance model, since nextpnr reports no paths before routing.

Floorplan
---------

Before placement ``flow/nextpnr_floorplan.py`` fixes all 195 block RAMs on the sites of ``flow/block_ram_plan.tsv``. Each port takes the outer 24 sites of one half of a block RAM row, the half on the side of its pins and the row nearest them, in the order transmit FIFO, gate table, classifier tables, buffer header and frame tables, buffer rows, queue and free-list memories. The buffer's three rows of four blocks are interleaved by width slice, so the three blocks that hold the same 18 bits of a word sit side by side. A data bit is then written to, and read from, three neighbouring sites instead of sites up to eight apart. On the placements of 86eb766 without timing, seed 2 had 7,577 overused wires at iteration 18 with the interleaved rows against 9,143 without them, and seed 1 had 11,316 against 12,291 at iteration 10. The time base takes the three sites of row 22 left over by port 1 on the left, at x 58 to 62, which lie in its region below the top edge. The 802.1CB unit's two blocks take the sites of row 46 left over by port 0, and the host frame path's receive and transmit buffers, two blocks each, those of rows 82 and 70 on the left, the only half rows with room. The right half rows are full once their port has taken 24 sites. The script stops the run if a block RAM matches no rule or a half row overflows, and ``make pack-check`` runs it in CI. Left to the placer, each buffer's 19 block RAMs were spread over two or three rows and up to 90 columns, and the half-perimeter wirelength after legalisation was 750,240 on seed 3; with the plan it is 621,296 (88f1ed7).

After the floorplan, ``flow/nextpnr_relays.py`` fixes the first stage of every broadcast line between the time unit and a port. Such a stage is a flip-flop of one side whose input comes straight from a flip-flop of the other: the tick count's line in each transmit port, the timer copy and sweep lines of each engine site, and the timestamp record of each classifier. Lines whose two anchors lie fewer than 50 tiles apart are left alone. The stage goes on the first flip-flop of free slices within 6 tiles of the midpoint between the time base's block RAMs and the block RAMs of the unit at the far end. The placer's wirelength cost is the same anywhere between the two ends of such a line, and in the placement of 94f1e63 it had left these stages next to their ports, so the first hop crossed the die: 76 to 113 tiles for the tick count and up to 142 for the sweep, about 10 ns of a ``clk_tx`` period of 8 ns. On the netlist of fbbc72f the script fixes 1,239 flip-flops in 29 groups. It stops the run when it finds no such line or too few free sites, and ``make pack-check`` runs it in CI.

Regions
~~~~~~~

The regions are off in ``make pnr`` (``REGIONS := off``, setting placement regions). On the netlist of c429fdc the static placer's legaliser printed ``Strict legalising 77661 cells...`` and nothing more for 18 minutes on four seeds with the side-stage rows and for 35 minutes on two seeds without them, so the runs were stopped (``runs/2026-12-23-integrated-structure.md``). The cause was not found. The hook still runs in ``make pack-check``, which checks the table against the netlist, and ``make pnr REGIONS=on`` applies it.

After the block RAMs are fixed, ``flow/nextpnr_regions.py`` holds the logic of each port, of the fabric and of the time unit to a rectangle of ``flow/regions.tsv`` (``createRectangularRegion`` and ``constrainCellToRegion``). Without timing the placer spread the time unit along the top and down both sides of the die, and a port's logic could drift across the centre, so that both sides' paths into the fabric grew.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Holds
   * - ``port1``, ``port0``, ``port2``, ``port3``
     - x 2 to 58, y 11 to 35, 33 to 59, 57 to 79 and 72 to 93
     - ``u_core.g_port[p].`` (receive port, classifier, ingress buffer, transmit port) and ``u_core.u_time.u_gate_engine.g_port[p].``
   * - ``port5``, ``port4``, ``port6``, ``port7``
     - x 66 to 124, same bands
     - the same for ports 4 to 7
   * - ``fabric``
     - x 38 to 90, y 24 to 93
     - ``u_core.u_fabric.``
   * - ``xbar0``, ``xbar1``
     - x 24 to 64 and x 62 to 102, y 24 to 93
     - the crossbar's side stages ``u_core.u_fabric.u_xbar.g_side[0].`` (ports 0 to 3) and ``g_side[1].`` (ports 4 to 7)
   * - ``time``
     - x 30 to 96, y 2 to 23
     - the rest of ``u_core.u_time.`` (time base, the gate engine's shared part, resets)

The logic tiles lie at x 2 to 124 and y 2 to 93, with y 0 at the top edge, and the rows at y 10, 22, 34, 46, 58, 70 and 82 hold block RAMs and multipliers. The regions are sized as follows:

- The bands follow the block RAM rows of the ports (22, 46, 70 and 82) and overlap by two to eight rows, so that a port can borrow rows from its neighbour. The rows at y 70 and 82 are only 12 apart, so ports 2, 3, 6 and 7 get the shortest bands.
- The block RAM plan sets the width. A left port's 24 block RAMs take x 4 to 55 of its row and a right port's x 69 to 120, and a region must contain its unit's block RAMs, so each port region spans its half of the die.
- The fabric takes the centre and overlaps the inner 21 and 25 columns of the port regions, where each buffer's row memories and queues sit.
- Each side stage of the crossbar takes the inner part of its side and the near half of the centre, so that a word crosses from a port's buffer to the stage and from the stage to the centre in one cycle each.
- The time region lies along the top edge next to bank 1, which holds the host and PPS pins, and reaches down to the time base's block RAMs at y 22.
- The host interface and the glue of ``switch_core`` are not held and go where the placer puts them.

The design uses 76% of the logic cells, so no region may be tight. On the netlist of b2c2493 (the RTL of main) the ports hold 5,518 to 5,710 logic cells each, which fill 49 to 59% of their region's LUT positions, the fabric 10,207 (37%) and the time region 5,952 (56%). The hook stops the run when a region is more than 80% full. The port regions cover almost the whole die between them, so the fill that counts for the placer is still the design's 76%.

A cell takes the region of the first row whose prefix starts its name, so a register added inside a port or the fabric follows its unit. The hook stops the run when a prefix matches no cell, when a unit names an undefined region and when a block RAM of a region lies outside it. The packer ties a carry chain, a LUT RAM, and a LUT with the flip-flop that its output feeds, into one block, and the legaliser tests every member against its own region. A block split between two regions that do not overlap is never placed, and the legaliser then loops without end (the four seeds of 2d6ef9f stayed there until they were stopped, see the run record). Every member of a block therefore takes the region that most of the block has, 3,096 cells on the netlist of b2c2493. Rows are expected to change with the RTL:

- When the crossbar's per-side stages land (``u_core.u_fabric`` ... ``g_side[0]`` and ``[1]``), a row for each goes ahead of the fabric row, with a rectangle on its own side of the centre.
- When a port's gate engine moves under ``u_core.g_port[p]``, the port's first row takes it, and the gate-engine row then matches nothing and must be deleted.

The static placer's global solve does not know the regions. Only its legaliser and the annealing refinement keep to them, so a cell that the solve put outside its region is moved to the region's edge, and on the four seeds of b5d54e0 legalisation added 163,517 to 172,667 to a half-perimeter wirelength of 620,312 to 667,100.

Yosys names a LUT after the net it drives, and at a unit boundary that net can carry the neighbouring unit's name, so a few cells follow the unit that names their output. ``make pack-check`` runs the hook in CI on the synthesized netlist.

Device fit
----------

After packing, the logic of the switch is counted in the logic cells of the ECP5 (``TRELLIS_COMB``, two per slice, 83,640 on the device). A LUT4 takes one cell and a CCU2C two, and nextpnr adds two CCU2C to every carry chain for its carry-in and carry-out. A ``TRELLIS_DPR16X4`` takes four cells in RAM mode and blocks the two cells of the slice that holds its write port. Synthesis therefore takes adders and compares of up to 10 bits to gates, since a chain of two to five CCU2C costs 8 to 14 cells before any logic around it. On the netlist of 243a913 that cut the logic cells from 85,100 to 82,283 (``runs/2026-12-24-device-fit.md``). The adders of ``rtl/time/`` and of the transmit FIFO (``rtl/mac/bram_fifo.sv``) stay on the carry logic (setting adders kept on carry). The cycle timer, the gate engines and the FIFO's pointer difference have their worst ``clk_tx`` paths through such adders, and as LUT trees they cost the time base 166.7 MHz on two of four seeds out of context (``runs/2026-12-25-time-base-carry.md``) and the transmit port three of four (``runs/2026-12-25-area-tx-lane.md``). ``make pack-check`` fails when any kind of cell outnumbers its sites, and a design that passes can still be too full to place.

Timing
------

The clock targets are the ``FREQUENCY`` lines of ``constraints/marsala.lpf``. ``scripts/timing_report.py`` prints, for every seed, the achieved Fmax of each clock against its target. It reads the JSON report of nextpnr, or the log when nextpnr stopped before writing the report. ``pnr`` fails unless the committed seed and at least one other seed meet every clock. A clock that is constrained but has no register paths fails too, except ``clk_ref`` (PLL input only) and ``clk_tx90`` (TXC output registers only). A clock in the report that has no constraint also fails.

nextpnr times each clock domain on its own. It reports the delays between domains but never checks them, and it ignores ``set_false_path``, so every crossing has to be safe by construction (see the clock crossing table of the specification). The bound on the routed delay of each crossing is a release item that is not built yet.

Hold
~~~~

nextpnr 0.11.1 checks hold on the ECP5 after routing, with the skew of each clock's routing included, but it lists only violations, and only in the log. The JSON report has no hold section, and a clock whose paths all meet hold gets no line at all. Without ``--timing-allow-fail`` a violation is an error and the routing run fails. We tried a small design in which a register on ``clk`` feeds one on a copy of ``clk`` delayed by four LUTs, and one the other way round. The log then gave::

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge clk2' -> 'posedge clk$TRELLIS_IO_IN':
   Info: clk-to-clk -0.72 -0.72 Net  (2,24) -> (3,24)
   Info:   clk-skew -3.33 -4.05 Net  (2,24) -> (3,24)
   Info:   clk-to-q  0.33 -3.72 Source c_TRELLIS_FF_Q.Q
   Info:    routing  0.52 -3.20 Net c (2,24) -> (3,24)
   Info:       hold -0.23 -3.43 Source d_TRELLIS_FF_Q.M

The path listed is the one launched by the late clock, which has the more hold margin, and the path captured by the late clock, which is the real hazard, is not listed. The clock-to-clock delay of related clocks (two clocks with one common driver) is applied with the wrong sign in this version. ``switch_core`` derives no clock through logic, and every clock has its own DCCA, so within the design this affects only clocks that nextpnr takes as related. A DP16KD on ``clk`` written from registers on the delayed clock gave 18 listed violations, whose hold steps are 0.00 to 0.09 ns against 0.23 ns at a flip-flop's M input. A hold requirement scaled by the number of clock infos of a port, as has been reported upstream for another architecture, shows as a listed path whose slack is not negative or whose steps do not add up to its slack. No such path appeared.

``scripts/timing_report.py --hold`` reads the log of each routing run. It requires the summary that nextpnr prints after ``Routing complete``, parses every listed violation, and prints per seed and capture clock the number of listed violations and the worst slack, or ``none listed``. It fails, even with ``TIMING_ALLOW_FAIL``, when the log or its summary is missing, when the count line and the listed paths disagree, or when a listed path is implausible as above. A seed with a listed violation misses timing. nextpnr lists at most 10 paths, so the counts per clock are those of the listed paths and the total is printed beside them.

For the release, hold is met when every routing run of ``make release`` finishes without ``--timing-allow-fail`` and with no listed violation. No positive hold slack per clock is available from this version, so none is reported.

``TIMING_ALLOW_FAIL=1`` passes ``--timing-allow-fail`` to nextpnr and lets ``pnr`` pass with a missed clock. It is meant for the first exploratory run only. ``make release`` stops at once when it is set.

Global clocks
-------------

Each clock enters its global network through a DCCA instantiated in the chip top, and the reset trees of ``clk_core`` and ``clk_tx`` through the two in ``switch_core``. nextpnr runs with ``--no-promote-globals``, so it adds no buffer of its own. The ECP5 has 16 global networks per quadrant, and nextpnr lets only networks 0 to 7 reach logic inputs, block RAM clock pins and set/reset pins. It hands out networks in the reverse order of its cell table, which follows cell names, and gives a network that carries only flip-flop clocks the lowest free number. With automatic promotion the eight receive clocks, ``qspi_sck`` and ``clk_tx90`` took networks 0 to 9 first, so ``clk_core`` and ``clk_tx`` (which clock block RAMs) and the resets were left to general routing, and the router never converged.

``scripts/clock_globals.py`` prepares the netlist for nextpnr:

- It counts the buffers, and fails on more than 16, or on more than 8 that drive anything other than flip-flop, LUT RAM write and DDR register clocks.
- It renames the buffers so that they sort ahead of every other cell, with the logic-driving ones last, so that those are served first. Packing never moves cells at the head of the table.
- It marks each buffer output as a global net (``ECP5_IS_GLOBAL``), on the net names whose every bit is a buffer output, and fails if an output has no such name. Without that mark the router treats the pre-routed global net as an ordinary one and fails on it.
- It fixes the site of the PLL and of each buffer fed by a pin or a PLL output from ``flow/clock_buffers.tsv``. Each site must have a dedicated input from its source in the DCC input multiplexers of the Trellis tiles ``LMID_0``, ``RMID_0`` and ``TMID_0``, and the script checks that against the database and the pin's ``PCLKT`` function. The buffers of the reset trees, which are driven from logic, get fixed sites too (source ``CIB``). Each must have an input from the fabric, and no two of them may share a fabric entry wire, because a run that left the site to nextpnr put ``rst_core`` on a site that its router could not reach (``Failed to route arc 0.0 of net 'u_core.rst_core_local' ... to X0/Y0/G_CLKI_TDCC6``).
- A row ``net:<name>`` of the same table puts a DCCA on a net that the RTL leaves unbuffered. The rows follow the load counts: a net driven from logic with 1,500 or more set/reset loads must have a row, and a row on a net with fewer fails (``--reset-tree-loads``). In the netlist of 1712876 no such net is left: after ``rst_core`` (23,724 loads) and ``rst_tx`` (3,378), the largest reset nets are ``rst_core_hard`` of the time unit with 837 loads and ``rst_host`` with 548, so the table has no row of this kind. The buffer is a physical directive only and has no behaviour of its own, so simulation does not see it.

``flow/nextpnr_globals.py`` runs inside nextpnr before placement and again before routing. It replays the assignment on the packed design and stops the run when a buffer would find no network, or when a net with five or more clock loads has no buffer. After each seed, ``clock_globals.py --log`` fails unless the log shows every buffer routed on a network of its own.

Out-of-context units
--------------------

``synth-ooc`` runs every unit of ``UNITS`` in the Makefile each as the top (``rx_port``, ``tx_port``, ``time_unit``, ``engine_site``, ``time_base``, ``classifier``, ``ingress_buffer``, ``fabric``, ``host_if``, ``register_tree``, ``frer_eliminate`` and ``frer_replicate``), with ``--out-of-context`` and the unit's own clocks from ``flow/ooc/<unit>.lpf``. Targets are a third above the clock of the chip (104.2 MHz for ``clk_core``, 166.7 MHz for ``clk_tx`` and the receive clocks, 66.7 MHz for ``qspi_sck``). These runs use ``--timing-allow-fail`` so that every unit reports its Fmax, and the summary fails when any unit misses its target. They also use ``--lpf-allow-unconstrained``, because a unit's ports are not pins. ``engine_site`` and ``time_base`` are also parts of ``time_unit``. They are run alone so that the figures of one port's engine and of the time base, cycle timer, PTP clock and PPS do not depend on where the rest of the unit is placed.

QSPI pin timing
---------------

nextpnr reads no IO timing from the LPF (it ignores every command but ``FREQUENCY``, ``LOCATE``, ``IOBUF``, ``BLOCK`` and ``SYSCONFIG``), so the constraints file gives ``qspi_sck`` a frequency only. ``make pin-timing`` (a CI step) synthesizes ``flow/pins/qspi_pins.sv``, which puts ``host_qspi`` on the chip's QSPI pins with the same pads and SCK buffer site as the chip, gives its register bus a shift register and a folded output on two spare chip pins, and places and routes it with the chip's LPF and ``--detailed-timing-report``. ``scripts/pin_timing.py`` then adds, for every data pad, the largest clock to output of the path reports and the routed delay of the net into the pad, adds the assumed clock insertion and output buffer (9.0 ns), and fails when the sum exceeds the 14 ns budget of ``doc/units/host_if.rst``, or when a pad has no routed net from a flip-flop, or when the report lacks its detailed net timings.

Planted faults
--------------

``faults/table.csv`` lists faults planted in copies of the tree. A row holds the file, an anchor (the faulted line and its two neighbours), the operator, the original and the mutated line, and the check that must catch it. Rows are drawn by ``scripts/plant_faults.py draw``, which picks lines at random from the named files and an operator from a fixed list for the kind of file:

- RTL: invert a condition, swap a comparison, change a constant by one, swap a logic or arithmetic operator, drop an asynchronous reset from a sensitivity list.
- Constraints: move a pin to another bank, change an I/O standard, change a clock frequency.
- Flow settings: change a flag value (seed, speed grade, device, package, placer), drop a flag.

``plant_faults.py run`` finds each row's line again by its anchor, so a fault follows its line when the line moves, and falls back to the most similar line of the file when the line was rewritten. It copies the tree under ``build/faults``, plants the fault, runs the row's check in the copy and expects it to fail. Each check first runs once on an unchanged copy and must pass there. A row whose line cannot be found, whose check cannot run, or whose fault is not caught fails the run.

A row whose note says ``written for`` was written by hand for a check that a random draw would seldom reach. Rows are only added. A row leaves the table only when its line no longer builds or its logic is deleted. A fault that is shown to be equivalent stays, with ``equivalent`` in its status column and the reason in its note, and another row is drawn in its place. CI plants every active row whose check is in its list (``pinout``, ``flow``, ``test-common``, ``lint``, ``unit-host_if`` and ``unit-register_tree``).

Not built yet
-------------

The release targets ``sim-long``, ``gate-smoke``, ``four-state`` and ``coverage`` fail with a message until they are wired up.
