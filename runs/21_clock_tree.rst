===============================================
Clock tree: SLVT buffers and macro clock balance
===============================================

``tests/flow/check_clocks.tcl`` holds each clock's tree to an insertion delay of at most 350 ps
and a skew of at most 60 ps at both corners, over the clock pins of registers and macros. After
run ``r1`` the core tree missed the insertion limit at SS:

.. code-block:: text

   FAIL clk slow: 23342 pins, insertion 452.3 to 508.5 ps (mean 473.8), skew 56.2 ps (insertion over 350)
   PASS clk fast: 23342 pins, insertion 227.9 to 261.2 ps (mean 237.8), skew 33.3 ps

The tree has 10 to 13 levels between the ``clk`` pin and 24,000 sinks, and its buffers were RVT,
the flavour that the flops take. Trees were built again on the placed database of ``r1`` in a
scratch session with the same settings but the buffer flavour, and measured before any repair:

.. list-table::
   :header-rows: 1

   * - clock buffers
     - clk insertion at SS (check_clocks.tcl)
     - skew
   * - RVT (tree builder's own figure, r1)
     - 440.3 to 459.8 ps
     - 19.5 ps
   * - LVT
     - 380.1 to 436.2 ps
     - 56.1 ps
   * - SLVT
     - 287.2 to 322.8 ps
     - 35.6 ps

The core tree has about 1,100 buffers. The SLVT share of the placed design went from 8.1% (``r1``)
to 10.2% (``r2``) against the limit of 28% (``tests/flow/check_placed.tcl``). The flow now builds
every tree of SLVT buffers.

In the full run ``r2`` the repaired tree measured 282.0 to 359.1 ps, skew 77.0 ps. The registers
lay within 305.7 to 335.9 ps; the extremes were trace RAM clock pins, each fed by its own buffer
beside the pin:

.. code-block:: text

   early 282.0 u_trace_a.g_bank[1].u_bank.u_ram_lo/clk
   late  359.1 u_trace_b.g_bank[0].u_bank.u_ram_lo/clk

That buffer hangs on the net that feeds the leaf buffer nearest the pin, so a RAM far from that
net or with its long clock wire comes a stage late, and one right at it comes early.
``flow/cts.tcl`` now compares each macro clock pin with the mean arrival of its clock's
registers at SS and, beyond 12 ps, moves the buffer's input one level up the tree (late) or onto
the nearest leaf net (early). On the placed database of ``r2`` this moved 31 of the 47 macro
buffers, and after the stage's repair:

.. code-block:: text

   PASS clk slow: 23342 pins, insertion 286.7 to 343.1 ps (mean 319.6), skew 56.4 ps
   PASS clk fast: 23342 pins, insertion 174.1 to 213.3 ps (mean 189.8), skew 39.2 ps

The stage's setup slack on ``clk`` went from +13.4 to +10.2 ps with it. The skew stays close to
the limit, and a move is one buffer stage, so a macro can still end up 10 to 20 ps from the
mean. The full run with the balance is ``r3`` in the run table.
