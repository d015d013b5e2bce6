# QSPI read data at the pins, engine site on both clocks, reset buffers from load counts

Three settings were weaker than the figures they stood for. The QSPI read data path was neither constrained nor timed, `engine_site` out of context timed `clk_tx` alone although its cycle-table request and read word run on `clk_core`, and two global buffers sat on reset nets chosen from a netlist that no longer exists.

## QSPI read data

nextpnr 0.11.1 ignores every LPF command but `FREQUENCY`, `LOCATE`, `IOBUF`, `BLOCK` and `SYSCONFIG`, so no run timed a path that starts at `qspi_sck` and ends at a pad. With the host sampling on the rising edge (mode 0 as written before), the switch had 4 ns from the SCK pin to valid data at the IO pin. We placed and routed `host_qspi` alone on the chip's QSPI pins (`flow/pins/qspi_pins.sv`, `make pin-timing`, seed 1, grade 8) and read the detailed net timings:

```
pad                net                   routed   assumed     total
g_qspi[0].u_pad    qspi_io_o[0]            3.24      9.00     12.24
g_qspi[1].u_pad    qspi_io_o[1]            3.05      9.00     12.05
g_qspi[2].u_pad    qspi_io_o[2]            3.27      9.00     12.27
g_qspi[3].u_pad    qspi_io_o[3]            3.05      9.00     12.05
pin_timing: worst 12.27 ns against 14.00 ns, met
```

The routed part (0.40 ns clock to output and 2.59 to 2.88 ns of route) already misses 4 ns. The host now samples read data at the falling edge that ends the clock, which gives a whole period less setup and flights, 14 ns. nextpnr gives the global network a route delay of 0 ns (read with `getNetinfoRouteDelay` after routing) and has no figure for the output buffer, so these enter as 9.0 ns (assumed). Against the old 4 ns rule the same report fails the check.

Placing the four output flops in the IO logic (`syn_useioff`) was tried once and packs (`IOLOGIC component ... connected to PIO Bel X76/Y0/PIOA`), but the detailed report then lists no net into the pads and no delay for the path, so the flops stay in the fabric where the routed part is measured. Not checked: the input setup and hold at the switch, the CS_N recovery, and the path in the routed chip, where the flops may be placed farther from their pads.

## engine_site on clk_core

`flow/ooc/engine_site.lpf` now names `clk_core` at 104.2 MHz beside `clk_tx`. With the old file `scripts/timing_report.py` fails on the same run:

```
   clk_tx                     166.70     190.77  met
   clk_core                        -     200.64  UNCONSTRAINED
timing: FAIL (engine_site missed)
```

| `engine_site` at 1712876 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk_tx`, target 166.7 MHz | 190.77 | 179.76 | 189.43 | 181.79 |
| `clk_core`, target 104.2 MHz | 200.64 | 202.63 | 202.35 | 200.76 |

## Reset buffers

Set/reset loads of the largest nets in the synthesized chip at 1712876 (names as the netlist gives them):

```
23724  rst_core (global buffer u_rst_core_global)
 3378  rst_tx (global buffer u_rst_tx_global)
  837  u_core.u_time.rst_core_hard
  548  u_core.u_host.rst_host
  279  u_core.u_time.xrst_tx
```

The two `net:` rows put DCCAs on `xrst_tx` and `rst_host` when synthesis merged the reset synchronizers into nets of more than 1,500 loads. Since the synchronizers are kept apart these nets have 279 and 548 loads, and no net driven from logic reaches 1,500. The rows are gone, and `scripts/clock_globals.py` now fails on a row whose net is below the bound and on a logic-driven net at or above it without a row. The pack check passes with 14 buffers. The chip has not been placed with this plan.
