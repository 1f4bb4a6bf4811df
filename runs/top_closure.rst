==========================================
Top timing closure and first sign-off run
==========================================

The top was taken through the layout again on the RTL of commit 832652e,
with the slice views written afresh from the routed slice of the same
build. The first layout of this series used the flow as committed
(top-base). The runs that followed mended the faults listed below, each
judged at placement or at the tree stage before the next was started.

1 Ring reset at placement
=========================

The placed setup figure of top-base was -613.0 ps, and every one of the
worst endpoints hung on ``ring_rst_n``.

::

  Startpoint: ring_rst_n (input port)
  Endpoint: u_ring_node.u_ring_reset_sync.meta_q$_DFF_PN0_ (recovery check against ring_clk)
     38.8  124.7  63.0  129.8 ^ load_slew13297/Y (BUFx4f_ASAP7_75t_R)
     36.6  285.9 178.7  426.3 ^ rebuffer5030/Y (BUFx2_ASAP7_75t_R)
     39.3  125.7  64.1  858.6 ^ load_slew13778/Y (BUFx4f_ASAP7_75t_R)
                          1237.2   data arrival time
                          -395.9   slack (VIOLATED)

The pin stood at the south end of the west edge, 460 um from the
synchronizers at the centre. Timing-driven global placement strung
BUFx6f buffers on the net along y = 11 um, over ``u_slice0`` and
``u_slice1``, and legalizing moved them off the slices, which left three
stretches of about 200 um on BUFx2 and BUFx4 drivers. The same net also
reaches ``ring_in_core_pipe_n`` through the reset bypass mux, whose
consensus term the case analysis on ``test_mode`` cannot block (-613.0 ps
there).

The ring clock and reset pins now stand at the north end of the west edge,
beside the spine, and the net gets a chain of five LVT repeaters along the
spine after its placement buffers are taken out. The bound on the reset
ports also ignores the clock latency, as sign-off requires for
asynchronous inputs. Before, it took the 750 ps of the built tree as
extra time after placement, which is why the routed figure (+928.9 ps)
looked so different from the placed one. The ring reset now has +339 ps
at placement.

2 Chains and the centre column
==============================

With the reset out of the way, the placed layout still missed by up to
560 ps on register-to-register paths, set by the spine nets and the TCM
credit nets. Three faults were found in the placed database.

* The spine chains started at the last buffer that timing-driven global
  placement had put on each net, not at the driver. ``vrf_ld_ready`` went
  from the port buffer 38 um east of its pin back to the column's west
  edge, and its chain to ``u_slice0`` carried a 230 um stretch. The
  buffers on the 311 slice nets (2,087 of them) are now taken out before
  the chains are built.
* The legalizer keeps cells of no group out of a group's region. Port
  buffers, chain starts and repair buffers that belonged in the centre
  column were pushed to its edges (88 of the 108 centre port buffers in
  top-base), and each of their nets crossed the edge of the column twice.
  At the tree stage 1,033 nets crossed the column's east edge, and global
  routing stopped at "1352 nets must cross ... 1265 tracks". The column's
  region now holds the top logic in global placement only and is dropped
  before legalizing. 445 nets cross that edge after the change.
* ``vrf_ld_ready`` stood at the east end of the centre row, 57 um further
  from ``u_slice0`` than the port budgets assume. The pin, ``clk`` and
  ``vrf_ld_err`` now take the middle of the row.

The credit nets ran from the south edge under each slice to the credit
registers at the centre on small buffers that repair strung between the
band and the spine (-364 ps at ``u_slice3/tcm_req_credit``). Moving the
credit registers into the band under their slice (top-close-b) met the
ports locally, but the top's tree then had to reach them and its latency
rose from 434 to 666 ps, so that run was dropped. Each credit net now gets
a chain along the band instead.

Setup is repaired once more after detailed placement, against the ideal
clock. The placed figures of the runs compare as follows (SS, estimated
wires, one corner a session, ps).

=========================== ========= ========== ========== ========== ===========
Run                         All       Reg-reg    In-reg     Reg-out    Ring reset
=========================== ========= ========== ========== ========== ===========
top-base                    -613.0    -364.3     -613.0     -85.9      -395.9
Pins, chains, reset chain   -557.8    -557.8     -376.1     -169.8     +230.0
With placement repair       -179.0    -36.2      -179.0     -61.8      +457.2
Credit chains, LVT trunks   -11.6     -5.6       -11.6      +53.3      +472.2
top-close-d                 +8.1      +8.1       +29.5      +42.8      +338.6
=========================== ========= ========== ========== ========== ===========

3 Clock balance after repair
============================

The balancing script (Floorplan, section 3.6) reported every branch within
30 ps, but a fresh session on the same database put the core's registers
100 to 116 ps after the slices'. The pads of each round were stacked on one
spot and measured there, and only the later legalizing spread them over
the dense rows of the column. In top-base this cost every top-to-slice
path about 110 ps (``vrf_ld_ready`` -292.8 ps at the tree stage), and the
tree stage put in 12,653 hold buffers, most of them on the TCM and
register-file outputs, whose minimum delay counts from the core's mean
arrival.

Each round is now legalized before it is measured, the tree is held as
built through the repair, and a third round is padded after it. The slice
trunks take LVT BUFx12f repeaters, which brought the outer slices' pins
from 611 to 511 ps and the balanced arrival from 680 to 590 ps. The tree
stage of the last run reported the branches as below.

=================== ======== ======== ======== ======== ========
Step (ps)           core     u_slice0 u_slice1 u_slice2 u_slice3
=================== ======== ======== ======== ======== ========
Before balancing    408      511      423      422      508
After round 2       561      566      569      567      586
After the repair    561      566      569      567      586
After round 3       584      589      592      590      586
=================== ======== ======== ======== ======== ========

4 Results
=========

The runs of this series are listed below.

============= ================================================ ==========================================
Run           Change                                           Stage reached
============= ================================================ ==========================================
top-base      flow as committed                                tree, then stopped
top-close-a   pins, chains from the drivers, reset chain,      detailed route, stopped at 36 violations
              placement repair, repair buffers joined to the   after global routing left 4,018 tracks
              column's group                                   of overflow
top-close-b   credit registers moved into the band             tree, dropped (latency 666 ps)
top-close-c   credit chains along the band, LVT trunks,        global route, failed at the column's
              balancing rounds legalized                       east edge, then at the band's mouths
top-close-d   column released after global placement, TCM      final database and GDS
              repair buffers joined to the band
============= ================================================ ==========================================

In top-close-c the column's east edge had 1,352 nets to cross against
1,265 tracks. With the column released, the band's mouths at the
column's corners overflowed. The scan pins, which the first new pin order
had put at the south end of the west edge, ran along the band, and they
went back to the north half. The hold buffers of the TCM inputs of
``u_slice1`` and ``u_slice2``, which belong to no group, were legalized
beside the table macros, so that 97 nets crossed the mouth under
``u_slice1`` twice. Every buffer that touches the band's cells or a
slice's TCM pin now joins the band after the tree stage's repair.

The last run (top-close-d) was taken from placement to the final database
and GDS with the flow as it stands now. The figures below are setup at SS
and hold at SS and at FF, each corner in a session of its own with only
that corner's slice view loaded, from extracted wires (``make
coronet_vlsq-timing STAGE=routed``). The last recorded layout of this RTL
(top-832652e) is given for comparison.

=============================== ================== ==================
Item                            top-832652e        top-close-d
=============================== ================== ==================
Placed setup WNS (ps)           -748.8             +8.1
Routed setup WNS, TNS (ps)      -37.3, -2,316      +3.8, 0
Register to register (ps)       -                  +41.1
Port paths, worst (ps)          -37.3              +3.8
``vrf_ld_ready``, u_slice0 (ps) -37.3              +34.3
Routed hold WNS, SS and FF (ps) +6.4 (FF)          +15.1, +4.5
Hold buffers, tree and route    -                  3,686 and 1,579
Global route overflow, last     550                385
Detailed route violations       0                  0
=============================== ================== ==================

The worst routed setup endpoints are now ``tcm_rsp_data`` inputs of
``u_slice0`` (+3.8 ps), whose hold buffers take the setup margin, and the
worst hold endpoint at FF is a scan hop in ``vlsq_dispatch`` (+4.5 ps).
``ring_rst_n`` has +534 ps.

5 Not checked
=============

The runs top-close-a to top-close-c were stopped at the stage named in the
run table, so their routed figures do not exist. The slice views rest on
the slice layout of the same build, and figures that rest on them or on
the SRAMs' typical views are estimates. No ECO stage was needed on the
routed database. Flat timing across both levels was not run on this
layout.

6 Sign-off
==========

A whole sign-off run was started on top-close-d. Its DRC cuts the top
into 294 windows, of which six had finished after 23 minutes (about 10
minutes a window on two jobs), so the run was stopped and the other
groups were run again without ``drc`` (``--out
build/signoff/coronet_vlsq.nodrc``). The first run had already passed
size, structure, design, equiv, placement, grid, rtl and lvs. Bench,
coverage, mutants and gatesim were left to their own runs.

The first run also showed the ring registers clocked by ``clk`` as well
as ``ring_clk`` (-6.2 ns on ``ring_in_valid``, -313 ps of hold in
``func``). The sign-off timer did not take the stop of ``clk`` at the
test clock mux without ``-type clock``. The constraint now names it, and
the second run read it on the same layout, which the layout's own timer
had already timed with ``ring_clk`` alone. The items that still fail are
listed below.

============================== ======================= ===============================================
Item                           Figure                  Cause
============================== ======================= ===============================================
setup, func and mbist          -1,242.8 ps at SS,      ``scan_in`` to the slices' scan inputs and the
                               -377.1 ps at FF         top's first chain flops (69 endpoints). The
                                                       flow bounds the scan ports at the shift period,
                                                       so their 40% budget in the mission modes was
                                                       never repaired.
output setup, func and mbist   -280.8 ps at SS         ``scan_out[7]`` (8 endpoints), same cause
hold and removal, shift and    -420.4 ps at SS,        ``rst_n`` to the ring node's synchronizers, whose
capture                        -190.2 ps at FF         clock comes late through the test clock mux
clock pin slew                 503.4 ps at SS, 320     88 ring node registers behind the test clock
                               allowed                 mux, which drives them with no tree
IR drop                        12.9% (VDD), 11.6%      descriptor table macros, whose grid ends below
                               (VSS), 1.5% allowed     M7, and the centre column's cells at up to 6.3%
crossings, unlisted            40 in func and mbist    the test clock mux is one OA222 whose consensus
                                                       term passes ``clk`` to the ring registers
crossings, reset               24 registers            the credit loop reads the core reset
                                                       synchronizer's output, not a reset register
drc                            not finished            294 windows of about 10 minutes each
============================== ======================= ===============================================

The groups clocks, sdc, constrained, exceptions, levels and goals had not
finished when this record was written.
