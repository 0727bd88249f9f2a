# summerwood-mfe

The multi-fill sweep engine `mfe` keeps one symbol group's order book (two
sides of 64 price levels, 32 orders per level in sixteen 256x64 SRAM banks)
and matches incoming orders against it. An aggressive order sweeps the
opposite side 16 resting orders per cycle, and up to 16 fills leave in
parallel on a credit-based bus. The block is implemented in ASAP7 for a
1.176 ns core clock (850 MHz), with a 400 MHz AHB-Lite port for configuration
and counters. Revision B changes the self-trade rule and is made as an ECO on
revision A's routed database.

<img src="doc/figures/placement.png" width="360" alt="Placed layout">

## Status

Release 1.0 holds both revisions, and both are signed off.
`make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout of
commit `80925bd` rebuilt revision A, ran the ECO of revision B on it, and
gave **SIGNOFF PASS** with `--release` for both configurations
(`signoff/mfe.toml`, `signoff/mfe_revb.toml`), with every own check passing
on each revision (run 013). Equivalence then proved the routed netlists of
both revisions equal to their RTL in functional mode (run 014). The release
note lists what sign-off estimated or left out, and what the project's own
runs add.

The netlist is frozen at commit `d317406`: `make signoff` from a clean
checkout of it gave **SIGNOFF PASS** for revision A with every own check
passing (run 011). Revision B is that database with the ECO of `eco/`
(run 012). Run numbers are those of the run table, which names the record
of each run. SRAM figures rest on typical-only abstract views and are
estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1,176 ps | +77.2 ps | +77.2 ps |
| AHB-Lite clock, scan shift | 2.5 ns asynchronous, 10 ns | met, +1,352 ps in shift | met, +1,314 ps in shift |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (FF), +29.5 ps (SS) | +8.7 ps (FF), +29.5 ps (SS) |
| Port budgets, skew at port registers | locked limits | pass | pass |
| First beat of an uncontended crossing order | at most 8 cycles | 7 cycles | 7 cycles |
| Sweep rate | at least 15.2 fills per cycle | 16 | 16 |
| Standard cells at synthesis | about 48,000, at most 96,000 | 54,702 (first synthesis 45,755) | 54,870 (patched RTL) |
| SLVT share | at most 32% of cells | 1.2% of 68,936 cells | 1.2% of 69,061 cells |
| Outline | 1.5:1 at 48% utilization, at most 40,957 um2 | 247.86 x 165.24 um (40,956 um2), 47.6% | same |
| Pin edges, macro rows, reserved M7 tracks, chains | as specified | pass | pass, clock tree, pins and outline frozen |
| Global route overflow, pin access at macros | none | 0, 0 | 0, 0 |
| Static IR drop | within 3% per rail | 1.71% (VDD), 1.62% (VSS) | 1.71%, 1.62% |
| DRC, LVS | clean | 0, pass | 0, pass |
| ECO: moved cells | at most 150 | - | 0 (133 added, 8 removed) |
| Testbench, mutants, coverage | pass, 26/30 and 14/20, 90% | pass, 30/30 and 18/20, 99.8% lines and 99.7% branches | pass (12 runs), 30/30 and 18/20, 99.8% and 99.7% |

Figures of both revisions come from runs 011 and 012 (commit `d317406`) and
run 013 (commit `80925bd`), which gave equal figures. Hold cells fell from
10,230 in run 008 to 3,655 in run 011 (11 on scan inputs) when the chains
were cut along the clock tree and the tree's skew bound was tightened (record
006).

## Closed and open

Closed: both revisions through sign-off (above); the specification, the
interface specification, the design review with the revision B rows; the
reference model, both protocol models (`make model`); the RTL, frozen at
`44cccbc`, and the revision B patches of RTL, testbench and model in `eco/`;
synthesis, floorplan, power grid, scan, placement, clock tree, routing, the
ECO stage and the hand-off views of both revisions (`make handoff`); the
own checks for scan shift, unknown control outputs after reset, the SLVT
share and the floorplan, on each revision; the routed path budgets and the
crosstalk estimate (record 007); equivalence of the routed netlists of both
revisions with their RTL in functional mode (run 014).

Open, with their figures and causes:

- Crosstalk is not signed off. The router's coupling model estimates -143.5 ps
  of setup at SS (697 endpoints) and -48.4 ps of hold at FF (1,461) on
  revision A, and -270.2 ps and -48.6 ps on revision B, against +68.7 and
  +8.7 ps without coupling (databases of runs 011 and 012). No limit asks for
  crosstalk margin, and a repair at global route took 9,483 hold buffers, so
  it was not kept (record 007, integration notes, section 11).
- Sign-off counts two control mutants as survivors because its own proof of
  them stays undecided. `make mutant-proofs` proves that neither changes an
  output (specification, section 11.2).
- After a core reset revision B takes orders under rule A until software
  writes `CTRL` (interface specification, section 8.1); the order source
  must be held where rule B must apply from the first order.
- The hand-off SPEF is the same at every corner, because the kit has one set
  of extraction rules, and the timing models were not compared with flat
  timing (integration notes, section 10).

## Use

The test command, which CI runs on every landing:

    make ci

It runs the testbench, mutants, coverage and design checks through the installed
`signoff` command (`signoff run signoff/mfe.toml --only lock,design,bench,mutants,coverage`),
the unit tests (`pytest`, the AHB-Lite handshake test), the testbench on the
patched design of revision B and its model tests, synthesis, the flow through
placement, the floorplan and scan check, equivalence of the placed netlist
with the RTL, and the early sign-off run on the placed design. It takes about
15 minutes on eight threads.

`make signoff` rebuilds revision A to the GDS, runs the ECO of revision B on
it, and runs the sign-off command with both configurations
(`signoff/mfe.toml`, `signoff/mfe_revb.toml`) and the project's own checks on
each. It runs outside CI and takes 65 to 120 minutes on eight threads of a
15-core machine with 48 GB (65 minutes in run 013).

Other targets: `make synth`, `make place`, `make gds`, `make eco`,
`make revb-equiv`, `make handoff` (views of both revisions in
`build/handoff/revA` and `revB`), `make path-budgets`, `make crosstalk`,
`make picture`, `make own-checks`, `make sim-bench` and `make model`
(outside CI).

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
| `eco/` | revision B: patches of RTL, testbench and model, ECO settings |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface specification, design review, integration notes, release note |
| `runs/` | run table and run records |
| `tests/` | unit tests and their inputs |
