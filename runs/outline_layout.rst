==========================================
Layouts on the new outline and the new RTL
==========================================

The slice routed at 65.6% of its core against 62 +/- 2%, and the top's
static drop and clock-pin slew missed their limits. The slice outline was
widened, its supply pins cut into shapes, the top grid and bumps redrawn
(record "Top static drop with the slice spread"), and the layouts were
then built again on the RTL of the load round-trip series (record "Load
round trip after RTL freeze"). All runs used four threads.

1 Slice
=======

The slice die went from 222.696 to 235.656 um wide at the same height, so
that the routed area of the first outline (14,444 um2) fills 62% of the
new core (23,307 um2). Macros stay on their edges and the pin rows are
placed relative to the width, so no other script changed.

=============== ======== ========= ========== =========== ============
Run             RTL      Setup SS  Hold FF    Utilization Chains
=============== ======== ========= ========== =========== ============
slice-final     frozen   +14.2     +2.7       65.6%       824 to 825
slice-outline-a frozen   +3.0      +4.4       62.1%       824 to 825
slice-lat-a     f90b0c3  +3.2      +9.8       60.9%       792 to 793
=============== ======== ========= ========== =========== ============

Slack is the flow's routed figure in ps (slice-final's is sign-off's).
The latency series removed 502 registers from the slice.

2 Top
=====

The top die went from 1,048.896 to 1,100.736 um, with the same channels
(7.992 um) and centre column (130.008 um). The runs are listed below, with
the flow's setup at SS before and after the ECO stage and hold at FF.

============== ============================================ ======== ======== =======
Run            Change                                       Routed   ECO      Hold FF
============== ============================================ ======== ======== =======
top-fix-c      earlier outline                              -5.0     +2.9     +11.2
top-outline-a  new outline and grid, frozen RTL             -26.4    -18.2    +10.0
top-outline-b  SRAM clock buffers                           -21.5    +4.1     +11.3
top-outline-c  M8 and M9 at 2.0 um, 0.7 um apart            -32.6    stopped  +4.0
top-outline-d  M8 at 6.0 um pitch, M9 1.7 um                +2.8     +10.1    +11.9
top-lat-a      RTL of f90b0c3, buffer swaps only            -17.5    -3.5     +11.9
top-lat-a      ECO swaps any cell on a late path            -11.4    +10.1    +9.7
============== ============================================ ======== ======== =======

In top-outline-a a step of the clock script that moves each descriptor
table's clock pins to a buffer of their own found no pins to move, since
the pins are off the clock net until the tree is built. The flow's
existing option for the slices (``SRAM_CLOCK_BUFFERS``) does it after the
tree, and the top now sets it. The ECO stage of top-outline-c stopped on
449 spacing markers between M8 straps, which the kit spaces 1 um apart
from a width of 1 um.

On the new RTL the two late endpoints after the buffer swaps were the
output scheduler's registers behind ``vrf_ld_ready``, a path of logic
alone:

.. code-block:: text

   340.0  974.0 ^ input external delay
    24.5 1000.9 ^ input740/Y (BUFx4f_ASAP7_75t_SL)
    41.9 1042.8 ^ rebuffer13898/Y (BUFx3_ASAP7_75t_SL)
    39.4 1082.2 ^ _052414_/Y (AND2x2_ASAP7_75t_SL)
    57.9 1161.2 v _052432_/Y (AO222x2_ASAP7_75t_L)
    52.1 1213.3 v _052441_/Y (OR5x1_ASAP7_75t_SL)
    79.5 1292.8 v _052487_/Y (OA332x1_ASAP7_75t_R)
    35.2 1327.9 v _052490_/Y (AND3x1_ASAP7_75t_R)
          1337.3   data arrival time
            -4.4   slack (VIOLATED)

The ECO stage now gives any cell on a late path the next faster
threshold of the same footprint, not only buffers. It swapped 132 cells
and left no endpoint under its 10 ps aim, with 0 nets routed again.

3 Paths of the round-trip cut
=============================

After the clock tree, with placement parasitics, the flow read -5.8 ps at
SS in slice-lat-a (``u_out_queue.taken[9]`` to ``vrf_ld_err``) and
-48.8 ps in top-lat-a (``u_slice0`` to ``vrf_ld_err`` and ``vrf_ld_ready``
to ``u_slice0`` and ``u_slice3``), the load handshake across the spine,
which the wider slices lengthened by about 13 um at each outer copy. None of the
paths that the round-trip cut changed was late at that stage. After
routing, the only late paths were those from ``vrf_ld_ready`` above, which
the ECO stage closed.

4 Sign-off
==========

Sign-off of both layouts (slice-signoff-c, top-signoff-a, on f90b0c3)
passed every group it ran but these:

.. code-block:: text

   slice  FAIL record   bench_gather_rate: 1, recorded as 0.865 ... (figures moved)
   top    FAIL crossings  64 crossings with no [[crossing]] entry: scan_in[71]
                          (asynchronous) to u_slice3.scan_in[15] (clk)
   top    FAIL slack, ir, clocks  nothing fails under the pending row ...: remove the row
   top    FAIL levels   vlsq_slice: no run of its own has judged this GDS
   top    ERROR record  runs/signoff.csv has no row for coronet_vlsq

The scan inputs became asynchronous inputs for the crossing check once the
top's constraints bounded them with a maximum delay in func and mbist.
They are listed as such with their reason, and the crossing check then
passed 13 of 13 (top-cross-a, ce31b1a). The rows of the passing slack,
drop and slew items were removed. The top read setup +18.9 ps at SS, hold
+11.1 ps at FF, 1.32% and 1.28% of static drop and 55.5 ps of clock-pin
slew. The slice read +2.7 ps, +9.8 ps and 0.71%. A second whole run with ``--record``
(slice-signoff-d, ce31b1a, same RTL and layout) gave SIGNOFF PASS with 28
groups and renewed the slice's figures in ``runs/signoff.csv``; the top
has not been recorded.
The top's design rule check (top-drc-b, 4,496 s on 311 windows) failed
only M4.W.3, as in top-drc-a (record "Top design rule check").

Flat timing across both levels read -0.3 ps of setup inside ``u_slice0``
and -4.1 ps of hold at FF on the descriptor table's BIST compare
registers, and the slice port budgets still miss at the outer copies and
for the scan inputs (``signoff/pending``).
