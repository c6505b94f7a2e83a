Clock tree
==========

1 Trees and their repair
------------------------

The first tree was built on a placement of the RTL of commit ``20ca490`` (run
``cts-1``) with ``BUFx4``, ``BUFx8`` and ``BUFx12`` LVT buffers, sink
clustering, the clock wires on M5 and the SRAM clock pins detached. Two
causes stood out in the reports.

The latency balancer found no ``clk`` path to the AXI4-Lite registers while
``axi_clk`` was defined at the divider's gate, and placed 30 delay buffers
ahead of that gate. The AXI registers then had 1,155 ps of insertion against
about 600 ps for the rest, and the worst path from an AXI register into a
``clk`` gate missed by 412 ps. The tree is now built with ``axi_clk`` deleted,
so that the divider's gate is a plain clock gate to the builder, and the
constraints are read again once the tree stands (run ``cts-2``).

=======================================  ==========  ==========  ==========
Figure, slow corner                      ``cts-1``   ``cts-2``   ``cts-3``
=======================================  ==========  ==========  ==========
RTL commit                               20ca490     20ca490     0248209
Register clock arrival, min              523 ps      507 ps      528 ps
Register clock arrival, mean             594 ps      565 ps      586 ps
Register clock arrival, max              1,188 ps    655 ps      662 ps
Delay buffers from the balancer          140         127         120
Worst setup before repair                -412 ps     -248 ps     -142 ps
Worst setup after setup repair           not run     -31 ps      +5.0 ps
=======================================  ==========  ==========  ==========

The remaining misses before repair were the enable checks of the unit gates,
which sit near the root and take their clock some 400 ps ahead of the
registers that drive their enables::

    u_clocks.u_engine_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1150.8 1477.1 -326.3 (VIOLATED)
    u_clocks.u_front_gate.u_icg/ENA  (ICGx2_ASAP7_75t_R) 1107.3 1205.5  -98.2 (VIOLATED)

The engine's busy term passes 20 gates of counter compares and an OR tree,
and the front gate's reset term hung at the end of the port reset's buffer
tree. Repair left the engine gate at -31 ps. Commit ``0248209`` registers each
unit's busy term on the free clock and gives every gate a register of its own
for the reset cycle (specification section 12), so the enable of a unit gate
is one register and one OR gate away from the gate.

Hold repair of ``cts-2`` ran with both corners loaded, found 6,795 endpoints
and added 458 buffers before it stopped. Legalisation then failed on 21 cells
beside the AXI4-Lite registers, where the hold buffers crowded a small area
(``DPL-0036``). Timed with the fast corner alone, the worst hold miss of the
same tree was -53 ps against -266 ps in the two-corner session, on the scan
input of an AXI register::

    u_clocks.u_axi_gate.u_icg/GCLK        226.3     fast corner alone
    u_regs.last_tag[3]_reg/QN             325.4
    u_regs.done_pending_tag[9]_reg/SI     325.5     required 361.5, slack -36.0

With both corners loaded, ``axi_clk`` took the slow corner's latency up to
its gate at the fast corner too, so the repair chased misses that sign-off,
which times one corner at a time, does not see. Hold is now repaired in a
session of its own with the fast corner alone. A second legalisation with a
reach of 2,000 sites by 400 rows follows a failed one.

On ``cts-3`` that session found 7,689 endpoints (worst -53.3 ps, TNS
-61,897 ps), most of them scan inputs that follow the previous flip-flop of
their chain with no logic between, and added 11,034 hold buffers (2.9% of
the area) for a worst hold slack of +4.8 ps. Legalisation passed at the
first try. The setup repair of ``cts-3`` ran from the saved tree
(``4_1_tree.odb``) with the stage's own commands, after the first attempt
had been stopped in its two-corner hold repair.

2 SRAM clock taps
-----------------

The SRAM clock pins are detached before the tree and hung on it afterwards.
Each bank row's gate drives a ``BUFx12`` beside it, which drives one ``BUFx4``
in each of the row's four channels, and each of those drives the two facing
clock pins. The gate's clock input is then moved to the latest net of the
ungated tree within 40 um that still lets every macro of the row lead its
channel registers by 50 ps, and ``BUFx2`` delay buffers make up the rest in
steps of about 25 ps. The leads of ``cts-3`` after setup repair are below.

=========================  ==============  ==============
Macro                      Lead, SS        Lead, FF
=========================  ==============  ==============
Bin queue                  38.1 ps         44.7 ps
Buffer 0, banks 0 to 7     56.5 to 104.5   33.9 to 58.7
Buffer 1, banks 8 to 15    39.9 to 111.5   47.6 to 86.6
=========================  ==============  ==============

One tap serves a whole row, so the spread of the channel registers' own
arrivals (553 to 618 ps at SS) sets the spread of the leads. The queue and
banks 8 and 9 lead by less than 50 ps at SS because legalisation after the
taps moved their arrival by a few picoseconds and the nearest net of the
ungated tree could not be matched more closely than one delay buffer.

3 Run ``cts-4``: the rebuild on the frozen RTL
----------------------------------------------

Run ``cts-4`` built the tree on the placed database of ``place-3``, which
came from the synthesis that keeps array register names (flow of commit
``9585bb6``; RTL ``0248209``). Its first attempt stopped in the SRAM taps::

  Error: cts.tcl, 45 no free-tree net within 40 um of
  u_clocks.g_bank_gate\[0\].u_bank_gate.u_icg arrives before 304.67 ps

The new placement had put buffer 0's gate farther from the early branches
of the ungated tree. The tap search now widens its reach to twice and four
times the 40 um where no nearer net is early enough, and takes the earliest
net with a note if none is. Buffer 0's gate was tapped within 80 um, the
others within 40 um, and no delay buffer was needed.

The clock arrivals at the register clock pins after setup repair are below,
from the stage's own timer with placement parasitics.

=======  ==========  ==========  ==========
Corner   Minimum     Mean        Maximum
=======  ==========  ==========  ==========
SS       515.6 ps    579.9 ps    655.3 ps
FF       286.1 ps    328.1 ps    559.7 ps
=======  ==========  ==========  ==========

The SRAM leads over their channel registers are below.

=========================  ==============  ==============
Macro                      Lead, SS        Lead, FF
=========================  ==============  ==============
Bin queue                  42.8 ps         46.5 ps
Buffer 0, banks 0 to 7     57.0 to 93.1    27.5 to 46.1
Buffer 1, banks 8 to 15    47.6 to 79.6    45.9 to 65.7
=========================  ==============  ==============

Hold repair with the fast corner alone found a worst miss of -65.7 ps (TNS
-58,160 ps) and added 10,422 buffers for +4.8 ps. Setup after the stage was
+0.1 ps at SS. Before global routing, ``flow/repair_placed.tcl`` then upsized
20 clock drivers whose sinks saw more than 50 ps of slew at SS (the SRAM
branch buffers from ``BUFx4`` to ``BUFx8``, 11 ``BUFx12`` tree buffers to
``BUFx16f``, and the queue gate from ``ICGx2`` to ``ICGx3``), and repaired
hold at both corners in both modes (3,236 buffers, +7.5 ps with an 8 ps
margin). The hold figures of that step are from a session that loads both
corners with paths from and to ``axi_clk`` left out, for the reason given in
section 1.

4 Run ``cts-5``: leaf bounds and the insertion delay
----------------------------------------------------

Run ``cts-5`` built the tree on ``place-4`` (RTL ``298d059``, pin plan of
commit ``e76e8c3``). The clock slew miss of ``signoff-2`` (95.4 ps at TT on
16 pins of ``clknet_1_1_0_clk_regs``) came from the free-running register
clock ``clk_regs``: its 22 registers (reset synchronizers, the clock gates'
reset registers, the busy registers and the AXI handshake flags) lie over
47 um x 131 um, and the builder divides a net only until a leaf has at most
15 sinks and does not cluster a net that small::

  [INFO CTS-0027] Generating H-Tree topology for net clk_regs.
  [INFO CTS-0028]  Total number of sinks: 22.
   Level 1
      Sinks per sub-region: 11
      Sub-region size: 47.3044 X 65.4978
  [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The tree now clusters register sinks in groups of at most 12 within 30 um,
and after the tree every leaf whose driver and sinks span more than 80 um is
split into groups of 30 um, each driven by a ``BUFx4`` at its centre. Four
leaves were split (15 buffers): both leaves of ``clk_regs`` (10 sinks over
158.7 um and 13 over 126.5 um) and two leaves of the sorter's register clock
(7 sinks over 85.0 um, 5 over 80.2 um). The widest register leaf left spans
5.7 um x 60.5 um.

The insertion delay is set as follows on the path to an engine register at
SS (placement parasitics, before setup repair)::

  clk (in)                              117.9   117.9   port driver of the constraints
  clkbuf_0_clk/Y          BUFx12         62.1   180.1
  clkbuf_1_0_0_clk/Y      BUFx12         42.2   222.3
  u_engine_gate.u_icg/GCLK ICGx2         44.8   267.1
  delaybuf_40_clk ... delaybuf_44_clk   123.6   390.3   balancer's delay
  clkbuf_regs_3_clk ... leaf_13         191.5   581.8   engine's own tree, 5 levels

About 120 ps comes from the driving cell that the constraints put on every
input, ``clk`` included (``BUFx2`` into 27 fF), and about 105 ps from the two
root levels. The engine's gated tree takes five buffer levels below its gate.
The units' trees differ in depth, and the latency balancer pads each branch
with delay buffers (five on the engine's) up to the latest one. The unit gates
already sit inside their units (engine gate at 127.7 um, 97.5 um; front gate
at 92.1 um, 104.0 um; sorter gate at 214.4 um, 109.1 um), and moving a gate
closer to its registers would shorten only the wire ahead of the gate, while
the depth of the tree below it and the balancer's padding stay. The insertion
delay matters here only through the port budgets, which count from the mean
register arrival, and the SRAM leads, which are set against the channel
registers.

Arrivals at the register clock pins after the tree (19,373 pins, placement
parasitics) were 520.9, 581.4 and 678.6 ps (minimum, mean, maximum) at SS
and 292.9, 328.6 and 379.2 ps at FF. Setup after repair was +0.1 ps at SS,
and hold repair at the fast corner alone found 7,144 endpoints and added
11,429 buffers for +3.8 ps (5 ps margin). The SRAM leads over their channel
registers were 36.7 ps to 116.5 ps at SS and 22.9 ps to 75.4 ps at FF.
