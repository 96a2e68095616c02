Run 005: whole sign-off run on the rebuilt layout
=================================================

The flow was rebuilt from synthesis at commit 438fe05 (the layout files of
a82289d and ff61522, the constraints of 1a13a2a, the RTL of 8f1adc4) and the
whole sign-off command ran on the result with ``--record``. The project's own
checks ran on the same layout beside it.

Synthesis gave 47,760 cells, placement reached +148.2 ps at SS with ideal
clocks, and the routed layout has 60,586 logic instances (99.8% RVT, no
SLVT) with no router violation. The run took about an hour on eight cores,
most of it in the clocks check. Its verdict was SIGNOFF FAIL, with 27 checks
passed and ir the one failure; the ir items were listed as open after the
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (function, SS)
     - +73.2 ps
   * - Worst hold slack (shift, FF)
     - +7.2 ps
   * - Power on the workload at TT
     - 73.28 mW
   * - Egress payload rate (workload)
     - 51.02 Gb/s
   * - Die and core area
     - 35,031 and 33,431 um2
   * - Standard-cell area
     - 9,502 um2
   * - Signal wire length
     - 540,100 um

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass
   * - bench, gatesim (22 of 22), coverage, mutants
     - pass
   * - placement, macros, grid, routing, parasitics, power
     - pass
   * - slack (36 of 36), electrical, corners
     - pass
   * - drc, lvs
     - pass
   * - ir
     - fail, 8.38% on VDD and 7.75% on VSS against 2%
   * - clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
       exceptions, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
   * - record
     - figures written to ``runs/signoff.csv``

.. code-block:: text

   fail drop/VDD: 8.3787 % (at most 2), 58.7 mV at g_bank[2].u_sram.u_macro (98, 77.328)
   fail drop/VSS: 7.7549 % (at most 2), 54.3 mV at g_bank[4].u_sram.u_macro (150.164, 76.944)

The drop is not local to the banks. The median standard cell sits 4.6%
below the supply and the worst 8%, so the whole grid is starved. The sign-off
command feeds each net over its block pins on their highest layer, and the
grid's M9 pins are short stubs at the top and bottom die edges, ten for each
net. The current of the whole block therefore runs up to 76 um along the M9
straps, whose sheet resistance is high. A block of a chip is fed from above,
where the chip's mesh lands on the whole length of the block's top straps, so
the next grid change makes each M9 pin cover its whole strap, and the drop
is judged again. That change reruns the layout from the grid on, and was not
made in this run.

The own checks passed on this layout: floorplan (eleven items), Vt, scan
shift (eight chains of 1,611 or 1,612 flops, simulated lengths and
polarities equal to the traced ones) and the four-state reset check on the
RTL, the synthesized and the routed netlists. These were run one by one with
the same targets that ``make signoff`` runs after the sign-off command.
