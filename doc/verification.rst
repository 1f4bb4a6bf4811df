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
``tb_ring_master``     Reads and writes registers with three-byte frames on
                       ``ring_clk`` at 100 MHz
``tb_scoreboard``      Executes the descriptors in program order on a shadow
                       memory and checks every load beat, TCM request and
                       acknowledgement
====================== =============================================================

The models decide on the rising edge of their clock and drive the design
on the falling edge, because flops behind the design's clock gates and
clock multiplexers load a delta after the bench sees the edge. Outputs of
the design are sampled on the rising edge (the ring master samples the
node's output on the falling edge).

The crossbar grants its request credits from the first cycle after
``rst_n`` is released, the earliest that section 2.5 of the Interface
Specification allows. The workload run and most of the resets run grant
them from the ninth cycle instead, which section 2.5 also allows, so that
their figures and checks do not depend on credits granted while the core
is still in reset. For the figures the crossbar serves and answers each
port in order, one request a cycle, within 0 to 3 cycles. Memory that no store has written reads as a fixed
hash of the address, the same function in the bench and in the reference
model.

2 Checks
========

The scoreboard keeps each descriptor from its acceptance. Stores are
applied to the shadow memory in dispatch order once all their beats have
arrived, and each load records the shadow state at its place in program
order. Where elements of one store meet on a byte, that byte may hold any
of their values. Bytes written through an error window, and bytes of a
store caught by a core reset before it was acknowledged, may hold any
value afterwards.

Every check below fails the run. Section numbers refer to the Interface
Specification.

======================================================== =========== =======================================
Check                                                    Section     Where
======================================================== =========== =======================================
Each load beat: register order, exactly G beats,         2.4, 4.3    Scoreboard, at each beat taken
byte enables of the element range, ``vrf_ld_err``,
data of every enabled byte against program order
Bytes of one address agree within one load               4.3         Scoreboard
Final memory: every byte a store wrote, and no byte      4.3         At the end of every run
written by no store
No TCM request without a request credit (a credit        2.5         Crossbar model
counts from the cycle after its pulse), at most 4
response credits held, no request without an active
lane, no tag reused while outstanding
No read of a byte while an older overlapping store is    4.1 rules   Scoreboard, at each read request
live. Gathers are judged per element: every older        3, 5, 6
store must have sent all its writes, and the element's
byte must lie outside every older live store
No write by a store before every older overlapping       4.1 rule 1  Scoreboard, at each write request
store is acknowledged (scatters per element), and no
write of a byte that no store writes
``vrf_st_ready`` low while no dispatched descriptor      2.3         Scoreboard, every cycle
waits for a beat
``disp_ready``, ``vrf_st_ready``, ``vrf_ld_valid``,      9.1         Every cycle from the sixth edge after
``tcmN_req_valid`` and ``tcmN_rsp_credit`` low during                ``rst_n`` falls to the third edge after
core reset                                                           it rises
No control output unknown after reset has acted          9.1         Every cycle (four-state simulation)
``ring_out_valid`` one cycle after each byte entering,   6.1, 9.2    Ring master
low during ring reset from the fifth edge
Frames served, passed with hop count less one, or        6.1, 6.2    Ring master
unchanged when done is set
Arithmetic of the bench against the reference model     3, 4.2      At time 0 of every run
======================================================== =========== =======================================

3 Runs
======

Each run is selected by its plusargs and takes ``+period_ns``, added last,
for ``clk``. A run ends with ``BENCH PASS`` only when every check passed,
and a watchdog ends it with ``BENCH FAIL`` otherwise. The runs are listed
below with the findings of the Design Review Table that they cover.

======================================== ========================================================== ==========
Plusargs                                 Content                                                    Findings
======================================== ========================================================== ==========
``+test=workload``                       Steady hazard-free unit-stride and 16- and 32-bit strided  4, 5, 9
                                         accesses, 16-bit and 32-bit gather streams, 8-bit
                                         strided loads, forwarded 4-register loads among TCM
                                         loads. Prints the figures of section 4
``+test=ordering +seed=1`` (2, 3)        A store retiring around a load's dispatch compare and a    2
                                         load retiring around a store's, each at 12 offsets with
                                         every entry reused, then 260 random descriptors on a
                                         512-byte window with reordering, credit stalls and
                                         back-pressure
``+test=gather``                         Gather after an unrelated store whose acknowledgements     3, 4, 19
                                         are held (must complete), after an undrained overlapping
                                         store (must wait), the same under a credit stall, a
                                         gather of a store whose data is held back, 8-bit
                                         gathers, scatters and strided accesses with more than 8
                                         elements in a slice, and a 16-bit gather stream through a
                                         20-cycle credit stall, which must return to one gather a
                                         cycle
``+test=forward``                        Unit-stride forwarding across widths, strided forwarding,  6, 7, 8,
                                         stride 0 and 2 with 32-bit elements (must stall), the      10, 17
                                         unit-stride store across the top of the space (must
                                         stall), a gather and a forward from one held store, a
                                         store retiring at 12 offsets after an exact-match load,
                                         a forward behind a full output queue with
                                         ``vrf_ld_ready`` low for 100 cycles while 40 stores drain,
                                         and forwards with one slice's credits withheld
``+test=intervals``                      Scatter at 0xFF_0000_0000 with 32-bit indices reaching low 12
                                         memory, a negative stride below address 0, each with an
                                         older and a younger load, and accesses at both ends of
                                         the space
``+test=errors``                         Error responses on loads and stores, ``ST_ERR`` and        14
                                         ``ST_ERR_ENTRY`` across a clear, malformed descriptors and
                                         ``BAD_DESC``, ring frames for other nodes and a short frame
``+test=bist +sram_defect=``\            Two BIST runs with one defective macro, reported by its    (BIST
``u_slice1.u_lrb.u_ram_high.u_macro``    index alone                                                map)
``+test=bist``                           A plain start, a start while a store and a scatter wait    11, 16
                                         for beats, a start with load beats waiting, a start at 8
                                         offsets around a dispatch, a start during core reset and
                                         during ring reset, and a core reset during a test
``+test=resets``                         Ring reset alone in traffic, core reset alone in traffic   13
                                         with an access at its end, both at their minimum lengths
                                         alone and together, each reset in each of 8 ring cycles
                                         of a ``CONTROL`` write, and last a core reset with the
                                         crossbar granting credits from the first cycle after the
                                         release (buffers of 2 to 15)
======================================== ========================================================== ==========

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

A defective macro is chosen by ``+sram_defect`` with the instance path
from section 7 of the Interface Specification, and the bench expects
exactly that index in ``BIST_FAIL0`` to ``BIST_FAIL2``.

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
``forward_latency_cycles``     24 forwarded 4-register loads among TCM loads, from     8
                               the cycle after the load's acceptance to the cycle of
                               its last beat, ``vrf_ld_ready`` high
``strided8_rate``              128 8-bit strided loads of 64 elements, two requests    0.5
                               per port each
============================== ======================================================= ========

The gather run prints ``gather_rate_before_stall`` and
``gather_rate_after_stall`` the same way, over 16-bit gather streams before
and after every port's credits are withheld for 20 cycles. The run fails
when the rate after the stall is below one gather a cycle.

A load holds its registers and its load entry until its last beat, so no
rate of loads can exceed 32 divided by the latency from acceptance to last
beat. The workload run logs that latency for each phase.

The ports cannot show when a gather is checked. The specification checks
the 32 elements of a 32-bit gather in one cycle and sends them in two, so
``gather32_rate`` shows the sending rate. Nor can the ports show when a
load issues. The forwarding figure counts from the cycle after acceptance,
with the store's data in the buffer for at least 8 cycles, so it includes
the dispatch stages ahead of issue.

5 Reference model
=================

``model/vlsq_ref.py`` holds the program-order semantics of every kind,
width, group and range: element addresses modulo 2^40, byte intervals with
41 bits and saturation to the whole space, the overlap test, the
forwarding rule of section 4.2 with the true first and last bytes,
malformed descriptors, byte enables, requests per slice, the ring node and
the BIST index map. ``tests/test_ref.py`` checks it on hand-worked cases
from the specification.

``model/gen_cases.py`` writes ``tests/cases/ref_cases.hex``: 252 pairs of
descriptors with their intervals, overlap, forwarding verdict and byte
enables. The bench checks its own arithmetic against them at the start of
every run, and a test checks that the committed file equals a fresh
generation.

6 Running
=========

The bench and the RTL it needs are listed in compile order in
``tb/bench.f``. The kit's clock-gate cell comes from
``$FLOW_HOME/platforms/asap7``. The commands below build the bench in
Verilator, run one case and check the model.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module coronet_vlsq_tb -f tb/bench.f -Mdir build/tb/obj -j 4
   build/tb/obj/Vcoronet_vlsq_tb +test=ordering +seed=2 +period_ns=0.84175
   python3 -m pytest tests/test_ref.py

The four-state simulator named in ``tools/`` runs the same file list and
plusargs. There the check on unknown control outputs is effective.

7 Limits
========

The ring node's reset latency is not given by the Interface
Specification. The bench judges ``ring_out_valid`` from the fifth ring edge
of a reset, and a frame sent in the first ring cycle after the release
must leave the node whole and served, or not at all. A scatter whose
indices repeat is judged like a strided store whose elements overlap,
since the specification gives no order between its own elements.
