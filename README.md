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

The picture shows run `route-1` (see `runs/runs.rst` and `runs/routing.rst`):
the routed and filled layout of commit `0248209`, with buffer 0 as the north row of banks, buffer 1 as the
south row, the bin queue above the south row and the band of logic between
them.

## Targets and results

The table gives each target of the block specification with the latest
measured figure, the commit and run that produced it, and what is still open.
Nothing is signed off yet. The flow has run to GDS on the current RTL (run
`route-1`), and the first whole `signoff` run (`signoff-1`, see
`runs/signoff.rst`) has judged that layout: setup and hold misses of up to
91 ps, 36 to 40 data pins over the slew limit, clock slew over its limit at
TT, and every netlist check stopped by an instance that shared a net's name.
The name clash is fixed in the final stage. The ECO stage (`make eco`) that
repairs the timing and electrical misses on the routed database is written;
its first run (`eco-1`) was stopped by the kernel for lack of memory during
detailed routing, and its second run is recorded in `runs/routing.rst` as
far as it has gone.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Job rate, uniform 2,048-primitive jobs | at most 6,000 cycles a job | 3,305 cycles a job | bench `test=workload` through `signoff --only bench`, commit `0248209` | met in RTL simulation; not yet on the final netlist |
| Setup at SS with OCV, `func` | slack at least 0 | -42.7 ps (42 endpoints, -0.35 ns in all) | `signoff-1` on run `route-1`, commit `0248209` | missed; the ECO stage's setup repair reaches +10.1 ps on the same parasitics, its routing is open |
| Hold, `func` and `shift`, SS, TT and FF | slack at least 0 | -43.7 ps at SS (SRAM read data), -11.9 ps at FF, -90.6 ps in `shift` at SS (scan inputs) | `signoff-1` on run `route-1`, commit `0248209` | missed; repaired in the ECO stage, routing open |
| Slew and clock slew | 320 ps data, 60 ps clock | 36 to 40 data pins over (worst 352 ps); 28 clock pins at 69.6 ps at TT | `signoff-1` | missed; repaired in the ECO stage, routing open |
| SLVT share | at most 25% of cells | 0.69% (759 of 109,920 cells) | `make slvt-share` on run `cts-3` | met after the tree; the final netlist is still to come |
| Idle power | at most 15% of full-load cell power | not measured | | open: `signoff-1` could not read the netlist for power |
| Static IR drop | at most 3% per rail | not measured | | open: `signoff-1` could not read the netlist for power |
| Read latency, farthest bank | at most 5 cycles | 4 cycles on every bank, every read | `make latency`, commit `0248209` | met |
| Write latency, farthest bank | at most 4 cycles | 4 cycles (28,821 writes at 3, 4,161 at 4) | `make latency`, commit `0248209` | met |
| Control outputs after reset | none unknown | none unknown in 4 four-state runs | `make reset-xstate`, commit `0248209` | met |
| Coverage | 90% of lines and branches | 99.29% of lines, 98.42% of branches | `signoff --only coverage`, commit `0248209` | met |
| Utilization at placement | 52% | 52.07% with scan and taps | `make outline-check` on run `place-2`, commit `0248209` | met |
| Aspect ratio | at most 1.3 | 1.22 (255 um x 209 um die) | run `place-2`, commit `0248209` | met |
| Cells | planned 50,000 | 95,104 at `LANES` = 3 after synthesis, 109,920 after the tree and hold repair | runs `global-l3` and `cts-3` | planned size corrected to about 95,000, see `runs/first-synthesis.rst` |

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
Measured so far: about 35 minutes to placement at 8 threads, 33 for the tree
and hold repair, 25 for global routing, 2 h 47 min for detailed routing at 14
threads (46 GB; use at most 8 threads on a 48 GB machine), 3 for the final
stage, 14 for the sign-off parasitics that the ECO round reads, 13 for the
ECO repairs and their global routing, and 38 for the whole sign-off run at
8 threads. The ECO round's detailed routing has not finished yet (its first
pass over the die takes about an hour at 8 threads), so the total of
`make signoff` is not measured: by the parts, about 6 to 7 hours.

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
