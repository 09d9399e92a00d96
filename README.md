# Cowra-FAM

Cowra-FAM is the fabric address mapper of a scale-up GPU's link endpoint. It takes request headers from the memory NoC, translates each 57-bit fabric virtual address through an 8-way table of 2 MB pages, stripes the page's destination group over eight buckets, picks a reachable link, checks the destination's reassembly credits and queues a 72-bit header for one of eight link ports. Failed requests return a 24-bit error response. The block is implemented flat on ASAP7 as the single level `fam`, with a 1.00 GHz core clock, link and register clocks divided from it on the block, a scan shift mode and ten SRAM macros.

<img src="runs/closure-refpin.png" width="400" alt="final layout of closure-refpin, M2 to M7"> <img src="runs/place.png" width="400" alt="placed design, cells coloured by unit">

The pictures show the final layout of closure-refpin, whose picture is byte for byte that of the closing run closure-guard, drawn from its GDS with M2 to M7, in which the eight way macros stand in two columns with the striping and link state macros east of them under the M5 to M7 grid, and the placed design of run place-ci with its cells coloured by unit: the credit counters in red, the egress queues in green along the east edge, the hold queue in orange and the translation in blue.

## Status

Release 1.4 (d5da406) is the signed-off layout, and its views are the ones handed off. Four changes came after it and are in no signed-off layout yet: a credit read returns the counter at the end of the cycle in which it acts, with that cycle's decrement (it left the decrement out); the register port takes `cfg_we`, `cfg_addr` and `cfg_wdata` only with `cfg_req` high (a cfg reset just after the port sampled a request performed what the pins showed after the request was dropped); the constraints derate the setup and hold checks at every macro input by 1.10 in both modes (they read 55 ps, where release 1.4 read 50); and the floorplan check counts the starting utilization after the scan swap and the taps. The testbench has a check for each of the two design faults, which failed before the change and passes after it. Since ebbed93 the `grt` stage routes the clock nets before the signals (`flow/grt.tcl`) and fails where a clock figure misses its limit with global-route parasitics.

The last layout run that finished, its sign-off included, is closure-order's, of eae1273 with its stages up to the route from ebbed93 (`runs/closure-order.rst`): every clock pair met both ways in both modes at both corners by the per-pair timing (setup +10.2 ps at SS, hold +4.8 ps at FF; table below), but its sign-off gave **SIGNOFF FAIL** on two scan inputs of the credit unit over the slew limit of 320 ps at SS (369.1 and 320.5 ps), with 27 checks passed, and the project's clock measure failed `clk_cfg` at the second flop of its reset synchronizer (insertion 445.1 ps at SS against 420, skew 108.1 ps against 80). Its model check's result was not read. Since e18218a the ECO stage mends both causes (`runs/closure-chain.rst`): it repairs every pin that the layout as read has over a limit, after removing the slew annotations that a `repair_design` stopped at `RSZ-0074` leaves in the timer (closure-order's count after it read those annotations, not the layout), and it hangs the synchronizer's flops on a chain of buffers fed from the root of their tree beside them, grown until their arrival is in the middle of the tree's other registers (`flow/sync_clock.tcl`), in place of a buffer at the end of their leaf's 130 µm wire.

The layout run of e18218a, closure-chain (`runs/closure-chain.rst`), had written its final layout and views but not finished its sign-off when this README was last changed. Its stages up to the detailed route reproduced closure-order's figures exactly (one `make route NUM_CORES=8` of 062d6cb in a fresh clone on a new machine, 23:48 to 01:31 UTC on 2026-12-26), and `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of e18218a in a new clone at the same path, with the same build folder, went on from the ECO stage at 01:41. The ECO's slow sessions met both of closure-order's slew pins: each was counted on the layout as routed, read as met after `repair_design` stopped at `RSZ-0074`, counted again once the annotations were removed, and repaired by a buffer on its net (round 1, `u_credit/landed_destination[26]$_DFF_P_/SI`; round 2, `u_credit/count[171]$_SDFF_PP0_/SI`); round 3 read no pin over a limit on the extracted layout. The three rounds ended with no route violation at 05:02, the second round's route again in a new session after `DRT-1231`, and the views were written by 05:16, when the sign-off started. Beside it, the project's clock measure on the final layout passed every figure in both modes at both corners (`clk_cfg` insertion 354.1 ps and skew 16.6 ps at SS, at the synchronizer's chain), and the per-pair timing met every clock pair both ways in both modes at both corners with the macro checks at 55 ps (setup +10.2 ps at SS, hold +4.8 ps at FF; `runs/closure-chain-pairs/`). A probe of its slew with the views' parasitics (`scripts/final_slew_probe.tcl`) read no pin over the slew or capacitance limit at SS or FF (worst 308.1 ps at SS against 320; the two scan inputs of closure-order's failure at 222.0 and 47.6 ps). Neither the sign-off nor the model check on this layout had been read, so it is not signed off. The bench, mutant and coverage figures below are those of CI at a637442, and the targets table gives the figures of release 1.4, whose RTL has both faults and whose constraints leave the macro checks at 50 ps.

Release 1.4 is the signed-off layout, and closure-guard is its closing run. One `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of d5da406 with an empty build folder (run closure-guard, 03:33 to 08:54 UTC on 2026-12-24, 321 minutes), with nothing changed in the clone during the run, built every stage from the RTL to the GDS and the views, ran the ECO stage's three rounds from end to end under `make`, the second round's route again in a new session after it met a pin without an access point (`DRT-1231`), and gave **SIGNOFF PASS** (28 passed; with `--record` the record check writes the figures to `runs/signoff.csv` instead of comparing them): setup +9.4 ps (func, SS), hold +7.7 ps at FF in both modes, power 43.9 mW. The project's scripts that follow the sign-off all passed, and `make signoff` exited with status 0. `signoff run signoff/fam.toml --release` on the same layout gave SIGNOFF PASS too (release section below). The run record is `runs/closure-guard.rst`. Its flow is that of release 1.3 (3b0db0d, run closure-refpin) with two steps added: the ECO repairs the slew and capacitance misses that `repair_design` leaves, one net at a time, which found none to repair in any session, and the `grt` stage checks the clock trunks' global route, which passed on all four trunks. Every figure of the sign-off and of the project's scripts, the four per-pair reports and the picture of the final layout equal closure-refpin's, so the pictures and per-pair files of closure-refpin stand for both runs. On a new machine, one `make signoff` of 3a3501b, whose flow is that of 3b0db0d, had also given SIGNOFF PASS with every sign-off figure equal (run closure-repro, 22:16 on 2026-12-23 to about 03:19 on 2026-12-24, `runs/closure-repro.rst`); the machine was shut down while the project's scripts ran after it, so their results were not read.

After 3b0db0d a change of the tree (1c34ba6, a9342b8) fed the two flops of the `clk_cfg` reset synchronizer, which stand by the reset pins 120 µm south of the rest of their tree, from the tree's root on a branch of their own, instead of at the end of a 125 µm wire from a register port leaf, which put them 71 to 80 ps after every other register of `clk_cfg` in closure-refpin. Its run, closure-sync (one `make signoff` of a9342b8 in a fresh clone, `runs/closure-sync.rst`), took the skew of `clk_cfg` on the final layout from 79.8 to 19.5 ps, but gave **SIGNOFF FAIL**: one pin, `place13094/A`, at 348.6 ps of slew at SS against 320, which the ECO counted and its design-rule repair, stopped at `RSZ-0074`, left in place; and the project's clock measure found the crossing skew of `clk_core` and `clk_link` at 81.0 ps against 80 at SS, after the link tree, balanced as in closure-refpin, arrived 13 to 23 ps later from global route on, because the global router sent the `clk_link` trunk round a contested column (`runs/trunk-detour.rst`). The change is reverted (6e9f261, fe7c19b), so the flow of d5da406 is that of 3b0db0d with the two steps that closure-guard added, and the figures below are those of 3b0db0d and of d5da406 alike.

The ECO stage repairs hold at FF to 6 ps wherever an endpoint is below it, in mode `func` and in a session of its own in mode `scan`, so that the block leaves margin for a top whose flat timing reads hold inside a block a few ps worse than the block alone. In closure-refpin no endpoint is below 6 ps at FF in either mode, the input ports included: the worst hold, +7.7 ps, is between registers (`u_credit/count[236]` to a scan input of `u_regs/g_data[3].stored[12]`). The release before it, closure-head, had left two input ports at +5.0 to +5.9 ps, because the ECO chose the register that the port budgets count from before it read the parasitics (`runs/reference-pin.rst`); the flow of closure-refpin reads the parasitics first in the ECO, the per-pair timing and the hold sessions at global route.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`throughput_milli`) | at least 1000 | 1000 | bench `workload` (CI) | a637442 |
| Latency, ingress pin to link pin (`latency_cycles`) | at most 13 core cycles | 10 | bench `latency` (CI) | a637442 |
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | met on every clock pair | met: worst +9.4 ps, `clk_core` to `clk_core` (func); every pair both ways, both modes, all three corners | closure-guard (`signoff` slack) | d5da406 |
| Hold at SS and FF | met | met: +15.3 ps at SS (scan), +25.6 ps at SS (func), +7.7 ps at FF in both modes; the input ports on `clk_core` +11.7 ps (func) and +10.0 ps (scan) at FF | closure-guard (`signoff` slack, per-pair timing) | d5da406 |
| Die area (`die_area_um2`) | at most 28,414 µm² | 28,413.5 µm² (151.20 x 187.92 µm) | closure-guard | d5da406 |
| Placed cells | about 50,000 (estimate) | 50,856 after synthesis (`signoff` figures); 61,381 placed with the clock tree and repair buffers, `EGRESS_DEPTH` 5 | closure-guard (`signoff` placement) | d5da406 |
| Utilization | 53% at the floorplan | 54.92% at the floorplan, counted after the scan swap and the taps (a listed miss, `signoff/pending`); 58.6% on the final layout of release 1.4 | closure-mend (floorplan), closure-guard (final layout) | b1dfdbf, d5da406 |
| SLVT share | at most 32% of cells | 30.2% | closure-guard (`scripts/clock_measure.tcl`) | d5da406 |
| Insertion delay | 350 ps core, 420 ps divided | 307.8 ps core (func, SS), 317.7 ps (scan, SS); 342.6 ps link, 400.8 ps cfg | closure-guard (`scripts/clock_measure.tcl`) | d5da406 |
| Skew within each clock | 80 ps | 38.2 ps `clk_core`, 25.5 ps `clk_link`, 79.8 ps `clk_cfg` (SS) | closure-guard | d5da406 |
| Divided clocks after `clk_core` at crossings, func | 20 to 60 ps | 40.1 and 37.6 ps at SS, 21.1 and 22.2 ps at FF | closure-guard | d5da406 |
| Clock pin slew | 60 ps | 40.9 ps at TT (`u_hold/g_store[1].stored[39]`), no pin over; port-register skew 15.2 ps on `clk_core` (func, FF) against 50 | closure-guard (`signoff` clocks) | d5da406 |
| Signal slew | 320 ps at SS | 309.1 ps worst at SS (`u_credit/_32503_/A3`), no pin over at any corner | closure-guard (`signoff` electrical) | d5da406 |
| Signal routing | M1 to M7 | no global-route overflow, no detailed-route violation after the route and each ECO route, no opens or shorts, and the DRC deck passes (run on 61 of the die's 304 windows; markers in 17 rules that stock blocks break are not judged) | closure-guard (`signoff` routing, drc) | d5da406 |
| Static IR drop | 2% per rail | 0.76% VDD, 0.73% VSS at 43.9 mW on the workload run at TT (estimate: the SRAM power is that of the kit's typical Liberty) | closure-guard (`signoff` ir) | d5da406 |
| Mutants caught | 26 of 30, and 14 of 20 in control | all of both sets (100%) | CI (`signoff` mutants) | a637442 |
| RTL coverage | 90% of lines and branches | 100% of lines (494) and 100% of branches (215) | CI (`signoff` coverage) | a637442 |

Worst slack in ps of every clock pair, both ways, and of the ports, on the final layout of closure-order, with the extracted parasitics of its views, one mode and one corner a session (`flow/final_timing.tcl` of eae1273, run by its command line on the final database beside the sign-off and again by `make signoff` after it, with the same reports byte for byte; `runs/closure-order-pairs/`). Release 1.4's figures are in `runs/closure-refpin-pairs/`, which closure-guard's equal byte for byte. In mode `scan` all three trees run from `scan_clk`, and the rows name the tree of each register. A dash marks a pair with no path. The port rows count from the reference register that the constraints choose after the parasitics are read, as in the sign-off.

| Launch | Capture | func SS setup | func SS hold | func FF setup | func FF hold | scan SS setup | scan SS hold | scan FF setup | scan FF hold |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | clk_core | 10.2 | 19.4 | 342.7 | 4.8 | 8740.2 | 19.4 | 9072.7 | 4.8 |
| clk_core | clk_link | 179.7 | 35.1 | 471.0 | 8.1 | 8858.8 | 104.5 | 9191.0 | 42.7 |
| clk_core | clk_cfg | 300.9 | 61.2 | 568.3 | 8.3 | 9040.0 | 130.7 | 9348.3 | 42.9 |
| clk_link | clk_core | 667.2 | 101.1 | 801.9 | 49.2 | 9466.6 | 20.2 | 9566.5 | 9.2 |
| clk_link | clk_link | 1191.8 | 32.2 | 1501.0 | 9.4 | 8951.8 | 32.2 | 9261.0 | 9.4 |
| clk_link | clk_cfg | 1588.4 | 113.5 | 1761.9 | 11.0 | 9418.1 | 123.4 | 9587.1 | 16.3 |
| clk_cfg | clk_core | 355.3 | 109.5 | 609.6 | 51.8 | 9154.8 | 28.6 | 9374.2 | 11.8 |
| clk_cfg | clk_link | - | - | - | - | - | - | - | - |
| clk_cfg | clk_cfg | 3225.0 | 32.8 | 3485.2 | 10.4 | 9045.0 | 32.8 | 9305.2 | 10.4 |
| ports | clk_core | 44.8 | 30.7 | 162.1 | 10.1 | 48.3 | 26.5 | 177.1 | 8.6 |
| clk_core | ports | 124.6 | 106.7 | 218.9 | 48.4 | 7395.9 | 108.5 | 7525.5 | 48.9 |
| ports | clk_link | 54.8 | 42.3 | 181.2 | 10.5 | 47.6 | 53.9 | 176.5 | 11.3 |
| clk_link | ports | 172.1 | 92.5 | 307.0 | 39.0 | 7479.8 | 71.1 | 7575.6 | 32.1 |
| ports | clk_cfg | 59.8 | 47.6 | 183.9 | 11.8 | 52.6 | 56.4 | 179.2 | 10.5 |
| clk_cfg | ports | 130.9 | 97.4 | 272.9 | 45.1 | 7438.7 | 78.7 | 7541.6 | 40.4 |

Run names refer to the records in `runs/`, whose table lists every flow run. The figures of closure-guard come from `signoff run signoff/fam.toml --record` on its final layout inside its `make signoff`, which wrote them to `runs/signoff.csv`, from the release run on the same layout, and from the project's scripts that `make signoff` runs after the sign-off.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`), with cases R1 to R12, S1 to S6 and C1 to C7 of the credit pipeline change.
- Full-size RTL of every unit, with the project's own overwrite models of the three macro types in `sim/`. The RTL was frozen at a1e4114 and changed after the freeze for the paths into the core and for the error queue (`runs/rtl-freeze.rst`).
- Self-checking testbench with reference model, twelve runs, all passing, with a directed check for each review case and the burst of failed requests (`error_burst`), for a credit read in the cycle in which a return and a decrement meet on its counter (`credits`), and for a cfg reset in the `clk_cfg` cycle after the port sampled a request (`reset_cfg`).
- Four-state reset simulation under Icarus (`make reset_x`), which passes and fails when the resets are withheld.
- Constraints for modes `func` and `scan`; `scan_en` is held at 0 in `func` and the shift paths are repaired in mode `scan`.
- The whole flow with the fixed outline, pins, power grid, scan swap and stitching, clock tree with its leaf buffers beside their registers, hold repair one corner and one mode a session before detailed routing, global routing with the clock nets first (since ebbed93), estimates from the layer capacitance fitted to extraction (`runs/closure-rc.rst`), routing, the ECO stage (three rounds; in each, threshold swaps chosen in a session of their own and applied before the global router is set up, so that the swapped cells keep their wires, then both corners' repairs in mode `func` and a hold repair at FF in mode `scan`, before one route of every net without wires, checked for violations and run again in a new session after a pin without an access point), fill, GDS and hand-off views, all from one `make signoff` of one commit.
- Setup and hold at every corner in both modes, every clock pair both ways, no slew or capacitance miss, every clock figure of the project's clock measures, and no detailed-route violation, on the final layout of closure-guard (and of closure-refpin, whose figures are the same), with no endpoint below 6 ps of hold at FF, with the constraints of d5da406, which leave the macro checks at 50 ps.
- Scan shift simulation through all sixteen chains of the placed design (`make scan_shift`) and of the final netlist (`make scan_shift_final`).
- Hand-off views (`make views`): GDS, netlist, LEF, Liberty at the slow and fast corners timed to `clk_core`, SPEF and the constraints of both modes, with the model check against flat timing at both corners (`make model_check`) and its fault case.
- No data path out of the divider flops on the final layout in both modes at both corners (`make divider_paths`), with its two fault cases.

Open:

- No layout of the mended RTL and constraints is signed off, so the credit read and register port faults stay open in the signed-off layout, and the macro checks at 55 ps are met only by per-pair timing on closure-order's final layout (setup +10.2 ps at SS, hold +4.8 ps at FF), which failed its sign-off on the slew of two scan inputs of the credit unit (369.1 and 320.5 ps at SS against 320). The ECO of e18218a repairs every pin that the layout as read has over a limit, whatever a stopped `repair_design` leaves in the timer, and splits a wire that extraction reads over the limit and the estimate does not (`runs/closure-chain.rst`); in closure-chain the resizer's own repair of each net, once the annotations were gone, took both of closure-order's slew pins, while the half-way split was seen only on a planted case on a stand-in database and the driver sizing not at all; no sign-off of a layout that carries the change had been read. `scripts/eco_slew_probe.tcl`, the probe that found the cause, runs on closure-order's final layout at eae1273 and is in no target.
- On closure-order's final layout the project's clock measure failed `clk_cfg` in both modes: insertion 445.1 ps at SS (limit 420) and skew 108.1 ps at SS and 93.5 ps at FF (limit 80), at `u_clocks/u_cfg_sync/synced`, the second flop of the reset synchronizer, which the ECO had fed through a buffer at the end of its leaf's 130 µm wire. Since e18218a the ECO hangs the synchronizer on a chain of its own fed from the root of its tree (`flow/sync_clock.tcl`), and on closure-chain's final layout the measure passes every figure (`clk_cfg` 354.1 ps of insertion and 16.6 ps of skew at SS); that layout's sign-off had not been read.
- Hold at FF on closure-order's final layout is +4.8 ps (`clk_core` to `clk_core`, both modes), below the ECO's target of 6 ps. Each ECO route took 20 to 30 ps of hold at FF from the endpoints that the round before had repaired to +8.0 ps (to -22.0 ps after round 1, to +4.8 and -0.2 ps after round 2), and the third round's route is the last, with no repair after it (`runs/closure-order.rst`). closure-guard's three routes left +7.7 ps.
- Detailed routing of closure-order took 137 minutes, with CI beside it for its first 56 minutes, and 555,808 µm of wire, against 59.5 minutes and 523,861 µm in closure-guard. The same route in closure-chain, with the same violations after each pass, took 70 minutes with four-thread probe sessions beside it and left 555,806 µm. So the time came mostly from the machine's load, but the route of the mended netlist is still some 30,000 µm longer than closure-guard's, and whether the netlist or the order of the global route makes that is not known.
- The starting utilization is 54.92% at the floorplan of b1dfdbf against 53% within one point. The fixed outline was derived from the synthesized cells, and the SDFH scan flops (542.5 µm² more than their DFFHQN) and the 5,613 taps and end caps (163.7 µm²) come after it. The outline is fixed in the limits, so the figure stands in `signoff/pending`, and the floorplan check fails on any other figure outside the tolerance.
- After the tree, `flow/hold.tcl` still reads the constraints before the placement estimate, which needs the clocks to find the clock nets; the reference register there is chosen on unloaded clock nets, and the sessions at global route and in the ECO choose it again.
- `detailed_route` stops with `DRT-1231` (a pin without an access point) on the final routed database with nothing changed, and in closure-margin, closure-head, closure-refpin, closure-repro and closure-guard the second ECO route met it on an unchanged net at a scan flop's scan-enable or scan input, where the route in a new session, with that net unrouted first, ended with no violation; its cause was not found. The pin access of the router reports an access point for every pin (`stdCellPinNoAp = 0`), so the error arises in a routing worker, not in pin access (`runs/closure-swap.rst`, `runs/closure-margin.rst`). Two probes of closure-head's databases (`runs/drt-access.rst`) found the flop, its 42 neighbours, the pin's access point and the net's own wire the same in the route inputs of the first round and of the second; the net came into the second route with the wire that the first round's route had given it. In closure-repro and closure-guard it came back at the same pin, `u_hold/g_store[2].stored[34]$_DFF_P_/SI`, and on a copy of closure-guard's route input it came back again at 8 threads in the third iteration of the route; the router's worker dump, tried twice on that copy, did not write the worker that stops (`scripts/drt_worker_probe.tcl`, `runs/closure-guard.rst`).
- Each repair session of the ECO drops the wires of some nets that it does not change (5 in the first slow session of closure-refpin, the root nets of `clk_core` among them, and 148 in its first fast session), and the ECO route routes them again with the changed ones. They keep their extracted parasitics until then. Putting their old wires back needs a copy of wires from the round's input database, which the database's Tcl interface does not offer (appending a wire of another database stops with a segmentation fault), so it was not done.
- The ECO's `repair_design` stops at `RSZ-0074` (a global route that misses a pin) in nearly every session; set to skip each such net, it stopped at ten different nets in turn. The stop leaves slew annotations in the timer, at the limit on the pins that it had still to repair, which the ECO removes since e18218a before it reads the pins again (`runs/closure-chain.rst`); why the global routes miss pins was not found.
- The floorplan's region for the `clk_cfg` reset synchronizer (`flow/floorplan.tcl`) holds no group, so the placers take no notice of it; it is kept so that the placement stays as it was, and its comment says so. The synchronizer sits by the reset pins, where it belongs, and since e18218a the ECO hangs its flops on a clock chain of their own.
- `clk_cfg` skew is 79.8 ps at SS against the limit of 80 ps, and its insertion 400.8 ps against 420 ps (closure-refpin): the register tree of `clk_cfg` has the least margin of the clock figures, and at global route in closure-order and closure-chain its insertion read 418.8 ps at SS (func), at the synchronizer before the ECO moves it, with `clk_core` insertion at 345.4 ps in mode scan against 350. Feeding the synchronizer from the root of its tree in the tree stage took its skew to 19.5 ps in closure-sync, but that run failed, and the change is reverted (`runs/closure-sync.rst`); the ECO's chain of e18218a does the like after the route. Up to release 1.4 only the global router's order kept the clock trunks direct: in closure-sync it sent the `clk_link` trunk 57 µm round a column of M5 that a signal net had taken (`runs/trunk-detour.rst`), in closure-mend 40 µm round the congested strip east of the striping map, and giving M7 back to the router moved the detour to other clock nets (`runs/closure-mend.rst`). Routed alone, every clock net took its direct route, so since ebbed93 the `grt` stage routes the clock nets before the signals (`flow/grt.tcl`, `runs/closure-order.rst`). A later incremental route reroutes a clock net only where a repair moves one of its pins, and such a reroute takes the room that the signals leave. The stage still fails where a trunk's global route exceeds 1.2 times the distance between its pins plus 10 µm (`scripts/clock_trunks.tcl`, with its fault case) or a clock figure misses its limit with global-route parasitics (`scripts/clock_measure.tcl`, both modes at both corners); in closure-order both passed.
- The placed count is above the estimate of 50,000 cells at the smallest depth that holds the throughput limit, because the 128 credit counters take most of the cells. Nothing was cut or padded.

## Releases

Release 1.4 (tag `v1.4`, d5da406) is the final layout of closure-guard, signed off: `signoff run signoff/fam.toml --release` gives SIGNOFF PASS on it (a run of 62 minutes at 6 jobs, from 08:44 to 09:47 UTC on 2026-12-24, in the clone of closure-guard, after that run's own sign-off and beside its scripts: 29 checks passed, the record check among them with 17 of 17 items; frozen, antenna, rebuilt, levels and faults not applicable; the report is marked as a release), and `signoff/pending` was empty at d5da406, so no pending row stood. Its layout equals that of release 1.3 by every figure read and by its picture; its flow adds the ECO's net-by-net design-rule repair and the trunk check at global route, so that the released commit is the one whose `make signoff` was run. It supersedes release 1.3.

Release 1.3 (tag `v1.3`, 3b0db0d) is the final layout of closure-refpin, signed off: `signoff run signoff/fam.toml --release` gives SIGNOFF PASS on it (a run of 56 minutes at 6 jobs, from 11:42 to 12:38 UTC on 2026-12-23, in the clone of closure-refpin, after that run's own sign-off and beside its scripts: 29 checks passed, the record check among them with 17 of 17 items; frozen, antenna, rebuilt, levels and faults not applicable; the report is marked as a release), and `signoff/pending` was empty at 3b0db0d, so no pending row stood. Its hold at FF is +7.7 ps in both modes with no endpoint below the ECO's 6 ps target, where release 1.2 left two input ports at +5.0 to +5.9 ps. It supersedes release 1.2 (tag `v1.2`, 0ab6d85, the final layout of closure-head, signed off), release 1.1 (tag `v1.1`, f1ad4b2, the final layout of closure-swap, signed off), release 1.0 (tag `v1.0`, b4e9cc3, the final layout of closure) and release 1.0.1 (tag `v1.0.1`, the final layout of closure-clean), of which the last two were not signed off.

`make views` writes the views into `build/fam/views`, each in a session with one corner and from constraints without the driving cell, and none of them is committed:

| View | Files | Corners |
|---|---|---|
| layout | `fam.gds` with fill | – |
| netlist | `fam.v`, and the chain list `fam_scan_chains.tsv` | – |
| abstract | `fam.lef`, pins by side and layer, supplies on M7 | slow |
| timing model, mode `func` | `fam_slow.lib`, `fam_fast.lib`, every signal port timed to `clk_core` | slow, fast |
| parasitics | `fam_slow.spef`, `fam_fast.spef` | slow, fast |
| constraints | `fam_func.sdc`, `fam_scan.sdc` | slow |

The integration notes are `doc/integration.rst`, with the figures of closure-refpin, which closure-guard's equal.

## Tools

The project needs these installed tools:

- `signoff` 1.6 or later, the sign-off command, which judges the bench, mutants, coverage, constraints and the layout.
- OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and KLayout.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/fam.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, and then the placed-design checks in both modes, `signoff run --early` on the placed database, the floorplan check with its fault case, the scan shift simulation with its cut-chain case, and the four-state reset simulation with its withheld-reset case. From an empty `build/` and an empty `HOME` it passed in 49 minutes at commit c27ad93, on a machine that was running a detailed route beside it (21 minutes on an idle machine at f56400a). At d3def39 `make test` passed again in 38 minutes on an idle machine, with a build folder that held the stages before the floorplan. At 0377eed `.ci/run` passed in 49 minutes in a fresh clone with no build folder and an empty `HOME`, on an otherwise idle machine. At 7a392ba it passed again in 39 minutes in a fresh clone with no build folder and an empty `HOME`, beside a detailed route at 8 threads; the commits after 0377eed change records, documents and two probe scripts that no target runs. At d5da406 `.ci/run` passed in 44 minutes (03:34 to 04:18 UTC on 2026-12-24) in a fresh clone with no build folder and an empty `HOME`, beside the run closure-guard at 8 threads. At a637442 it passed in 86 minutes (21:12 to 22:38 UTC on 2026-12-24) in a fresh clone with no build folder and an empty `HOME`, on an otherwise idle machine, most of it in the bench's and the mutants' compiles; its floorplan check printed the starting utilization as the listed miss (54.92%) and failed on each fault of its case. At ebbed93, which changes the global route stage only, it passed in 100 minutes (01:17 to 02:56 UTC on 2026-12-25) in a fresh clone with no build folder and an empty `HOME`, beside the global and detailed route of run closure-order at 8 threads, with the same listed miss.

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
| `make grt`, `make route`, `make eco`, `make final`, `make views` | global routing with hold repair, the trunk check and the clock measures, detailed routing, the ECO on the routed database, fill and GDS, and the hand-off views in `build/fam/views` |
| `make scan_shift_final` | the scan shift simulation on the final netlist |
| `make divider_paths`, `make divider_paths_faults` | no data path out of the divider flops, both modes and corners, and its two fault cases |
| `make model_check`, `make model_check_faults` | the Liberty models of both corners in a small top against flat timing of the final netlist, and the LEF pins by side and layer, with a case that must fail |
| `make clock_grt` | the clock figures with global-route parasitics |
| `make signoff` | the whole flow, `signoff run signoff/fam.toml` and the project's own scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and can be deleted.

Probes and a planted case that no target runs stay in the tree, outside the build and CI. Each was run on the databases of the run and commit below, and those that name a cell, net or pin name one of that layout:

| File | Reads | Run on | Commit |
|---|---|---|---|
| `scripts/clock_pin_hold_probe.tcl` | hold at internal endpoints against the clock pin's slew | final layout of closure-swap | cd2e94f |
| `scripts/reference_pin_probe.tcl` | the reference register of the port budgets, parasitics before or after the constraints | final and global-route layouts of closure-margin | b06a218 |
| `scripts/pin_access_probe.tcl`, `scripts/net_wire_probe.py` | access points, neighbours and wires at the pin that `DRT-1231` names | ECO route inputs and result of closure-head | 0ab6d85 |
| `scripts/clock_tree_probe.tcl` | every cell of the three clock trees with its arrival and slew | global routes of the trunk trials and of closure-repro | a9342b8, 3a3501b |
| `tests/cases/eco_slew_miss.tcl` | a slew miss planted after `repair_design` in a slow ECO session | routed layout of closure-repro | 3a3501b |
| `scripts/drt_worker_probe.tcl` | the route worker at the pin that `DRT-1231` names | second ECO route input of closure-guard | d5da406 |
| `scripts/eco_slew_probe.tcl` | slew and wire capacitance at the two scan inputs over the slew limit, extracted, estimated and after `repair_design` | final layout of closure-order | eae1273 |
| `tests/cases/eco_slew_hidden.tcl` | slew misses planted on the layout as read and hidden from the timer after `repair_design`, in a slow ECO session | a stand-in of closure-chain's global-routed layout, its global-route estimate written as its parasitics | e18218a |
| `scripts/final_slew_probe.tcl` | pins over the slew or capacitance limit, and the slew at closure-order's two failing scan inputs, with the views' parasitics of one corner | final layout of closure-chain | e18218a |
| `scripts/macro_checks.tcl` | the library setup and hold values at one input of each macro kind, with the derates | floorplan of closure-mend | b1dfdbf |
