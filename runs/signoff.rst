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
