.. ===========================================================================
.. release.rst : make signoff from a clean clone
.. ===========================================================================

=================================
make signoff from a clean clone
=================================

1 The run
=========

``make signoff`` rebuilds both levels from the committed files to GDS,
writes the bank's views, runs the full sign-off of each level and then the
project's own checks (four-state run, scan shift at both levels, targets,
flat timing, budgets). It was started in a clean clone of commit a290aa7,
with its build folder inside the clone and nothing built before, and
``SIGNOFF_JOBS`` at its default of 8. Commit a290aa7 has the change stage
of run 58; the third step of that stage (run 60, commit 5003efb) came
later, so this run's top is to end as run 58 did.

2 Stages and times
==================

The stages ran at the flow's fixed thread counts (4, and 8 for the top's
detailed route and later stages) beside other runs on the machine.

========================= ========== ====================================================
stage                     time       against the earlier run
========================= ========== ====================================================
bank synthesis            45 s       netlist the same as run 27
bank floorplan, grid      16 s
bank placement            255 s      report the same as run 27
bank clock tree           373 s      report the same as run 27
bank global route         609 s      report the same as run 27
bank detailed route       2,252 s    0 violations, 182,908 um of wire, as run 27
bank repair               3,658 s    two rounds, reports the same as run 27
bank final                222 s      report, netlist, DEF and LEF the same as run 27
bank views                163 s      slow Liberty the same as run 27 (see below)
top synthesis             26 s       netlist the same as run 58
top floorplan, grid       19 s
top placement             576 s      report the same as run 58
top clock tree            1,084 s    report the same as run 58
top global route          556 s      report the same as run 58
top detailed route        3,349 s    database the same as run 58's, byte for byte
top repair                3,571 s    database the same as run 58's, byte for byte
top change stage          3,082 s    database the same as run 58's, byte for byte
top final                 538 s      database the same as run 58's, byte for byte
========================= ========== ====================================================

The fast and typical Liberty views hold the same arcs with the same
values as run 27's, but list the two arcs of scan_en (to clk and to
ring_clk) in the other order. The extracted SPEF differs only in its date
line. The GDS files were not compared beyond their size and header.

3 Sign-off and checks
=====================

The first session ended while the top's GDS was written and the bank's
sign-off had started. ``make signoff`` was then started again in the same
clone. It found every database and view in place, rebuilt nothing, and ran
both sign-offs and the project's checks from the start (1 hour 56 minutes:
the bank's sign-off 21 minutes, the top's 74 minutes, the checks 21
minutes). It ended with ``signoff: failed: flat-timing budgets``. The
results are listed in the next table.

=========================== ================================================================
step                        result
=========================== ================================================================
signoff btb_bank            OPEN on slack alone, 26 checks pass: setup at SS -85.3 ps,
                            117 endpoints, TNS -6.679 ns, as run 27
signoff btb_top             OPEN on slack, clocks and levels, 26 checks pass: setup at SS
                            -66.5 ps, 104 endpoints, TNS -3.027 ns; port skew 65.4 ps
                            against 55.6 ps, 45 port registers; as run 58
four-state run              PASS, 3,000 cycles, no unknown control output
scan shift, bank and top    PASS, 6 ports and 990 shifts; 54 ports and 1,128 shifts
targets                     PASS: SLVT 26.00% and 19.61%, idle power 12.87% (an estimate),
                            IR sum 1.695%, aspect 2.000, channels 11.664 um
flat timing                 FAIL on setup at SS: -105.6 ps, 394 endpoints, TNS -14,563 ps;
                            hold +5.9 ps at FF, +16.5 ps across bank pins
bank budgets                FAIL in every group, the same margins as run 60
                            (doc/bank_budgets.rst)
=========================== ================================================================

The lock check was not applicable in the clone, which has no locked copy
of the limits beside it. The top's DRC took 74 minutes at 8 cores, while
other runs shared the machine. Every figure is run 27's and run 58's, so
the committed flow at a290aa7 rebuilds the levels of record from a clean
checkout. The open items are those of signoff/pending at that commit; the
port skew was closed later by run 60's change stage (5003efb), and the
bank's prediction clock (4236596) came after this run.

4 Layout from a clean clone of cd9ff47
======================================

The layout stages of both levels were run again in a clean clone of
commit cd9ff47 (the GDS and views of btb_bank, btb_bank_eco and btb_top,
at the flow's thread counts), and the clocks group of the top's sign-off
was run on the result. The next table gives the stage times.

========================= ========== ====================================================
stage                     time       result
========================= ========== ====================================================
bank placement            164 s
bank clock tree           433 s
bank global route         547 s
bank detailed route       1,005 s
bank repair               2,280 s
bank final                101 s      setup at SS -119.4 ps in the stage report (run 80)
late change               1,174 s
top placement             308 s
top clock tree            763 s
top global route          379 s
top detailed route        2,494 s
top repair                2,820 s
top change stage          2,343 s
top hold stage            2,617 s
top final                 229 s
========================= ========== ====================================================

This top is not run 83. Run 83 was placed, given its tree and globally
routed on bank run 80's views (run 81), while the flow takes the changed
bank's views from the first stage. Its clocks group ends OPEN with 15 of
16 items passed. The one miss is listed in signoff/pending.

=========================== ========================== ==========================================
item                        run 83                     clean clone of cd9ff47
=========================== ========================== ==========================================
port skew, func, SS         50.2 ps, none over         74.2 ps, 1 of 1,067 over: u_region_table.
                                                       region[0][16]_reg at 550.6 ps against the
                                                       mean 476.4 ps
=========================== ========================== ==========================================

The register is the last flop of scan chain 4, so it drives scan_out[4].
The chains are stitched by place before the tree is built, and chain 4
ends among the region table's registers. Its last two flops were
region[0][16]_reg and u_rst_sync.meta_n_reg, and a synchronizer's first
stage is kept off the end, so region[0][16]_reg became the last. The clock
gate of region row 0 is the latest branch of the tree. In an openroad
session on the clock-tree database (placement parasitics), the register's
clock arrived at 623.7 ps at SS, 64.6 ps after the mean of the 1,069
registers found on port paths there. Every other late register on a port
path was within 25 ps of that mean. The change stage's third step makes
SLVT the clock gates of the late port registers of run 58, named in the
script, and it does not look at this layout's own late registers.

Not done: a change-stage step that ends such a chain on a flop near the
mean, from the last 32 of the chain, was tried on the clock-tree database
only. There chain 4 ended on u_region_table.valid[3]_reg, 2.6 ps from the
mean, and the other chains were left. The routed top with that step was
not finished, so the step is not part of the flow, and the skew stays
open. Slack, DRC and the other groups of the sign-off were not run on this
top.
