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
