=============================================
Whole sign-off runs on r12 and r14
=============================================

``signoff run signoff/d2dcap.toml -D build=FOLDER --record``, both modes (``func``, ``shift``) at
SS, TT and FF, flat with the PHY in place, from a clean checkout of the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - commit
     - verdict
     - failing checks
   * - whole run on r12
     - r12
     - ``eec0808``
     - SIGNOFF FAIL
     - electrical (slew: 42 pins of the scan enable tree over 0.32 ns at SS, both modes), drc
       (M6.W.2: 851 markers), ir (VDD 4.67%, VSS 3.87%), gatesim (only its stale open-item row:
       all 24 runs passed)
   * - whole run on r14
     - r14
     - ``f8af113``
     - SIGNOFF OPEN
     - ir only (VDD 5.08%, VSS 4.29%), listed in ``signoff/pending``; 28 checks pass, drc among them (0 markers beyond a stock block's rules in 245 windows)

``runs/signoff_r12.txt`` and ``runs/signoff_r14.txt`` are their excerpts, written by
``tools/signoff_excerpt.py`` from each run's report; ``runs/signoff.csv`` holds the figures that
the r14 run recorded. A run on r13 (commit ``521e78c``) was stopped in its DRC check once r14 was
built; up to then it passed electrical (the scan enable tree repaired, ``runs/25_scan_enable_slew.rst``)
and every other check except ir (VDD 4.67%, VSS 3.87%, listed open).

Between r12 and r14 the flow changed in two places, each from one failing item of the r12 run:
the ECO's slew pass on the scan enable tree (``runs/25_scan_enable_slew.rst``) and the six-row
M5 to M8 via stacks (``runs/26_m6_pads.rst``).

Static drop
===========

The sign-off's drop analysis gives each SRAM its Liberty power in the bench's workload plus the
limits' ``macro_mw`` (added, as ``signoff help layout`` states): 9.5 mW for each 64x64 FIFO
register file and 9.8 mW for each trace RAM, where the requirements take 3 mW and 6 mW for the
whole macro. The worst points of both rails are FIFO register files in the row over the PHY's
keep-out, between the bump row at y = 80.2 um and the next at 120.2 um. The project's own estimate
(``tests/flow/ir_estimate.tcl``) uses the requirements' SRAM powers and reads 3.91% and 3.58% on
r14. Both stay in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - rail
     - r12 worst
     - r14 worst
     - r14 at the PHY supply pins
   * - VDD
     - 4.67% (29.4 mV)
     - 5.08% (32.0 mV)
     - 3.28% (20.7 mV)
   * - VSS
     - 3.87% (24.4 mV)
     - 4.29% (27.0 mV)
     - 2.83% (17.8 mV)
