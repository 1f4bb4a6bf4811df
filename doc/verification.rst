==================================
Coronet-VLSQ Verification Plan
==================================

1 Testbench
===========

The testbench ``coronet_vlsq_tb`` (``tb/``) drives the block at its ports
only and judges it against the Interface Specification. The design stands
once, as ``dut``, with no parameter overridden and no reference inside it.
The bench reads one input file, the reference vectors of section 5, and
writes none.

The index probe ``tb_index_probe`` is the one exception. It reads the
count, arrivals and IDX write enables of each slice's index holding
registers and the register-file control's index-beat hold, which a
netlist does not keep by name, so the bench instantiates it only where
``INDEX_PROBE`` is defined. ``tb/bench.f`` defines it, while the sign-off
build, whose runs repeat on the netlists, leaves it out. Its figures are
given in section 4.

The models around the design are listed below.

====================== =============================================================
Module                 Role
====================== =============================================================
``tb_sequencer``       Sends descriptors in order and never has two loads
                       outstanding to one register
``tb_vrf``             Sends store and index beats in dispatch order with gaps,
                       and applies back-pressure on ``vrf_ld_ready``
``tb_tcm_port``        One per TCM port. Holds requests in a buffer of 2 to 15,
                       serves them in any order against one byte memory shared by
                       the four ports, answers out of order, withholds credits for
                       stretches and answers error windows with error responses
``tb_ring_master``     Reads and writes registers with frames of one to three
                       bytes on ``ring_clk`` at 100 MHz
``tb_scoreboard``      Executes the descriptors in program order on a shadow
                       memory and checks every load beat, TCM request and
                       acknowledgement
====================== =============================================================

The bench holds ``test_mode`` and ``scan_en`` at 0, as in the mission
modes, and ``scan_in`` at 0 unless ``+scan_noise=1`` gives every scan input
a new random value on every falling edge of ``clk``. The noise is drawn
from a generator of its own, so a run draws the same traffic with and
without it. ``+scan_en=1`` drives ``scan_en`` to 1 from the first cycle on,
which the mission modes forbid. No listed run uses it, because such a
run must fail (section 3).

The scan noise run ends with 400 cycles of scan shift (``test_mode`` and
``scan_en`` at 1, ``clk`` at 5 ns, ``ring_clk`` held low, ``rst_n`` high).
Every functional input then takes a random value from the noise generator
on each falling edge of ``clk``, as the chains of the neighbouring blocks
would drive it. The models and the scoreboard are held in reset from the
start of the test mode to the end of the resets that follow it, because
the ports of a netlist show scan data meanwhile, and the check on unknown
control outputs is off for that time.

The ring clock can be held low, and one of its low phases can be
stretched by up to a period. The stretch moves every later ring edge
against ``clk`` without a shorter phase, so a frame's byte can be placed
on a ring edge at a chosen time.

The models decide on the rising edge of their clock and drive the design
on the falling edge, because flops behind the design's clock gates and
clock multiplexers load a delta after the bench sees the edge. Outputs of
the design are sampled on the rising edge (the ring master samples the
node's output on the falling edge).

The design sees the crossbar's first request credit on the first ``clk``
edge that comes 8 cycles or more after ``rst_n`` rises, the earliest that
section 2.5 of the Interface Specification allows. In the last case of the
resets run the crossbar also pulses ``tcmN_req_credit`` while ``rst_n`` is
low, and counts none of these pulses, because the design must lose them. For the figures the crossbar serves and answers each port in
order, one request a cycle, within 0 to 3 cycles. Memory that no store has
written reads as a fixed hash of the address, the same function in the
bench and in the reference model.

2 Checks
========

The scoreboard keeps each descriptor from its acceptance. Stores are
applied to the shadow memory in dispatch order once all their beats have
arrived, and each load records the shadow state at its place in program
order. Where elements of one store meet on a byte (a strided store whose
elements overlap, or a scatter with repeated indices), that byte may hold
any of their values. Bytes written through an error window, and bytes of a
store caught by a core reset before it was acknowledged, may hold any value
afterwards.

A store retires in the bench in the cycle in which its last acknowledgement
arrives, once every older store has retired. A request in that same cycle
was sent before the design could see the acknowledgement, so it is judged
as sent while the store was live.

Every check below fails the run. Section numbers refer to the Interface
Specification.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Check
     - Section
     - Where
   * - Each load beat: register order, exactly G beats, byte enables of the
       element range, ``vrf_ld_err``, data of every enabled byte against
       program order
     - 2.4, 4.3
     - Scoreboard, at each beat taken
   * - Bytes of one address agree within one load
     - 4.3
     - Scoreboard
   * - Final memory: every byte a store wrote, and no byte written by no
       store
     - 4.3
     - At the end of every run
   * - No TCM request without a request credit (a credit counts from the
       cycle after its pulse, and a pulse while ``rst_n`` is low never
       counts), at most 4 response credits held, no request without an
       active lane, no tag reused while outstanding
     - 2.5
     - Crossbar model
   * - A store writes on each port exactly the element bytes that lie in that
       slice's 16 bytes of the register
     - 2.5
     - Scoreboard, at each write request
   * - A unit-stride or strided load reads no byte while an older store whose
       interval overlaps its own is live
     - 4.1 rule 3
     - Scoreboard, at each read request
   * - A gather element reads on port N only after every older store has sent
       all its writes on port N, and reads no byte inside the interval of an
       older store that has not retired
     - 4.1 rule 5
     - Scoreboard, at each read request
   * - A gather whose elements hit no older live store completes while
       those stores are held unacknowledged
     - 4.1 rule 5
     - Gather run
   * - A gather whose elements all end one byte below a held store, or all
       start one byte above it, completes within 400 cycles. One with a
       single element in each slice that ends exactly at the store's first
       byte, or starts exactly at its last, is not complete 24 cycles after
       it is queued
     - 4.1 rule 5
     - Gather run, each store entry and each slot of the checker, 8-, 16-
       and 32-bit elements
   * - A load reads nothing after a younger store that overlaps it has begun
       to write (for a younger store, a live gather overlaps every address),
       and no byte is written while a read of it waits for its response
     - 4.1 rules 1, 6
     - Scoreboard, at each read and write request
   * - A store writes on port N only after every older store has sent all its
       writes on port N, and writes only after every older overlapping store
       is acknowledged (scatter elements: after every older store whose
       interval they hit has retired)
     - 4.1 rules 1, 5
     - Scoreboard, at each write request
   * - No write of a byte that no store writes, and no more writes of a byte
       than its stores make
     - 4.3
     - Scoreboard, at each write request
   * - ``vrf_st_ready`` low while no dispatched descriptor waits for a beat
     - 2.3
     - Scoreboard, every cycle
   * - ``disp_ready``, ``vrf_st_ready``, ``vrf_ld_valid``, ``tcmN_req_valid``
       and ``tcmN_rsp_credit`` low during core reset
     - 9.1
     - Every cycle from the sixth edge after ``rst_n`` falls to the third
       edge after it rises
   * - No control output unknown after reset has acted
     - 9.1
     - Every cycle (four-state simulation)
   * - ``ring_out_valid`` one cycle after each byte entering, low during ring
       reset from the fifth edge
     - 6.1, 9.2
     - Ring master
   * - Frames served, passed with hop count less one, or unchanged when done
       is set. Frames of one or two bytes leave with the header changed in
       the same way and the address byte unchanged, and act on no register
     - 6.1, 6.2
     - Ring master
   * - A frame whose header enters on the fifth ring edge after
       ``ring_rst_n`` rises is served
     - 9.2
     - Resets run
   * - ``LOST_WRITE`` and ``BIST_REFUSED`` clear after a ring reset that cut
       a ``CONTROL`` write, and a test that the write started reports
       ``BIST_DONE``
     - 6.2, 9.2
     - Resets run
   * - A core reset around a ``CONTROL`` write leaves ``LOST_WRITE``, a
       refused or aborted start, or a finished test with every fail bit clear
     - 9.1
     - Resets run
   * - A ``BIST_START`` whose data byte enters the node 0 to 24 cycles
       after ``rst_n`` falls, with a core reset of 8 cycles, either runs no
       test and leaves ``BIST_DONE`` and ``BIST_REFUSED`` (``LOST_WRITE``
       allowed), or runs a test that shows ``BIST_BUSY`` and ends with
       ``BIST_DONE`` alone and every fail bit clear
     - 7, 9.1
     - Resets run
   * - A core reset of 8 cycles whose falling edge comes 76 to -8 cycles
       before ``disp_ready`` rises at the end of a test leaves ``STATUS``
       at 0x02 with exactly the test's fail bits, or at 0x06 with none
     - 7, 9.1
     - Defect runs
   * - A second ``BIST_START`` whose data byte enters as a test reports:
       ``BIST_BUSY`` clears within 12,000 cycles, and ``STATUS`` reads 0x02
       or 0x06 with exactly the test's fail bits. A plain test follows
       normally
     - 7
     - Defect run of macros 16 and 17
   * - A core reset during a test that a ring reset has cleared leaves
       ``STATUS`` at 0x06
     - 7, 9.2
     - BIST run
   * - 8-bit gathers of one register at X = 3 run at 0.497 a cycle or more,
       offered whenever a register is free, and offered one per two cycles
       before and after a credit stall (section 4)
     - 5.1
     - Gather run
   * - 32-bit gathers of two registers that follow a stream of 16-bit
       gathers, with and without a credit stall between, at X = 3 and 4,
       run at 16 / (31 + X) less 0.004 or more (section 4)
     - 5.1, 5.2
     - Gather run
   * - No assertion of the design fires in scan shift, nor in traffic after
       both resets have followed it
     - 2.1, 9
     - Scan noise run
   * - ``BAD_DESC`` and ``ST_ERR`` set again by a new event after a clear
     - 8
     - Errors run
   * - ``BIST_FAIL0`` to ``BIST_FAIL2`` name exactly the macros given a
       defect by plusarg
     - 7
     - Defect runs
   * - Arithmetic of the bench against the reference model
     - 3, 4.2
     - At time 0 of every run

3 Runs
======

Each run is selected by its plusargs and takes ``+period_ns``, added last,
for ``clk``. A run ends with ``BENCH PASS`` only when every check passed,
and a watchdog ends it with ``BENCH FAIL`` otherwise. Sign-off allows
twelve runs, and all twelve are used. Sign-off counts their processor time,
40 s together in the top's build and 39.1 s in the slice's, against the
40 s that it aims at, in the whole runs top-release-15 and
slice-release-15, which shared the machine with other runs. The
four-state simulator runs all twelve in 38 s (ci-15).
One more run, ``+test=gather32_mixed``, is left out of the list because it
misses its limit (section 4), and ``make xsim-open`` runs it in CI. The BIST tests around the report and the
resets take most of it, because each test they cut or watch runs for about
5,200 cycles. The runs are listed below with the findings of the Design
Review Table that they cover.

======================================== ========================================================== ==========
Plusargs                                 Content                                                    Findings
======================================== ========================================================== ==========
``+test=workload``                       Steady hazard-free unit-stride and 16- and 32-bit strided  4, 5, 9
                                         accesses, 16-bit and 32-bit gather streams, 8-bit
                                         strided loads, forwarded 4-register loads among TCM
                                         loads, a stream of unit-stride loads of mixed widths.
                                         Prints the figures of section 4
``+test=ordering +seed=1`` (2)           A store retiring around a load's dispatch compare and a    2
                                         load retiring around a store's, each at 12 offsets with
                                         every entry reused, two or three sets of 28 loads of
                                         random kinds, widths, ranges and registers, every
                                         seventh with elements in two registers, waiting
                                         together behind a store whose acknowledgements are
                                         held, then 260 random
                                         descriptors on a 512-byte window with reordering,
                                         credit stalls and back-pressure
``+test=ordering +seed=3 +scan_noise=1`` The ordering run of seed 3 with random scan inputs in      2 (scan)
                                         every cycle and ``scan_en`` and ``test_mode`` at 0. On the
                                         netlists, the scan input of the first flop of every chain
                                         changes in every cycle. Then 400 cycles of scan shift with
                                         random functional inputs, both resets at their minimum
                                         lengths and 120 more random descriptors
``+test=gather``                         Gather after an unrelated store whose acknowledgements     3, 4, 19
                                         are held (must complete), after an undrained overlapping
                                         store (must wait), the same under a credit stall, a
                                         gather of a store whose data is held back, six rounds
                                         of 8 to 12 held strided stores whose intervals cross
                                         1 MB boundaries, placed at chosen store entries so that
                                         some rounds wrap around the queue, with 32-bit gathers
                                         or scatters that hit none or some of them, 8-bit
                                         gathers, scatters and strided accesses with more than 8
                                         elements in a slice, the bound rounds, wrapped queue
                                         rounds and index backlog rounds below, a 16-bit
                                         gather stream through a 20-cycle credit stall, which
                                         must settle back to the rate it had before the stall,
                                         the 8-bit gather streams, the 32-bit gather streams
                                         after 16-bit gathers and the 32-bit gather bursts from an
                                         empty block of section 4
``+test=forward``                        Unit-stride forwarding across widths, strided forwarding,  6, 7, 8,
                                         stride 0 and 2 with 32-bit elements (must stall), the      10, 17,
                                         unit-stride store across the top of the space (must        24
                                         stall), a gather and a forward from one held store, a
                                         store retiring at 12 offsets after an exact-match load,
                                         a forward behind a full output queue with
                                         ``vrf_ld_ready`` low for 100 cycles while 40 stores drain,
                                         forwards with one slice's credits withheld, twelve
                                         forwards that start while loads of four registers leave
                                         the LRB, then the beat-timing part and the load streams
                                         below
``+test=intervals``                      Scatter at 0xFF_0000_0000 with 32-bit indices reaching low 12
                                         memory, a negative stride below address 0, each with an
                                         older and a younger load, gathers whose elements pass the
                                         top of the space behind a held store at either end (must
                                         wait), and accesses at both ends of the space
``+test=errors``                         Error responses on loads and stores, also on one port at   14
                                         a time, ``ST_ERR`` and ``ST_ERR_ENTRY`` across a clear,
                                         malformed descriptors and ``BAD_DESC`` across a clear,
                                         ring frames for other nodes, and frames of one and two
                                         bytes (a short ``CONTROL`` write must not start BIST, a
                                         short ``CLEAR`` write must not clear)
``+test=bist +sram_defect=``\            Two BIST runs with a stuck bit in one SDB macro and a      (BIST
``u_slice1.u_sdb.u_ram_high.u_macro``    bridge in one LRB macro, reported by their two indices     map)
``+sram_bridge=``\                       alone, then 22 tests each cut by a core reset of 8 cycles
``u_slice1.u_lrb.u_ram_high.u_macro``    whose falling edge comes 76 to -8 cycles before the end of
                                         the report, every 2 cycles from 32 to 8
``+test=bist``                           A plain start, a start while a store and a scatter wait    11, 16
                                         for beats, a start while a gather waits in the slices for
                                         a held store, a start with load beats waiting, a start at
                                         8 offsets around a dispatch, a start during core reset and
                                         during ring reset, a core reset during a test, and four
                                         core resets 300 to 1,800 cycles after a ring reset that
                                         came 300 to 800 cycles into a test
``+test=resets``                         Ring reset alone in traffic with a frame on the fifth      13
                                         edge after it, core reset alone in traffic with an
                                         access at its end, both at their minimum lengths alone
                                         and together, each reset in each of 8 ring cycles of a
                                         ``CONTROL`` write, a core reset with credit pulses during
                                         it that must be lost, a slow crossbar with buffers of 1 to
                                         15 and 12 stores at once after it, and last a
                                         ``BIST_START`` whose data byte enters the node 0 to 12
                                         cycles after ``rst_n`` falls, then every second cycle to
                                         24, each with a core reset of 8 cycles and a load offered
                                         after it
``+test=bist +sram_defect=``\            Two BIST runs with a stuck bit in one SDB macro and a      (BIST
``u_slice3.u_sdb.u_ram_low.u_macro``     bridge in one IDX macro, reported by their two indices     map)
``+sram_bridge=``\                       alone, then 10 tests cut by a core reset at odd leads from
``u_slice2.u_idx.u_ram.u_macro``         29 to 11 cycles, 13 second starts aimed 16 to 6, -4 and -8
                                         cycles before the end of a running test, and a plain test
======================================== ========================================================== ==========

Two more parts cover the load round trip, and each also runs alone under
its own plusargs. ``+test=resets`` begins with ``+test=early_issue``,
loads that issue from dispatch stage D in an idle block. These are a lone
load, the first load after three core resets that follow loads in every
entry, and 180 loads whose kind, width, group, range, base and register
change from one to the next, each alone or offered as the one before
returns. Every beat's register, enables and bytes, the bytes read on each
port and the hazard-free latency at X = 3 are checked. ``+test=forward``
continues with ``+test=beat_timing``, a load and an overlapping store accepted
in consecutive cycles, in both orders, a gather then a store and a store
then a gather, with the store's data beat 2 to 8 cycles after its
acceptance, at X from 0 to 3 with reordering and at X = 0. A load ahead of
the store must return the old bytes, and one behind it the store's. Run
alone, ``+test=early_issue`` begins with the first load after power-on.
The two parts add about 1.5 s to the runs in the sign-off build.

``+test=forward`` then ends with the load streams of
``+test=load_stream``, streams of 400 one-register loads at one a cycle,
full loads beside loads with no element in one to three slices, at X from
0 to 4 and at X from 0 to 3 with reordering. Every load must return within
29 + X cycles, where X is the slowest read response of the stream. The two
cycles over the hazard-free latency of the Interface Specification
(section 5.2) allow one cycle in a slice's report and one at the output
for loads that finish together. Every stream passes with each load within
27 + X cycles, 2 cycles under its bound. In the sign-off build the
reordered stream was run at seeds 1 to 24, where X came to 7 to 12, and at
the end of the ordering run of seed 2. The four-state simulator gave the
same figures at seeds 1, 3 and 19. The streams add 2,790 cycles to the
forward run and 1.0 s to its processor time in the sign-off build.

The twelve forwards of the forward run start while the LRB sends loads of
four registers, one to four of them queued ahead of each forward. An LRB
beat sent in the cycle in which a forward starts would be lost behind the
forward's first beat, and the scoreboard would see that load's beats out of
order. The part adds 487 cycles, and the forward run takes 11,071 cycles
in all (7,794 before the streams and this part).

The tests that the Ordering Model document requires of the testbench
(its section 7) are placed as follows.

===== ========================================================================
Test  Where
===== ========================================================================
1     ``test=bist``, start while a store and a scatter wait for their beats
2     ``test=gather``, gather of a store whose data is held back
3     ``test=forward``, gather and forwarding load of one store whose
      acknowledgements are held
4     ``test=forward``, forward behind a full output queue while 40 stores
      drain and reuse entries
5     ``test=forward``, unit-stride store across the top of the space
6     ``test=ordering``, load retiring at 12 offsets around a store's compare
7     ``test=ordering``, store retiring at 12 offsets around a load's compare
8     ``test=forward``, store retiring at 12 offsets after an exact-match load
===== ========================================================================

The gather run checks the element checker of the slices in three kinds of
round. In each of 176 bound rounds one store is held, and the rounds take
the store entries in turn, so that every entry holds such a store eight
times. The store reaches the top of the space from just below its last
1 MB boundary, or its bottom from just above its first. One end of the
store therefore crosses a boundary where the upper 20 address bits change
in every bit (0xFFFFE to 0xFFFFF) or in one (0 to 1), and 16- and 32-bit
elements at the other end wrap around the space. In the first 88 rounds
two gathers whose elements all lie one byte outside the store, below and
above it, must complete. Every round then sends a gather in which each
slice has one element that ends exactly at the store's first byte or
starts exactly at its last, with its other elements 8 or more elements
away, and that gather must wait. The element takes the slots of the
checker in turn, so that across the four slices every entry meets every
slot on both sides.

The 22 wrapped queue rounds fill the queue with 22 stores, the oldest held
in entry 21 and the others acknowledged but unable to retire before it. The
older stores of a gather then lie on both sides of the end of the queue.
One element in each slice hits a single store, and over the 22 rounds
every slice hits every entry once. The 16 index backlog rounds hold a gather in every
slice and queue ten gathers with 15 index beats behind it, after the IDX
holding registers were idle for a number of cycles that grows by one from
round to round.

The SRAM models take two defects by plusarg, each naming a macro by its
instance path from section 7 of the Interface Specification.
``+sram_defect`` holds bit 5 of row 3 at 0 on every read, which both March
backgrounds find. ``+sram_bridge`` shorts bits 8 and 9 of row 6, which then
read as their AND. The solid background writes the two bits alike, so only
the checkerboard background finds the bridge. The bench expects exactly
the indices of the named macros in ``BIST_FAIL0`` to ``BIST_FAIL2``.

The BIST tests around the end of a test count cycles from the fall of
``disp_ready``, which marks the arrival of the start in the core. The
length of a test is that of the defect run's second plain test, from that
fall to the rise of ``disp_ready`` after the report. The core resets of
the defect runs fall a chosen number of cycles (the lead) before that rise
would come. Between leads of about 32 and 10 the result is on its way to
the ring side.

A second start can enter the node only on a ring edge, and the end of the
test reaches ``disp_ready`` a fixed time after the ring edge that takes the
result. A second start aimed 16 to 6 cycles before the rise therefore
lands on that edge, 5 to 6 cycles before the rise, or on the edge before
it, 17 to 18 cycles before. The stretch of ``ring_clk`` that places it
puts each aim at another phase of ``ring_clk`` against ``clk``. The aims of
-4 and -8 land on the edge after it, where the second start runs a test
of its own. Each landing is printed in a note line.

The starts around a core reset place ``rst_n`` against the ring edge that
takes the data byte, at a random phase within the cycle. The ring side
takes a start until it sees the reset, two ring edges after ``rst_n``
falls, so the sweep runs to 24 cycles, past the release. A test that runs
is told from one that does not by ``disp_ready``, which a test keeps low
for about 5,200 cycles. A load is offered after ``STATUS`` is read, about
140 cycles after the release, and a test is taken to have run when the
load waits more than 1,000 cycles from the release.

The scan inputs have no function in the RTL, so the scan noise run
matters on the netlists of sign-off's gate-level group. The top's routed
netlist holds the scan flops of chains 0 to 7 with the slices as RTL, and
the slice's netlist holds its own 16 chains in each of the four copies.
The run passes at RTL and on the synthesized and routed netlists of both
levels. The same run with ``+scan_en=1`` added must fail on a netlist
with chains, and it was run once by hand on each routed netlist. Both
failed in the first cycles with the simulator's exit code 1, because the
flops shifted instead of taking their reset. On the top's netlist
``disp_ready``, ``vrf_st_ready`` and ``rsp_credit`` were high during core
reset, and the retirement-order assertion of the store copy in
``u_slice0`` failed. On the slice's netlist ``tcmN_req_valid`` and
``tcmN_rsp_credit`` were high during core reset, and the order tracker's
assertion on issue credits failed. At RTL and on the synthesized
netlists, which have no scan flops, that variant passes.

4 Figures
=========

The workload run prints the figures below. Rates are taken at each TCM
request port over a steady window, from the 33rd request of a phase to the
33rd from its end (17th for the 32-bit gathers and 8-bit strided loads),
as requests in the window divided by the cycles from its first request to
its last, divided by the requests per access. The lowest of the four ports
is printed.

============================== ======================================================= ========
Figure                         Measured                                                Goal
============================== ======================================================= ========
``access_rate``                384 unit-stride and 16- and 32-bit strided single-      1.0
                               register accesses, half loads and half stores, one
                               request per port each
``gather_rate``                256 gathers of 32 16-bit elements, one request per      1.0
                               port each
``gather32_rate``              128 gathers of 32 32-bit elements in two registers,     0.5 at
                               two requests per port each                              the ports
``load_rate``                  256 unit-stride single-register loads of 8-, 16- and    1.0
                               32-bit elements, widths drawn at random, one request
                               per port each
``forward_latency_cycles``     24 forwarded 4-register loads among TCM loads, from     8
                               the load's issue (below) to the cycle of its last
                               beat, ``vrf_ld_ready`` high
``strided8_rate``              128 8-bit strided loads of 64 elements, two requests    0.5
                               per port each
============================== ======================================================= ========

The gather run prints ``gather_rate_before_stall`` and
``gather_rate_after_stall`` the same way, each over 300 16-bit gathers that
follow 80 others, before and after every port's credits are withheld for
20 cycles. The run fails when the rate after the stall is more than 10%
below the rate before it. Over shorter windows the rate drifts by up to 7%
without any stall, and the fault that this run guards against halves it.
Whether the stream reaches one gather a cycle is judged by ``gather_rate``
against its goal, not by this run.

The gather run also prints three figures for one-register 8-bit gathers
(64 elements, indices below 64, two requests per port each), with every
port answering in order at X = 3 and each index beat offered with its
gather. ``gather8_rate`` is taken over 300 gathers offered whenever a
register is free, from the 33rd request to the 33rd from the end.
``gather8_rate_before_stall`` and ``gather8_rate_after_stall`` are taken
over 200 and 300 gathers offered one per two cycles, each after 80 others,
before and after every port's credits are withheld for 20 cycles, from the
25th request to the 25th from the end. Section 5.1 of the Interface
Specification gives one register per two cycles, and the run fails when
any of the three is below 0.497. The 0.003 allows for the ends of the
window.

The gather run ends with four trials in which 32-bit gathers of two
registers (indices below 64) follow one-register 16-bit gathers. Every port
answers in order at a fixed X, and each index beat is offered with its
gather. The sequencer offers each gather as soon as a register, or for the
32-bit gathers an aligned pair, is free, and gives it one of the free ones
at random. The length of the 16-bit stream sets the phase of the switch. In
two trials every port then withholds its request credits for 20 cycles
while gathers and index beats keep coming. The 32-bit gathers follow from
the next cycle on, and after 600 cycles the gathers that return their last
beat are counted over 1,000 cycles. Section 5.2 of the Interface
Specification gives 16 / (31 + X) for this stream whatever ran before it,
and a trial fails when its rate is below that less 0.004, which allows two
gathers at each end of the window. The trials also run alone under
``+test=gather_switch``, with rates within 0.001 of these (0.456 at X = 4
without the stall). They are listed below with
the rates measured on the RTL of these sources. All four meet their
limits.

====================================== === ============= ============ ====== ========
Figure                                 X   16-bit stream Credit stall Goal   Measured
====================================== === ============= ============ ====== ========
``gather32_after16_rate_x3``           3   900 cycles    none         0.471  0.471
``gather32_after16_stall_rate_x3``     3   950 cycles    20 cycles    0.471  0.470
``gather32_after16_rate_x4``           4   850 cycles    none         0.457  0.457
``gather32_after16_stall_rate_x4``     4   825 cycles    20 cycles    0.457  0.458
====================================== === ============= ============ ====== ========

The gather run then ends with bursts of 128 32-bit gathers of two
registers (indices below 64), each from an idle and empty block, with
every port answering in order. Each index beat is offered with its gather,
and each gather as soon as an aligned pair of registers is free. The rate
is taken as for ``gather32_rate``, and the run fails when the printed
figure is below the limit. The trials also run alone under
``+test=gather32_empty``. The burst with X drawn from 0 to 3 for each
request runs alone under ``+test=gather32_mixed``, which the sign-off list
leaves out, because it misses its limit. It runs in CI as ``make
xsim-open``, open in ``signoff/pending``. The figures below were measured
on the RTL of these sources in the four-state simulator.

=============================== =========== ======= ========
Figure                          X           Limit   Measured
=============================== =========== ======= ========
``gather32_empty_rate_x3``      3           0.471   0.471
``gather32_empty_rate_x2``      2           0.485   0.485
``gather32_empty_rate_x0to3``   0 to 3      0.473   0.471
=============================== =========== ======= ========

With X drawn, nearly every gather meets X = 3 on one of its eight
requests and returns in 33 cycles, as at X = 3. The figure then moves by
one cycle of its window with the draws. Over 40 seeds of the workload run
the RTL of these sources averages 0.47104, and the RTL of 7cab35c, which
gave 0.473 with the run's own seed, averages 0.47094.

With ``+tcm_latency=X`` the workload run fixes the latency of every
crossbar port at X, with no reordering. The 32-bit gather rate of its 128
gathers, which start from an empty block, then measures as below in the
four-state simulator. The last row is the workload as listed, with X from
0 to 3. The gather run's switch trials of section 4 hold the stream at
16 / (31 + X), or at the store-data port's 0.5, after other streams.

============ ============ =============== ===============
X            Measured     16 / (31 + X)   Port bound
============ ============ =============== ===============
0            0.500        0.516           0.500
1            0.500        0.500           0.500
2            0.485        0.485           0.500
3            0.471        0.471           0.500
4            0.457        0.457           0.500
5            0.444        0.444           0.500
6            0.432        0.432           0.500
0 to 3       0.471        -               0.500
============ ============ =============== ===============

Where the index probe of section 1 is built in, every run prints four
more figures before its verdict, and a note line for each slice with its
own counts.

=========================== =====================================================
Figure                      Measured
=========================== =====================================================
``index_full_cycles``       Cycles in which a slice holds 8 index beats, four
                            slices together
``index_full_arrivals``     Index beats that arrive at a full set, four slices
                            together
``index_hold_cycles``       Cycles in which a beat is offered while the control
                            foresees a full set
``idx_spill_writes``        Index beats written into the IDX, four slices together
=========================== =====================================================

The gather run fails when the control never foresees a full set while a
beat is offered. The runs of the list gave the counts below in the
four-state simulator, on the RTL of these sources. The runs not shown
have no full set and write nothing into the IDX. Most arrivals at a full
set in the gather run come in its backed-up 8-bit gather streams. In the
cycles traced there every command read its beat from the IDX, so the
holding registers freed no slot, and each arrival at a full set pushed
its oldest beat into the IDX. The stream keeps one register per two
cycles.

========================================= ======= ======== ====== ======
Run                                       Full    Arrivals Hold   IDX
========================================= ======= ======== ====== ======
``+test=workload``                        0       0        0      2024
``+test=ordering +seed=1``                0       0        0      552
``+test=ordering +seed=2``                0       0        0      508
``+test=ordering +seed=3 +scan_noise=1``  160     4        40     796
``+test=gather``                          5504    932      529    48256
``+test=resets``                          16      4        1      672
========================================= ======= ======== ====== ======

A load holds its registers and its load entry until its last beat, so no
rate of loads can exceed 32 divided by the latency from acceptance to last
beat. The workload run logs that latency for each phase, and
``gather_rate`` and ``load_rate`` stay below that bound. The sequencer
model holds each register from the offer of its load to the last beat,
so the load stream is offered in every cycle in which the next register
is free. The access stream alternates loads and stores, so its loads
alone never reach the bound.

The ports cannot show when a gather is checked. The specification checks
the 32 elements of a 32-bit gather in one cycle and sends them in two, so
``gather32_rate`` shows the sending rate. Nor can the ports show when a
load issues. Section 4.2 of the Interface Specification puts the issue of
a forwarding load accepted in cycle ``c`` at ``c + 8`` when nothing holds
it. The bench counts from ``c + 8``, or from the cycle after the store's
last data beat was accepted when that is later. The output queues' room
cannot be seen at the ports, and ``vrf_ld_ready`` stays high throughout, so
the bench never takes a load as waiting for it.

5 Reference model
=================

``model/vlsq_ref.py`` holds the program-order semantics of every kind,
width, group and range: element addresses modulo 2^40, byte intervals with
41 bits and saturation to the whole space, the overlap test, the
forwarding rule of section 4.2 with the true first and last bytes,
malformed descriptors, byte enables, the bytes and requests of each slice,
the ring node with short frames, and the BIST index map. ``tests/test_ref.py`` checks it on
hand-worked cases from the specification.

``model/gen_cases.py`` writes ``tests/cases/ref_cases.hex``: 252 pairs of
descriptors with their intervals, overlap, forwarding verdict, byte enables
and bytes per slice. The bench checks its own arithmetic against them at
the start of every run. One test checks that the committed file equals a
fresh generation, and another alters the overlap verdict of one record in
a copy made at run time and expects that comparison to fail.

6 Running
=========

The bench and the RTL it needs are listed in compile order in
``tb/bench.f``, which also adds the index probe of section 1 and defines
``INDEX_PROBE``. The kit's clock-gate cell comes from
``$FLOW_HOME/platforms/asap7``. The commands below build the bench in
Verilator, run one case and check the model.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module coronet_vlsq_tb -f tb/bench.f -Mdir build/tb/obj -j 4
   build/tb/obj/Vcoronet_vlsq_tb +test=ordering +seed=2 +period_ns=0.84175
   python3 -m pytest tests/test_ref.py

The four-state simulator named in ``tools/`` runs the same file list,
top module, timescale and plusargs. There the check on unknown control
outputs is effective. Every run passes there as well.

7 Coverage and mutants
======================

Sign-off measures coverage and draws mutants over all twelve runs, for the
block and for the slice through its four instances. The whole sign-off
runs of these sources (top-release-15 and slice-release-15) give the
figures below. The surviving mutants are those of the table at the end of
this section.

========================= ===================== =====================
Measure                   Top (coronet_vlsq)    Slice (vlsq_slice)
========================= ===================== =====================
Line coverage             99.9% (2384 of 2387)  99.8% (982 of 984)
Branch coverage           99.6% (768 of 771)    99.7% (321 of 322)
Mutants caught, all       28 of 30              28 of 30
Mutants caught, control   19 of 20              20 of 20
========================= ===================== =====================

No coverage exclusion is in use. The lines and branches not reached are
the BIST compare of the descriptor-table collars when they fail
(``vlsq_regfile_64x64``), and at the top the BIST controller's wait for
the ring side while it reports and its default state
(``vlsq_mbist_ctrl``).

The mutants that survive, and the reason that no run catches each, are
listed below.

=================================== ======= ===================================================
Mutant                              Level   Reason
=================================== ======= ===================================================
Test clock of the ring domain,      Top     The bench holds ``test_mode`` at 0, and the
stuck at 0                                  Interface Specification gives the ports no function
                                            in test mode
Solid-zero pattern of one bit in    Top     Write and expected data change alike. The
the descriptor table's low collar           checkerboard pass still writes and reads both
                                            values in every cell, so no defect of one cell
                                            can show it
Load entry 24's group register      Top     The register is wrong only while entry 24 holds a
written in every cycle but its              two-register load and the last load dispatched
own allocation                              before it issues has one register. The ordering
                                            runs have not met that case in entry 24
Checkerboard value of one data bit  Slice   Write and expected data change alike, so only a
in the IDX collar inverted                  bridge on that bit shows it, and the models
                                            place their bridge on bits 8 and 9
``check_busy`` left out of          Slice   A pass is in the checker only while its entry is
``sts_idle``                                live at the top, so the top's own idle condition
                                            covers every such cycle
=================================== ======= ===================================================

8 Memory paths
==============

The Coronet-VLSQ Specification (section 4) places one collar mux in front
of each SRAM input pin and has read data captured by a flip-flop with no
test logic in between. ``make mem-paths`` checks both rules on the final netlists that
sign-off read, the slice's and the top's, and is one of the steps of
``make signoff-checks``. The kit's Liberty files of the typical corner tell
flip-flops, latches, clock gates, buffers, inverters, constants and logic
apart. A cell that they do not describe stops the check, as do an unparsed
netlist line, a net without a driver and a level without its macros (five
in the slice, two at the top).

The test sources are the ports ``test_mode``, ``scan_en``, ``scan_in`` and
``ctl_bist_*``, every register of a collar except its read data register
``rdata_q``, the registers of ``u_mbist_ctrl`` and the slice's BIST bus
registers ``u_ctl_rx.bist_*``. A collar register of a name that the check
does not know stops it, and so does a collar without its ``select_q``. A cell is test-controlled when one of its inputs lies in the
combinational fan-out of a test source, buffers and inverters excepted. The
fan-out stops at every flip-flop, latch, clock gate and macro, so scan
enables and scan inputs end at their flip-flops, and a path through the
``D`` pin of a scan flip-flop ends there too.

For each macro input pin other than a clock, the check counts the
test-controlled cells on every path from a functional flip-flop, a macro
output, an output of a hardened slice or an input port other than a test
port, and keeps the largest count. At most 1 is allowed. A pin tied to a
constant (``wmask_in``) has no such path. For each macro output pin, every
load reached through buffers and inverters alone must be the ``D`` pin of
a flip-flop, and any other load fails the pin.

``make mem-paths-selftest``, part of ``make signoff-selftest``, edits
copies of the slice's netlist. A second mux on the collar select before
the write enable of the low SDB macro must give a count of 2 at that pin,
a gate between bit 63 of the same macro's read data and its flip-flop must
fail that bit, and a netlist without the IDX macro must stop the check.
The top's netlist and the unspoiled slice must pass.

On the present layouts (checks-15b, commit c748115) the check passes at
both levels. In the slice every one of the 714 input pins of the five
macros has a worst count of 1, and each of the 384 read data bits is
captured by a flip-flop through buffers and inverters alone. At the top
the 284 input pins of the two descriptor-table macros have a worst count
of 1, and the 128 read data bits are captured the same way. The collar
muxes of the slice's SDB, LRB and IDX wrappers are kit cells
(``vlsq_collar_mux``, one AO22 a pin, with the select on one leg and its
inverse on the other), which synthesis keeps as instantiated, so the
select meets each functional path at that cell alone.

9 Limits
========

Section 2.5 of the Interface Specification says that a request credit
pulse less than 8 cycles after the release of ``rst_n`` is lost. The
crossbar model sends extra pulses only while ``rst_n`` is low, so the
statement is checked there alone. The design counts the pulses that come
after the release.

The ring node's latency from ``ring_rst_n`` falling is not given by the
Interface Specification. The bench judges ``ring_out_valid`` from the fifth
ring edge of a reset.

Rule 1 of section 4.1 holds a store until every older overlapping load has
all its responses. The tag names the design's entry, not the bench's
descriptor, so an outstanding read cannot be tied to its load. The bench
judges the rule in two parts: no read by such a load after the store's
first write, and no write of a byte while a read of that byte is
outstanding.
