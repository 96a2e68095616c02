Run 008: straps over the banks, signed off
==========================================

Run 007 passed with 1.95% of drop on VSS, and its worst points were the
banks' supply pins. Each bank draws about 7 mA through a patch 17 um wide,
and that current spread sideways along M6 from M7 straps 21.6 um apart. The
grid now gives the banks their own M6 and M7 straps at 5.4 um (commit
03389bb). Variants were compared first with an estimate on the placed
design, every bank at 5 mW and the cells at a default activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Routed setup slack (flow)
   * - Run 007's grid
     - 2.22%
     - 2.27%
     - +76.0 ps
   * - M6 at 5.4 um over the whole core, M7 at 10.8 um
     - 1.43%
     - 0.87%
     - not routed: one edge over capacity in the top band
   * - M6 at 5.4 um over the banks, M7 at 10.8 um over the core
     - 1.78%
     - 0.99%
     - +29.5 ps
   * - M6 and M7 at 5.4 um over the banks
     - 1.25%
     - 1.22%
     - +22.6 ps

The last one leaves the top band's tracks to the row buses and was taken.
The estimate reads about 0.3 to 0.6 points above the sign-off command, whose
power comes from the workload. The worst setup paths were the row inputs in
every variant, whose slack follows the capture registers' clock arrival and
moved between +22 and +76 ps although nothing near them changed. Repair now
aims 40 ps over the estimate instead of 20, and the flow read +36.6 ps.

The whole sign-off command ran with ``--record`` at commit 03389bb. Its
verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Static IR drop, VDD
     - 1.65%
     - 0.94% (6.6 mV)
   * - Static IR drop, VSS
     - 1.95%
     - 0.80% (5.6 mV)
   * - Worst setup slack (function, SS)
     - +75.2 ps
     - +38.5 ps
   * - Worst hold slack
     - +7.3 ps (shift, FF)
     - +12.1 ps (shift, FF)
   * - Port skew, clock skew
     - 33.5 ps, 50.5 ps
     - 21.6 ps, 37.8 ps
   * - Power on the workload at TT
     - 73.50 mW
     - 73.76 mW
   * - Standard-cell area
     - 9,519 um2
     - 9,543 um2
   * - Placed instances
     - 59,520
     - 60,065
   * - Signal wire length
     - 533,448 um
     - 547,696 um

.. code-block:: text

   PASS  slack        36 of 36 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  ir           2 of 2 items passed, 1936 s
   PASS  clocks       10 of 10 items passed, 3301 s
   SIGNOFF PASS oqb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst VSS point is still a bank's supply pin (banks 4 and 10), the worst
VDD point a cell near the right edge of the lower bank row. Mutants stayed at
29 of 30 and 16 of 20 in control logic, with the same survivors as before.
Lines and branches are covered at 100% and 98.7%.

The own checks passed on this layout (floorplan, Vt, scan shift through
eight chains of 1,629 flops, and the four-state reset check on the RTL, the
synthesized and the routed netlists), and ``make handoff`` built every view.
After the run was recorded, ``make signoff`` ran the flow (every stage up to
date), the sign-off command and the own checks as one command at commit
959fe8e, which changes no input of the layout. It ended in SIGNOFF PASS with
29 checks passed, the record check among them (20 figures within 2% of
``runs/signoff.csv``), the own checks passed, and make exited with 0.
