.. ===========================================================================
.. verification.rst : testbench, reference model and test plan
.. ===========================================================================

==============================
Idabel-BTB verification
==============================

1 Testbench
===========

The testbench btb_tb instantiates btb_top as dut and checks it against a
cycle-level reference model. Both are written from the specification and the
interface document alone. The bench drives every input from its own registers,
holds test_mode, scan_en and scan_in at zero, and never reaches inside the
design.

The next table lists the files.

====================== ==========================================================
file                   contents
====================== ==========================================================
tb/btb_tb.sv           clocks, stimulus, port sampling, runs, port assertions
tb/btb_model.sv        package btb_model_pkg: contents model, lookup and record
                       scoreboard, ring model
====================== ==========================================================

clk runs at the period given by +period_ns (1.111 ns). ring_clk runs at 5 ns
with its first edge at 0.37 ns, so its edges never meet those of clk. The bench
samples every output 0.1 ns before a rising edge and changes its inputs 0.1 ns
after it, in both domains. The scoreboard is idle until the first core reset
has acted, and the ring checks until the first ring reset has ended, so the
bench makes no judgement of a design state that a reset has not yet set.

The taken bits for a lookup are driven in the cycle after its fetch_valid, from
a direction predictor chosen per run or per phase: all zero, all one, random,
or a table that gives the bits of each block or of one lookup PC. In cycles
without a lookup the bits are random.

An output field is judged only in a cycle in which its valid is high
(specification Section 7.1). fetch_pc is read only with fetch_valid, and the
pred fields only with pred_valid.

A run is selected by +test=NAME. The optional +seed=N (1 by default) seeds
every random choice of the run, so any run can be repeated with other traffic.
A run ends
with BENCH PASS, or with one BENCH FAIL line per failed check (at most 25)
and a closing BENCH FAIL line. Every run has a cycle watchdog. Every run prints
FIGURE cycles, and the workload run also prints FIGURE blocks_per_cycle.

2 Reference model
=================

2.1 Contents
------------

The model keeps, for each bank and set, the branches it must hold and the
resolutions whose update may not have been written yet. It applies the update
rules of the specification (Section 5.2) in resolution order, and computes for
each lookup the bank prediction of each block (first taken slot at or above the
fetch offset, near and mid targets from the block base, far targets from the
region table), the cross-block choice and the CTRL enables.

Where the specification leaves the result open, the model keeps every allowed
state of the set and accepts any record that one of them explains. Each record
then narrows the states to those it agrees with, and a later lookup may not see
an older state. The open cases are listed next.

============================================== ===========================================
open case                                      states kept
============================================== ===========================================
lookup racing an update of its set             the set before and after each pending update
victim in a full set                           one state per valid way
update while an update enable is switching     the update applied or dropped
region entry allocated while read              the old and the new upper bits
CTRL switching (ring write, either reset)      both enable values
============================================== ===========================================

The victim in a full set is left open in general traffic. The updates and
victims runs check it against the tree of Section 6, which the bench keeps for
seven ways in every set whose accesses it controls. In the victims run the
touches of each round are chosen so that, over the four rounds, every node of
every set is last set by a lookup to a value that the allocations alone would
not have left, so a lookup touch lost at any node changes some victim.

An update is certain from the lookup issued 33 cycles after its transfer when
the path ahead of it is idle (Section 5.4). Behind other updates it is certain
32 cycles after the one ahead of it, and at worst 13 x 32 cycles after its
transfer, which covers the four queue entries and one update in each bank. A
lookup issued in or before the transfer cycle may not see it. A flush lookup
on the update's bank restarts the bound (specification Section 5.4), since
it issues even in a hold cycle and the hold then drops for a cycle in which a
normal lookup may take the port.

In the runs of Section 3 about 80% of all records had a single allowed
outcome. The rest fell in the windows above.

2.2 Lookup stream and records
-----------------------------

The scoreboard follows every lookup shown on fetch_valid and decides from the
records which lookups survive. After a not-taken record the next lookup must
be two blocks on with offset zero. After a taken record the lookups of the next
two cycles are squashed and must be sequential, and the next lookup must be the
target. A redirect transferred in cycle *f* squashes every lookup issued up to
*f*, and the lookup of cycle *f+1* must be the redirect PC.

Credits are counted from the lookups and the record transfers (Section 3.5). A
squashed lookup is taken to return its credit one or two cycles after the
squash, since the specification allows either reading.

2.3 Control ring
----------------

The ring model passes every byte through the nine nodes and expects it on
ring_out ten ring_clk cycles after it entered. It serves packets as Section 8.2
describes, keeps SCRATCH and CTRL per node, and reads STATUS from the model's
region allocations and per-bank taken-prediction counts. A bank counts every
lookup in which it finds a taken branch, squashed ones included.

3 Runs
======

Each run is one plusargs entry. The next table lists them with the
sections of the specification they exercise.

========================== ===================================================== ==================
run                        stimulus                                              sections
========================== ===================================================== ==================
+test=workload             taken traffic over a program of 40 branches, then      3.2, 3.6, 4, 5
                           2,200 cycles of sequential lookups with pred_ready
                           high and resolutions at full rate in blocks the
                           lookups never read, then taken traffic again
+test=stall                short traffic, then pred_ready low for 3,000 cycles;  3.5, 5.3, 8.4,
                           in the stall, with every bank clock stopped, each     9.2
                           bank's update enable cleared and set again with an
                           update to the bank after each write; the taken bits
                           and the payloads of idle ports hold their last
                           values, as from a stalled front end
+test=resets               random inputs before the first resets; both resets    3.4, 5.1, 7
                           at minimum length; redirect offered in every cycle
                           of reset and sweep; core reset alone, ring reset
                           alone and both together in traffic; redirect,
                           resolution and ring packet held or sent in the first
                           cycle after each reset; no redirect for 450 cycles;
                           ten core resets of 4 to 7 cycles at random phases
                           of traffic with records queued, each with a
                           redirect and a taken jump offered in its first
                           cycle, neither of which may be taken
+test=handshake            a CTRL write, a taken lookup that moves one bank's    7.1, 7.2, 7.3,
                           counter and a region allocation at the top, all in    8.4
                           one cycle, with a 4-cycle core reset whose first low
                           edge falls in each clk cycle from 3 before to 55
                           after; a ring reset in each ring_clk cycle of a CTRL
                           write; the three handshakes again with a ring reset
                           falling in each clk cycle from 16 before to 55
                           after, lookups and a new branch going on through it
+test=flush                second redirect in each cycle after a taken lookup;   3.3, 3.4
                           redirects in consecutive cycles; redirect at each
                           offset from the end of a 40-cycle stall; random
                           redirects with backpressure
+test=backpressure         pred_ready in six patterns and six random densities   3.5
+test=updates              visibility of single updates of each class; one-bank  2, 4, 5, 6
                           storm with lookups on the bank and a redirect storm;
                           one-set storm with hysteresis and allocations into
                           the full set; pseudo-LRU victims; hysteresis up and
                           down; rewrite of target, type and class; partial-tag
                           alias; 70 far regions; block A+1 across the top of
                           the address space; every update rule in every way of
                           three full sets per bank, with all types and classes;
                           block A below a 128 KB boundary, with a conditional
                           of the other block's tag in each set, for seven carry
                           lengths; blocks of seven conditionals, each way
                           looked up with the taken bits of all ways at its slot
                           and above, as block A and as block A+1; an entry at
                           slot 15 in every way of every bank above six
                           conditionals that together meet every lower slot,
                           each conditional winning over it as block A and as
                           block A+1; near and mid targets across a 128 MB
                           boundary in each bank; a prediction from the block
                           after a target that holds no branch, with the taken
                           branch in each way of each bank; four redirects onto
                           a bank whose update waits, at each offset from its
                           transfer; resolutions at full rate in a small program
+test=ring                 every register of every node, missing nodes 9 to      4.3, 5.3, 8
                           15, packets already done; bank and top predict
                           enables under a self-loop and under redirects every
                           five cycles; bank and top update enables; STATUS
                           after a core reset and known traffic; 64 far
                           regions resolved again after a core reset
+test=random +seed=1       twelve phases of random traffic, backpressure,        all
+test=random +seed=2       direction predictor, redirects, ring reads and
                           occasional resets
+test=victims              seven conditionals in every set of every bank; four   5.2, 5.4, 6
                           rounds of lookup touches, by a redirect in every
                           cycle, that lead to a chosen victim, then one more
                           entry in every set; two entries in a row with no
                           lookup between; allocations whose tree write meets
                           a lookup touch in another set of the bank, at each
                           offset; after each step a walk over all 2,048
                           blocks whose taken bits select only the slots
                           expected gone
========================== ===================================================== ==================

The figure blocks_per_cycle is twice the records transferred over the cycles
of the sequential stretch in the workload run. The specification requires 2.0.

4 Checks
========

The scoreboard checks run in every cycle of every run. The next table lists
them, with sections of the specification, or of the interface document where
marked I.

=============================================== ====================================== ==========
check                                           rule                                   section
=============================================== ====================================== ==========
record contents                                 one of the outcomes the model allows   4, 5
not-taken record fields                         all zero, class never 3                I 2.3
lookup PC                                       sequential, target or redirect PC      3.2
three-cycle loop                                target issued at *t+3* unless a        3.3
                                                credit stall or possible urgent hold
lookup in a free cycle                          a lookup issues when a credit is       3.2, 3.5
                                                free and no bank may be urgent
credits                                         no lookup with six credits held        3.5
record offer                                    pred_valid high exactly from           3.5, 3.6
                                                max(*t+4*, previous transfer + 1)
record latency                                  offered within 5 cycles of its         3.6
                                                lookup, 6 for far, with queue empty
old path                                        no record after a redirect that        3.4
                                                belongs to a squashed lookup;
                                                pred_valid low in *f+1* to *f+4*
redirect lookup                                 issued in *f+1*; the newest held       3.4
                                                redirect first after the sweep
no lookup before the first redirect             after a core reset                     3.2
sweep                                           no lookup and resolve_ready low for    5.1, 7.1
                                                256 cycles after a core reset
resolve_ready                                   high once every accepted update is     5.1
                                                written, outside reset and sweep
redirect_ready                                  low in reset, high within 10 cycles    3.4
                                                after it, then high until the next
ports in reset                                  no ready or pred_valid from the 4th    7.1, 7.3
                                                cycle of rst_n low, the first after
                                                the reset acts, to the 2nd cycle
                                                after it rises
refused transfers                               a redirect or resolution offered in    7.3
                                                that 4th cycle never reaches a lookup
                                                or a record
update visibility                               seen by lookups 33 cycles after an     5.4
                                                idle transfer, never by earlier ones
pseudo-LRU victim                               the tree's way after a known order,    5.2, 6
                                                in every set of every bank
ring latency and contents                       every byte after 10 ring_clk cycles,   8.1, 8.2
                                                registers as written
ring reset                                      no framed byte out of a node in        7.2, 7.3
                                                reset, bytes entering it lost
CTRL crossing                                   core copy within 6 ring_clk and 9 clk  8.4
                                                cycles and five crossings of the data
                                                byte
STATUS                                          counters after traffic, modulo 256     8.3
=============================================== ====================================== ==========

The bench module also holds four concurrent assertions on the ports:
a_quiet_fields (not-taken records carry zero fields), a_class (no class 3),
a_reset_quiet (no ready and no pred_valid after five sampled cycles of rst_n
low) and a_ready_holds (redirect_ready falls only after a core reset).

5 Bench bounds
==============

A few checks need a number that the specification does not state. The next
table gives the value used and its reason.

========================================== ========== =================================================
bound                                      value      reason
========================================== ========== =================================================
ports may still transfer after rst_n falls 3 cycles   two synchronizer flops and the distribution
                                                      register
last cycle surely in core reset after      2 cycles   the same path on release
rst_n rises
redirect_ready high after rst_n rises      10 cycles  synchronizer, distribution, bank stage and the
                                                      registered output, with margin
held redirect issued after rst_n rises     300 cycles 256 sweep rows with margin
possible urgent hold                       6 cycles   a bank selected in 6 consecutive cycles ending
                                                      within the 4 before, since an access waits 8
                                                      and the top holds one cycle after upd_urgent
ring bytes unchecked around a ring reset   14 cycles  ten nodes and the synchronizer
CTRL after a ring or core reset settles    150, 250   ns, no stated bound
STATUS may still read zero after a ring    14 cycles  of ring_clk after the pin rises, for three
reset                                                 release edges, the core side's synchronizer, its
                                                      15-cycle wait and one STATUS handshake
========================================== ========== =================================================

6 Open points of the specification
==================================

The bench takes the readings below where the specification is not explicit.

* "not taken, conditional, hit" is read as a conditional resolution. The runs
  never send a not-taken conditional for an entry of another type.
* With the top's update enable clear, it is not stated whether far resolutions
  still allocate region entries. The runs send no far resolution then.
* With a bank's predict enable clear, its lookups do not count (specification
  4.3), but the bench accepts a count too.
* A redirect in every cycle on one bank keeps its update engine from the SRAM
  longer than nine cycles, since rule 2 precedes the urgent hold.

7 Not checked
=============

The bench judges the ports alone, and sign-off allows a bench no other view.
The bank's root clock gate and lkp_wake (specification Section 9.2) change
only power, so a gate enable held high, lkp_wake high in a cycle in which no
lookup may issue, or a test enable held low at the gate passes every run. The
test enable is also 0 throughout functional mode, so only a shift-mode run can
show it. A core side's status_asked held high keeps its STATUS handshake
running, which also keeps the bank's clock gate open and refreshes STATUS
within the same bound, so no port shows it either. It survives the bank's
mutant draw on the RTL at commit 8be58a9 (control, 18 of 20 caught, with the
clock gate enable; 29 of 30 in the whole draw). The top's draw on that RTL
caught the new pred_valid mask register (closed stuck at 0) with the resets
run and kept the four survivors of Section 9.2.

The rule that the top offers no bank an update in a cycle with rst high
(specification 7.1) has no check at the ports: what a bank took in that cycle
would be cleared by the sweep that follows. It holds by construction, since
upd_valid clears from the reset synchronizer one edge ahead of rst. An RTL
assertion of it failed on the RTL before commit 8be58a9 and was taken out
with the others, since gate simulation from random starts cannot keep it.

Without redirects a bank is selected in at most two consecutive cycles, so
only a burst of redirects raises upd_urgent in the runs, and the urgent hold
then falls in the first cycle after the burst. No run holds issue for an
update later than that, and the bench passes with the urgent window one
cycle narrower as well.

8 Running
=========

The bench is built with Verilator from the project root::

    verilator --binary --timing -Wno-fatal --top-module btb_tb -Irtl \
        rtl/btb_pkg.sv rtl/*.sv tb/models/fakeram_256x128.sv ICG_MODEL \
        tb/btb_model.sv tb/btb_tb.sv

ICG_MODEL is a model of ICGx1_ASAP7_75t_R, which sign-off supplies from the
kit. Each run appends +period_ns=1.111 to its plusargs entry.

9 Late change
=============

9.1 Model and run
-----------------

The late change (specification Section 12) reaches the bench as
eco/tb.patch. make eco-src applies it with eco/rtl.patch to a copy of rtl/
and tb/, and rejects a patch that needs fuzz or an offset. tb/ itself stays
at the baseline. The patch is a unified diff of the frozen tb/ against an
edited copy (``diff -ruN a/tb b/tb``, time stamps removed). With it the model
keeps a first-miss mark with every entry and applies the rule table of
specification Section 12.3 in place of Section 5.2. The stimulus of the
existing runs is unchanged, and those that send a second target for an
indirect branch (all but ring and victims) judge the new rule through the
model.

The patch adds the run +test=late. Every test works on branches in sets that
no other test of the run uses, with the taken bits all one. After each step of
resolutions the bench waits until the model holds every update as written
(Section 2.1), which is the write bound of specification Section 5.4, then
looks up each branch by a redirect to its PC. The run compares the record of
that lookup with the outcome in the table below, apart from the model, on
pred_taken, pred_block, pred_slot, pred_type, pred_class and pred_target. The
model still checks every record of the run.

D8, D16 and D17 depend on exact timing, so the bench logs the cycle of every
resolution and redirect transfer and checks its own stimulus: the resolutions
of a step sent back to back, the redirects of D8 in 40 consecutive cycles, and
the lookup of D17 issued two cycles after its resolution. Stimulus that does
not land as planned fails the test.

The next table lists the tests. A to D are indirect targets of one class, and
"A; B" stands for taken indirect resolutions, each followed by a lookup. In
D15 and D17, "Q+A" is the upper bits of region Q with the low 26 bits of A's
field.

==== ===================================================== ==========================================
test stimulus                                              expected lookups
==== ===================================================== ==========================================
D1   A; B; B                                               A, A, B
D2   A; A; A; B; A; B; B                                   A, A, A, A, A, A, B
D3   A; B; C; D; D                                         A, A, C, C, D
D4   A; F; F for near to far, near to mid, mid to far and  A, A, F, with class and target together
     far to near
D5   A; B; jump J; C; D                                    A, A, J, C, C
D6   A with six other branches in its set; B; each other   A, A, A, B
     branch resolved again; B
D7   A in way 0 of a full set; B; lookups of three other   A, A, the others' targets, no branch, B, B
     ways so that the tree names way 0; one allocation;
     B; C
D8   A at p and at q, four banks apart; B, B at p and B,   the record of the 40th redirect shows A;
     A, B at q in five consecutive cycles; redirects to p  later records of p show A up to the second
     in the 40 cycles from the first transfer, then 16     write and B from then on; final lookups B
     more five cycles apart                                at p and A at q
D9   A; B; not-taken indirect, jump and call B; B          A, A, A, A, A, B
D10  A; B; not-taken conditional; B                        A, A, no branch, B
D11  D1 and D2 in ways 0 to 6 of one set each, in every    as D1 and D2
     bank
D12  conditional, jump and call, each with a class change  the new target after one resolution
     and a field change, at hysteresis 1 and 3
D13  A; B; update enable clear; B; enable set; B, for a    A, A, A, B
     bank and for the top, 120 cycles after each write
D14  A; B; core reset; A; C                                A, A, no branch, A, A
D15  core reset; far A (region R at index 0); 64 new       A, Q+A, Q+A, A
     regions, the last (Q) taking index 0; A; A
D16  near A; far F in a new region; F; then at q near A;   A, A, F at p; A, G, G, G at q; top STATUS
     far G, G in consecutive cycles; far H with q's bank   up by 1, 0, 0, 1, 1 and 0 over the six
     update enable clear; far K with the top's update      steps after the first
     enable clear; STATUS read after each step
D17  core reset; far A (index 0); 63 new regions; far B    A, A, S+A, B
     in a new region S with other low bits; B
     the same to the 63; near B; far C in a new region,    A, A, A, then C's region+A two cycles
     looked up two cycles after its transfer               after the transfer, C
D18  far A; far B; far A at an alias of p (p's set, slot   A, A, A, A, B
     and partial tag); B; B
X1   A; B; A; B; B                                         A, A, A, A, B
X2   A, then B and B, or B and A, or A and B sent back to  B; A, then C gives A; A, then C gives C
     back
X3   A with six other branches in its set; B, each other   B
     branch rewritten and B again in one step
X4   A; jump J; C                                          A, J, C
==== ===================================================== ==========================================

Each miss is printed as a BENCH FAIL line that names the test, and the run
ends with one line per test giving its checks and misses. +fail_limit=N
raises the limit of 25 failed checks, so that every miss of a run is listed.

The new checks were each seen to fail once, on copies of the run with a fault
put into its own expectation or stimulus: 39 redirects in D8 where 40 were
expected, the 40th record of D8 expected to show B, the targets of the D8
stream swapped (15 records with the old target after the new), more stream
records required than the run makes, the resolutions of D16 expected one
cycle later, and STATUS expected not to count the first F and to count K.

9.2 Results on the changed design
---------------------------------

Both patches were applied by make eco-src at commit c3842c2 with this
eco/tb.patch. Sign-off ran the function checks on copies of the two
configurations, held in the build folder, whose design files name the
patched sources and list +test=late as the twelfth run::

    signoff run COPY/btb_bank.toml --only lock,design,bench,mutants,coverage -j 2 --out OUT
    signoff run COPY/btb_top.toml --only lock,design,bench,mutants,coverage -j 2 --out OUT

lock had no lock file to compare in this setting and is N/A. The next table
gives the verdict of each run at each level.

========================== ====== ======
run                        bank   top
========================== ====== ======
+test=workload             pass   pass
+test=stall                pass   pass
+test=resets               pass   pass
+test=handshake            pass   pass
+test=flush                pass   pass
+test=backpressure         pass   pass
+test=updates              pass   pass
+test=ring                 pass   pass
+test=random +seed=1       pass   pass
+test=random +seed=2       pass   pass
+test=victims              pass   pass
+test=late                 pass   pass
========================== ====== ======

The late run passes all 735 of its checks at both levels. The twelve runs
of the bank level took 15.4 s of simulation together, against the 40 s that
the design file allows. Coverage passed at both levels.

The next table compares the mutant and coverage figures of the changed design
with those of the frozen design.

======= ============================ ============================ ============ ============
level   mutants, all (frozen)        mutants, control (frozen)    lines        branches
======= ============================ ============================ ============ ============
bank    96.7 %, 29 of 30 (96.7 %)    95 %, 19 of 20 (95 %)        100 %        100 %
top     93.3 %, 28 of 30 (93.3 %)    90 %, 18 of 20 (90 %)        100 %        100 %
======= ============================ ============================ ============ ============

The bank's two survivors are its root clock gate enable stuck at 1, in
btb_clock_gate and in gate_enable of btb_bank, which changes only power
(Section 7). The top's four survivors lie outside the update engine: a bank
clock gate's test enable stuck at 0, the tag select of a bank's L1 stuck at
block 1, and two issue terms (wake and started). The
draw of neither level holds a mutant of the new terms first and replace in
btb_update_engine, so none of them was judged, and no test was added for
them. The new terms are covered by lines and branches, and the bank's engine
mutants 12 (the target row read) and 108 (write_alloc) were caught in the
late run.

The patch was then reworked so that the select of type, class and field no
longer waits for the entry compare (specification Section 12.5). The
function runs were repeated on the reworked copy in the same way. At the
bank level all twelve runs passed, the late run with all 735 of its checks,
coverage passed, and the mutant figures stayed at 96.7 % (29 of 30) and 95 %
(19 of 20), with the same two clock gate survivors. The draw held eight
mutants of the engine, none of them in retain, replace, first or the
parity. At the top level the bench, coverage and mutants passed again, with
the figures and the four survivors given above.

Mutants of the new terms were then made by hand in the engine of the
reworked copy, each built with Verilator as in Section 8 and run with
+test=late, +test=updates and +test=random +seed=1. The next table gives the
verdicts.

====================================== ==========================================
mutant                                 verdict
====================================== ==========================================
retain without ~old_spare[0]           caught by late and random
retain without the request type        survived those runs and random seed 2;
                                       caught by X4 (1 of its 3 checks missed)
retain without hit                     survived; no test yet
parity without bit 0                   caught by late, updates and random
replace = req_taken                    caught by late, updates and random
first = req_taken & retain             caught by late
====================================== ==========================================

X4 was added to the late run for the second of them. An indirect entry
without a mark that meets a taken jump must be rewritten at once (row 4), and
no other test reached that case, since D5 sends its jump after a first miss.
With X4 the late run passes all 738 of its checks on the reworked copy, in a
build of its own outside sign-off. The sign-off runs above predate X4. The
third mutant changes only an allocation over an indirect victim without a
mark by an indirect branch, which takes the victim's type, class and field,
and it stands as a listed survivor until a test fills a set with indirect
entries and allocates an indirect branch into it.

9.3 Results on the frozen RTL
-----------------------------

eco/tb.patch was also applied alone to a copy of rtl/ and tb/, and the late
run was built with Verilator as in Section 8 and run at seed 1 with
+fail_limit=5000. It fails with 206 of its 735 checks missed, and the model
flags the same 206 records. A test misses wherever the baseline rule and the
changed rule give different outcomes. D12 expects the baseline outcome, X3
replaces the target under both rules, and the STATUS counts of D16 come from
the top, which the change leaves alone, so none of them miss. The next table
gives the misses.

==== ======= ====== ===========================================================
test checks  missed where
==== ======= ====== ===========================================================
D1   3       1      second lookup shows B
D2   7       2      lookups after the first and the second B
D3   5       2      lookups after B and D
D4   12      4      second lookup of each class pair
D5   5       2      lookups after B and D
D6   4       2      lookups after the first B and after the other branches
D7   8       2      lookups after B and after C
D8   23      1      final lookup of q shows B
D9   6       4      lookups after B and after each not-taken resolution
D10  4       1      lookup after B
D11  560     168    the D1 and D2 misses in all 112 branches
D12  36      0
D13  8       4      lookups after B and after the dropped B, in both passes
D14  5       2      lookups after B and after C
D15  4       1      lookup after the first A shows A
D16  14      1      lookup after the first F shows F
D17  11      3      lookup after the first far B shows B; lookups after near
                    B and two cycles after C's transfer show near B
D18  5       2      lookups after each first B
X1   5       2      lookups after each single B
X2   8       2      C after B, A; the lookup after A, B
X3   2       0
==== ======= ====== ===========================================================

The model part of the patch is the one whose earlier sign-off runs on the
frozen RTL failed ten of the twelve runs at each level, ring and victims
being the two that passed. The other eleven runs and the sign-off bench were
not repeated on the frozen RTL with this patch.

9.4 Formal checks
-----------------

make eco-check runs the bounded checks of eco/checks with SymbiYosys on the
engine of the patched copy, from reset. The next table lists the tasks.

========= ===== ================================================================
task      depth property
========= ===== ================================================================
rows      10    every write of the engine equals the rule table of
                specification Section 12.3, as eco_spec_model states it
invariant 10    rows, with read words that hold the mark only as an indirect
                entry at hysteresis 1, and every written word keeps that rule
miter     8     the frozen engine and the changed one give the same outputs
                wherever row 2 does not apply and no read word holds a mark
direct    10    the changed engine and its direct form, which selects type,
                class and field on req_taken & ~first
                (eco/checks/first_direct.patch), give the same outputs in
                every cycle, with free read rows
========= ===== ================================================================

Rows and invariant run on yices. On the two miters abc and yices race,
because yices takes over 28 minutes for step 7 of the miter where both sides
of the new select are equal, and abc stalls in step 5 where the select is
wrong. Every task passes on the reworked patch in 53 s together. With
ECO_RTL=rtl, on the frozen engine, rows, invariant and direct fail. direct
was also seen to fail, within a second, on a copy of the changed engine
whose retain leaves out the request type.


10 Ring handshake bench
=======================

10.1 Bench
----------

tb/ring_handshake_tb.sv holds the btb_ring_core and btb_ring_node of bank 0,
wired as in btb_bank. The core side runs behind a clock gate enabled by rst
and wake. clk runs at 1.111 ns and ring_clk at 5 ns, and before each trial one
low phase of ring_clk is stretched, so that its phase against clk moves from
trial to trial. rst and ring_rst are driven as synchronous resets. The taken
count steps by one and is cleared by rst, as in the bank.

Each request and acknowledge reaches the other module either without delay
or late, which is 1.0 ns plus one period of the receiving clock and stands for
a crossing at its bound whose first synchronizer edge resolves late. The data
crosses without delay in both modes, so a change of the data arrives ahead of
its request.

A run has these steps:

#. both resets from power-up, rst ending first,
#. 4 us of traffic, in which the count steps in a third of the clk cycles and
   CTRL writes of every value, CTRL reads and STATUS reads follow one another,
#. one trial of each handshake without a reset, which gives its length,
#. for each crossing mode, each handshake (STATUS after a count step, CTRL
   after a CTRL write) and each reset (rst for 4 to 6 clk cycles, ring_rst
   for 3 or 4 ring_clk edges, and both together), a trial with the reset
   starting in each clk cycle from the trigger to 10 cycles past that length,
#. 4 us of traffic again.

ring_rst rises between ring_clk edges at a point that moves within the clk
cycle from trial to trial. After each trial the bench waits until the
handshakes are quiet and reads STATUS.

10.2 Checks
-----------

The next table lists the checks with the sections of the specification.

================== =============================================================== =========
check              rule                                                            section
================== =============================================================== =========
data held          unchanged from the request at the receiving side until the      8.4
                   acknowledge rises, and for three more edges of the receiving
                   clock when the request falls first
core copy of CTRL  2'b11 or a value that the node's CTRL held in the 45.0 ns        8.4
                   before
STATUS read        a count held in the 56.7 ns before the data byte entered. Up     8.4
                   to 116.7 ns after a reset the window opens 56.7 ns before the
                   reset, and 0 also passes
CTRL read          the node's CTRL as written since the last ring reset            8.3
after a trial      STATUS reads the count and the core copy equals the node's CTRL 7.1, 7.2
known              both requests, both acknowledges and the core copy after the    7.1
                   first resets, and the data with its request
quiet              both handshakes quiet within 2 us of each trial                 8.4
================== =============================================================== =========

The last line of the run is RING HANDSHAKE PASS only if no check failed and
each direction completed at least 600 handshakes. make ring-handshake runs it
on rtl/, and RTL_DIR selects another folder.

10.3 Cases
----------

make ring-handshake-cases runs the bench on rtl/ and on four copies, each
changed by its sed scripts tests/cases/ring_CASE.MODULE.sed. A copy must fail
with the message of the next table.

============ ========================================================= ==================
case         change                                                    message
============ ========================================================= ==================
data_reset   stat_data cleared by side_rst, ctrl_data by ring_rst      RING ERROR data held
reset_value  core copy of CTRL reset to 01                             RING ERROR value
status_value STATUS captured with bit 7 inverted                       RING ERROR status read
unknown_ack  ctrl_hold without a reset                                 RING ERROR unknown
============ ========================================================= ==================

10.4 Results
------------

On the RTL of commit 7ec86c3 the run passes in about 3 s:

.. code-block:: text

    RING HANDSHAKE: 1308 STATUS and 837 CTRL handshakes held to the acknowledge, 75 and 34 withdrawn
    RING HANDSHAKE: 518 trials, sweeps of 48 (STATUS) and 38 (CTRL) clk cycles, 1219 STATUS and 594 CTRL reads
    RING HANDSHAKE PASS

On the RTL of commit 001f3dd, before the handshake data was kept through a
reset, it fails with 104 errors. The first is a withdrawn STATUS request whose
data the core reset cleared (``STATUS data 001 became 000 before the
acknowledge``). With late crossings the ring reset clears the CTRL data of a
request that the core side has not yet acknowledged, and in one trial the
core copy takes the cleared value (``ctrl_value took 00``). After some core resets that
copy also stays at 2'b11 while the node holds 01.

Without delay the core side acknowledges a CTRL request within one ring_clk
period, so no ring reset can withdraw it first. Only the late mode reaches
that case. A late synchronizer edge is modelled as delay alone, and a torn or
metastable value is not modelled.
