Integration notes
=================

The chip holds sixteen instances of ``oqb``, one per egress column, and all
of them share one layout. The column number is a static strap on
``slice_id[3:0]``, tied at the top level and held stable from before reset
ends. Every instance is placed in R0, so that the row pins keep ascending
ingress order from the left and the egress pins stay on the bottom edge.
Ports, cell format and protocol are given in the Interface specification.

The block is 230.04 um wide and 153.36 um tall, with a core of 225.94 um by
149.04 um. The Design plan (Floorplan) derives both.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - Top
     - 1,120 pins in sixteen row groups of equal width (14.12 um), in
       ingress-port order, row 0 at the left. Each group holds its row's
       ``row_req``, ``row_gnt``, ``row_valid``, ``row_start``, ``row_end``
       and ``row_class`` pins and then its 64 ``row_data`` bits. The pins
       alternate between M5 and M7, 0.202 um apart on average.
   * - Bottom
     - ``eg_data``, ``eg_valid``, ``eg_start``, ``eg_end``, ``eg_class`` and
       ``eg_ready`` at the centre, 0.288 um apart. ``clk``, ``rst_n``,
       ``slice_id``, ``scan_clk``, ``scan_en`` and ``test_mode`` just left of
       them. The ``scan_in`` and ``scan_out`` pair of each chain under the
       middle of one eighth of the width, in chain order from the left.
   * - Left, right
     - None

The request and grant of a row sit in that row's group, next to its data, so
a row's whole interface is within 14.12 um along the edge. The exact pin
positions are those of the LEF view. Signals inside the block use M1 to M7
and its supply mesh uses M8 and M9, so no top-level route can cross the block.
The supply pins are on M9.

Row buses
---------

Each row bus passes all sixteen columns without repeater flops. The top level
may buffer a row, but must carry it from the ingress port's flop to the
farthest column within the row input budget below. The same holds for each
grant on its way back to the ingress port. An ingress port requests one column
at a time, and lowers its request in time after a grant as the Interface
specification (Request and grant) requires.

Port budgets
------------

The budgets are the specification's and count from the mean clock arrival at
the block's port registers. The top-level clock tree must balance the
instance clock pins so that this mean arrival matches the clock at the ingress
and egress port registers. Minimum delays are 0 ps on all ports.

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
   * - ``scan_out``
     - out
     - 765 ps output delay
     - 376 ps

The inside figures are the period of 1,176 ps less the outside delay and the
setup uncertainty of 35 ps. Each input reaches a flop and each output leaves
one through buffers and inverters alone. ``rst_n`` is asynchronous, so its
path to the synchronizer is only bounded to two periods (2,352 ps), the
765 ps input delay included, and has no hold check.

Reset and test mode
-------------------

``rst_n`` is asynchronous at the pin and may be shared by all sixteen
instances, since each instance synchronizes it to ``clk``. The block stays in
reset for at least twelve cycles after the synchronized release, makes no
grant and takes no beat during reset, and loses any cell granted before it.
The egress port must discard a cell cut short by reset. The cycle-level
behaviour is given in the Interface specification (Reset).

In function ``test_mode`` and ``scan_en`` are tied low. For scan shift,
``test_mode`` is held high, which selects ``scan_clk`` (100 MHz, asynchronous
to ``clk``) and bypasses the reset synchronizer so that ``rst_n`` acts
directly. Each instance has eight chains of 1,629 flops from
``scan_in[7:0]`` to ``scan_out[7:0]``, so the sixteen columns give 128 chains.
In shift mode all ports are timed against ``scan_clk`` with 4 ns of input and
output delay.

Power
-----

Static IR drop is shared between the levels, since their drops add. The
block's share is 2% of the 0.7 V supply per rail (14 mV), measured from its
M9 supply pins, with each SRAM counted at 2.5 mW. The chip grid must deliver
the block's pins within the chip's remaining share. The twelve SRAMs alone
draw about 43 mA per instance. The standard-cell share follows from the power
of the workload run.

The block is closed without SLVT cells, in its clock tree and hold repair
too, and is held to an RVT share of at least 30% of its instances for the
chip's leakage budget.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block with the standard cells merged. The kit holds no
       GDS of the SRAM macro, so its instances carry no layout.
   * - LEF
     - Abstract with pins, M1 to M7 obstructions and the M9 supply pins
   * - Liberty
     - Timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), one
       file per corner, each written in a session that holds only its own
       corner
   * - Netlist
     - Final Verilog netlist with scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` mode with the port budgets above, as
       resolved on the routed clock tree, without the stand-in input
       drivers. The ``shift`` mode is ``constraints/shift.sdc``.

The Liberty arcs are taken from the ``clk`` pin and include the block's
clock insertion delay. The SRAM figures inside the block rest on a
typical-only model and are estimates.
