# d2dcap: UCIe link capture front end

`d2dcap` is the passive capture front end of a chiplet interconnect analyzer.
It taps both directions of one UCIe link through the receive PHY tap macro
`d2d_rxphy`, crosses the lane words into the 1.35 GHz core clock, deskews,
repairs and descrambles the lanes, assembles 256-byte flits, checks both
CRCs, matches replays against NAKs seen in the other direction, filters the
flits through programmable matchers, runs a four-stage trigger sequencer,
and writes the kept flits with one metadata beat each into trace banks that
drain to the trace writer on the north edge. It is one flat block in ASAP7
with 36 SRAM macros and the PHY macro.

![Routed layout of d2dcap, release 1.3 (run f2)](doc/images/d2dcap_routed.png)

The picture shows the routed layout of release 1.3 (run `f2`, built from commit `bc3dd24`; final
DEF sha256 `927bb36e...`, the one that the sign-off runs below judged), drawn from its final DEF by
`make readme-picture` (`flow/picture.py`). The PHY sits on the south
edge, and the lane FIFO register files of each direction stand in one row
just north of it over their lane pins, with the replay history RAMs at the
ends of that row. The arrows follow the beat streams: north through the
lane paths in the centre band, sideways to the trace banks at the west
(direction A) and east (B) edges, and back to the north edge, where the
trace pins of A and B interleave bit by bit. Standard cells are drawn grey
and signal wire segments of 40 um or longer light blue; the supply grid and
the shorter wires are left out. Releases 1.1 to 1.3 keep release 1.0's floorplan and
placement, so the pictures of all four look the same.

## Release 1.3

Release 1.3 is the base-layer change that follows 1.2's metal-only fix: a functional ECO on the
routed layout of 1.2 (`runs/33_functional_eco_1_3.rst`) that completes the parts of G1 to G3 that
1.2's spares could not build and fixes H1 and H2, two faults that a functional review of 1.2's
patches found (`doc/design_review.rst`). The descramblers now stay in step through a dropped flit
and a broken switch flit never leaves a flit marked synchronized out of step (G1); the marker
crossing of each lane FIFO is cleared by every core reset through a reset synchronizer of its own,
so each decoded message marks exactly one word whatever the resets, lock and word clock do (G2,
H1); and every lost original clears its own history entry, whether it failed its CRC or was
dropped by framing and whether the replay window was armed or not (G3, H2). `doc/release.rst`
gives the faults, their cases, what was built and the ECO's figures.

The form is 1.2's, one level on: 1.2's sources, patches, scripts and configuration stay, so that
`make metal-eco` builds 1.2's database (final DEF byte for byte run `m1`'s), `make` builds 1.1's
and 1.0 rebuilds from history; 1.3's changes are `eco/1_3/rtl.patch` and `eco/1_3/tests.patch`,
applied after 1.2's to a copy in `build/eco_1_3/src`; `flow/eco13.tcl` is the ECO on 1.2's final
database (`make eco13`); and `signoff/d2dcap_1_3.toml` is its configuration, with the locked limits
and bump map, a `[frozen]` table whose start is 1.2's final DEF, and a goal of no cell of 1.2
moved. `make signoff` runs it; `make signoff-1-2` and `make signoff-1-1` run 1.2's and 1.1's. The
test patch alone fails each of its 22 new cases on 1.2's RTL (`make eco-cases-on-1-2`).

**Release 1.3 is signed off.** `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout
of the release commit `75ee72b` with an empty `build/` gave SIGNOFF PASS: 31 checks passing,
`record` (19 of 19) and `frozen` (6 of 6) among them, `antenna`, `levels` and `faults` not
applicable, in 50 min 59 s with the layout of 1.0 to 1.3 rebuilt (`runs/signoff_f2_release.txt`).
Before it, `--record` from a clean checkout of `8c1020e` gave SIGNOFF PASS with 30 checks
(`runs/signoff_f2.txt`), whose 17 figures `75ee72b` records. Both judged the same final DEF (layout
run `f2`, sha256 `927bb36e...`), the one that `bdfdeef`'s fix builds: the first `--record` run, of
`1d381c5` (run `f1`), had failed `clocks` (four new reset synchronizer flops placed 150 um from
their word clock leaf, 192.3 ps of clock slew against 60) and `electrical` (two new pins 0.3 ps
over the 320 ps slew limit), `runs/signoff_f1.txt`.

## Release 1.2

Release 1.2 fixes, as far as a metal-only change allows, four faults that a functional review of
1.1's RTL found (`doc/design_review.rst`, G1 to G4): descramblers left out of step by a framing
error while the direction stays synchronized (G1), a marker lost across a core reset with the word
clock stopped (G2), a false replay mismatch after lost originals in a row (G3), and `xtrig_out`
high during reset (G4). It is a metal-only ECO on the routed layout of 1.1 (`runs/32_metal_eco.rst`):
169 of 1.1's 1,360 spare cells are rewired on the via layers V1 to V6 and the metal layers M2 to M7,
and every cell of 1.1, its place and the fill stay. G1 is built as the fallback that the finding
allows (a framing break clears the synchronized state until the next retrain exit), since the fix
that keeps the LFSRs in step missed setup by 269 ps when built from the lane maps' spares.
Three parts stay open for a later functional ECO: that in-step fix (G1), a message decoded within
two core cycles of a core reset marking two words (G2), and originals dropped by framing (G3).
`doc/release.rst` gives the faults, what was built and what was not, and the ECO's figures.

The ECO has the form that the requirements ask for: 1.1's RTL, constraints, model, tests and
scripts stay in the tree, so that `make` builds 1.1's database (its final DEF byte for byte that
of run `e1`); 1.2's changes are `eco/rtl.patch` and `eco/tests.patch`, which make applies to a copy
in `build/metal_eco/src`; `flow/metal_eco.tcl` is the ECO on 1.1's final database (`make
metal-eco`); and `signoff/d2dcap_eco.toml` is its sign-off configuration, with 1.1's locked limits
and bump map, a `[frozen]` table whose start is 1.1's final DEF, and goals of no cell added,
removed, resized or moved. `make signoff` runs it; `make signoff-1-1` runs 1.1's.

**Release 1.2 is signed off.** `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout
of the release commit `be931fa` (its records in `runs/signoff.csv`, the locked limits beside it)
gave SIGNOFF PASS: 31 checks passing, `record` and `frozen` among them (base layers, ports, pins,
pin order, outline, clock tree and the layers M8, M9, V7 and V8 unchanged; no cell added, removed,
resized or moved; 398 nets rerouted), and `antenna`, `levels` and `faults` not applicable
(`runs/signoff_m1_release.txt`). Its `build/` held the layouts of the `--record` run before it,
whose stages stood by their content stamps, so it signed off the same final DEF (sha256
`10ec7d0d...`); the checks took 1 h 9 min 21 s. Setup at SS is +28.3 ps (an `xtrig_in` port path), hold at
FF +10.0 ps, and the drop 1.75% on VDD and 1.67% on VSS. The `--record` run before it, from a clean
checkout of `a7524eb` (the layout commit), gave SIGNOFF PASS with 30 checks
(`runs/signoff_m1.txt`); the one before that, of `420b7c2`, failed `rtl` on a naming fault of the
ECO stage (`runs/32_metal_eco.rst`).

## Release 1.1

Release 1.1 fixes two faults in the lock-loss path of release 1.0, a sideband message lost while
the word domain was in reset (F1) and a lane map loaded from the configuration of before the
training (F2), both of which stop the block from capturing correctly after a link retrains, and
settles five weaker findings (F3 to F7) of a functional review of 1.0's RTL against the
specification (`doc/design_review.rst`). Each has directed cases that fail on the 1.0 RTL and
pass on 1.1. It is a scripted functional ECO on the routed layout of 1.0 (`runs/31_functional_eco.rst`):
the outline, the pins and their north order and every placed cell of 1.0 stay, the core clock
tree stays with the ten new registers on its leaf nets, and 1,360 spare cells go into free sites
for later metal-only fixes. `doc/release.rst` gives the faults and their cases, what changed for
integration and what did not, the ECO's figures, the spares and the known weaknesses.

**Release 1.1 is signed off.** `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean
checkout of the release commit `f3ed3b2` (its records in `runs/signoff.csv`, an empty `build/`, the
locked limits beside it and nothing else running) gave SIGNOFF PASS: 31 checks passing, `frozen`
and `record` among them, and `antenna`, `levels` and `faults` not applicable
(`runs/signoff_e1_release.txt`). It built the same final DEF as layout run `e1` (sha256
`3b038df7...`) and took 2 h 18 min 51 s, layout included. At SS setup is +27.7 ps (an `xtrig_in`
port path), hold at FF +10.0 ps, and the drop 1.75% on VDD and 1.67% on VSS (1.75% and 1.51% at the
PHY's supply pins). Every figure of its excerpt but the RTL simulation's run time equals the
`--record` run's before it: `make signoff SIGNOFF_FLAGS="--record -j 4"` from a clean checkout of
`d3885c1` (the layout and flow of 1.1; `f3ed3b2` adds only records and documents) gave SIGNOFF PASS
with 30 checks passing and `record` not applicable (`runs/signoff_e1.txt`), and wrote
`runs/signoff.csv`.
The first run of the ECO, on commit `d9004c7`, failed `equiv` on
`u_csr.fired_q`, a fault of the ECO stage that `d3885c1` fixes (`runs/31_functional_eco.rst`).

Where the requirements ask that an ECO's RTL and test changes stand as a patch in `eco/`, applied
by make to a copy of the frozen design, with a sign-off configuration of its own, this release
does it differently: the 1.1 fixes are edits of `rtl/`, `tb/`, `model/` and `tests/`, each commit
naming its finding; release 1.0's design and scripts are kept as commit `771ea9b`, from which
`make` rebuilds its database; and the project's one configuration, `signoff/d2dcap.toml`, has the
`[frozen]` section with 1.0's final DEF as its start, so that the sign-off judges 1.1 against 1.0.

## Release 1.0

Release 1.0 is the layout of run `r15`: the flow of commit `771ea9b`, built by `make signoff`
from a clean checkout with an empty `build/` (the same layout, byte for byte, as run `g5` of
`runs/28_ir_grid.rst`). **It is signed off.** The whole sign-off run of that build with `--record`
gave SIGNOFF PASS (29 checks pass, 5 not applicable; `runs/signoff_r15.txt`). A later
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `a6f261b` (the release commit with
its records, an empty `build/`, the locked limits beside it and nothing else running) gave
SIGNOFF PASS with 30 checks passing, `record` among them, and `frozen`, `antenna`, `levels` and
`faults` not applicable, with the same figures (setup, hold, drop, power, die area, coverage,
mutants, bench); it took 31 min 39 s, layout included. So the open `record` item of 1.0 is
closed. Its figures are in `doc/release.rst`.

## Targets and results

Release 1.3's column is the `--release` sign-off run of commit `75ee72b` (layout run `f2`;
`runs/signoff_f2_release.txt`, the same figures as the `--record` run of `8c1020e`,
`runs/signoff_f2.txt`), with the flow's figures of `f2` (`build/eco_1_3/figures.rpt`,
`build/checks_eco13/`, built at `bc3dd24`) where the sign-off gives none.
Release 1.2's column is the `--release` sign-off run of commit `be931fa` (layout run `m1`;
`runs/signoff_m1_release.txt`, the same figures as the `--record` run of `a7524eb`), with the flow's figures of `m1` (`runs/runs.csv`) where the sign-off gives
none. Release 1.1's column is the `--release` sign-off run of commit `f3ed3b2` (layout run `e1`;
`runs/signoff_e1_release.txt`), release 1.0's its sign-off (`runs/signoff_r15.txt`).

| target | limit | 1.3 (`75ee72b`, run f2, sign-off `--release`) | 1.2 (`be931fa`, run m1, sign-off `--release`) | 1.1 (`f3ed3b2`, run e1, sign-off `--release`) | 1.0 (r15, sign-off) |
|---|---|---|---|---|---|
| `clk` 740.7 ps (1.35 GHz), setup at SS with OCV, functional mode | >= 0 | +27.3 ps (`xtrig_in[2]` port path; register to register +20.0 ps in the flow) | +28.3 ps (`xtrig_in[2]` port path; register to register +27.1 ps in the flow) | +27.7 ps | +28.0 ps |
| hold at FF, functional mode | >= 0 | +10.0 ps | +10.0 ps | +10.0 ps | +10.1 ps |
| shift mode, setup at SS / hold at FF | >= 0 | +5,551 ps / +10.0 ps | +5,551 ps / +10.0 ps | +5,551 ps / +10.0 ps | +5,593 ps / +10.1 ps |
| `wclk_a`, `wclk_b`, `hclk` setup at SS (flow) | >= 0 | +473.6 / +334.4 / +703.3 ps (`wclk_b`: the new marker reset synchronizer's second stage) | +445.0 / +492.9 / +703.9 ps | +445.0 / +492.9 / +703.6 ps | +495.9 / +521.6 / +1004.6 ps |
| SLVT share of logic cells (final DEF, as `tests/flow/check_placed.tcl` counts) | <= 28% | 11.66% (12,900 of 110,659 in `f2`'s final DEF, counted by the same rule outside the flow's checks) | 11.58% (no cell changed from 1.1) | 11.58% (12,754 of 110,122) | 11.74% (12,761 of 108,731) |
| static IR drop, VDD / VSS | <= 2% | 1.75% / 1.67% | 1.75% / 1.67% | 1.75% / 1.67% | 1.75% / 1.67% |
| drop at the PHY's supply pins, VDD / VSS | <= 2% | 1.75% / 1.51% (the sign-off's `ir/VDD.voltage.csv` and `VSS.voltage.csv` of the `--record` run at `u_phy`, against 0.63 V) | 1.75% / 1.51% | 1.75% / 1.51% | 1.74% / 1.51% |
| power in the sign-off's workload | (reported) | 313.8 mW | 313.7 mW | 313.7 mW | 313.5 mW |
| ECO: cells added, removed, resized, moved; nets rerouted | 1.2: all 0 (goals); 1.3: none moved (goal) | 985, 448, 0, 0; 2,615 (`frozen` 6 of 6; the goal `cells_moved` passes) | 0, 0, 0, 0; 398 (`frozen` 11 of 11) | 1,517, 126, 0, 0; 982 | |
| spare cells used / left | | 74 / 1,201 as `flow/eco13_report.py` counts them (95 returned) | 169 / 1,191 | 0 / 1,360 | none |
| outline, pins, pin order, placement of 1.1 | unchanged | unchanged (`frozen`: ports, pins, pin order, outline, clock tree); no cell of 1.2 moved; abstract LEF identical to 1.2's, 1.1's and 1.0's (`make handoff`) | unchanged (`frozen`; abstract LEF identical to 1.1's and 1.0's) | unchanged from 1.0 | |
| cells (synthesized) | about 88,000 (ceiling 176,000) | 88,535 (`size`, 1.3's RTL; 88,391 logic cells) | 88,623 (`size`, the patched RTL) | 88,277 | 88,285 |
| bench `trigger_latency_cycles` | <= 6 | 5 | 5 | 5 | 5 |
| bench `peak_cycles_per_flit` | <= 8.0 | 8.00 | 8.00 | 8.00 | 8.00 |
| bench `lost_flits` | 0 | 0 | 0 | 0 | 0 |
| coverage, lines / branches | >= 90% | 99.66% / 99.40% | 99.65% / 99.39% | 99.65% / 99.38% | 99.64% / 99.36% |
| mutants caught, all / control | >= 85% / 70% | 93% / 95% | 90% / 95% | 90% / 95% | 90% / 95% |
| die area (locked goal) | <= 119,420 um2 | 119,411.5 um2 | 119,411.5 um2 | 119,411.5 um2 | 119,411.5 um2 |

## What is closed and what is open

Closed for release 1.3: the whole sign-off, `SIGNOFF PASS` under `--release` of `75ee72b` from a
clean checkout with an empty `build/` (31 checks passing, `record` 19 of 19 and `frozen` 6 of 6
among them; `antenna`, `levels` and `faults` not applicable), after `SIGNOFF PASS` with `--record`
from a clean checkout of `8c1020e` (30 checks). `frozen` holds ports, pins, pin order, outline and
the clock tree of 1.2 but for the sinks and gates listed under its `except`, and reports 985 cells
added, 448 removed, 0 resized, 0 moved and 2,615 nets rerouted; the goal of no cell of 1.2 moved
passes. `make handoff` builds 1.3's views (51 files), and its abstract LEF equals 1.2's, 1.1's and
1.0's byte for byte (`reports/lef_1_2.txt`, sha256 `d78b9191...`). The project's own checks of
1.3's layout pass in the working tree at `bc3dd24`: the flow's checks (`check-eco13`: routing,
slack, capture and shift), the scan flush of all 16 chains (`scan-eco13`, the cut chain failing as
it must), and the equivalence of 1.3's final netlist with its RTL (`make equiv-eco13`,
`tools/equiv/run.sh`), which `bc3dd24` settled: the four marker synchronizer registers that the
ECO keeps from 1.2 now take the names that 1.3's synthesis gives them
(`tools/equiv/layout_names.py`), without which eqcheck ran out of budget with no answer on `f1`
and `f2`; with it the proof takes under a minute, and the copy with one XOR made an XNOR is found
different. CI (`.ci/run` on `bc3dd24`, alone on the machine) passed in 16 min 36 s, within the
30-minute aim ("Building and testing"). No sign-off item of release 1.3 is open; its deviations and
known weaknesses:

- The four new reset synchronizer flops have an asynchronous reset and no scan twin in the kit,
  so, like the block's other reset synchronizers, they are in no scan chain; the 30 other new
  registers are.
- G1 to G3 as built have the limits that `doc/release.rst` (1.3, "Weaknesses and what was not
  run") lists: a few single broken codes still clear the synchronized state while the LFSRs are in
  step, several broken codes in a row can defeat the rule, and the replay case has no half-width
  degrade drop whose replay is compared.
- Three mutants survive the bench in the mutants check (93% of all and 95% of control mutants
  caught): 28 and 30 hold the all-ones flags of two 32-bit event counters at 0
  (`rtl/d2d_csr.sv:510`, as 1.2's 26 and 27), and 91 inverts the match bank's first-beat flag
  (`rtl/d2d_match_bank.sv:148`, an output-free change that `tests/formal` proves); the reasons no
  bench catches them are release 1.2's, below.
- The 154 spare flops that 1.3 leaves unused are in no scan chain.

The rest of this section is release 1.2's, which stays signed off.

Closed for release 1.2: the whole sign-off, `SIGNOFF PASS` under `--release` of `be931fa` (31
checks passing, `record` and `frozen` among them; `antenna`, `levels` and `faults` not applicable,
since the kit has no antenna rules, no macro is a hardened block and no fault is listed), after
`SIGNOFF PASS` with `--record` from a clean checkout of `a7524eb`. `make handoff` builds 1.2's
views, and its abstract LEF equals 1.1's and 1.0's byte for byte (`reports/lef_1_1.txt`).

The project's own checks pass in CI on `0a3cddf` (36 min 9 s): the flow's checks of 1.2's layout
(`check-routed`, `check-capture`, `check-shift` with 1.2's constraints) and the base's
(`check-bumps`, `check-placed`), the sign-off's early check on 1.2's DEF, the equivalence of 1.2's
netlist with the patched RTL (`tools/equiv/run.sh`), the scan flush of all 16 chains, every test
of the patched sources, the nine new cases failing on 1.1's RTL (`eco/new_cases.txt`), and the
sign-off's function checks (`lock`, `design`, `bench`, `mutants`, `coverage`). Release 1.1's
sign-off and figures stand as below; `make` still builds its database byte for byte.

Open, and deviations:

- Parts of the findings that 1.2's spares could not build, each needing a functional ECO, which
  release 1.3 builds (`doc/release.rst`): G1's fix that keeps the LFSRs in step through a dropped flit (1.2 has the
  fallback; the in-step RTL is `eco/open/g1_in_step_rtl.patch`), G2's message decoded 0 to 2 core
  cycles after a core reset, which still marks two words (needs flops with an asynchronous reset),
  and G3's originals dropped by framing, whose replay can still read mismatch. Two of them stay in
  as listed misses that the lane tests report as XFAIL: `dropped_flit_in_step` and `relock_tb`'s
  messages after a core reset.
- CI of 1.2 took 36 min 9 s, above the aim of 30 minutes, measured with a sign-off run sharing the
  machine and not alone (1.3's CI, alone, took 16 min 36 s). Its layout lane is the longer, with release 1.0's
  whole flow first (16 min 37 s).
- The 148 spare flops that 1.2 leaves unused are in no scan chain.

Known weaknesses that no check fails:

- Four mutants survive the bench in the mutants check (90% of all and 95% of control mutants caught), the same
  four in 1.0, 1.1 and 1.2 (in 1.2's patched `d2d_replay_match.sv` mutant 30 sits at line 191). Mutants 26 and 27 hold the all-ones flags of two 32-bit event counters at 0
  (`rtl/d2d_csr.sv:510`). The bench would need 65,536 replay mismatches for 26 and 2^32 events for
  27, and the mutants check builds every bench against a flattened netlist, so no bench of the top
  can preset a counter there. The register slave's unit bench (`tests/unit/ahb`,
  `test_saturation_all`) takes every counter through its carry and into saturation and fails on
  each of the two applied by hand. Mutants 30 (the replay history's read qualifier,
  `rtl/d2d_replay_match.sv:189`) and 91 (the match bank's first-beat flag,
  `rtl/d2d_match_bank.sv:148`) change no output, which `tests/formal` proves from the lane map on
  with all its inputs free. The sign-off does not prove them and counts them as survivors.
- Both ECOs find changed inputs and the nets that they can reuse by random simulation, so a change
  or a reuse that the random words do not show would go unnoticed by the flow: with 16,384 bits
  the patch of 1.2 missed two changed inputs of direction A's lane map (`runs/32_metal_eco.rst`),
  and it now draws 131,072. The sign-off's `equiv` and `rtl` checks and the project's own
  equivalence of the final netlist with the RTL are what prove the result.
- G1's fallback clears the synchronized state on an idle word corrupted into a data code, though
  the LFSRs are still in step, and a broken first word of a retrain exit's switch flit moves the
  exit to the next flit, which is then marked synchronized a flit out of step (plan, "Synchronized
  state").
- G2's marker now takes one more core cycle; its worst case, about 6 word cycles at 1.35 GHz
  against the PHY's 7, is derived by hand in the plan, not measured.
- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps; the
  chip's bumps and package add their own drop (`doc/integration.rst`). The sign-off analyses the
  register files and history RAMs at their Liberty power, above the specification's 3 and 2 mW;
  the drop closes with those powers in both releases.
- The DRC deck runs on a sample of the die's windows, as the sign-off draws them (245 of 1,225
  for 1.0); the others are not run.
- The SRAMs have typical views only, so every SS and FF figure through them is an estimate with
  a 10% derate each way.

## RTL freeze and outline

The RTL is frozen at commit `f106a56`, with `N_MATCH` = 6 matchers. Its
netlist has 88,285 cells by the sign-off's size check (88,187 logic cells,
buffers and ties aside; 24,021 registers), 13,716 um2 of standard cells
and 58,351 um2 of macros. At 62% starting utilization the 2:1 outline for
chip integration is:

| | width | height | area |
|---|---|---|---|---|
| die | 486.54 um | 245.43 um | 119,411.5 um2 |
| core | 482.22 um | 241.11 um | 116,268 um2 |

(The area at 62% gives a core of 481.68 x 240.84 um; the floorplan rounds it up to whole rows and
sites. Earlier documents gave the unrounded figures.)

The floorplan is built to it (`tests/flow/check_placed.tcl` measures 61.98%
starting utilization). The PHY sits centred on the south edge, the trace
ports leave on the north edge in the trace writer's interleaved order
(`views/north_pins.txt`), and AHB, the fabric clock and the cross-trigger
on the west edge; `doc/integration.rst` gives the pins, supplies, bumps and
hand-off views. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Release 1.1 changes the RTL for the
findings F1, F2 and F4 to F7 of the functional review (`doc/design_review.rst`); its netlist has
88,277 cells by the sign-off's size check, and the ECO keeps 1.0's outline.

## Building and testing

The project needs the machine's tools: the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists with their versions,
Verilator, KLayout, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository.

The test command, which CI runs through `.ci/run`, is

    make ci

`make ci` runs the chain of releases 1.0 to 1.3: release 1.0's layout rebuilt from history to its
final database (`make base BASE_GOAL=final`), release 1.1's functional ECO on it (`make final`),
release 1.2's metal-only ECO on that (`make metal-eco`) and release 1.3's functional ECO on 1.2
(`make eco13`); then the flow's checks of 1.3's layout (`check-eco13`: routing, slack, capture and
shift) with the ECO's figures (`eco13-report`), the sign-off command's early check on 1.3's DEF
(`early-eco13`), the equivalence of 1.3's netlist with its RTL (`equiv-eco13`) and the scan flush
of all 16 chains of it (`scan-eco13`); every test of 1.3's sources in their copy (`test-eco13`: the
model's tests, the unit benches, the formal proofs, the top-level bench, the four-state reset check
and the PHY view checks) and 1.3's 22 new cases against 1.2's RTL, each of which must fail there
(`eco-cases-on-1-2`); and the sign-off command's function checks of `signoff/d2dcap_1_3.toml`
(`--only lock,design,bench,mutants,coverage`). No GDS and no check of releases 1.0 to 1.2 is made.

These run in three lanes side by side (the Makefile's comment above `ci` gives them): the layout
lane at 8 threads, the sign-off lane (tests, then function checks, then equivalence and scan flush
once 1.3's netlist is there) at 4 cores, and the early check in a lane of its own once 1.3's layout
is there. Each branch logs to `build/logs/ci_NAME.log`, a branch whose inputs were not built is not
run, and `make ci` ends with each branch's outcome and time and fails if any branch failed or did
not run. CI (`.ci/run`, a fresh clone of `bc3dd24` with an empty HOME and an empty environment
besides PATH) passed in 16 min 36 s alone on the 15-core machine (`make ci` 16:33):

| lane | branch | start | time |
|---|---|---|---|
| layout | base (1.0's flow from history, to its final database) | 0:00 | 4:43 |
| layout | final (1.1's synthesis, patch, ECO) | 4:43 | 1:59 |
| layout | metal (1.2's sources, syntheses, patch, two ECO passes) | 6:42 | 2:19 |
| layout | eco13 (1.3's synthesis, patch, ECO, repair, final database) | 9:01 | 3:21 |
| layout | checks (flow checks of 1.3, ECO figures) | 12:22 | 1:31 |
| early | early check on 1.3's DEF | 12:22 | 4:11 |
| sign-off | tests (1.3's tests, new cases on 1.2) | 0:00 | 2:12 |
| sign-off | function (lock, design, bench, mutants, coverage) | 2:12 | 6:37 |
| sign-off | netlist (equivalence, scan flush) | 12:22 | 2:02 |

The aim of 30 minutes is met. For release 1.2, CI passed on `0a3cddf` in 36 min 9 s with a
sign-off run sharing the machine, 1.0's whole flow to GDS taking 16 min 37 s of it then; on this
machine the same flow to the final database took 4 min 43 s alone. On `d3885c1` (release 1.1) CI took
98 min 40 s, most of it in the bench's builds: each build of 1.1's top-level bench spent about
24 minutes in one gcc process, because Verilator copies every task into each process that calls
it and built the bench's main process as one coroutine of 147,316 lines. The bench of release
1.2 (`eco/tests.patch`) runs each AHB transfer, the scheduled events and the single-run sequences
in processes of their own and reports errors from one class method, with every run, case and
check kept; built as the sign-off builds it (`-O1`, `make -j 4`), its largest function has 16,659
lines and the build takes 30 s, against 1,461 s for 1.1's bench and 256 s for 1.0's.

The whole sign-off run is `make signoff`, which builds everything first. For release 1.3, from a clean checkout of `75ee72b` with an empty `build/`, `make signoff SIGNOFF_FLAGS="--release -j 8"` took 50 min 59 s alone on the 15-core machine, the layout of 1.0 to 1.3 included. For release 1.1 from a clean checkout with an empty `build/`, alone on the 15-core machine, `make
signoff SIGNOFF_FLAGS="--release -j 8"` took 2 h 18 min 51 s: 15 min to build release 1.0 from
history, the ECO and the GDS, then 2 h 4 min of sign-off checks at 8 jobs, most of them in the
bench's builds. Release 1.0's took 31 min 39 s alone, layout included.
`make` alone (release 1.0's layout from history, then 1.1's ECO) took 14 min 38 s at 8 threads for release 1.1; `make eco13-gds` (1.0 from history to GDS, then 1.1's, 1.2's and 1.3's ECOs) took 14 minutes at 8 threads on this machine at `bc3dd24`.

Release 1.0 stays buildable. `make` rebuilds it from history rather than from an archived
database, which would put a routed database of about 300 MB into the repository: `flow/base_checkout.sh`
writes the sources of commit `771ea9b` into `build/base/src` (a shallow clone first fetches the
history), and that commit's own Makefile builds its layout into `build/base/build`, as from a
clean checkout of it. Its final DEF is run `r15`'s byte for byte (sha256 `37a7b2d3...`), and the
ECO stages read its final database. `make base` builds that alone.
Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `base`, `patch`, `early-eco`, `metal-eco`, `metal-eco-gds`, `metal-eco-wires`,
`check-metal-eco`, `equiv-metal-eco`, `scan-metal-eco`, `test-metal-eco`, `eco-cases-on-1-1`,
`early-metal-eco`, `eco13`, `eco13-gds`, `eco13-report`, `check-eco13`, `equiv-eco13`,
`scan-eco13`, `early-eco13`, `test-eco13`, `eco-cases-on-1-2`, `signoff-1-2`, `signoff-1-1`,
`picture`, `readme-picture`, `views` (the PHY views), `handoff` (of release 1.3: GDS, netlists, SPEF, LEF, Liberty at SS, TT and FF, SDC, PHY views, timing and
IR reports and a manifest in `build/handoff/`, a few minutes on a final layout;
`doc/integration.rst` lists the files), `test` (all tests of 1.1's sources), `test-rtl`,
`test-netlist` (the scan flush of the final netlist), `equiv`,
`signoff-function`, `spare-trial`, `check-spares`, `ir-estimate`, `ir-layers`, `grid-trial` and
`bump-map`. The stages `floorplan` to `route` and `early` lay out the present RTL from scratch; they
are not the release's layout, which is the ECO's. A stage runs again only when the contents of its inputs
change. `build/` is a link to a folder outside the checkout.

## Repository

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`d2dcap.sv` is the top) |
| `tb/` | top-level testbench, the PHY's behavioural model, memory models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the functional, shift and capture modes |
| `views/` | PHY tap macro views and their generator, north pin order |
| `flow/` | layout stages (Tcl), bump map, pictures, GDS stream |
| `tools/` | synthesis script, tool include, tool notes and versions |
| `signoff/` | sign-off configurations of 1.3 (`d2dcap_1_3.toml`), 1.2 (`d2dcap_eco.toml`) and 1.1, locked limits, bump map |
| `eco/` | release 1.2's patches to 1.1's sources and its new cases, release 1.3's patches and new cases (`eco/1_3/`), and 1.2's record of the in-step fix of G1 |
| `doc/` | specification (`plan.rst`), interface, PHY, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | unit benches, model tests, formal proofs, bench runner, flow checks, cases |
