# Heilbronn-MRP

Heilbronn-MRP is the Morton-key radix partitioning engine of a GPU ray-tracing
treelet builder. A job descriptor is written over AXI4-Lite, the job's
primitive centroids stream in twice over a 256-bit link, and the block
computes a 30-bit Morton key for every primitive, partitions the 64-bit
records four key bits at a time between two banked record buffers (16
`fakeram_256x64` banks), sorts every bin of at most 16 records and sends the
sorted records out two per beat. Jobs of more than 2,048 primitives are split
into new jobs, which leave as descriptors. The block is implemented flat as
level `mrp` in ASAP7 at 1.0 GHz, from SystemVerilog to layout with the
project's own Yosys and OpenROAD Tcl flow.

![Routed layout](runs/mrp-final.png)

The picture shows run `route-15` (see `runs/runs.rst` and `runs/closure.rst`
section 21): the routed and filled layout of `make grt` and `make signoff`
from a clean checkout of `6a17e41` with an empty build folder, which the
clock ECO stage changes in cell masters only, with
buffer 0 as the north row of banks, buffer 1 as the south row, the bin queue
above the south row, the band of logic between them, and the link pins
spread over the west and east edges by the written pin plan.

## Targets and results

The table gives each target of the block specification with the latest
measured figure, the commit and run that produced it, and what is still open.
The RTL was frozen at commit `0248209` and
changed twice after freeze (`runs/rtl-freeze.rst`): at `298d059`, to drop a
constant and a dead register bit that the `rtl` check could not match, and
at `51d0831`, to mend two faults of the register interface (STATUS bit 1
fell while records or the completion descriptor still waited, and a START
transferred at edge 1, 2 or 3 of an AXI reset was dropped). The bench tests
`status_busy` and `reset_axil_start` fail before that change and pass after
it. The outline is 255.0 um x 209.0 um (53,295 um2).

**The block is signed off on the layout of run `route-15` after the clock
ECO stage of `make signoff`.** Run `route-15` is `make grt THREADS=12` and
then `make signoff THREADS=10 SIGNOFF_ARGS=--record`, from one clean
checkout of `6a17e41` with an empty build folder (`runs/closure.rst`
section 21). In that layout the clock pin is M5's minimum width, 24 nm,
and detailed routing keeps obstructions over the supply grid's M2 and M3
shapes that have an edge of 36 nm or less, so that the router's wires stay
at the manual's tip-to-side and tip-to-tip gaps from them. The clock ECO
stage of the same run (`eco-15`) chose 15 clock cells and set none aside.
Its sign-off run, `signoff-15`, printed `SIGNOFF PASS mrp: 29 passed`
(not applicable: frozen, antenna, levels, faults, record), and every own
check passed (`runs/signoff.rst` section 14). Its drc ran the flow's deck
on 110 of the die's 546 windows and the own deck
`signoff/rules/short_edge_gaps.drc`, which measures the manual's spacing
rules at short edges on M2, M3, M8 and M9 that the flow's deck does not
mark, over the whole die: no marker. Run `drc-1`, the drc alone on the
windows of `--seed 8`, one of which holds the clock pin, passed as well.
The other windows were not read with the flow's deck. `signoff/pending`
is empty, and `runs/signoff.csv` holds the figures of `signoff-15`. The
hand-off views were rebuilt from this layout by `make -f flow/views.mk
views` and passed `check-views` (24 checks).

**Release 1.1** is commit `08a8275`, the flow of run `route-12` with the
clock ECO list of `eco-14`, signed off as `signoff-14`. Its layout breaks
M5.W.3 of the ASAP7 Design Rule Manual at the clock pin, (127.500, 0.200)
um, where the pin is 48 nm wide, twice M5's minimum; the windows that its
sign-off runs read did not hold that place, and the own deck did not run
on it. Release 1.1 should not be used for a layout. **Release 1.0** was
commit `29d2644`, the flow of run `route-7` (`signoff-9`,
`runs/signoff.rst` section 8), whose clock pin is 48 nm wide as well. No
release has been made of the flow of `route-15`.

The ECO rounds `make eco` and `make eco2` were not needed here. They stay
in the tree, outside `make signoff` and CI: `make eco` ran as a whole at
`d3bbe53` (run `eco-4` on `route-3`), and its sessions by hand at
`e659b2f` (run `eco-9`, whose fix session crashed), and `make eco2` at
`1286591` (run `eco-5`).

**Open.** Nothing fails sign-off. The tree still builds the register
cluster of `u_regs` and `u_clocks` at the end of a chain of 19 balancing
buffers, and the flow's move of late port registers found no earlier net
for `axil_phase_reg`; the clock ECO stage works round that cause on the
routed layout and does not remove it. The stage's choice is not sure to
succeed on another layout: where that layout's own hold is thin on the
clock paths that it needs, each of its three choices can break a floor,
and it then stops (run `eco-13`, with floors of 10 ps).

These weaknesses are known and left:

* Hold is thinnest at FF, +8.3 ps on a scan input of the sorter's records
  (`u_sorter.load_record[6][51]` to `load_record[3][35]`). SS and TT have
  +14.8 ps and +12.0 ps.
* Detailed routing needs 44.8 GB at its peak at 10 threads on the 47 GB
  machine; at 12 threads with the keep-outs it was killed for memory
  (`route-13`). `route-15` took 10,581 s for the stage.
* The drc of sign-off reads a fifth of the die's windows with the flow's
  deck; the rules of that deck were not measured over the whole die.
* The placement step does not always repeat at a fixed thread count. Of
  the runs from the same inputs, `det-a`, `det-b` and `route-8` agree;
  `route-7` and `route-9` each differ from them, and from each other, in
  9 to 50 instances, mostly swapped inverters after the bank-input scan
  flip-flops, and the difference is already present after global
  placement. The cause was not found. The final global route does not
  always repeat either: `grt-13` (+13.2 ps, 30,500 um2) differs from
  `grt-12` (+11.8 ps, 30,518 um2), from the same stages up to global
  routing (commits `1cc568f` and `6a17e41`) at the same thread count,
  though their placement and tree agree.
* The ECO round (`make eco`) routes the whole block again, and its fix
  session crashed with signal 11 in setup repair on `route-9`'s routed
  layout (`eco-9`, `runs/closure.rst` section 17).
* A final step that keeps the hold sessions' guides instead of routing
  anew stopped on `RSZ-0074` in repair on the stored guides, and was not
  kept.
* The bench checks that the first AW, W and AR handshake after an AXI
  reset lands exactly at edge 9, which rests on the RTL's present delay
  from valid to ready; the interface specification leaves that delay
  free.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Job rate, uniform 2,048-primitive jobs | at most 6,000 cycles a job | 3,305 cycles a job | `signoff-15` (bench on RTL `51d0831`; gatesim passed on both netlists) | met |
| Setup at SS with OCV, `func` | slack at least 0 | +29.0 ps at SS inside the block (`u_engine.u_xbar.depart_q[1]` to `engine_busy_q`); +61.9 ps at SS on `axil_phase` | `signoff-15` on the clock ECO of run `eco-15` on `route-15` | met |
| Hold, `func` and `shift`, SS, TT and FF | slack at least 0 | +8.3 ps at FF in both modes; +14.8 ps at SS; +12.0 ps at TT; no worst path on an SRAM pin. SRAM read data alone (estimates on the typical SRAM view): +90.0 ps at FF, +32.1 ps at SS, +72.4 ps at TT | `signoff-15`; SRAM paths by `make -f flow/views.mk sram-paths` on its extraction | met (SRAM figures estimates) |
| Slew | 320 ps data | no pin over at any corner, worst 269.7 ps at SS | `signoff-15` on the layout of `eco-15` | met |
| Clock slew and port skew | 60 ps clock slew, 50 ps port skew | 47.0 ps clock slew at TT; port skew on `clk` 39.1 ps at SS, 34.4 ps at TT, 36.5 ps at FF | `signoff-15` on the layout of `eco-15`, commit `6a17e41` | met |
| Layout rules | no marker outside the rules that stock blocks break | none in the flow's deck on 110 of 546 windows (`signoff-15`) and on the 110 of `--seed 8`, which hold the clock pin (`drc-1`); none in the own deck's 12 short-edge rules over the whole die; clock pin 24 nm wide | `signoff-15` and `drc-1` on the layout of `eco-15` | met on the windows read; the other windows not read with the flow's deck |
| RTL against netlist | every register proved or tested | `rtl` passed (7 of 7 items) | `signoff-15` on the layout of `eco-15` | met |
| Gate-level bench | every test passes on the synthesized and final netlists | every test passes on both netlists from every start (24 of 24 items) | `signoff-15` on the layout of `eco-15` | met |
| SLVT share | at most 25% of cells | 0.91% (1,260 of 139,070 standard cells) | `make slvt-share` in the `make signoff` of `signoff-15` | met |
| Idle power | at most 15% of full-load cell power | 5.27% (1.395 mW idle, 26.447 mW on the workload, standard cells at TT) | `make idle-power` in the `make signoff` of `signoff-15` | met |
| Static IR drop | at most 3% per rail | 1.59% (11.1 mV) | `signoff-15` on the layout of `eco-15` | met (estimate: SRAM power as stated) |
| Read latency, farthest bank | at most 5 cycles | 4 cycles on every bank, every read | `make latency` in the `make signoff` of `signoff-15`, RTL `51d0831` | met |
| Write latency, farthest bank | at most 4 cycles | at most 4 cycles on every bank | `make latency` in the `make signoff` of `signoff-15`, RTL `51d0831` | met |
| Control outputs after reset | none unknown | none unknown in 4 four-state runs | `make reset-xstate` in the `make signoff` of `signoff-15`, RTL `51d0831` | met |
| Coverage | 90% of lines and branches | 99.297% of lines, 98.555% of branches | `signoff-15`, RTL `51d0831` | met |
| Utilization at placement | 52% | 52.17% with scan and taps (target 52% +- 2) | run `place-14` (26,551 um2 of design area over the 50,895.6 um2 core) | met |
| Aspect ratio | at most 1.3 | 1.220 (255 um x 209 um die), frozen | `signoff-15` on the layout of `eco-15` | met |
| Cells | planned 50,000 | 95,123 after synthesis, 139,070 cells in the routed layout (88,486 with buffers aside) | `signoff-15` on the layout of `eco-15` | planned size corrected to about 95,000, see `runs/first-synthesis.rst` |

## Building and testing

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and is required. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs `signoff run signoff/mrp.toml --only lock,design,bench,mutants,coverage`,
the drawn cases of the own deck (`make check-deck`), the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, unconnected supplies),
`signoff run signoff/mrp.toml --early` on the placed database, and the
floorplan check. The stages can also be run one at a time:

| Target | Result |
|---|---|
| `make synth` | `build/mrp/1_synth.v` and the cell count by unit |
| `make floorplan` | `build/mrp/2_floorplan.odb`: outline, bank rows, channels, pins, taps, power grid |
| `make place` | `build/mrp/3_place.odb`: scan flip-flops and chains, placement, repair, reports and picture |
| `make cts` | `build/mrp/4_cts.odb`: clock gates whose registers stand in places that macros keep apart cloned, one to each place; clock tree (clusters of 12 sinks within 30 um; wide leaves and leaves with sinks past a macro split, a buffer driver's extra groups on copies of it at the same level; registers left on a branch net among leaf buffers given a leaf buffer of their own), SRAM clock taps, ungated port registers more than 25 ps after the port registers' mean moved to an earlier tree net that brings them to the mean from above, through a leaf buffer of their own where needed, output ports that share a register's repeater with other logic given a copy of it of their own, setup repair at both corners, hold repair at the fast corner |
| `make grt` | `build/mrp/5_1_grt.odb`: clock drivers upsized and hold repaired before global routing (both corners in mode `func`, then modes `shift` and `func` at SS and FF each alone, 20 ps margin); global routing and, on its parasitics, slew and capacitance (52% slew margin), setup with a margin, port buffers and slew again; the four one-corner hold sessions again, timed on the global route's guides, their buffers routed incrementally; a final global route (M6 keeps 10% of its tracks back in every global route, M2 45% and M3 35%, the other layers 25%), whose clock leaves routed round a macro are split and routed again (listed in `build/mrp/reports/grt_clock_detours.txt`), the same repairs, written as `5_1_final.odb`; then the four one-corner hold sessions once more on its guides |
| `make route` | `build/mrp/5_2_route.odb`: detailed routing, with obstructions over the grid's M2 and M3 shapes that have an edge of 36 nm or less, 13 nm beyond those edges and along the layer's direction, removed after routing; then fill |
| `make final` | `build/mrp/6_final.odb`, `.def`, `.v`: the routed database with instances renamed apart from nets; `make build/mrp/6_final.gds` streams its GDS |
| `make eco` | `build/mrp/6_eco.odb`, `.def`, `.v` and `6_eco.gds`: the ECO round on the sign-off extraction of `6_final` in sessions of one mode at one corner (a fix session in `func` at SS: detoured clock leaves split, port registers lifted from behind split buffers, stronger drivers on nets over the slew limit, setup; then hold in `func` and `shift` at FF and SS), then the whole block routed again on the round's placement, globally and in detail, and fill; judged with `LAYOUT=6_eco` |
| `make ecoclk` | `build/mrp/6_ecoclk.odb`, `.def`, `.v` and `6_ecoclk.gds`: the clock ECO stage on `6_final` (the flow's extraction in `6_final.spef`; the list chosen at SS and timed at TT and FF, in `eco_clock_vt.txt`, and the cells set aside, in `eco_clock_avoid.txt`), with no cell or wire moved; `make signoff` judges this layout unless `LAYOUT` names another |
| `make eco2` | `build/mrp/6_eco2.odb` and `6_eco2.gds`: a second ECO round on `6_eco` with its sign-off extraction, which keeps the untouched clock nets on their guides when it routes the block again, finds detoured clock leaves by their summed guide length too and takes port registers through any cells; judged with `LAYOUT=6_eco2` |
| `make signoff` | everything to the GDS of `6_ecoclk` (or of `LAYOUT`), then `signoff run signoff/mrp.toml` on it and the own checks |
| `make own-checks` | `latency`, `reset-xstate`, `scan-flush`, `slvt-share`, `outline-check` and `idle-power` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets against the placed design |
| `make check-deck` | the own deck `signoff/rules/short_edge_gaps.drc`, which sign-off runs over the whole die, on drawn cases 2 nm inside each of its rules and exactly at it |
| `make bench` | the bench through `signoff` |
| `make views` | the hand-off views of the routed layout in `build/mrp/views/` (after `make signoff`, whose parasitics they use), see `doc/integration.rst` |
| `make check-views` | every view against the database it came from |
| `make mean-arrivals` | the clock arrival at the port budgets' reference registers at each corner, on the sign-off parasitics |
| `make sram-paths` | the worst setup and hold paths from the SRAM outputs and to their data inputs at each corner in each mode, on the sign-off extraction; the macros have a typical view only, so these figures are estimates |
| `make hold-correlation` | FF hold slack of every endpoint on the hold sessions' guides, on the final global route's guides and on the routed layout's sign-off extraction, side by side (`runs/closure.rst` section 15); it stops on a line of a report that it cannot read |

A stage reruns when the content of its inputs changes, not their dates, so a
new checkout over a kept build folder rebuilds only what changed. `THREADS`
sets the thread count of every OpenROAD stage; the own checks use 4.

The own checks are described with their results in `runs/own-checks.rst`.
Each was seen to fail once on a bad input. `make signoff` on a clean checkout
takes the sum of the stage times in `runs/runs.rst` and the sign-off run.
Run `route-5` with `signoff-6`, one timed `make signoff THREADS=12` from an empty build folder, took 4 h 22 min in all (detailed routing 7,078 s, 45.8 GB at the peak; stage times in `runs/closure.rst` section 12). Run `route-6` with `signoff-7` took 23 min to the tree and 3 h 44 min from the tree on (detailed routing 6,405 s, 46.0 GB at the peak; `runs/closure.rst` section 13). Run `route-7` with `signoff-8`, one `make signoff THREADS=12` from an empty build folder, took 4 h 35 min in all (detailed routing 7,732 s, 46.4 GB at the peak; `runs/closure.rst` section 14). Run `route-8`, the same on `a1b8b69`, reached its final global route after 1 h 39 min of stages and was stopped there 64 min later (`runs/closure.rst` section 16). Run `route-9` with `signoff-10`, one `make signoff THREADS=12` from an empty build folder on `e659b2f`, took 4 h 6 min in all (detailed routing 7,014 s, 46.5 GB at the peak; `runs/closure.rst` section 17). Run `route-11` with `signoff-11`, one `make signoff THREADS=12` from an empty build folder on `0d8c1fa`, took 5 h 24 min in all on a machine that runs the stages about 1.5 times slower than the one of the runs before it (detailed routing and fill 8,588 s, 46.0 GB at the peak; the sign-off run about 27 min; `runs/closure.rst` section 18). Run `route-12` with `signoff-12`, `make grt` and then `make signoff THREADS=12` from an empty build folder on `48abde2`, took 1 h 47 min to the final global route and 2 h 42 min from there, on a machine a little slower than that of `route-9` (detailed routing and fill 7,266 s, 46.5 GB at the peak; the sign-off run 27 min; `runs/closure.rst` section 19). Run `route-15` with `signoff-15`, `make grt THREADS=12` and then `make signoff THREADS=10` from an empty build folder on `6a17e41`, took 2 h 8 min to the final global route and 3 h 51 min from there (detailed routing and fill 10,581 s, 44.8 GB at the peak; the sign-off run 31 min; `runs/closure.rst` section 21). Measured earlier for runs `place-5` to `signoff-5` at 12 threads: 2 minutes for
synthesis, 19 for placement, 10 for the tree and its hold repair, 11 for the
clock and hold repairs before global routing, 40 for the first global route
and its repairs, 4 for the second hold sessions, 17 for the final global
route and its repairs, 1 h 45 min for detailed routing and fill (44.0 GB at
the peak, which leaves about 4 GB of a 48 GB machine), 2 for the final stage
and GDS, and 22 for the whole sign-off run, so about 3 h 53 min in all
before the own checks. The final global-routing step was run by hand twice
more during that run (`runs/closure.rst` section 11), so this is not one
timed `make signoff` from an empty build folder. An ECO round (`make eco`)
adds about 8 to 12 minutes of sessions and 1 h 46 min of routing the block
again at 12 threads (run `eco-4`, 46.7 GB at the peak, which leaves nothing
for any other job).

The bench's cases are generated by `python3 model/gen_cases.py` from the
reference model `model/mrp_model.py`; `python3 model/test_model.py` runs the
model's own checks.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, latency monitor, four-state reset and scan flush benches |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench cases |
| `tests/deck/` | drawn cases for the own deck |
| `sim/` | simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the own checks |
| `signoff/` | sign-off configuration, locked limits, the own deck and open items |
| `doc/` | specification, interface and review documents |
| `runs/` | run table, run records, picture and report excerpts |
