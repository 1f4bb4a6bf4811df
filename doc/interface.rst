=====================================
Coronet-VLSQ Interface Specification
=====================================

1 Overview
==========

Coronet-VLSQ accepts vector memory descriptors from the vector sequencer,
orders them by address interval, and moves 512-bit vector register data
between the vector register file (VRF) and four TCM crossbar ports. The
block runs on ``clk`` at 1.188 GHz (841.75 ps) and is controlled over an
8-bit register ring on ``ring_clk`` (100 MHz, asynchronous to ``clk``).

A transfer takes place on a valid/ready port in every ``clk`` cycle in
which both ``valid`` and ``ready`` are high at the rising edge. A valid
must stay high, with its payload unchanged, until it is accepted. All
ports are sampled and driven on the rising edge of their own clock.

Unless stated otherwise, every number in this document is a number of
``clk`` cycles.

2 Ports
=======

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``clk``        in    1     Core clock, 841.75 ps in ``func`` and ``mbist``, 5 ns in ``shift``
``rst_n``      in    1     Core reset, active low, asynchronous assertion (section 9)
``scan_en``    in    1     Scan shift enable, 0 in functional use
``test_mode``  in    1     Test mode, 0 in functional use
``scan_in``    in    72    Scan chain inputs, chain ``c`` on bit ``c``
``scan_out``   out   72    Scan chain outputs
============== ===== ===== ==========================================================

Scan chains 0 to 7 belong to the top. Chain ``8 + 16s + c`` is chain
``c`` of slice ``s``. With ``test_mode`` at 0 the scan outputs carry no
defined value.

2.2 Dispatch
------------

One descriptor is accepted per cycle on the dispatch port.

================ ===== ===== =========================================================
Port             Dir   Width Description
================ ===== ===== =========================================================
``disp_valid``   in    1     Descriptor valid
``disp_ready``   out   1     Descriptor accepted when high with ``disp_valid``
``disp_kind``    in    3     Access kind (table below)
``disp_width``   in    2     Element width: 0 is 8 bits, 1 is 16 bits, 2 is 32 bits
``disp_base``    in    40    Byte base address
``disp_stride``  in    24    Signed byte stride (strided kinds only)
``disp_group``   in    2     Register group G: 0 is 1, 1 is 2, 2 is 4 registers
``disp_vstart``  in    9     First element, counted over the whole group
``disp_vend``    in    9     End of the element range, exclusive
``disp_vreg``    in    5     First register of the group
================ ===== ===== =========================================================

The kinds are encoded as follows. Bit 2 is set for every kind that writes
memory.

====== ======================= ==========================================
Code   Kind                    Element address
====== ======================= ==========================================
0      Unit-stride load        ``base + i * E``
1      Strided load            ``base + i * stride``
2      Gather (indexed load)   ``base + index[i] * E``
4      Unit-stride store       ``base + i * E``
5      Strided store           ``base + i * stride``
6      Scatter (indexed store) ``base + index[i] * E``
====== ======================= ==========================================

Here ``E`` is the element size in bytes (1, 2 or 4) and ``i`` the element
number within the group. A register holds ``N = 64 / E`` elements, so
element ``i`` lies in register ``vreg + i / N`` at byte ``(i % N) * E``.
Indices are unsigned and as wide as the element. All address arithmetic is
modulo 2^40.

A descriptor is malformed when its kind is 3 or 7, its width or group is 3,
``vstart >= vend``, or ``vend > G * N``. A malformed descriptor is accepted,
takes no store-data beats, does nothing else, and sets the sticky
``BAD_DESC`` status bit (section 8).

2.3 Store data
--------------

Store data and indices arrive on one port.

================= ===== ===== ====================================================
Port              Dir   Width Description
================= ===== ===== ====================================================
``vrf_st_valid``  in    1     Beat valid
``vrf_st_ready``  out   1     Beat accepted when high with ``vrf_st_valid``
``vrf_st_data``   in    512   One register of data or indices
================= ===== ===== ====================================================

Beats are taken in dispatch order. A store or scatter takes G data beats,
and a gather or scatter first takes G index beats, so a scatter takes 2G
beats, indices first. Loads take none. Beat ``b`` of a descriptor is
register ``vreg + b``, with byte ``k`` of the register on bits
``8k + 7 : 8k``. Register numbers are taken modulo 32. A beat is
accepted only after its descriptor has been accepted, so ``vrf_st_ready``
stays low while no dispatched descriptor is waiting for a beat. Each
slice keeps index beats in 8 holding registers and reports how many are
occupied. For each slice the control adds to the count reported for the
cycle before the index beats accepted in this cycle and the three before
it, and takes away the indexed credits that the slice returned in the
last three cycles and twice the one that it returns in this cycle.
``vrf_st_ready`` is low in front of an index beat while that sum reaches 8
in some slice, or some slice reports all 8 occupied, and it may also drop
for one cycle at the first beat of any descriptor. A beat is thus held
only when it would find a slice's set full, reckoning that the slice takes
beats at the rate of its recent credits. Every byte of a data beat is
taken, whatever the element range. Bytes outside the range are never
written to memory.

2.4 Load data
-------------

Load data returns one register per beat.

================= ===== ===== =====================================================
Port              Dir   Width Description
================= ===== ===== =====================================================
``vrf_ld_valid``  out   1     Beat valid
``vrf_ld_ready``  in    1     Beat taken when high with ``vrf_ld_valid``
``vrf_ld_data``   out   512   Register data, byte ``k`` on bits ``8k + 7 : 8k``
``vrf_ld_be``     out   64    Byte enables: bytes of elements inside the range
``vrf_ld_vreg``   out   5     Destination register (``vreg + b`` for beat ``b``)
``vrf_ld_err``    out   1     A TCM response for this beat carried an error
================= ===== ===== =====================================================

A load returns exactly G beats, one per register of its group, in
ascending register order. Beats of different loads may interleave and come
back in any order, so the sequencer must not have two loads outstanding to
one register. Data on bytes whose enable is low is undefined. When
``vrf_ld_err`` is high, the data of the beat is undefined but its enables
are as for a good beat.

2.5 TCM ports
-------------

There are four TCM ports, ``tcm0_*`` to ``tcm3_*``. Port ``N`` is served by
slice ``N`` and carries bytes ``16N`` to ``16N + 15`` of every register.

==================== ===== ===== =================================================
Port                 Dir   Width Description
==================== ===== ===== =================================================
``tcmN_req_valid``   out   1     Request valid (needs a request credit)
``tcmN_req_write``   out   1     1 for a write, 0 for a read
``tcmN_req_tag``     out   9     Tag, returned with the response
``tcmN_req_addr``    out   320   Lane ``k`` byte address on bits ``40k + 39 : 40k``
``tcmN_req_be``      out   16    Lane ``k`` byte enables on bits ``2k + 1 : 2k``
``tcmN_req_data``    out   128   Lane ``k`` write data on bits ``16k + 15 : 16k``
``tcmN_req_credit``  in    1     One request credit returned per cycle high
``tcmN_rsp_valid``   in    1     Response valid (needs a response credit)
``tcmN_rsp_tag``     in    9     Tag of the request answered
``tcmN_rsp_err``     in    1     Error response
``tcmN_rsp_data``    in    128   Lane ``k`` read data on bits ``16k + 15 : 16k``
``tcmN_rsp_credit``  out   1     One response credit returned per cycle high
==================== ===== ===== =================================================

Each request carries eight lanes. A lane addresses the byte at its address
(enable bit 0, data bits 7:0) and the byte after it (enable bit 1, data
bits 15:8). A lane with both enables low is idle and its address is
undefined. Every request has at least one active lane. A write request
answers with a response that carries no data (an acknowledgement). A read
response carries the bytes of every active lane in the same places.

The lanes map elements as follows. For unit-stride beats lane ``k`` carries
bytes ``2k`` and ``2k + 1`` of the slice's 16 bytes. For strided and
indexed beats, 16-bit elements take one lane each, 32-bit elements take two
adjacent lanes (the lower address on the even lane), and 8-bit elements
take one lane each with only enable bit 0. An 8-bit strided or indexed
beat takes one request for each half of the slice's 16 bytes (bytes 0 to 7
and 8 to 15) that holds an active element, with slice byte ``p`` on lane
``p mod 8``. A pair of 32-bit gather or scatter beats takes two requests.

The tag is ``{write, entry[4:0], beat[1:0], part}``, where ``part`` numbers
the requests of one beat. Each request of a 32-bit pair carries its own
beat, with part 0. Responses may return in any order, on each port
apart. Nothing orders requests on different ports.

Credits. A slice may send a request only while it holds a request credit,
and the crossbar may send a response only while it holds a response
credit. Both counts are zero after reset. The crossbar returns its request
credits (its buffer depth, at most 15) by pulses on ``tcmN_req_credit``,
and one more for each request that it frees. Pulses are counted from the
second rising edge of ``clk`` after ``rst_n`` rises, and passed to the
slices once the core leaves reset (section 9.1). The crossbar must not
pulse at the first edge, whose pulse is lost, nor while ``rst_n`` is low. The slice grants 4 response
credits the same way after reset, and one more for each response it has
taken. A response is taken in the cycle in which it is valid.

Errors. An error response counts as a response for credits and for
completion. On a load it sets ``vrf_ld_err`` on that beat. On a store it
sets the sticky ``ST_ERR`` status bit and records the store entry
(section 8).

2.6 Register ring
-----------------

The ring ports are on ``ring_clk``.

==================== ===== ===== ============================================
Port                 Dir   Width Description
==================== ===== ===== ============================================
``ring_clk``         in    1     Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in    1     Ring reset, active low, asynchronous assertion
``ring_in_valid``    in    1     Byte valid
``ring_in_data``     in    8     Byte from the upstream node
``ring_out_valid``   out   1     Byte valid
``ring_out_data``    out   8     Byte to the downstream node
==================== ===== ===== ============================================

3 Descriptors and intervals
===========================

Each accepted descriptor that is not malformed takes a store entry (kinds
4 to 6) or a load entry (kinds 0 to 2). There are S store entries (S = 22)
and 32 load entries. A descriptor that finds no free entry waits in the
port register, and ``disp_ready`` is low while it waits.

The byte interval ``[lo, hi]`` of a descriptor covers every byte that its
elements in ``[vstart, vend)`` can touch:

* Unit-stride: ``lo = base + vstart * E``, ``hi = base + vend * E - 1``.
* Strided: over the first and last elements, ``lo`` is the lower of the two
  addresses and ``hi`` the higher plus ``E - 1``.
* Gather and scatter: ``lo = base``, ``hi = base + (2^(8E) - 1) * E + E - 1``,
  the whole range that the indices can reach.

The interval is computed with 41 bits. An interval that leaves the 40-bit
space in either direction is held as the whole space ``[0, 2^40 - 1]``.
Two intervals overlap when each one's ``lo`` is at most the other's ``hi``.

4 Ordering
==========

4.1 Rules
---------

The four TCM ports are independent, so two requests to one address from
different slices can reach memory in either order. The block keeps program
order, as follows.

1. A store drains in dispatch order, after all its data beats
   have arrived, after every older overlapping load has received all its
   responses, and after every older overlapping store has been
   acknowledged.
2. A store retires when every slice has received an acknowledgement for
   each of its writes. Stores retire in dispatch order. Until it retires a
   store blocks younger overlapping loads.
3. A load issues when no older overlapping store is live. It forwards
   instead when the youngest older overlapping store is an exact match and
   its data has arrived (section 4.2).
4. Loads issue and return in any order among themselves. A load is done
   when all its beats have been taken.
5. Gather and scatter elements are checked in the slices, each element
   against every older live store interval. A gather is sent to a slice
   only after every older store has sent all its TCM requests in that
   slice, and an element that hits an older store waits until that store
   retires. A scatter is sent without waiting for older overlapping
   stores, and each of its elements that hits an older store's interval
   waits until that store retires. An element that hits nothing may reach
   memory before an older store's write in another slice, because their
   bytes differ.
6. For a younger store, a live gather overlaps every address. For a
   younger load, a live scatter covers its whole index range.

The dependence of a new descriptor on the queued ones is decided once, at
dispatch, by interval overlap. An entry that retires in the cycle of the
compare, or in any cycle up to and including the write of the new entry,
is never taken as a dependence. A load that leaves the dependence bits in
those cycles (its last response, or its forward issued) is treated the
same way. A freed entry can be reused from the next cycle.

4.2 Forwarding
--------------

A load forwards from a store when both are unit-stride with the same base
and the same true first and last byte addresses (computed with 41 bits,
without the saturation of section 3), whatever the widths and groups, or
when both are strided and identical except for load or store and the
register, with a stride of at least ``E`` in magnitude. In every other
exact interval match the load stalls until the store retires. A store is
not retired while a forward from it is still to be read, and a store that
retires in a cycle is not taken as a forward source in that cycle (the
load then reads the TCM after the retirement). Forward reads travel as
output commands, apart from the slices' issue commands and credits, so a
gather held in a slice can never block the forward that its store waits
for.

The forwarded beat carries the store's bytes with the load's own byte
enables. The last beat of a forwarded load is offered at ``vrf_ld_valid``
no later than 8 cycles after the load issues, while ``vrf_ld_ready`` is
high.

Issue is not seen at the ports. A forwarding load whose descriptor is
accepted in cycle ``c`` issues in cycle ``c + 8`` when its store's last
data beat was accepted at least 4 cycles before ``c`` and the output
queues have room for four beats throughout. The dispatch stages take 6 of
those cycles. The latency bound is checked on such loads.

4.3 Outcomes where requests meet
--------------------------------

The outcome where two requests meet on one address or resource is listed
below.

==================================================== ==============================================
Case                                                 Outcome
==================================================== ==============================================
Load after an overlapping older store                Store's data (forwarded or from TCM after retirement)
Store after an overlapping older load                The load returns the old data
Two overlapping stores                               Memory holds the younger store's bytes
Two loads, any addresses                             Order of issue and return is free
Gather after a store, element hits the store         The element reads after the store retires
Gather element that hits no older store              Order against older stores is free
Store after an overlapping older gather or scatter   Waits for the older one to finish
Strided store whose elements overlap each other       Order between its own elements in memory is free
Scatter with repeated or overlapping indices         Order between its own elements in memory is free
Descriptor and store-data beat in one cycle          Both accepted; the beat belongs to the oldest waiting descriptor
BIST start while descriptors are queued              Queued work finishes first (section 7)
==================================================== ==============================================

5 Rates
=======

5.1 Access rates
----------------

Without hazards the block takes accesses at the following rates. Unit-stride
and strided accesses take one issue slot per register of the group.

================================ =================================================
Access                           Rate
================================ =================================================
Unit-stride, any width           One register per cycle
Strided, 16 or 32 bits           One register per cycle
Strided, 8 bits                  One register per two cycles
Gather, 16 bits                  One register (32 elements) per cycle
Gather, 32 bits                  32 elements (two registers) per two cycles
Gather, 8 bits                   One register per two cycles
Scatter, any width               One register per two cycles
================================ =================================================

Stores are also bound by the S entries, each held for 29 + X cycles from
its acceptance, so one-register stores sustain S / (29 + X) register per
cycle (0.76 at X = 0), and stores of two or more registers one per cycle.
A scatter takes two store-data beats per register on the one port, which
sets its rate.

Each slice generates and checks eight element addresses per cycle and sends
one TCM request per cycle. A gather or scatter also takes one store-data
beat per register for its indices.

5.2 Load latency
----------------

A load returns its last beat no earlier than 27 + X + 2(G - 1) cycles
after its acceptance. Here X is the latency of the slowest TCM port that
the load uses, counted from its request to its response (0 for an answer in
the next cycle), and G is its number of registers. Each further register
adds a request cycle and an output beat. With X at 3 a one-register load
returns in 30 cycles at the earliest.

A load reaches that figure only when all of the following hold:

* It issues from dispatch stage D, under the condition of the Coronet-VLSQ
  Specification, section 2.2. A load that waits in the held register there
  takes one cycle more for each cycle that it waits. A load that goes to
  its row issues from there two cycles later at the earliest, so a
  one-register load then takes 29 + X cycles.
* In each slice its requests find a request credit, and no request is in
  the stage in which store requests read their data. A load request behind
  such a request takes one cycle more (28 + X for one register), and so do
  the load requests that follow it without a gap.
* No 8-bit strided or indexed beat has active elements in both halves of a
  slice. Such a beat takes two requests in that slice (section 2.5), so a
  strided or indexed load of full 8-bit registers returns in
  28 + X + 3(G - 1) cycles at the earliest.
* A gather's last index beat is accepted no later than the fourth cycle
  after the gather's acceptance. A 32-bit gather of two registers takes one
  cycle more than the formula, 30 + X.
* In each slice the loads ahead of it have had their last responses. A
  slice reports loads in the order of their last beats, so a load behind
  one with a slower response is reported no sooner than that load.
* ``vrf_ld_ready`` is high, and no beats of other loads wait in the output
  queues.

The sequencer holds a load's registers from its offer until their beats are
taken, so a stream of loads is also bound by the 32 registers. A register is
free for the next offer one cycle after its beat. A load stream therefore
sustains the rates below, the lower of section 5.1 and this bound, with the
least latency of each load.

=================================== ========================== ==========
Load stream                         Rate with X at 3           Holds to
=================================== ========================== ==========
One register, or 16-bit gathers     One register per cycle     X = 4
Two registers                       0.97 register per cycle    X = 2
Four registers                      0.86 register per cycle    -
32-bit gathers of two registers     0.47 gather per cycle      X = 3
=================================== ========================== ==========

The last column gives the highest X at which the stream still takes one
register per cycle, and for 32-bit gathers the highest X at which it keeps
0.47 gather per cycle. A 32-bit gather of two registers returns in 30 + X
cycles and frees its pair a cycle later, so 16 pairs give 16 / (31 + X)
gathers per cycle. Its two index beats also fill the store-data port at
exactly 0.5 gather per cycle, so no cycle without a beat can be made up.
The 32-bit gather row rests on the index-beat hold of section 2.3.

With X fixed, the 32-bit gather stream follows 16 / (31 + X) from X = 2
on, whatever ran before it and also from an empty block. At X = 0 and 1
the store-data port bounds it at 0.5 gather per cycle. The workload run of
the testbench measures the first and last rows with X from 0 to 3, at
1.000 and 0.471, over 128 gathers that start from an empty block. In that
run each 32-bit gather took 34 cycles on average from acceptance to last
beat. The first 16 wait for the store-data port to take their index beats,
so the 16th returns in 49 cycles.

A stream of one-register 8-bit gathers takes one register per two cycles
with X from 0 to 4, also when the sequencer offers a gather whenever a
register is free and after a 20-cycle credit stall.

6 Register ring
===============

6.1 Protocol
------------

The ring carries frames of three valid bytes on consecutive ``ring_clk``
cycles: a header, a register address and a data byte. Gaps between frames
are free. Every byte that enters a node leaves it one ``ring_clk`` cycle
later, so nodes add one cycle of latency each.

============ ======= ========================================================
Byte         Bits    Meaning
============ ======= ========================================================
Header       7       1 for a write, 0 for a read
Header       6:4     Hop count: 0 addresses this node
Header       3       Done: set by the node that served the frame
Header       2:0     Zero
Address      7:0     Register address
Data         7:0     Write data, or read data on the way back
============ ======= ========================================================

A node serves a frame whose hop count is 0 and done bit is 0. It sets the
done bit, and for a read it replaces the data byte with the register's
value. It passes every other frame with the hop count decremented, or
unchanged when the done bit is already set. A frame that is not three
valid bytes long is not served. Its header leaves the node one cycle after
it enters, before the length is known, so it is passed as if it were
served or forwarded, and its other bytes pass unchanged.

6.2 Register map
----------------

The registers are listed below. Addresses not listed read as zero and
ignore writes, and write-only registers read as zero.

======= ================ ====== ==================================================
Address Name             Access Contents
======= ================ ====== ==================================================
0x00    ``ID``           R      0xC5
0x01    ``CONTROL``      W      Bit 0 ``BIST_START``: write 1 to start BIST
0x02    ``STATUS``       R      Bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE``, bit 2 ``BIST_REFUSED``,
                                bit 3 ``LOST_WRITE``, bit 4 ``ST_ERR``, bit 5 ``BAD_DESC``
0x03    ``ST_ERR_ENTRY`` R      Store entry of the first store error since the last clear
0x04    ``BIST_FAIL0``   R      Fail bits of macros 0 to 7
0x05    ``BIST_FAIL1``   R      Fail bits of macros 8 to 15
0x06    ``BIST_FAIL2``   R      Fail bits of macros 16 to 21
0x07    ``CLEAR``        W      Bit 3 clears ``LOST_WRITE``, bit 4 ``ST_ERR``, bit 5 ``BAD_DESC``
======= ================ ====== ==================================================

A write to ``CONTROL`` is carried to the ``clk`` domain by a request and
acknowledge handshake. A second ``CONTROL`` write that arrives before the
first has been acknowledged is dropped and sets ``LOST_WRITE``. Frames are
at least three ``ring_clk`` cycles apart, start to start, so they may
follow each other without a gap. That covers the handshake round trip at
the stated clock rates, so ``LOST_WRITE`` flags a broken rate or a
reset that cut a transfer (section 9).

7 BIST
======

One controller at the top tests all 22 macros in parallel through their
collars. Macro ``m`` is reported as bit ``m`` of the ``BIST_FAIL``
registers, by the index map below.

======= ============================== ==========================================
Index   Macro                          Instance
======= ============================== ==========================================
0       Descriptor table, low half     ``u_desc_table.u_ram_low.u_macro``
1       Descriptor table, high half    ``u_desc_table.u_ram_high.u_macro``
2 + 5s  SDB, lanes 0 to 63             ``u_slice<s>.u_sdb.u_ram_low.u_macro``
3 + 5s  SDB, lanes 64 to 127           ``u_slice<s>.u_sdb.u_ram_high.u_macro``
4 + 5s  LRB, lanes 0 to 63             ``u_slice<s>.u_lrb.u_ram_low.u_macro``
5 + 5s  LRB, lanes 64 to 127           ``u_slice<s>.u_lrb.u_ram_high.u_macro``
6 + 5s  IDX                            ``u_slice<s>.u_idx.u_ram.u_macro``
======= ============================== ==========================================

Writing ``BIST_START`` clears ``BIST_DONE``, ``BIST_REFUSED`` and every
fail bit, and sets ``BIST_BUSY``. The start then proceeds in order:

1. ``disp_ready`` drops. Store-data beats are still taken until every
   dispatched store, gather and scatter has all its beats, and then
   ``vrf_st_ready`` drops.
2. The block waits until the dispatch stages, every entry, the load
   return buffers, the output queues and the TCM credits are idle. Load
   beats waiting in the output queues need ``vrf_ld_ready``.
3. The collars are selected and a March C- test runs over every row of
   every macro with a solid and a checkerboard background.
4. The collars return to functional use, the fail bits and ``BIST_DONE``
   are captured in ring-domain registers, ``BIST_BUSY`` clears and
   ``disp_ready`` and ``vrf_st_ready`` return.

On an idle block ``BIST_BUSY`` clears 438 to 440 ``ring_clk`` cycles
(5,203 to 5,227 ``clk`` cycles) after the data byte of the start has
entered the node. It takes 438 unless a synchronizer's first flop settles
late.

A start written while BIST is busy, or while ``rst_n`` holds the core in
reset, is refused: ``BIST_REFUSED`` and ``BIST_DONE`` set, and the fail
bits clear. A test that is running then ends as usual and loads its fail
bits, but ``BIST_REFUSED`` stays set, so they are no result. A ``rst_n``
reset during a test aborts it and sets ``BIST_REFUSED`` and
``BIST_DONE``, also while the core stays in reset. The fail bits and status are
ring-domain registers, so ``rst_n`` alone does not clear them.

8 Status and errors
===================

``ST_ERR`` is set by an error response to a store write, and
``ST_ERR_ENTRY`` holds the store entry of the first such error since
``ST_ERR`` was last cleared. ``BAD_DESC`` is set by a malformed descriptor.
These bits are set from the ``clk`` domain through a synchronizer and stay
set until cleared through ``CLEAR`` or by ``ring_rst_n``. A bit is set
within 6 ``ring_clk`` cycles of its event (the acceptance of the malformed
descriptor, or the error response at the TCM port), and within 12 when the
event waits in the crossing behind an earlier one. An event in the last 14
``clk`` cycles before ``rst_n`` falls may be lost (10 for a malformed
descriptor), because the core reset clears it before the ring clock has
sampled it.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released synchronously. It passes
a two-flop synchronizer and two further flops, so every ``clk`` flop
enters and leaves reset on the same edge, 4 cycles after the pin. The
minimum assertion is 8 ``clk`` cycles, and ``clk`` must run during it.
With ``test_mode`` at 1 the synchronizer is bypassed.

While the core is in reset, and until the first edge after it leaves
reset, ``disp_ready``, ``vrf_st_ready``, ``vrf_ld_valid`` and every
``tcmN_req_valid`` and ``tcmN_rsp_credit`` are low. A descriptor can
first be accepted at the sixth rising edge of ``clk`` after ``rst_n``
rises, and each port's four response credits are pulsed at the sixth to
ninth. Every entry, buffer, credit count and queued beat is cleared. The
TCM crossbar ports are reset with ``rst_n``, so credits restart together.

The ring node sees the core reset from the third rising edge of
``ring_clk`` after ``rst_n`` falls to the fourth after it rises. A
``CONTROL`` write whose data byte enters the node in that time arrives in
reset. It sets ``LOST_WRITE``, or ``BIST_REFUSED`` and ``BIST_DONE`` for a
start. A transfer taken before then is carried out, before or after the
reset, or lost on both sides. A lost one sets
``LOST_WRITE``, and a lost start also sets ``BIST_REFUSED`` and
``BIST_DONE`` and runs no test.

9.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released synchronously in the
ring domain. The minimum assertion is 4 ``ring_clk`` cycles, with
``ring_clk`` running. It clears the ring registers (``STATUS``, fail bits,
``ST_ERR_ENTRY``), empties the node and holds ``ring_out_valid`` low. A
ring reset alone does not stop the core, its queue or a BIST test in
progress. It is carried into the ``clk`` domain, where it aborts a
``CONTROL`` transfer in flight. That transfer leaves no trace, because the
ring reset also clears ``LOST_WRITE``, so software repeats the writes that
it made around a ring reset. A frame may enter from the fifth ``ring_clk``
edge after the release. A ring reset during a test clears ``BIST_BUSY``,
and the test sets ``BIST_DONE`` when it ends or is aborted, into the
cleared registers. An event of section 8 during a ring reset sets its bit
once the reset ends.

9.3 Both resets
---------------

The two resets may be asserted in any order and overlap in any way. After
both have been released for 8 cycles of the slower clock the block is
idle, with every ready low until the logic behind it leaves reset.

10 Slice partition
==================

Each of the four ``vlsq_slice`` instances serves 128 bits of lanes. It has
the ports below. ``ctl_*`` come from the top's output registers and
``sts_*`` go to the top's input registers, so each crosses the spine in
one cycle, flop to flop. Every ``ctl_*`` input is registered at the slice's
input before use.

10.1 Data ports
---------------

The slice's data ports are listed below.

==================== ===== ===== ==============================================
Port                 Dir   Width Description
==================== ===== ===== ==============================================
``clk``              in    1     Core clock
``rst_n``            in    1     Synchronous reset from the top, active low
``scan_en``          in    1     Scan shift enable
``test_mode``        in    1     Test mode
``scan_in``          in    16    Slice scan chain inputs
``scan_out``         out   16    Slice scan chain outputs
``vrf_st_data``      in    128   The slice's bits of ``vrf_st_data``, registered every cycle
``vrf_ld_data``      out   128   The slice's bits of ``vrf_ld_data``
``vrf_ld_be``        out   16    The slice's bits of ``vrf_ld_be``
``vrf_ld_err``       out   1     Error flag of the head beat in this slice
``vrf_ld_ready``     in    1     ``vrf_ld_ready`` from the block's port
``tcm_*``            --    --    As ``tcmN_*`` of section 2.5
==================== ===== ===== ==============================================

The top drives ``vrf_ld_err`` as the OR of the four slices' flags.

10.2 Control from the top
-------------------------

The ``ctl_*`` inputs are listed below in groups. Each group has its own
valid.

========================== ===== ===============================================
Port                       Width Description
========================== ===== ===============================================
``ctl_slice_id``           2     Slice number, tied at the top
``ctl_salloc_valid``       1     Store interval written into the local copy
``ctl_salloc_entry``       5     Store entry
``ctl_salloc_lo``          40    Interval low byte address
``ctl_salloc_hi``          40    Interval high byte address
``ctl_sret_valid``         1     The oldest store retires
``ctl_sret_entry``         5     Its entry
``ctl_wr_valid``           1     Write the store-data beat accepted one cycle earlier
``ctl_wr_idx``             1     1: write the IDX row, 0: write the SDB row
``ctl_wr_row``             8     Row: ``entry * 4 + beat`` (IDX entries: load 0 to 31, store 32 to 63)
``ctl_iss_valid``          1     Issue one register beat
``ctl_iss_kind``           3     Kind, as ``disp_kind``
``ctl_iss_width``          2     Element width, as ``disp_width``
``ctl_iss_entry``          5     Load entry (kinds 0 to 2) or store entry (kinds 4 to 6)
``ctl_iss_beat``           2     Register of the group
``ctl_iss_last``           1     Last beat of the descriptor
``ctl_iss_pair``           1     32-bit gather or scatter: this beat and the next are checked together
``ctl_iss_addr``           40    Address of element 0 of the beat (unit-stride, strided), or the base (indexed)
``ctl_iss_stride``         24    Stride
``ctl_iss_estart``         7     First element of the range within the beat
``ctl_iss_eend``           7     End of the range within the beat, exclusive (at most 64)
``ctl_iss_tail``           6     Store queue position with its wrap bit: older stores precede it (gather: the tail at dispatch, scatter: its own entry)
``ctl_out_valid``          1     Put one beat into the output queue
``ctl_out_fwd``            1     1: read the SDB row, 0: read the LRB row
``ctl_out_row``            7     Row: ``entry * 4 + beat``
``ctl_out_width``          2     Width of the load, for its byte enables
``ctl_out_estart``         7     First element of the load's range within the beat
``ctl_out_eend``           7     End of the load's range within the beat, exclusive
``ctl_bist_en``            1     Collars select the BIST side
``ctl_bist_clear``         1     Clear the slice's fail flags
``ctl_bist_write``         1     Write the background pattern at ``ctl_bist_addr``
``ctl_bist_read``          1     Read and compare at ``ctl_bist_addr``
``ctl_bist_addr``          8     Row (macros with fewer rows ignore rows past their depth)
``ctl_bist_pattern``       2     0 all zeros, 1 all ones, 2 checkerboard, 3 inverse checkerboard
========================== ===== ===============================================

Timing of the control groups:

* Issue commands enter a command queue of 8 entries. The top starts with 8
  issue credits per slice and sends a command only while every slice has a
  credit.
* A store-data beat at the slice's pins in cycle ``t`` is registered at the
  end of ``t``. ``ctl_wr_*`` for it is at the pins in cycle ``t + 1``, so
  the slice delays the data by one more register.
* An output command at the slice's pins in cycle ``t`` puts its beat at the
  head of an empty output queue, visible on ``vrf_ld_data``, in cycle
  ``t + 3``. The output queue holds 8 beats. The top tracks the occupancy
  and never overfills it. A beat leaves the queue in the cycle in which
  ``vrf_ld_ready`` is high and the queue is not empty.
* SDB reads for forwarding output commands take priority over drain reads.
* A BIST read at the pins in cycle ``t`` is compared in the slice and the
  result can be seen on ``sts_bist_fail`` from cycle ``t + 5``.

10.3 Status to the top
----------------------

The ``sts_*`` outputs are listed below. Each is driven from a flop.

========================== ===== ================================================
Port                       Width Description
========================== ===== ================================================
``sts_iss_credit``         1     One issue command has left the command queue
``sts_store_done``         1     The oldest issued store has all its writes acknowledged in this slice
``sts_store_err``          1     With ``sts_store_done``: one of them was an error response
``sts_load_done``          1     A load has all its responses in this slice
``sts_load_entry``         5     Its entry
``sts_idle``               1     No command, request, response or credit is outstanding
``sts_idx_count``          4     Index holding registers occupied, 0 to 8
``sts_bist_fail``          5     Sticky fail flags: SDB low, SDB high, LRB low, LRB high, IDX
========================== ===== ================================================

A store or load that has no active element in a slice is still reported
by that slice, once its last beat has been processed. Loads are reported one a
cycle, in the order of their last beats in the slice. A load is reported
once it has finished and every load before it has been reported, at the
earliest in the cycle after its last response. A load whose last beat has
no active element in the slice finishes at that beat.

The slice keeps the order of its issue commands from the command queue to
the TCM pins. Once ``sts_iss_credit`` has returned the credit of a store's
last command, every request of that store therefore reaches the pins ahead
of the requests of any later command. The top relies on this to send a
gather after the older stores, because no status marks the requests at the
pins and ``sts_store_done`` comes only after the acknowledgements.
