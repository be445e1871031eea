================================
Static IR drop: first estimates
================================

The static IR drop of design review D12 was run for the first time with
``tests/flow/ir_estimate.tcl``. It feeds each rail at the bumps that ``flow/bumps.py`` maps onto
the M9 straps (40 um checkerboard, 25 VDD and 25 VSS bumps, none over the PHY), gives every
SRAM and the PHY the specification's power at the slow corner (6, 3 and 2 mW per trace, FIFO and
history RAM, 45 mW for the PHY), and takes the cells' power from a static estimate at the
default activity (0.1 per cycle of ``clk``, clocks at their rates). The macros then draw 223 mW
and the cells 156 mW, 379 mW in all, or 0.60 A at 0.63 V. The limit is 2% of the supply, 12.6 mV,
on each rail and at the PHY's supply pins. The estimate is not the sign-off figure: sign-off
takes the cells' power from the workload's activity.

On the final layout of run ``r1`` the grid missed by far:

.. code-block:: text

   FAIL VDD worst pin: 352.90 mV, 56.02% of 0.63 V (limit 2.0%)
   FAIL VDD PHY supply pins: 32.57 mV, 5.17% of 0.63 V (limit 2.0%)
   FAIL VSS worst pin: 153.72 mV, 24.40% of 0.63 V (limit 2.0%)
   FAIL VSS PHY supply pins: 30.62 mV, 4.86% of 0.63 V (limit 2.0%)

The same drop, 53%, with every M9 strap taken as a source showed that the bumps were not the
cause. The currents of the solution (``-enable_em``) put it in the M5 straps: each carried up to
3.3 mA between the M5-to-M8 via stacks, which stood only where an M5 strap crosses an M8 strap of
its net, every 20 um. A 0.12 um M5 strap has 3.9 ohm per um, so 10 um of it at 1 to 3 mA costs
tens of millivolts, and the drop piled up in the centre band and in the channels between the
trace RAMs. The layers' resistances are the kit's: 0.46 ohm per square on M5, 0.34 on M8 and
0.36 on M9 (the extraction rules' values that the flow gives M8 and M9).

Grid variants were built on the placed database of ``r1`` in a scratch session (the grid taken
off and built again by ``flow/pdn.tcl``'s commands with other settings, bumps mapped again) and
estimated with the same script:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VDD at PHY
     - VSS at PHY
   * - as in r1: M5 0.12 um, M8 every 20 um (10 over the south band), M9 1.6 um
     - 41.9%
     - 16.5%
     - 5.13%
     - 4.81%
   * - M8 every 10 um (5 over the south band)
     - 13.3%
     - 12.7%
     - 3.79%
     - 3.68%
   * - M5 0.312 um
     - 19.9%
     - 8.0%
     - 5.11%
     - 4.79%
   * - both, and M9 3.2 um (taken into the flow)
     - 6.4%
     - 7.2%
     - 2.32%
     - 2.73%
   * - as above, and M6 0.576 um
     - 22.2%
     - 16.8%
     - 2.29%
     - 2.88%
   * - as above without the wider M6, and M5 every 2.7 um
     - 4.2%
     - 4.3%
     - 2.23%
     - 2.65%
   * - the grid taken into the flow, bumps every 30 um
     - 6.0%
     - 6.3%
     - 2.17%
     - 1.74%

The wider M6 lost many M5-M6 vias and made things worse. Denser bumps gained little once the
lower grid was the limit. The flow now builds M5 straps of 0.312 um and M8 straps every 10 um
(every 5 um over the south band) with M9 straps of 3.2 um (``flow/settings.tcl``); the cost is
about 7% more of the M5 tracks, and twice the via stacks through M6 and M7.

The flow's own runs with the new grid, on their final layouts (cells and clock tree included):

.. list-table::
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
     - VDD at PHY
     - VSS at PHY
   * - r1 (old grid)
     - 56.0%
     - 24.4%
     - 5.17%
     - 4.86%
   * - r2
     - 7.16%
     - 5.86%
     - 2.26%
     - 2.69%
   * - r3
     - 7.36%
     - 6.03%
     - 2.26%
     - 2.69%

The new grid routed with no router violation, though the global router's congestion report grew
from 1,404 to 3,632 tracks over capacity (``r1`` to ``r2``). Timing gained rather than lost.

The grid still misses 2% by about three times. What remains is spread over the whole centre
band rather than in one place, so the next steps are M5 straps every 2.7 um (4.2% above, at
twice the M5 tracks) together with M3 straps under them, and an estimate with the workload's
activity in place of the default. The PHY's pins miss by 0.3 to 0.7 points; they are fed only
along the M8 straps over the PHY from the bump row north of its keep-out and from the corners.
