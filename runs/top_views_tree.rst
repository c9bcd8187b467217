.. ===========================================================================
.. top_views_tree.rst : bank views with wire parasitics, the top's tree, runs 42 to 49
.. ===========================================================================

==========================================================
Bank views with wire parasitics, and the top's tree again
==========================================================

1 Bank views
============

Flat timing of run 41 read the bank's prd_* outputs about 130 ps later
than the top's run with the bank's view. The same path, timed three ways
at SS:

=========================================== ============ ============= ==========
prd_taken of u_bank6, at 12.5 fF            flat         bank alone,   view
                                                         as views.tcl
=========================================== ============ ============= ==========
clock pin to prd_taken_reg/CLK              287.1 ps     212.5 ps      --
prd_taken_reg/CLK to the output pin         183.5 ps     134.4 ps      --
clock pin to prd_taken                      470.6 ps     346.9 ps      341.2 ps
load of clkbuf_2_0_0 (a tree net)           32.2 fF      9.9 fF        --
=========================================== ============ ============= ==========

The view's session ran extract_parasitics and wrote the model without
reading the result, so timing there had pin loads and no wire at all
(flow/btb_bank/views.tcl up to commit 5ea3b4d). Every view of the routed
bank that the top has read was written so. It puts the outputs about 130 ps early
and the clock latency inside the bank about 75 ps short, which makes
output paths optimistic, input setup pessimistic and input hold
optimistic at the top.

views.tcl now writes the SPEF and reads it back, and stops if any driver
but a spare gate has no parasitics (commit 8df62e2). Without the read it
stops on 29,166 drivers (a trial with the read taken out, run on the
routed bank of run 27). With it, clk to prd_taken at 11.5 fF reads 445 ps
at SS. The top's sign-off timing of run 41 with the new views (signoff
--only slack,clocks) agrees with flat timing:

::

  setup func SS   -221.1 ps, u_bank6/prd_taken to lkp_tag1[8]_reg, 367 endpoints
                  (flat timing of run 41: -228.7 ps, 837 endpoints)
  output setup    -205.3 ps, u_bank0/scan_out[4] to scan_out[10], 12 endpoints
  hold func FF    -55.6 ps, u_resolve.upd_field[31]_reg to u_bank6, 112 endpoints
                  (flat timing: -63.2 ps)

So run 41's own figures (-96.4 ps setup, -20.7 ps hold) were optimistic by
the view, and the flat difference was the view's.

2 The top's tree
================

Run 41's top registers spread from 223 to 574 ps at SS. The early end was
the resolution queue's ungated registers on the south branch; the late end
lay behind clock gates whose output nets placement had buffered. Under
ideal clocks, repair at placement took 56 gate outputs of run 38 for data
nets and put split and rebuffer cells on them, and the tree builder then
built its trees below those cells, six levels under the rest:

::

  u_issue.pending_pc[45]_reg/CLK  574 ps, depth 21:
    clkbuf_1_0__f_net13369 < clkbuf_0_net13369 < split13368 <
    clkbuf_1_1__f_net13370 < clkbuf_0_net13370 < split13369 <
    clkbuf_1_0__f_net13371 < clkbuf_0_net13371 < rebuffer13370 < ... < _25517_ (ICG)

Earlier runs had turned the tool's own latency balancing off because it
lifted every register to the slowest gated branch, and that branch was
one of these. Two clock tree trials on run 38's placement, each with the
103 buffers on gate outputs taken off first and with the bank views of
Section 1, compared the hand levelling of run 41 with the tool's own
balancing (registers of clk only, placement estimates, SS):

===== ============================================== ========== ========== ========
run   tree                                           registers  mean       std dev
===== ============================================== ========== ========== ========
41    routed, hand levelled, gate buffers in place   223-574    461.0      47.5
42    trial: hand levelled, no balancing             421-589    529.7      41.4
43    trial: the tool's balancing, 30 delay buffers  481-571    528.0      22.3
===== ============================================== ========== ========== ========

Placement now keeps the gate outputs out of repair (dont_touch on their
nets, freed at the tree stage), and the tree stage uses the tool's own
balancing; the south branch, the late-gate branches and the leaf delays
are gone.

3 Other changes in runs 44 to 49
================================

- Side pins keep 2 um from the banks' corners, and clk and rst_n take the
  west half of the north channel, ring_clk and ring_rst_n the east half,
  against run 41's short at scan_out[38] and its spacing between the
  clock pins.
- Repair holds data slew to 300 ps, against sign-off's 322.6 ps at eight
  pins at FF in run 41 with the cells' own 320 ps.
- A bank chain's scan_out reaches the east edge about 800 ps after the
  mean clock (run 41), and nothing samples it in func mode, so its func
  budget is 0.111 ns (constraints/btb_top.sdc, signoff/btb_top.toml). In
  shift mode every port keeps the plan's 4 ns.

4 Runs 44 to 48
===============

Run 44 placed the top again with the new views (-95.7 ps with ideal
clocks, where a path into a bank reads better than it is, review F14).
Its tree (run 45) put the bank pins at 231.9 ps and the top's registers
between 469 and 598 ps (mean 539.7 ps, std dev 34.1 ps, placement
estimates), with the bank registers 282.7 ps behind their pins; no
split or rebuffer cell sits on a clock path. Hold repair then needed
3,879 buffers (run 39: 4,990). The slow corner alone read:

::

  run 45 tree, repaired   WNS -102.0 ps  TNS -6,851 ps
    loop into lkp_sel     -61.6 ps      loop into lkp_set*   -72.1 ps
    fetch_taken           -102.0 ps     lkp_pc, lkp_tag*     +69.8 ps
    upd_* into banks      +162.0 ps     into fetch_pc        +55.8 ps

The loop's worst path now starts at a bank's upd_urgent, which the bank
drives 423.6 ps after its clock pin, and runs through the issue's free
term into the steering. The taken bits reach u_bank4 385 ps after the
port, against 283 ps of room.

Global route repair stalled in run 46: on global-route parasitics every
hold buffer re-routed its nets, and the first pass over 269 endpoints,
none of them more than 5 ps short, had not ended after 40 minutes. Run 47
repaired hold on placement parasitics but started the incremental route
after the new buffers, and legalization crashed in the router
(segmentation fault in GlobalRouter::addDirtyNet). Run 48 starts the
incremental route first; the stage took 13 minutes with 91 hold buffers.
The slow corner alone, from a session that routed run 48's database again
with the flow's settings:

::

  run 48 groute, repaired  WNS -23.8 ps  TNS -124 ps
    loop into lkp_sel      -7.0 ps       loop into lkp_set*   +47.3 ps
    fetch_taken            -23.8 ps      lkp_pc, lkp_tag*     +50.6 ps
    upd_* into banks       +164.2 ps     into fetch_pc        +65.9 ps
  flow report, both corners: slow setup -24.6/-304.6  slow hold -2.8/-3.9
                             fast setup 207.2/0.0     fast hold -4.9/-48.7

5 Routed top, run 49
====================

Run 49 routed in 78 minutes at eight threads with no router violation
left, and with 2 um between the side pins and the banks' corners the short
of run 41 is gone. The flow's final report and the slow corner alone:

::

  final, both corners    slow setup -70.1/-3671.4  slow hold 20.5/0.0
                         fast setup 186.6/0.0      fast hold -11.1/-340.8
  slow corner alone      WNS -70.1 ps  TNS -3,671 ps
    loop into lkp_sel    -50.1 ps      loop into lkp_set*   -66.1 ps
    fetch_taken          -70.1 ps      lkp_pc, lkp_tag*     +148.6 ps
    upd_* into banks     +238.9 ps     into fetch_pc        +26.8 ps

From global route to the routed layout the taken bits lost 46 ps, the
loop 43 ps at lkp_sel and 113 ps at lkp_set*.

6 Sign-off, flat timing and the project's checks
================================================

The full sign-off of run 49 (signoff run signoff/btb_top.toml -j 10):

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
slack        FAIL    setup func SS -86.1 ps, fetch_taken[26] into u_bank4 (178
                     endpoints); hold FF -11.1 ps, u_resolve.entry[1][27] to
                     entry[0][27]/SI, a scan shift path (48, func and shift);
                     output setup and hold at TT now pass
clocks       FAIL    port skew 68.5 ps at SS against 55.6 ps, fetch_pc[3]_reg at
                     406 ps against a mean of 475 ps (137 of 1,064 port
                     registers); clock slew passes
electrical   FAIL    data slew 329.3 ps at SS against 320 ps (2 pins)
routing      PASS    no short, no spacing error
lvs          PASS    7 of 7 items
ir           PASS    static, 330 source points on each rail
drc          PASS    354 of the die's 1,770 windows; 207,185 markers in the
                     15 rules that stock blocks break too are not judged
others       PASS    design, bench, coverage, mutants, equiv, rtl, gatesim,
                     structure, crossings, size, grid, power, placement,
                     macros, parasitics, corners, sdc, constrained, exceptions
============ ======= ==========================================================

The check levels failed in that run: the bank's sign-off of run 27 had
run before the top's RTL change of commit db7bf06, which its bench reads,
and before its port budgets were mended (commit ec0d5f3). The bank's full
sign-off, run again on the current RTL (signoff run signoff/btb_bank.toml
-j 5 --record), is open on its setup at SS alone (-85.3 ps, 117
endpoints), with mutants at 96.7% and 95%. The top's run was repeated with
--record, since the check record wants its figures in runs/signoff.csv.
It gave the same figures, with slack, clocks and electrical open under
their pending rows, and levels failed again: the bank's run was still
going when the top's began. levels run alone afterwards (signoff run
signoff/btb_top.toml --only levels) reads the bank's run as open, which
leaves the top open, so every check of the top either passes or is open
under a listed row.

The DRC of run 41's GDS, run on its own before (354 of the die's 1,770
windows, 94 minutes at six cores), passes: its 209,723 markers lie in the
15 rules that stock blocks break too.

Flat timing (make flat-timing, run 49 with bank run 27) fails: setup
-125.5 ps at SS (747 endpoints), from fetch_taken[26] into u_bank4's
prd_set1[5] register, and hold -11.1 ps at FF on the same scan shift path
that the top's run reports. The hold figures of both agree; on the taken
bits flat timing reads 39 ps worse than the top's run with the bank's view.
That path ends inside the bank, which misses 85 ps on it alone; the cause
of the difference is not found yet.
The budgets (make budgets, doc/bank_budgets.rst) fail on fetch_taken at
the far banks (up to 83.2 ps), lkp_sel and lkp_set* (up to 121.2 ps),
upd_ready and upd_urgent (161.5 to 333.9 ps) and prd_* (14.0 to 79.2 ps).
u_bank0's prd_block reads a required time of exactly 0 ps there, a margin
of -659.0 ps; the cause is not found yet.

Scan shift simulation of the top (make scan-sim LEVEL=btb_top) passes: 54
ports, 1,122 shifts. Targets (make targets) pass: SLVT 26.00% in the bank
and 17.97% at the top, idle over full-load standard-cell power 13.46%,
aspect 2.000, channels 11.664 um, and summed IR drop 1.693% (bank 0.44%,
top 1.25%).

7 Open
======

- The taken bits: 390 ps of input delay, buffered wire to the far banks
  (385 ps after the tree of run 45) and the bank's own setup arc of 85 ps
  leave them 70 to 86 ps short, and the bank misses 85 ps inside on the
  same path.
- The loop now starts at a bank's upd_urgent, which the bank drives 424 ps
  after its clock pin, through the issue's free term (review F18).
- Port skew: the tool's balancing leaves the fetch_pc registers about 70
  ps ahead of the mean.
- Hold at FF on scan shift paths (-11.1 ps) and slew at two pins want a
  repair stage on the routed top, as the bank has.
