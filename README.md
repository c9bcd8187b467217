# Idabel-BTB

Idabel-BTB is the main branch target buffer of a server core's front end, in
ASAP7 at 900 MHz at the slow corner. In each cycle it looks up two consecutive
64-byte fetch blocks and predicts the first taken branch after the fetch offset
with its target. It holds 14,336 entries in eight hardened banks of four
256x128 SRAMs each, placed in two rows around a spine of top logic, and learns
from one branch resolution per cycle. A daisy-chained control ring on its own
clock reaches every bank.

<img src="runs/btb_top_route.png" width="540" alt="routed top: eight banks in two rows around the spine">

The picture shows the top as routed in run 23, with an older RTL. The design
is not signed off. The bank of the current RTL is routed and streamed to
GDS, and its full sign-off run fails only on setup at SS (-85.3 ps, listed
in `signoff/pending`). The top of the current RTL has been placed and taken
through its clock tree, but not routed, so it has no sign-off run and flat
timing has not run (runs/loop_l1_tags.rst).

## Targets and results

The next table holds the targets against what has been measured. Figures are
at SS with 5% derates and 35 ps of setup uncertainty, with scan flops and clock
gates in. Run numbers refer to runs/runs.rst. The SRAM has a typical view only,
so every figure that includes it is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| blocks per cycle, sequential lookups | 2.0 | 2.000 (bench workload run) | met |
| taken prediction to next lookup | 3 cycles | 3 cycles (asserted in every bench run) | met |
| record latency | 5 cycles, far 6 | 4 cycles (asserted in every bench run) | met |
| bank cells after synthesis | 42,000 | 26,194 (WAYS 7, signoff of run 27) | met |
| top cells after synthesis | 27,000 | 13,779 (commit `0dffaff`) | met |
| bank setup WNS, routed | 0 ps | -85.3 ps at SS, fetch_taken into prd_target; the prediction registers are clocked 60 ps ahead of the mean (signoff, run 27) | open |
| bank hold WNS, routed | 0 ps | +10.0 ps, worst of all corners and modes (signoff, run 27) | met |
| bank DRC, LVS, antennas | clean | 0 router violations, signoff drc and lvs pass, 0 antenna violations (run 27) | met |
| bank setup WNS, placed | -56 ps | -23.2 ps (run 24) | met |
| top setup WNS | 0 ps (bar -56 ps placed) | -67.3 ps placed with the routed bank's view, the loop into u_bank4 (run 33); -294.1 ps with a trial clock tree, where the placed figure of the loop proved optimistic (run 35); not routed with the current RTL | open |
| top hold WNS | 0 ps | not routed with the current RTL (run 23, older RTL: +2.5 ps SS, -2.2 ps FF) | open |
| top DRC | clean | not routed with the current RTL (run 23, older RTL: 2 router violations) | open |
| bank utilization | 54% | 54.2% routed, 3,411 um2 of cells and 5,618 um2 of SRAM in a 16,660 um2 core (signoff, run 27) | met |
| top aspect, spine, channels | 2:1, 40 um, 12 um | 581.04 x 290.52 um (2.000), 43.20 um, 11.664 um (floorplan, run 33) | met |
| SLVT share | 28% | bank 26.00% routed (run 27), top 17.8% placed (run 19) | met |
| idle over full-load standard-cell power | 15% | 9.73% (targets check, routed bank run 17, placed top run 19, typical corner, no top clock tree) | met so far |
| static IR drop | bank 1.0%, top 2.0%, sum 3% | bank 0.42% VDD, 0.44% VSS (signoff, run 27); top not run | open |
| no unknown control output after reset | none | none in 3,000 cycles (`make fourstate`); both resets at time zero leave one (review F7) | met, one listed miss |
| scan chains shift | every chain | bank: six chains of 42 to 463 flops, run 27 (`make scan-sim`); top not run | open |
| flat timing, eight contexts | no negative slack | not run: no routed top of the current RTL | open |
| line and branch coverage | 90% | 100% of lines and branches at both levels; in CI | met |
| mutants caught | 85%, control 70% | bank 96.7% / 95% (signoff, run 27), top 93.3% / 90% (8494e73) | met |

## Closed and open

Closed: the specification, interface and review table; the RTL of both
levels, with the lookup PC and tags sent to the banks one cycle after the
address, which took the region read and the tag fold out of the loop; the
self-checking bench with its reference model; synthesis and placement of
both levels; the bank's clock tree, routing, post-route repair, GDS, views
and full sign-off (run 27); the top's clock tree with the bank clock pins
on a balanced tree of their own; CI with mutants and coverage; the
four-state run, scan shift simulation, flat timing, budgets and targets
scripts.

Open: the bank's taken-bit path (-85.3 ps, its prediction registers clocked
60 ps ahead of the mean); the top's loop to the far banks (-67.3 ps placed,
against the -56 ps bar, and -294.1 ps with clocks propagated in run 35); the top's routing, sign-off and IR drop; flat
timing and the bank budgets on routed databases; the top's scan shift
simulation; the late change. The RTL is not frozen while the loop and the
taken-bit path may still call for a change.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is

    make -j3 ci

It runs `signoff` (lock, design, bench, mutants and coverage) at both levels, takes the
bank through synthesis, floorplan, power grid and placement with the flow's
own checks (unconstrained endpoints, constraints that match nothing, macro
placement, supplies), holds the placed bank to the floorplan rules
(`scripts/check_floorplan.tcl`), and runs `signoff --early` on the placed
bank and on the top's netlist.

Other targets: `make bank` and `make top` (through placement, one database a
stage under `build/LEVEL/`), `make report` (summary, worst paths and a
picture of each placed level), `make check` (floorplan rules). The back
end runs as `make bank-cts bank-grt bank-route bank-repair bank-final
bank-gds bank-views` and `make top-cts top-groute top-route top-final`, and
`make pictures` draws the routed levels. The project's own checks are `make
fourstate` (four-state Icarus run), `make scan-sim LEVEL=btb_bank` (scan
shift through every chain), `make targets` (SLVT share, utilization,
channels, aspect, idle power ratio, summed IR drop), `make flat-timing`
(both routed levels linked with each bank's parasitics) and `make budgets`
(each bank copy's port timing against the bank's budgets). `make signoff`
rebuilds every level to GDS, runs `signoff` at both levels and then every
one of these checks; it takes hours and is not part of CI.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, SRAM simulation model |
| constraints/ | SDC of each level, func and shift modes |
| flow/ | Tcl flow library and the stages of each level |
| scripts/ | floorplan rule check and the project's own checks |
| tests/cases/ | inputs of the checks' own tests |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design files of both levels |
| doc/ | specification, interface, design review, verification plan |
| runs/ | run table, run records and layout pictures |
