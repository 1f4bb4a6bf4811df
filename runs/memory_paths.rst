==============================================
Release 1.1: memory paths and kit-cell collars
==============================================

1 The miss
==========

The requirements hold every functional path into an SRAM to at most one
collar mux, with read data captured directly. ``make mem-paths`` (the
verification plan, section 8) checked this for the first time on the final
netlists of release 1.0 (slice-rel-b and top-rel-b, build of 7bf0727). The
top passed and the slice failed at 258 input pins::

    FAIL vlsq_slice fakeram_256x128 u_idx.u_ram.u_macro/wd_in[121]: 6 test-controlled cells on the path
    PASS coronet_vlsq: 284 input pins, worst count 1 against a limit of 1
    FAIL memory paths

The IDX wrapper's row, enables and write data and the LRB's write data are
decoded from registers ahead of the collar, and synthesis merged the collar
select into that decode, so paths from the decode registers crossed two to
six cells that the select controls. The synthesized netlists gave the same
counts, so the cause lies in synthesis, not in the layout.

2 The fix
=========

Each collar mux of the slice's two wrappers became one AO22 kit cell a pin
(``vlsq_collar_mux``), with the select on one leg and its inverse on the
other, as the reset synchronizers already build their test bypass from kit
gates. Synthesis keeps instantiated cells, so the select meets each
functional path at that cell alone. The descriptor table's wrapper at the
top passed and was left alone. Synthesis of the slice then read 66,516 cells
against 66,619 and an estimated slack of 0 ps against 6 ps, and the check
passed on the synthesized and the routed slice::

    PASS vlsq_slice: 714 input pins, worst count 1 against a limit of 1, 384 output pins,
         each captured by flops through buffers and inverters alone

Both levels were laid out again, the top on the new slice's views. The
slice's routed flow timing was +17.2 ps setup at SS and +2.2 ps hold at FF.

3 Flat timing
=============

On the first top of the new slice, flat timing across both levels (own
check, with the top's parasitics of its first sign-off run) failed setup
at SS in ``func`` and ``mbist``::

    u_vrf_ctrl.vrf_ld_vreg[4]$_SDFF_PP0_/D   -7.4 (VIOLATED)   from vrf_ld_ready (input port)
    FLAT FAIL func    slow  setup     -7.4 ps  hold     27.2 ps
    FLAT PASS func    fast  setup    182.0 ps  hold      9.5 ps

The same path had +16.8 ps in the top's own sign-off. Flat timing counts
the input delays from the mean clock arrival of every register, the
slices' included, which lies about 18 ps later than the top core's mean,
and the new top carried two hold buffers (72 ps at SS) on the input
``vrf_ld_ready``. The top's timing ECO stage now aims at 35 ps for paths
that start at an input and keeps 10 ps for the others. It moved 17 cells to
faster thresholds (five OA332, three OR3, four BUFx4 among them), and the
flow's setup at SS rose from +12.6 to +18.2 ps with hold at FF unchanged
at +11.6 ps. Flat timing of that top with its sign-off parasitics
(flat-base2) passes in every mode::

    FLAT PASS func    slow  setup      7.3 ps  hold     27.2 ps
    FLAT PASS func    fast  setup    182.0 ps  hold      9.5 ps

4 Results
=========

The slice's whole sign-off with ``--record`` (slice-rec-11) gave SIGNOFF
PASS, and so did its run with the release bars once the record was
committed (slice-release-11, 1aea792, record 24 of 24)::

    PASS  drc          3 of 3 items passed, 4294 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The figures: setup +24.2 ps at SS, hold +2.0 ps at FF, drop 0.47%, 0 DRC
violations, mutants 93.3%, coverage 97.9% of lines and 96.5% of branches,
power 83.6 mW. Hold at FF in the slice alone is 4.8 ps below release 1.0's
+6.8 ps, and flat timing keeps +9.5 ps at FF.

The top's sign-off with ``--record`` on every group but the check of the
slice's run (top-rec-11), and that check in a run of its own
(top-levels-11), left only the design rule check open, on the listed tool
row::

    PASS  slack        90 of 90 items passed, 1591 s
    PASS  ir           2 of 2 items passed, 2867 s
    PASS  clocks       26 of 26 items passed, 5042 s
          fail rule/M4.W.3: 2955 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF PARTIAL coronet_vlsq (not signed off): 27 passed; open: drc
    PASS  levels       1 of 1 items passed, 8 s

============================== ============== ==============
Figure                         Release 1.0    Release 1.1
============================== ============== ==============
Slice setup at SS              +5.4 ps        +24.2 ps
Slice hold at FF               +6.8 ps        +2.0 ps
Top setup at SS                +19.5 ps       +28.6 ps
Top hold at FF                 +6.4 ps        +4.9 ps
Top drop, worse rail           1.27%          1.38%
Block power at TT              378.5 mW       380.7 mW
Slice power at TT              83.2 mW        83.6 mW
Flat setup at SS / hold at FF  +8.1 / +7.5 ps +7.3 / +9.5 ps
============================== ============== ==============

The top's release run (top-release-11) was stopped unfinished to leave
the machine's memory to the patched top's sign-off, so release 1.1's top
has no run with the release bars.
