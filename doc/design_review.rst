.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=========================
Idabel-BTB design review
=========================

1 Scope
=======

The plan was worked through by concrete cases: counts against the floorplan,
timing budgets across the partition boundary and the corners, the clock and
power plans, and the design's own hazards. Each row below gives the failing
case, its severity, the fix now in the specification, and the bench run,
assertion or flow run that covers it. A cover that does not exist yet is named
as open.

2 Findings
==========

The next table holds every finding. Rows R1 to R9 come from the first review
of the plan, rows S1 to S3 from a second reading, and rows F1 to F20 were found
while the specification was written and in the runs that followed. Rows L1 to
L11 were found while the late change (specification Section 12) was written.
Their fix column starts with "settled" where the fix is complete in the
specification. A cover named "late run" is a case of the +test=late run of
the patched bench, which passes at both levels on the patched copy
(verification plan, Section 9.2). Rows R-L1 to R-L6 and
A-1 to A-7 come from a reading of the late change by a reader who had no part
in it, given only the requirements, specification Section 12 and interface
Section 4. R-L rows are faults, and A rows are cases that the text allowed to
be read two ways. Each of them is settled in the documents, and its cover is a
directed test of specification Section 12.6.

==== ============================================ ======== ============================================== ==============================================
id   failing case                                 severity fix or reason for none                         cover
==== ============================================ ======== ============================================== ==============================================
R1   four record entries allow four lookups in    high     six credits and six entries, pred_ready        workload run (blocks_per_cycle 2.000);
     six cycles, 1.33 blocks a cycle                       registered, credits returned from a register   backpressure run
                                                           (spec 3.5)
R2   after power-up the clock gate's enable is    high     enable is the OR of rst, lkp_wake, upd_valid   stall run; every run's start from reset; port
     low, so the gated flops never see reset; the          and the busy terms through the gate's own      skew at sign-off is open until routing
     last lookup before a stall loses its                  latch (spec 9.2)
     pipeline edges
R3   a flush into gated banks loses its lookup    high     lkp_wake also takes redirect_valid at the pin  flush run: a redirect at each offset after a
                                                           (spec 9.2)                                     stall
R4   a redirect during reset or the sweep has no  high     dropped in reset; the newest during the sweep  resets run: a redirect in every cycle of reset
     outcome                                               is held and issues after it (spec 3.4)         and sweep
R5   a direct entry with a wrong target is never  medium   a taken hit whose type, class or field differs updates run: 70 far regions, partial-tag
     repaired                                              is rewritten; regions allocated only by taken  alias, rewrites
                                                           far resolutions (spec 5.2)
R6   the kit's SRAM model ORs writes and gives X  medium   write-replace model for simulation; the read   four-state run (make fourstate): no unknown
     after an edge with ce_in low                          register loads only after a read               control bit in 3,000 cycles after both resets
                                                                                                          at their minimum length; see F7
R7   the spine has only M4 and M6 for west to     medium   spine of 44 um, OR-merged prediction buses, M6 top global route run 40: no overflow after
     east wires                                            kept for the taken bits and the loop           extra iterations; runs 64 and 65: no overflow,
                                                                                                          14.7% of the top's routing used; routed
                                                                                                          picture in runs/; global-route usage map
                                                                                                          of run 65 (make congestion,
                                                                                                          runs/btb_top_congestion.png): no GCell over
                                                                                                          100%, the hottest at the spine's middle
R8   the kit's SRAM view gives 2.55 mW, not 4 mW  medium   1.45 mW added to each SRAM in the bank's       sign-off IR of bank run 63 (0.44%) and top
                                                           limits                                         run 65 (1.26%)
R9   the in-bank leg of the loop is 120 to 140 ps low      address mux placed at the SRAM address pins    bank placement runs (runs/): lkp_sel to the
                                                                                                          SRAM address at -41 ps
S1   a wrong-path record is taken in the cycle    high     pred_valid is masked by the registered flush;  flush run: old-path check and pred_valid low
     after a flush, because the queue empties one          a record taken in the redirect cycle is old    in f+1
     cycle late                                            (spec 3.4)
S2   the boot redirect is sent in the first cycle high     redirect_ready, a registered output, rises     resets run: redirect held, then sent in the
     after rst_n rises, while the internal reset           once redirects are captured; the sender holds  first cycle of redirect_ready
     still holds, and is dropped, so the core              its first redirect until then (spec 3.4)
     never fetches
S3   a stalled bank's clock stops before the ring high     the core-side acknowledge, a pending STATUS    stall run: CTRL writes to all eight stalled
     handshake's acknowledge falls, so later ring          send, the STATUS request and the synchronized  banks, then their effect on updates
     accesses to that bank hang                            STATUS acknowledge join the enable, with that
                                                           synchronizer on the ungated clock (spec 9.2)
F1   a taken target that cannot issue (urgent     high     the target is held and issues first (spec 3.2  flush and backpressure runs: lookup PC check
     hold or no credit) would let the sequential           rule 6)
     lookup go down the wrong path
F2   a ring reset alone leaves STATUS at zero     medium   each handshake carries a refresh flag for the  resets and ring runs: STATUS and CTRL after
     while the core counter is not; a core reset           other direction (spec 8.4)                     each reset
     alone leaves the core copy of CTRL at its
     reset value
F3   a far target's next tag needs the region     medium   lkp_pc and the tags follow the address by one  top placement run 33: lkp_pc and lkp_tag*
     read and a 29-bit increment, which put them           cycle from the top's lookup registers, and     +168.9 ps, the loop -67.3 ps (from -221.6);
     in the loop (run 19: -221.6 ps into                   the bank compares them after the SRAM read     bench, every run
     lkp_tag1 of the far banks)                            (spec 4.1); the loop carries bank and sets
F4   the taken bits land about 670 ps into L2,    medium   way order folded into masks before the bits    bank placement runs 1 to 4 and 24 (-23.2 ps);
     leaving too little time for a priority                arrive; the pick is mapped apart in synthesis  open: -85.3 ps at bank sign-off (run 27),
     select over the ways                                  and runs in three copies (spec 4.2)            the prd registers clocked 60 ps early
F5   the banks cannot see a squash, so squashed   low      accepted and specified: every bank lookup with updates and victims runs
     lookups touch the pseudo-LRU state                    a taken hit updates its set (spec 6)
F6   a core reset in mid-handshake may repeat a   low      harmless, since the value is the ring          handshake run: CTRL write with a core reset in
     CTRL transfer                                         register's; four-phase handshakes restart from each cycle of its handshake
                                                           the live side
F7   with both resets falling at time zero, the   low      the ring reset also clears the core side of    four-state run with +start_together (make
     core leaves reset before the ring side, and           both handshakes through a synchronizer on clk  fourstate): no unknown control bit in 3,000
     the STATUS handshake keeps an unknown                 (spec 7.2, 7.3, 8.4); silicon settled before   cycles; a core reset alone after the ring
     acknowledge in four-state simulation                  from any start state, so it was a simulation   side ran against an unreset core still leaves
                                                           hazard                                         one there (silicon settles; open)
F8   the top's arrays are clocked in every cycle  medium   synthesis maps the top's arrays to flops       targets check (make targets): see runs/
     while the front end is stalled, so idle               before clock gating (spec 9.2): 78 gates; the   idle_power.rst for the figures
     power is 44% of full load against 15%                 stall run holds the idle inputs (verification
                                                           plan, stall run)
F9   the predict enable masked every bit of the   medium   the enable gates only taken and block; the     top bench (records of a disabled predictor);
     sixteen bank buses, so a far register led             record queue writes the fields of a record     top placement run 18 (no ctrl_value path)
     the loop at the top (run 14)                          without a taken branch as zero
F10  flops start at random values in gate-level   low      the bench turns the design's assertions on     signoff gatesim of the bank netlists, four
     runs, and an assertion fired in the first             once rst_n has been low for three cycles       starts each
     cycle, before any reset
F11  with the banks on the tree builder's macro   high     the bank clock pins get a balanced tree of     top clock tree runs 34 and 39: bank
     tree, their pins ranged 284 to 760 ps and             their own from the port, delayed to the top's  registers within 6 ps of the top's mean;
     hold repair ran out of buffers                        mean (spec 9.3); the top's own registers on    top clock tree run 45 (F17)
                                                           the tool's tree with its own balancing
F12  the bank's tree balances its four ungated    low      none yet; a chain of 17 buffers costs about    open: targets check of runs 63 and 65 (idle
                                                                                                          power 12.48% of full load, under 15%)
     synchronizer flops against the gated tree             131 uW a bank in both runs
     with delay buffers
F13  with a minimum input delay of zero on the    low      the earliest lkp_sel and lkp_set* come from a  bank sign-off run 27: hold met at every
     lookup address ports, the bank had to pad             top register through the next-lookup mux, so   corner; flat timing of run 54: hold met
     the SRAM address hold alone and failed it             their minimum input delay is 44 ps (spec       on every path across a bank pin (+17.0
     by 27.7 ps at FF (run 18)                             11.1); flat timing checks the real arrival     ps at FF; run 50: +30.6 ps)
F14  with ideal clocks at placement, a path       medium   the loop is judged on the clock tree database  top clock tree runs 35 and 39
     from one bank to another gains the spread             with clocks propagated, and the placed figure
     of the bank view's clock sinks (372 ps to a           of a bank-to-bank path is taken as an estimate
     register, 158 ps to a clock gate), so the
     loop read 227 ps better than with the tree
     (runs 33 and 35)
F15  the loop's steering in the top followed the  high     the loop's part of the select has its own      bench, every run; top placement run 38 and
     banks' prd_block, the cross-block select of           copy, kept apart in synthesis: block banks     clock tree run 39
     the whole record and a decoder, ten gate              from the top's L0' lookup PC, target banks
     levels and 1,040 ps of a 1,111 ps cycle               decoded before the merge (spec 4.3)
     (run 35)
F16  the bank's timing views were written with    high     the view's session reads back the SPEF that    flat timing agrees with the top's run on the
     no wire parasitics (extraction not read               it extracts, and stops if a driver other than  views within 8 ps (run 41, -228.7 against
     back), so they read the prd_* outputs 130             a spare gate has none                          -221.1 ps); the check stops a view session
     ps early and the internal clock latency 75                                                           without the read (runs/top_views_tree.rst)
     ps short; the top read run 41 at -96.4 ps
     where flat timing read -228.7 ps
F17  placement repair buffered 56 clock gate      medium   the gate outputs are dont_touch from           top clock tree run 45: no buffer between a
     outputs as data nets under ideal clocks,              placement to the tree stage (spec 9.3)         gate and its tree
     and their registers came out six tree
     levels deep (574 ps against a mean of 461
     ps, run 41)
F18  the issue's free term waits for the banks'   high     the top registers the OR of the eight urgent   top run 50: no path from upd_urgent in
     upd_urgent, which a bank drives 424 ps                bits and holds issue in the next cycle, never  the loop; bench, every run (window of the
     after its clock pin, so the loop runs from            two cycles running, so an update waits at      urgent hold one cycle wider)
     upd_urgent through the steering (-66.1 ps,            most nine cycles (spec 3.2, 5.3)
     run 49)
F19  the lookup tags were registered at the end   high     the tags are formed in L1 (spec 4.1), from a   top run 50 (from the lookup PC register):
     of L0', behind the next-lookup mux, with              register of their own in a module that         -108.8 ps signed off; top sign-off run 54
     the tag increment on the loop (-42.9 ps,              synthesis keeps apart, so that it is not       (own register): the taken bits lead at
     run 49); the sequential base added behind             merged with the lookup PC port register at     -66.6 ps; flat timing of run 54: lkp_tag*
     the mux as well (-29.6 ps)                            the west edge; the sequential base adds in     at u_bank3 -23.6 ps at worst (19 pins);
                                                           the next cycle                                 bench, every run
F20  the taken-bit budget assumes 50 ps for each  high     none yet in the RTL, which is frozen. The      sign-off of run 65 and flat timing: -18.1 ps
     100 um of M6 and 130 ps of select. Routed,            prediction registers are clocked three         at the top, -72.8 ps flat; bank run 63
     the trunk takes 346.5 ps from port to the             buffers later in the bank, which the top's     -75.8 ps (open); bank run 69 with the fenced
     far pin (64 ps for each 100 um, a repeater            repair absorbs on the prediction paths (run    cone 44 ps closer after detailed route; run
     every 74 um) and the bank's pick 325 ps. The          63), and the top's global route keeps every    70, inverter trunks, 28 ps less (runs/
                                                                                                          taken_cone.rst); bank run 73 on the budgets
     kit's extraction rules hold one width a               trunk on M6 (run 64; runs/prd_clock.rst)       of spec 11.5 -122.9 ps; trial top run 74 with
     layer, so a wide trunk is not credited                                                               bank run 73 -55.7 ps flat after detailed
     (runs 54, 56)                                                                                        route (runs/bank_port_budgets.rst); open
L1   the plan changes the merge logic of one way, high     settled: the change is made on the new word of late run D11 (every way of a set in
     but the merge places the new word at four             the written way (new_body, new_target), or at  each bank); equivalence of the changed netlist
     word positions of the write row, for ways 0           all four positions if synthesis folded the     with the patched RTL
     to 3 and 4 to 6; a change at one position             select into them (spec 12.5)
     applies the rule to one or two ways only
L2   the plan gates the target write enable, but  high     settled: no write enable changes; a first miss late run D1, D2
     the metadata and target SRAMs of a half               writes the target row back as it was read,
     share one write enable, so a first miss               through the merge (spec 12.5)
     would write nothing: the mark is never set
     and no indirect target is ever replaced
L3   with only the field kept, a first miss whose high     settled: a class difference counts as a wrong  late run D4
     class differs writes the request's class              target, and a first miss keeps type, class and
     over the old field, so the entry predicts             field together on one select (spec 12.3, 12.5)
     neither target (a near offset read as a far
     pointer)
L4   a mark patched onto the merged or registered high     settled: the mark enters new_body bit 0 ahead  late run D11 (the probe after a first miss still
     word, behind the parity tree, leaves the              of the parity XOR, so every write recomputes   hits), D1
     parity wrong; lookups and updates then take           parity over it (spec 12.2, 12.5)
     the entry as invalid and the branch is lost
L5   with a first miss leaving the hysteresis as  medium   settled: a first miss sets hysteresis 1, the   late run D2
     it was, a correct resolution at hysteresis 3          baseline rewrite value, so a marked entry has
     causes no write (need_write has no mark               hysteresis 1 and the next correct resolution
     term), so the mark outlives it and a later            is a write that clears the mark; need_write
     single wrong target replaces the target               unchanged (spec 12.2, 12.3)
L6   the baseline keeps the spare bits on a       high     settled: every write for a taken resolution    late run D3, D5
     rewrite, so a change that only sets the mark          other than a first miss writes the mark clear
     leaves it set after a replacement and after           (spec 12.3 rows 3 to 5, 12.5)
     a type rewrite, and from the second
     replacement on every wrong target replaces
     at once
L7   the frozen model and bench hold the baseline medium   settled: the model's update rules take rows 2  every run passes on the patched copy at both
     rule; after the patch the updates run's               and 3 and a mark per entry with the patch, and levels (verification plan, Section 9.2)
     indirect mid to far rewrite, its step of              the bench gains +test=late (spec 12.6)
     every rule in every way and the random runs'
     alternate indirect targets expect a one-step
     replacement and fail
L8   the select of type, class and field (36      medium   the select takes retain (hit, both types       task direct of make eco-check (the
     bits) now follows same, a 36-bit compare              indirect, mark clear) without ~same, since     engine against the select on first, depth
     behind the way select, and bit 0 enters the           where the entry equals the request both sides  10); late run on the patched copy; the netlist
     parity tree behind first; both end at the             are equal; bit 0 joins the parity at the last  check of eco_patch.py on run 63's bank. Open:
     write registers in the engine's EVAL cycle;           XOR; on the routed bank the select drives its  the routed bank with the change must meet
     run 71 failed setup at SS by 601.8 ps and             68 pins through four BUFx6f, the class cells   setup and slew at sign-off
     left 359.3 ps of slew on 41 select pins               that the parity tree shares are copied for the
                                                           data side, and the class and bit 0 changes     run 75 on bank run 73: -443.1 ps at SS,
                                                           join after the tree (spec 12.5)                the select through the frozen parity tree;
                                                                                                          run 79 (class cells copied, parity changes
                                                                                                          after the tree, cones resized): the
                                                                                                          parity -102.7 ps and the target select
                                                                                                          -72.9 ps, where run 73 had +8.5 and
                                                                                                          +20.5 ps
L9   a first far wrong target allocates a region  low      settled, accepted: the queue allocates before  late run D15, D16, D17
     entry in the top although the bank keeps the          the bank's state is known (spec 5.1); a second
     old target, and the allocation may replace a          equal target finds the region, so repeated
     region that other far entries still point at          targets allocate no more than in the baseline;
                                                           the case of the entry's own region is row R-L1
L10  a marked entry has hysteresis 1, so one      low      settled, accepted: the branch is allocated     late run D10
     not-taken conditional resolution that hits            again at its next taken resolution (spec 12.3)
     it (a partial-tag alias) invalidates it,
     where a baseline entry at 3 survived two
L11  the spare-gate budget: the change takes an   low      counted on run 73's bank: the change builds    runs 77 and 79 (runs/bank_eco.rst, section 5)
     estimated 15 to 20 of the 36 spare gates,             32 gates, and only the request type's
     and the select nets of the routed netlist             inverter may take a spare (spare_26), since
     have not been counted                                 every gate behind the SRAM read is a new SLVT
                                                           cell (spec 12.5)
R-L1 a far indirect entry with the allocation     medium   a first miss keeps the stored fields, and a    late run D17
     pointer at its own pointer: a far first               far entry reads them through the region table;
     wrong target in a new region replaces the             the entry shows the new region until its next
     entry's region at the queue head while the            taken resolution rewrites it (row 3), and a
     bank keeps the old field, so lookups show             second miss's own allocation opens the same
     the new region's bits with the old low bits,          window before its write (spec 5.4, 12.3, 12.4;
     neither target; the text said the old                 interface 2.3, 4)
     target, and for a second wrong target the
     old one up to its write
R-L2 an indirect far entry whose region was       low      at most two consecutive taken resolutions      late run D15
     replaced was said to need two resolutions,            (spec 5.2, 5.4, 12.3; interface 4); D15 starts
     but a first one that allocates the region             from a core reset, so R returns at another
     again at the entry's pointer finds the field          index
     equal (row 5) and one suffices; D15 expected
     the new region after its first A
R-L3 spec 5.2 said one taken resolution rewrites  low      ECO sentence in spec 5.2 referring to spec     late run D15
     an entry whose region was replaced, not               12.3
     marked ECO, while an indirect entry can need
     two
R-L4 the 32-cycle write bound named only an empty low      the write bound counts from the latest of the  late run D8 (40 cycles of redirects to p)
     queue and an idle bank; a flush lookup                transfer, the bound of the update ahead and
     issues even in a hold cycle, so redirects to          the last flush lookup on the bank (spec 5.4);
     the bank in consecutive cycles hold the               the probe rule and D8 use it (spec 12.6;
     write past 32 cycles and past the 33-cycle            interface 4)
     probe
R-L5 row 2 from hysteresis 3 keeps the parity bit low      reworded (spec 12.2, 12.3): a row 2 write that late run D11 (row 2 from hysteresis 1 in D1, from
     (bits 6 and 0 both change, 0x8000_0670 to             kept the parity bit fails only from hysteresis 3 and 2 in D2)
     0x8000_0631), so the claims that row 2 sets           1 or 2; the frozen lookup and engine parity
     the parity and that a kept parity bit leaves          checks take all 32 bits
     the word invalid were false there
R-L6 interface notes 2.3 and 2.4 were             low      both notes are limited to an indirect entry    late run D5
     unconditional, but a taken jump or call at            hit by a taken indirect resolution and refer
     the PC gives its target at once, and an               to interface 4 for the other cases
     indirect resolution that hits a jump entry
     rewrites it at once
A-1  A; B; C: any second wrong target replaces    low      any second wrong target replaces: the mark     late run D3
     (C), or only one equal to the first (A)               records a miss, not a target, since the word
                                                           has no room for one (spec 12.2)
A-2  an indirect call that retire reports as type low      the rule follows resolve_type; a call is       late run D12
     call: inside the rule or rewritten at once            rewritten at once, since the bank cannot tell
                                                           an indirect call from a direct one (spec 12.3;
                                                           interface 4)
A-3  with a bank's CTRL bit 1 clear the queue has low      the bank drops the update after the queue's    late run D16
     already allocated a far resolution's region           allocation, and the top's CTRL bit 1 drops
     entry, which STATUS counts and which can              resolutions before the queue (spec 5.3, 12.4;
     replace another entry's region; the text              interface 4)
     said the resolution was dropped whole
A-4  the probe rule's idle path and last transfer low      a probe follows the write bound of every       late run D8
     were undefined; in D8 the second B waits              earlier resolution (spec 5.4, 12.6)
     behind the first, so a late write could
     leave A at the final probe
A-5  a partial-tag alias: A; B; alias with target low      an alias hits the entry and counts as its      late run D18
     A; B gives A if the alias counts as the               branch, since the bank cannot tell them apart,
     entry's branch and B if it does not                   so the result is A (spec 12.3; interface 4)
A-6  a not-taken jump or call at the PC: a type   low      no change (row 7); only a taken resolution of  late run D9
     change that ends the run, or no change                another type ends a run, so A; B; not-taken
                                                           call; B gives B (spec 12.3; interface 4)
A-7  two equal far first misses back to back:     low      yes: a resolution is matched and allocated in  late run D16 (two G in consecutive cycles)
     does the second's region match see the                one cycle, and the table is written before the
     first's allocation                                    next match (btb_resolve, btb_region_table), so
                                                           STATUS counts one (spec 5.1; interface 4)
==== ============================================ ======== ============================================== ==============================================

3 Raised and not changed
========================

The cell limits are twice the planned estimates (42,000 cells a bank and
27,000 at the top). They are ceilings for the size check. The estimates are
tracked at each synthesis, and WAYS is set from the count.
