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

**Release 1.5 is commit c9dbf5e. The slice is signed off with the release bars. The top's sign-off fails its design rule check, on one rule that the check applies wrongly inside a hardened block (a listed tool fault). The slice's input budget for `scan_in` is overrun at the top in two of its four positions, and a 32-bit gather burst with X drawn from 0 to 3 runs at 0.471 against 0.473; both are listed as open.**

Each slice checks gather and scatter elements against its own copy of the
store intervals and keeps index beats in 8 holding registers, whose count
it reports to the top. The top holds an index beat back only when it would
find a slice's set full, and a load that is ready in
dispatch stage D but must wait for the issue sequencer waits in a held
register, so load and gather streams keep their rates after any other
traffic. The BIST controller keeps its report through a core reset until
the ring side has taken it, and the core acknowledges every `CONTROL`
transfer with whether it acted on it. The design's checks stop while
`test_mode` is high. The latest run record is `runs/index_hold.rst`.

## Targets and results

Each figure names the run and the commit at which it ran. Both levels
were laid out from the sources of c748115 (slice-lay-15 and top-lay-15),
and every later commit keeps both. Runs are described in
`runs/README.rst`, the latest in `runs/index_hold.rst`. Figures that
rest on the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups with the record (33 of 33) | slice-release-15, 41ed8ea | met |
| Top sign-off, release bars | SIGNOFF PASS | 27 groups pass; drc fails on the listed tool row alone (M4.W.3), which the release bars count as a failure, and levels and the record of the block's power failed there because the slice's run had not yet ended; with it in place both pass (top-levels-15) | top-release-15, top-levels-15, 41ed8ea | open (tool) |
| Slice setup and hold | >= 0 ps | setup +14.9 ps at SS, hold +4.9 ps at FF | slice-release-15, 41ed8ea | met |
| Top setup and hold | >= 0 ps in every mode | setup +38.8 ps at SS, hold +8.6 ps at FF | top-release-15, 41ed8ea | met |
| Top flow after its timing ECO stage | >= 0 ps | setup +37.0 ps, hold +10.7 ps | top-lay-15, c748115 | met |
| Flat timing across both levels | no negative slack | setup +28.4 ps at SS, hold +8.4 ps at FF, every mode | checks-15b, c748115 | met |
| Slice port budgets in all four positions | held at SS and FF, setup and hold, every mode | every group of every copy but `scan_in` of `u_slice2` (298.9 ps over) and of `u_slice1` (7.7 ps over) at SS, behind chains of hold buffers at the top | checks-15b, c748115 | open |
| Memory paths (own check) | at most 1 test-controlled cell to an SRAM input, read data captured directly | worst 1 at every input pin of both levels, every read data bit direct | checks-15b, c748115 | met |
| Clock-pin slew at TT | <= 60 ps | clocks group passes at both levels | slice-release-15, top-release-15, 41ed8ea | met |
| Top design rule check | 0 | only M4.W.3 fails: 2,881 markers in the 303 of 1,512 windows drawn, every one on an SRAM supply pad over a slice's SRAM column, a fault of the check (tried again on this layout) | top-release-15, 41ed8ea | open (tool) |
| Slice DRC and LVS | clean | 0 violations, LVS pass | slice-release-15, 41ed8ea | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-lay-15, top-lay-15, c748115 | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.69%, top 1.26% (VDD, the worse rail; VSS 1.20%); together 1.95% on VDD and 1.81% on VSS (ir-share) | slice-release-15, top-release-15, checks-15b, 41ed8ea and c748115 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-release-15, top-release-15, 41ed8ea | met |
| SLVT share | <= 28% | slice 7.7%, top 8.1% | checks-15b, c748115 | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains | checks-15b, c748115 | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload, top-release-15, 41ed8ea | met |
| 8-bit gathers, full offer and after a credit stall | 0.5 (Interface Specification, section 5.1) | 0.500 and 0.500 | bench gather, top-release-15, 41ed8ea | met |
| 32-bit gathers after a 16-bit gather stream, with and without a credit stall | 16 / (31 + X) (Interface Specification, section 5.2) | 0.471 and 0.470 at X = 3, 0.457 and 0.458 at X = 4 | bench gather, top-release-15, 41ed8ea | met |
| 32-bit gathers from an empty block | at least the figures given before: 0.471 at X = 3, 0.485 at X = 2, 0.473 with X from 0 to 3 | 0.471, 0.485 and 0.471 | bench gather, top-release-15, 41ed8ea; `make xsim-open` (ci-15, f734a6e) | open (X from 0 to 3) |
| 32-bit gather rate, own goal | >= 0.5 | 0.471 in the workload run, X from 0 to 3 | bench workload, top-release-15, 41ed8ea | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, top-release-15, 41ed8ea | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X, at the end of the forward run | bench forward, top-release-15, 41ed8ea | met |
| Bench and gate-level simulation | all runs pass | every listed run at both levels; gate-level 24 of 24 | slice-release-15, top-release-15, 41ed8ea | met |
| Mutants and coverage | 26 of 30 and 90% | 28 of 30 (93.3%) at both levels; top 99.9% lines, 99.6% branches; slice 99.8% lines, 99.7% branches; survivors listed in the verification plan, section 7 | slice-release-15, top-release-15, 41ed8ea | met |
| Equivalence, last netlist to RTL | proved | both levels | slice-release-15, top-release-15, 41ed8ea | met |
| Power of the whole block | estimate | 381.6 mW (slices 4 x 83.9 mW), at TT with the bench workload | top-levels-15, slice-release-15, 41ed8ea | estimate |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels; slice arcs within 0.57 ps of flat timing | make handoff (handoff-15), c748115 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI, synthesis, both outlines within their
goals, both supply grids and the bump plan, scan and clock structure, both
layouts with the top's timing ECO stage, the slice's whole sign-off, the
top's slack, drop, crossings, simulation, mutants, coverage, equivalence
and electrical checks, flat timing across the levels, the memory paths,
the hand-off views, and the load, gather and access rates of the
Interface Specification.

Open, each in `signoff/pending`: the top's design rule check, whose one
failing rule marks SRAM supply pads that the check draws without the SRAM
pins inside a hardened block (the slice's own check stands in); the
slice's input budget for `scan_in` in two of its four positions, which
chains of hold buffers at the top overrun while flat timing passes; the
burst of 32-bit gathers from an empty block with X drawn from 0 to 3,
0.471 against the 0.473 that the documents gave before (`make
xsim-open`, `runs/index_hold.rst`, section 6), while the same burst at
X = 3 and 2 meets 0.471 and 0.485; and the 32-bit gather rate against the
project's own goal. Not made: a whole
`make signoff SIGNOFF_FLAGS=--release` from a clean clone (the release
runs of both levels ran on the working build, whose layouts a clean CI
build repeats). A CI step that stands in the pending list (as
`ci-step-NAME`) is reported as OPEN and does not fail CI, and an own
check that stands there (as `signoff-step-NAME`) is reported as OPEN by
`make signoff-checks`.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench, coverage and mutants checks on both
levels, every bench run in four states, the bench runs that the sign-off
list leaves out because they miss a limit (`make xsim-open`, reported as
open), the reference model's tests,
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
