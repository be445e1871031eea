========
Releases
========

``d2dcap`` is the passive UCIe link capture front end, flat in ASAP7 at 1.35 GHz, with its 36 SRAM
macros and the receive PHY tap macro ``d2d_rxphy`` placed inside it. ``integration.rst`` tells the
chip team how to place, power, time and test it. Release 1.1 is a functional ECO on the routed
layout of release 1.0, release 1.2 a metal-only ECO on 1.1's, release 1.3 a functional ECO on
1.2's, and release 1.4 a new layout of the tree's sources in release 1.0's outline.

Release 1.4
===========

Release 1.4 mends two faults that a review of release 1.3's RTL against the specification and
AMBA 3 AHB-Lite found (``design_review.rst``, J1 and J2), and closes gaps of the specification
that a reader had to guess at (``interface.rst``, ``plan.rst``, ``phy.rst``; documents alone, no
RTL change). It is a new layout, not an ECO (``runs/34_new_layout_1_4.rst``): the tree's
``rtl/``, ``constraints/``, ``model/``, ``tb/`` and ``tests/`` hold release 1.3's sources (the
patches of ``eco/`` and ``eco/1_3/`` applied) with 1.4's mends, and ``make`` lays them out from
synthesis to the GDS. The floorplan takes the released core, so the outline, the pins, the north
pin order, the supply grid and the bump map are those of releases 1.0 to 1.3, and the abstract
LEF is byte for byte the released one. The ECO scripts, patches and configurations of releases
1.1 to 1.3 stay in the tree as their record and run at commit ``9a1e977`` (``eco/README.rst``);
neither the build nor CI runs them.

Faults and what was built
-------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - fault
     - built
   * - J1 (low)
     - The AHB slave's ``ahb_hreadyout`` and ``ahb_hresp`` are registers reset from the
       synchronized fabric reset, so when ``hresetn`` falls in a wait state or in the first cycle of
       an ERROR response they keep 0 and 1 until the next ``hclk`` edge; at power-up ``taken_q``,
       which has no reset, can keep the reset branch from clearing them until the second edge.
     - Both pins are driven through the raw ``hresetn`` (``hreadyout_q | ~hresetn``, ``hresp_q &
       hresetn``), and the reset branch reads ``taken_q`` only while ``hresetn`` is high. The path
       from ``hresetn`` to the two pins is bounded as an asynchronous path in functional mode
       (2500 ps with the AHB input and output budgets in it, hold cut) and timed as a port-to-port
       path in the test modes.
   * - J2 (high)
     - At a lock loss the lane FIFO's write pointer clears from Gray(N) to 0 at a word-clock edge.
       If the core's reset synchronizer takes the word reset a cycle after its pointer synchronizer
       takes the new bits, which nothing bounded, the core reads the entry written 64 words before,
       and that stale word completes the open flit.
     - The PHY launches lock on ``clk``, so each lane FIFO's core side takes it in two plain
       registers and stops its reads from the third ``clk`` edge after lock falls, the first at which
       a cleared pointer can enable a read, whatever the word reset's delay; a flag holds the FIFO
       after a short loss until the core has seen the word reset. ``make check-clocks`` holds the
       clock order that this relies on (``lock_order``). An audit of every other crossing found no
       multi-bit value that a reset makes jump while another clock samples it.

Each fault has cases in the project's unit benches that fail on release 1.3's RTL and pass on
1.4's: the six runs of ``tests/unit/ahb/run.sh`` (``hresetn`` falling at six offsets in a wait
state and in ERROR responses, power-up with ``taken_q`` at 1) and the three lock-loss sweeps of
``tests/unit/lane/run.sh`` with the reset level one or two core cycles late (376 losses over 14
pointer positions, two word periods, running and stopped word clocks). ``make cases-on-1-3``
(``tools/cases_on_1_3.sh``, in CI) runs them on a copy of the tree with 1.3's two modules and
requires each to fail.

Build and verdict
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layout
     - run ``n1`` (``runs/34_new_layout_1_4.rst``): ``make`` from synthesis to the GDS, 6 min at 8
       threads from an empty ``build/``; the trial ``n0`` before it
   * - final DEF and its sha256
     - ``build/final/d2dcap.def`` of ``n1``,
       ``ce17a66b0ec7230505aabfe22ce58bf0956df89872553e3dcbf64b49a5c3c2d5``, the same in the working
       tree, the ``--record`` run's and the ``--release`` run's builds
   * - sign-off runs
     - ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``41babc5`` with an
       empty ``build/``, 43 min 55 s; then ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a
       clean checkout of the release commit ``dead459`` (which adds the record and the bench case
       of the peak run's core reset) with an empty ``build/``, 38 min 27 s, the layout built from the committed files to the same final DEF
   * - sign-off verdict
     - ``--release``: SIGNOFF PASS, 30 checks passing, ``record`` 19 of 19 among them; ``frozen``,
       ``antenna``, ``levels`` and ``faults`` not applicable (``runs/signoff_n1_release.txt``). ``--record``: SIGNOFF PASS, 29 checks passing
       (``runs/signoff_n1.txt``). Figures: setup at SS +56.0 ps (a ``trc_b_ready`` port path),
       hold at FF +7.4 ps, ``hresetn`` to ``ahb_hresp`` +60.9 ps at SS, shift +5,672 / +7.4 ps;
       ``clocks`` worst clock slew 34.8 ps at TT against 60; ``electrical`` worst pin slew at SS
       288.4 ps against 320; ``ir`` 1.75% VDD and 1.67% VSS (1.75% and 1.51% at the PHY's supply
       pins); power 313.2 mW; ``size`` 87,902 cells (87,765 logic cells, 24,085 registers);
       coverage 99.66% and 99.40%; mutants 93% and 95% (90% and 95% in the ``--record`` run, before
       the bench caught mutant 8)
   * - hand-off
     - ``make handoff`` on ``n1`` (48 files): ``reports/lef_released.txt`` finds the abstract LEF byte
       for byte the released one (sha256 ``d78b9191...``), and the views check passes against the
       final DEF
   * - the project's checks
     - on ``n1`` in the working tree: the flow's checks (bump map, placement, clocks with
       ``lock_order``, spares and their planted faults, routing and slack, capture, shift),
       ``make equiv`` (EQUIVALENT), ``make test-netlist`` (16 chains, the cut chain failing as it
       must), every test of the sources and ``make cases-on-1-3``
   * - CI
     - ``.ci/run`` on a fresh clone of ``0bf8ff8`` with an empty HOME, alone on the 15-core machine:
       passed in 9 min 30 s (every branch: the layout, the flow's checks, the early check,
       equivalence and scan flush, the tests, the new cases failing on 1.3, the function checks)

Weaknesses and what was not run
-------------------------------

- The 12 reset synchronizer flops have an asynchronous reset and no scan twin in the kit, so they
  are in no scan chain; neither are the 160 spare flops.
- Three mutants survive, as in 1.3: 28 and 30 at ``d2d_csr.sv:510`` and 91 at
  ``d2d_match_bank.sv:148`` (README, "What is closed and what is open").
- The sign-off's ``rtl`` check rests 498 of its 77,702 compare points on random cycles; its
  ``equiv`` and the project's ``make equiv`` are full proofs.
- J1: if ``hresetn`` is low across no rising ``hclk`` edge, the slave's registers are not cleared,
  and after the release the pins return to their values before the reset until the next edge.
- J2: the order of a lock loss rests on the pointer synchronizers' first stages not being clocked
  later than ``u_phy/clk`` by the PHY's earliest lock change less a 20 ps hold allowance, which is
  an estimate; ``make check-clocks`` checks it, the sign-off does not.
- By reasoning, not seen in simulation: a core reset shorter than about 260 ps could let the lane
  FIFO's core side trust its synchronizer's level from before the reset, and at the peak word
  clock a word reset whose release reaches the core near its 740.7 ps bound after a core reset
  could make the FIFO wait for the write pointer to wrap, losing the 128 words after the reset.
- The bench's lag model delays both edges of the word reset level; with two cycles of lag it fails
  the core-reset cases of ``lane_fifo_tb``'s main sequence on 1.3's and 1.4's FIFO alike (the
  release edge is timed in the layout), so that run is not in the suite.
- G1's rule and the replay case keep the limits listed for 1.3 below.

Release 1.3
===========

Release 1.3 is the base-layer change that follows 1.2's metal-only fix. It completes what 1.2's
spare cells could not build of G1 to G3, and fixes two faults that a functional review of 1.2's
patches found (``design_review.rst``, H1 and H2). It is a functional ECO on the routed layout of
1.2 (``runs/33_functional_eco_1_3.rst``): new cells go into free sites near their logic, every cell
of 1.2 keeps its place, master and name, logic that the change leaves dead is removed, and the
spare cells that 1.2 used for logic that 1.3 replaces go back to the pool with their inputs tied.

The ECO's form
--------------

1.2's sources, patches, scripts and configuration stay as they were: ``make metal-eco`` still builds
1.2's database (final DEF byte for byte that of run ``m1``, sha256 ``10ec7d0d...``), ``make
signoff-1-2`` runs 1.2's configuration, and ``make`` still builds 1.1 (``3b038df7...``) on 1.0
rebuilt from history. 1.3's changes are two more patches, ``eco/1_3/rtl.patch`` (RTL and the
constraints of the new reset synchronizers) and ``eco/1_3/tests.patch`` (model, unit benches, the
top-level bench, regenerated cases), which ``flow/metal_eco_sources.sh`` applies after 1.2's to a
copy in ``build/eco_1_3/src`` (``eco/README.rst``). ``flow/eco13.tcl`` is the ECO on 1.2's final
database (``make eco13``), and ``signoff/d2dcap_1_3.toml`` (name ``d2dcap_1_3``) its configuration:
the locked limits and the bump map unchanged, the synthesis of 1.3's RTL as ``files.synth``, 1.3's
constraints in every mode, a ``[frozen]`` table with 1.2's final DEF as its start keeping
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` (the sinks and gates that the ECO
adds, moves and removes under ``except``, with the reason), and a goal of no cell of 1.2 moved.
``make signoff`` now runs it.

``eco/1_3/tests.patch`` alone on 1.2's sources shows each of the 22 new cases of
``eco/1_3/new_cases.txt`` failing (``make eco-cases-on-1-2``, ``tools/eco_cases_on_1_2.sh``, in
CI). With ``eco/1_3/rtl.patch`` too every test passes, and 1.2's two listed misses
(``dropped_flit_in_step``, and ``relock_tb``'s messages after a core reset) pass and have lost
their XFAIL.

Faults and what was built
-------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - built in 1.3
     - cases (failing on 1.2, passing on 1.3)
   * - G1, high
     - a flit that the framing drops runs on to its end, each of its words sent to the descrambler
       as a beat with no first, last or index, so the LFSRs stay in step and the direction stays
       synchronized; a data or illegal code with no flit open starts a dropped flit (a broken
       first word); a dropped flit whose words do not make whole flits clears the synchronized
       state; a broken first word of a retrain exit's switch flit cancels the exit, and of a map
       update's that changes the words per beat clears the synchronized state (plan "Lane words",
       "Scrambling", "Synchronized state", with a table of each single broken code)
     - ``lane_map_tb``, ``dropped_flit_tb``, ``dropped_flit_in_step`` (no longer XFAIL),
       ``framing_tb``, ``+test=ahbcsr`` with the new ``framing`` case (broken flits with no
       retrain exit between them, every later flit compared with the model)
   * - G2 and H1, high
     - each lane FIFO has a second word-domain reset synchronizer, ``u_marker_rst_sync``, fed by
       ``rst_n`` alone, which clears the marker synchronizer and ``marker_pending`` at every core
       reset, also with the word clock stopped; 1.2's read-back (``u_seen_sync``,
       ``toggle_offset``) and ``message_seen`` are removed. Each decoded message marks exactly one
       word, and no reset, lock loss or power-up marks one (plan "Sideband messages and the switch
       boundary", interface "Resets", ``phy.rst``)
     - ``relock_tb``: messages after a core reset (no longer XFAIL), messages across the end of a
       core reset, H1's case, retrain exits across lock's rise after a core reset, power-up from
       random states, each swept in 125 ps steps with the word clock running and stopped
   * - G3 and H2, medium
     - every lost original clears its own entry: a synchronized CRC-failed flit or a flit dropped
       by framing while synchronized clears entry ``expected`` and advances it, whether the window
       is armed or not; ``newest`` moves with it only while the window is not armed (plan "Replay
       matching", with the rule's limits)
     - ``tb_replay`` (H2's case, two and three lost originals in a row while armed, drops by
       framing armed and not, ten cases in all), ``+test=replay`` (originals dropped by framing in
       both directions' second lap, and their replays)

The ECO
-------

``flow/eco13_patch.py`` compares 1.2's final netlist, with 1.2's spare flops under the names of the
registers that they hold, against the synthesis of 1.3's RTL: changed register, gate and port
inputs are found by three passes of random simulation (131,072 bits each) and each changed cone is
copied down to nets that 1.2 already carries. ``flow/eco13.tcl`` puts the patch into 1.2's final
database with every cell of 1.2 locked, ``flow/eco13_repair.tcl`` repairs setup and hold with the
ECO's own cells alone (every cell of 1.2 dont_touch), and ``flow/eco13_finish.tcl`` fills, extracts
and writes the final database (``runs/33_functional_eco_1_3.rst``). Figures of
``build/eco_1_3/figures.rpt`` (``flow/eco13_report.py``) of run ``f2``, the released layout (built
at ``bc3dd24``; ``f1``'s, where they differ, in brackets):

.. list-table::
   :header-rows: 1

   * - figure
     - f2
   * - changed register, gate and port inputs
     - 243
   * - registers added
     - 34: in each direction the lane map's ``abort_due`` and ``drop_on``, the replay stage's
       ``drop_delay[4:0]`` and ``newest_next[7:0]``, and the two stages of
       ``u_fifo.u_marker_rst_sync``; and 6 clock gates (``eco13_gate_0`` to ``_5``, named
       ``eco11_gate_N`` in the patch, of the master of the nearest gate of 1.2) for
       ``newest_next`` and ``newest[2:0]``
   * - registers removed
     - 8: ``message_seen`` of each lane FIFO (1.1's flops, removed), and ``toggle_offset`` and the
       two ``u_seen_sync`` stages of each (1.2's spare flops, returned to the pool)
   * - cells added (fill aside)
     - 985 (872): 819 by the patch, 166 (53) by the repair: 145 buffers (BUFx2 to BUFx12f), 19
       inverters and 3 tie cells
   * - cells removed
     - 448 (1.1's and 1.2's gates left driving nothing; the sign-off's ``frozen`` counts the same)
   * - cells of 1.2 moved, resized
     - 0, 0
   * - spare cells
     - 95 that 1.2 used returned to the pool with their inputs tied (6 flops among them); in use
       169 in 1.2, 74 in 1.3; free 1,106 in 1.2, 1,201 in 1.3 (154 flops)
   * - nets rerouted (wires or vias differ)
     - 2,615 of 116,744 (2,505 of 116,631)
   * - placed cell area, fill aside
     - 76,279.7 um2 in 1.2, 76,345.7 um2 in 1.3 (+66.0 um2; ``f1`` +54.4 um2)
   * - flow, ``clk`` setup at SS / hold at FF, after fill
     - +20.0 / +10.3 ps (+21.7 / +9.4 ps; 1.2: +27.1 / +10.3 ps); capture and shift setup
       +5,498 ps, hold +10.3 ps; ``wclk_a``, ``wclk_b``, ``hclk`` setup +473.6, +334.4, +703.3 ps
       (``build/checks_eco13/setup_slow_ends.rpt``)

Build and verdict
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - base layout
     - release 1.2, run ``m1``, rebuilt by ``make metal-eco`` (final DEF sha256 ``10ec7d0d...``,
       byte for byte ``m1``'s)
   * - layout runs
     - ``f1`` (commit ``1d381c5``) and ``f2`` (commit ``bdfdeef``, rebuilt unchanged by every
       later commit) in ``runs/runs.csv`` (``runs/33_functional_eco_1_3.rst``)
   * - final DEF and its sha256
     - ``build/eco_1_3/final/d2dcap.def`` of ``f2``,
       ``927bb36ee4d190646041aa9b3c7d71678b5216a4890c37a05415470928b51ac4``, the same in the working
       tree, the ``--record`` run's and the ``--release`` run's builds
   * - sign-off runs
     - ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``8c1020e``, whose
       ``build/`` held copies of the stages of 1.0 to 1.3 built in the working tree from the same
       files (each stood by its content stamp), 30 min 50 s; then ``make signoff
       SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of the release commit ``75ee72b``
       (which adds the record) with an empty ``build/``, 50 min 59 s with the layout of 1.0 to 1.3
       rebuilt from the committed files
   * - sign-off verdict
     - ``--release``: SIGNOFF PASS, 31 checks passing, ``record`` (19 of 19) and ``frozen`` (6 of
       6) among them; ``antenna``, ``levels`` and ``faults`` not applicable
       (``runs/signoff_f2_release.txt``). ``--record``: SIGNOFF PASS, 30 checks
       (``runs/signoff_f2.txt``). Figures: setup at SS +27.3 ps (``xtrig_in[2]`` port path), hold
       at FF +10.0 ps, shift +5,551 / +10.0 ps; ``clocks`` worst clock slew 44.7 ps at TT against
       60; ``electrical`` worst pin slew at SS 317.7 ps (a pin of 1.2) against 320, the new pin
       ``eco13_303/A`` at 268.6 ps at TT; ``ir`` 1.75% VDD and 1.67% VSS; power 313.8 mW;
       ``size`` 88,535 cells (88,391 logic cells, 24,079 registers); coverage 99.66% and 99.40%;
       mutants 93% and 95%; ``frozen``: cells added 985, removed 448, resized 0, moved 0, nets
       rerouted 2,615
   * - the first sign-off and its fix
     - ``--record`` of ``1d381c5`` (run ``f1``) gave SIGNOFF FAIL on ``clocks`` (29 sinks of a
       ``wclk_b`` leaf at up to 192.3 ps of clock slew at TT against 60 ps, from the four new
       reset synchronizer flops, placed about 150 um north of their leaf) and ``electrical`` (two
       new pins at 320.3 ps against 320 ps), ``runs/signoff_f1.txt``. ``bdfdeef`` moves new
       registers that lie far from the leaf that they take beside it, and works the ECO's nets to
       90% of the slew limit (run ``f2``)
   * - hand-off
     - ``make handoff`` at ``bc3dd24`` (51 files): ``reports/lef_1_2.txt``, ``lef_1_1.txt`` and
       ``lef_1_0.txt`` find the abstract LEF byte for byte equal to 1.2's, 1.1's and 1.0's
       (sha256 ``d78b9191...``), and the views check passes against 1.3's final DEF
   * - the project's checks of 1.3's layout
     - at ``bc3dd24`` in the working tree: ``check-eco13`` (routing, slack, capture, shift),
       ``scan-eco13`` (16 chains flushed with lock high and low, the cut chain failing as it must)
       and ``equiv-eco13`` (proved equal to 1.3's RTL; the XOR-to-XNOR copy found different) pass
   * - CI
     - ``.ci/run`` on a fresh clone of ``bc3dd24`` with an empty HOME, alone on the 15-core machine:
       passed in 16 min 36 s (every branch: the chain 1.0 to 1.3, the flow's checks, the early check,
       equivalence and scan flush, 1.3's tests, the 22 new cases failing on 1.2, the function
       checks)

Weaknesses and what was not run
-------------------------------

- The four new reset synchronizer flops have an asynchronous reset and no scan twin in the kit, so,
  like the block's other reset synchronizers, they are in no scan chain; the other 30 new
  registers are.
- The patch finds changed inputs by random simulation (three passes of 131,072 bits); the
  sign-off's ``equiv`` and ``rtl`` and the project's own equivalence (``make equiv-eco13``) are
  the proof. The project's check ended INCONCLUSIVE on ``f1`` and on ``f2`` before ``bc3dd24``:
  the four ``u_marker_sync`` registers that the ECO keeps from 1.2 carried 1.2's type suffix
  (``$_DFF_P_``), 1.3's synthesis writes ``$_SDFF_PP0_`` now that they have a reset, and without
  the pair eqcheck's search through the synthesis stages ran out of its budget (it then named
  1,002 registers without partner). ``tools/equiv/layout_names.py`` gives them the synthesized
  names in the check's copy of the netlist; the names guide the search and prove nothing.
- The sign-off's ``rtl`` check notes that 496 of its 77,684 compare points rest on 20,000 random
  cycles rather than a proof (CRC slices among them); its ``equiv`` check and the project's
  ``equiv-eco13`` are full proofs. 1.2's excerpts do not carry that note, so whether it held there
  too was not read.
- 154 spare flops stay unused and are in no scan chain.
- After a core reset in a lock loss with the word clock stopped, a message decoded while lock is
  low marks the third word after relock, not the first; ``phy.rst`` now counts the PHY's 7 word
  cycles on the running word clock.
- The replay case has no half-width degrade drop whose replay is compared; the framing case has
  degrade drops without NAKs.
- Of 1.3's lane map rule, a few single broken codes still clear the synchronized state where the
  LFSRs are in step (plan, "Synchronized state", table), and several broken codes in a row can
  defeat it.

Release 1.2
===========

Release 1.2 fixes, as far as a metal-only change allows, four faults that a functional review of
1.1's RTL found (``design_review.rst``, G1 to G4): descramblers left out of step by a framing
error while the direction stays synchronized (G1), a marker lost across a core reset with the
word clock stopped (G2), a false replay mismatch after two lost originals in a row (G3), and
``xtrig_out`` high for up to a cycle of reset (G4). It is a metal-only ECO on the routed layout of
1.1 (``runs/32_metal_eco.rst``): 1.1's spare cells are rewired on the via layers V1 to V6 and the
metal layers M2 to M7, and every cell of 1.1, its place and the fill stay.

The ECO's form
--------------

The tree's RTL, constraints, model, tests and scripts of release 1.1 stay as they were, so that
``make`` still builds 1.1's database (its final DEF byte for byte that of run ``e1``, sha256
``3b038df7...``), and ``signoff/d2dcap.toml`` stays 1.1's configuration. 1.2's changes to the
sources are two patches in ``eco/`` (``eco/README.rst``): ``rtl.patch`` (RTL and the one new
constraint) and ``tests.patch`` (model, unit benches, the top-level bench, the regenerated cases
and ``design.json``), which make applies to a copy in ``build/metal_eco/src``. The ECO is
``flow/metal_eco.tcl`` on 1.1's final database (``make metal-eco``), and it has its own sign-off
configuration, ``signoff/d2dcap_eco.toml`` (name ``d2dcap_eco``): the locked limits and the bump map
of 1.1, the patched RTL's synthesis as ``files.synth``, 1.2's constraints in its modes, and a
``[frozen]`` table with 1.1's final DEF as its start, keeping ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, holding the layers M8, M9, V7 and V8 unchanged,
with goals of no cell added, removed, resized or moved. ``make signoff`` now runs this
configuration; ``make signoff-1-1`` runs 1.1's.

``tests.patch`` alone on 1.1's sources shows the nine new cases failing (``make
eco-cases-on-1-1``, ``eco/new_cases.txt``); with ``rtl.patch`` too, each passes, but for the two
listed misses below, which fail on both.

Faults and what was built
-------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - built in 1.2
     - left open, and the fix it needs
   * - G1, high
     - the fallback: a word that breaks the framing clears the synchronized state until the next
       retrain exit, so that no flit descrambled out of step is counted, matched or traced as
       synchronized
     - keeping the LFSRs in step through a dropped flit, which users want: built from the lane
       map's spares it missed setup by 269 ps; its RTL is ``eco/open/g1_in_step_rtl.patch``, for a
       functional ECO. The in-step checks run as ``dropped_flit_in_step``, a listed miss. Also a
       broken first word of a retrain exit's switch flit, which moves the exit to the next flit
   * - G2, high
     - the lane FIFO sends its own toggle, reset with the core, whose first message after a core
       reset is the inverse of the word side's last value read back through ``u_seen_sync``: a
       core reset during a lock loss with the word clock stopped, and power-up from every
       word-side state, now mark one word
     - a message decoded 0 to 2 core cycles after a core reset still marks two words, as in 1.1
       (``relock_tb``'s run of its own, a listed miss). Its fix clears the word side's toggle
       flops asynchronously with the core reset, and no spare flop has an asynchronous reset
   * - G3, medium
     - a CRC-failed original clears entry ``expected`` and moves ``newest`` and ``expected`` on
       two cycles after its status, so each lost original in a row clears its own entry
     - an original dropped by framing is still not taken as lost: its fix, a valid bit write on
       the abort with ``expected`` held on the address, missed setup by 0.3 to 0.7 ns from spares
   * - G4, medium
     - ``xtrig_out`` is gated with ``rst_n`` at the pins
     - none

The ECO
-------

The patched RTL is synthesized with the spare cells' masters alone, ``flow/spare_patch.py`` finds
the register, gate and port inputs whose function changed (random simulation on 131,072 bits) and
copies each changed cone down to nets that 1.1 already carries, and ``flow/metal_eco.tcl`` builds
it from spares near the logic in two passes, the second weighing each net by the slack after the
first pass's route (``runs/32_metal_eco.rst``). Figures from ``build/metal_eco`` of run ``m1``:

.. list-table::
   :header-rows: 1

   * - figure
     - m1
   * - changed inputs
     - 50 (lane map 6, lane FIFO marker synchronizer 2, replay ``newest`` and ``expected`` 32
       and their six clock gate enables, ``xtrig_out`` 4)
   * - spare flops that take a register
     - 22, each in the scan chain of its clock (chains 5, 9, 11, 12, 13 and 14 grow); 4 of them
       moved to a ``clk`` leaf net from a leaf net of another clock root
   * - spares used, of 1,360
     - 169: SDFHx1 22, INVx1 36, INVx2 4, NAND2x1 15, NOR2x1 25, AOI21x1 6, OAI21x1 6, AO22x1 22,
       AOI22x1 5, BUFx2 5, BUFx4 23 (19 buffers stand between a net of 1.1 and the ECO's loads, 8
       along five long ECO nets)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets whose wiring changed
     - 398 (``flow/metal_eco_wires.py``; ``make metal-eco-wires``)
   * - wire length removed / added, M2 to M7 (um)
     - M2 774 / 958, M3 1,063 / 1,467, M4 1,106 / 1,552, M5 443 / 1,186, M6 715 / 2,233,
       M7 206 / 1,383; M1, M8 and M9 no wire changed, the supply grid unchanged
   * - vias removed / added
     - V1 2,509 / 2,648, V2 2,998 / 3,477, V3 1,063 / 1,562, V4 352 / 835, V5 140 / 500,
       V6 82 / 454; V7 and V8 none
   * - flow, ``clk`` setup at SS / hold at FF
     - +27.1 / +10.3 ps (1.1: +26.4 / +10.3 ps)

Build and verdict
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``be931fa``: the layout and flow of ``a7524eb`` with the figures of its ``--record`` run in
       ``runs/signoff.csv``; the commits after it change only documents and records
   * - base layout
     - release 1.1, run ``e1``, rebuilt by ``make`` (1.0 from history, then 1.1's ECO); final DEF
       sha256 ``3b038df7...``, byte for byte ``e1``'s, in a clean checkout too
   * - layout run
     - ``m1`` in ``runs/runs.csv`` (``runs/32_metal_eco.rst``)
   * - final DEF and its sha256
     - ``build/metal_eco/final/d2dcap.def``,
       ``10ec7d0dcf140626e4e634164bade734ee68d356c0f9608380d42c96bf1c4427``, the same from a clean
       checkout of ``a7524eb`` and from the working tree
   * - sign-off runs
     - ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``a7524eb``, whose
       ``build/`` held 1.0's and 1.1's layouts from the run before it (their stages stood by their
       content stamps, and the final DEF of 1.1 is byte for byte ``e1``'s), the ECO, the GDS and all
       checks run anew (72 min 27 s); it wrote ``runs/signoff.csv``, committed as ``be931fa``. The
       same run of ``420b7c2`` failed ``rtl`` (54 registers, ``runs/32_metal_eco.rst``)
   * - sign-off verdicts
     - ``--record``: SIGNOFF PASS, 30 checks passing, ``frozen`` 11 of 11 among them (no cell added,
       removed, resized or moved; 398 nets rerouted), ``antenna``, ``levels``, ``faults`` and
       ``record`` not applicable (``runs/signoff_m1.txt``). Setup at SS +28.3 ps, hold at FF
       +10.0 ps, drop 1.75% VDD and 1.67% VSS, power 313.7 mW, coverage 99.65% and 99.39%,
       mutants 90% and 95%. ``--release`` of the release commit ``be931fa``, on the build of the
       ``--record`` run (the same final DEF): SIGNOFF PASS, 31 checks passing, ``record`` and
       ``frozen`` among them, ``antenna``, ``levels`` and ``faults`` not applicable, the same
       figures, checks in 1 h 9 min 21 s (``runs/signoff_m1_release.txt``). Release 1.2 is signed off
   * - hand-off
     - ``make handoff`` on the build of ``m1`` (working tree of ``c833dd9`` with the hand-off's
       constraint fix of the next commit) wrote 50 files in 3 min 11 s at 4 jobs; its
       ``reports/lef_1_1.txt`` and ``reports/lef_1_0.txt`` find the abstract LEF byte for byte equal
       to 1.1's and 1.0's (sha256 ``d78b9191...``), and the views check passes against 1.2's final
       DEF
   * - project's own checks
     - pass in ``make ci`` on ``0a3cddf`` (36 min 9 s, a sign-off run sharing the machine): the
       flow's checks of 1.2's layout, the early check, equivalence of 1.2's netlist with the
       patched RTL, the scan flush, the patched sources' tests, the new cases on 1.1's RTL and the
       function checks of ``signoff/d2dcap_eco.toml``

Weaknesses and what was not run
-------------------------------

- The parts of G1, G2 and G3 in the table above stay open, with the two listed misses that the
  lane tests report as XFAIL (``dropped_flit_in_step``, ``relock_tb``'s messages after a core
  reset).
- The patch finds changed inputs by random simulation (131,072 bits); the sign-off's ``equiv`` and
  ``rtl`` checks are what prove the layout equal to the patched RTL.
- CI was not run alone on the machine.
- 1.1's own configuration was not signed off again for release 1.2; its figures are those of its
  release.

Release 1.1
===========

Release 1.1 fixes two faults of 1.0's lock-loss path, both of which stop the block from capturing
correctly after a link retrains, and settles five weaker findings of the same functional review of
1.0's RTL against the specification (``design_review.rst``, F1 to F7). It is built as a scripted
ECO on the routed layout of 1.0 (``runs/31_functional_eco.rst``): the outline, the pins, the north
pin order and every placed cell of 1.0 stay as they were, and spare cells go into free sites for
later metal-only fixes.

Build and verdict
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``f3ed3b2``: the layout and flow of ``d3885c1`` with the figures of its ``--record`` run in
       ``runs/signoff.csv``; the commits after it change only documents and records
   * - base layout
     - release 1.0, run ``r15`` of commit ``771ea9b``, rebuilt from history by ``make`` into
       ``build/base/`` (final DEF sha256 ``37a7b2d3...``, byte for byte ``r15``'s)
   * - layout run
     - ``e1`` in ``runs/runs.csv`` (``runs/31_functional_eco.rst``)
   * - final DEF and its sha256
     - ``build/final/d2dcap.def``, ``3b038df7cf881953ecc462711237afa02d3d69cf8308f246423ec88dcce12378``
   * - sign-off runs
     - ``make signoff SIGNOFF_FLAGS="--record -j 4"`` from a clean checkout of ``d3885c1`` with
       an empty ``build/``, which wrote ``runs/signoff.csv``; then ``make signoff
       SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of ``f3ed3b2`` with an empty
       ``build/``, the locked limits beside it and nothing else running (2 h 18 min 51 s, layout
       included)
   * - sign-off verdicts
     - ``--release``: SIGNOFF PASS, 31 checks passing, ``frozen`` and ``record`` among them, and
       ``antenna``, ``levels`` and ``faults`` not applicable (``runs/signoff_e1_release.txt``);
       ``--record``: SIGNOFF PASS, 30 checks passing, ``record`` not applicable
       (``runs/signoff_e1.txt``). Both built the final DEF above. Release 1.1 is signed off
   * - project's own checks
     - the flow's checks of the final layout (``check-routed``, ``check-capture``,
       ``check-shift``) and the base's (``check-bumps``, ``check-placed``), the sign-off's early
       check on the final DEF, ``tools/equiv/run.sh`` (the final netlist proved equal to the RTL)
       and the scan flush of all 16 chains pass in ``make ci`` (CI on ``d3885c1``, 98 min 40 s); ``make handoff``
       at ``d3885c1`` (tree clean, 2 min 40 s on the built layout), and again at ``f3ed3b2`` on the
       build of its ``--release`` run (2 min 2 s), each wrote 49 files, and their
       ``reports/lef_1_0.txt`` finds the abstract LEF byte for byte equal to the one that the
       flow of ``771ea9b`` writes from 1.0's final database (sha256 ``d78b9191...``), and
       ``reports/views_check_1_0.txt`` passes the 1.1 views against 1.0's final DEF

Faults fixed
------------

.. list-table::
   :header-rows: 1

   * - finding
     - outcome in 1.1
     - cases (failing on 1.0, passing on 1.1)
   * - F1: a sideband message decoded while the word domain is in reset marked no word, so a
       retrain exit was lost (no synchronization afterwards) or a map update never applied
     - fixed: the lane FIFO holds the marker in ``marker_pending`` through the word reset and
       writes it with the first word after it; the core side takes markers only once a message
       was decoded since its reset (``message_seen``)
     - ``tests/unit/lane/relock_tb.sv`` (message swept from 4 ns before lock rises to 6 ns after
       in 0.5 ns steps, word clock running and stopped); ``+test=relock_message``;
       ``tests/model/test_relock.py``
   * - F2: after a lock loss the lane map was loaded from the configuration at the start of the
       hold, not at its end
     - fixed: the restart request that reloads the map is held in every cycle of the word
       reset, so the last load takes the configuration at the rise of lock
     - ``+test=relock_map`` (new width and repair during three lock losses, MAP_A/B read back
       and flits checked); ``relock_tb``; ``test_relock.py``
   * - F3: a bad valid-lane code in mid-flit counted once in the RTL, twice by the
       specification's wording, more in the model
     - settled without an RTL change: the specification counts one framing error for each word
       that breaks the framing, and the model now agrees with the RTL
     - ``tests/unit/framing/run.sh`` (ten code sequences); ``+test=ahbcsr`` with broken flits;
       ``tests/model/test_framing.py``
   * - F4: an AHB transfer while ``hresetn`` was low was taken (a wait state, then OKAY with no
       request)
     - fixed: the raw ``hresetn`` masks the slave's transfer term, timed as an AHB input
     - ``tests/unit/ahb/run.sh``, ``test_transfer_in_fabric_reset``
   * - F5: a CTRL write with enable 1 in the cycle of a fire without rearm cleared STATUS.fired
       while the sequencer stayed halted
     - fixed: the fire wins in that cycle (enable 0, fired 1), as ``interface.rst`` now states
     - ``tests/unit/trace/run.sh``, ``tb_trig_ctrl`` (write swept over 13 offsets)
   * - F6: a flit completed just before a short lock loss could reach the replay history after
       its clear had ended
     - fixed: the history's window state, recorded state and valid-bit write take a clear 7
       cycles longer (``clear_tail``)
     - ``tests/unit/flit/tb_rx_relock.sv`` (192 lock losses, 78 left an entry on 1.0);
       ``test_relock.py``
   * - F7: the deskew window kept the valid lane's words from before a lock loss, giving spurious
       framing errors after relock
     - fixed: the restart clears the valid lane's bytes of the window
     - ``+test=relock_deskew``; ``relock_tb``; ``test_relock.py``

The PHY's behavioural model (``tb/``) now does what its specification allows and the 1.0 bench
did not: it delivers sideband messages while lock is low and changes its static configuration
during a lock loss. The top-level bench runs these cases in ``+test=reset_lock``.

For integration
---------------

``integration.rst`` (Release 1.1) gives the detail. What changes: the netlist, SPEF, GDS and
Liberty models; ten new scan registers, which lengthen chains 0, 1, 7, 8 and 10 and turn chains 0
and 1 to a true output; ``hresetn``'s release, now timed as an AHB input against ``hclk``; and
1,360 spare cells. What does not: the outline, the abstract LEF (pins, layers, blockages), the
north pin order, the supply straps and bump map, the placement of every cell of 1.0, the core
clock tree, the constraints' clocks and port budgets other than ``hresetn``, and the registers'
addresses and fields.

The ECO
-------

The sign-off's ``frozen`` check compares the final DEF with 1.0's (``r15``) and gives these
figures; ``runs/31_functional_eco.rst`` tells how the ECO stage made them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - what it is
   * - ``cells_added``
     - 1,517
     - 1,360 spare cells, 138 gates and 10 registers of the fixes, 7 hold buffers and 2 slew
       buffers of the repair
   * - ``cells_removed``
     - 126
     - gates of 1.0 whose outputs drove nothing once the changed inputs took their new logic
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - every placed cell of 1.0 is where it was
   * - ``nets_rerouted``
     - 982
     - nets whose wires differ from 1.0's: the 346 nets of the patch that the ECO stage routed
       again, the spares' 85 tie nets and the leaf clock nets that took spare flops, and nets
       that the router moved aside

The patch changes 78 register and macro inputs: the deskew window's 24 valid-lane bits of each
direction (F7), the lane FIFO's restart request (F2), word marker and written marker bit (F1),
the replay stage's armed, recorded and valid-write registers (F6), the trigger enable and fired
flags (F5) and 16 bits of the AHB slave's state and pending transfer (F4). In the flow's timing
of the final layout ``clk`` has +26.4 ps of setup at SS (1.0: +36.7 ps) and +10.3 ps of hold at
FF (1.0: +10.3 ps), and ``hclk`` +703.6 ps (1.0: +1004.6 ps), since ``hresetn`` is now timed into
the AHB slave as an AHB input.

Spare cells
-----------

There are 1,360 spare cells (1.25% of the logic cells, 166 um2) in 57 groups: 40 sized at 1% of
the logic cells of their region and 17 of one set for registers that were farther than 40 um
from a group. Every register lies within 39.6 um of a group's centre. Each set holds two scan
flops on the nearest leaf clock net, NAND2, NOR2, inverters, buffers, AOI21, OAI21, AO22 (with an
inverter, the kit's 2:1 mux) and AOI22, all inputs on a tie cell and outputs open, named
``spare_*``. A metal-only fix can use them: it takes their inputs off the tie net and wires them
in metal alone (``integration.rst``, Spare cells; ``runs/30_spare_cells.rst``).

Results
-------

From the ``--release`` sign-off run of ``f3ed3b2`` (``runs/signoff_e1_release.txt``), against the
requirements' targets:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.1
   * - ``clk`` at 1.35 GHz, setup at SS with OCV, functional mode
     - >= 0
     - +27.7 ps (``xtrig_in[2]`` to ``u_trig.xtrig_in_q[2]``)
   * - hold at FF, functional and shift modes
     - >= 0
     - +10.0 ps
   * - shift mode (10 ns), setup at SS and hold at SS
     - >= 0
     - +5551.1 ps (``hresetn``, now timed as an AHB input), +23.0 ps
   * - static IR drop, VDD and VSS, and at the PHY supply pins
     - <= 2%
     - 1.75% and 1.67%; 1.75% and 1.51% at the PHY
   * - SLVT share of standard cells
     - <= 28%
     - 11.58% (count of the final DEF, fillers, decaps and taps aside)
   * - trigger latency (bench)
     - <= 6 cycles
     - 5
   * - peak cycles per flit, lost flits (bench)
     - <= 8.0, 0
     - 8.00, 0
   * - coverage, lines and branches
     - >= 90%
     - 99.65%, 99.38%
   * - mutants caught, all and control
     - >= 85%, 70%
     - 90%, 95%
   * - cells (synthesized), die area
     - about 88,000; <= 119,420 um2
     - 88,277; 119,411.5 um2
   * - power in the sign-off's workload
     - (reported)
     - 313.7 mW, 260.7 mW of it in the macros (1.0: 313.5 mW)

Known weaknesses
----------------

- The ECO's patch finds the nets of 1.0 to reuse by random simulation, so the flow alone would
  not notice a reuse that agrees on every random word but not in general. The sign-off's
  ``equiv`` and ``rtl`` and the project's equivalence of the final netlist with the RTL prove the
  result. The first ECO run failed ``equiv`` on a fault of the ECO stage, which inverted
  ``u_csr.fired_q``'s new function (``runs/31_functional_eco.rst``).
- The 170 spare flops are in no scan chain, so scan does not test them until a fix uses them.
  Their clock pins load 82 leaf nets of the core tree.
- ``hclk`` has 300 ps less setup slack than in 1.0, since ``hresetn`` is timed into the AHB slave
  as an AHB input (+703.6 ps in the flow).
- Four mutants survive the bench, the same four as in 1.0: two in the saturation of the 32-bit
  event counters (``rtl/d2d_csr.sv``), which the bench cannot reach in under 2^32 events and the
  register slave's unit bench catches, and two that change no output
  (``rtl/d2d_replay_match.sv``, ``rtl/d2d_match_bank.sv``), which ``tests/formal`` proves.
- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps. The
  chip's bumps and package add their own drop (``integration.rst``).
- The DRC deck ran on the windows that the sign-off draws, not on the whole die.
- The SRAMs have typical views only, so every SS and FF figure through them, in the flow, the
  sign-off and the block's Liberty models, is an estimate with 10% derate each way. The macro
  powers for IR are estimates.
- The block's Liberty models carry clock-to-output arcs on ``scan_out[2]`` to ``scan_out[15]``
  and setup and hold arcs on ``rst_n``, because the model writer leaves out the constraints'
  path exceptions that end at a pin (``integration.rst``).
- The requirements ask that an ECO's RTL and test changes stand as a patch in ``eco/`` with a
  sign-off configuration of its own; this release edits the sources in place, rebuilds 1.0 from
  commit ``771ea9b`` and carries ``[frozen]`` in the project's one configuration (README).

Release 1.0
===========

Release 1.0 of ``d2dcap`` is the first hand-off of the block to chip integration: the passive UCIe
link capture front end, flat in ASAP7 at 1.35 GHz, with its 36 SRAM macros and the receive PHY tap
macro ``d2d_rxphy`` placed inside it. ``integration.rst`` tells the chip team how to place, power,
time and test it.

Build and verdict
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ``771ea9b`` (the layout and flow); the records and documents of the release follow in the
       commits after it, which change no file that the flow or the sign-off reads but
       ``runs/signoff.csv``
   * - layout run
     - ``r15`` in ``runs/runs.csv`` (``runs/29_release.rst``)
   * - final DEF and its sha256
     - ``build/final/d2dcap.def``, ``37a7b2d30e725cc18d3e1637ea3fb0eaa2bd12f84ca7373d86dc9a5ac070b07d``
   * - sign-off runs
     - ``make signoff SIGNOFF_FLAGS="--record ..."`` from a clean checkout of ``771ea9b``, and
       ``signoff run signoff/d2dcap.toml --release`` on the same build
   * - sign-off verdicts
     - ``--release``: SIGNOFF FAIL, 29 checks passing and ``record`` failing on the figures that
       ``runs/signoff.csv`` held from ``r14`` (``runs/signoff_r15_release.txt``);
       ``make signoff`` with ``--record``: SIGNOFF PASS, 29 checks passing, 5 not applicable
       (``runs/signoff_r15.txt``), its figures written to ``runs/signoff.csv``
   * - project's own checks
     - every flow check of ``make ci`` passes on ``r15`` (check-bumps, check-placed, check-clocks,
       check-routed, check-capture, check-shift), and the scan flush and the reset check run in
       ``make test``
   * - ``MANIFEST.txt``
     - written by ``make handoff`` under commit ``771ea9b`` (tree clean) and the DEF above

The block is signed off: the whole sign-off run of the release build gave ``SIGNOFF PASS``. The
``--release`` run on the same build failed only ``record``, which compared with figures recorded
before this layout existed. A later ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of ``a6f261b`` (the release commit with the records, an empty ``build/``, the locked limits beside
it and nothing else running) gave ``SIGNOFF PASS``: 30 checks passing, ``record`` among them, and
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, with the figures below. It took
31 min 39 s, layout included.

Contents
--------

- RTL of the block (``rtl/``), frozen at commit ``f106a56`` with ``N_MATCH`` = 6 matchers, and its
  top-level bench, unit benches and reference model (``tb/``, ``tests/``, ``model/``).
- The specification (``plan.rst``), the interface as seen at the ports and registers
  (``interface.rst``), the PHY tap macro (``phy.rst``), the design review (``design_review.rst``)
  and the integration notes (``integration.rst``).
- Constraints of the functional, shift and capture modes (``constraints/``).
- The implementation flow from synthesis to GDS (``flow/``, ``tools/``), the sign-off
  configuration and locked limits (``signoff/``), and the run records (``runs/``).
- The hand-off that ``make handoff`` builds from the final layout, listed below.

Hand-off files
--------------

``make handoff`` writes these into ``build/handoff/``. The release build's ``MANIFEST.txt`` gives
each file's sha256 and size under the release commit and the final DEF; the sha256 are not copied
here, since every build of the hand-off writes its own manifest.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target
   * - ``d2dcap.gds``
     - layout
     - ``gds``
   * - ``d2dcap.v``
     - final netlist
     - ``final``
   * - ``d2dcap_pg.v``
     - final netlist with power pins, for integration LVS
     - ``handoff-layout``
   * - ``d2dcap.spef``
     - parasitics, one extraction corner for SS, TT and FF
     - ``handoff-layout``
   * - ``d2dcap.lef``
     - abstract
     - ``handoff-layout``
   * - ``d2dcap_ss.lib``, ``d2dcap_tt.lib``, ``d2dcap_ff.lib``
     - timing models with the PHY inside
     - ``handoff-lib-ss``, ``handoff-lib-tt``, ``handoff-lib-ff``
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/capture.sdc``
     - constraints of each mode
     - ``handoff-copy``
   * - ``phy/d2d_rxphy.lef``, ``phy/d2d_rxphy_ss.lib``, ``phy/d2d_rxphy_tt.lib``, ``phy/d2d_rxphy_ff.lib``, ``phy/d2d_rxphy_stub.v``
     - PHY views written from the specification
     - ``views``
   * - ``north_pins.txt``
     - north pin order
     - ``handoff-copy``
   * - ``reports/timing/{func,shift,capture}_{ss,tt,ff}/summary.rpt``, ``paths.rpt``, ``ports.rpt``
     - timing summary by clock and path group, worst paths, port timing against the budgets
     - ``handoff-timing-MODE-CORNER``
   * - ``reports/ir/ir.rpt``, ``reports/ir/ir_map.png``
     - static IR drop at SS of each rail, at the PHY and at each SRAM, and the drop map
     - ``handoff-ir``, ``handoff-map``
   * - ``reports/views_check.txt``
     - the abstract and the timing models checked against the final DEF
     - ``handoff-check``
   * - ``MANIFEST.txt``
     - every file above with its sha256, size and target
     - ``handoff``

Results
-------

The targets and their measured figures are those of the README's table, which names the run of
each figure. From the whole sign-off run on ``r15`` (the ``--release`` run gave the same figures):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release figure
   * - setup at SS, functional mode
     - >= 0
     - +28.0 ps (TT +140.4 ps, FF +198.7 ps)
   * - hold at FF, functional and shift modes
     - >= 0
     - +10.1 ps
   * - shift mode (10 ns), setup and hold at SS
     - >= 0
     - +5592.6 ps, +23.0 ps
   * - static IR drop, VDD and VSS, and at the PHY supply pins
     - <= 2%
     - 1.75% and 1.67%; 1.74% and 1.51% at the PHY
   * - SLVT share of standard cells
     - <= 28%
     - 8.53% (flow, ``r15``)
   * - trigger latency (bench)
     - <= 6 cycles
     - 5
   * - peak cycles per flit, lost flits (bench)
     - <= 8.0, 0
     - 8.00, 0
   * - DRC and LVS
     - no class of error beyond a stock block's
     - none (245 of 1,225 windows); LVS 7 of 7

Known weaknesses
----------------

- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps. The
  chip's bumps and package add their own drop (``integration.rst``). The sign-off analyses the
  register files and history RAMs at their Liberty power (6.5 and 3.8 mW), above the
  specification's 3 and 2 mW.
- Four mutants survive the bench: two in the saturation of the 32-bit event counters
  (``rtl/d2d_csr.sv``), which the bench cannot reach in under 2^32 events and the register
  slave's unit bench catches, and two that change no output (``rtl/d2d_replay_match.sv``,
  ``rtl/d2d_match_bank.sv``), which ``tests/formal`` proves.
- The DRC deck ran on 245 of the die's 1,225 windows, as the sign-off draws them; the others were
  not run.
- The worst setup path at SS is the cross-trigger input ``xtrig_in[3]`` at +28.0 ps against its
  port budget.
- The SRAMs have typical views only, so every SS and FF figure through them, in the flow, the
  sign-off and the block's Liberty models, is an estimate with 10% derate each way. The macro
  powers for IR are estimates.
- The block's Liberty models carry clock-to-output arcs on ``scan_out[2]`` to ``scan_out[15]``
  and setup and hold arcs on ``rst_n`` and ``hresetn``, because the model writer leaves out the
  constraints' path exceptions that end at a pin; the chip must leave ``scan_out`` untimed in
  functional mode and treat the resets as asynchronous (``integration.rst``).
- The shift and capture timing reports are the same, because the kit's scan flop checks its data
  and scan inputs whatever ``scan_en`` holds; the two modes are not told apart by timing.
- The sign-off's drop analysis and the flow's differ by 0.1
  to 0.3 points on the same layout and powers (``runs/28_ir_grid.rst``); the hand-off's IR report
  is the flow's, at the specification's powers.
