=================================================
Slice supply grid, SRAM clocks and scan budgets
=================================================

The whole sign-off of the slice at S = 22 (record "Slice sign-off at
S = 22") failed on three layout items: the static drop, the setup of the
scan ports in the mission modes and the clock slew at four leaves. Each
was traced to its cause and mended in the layout's settings, and the slice
was laid out again from the same RTL (commit cb60061).

1 Static drop
=============

Sign-off gave the lines below.

.. code-block:: text

   fail drop/VDD: 2.2247 % (at most 1), 15.6 mV at u_tcm_port.credits[0]$_SDFF_PP0_ (180.603, 69.93)
   fail drop/VSS: 2.2073 % (at most 1), 15.5 mV at u_lrb.u_ram_low.rdata_q[6]$_DFF_P_ (180.603, 37.8)

The drop map of that run showed three regions above 8 mV: the rows east
of the LRB column (10 to 16 mV) and of the index buffer (8 to 12 mV), and
the 10 um band of rows above the last M6 pair (8 to 10 mV). Elsewhere the
drop stayed under 3 mV. The core's M5 pairs stop at a macro's halo, so the
rails of the rows east of the LRB column ran 10 um from their only strap,
at 189.7 um. A leaf buffer of the clock tree at 181.7 um drew 33 uA at the
far end of such a rail. The register files themselves dropped 6.6 mV,
because each of them took its 16.4 mA through twelve V5 crossings of two
cuts.

The grid was then tried on the routed layout of the last run with the
layout tool's static solver, the sign-off's resistances and the instance
powers of its power run, one change at a time, before any new layout.

The steps are listed below, each with the worst drop on VDD of a cell and
of a register file, and the longest rail from a row end beside a macro to
its nearest M5 pair.

============================================ ========== =========== ==========
Grid                                         Cells (mV) SRAMs (mV)  Row ends
============================================ ========== =========== ==========
As built, M5 pairs every 10.8 um             15.6       6.6         10 um
M5 pairs every 5.4 um                        6.0        6.6         4.1 um
and SRAM pairs every 1.08 um                 5.5        3.9         4.1 um
and the M6 pairs moved to the core's edges   4.1        3.9         4.1 um
and the offset and SRAM pairs as built       4.7        2.1         2.9 um
============================================ ========== =========== ==========

The last line is the grid of the floorplan document (section 2.5), with
0.216 um SRAM pairs and an M5 offset of 3.95 um. Its worst cell sits beside
one of the overloaded clock leaves of section 3, which the new layout no
longer has, so the figure of the new layout is sign-off's.

The same solver was run with the feed at the crossings of the top's M7
pairs alone. With the 21.6 um pitch of the top's grid, the pairs miss the
LRB and SDB columns of ``u_slice2``, whose register files then drop about
66 mV. With a pair over each SRAM column the slice drops 4.6 mV. The
floorplan document (section 2.5.1) therefore asks the top for a pair over
every column.

2 Scan ports in the mission modes
=================================

Sign-off gave the lines below in ``func`` and ``mbist`` at SS.

.. code-block:: text

   fail output_setup/func/SS: -0.074582 ns (at least 0),
        u_store_copy.g_entry[6].lo_q[20]$_DFF_P_/QN to scan_out[1]
   fail setup/func/SS: -0.011958 ns (at least 0),
        scan_in[6] to u_store_copy.g_entry[6].lo_q[14]$_DFF_P_/SI

The flow's constraints bounded ``scan_in`` and ``scan_out`` by the shift
period with ``set_max_delay``, so repair never saw their budgets of 580
and 470 ps in ``func`` and ``mbist``, which sign-off applies. The flow now
keeps those budgets on both, and only ``scan_en`` is bounded by the shift
period. The mission budgets are the tighter ones, so repair meets shift
as well.

3 Clock slew at four leaves
===========================

Sign-off gave ``slew/func/TT: 73.189 ps (at most 60),
u_lrb.u_ram_low.pattern_data_q[5]$_DFF_P_/CLK; 120 of 13181 pins over``.
The 120 pins were all the registers of four leaves beside the register
files (``clknet_leaf_48``, ``_63``, ``_104`` and ``_163``), each a BUFx12
with 28 to 32 registers in a box of about 5 by 5 um. Every other register
saw at most 52 ps. Those four leaves were the ones on which the flow had
hung the register files' clock pins (``rclk`` and ``wclk``, 25 fF each),
so each drove 50 fF of SRAM pins on top of about 17 fF of registers. The
cluster size, the wire and the gate's fanout were normal.

After the tree is built, each SRAM now gets a clock buffer of its own, of
the size of the leaf buffer nearest its pins, fed from the net that feeds
that leaf buffer and placed 1.5 um from the SRAM's pin edge. The setting
``SRAM_CLOCK_BUFFERS`` turns this on, so the top, which shares the
script, is unchanged until it sets it too.

4 Results
=========

The slice was laid out twice with the three changes, from the same
placement. The first layout placed each SRAM clock buffer 1.5 um from its
macro. Sign-off then found the worst drop on VSS at that buffer, on the
rail between the LRB column and its first M5 pair.

.. code-block:: text

   ir/VSS.log: Worstcase IR drop: 6.50e-03 V, Percentage drop: 0.93 %
   sram_clock_buffer_1  180.414  36.18  6.500 mV

The second layout places the buffers 3.5 um out, beside that pair. Its
worst drop moved to a register leaf buffer at the same row end (3.7 mV on
VDD). The floorplan check passed at 63.4% utilization in both, and the
router ended with no violation. Setup is the worst over ``func`` and ``mbist`` at SS,
hold the worst at FF, both from sign-off's extraction. The sign-off runs
were ``signoff run signoff/vlsq_slice.toml --only ir,slack,electrical,clocks
-j 2``.

=============================== ==================== ==================== ====================
Item                            Before               First layout         Second layout
=============================== ==================== ==================== ====================
Drop, VDD                       2.22% (15.6 mV)      0.77% (5.4 mV)       0.52% (3.7 mV)
Drop, VSS                       2.21% (15.5 mV)      0.93% (6.5 mV)       0.48% (3.4 mV)
Setup WNS (ps)                  -74.6 (``scan_out``) +2.7                 +4.9
``scan_out`` slack at SS (ps)   -74.6                +104.7               +92.1
``scan_in`` slack at SS (ps)    -12.0                +7.2                 +12.4
Hold WNS at FF (ps)             +6.2                 +10.6                +10.4
Register clock slew at TT (ps)  73.2 (120 over 60)   24.2                 25.9
SRAM clock pin slew at TT (ps)  59.4                 52.9                 54.9
Electrical rules                pass                 pass                 not reported yet
Cells, standard-cell area (um2) 81,254, 11,870       81,724, 11,917       81,276, 11,902
=============================== ==================== ==================== ====================

The tree has six levels where it had five, and its mean arrival at SS
grew from 251 to 271 ps (TT 178 to 194, FF 137 to 149), so the top's clock
trunk must be balanced again against the new views.

5 Not checked
=============

Only the groups above were run on the new layouts. DRC, LVS, equivalence
and the function checks were not rerun. The drop with the top's real feed
was estimated and not measured (floorplan document, section 2.5.1). The
SRAM figures rest on the kit's typical-only views and on the specification's
power estimates, and are estimates.
