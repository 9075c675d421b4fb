engine-clock-1: where the engine's register skew comes from, on engine-route-4
==============================================================================

Flat timing over both levels misses the skew limit of 100 ps (flat-timing-2: 113.3 ps at SS), and the engines' own registers take up most of it. This run reads the final database of engine-route-4 with its extracted parasitics in OpenROAD (SS, functional constraints, propagated clocks, five threads) and groups the 7,203 register clock pins by the nearest clock gate above them; registers with no gate above them form the ungated group. The scripts were scratch scripts and are not in the repository.

::

    registers 7,203: late clock arrival 234.6 to 335.0 ps at SS
    1% 259.3   5% 263.6   25% 272.6   50% 279.6   75% 288.6   95% 322.2   99% 333.0 ps

    group                              registers   arrival (ps)
    ungated                                2,864   234.6 to 330.4
    u_ingress/u_word_gate                    128   327.4 to 335.0
    u_ingress/g_entry[0..3].u_gate       4 x 514   269.4 to 295.0
    u_packer/u_lines/u_output_gate           512   276.7 to 297.9
    u_bounds/u_collect_gate                  208   256.7 to 274.2
    other gates (36)                   13 to 73    258.1 to 300.0, each within 25 ps

Three causes, each read on its path:

- The two earliest registers, ``u_ingress/slot_template[0][5]`` (234.6 ps) and ``u_egress/answer_address[7]`` (244.5 ps), hang on branch nets of the tree (``clknet_4_2__leaf_clk_regs``, ``clknet_4_0__leaf_clk_regs``) among the buffers of the next level, and so skip the leaf buffer's 30 to 60 ps. Every other register hangs on a leaf net. The second is also the pin over the clock slew in engine-signoff-4 (101.9 ps at TT).
- The 128 ``template_word`` registers behind ``u_ingress/u_word_gate`` are the latest (327.4 to 335.0 ps). The gate stands at (69.7, 51.0) um and its leaf buffer ``clkbuf_leaf_1_clk`` at (123.7, 77.8) um, 81 um away in Manhattan distance; the clock reaches the gate 104 ps after that buffer's input. These registers are also the port registers whose late clock fails the engine's port skew (47.6 ps against 47.15 ps in engine-signoff-4).
- Within the ungated group the late end, ``u_egress/beat_instance_2[4]`` at 330.4 ps, sits under ``clkbuf_leaf_142_clk_regs`` at (112.3, 11.1) um, fed from ``clkbuf_4_4__f_clk_regs`` at (97.7, 62.4) um on a net of 22 loads; the clock takes 76 ps from the one buffer's input to the next.

Without the two stray registers and the word gate's group the spread is 73.7 ps, from ``u_bounds/job_low[65]`` at 256.7 ps to ``u_egress/beat_instance_2[4]`` at 330.4 ps, read in a second pass of the same script. Fixing these needs the engine's clock tree built again, which this run did not do: the clock gates of the register tree want a leaf buffer beside them, and the branch nets want no register loads.

On the clock-tree database of the engine's next run (engine-route-5, before repair, placement parasitics) the same reading gives 239.7 to 325.9 ps, 86.2 ps, with the same two stray registers earliest (239.7 and 247.1 ps) and ``u_packer/u_vertex/pending`` latest; the word gate's group lies at 270.4 to 276.8 ps there, so its lateness on engine-route-4 came with the routed wire to the gate. A scratch run of the tree stage with each clock gate clustered apart gave these:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Register arrival at SS (ps)
     - Spread (ps)
   * - as committed
     - 239.7 to 325.9
     - 86.2
   * - ``-macro_clustering_size 1``
     - the tree builder stopped with signal 11 in ``writeClockNetsToDb``
     -
   * - ``-macro_clustering_size 2 -macro_clustering_max_diameter 20``
     - 263.8 to 342.6
     - 78.8

In the second the earliest are still the two stray registers (263.8 and 271.2 ps), and the latest the registers under one leaf of the ungated tree in ``u_egress`` (``beat_instance_2``, ``beat_address_1`` and ``_2``, 342.6 ps), nine buffers deep where the earliest are seven or eight. Both ends lie in the ungated register tree, which alone spreads 78.8 ps, so clustering the gates apart does not reach them. Neither change is in the flow. What the ungated tree needs is its early leaves delayed towards the late ones after the tree is built, and the two stray registers given a leaf buffer, in the engine's next tree stage.

Balancing the tree after it is built
------------------------------------

A scratch run of the tree stage with ``flow/engine/balance.tcl`` sourced after the memories' clock buffers and the scan reordering, and before the strap centring: every node of the tree whose latest register below lies under the latest register of the whole tree gets a chain of BUFx2 at its input, walking top down, the chain's length rounded down at 24 ps a buffer, in three rounds against the first round's target. Four threads, the tree stage stopped before its repair.

::

    clock balance round 1: registers from 241.0 to 328.0 ps at SS, 200 delay buffers added
    clock balance round 2: registers from 292.4 to 326.9 ps at SS, 245 delay buffers added
    clock balance round 3: registers from 300.1 to 327.6 ps at SS, 51 delay buffers added
    clock balance: registers from 303.2 to 329.6 ps at SS after 496 delay buffers

The latest arrival stayed where it was and the spread went from 87.0 to 26.4 ps. The strap centring and legalization that follow moved the tree's cells and the new buffers and left 289.5 to 335.0 ps, 45.5 ps, read with the same script as above; the earliest are then ``u_packer/u_lines/vertex_line`` registers of one gated slot. A first try that took 18 ps a buffer and a new target each round chased its own overshoot, to 1,364 buffers and a latest arrival of 369.2 ps. Before the tree's repair the hold misses at SS summed to -735,357 ps against -606,629 ps without balancing, on the same hold worst of about -310 ps. The step wanted to run after the strap centring and legalization. It has since gone into the tree stage there, and engine-route-6 reads 33.7 ps after the whole stage.
