.. ===========================================================================
.. top_repair_access.rst : top repair and change stages on run 64, run 65
.. ===========================================================================

=================================================
Top repair and change stages on run 64, run 65
=================================================

1 Faults
========

Run 64's repair stage stopped on router violations. The router's log gave
the cause.

::

  [ERROR DRT-1231] Pin u_region_table.region[3][13]_reg/SE does not have access point.
  [WARNING FLW-0152] detailed route 1 stopped at ... without access; 6 nets ... re-routed
  [ERROR FLW-0073] round 1 left 312 routing and 0 antenna violations

The stage re-routes the nets that its repair changed on the pin access
points stored at global route, which are stale where cells were added or
moved. The bank's repair stage had met the same fault in run 61 and has
found access again since commit 4236596. The top's repair and change stages
now run pin_access before their re-route too.

Two more faults were fixed in the same commit (c4f313d). Every stage that
reads a SPEF read it after the SDC, so the port-delay reference register was
chosen on a tree without wires (runs/prd_clock.rst, section 2). The stages
now read the SPEF first, at both levels. Run 63's top also ended with one
pin over the slew limit (320.4 ps at wire12391/A), the far end of a 164 um
wire from a BUFx16f that the change stage could not size up. Repair now
keeps 5% below the flow's slew limit, and the change stage puts a
repeater halfway along such a wire.

2 Run 65
========

Run 65 is run 64's routed top (commit 969faec, bank run 63) taken through
the repair, change and final stages of commit c4f313d at eight threads. The
flow's two-corner reports read as follows.

============== ================ ============ ============ ============== ========
stage          setup SS (ps)    TNS SS (ps)  hold SS (ps) hold FF (ps)   time (s)
============== ================ ============ ============ ============== ========
route, input   -33.2            -502.0       -1.2         -2.3           --
repair         -18.3            -109.7       +18.2        +3.3           4,137
change         -16.3            -108.9       +18.7        +8.2           3,897
final          -14.6            -84.8        +18.7        +8.2           410
============== ================ ============ ============ ============== ========

The repair round added 89 cells, resized 19, moved 5 and re-routed 124
nets, with 0 routing and 0 antenna violations after one detailed route.
The change stage sized one buffer (wire16367, BUFx2 to BUFx6f), put a
repeater on the same wire, and made the two clock gates of the late port
registers SLVT, again with no violation. The driver was counted twice
because two of its pins were over the limit. Commit abf93fb makes one
change for each driver.

3 Sign-off of run 65
====================

signoff run signoff/btb_top.toml -j 8 --record, on bank run 63, ended
SIGNOFF OPEN with 25 checks passed and slack, electrical and levels open.
The next table sets it against run 63's.

============================ ========================== ==========================
item                         run 63                     run 65
============================ ========================== ==========================
setup func SS                -56.3 ps, 54 endpoints,    -18.1 ps, 19 endpoints,
                             TNS -1.374 ns              TNS -0.141 ns
setup func TT, FF            +95.7 ps, +176.7 ps        +143.6 ps, +219.1 ps
hold SS, TT, FF              +18.1, +13.2, +7.3 ps      +18.7, +13.3, +8.2 ps
port-register skew           27.0 ps                    30.1 ps
slew, worst pin              320.4 ps (wire12391/A)     322.4 ps (wire12391/A)
DRC, LVS, IR                 pass, pass, 1.26%          pass, pass, 1.26%
flat timing, func SS         -93.9 ps                   -72.8 ps
============================ ========================== ==========================

The worst path is still fetch_taken[8] into u_bank4. The slew pin is now
driven by the change stage's BUFx6f repeater (eco_repeater_16455), which the
stage had put halfway along the wire after sizing its first driver; its far
end reads 322.4 ps at SS with sign-off's extraction. Commit 1b3cab0 has the
stage read slew against 90% of the limit and repeat with a BUFx12f. No run
has taken that line yet.
