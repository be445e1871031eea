===========================================
Run m1: the metal-only ECO of release 1.2
===========================================

Run ``m1`` is the layout of release 1.2: the fixes of G1 to G4 (``doc/design_review.rst``) built
from the spare cells of release 1.1's final layout (run ``e1``, ``runs/31_functional_eco.rst``),
on the metal and via layers alone. ``make metal-eco`` builds 1.1 as before (1.0 from history, then
1.1's functional ECO) and then:

1. ``flow/metal_eco_sources.sh`` copies the tree's sources of 1.1 into ``build/metal_eco/src`` and
   applies ``eco/rtl.patch`` and ``eco/tests.patch``.
2. The patched RTL is synthesized twice with ``tools/synth.tcl``: as the sign-off's reference
   netlist (``build/metal_eco/synth``), and with the spare cells' masters alone
   (``flow/spare_library.py`` lists every other cell as dont_use; ``build/metal_eco/synth_spare``).
3. ``flow/spare_patch.py`` runs ``flow/netlist_patch.py`` on 1.1's final netlist against the
   spare-only netlist: changed register, macro and port inputs are found by random simulation,
   and each changed cone is copied down to the nets that 1.1 already has.
4. ``flow/metal_eco.tcl`` builds the patch from spares in 1.1's final database, twice: a first
   pass, and a second in which each patch net weighs by the slack its cells had after the first
   pass's route. It writes ``build/metal_eco/final/`` (database, DEF, netlist, ``metal_eco.rpt``,
   ``registers.tsv``).

How the patch is built from spares
==================================

Each copied gate takes a free spare of its master, or of a master that gives its function with
inputs joined (a NAND2 from an OAI21, a NOR2 from an AOI21 or AOI22, an inverter from a NAND2 or
NOR2), first by nearness to the median of what it connects, then by moves and swaps that shorten
the patch's wires. A net of 1.1 that gains loads far from its driver, or whose driver has less
than 40 ps of slack, gives them to a spare buffer beside the driver, and a signal that 1.1 carries
on several nets is tapped on the copy with the most slack nearby. Nets of the ECO longer than
90 um get spare buffers along the way. A spare flop that takes a register keeps its clock net if
that net is of the register's clock, else moves to the leaf net of the nearest register of that
clock; it takes that register's scan enable and enters its chain just ahead of it. Spare cells
keep their names; a spare flop's output net takes its register's name. Logic of 1.1 that no longer
drives anything stays in place.

What it took
============

The first patch of the four fixes, as the findings' engineers wrote them, copied 265 gates and 16
registers, and setup at SS was -1,567 ps on 88 endpoints. The trials that led to ``m1`` were each
``make stage-metal-eco`` on the same 1.1 database; figures are the flow's ``clk`` setup at SS and
hold at FF (``build/metal_eco/final/timing.rpt``):

.. list-table::
   :header-rows: 1

   * - trial
     - gates, registers
     - setup
     - what it showed, and what followed
   * - G4 with the synchronized reset
     - 8, 0
     - -348.8 ps
     - the reset tree reaches the west-edge ``xtrig_out`` pins too late for their 370 ps budget;
       G4 gates with ``rst_n`` itself, which is asynchronous there
   * - all four, first RTL
     - 265, 16
     - -1,567 ps
     - spare flops took the clock of the first of 400 peers by name; they now take the root of
       their register's clock. Cones of 6 to 9 weak spares over groups 30 um apart, starting at
       late 1.1 nets (the replay's ``is_original``, the lane map's code decode)
   * - G1, G3 and G2 with G4, each alone
     - 266, 4; 85, 8; 31, 8
     - -540, -449, -226 ps
     - G2's crossing had no constraint yet; G1 and G3 were rewritten for the ECO
   * - G2 and G4, buffers for far and short-slack loads, slack-aware taps
     - 40 spares, 8 of them flops
     - +26.4 ps
     - as 1.1
   * - G3 rewritten (update one cycle after the valid bit write, carries registered)
     - 55, 14
     - +27.2 ps (alone)
     - drops by framing left open: with them -708 ps
   * - G2, G3 and G4
     - 81, 22
     - -36.1, then +24.3 ps
     - the stronger spare buffer first (-5.0 ps), then G2's toggle with the decoder's toggle as
       the last select
   * - G1 in step, rewritten
     - 166, 4
     - -269.0 ps
     - 1.1's layout has no net with the first, idle or illegal code decode, so the decode is
       rebuilt from the code bits in spares; the fallback instead (``eco/open`` keeps the in-step
       RTL for a later functional ECO)
   * - all four, ``m1``
     - 120, 22
     - +27.1 ps
     - hold +10.3 ps

Two faults of the patch tool were found on the way. ``netlist_patch.py`` pairs clock gates by
their first register, and the spare-only synthesis groups registers under its gates otherwise than
1.1 does, so four of the replay's six gate enables that G3 changes would have kept their old
function unseen; ``spare_patch.py`` now gives the new netlist 1.1's grouping before the comparison
(658 gates). And the 16,384 random bits missed the changed inputs of ``flit_sync`` and
``beat.sync`` of direction A's lane map, whose change needs one code of a byte with three other
conditions; with 131,072 bits all six lane-map inputs are found. The sign-off's ``equiv`` would
have failed on either.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - m1
   * - changed inputs
     - 50: per direction the lane map's ``sync``, ``flit_sync`` and ``beat.sync`` (G1), the lane
       FIFO's marker synchronizer input (G2), the replay's ``newest[7:0]`` and ``expected[7:0]``
       and the enables of their three clock gates (G3); the four ``xtrig_out`` pins (G4)
   * - registers built from spare flops
     - 22: per direction ``toggle_sent``, ``toggle_offset`` and ``u_seen_sync`` (two) of the lane
       FIFO, ``update`` and ``valid_addr_carry[7:2]`` of the replay stage
   * - spares used (of 1,360)
     - 169: 22 SDFHx1, 36 INVx1, 4 INVx2, 15 NAND2x1, 25 NOR2x1, 6 AOI21x1, 6 OAI21x1, 22 AO22x1,
       5 AOI22x1, 5 BUFx2, 23 BUFx4
   * - flow, ``clk`` setup at SS / hold at FF
     - +27.1 ps / +10.3 ps (1.1: +26.4 / +10.3)
   * - flow, ``wclk_a``, ``wclk_b``, ``hclk`` setup
     - +445.0, +492.9, +703.9 ps
   * - final DEF
     - sha256 ``10ec7d0d...``, the same from a clean checkout of ``a7524eb``

The checks of the project on ``m1``: ``check-metal-eco`` (routing 0 faults and 0 router
violations, no unconstrained endpoint, setup +27.1 ps and hold +10.3 ps in the functional mode,
capture and shift modes met), ``tools/equiv/run.sh`` (equivalent, and the copy with one XOR made an
XNOR different), the scan flush (all 16 chains with ``lock`` high and low; the cut copy fails as it
must), the sign-off's early check, every test of the patched sources, and the new cases failing on
1.1 (``eco/new_cases.txt``; the check also failed on a case that passes and on a name that has no
line, as it must).

The sign-off
============

The first ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout, of ``420b7c2``,
failed ``rtl``::

   FAIL  rtl          5 of 6 items passed, 2086 s
           fail registers: 54 of 24053 registers' next states differ from the RTL: u_rx_a.u_fifo.u_marker_sync.stage1_q, u_rx_a.u_replay.expected[0], ...

Every register it named was one that a spare flop holds, or one that such a register feeds. The
ECO stage had named each spare flop's output net after its register, so that the crossing check
could name the toggle that the lane FIFO sends; the spare flop has only an inverted output, so the
check paired the RTL's register with its complement. The nets are now named with ``_qn``, and the
crossing entry names that net. ``equiv``, which pairs registers freely, passed on both layouts.
Before that, a run of the checks on a layout with the nets unnamed failed ``crossings`` (the toggle
sent was a spare's name) and ``slack`` (``signoff/d2dcap_eco.toml`` still gave 1.1's constraints,
without the bound on the new crossing), both fixed in the configuration.

``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of ``a7524eb`` then gave
SIGNOFF PASS: 30 checks passing, and ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable (``runs/signoff_m1.txt``). Its ``build/`` held 1.0's and 1.1's layouts from the run of
``420b7c2``; their stages stood by their content stamps, and the ECO, the GDS and every check ran
anew, in 72 min 27 s. The figures it wrote to ``runs/signoff.csv`` are committed as ``be931fa``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - m1
     - e1 (release 1.1)
   * - setup at SS, functional mode
     - +28.3 ps (``xtrig_in[2]``)
     - +27.7 ps
   * - hold at FF, functional and shift
     - +10.0 ps
     - +10.0 ps
   * - output setup at SS (``xtrig_out`` through the new gate)
     - +109.2 ps
     -
   * - static drop, VDD / VSS
     - 1.75% / 1.67%
     - 1.75% / 1.67%
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 398
     - 1,517, 126, 0, 0; 982
   * - coverage, lines / branches; mutants, all / control
     - 99.65% / 99.39%; 90% / 95%
     - 99.65% / 99.38%; 90% / 95%

``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of ``be931fa``, on the build of
the ``--record`` run (the same final DEF), gave SIGNOFF PASS: 31 checks passing, ``record`` and
``frozen`` among them, and ``antenna``, ``levels`` and ``faults`` not applicable, with the same
figures (``runs/signoff_m1_release.txt``); the checks took 1 h 9 min 21 s.

What was not checked
====================

- The random simulation that finds the patch's changed inputs is not a proof; the sign-off's
  ``equiv`` and ``rtl`` are.
- The timing of G2's marker path against the PHY's 7-word rule rests on the plan's derivation and
  ``marker_tb`` (2.24 to 3.57 word cycles), not on a run at the worst clock ratio.
- CI was measured with a sign-off run sharing the machine (36 min 9 s on ``0a3cddf``).
