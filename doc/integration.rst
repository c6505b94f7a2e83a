================================
Heilbronn-MRP Integration Notes
================================

1 Design
========

Heilbronn-MRP is a hard block of 255.0 um x 209.0 um in ASAP7, implemented
flat as level ``mrp`` with top module ``mrp`` for 1.0 GHz at SS (0.63 V,
100 C). It holds 17 SRAM macros and about 139,000 standard cells
after layout. It has one clock port, two asynchronous reset inputs, 16 scan
chains and 596 signal ports on its four edges, and it takes its supply on M9
straps over the whole block. The ports and registers are specified in the
interface specification, and the function in the block specification.

The pin plan (section 3) holds from run ``place-4`` on. The power, IR drop
and open items are those of the sign-off run ``signoff-15`` on the layout
of the clock ECO stage (run ``eco-15``) on run ``route-15``, which gave
SIGNOFF PASS for ``mrp``. The views, the clock-tree arcs and mean clock
arrivals of section 4, the chain lengths of section 6 and the port arc
table of section 7 are those of that layout (``make -f flow/views.mk
views``, ``check-views`` with 24 checks passed, and ``mean-arrivals``, on
the sign-off parasitics of ``signoff-15``).
Figures that rest on the typical-only SRAM models (``fakeram_256x64`` and
``fakeram7_128x64``) are estimates and are marked so.

2 Views
=======

2.1 Files
---------

The views are built into ``build/mrp/views/`` from the routed database that
sign-off judged, and none of them is committed except the pin order. They are
listed below.

===================  ========================================================
File                 Content
===================  ========================================================
``mrp.gds``          Routed and filled layout, streamed with the platform's
                     layer map. The SRAM macros are empty cells, because the
                     platform has no layout for them.
``mrp.lef``          Abstract: outline, every pin with its layer and shape as
                     placed, supply pins, obstructions.
``mrp_CORNER.lib``   Timing model of mode ``func`` at corner SS, TT or FF, on
                     the sign-off parasitics of that corner. Each is written
                     in a session of its own.
``mrp.v``            Netlist without fill, decap and tap cells, for
                     simulation and the top's timing.
``mrp_physical.v``   Netlist with every cell and the supply connections, for
                     the top's LVS.
``mrp_MODE.sdc``     The block's constraints in mode ``func`` or ``shift``,
                     written out by the timer from the committed constraints.
``mrp_CORNER.spef``  Sign-off parasitics at corner SS, TT or FF.
``pin_order.csv``    Pin order table (section 3), also committed as
                     ``doc/pin_order.csv``.
===================  ========================================================

2.2 Building and checking
-------------------------

The views need the routed database and the sign-off parasitics, so they are
built after the sign-off run, as shown below. ``LAYOUT=6_eco`` builds them
from the ECO round's layout, after a sign-off run on that layout.

::

  make signoff
  make views
  make check-views

``make signoff`` writes the pin order before sign-off, because sign-off
compares it with the committed one. ``make check-views`` compares each view
with the DEF of the same database: the abstract's outline, pins, layers and
rectangles, the supply pins and obstructions, the ports and arcs of each
timing model against the port budgets of mode ``func``, the order of the
models' delays over the corners, the pin order, the netlists' ports and
instance counts, the parasitics' ports and the layout's top cell.
``python3 scripts/check_views.py --self-test`` plants five faults in copies of
the views and passes only if each of them fails a check.

On ``route-3`` at 4 threads, the abstract and netlists took 12 s, each SDC
about 105 s, each timing model about 72 s and the pin order 2 s. With the
copies of the parasitics and layout, ``make views`` took 7 minutes and the
check 7 s.

2.3 Timing models and constraints
---------------------------------

The timing models are written from a copy of the mode ``func`` constraints
with two changes. The driving cell is left out, because the model would
otherwise count the clock port's driver into every arc. The AXI4-Lite clock
is left out too, because a model arc needs a clock on a port. The AXI4-Lite
registers are then clocked by ``clk`` through the divider's clock gate, on
the same edges, so every AXI4-Lite port has its arcs to ``clk`` (section
4.2).

The models carry no derates. The timer sets the constraints' 5% OCV derates
and the 10% SRAM derate aside while it writes a model, and a model written
without them is identical. The top applies its own derates to the model's
arcs. Every port is registered, so no arc passes through an SRAM.

The scan inputs and outputs are false paths in mode ``func`` and ``scan_en``
is held at 0 there, so the models have no arcs at ``scan_in`` or
``scan_en``. Mode ``shift`` is timed at the block level only. The
``scan_out`` ports keep the clock-to-output arcs of the chains' last
flip-flops.

The SDC files are the committed constraints as the timer holds them after
reading, with every clock, generated clock, case analysis, derate, driver,
load, budget and exception written out. Each budget counts from the clock pin
of one register, which the constraints chose as the one nearest the mean
clock arrival at both SS and FF. The names are the block's own ports and
leaf pins. A top that reads the block flat must map them to the block's
instance.

The three parasitics files are equal, because ASAP7 has one set of
extraction rules.

3 Pins
======

3.1 Edges and interfaces
------------------------

Every signal pin is placed on an edge of the die by the written pin plan of
the flow settings: each interface is bit-ordered and evenly pitched over its
segment of the edge, and each pin is centred on a track of its layer. The
plan is fixed at the floorplan, so the table below holds for every run from
``place-4`` on. Positions are in um along the edge, from the south-west
corner.

=====  ========================================  ====  =====  =============  ======  =======
Edge   Interface                                 Pins  Layer  Span (um)      Pitch   Order
=====  ========================================  ====  =====  =============  ======  =======
West   Input link (``in_*``)                     261   M4     45.4-162.0     0.448   1-261
North  AXI4-Lite and ``axil_phase``              99    M5     111.7-143.3    0.323   1-99
East   Descriptor link (``desc_*``)              66    M4     45.5-83.5      0.585   1-66
East   Output link (``out_*``)                   134   M4     89.9-161.9     0.542   67-200
South  ``scan_in``, resets                       18    M5     117.8-126.7    0.528   1-18
South  ``scan_en``, ``scan_out``                 17    M5     128.3-137.2    0.559   20-36
=====  ========================================  ====  =====  =============  ======  =======

The clock pin sits at x = 127.5 um on the south edge, on M5 at the layer's
minimum width (24 nm) like every signal pin, below the root
of the block's clock tree (order 19 of the south edge). Within the input
link the order is ``in_data[0]`` to ``in_data[127]``, then ``in_valid``,
``in_ready``, ``in_keep[0:1]`` and ``in_last``, then ``in_data[128]`` to
``in_data[255]``. The output and descriptor links follow the same pattern
around their handshake pins, and the AXI4-Lite pins run by channel (write
address, write data, write response, read address, read data) and end with
``axil_phase``.

3.2 Pin order table
-------------------

``doc/pin_order.csv`` is generated by ``scripts/pin_order.tcl`` from the
routed database and committed for the neighbouring blocks. Sign-off holds it
equal to the one rebuilt by ``make views``. Its columns are listed below.

=============  ==============================================================
Column         Meaning
=============  ==============================================================
``port``       Port name, one row for each bit
``direction``  ``input`` or ``output``
``edge``       ``west``, ``north``, ``east`` or ``south``
``layer``      Metal layer of the pin shape
``order``      Position on its edge from 1, south to north on the west and
               east edges, west to east on the north and south edges
``x_um``       x of the pin's middle on the die edge
``y_um``       y of the pin's middle on the die edge
=============  ==============================================================

The supply pins are not in the table. They are given in section 8.

4 Clocks
========

4.1 Clocks by mode
------------------

The clocks are listed below.

============  =======  =========  ==========================================
Clock         Period   Mode       Source
============  =======  =========  ==========================================
``clk``       1.0 ns   ``func``   Port ``clk``, south edge
``axi_clk``   2.0 ns   ``func``   Generated inside at the divider's clock
                                  gate (``u_clocks.u_axi_gate.u_icg/GCLK``)
                                  from ``clk``, edges 1, 2 and 5
``scan_clk``  10.0 ns  ``shift``  Port ``clk``
============  =======  =========  ==========================================

The block's clock tree starts at the ``clk`` pin. The port budgets count from
the register nearest the mean clock arrival of each clock. On the routed layout
of ``route-15`` after the clock ECO (``make -f flow/views.mk mean-arrivals``)
that register's arrival is 614.2 ps at SS, 445.6 ps at TT and 351.2 ps at FF
for ``clk``, and 604.2, 439.3 and 348.8 ps for ``axi_clk``. The timing models
give the tree's spread as clock-tree path arcs of the ``clk`` pin, listed below
(run ``route-15`` after the clock ECO, sign-off parasitics), and the top's
tree must allow for them.

======================  =======  =======  =======
Arc of ``clk`` (ps)     SS       TT       FF
======================  =======  =======  =======
Minimum, rise and fall  375-400  281-294  228-234
Maximum, rise and fall  590-629  441-461  356-368
======================  =======  =======  =======

4.2 AXI4-Lite clock and phase
-----------------------------

``axi_clk`` is ``clk`` passed through an integrated clock gate on every
second cycle, so it shares the block's tree and is synchronous to ``clk``. No
port carries it. ``axil_phase`` is high in the ``clk`` cycle that ends with an
``axi_clk`` rising edge, and low during an AXI4-Lite reset. The register
fabric runs on ``clk`` and uses ``axil_phase`` to drive and sample the
AXI4-Lite signals on ``axi_clk`` edges.

The timing models give the AXI4-Lite ports their arcs to ``clk``, so the top
must time the paths between the register fabric and the ``axil_*`` ports
other than ``axil_phase`` over two ``clk`` cycles, with a multicycle of 2 for
setup and 1 for hold. ``axil_phase`` itself is timed in every ``clk`` cycle.

4.3 Scan clock
--------------

In mode ``shift`` the tester drives ``clk`` at 100 MHz as ``scan_clk``, and
every clock gate passes it through its test enable (section 6).

5 Resets
========

Each clock domain has its own asynchronous, active-low reset input,
``rst_core_n`` for the core and ``rst_axil_n`` for the AXI4-Lite registers.
Each is sampled on the free-running ``clk`` by a chain of three registers, so
every reset takes effect on ``clk`` edges, and ``clk`` must run during a
reset. The two chains are independent, so a reset of both domains behaves as
the two resets alone, each on its own edges. Edge n below is the n-th rising
edge of ``clk`` after the reset input changes, and a first stage that
resolves late moves every edge one later.

What the ports show during and after each reset is listed below.

=================================  =====  ==========================================================
Ports                              Reset  Behaviour
=================================  =====  ==========================================================
``in_ready``                       Core   Low from edge 3 after the input falls. Rises only for a
                                          job started after the reset, after the 4th ``clk`` edge
                                          after the START's accepting edge, so the first beat can
                                          transfer at edge 7 after the input rises at the earliest.
``out_valid``, ``desc_valid``      Core   Low from edge 3 after the input falls. A run cut short
                                          ends without ``out_last``, and no completion descriptor
                                          is sent for an aborted or queued job.
``out_ready``, ``desc_ready``      Core   Ignored while the core is in reset.
AXI4-Lite ready and valid outputs  AXI    Cleared at edge 3 after the input falls, in either phase.
                                          The last transfer completes at the last edge up to edge 3
                                          that ``axil_phase`` marks, and the AXI4-Lite logic is
                                          cleared at edge 4. A transfer in flight gets no response,
                                          but a START that has transferred is queued and runs. AW,
                                          W and AR are accepted from edge 9 after the input rises
                                          at the earliest.
START (AXI4-Lite)                  Core   Completes with SLVERR, with STATUS bit 8 at 1, when
                                          accepted from edge 1 after ``rst_core_n`` falls up to edge
                                          1 after it rises. The first START with OKAY can be
                                          accepted at the first ``axi_clk`` edge at or after edge 2
                                          after the rise. The register interface stays up.
``axil_phase``                     AXI    Low from edge 3 after the input falls, and ``axi_clk``
                                          pulses on every ``clk`` edge from edge 3. Rises after edge
                                          4 after the input rises. Runs on through a core reset.
=================================  =====  ==========================================================

A core reset alone aborts the running job and clears the job queue, so the
upstream must restart the stream of any later job and the node writer must
discard a partial job. An AXI4-Lite reset alone leaves the core and its links
running. At power-on, ``clk`` must run for at least 5 cycles with both reset
inputs and ``scan_en`` low. The resets can then be released in either order
or together. The edges are derived in the block specification, section 11.

6 Scan
======

The block has 16 scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_en`` at 1 selects the scan inputs and opens every
clock gate. The chains of run ``route-15`` hold 19,413 flip-flops, 15 chains
of 1,214 and one of 1,203. They shift at 100 MHz with 2.0 ns of budget at every
port each way. Both reset inputs must be held high while the chains shift.
The ASAP7 scan flip-flop has only an inverted output, so each stage inverts
the shifted data and the patterns must allow for it. In mode ``func``,
``scan_en`` must be held at 0.

7 Port budgets
==============

The block was closed to the budgets listed below. A budget is the external
delay at the port's clock, counted from the mean clock arrival at the block's
registers, and applies as a maximum with a minimum of 0 in both directions.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with
5 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold.

==================================  ============  ========  =======================================
Ports                               Clock         Budget    Notes
==================================  ============  ========  =======================================
``in_*``                            ``clk``       550 ps    Mode ``func``
``out_*``                           ``clk``       450 ps    Mode ``func``
``desc_*``                          ``clk``       400 ps    Mode ``func``
``axil_*``                          ``axi_clk``   800 ps    Mode ``func``
``axil_phase``                      ``clk``       800 ps    Mode ``func``, output
``rst_core_n``, ``rst_axil_n``      none          1,000 ps  Maximum delay to the first synchronizer
                                                            stage, no hold check
``scan_in``, ``scan_out``           ``clk``       200 ps    False paths in mode ``func``
All but clock, ``scan_en``, resets  ``scan_clk``  2.0 ns    Mode ``shift``
==================================  ============  ========  =======================================

The timing models' arcs at the ports are listed below in ps, without derates
or uncertainty (views of run ``route-15`` after the clock ECO, sign-off
parasitics of ``signoff-15``), as printed by ``python3 scripts/port_arcs.py`` from the models that ``make views``
writes. Each range runs over the ports of the row and takes the worse of
rise and fall. Setup and hold are counted from the ``clk`` edge at the
block's pin, and clock-to-output is given at a load of 5 fF.

==============================  ============  ==========  ==========  ==========
Ports                           Arc           SS          TT          FF
==============================  ============  ==========  ==========  ==========
``in_*`` inputs                 Setup         -293..-216  -235..-192  -196..-173
``in_*`` inputs                 Hold          272..341    223..265    200..224
``in_ready``                    Clock to out  687         506         403
``out_ready``                   Setup, hold   -153, 340   -121, 265   -101, 226
``out_*`` outputs               Clock to out  624..668    457..494    362..395
``desc_ready``                  Setup, hold   -113, 323   -99, 259    -88, 222
``desc_*`` outputs              Clock to out  618..826    451..591    356..456
``axil_*`` inputs               Setup         -288..-261  -238..-220  -205..-192
``axil_*`` inputs               Hold          319..349    252..271    218..230
``axil_*`` outputs              Clock to out  626..674    462..494    370..392
``axil_phase``                  Clock to out  616         470         389
``rst_core_n``, ``rst_axil_n``  Setup         -507..-404  -390..-315  -326..-264
``scan_out``                    Clock to out  657..885    488..644    392..505
==============================  ============  ==========  ==========  ==========

The 13 AXI4-Lite inputs that the register map ignores (the two low address
bits of each channel, ``axil_wdata[31:24]`` and ``axil_wstrb[3]``) reach no
register and have no arc. ``axil_bresp[0]`` and ``axil_rresp[0]`` are
constant 0 and have no arc either.

8 Power
=======

The block takes VDD and VSS on its M9 straps, which are its supply pins and
run over the whole block from y = 2.151 um to 205.209 um. The straps are
listed below.

=======  =====  ==========  ===========  =======================================
Supply   Layer  Width (um)  Pitch (um)   x of the left edges (um)
=======  =====  ==========  ===========  =======================================
VSS      M9     1.6         21.6         5.36 + 21.6 k, k = 0 to 11
VDD      M9     1.6         21.6         7.36 + 21.6 k, k = 0 to 11
=======  =====  ==========  ===========  =======================================

Inside the block the M9 straps feed an M8 and M7 mesh, M5 and M6 straps over
the band and the banks, and the M1 and M2 rails. The top must join every
strap on M9, with straps that overlap them at the same x and width.

The static IR drop of ``signoff-15`` was 1.59% (11.1 mV), from the block's
M9 straps to the cell and macro pins, with each ``fakeram_256x64`` at 4 mW
and the ``fakeram7_128x64`` at 2 mW (an estimate). The drops of the levels
add, so the top's grid must keep its own drop to the block's straps within
the remaining 1.41% of the 3% limit on each rail. The block's power on the
sustained workload at TT was 125.7 mW in ``signoff-15``, most of it the
SRAMs' stated figures (an estimate).

9 Routing layers and keep-outs
==============================

Inside the block, signals route on M2 to M7 and M1 carries cell pins only. M8
and M9 carry power only. The abstract obstructs M1 to M8 over the whole
outline, so the top routes no signal across the block and reaches each pin
from outside the edge on the pin's own layer. On M9 the block holds nothing
but its supply straps, which are pins, so M9 carries no obstruction. The top
must route no signal on M9 over the block, and no cell of the top may be
placed inside the outline.

10 Open items
=============

No sign-off item is open: ``signoff-15`` on the layout from which the
views were built passed every item, and ``signoff/pending`` is empty. The
smallest margins are setup +29.0 ps at SS inside the block, +61.9 ps at SS
on ``axil_phase``, hold +8.3 ps at FF (``u_sorter.load_record[6][51]_reg``
to the scan input of ``u_sorter.load_record[3][35]_reg``) and +12.0 ps at
TT, and port skew 39.1 ps on ``clk`` at SS against the 50 ps limit. The
drc of ``signoff-15`` read 110 of the die's 546 windows with the flow's
deck, and a second run the 110 of another seed; the other windows were
not read with that deck. A top whose flat timing reads
hold a few ps worse than the block alone will see those paths first.

The views have these limits of their own. No timing model of mode ``shift``
is written. The models carry no derates (section 2.3). The SRAMs have no
layout in the GDS and only a typical Liberty view.
