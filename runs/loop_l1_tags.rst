.. ===========================================================================
.. loop_l1_tags.rst : loop without the region read, runs 24 to 35
.. ===========================================================================

=====================================================
Loop without the region read, and the rebuilt levels
=====================================================

1 Cause
=======

The top's placed loop in run 19 ran from a bank's prd_taken through the
cross-block select, the region read, a 29-bit increment and the tag fold
into lkp_tag1 of the far banks: 870 ps of logic and 270 ps of wire,
-221.6 ps. The banks compare tags only after the SRAM read, so the tags and
the lookup PC need not travel with the address. From commit 7fc7225 they
leave the top's lookup registers one cycle after lkp_sel (specification
Section 4.1), and from 522f1ed the two tags are registered beside fetch_pc
instead of being folded after it. The loop then carries only the bank
selects and sets. In the same change the bank's taken-bit pick runs in
three copies, each driving a third of the 63 output bits, and the bank's
outline grows to 136.512 x 123.12 um, sized from run 18's routed area at
54%.

2 Runs
======

The next table lists the runs. Bank figures are the flow's own reports
(build/btb_bank/reports), top figures the placement report or a timing
session on the saved database, at SS for setup.

===== ===== ======== ================================================ ========== ==========
run   level commit   stage and views                                  WNS (ps)   TNS (ps)
===== ===== ======== ================================================ ========== ==========
24    bank  7fc7225  placement                                        -23.2      -613
25    bank  7fc7225  clock tree (hold FF -0.5 ps)                     -79.6      -6,676
26    bank  7fc7225  global route, no overflow (hold FF +5.0 ps)      -79.3      -7,064
27    bank  7fc7225  route, two repair rounds, SLVT recovery, final   -85.4      -6,690
                     (hold SS +22.2, FF +9.9 ps, 0 DRC)
28    top   7fc7225  placement, early view of an older bank           -99.1      -5,421
                     placement, scan controls timed
29    top   522f1ed  placement, longest wire 100 um                   -126.4     -7,945
30    top   522f1ed  placement, early view and pins of an older       -95.1      -6,837
                     bank placement
31    top   522f1ed  placement, early view of run 24                  -76.1      -4,819
32    top   522f1ed  clock tree on run 31, stopped in setup repair    -812.6     -241,593
33    top   522f1ed  placement, routed view of run 27                 -67.3      -2,696
34    top   ec0d5f3  clock tree on run 33, stopped in setup repair    -333.1     -75,194
35    top   77fa7d7  clock tree on run 33 without the tool's latency  -294.1     -42,275
                     balancing, trial session, after repair_design
===== ===== ======== ================================================ ========== ==========

3 Bank
======

The three pick copies took the bank's placed slack from -67.1 ps (the same
RTL with one pick) to -23.2 ps (run 24). After the clock tree the taken-bit
path fails again, because the prediction registers are clocked 60 ps ahead
of the mean register latency that the input budget counts from, although
each already takes one delay buffer:

::

  input external delay (0.65 T from the mean)  1044.89 ^   launch reference 322.74
  u_select.g_pick[1].u_pick/_1909_/Y            1380.22 ^
  prd_target[20]_reg/CLK                        1373.15     capture at 262.15
  slack (VIOLATED)                               -79.57

The in-bank leg itself takes 339 ps against 320 ps left after setup, so
the next fix is to bring the prediction registers to the mean latency (the
loop then starts 60 ps later, see Section 4). The repair after routing
gained nothing on this path (-86.6 ps extracted before it, -85.4 ps after
two rounds). The full sign-off of run 27 reads -85.3 ps at SS (117
endpoints) and no hold miss at any corner; the 44 ps minimum input delay of
lkp_sel and lkp_set* ended the SRAM address hold miss of run 18.
Utilization is 54.8% (9,121 um2 with the SRAMs in a 136.512 x 121.98 um
core), SLVT 26.00% after recovery.

4 Top placement
===============

Runs 28 to 31 used the early view that the bank's placement writes. Its
clock-to-output arcs read about -6.9 ns, so every path from a bank output
had several nanoseconds of slack at placement, and the placer never worked
on the loop. Run 31's loop figures (+8.5 ps) are therefore void, and its
clock tree (run 32) showed the real paths: prd_block of u_bank4 into
pending_pc took 1,573 ps. Runs 28 to 30 also read an older bank placement
whose pins lay elsewhere on the edge, since make had been told to keep the
old abstract.

Run 29 tried a 100 um limit on unbuffered wire. Repair then strung ten
BUFx6f cells along each taken bit (436 ps to the far bank against 375 ps
without the limit), and the limit was dropped.

Run 33 placed the top against the routed bank's slow view (run 27). The
next table gives the worst path of each class into the banks, from a
timing session on that database.

=============================== ============
path class                      slack (ps)
=============================== ============
loop into lkp_set1 (u_bank4)    -67.3
loop into lkp_sel (u_bank3)     -66.1
fetch_taken (u_bank4)           -35.1
lkp_pc and lkp_tag* (L1)        +168.9
upd_* into the banks            +452.1
into fetch_pc                   +73.3
=============================== ============

The loop's worst path spends 260 ps on buffers from the spine's middle to
u_bank4 at the east end. Against run 19 (-221.6 ps) the placed slack gained
154 ps, and it misses the -56 ps bar by 11 ps.

5 Clock tree
============

In run 32 the tree builder inserted 345 delay buffers to balance the clock
gates' branches, and the registers ranged from 702 to 1,165 ps; the
resolution queue's four gates in the south channel put 364 registers 300
ps behind the mean. Three steps now follow the tree builder (cts.tcl):
gates whose registers lie more than 100 ps behind the mean get a branch of
their own tapped nearer the port, the ungated register tree gets delay
buffers at its root, and the bank clock pins get a balanced tree of their
own from the port (specification Section 9.3). On run 32's tree the first
step brought those registers to 792 ps against a mean of 798 ps, and the
register spread to 700 to 900 ps. With the bank tree's delay limit at 16
buffers the bank pins stopped at 503 ps, 59 ps short; at 32 they met the
top's mean within 3 ps (bank pins 565.5 ps, top registers 845.9 ps, bank
registers 283.6 ps behind the pin).

Run 34 took run 33 through the same steps. The tree builder inserted 544
delay buffers, the south branch brought its registers to 838 ps against a
mean of 836 ps, and the bank registers came within 6 ps of the top's mean
(bank pins 565.5 ps, top registers 842.6 ps, 282.7 ps inside the bank).
The registers now sit near 840 ps, but the clock gates that the tree
builder balanced them against are clocked as early as 273 ps, so each
gate's enable path loses the difference:

::

  setup skew   910.20 predict_enable_reg/CLK  -273.42 _25795_/CLK   671.78
  repair_timing start: WNS -333.071 ps, TNS -75,193.6 ps, 579 endpoints,
  worst _25795_/ENA

Setup repair on that tree was stopped. The delay buffers that lift every
register to the slowest gated branch are the cause.

Run 35 is a trial session on run 33 with clock_tree_synthesis
-no_insertion_delay and the other steps as in cts.tcl, except the ungated
tree's delay step, which found no leaf buffers of that name and stopped the
first attempt. Most registers then lie between 400 and 550 ps (mean 489
ps), the bank pins needed no delay (213.6 ps, with two buffers ahead of the
top's tree), and after repair_design the worst path is no longer a gate
enable but the loop itself:

::

  u_bank4/lkp_set1[3]   required 1293.41   arrival 1587.47   slack -294.05
  worst slack max -294.1, tns max -42275

With clocks propagated the loop reads about 230 ps worse than at placement
(run 33, -67.3 ps), where the top's clock is ideal and the bank view's
launch and capture arcs lose different parts of the bank's internal
latency. The placed figure of the loop is therefore optimistic, and the
loop's wire to the far banks is the top's real miss. The flow keeps the
tool's latency balancing until the ungated-tree step handles the other leaf
names.

6 Open
======

The top has no routed database of this RTL: its clock tree (run 34) fails
the clock gates' enables by 333 ps, the trial without latency balancing
(run 35) leaves the loop at -294 ps, and the detailed route alone takes
about 100 minutes. The top's
sign-off, flat timing and the bank budgets wait for it. The bank's
prediction registers must be brought to the mean latency, and the loop's
wire to the far banks shortened, before either level meets its setup
limit.
