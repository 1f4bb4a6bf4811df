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

**Release 1.2 is commit ef61ae0. It is release 1.1's layout with one functional ECO, which raises the register-file control's index-beat hold limit from 12 to 13, so that 32-bit gathers run at 0.471 a cycle instead of 0.446. Release 1.1, built from the same commit's sources without the ECO, builds the slice's BIST collars from kit cells, because release 1.0 failed the memory-path target at 258 SRAM input pins of the slice. Both are signed off at the slice level and not at the top level: each top's sign-off fails only its design rule check, on one rule that the check applies wrongly inside a hardened block (a listed tool fault).**

Release 1.0 (d16bdf0) had no check of the requirement that at most one
collar mux stand between a functional flop and an SRAM input pin. The
project's own check of it (`make mem-paths`) passed the top and failed the
slice, where synthesis had merged the collar select into the IDX and LRB
address and data decode, so the slice's collars are now kit cells and both
levels were laid out again (release 1.1). Flat timing across the levels
then missed setup by 7.4 ps on a path from `vrf_ld_ready`, and the top's
timing ECO now aims higher on paths from the inputs. The limit change of
release 1.2 stands as a patch in `eco/` that make applies to a copy of the
sources, and a scripted stage patches 19 cells into release 1.1's routed
top and removes 12, with no other cell moved (the ECO procedure document).

The slice's sign-off gives SIGNOFF PASS with the release bars under both
tops' benches (slice-release-11 and slice-eco-release, commit 1aea792,
whose record its runs of its own wrote first). The top of release 1.1 (top-rec-11) passes every group but the design
rule check, whose one failing rule is listed in `signoff/pending` as a
tool fault. On the patched top of release 1.2, sign-off's frozen check
holds the patch to its own cells, its equivalence and RTL checks prove the
patched netlist against the changed RTL, and every other group passes
but the design rule check, which fails on the same tool row (top-eco-rec,
after a first run, top-eco-rec-a, had been stopped by the machine's
memory limit). Every own check passes on the slice and the patched top
(checks-12). A clean clone of 1359eef built the slice, the top
and the patched top again with the same DEF files (clean-11). Release
1.0 stays buildable from d16bdf0. One item stays open besides the tool
fault: the project's own goal for 32-bit gathers, now at 0.471 against 0.5.

## Targets and results

Each figure names the run and commit that made it. f62600b is the commit
whose sources built the layouts of releases 1.1 and 1.2, and the run table
gives the commit of each run's sources. Runs are described in
`runs/README.rst`, the latest in `runs/memory_paths.rst` and
`runs/eco_index_hold.rst`. Figures that rest on
the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups with the record, under the released top's bench and under the ECO's | slice-release-11, slice-eco-release, 1aea792 | met |
| Top sign-off, release 1.1 | SIGNOFF PASS | 27 groups pass, the check of the slice's run included (top-levels-11); drc open (tool fault) | top-rec-11, f62600b | open (tool) |
| Top sign-off, release 1.2 (ECO) | SIGNOFF PASS | 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record (M4.W.3, 2955 markers, tool fault), the check of the slice's run under the ECO's bench included | top-eco-rec, f62600b | open (tool) |
| ECO frozen to its own cells | placement, clock tree, ports, pins, pin order and outline kept | pass; 19 cells added, 12 removed, 0 resized, 0 moved, 85 nets rerouted | top-eco-rec, eco-test-c, f62600b | met |
| ECO equivalence | proved against the changed RTL | equiv and rtl pass | top-eco-rec, f62600b | met |
| Memory paths (own check) | at most 1 test-controlled cell to an SRAM input, read data captured directly | worst 1 at every input pin of both levels, every read data bit direct (1.0: 6 at the slice's IDX) | checks-12, f62600b | met |
| Slice setup and hold | >= 0 ps | setup +24.2 ps at SS, hold +2.0 ps at FF | slice-rec-11, f62600b | met |
| Top setup and hold | >= 0 ps in every mode | release 1.1: setup +28.6 ps at SS, hold +4.9 ps at FF; release 1.2: setup +28.3 ps at SS, hold +5.9 ps at FF (read from the run's timing reports) | top-rec-11, top-eco-rec, f62600b | met |
| Top flow after the ECO stages | >= 0 ps | setup +17.8 ps, hold +11.6 ps (before the functional ECO +18.2 and +11.6 ps) | eco-lay-12, top-lay-11, f62600b | met |
| Flat timing across both levels | no negative slack | setup +6.2 ps at SS, hold +9.5 ps at FF, every mode, on the patched top | checks-12, f62600b | met |
| Slice port budgets in all four positions | held at SS and FF, setup and hold, every mode | every group of every copy; least margin +9.6 ps (setup) and +11.2 ps (hold) | checks-12, f62600b | met |
| Clock-pin slew at TT | <= 60 ps | clocks group passes at both levels and on the patched top | slice-rec-11, top-rec-11, top-eco-rec-a, f62600b | met |
| Top design rule check | 0 | only M4.W.3 fails: 2,955 markers on release 1.1 and 2955 on release 1.2, every one on an SRAM supply pad over a slice's SRAM column, a fault of the check | top-rec-11, top-eco-rec, f62600b | open (tool) |
| Slice DRC and LVS | clean | 0 violations (26,408 markers of the stock kind), LVS pass | slice-rec-11, f62600b | met |
| Router DRC, both levels | 0 | 0 and 0, and 0 after the ECO's routing | slice-rec-11, top-rec-11, eco-lay-12, f62600b | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.47%, top 1.38% (VDD; 1.34% VSS) with the slices' own power, on release 1.1 and on the patched top alike; together 1.85% (ir-share on release 1.1's report) | slice-rec-11, top-rec-11, top-eco-rec, checks-12, f62600b | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-rec-11, top-rec-11, f62600b | met |
| SLVT share | <= 28% | slice 7.2%, top 4.1% | checks-12, f62600b | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains pass on the patched top | checks-12, f62600b | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload, slice-eco-release, f62600b | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.471 (0.446 in releases 1.0 and 1.1) | bench workload, slice-eco-rec, f62600b | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, slice-eco-release, f62600b | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X, now at the end of the forward run of every bench | bench, slice-eco-release, top-eco-rec, f62600b | met |
| Bench and gate-level simulation | all runs pass | every listed run at both levels and both limits; gate-level 24 of 24 | slice-rec-11, slice-eco-rec, top-rec-11, top-eco-rec, f62600b | met |
| Mutants and coverage | 26 of 30 and 90% | 28 of 30 (93.3%) at both levels and both limits; slice 97.9% lines, 96.5% branches; top 98.7% lines, 97.5% branches; survivors listed in the verification plan, section 7 | slice-eco-release, top-rec-11, top-eco-rec-a, f62600b | met |
| Equivalence, last netlist to RTL | proved | both levels and the patched top | slice-rec-11, top-rec-11, top-eco-rec, f62600b | met |
| Power of the whole block | estimate | 380.8 mW (slices 4 x 83.6 mW), at TT with the bench workload | top-eco-rec, f62600b | estimate |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels, the top from the patched layout; slice arcs within 0.72 ps of flat timing | make handoff (handoff-12), f62600b | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI, synthesis, both outlines within their
goals, both supply grids and the bump plan, scan and clock structure, both
layouts with the top's timing ECO stage, the functional ECO stage and its
frozen and equivalence checks, the slice's whole sign-off, the tops'
slack, drop, crossings, simulation, mutants, coverage, equivalence and
electrical checks, flat timing across the levels, the slice port budgets
in all four positions, the memory paths, the hand-off views, and the load,
gather and access rates.

Open, each in `signoff/pending`: the top's design rule check at both
releases, whose one failing rule marks SRAM supply pads that the check
draws without the SRAM pins inside a hardened block (the slice's own
check stands in); and the 32-bit gather rate against the project's own
goal. Not made: the tops' runs with the release bars for releases 1.1
and 1.2 (release 1.1's was stopped unfinished to leave memory to the
patched top's run), and a whole
`make signoff SIGNOFF_FLAGS=--release` from a clean clone. A CI step that stands in the pending list (as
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
