Run 014: the 1 GHz grade closed
================================

Run 013's layout with the three changes that its classes called for, all in
the grade's ECO (``grade/flow/eco.tcl``, ``grade/stages.mk``):

- the hold repair takes the LVT delay cells alone, every other buffer barred
  while it runs, so that a row input is not overshot by a whole buffer;
- its hold margin falls from 5 to 3 ps at FF, about 7 ps at SS;
- the constraints are read again once the ECO's routes are extracted, so that
  the last figures use the reference register of the final layout.

The margin is a setting of the layout stages, so ``make GRADE=1ghz gds``
rebuilt the grade from the clock tree on; the tree stage and routing gave
run 013's figures again.

ECO
---

.. code-block:: text

   eco: before, worst setup slack 42.4 ps, worst hold slack -53.5 ps
   [INFO RSZ-0032] Inserted 1351 hold buffers.
   eco: 2479 nets routed anew
   eco: 0 routing violations
   eco: after, worst setup slack 2.7 ps, worst hold slack 4.7 ps

and in shift one delay cell (worst hold after it +5.6 ps).

Hold cells
----------

Delay cells and buffers inserted for hold, by master (``hold*`` instances of
the final netlist):

===========================  ==============  ===========
Master                       Release 1.0     Grade
===========================  ==============  ===========
HB1xp67 RVT                  1,989           1,058
HB2xp67 RVT                  571             89
HB3xp67 RVT                  750             37
HB4xp67 RVT                  471             4
HB1xp67 LVT                                  176
HB2xp67 LVT                                  61
HB3xp67 LVT                                  246
HB4xp67 LVT                                  869
BUFx2, BUFx4 RVT                             13
All                          3,781           2,553
===========================  ==============  ===========

The tree stage's 1,188 RVT delay cells are internal paths (release 1.0's tree
stage also repaired the row inputs); the ECO's 1,352 LVT cells are the
budgeted input ports, about 1.2 for each of the 1,116.

Sign-off slack
--------------

``signoff run signoff/oqb_1ghz.toml --only slack --out build/1ghz/signoff/slack2``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 480 s
   figures: period_ns=1 setup_slack_ns=0.002585 hold_slack_ns=0.003553

=========  ===========  ===========  ===========
Mode       Corner       Setup (ps)   Hold (ps)
=========  ===========  ===========  ===========
func       SS           +2.6         +23.9
func       TT           +67.1        +8.1
func       FF           +101.2       +3.6
shift      SS           +1,149.8     +23.3
shift      TT           +1,432.7     +7.9
shift      FF           +1,567.8     +4.4
=========  ===========  ===========  ===========

Classes and window
------------------

``make GRADE=1ghz path-classes`` with the sign-off command's parasitics: no
class fails. Each class's worst slack:

=================  ==========  ============  ============
Class              Endpoints   Setup at SS   Hold at FF
=================  ==========  ============  ============
Row inputs         1,104       +4.0          +4.1
Scan and strap     15          +14.1         +3.7
Grants             16          +42.8         +19.0
Egress ports       170         +82.3         +23.1
Configuration      5,670       +112.9        +6.8
Allocator loop     608         +124.1        +13.5
Queues             10,606      +126.6        +12.4
Egress unit        4,817       +156.9        +11.4
Crossbar           2,444       +197.8        +14.8
SRAM               1,656       +544.5        +20.7
=================  ==========  ============  ============

The classes take each endpoint's worst path; SRAM paths rest on the bank's
typical-only view.

.. code-block:: text

   window row inputs: 1104 endpoints, least 27.4 ps at u_row_capture.g_row[2].data_q[52]$_DFF_P_/D (setup 9.4 ps at SS, hold 7.7 ps at FF, ratio 2.34), median 41.5 ps, 0 below zero; 0 miss setup at SS, 0 miss hold at FF

Row inputs' window, before and after:

===========================  ============  ===========  ===========  ==================
Layout                       Least (ps)    Median (ps)  Below zero   Misses at SS / FF
===========================  ============  ===========  ===========  ==================
Release 1.1 at 1,000 ps      -18.6         3.8          324          1,104 / 0
Grade, run 013               20.0          35.4         0            3 / 0
Grade, run 014               27.4          41.5         0            0 / 0
===========================  ============  ===========  ===========  ==================

Threshold voltages
------------------

``make GRADE=1ghz check-vt``:

.. code-block:: text

   vt: 57341 logic instances, RVT 52949 (92.3%), LVT 4392, SLVT 0; 508974 physical-only cells not counted

Own checks
----------

``make GRADE=1ghz own-checks`` passed: floorplan (pin sides and order, halos,
macro orientation and channels, routing layers, utilization 49.95%, eight
chains of 1,629), Vt as above, scan shift through all eight chains, and the
four-state reset simulation on the synthesized and final netlists.

Hand-off views
--------------

``make GRADE=1ghz handoff`` and ``make GRADE=1ghz handoff-readback``. The
first read-back failed on the reset's setup arc, 21.1 ps optimistic at
function SS (18.4 ps at TT, 15.3 ps at FF), and on one shift arc of the same
port 0.2 ps optimistic at SS. On the grade's netlist the reset's worst path
ends at an input of the reset bypass mux rather than at the synchronizer, so
the arc that the model takes from the synchronizer's path, raised by its
clock arrival, lacked what that path lacks against the synchronizer's. The
grade's hand-off script (``grade/flow/handoff.tcl``) raises the arc by that
shortfall as well, found for rising and falling inputs apart, and the grade's
guard band is 0.8 ps. The read-back then passed 58 of 58; the LEF and pin
order equal release 1.1's committed ones byte for byte.

Whole sign-off
--------------

``signoff run signoff/oqb_1ghz.toml`` on this layout (built at 4a8427e),
with views written before the last hand-off fix (the shortfall taken for
rising and falling inputs apart): 29 checks passed, and only ``record`` failed, since
``runs/signoff.csv`` had no row for the grade yet (frozen, antenna, levels
and faults not applicable). The bench ran every run of release 1.1 at
1,000 ps:

.. code-block:: text

   figures: bench_egress_payload_gbps=60 bench_fill_port_rates=7 bench_grant_latency_max=3 bench_cycles=2918 bench_prefill_fill_port_rates=7 synth_cells=48078 die_area_um2=35279 core_area_um2=33674 cell_area_um2=9330.6 wire_length_um=5.2621e+05 power_mw=80.323 period_ns=1 setup_slack_ns=0.002585 ...

Power at TT on the workload at 1,000 ps was 80.32 mW (release 1.1: 73.90 mW
at 1,176 ps), of which 63.86 mW in the banks and 1.561 mW leakage (release
1.1: 1.556 mW). Static IR drop 1.13% (7.9 mV), against the limit of 2%.
Clock: mean arrival 262.6 ps at SS in function, port registers within
37.8 ps of the mean (limit 50 ps), skew 52.8 ps, clock slew 29.0 ps.
Mutants 29 of 30, and 18 of 20 in control logic.

CI
--

``.ci/run`` on a clean clone of d1ca11e with an empty ``HOME`` passed 18 of
18 steps in 1,366 s, with the whole sign-off above sharing the machine:
the sign-off command on the sources 507 s, the grade's flow through placement
185 s, its early sign-off 404 s and its equivalence 26 s.
