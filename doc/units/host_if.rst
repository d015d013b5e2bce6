Host interface
==============

``host_if`` connects the host microcontroller to the switch. It holds the QSPI slave, the register bus master, the global and MDIO register blocks, the reset controller and the interrupt output. Its ports are those of ``host_if`` in ``doc/spec.rst``. The unit is built from four files in ``rtl/host``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``host_pkg.sv``
     - command codes, reply codes, status bytes, global register addresses
   * - ``host_qspi.sv``
     - QSPI shift logic on ``qspi_sck``, write FIFO, read request and reply handshake
   * - ``host_mdio.sv``
     - one clause 22 MDIO master
   * - ``host_if.sv``
     - resets, register bus master, global registers, interrupts, two MDIO masters

Design
------

Every clock domain of the unit has its own reset, shown below.

.. list-table::
   :header-rows: 1

   * - Logic
     - Clock
     - Reset
   * - QSPI shift logic and output drivers
     - ``qspi_sck``, both edges
     - ``qspi_cs_n | arst``, asserted and released asynchronously
   * - QSPI state kept between transactions (request toggle and address, retry flag, drop flags, FIFO write pointer)
     - ``qspi_sck``
     - ``arst`` through ``reset_sync`` on ``qspi_sck``
   * - Master, global registers, MDIO, soft reset timers, FIFO read side, reply registers
     - ``clk_core``
     - ``arst`` through ``reset_sync`` (``rst_host`` inside the unit)
   * - ``rst_tx`` generator
     - ``clk_tx``
     - ``arst`` or the soft reset level

We keep all of the unit's own ``clk_core`` logic on ``rst_host`` and never on ``rst_core``. The unit creates ``rst_core``, so it must keep running while ``rst_core`` is asserted.

QSPI slave
~~~~~~~~~~

The slave follows the protocol in ``doc/interface.rst``. It samples on rising edges and drives from a falling-edge register. A 5-bit counter and a state register step through command, address, data and turnaround phases. The output enable is the falling-edge register gated by ``!qspi_cs_n``, so the pins are released as soon as CS_N rises.

SCK runs only while CS_N is low, so a reset released on SCK would swallow the first edges of every transaction. We therefore reset the shift logic with CS_N itself, with asynchronous assertion and release. The host's CS_N-to-SCK setup covers the recovery time (see the timing budget below). The state that must survive between transactions cannot be reset by CS_N. It is reset from ``arst`` and released on the second SCK edge of the first transaction after ``arst``. Nothing in it is used before edge 8 (the first read request) or edge 16 (the first FIFO push), so the first transaction after power-up is served. The synchronizers that bring ``clk_core`` signals into ``qspi_sck`` are reset by CS_N. They show current values from the third edge of each transaction, because SCK does not run between transactions to refresh them.

Writes
   At the eighth nibble of each data word the slave pushes ``{address, data}`` into a 16-word ``async_fifo`` (56 bits wide, distributed RAM). The address then increments. A word cut short by CS_N is never pushed. A word that meets a full FIFO is dropped, sets the status command's bit 1 and toggles a flag that sets ``ERROR`` bit 1 in ``clk_core``.

Reads
   At the last address clock the slave flips the request toggle and loads the request address register. Both are held until the reply comes back. The ``clk_core`` side sees the toggle through ``sync_bit``, runs the read and loads a reply register (2-bit code and 32-bit data) at the same edge at which it flips the reply toggle. The slave synchronizes the reply toggle into ``qspi_sck`` during the turnaround. At the 16th turnaround clock it decides the status byte and, only when the reply has been seen, loads the data into the output shift register. The next word of a burst is requested on its first turnaround clock, not on the last data clock of the word before. This way a read that ends after one word never starts a read of the following address.

Status command
   At the second turnaround clock the slave loads ``{6'b0, dropped, core_ready}``. ``core_ready`` is ``!rst_core`` through a synchronizer. ``dropped`` is set by a full-FIFO drop or by a change of the master's 8-bit Gray count of dropped writes since the last status command. Loading the byte clears both.

Read status bytes
   The interface only requires that any value other than 0xA5 means the data is not valid. We use the following values so that the host can tell the causes apart.

   .. list-table::
      :header-rows: 1

      * - Byte
        - Meaning
      * - 0xA5
        - data valid
      * - 0x50
        - reply not back by the 16th turnaround clock
      * - 0x51
        - register bus time-out
      * - 0x52
        - core in reset
      * - 0x53
        - an earlier read was still outstanding, so no request was issued for this word

Retry
   A read of the address of the last request is served from that request when two conditions hold: its data has not yet been delivered with 0xA5, and no write word has come in since. The request must also still be outstanding or have completed with code OK. In that case no new bus read is started. Without this rule a read of a 48-cycle slave at 50 MHz would be late on every attempt (see below), and a read with side effects would be repeated. The data returned is the value read by the first attempt, which still follows every write of earlier transactions. A poll whose previous read was delivered always starts a new read.

Register bus master
~~~~~~~~~~~~~~~~~~~

The master takes one operation at a time. Writes waiting in the FIFO go before a pending read. The last write of any earlier transaction was pushed at least eight SCK periods (160 ns) before the read request toggled. The FIFO pointer and the toggle pass through equal two-flop synchronizers, so the master sees the write first. Reads are therefore carried out after every write of an earlier transaction.

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - ``M_IDLE``
     - pop a write from the FIFO, or take a pending read with its address
   * - ``M_DECODE``
     - if ``rst_core``, drop a write (counted) or answer a read with ``REPLY_RESET``. Otherwise serve blocks 0x00 and 0x05 locally in this cycle, or raise ``m_req`` for one cycle
   * - ``M_WAIT``
     - wait for ``m_ack``. If it has not come in the 64th cycle after ``m_req``, give up, set ``ERROR`` bit 0 and answer a read with ``REPLY_TIMEOUT``

``m_we``, ``m_addr`` and ``m_wdata`` are registers that hold still from ``m_req`` until the next operation. An ``m_ack`` outside ``M_WAIT`` is ignored.

Global registers
~~~~~~~~~~~~~~~~

The global block follows ``doc/interface.rst``. ``SCRATCH``, ``IRQ_MASK``, ``CT_DELAY`` and ``PHY_RESET`` are reset only by ``arst`` and keep their values through every soft reset. ``ERROR`` and ``IRQ_STATUS`` are cleared by ``arst`` and in the cycle in which a core soft reset starts. Events in later cycles are recorded, so a write dropped during the reset shows in ``ERROR`` bit 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Set by
   * - ``ERROR`` bit 0
     - register bus time-out, read or write
   * - ``ERROR`` bit 1
     - a write dropped by the master during ``rst_core`` or at a full FIFO
   * - ``ERROR`` bits 2, 3, 4
     - ``err_swap_refused``, ``err_shadow_write``, ``err_uncorrectable`` (``clk_core`` pulses or levels)
   * - ``IRQ_STATUS`` bit 0
     - any cycle that sets an ``ERROR`` bit
   * - ``IRQ_STATUS`` bits 1, 2
     - ``irq_pps_in``, ``irq_swap_done``
   * - ``IRQ_STATUS`` bit 3
     - the rising edge of ``holdover``
   * - ``IRQ_STATUS`` bits 4, 5, 6
     - every cycle in which ``irq_rx``, ``irq_ts`` or ``irq_drop`` of the host frame path is high (``doc/units/host_frames.rst``, Interrupts)
   * - ``IRQ_STATUS`` bits 15:8
     - every cycle in which ``phy_int_n[i]`` (synchronized) is low, so the bit comes back after a clear until the PHY has been serviced
   * - ``STATUS``
     - bit 0 ``!rst_core``, bit 1 ``!rst_tx`` (synchronized), bit 3 ``holdover``, bits 15:8 ``rx_clock_ok``

``host_irq_n`` is a register, low in the cycle after ``(IRQ_STATUS & IRQ_MASK) != 0``. ``phy_reset_n`` is the registered inverse of ``PHY_RESET``. ``IRQ_MASK`` and ``IRQ_STATUS`` implement bits 15:8 and 6:0 only.

MDIO masters
~~~~~~~~~~~~

Master 0 (``0x050000``) serves the left PHYs and master 1 (``0x050010``) the right ones. Each divides ``clk_core`` by 32 for MDC (2.44 MHz, 409.6 ns period). A write with operation 01 or 10 starts a 64-bit clause 22 frame: 32 preamble ones, start, operation, PHY address, register, turnaround and data. A write while busy, or with operation 00 or 11, is ignored. The master changes MDIO at the falling edge of MDC, so the PHY sees 204.8 ns of setup and hold. On a read it releases MDIO from the first turnaround bit. It samples ``mdio_i`` through a two-flop synchronizer in the cycle in which MDC rises. The sample therefore reflects the pin about 384 ns after the previous rising edge, which meets the 300 ns clause 22 output delay. MDC runs continuously.

Resets
------

``rst_core``, ``rst_tx`` and the receive resets
   A ``CONTROL`` write with bit 0, bit 1 or bit 8+i loads a 5-bit timer for that reset with 16. The reset level stays high while the timer is non-zero. ``rst_core`` and ``rst_tx`` are ``reset_sync`` outputs whose asynchronous input is ``arst`` or the level. They are asserted right after the ``CONTROL`` write and released on the second edge of their own clock after the level falls. ``host_rx_reset[i]`` is ``PHY_RESET[i]`` or the receive level, registered in ``clk_core``. ``rx_port`` brings it into its receive clock.

How a core soft reset ends
   The timer, the master and the registers that serve ``CONTROL`` are on ``rst_host``, which only ``arst`` drives. The timer counts down while ``rst_core`` is asserted and releases it after 16 cycles plus the two synchronizer edges, whatever the host does. While ``rst_core`` is asserted, the master drops every write it pops and answers every read with 0x52. This includes writes already in the FIFO behind the ``CONTROL`` write, so the host must wait for the status command's bit 0 before writing again.

Power-up
   ``arst`` resets everything asynchronously, the QSPI shift logic included. ``rst_host`` and ``rst_core`` are released two ``clk_core`` edges after ``arst`` falls, and ``rst_tx`` two ``clk_tx`` edges after. The QSPI state kept between transactions is released on the second SCK edge of the first transaction. A transaction that is in progress when ``arst`` ends is undefined, and the next one is served normally.

.. list-table::
   :header-rows: 1

   * - Reset
     - Length (simulated)
   * - ``rst_core`` after ``CONTROL`` bit 0
     - 18 ``clk_core`` cycles
   * - ``rst_tx`` after ``CONTROL`` bit 1
     - 27 ``clk_tx`` cycles
   * - ``host_rx_reset[i]`` after ``CONTROL`` bit 8+i
     - 16 ``clk_core`` cycles (25.6 receive clock cycles)

Read turnaround budget
----------------------

Let Ts be the SCK period (20 ns at 50 MHz) and Tc the ``clk_core`` period (12.8 ns). Let R be the SCK edge at which the request toggles. The slave decides the status byte at the edge R + 16 Ts for the first word of a read and at R + 15 Ts for later words of a burst, because those are requested on their first turnaround clock. The reply toggle needs two SCK edges through the synchronizer, and we allow one more edge for a metastable first stage. The reply must therefore reach the synchronizer by R + 13 Ts for the first word and by R + 12 Ts for later words.

In ``clk_core`` the path from R to the reply toggle is at most (6 + k) Tc for a read that the slave acknowledges k cycles after ``m_req``:

- up to 1 Tc to the first core edge after the toggle arrives, and 1 Tc allowed for metastability
- 1 Tc for the second synchronizer stage
- 1 Tc in ``M_IDLE`` and 1 Tc in ``M_DECODE``, which raises ``m_req``
- k Tc in the slave
- 1 Tc to register the reply and flip the toggle

A local read (blocks 0x00 and 0x05) takes 5 Tc. The routed crossing delays are at most 3.60 ns (below). The register tree (``doc/spec.rst``, Register bus) registers the request once, at the slave's group, and the reply twice, at the group and at the root, so k is L + 3 for a slave that acknowledges L cycles after its ``reg_req``. The single decoder before it gave L + 2.

.. list-table::
   :header-rows: 1

   * - Case at 50 MHz
     - Window
     - Largest k answered with 0xA5
     - Largest L, tree
     - Largest L, single decoder
   * - first word of a read
     - 13 Ts = 260 ns
     - 14 cycles ((6 + 14) x 12.8 + 3.6 = 259.6 ns)
     - 11 cycles
     - 12 cycles
   * - later words of a burst
     - 12 Ts = 240 ns
     - 12 cycles (234 ns)
     - 9 cycles
     - 10 cycles
   * - global and MDIO blocks
     -
     - always (64 ns)
     -
     -

The read latency L of each slave, taken from its RTL, and the attempt that returns 0xA5 at 50 MHz:

.. list-table::
   :header-rows: 1

   * - Slave
     - L (``reg_req`` to ``reg_ack``)
     - Single decoder
     - Tree
   * - classifier port unit (unit 0), registers and counters
     - 1
     - first
     - first
   * - ``rx_port`` (unit 1), counters
     - 4 or 5 (1 for other addresses)
     - first
     - first
   * - ``ingress_buffer`` (unit 2), configuration
     - 1
     - first
     - first
   * - ``ingress_buffer`` (unit 2), counters
     - 2 to 8
     - first
     - first
   * - ``tx_port`` (unit 3), counters
     - 4 or 5 (1 for other addresses)
     - first
     - first
   * - ``fabric`` (unit 4), counters
     - 2 to 28, set by the flush turn of the counter
     - first for L up to 12 (10 in a burst), else retry
     - first for L up to 11 (9 in a burst), else retry
   * - stream table (block 0x02)
     - 3 to 9 (3 for an unused field)
     - first
     - first, in a burst at the limit for L = 9
   * - cycle table (block 0x03)
     - 6 (2 for an unused address)
     - first
     - first
   * - time registers (block 0x04)
     - up to 48, 30 measured
     - retry
     - retry

The tree moves no slave from the first attempt to the retry as a whole. A fabric counter read depends on where the flush turn of its 27 counters stands, and with the tree it needs the retry in one more of the 27 turns (17 of 27 for a first word, 19 of 27 in a burst, against 16 and 18 before). That slave already needed a retry in most turns, and the host must retry it either way. A stream table read in a burst now takes exactly the 12 cycles that the window allows.

A slave that uses up to 48 cycles, such as the time block, gives k = 51 and needs (6 + 51) x 12.8 + 3.6 = 733 ns. That is valid on the first attempt only with SCK at or below 17.7 MHz (first word), or 16.4 MHz in a burst. At 50 MHz the first attempt returns 0x50 and the host reads the same address again. The retry is served from the first attempt's request, which has completed by then. Even a host that stops after the status byte needs 18 + 8 + 16 = 42 SCK periods (840 ns) to reach the retry's decision edge, and by then the reply has been visible for 840 - 733 - 3 x 20 = 47 ns. One retry is therefore enough, unless writes waiting in the FIFO hold the read back. Each queued write occupies the master for k + 3 cycles. A host that does not retry the same address, or that writes between the attempts, starts a new read that is late again.

The smoke testbench drives ``m_*`` directly. In simulation without metastability, values of k up to 16 cycles were read with 0xA5 on the first attempt, and 17 to 24 cycles on the second, which agrees with the bound.

Write FIFO depth
----------------

A write word arrives every 8 Ts = 160 ns. A write occupies the master for (k + 3) Tc, with k counted at ``m_*`` as above. Values of k up to 9 cycles (154 ns) never let the FIFO grow. Behind the tree that is a slave write latency of up to 6 cycles, against 7 behind the single decoder. Writes to the port block take 1 cycle, and a cycle table write takes 6 (k = 9, 153.6 ns a word), so a burst of cycle table words still never grows the FIFO. A stream table write takes 2 to 9 cycles. A long burst of 9-cycle writes (k = 12, 192 ns a word) fills the FIFO after 16 / (1 - 160 / 192) = 96 words, against 149 behind the single decoder. For 48-cycle slaves (k = 51, 691 ns a word) the 16 entries plus the word in the master fill after 16 / (1 - 160 / 691) = 20 words of one burst, as before. Later words are dropped and reported as described above. In simulation, with k = 48 at ``m_*``, 26 of 40 back-to-back writes were carried out.

Crossing timing exception
-------------------------

Two multi-bit values cross without a synchronizer. Both are held stable by the handshake.

- The request address (``qspi_sck`` to ``clk_core``) changes only in the edge that flips the request toggle. That happens only when the previous reply has been seen, and the master samples the address only while ``rd_pending``. ``rd_pending`` becomes true two core edges after the toggle changed, so the address has been stable for at least 2 Tc (25.6 ns) when it is sampled. It stays stable until the reply has crossed back.
- The reply code and data (``clk_core`` to ``qspi_sck``) change only in the edge that flips the reply toggle. That happens only while a request is pending. The slave samples them only when the synchronized reply toggle shows the reply, at least 2 Ts (40 ns) after the change. It samples nothing again before it issues the next request.

Both arguments need the routed data path to be no slower than the toggle path by more than the two periods. Over two seeds, the routed maximum of every ``clk_core`` to ``qspi_sck`` path is 3.60 ns, and of every ``qspi_sck`` to ``clk_core`` path 1.56 ns. nextpnr does not constrain paths between clocks, so these delays are read from the report, not enforced.

``host_qspi.sv`` carries simulation assertions (``ifndef SYNTHESIS``) for the argument:

- When the slave loads the reply, the reply must equal its values at the two preceding SCK edges.
- When the slave reads the reply code for the retry decision, the code must equal its value two SCK edges earlier.
- A request may be issued only when no request is outstanding.
- While ``rd_pending``, the request address must equal its values at the two preceding core edges.
- The master may reply only while ``rd_pending``.

The write FIFO memory is written on ``qspi_sck`` and read asynchronously on ``clk_core``. That is the usual ``async_fifo`` exception: an entry is read only after its Gray pointer has crossed.

QSPI pin timing budget
----------------------

Figures marked (assumed) are device, host and board figures that the data sheets and the board layout must confirm. The switch figures must be read from a routed design with the chip's pins. The out-of-context run has no pins and does not time paths that start at a port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SCK period Ts, duty cycle
     - 20 ns, 50 % (assumed)
   * - host CS_N low to first SCK rising edge (tCSS)
     - at least 10 ns (assumed)
   * - last SCK rising edge to CS_N high (tCSH)
     - at least 10 ns (assumed)
   * - CS_N high time between transactions
     - at least 20 ns (assumed)
   * - host data out after its SCK falling edge
     - 0 to 5 ns (assumed)
   * - host data in setup and hold at its SCK rising edge
     - 4 ns and 1 ns (assumed)
   * - board flight time of SCK and data, one way
     - 1 ns, matched within 0.5 ns (assumed)

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement on the routed switch at 50 MHz
   * - Host to switch setup
     - (IO pin to flop D) - (SCK pin to flop clock) <= Ts/2 - 5 - 0.5 - tSU = 4.5 ns - tSU
   * - Host to switch hold
     - (SCK pin to flop clock) - (IO pin to flop D) <= Ts/2 - 0.5 - tH = 9.5 ns - tH
   * - Switch to host setup (falling-edge launch, host samples at the next falling edge)
     - SCK pin to IO pin valid <= Ts - 4 - 2 x 1 = 14 ns
   * - Switch to host hold
     - SCK pin to IO pin change >= 1 - 2 x 1 = -1 ns, met by any delay
   * - CS_N release recovery
     - (CS_N pin to LSR of the shift flops) + tREC - (SCK pin to flop clock) <= tCSS = 10 ns
   * - Bus turnaround
     - the host stops driving after edge 8, the switch drives from the falling edge after edge 24 (15.5 Ts apart)

The switch-to-host setup check is the tight one. With the host sampling on the rising edge, the falling-edge launch would leave the switch half a period less the host's setup and the flights, 4 ns, which the routed path alone exceeds. The host therefore samples read data at the falling edge that ends the clock (``doc/interface.rst``, QSPI protocol), which gives a whole period and raises the limit to 14 ns.

``make pin-timing`` places and routes the slave alone on the chip's QSPI pins (``flow/pins/qspi_pins.sv``) and checks this path with ``scripts/pin_timing.py``. nextpnr 0.11.1 gives the flop's clock to output and the route to the pad. It models neither the clock insertion from the SCK pin through its input buffer, the DCCA and the global network (the global route reads 0 ns) nor the LVCMOS33 output buffer, so these enter as one figure of 9.0 ns (assumed) that the device data sheet must confirm. It reads no IO timing from the LPF either.

.. list-table::
   :header-rows: 1

   * - Read data path at 50 MHz, grade 8, seed 1
     - Routed
     - Assumed
     - Total
     - Limit
   * - SCK pin to ``qspi_io[0]`` to ``qspi_io[3]``
     - 3.05 to 3.27 ns
     - 9.0 ns
     - 12.27 ns
     - 14 ns

The routed part comes from the pin check, where the four output flops are placed next to their pads. In the whole chip their placement may differ, and the check has not been run on a routed chip.

We estimate the CS_N recovery path from the routed high-fanout resets of this unit: ``rst_sck`` reaches 56 flops in 1.76 ns and ``rst_host`` 108 flops in 1.76 ns. Adding the input buffer and the OR with ``arst`` should keep it under 5 ns, against the 10 ns assumed tCSS. This figure is not verified until the top level is placed with its pins.

Results
-------

Out-of-context timing on LFE5U-85F, CABGA554, grade 8, ``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --out-of-context --placer static``, with ``clk_core`` at 104 MHz, ``qspi_sck`` at 67 MHz and ``clk_tx`` at 167 MHz:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_core`` Fmax
     - ``qspi_sck`` Fmax
     - ``clk_tx`` Fmax
   * - 1
     - 156.2 MHz
     - 150.8 MHz
     - 712 MHz
   * - 2
     - 157.2 MHz
     - 144.7 MHz
     - 1412 MHz

The unit uses 1,276 LUT4s, 741 flip-flops and 14 distributed RAM slices (the write FIFO), and no block RAM. The ``qspi_sck`` limit is the write address and FIFO path. The falling-edge output registers are fed directly from the rising-edge shift register, so their half-period paths are not the limit.

The register tree behind the master was placed and routed alone on seeds 1 and 2 at 104.2 MHz (``make <build>/ooc/register_tree/done``). With the active flags of its three single-slave groups applied at the root (582ec82) it takes 1,116 logic cells and 1,027 flip-flops and reaches 273.52 and 291.72 MHz, against 1,183 cells, 1,024 flip-flops and 275.03 and 285.14 MHz at e0dde41.

The smoke testbench runs the unit with a QSPI host model at 50 MHz, a register bus slave with 3-cycle, 48-cycle, swept (1 to 24 cycles) and missing acknowledges, and MDIO PHY models. It passes all 49 checks in Icarus Verilog (four-state) and in Verilator. The cases are:

- the first transaction after power-up at 50 MHz, as a read of ``ID``, a status command, a single write and a burst write
- no unknown control output during and after ``arst``
- burst reads and writes of the global block and of a remote block
- late reads, retries and the single bus read behind them, a read after delivery, and reads behind six queued slow writes
- time-out with ``ERROR``, ``IRQ_STATUS`` and ``host_irq_n``, and a read behind an outstanding one (0x53)
- core, ``clk_tx`` and receive soft resets with their lengths, a write dropped during the core reset, reads swept across the end of the core reset (0x52 or valid data, never wrong data), and registers kept through the reset
- a write word cut by CS_N, FIFO overflow, interrupts from PPS_IN and a PHY, and MDIO writes and reads on both masters

Every check was seen to fail on a planted fault:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - reply toggle used without its synchronizer
     - reply stability assertion (latency sweep)
   * - reply data register loaded every cycle
     - wrong data on the first read after power-up
   * - request issued while one is outstanding
     - outstanding-request and address-stability assertions
   * - reads served before queued writes
     - read after six slow writes returns the old value
   * - retry never served from the earlier request
     - extra bus reads and reads that never complete
   * - shift logic reset released on SCK
     - every first transaction after power-up fails
   * - soft reset timer of 13 cycles
     - reset length checks
   * - time-out after 32 cycles
     - 48-cycle slave reads fail, ``m_req`` while a request is outstanding

Limits
------

- ``rtl/tsn_pkg.sv`` does not parse in Verilator or read_slang, because ``cls_t`` has a field named ``release``, which is a keyword. The unit therefore does not import the package, and ``host_pkg`` carries the three values it needs (block numbers 0x00 and 0x05, ``CT_DELAY`` reset 125).
- The ``rx_clk`` input is not used, because the receive resets leave the unit as ``clk_core`` levels.
- The 64-cycle time-out is counted at ``m_req`` and ``m_ack``, so the three register stages of the register tree count against it. A 48-cycle slave still leaves 13 cycles of margin.
- An acknowledge that comes after the master has given up can be taken as the acknowledge of the next request.
- The reply code and data enter the status and retry logic next to the synchronized reply toggle, which masks them while the reply is outstanding. The result is a mux synchronizer with a wider select function. We rely on synthesis keeping the masking in the LUT that drives each flop, and no structural constraint enforces that.
- A read cut short by CS_N after its request has been issued is still carried out.
- The status command's bit 1 misses master drops that are an exact multiple of 256 between two status commands. ``ERROR`` bit 1 still records them.
- The read data path to the pins is checked on the pin check (``make pin-timing``) with 9.0 ns of assumed clock insertion and output buffer delay, not on a routed chip. The input paths and the CS_N recovery are not checked.
- Only smoke tests were run. There is no committed unit testbench, no coverage measurement and no formal proof of the handshake.
