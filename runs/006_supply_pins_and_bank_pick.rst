Run 006: supply pins over the M9 straps, and the new bank pick
=============================================================

Run 005 failed static IR drop because the block's M9 supply pins were stubs
at the die's top and bottom edges. The grid script now makes every M9 strap a
pin over its whole length (commit e869bf4). Before the whole flow was rerun,
the change was tried on run 005's routed database by adding the same pin
shapes to it and running the sign-off command's power and ir checks alone:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 005, pins at the edges
     - Run 005's layout, pins over the straps
   * - VDD
     - 8.38% (58.7 mV)
     - 1.73% (12.1 mV)
   * - VSS
     - 7.75% (54.3 mV)
     - 1.98% (13.9 mV)

That met the 2% limit with almost no margin. The worst cells sat in the
channel between banks 8 and 9, at the top of the lower row of banks, about
10 um from the channel's only M5 strap. Run 007 takes that up.

The RTL change of the second review (the emptiest available bank is granted,
commit 1c0cbd1) came in the same rebuild. Synthesis gave 48,134 cells, 374
more than run 004, of which 13,032 are flops (138 more: 72 bits of free count
and 66 of bank ranking). The flow's own estimate after synthesis still met
the clock by 4 ps. The die grew to 230.04 um x 153.36 um at 49.95%. The
routed layout had no router violation, and the ECO read +45.7 ps of setup
and +9.7 ps of hold slack.

The whole sign-off command ran on this layout. Every check up to and
including ir passed (slack 36 of 36, gatesim 24 of 24, drc, lvs, power,
mutants 29 of 30 and 16 of 20), and ir passed on both rails. It then failed
only because the pending list still held the two ir rows, under which
nothing failed any more. The run was stopped in the clocks check, since the
grid was to change again, so this layout has no verdict. The testbench was
being extended while the run read it, so its bench figures are not quoted.
