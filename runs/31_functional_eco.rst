==============================================
Run e1: the functional ECO of release 1.1
==============================================

Run ``e1`` is the layout of release 1.1: the RTL fixes of F1, F2 and F4 to F7
(``doc/design_review.rst``) put into the routed layout of release 1.0 by the functional ECO, with
the spare cells. ``make`` rebuilds 1.0 from history and then runs the ECO:

1. ``flow/base_checkout.sh`` writes the sources of commit ``771ea9b`` into ``build/base/src``,
   whose own Makefile builds 1.0's layout into ``build/base/build`` (``make base``). Its final DEF
   has the sha256 ``37a7b2d3...`` of run ``r15``, byte for byte.
2. Synthesis of the present RTL, then ``flow/netlist_patch.py`` compares 1.0's final netlist with
   the new synthesized netlist and writes the patch (``build/eco/patch.tcl``, ``patch.rpt``).
3. ``flow/functional_eco.tcl`` puts the patch and the spares into 1.0's final database and routes
   and repairs what it touched (``build/eco/9_functional.odb``, ``functional_eco.rpt``).
4. ``flow/functional_finish.tcl`` fills, extracts and writes the final database, DEF and netlist
   as ``flow/finish.tcl`` does for a new layout.

The patch
=========

The patch simulates both netlists on 16,384 random words from matching register states and takes
as changed every register or macro input whose next state differs. A new gate's signal is taken
from an existing net of the base wherever the simulation finds one with the same values (with at
least 64 ones and zeros), so that only the cone that really changed is copied.

.. list-table::
   :header-rows: 1

   * - figure
     - e1
   * - changed endpoints
     - 78: in each direction the deskew window's 24 bits of the valid lane (F7),
       ``restart_request`` (F2) and ``word_marker`` (F1) of the lane FIFO, the marker bit of the
       FIFO's write data (``u_ram4`` data input 32, F1), and ``armed``, ``recorded`` and
       ``valid_write`` of the replay stage (F6); ``trig_enable_q`` and ``fired_q`` (F5); the AHB
       slave's state, ready, response and pending transfer, 16 bits (F4)
   * - new registers
     - 10: ``marker_pending`` and ``message_seen`` of each lane FIFO, ``clear_tail[2:0]`` of each
       replay stage
   * - new gates
     - 138
   * - base gates left driving nothing, removed by the ECO stage
     - 126 (``build/eco/functional_eco.rpt``)

The ECO stage
=============

New cells go to the free sites nearest the cells that they connect, with every base cell locked,
and detailed placement legalizes them alone. A signal that the base carries on several nets (the
outputs of a buffer tree) is taken from the copy nearest each new pin: 85 of the 122 new loads
moved to a nearer copy. In a first trial every new load of the lane FIFO's reset was hung on one
reset inverter, and setup after the patch was -83.7 ps with 868 failing endpoints; with the nearest
copy it was -45.6 ps with 4. A changed pin keeps the hold buffers in front of it, the first
buffer's input taking the new net; only buffers are passed, never an inverter (below).

Each new register becomes an ``SDFHx1``, is clocked from the leaf net of the nearest register of
its clock, takes that register's scan enable and enters the chain just ahead of it. Then come the
spare cells of ``flow/spare_cells.tcl`` (``runs/30_spare_cells.rst``), incremental global and
detailed routing of the nets that changed, and setup repair aiming 20 ps past zero with every
base cell dont_touch, followed by hold repair in the functional, capture and shift modes as the
base flow's ECO stage does.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS setup, FF hold)
     - after the patch
     - after repair
     - final (``build/final/timing.rpt``)
     - 1.0 (``r15``)
   * - ``clk`` setup
     - -45.6 ps, 4 failing
     - +26.6 ps
     - +26.4 ps
     - +36.7 ps
   * - ``clk`` hold
     - +10.2 ps
     - +10.2 ps
     - +10.3 ps
     - +10.3 ps
   * - ``wclk_a``, ``wclk_b``, ``hclk`` setup
     - +445.1, +493.1, +705.4 ps
     - same
     - +445.0, +492.9, +703.6 ps
     - +495.9, +521.6, +1004.6 ps

``hclk`` lost 300 ps of setup because ``hresetn`` now reaches the AHB slave's transfer logic
directly and is timed as an AHB input at 1.1 ns (F4); the word clocks lost about 30 to 50 ps to
the marker hold-over of F1 in the lane FIFO's write side.

Spare cells: 1,360 in 57 groups (``build/eco/spare_cells.rpt``), every register within 39.6 um of
a group's centre. Nets rerouted by the stage: 346. Chains 0 and 1 grew by one flop (and now end
on a true output), chains 7 and 8 by two and chain 10 by four (``doc/integration.rst``). The ECO
stage and the final database took 2.5 minutes at 8 threads, the whole ``make`` from an empty
``build/`` (1.0's flow included) 14 min 38 s. The final DEF has the sha256 ``3b038df7...``, and a
second build from a clean checkout gave the same bytes.

The first sign-off run
======================

The first ``make signoff SIGNOFF_FLAGS="--record -j 4"`` from a clean checkout (commit ``d9004c7``)
failed three checks::

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 24031 registers' next states differ from the synthesised netlist: u_csr.fired_q
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL (1 errors in test workload)
   ERROR ir           (the same)

In 1.0, ``fired_q``'s data input is driven by an inverter whose only load it is. The ECO stage
reconnects a changed input at the front of any chain of single-load repeaters ahead of it, so as
to keep 1.0's hold buffers, and its test of a repeater counted pins only, so it took the inverter
for a buffer and connected the new function to the inverter's input: ``fired_q`` got the new
function inverted. The patch itself was right; the fault was in where the stage put it. The
stage now passes buffers (``BUF*``, ``HB*``) only, the new net goes to ``fired_q/D`` itself, and
the inverter, now driving nothing, is the 126th gate removed. A random simulation of the final
netlist against the synthesized one, with words drawn independently of the patch's (two draws of
16,384), then found no differing input among 29,541 register and macro inputs, where on the
faulty layout it had found ``fired_q/D`` differing in every word. No other changed input had an
inverter in front of it.

The project's own equivalence of the final netlist with the RTL (``tools/equiv/run.sh``, run by
``make ci``) had not passed either: on the faulty layout it ended ``INCONCLUSIVE (exit 2)``, with
18,520 points differing, and on ``e1`` it proves the netlist equal to the RTL in 163 s (and finds
the copy with one XOR made an XNOR different, as it must).


The sign-off
============

The second ``make signoff SIGNOFF_FLAGS="--record -j 4"`` from a clean checkout, of ``d3885c1``,
built the same final DEF (sha256 ``3b038df7...``) and gave SIGNOFF PASS: 30 checks passing, with
``frozen`` 7 of 7 (cells_added 1,517, cells_removed 126, cells_resized 0, cells_moved 0,
nets_rerouted 982), and ``antenna``, ``levels``, ``faults`` and ``record`` not applicable
(``runs/signoff_e1.txt``). It wrote its figures to ``runs/signoff.csv``, committed as ``f3ed3b2``.

``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of ``f3ed3b2``, with an empty
``build/`` and nothing else running, built the same final DEF again and gave SIGNOFF PASS: 31
checks passing, ``record`` (19 of 19) and ``frozen`` among them, and ``antenna``, ``levels`` and
``faults`` not applicable (``runs/signoff_e1_release.txt``). Setup at SS is +27.7 ps, hold at FF
+10.0 ps, the drop 1.75% on VDD and 1.67% on VSS. It took 2 h 18 min 51 s: the build to the GDS
15 min, the checks the rest. CI on ``d3885c1`` passed in 98 min 40 s.

What was not checked
====================

- The random simulation of the final netlist against the synthesized one, which found the fault
  of ``e0`` and none on ``e1``, was a one-off script of this run and is not in the repository;
  the checks that stand are the sign-off's ``equiv`` and ``rtl`` and the project's
  ``tools/equiv/run.sh``.
- The ECO stage keeps the global route that 1.0's database holds and routes only what changed,
  so there is no overflow figure of a whole global route for ``e1``. The stage's second
  incremental route reports 7,474 tracks of overflow in the global routes that it holds, where
  1.0's global route had 4,582; the detailed route ended with no violation, and the sign-off's
  ``routing`` check judges the wires.
- The hand-off's timing reports and Liberty models of 1.1 were written and checked by ``make
  handoff`` (``reports/views_check.txt``, ``views_check_1_0.txt``, ``lef_1_0.txt``); their
  figures are not copied here.
