bench-3: the ring abort handshake with a core reset inside an earlier abort
==========================================================================

The core register block cleared its abort flag on the level of the node's abort acknowledge, which could still be high from the abort before. A core reset that fell inside that handshake was then ended in its first cycle out of reset. The node raised its request, the core executed the write into the table that the reset had just cleared, and the node answered with the error bit once its synchronizer showed the short abort. So the answer said the write was lost while the read-back showed it applied.

The mend (commit 6ff32b6) has three parts:

- During a core reset the register block raises its abort once the node's acknowledge is seen low. An acknowledge still high from an earlier abort is first let fall, with the abort low (the drain). The abort stays raised through a further reset and ends when the node has acknowledged, the reset is over and the node's request is seen low.
- The resetting flag is held for 8 core cycles past the reset, so the shortest core reset spans a whole ring cycle at the node. A first version without this hold still failed 4 of 320 trials: a reset that fell while an earlier abort was raised went unseen by a node waiting on that abort, and a write made during the reset was answered normally and applied after it.
- The node raises a request only with the core's acknowledge of an earlier request seen low as well.

``+test=ring_handshake_reset`` gained three sets of trials. Each write to arena 0's enable is read back and judged. Either it has the error bit and reads back 0, or it has a normal answer and reads back 1. A write whose second word is taken while ``rst_n`` is low must have the error bit.

- 320 writes across a second core reset that falls inside the first one's abort. Both resets are 4 to 7 cycles, and the second falls at ten phases of the ring cycle.
- 162 first writes after an imitated power-up. The ring reset ends 1 to 3 ring cycles after the core reset, and a core reset of 4, 6 or 7 cycles falls within 1 ns of the edge that takes the second word.
- 62 writes on both sides of the refusal windows that the interface document gives (section Resets): 3 ring cycles after an isolated core reset and 4 after one inside an earlier abort.

.. list-table::
   :header-rows: 1

   * - ``+test=ring_handshake_reset``
     - RTL of 29a3852
     - RTL of 6ff32b6
   * - verdict
     - FAIL, stopped at 10 errors: writes made during the second reset answered without the error bit
     - PASS
   * - with the error limit lifted (scratch build)
     - 60 writes answered with the error bit that read back 1 (31 after a second reset, 29 after power-up), 132 made during a reset answered normally
     - 0 and 0
   * - writes inside an earlier abort
     -
     - 346 trials, 326 answered with the error bit
   * - first writes after power-up
     -
     - 162 trials, all answered with the error bit
   * - run time
     - 1.0 s
     - 4.3 to 5.8 s

The windows come from a scratch sweep of 1,440 writes on the RTL of 6ff32b6, outside the committed programs. The latest second word still answered with the error bit came 2.31 ring cycles after ``rst_n`` rose after an isolated core reset (400 trials), and 3.56 after a reset inside an earlier abort (1,040 trials). Before the resetting hold, the isolated figure was 1.62 ring cycles.

The programs of five other scenarios (``backpressure``, ``core_reset``, ``faults``, ``ring_reset`` and ``workload``) had drifted from their generator. They were written again (commit 2a4a84f), and all ten runs pass on them. The port monitor no longer judges the credits of a ready window that a core reset cuts short.

What these runs do not show:

- Power-up is imitated in the middle of a run by pulling both resets low, since Verilator starts every register at zero. The four-state reset check covers a real power-up, on the RTL and on the synthesized netlists (0 unknown samples, checks-7).
- The phase of ``clk`` against ``ring_clk`` is not swept on its own. It drifts from trial to trial.
- The windows are measured, not proven.

Coverage and mutants
--------------------

``signoff run signoff/cti_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of 6ff32b6, before the five programs were written again, and ``--only bench,mutants`` after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-2 (RTL of 68481a5)
     - bench-3 (RTL of 6ff32b6)
   * - runs passing
     - 10 of 10
     - 10 of 10
   * - lines covered, top
     - 100%
     - 98.99% (980 of 990)
   * - branches covered, top
     - 100%
     - 98.32% (352 of 358)
   * - mutants caught, all modules (bar 85%)
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic (bar 70%)
     - 16 of 20
     - 16 of 20
   * - ``bench_cycles_per_cluster``
     - 17.8
     - 17.8

The engine's RTL did not change, and its own coverage run reads 100% of its 504 lines and 188 branches. The lines and branches that the top's runs miss are in the allocator's table port (``rtl/top/cti_allocator.sv``, lines 283 to 367: a load or commit that meets an advance in the same cycle).

The RTL change moved the draw. The survivors are 2, 19, 29 (formerly 28), 90, 94, 100 and 102, whose reasons stand in bench-2, and one new one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no allowed input shows it
   * - 21, ``above_pick[4]`` of the egress arbiter stuck at 1
     - Engine 4 stays in the round-robin priority mask after every grant, which changes only which eligible engine is granted. A Yosys SAT proof over every arbiter state shows that the pick is still one eligible engine whenever any is eligible, and credits, beat counts and port-cycle reservations depend on the pick alone, so each engine's lines and their order are unchanged. The interface leaves the interleave of engines free and bounds no engine's wait behind another's. In a scratch scenario the mutant held engine 0's first instance back from about 673 to about 4,653 cycles behind 25 clusters of engine 4, with the same total run time.
