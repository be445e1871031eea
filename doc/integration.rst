=================
Integration notes
=================

``d2dcap`` is delivered as a flat hard block in ASAP7 with the PHY tap macro ``d2d_rxphy`` placed
inside it. The analyzer carries two copies, one per tapped module. They share the core clock and
the cross-trigger wires and nothing else. This note is what the chip team needs to place, power,
time and test the block. Figures that change from one layout to the next (slack, drop) are not
copied here: they stand in the hand-off reports, in ``runs/runs.csv`` and in the run records under
``runs/``, each with the run that made it. The README gives the sign-off verdicts of each release
and what stands open.

Release 1.4
===========

Release 1.4 is a new layout of the block (``release.rst``): the RTL of release 1.3 with two mends
(``design_review.rst``, J1 and J2), laid out from synthesis by the project's flow, not an ECO on
1.3's layout. The floorplan takes the released core (``core_size_um``), so the outline, every pin
with its shape, layer and place, the north pin order, the supply straps and the bump map are those
of releases 1.0 to 1.3, and ``make handoff`` compares 1.4's abstract LEF with the released one
(``reports/lef_released.txt``, ``tests/cases/released_abstract/``). A floorplan built on 1.3's
abstract takes 1.4 unchanged.

What changes for the chip:

- Everything inside the outline: placement, clock trees, routing, fill and spare cells are new, so
  every mask layer is made anew, and the netlist, the SPEF, the GDS and the Liberty models come
  from the 1.4 hand-off. Time the block again.
- Scan chains are stitched anew by location: their lengths and ends differ from 1.3's, and a test
  program must be regenerated from the 1.4 netlist (table under Test).
- ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the fall of ``hresetn``, before any
  ``hclk`` edge: both outputs now have a combinational arc from ``hresetn`` (Resets, Timing models).
- Each lane FIFO takes ``lock_x`` into two core registers besides its word reset synchronizer; the
  PHY's lock pins now have an ordinary ``clk`` path into the block (``phy.rst``).
- 1,280 spare cells in 56 groups stand in the logic regions for metal-only fixes (Spare cells).

What does not change: the ports and their budgets, the registers' addresses and fields, the clock
and reset structure, the supply grid and the bump map.

Release 1.3
===========

Release 1.3 is a functional ECO on the routed layout of release 1.2 (``release.rst``), the change
to the base layers that follows 1.2's metal-only fix. Every cell of 1.2 keeps its place, master and
name; new cells stand in free sites near their logic; gates that the change leaves dead are
removed, and the spare cells that 1.2 had used for logic that 1.3 replaces are spares again, their
inputs tied. The outline, every pin with its shape, layer and place, the north pin order, the
supply straps and the bump map are those of 1.2 (the sign-off's ``frozen`` check of run ``f2``,
signed off under ``--release`` at ``75ee72b``). ``make handoff`` compares 1.3's abstract LEF with
1.2's (``reports/lef_1_2.txt``): byte for byte equal (sha256 ``d78b9191...``, as 1.1's and 1.0's),
so a floorplan built on 1.2's abstract takes 1.3 unchanged. The core clock tree keeps its
buffers and their places; the new registers and six new clock gates hang on its leaf nets.

What changes for the chip:

- The netlist, the SPEF, the GDS on the base layers as well as the metal layers, and the Liberty
  models. Take them all from the 1.3 hand-off and time the block again. Masks of every layer that
  the ECO touched must be made anew (new cells on the base layers; rerouted nets on M1 to M7).
- Registers: 34 are added and 8 removed (``release.rst``, 1.3). The new reset synchronizer stages
  ``u_rx_a.u_fifo.u_marker_rst_sync.stage1_q``/``stage2_q`` (and ``u_rx_b``) have an asynchronous
  reset from ``rst_n``, like the block's other reset synchronizers, and are not scan flops; their
  assertion is asynchronous and their release is bounded from ``rst_n`` in the constraints as the
  word-domain reset synchronizers' is (removal not timed, since their data input is a constant 1).
  The other 30 new registers are scan flops in the chains of their clocks, each entered next to
  the nearest register of its clock; the 8 removed ones (``message_seen`` and 1.2's
  ``toggle_offset`` and ``u_seen_sync`` flops of each lane FIFO) leave their chains. Chain lengths
  change, so a test program built for 1.2 must be regenerated from the 1.3 netlist.
- The constraints drop 1.2's bound on ``u_seen_sync`` and add the ``rst_n`` bounds of the two new
  reset synchronizers in every mode.
- A sideband message that the PHY sends while lock is low with the word clock stopped, after a
  core reset in that lock loss, is marked at the third word after relock; the PHY's rule of 7 word
  cycles counts cycles of the running word clock (``phy.rst``).

What does not change: the ports and their budgets, the registers' addresses and fields, the clock
and reset structure apart from the two new reset synchronizers, the supply grid and the bump map.

Release 1.2
===========

Release 1.2 is a metal-only ECO on the routed layout of release 1.1 (``release.rst``): 1.1's
spare cells are rewired on the via layers V1 to V6 and the metal layers M2 to M7. Every cell of
1.1 keeps its master, name and place, the fill stays, and the wires and vias of M8, M9, V7 and
V8 (the top of the supply grid) are those of 1.1. M1 keeps its shapes; only the M1-M2 vias of
the pins that the ECO rewires change. A chip that has placed and timed 1.1 keeps its floorplan,
supply grid, bump map and clock tree, and the abstract LEF is byte for byte that of 1.1 (and of
1.0; ``make handoff`` checks it, ``reports/lef_1_1.txt``).

What changes for the chip:

- The netlist, the SPEF and the GDS on the layers named above, and the Liberty models. Take
  them all from the 1.2 hand-off and time the block again.
- Spare flops that now hold registers keep their spare names in the layout (``spare_gNN_sdff_N``);
  ``build/metal_eco/final/registers.tsv`` of the build gives the register that each one holds.
  They are scan flops in the chains of their clock, so chains grow (table under Test), and a test
  program built for 1.1 must be regenerated.
- ``xtrig_out`` is gated with ``rst_n`` at the block's pins, so it is low while ``rst_n`` is low
  (Resets). The path from ``rst_n`` to ``xtrig_out`` is asynchronous and not timed.
- The constraints add a bound on the crossing of each lane FIFO's word-side toggle into the core
  (``u_seen_sync``), set from its word-side register.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed layout of release 1.0 (``release.rst``). A chip that
has placed and timed 1.0 keeps its floorplan: the outline, every pin with its shape, layer and
place, the north pin order, the supply straps, the bump map and the placement of every 1.0 cell
are those of 1.0, and the core clock tree is 1.0's, with the new registers on its leaf nets. The
abstract LEF is the same as 1.0's (``make handoff`` checks the 1.1 views against 1.0's final DEF,
``reports/views_check_1_0.txt``).

What changes for the chip:

- The netlist, the SPEF, the GDS and the Liberty models. Take them all from the 1.1 hand-off
  and time the block again; the release notes give the block's slack at each corner.
- Ten registers are added (``u_rx_a``/``u_rx_b``: ``u_fifo.marker_pending``,
  ``u_fifo.message_seen`` and ``u_replay.clear_tail[2:0]``), each a scan flop in a chain of its
  clock. Chains 0, 1, 7, 8 and 10 grow, and chains 0 and 1 now end with a true output where they
  ended inverted (table under Test). A test program built for 1.0 must be regenerated.
- ``hresetn`` now also masks the AHB slave's transfer directly, so that no transfer is taken while
  it is low. Its release is timed as an AHB input against ``hclk`` (Port budgets).
- 1,360 spare cells stand in the logic regions (Spare cells).

Outline
=======

The outline was set at RTL freeze from 62% starting utilization at 2:1 (``plan.rst``) and is fixed
since: ``flow/floorplan.tcl`` takes the core of ``core_size_um`` (``flow/settings.tcl``). Every
release has these figures (``build/floorplan/floorplan.rpt``):

.. list-table::
   :header-rows: 1

   * - area
     - width
     - height
     - origin
   * - die, the abstract's ``SIZE``
     - 486.54 um
     - 245.43 um
     - (0, 0)
   * - core (rows)
     - 482.22 um
     - 241.11 um
     - (2.16, 2.16)

The PHY macro (360 x 60 um) stands centred and flush on the south edge, with an 8 um placement
keep-out on its west, east and north sides. The 24 trace RAMs stand in two rows of six at the west
(direction A) and east (direction B) edges, the ten lane FIFO macros in a row just north of the
PHY keep-out. Signals and clocks use M1 to M7. M8 and M9 carry the block's power grid alone, and
the block's supply pins are its M9 straps. The abstract blocks every layer over the whole outline,
so the chip routes nothing over the block.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place
   * - north
     - M5
     - ``clk``, ``rst_n``, then the 548 trace pins in the order of ``north_pins.txt``
     - ``clk`` at x = 161.676 um and ``rst_n`` beside it, the trace pins from x = 167.052 um to 324.588 um at a pitch of 0.288 um, all ending at the die edge
   * - west
     - M4
     - AHB-Lite, ``hclk``, ``hresetn``, ``xtrig_in[3:0]``, ``xtrig_out[3:0]``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode`` (137 pins)
     - from y = 2.94 um to 55.164 um at a pitch of 0.384 um, west of the PHY and south of the A trace banks
   * - south, east
     -
     - none
     -

The south edge has no pins: the PHY's link side connects to its own bumps inside the macro. The
exact place of every pin is in the abstract LEF and the DEF. The pin placement script
(``flow/floorplan.tcl``) finds the ports by query and places the north pins in the order of
``views/north_pins.txt``, and ``tests/flow/check_placed.tcl`` holds the placed pins to that order,
to their edges and to their layers.

North pin order
===============

Both trace streams leave on the north edge in the trace writer's order, which interleaves the two
directions bit by bit, west to east: ``trc_a_data[0]``, ``trc_b_data[0]``, ``trc_a_data[1]``,
``trc_b_data[1]``, and so on to ``trc_b_data[255]``, then ``trc_a_tag[0]``, ``trc_b_tag[0]`` to
``trc_b_tag[15]``, then ``trc_a_valid``, ``trc_b_valid``, ``trc_a_ready``, ``trc_b_ready``.
``north_pins.txt`` holds this order, one pin a line; ``flow/north_pins.py`` writes it.

Supplies, bumps and IR drop
===========================

The block has one supply, ``VDD`` and ``VSS``, 0.63 V at the sign-off corner SS. Its supply pins
are M9 straps over the full height of the core, 3.0 um wide every 8 um of each net, the two nets
alternating (the first ``VSS`` strap centred at x = 4.16 um, the first ``VDD`` strap at
x = 8.16 um). Below them the grid has M8 straps 2.0 um wide with the nets alternating every 3 um,
via stacks from M5 to M8 at every crossing of an M5 strap with an M8 strap of its net, M5 straps
over the cells and the SRAMs, and the M1/M2 rails; there are no M6 straps (``flow/pdn.tcl``,
``flow/pdn_grid.tcl``, ``flow/settings.tcl``, ``runs/28_ir_grid.rst``). The PHY takes its 45 mW
from the block's M8 straps, which cross its M7 supply stripes.

The block's drop limit of 2% of the supply on each rail (``signoff/d2dcap.limits.toml``) holds for
the block alone, fed from the die's power bumps as the bump map places them: a 40 um grid, ``VDD``
and ``VSS`` in a checkerboard, 20 um pads, a full row of both just north of the PHY keep-out, and
no core-rail bump over the PHY, whose area carries the link's signal bumps. ``flow/bumps.py``
writes the map from the floorplan's DEF, and ``signoff/d2dcap.bumps.toml`` is the committed copy
that the sign-off reads (``make check-bumps`` holds the two equal). The map has 25 ``VDD`` and 25
``VSS`` bumps: two in the row at y = 40.2 um beside the PHY, and rows of twelve at y = 80.2, 120.2,
160.2 and 200.2 um, columns at x = 23.3 + 40k um. Each pad lands on the two M9 straps of its net
under it, and the map gives six feed points along each strap, squares of the strap's width side by
side over the pad's 20 um.

Each bump lands on the block's own M9 straps of its net under its pad, at the bump map's places,
and the analysis holds those points at the ideal supply. The drop of the bumps, the package and
anything the chip puts between them and the straps therefore comes on top of the block's drop and
must come out of the chip's own share of the supply budget: in a hierarchy the levels' drops add.
A chip that moves the bumps, thins them or feeds the block from elsewhere changes the block's drop
and must run the analysis again on the block's grid.

In the sign-off run of release 1.0 (run ``r15``, ``runs/29_release.rst``) the drop is 1.75% on
``VDD`` (11.0 mV, at the FIFO register file ``u_rx_a.u_fifo.u_ram.u_ram3``) and 1.67% on ``VSS``
(10.5 mV, at ``u_rx_b.u_fifo.u_ram.u_ram1``), and 1.75% and 1.51% at the PHY's supply pins,
within the 2%. The sign-off gives each SRAM its Liberty power in the bench's workload (6.5 mW a
register file, 3.8 mW a history RAM, where the specification takes 3 and 2 mW) and each trace RAM
that plus 2.2 mW (6.0 mW), and the PHY 45 mW. The hand-off's IR report is the flow's analysis with
the specification's macro powers and a static cell estimate, so its figures differ from the
sign-off's (1.43% and 1.41% on ``r15``); it gives the worst drop of each rail, the drop at the
PHY and at each SRAM, and a drop map.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - use
   * - ``clk``
     - port ``clk``
     - 740.7 ps (1.35 GHz)
     - 22.2 ps / 8 ps
     - core; also the PHY's ``clk`` pin, and both word domains in test mode
   * - ``wclk_a``, ``wclk_b``
     - PHY pins ``u_phy/wclk_a``, ``u_phy/wclk_b``, inside the block
     - 1000 ps
     - 30 ps / 8 ps
     - lane FIFO write side of each direction
   * - ``hclk``
     - port ``hclk``
     - 2500 ps (400 MHz)
     - 75 ps / 8 ps
     - AHB-Lite slave
   * - ``clk``, ``hclk`` in the test modes
     - same ports
     - 10000 ps (100 MHz)
     - 300 ps / 8 ps
     - scan shift and capture

The chip drives two clocks, ``clk`` and ``hclk``. They are asynchronous to each other, and the PHY's
word clocks are asynchronous to both. Every crossing inside the block goes through a two-flop
synchronizer or is qualified by one, so the chip need not relate the clocks. The one relation the
chip must keep is between the two copies of the block: ``xtrig_in`` is taken as synchronous to
``clk``, so both copies must get the same core clock, balanced against each other within the
cross-trigger budget below.

The port budgets count from the mean arrival of the block's clock at its registers, so the chip
balances its clock to that mean. The Liberty models give the block's clock insertion at each
corner (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and ``hclk``). In run
``r15`` the core tree measured 286.0 to 332.7 ps at SS with 46.7 ps of skew
(``tests/flow/check_clocks.tcl``, ``runs/runs.csv``).

Resets
======

All resets are active low, asserted asynchronously and released through a two-flop reset
synchronizer in each domain, so a reset is released on the second rising edge of its domain's
clock, which must be running then.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - source
   * - ``rst_n``
     - core domain and both word domains
     - chip
   * - ``hresetn``
     - fabric domain (AHB-Lite slave)
     - chip
   * - ``lock_a``, ``lock_b`` low
     - word domain A or B alone
     - the PHY, inside the block

The resets need no order. Each may be asserted and released alone, at any time, and
``interface.rst`` (Resets) states what the ports and the other domains do meanwhile. Two cases
matter to the chip's reset sequence. While the core is in reset, the trace ports hold ``valid``
low and ignore ``ready``, and every AHB access ends with an ERROR response. After ``rst_n`` rises,
AHB accesses keep getting ERROR until the core has signalled ready through the handshake, at most
6 ``hclk`` cycles later. After ``hresetn`` rises, the first access is accepted but takes 16 to 24
wait states. While ``hresetn`` is low the slave takes no transfer at all.

Two outputs follow a reset port without waiting for a clock edge (``interface.rst``, Resets):
``xtrig_out`` is low while ``rst_n`` is low, and ``ahb_hreadyout`` is high with ``ahb_hresp`` OKAY
while ``hresetn`` is low. The path from ``rst_n`` to ``xtrig_out`` is asynchronous and not timed.
The path from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` is asynchronous too; the
functional constraints bound it to one ``hclk`` period (2500 ps) with the AHB input and output
budgets counted in it, which leaves the block 300 ps, and do not check its hold, since the
release of ``hresetn`` leaves both outputs unchanged. In the test modes the tester drives
``hresetn`` on ``hclk``, and that path is timed for setup and hold as a port-to-port path.

Port budgets
============

The block was timed with these external delays (``constraints/*.sdc``, and the
specification's budgets under ``[[timing.port]]`` in ``signoff/``):

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (min / max)
     - output delay (min / max)
   * - trace ports (``trc_*``)
     - ``clk``
     - 0 / 260 ps
     - 0 / 260 ps
   * - cross-trigger (``xtrig_*``)
     - ``clk``
     - 0 / 370 ps
     - 0 / 370 ps
   * - AHB-Lite (``ahb_*``), and ``hresetn`` in functional mode
     - ``hclk``
     - 0 / 1100 ps
     - 0 / 1100 ps
   * - scan ports, ``rst_n``, ``hresetn``, in shift and capture
     - ``clk``, or ``hclk`` for the fabric chain
     - 0 / 3000 ps
     - 0 / 3000 ps

The functional ports keep their functional budgets in the test modes. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF in the block's constraints. In functional
mode ``rst_n`` may come from any clock, and the block bounds it as a crossing into its reset
synchronizers. ``hresetn`` is asserted asynchronously, but its release must come after a rising
edge of ``hclk`` within the AHB-Lite input budget, as AHB-Lite requires (AMBA 3 AHB-Lite Protocol
Specification, chapter "Clock and Reset"): besides its reset synchronizer, the AHB slave reads it
directly so that no transfer is taken while it is low, and that path is timed as an AHB input
(1100 ps) since release 1.1. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are
not read. Each timing report's ``ports.rpt`` gives, for every port group, the slack at these
budgets and the range of external delay that still meets setup and hold at that corner.

Test
====

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
     - functional
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_in[15:0]``
     - chain inputs
     - don't care
     - 0
   * - ``scan_out[15:0]``
     - chain outputs
     - chain outputs
     - not timed

``test_mode`` switches both word domains to ``clk`` through the clock multiplexers beside the PHY,
passes ``rst_n`` and ``hresetn`` straight through the reset synchronizers, and makes the block
ignore ``lock_a`` and ``lock_b``. Every flop then shifts and captures on a port clock, and the PHY
may keep its word clocks running. Scan shift runs at 100 MHz on ``clk`` and ``hclk``.

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by location after the first
placement, each on one clock tree. The ECO of release 1.1 puts each new register into the chain
of its nearest register of the same clock, just ahead of it. The lengths below are those of the
final netlists of 1.0 to 1.3 as ``tests/scan/chains.py`` traces them: 24,013 scan flops in
1.0, 24,023 in 1.1, 24,045 in 1.2 and 24,067 in 1.3 (runs ``f1`` and ``f2`` alike). Release 1.2's metal-only ECO puts each spare flop that takes
a register into the chain of the nearest scan flop of its clock, just ahead of it, the same way;
the 148 spare flops left unused are in no chain. Release 1.3's functional ECO enters its 30 new
scan registers the same way and splices the 8 registers that it removes out of their chains; the 6
spare flops that it returns to the pool are in no chain, so 154 spare flops are in none. Chains 0 and 1 end on a true output from 1.1 on
(1.0: inverted), and the outputs of chains 9, 11, 13 and 14 change polarity in 1.2.

Release 1.4 is laid out anew and stitches its chains anew by location: chains 0 and 1 hold 306
flops, chain 2 100 and chains 3 to 15 1,797 each, 24,073 scan flops in all; chains 0 to 2 end on
a true output and chains 3 to 15 on an inverted one (``make test-netlist`` on run ``n1``'s final
netlist). The 12 reset synchronizer flops, which have an asynchronous reset, and the 160 spare
flops are in no chain. The table gives the chains of releases 1.0 to 1.3.

.. list-table::
   :header-rows: 1

   * - chain
     - clock tree (functional)
     - shifts on
     - flops, 1.0
     - flops, 1.1
     - flops, 1.2
     - output, 1.2
     - flops, 1.3
     - output, 1.3
   * - 0
     - ``wclk_a``
     - ``clk``
     - 305
     - 306
     - 306
     - true
     - 306
     - true
   * - 1
     - ``wclk_b``
     - ``clk``
     - 305
     - 306
     - 306
     - true
     - 306
     - true
   * - 2
     - ``hclk``
     - ``hclk``
     - 100
     - 100
     - 100
     - true
     - 100
     - true
   * - 3
     - ``clk``
     - ``clk``
     - 1,792
     - 1,792
     - 1,792
     - true
     - 1,792
     - true
   * - 4
     - ``clk``
     - ``clk``
     - 1,793
     - 1,793
     - 1,793
     - inverted
     - 1,793
     - inverted
   * - 5
     - ``clk``
     - ``clk``
     - 1,792
     - 1,792
     - 1,798
     - true
     - 1,801
     - inverted
   * - 6
     - ``clk``
     - ``clk``
     - 1,793
     - 1,793
     - 1,793
     - inverted
     - 1,804
     - true
   * - 7
     - ``clk``
     - ``clk``
     - 1,792
     - 1,794
     - 1,794
     - true
     - 1,795
     - inverted
   * - 8
     - ``clk``
     - ``clk``
     - 1,793
     - 1,795
     - 1,795
     - inverted
     - 1,794
     - true
   * - 9
     - ``clk``
     - ``clk``
     - 1,792
     - 1,792
     - 1,797
     - inverted
     - 1,794
     - true
   * - 10
     - ``clk``
     - ``clk``
     - 1,793
     - 1,797
     - 1,797
     - inverted
     - 1,797
     - inverted
   * - 11
     - ``clk``
     - ``clk``
     - 1,792
     - 1,792
     - 1,793
     - inverted
     - 1,796
     - true
   * - 12
     - ``clk``
     - ``clk``
     - 1,793
     - 1,793
     - 1,797
     - inverted
     - 1,797
     - inverted
   * - 13
     - ``clk``
     - ``clk``
     - 1,792
     - 1,792
     - 1,793
     - inverted
     - 1,802
     - true
   * - 14
     - ``clk``
     - ``clk``
     - 1,793
     - 1,793
     - 1,798
     - true
     - 1,797
     - inverted
   * - 15
     - ``clk``
     - ``clk``
     - 1,793
     - 1,793
     - 1,793
     - inverted
     - 1,793
     - inverted

The ASAP7 scan flop has only an inverted output, so a chain inverts at each flop whose output feeds
the next scan input without an inverter. ``tests/scan/chains.py`` traces each chain of a netlist
from ``scan_out`` back to ``scan_in`` and counts its flops and inversions, and
``tests/scan/run.sh`` flushes a pattern through all 16 chains of the routed netlist with ``lock``
high and low (a copy with one chain cut must fail). The handshake between ``clk`` and ``hclk``
stays a crossing in the test modes, so the test program must pulse ``clk`` and ``hclk`` in
separate capture cycles. The PHY's lane outputs change on its word clocks, which no register takes
in test mode, so the patterns must treat the lane inputs as unknown.

Spare cells
===========

Release 1.1 puts 1,360 spare cells in free sites of the logic regions
(``flow/spare_cells.tcl``, ``runs/30_spare_cells.rst``), so that a later fix can be made in metal
alone. They are 57 groups of one or more sets. A set holds two ``SDFHx1`` scan flops, two each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each of ``INVx2``, ``BUFx2``, ``BUFx4``, ``AOI21x1``,
``OAI21x1``, ``AO22x1`` and ``AOI22x1`` (all RVT), and a ``TIELOx1`` whose net ties every input of
the set. The kit has no 2:1 mux, so ``AO22x1`` with an inverter of the set makes one. Outputs are
open, and every cell and tie net is named ``spare_*`` and marked dont_touch.

Forty groups are sized from their region, at 1% of the logic cells of each 32 x 34 um tile whose
rows are at least 20% covered by standard cells. Seventeen groups of one set cover the registers
that were then still more than 40 um from a group, in the channels between the trace RAMs, along
the trace output rows and by the AHB pins. Every register lies within 39.6 um (Manhattan) of a
group's centre, and the mean distance is 9 to 30 um by unit. The spares add 1.25% to the logic
cells and 166 um2.

The spare flops are clocked: each clock pin is on the leaf clock net of the nearest register, so
a fix finds its flops on the tree and timed, and ``check_setup`` reports no unclocked register.
Their scan input and enable are tied low, so they are in no chain. A metal-only fix clears
dont_touch on the cells that it uses, takes their inputs off the tie net and wires them. The
placement of the spares is in the final DEF, and the groups with their places, sizes and the
nearest register of each unit are in ``build/eco/spare_cells.rpt``.

Release 1.4, laid out anew, puts its spares in after the clock trees (``flow/spares.tcl``) by the
same rules: 1,280 cells in 56 groups, 34 sized from their tile and 22 of one set for registers
farther than 40 um from a group, 156.3 um2, adding 1.21% to the logic cells; the 160 spare flops'
clock pins are on 79 leaf nets of the nearest registers. ``build/spares/spare_cells.rpt`` lists the
groups. The rest of this section is about releases 1.1 to 1.3.

Release 1.2 uses 169 of them (``release.rst``): 22 flops, which now hold registers and sit in the
scan chains, and 147 gates and buffers. The others stay as 1.1 left them, so 1,191 spares remain
for a later metal-only fix, with fewer near the lane maps, the lane FIFOs and the replay stages,
where 1.2 took most. ``build/metal_eco/final/metal_eco.rpt`` lists each spare that 1.2 uses.

Memory and PHY models
=====================

The SRAMs are the kit's ``fakeram_256x128`` (24 trace RAMs), ``fakeregfile_64x64`` (10 lane FIFO
macros) and ``fakeram7_256x32`` (2 replay history RAMs). The kit gives them an abstract LEF and one
typical Liberty view, which the flow, the sign-off and the hand-off read at every corner, with 10%
added to their delays each way (``constraints/*.sdc``). Every figure that rests on them is an
estimate: the block's SS and FF timing through the SRAMs, and its Liberty models where SRAM paths
reach the ports. The bench uses the project's own behavioural models (``tb/models/``), the
two-clock register file among them.

The PHY views (``views/``) are written by ``views/gen_phy_views.py`` from the specification
(``phy.rst``): an abstract LEF, Liberty at SS, TT and FF, and a port stub. Their pin timing is the
specification's (lane words 400 ps after the word clock, sideband 260 ps and configuration and
lock 370 ps after ``clk``), and the earliest output change that they give for hold is the
specification's stated figure, not a characterization. The macro powers used for IR analysis are the specification's estimates: 6 mW per
``fakeram_256x128``, 3 mW per ``fakeregfile_64x64``, 2 mW per ``fakeram7_256x32`` and 45 mW for
the PHY. The sign-off adds its own ``macro_mw`` to each SRAM's Liberty power in the bench's
workload instead, as ``signoff/d2dcap.limits.toml`` explains.

Abstract and timing models
==========================

``make handoff`` writes both from the final database of the layout, with the layout tool.

The abstract LEF (``d2dcap.lef``, ``write_abstract_lef -bloat_occupied_layers``) has the die as
its ``SIZE``, every signal pin with its shape, layer and direction as in the final DEF, and
``VDD`` and ``VSS`` as their M9 straps. Every layer that the block uses, M1 to M9 and the
threshold implant layers, is blocked over the whole outline. It has no antenna figures, because
the kit has no antenna rules.

The Liberty models (``d2dcap_ss.lib``, ``d2dcap_tt.lib``, ``d2dcap_ff.lib``,
``write_timing_model``) are written each in a session with that corner alone loaded, from the
functional constraints without their ``set_driving_cell`` line and with the hand-off SPEF. A
session with several corners loaded gives the fast model slow figures and hides hold at the top,
and a driving cell on the clock port would enter every arc. Each model has, at its corner, the
setup and hold of every timed input against ``clk`` or ``hclk``, two clock-to-output arcs of every
timed output (the latest, and the earliest, which carries an ``sdf_cond``), the clock insertion
and minimum period of ``clk`` and ``hclk``, and the pin capacitances and limits. Times are in ps
and capacitances in fF, unlike the PHY views (ns and pF).

What the models leave out, and where they say more than the block's constraints:

- The test modes. The models are written in functional mode with ``test_mode`` and ``scan_en``
  held at 0, so ``scan_in`` and the test controls have no arcs. The shift and capture constraints
  with the netlist and the SPEF time the test modes at the chip.
- Path exceptions that end at a pin (``-to``), which the model writer cannot carry and warns
  about. Two of them reach ports. The functional constraints leave ``scan_out`` untimed, yet
  ``scan_out[2]`` to ``scan_out[15]`` appear with clock-to-output arcs from ``hclk`` and ``clk``
  (chains 0 and 1 end on word-clock registers and have none). And ``rst_n``, which the
  constraints bound as a crossing into its reset synchronizers, appears with setup and hold arcs
  against ``clk``. The chip should leave ``scan_out`` untimed in functional mode and treat
  ``rst_n`` as asynchronous, as the block's own constraints do. ``hresetn`` is asserted
  asynchronously too, but since release 1.1 its release is timed against ``hclk`` as an AHB input,
  so its arcs against ``hclk`` are real (Port budgets). Its combinational arcs to
  ``ahb_hreadyout`` and ``ahb_hresp`` carry its asynchronous fall: the chip should bound that path
  as the block's constraints do rather than time it against ``hclk`` (Resets).
- The unread AHB inputs, which have no arcs.
- Power: the models have no power groups.

``tests/views/check_block_views.py``, run by ``make handoff``, holds the views to the final DEF:
the LEF has the die as its size and every pin of the DEF with its direction, use and edge; each
Liberty has every signal port with its direction; and every clock-to-output arc and the minimum
period of each clock fall from SS to TT to FF. The bad inputs under ``tests/cases/block_views/``
must each make it fail, among them a LEF with a pin removed and a fast model that carries the slow
corner's minimum periods.

Hand-off files
==============

``make handoff`` builds everything below into ``build/handoff/`` from the final layout; from a
clean checkout it first runs the whole flow. ``MANIFEST.txt`` lists every file with its sha256,
its size and the make target that built it, under the commit (and whether the tree was clean) and
the final DEF with its sha256. Every report names the same commit and DEF in its header. On an
existing final layout the target takes a few minutes: 4.9 minutes on ``r15`` with the GDS already
streamed (2.9 on ``r14``), and 5.7 minutes on ``r14`` with the two-minute stream, which runs again only when the final DEF or
the stream's inputs change. The parts run four at a time, one core each (``HANDOFF_JOBS``,
``HANDOFF_THREADS``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - target
   * - ``d2dcap.gds``
     - layout, standard cells as instances of the kit's cells; the SRAMs and the PHY are abstracts without drawn layout
     - ``gds``
   * - ``d2dcap.v``
     - final netlist without power pins, scan chains stitched
     - ``final``
   * - ``d2dcap_pg.v``
     - final netlist with ``VDD`` and ``VSS`` pins, for integration LVS; fill, decap and tap cells left out as in ``d2dcap.v``
     - ``handoff-layout``
   * - ``d2dcap.spef``
     - parasitics of the final layout; the kit's rules hold one extraction corner, so the one file serves SS, TT and FF
     - ``handoff-layout``
   * - ``d2dcap.lef``
     - abstract
     - ``handoff-layout``
   * - ``d2dcap_ss.lib``, ``d2dcap_tt.lib``, ``d2dcap_ff.lib``
     - timing models with the PHY inside
     - ``handoff-lib-ss``, ``-tt``, ``-ff``
   * - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the constraints of each mode as the sign-off and the flow read them; they source the sign-off command's ``sdc.tcl`` for the port budgets' reference
     - ``handoff-copy``
   * - ``phy/d2d_rxphy.lef``, ``phy/d2d_rxphy_{ss,tt,ff}.lib``, ``phy/d2d_rxphy_stub.v``
     - PHY views
     - ``views``
   * - ``north_pins.txt``
     - north pin order
     - ``handoff-copy``
   * - ``reports/timing/MODE_CORNER/summary.rpt``
     - worst and total negative slack and failing endpoints by clock and by path group, setup and hold, and the worst endpoint of each group; modes ``func``, ``shift``, ``capture`` at SS, TT and FF
     - ``handoff-timing-MODE-CORNER``
   * - ``reports/timing/MODE_CORNER/paths.rpt``
     - the five worst setup and hold paths of each path group, clock paths expanded
     - ``handoff-timing-MODE-CORNER``
   * - ``reports/timing/MODE_CORNER/ports.rpt``
     - port timing against the budgets, by port group and for every port
     - ``handoff-timing-MODE-CORNER``
   * - ``reports/ir/ir.rpt``
     - static drop at SS: worst of each rail, at the PHY supply pins and at each SRAM
     - ``handoff-ir``
   * - ``reports/ir/ir_map.png``
     - drop map of both rails with the macros and bumps
     - ``handoff-map``
   * - ``reports/views_check.txt``
     - result of the views check and its bad inputs
     - ``handoff-check``

The timing reports are the layout tool's own timing of the final layout, each mode at one corner
alone, on the hand-off SPEF with the constraints' 5% OCV derates; the sign-off command's figures,
from its own extraction and timer, are in its run record. The shift and capture reports come out
the same: the two constraint files differ only in ``scan_en``, and the kit's scan flop checks its
data and scan inputs whatever ``scan_en`` holds.
