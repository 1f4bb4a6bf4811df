============================
Coronet-VLSQ Floorplan
============================

1 Design
========

Coronet-VLSQ is laid out as a strip of 1073.1 by 131.8 um (8.1 to 1)
between the register file on the north side and the TCM crossbar on the
south side. Four copies of the hardened slice, ``vlsq_slice``, stand in a
row on a 4.3 um band above the south edge. ``u_slice0`` and ``u_slice1``
are placed unturned (R0) west of the centre, and ``u_slice2`` and
``u_slice3`` are mirrored (MY) east of it, so that every slice's inner end,
where its control pins are, faces the top logic at the centre. A 27 um
channel along the north edge, the spine, is the only east to west path for
top-level wiring, because a slice blocks M1 to M6 and the top's M7 runs
north to south.

Every size below is derived from the macros' LEF views, the routed area
of the slice, a first placement of each level, and the pin counts and
track pitches of each edge. All positions are in um from the lower left
corner of the level's die. The layouts named in this document are
``slice-lat-a`` and ``top-lat-a``, both built at commit f90b0c3, unless
another run is named.

2 Slice
=======

2.1 Area
--------

The slice is sized from the area of its routed layout, which counts the
standard cells after the scan flops replace plain ones, the well taps,
the port, repair, clock and hold buffers, and the 2,528 um2 of the five
macros. The first outline was sized for 62% from the first synthesis and
placement, and its core was 221.616 by 99.36 um (22,020 um2). The routing
stages then added buffers, and slice-final routed at 65.6% of that core
(14,444 um2), outside the 2 points that the floorplan check allows.

The core was then sized for 62% of the routed area. 14,444 um2 over 0.62
gives 23,297 um2, which at the core height of 99.36 um is 234.47 um wide,
and the width grid of section 2.2 rounded it up to 234.576 um (23,307
um2). The load round-trip cut and the report queue then took registers
out, and the RTL of 64a1377 placed at 59.3% of that core (13,829 um2),
below the 60% that the floorplan check allows after placement.

The core is now sized for 61% of the placed area, which leaves the
routing stages about 2 points before the upper bound: 13,829 um2 over
0.61 gives 22,670 um2, or 228.16 um at 99.36 um, and the width grid gives
227.664 um (22,621 um2), the step below. The utilization of each outline
is listed below.

=============================================== ========== ============= =========== ============
Layout                                          Placed     Routed (um2)  Core (um2)  Routed
=============================================== ========== ============= =========== ============
slice-final, first outline                      -          14,444        22,020      65.6%
RTL of slice-final, second outline              -          14,464        23,307      62.1%
slice-lat-a, load round trip cut                -          14,199        23,307      60.9%
RTL of 64a1377, second outline (CI run)         59.3%      -             23,307      -
slice-outline-b, third outline                  61.1%      14,324        22,621      63.3%
=============================================== ========== ============= =========== ============

The die is 22,975 um2, within the specification's outline goal of
24,100 um2.

2.2 Outline
-----------

The slice keeps the height of the first outline, so the strip stays at
about 8 to 1 (section 3.1) and the slice grows in width alone. Two grids
fix the exact values:

* The core height is a whole number of 0.27 um rows (368 rows).
* The die width is 0.054 um times a number of the form 8m + 4, which makes
  it a whole number of sites and leaves it 24 nm off the 48 nm M5 grid. A
  mirrored copy then puts every slice pin on a top-level M5 track.

The outline is listed below.

============== ======================= =============================
Item           Value (um)              Note
============== ======================= =============================
Die            228.744 x 100.44        0.054 x 4236 wide
Core           0.54 0.54 228.204 99.9  0.54 um margin, 368 rows
============== ======================= =============================

2.3 Macros
----------

The macros stand in three columns with their pin edges toward the logic.
The index buffer is on the outer (west) edge. The store data buffer pair is
on the inner (east) edge, and the load return buffer pair stands 35 um
west of it with its pins facing the SDB, so that the TCM data path,
forwarding and the output queue sit between the two columns. The macros
are listed below.

============================ =================== ========= =========== ============ =========
Instance                     Macro               x         y           Orientation  Pins face
============================ =================== ========= =========== ============ =========
``u_idx.u_ram.u_macro``      fakeram_256x128     0.584     4.8         MY           east
``u_lrb.u_ram_high.u_macro`` fakeregfile_128x64  176.464   4.8         MY           east
``u_lrb.u_ram_low.u_macro``  fakeregfile_128x64  176.464   38.4        MY           east
``u_sdb.u_ram_high.u_macro`` fakeregfile_128x64  219.840   4.8         R0           west
``u_sdb.u_ram_low.u_macro``  fakeregfile_128x64  219.840   38.4        R0           west
============================ =================== ========= =========== ============ =========

A macro's pins are 24 nm wide on M4 along one edge, and they are reached
from M5 tracks 48 nm apart. Each pin edge is therefore put on the 48 nm
grid, which moves the IDX and SDB up to 44 nm off the core edge. They
count as flush, because rows of 0.27 um cannot fit in the gap. The
register files' pins lie 144 nm apart and 24 nm from the macros' own M4
supply rects, so a via dropped onto a pin breaks the spacing rules. An M5
obstruction 72 nm wide over each register file's pin column keeps the
router to planar M4 access. Without it the first slice route ended with
1,560 violations at the two columns, and with it none. The columns
start at 4.8 um, on the M4 track grid, and leave a 4.26 um band of rows
under them for the TCM wires from the south pins. A keep-out of 1 um
around each macro holds no rows. Row pieces shorter than 14 um are dropped,
because they would get no well tap. No soft blockage is used at either
level, because the port buffers that the placer puts in the band and the
spine must be free to sit beside their pins.

2.4 Pins
--------

Every signal pin is on M5 at the north or south edge. Pins keep clear of
the M5 supply pairs, which take 0.31 um in every 5.4 um, and are spread
evenly over the free tracks of their range. The rows are set from the die
width, so that the control and load rows keep their length at the inner
end and the store data row takes the rest of the edge. The rows are listed
below.

=================================== ====== =============== ===== ================
Group                               Edge   x range         Pins  Mean pitch (um)
=================================== ====== =============== ===== ================
``vrf_st_data``                     north  1.0 to 105.7    128   0.82
``vrf_ld_*``                        north  105.7 to 145.7  146   0.27
``ctl_*``, ``sts_*``, clock, test   north  145.7 to 234.7  293   0.30
``tcm_*``                           south  19.3 to 234.7   616   0.35
=================================== ====== =============== ===== ================

The control row also holds ``clk`` (at x = 160.6 um), ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. It takes the
inner 90 um of the edge, because the top's control wires turn down from
the spine into it (section 3.1).

The TCM row starts east of the index buffer. Because all four copies share
one abstract, every copy has the same pin positions in its own frame.

2.5 Supply grid
---------------

The slice's grid ends on M6, whose straps are the slice's supply pins. It
is sized from the current that it carries at the typical corner in the
power workload. The standard cells draw 31 mW, which is 44 mA on each
supply net or 2.3 uA per um2 of rows on average, and the densest rows (the
clock leaves and the port registers) draw about three times that. Each
register file draws 11.5 mW (16.4 mA) from its own 8.36 by 33.6 um, which
is its Liberty power with the specification's estimate of 5 mW on top, and
the index buffer draws 7.3 mW. The SRAM figures are estimates.

The resistances that set the grid are listed below, with the kit's sheet
resistances that sign-off uses.

=============================== ============== ======================================
Element                         Resistance     Consequence
=============================== ============== ======================================
M1 and M2 rails, in parallel    28 ohm/um      A rail may run at most a few um from
                                               an M5 strap
M5 strap, 0.12 um               3.9 ohm/um     M6 straps cross it every 10.8 um
V5 cut                          11.8 ohm       A register file needs dozens of cuts
                                               to M6
M6 strap, 0.288 um              1.3 ohm/um     Fed from the top's M7 (section 3.4)
=============================== ============== ======================================

A rail between two M5 pairs 10.8 um apart drops about 1.5 mV in the
densest rows. Beside a macro the rows end at the macro's keep-out, and a
rail that ends there is fed from one side only. At a pitch of 10.8 um such
a rail runs up to 10 um from its strap, and the first layout dropped
15.6 mV (2.2%) there beside a clock leaf buffer. The M5 pairs are
therefore 5.4 um apart, and their offset of 3.95 um leaves every row end
beside a macro within 2.9 um of a pair (0.4 mV in the densest rows). Over
a register file, seven pairs of 0.216 um straps every 1.08 um meet each M6
strap with four cuts a net, so that the file's via resistance to M6 is
0.14 ohm, against 0.49 ohm with four pairs of 0.12 um straps. The first and
last M6 pairs lie within 1.5 um of the core's edges, so that no band of
rows hangs on M5 alone. The layers are listed below.

======= ============ ============= ========= ====================================
Layer   Width (um)   Pitch (um)    Offset    Role
======= ============ ============= ========= ====================================
M1, M2  0.018        0.54          rows      Rails along every row
M5      0.12         5.4 (pair)    3.95      Straps, VDD and VSS 0.072 um apart
M6      0.288        10.8 (pair)   0.7       Straps, each pin cut into 20 shapes
M5      0.216        1.08 (pair)   0.7       Over each SRAM, joined to its M4 pins
======= ============ ============= ========= ====================================

The grid takes 5.8% of the M5 tracks and 6.2% of the M6 tracks outside the
macros. Over the macros, where no signal needs M5, the pairs take 47% of it.

The slice's share of the static drop is 1.0%. It is measured by sign-off
with the SRAM power estimates of 5 mW for each 1R1W macro and 4 mW for the
IDX, and with every M6 pin shape as an ideal feed.

2.5.1 Feed from the top
^^^^^^^^^^^^^^^^^^^^^^^

In the strip, current reaches an M6 strap only where a pair of the top's
M7 straps crosses it. A register file's 16.4 mA cannot run sideways along
M6 to a distant M7 pair: with the feed 10 to 18 um away, the two SDB files
drop about 66 mV, and no width of M6 that fits the slice mends that.

After the grid is built, the pin on each M6 strap is cut into 20 equal
shapes of 11.728 um along it, and the strap itself stays whole. The top's
drop analysis draws a hardened block's current from the middle of each of
its pin shapes. With one shape a strap, all of a slice's current entered
on its centre line, and the sign-off of top-fix-c read 5.12% of drop on
VDD and 4.95% on VSS there. The top puts an M7 pair over the middle of
every shape column (section 3.4.1), so that a slice is fed every
11.728 um across its width and the analysis draws its current where it is
fed. The abstract holds 400 shapes, 20 on each of the ten M6 straps of
each net.

The SRAM columns and the middles of the shape columns nearest to them are
listed below in the slice's own frame. In a mirrored copy, x counts west
from the copy's east edge.

=================== ================= ============ ======= ======================
Column              x range (um)      Current (mA) Macros  Shape middles (um)
=================== ================= ============ ======= ======================
IDX                 0.6 to 17.3       10.5         1       6.4, 18.1
LRB                 183.4 to 191.7    32.8         2       182.3, 194.1
SDB                 226.8 to 235.1    32.8         2       229.3
=================== ================= ============ ======= ======================

The IDX and SDB have a pair over them. The LRB stands between two pairs,
about 1.0 um west and 2.3 um east of its edges. The drop inside a
copy with this feed has not been estimated, because sign-off measures the
slice with every pin shape as an ideal feed, and the top's analysis takes
a slice by its pins.

2.6 Clock
---------

The slice's clock tree is built from the ``clk`` pin over the registers
alone. The SRAM clock pins are taken off the clock net before the tree is
built. Left on the net, they would get a macro tree of their own, clocked
ahead of the registers around them, which costs hold buffers on every SRAM
input.

After the tree is built, each SRAM gets a clock buffer of its own, because
an SRAM clock pin loads 25 fF, as much as 40 register clock pins, and a
register file has two. Hung on a register leaf, they tripled its load, and
the 120 registers on the four leaves that held them in the first layout saw
73 ps of clock slew at TT against the limit of 60 ps. The buffer has the
size of the leaf buffer of the nearest register that the clock reaches
without a clock gate, and it is fed from the net that feeds that leaf
buffer, so that it arrives with the registers around it. It is placed
3.5 um from the SRAM's pin edge, beside the first M5 pair past the keep-out
(section 2.5), because its 48 uA dropped 6.5 mV at the end of a rail fed
from one side, 1.5 um from the edge. The tree's figures at placement are
listed below (SS, estimated wires).

=============================== ================
Item                            Value
=============================== ================
Registers on the tree           12,684
SRAM clock buffers              5
Levels                          6
Latency                         304 to 332 ps
Skew                            28 ps
Largest slew at a register      40 ps
=============================== ================

3 Top
=====

3.1 Outline
-----------

The strip's height is the south band, one slice and the spine, and its
width is the row of slices, channels and bands. The top logic was sized
at 45,970 cells (14,502 flops) and 9,671 um2 of cells at placement. At
commit f90b0c3 it has 50,811 cells (15,407 registers). The centre is made
130 um wide, wider than the plan's 110 um for 32,000 cells, so that the
centre column (130 by 130.7 um, the descriptor table aside) held the first
estimate of the top logic at about 58%. The pieces are listed below from
west to east.

=================== =========== ============ =======================================
Piece               x (um)      Width (um)   Note
=================== =========== ============ =======================================
West port band      0           6.048        ring in, scan and test pins
``u_slice0`` (R0)   6.048       228.744
Channel             234.792     7.992        no cells, no rows
``u_slice1`` (R0)   242.784     228.744
Top core            471.528     130.008      logic and the descriptor table
``u_slice2`` (MY)   601.536     228.744
Channel             830.280     7.992        no cells, no rows
``u_slice3`` (MY)   838.272     228.744
East port band      1067.016    6.072        ring out pins
=================== =========== ============ =======================================

Every slice's lower left corner is on the 48 nm M5 grid. With the slice's
width 24 nm off that grid, the channels are 7.992 um and the centre 130.008
um wide. The slices stand at y = 4.32 um, above a band of 14 rows for the
TCM port buffers, and end at 104.76 um.

The spine carries every control, status, scan and clock wire between the
centre and the slices. Above ``u_slice1`` and ``u_slice2`` it holds those
of two slices, about 600 horizontal wires, against about 370 M4 and 280
M6 tracks in the plan's 18 um. The first global route of the top, with an
18.09 um spine, failed with 199% demand at the inner ends of ``u_slice1``
and ``u_slice2``. The spine is therefore 27 um high, which keeps the strip
at about 8 to 1. The outline is listed below. The die is 141,390 um2,
within the specification's outline goal of 147,000 um2.

============== ========================== =============================
Item           Value (um)                 Note
============== ========================== =============================
Die            1073.088 x 131.76          8.14 to 1
Core           0.54 0.54 1072.548 131.22  0.54 um margin, 484 rows
============== ========================== =============================

3.2 Macros
----------

Every cell of the top's netlist is held to the centre column by an
inclusive region during global placement. Left free in the first
placement, the top logic spread along the spine, and its nets back to the
centre had to cross the spine beside ``u_slice2`` on 1,302 wires against
1,144 tracks. The region is dropped once global placement is done,
because the legalizer keeps every cell of no group out of a group's
region. Port buffers, spine repeaters and repair buffers that belonged in
the column were otherwise pushed to its edges, and so many of their nets
crossed the column's edge twice that global routing found 1,352 nets for
1,265 tracks at its east edge. Without the region 445 nets cross there.

The two descriptor table macros (fakeregfile_64x64) stand on the centre's
south edge, where there are no pins, at y = 0.576 um on the M4 track grid.
Each stands 1 um from the inner end of a slice with its pins facing the
centre. ``u_desc_table.u_ram_low.u_macro`` is mirrored at x = 486.352 with
its pins facing east, and ``u_desc_table.u_ram_high.u_macro`` is unturned
at x = 606.000 with its pins facing west. A hard placement blockage covers
each channel between neighbouring slices.

The band under the slices is kept for the TCM port buffers. After global
placement it becomes an exclusive region that holds only the cells on the
``tcmN_*`` nets, and global routing keeps a tenth of its horizontal tracks
(M2, M4 and M6), so that no other wire runs along it. The first layouts
left it open. Tie cells and hold buffers of the descriptor tables, the
buffers of ``scan_en`` and ``ring_rst_n``, and the wires from the west
edge's ring, scan and test pins then took the band as the straightest way
to the centre and crowded its mouth at the inner end of ``u_slice1``,
where the router left 235 violations between x = 438 and 460 um. Turning
the tables to face the centre kept their ties out of the band, but the
west edge's nets still squeezed through the 1 um gap between ``u_slice1``
and the table, with 149 violations there after 8 passes of detailed
routing. With the band kept for the port buffers the top routed without a
violation.

The request credit nets of each TCM port also run along the band. The
port's credit pin (``tcmN_req_credit``) and slice N's credit input lie on
the south edge under slice N, and the credit registers at the centre, up
to 430 um away. Placement's repair strung small buffers on these nets
between the spine and the band, and they missed setup by up to 630 ps at
placement. Each of the eight nets gets a chain of LVT BUFx12f repeaters
every 100 um at most along the middle of the band, and the repeaters join
the band's group. With the registers themselves moved into the band, the
top's tree had to reach them and its latency rose from 434 to 666 ps, so
the registers stay at the centre.

3.3 Pins
--------

Each register-file bit and each TCM pin of the top is put on the free M5
track nearest the slice pin that it feeds, so that the wire between them
runs straight across the spine or the south band. In the first placement
every such pin lies within 0.53 um of its slice pin in x, 18 nm on
average. The rows are listed below.

=============================== ====== ==================== ==========
Group                           Edge   Place                Pins
=============================== ====== ==================== ==========
Register-file bits of slice N   north  over slice N         272 each
Dispatch and handshakes         north  centre               108
``tcmN_*``                      south  under slice N        616 each
Ring input and test             west   M4, whole edge       157
``ring_out_*``                  east   M4, middle 10 um     9
=============================== ====== ==================== ==========

The register-file bits of slice N are ``vrf_st_data``, ``vrf_ld_data``
and ``vrf_ld_be`` bits 128N to 128N + 127 (16N to 16N + 15 for the byte
enables). The centre row holds ``disp_*``, ``vrf_st_valid``,
``vrf_st_ready``, ``vrf_ld_valid``, ``vrf_ld_ready``, ``vrf_ld_vreg``,
``vrf_ld_err``, ``clk`` and ``rst_n``. ``vrf_ld_ready``, ``clk`` and
``vrf_ld_err``, which reach all four slices, stand in the middle of the
row at x = 536.0 to 538.2 um, halfway between the outer slices' pins. At
the row's east end, as first placed, ``vrf_ld_ready`` was 57 um further
from ``u_slice0`` than the port budgets assume.

The west edge holds, from north to south, ``ring_clk``, ``ring_rst_n``,
``scan_out``, ``scan_in``, ``test_mode``, ``scan_en``, ``ring_in_data``
and ``ring_in_valid``. The ring clock and reset stand at the north end
beside the spine, the only way east. At the south end, placement strung
the reset's buffers over the rows under ``u_slice0`` and it missed its
bound by 396 ps. The scan pins stay in the north half, because from the
south end their straight way to the centre runs along the band under the
slices, where global routing could not fit them.

3.4 Supply grid
---------------

The top's grid reaches the slices' M6 pins from M7 and is fed from M9. A
slice takes current only where an M7 pair crosses its M6 pin shapes, so
besides the regular pairs every pin shape column of every slice copy has a
pair of its own (section 3.4.1). The top's own cells and the descriptor
table draw 46.2 mW in the power workload, with the specification's SRAM
estimate. Nine tenths of it is drawn in the centre column, which has a
denser grid (section 3.4.2). The layers are listed below.

======= ============ ============= ========= ========================================
Layer   Width (um)   Pitch (um)    Offset    Role
======= ============ ============= ========= ========================================
M1, M2  0.018        0.54          rows      Rails along every row
M5      0.12         10.8 (pair)   5.4       Straps in the top's own rows
M5      0.12         one pair      0.5 out   Beside each macro edge that faces the
                                             top's rows (section 3.4.3)
M6      0.288        10.8 (pair)   2.7       Straps in the top's own rows
M7      0.544        21.6 (pair)   3.0       Straps over the whole strip, joined to
                                             slice M6 pins
M7      0.544        one pair      centred   Over each slice pin shape column
M7      0.544        21.6 (pair)   13.8      Centre column only, midway between the
                                             regular pairs
M8      2.0          6.0 (pair)    4.0       Mesh over the whole strip
M9      1.7          5.4 (pair)    10.0      Mesh over the whole strip, bumps over
                                             every eighth pair (section 3.4.4)
======= ============ ============= ========= ========================================

Every M7 pair is a VSS strap and a VDD strap 0.256 um apart (1.344 um in
all), and runs between the outer M8 pairs like the regular ones. M8 and
M9 carry no signals, so they are made as dense as the kit allows. Its
rules ask for 1 um between straps of 1 um and wider, so M8 takes 2.0 um
straps at 6.0 um, and M9 1.7 um straps at the 5.4 um pitch of the bump
columns. The vias
from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of
0.114 um, because the default cut spacing breaks the kit's rules there.
The top's share of the static drop is 1.5%.

The router's check of top-lat-a finds no violation with this grid. The
sign-off deck has not yet seen the wider M8 and M9 or the added M5 and M7
pairs.

3.4.1 Pairs over the slice pin shapes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid script reads the M6 shapes of the VDD pin from the slice
abstract, which gives the 20 shape columns of section 2.5.1 in the
slice's frame. It finds the slice copies by their master, maps every
column into the die with the copy's outline and orientation (mirrored for
``u_slice2`` and ``u_slice3``), and centres a pair on the column's middle.
A regular pair stands in for it when its centre is within 1 um of that
middle. An added strap keeps at least 1 um (about 15 M7 tracks) from every
regular strap, and the script stops with an error if a column has no such
room, or if the abstract holds fewer than two columns. Of the 80 columns
of the four copies, 73 get a pair of their own and 7 are covered by
regular pairs. Each pair meets the ten shapes of each net in its column.

These pairs replace the earlier pairs over each SRAM column and over the
middle of each copy. Every SRAM column now has a pair over it, or one
within 2.4 um of each of its edges (section 2.5.1), and the slice's
current is drawn where it is fed.

3.4.2 Centre column and descriptor table
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first grid of the top had M7 pairs every 21.6 um and M8 and M9 at
21.6 and 43.2 um, and sign-off measured a drop of 90.6 mV (12.9%) on VDD
and 81.4 mV (11.6%) on VSS, both at ``u_desc_table.u_ram_low.u_macro``.
Each descriptor table macro draws 11.5 mW (16.4 mA a net) from its 8.36
by 28 um, which is its Liberty power with the specification's estimate of
5 mW on top. Its grid ended on M5, with no M7 strap over the macro, so the
current ran along the core's M6 straps to the nearest M7 pair about 10 um
away. The cells of the centre column reached 6.3% through M7 and M8 straps
21.6 um apart and M9 straps 43.2 um apart.

Each table now has a grid of its own up to M7, joined to the M8 mesh
above it. The macro's M4 supply pins are crossed by M5 pairs every
1.08 um, as over the slice's register files (section 2.5), and these meet
M6 pairs every 1.08 um and four M7 pairs across the macro's width. In the
centre column a second M7 pair stands midway between the regular ones, so
that no point of an M6 strap there is more than 5.4 um from an M7 pair.
Six such pairs fit between 471.528 and 601.536 um. The table grid is
listed below, with offsets from the macro's lower left corner.

======= ============ ============= ========= ====================================
Layer   Width (um)   Pitch (um)    Offset    Role
======= ============ ============= ========= ====================================
M5      0.216        1.08 (pair)   0.6       Joined to the M4 supply pins
M6      0.288        1.08 (pair)   0.9       Joined to M5 and M7
M7      0.544        2.09 (pair)   0.5       Four pairs, joined to M6 and to the M8 mesh
======= ============ ============= ========= ====================================

In the centre column the M7 pairs take 12% of the M7 tracks, against 6%
elsewhere. Pairs every 5.4 um in the centre lowered the worst drop there by
only 0.7 mV, so they were not kept.

3.4.3 Pairs beside the macro edges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A row of the top that ends at a slice or a table is fed by its rails from
one side only. With an ideal feed at every M9 strap, the cells in the last
10 um of the centre column beside ``u_slice2`` and in its south corners
beside the tables still dropped 9 to 11 mV. An M5 pair therefore stands
0.5 um beside each macro edge that faces the top's own rows, which is
wherever the next macro or the core's edge lies more than a channel
(10 um) away. Another macro closes an edge when it lies within a channel
of it along at least half of the edge's length. Four edges qualify: the
inner edges of the two tables and the centre-facing edges of ``u_slice1``
and ``u_slice2``. The channels between neighbouring slices and the port
bands get no pair.

3.4.4 Bumps and feed points
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is fed from 16 um bumps on the M9 straps. A bump covers three
straps of its rail, the one under its centre and one on each side, and
the drop analysis takes it as five feed points 4 um apart along each of
them. A single point a bump overstated the drop in M9. Bump columns lie
over every eighth M9 pair, 43.2 um apart, in two rows along the strip at
y = 33.0 and 98.76 um (a quarter and three quarters of the height). In
each row the bumps alternate between the rails from one column to the
next, and the north row is the opposite of the south row, so that each
rail has a bump in every column.

The centre column draws nine tenths of the top's own power, and with the
slices' pins cut its drop became the largest of the strip. With an ideal
feed at every M9 strap it read 1.07%, and most of the rest was the spread
of each bump's current through M9 and M8. Over the centre column and half
a column beyond it (four columns), a middle row at y = 65.88 um therefore
takes the rail that the south row lacks in each column, and between these
columns the south row gets a VDD bump and the north row a VSS bump at half
the pitch. The columns are placed so that one of these half-pitch bumps
stands over the middle of the centre column. On the earlier outline the
columns started at the first M9 pair, and when the centre column moved
13.8 um west with the narrower slices, the VDD bump nearest the west
descriptor table moved from 25 to 38 um away. The bumps are listed below by
rail, with the M9 strap under each bump's centre.

====== ======= ================== ======================================== =======
Rail   Row     Row y (um)         Strap x (um)                             Bumps
====== ======= ================== ======================================== =======
VDD    south   33.0 (25 to 41)    41.09 + 86.4k, k = 0 to 11               12
VDD    south   33.0               494.69, 537.89, 581.09 (half pitch)      3
VDD    north   98.76 (90.76 to    84.29 + 86.4k, k = 0 to 11               12
               106.76)
VDD    middle  65.88 (57.88 to    516.29, 602.69                           2
               73.88)
VSS    north   98.76              38.39 + 86.4k, k = 0 to 11               12
VSS    north   98.76              491.99, 535.19, 578.39 (half pitch)      3
VSS    south   33.0               81.59 + 86.4k, k = 0 to 11               12
VSS    middle  65.88              470.39, 556.79                           2
====== ======= ================== ======================================== =======

Each rail has 29 bumps and 435 feed points.
``scripts/bump_plan.py`` computes the plan from the outlines in the flow
settings and writes the feed points into the top's sign-off configuration
(``[power] sources``). With ``--check`` it only compares them and fails on
a difference.

3.4.5 Estimated drop
^^^^^^^^^^^^^^^^^^^^

Each change above was estimated with the layout tool's static solver on
the routed layout of top-fix-c, with its grid rebuilt by the grid script
and with the instance powers, layer resistances and feed points of that
run's sign-off. With the unchanged grid the solver reproduces sign-off's
5.12% on VDD. The last row was estimated on a routed layout of the new
outline, with the same instance powers. The figures are estimates,
because they rest on the specification's SRAM power estimates and on the
instance powers of the earlier netlist. The worst drop after each change
is listed below in % of 0.7 V.

================================================================ ==================
Grid and feed                                                    Drop (%)
================================================================ ==================
Grid of top-fix-c, one pin shape a slice strap                   5.12 VDD, 4.95 VSS
Slice pins cut into 10 shapes along each strap                   2.65
An M7 pair over the middle of every shape column                 2.24
Each bump fed over three M9 straps of its rail                   1.84
20 shapes, M5 pairs beside the macro edges                       1.72
As above, fed at every M9 strap of the rail (ideal feed)         1.07
Centre bumps, M8 2.0 um and M9 1.7 um, new outline               1.26 VDD, 1.37 VSS
================================================================ ==================

The intermediate rows give VDD. The last row is within the top's share of
1.5% on both rails. The figures of record are sign-off's on the release
layout, 1.09% on VDD and 1.27% on VSS with each slice's current from its
own run (top-release-b, commit 7bf0727; Coronet-VLSQ Integration Notes,
section 8.3).

3.5 Slice views
---------------

The top places the slice by its abstract, which holds the outline, the
pins, blockages over M1 to M6 and the M6 supply pins. Its timing comes
from one Liberty view a corner (slow, typical and fast), each written in a
session of its own from the routed slice with extracted wires and a
propagated clock, so that the view carries the slice's clock latency. The
same sessions write the mean clock arrival at the slice's registers, which
the top's clock trunk is balanced against. The views are kept in
``build/vlsq_slice/abstract/``, where sign-off reads them too. The
latencies of slice-order-a are listed below.

=========== ======================
Corner      Mean arrival (ps)
=========== ======================
SS          264.6
TT          189.0
FF          145.8
=========== ======================

3.6 Clock
---------

The top's clock is split at the ``clk`` pin into the tree of the top's
own registers and one trunk for each slice. Left to itself, the tree
builder put every slice on one macro tree along the spine, 88 levels deep,
with a leaf of 1.7 ns to the slices. The slice and SRAM clock pins are therefore taken
off the clock net before the tree is built, the tree is built over the
top's registers in the centre column, and each slice then gets a trunk of
repeaters every 100 um at most along the middle of the spine, ending just
above its clock pin. Each descriptor table macro then gets a clock buffer
of its own, placed and fed as in the slice (section 2.6). Its two clock
pins take 50 fF, as much as 80 registers, and hung on a leaf of 20
registers in top-fix-c they saw 90.7 ps of slew at TT against the limit of
60 ps.

The trunks take LVT BUFx12f repeaters. With the tree's own RVT buffer the
trunk to an outer slice took 356 ps, and every other branch had to be
padded to it.

Every branch, the core's included, has a trunk of the same length and the
same number of repeaters, that of the outer slices (377 um, four
repeaters), behind one buffer beside the clock pin. An inner slice's trunk
runs along the spine beyond its clock pin and back, and the core's runs
east and back to the root of its tree. Up to top-lat-a only the slices had
trunks, and the core's tree was padded to them with RVT BUFx2 cells. The
branches then met at SS, but a wire-led trunk slows by about a third from
FF to SS and a small RVT buffer by 2.4 times, so at FF the core's
registers arrived about 70 ps before the outer slices' registers. The
top's hold repair then padded the TCM and register-file inputs of the
outer slices, and those pads cost up to 44 ps of their budgets at SS
(``Coronet-VLSQ Slice Port Budgets``, section 4). With trunks of one
kind the branches differ only in their last pads and in their own trees,
which keep the same threshold.

The branches are then balanced at SS. A slice's arrival is the arrival at
its clock pin plus the slice's own mean latency (section 3.5). Every
branch that arrives early is delayed to the latest by small buffers ahead
of its last trunk buffer, or ahead of the register tree's root. Each round
of pads is legalized before it is measured, because a round measured with
its pads stacked on one spot read 100 ps short once they were spread over
the rows. The tree is then held as built through the repair that follows,
and a third round pads what the repair moved. The arrivals at FF are
logged after the last round, with the slice's fast latency. The figures
of the built tree in top-clock-i are listed below (estimated wires).

===================================== ==================================
Item                                  Value
===================================== ==================================
Trunk repeaters (every branch)        4 over 377 um, one root buffer
Arrivals before balancing, SS         core 490, slices 465 to 480 ps
Pads                                  6 on the slices, 1 on the core
Arrivals after balancing, SS          core 518, slices 512 to 523 ps
Arrivals after balancing, FF          core 305, slices 306 to 308 ps
===================================== ==================================

3.6.1 Ring clock
^^^^^^^^^^^^^^^^

The ring node's 84 registers are clocked from the test clock mux, an
OA222x2 that passes ``ring_clk`` in the mission modes and ``clk`` in
``shift`` and ``capture``. The tree builder stops at the mux, which then
drove every ring register itself, with a clock slew of 503 ps at SS. After
the core tree is built, the mux drives one BUFx6f beside it, and that
buffer drives two BUFx12f leaves. The registers are split in two by x,
and each leaf is placed at the middle of its half.

In ``shift`` and ``capture`` the ring registers share ``clk`` with the
core, so they must arrive with the core's registers. The flow's
constraints stop ``clk`` at the mux, so the delay through the mux and the
leaves is measured on ``ring_clk`` and added to the ``clk`` arrival at the
mux's clock pins. Those pins are moved up the core tree one level at a
time while the ring arrives more than 10 ps after the core's mean, and
are then padded with BUFx2 cells while it arrives more than 12 ps before
it. A pad that moves the ring further from the mean is taken out again.

Sign-off's timing of the routed top in ``shift`` is listed below, before
and after the ring tree, for the same placement. The figures for
``capture`` are the same. The slews after the change were measured with
the layout's own extraction, and sign-off finds no ring clock pin over the
320 ps limit at any corner.

========================================================= ============ ============
Item                                                      Before (ps)  After (ps)
========================================================= ============ ============
Ring clock pin slew, SS                                   503.4        62.7
Ring clock pin slew, TT                                   354.4        51.4
Ring clock pin slew, FF                                   -            47.1
Removal, ``rst_n`` to ``u_core_in_ring_sync``, SS         -420.4       -117.5
Removal, ``rst_n`` to ``u_core_in_ring_sync``, FF         -190.2       -64.1
Removal, ``ring_rst_n`` to ``u_ring_reset_sync``, SS      -162.1       +104.9
Hold, ``rst_n`` to ``core_in_ring_pipe_n``, SS            -340.5       -51.0
Hold, ``rst_n`` to ``core_in_ring_pipe_n``, FF            -148.4       -27.0
Hold, core registers to ring registers, SS                -314.8       +6.4
Hold, core registers to ring registers, FF                -154.1       -7.1
Core to ring endpoints that miss hold, FF                 34           20
========================================================= ============ ============

The remaining misses have two causes. The ring registers still arrive
about 40 ps after the core's mean in ``shift``, because the mux's clock
arc under ``test_mode`` high is slower than its ``ring_clk`` arc, by
which the flow measures it. The paths from ``rst_n`` are also shorter
than the removal and hold times with the 5% derates on the unshared
part of the tree, and the flow does not repair them, because its
constraints give the reset ports no hold check. The core's own reset
synchronizer misses removal in ``shift`` for the same reason (-73.6 ps
at SS).

3.7 Spine repeaters
-------------------

Every net between the top core and a slice pin of ``ctl_*``, ``rst_n``,
``sts_*``, ``vrf_ld_ready`` and ``vrf_ld_err`` gets a chain of BUFx12f
repeaters along the spine right after global placement, with at most
100 um between repeaters, as the port budgets assume. A net to the slices
gets one chain on each side of its driver, out to its farthest slice pin,
and the nearer slice on that side taps the chain where it passes. A net
from a slice starts its chain at the slice pin and ends it beside the
top's loads. ``vrf_ld_ready`` and ``vrf_ld_err`` take SLVT repeaters and
the rest LVT. The chains are spread over the spine's rows, one row a net,
and repair leaves them as they are.

Timing-driven global placement has already strung buffers of its own on
these nets by then, and a chain built from the last of them started
wherever placement had left it. The buffers between a driver and its
slice pins are therefore taken out first (about 2,100 on 311 nets), so
that each chain starts at the real driver. Port buffers stay. The port
buffer of ``vrf_ld_ready`` drives both of its chains and is put beside
its pin as an SLVT BUFx12f.

``ring_rst_n`` gets a chain of its own from its pin on the west edge to
its synchronizers at the centre (five LVT repeaters over 460 um), after
the buffers that placement put on it, its port buffer included, are
taken out.

``scan_en`` is left to the placement's repair, which buffers it for slew
and load. A tree of its own was tried and cost setup and hold (record
"Top spine repeaters and scan hold").

3.8 Placement repair
--------------------

Placement itself buffers only for slew and load, and the first placed
layouts of the restructured top missed setup by 150 to 630 ps on the
dispatch inputs and the credit nets, so that the placed figures said
little about the tree stage's starting point. Setup is therefore repaired
once more after detailed placement, against the ideal clock, which the
balanced tree of section 3.6 reproduces. Hold is left to the tree stage.

4 Scan
======

Plain flops are replaced by scan flops right after the floorplan, with
their names kept. DFFHQNxN becomes SDFHxN, which has the same inverted
output, so the function is unchanged with ``scan_en`` low. Flops with an
asynchronous reset (the reset synchronizers) have no scan twin and stay
out of the chains. A clock gate whose test enable is tied low is given
``scan_en``.

After a first global placement the flops are cut into equal stripes by x,
one a chain. Each chain runs down the west half of its stripe and back up
the east half, so that it starts and ends near the north edge. At the top,
each half keeps the flops of one clock net together (those of one clock
gate, or the free clock's), because the tree is balanced at SS alone and
the gated branches arrive about 58 ps after the free ones at FF. Chains
that hopped between them by location needed hold buffers on most hops. A chain
never ends on the first stage of a synchronizer (a register named
``meta_q``, or one whose D comes straight from a flop on another clock
net). The chains found at placement in slice-lat-a and top-lat-a are
listed below.

============= ======= ============ ============== ===========
Level         Chains  Scan flops   Chain length   Spread
============= ======= ============ ============== ===========
vlsq_slice    16      12,684       792 to 793     0.1%
coronet_vlsq  8       15,399       1924 to 1925   0.1%
============= ======= ============ ============== ===========

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]`` at each level.
The chain definitions, one line for each flop with its chain and
position, are written by the stitching script and kept in
``flow/vlsq_slice/scan_chains.txt`` and ``flow/coronet_vlsq/scan_chains.txt``.

5 Checks
========

``scripts/check_floorplan.py`` reads a level's placed DEF and its flow
settings and fails on any of the rules below. It also fails when a file
cannot be read or a master has no LEF size.

============================== =================================================================
Rule                           Limit
============================== =================================================================
Outline                        Die and core equal ``DIE_AREA`` and ``CORE_AREA`` of the settings
Slice utilization              Cells, taps and macros over the core: 62% within 2 points
Channels (top)                 At most 10 um wide, no cells, a hard blockage over each
Keep-out                       No cell within the row halo (1 um) of a macro
Macro orientation              Pin edges as in sections 2.3 and 3.2 (table pins facing the centre),
                               flush edges within 50 nm
Slice orientation (top)        R0, R0, MY, MY from west to east
Pin sides                      Groups as in sections 2.4 and 3.3
Scan                           16 chains in the slice and 8 at the top, traced from ``scan_in``
                               to ``scan_out``, lengths within 10%, as in the chain definitions
Routing layers                 Signal pins and ``MAX_ROUTING_LAYER`` up to M6 (slice) or M7
                               (top), supply grid up to M6 (slice) or M9 (top)
============================== =================================================================

``make check-floorplan`` runs it on both placed levels, and ``make
check-floorplan-selftest`` feeds it a copy of the placed slice with the
index buffer turned to R0 and one TCM pin moved to the north edge, which
must fail.
