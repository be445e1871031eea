=====================================
Run r1: port registers beside the pins
=====================================

Runs ``r0`` (commit ``75b9e58``) and ``r1`` (commit ``9f915c6``), full flow to the final layout,
SS corner for setup and FF for hold, the constraints read again after the tree.

Before this change the placer left the trace output registers in the middle of the block, up to
about 40 um south of the north pins and behind chains of repair inverters, and the cross-trigger
registers next to the trigger sequencer, some 150 um from their west pins. After the clock tree
and its repair the worst paths of ``clk`` were port paths and the wide XOR trees:

.. code-block:: text

   Startpoint: trc_a_ready (input port clocked by clk)
   Endpoint: clockgate$_176 (rising clock gating-check end-point clocked by clk)
           -74.9   slack (VIOLATED)
   clk           -51.9     -17176.0      566        (r0, after the tree and repair)

``flow/port_registers.tcl`` now runs after global placement. It finds the registers from the
ports through the timing graph: the register that drives each north output, the skid register
whose output reaches only that register, and the registers that each west input reaches. Each
trace bit gets its pin register in the rows under its pin, in the committed pin order, and its
skid register in the rows below; columns are one and a half registers wide and every other row
is left free for the multiplexers that feed them. The cross-trigger and AHB registers stand in
columns at the west edge at their pin's height. All are fixed, so the incremental placement
that follows pulls their fan-in towards them, and the scan chains are stitched with them in
place. Ports that reach more than eight registers (the two readies, ``ahb_hready``) and the two
valid outputs, whose pins are also reached from the reset synchronizer, are left to the placer.

In ``r1`` 1,178 registers were placed, on average 6.9 um and at most 14.2 um from their pins
(``build/place/port_registers.rpt``).

.. list-table::
   :header-rows: 1

   * - figure
     - r0
     - r1
   * - placed, clk setup WNS
     - +22.0 ps
     - +25.1 ps
   * - after the tree and repair, clk setup WNS / failing endpoints
     - -51.9 ps / 566
     - +1.4 ps / 0
   * - global route, clk setup WNS / failing endpoints
     - -8.1 ps / 2
     - -43.6 ps / 8
   * - final (extracted), setup WNS at SS
     - +17.9 ps
     - +9.9 ps
   * - final, hold WNS at FF
     - +9.4 ps
     - +5.5 ps
   * - clk tree insertion at SS (check_clocks.tcl, after repair)
     - not measured
     - 452.3 to 508.5 ps, skew 56.2 ps
   * - global-route overflow (sum over the congestion report)
     - 3195
     - 1404
   * - router violations
     - 0
     - 0
   * - standard cells
     - 116,157
     - 112,946

The tree and its repair gained most: port paths no longer decide the clock, 3,200 fewer cells
were needed, and the congestion report halved. The final setup slack fell by 8 ps, to the
cross-trigger input registers, which now take the core reset synchronizer's output across the
block:

.. code-block:: text

   u_trig.xtrig_in_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1078.7 1068.8    9.9 (MET)
   u_trig.xtrig_in_q[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1078.7 1068.2   10.6 (MET)

Not checked in this run: the capture mode, which ``tests/flow/check_capture.tcl`` then showed to
miss hold on two tester ports (run record 23), and the clock tree targets (run record 21).
