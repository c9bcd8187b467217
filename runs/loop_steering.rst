.. ===========================================================================
.. loop_steering.rst : loop steering apart, top tree, repair and routing, runs 36 to 41
.. ===========================================================================

===================================================
Loop steering apart, and the top's tree and repair
===================================================

1 Cause
=======

With clocks propagated, run 35 read the loop at -294.1 ps, although the
placed figure of run 33 was -67.3 ps. Two faults lay behind it.

The placed figure uses ideal clocks. The bank's timing view then takes its
latest clock sink (372 ps, a register) off every output arc and its earliest
(158 ps, a clock gate) off every input arc, so a path from one bank to
another reads about 200 ps better than it is (review F14). The placed
figures below are kept for comparison with earlier runs, and the loop is
judged on the clock tree database.

The loop's logic in the top ran through ten gate levels. The steering of
the next lookup was decoded after the cross-block select, the select waited
for each bank's prd_block, and the same taken terms drove the 70-bit
select of the record and the lookup PC, so the mapper buffered them as one
net:

::

  u_bank7/prd_taken (launch, with the bank's 283 ps)    402.5
  after the merge and the cross-block select            872.8
  u_bank4/lkp_set1[3]                                  1441.3   slack -282.9

2 Fix
=====

The loop's part of the select now has its own module, btb_steer, which
synthesis maps on its own (commit db7bf06). It takes the banks of blocks A
and A+1 from the top's lookup PC of L0' instead of prd_block, decodes each
bank's target bank before the blocks are merged, and forms only the
steering and both sets (specification Section 4.3, review F15). The record
keeps the full select. Synthesis gives the top 15,193 cells, 761 of them
in the module.

At the top's clock tree the tool's latency balancing is off, and early
leaf buffers that drive registers only get delay buffers, one leaf at a
time (commit 4c55a1b). Setup repair after the tree had made no step in 25
minutes on run 36's tree (run 37). On run 35's database it removed
repeaters on the loop and made it worse, and without buffer removal it
worked, so repair now keeps every buffer. The next table gives those
trials, each from -294.1 ps.

=============================================== ========== ==========
repair_timing on run 35's tree                  WNS (ps)   time
=============================================== ========== ==========
worst path only, 20 passes, buffer removal      -383.6     320 s
worst path only, 20 passes, no buffer removal   -197.1     21 s
worst path only, no buffer removal              -163.2     305 s
all endpoints, no buffer removal                -158.6     968 s
=============================================== ========== ==========

3 Runs
======

The next table lists the runs. Placed figures use ideal clocks, and the
class figures of run 39 come from a session with the slow corner alone.

===== ======== ============================================ ========== ==========
run   commit   stage                                        WNS (ps)   TNS (ps)
===== ======== ============================================ ========== ==========
36    trial    placement, steering from the record select   -14.5      -202
37    trial    clock tree on run 36, stopped in repair      -245.0     --
38    db7bf06  placement                                    -21.5      -389
39    4c55a1b  clock tree, repair, 4,990 hold buffers       -105.9     -10,828
40    4c55a1b  global route, no overflow, repair            -20.3      -75
41    4c55a1b  routed, 2 router violations                  -96.4      -3,895
===== ======== ============================================ ========== ==========

The next table gives the worst path of each class into the banks. Run
40's figures come from a session that routed run 40's database again with
the flow's settings and read the global route's parasitics, run 41's from
the routed database with its extracted parasitics.

=============================== ========== ========== ========== ========== ==========
path class                      run 33     run 38     run 39     run 40     run 41
                                placed     placed     tree       groute     routed
=============================== ========== ========== ========== ========== ==========
loop into lkp_set*              -67.3      +8.3       -32.7      +2.6       -1.3
loop into lkp_sel               -66.1      +64.6      -12.5      +42.6      +10.0
fetch_taken                     -35.1      -21.5      -105.9     -25.4      -30.3
lkp_pc and lkp_tag* (L1)        +168.9     +199.2     +50.2      +45.6      +179.4
upd_* into the banks            +452.1     +440.1     +326.3     +321.6     +386.9
into fetch_pc                   +73.3      +88.4      +57.5      +50.8      -49.5
=============================== ========== ========== ========== ========== ==========

With the tree the loop reads -32.7 ps, against -294.1 ps in run 35 on the
older RTL, and at global route, where the resistance-aware router puts the
long nets on the upper layers, it meets with 2.6 ps to spare. The taken
bits are now the worst path into a bank: 390 ps of input delay, some 290
ps of wire across the top to u_bank4 at global route, and the bank's own
setup arc of 63 to 71 ps, which holds the 85 ps that the bank misses inside
(loop_l1_tags.rst).

The top's tree still spreads its registers from about 240 to 610 ps. The
resolution queue in the south channel is the widest, and hold repair put
4,990 buffers in after the tree. Some of them sit on nets that also feed
setup-critical logic, so global route first read -114.8 ps on a path from
u_resolve.head through eight hold buffers, which setup repair at global
route brought to -20.3 ps:

::

  groute           slow setup -114.8/-7429.1  slow hold -56.2/-5327.0
  groute repaired  slow setup  -20.3/-75.3    slow hold  26.4/0.0
                   fast hold    13.9/0.0

4 Routed top
============

Run 41 routed the top in 134 minutes at eight threads, with two router
violations left (a short on scan_out[38] at u_bank4's edge, and a spacing
between the clk and ring_clk ports on M5). The flow's final report, with
both corners loaded:

::

  final  slow setup -96.4/-3894.5  slow hold 12.1/0.0
         fast setup 180.6/0.0      fast hold -20.7/-388.9

The loop meets its lkp_sel pins and misses its lkp_set* pins by 1.3 ps.
The worst path is no longer the loop but a half loop from a bank's
prd_taken through the record's select, the next-PC mux and the tag
increment into the top's lkp_tag1 register, which its leaf clocks at 354
ps while the bank registers sit near 506 ps. The top's tree, which spreads
its registers from 240 to 610 ps, is the cause of that miss and of the
hold buffers.

5 Sign-off and flat timing
==========================

The full sign-off of run 41 was stopped in its DRC, which the checker
splits into 496 windows. 24 had finished after 11 minutes, a rate at which
the whole would have taken about four hours. By then every check had
reported except DRC, mutants and the summary checks that come last
(levels, goals, faults, record), and the next table gives them. Crossings
and LVS were run again on their own after the fixes below.

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
slack        FAIL    setup func SS -96.4 ps (148 endpoints), output setup func
                     SS -42.6 ps (scan_out, 3), hold FF -20.7 ps (40), TT -5.3 ps
clocks       FAIL    port skew 219.7 ps at SS against 55.6 ps (204 of 1,064 port
                     registers), clock slew 68.0 ps at TT against 60 ps (1 pin)
electrical   FAIL    data slew 322.6 ps at FF against 320 ps (8 pins)
routing      FAIL    one M5 short at u_bank4's edge (scan_out[38])
crossings    FAIL    the two reset synchronizers had no entry; PASS once listed
lvs          FAIL    south banks below the die in the GDS; see below
ir           PASS    static, 330 source points on each rail
others       PASS    design, bench, coverage, equiv, rtl, gatesim, structure,
                     size, grid, power, placement, macros, parasitics, corners,
                     sdc, constrained, exceptions
drc          --      stopped, 24 of 496 windows
mutants      --      stopped; CI's run of the same RTL gives 93.3% and 90%
============ ======= ==========================================================

Flat timing, with
both netlists linked and each bank's parasitics read by its instance path,
reads the same prd_taken path 132 ps worse than the top's run with the
bank's view (-228.7 ps against -96.4 ps at SS): in the flat session the bank's
prd_taken register is clocked 287 ps behind its pin and its output path
takes 198 ps, where the view's arc gives 341 ps for both. The budgets
check finds every copy's prd_* outputs 158 to 204 ps later than their
0.80 T budget. Which side is wrong, the view or the flat session, was not
found in these runs; it was the view, written without wire parasitics
(top_views_tree.rst).

The sign-off's LVS found the south banks below the die in the GDS. The DEF
reader had found no LEF macro for the bank, took the mirrored banks for
cells of no height and placed them a bank's height too low, so
flow/btb_top/gds.py now moves each bank to its DEF corner (commit 02571aa).
LVS of the mended GDS passes (7 of 7 items, run on its own), and
crossings passes with the two reset synchronizers listed.

6 Open
======

The top's tree is the next fix: the resolution queue and the lookup
registers lie up to 250 ps away from the mean, which costs both setup and
some 5,000 hold buffers. Then the flat timing difference at the bank's
outputs, the taken bits' 30 ps at the far banks and the bank's own 85 ps
on the same path, and the two router violations.
