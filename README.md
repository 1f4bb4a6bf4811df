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

**The design is signed off at the slice level, not yet at the top, and release 1.0 is not yet declared.**
The slice gives SIGNOFF PASS with the release bars (slice-release-a). The
top's release run (top-release-a, bb55daf) failed three groups: its design
rule check, on a listed fault of the check itself; the clock slew of the
ring registers (96.5 ps at TT against 60 ps), whose leaves are now grouped
by distance in the flow (d8e79d7), and on that layout sign-off's clocks, slack
and electrical groups pass (top-part-j), though its whole release run was not run; and the
check that the slice's own run has judged the same GDS, which the top's run
reached before the slice's run ended. The project's own checks pass except
the slice port budgets of the register-file outputs (up to 10.4 ps over).
Each open item stands in `signoff/pending` with its figure, cause and
attempts.

The release layouts are the clean build of e3af311 (slice-rel-a and
top-rel-a). Since the layouts of f90b0c3 the slice reports its loads in pass
order (25f9f53), which keeps every load of a reordered stream within
27 + X cycles; the slice has its third outline (62% utilization); and the
top's clock branches meet at FF as well as at SS, with every branch, the
core's included, on a trunk of the same length, while the ECO stage mends
the port paths that the two-corner repairs had padded (record "Top clock
at both corners and slice port paths").

## Targets and results

Each figure names the run and commit that made it. Runs are described in
`runs/README.rst`, the latest in `runs/release.rst`. Figures that rest on
the SRAMs' typical-only views or power estimates are estimates.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 groups, record within 2% | slice-release-a, bb55daf | met |
| Top sign-off, release bars | SIGNOFF PASS | SIGNOFF FAIL: drc (tool fault), clock slew of the ring registers, levels (run order); 27 groups pass | top-release-a, bb55daf | open |
| Slice setup and hold | >= 0 ps | setup +5.4 ps at SS, hold +6.8 ps at FF | slice-release-a, bb55daf | met |
| Top setup and hold | >= 0 ps in every mode | setup +15.2 ps at SS, hold +5.4 ps at FF | top-release-a, bb55daf | met |
| Top flow after the ECO stage | >= 0 ps | setup +12.9 ps, hold +11.4 ps (+16.5 and +11.5 with the ring leaves of top-clock-j) | top-rel-a, e3af311; top-clock-j, d8e79d7 | met |
| Flat timing across both levels | no negative slack | setup +5.7 ps at SS, hold +6.6 ps at FF, every mode | make signoff-checks on top-release-a | met |
| Slice port budgets in all four positions | held | vrf_ld_data and vrf_ld_be of u_slice0 up to 10.4 ps over, of u_slice2 up to 6.2 ps; all other groups met | make signoff-checks on top-release-a | open |
| Top clock-pin slew at TT | <= 60 ps | 96.5 ps at 40 ring registers in top-release-a; with the ring leaves regrouped the clocks group passes (top-part-j) | top-release-a, bb55daf; top-part-j, d8e79d7 layout | met, whole run open |
| Slice clock-pin slew | <= 60 ps | 31.6 ps | slice-release-a, bb55daf | met |
| Top design rule check | 0 | only M4.W.3 fails: 2,881 markers in the windows drawn, every one over a slice's SRAM column, a fault of the check | top-release-a, bb55daf | open (tool) |
| Slice DRC and LVS | clean | 0 violations (27,836 markers of the stock kind), LVS pass | slice-release-a, bb55daf | met |
| Router DRC, both levels | 0 | 0 and 0 | slice-release-a, top-release-a | met |
| Static IR drop | slice <= 1.0%, top <= 1.5%, both <= 2.5% | slice 0.58%, top 1.08% (worse rail), together within 2.5% (ir-share passes) | slice-release-a, top-release-a | met |
| Slice utilization | 62 +/- 2% | 61.0% placed, 63.3% routed | slice-rel-a, e3af311 | met |
| Die area | slice <= 24,100 um2, top <= 147,000 um2 | 22,975 and 141,390 um2 | slice-release-a, top-release-a | met |
| Channels between slices | <= 10 um, no cells | 7.992 um, hard blockage | top-rel-a, e3af311 | met |
| SLVT share | <= 28% | pass | make signoff-checks on top-release-a | met |
| Scan shift of every chain | pass | 16 slice chains and 72 top chains pass | make signoff-checks on top-release-a | met |
| Scan chains | 16 per slice, 8 at top, within 10% | 16 x 802-803; 8 x 1924-1925 | slice-rel-a, top-rel-a | met |
| Access, load and gather rates | >= 1.0 | 1.000, 1.000, 1.000 | bench workload in slice-release-a and top-release-a | met |
| 32-bit gather rate, own goal | >= 0.5 | 0.446 (0.471 with a trial not taken in) | bench workload, top-release-a | open |
| Strided rate and forward latency | 0.5, <= 8 cycles | 0.500, 8 | bench workload, top-release-a | met |
| Load round trip at a crossbar latency of 3 | <= 30 cycles | 30 (37 before) | bench workload traced, 5e999f9 | met |
| Load stream with loads missing from slices | every load within 27 + X + 2 | 27 + X at fixed latency and with reordering at 24 seeds | test=load_stream, 25f9f53 | met, outside the bench list |
| Bench and gate-level simulation | all runs pass | slice 15 of 15 and 24 of 24; top 16 of 16 and 24 of 24 | slice-release-a, top-release-a | met |
| Mutants and coverage | 26 of 30 and 90% | slice 93.3%, 97.9% lines, 96.7% branches; top 93.3%, 98.8% lines, 97.6% branches | slice-release-a, top-release-a | met |
| Equivalence, last netlist to RTL | proved | both levels | slice-release-a, top-release-a | met |
| Hand-off views | every view, agreeing with the layout | HANDOFF PASS at both levels; slice arcs within 1.5 ps of flat timing | make handoff, 3d0eed4 | met |

## What is closed and what is open

Closed: the specification and interface, the ordering protocol's models,
the reference model, the RTL of both levels at full size, the testbench
with mutants and coverage in CI, synthesis, both outlines within their
goals, both supply grids and the bump plan, scan and clock structure, both
layouts with the top's ECO stage, the slice's whole sign-off with the
release bars, the top's slack, drop, crossings, simulation, mutants,
coverage, equivalence and electrical checks, flat timing across the
levels, the hand-off views, and the load, gather and access rates.

Open, each in `signoff/pending`: the top's design rule check, whose one
failing rule marks SRAM supply pads that the check draws without the SRAM
pins inside a hardened block (the slice's own check stands in); the top's whole release run on its final layout, whose ring clock slew was
fixed and passes sign-off's clocks group alone; the
register-file output budgets of two slice copies; the 32-bit gather rate
against the project's own goal; and the load stream run, which passes but
stands outside the full list of bench runs. A CI step that stands in the
pending list (as `ci-step-NAME`) is reported as OPEN and does not fail CI.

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
chain. `SIGNOFF_FLAGS=--release` applies the release bars to both runs; a
release run compares its figures with `runs/signoff.csv`, which runs of
their own with `--record` write first. `make handoff` writes the views for chip integration of both built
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
| `doc/` | Specification, interface, ordering model, budgets, floorplan, verification plan, review table, integration notes, BIST index map and scan chain definitions (the last two, and the flat-timing and budget tables of the integration notes, generated by `make doc-tables`) |
| `rtl/` | RTL of both levels, common wrappers and SRAM simulation models |
| `tb/`, `tests/`, `model/` | Testbench, reference model and its tests, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout settings, hooks and checks |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table, run records and layout pictures |
