Run 019: release 1.2's release run
==================================

The release run of release 1.2 built the block from a clean checkout of
commit b3b4368 into an empty ``build/`` while CI ran on another clean
checkout of the same commit, and then ran ``make signoff-lp
SIGNOFF_ARGS=--record``.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean checkout of b3b4368 passed 21
of 21 steps in 1,178 s, with the release run's layout build and a slack run
sharing the machine. Its longest steps were the sign-off command on the
sources (357 s, with coverage and mutants on release 1.2) and release 1.2's
early sign-off (386 s); release 1.2's placement took 115 s.

First sign-off run: the RTL check
---------------------------------

The sign-off run ended in SIGNOFF FAIL with 29 checks passed and one failed,
the RTL check, which could not read release 1.2's RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 220 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: build/lp/src/rtl/oqb_reset_sync.sv:9: ERROR: syntax
           error, unexpected TOK_IMPORT

The check reads the RTL into word-level cells and maps memories to flops.
Release 1.2's link table, an unpacked array written by twelve processes on
their banks' gated clocks, was read as two memories with twelve write clocks
(``Not mapping memory \u_queues.link_mem in module \oqb (write clock 32 is
incompatible with other clocks)``, and the same for ``control_mem``), which
the mapping leaves as ``$mem_v2``. Release 1.1 wrote the table from one
process on one clock. The table is now declared as packed arrays, which are
never read as memories (commit 89a2c82); the same reading then leaves no
memory, and ``make LP=1 rtl-equivalence`` still proves release 1.2's RTL
equal to release 1.1's register by register. The mutants check had noted the
same cell (``survivors were not tried for differences that no output uses:
the design has a cell that cannot be modelled, $mem_v2``).

Every other check passed on b3b4368: lock, rebuilt (8 of 8), size,
structure, design, bench, coverage (100% of lines, 97.5% of branches),
placement, crossings, equiv, mutants (93.3% of all, 80.0% in control logic),
grid, macros, lvs, gatesim, parasitics, electrical, slack, corners, drc,
routing, power, ir, exceptions, constrained, clocks, sdc, goals (7 of 7) and
faults (2 of 2); frozen, antenna, levels and record were not applicable. Its
figures: power 42.93 mW, IR drop 0.64%, setup +113.8 ps at SS and hold
+2.2 ps at FF in function, 48,031 cells after synthesis.

Second sign-off run
-------------------

A clean checkout of 89a2c82 was built into an empty ``build/``. The packed
table moved the placement, so the Liberty views differed from the committed
ones while the LEF and the pin order stayed equal to release 1.1's; the
views were committed again from this build (0cfd93c, views only), and the
checkout was brought to that commit before the sign-off run. ``make
signoff-lp SIGNOFF_ARGS=--record`` then ended in SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 18 s
   PASS  rtl          6 of 6 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  faults       2 of 2 items passed, 228 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=42.891 period_ns=1.176 setup_slack_ns=0.12526 hold_slack_ns=0.002469 ...
   SIGNOFF PASS oqb-lp: 30 passed; not applicable: frozen, antenna, levels, record

The own checks passed on the routed layout: floorplan, Vt (RVT 95.6% of
56,901 logic instances, no SLVT), scan (eight chains of 1,635 and 1,636
flops traced and shifted), four-state reset, and the spare cells (54
clusters, 594 cells, every point of the rows within 18.03 um, every spare
flop on its nearest leaf and in a chain). ``make check-stage-inputs``:
releases 1.0, 1.1 and 2.0 unchanged (19 stages), so runs 015 and 016 stand.

.. list-table:: Release 1.2's sign-off figures (run 019)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Function
     - Shift
   * - Setup at SS / TT / FF
     - +125.3 / +227.0 / +264.6 ps
     - +1,014.6 / +1,334.8 / +1,509.7 ps
   * - Hold at SS / TT / FF
     - +15.6 / +9.2 / +2.5 ps
     - +15.0 / +9.3 / +2.5 ps

Power at TT over the whole workload run is 42.89 mW (release 1.1: 73.90
mW), IR drop 0.63%, leakage 1.561 mW. ``make LP=1 power-burst`` on the same
build: 64.73 mW over the burst, IR drop 1.20%; ``make power-burst`` on release
1.1's layout, built from the same checkout: 80.38 mW, IR drop 1.28%, as in
run 017. Release 1.2 draws 19.5% less over the burst. By group (``make LP=1 power-breakdown``), whole run and burst:
clock network 4.47 and 7.25 mW, registers 0.84 and 1.94, combinational 1.55
and 5.24, hold cells and port buffers 0.06 and 0.40, SRAM clock pins 4.42 and
18.30, SRAM data pins and leakage 1.57 and 1.60, and the allowance of
30.00 mW.

Hold cells in the final netlist: 441 RVT from the tree stage and 1,566 LVT
from the ECO, 2,007 against release 1.1's 3,781. Mutants: 29 of 30, and 15 of
20 in control logic by the testbench alone (17 of 20 with the counter
testbench); the survivors are 9, 100, 102 and 104 (README, Open items).
Coverage: 100% of lines, 97.5% of branches. Faults: both planted faults
failed their runs.

``make LP=1 clock-report`` on this layout with the run's parasitics: mean
arrival 302.1 ps at SS and 182.5 ps at FF, port registers -15.5 to +16.8 ps
from the mean at SS, banks 35.0 to 47.1 ps ahead of their channel registers
at FF (every register at least 30.5 ps). ``make LP=1 handoff-readback`` and
``handoff-readback-committed`` passed 58 of 58 items each, with no arc
optimistic and none more than 2.09 ps pessimistic.

``signoff run signoff/oqb_lp.toml --release --out
build/signoff/oqb-lp-release`` on the same build then ended in SIGNOFF PASS
with nothing open (31 checks passed, the record 20 of 20 among them; frozen,
antenna and levels not applicable).

CI on a clean checkout of 372e6b2 (this run's documents on 0cfd93c) passed 21
of 21 steps in 1,615 s, with the release run's sign-off sharing the machine.
