# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The picture shows the placed design of run place-ci: the eight way macros in two columns, the striping and link state macros east of them, the credit counters in red and the egress queues in green along the east edge.

## Status

The block is not signed off. The RTL, testbench, constraints and the flow through placement are in place, and the placed design is within 34 ps of the 1.0 GHz period at the slow corner. The clock tree hooks and their measure script have run once (cts-first), and the first global route of the whole design finishes without overflow (route-first). Detailed routing of that run ended without violations and a first GDS was written, with its timing not yet repaired or judged; the hand-off views and the whole sign-off run have not run yet.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | a1e4114 |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | a1e4114 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | worst -33.9 ps (`clk_link` to `clk_core`), one endpoint, ideal clocks after placement | place-ci | a1e4114 |
| Hold at SS and FF | met | not repaired yet: +10.3 ps at SS, -5.3 ps at FF before the clock tree | place-ci | a1e4114 |
| Placed cells | about 50,000 (estimate) | 61,555 without taps, `EGRESS_DEPTH` 5 | place-ci, egress-depth | a1e4114 |
| Starting utilization | 53% | 53.0% (core 146.88 x 183.60 µm) | place-ci | a1e4114 |
| SLVT share | at most 32% of cells | 24.7% after placement | place-ci | a1e4114 |
| Insertion delay | 350 ps core, 420 ps divided | 322.9 ps core, 372.1 ps link, 363.3 ps cfg at SS in func, placement parasitics | cts-first | e922406 |
| Skew within each clock | 80 ps | 38.5 ps worst, over both modes and corners | cts-first | e922406 |
| Skew, `clk_core` to each divided clock at crossing registers | 80 ps | 72.8 ps worst (widest pair), over both modes and corners | cts-first | e922406 |
| Signal routing | M1 to M7 | no global-route overflow and no detailed-route violation on M2 to M7; antenna, DRC and LVS not run | route-first | da46043 |
| Static IR drop | 2% per rail | not run | | |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants | e4b30d7 |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage | a1e4114 |

Run names refer to the records in `runs/`, whose table lists every flow run. The bench, mutant and coverage figures come from `signoff run signoff/fam.toml --only` on the named commit.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12 and S1 to S6.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`.
- Self-checking testbench with reference model, eleven runs, all passing, with a directed check for each review case that the table names.
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`, and the flow through detailed placement with the designed floorplan, pins, power grid, scan swap and scan stitching.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`).

Open:

- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and a GDS with its timing closed. The stages are written (`make cts`, `route`, `eco`, `final`, `views` and `signoff`); route-first reached a first GDS with its ECO repair skipped.
- The whole `signoff run` in both modes at both corners, with its misses in `signoff/pending`, and `make signoff` from a clean checkout.
- Timing on the routed database. The ECO stage's first look gave -262.9 ps of setup at SS and -66.2 ps of hold at FF, but over a thousand parasitic records did not match their pins and the tree's repair had been cut short, so these are not results (route-first).
- Clock figures with routed parasitics, hold after repair at both corners, static IR drop, DRC and LVS.
- The clock tree measured in cts-first was built on the placement of place-repair with its timing repair cut short. Hold repair inserted 7,236 buffers, more than expected, and was not analysed.
- One setup endpoint at -33.9 ps after placement (`u_hold/head_nonzero`, from the credit returns across the credit region).
- Global placement ends at a routing congestion estimate of about 1.15 (`GPL-0089`), so routability is not shown until a global route runs.
- The placed count is 23% above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take 40,000 cells. Nothing was cut or padded.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and, later, the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it took 19 minutes at commit 1ab6c83.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, global and detailed placement in `build/fam` |
| `make reports` | worst setup and hold per clock pair, cell counts and area after placement |
| `make picture` | the placement picture |
| `make reset_x` | the four-state reset simulation |
| `make scan_shift` | the scan shift simulation on the placed design |
| `make clock_built` | clock insertion, skew, crossing offsets, utilization and SLVT share after the tree, both modes and corners |
| `make route`, `make final`, `make views` | routing, the ECO stage, fill and GDS, and the hand-off views |
| `make signoff` | the whole flow, `signoff run signoff/fam.toml` and the project's own scripts |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and can be deleted.
