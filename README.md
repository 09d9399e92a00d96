# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/place.png" width="400" alt="placed design, cells coloured by unit"> <img src="runs/route-repair.png" width="400" alt="final layout, M2 to M7">

The pictures show the placed design of run place-ci, with the eight way macros in two columns, the striping and link state macros east of them, the credit counters in red and the egress queues in green along the east edge, and the final layout of run route-repair.

## Status

The block is not signed off. Every stage of the flow has run on the frozen RTL, from synthesis to GDS and the hand-off views, and the whole sign-off run has been made on the result (run route-repair, from commit 217b41f on). Global routing ends without overflow and detailed routing without a violation, and every clock tree figure is inside its limit after the tree. Setup misses by 188 ps at the slow corner after routing, almost all of it on paths from `clk_link` registers into the core. Hold misses by up to 47 ps at the fast corner, because the hold ECO on the routed database grew into a whole detailed route and was passed over. Once routed, one clock-gated branch of the core tree arrives late and breaks the insertion, skew and crossing limits, and the bench on the final netlist fails from one of its four starting states. DRC, LVS, IR drop, equivalence and the bench on the RTL and the synthesised netlist pass. Each miss has a row in `signoff/pending`, and `runs/route-repair.rst` gives the figures, their causes and the sign-off results. A scratch build with the credit-return change of `runs/credit-fold.rst` took the worst setup after the tree from -116 to -76 ps.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | a1e4114 |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | a1e4114 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | -188.2 ps (`clk_link` to `clk_core`), 930 endpoints missing by 29.2 ns in all (`signoff` slack, final layout) | route-repair | 44198c9 |
| Hold at SS and FF | met | -31.3 ps at SS, -33.3 ps at TT, -46.7 ps at FF, mostly on scan paths (`signoff` slack, final layout) | route-repair | 44198c9 |
| Placed cells | about 50,000 (estimate) | 61,643 without taps, `EGRESS_DEPTH` 5 | route-repair, egress-depth | 217b41f |
| Starting utilization | 53% | 53.0% (core 146.88 x 183.60 µm) | route-repair | 217b41f |
| SLVT share | at most 32% of cells | 27.3% of 71,511 cells on the final layout | route-repair | 6e41a7a |
| Insertion delay | 350 ps core, 420 ps divided | 332.6 ps core (scan, SS), 380.8 ps cfg (func, SS) after the tree; 379.6 ps core (scan, SS) on the final layout | route-repair | dc5339e, 6e41a7a |
| Skew within each clock | 80 ps | 34.6 ps worst after the tree; 91.0 ps on `clk_core` on the final layout | route-repair | dc5339e, 6e41a7a |
| Skew, `clk_core` to each divided clock at crossing registers | 80 ps | 70.3 ps worst (widest pair) after the tree; 106.3 ps (`clk_cfg`, scan, SS) on the final layout | route-repair | dc5339e, 6e41a7a |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 25.1 to 49.5 ps after the tree; `clk_cfg` -16.8 ps at FF on the final layout | route-repair | dc5339e, 6e41a7a |
| Signal routing | M1 to M7 | no global-route overflow and no detailed-route violation on M2 to M7 | route-repair | 6e41a7a |
| Static IR drop | 2% per rail | passes on both rails at 44.9 mW (`signoff` ir) | route-repair | 44198c9 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants | e4b30d7 |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage | a1e4114 |

Run names refer to the records in `runs/`, whose table lists every flow run. The bench, mutant and coverage figures come from `signoff run signoff/fam.toml --only` on the named commit.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12 and S1 to S6.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL is frozen at a1e4114 (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, eleven runs, all passing, with a directed check for each review case that the table names.
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`, and the whole flow with the designed floorplan, pins, power grid, scan swap and stitching, clock tree, routing, ECO stage, fill, GDS and hand-off views.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist (`make scan_shift_final`, route-repair).
- Clock figures after the tree, in both modes at both corners, all inside their limits (`make clock_built`), with a case that must fail. On the final layout several miss (see Open).
- A check that no data path leaves the divider flops (`make divider_paths`), which passes on the final layout in both modes at both corners, with two cases that must fail.

Open:

- Setup at the slow corner. The tree costs paths from `clk_link` into the core about 100 ps, because the link tree follows the core tree by about 45 ps at the crossings, as the specification requires, and the derates act on the clock paths that the two registers do not share. The worst of these paths run from the credit-return registers through the credit counters, which the credit-fold change addresses. The routed wires cost about 60 ps more than the placement estimate. The scan enable paths of mode func, with their 500 ps input budget, fail after the tree as well.
- Hold. The repair at global route times both corners in one session and stops on the divided clocks' latency artefact, and the hold ECO on the routed database changed 1,930 cells and had to route the whole layout again. Hold needs repairing before detailed routing with each corner in a session of its own, including the inputs at the slow corner.
- The gate tree's long wires, which put the register port's gated registers 60 ps late once routed, and the clock slew at `u_clocks/u_cfg_sync/first`.
- Slew and capacitance on 39 pins at SS, not analysed.
- The bench on the final netlist from the first random start, which sees a valid error response at core edge 1, before the reset synchronizers act.
- `make signoff` from a clean checkout has not run end to end in one go: in route-repair the hold ECO was stopped and the stage run again with `ECO_SKIP=1`, after which `make signoff` ran to its end.
- The placed count is 23% above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take 40,000 cells. Nothing was cut or padded.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it passed in 21 minutes at commit f56400a.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, global and detailed placement in `build/fam` |
| `make reports` | worst setup and hold per clock pair, cell counts and area after placement |
| `make picture` | the placement picture |
| `make reset_x` | the four-state reset simulation |
| `make scan_shift` | the scan shift simulation on the placed design |
| `make clock_built` | clock insertion, skew, crossing offsets, utilization and SLVT share after the tree, both modes and corners |
| `make cts` | the clock tree and its timing repair |
| `make route`, `make eco`, `make final`, `make views` | global and detailed routing, the hold ECO on the routed database, fill and GDS, and the hand-off views in `build/fam/views` |
| `make scan_shift_final` | the scan shift simulation on the final netlist |
| `make divider_paths`, `make divider_paths_faults` | no data path out of the divider flops, both modes and corners, and its two fault cases |
| `make signoff` | the whole flow, `signoff run signoff/fam.toml` and the project's own scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and can be deleted.
