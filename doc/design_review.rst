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
     east wires                                            kept for the taken bits and the loop           extra iterations; routed picture of run 41
                                                                                                          in runs/; no congestion map committed
R8   the kit's SRAM view gives 2.55 mW, not 4 mW  medium   1.45 mW added to each SRAM in the bank's       sign-off IR of bank run 27 (0.44%) and top
                                                           limits                                         run 41 (1.25%)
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
F7   with both resets falling at time zero, the   low      none yet; silicon settles once the ring side   four-state run with +start_together fails
     core leaves reset before the ring side, and           is reset, so it is a simulation hazard         (listed miss)
     the STATUS handshake keeps an unknown
     acknowledge in four-state simulation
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
F12  the bank's tree balances its four ungated    low      none yet; a chain of 17 buffers costs about    open: targets check (idle power)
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
F20  the taken-bit budget assumes 50 ps for each  high     none yet in the RTL, which is frozen. The      sign-off and flat timing of run 63: both
     100 um of M6 and 130 ps of select. Routed,            prediction registers are clocked three         levels still miss on the taken bits (-75.8 ps
     the trunk takes 346.5 ps from port to the             buffers later in the bank, which the top's     bank, -56.3 ps top, -93.9 ps flat; open);
     far pin (64 ps for each 100 um, a repeater            repair absorbs on the prediction paths (run    run 64, trunks on M6, -33.2 ps after detailed
     every 74 um) and the bank's pick 325 ps. The          63), and the top's global route keeps every    route, sign-off to come
     kit's extraction rules hold one width a               trunk on M6 (run 64; runs/prd_clock.rst)
     layer, so a wide trunk is not credited
     (runs 54, 56)
L1   the plan changes the merge logic of one way, high     the change is made on the new word of the      open: directed test D11 (every way of a set in
     but the merge places the new word at four             written way (new_body, new_target), or at all  each bank); equivalence of the changed netlist
     word positions of the write row, for ways 0           four positions if synthesis folded the select  with the patched RTL
     to 3 and 4 to 6; a change at one position             into them (spec 12.5)
     applies the rule to one or two ways only
L2   the plan gates the target write enable, but  high     no write enable changes; a first miss writes   open: D1, D2
     the metadata and target SRAMs of a half               the target row back as it was read, through
     share one write enable, so a first miss               the merge (spec 12.5)
     would write nothing: the mark is never set
     and no indirect target is ever replaced
L3   with only the field kept, a first miss whose high     a class difference counts as a wrong target,   open: D4
     class differs writes the request's class              and a first miss keeps type, class and field
     over the old field, so the entry predicts             together on one select (spec 12.3, 12.5)
     neither target (a near offset read as a far
     pointer)
L4   a mark patched onto the merged or registered high     the mark enters new_body bit 0 ahead of the    open: D11 (the probe after a first miss still
     word, behind the parity tree, leaves the              parity XOR, so every write recomputes parity   hits), D1
     parity wrong; lookups and updates then take           over it (spec 12.2, 12.5)
     the entry as invalid and the branch is lost
L5   with a first miss leaving the hysteresis as  medium   a first miss sets hysteresis 1, the baseline   open: D2
     it was, a correct resolution at hysteresis 3          rewrite value, so a marked entry has
     causes no write (need_write has no mark               hysteresis 1 and the next correct resolution
     term), so the mark outlives it and a later            is a write that clears the mark; need_write
     single wrong target replaces the target               unchanged (spec 12.2, 12.3)
L6   the baseline keeps the spare bits on a       high     every write for a taken resolution other than  open: D3, D5
     rewrite, so a change that only sets the mark          a first miss writes the mark clear (spec 12.3
     leaves it set after a replacement and after           rows 3 to 5, 12.5)
     a type rewrite, and from the second
     replacement on every wrong target replaces
     at once
L7   the frozen model and bench hold the baseline medium   the model's update rules take rows 2 and 3 and open until the patch
     rule; after the patch the updates run's               a mark per entry with the patch, and the bench
     indirect mid to far rewrite, its step of              gains +test=late (spec 12.6)
     every rule in every way and the random runs'
     alternate indirect targets expect a one-step
     replacement and fail
L8   the select of type, class and field (36      medium   none yet; the change is timed on the routed    open: bank sign-off after the change
     bits) now follows same, a 36-bit compare              bank before it is taken (spec 12.5)
     behind the way select, and bit 0 enters the
     parity tree behind first; both end at the
     write registers in the engine's EVAL cycle,
     a path with no figure yet
L9   a first far wrong target allocates a region  low      accepted: the queue allocates before the       open: D15, D16
     entry in the top although the bank keeps the          bank's state is known (spec 5.1); a second
     old target, and the allocation may replace a          equal target finds the region, so repeated
     region that other far entries still point at          targets allocate no more than in the baseline
L10  a marked entry has hysteresis 1, so one      low      accepted: the branch is allocated again at its open: D10
     not-taken conditional resolution that hits            next taken resolution (spec 12.3)
     it (a partial-tag alias) invalidates it,
     where a baseline entry at 3 survived two
L11  the spare-gate budget: the change takes an   low      none yet                                       open: count when the change is made on the
     estimated 15 to 20 of the 36 spare gates,                                                            netlist
     and the select nets of the routed netlist
     have not been counted
==== ============================================ ======== ============================================== ==============================================

3 Raised and not changed
========================

The cell limits are twice the planned estimates (42,000 cells a bank and
27,000 at the top). They are ceilings for the size check. The estimates are
tracked at each synthesis, and WAYS is set from the count.
