===================================
Run r15: the layout of release 1.0
===================================

Run ``r15`` is the flow of commit ``771ea9b`` from a clean checkout: ``git clone`` of the
repository at that commit, ``build/`` a link to an empty folder, then ``make signoff
SIGNOFF_FLAGS="--record -j 8"``, which runs every stage from synthesis to the GDS and then the
whole sign-off. The final DEF (sha256 ``37a7b2d3...``) is byte for byte that of run ``g5``
(``runs/28_ir_grid.rst``), and the flow's figures are g5's: ``clk`` +36.7 ps at SS and hold
+10.3 ps at FF, core skew 46.7 ps at SS, router markers 0, all flow checks passing.

The sign-off runs
=================

That first clone stood outside the folder that holds the locked limits, so its sign-off run
reported the ``lock`` check as not applicable; it was stopped and ``make signoff`` was run again
from a second clean checkout of the same commit, with ``build/`` linked to the same folder. Every
stage stood (their inputs' contents had not changed) and the sign-off started at once, with
``lock`` passing. Beside it ran ``signoff run signoff/d2dcap.toml --release -j 4 --out
build/signoff-release`` on the same build.

- The ``--record`` run (``make signoff``) was killed by the machine's memory limit 20 minutes in,
  while four sign-off runs shared 47 GB; it was started again with ``-j 4`` beside the
  ``--release`` run and finished: **SIGNOFF PASS**, 29 checks passing and ``frozen``,
  ``antenna``, ``levels``, ``faults`` and ``record`` not applicable; 17 figures written to
  ``runs/signoff.csv`` (``runs/signoff_r15.txt``). Its figures equal the ``--release`` run's.
- The ``--release`` run finished: SIGNOFF FAIL, with 29 checks passing and one failing, ``record``
  (``runs/signoff_r15_release.txt``).

``record`` compares the run's figures with ``runs/signoff.csv``, which the commit carried from
the whole run on ``r14``: power 313.46 mW against 438.99 mW (the limits of ``r14`` added 3 mW to
each register file, 6 to each trace RAM and 2 to each history RAM; the locked limits now add 2.2
to each trace RAM only) and worst setup slack 27.96 ps against 83.42 ps. The other 17 figures
were within their tolerances.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - r14 (whole run, earlier limits)
     - r15 (``--record`` and ``--release``)
   * - setup at SS / TT / FF, functional
     - +83.4 / +210.7 / +253.4 ps
     - +28.0 / +140.4 / +198.7 ps
   * - hold at FF (functional and shift)
     - +9.2 ps
     - +10.1 ps
   * - shift setup / hold at SS
     - +5701.4 / +14.1 ps
     - +5592.6 / +23.0 ps
   * - static drop VDD / VSS
     - 5.08% / 4.29% (3.69% / 3.38% under the new limits, run ``so-r14-ir``)
     - 1.75% / 1.67%
   * - drop at the PHY supply pins VDD / VSS
     - 3.28% / 2.83%
     - 1.74% / 1.51%
   * - power in the workload
     - 439.0 mW
     - 313.5 mW
   * - DRC, LVS, routing
     - pass
     - pass (0 router markers, no class beyond a stock block's)
   * - coverage, mutants
     - 99.64% / 99.36%, 90% / 95%
     - 99.64% / 99.36%, 90% / 95%

The worst setup path at SS is now the cross-trigger input ``xtrig_in[3]`` into
``u_trig.xtrig_in_q[3]``, at +28.0 ps against its port budget (on ``r14`` +83.4 ps). The worst
drop on each rail stands at a FIFO register file, ``u_rx_a.u_fifo.u_ram.u_ram3`` (11.0 mV) and
``u_rx_b.u_fifo.u_ram.u_ram1`` (10.5 mV); the project's analysis of the same layout at g1's
sign-off powers read 1.60% and 1.68%.

The hand-off
============

``make handoff`` in a clean checkout of ``771ea9b``, on a copy of this build: 47 files and
``MANIFEST.txt`` (tree clean, DEF sha256 ``37a7b2d3...``) in 4.9 minutes at 4 threads; the views
check passed on the block's LEF and Liberty, and each of its five bad inputs failed as it must.
Its IR report, with the specification's macro powers and a static cell estimate, reads 1.43% on
VDD and 1.41% on VSS.

CI
==

``.ci/run`` from a fresh clone of commit ``faf953a`` (this record's first version) with an empty
HOME passed in 19 min 37 s; its layout lane built a final DEF identical to ``r15``'s.
