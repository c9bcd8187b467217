.. ===========================================================================
.. interface.rst : ports, registers and transfer rules
.. ===========================================================================

==========================
Idabel-BTB interface
==========================

1 Conventions
=============

Every port is synchronous to ``clk`` unless its table names ``ring_clk``. A
transfer on a valid and ready pair happens in each cycle in which both are high
at the rising edge. A PC is a byte address of 46 bits whose bits 1:0 are zero,
so every PC port is ``[45:2]``. A cycle number *t* names the clock period that
ends at rising edge *t*. Resets are active high inside the block and active low
at the top's pins.

2 Top ports (btb_top)
=====================

2.1 Fetch and lookup stream
---------------------------

The lookup stream leaves the block from a register, one cycle after the lookup
is issued. The taken bits for that lookup are expected in the following cycle.

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
fetch_valid        out   1      a lookup was issued in the previous cycle
fetch_pc           out   44     its PC (first block, with the fetch offset)
fetch_taken        in    32     per-slot taken bits, in the cycle after fetch_valid;
                                15:0 for the first block, 31:16 for the second
================== ===== ====== =================================================

2.2 Redirect
------------

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
redirect_valid     in    1      flush and restart at redirect_pc
redirect_pc        in    44     restart PC
redirect_ready     out   1      registered; high once redirects are captured
================== ===== ====== =================================================

2.3 Prediction record
---------------------

One record leaves for every lookup that is not squashed. Fields other than
pred_pc are zero when pred_taken is low. Every pred field is undefined while
pred_valid is low, and fetch_pc is undefined while fetch_valid is low.

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
pred_valid         out   1      a record is offered
pred_ready         in    1      the fetch queue takes it
pred_pc            out   44     PC of the lookup (as on fetch_pc)
pred_taken         out   1      a taken branch was found in one of the two blocks
pred_block         out   1      block of that branch (0 first, 1 second)
pred_slot          out   4      slot of that branch in its block
pred_type          out   2      0 conditional, 1 jump, 2 call, 3 indirect
pred_class         out   2      0 near, 1 mid, 2 far
pred_target        out   44     predicted target PC
================== ===== ====== =================================================

ECO (Section 4): when taken indirect resolutions with another target hit an
indirect entry, pred_target keeps the stored target after the first and
changes once the second consecutive one has been written. Section 4 gives the
other cases, among them a far target whose region entry is replaced.

2.4 Resolution
--------------

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
resolve_valid      in    1      a resolved branch is offered
resolve_ready      out   1      registered; the block takes it
resolve_pc         in    44     PC of the branch
resolve_target     in    44     its target (taken or not)
resolve_type       in    2      0 conditional, 1 jump, 2 call, 3 indirect
resolve_taken      in    1      the branch was taken
================== ===== ====== =================================================

ECO (Section 4): a taken indirect resolution that hits an indirect entry with
another target replaces that target only when it is the second such
resolution in a row for that entry. Resolutions of other types, and indirect
resolutions that hit a conditional, jump or call entry, rewrite the entry at
once as before. Section 4 lists what ends a row.

2.5 Control ring
----------------

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
ring_in_data       in    8      ring byte, on ring_clk
ring_in_frame      in    1      first byte of a packet, on ring_clk
ring_out_data      out   8      ring byte, on ring_clk
ring_out_frame     out   1      first byte of a packet, on ring_clk
================== ===== ====== =================================================

2.6 Clocks, resets and test
---------------------------

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
clk                in    1      core clock
ring_clk           in    1      ring clock, asynchronous to clk
rst_n              in    1      core reset, low active, synchronized inside
ring_rst_n         in    1      ring reset, low active, synchronized inside
test_mode          in    1      0 in functional mode, 1 in scan shift
scan_en            in    1      0 in functional mode, 1 in scan shift
scan_in            in    54     one per scan chain
scan_out           out   54     one per scan chain
================== ===== ====== =================================================

3 Bank ports (btb_bank)
=======================

The bank is one design, placed eight times. The top ties bank_id. Ports named
``lkp_`` and ``fetch_taken`` are broadcast to every bank, except lkp_sel,
which is driven for each bank.

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
clk                in    1      core clock (ungated at the pin)
ring_clk           in    1      ring clock
rst                in    1      core reset, synchronous, high active
ring_rst           in    1      ring reset, synchronous, high active
bank_id            in    3      bank number, tied at the top
test_mode          in    1      scan test mode
scan_en            in    1      scan shift enable
scan_in            in    6      chains 0 to 4 on clk, chain 5 on ring_clk
scan_out           out   6      the same chains
lkp_wake           in    1      a lookup may arrive in this cycle
lkp_sel            in    2      0 none, 1 this bank reads block 0, 2 block 1;
                                3 is never driven
lkp_pc             in    44     lookup PC (block 0, with its fetch offset), in the
                                cycle after lkp_sel
lkp_set0           in    8      set of block 0
lkp_set1           in    8      set of block 1
lkp_tag0           in    16     partial tag of block 0, in the cycle after lkp_sel
lkp_tag1           in    16     partial tag of block 1, in the cycle after lkp_sel
fetch_taken        in    32     taken bits, one cycle after the lookup register
prd_taken          out   1      registered; high only in the L0' cycle of a lookup
                                that this bank served and found taken
prd_block          out   1      the block that this bank served
prd_slot           out   4      slot of the branch
prd_type           out   2      type of the branch
prd_class          out   2      class of the target
prd_target         out   44     near and mid: target PC; far: pointer in 33:28,
                                PC bits 27:2 in 27:2, zero above
prd_set1           out   8      set of the block after the target
upd_valid          in    1      an update is offered to this bank; low in every
                                cycle in which rst is high
upd_ready          out   1      registered; the update engine is free
upd_urgent         out   1      registered; a waiting SRAM access needs a free cycle
upd_set            in    8      set of the branch
upd_tag            in    16     partial tag
upd_slot           in    4      slot
upd_type           in    2      type
upd_class          in    2      target class
upd_field          in    32     target field as stored
upd_taken          in    1      the branch was taken
ring_in_data       in    8      ring byte from the previous node
ring_in_frame      in    1      its frame bit
ring_out_data      out   8      ring byte to the next node
ring_out_frame     out   1      its frame bit
================== ===== ====== =================================================

4 Late change (ECO)
===================

After sign-off, indirect entries replace their target only after two
consecutive wrong-target resolutions (specification Section 12). No port,
width, direction or timing changes at either level, and no register changes.
This section gives the outcomes that the ports show differently.

A wrong-target resolution is a taken resolution of type indirect that hits an
indirect entry and differs from it in class or target field. A resolution
hits an entry when its bank, set, slot and partial tag match, so a branch at
another PC with the same four (an alias) counts as the entry's branch. A
correct-target resolution is a taken resolution whose type and target equal
the stored ones. The next table gives, for one indirect branch at one PC,
what the prediction records of later lookups of its block show as
pred_target. "A; B" stands for taken indirect resolutions with targets A and
then B.

============================================ =====================================================
resolutions of the branch                    pred_target of a later lookup
============================================ =====================================================
A (allocated)                                A, as in the baseline
A; B                                         A (baseline: B), unless a region allocation
                                             replaces a far A's region (last two rows)
A; B; B                                      B, from the first lookup issued after the second B's
                                             write; earlier lookups show A
A; B; C                                      C (the second wrong target replaces, whatever it is)
A; B; C; D                                   C (D is a first wrong target again)
A; B; A; B                                   A (the correct A ends the run of misses)
A; A; A (hysteresis 3); B                    A; a second B then gives B
A; B; other branches' resolutions; B         B (the count is per entry)
A; B; alias with target A; B                 A (the alias's A is a correct target and ends the
                                             run, and the last B is a first wrong target)
A; B; not-taken indirect, jump or call       B (only taken resolutions of another type end the
resolution; B                                run)
A; B; not-taken conditional at the same PC   no taken branch at the PC (the entry is invalidated)
A; B; taken jump or call at the same PC      the jump's or call's target at once (a type change)
A; B; taken indirect after a type change     its target at once
A; B; the entry victimised; B                B, allocated at once; a following C still shows B
A; B; update enable clear; B; enable set; B  B after the last: a dropped resolution does not count
A; B; core reset; A; C                       A (the sweep clears the first miss)
far A whose region entry was replaced; A; A  the replacing region's upper bits with A's low bits
                                             until at most two A have been written; one is
                                             enough when the first allocates A's region again
                                             at the entry's pointer
far A; far B in a new region whose           the new region's upper bits with A's low bits,
allocation replaces A's region entry; B      neither A nor B (baseline: B), until the second B's
                                             write, then B
============================================ =====================================================

A run of wrong targets ends at a correct-target resolution, at the
replacement itself, at a taken resolution of another type, when the entry is
victimised or invalidated, and at a core reset. Resolutions that do not hit
the entry, not-taken resolutions of type indirect, jump or call, and dropped
resolutions do not end it, and it does not end with time.

Conditional, jump and call entries behave as in the baseline: a taken
resolution with another target rewrites them at once. So do resolutions of
type call, including indirect calls that the core reports as calls.

Timing of a replacement. The second wrong target's update is written within
the bound of specification Section 5.4, which also names what delays it
(updates ahead of it and flush lookups on its bank). A lookup issued after the
write shows the new target. A lookup issued before it shows the stored
fields, which a first wrong target does not change. For a far entry they are
read through the region table, which a region allocation can change first
(last two rows of the table). Two resolutions of one entry are applied in
order, the second reading the first's result, however close together they are
sent.

Registers. No ring register shows the first-miss mark, and the ring cannot
read or write entries. A bank's STATUS counts taken predictions as before. An
indirect entry is taken after a first wrong target as before it. The top's
STATUS counts region allocations as before. A far target that misses the
region table allocates an entry when it passes the resolution queue, also
when it is a first wrong target and the bank keeps the old target, and also
when the bank's CTRL bit 1 is clear and the bank drops the update. A second,
identical far target then finds the region and allocates nothing, even when
it is sent in the next cycle. With the top's CTRL bit 1 clear, resolutions are
dropped as they enter the queue and allocate nothing. A dropped resolution is
not counted as a wrong or a correct target.

Bank ports. The upd_* ports carry the same values as before. upd_ready and
upd_urgent keep their timing, since a first wrong target is a read-modify-write
like any rewrite. prd_type, prd_class and prd_target show the stored entry,
which after a first wrong target is the old one.
