# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/closure-clean.png" width="400" alt="final layout of closure-clean, M2 to M7"> <img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The pictures show the final layout of the closing run closure-clean, drawn from its GDS with M2 to M7, in which the eight way macros stand in two columns with the striping and link state macros east of them under the M5 to M7 grid, and the placed design of run place-ci with its cells coloured by unit: the credit counters in red, the egress queues in green along the east edge, the hold queue in orange and the translation in blue.

## Status

The block is not signed off. The closing run closure-clean was made by `make signoff` in a clean checkout with an empty build folder. Its stages up to the routed layout ran once, on inputs that are those of 10058cd; the ECO stage was changed and `make signoff` run again in the same folder three times (c2f02e8, 10058cd, a third round at d6713f6 that was taken out), and the final layout is that of the ECO of 10058cd, with fill, GDS, views and sign-off made again at 905b764. The flow of the current commit is that of 10058cd, but it has not run uninterrupted from an empty folder (run record `closure-clean`). On its final layout `signoff run signoff/fam.toml` gives SIGNOFF OPEN: 25 checks pass (bench on the RTL and on both netlists from every start, coverage, mutants, equivalence, crossings, placement, routing, grid, IR drop, power, DRC, LVS, clocks, corners, parasitics and the goals among them) and two stay open:

- setup at SS in mode `func`: -4.0 ps on 4 of 15,755 endpoints, all `clk_core` to `clk_core` in the credit block (worst `u_credit/landed_destination[43]` to `u_credit/count[137]`), with every other pair, both modes and both corners met;
- slew: one pin over the limit at SS and TT, the scan input `u_xlate/way_entry[310]/SI` (0.402 ns against 0.32), which the port `scan_in[12]` reaches across 180 µm through the ECO's port buffer.

The project's scripts that `make signoff` runs after the sign-off all pass on the same layout: the four-state reset simulation, the scan shift through all sixteen chains of the final netlist (7,449 flops), the clock measures after the tree, at global route and on the final layout in both modes at both corners, the per-pair timing, no data path out of the divider flops with both fault cases, and the model check of the views at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) with its fault case. `make signoff` ended with exit status 0, because the sign-off command treats rows of `signoff/pending` as open rather than failed. Hold is met at every corner in both modes (worst +0.7 ps, scan, FF), and every clock figure of the project's clock measures is inside its limit on the final layout, `clk_core` insertion 307.5 ps (func, SS) and 317.4 ps (scan, SS) against 358.9 and 369.4 in closure. The burst of failed requests leaves one per core cycle with an error queue of five entries. Each open row has its figure, cause and attempts in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | 39c343b |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | 39c343b |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | -4.0 ps on `clk_core` to `clk_core` (4 endpoints, TNS -7.9 ps); every other pair met | closure-clean (`signoff` slack) | 10058cd |
| Hold at SS and FF | met | met: +9.7 ps at SS, +0.7 ps at FF (scan), +1.9 ps at FF (func) | closure-clean (`signoff` slack) | 10058cd |
| Die area (`die_area_um2`) | at most 28,414 µm² | 28,413.5 µm² (151.20 x 187.92 µm) | closure-clean | 10058cd |
| Placed cells | about 50,000 (estimate) | 50,856 after synthesis (`signoff` figures); 61,325 placed with the clock tree and repair buffers, `EGRESS_DEPTH` 5 | closure-clean (`scripts/clock_measure.tcl`) | 10058cd |
| Utilization | 53% at the floorplan | 52.1% at the floorplan, 58.6% on the final layout | closure-clean | 10058cd |
| SLVT share | at most 32% of cells | 30.3% | closure-clean | 10058cd |
| Insertion delay | 350 ps core, 420 ps divided | 307.5 ps core (func, SS), 317.4 ps (scan, SS); 343.1 ps link, 398.8 ps cfg | closure-clean (`scripts/clock_measure.tcl`) | 10058cd |
| Skew within each clock | 80 ps | 38.3 ps `clk_core`, 25.3 ps `clk_link`, 78.5 ps `clk_cfg` | closure-clean | 10058cd |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 40.9 and 37.6 ps at SS, 22.0 and 22.2 ps at FF | closure-clean | 10058cd |
| Clock pin slew | 60 ps | 48.3 ps at TT (`u_regs/cfg_rdata[3]`), no pin over; port-register skew 14.6 ps on `clk_core` at SS against 50 | closure-clean (`signoff` clocks) | 10058cd |
| Signal slew | 320 ps at SS | 402 ps on 1 pin (`u_xlate/way_entry[310]/SI`), every other pin within | closure-clean (`signoff` electrical) | 10058cd |
| Signal routing | M1 to M7 | no global-route overflow, no detailed-route violation after the route and each ECO round, no opens or shorts, and the DRC deck passes (run on 61 of the die's 304 windows; markers in 16 rules that stock blocks break are not judged) | closure-clean | 10058cd |
| Static IR drop | 2% per rail | 0.76% VDD, 0.73% VSS at 43.9 mW on the workload run at TT (estimate: the SRAM power is that of the kit's typical Liberty) | closure-clean (`signoff` ir) | 10058cd |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 | `signoff` mutants | 39c343b |
| RTL coverage | 90% of lines and branches | 100% of 486 lines and 100% of 210 branches | `signoff` coverage | 39c343b |

Worst slack in ps of every clock pair, both ways, and of the ports, on the final layout of closure-clean, with extracted parasitics, one mode and one corner a session (`flow/final_timing.tcl`, reports in `runs/closure-clean-pairs/`). In mode `scan` all three trees run from `scan_clk`, and the rows name the tree of each register. A dash marks a pair with no path.

| Launch | Capture | func SS setup | func SS hold | func FF setup | func FF hold | scan SS setup | scan SS hold | scan FF setup | scan FF hold |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | clk_core | -4.0 | 25.9 | 324.8 | 6.1 | 8726.0 | 25.9 | 9054.8 | 6.1 |
| clk_core | clk_link | 249.6 | 26.1 | 514.1 | 9.6 | 8939.8 | 83.2 | 9241.6 | 35.8 |
| clk_core | clk_cfg | 370.4 | 62.2 | 585.1 | 11.8 | 9122.1 | 117.6 | 9373.6 | 37.0 |
| clk_link | clk_core | 654.6 | 79.5 | 801.1 | 33.2 | 9441.8 | 9.7 | 9557.3 | 0.7 |
| clk_link | clk_link | 1167.6 | 33.1 | 1508.7 | 8.7 | 8927.6 | 33.1 | 9268.7 | 8.7 |
| clk_link | clk_cfg | 1664.6 | 66.3 | 1781.4 | 1.9 | 9496.1 | 74.6 | 9607.6 | 6.1 |
| clk_cfg | clk_core | 299.8 | 101.5 | 571.2 | 49.4 | 9085.2 | 33.2 | 9326.4 | 17.9 |
| clk_cfg | clk_link | - | - | - | - | - | - | - | - |
| clk_cfg | clk_cfg | 3261.6 | 29.7 | 3505.9 | 8.3 | 9081.6 | 29.7 | 9325.9 | 8.3 |
| ports | clk_core | 22.4 | 36.9 | 136.1 | 6.3 | 54.4 | 29.9 | 172.2 | 9.2 |
| clk_core | ports | 134.3 | 103.9 | 224.8 | 50.0 | 7392.6 | 108.7 | 7534.2 | 46.1 |
| ports | clk_link | 58.4 | 48.6 | 184.4 | 10.5 | 59.3 | 63.0 | 174.1 | 22.2 |
| clk_link | ports | 197.7 | 98.9 | 319.9 | 46.4 | 7486.3 | 73.2 | 7586.2 | 27.7 |
| ports | clk_cfg | 53.6 | 43.9 | 182.4 | 7.4 | 54.5 | 50.4 | 172.2 | 12.8 |
| clk_cfg | ports | 144.0 | 103.7 | 281.3 | 49.7 | 7430.8 | 85.8 | 7546.6 | 37.3 |

Run names refer to the records in `runs/`, whose table lists every flow run. The figures of closure-clean come from `signoff run signoff/fam.toml` on its final layout, recorded in `runs/signoff.csv`, from the project's scripts that `make signoff` runs after it, and, for bench, mutants and coverage, from `signoff run --only lock,design,bench,mutants,coverage` at 39c343b.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12, S1 to S6 and C1 to C7 of the credit pipeline change.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL was frozen at a1e4114 and changed after the freeze for the paths into the core and for the error queue (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, twelve runs, all passing, with a directed check for each review case and the burst of failed requests (`error_burst`).
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`; `scan_en` is held at 0 in `func` and the shift paths are repaired in mode `scan`.
- The whole flow with the fixed outline, pins, power grid, scan swap and stitching, clock tree with its leaf buffers beside their registers, hold repair one corner and one mode a session before detailed routing, estimates from the layer capacitance fitted to extraction (`runs/closure-rc.rst`), routing, the ECO stage (both corners' repairs before one route, in two rounds, each route checked for violations), fill, GDS and hand-off views, all from one `make signoff`.
- Hold at every corner in both modes, every clock figure of the project's clock measures, and no detailed-route violation, on the final layout of closure-clean.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist (`make scan_shift_final`).
- Hand-off views (`make views`): GDS, netlist, LEF, Liberty at the slow and fast corners timed to `clk_core`, SPEF and the constraints of both modes, with the model check against flat timing at both corners (`make model_check`) and its fault case.
- No data path out of the divider flops on the final layout in both modes at both corners (`make divider_paths`), with its two fault cases.

Open:

- Setup at SS inside `clk_core`, -4.0 ps on 4 endpoints, and one scan input over the slew limit (0.402 ns), on the final layout. Each ECO route also routes many nets beside the changed ones again (2,390 and 2,667 violations after its first pass for 29 and 5 changed nets), and the second round's +5.2 ps came out at -4.0 ps. Threshold swaps alone reach +5.1 ps on the final layout, but a swapped cell's pins differ between thresholds: a third round that swapped 4 cells and routed nothing left 14 open nets (LVS), and was taken out. The ECO's rule that a swapped cell keeps its wires (`flow/eco.tcl`) is wrong: a round that swaps must route.
- The ECO's design-rule repair stops at `RSZ-0074` (a global route that misses a pin) in every session, so a long net can keep its slew miss, as the scan input above does.
- The floorplan's region for the `clk_cfg` reset synchronizer (`flow/floorplan.tcl`) holds no group, so the placer takes no notice of it, and its comment, which puts the synchronizer at the register port, is wrong: the synchronizer belongs by the reset pins, whose budget counts from the tree's arrival, and the ECO gives its flops a clock buffer of their own there (`runs/closure-clean.rst`).
- `DRT-1231` (a pin without an access point after an ECO) did not occur in this run; its cause was not found.
- The placed count is above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take most of the cells. Nothing was cut or padded.

## Releases

Release 1.0 (tag `v1.0`, b4e9cc3) is the final layout of the run closure, not signed off. Release 1.0.1 (tag `v1.0.1`) is the final layout of closure-clean, the best routed database so far, and supersedes it. It is not signed off either: `signoff run signoff/fam.toml` leaves setup at SS (-4.0 ps on 4 endpoints) and one slew miss open (SIGNOFF OPEN), so `signoff run --release` was not made. The rows of `signoff/pending` that stand are those two, with their best figures and the three attempts made on setup.

`make views` writes the views into `build/fam/views`, and none of them is committed:

| View | Files | Corners |
|---|---|---|
| layout | `fam.gds` with fill | – |
| netlist | `fam.v`, and the chain list `fam_scan_chains.tsv` | – |
| abstract | `fam.lef`, pins by side and layer, supplies on M7 | slow |
| timing model, mode `func` | `fam_slow.lib`, `fam_fast.lib`, every signal port timed to `clk_core` | slow, fast |
| parasitics | `fam_slow.spef`, `fam_fast.spef` | slow, fast |
| constraints | `fam_func.sdc`, `fam_scan.sdc` | slow |

The integration notes are `doc/integration.rst`, with the figures of closure-clean; the mean clock arrivals there are still those of closure.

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
