=================
Integration notes
=================

``d2dcap`` is delivered as a flat hard block with the PHY tap macro
``d2d_rxphy`` placed inside it. The analyzer carries two copies, one per
tapped module; they share nothing but the cross-trigger wires.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``d2dcap.gds`` (standard cells and SRAMs as instances of the kit's cells)
   * - abstract
     - ``d2dcap.lef``
   * - timing
     - ``d2dcap_slow.lib``, ``d2dcap_typical.lib``, ``d2dcap_fast.lib``, each written in a session of its own corner
   * - netlist
     - ``d2dcap.v`` (routed, with scan chains)
   * - parasitics
     - ``d2dcap.spef`` (one extraction: the kit has one set of RC rules for every corner)
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - north pin order
     - ``north_pins.txt``, one pin a line, west to east
   * - PHY views
     - ``d2d_rxphy.lef``, ``d2d_rxphy_{ss,tt,ff}.lib``, ``d2d_rxphy_stub.v``

Outline
=======

The outline is fixed at RTL freeze from 62% starting utilization at 2:1
(``doc/plan.rst``, RTL freeze): die 486.00 x 245.16 um (119,148 um2), core
481.68 x 240.84 um (116,008 um2), a 2.16 um margin between them. The PHY
macro stands centred and flush on the south edge. Signals use M1 to M7; M8
and M9 carry only the block's power grid, whose M9 straps (2.8 um every 8 um
of each net) are the supply pins.

Pins
====

The trace ports leave on the north edge in the trace writer's order, which
interleaves the two directions bit by bit (``trc_a_data[0]``,
``trc_b_data[0]``, ``trc_a_data[1]``, and so on, then the tags, the valids
and the readys). ``views/north_pins.txt`` is the committed order and the pin
placement script reads it; ``tests/flow/`` checks the placed pins against
it. ``clk`` and ``rst_n`` sit at the west end of the north edge, near the
root of the core clock tree. The AHB-Lite port, ``hclk``, ``hresetn``, the
cross-trigger and the scan ports use the west edge. The south edge carries no
pins: the PHY's link side connects to its own bumps inside the macro.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - trace ports
     - ``clk``
     - 260 ps
     - 260 ps
   * - cross-trigger
     - ``clk``
     - 370 ps
     - 370 ps
   * - AHB-Lite
     - ``hclk``
     - 1100 ps
     - 1100 ps

Delays count from the mean arrival of the block's clock at its port
registers, so the integrator balances the top's clock to that mean. Every
port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the
block's constraints. ``rst_n`` and ``hresetn`` are asynchronous and may come
from any clock. ``xtrig_in`` is taken as synchronous to ``clk``, since the
two blocks on the die share the core clock.

Power
=====

The block's supply pins are its M9 straps on ``VDD`` and ``VSS``. The IR
analysis assumes the die's core-rail bumps on a 40 um grid, ``VDD`` and
``VSS`` in a checkerboard, with no core-rail bump over the PHY, whose area
carries the link's signal bumps; ``flow/bumps.py`` writes that map. The
static drop limit of 2% per rail covers the block alone. A package or top
level that adds its own drop must share the budget out between the levels,
since the drops add.

Test
====

Scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched
by location, one set of chains per clock tree (core, word A, word B,
fabric). In ``test_mode`` the word-domain registers are clocked from
``clk`` through ``d2d_clkmux``, the reset synchronizers pass their resets
straight through, and the PHY's ``lock`` outputs are ignored. Shift runs at
100 MHz on ``clk`` and ``hclk``.
