# summerwood-mfe

The multi-fill sweep engine `mfe` keeps one symbol group's order book (two
sides of 64 price levels, 32 orders per level in sixteen 256x64 SRAM banks)
and matches incoming orders against it. An aggressive order sweeps the
opposite side 16 resting orders per cycle, and up to 16 fills leave in
parallel on a credit-based bus. The block is implemented in ASAP7 for a
1.176 ns core clock (850 MHz), with a 400 MHz AHB-Lite port for configuration
and counters. Revision B changes the self-trade rule and is made as an ECO on
revision A's routed database. Revision B1 adds a trading halt to revision B
as an ECO on revision B's routed database, planned in spare cells and metal
alone and made on new cells since release 1.6. The 950 MHz grade `mfe_950` is revision B1's
function laid out afresh for a 1.052 ns core clock, as a drop-in for the
850 MHz layout in the same outline, pins, macros and power grid.

<img src="doc/figures/placement.png" width="360" alt="Placed layout">

Placed layout of revision A from run 065 (commit `031e064`), drawn by
`make picture`; `doc/figures/routed.png` shows the routed layout of the same
database.

## Status

Revisions A and B and the 950 MHz grade are signed off: **SIGNOFF PASS**
with `--release` on databases rebuilt from their scripts (runs 085, 086 and
087; release note `doc/release-1.7.rst`), as with `--record` before (runs
065, 072 and 071, commits `031e064`, `3d59f62` and `0ab6d5d`).

**Revision B1 is not signed off.** Its change logic stands on 62 new cells
on revision B's database (commit `5452337`, run 077), since the spares of
that base left setup 425.8 ps short after a clean metal-only route (run
075). Sign-off gives SIGNOFF OPEN (run 080), with the targets of a fix in
metal alone listed as missed in `signoff/pending`: 62 cells added, base
layers and V5 to M7 changed, and 871 nets with changed wiring against 119.
`make clock-arrivals` fails at 1.160 ps against 0.5 ps. Every other check
passes, and its netlist is equivalent to the RTL patched twice (record
019). The metal-only method's scripts ran at commit `fa607eb` and stay in
the tree, outside the build.

Every revision carries the mends of the register handshake, the credit
counter and `hresetn` (commit `d9fc3db`, record 018). `make handoff` builds
the views of all four layouts, and their timing models hold flat timing
within 3.5 ps on every port arc (run 083, record 020).

The layouts were built and signed off in the working tree at the commits
named, whose uncommitted changes touched no input of those layouts; those
of runs 085 to 087 were rebuilt at commit `1b2bdb1` in an empty build
folder, and none came from a clean checkout. The own checks pass on the
delivered layouts (scan shift, unknown control outputs after reset, SLVT
share, floorplan, drop-in, path budgets), but for the grade's hold-cell
ceiling and its recovery check and revision B1's clock arrivals (see
below). SRAM figures rest on typical-only abstract views and are
estimates. Run numbers are those of the run table in `runs/index.rst`,
which names the record of each run.

The placed and recovered routed layouts of the 950 MHz grade from run 071
(commit `0ab6d5d`) are `doc/figures/mfe_950_placement.png` and
`doc/figures/mfe_950_routed.png`, drawn by `make mfe-950-picture`.

The targets and the measured figures are given in the following table:
revision A from run 065 (commit `031e064`), revision B from run 072
(commit `3d59f62`), revision B1 from run 077 (commit `5452337`), and the
grade from run 071
(commit `0ab6d5d`). The grade's limits are those of the 850 MHz grade but
for the core clock, the memory power at 950 MHz and the fill rate in fills
per ns.

| Target | Limit | Revision A | Revision B | Revision B1 | 950 MHz grade |
|---|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1,176 ps; grade 1,052 ps | +85.3 ps | +85.2 ps | +43.2 ps | +45.3 ps |
| AHB-Lite clock, scan shift | 2.5 ns asynchronous, 10 ns | met, +1,493 ps in shift | met, +1,486 ps in shift | met, +1,486 ps in shift | met, +1,581 ps in shift |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.7 ps (FF), +25.0 ps (SS) | +7.7 ps (FF), +26.5 ps (SS) | +7.7 ps (FF), +26.4 ps (SS) | +8.7 ps (FF), +23.6 ps (SS) |
| Coupled estimate of the router (`make crosstalk`), setup at SS and hold at FF | grade: both >= 0 | -104.0 ps, -37.0 ps | -108.1 ps, -37.5 ps | -322.0 ps, -37.5 ps | +5.0 ps, +2.3 ps |
| Slot-bit path, directory to bank address | grade: slack >= 0 with its own tree | +156.7 ps (662.9 ps of delay) | - | - | +110.0 ps (591.0 ps of delay) |
| Port budgets, skew at port registers | locked limits | pass | pass | pass | pass |
| First beat of an uncontended crossing order | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Sweep rate | at least 15.2 fills per cycle; grade also 14.4 fills per ns | 16 | 16 | 16 | 16, 15.2 per ns |
| Standard cells at synthesis | about 48,000, at most 96,000 | 54,881 | 55,310 (patched RTL) | 54,291 (RTL patched twice) | 54,961 |
| Hold cells | grade: at most 7,000 | 5,155 | - | - | 7,666 (missed) |
| SLVT share | at most 32% of cells | 1.3% of 71,131 | 1.3% of 71,304 | 1.3% of 71,366 | 2.3% of 72,804 |
| Outline | 1.5:1 at 48% utilization, at most 40,957 um2 | 247.86 x 165.24 um (40,956 um2) | same | same | same (drop-in) |
| Pin edges, macro rows, reserved M7 tracks, chains, spare islands | as specified | pass | pass, clock tree, pins and outline frozen | pass; pins, outline and clock tree frozen; base layers and V5 to M7 changed (missed) | pass, outline, pins, macros, grid and M7 tracks equal revision A's |
| Global route overflow, pin access at macros | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | within 3% per rail | 1.71% (VDD) | 1.71% (VDD) | 1.71% (VDD) | 1.87% (VDD) |
| DRC, LVS | clean | 0, pass | 0, pass | 0, pass | 0, pass |
| ECO: added and moved cells | B: moved at most 150; B1: none added or moved | - | 181 added, 6 removed, 0 moved | 62 added, 0 removed, 0 moved (missed: none added) | - |
| Testbench, mutants, coverage | pass | pass, 100% and 90% of control mutants, 99.8% lines and 99.7% branches | pass (12 runs), 100% and 90% of control mutants, 99.8% and 99.7% | pass (12 runs on RTL and each netlist, halt cases), mutants and coverage pass | pass (12 runs, B1's bench), 100% and 90% of control mutants, 99.8% and 99.7% |
| B1 confined to its nets | no unchanged net moved, clock arrivals within 0.5 ps of B | - | - | 119 nets changed by the fix, 871 with changed wiring; `clk` +1.160 ps, `hclk` +0.075 ps at SS (both missed) | - |

The grade's power at 950 MHz on the workload (sign-off, run 071, typical
corner) is 85.7 mW against release 1.4's 85.5 mW, and revision A's is 76.4
mW at 850 MHz (run 065): 76.2 mW in the grade's macros, 3.5 mW in its
clock network, 4.0 mW in its registers and 2.0 mW in its combinational
cells. The grade's leakage is 2.44 mW. Macro power rests on the abstract
SRAM models and the locked memory power and is an estimate. The power was
not split by kind of cell again (`make mfe-950-power`).

## Closed and open

Closed, for the databases delivered now:

- the specification with the spare-cell plan (section 7.7), revision B1
  (section 12) and the 950 MHz grade (sections 13 and 14), the interface
  specification, and the design review with the rows of revisions B and
  B1, the grade and the mends;
- the reference model and both protocol models (`make model`);
- the RTL with the mends of the register handshake, the credit counter
  and the asynchronous `hresetn` (commit `d9fc3db`), their unit cases
  (`make unit-ahb`, `make unit-credit`, in CI), and the patches of
  revisions B and B1 in `eco/`;
- synthesis, floorplan, power grid, scan, placement with the spare
  islands, clock tree, routing and the ECO stages of revisions B and B1;
- SIGNOFF PASS with `--record` for revision A (run 065), revision B (run
  072) and the 950 MHz grade (run 071), and with `--release` on the
  rebuilt databases (runs 085 to 087), the grade with the router's coupled
  estimate met (+5.0 ps setup at SS, +2.3 ps hold at FF);
- revision B1 routed without a violation and equivalent to the RTL patched
  twice (`make revb1-equiv`), with the testbench passing on its routed
  netlist and every check of sign-off but `frozen` and `goals` passing
  (run 077); release 1.2's revision B1 is not equivalent to the mended RTL
  (`make revb1-equiv-old`, run 076);
- the hand-off views of revisions A, B and B1 and of the grade, read back
  and checked (`make handoff`, run 083), with timing models within 3.5 ps
  of flat timing on every port arc;
- the own checks for scan shift, unknown control outputs after reset, the
  SLVT share and the floorplan on every delivered layout, the routed path
  budgets of revisions A and B and the grade, and the grade's drop-in
  check, but for the misses below.

Open, with their figures and causes:

- Revision B1 misses the targets of a fix in metal alone (specification,
  section 12.7; record 019): 62 cells added against none, the base layers
  and V5 to M7 changed, 871 nets with changed wiring against the 119 that
  the fix changes, and `clk` arrivals up to 1.160 ps later than revision
  B's at SS against 0.5 ps. The metal-only method on this base routed clean
  after a router pass but missed setup by 425.8 ps (run 075), and new cells
  under held wiring left 17 pins without access (run 078). Setup at SS is
  42.0 ps below revision B's, against the 15 ps that section 12.4 aims at.
  In `signoff/pending`, but for the aim. Routing the new cells under held
  wiring, with only the nets over the 17 blocked pins freed, was not tried;
  it could reduce the layer, net and clock-arrival misses, not the added
  cells.
- Revision B1's coupled estimate reads -322.0 ps of setup at SS (282
  endpoints) on the new quantity nets; no limit asks for it.
- The grade holds 7,666 hold cells against the ceiling of 7,000 of the
  specification, section 14.1 (release 1.4: 6,899; run 067 of this release:
  9,426). The builds of the mended RTL differ from release 1.4's in
  placement, and the slow-edge guard of record 018, section 2, leaves more
  nets over the edge limit; the hold cells were not audited by class again.
  In `signoff/pending`.
- The grade's recovery check (`make mfe-950-recover-check`) fails: 200 of the 1,664 SLVT
  cells outside the clock network keep every margin as LVT, each alone,
  against the database read afresh (release 1.4: 50), which the stage
  left as they were; no hold cell is a candidate
  (record 017, section 3; record 018, section 5). In `signoff/pending`.
- The grade's slot-bit path takes 591.0 ps against its 576 ps budget, 15.0
  ps over (release 1.4: 1.6 ps over), at +110.0 ps of slack with sign-off's
  parasitics (`make mfe-950-path-budgets`, run 071); the budget's skew
  reserve is not met by this tree, while the slack target is.
- Robustness of the grade was not measured again on this release's
  layouts: seed 3 of release 1.4 missed the coupled targets (-11.7 ps of
  setup, -5.7 ps of hold at FF, run 058), and seeds 2 and 3 exceeded 7,000
  hold cells (record 017, section 5).
- The recovery stage's own timing of both modes reads -23.6 ps of hold in
  shift mode from `rst_n` to the configuration registers, which sign-off
  does not; the difference was not traced.
- Crosstalk is not signed off. The coupling estimate of revision A reads
  -104.0 ps of setup at SS (186 endpoints) and -37.0 ps of hold at FF (368)
  on this release's layout, against -46.4 ps and -31.4 ps in release 1.2;
  revision B reads -108.1 ps (206 endpoints) and -37.5 ps (383), against
  -48.4 ps and -31.4 ps. The slow-edge guard sizes 2,296 drivers against 7,057 and
  leaves 6,429 nets over its 80 ps edge limit, which raises the coupling;
  how much of the change it causes was not separated from the new
  placement. No limit asks for crosstalk margin outside the grade.
- The slow-edge step's guard restores a driver's size where a larger one
  would slow its inputs, and the router logs a warning for each restored
  cell that is under `dont_use` (up to its limit of 1,000 messages).
- The grade's synthesis builds the reset synchronizer's scan bypass with a
  redundant pair, as in record 002, and the floorplan stage drops that pair
  (specification, section 13.8). A synthesis that kept the multiplexer's
  shape would need no such step; none was found among its settings.
- The crosstalk fixes of release 1.1 cost 730 cells against the few
  hundred aimed at, and the memory-input delay cells (2,484 in revision A
  of this release) exceed the hold plan's 2,400.
- The model correction is measured at the comparison's boundary conditions
  and moves every point of a table alike; transition tables are not
  corrected, and the TT models are corrected but not compared (integration
  notes, section 10.2).
- Sign-off counts two control mutants as survivors because its own proof of
  them stays undecided. `make mutant-proofs` proves that neither changes an
  output (specification, section 11.2).
- After a core reset revisions B and B1 take orders under rule A and
  trading, until software writes `CTRL` (interface specification, section
  8.1).

## Use

The test command, which CI runs on every landing:

    make ci

It runs the testbench, mutants, coverage and design checks through the installed
`signoff` command (`signoff run signoff/mfe.toml --only lock,design,bench,mutants,coverage`),
the unit tests (`pytest`, the AHB-Lite handshake test, the stray credit
pulse case), the testbench on the
patched designs of revisions B and B1 and their model tests, synthesis, the
flow through placement, the floorplan and scan check, equivalence of the
placed netlist with the RTL, and the early sign-off run on the placed
design. It took 13 minutes on commit `14279ff` from a clean clone with an
empty HOME and the machine otherwise idle, and 26 minutes on commit
`92f483e` beside a sign-off run.

`make signoff` rebuilds revision A to the GDS, runs the ECO of revision B on
it and the ECO of revision B1 on revision B, builds the 950 MHz
grade, and runs the sign-off command with all four configurations
(`signoff/mfe.toml`, `signoff/mfe_revb.toml`, `signoff/mfe_revb1.toml`,
`signoff/mfe_950.toml`) and the project's own checks on each. It runs
outside CI, and so does the grade's layout, which CI never builds. Each
sign-off run took 43 to 52 minutes on 6 to 8 threads of a 15-core machine
with 48 GB in runs 024 to 041, with other runs sharing the machine, so the
four sign-off runs take about three hours, and the layout stages come on top
where they are rebuilt: 10 minutes for revisions A, B and B1 and 15 for the
grade with its recovery (run 055).

The 950 MHz grade has its own targets: `make mfe-950` (synthesis to GDS,
the layout in `build/mfe_950/pnr` and the recovered, delivered one in
`build/mfe_950/recovered`), `mfe-950-unrecovered` (the layout before the
recovery), `mfe-950-trial` (paths by class on global routes, with and
without coupling), `mfe-950-dropin`, `mfe-950-own-checks`,
`mfe-950-crosstalk` (fails on a coupled miss), `mfe-950-recover-check`
(fails while a recoverable cell is left; `RECOVER_CHECK_DB` names another
database), `mfe-950-audit` (hold and SLVT cells by class),
`mfe-950-spread` (coupled setup of the worst endpoints and the places of
their cells), `mfe-950-path-budgets` and `mfe-950-power` (after its
sign-off run, which gives the parasitics and the power of each instance),
`mfe-950-equiv`, `mfe-950-picture`, and `make handoff-mfe_950
handoff-compare-mfe_950 handoff-chip-view-mfe_950` for its views. With
`PLACEMENT_SEED=N` the layout and its checks go to folders of their own. Make takes the grade's period from
its locked limits and passes it to the shared constraints as
`CORE_PERIOD`.

Other targets: `make synth`, `make place`, `make gds`, `make eco`,
`make eco-b1`, `make revb-equiv`, `make revb1-equiv`, `make
revb1-equiv-old` (release 1.2's revision B1, rebuilt from its commit, must
fail the proof against the mended RTL), `make handoff` (views
of all three revisions in `build/handoff/revA`, `revB` and `revB1`, with the
comparison of the timing models and flat timing, and the chip-view sessions
`chip_view_SS.rpt` and `chip_view_FF.rpt`, and of the grade in
`build/handoff/mfe_950`),
`make path-budgets`,
`make crosstalk`, `make clock-arrivals`, `make picture`, `make own-checks`,
`make sim-bench` and `make model` (outside CI).

`make clock-arrivals` times revisions B and B1 at SS and FF, each in a
session of its own, and compares the early and late arrival of `clk` and
`hclk` at every sink (`build/checks_revb1/clock_arrivals.rpt`). It fails on
any difference above 0.5 ps and on a sink found in one revision only, except
the `CTRL.HALT` flip-flop that revision B1 adds, because the chip balances
its clock against revision B's views. The sign-off of revision B1 runs it
among the own checks; it fails on the delivered revision B1 (run 077,
1.160 ps). `ARRIVAL_REFERENCE`,
`ARRIVAL_COMPARED`, `ARRIVAL_SPARES` and `ARRIVAL_OUT` select other
folders.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the design off. The tools that synthesize, place and route,
simulate and check equivalence are named, with their versions and the step
that each runs, in `tools/README.rst`; only `tools/` holds their commands.
Open tools (OpenROAD for pictures and path reports, OpenSTA, Verilator,
KLayout, Rumur) do the rest.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of revision A, one module per file |
| `tb/` | self-checking testbench and SRAM models |
| `model/` | Python reference model and vector generator |
| `murphi/` | protocol models of the sweep pipeline and the register handshake |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, ECO stage, hand-off and checks |
| `eco/` | revisions B and B1: patches of RTL, testbench and model, change logic of B1, ECO settings |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface specification, design review, integration notes, release note |
| `runs/` | run table and run records |
| `tests/` | unit tests and their inputs |
