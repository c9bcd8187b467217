.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==============================
Idabel-BTB integration notes
==============================

1 Block
=======

btb_top is a hard block of 581.04 x 290.52 um with eight instances of the
hardened bank btb_bank (136.512 x 123.12 um) in two rows around a spine of
top logic. It routes M1 to M7 and carries power on M8 and M9. Every port
is synchronous to clk (900 MHz) except the ring ports, which are
synchronous to ring_clk (200 MHz), and the resets, which are asynchronous at
the pins. The ports and their transfer rules are specified in
doc/interface.rst. The figures below come from run 83 (top) on the changed
bank of run 82, which are not signed off (README). The top that make
signoff builds from a clean clone is not run 83, and its sign-off misses the
port-register skew at SS by one register (README).

2 Ports and budgets
===================

The next table gives each interface's edge and the delay that the block
assumes outside it, in func mode at SS. In shift mode every port has 4 ns
each way.

=========================================== ======= ==================================
ports                                       edge    external delay
=========================================== ======= ==================================
fetch_taken[31:0] in                        west    390 ps input
fetch_valid, fetch_pc out                   west    445 ps output
redirect_valid, redirect_pc in              west    555 ps input
pred_* out, pred_ready in                   west    445 ps each way
resolve_* in, resolve_ready out             south   610 ps each way
ring_in_*, ring_out_* (ring_clk)            east    2.5 ns each way
scan_in[53:0], scan_out[53:0], scan_en,     east    4 ns in shift; scan_out 0.10 T and
test_mode                                           the rest 0.40 T in func
clk, ring_clk, rst_n, ring_rst_n            north   none
=========================================== ======= ==================================

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output
to drive 4 fF. Input and output delays count from the mean clock arrival at
the top's registers (483.2 ps at SS and 316.3 ps at FF after the clk pin in
run 83's sign-off), as the SDC's at_mean_arrival reference sets them. The
top's only setup misses at SS are on fetch_taken into the far banks
(u_bank3 and u_bank4): 23.6 ps in its sign-off of run 83 and 58.8 ps in flat
timing.

The taken bits cross the spine on M6 in a repeated trunk of their own, one
for each bit: a stage at the port, one at each bank column and one halfway
between columns, 74 um apart, eight stages to the far banks. The flow
builds the stages as SLVT INVx13 (224 of them in run 83). The trunk wires are
kept on M6 by the top's global route, which stops if one is not.

3 Clocks and resets
===================

clk and ring_clk are asynchronous to each other. Crossings are bounded by
set_max_delay with the hold check cut, and each passes a two-flop
synchronizer. Each bank gates clk at its root. Inside a routed bank the
mean register latency from its clk pin is 291.5 ps at SS and 170.6 ps at
FF (sign-off of bank run 82), and the top's tree delivers clk to the bank
pins early by that much.

rst_n and ring_rst_n are active low, asserted asynchronously and released
through two-flop synchronizers. The next table gives their minimum length
(specification Section 7.3).

=========== ========================= ==========================
reset       minimum low time          in the other clock
=========== ========================= ==========================
rst_n       4 clk cycles (4.44 ns)    1 ring_clk cycle
ring_rst_n  4 ring_clk cycles (20 ns) 18 clk cycles
=========== ========================= ==========================

No port takes a transfer in any cycle of a core reset: redirect_ready,
resolve_ready and pred_valid are low from the cycle after the third rising
edge of clk after rst_n falls. After a core reset the block sweeps every SRAM
row for 256 cycles and accepts no resolution and issues no lookup until the
sweep ends.
redirect_ready rises at the fourth rising edge of clk after rst_n rises. The
sweep writes its rows at the 4th to the 259th edge, resolve_ready rises at the
259th, and a redirect held through the sweep issues at the 260th. A ring byte
that enters a node from the fourth rising edge of ring_clk after ring_rst_n
rises on is served, and one that enters at the third is lost.

4 Power
=======

VDD and VSS are the only supplies. The top's grid has M8 and M9 straps 1.6
um wide at a 25 um pitch, and joins each bank's M6 straps from M7. The
static IR drop is computed with sources on the M9 straps under bumps every 50
um in both directions, at the workload's power with every bank counted at its
own sign-off run's figure. Run 83's sign-off gave 167.2 mW, of which 161.2
mW in the banks (8 x 20.15 mW from bank run 82's sign-off), and a drop of
1.31% (9.14 mV) at the top, and bank run 82 gave 0.436% inside a bank, 1.74%
together against 3% (make targets, which also checks the banks' share). Each
SRAM is counted at 4.0 mW, the kit's 2.55 mW clocked view plus 1.45 mW. Every
figure that includes an SRAM rests on the kit's typical-only SRAM view and is
an estimate.

5 Scan
======

Every flop is a scan flop, and the block has 54 chains, each with its own
scan_in and scan_out port: six in each bank (five on clk, one on ring_clk)
and six in the top. A chain stays in one clock domain and one partition and
holds at most 533 flops (run 83). scan_en and test_mode are held at 0 in func mode and
at 1 in shift mode, where both clocks run at 100 MHz. The chains are listed
in build/btb_top/reports/scan_chains.txt and build/btb_bank/reports/
scan_chains.txt, and make scan-sim shifts a pattern through each.

The func-mode SDC has no setup check from scan_in[53:6] through the banks'
scan_in pins, because the first flop of each bank chain loads D while
scan_en is 0 (specification Section 11.3). Those paths keep their hold
check, and the shift-mode SDC and the timing views keep both checks.

6 Views
=======

make handoff writes the views that chip integration takes, one folder for
each level under build/handoff/: btb_bank (the frozen bank), btb_top, and
btb_bank_eco (the bank after the late change). The changed bank is the
one that the top places, and make handoff builds it (make bank-eco) when it
is missing. Every view is made from the level's final database through the
flow's own stages, and no view is committed.

The next table lists the files of one level. LEVEL stands for the folder
name, CORNER for slow, typical or fast (SS, TT, FF), MODE for func or shift,
and CELL for the cell that the views describe, which is btb_bank for both
banks and btb_top for the top.

=================== ========================================= ==============================================
file                content                                   made by
=================== ========================================= ==============================================
LEVEL.gds           layout                                    copy of build/LEVEL/6_final.gds
LEVEL.lef           abstract, MACRO CELL                      banks: copy of the LEF from the slow view
                                                              stage; top: flow/btb_top/views.tcl at SS
LEVEL_CORNER.lib    timing model, library LEVEL_CORNER        banks: copy of the view stage's Liberty
                                                              (make bank-views, make bank-eco-views); top:
                                                              flow/btb_top/views.tcl
LEVEL_CORNER.spef   extracted parasitics                      the session that wrote the corner's Liberty
LEVEL.v             netlist without power pins                flow/handoff.tcl
LEVEL_power.v       netlist with VDD and VSS pins             flow/handoff.tcl
LEVEL_MODE.sdc      constraints of the mode, flat             flow/handoff.tcl
=================== ========================================= ==============================================

6.1 Timing models
-----------------

Each timing model is written by write_timing_model in an OpenROAD session
of its own, with only that corner's libraries loaded. With several corners
loaded, the fast model took the slow clock-to-output and hid hold misses.
The session reads the level's SDC in func mode with propagated clocks and
without the driving cell on the inputs (::block_views set), because a
driving cell in the SDC would be counted into every arc of the model.
test_mode and scan_en are left free, so the scan ports keep their arcs and
checks for the chip's chains. Extracted parasitics are written and read
back before the model is written.

The top's model times the eight banks through btb_bank_eco_slow.lib,
btb_bank_eco_typical.lib and btb_bank_eco_fast.lib in
build/handoff/btb_bank_eco/ (the bank that TOP_BANK names), so the top's
views rest on the same bank files that integration receives.
The changed bank's views come from the same script as the frozen bank's
(flow/btb_bank/views.tcl) and name the library btb_bank_eco_CORNER, with
the cell still btb_bank, which it replaces.

The next table gives the nominal conditions of each corner, which the
models take from the kit's standard-cell libraries. The SRAM has only a
typical view, which every corner reads.

======== ======= ============ ===============
CORNER   corner  nom_voltage  nom_temperature
======== ======= ============ ===============
slow     SS      0.63 V       100 C
typical  TT      0.70 V       25 C
fast     FF      0.77 V       0 C
======== ======= ============ ===============

6.2 Parasitics
--------------

The kit's extraction rules (rcx_patterns.rules) hold a single model, so the
three SPEF files of a level are the same extraction of the same wires. They
differ only in the date in their header. Timing at each corner differs
through the cell libraries alone, and no corner-scaled resistance or
capacitance is offered.

6.3 Netlists
------------

Both netlists are written by write_verilog from the final database and
leave out the fill and tap cells, whose only pins are VDD and VSS, as
6_final.v does. LEVEL.v is the netlist for timing and simulation.
LEVEL_power.v connects VDD and VSS on every cell and is meant for LVS and
power-aware checks. The top's netlists instantiate btb_bank as u_bank0 to
u_bank7 and hold no module for it, since the bank's netlist is in
btb_bank.v.

6.4 Constraints
---------------

Each SDC is written by write_sdc from a session that read the level's SDC
with SIGNOFF_MODE set to the mode, on the final database with the final
SPEF at SS and FF and the clocks propagated, as sign-off reads them. The
files are flat and need no other file. Port delays refer to the register
clock pin nearest the mean clock arrival through -reference_pin. Unlike
the timing models, the SDC files keep the level's driving cell
(BUFx4_ASAP7_75t_R) on every input. The flow's own settings at the top
(scan controls left free, the 300 ps slew limit) are not in them.

6.5 Check
---------

make handoff ends with scripts/check_handoff.sh, which fails unless every
file of the table exists and is not empty for every level, and

* each Liberty file names library LEVEL_CORNER, holds the one cell CELL and
  has the nominal voltage and temperature of its corner,
* the LEF holds MACRO CELL, and each SPEF is of CELL,
* both netlists hold module CELL, and only LEVEL_power.v has power pins,
* the top's netlists name eight btb_bank instances and no bank module,
* each SDC sets clk to the period of its mode (1111 ps in func, 10000 ps
  in shift), propagates the clocks, holds scan_en at 0 in func and 1 in
  shift, and sources no file.

build/btb_bank/btb_bank.lef is written both by make bank-abstract, from
the placed bank, and by the slow view stage, from the routed bank. The
hand-off copy stops when the file is older than btb_bank_slow.lib, to avoid
handing off the placed abstract.

7 Late change
=============

The late change (specification Section 12) is made as an ECO on the routed
bank by make bank-eco, into build/btb_bank_eco/. On bank run 80 (run 82)
it added 30 cells, resized 336 and moved 23, and its sign-off
(signoff/btb_bank_eco.toml) ends OPEN with 27 items passed, equivalence,
the frozen table, LVS, DRC and gate simulation among them. Setup at SS
misses by 120.2 ps on the frozen bank's taken bits and by 109.9 ps on the
change's own parity path, and 6 clock pins read 60.3 ps of slew at TT
against 60 ps (README). This is the bank that the top of record (run 83)
places and that make handoff offers as btb_bank_eco.
