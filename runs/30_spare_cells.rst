==========================================================
Run sp1: spare cells on the routed database of release 1.0
==========================================================

Run ``sp1`` puts the spare cells of ``flow/spare_cells.tcl`` into a copy of ``r15``'s final
database (``runs/29_release.rst``) and routes their tie nets alone: ``make spare-trial
check-spares check-spares-faults SPARE_START=<r15 build>/final/d2dcap.odb THREADS=4``, with the
flow of the commit that adds this record. The start database is only read; the trial writes
``build/spare_trial/``.

What the spares are
===================

A set holds two ``SDFHx1``, two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, and one each of
``INVx2``, ``BUFx2``, ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and ``AOI22x1``, all RVT, with
one ``TIELOx1`` whose net ties every input of the set, the flops' data, scan input and scan enable
included. The kit's libraries have no 2:1 mux (no MUX cell in the INVBUF, SIMPLE, AO, OA or SEQ
Liberty), so ``AO22x1`` with an inverter of the set makes one, and ``AOI22x1`` an inverting one.
Outputs are open. Every cell and tie net is named ``spare_*`` and is dont_touch; a metal-only fix
clears dont_touch on the cells that it uses, takes their inputs off the tie net and wires them.

Each spare flop's clock pin is on the clock net of the nearest register whose net a tree buffer
drives, so a fix finds its flops clocked. A first trial tied the clock pins low with the other
inputs: the layout tool's ``check_setup`` then reported ``There are 170 unclocked register/latch
pins``, all of them spare flops, which ``r15`` has none of, and neither ``set_case_analysis`` on
those pins nor ``set_disable_timing`` on the flops cleared it. The sign-off's ``constrained`` check
asks for a clean ``check_setup``. On their leaf nets ``check_setup -no_clock
-unconstrained_endpoints`` reports nothing. ``spare_flop_clock tie`` in ``flow/spare_cells.tcl``
gives the tied version.

The core is cut into 15 x 7 tiles of 32.15 x 34.44 um. A tile whose standard cells cover at least
20% of its row area gets a group at its logic centroid, of round(1% of its logic cells / 15) sets:
40 groups. Registers farther than 40 um (Manhattan, to a group's centre) then get a group of one
set at the uncovered register nearest the centroid of the tile with the most of them: 17 more, in
the channels between the trace RAMs, along the trace output rows and by the AHB pins on the west
edge. Each cell goes to the free site nearest its target, so a group spans 2 to 14 um.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - sp1
   * - groups, sets, spare cells
     - 57, 85, 1,360 (1.25% of the 108,731 logic cells; 1.00% in the 40 sized groups)
   * - spare area
     - 166.07 um2
   * - farthest register from a group's centre
     - 39.6 um (``u_trace_a``); unit means 8.8 to 26.5 um
   * - fill removed
     - 1,662 (1,151 decaps, 511 fillers); 4,792 sites (69.9 um2) beside the spares left empty for
       the refill; every spare site held fill before
   * - flop clock pins
     - 170 on 82 clock nets of the tree
   * - insertion, incremental global route, detailed route
     - 1.7 s, 2.1 s, 13.4 s (4 threads; the route took 16 to 19 s in earlier runs of the same trial,
       which gave the same DEF)
   * - router markers (iterations 0 to 7)
     - 376, 53, 17, 5, 3, 0, 0, 0; ``check_wiring`` 0 faults, 85 tie nets all wired
   * - nets whose wires changed
     - 410: the 85 tie nets, the 82 clock nets and 243 nets that the router moved aside
   * - slack on extracted wires (``timing_summary``), trial and ``r15``
     - equal to 0.1 ps: ``clk`` setup +36.7 ps, hold +10.3 ps; the word clocks and ``hclk`` as in ``r15``

``tests/flow/check_spares.tcl`` passes on the trial against ``r15``'s DEF::

   PASS present 1360 spare cells
   PASS check_placement (whole design)
   PASS inputs_tied (170 flop clock pins on clock nets of other registers)
   PASS outputs_open
   PASS start_cells_read 124125 cells of the start, fill aside
   PASS start_cells_in_place (0 resized)

``check-spares-faults`` plants five faults in a copy (``tests/cases/spare_faults/plant.tcl``) and
the check fails on each::

   FAIL spare_placement: 1 problems, first: spare_g03_nor2_0:MX_on_R0
   FAIL check_placement: 1 problems, first: DPL-0033
   FAIL dont_touch: 1 problems, first: spare_g02_nand2_0
   FAIL supplies: 1 problems, first: spare_g04_buf2_0/VDD
   FAIL inputs_tied: 1 problems, first: spare_g01_inv1_1/A
   FAIL outputs_open: 1 problems, first: spare_g01_inv1_0/Y->spare_g01_inv1_1
   FAIL start_cells_in_place: 1 problems, first: _093380_:(370008,205740,N)->(370062,205740,R0)

No fault was planted for ``tie_nets_spare_only``, and ``start_cells_kept`` (a start cell removed) has
not been seen to fail.

The frozen check and fill
=========================

The sign-off's ``frozen`` check was run with a scratch configuration that includes
``signoff/d2dcap.toml`` and adds ``[frozen]`` with ``start`` the DEF of ``r15`` and ``keep =
["placement", "pins", "pin_order", "outline"]`` (``signoff run ... --only frozen``). Three copies of
``r15``'s DEF, edited as text, and then the trial:

.. list-table::
   :header-rows: 1

   * - copy
     - frozen
   * - three DECAPx10 removed, a TIELOx1 added in their place
     - ``PASS frozen 4 of 4 items passed``; cells_removed 0
   * - three FILLER removed, a TIELOx1 added
     - ``PASS frozen 4 of 4 items passed``; cells_removed 0
   * - as the first, and one INVx1 moved by one site
     - ``fail placement: 1 changes: _093380_ (was 370.008 205.74 R0, is 370.062 205.74 R0)``
   * - the first trial (flop clocks tied), routed
     - ``pass placement: 0 changes``; cells_added 1360, cells_removed 0, nets_rerouted 300
   * - the same with ``except = ["spare*"]`` and a reason
     - ``fail listed: 1 frozen.except names that match no change: spare*``

The check leaves fill out of the placement it keeps, so spares may take sites of decaps as well as
of fillers. On the final trial (flop clocks on leaf nets) ``--only
frozen,structure,placement,constrained -v`` gave::

   PASS  placement    4 of 4 items passed, 106 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  frozen       4 of 4 items passed, 339 s
           pass placement: 0 changes
   PASS  constrained  19 of 19 items passed, 1839 s
           pass clock/func: 0 register clock pins have no clock
           pass clock/shift: 0 register clock pins have no clock
   figures: cells_added=1360 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=410

With these four kinds kept, added spares are no change, and an exception that names them fails as
unused. It would be needed only where a kept kind sees the spares; netlist, logic and base_layers
were not tried. The decaps removed are 225 um2 of the design's 30,500 um2 of decap (0.7%), of which
the refill puts part back.

Not checked
===========

The sign-off's ``slack``, ``clocks``, ``electrical``, ``routing``, ``equiv``, ``rtl`` and
``gatesim`` checks have not been run with the spares in, so the 170 spare registers that the final
netlist gains over the synthesized one are unjudged by ``equiv`` and ``rtl``. The tied-clock version
was judged by the layout tool's ``check_setup`` alone, not by the sign-off's ``constrained`` check.
