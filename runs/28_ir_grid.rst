=======================================================================
Runs g1 to g5: a power grid for the 2% static drop, and the clock skew
=======================================================================

The locked limits changed first (commit ``951e423``): the sign-off now adds ``power.macro_mw`` of
2.2 mW to each trace RAM and 45 mW to the PHY, and nothing to the register files and history RAMs,
which it analyses at their Liberty power in the workload.

Analysed powers under the new limits
====================================

Sign-off run ``--only power,ir`` on the routed layout of ``r14`` (folder ``so-r14-ir``), read from
its ``power/instances.tsv`` and the added ``macro_mw``:

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty power in the workload
     - added (macro_mw)
     - analysed
     - specification
   * - fakeram_256x128 (trace RAM)
     - 3.77 to 3.79 mW
     - 2.2 mW
     - 5.97 to 5.99 mW
     - 6 mW (0.5% under at most)
   * - fakeregfile_64x64 (FIFO register file)
     - 6.45 to 6.47 mW
     - none
     - 6.45 to 6.47 mW
     - 3 mW (116% over)
   * - fakeram7_256x32 (history RAM)
     - 3.76 mW
     - none
     - 3.76 mW
     - 2 mW (88% over)
   * - d2d_rxphy (PHY tap)
     - 0.08 mW (its pins' switching)
     - 45 mW
     - 45.08 mW
     - 45 mW (0.2% over)

The trace RAMs and the PHY are within 5% of the specification. The register files and the history
RAMs are analysed above it, as the limits state.

Where the drop accrued on r14
=============================

The sign-off's figures on ``r14`` under the new limits: VDD 3.69% (23.2 mV at
``u_rx_a.u_fifo.u_ram.u_ram3``), VSS 3.38% (21.3 mV at a clock buffer beside the FIFO row). The
project's own analysis (``make ir-layers`` with ``IR_POWER_TSV`` set to the sign-off's
``power/instances.tsv`` and ``IR_MACRO_ADD`` to the limits' additions; the kit's sheet and cut
resistances) reads 3.35% and 3.31% on the same layout: 2.1 mV under the sign-off on VDD and 0.5 mV
on VSS. The sign-off's analysis runs in the installed ``openroad``, whose grid model of the same
layout has 1,994,387 resistors on VDD; the flow's ``laypnr`` builds 2,179,357. The powers and the
feed points are the same (a run with the bump points drawn as pins, as the sign-off does, gives the
same figures to 0.01 mV), so the remaining difference is the two tools' grid models; it is kept as a
margin below.

``tests/flow/ir_path.py`` solves the grid netlist of each rail again (largest difference to the
analysis's pin voltages 0.02 mV) and follows the drop from a pin back to its bump, booking each step
to a layer or a via level. On ``r14``:

.. list-table:: Drop by layer on the path from the bump, mV
   :header-rows: 1

   * - pin
     - M9
     - V8
     - M8
     - V7+V6+V5 (M5 to M8 stack)
     - M5, M6
     - V4, M4 (SRAM pins)
     - below M4
     - total
   * - VDD, register file u_rx_a ram3
     - 12.63
     - 0.18
     - 0.59
     - 3.33
     - 3.71
     - 0.64
     - 0
     - 21.08
   * - VDD, cell between register file columns (u_wclk_a_mux)
     - 3.96
     - 0.09
     - 0.31
     - 0.84
     - 14.34
     - 0.14
     - 1.17
     - 20.86
   * - VDD, PHY supply pin
     - 11.08
     - 0.15
     - 5.06
     - 0.02 (V7 only)
     - 0.69 (PHY's M7)
     - 0
     - 0
     - 17.01
   * - VSS, register file u_rx_b ram1
     - 14.51
     - 0.03
     - 0.46
     - 2.05
     - 1.35
     - 0.47
     - 0
     - 18.86
   * - VSS, PHY supply pin
     - 7.58
     - 0.34
     - 7.95
     - 0.02 (V7 only)
     - 0.33 (PHY's M7)
     - 0
     - 0
     - 16.21

Two causes stand out:

- The upper mesh. Each bump's current leaves on the two M9 straps under its pad; the FIFO row draws
  about four times the block's mean power density, and its current ran 20 to 40 um down those straps
  because the M8 straps (1.6 um every 10 um for each net) spread little of it sideways.
- Missing via stacks. The cells' M5 straps met few M8 straps with a stack: pdngen drops a stack where
  its M6 pad would come too near an M6 strap of the other net, and with M6 straps every 2.7 um that
  was most crossings over the cells (2,419 M7 to M8 vias on VDD, SRAM grids included). The M5 strap
  between two register file columns had no stack from y = 70 to 103 um and carried 0.43 mA over
  30 um: 13 mV on M5 alone.

Grid trials
===========

Each trial replaces the supply wires of ``r14``'s routed database by the grid of
``flow/pdn_grid.tcl`` with other settings (``make grid-trial``), regenerates the bump map for it and
runs ``make ir-layers`` at the sign-off's ``r14`` powers under the new limits; about four minutes a
trial. Figures are the project's analysis (laypnr).

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD stacks
     - VDD worst
     - VSS worst
     - PHY VDD / VSS
   * - base
     - r14's grid
     - 2,419
     - 3.35%
     - 3.31%
     - 2.70% / 2.57%
   * - t1
     - M6 straps every 10 um under the M8 straps of their net
     - 1,880
     - cells between register file columns unconnected
     - (same)
     - 2.67% / 2.54%
   * - t1b
     - a single M6 strap (to count stacks)
     - 4,135
     - 3.28%
     - 2.96%
     - 2.67% / 2.55%
   * - t3
     - no M6 straps; M8 2.0 um, nets alternating every 3 um
     - 6,809
     - 1.90%
     - 3.69% (cells in the channel between the trace RAM rows, under no VSS strap)
     - 1.82% / 1.82%
   * - t5
     - t3, with the M8 phase set so that a strap of each net runs over that channel
     - 6,776
     - 1.87%
     - 2.01%
     - 1.78% / 1.77%
   * - t6
     - t5, M9 straps 3.0 um (from 2.8), bump points along the whole strap under each pad
     - 6,776
     - 1.76%
     - 1.91%
     - 1.66% / 1.64%

Trial t6 is the grid of commit ``e17a204``. Two further trials split the stacks over the FIFO
register files (t8: 1.64% / 1.75%) and narrowed M8 to 1.8 um, below the kit's MINIMUMCUT width,
to make such splits legal (t10: 1.74% / 1.86%; t11 without the split: 1.85% / 1.99%); neither was
taken (g4 below). After it, the drop at the worst register file pin is
mostly M8 (7.3 mV of 11.1 mV on VDD, 6.6 of 12.0 on VSS): the current of the bump 24 to 34 um along
the row. M8 is at the kit's largest width (MAXWIDTH 2.0 um) and closest spacing for that width.

Flow runs
=========

Each run is the full flow (``make final gds``, 8 threads) with the flow of the named commit, then
``make check-clocks`` and the other flow checks. Setup and hold are the flow's final figures at SS
and FF; the congestion figure is the sum over the global router's congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - clk setup (SS)
     - hold (FF)
     - core skew at SS
     - congestion
     - outcome
   * - r14
     - ``f8af113``
     - +76.6 ps
     - +9.9 ps
     - 57.1 ps
     - 3,581
     - reference; sign-off drop 3.69% / 3.38% under the new limits
   * - g1
     - ``e17a204`` (grid of trial t6)
     - +44.4 ps
     - +10.0 ps
     - 68.6 ps (fails the flow's 60)
     - 8,577
     - sign-off ``--only power,ir``: VDD under 2%, VSS 2.0049% (12.6 mV at ``u_rx_b`` ram1);
       the project's analysis on the same layout and powers 1.76% / 1.90%
   * - g2
     - ``82a6218`` (macro clock buffers set again after repair)
     - +65.2 ps
     - +9.0 ps
     - 76.4 ps
     - 8,504
     - a trace RAM's clock buffer was hung behind another macro's buffer (361 ps)
   * - g3
     - ``4b89ab6`` (stacks split over the whole block, early macros onto leaf buffers only)
     - -189.8 ps at global route
     - 
     - 79.3 ps
     - 
     - stopped at global route: the split stacks block the M6 tracks under every M8 strap
   * - g4
     - ``4b89ab6`` with the split stacks over the FIFO register files only (not committed)
     - +48.1 ps
     - +5.1 ps
     - 53.2 ps
     - 6,071
     - 9,360 router markers (Minimum Cut: a single V7 cut into a 2.0 um M8 strap)
   * - g5
     - this record's commit: no split stacks, FIFO register files 8.64 um apart (from 4.32)
     - +36.7 ps
     - +10.3 ps
     - 46.7 ps
     - 4,582
     - routed with no marker; the project's analysis at g1's sign-off powers 1.60% (VDD, at the
       PHY) and 1.68% (VSS, ``u_rx_b`` ram1), with 4.5% of the cell power on names that g5 does
       not share with g1

The register files of g5 stand two M5 strap pitches apart, so the row of each direction spans
76.4 um over its 55.2 um of lane pins (from 59.1 um); the history RAMs move out with them. The
spread takes the FIFO row's current over more of the bump row, and it halved the global router's
congestion figure against g1 and g2 (the lane wires spread with the macros), and the placed setup
slack at SS rose from -12.9 ps to +24.7 ps.

The whole sign-off run on the flow of ``g5``, from a clean checkout, is recorded in ``runs/29_release.rst``.
