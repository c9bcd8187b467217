.. ===========================================================================
.. top_run76.rst : top on bank run 73's views, run 76
.. ===========================================================================

==================================
Top on bank run 73's views, run 76
==================================

1 Run
=====

Run 76 is run 74's top after detailed route (synthesis to route at commit
6f17265, inverter trunks, on timing views of run 69's first repair round)
taken through the repair, change and final stages on run 73's bank views.
Runs 69 and 73 place the bank's pins identically, and run 73's abstract
differs only in its obstructions, which are 0.1 um lower. The repair stage
ran at commit ffd4542, the change and final stages at 887d0ef, which mends
the change stage's clock-leaf split for register names with escaped
brackets (it had stopped on STA-2204). Flat timing ran at 1150487, with the
func-mode false path through the banks' scan inputs.

The next table gives the stage reports at both corners, top alone on the
bank's Liberty views.

=============== =============== ============= ============= ============
stage           setup SS (ps)   TNS SS (ps)   setup FF      hold FF
=============== =============== ============= ============= ============
route (run 74)  -17.0           -60.2         +188.7        -1.9
repair          -13.5           -46.2         +180.2        +8.8
change          -20.8           -65.4         +187.7        -3.3
final           -20.5           -64.2         +188.0        -3.3
=============== =============== ============= ============= ============

The repair stage added 75 cells, resized 33 and moved 2, and re-routed 113
nets clean. The change stage split three clock leaves (13 registers moved to
a leaf buffer of their own) and made the clock gates of u_issue.pending_pc
and one region register SLVT, 21.3 ps earlier. Both edits moved capture
clocks on scan hops between those registers, and the stage runs no hold
repair after them, so hold at FF went from +8.8 ps to -3.3 ps (5 endpoints,
pending_pc Q to SI). Setup lost 7 ps on the taken bits in the same stage.

2 Sign-off
==========

signoff run signoff/btb_top.toml -j 8 --record at commit 1150487. The
crossings item failed on the ring reset into the banks' ring_rst pins,
which the bank's timing view relates to clk since the F7 change; the entry
added at e6a2c6f passes it (signoff run --only crossings, 139 s). The
macros item fails because the layout was floorplanned with run 69's bank
abstract and is now checked against run 73's, whose obstructions differ in
12 places. The data slew that was open since run 63 is closed: both pending
slew rows now match nothing. The slack item fails on setup at SS (-20.5
ps, 4 endpoints) and hold at FF in both modes (-3.3 ps, 5 endpoints).
The run ends SIGNOFF FAIL (6,244 s): 23 items pass, among them equivalence,
LVS, DRC (212,304 markers in the 15 rules that stock blocks break too, not
judged), routing, IR drop, the bench, gatesim and mutants. Failed: slack,
macros, crossings (closed by the entry above), electrical (only the two
stale slew rows, since removed) and levels, which needs the bank's own run
to pass on the same GDS, and run 73's does not. The power figure that
sign-off records for the top is 5.9 mW against 161.9 mW in run 65; it
counts the banks only through their Liberty views, and why run 73's views
add so much less was not looked into.

3 Flat timing
=============

make flat-timing on the final top with each bank's final netlist and SPEF
gives the next table (func mode; shift mode passes setup at SS in both).

================================== ================== ==================
figure                             bank run 73        bank run 78
================================== ================== ==================
setup at SS, worst                 -57.5 ps           -44.6 ps
setup at SS, TNS                   -5,856.7 ps        -3,671.4 ps
setup at SS, failing endpoints     176                241
hold at FF, worst                  -3.3 ps, 5 ends    -3.3 ps, 5 ends
worst endpoint                     u_bank3            u_bank3
                                   touch_way[1]_reg   prd_target[38]_reg
================================== ================== ==================

With run 73 the failing boundary pins at SS are fetch_taken (52, to -57.5
ps), lkp_set0 (8, -23.9 ps), lkp_set1 (8), prd_taken (2) and lkp_sel (2).
Bank run 78 clocks the pick registers later by depth (runs/late_clock.rst):
the touch_way registers leave the list, the worst taken-bit path gains 12.9
ps and TNS 2.2 ns, and four prediction outputs (prd_taken, prd_target[8],
prd_set1[5], prd_target[29], to -22.1 ps) and the lookup pins behind them
in the top's select now fail instead, as the bounds of late_clock.py
predicted for the registers short of room. No scan input fails.

4 Not done
==========

The top has not been taken from floorplan on run 73's abstract, so its
macros item cannot pass. The change stage needs a hold repair after its
clock edits. Run 78's bank has no top built on its views.
