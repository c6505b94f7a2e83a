Closure of the sign-off misses
==============================

Run ``signoff-2`` judged the routed layout of ``route-2`` and failed on setup,
hold, data slew, clock slew and ``rtl``. Each class was read back to its cause
on the databases of ``route-2`` (kept outside the build folder), and every
change went into one rebuild from synthesis (runs ``place-4`` to
``route-3``), judged at placement, tree and global routing before detailed
routing started.

The following table gives each class before and after, from the whole
sign-off runs ``signoff-2`` (``route-2``) and ``signoff-3`` (``route-3``).

=====================  ==================================  ==================================
Class                  ``signoff-2``                       ``signoff-3``
=====================  ==================================  ==================================
Setup, SS              -20.6 ps, 3 input-link endpoints    +12.8 ps, met
Hold, mode shift,      -55.7 ps at SS (47), -43.3 ps at    met at SS; -5.2 ps at TT (17),
AXI4-Lite inputs       FF (141)                            -13.2 ps at FF (44)
Hold, FF, scan inputs  -8.6 ps (93, bounds unit)           met there; -84.4 ps on one
                                                           detoured clock leaf (43 in func)
Data slew              94 pins at SS, worst 371 ps         15 pins at SS, worst 550 ps
Clock slew             95.4 ps at TT, 16 pins              249.7 ps at TT, 9 pins (the
                                                           detoured leaf)
Port skew              met                                 77.1 ps at SS on axil_phase_reg
``rtl``                25 registers differ                 met
Detailed routing       2 h 20 min                          1 h 40 min
=====================  ==================================  ==================================

1 Setup on the input link
-------------------------

The worst path of ``signoff-2`` was ``in_data[215]`` to its input-link
register at -20.6 ps (SS). The pin placer had packed the 261 west pins on M6
into 25.5 um at the middle of the band (y = 85.5 um to 110.9 um) and the 199
east pins into 25.3 um, so the port registers crowded that spot and the port
buffers drove long wires into it.

Every interface now has a written pin order in the flow settings
(``pin_plan``), bit-ordered and evenly pitched over its edge segment, with
the descriptor link on the south third of the east band and the output link
on the north part, 2.8 um apart. Each link port's register is set beside its
pin after each global placement, with the port buffer and any inverter
between them, and legalized there. The floorplan check holds side, layer,
order and pitch to within one track; with one pin moved by 2.4 um it reports
``MISS pins/plan/west/in_data[0] ... 2 out of order``.

At sign-off of ``route-3`` setup was met with +12.8 ps at SS (``axil_phase``),
and the worst input-link path had +25.2 ps (``in_data[85]``), against -20.6
ps in ``signoff-2``. Setup before repair at global routing was -162.2 ps and
repair took it to +3.3 ps (250 endpoints, 254 cells resized, 6 buffers).

The following table gives the pin segments of ``place-4``.

==========  ========================  =====  ======  =========
Edge        Ports                     Pins   Layer   Pitch um
==========  ========================  =====  ======  =========
west        input link                261    M4      0.448
east        descriptor link           66     M4      0.585
east        output link               134    M4      0.542
north       AXI4-Lite and phase       99     M5      0.323
south       scan, resets, scan_en     35     M5      0.528, 0.559
==========  ========================  =====  ======  =========

2 Hold in mode shift, and the flow against sign-off on axi_clk
--------------------------------------------------------------

Two causes were found, and both were reproduced on the routed database of
``route-2`` with its sign-off parasitics.

The flow never timed mode ``shift``. Timed with the shift constraints as
written (``scan_en`` held at 1), the AXI4-Lite paths still did not show at
the FF corner (worst hold +11.9 ps), because OpenSTA passes no clock edge
through an ICG whose test enable is held at 1, so every register behind a
unit gate goes untimed. Sign-off times them. With ``scan_en`` left free under
the shift constraints, the same session found 140 endpoints at the FF corner,
worst -40.8 ps (sign-off: 141, -43.3 ps), all AXI4-Lite inputs into
``u_regs`` timed from the mean register arrival against the later clock of
the AXI registers.

The -223.7 ps that the flow's two-corner session reported on ``axi_clk``
paths is an artefact of that session. With both corners loaded, the
generated clock takes the slow corner's latency up to its divider gate at the
fast corner too. Timed with the fast corner alone, the placement database of
``route-2`` had no hold miss in mode ``func`` (worst +5.3 ps), as sign-off
found.

Hold is now repaired before global routing in five sessions: both corners in
mode ``func`` with the paths of ``axi_clk`` left out (as before), then mode
``shift`` at SS and at FF, then mode ``func`` at SS and at FF, each corner
alone as sign-off times it. ``scan_en`` is left free in every session. The
sessions of run ``grt-3`` are below, with the 20 ps margin of section 3.

===========================  ==========  ==========  =============  ========
Session                      Before      Endpoints   Hold buffers   After
===========================  ==========  ==========  =============  ========
``func``, SS and FF          -32.2 ps    18,639      18,027         -8.4 ps
``shift``, SS alone          +0.2 ps     194         194            +20.6 ps
``shift``, FF alone          -4.5 ps     1,101       1,144          +19.9 ps
``func``, SS alone           +20.6 ps    0           0              +20.6 ps
``func``, FF alone           +19.9 ps    5           5              +20.0 ps
===========================  ==========  ==========  =============  ========

Slacks are real slack, not slack against the margin. The two-corner session
stopped short of its margin (``RSZ-0064``) on scan inputs of the quantizer,
and the one-corner sessions after it took every endpoint to the margin. In
mode ``shift`` at SS the worst endpoint before repair had +0.2 ps, so the
session buffered the 194 endpoints under the margin.

In ``signoff-3`` mode ``shift`` was met at SS, and the AXI4-Lite inputs
missed by 5.2 ps at TT (17 endpoints) and 13.2 ps at FF (44). The sessions
had left them at +19.9 ps or more on the placement estimate. The slew repair
at global routing ran after them and resized 928 cells, and the routed
extraction differs from the estimate, so the margin did not survive. A hold
pass on the routed database with the sign-off parasitics, one corner and
mode at a time, is the fix that remains.

3 Hold at FF on the bounds unit's scan inputs
---------------------------------------------

``signoff-2`` had 93 hold misses at FF in mode ``func``, worst -8.6 ps, all on
scan inputs that follow the previous flip-flop of a chain. The flow had
repaired them with an 8 ps margin on the placement estimate. Against the
extracted layout of ``route-2``, the estimate was optimistic by up to 19.4 ps
at the 2,928 endpoints under 10 ps (median 1.4 ps, 99th percentile 15.4 ps;
mode ``shift``: 15.6 ps at the 99th percentile over 2,963). The hold margin
before global routing is now 20 ps.

In ``signoff-3`` no scan input of the bounds unit missed. The new worst
misses (-84.4 ps at FF, 43 endpoints in mode ``func``) are the registers of
one clock leaf, ``clknet_3_7__leaf__033132_``. Its eight sinks lie within
16 um of the driver beside the bin queue, but the router took its wire
around the macro, 195 um in all (90 um on M3), so the clock reaches
``queue_row[10][9]_reg`` 83 ps late at FF with 249 ps of slew. The margin
cannot cover that, and the leaf needs a buffer beside its sinks or a reroute
in the ECO round.

4 Data slew
-----------

The 94 pins over the 320 ps limit at SS in ``signoff-2`` all lie on four
select nets of the crossbar, not on long wires:

==========  =====  =================  ===============
Net         Loads  Driver             Load box um
==========  =====  =================  ===============
net6661     73     BUFx5              19.4 x 16.5
net8766     116    BUFx10             14.4 x 8.6
net7831     103    BUFx10             18.7 x 20.2
net9814     61     BUFx6f             17.1 x 17.3
==========  =====  =================  ===============

Their slew at the global-route estimate was 134 ps to 294 ps and grew by
9% to 52% (median 39%) once routed and extracted, so the 15% margin of
global routing let them pass. Repair now splits nets above 32 loads
(``set_max_fanout`` in the flow sessions only), and the slew margin at
global routing is 52%, the largest growth measured.

At global routing of ``grt-3`` the repair found 1,907 slew misses against
the 52% margin and fixed them with 2,609 buffers on 1,301 nets and 928
resized cells (+1.3% area). That pass took about 29 of the stage's 36
minutes (``grt-2``: 10 minutes in all), because every change on
global-route parasitics reroutes its nets. Nine pins were still over the
limit at the end of the stage, after setup repair and legalization (worst
505.6 ps on ``u_engine.u_xbar.u_bank[12].bank_write_data_q[4]_reg/D``).
``signoff-3`` found 15 pins over at SS (94 in ``signoff-2``), worst 550 ps on
that same register input and the net of ``_108174_``.

5 Clock slew
------------

The 16 clock pins over 60 ps at TT sat on ``clknet_1_1_0_clk_regs``, a leaf
of the free-running register clock (22 registers: the reset synchronizers,
the clock gates' reset registers, the busy registers and the AXI handshake
flags). The tree builder divides a net until a leaf has at most 15 sinks and
does not cluster a net that small, so the two leaves drove 11 and 12
registers spread over 63 um x 87 um and 44 um x 61 um, one of them from a
driver 60 um below its sinks. A larger driver could not help.

The tree now clusters register sinks in groups of at most 12 within 30 um,
and any leaf whose driver and register sinks span more than 80 um is split
after the tree into groups of that diameter, each with a ``BUFx4`` at its
centre.

In ``signoff-3`` no pin of ``clk_regs`` broke the slew limit. Two new misses
appeared. The detoured leaf of section 3 gives 249.7 ps at TT on 9 pins. And
``axil_phase_reg``, a port register of ``clk_regs``, takes its clock 77.1 ps
after the mean register arrival at SS (limit 50 ps). It passed in
``signoff-2``. It now hangs on ``clknet_1_1_0_clk_regs_split_3``, behind the
buffer that the split added, and the delay of that level was not measured
on its own. The split
should give port registers a branch of the same depth as the rest, or leave
their group on the leaf's driver.

6 RTL registers removed by synthesis
------------------------------------

See ``rtl-freeze.rst``, section on the change after freeze. In
``signoff-3`` the ``rtl`` item proved 19,426 of 19,434 register next states
equal to the RTL and found no difference for the other 8 in 64 random runs
of 20,000 cycles; it failed only on its stale pending row, which was
removed.

7 Detailed-routing time
-----------------------

``route-2`` took 2 h 20 min at 12 threads. Its iterations took 23, 35, 26 and
15 minutes for the first four and 40 minutes for the last 90 markers, where
the router ran on about one thread. After the first iteration 43,135 markers
stood, 26,168 of them on M2 (12,666 end-of-line keep-out, 5,975 rechecks,
4,071 shorts). Pin access took 3 minutes. Global routing now gives M2 and M3
less capacity (adjustments 0.45 and 0.35, the rest 0.25), so that more signal
wiring leaves the pin layers. The global-route wire of ``grt-3`` moved as
intended:

=======  ==============  ==============
Layer    ``grt-2`` um    ``grt-3`` um
=======  ==============  ==============
M2       209,920         173,868
M3       279,348         258,301
M4       155,156         183,661
M5       106,352         141,537
M6       81,371          94,479
M7       19,609          25,438
=======  ==============  ==============

Detailed routing of ``route-3`` took 1 h 40 min at 12 threads (stage 1 h 45
min with fill), against 2 h 20 min for ``route-2``, and ended with no
marker. The peak memory rose from 42.0 GB to 45.1 GB, which leaves about
3 GB of the machine free at 12 threads.

============  ===================  ===================
Iteration     ``route-2``          ``route-3``
============  ===================  ===================
0             43,135 (23 min)      36,510 (24 min)
1             7,041 (35 min)       5,386 (34 min)
2             5,542 (26 min)       3,902 (23 min)
3             218 (15 min)         141 (14 min)
4 and later   90 to 0 (40 min)     1 to 0 (5 min)
============  ===================  ===================

After the first iteration M2 held 21,196 markers (26,168 in ``route-2``),
10,206 of them end-of-line keep-out. The routed wire was 898,416 um with
1,309,483 vias (``route-2``: 871,600 um, 1,239,652 vias), with 132,123
standard cells against 112,358, most of the increase being hold buffers.

8 ECO round ``eco-3`` on ``route-3``
------------------------------------

``make eco`` (flow of commit ``3617513``) works on ``6_final.odb`` of
``route-3`` with the sign-off extraction of that database, in five sessions
of one corner and one mode each, as sign-off times them. Each session
times the unchanged nets by the extraction and the nets it changes by the
placement estimate, legalises only new and resized cells, and takes the
wires off the nets it touched. The figures are the flow's timer on the
session's corner; the sign-off run on the ECO layout judges them.

=====================================  ==========================================
Session                                Result
=====================================  ==========================================
Fix, mode ``func``, SS                 detoured leaf ``clknet_3_7__leaf__033132_``
                                       split: its guides spanned 108.9 um (x plus
                                       y) for pins within 30.3 um; the 5 sinks
                                       past the corner of the bin queue (within
                                       2.5 um of the line from the driver) took a
                                       copy of the driver (BUFx12) at their
                                       centre, fed from ``clknet_0__033132_``;
                                       5 port registers moved up one clock level
                                       from behind a split buffer, from +46 to
                                       +73 ps over the mean of the 38 registers
                                       next to the ports (541.8 ps) to +7 to
                                       +21 ps; one split buffer left without
                                       loads removed; 4 nets over the slew limit given a BUFx12f
                                       driver (3 buffer drivers upsized, one
                                       OAI21x1 given a buffer); no slew miss left
                                       at SS; setup -7.9 ps before (the
                                       estimate on the changed clock nets) and
                                       +26.9 ps after; 19 nets to route again
Hold, ``func``, FF                     -53.9 ps to +10.0 ps, 172 buffers, 320 nets
Hold, ``shift``, FF                    +1.5 ps to +10.0 ps, 7 buffers, 14 nets
Hold, ``func``, SS                     -0.3 ps to +10.0 ps, 107 buffers, 214 nets
Hold, ``shift``, SS                    +10.0 ps, nothing to do
=====================================  ==========================================

The sessions took 117, 95, 83, 92 and 86 s at 8 threads. The hold margin is
10 ps in every session.

Three ways of giving the changed nets parasitics were tried before these
sessions ran. With the global-routing estimate and incremental global
routing opened in the session, the resizer stopped on nets that the clock
edits had changed outside it (EST-0104), and once those had global routes,
on a net whose routes did not reach its pins (RSZ-0074). With the placement
estimate the repairs run, but the resizer times each net that it looks at
by that estimate, which stands below the extraction on the long routed wires
over the slew limit: ``repair_design`` reported the 6 slew misses of the
extraction and left them. The fix session therefore strengthens those
drivers itself.

Routing of the round (``flow/eco_route.tcl``): incremental global routing,
with each listed net marked by reconnecting one of its pins, left guides
that missed pins of changed clock nets, and the detailed router stopped on
``DRT-0222 Pin clknet_3_5__leaf_clk_sorter_regs_split_3_buffer/Y is not
visited by any guide`` (that buffer had lost its only load; it is now
removed). The round now routes the whole block globally, and the detailed
router keeps the wires of the nets that have them.

The detailed router does not route the touched nets alone here: every pass
runs its workers over the whole die. Try 1 of ``eco-3`` at 8 threads:

===========================  ==============  ============  ==============
Step                         Markers after   Time          Peak memory
===========================  ==============  ============  ==============
Pin access (own command)     n/a             5 min 34 s    3.0 GB
Pin access in the router     n/a             5 min 35 s    3.0 GB
Iteration 0                  3,011           32 min 36 s   42.6 GB
Iteration 1                  2,208           31 min 45 s   43.8 GB
Iteration 2                  stopped         3 min 26 s    n/a
===========================  ==============  ============  ==============

Iteration 2 stopped on two pins of nets that the round had not touched::

  [ERROR DRT-1231] Pin u_engine.g_lane\[0\].u_lane.queue_data\[2\]\[45\]_reg/D does not have access point
  [ERROR DRT-1231] Pin u_front.u_quant.g_channel\[1\].carry_row\[44\]_reg/D does not have access point

after 4,847 s in all. Tries 2 and 3 routed the nets of the pins found so far
again as well, and each stopped in iteration 2 on one new pin of a net that
the round had not touched:

=====  ==========================  ==========================  ==========  ===========================================================
Try    Iteration 0 markers         Iteration 1 markers         Stage time  Stopped on (DRT-1231, iteration 2)
=====  ==========================  ==========================  ==========  ===========================================================
1      3,011                       2,208                       4,847 s     ``queue_data[2][45]_reg/D``, ``carry_row[44]_reg/D``
2      3,009                       2,206                       4,843 s     ``u_sched.queue_write_data_q[24]_reg/SI``
3      3,009                       2,199                       5,359 s     ``u_sched.walker_count[2][5]_reg/SI``
=====  ==========================  ==========================  ==========  ===========================================================

So the ECO round has no routed database, and there is no sign-off run of it.
Each try costs about 80 minutes before it reaches the pass where the router
drops a pin's access, and routing one more net again each time does not
converge at that rate. The next attempt should find why iteration 2 loses
access to pins that the first passes reached (the sessions place new cells
beside untouched registers, and iteration 2 is the first to rip up with the
neighbours' new wires in place), for instance by giving every register pin
next to a new or resized cell to the routing again at the start, or by
running pin access once more after legalisation and before global routing
with the new cells fixed.

9 ECO round ``eco-4``: the whole block routed again
---------------------------------------------------

``eco-4`` (flow of commit ``d3bbe53``) takes the database of the sessions of
``eco-3`` (section 8) and routes it as a whole: ``flow/eco_route.tcl``
takes the wires off all 131,947 signal and clock nets, runs pin access and a
new global route, then detailed routing, antenna check and fill, at 12
threads. Cause of the change: in ``eco-3`` the router, kept to the touched
nets, still ran every pass over the whole die, kept about 2,200 markers
after its second pass (806 of them metal spacing on M1 beside kept wires),
and stopped three times on a pin without access point. A look at the four
pins showed that two of them lie more than 30 um from any new or changed
cell, so they were not blocked by the round's cells; the router raises
DRT-1231 when none of a pin's access points falls inside the worker that
holds the pin's route.

=====================  ================  ================
Pass                   ``eco-4``         ``route-3``
=====================  ================  ================
Iteration 0            36,279 markers    36,510
Iteration 1            5,033             5,386
Iteration 2            3,691             3,902
Iteration 3            131               141
Iteration 4 and later  1 to 0            1 to 0
Detailed routing       5,825 s           about 6,000 s
Stage                  6,351 s           6,294 s
Peak memory            46.7 GB           45.1 GB
=====================  ================  ================

The M1 markers of iteration 0 were 123 (``route-3``: 122), which points to
the kept wires, not to the round's placement, as the source of the 806 of
``eco-3``. The
peak of 46.7 GB leaves less than 1 GB of the machine: nothing else can run
beside this stage.

Sign-off of ``eco-4`` (``signoff-4``, ``runs/signoff.rst`` section 4):

=======================  ===========================  ===========================
Class                    ``signoff-3`` (``route-3``)  ``signoff-4`` (``eco-4``)
=======================  ===========================  ===========================
Setup, SS                +12.8 ps                     +2.8 ps
Hold, FF                 -84.4 ps, 43 endpoints       -54.7 ps, 141 endpoints
Hold, SS                 -67.1 ps, 13                 -32.7 ps, 4
Data slew                15 pins, worst 550 ps        20 pins, worst 500 ps
Clock slew, TT           249.7 ps, 9 pins             220.4 ps, 14 pins
Port skew, SS            77.1 ps (``axil_phase``)     53.8 ps (``skid_valid``)
=======================  ===========================  ===========================

Every class that ``eco-3`` had repaired in the flow's timer came back in a
new place, and the cause is the same for all of them: a new global route
of the whole block moves the clock routes, while the sessions had timed
the clock arrivals of ``route-3``.

* The leaf ``clknet_3_6_0__033146_`` (the clock gate of
  ``u_xbar.queue_row[9]``), whose driver stands in the channel below the
  bin queue and four of whose sinks stand right of it, was routed round the
  bin queue in 197.8 um (guides over M5 and M6 west of the queue and back
  along its top), for pins within 37 um: 218 ps of slew at its sinks and a
  capture clock 73 ps late at FF, hence the -54.7 ps. In ``route-3`` the
  neighbouring leaf of ``queue_row[10]`` had done the same. The rule of
  ``eco-3`` that finds such leaves compares the box of the guides with the
  pins (108.9 um against a limit of 114 um here), and a route that loops
  round a macro stays inside that box.
* The branch of the bank clock to banks 8 to 11
  (``clk_bank_1_branch3_cell``) has 99.3 ps of delay at FF against 76.4 ps
  in ``route-3``: its SRAM clock pins are 23 ps later and the data pins of
  those banks miss hold by up to 12.3 ps (108 write-data and 14 address
  pins).
* The slew misses are other nets than in ``signoff-3``: two place buffers
  (``place11752``, ``place11753``) at 500 ps, the fan-out of the scan
  enable tree (``scan_enable_0_4xx``) at up to 413 ps, and two SRAM output
  registers.
* Port skew: ``u_out_link.skid_valid_reg`` is 53.8 ps after the mean of the
  462 port registers at SS. The round's set of port registers (38, within
  two repeaters of a port) does not hold it.

Next: a second round on ``6_eco`` (section 10) that keeps the untouched
clock nets on their guides, so that the new route cannot move the clock
arrivals that its sessions time.

10 ECO round ``eco-5``: a second round on ``eco-4``
---------------------------------------------------

``make eco2`` (flow of commit ``1286591`` with the later fixes of its
session rules) works on ``6_eco.odb`` of ``eco-4`` with the sign-off
extraction of ``signoff-4`` and writes ``6_eco2``. It differs from round 1
in four options, each from a cause of section 9:

* ``ECO_KEEP_CLOCK_GUIDES``: the guides of every clock net that the round
  did not touch are saved before the wires come off and put back after the
  new global route, so that detailed routing routes those nets again along
  their old corridors.
* ``ECO_WIRE_DETOUR``: a clock leaf counts as detoured when the summed
  length of its guides exceeds twice the half-perimeter of its pins plus
  40 um, as well as by the box of its guides.
* ``ECO_WIDE_PORT_LIFT``: port registers are those within four cells of
  any kind of a port, and a late one may move from behind any buffer.
* ``ECO_PORT_SKEW_LIMIT_PS`` = 15: the mean of the round's 233 port
  registers stood at 538.2 ps at SS against sign-off's 506.1 ps over 462,
  so 15 ps here is about 47 ps over sign-off's mean.

The cached ``6_eco`` of ``eco-4`` was made by the flow of commit
``d3bbe53``. The commits since change ``flow/eco_route.tcl`` and
``flow/eco.tcl`` only behind these options, which round 1 does not set, so
the stage stamps of round 1 were renewed by hand and ``6_eco`` was kept.

The sessions on ``6_eco`` (flow timer on the extraction of ``signoff-4``,
12 threads):

=====================================  ==========================================
Session                                Result
=====================================  ==========================================
Fix, mode ``func``, SS                 7 clock leaves over the guide-length
                                       limit, among them
                                       ``clknet_3_6_0__033146_`` (247.9 um of
                                       guides for pins within 36.9 um); the 4
                                       with sinks both behind and before a
                                       macro split; 11 port registers moved up
                                       one clock level (233 port registers,
                                       mean 538.2 ps); 6 nets given a BUFx12f
                                       driver (``place11752`` and
                                       ``place11753`` among them, from 500 ps);
                                       8 scan enable pins left at up to 338 ps
                                       at SS; setup -5.0 ps before and +17.1
                                       ps after; 49 nets to route again
Hold, ``func``, FF                     -36.6 ps to +10.0 ps, 538 buffers
Hold, ``shift``, FF                    +9.9 ps to +10.0 ps, 2 buffers
Hold, ``func``, SS                     +0.7 ps to +10.6 ps, 284 buffers
Hold, ``shift``, SS                    +10.6 ps, nothing to do
=====================================  ==========================================

The sessions took 237, 144, 121, 135 and 105 s. The fix session lists
``u_out_link.skid_valid_reg`` among neither the moved nor the late port
registers: the port skew miss of ``signoff-4`` is not repaired by this
round.

``eco-5`` was routed clean: 0 markers after 7,081 s of detailed routing,
7,701 s for the stage at 12 threads. A sign-off run with ``--only timing``
on ``6_eco2`` was stopped before its verdict, so ``eco-5`` has no sign-off
figure. Its timer tables, read before the run was stopped, showed setup
-63.9 ps at SS from ``u_clocks.u_core_reset_sync.u_sync.q_reg`` to the
enable of ``u_clocks.u_front_gate.u_icg`` (a path that the round had not
touched before), hold in mode ``func`` +6.2 ps at SS, -0.1 ps at TT and
-3.9 ps at FF, and in mode ``shift`` -4.1 ps at TT and -11.8 ps at FF. The
setup miss was not read to its cause. The build folder that held ``eco-4``
and ``eco-5`` was lost with the machine before the next session, so
neither round can be judged again without its whole rebuild (about 3 h 20
min of flow and 2 h 10 min a round).

11 The flow before routing: route-4
-----------------------------------

Each ECO round takes as long as the first route, and each new route moves
the clock wires that its sessions timed (section 9). The causes that the
rounds repaired after routing now go into the flow before detailed routing
(flow of commits ``b296679`` to ``1e6d6f8``), each judged at the tree and
at global routing:

* Split leaves add no level. The tree's split of wide leaves hung each
  group on a new buffer below the leaf's driver; ``axil_phase_reg`` sat on
  such a group 77 ps after the port registers' mean at SS in
  ``signoff-3``. A buffer driver now keeps its nearest group, and each
  other group gets a copy of the driver at its centre, fed from the
  driver's input net.
* Leaves past a macro split at the tree. The builder clusters by distance
  alone; the leaves that the router took round the bin queue in
  ``route-3`` and ``eco-4`` had sinks on both sides of it or of its 2 um
  gap to the bank row. A leaf whose driver sees some sinks past a macro
  (the straight line passing within the 1 um halo of one) gives them a
  leaf of their own.
* Detours split after global routing. The final global route lists every
  clock leaf whose guides run past twice its pins' half-perimeter and 40
  um more (by their box or their summed length), splits those with sinks
  past a macro as the ECO round does, and routes them again; the rest are
  listed in ``grt_clock_detours.txt``.
* Slew after the setup repair. 9 of the 15 slew misses of ``signoff-3``
  were over already at the end of global routing, after the setup repair
  and its legalization; slew and capacitance are now repaired once more
  after them.
* Hold after the repairs on the global route. The AXI4-Lite inputs of mode
  ``shift`` left the hold sessions at +19.9 ps or more and missed by
  13.2 ps at FF in ``signoff-3``, after the setup repair on the global
  route had resized 928 cells. The four one-corner hold sessions now run
  again on the repaired layout, and the final global route starts from
  their result.
* Repair on the route that detailed routing follows. The final global
  route is a new route of the repaired and held layout; run on its own, it
  read -163.3 ps of setup and 29 slew misses up to 651 ps at SS (an
  ``AND4x1`` driving 40.8 fF, 539 ps of slew), on nets that it had routed
  apart from the corridors that the repair had timed. The same repairs
  (slew, setup, port buffers, slew) now run on each step's own route.

Run ``route-4`` started from an empty build folder (RTL ``298d059``).
Synthesis, floorplan and placement ran on the flow of commit ``a6f82f4``,
whose scripts and settings for those stages are those of ``1e6d6f8``. The
tree and the global-routing stage ran by ``make`` on ``32a4431``; the final
step of global routing (``GRT_STEP=final``) was then run twice more by its
own command line, on ``b517d47`` and ``1e6d6f8``, as the two changes
above were made, and the stage stamps of the tree and of global routing
were renewed by hand: the changes since ``32a4431`` touch only that final
step and the detour split, which the tree does not call. Figures of the
flow's timer (setup at SS, hold at FF, placement estimate before global
routing, global-route estimate after):

=================================  =========================================
Step                               Result
=================================  =========================================
Placement (``place-5``)            setup +10.3 ps, 26,528 um2, as ``place-4``
Tree (``cts-6``)                   29 leaves split (38 copies of their
                                   drivers, among them the 4 leaves of
                                   ``clk_regs``, on ``clknet_0_clk_regs``);
                                   setup -5.2 ps (``cts-5``: +0.1); hold
                                   +3.8 ps with 11,426 buffers
Hold before global routing         +19.9 ps or more in every session (1,147
                                   buffers in ``shift`` at FF)
Repair on the first route          1,930 slew misses (933 cells resized,
                                   2,629 buffers); setup -78.5 ps to 0.0 ps
                                   against its 30 ps margin; 2,761 cells
Hold again                         ``shift`` at FF +0.8 ps to +19.8 ps (112
                                   buffers), ``shift`` at SS +10.1 ps to
                                   +20.1 ps (6); ``func`` +20.0 ps or more
                                   (2)
Final route                        no overflow; 9 detoured leaves split (17
                                   copies); after repair (224 cells) setup
                                   +14.0 ps, no slew miss; 4 leaves left
                                   with guides of 112 to 126 um for pins
                                   within 32 to 37 um, no sink past a
                                   macro; 30,043 um2
=================================  =========================================

The second hold sessions confirm the cause of the AXI4-Lite misses of
``signoff-3``: the repairs on the global route had taken mode ``shift`` at
FF from +19.9 ps to +0.8 ps on the placement estimate.

One class is not closed at global routing. The two-corner session of the
final step reads -57.4 ps of hold at FF on ``u_xbar.queue_row[11]`` and
``queue_data[10]`` and ``[11]`` (capture clock 423 ps against a 303 ps
launch). Their clock gate, ``_113430_`` (``ICGx1``), stands in the channel
between banks 10 and 11 below the bin queue, a pocket closed by the two
banks and the queue, while its registers lie on both sides of the queue
above the bank row. The split moved its far sinks to copies of the leaf
buffers, and those copies hang on the gate's own net, which now runs 87 um
round the queue from the pocket. The split cannot mend a gate whose own net
must leave the pocket. The fix is before the tree: keep the clock gates
out of that pocket, at their registers. It was not made in this run.

``route-4`` routed clean: 0 markers after 6,293 s for the stage at 12
threads (iterations 0 to 3: 36,094, 5,366, 3,914 and 153 markers), 44.0 GB
at the peak. Its sign-off run ``signoff-5`` (``runs/signoff.rst``
section 5) against the last whole runs:

=======================  ===================  ===================  ===================
Class                    ``signoff-3``        ``signoff-4``        ``signoff-5``
                         (``route-3``)        (``eco-4``)          (``route-4``)
=======================  ===================  ===================  ===================
Setup, SS                +12.8 ps             +2.8 ps              +4.5 ps
Hold, worst              -84.4 ps at FF       -54.7 ps at FF       -45.9 ps at SS,
                                                                   -43.8 ps at FF
Hold endpoints, FF       43 (``func``),       141, 186             103, 150
(``func``, ``shift``)    90
Data slew                15 pins, 550 ps      20 pins, 500 ps      met
Clock slew, TT           249.7 ps, 9 pins     220.4 ps, 14 pins    85.4 ps, 1 pin
Port skew, SS            77.1 ps              53.8 ps              60.7 ps
                         (``axil_phase``)     (``skid_valid``)     (``axil_phase``)
``gatesim``              met                  met                  final netlist,
                                                                   second start
=======================  ===================  ===================  ===================

Data slew is closed by the slew repair after the setup repair and by the
repair on the final route. Clock slew falls to one pin. Hold is closed
everywhere but behind the one clock gate in the pocket below the bin queue,
where the split leaves cannot help, and the shift misses beyond those were
not read to their endpoints. ``axil_phase_reg`` is again the port skew
miss, 60.7 ps after the mean, and the tree's change is its cause: read on
``6_final.odb``, the copies of the ``clk_regs`` leaf drivers hang on
``clknet_0_clk_regs``, whose one ``BUFx12`` at (149.8, 92.3) um now drives
12 pins from y = 3.5 um to 178.7 um over 379.6 um of guides, and the copy
that feeds ``axil_phase_reg`` stands at its far end (y = 178.7 um). The long
wire moved from the leaves to their parent net, which needs buffering of
its own, or copies that stand near the driver, before the tree's repair. ``gatesim`` fails on a
bench check that judges cycle 1 of the power-on reset (section 5 of
``runs/signoff.rst``).

Weaknesses seen and left in the flow of ``route-4``:

* The split at the tree puts all the sinks past a macro of a leaf that is
  not wide into one group, which can lie on both sides of the macro; the
  split after global routing groups them within the cluster diameter,
  the tree's does not yet.
* The detour rule at global routing skips nets driven by a clock gate, so
  the gate in the pocket, whose own net runs 87 um round the bin queue,
  is not listed.
* The final step of global routing was run by hand twice after its
  changes, and the stamps of the tree and of global routing were renewed
  by hand (see above); a clean ``make signoff`` of the committed flow has
  not been run.

12 The tree's causes: route-5
-----------------------------

Three misses of ``signoff-5`` arose at the tree, and each is now fixed
there (commits ``c11bfa6`` and ``af84288``), judged first on a tree built
from the placement of ``place-5``:

* Clock gates cloned by place. The tree builder moves each clock gate to
  the centre of its sinks. The 72 registers of ``_113430_`` stood in three
  places that the bin queue and the south bank row keep apart (29 west of
  the queue, 34 in the pocket between banks 10 and 11, 9 east of it), so
  the gate went to (121.7, 41.3) um in the pocket and its own net ran round
  the queue. Before the tree, the sinks of each gate are now joined into
  places (sinks within 15 um with no macro between them; a place of fewer
  than 4 sinks joins the nearest), and each place past the largest gets a
  clone of the gate on the same clock, enable and test enable. On
  ``place-5`` that cloned 46 gates into 63 clones. ``_113430_`` keeps the
  34 pocket registers at (127.7, 31.1) um, and its clones stand west and
  east of the queue at (104.8, 48.9) and (141.4, 58.3) um. The divider's
  gate, the source of ``axi_clk``, is never cloned.
* Late port registers moved up the tree. After the tree, each ungated port
  register more than 25 ps after the mean arrival of the 462 port
  registers moves to the free-tree net within 60 um whose arrival brings
  it nearest the mean (the best of four trials on the placement estimate;
  a gain under 5 ps is undone). Reset and scan ports have no budget on the
  clock and are left out. ``axil_phase_reg`` moved from 671.0 ps to
  545.1 ps against a mean of 568.9 ps, on ``delaynet_88_clk``.
* Registers on branch nets. The tree builder left
  ``u_in_link.next_index[1]_reg``, which joined no cluster, on a
  ``BUFx16f`` branch net among 11 leaf buffers, 96 um from its driver:
  the one clock slew miss of ``signoff-5``. A register on a net of leaf
  buffers farther than half the cluster diameter from the driver now gets
  a ``BUFx4`` leaf of its own, at the depth of its neighbours (2 nets on
  the tree of ``route-5``).

Run ``route-5`` is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
from a clean checkout with an empty build folder, started on ``af84288``.
Commit ``7d065f3`` (the bench's power-on window, the pending list and
records, no input of any flow stage) was pulled into the checkout at
04:32 UTC, during the tree stage and before any stage that reads those
files, so every stage ran on the content of ``7d065f3``. Figures of the
flow's timer (setup at SS, hold at FF):

=================================  =========================================
Step                               Result
=================================  =========================================
Placement (``place-6``)            setup +10.3 ps, 26,528 um2, as ``place-5``
Tree (``cts-7``)                   46 gates cloned (63 clones); 15 leaves
                                   split (22 copies; ``cts-6``: 29, 38);
                                   2 branch registers given a leaf buffer;
                                   ``axil_phase_reg`` moved; setup +0.1 ps
                                   (``cts-6``: -5.2); hold +4.6 ps with
                                   11,589 buffers (11,426)
Hold before global routing         +19.8 ps or more in every session (1,542
                                   buffers in ``shift`` at FF, 356 at SS;
                                   ``route-4``: 1,147 and 178)
Repair on the first route          1,901 slew misses (901 cells resized,
                                   2,642 buffers); setup -165.2 ps to
                                   -1.3 ps against its 30 ps margin, the
                                   rest of the block +30 ps or more
Hold again                         ``shift`` at FF 167 buffers, ``shift`` at
                                   SS 2, ``func`` none; +20.0 ps or more
Final route                        no overflow; no detoured leaf with sinks
                                   past a macro (7 listed, guides of 61 to
                                   165 um for pins within 10 to 53 um);
                                   197 slew misses repaired; setup -65.7 ps
                                   to -14.3 ps, on ``axil_phase`` alone;
                                   30,169 um2
=================================  =========================================

The one setup miss comes from the port-register move. The move's best of
four trials put ``axil_phase_reg`` 23.8 ps before the mean. The port's
budget (``-max 800``, ``-min 0`` against the mean arrival) then asked for
hold delay at the port, and the tree's hold repair put 9 buffers on the
path from ``QN`` to the port (11 after the repair before global routing),
which the setup repair on the final route could not take back. A move must
aim at the mean from above, within the bound, and not before it.

``route-5`` routed clean: 0 markers after 7,078 s for the stage at 12
threads (37,167 markers after iteration 0, 5,463 after iteration 1), 45.8
GB at the peak. The whole ``make signoff`` took 4 h 22 min (wall clock,
46.9 GB maximum resident), sign-off run and own checks included. Its
sign-off run ``signoff-6`` (``runs/signoff.rst`` section 6) against
``signoff-5``:

=======================  ===================  ===================
Class                    ``signoff-5``        ``signoff-6``
                         (``route-4``)        (``route-5``)
=======================  ===================  ===================
Setup, SS                +4.5 ps              -37.4 ps, 1 endpoint
                                              (``axil_phase``)
Hold, ``func``           -45.9 ps at SS,      -0.3 ps at FF,
                         103 endpoints at FF  1 endpoint
Hold, ``shift``          -45.9 ps at SS,      -65.7 ps at SS,
                         150 endpoints at FF  47 endpoints at FF
Clock slew, TT           85.4 ps, 1 pin       met
Port skew, SS            60.7 ps              met
``gatesim``              final netlist,       met
                         second start
=======================  ===================  ===================

The clones took away the hold misses behind the gate in the pocket, the
branch-register leaf and the port-register move took away the clock slew
and port skew misses, and the bench's power-on window took away the
``gatesim`` miss. Two classes are open. The setup miss on ``axil_phase``
is the move's overshoot described above. The hold misses of mode
``shift`` on the AXI4-Lite inputs (``axil_bready`` to
``u_regs.axil_bvalid_reg/D`` and others) are the class of ``signoff-3``
again and were not read to their cause in this session.

Weaknesses seen and left in the flow of ``route-5``:

* The port-register move aims at the nearest arrival to the mean, which
  can lie before it (above).
* The split at the tree still puts all the sinks past a macro of a leaf
  that is not wide into one group.
* ``duplicates`` reports the net moves of the split procedures and of the
  branch-register leaf as one repeated shape.

13 The mean of mode shift and the port-register move: route-6
--------------------------------------------------------------

Both open classes of ``signoff-6`` were read to their cause on the
databases of ``route-5`` and fixed where they arise (commits ``fd8619f``,
``7249841`` and ``22d09f8``).

* Hold in mode ``shift`` on the AXI4-Lite inputs. The shift constraints
  count every port budget from the register nearest the mean clock arrival
  of ``scan_clk`` (``at_mean_arrival``), which is chosen when the
  constraints are read. The flow's hold sessions read them with
  ``scan_en`` held at 1 and freed it only afterwards. OpenSTA passes no
  edge through a clock gate whose test enable is held at 1, so at that
  moment only the ungated registers were clocked: their mean lay at
  580.3 ps at SS on the sign-off extraction of ``route-5``, against
  494.3 ps over every register, and the chosen reference was
  ``u_clocks.u_core_reset_sync.u_sync.sync_stage1_reg/CLK`` (558.7 ps
  early at SS). Sign-off times the gated registers and chose
  ``u_sorter.park_data[0][58]_reg/CLK`` (457.8 ps early at SS). The
  flow's timer then read +35.2 ps on ``axil_bready`` to
  ``u_regs.axil_bvalid_reg/D`` on the routed database with the sign-off
  extraction at SS, where sign-off read -65.7 ps. The AXI registers are
  clocked behind the divider's gate at 602 ps early at SS, some 110 ps
  after the reference that sign-off chooses. The shift constraints now
  leave ``scan_en`` free when the flow asks for it (``::scan_en_free``),
  and the hold session estimates the placement parasitics before it reads
  them. On the global-route database of ``route-5`` the flow's timer then
  reads -65.5 ps on that path at SS, where sign-off read -65.7 ps.
* Setup on ``axil_phase``. The port-register move now counts a trial only
  if it lands at or after the mean, and keeps the nearest of those.

  With trials limited so, the first tree of this run (commit ``7249841``)
  found no net for ``axil_phase_reg``: on the tree of ``place-7`` it stood
  at 671.0 ps against a mean of 568.9 ps, as in ``route-5``, and the
  earlier nets within reach bring it to 545.1 ps (``delaynet_88_clk``) and
  521.2 ps (``delaynet_87_clk``), both ahead of the mean, so it stayed
  102 ps late. A net that brings the register ahead
  of the mean is now tried again through a ``BUFx4`` leaf of its own beside
  the register (commit ``22d09f8``), and ``axil_phase_reg`` lands at
  571.0 ps on ``delaynet_88_clk`` through that buffer, 2.1 ps after the
  mean.

Run ``route-6`` is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from
a clean checkout with an empty build folder, started at 09:48 UTC on
``7249841``. It was stopped at 10:11 UTC in the tree stage, once the
port-register move had moved nothing, and started again at 10:15 UTC on
``22d09f8`` over the same build folder; make kept synthesis, floorplan and
placement, whose inputs the new commit does not change, and ran every
stage from the tree on. It is therefore one build from an empty folder in
two invocations of make, not one.

Figures of the flow's timer so far (setup at SS, hold at FF unless
named):

=================================  =========================================
Step                               Result
=================================  =========================================
Placement (``place-7``)            setup +10.3 ps, 26,528 um2, as ``place-6``
Tree (``cts-8``)                   46 gates cloned (63 clones); 15 leaves
                                   split (22 copies); 2 branch registers
                                   given a leaf buffer; ``axil_phase_reg``
                                   moved through a leaf buffer to 571.0 ps;
                                   setup +0.1 ps; hold +4.6 ps with 11,764
                                   buffers (``cts-7``: 11,589)
Hold before global routing         ``shift`` at SS -102.8 ps before repair
                                   (``route-5``: -29.3 ps, 356 buffers),
                                   228 buffers, +20.6 ps; ``shift`` at FF
                                   -6.4 ps, 1,230 buffers, +19.8 ps;
                                   ``func`` at SS none, +20.6 ps; ``func``
                                   at FF 5 buffers, +20.0 ps
=================================  =========================================

With the reference pin at the mean of every register, the shift sessions
put fewer buffers in all (1,458 against 1,898 in ``route-5``): ports into
registers ahead of the old reference gained hold margin, and the
AXI4-Lite inputs, whose registers are later, took the buffers that
sign-off asked for. Run ``route-6`` was in its repair on the first global
route when this was written.
