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

The next table gives the runs on the RTL at 8be58a9 (runs.rst rows 80 to 82).

============================ ============================== ===================================
run                          stage reached                  figures
============================ ============================== ===================================
80, bank from synthesis      final, views, GDS              sign-off OPEN, 26 passed: setup
                                                            -119.0 ps at SS, -12.8 ps at TT,
                                                            outputs -44.0 ps, port skew 61.7 ps
82, late change on run 80    final, views, GDS              second sign-off OPEN, 27 passed:
                                                            setup -120.2 ps, parity -109.9 ps,
                                                            clock slew 60.3 ps at TT, port skew
                                                            61.5 ps
81, top on run 80 and 82     detailed route, 0 violations   -37.0 ps at SS (TNS -445 ps), hold
                                                            +9.3 ps SS, 0.0 ps FF, before repair
============================ ============================== ===================================

Run 80's routed abstract equals run 82's, so the top floorplanned with the
first carries the second. Flat timing, the budgets and the top's sign-off
wait for run 81's final database.

