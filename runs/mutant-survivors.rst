Mutant survivors
================

The mutant check (``signoff run signoff/mrp.toml --only mutants``, signoff
1.6d, seed 0) passed its bars with six survivors. Each was studied in a
scratch copy of the design in which the mutant could be switched on, and the
bench was run on every candidate that the tool's description allows (the
loop bit of a prefix-adder term, the slot pair of a compare). The design was
not changed.

=========  ==================================================  =====================
Survivor   Mutant                                              Outcome
=========  ==================================================  =====================
3          ``xbar_busy`` inverted in the engine's busy term     not observable
12         engine gate's ``reset_seen`` input stuck at 0         not observable
26         bounds pair compare, prefix term stuck at 0          killed by ``degenerate``
27         quantizer rounding, prefix term stuck at 0           not observable
106        quantizer stage-6 load forced every cycle            not observable
109        histogram read blocked by any sorter request         timing only
=========  ==================================================  =====================

Survivor 26. Only 32 of the 225 loop terms of the z-axis pair compare can
change its result, and the bench killed 20 of them. The case generator now
appends 32 two-centroid jobs to run ``degenerate``, one for each bit of the z
order key. Each pair shares its key above that bit, with the larger value in
slot 0, so the compare is decided at every point of its carry chain. A wrong
compare swaps the bounds, and the expected keys then differ. All 32 live
terms now fail ``degenerate``, and three hand-mutated copies run through
``signoff run --only bench`` fail 14 of 15 items, for example::

  ERROR cycle 11895 (11895.0 ns): expect line 5173: beat 124924927db9235c...
  BENCH FAIL test=degenerate errors=1

Survivor 27. The bench fails 75 of the 450 candidate terms of the two adders
in the channel's rounding step. The other 375 never change the quantized
value. The exponent add takes a base and 0, 1 or 2, and every input was
tried. The significand increment adds only a carry-in to a significand whose
top bit is always 1, so every run of trailing ones with every output shift
covers it, and the surviving terms feed bits that the quantized value does
not use.

Survivors 3 and 12 hold a clock gate open. That costs power and never changes
a port: the port traces of all 12 bench runs are identical with and without
each mutant, cycle by cycle. The gate could close early under survivor 3 only
if the crossbar were busy for two cycles while the rest of the engine idled,
and a monitor counted no such cycle.

Survivor 106 reloads a quantizer stage, which matters only if the pipeline
stalls. The engine accepts records only in its fill phase, which starts one
cycle after it takes a chunk's header and ends with the chunk's last record,
and the input link sends centroids only after that header. The quantizer
therefore never stalls from the ports, as the coverage report's untaken stall
branches also show.

Survivor 109 changes only the order and timing of histogram reads. Records and
their order are unchanged in every run, and the workload's job time goes from
3,305 cycles to between 3,311 and 3,937, within the limit of 6,000. No test
can fail it without a tighter job-rate requirement than the specification's.

After the change, ``signoff run signoff/mrp.toml --only design,bench,coverage``
passed: design 14 of 14, bench 15 of 15 (``bench_job_cycles`` 3,305), lines
99.295% (1,549 of 1,560), branches 98.423% (749 of 761).

The stall logic of the quantizer and the second output entry that it feeds
cannot act at block level, and the crossbar term of the engine's busy signal
never extends its activity in any run. Mutants placed there will keep
surviving. The RTL is frozen, so both are listed here and left as they are.

Reset-cycle registers of the clock gates
----------------------------------------

Every instance of ``mrp_clock_gate`` holds one register, ``reset_seen``, that
keeps its gate open for the cycle after the synchronized reset ends. It loads
the inverted output of its domain's reset synchronizer. The RTL has seven,
six on ``core_synced_n`` (the front, engine, sorter, queue and both bank-row
gates) and one on ``axil_synced_n`` (the AXI gate). Each synchronizer's
``reset_stage3`` loads the same value, so seven registers of the core domain
and two of the AXI domain are equal in every cycle. The label of survivor 12
suggested that the flattened reading of the mutant check merges them. The
counts in each reading of the design are given below.

==================================================  ==========  ============  ======
Reading                                             reset_seen  reset_stage3  Merged
==================================================  ==========  ============  ======
RTL                                                 7           2
Mutant check's flattened reading (``rtl.json``)     7           2             no
Synthesized netlist, ``flow/synth.tcl``             7           2             no
Routed netlist of run ``route-2`` (``6_final.v``)   7           2             no
==================================================  ==========  ============  ======

Synthesis keeps a module for each gate instance until mapping (for example
``mrp_clock_gate$mrp.u_clocks.u_engine_gate`` in the cell report) and runs only
``opt_clean`` after ``flatten``, so registers of different instances are never
compared. The synthesized netlist was made afresh from the RTL of commit
``298d059``, whose clock and reset files are those of the freeze. In the
routed netlist every register is a scan flip-flop of its own, with its own
inverter on D and its own OR3 on the gate enable, as these lines for bank
gate 0 and the engine gate show::

  SDFHx1_ASAP7_75t_L \u_clocks.g_bank_gate[0].u_bank_gate.reset_seen_reg  (.CLK(clknet_1_1_0_clk_regs),
     .QN(_000014_),
     .D(_000012_),
  SDFHx1_ASAP7_75t_L \u_clocks.u_engine_gate.reset_seen_reg  (.CLK(clknet_1_0_0_clk_regs),
     .QN(_000034_),
     .D(_000032_),
  INVx1_ASAP7_75t_L _083787_ (.A(net10076),
     .Y(_000012_));
  OR3x1_ASAP7_75t_L _083789_ (.A(_000015_),
     .B(_000012_),
     .C(\bank_enable[0] ),
     .Y(_000013_));
  INVx1_ASAP7_75t_L _083806_ (.A(\u_clocks.core_synced_n ),
     .Y(_000032_));
  OR3x1_ASAP7_75t_L _083808_ (.A(_000035_),
     .B(_000032_),
     .C(engine_enable),
     .Y(_000033_));

Here ``net10076`` is a placement buffer of ``core_synced_n``, and ``_000015_``
and ``_000035_`` are the values of the two registers, taken from ``QN``
through an inverter. The other five gates and the two ``reset_reg``
flip-flops of the synchronizers follow the same pattern.

The label came from naming, not from a merge. After ``flatten`` the core
synchronizer's output and the six gate ports that it drives are one net with
eleven names, and the check printed it as
``g_bank_gate[0].u_bank_gate.reset_synced_n``. The mutant itself is the
inverter on line 20 of ``rtl/mrp_clock_gate.sv`` that loads
``u_clocks.u_engine_gate.reset_seen``, as its entry in ``mutants.csv`` states.
It therefore holds the engine gate open, not bank gate 0, and no other gate.
The mutant check ran every bench run with it and all of them passed.

On RTL ``298d059`` (runs ``signoff-5`` and ``bench-2``) the tool lists four
survivors, 3, 12, 27 and 107. Its note on 107 reads "``load[3]`` stuck at 1
as the condition of ``if (load[6]) begin``" in the quantizer's
``sum_row``, which forces the stage-6 load every cycle, the mutant studied
above as 106 under the numbering of the earlier RTL. Survivors 26 and 109
are not among them.
