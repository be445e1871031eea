====================
Release 1.0 (draft)
====================

.. note::

   This is a draft. Every entry written as ``[to be filled in: ...]`` waits for the whole sign-off
   run of the release and is filled in from that run's record. Nothing in this draft states a
   result of that run.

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
     - ``[to be filled in: commit of the release, from MANIFEST.txt]``
   * - layout run
     - ``[to be filled in: run name in runs/runs.csv]``
   * - final DEF and its sha256
     - ``[to be filled in: from the header of MANIFEST.txt]``
   * - sign-off run
     - ``[to be filled in: signoff run signoff/d2dcap.toml --record, its folder and commit]``
   * - sign-off verdict
     - ``[to be filled in: SIGNOFF PASS, OPEN or FAIL, and the open or failing checks]``
   * - project's own checks (scan flush, four-state reset check, flow checks)
     - ``[to be filled in: result of make signoff's scripts]``
   * - ``MANIFEST.txt`` sha256
     - ``[to be filled in]``

If the verdict is not ``SIGNOFF PASS``, the release goes out as not signed off, with every open
item of ``signoff/pending`` listed below under known weaknesses with the run's figure.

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
each figure. For the release they come from the release's sign-off run:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release figure
   * - setup at SS, functional mode
     - >= 0
     - ``[to be filled in]``
   * - hold at FF, functional and shift modes
     - >= 0
     - ``[to be filled in]``
   * - shift mode (10 ns), setup and hold
     - >= 0
     - ``[to be filled in]``
   * - static IR drop, VDD and VSS, and at the PHY supply pins
     - <= 2%
     - ``[to be filled in]``
   * - SLVT share of standard cells
     - <= 28%
     - ``[to be filled in: flow run]``
   * - trigger latency (bench)
     - <= 6 cycles
     - ``[to be filled in]``
   * - peak cycles per flit, lost flits (bench)
     - <= 8.0, 0
     - ``[to be filled in]``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - ``[to be filled in]``

Known weaknesses
================

These stand as of the whole sign-off run on ``r14`` (commit ``f8af113``, ``runs/27_whole_signoff.rst``)
and ``signoff/pending``. The release's sign-off run may close or change them:
``[to be filled in: the list as that run leaves it]``.

- **Static IR drop is open.** The sign-off run on ``r14`` found 5.08% on ``VDD`` and 4.29% on
  ``VSS`` against 2%, and 3.28% and 2.83% at the PHY supply pins, the worst at the FIFO register
  files over the PHY keep-out. The sign-off gives each SRAM its Liberty power in the bench's
  workload plus the limits' ``macro_mw``; the project's estimate with the specification's SRAM
  powers read 3.91% and 3.58% on ``r14``. Both rails stand in ``signoff/pending``. The next grid
  planned is M8 every 5 um over the FIFO row and the centre band.
- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps. The
  chip's bumps and package add their own drop (``integration.rst``).
- Four mutants survive the bench: two in the saturation of the 32-bit event counters
  (``rtl/d2d_csr.sv``), which the bench cannot reach in under 2^32 events, one in the replay
  history read qualifier (``rtl/d2d_replay_match.sv``) and one in the match bank's first-beat flag
  (``rtl/d2d_match_bank.sv``).
- The DRC deck ran on 245 of the die's 1,225 windows, as the sign-off draws them; the others were
  not run.
- The core clock tree's skew at SS is 57.1 ps in the flow's measure on ``r14``, under the flow's
  own limit of 60 ps with little margin.
- The SRAMs have typical views only, so every SS and FF figure through them, in the flow, the
  sign-off and the block's Liberty models, is an estimate with 10% derate each way. The macro
  powers for IR are the specification's estimates.
- The block's Liberty models carry clock-to-output arcs on ``scan_out[2]`` to ``scan_out[15]``
  and setup and hold arcs on ``rst_n`` and ``hresetn``, because the model writer leaves out the
  constraints' path exceptions that end at a pin; the chip must leave ``scan_out`` untimed in
  functional mode and treat the resets as asynchronous (``integration.rst``).
- The shift and capture timing reports are the same, because the kit's scan flop checks its data
  and scan inputs whatever ``scan_en`` holds; the two modes are not told apart by timing.
- ``tests/flow/ir_estimate.tcl`` (``make ir-estimate``) takes ``macro_mw`` of the limits file as
  each macro's whole power, but the locked limits now hold only the sign-off's additions
  (2.2 mW for a trace RAM, nothing for the register files and history RAMs). On ``r14``, with the
  limits of commit ``951e423``, it reads 3.87% and 3.58%, and 2.73% and 2.60% at the PHY, in place of the 3.91%, 3.58%, 2.26% and
  2.18% that the specification's powers give, which ``make handoff``'s IR report reproduces.
- The outline in ``plan.rst`` (RTL freeze) and the README, die 486.00 x 245.16 um and core
  481.68 x 240.84 um, is not the one the floorplan built: the final DEF of ``r14`` has a die of
  486.54 x 245.43 um and a core of 482.22 x 241.11 um (``integration.rst``).
