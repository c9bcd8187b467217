# Idabel-BTB

Idabel-BTB is the main branch target buffer of a server core's front end, in
ASAP7 at 900 MHz at the slow corner. In each cycle it looks up two consecutive
64-byte fetch blocks and predicts the first taken branch after the fetch offset
with its target. It holds 14,336 entries in eight hardened banks of four
256x128 SRAMs each, placed in two rows around a spine of top logic, and learns
from one branch resolution per cycle. A daisy-chained control ring on its own
clock reaches every bank.

<img src="runs/btb_top_place.png" width="480" alt="placed top: eight banks around the spine">

The design is not signed off. Both levels are synthesized at full size and
placed; clock tree, routing, GDS and the full sign-off run are the next stage.

## Targets and results

The next table holds the targets against what has been measured. Placed
figures are at SS with 5% derates, 35 ps of uncertainty and estimated wires,
with scan flops and clock gates in, from bank run 4 (commit `d7d7753`) and
top run 5 (commit `a6d375f`) in runs/runs.rst. The SRAM has a typical view only, so
every figure that includes it is an estimate.

| target | limit | measured | status |
|---|---|---|---|
| blocks per cycle, sequential lookups | 2.0 | 2.000 (bench workload run) | met |
| taken prediction to next lookup | 3 cycles | 3 cycles (asserted in every bench run) | met |
| record latency | 5 cycles, far 6 | 4 cycles (asserted in every bench run) | met |
| bank cells after synthesis | 42,000 | 24,440 (WAYS 7) | met |
| top cells after synthesis | 27,000 | 20,571 | met |
| bank setup WNS, placed, SS | 0 ps (issue bar -56 ps) | -55.9 ps, TNS -4,427 ps | open |
| top setup WNS, placed, SS | 0 ps (issue bar -56 ps) | -102.1 ps, TNS -10.5 ns (early bank model) | open |
| bank utilization | 54% | 55.2% placed | met (54 +- 2) |
| top aspect, spine, channels | 2:1, 40 um, 12 um | 2.000, 44.01 um, 11.66 um | met |
| SLVT share | 28% | bank 25.5%, top 17.6% placed | met so far |
| hold at FF, idle power ratio, IR drop | see doc/spec.rst | not run | open |
| line and branch coverage | 90% | not yet in CI | open |
| mutants caught | 85%, control 70% | bank 96.7% / 95%, top 86.7% / 90% (CI run of `770d5c4`) | met |

## Closed and open

Closed: the specification, interface and review table; the RTL of both levels;
the self-checking bench with its reference model (eleven runs, all passing);
synthesis and placement of both levels on a designed floorplan; CI.

Open: placed setup timing of the top (the taken bits cross the spine in
391 ps against a budget of 280 ps, and lkp_sel into the east banks is about
100 ps short); clock trees, routing, GDS and the full sign-off of both levels;
scan chain stitching; flat timing; the four-state and scan shift simulations;
power, IR and hold at the fast corner; the late change.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is

    make -j3 ci

It runs `signoff` (lock, design, bench and mutants) at both levels, takes the
bank through synthesis, floorplan, power grid and placement with the flow's
own checks (unconstrained endpoints, constraints that match nothing, macro
placement, supplies), holds the placed bank to the floorplan rules
(`scripts/check_floorplan.tcl`), and runs `signoff --early` on the placed
bank and on the top's netlist.

Other targets: `make bank` and `make top` (through placement, one database a
stage under `build/LEVEL/`), `make report` (summary, worst paths and a
picture of each placed level), `make check` (floorplan rules).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, SRAM simulation model |
| constraints/ | SDC of each level, func and shift modes |
| flow/ | Tcl flow library and the stages of each level |
| scripts/ | floorplan rule check |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design files of both levels |
| doc/ | specification, interface, design review, verification plan |
| runs/ | run table, run records and layout pictures |
