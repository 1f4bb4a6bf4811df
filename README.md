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
or a failing test, named in its commit message. The slice has passed every
group of a whole sign-off run on the frozen RTL, and the run that wrote its
record failed only on the pending row for that record, since removed. The top reaches GDS with its routed setup 25 ps
short at one slice's inputs, and its sign-off has open items, each listed
in `signoff/pending`.

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`, the last pass in `runs/final_pass.rst`. Figures that
rest on the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice setup at SS | >= 0 ps | +0.4 ps routed; sign-off +14.2 ps | final pass, 006523e | met |
| Slice hold | >= 0 ps | +7.1 ps routed at FF; sign-off +2.7 ps | final pass, 006523e | met |
| Slice whole sign-off | SIGNOFF PASS | 27 groups pass; the run with `--record` wrote runs/signoff.csv and failed only on the pending row for the record, now removed | final pass, 7321202 | a run on the renewed pending list was not finished at hand-off |
| Top setup at SS, routed | >= 0 ps | -25.0 ps (TNS -1.0 ns) | final pass, 21a14bc | open |
| Top hold at FF, routed | >= 0 ps | +10.0 ps | final pass, 21a14bc | met |
| Top placed setup at SS | >= -42 ps | +8.1 ps (reg-to-reg +8.1, ports +29.5) | top-close-d, 4ee27ad | met |
| Router DRC, both levels | 0 | 0 and 0 | final pass | met |
| Slice utilization | 62% | 63.4% placed | slice-grid-b | met |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-spine-a | met |
| SLVT share | <= 28% | slice 4.9%, top 7.1% | slice-strip-b, top-s22-b | met |
| Static IR drop, slice share | <= 1.0% | 0.52% VDD, 0.48% VSS (estimate) | slice-grid-b | met |
| Static IR drop, top share | <= 1.5% | 12.35% VDD, 13.12% VSS (estimate), worst inside the slice copies | top sign-off, 21a14bc | open |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 823-824; 8 x 1924-1925 | final pass | met |
| Store queue depth | 12 to 32 | 22 (slice 66,944 cells) | final pass | set |
| Access rate | >= 1.0 | 1.000 | bench workload, 2b192a5 | met |
| Gather rate | >= 1.0 | 0.865 | bench workload, 2b192a5 | open |
| Forward latency | <= 8 cycles | 8 | bench workload, 2b192a5 | met |
| BIST defect reported by its index | pass | both defect runs pass | bench bist, 2b192a5 | met |
| Bench, top | all runs pass | 12 of 12, also in four states | sign-off bench, 2b192a5 | met |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants, 2b192a5 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off mutants, 2b192a5 | met |
| Coverage, both levels | 90% lines and branches | top 99.8% and 99.0%, slice 99.8% and 99.1% | sign-off coverage, 2b192a5 | met |
| Equivalence, routed netlist to RTL | proved | both levels proved | CI steps, 39932f6 | met |
| Gate-level simulation, slice | all runs pass | 24 of 24 | slice sign-off, 006523e | met |
| Flat timing across both levels | no negative slack | func SS: top -8.9 ps, u_slice0 -21.9 ps, scan inputs -1601.8 ps; shift hold -2249 ps at the test clock mux | make flat-timing on the final pass, 21a14bc | open |
| Top sign-off, without design rules | SIGNOFF PASS | fails slack (scan ports, ring resets in shift), crossings, IR; passes bench, gatesim, equiv, LVS, electrical, routing, corners | top sign-off, 21a14bc | open |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size (S = 22, frozen),
the testbench with mutants and coverage in CI, synthesis, the floorplan,
both supply grids, scan and clock structure, the slice's layout and its
sign-off groups, and the proof of both routed netlists against the RTL.

Open, each with its figure and cause in `signoff/pending`: the top's routed
setup at `u_slice0`'s inputs, the top's sign-off items (IR drop, the scan
ports' mission-mode budgets to the far slices, reset paths of the ring in
shift, and its design rule check, which could not finish in the time
available), the gather rate, which 32 registers and a 37-cycle load round
trip bound at 0.865, and a slice sign-off run on the renewed pending list. A CI step that stands in the
pending list (as `ci-step-NAME`) is reported as OPEN and does not fail CI.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench, coverage and mutants checks on both levels,
every bench run in four states, the reference model's tests, synthesis and the layout of both levels through
detailed routing, the routed slack and DRC check, early sign-off, the
floorplan check and the equivalence check of the routed netlists against
the RTL. `make model` runs the protocol models (outside CI), and
`make signoff` rebuilds every level, runs the whole sign-off on each and
then the project's own checks (`make signoff-checks`): flat timing across
both levels, the slice's port budgets in all four positions, the SLVT
share, the final floorplan, the combined drop and the scan shift of every
chain.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 platform of
`$FLOW_HOME`. `make model` needs the `rumur` package.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
