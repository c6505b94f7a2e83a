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

The picture shows run `route-2` (see `runs/runs.rst` and `runs/routing.rst`):
the routed and filled layout of RTL commit `0248209` with the flow of commit
`6d47444`, with buffer 0 as the north row of banks, buffer 1 as the south row,
the bin queue above the south row and the band of logic between them.

## Targets and results

The table gives each target of the block specification with the latest
measured figure, the commit and run that produced it, and what is still open.
Nothing is signed off yet. The RTL is frozen at commit `0248209`
(`runs/rtl-freeze.rst`), on the outline of 255.0 um x 209.0 um (53,295 um2).
The flow now makes the ECO round's repairs before detailed routing, and the
whole `signoff` run on the routed layout (`signoff-2`, see
`runs/signoff.rst`) passes every item but four: setup misses by 20.6 ps on
three input-link ports, hold by up to 55.7 ps on AXI4-Lite inputs in mode
`shift` and by 8.6 ps at FF on 93 scan inputs, 94 data pins exceed the slew
limit and 16 clock pins the clock slew limit, and the `rtl` check finds 25
registers that differ only through 13 constant registers that synthesis
removes. The open items are listed in `signoff/pending`; an ECO round on the
routed database (`make eco`) is the next step for the first three.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Job rate, uniform 2,048-primitive jobs | at most 6,000 cycles a job | 3,305 cycles a job | `signoff-2` (bench on RTL; gatesim on the synthesized and final netlists passed), RTL `0248209` | met |
| Setup at SS with OCV, `func` | slack at least 0 | -20.6 ps (3 endpoints, -35 ps in all), input-link ports | `signoff-2` on run `route-2`, RTL `0248209`, flow `6d47444` | missed; ECO round next |
| Hold, `func` and `shift`, SS, TT and FF | slack at least 0 | `func`: met at SS and TT, -8.6 ps at FF (93 endpoints); `shift`: -55.7 ps at SS on AXI4-Lite inputs (47) | `signoff-2` on run `route-2` | missed; ECO round next |
| Slew and clock slew | 320 ps data, 60 ps clock | 94 data pins over at SS (worst 371 ps); 16 clock pins at up to 95.4 ps at TT | `signoff-2` on run `route-2` | missed; ECO round next |
| SLVT share | at most 25% of cells | 0.70% (788 of 112,358 cells) | `make slvt-share` on run `route-2` | met |
| Idle power | at most 15% of full-load cell power | 3.13% (0.78 mW idle, 24.81 mW on the workload, standard cells at TT) | `make idle-power` on `signoff --only power` runs of `route-2` | met |
| Static IR drop | at most 3% per rail | 1.58% on VSS, 1.55% on VDD (11.0 mV) | `signoff-2` on run `route-2` | met (estimate: SRAM power as stated) |
| Read latency, farthest bank | at most 5 cycles | 4 cycles on every bank, every read | `make latency`, commit `0248209` | met |
| Write latency, farthest bank | at most 4 cycles | 4 cycles (28,821 writes at 3, 4,161 at 4) | `make latency`, commit `0248209` | met |
| Control outputs after reset | none unknown | none unknown in 4 four-state runs | `make reset-xstate`, commit `0248209` | met |
| Coverage | 90% of lines and branches | 99.295% of lines, 98.423% of branches | `signoff-2`, RTL `0248209` with the bench of commit `0ddb179` | met |
| Utilization at placement | 52% | 52.01% with scan and taps | `make outline-check` on run `place-3` | met |
| Aspect ratio | at most 1.3 | 1.22 (255 um x 209 um die), frozen | run `route-2` | met |
| Cells | planned 50,000 | 94,811 after synthesis (`signoff-2`), 112,358 standard cells in the final layout | runs `signoff-2`, `route-2` | planned size corrected to about 95,000, see `runs/first-synthesis.rst` |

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
| `make cts` | `build/mrp/4_cts.odb`: clock tree, SRAM clock taps, setup repair at both corners, hold repair at the fast corner |
| `make grt` | `build/mrp/5_1_grt.odb`: global routing, then on its parasitics clock drivers upsized, slew and capacitance, setup with a margin, hold at both corners in both modes, port buffers |
| `make route` | `build/mrp/5_2_route.odb`: detailed routing, then fill |
| `make final` | `build/mrp/6_final.odb`, `.def`, `.v`: the routed database with instances renamed apart from nets; `make build/mrp/6_final.gds` streams its GDS |
| `make eco` | `build/mrp/6_eco.odb`, `.def`, `.v` and `6_eco.gds`: an ECO round on the sign-off parasitics of `6_final` (port buffers, clock drivers, slew, setup, hold in both modes), routing of the touched nets, fill; judged with `LAYOUT=6_eco` |
| `make signoff` | everything to the GDS of `6_final` (or of `LAYOUT`), then `signoff run signoff/mrp.toml` on it and the own checks |
| `make own-checks` | `latency`, `reset-xstate`, `scan-flush`, `slvt-share`, `outline-check` and `idle-power` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets against the placed design |
| `make bench` | the bench through `signoff` |

A stage reruns when the content of its inputs changes, not their dates, so a
new checkout over a kept build folder rebuilds only what changed. `THREADS`
sets the thread count of every OpenROAD stage; the own checks use 4.

The own checks are described with their results in `runs/own-checks.rst`.
Each was seen to fail once on a bad input. `make signoff` on a clean checkout
takes the sum of the stage times in `runs/runs.rst` and the sign-off run.
Measured for runs `place-3` to `signoff-2`: 2 minutes for synthesis, 15 for
placement at 8 threads, 12 for the tree and its hold repair, 3 for the clock
and hold repairs before global routing, 11 for global routing, 2 h 24 min for
detailed routing at 12 threads (42 GB at the peak; more threads do not fit a
48 GB machine), 1.5 for the final stage and GDS, and 20 for the whole sign-off
run at 12 threads, so about 3 h 30 min in all before the own checks. An ECO
round (`make eco`) adds its own detailed routing, about an hour a pass.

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
