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
