=========================================
d2dcap: the PHY tap macro ``d2d_rxphy``
=========================================

The receive PHY tap is a hard macro of the analog team, instance ``u_phy``. It taps both
directions of the link at its own bumps and hands the block two lane words on two forwarded word
clocks, the sideband words and the trained configuration on the core clock, and a lock signal per
direction. The block sees it only through the views described here: a LEF abstract, Liberty at
SS, TT and FF, and a port stub for synthesis. All of them are written by
``views/gen_phy_views.py`` from one pin table, and ``tests/views/check_phy_views.py`` holds them
to each other and to the figures below.

The macro measures 360 x 60 um, is placed centred on the south edge of the block with its pins
facing north, and draws 45 mW from ``VDD``.

Pins
====

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - ``lane_a[287:0]``, ``lane_b[287:0]``
     - out
     - ``wclk_a``, ``wclk_b``
     - lane words, bit ``8l + k`` is UI ``k`` of lane ``l`` (formats in ``plan.rst``)
   * - ``wclk_a``, ``wclk_b``
     - out
     -
     - forwarded word clocks, 1 GHz; may stop while ``lock_x`` is low
   * - ``lock_a``, ``lock_b``
     - out
     - ``clk``
     - link trained and locked; low holds the word domain in reset, asynchronously to the word clocks
   * - ``sb_a_valid``, ``sb_a_data[63:0]``, ``sb_b_valid``, ``sb_b_data[63:0]``
     - out
     - ``clk``
     - sideband words, one per cycle while valid
   * - ``cfg_a_skew[179:0]``, ``cfg_a_width[1:0]``, ``cfg_a_repair[11:0]``, and the same for B
     - out
     - ``clk``
     - trained skew (5 bits a lane), width and repair, static between trainings
   * - ``clk``
     - in
     -
     - core clock, taken from the register tree of the block
   * - ``VDD``, ``VSS``
     - inout
     -
     - supply, M7 stripes

The link-side connections are made inside the macro to its own bumps and are not pins of the
abstract.

Sideband messages must reach the pins at least 7 word cycles before the first word of the flit
they apply to reaches the pins on any lane, and at least 1 word cycle after the first word of the
flit before it has reached the pins on every lane. At most one
message per direction is in flight, one per 16 word cycles. The block's switch boundary
(``plan.rst``, "Sideband messages and the switch boundary") depends on these three rules. Word
cycles are cycles of ``wclk_x``, and none pass while the PHY stops the word clock: for a message
sent while lock is low with the clock stopped, the 7 word cycles count from the clock's return.

While ``lock_x`` is low the PHY trains, and it may send a sideband message then (a retrain exit
or a map update). A message sent while lock is low counts as in flight until the first word after
lock rises, so at most one is sent per lock loss. The PHY may also change its static
configuration while lock is low. The static configuration outputs change only then and are
stable when lock rises.

Pin placement
=============

All signal pins are on M4 on the north edge. Each is a 0.096 x 0.024 um rectangle from
y = 59.952 to 59.976 um, centred on an M5 track, so the router reaches it with one V4 via from an
M5 wire that comes down from the north. The shape meets the M4 minimum area (0.0023 um2), and
its centre line at 59.964 um lies 0.036 um below the outline.

Pin centres lie at 0.012 + 0.048 k um from the macro's origin in x, the M5 track grid of the kit,
and at 0.012 + 0.048 k um in y, the M4 track grid. The macro must therefore be placed with its
origin on a multiple of 0.048 um from the die origin in x and y: the pins are then on the M5
tracks, and the first M4 track outside the macro stays free. A multiple of 0.192 um in x also
puts the supply stripes on the M7 track grid.

Along the edge, from west to east:

.. list-table::
   :header-rows: 1

   * - pins
     - x of the pin centres (um)
     - pitch (um)
   * - ``sb_a_valid``, ``sb_a_data[0:63]``, ``cfg_a_width[0:1]``, ``cfg_a_repair[0:11]``, ``cfg_a_skew[0:179]``
     - 19.884 to 118.956
     - 0.384
   * - ``lane_a[0:287]``
     - 123.756 to 178.860
     - 0.192
   * - ``wclk_a``, ``lock_a``, ``clk``, ``lock_b``, ``wclk_b``
     - 179.244 to 180.780
     - 0.384
   * - ``lane_b[0:287]``
     - 181.164 to 236.268
     - 0.192
   * - ``cfg_b_skew[0:179]``, ``cfg_b_repair[0:11]``, ``cfg_b_width[0:1]``, ``sb_b_data[0:63]``, ``sb_b_valid``
     - 241.068 to 340.140
     - 0.384

The lane pins fill 55.3 um of the middle third on each side of the centre, A west and B east.
The bits of both directions ascend from west to east, so bits 64m to 64m + 63 of a direction lie
under the m-th of its five FIFO macros when these are placed from west to east in the same
orientation, and the write registers between pins and macros see the same short, regular fan of
wires into each macro in both directions. A pitch of four M5 tracks leaves three free tracks
between two lane pins, and 0.096 um of space between their line ends, over twice the kit's
end-to-end rule.

The clocks sit together at the centre: the two clock multiplexers that switch the word domains to
``clk`` in test mode lie next to the PHY's ``clk`` pin, and each word clock starts from the inner
end of its lanes. Each clock pin has one free pin position on each side.

The sideband and configuration pins are on the outer thirds at twice the lane pitch, each side
starting 4.8 um beyond the last lane pin. The skew bits come nearest the lanes and ascend from
west to east like the lanes (lane ``l`` at bits ``5l+4:5l``), so the wires from their registers
to the deskew stage do not cross.

A trial route, run once outside the flow on the committed LEF, checked the pins: a netlist of
the macro and one flop on each output pin (1,096 flops, lane flops on their word clocks) in a die of 420 x 80 um,
placed by the placer with the 8 um keep-out, routed on M2 to M7 by the router of the flow. The
router ended with 0 violations after its second pass, and its checker with fixed shapes included
found none. Neither checks the spacing between the macro's own pin shapes, which is why
``check_phy_views.py`` holds every pin to the track grid, the minimum area and the end-to-end
spacing of M4.

Obstructions
============

M1, M2, M3 and M6 are obstructed over the whole outline. M4 and M5 are obstructed from the south
edge up to y = 59.808 um, so a band 0.192 um deep (four M4 tracks) along the whole north edge is
left open on these two layers. The band holds the pin shapes and room for the V4 via and the end
of the M5 wire that reaches each pin. No other shape of the macro lies in it. M7 is open but for
the supply stripes, and the block may route signals over the macro on M7.

Supply
======

``VDD`` and ``VSS`` are M7 stripes, 0.544 um wide, over the full height of the macro. They
alternate at a pitch of 5.76 um, 31 of each net, from x = 4.304 um (``VDD``) to 355.664 um
(``VSS``), centred on M7 tracks. The block's M8 straps cross them and connect to them by via
stacks. The macro draws 45 mW from ``VDD`` (71 mA at 0.63 V). That figure is carried by the
sign-off configuration (``macro_mw`` of the limits), so the Liberty states no power, which would
otherwise be counted twice.

Timing
======

Each output has two arcs from the rising edge of its clock pin: the latest change, which is the
maximum delay of the specification at every corner, and the earliest change, which holds the
output for hold checks. Both have the load dependence of an output stage like the kit's
``BUFx4_ASAP7_75t_R`` at that corner, which adds 2.1 ps/fF at SS, 1.4 at TT and 0.9 at FF to the
figures below, given at no load. Output transitions are those of the same buffer (21 ps at SS
into 2.9 fF). The maximum load is 46 fF. The ``clk`` input has the input capacitance of that
buffer: 0.51 fF at SS, 0.54 at TT and 0.58 at FF.

.. list-table::
   :header-rows: 1

   * - outputs
     - from
     - latest, all corners (ps)
     - earliest at FF (ps)
     - earliest at TT (ps)
     - earliest at SS (ps)
   * - ``lane_a``, ``lane_b``
     - ``wclk_a``, ``wclk_b``
     - 400
     - 100.0
     - 133.4
     - 191.7
   * - ``sb_x_valid``, ``sb_x_data``
     - ``clk``
     - 260
     - 65.0
     - 86.7
     - 124.6
   * - ``cfg_x_skew``, ``cfg_x_width``, ``cfg_x_repair``, ``lock_x``
     - ``clk``
     - 370
     - 92.5
     - 123.4
     - 177.4

The earliest change is set by the PHY's launch register and output stage, the same circuit whose
slowest case at SS gives the maximum. That circuit runs 1.92 times faster at FF than at SS, and
1.33 times faster at FF than at TT (the kit's ``BUFx4_ASAP7_75t_R`` at light load, rise and fall
averaged), so its latest change at FF lies near 400 / 1.92 = 208 ps for a lane and its earliest
some way below. The specification guarantees a quarter of the maximum at FF, about half of that
estimate, and at TT and SS the FF figure scaled by the same ratios, because the contamination
delay slows with the corner like every other delay of the circuit. The PHY meets this without
added delay. The maximum, by contrast, is one ceiling that the PHY meets at every corner.

For the block this means that the word clock's insertion delay from ``u_phy/wclk_x`` to the lane
registers, through the clock multiplexer, must stay below about 75 ps at FF and 150 ps at SS
(after 5% derate, 8 ps of hold uncertainty and the register's hold time), or the lane paths need
hold delay. These two figures are estimates from the table, not from a run.

In the test modes the word registers take ``clk``, so the lane paths are timed in the functional
mode only and bounded as crossings in the others (``constraints/README.rst``).

``lock_a`` and ``lock_b`` come from the PHY's training logic, which also drives the configuration
outputs, and change on ``clk`` with the same timing. To the word domains they are asynchronous: each
enters the reset synchronizer of its word domain, and the constraints bound that path as a
crossing from ``clk``. Each also enters two registers on ``clk`` in the core side of its lane FIFO,
an ordinary ``clk`` path timed for setup and hold from the arc. The arc is there so that the timer
has an arrival at the pin. A pin without arcs is no start of a path (OpenSTA warns that it is no
valid start point, STA-1554), so a bound from it would time nothing, and an input delay on the pin
is barred by sign-off.

``wclk_a`` and ``wclk_b`` have no arc. Each clock is created on its pin
(``constraints/func.sdc``), so it starts there with no latency, and the lane arcs count from the
same point.

The timer (OpenSTA, seen in ``sta`` and ``openroad``) times data arcs whose related pin is an
output of the macro: the arcs from ``wclk_a`` were seen to launch the lane paths at
400 ps (setup) and at the earliest value (hold) in a probe with the three views. It warns once at
reading that a timing group starts at an output port (STA-1214), which is expected. The timer
keeps two arcs between the same pins only if their conditions differ, and takes the first one
alone otherwise, which in a probe timed hold with the 400 ps arc. The earliest arc therefore
carries ``sdf_cond : "earliest"``, so that both stay, setup takes the latest and hold the
earliest.

Not modelled: the drive of the word clock outputs (the timer takes a pin without arcs as an ideal
driver, so the short net to the clock multiplexer has wire delay only), and any power in the
Liberty. The kit has no antenna rules, so the LEF states no antenna figures.

Corners
=======

.. list-table::
   :header-rows: 1

   * - file
     - library
     - operating conditions
   * - ``views/d2d_rxphy_ss.lib``
     - ``d2d_rxphy_SS``
     - ``PVT_0P63V_100C``, 0.63 V, 100 C
   * - ``views/d2d_rxphy_tt.lib``
     - ``d2d_rxphy_TT``
     - ``PVT_0P7V_25C``, 0.70 V, 25 C
   * - ``views/d2d_rxphy_ff.lib``
     - ``d2d_rxphy_FF``
     - ``PVT_0P77V_0C``, 0.77 V, 0 C

Names and conditions are those of the kit's own Liberty, so the slow, typical and fast views
pair with the kit's SS, TT and FF corners. The files are in ns and pF, like the kit's memory
macros.

Views and tests
===============

``python3 views/gen_phy_views.py --out DIR`` writes ``d2d_rxphy.lef``, ``d2d_rxphy_ss.lib``,
``d2d_rxphy_tt.lib``, ``d2d_rxphy_ff.lib`` and ``d2d_rxphy_stub.v``; without ``--out`` it
rewrites the committed copies in ``views/``. The output is the same byte for byte on every run.
The output stage's figures are typed into the generator from the kit's Liberty
(``asap7sc7p5t_INVBUF_RVT_*_nldm_220122``, ``BUFx4_ASAP7_75t_R`` at 10 ps input slew).

``python3 tests/views/check_phy_views.py`` checks that LEF, the three Liberty files and the stub
have the same pins with the same directions and widths, the pin geometry above, and the timing
figures of the table; ``--model tb/d2d_rxphy.sv`` adds the behavioural model's ports to the
comparison. It then applies each edit in ``tests/cases/phy_views/`` to a copy of the views and
requires the check to fail with the stated reason.

Behavioural model
=================

The bench uses a behavioural model of the macro, ``tb/d2d_rxphy.sv``, with the same ports. It is
the bench's only traffic source: it reads the lane words, sideband words, ``lock`` and the static
configuration from variables of the bench package ``d2d_bench_pkg``, which the bench's generators
fill, and it makes the word clocks at a period and phase that variables of the same package set,
so that no bench reaches inside the design.
