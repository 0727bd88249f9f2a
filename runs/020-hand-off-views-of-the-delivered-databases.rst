.. ============================================================================
.. 020-hand-off-views-of-the-delivered-databases.rst : hand-off views again
.. ============================================================================

===========================================================
Record 020: hand-off views of the delivered databases
===========================================================

Since release 1.5, ``make handoff`` had stopped at the model comparison of
revision A (run 079), so no hand-off views of the delivered databases
existed. This record gives the cause, the fix and the views of revisions
A, B and B1 and of the 950 MHz grade, for release 1.7.

1. Cause
========

The databases of revision A (run 065), revision B (run 072), revision B1
(run 077) and the grade (run 071) were rebuilt from their scripts on a
clean build folder. The router's timing of each equalled that of its run
(revision B1: +59.5 ps of setup at SS and +8.1 ps of hold at FF; the grade:
+64.3 ps and +8.7 ps). The comparison of revision A then failed at both
corners, as in run 079:

.. code-block:: text

   FAIL  in writer only: setup hresetn rise against hclk rise
   FAIL  in writer only: hold hresetn rise against hclk rise
   FAIL  in writer only: input_to_output hresetn to hreadyout rise, late
   ...
   FAIL  no input to output arc in either view

The written models held no arc of ``hresetn`` at all, the release
included, and the pin carried only its capacitance. Since release 1.5 the
constraints cut the fall of ``hresetn`` alone (``set_false_path
-fall_from``), and the model writer drops every arc of a port that is cut
on one edge. A chip timing the block from those models would not have
timed the release of ``hresetn`` against ``hclk``.

2. Fix
======

The hand-off session now reads the SDC, lifts each cut from one edge of an
input port (``unset_path_exceptions``), and writes the model with both
edges timed (``flow/handoff.tcl``). The hand-off SDC keeps the cut, and the
integration notes, section 10.2, ask the chip to apply it on the net that
drives ``hresetn``. The flat sessions of the comparison apply no exception
either, so both views now hold the same arcs.

3. Views of revisions A, B and B1
=================================

``make handoff`` wrote and read back the views of revisions A, B and B1,
and their models pass the comparison at SS and FF (run 081). The largest
differences between the corrected models and flat timing in the chip's
view are given in the following table, in ps, with 4,376 arcs compared at
each corner.

========  ======  =====  =====  ===============  ===========  ======
Revision  Corner  Setup  Hold   Clock to output  ``hresetn``  Result
========  ======  =====  =====  ===============  ===========  ======
A         SS      +3.06  -0.22  -2.86            +0.09        pass
A         FF      +1.84  -0.18  -1.05            +0.10        pass
B         SS      +3.06  -0.22  -2.91            +0.09        pass
B         FF      +1.84  -0.19  -1.08            +0.10        pass
B1        SS      +3.06  -0.22  -2.94            +0.09        pass
B1        FF      +1.84  -0.19  -1.08            +0.10        pass
========  ======  =====  =====  ===============  ===========  ======

Against release 1.2's views (runs 021 and 030), the largest setup
difference rose from +1.7 to +2.1 ps to +3.06 ps and the largest
clock-to-output difference from +1.2 ps to -2.94 ps, on which the models
are early (a falling ``md_valid`` at SS). Both are the writer's own and
within the 3.5 ps tolerance, but less of it is left. The corrections of
the arcs that the writer leaves out are at most +7.62 ps (the setup of a
rising ``fill_credit``) and +4.01 ps (clock to a rising ``fill_valid``).
Each revision has 2,382 full adders and 616 held arcs.

4. Views of the 950 MHz grade
=============================

The grade's views were written and read back, and its models passed at FF
(largest -2.06 ps) but failed at SS (run 082):

.. code-block:: text

   Clock to output      3568        -6.17  clk rise to md_valid rise, late
   FAIL  clock_to_output clk rise to md_valid rise, late: model 520.25 ps, flat 526.42 ps
   FAIL  clock_to_output clk rise to fill_valid[9] rise, late: model 548.47 ps, flat 553.79 ps
   ...
   FAIL  revision mfe_950

The 17 late arcs to a rising ``md_valid`` and ``fill_valid`` were 5.2 to
6.2 ps early, in the models as written against the writer's view too. Each
starts at ``u_reset_sync.port_reset_q`` and passes ``_058083_``
(``AOI21x1``), whose inputs ``A1`` and ``B`` are both held. At its output
OpenSTA gave a falling slew of 55.5 ps, the router's timer 28.2 ps, which
made the next buffer 5.4 ps slower in OpenSTA. The writer's view was meant
to disable such held arcs, but the script matched only the lines of the
timer's report of disabled arcs that name one held pin, and this cell's
line names two.

The writer's view now disables an arc whenever its input is among the held
pins of the line (commit 9052a2d). That adds six arcs of three cells of the
grade and those of the spare cells, whose inputs are tied (1,526 arcs in
every layout). All four layouts then pass at SS and FF (run 083). The
grade's corrections grow to +8.72 ps on a rising ``md_valid`` and +7.38 ps
on a rising ``fill_valid`` at SS, and its largest differences are +3.11 ps
of setup, +0.16 ps of hold and +1.07 ps of clock to output. The figures of
revisions A, B and B1 are those of run 081 to the last digit, since the
spare cells drive no port path.

5. Sign-off with ``--release`` and figures of the integration notes
===================================================================

Revisions A and B were signed off with ``--release`` on the rebuilt
databases, in the working tree at commit 1b2bdb1, whose uncommitted changes
touched documents alone: SIGNOFF PASS for revision A (run 085, 24 minutes at
-j 8) and revision B (run 086). Their figures equal those of runs 065 and
072, as the following lines of run 085 show.

.. code-block:: text

   figures: ... power_mw=76.445 period_ns=1.176 setup_slack_ns=0.085276 hold_slack_ns=0.007659 ...
   SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade gave SIGNOFF PASS with ``--release`` too (run 087): +45.3 ps of
setup at SS, +8.7 ps of hold at FF and 85.68 mW, as in run 071. Its own
checks of the hold-cell ceiling and the recovery stay failed and listed.
The power and static drop of these runs now stand in the integration
notes, sections 7 and 13.4.

Revision B1 was not run with ``--release``, since its listed misses would
fail it. The scan shift check of the delivered netlists and the router's
crosstalk estimates were run again for the integration notes (run 084).
Revision A's chains hold 13,239 flip-flops, revision B's 13,242 and
revision B1's 13,243. The coupled estimates equal those of release 1.6.

6. Not run
==========

The TT models are corrected but not compared, as before. The reset and
SLVT own checks were not run again, since no layout changed.
