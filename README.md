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

![Routed layout of d2dcap, release 1.4 (run n1)](doc/images/d2dcap_routed.png)

The picture shows the routed layout of release 1.4 (run `n1`, final DEF sha256 `ce17a66b...`, the
one that the sign-off runs below judged), drawn from its final DEF by `make readme-picture`
(`flow/picture.py`). The PHY sits on the south edge, and the lane FIFO register files of each
direction stand in one row just north of it over their lane pins, with the replay history RAMs at
the ends of that row. The arrows follow the beat streams: north through the lane paths in the
centre band, sideways to the trace banks at the west (direction A) and east (B) edges, and back to
the north edge, where the trace pins of A and B interleave bit by bit. Standard cells are drawn
grey and signal wire segments of 40 um or longer light blue; the supply grid and the shorter wires
are left out.

## Release 1.4

Release 1.4 mends two faults of release 1.3's RTL (`doc/design_review.rst`, J1 and J2):

- J1: the AHB slave now holds `ahb_hreadyout` high with `ahb_hresp` OKAY from the fall of
  `hresetn`, before any `hclk` edge and also at power-up, as AMBA 3 AHB-Lite ("Clock and Reset")
  asks of a slave in reset; before, both pins could keep a wait state or an ERROR cycle for up to
  an `hclk` period into the reset.
- J2: a lock loss can no longer let a lane FIFO read a stale entry. The core side takes `lock_x`,
  which the PHY launches on `clk`, in two registers of its own and stops its reads before any write
  pointer that the word reset clears can reach them, however late the word reset arrives; before,
  a word reset seen a cycle after the pointer's jump let the core read the entry written 64 words
  earlier, which completed the open flit with a stale last beat.

It also closes gaps of the specification that a reader had to guess at (`doc/interface.rst`,
`doc/plan.rst`, `doc/phy.rst`), in the documents alone.

Release 1.4 is a new layout, not an ECO (`runs/34_new_layout_1_4.rst`, `doc/release.rst`): the
tree's sources are release 1.3's (the patches of `eco/` and `eco/1_3/` applied) with 1.4's mends,
and `make` lays them out from synthesis to the GDS in about 6 minutes at 8 threads. The floorplan
takes the released core (`core_size_um` in `flow/settings.tcl`), so the outline, the pins and
their order, the supply grid and the bump map are those of releases 1.0 to 1.3, and `make handoff`
finds the abstract LEF byte for byte the released one. Everything inside the outline is new:
placement, clock trees, scan chains, routing and 1,280 spare cells (`doc/integration.rst`).

**Release 1.4 is signed off.** `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout
of the release commit `dead459` with an empty `build/` gave SIGNOFF PASS: 30 checks passing,
`record` (19 of 19) among them, and `frozen`, `antenna`, `levels` and `faults` not applicable, in
38 min 27 s with the layout built from synthesis (`runs/signoff_n1_release.txt`). Before it,
`--record` from a clean checkout of `41babc5` gave SIGNOFF PASS with 29 checks
(`runs/signoff_n1.txt`), whose 17 figures `a7d2fe5` records. Both judged the same final DEF (run
`n1`, sha256 `ce17a66b...`). Between them, `dead459` added a bench case that catches a mutant which
the `--record` run's `mutants` check had left alive (below).

## Earlier releases

Releases 1.0 to 1.3 are signed off and stay so. Release 1.0 is the layout of run `r15` (commit
`771ea9b`), signed off with `--record` (`runs/signoff_r15.txt`) and then with `--release` from a
clean checkout of `a6f261b`. Release 1.1 is a functional ECO on it (`f3ed3b2`, run `e1`), release
1.2 a metal-only ECO on 1.1 (`be931fa`, run `m1`) and release 1.3 a functional ECO on 1.2
(`75ee72b`, run `f2`), each signed off with `make signoff SIGNOFF_FLAGS="--release -j 8"` from a
clean checkout to SIGNOFF PASS (`runs/signoff_e1_release.txt`, `signoff_m1_release.txt`,
`signoff_f2_release.txt`). `doc/release.rst` gives each release's faults, build, verdict and
weaknesses, and `runs/` the runs. Their ECO scripts, patches and sign-off configurations
(`flow/functional_eco.tcl`, `flow/netlist_patch.py`, `flow/functional_finish.tcl`,
`flow/base_checkout.sh`, `flow/metal_eco*.{tcl,sh,py}`, `flow/spare_patch.py`, `flow/eco13*`,
`eco/`, `signoff/d2dcap_eco.toml`, `signoff/d2dcap_1_3.toml`, `tools/eco_cases_on_1_*.sh`,
`tools/equiv/layout_names.py`, `tests/flow/spare_trial.tcl`) stay in the tree as their record;
this tree's build and CI do not run them, and they apply to release 1.1's sources. They run at
commit `9a1e977` (release 1.3's tree), where `make`, `make metal-eco`, `make eco13` and `make
signoff` rebuild releases 1.0 to 1.3 from history and sign off 1.3 (`eco/README.rst`).

## Targets and results

Release 1.4's column is the `--release` sign-off run of commit `dead459` (layout run `n1`;
`runs/signoff_n1_release.txt`), with the flow's figures of `n1` (`runs/34_new_layout_1_4.rst`)
where the sign-off gives none; release 1.3's column is its `--release` run of `75ee72b` (run `f2`,
`runs/signoff_f2_release.txt`).

| target | limit | 1.4 (`dead459`, run n1, sign-off `--release`) | 1.3 (`75ee72b`, run f2, sign-off `--release`) |
|---|---|---|---|
| `clk` 740.7 ps (1.35 GHz), setup at SS with OCV, functional mode | >= 0 | +56.0 ps (`trc_b_ready` port path; register to register +53.4 ps in the flow) | +27.3 ps (`xtrig_in[2]` port path; +20.0 ps in the flow) |
| hold at FF, functional mode | >= 0 | +7.4 ps | +10.0 ps |
| `hresetn` to `ahb_hreadyout` and `ahb_hresp`, bounded to 2500 ps with the AHB budgets | >= 0 | +60.9 ps at SS | (no such path) |
| shift mode, setup at SS / hold at FF | >= 0 | +5,672 ps / +7.4 ps | +5,551 ps / +10.0 ps |
| `wclk_a`, `wclk_b`, `hclk` setup at SS (flow) | >= 0 | +477.7 / +421.2 / +60.0 ps | +473.6 / +334.4 / +703.3 ps |
| clock slew at TT | <= 60 ps | 34.8 ps | 44.7 ps |
| SLVT share of logic cells (`tests/flow/check_placed.tcl`) | <= 28% | 8.44% (of 101,217 at placement) | 11.66% (final DEF) |
| static IR drop, VDD / VSS | <= 2% | 1.75% / 1.67% | 1.75% / 1.67% |
| drop at the PHY's supply pins, VDD / VSS | <= 2% | 1.75% / 1.51% (the sign-off's `ir/VDD.voltage.csv` and `VSS.voltage.csv` at `u_phy`, against 0.63 V) | 1.75% / 1.51% |
| power in the sign-off's workload | (reported) | 313.2 mW | 313.8 mW |
| cells (synthesized, `size`) | about 88,000 (ceiling 176,000) | 87,902 (87,765 logic cells, 24,085 registers) | 88,535 |
| spare cells | | 1,280 (56 groups, 160 flops) | 1,201 free after the ECO |
| outline, pins, pin order, bump map | unchanged | unchanged: abstract LEF byte for byte the released one (`make handoff`, `reports/lef_released.txt`), `check-bumps` | unchanged (`frozen`) |
| bench `trigger_latency_cycles` | <= 6 | 5 | 5 |
| bench `peak_cycles_per_flit` | <= 8.0 | 8.00 | 8.00 |
| bench `lost_flits` | 0 | 0 | 0 |
| coverage, lines / branches | >= 90% | 99.66% / 99.40% | 99.66% / 99.40% |
| mutants caught, all / control | >= 85% / 70% | 93% / 95% (`--record` of `41babc5`: 90% / 95%) | 93% / 95% |
| die area (locked goal) | <= 119,420 um2 | 119,411.5 um2 | 119,411.5 um2 |

## What is closed and what is open

Closed for release 1.4: the whole sign-off, `SIGNOFF PASS` under `--release` of `dead459` from a clean checkout with an empty
`build/` (30 checks passing, `record` 19 of 19 among them; 38 min 27 s, layout included;
`runs/signoff_n1_release.txt`), after `SIGNOFF PASS` with
`--record` from a clean checkout of `41babc5` with an empty `build/` (29 checks passing; `frozen`,
`antenna`, `levels`, `faults` and `record` not applicable, since the configuration freezes nothing
for a new layout, the kit has no antenna rules, no macro is a hardened block and no fault is
listed; 43 min 55 s, layout included; `runs/signoff_n1.txt`). Both built the same final DEF as the
working tree (sha256 `ce17a66b...`). `make handoff` on run `n1` writes 48 files, and its abstract
LEF is byte for byte the released one (`reports/lef_released.txt`, sha256 `d78b9191...`). The
project's own checks pass on `n1`: every flow check (`check-bumps`, `check-placed`,
`check-clocks` with `lock_order`, `check-spares`, `check-spares-faults`, `check-routed`,
`check-capture`, `check-shift`), the equivalence of the final netlist with the RTL (`make equiv`,
eqcheck EQUIVALENT), the scan flush of all 16 chains (`make test-netlist`, the cut chain failing as
it must), every test of the sources, and release 1.4's new cases failing on release 1.3's RTL
(`make cases-on-1-3`). CI (`.ci/run` on a fresh clone of `0bf8ff8`, empty HOME, alone on the
machine) passed in 9 min 30 s ("Building and testing"). No sign-off item of release 1.4 is open; its deviations
and known weaknesses:

- Three mutants survive the bench in the mutants check (93% of all and 95% of control mutants
  caught), the same three as in release 1.3: 28 and 30 hold the all-ones flags of two 32-bit event
  counters at 0 (`rtl/d2d_csr.sv:510`); the bench would need 65,536 replay mismatches for one and
  2^32 events for the other, and the register slave's unit bench (`tests/unit/ahb`,
  `test_saturation_all`) takes every counter through its carry and into saturation and fails on
  each of them applied by hand. 91 inverts the match bank's first-beat flag
  (`rtl/d2d_match_bank.sv:148`), a change of no output that `tests/formal` proves from the lane map
  on with all its inputs free; the sign-off does not prove it and counts it as a survivor. The
  `--record` run of `41babc5` had a fourth, 8 (`rtl/d2d_lane_fifo.sv:234`, the FIFO held after
  every core reset until the write pointer wraps), which the peak run's core reset at the peak word
  clock (`dead459`) now catches.
- The 12 reset synchronizer flops have an asynchronous reset and no scan twin in the kit, so they
  are in no scan chain; neither are the 160 spare flops.
- The sign-off's `rtl` check rests 498 of its 77,702 compare points on random cycles (CRC slices
  among them); its `equiv` check and the project's `make equiv` are full proofs.
- J1: if `hresetn` is low across no rising `hclk` edge, the slave's registers are not cleared, and
  after the release the pins return to their values before the reset until the next edge.
- J2: the order of a lock loss rests on the first stages of `u_pointer_sync` not being clocked
  later than `u_phy/clk` by the PHY's earliest lock change less a 20 ps allowance for the flop's
  hold time, an estimate not read from Liberty. `make check-clocks` checks it on the layout
  (`lock_order`: 2.2 ps at SS and 2.9 ps at FF against bounds of 157.4 and 72.5 ps); the sign-off
  does not.
- By reasoning only, not seen in simulation: a core reset shorter than about 260 ps could let the
  lane FIFO's core side trust its synchronizer's level from before the reset; and at the peak word
  clock, a word reset whose release reaches the core near its 740.7 ps bound after a core reset
  could make the FIFO wait for the write pointer to wrap and lose the 128 words after the reset.
- G1's rule has limits for some single broken codes and for runs of several broken codes, and the
  replay case has no half-width degrade drop whose replay is compared (plan, "Synchronized state";
  `doc/release.rst`, 1.3).
- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps; the
  chip's bumps and package add their own drop (`doc/integration.rst`). The DRC deck runs on 245 of
  the die's 1,225 windows, as the sign-off draws them. The SRAMs have typical views only, so every
  SS and FF figure through them is an estimate with a 10% derate each way.

## RTL freeze and outline

The RTL was frozen at commit `f106a56`, with `N_MATCH` = 6 matchers. Its netlist had 88,285 cells
by the sign-off's size check, 13,716 um2 of standard cells and 58,351 um2 of macros. At 62%
starting utilization the 2:1 outline for chip integration is:

| | width | height | area |
|---|---|---|---|
| die | 486.54 um | 245.43 um | 119,411.5 um2 |
| core | 482.22 um | 241.11 um | 116,268 um2 |

The outline is fixed since: `flow/floorplan.tcl` takes the core of `core_size_um`, reports the
starting utilization of the netlist in it (62.00% for release 1.4) and stops above 65%. The PHY sits
centred on the south edge, the trace ports leave on the north edge in the trace writer's
interleaved order (`views/north_pins.txt`), and AHB, the fabric clock and the cross-trigger on the
west edge; `doc/integration.rst` gives the pins, supplies, bumps and hand-off views. After the
freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs the machine's tools: the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists with their versions, Verilator, KLayout, Python 3 with pytest, git
(for `make cases-on-1-3`), and the sign-off command `signoff`, which is the project's sign-off and
is not part of this repository.

The test command, which CI runs through `.ci/run`, is

    make ci

`make ci` lays the block out from synthesis to the final database (`make final`, no GDS); runs the
flow's checks of it (`check-bumps`, `check-placed`, `check-clocks` with the lock order of the lane
FIFOs, `check-spares` and `check-spares-faults`, `check-routed`, `check-capture`, `check-shift`),
the sign-off command's early check on its DEF (`early-final`), the equivalence of its netlist with
the RTL (`equiv`) and the scan flush of all 16 chains (`test-netlist`); every test of the sources
(`test-rtl`: the model's tests, the unit benches, the formal proofs, the top-level bench, the
four-state reset check and the PHY view checks) and release 1.4's new cases against release 1.3's
RTL, each of which must fail there (`cases-on-1-3`); and the sign-off command's function checks
(`--only lock,design,bench,mutants,coverage`). These run in three lanes side by side (the
Makefile's comment above `ci` gives them); each branch logs to `build/logs/ci_NAME.log`, a branch
whose inputs were not built is not run, and `make ci` ends with each branch's outcome and time and
fails if any branch failed or did not run.

CI (`.ci/run`, a fresh clone of `0bf8ff8` with an empty HOME and an empty environment besides
PATH) passed in 9 min 30 s alone on the 15-core machine (`make ci` 9:28):

| lane | branch | start | time |
|---|---|---|---|
| layout | layout (synthesis and the layout stages to the final database) | 0:00 | 4:04 |
| layout | checks (the flow's checks) | 4:04 | 0:52 |
| early | early check on the final DEF | 4:04 | 3:42 |
| sign-off | tests (every test of the sources, then the new cases on 1.3's RTL) | 0:00 | 1:29 |
| sign-off | function (lock, design, bench, mutants, coverage) | 1:29 | 6:03 |
| sign-off | netlist (equivalence, scan flush) | 7:32 | 1:56 |

For release 1.4, from a clean checkout with an empty `build/`, `make signoff
SIGNOFF_FLAGS="--release -j 8"` took 38 min 27 s alone on the 15-core machine, the layout from
synthesis to the GDS (about 6 minutes) included.

The whole sign-off run is `make signoff`, which builds everything first (`SIGNOFF_FLAGS` passes
`--record`, `--release` or `-j`). Other targets: `make synth`, `floorplan`, `place`, `cts`,
`spares`, `route`, `final`, `gds`, `picture`, `readme-picture`, `views` (the PHY views),
`handoff` (GDS, netlists, SPEF, LEF, Liberty at SS, TT and FF, SDC, PHY views, timing and IR
reports and a manifest in `build/handoff/`; `doc/integration.rst` lists the files), `test` (every
test), `test-rtl`, `test-netlist`, `equiv`, `cases-on-1-3`, `signoff-function`, `early`,
`early-final`, `ir-estimate`, `ir-layers`, `grid-trial` and `bump-map`. A stage runs again only
when the contents of its inputs change. `build/` is a link to a folder outside the checkout.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`d2dcap.sv` is the top) |
| `tb/` | top-level testbench, the PHY's behavioural model, memory models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the functional, shift and capture modes |
| `views/` | PHY tap macro views and their generator, north pin order |
| `flow/` | layout stages (Tcl), bump map, pictures, GDS stream; the ECO scripts of releases 1.1 to 1.3 |
| `tools/` | synthesis script, tool include, tool notes and versions, equivalence and case scripts |
| `signoff/` | sign-off configuration (`d2dcap.toml`), locked limits, bump map; those of releases 1.2 and 1.3 |
| `eco/` | the patches of releases 1.2 and 1.3 and their new cases, as those releases left them |
| `doc/` | specification (`plan.rst`), interface, PHY, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something, sign-off excerpts and records |
| `tests/` | unit benches, model tests, formal proofs, bench runner, flow checks, cases, the released abstract |
