Run 011: release 1.1, opcode 3 as a functional ECO
===================================================

Release 1.1 adds opcode 3 (Interface specification, Release 1.1) by a
functional ECO on release 1.0's final database, as the Design plan (Release
1.1 ECO) describes. Release 1.0's RTL, constraints and layout scripts did not
change, so ``make`` rebuilt its database exactly (the layout stages' input
sums were unchanged, and the sign-off command's slack figures of release 1.0
equal those of run 010).

Cones
-----

``make eco-cones`` compared release 1.0's routed netlist with the
resynthesized patched RTL (47,991 cells, against release 1.0's 48,134, since
synthesis optimizes the whole design again):

.. code-block:: text

   cones: 13032 registers compared, 15601 proofs
   cones: 201 changed registers, 264 cone cells, 252 cut nets, 264 new cone nets
   cones: release 1.0's cones of those registers hold 468 cells and 468 nets, with 285 nets at their boundary; 294 of the cells feed no copy of a cut
   cones: changed u_config/cap: 144 registers
   cones: changed u_config/reply_cap: 9 registers
   cones: changed u_egress/g_entry: 48 registers

The 48 FIFO registers are bits 28 and 29 of the 24 egress FIFO entries. The
solver proved the D pins of the other 12,831 registers unchanged. Of the
cuts, 76 are register outputs and 176 are outputs of release 1.0's gates. No
cell of a cone reads a bank or a read-data register. The search refused a cone on a bad input: told that the cones must
not read ``reply_cap``, it stopped with ``cones: a cone reads
register:u_config/reply_cap[5]``.

Layout ECO
----------

``make eco-layout`` took 45 s on 8 threads:

.. code-block:: text

   eco: release 1.0, setup 88.3 ps at SS and 246.5 ps at FF, hold 19.6 ps at SS and 7.7 ps at FF
   eco: 8645 fill cells taken out around the new cells
   eco: 264 cells added in the cones, 295 dead cells removed
   eco: after the ECO, setup 69.6 ps at SS and 246.5 ps at FF, hold 19.8 ps at SS and 7.8 ps at FF
   eco: 265 cells added in all, 572 nets routed anew
   eco: 0 routing violations

No timing repair was needed. ``repair_design`` added one buffer. The worst
setup path in the flow's own timing now ends at ``cap[5]``: from
``pipe_beat[7]`` through release 1.0's ``beat_index`` decode and the new
command decode, an OR4 with 26 loads (133 ps), to the cap registers' new
enable. Release 1.0's hold buffers on the old D pins went with the dead
gates, so hold at FF improved by 1.5 ps.

Figures from the sign-off command, release 1.0 (run 010) against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, function, SS (ps)
     - +88.1
     - +80.7
   * - Setup, function, FF (ps)
     - +245.6
     - +247.1
   * - Hold, function, SS (ps)
     - +19.8
     - +20.0
   * - Hold, function, FF (ps)
     - +7.0
     - +8.5
   * - Hold, shift, FF (ps)
     - +7.1
     - +9.4
   * - Power (mW)
     - 73.88
     - 73.90
   * - Cell area (um2)
     - 9,461.2
     - 9,456.3
   * - Wire length (um)
     - 545,455
     - 546,732

.. list-table:: Frozen check against the ECO's goals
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

Ports, pins, pin order, outline, clock tree and placement passed the frozen
check, with the 295 removed cells as its only exceptions.

Tests and faults
----------------

Release 1.1's testbench (``eco/tb.patch``) adds ``+test=every_cap``, paired
as ``+test=control+every_cap``, and predicts opcode 3 in every run. The base
testbench gains ``+test=read_window``, paired as
``+test=read_window+ordering``, which forces a read choice and an allocation
onto one bank in one cycle (review case R2). Both configurations' benches
pass 16 of 16 items. The fault ``read_window_early`` now stops
``+test=read_window+ordering`` during ``read_window`` on the bank assertion
(``bank 0 written and read in one cycle``, cycle 180), before ``ordering``
starts. The five faults of the new logic each fail
``+test=control+every_cap``:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error in ``every_cap``
   * - ``every_cap_partial_decode`` (opcode 3 decoded from two bits)
     - reply cap 2, expected 3
   * - ``every_cap_range_unchecked``
     - reply cap 0, expected 8
   * - ``every_cap_target_only``
     - input 0 granted 10 times at a cap of 8
   * - ``every_cap_reply_old_cap``
     - reply cap 384, expected 8
   * - ``every_cap_status_unknown``
     - reply status 1, expected 0

No mutant of the sign-off run fell into the lines that ``eco/rtl.patch``
adds, which is why each new condition has a planted fault. Six mutants of
those lines made by hand (the command qualifier dropped, ``&&`` for ``||`` in
the status, reply cap and enable, the opcode constant at 2, the range check
inverted) each failed ``+test=every_cap``.

Hand-off views
--------------

At SS, release 1.0's Liberty hold and late clock-to-output arcs were up to
2.5 ps shorter than the block's own timing. The timer gives the clock root
the slew of every mux input, the case-held select included (26.0 ps rising
at SS), while the layout tool saw 20.7 ps from the live clock alone. Each
Liberty session now gives the root the timer's slews, and the written tables
carry a guard band of 0.5 ps. With the read-back one-sided, a third cause
showed: the setup arc of ``rst_n`` credited the first synchronizer stage's
clock latency (310 ps at SS), which its maximum-delay bound ignores. Its
setup tables are now raised by that stage's early clock arrival (310.5 ps at
SS, 225.4 ps at TT, 177.1 ps at FF). The fix lies in the hand-off step alone,
and release 1.0's committed views were issued again from its unchanged
layout. The read-back failed on a copy of a view with one hold arc lowered
by 3 ps (``scan_in[0] rise hold ... optimistic``).

``make handoff-readback-all`` on the clean build read every port's arcs in
both modes at SS, TT and FF:

.. list-table:: Liberty arcs above the block's own timing (ps, least to most)
   :header-rows: 1

   * - Views
     - Function
     - Shift
     - Items
   * - Release 1.0, built and committed
     - 0.07 to 1.26
     - 0.21 to 1.33
     - 58 of 58
   * - Release 1.1, built and committed
     - 0.07 to 1.26
     - 0.17 to 1.33
     - 58 of 58

Release 1.1's LEF and pin order equal release 1.0's byte for byte
(``rebuilt`` 8 of 8 in both configurations).

Release runs
------------

The release build started from a clean checkout of commit 0e91a62 with
``build/`` empty. ``make signoff SIGNOFF_ARGS=--record`` rebuilt release
1.0, the ECO and both sets of views, and ran the sign-off command on both
configurations one after the other, with the own checks after each. It took
145 minutes and exited 0. Release 1.0's figures equal run 010's, and the
ECO's DEF equals the trial's byte for byte.

.. code-block:: text

   SIGNOFF PASS oqb: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  frozen       7 of 7 items passed, 759 s
           note: placement: frozen.except allows 295 changes
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  clocks       10 of 10 items passed, 3118 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       5 of 5 items passed, 157 s
   SIGNOFF PASS oqb-eco: 31 passed; not applicable: antenna, levels, record

Release 1.1's mutants check caught 29 of 30 mutants and 16 of 20 in control
logic by the testbench alone, with 100% of lines and 98.7% of branches
covered. Mutants 10, 100 and 102 survive with the counter testbench as a
second bench, as in release 1.0. The own checks (floorplan, Vt, scan shift
through eight chains of 1,629 flops, four-state reset) passed on both
layouts.

``signoff run signoff/oqb_eco.toml --release`` then ran alone on the same
build, against the record just renewed. It ended in SIGNOFF PASS with
nothing open:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 675 s
   PASS  clocks       10 of 10 items passed, 2783 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       5 of 5 items passed, 162 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oqb-eco: 32 passed; not applicable: antenna, levels

It ran in the record run's default folder and emptied it, so the record
run's report is kept only as the lines above and the figures in
``runs/signoff.csv``. Port registers lie within 15.4 ps of the mean clock
arrival at SS, and the static drop is 0.94% on VDD and 0.80% on VSS at
73.90 mW.

CI
--

``.ci/run`` on a clean clone of 0e91a62 with an empty ``HOME`` passed 16 of
16 steps in 1,308 s, with the release build sharing the machine. The
sign-off command on the sources took 504 s (``lock``, ``design`` and
``bench`` on release 1.0, and with ``coverage`` and ``mutants`` on release
1.1), and the early sign-off 387 s.

Not run
-------

The four-state testbench runs (``make bench-sim``) were not run for release
1.1. The hand mutants of the new lines ran during the testbench's
development, not in this run.
