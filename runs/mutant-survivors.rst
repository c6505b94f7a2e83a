Mutant survivors
================

The mutant check (``signoff run signoff/mrp.toml --only mutants``, signoff
1.6d, seed 0) passed its bars with six survivors. Each was studied in a
scratch copy of the design in which the mutant could be switched on, and the
bench was run on every candidate that the tool's description allows (the
loop bit of a prefix-adder term, the slot pair of a compare). The design was
not changed.

=========  ===============================================  =====================
Survivor   Mutant                                           Outcome
=========  ===============================================  =====================
3          ``xbar_busy`` inverted in the engine's busy term  not observable
12         bank gate 0's ``reset_synced_n`` stuck at 0       not observable
26         bounds pair compare, prefix term stuck at 0       killed by ``degenerate``
27         quantizer rounding, prefix term stuck at 0        not observable
106        quantizer stage-6 load forced every cycle         not observable
109        histogram read blocked by any sorter request      timing only
=========  ===============================================  =====================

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
