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

**Release 1.4 is commit 18be60a. The slice is signed off with the release bars. The top's sign-off fails its design rule check, on one rule that the check applies wrongly inside a hardened block (a listed tool fault); its check of the slice's run failed in the same run on a slice run that had gone stale and passes with the current one.**

Each slice checks gather and scatter elements against its own copy of the
store intervals and keeps index beats in 8 holding registers. The top
holds an index beat back while a slice's uncovered beats reach a limit that
follows the slice's indexed credit rate, and a load that is ready in
dispatch stage D but must wait for the issue sequencer waits in a held
register, so load and gather streams keep their rates after any other
traffic. The BIST controller keeps its report through a core reset until
the ring side has taken it, and the core acknowledges every `CONTROL`
transfer with whether it acted on it. The design's checks stop while
`test_mode` is high. The latest run record is `runs/gather_switch.rst`.

## Targets and results

Each figure names the run and the commit at which it ran. The top was
laid out from the sources of 672ae2c with the timing ECO stage of
3373168 (top-lay-14b), and the slice from those of cb7880f
(slice-lay-13); every later commit keeps both. Runs are described in
`runs/README.rst`, the latest in `runs/gather_switch.rst`. Figures that
rest on the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups with the record (31 of 31) | slice-release-14b, a3ae06c | met |
| Top sign-off, release bars | SIGNOFF PASS | 28 groups pass, the record (31 of 31) included; drc fails on the listed tool row alone (M4.W.3), which the release bars count as a failure, and levels failed there because the slice's run then in place predated the order tracker change; with the slice's new run it passes | top-release-14, top-levels-14, 3373168 | open (tool) |
| Slice setup and hold | >= 0 ps | setup +24.2 ps at SS, hold +2.0 ps at FF | slice-release-14b, a3ae06c | met |
| Top setup and hold | >= 0 ps in every mode | setup +19.0 ps at SS, hold +11.5 ps at FF | top-release-14, 3373168 | met |
| Top flow after its timing ECO stage | >= 0 ps | setup +20.6 ps, hold +11.7 ps | top-lay-14b, 3373168 | met |
| Flat timing across both levels | no negative slack | setup +23.6 ps at SS, hold +6.8 ps at FF, every mode | checks-14c, 3373168 | met |
| Slice port budgets in all four positions | held at SS and FF, setup and hold, every mode | every group of every copy | checks-14c, 3373168 | met |
| Memory paths (own check) | at most 1 test-controlled cell to an SRAM input, read data captured directly | worst 1 at every input pin of both levels, every read data bit direct | checks-14c, 3373168 | met |
| Clock-pin slew at TT | <= 60 ps | clocks group passes at both levels | slice-release-14b, top-release-14, a3ae06c and 3373168 | met |
| Top design rule check | 0 | only M4.W.3 fails: 2,881 markers in the 303 of 1,512 windows drawn, every one on an SRAM supply pad over a slice's SRAM column, a fault of the check (tried again on this layout) | top-release-14, 3373168 | open (tool) |
| Slice DRC and LVS | clean | 0 violations, LVS pass | slice-release-14b, a3ae06c | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-lay-13, top-lay-14b, cb7880f and 3373168 | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.47%, top 1.47% (VSS, the worse rail; VDD 1.04%); together 1.51% on VDD and 1.93% on VSS (ir-share) | slice-release-14b, top-release-14, checks-14c, a3ae06c and 3373168 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-release-14b, top-release-14, a3ae06c and 3373168 | met |
| SLVT share | <= 28% | slice 7.2%, top 3.4% | checks-14c, 3373168 | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains | checks-14c, 3373168 | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload, top-release-14, 3373168 | met |
| 8-bit gathers, full offer and after a credit stall | 0.5 (Interface Specification, section 5.1) | 0.500 and 0.500 | bench gather, top-release-14, 3373168 | met |
| 32-bit gathers after a 16-bit gather stream, with and without a credit stall | 16 / (31 + X) (Interface Specification, section 5.2) | 0.471 and 0.471 at X = 3, 0.457 and 0.457 at X = 4 | bench gather, top-release-14, 3373168 | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.469 in the workload run, X from 0 to 3 | bench workload, top-release-14, 3373168 | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, top-release-14, 3373168 | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X, at the end of the forward run | bench forward, top-release-14, 3373168 | met |
| Bench and gate-level simulation | all runs pass | every listed run at both levels; gate-level 24 of 24 | slice-release-14b, top-release-14, a3ae06c and 3373168 | met |
| Mutants and coverage | 26 of 30 and 90% | 28 of 30 (93.3%) at both levels; top 99.9% lines, 99.6% branches; slice 99.8% lines, 99.7% branches; survivors listed in the verification plan, section 7 | slice-release-14b, top-release-14, a3ae06c and 3373168 | met |
| Equivalence, last netlist to RTL | proved | both levels | slice-release-14b, top-release-14, a3ae06c and 3373168 | met |
| Power of the whole block | estimate | 382.3 mW (slices 4 x 84.0 mW), at TT with the bench workload | top-power-14, slice-release-14b, 3373168 | estimate |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels; slice arcs within 0.72 ps of flat timing | make handoff (handoff-14b), 3373168 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI, synthesis, both outlines within their
goals, both supply grids and the bump plan, scan and clock structure, both
layouts with the top's timing ECO stage, the slice's whole sign-off, the
top's slack, drop, crossings, simulation, mutants, coverage, equivalence
and electrical checks, flat timing across the levels, the slice port
budgets in all four positions, the memory paths, the hand-off views, and
the load, gather and access rates of the Interface Specification.

Open, each in `signoff/pending`: the top's design rule check, whose one
failing rule marks SRAM supply pads that the check draws without the SRAM
pins inside a hardened block (the slice's own check stands in); and the
32-bit gather rate against the project's own goal. The workload run's
32-bit gather figures, which start from an empty block, read 0.469 with X
from 0 to 3 and 0.481 and 0.469 at X = 2 and 3, below the 0.473, 0.485
and 0.471 that the documents gave before, while steady streams keep the
rates of the Interface Specification (`runs/gather_switch.rst`, section
7). Not made: a whole
`make signoff SIGNOFF_FLAGS=--release` from a clean clone (the release
runs of both levels ran on the working build, whose layouts a clean CI
build repeats). A CI step that stands in the pending list (as
`ci-step-NAME`) is reported as OPEN and does not fail CI.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench, coverage and mutants checks on both
levels, every bench run in four states, the reference model's tests,
synthesis and the layout of both levels through detailed routing and the
top's timing ECO stage, the slack and DRC check of that last stage, early
sign-off, the floorplan check and the equivalence check of the routed
netlists against the RTL. `make model` runs the protocol models (outside
CI). `make signoff` rebuilds both levels to GDS and runs the whole sign-off
on the slice beside the top's layout, then on the top once the slice's has
ended, and then the project's own checks (`make signoff-checks`) on the
slice and the top: flat timing across both levels, the slice's port budgets
in all four positions, the SLVT share, the final floorplan, the combined
drop, the scan shift of every chain and the memory paths.
`SIGNOFF_FLAGS=--release` applies the release bars to both runs. A release
run compares its figures with `runs/signoff.csv`, which runs of their own
with `--record` write first. `make handoff` writes the views for chip
integration of both levels from their own final layouts (GDS, LEF, Liberty
at three corners, netlist, SPEF and the SDC of each mode) into
`build/handoff/` and holds them to the layout, as the integration notes
describe in section 10. `make clock-report` reports, from the sign-off
results, the mean clock arrival of the top core and of each slice copy and
the slew at every clock pin of the top at SS, TT and FF.

The files of a functional ECO that the present layouts do not need run at
commit f05a5b5: the patches in `eco/`, `scripts/eco_patch.py`,
`flow/coronet_vlsq/eco_function.tcl`, `scripts/eco_frozen.py`, the sign-off
configurations `signoff/*_eco.toml` with `designs/*_eco.json`, and the ECO
procedure document. They stay in the tree, outside the build and CI.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 platform of
`$FLOW_HOME`. `make model` needs the `rumur` package.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes, ECO procedure, BIST index map and scan chain definitions (the last two, and the flat-timing and budget tables of the integration notes, generated by `make doc-tables`) |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `eco/` | Functional ECO patches of the RTL and bench, which run at commit f05a5b5 |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
