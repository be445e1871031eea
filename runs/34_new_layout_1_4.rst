=================================================
Runs n0 and n1: the new layout of release 1.4
=================================================

Release 1.4 is a new layout of the tree's sources, not an ECO: the RTL of release 1.3 (release 1.1's
sources with the patches of ``eco/`` and ``eco/1_3/`` applied, commit ``33cafd2``) with the mends
of J1 and J2 (``doc/design_review.rst``), laid out by ``make`` from synthesis to the final database.
The ECO scripts of releases 1.1 to 1.3 stay in the tree and run at commit ``9a1e977``
(``eco/README.rst``).

The flow
========

The stages are those that laid out release 1.0 (``runs/29_release.rst``), kept current since, with
three changes (``9f9ef68``):

- The floorplan takes the released core, 482.22 x 241.11 um (``core_size_um`` in
  ``flow/settings.tcl``), in place of sizing it from the netlist, so that the outline, the pins,
  the blockages and the bump map stay those that chip integration has. It stops when the netlist
  fills more than 65% of the core; 1.4's fills 62.00%.
- A spare-cell stage after the clock trees (``flow/spares.tcl``, with ``flow/spare_cells.tcl`` of
  release 1.1) puts groups of small cells into free sites, inputs tied, outputs open, the spare
  flops on the leaf net of the nearest register. ``make check-spares`` checks them against the
  placement before the stage, and ``make check-spares-faults`` sees each of its seven checks fail
  on a copy with planted faults.
- The routed-database ECO stage (``flow/eco.tcl``) ends with ``finish_route`` and fails if any
  marker or ring of wire remains: the first trial left a ring on the M1 wire of
  ``clknet_leaf_37_clk``, which ``check-routed`` reported as one wiring fault; ``finish_route``
  opened it.

Trial n0
========

``n0`` is the flow of ``9f9ef68`` on the RTL of ``33cafd2`` with a draft of the AHB slave's mend,
in the working tree: 4 min 18 s to the final database at 8 threads for the first trial with the
sized outline and no spares (``clk`` +69.7 ps at SS after fill), and, with the fixed outline and
the spares, ``clk`` +41.5 ps at SS and hold +9.2 ps at FF, every flow check passing once
``finish_route`` had opened the ring.

Run n1
======

``n1`` is the layout of the RTL of release 1.4 (``82b3014`` and later; the commits after it change
no input of the layout stages), built at 8 threads. Its final DEF has sha256 ``ce17a66b...``.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - ``n1``
     - release 1.3 (``f2``)
   * - ``clk`` setup at SS after global route / final
     - +53.0 ps / +53.4 ps
     - +20.0 ps (final)
   * - hold at FF, final
     - +7.0 ps
     - +10.3 ps
   * - ``wclk_a``, ``wclk_b``, ``hclk`` setup at SS
     - +477.7, +421.2, +60.0 ps
     - +473.6, +334.4, +703.3 ps
   * - core skew at SS / FF (``check-clocks``)
     - 53.2 / 41.0 ps
     -
   * - utilization, start / placed (``check-placed``)
     - 62.00% / 64.7%
     -
   * - SLVT share of logic cells (``check-placed``)
     - 8.44% of 101,217
     - 11.66% of 110,659
   * - spare cells
     - 1,280 in 56 groups (156.3 um2), 160 flops
     - 1,201 free after the ECO
   * - scan chains
     - 16, 24,067 flops
     -

``hclk`` now has the path from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp``, which the
functional constraints bound to 2500 ps with the AHB input and output budgets of 1100 ps each in
it; that path sets ``hclk``'s figure.

The project's checks on ``n1`` (working tree at ``82b3014``): ``check-bumps``, ``check-placed``,
``check-clocks`` (with ``lock_order``: the first stages of ``u_pointer_sync`` at most 2.2 ps at SS
and 2.9 ps at FF after ``u_phy/clk``, against bounds of 157.4 and 72.5 ps), ``check-spares`` and
``check-spares-faults``, ``check-routed`` (0 unrouted nets, 0 wiring faults, 0 router violations,
setup +53.4 ps at SS, hold +7.0 ps at FF), ``check-capture`` and ``check-shift`` pass; ``make
equiv`` proves the final netlist equal to the RTL (eqcheck EQUIVALENT, exit 0); ``make
test-netlist`` flushes all 16 chains with lock high and low, and the copy with a cut chain fails as
it must.

``signoff run signoff/d2dcap.toml --only crossings,exceptions,constrained,structure,size -j 4`` on
``n1``: ``size``, ``structure``, ``exceptions`` (3 of 3, 56 exceptions) and ``constrained`` (19 of
19) passed; ``crossings`` failed on two entries that named registers of release 1.3's netlist: the
fabric reset's transfer mask reaches the clock gates that synthesis gives ``u_ahb.pending_addr`` and
``pending_write`` (``clockgate$_1`` and ``$_2``) in this netlist. ``41babc5`` lists them, and
``--only crossings`` then passed 10 of 10. The crossing check takes the path from ``u_phy/lock_x``
into ``lock_q`` as synchronous to ``clk``, as the PHY's Liberty arc gives it, and asks no entry for
it.

Sign-off of n1
==============

- ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``41babc5`` with an empty
  ``build/`` (beside the locked limits, nothing else running but a helper's bench runs): SIGNOFF
  PASS, 29 checks passing, in 43 min 55 s, 6 min of it the layout from synthesis to the GDS, which
  came out byte for byte as in the working tree (``runs/signoff_n1.txt``). ``a7d2fe5`` commits its
  17 figures to ``runs/signoff.csv``.
- Its ``mutants`` check passed at 90% of all and 95% of control mutants with a new survivor, 8:
  ``rtl/d2d_lane_fifo.sv:234``, ``'!word_up' stuck at 1`` in the handshake after a core reset, which
  holds the FIFO until the write pointer wraps even when the word domain is already running at the
  core's first sample. No bench run had a core reset with a word domain that fast: ``reset_core``
  holds its streams on idle words until the registers are rewritten, so the 128 words the mutant
  loses were idle. ``dead459`` ends the peak run with a core reset at the peak word clock and a case
  whose retrain exits and first flits lie in the first 128 words; the mutant then fails the run in
  each direction. ``signoff run signoff/d2dcap.toml --only bench,gatesim,mutants,coverage,design -j
  8`` on the working tree at ``dead459``: all five passed, mutants 93% (28 of 30) and 95%, the
  survivors 28, 30 and 91 of release 1.3.
- ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of ``dead459`` with an
  empty ``build/``, nothing else running: SIGNOFF PASS, 30 checks passing, ``record`` 19 of 19
  among them, in 38 min 27 s with the layout rebuilt to the same final DEF
  (``runs/signoff_n1_release.txt``). Setup at SS +56.0 ps, hold at FF +7.4 ps, drop 1.75% VDD and
  1.67% VSS, power 313.2 mW, mutants 93% and 95%.
