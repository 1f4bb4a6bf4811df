======================================================
Release 1.4: 32-bit gather streams after other streams
======================================================

1 Defect
========

A stream of 32-bit gathers of two registers that starts right after a
stream of 16-bit or 8-bit gathers, or after a credit stall, could settle
two cycles per gather below its rate and stay there: 0.444 gather a cycle
at X = 3 and 0.432 at X = 4, against 16 / (31 + X) of the Interface
Specification, section 5.2. The same stream started fresh ran at the full
rate. A sweep of switch phases on the RTL of 7cab35c, with and without a
20-cycle stall, found the slow state at every X from 2 to 4.

2 Cause
=======

The slow state is held by the issue path, and the index-beat limit only
starts it. A traced pair of trials at X = 3 counts the gathers that issue
from dispatch stage D in the measured window::

    fast state   EARLY 1411 of 1411 offered, 1412 gathers
    slow state   EARLY 0 of 1334 offered, 1334 gathers

A gather whose index beats are late, or that finds the sequencer busy,
goes to its row and issues from there two cycles after stage D at the
earliest. Its two registers then keep the sequencer busy while the next
gather, two or three cycles behind, is in stage D and finds the first
gather a candidate in the tracker. That gather goes to its row as well,
and so on for as long as gathers come at least every three cycles, which
a 32-bit stream does at any X. Each gather then takes two cycles more,
the held index beats wait two cycles longer, and the index-beat limit acts
in about one cycle in nine, which keeps the beats late.

Holding index beats on an exact count did not end it. With the count of
beats accepted and not yet taken by each slice (read from the slices in a
scratch copy of the RTL) and a limit of 11, and with a count that the top
can keep from its own issue commands, which matched the slices' count in
every cycle of the measured windows, the sweep still had slow trials at
X = 2 (3 of 8) and, with the second count, at X = 3 and 4. A limit of 12
let the holding registers fill and every gather read the IDX, and the
stream fell to 0.25. The index-beat limit of the Interface Specification,
section 2.3, is therefore kept.

3 Mend
======

A load that is ready in stage D but finds the sequencer busy, a store
ready to drain or a candidate in the tracker now waits in a one-entry held
register, with its row written already marked issued (672ae2c). It goes
in the first cycle in which the sequencer is free and no older load is a
candidate, ahead of younger candidates, and alternates with a waiting
store as a tracker candidate does. A stream that falls behind now catches
up one cycle at each gap of three cycles instead of staying two cycles
behind. Only a load that finds the register taken goes to its row.

4 Tests
=======

The gather run ends with four trials of a 16-bit gather stream followed
by a 32-bit gather stream, at X = 3 and 4, with and without a 20-cycle
credit stall at the switch (201b39c, 26130bf). Each gather takes a free
register or aligned pair at random, because with registers taken in order
the slow state was seldom reached. A trial fails below 16 / (31 + X) less
0.004.

=================================== ======== ============ ============
Figure                              Limit    7cab35c      672ae2c
=================================== ======== ============ ============
``gather32_after16_rate_x3``        0.467    0.445        0.471
``gather32_after16_stall_rate_x3``  0.467    0.444        0.471
``gather32_after16_rate_x4``        0.453    0.432        0.457
``gather32_after16_stall_rate_x4``  0.453    0.432        0.457
=================================== ======== ============ ============

The sweep that found the defect and judged the mend ran in a scratch copy
of the bench that is not kept in the tree (sweep-14): 16-bit leads of 800
to 1,000 cycles in eight phases and 8-bit leads in four, with and without
the stall, and fresh streams, at X from 0 to 4, each measured over 3,000
cycles after 600 to settle. On 672ae2c every one of its 106 trials ran at
16 / (31 + X) from X = 2 on (0.485, 0.471, 0.457) and at the store-data
port's 0.5 at X = 0 and 1, where 0.485 and 0.471 came before. 8-bit
gathers stay at 0.500 at full offer and after a stall, 16-bit gathers at
one register a cycle at X = 3 and 4, and the forward latency at 8.

The workload run measures its 32-bit gathers over 128 gathers that start
from an empty block. Its figure with X from 0 to 3 reads 0.469 (0.473 on
7cab35c), and with X fixed at 2 and 3 it reads 0.481 and 0.469 (0.485 and
0.471), because the first round of gathers, offered together, issues in a
different order. A steady stream with X from 0 to 3 runs at 0.471 on both
RTLs (sweep-14).

5 Layout
========

The top was synthesized and laid out again from the sources of 672ae2c
(top-lay-14), with the same outline, pins and settings. The slice's
netlist and layout are unchanged. Synthesis gave 51,561 cells, 399 more
than before. Before the timing ECO stage the flow read -0.7 ps of setup and
-2.9 ps of hold, which the stage repaired with 432 cells added or resized
and 90 moved to a faster threshold::

    [INFO FLW-0601] after  setup at slow WNS    20.6 ps, TNS       0.0 ps,    0 endpoints failing
    [INFO FLW-0601] after  hold  at fast WNS     4.2 ps, TNS       0.0 ps,    0 endpoints failing

Sign-off read +18.9 ps and +5.3 ps on that layout (top-slack-14,
top-rec-14), but flat timing across both levels read -0.3 ps of hold at
FF in ``func`` and -0.8 ps in ``shift`` (checks-14), all on one path::

    u_dispatch.p_base[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  378.0  377.7   -0.3 (VIOLATED)

That path starts at ``disp_base[39]``, and the top alone gave it +5.6 ps.
The timing ECO stage now gives each top register fed from an input port
with less than 12 ps of hold in the flow a buffer in front of its data
pin, where its setup at SS keeps the input target (3373168). It found one
register, and the stage was run again on the routed database
(top-lay-14b)::

    [INFO FLW-0613] 1 buffers before 1 registers fed from inputs under 12.0 ps of hold
    [INFO FLW-0601] after  setup at slow WNS    20.6 ps, TNS       0.0 ps,    0 endpoints failing
    [INFO FLW-0601] after  hold  at fast WNS    11.7 ps, TNS       0.0 ps,    0 endpoints failing

Sign-off then read +18.9 ps and +11.5 ps (top-slack-14b), and flat
timing +23.6 ps of setup and +6.8 ps of hold (checks-14b). A clean clone
built the same DEF files in CI (ci-14 for top-lay-14, ci-14b for
top-lay-14b).

6 Sign-off
==========

The slice's layout is unchanged, but its bench check runs the whole
block, so its sign-off ran again. Its first release run
(slice-release-14) passed every group but the record, which lacked the
four new figures. They were recorded in a bench-only run (slice-rec-14),
and the next release run passed (slice-release-14b)::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top's figures were recorded on top-lay-14 (top-rec-14, every group
but drc and levels), and its release run on top-lay-14b ran while the
slice's was still running::

    PASS  slack        90 of 90 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/M4.W.3: 2881 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' at (605.53, 73.49) ...
    FAIL  levels       0 of 1 items passed
          fail vlsq_slice: build/signoff/vlsq_slice/report.json says PASS,
          but changed since: rtl/top/vlsq_order_tracker.sv
    PASS  record       31 of 31 items passed
    SIGNOFF FAIL coronet_vlsq (not signed off): 28 passed; failed: drc, levels

The design rule check fails on the listed tool row, tried again on this
layout. The check of the slice's run read the slice's earlier run, which
predates the tracker change. With slice-release-14b in its place the
check passes (top-levels-14), and the top's power with each slice copy at
that run's 84.0 mW is 382.3 mW (top-power-14). The project's own checks all
pass (checks-14c).

=============================== ================= =================
Figure                          Release 1.3       This layout
=============================== ================= =================
Top setup at SS, sign-off       +33.8 ps          +19.0 ps
Top hold at FF, sign-off        +11.3 ps          +11.5 ps
Flat setup at SS                +22.5 ps          +23.6 ps
Flat hold at FF                 +9.5 ps           +6.8 ps
Top static drop, VSS            1.30%             1.47%
Both levels, VDD and VSS        1.42%, 1.76%      1.51%, 1.93%
Top SLVT share                  9.3%              3.4%
Top cell area                   11,151 um2        11,232 um2
Block power at TT               380.8 mW          382.3 mW
Mutants, top and slice          28 and 28 of 30   28 and 28 of 30
Top coverage, lines, branches   99.9%, 99.6%      99.9%, 99.6%
=============================== ================= =================

7 Not done and weaknesses
=========================

* The sweep that found the slow state at X = 2 and judged the mend at
  X = 0 to 4 (sweep-14) ran in a scratch copy of the bench that is not in
  the tree. The bench keeps four of its trials, at X = 3 and 4.
* The workload run's 32-bit gather figures fell where its first round of
  gathers starts from an empty block: 0.469 with X from 0 to 3 (0.473
  before), 0.481 at X = 2 (0.485) and 0.469 at X = 3 (0.471). These
  figures were stated in the documents and are lower now. A steady
  stream, which the load-stream table of the Interface Specification
  gives, measures the same on both RTLs.
* The index-beat limit still follows each slice's credit rate, with its
  constants tuned by runs. Holding index beats on the count of beats
  actually waiting was tried and did not end the slow state (section 2),
  so the issue path was mended instead.
* The held register takes one load. A second load that is ready in stage
  D while it is taken goes to its row, two cycles later.
* The trials of the bench draw registers at random and were chosen to
  fail on 7cab35c. Another RTL can send other trials into a slow state.
* The new ECO step found one register. Flat hold at FF is +6.8 ps, the
  least margin of the block's timing.
* The top's release run checked the slice against its earlier run, and
  failed there, because the slice's new run ended after the top's run
  had started. The top was not run whole again after the slice's run.
* Mutant survivors without better tests: top 12, 25 and 90, slice 5 and
  11, as before.
