Run 007: finer M5 straps, and the first SIGNOFF PASS
====================================================

Run 006 met the IR drop limit with almost no margin, and the worst cells of
run 005's layout sat in a bank channel about 10 um from its only M5 strap.
The M5 strap pitch was halved to 5.4 um (commit bbe8e7e). An estimate on the
placed design gave 8.8 mV worst on VDD against 14.3 mV at 10.8 um, and the
trial layout routed with no router violation. The ir rows left the pending
list, and the whole sign-off command ran with ``--record`` at commit
a0536d1 on the layout built from bbe8e7e, which a0536d1 does not change.
Its verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (function, SS)
     - +75.2 ps
   * - Worst hold slack (shift, FF)
     - +7.3 ps
   * - Static IR drop
     - 1.65% on VDD, 1.95% on VSS (13.6 mV)
   * - Power on the workload at TT
     - 73.50 mW, 59.02 mW of it in the banks
   * - Fill rate after a one-input prefill
     - 7.00 port rates
   * - Cells (synthesis, placed)
     - 48,122 standard cells and 12 banks, 59,520 placed
   * - Mutants caught
     - 29 of 30, 16 of 20 in control logic
   * - Port skew, clock skew
     - 33.5 ps, 50.5 ps

The drop no longer came from the rails. The worst points were now the banks'
supply pins (banks 4 and 10 on VSS, banks 9, 3, 8 and 2 on VDD): each bank's
current spread sideways along M6 from M7 straps 21.6 um apart. Run 008 takes
that up.

The own checks passed on this layout: floorplan (eleven items), Vt, scan
shift (eight chains of 1,629 flops) and the four-state reset check on the
RTL, the synthesized and the routed netlists. ``make handoff`` built every
view, and the Liberty views differ by corner as they should (``eg_valid``
clock to output 470 ps at SS, 329 ps at TT and 250 ps at FF for the smallest
load).
