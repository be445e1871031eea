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

![Routed layout of d2dcap, run r14 (commit f8af113)](doc/images/d2dcap_routed.png)

The picture shows the routed layout of run `r14` (commit `f8af113`), drawn
from its final DEF by `make readme-picture` (`flow/picture.py`). The PHY sits on the south
edge, and the lane FIFO register files of each direction stand in one row
just north of it over their lane pins, with the replay history RAMs at the
ends of that row. The arrows follow the beat streams: north through the
lane paths in the centre band, sideways to the trace banks at the west
(direction A) and east (B) edges, and back to the north edge, where the
trace pins of A and B interleave bit by bit. Standard cells are drawn grey
and signal wire segments of 40 um or longer light blue; the supply grid and
the shorter wires are left out.

## Targets and results

Figures from the whole sign-off run on the routed layout of run `r14`
(`signoff run signoff/d2dcap.toml --record`, at commit `f8af113`, which
`runs/signoff.csv` records and `runs/signoff_r14.txt` excerpts): slack at
SS, TT and FF in the functional and shift modes with extracted parasitics
and 5% OCV, the static drop at SS, and power in the bench's workload. The
layout, cell and clock-tree figures are the flow's own (`runs/runs.csv`,
run `r14`), and the bench figures come from the same sign-off run.

| target | limit | measured | from |
|---|---|---|---|
| `clk` 740.7 ps (1.35 GHz), setup at SS | >= 0 | +83.4 ps | sign-off r14 |
| hold at FF (functional and shift) | >= 0 | +9.2 ps | sign-off r14 |
| setup at TT / FF | >= 0 | +210.7 ps / +253.4 ps | sign-off r14 |
| shift mode (10 ns), setup / hold at SS | >= 0 | +5701.4 ps / +14.1 ps | sign-off r14 |
| `wclk_a`, `wclk_b` 1.0 ns, `hclk` 2.5 ns, setup at SS (flow) | >= 0 | +464.9 / +460.7 / +943.7 ps | flow r14 final |
| placed setup at SS, ideal clocks (`clk` / `wclk_a` / `wclk_b` / `hclk`) | about -37 ps (5%) | -16.8 / +430.2 / +448.2 / +1011.9 ps | flow r14 place |
| `clk` tree at SS: insertion, skew | skew <= 60 ps | 278.2 to 335.3 ps, 57.1 ps | flow r14 (check_clocks) |
| static IR drop, VDD / VSS | <= 2% | 5.08% / 4.29% (open) | sign-off r14 |
| static IR drop at the PHY supply pins, VDD / VSS | <= 2% | 3.28% / 2.83% (open) | sign-off r14 |
| cells (synthesized) | about 88,000 (ceiling 176,000) | 88,285 (88,187 logic cells) | sign-off r14 size |
| `N_MATCH` | 3 to 14 | 6 | RTL freeze |
| outline (core), 2:1 at 62% start | 2:1, 62% | 481.68 x 240.84 um, 61.98% start, 64.7% placed | flow r14 |
| SLVT share of standard cells | <= 28% | 8.04% of 101,784 placed cells | flow r14 |
| bench `trigger_latency_cycles` | <= 6 | 5 | sign-off r14 bench |
| bench `peak_cycles_per_flit` | <= 8.0 | 8.00 | sign-off r14 bench |
| bench `lost_flits` | 0 | 0 | sign-off r14 bench |
| coverage, lines / branches | >= 90% | 99.64% / 99.36% | sign-off r14 |
| mutants caught, all / control | >= 85% / 70% | 90% / 95% | sign-off r14 |
| power in the workload at SS | reported | 439.0 mW | sign-off r14 |
| DRC (classes beyond a stock block) | none | none (3 of 3 items; 245 of 1,225 windows) | sign-off r14 |

## What is closed and what is open

Closed in the whole sign-off run on r14: `lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`, `equiv`, `rtl`, `structure`, `crossings`, `placement`, `macros`, `grid`, `routing`, `power`, `drc`, `lvs`, `corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`, `constrained`, `exceptions`, `rebuilt`, `goals` (SIGNOFF OPEN, with `ir` the one open check). Not applicable there:
`frozen` (no ECO yet), `antenna` (the kit has no antenna rules), `levels`
(one flat level), `faults` and `record` (figures written, not compared).

Open:

- **Static IR drop** (`ir`): 5.08% on VDD and 4.29% on VSS against 2%, and
  3.28% and 2.83% at the PHY's supply pins, the worst at the FIFO register
  files over the PHY keep-out. The sign-off gives each SRAM its Liberty
  power in the workload plus the limits' `macro_mw` (9.5 mW a register
  file, where the requirements take 3 mW); the project's estimate with the
  requirements' powers reads 3.91% and 3.58%. The next grid is M8 every
  5 um over the FIFO row and the centre band (`runs/24_port_buffers_shift_grid.rst`,
  `runs/26_m6_pads.rst`, `runs/27_whole_signoff.rst`).

Known weaknesses that no check fails:

- Four mutants survive the bench in the mutants check, in the whole
  sign-off run on r14 and again in the run of
  `--only bench,mutants,coverage` at commit `a4a2a44` (folder `mut-so`:
  90%, 27 of 30, and 95%, 19 of 20, with the same four survivors).
  Mutants 26 and 27 hold the all-ones flags of two 32-bit event counters
  at 0 (`rtl/d2d_csr.sv:508`, counter 6 of B and counter 7 of A). The
  bench would need 65,536 replay mismatches on B for 26 (about 55 s of
  simulation, where the sign-off allows 40 s for all runs) and 2^32
  events for 27, and the mutants check builds every bench against a
  flattened netlist, so no bench of the top can preset a counter there.
  The register slave's unit bench (`tests/unit/ahb`,
  `test_saturation_all`) takes every counter through its carry and into
  saturation and fails on each of the two applied by hand. Mutants 30
  (the replay history's read qualifier, `rtl/d2d_replay_match.sv:173`)
  and 91 (the match bank's first-beat flag, `rtl/d2d_match_bank.sv:148`)
  change no output, which `tests/formal` proves from the lane map on with
  all its inputs free. The sign-off does not prove them and counts them
  as survivors.
- The DRC deck ran on 245 of the die's 1,225 windows, as the sign-off
  draws them; the others were not run.
- The core clock tree's skew at SS is 57.1 ps, under the flow's own limit
  of 60 ps with little margin.

The design is **not signed off**: only `SIGNOFF PASS` from the sign-off
command counts. The open items stand in `signoff/pending` with their
figures and reasons.

## RTL freeze and outline

The RTL is frozen at commit `f106a56`, with `N_MATCH` = 6 matchers. Its
netlist has 88,285 cells by the sign-off's size check (88,187 logic cells,
buffers and ties aside; 24,021 registers), 13,716 um2 of standard cells
and 58,351 um2 of macros. At 62% starting utilization the 2:1 outline for
chip integration is:

| | width | height | area |
|---|---|---|---|
| die | 486.00 um | 245.16 um | 119,148 um2 |
| core | 481.68 um | 240.84 um | 116,008 um2 |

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
A run from a fresh clone at commit `6c51281` took 19 min 40 s on a
15-core machine that other jobs shared (load average 5 to 10), with the
sign-off lane last (tests 5:17, function checks 10:56, equivalence and
scan flush 3:27) and the layout lane done at 18:32.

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
