=======================
Ordering protocol model
=======================

1 Models
========

The ordering and replay rules of the queue are checked by two Murphi models
in ``model/murphi``, which Rumur turns into explicit-state verifiers. The
message model, ``vlsq_messages.m``, follows every message between the order
tracker, the slices and the TCM crossbar, one message at a time. The issue
pipeline model, ``vlsq_issue_pipe.m``, follows the dispatch compare, the
dependence rows and the issue and drain selects of the top cycle by cycle.
Each rule that the checks showed to fail is kept in the model behind a
switch, so that its counterexample can be rebuilt.

``make model`` builds every configuration under ``build/model`` and runs it
on four threads with a limit of five minutes. A configuration without a
switch passes only if the verifier finds no error. A configuration with a
switch passes only if the verifier reports the expected error. The target is
not part of CI.

The configurations and their last results are listed below. Times are wall
clock on four threads.

==================  =======  ======  =====================  ===========  ======
Model               Stores   Loads   Other sizes            States       Time
==================  =======  ======  =====================  ===========  ======
Messages            2        1       2 ports, 2 addresses   3,292,761    32 s
Messages            1        2       2 ports, 2 addresses   3,363,521    28 s
Issue pipeline      2        2       4-byte space           1,525,199    73 s
==================  =======  ======  =====================  ===========  ======

The message model with two stores and two loads was stopped after five
minutes with more than 27 million states explored and no error, so it is run
as the two configurations above.

2 Message model
===============

2.1 Operation
-------------

Each access has one element in each of two slices, and each element names
one of two addresses. Loads, stores, gathers and scatters are dispatched in
program order while ``disp_ready`` is high, and every store or scatter
writes one value chosen freely from 0 and 1. Index and data beats are
accepted in dispatch order, one for a store or a gather and two for a
scatter. The tracker sends load, drain, gather and scatter commands to both
slices in one order through an issue queue of two credits per slice.
Forward commands go through a separate output path with its own two
credits. Each slice takes its commands in order and sends at most one TCM
request at a time. The crossbar serves the two ports in any order, so two
requests to one address from different slices can pass each other.

The rules of the Coronet-VLSQ Interface Specification (section 4) are
applied as written, with the decisions of section 5 below. A load issues
when no older live store overlaps it, or forwards from the youngest older
overlapping store when that store is a plain store with identical elements
and its data has arrived. A store drains in order after older overlapping
loads have their responses and older overlapping plain stores have retired.
Stores retire in dispatch order, once every write is acknowledged and no
forward from the store is still to be read. A gather is sent after every
older store has sent all its requests. Gather and scatter elements are then
checked in each slice against the older live stores, and an element that
hits holds its slice until the store retires.

A BIST start drops ``disp_ready`` at once. Store-data beats are accepted
until every dispatched store, gather and scatter has all its beats, then
``vrf_st_ready`` drops, and the collars are selected only when every entry,
queue and TCM port is idle.

2.2 Properties
--------------

The properties of the message model are listed below.

==========  ===============================================================
Check       Rule
==========  ===============================================================
Ownership   A slice command, forward command or TCM response that names a
            free entry, or an entry not waiting for it, is an error. A
            forward source must stay a live store until it has been read.
Data        Every load and gather element returns the value of the
            youngest store before it in program order, or the reset value.
Order       Stores send their requests in age order in every slice. With
            no entry live, memory holds the last store in program order.
Deadlock    A state in which no transition changes the state is an error.
==========  ===============================================================

3 Issue pipeline model
======================

3.1 Operation
-------------

A descriptor accepted in cycle *t* is in the compare stage in cycle *t* + 1
and has its row written at the end of cycle *t* + 2. The compare stage
reads the interval and row arrays and, by bypass, the descriptor in the
write stage, whose entry was allocated in the cycle before. It produces the
dependence bits (load on older store, store on older load, store on older
store) and the exact-match bits used by the forward choice. A hit counts
only on an entry that is valid and neither retires nor retires from the
bits in the compare cycle. The row write clears again every bit whose entry
retires in the write cycle.

The compare stage stands for dispatch stages C and D of the RTL together,
and the write stage for stage H (Coronet-VLSQ Specification, section 2.1).
The RTL compares the interval halves in C and joins them into hits on live
entries in D, so a retirement in either cycle drops the hit, as one in the
model's compare cycle does. The bypass stands for two things in the RTL.
The interval array is written at the end of stage C, so the next
descriptor compares against it, and the entry in stage H counts as live in
stage D through a flag beside the row write. Stages P, O and M read no
state of the order tracker apart from the free entries, and the model
allocates the entry at acceptance instead of in stage P.

In each cycle the issue select takes the oldest load whose dependence mask
is clear, or whose youngest dependence is an exact match with its data in.
A gather needs no bits and waits until every older store has drained. When
the select takes no load, neither to issue nor to forward, a load in the
compare stage whose new bits are all clear issues in that cycle, as does a
gather there whose older stores have all drained and with no store in the
write stage, and its row is written as issued in the next cycle. The
drain select takes the oldest undrained store when its data is in and its
bits are clear. A store retires in the first cycle in which it is
acknowledged, has no forward still to be read and is the oldest store, and
a load retires from
the bits in the cycle after its last response. Retirement clears the
entry's column in every row at the end of that cycle, and the entry can be
allocated from the next cycle.

Each cycle also takes at most one outside event: a store-data beat, a store
acknowledgement, the last load response, a forward read or a load leaving
for the register file.

The address space is 4 bytes with a fifth address bit, and a register is
2 bytes. Unit-stride accesses take four shapes: base 0 or 2 with one
register, and base 3 with one or two registers, both of which leave the
space. A gather and a scatter cover the whole space.

3.2 Properties
--------------

The properties of the issue pipeline model are listed below.

==========  ===============================================================
Check       Rule
==========  ===============================================================
Ownership   Every dependence bit names a live entry older than its row.
            Every bit in the write stage names a live entry. A load with a
            forward to be read finds its source live and older.
Data        A forward reads only bytes that its store wrote, at the same
            place in the store's rows, and no store between the two writes
            any of the load's bytes.
Order       A load issues to the TCM only when every older store to its
            bytes is acknowledged. A store drains only when older loads to
            its bytes have their data and, for a plain store, older stores
            to its bytes are acknowledged.
Deadlock    A state in which no transition changes the state is an error.
==========  ===============================================================

4 Results
=========

With every switch off, both models pass in all configurations of section 1.
Each switch brings back one rule, and each was shown to fail as listed
below.

======================  ===============================  ==========
Switch                  Rule brought back                Failure
======================  ===============================  ==========
``OLD_BIST_START``      Start drops both ready signals   Deadlock
                        and waits for idle
``GATHER_EARLY``        Gather sent before older stores  Deadlock
                        have sent
``FORWARD_IN_ISSUE``    Forward command shares the       Deadlock
                        issue queue and its credits
``FORWARD_NO_HOLD``     Store retires with a forward     Ownership
                        still to be read (both models)
``SATURATED_MATCH``     Unit-stride match on the         Data
                        saturated interval
``NO_RETIRE_MASK``      Hit counted on an entry that     Ownership
                        retires
``MASK_COMPARE_ONLY``   Mask applied in the compare      Ownership
                        cycle only
``FORWARD_RETIRING``    Forward chosen from a store      Ownership
                        that retires in that cycle
``EARLY_NO_BYPASS``     Load issued from the compare     Order
                        stage ignores its hit on the
                        store in the write stage
======================  ===============================  ==========

Each counterexample is found within a few seconds.

The counterexamples run as follows.

- ``OLD_BIST_START``: a store is dispatched and BIST starts before its data
  beat. Both ready signals are low, the store cannot drain and the block
  never becomes idle. With the current rule the beat is accepted, the store
  drains and the test runs.
- ``GATHER_EARLY``: a gather to address A is sent while an older store to A
  has not drained. The gather element hits the store in both slices and
  holds them, and the store's drain command waits behind it.
- ``FORWARD_IN_ISSUE``: store X to A drains, a gather to A is sent and held
  on X, and a younger load forwards from X. The forward command waits behind
  the gather, X cannot retire while the forward is unread, and the gather
  waits for X to retire.
- ``FORWARD_NO_HOLD``: a load forwards from X, X is acknowledged and
  retires, and the forward later reads rows that no longer hold X.
- ``SATURATED_MATCH``: a one-register store at base 3 and a younger
  two-register load at base 3 both leave the space, so both saturate to the
  whole space and match. The load forwards two rows from a store that wrote
  one.
- ``NO_RETIRE_MASK`` and ``MASK_COMPARE_ONLY``: a load receives its last
  response in the compare cycle, or in the row-write cycle, of a younger
  overlapping store. The store's row is written with a bit on the load that
  no later retirement clears, and the load entry is freed and reused. The
  store-retirement form of the same case is removed by the same mask.
- ``FORWARD_RETIRING``: a store is acknowledged, and in the cycle in which
  it retires a younger exact-match load selects it as its forward source.
  The store's rows are free in the next cycle, before the forward is read.
- ``EARLY_NO_BYPASS``: a store is in the write stage and a load of its
  bytes is in the compare stage. Its only hit is on the store, which is not
  yet a row, and without that hit the load issues before the store has
  even drained.

5 Decisions
===========

The specification leaves the following points open. The models take them
as below, and the RTL must do the same.

1. An entry retiring means the cycle in which the tracker clears its column,
   which is the first cycle in which a store is acknowledged, is the oldest
   store and has no forward to be read, or the cycle after a load's last
   response. The hit mask
   covers every cycle from the compare up to and including the row write.
2. The mask covers loads that retire from the store dependence bits as well
   as stores that retire.
3. A freed entry is allocated no earlier than the cycle after its
   retirement.
4. A store that retires in a cycle cannot be chosen as a forward source in
   that cycle. The load then waits for the bit to clear and reads the TCM.
5. A forwarding load holds its store's retirement until the forward has
   been read in every slice. It retires from the store dependence bits in
   the cycle after its forward issues, because it never reads the TCM.
6. Forward commands use their own path from the slice's command register to
   the SDB read port, with their own credits. A gather or scatter element
   held in the check stage never holds a forward command.
7. A gather element that hits an older store that has sent its requests
   waits until that store retires, not only until its own slice's write is
   acknowledged, because the write to the same address can come from
   another slice. Scatter elements follow the same rule.
8. A gather is sent once every older store has sent all its requests in
   every slice. The RTL takes a store as sent once every slice has
   returned the issue credit of its last command, because a slice keeps
   the order of its commands from the command queue to the TCM pins
   (Coronet-VLSQ Interface Specification, section 10.3).
9. Store retirement reaches the slice copies on its own wires and is never
   queued behind issue commands.
10. A unit-stride exact match compares the base and the true end address
    with the extra bit. The saturated interval is used only for the overlap
    check.
11. Drain commands leave the tracker in store order. A younger store can be
    sent before an older one is acknowledged when the two do not overlap.
12. A load issues from the compare stage only when no load is ready to
    issue to the TCM from its row, so it never passes an older ready load
    and the oldest-first order of the select is kept. The RTL's condition
    is that of the Coronet-VLSQ Specification, section 2.2. The load's
    hits include the entry in the write stage, as for its row. A gather
    there needs every older store sent, which the RTL tests by comparing
    the position of the oldest store not yet sent with the store queue
    tail that the gather took in dispatch stage P, so a store still in the
    write stage counts as not sent.

6 Limits
========

The models leave out the following.

- In the message model, two stores and two loads live at the same time,
  accesses with more than one element in a slice, several register beats, a
  second TCM credit per port (so no reordering within one port), the output
  queues and their fixed latency, SDB read-port priority, error responses,
  resets and the delays of ``ctl_*`` and ``sts_*``. With two addresses an
  interval holds exactly its elements, so the cost of the conservative
  overlap check is not seen.
- In the issue pipeline model, store-data beats before the row is written,
  strided accesses and their forward rule, the element checks of gathers and
  scatters, and more than one issue or drain in a cycle. The TCM and the
  slices are reduced to the outside events of section 3.1. Dispatch stages
  P to M, the descriptor table, the issue sequencer and its credits are
  left out, and one compare stage stands for stages C and D.
- The issue pipeline model issues from the compare stage only in a cycle in
  which its one select takes no load. The RTL waits instead for no TCM
  candidate, no store ready to drain and a free sequencer, and lets a
  forward start in the same cycle. An issue from stage D beside a forward is
  one of the cycles with more than one issue that the model leaves out.
- In the issue pipeline model a gather goes once every older store has
  drained. The RTL waits until each such store has been sent (decision 8),
  which is later, and the message model follows that rule.
- Both models check that some transition can always change the state. They
  do not check that every access eventually completes under a stream of new
  work.

7 Tests required of the testbench
=================================

Each counterexample of section 4 gives one directed test.

1. Start BIST with a store dispatched and its data beat held back, then
   send the beat. The store must drain, BIST must run and report.
2. Dispatch a store to A without its data, then a gather that reads A. The
   gather must not reach the slices before the store has sent its requests,
   and must return the store's data.
3. Drain a store to A, hold its acknowledgements, dispatch a gather of A and
   a load that forwards from the store, then release the acknowledgements.
   Both must complete.
4. Hold ``vrf_ld_ready`` low with a forward pending while its store is
   acknowledged and younger stores reuse entries. The load must return the
   forwarded store's data.
5. Store one register at a base within 64 bytes of the top of the 40-bit
   space, then load two registers from the same base unit-stride. The load
   must not forward, and must read the TCM after the store is acknowledged.
6. Deliver a load's last response in the compare cycle, and in a second run
   in the row-write cycle, of a younger overlapping store, and reuse the
   load entry at once. The store must drain.
7. Deliver a store's last acknowledgement in the compare cycle, and in a
   second run in the row-write cycle, of a younger overlapping load, and
   reuse the store entry at once. Neither access may hang.
8. Deliver a store's last acknowledgement so that it retires in the cycle
   in which a younger exact-match load first becomes ready. The load must
   return the store's data.
9. Dispatch a store and, in the next cycle, a load of the same bytes. The
   load must read the TCM only after the store is acknowledged. The ordering
   runs dispatch such pairs, and an RTL in which the issue from the compare
   stage leaves out the hit on the store in the write stage failed all three
   of them (469, 385 and 479 errors).
