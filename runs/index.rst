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
