.. ===========================================================================
.. reset_handshakes.rst : port and ring handshakes around a reset
.. ===========================================================================

============================================
Port and ring handshakes around a reset
============================================

1 Ports in the first cycle of a core reset
==========================================

rst_n acts at the third rising edge of clk after it falls. redirect_ready,
resolve_ready and the banks' upd_valid were registers cleared by rst, and
pred_valid came from the record queue's pointers, which rst also clears. All
of them took their reset value one edge after rst rose, so in the first cycle
with rst high a redirect, a resolution or a record could still transfer and
was then lost, and a bank could take an update that its own rst cleared at
the same edge.

An RTL assertion of the rule, ports_closed_in_reset in btb_top, failed in
three runs of the top bench on the RTL at 001f3dd:

.. code-block:: text

   fail run/test=resets: %Error: btb_top.sv:671: Assertion failed in btb_tb.dut.ports_closed_in_reset
   fail run/test=handshake: %Error: btb_top.sv:671: Assertion failed in btb_tb.dut.ports_closed_in_reset
   fail run/test=ring: %Error: btb_top.sv:671: Assertion failed in btb_tb.dut.ports_closed_in_reset

The fix (8be58a9) clears those registers from port_rst = rst | rst_sync, the
synchronizer's output one edge ahead of the distribution stage, and masks
pred_valid with a register loaded from port_rst. The release edges stay as
they were (redirect_ready at the fourth edge after rst_n rises). At the bank
the top keeps upd_valid low, since a gate from the rst pin to upd_ready would
not fit the port budgets of spec 11.5.

2 Handshake data cleared by a reset
===================================

stat_data (core side) and ctrl_data (ring side) were cleared by their side's
reset. A reset withdraws the request, but the other side can still capture it
up to three of its clock edges later, and then took the cleared data or, at a
real asynchronous edge, a mix. RTL assertions of the rule (stat_data_held in
btb_ring_node, ctrl_data_held in btb_ring_core) failed 16 and 6 times in the
resets and handshake runs on the RTL with only the ports mended. The data
registers are no longer reset. The core side also waits 15 clk cycles after a
reset before its first STATUS request, so that a withdrawn request is captured
or dropped before the data moves.

3 Four-state run with a core reset alone
========================================

make fourstate gained a third run, +core_release=400: both clocks from
power-up, the ring reset at its minimum length at the start, rst_n high until
cycle 396 and low for four cycles. The core ran unreset against the reset ring
side, so the unreset counters raised unknown STATUS requests, which the ring
side took. A core reset alone cannot clear the ring side.

The first fix, the 15-cycle STATUS wait, brought the STATUS handshake back to
known values within 20 cycles of the reset, but the run still failed with the
same count: the unknown STATUS capture had also set the ring side's CTRL
pending bit (the refresh bit asks for CTRL), and the CTRL request and the core
acknowledge kept each other unknown. The core side now holds its CTRL
acknowledge high from the reset until the ring side has acknowledged the
refresh STATUS, which makes the ring side's request 0 and its pending bit 1,
and only then lets the acknowledge fall, so the node sends CTRL afresh.

================================= ====================== ======================
run (make fourstate)              RTL at 001f3dd         RTL at 8be58a9
================================= ====================== ======================
both resets at minimum length     PASS, 0 unknown bits   PASS, 0 unknown bits
both resets at time zero          PASS, 0 unknown bits   PASS, 0 unknown bits
core reset alone, release at 400  FAIL, 61,220 unknown   PASS, 0 unknown bits
                                  bits in 3,000 cycles
================================= ====================== ======================

In the failing run upd_ready of bank 3 was unknown from the first checked
cycle, then upd_valid, and later lkp_sel, lkp_wake, prd_taken, fetch_valid
and pred_valid. The passing run moved 1,417 records (301 taken) and 957 bank
updates. The top bench (signoff --only design,bench) passes its 11 runs on
8be58a9. Gate-level and layout runs on this RTL are in runs.rst.

4 Assertions out of the RTL
===========================

Gate simulation of bank run 80 runs the top's RTL around the bank's netlist
from three random starts and from all ones. Every run from seeds 2 and 3 and
from all ones stopped at 8 ns on the top node's stat_data_held, before any
reset had acted, since an unreset core side moves its data freely. Arming the
check by a flag or by a fixed word that the first reset loads did not help,
because an all-ones start looks like a reset. The four assertions were taken
out of the RTL (commit 7ec86c3). The top bench checks the ports from the first
cycle of each reset, and the handshake data is checked at the ports of the
ring core and node in a bench of their own.

With the assertions out, run 80's second sign-off (signoff/btb_bank.toml,
-j 4, 1,909 s in mutants) ends SIGNOFF OPEN with 26 items passed, gate
simulation among them (22 runs), and only slack and clocks open. Gate
simulation of the late change on it (run 82, --only gatesim) passes its 24
runs.

5 Layout on the mended RTL
==========================

The next table gives the runs on the RTL at 8be58a9 (runs.rst rows 80 to 83).

============================ ============================== ===================================
run                          stage reached                  figures
============================ ============================== ===================================
80, bank from synthesis      final, views, GDS              sign-off OPEN, 26 passed: setup
                                                            -119.0 ps at SS, -12.8 ps at TT,
                                                            outputs -44.0 ps, port skew 61.7 ps
82, late change on run 80    final, views, GDS              sign-off OPEN, 27 passed: setup
                                                            -120.2 ps, parity -109.9 ps, clock
                                                            slew 60.3 ps at TT, port skew
                                                            61.5 ps
81, top on run 80 and 82     final, GDS, views              sign-off OPEN, 26 passed: setup
                                                            -19.6 ps at SS, hold -5.6 ps at FF,
                                                            one clock pin 104.8 ps at TT; IR
                                                            drop 1.31% with every bank counted
83, top: run 81's repair     final, GDS, views              sign-off OPEN, 27 passed: setup
through the new change and                                  -23.6 ps at SS (13 endpoints), hold
hold stages                                                 +9.3 ps at FF, clock slew met; IR
                                                            drop 1.31% with every bank counted
============================ ============================== ===================================

Run 80's routed abstract equals run 82's, so the top floorplanned with the
first carries the second.

Both bank sign-offs were run again on commit 55b8a60, whose bench has the
port and reset checks of commit bf1b467 and the model's reset edge
(RST_IN = 3); the runs above used the bench of commit 8be58a9. The verdicts
and figures are unchanged: btb_bank (-j 4, 2,419 s) SIGNOFF OPEN with 26
passed, the bench (15 of 15 items) and gate simulation (22 of 22) among them, mutants
96.7% and 90% of control; btb_bank_eco (-j 3, 3,928 s) SIGNOFF OPEN with 27
passed. The top's sign-off reads the second as the changed bank's run of
record.

6 The top on the changed bank (run 81)
======================================

Run 81 continued from detailed route on run 82's views, with the flow of
commit 72b3c79 (TOP_BANK=btb_bank_eco, 8 threads).

- Repair stage, 5,373 s: 17 slew buffers, 105 cells resized and 1 buffer
  inserted for setup, 32 hold buffers; 52 cells added, 96 resized, 1 moved,
  69 nets re-routed, no routing or antenna violation. Setup at SS from -37.0
  ps to -22.7 ps (TNS -66 ps), hold +23.3 ps at SS and +9.6 ps at FF.
- Change stage, 4,151 s: 4 repeaters on slow data wires, 2 clock leaves
  split, the clock gates of u_issue.pending_pc and of one region register
  made SLVT (latest clock arrival 506.6 to 486.9 ps), 12 nets changed, no
  violation. Its own report read -59.2 ps at SS: the port budgets refer to
  the register nearest the mean clock arrival, chosen when the stage read
  the SDC (u_issue.sequential_from[18]_reg), and the leaf split moved that
  register's clock 40.7 ps later. The final stage reads the SDC again and
  chooses another register: in a session on the change stage's database,
  u_region_table.region[54][14]_reg, whose latency is within 4.4 ps of the
  mean at both corners.
- Final stage, 310 s: -15.6 ps at SS (TNS -108 ps), hold -5.2 ps at SS and
  -5.6 ps at FF.

Sign-off (signoff/btb_top_eco.toml, -j 8, --record): SIGNOFF OPEN with 26
passed; slack, clocks and levels open. Equivalence, LVS, DRC (0 violations;
212,187 markers in the rules that stock blocks break too, not judged;
4,797 s), crossings, the bench (16 items), gate simulation (24 items),
mutants (93.3%, control 90%), coverage (100%), power and IR drop passed.

- Setup at SS -19.6 ps, fetch_taken[4] into u_bank3 through the taken-bit
  trunk (12 endpoints, TNS -156 ps); run 76 read -20.5 ps on the same class.
- Hold -5.2 ps at SS, -2.5 ps at TT, -5.6 ps at FF in both modes, up to 5
  endpoints, u_issue.pending_pc[17]_reg into sequential_from[17]_reg/D: the
  change stage made pending_pc's clock gate SLVT (launch earlier) and moved
  sequential_from's registers to a leaf buffer of their own (capture
  later), with no hold repair after it. The change stage's input had +9.6
  ps at FF.
- Clock slew 104.8 ps at TT against 60 ps at u_resolve.head[1]_reg/CLK, the
  one register that the clock tree stage left on a branch net
  (clknet_2_2_0_clk_regs, driven from a BUFx12f about 120 um away) instead of
  a leaf; the same register is on that net in the repaired database.
- Levels: open, since the changed bank's own run of record ends OPEN.
- Power 167.2 mW, of which 161.2 mW in the eight banks (8 x 20.15 mW from
  run 82's sign-off), and a static IR drop of 1.31% (9.1 mV) at the top
  against 2%; with the bank's 0.435%, 1.74% in all against 3%. Typical-only
  SRAM view: an estimate.

A hold repair inside the change stage was tried first, on run 81's
repaired database before its re-route: it read +23.1 ps of hold at SS on
sequential_from[17]_reg/D, where the extracted wires after the re-route
gave -5.2 ps, since the new clock nets are timed on placement estimates
until they are routed. Commit 29b7b5e therefore adds a hold stage of its
own (flow/btb_top/hold.tcl) after the change stage, on the extracted
database with the SDC read afresh, and makes the change stage move a
register off a branch clock net to the nearest leaf buffer on that net.
Run 83 takes run 81's repaired database through both; in its change stage
the move took u_resolve.head[1]_reg from clknet_2_2_0_clk_regs to
clknet_leaf_40_clk_regs, and left 8 ring_clk registers on two branch nets
that have no leaf buffer (warning FLW-183).

7 The top with the hold stage (run 83)
======================================

Run 83 continued from run 81's repaired database with the flow of commit
29b7b5e (TOP_BANK=btb_bank_eco, 8 threads, niced beside other runs).

- Change stage, 5,022 s: 4 repeaters on slow data wires, 2 clock leaves
  split, u_resolve.head[1]_reg moved from its branch net to
  clknet_leaf_40_clk_regs, the same two clock gates made SLVT, 14 nets
  changed, no violation. 8 ring_clk registers stay on two branch nets that
  have no leaf buffer (FLW-183); their clock slew is within the limit.
- Hold stage, 5,279 s: -5.0 ps at SS and -5.3 ps at FF on the extracted
  change-stage database (17 endpoints); 22 hold buffers, 22 nets re-routed,
  no routing or antenna violation; after extraction +11.7 ps at SS and +9.3
  ps at FF, setup -19.1 ps at SS (TNS -132 ps).
- Final stage, 359 s: the same figures. GDS written.
- make check-final: every floorplan and scan rule met on the final
  database (6 chains, 2,719 flops, longest 533; 48 bank chains through 8
  banks; 223 west and 93 south pins; wires within M1 to M7).
- make scan-sim-top: the 54 chains shift (1,130 shifts) with run 82's bank
  in place; make scan-sim-bank on run 80: 6 chains, 992 shifts; make
  scan-inputs on run 82's netlist passes.
- make handoff: every view of btb_bank, btb_bank_eco and btb_top written
  and checked, the top's on run 83 with run 82's bank views.

Sign-off (signoff/btb_top_eco.toml, -j 8, --record). Its first run ended
SIGNOFF FAIL with 26 passed, because the pending rows of run 81's hold and
clock slew had nothing left to hold; with them removed, a run of slack and
clocks alone (--only) gave slack open on setup alone and clocks passed, and
the full run again (5,364 s) gave SIGNOFF OPEN with 27 passed, slack and
levels open.

- Setup at SS -23.6 ps, fetch_taken[4] into u_bank3 through the taken-bit
  trunk and the bank's pick (13 endpoints, TNS -191 ps), 4.0 ps worse than
  run 81's sign-off; the change stage's output already read -23.0 ps in the
  flow's report against run 81's -15.6 ps at its final stage, and the cause
  was not traced. Sign-off reads 4.5 ps worse than the final stage's
  report.
- Hold +9.3 ps, worst of every corner and mode. Clock slew at most 45.1 ps,
  port-register skew 50.2 ps against 55.6 ps.
- Power 167.2 mW, of which 161.2 mW in the eight banks (8 x 20.15 mW from
  run 82's sign-off), and a static IR drop of 1.31% (9.14 mV, VSS, at
  u_bank7) at the top against 2%; with the bank's 0.436%, 1.74% in all
  against 3% (make targets). Typical-only SRAM view: an estimate.
- DRC 0 violations (212,078 markers in the rules that stock blocks break
  too, not judged), LVS, equivalence, crossings, the bench (16 items), gate
  simulation (24), mutants (93.3%, control 90%) and coverage pass. Levels
  stay open, since the changed bank's own run of record ends OPEN.

Flat timing (make flat-timing, both netlists with the changed bank of run 82
in all eight copies): setup at SS -109.9 ps inside every copy on the
change's parity path into g_half[0].u_meta.wdata[36]_reg, and -58.8 ps
across a bank pin on fetch_taken[4] into u_bank3 (50 pins of u_bank3 and
u_bank4 miss); 1,325 endpoints, TNS -28,883 ps. Hold is met (+11.7 ps at
SS, +9.3 ps at FF), and FF and shift mode pass. The budgets (make budgets,
doc/bank_budgets.rst) fail: fetch_taken meets its budget by 22.9 ps, but
the lookup ports into u_bank3 and u_bank4 arrive up to 72.9 ps (lkp_wake)
and the update inputs 75.4 ps after their budgets of specification 11.5,
and prd_* misses by 14.8 ps.
