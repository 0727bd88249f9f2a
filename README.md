# summerwood-mfe

The multi-fill sweep engine `mfe` keeps one symbol group's order book (two
sides of 64 price levels, 32 orders per level in sixteen 256x64 SRAM banks)
and matches incoming orders against it. An aggressive order sweeps the
opposite side 16 resting orders per cycle, and up to 16 fills leave in
parallel on a credit-based bus. The block is implemented in ASAP7 for a
1.176 ns core clock (850 MHz), with a 400 MHz AHB-Lite port for configuration
and counters. Revision B changes the self-trade rule and is made as an ECO on
revision A's routed database. Revision B1 adds a trading halt to revision B
in spare cells and metal alone.

<img src="doc/figures/placement.png" width="360" alt="Placed layout">

Placed layout of revision A from run 017 (commit `d0edcf3`), drawn by
`make picture`; `doc/figures/routed.png` shows the routed layout of the same
database.

## Status

Release 1.2 is commit `5a43be7` (release note `doc/release-1.2.rst`),
and later commits change documents only. It makes the timing models of all
three revisions hold against chip timing on every port arc, and makes
revision B1, a trading halt in spare cells and metal alone, again as a
metal change confined to the nets that it changes (record 015). Revisions A
and B are those of release 1.1 (commit `6139e25`, release note
`doc/release-1.1.rst`): revision A on a base reopened once for spare-cell
islands and crosstalk fixes, and revision B made on it by the ECO stage of
release 1.0. The netlist is frozen at commit `d0edcf3`. Sign-off with
`--release` gave **SIGNOFF PASS** for revisions B (run 024) and A (run 025)
from a clean checkout of commit `980c81a`, and for revision B1 (run 032)
from one of commit `e16536e`, after its figures were recorded (run
031). The own checks pass on all three; that of
revision B1, the clock-arrival check included, ran in run 028. SRAM figures
rest on typical-only abstract views and are estimates. Run numbers are
those of the run table in `runs/index.rst`, which names the record of each
run.

The targets and the measured figures are given in the following table:
revisions A and B from run 017 (clean checkout of commit `d0edcf3`), whose
databases release 1.2 keeps and whose figures its release runs repeated,
and revision B1 from runs 028 and 031 (commit `34c9d97`).

| Target | Limit | Revision A | Revision B | Revision B1 |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1,176 ps | +63.2 ps | +62.8 ps | +58.4 ps |
| AHB-Lite clock, scan shift | 2.5 ns asynchronous, 10 ns | met, +1,409 ps in shift | met, +1,405 ps | met, +1,405 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.8 ps (FF), +13.5 ps (SS) | +7.1 ps (FF), +12.4 ps (SS) | +7.0 ps (FF), +13.0 ps (SS) |
| Port budgets, skew at port registers | locked limits | pass | pass | pass |
| First beat of an uncontended crossing order | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles |
| Sweep rate | at least 15.2 fills per cycle | 16 | 16 | 16 |
| Standard cells at synthesis | about 48,000, at most 96,000 | 54,702 | 54,870 (patched RTL) | 56,254 (RTL patched twice) |
| SLVT share | at most 32% of cells | 2.0% of 70,881 | 2.0% of 71,047 | 2.0% of 71,047 |
| Outline | 1.5:1 at 48% utilization, at most 40,957 um2 | 247.86 x 165.24 um (40,956 um2) | same | same |
| Pin edges, macro rows, reserved M7 tracks, chains, spare islands | as specified | pass | pass, clock tree, pins and outline frozen | pass, base layers, pins, outline, clock tree and V5 to M9 frozen |
| Global route overflow, pin access at macros | none | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | within 3% per rail | 1.71% (VDD), 1.63% (VSS) | 1.71%, 1.63% | 1.71%, 1.63% |
| DRC, LVS | clean | 0, pass | 0, pass | 0, pass |
| ECO: added and moved cells | B: moved at most 150; B1: none added or moved | - | 175 added, 9 removed, 0 moved | 0 added, 0 removed, 0 moved; 66 spares used |
| Testbench, mutants, coverage | pass | pass, 30/30 and 18/20, 99.8% lines and 99.7% branches | pass (12 runs), 30/30 and 18/20, 99.8% and 99.7% | pass (12 runs, halt cases), 30/30 and 18/20, 99.8% and 99.7% |
| B1 confined to its nets | no unchanged net moved, clock arrivals within 0.5 ps of B | - | - | 149 nets changed, 0 moved; `clk` +0.441 ps, `hclk` +0.160 ps at SS |

Against release 1.0, revision A has 1,945 more placed cells (70,881), 626
um2 more cell area (10,173.7 um2), 934 more hold cells (4,589) and 0.03 mW
more leakage (2.44 mW), for 676 spare cells and the crosstalk fixes (records
010 and 011). The coupled setup estimate of revision A went from -143.5 ps on
697 endpoints to -46.4 ps on 13, and the coupled hold estimate from -48.4 ps
on 1,461 to -31.4 ps on 239.

## Closed and open

Closed: revisions A, B and B1 through sign-off with `--record` (run 017) and
`--release` (release 1.1: run 018; release 1.2: runs 024, 025 and 026);
the specification with the spare-cell plan (section 7.7) and revision B1
(section 12), the interface specification, the design review with the
revision B and B1 rows; the reference model and both protocol models (`make
model`); the RTL, frozen at `44cccbc`, and the patches of revisions B and B1
in `eco/`; synthesis, floorplan, power grid, scan, placement with the spare
islands, clock tree, routing, the ECO stages of revisions B and B1 and the
hand-off views of all three revisions (`make handoff`); timing models that
hold chip timing within 3.5 ps on every port arc of the three revisions,
corrected after the model writer for the full adders' `CON` to `SN` arcs and
the case-held arcs that chip timing follows (record 014, integration notes,
section 10.2, run 021); the own checks for scan shift, unknown control
outputs after reset, the SLVT share and the floorplan with the spare
islands, on each revision; the routed path budgets; the crosstalk estimate
sorted by cause (record 010); equivalence of the revision B1 netlist with
the RTL patched twice (`make revb1-equiv`); revision B1 confined to the
nets that it changes, with no unchanged net moved, V5 to M9 unchanged and
clock arrivals within 0.5 ps of revision B's at every sink, and setup at
SS within 4.4 ps of revision B's (record 015, runs 027 to 032).

Open, with their figures and causes:

- Crosstalk is not signed off. The coupling estimate of revision A is
  -46.4 ps of setup at SS (13 endpoints) and -31.4 ps of hold at FF (239),
  of revision B -48.4 ps (9) and -31.4 ps (234), after the fixes of record
  010 (release 1.0: -143.5 ps and -48.4 ps). Revision B1 reads -173.5 ps of
  setup on 43 endpoints and -31.4 ps of hold (234), against the aim of
  revision B's figures: its worst path loses 168 ps on revision B's own
  wiring up to the next-state net that the halt logic must read, and 73 ps
  on one new 133 um net from the sequencer to the walker (record 015,
  section 4; integration notes, section 11). No limit asks for crosstalk
  margin.
- The fixes cost 730 cells against the few hundred aimed at, and the
  memory-input delay cells (2,481) exceed the hold plan's 2,400.
- The slot-bit path exceeds its 700 ps budget by 44.8 ps at +94.0 ps of
  slack (specification, section 8.3).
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
the unit tests (`pytest`, the AHB-Lite handshake test), the testbench on the
patched designs of revisions B and B1 and their model tests, synthesis, the
flow through placement, the floorplan and scan check, equivalence of the
placed netlist with the RTL, and the early sign-off run on the placed
design. It took 20 minutes on eight threads of the same machine, with other
runs sharing it, 26 minutes at the first cut of release 1.2 beside two
sign-off runs, and 17 minutes on commit `eb2eb80` of release 1.2 with the
machine otherwise idle.

`make signoff` rebuilds revision A to the GDS, runs the ECO of revision B on
it and the metal-only ECO of revision B1 on revision B, and runs the
sign-off command with all three configurations (`signoff/mfe.toml`,
`signoff/mfe_revb.toml`, `signoff/mfe_revb1.toml`) and the project's own
checks on each. It runs outside CI. Each sign-off run took 21 to 39 minutes
on 7 to 14 threads of a 15-core machine with 48 GB in runs 017 and 018, with
other runs sharing the machine, so the three sign-off runs take about 65 to
120 minutes, and the layout stages come on top where they are rebuilt.

Other targets: `make synth`, `make place`, `make gds`, `make eco`,
`make eco-b1`, `make revb-equiv`, `make revb1-equiv`, `make handoff` (views
of all three revisions in `build/handoff/revA`, `revB` and `revB1`, with the
comparison of the timing models and flat timing, and the chip-view sessions
`chip_view_SS.rpt` and `chip_view_FF.rpt`), `make path-budgets`,
`make crosstalk`, `make clock-arrivals`, `make picture`, `make own-checks`,
`make sim-bench` and `make model` (outside CI).

`make clock-arrivals` times revisions B and B1 at SS and FF, each in a
session of its own, and compares the early and late arrival of `clk` and
`hclk` at every sink (`build/checks_revb1/clock_arrivals.rpt`). It fails on
any difference above 0.5 ps and on a sink found in one revision only, except
the spare flip-flops that revision B1 clocks, because the chip balances its
clock against revision B's views. The sign-off of revision B1 runs it among
the own checks; it passes on revision B1 of this release (run 028) and
failed on that of release 1.1 (run 023). `ARRIVAL_REFERENCE`,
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
