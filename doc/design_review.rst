================================
Coronet-VLSQ Design Review Table
================================

1 Findings
==========

The architecture was reviewed against the requirements by working
concrete cases through it. Each finding below was shown by a failing case.
The table gives the case, its severity, the change made, and the test or
run that covers it. Tests are named by their bench run (``test=NAME``),
described in the verification plan. Findings 21 to 28 come from a review
of the load round-trip cut, made on the requirements and the plan alone.
Findings 21 and 22 were then tested with directed runs on the RTL, which
passed, so only the plan's wording changed for them. Findings 29 to 34
come from a review of the functional ECO of the index-beat hold limit,
made on the requirements, the plan and the ECO procedure alone, with
small routed blocks of the kit to show the layout findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``vrf_ld_ready`` budgeted at 340 ps outside, 170 ps of spine and
       300 ps inside the slice to 128 data flops totals 810 ps against
       816.75 ps before setup time and derate, so the path fails in every
       slice position.
     - high
     - Ready loads only the output queues' read pointers and valid flags,
       next to each slice's ready pin. Data leaves through a head mux with
       a registered select. Budget 340 + 150 + 100 ps.
     - Flat timing of ``vrf_ld_ready`` to all four slices. Slice port
       budget in all four positions.
   * - 2
     - A load in the dispatch compare sets a dependence bit on store entry
       5 while entry 5 retires. Entry 5 is reused by a younger store that
       waits on the load, and both wait forever.
     - high
     - A hit counts only on an entry that is valid and not retiring in any
       cycle from the compare to the row write. The forward choice uses
       the same mask.
     - Issue pipeline model. ``test=ordering`` directed case with
       retirement in the compare cycle.
   * - 3
     - A gather treated as overlapping every older store waits for all of
       them to retire, so the slice check never hits. Sent early, a gather
       element that hits an undrained store blocks the slice pipeline that
       the store needs to drain.
     - high
     - Gathers and scatters take no dependence bits on older stores. A
       gather goes to the slices only after every older store has sent its
       requests, so a hit waits only for acknowledgements.
     - Message model. ``test=gather`` after an unrelated store and after an
       undrained overlapping store.
   * - 4
     - An 8-bit gather or strided register puts 16 elements in a slice
       against 8 addresses a cycle. A 32-bit gather of 32 elements spans
       two index rows.
     - high
     - The first index beat of a two-register gather is held so both are
       checked together. Beats with more than 8 elements in a slice take
       two cycles, and the rates per width are specified.
     - ``test=workload`` (``gather_rate``, ``strided8_rate``).
   * - 5
     - The single-port IDX is written by the next gather's index beat in
       the cycle in which the previous gather reads it, so a gather stream
       runs at half rate.
     - high
     - Writes take priority, and index beats still in the holding
       registers are read from there.
     - ``test=workload`` gather stream.
   * - 6
     - A stride-0 store of 16 distinct 32-bit elements forwarded to an
       identical load returns 16 different values for one address.
     - medium
     - Forward only with a stride of at least the element size in
       magnitude.
     - ``test=forward`` with stride 0 and stride 2 at 32 bits.
   * - 7
     - A forwarding load waits in a full output queue while its store
       retires and the entry is reused, so the SDB read returns the new
       store's data.
     - high
     - A store is not retired while a forward from it is still to be read.
     - ``test=forward`` with ``vrf_ld_ready`` low for 100 cycles and entry
       reuse.
   * - 8
     - One slice short of TCM credits holds its SDB read port for a drain
       while another forwards at once, so the output queues fill in
       different orders.
     - medium
     - Forward reads take priority at the SDB read port in every slice, so
       every output command reaches its queue after a fixed latency.
     - ``test=forward`` with one slice's credits withheld.
   * - 9
     - A forwarded 4-register load leaves its beats 6 to 9 cycles after
       issue, and about 11 cycles when queued behind two completed loads.
     - high
     - The SDB is read from the slice's command register (first beat after
       5 cycles), forward output commands go ahead of LRB rows, and a
       forward issues only when all its beats fit by issue + 8.
     - ``test=workload`` (``forward_latency_cycles``).
   * - 10
     - A unit-stride 32-bit store and a unit-stride 8-bit load of the same
       64 bytes match exactly but stall.
     - medium
     - Unit-stride accesses with the same base and true end forward
       whatever the width and group.
     - ``test=forward`` across widths.
   * - 11
     - A BIST start during a dispatch switches the collars under the
       table and SDB writes. A start written during reset completes after
       it. A refused start leaves old results that read as a pass.
     - high
     - A start waits until every stage, entry, queue and credit is idle,
       a start during reset is refused, and status and fail bits clear at
       every start.
     - ``test=bist`` starts around a dispatch and during each reset.
   * - 12
     - A scatter at base 0xFF_0000_0000 with 32-bit indices, or a negative
       stride below address 0, gives ``hi`` below ``lo`` and misses
       overlaps.
     - medium
     - Intervals use one extra bit, and one that leaves the 40-bit space
       is held as the whole space.
     - ``test=intervals`` in both directions.
   * - 13
     - ``rst_n`` alone, shorter than the ring side's acknowledge round
       trip, repeats a BIST start or leaves the ring side waiting. Results
       cleared by ``rst_n`` can be read while they change.
     - medium
     - Each domain's reset is synchronized into the other. The core
       acknowledges every ``CONTROL`` transfer, also in reset, with whether
       it acted on it, so both halves count a transfer that a core reset
       meets as done or as lost with ``LOST_WRITE``. The BIST controller
       keeps its result request, fail flags and an owed abort through a
       core reset until the ring side acknowledges them. Results live in
       ring-domain registers. Minimum reset lengths cover the round trip.
     - ``test=resets`` at the minimum lengths in each cycle of a ring
       transfer, and a start swept across a core reset. The defect runs
       with core resets swept across the end of a test and second starts
       as it reports. ``test=bist`` with core resets after a ring reset.
   * - 14
     - A TCM error response on a load reached the register file as good
       data, and on a store was dropped.
     - medium
     - ``vrf_ld_err`` on each beat and a sticky store error with its entry.
       Errors still count as responses.
     - ``test=errors``.
   * - 15
     - The overlap check needs two compares per pair, 512 comparators at
       S = 32, which overfills a 176 by 90 um slice at 62%.
     - medium
     - Slice re-estimated at 200 by 90 um, resized after the first
       synthesis.
     - First synthesis cell count and the floorplan check.
   * - 16
     - A one-register store is dispatched and BIST starts before its data
       beat is taken. Dropping ``vrf_st_ready`` with ``disp_ready`` leaves
       the store waiting for its beat forever, and BIST never starts. A
       gather or scatter waiting for index beats hangs the same way.
     - high
     - A start drops ``disp_ready`` only, keeps taking beats until every
       dispatched descriptor has all of them, then drops ``vrf_st_ready``
       and waits for idle.
     - Message model. ``test=bist`` start in traffic.
   * - 17
     - A unit-stride store past the top of the 40-bit space is held as the
       whole space, and so is a younger unit-stride load of the same base
       with a larger group. The two match and the load forwards from SDB
       rows that the store never wrote.
     - medium
     - The unit-stride match compares the true end addresses with the
       extra bit. The saturated interval is used only for overlap.
     - Reference model case. ``test=forward`` wrap case.
   * - 18
     - The reset synchronizer's asynchronous clear reaches synchronously
       reset flops in different cycles, so a request register can load a
       mix of old and new values while the crossbar already sees reset.
     - medium
     - The synchronizer output passes two further flops without
       asynchronous clear before it is distributed, so every flop enters
       reset on the same edge. The minimum reset length counts them.
     - Reset structure in the RTL. Timing of the reset tree in every mode.
   * - 19
     - After a 20-cycle credit stall in a gather stream, the waiting
       gathers outgrow the index holding registers. Writes keep priority
       at the IDX port, so each gather needs a write and a read, and the
       stream settles at half rate.
     - high
     - While a gather ready to issue needs an IDX read, index beats are
       held off and the read goes first, until the backlog fits the
       holding registers again. The index-beat hold follows the count of
       held beats that each slice reports and its recent indexed credits,
       so a beat waits only when it is reckoned to find the set full.
     - ``test=gather`` stream with a 20-cycle credit stall, and 8-bit
       gather streams before and after one.
   * - 20
     - In scan capture the ring flops run on ``clk`` and launch into core
       flops on the same edge. No mode times these paths, so a hold miss
       passes sign-off.
     - medium
     - A ``capture`` mode with ``test_mode`` 1, ``scan_en`` 0 and both
       domains on ``clk`` at 5 ns is timed for setup and hold at both
       corners.
     - Sign-off timing in mode ``capture``.
   * - 21
     - A load issued early from dispatch stage D reads its descriptor
       table row in the cycle that the row is written, so a reused entry
       or the first load after reset would take the older descriptor.
       Found on the plan of the load round-trip cut.
     - high
     - None needed in the RTL: the directed runs show every early-issued
       load, the first after each reset and on every reused entry, with
       its own address, byte enables and register. The plan's stage
       names were corrected.
     - ``test=resets`` (early-issue part), 180 reused entries.
   * - 22
     - A store whose data beat arrives two cycles after its acceptance
       drains before its own dependence row on an older overlapping load
       is written, so the load reads the store's data.
     - high
     - None needed in the RTL: the load returns the old data at every
       beat timing from 2 to 8 cycles, and after a gather too. The store
       data port takes no beat earlier than two cycles after the store.
     - ``test=forward`` (beat-timing part).
   * - 23
     - The round trip 27 + X + 2(G - 1) was stated for every hazard-free
       load, but 8-bit strided loads, loads that do not issue early and
       loads behind a store request take a cycle or two more.
     - medium
     - The interface states the figure as the least latency with its
       conditions, and gives the slower cases and the 8-bit formula.
     - Interface Specification, section 5.2. ``test=load_stream``.
   * - 24
     - A stream of one-register loads, some with no element in a slice,
       is withheld lowest entry first by the slice's completion report
       and the top's output pick: loads returned up to 60 cycles after
       acceptance and the stream ran at 400 loads in 527 to 565 cycles.
     - medium
     - Each slice reports its loads in the order of their last passes,
       each once it has finished, and the output scheduler takes the
       oldest load by the tracker's age. A first queue that put response
       finishes ahead of loads finished at their passes missed the bound
       of a reordered stream by 7 cycles. Every stream, fixed or
       reordered, now returns each load within 27 + X.
     - ``test=load_stream``, reordered at 24 seeds and after the ordering
       run of seed 2, and at the end of ``test=forward`` in every bench
       run.
   * - 25
     - The 32-bit gather row of the rate table (0.45, no crossbar latency
       given) does not follow from its own latency formula (0.47, up to
       X = 1), and the measured 0.446 is bound by the store-data port
       that the index beats fill at 0.5.
     - medium
     - The rate table gives 0.47 at X = 3 from the formula, up to X = 1
       for 0.5, and names the port bound with the measured 0.446. The
       project's own goal of 0.5 stands open.
     - ``test=workload`` (``gather32_rate``).
   * - 26
     - The early-issue condition was stated three different ways, one of
       which lets a second load emit over a four-register load.
     - low
     - One condition in all documents: no candidate, sequencer free,
       credits in every slice.
     - ``test=ordering`` seeds, the issue pipeline model.
   * - 27
     - The plan did not say in which stage an interval becomes valid for
       the compare, nor that the pipeline model's one compare stage
       stands for two.
     - low
     - The specification names the stage, and the ordering model says
       what its stage stands for.
     - Issue pipeline model, ``test=forward`` (beat-timing part).
   * - 28
     - The slack of the merged stages was given without saying what it is
       measured against, and two paths through the early-issue gate were
       not listed.
     - low
     - Slack is stated against the period less the setup uncertainty, and
       both paths are listed (246 and 329 ps after synthesis). Neither was
       late in the routed layout of the new RTL.
     - Run record "Layouts on the new outline and the new RTL".
   * - 29
     - The ECO stage extracted parasitics on the database it then wrote.
       On a routed block of 316 cells the written database read 4,670 DRC
       markers against 0 without the extraction, and an ECO route started
       after an extraction rose to 4,581 violations and crashed.
     - high
     - The stage reads the released top's parasitics for the timing
       before the patch and writes the database before it extracts for
       the timing after it.
     - Sign-off ``drc`` and ``routing`` of ``coronet_vlsq_eco``; the
       stage's router report (0 violations).
   * - 30
     - Fillers put back with their own names were not seen by the filler
       step, which filled over them: 219 overlaps out of 219 on a test
       block.
     - high
     - A placement check runs before the filler step, so that it reads
       the restored fillers, and another before the database is written.
     - The stage's ``check_placement``; sign-off ``placement``.
   * - 31
     - Fillers that gave their sites to the new cells might count as start
       cells removed, which the frozen table did not list.
     - medium
     - None needed. Sign-off's placement kind does not count fillers or
       added cells, and it fails a listed name that matches no change, so
       the table lists the removed cells alone (12 changes allowed). The
       stage lists the covered fillers in ``covered.txt`` for the record,
       and ``make eco-frozen-check`` holds the committed table to the
       patch.
     - Sign-off ``frozen`` of ``coronet_vlsq_eco`` (eco-test-b failed with
       the added cells and fillers listed, eco-test-c passed with the
       removed cells alone); ``make signoff-checks``.
   * - 32
     - The stage's timing read one mode, hold at FF alone, and the new
       cells' pins but not the pin moved to them, and it stopped on
       nothing.
     - low
     - It reports setup at SS and hold at SS and FF through the new cells'
       outputs and the moved pins, and stops on negative slack there.
       Other modes are left to sign-off.
     - The stage's FLW-0621 lines; sign-off ``slack`` of
       ``coronet_vlsq_eco``.
   * - 33
     - The patch could take a slice or macro output as an existing net of
       equal function and add a load to a budgeted slice pin, and a new
       cell's start position used a macro's corner, about 200 um from its
       pins.
     - low
     - Macro and slice outputs rank last with input ports, and a new cell
       starts at the mean of the placed pins it connects to.
     - ``make slice-budgets`` on the patched top; ``patch.tsv`` takes no
       net of a slice.
   * - 34
     - With the RTL patch alone, the bench could not tell a limit of 12
       from 13.
     - low to medium
     - A bench patch of the ECO counts per slice the cycles with 12 and 13
       index beats held and the spill writes, and fails the gather run if
       no slice reaches 13.
     - ``test=gather`` of ``coronet_vlsq_eco``.
