.. ===========================================================================
.. top_repair_tags.rst : issue logic, lookup tags and top repair, runs 50 to 53
.. ===========================================================================

=============================================
Issue logic, lookup tags and the top's repair
=============================================

1 Issue logic
=============

Run 49 left three loop paths in the top's issue logic, each through a term
that did not need to be on the loop:

==================================================== ========= ===================================
path (top sign-off of run 49, func, SS)              slack     change (commit 14c7724)
==================================================== ========= ===================================
u_bank3/upd_urgent to u_bank3/lkp_set1[7]            -66.1 ps  OR of the urgent bits registered,
                                                               issue held in the next cycle
u_bank*/prd_taken to lkp_tag1_reg                    -42.9 ps  tags formed in L1 (spec 4.1)
u_bank*/prd_taken to u_issue.sequential_base_reg     -29.6 ps  the increment follows the register
==================================================== ========= ===================================

The urgent hold now comes one cycle after a bank raises upd_urgent and
never in two cycles running, so an update waits at most nine cycles (spec
3.2 and 5.3). The bench's window for a possible urgent hold moved out by
one cycle. In the top's sign-off of run 50 the path from upd_urgent ends
at u_issue.urgent_hold_reg with 479.0 ps to spare (review F18).

2 Run 50
========

Run 50 took the top from synthesis to GDS on commit 14c7724, with the
bank of run 27 and the new repair stage. The figures are the flow's own,
with both corners loaded in one session.

========================= ================= ============== ============
stage                     setup at SS       hold at FF     hold at SS
========================= ================= ============== ============
placement (ideal clocks)  -188.0 / -14,175  --             --
clock tree                -147.3 / -18,557  +12.8          +20.0
global route, repaired    -37.4 / -432      -1.4           +4.5
route, extracted          -104.8 / -8,772   +5.0           +3.8
repair                    -108.8 / -8,650   +7.1           +26.1
========================= ================= ============== ============

The tags, now formed in L1, took their PC from the lookup PC register,
which is a port register at the west edge (fetch_pc). Behind a 29-bit
increment mapped as a chain of two-input gates and the whole spine, they
reached the far banks last::

  fetch_pc[10]_reg/QN to u_bank3/lkp_tag1[9]   clock 496.4 ps, clock to output
                                               48.8 ps, increment and fold
                                               382.6 ps, spine 245.7 ps,
                                               slack -37.4 ps (global route)

The top's sign-off of run 50 (signoff run signoff/btb_top.toml -j 10):

=================================================== =========== ============
path class (func, SS)                               worst       run 49
=================================================== =========== ============
fetch_pc to lkp_tag1 of a far bank                  -108.8 ps   --
fetch_taken into u_bank4                            -91.7 ps    -86.1 ps
prd_taken to fetch_pc                               -28.5 ps    +26.8 ps
prd_taken to the record queue                       -25.7 ps    -19.7 ps
fetch_pc to lkp_tag0                                -24.6 ps    --
fetch_pc to lkp_pc                                  -10.9 ps    +148.6 ps
prd_* into lkp_sel and lkp_set* (the loop)          -3.6 ps     above +26 ps
upd_urgent into the issue logic                     +479.0 ps   -66.1 ps
=================================================== =========== ============

Setup misses at 277 endpoints (-7.298 ns in all). The paths into and out
of the lookup PC registers lost 55 ps (prd_taken to fetch_pc) and 159 ps
(fetch_pc to lkp_pc) against run 49. In run 50 those registers also drove
the tag logic; the cause has not been examined further. Hold passes at every
corner and mode, and so does data slew: both rows of run 49 are gone.
Port skew is down to one register (fetch_pc[3]_reg, 65.7 ps against 55.6
ps at SS, 55.58 against 55.55 ps at TT; run 49: 137 registers). Clock
slew at TT fails at 13 pins (76.4 ps against 60 ps at lkp_wake_reg/CLK).
The three pins that were timed before and after the repair stage read the
same at SS in both, so the tree and the route made them, not the repair.

Flat timing of run 50 with the bank of run 27 (make flat-timing) reads
setup -137.8 ps at SS at 756 endpoints, on the same tag path. The taken
bits read -137.5 ps there, against -91.7 ps in the top's run with the
bank's view. That gap was 39 ps in run 49 and is still not explained.
Hold passes in flat timing at every corner and mode (+7.1 ps at FF, +30.6
ps on paths across a bank pin). Scan shift simulation of the top (make
scan-sim LEVEL=btb_top) passes: 54 ports, 1,112 shifts.

The rest of the top's sign-off passes, DRC (354 of 1,770 windows) and LVS
among them, with static IR drop at 1.247% (VDD) and 1.248% (VSS). The
targets (make targets) pass as well: SLVT share 17.28% at the top, idle
over full-load standard-cell power 13.04%, and 1.693% for the IR drops of
both levels added.

The full run's verdict was FAIL. Two pending rows of run 49 (hold at FF
and data slew) had nothing left to fail, and the levels check found the
bank's report older than rtl/btb_issue.sv, which commit 8e356f8 changed
while the run was going. With the two rows removed and the bank's sign-off
run again on the current RTL (OPEN, on setup alone), the checks slack,
clocks, electrical and levels were run again on their own: slack, clocks
and levels are OPEN under listed rows, and electrical passes.

3 Repair stage
==============

flow/btb_top/repair.tcl reads the routed top with extracted parasitics at
both corners, repairs slew, then setup and hold with 10 ps margins,
legalizes the new and resized cells with the others locked, re-routes the
changed nets and extracts again. Its first run was on run 49's routed
database (run 51, four threads), with two rounds allowed; it was stopped
after the first:

=============================== ================= ===============
                                before            after round 1
=============================== ================= ===============
setup at SS                     -70.1 / -3,671    -61.9 / -3,766
hold at FF                      -11.1 / -341      +9.5
cells added, resized, moved     --                387, 135, 33
nets re-routed                  --                580
router and antenna violations   --                0 and 0
=============================== ================= ===============

The detailed router worked over the whole die for 580 nets and took about
80 minutes at four threads, as long as a first route. The stage therefore
runs one round. In run 50 (eight threads) it took 63 minutes, added 144
cells, resized 483, moved 82 and re-routed 505 nets with no violation.
Setup there barely moved, since the worst paths were wire across the spine.

4 Tag register
==============

The tags now take a register of their own (btb_lookup_tags), which
synthesis keeps apart so that it is not merged with the lookup PC port
register (commit 8e356f8). In run 53 the placer put its 40 registers at
x = 70 to 132 um of the 581 um die, beside the 44 lookup PC registers (64
to 134 um), so the tag paths still cross the spine. Why they now pass at
placement has not been examined beyond the figures below.

=================================== ================= =================
                                    run 50            run 52 / 53
=================================== ================= =================
placement, ideal clocks             -188.0 / -14,175  -87.4 / -7,254
worst tag path at placement         -188.0 ps         +40.4 ps
clock tree                          -147.3 / -18,557  -104.5 / -12,088
global route, repaired              -37.4 / -432      -10.7 / -41
hold at FF after global route       -1.4              -5.0
=================================== ================= =================

Run 52 was a placement trial of the change before its commit, and run 53
is the same change from commit 8e356f8, with the same netlist and the same
placement report. Run 53 stops at global route in this record. Its worst
paths at placement are the taken bits again (fetch_taken[2] into u_bank4).

5 Taken bits
============

The taken bits are now the worst path that no change so far has touched.
Along fetch_taken[26] of run 49, the repeaters stand 90, 28, 55, 43, 65,
105 and 149 um apart from the west port to the last one at x = 535 um,
which drives the pins of u_bank3 and u_bank4 (3 and 41 um away). The buffer
that drives the 149 um gap takes 65.7 ps and the last one 97.5 ps, and the
port to the bank pin takes 373 ps in all, against the plan's 280 ps. Evenly spaced
repeaters on the spine's M6 tracks are the next step at the top; inside the
bank the same bits miss by 85.3 ps, of which about 60 ps is the prediction
registers' early clock.

6 Not done
==========

Run 53 has not been routed. The clock slew at TT and the last port
register have not been looked at beyond the figures above. Flat timing,
budgets and the targets were run on run 50 only (see runs.rst).
