# Coronet-VLSQ

Coronet-VLSQ is the vector load-store queue of an imaging DSP. It takes
vector memory descriptors (unit-stride, strided, gather and scatter, with
8-, 16- and 32-bit elements), orders them by byte interval, forwards exact
matches from its store data buffer, and moves 512-bit register data
between the vector register file and four ports of the TCM crossbar. It is
built in ASAP7 at 1.188 GHz as four hardened `vlsq_slice` partitions and
the `coronet_vlsq` top, with 22 SRAM macros, one shared BIST controller
and an 8-bit register ring on its own clock.

![Routed top level: four slices, the top core at the centre and the spine along the north edge](runs/coronet_vlsq.png)

**The design is not signed off.** RTL freeze is declared at commit
65fa53a: from there on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message. Two such changes followed,
both for the top's crossing report (commit 35bf928). A later series cut the
load round trip from 34 + X to 27 + X cycles for the gather-rate goal
(commits fd0a560 to 5e999f9, Budgets, section 7). The layout, sign-off and
gate-level figures below were made on the RTL before that series and have
not been run again on it. The slice gives
SIGNOFF PASS in a whole sign-off run on the final RTL. The top reaches GDS
with its routed setup met after an ECO stage, and its sign-off fails on
the scan ports' mission-mode budgets (a limit that misstates the
requirements), on IR drop and on the clock-pin slew of one leaf buffer. Its design rule check was not run. Each open
item stands in `signoff/pending`.

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`, the latest in `runs/top_signoff_fixes.rst`. Figures
that rest on the SRAMs' typical-only views or power estimates are
estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 groups (lock checked in a run from the project checkout, 2 of 2) | slice-signoff-b, 57e37c9 | met |
| Slice setup and hold, sign-off | >= 0 ps | setup +14.2 ps at SS, hold +2.7 ps | slice-signoff-b, 57e37c9 | met |
| Slice DRC and LVS | clean | 0 violations (24,920 markers of the stock kind), LVS pass | slice-signoff-b, 57e37c9 | met |
| Top setup at SS, flow | >= 0 ps | routed -5.0 ps, +2.9 ps after the ECO stage | top-fix-c, 54c5c9c | met |
| Top hold at FF, flow | >= 0 ps | +11.2 ps | top-fix-c, 54c5c9c | met |
| Top sign-off slack | >= 0 ps in every mode | fails only on scan_in and scan_out in func and mbist (-1489.5 ps at SS); every other path meets | top-fix-c, 54c5c9c | open (limit) |
| Top crossings, SDC, electrical | pass | crossings, sdc, constrained, exceptions and electrical pass | top-fix-c, 54c5c9c | met |
| Top clock-pin slew at TT | <= 60 ps | 90.7 ps at 40 of 15,406 pins, one leaf buffer's registers | top-fix-c, 54c5c9c | open |
| Router DRC, both levels | 0 | 0 and 0 | top-fix-c, 54c5c9c; slice-final, 006523e | met |
| Top design rule check | 0 | not run (294 windows of about 10 minutes) | - | open |
| Slice utilization | 62% | 63.4% placed, 65.6% routed | slice-grid-b, after cb60061; make signoff-checks on top-fix-c, 54c5c9c | open |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-spine-a, after 175c9d2 | met |
| SLVT share | <= 28% | slice 5.3%, top 9.4% | make signoff-checks on top-fix-c, 54c5c9c | met |
| Static IR drop, slice share | <= 1.0% | 0.55% (estimate) | slice-signoff-b, 57e37c9 | met |
| Static IR drop, top share | <= 1.5% | 5.12% VDD, 4.95% VSS (estimate), at the point where the analysis draws each slice's current | top-fix-c, 54c5c9c | open |
| Slice port budgets in all four positions | held | up to 47.5 ps over at u_slice0's store-data inputs; flat timing meets on these paths | make signoff-checks on top-fix-c, 54c5c9c | open |
| Flat timing across both levels | no negative slack | func -1497.2 ps at the scan inputs only; shift and capture pass | make signoff-checks on top-fix-c, 54c5c9c | open (limit) |
| Scan shift of every chain | pass | 72 chains pass | make signoff-checks on top-fix-c, 54c5c9c | met |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 823-824; 8 x 1924-1925 | slice-final, 006523e; top-fix-c, 54c5c9c | met |
| Store queue depth | 12 to 32 | 22 (slice 66,944 cells) | slice-final, 006523e | set |
| Access rate | >= 1.0 | 1.000 | bench workload, 5e999f9 | met |
| Load rate | >= 1.0 | 1.000 (0.861 before the latency cut) | bench workload, f90b0c3 | met |
| Gather rate | >= 1.0 | 1.000 (0.865 before the latency cut) | bench workload, 5e999f9 | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.446 | bench workload, 5e999f9 | open |
| Load round trip at a crossbar latency of 3 | <= 30 cycles | 30 (37 before) | bench workload traced, 5e999f9 | met |
| Forward latency | <= 8 cycles | 8 | bench workload, 5e999f9 | met |
| BIST defect reported by its index | pass | both defect runs pass | bench bist, 35bf928 | met |
| Bench and gate-level simulation, top | all runs pass | bench 16 of 16, gatesim 24 of 24 | top-fix-c, 54c5c9c | met |
| Mutants and coverage | 26 of 30 and 90% | slice 28 of 30 (93.3%), 97.9% lines, 96.6% branches; top 28 of 30 (93.3%), 98.7% lines, 97.6% branches | make mutants, 5e999f9 | met |
| Equivalence, last netlist to RTL | proved | both levels proved (the top's after the ECO) | CI on 57e37c9 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size (S = 22, frozen),
the testbench with mutants and coverage in CI, synthesis, the floorplan,
both supply grids, scan and clock structure, the slice's layout and its
sign-off, the top's routed timing with its ECO stage, the top's crossings,
clock and electrical checks, and the proof of both last netlists against
the RTL.

Open, each with its figure and cause in `signoff/pending`: the scan ports'
mission-mode budgets, which the limits set at 40% of the core clock
although the requirements time scan only in shift (the top's slack rows
and flat timing); the top's IR drop and the clock-pin slew of one of its
leaf buffers; the top's design rule check, which
was not run; the slice's port budgets at the top and its routed
utilization; and the 32-bit gather rate, which 32 registers and a round trip
of 33 to 35 cycles for a two-register gather bind at 0.446. A CI step that stands in the pending list (as
`ci-step-NAME`) is reported as OPEN and does not fail CI.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench, coverage and mutants checks on both levels,
every bench run in four states, the reference model's tests, synthesis and the layout of both levels through
detailed routing and the top's ECO stage, the slack and DRC check of their last stage, early sign-off, the
floorplan check and the equivalence check of the routed netlists against
the RTL. `make model` runs the protocol models (outside CI), and
`make signoff` rebuilds every level, runs the whole sign-off on each and
then the project's own checks (`make signoff-checks`): flat timing across
both levels, the slice's port budgets in all four positions, the SLVT
share, the final floorplan, the combined drop and the scan shift of every
chain. `make handoff` writes the views for chip integration of both built
levels (GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of
each mode) into `build/handoff/` and holds them to the layout, as the
integration notes describe in section 6.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 platform of
`$FLOW_HOME`. `make model` needs the `rumur` package.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes, BIST index map and scan chain definitions (the last two generated by `make doc-tables`) |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
