Interface
=========

This note gives what the board and the host see: the pins, the QSPI protocol, and the registers. The package pins and banks of every signal are in ``doc/pinout.rst``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Bank
     - I/O standard
     - Clock
     - Use
   * - ``clk_ref``
     - in
     - 1
     - LVCMOS33
     - itself
     - 25 MHz reference, PLL input pin
   * - ``reset_n``
     - in
     - 1
     - LVCMOS33
     - async
     - global reset, low active
   * - ``rgmii_rxc[7:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - itself
     - PHY receive clock, on a PCLK pin, delay added by the PHY
   * - ``rgmii_rx_ctl[7:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - ``rgmii_rxc[i]``
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd[31:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - ``rgmii_rxc[i]``
     - port i on bits 4i+3:4i, bits 3:0 of a byte on the rising edge
   * - ``rgmii_txc[7:0]``
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - ``clk_tx90``
     - forwarded transmit clock, 90 degrees after the data
   * - ``rgmii_tx_ctl[7:0]``
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - ``clk_tx``
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``rgmii_txd[31:0]``
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - ``clk_tx``
     - port i on bits 4i+3:4i
   * - ``phy_reset_n[7:0]``
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - ``clk_core``
     - PHY reset, low active
   * - ``phy_int_n[7:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - async
     - PHY interrupt, low active
   * - ``mdc[1:0]``
     - out
     - 6, 3
     - LVCMOS25
     - ``clk_core``
     - MDIO clock, left PHYs (ports 0 to 3) on 0, right PHYs on 1
   * - ``mdio[1:0]``
     - inout
     - 6, 3
     - LVCMOS25
     - ``mdc``
     - MDIO data
   * - ``qspi_sck``
     - in
     - 1
     - LVCMOS33
     - itself
     - QSPI clock, up to 50 MHz, on a PCLK pin
   * - ``qspi_cs_n``
     - in
     - 1
     - LVCMOS33
     - async
     - QSPI select
   * - ``qspi_io[3:0]``
     - inout
     - 1
     - LVCMOS33
     - ``qspi_sck``
     - QSPI data
   * - ``host_irq_n``
     - out
     - 1
     - LVCMOS33
     - ``clk_core``
     - host interrupt, low active
   * - ``pps_out``
     - out
     - 1
     - LVCMOS33
     - ``clk_tx``
     - pulse per second
   * - ``pps_in``
     - in
     - 1
     - LVCMOS33
     - async
     - pulse per second input, timestamped

Ports 0 and 1 are in bank 7, 2 and 3 in bank 6, 4 and 5 in bank 2, and 6 and 7 in bank 3.

QSPI protocol
-------------

The switch is a QSPI slave in mode 0: it samples on the rising edge of ``qspi_sck`` and drives on the falling edge. The host samples read data (status byte and data word) at the falling edge that ends each clock, half a cycle after the mode 0 sampling edge, at every SCK rate up to 50 MHz. Each nibble then has one whole SCK period from the falling edge that launched it, and the switch holds it until after the next falling edge. A host that samples read data on the rising edge is not supported at 50 MHz (``doc/units/host_if.rst``, QSPI pin timing budget). Every phase uses all four data lines, most significant nibble first. A transaction starts when ``qspi_cs_n`` falls and ends when it rises. Addresses are 24-bit word addresses and data words are 32 bits.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Sequence after the command byte
   * - Write
     - 0x02
     - address (6 clocks), then any number of data words (8 clocks each) to consecutive addresses
   * - Read
     - 0x0B
     - address (6 clocks), then for each word: 16 turnaround clocks, a status byte (2 clocks) and the data word (8 clocks), to consecutive addresses
   * - Status
     - 0x05
     - 2 turnaround clocks, then the status byte (2 clocks)

The host stops driving the data lines after the last address clock of a read. The switch drives them from the falling edge after the 16th turnaround clock until ``qspi_cs_n`` rises.

A read status byte of 0xA5 means that the data word that follows is valid. Any other value means that it is not, and the host must read the same address again:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0xA5
     - data valid
   * - 0x50
     - the reply was not back by the end of the turnaround
   * - 0x51
     - register bus time-out
   * - 0x52
     - core in reset
   * - 0x53
     - an earlier read is still outstanding

A read of the address of the last read request is answered from that request when its data was never delivered with 0xA5, no write came in between, and it is still pending or has completed with valid data. A retry therefore never repeats a read on the register bus. At 50 MHz one retry is needed by the time block, which takes up to 48 core cycles to answer, and by a fabric counter in most reads, because it waits up to 28 cycles for its flush. Every other register is valid on the first attempt (``doc/units/host_if.rst``, Read turnaround budget), unless earlier writes to the time block, the cycle tables or the 802.1CB block are still being carried out, because the master carries out those writes before the read.

The status command's byte:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - core ready (not in reset)
   * - 1
     - a write was dropped since the last status command (core in reset or write FIFO full)
   * - 7:2
     - 0

A write word that is cut short by ``qspi_cs_n`` is discarded. A write word that completes 6 or more core cycles before the end of a core reset is dropped, and one that completes later may be dropped or carried out. Every write word completed after the reset has ended is carried out. Writes are carried out in order, and a read is carried out after every write of an earlier transaction.

Register map
------------

Registers are 32 bits wide. Unlisted addresses read as 0 and ignore writes, and so do the bits outside a register's fields. Counters are 32-bit, read-only and wrap, and are cleared by the reset of their domain only. Reading a counter while it is being incremented returns the value before or after the increment, never a mix.

Address bits 23:16 select the block. In per-port blocks, bits 15:12 are the port. In the port block, bits 11:8 are the unit and bits 7:0 the register. In the stream table and cycle table blocks, bits 11:0 are the offset and there is no unit field.

Global block (0x00)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000000
     - ``ID``
     - RO
     - 0x4D54534E
     -
   * - 0x000001
     - ``VERSION``
     - RO
     - 0x00010000
     -
   * - 0x000002
     - ``SCRATCH``
     - RW
     - 0
     -
   * - 0x000003
     - ``CONTROL``
     - W
     - 0
     - bit 0 core soft reset, bit 1 ``clk_tx`` soft reset, bits 15:8 receive soft reset of ports 7 to 0. Each bit starts one reset of at least 16 cycles of its domain, and reads as 0
   * - 0x000004
     - ``STATUS``
     - RO
     -
     - bit 0 core out of reset, bit 1 ``clk_tx`` out of reset, bit 3 holdover, bits 15:8 receive clock present on ports 7 to 0
   * - 0x000005
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 register bus time-out, bit 1 QSPI write dropped, bit 2 swap refused, bit 3 shadow write dropped, bit 4 uncorrectable SECDED error
   * - 0x000006
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 error, bit 1 PPS_IN captured, bit 2 swap done, bit 3 holdover, bit 4 host frame waiting, bit 5 egress timestamp waiting, bit 6 host frame dropped, refused or timestamp lost, bits 15:8 PHY interrupt of ports 7 to 0. Bits 4, 5 and 15:8 are set again after a clear while their cause lasts
   * - 0x000007
     - ``IRQ_MASK``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``, 1 enables
   * - 0x000008
     - ``CT_DELAY``
     - RW
     - 125
     - bits 15:0, cut-through delay in ticks
   * - 0x000009
     - ``PHY_RESET``
     - RW
     - 0
     - bits 7:0, 1 holds that PHY in reset and resets that port's receive side
   * - 0x00000A
     - ``PHY_INT``
     - RO
     -
     - bits 7:0, PHY interrupt asserted

The register bus times out after 64 core cycles. A read that timed out returns a status byte other than 0xA5, and a write that timed out is lost. Both set ``ERROR`` bit 0.

Port block (0x01)
~~~~~~~~~~~~~~~~~

Address ``0x01_p_u_rr``: port p, unit u, register rr. Ports 0 to 7 have units 0 to 4. Port 8 is the host lane (egress 8 of the fabric) and has only unit 4, its fabric counters at 0x018400 to 0x018402. Every other address with a port of 8 to 15 reads as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - u=0, 0x00
     - ``PORT_CTRL``
     - RW
     - 0x3
     - bit 0 receive enable, bit 1 trap gPTP frames to the host
   * - u=0, 0x01
     - ``DEFAULT_MASK``
     - RW
     - 0
     - bits 8:0, egress mask for frames that miss the stream table (bit 8 is the host)
   * - u=0, 0x02
     - ``DEFAULT_VID``
     - RW
     - 1
     - bits 11:0, VID of untagged and priority-tagged frames
   * - u=0, 0x10 to 0x1F
     - classifier counters
     - RO
     -
     - 0x10 frames classified, 0x11 stream hits, 0x12 trapped, 0x17 + r drops with reason r: 1 ``DROP_WINDOW``, 2 ``DROP_RATE``, 3 ``DROP_LENGTH``, 4 ``DROP_NO_ROUTE``, 5 ``DROP_NO_TS``, 6 ``DROP_DISABLED``, 7 ``DROP_RX``, 8 ``DROP_NO_SCHED``
   * - u=1, 0x00 to 0x0F
     - receive counters
     - RO
     -
     - 0x00 frames, 0x01 FCS errors, 0x02 runts, 0x03 oversize, 0x04 RX_ER, 0x05 truncated, 0x06 receive FIFO overflow, 0x07 clock losses
   * - u=2, 0x00
     - ``SCHED_RESERVE``
     - RW
     - 52
     - bits 9:0, cells that only scheduled frames may take. Written values above 1023 read back as 1023
   * - u=2, 0x01
     - ``QUEUE_CAP``
     - RW
     - 96
     - bits 9:0, cells per store-and-forward queue. Written values above 1023 read back as 1023. Values above 120 act as 120, because a queue holds at most 127 frames
   * - u=2, 0x02
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 1:0 mode (1 one bit, 2 two bits), bits 15:4 n. The n-th buffer word written after this write gets the error (bit 5, or bits 5 and 6, of its data), counting from 1. The mode clears when it has been applied
   * - u=2, 0x03
     - ``FREE_CELLS``
     - RO
     - 384
     -
   * - u=2, 0x10 to 0x1F
     - buffer counters
     - RO
     -
     - 0x10 frames queued, 0x11 dropped at the queue cap, 0x12 dropped for the reserve, 0x13 dropped (classifier), 0x14 single-bit errors corrected, 0x15 uncorrectable errors, 0x16 frames ended with err
   * - u=3, 0x00 to 0x0F
     - transmit counters
     - RO
     -
     - 0x00 frames sent, 0x01 frames stomped, 0x02 scheduled dropped with gate closed, 0x03 scheduled dropped late, 0x04 cut at the deadline, 0x05 cut at a gate close
   * - u=4, 0x00 to 0x0F
     - fabric counters (egress p, p 0 to 8)
     - RO
     -
     - 0x00 scheduled frames started on egress p, 0x01 store-and-forward frames started on egress p, 0x02 heads refused by the guard band of egress p (always 0 for port 8, which has no guard band). On port 8 the starts are the frames sent to the host lane

Stream table block (0x02)
~~~~~~~~~~~~~~~~~~~~~~~~~

Address ``0x02_p_0_0`` plus ``entry * 8 + field``, entry 0 to 63.

A frame is looked up under the PCP and VID of its 802.1Q tag. An untagged frame is looked up under PCP 0 and its port's ``DEFAULT_VID``, and a priority-tagged frame (VID 0) under the PCP of its tag and ``DEFAULT_VID``. An entry keyed with VID 0 is therefore hit only while ``DEFAULT_VID`` is 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Name
     - Fields
   * - 0
     - ``KEY``
     - bit 31 valid, bits 14:12 PCP, bits 11:0 VID
   * - 1
     - ``ACTION``
     - bits 8:0 egress mask, bits 13:12 class, bits 17:16 802.1CB role (0 none, 1 replicate, 2 eliminate, 3 as 0), bit 20 trap to the host
   * - 2
     - ``WIN_OPEN``
     - arrival window open, ns after the cycle start, shadow bank
   * - 3
     - ``WIN_CLOSE``
     - arrival window close, ns after the cycle start, shadow bank
   * - 4
     - ``BAG``
     - bits 23:0, bandwidth allocation gap in ticks
   * - 5
     - ``MAX_LEN``
     - bits 10:0, maximum frame length with FCS, checked for classes 1 to 3 only

The windows are double-buffered with the cycle tables, and reads and writes reach the shadow bank. Writes to the other fields take effect for frames whose lookup starts after the write. A frame whose lookup runs during a write sees each field either before or after the write, and the order is free.

Cycle table block (0x03)
~~~~~~~~~~~~~~~~~~~~~~~~

Address ``0x03_p_0_0`` plus ``entry * 2 + half``: half 0 is the interval (bits 27:0, ns), half 1 the gate states (bits 7:0). Reads and writes reach the shadow bank. While a swap is pending, writes are dropped and set ``ERROR`` bit 3.

Time block (0x04)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x040000
     - ``TIME_CAPTURE``
     - W
     - write 1 to latch the PTP time and tick count into the four registers below
   * - 0x040001, 0x040002
     - ``TIME_NS_LO``, ``TIME_NS_HI``
     - RO
     - latched PTP nanoseconds
   * - 0x040003
     - ``TIME_FRAC``
     - RO
     - latched fraction
   * - 0x040004
     - ``TIME_TICKS``
     - RO
     - latched free-running tick count
   * - 0x040005
     - ``INCR_NS``
     - RW
     - bits 7:0, reset 8
   * - 0x040006
     - ``INCR_FRAC``
     - RW
     - fraction of a ns added each tick, reset 0
   * - 0x040007, 0x040008
     - ``STEP_LO``, ``STEP_HI``
     - RW
     - signed step in ns
   * - 0x040009
     - ``STEP_GO``
     - W
     - write 1 to apply the step once
   * - 0x04000A, 0x04000B
     - ``SET_LO``, ``SET_HI``
     - RW
     - absolute time in ns
   * - 0x04000C
     - ``SET_GO``
     - W
     - write 1 to load the absolute time (fraction cleared)
   * - 0x040010
     - ``SCHED_CTRL``
     - RW
     - bit 0 schedule enable. Setting it starts the schedule at ``BASE`` with the shadow bank, which then is in force
   * - 0x040011, 0x040012
     - ``BASE_LO``, ``BASE_HI``
     - RW
     - base time in ns
   * - 0x040013
     - ``CYCLE_TIME``
     - RW
     - cycle time in ns of the shadow bank
   * - 0x040014
     - ``CYCLE_TIME_ACTIVE``
     - RO
     - cycle time in force
   * - 0x040015, 0x040016
     - ``SWAP_LO``, ``SWAP_HI``
     - RW
     - swap time in ns
   * - 0x040017
     - ``SWAP_CTRL``
     - RW
     - write bit 0 to request a swap. Read: bit 0 pending, bit 1 done since the last request, bit 2 refused, bit 8 bank in force
   * - 0x040018
     - ``CYCLE_COUNT``
     - RO
     - number of the cycle in force, 0 for the cycle that starts at ``BASE``, counted on across a swap and moved with the time by a step or SET
   * - 0x040019
     - ``HOLDOVER``
     - RW
     - bits 15:0, holdover interval in units of 65,536 ticks, reset 1,907 (about 1 s)
   * - 0x04001A, 0x04001B
     - ``PPS_IN_LO``, ``PPS_IN_HI``
     - RO
     - PTP nanoseconds of the last PPS_IN rising edge, 0 after a ``clk_tx`` reset until the next one

A PPS_IN level that is high through a ``clk_tx`` reset or RESET_N is not an edge, so it sets neither ``PPS_IN_LO/HI`` nor ``IRQ_STATUS`` bit 1, and the next rising edge is captured as usual.

``TIME_CAPTURE``, ``PPS_IN`` and the timestamp records read the official time, which follows every change of the PTP clock 16 ticks after the change lands. ``STEP_GO`` and ``SET_GO`` are acknowledged only once the official time shows them. A write to ``INCR_NS`` or ``INCR_FRAC`` is acknowledged when it lands, so a capture requested right after its acknowledge can include up to 16 ticks at the old rate.

MDIO block (0x05)
~~~~~~~~~~~~~~~~~

``0x050000`` serves the left PHYs and ``0x050010`` the right ones. Writing starts a management frame: bits 31:30 are the operation (01 write, 10 read), bits 29:25 the PHY address, bits 24:20 the register, and bits 15:0 the write data. Reading gives bit 31 busy and bits 15:0 the last read data. A write while busy is dropped.

802.1CB block (0x06)
~~~~~~~~~~~~~~~~~~~~

Offsets 0x0000 to 0x0FFF belong to the elimination unit and 0x1000 to 0x1FFF to the replication unit. An access to a recovery entry or a sequence counter goes through the unit's pipeline behind the frames' own operations, so it answers within 16 core cycles. A core reset returns the registers of the block to their reset values and resets every recovery entry, but keeps the sequence counters.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x060000
     - ``CB_HISTORY``
     - RW
     - 16
     - bits 4:0, history length. 0 acts as 1 and values above 16 act as 16, and the register reads back what was written
   * - 0x060001
     - ``CB_RESET_INTERVAL``
     - RW
     - 26
     - bits 15:0, reset sweep interval in units of 1,024 core cycles (13.1 us). A stream with no passed copy for 3 to 4 intervals is reset. 0 stops the sweep
   * - 0x060010 to 0x060017
     - elimination counters
     - RO
     -
     - 0x10 copies passed at the lookup, 0x11 duplicates discarded, 0x12 rogues discarded, 0x13 copies held, 0x14 held copies forwarded, 0x15 held copies discarded, 0x16 numbers withdrawn, 0x17 streams reset by the sweep
   * - 0x060100 + 2s
     - ``CB_ENTRY``
     - RW
     -
     - recovery entry of stream s (0 to 63). Read: bit 31 ``take_any``, bits 17:16 age in sweep intervals, bits 15:0 ``recov``, and the history is captured for ``CB_ENTRY_HIST``. Write with bit 31 set: the stream is reset. Other writes are ignored
   * - 0x060101 + 2s
     - ``CB_ENTRY_HIST``
     - RO
     -
     - bits 15:0, the history captured by the last read of any ``CB_ENTRY``, bit i for ``recov - i``
   * - 0x061000 + 64p + s
     - ``CB_SEQ``
     - RW
     -
     - bits 15:0, the next sequence number of stream s of ingress port p (p 0 to 7). Kept over a core reset, 0 after configuration
   * - 0x061200
     - ``CB_NUMBERED``
     - RO
     -
     - frames numbered by the replication unit

Host frame block (0x07)
~~~~~~~~~~~~~~~~~~~~~~~

The host's receive and transmit buffers and the egress timestamps of its frames (specification, Host frame path). Every read is free of side effects. Registers without a reset value read the state of the path, and every field not listed reads as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x070000
     - ``HF_RX_STATUS``
     - RO
     - bit 0 a frame is waiting, bits 15:8 frames waiting, bits 25:16 free words of 64 bits (512 after reset)
   * - 0x070001
     - ``HF_RX_INFO``
     - RO
     - head frame: bits 10:0 length in bytes without FCS, bits 15:12 ingress port. 0 when no frame waits
   * - 0x070002
     - ``HF_RX_TS``
     - RO
     - head frame: ingress PTP time, bits 31:0 of the nanoseconds
   * - 0x070003
     - ``HF_RX_POP``
     - W
     - any write releases the head frame. Ignored when no frame waits
   * - 0x070008
     - ``HF_TX_STATUS``
     - RO
     - bit 0 a frame is queued or in flight, bits 7:4 frames queued (0 to 8), bits 15:8 sequence number of the next accepted send, bits 25:16 free words of 64 bits
   * - 0x070009
     - ``HF_TX_SEND``
     - W
     - bits 10:0 length in bytes without FCS (14 to 1,518), bits 14:12 egress port, bits 17:16 class (0 to 2). Sends the words written to ``HF_TX_DATA`` since the last send
   * - 0x07000A
     - ``HF_TS_STATUS``
     - RO
     - bit 0 a record is waiting, bits 12:8 records waiting (0 to 16)
   * - 0x07000B
     - ``HF_TS_INFO``
     - RO
     - head record: bits 7:0 sequence number, bits 11:8 egress port, bit 16 lost (no timestamp)
   * - 0x07000C
     - ``HF_TS_NS``
     - RO
     - head record: PTP time of the SFD at the transmit pins, bits 31:0 of the nanoseconds
   * - 0x07000D
     - ``HF_TS_POP``
     - W
     - any write releases the head record
   * - 0x070010 to 0x070017
     - counters
     - RO
     - 0x10 frames received, 0x11 frames dropped with the receive buffer full, 0x12 frames dropped that ended with ``err``, 0x13 host frames sent to the fabric, 0x14 sends refused, 0x15 records lost after the wait, 0x16 records dropped with the timestamp FIFO full, 0x17 ``HF_TX_DATA`` words dropped with the transmit buffer full
   * - 0x070200 to 0x0703FF
     - ``HF_TX_DATA``
     - W
     - the next 32 bits of the frame being written, first byte in bits 7:0. Every address of the window takes the next word
   * - 0x070400 to 0x0705FF
     - ``HF_RX_DATA``
     - RO
     - word i at 0x070400 + i holds bytes 4i to 4i + 3 of the head frame, first byte in bits 7:0. Bytes past the frame's end read as any value

A send is refused and its words discarded when the length is out of range, when the words written since the last send are not the length in whole words rounded up, when one of them was dropped, when eight sends already wait, or when the class is 3. An accepted send gets the next sequence number, modulo 256, counted from 0 after a core reset. Each accepted send gives exactly one record, with a timestamp or marked lost.

The ingress timestamp of a received frame and the egress timestamp of a sent one are the low 32 bits of the time base's PTP nanoseconds, the time that ``TIME_CAPTURE`` latches. Let P be the tick in which the SFD is at the pins and T(P) the PTP nanoseconds of that tick. The egress timestamp is T(P). The ingress timestamp is T(P) or T(P + 1), and on the device up to T(P + 2). ``doc/units/host_frames.rst`` (Accuracy at the pins) defines P and derives the figures.

802.1CB schedule constraints
----------------------------

The host's schedule must keep the two copies of a redundant stream inside the limits below. The skew s is the time from the SFD of a frame's earlier copy to the SFD of its later copy at the receive pins of ports 0 and 4, n is the longest frame of the stream on the redundant ports in bytes (FCS and R-tag included), and P is the shortest interval between two frames of the stream on one port.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Limit
     - At the defaults
     - If broken
   * - Entry number
     - the same stream-table entry on ports 0 and 4, role 2 on both
     -
     - the copies update different entries and both pass
   * - Skew inside the history
     - ``s <= (CB_HISTORY - 1) * P``
     - 15 P
     - a later copy falls behind the history and is discarded as a rogue, so a frame whose first copy ended bad is lost
   * - Skew inside the reset time
     - ``s + n`` ticks below ``3 * CB_RESET_INTERVAL * 1024`` core cycles
     - ``s`` below 1.010 ms for 1,528-byte frames
     - the entry is reset between the copies and both pass
   * - Skew for a copy that ends bad at its last byte
     - ``s >= n + max(20, 96 - CT_DELAY)`` ticks
     - ``n + 20``, 1,548 ticks (12.4 us) for 1,528-byte frames
     - the frame is lost when its first copy ends bad after its R-tag and is not cut early (specification, 802.1CB)

The first three limits must always hold. The last is needed only where a stream must survive a first copy that ends bad at full length. Without it the stream still survives the loss of a copy before its R-tag, and an earlier copy cut after k bytes when ``s >= k + 24`` and the cut is known at least 96 ticks before the later copy's release.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to a cycle table or window
     - only the shadow bank can be written, so a table in use never changes. During a pending swap the write is dropped
   * - Swap requested while one is pending
     - refused, ``ERROR`` bit 2 set, the pending swap stands
   * - Several counter updates in one cycle
     - each counter has its own adder and takes every event of that cycle
   * - Counter read during an update
     - value before or after the update
   * - Host write to a stream field during a lookup
     - the frame sees the old or the new value of each field, and the order is free
   * - Both redundant ports on one recovery state
     - port 0 is served first and port 4 sees its result (802.1CB)
   * - Host access to a recovery entry or sequence counter while frames use it
     - the access is one operation of the unit's pipeline, ordered after every frame operation offered in the same cycle. A read returns the entry or counter between two operations, never a mix, and a write takes effect for every later operation
   * - QSPI read during a core reset
     - status byte other than 0xA5
   * - ``HF_RX_POP`` while a frame arrives
     - the pop releases the head frame. A frame still arriving becomes the head only after its end, so a pop never releases it
   * - ``HF_TX_SEND`` while the previous host frame is in flight
     - the send is queued behind it. Frames leave in the order of their sends, one at a time
   * - A host frame and an ingress port's frame for the same egress port and class
     - the arbiter's round robin among sources 0 to 8 decides, as between two ingress ports
   * - A scheduled frame and a host frame for the same egress port
     - the scheduled frame goes first. The host frame starts only when it passes the guard band
