==============================
Setup ECO on the routed top
==============================

The routed top of the final pass (record "First full pass on the frozen
RTL", section 4) missed setup at SS by 25.0 ps. The ECO stage
(``flow/coronet_vlsq/eco.tcl``, ``make coronet_vlsq-eco``) was developed
and run on a copy of that routed database, with the slice views of the
same build.

1 Failing paths
===============

All 150 failing endpoints were inputs of ``u_slice0``, the westmost copy:
66 of ``vrf_st_data``, 79 of ``tcm_rsp_data`` and 5 of ``tcm_rsp_tag``.
Each path runs from the port through its input buffer and up to six hold
buffers (BUFx2 and BUFx4, RVT) into the slice pin. The worst one is shown below (SS, extracted wires).

.. code-block:: text

   340.0  969.7 v input external delay
    44.0 1017.4 v input742/Y (BUFx4_ASAP7_75t_R)
    41.9 1059.3 v hold18042/Y (BUFx4_ASAP7_75t_R)
    40.7 1100.0 v hold18043/Y (BUFx4_ASAP7_75t_R)
    29.9 1129.9 v hold18044/Y (BUFx2_ASAP7_75t_R)
    39.6 1169.5 v hold21531/Y (BUFx4_ASAP7_75t_R)
    30.2 1199.7 v hold23348/Y (BUFx2_ASAP7_75t_R)
    39.8 1239.5 v hold21532/Y (BUFx4_ASAP7_75t_R)
         1105.5 ^ u_slice0/clk (vlsq_slice)
   109.1 1214.6   library setup time
         -25.0    slack (VIOLATED)

Hold at FF on the inputs of ``u_slice0`` had at least 44 ps to spare
(72.1 ps on the path above), so the buffers hold more delay than hold
needs.

2 Change
========

A buffer on a late path takes the next faster threshold of the same
footprint (RVT to LVT, LVT to SLVT). The variants differ only in their
implant layers, so every pin stays where it was and no wire is touched.
On BUFx4 the swap gains about 10 ps at SS and costs about 2.7 ps of hold
at FF. The script takes the slowest buffer on the worst path to each
endpoint under 10 ps of slack at SS, times it again, and takes a swap back
if any path through the buffer is left with less than 20 ps of hold. The
changed cells are then legalized with all others locked, the wires of any
cell that moved are removed, and global and detailed routing run
incrementally. The fillers are placed again afterwards.

The changes are listed below, as the log gives them.

.. code-block:: text

   FLW-0602 246 endpoints under 10.0 ps of setup slack at SS
   FLW-0603 414 buffers on faster thresholds, 0 refused for hold, 4 endpoints still under 10.0 ps
   FLW-0604 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L: 369
   FLW-0604 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L: 38
   FLW-0604 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL: 3
   FLW-0604 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: 4
   FLW-0605 0 nets routed again
   FLW-0607 least hold slack through a changed cell 29.3 ps

No cell moved, and detailed routing reported no violation. Of the 150,783
fillers, 428 came back as another threshold variant at the same place.
The four endpoints left under 10 ps have no buffer that can be swapped
(``vrf_ld_data[245]`` at +6.0 ps is the worst).

3 Results
=========

The figures below come from ``make coronet_vlsq-timing`` with ``STAGE``
routed and eco, one corner a session, on extracted wires. The ECO's own
session, with both corners loaded, reads setup at SS 0.8 ps lower (-25.8
ps before, 167 endpoints).

=============================== ================ ================
Item                            Routed           After the ECO
=============================== ================ ================
Setup WNS at SS (ps)            -25.0            +6.0
Setup TNS at SS (ps)            -1,042.9         0
Failing endpoints at SS         150              0
Hold WNS at SS (ps)             +22.5            +22.5
Hold WNS at FF (ps)             +10.0            +10.0
``vrf_st_data[100]``, SS setup  -25.0            +17.1
``vrf_st_data[100]``, FF hold   +72.1            +61.3
=============================== ================ ================

Because no wire changed, sign-off's own parasitics of that layout still
apply to the result. With them the inputs of ``u_slice0`` have at least
+24.5 ps of setup at SS and +29.0 ps of hold at FF after the ECO, against
-10.9 ps of setup before, and the failing endpoints at SS fall from 23 to
3. Sign-off's parasitics put the clock pin of ``u_slice0`` 18.7 ps later
at SS than this extraction. That moves the slice's own outputs the other
way, and the three that still fail are listed below (SS, ps), unchanged by
the ECO.

======================== ================= =================
Endpoint                 Flow extraction   Sign-off SPEF
======================== ================= =================
``vrf_ld_err``           +14.9             -27.6
``vrf_ld_data[117]``     +12.3             -6.6
``vrf_ld_data[245]``     +6.0              -0.7
======================== ================= =================

4 Run time
==========

The ECO took 13 to 16 s on 4 threads, of which detailed routing took
about 1 s. Detailed routing of the whole top takes 530 s on 8 threads. A
trial that opened the incremental routing session before the swaps lost
the wires of all 743 nets of the swapped buffers, and detailed routing
laid them again in 1.8 s without violations. A second trial with a larger footprint
(BUFx4 to BUFx6f, BUFx2 to BUFx3) moved four cells by up to 6.2 um and
routed the 633 nets of the 336 changed cells again in 2.2 s, with no
violation and no open net. That trial reached only +0.3 ps, so it was not
kept. Excerpts of the logs are in ``tools/logs/eco.txt``.

The final stage (without the GDS merge) was run on the ECO's database,
with the flow constraints standing in for the routed stage's SDC, and its
final DEF holds the LVT buffers. The ECO repeats exactly: three runs
changed the same 414 cells.

5 Not checked
=============

The ECO ran on a copy of the routed database, not in a build from a clean
checkout. The GDS merge was not run, because that build's slice GDS was
not at hand, and neither was sign-off on the result. The netlist of the
ECO was not proven equal to the RTL, although it differs from the routed
one only in the threshold variant of 414 buffers. The three output misses
in section 3 were not analysed further, nor was the reason why the flow's
hold repair put more buffers on these inputs than FF hold needs. CI's flow
stops at detailed routing, so its figure is still the routed one.
