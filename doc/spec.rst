.. ===========================================================================
.. spec.rst : Idabel-BTB specification
.. ===========================================================================

=========================================
Idabel-BTB main branch target buffer
=========================================

1 Design
========

Idabel-BTB is the main branch target buffer of one core's front end. In each
cycle it looks up two consecutive 64-byte fetch blocks of 16 instruction slots
and predicts the first taken branch after the fetch offset, with its target.
It learns from up to one branch resolution per cycle, spread over the banks,
and hands one prediction record per lookup to the fetch queue. The clock is
900 MHz at the slow corner (SS, 0.63 V, 100 C).

The block is built at two levels. The bank is hardened once and placed eight
times around a spine that holds the top logic.

The next table lists the levels.

=========== ========== ===========================================================
level       module     contents
=========== ========== ===========================================================
top         btb_top    issue and credits, next-lookup mux, bank steering,
                       cross-block select, region table, resolution queue and
                       dispatch, record queue, ring node, reset synchronizers
bank        btb_bank   four SRAMs, lookup and read registers, tag, parity and slot
                       compare, offset adders, first-taken and way select, output
                       register, pseudo-LRU, update engine, sweep, ring node,
                       root clock gate
=========== ========== ===========================================================

The banks are instantiated as u_bank0 to u_bank7 with no parameter override.
Each learns its number from the bank_id strap. The ports of both levels are
given in the interface document.

2 Addresses and entries
=======================

2.1 Address split
-----------------

A PC has 46 bits with bits 1:0 zero. The next table gives the use of its bits.

======== ==================================================================
bits     use
======== ==================================================================
5:2      slot (16 slots of 4 bytes)
8:6      bank
16:9     set (256 sets)
45:17    folded into the 16-bit partial tag
======== ==================================================================

The partial tag is ``pc[32:17] ^ {3'b000, pc[45:33]}``. Block A+1 is the block
at A's base address plus 64 bytes, so its bank is one higher, modulo 8, and it
never shares a bank with A. Its set and tag are computed from the incremented
address, which wraps at 2^46.

2.2 Sizing parameter
--------------------

WAYS gives the ways per set, legal from 6 to 8. It is 7 in this design, for
14,336 entries, because that count comes nearest the planned 21,000 cells a
bank (Section 10.3). Metadata SRAM 0 holds ways 0 to 3 and metadata SRAM 1 holds
ways 4 and up. The two target
SRAMs are split the same way. Way *w* occupies bits ``32*(w%4)+31 : 32*(w%4)``
of its row. With fewer than 8 ways the unused bits are written as zero.

2.3 Metadata word
-----------------

Each way has a 32-bit metadata word, laid out as the next table shows.

============ ====== ===================================================================
field        bits   meaning
============ ====== ===================================================================
valid        31     entry holds a branch
tag          30:15  partial tag
slot         14:11  slot of the branch in its block
type         10:9   0 conditional, 1 jump, 2 call, 3 indirect
class        8:7    0 near, 1 mid, 2 far (3 is never written)
hysteresis   6:5    saturating confidence, 1 to 3 in a valid entry
parity       4      even parity: the XOR of all 32 bits is zero
spare        3:0    written as zero at allocation, kept on every other write
============ ====== ===================================================================

An entry whose parity is wrong is treated as invalid by lookups and updates.

ECO (Section 12): spare bit 0 is the first-miss mark of an indirect entry. It
is covered by the parity bit like every other bit. Spare bits 3:1 keep the rule
of the table.

2.4 Target field
----------------

The 32-bit target field depends on the class. The base of a branch is the
address of its 64-byte block, ``{pc[45:6], 4'b0000}`` in 4-byte units. The
offset is the target minus the base, in 4-byte units.

======== ================================================== ========================
class    field                                              target
======== ================================================== ========================
near     offset in bits 12:0 (signed), zero above           base + offset
mid      offset in bits 24:0 (signed), zero above           base + offset
far      region pointer in 31:26, target bits 27:2 in 25:0  {region[ptr], field[25:0]}
======== ================================================== ========================

A resolution's class is the smallest that holds its offset: near for offsets
from -4096 to 4095, mid from -2^24 to 2^24-1, and far otherwise. The offset and
the target sum are computed modulo 2^44 in 4-byte units, so addresses wrap at
2^46.

2.5 Region table
----------------

The top holds a region table of 64 entries, each a valid bit and PC bits
45:28. A far target refers to an entry by its 6-bit pointer. Entries are
allocated round-robin from a 6-bit allocation pointer that starts at zero.

3 Lookup pipeline
=================

3.1 Stages
----------

A lookup issues in stage L0, when the SRAMs capture its address, and its
prediction is ready three cycles later. The next table lists the stages of a
lookup issued in cycle *t*.

====== ======= ================ ===================================================
cycle  stage   where            work
====== ======= ================ ===================================================
t      L0      top, then bank   next-lookup mux, bank steering, bank address mux,
                                SRAM address; lookup PC register in the top
t+1    L1      bank             SRAM read, per-way tag, parity and slot compare
                                against the tags from the top's lookup PC
                                register, read register; fetch_valid and fetch_pc
                                shown
t+2    L2      bank             per-way offset add, taken bits, first-taken select,
                                way select, output register
t+3    L0'     top              cross-block select, region read, next-lookup mux,
                                record register; pseudo-LRU write in the bank
t+4            top              record offered on pred_valid if the queue is empty
====== ======= ================ ===================================================

3.2 Issue
---------

The top decides in every cycle which lookup, if any, issues. The rules are
taken in this order.

1. Before the first redirect after a core reset, and until the post-reset sweep
   has ended, no lookup issues.
2. In the cycle after a redirect transfer, the redirect's lookup issues.
3. Otherwise, if any bank raised upd_urgent in the previous cycle and the
   previous cycle was not a hold, the cycle is a hold and no lookup issues. A
   flush lookup under rule 2 still issues in a hold cycle, which counts as a
   hold.
4. Otherwise, with no free credit (Section 3.5), no lookup issues.
5. Otherwise, a taken prediction found in L0' of this cycle issues its target.
6. Otherwise, a target that was found earlier and could not issue issues now.
7. Otherwise, the sequential lookup issues: two blocks after the last issued
   lookup, with fetch offset zero.

A lookup reads block A (the block of its PC) and block A+1. For block A only the
slots at or above the fetch offset (PC bits 5:2) count. For block A+1 every slot
counts.

3.3 Loop and squash
-------------------

A taken prediction found by the lookup issued in cycle *t* issues its target
as the lookup of cycle *t+3* when rules 2 to 4 leave the cycle free. Every
lookup issued after *t* and before the target is squashed. A squashed lookup
leaves no record, and its prediction is ignored. It was already shown on
fetch_valid.

3.4 Flush
---------

A redirect transfers in cycle *f* when redirect_valid and redirect_ready are
both high. The block registers it, and in cycle *f+1* the redirect's lookup
issues, every older lookup is squashed and the record queue is emptied. A
flush wins over a taken prediction in cycle *f+1*. pred_valid is low in cycle
*f+1*. A record that transfers in cycle *f* or earlier belongs to the old path,
and every record offered from cycle *f+1* on belongs to the new path. The first
new record is offered in cycle *f+5*.

After a core reset redirect_ready is low until the internal reset has ended. A
redirect offered while redirect_ready is low is not taken. The sender must hold
its first redirect until redirect_ready is high, and may then send it in that
first cycle. While the post-reset sweep runs, redirect_ready is high and the
newest redirect is held. It issues in the first cycle after the sweep. Once
high, redirect_ready stays high until the next core reset.

3.5 Record queue and credits
----------------------------

Each lookup that is not squashed writes one record into the record queue at
the end of its L0' cycle. A record is offered on pred_valid in the next cycle,
or once the records ahead of it have transferred. pred_ready is taken into a
register at the port, and the registered transfer returns the record's credit
one cycle later.

A lookup takes a credit when it issues. A credit is held for six issue cycles:
the issue cycle *t*, L1, L2, L0' (the record is written), *t+4* (the record is
offered and transfers), and *t+5* (the registered transfer). It can be taken
again in cycle *t+6*. A squashed lookup's credit can be taken again two cycles
after the L0' cycle of the taken lookup that squashed it. Six credits
therefore allow one lookup in every cycle with pred_ready held high, and fewer
than six would not. The queue has exactly six entries, one for each credit,
so it never overflows. A flush returns every credit, and the redirect's
lookup takes one of them.

The lookup stream is shown on fetch_valid and fetch_pc in the cycle after each
issue. The direction predictor returns the taken bits of that lookup on
fetch_taken in the cycle after that, the lookup's L2 cycle. Bits 15:0 belong to
block A and bits 31:16 to block A+1.

3.6 Throughput and latency
--------------------------

With pred_ready high and no taken prediction, one lookup issues in every cycle,
which is two blocks a cycle. A taken prediction costs two squashed lookups.
When the queue is empty at the time, a lookup's record is offered four cycles
after its issue, for every target class. The fetch queue's limits are five
cycles for near and mid targets and six for far targets.

4 Prediction
============

4.1 Hits
--------

In L1 a bank compares every way of its set. A way hits when it is valid, its
parity is right, its tag equals the block's partial tag, and, for block A, its
slot is at or above the fetch offset.

The loop carries only the lookup's bank and sets. The lookup PC is taken into
the top's lookup PC register (which drives fetch_pc) at the end of L0, and in
L1 the top sends that PC and the partial tags of both blocks, folded from it,
to every bank. A far target's region read and the tag fold therefore lie
outside the loop.

4.2 Taken select
----------------

In L2 a hit way is taken when its type is jump, call or indirect, or when it
is conditional and the block's taken bit for its slot is high. The bank's
prediction is the taken way with the lowest slot, and among equal slots the
lowest way. The way order is folded into masks before the taken bits arrive,
and the winning way is found in three identical copies, each of which selects
a third of the output fields, so that no winner drives more than 21 bits. A near or mid target is formed by adding the sign-extended offset to
the block's base. A far target leaves the bank as its pointer and low bits.

4.3 Cross-block select
----------------------

In L0' the top takes block A's prediction if it is taken, else block A+1's, else
none. The taken block's far pointer is read from the region table. A record
with no taken branch predicts the sequential path.

The loop's part of this select has its own copy. It finds the banks of
blocks A and A+1 from the top's own lookup PC of L0' rather than from
prd_block, decodes each bank's target bank before the two blocks are merged,
and forms only the steering and both sets of the next lookup. These are zero
when no block is taken, so only early terms (credits, urgent, flush, the L0'
valid bit and CTRL bit 0) gate them in the next-lookup mux. The record, the
lookup PC register and the held target take the full select, which uses
prd_block.

A bank whose CTRL bit 0 is clear makes no taken prediction, so its lookups
touch no pseudo-LRU bit and STATUS does not count them. With the top's CTRL
bit 0 clear every record is not taken. A lookup takes its banks' predict
enables in its L2 cycle and the top's in its L0' cycle, and the top's register
follows its core copy by one cycle.

5 Update path
=============

5.1 Resolution queue
--------------------

Resolutions enter a queue of four entries at the south edge. resolve_ready is
low during a core reset and the sweep, and while the queue is full. It is high
at all other times. The head is prepared in two stages: its bank, set, tag,
slot and offset are computed, and a taken far target is matched against the
region table, which allocates the next entry on a miss. One resolution is
matched and allocated in one cycle, and the table is written at the end of
that cycle, before the next resolution is matched. Two equal far targets in a
row therefore allocate one entry, even when they are sent in consecutive
cycles. The match cycle is two cycles after the transfer at the earliest, and
later when updates ahead wait for their banks. It comes before the update's
write bound, and a lookup whose L0' cycle follows it reads the new region.

The update is then offered to its bank, which takes it when its upd_ready is
high. Updates leave the queue in order. A bank whose update enable is set
takes at most one update every four cycles, or every three when the update
writes nothing, so resolutions to one bank are taken at that rate. With the
enable clear it takes one in every cycle and drops it.

5.2 Update rules
----------------

A bank performs one read-modify-write at a time. It reads all four SRAMs of the
set, finds the way whose valid entry matches the tag and slot, and applies the
first rule that fits.

========================================== ====================================================
case                                       action
========================================== ====================================================
taken, miss                                allocate a victim: valid, hysteresis 1, spare zero
ECO: taken hit, indirect, target differs   ECO, Section 12.3 rows 2 and 3: entry and resolution
                                           both indirect, class or field differs; the first
                                           such resolution keeps the target and sets the
                                           mark, the second rewrites class and field
taken, hit, type, class or field differs   rewrite type, class and field, hysteresis 1
taken, hit, all equal                      hysteresis +1, saturating at 3
not taken, resolution conditional, hit     hysteresis -1; the entry is invalidated at zero
any other case                             no change
========================================== ====================================================

The victim is the lowest invalid way, else the way that the pseudo-LRU tree
names. A resolution that changes nothing causes no write. A write carries both
rows that hold the way and recomputes its parity. Spare bits are kept on every
write except an allocation. ECO: spare bit 0 is the exception; a write for a
taken resolution sets or clears it as Section 12.3 gives, and only the writes
of not-taken resolutions keep it.

A region entry is allocated only for a taken resolution with a far target.
When it replaces an entry that other far entries still point at, those entries
predict the new region's upper bits until their next taken resolution, which
rewrites the field or allocates the region again at the same pointer. ECO: an
indirect entry can need two such resolutions (Section 12.3).

5.3 SRAM port
-------------

Lookups win a bank's SRAM port. An update engine uses the port in cycles in
which its bank is not selected by a lookup. When one of its accesses has waited
eight cycles it raises upd_urgent. The top registers the OR of the eight
bits and issues no lookup in the next cycle, so the access takes place after
at most nine cycles. The top never holds issue in two consecutive cycles. A
flush lookup still issues in the cycle of a hold, so redirects in consecutive
cycles can keep the access waiting longer. A bank with CTRL bit 1 clear takes
updates and drops them, after the resolution queue has allocated any region
entry that they need. A bank applies or drops an update by its update enable
in the cycle in which it takes the update. A top with CTRL bit 1 clear takes
resolutions and drops them as they enter the queue, before any allocation.
Resolutions already queued are still sent.

5.4 Order
---------

The next table gives the outcome wherever requests meet on one resource.

=============================================== ==============================================================
requests                                        outcome
=============================================== ==============================================================
lookup and update on a bank's SRAM port         the lookup wins; the update waits (Section 5.3)
two updates to one set                          applied in resolution order, each reading the other's result
lookup between an update's read and its write   the lookup sees the row before the write
pseudo-LRU from a lookup and an allocation      both are applied, the allocation last
flush and taken prediction in one cycle         the flush wins
redirect during a core reset                    not taken (redirect_ready is low)
redirect during the sweep                       the newest is held and issues after the sweep
region entry replaced while entries point at it those entries predict the new region until rewritten
ECO: the same, for an indirect far entry        it predicts the new region until at most two consecutive
                                                taken resolutions rewrite it (Section 12.3)
ECO: consecutive wrong targets of one entry     the second reads the first's mark and replaces the target
                                                (Section 12.4)
ECO: lookup after a first wrong target          the stored fields, which only the second wrong target's
                                                write changes; a far entry's region can still be replaced
                                                meanwhile (Section 12.3)
ring access to a core register in core reset    the ring side completes; the core copy is written after reset
=============================================== ==============================================================

A resolution's update is written within 32 cycles of the latest of three
events: its transfer, the write bound of the resolution ahead of it in the
queue, and the last flush lookup that selects its bank while it waits. This
time is the update's write bound, and a lookup issued after it sees the
update. The bank alone can take 21 of the 32 cycles: nine blocked cycles for
the read, nine for the write, and three for the engine. The flush lookups
count because one issues even in a hold cycle (Section 5.3), so redirects to
the bank in consecutive cycles can delay the write without limit.

6 Pseudo-LRU
============

Each set has a tree of WAYS-1 bits in flops. With eight ways, bit 0 is the
root, bits 1 and 2 choose within ways 0 to 3 and 4 to 7, and bits 3 to 6 choose
within the pairs. A bit of 0 points to its lower half. The victim is found by
following the bits from the root. An access to way *w* sets every bit on its
path to point away from *w*. With six or seven ways the tree is the eight-way
tree without the missing leaves, and a node left with one child has no bit.
With seven ways bit 6 is absent, so bit 2 chooses between the pair of ways 4
and 5 and way 6 alone.

The winning way of each bank's lookup, the way that gave its taken
prediction, updates its set in L0'. A lookup without a taken way changes
nothing. This includes
lookups that the top later squashes, since the bank does not see the squash.
Each allocation updates its set in the cycle after its SRAM write.

7 Resets
========

7.1 Core reset
--------------

rst_n is taken through a two-flop synchronizer on clk and distributed to the
top's logic and the banks through one register stage in the top, so it acts
at the third rising edge of clk after it falls and ends three edges after it
rises. A transfer taken by a port in the cycles before the reset acts is lost
with it. A core reset clears every valid bit, pointer, counter and state
register, the region table's valid bits and the pseudo-LRU state, stops the
ring handshakes on the core side, and then starts the sweep. Data registers
(queue entries, PCs, region bits, update fields) are not reset. An output
field is therefore undefined while its valid is low, and pred_* and fetch_pc
are judged only with pred_valid or fetch_valid high. During the sweep
every bank writes zero to all 256 rows of its four SRAMs, one row per cycle.
The ring domain is not touched. After the reset the core copy of each CTRL
register holds its reset value until the ring node sends it again (Section 8.4).

The ports close in the first cycle of the reset, the cycle after the third
edge: redirect_ready, resolve_ready and pred_valid are low from then until the
reset ends, and the top offers no bank an update in any cycle with rst high.
Their registers are cleared from the synchronizer, one edge ahead of the
distribution stage, because a register cleared by rst itself would still be
open in that first cycle.

redirect_ready rises at the fourth rising edge of clk after rst_n rises. The
sweep writes its rows at the 4th to the 259th edge, resolve_ready rises at the
259th, and a redirect held through the sweep issues at the 260th.

7.2 Ring reset
--------------

ring_rst_n is taken through a two-flop synchronizer on ring_clk and
distributed through one register stage, so it acts at the third rising edge
of ring_clk after it falls and ends three edges after it rises. A byte that
enters a node from the fourth edge after the rise on is served, and one that
enters at the third is lost. A ring reset clears the ring data registers (a
packet in flight is lost), SCRATCH, CTRL and the ring side of both
handshakes. Each bank and the top also take the distributed ring reset
through a two-flop synchronizer on clk, which clears the core side of both
handshakes two or three clk cycles after the ring side and holds it clear
until two or three clk cycles after the ring reset ends (Section 8.4). The
core copy of CTRL is then at its reset value. Lookups and updates go on.
After the reset the core side sends STATUS again, which asks each node for
CTRL, and each node then sends CTRL again.

7.3 Minimum lengths
-------------------

The next table gives each reset's minimum length at its pin. A reset must be
low at two rising edges of its clock so that the synchronizer sees it even when
the first edge is metastable. Every register behind the distribution stage
resets at one enabled edge, and the bank's clock gate is opened by rst itself.
Two more cycles of margin give four. A core reset needs no ring_clk, since the
ring side sends CTRL again when the core asks for it. A ring reset needs clk,
because it also clears the core side of both handshakes, and the cleared
STATUS request must pass the ring side's synchronizer before the ring side
leaves reset. With every synchronizer's first edge metastable and each crossing at
its bound of 0.9 clk periods (1.0 ns), the distributed ring reset is high at
three rising edges of ring_clk. The core side is clear 5.4 ns after the ring
reset rises, its cleared request reaches the ring side's synchronizer 3.6 ns
before the second of the three edges, the synchronizer holds it at the third,
and the acknowledge takes it at the first edge out of reset. Both sides of both
handshakes therefore leave reset known even when the core reset ends before the
ring reset acts, as it does when both resets fall together.

=========== ========================== =================================
reset       minimum low time           in the other clock
=========== ========================== =================================
rst_n       4 clk cycles (4.44 ns)     1 ring_clk cycle
ring_rst_n  4 ring_clk cycles (20 ns)  18 clk cycles
=========== ========================== =================================

While a reset is held, no port of its domain accepts a transfer
(redirect_ready and resolve_ready are low, pred_valid is low, and ring bytes
entering a node in ring reset are lost).

8 Control ring
==============

8.1 Topology
------------

The ring carries 8-bit data and a frame bit on ring_clk. It enters the top's
node, passes banks 0 to 7 and leaves through one output register of the top.
Each node forwards every byte after one register, so a byte takes ten ring_clk
cycles from ring_in to ring_out.

8.2 Packet format
-----------------

A packet has two bytes. The first carries the frame bit. The next table gives
the header byte.

====== ============================================================
bits   meaning
====== ============================================================
7      1 write, 0 read
6      done: set by the node that served the packet
5:2    node: 0 top, 1 to 8 banks 0 to 7
1:0    register
====== ============================================================

The second byte follows the header in the next ring_clk cycle and carries
write data, or read data on the way back. Every byte with the frame bit is a
header. A node serves a packet whose node field is its own and whose done bit
is clear. It sets done, and for a read it replaces the data byte with the
register's value. A write to ID or STATUS is served and changes nothing. A byte
without frame that does not follow a header is forwarded unchanged.

8.3 Register map
----------------

Every node has the four registers of the next table.

====== ========= ====== ========== ===================================================
reg    name      access reset      meaning
====== ========= ====== ========== ===================================================
0      ID        RO     see text   0xC0 in the top, 0xA0 + bank number in a bank
1      SCRATCH   RW     0x00       no function
2      CTRL      RW     0x03       bit 0 predict enable, bit 1 update enable; 7:2 read 0
3      STATUS    RO     0x00       top: region allocations, bank: taken predictions,
                                   each counted modulo 256
====== ========= ====== ========== ===================================================

8.4 Crossing to the core domain
-------------------------------

CTRL and STATUS live in the ring domain. Each node has two four-phase request
and acknowledge handshakes with two-flop synchronizers. The first carries CTRL
to its core copy. It starts after each CTRL write, after a ring reset, and when
the core asks for it. The second carries the core's counter to STATUS. It
starts when the counter changes and after a core reset, and then asks the ring
side for CTRL. The data of a handshake is held in a register from the request
until the acknowledge.

Each reset clears its own domain's side of both handshakes, and a ring reset
also clears the core side through a synchronizer on clk (Section 7.2). A reset
withdraws a request but never clears handshake data, since the other side can
still capture a withdrawn request up to three of its clock edges later. The
handshakes that follow a reset carry the new values.

After either reset the core side waits 15 clk cycles before its first STATUS
request, by which time the ring side has captured or dropped a withdrawn one
and its acknowledge is low again. That request carries the refresh bit, which
asks for CTRL. From the reset until the ring side acknowledges it, the core
side holds its CTRL acknowledge high and takes no CTRL. A CTRL request that
the reset cut short thus ends without a capture, and the node sends CTRL
afresh once the acknowledge falls. Both handshakes therefore leave a core
reset alone in known states, also when the ring side held unknown values. A
CTRL copy taken from a ring side that was not reset yet returns to its reset
value with the ring reset. The core copy takes CTRL again at most 23 clk and
6 ring_clk cycles and four crossings after the core side leaves reset (60 ns
with the crossings at 0.9 clk periods).

Each edge of a request or an acknowledge passes a crossing, the two flops of
its synchronizer and one register, so one pass takes a crossing and up to
three cycles of the receiving clock. A CTRL write whose data byte enters the
node at the ring_clk edge at which the request for an earlier value rises
waits for that handshake to end and for a new request, which is three passes
into clk and two into ring_clk. A CTRL write is therefore in the core copy at
most 6 ring_clk and 9 clk cycles and five crossings after its data byte
enters the node, or by the resend bound above if the write lands while the
core side holds its acknowledge after a reset and that bound is later, unless
a later write has replaced it. A count that changes at the clk edge at which
a STATUS request rises waits in the same way for three passes into ring_clk
and two into clk. A STATUS read therefore returns
a value that the counter held at most 9 ring_clk and 6 clk cycles and five
crossings before the read's data byte enters the node, also while the counter
keeps changing, outside resets. After a ring reset STATUS reads 0x00, and
during a core reset and after it the count from before the reset, until the
refresh STATUS reaches the node: its request rises at the 16th clk edge after
the core side leaves reset, and the node loads STATUS at most 3 ring_clk
cycles and one crossing later. The bound above holds from then on. With each
crossing at its bound of 0.9 clk periods (Section 9.1), the CTRL and STATUS
bounds are 45.0 ns and 56.7 ns, and the refresh STATUS reaches the node
33.8 ns after the core side leaves reset, at 200 MHz ring_clk and 900 MHz
clk.

9 Clocks, modes and scan
========================

9.1 Clocks and modes
--------------------

The next table gives the clocks in each mode. The clocks are asynchronous.

========== ================= ================ ==================================
clock      func              shift            domain
========== ================= ================ ==================================
clk        1.111 ns, 900 MHz 10 ns, 100 MHz   everything but the ring nodes
ring_clk   5 ns, 200 MHz     10 ns, 100 MHz   ring nodes, CTRL, SCRATCH, STATUS
========== ================= ================ ==================================

In functional mode test_mode and scan_en are 0. In shift mode both are 1.
Every flop is a scan flop and every reset is synchronous. Crossings are
bounded by a maximum delay of 0.9 clk periods (1.0 ns in func mode) with the
hold check cut.

9.2 Bank clock gate
-------------------

Each bank gates clk at its root with one integrated clock gate. Its enable is
the OR of these terms: rst, lkp_wake, upd_valid, the L1 and L2 valid bits, a
pending pseudo-LRU write, the update engine's busy state, the sweep, the
synchronized CTRL request, the core-side CTRL acknowledge, a pending STATUS
send, the STATUS request, the synchronized STATUS acknowledge and the
synchronized ring reset. The three synchronizers that feed the enable are the
only registers on the ungated clock. The top sets lkp_wake for
every cycle in which it may issue. The register also takes redirect_valid
from the pin, so in the cycle after a redirect, when the flush lookup issues,
lkp_wake is high and a stalled bank finds its clock running.

Register groups of four or more flops that share an enable are gated by
synthesis with the same cell. At the top this covers the register arrays
(the 64 rows of the region table, the resolution queue and the record queue),
whose flops are counted one by one. In the bank the arrays are left to the
root gate, because the pseudo-LRU row enables are decoded late from lkp_sel.

9.3 Clock trees
---------------

Inside a bank, the SRAM clock pins hang on the register tree behind the root
gate, and the prediction registers take their clock one buffer late, because
they capture the late taken bits.

At the top, the tool's tree clocks the top's own registers and clock gates,
with its own balancing of the gated branches. Placement keeps the clock
gates' output nets out of repair, and the tree stage frees them, so that
every gated branch starts at its gate. The eight bank clock pins are taken
off that tree and get one of their own from the clock port: a buffer at the
port, one at the middle of the spine, and a binary tree along the spine to
the four bank columns, each of which feeds its north and its south bank. The bank's timing
view puts its registers a fixed latency behind its clock pin, so delay
buffers at the middle of the spine, or ahead of the top's own tree, bring the
banks' registers level with the top's mean register latency.

9.4 Scan
--------

Each chain stays in one clock domain and one partition and holds at most 600
flops. A bank has five chains on clk and one on ring_clk. The top has its own
five and one. The top's scan_in and scan_out bits 5:0 are its own chains, and
bits 6b+11:6b+6 are those of bank b.

10 Floorplan and power grid
===========================

10.1 Bank
---------

The bank is drawn as a north bank in R0, with every pin on its south edge,
which faces the spine. Its four SRAMs (16.72 by 84 um, pins on the west edge
on M4) stand R0 in a row along the north edge, metadata and target SRAM of
half 0 first, then half 1. A logic column of about 17 um lies on the west,
pin side of each. Read data leaves each SRAM at its lower end, next to the
compare logic, and the strip between the SRAMs and the pin edge holds the
select path, the output register and the update engine. Thirty-six spare
gates (NAND2, NOR2 and inverters, inputs tied) are spread over the bank for
the late change.

The bank routes M1 to M6. Its grid has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch over the core and the SRAMs, and the supply pins on the M6
straps.

10.2 Top
--------

The top is twice as wide as it is tall. Banks 0 to 3 stand in the north row
from west to east in R0, and banks 4 to 7 in the south row from east to west
in MX, so every bank's pins face the spine and blocks A and A+1 are always
neighbours. The spine between the rows holds all top logic. Fetch, redirect
and record ports lie on the west edge, resolution ports on the south edge in
the middle channel, ring and test ports on the east edge, and clocks and
resets on the north edge in the middle channel.

The top routes to M7 and carries power on M8 and M9 straps (1.6 um wide, 25
um pitch). Each bank's M6 straps are joined from M7 straps laid over the
bank. The chip's bumps are modelled as sources on the M9 straps every 50 um in
both directions.

10.3 Sizes
----------

A bank's width follows from the 2:1 outline. With bank width *w*, height *h*,
spine *s* and channel *c*, the top is 4w + 3c wide and 2h + s tall, so
w = h + (2s - 3c)/4. With s = 44 um and c = 11.66 um this gives w = h + 13.3
um. The next table gives the outlines. The cell areas come from the bank
placement run of the commit that introduced this section (runs/).

============================= =================== ===================================
item                          value               derivation
============================= =================== ===================================
bank cells after synthesis    24,440 (WAYS 7)     2,717 um2, 2,430 flops, 259 gates
bank SRAM area                5,618 um2           four 16.72 x 84 um macros
bank outline, first           134.784 x 120.96 um (2,717 + 5,618) / 0.54, w = h + 13.3
bank utilization, routed      56.1 %              3,450 um2 of cells after routing
bank outline, second          136.512 x 123.12 um (3,450 + 5,618) / 0.54, w = h + 13.4
bank utilization, routed      54.2 %              3,411 um2 of cells, run 27
top outline                   581.04 x 290.52 um  4 banks and 3 channels of 11.66 um
spine                         43.20 um            at least 40 um for the spine wires
============================= =================== ===================================

The first outline was sized from the placed cell area. Routing added buffers
and repair cells, so the routed bank stood at 56.1%, and the second outline
is sized from the routed cell area. Its width and height stay on the
0.432 um and 2.16 um grids.

The next table gives the bank's cell counts for each legal WAYS. The first
synthesis (mapped for area) set WAYS to 7, the count nearest the planned
21,000. The current synthesis maps for delay and counts about 2,150 buffers
that the floorplan stage removes, so its counts are higher.

====== ================= ===================
WAYS   first synthesis   current synthesis
====== ================= ===================
6      17,028            21,705
7      19,714            24,440
8      23,765            27,891
====== ================= ===================

The spine carries about 700 west to east wires. M7 is vertical, so they run
on M4 and M6, and the taken bits and the loop buses are kept on M6.

11 Timing budgets
=================

11.1 Loop and taken bits
------------------------

The next table gives the budgets of the two paths that cross the partition
boundary inside one cycle, at SS with 5% derates and 35 ps of uncertainty
(1,076 ps usable).

======================================= =========== =========== ======================
leg                                     estimate    budget      bank port delay
======================================= =========== =========== ======================
bank register to prd_* pin              100 ps      187 ps      output 0.80 T
prd_* pin to lkp_* pin in the top       450 ps      613 ps
lkp_* pin to SRAM address, with setup   185 ps      276 ps      input 0.72 T
fetch_taken to the bank pin             670 ps      722 ps      input 0.65 T
bank pin to the output register         185 ps      354 ps
top lookup PC register to lkp_pc and    350 ps      611 ps      input 0.55 T
lkp_tag* pins
bank pin to the read register           250 ps      465 ps
======================================= =========== =========== ======================

The taken bits leave the predictor at 390 ps and cross up to 560 um of spine,
about 280 ps with strong repeaters on M6. The 52 ps above that estimate is
margin. The lookup PC and tags follow the address by one cycle. Their estimate
is the lookup PC register's clock to output (50 ps), the tag increment and
fold (150 ps) and 300 um of spine (150 ps).

The earliest change on lkp_sel and lkp_set* comes from a top register through
the next-lookup mux, at least 44 ps after the mean clock. That is their minimum
input delay, which covers the SRAM's address hold inside the bank. Every other
bank input has a minimum input delay of zero.

11.2 Other bank ports
---------------------

The remaining bank ports get the delays of the next table, as fractions of
the period of their clock.

=========================================== ====== ==========================================
ports                                       delay  reason
=========================================== ====== ==========================================
lkp_wake                                    0.30   from a top register near the bank
upd_* inputs, rst, scan_in (clk chains)     0.40   from the resolution queue in the spine
upd_ready, upd_urgent                       0.60   into the top's dispatch and issue logic
ring ports, scan chain 5                    0.40   of ring_clk, one hop to the next node
every port in shift mode                    0.40   of 10 ns
=========================================== ====== ==========================================

11.3 Top test ports
-------------------

In shift mode every top port has the plan's 4 ns. In func mode scan_en holds
every chain still. scan_in and the scan controls keep an input delay of 0.40
T there, and scan_out an output delay of 0.10 T: the last flop of a west
bank's chain is 580 um from the east edge, its scan_out reached the port
about 800 ps after the mean clock in run 41, and nothing samples it in func
mode.

In func mode the setup check through the banks' scan_in pins is a false path
(constraints/btb_top.sdc). Each of these pins, the ring chain's included,
reaches only buffers and inverters and then the SI pin of its chain's first
flop, whose SE is scan_en through buffers and so 0, and that flop loads D.
Besides its SI setup arcs conditioned on SE, the scan flop's Liberty has one
without a condition, which OpenSTA times in spite of the case analysis. make
scan-inputs (scripts/check_scan_inputs.py) proves the structure on the bank
netlist and fails otherwise. It is a step of make signoff, and CI runs it on
good and bad netlists in tests/cases. Hold through these pins stays timed in
both modes, and the timing views, written with the scan controls free, leave
the false path out.

11.4 Taken bits into the far banks
----------------------------------

The path from fetch_taken into a far bank's prediction registers crosses
both levels, so its budget is judged in flat timing. The next table gives
its parts at SS in func mode into u_bank4's prd_target[20] register, as
flat timing measured them on runs 63 and 65 (bank run 63 in both), and the
figures that close it with 10 ps of slack. Times are arrivals after the
launching clock edge at the clock port.

=========================================== ============ ============ ==============
part                                        run 63 (ps)  run 65 (ps)  to close (ps)
=========================================== ============ ============ ==============
top clock reference (mean register arrival) 499.5        518.0        518.0
input delay                                 390.0        390.0        390.0
port to bank pin (port buffer and trunk)    388.1        319.1        291
bank input buffers                          62.3         58.8         45
pick to prediction register                 232.3        287.8        250
arrival                                     1,572.2      1,579.7      1,494.0
prediction register clock                   437.2        465.7        465.7
required (period, uncertainty, setup)       1,478.3      1,506.8      1,506.8
slack                                       -93.9        -72.8        +12.8
=========================================== ============ ============ ==============

Run 65 holds the trunks on M6 (runs/prd_clock.rst). Most of the trunk's
delay is in its eight repeaters, not in its wire: with the bank's
fetch_taken pins 37 um nearer the port (run 68) the trunk to the far bank
was 1.3 ps shorter at global route, while inverters in place of the buffers
took 28 ps off it (run 70). The bank's part is closed by its placement. The
pick, its input buffers and the prediction registers are fenced just inside
the pins, which took the bank's part of the path 44 ps closer after
detailed route (run 69 against run 63, runs/taken_cone.rst). Together these
leave about 5 ps to find in the bank. The prediction registers' clock stays
where run 63 put it, because the paths that leave them had 7 ps of slack at
the top.

Run 74's top after detailed route, timed flat with bank run 73
(runs/bank_port_budgets.rst), has the trunk at 306.3 ps and the bank from
pin to register at 273.4 ps, so the arrival (1,486.1 ps) is inside the
figure that closes the path. It still misses by 55.7 ps, because run 73's
prediction registers are clocked at 439.9 ps, 25.8 ps earlier than run
63's, and the pick's touch_way registers, which are not clocked late, now
hold the worst endpoint. The clock of both register groups is therefore
the next part to close.

Each of the pick's 65 registers now takes its own depth of delay buffers on
the clock, set from flat timing by scripts/late_clock.py (make late-clock):
later by the worst input miss of the eight copies plus 10 ps, earlier than
its smallest output slack less 10 ps, and within its smallest hold slack at
SS and FF less 10 ps. In the bank alone no depth closes these registers,
because the 0.73 T and 0.83 T budgets leave the pick and the path to the
prediction outputs 0.44 T together and they need about 100 ps more. In
flat timing the hold bound at FF limits most shifts to 20 to 35 ps. Bank
run 78 on depths from run 74 times flat at -44.6 ps at SS with run 76's top
(-57.5 ps with run 73), and four prediction outputs without room on the
output side then fail by up to 22.1 ps (runs/late_clock.rst).

Note that the banks' registers are clocked 40 to 60 ps before the top's
mean (the prediction register above at 465.7 ps against 518.0 ps in run
65), so every path from the top into a bank starts that much behind. The
bank budgets of Section 11.5 are taken from flat timing for that reason.

11.5 Bank budgets from flat timing
----------------------------------

The budgets of Sections 11.1 and 11.2 were first estimates, and flat timing
of the assembled top showed them wrong in both directions: lkp_wake arrived
up to 102 ps after its budget while the bank had about 200 ps to spare
behind it, and upd_ready was needed 200 ps earlier than its budget while
the bank delivered it more than 250 ps early. Each budget is now taken from
the worst of the eight placed banks in flat timing of run 65 (bank run 63)
at SS in func mode, with 10 ps of margin for the bank, and rounded up to
0.01 T. The lookup ports get a budget for each port name, because the top
drives lkp_sel, lkp_set0 and lkp_set1 from different logic, and the latest
lkp_sel arrives 69 ps before the latest lkp_set0. One budget for all three
held the bank's lkp_sel path into the SRAM address to lkp_set0's arrival.
An input budget is the latest arrival plus the margin. An output budget is
the earliest required time less the margin. The next table gives them; the
bank's SDC and sign-off configuration hold the same values.

===================== ========= ============= ============== ===========
ports                 direction first budget  measured worst new budget
===================== ========= ============= ============== ===========
fetch_taken           input     0.65 T        797.0 ps       0.73 T
lkp_sel               input     0.72 T        760.6 ps       0.70 T
lkp_set0              input     0.72 T        829.3 ps       0.76 T
lkp_set1              input     0.72 T        804.9 ps       0.74 T
lkp_pc                input     0.55 T        607.8 ps       0.56 T
lkp_tag0              input     0.55 T        656.6 ps       0.60 T
lkp_tag1              input     0.55 T        643.8 ps       0.59 T
lkp_wake              input     0.30 T        435.2 ps       0.41 T
upd_* inputs          input     0.40 T        460.3 ps       0.43 T
rst                   input     0.40 T        422.0 ps       0.40 T
prd_*                 output    0.80 T        171.2 ps       0.83 T
upd_ready, upd_urgent output    0.60 T        209.2 ps       0.79 T
===================== ========= ============= ============== ===========

For an output, the measured figure is the latest time after the clock at
which the top can still take the pin, and the budget leaves the bank that
figure less 10 ps. make budgets checks every bank copy against these
budgets (doc/bank_budgets.rst). Note that the taken bits and the loop do not
close inside them: the bank's own timing against the new fetch_taken, lkp_*
and prd_* budgets is short by about the flat timing miss, and that is where
closure continues (Section 11.4).

12 Late change
==============

12.1 Scope
----------

After sign-off, indirect entries replace their target only after two
consecutive wrong-target resolutions. The change is made as an ECO on the
routed bank with the spare gates of Section 10.1. The frozen RTL (rtl/), the
reference model and the testbench describe the baseline until the change is
applied to them as a patch. Sections 2.3, 5.2 and 5.4 refer here in rows and sentences marked
ECO. The top, the bank ports, the lookup pipeline, the pseudo-LRU, the sweep
and the ring do not change.

12.2 First-miss mark
--------------------

Spare bit 0 of the metadata word is the first-miss mark. An indirect entry's
first wrong-target resolution sets it, and the next wrong-target resolution
of the same entry finds it set and replaces the target. The mark records that
a miss happened, not which target missed, because the word has no room for a
second target. Any second wrong target therefore replaces the stored one,
whether or not it equals the first.

The rows of Section 12.3 set and clear the mark. Apart from them, only the
sweep writes it (as zero, with every row). Lookups, ring accesses and
resolutions dropped by an update enable leave it as it was, and the ring
cannot reach an entry, since its registers are ID, SCRATCH, CTRL and STATUS
(Section 8.3). Spare bits 3:1 keep the baseline rule and stay zero.

The parity bit covers the mark. In the frozen RTL the lookup's and the update
engine's parity checks take the XOR of all 32 bits, and the engine computes
the parity over new_body, bit 0 included, so neither check changes. Row 2 sets
bit 0 and writes hysteresis 1, so it changes the parity bit when it starts from
hysteresis 1 or 2, and keeps it from hysteresis 3, where bits 6 and 0 both
change. With tag and slot zero, for example, 0x8000_0620 and 0x8000_0640
become 0x8000_0631, and so does 0x8000_0670, whose parity bit was already set.
A row 2 write that kept the old parity bit would therefore leave an invalid
word only from hysteresis 1 or 2.

A valid word with the mark set is an indirect entry with hysteresis 1. Row 2
sets the mark with hysteresis 1, row 7 writes nothing, row 6 at hysteresis 1
invalidates the entry, and every other row clears the mark. Conditional, jump
and call entries therefore always hold a clear mark and follow the baseline
rules. An invalidated word may keep its mark, but it is never matched, and the
allocation that reuses the way writes its spare bits as zero.

12.3 Update rules
-----------------

A resolution hits entry E as in Section 5.2: E is valid with right parity, its
tag and slot match, and no lower way matches. A branch at another PC with E's
bank, set, slot and partial tag (an alias) also hits E and counts as E's branch,
because the bank cannot tell the two apart. A wrong-target resolution of E is
taken, has type indirect while E has type indirect, and differs from E in
class or target field. A correct-target resolution is taken and equals E in
type, class and field.

The class is part of the target, since for one branch it follows from the
target (Section 2.4). An indirect branch that alternates between a near and a
far target is a case the rule is made for. A type difference is not a wrong
target: the entry holds another branch or the code has changed, and it is
rewritten at once as in the baseline. The rule follows resolve_type. An
indirect call reported as type call is rewritten at once like any call,
because the bank cannot tell it from a direct call, and one reported as type
indirect follows the rule.

The next table replaces the table of Section 5.2 in the changed design. The
bank applies the first row that fits.

=== ============================================ ===============================================
row case                                         action
=== ============================================ ===============================================
1   taken, miss                                  allocate a victim: valid, hysteresis 1, spare
                                                 bits zero (mark clear)
2   taken, hit, entry and resolution indirect,   first wrong target: keep type, class and field;
    class or field differs, mark clear           hysteresis 1; set the mark
3   taken, hit, entry and resolution indirect,   second wrong target: write the resolution's
    class or field differs, mark set             class and field; hysteresis 1; clear the mark
4   taken, hit, type, class or field differs     rewrite type, class and field, hysteresis 1;
                                                 clear the mark
5   taken, hit, all equal                        hysteresis +1, saturating at 3; clear the mark
6   not taken, resolution conditional, hit       hysteresis -1; the entry is invalidated at
                                                 zero; mark kept
7   any other case                               no change
=== ============================================ ===============================================

Rows 1, 6 and 7 are the baseline's. Row 4 is the baseline rewrite, which an
indirect entry reaches only through a type difference, and row 5 is the
baseline raise with the mark cleared.

Writes. Rows 1 to 4 and 6 always write the word, and row 5 writes it below
hysteresis 3. Each write carries both rows of the way's half and recomputes
the parity. Row 2 always changes the word, because it sets the mark, so it is
a write even at hysteresis 1, and it writes its target row back as it was
read. Row 5 at hysteresis 3 writes nothing, and the mark is clear there.

Hysteresis. Rows 2 and 3 set the hysteresis to 1 from any value, as the
baseline rewrite does. An indirect entry at 3 that meets a wrong target
therefore drops to 1 and keeps its target, and the correct-target resolution
after a first miss is always a write (1 to 2), which clears the mark. An
indirect entry's hysteresis matters only to row 6.

Count. Misses are counted per entry, over the resolutions that the bank
applies to it, because the rule concerns one branch's target and the engine
writes only the word of its own way. Resolutions of other entries of the set
do not break the count, since each read-modify-write writes the other ways'
words back as it read them. A run of wrong targets ends at a correct-target
resolution, at the replacement (the next wrong target is a first miss again),
at a taken resolution of another type (row 4, in either direction), when the
entry is victimised or invalidated, and at a core reset. A victimised branch
is allocated again at its next taken resolution with that target (row 1), and
a marked entry is invalidated by its first not-taken conditional resolution
(row 6). Not-taken resolutions of type jump, call or indirect (row 7) and
resolutions dropped by an update enable neither end nor continue a run, and a
mark does not age.

Far targets. A far entry's target is read through the region table, and the
resolution queue allocates a region entry before the bank sees the update
(Section 5.1). A region allocation can therefore change what a far entry
predicts while its fields stay as they are. When the region entry that a far
indirect entry points at is replaced, the entry predicts the new region's
upper bits with its own low bits, and at most two consecutive taken
resolutions of the branch correct it. The first suffices when it finds the
mark set (row 3), or when it allocates its region again at the entry's
pointer, which makes the field equal (row 5). Otherwise the first sets the
mark (row 2) and the second rewrites the entry (row 3).

The replacing allocation can be the resolution's own. A far wrong target in a
new region replaces the entry's own region when the allocation pointer stands
at the entry's pointer. After a first wrong target the entry then predicts
neither the old target nor the new one, until its next taken resolution
rewrites it (row 3, since the mark is set). After a second wrong target the
same holds from the allocation to the bank's write.

Lookups. A lookup predicts the stored fields, with a far entry's upper bits
read from the region table. A first wrong target changes no stored field, so
the entry goes on predicting its old target, except where a region
allocation intervenes as above. A lookup issued after the second wrong
target's write bound (Section 5.4) predicts the new target. No prediction
field carries the mark.

12.4 Order
----------

The bank takes one update at a time. upd_ready rises only once the engine is
idle again after its write, so an update reads the row that the one before it
wrote. The next table gives the outcome wherever the change meets other
requests.

=============================================== ==============================================================
requests                                        outcome
=============================================== ==============================================================
two resolutions of one entry back to back       the second is taken after the first's write and reads its
                                                mark: wrong then wrong replaces the target; wrong then
                                                correct keeps the old target, hysteresis 2, mark clear;
                                                correct then wrong keeps the old target, hysteresis 1, mark
                                                set
lookup of the set between a first miss's read   the stored fields; a far entry's region may have been
and write, or after it                          replaced by the resolution's own allocation (Section 12.3)
lookup of the set between a second miss's read  the stored fields; a lookup issued after the write predicts
and write                                       the new target
miss whose read or write waits on lookups       only the time of the write changes; the engine holds the
(upd_urgent)                                    row it read, and nothing else writes the bank's SRAMs
                                                meanwhile
resolution in flight at a core reset            lost with the reset; the sweep writes zero to every row and
                                                so clears every mark
sweep and resolutions                           they never meet: the bank holds upd_ready low until the
                                                sweep has ended
top's update enable clear                       the resolution is dropped as it enters the queue, allocates
                                                no region entry and counts neither way
bank's update enable clear                      the bank drops the update whole and it counts neither way;
                                                the queue has already allocated its region entry, if a far
                                                target needed one, and the top's STATUS counts it
bank's update enable switching as an update is  the update is applied whole (mark, class and target
taken                                           together) or dropped whole, by the enable in the cycle of
                                                the take (Section 5.3)
ring access or ring reset during a miss         no effect on any entry
pseudo-LRU                                      rows 2 and 3 are not allocations and write no tree bit;
                                                lookup touches go on as in Section 6
=============================================== ==============================================================

12.5 Implementation in the update engine
----------------------------------------

The change lies in btb_update_engine, in the new word of the written way
(new_body, new_meta and new_target), and in no other module. Rows 2 and 3 are
cases of the baseline rewrite term (req_taken & hit & ~same). The engine
forms three terms, with its own names::

    retain  = hit & (old_type == 2'd3) & (req_type == 2'd3) & ~old_spare[0]
    first   = rewrite & retain
    replace = req_taken & ~retain

first is row 2 exactly. replace selects type, class and target field. It
leaves out the ~same factor of rewrite, because where retain holds and the
entry equals the request in type, class and field, the old and the new
fields are equal, so either side of the select gives the same word. The
select then waits only for the hit, the old type and the old mark behind the
way select, and never for the 36-bit compare. The bounded task direct of
make eco-check (verification plan, Section 9.4) shows that the engine gives
the same outputs as with the select replace = req_taken & ~first.

The new word changes in three places, as the next table shows.

========================== ================================== ==========================================
field of the new word      baseline                           changed design
========================== ================================== ==========================================
type, class, target field  the request's when req_taken,      the request's when replace, else the old
                           else the old word's                word's
spare bit 0                zero when allocate, else the old   first when req_taken, else the old bit
                           bit                                (allocate implies ~first)
parity                     ^new_body                          ^new_body[30:1] ^ new_body[0]
========================== ================================== ==========================================

The parity keeps its function. Bit 0 enters at the last XOR, since first
settles after the compare and the other 30 bits of the body do not depend on
it. The hysteresis logic does not change, since for a taken hit that is not
all equal it already gives 1. Valid, tag, slot and spare bits 3:1 do not
change. need_write does not change either: rows 2 and 3 fall under the rewrite
term, and row 5 after a mark under the raise term, because a marked entry has
hysteresis 1 (Section 12.2). The sequence, the port requests, the SRAM write
enables, fill_alloc, the pseudo-LRU and the whole top stay as they are.

The plan's target write enable is not touched. The metadata and target SRAMs
of a half share one write enable (sram_we in btb_bank), so gating it for row 2
would also drop the metadata write that sets the mark. The engine holds the
whole target row it read, and row 2 writes it back unchanged.

The plan's merge logic of one way is the new word of the written way, which
every word position of the merge takes. If synthesis has folded the select
into each word position (as chosen & req_taken), the change must be made at
all four positions, which serve ways 0 to 3 and 4 to 6. The mark enters the
word ahead of its parity (new_meta bit 4), never on the merged or registered
word.

On the routed bank the change is made from existing nets by
flow/btb_bank/eco_patch.py. In the netlist the two class bits of the new
word feed both the parity tree and the four word positions. The cells
between the select and that fork keep the taken bit, so the tree keeps
the baseline's parity, and a copy of each cell on the new select drives the
word positions. The parity of the new word is then the tree's output XOR
two changes, each formed beside the tree::

    class change = req_taken & retain & (^req_class ^ ^old_class)
    bit 0 change = first, or old_spare[0] where a taken hit clears it

The next table gives the gates that the script builds on run 73's bank.

================================ ======= ===================================================
part                             gates   structure
================================ ======= ===================================================
rewrite, inverse                 1       NAND2 of the taken bit and the compare, which run
                                         73's netlist holds only in its true form
retain                           7       NAND2, NOR2 and INV from hit, old type, request type
                                         and old spare bit 0
first                            1       NOR2 of retain and the inverse rewrite net
replace, both polarities         2       OA21 and OAI21 of the two halves of retain and
                                         the taken bit
select buffers                   4       BUFx6f, at most 18 of the 68 select pins each,
                                         grouped by bit
class bits, data side            4       copies of the NOR2 and AO21 of each class bit on
                                         the new select
spare bit 0                      2       first, or the old bit when not taken
parity                           11      class change (5), bit 0 change (4), their XNOR and
                                         one XOR2x2 after the tree, ahead of the four word
                                         positions
================================ ======= ===================================================

A gate behind the SRAM read is a new SLVT cell placed at the centre of its
pins, since the read leaves about 250 ps to the write data registers (run
75). Only the inverter of the request type, which a register drives, may go
on a free spare gate of Section 10.1 within 25 um. Where a netlist holds
one of the six terms only in its true form, an inverter is added for it.
Where it holds the old word's type bit 1 or class bit 1 of the hit way only
inside a compare with the request's bit, as run 80's bank does, the script
takes a net that equals the term wherever the request is indirect, which is
all that retain needs, or the class compare itself, and then forms the class
change as rc0 ^ oc0 ^ (oc1 ^ rc1), one XOR fewer. On run 80's bank the
script builds 31 gates.
The select settles behind the SRAM read, where the baseline's was a
register, and the frozen cells of the target and class selects and the
merge behind it are small RVT cells. The stage therefore lets timing repair
resize the cells of the edited cones (from the new gates to the registers,
and the drivers of the gates' inputs) and holds every other cell. It adds
no buffer. Run 71, with the select on first from x1 and x2 gates, failed
setup at SS by 601.8 ps. Run 75, with the select through the parity tree
and spare x1 RVT gates on long wires, failed by 443.1 ps, and run 77, with
the structure above but no resizing, by 154.4 ps. The timing of this structure
is known only once the routed bank with the change is signed off (design
review L8).

12.6 Directed tests
-------------------

The testbench must have the directed tests of the next table, in a run of
their own (+test=late). Each works on one branch at PC *p*. A probe is a lookup
of *p*'s block with taken bits that make the entry the prediction, issued
after the write bound (Section 5.4) of every resolution sent before it. When
each resolution is sent at least 33 cycles after the one before and no
redirect other than a probe's comes between them, that is 33 cycles after the
last transfer. A, B, C, D and J are targets of one class unless the table
says otherwise. "A; B" means taken resolutions of type indirect sent in that
order, each followed by a probe. In D15 and D17 the resolutions of other
branches are taken far jumps in other sets. The expected outcome is the
probed pred_target, or no taken branch at *p*. "Q with A's low bits" means
the upper bits of region Q with bits 27:2 of A.

==== ========================================================= ================================================
id   stimulus                                                  expected probes
==== ========================================================= ================================================
D1   A; B; B                                                   A, A, B
D2   A; A; A (hysteresis 3); B; A; B; B                        A, A, A, A, A, A, B: the correct A clears the
                                                               mark
D3   A; B; C; D; D                                             A, A, C, C, D: the second wrong target replaces
                                                               whatever it is, and the replacement clears the
                                                               mark
D4   near A; far F; far F, and the same for near to mid, mid   A, A, F: class and field are kept together
     to far and far to near
D5   A; B; jump J; indirect C; D                               A, A, J, C, C: type rewrites act at once and
                                                               clear the mark
D6   A in a set with six other branches; B; a resolution       A, A, A, B: the other ways' writes keep the
     that hits each other entry; B                             mark
D7   A in a full set; B; allocations that make A's way the     A, A, no branch, B, B: the mark left with the
     victim (tree order as in the victims run); B; C           entry
D8   A; then B and B in consecutive cycles, with redirects to  the last redirect's lookup shows A (no write
     p's block in every cycle for 40 cycles from the first     while the redirects run); then lookups of p show
     B's transfer (upd_urgent rises, and a flush lookup takes  A up to the second write and B from then on,
     each hold cycle); on a second branch q in another bank,   never A after B; final probes B at p and A at q
     A; then B, A, B in consecutive cycles
D9   A; B; not-taken resolutions of type indirect, jump and    A, A, A, A, A, B: not-taken resolutions other
     call at p; B                                              than conditional ones keep the mark
D10  A; B; not-taken conditional resolution at p; B            A, A, no branch (hysteresis 1 invalidated), B
                                                               (allocated)
D11  D1 and D2 in every way 0 to 6 of one set in each bank     as D1 and D2 in every way; the probe after a
                                                               first miss hits, so the parity is right, with
                                                               row 2 written from hysteresis 1 (D1), 3 and 2
                                                               (D2)
D12  a conditional, a jump and a call, each with a class       each rewritten by one taken resolution, also at
     change and a field change, at hysteresis 1 and 3          hysteresis 3, as in the baseline
D13  A; B; bank CTRL bit 1 clear; B; bit 1 set; B, then the    A, A, A, B: the dropped resolution does not
     same with the top's CTRL bit 1; each CTRL write given     count
     time to cross (Section 8.4)
D14  A; B; core reset; A; C                                    A, A, no branch, A, A: the sweep cleared the
                                                               mark
D15  core reset; far A in a new region R (index 0); 64         A; Q with A's low bits after the 64 and after
     resolutions of other branches, each in a new region, the  the first A (R returns at index 1, so the field
     last of which replaces R at index 0 with region Q; A; A   differs); A after the second A
D16  near A; far F in a new region; far F; then on a second    A, A, F at p; A, G, G, G at q; STATUS counts
     branch q, near A; far G and G in consecutive cycles, in   one allocation for the first F and none for the
     a new region; far H at q with q's bank CTRL bit 1 clear,  second, one for the two G, one for H and none
     and far K at q with the top's CTRL bit 1 clear, H and K   for K
     in new regions; the top's STATUS read after each step
D17  core reset; far A in a new region R (index 0); 63         A, A, S with A's low bits (baseline B), B; in
     resolutions of other branches, each in a new region       the second case A, A, A, then a lookup issued
     (allocation pointer back at 0); far B in a new region S,  two cycles after C's transfer shows C's region
     with B[27:2] unlike A[27:2]; B. Then the same up to the   with A's low bits, and the probe shows C
     63, with near B as the first wrong target and far C in a
     new region as the second, the queue and bank otherwise
     idle
D18  A; B; taken indirect with target A at an alias of p       A, A, A, A, B: the alias counts as p's branch
     (another PC with p's set, slot and partial tag); B; B     and ends the run
==== ========================================================= ================================================
