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
of the plan, rows S1 to S3 from a second reading, and rows F1 to F6 were found
while the specification was written.

==== ==================================================== ======== ===================================================== =====================================================
id   failing case                                         severity fix or reason for none                                cover
==== ==================================================== ======== ===================================================== =====================================================
R1   four record entries allow four lookups in six        high     six credits and six entries, pred_ready registered,   workload FIGURE blocks_per_cycle; backpressure run
     cycles, 1.33 blocks a cycle                                   credits returned from a register (spec 3.5)
R2   after power-up the clock gate's enable is low, so    high     enable is the OR of rst, lkp_wake, upd_valid and the  every run starts from reset; stall run; port skew
     the gated flops never see reset; the last lookup              busy terms through the gate's own latch (spec 9.2)    at sign-off (open until routing)
     before a stall loses its pipeline edges
R3   a flush into gated banks loses its lookup            high     lkp_wake also takes redirect_valid at the pin         flush after a long stall at each cycle offset
R4   a redirect during reset or the sweep has no outcome  high     dropped in reset; the newest during the sweep is      redirect in every cycle of reset and of the sweep
                                                                   held and issues after it (spec 3.4)
R5   a direct entry with a wrong target is never          medium   a taken hit whose type, class or field differs is     region wraparound and alias cases of the update run
     repaired                                                      rewritten; regions allocated only by taken far
                                                                   resolutions (spec 5.2)
R6   the kit's SRAM model ORs writes and gives X after    medium   write-replace model for simulation; the read          four-state run (open until the Icarus script exists)
     an edge with ce_in low                                        register loads only after a read
R7   the spine has only M4 and M6 for west to east wires  medium   spine of 44 um, OR-merged prediction buses, M6 kept    top global route and its congestion map (open)
                                                                   for the taken bits and the loop
R8   the kit's SRAM view gives 2.55 mW, not 4 mW          medium   1.45 mW added to each SRAM in the bank's limits        IR check at both levels (open until routing)
R9   the in-bank leg of the loop is 120 to 140 ps         low      address mux placed at the SRAM address pins           placed timing of the loop path (bank placement run)
S1   a wrong-path record is taken in the cycle after a    high     pred_valid is masked by the registered flush; a       flush run: no old record accepted after the
     flush because the queue empties one cycle late                record taken in the redirect cycle is old (spec 3.4)  redirect cycle
S2   the boot redirect is sent in the first cycle after   high     redirect_ready, a registered output, rises once       reset runs: redirect in the first cycle of
     rst_n rises, while the internal reset still holds,            redirects are captured; the sender holds its first    redirect_ready
     and is dropped, so the core never fetches                     redirect until then (spec 3.4)
S3   a stalled bank's clock stops before the ring         high     the core-side acknowledge, the STATUS request and     ring run: back-to-back accesses to a stalled bank
     handshake's acknowledge falls, so later ring                  the synchronized STATUS acknowledge join the enable,
     accesses to that bank hang                                    with that synchronizer on the ungated clock (9.2)
F1   a taken target that cannot issue (urgent hold or no  high     the target is held and issues first (spec 3.2 rule 6) flush and backpressure runs
     credit) would let the sequential lookup go down the
     wrong path
F2   a ring reset alone leaves STATUS at zero while the   medium   each handshake carries a refresh flag for the other   reset runs: STATUS read after a ring reset
     core counter is not; a core reset alone leaves the            direction (spec 8.4)
     core copy of CTRL at its reset value
F3   a far target's next tag needs the region read, which low      the tag goes to the bank's lookup register, not to    placed timing (bank and top placement runs)
     would lengthen the loop if it fed the SRAM address            the SRAM; bank and set come from the low bits
F4   the taken bits land about 670 ps into L2, leaving    medium   per-way slot decode and way precedence are computed   bank placement run, path from fetch_taken
     too little time for a priority select over 8 ways             before the bits arrive
F5   the banks cannot see a squash, so squashed lookups   low      accepted and specified: every bank lookup with a      update run: victim choice accepts this
     touch the pseudo-LRU state                                    taken hit updates its set (spec 6)
F6   a core reset in mid-handshake may repeat a CTRL      low      harmless, since the value is the ring register's;     reset runs: CTRL write with a core reset in each
     transfer                                                      four-phase handshakes restart from the live side      cycle of its handshake
==== ==================================================== ======== ===================================================== =====================================================

3 Raised and not changed
========================

The cell limits are twice the planned estimates (42,000 cells a bank and
27,000 at the top). They are ceilings for the size check. The estimates are
tracked at each synthesis, and WAYS is set from the count.
