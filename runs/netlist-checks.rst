Netlist checks before routing
=============================

Run ``signoff-1`` could not read its netlist, so the checks that compare or
search the final netlist (``rtl``, ``equiv``, ``structure``, ``crossings``)
had never judged this design. They were run early, with ``--only`` and
``-D layout=``, on databases that stand in for the final one: the tree
database of the first rebuild (run ``pre-1``, with the instances renamed
apart from their nets as the final stage does) and the floorplan database of
a trial synthesis (runs ``pre-2`` and ``pre-3``). Neither stands in for the
sign-off run; the whole run on the routed layout judges the items again.

1 Register names of arrays
--------------------------

Run ``pre-1`` (synthesis of commit ``6e0aef0``) gave::

  fail registers: 3082 of 15789 registers' next states differ from the RTL:
    u_engine.u_hist.bin_count[1][0], ... and 3077 more
  note: 3693 registers of the RTL have no partner: u_sorter.load_rank[8][2], ...
  note: 3696 registers of the final netlist have no partner: _085085_, ...

``equiv`` and ``crossings`` passed, and ``structure`` found only the interface
bits listed in section 2. The registers of unpacked arrays had lost their
element names. Yosys had kept each array as a memory through its coarse
passes and widened it, so the 16 histogram counts of 12 bits left synthesis
as ``bin_count[0][0]`` to ``bin_count[1][95]``, two words of 96 bits. The
check then paired ``bin_count[1][0]`` of the netlist (bin 8, bit 0) with bin
1, bit 0 of the RTL, and every register fed by an array lost its partner.

The synthesis script now runs ``proc`` and ``memory_map`` straight after
elaboration, so that each array element becomes its own registers before
any memory pass. The flip-flops keep names such as
``u_engine.u_hist.bin_count[5][3]_reg``. Synthesis gave 94,828 cells where it
had given 95,133, and 19,373 flip-flops where it had given 19,391.

Run ``pre-2`` (the trial synthesis, on its floorplan database) gave::

  fail registers: 25 of 19440 registers' next states differ from the RTL:
    u_front.u_scale.quotient[0], u_front.u_scale.remainder[10], ...
  note: 13 registers of the RTL have no partner:
    u_front.u_quant.g_channel[4].sum_row[0], ...
  note: every difference comes through those registers

The 13 registers are ``divisor[23]`` of the scale step, which is always
loaded with 1, and ``sum_row[0]`` and ``product_sticky`` of each of the six
quantizer channels. Yosys removes all of them once the arrays are registers.
They are listed under ``[[retimed]]`` in the sign-off configuration, so that
what they feed is compared over the check's random runs.

2 Interface bits that the register map leaves out
-------------------------------------------------

``structure`` lists 13 unread inputs and two constant outputs, all as the
interface document's register map and response codes give them:

===============================================  ==============================
Ports                                            Reason
===============================================  ==============================
``axil_awaddr[1:0]``, ``axil_araddr[1:0]``       Word addresses, low bits ignored
``axil_wdata[31:24]``, ``axil_wstrb[3]``         No writable field in byte 3
``axil_bresp[0]``, ``axil_rresp[0]``             Only OKAY and SLVERR are sent
===============================================  ==============================

They are listed under ``[[allow]]`` with these reasons.

3 Removed registers
-------------------

Run ``pre-3`` listed the 13 registers under ``[[retimed]]``, which rests what
they feed on the check's random runs. Those runs never reached the scale step
(it needs a job's first pass over the input link), and the check stopped::

  error run: nothing behind [[retimed]] changed in the random cycles
    (u_front.u_scale.quotient[0], u_front.u_scale.remainder[10], ...)

The entry was taken out again, so ``rtl`` fails with the 25 registers of
``pre-2`` until the 13 registers keep their names through synthesis. A trial
that set Yosys's ``keep`` attribute on their processes kept the six
``product_sticky`` registers but not the constant bits ``divisor[23]`` and
``sum_row[0]``, which the register optimisation splits off first. The item
stays in the pending list with this reason.

4 Results
---------

The table gives the items of each run.

=========  ===========  =====================  ==========================
Run        ``equiv``    ``rtl`` registers      ``structure``
=========  ===========  =====================  ==========================
pre-1      pass         3,082 differ           15 interface bits
pre-2      not run      25 differ              interface and scan bits
pre-3      pass         stopped, see above     not run
=========  ===========  =====================  ==========================

``crossings`` passed in ``pre-1`` (two synchronizer crossings from the reset
pins). Run ``pre-2`` had no scan chains, so its scan inputs and outputs were
unread and constant as expected.
