# Parula-CTI

Parula-CTI is the cluster template instantiation unit of a ray-tracing GPU. It keeps 128-vertex mesh cluster templates on chip, adds per-vertex FP16 offsets to build each instance, requantizes the result to a power-of-two grid inside its new bounding box and writes it to memory as a compressed cluster of 64-byte lines. Eight hardened engines and a top-level spine carry this out on ASAP7 at 1.06 GHz, with 72 SRAM macros. The statement of work estimated 206,000 cells, and the trial netlist has about 296,000.

![cti_top after placement: eight engines in two mirrored rows around the spine (run top-place-2)](runs/layout.png)

The design is not signed off. The engine's run (engine-signoff-3) passed every check but its VSS drop, 0.381% against the engine's 0.3% share, at clock buffers at the east end of rows whose rails stop short of the last M5 strap (engine-ir-trial-1). The top, routed again on the engine's abstract with its supply straps in segments (top-route-2), is OPEN at sign-off (top-signoff-2): 27 checks pass, setup (+10.0 ps), hold, clocks, IR, DRC, LVS, equiv and rtl among them; open are two slew pins, levels (the engine's open run) and the record row. Flat timing over both levels (flat-timing-2) misses setup by 1.3 ps and the clock skew limit at SS (113.3 ps). The engine has since been built again with its row ends kept clear of cells beyond the rails' reach (engine-route-4). Its sign-off (engine-signoff-4) reads a VSS drop of 0.208%, within the share, but it fails slack (setup -11.1 ps, hold -3.3 ps), slew (28 pins) and clocks (11 clock pins over the clock slew, port skew 0.5 ps over). Its ECO routed every net again and so undid the repair made on the old extraction. The top has been tried on this engine only with the engine's clock-tree views (top-route-trial-3). Each open item stands in `signoff/pending`. The RTL is frozen at commit 68481a5 (see RTL freeze below). Each measured figure below names the run in `runs/` that gave it, and [runs/runs.rst](runs/runs.rst) gives the commit of each run. Slack before routing rests on estimated parasitics and on the memories' typical-only views, so it is an estimate.

## Targets and results

| Target | Specification | Checked by | Measured | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps (1.06 GHz) | sign-off timing | engine +10.2 ps at sign-off (engine-route-3 after its flavour-swap ECO; -38.2 ps on its extracted parasitics before the ECO); top +9.97 ps at sign-off (+14.5 ps in the flow's final report after the ECO's restructuring of a clock-gate copy's enable; -127.8 ps at global route, -104.4 ps on the extracted parasitics before the ECO); flat over both levels -1.3 ps, on one path into an engine's clock-gate enable | engine-signoff-3, engine-route-3, top-route-2, top-signoff-2, flat-timing-2 |
| Hold | SS and FF | sign-off timing | engine +4.6 ps at sign-off over every mode and corner (1,800 hold buffers after the tree, 140 at global route; -5.4 ps on the extracted parasitics of engine-route-3 before its ECO); top +4.07 ps at sign-off over every mode and corner (1,615 delay cells and buffers for hold after the tree; +4.1 ps at FF in the flow's final report); flat over both levels +11.3 ps at SS and +4.1 ps at FF | engine-cts-1, engine-signoff-3, engine-route-3, top-route-2, top-signoff-2, flat-timing-2 |
| Clock uncertainty | 30 ps setup and 8 ps hold on `clk`, 300 ps setup on `ring_clk` | sign-off timing | applied in every run | |
| Ring clock and scan shift | 10 ns (100 MHz) | sign-off timing | not measured yet | |
| Ingress input delay | 380 ps | sign-off timing | not measured yet | |
| Egress output delay | 470 ps | sign-off timing | met at top placement and after the top's clock tree (estimate); the miss of top-place-1 was removed in the RTL | top-place-3, top-cts-2 |
| Ring port delays | 4 ns | sign-off timing | not measured yet | |
| Ingress ports to engine buffer | at most 6 cycles | RTL assertions, testbench | `c + 3` for column `c`, at most 6 | bench-1 |
| Output-bank read to egress ports | at most 8 cycles | RTL assertions, testbench | `6 - c` for column `c`, at most 6 | bench-1 |
| Arena pointer update | one cycle on registered requests | testbench (back-to-back grants) | one cycle, `+test=back_to_back` passes | bench-1 |
| Clock skew, flat over both levels | at most 100 ps | own flat timing script | engine alone 63.7 ps at SS, from sign-off's clock arrivals at its 7,203 register clock pins; flat over both levels 113.3 ps at SS, over the limit, and 88.7 ps at FF, over 65,831 registers (167.4 ps at SS on top-route-1). The engines' registers alone spread 94.0 ps at SS; the earliest are the top's distributor payload registers, which its tree clocks 25 ps ahead on purpose | engine-signoff-3, flat-timing-1, flat-timing-2 |
| SLVT share | at most 35% of cells at each level | own script | engine 20.4%, top 15.8% on the final databases | scan-shift-3 |
| Engine starting utilization | 52% | sign-off placement, floorplan check | 52.00% at floorplan, 52.48% after placement | engine-place-4 |
| Channels between engines | at most 12 um | floorplan check, own channel check | 11.880 um | top-place-3 |
| Outline | rectangle, twice as wide as tall | floorplan check | 795.096 x 397.548 um, engines 187.272 x 156.060 um, spine 75.06 um against 71.58 um needed | top-place-3 |
| Static IR drop per rail | 2% in total: 0.3% engine, 1.7% top | sign-off IR drop | engine 0.208% (1.455 mV), within its share, with no cell more than 1.2 um from a via stack of its rails (engine-signoff-4); 0.381% on VSS before, at clock buffers at the east end of rows against the memory `u_staging_1`, past the rail's last via stack (engine-signoff-3, engine-ir-trial-1). Top: VDD 0.55% and VSS 0.74%, within its share, with the engine's supply pins written in segments (VDD 2.89% and VSS 2.46% with whole straps) | engine-signoff-3, engine-signoff-4, engine-ir-trial-1, top-signoff-1, top-signoff-2 |
| Throughput | one cluster per 20 cycles | sign-off bench figure `bench_cycles_per_cluster` | 17.8 cycles | bench-1 |
| Rules reports, both levels | no clock trunk on a disallowed layer, no shape on a reserved M7 track, padding on every listed cell | own rules report | pass on both placed levels. Routed levels fail on the clock trunk's layers: beyond pin access (wires of 1 um or less within 1 um of a pin, counted apart), 304 engine trunk wires lie off M5-M6 and 442 top trunk wires off M6-M7; the global router already routes trunk nets there. Reserved M7 tracks and padding hold | engine-place-3, top-place-1, scan-shift-3 |
| Scan chains | shift through every chain | own scan shift simulation | engine: 4 chains of 7,203 flops, pass. Top: 9 chains of 65,884 flops through the engines, pass (routed netlists after their ECOs) | scan-shift-1, scan-shift-3 |
| Size | about 24,000 cells per engine and 14,000 at the top (estimate) | sign-off placement | engine 33,363 placed, top 29,047 placed without engines | engine-place-4, top-place-1 |

The testbench's ten runs pass and reach 100% of RTL lines and branches (run bench-1). Sign-off's mutants check catches 27 of 30 mutants and 16 of 20 in control logic (run bench-2). The seven survivors are listed with the reason why no allowed input shows them in [runs/bench-2.rst](runs/bench-2.rst). Sign-off timing with extracted parasitics, IR drop, power, DRC and LVS have been run on the engine (engine-signoff-3) and the top (top-signoff-2), and each item that fails or has not run stands in `signoff/pending`.

The top's scan stitching connects the engines' scan inputs, which the RTL ties low, to the top's chains. Sign-off's functional comparison (`equiv`, `rtl`) holds those 32 pins low, as it holds `scan_enable` low, since the engines' own scan multiplexers ignore them while `scan_enable` is low (`[[inserted]]` in `signoff/cti_top.toml`); the project's scan shift check flushes every chain through the engines in test mode (scan-shift-2).

The derivation of the sizes and margins is in [doc/plan.rst](doc/plan.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), and the review findings with their covering tests in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at commit 68481a5. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

## Building and testing

The project needs the tools on the path (Verilator, Icarus Verilog, Yosys, OpenROAD and OpenSTA, KLayout, Python 3), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which judges sign-off.

| Command | What it does |
|---|---|
| `make` | rebuilds every result from the committed files |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, then runs `signoff` on each level and the project's own checks (takes hours) |
| `.ci/run` | the CI run: the reference model's tests, `signoff run --only lock,design,bench` on each level with mutants on the top's bench, the engine through placement with `signoff run --early` and the floorplan check, and the top's synthesis with `signoff run --early` |

The engine's flow through placement, its reports and its abstract takes about ten minutes at its ten threads (engine-route-4); each level pins its own thread count in its make file, since placement and routing depend on it. The floorplan check holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers). A target that is not met yet stands in `signoff/pending` with its figure.
