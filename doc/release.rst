===========
Release 1.0
===========

Release 1.0 of ``d2dcap`` is the first hand-off of the block to chip integration: the passive UCIe
link capture front end, flat in ASAP7 at 1.35 GHz, with its 36 SRAM macros and the receive PHY tap
macro ``d2d_rxphy`` placed inside it. ``integration.rst`` tells the chip team how to place, power,
time and test it.

Release
=======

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
before this layout existed; the ``--record`` run wrote this layout's figures, and a ``--release``
run against them has not been run.

Contents
========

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
==============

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
=======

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
================

- The ``--release`` run failed ``record`` only: ``runs/signoff.csv`` held the figures of ``r14``
  (power 438.99 mW with the earlier limits' macro powers, worst setup 83.42 ps). The run with
  ``--record`` wrote this layout's figures in their place; a ``--release`` run against them has
  not been run.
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
- The sign-off's drop analysis (the installed ``openroad``) and the flow's (laypnr) differ by 0.1
  to 0.3 points on the same layout and powers (``runs/28_ir_grid.rst``); the hand-off's IR report
  is the flow's, at the specification's powers.
