==============================================================
Release 1.3: BIST crossings, index-beat hold and design checks
==============================================================

1 Defects
=========

Six defects were found by driving release 1.2 at its ports against the
Interface Specification and the BIST Index Map. Release 1.1 has the same
RTL in every unit concerned, so both carried them.

1. A core reset during the BIST report cleared the controller's result
   request and fail flags while the ring side's synchronized copy of the
   request still showed it, so the ring side loaded cleared flags and set
   ``BIST_DONE`` alone. A defective macro then read as sound.
2. The ring node wrote its status registers in one priority chain, with
   the start write ahead of the one-cycle result arrival. A second start
   in the arrival's cycle dropped the result, and ``STATUS`` stayed at
   0x07 until a ring reset.
3. The abort of a test by a core reset needed ``BIST_BUSY``, which a ring
   reset had cleared, so the abort set nothing and ``STATUS`` stayed 0x00.
4. The ring side took a start while its view of the core reset still
   showed the core running, then counted the transfer aborted. The core
   side, reset only by the ring reset, carried it out once its reset had
   ended, so ``STATUS`` read 0x0E while March C- ran and its result was
   dropped.
5. The count held against the index-beat limit included beats whose
   commands the slices had taken while their credits travelled back, a
   fixed allowance for a slice that takes one beat a cycle. A backed-up
   stream of 8-bit gathers, which take one beat in two cycles, kept a
   slice's 8 holding registers full, and every gather then needed an IDX
   write and read (0.333 register a cycle instead of 0.5).
6. The design checks of every unit started after the first long reset and
   stayed on in scan shift, where the flops hold scan data, so they fired
   within about 20 shift cycles.

2 Mends
=======

The BIST controller keeps its result request, fail flags and an owed
abort through a core reset until the ring side acknowledges them, and
clears them only with the ring reset (84ce36a, bc895b6). A core reset
during a test, or in the cycle of its start, raises the abort as a report
of its own, also while the core stays in reset, so the ring side needs no
view of the core reset to end a test. ``busy`` stays up until the report
is raised and falls in that cycle. The core acknowledges every ``CONTROL``
transfer, also in reset, and sends with the acknowledge whether it acted
on it, so both halves count a transfer that the core reset meets as done
or as lost. The status registers take each one-cycle event whatever else
happens in its cycle, the start write last. The waiver of the result
crossing now reads what the design does, and the abort flag and the
executed flag are listed as qualified crossings. The comment above the
request-credit counters states that a pulse at the first rising edge
after ``rst_n`` rises is lost.

An index beat now waits while a slice's uncovered count reaches 9 plus
half the slice's indexed credits of the last 8 cycles, so the allowance
follows the rate at which the slice takes beats: 13 at one credit a cycle,
as release 1.2's fixed limit, 11 for 8-bit gathers and 9 for a stalled
slice (fb7d65d). The count is kept in half beats in one register per
slice and compared with constants, so ``vrf_st_ready`` gains no adder.

Every unit with checks takes ``test_mode``, and its checks stop while it
is high and start again after the next core reset of 3 cycles or more.
Synthesis builds no logic from them, and the slice's netlist is the same,
byte for byte, as before the change.

3 Tests
=======

Each defect has a test in the bench (verification plan, sections 3 and 4),
and each failed on the sources of f05a5b5:

====== ============================================ ==============================================================
Defect Test and run                                 Failure on f05a5b5
====== ============================================ ==============================================================
1      Core resets across the report, defect runs   ``STATUS 02 with fail bits 000000, expected 02 with 000500``
2      Second starts as a test reports, defect run  ``BIST_BUSY still set 12000 cycles later, STATUS 07``
3      Core reset after a ring reset, ``test=bist`` ``STATUS 00, expected 06`` in 4 of 4 trials
4      Starts around a core reset, ``test=resets``  ``a test closed dispatch for 5198 cycles, and STATUS read 0e``
5      8-bit gather streams, ``test=gather``        ``gather8_rate`` 0.333, ``gather8_rate_after_stall`` 0.333
6      Scan shift after traffic, scan noise run     ``Assertion failed in ...u_slice0.u_tcm_port.load_response_expected``
====== ============================================ ==============================================================

With the mends every listed run passes at both levels and in four
states. The twelve runs take 34.4 s of simulation in the top's build and
33.8 s in the slice's, against 18.8 s before, because each BIST test that
the new parts cut or watch runs for about 5,200 cycles.

The workload's figures before and after the change of the index-beat hold
are listed below.

=============================== ============= =============
Figure                          Release 1.2   Release 1.3
=============================== ============= =============
8-bit gathers, at full offer    0.333         0.500
8-bit gathers after a stall     0.333         0.500
16-bit gathers, X = 0 to 4      1.000         1.000
32-bit gathers (workload)       0.471         0.473
Access and load rates           1.000         1.000
Strided 8-bit rate              0.500         0.500
Forward latency                 8             8
=============================== ============= =============

4 Layout
========

The slice's netlist is unchanged, so its layout stages were not redone
(slice-lay-13). The top was synthesized and laid out again from its own
RTL, with no functional ECO (top-lay-13, commit cb7880f): 51,162 cells at
synthesis with 43 ps to spare in the estimate, against 51,400 of release
1.1. The flow's timing ECO stage moved 6 cells to faster thresholds and
added 430 hold buffers before the TCM inputs, and the flow ended at
+28.9 ps of setup at SS and +11.0 ps of hold at FF, with no router
violations. Placement and the tree's repair chose the fast threshold more
often than on release 1.1's top (6,185 SLVT cells, 9.3% of the placed
cells, against 4.1%, most of them OA332 and BUFx6f), within the 28% cap::

    [INFO FLW-0601] after  setup at slow WNS    28.9 ps, TNS       0.0 ps,    0 endpoints failing
    [INFO FLW-0601] after  hold  at fast WNS    11.0 ps, TNS       0.0 ps,    0 endpoints failing

5 Sign-off
==========

The records were renewed in runs of their own, each level's groups split
into the layout and timing groups (slice-rec-13a and top-rec-13a) and the
bench groups (slice-rec-13b and top-rec-13b), because the bench was still
taking the new tests while the first ran. The top's power counts each
slice copy with the power of the slice's whole run, so it was recorded
again once that run had ended (top-power-13, 380.8 mW). The design rule
check was tried again on the top of 4d4e352, before the index-beat hold
change (drc-retry-13), and on the new top, and fails on the listed tool
row alone, with 3,031 markers on an M4 landing pad of the slices' SRAM
grid in both::

    OPEN  drc          3 of 4 items passed, 3129 s
          fail rule/M4.W.3: 3031 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' at (605.02, 76.18) in coronet_vlsq ...
    PASS  crossings    14 of 14 items passed, 146 s
    PASS  slack        90 of 90 items passed, 602 s

The slice's whole run with the release bars (slice-release-13) gave::

    PASS  drc          3 of 3 items passed, 2992 s
    PASS  mutants      2 of 2 items passed, 3146 s
    PASS  clocks       20 of 20 items passed, 3650 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top's whole run with the release bars (top-release-13), after the
slice's, fails on the design rule check alone. The release bars count a
listed open row as a failure, and the one failing rule is the listed tool
row, with the same 3,031 markers::

    FAIL  drc          3 of 4 items passed, 4582 s
          fail rule/M4.W.3: 3031 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL coronet_vlsq (not signed off): 29 passed; failed: drc;
    not applicable: frozen, antenna, rebuilt, faults

The project's own checks on both levels (checks-13) pass::

    FLAT PASS func    slow  setup     22.5 ps  hold     27.2 ps
    FLAT PASS func    fast  setup    192.9 ps  hold      9.5 ps
    PASS slice-budgets, slvt-share, final-floorplan, ir-share
    PASS scan-sim-vlsq_slice, scan-sim-coronet_vlsq, mem-paths

``make handoff`` (handoff-13) gave HANDOFF PASS at both levels, with the
slice's arcs within 0.72 ps of flat timing at SS and 0.64 ps at FF. A
clean clone of 9f794d5 ran CI (ci-13): 15 steps passed, none failed, and
its slice and top DEF files are those of the working build, byte for byte.

============================== ============== ==============
Figure                         Release 1.1    Release 1.3
============================== ============== ==============
Slice setup at SS              +24.2 ps       +24.2 ps
Slice hold at FF               +2.0 ps        +2.0 ps
Top setup at SS                +28.6 ps       +33.8 ps
Top hold at FF                 +4.9 ps        +11.3 ps
Top drop, worse rail           1.38%          1.30%
Block power at TT              380.7 mW       380.8 mW
Top cells at synthesis         51,400         51,162
Flat setup at SS / hold at FF  +7.3 / +9.5 ps +22.5 / +9.5 ps
SLVT share, top                4.1%           9.3%
============================== ============== ==============

The top's coverage leaves two arms of the BIST controller unreached: the
report's wait for an earlier acknowledge to fall, and the default state.

6 Not done and weaknesses
=========================

The documents alone were corrected where they stated something false or
left out a number that the design gives (Interface Specification,
sections 2, 3, 4, 5, 6, 7, 8 and 9, and the BIST Index Map, section 2),
with the figures measured by directed runs of the bench that are not part
of it: the BIST takes 438 ``ring_clk`` cycles (5,203 ``clk`` cycles) from
the data byte of the start to ``BIST_BUSY`` clear in every phase tried,
a status event is set within 4.2 to 5.4 ``ring_clk`` cycles, and within
11.3 when it waits behind another, a malformed descriptor accepted up to 9
cycles and a store error answered up to 13 cycles before ``rst_n`` falls
can be lost, the first descriptor is accepted at the sixth rising edge
after ``rst_n`` rises, and a ``CONTROL`` write whose data byte enters by
the fourth ``ring_clk`` edge after it is taken as arriving in reset.

These were not done or remain weak:

* The index-beat hold's constants (9 and a window of 8 cycles) were chosen
  by runs, and its margins are thin. 8-bit gathers settle at 12 held beats
  against their allowance of 11, and the gather run reaches the bound of
  13 in 10 cycles. A stream that starts cold meets an allowance of 9, so
  the worst 16-bit gather latency of the workload rose from 30 to 33
  cycles (mean 30). A 32-bit gather stream that starts right after a
  16-bit stream with a credit stall settles at 0.445 at X = 3, below the
  documented 0.473 of the workload, which starts it fresh. No figure of
  the documents covers that case, and no run of the bench checks it.
* A start that a ring reset lets through in the two or three ``ring_clk``
  cycles between the raise of an older test's report and its arrival
  would have ``BIST_BUSY`` cleared by that report while its own test runs.
  It needs a ring reset just before the end of a test. It is found by
  reasoning, and no test covers it.
* The second starts of the defect run land on a ring edge 17 to 18 or 5
  to 6 cycles before ``disp_ready`` rises. Offsets between cannot be
  reached with a legal ``ring_clk``. The core resets across the report
  take the end of a test from a plain test's length and can be a cycle
  off. The starts around a core reset judge a test from ``disp_ready``,
  because the BIST bus is not seen at the ports. The scan shift part
  reaches the checks through random functional inputs, because the RTL
  has no chains, and it ran in RTL only.
* The mutant survivors of the verification plan, section 7, are unchanged
  and got no better tests.
* Release 1.2's patched top is not mended. Its ECO stage and files run at
  f05a5b5 and are out of the build.
* No whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone was
  made for release 1.3. One for release 1.2, from a clean clone of f05a5b5
  (release-12-clean), lost its slice sign-off to the machine's memory limit
  while other sign-offs ran, and was stopped.
