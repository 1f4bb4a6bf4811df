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

**Release 1.3 is commit 7d10e37. It mends six defects found at the block's ports: a core reset during the BIST report made a defective macro read as sound, a second BIST start as a test reported left `BIST_BUSY` set for good, a core reset after a ring reset reported nothing, a start around a core reset ran while reported refused, 8-bit gathers fell to 0.333 a cycle once index beats backed up, and the design's checks fired in scan shift. The top was synthesized and laid out again from its RTL; the slice's netlist and layout are unchanged. The slice is signed off. The top's sign-off fails only its design rule check, on one rule that the check applies wrongly inside a hardened block (a listed tool fault).**

The BIST controller now keeps its report through a core reset until the
ring side has taken it, reports an aborted test itself, and the core
acknowledges every `CONTROL` transfer with whether it acted on it, so the
two clock domains agree on every transfer that a reset meets. The ring
node's status registers take every one-cycle event in its cycle. The
index-beat hold follows the rate at which each slice returns indexed
credits, in place of the fixed limit of 12 (13 in release 1.2, by a
functional ECO that the new layout no longer needs). The design's checks
stop while `test_mode` is high. The run record is `runs/port_defects.rst`.

Release 1.2 (ef61ae0, last commit f05a5b5) was release 1.1's top with that
ECO. Release 1.1 built the slice's BIST collars from kit cells, because
release 1.0 (d16bdf0) failed the memory-path target at 258 SRAM input pins
of the slice. Each stays buildable from its commit.

## Targets and results

Each figure names the run and the commit at which it ran. The layouts of
release 1.3 were built from the sources of cb7880f, which every later
commit keeps; the bench's tests of the six defects came with cebde7a.
Runs are described in `runs/README.rst`, the latest in
`runs/port_defects.rst`. Figures that rest on the SRAMs' typical-only
views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups with the record (27 of 27) | slice-release-13, 67374b7 | met |
| Top sign-off, release bars | SIGNOFF PASS | 29 groups pass, the check of the slice's run and the record (27 of 27) included; drc fails on the listed tool row alone (M4.W.3, 3,031 markers), which the release bars count as a failure | top-release-13, 3429d59 | open (tool) |
| Slice setup and hold | >= 0 ps | setup +24.2 ps at SS, hold +2.0 ps at FF | slice-rec-13, f7a35b3 | met |
| Top setup and hold | >= 0 ps in every mode | setup +33.8 ps at SS, hold +11.3 ps at FF (release 1.1: +28.6 and +4.9 ps) | top-rec-13, f7a35b3 | met |
| Top flow after its timing ECO stage | >= 0 ps | setup +28.9 ps, hold +11.0 ps | top-lay-13, cb7880f | met |
| Flat timing across both levels | no negative slack | setup +22.5 ps at SS, hold +9.5 ps at FF, every mode | checks-13, 18f9372 | met |
| Slice port budgets in all four positions | held at SS and FF, setup and hold, every mode | every group of every copy | checks-13, 18f9372 | met |
| Memory paths (own check) | at most 1 test-controlled cell to an SRAM input, read data captured directly | worst 1 at every input pin of both levels, every read data bit direct | checks-13, 18f9372 | met |
| Clock-pin slew at TT | <= 60 ps | clocks group passes at both levels | slice-rec-13, top-rec-13, f7a35b3 and cebde7a | met |
| Top design rule check | 0 | only M4.W.3 fails: 3,031 markers, every one on an SRAM supply pad over a slice's SRAM column, a fault of the check (the same on the layout of 4d4e352, drc-retry-13) | top-rec-13, top-release-13, f7a35b3 and 3429d59 | open (tool) |
| Slice DRC and LVS | clean | 0 violations, LVS pass | slice-rec-13, f7a35b3 | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-lay-13, top-lay-13, cb7880f | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.47%, top 1.30% (VSS, the worse rail; VDD 0.95%); together 1.42% on VDD and 1.76% on VSS (ir-share) | slice-rec-13, top-rec-13, checks-13, f7a35b3 and 18f9372 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-rec-13, top-rec-13, f7a35b3 and cebde7a | met |
| SLVT share | <= 28% | slice 7.2%, top 9.3% | checks-13, 18f9372 | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains | checks-13, 18f9372 | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload, top-rec-13b, cebde7a | met |
| 8-bit gathers, full offer and after a credit stall | 0.5 (Interface Specification, section 5.1) | 0.500 and 0.500 (0.333 in release 1.2) | bench gather, top-rec-13b, cebde7a | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.473 (0.471 in release 1.2, 0.446 in 1.1) | bench workload, top-rec-13b, cebde7a | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, top-rec-13b, cebde7a | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X, at the end of the forward run | bench forward, top-rec-13b, cebde7a | met |
| Bench and gate-level simulation | all runs pass | every listed run at both levels, with the tests of the six defects; gate-level 24 of 24 | slice-rec-13, top-rec-13, f7a35b3 and cebde7a | met |
| Mutants and coverage | 26 of 30 and 90% | 28 of 30 (93.3%) at both levels; top 99.9% lines, 99.6% branches; slice 99.8% lines, 99.7% branches; survivors listed in the verification plan, section 7 | slice-rec-13, top-rec-13, f7a35b3 and cebde7a | met |
| Equivalence, last netlist to RTL | proved | both levels | slice-rec-13, top-rec-13, f7a35b3 and cebde7a | met |
| Power of the whole block | estimate | 380.8 mW (slices 4 x 83.6 mW), at TT with the bench workload | top-power-13, slice-release-13, 3429d59 | estimate |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels; slice arcs within 0.72 ps of flat timing | make handoff (handoff-13), 67374b7 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI and the tests of the six port-level
defects, synthesis, both outlines within their goals, both supply grids
and the bump plan, scan and clock structure, both layouts with the top's
timing ECO stage, the slice's whole sign-off, the top's slack, drop,
crossings, simulation, mutants, coverage, equivalence and electrical
checks, flat timing across the levels, the slice port budgets in all four
positions, the memory paths, the hand-off views, and the load, gather and
access rates.

Open, each in `signoff/pending`: the top's design rule check, whose one
failing rule marks SRAM supply pads that the check draws without the SRAM
pins inside a hardened block (the slice's own check stands in); and the
32-bit gather rate against the project's own goal. Not made: a whole
`make signoff SIGNOFF_FLAGS=--release` from a clean clone (the release
runs of both levels ran on the working build, whose layouts a clean CI
build repeats), and the tops' runs with the release bars for releases 1.1
and 1.2. A CI step
that stands in the pending list (as `ci-step-NAME`) is reported as OPEN
and does not fail CI.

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

The functional ECO stage of release 1.2 runs at commit f05a5b5, with its
files: the patches in `eco/`, `scripts/eco_patch.py`,
`flow/coronet_vlsq/eco_function.tcl`, `scripts/eco_frozen.py`, the sign-off
configurations `signoff/*_eco.toml` with `designs/*_eco.json`, and the ECO
procedure document. The files stay in the tree, but from release 1.3 on
they are not part of the build or CI.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 platform of
`$FLOW_HOME`. `make model` needs the `rumur` package.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes, ECO procedure, BIST index map and scan chain definitions (the last two, and the flat-timing and budget tables of the integration notes, generated by `make doc-tables`) |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `eco/` | Release 1.2's ECO patches of the RTL and bench, which run at commit f05a5b5 |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
