.. ===========================================================================
.. bank_eco.rst : late change as an ECO on the routed bank, runs 71 to 79
.. ===========================================================================

========================================================
Late change as an ECO on the routed bank, runs 71 to 79
========================================================

1 Stage
=======

The late change (spec 12) is a patch, eco/rtl.patch, to the new-word logic
of the update engine. make bank-eco-synth applies it to a copy of rtl/ and
synthesizes that copy with flow/synth.tcl. make bank-eco then runs
flow/btb_bank/eco.tcl on the frozen routed bank.

No tool derives the functional patch, and synthesis kept none of the
engine's net names, so flow/btb_bank/eco_patch.py finds it by simulation.
It simulates the frozen netlist and the patched synthesis side by side on
4,096 random patterns, biased toward requests that hit valid entries with
good parity, and lists the registers whose next state differs: the 143
write-data registers of the target bits and of metadata bits 0, 4, 7 and 8
of each word position. It finds the existing nets for rewrite, hit, the old
type, the old spare bit 0 and the taken bit by their simulated values,
builds the first-miss term from them, moves the 68 select pins of type,
class and target from the taken bit to the new select, and rewires spare
bit 0. The edits are written only if every register then matches the
patched netlist on a second pattern set. That check was seen to fail on an
unpatched netlist and on one with a register altered by hand.

eco.tcl puts each new gate on a spare gate within 25 um where one exists,
else on a new cell beside the logic it joins, removes the cells left dead,
holds every unchanged cell through detailed placement, finds pin access
again, re-routes the changed nets, fills, extracts and reports both
corners. signoff/btb_bank_eco.toml signs the result off with the bank's
locked limits, a [frozen] table that keeps ports, pins and their order, the
outline and the clock tree, and goals on cells moved (634, 2% of the
bank's 31,740 cells without fill), resized (0) and added (20).

2 Run 71
========

Run 71 is the stage on a copy of run 63's routed bank. That bank was built
before the RTL change of review F7, so the patch was applied to the RTL of
its revision (ECO_RTL_REV=bb8d4b2^). The stage took 3,091 s, four fifths of
it in detailed route, and sign-off ran frozen, equiv, drc, lvs, timing and
goals.

========================= ============================================
item                      run 71
========================= ============================================
cells added               10 (2 of them on spare gates)
cells removed             1 (a buffer left without loads)
cells resized, moved      0, 0
nets re-routed by stage   13, with 0 routing and 0 antenna violations
nets_rerouted (sign-off)  9,121, since the router's full passes also
                          changed neighbouring nets
equiv, frozen, DRC, LVS   pass
setup at SS, TT, FF       -601.8 ps, -156.9 ps, +54.6 ps (run 63 before
                          the change: -75.8 ps at SS)
hold                      met at every corner
slew                      359.3 ps against 320 ps on the 41 pins of
                          eco_replace_n (NAND2x2)
========================= ============================================

The change fails setup on the engine's write data. The frozen engine
selects type, class and target with the resolution's taken bit, a register
that settles early. The change selects them with the first-miss term, which
waits for the old entry's type and spare bit behind the SRAM read and the
way mux, about 1,120 ps into the cycle at SS, and then drives 68 pins and
the parity tree from x1 and x2 gates. Only 2 of the 36 spare gates lay
within 25 um of the engine. Review row L8 stays open: the first-miss term
has to be formed for each way ahead of the way mux, in the patch, before the
change can meet the clock. Lock, bench, coverage, mutants, placement, IR and
the remaining checks of the ECO configuration were not run on run 71.

3 Edits after the rework
========================

The patch now selects type, class and field on retain, which leaves out the
entry compare (spec 12.5). eco_patch.py was run alone on run 63's netlist
against the reworked patch, synthesized at ECO_RTL_REV=bb8d4b2^ with the
flow/synth.tcl of that bank, since the later one keeps the lookup stage
apart and its register names no longer match. The stage itself (placement,
routing, extraction, timing) was not run.

The report of the edits reads::

    eco_replace_buf1_net   14 select pins, target bit 16 to metadata bit 8
    68 select pins moved to the new select through 5 buffers
    parity of the new word on _13353_, 2 gates from the registers, 4 loads moved to the XOR
    seed 2: 0 registers differ after the patch

The next table compares the edits with those of run 71.

=========================== ============================ ==============================
item                        run 71                       reworked edits
=========================== ============================ ==============================
gates                       12                           22 (5 BUFx4f, 1 XOR2x2)
pins moved                  74                           76
largest select fan-out      41 pins (NAND2x2)            14 pins (BUFx4f)
spread of a select group    whole engine                 15 to 43 um (half perimeter,
                                                         run 63's placement)
bit 0 into the parity       inside the tree              one XOR2x2 after it
check on two pattern sets   pass                         pass
=========================== ============================ ==============================

The check was seen to fail on an edit whose XOR took first in place of the
change of bit 0: the four parity registers differ and no edits are written.
Setup and slew of the changed bank are not known until the stage runs.

4 Run 75
========

Run 75 is the stage with the reworked patch on run 73's routed bank, the
first bank with the F7 change and the lookup stage kept apart in synthesis
(make bank-eco, no ECO_RTL_REV). Two faults of eco_patch.py showed on that
netlist and were fixed: it holds no rewrite net in either polarity, so the
inverse is now built from the taken bit and the entry compare, and the
lookup stage's l2_base[45:6] was read from bit 0, which left 56 prediction
and touch registers differing. The edits then passed their check (143
registers changed, 0 differing on both pattern sets). The stage took
3,421 s on eight threads.

=========================== ==========================================
item                        run 75
=========================== ==========================================
cells added, removed        18, 1
cells resized, moved        0, 0 (limit 641)
nets changed, re-routed     38, 16
routing, antenna            0, 0 violations after 1 detailed route
setup at SS (flow report)   -443.1 ps, TNS -57.7 ns (run 73 before the
                            change: -122.4 ps)
setup at FF, hold           +25.1 ps; hold +16.7 ps at SS, +7.2 ps at FF
=========================== ==========================================

The worst path runs from the metadata SRAM read through the retain gates
(x1 RVT cells, 52 to 74 ps each with slews up to 127 ps), eco_replace_n
and its BUFx4f, into the class bits of the new word, and then through the
whole frozen parity tree (189 ps) before the new XOR2x2 at the write
register. The select now waits for no compare, but it still feeds the
parity through the class bits. Review row L8 stays open: the parity must
take the select's effect at its last gate (as bit 0 does), and the new
gates want stronger and faster cells than the x1 spares. Sign-off of run 75
(signoff/btb_bank_eco.toml) was not run.

5 Runs 77 and 79
================

Run 77 is the stage on run 73's routed bank with the patch of spec 12.5:
the class cells that the parity tree shares are copied for the data side,
the parity takes the class and bit 0 changes after the tree, and the
selects come one OA21 or OAI21 after the two halves of retain. Every gate
behind the SRAM read is a new SLVT cell; one inverter went on a spare gate
(spare_26). The edits passed their check (143 registers changed, 0
differing on both pattern sets) and the stage took 3,861 s on eight
threads.

Its worst path no longer reaches the parity. It runs from the metadata
SRAM read through the way select to the old mark (1,154 ps), the retain
half and eco_replace_n (69 ps), a BUFx6f (37 ps), and then five frozen RVT
cells of the target select and merge (230 ps) into a target write register.
The baseline took the taken bit, a register, at that select, so those cells
were never on a critical path. Run 79 repeats run 77 with one more step:
timing repair may resize the 503 cells of the edited cones and no other
cell, and adds no buffer. A trial of that step on run 73 at placement
estimates resized 449 of them (452 threshold swaps, 113 upsizes) and left
the frozen taken-bit class as the worst path (-122.3 ps).

=========================== ================================ ================================
item                        run 77                           run 79
=========================== ================================ ================================
cells added, removed        31, 0 (one spare gate used)      31, 0 (one spare gate used)
cells resized, moved        0, 0 (limit 641)                 449, 30 (limit 641)
nets changed, re-routed     56, 24                           267, 235
routing, antenna            0, 0 violations after 1 route    0, 0 violations after 1 route
setup at SS (flow report)   -154.4 ps, TNS -26.2 ns          -125.5 ps, TNS -16.1 ns, on the
                                                             frozen taken-bit class
write data registers at SS  -154.4 ps, target select         -102.7 ps, parity; 150 of 256
                                                             registers below zero, TNS -6.3 ns
setup at FF, hold           +24.7 ps; hold +17.8 ps at SS,   +23.5 ps; hold +19.8 ps at SS,
                            +7.7 ps at FF                    +8.1 ps at FF
stage time, eight threads   3,861 s                          3,555 s
=========================== ================================ ================================

In run 79 the resizing took the target select from -154.4 ps to -72.9
ps, and the parity is the worst write path again (-102.7 ps), now behind
the entry compare: the compare settles at 1,242 ps, and the rewrite term,
first, the mark change, the two XORs and the merge take 183 ps behind it.
On run 73 before the change the same registers had +8.5 ps (parity) and
+20.5 ps (target), so the change has almost no room. The parity change
must enter the tree where the compare already does (the hysteresis bits
depend on it), and the sizing must reach the frozen fan-in of the new
gates, which it does not now.

Sign-off of run 77 (signoff/btb_bank_eco.toml, three jobs) was stopped
after its first items, in favour of run 79: size, structure, placement,
design, crossings, grid, frozen and LVS had passed, and equivalence, timing
and DRC had not run.


Sign-off of run 79 (signoff run signoff/btb_bank_eco.toml -j 3 --record,
5,664 s) ends SIGNOFF OPEN: 26 items pass and slack and electrical are
open. Equivalence of the changed netlist against the patched RTL (scan_en
at 0), the frozen table (ports, pins, pin order, outline, clock tree), LVS,
DRC, the bench and gate simulation, mutants and the goals pass (31 cells
added, 449 resized, 30 moved). The next table gives the open items.

==================== =================================================================
item                 run 79
==================== =================================================================
setup, func, SS      -121.6 ps, fetch_taken[19] into prd_type[0]_reg (the frozen
                     taken-bit class), 250 of 5,523 endpoints, TNS -15.69 ns
setup, func, TT      -15.9 ps, lkp_set0[2] into an SRAM address, 65 endpoints
slew, SS             327 ps at scan_out_buffer_0/A against 320 ps, as in run 73
hold                 +8.1 ps, worst of every corner and mode
==================== =================================================================

The SLVT share of the changed bank is 27.62% of its 28,974 cells (run 73:
26.00%), counted from its netlist as make targets counts it. The limit is
28%, so the next sizing step has about 100 cells of room.

6 Run 82 on bank run 80
=======================

Run 82 is the stage on bank run 80, the bank laid out again on the RTL at
commit 8be58a9. The first attempt stopped in the patch generator:

.. code-block:: text

   eco_patch: no net holds old_type1 or its inverse

Run 80's synthesis forms the old word's type bit 1 and class bit 1 of the hit
way only inside their compares with the request (old_type1 == req_type1,
old_class1 ^ req_class1), never alone. Both terms count only where early
holds, which needs an indirect request. The generator now takes, where the
term itself is missing, a net that equals it wherever the request is
indirect (the type bit), or the compare itself, with the class change
formed as rc0 ^ oc0 ^ (oc1 ^ rc1) (commit c8afaf7). The check after the
patch found no differing register on either seed.

=========================== ================================================
figure                      run 82
=========================== ================================================
gates of the patch          31 (1 on a spare gate, 30 new cells), 75 pins
                            moved, 1 dead cell removed
cells added, resized, moved 30, 336 of the 552 in the edited cones, 23 (limit
                            654)
nets changed, re-routed     165, 134, with 0 routing and 0 antenna
                            violations after one detailed route
stage                       2,458 s on 8 threads
setup at SS (flow report)   -109.9 ps, TNS -11.45 ns (run 80 before the
                            change: -119.4 ps, TNS -8.93 ns)
hold at FF (flow report)    +2.7 ps (run 80: +6.7 ps)
=========================== ================================================

The change's own worst path at SS is the parity into
g_half[0].u_meta.wdata[36]_reg, -109.9 ps: the SRAM read at 576 ps, the
frozen parity tree to 1,346 ps and the patch's XOR after it at 1,391 ps.

Sign-off of run 82 (signoff/btb_bank_eco.toml -j 5 --record) ends SIGNOFF
FAIL with 24 items passed: equivalence against the patched RTL, the frozen
table, LVS, DRC, crossings, the bench, mutants, coverage, IR drop and the
goals (30 cells added, 336 resized, 23 moved). Gate simulation failed on the
RTL assertions that were since taken out, and passes its 24 runs without them
(--only gatesim). The open items are in the next table.

==================== =================================================================
item                 run 82
==================== =================================================================
setup, func, SS      -120.2 ps, fetch_taken[4] into touch_way[0]_reg (the frozen
                     taken-bit class), 246 of 5,533 endpoints, TNS -11.15 ns; the
                     change's parity into wdata[36], -109.9 ps
setup, func, TT      -15.4 ps, lkp_set0[7] into an SRAM address, 21 endpoints
prediction outputs   -43.0 ps at SS, 54 of 79, the frozen bank's late pick clock
port-register skew   61.5 ps against 55.6 ps, 35 of 489 registers, as in run 80
clock slew, TT       60.3 ps against 60 ps at 6 of 2,361 clock pins, a frozen leaf
                     beside re-routed nets (run 80: within the limit)
hold                 +9.0 ps, worst of every corner and mode
==================== =================================================================

A second full sign-off of run 82 with the assertions out and the pending rows
above (-j 6) ends SIGNOFF OPEN with 27 items passed, gate simulation (24 runs)
and mutants among them; slack and clocks stay open on their rows.

