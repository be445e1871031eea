=====================================================
Runs f1 and f2: the functional ECO of release 1.3
=====================================================

Runs ``f1`` and ``f2`` are the layouts of release 1.3, ``f2`` the released one: the RTL fixes of G1 to G3 that release 1.2 left open and
of H1 and H2 (``doc/design_review.rst``) put into the routed layout of release 1.2 (run ``m1``,
``runs/32_metal_eco.rst``) by a functional ECO. ``make eco13`` builds 1.0 from history, 1.1's and
1.2's ECOs as before, and then:

1. ``flow/metal_eco_sources.sh`` copies the tree's sources into ``build/eco_1_3/src`` and applies
   ``eco/rtl.patch``, ``eco/tests.patch``, ``eco/1_3/rtl.patch`` and ``eco/1_3/tests.patch``.
2. ``tools/synth.tcl`` synthesizes the patched RTL with the normal library
   (``build/eco_1_3/synth``): the sign-off's ``files.synth`` and the patch's reference.
3. ``flow/eco13_patch.py`` compares 1.2's final netlist against it. 1.2's spare flops are taken
   under the names of the registers that they hold (``build/metal_eco/final/registers.tsv``), the
   unused spares are left out, and 1.2's clock gate grouping is that of the layout. Changed
   register, gate and port inputs are found by three passes of 131,072 random bits, each in a
   process of its own (one pass alone missed 32 registers, which the sign-off's ``equiv`` named in
   a trial), and every net downstream of a register that 1.2 lacks counts as changed. Each changed
   cone is copied down to nets that 1.2 already carries (``build/eco_1_3/patch.tcl``,
   ``patch.rpt``).
4. ``flow/eco13.tcl`` puts the patch into 1.2's final database (``build/eco_1_3/11_eco.odb``), with
   the steps listed at its head: the fill out; new cells and nets; changed pins reconnected past
   the hold buffers in front of them; gates of 1.2 left driving nothing removed, registers that
   1.3 no longer has taken out of their chains and removed, and spare cells of 1.2 left driving
   nothing returned to the pool with their inputs tied; new cells at the free sites nearest the
   median of the drivers they read and the loads they drive, every cell of 1.2 locked; new
   registers as SDFHx1 on the leaf net of the nearest register of their clock, in its chain just
   ahead of it; the changed nets routed again incrementally.
5. ``flow/eco13_repair.tcl`` repairs setup and hold in the functional, capture and shift modes with
   the ECO's own cells, every cell of 1.2 dont_touch (``12_repaired.odb``), and
   ``flow/eco13_finish.tcl`` fills, extracts and writes ``build/eco_1_3/final/`` (database, DEF,
   netlist, ``registers.tsv``); ``flow/eco13_report.py`` writes ``figures.rpt``.

Placement and clock gates
=========================

A first placement at the mean of every pin of a new cell's nets put lane map logic 100 um from
both ends of its paths; the median of the drivers and loads (loads counted twice) keeps it beside
them. New loads of a net of 1.2, four or more or farther than 15 um, go behind a new buffer beside
its driver: the replay stage's update flop, a spare of 1.2, had taken 27 loads at a 570 ps slew.
Registers that the new netlist gates differently move to a clock gate of 1.2 that gates alike, or
with the new registers to a new gate of their own (six ``ICGx1`` of the master of the nearest gate
of 1.2), so that no gate of 1.2 drives more registers than its largest group in 1.2. The functional
repair runs twice, since from -139 ps the first round only sized.

.. list-table::
   :header-rows: 1

   * - figure (flow, ``clk``)
     - after the patch
     - final (``build/eco_1_3/figures.rpt``)
     - 1.2 (``m1``)
   * - setup at SS
     - -607 ps (169 failing) with the first placement; -139 ps (28) with the median placement
     - +21.7 ps
     - +27.1 ps
   * - hold at FF
     - not recorded
     - +9.4 ps
     - +10.3 ps
   * - capture and shift, setup at SS / hold at FF
     - not recorded
     - +5,498 / +9.4 ps
     - not recorded here

Figures
=======

From ``build/eco_1_3/figures.rpt`` of ``f1``: 243 changed inputs; 34 registers and 6 clock gates
added, 8 registers removed; 872 cells added (819 by the patch, 53 by the repair), 448 removed, none
of 1.2 moved or resized; 95 spares of 1.2 returned to the pool (6 flops), 74 spares still in use;
2,505 of 116,631 nets rerouted; placed cell area 76,334.1 um2 against 1.2's 76,279.7 um2
(+54.4 um2). ``doc/release.rst`` (1.3) gives them by kind.

Build
=====

In the ``--record`` sign-off run (``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean
checkout of ``1d381c5``) the ``build/`` folder held the stages of 1.0 to 1.3 built in the working
tree from the same committed files; each stage stood by its content stamp, so the final DEF that
the sign-off judged is the one that these inputs build (sha256 in ``doc/release.rst``).

The sign-off of f1 and the fix (run f2)
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` of ``1d381c5`` gave SIGNOFF FAIL with 28 checks
passing (``runs/signoff_f1.txt``). ``clocks`` failed on the clock slew of one ``wclk_b`` leaf:
192.3 ps at TT against 60 ps at 29 sinks. The ECO clocks each new register from the leaf net of the
nearest register of its clock, but it places registers by the logic that they connect, and the four
new reset synchronizer flops (``u_marker_rst_sync``), whose reset comes from the ``rst_n`` tree,
stood at y = 242 um, about 150 um north of the lane FIFOs whose word clock leaves they joined.
``electrical`` failed on two new pins behind the isolation buffer ``eco13_isolation_11``, 320.3 ps of
slew against 320 ps, which the flow had read just under the limit.

Commit ``bdfdeef`` moves a new register that lies more than 20 um from the register whose leaf it
takes beside that register and legalizes it again (only those four moved: to 159.0, 91.0 and 91.5
um for A and 242.2, 93.7 and 94.8 um for B), and makes the repair work the ECO's nets to 288 ps of
slew, 90% of the limit, with the nets of 1.2 that take no new load held for the setup and slew
passes and free for the hold pass (held for hold too, the trial left hold at -14.8 ps, and with
only untouched nets held at -3.1 ps). Run ``f2`` has ``clk`` setup +20.7 ps at SS and hold +10.2 ps
at FF in the flow, 985 cells added, 448 removed, none of 1.2 moved, and 2,615 nets rerouted
(``flow/eco13_report.py``). ``signoff run signoff/d2dcap_1_3.toml --only
clocks,electrical,slack,frozen`` on it (working tree of ``bdfdeef``): passed ``clocks`` (16 of 16; worst clock slew 44.7 ps at TT against 60), ``electrical`` (13 of 13; the new pin ``eco13_303/A`` at 268.6 ps at TT, the worst pin at SS one of 1.2 at 317.7 ps), ``slack`` (42 of 42; setup at SS +27.3 ps, hold at FF +10.0 ps) and ``frozen`` (6 of 6), ``runs/signoff_f2_only.txt``. 

Sign-off of f2
==============

Every commit after ``bdfdeef`` rebuilds ``f2`` unchanged (final DEF sha256 ``927bb36e...``): the
working tree at ``bc3dd24`` built the whole chain, 1.0 from history to 1.3, in 14 minutes at 8
threads, with 1.1's and 1.2's final DEFs byte for byte ``e1``'s and ``m1``'s. The flow's final
figures after fill: ``clk`` setup +20.0 ps at SS and hold +10.3 ps at FF (+20.7 and +10.2 ps
before fill, the figures given above), ``wclk_a``, ``wclk_b`` and ``hclk`` setup +473.6, +334.4
and +703.3 ps.

- ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``8c1020e`` (stages
  copied from the working tree's build, standing by their stamps): SIGNOFF PASS, 30 checks, in
  30 min 50 s (``runs/signoff_f2.txt``). ``75ee72b`` commits its 17 figures to
  ``runs/signoff.csv``.
- ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of ``75ee72b`` with an empty
  ``build/``: SIGNOFF PASS, 31 checks, ``record`` 19 of 19 and ``frozen`` 6 of 6 among them, in
  50 min 59 s, the layout rebuilt to the same final DEF (``runs/signoff_f2_release.txt``).
- Setup at SS +27.3 ps (an ``xtrig_in`` port path), hold at FF +10.0 ps, shift +5,551 / +10.0 ps;
  worst clock slew 44.7 ps at TT; drop 1.75% VDD and 1.67% VSS; power 313.8 mW; ``frozen``: 985
  cells added, 448 removed, 0 resized, 0 moved, 2,615 nets rerouted.
- The project's ``make equiv-eco13`` was INCONCLUSIVE on ``f2`` as on ``f1`` until ``bc3dd24``
  named the four ``u_marker_sync`` registers that the ECO keeps from 1.2 as 1.3's synthesis names
  them (``tools/equiv/layout_names.py``): it then proved the netlist equal to 1.3's RTL in under a
  minute. ``check-eco13``, ``scan-eco13`` and ``make handoff`` (abstract LEF equal to 1.2's) pass
  at ``bc3dd24``.
