Run 004: first whole sign-off run
=================================

The whole sign-off command ran on the routed layout of run 003 (with the
bound and the ECO). These checks passed: lock, design, bench (15 of 15),
coverage, mutants, size, lvs, grid, macros, placement, electrical, slack
(36 of 36), corners, routing and drc. The run was stopped before clocks,
sdc, constrained and exceptions had reported, once the faults below were
known, to start again on the mended layout.

Seven checks could not run, and parasitics failed, for one cause:

.. code-block:: text

   ERROR rtl: yosys exited with 1: final.v:93396: ERROR: Cannot add cell
     `\sram_clock_trim_0' because a signal with the same name was already created
   fail SS: 1 of 63263 loaded nets have no or partial parasitics: sram_clock_trim_0

The clock tree stage named the delay cell ahead of each bank's clock buffer
and the net it drives alike. The netlist reader refuses a cell and a net of
one name, so rtl, structure, crossings, equiv, power, ir and the final
netlist's gate simulation all stopped there. The net is now named
``sram_clock_trim_net_N``.

The project's four-state reset check on the same routed netlist failed on
``scan_out``: five of the eight chains end on data flops that have no reset
(egress FIFO entries and cell links), so those outputs were unknown in
function. Each scan output now passes through an AND with ``scan_en``, so
it is low in function and follows its chain while shifting (commit
ff61522).

The flow was rebuilt from synthesis with both fixes. The synthesized
netlist of the committed RTL and constraints has 47,760 cells (the
``rst_n`` bound moved synthesis slightly from run 001's 48,511), placement
reached +148.2 ps at SS, and the own checks passed on the routed layout:
floorplan (eleven items), Vt (60,586 logic instances, 99.8% RVT, no SLVT),
scan shift (eight chains of 1,611 or 1,612 flops, simulated lengths equal
to the traced ones) and the four-state reset check.
