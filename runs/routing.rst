Routing
=======

1 Global routing
----------------

Run ``grt-1`` routed the database of ``cts-3`` (RTL commit ``0248209``)
globally on M2 to M7 with a layer adjustment of 0.25, after pin access, and
then repaired design rules and setup on global-route parasitics. The router
wrote no congestion report, which it does only when overflow remains; its log
of this version prints no overflow summary either, so the figure rests on that
file alone. The wire length by layer is below.

=======  ============  ========
Layer    Length um     Share
=======  ============  ========
M2       209,509       25%
M3       275,336       32%
M4       152,060       18%
M5       103,791       12%
M6       75,886        9%
M7       21,132        2%
=======  ============  ========

Timing on global-route parasitics is listed below, from the flow's timer.

=======================================  ===============  ===============
Figure                                   Before repair    After repair
=======================================  ===============  ===============
Setup WNS, SS, both corners loaded       -31.8 ps         +0.1 ps
Setup TNS, SS                            -659 ps          0
Hold WNS, FF, fast corner alone          n/a              +4.7 ps
Cells added by repair                                     4
Design area                                               28,227 um2 (55%)
=======================================  ===============  ===============

The two-corner session reported a hold WNS of -205 ps, on the scan inputs of
AXI registers, for the reason given in the clock-tree record. Timed with the
fast corner alone and placement parasitics, the same database has +4.7 ps.
Setup after routing is judged again on the extracted layout by ``signoff``.

The congestion picture was not written: the heat-map option was passed
without braces round its control name (``GUI-0019``), which the flow now
gives.

2 Detailed routing
------------------

Run ``route-1`` placed fill cells of each flavour (the first attempt stopped
with ``DPL-0050``, no filler for the RVT rows, since only LVT fill was listed)
and started detailed routing at 14 threads. Its first iteration took 35
minutes and 41.5 GB at the peak, and left the markers below, mostly
end-of-line keep-out and spacing on M2, which the later iterations repair.

================  =======  =======  =======  =======  =======  =======
Marker            M2       M3       M4       M5       M6       M7
================  =======  =======  =======  =======  =======  =======
eolKeepOut        12,456   1,631    1,256    174      39       3
Recheck           6,230    4,102    1,055    182      36       1
Short             3,829    1,238    555      272      113      8
EOL               2,287    473      273      40       12       1
Metal spacing     1,083    2,778    780      299      47       1
================  =======  =======  =======  =======  =======  =======

The total after the first iteration was 42,654 markers, and the wire length
860,520 um with 1,256,360 vias. The second iteration took 59 minutes, peaked
at 46.0 GB of the machine's 48 GB, and left 6,998 markers (2,268 of them M2
end-of-line keep-out, 1,095 M3 spacing) at 857,283 um of wire.

The markers after each iteration are below. Iterations 0 and 1 took 35 and
59 minutes, the seven after them 73 minutes together.

===========  ==========
Iteration    Markers
===========  ==========
0            42,654
1            6,998
2            5,052
3            188
4            11
5            2
6            1
7            1
8            0
===========  ==========

The router ended after 2 h 47 min with no marker, 856,955 um of wire and
1,229,230 vias, and check_antennas found no violation. Memory peaked at 46.0
GB of the machine's 48 GB at 14 threads, so at this size the next runs use
fewer threads. The final stage wrote the database, DEF and netlist in 135 s
and KLayout streamed the GDS in 22 s. The flow's own extraction then gave a
setup WNS of -29.6 ps at SS on one endpoint, the output port ``axil_phase``
from its register ``u_clocks.axil_phase_reg``; sign-off timing on the extracted
layout has not been run yet.

3 ECO round on the routed database
----------------------------------

The ECO stage (``flow/eco.tcl`` and ``flow/eco_route.tcl``, ``make eco``)
starts from ``6_final.odb`` of run ``route-1`` with the sign-off parasitics of
that database, written by ``signoff run --only parasitics -D layout=6_final``
(one set of RC rules serves both corners, so the SS and FF files are the
same). With them the flow's timer gave the sign-off run's setup figure
exactly: -42.65 ps at SS on ``u_engine.u_xbar.lane_return_data[21]_reg/D``
(run ``signoff-1`` in ``signoff.rst``). The flow's own extraction, even with
the platform's via resistances, had given -29.6 ps on another path and met
this one, so the round works on the sign-off parasitics.

Run ``eco-1`` (flow of commit ``f88f925``) was started three times. The first
stopped on a report option that this OpenROAD build lacks. The second was
stopped by hand in hold repair: with both corners loaded, paths from the
AXI4-Lite ports and registers took the slow corner's ``axi_clk`` latency at the
fast corner and showed hold misses of up to 175 ps that sign-off, one corner
at a time, does not have (run ``signoff-1`` meets hold from and to
``axi_clk`` at every corner, and no sign-off hold miss starts there). Hold
repair now leaves paths from and to ``axi_clk`` alone, and the next sign-off
run judges them. The third did the repairs below and was stopped by the
kernel for lack of memory 40% into the first pass of detailed routing (43 GB
at 8 threads, with a CI run started beside it).

Run ``eco-2`` (flow of commit ``9b09e46``) made the same repairs, with the
same figures, and wrote the globally routed ECO database
(``6_eco_1_grt.odb``) after 759 s:

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Input ports given a port buffer again      18 (sign-off had flagged five scan inputs)
Clock drivers upsized                      19: 11 BUFx12 to BUFx16f, 8 SRAM branch
                                           BUFx4 to BUFx8 (SRAM clock pins at
                                           124 to 128 ps of slew at SS)
Clock driver left as it is                 ``u_clocks.u_queue_gate.u_icg`` (ICGx2),
                                           201.6 ps at the queue SRAM's clock pin
Slew repair                                7 buffers on 6 nets
Setup repair, SS                           35 cells resized, -42.7 ps to +10.1 ps
Hold repair, both modes                    3,598 endpoints, worst -74.0 ps, TNS
                                           -4,491 ps; 3,891 buffers, +1.0% area,
                                           +8.0 ps after
Legalisation of new and resized cells      3,578 cells moved, 0.1 um on average,
                                           21.7 um at most
Nets whose wires were removed              7,694
Global routing, incremental                no congestion report, so no overflow
=========================================  ==========================================

Detailed routing of ``eco-2``, with the fill now placed after it, peaked at
37 GB at 8 threads and had reached 40% of its first pass (3,309 markers so
far) after 23 minutes when it was stopped so that the session could land
within its time. Each pass of the router over the whole die takes about an
hour at this size even though only 7,694 nets were removed. The routed ECO
database, its GDS and its sign-off run are open; ``make eco`` restarts from
``6_eco_1_grt.odb``.

The hold repair found 3,598 endpoints against sign-off's few hundred,
because scan_en is free there (every scan input path of mode ``func`` is timed
as a shift path as well) and the margin is 8 ps; whether this over-repairs is
judged by the next sign-off run.

4 Run ``grt-2``: repairs moved ahead of detailed routing
--------------------------------------------------------

A detailed route of this design takes about three hours, and an ECO round
on the routed database adds another pass of the router over the whole die,
so the repairs of the ECO round now run before detailed routing, with
margins for the sign-off extraction. ``flow/repair_placed.tcl`` upsizes the
clock drivers and repairs hold at both corners in both modes on placement
parasitics (see ``clock-tree.rst``, section 3), and ``flow/grt.tcl`` then
routes globally, repairs slew and capacitance with margins of 15% and 10%,
repairs setup with a margin of 30 ps, and gives input ports their buffer
again. The ECO round stays for the misses that sign-off finds after routing.

Two orders were tried first. Swapping clock drivers inside the routing
session stopped the next repair::

  [ERROR EST-0104] inconsistent parasitics state

and hold repair on global-route parasitics, which reroutes every touched net
incrementally, had not finished its first pass over 3,439 endpoints after 20
minutes. Both now run in the session before global routing, which took
163 s.

Run ``grt-2`` (flow of commit ``6d47444``, RTL ``0248209``) took 634 s.

=========================================  ===============================
Step                                       Result
=========================================  ===============================
Slew and capacitance                       31 violations, 50 buffers on
                                           28 nets, 4 cells resized
Setup at SS, 30 ps margin                  381 endpoints, 167 cells
                                           resized (136 to SLVT), 2
                                           cloned; WNS +30.8 ps, TNS 0
Input ports given their buffer again       16
Overflow                                   none (no congestion report)
Design area                                28,407 um2
=========================================  ===============================

The two-corner session reports a hold WNS of -223.7 ps, on paths of
``axi_clk`` for the reason given in the clock-tree record; hold was repaired
one step before, and sign-off judges it one corner at a time. The wire
length by layer is below.

=======  ============  ========
Layer    Length um     Share
=======  ============  ========
M2       210,320       24%
M3       278,939       32%
M4       154,736       18%
M5       103,971       12%
M6       79,740        9%
M7       20,224        2%
=======  ============  ========

The congestion picture shows the densest routing in the band's centre, where
the crossbar meets the channels' ends, and beside the input link's pins on
the west edge, with no overflow.

5 Run ``route-2``: detailed routing of ``grt-2``
------------------------------------------------

Run ``route-2`` routed ``grt-2`` at 12 threads, with the fill placed after
routing. It ended with no marker after 8,627 s (2 h 24 min), against
2 h 47 min at 14 threads for ``route-1``, and its memory peaked at 42.0 GB
of the machine's 47 in the second and third iterations. The markers of the
first iteration are below.

================  =======  =======  =======  =======  =======  =======
Marker            M2       M3       M4       M5       M6       M7
================  =======  =======  =======  =======  =======  =======
eolKeepOut        12,666   1,706    1,293    153      27       6
Recheck           5,975    4,109    1,198    240      44       1
Short             4,071    1,273    579      258      115      4
EOL               2,382    462      284      43       6        2
Metal spacing     1,074    2,566    778      279      66       4
================  =======  =======  =======  =======  =======  =======

The markers after each iteration are below. Iterations 0 to 2 used all 12
threads and took 23, 35 and 26 minutes. From iteration 5 on, the router
worked on guide and stubborn tiles one at a time, and iteration 5 alone took
16 minutes.

===========  ==========
Iteration    Markers
===========  ==========
0            43,135
1            7,041
2            5,542
3            218
4            90
5            64
6            40
7            40
8            6
9            4
10           1
11           1
12           0
===========  ==========

The routed layout has 871,600 um of wire and 1,239,652 vias, and
``check_antennas`` found no violation (the kit has no antenna rules).
Filling placed 153,872 fill and decap cells. The final stage took 78 s and
KLayout streamed the GDS in 13 s. The flow's own extraction gave a setup WNS
of +5.0 ps at SS and TNS 0, where ``route-1`` had -29.6 ps. Sign-off timing
on the extracted layout is in ``signoff.rst``.
