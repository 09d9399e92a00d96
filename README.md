# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/closure-swap.png" width="400" alt="final layout of closure-swap, M2 to M7"> <img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The pictures show the final layout of the closing run closure-swap, drawn from its GDS with M2 to M7, in which the eight way macros stand in two columns with the striping and link state macros east of them under the M5 to M7 grid, and the placed design of run place-ci with its cells coloured by unit: the credit counters in red, the egress queues in green along the east edge, the hold queue in orange and the translation in blue.

## Status

The flow at the head of this repository (from b06a218) differs from that of the release below in its ECO stage alone: hold at FF is repaired whenever an endpoint is below 6 ps, to a margin of 8 ps, in mode `func` and in a session of its own in mode `scan`, so that the block leaves margin for a top whose flat timing reads hold inside it a few ps worse; and a route that stops at a pin without an access point runs again in a new session. Its run closure-margin (`runs/closure-margin.rst`) repeated closure-final exactly up to the routed layout on a machine new to the project, and its final layout gives **SIGNOFF PASS** (29 passed) with setup +6.3 ps at SS and hold +5.0 ps (scan) and +5.4 ps (func) at FF, where closure-swap had +0.5 and +1.8 ps; the worst hold paths now start at input ports, and between registers hold at FF is +7.6 ps or more in both modes (the project's per-pair timing, `runs/closure-margin-pairs/`). That run is not one `make signoff` from end to end: its ECO stage stopped in its second round on a route that the old script repeated in the same session, and the run was completed from the route of a new session and the third round by hand before `make signoff` carried on from the final stage. A clean `make signoff` of b06a218 has not been run, and the release stays that of closure-swap's layout.

One `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of 205e87f with an empty build folder (run closure-final, 14:12 to 17:43 UTC on 2026-12-22 for its stages and sign-off) built every stage once from that one commit and gave **SIGNOFF PASS** (28 passed), with the same figures as closure-swap through the ECO and at sign-off: setup +6.06 ps, hold +0.54 ps, power 43.886 mW. The commits after 205e87f change records and documents only. The project's scripts that follow the sign-off all passed in that run too, and `make signoff` ended with exit status 0 after 227.5 minutes (`runs/closure-final.rst`).

The block is signed off: `signoff run signoff/fam.toml --release` on the final layout of the closing run closure-swap gives SIGNOFF PASS (release run below). closure-swap was made by one `make signoff` in a clean checkout with an empty build folder, started at ce3fa48; the clone was brought forward to 74ae0cf and cd2e94f while the run stood before its ECO stage, with no change to the inputs of any earlier stage, and every stage ran once (run record `closure-swap`). That run's own `signoff run signoff/fam.toml` passed every check of the layout and failed only on the two rows of `signoff/pending` that closure-clean had left, setup at SS and one slew miss, under which nothing failed any more; the rows were removed at f1ad4b2 and the release run made on the same layout at that commit. Setup is met at every corner in both modes (worst +6.1 ps, `clk_core` to `clk_core`, func, SS), hold too (worst +0.5 ps, scan, FF), and no pin is over the slew or capacitance limit.

The project's scripts that `make signoff` runs after the sign-off all pass on the same layout: the four-state reset simulation, the scan shift through all sixteen chains of the final netlist (7,449 flops), the clock measures after the tree, at global route and on the final layout in both modes at both corners, the per-pair timing, no data path out of the divider flops with both fault cases, and the model check of the views at both corners (942 ports within 10 ps of flat timing and never better, 948 LEF pins on their edges and layers) with its fault case. `make signoff` itself ended with exit status 2, from the sign-off's FAIL on the two stale rows.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | 39c343b |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | 39c343b |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | met: worst +6.1 ps, `clk_core` to `clk_core` (func); every pair both ways, both modes, all three corners | closure-swap (`signoff` slack) | cd2e94f |
| Hold at SS and FF | met | met: +9.8 ps at SS (scan), +0.5 ps at FF (scan), +1.8 ps at FF (func) | closure-swap (`signoff` slack) | cd2e94f |
| Die area (`die_area_um2`) | at most 28,414 µm² | 28,413.5 µm² (151.20 x 187.92 µm) | closure-swap | cd2e94f |
| Placed cells | about 50,000 (estimate) | 50,856 after synthesis (`signoff` figures); 61,325 placed with the clock tree and repair buffers, `EGRESS_DEPTH` 5 | closure-swap (`scripts/clock_measure.tcl`) | cd2e94f |
| Utilization | 53% at the floorplan | 52.1% at the floorplan, 58.6% on the final layout | closure-swap | cd2e94f |
| SLVT share | at most 32% of cells | 30.3% | closure-swap | cd2e94f |
| Insertion delay | 350 ps core, 420 ps divided | 307.5 ps core (func, SS), 317.4 ps (scan, SS); 342.9 ps link, 398.9 ps cfg | closure-swap (`scripts/clock_measure.tcl`) | cd2e94f |
| Skew within each clock | 80 ps | 38.3 ps `clk_core`, 25.3 ps `clk_link`, 78.4 ps `clk_cfg` | closure-swap | cd2e94f |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 40.9 and 37.7 ps at SS, 21.8 and 22.2 ps at FF | closure-swap | cd2e94f |
| Clock pin slew | 60 ps | 47.2 ps at TT (`u_regs/cfg_rdata[3]`), no pin over; port-register skew 14.7 ps on `clk_core` at SS against 50 | closure-swap (`signoff` clocks) | cd2e94f |
| Signal slew | 320 ps at SS | 308.7 ps worst at SS (`place13083/A`), no pin over at any corner | closure-swap (`signoff` electrical) | cd2e94f |
| Signal routing | M1 to M7 | no global-route overflow, no detailed-route violation after the route and each ECO route, no opens or shorts, and the DRC deck passes (run on 61 of the die's 304 windows; markers in 16 rules that stock blocks break are not judged) | closure-swap | cd2e94f |
| Static IR drop | 2% per rail | 0.76% VDD, 0.73% VSS at 43.9 mW on the workload run at TT (estimate: the SRAM power is that of the kit's typical Liberty) | closure-swap (`signoff` ir) | cd2e94f |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 | `signoff` mutants | 39c343b |
| RTL coverage | 90% of lines and branches | 100% of 486 lines and 100% of 210 branches | `signoff` coverage | 39c343b |

Worst slack in ps of every clock pair, both ways, and of the ports, on the final layout of closure-swap, with extracted parasitics, one mode and one corner a session (`flow/final_timing.tcl`, reports in `runs/closure-swap-pairs/`). In mode `scan` all three trees run from `scan_clk`, and the rows name the tree of each register. A dash marks a pair with no path.

| Launch | Capture | func SS setup | func SS hold | func FF setup | func FF hold | scan SS setup | scan SS hold | scan FF setup | scan FF hold |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | clk_core | 6.1 | 25.8 | 340.7 | 6.1 | 8736.1 | 25.8 | 9070.7 | 6.1 |
| clk_core | clk_link | 249.6 | 26.0 | 513.7 | 9.7 | 8939.8 | 83.2 | 9241.3 | 35.9 |
| clk_core | clk_cfg | 370.6 | 62.0 | 585.2 | 12.3 | 9122.4 | 117.4 | 9373.7 | 37.4 |
| clk_link | clk_core | 654.8 | 79.6 | 801.4 | 33.0 | 9441.9 | 9.8 | 9557.6 | 0.5 |
| clk_link | clk_link | 1167.6 | 33.1 | 1508.7 | 8.7 | 8927.6 | 33.1 | 9268.7 | 8.7 |
| clk_link | clk_cfg | 1665.0 | 66.4 | 1781.7 | 1.8 | 9496.5 | 74.6 | 9607.9 | 6.0 |
| clk_cfg | clk_core | 300.8 | 101.7 | 571.3 | 49.5 | 9086.2 | 33.5 | 9326.5 | 18.0 |
| clk_cfg | clk_link | - | - | - | - | - | - | - | - |
| clk_cfg | clk_cfg | 3261.6 | 30.2 | 3505.9 | 8.8 | 9081.6 | 30.2 | 9325.9 | 8.8 |
| ports | clk_core | 22.5 | 36.7 | 136.1 | 6.3 | 54.4 | 29.9 | 172.2 | 9.2 |
| clk_core | ports | 134.2 | 104.1 | 224.8 | 50.0 | 7392.4 | 108.7 | 7534.0 | 46.1 |
| ports | clk_link | 58.5 | 48.7 | 184.3 | 10.6 | 59.3 | 63.1 | 174.1 | 22.4 |
| clk_link | ports | 197.7 | 98.9 | 320.1 | 46.4 | 7486.4 | 73.2 | 7586.4 | 27.6 |
| ports | clk_cfg | 53.8 | 44.5 | 182.4 | 8.0 | 54.5 | 50.8 | 172.2 | 13.2 |
| clk_cfg | ports | 143.7 | 103.7 | 281.3 | 49.7 | 7430.6 | 86.0 | 7546.5 | 37.5 |

Run names refer to the records in `runs/`, whose table lists every flow run. The figures of closure-swap come from `signoff run signoff/fam.toml` on its final layout inside its `make signoff` (every figure within 2% of `runs/signoff.csv`, which holds those of closure-clean), from the release run on the same layout, from the project's scripts that `make signoff` runs after the sign-off, and, for bench, mutants and coverage, from `signoff run --only lock,design,bench,mutants,coverage` at 39c343b.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12, S1 to S6 and C1 to C7 of the credit pipeline change.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL was frozen at a1e4114 and changed after the freeze for the paths into the core and for the error queue (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, twelve runs, all passing, with a directed check for each review case and the burst of failed requests (`error_burst`).
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`; `scan_en` is held at 0 in `func` and the shift paths are repaired in mode `scan`.
- The whole flow with the fixed outline, pins, power grid, scan swap and stitching, clock tree with its leaf buffers beside their registers, hold repair one corner and one mode a session before detailed routing, estimates from the layer capacitance fitted to extraction (`runs/closure-rc.rst`), routing, the ECO stage (three rounds; in each, threshold swaps chosen in a session of their own and applied before the global router is set up, so that the swapped cells keep their wires, then both corners' repairs in mode `func` and, at the head, a hold repair at FF in mode `scan`, before one route of every net without wires, checked for violations), fill, GDS and hand-off views, all from one `make signoff`.
- Setup and hold at every corner in both modes, every clock pair both ways, no slew or capacitance miss, every clock figure of the project's clock measures, and no detailed-route violation, on the final layout of closure-swap.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist (`make scan_shift_final`).
- Hand-off views (`make views`): GDS, netlist, LEF, Liberty at the slow and fast corners timed to `clk_core`, SPEF and the constraints of both modes, with the model check against flat timing at both corners (`make model_check`) and its fault case.
- No data path out of the divider flops on the final layout in both modes at both corners (`make divider_paths`), with its two fault cases.

Open:

- Each repair session of the ECO drops the wires of some nets that it does not change (12 at SS and 15 at FF in the first round of closure-swap, the root nets of `clk_core` among them), and the ECO route routes them again with the changed ones. They keep their extracted parasitics until then. Putting their old wires back needs a copy of wires from the round's input database, which the database's Tcl interface does not offer (appending a wire of another database stops with a segmentation fault), so it was not done.
- The ECO's design-rule repair stops at `RSZ-0074` (a global route that misses a pin); set to skip each such net, it stopped at ten different nets in turn. No pin missed a slew or capacitance limit in closure-swap, but the ECO does not repair one that would.
- The floorplan's region for the `clk_cfg` reset synchronizer (`flow/floorplan.tcl`) holds no group, so the placers take no notice of it; it is kept so that the placement stays as it was, and its comment now says so. The synchronizer sits by the reset pins, where it belongs, and the ECO gives its flops a clock buffer of their own.
- `detailed_route` on the final routed database with nothing changed stops at once with `DRT-1231` (a pin without an access point), and its cause was not found (`runs/closure-swap.rst`). The pin access of the router in that probe reports an access point for every pin (`stdCellPinNoAp = 0`), so the error arises in a routing worker, not in pin access. In closure-margin the second ECO route met it on an unchanged scan-enable net, and the route repeated in the same session stuck at 91 violations on gated clock nets that it had not listed; the same route in a new session, with that net unrouted, ended with none. The ECO route now lists the net and runs again in a new session (`flow/eco_route.tcl`, `Makefile`); that path has run only as the probe of closure-margin, not under `make`.
- Hold inside the released block is met with little margin: +0.5 ps in mode `scan` and +1.8 ps in mode `func` at FF (closure-swap). The flow at the head repairs it to 6 ps, and closure-margin's layout reads +5.0 and +5.4 ps at FF, on input ports whose margin rests on the chip's budgets; that layout is not released (see Status). In the release, hold did not move when the clock pin's driving cell was replaced by input transitions of 0 to 60 ps (`scripts/clock_pin_hold_probe.tcl`, record `closure-final`; the probe did not read the pin's slew back), but a top whose flat timing reads internal hold a few ps worse than the block alone would miss, and the block keeps no margin for that.
- A clean `make signoff` of the flow at the head (b06a218 and later) has not been run from end to end; closure-margin ran its stages but completed the ECO by hand (see Status).
- The placed count is above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take most of the cells. Nothing was cut or padded.

## Releases

Release 1.1 (tag `v1.1`) is the final layout of closure-swap, signed off: `signoff run signoff/fam.toml --release` gives SIGNOFF PASS on it at f1ad4b2 (a run of 48 minutes at 8 jobs, from 06:15 to 07:02 UTC on 2026-12-22: 29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and `signoff/pending` is empty. It supersedes release 1.0 (tag `v1.0`, b4e9cc3, the final layout of closure) and release 1.0.1 (tag `v1.0.1`, the final layout of closure-clean), neither of which was signed off.

`make views` writes the views into `build/fam/views`, and none of them is committed:

| View | Files | Corners |
|---|---|---|
| layout | `fam.gds` with fill | – |
| netlist | `fam.v`, and the chain list `fam_scan_chains.tsv` | – |
| abstract | `fam.lef`, pins by side and layer, supplies on M7 | slow |
| timing model, mode `func` | `fam_slow.lib`, `fam_fast.lib`, every signal port timed to `clk_core` | slow, fast |
| parasitics | `fam_slow.spef`, `fam_fast.spef` | slow, fast |
| constraints | `fam_func.sdc`, `fam_scan.sdc` | slow |

The integration notes are `doc/integration.rst`, with the figures of closure-swap.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it passed in 49 minutes at commit c27ad93, on a machine that was running a detailed route beside it (21 minutes on an idle machine at f56400a). At d3def39 `make test` passed again in 38 minutes on an idle machine, with a build folder that held the stages before the floorplan.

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
