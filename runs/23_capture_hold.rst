=========================================
Scan capture mode: hold at the tester ports
=========================================

``tests/flow/check_capture.tcl`` times the final layout under ``constraints/capture.sdc``
(``test_mode`` 1, ``scan_en`` 0, ``clk`` and ``hclk`` at 100 MHz) on extracted parasitics. It
first reports the word crossings of design review case R4, where the Gray pointer and word reset
flops take ``clk`` through the word trees and the core synchronizers take it through the core
tree, and then the worst paths of the whole mode.

On run ``r1`` the crossings met hold at FF, by 15.6 ps (pointer and reset into the core) and
0.3 ps (marker into the word domains), and setup at SS by 5.9 us. The mode as a whole missed
hold on two tester ports:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_trig.xtrig_in_q[1]$_SDFF_PP0_
    223.1  223.1   clock network delay (propagated)      (mean arrival, the port's reference)
    261.5  261.5   clock network delay (propagated)      (the first flop of chain 3)
          -51.1   slack (VIOLATED)

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: u_fabric_rst.stage1_q$_DFF_PN0_ (removal check against rising-edge clock hclk)
          -33.6   slack (VIOLATED)

Both ports count from the mean clock arrival with a minimum delay of 0, and their flops are
clocked later than that mean. Functional mode holds ``scan_in`` at 0 and cuts the reset's hold,
so the flow's repair, which read only ``func.sdc``, never saw them. Shift mode times the same
scan inputs.

``flow/cts.tcl`` now ends with a hold repair under the capture constraints, read into a mode of
their own (which drops the functional constraints, so the pass comes after the stage's
reports), and ``flow/eco.tcl`` ends with one capture round on the routed wires.

.. list-table::
   :header-rows: 1

   * - run
     - crossings into the core, hold at FF
     - marker crossings, hold at FF
     - whole mode, hold at FF
     - worst end
   * - r1, no capture repair
     - +15.6 ps
     - +0.3 ps
     - -51.1 ps
     - ``scan_in[3]`` to ``u_trig.xtrig_in_q[1]``
   * - r2, repair after the tree
     - +19.0 ps
     - +32.2 ps
     - -6.7 ps
     - ``scan_in[2]`` to ``u_ahb.ahb_hrdata[0]``
   * - r3, and a capture round in the ECO
     - +21.4 ps
     - +19.2 ps
     - -5.9 ps
     - the same
   * - r4, missing ends aimed 20 ps past the margin after the tree
     - +16.5 ps
     - +23.6 ps
     - +9.0 ps
     - an SI pin inside a chain

After the tree the repair padded ``scan_in[2]`` with two buffers to a 10 ps margin, and routing
took 17 ps from it. The ECO round did not see the miss: within its session, after the functional
rounds, it timed that end at +5.5 ps, while the check, which reads the capture constraints alone,
times it at -5.9 ps. The cause of that difference was not found, so the ECO round is kept but
not relied on. The pass after the tree now aims the ends that miss 20 ps past the margin
(``capture_hold_beyond``), and in ``r4`` the whole mode met hold at FF with 9.0 ps to spare. That
cost the functional setup slack some 23 ps against ``r3`` (+35.7 ps at SS, from +58.8 ps).

The removal miss at ``hresetn`` is gone from ``r2`` on. Later the capture constraints also bounded
the reset ports into the reset synchronizers with removal cut (commit ``5584449``), which the run
``r5`` already read; there capture hold was met with 9.7 ps to spare.

Setup in capture has 5.5 us of slack. Shift mode, a sign-off mode that times the same scan inputs,
was not timed by the flow.
