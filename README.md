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
or a failing test, named in its commit message. After the crossing fixes
(35bf928), a series cut the load round trip from 34 + X to 27 + X cycles
for the load and gather rate goals (Budgets, section 7), and an independent
review of it led to an oldest-first load report and output order (64a1377),
after which each slice reports its loads in pass order (25f9f53).
Both levels were laid out again on a wider slice outline (62% utilization)
and a new top supply grid. On the RTL and layouts of f90b0c3, the slice gives SIGNOFF PASS in a
whole sign-off run (slice-signoff-d), and the top's sign-off passes every group it ran but its
design rule check, whose only failing rule is a fault of the tool (see
`signoff/pending`); its mutants and coverage run in CI. The report and
output order changes of 64a1377 and 25f9f53 came after those runs: CI lays
both levels out on them, and their sign-off has not been run. Each open item stands in
`signoff/pending`.

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`, the latest in `runs/top_signoff_fixes.rst`. Figures
that rest on the SRAMs' typical-only views or power estimates are
estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups, figures recorded | slice-signoff-d, ce31b1a (layout of f90b0c3) | met |
| Slice setup and hold, sign-off | >= 0 ps | setup +2.7 ps at SS, hold +9.8 ps | slice-signoff-c, f90b0c3 | met |
| Slice DRC and LVS | clean | 0 violations (28,031 markers of the stock kind), LVS pass | slice-signoff-c, f90b0c3 | met |
| Top sign-off slack | >= 0 ps in every mode | setup +18.9 ps at SS, hold +11.1 ps at FF | top-signoff-a, f90b0c3 | met |
| Top setup at SS, flow | >= 0 ps | routed -11.4 ps, +10.1 ps after the ECO stage | top-lat-a, f90b0c3 | met |
| Top crossings, SDC, electrical | pass | crossings 13 of 13 (top-cross-a, ce31b1a); sdc, constrained, exceptions, electrical pass | top-signoff-a, f90b0c3 | met |
| Top clock-pin slew at TT | <= 60 ps | 55.5 ps, 0 of 15,407 pins over | top-signoff-a, f90b0c3 | met |
| Router DRC, both levels | 0 | 0 and 0 | top-signoff-a, slice-signoff-c, f90b0c3 | met |
| Top design rule check | 0 | only M4.W.3 fails: 1,343 markers on SRAM supply pads inside the slices, a fault of the tool | top-drc-b, f90b0c3 | open (tool) |
| Slice utilization | 62 +/- 2% | 60.9% routed | slice-lat-a, f90b0c3 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 23,669 and 145,033 um2 | slice-signoff-c, top-signoff-a | met |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-lat-a, f90b0c3 | met |
| SLVT share | <= 28% | pass | make signoff-checks on f90b0c3 | met |
| Static IR drop, slice share | <= 1.0% | 0.71% (estimate) | slice-signoff-c, f90b0c3 | met |
| Static IR drop, top share | <= 1.5% | 1.32% VDD, 1.28% VSS (estimate); 2.01% and 1.99% with the slice | top-signoff-a, f90b0c3 | met |
| Slice port budgets in all four positions | held | TCM response inputs of the outer copies up to 44 ps over, scan_in in the mission modes | make signoff-checks on f90b0c3 | open |
| Flat timing across both levels | no negative slack | setup -0.3 ps at SS (inside u_slice0), hold -4.1 ps at FF (descriptor table BIST registers) | make signoff-checks on f90b0c3 | open |
| Scan shift of every chain | pass | 72 chains pass | make signoff-checks on f90b0c3 | met |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 792-793; 8 x 1924-1925 | slice-lat-a, top-lat-a, f90b0c3 | met |
| Store queue depth | 12 to 32 | 22 (slice 66,944 cells) | slice-final, 006523e | set |
| Access rate | >= 1.0 | 1.000 | bench workload, 5e999f9 | met |
| Load rate | >= 1.0 | 1.000 (0.861 before the latency cut) | bench workload, f90b0c3 | met |
| Gather rate | >= 1.0 | 1.000 (0.865 before the latency cut) | bench workload, 5e999f9 | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.446 | bench workload, f90b0c3 | open |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X at fixed latency and with reordering at 24 seeds (46 against 39 on 64a1377) | test=load_stream, 25f9f53 | met, outside the bench list |
| Load round trip at a crossbar latency of 3 | <= 30 cycles | 30 (37 before) | bench workload traced, 5e999f9 | met |
| Forward latency | <= 8 cycles | 8 | bench workload, 5e999f9 | met |
| BIST defect reported by its index | pass | both defect runs pass | bench bist, 35bf928 | met |
| Bench and gate-level simulation, top | all runs pass | bench 16 of 16, gatesim 24 of 24 | top-signoff-a, f90b0c3 | met |
| Mutants and coverage | 26 of 30 and 90% | slice 28 of 30 (93.3%), 97.9% lines, 96.6% branches (slice-signoff-d, ce31b1a); both levels pass on 64a1377; slice 28 of 30, 97.9% lines, 96.7% branches on 25f9f53 | make mutants and CI run on a clean clone of 64a1377; make mutants-vlsq_slice on 25f9f53 | met |
| Equivalence, last netlist to RTL | proved | both levels proved (the top's after the ECO) | CI run on a clean clone of 64a1377 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size (S = 22), the
testbench with mutants and coverage in CI, synthesis, the floorplan at 62%
slice utilization within the outline goals, both supply grids and the bump
plan, scan and clock structure, both layouts with the top's ECO stage, the
top's slack, static drop, clock slew, crossings and electrical checks, the
load, gather and access rates, and the proof of both last netlists against
the RTL.

Open, each with its figure and cause in `signoff/pending`: the top's design
rule check, whose one failing rule marks SRAM supply pads that the check
draws without the SRAM pins inside a hardened block; flat timing across
the levels by a few ps of setup and hold; the slice's port budgets at the
outer copies and for the scan inputs; the 32-bit gather rate against its
own goal; and the load stream run, which passes but stands outside the
full list of bench runs. Sign-off of the last RTL changes (64a1377 and
25f9f53) has not been run. A CI step that stands in the pending list (as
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
