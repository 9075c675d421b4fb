# Parula-CTI

Parula-CTI is the cluster template instantiation unit of a ray-tracing GPU. It keeps 128-vertex mesh cluster templates on chip, adds per-vertex FP16 offsets to build each instance, requantizes the result to a power-of-two grid inside its new bounding box and writes it to memory as a compressed cluster of 64-byte lines. Eight hardened engines and a top-level spine carry this out on ASAP7 at 1.06 GHz, with 72 SRAM macros. The statement of work estimated 206,000 cells, and the trial netlist has about 296,000.

![cti_top after placement: eight engines in two mirrored rows around the spine (run top-place-2)](runs/layout.png)

The design is not signed off. The latest run of each level: the engine's sign-off on engine-route-4 (engine-signoff-4) passes 23 checks, the VSS drop of 0.208% among them, and fails slack (setup -11.1 ps, hold -3.3 ps), slew (28 pins) and clocks (11 clock pins over the clock slew, port skew 0.5 ps over). The top, built from its tree on that engine's final views (top-route-trial-4), passes 27 checks at sign-off (top-signoff-3), setup +13.5 ps, hold +4.8 ps, IR 0.695%, DRC and LVS among them; it fails levels, since the engine's run fails, and its record row is open. That top was built at five threads, not the flow's pinned fourteen. Flat timing over that pair (top-route-trial-4, on the flows' extraction) misses setup by 12.3 ps and the 100 ps skew limit at 113.2 ps, and the engines' own register spread is the cause (engine-clock-1). The engine's next run, engine-route-5, routed to no marker but its ECO route stalled at about ten markers among the ingress hold buffers by the bottom edge. The run after it, engine-route-6, balances the engine's tree (33.7 ps of register spread at the tree against 86.2 ps) routed to no marker, with 55.8 ps of register spread on its extraction (100.4 ps on engine-route-4), and was in its ECO at this commit. Each open item stands in `signoff/pending`. The RTL is frozen at commit 68481a5 (see RTL freeze below). Each measured figure below names the run in `runs/` that gave it, and [runs/runs.rst](runs/runs.rst) gives the commit of each run. Slack before routing rests on estimated parasitics and on the memories' typical-only views, so it is an estimate.

## Targets and results

| Target | Specification | Checked by | Measured | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps (1.06 GHz) | sign-off timing | engine -11.1 ps at sign-off on engine-route-4, on `reset_n` into three ingress clock-gate enables (+10.2 ps on engine-route-3); top +13.5 ps at sign-off on top-route-trial-4, built on engine-route-4's views (-60.2 ps on its extracted parasitics before the ECO); flat over that pair -12.3 ps, into an engine's ingress clock-gate enable, on the flows' extraction | engine-signoff-4, engine-signoff-3, top-route-trial-4, top-signoff-3 |
| Hold | SS and FF | sign-off timing | engine -3.3 ps at FF at sign-off on engine-route-4, on 14 write-data inputs of `u_bank_2` (+4.6 ps on engine-route-3); hold buffers after the engine's tree 1,024 on engine-route-5, 151 with the balanced tree of engine-route-6 (estimates); top +4.8 ps at FF at sign-off over every mode and corner (1,587 hold cells after the tree, 144 at global route); flat over both levels +18.1 ps at SS on top-route-trial-4's pair | engine-signoff-4, engine-signoff-3, engine-route-5, engine-route-6, top-route-trial-4, top-signoff-3 |
| Clock uncertainty | 30 ps setup and 8 ps hold on `clk`, 300 ps setup on `ring_clk` | sign-off timing | applied in every run | |
| Ring clock and scan shift | 10 ns (100 MHz) | sign-off timing | not measured yet | |
| Ingress input delay | 380 ps | sign-off timing | not measured yet | |
| Egress output delay | 470 ps | sign-off timing | met at top placement and after the top's clock tree (estimate); the miss of top-place-1 was removed in the RTL | top-place-3, top-cts-2 |
| Ring port delays | 4 ns | sign-off timing | not measured yet | |
| Ingress ports to engine buffer | at most 6 cycles | RTL assertions, testbench | `c + 3` for column `c`, at most 6 | bench-1 |
| Output-bank read to egress ports | at most 8 cycles | RTL assertions, testbench | `6 - c` for column `c`, at most 6 | bench-1 |
| Arena pointer update | one cycle on registered requests | testbench (back-to-back grants) | one cycle, `+test=back_to_back` passes | bench-1 |
| Clock skew, flat over both levels | at most 100 ps | own flat timing script | flat 113.2 ps at SS over 65,831 registers on top-route-trial-4 with engine-route-4 (flows' extraction), over the limit; 113.3 ps in flat-timing-2. The engines' registers alone spread 113.3 ps there, each engine 100.4 ps: two registers on branch nets of its tree are earliest and the registers behind `u_ingress/u_word_gate`, 81 um from its leaf buffer, latest. Balancing the engine's tree after it is built gives 33.7 ps at the tree (estimate) and 55.8 ps on its routed extraction before the ECO; the top's own registers spread 82.4 ps at sign-off | top-route-trial-4, flat-timing-2, engine-clock-1, engine-route-6, top-signoff-3 |
| SLVT share | at most 35% of cells at each level | own script | engine 20.4%, top 15.8% on the final databases | scan-shift-3 |
| Engine starting utilization | 52% | sign-off placement, floorplan check | 52.00% at floorplan, 52.48% after placement | engine-place-4 |
| Channels between engines | at most 12 um | floorplan check, own channel check | 11.880 um | top-place-3 |
| Outline | rectangle, twice as wide as tall | floorplan check | 795.096 x 397.548 um, engines 187.272 x 156.060 um, spine 75.06 um against 71.58 um needed | top-place-3 |
| Static IR drop per rail | 2% in total: 0.3% engine, 1.7% top | sign-off IR drop | engine 0.208% (1.455 mV), within its share, with no cell more than 1.2 um from a via stack of its rails (engine-signoff-4); 0.381% on VSS before, at clock buffers at the east end of rows against the memory `u_staging_1`, past the rail's last via stack (engine-signoff-3, engine-ir-trial-1). Top: 0.695% (4.864 mV) on top-route-trial-4 (top-signoff-3); VDD 0.55% and VSS 0.74% on top-route-2, within its share, with the engine's supply pins written in segments (VDD 2.89% and VSS 2.46% with whole straps) | engine-signoff-3, engine-signoff-4, engine-ir-trial-1, top-signoff-1, top-signoff-2, top-signoff-3 |
| Throughput | one cluster per 20 cycles | sign-off bench figure `bench_cycles_per_cluster` | 17.8 cycles | bench-1 |
| Rules reports, both levels | no clock trunk on a disallowed layer, no shape on a reserved M7 track, padding on every listed cell | own rules report | pass on both placed levels. Routed levels fail on the clock trunk's layers: beyond pin access (wires of 1 um or less within 1 um of a pin, counted apart), 398 engine trunk wires lie off M5-M6 on engine-route-4 and 317 top trunk wires off M6-M7 on top-route-trial-4 (442 on top-route-2); the global router already routes trunk nets there. Reserved M7 tracks and padding hold | engine-place-3, top-place-1, engine-signoff-4, top-route-trial-4 |
| Scan chains | shift through every chain | own scan shift simulation | engine: 4 chains of 7,203 flops, pass. Top: 9 chains of 65,884 flops through the engines, pass (routed netlists after their ECOs) | scan-shift-1, scan-shift-3 |
| Size | about 24,000 cells per engine and 14,000 at the top (estimate) | sign-off placement | engine 33,363 placed, top 29,047 placed without engines | engine-place-4, top-place-1 |

The testbench's ten runs pass and reach 100% of RTL lines and branches (run bench-1). Sign-off's mutants check catches 27 of 30 mutants and 16 of 20 in control logic (run bench-2). The seven survivors are listed with the reason why no allowed input shows them in [runs/bench-2.rst](runs/bench-2.rst). Sign-off timing with extracted parasitics, IR drop, power, DRC and LVS have been run on the engine (engine-signoff-4) and the top (top-signoff-3), and each item that fails or has not run stands in `signoff/pending`.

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
