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

3 Where it stands
=================

The top's GDS was being written when this record was written; the
sign-off runs of both levels and the project's checks were still to
come. The bank took 2.1 hours to its
views and the top 2.6 hours to its repaired database; with run 60's change
stage (44 minutes) and top sign-off (72 minutes at 7 cores) the whole run
takes about 7.5 hours on this machine, more than is left of a working
session after it starts. It is to be taken on by
``make signoff`` in the same clone, which starts again at the first stage
without a finished database. Its figures are to be read against runs 27
and 58 when it ends.
