Run 009: row-input margin and the port registers' clock
========================================================

Run 008's worst setup paths were the row inputs at +38.5 ps, and their slack
had moved between +22 and +76 ps across grid variants that did not touch the
top band. Two layouts that differ only in the banks' own M6 and M7 straps
were built before and after the change: grid A is run 008's (straps at
5.4 um, ``make gds``), grid B has them at 10.8 um
(``make gds BANK_STRAP_PITCH=10.8``). "Before" is commit 1455f43, whose flow
is run 008's, and "after" is commit 1aa7ef3. Every figure here comes from
``make clock-report`` on the final database with the flow's own extraction,
which read grid A's worst row input within 3 ps of the sign-off command's
parasitics. The sign-off command's slack check on grid A before gave
+38.5 ps of setup and +12.1 ps of hold, as in run 008.

The worst row input of grid A before, split at SS:

.. list-table::
   :header-rows: 1

   * - Part of ``row_data[566]`` to ``g_row[8].data_q[54]``
     - ps
   * - Budget, 1,176 less 765 input delay and 35 uncertainty
     - 376.0
   * - Port buffer (BUFx4f)
     - 29.5
   * - Wire, pin to buffer and buffer to flop
     - 0.8 plus about 3
   * - Delay cells from hold repair (four)
     - 229.5
   * - Capture logic
     - 0
   * - Setup of the scan flop
     - 21.0
   * - Capture clock less the launch reference, both derated
     - 54.5, of which 35 is the 5% derate on each side
   * - Slack
     - +38.3

The clock part is mostly the derates. The delay cells cost 229.5 ps, while
the extracted hold check at FF needed about 34 ps of delay on such a path
(some 80 ps at SS): ``row_class[7]`` on the same layout had four delay cells
and 53.2 ps of hold slack at FF. About 1,850 of the delay cells came from
hold repair on the global routes (1,812 to 1,882 in these layouts), whose
clock latencies read about 19 ps later than the extracted ones at FF (a mean
arrival of 214.8 ps on the global routes of grid A without groups, 195.4 ps
once extracted). Hold on the row inputs therefore looked short there.
Reading the constraints again on the global routes, so that the launch
reference is picked on them, changed little (1,876 cells on grid A), and
left the worst row inputs at +51.6 and +51.7 ps on grids A and B with the
port groups, and at +34.1 and +51.1 ps without them.
Hold is now repaired after the tree with 15 ps of margin and in the ECO on
the extracted routes, and not on the global routes. The ECO then added one
or two delay cells, and the routed hold slack stayed above +7 ps in the
flow's own timing.

The port registers are hung on the tree at the mean arrival of the other
registers (Design plan, Clock tree): each row's capture gate with its
subtree, and the 140 free port registers in 36 or 37 groups behind a buffer
of their own. On the tree's estimate the groups' means lay within -5.5 to
+14.2 ps of the target on grid A and -7.1 to +26.1 ps on grid B. After
routing, ``PORT_CLOCK_GROUPS=0`` gives the same flow without the groups.

.. list-table::
   :header-rows: 1

   * - At SS, ps from the mean arrival
     - A before
     - B before
     - A after
     - B after
     - A, no groups
     - B, no groups
   * - Worst row input, slack
     - +38.3
     - +51.4
     - +88.3
     - +103.8
     - +90.5
     - +99.5
   * - Its delay cells
     - 229.5
     - 209.1
     - 172.8
     - 153.0
     - 175.9
     - 145.7
   * - Row capture registers
     - -7.2 to +17.6
     - -9.6 to +12.7
     - -4.8 to +14.8
     - -5.7 to +9.9
     - -6.9 to +17.8
     - -8.7 to +11.4
   * - All 1,234 port registers
     - -8.8 to +18.2
     - -11.9 to +21.7
     - -9.3 to +14.8
     - -10.4 to +22.3
     - -8.6 to +18.4
     - -11.3 to +23.3
   * - Worst setup, flow (function, SS)
     - +36.6
     - +36.3
     - +88.3
     - +103.0
     - +90.4
     - +99.5
   * - Worst hold, flow
     - +13.5
     - +12.2
     - +7.7
     - +10.7
     - +10.9
     - +11.5

The margin on the row inputs rose by about 50 ps on both grids, and all of
it came from the delay cells. The groups narrowed the row capture window by
2 to 3 ps at each end, and the routed window of all port registers is no
narrower than the tree builder's own: the egress groups land up to 22 ps
late on grid B, because the routed clock wires differ from the estimate
that placed them. The two grids still differ by 15 ps on the worst row
input, through the number of delay cells that hold repair after the tree
puts on it. The layout now has about 1,800 fewer cells (63,324 instances
after routing on grid A, against 65,122).

Not checked here: the sign-off command's slack and clocks checks ran only
on grid A before; the layouts after were judged by the flow's own
extraction, and grid A after is the layout of the next whole sign-off run.
