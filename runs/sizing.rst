=================
Store queue depth
=================

The store queue depth S sets the size of both levels. The element checker,
the interval copy and the SDB rows of the slice, and the interval arrays and
dependence state of the top, all grow with it. It is set from the first
full synthesis after the slice was pipelined for 841.75 ps (commit
049ef6c), to bring the slice nearest its estimate of 67,000 cells.

Synthesis at three depths gave the counts below. Slack is the synthesis
estimate of the layout at SS, with ideal clocks.

======= ============ ========== =========== ============ ===========
S       Level        Cells      Registers   Area (um2)   Slack (ps)
======= ============ ========== =========== ============ ===========
32      vlsq_slice   80,695     14,561      14,192       +4
24      vlsq_slice   69,522     13,457      12,607       +13
22      vlsq_slice   66,736     13,181      12,186       +3
22      coronet_vlsq 40,056     12,461      7,094        -2
======= ============ ========== =========== ============ ===========

Each store entry costs about 1,400 cells in the slice, most of them in the
registered compare halves of the element checker. S = 22 lies 264 cells
from the estimate, so ``STORE_ENTRIES`` is 22. The top then has 40,056
cells against its estimate of 32,000 and its ceiling of 64,000. Its excess
is in the dispatch compare and the interval arrays, which hold 64 intervals
of 40 bits in flip-flops with an inverter each.

The four slices and the top come to about 307,000 cells before scan,
clock tree and repair.

The worst path at S = 22 runs from a store interval register (fanout 36,
its buffers left to the layout) through the first compare half of the
element checker. The synthesis log excerpts are kept with the tools
(``tools/logs/sizing.txt``).
