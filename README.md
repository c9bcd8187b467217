# Idabel-BTB

Idabel-BTB is the main branch target buffer of a server core's front end, in
ASAP7 at 900 MHz at the slow corner. In each cycle it looks up two consecutive
64-byte fetch blocks and predicts the first taken branch after the fetch offset
with its target. It holds 14,336 entries in eight hardened banks of four
256x128 SRAMs each, placed in two rows around a spine of top logic, and learns
from up to one branch resolution per cycle, spread over the banks. A
daisy-chained control ring on its own clock reaches every bank.

<img src="runs/btb_top_route.png" width="540" alt="routed top: eight banks in two rows around the spine">

The picture shows the top as routed in run 83, on the RTL at commit 8be58a9
with the late change in all eight banks. The design is not signed off.
Commit 8be58a9 mended three reset faults (ports that took a transfer in the
first cycle of a core reset, handshake data cleared while the other side
could still capture it, and a four-state run with a core reset alone that
failed; runs/reset_handshakes.rst), and both levels were laid out again on
it. The bank of record is run 80, with the pick registers clocked from flat
slack. Its sign-off ends SIGNOFF OPEN with 26 items passed: setup at SS on
the taken bits (-119.0 ps, 106 endpoints), at TT (-12.8 ps), the prediction
outputs (-44.0 ps) and the port-register skew (61.7 ps against 55.6 ps)
that the late pick clock costs stay open; equivalence, LVS, DRC, crossings,
the bench, gate simulation, mutants and IR drop pass. The late change made
on it (run 82) adds 30 cells, resizes 336 and moves 23, and its sign-off ends
SIGNOFF OPEN with 27 items passed, equivalence, the frozen table, LVS, DRC
and gate simulation among them; its own parity path misses setup at SS by
109.9 ps behind the frozen parity tree (runs/bank_eco.rst). The top of
record (run 83) places run 82's bank and signs off OPEN with 27 items passed: setup at SS
misses by 23.6 ps on the taken bits into u_bank3, and the levels check stays
open while the bank's own run is OPEN; hold, clocks, LVS, DRC and the IR drop
with every bank's current (1.31%, 1.74% with the bank's) pass. The top
that `make signoff` builds from a clean clone of commit cd9ff47 is not run
83, because run 83 was placed, clock-tree built and globally routed on bank
run 80's views (as run 81) while the flow takes the changed bank's views from
the start. Its sign-off misses the port-register skew at SS on one register,
u_region_table.region[0][16]_reg, at 74.2 ps against 55.6 ps (run 83: 50.2
ps); its other figures are not recorded here (runs/release.rst, section 4).
Flat timing
with the changed bank in all eight places misses setup at SS by 109.9 ps on
the change's parity path and by 58.8 ps on the taken bits across the bank
pins, and meets hold; the bank budgets fail on the lookup and update ports
of the far banks (runs/reset_handshakes.rst, section 7).

## Targets and results

The next table holds the targets against what has been measured. Figures are
at SS with 5% derates and 35 ps of setup uncertainty, with scan flops and clock
gates in. Run numbers refer to runs/runs.rst. The SRAM has a typical view only,
so every figure that includes it is an estimate. Figures of runs 80 to 83
are of the RTL at commit 8be58a9; figures of earlier runs are of the RTL
before it.

| target | limit | measured | status |
|---|---|---|---|
| blocks per cycle, sequential lookups | 2.0 | 2.000 (bench workload run) | met |
| taken prediction to next lookup | 3 cycles | 3 cycles (asserted in every bench run) | met |
| record latency | 5 cycles, far 6 | 4 cycles (asserted in every bench run) | met |
| bank cells after synthesis | 42,000 | 26,879 (WAYS 7, signoff of run 80; run 73: 26,434) | met |
| top cells after synthesis | 27,000 | 13,737 (synthesis of run 81 at commit `72b3c79`, signoff of run 83); run 76: 14,011 | met |
| bank setup WNS, routed | 0 ps | -119.0 ps at SS, fetch_taken[4] into touch_way[0]_reg, 106 endpoints, TNS -7.92 ns, on the budgets of spec 11.5; -12.8 ps at TT; prediction outputs -44.0 ps at SS (signoff, run 80, commit `8be58a9`; run 73: -122.9 ps) | open |
| bank hold WNS, routed | 0 ps | +7.2 ps at FF, worst of all corners and modes (signoff, run 80; run 73: +7.3 ps) | met |
| bank DRC, LVS, antennas | clean | 0 router violations, signoff drc and lvs pass (run 80) | met |
| bank data slew | 320 ps at SS | no pin over the limit (signoff, run 80, with the 5% slew margin in repair; run 73: 325.3 ps) | met |
| bank setup WNS, placed | -56 ps | -23.2 ps (run 24) | met |
| top setup WNS | 0 ps (bar -56 ps placed) | -23.6 ps routed at SS, fetch_taken[4] into u_bank3 through the taken-bit trunk and the bank's pick, 13 endpoints, TNS -0.191 ns (signoff, run 83 on bank run 82's views; run 81: -19.6 ps, run 76: -20.5 ps) | open |
| top hold WNS | 0 ps | +9.3 ps, worst of every corner and mode (signoff, run 83, after the hold stage; run 81 without it: -5.6 ps at FF) | met |
| top port-register skew | 5% of the period, 55.6 ps | 74.2 ps at SS, u_region_table.region[0][16]_reg at 550.6 ps against the mean 476.4 ps, 1 of 1,067 port registers (signoff in `make signoff` on a clean clone of commit `cd9ff47`); run 83: 50.2 ps | open |
| top data slew | 320 ps at SS | no pin over the limit (signoff, run 83) | met |
| top DRC, LVS | clean | 0 router violations, DRC passes (212,078 markers in the rules that stock blocks break too) and LVS passes (signoff, run 83) | met |
| bank utilization | 54% | 54.2% placed at freeze (run 27); 55.63% routed on the changed bank (`make targets`, run 82) | met |
| top aspect, spine, channels | 2:1, 40 um, 12 um | 581.04 x 290.52 um (2.000), 43.20 um, 11.664 um (routed, run 83, `make targets`) | met |
| SLVT share | 28% | bank 27.18%, top 14.62%, routed (runs 82 and 83, `make targets`) | met |
| idle over full-load standard-cell power | 15% | 11.84%, 4.90 mW over 41.4 mW (`make targets`, routed bank of run 82 and top of run 83, typical corner; an estimate) | met |
| static IR drop | bank 1.0%, top 2.0%, sum 3% | bank 0.436% (signoff, run 82); top 1.31%, 9.14 mV, with 161.2 mW of its 167.2 mW in the eight banks at their own run's 20.15 mW (signoff, run 83); 1.74% together (`make targets`); an estimate, on the typical-only SRAM view | met |
| no unknown control output after reset | none | none in 3,000 cycles in each of the three runs of `make fourstate`: both resets at their minimum length, both falling at time zero, and a core reset alone at cycle 396 after the core ran unreset against the reset ring side (RTL at commit 8be58a9; that run had 61,220 unknown bits before, runs/reset_handshakes.rst) | met |
| scan chains shift | every chain | bank: six chains of 42 to 464 flops, 992 shifts (run 80, `make scan-sim-bank`); top: five chains of 533 flops and one of 54, and the 48 bank chains of run 82's bank in place, 1,130 shifts (run 83, `make scan-sim-top`) | met |
| flat timing, eight contexts | no negative slack | setup at SS -109.9 ps inside every bank on the late change's parity path, -58.8 ps across the bank pins on fetch_taken[4] into u_bank3, 1,325 endpoints, TNS -28,883 ps; hold met (+11.7 ps SS, +9.3 ps FF); FF and shift mode pass (run 83 with bank run 82 in all eight copies, `make flat-timing`) | open |
| bank port budgets, eight copies | every group met | fails on run 83 with bank run 82: upd_* -75.4 ps, lkp_wake -72.9 ps, lkp_tag0 -61.2 ps, lkp_pc -51.5 ps, lkp_tag1 -49.7 ps, lkp_set1 -27.2 ps, prd_* -14.8 ps, upd_ready -11.4 ps, mostly into u_bank3 and u_bank4; fetch_taken +22.9 ps (`make budgets`, doc/bank_budgets.rst) | open |
| late change as an ECO, cells moved | 2% of the bank's cells | 23 moved (limit 654), 30 added, 336 resized in the edited cones; sign-off OPEN, 27 passed (equivalence, frozen, LVS, DRC, gate simulation among them), setup -120.2 ps at SS on the frozen taken bits and -109.9 ps on the change's parity path, clock slew 60.3 ps at TT on 6 pins (run 82 on bank run 80, commit `c8afaf7`) | cells moved met, timing open |
| line and branch coverage | 90% | 100% of lines and branches at both levels; in CI | met |
| mutants caught | 85%, control 70% | bank 96.7% / 90%, top 93.3% / 90% (signoff of runs 80 and 83, and CI on the RTL at 8be58a9; the bank's survivor status_asked stuck high changes only the clock gate, doc/verification.rst section 7) | met |

## Closed and open

Closed: the specification, interface and review table; the RTL of both
levels, with the lookup PC and tags sent to the banks one cycle after the
address, the loop's steering in a module of its own, and no loop path
through upd_urgent, the tag increment or the sequential increment (review
F18, F19); the self-checking bench with its reference model; synthesis,
placement, clock tree, routing, a timing repair stage after routing, an
engineering-change stage and a hold stage on the routed database at the
top, and GDS of both levels; the full sign-off of the frozen bank (run 80),
the changed bank (run 82) and the top on the changed bank (run 83), each
run to the end with the items above open; the four-state run with both
resets falling together (review F7); bank port budgets from flat timing;
the late change's specification, its independent reading, the patch of RTL,
model and bench (all bench runs pass on the patched copy at both levels),
the patch's select without the late compare (proved equal to the first
form by make eco-check) and the scripted ECO stage with its own sign-off
configuration; `make handoff` and `make congestion`; bank timing
views with
the extracted parasitics read back; the four-state run, scan shift
simulation of every chain at both levels, flat timing and bank budgets on
the routed levels; CI with mutants and coverage; `make signoff` from a
clean clone of commit a290aa7, which rebuilt run 27's bank and run 58's
top exactly and ran both sign-offs and every check to the end, with the
misses of those two runs (runs/release.rst).

Open: the taken bits into the far banks (review F20), after their three
attempts: bank run 80 misses its 0.73 T budget by 119.0 ps in the pick, its
late pick clock costs the prediction outputs 44.0 ps and the port-register
skew limit, which late_clock.py does not read yet (runs/late_clock.rst), and
the top of record (run 83) misses setup at SS by 23.6 ps on the same bits
into u_bank3. Also open: the port-register skew of the top that the flow
builds from a clean clone (74.2 ps at SS); the late change's parity timing (109.9 ps at SS,
also in flat timing) and one clock slew at TT on the routed bank (run 82);
the levels check of the top while the bank's own run is OPEN; flat timing
and the bank budgets on the current layouts (runs/reset_handshakes.rst,
section 7); and release 1.0.

## RTL freeze

The RTL was frozen at commit 8e356f8. From there an RTL change needs a
reason from a report, a review or a failing test. Two changes have
followed. For the four-state run with both resets falling together, which
failed, the ring reset also clears the core side of both ring handshakes
(review F7, commit bb8d4b2); runs 67 to 79 include it. For ports that took a
transfer in the first cycle of a core reset, handshake data cleared while the
other side could still capture it, and a four-state run with a core reset
alone that failed, commit 8be58a9 closes the ports from the reset
synchronizer, no longer resets handshake data, and adds a STATUS wait and a
CTRL acknowledge hold after each reset (runs/reset_handshakes.rst); runs
from 80 on include it. The taken bits (review F20) are left to the layout and the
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
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is

    make -j3 ci

It runs `signoff` (lock, design, bench, mutants and coverage) at both levels, takes the
bank through synthesis, floorplan, power grid and placement with the flow's
own checks (unconstrained endpoints, constraints that match nothing, macro
placement, supplies), holds the placed bank to the floorplan rules
(`scripts/check_floorplan.tcl`) and the top's flow settings to its pin sides
and routing layers (`scripts/check_top_settings.tcl`), and runs `signoff
--early` on the placed bank and on the top's netlist. It also runs the scan
input check on the netlists in `tests/cases/` (`make scan-inputs-cases`) and
each floorplan, chain and settings rule on the good and bad cases there
(`make floorplan-cases`), the level power check on good and bad reports
(`make level-power-cases`), and the ring handshake bench of
`btb_ring_core` with `btb_ring_node` under core and ring resets on the RTL
and on bad copies of it (`make ring-handshake-cases`).

Other targets: `make bank` and `make top` (through placement, one database a
stage under `build/LEVEL/`), `make report` (summary, worst paths and a
picture of each placed level), `make check` (floorplan rules of the placed
levels, where the scan chains are not stitched yet and are not judged) and
`make check-final` (the same rules with the chains, on both final
databases). The back
end runs as `make bank-cts bank-grt bank-route bank-repair bank-final
bank-gds bank-views` and `make top-cts top-groute top-route top-repair
top-eco top-hold top-final`, and
`make pictures` draws the routed levels and `make congestion` the global-route
usage of each level's GCells (`build/LEVEL/LEVEL_congestion.png`). `make handoff` writes the views
for chip integration of each routed level under `build/handoff/` and
checks them (doc/integration.rst, section 6). The project's own checks are `make
fourstate` (four-state Icarus run), `make scan-sim LEVEL=btb_bank` (scan
shift through every chain), `make scan-inputs` (the bank's scan_in pins reach
only SI pins held by scan_en, the ground of the func-mode false path in
`constraints/btb_top.sdc`), `make targets` (SLVT share, utilization,
channels, aspect, idle power ratio, the banks' power in the top and the
summed IR drop), `make flat-timing`
(both routed levels linked with each bank's parasitics) and `make budgets`
(each bank copy's port timing against the bank's budgets). `make signoff`
rebuilds every level to GDS with the late change, runs `signoff` on the
frozen bank, the changed bank and the top (on `SIGNOFF_JOBS` cores, 8 by
default), runs `make eco-check`, and then every one of these checks, with
flat timing, the budgets and the targets on the changed bank. The top
places the bank that `TOP_BANK` names, `btb_bank_eco` by default, and is
signed off by `signoff/btb_top_eco.toml`; `TOP_BANK=btb_bank` builds the
top on the frozen bank for `signoff/btb_top.toml`. The full target took
about 7.5 hours before the change was included and is not part of CI
(runs/release.rst).

The late change stays out of rtl/ and tb/. `make eco-src` copies both to
`build/eco/src` and applies `eco/rtl.patch` and `eco/tb.patch`, and fails
on any offset or fuzz. `make eco-check` runs the bounded formal checks of
the changed update engine (eco/checks/), `make bank-eco-synth` synthesizes
the changed bank, and `make bank-eco` makes the change on the routed bank
in `build/btb_bank/6_final.odb` and writes `build/btb_bank_eco/` through
GDS, and `make bank-eco-views` its timing views and abstract. Its sign-off configuration is `signoff/btb_bank_eco.toml`, and
`make handoff` builds and checks its views beside the frozen bank's.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, SRAM simulation model |
| eco/ | late change: patches of rtl/ and tb/, formal checks of the changed engine |
| constraints/ | SDC of each level, func and shift modes |
| flow/ | Tcl flow library and the stages of each level |
| scripts/ | floorplan rule check and the project's own checks |
| tests/cases/ | inputs of the checks' own tests |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design files of both levels |
| doc/ | specification, interface, design review, verification plan, integration notes |
| runs/ | run table, run records and layout pictures |
