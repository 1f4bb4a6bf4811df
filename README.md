# Coronet-VLSQ

Coronet-VLSQ is the vector load-store queue of an imaging DSP. It takes
vector memory descriptors (unit-stride, strided, gather and scatter, with
8-, 16- and 32-bit elements), orders them by byte interval, forwards exact
matches from its store data buffer, and moves 512-bit register data
between the vector register file and four ports of the TCM crossbar. It is
built in ASAP7 at 1.188 GHz as four hardened `vlsq_slice` partitions and
the `coronet_vlsq` top, with 22 SRAM macros, one shared BIST controller
and an 8-bit register ring on its own clock.

![Routed top level: four slices with their SRAM columns, the top core and descriptor table at the centre, the spine along the north edge](runs/coronet_vlsq.png)

**Release 1.0 is commit d16bdf0. It is signed off at the slice level and not at the top level: the top's sign-off fails only its design rule check, on one rule that the check applies wrongly inside a hardened block (a listed tool fault).**
One `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 7bf0727
built both levels and gave SIGNOFF PASS for the slice with the release bars
(slice-release-b) and a pass of every one of the project's own checks
(checks-b). The top's run that followed (top-release-b) failed its design rule
check and its record, whose power figure had been written without the
slices' own runs; with the record renewed (rec-top-b), the top's whole
release run on the same build (top-release-c, d16bdf0) fails the design
rule check alone. Commit d16bdf0 differs from 7bf0727 in the record file
alone; the commits after it add a clock report (`make clock-report`) and
change documents, run records and the wording of `signoff/pending`, and
none changes the design, its constraints or its flows. Three items stay
open, each in `signoff/pending` with its figure, cause and attempts: that rule of the top's design rule
check (tool), the project's own goal for 32-bit gathers, and the load
stream run, which passes but stands outside the full list of bench runs.

The release layouts are the clean build of 7bf0727 (slice-rel-b and
top-rel-b); they equal those of e3af311 at the slice and of d8e79d7
(top-clock-j) at the top, whose ring registers' clock leaves are grouped by
distance. Since the last release runs, the slice port budget check counts
each delay from the slice's reference register, as the slice's sign-off
does, at SS and FF for setup and hold; and `make signoff` starts the top's
sign-off once the slice's has ended, since the top's check of the slice's
run needs its verdict.

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`, the latest in `runs/release.rst`. Figures that rest on
the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups, record within 2% | slice-release-b, 7bf0727 | met |
| Top sign-off, release bars | SIGNOFF PASS | SIGNOFF FAIL on drc alone (tool fault); 29 groups pass, the check of the slice's run included | top-release-c, d16bdf0 | open (tool) |
| Slice setup and hold | >= 0 ps | setup +5.4 ps at SS, hold +6.8 ps at FF | slice-release-b, 7bf0727 | met |
| Top setup and hold | >= 0 ps in every mode | setup +19.5 ps at SS, hold +6.4 ps at FF | top-release-c, d16bdf0 | met |
| Top flow after the ECO stage | >= 0 ps | setup +16.5 ps, hold +11.5 ps | top-rel-b, 7bf0727 | met |
| Flat timing across both levels | no negative slack | setup +8.1 ps at SS, hold +7.5 ps at FF, every mode | checks-b (make signoff, 7bf0727) | met |
| Slice port budgets in all four positions | held at SS and FF, setup and hold, every mode | every group of every copy; least margin +36.5 ps (setup) and +7.7 ps (hold) | checks-b (make signoff, 7bf0727) | met |
| Top clock-pin slew at TT | <= 60 ps | clocks group passes (26 of 26); at SS, 61.1 ps at worst on 7 clock gates of the interval array | top-release-c, d16bdf0; own timing of top-release-b's parasitics | met |
| Slice clock-pin slew | <= 60 ps | 31.6 ps | slice-release-b, 7bf0727 | met |
| Top design rule check | 0 | only M4.W.3 fails: 2,881 markers in the windows drawn, every one on an SRAM supply pad over a slice's SRAM column, a fault of the check | top-release-c, d16bdf0 | open (tool) |
| Slice DRC and LVS | clean | 0 violations (27,836 markers of the stock kind), LVS pass | slice-release-b, 7bf0727 | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-release-b, top-release-c | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.58%, top 1.27% (VSS; 1.09% VDD) with the slices' own power, together 1.84% (ir-share) | slice-release-b, top-release-c, checks-b | met |
| Slice utilization | 62 +/- 2% | 61.0% placed, 63.3% routed | slice-rel-b, 7bf0727 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-release-b, top-release-c | met |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-rel-b, 7bf0727 | met |
| SLVT share | <= 28% | pass | checks-b (make signoff, 7bf0727) | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains pass | checks-b (make signoff, 7bf0727) | met |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 802-803; 8 x 1924-1925 | slice-rel-b, top-rel-b | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload in slice-release-b and top-release-c | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.446 (0.471 with a trial not taken in) | bench workload, top-release-c | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, top-release-c | met |
| Load round trip at a crossbar latency of 3 | <= 30 cycles | 30 (37 before) | bench workload traced, 5e999f9 | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X at fixed latency and with reordering at 24 seeds | test=load_stream, 25f9f53 | met, outside the bench list |
| Bench and gate-level simulation | all runs pass | slice 15 of 15 and 24 of 24; top 16 of 16 and 24 of 24 | slice-release-b, top-release-c | met |
| Mutants and coverage | 26 of 30 and 90% | slice 93.3%, 97.9% lines, 96.7% branches; top 93.3%, 98.8% lines, 97.6% branches | slice-release-b, top-release-c | met |
| Equivalence, last netlist to RTL | proved | both levels | slice-release-b, top-release-c | met |
| Power of the whole block | estimate | 378.5 mW (slices 4 x 83.2 mW), at TT with the bench workload | top-release-c, d16bdf0 | estimate |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels; slice arcs within 1.5 ps of flat timing | make handoff on the build of 7bf0727 (handoff-b) | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI, synthesis, both outlines within their
goals, both supply grids and the bump plan, scan and clock structure, both
layouts with the top's ECO stage, the slice's whole sign-off with the
release bars, the top's slack, drop, crossings, simulation, mutants,
coverage, equivalence and electrical checks, flat timing across the
levels, the slice port budgets in all four positions, the hand-off views,
and the load, gather and access rates.

Open, each in `signoff/pending`: the top's design rule check, whose one
failing rule marks SRAM supply pads that the check draws without the SRAM
pins inside a hardened block (the slice's own check stands in); the 32-bit
gather rate against the project's own goal; and the load stream run, which
passes but stands outside the full list of bench runs. A CI step that
stands in the pending list (as `ci-step-NAME`) is reported as OPEN and
does not fail CI.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench, coverage and mutants checks on both levels,
every bench run in four states, the reference model's tests, synthesis and the layout of both levels through
detailed routing and the top's ECO stage, the slack and DRC check of their last stage, early sign-off, the
floorplan check and the equivalence check of the routed netlists against
the RTL. `make model` runs the protocol models (outside CI), and
`make signoff` rebuilds every level, runs the whole sign-off on each (the
slice's beside the top's layout, the top's once the slice's has ended:
2 h 26 min from a clean clone of 7bf0727 on this machine) and then the
project's own checks (`make signoff-checks`): flat timing across
both levels, the slice's port budgets in all four positions, the SLVT
share, the final floorplan, the combined drop and the scan shift of every
chain. `SIGNOFF_FLAGS=--release` applies the release bars to both runs; a
release run compares its figures with `runs/signoff.csv`, which runs of
their own with `--record` write first. `make handoff` writes the views for chip integration of both built
levels (GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of
each mode) into `build/handoff/` and holds them to the layout, as the
integration notes describe in section 10. `make clock-report` reports, from
the sign-off results, the mean clock arrival of the top core and of each
slice copy and the slew at every clock pin of the top at SS, TT and FF.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 platform of
`$FLOW_HOME`. `make model` needs the `rumur` package.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes, BIST index map and scan chain definitions (the last two, and the flat-timing and budget tables of the integration notes, generated by `make doc-tables`) |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
