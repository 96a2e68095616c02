Run 003: first routed layout
============================

The twelve-bank placement of run 002 was taken through the clock tree,
routing and fill, and timed by the sign-off command's slack, electrical and
clocks checks. Routing finished with no global-route overflow and no
router violation, and electrical passed 13 of 13 items. Slack failed four of
36 items:

.. code-block:: text

   fail setup/func/SS: -0.064375 ns (at least 0), rst_n to _4490_/A3; 3 of 26758 endpoints miss
   fail hold/shift/SS: -0.038616 ns (at least 0), rst_n to u_reset_sync.sync_first$_DFF_P_/D
   fail hold/shift/TT: -0.029028 ns (at least 0), rst_n to u_reset_sync.sync_first$_DFF_P_/D
   fail hold/shift/FF: -0.025624 ns (at least 0), rst_n to u_reset_sync.sync_first$_DFF_P_/D

The setup miss was in the bound on ``rst_n``, not on a clocked path. The
input delay already holds the specification's 765 ps and the mean clock
arrival of about 385 ps at SS, so a bound of one period left 26 ps for the
pin's buffer and wire. The bound now counts one more period for the route
to the synchronizer (commit 1a13a2a).

In mode ``shift`` the synchronizer is bypassed and ``rst_n`` is timed as an
ordinary input with a minimum delay of 0. Its path to the synchronizer's
first stage is one port buffer, and that flop's clock arrives late, so hold
failed by up to 39 ps. Hold in function had no check on this pin, and the
flow repaired hold in function only. The scripted ECO stage now runs a
session in each mode on the routed database; in ``shift`` it added one
delay cell on ``rst_n`` and rerouted two nets.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After the bound and the ECO
   * - setup, func, SS
     - -64.4 ps
     - +83.1 ps
   * - hold, shift, SS
     - -38.6 ps
     - +35.4 ps
   * - hold, func, FF
     - met
     - +10.9 ps
   * - slack items passed
     - 32 of 36
     - 36 of 36

The figures after come from the slack check on the layout routed with the
new bound, before the name fix of run 004. The clocks check passed there
with 29.8 ps of skew, port registers within 18.0 ps of the mean at SS
(limit 58.8 ps) and 31.6 ps of clock-pin slew at TT. Every bank was clocked
34 to 57 ps ahead of its channel registers at FF and 44 to 91 ps at SS,
against the 30 ps that its hold needs.
