Run 012: release 1.1's layout timed at 1,000 ps
================================================

Before the 1 GHz grade's first layout, release 1.1's routed layout (run 011,
unchanged) was timed at 1,000 ps with nothing else changed, to class the
endpoints that the grade has to close (Design plan, section Release 2.0: the
1 GHz grade).

Commands, on release 1.1's build of 0e91a62 and the grade's configuration of
8ba313f:

.. code-block:: text

   signoff run signoff/oqb_1ghz.toml --only slack -D layout=build/eco/layout --out build/1ghz/signoff/r11_at_1000
   make GRADE=1ghz path-classes PATH_CLASS_ODB=build/eco/layout/7_eco.odb \
       PATH_CLASS_PARASITICS=build/1ghz/signoff/r11_at_1000/parasitics

The first is the sign-off command's slack check with the grade's constraints
(period 1,000 ps, budgets unchanged in picoseconds); the second times the same
database with the sign-off command's parasitics in one session at SS and FF
and classes each failing endpoint by where its worst path starts and ends.

Sign-off slack
--------------

.. code-block:: text

   fail setup/func/SS: -0.095348 ns (at least 0), u_egress.pipe_beat[7]$_DFF_P_/QN to u_config.cap[5]$_DFFE_PP_/D; 1293 of 27033 endpoints miss, by 57.99 ns in all

=========  ===========  ===========  ===========
Mode       Corner       Setup (ps)   Hold (ps)
=========  ===========  ===========  ===========
func       SS           -95.3        +20.0
func       TT           +16.0        +14.1
func       FF           +71.1        +8.5
shift      SS           +1,113.4     +20.1
shift      FF           +1,552.2     +9.4
=========  ===========  ===========  ===========

Classes
-------

Setup at SS (the path-classes session reads 1,297 failing endpoints against
the sign-off command's 1,293, since it picks the reference register for both
corners at once):

==================  =========  ===========  ===========  ===============================================
Class               Endpoints  Worst (ps)   TNS (ps)     Worst path
==================  =========  ===========  ===========  ===============================================
Row inputs          1,104      -87.3        -48,846.2    row_valid[5] to its capture flop
Configuration       153        -95.9        -7,066.0     u_egress.pipe_beat[7] to u_config.cap[5]
Scan inputs         12         -69.6        -525.7       scan_in[4] to a counter's scan input
Egress FIFO         24         -45.3        -1,037.9     pipe_bank_sel to FIFO entry bit 29
Grants              4          -12.5        -28.1        u_alloc.row_gnt[14] to row_gnt[14]
Allocator loop      0
Crossbar, SRAM      0
==================  =========  ===========  ===========  ===============================================

No endpoint misses hold at FF or SS, nor setup at FF.

- The configuration decode and the egress FIFO's bits 29:28 are release 1.1's
  ECO cones, placed beside release 1.0's logic without timing repair; a new
  synthesis at 1,000 ps maps them afresh.
- The row inputs carry release 1.0's hold repair: on the worst one, three
  RVT delay cells (HB3, HB2 and HB1) give 171.7 ps at SS and 67.1 ps at FF,
  and hold at FF keeps 29.0 ps over its need. Their clock terms are 56.3 ps at
  SS (the reference register's late arrival of 382.6 ps against the capture
  flop's early 326.3 ps) and 41.4 ps at FF.
- The scan inputs in function have the row inputs' budget and the same hold
  repair.
- The grants have 35 ps of derates on release 1.1's tree and a grant register
  as far from its pin as placement left it.

Row inputs' window
------------------

For each row-input endpoint the window is its setup slack at SS plus its hold
slack at FF times the path's own ratio of SS to FF delay: the room left at SS
once hold is met exactly by delay that scales like the path's.

.. code-block:: text

   window row inputs: 1104 endpoints, least -18.6 ps at u_row_capture.g_row[5].data_q[50]$_DFF_P_/D (setup -73.3 ps at SS, hold 21.5 ps at FF, ratio 2.54), median 3.8 ps, 324 below zero; 1104 miss setup at SS, 0 miss hold at FF

The delay ratio of the RVT delay cells on these paths is 2.5 to 2.6, above
the plan's estimate of 1.9 to 2.0; with 324 windows below zero, no hold repair
on release 1.1's tree meets both checks on every row input.

Clock tree
----------

Mean register clock arrival (mean of early and late, sign-off's parasitics):
352.8 ps at SS and 198.3 ps at FF. The row capture flops lie 6.6 ps before to
15.3 ps after that mean at SS, and the grant registers 5.1 ps before to 1.3 ps
after.

The period goal
---------------

The grade's configuration was also run on this layout at the default period,
as a layout built at 850 MHz would be judged (goal ``period_ns`` at most 1.0):

.. code-block:: text

   signoff run signoff/oqb_1ghz.toml --only slack,goals -D layout=build/eco/layout -D period_ps=1176 \
       --out build/1ghz/signoff/default_period

Its result is given in the grade's run records.
