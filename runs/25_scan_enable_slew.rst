=========================================
Run r13: slew of the scan enable tree
=========================================

Run ``r13`` takes the routed database of ``r12`` and runs the ECO stage and the stages after it again
(``make final gds``, then ``make check-bumps check-placed check-routed check-capture check-shift
ir-estimate``), 8 threads, with the flow of the commit that adds this record.

Cause
=====

The sign-off's electrical check on ``r12`` (whole run, ``signoff run signoff/d2dcap.toml -D
build=... --record``) failed slew at SS in both modes: 42 pins over the 0.32 ns limit, the worst
``load_slew40701/A`` at 0.379 ns and ``u_rx_a.u_fifo.word[252]$_DFF_P_/SI`` at 0.375 ns; the others
were SE pins of scan flops and clock gates, two ``scan_en_buffer`` outputs and the scan_en port
buffer. Every SDC of the project holds ``scan_en`` constant, and the layout tool leaves constant
nets out of its electrical repair: on ``r12``'s final database, ``report_check_types -max_slew
-violators`` at SS listed nothing under the functional constraints and 79 pins with ``scan_en``'s
case analysis taken off (worst 0.397 ns by the flow's extraction). The scan_en tree had therefore
not been repaired since ``flow/scan_stitch.tcl`` built it, and the routes around the denser M5 grid
of ``r12`` made its nets longer than in ``r5``, whose sign-off passed slew.

Change
======

``flow/eco.tcl`` ends with one more pass: the functional constraints read again, the case analysis
on ``scan_en`` taken off (it has no input delay, so no timing path starts there), and
``repair_routed_timing -skip_hold``. It found 14 slew violations, added 10 repeaters, and kept its
round with no pin at or over a limit; ``build/final/electrical_test_nets.rpt`` lists no violator.
The same probe as above on ``r13``'s final database lists none with the case analysis off.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r13
   * - setup at SS, clk (final)
     - +45.2 ps
     - +45.2 ps
   * - hold at FF (final)
     - +8.8 ps
     - +8.8 ps
   * - capture hold at FF, shift hold at FF / SS
     - +8.8 ps, +8.8 / +25.1 ps
     - +8.8 ps, +8.8 / +25.1 ps
   * - slew violators at SS, scan_en free (flow's extraction)
     - 79
     - 0
   * - IR estimate VDD / VSS worst, at the PHY
     - 2.98% / 2.87%, 2.23% / 2.16%
     - 2.98% / 2.87%, 2.23% / 2.16%

The scan flush (``tests/scan/run.sh``) failed on ``r12``'s netlist with no verdict: the repairs had
sized four clock gates to ``ICGx4DC``, which ``tests/scan/seq_cells.v`` did not model. With that
model added it passes on ``r13``'s netlist with the PHY's lock high and low, and the copy with a cut
chain fails as it must.
