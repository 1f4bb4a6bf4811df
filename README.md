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

**The design is not signed off.** Both levels route with no router
violation; the slice has had one whole sign-off run (SIGNOFF FAIL, its
misses listed in `signoff/pending`), and the top has not yet reached a
whole sign-off run.

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`. Figures that rest on the SRAMs' typical-only views or
power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice setup at SS, routed | >= 0 ps | +1.3 ps | slice-strip-b, 3ea19cf | met in the flow; sign-off finds -74.6 ps on scan ports in func |
| Slice hold at FF, routed | >= 0 ps | +7.8 ps (sign-off +6.2 ps) | slice-strip-b, 3ea19cf | met |
| Top setup at SS, routed | >= 0 ps | -37.3 ps | top-832652e, 3360ee5 | open |
| Top hold at FF, routed | >= 0 ps | +6.4 ps | top-832652e, 3360ee5 | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-strip-b, top-832652e | met |
| Slice utilization | 62% | 62.5% placed | slice-strip-b | met |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-spine-a | met |
| SLVT share | <= 28% | slice 4.9%, top 7.1% | slice-strip-b, top-s22-b | met |
| Static IR drop, slice share | <= 1.0% | 2.22% VDD, 2.21% VSS (estimate) | slice sign-off, 3ea19cf | open |
| Static IR drop, top share | <= 1.5% | not run | | open |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 761-762; 8 x 1556-1557 | slice-strip-b, top-spine-a | met |
| Store queue depth | 12 to 32 | 22 (slice 66,736 cells) | sizing-s22, 049ef6c | set |
| Access rate | >= 1.0 | 1.000 | bench workload, 8bb6f15 | met |
| Gather rate | >= 1.0 | 0.865 | bench workload, 8bb6f15 | open |
| Forward latency | <= 8 cycles | 8 | bench workload, 8bb6f15 | met |
| BIST defect reported by its index | pass | index 10 reported, all others pass | bench bist, 8bb6f15 | met |
| Bench, top | all runs pass | 11 of 11 | sign-off bench, 8bb6f15 | met |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off mutants, after 6362eec | met |
| Mutants, slice | 26 of 30, 14 of 20 | 21 of 30, 19 of 20 | sign-off mutants, after 6362eec | open |
| Coverage, both levels | 90% lines and branches | top 99.7% and 98.9%, slice 99.6% and 98.7% | sign-off coverage, after 6362eec | met |
| Equivalence, routed netlist to RTL | proved | slice proved; top no answer (exit 2) | CI steps, 3360ee5 | open |
| Flat timing across both levels | no negative slack | not run | | open |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size (S = 22), the
testbench (all runs pass), synthesis, the floorplan, power grid, scan and
clock structure, and routing of both levels with no violation.

Open, each with its figure in `signoff/pending`: the top's setup after
routing and its whole sign-off; the slice's IR drop, scan-port slack in
func, clock-pin slew at TT, gate-level simulation and mutants; the gather
rate; the top's equivalence proof, which ends without an answer; flat
timing and the top's IR drop, which have not been run. A CI step that
stands in the pending list (as `ci-step-NAME`) is reported as OPEN
and does not fail CI.

## Using the repository

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design and bench checks on both levels, the
reference model's tests, synthesis and the layout of both levels through
detailed routing, the routed slack and DRC check, early sign-off, the
floorplan check and the equivalence check of the routed netlists against
the RTL. `make model` runs the protocol models (outside CI), and
`make signoff` rebuilds every level and runs the whole sign-off and flat
timing.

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
