# Parula-CTI

Parula-CTI is the cluster template instantiation unit of a ray-tracing GPU. It keeps 128-vertex mesh cluster templates on chip, adds per-vertex FP16 offsets to build each instance, requantizes the result to a power-of-two grid inside its new bounding box and writes it to memory as a compressed cluster of 64-byte lines. Eight hardened engines and a top-level spine carry this out on ASAP7 at 1.06 GHz, with 72 SRAM macros. The statement of work estimated 206,000 cells, and the trial netlist has about 296,000.

![cti_top routed: eight engines in two mirrored rows around the spine, which carries the top's logic and its clock trunk (run top-route-6)](runs/top-route-6.png)

The design is not signed off. The engine of engine-route-9 (engine-signoff-7, flow of commit 29a3852), built again from synthesis on a new machine, passes 26 checks at its own sign-off, among them setup (+15.4 ps), hold (+4.6 ps at FF), clocks, IR (0.208%), DRC and LVS. One two-pin net of `u_adder` is over the slew limit at SS (366.1 ps against 320 ps). The engine's second ECO round now repairs what its swaps leave and routes the changed nets, in a new session once DRT-1231 stops the first route, which ended clean in four passes; but `repair_design` judged that net on its own wire estimate and left it. A scratch round that buffers such nets before repair is engine-eco-trial-2. The top's RTL changed after the freeze, to mend the ring abort handshake (commit 6ff32b6, run bench-3), so the top was built again from synthesis on engine-route-9's views (top-route-6), with the engines matched one delay step later in its clock-tree balance. Its final report reads +23.3 ps setup at SS, +5.5 ps hold at FF and no pin over the slew limit, and its SLVT share, utilization and channel checks pass. Flat timing over engine-route-9 and top-route-6 (checks-7) meets setup (+22.2 ps) and hold (+4.5 ps at FF), and its clock skew at SS is 114.7 ps against the 100 ps limit: both ends now lie in the engines, from a packer register of `u_engine_0` to an ingress register of `u_engine_6`. The other own checks pass, the scan shift and the four-state reset check among them. The top's sign-off on top-route-6 (top-signoff-7) passes every check but levels and record: setup +23.3 ps, hold +5.5 ps at FF, no slew pin over the limit, port skew 16.4 ps, clock slew 51.7 ps at TT, IR 0.688%, crossings, DRC and LVS. Levels stays open only because the engine's run is open. `make` at this commit rebuilds both levels from their ECO rounds on: the engine's second round now buffers the nets that its swaps leave over the slew limit, which engine-eco-trial-2 showed clears the `u_adder` net (no pin over the limit, +14.3 ps setup, +4.7 ps hold), and the top follows the engine's changed views. The rules reports of both routed levels find clock-trunk wires off their layers (400 in the engine on engine-route-8, 374 at the top on top-route-6), and engine-trunk-trial-1 traced the engine's to the global router and the M6 supply straps. Each open item stands in `signoff/pending`. The RTL is frozen at commit 68481a5, with one later change to the top (see RTL freeze below). Each measured figure below names the run in `runs/` that gave it, and [runs/runs.rst](runs/runs.rst) gives the commit of each run. Slack before routing rests on estimated parasitics and on the memories' typical-only views, so it is an estimate.

## Targets and results

| Target | Specification | Checked by | Measured | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 943 ps (1.06 GHz) | sign-off timing | engine +15.4 ps at sign-off on engine-route-9 (+16.7 ps on engine-route-8, +11.2 ps on engine-route-6, -11.1 ps on engine-route-4); top +23.3 ps at sign-off on top-route-6, built on engine-route-9's views (+16.4 ps on top-route-5, +30.8 ps on top-route-4, +6.0 ps on top-route-3); flat over engine-route-9 and top-route-6 +22.2 ps (checks-7), over engine-route-8 and top-route-5 +15.9 ps (checks-6), over engine-route-6 and top-route-4 +11.2 ps, where the top's flow now holds its column resets into the engines to a cycle less 40 ps (-17.3 ps on those paths with top-route-3, checks-4) | engine-signoff-7, engine-signoff-6, engine-signoff-5, engine-signoff-4, top-signoff-4, top-signoff-5, top-signoff-6, top-signoff-7, checks-4, checks-5, checks-6, checks-7 |
| Hold | SS and FF | sign-off timing | engine +4.6 ps at FF at sign-off on engine-route-9 (+3.6 ps on engine-route-8, -0.2 ps on engine-route-6, one input port); hold cells after the engine's tree 1,135 of the kit's delay cells on engine-route-8, against 1,994 buffers with the same tree on engine-route-6 (its repair's message read 151) and 1,024 on engine-route-5; top +5.5 ps at FF at sign-off on top-route-6 (1,423 hold cells after the tree, 18 at global route; +5.2 ps on top-route-5 and on top-route-4, -0.7 ps on top-route-3; 1,516 hold cells after the tree, 37 at global route); flat over both levels +9.3 ps at SS and +4.5 ps at FF (checks-7; +3.6 ps at FF in checks-6, +3.3 ps in checks-5) | engine-signoff-7, engine-signoff-6, engine-signoff-5, engine-route-5, engine-route-6, engine-route-8, engine-route-9, engine-hold-trial-1, top-route-3, top-route-4, top-route-5, top-route-6, top-signoff-4, top-signoff-5, top-signoff-6, top-signoff-7, checks-4, checks-5, checks-6, checks-7 |
| Clock uncertainty | 30 ps setup and 8 ps hold on `clk`, 300 ps setup on `ring_clk` | sign-off timing | applied in every run | |
| Ring clock and scan shift | 10 ns (100 MHz) | sign-off timing | shift mode setup +5.45 ns in the engine (engine-signoff-6) and +5.01 ns at the top at SS (top-signoff-4); hold as in the functional mode | engine-signoff-6, top-signoff-4 |
| Ingress input delay | 380 ps | sign-off timing | timed at the top's ports in both modes at every corner; setup met, hold met on every ingress port (top-signoff-4; top-signoff-5 meets hold everywhere) | top-signoff-4 |
| Egress output delay | 470 ps | sign-off timing | met at sign-off in both modes at every corner, worst output setup +28.4 ps at SS (`egress_ready`) and output hold +36.1 ps at FF | top-signoff-4 |
| Ring port delays | 4 ns | sign-off timing | timed at the top's ring ports in both modes at every corner and met | top-signoff-4 |
| Ingress ports to engine buffer | at most 6 cycles | RTL assertions, testbench | `c + 3` for column `c`, at most 6 | bench-1 |
| Output-bank read to egress ports | at most 8 cycles | RTL assertions, testbench | `6 - c` for column `c`, at most 6 | bench-1 |
| Arena pointer update | one cycle on registered requests | testbench (back-to-back grants) | one cycle, `+test=back_to_back` passes | bench-1 |
| Clock skew, flat over both levels | at most 100 ps | own flat timing script | 114.7 ps at SS over 65,836 registers (522.9 to 637.6 ps), over the limit, and 87.8 ps at FF on engine-route-9 with top-route-6 (checks-7), with the engines matched 18 ps later in the top's balance: both ends lie in the engines, a packer register of `u_engine_0` and an ingress register of `u_engine_6`; 111.9 ps at SS over 65,831 registers (516.2 to 628.1 ps), over the limit, and 76.2 ps at FF on engine-route-8 with top-route-5 (checks-6): the earliest are `u_allocator` arena registers and the latest engine ingress registers, the engines spread over 85.9 ps and the top's registers over 79.4 ps; 113.2 ps at SS on engine-route-6 with top-route-4 (checks-5), where the distributor's payload registers were the earliest; 98.6 ps at SS and 84.7 ps at FF on engine-route-6 with top-route-3 and sign-off's parasitics, within the limit (checks-4); 113.2 ps on the pair before (top-route-trial-4 with engine-route-4), whose engines spread 100.4 ps each. The balanced engine tree spreads 67.9 ps at the engine's own sign-off on engine-route-8 (53.6 ps on engine-route-6); the top's own registers spread 88.5 ps | checks-7, checks-6, checks-5, checks-4, engine-signoff-6, engine-signoff-5, top-signoff-4, engine-clock-1, top-route-trial-4 |
| SLVT share | at most 35% of cells at each level | own script | engine 20.5%, top 15.2% on the final databases of engine-route-9 and top-route-6 | checks-7 |
| Engine starting utilization | 52% | sign-off placement, floorplan check | 52.00% at floorplan, 52.48% after placement | engine-place-4 |
| Channels between engines | at most 12 um | floorplan check, own channel check | 11.880 um | top-place-3 |
| Outline | rectangle, twice as wide as tall | floorplan check | 795.096 x 397.548 um, engines 187.272 x 156.060 um, spine 75.06 um against 71.58 um needed | top-place-3 |
| Static IR drop per rail | 2% in total: 0.3% engine, 1.7% top | sign-off IR drop | engine 0.208% (1.455 mV), within its share, with no cell more than 1.2 um from a via stack of its rails (engine-signoff-4, engine-signoff-5, engine-signoff-6); 0.381% on VSS before, at clock buffers at the east end of rows against the memory `u_staging_1`, past the rail's last via stack (engine-signoff-3, engine-ir-trial-1). Top: VSS 0.688% (4.82 mV) and VDD 0.535% on top-route-6 (0.691% and 0.583% on top-route-5, 0.696% and 0.530% on top-route-4), within its share, with the engine's supply pins written in segments (VDD 2.89% and VSS 2.46% with whole straps, top-signoff-1) | engine-signoff-3, engine-signoff-4, engine-signoff-5, engine-signoff-6, engine-ir-trial-1, top-signoff-1, top-signoff-4, top-signoff-5, top-signoff-6, top-signoff-7 |
| Throughput | one cluster per 20 cycles | sign-off bench figure `bench_cycles_per_cluster` | 17.8 cycles | bench-1 |
| Rules reports, both levels | no clock trunk on a disallowed layer, no shape on a reserved M7 track, padding on every listed cell | own rules report | pass on both placed levels. Routed levels fail on the clock trunk's layers: beyond pin access (wires of 1 um or less within 1 um of a pin, counted apart), 400 engine trunk wires lie off M5-M6 on engine-route-8 (391 on engine-route-6) and 379 top trunk wires off M6-M7 on top-route-5 (350 on top-route-4, 359 on top-route-3). The global router lowers a trunk net's layers for the whole net where the M6 supply straps leave no free track, and nets that drive registers as well as clock cells are routed as leaf nets (engine-trunk-trial-1). Reserved M7 tracks and padding hold | engine-place-3, top-place-1, engine-route-6, engine-route-8, top-route-3, top-route-4, top-route-5, engine-trunk-trial-1 |
| Scan chains | shift through every chain | own scan shift simulation | engine: 4 chains of 7,203 flops, pass. Top: 9 chains of 65,889 flops through the engines, pass (routed netlists of engine-route-9 and top-route-6; 65,884 on engine-route-8 and top-route-5) | scan-shift-1, checks-6, checks-7 |
| Size | about 24,000 cells per engine and 14,000 at the top (estimate) | sign-off placement | engine 33,363 placed, top 29,047 placed without engines | engine-place-4, top-place-1 |

The testbench's ten runs pass. They reach 100% of the engine's RTL lines and branches, and 98.99% of the top's lines and 98.32% of its branches (run bench-3). Sign-off's mutants check catches 26 of 30 mutants and 16 of 20 in control logic (run bench-3). The eight survivors are listed with the reason why no allowed input shows them in [runs/bench-2.rst](runs/bench-2.rst) and [runs/bench-3.rst](runs/bench-3.rst). Sign-off timing with extracted parasitics, IR drop, power, DRC and LVS have been run on the engine (engine-signoff-6) and the top (top-signoff-6), and each item that fails or has not run stands in `signoff/pending`.

The top's scan stitching connects the engines' scan inputs, which the RTL ties low, to the top's chains. Sign-off's functional comparison (`equiv`, `rtl`) holds those 32 pins low, as it holds `scan_enable` low, since the engines' own scan multiplexers ignore them while `scan_enable` is low (`[[inserted]]` in `signoff/cti_top.toml`); the project's scan shift check flushes every chain through the engines in test mode (scan-shift-2).

The derivation of the sizes and margins is in [doc/plan.rst](doc/plan.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), and the review findings with their covering tests in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at commit 68481a5. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

One change came after the freeze: commit 6ff32b6 mends the ring abort handshake in the top's `cti_register_block` and `cti_ring_node`, after `+test=ring_handshake_reset` was made to fail on a core reset inside an earlier reset's abort (run bench-3). The engine's RTL is unchanged. The top takes the change in a new build from synthesis rather than as an ECO, so no ECO patch or script belongs to it.

## Building and testing

The project needs the tools on the path (Verilator, Icarus Verilog, Yosys, OpenROAD and OpenSTA, KLayout, Python 3), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and the installed `signoff` command, which judges sign-off.

| Command | What it does |
|---|---|
| `make` | rebuilds every result from the committed files |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, then runs `signoff` on each level and the project's own checks (takes hours) |
| `.ci/run` | the CI run: the reference model's tests, `signoff run --only lock,design,bench,coverage` on each level with mutants on the top's bench, the engine through placement with `signoff run --early` and the floorplan check, and the top's synthesis with `signoff run --early` |

The engine's flow through placement, its reports and its abstract takes about ten minutes at its ten threads (engine-route-4), and the top's from its floorplan to GDS one hour 40 minutes at fourteen threads (top-route-3), which it ran on until top-route-4 and now runs on ten, beside the engine's sign-off; each level pins its own thread count in its make file, since placement and routing depend on it. The floorplan check holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers). A target that is not met yet stands in `signoff/pending` with its figure.
