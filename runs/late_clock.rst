.. ===========================================================================
.. late_clock.rst : pick registers clocked from flat slack, run 78
.. ===========================================================================

==============================================
Pick registers clocked from flat slack, run 78
==============================================

1 Cause
=======

The taken bits end at the pick's 65 registers: the 62 prediction registers
(prd_*) and the three touch_way registers. Until run 73 every prediction
register took three delay buffers on its clock (about 47 ps at SS) and the
touch_way registers none. The slack on both sides of each register was read
in two places, at SS in func mode:

- in the bank alone (run 73's final database with its own SPEF and the SDC
  of spec 11.5), on the D pin and on the Q or QN pin;
- in flat timing of run 74 after detailed route with bank run 73, on the
  same pins in each of the eight copies.

The next table sums the two sides, which no clock shift changes.

============================ ================== ======================
registers                    bank alone (ps)    flat, worst copy (ps)
============================ ================== ======================
prd_*, setup in              -63.9 to -120.0    -23.4 to -55.7
prd_*, setup out             +3.4 to +19.6      -12.7 to +430
prd_*, in plus out           -50.1 to -113.9    -25.0 and up
touch_way, in plus out       +309 to +432       +372 and up
============================ ================== ======================

In the bank alone every prediction register is short by 50 to 114 ps in
sum. The bank's budgets leave 0.44 T between the taken bits' 0.73 T and the
prediction outputs' 0.83 T, and the pick, setup, twice the uncertainty and
the 137 ps from clock to port take more. Both budgets are set by the worst
bit of any copy, and the bank alone carries about 35 ps of derate on the
reference register's clock that flat timing does not, so no clock in the
bank closes it there.

Flat timing is looser. For each register the clock may move later by at
least the worst input miss of the eight copies and by at most the smallest
output slack. 62 of the 65 registers have room for that at SS; the three
without it are prd_target[29] (short by 30.8 ps, its output slack in u_bank3
is 16.9 ps), prd_target[8] (5.9 ps) and prd_target[15] (1.5 ps). The
output slacks differ by register because only some of the prediction bits
feed the top's select into the next lookup address. The three touch_way
registers have more than 400 ps behind them, yet they held the worst
endpoint of both the bank and flat timing.

The fast corner bounds the shift too. A later capture clock takes hold
slack from the paths into the register, and at FF in flat timing those are
the taken bits through the pick from a minimum input delay of zero, with
18.5 to 45.8 ps of hold slack. Hold repair on them would delay the same
cells as the setup path.

2 Change
========

Flat timing now writes both sides of every pick register in every copy
(late_registers.tsv of each session). scripts/late_clock.py (make
late-clock) takes the func sessions at SS and FF and sets each register's
shift inside these bounds, all over the eight copies:

- at least the worst input miss plus 10 ps;
- at most the smallest output slack less 10 ps;
- at most the smallest hold slack at SS and FF less 10 ps;
- where the bounds meet, the middle, but no more than 30 ps past the
  lower bound.

The shift becomes a depth of BUFx12f delay buffers (15.7 ps each at SS),
counted from the three buffers of run 73 for the prediction registers and
from none for touch_way. flow/btb_bank/late_clock.tcl holds the depths and
is committed with its generator. CTS builds one chain for each clock net
and depth. From run 74's flat timing the hold bound limits 49 of the 65
shifts, to between 8.5 ps (prd_type[1]) and 54.7 ps (touch_way[2]), 15
registers are short of their setup bounds, and one lies inside every bound.
Depths are 2 to 5 buffers.

Run 78 is the bank from run 73's placement with this clock tree and a slew
margin of 5% in repair_design at global route and in the repair stage (run
73 left 325.3 ps against 320 ps at the scan-out port buffer, 95 um from the
last flop of its chain).

3 Results
=========

The next table gives the bank's own reports at SS, on the budgets of spec
11.5, for run 73 and run 78 at each stage.

================================== ============= =============
stage                              run 73 (ps)   run 78 (ps)
================================== ============= =============
clock tree, setup WNS              -113.2        -93.5
global route, setup WNS            -130.9        -87.3
detailed route, setup WNS          -121.5        -111.7
repair, setup WNS                  -122.4        -99.7
final, setup WNS                   -122.3        -100.5
final, failing endpoints           99            158
final, hold WNS (FF)               +7.3          +9.4
================================== ============= =============

The worst endpoint stays a prediction register fed by the taken bits
(prd_target[41] after repair). More endpoints fail because the prediction
outputs, now clocked later, meet their 0.83 T budget with less slack. The
repair stage ran two rounds (405 cells added, 372 resized, 28 moved, 0
routing violations).

Flat timing of run 76's final top with run 78 (runs/top_run76.rst, section
3) reads -44.6 ps at SS against -57.5 ps with run 73, and TNS -3.67 ns
against -5.86 ns. The touch_way registers no longer fail. The four
registers that late_clock.py found short of room on the output side now
fail there (prd_taken, prd_target[8], prd_set1[5] and prd_target[29], to
-22.1 ps), with the lookup pins that the top's select drives from them.
Hold at FF is as with run 73.

Sign-off of run 78 (signoff run signoff/btb_bank.toml -j 4, 3,063 s, at
commit e6a2c6f) ends SIGNOFF FAIL with 24 items passed. The next table
compares it with run 73's.

=========================== ===================== =====================
item                        run 73                run 78
=========================== ===================== =====================
setup at SS                 -122.9 ps, 99 ends    -100.3 ps, 105 ends
setup at TT                 -17.3 ps, 64 ends     -15.0 ps, 18 ends
prediction outputs at SS    met                   -35.4 ps, 53 of 79
port-register skew at SS    met                   55.9 ps against 55.6
data slew                   325.3 ps at the       met
                            scan-out buffer
hold                        +7.3 ps               +9.4 ps
=========================== ===================== =====================

The slew margin closed the scan-out slew. The output side now fails, as
section 1 predicts for the bank alone. The clock of prd_target[10] and one
other prediction register arrives 55.9 ps after the mean of the port
registers (293.5 ps), over the limit of 5% of the period. That limit bounds
the late clock of every port register, so late_clock.py must also keep
each register's arrival within 55.6 ps of the mean, which it does not
read now. The record item fails only because run 78's setup figure is not
the one recorded for the bank of record (run 73).

4 Not done
==========

The depths come from flat timing of run 74 after detailed route, not from
run 76's final top, and were not derived again from run 78. No top was
built on run 78's views.
