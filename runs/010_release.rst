Run 010: release 1.0 under the final limits
===========================================

The locked limits now plan 48,000 cells and add goals on the grant latency,
both fill rates and the die area. The block was built from a clean checkout
of commit 6f2199d into an empty ``build/`` by ``make signoff``, which runs
the flow, ``make handoff``, the sign-off command and the project's own
checks. The layout is run 009's grid A after its change, rebuilt exactly
(+88.3 ps and +7.7 ps in the flow's own timing, as in run 009).

That first sign-off command run did not finish. A release run and a CI dry
run were started beside it, the machine ran out of memory, and the kernel
stopped its ``rtl`` check's synthesis and then the command itself. The
release run beside it, ``signoff run signoff/oqb.toml --release`` at
6f2199d, finished with 30 checks passed and one failed:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.088129, recorded as 0.038546 (within 0.0235)
   SIGNOFF FAIL oqb (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The worst setup slack had moved by design (run 009), so the record was
renewed. ``make signoff SIGNOFF_ARGS=--record`` ran on the same build at
commit 62845b7, which changes only how ``make ci`` reports its time, with the
CI dry run below sharing the machine for its first 13 minutes. Every
layout stage was up to date, so the sign-off command judged the layout that
the clean build made. It ended in SIGNOFF PASS, and the own checks passed
(floorplan, Vt, scan shift through eight chains of 1,629 flops, and the
four-state reset check on the RTL, the synthesized and the routed netlists).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 2054 s
   PASS  clocks       10 of 10 items passed, 3274 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 183 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oqb: 30 passed; not applicable: frozen, antenna, levels, record

With the counter testbench as a second bench, the mutants check caught 29 of
30 mutants and 18 of 20 in control logic (29 of 30 and 16 of 20 by the
testbench alone, which is what a release counts).

``signoff run signoff/oqb.toml --release`` then ran alone on the same build
against the renewed record. It ended in SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2691 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 210 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oqb: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Worst setup slack (function, SS)
     - +38.5 ps
     - +88.1 ps
   * - Worst hold slack
     - +12.1 ps (shift, FF)
     - +7.0 ps (function, FF)
   * - Port registers from the mean arrival (function, SS), port skew
     - 17.2 ps, 21.6 ps
     - 15.7 ps, 24.4 ps (shift)
   * - Static IR drop, VDD and VSS
     - 0.94%, 0.80%
     - 0.94%, 0.80%
   * - Power on the workload at TT
     - 73.76 mW
     - 73.88 mW
   * - Standard-cell area
     - 9,543 um2
     - 9,461 um2
   * - Placed logic instances
     - 60,065
     - 58,267
   * - Signal wire length
     - 547,696 um
     - 545,455 um
   * - Die area (goal 34,900 to 35,650 um2)
     - 35,279 um2
     - 35,279 um2
   * - Cells, buffers and ties aside (at most 72,000)
     - 48,037
     - 48,037
   * - Mutants caught (testbench alone)
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Planted faults caught
     - none planted
     - 8 of 8

Hold at FF fell from +12.1 to +7.0 ps because hold is no longer repaired on
the global routes, and the ECO keeps 5 ps over the flow's extraction. Setup
at SS gained 50 ps for the same reason (run 009).

The eight planted faults each failed the run that the reviews name:

.. code-block:: text

   eligibility_unmasked  bench:run/test=single_input  oqb_alloc.sv:250: input 5 granted twice within eight cycles
   read_window_early     bench:run/test=random,seed=1 oqb_xbar.sv:125: bank 4 written and read in one cycle
   writer_at_grant       bench:run/test=bank_reuse    beat 7 of a cell from input 6 wrong
   eight_banks           bench:run/test=workload      uncontended request of input 4 not granted in three cycles
   destination_ignored   bench:run/test=drops         unexpected cell on the egress
   reset_not_held        bench:run/test=reset+reset_stream  grant to input 0 during reset
   column_switch_early   make columns                 carries beats of two granted cells
   lowest_bank_pick      bench:run/test=pool_full     3.15 grants per eight cycles after the prefill

``make handoff`` built every view, and ``make handoff-readback`` passed 56 of
56 items on them. The committed LEF, Liberty views and pin order file equal
the ones built (the rebuilt check, 8 of 8). The hand-off SDC read alone gives
+96.6 ps of setup at SS and +5.9 ps of hold at FF in function, without the
input drivers that sign-off adds. The Liberty arcs agree with the open
timer's within 2.34 ps at SS, 0.97 ps at TT and 0.48 ps at FF in function.

``make ci`` on a clean checkout of 62845b7, in an empty environment and
with a sign-off run sharing the machine, passed 16 of 16 steps in 1,157 s,
within the 20 minutes that the requirements aim at. Two steps take two
thirds of it:

.. code-block:: text

   == early took 454 s
   == ci-signoff took 385 s
   == place took 96 s
   == counters took 68 s
   == columns took 38 s
   ci: 16 passed, 0 failed in 1157 s

The early run spends its time in the constraint audit of both modes on the
placed design, and ``ci-signoff`` in the mutants (344 s alone in an earlier
run of the same subset).

Not run: ``make counters-long`` (past 2^24 events, about an hour), which
passed on the testbench's own build, and ``make model``.
