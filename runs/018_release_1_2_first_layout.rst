Run 018: release 1.2's first layouts
====================================

Release 1.2's flow (``lp/``, Design plan, Release 1.2) was first run with
release 1.1's RTL and the bank gates alone, written by hand, to try the
spare cells, the bank step and the later stages, and then with the four
patches of ``lp/`` (commits ba77b97 and 2601159). Every stage of the flow
took two to eight minutes at eight threads.

Spare cells
-----------

The first placement put 54 clusters on the 9 x 6 grid, but the search for a
free span took the leftmost piece of a row cut by the banks first, and moved
25 clusters in the bank band 30 to 115 um from their grid points; the
spare-cell check found a point of the core 58.5 um from any cluster. The
search now ranks the row pieces by their distance from the point, shifts a
cluster at most 3 um along its row, and adds clusters until every sampled
point of the rows is within 18 um of one as placed. The check also took the
core less the banks as the standard-cell area, which counts the strip between
the two rows of banks, where the rows are cut; it now takes the rows less the
banks and their halos.

.. code-block:: text

   spare: 54 clusters, 54 on a 9x6 grid of 25.5 um, farthest point of the area 17.7 um from one
   spare: 594 cells in 54 clusters
   scan: 8 chains of 1635, 1636, 1636, 1636, 1635, 1636, 1636, 1636 flops
   PASS spacing: every point of the standard-cell area (...) within 18.03 um of one of 54 cluster centres

The early sign-off run passed on this placement (constrained, sdc,
exceptions, placement).

Hold at the tree stage
----------------------

With the four patches, the tree stage's hold repair at its 15 ps margin on the
placement estimate inserted 1,899 delay cells on 1,900 endpoints, against
1,187 in the grade. A copy of the stage stopped before the repair showed
where they went (endpoints within 15 ps at FF, the budgeted inputs left out):

============  =====  =======  ========  =========
Pin           < 0    0 to 5   5 to 10   10 to 15
============  =====  =======  ========  =========
SI            130    248      483       981
D             3      1                  7
SE            1
============  =====  =======  ========  =========

The new gates put more of the chains' neighbours on different branches, and
most scan inputs held by 5 to 15 ps. Since the ECO repairs hold on the
extracted routes anyway, the tree stage now repairs only what the estimate
shows failing (``HOLD_MARGIN`` 0 in ``lp/stages.mk``): 139 endpoints and 377
delay cells. The ECO then repaired 1,118 endpoints, the 1,104 row inputs and
a few others, and no scan input needed more.

Bank clocks
-----------

Bank 1 was hung on a leaf that put it 41.4 ps ahead of its channel at FF
when measured alone, but 28.7 ps once every bank hung, under the 30 ps that
its hold needs. The clock step now checks every bank at FF after the last
pick and retries a bank under the 35 ps floor on its other measured nets:

.. code-block:: text

   cts: g_bank\[1\].u_sram.u_macro retried on clknet_leaf_4__4041_, 28.7 ps ahead at FF
   cts: g_bank\[1\].u_sram.u_macro retried on clknet_2_0__f__4041_, 48.9 ps ahead at FF

All twelve banks were then 40.5 to 51.5 ps ahead at FF and 52.7 to 80.1 ps
at SS on the placement estimate.

Layout
------

Global routing left no edge over capacity, detailed routing no violation.

.. code-block:: text

   eco: before, worst setup slack 121.4 ps, worst hold slack -59.7 ps
   [INFO RSZ-0032] Inserted 1815 hold buffers.
   eco: 3003 nets routed anew
   eco: 0 routing violations
   eco: after, worst setup slack 121.4 ps, worst hold slack 2.9 ps

``signoff run signoff/oqb_lp.toml --only slack,electrical,clocks`` passed
slack (36 of 36) and electrical (13 of 13): setup +126.2 ps at SS and
+262.6 ps at FF, hold +18.4 ps at SS and +2.4 ps at FF in function; hold
+2.4 ps at FF in shift. Hold cells: 377 RVT from the tree stage and 1,818
LVT from the ECO, 2,195 against release 1.1's 3,781. RVT holds 95.1% of
57,423 logic instances (LVT 2,802, most of them the ECO's delay cells and the
clock path); all 13,086 flops are RVT.

Power
-----

``signoff run signoff/oqb_lp.toml --only power,ir`` and ``make LP=1
power-burst``, split by ``make LP=1 power-breakdown``:

.. list-table:: Power at TT by group (mW), release 1.1 (run 017) and release 1.2
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 1.1 whole run
     - 1.2 whole run
     - 1.1 burst
     - 1.2 burst
   * - Clock network
     - 12.39
     - 4.49
     - 13.65
     - 7.20
   * - Registers
     - 0.83
     - 0.82
     - 1.95
     - 1.91
   * - Combinational logic
     - 1.59
     - 1.59
     - 5.30
     - 5.28
   * - Hold cells and port buffers
     - 0.07
     - 0.06
     - 0.41
     - 0.42
   * - SRAM clock pins
     - 27.45
     - 4.42
     - 27.45
     - 18.30
   * - SRAM data pins and leakage
     - 1.57
     - 1.57
     - 1.63
     - 1.61
   * - SRAM allowance
     - 30.00
     - 30.00
     - 30.00
     - 30.00
   * - Total (``power_mw``)
     - 73.90
     - 42.95
     - 80.38
     - 64.72

Over the whole run release 1.2 draws 42.95 mW, 41.9% below release 1.1 and
under the 55.4 mW goal; over the burst 64.72 mW, 19.5% below, under the
68.32 mW that 15% allows. IR drop 0.61% over the whole run and 1.18% over the
burst (limit 2%). Leakage 1.561 mW against release 1.1's 1.556 mW. The spare
cells draw 0.056 mW, their flops' clock pins nearly all of it.

The goal was seen to fail on release 1.1's layout judged by release 1.2's
configuration (``signoff run signoff/oqb_lp.toml --only power,goals -D
layout=build/eco/layout``); the goals without a figure in a run limited to
power are errors there:

.. code-block:: text

   fail power_mw: 73.899 (at most 55.4)
   SIGNOFF FAIL oqb-lp (not signed off): 1 passed; failed: goals

Spare flops' clock
------------------

The own checks passed on this layout but for the spare cells: two spare flops
were not on their nearest leaf, because the port registers' groups, built
after the spare flops had been moved, added buffers nearer to them
(``spare_8_flop on clkbuf_leaf_49__4041_ at 10.23 um, port_clock_buffer_14 is
8.92 um nearer``). The spare flops now move after the port groups; a rebuild
from the tree stage on passed the spare-cell check (``54 of 54 spare flops
on a leaf ... at most 0.00 um farther``), with the ECO at +108.8 ps setup and
+3.1 ps hold.

Hand-off
--------

``make LP=1 handoff`` built the views from the final database: the LEF and
the pin order equal release 1.1's committed ones byte for byte. ``make LP=1
handoff-readback`` then failed on two arcs of the shift Liberty view at SS,
both on the reset:

.. code-block:: text

   FAIL arcs shift SS: 4844 arcs compared, 0 without a path in both, largest optimism 0.354 ps,
     largest pessimism 1.400 ps, 2 failed: rst_n rise setup: block 706.623 ps, Liberty 706.270 ps,
     pessimistic by -0.354 ps, optimistic; rst_n fall setup: block 699.072 ps, Liberty 698.899 ps,
     pessimistic by -0.173 ps, optimistic

Every other arc of both modes at the three corners passed (function: no
optimism, at most 1.52 ps pessimism). The guard band of release 1.2's views
goes from 0.5 to 1.0 ps (``HANDOFF_GUARD`` in ``lp/stages.mk``), which leaves
the two reset arcs 0.15 and 0.33 ps pessimistic; the cause inside the reset
path was not traced further.

Not run
-------

The whole sign-off run ran on the release run's build, not here.
