==========================
Coronet-VLSQ Specification
==========================

1 Design
========

Coronet-VLSQ is the vector load-store queue of the imaging DSP. It takes
vector memory descriptors from the vector sequencer, orders them against
each other by byte interval, and moves 512-bit register data between the
vector register file and four ports of the TCM bank crossbar. It runs on
``clk`` at 1.188 GHz (841.75 ps), twice the 594 MHz pixel clock of a 4K60
stream, and is controlled through an 8-bit register ring on ``ring_clk``
(100 MHz, asynchronous to ``clk``).

The block is built in ASAP7 as four instances of one hardened partition,
``vlsq_slice`` (``u_slice0`` to ``u_slice3``, 128 bits of lanes each), and
a top level, ``coronet_vlsq``, which holds the shared control. Ports,
formats, ordering outcomes, rates, registers and resets are specified in
the Coronet-VLSQ Interface Specification. This document gives the
structure that implements them.

2 Operation
===========

2.1 Dispatch and intervals
--------------------------

A descriptor is registered at the dispatch pins with its malformed flag
and passes six stages. Stage P decodes it, allocates its entry and starts
the products of a strided interval. It also writes the descriptor into the
descriptor table through a register at the table, so the macro row is
written in the following cycle. Stage O adds the offsets, and stage M forms
the interval with 41 bits (Interface Specification, section 3). Stage C
compares the halves of the interval with every store and load interval in
the interval arrays, and writes its own interval into the arrays at the end
of the cycle, so that the next descriptor compares against it. Stage D
joins the halves into hits on live entries and sends a store's interval to
the slices' copies. Stage H applies the retirement mask to the hits and the
forward choice, and writes the row of dependence bits into the order
tracker.

An entry is live for the compare from the cycle in which its own
descriptor is in stage H, through a flag beside the row write, and then
through its row in the tracker until it retires (a store) or leaves the
dependence bits (a load). A hit is counted only on an entry that is live in
stage D and does not retire or leave the dependence bits while the
descriptor is in stage D or H, so no bit is set on an entry that goes in
any cycle from stage C to the row write. Such a bit would
never clear once the entry is reused. The dependence bits are kept as three
matrices: load on older store, store on older load and store on older
store. A bit clears when the older entry retires.

Gathers and scatters take no dependence bits on older stores, because
their elements are checked in the slices. For younger stores a live
gather overlaps every address, and for younger loads a live scatter covers
its whole index range.

2.2 Issue
---------

The issue verdict is a one-cycle loop at the top: the dependence mask of
each load, a 32-way OR, and an oldest-first select. It holds no
comparator, because every compare was made at dispatch. A selected load
either goes to the slices through the issue sequencer, or forwards from the
store data buffer (SDB) when the youngest older overlapping store matches
it exactly (Interface Specification, section 4.2).

The issue sequencer holds one access at a time, a load to issue or a store
to drain. It emits one issue command per register, in each cycle in which
every slice holds an issue credit. Each emit reads the access's row of the
descriptor table, and the issue generator builds the command into
``ctl_iss_*`` two cycles later. When a load and a store are both waiting,
the sequencer takes them in turn.

A load need not wait for its row. A load in stage D with no hit on a live
store issues from there when, in that cycle, no load in the tracker is a
candidate for TCM issue, no store is ready to drain, no load waits in the
held register, and the sequencer is empty or emits the last register of
its access, which needs an issue credit in every slice. A gather in stage
D takes no store hits, and issues from there when the same hold, its last
index beat was accepted in an earlier cycle and every older store has been
sent. A load waiting to forward does not hold back an issue from stage D,
because forwards leave through the output scheduler. The row is written in
the next cycle already marked issued. The sequencer reads the descriptor in
cycle 6 after acceptance at the earliest, four cycles after its table row
was written.

A load that meets the conditions of its own in stage D but finds the
sequencer busy, a store ready to drain or another load in the way moves to
the one-entry held register, and its row is also written marked issued.
It goes to the sequencer in the first cycle in which the sequencer is free
and no older load is a candidate, ahead of younger candidates, and it
alternates with a waiting store as a tracker candidate does. A load that
finds the held register taken goes to its row. Without the register such a
load would issue from its row two cycles later at the earliest, and in a
stream of gathers every load behind it would then miss stage D as well.

A store has been sent once every slice has returned the issue credit of
its last command (Interface Specification, section 10.3). The top keeps the
position of the oldest store not yet sent, with a wrap bit, and a gather
has every older store sent when that position equals the store queue tail
that the gather took in stage P. The position is compared a cycle late,
which can only delay a gather. A gather goes to the slices only once every
older store has been sent, whether it issues from stage D or from its row.

The tracker marks a store ready to drain, through a register, when it is
the oldest store not yet drained, its row has been written, all its data
beats have been accepted and its dependence bits on older stores and older
loads are clear. The mark is set no earlier than the second cycle after the
row write. Data beats can be accepted from the second cycle after the
store's acceptance, before its row exists, so their arrival is kept against
the entry and counts once the row is written. Stores drain in dispatch
order. A store retires in order when all four slices have reported every
write acknowledged, and not while a forward from it is still to be read.

2.3 Slices
----------

Each slice receives the top's control on ``ctl_*`` one cycle after the
top drives it, and returns status on ``sts_*``. Issue commands wait in an
8-entry command queue, paced by issue credits. The address generator makes
8 element addresses a cycle from the command's address, stride or index
beat. For gathers and scatters the element checker compares each element's
byte range with every older live store interval in the slice's local
copy, two 40-bit compares per pair and an OR over the S entries in one
cycle. An element that hits holds the slice's pipeline until that store
retires, which needs only acknowledgements that return on the response
path, so the hold cannot deadlock.

The TCM port builds one request a cycle, with a tag of entry, beat and
part, and sends it while it holds a request credit. A store request reads
its data from the SDB in the two cycles after it takes the credit. A load
request reads nothing, so it skips the first of those cycles (stage T1)
when T1 holds no request, and reaches the pins a cycle sooner. Requests
still leave in order, so a load request behind one in T1 passes through T1,
as does every request that follows it without a gap. A pass that waits for
a credit, a hit or the second request of a 32-bit pair stops the stages
before it only while the checker has a pass to give it, so the gap that a
pair leaves closes. Load responses are
written into the load return buffer (LRB) with bit masks, so the two
requests of an 8-bit beat fill one row. Each slice reports one load a
cycle, in the order of the loads' last passes, at the earliest in the
cycle after the load's last response. A load whose last pass sends no
request in the slice finishes at that pass. Stores are reported in issue
order once every write is acknowledged.

2.4 Data path
-------------

Store and index beats arrive in dispatch order. Each slice registers its
128 bits at its pins every cycle. The top resolves the handshake and tells
the slices one cycle later which row to write, so the slice delays the
data by one more register.

Each slice keeps index beats in 8 holding registers, from which a gather or
scatter takes its indices without an IDX access. A beat that arrives at a
full set pushes the oldest one into the IDX, and a gather then needs an IDX
write and a read. The slice therefore reports its count of occupied
holding registers on ``sts_idx_count``, from a copy of the count that
drives the pins alone, and the register-file control holds back the next
index beat as the Interface Specification, section 2.3, gives. The count
reaches the control a cycle late, and a beat accepted in the next cycle
arrives two cycles after that, so the control adds the beats accepted in
the four cycles that the count does not yet hold. The beats that the
slice takes meanwhile are reckoned from its indexed issue credits, which
come back two cycles after the command takes its beat. A credit that comes
in now is a beat taken that the count does not yet show, and the credits
of the last four cycles stand for the beats taken until the new beat
arrives. In a backed-up 8-bit gather stream the credits come from IDX
reads, which free no holding register, so a set that the slice reports
full holds the next beat outright.

Load data leaves through an 8-beat output queue in each slice, with a copy
of the valid flags and register numbers at the top. The top issues every
output command to all four slices in one order, and each command reaches
its queue after a fixed latency of 3 cycles. Forward reads take priority
over drain reads at the SDB read port, and forward output commands go
ahead of LRB rows. Of the loads whose rows are in the LRB, the oldest by
dispatch is sent first. A forwarded load issues only when the schedule can take
all its beats, so the last beat of a 4-register load leaves within 8 cycles
of issue while ``vrf_ld_ready`` is high. The queue registers its pointer
state, head-mux selects and head error flag both as after a pop and as
after none, and registered copies of ``vrf_ld_ready`` pick one of them in
the next cycle. The ready pin therefore loads only those copies, and the
data leaves through the head mux one 2-to-1 pick after its registers.

3 Units
=======

The top level contains the units below.

=========================== ====================================================
Unit                        Function
=========================== ====================================================
``vlsq_dispatch``           Dispatch port, interval arithmetic, dispatch compare
``vlsq_interval_array``     Store and load intervals in flip-flops
``vlsq_order_tracker``      Dependence bits, issue select, drain, retirement
``vlsq_desc_table``         64 descriptors by 128 bits in two 64x64 macros
``vlsq_vrf_ctrl``           Store-data handshake and output scheduler
``vlsq_mbist_ctrl``         The shared BIST controller for all 22 macros
``vlsq_ring_node``          Ring protocol, registers, crossing to ``clk``
=========================== ====================================================

The slice contains the units below.

=========================== ====================================================
Unit                        Function
=========================== ====================================================
``vlsq_ctl_rx``             Control input registers and the command queue
``vlsq_store_copy``         Local copy of the store intervals
``vlsq_addr_gen``           Eight element addresses per cycle
``vlsq_elem_check``         Eight addresses against S intervals per cycle
``vlsq_tcm_port``           Lanes, credits, tags and responses
``vlsq_sdb``                Store data buffer, two 128x64 macros
``vlsq_lrb``                Load return buffer, two 128x64 macros
``vlsq_idx``                Index buffer, one 256x128 macro
``vlsq_out_queue``          Output queue of 8 beats
=========================== ====================================================

SRAMs, clock gates, synchronizers and the test clock mux stand behind
wrappers in ``rtl/common``, so that a change of kit touches only those
files.

4 Memories
==========

The memories are the kit's macros behind wrappers, each with a BIST
collar. Rows are entry times 4 plus beat. The SRAM timing views are
typical only, so every figure that rests on them is an estimate and
carries the 10% derate of sign-off.

================================ ===================== ===== ==========================
Memory                           Macro                 Count Rows used
================================ ===================== ===== ==========================
Descriptor table (top)           fakeregfile_64x64     2     32 store and 32 load entries
Store data buffer, SDB (slice)   fakeregfile_128x64    2     S entries by 4 beats
Load return buffer, LRB (slice)  fakeregfile_128x64    2     32 load entries by 4 beats
Index buffer, IDX (slice)        fakeram_256x128       1     64 entries by 4 beats
================================ ===================== ===== ==========================

A collar places one mux in front of each macro input, and read data is
captured by a flip-flop with no test logic in between. In the slice's SDB,
LRB and IDX collars each mux is an AO22 kit cell, instantiated in the RTL,
because synthesis would merge a plain mux into the address and data
decode ahead of it. Interval arrays, dependence bits and the slices' interval copies are flip-flops with
clock-gated entry writes.

5 Sizing
========

The sizing parameter is the store queue depth S (``STORE_ENTRIES``),
planned at 32. The SDB holds 4 beats for each entry in 128 rows, so S may
range from 12 to 32. S is set after the first full synthesis to bring the
slice nearest 67,000 cells and the top nearest 32,000. The load queue
depth is 32. The chosen value and the counts are recorded in the run
table.

6 Clocks, resets and modes
==========================

6.1 Modes
---------

The modes below are timed at sign-off.

=========== =========== ========== ============================================
Mode        ``clk``     ring_clk   Held by case analysis
=========== =========== ========== ============================================
``func``    841.75 ps   10 ns      ``test_mode`` 0, ``scan_en`` 0, collars functional
``mbist``   841.75 ps   10 ns      ``test_mode`` 0, ``scan_en`` 0, collars selected
``shift``   5 ns        not used   ``test_mode`` 1, ``scan_en`` 1, ring domain on ``clk``
``capture`` 5 ns        not used   ``test_mode`` 1, ``scan_en`` 0, ring domain on ``clk``
=========== =========== ========== ============================================

In ``capture`` the ring flops run on ``clk`` through the test clock mux and
launch into core flops on the same edge. That mode times those paths,
which no other mode does.

Uncertainty is 25 ps for setup and 8 ps for hold in every mode. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% on-chip
variation.

6.2 Resets
----------

Every flop has a synchronous reset, because the kit's scan flops have no
asynchronous one. ``rst_n`` passes a two-flop synchronizer that asserts
asynchronously and two further plain flops, so every flop of the core
enters and leaves reset on the same edge. ``test_mode`` bypasses the
synchronizer. The slices take their ``rst_n`` from a flop at the same
depth as the top's own.

The ring node carries register writes to ``clk`` by a request and
acknowledge handshake with the data held stable. Each domain's reset is
synchronized into the other, so a reset of either side aborts both halves
of a transfer and sets ``LOST_WRITE``. BIST results are captured into
ring-domain registers on a synchronized done, so ``rst_n`` alone does not
clear them. The minimum reset lengths of the Interface Specification,
section 9, cover the synchronizers, the two reset flops and the round trip
of the handshake.

7 Floorplan
===========

The block is a strip of about 8:1 between the register file (north) and
the TCM crossbar (south). From west to east it holds a port band,
``u_slice0`` and ``u_slice1`` (R0), the top core, ``u_slice2`` and
``u_slice3`` (MY, so that every slice's inner end faces the centre), and a
port band. An 18 um channel along the north edge, the spine, is the only
east to west path for top-level wiring, because a slice blocks M1 to M6
and the top's own M7 runs north to south. It carries ``ctl_*``,
``sts_*``, the clock trunk, ``vrf_ld_ready``, the ring and the scan wires.

Inside a slice the IDX macro is on the outer edge and the SDB pair on the
inner edge, with the LRB pair in a column about 35 um from the SDB, pins
facing it, so that the TCM data path, forwarding and the output queue sit
between them. The interval copy, address generator and checker fill the
region between IDX and the LRB column.

The sizes, pin rows and power grid are derived in the Coronet-VLSQ
Floorplan document, and the slice's port budgets in the Coronet-VLSQ
Timing Budgets document.

8 Test
======

Scan uses 16 chains per slice and 8 at the top, balanced to within 10% in
length at each level. Chain ``8 + 16s + c`` of the block is chain ``c`` of
slice ``s``. Plain flip-flops are swapped for scan flip-flops in the
layout, and the chains are stitched by location after a first placement.
No chain ends on the first stage of a synchronizer.

BIST reaches all 22 macros through one controller at the top and a bus
along the spine. The controller runs March C- over every row with a solid
and a checkerboard background, and each collar keeps a sticky fail flag.
The index map and the ring registers are in the Interface Specification,
section 7.
