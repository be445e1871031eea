=====================================================================
Runs r6 to r12: port buffers, shift-mode hold, power grid over cells and SRAMs
=====================================================================

Full flow runs to the final layout with ``make final``, then ``make check-placed check-routed
check-capture check-shift ir-estimate``, SS corner for setup and FF for hold, 8 threads for ``r6``
and ``r7``, 6 for ``r8`` and 7 for ``r9`` to ``r12``. All run the RTL and constraints of commit
``30b8dd0`` (RTL as at ``f106a56``) and the flow of the commit that adds this record; they differ
only in the power-grid settings of ``flow/settings.tcl`` that the tables below give. ``r6`` had
M9 straps of 3.2 um, the others 2.8 um. ``r12``'s settings are the ones committed.

Port buffers
============

The sign-off's electrical check on an earlier layout found 53 ports that met logic with no
buffer between, the AHB inputs first. ``flow/port_buffers.tcl`` now gives every signal port that
reaches a cell a ``BUFx2`` of its own, fixed in the row nearest its pin (north pins in the second
row from the edge, between the rows of the trace output registers). An input's buffer drives all
its loads; an output's buffer drives the port alone, and other loads stay on the driver's net.
The net between port and buffer is marked don't-touch, so that no later repair takes the buffer
out or hangs more on that net. The test ports (``test_mode``, ``scan_en``, ``scan_in``) get
buffers too, although the functional constraints hold them constant; ``insert_buffer`` serves all
ports, since the layout tool's ``buffer_ports`` skips inputs under case analysis. The functional
ports are buffered after global placement and before the port registers are placed by pin; the
scan ports are wired only by the scan stage and take their buffers at its end. Clock ports are
left to their trees, and the eight AHB inputs that reach no cell (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``) get none.

In ``r6`` 644 functional and 33 scan ports were buffered. ``tests/flow/check_routed.tcl`` now
has the item ``electrical:port_buffers``: each signal port that reaches a cell meets exactly one
buffer. On the final layout of ``r5`` it fails with 445 ports (the AHB inputs, and the outputs
driven by inverters); on ``r6`` to ``r12`` it passes. The sign-off's own rule was not read in full: if it
takes an inverter at a port as a buffer, the inverter-driven outputs that the flow now also
buffers did not need it.

The port paths kept their timing: in ``r6`` the worst setup slack of ``clk`` after the tree is
+29.7 ps at SS (``r5``: +27.8 ps) and after the ECO +38.8 ps (``r5``: +59.5 ps).

Shift-mode hold
===============

``flow/cts.tcl`` and ``flow/eco.tcl`` now end with a hold pass under ``constraints/shift.sdc``,
after the capture pass and in the same way (after the tree, missing ends aimed 20 ps past the
margin; on the routed wires, two rounds to a 3 ps margin). ``tests/flow/check_shift.tcl`` (``make
check-shift``) times the shift mode on a layout: hold of the scan inputs and of every path at FF
and SS, setup at SS.

.. list-table::
   :header-rows: 1

   * - layout
     - scan inputs, hold at FF
     - scan inputs, hold at SS
     - every path, hold at FF
     - every path, hold at SS
   * - r0 final
     - -51.8 ps
     - -101.4 ps
     - -51.8 ps
     - -101.4 ps
   * - r5 final
     - +28.8 ps
     - +51.9 ps
     - +9.7 ps
     - +27.6 ps
   * - r6 final
     - +7.7 ps
     - +70.2 ps
     - +3.4 ps
     - +23.4 ps
   * - r12 final
     - +28.8 ps
     - +56.0 ps
     - +8.8 ps
     - +25.1 ps

The check fails on ``r0``, whose miss at ``scan_in[3]`` is the one that the sign-off reported
(-74 ps at SS there); ``r5`` already met shift hold in the flow's timing, since the capture pass
pads the same scan-input paths.

Power grid
==========

The drop map of ``r5`` (``ir_VDD.csv`` and ``ir_VSS.csv`` of ``make ir-estimate``, binned in 25 um
tiles) showed the drop spread over the whole centre band at 20 to 42 mV, with the tiles over the
busiest logic (x 125 to 175 um and 275 to 325 um, y 150 to 200 um) worst; within one tile it
varied by up to 10 mV, so the cell-level grid (18 nm rails to M5 straps every 5.4 um of each net,
and the M5 straps to the M8 via stacks) carried most of it. Grid variants were built on the final
database of ``r5`` (grid taken off and built again with other settings, bumps mapped again by
``flow/bumps.py``) and estimated with ``tests/flow/ir_estimate.tcl``:

.. list-table::
   :header-rows: 1

   * - grid (M5 width at pitch, M8 pitch, M9 pitch)
     - VDD worst
     - VSS worst
     - VDD at PHY
     - VSS at PHY
   * - r5: M5 0.312 at 5.4, M8 10 (5 over the south band), M9 10
     - 6.71%
     - 6.23%
     - 2.27%
     - 2.72%
   * - M8 every 5 um
     - 4.97%
     - 6.21%
     - 1.66%
     - 1.96%
   * - M9 every 8 um
     - 6.59%
     - 5.75%
     - 2.04%
     - 1.96%
   * - M5 every 2.7 um
     - 3.91%
     - 3.92%
     - 2.26%
     - 2.70%
   * - M5 0.312 at 2.7, M8 5, M9 8
     - 2.77%
     - 3.28%
     - 1.45%
     - 1.45%
   * - M5 0.312 at 2.16, M8 5, M9 8
     - 2.34%
     - 2.82%
     - 1.45%
     - 1.44%
   * - M5 0.408 at 2.7, M8 5, M9 8
     - 2.25%
     - 2.62%
     - 1.45%
     - 1.44%
   * - M5 0.408 at 2.16, M8 5, M9 8
     - 1.93%
     - 2.26%
     - 1.44%
     - 1.43%
   * - M5 0.312 at 1.728, M8 5, M9 8
     - 2.03%
     - 2.38%
     - 1.44%
     - 1.44%
   * - M5 0.312 at 2.16, M8 10 (5 south), M9 8
     - 3.25%
     - 2.99%
     - 2.01%
     - 1.95%
   * - M5 0.408 at 2.16, M8 10 (5 south), M9 8
     - 2.63%
     - 2.48%
     - 2.00%
     - 1.93%

M6 straps every 2.7 um, and M8 straps of 2.0 um, cut parts of the grid off and are not listed.
With M9 every 8 um each bump lands on two straps of its net (six feed points each; VSS had
three before). A first flow run with the best variant (M8 every 5 um) failed global routing:
horizontal congestion in the 5 um gap between the two rows of trace RAMs, since each M8 strap
blocks the M6 tracks under it with its via stacks. ``r6`` kept M8 every 10 um (5 um over the
south band) and took M5 straps of 0.408 um every 2.16 um and M9 straps every 8 um; it routed
with 0 violations in detailed routing, but the global router's congestion report grew from
3,170 to 9,192 tracks over capacity. Its final layout had 120 M9 spacing faults between the VDD
and VSS straps (3.2 um straps 0.8 um apart, where the kit asks 1 um between wide M9 shapes) and
5 M1 loops on clock leaf nets; ``r7`` takes M9 straps of 2.8 um.

Grid over the SRAMs and the cells
=================================

The sign-off's IR check on ``r8`` (``signoff run --only ir,power``, the r5 grid with port buffers)
read 6.75% on VDD and 6.80% on VSS, close to the project's own estimate (6.93% and 6.16%), so the
estimate serves to compare grids. Its worst VDD point was the 64x64 register file
``u_rx_a.u_fifo.u_ram.u_ram3`` (42.5 mV), the next five also FIFO register files: each draws 3 mW
(the specification's figure) through M4 supply bars 8.4 um long, which M5 straps every 5.4 um
crossed only once or twice. Its worst VSS point was a clock buffer south of the FIFO row, where VSS
had three feed points a bump under M9 straps every 10 um (six with M9 every 8 um). The sign-off's
power figure for the layout was 437.8 mW with the PHY and SRAM powers of the specification.

``flow/pdn.tcl`` now gives the SRAM macro grid its own M5 straps (``sram_m5_strap_width`` and
``sram_m5_strap_pitch``: 0.408 um every 2.16 um). Over the cells, the M5 pitch sets how far a rail
of 18 nm carries its current before a strap takes it, and a closer pitch blocks more M5 tracks and
more M2 to M4 tracks with its via stacks.

.. list-table::
   :header-rows: 1

   * - run
     - M5 over cells (width at pitch, um)
     - M5 over SRAMs
     - setup at SS, clk
     - hold at FF
     - wiring faults
     - global-route congestion (sum)
     - VDD / VSS worst
     - VDD / VSS at the PHY
   * - r8
     - 0.312 at 5.4
     - 0.312 at 5.4
     - +59.1 ps
     - +9.3 ps
     - 0
     - 3,117
     - 6.93% / 6.16%
     - 2.27% / 2.72%
   * - r9
     - 0.312 at 5.4
     - 0.408 at 2.16
     - +44.8 ps
     - +8.2 ps
     - 0
     - 5,242
     - 7.21% / 5.32%
     - 2.24% / 2.16%
   * - r10
     - 0.312 at 2.7
     - 0.408 at 2.16
     - +52.4 ps
     - +6.5 ps
     - 0
     - 7,938
     - 3.75% / 3.58%
     - 2.24% / 2.16%
   * - r11
     - 0.408 at 2.7
     - 0.408 at 2.16
     - +5.7 ps
     - +5.3 ps
     - 1
     - 6,548
     - 2.82% / 2.62%
     - 2.24% / 2.16%
   * - r7
     - 0.408 at 2.16
     - 0.408 at 2.16
     - +14.9 ps
     - +3.8 ps
     - 5 (M1 loops on clock leaf nets)
     - 9,781
     - 2.70% / 2.37%
     - 2.23% / 2.15%
   * - r12
     - 0.312 at 2.16
     - 0.408 at 2.16
     - +45.2 ps
     - +8.8 ps
     - 0
     - 12,782
     - 2.98% / 2.87%
     - 2.23% / 2.16%

The register-file points fell out of the worst list once the SRAM grid was dense (``r9``); its
worst VDD point then moved to the cells at the inner edge of the east trace bank (x 421.8 um),
where row ends lie farther than one strap pitch of 5.4 um from a VDD strap. With the cell pitch at
2.16 um (``r12``) the worst drop lies in the centre band (x 100 to 325 um, y 150 to 225 um) at 10
to 18 mV over whole 25 um tiles, which points at the M8 and M9 mesh between the bumps rather than
at the rails. ``r12`` is kept: it routes with no fault and keeps the most setup slack of the grids
at 2.16 um; ``r11`` and ``r7`` gain 0.2 to 0.5 points of drop for 30 to 40 ps of setup slack and
wiring faults. All global-route congestion listed here was resolved by the detailed router with 0
violations.

``make check-bumps`` now compares ``signoff/d2dcap.bumps.toml`` with the map that
``flow/bumps.py`` writes for the floorplan, and ``make bump-map`` copies it; the check failed on the
map of the r5 grid against ``r12``'s floorplan, as it must, and passed after ``make bump-map``.

What remains
============

The drop is still over the 2% limit on both rails and at the PHY's supply pins. The earlier grid
study above (on ``r5``'s database) read 1.93% and 2.26% with M8 every 5 um, but that grid overflowed
global routing in the gap between the two rows of trace RAMs; M8 every 5 um over the centre band
alone, where the drop now lies, is the next grid to try. The PHY pins (2.23% and 2.16%) did not
move with any grid change below M8: their current comes from the bump row north of the keep-out
along the M9 straps over the PHY.
