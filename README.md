# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/closure.png" width="400" alt="final layout of closure, M2 to M7"> <img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The pictures show the final layout of the closing run closure, drawn from its GDS with M2 to M7, in which the eight way macros stand in two columns with the striping and link state macros east of them under the M5 to M7 grid, and the placed design of run place-ci with its cells coloured by unit: the credit counters in red, the egress queues in green along the east edge, the hold queue in orange and the translation in blue.

## Status

The block is not signed off yet. The closing run from a clean checkout (run record `closure-clean`) is in its ECO's third round; its figures below replace those of closure once its sign-off has run. What it has shown so far, on the layout after the ECO's second round, in the timing of `signoff run signoff/fam.toml` with extracted parasitics: hold met at every corner in both modes, setup met everywhere except 4 `clk_core` endpoints at SS (-4.0 ps), one scan input pin over the slew limit, and size, structure, placement, design, LVS, crossings, equivalence, grid, RTL, parasitics and corners passing. The burst of failed requests now leaves one per core cycle, with an error queue of five entries (the bench case `error_burst` passes on the RTL, and bench, coverage and mutants pass at 39c343b). The table below is still that of closure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | 471cb22 |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | 471cb22 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | -62.0 ps on `clk_core` to `clk_core` (207 endpoints, TNS -3,455 ps); every other pair met | closure (`signoff` slack) | d0df95f |
| Hold at SS and FF | met | +17.2 ps at SS; -1.1 ps (func) and -3.6 ps (scan) at FF, 5 endpoints | closure (`signoff` slack) | d0df95f |
| Die area (`die_area_um2`) | at most 28,414 µm² | 28,413.5 µm² (151.20 x 187.92 µm) | closure (`signoff` goals) | 6c07faf |
| Placed cells | about 50,000 (estimate) | 60,739 with the clock tree and repair buffers (46,034 logic cells), `EGRESS_DEPTH` 5 | closure | d0df95f |
| Utilization | 53% at the floorplan | 52.2% at the floorplan, 58.5% on the final layout | closure | d0df95f |
| SLVT share | at most 32% of cells | 28.8% | closure | d0df95f |
| Insertion delay | 350 ps core, 420 ps divided | 358.9 ps core (func, SS), 369.4 ps (scan, SS); 367.0 ps link, 384.8 ps cfg | closure (`scripts/clock_measure.tcl`) | d0df95f |
| Skew within each clock | 80 ps | 77.4 ps on `clk_core`, 28.2 ps `clk_link`, 43.8 ps `clk_cfg` | closure | d0df95f |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 52.4 and 46.7 ps at SS | closure | d0df95f |
| Clock pin slew | 60 ps | 143.1 ps at TT at `u_clocks/u_cfg_sync/first`, 16 pins over | closure (`signoff` clocks) | d0df95f |
| Signal slew | 320 ps at SS | 352 ps, 32 pins over, all in `u_credit` | closure (`signoff` electrical) | d0df95f |
| Signal routing | M1 to M7 | no global-route overflow, no detailed-route violation, no DRC error outside the stock classes | closure | d0df95f |
| Static IR drop | 2% per rail | 0.85% VDD, 0.86% VSS at 44.2 mW (estimate, 28.3 mW of it typical-only SRAM power) | closure (`signoff` ir) | d0df95f |
| Mutants caught | 26 of 30, and 14 of 20 in control | 100% and 100% (the three survivors at c27ad93 are caught by the cases R-M1 and R-M2) | `signoff` mutants, closure | 3cf2710 |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage, closure | 3cf2710 |

Worst slack in ps of every clock pair, both ways, and of the ports, on the final layout of closure, with extracted parasitics, one mode and one corner a session (`flow/final_timing.tcl`, reports in `runs/closure-pairs/`). In mode `scan` all three trees run from `scan_clk`, and the rows name the tree of each register. A dash marks a pair with no path.

| Launch | Capture | func SS setup | func SS hold | func FF setup | func FF hold | scan SS setup | scan SS hold | scan FF setup | scan FF hold |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | clk_core | -62.0 | 17.2 | 339.1 | -1.1 | 8668.0 | 17.2 | 9069.1 | -1.1 |
| clk_core | clk_link | 206.4 | 29.1 | 513.7 | 2.9 | 8884.1 | 100.3 | 9232.9 | 38.4 |
| clk_core | clk_cfg | 296.8 | 47.7 | 547.4 | 1.6 | 9033.7 | 119.9 | 9326.1 | 37.7 |
| clk_link | clk_core | 629.9 | 93.6 | 784.7 | 37.3 | 9431.1 | 11.3 | 9550.2 | -3.6 |
| clk_link | clk_link | 1185.2 | 25.7 | 1510.7 | 4.6 | 8945.2 | 25.7 | 9270.7 | 4.6 |
| clk_link | clk_cfg | 1673.1 | 58.5 | 1770.4 | 10.0 | 9502.2 | 69.3 | 9595.2 | 15.7 |
| clk_cfg | clk_core | 327.6 | 112.8 | 598.4 | 50.8 | 9129.7 | 29.7 | 9364.4 | 9.4 |
| clk_cfg | clk_link | - | - | - | - | - | - | - | - |
| clk_cfg | clk_cfg | 3291.7 | 28.1 | 3527.7 | 6.8 | 9111.7 | 28.1 | 9347.7 | 6.8 |
| ports | clk_core | 46.7 | 10.3 | 160.8 | 3.7 | 53.2 | 7.1 | 176.3 | -1.9 |
| clk_core | ports | 116.4 | 109.9 | 216.2 | 48.4 | 7367.7 | 110.8 | 7502.4 | 53.0 |
| ports | clk_link | 62.2 | 43.9 | 178.8 | 7.0 | 53.0 | 41.0 | 176.3 | 3.7 |
| clk_link | ports | 144.9 | 83.2 | 297.9 | 28.3 | 7457.0 | 78.7 | 7565.7 | 38.9 |
| ports | clk_cfg | 71.0 | 49.2 | 178.2 | 12.9 | 61.8 | 53.2 | 175.7 | 7.8 |
| clk_cfg | ports | 88.9 | 100.2 | 251.9 | 45.2 | 7402.0 | 86.5 | 7520.2 | 44.3 |

Run names refer to the records in `runs/`, whose table lists every flow run. The figures of closure come from `signoff run signoff/fam.toml` on its final layout, recorded in `runs/signoff.csv`, with the bench, mutants and coverage of the bench at 3cf2710.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12, S1 to S6 and C1 to C7 of the credit pipeline change.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL was frozen at a1e4114 and changed after the freeze for the paths into the core (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, twelve runs, all passing, with a directed check for each review case and the burst of failed requests (`error_burst`).
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`; `scan_en` is held at 0 in `func` and the shift paths are repaired in mode `scan`.
- The whole flow with the fixed outline, pins, power grid, scan swap and stitching, clock tree, hold repair one corner and one mode a session before detailed routing, routing, ECO stage, fill, GDS and hand-off views.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist of closure (`make scan_shift_final`, 7,422 flops).
- The bench on the final netlist of closure, from every start (`signoff` gatesim).
- Hand-off views of closure (`make views`): GDS, netlist, LEF, Liberty at the slow and fast corners timed to `clk_core`, SPEF and the constraints of both modes, with the model check against flat timing at both corners (`make model_check`, 942 ports within 10 ps and never better) and its fault case.
- No data path out of the divider flops on the final layout in both modes at both corners (`make divider_paths`), with its two fault cases.
- Clock figures after the tree, in both modes at both corners, all inside their limits (`make clock_built`), with a case that must fail.

Open:

- The clock insertion of `clk_core` at the slow corner once routed (358.9 ps func, 369.4 ps scan), from a clock net that crosses the striping macro where its signals fill M6 (`runs/closure.rst`, with the remedies tried), and the clock pin slew of 143.1 ps at TT at `u_clocks/u_cfg_sync/first`, whose leaf net also reaches the register port at the north edge and spans 160 µm.
- Setup inside `clk_core` (-62.0 ps), hold at FF (-1.1 and -3.6 ps) and 32 slew misses on the final layout. The ECO stage repairs them, but its detailed route reroutes the whole layout (80 to 90 minutes a pass) and did not converge after a `DRT-1231` retry. The stage must check its own routing violations, and the two corners' repairs must share one route. Repair at global route with the routed capacitance of weak drivers in view would leave the ECO less to do.
- `make signoff` from a clean checkout has not run end to end. The closing run made its stages one `make` target at a time in one build folder, and after the ECO's failed route its database was replaced by the routed one and `eco.done` written by hand, then fill, GDS, views, the sign-off command and the project's scripts ran on it.
- The placed count is above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take most of the cells. Nothing was cut or padded.

## Release 1.0

Release 1.0 is the final layout of the closing run closure (RTL d0df95f, flow 7545339, ECO stage 8c10cc2), tagged `v1.0`. It is not signed off: `signoff run signoff/fam.toml` gave SIGNOFF FAIL, with slack, clocks and electrical open and the rows of `signoff/pending` standing, so `signoff run --release` was not made. It goes out from the best routed database, which is the routed layout without the ECO's repairs, because the ECO's own route failed.

`make views` writes the views into `build/fam/views`, and none of them is committed:

| View | Files | Corners |
|---|---|---|
| layout | `fam.gds` with fill | – |
| netlist | `fam.v`, and the chain list `fam_scan_chains.tsv` | – |
| abstract | `fam.lef`, pins by side and layer, supplies on M7 | slow |
| timing model, mode `func` | `fam_slow.lib`, `fam_fast.lib`, every signal port timed to `clk_core` | slow, fast |
| parasitics | `fam_slow.spef`, `fam_fast.spef` | slow, fast |
| constraints | `fam_func.sdc`, `fam_scan.sdc` | slow |

The rows that stand with their best figures are setup inside `clk_core` at SS (-62.0 ps), hold at FF (-1.1 ps in func, -3.6 ps in scan), 32 slew misses at SS, the `clk_core` insertion at SS (358.9 ps) and the clock pin slew at TT (143.1 ps), and the burst of failed requests. The integration notes are `doc/integration.rst`.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it passed in 49 minutes at commit c27ad93, on a machine that was running a detailed route beside it (21 minutes on an idle machine at f56400a).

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
| `make grt`, `make route`, `make eco`, `make final`, `make views` | global routing with hold repair, detailed routing, the ECO on the routed database, fill and GDS, and the hand-off views in `build/fam/views` |
| `make scan_shift_final` | the scan shift simulation on the final netlist |
| `make divider_paths`, `make divider_paths_faults` | no data path out of the divider flops, both modes and corners, and its two fault cases |
| `make model_check`, `make model_check_faults` | the Liberty models of both corners in a small top against flat timing of the final netlist, and the LEF pins by side and layer, with a case that must fail |
| `make clock_grt` | the clock figures with global-route parasitics |
| `make signoff` | the whole flow, `signoff run signoff/fam.toml` and the project's own scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and can be deleted.
