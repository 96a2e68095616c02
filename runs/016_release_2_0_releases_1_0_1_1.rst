Run 016: release 2.0's release run, releases 1.0 and 1.1 on d1ca11e
====================================================================

The second part of release 2.0's release run. Run 015 built and signed off
the grade from a clean checkout of d1ca11e; this run did the same for
releases 1.0 and 1.1 on the same commit, from a clean checkout of d1ca11e
into an empty ``build/`` (a link to an empty folder), in the machine's own
environment, at the project's pinned thread counts. With run 015, all three configurations are signed off on
d1ca11e. The run also holds the grade's testbench runs at 1,000 ps through
make (commit c95d2cb) and release 1.1's four-state testbench runs.

Commands, in the order of the ``signoff`` make target less its last step,
the grade's, which run 015 ran:

.. code-block:: text

   make gds handoff build/synth/oqb.v eco-gds eco-handoff build/eco/synth/oqb.v
   signoff run signoff/oqb.toml --record
   make own-checks
   signoff run signoff/oqb_eco.toml --record
   make eco-own-checks
   make check-stage-inputs

Build
-----

The build of both layouts, both sets of views and both netlists took 987 s.
It equals release 1.1's release build of run 011 (commit 0e91a62): release
1.0's and release 1.1's final DEFs, both synthesized netlists and the LEF
are the same byte for byte, and ``make check-stage-inputs`` found the stage
inputs of all 11 stages unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS oqb: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS oqb-eco: 31 passed; not applicable: antenna, levels, record

The record check of each run wrote its 18 figures into ``runs/signoff.csv``,
which came out unchanged: every recorded figure equals run 011's. The
sign-off of release 1.0 took 3,552 s, and that of release 1.1 3,181 s; the
whole run, build and own checks included, 7,796 s.

Worst slack from the slack check (ps):

=========  ======  =================  =================  =================  =================
Mode       Corner  Release 1.0 setup  Release 1.0 hold   Release 1.1 setup  Release 1.1 hold
=========  ======  =================  =================  =================  =================
func       SS      +88.1              +19.8              +80.7              +20.0
func       TT      +191.1             +13.2              +192.0             +14.1
func       FF      +245.6             +7.0               +247.1             +8.5
shift      SS      +4,562.5           +19.9              +4,561.5           +20.1
shift      TT      +5,037.9           +13.5              +5,038.0           +14.5
shift      FF      +5,292.8           +7.1               +5,293.8           +9.4
=========  ======  =================  =================  =================  =================

Other figures, release 1.0 and release 1.1: power 73.88 and 73.90 mW at TT
on the workload, IR drop 0.94% on VDD and 0.80% on VSS in both, port
registers within 15.7 and 15.4 ps of the mean clock arrival at SS, egress
payload 51.02 Gb/s, fill 7 and 7 port rates, grant latency 3 cycles. Release
1.1's mutants check caught 29 of 30 mutants and 18 of 20 in control logic,
with the counter testbench as the second bench; mutants 10, 100 and 102
survive, as in run 011.

Own checks
----------

Floorplan, Vt, scan shift through eight chains of 1,629 flops and the
four-state reset simulation passed on both layouts (``make own-checks`` and
``make eco-own-checks``).

The grade's testbench runs at 1,000 ps
--------------------------------------

The sign-off of the grade runs release 1.1's twelve testbench runs at the
grade's period from its design file (run 015). Commit c95d2cb gives the
grade's make targets the same sources and period, so that the rest of
release 1.1's bench runs run at 1,000 ps too. On the grade's build:

.. code-block:: text

   make GRADE=1ghz bench counters columns columns-sim bench-sim counters-long

Every run passed. The twelve Verilator runs and the twelve four-state runs
print ``period 1.000 ns``; the workload gave 60.00 Gb/s of egress payload, 7
port rates of fill and a grant latency of 3 cycles. The counter runs carried
the counters past 2^16 events (560,049 cycles, 12.9 s) and past 2^24 events
(143,169,929 cycles, 3,325 s) and read them back. The two-column run passed
in Verilator and in four states, and its early-request run lost a cell as it must.

Release 1.1's four-state testbench runs
---------------------------------------

Release 1.1's twelve testbench runs in four states at 1,176 ps, on its
patched sources, which are the same at 0e91a62, d1ca11e and c95d2cb (the make target ``bench-sim`` with release 1.1's design file and
runs given on the command line):

.. code-block:: text

   make bench-sim BENCH_DESIGN=eco/design.json BENCH_DIR=build/eco/bench-sim \
       BENCH_RUNS="workload random.1 random.2 single_input contention pool_full bank_reuse \
       control+every_cap drops reset+reset_stream backpressure+fifo_fill read_window+ordering"

All twelve passed.

CI
--

``.ci/run`` on a clean clone of c95d2cb with an empty ``HOME`` passed 18 of
18 steps in 1,273 s, with nothing else running. The sign-off command on the
sources took 469 s, the grade's early sign-off 395 s and its flow through
placement 160 s.

Not run
-------

``signoff run signoff/oqb_eco.toml --release`` was not run again on d1ca11e;
its last run is run 011's, on a build that equals this one byte for byte.
