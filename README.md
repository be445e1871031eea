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

![Routed layout of d2dcap, run r15 (release 1.0, commit 771ea9b)](doc/images/d2dcap_routed.png)

The picture shows the routed layout of run `r15` (release 1.0, commit `771ea9b`), drawn
from its final DEF by `make readme-picture` (`flow/picture.py`). The PHY sits on the south
edge, and the lane FIFO register files of each direction stand in one row
just north of it over their lane pins, with the replay history RAMs at the
ends of that row. The arrows follow the beat streams: north through the
lane paths in the centre band, sideways to the trace banks at the west
(direction A) and east (B) edges, and back to the north edge, where the
trace pins of A and B interleave bit by bit. Standard cells are drawn grey
and signal wire segments of 40 um or longer light blue; the supply grid and
the shorter wires are left out.

## Release 1.0

Release 1.0 is the layout of run `r15`: the flow of commit `771ea9b`, built by `make signoff`
from a clean checkout with an empty `build/` (the same layout, byte for byte, as run `g5` of
`runs/28_ir_grid.rst`). Its hand-off (`make handoff`, `doc/release.rst`) was built from that
commit. **The block is signed off:** the whole sign-off run of that build, `make signoff` with
`--record`, gave SIGNOFF PASS (29 checks pass, 5 not applicable; `runs/signoff_r15.txt`), and its
figures are in `runs/signoff.csv`. The run with `--release` on the same build, started beside it,
gave SIGNOFF FAIL on one check, `record`, since `runs/signoff.csv` then still held the figures of
run `r14`; every other check passed there with the same figures (`runs/signoff_r15_release.txt`).

## Targets and results

Figures from the whole sign-off run on the routed layout of run `r15` (`make signoff` with
`--record` at commit `771ea9b`, SIGNOFF PASS; `runs/signoff_r15.txt`, `runs/signoff.csv`,
`runs/29_release.rst`; the `--release` run on the same build gave the same figures): slack at SS, TT and FF in the
functional and shift modes with extracted parasitics and 5% OCV, the static drop at SS, and
power in the bench's workload. The layout, cell and clock-tree figures are the flow's own
(`runs/runs.csv`, run `r15`), and the bench figures come from the same sign-off run.

| target | limit | measured | from |
|---|---|---|---|
| `clk` 740.7 ps (1.35 GHz), setup at SS | >= 0 | +28.0 ps (an `xtrig_in` port path at its budget) | sign-off r15 |
| hold at FF (functional and shift) | >= 0 | +10.1 ps | sign-off r15 |
| setup at TT / FF | >= 0 | +140.4 ps / +198.7 ps | sign-off r15 |
| shift mode (10 ns), setup / hold at SS | >= 0 | +5592.6 ps / +23.0 ps | sign-off r15 |
| `clk` setup at SS inside the block (flow) | >= 0 | +36.7 ps | flow r15 final |
| `wclk_a`, `wclk_b` 1.0 ns, `hclk` 2.5 ns, setup at SS (flow) | >= 0 | +495.9 / +521.6 / +1004.6 ps | flow r15 final |
| placed setup at SS, ideal clocks (`clk`) | about -37 ps (5%) | +24.7 ps | flow r15 place |
| `clk` tree at SS: insertion, skew | skew <= 60 ps | 286.0 to 332.7 ps, 46.7 ps | flow r15 (check_clocks) |
| static IR drop, VDD / VSS | <= 2% | 1.75% (11.0 mV) / 1.67% (10.5 mV) | sign-off r15 |
| static IR drop at the PHY supply pins, VDD / VSS | <= 2% | 1.74% / 1.51% | sign-off r15 |
| cells (synthesized) | about 88,000 (ceiling 176,000) | 88,285 (88,187 logic cells) | sign-off r15 size |
| `N_MATCH` | 3 to 14 | 6 | RTL freeze |
| outline (core), 2:1 at 62% start | 2:1, 62% | 482.22 x 241.11 um, 61.98% start, 64.7% placed | flow r15 |
| die area (locked goal) | <= 119,420 um2 | 119,411.5 um2 | sign-off r15 goals |
| SLVT share of standard cells | <= 28% | 8.53% of 101,937 placed cells | flow r15 |
| bench `trigger_latency_cycles` | <= 6 | 5 | sign-off r15 bench |
| bench `peak_cycles_per_flit` | <= 8.0 | 8.00 | sign-off r15 bench |
| bench `lost_flits` | 0 | 0 | sign-off r15 bench |
| coverage, lines / branches | >= 90% | 99.64% / 99.36% | sign-off r15 |
| mutants caught, all / control | >= 85% / 70% | 90% / 95% | sign-off r15 |
| power in the workload at SS | reported | 313.5 mW (260.7 mW of it macros) | sign-off r15 |
| DRC (classes beyond a stock block) | none | none (3 of 3 items; 245 of 1,225 windows) | sign-off r15 |

## What is closed and what is open

Closed in the whole sign-off run on r15 (SIGNOFF PASS): `lock`, `design`, `bench`, `coverage`,
`mutants`, `gatesim`, `size`, `equiv`, `rtl`, `structure`, `crossings`, `placement`, `macros`,
`grid`, `routing`, `power`, `ir`, `drc`, `lvs`, `corners`, `parasitics`, `slack`, `clocks`,
`electrical`, `sdc`, `constrained`, `exceptions`, `rebuilt`, `goals` (29 checks). Not
applicable there: `frozen` (no ECO), `antenna` (the kit has no antenna rules), `levels` (one flat
level), `faults` (none listed) and `record` (figures written, not compared). `signoff/pending`
is gone: no check stands open.

Open: the run with `--release` on r15 failed `record` alone: its power (313.46 mW) and worst
setup slack (0.027959 ns) differ from the figures that `runs/signoff.csv` held from the whole run
on r14 (438.99 mW, with the earlier limits' macro powers, and 0.08342 ns). The run with
`--record` wrote r15's figures in their place (this commit); a `--release` run against them has
not been run.

Known weaknesses that no check fails:

- Four mutants survive the bench in the mutants check (90%, 27 of 30, and 95%, 19 of 20, in the
  run on r15 as on r14). Mutants 26 and 27 hold the all-ones flags of two 32-bit event counters
  at 0 (`rtl/d2d_csr.sv:508`, counter 6 of B and counter 7 of A). The bench would need 65,536
  replay mismatches on B for 26 (about 55 s of simulation, where the sign-off allows 40 s for
  all runs) and 2^32 events for 27, and the mutants check builds every bench against a
  flattened netlist, so no bench of the top can preset a counter there. The register slave's
  unit bench (`tests/unit/ahb`, `test_saturation_all`) takes every counter through its carry
  and into saturation and fails on each of the two applied by hand. Mutants 30 (the replay
  history's read qualifier, `rtl/d2d_replay_match.sv:173`) and 91 (the match bank's first-beat
  flag, `rtl/d2d_match_bank.sv:148`) change no output, which `tests/formal` proves from the
  lane map on with all its inputs free. The sign-off does not prove them and counts them as
  survivors.
- The drop limit holds for the block alone, fed at the bump map's places on its M9 straps; the
  chip's bumps and package add their own drop (`doc/integration.rst`). The sign-off analyses the
  register files and history RAMs at their Liberty power (6.5 and 3.8 mW), above the
  specification's 3 and 2 mW; the drop closes with those powers.
- The DRC deck ran on 245 of the die's 1,225 windows, as the sign-off draws them; the others
  were not run.
- The worst setup path at SS is the cross-trigger input `xtrig_in[3]` at +28.0 ps against its
  port budget; inside the block the worst is +36.7 ps (flow).
- The SRAMs have typical views only, so every SS and FF figure through them is an estimate with
  a 10% derate each way.

## RTL freeze and outline

The RTL is frozen at commit `f106a56`, with `N_MATCH` = 6 matchers. Its
netlist has 88,285 cells by the sign-off's size check (88,187 logic cells,
buffers and ties aside; 24,021 registers), 13,716 um2 of standard cells
and 58,351 um2 of macros. At 62% starting utilization the 2:1 outline for
chip integration is:

| | width | height | area |
|---|---|---|---|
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
report, a review or a failing test, named in its commit.

## Building and testing

The project needs the machine's tools: the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists with their versions,
Verilator, KLayout, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the layout at full size through detailed routing and runs the
flow's own checks on it (`check-bumps`, `check-placed`, `check-routed`,
`check-capture`, `check-shift`), the equivalence of the routed netlist
with the RTL (`tools/equiv/run.sh`), every test (`make test`: the model's
tests, the unit benches, the formal proofs, the top-level bench, the scan
flush of the routed netlist, the four-state reset check and the PHY view
checks), the sign-off command's function checks (`--only
lock,design,bench,mutants,coverage`), and its early check on the placed
design.

These run in two lanes side by side. The layout lane builds the design
from synthesis to the final database at 8 threads, then runs the flow's
checks and the early check. The sign-off lane runs the tests that need
only the sources (`make test-rtl`) and the function checks at 4 cores,
then the equivalence and the scan flush once the final netlist is there.
So at most 12 threads are pinned at once, and the Makefile's `ci` target
gives the sizing. Each branch logs to `build/logs/ci_NAME.log`, a branch
whose inputs were not built is not run, and `make ci` ends with each
branch's outcome and time and fails if any branch failed or did not run.
CI (`.ci/run`, a fresh clone with an empty HOME) passed on commit `faf953a`
in 19 min 37 s on a 15-core machine that a sign-off run shared: layout lane
place 2:32, final 6:22, flow checks 1:47, early check 6:25; sign-off lane
tests 5:57, function checks 10:46, equivalence and scan flush 2:51. Its
final DEF is byte for byte that of run `r15`.

The whole sign-off run is `make signoff` (about two hours, most of it in DRC).
Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `picture`, `readme-picture`, `views` (the PHY views), `handoff`
(GDS, netlists, SPEF, LEF, Liberty at SS, TT and FF, SDC, PHY views, timing and
IR reports and a manifest in `build/handoff/`, a few minutes on a final layout;
`doc/integration.rst` lists the files), `test` (all tests), `test-rtl`,
`test-netlist` (the scan flush of the final netlist), `equiv`,
`signoff-function`, `early`, `ir-estimate`, `ir-layers`, `grid-trial` and
`bump-map`. A stage runs again only when the contents of its inputs
change. `build/` is a link to a folder outside the checkout.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`d2dcap.sv` is the top) |
| `tb/` | top-level testbench, the PHY's behavioural model, memory models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the functional, shift and capture modes |
| `views/` | PHY tap macro views and their generator, north pin order |
| `flow/` | layout stages (Tcl), bump map, pictures, GDS stream |
| `tools/` | synthesis script, tool include, tool notes and versions |
| `signoff/` | sign-off configuration, locked limits, bump map, open items |
| `doc/` | specification (`plan.rst`), interface, PHY, integration notes, design review, release notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | unit benches, model tests, formal proofs, bench runner, flow checks, cases |
