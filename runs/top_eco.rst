.. ===========================================================================
.. top_eco.rst : engineering change on the routed top, runs 56 to 61
.. ===========================================================================

===================================================
Engineering change on the routed top, runs 56 to 61
===================================================

1 Taken-bit trunks re-wired on the routed top (run 56, trial)
=============================================================

Run 54's trunks have a repeater every 74 um: one under each bank column,
driving that column's two bank pins and the next repeater, and one halfway
between columns. Routed, fetch_taken[26] took 346.5 ps from port to the far
bank pin, in eight stages of about 28 ps of buffer and 15 ps of wire.

Run 56 tried the first version of the engineering-change stage
(flow/btb_top/eco.tcl) on run 54's repaired, routed database. It moved each
halfway repeater beside the column repeater before it, as a branch buffer
for that column's two bank pins, so that each column repeater drove only the
next 148 um of trunk, sized the column repeaters and port buffers to
BUFx16f, and re-routed the 260 changed nets (123 cells moved, 0 routing and
antenna violations, 41 minutes at 8 threads). The same stage sized up one
slew driver and split one clock leaf (section 3).

===================== ================= ============== ============
stage                 setup at SS       hold at FF     hold at SS
===================== ================= ============== ============
run 54, repair        -66.8 / -3,024    +8.7           +17.8
run 56, change        -93.9 / -3,055    +6.3           +17.6
===================== ================= ============== ============

The re-routed trunk nets came out on M3 to M6 around the tracks that the
rest of the spine already held. Each 148 um stage took 51 to 68 ps of wire,
at 154 to 207 ps of slew at the next repeater, and fetch_taken[15] took
387.6 ps from port to pin. The trunk part of the stage was taken out.

A second variant put the trunk nets on M6 at 160 nm, the next width of
M6's width table, under a non-default rule. It was stopped in detailed
route once the extraction test of section 2 had been run.

2 Wide wires and extraction
===========================

A wider wire has less resistance, but only if extraction sees the width.
Two 100 um M6 wires, one at 128 nm and one at 640 nm, were drawn in an
empty block with non-default rules and extracted with the kit's
rcx_patterns.rules, as sign-off does:

============ ============= ===========
width        resistance    capacitance
============ ============= ===========
128 nm       1,189.5 ohm   9.52 fF
640 nm       1,195.6 ohm   9.57 fF
============ ============= ===========

The rules hold one width a layer (32 nm on M6), and the extraction gives
the same resistance and capacitance at five times the width. No figure of
the flow or of sign-off can credit a wide trunk, so run 57, which built the
trunks at placement with one repeater per column and the 160 nm rule, was
stopped during placement, and the placement stage keeps run 54's trunks.

With wires as extracted, the 74 um stage of run 54 is close to the best
that the default width gives: about 43 ps a stage, or 64 ps for each 100
um, against the plan's 50 ps for each 100 um on M6. The plan's 280 ps for
560 um of spine is not reached; run 54 takes 346.5 ps.

3 Engineering-change stage (run 58)
===================================

The committed stage (flow/btb_top/eco.tcl, make top-eco, between the repair
stage and the finish) makes two changes on the repaired, routed top:

- Data slew: each driver of a pin over the flow's slew limit at SS on
  extracted wires is sized up to BUFx6f, if it is a buffer below that size.
  The pins come from the checker's own report, whose count must match.
- Clock leaves: registers more than 80 um from their leaf buffer move to a
  BUFx4 of their own at their centre.

Then the new and resized cells are legalized with every other cell locked,
the changed nets re-routed, and the database extracted and timed at both
corners. The detailed route now retries after router error DRT-1231 with
the wires of the named cell's nets removed, at most three routes in all;
the repair stage uses the same procedure. No flow run since run 53 has
stopped on that error, so the retry was tried with a stand-in for the
router on run 58's database: stopping once with DRT-1231 at run 53's pin,
it found the cell, removed the wires of its five nets and routed again;
stopping every time, it gave up after three routes; another error passed
straight through. The first version looked the cell up by its name with
the escapes of the brackets taken out, found no cell and would have
stopped the stage; that was found by this test and fixed.

Run 58 is run 54 with this stage. It sized up wire17519 (BUFx2 to BUFx6f,
which drove 166 um and a bank pin at 357.8 ps of slew) and moved four ring
clock registers (ctrl_data[2], ctrl_req, u_ring_node.ctrl_ack_sync and
u_ring_node.u_ctrl_ack_sync.meta, 96 to 98 um from their leaf buffer) to
eco_leaf_17695. Two pins stay over the flow's limit of 300 ps and under
sign-off's 320 ps: wire13171/A, driven by a BUFx16f, and
u_bank5/ring_in_frame, driven by u_bank4.

========================= ================= ============== ============
stage                     setup at SS       hold at FF     hold at SS
========================= ================= ============== ============
run 54, repair            -66.8 / -3,024    +8.7           +17.8
run 58, change            -66.4 / -3,027    +5.9           +17.8
========================= ================= ============== ============

The stage took 37 minutes at 8 threads, almost all of it in the detailed
route's passes over the whole top. Hold at FF fell by 2.8 ps; the cell
area rose by 1 um2 to 137,705 um2.

4 Sign-off of run 58
====================

The top's full sign-off of run 58 (signoff run signoff/btb_top.toml -j 12
--record, bank run 27) fails on clocks and electrical only because two
pending rows no longer have a miss under them (data slew at SS and clock
slew at TT); the rows were removed, and a second run of slack, clocks,
electrical and levels (--only, its own folder) gave electrical PASS and
slack, clocks and levels OPEN, each on its listed row.

========================================== ==========================================================
item                                       run 58
========================================== ==========================================================
setup func SS                              -66.5 ps, fetch_taken[26] into u_bank3; 104 of 7,180
                                           endpoints, -3.027 ns in all (run 54: -66.6 ps, 102)
setup func TT, FF; shift                   +98.0 ps at TT, +187.4 ps at FF; shift +4,371.3 ps at SS
hold, every corner and mode                +5.9 ps at FF and +13.9 ps at TT, both on the scan path
                                           from ctrl_data[2]_reg into the ring acknowledge
                                           synchronizer, two of the four registers that the stage
                                           moved to a leaf of their own; +17.8 ps at SS
data slew SS                               passes (run 54: 357.8 ps against 320 ps at place11736/A)
clock slew TT                              passes (run 54: 68.8 ps against 60 ps at 4 pins)
port skew func SS                          65.4 ps against 55.6 ps, 45 of 1,067 port registers
                                           (u_region_table.region[49][13]_reg at 532.0 ps against a
                                           mean of 466.5 ps, behind three delay buffers of the tree)
DRC                                        passes (354 of 1,770 windows; 207,509 markers in the 15
                                           rules that stock blocks break too)
LVS, routing, IR, power, mutants           pass: IR 1.247% VDD and 1.250% VSS, mutants 93.3% and
                                           90%, 160.3 mW at TT on the workload (SRAM model typical
                                           only, an estimate)
levels                                     open: the bank's own run is open on its setup
========================================== ==========================================================

Flat timing of run 58 with bank run 27 (make flat-timing) fails on setup
at SS alone: -105.6 ps, 394 endpoints, -14,563 ps in all, the worst paths
from fetch_taken[26] into u_bank3 and u_bank4. Hold passes at every corner
and mode (+5.9 ps at FF, +16.5 ps across bank pins). The bank budgets
(make budgets) fail in every group, within 2.5 ps of run 54's figures
(doc/bank_budgets.rst). Scan shift simulation of the top (make scan-sim
LEVEL=btb_top) passes: 54 ports, 1,128 shifts. Targets (make targets):
SLVT 26.00% in the bank and 19.61% at the top, idle over full-load
standard-cell power 12.87% (4.64 mW over 36.1 mW, typical corner, an
estimate), summed IR drop 1.695%, aspect 2.000 and channels 11.664 um;
all pass.

5 The taken bits against the plan
=================================

The plan's budget for the taken bits (architecture, section 9) is 390 ps
of input delay, 280 ps for 560 um of spine on M6, 30 ps inside the bank,
130 ps of select and 25 ps of setup. The worst path of run 58 at SS,
fetch_taken[26] into u_bank3's prediction registers, takes these figures
(top sign-off with the bank's view; bank sign-off of run 27 for the inside):

=========================================== =========== ===========
term                                        plan        routed
=========================================== =========== ===========
input delay                                 390 ps      390 ps
port to the far bank pin                    280 ps      346.5 ps
bank pin to the prediction register         160 ps      325 ps
setup                                       25 ps       34 ps
=========================================== =========== ===========

The prediction registers of u_bank3 also take their clock about 72 ps before
the top register that the input delay refers to: 178.5 ps of the top's
tree to the bank's clock pin and 248 ps inside the bank, against 499.0 ps.
Inside the bank they sit 62 ps ahead of the register nearest the mean,
since the other registers have a clock gate on their path and these do
not. Flat timing reads the path at -105.6 ps; the top with the bank's
view at -66.5 ps.

The trunk is near the best that the default M6 width gives as extracted
(section 2), and the bank's select already meets the late bits with only
an AND-OR of 32 terms for each way and an eight-way one-hot select, about
13 cell stages; no faster form of it was found by reasoning, and none was
synthesised. What is left is the clock of the prediction registers and the
paths that leave them. At the top, the paths from the banks' prediction
outputs have little slack to give (run 54, timed at SS with the bank's
view: -34.5 ps from u_bank7/prd_taken into the record queue, -17.7 ps
into u_bank3's lkp_set0, +0.3 ps at worst through prd_target), but they
run through weak cells: the path from u_bank3/prd_target[28] (+4.2 ps)
crosses two BUFx3 of 60 and 87 ps and an AO22x1 of 103 ps. The bank drives its prediction outputs into the 4 fF
that its SDC assumes, where run 53 measured 26.7 fF on prd_block. The
next runs are therefore:

- the bank: the prediction registers clocked later, about 60 ps, and its
  SDC's load on prd_* raised to what the top measures, so that the bank's
  repair sizes their drivers;
- the top: repair of the prediction paths against the later clock.

Both levels have to be run again for that, about 3 hours for the bank and
3 hours for the top at this machine's load.

6 Prediction registers later in the bank (run 59, trial)
=========================================================

Run 59 took the bank from run 27's power grid to global route with two
changes that are not committed: the prediction registers get three delay
buffers on their clock instead of one (delay_registers called three
times in flow/btb_bank/cts.tcl), and the bank's SDC puts 25 fF on prd_*
instead of 4 fF. The flow's reports at SS and FF with global-route
parasitics:

=========================== ================= ============== ==========
stage                       setup at SS       hold at FF     area
=========================== ================= ============== ==========
run 26 (run 27's groute)    -79.3 / -7,064    +5.0           9,092 um2
run 59, global route        -42.6 / -2,864    +5.0           9,125 um2
=========================== ================= ============== ==========

The prediction registers' clock moved 34 ps later (342.0 ps against
308.5 ps at prd_target[17]_reg). A separate sta session on both global
route databases, with placement estimates, read these worst slacks by
port group:

=========================== ============ ============
group                       run 26       run 59
=========================== ============ ============
from fetch_taken            -63.6 ps     -34.0 ps
to prd_*                    +17.4 ps     +20.6 ps (at 25 fF)
from lkp_sel, lkp_set*      -80.3 ps     -64.1 ps
from lkp_pc, lkp_tag*       -33.4 ps     -9.6 ps
=========================== ============ ============

The worst path of run 59 is now lkp_sel[1] into the target SRAM's
address. The bank's outputs hold their budget at the higher load with the
later clock. What the later clock costs at the top, on the prediction
paths into the record queue and the banks' lookup inputs, is not known
until the top is run again on run 59's views.

Run 59 was taken on through detailed route (42 minutes at 4 threads):
extracted, before repair, it reads -50.1 ps at SS (fetch_taken[8] into the
prediction registers, TNS -2,338 ps) against run 27's -86.6 ps, and -3.0 ps
of hold at FF against -1.5 ps. Its repair stage then stopped in the second
pass of its detailed route on router error DRT-1231, at
u_plru.g_node[5].g_used.bits[179]_reg/D, as run 53's top repair stage had.
The bank's repair stage now routes with the same retry as the top's
(flow/btb_bank/repair.tcl). Run 59's repair stage, started again with it,
went past the router error (two routes), but its detailed route then kept
57 violations through its last iterations and the stage stopped on them
(FLW-0073). Section 8 follows that up as run 61.


7 Clock gates of the late port registers (run 60)
=================================================

Run 58's sign-off put 45 of the top's 1,067 port registers more than 5% of
the period (55.6 ps) from their mean clock arrival at SS: the 44 bits of
u_issue.pending_pc at 524 to 530 ps, which take redirect_pc and sit behind
one clock gate, and u_region_table.region[49][13]_reg at 532.0 ps, the last
register of scan chain 4, which drives scan_out[4]. Both groups lie under
the tree's delay buffers delaybuf_8_clk and delaybuf_7_clk, and the
region register under delaybuf_6_clk as well.

Skipping a delay buffer would move a group by 30 to 40 ps, but the setup
slack of u_bank7/prd_taken into pending_pc was +21.1 ps at SS, so the
change has to be smaller. A separate session on run 58's final database
with its extracted wires tried threshold swaps, which keep every shape and
wire:

=========================================== =============== ===============
swap                                        pending_pc      prd_taken into
                                            clock at SS     pending_pc, SS
=========================================== =============== ===============
none (run 58)                               --              +21.1 ps
clock gate _22831_ RVT to SLVT              18.3 ps earlier +2.8 ps
and the buffer after it, LVT to SLVT        22.1 ps earlier -1.0 ps
=========================================== =============== ===============

The region register's gate _22771_, RVT to SLVT, moved it 17.7 ps earlier.
The worst hold slack stayed at +5.9 ps at FF.

The change stage now makes the clock gate in front of each named group
SLVT (step 3 of flow/btb_top/eco.tcl). It finds the gate by walking from
each register's clock pin through buffers, stops if it meets anything
else, and checks that the SLVT cell has the same shapes, so that no wire
changes. Run 60 is run 58's repaired database through the stage with this
step (5003efb): the same slew driver and clock leaf as run 58, both gates
swapped, 4 nets changed, 0 routing and antenna violations, 44 minutes at 8
threads.

Full sign-off of run 60 (signoff run signoff/btb_top.toml -j 7 --record,
bank run 27): OPEN on slack and levels only, 27 checks pass.

========================================== ==========================================================
item                                       run 60
========================================== ==========================================================
port skew func SS                          50.0 ps against 55.6 ps, 0 of 1,067 port registers over
                                           (u_region_table.region[49][13]_reg at 516.1 ps, mean
                                           466.1 ps); clocks passes
setup func SS                              -65.9 ps, fetch_taken[26] into u_bank3; 104 of 7,180
                                           endpoints, -2.991 ns in all
prd_taken into pending_pc, SS              +2.6 ps (run 58: +21.1 ps)
setup func TT, FF; shift                   +98.2 ps at TT, +187.7 ps at FF; shift +4,371.8 ps at SS
hold, every corner and mode                +5.9 ps at FF, +13.9 ps at TT, +17.8 ps at SS (as run 58)
DRC, LVS, electrical, IR, power, mutants   pass, with run 58's figures: DRC on 354 of 1,770 windows
                                           (207,503 markers in the 15 rules that stock blocks break
                                           too), IR 1.247% VDD and 1.250% VSS, 160.3 mW at TT (an
                                           estimate), mutants 93.3% and 90%
levels                                     open: the bank's own run is open on its setup
========================================== ==========================================================

The sign-off's DRC took 72 minutes at 7 cores.

8 The bank trial's repair stage and the router (run 61)
=======================================================

Run 61 is run 59's routed bank (prediction registers three delay buffers
later, 25 fF on prd_*; not committed) through the repair stage again. Its
setup repair took the flow's figure from -50.1 ps to -60.3 ps at SS (the
repair times the nets that it changes on placement estimates) and its
hold repair added 329 buffers. The detailed route of the changed nets
then went as follows, the same in every try:

- Route 1 stops on router error DRT-1231 at
  u_plru.g_node[5].g_used.bits[179]_reg/D; the retry removes the wires of
  that cell's five nets.
- Route 2 ends on 57 violations that its last iterations do not reduce:
  30 of metal spacing and 12 end-of-line keep-outs on M2, 13 shorts, two of
  cut or end-of-line spacing. 22 of them lie between clock nets of the
  tree (the delay chain that CTS built at the bank's clock pin, the
  register tree's root, gated roots) and the supply rails, the rest at
  pins of cells that the repair added or moved.
- A third route, tried with the wires of all 57 named nets removed, and
  in a second try also with their wide-spacing rule taken off, ended on
  the same 57.

A separate session on run 59's routed database, stopped before the route,
found no clock net among the nets that the repair changes, so the stage
does not remove their wires. The router re-routed them all the same: in
the failing database that the stage now writes (5_4_repair_failed.odb,
from a third run of run 61's repair stage), ``delaynet_3_`` has 17 wire
entries against 18 after the route stage, ``delaynet_6_`` 21 against 20 and
clknet_0_clk_regs 47 against 42, and no cell that the repair added, moved
or resized lies within 0.6 um of the first five violations. The router
stops at the same time on a pin of an unchanged register (DRT-1231).
Both point at the pin access points that the global route stage stores
(pin_access in flow/btb_bank/grt.tcl) and that the repair stage does not
compute again after its cells move. Run 27's configuration routes clean
through the same stage (its repair stage again in the clean-clone run of
runs/release.rst). The retry after violations was taken out again
(4bd0a95), since it did not change the outcome.

Run 62 is run 61 with one more line in the repair stage, not committed:
pin_access after the legalization, before the changed nets are re-routed.
Its detailed route started from more violations (5,612 after the first
pass against 1,065) and ended on 0 in one route, with no DRT-1231; the
re-route broke no endpoint, so one round was enough (56 minutes at 4
threads). The flow's report of the repaired bank:

=========================== ================= ============== ============
stage                       setup at SS       hold at FF     hold at SS
=========================== ================= ============== ============
run 27, repair              -85.4 / -6,681    +9.9           +22.2
run 62, route (run 59)      -50.1 / -2,338    -3.0           +9.5
run 62, repair              -52.7 / -2,564    +8.4           +20.9
=========================== ================= ============== ============

The line is not committed, because the bank of record (run 27) was built
without it and the committed flow has to rebuild that bank; with the
prediction registers' later clock, which is not committed either, it goes
into the next bank and top runs together. Run 62 was not taken on to its
views or sign-off.

What the later clock costs at the top was read in a separate sta session
on run 60's final database with its extracted wires: the worst path
through any output of u_bank3 has -2.5 ps (its prediction into its own
lkp_set0, round the loop) and through any output of u_bank4 +0.7 ps (into
the record queue); u_bank7's prd_taken misses by 34.2 ps into the record
queue. A later clock for the far banks at the top (u_bank3 and u_bank4
share bank_clock_column_3) would therefore take from their outputs what it
gives the taken bits. So the taken bits cannot be closed
by the clock of the prediction registers alone, at either level: the
trunk (346.5 ps against 280 ps planned) and the bank's select (325 ps from
pin to register against 160 ps planned) are over the plan by about 230 ps
together, and the clock can move at most a few tens of ps before the
prediction outputs fail.
