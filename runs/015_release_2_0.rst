Run 015: release 2.0, the 1 GHz grade's release run
====================================================

The grade's part of release 2.0's release run, from a clean checkout of
d1ca11e into an empty ``build/`` (a link to an empty folder), with an empty
``HOME``, at the project's pinned thread counts. The three configurations did
not fit into one session with the grade's closure, so the grade's ran first;
releases 1.0 and 1.1 were signed off on the same commit in a later
session (run 016).

Commands:

.. code-block:: text

   make signoff-grade SIGNOFF_ARGS=--record
   make GRADE=1ghz handoff-readback
   make GRADE=1ghz handoff-readback-committed
   signoff run signoff/oqb_1ghz.toml --release --out build/signoff/oqb-1ghz-release

Build
-----

``make signoff-grade`` built the platform, release 1.1's patched sources, the
grade's synthesis, its layout to GDS and its hand-off views. The layout equals
run 014's: the final DEF is the same byte for byte, and the ECO's figures are
run 014's (1,351 LVT delay cells in function and one in shift; after the ECO,
setup +2.7 ps and hold +4.7 ps on the flow's own extraction). The whole target,
build, sign-off and own checks, took 4,414 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS oqb-1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote the grade's 18 figures into ``runs/signoff.csv``
(committed as 0d39de9); frozen, antenna (the kit has no rules), levels (no
hardened macro) and faults (none listed) had nothing to judge.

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

Figures: egress payload 60 Gb/s, fill 7 and 7 port rates, grant latency 3
cycles, 48,078 standard cells in synthesis and 57,341 placed, 9,330.6 um2 of
standard cells, power 80.32 mW at TT (1.561 mW leakage), IR drop 1.13%, port
registers within 37.8 ps of the mean, clock skew 52.8 ps, clock slew 29.0 ps,
mutants 29 of 30 and 18 of 20 in control logic.

Own checks
----------

Floorplan, Vt, scan shift through the eight chains and the four-state reset
simulation passed on the grade's layout.

Hand-off views
--------------

Both read-backs passed 58 of 58 items, on the views just built and on the
committed ones (``grade/views``, with the LEF and pin order equal to release
1.1's in ``eco/views``). No arc is optimistic; function arcs lie 0.59 ps to
6.64 ps and shift arcs 0.09 ps to 1.60 ps above the block's own timing.

Release bars
------------

On the same build, with the record of the run above:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oqb-1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` is empty. The release bars took
3,152 s.
