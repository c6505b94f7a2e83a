Sign-off runs
=============

Each whole ``signoff run signoff/mrp.toml`` is listed with the tool's own
lines for every item that did not pass. The tool's reports are in the build
folder and are not committed.

1 Run ``signoff-1``: the routed database of ``route-1``
-------------------------------------------------------

``signoff run signoff/mrp.toml -j 8`` with signoff 1.6d on the final database
of run ``route-1`` (RTL commit ``0248209``, flow of commit ``134efab``), before
any ECO. It took 38 minutes. Verdict::

  SIGNOFF FAIL mrp (not signed off): 10 passed; failed: placement, macros,
  grid, routing, antenna, drc, lvs, corners; open: gatesim, equiv, rtl,
  structure, crossings, power, ir, parasitics, slack, clocks, electrical,
  record; not applicable: frozen, rebuilt, levels, faults

The eight failed items failed only because the pending list still held a row
for each of them, and nothing under the row failed (``fail pending/*: nothing
fails under the pending row ...: remove the row``); their checks passed. The
rows were removed.

Every netlist check (``rtl``, ``structure``, ``crossings``, ``equiv``,
``power``, ``ir``, the final gate-level run of ``gatesim``) stopped in the
tool's reading of the netlist that it writes from the database::

  error run: yosys exited with 1: .../layout/final.v:357894: ERROR: Cannot add
  cell `\clk_bank_0_branch0' because a signal with the same name was already
  created at .../layout/final.v:6530.7-6530.25!

The clock taps of the flow (``flow/clock_taps.tcl``) give a branch buffer and
its output net the same name; Verilog keeps both in one name space. The same
clash left nine nets without parasitics::

  fail SS: 9 of 109338 loaded nets have no or partial parasitics (unrouted or
  open?): clk_bank_0_branch2, clk_bank_0_branch1, clk_bank_0_branch0,
  clk_bank_1_branch0, clk_bank_0_branch3 and 4 more

The final stage now renames such instances with the suffix ``_cell`` (nine in
``route-1``); the parasitics of the renamed database pass (``signoff run
--only parasitics``, 3 of 4 items, the fourth being the stale pending row).

Timing (``slack``), with the tool's lines::

  fail setup/func/SS: -0.04265 ns (at least 0),
    u_engine.u_sched.scatter_level[0]_reg/QN to
    u_engine.u_xbar.lane_return_data[21]_reg/D; 42 of 40286 endpoints miss,
    by 0.3457 ns in all
  fail hold/func/SS: -0.043735 ns (at least 0),
    u_engine.u_xbar.u_bank[11].u_ram.u_sram/rd_out[46] to
    u_engine.u_xbar.bank_output[302]_reg/D; 65 of 40284 endpoints miss,
    by 2.107 ns in all
  fail hold/func/TT: -0.002408 ns; 21 of 40284 endpoints miss
  fail hold/func/FF: -0.011884 ns,
    u_engine.u_xbar.queue_data[1][453]_reg/QN to
    u_engine.u_xbar.u_bank[11].bank_write_data_q[5]_reg/D; 179 of 40284
    endpoints miss, by 0.5301 ns in all
  fail hold/shift/SS: -0.09055 ns, scan_in[6] to
    u_engine.u_hist.bin_count[0][22]_reg/SI; 114 of 40300 endpoints miss
  fail hold/shift/TT: -0.066633 ns; 70 of 40300 endpoints miss
  fail hold/shift/FF: -0.054127 ns; 229 of 40300 endpoints miss

Reading of the paths:

- Setup: the scheduler's ``scatter_level[0]`` drives 15 loads through a
  chain of four buffers with 27 to 64 loads each, and launches 96 ps later in
  the tree than the crossbar registers that capture it.
- Hold at SS: the SRAM read data. The SRAM's view is typical only and takes
  the 0.90 early derate at every corner, while the capturing registers' clock
  grows with the slow corner, so the banks' clock lead that their input hold
  needs costs their read data hold at SS. The flow repaired hold at the fast
  corner alone, and so did not see these.
- Hold at FF: crossbar and front-end register-to-register paths of a few
  picoseconds, which the flow's placement-based estimate had met.
- Hold in mode ``shift``: the scan inputs. The mode ``func`` SDC makes their
  paths false, so the flow's hold repair never timed them, and five of them
  (``scan_in[2]``, ``[4]``, ``[6]``, ``[8]``, ``[10]``) reach the chain with
  no port buffer (``electrical``: ``port_buffers: 5 ports meet logic with no
  buffer or pad between``).

Electrical and clocks, with the tool's lines::

  fail slew/func/SS: 36 pins over; worst place8696/A 0.3474 ns (at most 0.32)
  fail slew/func/FF: 40 pins over; worst _120046_/B 0.3518 ns (at most 0.32)
  fail clocks slew/func/TT: 69.644 ps (at most 60),
    u_clocks.u_axil_reset_sync.u_sync.sync_stage1_reg/CLK; 28 of 19391 pins over

Passed: lock, size, design, bench (15 of 15), coverage, exceptions,
constrained, sdc, mutants, goals, and, apart from the stale pending rows,
placement, macros, grid, routing, antenna (the kit has no antenna rules),
drc (the deck on 110 of the die's 546 windows), lvs (metal and vias traced to
the cells' pins; the kit has no LVS deck) and corners.

2 Run ``signoff-2``: the routed database of ``route-2``
-------------------------------------------------------

``signoff run signoff/mrp.toml -j 12 --record`` with signoff 1.6d on the
final database of run ``route-2`` (RTL commit ``0248209``, flow of commit
``6d47444``), the first whole run with a readable netlist. It took 1,181 s
and wrote its figures to ``runs/signoff.csv``. Verdict::

  SIGNOFF FAIL mrp (not signed off): 18 passed; failed: gatesim, equiv,
  structure, crossings, power, ir, record; open: rtl, slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The seven failed items failed only on their stale pending rows; their checks
passed and the rows were removed. Among them, ``gatesim`` ran the bench on
the synthesized and the final netlist from random starts and from all ones,
``equiv`` proved the final netlist equal to the synthesized one, and the
sign-off figures below come from them.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Power, workload, TT        124.0 mW (SRAM macros 99.2 mW by their stated
                           figures, internal 45.9, switching 9.8, leakage
                           2.3 mW)
Static IR drop             1.55% on VDD, 1.58% on VSS (11.0 mV), at bank 4
Wire length                871,600 um
Synthesized cells          94,811
Cell area                  16,551 um2
Job rate                   3,305 cycles a job
=========================  ===============================================

Timing (``slack``), with the tool's lines::

  fail setup/func/SS: -0.020601 ns (at least 0), in_data[215] to
    u_front.u_in_link.port_beat[215]_reg/D; 3 of 40252 endpoints miss,
    by 0.03521 ns in all
  fail hold/func/FF: -0.008586 ns (at least 0),
    u_front.u_bounds.g_axis[0].pair_high[30]_reg/QN to
    u_front.u_bounds.g_axis[1].value_1[26]_reg/SI; 93 of 40250 endpoints miss
  fail hold/shift/SS: -0.055662 ns (at least 0), axil_wstrb[0] to
    u_regs.w_strb_in[0]_reg/D; 47 of 40266 endpoints miss
  fail hold/shift/TT: -0.04509 ns, axil_wvalid to u_regs.w_valid_in_reg/D;
    47 of 40266 endpoints miss
  fail hold/shift/FF: -0.04329 ns, axil_wvalid to u_regs.w_valid_in_reg/D;
    141 of 40266 endpoints miss

Against ``signoff-1``, setup went from -42.7 ps on 42 endpoints to -20.6 ps
on 3, hold in mode ``func`` at SS and TT is met (the SRAM read data was
-43.7 ps), and the scan inputs no longer miss in mode ``shift``. The misses
left are of three kinds. The setup misses are input-link ports, whose port
buffer drives a long wire to its register. The FF hold misses are scan inputs
of the bounds unit, a few picoseconds short after routing. The shift-mode
misses are the AXI4-Lite inputs, which mode ``shift`` times against the scan
clock from the mean register arrival. The flow's hold repair times them
against ``axi_clk`` and leaves paths of that clock out in its two-corner
session, so it never saw them.

Electrical and clocks, with the tool's lines::

  fail slew/func/SS: 94 pins over; worst _109927_/A2 0.3711 ns (at most 0.32)
  fail slew/func/TT: 59 pins over
  fail slew/func/FF: 87 pins over
  fail clocks slew/func/TT: 95.389 ps (at most 60),
    u_regs.pass1_pending_reg/CLK; 16 of 19373 pins over

The same slew figures repeat in mode ``shift``. The clock miss is on a tree
net whose buffer was already upsized to ``BUFx16f`` before routing and
drives 11 sinks over a long wire. The data slew misses rose from 36 to 94
pins although global routing repaired slew with a 15% margin, so the detailed
router's wires are longer still than that margin allows for.

The ``rtl`` item is described in ``netlist-checks.rst``::

  fail registers: 25 of 19440 registers' next states differ from the RTL:
    u_front.u_scale.quotient[0], u_front.u_scale.remainder[10], ...
  note: every difference comes through those registers: rebuild if the RTL
    changed; if synthesis moved or recoded them, keep their names or list
    them in [[retimed]] (signoff help logic)

Passed: lock, size, design, bench (15 of 15), coverage, mutants, gatesim,
equiv, structure, crossings, placement, macros, grid, routing, parasitics,
power, ir, drc (the deck on 110 of the die's 546 windows; 56,558 markers in
17 rules that stock blocks break too are not judged), lvs (metal and vias
traced; the kit has no LVS deck), corners, sdc, constrained, exceptions and
goals. Figures that touch the SRAMs rest on their typical-only views and
stated power, so they are estimates.

The ECO round (``make eco``) on this database with these parasitics is the
next step for the timing, slew and clock misses; it was not run in this
session, because each pass of the detailed router over the die takes about
an hour. Its hold repair must first time the AXI4-Lite inputs as mode
``shift`` does.

3 Run ``signoff-3``: the rebuild of ``route-3``
-----------------------------------------------

``make signoff THREADS=12`` on the final database of run ``route-3`` (RTL
commit ``298d059``, flow of commit ``402ef71``), which streamed the GDS,
wrote the pin order and ran ``signoff run signoff/mrp.toml -j 12`` with
signoff 1.6d, then the own checks. The sign-off run took about 1,400 s (its last item,
``rtl``, ended at 1,398 s). Verdict::

  SIGNOFF FAIL mrp (not signed off): 25 passed; failed: rtl, record; open:
  slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``rtl`` failed only on its stale pending row, which was removed; its
registers item proved 19,426 of 19,434 next states equal to the RTL and
settled the other 8 by 64 random runs of 20,000 cycles with no difference.
``record`` failed because the figures moved from those of ``signoff-2``
(setup, hold, cell area, wire length); the run with ``--record`` below
renews them.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Setup, worst               +12.8 ps at SS (``axil_phase``); input link
                           +25.2 ps (``in_data[85]``)
Power, workload, TT        124.0 mW
Static IR drop             1.54% on VDD, 1.58% on VSS (11.0 mV), at bank 4
Wire length                898,420 um
Synthesized cells          95,014
Cell area                  18,114 um2
Cells, buffers aside       88,286
Job rate                   3,305 cycles a job
=========================  ===============================================

Timing (``slack``), with the tool's lines::

  fail hold/func/FF: -0.084416 ns (at least 0),
    u_engine.u_xbar.queue_row[9][3]_reg/QN to
    u_engine.u_xbar.queue_row[10][9]_reg/SI; 43 of 40250 endpoints miss
  fail hold/func/TT: -0.078567 ns; 19 of 40250 endpoints miss
  fail hold/func/SS: -0.0671 ns; 13 of 40250 endpoints miss
  fail hold/shift/FF: -0.084416 ns; 90 of 40266 endpoints miss
  fail hold/shift/TT: -0.078567 ns; 37 of 40266 endpoints miss
  fail hold/shift/SS: -0.0671 ns; 13 of 40266 endpoints miss

Every setup item passed. The worst hold misses are the registers of one
clock leaf, ``clknet_3_7__leaf__033132_``, whose eight sinks lie within 16 um
of their driver beside the bin queue, but whose routed wire is 195 um long
(90 um on M3, 60 um on M5). The capture clock reaches
``queue_row[10][9]_reg`` 83 ps after its buffer at FF, with 249 ps of slew.
The further misses of mode ``shift`` are AXI4-Lite inputs into ``u_regs``,
-5.2 ps at TT (17) and -13.2 ps at FF (44), against -55.7 ps at SS (47) in
``signoff-2``. The flow's shift sessions had left them at +19.9 ps or more
on the placement estimate; the repairs at global routing resized 928 cells
after them.

Electrical and clocks, with the tool's lines::

  fail slew/func/SS: 15 pins over; worst
    u_engine.u_xbar.u_bank[12].bank_write_data_q[4]_reg/D 0.5501 ns
    (at most 0.32), _108174_/Y 0.4807 ns (at most 0.32)
  fail slew/func/TT: 6 pins over
  fail slew/func/FF: 1 pins over
  fail clocks slew/func/TT: 249.67 ps (at most 60),
    u_engine.u_xbar.queue_row[10][9]_reg/CLK; 9 of 19373 pins over
  fail clocks port_skew/func/SS/clk: 0.077075 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.5797, mean 0.5026; 5 of 462 port
    registers over

Nine of the fifteen slew pins were already over at the end of global
routing, after its setup repair and legalization. The clock slew miss is
the detoured leaf above. The port skew miss is new: ``axil_phase_reg`` hangs
on ``clknet_1_1_0_clk_regs_split_3``, a leaf of the free-running register
clock that the flow split after the tree, behind the added buffer, and is
77 ps later than the mean register arrival at SS.

Passed: lock, rebuilt (the committed pin order equals the rebuilt one),
size, placement, structure, grid, design, bench (15 of 15), crossings,
equiv, coverage, macros, parasitics, corners, lvs, gatesim, power, ir,
routing, drc, exceptions, constrained, sdc, mutants and goals.

The figures were then renewed by ``signoff run signoff/mrp.toml -j 12
--record`` on the same database with the pending rows of ``signoff-3``
(1,223 s), which wrote ``runs/signoff.csv``. Verdict::

  SIGNOFF OPEN mrp (not signed off): 26 passed; open: slack, clocks,
  electrical; not applicable: frozen, antenna, levels, faults, record

4 Run ``signoff-4``: the ECO layout of ``eco-4``
-------------------------------------------------

``make signoff LAYOUT=6_eco THREADS=12`` on ``6_eco.odb`` of run ``eco-4``
(RTL commit ``298d059``, flow of commit ``d3bbe53``: the sessions of
``eco-3`` on ``route-3``, then the whole block routed again), which streamed
the GDS, wrote the pin order and ran ``signoff run signoff/mrp.toml -j 12
-D layout=6_eco`` with signoff 1.6d, then the own checks. ``make`` took
2,218 s in all; the sign-off run's last item, ``rtl``, ended at 1,482 s.
Verdict::

  SIGNOFF FAIL mrp (not signed off): 26 passed; failed: record; open:
  slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``record`` failed on one figure, ``hold_slack_ns -0.054653, recorded as
-0.084416 (within 0.02)``. The run was not repeated with ``--record``, so
``runs/signoff.csv`` still holds the figures of ``signoff-3``.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Setup, worst               +2.8 ps at SS
                           (``u_sched.hist_level[2]_reg`` to
                           ``u_xbar.hist_return_digit[0]_reg/D``); output
                           ``axil_phase`` +14.7 ps
Power, workload, TT        124.1 mW
Static IR drop             1.547% on VDD, 1.58% on VSS (11.1 mV), at bank 4
Wire length                900,658 um, 1,311,422 vias
Cells                      132,410 placed, cell area 18,135 um2
Router markers             0; DRC deck 0 (258 rules)
=========================  ===============================================

Timing (``slack``), with the tool's lines::

  fail hold/func/SS: -0.032709 ns (at least 0),
    u_engine.u_xbar.queue_row[9][9]_reg/QN to
    u_engine.u_xbar.queue_row[9][11]_reg/SI; 4 of 40250 endpoints miss
  fail hold/func/TT: -0.047528 ns; 14 of 40250 endpoints miss
  fail hold/func/FF: -0.054653 ns (at least 0),
    u_engine.u_xbar.queue_row[9][4]_reg/QN to
    u_engine.u_xbar.queue_row[9][15]_reg/SI; 141 of 40250 endpoints miss,
    by 0.9478 ns in all
  fail hold/shift/SS: -0.032709 ns; 4 of 40266 endpoints miss
  fail hold/shift/TT: -0.047528 ns; 27 of 40266 endpoints miss
  fail hold/shift/FF: -0.054653 ns; 186 of 40266 endpoints miss

The hold misses at FF in mode ``func``, grouped by endpoint and start point
from the timer's table of the run (``timing/func/FF/sta.tsv``):

=====  ==========  ==============================================================
Count  Worst ps    Endpoint, from
=====  ==========  ==============================================================
108    -12.3       ``u_bank[n].u_ram.u_sram/wd_in``, from ``bank_write_data_q``
14     -13.9       ``u_bank[n].u_ram.u_sram/addr_in``, from ``bank_address_q``
6      -54.7       ``u_xbar.queue_row/SI``, from ``queue_row``
6      -2.1        ``u_bank[n].bank_write_data_q/D``, from ``queue_data``
3      -24.2       ``u_xbar.queue_row/D``, from ``offer_row``
2      -9.0        ``u_xbar.queue_row/SI``, from ``queue_write_slot``
2      -0.8        other
=====  ==========  ==============================================================

The SRAM misses are on banks 8 to 11 (47, 63, 7 and 5 pins). In mode
``shift`` the AXI4-Lite inputs into ``u_regs`` miss by up to 12.4 ps at FF
as well.

Electrical and clocks, with the tool's lines::

  fail slew/func/SS: 20 pins over; worst place11753/A 0.4998 ns
    (at most 0.32), place11752/A 0.4997 ns (at most 0.32)
  fail slew/func/TT: 11 pins over
  fail slew/func/FF: 10 pins over
  fail clocks slew/func/TT: 220.38 ps (at most 60),
    u_engine.u_xbar.queue_row[9][12]_reg/CLK; 14 of 19373 pins over
  fail clocks port_skew/func/SS/clk: 0.053756 ns (at most 0.05),
    u_out_link.skid_valid_reg/CLK at 0.5599, mean 0.5061; 2 of 462 port
    registers over

Passed: lock, rebuilt, size, placement, structure, grid, design, bench (15
of 15), crossings, coverage, equiv, macros, lvs, parasitics, corners,
gatesim, power, ir, drc, routing, exceptions, constrained, sdc, rtl,
mutants and goals. The own checks passed on the same layout (latency,
four-state reset, scan flush of all 16 chains, SLVT share 0.66%, outline,
idle power 3.30%). Causes and the next round are in ``runs/closure.rst``
section 9.

5 Run ``signoff-5``: the routed layout of ``route-4``
-----------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on ``6_final.odb`` of run
``route-4`` (RTL commit ``298d059``, flow of commit ``1e6d6f8``, built from
an empty build folder as ``runs/closure.rst`` section 11 describes), which
routed the block (6,293 s), wrote the final database (87 s) and its GDS
(14 s), ran ``signoff run signoff/mrp.toml -j 12 -D layout=6_final
--record`` with signoff 1.6d (its last item, ``rtl``, ended at 1,304 s),
then the own checks. Verdict::

  SIGNOFF FAIL mrp (not signed off): 25 passed; failed: gatesim,
  electrical; open: slack, clocks; not applicable: frozen, antenna,
  levels, faults, record

``electrical`` failed only on its stale pending row (``nothing fails under
the pending row mrp:electrical: remove the row``): no data pin breaks the
slew limit at any corner, against 20 in ``signoff-4``. The row was
removed. ``record`` wrote the 18 figures of this run to ``runs/signoff.csv``.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Setup, worst               +4.5 ps at SS, +71.8 ps at TT, +92.7 ps at FF
Power, workload, TT        124.2 mW
Static IR drop             1.58% (11.0 mV)
Wire length                897,854 um, 1,310,712 vias
Cell area                  18,186.7 um2 (132,617 cells)
Job rate                   3,305 cycles a job
=========================  ===============================================

Timing (``slack``), with the tool's lines::

  fail hold/func/SS: -0.04591 ns (at least 0),
    u_engine.u_xbar.queue_read_slot[11]_reg/QN to
    u_engine.u_xbar.queue_row[11][10]_reg/SI; 74 of 40250 endpoints miss
  fail hold/func/TT: -0.045644 ns; 94 of 40250 endpoints miss
  fail hold/func/FF: -0.043755 ns; 103 of 40250 endpoints miss
  fail hold/shift/SS: -0.04591 ns; 80 of 40266 endpoints miss
  fail hold/shift/TT: -0.045644 ns; 127 of 40266 endpoints miss
  fail hold/shift/FF: -0.043755 ns; 150 of 40266 endpoints miss

The worst endpoints are the registers of ``u_xbar.queue_row[11]``,
``queue_data[10]`` and ``queue_data[11]``, behind one clock gate in the
pocket below the bin queue (section 11 of ``runs/closure.rst``, where the
global route had read -57.4 ps at FF on the same path). The timer's
reports list the five worst paths of each mode and corner only, so which
endpoints make up the 47 more misses of mode ``shift`` at FF (150 against
103 in ``func``), and whether the AXI4-Lite inputs of ``signoff-3`` are
among them, was not read.

Clocks, with the tool's lines::

  fail port_skew/func/SS/clk: 0.060695 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.5818, mean 0.5211; 1 of 462 port
    registers over
  fail slew/func/TT: 85.376 ps (at most 60),
    u_front.u_in_link.next_index[1]_reg/CLK; 1 of 19373 pins over
  fail slew/shift/TT: 85.376 ps; 1 of 19373 pins over

``axil_phase_reg`` is still late although the leaves of ``clk_regs`` now
hang on copies of their driver at the same level: those copies lengthen the
parent net (``runs/closure.rst`` section 11).

``gatesim`` failed on the final netlist only, in all 12 tests from the
second random start, at cycle 1::

  fail final/test=small: fails from seed2: BENCH FAIL test=small
    errors=1, after: ERROR cycle 1 (1.0 ns): out_valid and desc_valid high
    in the same cycle

The bench checks at every cycle that the two output links are not valid
together, from cycle 1 on. The specification (reset, power-on order) leaves
the registers unknown until the fourth edge of the power-on reset, so at
cycle 1 the check judges a state that the specification does not define;
the random start of this netlist set both valid registers. The bench was
not changed in this run, and the item stays open in ``signoff/pending``.

Passed: lock, rebuilt, size, placement, structure, grid, design, bench (15
of 15), crossings, equiv, coverage, macros, lvs, parasitics, corners,
power, ir, drc, routing, mutants, exceptions, constrained, sdc, rtl and
goals.
The own checks passed on the same layout: latency (every read at 4
cycles), four-state reset, scan flush of all 16 chains from two random
starts, SLVT share 0.66% (877 of 132,617 cells), outline, and idle power
3.47% (0.868 mW against 25.010 mW). ``make signoff`` exited 1 on the
sign-off verdict.

6 Run ``signoff-6``: the routed layout of ``route-5``
-----------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout
with an empty build folder (content of commit ``7d065f3``, as
``runs/closure.rst`` section 12 describes), 4 h 22 min in all. It ran
``signoff run signoff/mrp.toml -j 12 -D layout=6_final --record`` with
signoff 1.6d (its last item ended at 1,226 s), then the own checks.
Verdict::

  SIGNOFF FAIL mrp (not signed off): 26 passed; failed: clocks; open:
  slack; not applicable: lock, frozen, antenna, levels, faults, record

``clocks`` failed only on its stale pending row (``nothing fails under the
pending row mrp:clocks: remove the row``): clock slew and port skew are
met. The row was removed. Timing, with the tool's lines::

  fail output_setup/func/SS: -0.037434 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase; 1 of 239 endpoints miss
  fail hold/func/FF: -0.000317 ns (at least 0),
    u_out_link.completion_error[0]_reg/QN to
    u_regs.done_pending_error[0]_reg/D; 1 of 40313 endpoints miss
  fail hold/shift/SS: -0.065732 ns (at least 0), axil_bready to
    u_regs.axil_bvalid_reg/D; 46 of 40329 endpoints miss
  fail hold/shift/TT: -0.051616 ns; 45 of 40329 endpoints miss
  fail hold/shift/FF: -0.046457 ns; 47 of 40329 endpoints miss

``gatesim`` passed 24 of 24 items with the bench's power-on window (run
``gatesim-1`` had passed the same on ``route-4``; ``bench-2`` passed bench,
mutants and coverage on the changed bench). Power on the workload at TT is
125.1 mW and the wire length 905,534 um. The own checks passed: latency
(every read at 4 cycles), four-state reset, scan flush of all 16 chains
from two random starts, SLVT share 0.66% (878 of 133,726 cells), outline,
and idle power 4.55% (1.180 mW against 25.958 mW). ``make signoff`` exited
2 on the sign-off verdict. ``make views`` and ``signoff run --release``
were not run on this layout in this session.


7 Run ``signoff-7``: the routed layout of ``route-6``
-----------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout
with an empty build folder, in two invocations of make (the second on
commit ``22d09f8``, as ``runs/closure.rst`` section 13 describes), 3 h
44 min for the second. It ran ``signoff run signoff/mrp.toml -j 12 -D
layout=6_final --record`` with signoff 1.6d, then the own checks.
Verdict::

  SIGNOFF OPEN mrp (not signed off): 27 passed; open: slack; not
  applicable: lock, frozen, antenna, levels, faults, record

Every item that failed was under the pending row of ``signoff-6``, whose
text no longer described it; the row now gives the misses of this run.
Timing, with the tool's lines::

  fail output_setup/func/SS: -0.062371 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase; 1 of 239 endpoints miss
  fail output_setup/func/TT: -0.000771 ns; 1 of 239 endpoints miss
  fail hold/func/FF: -0.008537 ns (at least 0),
    u_engine.u_xbar.queue_data[8][121]_reg/QN to
    u_engine.u_xbar.queue_data[8][55]_reg/SI; 14 of 40313 endpoints miss
  fail hold/shift/SS: -0.012449 ns, scan_in[9] to
    u_engine.u_xbar.queue_row[0][15]_reg/SI; 1 of 40329 endpoints miss
  fail hold/shift/TT: -0.006447 ns; 1 of 40329 endpoints miss
  fail hold/shift/FF: -0.008537 ns; 15 of 40329 endpoints miss

Clock slew, port skew, ``gatesim`` (24 of 24), ``rtl`` (7 of 7), drc,
lvs and IR drop passed. Power on the workload at TT is 125.1 mW, the
static IR drop 1.58% (11.1 mV, an estimate on the SRAMs' stated power)
and the wire length 908,110 um. The own checks passed: latency (every
read at 4 cycles), four-state reset, scan flush of all 16 chains from two
random starts, SLVT share 0.66% (874 of 133,255 cells), outline, and idle
power 4.56% (1.184 mW against 25.933 mW). ``make signoff`` exited 2 on
the sign-off verdict's open item.

The release run, ``signoff run signoff/mrp.toml --release -j 8 -D
layout=6_final --out build/signoff/mrp.release`` on the same layout and
checkout, gave::

  SIGNOFF FAIL mrp (not signed off): 28 passed; failed: slack; not
  applicable: lock, frozen, antenna, levels, faults

with the same six timing items as above, which the release bars fail
instead of leaving open.

8 Runs ``signoff-8`` and ``signoff-9``: the routed layout of ``route-7``
-------------------------------------------------------------------------

``signoff-8`` is the sign-off run of ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder,
one invocation of make on commit ``29d2644``, 4 h 35 min in all
(``runs/closure.rst`` section 14). It ran ``signoff run signoff/mrp.toml
-j 12 -D layout=6_final --record`` with signoff 1.6d, then the own checks.
Verdict::

  SIGNOFF FAIL mrp (not signed off): 27 passed; failed: slack; not
  applicable: lock, frozen, antenna, levels, faults, record

Every timing item passed; ``slack`` failed on its pending item alone::

  fail pending/*: nothing fails under the pending row mrp:slack: remove
    the row

The run recorded nothing, as a failed run does not. The worst figures,
with the tool's lines::

  pass setup/func/SS: 0.009082 ns (at least 0),
    u_engine.u_sched.hist_level[2]_reg/QN to
    u_engine.u_xbar.hist_return_digit[4]_reg/D
  pass output_setup/func/SS: 0.032465 ns, u_clocks.axil_phase_reg/QN
    to axil_phase
  pass hold/func/FF: 0.001839 ns, u_out_link.completion_error[0]_reg/QN
    to u_regs.done_pending_error[0]_reg/D
  pass hold/shift/FF: 0.001839 ns, the same path
  pass hold/shift/SS: 0.008869 ns, u_engine.u_xbar.u_bank[3].u_ram.u_sram/rd_out[47]
    to u_engine.u_xbar.bank_output[815]_reg/D

Slew (worst 301.9 ps at SS against 320), capacitance, clock slew, port
skew, ``gatesim`` (24 of 24), ``rtl`` (7 of 7), drc, lvs and IR drop
passed. Power on the workload at TT is 125.2 mW, the static IR drop
1.58% (11.1 mV, an estimate on the SRAMs' stated power) and the wire
length 913,970 um. The own checks passed on the same layout: latency
(every read at 4 cycles), four-state reset, scan flush of all 16 chains
from two random starts, SLVT share 0.70% (935 of 134,266 cells), outline,
and idle power 4.48% (1.163 mW against 25.973 mW). ``make signoff`` exited
2 on the verdict.

The pending row was then removed (commit ``4e8e92f``), and ``signoff-9``
is ``signoff run signoff/mrp.toml -j 8 -D layout=6_final --record --out
build/signoff/mrp.pass`` on the same layout and build folder, from the
checkout pulled to that commit, which changes no flow input. Verdict::

  SIGNOFF PASS mrp: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

with the figures of ``signoff-8`` (setup +9.1 ps at SS, hold +1.8 ps at
FF) and 33 min 53 s of wall clock. It renewed ``runs/signoff.csv``. The
own checks of ``signoff-8`` stand for it: they ran on the same layout.
The ``lock`` item is not applicable in a checkout of this repository
alone, which carries no locked limits to compare.

The release run, ``signoff run signoff/mrp.toml --release -j 8 -D
layout=6_final --out build/signoff/mrp.release`` on the same layout and
checkout, was started at 20:51 UTC, after a first start beside
``signoff-9`` and ``make views`` had been stopped by the kernel for want of
memory after 5 min 33 s. It gave::

  SIGNOFF PASS mrp: 29 passed; not applicable: lock, frozen, antenna,
    levels, faults

9 Run ``signoff-10``: the routed layout of ``route-9``
------------------------------------------------------

``signoff-10`` is the sign-off run of ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` from a clean checkout of ``e659b2f`` with an empty
build folder, one invocation of make (``runs/closure.rst`` section 17).
It ran ``signoff run signoff/mrp.toml -j 12 -D layout=6_final --record``
with signoff 1.6d, then the own checks. Verdict::

  SIGNOFF FAIL mrp (not signed off): 27 passed; failed: slack; not
    applicable: lock, frozen, antenna, levels, faults, record

The failed items, with the tool's lines::

  fail setup/func/SS: -0.004051 ns (at least 0),
    u_engine.u_sched.hist_level[1]_reg/QN to
    u_engine.u_xbar.hist_return_digit[7]_reg/D; 1 of 40315 endpoints
    miss, by 0.004051 ns in all
  fail hold/func/SS: -0.00696 ns (at least 0),
    u_engine.u_xbar.u_bank[3].u_ram.u_sram/rd_out[47] to
    u_engine.u_xbar.bank_output[815]_reg/D; 53 of 40313 endpoints miss,
    by 0.1671 ns in all
  fail hold/shift/SS: the same path, 53 of 40329 endpoints miss, by
    0.1671 ns in all

The other timing items passed, among them hold at FF in both modes at
+1.3 ps (``u_out_link.completion_error[0]_reg/QN`` to
``u_regs.done_pending_error[0]_reg/D``, the path of ``signoff-8``), hold
at TT at +21.1 ps (``func``) and +16.5 ps (``shift``), setup at TT and
FF, the output items (``axil_phase`` +20.4 ps at SS), port skew
(19.8 ps at SS on ``clk``) and clock slew (32.2 ps). Slew (worst
264.1 ps at SS against 320), capacitance, ``gatesim`` (24 of 24), ``rtl``
(7 of 7), ``equiv``, drc, lvs and IR drop (1.58%, 11.1 mV) passed. Power
on the workload at TT is 125.0 mW and the wire length 897,483 um.

The run wrote its figures into ``runs/signoff.csv`` of its checkout
(``N/A record: 18 figures were written to runs/signoff.csv, not
compared``). Those figures are of a layout that is not signed off, so the
committed file keeps the figures of ``signoff-9``, the signed-off layout
of ``route-7``.

The own checks on the same layout passed: latency (every read at 4
cycles, writes at 3 to 4), four-state reset (4 runs), scan flush of all
16 chains from two random starts, SLVT share 0.65% (873 of 133,880 standard
cells), outline, and idle power 4.49% (1.160 mW against 25.834 mW).
``make signoff`` exited 2 on the verdict, after 4 h 6 min 24 s in all;
the sign-off run took 23 min 44 s of it.

10 Run ``signoff-11``: the routed layout of ``route-11``
--------------------------------------------------------

``signoff-11`` is the sign-off run of ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` from a clean checkout of ``0d8c1fa`` (the flow of
``901a9ce``) with an empty build folder, one invocation of make
(``runs/closure.rst`` section 18). It ran ``signoff run signoff/mrp.toml
-j 12 -D layout=6_final --record`` with signoff 1.6d, then the own checks.
Verdict::

  SIGNOFF PASS mrp: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

The worst timing items, with the tool's lines::

  pass setup/func/SS: 0.025742 ns (at least 0),
    u_engine.u_sched.hist_level[2]_reg/QN to
    u_engine.u_xbar.hist_return_digit[4]_reg/D
  pass output_setup/func/SS: 0.050027 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase
  pass hold/func/SS: 0.011193 ns (at least 0),
    u_engine.u_xbar.u_bank[3].u_ram.u_sram/rd_out[62] to
    u_engine.u_xbar.bank_output[830]_reg/D
  pass hold/shift/SS: 0.011193 ns, the same path
  pass hold/func/TT: 0.021452 ns (at least 0),
    u_out_link.completion_error[0]_reg/QN to
    u_regs.done_pending_error[0]_reg/D
  pass hold/func/FF: 0.001143 ns (at least 0), the same path
  pass hold/shift/FF: 0.001143 ns, the same path
  pass slew/func/SS: 0 pins over; worst _145556__clone_1/SE 0.2723 ns
    (at most 0.32)

and from the ``clocks`` group::

  pass slew/func/TT: 38.913 ps (at most 60),
    u_engine.u_xbar.u_bank[5].bank_write_data_q[45]_reg/CLK; 0 of
    19373 pins over
  pass port_skew/func/SS/clk: 0.020965 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.5224, mean 0.5014; 0 of 462 port
    registers over

Capacitance, ``gatesim`` (24 of 24), ``rtl`` (7 of 7), ``equiv``, drc,
lvs, routing and IR drop passed. Power on the workload at TT is
125.2 mW (the SRAM macros 99.2 mW by their stated figures), the static IR
drop 1.58% (11.1 mV, an estimate on the SRAMs' stated power), the wire
length 905,115 um with 1,321,592 vias, and 134,617 standard cells stand in
the routed layout (18,342 um2). The run's last group, ``routing``, ended
at 1,620 s. It renewed ``runs/signoff.csv``, which now holds these
figures in place of those of ``signoff-9``.

The own checks on the same layout passed: latency (65,964 reads, every
read at 4 cycles, writes at most 4), four-state reset (4 runs), scan
flush of all 16 chains from two random starts, SLVT share 0.72% (965 of
134,617 standard cells), outline, and idle power 4.47% (1.163 mW against
26.002 mW of standard-cell power). ``make signoff`` exited 0 after
5 h 24 min 39 s in all, at 46.0 GB of resident memory at its peak.

The hold margin at FF is the thinnest figure of the run: +1.1 ps on the
path that section 8 and ``runs/closure.rst`` section 15 describe.

11 Run ``signoff-12``: the routed layout of ``route-12``
--------------------------------------------------------

``signoff-12`` is the sign-off run of ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` on the layout of ``route-12`` (RTL ``51d0831``;
``runs/closure.rst`` section 19), run in the checkout of ``9c42145``. It
ran ``signoff run signoff/mrp.toml -j 12 -D layout=6_final --record`` with
signoff 1.6d, then the own checks. Verdict::

  SIGNOFF FAIL mrp (not signed off): 27 passed; failed: clocks; not
    applicable: lock, frozen, antenna, levels, faults, record

The worst timing items and the miss, with the tool's lines::

  pass setup/func/SS: 0.015448 ns (at least 0),
    u_engine.g_lane[2].u_lane.offer_bank[2]_reg/QN to _085070_/ENA
  pass output_setup/func/SS: 0.016638 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase
  pass hold/func/SS: 0.028336 ns (at least 0),
    u_front.u_quant.rec_data[58]_reg/QN to
    u_engine.u_sched.fill_data[58]_reg/D
  pass hold/func/TT: 0.017339 ns (at least 0), the same path
  pass hold/func/FF: 0.010429 ns (at least 0),
    u_regs.job_tag_register[11]_reg/QN to u_regs.start_tag[11]_reg/D
  pass hold/shift/FF: 0.010429 ns, the same path
  pass slew/func/SS: 0 pins over; worst u_clocks.u_front_gate.u_icg/SE
    0.3013 ns (at most 0.32)
  pass slew/func/TT: 47.455 ps (at most 60),
    u_engine.u_xbar.grant_pointer[15][1]_reg/CLK; 0 of 19415 pins over
  fail port_skew/func/SS/clk: 0.076893 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.6475, mean 0.5706; 3 of 462 port
    registers over
  fail port_skew/func/TT/clk: 0.059087 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.4739, mean 0.4148; 1 of 462 port
    registers over

Mode ``shift`` gives the same hold figures at each corner. ``gatesim``
(24 of 24), ``rtl`` (7 of 7), ``equiv``, drc, lvs, routing and IR drop
passed. Power on the workload at TT is 125.6 mW, the static IR drop 1.59%
(11.1 mV, an estimate on the SRAMs' stated power), the wire length
912,266 um with 1,347,643 vias, and 139,121 standard cells stand in the
routed layout (18,674.5 um2). The run's last group, ``routing``, ended at
1,644 s. Its ``--record`` renewed ``runs/signoff.csv`` in the run's
checkout, and that file was not kept, because ``signoff-13`` records the
layout that is signed off.

The own checks on the same layout passed: latency (every read at 4 cycles,
writes at most 4), four-state reset (4 runs), scan flush of all 16 chains
from two random starts, SLVT share 0.86% (1,203 of 139,121 standard
cells), outline, and idle power 5.18% (1.369 mW against 26.415 mW of
standard-cell power).

12 Run ``signoff-13``: ``make ecoclk`` on ``route-12``
------------------------------------------------------

``signoff-13`` judges the layout of the clock ECO ``make ecoclk`` (commit
``d65e4f7``, ``runs/closure.rst`` section 19) on ``route-12``: 18 clock
buffers with their SLVT cells and no other change. It ran ``signoff run
signoff/mrp.toml -j 12 -D layout=6_ecoclk --record`` with signoff 1.6d
in the run's checkout, brought forward to ``d65e4f7``. Verdict::

  SIGNOFF PASS mrp: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

The worst timing items, with the tool's lines::

  pass setup/func/SS: 0.015448 ns (at least 0),
    u_engine.g_lane[2].u_lane.offer_bank[2]_reg/QN to _085070_/ENA
  pass output_setup/func/SS: 0.062424 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase
  pass hold/func/SS: 0.012579 ns (at least 0), u_regs.done_pending_reg/QN
    to u_regs.done_pending_error[0]_reg/SI
  pass hold/func/TT: 0.012439 ns (at least 0), engine_busy_q_reg/QN to
    u_engine.u_sched.walker_count[11][3]_reg/SI
  pass hold/func/FF: 0.010429 ns (at least 0),
    u_regs.job_tag_register[11]_reg/QN to u_regs.start_tag[11]_reg/D
  pass slew/func/SS: 0 pins over; worst u_clocks.u_front_gate.u_icg/SE
    0.3013 ns (at most 0.32)

and from the ``clocks`` group::

  pass slew/func/TT: 47.455 ps (at most 60),
    u_engine.u_xbar.grant_pointer[15][1]_reg/CLK; 0 of 19415 pins over
  pass port_skew/func/SS/clk: 0.048322 ns (at most 0.05),
    u_out_link.desc_data[48]_reg/CLK at 0.5222, mean 0.5705; 0 of 462
    port registers over
  pass port_skew/func/TT/clk: 0.035456 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.4502, mean 0.4148; 0 of 462 port
    registers over
  pass port_skew/func/SS/axi_clk: 0.0057296 ns (at most 0.1),
    u_regs.aw_index_in[3]_reg/CLK at 0.5728, mean 0.5671; 0 of 80 port
    registers over

Mode ``shift`` gives the same hold figures at each corner. ``gatesim``
(24 of 24), ``rtl`` (7 of 7), ``equiv``, drc, lvs, routing and IR drop
passed. Power on the workload at TT is 125.7 mW, the static IR drop 1.59%
(11.1 mV, an estimate on the SRAMs' stated power), the wire length
912,266 um with 1,347,643 vias, and 139,121 standard cells stand in the
layout (18,674.5 um2). The run took 1,899 s. It renewed
``runs/signoff.csv``, which now holds these figures in place of those of
``signoff-11``.

The own checks on the layout of ``make ecoclk``: scan flush of all 16
chains from two random starts, SLVT share 0.88% (1,221 of 139,121
standard cells), outline, and idle power 5.28% (1.396 mW against 26.450 mW of standard-cell power)
passed. Latency (every
read at 4 cycles, writes at most 4) and four-state reset (4 runs) simulate
the RTL, which the ECO does not change, and passed in the ``make signoff``
of ``route-12``. The hand-off views were built from this layout by
``make -f flow/views.mk views LAYOUT=6_ecoclk`` and passed ``make -f
flow/views.mk check-views LAYOUT=6_ecoclk`` (24 checks).

The worst paths on the SRAM macros, which have a typical view only, were
read apart by ``make -f flow/views.mk sram-paths LAYOUT=6_ecoclk`` on this
run's extraction. Each is an estimate. Both modes give the same hold.

======  ============  ============  ============  ============
Corner  Hold from     Hold to       Setup from    Setup to
        outputs       inputs        outputs       inputs
======  ============  ============  ============  ============
SS      +44.4 ps      +88.8 ps      +665.0 ps     +473.0 ps
TT      +75.0 ps      +47.7 ps      +694.7 ps     +612.9 ps
FF      +92.2 ps      +22.7 ps      +708.7 ps     +692.5 ps
======  ============  ============  ============  ============

The outputs are the macros' read data, and the setup figures are those
of mode ``func``. No worst path of the block at any corner lies on an SRAM
pin in this run.

13 Run ``signoff-14``: the clock ECO's own list on ``route-12``
----------------------------------------------------------------

``signoff-14`` judges the layout of run ``eco-14``: the clock ECO stage of
commit ``ead3b49``, which chose its own list of 15 clock cells on the
layout of ``route-12`` (``runs/closure.rst`` section 20). It is ``make -o
build/mrp/6_final.odb signoff THREADS=12 SIGNOFF_ARGS=--record`` in a
clean checkout of ``ead3b49`` whose build folder held ``route-12``'s
stages (``-o`` keeps ``make`` from rebuilding them, since the stage stamps
there are of ``48abde2``). It ran ``signoff run signoff/mrp.toml -j 12 -D
layout=6_ecoclk --record`` with signoff 1.6d, then the own checks.
Verdict::

  SIGNOFF PASS mrp: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

The worst timing items, with the tool's lines::

  pass setup/func/SS: 0.018702 ns (at least 0),
    u_engine.g_lane[2].u_lane.offer_bank[2]_reg/QN to _085070_/ENA
  pass output_setup/func/SS: 0.056449 ns (at least 0),
    u_clocks.axil_phase_reg/QN to axil_phase
  pass hold/func/SS: 0.018987 ns (at least 0), u_regs.done_pending_reg/QN
    to u_regs.done_pending_error[0]_reg/SI
  pass hold/func/TT: 0.015496 ns (at least 0), engine_busy_q_reg/QN to
    u_engine.u_sched.walker_count[11][3]_reg/SI
  pass hold/func/FF: 0.00933 ns (at least 0),
    u_sorter.load_record[4][2]_reg/QN to u_sorter.load_record[10][29]_reg/SI
  pass output_hold/func/FF: 0.027973 ns (at least 0),
    u_out_link.desc_data[56]_reg/QN to desc_data[56]
  pass slew/func/SS: 0 pins over; worst u_clocks.u_front_gate.u_icg/SE
    0.3013 ns (at most 0.32)

and from the ``clocks`` group::

  pass slew/func/TT: 47.455 ps (at most 60),
    u_engine.u_xbar.grant_pointer[15][1]_reg/CLK; 0 of 19415 pins over
  pass port_skew/func/SS/clk: 0.038978 ns (at most 0.05),
    u_out_link.desc_data[48]_reg/CLK at 0.5331, mean 0.572; 0 of 462 port
    registers over
  pass port_skew/func/TT/clk: 0.037944 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.4537, mean 0.4158; 0 of 462 port
    registers over
  pass port_skew/func/FF/clk: 0.03869 ns (at most 0.05),
    u_clocks.axil_phase_reg/CLK at 0.3678, mean 0.3291; 0 of 462 port
    registers over
  pass port_skew/func/SS/axi_clk: 0.0057291 ns (at most 0.1),
    u_regs.aw_index_in[3]_reg/CLK at 0.573, mean 0.5673; 0 of 80 port
    registers over

The figure ``port_skew_ns`` (40.2 ps) is that of ``scan_clk`` in mode
``shift`` at SS, whose limit is 500 ps. Mode ``shift`` gives the same hold
figures at each corner. ``gatesim`` (24 of 24), ``rtl`` (7 of 7),
``equiv``, drc, lvs, routing and IR drop passed. Power on the workload at
TT is 125.7 mW, the static IR drop 1.59% (11.1 mV, an estimate on the
SRAMs' stated power), the wire length 912,266 um with 1,347,643 vias, and
139,121 standard cells stand in the layout (18,674.5 um2). The run's last
group, ``routing``, ended at 1,800 s. It renewed ``runs/signoff.csv``,
which now holds these figures in place of those of ``signoff-13``.

The own checks of the same ``make signoff`` passed: latency (every read at
4 cycles, writes at most 4), four-state reset (4 runs), scan flush of all
16 chains from two random starts, SLVT share 0.87% (1,217 of 139,121
standard cells), outline, and idle power 5.27% (1.393 mW against
26.445 mW of standard-cell power). ``make signoff`` took 2,691 s in all.
The hand-off views were built from this layout by ``make -f
flow/views.mk views`` and passed ``make -f flow/views.mk check-views``
(24 checks).

The release run, ``signoff run signoff/mrp.toml --release -j 12 -D
layout=6_ecoclk --out build/signoff/mrp.release``, in a clean checkout of
``08a8275`` (the flow of ``ead3b49`` and its records) over the same build
folder, took 1,611 s and gave::

  SIGNOFF PASS mrp: 29 passed; not applicable: lock, frozen, antenna,
    levels, faults

with the figures of ``signoff-14`` (``record`` 20 of 20). That commit is
release 1.1.

The worst paths on the SRAM macros, which have a typical view only, were
read apart by ``make -f flow/views.mk sram-paths`` on this run's
extraction. Each is an estimate. Both modes give the same hold. The slower
leaf buffer of the list clocks part of the crossbar's ``bank_output``
registers, so hold from the SRAM outputs at SS fell from +44.4 ps
(``signoff-13``) to +34.5 ps.

======  ============  ============  ============  ============
Corner  Hold from     Hold to       Setup from    Setup to
        outputs       inputs        outputs       inputs
======  ============  ============  ============  ============
SS      +34.5 ps      +88.8 ps      +657.1 ps     +470.2 ps
TT      +72.2 ps      +47.7 ps      +690.6 ps     +611.5 ps
FF      +91.0 ps      +22.7 ps      +706.8 ps     +691.9 ps
======  ============  ============  ============  ============
