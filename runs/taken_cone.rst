.. ===========================================================================
.. taken_cone.rst : taken-bit cone fenced in the bank, runs 66 to 68
.. ===========================================================================

===================================================
Taken-bit cone fenced in the bank, runs 66 to 68
===================================================

1 Cause
=======

Run 63's worst bank path, fetch_taken[8] into prd_target[20]_reg, ran about
130 um inside the bank. The placement probe on its final database gave each
cell's place.

=================================================== ============ ========== ===============
point                                               place (um)   arrival    cell
=================================================== ============ ========== ===============
fetch_taken[8], input buffer                        (74.8, 10.5) 1,051.8    BUFx12f
win terms of g_pick[1], seven gates                 (75, 14) to  1,110.6    NAND2, NOR2
                                                    (93, 28)
buffer of the win term                              (112.5, 44)  1,280.0    BUFx12f
way select, three gates                             (116, 48)    1,321.3    NOR3, NAND2
prd_target[20]_reg/D                                (115.7, 3.0) 1,398.4    SDFHx1
=================================================== ============ ========== ===============

The win terms were placed near the pins, the way select next to the way
data near the read registers 45 um up, and the prediction register back at
the pin edge, so the path went up the logic band and down again. The pick
is the fan-out of fetch_taken: 2,777 cells and 65 registers (the prediction
and touch_way registers), 334 um2 at placement.

2 Fix
=====

flow/btb_bank/place.tcl now finds that cone with get_fanout from the
fetch_taken ports, after the port buffers are in, and places it in an
exclusive region just inside the fetch_taken pins for global placement. The
region is as wide as the cone needs at 60% density over 48 rows (13 um) and
is centred on the pins. It is removed after global placement, so that
repair and legalisation put their buffers beside the cells they serve.
Trial 66b also set the fetch_taken pins at the west end of the edge
(bottom:12-42), past the scan pins, which shortens the trunk to every bank
by the distance they move.

3 Trials to global route
========================

Trials 66a to 66c took run 63's power grid (the frozen RTL) through
placement, the clock tree and global route with the flow of commit c4f313d
and the lines below. The figures come from one session on each 5_2_grt.odb
with global-route parasitics, the SDC read after them, at SS.

===== ============ ============= =========== ========== =========== ============
run   fence (um)   taken pins    fetch_taken lkp_sel    lkp_pc,     worst
                   (x, um)       (ps)        (ps)       tags (ps)   (ps)
===== ============ ============= =========== ========== =========== ============
63    none         60.2 to 94.0  -59.8       -62.5      -36.3       -62.5
66a   43.0 x 13.0  placer        -24.1       -33.9      -26.1       -35.5
66b   43.0 x 13.0  13 to 42      -34.9       -53.2      -45.0       -58.8
66c   25.8 x 21.6  placer        -35.7       -55.9      -23.3       -72.9
===== ============ ============= =========== ========== =========== ============

The fence took the pick path 36 ps closer in 66a. A taller fence (66c) did
worse than a flat one, since the win terms then fan out over more height
before the way select. With the pins at the west end (66b) the bank lost
10.8 ps on the same path, for 37 um less trunk to the far banks. The
placer packed all 32 pins at the east end of the range allowed, 38.9 to
41.9 um. The worst paths of 66b and 66c moved to the SRAM read into the
update engine and to lkp_sel into the SRAM address, both repaired after
routing in earlier runs. The spread between trials that differ in one
setting (about 10 ps on paths they do not touch) is the noise of these
figures.

4 Run 67
========

Run 67 takes the 66b lines with the RTL change of review F7, from
synthesis (commit abf93fb). Its first placement was stopped: the new path
from ring_rst into the clk synchronizer read -1,046 ps, because the bank
SDC counted the port's ring-side input delay of 2 ns against the 1 ns
crossing bound. Commit 08a5d6d bounds that path with the input delay added
(2,974 ps required, 2,019 ps arrival), and the run started again.

===== ============ ============= =========== ========== =========== ============
run   fence (um)   taken pins    fetch_taken lkp_sel    lkp_pc,     worst
                   (x, um)       (ps)        (ps)       tags (ps)   (ps)
===== ============ ============= =========== ========== =========== ============
67    43.0 x 13.0  38.9 to 41.9  -15.2       -36.7      -92.9       -92.9
===== ============ ============= =========== ========== =========== ============

The taken-bit path is 44.6 ps closer than run 63's at global route with
the pins at the west end. A new worst path appeared, lkp_pc[7] into
l2_base[42]_reg, the 40-bit increment of the lookup base.

::

  lkp_pc[7]               896.2   input delay 0.55 T
  input2465/Y             915.1   BUFx6f
  _21871_ ... _21909_             19 AND2 to AND4 gates in a chain
  _21911_/Y              1365.3   XOR2x2
  l2_base[42]_reg/D      1365.4   slack -72.1 ps at the clock tree

Run 63's netlist had the same chain in 14 wider gates (-26.1 ps at the
clock tree). The RTL change elsewhere in the bank gave ABC another netlist,
and ABC maps every cone against the whole period from an arrival of zero,
so a chain that meets 1,111 ps is good enough for it. flow/synth.tcl now
keeps the lookup stage apart and maps it first against 0.40 T, since
lkp_pc enters it at 0.55 T. Run 69 is run 67 with that change, from
synthesis.

5 Run 69
========

Run 69 is run 67 with the lookup stage mapped apart (commit 571bf60), from
synthesis. At placement lkp_pc into l2_base had +108.7 ps, against -37.5 ps
in run 67. The next table gives the groups of run 69 and run 63 after
detailed route, from one session on each 5_3_route database with its
extracted SPEF read before the SDC, on the budgets of spec 11.5 (so both
read worse than their flow reports, which used the first budgets).

=================== ============= =============
group               run 63 (ps)   run 69 (ps)
=================== ============= =============
fetch_taken         -161.1        -117.1
lkp_sel, lkp_set*   -99.8         -113.7
lkp_pc, lkp_tag*    -82.6         -31.1
prd_* out           +3.3          -16.6
upd_* in            +54.7         -14.8
upd_ready out       +36.0         +76.0
lkp_wake            +86.9         +6.9
=================== ============= =============

The fence and the lookup stage's mapping took 44 ps off the taken-bit path
and 51 ps off lkp_pc inside the bank. lkp_sel into the SRAM address lost 14
ps and is now level with the taken bits.

The repair stage's first round added 302 cells, resized 235, moved 2 and
re-routed 554 nets with 0 routing and 0 antenna violations. Its report, on
the first budgets with the SPEF read first, gives -66.4 ps at SS (TNS
-2,860 ps), hold +21.0 ps at SS and +8.3 ps at FF, and its worst path is
lkp_sel[1] into the SRAM address. Read on the budgets of spec 11.5 the
same database gives -120.4 ps on the taken bits (run 63's repaired bank:
-164.6 ps) and -113.4 ps on lkp_sel. On the first budgets the taken bits
stand at about -31.5 ps, against run 63's -75.8 ps at sign-off. A second
round was running when this record was written, and run 69 has not been
signed off.

6 Trunk stages, runs 68 and 70
==============================

Run 68 took the top from synthesis to global route on run 67's placed
bank, with the bank's early view (written at placement, no clock tree
inside) and run 63's mean register latency in place of the routed bank's
report. Its slack across the bank pins means nothing, since the view has no
internal latency, but its trunk can be set against run 64's. A session on
each clock-tree database ran the stage's global route again (same layer
adjustments, same ranking of the trunks, every trunk net on M6) and read
the trunk from the port to the far bank pin at SS.

===== ============================== ================= =================
run   trunk                          to u_bank4 (ps)   to u_bank0 (ps)
===== ============================== ================= =================
64    BUFx12f, pins at 60 to 94 um   284.0 (stage)     --
68    BUFx12f, pins at 39 to 42 um   264.0             59.2
70    INVx13, pins at 39 to 42 um    235.9             57.1
===== ============================== ================= =================

The bank pins 37 um further west took only 1.3 ps off the trunk at the
stage's own global route (282.7 ps in run 68 against 284.0 ps in run 64),
because the trunk is eight repeaters 74 um apart, and its delay is mostly
theirs. Run 70 makes every stage an inverter, one stage a repeater instead
of the buffer's two, and keeps the polarity because every bank column sits
behind an even number of them. That took 28.1 ps off the trunk to the far
banks. flow/btb_top/place.tcl now builds the trunks so. Neither run was
taken further: their global-route repair worked on the meaningless slack
of the early view and was stopped.
