.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

===============
Run table
===============

Every run that decided something is listed in the following table, with the
record that describes it. Runs and records are numbered separately, and one
record can cover several runs. A figure names its run by the number in this
table, and a record is cited by its own number or title. Record 007 times
the databases of runs 008, 011 and 012 and has no run of its own. Slack is
setup at SS unless a column says otherwise. Dashes mark figures that the run
did not reach.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 10 10 8 9 7 10 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 0604e92 + RTL
     - synthesis
     - -303 (est.)
     - -
     - -
     - -
     - -
     - 5,794.5
     - Record 001, first synthesis of the full design
   * - 002
     - 495fa03
     - placement
     - -606.3
     - -454.8
     - -
     - -
     - -
     - 19,062 (with macros)
     - Record 002, reset bypass timed in functional mode
   * - 003
     - e137e1c
     - placement
     - -404.9
     - -251.4
     - -
     - -
     - -
     - 18,969 (with macros)
     - Record 002, reset bypass timed in functional mode
   * - 004
     - fdc66ce
     - placement
     - +73.5
     - 0
     - -
     - -
     - -
     - 20,511 (with macros)
     - Record 003, RTL pipelining for placed timing at SS
   * - 005
     - fdc66ce
     - GDS
     - +76.3 (sign-off)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - -
     - Record 004, first clock tree, routing and GDS
   * - 006
     - c6cdfe6
     - sign-off
     - +76.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 9,535 (cells)
     - Record 005, first full sign-off of revision A
   * - 007
     - 01d6fad
     - sign-off, PASS
     - +77.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,915 (cells)
     - Record 005, first full sign-off of revision A
   * - 008
     - 333d52c
     - sign-off, PASS, own checks pass
     - +77.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,915 (cells)
     - Record 005, first full sign-off of revision A
   * - 009
     - 4549f22
     - GDS
     - +68.2 (router)
     - 0
     - +8.8 (FF, router)
     - 0
     - 0
     - -
     - Record 006, hold cells of revision A at their cause
   * - 010
     - 21317a6
     - detailed route
     - +68.6 (router)
     - 0
     - +8.7 (FF, router)
     - 0
     - 0
     - -
     - Record 006, hold cells of revision A at their cause
   * - 011
     - d317406
     - sign-off, PASS, own checks pass (netlist freeze, revision A)
     - +77.2
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 9,547 (cells)
     - Record 009, netlist freeze and sign-off of both revisions
   * - 012
     - d317406
     - ECO and sign-off of revision B
     - +77.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 9,559 (cells)
     - Record 008, revision B by ECO on the frozen database
   * - 013
     - 80925bd
     - sign-off of both revisions with ``--release``, PASS, own checks pass
     - +77.2 (A), +77.2 (B)
     - 0
     - +8.4 (A), +8.7 (B) (FF)
     - 0
     - 0
     - 9,547 (A), 9,559 (B)
     - Record 009, netlist freeze and sign-off of both revisions
   * - 014
     - 24e6559
     - equivalence of the routed netlists of run 013 with their RTL, both proved
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 009, netlist freeze and sign-off of both revisions
   * - 015
     - 24e6559 + record 010
     - GDS and coupled estimate, crosstalk fixes (setup -13.1 ps on 2 ends, hold -35.8 ps on 295 with coupling)
     - +68.7 (router)
     - 0
     - +9.6 (FF, router)
     - 0
     - 0
     - -
     - Record 010, crosstalk estimate sorted by cause and fixed
   * - 016
     - 8757bea to cc5860b
     - GDS, trials of the spare islands and of the revision B1 stage
     - +66.9 (A), +35.5 (B1) (router)
     - 0
     - +7.2 (A), +6.6 (B1) (FF, router)
     - 0
     - 0
     - -
     - Records 011 and 013
   * - 017
     - d0edcf3 (A, B), cc5860b (B1)
     - sign-off with ``--record`` from clean checkouts: A PASS, B PASS, B1 PASS; own checks pass
     - +63.2 (A), +62.8 (B), +27.0 (B1)
     - 0
     - +7.8 (A), +7.1 (B), +7.0 (B1) (FF)
     - 0
     - 0
     - 10,174 (A), 10,189 (B), 10,189 (B1) (cells)
     - Records 011, 012 and 013
   * - 018
     - f396fb2 (A), b6579fb (B), 6139e25 (B1)
     - sign-off with ``--release`` from clean checkouts: A PASS, B PASS, B1 PASS
     - +63.2 (A), +62.8 (B), +27.0 (B1)
     - 0
     - +7.8 (A), +7.1 (B), +7.0 (B1) (FF)
     - 0
     - 0
     - 10,174 (A), 10,189 (B), 10,189 (B1) (cells)
     - Records 011 and 013
   * - 019
     - cc5860b
     - hand-off views of A, B and B1; read-back pass; model comparison fails on one arc (``fill_credit`` setup, -7.6 ps at SS)
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 011
   * - 020
     - cc5860b
     - equivalence of the revision B1 netlist with the RTL patched for revisions B and B1 (``make revb1-equiv``): equivalent, exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 013
   * - 021
     - 8969b99
     - hand-off views of revisions A, B and B1 (``make handoff``, 48 minutes beside sign-off runs): corrected models against flat timing in the chip's view and models as written against the writer's view, all arcs within 3.5 ps at SS and FF; chip-view sessions
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 014
   * - 022
     - 8969b99 + stage on ``b1-confined``
     - revision B1 confined to its nets, seven trials on 4 threads: routed clean with no unchanged net moved in trials 5 and 6, setup at SS -466.9 and -129.5 ps (router's timing); not signed off
     - -129.5
     - -
     - +6.9 (FF)
     - -
     - 0
     - -
     - Record 014
   * - 023
     - 8969b99
     - clock arrivals of revision B1 against revision B at SS and FF (``make clock-arrivals``): revision B1 of release 1.1 fails, ``clk`` up to +11.382 ps late at SS (mean +7.146 ps, all 13,215 sinks above 0.5 ps) and +7.856 ps at FF; ``hclk`` at most +0.072 ps, pass
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 014
   * - 024
     - 980c81a
     - sign-off of revision B with ``--release`` from a clean checkout: SIGNOFF PASS, 30 checks, 45 minutes on 8 threads
     - +62.8
     - -
     - +7.1 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 014
   * - 025
     - 980c81a
     - sign-off of revision A with ``--release`` from a clean checkout: SIGNOFF PASS, 29 checks, 48 minutes on 8 threads
     - +63.2
     - -
     - +7.8 (FF)
     - 0
     - 0
     - 10,173.7
     - Record 014
   * - 026
     - 8969b99
     - sign-off of revision B1 with ``--release`` from a clean checkout: SIGNOFF PASS, 30 checks, 52 minutes on 8 threads; sign-off counts 170 nets with changed wiring against revision B, as in run 017
     - +27.0
     - -
     - +7.0 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 014
   * - 027
     - 2dc2a7c (trial 7; trials 1 to 6 on the same branch before it)
     - revision B1 confined to its nets, seven trials on 4 threads: trial 7 routed clean after three rounds, 149 nets changed, no unchanged net moved, clock arrivals against revision B within 0.441 ps (``clk``, SS); trials 2 and 4 stopped on faults between held and new wires
     - +66.9 (router)
     - -
     - +6.9 (FF)
     - -
     - 0
     - -
     - Record 015
   * - 028
     - 34c9d97, own checks on 2dc2a7c
     - revision B1 stage on main (``make eco-b1``, DEF equal to trial 7 of run 027); own checks: scan shift through 16 chains (13,237 flip-flops), no unknown control output after reset, SLVT 2.0%, clock arrivals pass (``clk`` +0.441 ps at SS, +0.306 ps at FF; ``hclk`` +0.160 and +0.077 ps), floorplan and scan check pass, ``make revb1-equiv`` equivalent; crosstalk estimate -173.5 ps setup (43), -31.4 ps hold (234)
     - +66.9 (router)
     - -
     - +6.9 (FF)
     - -
     - 0
     - 10,189.3
     - Record 015
   * - 029
     - 34c9d97
     - sign-off of revision B1 with ``--release`` from a clean checkout: SIGNOFF FAIL, 29 checks passed; the record check failed on setup slack, +58.4 ps against the +27.0 ps recorded for release 1.1
     - +58.4
     - -
     - +7.0 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 015
   * - 030
     - 34c9d97
     - hand-off views of revision B1 (``make handoff``, 19 minutes beside a sign-off run): corrected models against flat timing in the chip's view and models as written against the writer's view, all 4,376 arcs within 3.5 ps at SS and FF; clock latencies equal revision B's to 0.1 ps; chip-view sessions
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 015
   * - 031
     - 34c9d97
     - sign-off of revision B1 with ``--record`` from a clean checkout: SIGNOFF PASS, 29 checks, 32 minutes on 8 threads; nets_rerouted 149; figures written to ``runs/signoff.csv``
     - +58.4
     - -
     - +7.0 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 015
   * - 032
     - e16536e
     - sign-off of revision B1 with ``--release`` from a clean checkout: SIGNOFF PASS, 30 checks, 30 minutes on 8 threads; the record check holds the figures of run 031
     - +58.4
     - -
     - +7.0 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 015
   * - 033
     - 589095c + working changes
     - first synthesis of revision B1's RTL at 1.052 ns (54,127 cells) and layout through the clock tree with the 850 MHz settings: ``rst_n`` timed to ``md_valid`` through the folded port-reset bypass
     - -312.8
     - -
     - +10.0 (FF)
     - -
     - -
     - -
     - Record 016, section 1
   * - 034
     - 589095c + working changes
     - trial of the 950 MHz grade: synthesis keeping the port-reset bypass (54,671 cells), revision A's pins, the 850 MHz settings, global route and its repair, paths by class with and without coupling; then detailed route for reference: coupled -231.6 ps (1,163 endpoints), hold at FF -27.5 ps (348)
     - +22.3 (global route), -276.6 coupled
     - -
     - +10.3 (FF)
     - 0
     - 0
     - 70,915 cells
     - Record 016, section 2
   * - 035
     - 3513096 to f087d76 with working changes
     - closing trials 1 to 14 of the 950 MHz grade, from the clock tree or the routing stage to the final database and the coupled estimate; try 14 meets it (+13.0 ps setup at SS, +10.0 ps hold at FF)
     - +64.1
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 84,765 cells
     - Record 016, section 3
   * - 036
     - f087d76
     - 950 MHz grade from a clean checkout to GDS (``make mfe-950``, 17 minutes), DEF equal to try 14 of run 035; own checks, drop-in, crosstalk (+13.0 and +10.0 ps coupled), equivalence and trial classes passed; revision A rebuilt equal to release 1.2
     - +64.1
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 84,765 cells
     - Record 016, section 6
   * - 037
     - f21d652
     - sign-off of revision A with ``--release`` from a clean checkout, after rebuilding revisions A, B and B1 with the grade's scripts (DEF files and netlists equal to release 1.2): SIGNOFF PASS, 29 checks, 44 minutes on 6 threads
     - +63.2
     - -
     - +7.8 (FF)
     - 0
     - 0
     - 10,173.7
     - Record 016, section 5
   * - 038
     - f21d652
     - sign-off of revision B with ``--release`` from the same checkout: SIGNOFF PASS, 30 checks, 43 minutes on 6 threads
     - +62.8
     - -
     - +7.1 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 016, section 5
   * - 039
     - f21d652
     - sign-off of revision B1 with ``--release`` from the same checkout: SIGNOFF PASS, 30 checks, 56 minutes on 6 threads beside the grade's runs
     - +58.4
     - -
     - +7.0 (FF)
     - 0
     - 0
     - 10,189.3
     - Record 016, section 5
   * - 040
     - f087d76
     - sign-off of the 950 MHz grade with ``--record`` from a clean checkout: SIGNOFF FAIL; ``crossings`` failed (``rst_n`` reached 1,500 clock-gate enables and reset loads through the redundant pair of the reset bypass) and ``power`` failed (workload at the bench's default period), so ``ir`` could not run; stopped before ``drc``; the other checks passed
     - +58.7
     - -
     - +13.7 (FF)
     - 0
     - -
     - -
     - Record 016, section 1
   * - 041
     - fc5cccc
     - 950 MHz grade with the redundant pairs dropped, synthesis to GDS (``make mfe-950``, 17.5 minutes); drop-in, own checks, equivalence, trial classes passed; crosstalk failed at -2.5 ps of coupled setup on 2 endpoints, hold +9.5 ps at FF
     - +51.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 80,743 cells
     - Record 016, section 6
   * - 042
     - fc5cccc
     - sign-off of the 950 MHz grade with ``--record`` from a clean checkout, which rebuilt nothing: SIGNOFF PASS, 29 checks, 56 minutes on 6 threads beside the hand-off; figures written to ``runs/signoff.csv``
     - +45.3
     - -
     - +13.9 (FF)
     - 0
     - 0
     - 11,078.2
     - Record 016, section 6
   * - 043
     - 0a51bf6
     - sign-off of the 950 MHz grade with ``--release`` from a clean checkout: SIGNOFF PASS, 30 checks, 50 minutes on 6 threads; the record check holds the figures of run 042
     - +45.3
     - -
     - +13.9 (FF)
     - 0
     - 0
     - 11,078.2
     - Record 016, section 6
   * - 044
     - fc5cccc
     - hand-off views of the 950 MHz grade (``make handoff-mfe_950``, ``handoff-compare-mfe_950``, ``handoff-chip-view-mfe_950``): views written one corner a session, read back (outline and pins equal to revision A's); corrected models against flat timing in the chip's view and models as written against the writer's view, all 4,376 arcs within 3.5 ps at SS (largest +2.92 ps) and FF (+1.96 ps); chip-view sessions
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 016, section 6
   * - 045
     - b0bc7c3
     - 950 MHz grade of release 1.3 rebuilt from a clean checkout and audited by class (``make mfe-950-audit`` of 4015479 on that build); crosstalk estimate -2.5 ps coupled setup at SS, as in run 041
     - -2.5 (coupled)
     - -
     - -
     - 0
     - -
     - -
     - Record 017, section 1
   * - 046
     - 4015479 (earlier recovery step) with the trial settings of record 017
     - grade routed with no margin of its own in the detailed-route repair and early-edge victims spaced; recovery stage made no change
     - -27.6 (coupled)
     - -
     - -24.8 (coupled)
     - 5,098 tracks before repair
     - 0
     - -
     - Record 017, section 2
   * - 047
     - 4015479 with the two trial settings of record 017, spacing off
     - grade routed; recovery stage stopped after 40 minutes in its SLVT search
     - -0.1 (coupled)
     - -
     - -27.9 (coupled)
     - -
     - 0
     - -
     - Record 017, section 2
   * - 048
     - 92e69b3 working tree, trial settings
     - grade routed with hold margins 0 (clock tree), 2 (detailed routes), 10 (east outputs); crosstalk -8.1 ps setup (head gate enable), -1.4 ps hold at FF on 3 endpoints; 7,963 hold cells
     - +47.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - -
     - Record 017, section 2
   * - 049
     - 92e69b3 working tree, trial settings
     - run 048 with 15 ps at the east outputs; crosstalk -9.1 ps setup, +2.1 ps hold; 8,090 hold cells; audit by class; recovery-stage trials
     - +46.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - -
     - Record 017, sections 2 and 3
   * - 050
     - 92e69b3 working tree, trial settings
     - run 048 with 5 ps in the clock-tree and global-route repairs; 8,940 hold cells
     - +61.4 (route)
     - -
     - +8.6 (FF)
     - 0
     - 0
     - -
     - Record 017, section 2
   * - 051
     - 92e69b3 working tree, trial settings
     - run 049 without hold repair on global routes; crosstalk -23.8 ps setup (head gate enable), +2.1 ps hold; 7,343 hold cells
     - +32.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - -
     - Record 017, section 2
   * - 052
     - 92e69b3 working tree, delivered settings
     - run 051 with the banks one level higher on the register tree; crosstalk +5.5 ps setup, +2.2 ps hold at FF; 6,899 hold cells
     - +67.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - -
     - Record 017, section 2
   * - 053
     - 92e69b3 working tree, trial settings
     - run 052 with the DC clock gates barred; placement changed; 9,342 hold cells; stopped after routing
     - +65.4 (route)
     - -
     - +9.4 (FF)
     - 0
     - 0
     - -
     - Record 017, section 2
   * - 054
     - 92e69b3 working tree, trial settings
     - run 053 again with the same settings and threads: routed DEF byte for byte equal to run 053's
     - -
     - -
     - -
     - 0
     - 0
     - -
     - Record 017, section 5
   * - 055
     - c91596c, clean checkout
     - recovered grade, synthesis to GDS (``make mfe-950``, 14.4 minutes): 6,899 hold cells, 1,197 SLVT cells outside the clock network; crosstalk +2.9 ps setup, +2.2 ps hold at FF; drop-in passed; recovery check failed (50 SLVT cells)
     - +54.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 72,744 cells
     - Record 017, sections 3 and 4
   * - 056
     - c91596c working tree
     - run 055's layout built again in another tree: routed and recovered DEF and the recovery log equal to run 055's
     - -
     - -
     - -
     - 0
     - 0
     - -
     - Record 017, section 5
   * - 057
     - c91596c working tree, placer seed 2
     - delivered flow with ``PLACEMENT_SEED=2``: crosstalk +1.5 ps setup, +2.8 ps hold at FF; 8,609 hold cells
     - +65.6
     - 0
     - -
     - 0
     - 0
     - -
     - Record 017, section 5
   * - 058
     - c91596c working tree, placer seed 3
     - delivered flow with ``PLACEMENT_SEED=3``: crosstalk -11.7 ps setup (head gate enable, 7 endpoints), -5.7 ps hold at FF (``md_data[9]``); 8,786 hold cells
     - +50.4
     - 0
     - -
     - 0
     - 0
     - -
     - Record 017, section 5
   * - 059
     - b0bc7c3, clean checkout
     - release 1.3's grade: sign-off power alone (``--only power``), split by kind of cell: 85.7 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 017, section 4
   * - 060
     - c91596c, clean checkout
     - sign-off of the recovered grade with ``--record``: SIGNOFF PASS
     - +42.9
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 10,406
     - Record 017, section 4
   * - 061
     - 9413e98, clean checkout
     - sign-off of the recovered grade with ``--release``: SIGNOFF PASS
     - +42.9
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 10,406
     - Record 017, section 4
   * - 062
     - d9fc3db
     - revision A laid out on the mended RTL, sign-off with ``--record``: slew over its limit at 3 pins (0.452 ns at SS), run stopped after that check
     - -
     - -
     - -
     - 0
     - -
     - -
     - Record 018, section 2
   * - 063
     - d9fc3db
     - 950 MHz grade on the mended RTL: stopped on global routes
     - -107.6
     - -2.212
     - +8.2 (SS)
     - 0
     - -
     - -
     - Record 018, section 2
   * - 064
     - d9fc3db
     - revision B1's metal-only ECO on the base of run 062: 2,020 violations after 10 rounds
     - -
     - -
     - -
     - -
     - 2,020
     - -
     - Record 018, section 3
   * - 065
     - 031e064
     - revision A with the slow-edge guard, sign-off with ``--record``: SIGNOFF PASS
     - +85.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,932.8
     - Record 018, sections 2 and 6
   * - 066
     - 031e064
     - revision B's ECO, sign-off with ``--record``: equivalence fails on ``u_regs.hs_rdata[1]``, run stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - Record 018, section 4
   * - 067
     - 031e064
     - 950 MHz grade recovered, coupled estimate met; sign-off with ``--record``: equivalence fails on 16 registers, run stopped
     - +68.3
     - 0
     - +9.7 (FF)
     - 0
     - -
     - -
     - Record 018, section 5
   * - 068
     - 102b68c
     - revision B1's metal-only ECO, attempts 2 and 3 on the bases of runs 062 and 065: 10 violations after 10 rounds (8 at best)
     - -
     - -
     - -
     - -
     - 10
     - -
     - Record 018, section 3
   * - 069
     - 0ab6d5d
     - revision B's ECO with the port buffer mended, sign-off with ``--record``: equivalence passes, slew over its limit at 4 pins of the ECO's taps, run stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - Record 018, section 4
   * - 070
     - 4bcf013
     - revision B's ECO with BUFx12f long taps, sign-off with ``--record``: slew over its limit at 1 pin (0.354 ns), run stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - Record 018, section 4
   * - 071
     - 0ab6d5d
     - 950 MHz grade built again from the clock tree with the scan re-cut mended, sign-off with ``--record``: SIGNOFF PASS
     - +45.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,419.1
     - Record 018, section 5
   * - 072
     - 3d59f62
     - revision B's ECO with repeaters on long taps, sign-off with ``--record``: SIGNOFF PASS
     - +85.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,951.5
     - Record 018, sections 4 and 6
   * - 073
     - 615ff56
     - revision B1's metal-only ECO of release 1.5 on the revision B database of run 072: 52 violations after 10 rounds (9 at best)
     - -
     - -
     - -
     - -
     - 52
     - -
     - Record 019, section 2
   * - 074
     - 2aff369 + trial
     - revision B1's metal-only ECO, held neighbours on M1 to M5 routed again from round 3: 36 violations after 8 rounds, dropped
     - -
     - -
     - -
     - -
     - 36
     - -
     - Record 019, section 2
   * - 075
     - fa607eb
     - revision B1's metal-only ECO with a router pass over round 3's splice: clean, 4 unchanged nets moved, setup missed (router's timing)
     - -425.8
     - -7.962
     - +8.1 (FF)
     - -
     - 0
     - -
     - Record 019, section 2
   * - 076
     - fa607eb
     - revision B1 of release 1.2 rebuilt from 5a43be7 and proved against the mended RTL: not equivalent, as required
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 019, section 1
   * - 077
     - 5452337
     - revision B1 on new cells (62 added, none moved), sign-off with ``--record``: SIGNOFF FAIL on the metal-only targets (frozen layers, cells added, nets changed)
     - +43.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,957.5
     - Record 019, sections 3 and 4
   * - 078
     - 5452337 + trial
     - revision B1's new cells routed in the rounds with held wiring: 17 pins of new cells without access, stopped in round 1
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 019, section 3
   * - 079
     - 5452337
     - hand-off views of revisions A, B and B1: the model comparison of revision A fails on arcs from ``hresetn``, run stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 019, section 5
   * - 080
     - 92f483e
     - revision B1 of run 077, sign-off without ``--record`` with its misses listed: SIGNOFF OPEN (frozen, goals)
     - +43.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,957.5
     - Record 019, section 4
   * - 081
     - 44d8d9a
     - hand-off views of revisions A, B and B1 on the delivered databases, models written with both edges of ``hresetn``: comparison passes at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 020, sections 1 to 3
   * - 082
     - 44d8d9a
     - hand-off views of the 950 MHz grade: comparison passes at FF and fails at SS on 17 late clock-to-output arcs, up to 6.17 ps early
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 020, section 4
   * - 083
     - 9052a2d
     - hand-off views of all four layouts with the writer's view mended for cells with several held inputs: comparison passes at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 020, section 4
   * - 084
     - 1b2bdb1
     - scan shift check and router's crosstalk estimates on the delivered databases of revisions A, B and B1 and the grade: chains pass, coupled figures as in release 1.6
     - -
     - -
     - -
     - -
     - -
     - -
     - Record 020, section 5
   * - 085
     - 1b2bdb1
     - revision A rebuilt from its scripts, sign-off with ``--release``: SIGNOFF PASS
     - +85.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,932.8
     - Record 020, section 5
   * - 086
     - 1b2bdb1
     - revision B rebuilt by its ECO, sign-off with ``--release``: SIGNOFF PASS
     - +85.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 9,951.5
     - Record 020, section 5
   * - 087
     - 1b2bdb1
     - 950 MHz grade rebuilt from its scripts, sign-off with ``--release``: SIGNOFF PASS
     - +45.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,419.1
     - Record 020, section 5
