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

The picture shows run `route-12` (see `runs/runs.rst` and `runs/closure.rst`
section 19): the routed and filled layout of `make signoff` from a clean
checkout with an empty build folder (commit `48abde2`, RTL `51d0831`), which
the clock ECO stage changes in cell masters only, with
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

**The block is signed off on the layout of run `route-12` after the clock
ECO stage of `make signoff`.** Run `route-12` is `make grt THREADS=12` and
then `make signoff THREADS=12 SIGNOFF_ARGS=--record`, from one clean
checkout of `48abde2` (RTL `51d0831`, the flow of `901a9ce`) with an empty
build folder. The checkout was brought forward to `9c42145` once detailed
routing had started, a change of the bench, the documents and a report
target only, and `make synth` of that commit writes the same netlist byte
for byte. Its sign-off run, `signoff-12`, failed on port skew alone:
`u_clocks.axil_phase_reg` was clocked 76.9 ps after the mean of the
registers of `clk` at SS (limit 50 ps), and the output link's `out_valid`
and `desc_valid` registers 58 ps after it. From commit `5b9ba4c` on, `make
signoff` runs a clock ECO stage on the routed layout and judges its result
(`runs/closure.rst` section 20): it extracts the layout, chooses at SS the
clock cells whose other threshold flavour brings every port register
within 40 ps of its clock's mean, times that list at TT and FF, chooses
again without any cell that takes hold or setup below 5 ps there, and
swaps the cells' masters, which moves no cell and no wire. Run `eco-14`
(commit `ead3b49`) is that stage on `route-12`'s layout: 15 clock cells,
after one cell had been set aside for hold at FF. Its sign-off run,
`signoff-14`, is `make -o build/mrp/6_final.odb signoff THREADS=12
SIGNOFF_ARGS=--record` in a clean checkout of `ead3b49` over `route-12`'s
build folder. It printed `SIGNOFF PASS mrp: 28 passed` (not applicable:
lock, frozen, antenna, levels, faults, record), and every own check passed
(`runs/signoff.rst` section 13). `signoff/pending` is empty, and
`runs/signoff.csv` holds the figures of `signoff-14`. The hand-off views
were rebuilt from this layout by `make -f flow/views.mk views` and passed
`check-views` (24 checks).

The earlier list of 18 buffers, read by hand for `route-12` (run `eco-12`,
commit `d65e4f7`), also passed (`signoff-13`, port skew 48.3 ps at SS); the
stage's own list leaves 39.0 ps. The ECO rounds `make eco` and `make eco2`
were not needed here. They stay in the tree, outside `make signoff` and
CI: `make eco` ran as a whole at `d3bbe53` (run `eco-4` on `route-3`), and
its sessions by hand at `e659b2f` (run `eco-9`, whose fix session crashed),
and `make eco2` at `1286591` (run `eco-5`).

**Release 1.1** is commit `08a8275`: the flow whose `make signoff` gives
the layout of `eco-14` from the stages of `route-12`, signed off as
`signoff-14`, with the hand-off views of that layout, which
`doc/integration.rst` describes. Its release run,
`signoff run signoff/mrp.toml --release -j 12 -D layout=6_ecoclk --out build/signoff/mrp.release`
in a clean checkout of that commit over the same build folder, gave
`SIGNOFF PASS mrp: 29 passed` (not applicable: lock, frozen, antenna,
levels, faults; `runs/signoff.rst` section 13). **Release 1.0** was commit
`29d2644`, the flow of run `route-7` (`signoff-9`, `runs/signoff.rst`
section 8), whose release run gave `SIGNOFF PASS mrp: 29 passed` as well.

**Open.** Nothing fails sign-off. The tree still builds the register
cluster of `u_regs` and `u_clocks` at the end of a chain of 19 balancing
buffers, and the flow's move of late port registers found no earlier net
for `axil_phase_reg`; the clock ECO stage works round that cause on the
routed layout and does not remove it. The stage's choice is not sure to
succeed on another layout: where that layout's own hold is thin on the
clock paths that it needs, each of its three choices can break a floor,
and it then stops (run `eco-13`, with floors of 10 ps). No `make signoff`
has run from an empty build folder with this stage in it; `eco-14` and
`signoff-14` ran it on the kept stages of `route-12`.

These weaknesses are known and left:

* Hold is thinnest at FF, +9.3 ps on a scan input of the sorter's records
  (`u_sorter.load_record[4][2]` to `load_record[10][29]`), whose clock the
  stage's slower leaf buffer moves. SS and TT have +19.0 ps and
  +15.5 ps.
* The placement step does not always repeat at a fixed thread count. Of
  the runs from the same inputs, `det-a`, `det-b` and `route-8` agree;
  `route-7` and `route-9` each differ from them, and from each other, in
  9 to 50 instances, mostly swapped inverters after the bank-input scan
  flip-flops, and the difference is already present after global
  placement. The cause was not found.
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
| Job rate, uniform 2,048-primitive jobs | at most 6,000 cycles a job | 3,305 cycles a job | `signoff-14` (bench on RTL `51d0831`; gatesim passed on both netlists) | met |
| Setup at SS with OCV, `func` | slack at least 0 | +18.7 ps at SS inside the block (a lane's `offer_bank` to a clock gate's enable); +56.4 ps at SS on `axil_phase` | `signoff-14` on the clock ECO of run `eco-14` on `route-12` | met |
| Hold, `func` and `shift`, SS, TT and FF | slack at least 0 | +9.3 ps at FF in both modes; +19.0 ps at SS; +15.5 ps at TT; no worst path on an SRAM pin. SRAM read data alone (estimates on the typical SRAM view): +91.0 ps at FF, +34.5 ps at SS, +72.2 ps at TT | `signoff-14`; SRAM paths by `make -f flow/views.mk sram-paths` on its extraction | met (SRAM figures estimates) |
| Slew | 320 ps data | no pin over at any corner, worst 301.3 ps at SS | `signoff-14` on the layout of `eco-14` | met |
| Clock slew and port skew | 60 ps clock slew, 50 ps port skew | 47.5 ps clock slew at TT; port skew on `clk` 39.0 ps at SS, 37.9 ps at TT, 38.7 ps at FF (76.9 ps at SS before the clock ECO, `signoff-12`) | `signoff-14` on the layout of `eco-14`, commit `ead3b49` | met |
| RTL against netlist | every register proved or tested | `rtl` passed (7 of 7 items) | `signoff-14` on the layout of `eco-14` | met |
| Gate-level bench | every test passes on the synthesized and final netlists | every test passes on both netlists from every start (24 of 24 items) | `signoff-14` on the layout of `eco-14` | met |
| SLVT share | at most 25% of cells | 0.87% (1,217 of 139,121 standard cells) | `make slvt-share` in the `make signoff` of `signoff-14` | met |
| Idle power | at most 15% of full-load cell power | 5.27% (1.393 mW idle, 26.445 mW on the workload, standard cells at TT) | `make idle-power` in the `make signoff` of `signoff-14` | met |
| Static IR drop | at most 3% per rail | 1.59% (11.1 mV) | `signoff-14` on the layout of `eco-14` | met (estimate: SRAM power as stated) |
| Read latency, farthest bank | at most 5 cycles | 4 cycles on every bank, every read | `make latency` in the `make signoff` of `signoff-14`, RTL `51d0831` | met |
| Write latency, farthest bank | at most 4 cycles | at most 4 cycles on every bank | `make latency` in the `make signoff` of `signoff-14`, RTL `51d0831` | met |
| Control outputs after reset | none unknown | none unknown in 4 four-state runs | `make reset-xstate` in the `make signoff` of `signoff-14`, RTL `51d0831` | met |
| Coverage | 90% of lines and branches | 99.297% of lines, 98.555% of branches | `signoff-14`, RTL `51d0831` | met |
| Utilization at placement | 52% | 52.17% with scan and taps (target 52% +- 2) | `signoff-14` on run `place-12` | met |
| Aspect ratio | at most 1.3 | 1.220 (255 um x 209 um die), frozen | `signoff-14` on the layout of `eco-14` | met |
| Cells | planned 50,000 | 95,123 after synthesis, 139,121 standard cells in the routed layout (88,486 with buffers aside) | `signoff-14` on the layout of `eco-14` | planned size corrected to about 95,000, see `runs/first-synthesis.rst` |

## Building and testing

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and is required. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs `signoff run signoff/mrp.toml --only lock,design,bench,mutants,coverage`, the
flow through global placement with its checks (unconstrained endpoints,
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
| `make route` | `build/mrp/5_2_route.odb`: detailed routing, then fill |
| `make final` | `build/mrp/6_final.odb`, `.def`, `.v`: the routed database with instances renamed apart from nets; `make build/mrp/6_final.gds` streams its GDS |
| `make eco` | `build/mrp/6_eco.odb`, `.def`, `.v` and `6_eco.gds`: the ECO round on the sign-off extraction of `6_final` in sessions of one mode at one corner (a fix session in `func` at SS: detoured clock leaves split, port registers lifted from behind split buffers, stronger drivers on nets over the slew limit, setup; then hold in `func` and `shift` at FF and SS), then the whole block routed again on the round's placement, globally and in detail, and fill; judged with `LAYOUT=6_eco` |
| `make ecoclk` | `build/mrp/6_ecoclk.odb`, `.def`, `.v` and `6_ecoclk.gds`: the clock ECO stage on `6_final` (the flow's extraction in `6_final.spef`; the list chosen at SS and timed at TT and FF, in `eco_clock_vt.txt`, and the cells set aside, in `eco_clock_avoid.txt`), with no cell or wire moved; `make signoff` judges this layout unless `LAYOUT` names another |
| `make eco2` | `build/mrp/6_eco2.odb` and `6_eco2.gds`: a second ECO round on `6_eco` with its sign-off extraction, which keeps the untouched clock nets on their guides when it routes the block again, finds detoured clock leaves by their summed guide length too and takes port registers through any cells; judged with `LAYOUT=6_eco2` |
| `make signoff` | everything to the GDS of `6_ecoclk` (or of `LAYOUT`), then `signoff run signoff/mrp.toml` on it and the own checks |
| `make own-checks` | `latency`, `reset-xstate`, `scan-flush`, `slvt-share`, `outline-check` and `idle-power` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets against the placed design |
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
Run `route-5` with `signoff-6`, one timed `make signoff THREADS=12` from an empty build folder, took 4 h 22 min in all (detailed routing 7,078 s, 45.8 GB at the peak; stage times in `runs/closure.rst` section 12). Run `route-6` with `signoff-7` took 23 min to the tree and 3 h 44 min from the tree on (detailed routing 6,405 s, 46.0 GB at the peak; `runs/closure.rst` section 13). Run `route-7` with `signoff-8`, one `make signoff THREADS=12` from an empty build folder, took 4 h 35 min in all (detailed routing 7,732 s, 46.4 GB at the peak; `runs/closure.rst` section 14). Run `route-8`, the same on `a1b8b69`, reached its final global route after 1 h 39 min of stages and was stopped there 64 min later (`runs/closure.rst` section 16). Run `route-9` with `signoff-10`, one `make signoff THREADS=12` from an empty build folder on `e659b2f`, took 4 h 6 min in all (detailed routing 7,014 s, 46.5 GB at the peak; `runs/closure.rst` section 17). Run `route-11` with `signoff-11`, one `make signoff THREADS=12` from an empty build folder on `0d8c1fa`, took 5 h 24 min in all on a machine that runs the stages about 1.5 times slower than the one of the runs before it (detailed routing and fill 8,588 s, 46.0 GB at the peak; the sign-off run about 27 min; `runs/closure.rst` section 18). Run `route-12` with `signoff-12`, `make grt` and then `make signoff THREADS=12` from an empty build folder on `48abde2`, took 1 h 47 min to the final global route and 2 h 42 min from there, on a machine a little slower than that of `route-9` (detailed routing and fill 7,266 s, 46.5 GB at the peak; the sign-off run 27 min; `runs/closure.rst` section 19). Measured earlier for runs `place-5` to `signoff-5` at 12 threads: 2 minutes for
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
| `sim/` | simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and review documents |
| `runs/` | run table, run records, picture and report excerpts |
