Run 002: placement on the designed floorplan
============================================

The flow through placement was first run on the ten-bank netlist of the RTL
before it was committed (43,131 cells), then on the committed twelve-bank RTL
(commit 8f1adc4, 48,511 cells). Both runs place at the real clock of
1.176 ns, with scan flops swapped in after the floorplan, eight chains
stitched after the first global placement, the 5% derates, the SRAM's 10%
derate and 35 ps of setup uncertainty. Clocks are ideal and wires are
estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Banks
     - Die (um)
     - Starting utilization
     - Utilization after repair
     - Worst setup slack at SS
     - TNS
   * - 10
     - 213.84 x 142.56
     - 50.05%
     - 52%
     - +109.3 ps
     - 0
   * - 12
     - 229.23 x 152.82
     - 50.03%
     - 52%
     - +124.0 ps
     - 0

At ten banks the three upper pairs and two lower pairs left the channels of
the two rows unaligned at the outer pairs. At twelve banks both rows hold
three facing pairs and every channel lines up, which is the plan's intent.

The worst paths at ten banks were the command decode at the bottom centre
feeding cap registers up to 112 um away (+109.3 ps, 179 ps of it wire), a
grant flop 107 um from its pin (+128.2 ps) and ``eg_ready`` into the FIFO
occupancy (+205.5 ps). None needed an RTL change, since the target after
placement was a worst slack no worse than -59 ps.

A first placement emptied the channels: a partial placement blockage was
legalized as a hard one and moved the channel registers up to 42 um away,
for -213 ps. The channel registers of each pair are since held in their
channel by a placement region, which is removed after detailed placement
so that the clock tree and hold buffers can use the channels.

The floorplan check passes all eleven items on both placements. The early
sign-off on the placed DEF passed lock, sdc, constrained, exceptions and the
tap rule.
