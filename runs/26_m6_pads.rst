==========================================
Run r14: M6 pads of the M5 to M8 via stacks
==========================================

Run ``r14`` is the full flow from the power grid on (``make final gds``, then ``make check-bumps
check-placed check-routed check-capture check-shift ir-estimate``), 8 threads, with the flow of the
commit that adds this record.

Cause
=====

The whole sign-off run on ``r12`` (``runs/signoff_r12.txt``) failed DRC in one rule that stock
blocks do not break: M6.W.2, the largest vertical width of M6 (0.64 um), with 851 markers in the
245 windows that the deck ran on, 2.16 um apart along y = 169.66 um. Each marker is the M6 pad of
a via stack from an M5 strap to an M8 strap: pdngen sizes the stack's M6 and M7 shapes to the whole
crossing, 0.39 um by 1.57 um under a 1.6 um M8 strap. A probe of the special wires of ``r13``'s
final database found 4,328 M6 shapes taller than 0.64 um.

Change
======

``flow/pdn.tcl`` bounds the cut rows of the M5 to M8 connection to six (at the 0.08 um cut pitch),
for the cell grid and the SRAM grid. The same probe on ``r14``'s grid finds no M6 shape taller than
0.64 um. A variant that split the cuts on M6 every 0.16 um (``-split_cuts``) also left none, but
drew 75,220 separate M6 pads against 5,217, and was not taken.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - setup at SS, clk (final)
     - +45.2 ps
     - +76.6 ps
   * - hold at FF (final)
     - +8.8 ps
     - +9.9 ps
   * - global-route congestion (sum)
     - 12,782
     - 3,581
   * - M6 power shapes taller than 0.64 um
     - 4,328
     - 0
   * - IR estimate VDD / VSS worst
     - 2.98% / 2.87%
     - 3.91% / 3.58%
   * - IR estimate VDD / VSS at the PHY
     - 2.23% / 2.16%
     - 2.26% / 2.18%

The shorter pads free the M6 tracks that the tall ones blocked under every M8 strap: global-route
congestion fell to a quarter and setup slack rose by 31 ps. The drop rose by about one point, since
each stack now has six cuts on V5, V6 and V7 where it had up to twenty. check_routed,
check_capture and check_shift pass.
