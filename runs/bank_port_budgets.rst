.. ===========================================================================
.. bank_port_budgets.rst : bank on the flat-timing budgets, runs 72 to 74
.. ===========================================================================

==================================================
Bank on the flat-timing budgets, runs 72 to 74
==================================================

1 Runs
======

Run 72 is the bank from synthesis at commit 6f17265, with the F7 RTL, the
taken-bit fence, the lookup stage mapped apart and the port budgets of spec
11.5. Run 73 is the same synthesis with two more changes: one budget for
each lookup port name (spec 11.5), and a BUFx16f as the port buffer of
each taken bit. Run 74 is a top trial from synthesis, with the inverter
trunks of run 70, on timing views written from run 69's first repair
round. Runs 69, 72 and 73 share one netlist after synthesis and place their
pins identically, so run 74 stands on the pins of either bank.

Every figure below is read in one session on the stage's database at SS
with the SDC of commit 7a241d2 (per-port lookup budgets), global-route
parasitics for global route and the stage's own SPEF after detailed route.
The groups are the bank's port groups: the worst path from the group's
ports, or to them for prd_*.

2 Global route congestion
=========================

Run 72 stopped in global route on GRT-0116 although its first route had no
overflow:

::

  [INFO RSZ-0045] Inserted 126 buffers, 1 to split loads.
  [INFO RSZ-0032] Inserted 56 hold buffers.
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
  [ERROR GRT-0116] Global routing finished with congestion.

The incremental route after timing repair cannot rip up enough to make
room for the repair's cells. flow/btb_bank/grt.tcl now catches that error
alone after each incremental route and routes the design again with the
first route's settings (FLW-0180). Run 72 then routed without overflow.

3 Taken-bit port buffer
=======================

Repair had built three buffers in series behind each taken bit's BUFx2 port
buffer, 59 ps in run 65. Run 73 makes the port buffer a BUFx16f right after
the pins are placed. Its first attempt also kept the net from repair, which
stopped repair_timing on ODB-0372 (a pin swap on a dont-touch net), so the
net was left to repair. Repair split the net again:

::

  fetch_taken[19] (in)                       8.0  1152.4
  input2402/Y (BUFx16f_ASAP7_75t_SL)   7    22.9  1175.3
  split10382/Y (BUFx12f_ASAP7_75t_SL)  6    22.5  1197.8
  place9763/Y (BUFx6f_ASAP7_75t_SL)    3    25.5  1223.3
  u_select.g_pick[2].u_pick/_1211_/Y        11.9  1235.1

The taken bits gained nothing measurable from it (next table). The rest of
the path is the pick's eight gates of logic and three buffers on the win
term, 254 ps at global route.

4 Results
=========

The next table gives the groups at global route and after detailed route.
Run 69 was placed on the first budgets, run 72 on the group budgets of spec
11.5 and run 73 on the per-port ones.

============= ========= ========= ========= ========= ========= =========
group         69 GRT    72 GRT    73 GRT    69 route  73 route  73 repair
============= ========= ========= ========= ========= ========= =========
fetch_taken   -136.0    -123.8    -131.0    -117.1    -122.1    -123.0
lkp_sel, set  -86.8     -90.4     -77.6     -88.7     -88.5     -88.0
lkp_pc, tag   -7.0      -39.7     +12.1     -20.0     +19.2     +16.2
prd_*         -9.1      -51.1     +7.5      -16.6     -0.0      +3.4
upd_* in      -26.0     -14.4     +24.4     -14.8     +38.8     +40.2
============= ========= ========= ========= ========= ========= =========

The worst lookup path is lkp_set0 into an SRAM address in every run, since
the per-port budgets leave lkp_set0 at 0.76 T. The first repair round of run
73 moved the taken bits from -121.5 ps to -120.2 ps with 24 buffers and 259
cells resized. After both rounds (375 cells added, 395 resized, 21 moved,
0 routing violations) the worst endpoint is touch_way[1]_reg, a register of
the pick that is not clocked late as the prediction registers are.

5 What limits the taken bits
============================

The bank's part of the path is about 325 ps from pin to register at every
stage since the fence: about 70 ps of buffering on the taken bit, about
185 ps for the win term (eight gates of logic, a 32-bit AND-OR for the
taken slot and another for the slots ahead), and about 65 ps of buffering
and way select on the 21 bits of each pick copy. Against the 0.73 T budget
it is about 120 ps short. In flat timing of run 65 the same bank part was
short by 72.8 ps, and three terms separate the two figures: the budget is
the latest arrival of any bit in any copy (797.0 ps, while the worst path
in flat timing had its bit at 770.4 ps), the bank alone adds the 5% derate
to the reference register's clock without reconvergence credit (about 35
ps on run 63's lookup path against flat timing), and the margin of 10 ps.
No flow setting tried here moves the pick, so the class stays open after
its three attempts (the fence, the inverter trunks and the port buffer).

6 Flat timing of run 74 on bank run 73
=====================================

Run 74's top after detailed route (before its repair stage) was linked with
run 73's final bank and timed flat (make flat-timing, each bank with the
bank's own SPEF and the top with the route stage's). At SS in func mode the
worst setup is -55.7 ps (148 endpoints, TNS -5,438 ps), fetch_taken[14]
into u_bank4's touch_way[1]_reg, against -72.8 ps for run 65 with bank run
63. Hold at FF misses by 1.9 ps on 3 endpoints, since the top's hold repair
had not run. The next table splits the worst path at SS.

=========================================== ============ ============
part                                        run 65 (ps)  run 74 (ps)
=========================================== ============ ============
top clock reference (mean register arrival) 518.0        516.4
port to bank pin (port buffer and trunk)    319.1        306.3
bank, pin to register                       346.6        273.4
=========================================== ============ ============

The fence and the per-port budgets took 73 ps off the bank's part, and the
inverter trunk 13 ps off the top's after detailed route (28 ps at global
route in run 70). Failing boundary pins at SS: fetch_taken 52 (to -55.7
ps), lkp_set1 4 (-12.7), prd_taken 3 (-12.7), scan_in 2 (-27.8), lkp_sel 1
(-6.5) and lkp_set0 1 (-2.1).

7 Not done
==========

Run 72 was stopped after global route, in favour of run 73. Run 74's top
was repaired on run 69's views, not run 73's, and was not signed off. The
touch_way registers of the pick are not clocked late as the prediction
registers are, and they now hold the worst endpoint in both the bank and
flat timing.
