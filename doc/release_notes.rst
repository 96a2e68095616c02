Release notes
=============

Every release of ``oqb`` is built from this repository. A release starts
from an earlier one, either from its sources or from its routed database,
and changes no file that the earlier release reads to build, so every
release that is signed off can still be rebuilt as it was signed off. The
specification's limits hold for every release. Figures name the run that
produced them, and Runs holds a record of each run. Releases are
listed newest first.

.. list-table::
   :header-rows: 1

   * - Release
     - Name
     - Starts from
     - Change
     - Release run
   * - 1.3
     - ``oqb-metal``
     - Release 1.2's routed database
     - Cap values above the pool size taken as the pool size, and no grant
       in reset, in metal only
     - 021, at b3c680e
   * - 1.2
     - ``oqb-lp``
     - Release 1.1's sources
     - Clock gates for lower power, and spare cells
     - 019, at 0cfd93c
   * - 2.0
     - ``oqb-1ghz``
     - Release 1.1's sources
     - A new layout at 1,000 ps for the chip's faster bin
     - 015 and 016, at d1ca11e
   * - 1.1
     - ``oqb-eco``
     - Release 1.0's routed database
     - Control opcode 3 (Set every cap)
     - 011, at 0e91a62
   * - 1.0
     - ``oqb``
     - The specification
     - The block as specified
     - 010, at 62845b7

Release 1.3: a metal-only fix on release 1.2
--------------------------------------------

The chip's driver writes a cap value of 4095, which sets every bit of the
12-bit field, to mean an input without a limit. Releases 1.0 to 1.2 answer
that command with status 2 and leave the cap as it was. Release 1.3 takes
any value above the pool size (P = 384) as P, with status 0, for opcode 1
(Set cap) and opcode 3 (Set every cap). For these two opcodes a value of 0
still gets status 2 and changes nothing, values 1 to P behave as before, and
beat 2 of the reply gives the cap after the command, which is 384 for a value
above P. Opcode 2 and the undefined opcodes behave exactly as in release 1.2.

Release 1.3 also drives no grant from the first cycle of reset (cycle
*a* + 2) on. Releases 1.0 to 1.2 still drive in that cycle a grant chosen in
the cycle before; the row capture is already in reset, so the port sends
the cell into the reset and it is lost, against the requirement that no port
accepts a transfer while the logic behind it is in reset. Release 1.3 clears
the grant register while the reset synchronizer's second stage is low, so
the port keeps the cell, requests through the reset and is granted in
*b* + 16, the first grant after reset. Nothing else in the function changes.

The fix is a metal-only ECO on release 1.2's routed database, so the product
keeps release 1.2's base masks. No cell is added, removed, moved or resized.
Only the connections of spare cells and existing pins change, on wires and
vias of M1 to M7, and M8 and M9 stay as they are. The RTL changes lie in the
configuration unit, the reset synchronizer and the allocator, and add no
register. They change the next state of the 144 cap flops and their group's
clock gate, the 9 ``reply_cap`` flops, the status bits of the egress FIFO
entries and the 45 flops of the grant register. The ECO starts from release 1.2 as
signed off, not from a rebuild of it, so the ECO stage stops when the rebuilt
release 1.2 differs from a committed digest of the signed-off base layers
and placed instances.

The release is configured in ``signoff/oqb_metal.toml`` and built in
``build/metal``. Its patches (RTL, model and testbench, and the grant
register clear in ``reset_grant.patch``) stand in ``eco/metal/`` and are
applied by ``make metal-src`` to a copy of release 1.2's sources. Release
2.0 has no spare cells and keeps the behaviour of releases 1.0 to 1.2 for
values above P and in the first cycle of reset.

Release 1.3's release run is run 021: a clean checkout of fd1a85e with an
empty ``build/``, ``make signoff-metal SIGNOFF_ARGS=--record``, the Liberty
views committed from that build (b3c680e, the release commit), and
``--release`` on the same build (SIGNOFF PASS, 32 checks passed, nothing open). Run 020 signed off
the cap clamp alone, before the grant register clear.

.. list-table:: Release 1.3 targets (run 021)
   :header-rows: 1

   * - Target
     - Bound
     - Measured
   * - The specification's limits, at 1,176 ps
     - unchanged
     - met; setup +46.7 ps at SS, hold +18.4 ps at SS and +2.4 ps at FF
       (function); setup +1,014.4 ps at SS (shift, ``scan_en`` to
       ``scan_out``; register paths +4,019.3 ps)
   * - No grant in reset
     - ``row_gnt`` low from cycle *a* + 2, the request granted in *b* + 16
     - the locked testbench's 12 runs pass on the RTL and in gatesim on the
       synthesized and final netlists; ``random`` seed 2 and
       ``reset+reset_stream`` fail without the clear
   * - Power over the workload at TT
     - at most 55.4 mW, release 1.2's goal
     - 42.88 mW (release 1.2: 42.89 mW), static IR drop 0.63%
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0 each
   * - ``nets_rerouted``
     - 120: 109 changed nets of the first two-step edit and a tenth more for
       the router's neighbours (the final edit changes 108)
     - 114
   * - GDS against release 1.2's, layer by layer
     - no difference below M1 or on M8 and M9
     - passed; changed M2 to M7 and V1 to V6 only (``make metal-xor``)
   * - Changed paths, through the spare cells to the cap, ``reply_cap``,
       FIFO status and grant register flops and the cap group's clock gate
     - setup at SS, hold at SS and FF, in both modes
     - setup +40.7 ps at SS (function, into a cap flop), +69.3 ps at the
       clock gate; hold +145.7 ps at SS and +61.6 ps at FF
       (``make metal-timing``)
   * - LEF and pin order
     - equal to release 1.1's
     - equal byte for byte
   * - Scan chains
     - equal to release 1.2's, since no spare flop is used
     - equal (frozen clock tree and placement, and the scan shift check)
   * - RTL against release 1.2's with the grant register clear
     - every register equal, assuming no command of opcode 1 or 3 with a
       value above P
     - proved (``make metal-rtl-proof``); fails against release 1.2 without
       the clear at the grant register, on opcode 2's status changed and
       without the assumption
   * - ECO netlist
     - equivalent to the patched RTL and to its synthesized netlist
     - ``equiv`` and ``rtl`` passed, 13,095 registers

The edit uses 40 spare cells in 19 clusters: 16 for the clamp in clusters
12 to 21 (seven AO22x1, four AOI21x1, two INVx1, two BUFx2 and one XOR2x1),
and 24 for the clear (nine AO22x1, five BUFx2, two AOI21x1, four NAND2x1 and
four NOR2x1); the Integration notes list them by cluster with the reach of
the spares left. One existing NOR2x1 is left without a load. Mutant 104,
which release 1.2's and 1.3's testbenches leave alive, is proved equivalent
at the block's pins (``make mutant-104-proof``), so it cannot be caught by a
better test. Mutant 3 (the clear's ``rst`` term stuck at 0) survives too; it
is taken as equivalent in function, since no grant can be chosen while the
internal reset is high, but that has no proof of its own.

Release 1.2: the power revision
-------------------------------

Release 1.2 respins the 850 MHz product for lower power with release 1.1's
function, and puts 594 spare cells in 54 clusters into the new base layout,
so that a fix found after tape-out can be made in metal alone (Design plan,
Release 1.2: the power revision). Its RTL changes are clock gates, as
patches in ``lp/`` on release 1.1's patched sources. Each bank gets a gate
enabled by the register that drives its ``ce_in``, each bank's link table
gets one, and 34 more sit on twelve register groups that load in under a
quarter of the workload's cycles. Every enable holds its group's reset. The
RTL is proved equal to release 1.1's register by register, with the bank
clock pins as the stated difference (``make LP=1 rtl-equivalence``). The
outline, ports, pins, M9 straps, LEF and pin order are release 1.1's, and
the specification's limits hold unchanged at 1,176 ps. The release is
configured in ``signoff/oqb_lp.toml`` and built in ``build/lp``. Releases
1.0, 1.1 and 2.0 read none of its files, and ``make check-stage-inputs``
shows their stage inputs unchanged, so runs 015 and 016 stand.

.. image:: images/layout_1_2.png
   :alt: Routed layout of release 1.2 with the spare-cell clusters in red

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area
     - Release 1.2
   * - Function, testbench, limits
     - Release 1.1's, unchanged. Every bench run of release 1.1 passes on
       release 1.2, in two and in four states.
   * - RTL
     - Clock gates behind ``oqb_clock_gate``: 12 on the banks, 12 on the link
       table and 34 on twelve other register groups (138 in all, against
       release 1.1's 80). The link table is written as packed arrays, and
       each bank has a read check.
   * - Bank clock
     - The gate drives the bank's own buffer, which is hung 38 to 51 ps
       ahead of the channel registers at FF
   * - Clock tree
     - The grade's LVT path: tree, bank and port buffers, clock mux and
       gates
   * - Hold
     - Repaired in the tree stage only where the estimate misses, and in the
       ECO on the extracted routes with a 3 ps margin and LVT delay cells
   * - Sizing
     - Power recovery after the tree stage's setup repair, and flops RVT from
       placement on
   * - Spare cells
     - 54 clusters of eleven RVT cells (594, 1.0% of the instances), fixed on
       a 25.5 um grid, with their flops in the chains
   * - Views
     - New GDS, netlist, SPEF and Liberty (guard band 1.0 ps). The LEF and
       pin order equal release 1.1's.

Targets
~~~~~~~

Release 1.2's figures come from its release run 019 (sign-off at 0cfd93c),
and its burst figures from ``make power-burst`` on the same build. Release
1.1's figures come from run 011 (0e91a62), and its burst from run 017, which
run 019 measured again on release 1.1's layout built from its own checkout
with the same result.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Release 1.2
   * - Power over the workload, TT
     - at most 55.4 mW, 25% below release 1.1
     - 73.90 mW
     - 42.89 mW
   * - Power over the burst, TT
     - at least 15% below release 1.1, at most 68.32 mW
     - 80.38 mW (run 017)
     - 64.73 mW, 19.5% below
   * - Static IR drop
     - at most 2% per rail, 2.5 mW per SRAM
     - 0.94% at 73.90 mW, 1.28% at 80.38 mW
     - 0.63% at 42.89 mW, 1.20% at 64.73 mW
   * - Leakage at TT
     - reported
     - 1.556 mW
     - 1.561 mW
   * - Setup at SS
     - met, 35 ps uncertainty, 5% OCV
     - +80.7 ps (function), +1,113 ps (shift)
     - +125.3 ps (function), +1,014.6 ps (shift)
   * - Hold at SS and FF
     - met, 8 ps uncertainty
     - +20.0 and +8.5 ps (function), +9.4 ps at FF (shift)
     - +15.6 and +2.5 ps (function), +15.0 and +2.5 ps (shift)
   * - Request pin to grant pin
     - at most 4 cycles
     - 3 cycles
     - 3 cycles
   * - Egress payload rate
     - at least 50 Gb/s
     - 51.02 Gb/s
     - 51.02 Gb/s
   * - Fill rate
     - seven port rates, empty and after a prefill
     - 7.00 and 7.00
     - 7 and 7
   * - Size
     - about 48,000 cells
     - 47,991 cells
     - 48,043 cells (48,031 standard cells and 12 banks), and 594 spare
       cells in the layout
   * - Outline
     - release 1.1's
     - 230.04 x 153.36 um
     - 230.04 x 153.36 um, with the LEF and pin order equal to release 1.1's
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7, no violation
     - no signal above M7, no violation
   * - Threshold voltages
     - no SLVT, RVT at least 30%
     - RVT 99.7% of 58,237
     - RVT 95.6% of 56,901, and all 13,086 flops RVT
   * - Hold cells
     - reported
     - 3,781 RVT (release 1.0's count, run 014)
     - 2,007 (441 RVT in the tree stage, 1,566 LVT in the ECO)
   * - Port registers from the mean clock arrival at SS
     - within 5% of the period
     - within 15.4 ps
     - -15.5 to +16.8 ps (``make LP=1 clock-report``)
   * - Scan
     - eight chains within 10%
     - eight of 1,629, shifted
     - eight of 1,635 or 1,636 with the spare flops, shifted
   * - Spare cells
     - about 1%, every point within about 20 um
     - none
     - 594 in 54 clusters (1.0%), every point of the rows within 18.0 um
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 16 of 20
     - 29 of 30, 15 of 20 by the testbench alone (17 of 20 with the counter
       testbench)
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 98.7% of branches
     - 100% of lines, 97.5% of branches
   * - Planted faults
     - every serious case of the review fails a test
     - 5 of 5
     - 2 of 2 (P2 and P4)
   * - CI
     - about 20 minutes
     - 1,308 s
     - 1,178 s and 1,615 s, with a layout build or a sign-off run sharing
       the machine

Power by group at TT, in mW, from ``make power-breakdown`` (release 1.1 from
run 017, release 1.2 from run 019):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1, whole run
     - 1.2, whole run
     - 1.1, burst
     - 1.2, burst
   * - Clock network: tree, gates, flop clock pins
     - 12.39
     - 4.47
     - 13.65
     - 7.25
   * - Registers, less their clock pins
     - 0.83
     - 0.84
     - 1.95
     - 1.94
   * - Combinational logic
     - 1.59
     - 1.55
     - 5.30
     - 5.24
   * - Hold cells and port buffers
     - 0.07
     - 0.06
     - 0.41
     - 0.40
   * - SRAM clock pins
     - 27.45
     - 4.42
     - 27.45
     - 18.30
   * - SRAM data pins and leakage
     - 1.57
     - 1.57
     - 1.63
     - 1.60
   * - The specification's SRAM allowance
     - 30.00
     - 30.00
     - 30.00
     - 30.00
   * - Total
     - 73.90
     - 42.89
     - 80.38
     - 64.73

The burst is cycles 48 to 408 of the workload run (``from_ns`` 55.272,
``to_ns`` 479.808), in which eight banks are busy in every cycle (run 017).

Release run
~~~~~~~~~~~

Run 019 first built release 1.2 from a clean checkout of b3b4368, and its
sign-off ended in SIGNOFF FAIL on the RTL check alone. The check read the
link table, written by twelve processes on the banks' gated clocks, as two
memories with twelve write clocks that no flop mapping takes. The table was
then written as packed arrays (89a2c82), which the check never reads as
memories. A clean checkout of 89a2c82 was built into an empty ``build/``.
The packed table moved the placement, so the Liberty views were committed
again from this build (0cfd93c, views only) and the checkout was brought to
that commit. ``make signoff-lp SIGNOFF_ARGS=--record`` then ended in SIGNOFF
PASS (30 checks passed, with frozen, antenna, levels and record not
applicable), and the project's own checks passed, the spare-cell check
among them. ``signoff run signoff/oqb_lp.toml --release --out
build/signoff/oqb-lp-release`` on the same build then ended in SIGNOFF PASS
with nothing open (31 checks passed, the record among them).

CI passed 21 of 21 steps on a clean checkout of b3b4368 in 1,178 s, with a
layout build and a slack run sharing the machine, and on 372e6b2 in 1,615 s,
with the release run's sign-off sharing it. In the first of these, the
sign-off command on the sources (357 s) and release 1.2's early sign-off
(386 s) took nearly two thirds of the time.

Hand-off views
~~~~~~~~~~~~~~

``make LP=1 handoff`` writes release 1.2's views into ``build/lp/handoff``,
and the LEF, Liberty views and pin order are committed in ``lp/views``. Every
sign-off run of release 1.2 compares its LEF and pin order with release 1.1's
committed ones, which they equal byte for byte. The Liberty views carry a
guard band of 1.0 ps. ``make LP=1 handoff-readback`` and
``handoff-readback-committed`` passed 58 of 58 items each in run 019, with no
arc optimistic and none more than 2.09 ps pessimistic.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 017
     - Release 1.1's power by group and unit, over the workload (73.90 mW)
       and its burst (80.38 mW), which sized release 1.2's measures
   * - 018
     - Release 1.2's first layouts: spare cells within 18 um, the bank step
       retried under its floor, and tree-stage hold repair only where the
       estimate misses
   * - 019
     - Release 1.2's release run: the link table as packed arrays, then
       SIGNOFF PASS

Known limits
~~~~~~~~~~~~

- Release 1.2 drives a grant in the first cycle of reset (cycle *a* + 2),
  and the cell of that grant is lost, against the requirement that no port
  accepts a transfer while the logic behind it is in reset. Its masks are
  not made again, so it keeps this fault; release 1.3 carries the mend. On
  its RTL and netlists the testbench's runs ``random`` with seed 2 and
  ``reset+reset_stream`` fail, so coverage and mutants are not measured
  and the fault ``free_gate_without_reset`` is no longer caught by its reset
  run; ``tb/pending`` lists each of these with its figure.
- The mutants check leaves mutant 104 alive. It holds bit 3 of
  ``expect_beats[11]`` in the row capture at 1, which keeps row 11's capture
  window open. Mutants 9, 100 and 102 survive as in release 1.1, and 9 is the
  clock inversion of one gate, which the argument for release 1.0's mutant 10
  covers. The two-state and four-state runs pass with mutant 104.
- The fault of a gate enable without its reset is caught by the reset run and
  the RTL proof, not by the four-state reset check, because the simulator
  takes a clock edge to an unknown value as an edge.
- The Liberty views carry a guard band of 1.0 ps, because at 0.5 ps two shift
  setup arcs of ``rst_n`` read up to 0.35 ps optimistic. The cause inside the
  reset path was not traced.
- The hold cells' power is small in every figure, because the workload's row
  data hardly moves. In the chip the row buses carry the traffic of all
  sixteen columns.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is release 1.1's function closed again as a new layout at
1,000 ps for the chip's faster bin, in the same outline and with the same
pins and supply straps, so that the chip takes a new GDS, netlist, SPEF and
Liberty and keeps release 1.1's LEF and pin order (Design plan, Release 2.0:
the 1 GHz grade). No RTL, testbench or limit changed. The grade lives in
``grade/``, is configured in ``signoff/oqb_1ghz.toml`` and is built in
``build/1ghz``. Releases 1.0 and 1.1 read none of its files, and ``make
check-stage-inputs`` shows their stage inputs unchanged.

.. image:: images/layout_2_0.png
   :alt: Routed layout of release 2.0

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area
     - Release 2.0
   * - Clock
     - 1,000 ps in function (release 1.1: 1,176 ps), scan shift at 100 MHz
       as before
   * - Function, testbench, limits
     - Release 1.1's, unchanged. The bench runs every release 1.1 run at
       1,000 ps.
   * - Layout
     - New synthesis at 1,000 ps and a new layout in release 1.1's outline,
       with its pins and M9 straps
   * - Clock tree
     - LVT buffers, clock mux and clock gates, with a mean arrival of
       262.6 ps at SS in eight levels (release 1.1: 352.8 ps in ten)
   * - Row inputs
     - Hold repaired only in the ECO on the extracted routes, with LVT delay
       cells and a 3 ps margin. The least window is 27.4 ps (release 1.1 at
       1,000 ps: -18.6 ps).
   * - Grants
     - Each grant register and its output inverter held by a placement
       region under its pin
   * - Views
     - New GDS, netlist, SPEF and Liberty (guard band 0.8 ps). The LEF and
       pin order equal release 1.1's.

Targets
~~~~~~~

Release 2.0's figures come from its release run 015 (sign-off at d1ca11e),
which equal run 014's, except for the CI time and the hold cells, which come
from run 014. Release 1.1's come from run 011 (0e91a62).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Release 2.0
   * - Clock
     - 850 MHz, and 1 GHz (1.000 ns) for the grade
     - 1.176 ns, setup +80.7 ps at SS
     - 1.000 ns, setup +2.6 ps at SS (goal ``period_ns`` at most 1.0 met)
   * - Setup at SS
     - met, 35 ps uncertainty, 5% OCV
     - +80.7 ps (function), +1,113 ps (shift)
     - +2.6 ps (function), +1,149.8 ps (shift)
   * - Hold at SS and FF
     - met, 8 ps uncertainty
     - +20.0 and +8.5 ps (function), +9.4 ps at FF (shift)
     - +23.9 and +3.6 ps (function), +4.4 ps at FF (shift)
   * - Row inputs
     - 765 ps input delay
     - met
     - met on all 1,104 row-input endpoints, least setup +4.0 ps, least hold
       +4.1 ps
   * - Grants
     - 765 ps output delay
     - met
     - met, +42.8 ps at SS
   * - Egress
     - 530 ps output, 470 ps on ``eg_ready``
     - met
     - met, +82.3 ps at SS
   * - Port registers from the mean clock arrival at SS
     - within 5% of the period
     - within 15.4 ps
     - within 37.8 ps
   * - Request pin to grant pin
     - at most 4 cycles
     - 3 cycles
     - 3 cycles
   * - Egress payload rate
     - at least 50 Gb/s
     - 51.02 Gb/s
     - 60 Gb/s
   * - Fill rate
     - seven port rates, empty and after a prefill
     - 7.00 and 7.00
     - 7 and 7
   * - Size
     - about 48,000 cells
     - 47,991 cells
     - 48,090 cells (48,078 standard cells and 12 banks)
   * - Outline
     - release 1.0's
     - 230.04 x 153.36 um
     - 230.04 x 153.36 um, with the LEF and pin order equal to release 1.1's
   * - Routing layers
     - signals on M1 to M7
     - no signal above M7, no violation
     - no signal above M7, no violation
   * - Static IR drop
     - at most 2% per rail
     - 0.94% at 73.90 mW
     - 1.13% at 80.32 mW
   * - Leakage at TT
     - reported
     - 1.556 mW
     - 1.561 mW
   * - Threshold voltages
     - no SLVT, RVT at least 30%
     - RVT 99.7% of 58,237
     - RVT 92.3% of 57,341
   * - Hold cells
     - reported
     - 3,781 RVT (release 1.0's count, run 014)
     - 2,553 (1,201 RVT before the ECO, 1,352 LVT in the ECO), run 014
   * - Scan
     - eight chains within 10%
     - eight of 1,629, shifted
     - eight of 1,629, shifted
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - CI
     - about 20 minutes
     - 1,308 s
     - 1,366 s with a sign-off run sharing the machine (run 014)

Release runs
~~~~~~~~~~~~

The grade closed in run 014, where the whole sign-off of
``signoff/oqb_1ghz.toml`` passed every check but the record, which had no
row for the grade yet. Its release run 015 built it from a clean checkout of
d1ca11e into an empty ``build/``. ``make signoff-grade
SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS (29 checks passed, with frozen,
antenna, levels, faults and record not applicable), and the own checks
passed. ``signoff run signoff/oqb_1ghz.toml --release --out
build/signoff/oqb-1ghz-release`` then ended in SIGNOFF PASS with nothing open
(30 checks passed, the record among them).

The three configurations did not fit into one session, so the grade's ran
first, and releases 1.0 and 1.1 followed on the same commit in run 016. From
a clean checkout of d1ca11e into an empty ``build/``, their build equalled
run 011's byte for byte. The steps of ``make signoff SIGNOFF_ARGS=--record``
for them ended in SIGNOFF PASS for release 1.0 (30 checks passed, with
frozen, antenna, levels and record not applicable) and for release 1.1 (31
passed, with antenna, levels and record not applicable). The own checks
passed on both layouts, and every recorded figure equalled run 011's.

Release 2.0's build inputs are those of d1ca11e. Later commits change only
documents, the record and, in c95d2cb, the grade's make settings for its
testbench runs. Those now run release 1.1's bench, counter and two-column
runs at 1,000 ps outside the sign-off command too, and all of them passed in
run 016 (``make counters-long`` in 3,325 s). CI passed 18 of 18 steps on
c95d2cb in 1,273 s on an idle machine (run 016).

Hand-off views
~~~~~~~~~~~~~~

``make GRADE=1ghz handoff`` builds the grade's views into
``build/1ghz/handoff`` from the grade's final database and constraints. Its
Liberty views are committed in ``grade/views`` with copies of its LEF and pin
order, and every sign-off run of the grade compares its LEF and pin order
with release 1.1's committed ones, which they equal. ``make GRADE=1ghz
handoff-readback`` and ``make GRADE=1ghz handoff-readback-committed`` read
the grade's views back. In run 015 both passed 58 of 58 items, with no arc
optimistic and none more than 6.64 ps pessimistic.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 012
     - Release 1.1's layout timed at 1,000 ps: the failing endpoints by
       class, and the row inputs' window
   * - 013
     - The grade's first layout with the LVT clock path, row-input hold in
       the ECO and grant regions, with 17 row inputs still missing setup
   * - 014
     - The grade closed with LVT delay cells and a 3 ps margin in the ECO
   * - 015
     - Release 2.0's release run for the grade: SIGNOFF PASS
   * - 016
     - Releases 1.0 and 1.1 signed off again on d1ca11e, and the grade's
       testbench runs at 1,000 ps through make

Known limits
~~~~~~~~~~~~

- Release 2.0 drives a grant in the first cycle of reset (cycle *a* + 2),
  and the cell of that grant is lost, against the requirement that no port
  accepts a transfer while the logic behind it is in reset. Its masks are
  not made again, so it keeps this fault; release 1.3 carries the mend. On
  its RTL and netlists the testbench's runs ``random`` with seed 2 and
  ``reset+reset_stream`` fail, so coverage and mutants are not measured;
  ``tb/pending`` lists each of these with its figure.
- Placement's sizing gave the grade 50 LVT scan flops, against its own Vt
  plan.
- The grade meets setup at SS by 2.6 ps, on the row inputs, whose hold the
  ECO repairs to a 3 ps margin at FF on the flow's own extraction. The least
  window is 27.4 ps. A change to the tree or the extraction that moves the
  two timers apart by more than that would need the ECO's margin set again.
- The grade's port registers lie within 37.8 ps of the mean clock arrival at
  SS, inside the limit of 50 ps (5% of the period) but above release 1.1's
  15.4 ps. The port clock settings are release 1.0's, unchanged for the LVT
  tree.
- The grade's configuration lists no planted fault, so its faults check is
  not applicable. The period goal was seen to fail on release 1.1's layout
  judged at the default period (runs 012 and 013), not by a fault of the
  configuration.
- The grade's make rules restate two of the project's rules (the ECO's and
  the hand-off's constraints), and make warns that the ECO recipe is replaced
  on every call with ``GRADE=1ghz``.
- The grade's Liberty views carry a guard band of 0.8 ps, and the least
  pessimistic arc is 0.09 ps above the block's own timing (shift, SS). The
  reset's setup arcs are raised by a shortfall that the hand-off script
  measures on the grade's netlist, where the reset's worst path ends inside
  the reset bypass mux.

Release 1.1
-----------

Release 1.1 adds control opcode 3, Set every cap (Interface specification,
Release 1.1). It is a functional ECO on release 1.0's routed database.
Release 1.0's RTL, model, testbench, constraints and layout scripts are
unchanged, so ``make`` rebuilds release 1.0's database exactly, and the
change is the patches in ``eco/`` with the scripts that apply them to that
database (Design plan, Release 1.1 ECO). The release is configured in
``signoff/oqb_eco.toml`` and built in ``build/eco``.

.. image:: images/layout_1_1.png
   :alt: Routed layout of release 1.1 with the ECO's cells in green

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area
     - Release 1.1
   * - Function
     - Opcode 3 sets the cap of all sixteen inputs, and no longer answers
       status 1
   * - Registers
     - New D-pin logic for the 144 cap flops, the 9 ``reply_cap`` flops and
       bits 29:28 of the 24 egress FIFO entries
   * - Layout
     - 264 cone cells and one repair buffer added and 295 of release 1.0's
       gates removed. No start cell moved or resized, and the ports, pins,
       outline, clock tree and scan chains are unchanged.
   * - Views
     - New GDS, netlist, SPEF and Liberty. The LEF and pin order file are
       release 1.0's.
   * - Liberty, both releases
     - No arc is optimistic against the block's own timing. The clock root
       gets the timer's slew, arcs carry a 0.5 ps guard band, and the reset's
       setup arc no longer credits a clock latency that its bound ignores.
   * - Testbench
     - Run ``every_cap`` for opcode 3 (release 1.1), and run
       ``read_window``, a directed test of review case R2 (both releases)

Targets
~~~~~~~

Release 1.1's figures come from run 011, with the sign-off at 0e91a62.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
   * - Clock
     - 850 MHz (1.176 ns)
     - met at SS, worst setup slack +80.7 ps in function
   * - Setup at SS (0.63 V, 100 C)
     - met, 35 ps uncertainty, 5% OCV
     - +80.7 ps (function), +1,113 ps (shift)
   * - Hold at SS and FF
     - met, 8 ps uncertainty
     - +20.0 ps at SS and +8.5 ps at FF in function, +9.4 ps at FF in shift
   * - Row inputs and grants
     - 765 ps input and output delay
     - set as specified from the mean clock arrival, every port path meets,
       port registers within 15.4 ps of the mean at SS
   * - Egress
     - 530 ps output delay, 470 ps on ``eg_ready``
     - set as specified, every port path meets in the slack check
   * - Request pin to grant pin
     - at most 4 cycles
     - 3 cycles (``bench_grant_latency_max``)
   * - Egress payload rate
     - at least 50 Gb/s
     - 51.02 Gb/s (``bench_egress_payload_gbps``)
   * - Fill rate
     - seven port rates from an empty pool and after a one-input prefill
     - 7.00 and 7.00 port rates (``bench_fill_port_rates``,
       ``bench_prefill_fill_port_rates``)
   * - Size
     - about 48,000 cells, 8 to 12 banks
     - 47,991 cells in the resynthesized patched RTL (47,979 standard cells
       and 12 banks), 47,903 in the layout without buffers and ties
   * - Outline
     - rectangle 3:2, 50% starting utilization
     - 230.04 x 153.36 um (35,279 um2), release 1.0's
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for power only
     - no signal above M7, no router or DRC violation
   * - Static IR drop
     - at most 2% per rail, 2.5 mW per SRAM
     - 0.94% on VDD and 0.80% on VSS at 73.90 mW
   * - Leakage at TT
     - reported
     - 1.556 mW
   * - Threshold voltages
     - no SLVT, RVT at least 30% of instances
     - no SLVT, RVT 99.7% of 58,237 logic instances
   * - Scan
     - eight chains within 10%
     - eight chains of 1,629 flops, traced and shifted in simulation
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 16 of 20 in control logic by the testbench alone
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 98.7% of branches
   * - Planted faults
     - every serious case of the reviews fails a test
     - 5 of 5 in release 1.1's logic, 8 of 8 in release 1.0's
   * - ECO
     - start cells kept, bounds of the Design plan (ECO targets)
     - 0 moved, 0 resized, 295 removed, 265 added, 880 nets rerouted
   * - CI
     - about 20 minutes
     - 1,308 s, with the release build sharing the machine

The frozen check held the ECO to these goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_removed``
     - 294 to 468
     - 295
   * - ``cells_added``
     - 264 to 465
     - 265
   * - ``nets_rerouted``
     - at most 1,496
     - 880

Release run
~~~~~~~~~~~

The release run 011 built both releases from a clean checkout of 0e91a62
into an empty ``build/``. ``make signoff SIGNOFF_ARGS=--record`` ended in
SIGNOFF PASS for release 1.0 (30 checks passed, with frozen, antenna, levels
and record not applicable) and for release 1.1 (31 passed, with antenna,
levels and record not applicable), and the project's own checks passed on
both layouts. ``signoff run signoff/oqb_eco.toml --release`` then ended in
SIGNOFF PASS with nothing open (32 checks passed, the record and the frozen
check among them, with antenna and levels not applicable). At that point
``signoff/pending`` and ``tb/pending`` were empty. The commits of release
1.1 after 0e91a62 changed only documents, the record and the target that
draws the README picture. Run 016 signed both releases off again on
d1ca11e with every recorded figure equal, and it also ran release 1.1's
twelve testbench runs in four states, which run 011 had not run. All of them
passed.

Hand-off views
~~~~~~~~~~~~~~

``make eco-handoff`` builds release 1.1's views from the ECO database into
``build/eco/handoff``, by the same rules as release 1.0's, and the LEF,
Liberty views and pin order are committed in ``eco/views``. Release 1.1's LEF
and pin order are compared with release 1.0's and are equal, so chip
integration takes a new GDS, netlist, SPEF and Liberty and keeps the LEF and
the pin order. Release 1.1 also writes release 1.0's Liberty views again from
its unchanged layout, with the Liberty fix above. ``make
handoff-readback-all`` reads every view of both releases back, built and
committed, with the kind of tool that takes it at the top level. The Liberty
arcs of every port in both modes at all three corners are compared with the
block's own timing on the sign-off parasitics, and the read-back fails on
any arc that is optimistic by any amount. In run 011 all four read-backs
passed 58 of 58 items, with no arc optimistic and none more than 1.33 ps
pessimistic.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 011
     - Release 1.1: the functional ECO on release 1.0's database and the
       whole sign-off of both releases from a clean build, SIGNOFF PASS
   * - 016
     - Releases 1.0 and 1.1 signed off again on release 2.0's commit, with
       figures equal to run 011's

Known limits
~~~~~~~~~~~~

- Release 1.1 drives a grant in the first cycle of reset (cycle *a* + 2),
  and the cell of that grant is lost, against the requirement that no port
  accepts a transfer while the logic behind it is in reset. Its masks are
  not made again, so it keeps this fault; release 1.3 carries the mend. On
  its RTL and netlists the testbench's runs ``random`` with seed 2 and
  ``reset+reset_stream`` fail, so coverage and mutants are not measured;
  ``tb/pending`` lists each of these with its figure.
- The worst setup path at SS ends at the cap registers, through the new
  command decode (an OR4 with 26 loads), at +80.7 ps against release 1.0's
  +88.1 ps. The ECO made no timing repair.
- The cone search matches nets of the two netlists by random simulation and
  proves each match with Z3. Its choice of which copy of a buffered net to
  reuse depends on placement, so the number of removed gates lies between
  the bounds of the plan rather than at one figure.
- The random runs draw opcodes at random, and no count of opcode 3 commands
  in them was taken. Opcode 3 is covered by ``+test=every_cap``.
- The mutants check leaves one mutant of 30 and four of 20 in control logic
  to the testbench alone. With the counter testbench as a second bench,
  mutants 10, 100 and 102 survive, as in release 1.0. Mutant 100 (counter
  byte 2 after 4,194,304 drops) is caught by ``make counters-long``, and 10
  and 102 are equivalent, as the Design plan (Verification) argues. No
  mutant of the sign-off runs fell into release 1.1's new lines, and planted
  faults cover them.
- The ECO stage and the hand-off SPEF use the flow's own extraction, not the
  sign-off command's parasitics, as in release 1.0.

Release 1.0
-----------

Release 1.0 is the block as the specification describes it, with twelve
banks, built from ``rtl/`` and configured in ``signoff/oqb.toml``.

.. image:: images/layout.png
   :alt: Routed layout of release 1.0 with twelve banks in two rows of
         facing pairs, row capture along the top edge and egress at the
         bottom

Targets
~~~~~~~

Release 1.0's figures come from run 010, with the sign-off at 62845b7.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Clock
     - 850 MHz (1.176 ns)
     - met at SS, worst setup slack +88.1 ps in function
   * - Setup at SS (0.63 V, 100 C)
     - met, 35 ps uncertainty, 5% OCV
     - +88.1 ps (function), +1,113 ps (shift)
   * - Hold at SS and FF
     - met, 8 ps uncertainty
     - +19.8 ps at SS and +7.0 ps at FF in function, +7.1 ps at FF in shift
   * - Row inputs and grants
     - 765 ps input and output delay
     - every port path meets, worst row input +88.1 ps, port registers
       within 15.7 ps of the mean at SS
   * - Egress
     - 530 ps output delay, 470 ps on ``eg_ready``
     - every port path meets in the slack check
   * - Request pin to grant pin
     - at most 4 cycles
     - 3 cycles
   * - Egress payload rate
     - at least 50 Gb/s
     - 51.02 Gb/s
   * - Fill rate
     - seven port rates from an empty pool and after a one-input prefill
     - 7.00 and 7.00 port rates
   * - Size
     - about 48,000 cells, 8 to 12 banks
     - 48,134 cells synthesized (48,122 standard cells and 12 banks), 48,037
       without buffers and ties
   * - Outline
     - rectangle 3:2, 50% starting utilization
     - 230.04 x 153.36 um (35,279 um2), 49.95%
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for power only
     - no signal above M7, no router or DRC violation
   * - Static IR drop
     - at most 2% per rail, 2.5 mW per SRAM
     - 0.94% on VDD and 0.80% on VSS at 73.88 mW
   * - Threshold voltages
     - no SLVT, RVT at least 30% of instances
     - no SLVT, RVT 99.8% of 58,267 logic instances
   * - Hold cells
     - reported
     - 3,781 RVT (counted in run 014)
   * - Scan
     - eight chains within 10%
     - eight chains of 1,629 flops, traced and shifted in simulation
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 16 of 20 in control logic by the testbench alone, and 18 of
       20 with the counter testbench as a second bench
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 98.7% of branches
   * - Planted faults
     - every serious case of the review fails a test
     - 8 of 8
   * - CI
     - about 20 minutes
     - 1,157 s, with a sign-off run sharing the machine

Release run
~~~~~~~~~~~

The release run 010 built the block from a clean checkout of 6f2199d into an
empty ``build/``. On that build, ``make signoff`` with ``--record`` at
62845b7, which changes only how ``make ci`` reports its time, ended in
SIGNOFF PASS (30 checks passed, with frozen, antenna, levels and record not
applicable), and the project's own checks passed. ``signoff run
signoff/oqb.toml --release`` then ended in SIGNOFF PASS with nothing open (31
checks passed). Run 011 rebuilt release 1.0 exactly and met its figures
again, and run 016 signed it off once more on d1ca11e.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds release 1.0's views from its final database into
``build/handoff``, and the LEF, Liberty views and pin order are committed in
``views``. Every sign-off run builds them again and compares them with the
committed ones. In run 010 ``make handoff-readback`` passed 56 of 56 items.
Release 1.1 wrote release 1.0's Liberty views again from its unchanged
layout with the Liberty fix of release 1.1, and their read-back then passed
58 of 58 items (run 011).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 001
     - Bank count from trial synthesis at 9 to 12 banks
   * - 002
     - Placement on the designed floorplan
   * - 003
     - First routed layout
   * - 004
     - First whole sign-off run, stopped early
   * - 005
     - Whole sign-off on the rebuilt layout, with the IR check failed
   * - 006
     - Supply pins over the M9 straps, and the new bank pick
   * - 007
     - Finer M5 straps, and the first SIGNOFF PASS
   * - 008
     - Straps over the banks, signed off
   * - 009
     - Row-input margin and the port registers' clock
   * - 010
     - Release 1.0 under the final limits: whole sign-off from a clean
       build, SIGNOFF PASS

Known limits
~~~~~~~~~~~~

- Release 1.0 drives a grant in the first cycle of reset (cycle *a* + 2),
  and the cell of that grant is lost, against the requirement that no port
  accepts a transfer while the logic behind it is in reset. Its masks are
  not made again, so it keeps this fault; release 1.3 carries the mend. On
  its RTL and netlists the testbench's runs ``random`` with seed 2 and
  ``reset+reset_stream`` fail, so coverage and mutants are not measured
  and the fault ``reset_not_held`` is no longer caught by its reset run;
  ``tb/pending`` lists each of these with its figure.
- The SRAM macro has a typical timing view only, so every path through it is
  an estimate with a 10% derate. It has no layout, so the GDS holds it as an
  empty cell and DRC and LVS take it as a black box. Its power is the
  Liberty figure and the 2.5 mW that the specification adds. The kit has no
  antenna rules. These hold for every release.
- The ECO stage and the hand-off SPEF use the flow's own extraction, not the
  sign-off command's parasitics.
- The Liberty views of releases 1.0 and 1.1 carry a guard band of 0.5 ps,
  and at function SS the least pessimistic arc is 0.07 ps above the block's
  own timing. A layout change that moves the two timers further apart than
  that would fail the read-back, and the guard would then be raised.
- Mutants 93 and 95 (counter byte 2) are caught by ``make counters``, and
  mutant 100 (counter byte 2 after 4,194,304 drops) by ``make
  counters-long``. Mutants 10 (the clock of egress FIFO entry 12's gate
  inverted) and 102 (no reset on ``pipe_bank_sel``) are equivalent, as the
  Design plan (Verification) argues.
- The worst row input still carries about 150 to 175 ps of hold delay cells
  at SS, placed by hold repair after the tree on the placement estimate, and
  it differs by 15 ps between two grid variants (run 009).
