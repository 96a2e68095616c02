Integration notes
=================

The chip holds sixteen instances of ``oqb``, one per egress column, and all
of them share one layout. The block is a hard macro of 230.04 um by
153.36 um with twelve SRAM banks and about 48,000 standard cells, closed flat
in ASAP7 on RVT and LVT cells at 850 MHz. The Design plan (Floorplan) derives
its size. The column number is a static strap on ``slice_id[3:0]``, tied at
the top level and held stable from before reset ends. Ports, cell format and
protocol are given in the Interface specification.

Figures below name the run that produced them. Run 010 is release 1.0's
release run: the whole sign-off from a clean checkout of commit 62845b7, the
release bars, and the hand-off build of the views and their read-back.
Run 011 is release 1.1's, which adds control opcode 3 by a functional ECO on
release 1.0's layout and issues release 1.0's Liberty views again with the
fixes below. Runs 013 and 014 are the 1 GHz grade's (release 2.0), and runs 015 and 016
its release run on commit d1ca11e, for the grade and for releases 1.0 and
1.1.

Placement
---------

Every instance is placed in R0, side by side in egress-column order, with its
top edge towards the row buses. R0 keeps the row pins in ascending ingress
order from the left and the egress pins on the bottom edge. A mirrored
instance would reverse the row order along the edge, so no other orientation
is used.

The signal pins sit on the block's own M5 and M7 tracks, which start at
0.012 um with a 0.048 um pitch and at 0.016 um with a 0.064 um pitch. With
the chip's tracks laid out the same way from its own origin, an instance's x
origin must be a multiple of 0.192 um for its pins to fall on them. The M9
supply straps repeat every 21.6 um, so an instance pitch that is a multiple
of 43.2 um keeps the straps of all sixteen instances on one chip grid
(259.2 um, for example, leaves 29.16 um between neighbours). Every pin and
strap is on a vertical layer, so the y origin is bound only by the
manufacturing grid.

Pins and abstract
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - Top
     - 1,120 row pins in sixteen groups of 70 at a pitch of 14.112 um, in
       ingress-port order, row 0 at the left. Each group holds its row's
       ``row_req``, ``row_gnt``, ``row_valid``, ``row_start``, ``row_end``
       and ``row_class`` pins and then its 64 ``row_data`` bits, alternating
       between M5 and M7 (560 pins on each).
   * - Bottom
     - 94 pins on M5 and M7. ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode`` and ``slice_id`` lie between x = 101.6 um and 103.9 um,
       and the egress stream with ``eg_ready`` between 105.2 um and
       124.8 um. The ``scan_in`` and ``scan_out`` pair of each chain lies
       under the middle of one eighth of the width, in chain order from the
       left. The pair of chain 3 lies on both sides of ``clk``.
   * - Left, right
     - None
   * - Whole height
     - 21 supply straps on M9 (see Power)

The request and grant of a row sit in that row's group, next to its data, so
a row's whole interface lies within 14.1 um along the edge. The pin order
file ``views/oqb_pins.txt`` lists every pin with its edge, its order along
that edge (from the left on the top and bottom edges), direction, layer, and
the centre and size of its shape in um. It is written from the final DEF, and
its shapes are exactly those of the abstract.

The abstract ``views/oqb.lef`` is a ``CLASS BLOCK`` macro with one rectangle
for each signal pin at the edge and the full length of every supply strap.
M1 to M8 are obstructed over the whole die, M8 because the block's own mesh
fills it, so no chip route and no chip strap other than M9 may cross the
block. M9 holds nothing but the supply straps. The abstract carries no
antenna figures, since the kit states no antenna rules.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, each running from the
bottom edge to the top edge. ``VSS`` straps lie at x = 7.452 um + 21.6 um
*k* (*k* = 0 to 10) and ``VDD`` straps at x = 18.252 um + 21.6 um *k*
(*k* = 0 to 9), measured between strap centres and the block's origin. The
chip's M9 must run on exactly these positions and may join a strap anywhere
along its length. There is no other supply pin.

Static IR drop is shared between the levels, since their drops add. The
block's share is 2% of the 0.7 V supply per rail (14 mV), from its M9 straps
to any cell, with each SRAM counted at 2.5 mW more than its Liberty power.
The chip grid must deliver every instance's straps within the chip's limit
less that share. Run 010 measured 0.94% on ``VDD`` and 0.80% on ``VSS`` at
73.88 mW, the power of the workload run at TT. That is about 106 mA for each
instance and 1.69 A for all sixteen.

Clock
-----

``clk`` enters at the bottom edge (M5, x = 101.628 um) and drives the
block's own tree through the clock mux, which selects ``scan_clk`` while
``test_mode`` is high. The tree's skew is bounded to 30 ps, and the banks are
clocked ahead of their channel registers on purpose (Design plan, Clock
tree). The mean clock arrival at the registers, counted from the pin with a
BUFx4 cell driving it, was:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (function)
     - 350.6 ps
     - 251.6 ps
     - 196.0 ps
   * - ``scan_clk`` (shift)
     - 359.6 ps
     - 255.5 ps
     - 196.5 ps

These are run 010 figures. The Liberty views give the spread of the tree as
minimum and maximum clock tree path arcs on the clock pin (234 ps to 374 ps
at SS in function), whose low end is the banks' advanced clock pins.

Every port budget counts from the mean clock arrival at the block's
registers. The hand-off constraints name one register clock pin as
``-reference_pin``, which lies within 0.1 ps of that mean at SS, TT and FF.
The chip's tree must therefore take each instance's ``clk`` pin as a sink
with the insertion delay above, so that the mean arrival inside every
instance matches the clock at the ingress and egress port registers. Any
skew left between them is taken from the port budgets below, and on the hold
side from the zero minimum delays. The sixteen instances share one layout and
so have equal insertion delays.

The Liberty's setup and hold checks already hold the block's 5% on-chip
variation, and its clock-to-output arcs do not. The chip must apply its own
5% cell and net derates to the instance as to any cell, and no check derate.

Port budgets
------------

The budgets are the specification's. Minimum delays are 0 ps on all ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the block
     - Inside the block
   * - ``row_data``, ``row_start``, ``row_end``, ``row_valid``,
       ``row_class``, ``row_req``
     - in
     - 765 ps input delay
     - 376 ps to the capture flop
   * - ``row_gnt``
     - out
     - 765 ps output delay
     - 376 ps from the grant flop
   * - ``eg_ready``
     - in
     - 470 ps input delay
     - 671 ps
   * - ``eg_data``, ``eg_valid``, ``eg_start``, ``eg_end``, ``eg_class``
     - out
     - 530 ps output delay
     - 611 ps from the stream flop
   * - ``slice_id``, ``scan_in``
     - in
     - 765 ps input delay
     - 376 ps
   * - ``rst_n``
     - in
     - 765 ps input delay
     - 1,587 ps to the first synchronizer stage, without clock latency
   * - ``scan_out``
     - out
     - 765 ps output delay
     - 376 ps

The inside figures are the period of 1,176 ps less the outside delay and the
setup uncertainty of 35 ps, but for ``rst_n``, whose bound is under Reset. Each input reaches a flop and each output leaves
one through buffers and inverters alone. In shift mode every port is timed
against ``scan_clk`` with 4 ns of input and output delay.

Each row bus passes all sixteen columns without repeater flops. The top level
may buffer a row, but must carry it from the ingress port's flop to the
farthest column within the 765 ps input delay at SS, and each grant back to
its ingress port within the 765 ps output delay. An ingress port requests one
column at a time and lowers its request after a grant as the Interface
specification (Request and grant) requires.

Reset
-----

``rst_n`` is asynchronous at the pin and may be shared by all sixteen
instances, since each instance synchronizes it to ``clk`` in two flops. Its
path to the first synchronizer stage is bounded to two periods (2,352 ps),
the 765 ps input delay included, and has no hold check. The block stays in
reset for at least twelve cycles after the synchronized release, makes no
grant and takes no beat during reset, and loses any cell granted before it.
Releases 1.0 to 1.2 and 2.0 still drive a grant in the first cycle of reset,
and its cell is lost too (Interface specification, Release 1.3). The egress
port must discard a cell cut short by reset. The cycle-level
behaviour is given in the Interface specification (Reset).

Scan
----

In function ``test_mode`` and ``scan_en`` are tied low, and every
``scan_out`` pin is low. For scan, ``test_mode`` is held high, which selects
``scan_clk`` (100 MHz, asynchronous to ``clk``) at the root of the tree and
bypasses the reset synchronizer so that ``rst_n`` acts directly.
``scan_en`` high shifts and low captures, both on ``scan_clk``, and the clock
gates pass the clock while it is high.

Each instance has eight chains of 1,629 flops (13,032 in all), chain *k*
from ``scan_in[k]`` to ``scan_out[k]``. The flops are split by position into
eight strips of equal count, chain 0 in the leftmost, and each chain runs up
the left half of its strip and down the right half. Every chain inverts,
since each scan flop passes its data on from QN and a chain holds an odd
number of them. The flop order along each chain follows from the final
netlist. The sixteen columns give 128 chains.

Views
-----

``make handoff`` builds the views from the final database into
``build/handoff``. The LEF, the Liberty views and the pin order file are
also committed under ``views/``, and every sign-off run builds them again and
compares the two.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - File
     - Content
     - Corners and modes
   * - ``oqb.gds``
     - Layout with the standard cells merged and a label on every pin. The
       kit holds no layout of the SRAM macro, so its twelve instances are
       empty ``fakeram_256x64`` cells, a black box for the chip's merge.
     - n/a
   * - ``oqb.lef``
     - Abstract, as above
     - n/a
   * - ``oqb_func_SS.lib``, ``oqb_func_TT.lib``, ``oqb_func_FF.lib``
     - Timing model of the ports, written in a session that holds its
       corner alone, from the hand-off constraints without input drivers,
       with a guard band of 0.5 ps (see below)
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), function
   * - ``oqb_shift_SS.lib``, ``oqb_shift_TT.lib``, ``oqb_shift_FF.lib``
     - As above, timed against ``scan_clk``
     - SS, TT, FF, scan shift
   * - ``oqb.v``
     - Final netlist with the scan chains stitched, tap and fill cells
       included. These have no Liberty view, so a timer reads them as black
       boxes.
     - n/a
   * - ``oqb.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so one file serves every corner.
     - SS, TT, FF
   * - ``oqb_func.sdc``, ``oqb_shift.sdc``
     - The block's constraints as resolved on the routed tree, with the
       reference register of the budgets and a comment on each budget's
       reason. They source no file and set no input driver.
     - function, scan shift
   * - ``oqb_pins.txt``
     - Pin order, as above
     - n/a

The Liberty views must never be optimistic against the block's own timing
with the sign-off parasitics. Every setup and hold constraint and every late
clock-to-output delay must be at least, and every early clock-to-output delay
at most, what the timer gives for the same path. Two causes are handled when
the views are written:

- The timer gives the clock mux's output (the root of the clock tree) the
  slew of every input of the mux, the select held by ``test_mode`` and the
  stopped clock included. The layout tool, which writes the views, takes the
  live clock's arc alone and saw a root about 5 ps sharper at SS (20.7 ps
  against 26.0 ps rising), so its late clock arrived about 2 ps early. Each
  Liberty session now gives the root the slews that it has with the case
  settings lifted, which are the timer's.
- The two timers still differ by some tenths of a ps on a path, and a top
  level reads the clock-to-output tables between their load points. Every
  check and late delay of the written tables is therefore raised by 0.5 ps
  and every early delay lowered by 0.5 ps (the make variable
  ``HANDOFF_GUARD``).
- ``rst_n`` is bounded by a maximum delay that ignores clock latency, since
  it is asynchronous and reaches only the first stage of its synchronizer.
  The layout tool writes its setup arc as a plain check against ``clk`` and
  credits the clock latency of that stage (310 ps at SS, 225 ps at TT, 177 ps
  at FF), which the bound does not grant. Its setup tables are raised by the
  stage's early clock arrival, which each Liberty session reads and logs.

``make handoff-readback`` reads each view with the kind of tool that takes it
at the top level. The layout tool reads the abstract with each Liberty view
around a wrapper of the block, the timer reads each SDC with the netlist and
SPEF at each corner, and KLayout reads the GDS. It then times every port that
has a budget in a mode (1,210 in function, 1,211 in shift), once in the block
with its netlist and SPEF and once in the Liberty view, each against a zero
budget at the clock pin with the mode's cases, loads, derates and exceptions.
Each arc, rising and falling, fails if the view is optimistic by any amount,
or pessimistic by more than 1% of the arc or 2 ps, whichever is more. A path
that exists in only one of the two also fails. The clock ports and the ports
held by case analysis have no budget and are listed. The read-back takes the
abstract, the Liberty views and the pin order from ``HANDOFF_VIEWS``, by
default the views just built, and the rest from ``build/handoff``, so that
``make handoff-readback-committed`` reads the committed views in ``views/``.
The SDC reads back clean in both modes at all three corners. Without the
input drivers that stand in for the chip's, the block's worst setup slack
reads +96.6 ps at SS and its worst hold +5.9 ps at FF in function, against
the sign-off figures of +88.1 ps and +7.0 ps with them.

.. list-table:: Liberty arcs of release 1.0 against the block's timing (ps), ``rst_n`` left out of the first column
   :header-rows: 1

   * - Mode and corner
     - As first issued, largest optimism (late clock-to-output, hold)
     - Issued again, pessimism (least, most)
   * - function, SS
     - 2.47, 2.17
     - 0.07, 1.26
   * - function, TT
     - 1.14, 0.95
     - 0.26, 1.17
   * - function, FF
     - 0.64, 0.55
     - 0.33, 1.01
   * - shift, SS
     - 2.01, 1.82
     - 0.21, 1.33
   * - shift, TT
     - 0.98, 0.87
     - 0.25, 1.27
   * - shift, FF
     - 0.61, 0.56
     - 0.26, 1.06

Release 1.1
-----------

Release 1.1 changes only logic inside the block (Interface specification,
Release 1.1). Its ports, pin shapes, pin order, outline and clock tree are
release 1.0's, so a chip that holds release 1.0 takes release 1.1's GDS,
netlist, SPEF and Liberty views and keeps the LEF and the pin order file.
``make eco-handoff`` writes release 1.1's views from the ECO database into
``build/eco/handoff`` by the same rules, and they are committed in
``eco/views``. Every sign-off run of release 1.1 compares its LEF and pin
order with release 1.0's committed ones, and they are equal (run 011).
The read-back of release 1.1's views, built and committed, passed 58 of 58
items, as did release 1.0's (run 011). Release 1.1's arcs lie 0.07 ps to
1.26 ps above the block's own timing in function and 0.17 ps to 1.33 ps in
shift, release 1.0's 0.07 ps to 1.26 ps and 0.21 ps to 1.33 ps.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is release 1.1's function closed again as a new layout for the
chip's faster bin, with the core clock at 1,000 ps (Design plan, Release 2.0:
the 1 GHz grade). Its ports, pin shapes and places, pin order, M9 supply
straps and outline are release 1.1's, so a chip that holds release 1.1 takes
the grade's GDS, netlist, SPEF and Liberty and keeps the LEF and the pin
order file. ``make GRADE=1ghz handoff`` writes the grade's views into
``build/1ghz/handoff`` by the same rules, from the grade's constraints, and
they are committed in ``grade/views``. Every sign-off run of the grade
compares its LEF and pin order with release 1.1's committed ones in
``eco/views``, and they are equal byte for byte (run 014).

Period and budgets. The period of ``clk`` is 1,000 ps; scan shift stays at
10,000 ps. The port budgets are the specification's, in picoseconds, as for
release 1.1: 765 ps of input delay on the row buses and of output delay on the
grants, 470 ps on ``eg_ready`` and 530 ps on the egress outputs, all from the
mean clock arrival at the block's registers, with minimum delays of 0 ps. The
block's own share is therefore 200 ps on the row inputs and grants, 495 ps
from ``eg_ready`` and 435 ps to the egress outputs, less the setup
uncertainty of 35 ps already taken.

Clock. The grade's tree is shorter: the mean arrival at the registers is
262.6 ps at SS, 195.0 ps at TT and 157.7 ps at FF in function (run 014),
against 352.8 ps at SS for release 1.1, and the port registers lie within
37.8 ps of that mean at SS. A chip tree balanced to release 1.1's instances
must therefore be balanced again for the grade; the Liberty views give the
grade's latency.

Power, per instance, at TT on the specification's workload at 1,000 ps
(run 014): 80.32 mW, of which 63.86 mW in the twelve banks (with the
specification's 2.5 mW each) and 1.561 mW leakage (release 1.1: 73.90 mW and
1.556 mW). That is about 115 mA from the 0.7 V supply. The static IR drop
inside the block is 1.13% (7.9 mV), against release 1.1's 0.94%, within the
specification's 2%; the chip's own drop adds to it.

Liberty. The grade's views carry a guard band of 0.8 ps (release 1.1: 0.5
ps), since at 0.5 ps one shift arc of ``rst_n`` was 0.2 ps optimistic at SS.
On the grade's netlist the reset's worst path in function ends at the input
of the reset bypass mux, not at the synchronizer, so the reset's setup arcs
are raised by the shortfall of that path as well (16 to 22 ps). The
read-back of the grade's built views passed 58 of 58 items, with function
arcs 0.59 ps to 6.64 ps and shift arcs 0.09 ps to 1.60 ps above the block's
own timing (run 014).

Release 1.2: the power revision
-------------------------------

Release 1.2 is release 1.1's function with clock gates and spare cells, in a
new layout of release 1.1's outline at 1,176 ps (Design plan, Release 1.2:
the power revision). Its ports, pin shapes and places, pin order, M9 supply
straps and outline are release 1.1's, so a chip that holds release 1.1 takes
release 1.2's GDS, netlist, SPEF and Liberty and keeps the LEF and the pin
order file. ``make LP=1 handoff`` writes its views into ``build/lp/handoff``
by the same rules, and they are committed in ``lp/views``; every sign-off
run of release 1.2 compares its LEF and pin order with release 1.1's committed
ones in ``eco/views``, and they are equal byte for byte (run 019).

Power, per instance, at TT (run 019): 42.89 mW over the
specification's whole workload run and 64.73 mW over its burst
(cycles 48 to 408, eight banks busy in every cycle), against release 1.1's
73.90 mW and 80.38 mW. The banks take 36.07 mW of the first figure
with the specification's 2.5 mW each. That is about 61 mA from
the 0.7 V supply over the whole run and 92 mA over the burst, for
each instance. Leakage is 1.561 mW (release 1.1: 1.556 mW). The static
IR drop inside the block is 0.63% over the whole run and 1.20% at
the burst's power, within the specification's 2%; the chip's own drop adds to
it. A bank draws power at its clock pin only in cycles with a read or a
write, so the block's current follows the traffic more closely than release
1.1's: the chip's supply should be sized for the burst figure.

Clock. Release 1.2 uses the grade's LVT clock path: the mean arrival at the
registers is 302.1 ps at SS and 182.5 ps at FF in function (release 1.1:
352.8 ps at SS), and the port registers lie within -15.5 to +16.8 ps of that
mean at SS; each bank is clocked through its own gate and buffer 35.0 to
47.1 ps ahead of the mean of its channel registers at FF, and at least 30.5 ps
ahead of each (``make LP=1 clock-report`` on run 019's layout, with the
sign-off run's parasitics). A chip tree balanced to release 1.1's instances
must be balanced again; the Liberty views give release 1.2's latency.

Liberty. Release 1.2's views carry a guard band of 1.0 ps, because at 0.5 ps
the reset's two setup arcs in shift read 0.35 and 0.17 ps optimistic at SS
(run 018).

Spare cells. Release 1.2 carries 54 clusters of spare cells, 594 cells in
all, fixed in place, for a fix after tape-out that changes only wires and
vias on M1 to M7. Each cluster holds one each of INVx1, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1 (an AND-OR, which with the
cluster's inverter on one select serves as a two-input multiplexer), a scan
flop SDFHx1 and a tie-high and a tie-low cell, all RVT, side by side in one
row. The clusters stand on a 9 x 6 grid of about 25 um: their lower left
corners lie near x = 12, 37, 62, 87, 113, 138, 163, 188 and 213 um and
y = 14, 39, 64, 89, 114 and 138 um, and those whose grid point fell on a bank
moved to the nearest row beside it; every point of the rows is within
18.0 um of a cluster. Instance names are ``spare_N_KIND`` (``N`` from 0 to
53, ``KIND`` inv, buf, nand2, nor2, aoi21, oai21, xor2, mux2, flop, tiehi,
tielo), and ``make LP=1 check-spare`` lists what it finds. Every input of a
spare gate is held by its cluster's tie cells (NAND2 and OAI21 high, the rest
low) and no output drives anything. The spare flop has D tied low, is
clocked from the nearest leaf of the tree and sits in the scan chain of its
strip, so it shifts like any other flop; its output feeds only the next
flop's scan input. A metal-only fix disconnects a spare cell's inputs from
the tie nets, connects them to the nets that the fix needs and its output to
the load, and routes those nets again; the spare flop can take a new D and a
functional clock the same way, and then leaves the scan chain unchanged.

Release 1.3: cap values above the pool size, and no grant in reset
------------------------------------------------------------------

Release 1.3 changes two things for the chip's driver and ports:

- A Set cap (opcode 1) or Set every cap (opcode 3) with a value above *P* =
  384 sets the cap, or every cap, to *P* with status 0, and reply beat 2
  gives 384 (Interface specification, Release 1.3). The driver's value 4095
  for an input without limit therefore works as intended. Releases 1.0 to
  1.2 answer such a command with status 2 and keep the old cap, and so does
  release 2.0, the 1 GHz grade, which has no spare cells and keeps the old
  behaviour: a driver that serves both bins must still write 384 on release
  2.0. Value 0, values 1 to *P*, opcode 2 and the undefined opcodes behave as
  in release 1.2.
- No grant is driven from the first cycle of reset (*a* + 2) on, so an
  ingress port keeps a cell that it would otherwise have sent into the
  reset and sends it after reset (Interface specification, Reset). Releases
  1.0 to 1.2 and 2.0 still drive in *a* + 2 a grant chosen just before, and
  its cell is lost.

Release 1.3 is a metal-only fix on release 1.2's masks. Its base layers (every
layer below M1, and the cells' places and masters) and M8 and M9 equal release
1.2's, so a chip that holds release 1.2 takes release 1.3's GDS, netlist, SPEF
and Liberty views, keeps release 1.1's LEF and pin order, and orders new
masks for the changed layers alone (listed by the GDS comparison of
``make metal-xor`` on run 021's layout): M2 to M7 and V1 to V6, twelve
masks; M1 and every layer below it, V7, M8 and M9 are unchanged. The ports, pins,
outline, clock tree and scan chains are release 1.2's; no spare flop is used.
``make metal-handoff`` writes the views into ``build/metal/handoff``, and the
Liberty views are committed in ``eco/metal/views``. They carry release 1.0's
guard band of 0.5 ps again: release 1.2's 1.0 ps covered two reset arcs that
were optimistic on a layout that release 1.2 later replaced. The small
differences that remain come from the delay calculation of the layout tool
against OpenSTA on the long, resistive reset nets.

Spare cells used (run 021's edit, from ``make metal-map``): 40 of the 432
logic spares, in 19 of the 54 clusters. The cap clamp takes the 16 in
clusters 12 to 21; the grant register clear takes the other 24, in clusters
17 to 41 around the allocator and one buffer in cluster 24 by the reset
synchronizer.

.. list-table:: Spare cells used by release 1.3
   :header-rows: 1
   :widths: 14 50

   * - Cluster
     - Cells
   * - 12
     - AOI21x1, BUFx2, AO22x1
   * - 13
     - AOI21x1, AO22x1
   * - 14
     - AOI21x1, AO22x1
   * - 15
     - AOI21x1, INVx1, AO22x1
   * - 16
     - INVx1, AO22x1
   * - 17
     - AO22x1
   * - 18
     - BUFx2, AO22x1, XOR2x1
   * - 21
     - AO22x1
   * - 22, 23
     - AOI21x1 each
   * - 24
     - BUFx2
   * - 27, 39, 41
     - AO22x1 each
   * - 28
     - BUFx2, AO22x1
   * - 33, 35, 40
     - BUFx2, AO22x1, NAND2x1, NOR2x1 each
   * - 34
     - AO22x1, NAND2x1, NOR2x1

One existing cell is left without a load: ``u_alloc._2332_``, a NOR2x1 whose
only load was the D pin of ``gnt_bank_sel[10]``, which now takes its
function with the clear from a spare gate. The spares left, with the largest
distance from any point of the core to the nearest one of each kind: AOI21 48
(39.2 um), BUF 47 (43.1 um), INV 52 (27.5 um), AO22 38 (44.8 um), NAND2 50
(31.0 um), NOR2 50 (30.7 um), OAI21 54 (25.2 um), XOR2 53 (27.4 um), and the
54 spare flops and tie cells. The next fix near the configuration unit or the
allocator has fewer AO22, AOI21 and BUF cells within reach.

Estimates from the SRAM model
-----------------------------

The SRAM macro has a typical timing view only, derated by 10% at every
corner. These figures rest on it and are estimates:

- every path through a bank inside the block (the read into the channel
  registers, and the write, address and enable paths with their hold at the
  bank's inputs)
- the banks' clock advance, and the low end of the Liberty's clock tree path
  arcs
- the banks' power, and with it the IR drop and the current above

No port arc passes through a bank, so the Liberty's port checks and
clock-to-output arcs do not rest on the SRAM view.

Known limits
------------

- The SRAM macro has no layout, so the GDS holds it as an empty cell, and DRC
  and LVS take it as a black box.
- The SPEF comes from the flow's extraction, not from the sign-off command's.
- The abstract has no antenna figures.
- In each mode the timer reports the clock port of the other mode without an
  input delay (``scan_clk`` in function, ``clk`` in shift). That clock is
  stopped by ``test_mode`` and reaches no register.
