.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

===========
Layout runs
===========

Every run is at SS with 5% derates on cells and nets, 10% on the SRAM, 35 ps
of setup uncertainty, scan flops and clock gates in, and wires estimated from
placement. Hold, overflow and DRC are not reached before routing. The next
table lists the runs.

==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================
run  level    commit   stage     WNS (ps)  TNS (ps)    hold   overflow DRC   cell area    record
==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================
1    bank     ccadbab  placement -215.6    -258,061    --     --       --    3,094 um2    bank_place_taken_bits.rst
2    bank     8d1f9d3  placement -139.7    not read    --     --       --    not read     bank_place_taken_bits.rst
3    bank     d8b008b  placement -109.8    -6,266      --     --       --    not read     bank_place_taken_bits.rst
4    bank     d7d7753  placement -55.9     -4,427      --     --       --    3,308 um2    bank_place_taken_bits.rst
5    top      a6d375f  placement -102.1    -10,472     --     --       --    3,434 um2    top_place_spine.rst
6    top      3437af0  placement -380.9    -556,962    --     --       --    not read     top_spine_layers.rst
7    top      3437af0  groute    -192.0    -21,537     --     0        --    not read     top_spine_layers.rst
8    top      3437af0  groute    -148.0    -12,753     --     0        --    not read     top_spine_layers.rst
9    top      3437af0  groute    stopped   --          --     --       --    --           top_spine_layers.rst
10   top      3437af0  placement -189.3    not read    --     --       --    not read     top_spine_layers.rst
11   top      3437af0  groute    -570.6    -15,967     --     3,495    --    not read     top_spine_layers.rst
12   top      3437af0  groute    -20.1     -35         --     71       --    not read     top_spine_layers.rst
13   top      3437af0  groute    stopped   --          --     --       --    --           top_spine_layers.rst
14   top      17a9cef  placement -122.1    -107,349    --     --       --    not read     top_clock_gating.rst
15   bank     5be742a  CTS       -84.0     -7,483      -19.5  --       --    not read     bank_route.rst
16   bank     5be742a  groute    -82.6     -6,725      -33.4  0        --    not read     bank_route.rst
17   bank     5be742a  route     -93.7     -6,810      -32.5  --       0     9,042 um2    bank_route.rst
18   bank     63bdca4  repair    -87.5     -6,862      -31.9  --       0     9,068 um2    bank_route.rst
19   top      0dffaff  placement -221.6    -156,748    --     --       --    133,204 um2  top_clock_tree.rst
20   top      0dffaff  CTS       stopped   --          -220.8 --       --    --           top_clock_tree.rst
21   top      63bdca4  CTS       -439.4    -246,313    12.4   --       --    133,607 um2  top_clock_tree.rst
22   top      63bdca4  groute    -283.1    -111,672    15.0   0        --    133,628 um2  top_clock_tree.rst
23   top      63bdca4  route     -421.0    -172,648    -2.2   --       2     not read     top_clock_tree.rst
24   bank     7fc7225  placement -23.2     -613        --     --       --    9,037 um2    loop_l1_tags.rst
25   bank     7fc7225  CTS       -79.6     -6,676      -0.5   --       --    not read     loop_l1_tags.rst
26   bank     7fc7225  groute    -79.3     -7,064      5.0    0        --    not read     loop_l1_tags.rst
27   bank     7fc7225  repair    -85.4     -6,690      9.9    --       0     9,121 um2    loop_l1_tags.rst
28   top      7fc7225  placement -99.1     -5,421      --     --       --    not read     loop_l1_tags.rst
29   top      522f1ed  placement -126.4    -7,945      --     --       --    137,548 um2  loop_l1_tags.rst
30   top      522f1ed  placement -95.1     -6,837      --     --       --    137,179 um2  loop_l1_tags.rst
31   top      522f1ed  placement -76.1     -4,819      --     --       --    not read     loop_l1_tags.rst
32   top      522f1ed  CTS       stopped   --          --     --       --    --           loop_l1_tags.rst
33   top      522f1ed  placement -67.3     -2,696      --     --       --    137,235 um2  loop_l1_tags.rst
34   top      ec0d5f3  CTS       stopped   --          --     --       --    --           loop_l1_tags.rst
35   top      77fa7d7  CTS       -294.1    -42,275     --     --       --    not read     loop_l1_tags.rst
36   top      trial    placement -14.5     -202        --     --       --    not read     loop_steering.rst
37   top      trial    CTS       stopped   --          --     --       --    --           loop_steering.rst
38   top      db7bf06  placement -21.5     -389        --     --       --    137,266 um2  loop_steering.rst
39   top      4c55a1b  CTS       -105.9    -10,828     13.5   --       --    not read     loop_steering.rst
40   top      4c55a1b  groute    -20.3     -75         13.9   0        --    not read     loop_steering.rst
41   top      4c55a1b  route     -96.4     -3,895      -20.7  --       2     137,957 um2  loop_steering.rst
42   top      trial    CTS       -319.4    -87,828     --     --       --    not read     top_views_tree.rst
43   top      trial    CTS       -274.7    -85,922     --     --       --    not read     top_views_tree.rst
44   top      4384d75  placement -95.7     -7,977      --     --       --    137,286 um2  top_views_tree.rst
45   top      4384d75  CTS       -102.0    -6,851      12.7   --       --    137,824 um2  top_views_tree.rst
46   top      4384d75  groute    stopped   --          --     --       --    --           top_views_tree.rst
47   top      e4957e0  groute    stopped   --          --     --       --    --           top_views_tree.rst
48   top      b8c6e87  groute    -23.8     -124        -4.9   0        --    137,836 um2  top_views_tree.rst
49   top      b8c6e87  route     -70.1     -3,671      -11.1  --       0     137,836 um2  top_views_tree.rst
50   top      14c7724  repair    -108.8    -8,650      7.1    0        0     137,647 um2  top_repair_tags.rst
51   top      trial    repair    -61.9     -3,766      9.5    --       0     137,869 um2  top_repair_tags.rst
52   top      trial    placement -87.4     -7,254      --     --       --    137,181 um2  top_repair_tags.rst
53   top      8e356f8  route     -74.0     -12,082     -3.3   0        0     137,665 um2  top_taken_trunks.rst
54   top      914cd99  repair    -66.8     -3,024      8.7    0        0     137,704 um2  top_taken_trunks.rst
55   top      trial    groute    -52.9     -957        1.0    0        --    137,937 um2  top_taken_trunks.rst
56   top      trial    eco       -93.9     -3,055      6.3    --       0     137,712 um2  top_eco.rst
57   top      trial    placement stopped   --          --     --       --    --           top_eco.rst
58   top      88c9c48  eco       -66.4     -3,027      5.9    --       0     137,705 um2  top_eco.rst
59   bank     trial    groute    -42.6     -2,864      5.0    0        --    9,125 um2    top_eco.rst
60   top      5003efb  eco       -66.4     -3,026      5.9    --       0     137,705 um2  top_eco.rst
61   bank     trial    repair    stopped   --          --     --       57    --           top_eco.rst
62   bank     trial    repair    -52.7     -2,564      8.4    --       0     --           top_eco.rst
63   bank     4236596  final     -75.8     -5,047      9.1    --       0     9,150 um2    prd_clock.rst
63   top      4236596  final     -57.4     -1,433      7.3    0        0     137,643 um2  prd_clock.rst
64   top      969faec  route     -33.2     -427        -2.7   0        0     137,639 um2  prd_clock.rst
65   top      c4f313d  final     -14.6     -85         8.2    0        0     137,646 um2  top_repair_access.rst
66a  bank     trial    groute    -35.4     -1,606      4.7    0        --    9,145 um2    taken_cone.rst
66b  bank     trial    groute    -58.8     -3,683      5.0    0        --    9,175 um2    taken_cone.rst
66c  bank     trial    groute    -72.9     -3,938      1.8    0        --    9,157 um2    taken_cone.rst
67   bank     abf93fb  groute    -92.9     -2,326      5.0    0        --    9,140 um2    taken_cone.rst
69   bank     571bf60  repair    -66.4     -2,860      8.3    --       0     9,175 um2    taken_cone.rst
68   top      trial    groute    -251.6    -46,877     2.1    0        --    not read     taken_cone.rst
70   top      trial    CTS       not read  --          --     --       --    not read     taken_cone.rst
71   bank     trial    eco       -601.8    -75,900     --     --       0     not read     bank_eco.rst
72   bank     6f17265  groute    -123.8    -14,573     0.4    0        --    not read     bank_port_budgets.rst
73   bank     096b975  repair    -122.4    -9,259      7.3    --       0     not read     bank_port_budgets.rst
74   top      trial    groute    +10.9     0           2.6    0        --    not read     bank_port_budgets.rst
75   bank     24cfb37  eco       -443.1    -57,654     7.2    --       0     not read     bank_eco.rst
76   top      trial    final     -20.5     -64         -3.3   --       0     not read     top_run76.rst
77   bank     d78fed4  eco       -154.4    -26,230     7.7    --       0     not read     bank_eco.rst
78   bank     af9cf72  final     -100.5    -9,035      9.4    --       0     not read     late_clock.rst
79   bank     dfbeacb  eco       -125.5    -16,073     8.1    --       0     not read     bank_eco.rst
80   bank     8be58a9  final     -119.4    -8,925      6.7    0        0     3,553 um2    reset_handshakes.rst
81   top      72b3c79  final     -15.6     -108        -5.6   0        0     2,983 um2    reset_handshakes.rst
82   bank     c8afaf7  eco       -109.9    -11,455     2.7    --       0     not read     bank_eco.rst
83   top      29b7b5e  final     -19.1     -132        9.3    0        0     2,985 um2    reset_handshakes.rst
==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================

Runs 7 to 12 are trial sessions on the run 5 database, in which global
route comes before the clock tree; run 11 lists the best of three CUGR
trials. From run 15 on, hold is the worst of both corners, and the area is
the flow's design area with the macros (the bank's SRAMs, the top's
banks). Runs 17, 18, 23, 41 and 49 read parasitics extracted from the routed layout,
the others estimates, and run 27 its own extraction of the routed bank.
Runs 28 to 31 read a bank view whose output arcs were void, so their
figures leave out every path from a bank (loop_l1_tags.rst). Placed figures
use ideal clocks, under which a path from one bank to another reads about
200 ps better than with the tree (review F14). Run 39's setup figure comes
from a session with the slow corner alone; the flow's own report, with both
corners loaded, read -165.3 ps. The pictures
btb_bank_place.png and btb_top_place.png are of runs 24 and 44,
btb_bank_route.png of run 80 and btb_top_route.png of run 83.

Up to run 41 the top read bank views written without wire parasitics,
which put the bank's outputs about 130 ps early and its internal clock
latency about 75 ps short (review F16); from run 42 on the views carry the
extracted parasitics. Runs 42 and 43 are tree trials on run 38's placement
before repair, and their figures are from before repair. Runs 45, 48 and
49 give the slow corner alone; the flow's two-corner reports read -102.5
ps, -24.6 ps and -70.1 ps.

Runs 50 to 53 give the flow's two-corner reports. Run 50 went from
synthesis through the new repair stage to GDS in one flow run; its
overflow is that of global route and its DRC count that of the router.
Run 51 is the repair stage on run 49's routed database, run 52 a placement
trial of the tag register before its commit, and run 53 the committed
change. Run 53 was routed later; its repair stage stopped on a router
error, so its row gives the extracted route. Run 54 is run 53's netlist
with the taken-bit trunks, from placement through GDS, and run 55 a trial
of bank output buffers on top of it, taken to global route.

Runs 56 and 58 start from run 54's repaired, routed database and give the
flow's two-corner reports after the engineering-change stage: run 56 with
the taken-bit trunks re-wired as well, run 58 with the committed stage.
Run 57 took run 54's power grid and built wide trunks at placement; it was
stopped during placement. Run 59 is a bank trial from run 27's power grid
to global route, with the prediction registers clocked later. Run 60 is
run 58's repaired database through the change stage with its third step,
which makes the clock gates of the late port registers SLVT. Run 61 is run
59's routed bank through the repair stage; it stopped on 57 router
violations, the count in its row. Run 62 is run 61 with the pin access
points found again before the re-route, which routed clean.

Run 63 is the committed flow with run 59's prediction clock and run 62's
pin access line: the bank is run 62's repaired database through the final
stage, its row giving sign-off's figures (the flow's own report reads -52.7
ps on another timing reference, prd_clock.rst section 2), and the top is
built from synthesis on its views. Run 64 is run 63's top from its clock
tree on, with the taken-bit trunks held on M6 in global route; its row
gives the extracted route, since its repair stage stopped on 312 router
violations.

Run 65 is run 64's routed top through the repair, change and final stages
of commit c4f313d, with the SPEF read before the SDC and pin access found
again before each re-route. Runs 66a to 66c are bank trials from run 63's
power grid to global route with the taken-bit cone fenced at placement.
Run 67 is the committed bank placement from synthesis with the RTL change
of review F7, taken to global route; its worst path is the lookup base
increment that synthesis mapped as a chain. Runs 68 and 70 are top trials
on run 67's early bank view to global route, for the trunk alone (their
slack across the bank pins has no meaning). Run 69 is run 67 with the
lookup stage mapped apart in synthesis; its row gives the first repair
round on the first port budgets, read with the SPEF before the SDC, and the
area of its extracted route. Run 71 is the late change made
on a copy of run 63's routed bank; its row gives sign-off's figures.

Run 72 is the bank from synthesis at commit 6f17265 on the group budgets of
spec 11.5, stopped after global route; its row is the stage's own report.
Run 73 is the same netlist with one budget for each lookup port and a
strong port buffer on each taken bit, through the final stage; its row is
the repair stage's own report, on the per-port budgets. Run 74 is a top
trial from synthesis, with the inverter trunks, on views of run 69's first
repair round (the same pins as runs 72 and 73); its row is global route.
Run 75 is the late change with the reworked patch on run 73's routed bank;
its row is the stage's own report.

Run 76 is run 74's routed top through its repair, change and final stages
on bank run 73's views (the same pins and a smaller obstruction than run
69's). Runs 77 and 79 are the late change on run 73's routed bank with the
patch of spec 12.5, run 79 with the sizing of the edited cones; their rows
are the stage's own report, whose worst path in run 79 is the frozen
taken-bit class. Run 78 is run 73's placement with the pick registers
clocked from flat slack (late_clock.rst).

Run 80 is the bank from synthesis on the RTL at commit 8be58a9, with the
pick registers' late clock of run 78. Run 82 is the late change on run 80's
routed bank. Run 81 is the top from synthesis on that RTL, floorplanned with
run 80's routed abstract, which equals run 82's, and taken on with run 82's
views from detailed route (4,587 s on 8 threads, no violation) through the
repair, change and final stages of commit 72b3c79. At global route on run
80's views it read -26.7 ps at SS with 0 overflow; its row is the final
stage's report. Run 83 is run 81's repaired database through the change
stage of commit 29b7b5e, which also moves registers off branch clock nets,
the new hold stage (22 hold buffers) and the final stage; it is the top of
record. The cell areas of runs 81 and 83 are the sign-off's.

