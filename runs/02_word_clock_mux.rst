==============================================
Run 02: word-clock registers timed against clk
==============================================

First placement of the full design (commit ``5ea9523``), SS corner.

.. code-block:: text

   clock     setup_wns    setup_tns  failing
   clk          -498.8    -540692.6     1914
   wclk_a       -498.8    -199777.9      609
   wclk_b       -498.4    -198453.0      609
   [WARNING STA-1010] clocks clk and wclk_a have no common period in reach.

   Startpoint: u_phy (rising edge-triggered flip-flop clocked by wclk_a)
   Endpoint: u_rx_a.u_fifo.lane_q[196]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)

Every lane register was clocked by both ``wclk_a`` and ``clk`` in functional
mode, although ``test_mode`` is held at 0 by case analysis. Synthesis had
mapped the behavioural clock multiplexer ``d2d_clkmux`` to a glitch-free
``OA222`` whose third term, ``clk0 | clk1``, does not depend on the select,
so the timer kept the arc from ``clk``. The same consensus term in the reset
synchronizers' test bypass later let ``lock_x`` reach the FIFO write enables
(-923 ps on 10 endpoints in the final layout).

Both wrappers now instantiate an ``AO22`` and an inverter from the kit
(commits ``11d8c74`` and ``9f915c6``), which case analysis cuts cleanly.

.. list-table::
   :header-rows: 1

   * - layout
     - clk setup WNS
     - failing endpoints
   * - placed, before the fix
     - -498.8 ps
     - 1914
   * - placed, after the clock multiplexer fix
     - -619.4 ps (ports, see run 03)
     - 35
   * - final, after both fixes
     - 0.0 ps
     - 0
