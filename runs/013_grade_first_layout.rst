Run 013: the 1 GHz grade's first layout
========================================

The grade's first layout at 8ba313f, with the window widened as the Design
plan (section Release 2.0: the 1 GHz grade) sets out: an LVT clock path, the
budgeted input ports' hold left to the ECO on the extracted routes, and a
placement region for each grant register. ``make GRADE=1ghz gds`` on 8
threads, from synthesis to GDS.

Synthesis
---------

Release 1.1's patched sources at 1,000 ps: 48,090 cells (48,078 standard
cells and 12 banks), 13,032 flops, 80 clock gates, 1,158 LVT cells (97.6%
RVT), 15,698.6 um2. The estimate with the layout's 5% allowance was -2.0 ps,
on four grants.

Placement
---------

The 16 grant registers and their output inverters were held by regions under
their pins. Worst setup on the placement estimate with ideal clocks -80.1 ps
(the egress FIFO's write path from ``pipe_bank_sel``, before any setup
repair), 52% utilization. Placement's sizing gave 50 scan flops an LVT
master.

Clock tree and first repairs
----------------------------

.. code-block:: text

   cts: 81 clock-path cells swapped to LVT
   [INFO CTS-0017]     Max level of the clock tree: 8.
   [INFO CTS-0018]     Created 675 clock buffers.
   [INFO CTS-0901]  Latency 267.4 - 293.3 ps, skew 25.9 ps, largest slew at a register 43.2 ps, wire 27092 um
   [INFO RSZ-0032] Inserted 1187 hold buffers.
   cts: hold on 1116 budgeted input ports left to the ECO
   worst slack max 37.0
   worst slack min -59.1

Release 1.0's tree on the same estimate had ten levels, 791 buffers and a
latency of 367.2 to 389.2 ps. The hold misses left (-59.1 ps) are the
budgeted input ports, as intended.

Routing
-------

No gcell edge over capacity after global routing; setup +21.8 ps on the global
routes and +34.3 ps after their repair; no routing violation and no antenna
violation after detailed routing; 61,047 instances.

ECO
---

.. code-block:: text

   eco: before, worst setup slack 42.4 ps, worst hold slack -53.5 ps
   [INFO RSZ-0032] Inserted 3217 hold buffers.
   eco: after, worst setup slack -0.1 ps, worst hold slack 2.9 ps

The repair took plain RVT buffers rather than the LVT delay cells (2,320
BUFx2 and 915 BUFx4 among the layout's delay cells), which give more delay
for their area but come in steps of about 17 ps at FF. Its last figures also
kept the reference register picked before the reroute.

Sign-off slack
--------------

``make GRADE=1ghz slack`` (sign-off command, slack, electrical and clocks):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.016858 ns (at least 0), row_data[174] to u_row_capture.g_row[2].data_q[46]$_DFF_P_/D; 17 of 27034 endpoints miss, by 0.05911 ns in all
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=-0.016858 hold_slack_ns=0.003409

=========  ===========  ===========  ===========
Mode       Corner       Setup (ps)   Hold (ps)
=========  ===========  ===========  ===========
func       SS           -16.9        +27.5
func       TT           +60.2        +12.6
func       FF           +96.0        +3.4
shift      SS           +1,149.8     +26.9
shift      FF           +1,567.8     +4.3
=========  ===========  ===========  ===========

Clock figures: mean arrival 262.6 ps at SS and 157.8 ps at FF in function,
port registers within 37.7 ps of the mean (the limit is 5% of the period,
50 ps), skew 52.8 ps, clock slew 29.0 ps.

Classes
-------

``make GRADE=1ghz path-classes`` with the sign-off command's parasitics: the
only failing class is the row inputs, three endpoints in that session (17 in
the sign-off command's, which picks the reference register at each corner on
its own), all with hold overshot by one buffer. The worst,
``row_data[174]``, has 15.9 ps of hold slack at FF.

.. code-block:: text

   window row inputs: 1104 endpoints, least 20.0 ps at u_row_capture.g_row[2].data_q[41]$_DFF_P_/D (setup 8.0 ps at SS, hold 4.9 ps at FF, ratio 2.46), median 35.4 ps, 0 below zero; 3 miss setup at SS, 0 miss hold at FF

Every window is now positive: the misses come from the repair's steps and
from the reference register read before the reroute, not from the window.
Run 014 takes the ECO's delay cells from the LVT list alone, lowers its hold
margin from 5 to 3 ps, and reads the constraints again after the reroute.

The period goal on a layout at the default period
-------------------------------------------------

The grade's configuration on release 1.1's layout with the period at its
default (run 012's second command) failed the period goal, as it must:

.. code-block:: text

   fail period_ns: 1.176 (at most 1)
   figures: period_ns=1.176 setup_slack_ns=0.080652 hold_slack_ns=0.008549
