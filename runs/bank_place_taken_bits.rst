.. ===========================================================================
.. bank_place_taken_bits.rst : bank placement runs 1 to 3
.. ===========================================================================

==========================================
Bank placement: the taken bits and lkp_sel
==========================================

1 Run 1
=======

The first placement of the full bank (WAYS 7, scan flops and clock gates in,
SS, 5% derates, 35 ps uncertainty, placement parasitics) missed the clock by
216 ps on 1,943 endpoints. Two groups of paths were found by listing the
failing endpoints by start and end point.

======================================== ========= ==========
group                                    endpoints worst (ps)
======================================== ========= ==========
fetch_taken to prd_* registers           60        -215.6
lkp_sel to pseudo-LRU flops and gates    1,536+    -161.1
lkp_sel to SRAM address and enables      36        -128.1
======================================== ========= ==========

The worst path ran from fetch_taken[14] (input delay 722 ps) through the
block mux, the taken and win terms and the way select to prd_target[27],
about 530 ps of logic after the pin. The lkp_sel paths came from the
allocation's pseudo-LRU write and the sweep, whose write grant used lkp_sel,
so the late select fanned out to 256 set enables and the clock gates that
synthesis built on them.

2 Fixes and runs 2 and 3
========================

Run 2 (commit 8d1f9d3) folded the way order into masks that are ready before
the taken bits, removed the reset from the prd data fields, loaded the lookup
registers in every cycle, let the sweep run without waiting for the port,
and registered the allocation's pseudo-LRU write. Run 3 (the next commit) put
both halves of the taken bits into the masks, which removed the block mux.

==== ========== ========== ========= ==========================================
run  WNS (ps)   TNS (ps)   endpoints worst group
==== ========== ========== ========= ==========================================
1    -215.6     -258,061   1,943     fetch_taken to prd_target
2    -139.7     not read   not read  fetch_taken to prd_target; lkp_sel -28
3    -109.8     -6,266     90        fetch_taken to prd_class and prd_target
==== ========== ========== ========= ==========================================

In run 3 the remaining logic after the taken bits was a chain of OR4 and OR5
cells. Flat synthesis gives every cone an arrival of zero, so the mapper saw
this cone as short and mapped it for area. The next change keeps the pick as
a module of its own in synthesis, which took the synthesized netlist from
-118 ps to +89 ps on this path at SS without wires (run 4).
