# Idabel-BTB

Idabel-BTB is the main branch target buffer of a server core's front end, in
ASAP7 at 900 MHz at the slow corner. In each cycle it looks up two consecutive
64-byte fetch blocks and predicts the first taken branch after the fetch offset
with its target. It holds 14,336 entries in eight hardened banks of four
256x128 SRAMs each, placed in two rows around a spine of top logic, and learns
from one branch resolution per cycle. A daisy-chained control ring on its own
clock reaches every bank.

<img src="runs/btb_top_route.png" width="540" alt="routed top: eight banks in two rows around the spine">

The picture shows the top as routed in run 63. The design is not signed
off. Both levels are routed and streamed to GDS and have had a full
sign-off run. The bank (run 63, commit 4236596, its prediction registers
clocked later) is open only on setup at SS, -75.8 ps on the taken bits.
The top (run 63, on that bank) misses setup by 56.3 ps at SS on the taken
bits into the far banks, is open on the check of levels, since the bank is
open, and fails one slew limit by 0.4 ps; each of these stands in
`signoff/pending`. Hold, port-register skew, DRC and LVS pass at both
levels. Flat timing and the bank budgets fail on the same paths. Run 64,
the top with its taken-bit trunks held on M6 (commit 969faec, the flow as
committed), reads -33.2 ps after its detailed route; its repair stage
stopped on 312 router violations at stale pin access points, so it has not
been signed off (runs/prd_clock.rst). The RTL is frozen (below).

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
| bank cells after synthesis | 42,000 | 26,194 (WAYS 7, signoff of run 63) | met |
| top cells after synthesis | 27,000 | 14,018 (commit `8e356f8`, signoff of run 63) | met |
| bank setup WNS, routed | 0 ps | -75.8 ps at SS, fetch_taken into prd_target, 119 endpoints, TNS -5.047 ns; the prediction registers are clocked 31.6 ps ahead of the mean (signoff, run 63; run 27: -85.3 ps) | open |
| bank hold WNS, routed | 0 ps | +9.1 ps at FF, worst of all corners and modes (signoff, run 63) | met |
| bank DRC, LVS, antennas | clean | 0 router violations, signoff drc and lvs pass, 0 antenna violations (run 63) | met |
| bank setup WNS, placed | -56 ps | -23.2 ps (run 24) | met |
| top setup WNS | 0 ps (bar -56 ps placed) | -56.3 ps routed at SS, fetch_taken[4] into u_bank4 (382 ps from port to pin, its trunk partly on M4), 54 endpoints, TNS -1.374 ns (signoff, run 63, commit `4236596`); run 64 with the trunks on M6: -33.2 ps after detailed route (flow report, not signed off) | open |
| top hold WNS | 0 ps | +7.3 ps at FF, worst of every corner and mode (signoff, run 63) | met |
| top port-register skew | 5% of the period, 55.6 ps | 27.0 ps at SS, 0 of 1,067 port registers over (signoff, run 63; run 60: 50.0 ps) | met |
| top data slew | 320 ps at SS | 320.4 ps at one pin, wire12391/A, the far end of a long wire from a BUFx16f (signoff, run 63) | open |
| top DRC, LVS | clean | 0 router violations, DRC passes (354 of 1,770 windows, 204,185 markers in the 15 rules that stock blocks break too) and LVS passes (signoff, run 63) | met |
| bank utilization | 54% | 54.9% routed (`make targets`, run 63); 3,440 um2 of cells and 5,618 um2 of SRAM in a 16,660 um2 core (signoff, run 63) | met |
| top aspect, spine, channels | 2:1, 40 um, 12 um | 581.04 x 290.52 um (2.000), 43.20 um, 11.664 um (routed, run 63, `make targets`) | met |
| SLVT share | 28% | bank 26.00%, top 16.64%, routed (run 63, `make targets`) | met |
| idle over full-load standard-cell power | 15% | 12.45%, 4.66 mW over 37.5 mW (`make targets`, routed bank and top of run 63, typical corner; an estimate) | met |
| static IR drop | bank 1.0%, top 2.0%, sum 3% | bank 0.42% VDD, 0.44% VSS; top 1.26% VDD, 1.26% VSS (signoff, run 63); summed 1.71% (`make targets`) | met |
| no unknown control output after reset | none | none in 3,000 cycles (`make fourstate`), with both resets at their minimum length and with both falling at time zero (review F7) | met |
| scan chains shift | every chain | bank: six chains of 42 to 463 flops, 990 shifts (run 63); top: five chains of 531 or 532 flops and one of 54, and the 48 bank chains in place (run 63, `make scan-sim LEVEL=btb_top`, 1,128 shifts) | met |
| flat timing, eight contexts | no negative slack | setup -93.9 ps at SS (227 endpoints, TNS -10,843 ps, the taken bits into u_bank4 and u_bank3), hold met at every corner, +7.3 ps at FF (run 63 with bank run 63, `make flat-timing`) | open |
| line and branch coverage | 90% | 100% of lines and branches at both levels; in CI | met |
| mutants caught | 85%, control 70% | bank 96.7% / 95%, top 93.3% / 90% (signoff, run 63) | met |

## Closed and open

Closed: the specification, interface and review table; the RTL of both
levels, with the lookup PC and tags sent to the banks one cycle after the
address, the loop's steering in a module of its own, and no loop path
through upd_urgent, the tag increment or the sequential increment (review
F18, F19); the self-checking bench with its reference model; synthesis,
placement, clock tree, routing, a timing repair stage after routing and an
engineering-change stage on the routed database at the top, and GDS of
both levels; the full sign-off of the bank (run 63: run 27's design with
the prediction registers clocked later) and of the top (run 63: the lookup
tags from their own register, a repeated trunk for each taken bit and the
change stage, which cleared the clock slew and port-register skew misses
of earlier runs); bank timing views with
the extracted parasitics read back; the four-state run, scan shift
simulation of every chain at both levels, flat timing and bank budgets on
the routed levels; CI with mutants and coverage; `make signoff` from a
clean clone of commit a290aa7, which rebuilt run 27's bank and run 58's
top exactly and ran both sign-offs and every check to the end, with the
misses of those two runs (runs/release.rst).

Open: the taken bits into the far banks (-56.3 ps at the top, -75.8 ps
inside the bank on the same path; review F20); one slew at the top 0.4 ps
over its limit; flat timing and the bank budgets; the sign-off of run 64,
the committed flow's top; the flow's timing reference, which is chosen
before the parasitics are read (runs/prd_clock.rst, section 2); the late
change.

## RTL freeze

The RTL was frozen at commit 8e356f8. From there an RTL change needs a
reason from a report, a review or a failing test. One change has followed,
for the four-state run with both resets falling together, which failed: the
ring reset now also clears the core side of both ring handshakes (review F7,
commit bb8d4b2). Runs up to 66 use the netlists of the frozen RTL, and runs
from 67 on include the change. The taken bits (review F20) are left to the layout and the
constraints: the prediction registers' clock inside the bank, the bank's
output load on prd_*, repair of the top's prediction paths and the trunks'
layer (runs/top_eco.rst, section 5, and runs/prd_clock.rst).

At freeze:

| figure | value | from |
|---|---|---|
| bank placed cell area | 3,419 um2 of cells and 5,618 um2 of SRAM, 9,037 um2 in all | run 27, placement |
| bank outline | 136.512 x 123.12 um, core 136.51 x 122.04 um (16,660 um2), 54.2% utilization placed | run 27 |
| top outline | 581.04 x 290.52 um (2.000:1), spine 43.20 um, channels 11.664 um | run 58, `make targets` |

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
bank-gds bank-views` and `make top-cts top-groute top-route top-repair
top-eco top-final`, and
`make pictures` draws the routed levels. The project's own checks are `make
fourstate` (four-state Icarus run), `make scan-sim LEVEL=btb_bank` (scan
shift through every chain), `make targets` (SLVT share, utilization,
channels, aspect, idle power ratio, summed IR drop), `make flat-timing`
(both routed levels linked with each bank's parasitics) and `make budgets`
(each bank copy's port timing against the bank's budgets). `make signoff`
rebuilds every level to GDS, runs `signoff` at both levels (on
`SIGNOFF_JOBS` cores, 8 by default) and then every one of these checks;
it takes about 7.5 hours here and is not part of CI (runs/release.rst).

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
