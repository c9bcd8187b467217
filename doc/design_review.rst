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
R6   the kit's SRAM model ORs writes and gives X  medium   write-replace model for simulation; the read   open: the four-state Icarus run is not written
     after an edge with ce_in low                          register loads only after a read               yet
R7   the spine has only M4 and M6 for west to     medium   spine of 44 um, OR-merged prediction buses, M6 open: the top is not routed yet
     east wires                                            kept for the taken bits and the loop
R8   the kit's SRAM view gives 2.55 mW, not 4 mW  medium   1.45 mW added to each SRAM in the bank's       open: no IR run yet
                                                           limits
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
F3   a far target's next tag needs the region     low      the tag goes to the bank's lookup register,    top placement run: no lkp_tag path among the
     read, which would lengthen the loop if it             not to the SRAM; bank and set come from the    failing ones
     fed the SRAM address                                  low bits
F4   the taken bits land about 670 ps into L2,    medium   way order folded into masks before the bits    bank placement runs 1 to 4 (runs/)
     leaving too little time for a priority                arrive; the pick is mapped apart in synthesis
     select over the ways
F5   the banks cannot see a squash, so squashed   low      accepted and specified: every bank lookup with updates and victims runs
     lookups touch the pseudo-LRU state                    a taken hit updates its set (spec 6)
F6   a core reset in mid-handshake may repeat a   low      harmless, since the value is the ring          handshake run: CTRL write with a core reset in
     CTRL transfer                                         register's; four-phase handshakes restart from each cycle of its handshake
                                                           the live side
==== ============================================ ======== ============================================== ==============================================

3 Raised and not changed
========================

The cell limits are twice the planned estimates (42,000 cells a bank and
27,000 at the top). They are ceilings for the size check. The estimates are
tracked at each synthesis, and WAYS is set from the count.
