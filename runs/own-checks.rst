Own checks
==========

The project's own checks stand beside ``signoff`` for the targets that it
does not judge. Each prints one PASS or FAIL line and exits non-zero on a miss
or when it cannot run. Each was run once on a bad input and failed, as listed
in the last column. The make target of each is given in the README.

1 Results
---------

The results on commit ``0248209`` are below. Figures that need the final
database are listed in section 2.

==================  ============================  ==========================================  ===========================================
Check               Input                         Result                                      Seen to fail on
==================  ============================  ==========================================  ===========================================
``latency``         bench ``test=workload``,      PASS: 65,964 reads, every one at 4 cycles   a monitor that expects one stage more
                    Verilator                     on all 16 banks (limit 5); 32,982 lane      (65,964 reads off the fixed latency), and
                                                  writes, 28,821 at 3 cycles and 4,161 at 4   a spare stage on bank 15 only (wrong data
                                                  (limit 4)                                   at cycle 4)
``reset-xstate``    RTL, Icarus, four-state,      PASS: 4 runs (resets together, core first,  a sorter gate whose reset term is tied off
                    registers start unknown       AXI first, model's own gate), no control    (``out_valid`` and ``desc_valid`` unknown
                                                  output unknown from edge 5 of a reset       from edge 5), and ``out_valid`` without its
                                                                                              reset
``scan-flush``      netlist of the placed         PASS: 16 chains of 1,199 to 1,212           one SI tied low, two chains' SI nets
                    database, Verilator, two      flip-flops, 19,379 in all, each on one      swapped, one chain shortened by one
                    random starts                 chain
``slvt-share``      a database                    PASS on the placed database: 0.01%          a copy with 28,002 cells swapped to SLVT
                                                  (7 of 93,763 cells, run ``place-2``)        (29.92%), a missing database
``outline``         a database                    PASS on the placed database: 255 um x       a database of the earlier 215 um x 175 um
                                                  209 um, 53,295 um2, aspect 1.22,            outline at 73.6%
                                                  utilization 52.1% with taps
``idle-power``      two ``signoff`` reports       parser only                                 hand-made reports at 20.5%, with
                                                                                              mismatched corners or swapped runs
==================  ============================  ==========================================  ===========================================

A read is counted from the scheduler's grant (cycle 0) to the edge that loads
the lane's record register, and a write from its per-bank grant to the SRAM
write edge, so that a losing lane's retries do not count. Fill writes of
buffer 0 are not lane writes and are counted apart.

The four-state run treats an unknown clock-gate enable as a closed gate. The
simulation model of the gate passes an unknown enable as an edge, and with it
the broken sorter gate above passed. The check judges ``out_keep``,
``out_last``, ``out_spill``, ``bresp`` and ``rresp`` only while their valid is
high, and no data output.

The SLVT share counts logic and tie cells (LEF classes CORE, CORE TIEHIGH and
CORE TIELOW). Macros, taps and fill are in neither the share nor the total.

2 Results on the routed database
--------------------------------

The checks that need the final database ran on run ``route-2`` (RTL
``0248209``, flow of commit ``6d47444``).

==================  ==============================================================
Check               Result
==================  ==============================================================
``slvt-share``      PASS: 0.70% (788 of 112,358 cells), limit 25%
``outline``         PASS: die 255.0 um x 209.0 um, 53,295 um2, equal to the frozen
                    outline; 55.81% of the core after the tree, repairs and hold
                    buffers
``scan-flush``      PASS: 16 chains (15 of 1,211 flip-flops, one of 1,206), 19,371
                    in all, each flushed from two random starts
``idle-power``      PASS: 0.777 mW idle against 24.809 mW on the workload of
                    standard-cell power at TT, 3.13% (limit 15%)
==================  ==============================================================

The scan flush in Verilator has no unknown value, so unknowns are covered only
by the two random starts. The same testbench passed in Icarus with no unknown
value on the placed netlist of commit ``20ca490``, but that run takes 22
minutes and is not part of the make target, and it was not run on this
netlist. The latency and four-state reset checks run on the RTL, which has
not changed since their results in section 1.

The power runs behind the idle ratio were ``signoff run --only power`` on
``test=workload`` and ``test=idle`` (``-D power_run=idle``), each on the
final netlist with its parasitics. The whole run's own power item had failed
on a stale pending row, which the script rightly refuses, so both were run
again once the row was gone. The SRAMs draw 68.2 mW of their stated power
when idle and 99.2 mW on the workload; that figure is an estimate and is
not part of the ratio.

3 Results on ``route-3``
------------------------

The own checks ran as part of ``make signoff THREADS=12`` on run ``route-3``
(RTL ``298d059``, flow of commit ``402ef71``), after the sign-off run
``signoff-3``. The whole target took 2,107 s, of which the sign-off run was
about 1,400 s.

==================  ==============================================================
Check               Result
==================  ==============================================================
``latency``         PASS: every read at 4 cycles (limit 5), writes at 3 or 4
                    cycles (28,821 and 4,161; limit 4)
``reset-xstate``    PASS: 4 runs, no control output unknown after any reset
``slvt-share``      PASS: 0.67% (879 of 132,123 cells), limit 25%
``outline``         PASS: die 255.0 um x 209.0 um, equal to the frozen outline;
                    58.88% of the core with macros, cells and taps
``scan-flush``      PASS: 16 chains (15 of 1,211 flip-flops, one of 1,206), 19,371
                    in all, each flushed from two random starts
``idle-power``      PASS: 0.819 mW idle against 24.857 mW on the workload of
                    standard-cell power at TT, 3.29% (limit 15%)
==================  ==============================================================

The utilization rose from 55.81% in ``route-2`` to 58.88%, mostly by hold
buffers (about 30,800 against 13,700), and the idle share from 3.13% to
3.29%.
