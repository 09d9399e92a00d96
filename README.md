# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/closure-head.png" width="400" alt="final layout of closure-head, M2 to M7"> <img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The pictures show the final layout of the closing run closure-head, drawn from its GDS with M2 to M7, in which the eight way macros stand in two columns with the striping and link state macros east of them under the M5 to M7 grid, and the placed design of run place-ci with its cells coloured by unit: the credit counters in red, the egress queues in green along the east edge, the hold queue in orange and the translation in blue.

## Status

The block is signed off, and release 1.2 is its closing run. One `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of 0ab6d85 with an empty build folder (run closure-head, 00:52 to 05:47 UTC on 2026-12-23, 295 minutes), with nothing changed in the clone during the run, built every stage from the RTL to the GDS and the views, ran the ECO stage's three rounds from end to end under `make`, the second round's route again in a new session after it met a pin without an access point (`DRT-1231`), and gave **SIGNOFF PASS** (28 passed; with `--record` the record check writes the figures to `runs/signoff.csv` instead of comparing them): setup +6.3 ps (func, SS), hold +5.0 ps (scan, FF) and +5.4 ps (func, FF), power 43.9 mW. The project's scripts that follow the sign-off all passed, and `make signoff` ended with no error (make reports none; the shell that started it did not keep its exit status). `signoff run signoff/fam.toml --release` on the same layout gave SIGNOFF PASS too (release section below). The run record is `runs/closure-head.rst`.

Every stage repeated closure-margin, which had run the same flow but whose ECO stage was completed by hand (`runs/closure-margin.rst`): the same ECO sessions printed the same figures, the route of the new session went through the same violation counts to none, and the netlist, abstract, timing models, constraints and parasitics of the views are byte for byte those of closure-margin (the parasitics but for their date line). closure-head gives that layout from one `make signoff` of one commit.

The ECO stage repairs hold at FF to 6 ps wherever an endpoint is below it, in mode `func` and in a session of its own in mode `scan`, so that the block leaves margin for a top whose flat timing reads hold inside a block a few ps worse than the block alone. Between registers hold at FF is +7.6 ps or more in both modes. The worst hold paths start at two input ports, `scan_in[6]` (+5.0 ps in mode `scan`, +5.4 ps in `func`) and `noc_req_hdr[4]` (+5.5 and +5.9 ps), the only endpoints below 6 ps: the ECO read them 2.8 to 6.4 ps higher than the sign-off does and left them there. The cause is found (`runs/reference-pin.rst`): the ECO and the per-pair timing read the constraints before the parasitics, so the register that the port budgets count from was chosen on unloaded clock nets, a few ps from the mean arrival. The flow at the head reads the parasitics first; that change came after the release and has not been run through `make signoff`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` | 0ab6d85 |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` | 0ab6d85 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | met: worst +6.3 ps, `clk_core` to `clk_core` (func); every pair both ways, both modes, all three corners | closure-head (`signoff` slack) | 0ab6d85 |
| Hold at SS and FF | met | met: +17.6 ps at SS (scan), +25.7 ps at SS (func), +5.0 ps at FF (scan), +5.4 ps at FF (func); +7.6 ps or more between registers at FF | closure-head (`signoff` slack, per-pair timing) | 0ab6d85 |
| Die area (`die_area_um2`) | at most 28,414 µm² | 28,413.5 µm² (151.20 x 187.92 µm) | closure-head | 0ab6d85 |
| Placed cells | about 50,000 (estimate) | 50,856 after synthesis (`signoff` figures); 61,376 placed with the clock tree and repair buffers, `EGRESS_DEPTH` 5 | closure-head (`signoff` placement) | 0ab6d85 |
| Utilization | 53% at the floorplan | 52.1% at the floorplan, 58.6% on the final layout | closure-head | 0ab6d85 |
| SLVT share | at most 32% of cells | 30.2% | closure-head (`scripts/clock_measure.tcl`) | 0ab6d85 |
| Insertion delay | 350 ps core, 420 ps divided | 307.5 ps core (func, SS), 317.4 ps (scan, SS); 343.1 ps link, 400.0 ps cfg | closure-head (`scripts/clock_measure.tcl`) | 0ab6d85 |
| Skew within each clock | 80 ps | 38.3 ps `clk_core`, 25.3 ps `clk_link`, 79.5 ps `clk_cfg` | closure-head | 0ab6d85 |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 41.1 and 37.7 ps at SS, 22.0 and 22.3 ps at FF | closure-head | 0ab6d85 |
| Clock pin slew | 60 ps | 48.4 ps at TT (`u_regs/cfg_rdata[3]`), no pin over; port-register skew 15.3 ps on `clk_core` (func, FF) against 50 | closure-head (`signoff` clocks) | 0ab6d85 |
| Signal slew | 320 ps at SS | 305.4 ps worst at SS (`u_credit/_32503_/A3`), no pin over at any corner | closure-head (`signoff` electrical) | 0ab6d85 |
| Signal routing | M1 to M7 | no global-route overflow, no detailed-route violation after the route and each ECO route, no opens or shorts, and the DRC deck passes (run on 61 of the die's 304 windows; markers in 16 rules that stock blocks break are not judged) | closure-head (`signoff` routing, drc) | 0ab6d85 |
| Static IR drop | 2% per rail | 0.76% VDD, 0.73% VSS at 43.9 mW on the workload run at TT (estimate: the SRAM power is that of the kit's typical Liberty) | closure-head (`signoff` ir) | 0ab6d85 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 | closure-head (`signoff` mutants) | 0ab6d85 |
| RTL coverage | 90% of lines and branches | 100% of 486 lines and 100% of 210 branches | closure-head (`signoff` coverage) | 0ab6d85 |

Worst slack in ps of every clock pair, both ways, and of the ports, on the final layout of closure-head, with extracted parasitics, one mode and one corner a session (`flow/final_timing.tcl` of 0ab6d85, reports in `runs/closure-head-pairs/`). In mode `scan` all three trees run from `scan_clk`, and the rows name the tree of each register. A dash marks a pair with no path. The port rows count from the reference register that the constraints chose before the parasitics were read, so the input ports on `clk_core` read higher than in the sign-off (+8.2 against +5.4 ps in mode `func` at FF, +11.4 against +5.0 in mode `scan`; `runs/reference-pin.rst`).

| Launch | Capture | func SS setup | func SS hold | func FF setup | func FF hold | scan SS setup | scan SS hold | scan FF setup | scan FF hold |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | clk_core | 6.3 | 25.7 | 339.2 | 7.6 | 8736.3 | 25.7 | 9069.2 | 7.6 |
| clk_core | clk_link | 245.1 | 26.0 | 510.1 | 9.2 | 8935.3 | 83.2 | 9237.6 | 35.4 |
| clk_core | clk_cfg | 370.7 | 62.5 | 585.3 | 11.7 | 9122.5 | 117.9 | 9373.8 | 36.9 |
| clk_link | clk_core | 654.6 | 87.4 | 801.2 | 40.8 | 9441.8 | 17.6 | 9557.4 | 8.4 |
| clk_link | clk_link | 1167.6 | 33.2 | 1508.7 | 8.7 | 8927.6 | 33.2 | 9268.7 | 8.7 |
| clk_link | clk_cfg | 1638.7 | 89.0 | 1770.6 | 11.7 | 9470.2 | 97.3 | 9596.8 | 15.8 |
| clk_cfg | clk_core | 301.5 | 101.7 | 582.7 | 49.5 | 9086.9 | 33.5 | 9337.9 | 18.0 |
| clk_cfg | clk_link | - | - | - | - | - | - | - | - |
| clk_cfg | clk_cfg | 3259.7 | 29.7 | 3504.7 | 8.3 | 9079.7 | 29.7 | 9324.7 | 8.3 |
| ports | clk_core | 21.9 | 41.7 | 136.1 | 8.2 | 54.4 | 34.5 | 172.0 | 11.4 |
| clk_core | ports | 134.7 | 103.7 | 224.9 | 50.0 | 7392.4 | 108.7 | 7534.2 | 45.8 |
| ports | clk_link | 58.0 | 48.7 | 184.3 | 10.6 | 59.2 | 62.9 | 173.9 | 22.5 |
| clk_link | ports | 198.1 | 98.9 | 319.9 | 46.4 | 7486.2 | 73.4 | 7586.4 | 27.5 |
| ports | clk_cfg | 53.3 | 49.2 | 182.4 | 10.9 | 54.5 | 55.5 | 172.0 | 16.4 |
| clk_cfg | ports | 143.8 | 103.7 | 280.8 | 49.7 | 7430.1 | 86.0 | 7546.3 | 37.2 |

Run names refer to the records in `runs/`, whose table lists every flow run. The figures of closure-head come from `signoff run signoff/fam.toml` on its final layout inside its `make signoff` (every recorded figure within 2% of `runs/signoff.csv`, which holds those of closure-final), from the release run on the same layout, and from the project's scripts that `make signoff` runs after the sign-off.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12, S1 to S6 and C1 to C7 of the credit pipeline change.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL was frozen at a1e4114 and changed after the freeze for the paths into the core and for the error queue (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, twelve runs, all passing, with a directed check for each review case and the burst of failed requests (`error_burst`).
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`; `scan_en` is held at 0 in `func` and the shift paths are repaired in mode `scan`.
- The whole flow with the fixed outline, pins, power grid, scan swap and stitching, clock tree with its leaf buffers beside their registers, hold repair one corner and one mode a session before detailed routing, estimates from the layer capacitance fitted to extraction (`runs/closure-rc.rst`), routing, the ECO stage (three rounds; in each, threshold swaps chosen in a session of their own and applied before the global router is set up, so that the swapped cells keep their wires, then both corners' repairs in mode `func` and a hold repair at FF in mode `scan`, before one route of every net without wires, checked for violations and run again in a new session after a pin without an access point), fill, GDS and hand-off views, all from one `make signoff` of one commit.
- Setup and hold at every corner in both modes, every clock pair both ways, no slew or capacitance miss, every clock figure of the project's clock measures, and no detailed-route violation, on the final layout of closure-head.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist (`make scan_shift_final`).
- Hand-off views (`make views`): GDS, netlist, LEF, Liberty at the slow and fast corners timed to `clk_core`, SPEF and the constraints of both modes, with the model check against flat timing at both corners (`make model_check`) and its fault case.
- No data path out of the divider flops on the final layout in both modes at both corners (`make divider_paths`), with its two fault cases.

Open:

- Two input ports, `scan_in[6]` and `noc_req_hdr[4]`, read +5.0 to +5.9 ps of hold at FF in the released layout, below the 6 ps that the ECO aims at; their margin rests on the budgets that the chip sets at its boundary, while between registers hold is +7.6 ps or more. The ECO read them higher because of the order in which it read the constraints (`runs/reference-pin.rst`). The change to that order, in `flow/eco.tcl`, `flow/final_timing.tcl` and `flow/hold.tcl` at global route, was checked on closure-margin's databases: the per-pair timing then reads the sign-off's figures, and the ECO's first fast session finds one endpoint more below 6 ps. It alters every stage from global route on and has not been run through `make signoff`, so the flow at the head is not the released one.
- After the tree, `flow/hold.tcl` still reads the constraints before the placement estimate, which needs the clocks to find the clock nets; the reference register there is chosen on unloaded clock nets, and the sessions at global route and in the ECO choose it again.
- `detailed_route` stops with `DRT-1231` (a pin without an access point) on the final routed database with nothing changed, and in closure-head and closure-margin the second ECO route met it on an unchanged scan-enable net, where the route in a new session, with that net unrouted first, ended with no violation; its cause was not found. The pin access of the router reports an access point for every pin (`stdCellPinNoAp = 0`), so the error arises in a routing worker, not in pin access (`runs/closure-swap.rst`, `runs/closure-margin.rst`). Two probes of closure-head's databases (`runs/drt-access.rst`) found the flop, its 42 neighbours, the pin's access point and the net's own wire the same in the route inputs of the first round and of the second; the net came into the second route with the wire that the first round's route had given it.
- Each repair session of the ECO drops the wires of some nets that it does not change (12 in the first slow session of closure-head, the root nets of `clk_core` among them, and 136 in its first fast session), and the ECO route routes them again with the changed ones. They keep their extracted parasitics until then. Putting their old wires back needs a copy of wires from the round's input database, which the database's Tcl interface does not offer (appending a wire of another database stops with a segmentation fault), so it was not done.
- The ECO's design-rule repair stops at `RSZ-0074` (a global route that misses a pin); set to skip each such net, it stopped at ten different nets in turn. No pin missed a slew or capacitance limit in closure-head, but the ECO does not repair one that would.
- The floorplan's region for the `clk_cfg` reset synchronizer (`flow/floorplan.tcl`) holds no group, so the placers take no notice of it; it is kept so that the placement stays as it was, and its comment says so. The synchronizer sits by the reset pins, where it belongs, and the ECO gives its flops a clock buffer of their own.
- `clk_cfg` skew is 79.5 ps at SS against the limit of 80 ps, and its insertion 400.0 ps against 420 ps: the register tree of `clk_cfg` has the least margin of the clock figures.
- The placed count is above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take most of the cells. Nothing was cut or padded.

## Releases

Release 1.2 (tag `v1.2`, 0ab6d85) is the final layout of closure-head, signed off: `signoff run signoff/fam.toml --release` gives SIGNOFF PASS on it (a run of 59 minutes at 6 jobs, from 04:35 to 05:34 UTC on 2026-12-23, in the clone of closure-head and beside that run's own sign-off: 29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and `signoff/pending` is empty, so no pending row stands. Its flow repairs hold at FF to 6 ps in both modes, where release 1.1 had +0.5 ps (scan) and +1.8 ps (func). It supersedes release 1.1 (tag `v1.1`, f1ad4b2, the final layout of closure-swap, signed off), release 1.0 (tag `v1.0`, b4e9cc3, the final layout of closure) and release 1.0.1 (tag `v1.0.1`, the final layout of closure-clean), of which the last two were not signed off.

`make views` writes the views into `build/fam/views`, each in a session with one corner and from constraints without the driving cell, and none of them is committed:

| View | Files | Corners |
|---|---|---|
| layout | `fam.gds` with fill | – |
| netlist | `fam.v`, and the chain list `fam_scan_chains.tsv` | – |
| abstract | `fam.lef`, pins by side and layer, supplies on M7 | slow |
| timing model, mode `func` | `fam_slow.lib`, `fam_fast.lib`, every signal port timed to `clk_core` | slow, fast |
| parasitics | `fam_slow.spef`, `fam_fast.spef` | slow, fast |
| constraints | `fam_func.sdc`, `fam_scan.sdc` | slow |

The integration notes are `doc/integration.rst`, with the figures of closure-head.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it passed in 49 minutes at commit c27ad93, on a machine that was running a detailed route beside it (21 minutes on an idle machine at f56400a). At d3def39 `make test` passed again in 38 minutes on an idle machine, with a build folder that held the stages before the floorplan. At 0377eed `.ci/run` passed in 49 minutes in a fresh clone with no build folder and an empty `HOME`, on an otherwise idle machine. At 7a392ba it passed again in 39 minutes in a fresh clone with no build folder and an empty `HOME`, beside a detailed route at 8 threads; the commits after 0377eed change records, documents and two probe scripts that no target runs.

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
