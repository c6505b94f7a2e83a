RTL freeze
==========

The RTL is frozen at commit ``0248209``, the last commit that changed
``rtl/``. The first full pass (runs ``route-1`` and ``signoff-1``) and the
netlist checks run before routing (``netlist-checks.rst``) called for no
further change to the RTL. Their misses were in the layout, the flow's
synthesis script and the sign-off configuration, and are handled there. From
this point a change to ``rtl/`` cites the report, review finding or failing
test that calls for it, and CI runs ``coverage`` with the bench and mutants.

The outline is derived from the synthesized area with scan at 52%
utilization, counting macros, cells and taps over the core, as the block
specification (section 13.1, Outline) gives it. The design was rebuilt on it
(run ``place-3``, with the flow's synthesis of this session).

================================  ====================================
Figure                            Value
================================  ====================================
Die                               255.0 um x 209.0 um
Die area                          53,295 um2
Aspect ratio                      1.22 (at most 1.3)
Core                              250.668 um x 203.040 um, margin 2.16 um
Macros                            11,597.0 um2 (17 instances)
Standard cells at placement       14,617.1 um2 (93,514 instances)
Tap cells                         259.0 um2 (8,883 instances)
Utilization at placement          52.01% (target 52% +- 2)
================================  ====================================

The figures are from ``make outline-check`` on the placed database of run
``place-3``.

Change after freeze: constant and dead register bits
----------------------------------------------------

The ``rtl`` item of run ``signoff-2`` found 25 registers of the scale step
whose next state it could not prove equal to the RTL. All of them came
through 13 RTL registers that synthesis removes and the item's own reading of
the RTL keeps:

==========================================  ==================================
Register                                    Why synthesis removes it
==========================================  ==================================
``u_scale.divisor[23]``                     always 1, the divisor's hidden bit
``g_channel[*].product_sticky`` (6)         reaches no output
``g_channel[*].sum_row[0]`` (6)             feeds only ``product_sticky``
==========================================  ==================================

The quantizer keeps only the integer bits of the rounded product and the
carry out of its significand. The sticky bit decides a round-up only when
bit 0 of the significand is 0, and that increment then stops at bit 0, so it
can never reach the kept bits. Bit 0 of the sum row feeds only the low product
bits that make up the sticky bit, since bit 0 of the carry row is always 0.

The RTL now holds the divisor's fraction alone and rounds on the guard bit
and bit 0 of the significand. The outputs are unchanged, so the model and the
test cases are too. On the changed RTL, ``bench`` (15 runs), ``coverage``
(lines 99.294%, branches 98.419%) and ``mutants`` (27 of 30 caught, 19 of 20
control mutants) pass. The survivors are 3, 12 and 27 as before and 107,
which is survivor 106 of the earlier numbering (the stage-6 load of a
quantizer channel forced every cycle). Synthesis of the changed RTL keeps
``divisor[22:1]``; ``divisor[0]`` and ``remainder[0]`` are removed as before
and were never reported, since the item's reading removes them too.

Change after freeze: register interface
---------------------------------------

Two faults of the register interface called for the change at ``51d0831``.
The tests ``status_busy`` and ``reset_axil_start`` of the bench fail on the
RTL before it and pass after it.

* STATUS bit 1 was the scheduler's busy term alone. It fell when the last run
  entry left the leaf queue, while records still waited in the sorter and the
  output link, or the completion descriptor waited at the port. Bit 1 now
  also takes the sorter's registered busy term, which covers the sorter, the
  run entry on offer and the output link. On the bench it reads 1 up to the
  descriptor's transfer edge and 0 from one edge after it.
* A START was judged and queued one ``axi_clk`` cycle after its transfer, at
  an edge that needed ``axil_phase`` high and the AXI port reset low. A START
  transferred at edge 1, 2 or 3 of an AXI reset was therefore dropped without
  an error. The START now enters a core stage, with the job's count and tag,
  at the ``clk`` edge after a transfer edge that ``axil_phase`` marks, and is
  judged and queued at the next ``clk`` edge. In operation that is the edge
  used before, so the START-to-``in_ready`` latency (4 ``clk`` edges) and the
  refusal window around a core reset are unchanged.

The change adds 42 registers on the free-running clock (the phase of the last
cycle, the stage flag and the job's count and tag). The bench runs the two
tests within the runs of ``axil`` and ``reset_axil``, because sign-off takes
at most twelve runs.

=====================  ==========================  ==========================
Item                   Before (RTL ``298d059``)    After (RTL ``51d0831``)
=====================  ==========================  ==========================
``bench``              13 of 15 items (2 runs      15 of 15 items
                       fail: 19 and 3 errors)
``coverage``           not run                     lines 99.297%,
                                                   branches 98.555%
``mutants``            not run                     27 of 30 caught, 18 of 20
                                                   control mutants
=====================  ==========================  ==========================

The five survivors (3, 12, 27, 106 and 109) are those described in
``mutant-survivors.rst``, and none is in the register interface.
