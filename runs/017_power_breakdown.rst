Run 017: release 1.1's power by group and by unit, over the workload and its burst
===================================================================================

Release 1.2 sizes its measures from where release 1.1's power goes (Design
plan, Release 1.2). This run splits release 1.1's sign-off power at TT into
groups and units, over the whole workload run and over its burst, counts the
flops by gating state and measures each ungated register group's enable duty
and the banks' activity. No design file changed. The whole run's figures are
those of release 1.1's sign-off folder (power 73.90 mW, as in runs 011 and
016). The burst was judged by the sign-off command itself, with
``signoff/oqb_eco_burst.toml``, which includes ``signoff/oqb_eco.toml``
unchanged and adds only the window.

.. code-block:: text

   signoff validate signoff/oqb_eco_burst.toml
   signoff run signoff/oqb_eco_burst.toml --only power,ir --out DIR
   make eco-src
   make power-trace BENCH_DESIGN=eco/design.json POWER_TRACE_DIR=build/eco/power_trace
   make power-breakdown POWER_VCD=build/eco/power_trace/workload.vcd POWER_WINDOW="55.272 479.808"
   make power-breakdown POWER_RUN=DIR
   make power-breakdown-selftest

The burst window
----------------

The power check runs the workload on the final netlist as the testbench
runs it, from time 0 of the simulation, with ``+test=workload
+period_ns=1.176`` (the activity step's command file) and counts a
transition when its time is above ``from_ns`` and at most ``to_ns``. The
testbench starts ``clk`` low and raises it after half a period, so the rising
edge of cycle *n* lies at (*n* - 0.5) x 1.176 ns, and the run ends after
2,918 cycles at 3,431.568 ns, which is ``workload_ns``. The probe's lines in
the activity log agree (``SIGNOFF clock clk 1.176000 2917``, and ``rst_n``
high for 3,426.570 of 3,431.568 ns).

The cycles of the burst were read from a simulation of the same run on
release 1.1's RTL, with the same testbench arguments and a VCD of the design
(``make power-trace``, the testbench built as ``make eco-bench`` builds it,
with tracing and the bound module ``checks/power_trace.sv`` that dumps the
design). The RTL
and the netlist are cycle for cycle the same. Sampled at each rising edge,
``ce_in`` is high on eight banks in exactly the cycles 48 to 408, and on
fewer elsewhere. These 361 cycles are the burst: seven write windows and one
read window in every cycle. The write windows alone span cycles 31 to 408
(378 cycles, seven inputs of 48 cells at one in eight cycles, started a
cycle apart), and the first read reaches its bank in cycle 48, 23 cycles
after the first write, which is why the overlap is shorter than the 384
cycles of 48 cells.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Derivation
   * - ``from_ns``
     - 55.272
     - falling edge before cycle 48, 47 x 1.176 ns
   * - ``to_ns``
     - 479.808
     - falling edge after cycle 408, 408 x 1.176 ns
   * - Window
     - 424.536 ns
     - 361 whole cycles, ``workload_ns`` of the burst run

Both ends lie on falling edges, so the window holds whole cycles and the
clock's rate in it is exact. The power check printed ``activity is counted
from 55.272 to 479.808 ns of the run's 3431.57``.

Results
-------

.. code-block:: text

   PASS  power        3 of 3 items passed, 932 s
   PASS  ir           2 of 2 items passed, 1669 s
   figures: power_mw=80.377
   drop/VDD  0.97729 % (at most 2), 6.84 mV at g_bank[11].u_sram._095_
   drop/VSS  1.282 % (at most 2), 8.97 mV at clkbuf_leaf_1_u_row_capture__0202_

.. list-table:: Release 1.1 at TT
   :header-rows: 1

   * - Figure
     - Whole run
     - Burst
   * - ``power_mw``
     - 73.90
     - 80.38
   * - ``workload_ns``
     - 3,431.568
     - 424.536
   * - IR drop, VDD
     - 0.94% (6.56 mV)
     - 0.98% (6.84 mV)
   * - IR drop, VSS
     - 0.80% (5.63 mV)
     - 1.28% (8.97 mV)
   * - Leakage
     - 1.556 mW
     - 1.556 mW

``checks/power_breakdown.py`` classes every instance of the power check's
table. The clock network is the tree's buffers and inverters, the clock mux,
the port and bank clock buffers, the 80 clock gates and the flops' clock
pins. The registers group is the rest of the flops' power. Combinational
logic includes the repair buffers, which the unit table shows apart. The
bank macros' internal power is split into the clock pins and the data pins
(with the switching power of their outputs), and the specification's
allowance is ``power_mw`` less the sum of the table (30.000 mW on 12 macros
in both runs).

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Whole run
     - Share
     - Burst
     - Share
   * - Clock network
     - 12.394
     - 16.8%
     - 13.649
     - 17.0%
   * - Registers
     - 0.830
     - 1.1%
     - 1.945
     - 2.4%
   * - Combinational logic
     - 1.587
     - 2.1%
     - 5.297
     - 6.6%
   * - Hold cells
     - 0.032
     - 0.0%
     - 0.173
     - 0.2%
   * - Port buffers
     - 0.033
     - 0.0%
     - 0.238
     - 0.3%
   * - SRAM clock pins
     - 27.449
     - 37.1%
     - 27.449
     - 34.2%
   * - SRAM data pins
     - 0.027
     - 0.0%
     - 0.079
     - 0.1%
   * - SRAM leakage
     - 1.547
     - 2.1%
     - 1.547
     - 1.9%
   * - SRAM allowance
     - 30.000
     - 40.6%
     - 30.000
     - 37.3%
   * - Total
     - 73.899
     - 100%
     - 80.377
     - 100%

The clock network holds 7.482 mW of flop clock pins over the whole run
(7.201 mW from the 7,120 flops clocked every cycle and 0.280 mW from the
5,912 behind gates) and 8.224 mW over the burst (7.131 and 1.094 mW). The
rest of it is the tree and the gates, 4.912 and 5.425 mW, which equals the
command's ``clock_power_mw``. The registers and the flops' clock pins add up
to the command's ``sequential_power_mw`` (8.312 and 10.169 mW).

The bank clock pins draw the same 27.45 mW in both windows, since every
bank sees every edge. Gating them to the cycles with ``ce_in`` high would
leave 16.1% of that over the whole run and 66.7% over the burst, which saves
about 23.0 mW and 9.1 mW. The hold cells draw little: the workload moves
only seven rows' data, and the row data pins toggle 0.03 times a cycle on
average, so 969 of the 3,781 hold cells draw more than 10 nW over the whole
run.

.. list-table:: By unit (mW)
   :header-rows: 1

   * - Unit
     - Whole run
     - Share
     - Burst
     - Share
   * - SRAM allowance
     - 30.000
     - 40.6%
     - 30.000
     - 37.3%
   * - Banks (macros and their input inverters)
     - 29.107
     - 39.4%
     - 29.497
     - 36.7%
   * - ``u_queues``
     - 5.492
     - 7.4%
     - 5.604
     - 7.0%
   * - Clock tree
     - 4.829
     - 6.5%
     - 5.250
     - 6.5%
   * - ``u_egress``
     - 1.470
     - 2.0%
     - 1.543
     - 1.9%
   * - ``u_xbar``
     - 0.904
     - 1.2%
     - 3.193
     - 4.0%
   * - Repair buffers
     - 0.750
     - 1.0%
     - 2.412
     - 3.0%
   * - ``u_config``
     - 0.496
     - 0.7%
     - 0.595
     - 0.7%
   * - ``u_alloc``
     - 0.357
     - 0.5%
     - 0.489
     - 0.6%
   * - ``u_row_capture``
     - 0.327
     - 0.4%
     - 1.213
     - 1.5%
   * - Top level
     - 0.096
     - 0.1%
     - 0.160
     - 0.2%
   * - Port buffers
     - 0.033
     - 0.0%
     - 0.238
     - 0.3%
   * - Hold cells
     - 0.032
     - 0.0%
     - 0.173
     - 0.2%
   * - ``u_reset_sync``
     - 0.008
     - 0.0%
     - 0.008
     - 0.0%

Units are taken from instance names. A flop's clock pin counts in its own
unit, the 80 clock gates in theirs, and the ECO's cells in the unit that
their names give. The top level holds the synthesized top-level gates, the
``remap`` cells, the strap register and the scan output gates.

Flops by gating state
---------------------

The final netlist holds 13,032 flops. Each flop's clock net was traced back
through buffers to a clock gate or to the root: 5,912 flops sit behind
release 1.1's 80 gates and 7,120 are clocked every cycle.

.. list-table:: Flops behind a clock gate
   :header-rows: 1

   * - Register group
     - Flops
     - Gates
   * - Counters (``u_config.g_row``: ``count_bytes``, ``byte_full``)
     - 1,680
     - 16
   * - Egress FIFO entries (``u_egress.g_entry.entry_q``)
     - 1,608
     - 24
   * - Row capture (``u_row_capture.g_row``: data, start, end, valid, class)
     - 1,088
     - 16
   * - Crossbar write data (``u_xbar.g_bank.wdata_q``)
     - 768
     - 12
   * - Read data (``u_egress.g_bank.data_q``)
     - 768
     - 12

Of the 7,120 flops clocked every cycle, 5,628 lie in 20 groups of at least 16
flops whose enable, the group's existing load enable or the events that move
it, or its reset, is on in at most 25% of the run's cycles. Their clock pins
draw 5.705 mW of the 7.201 mW. Duty is the share of the 2,918 cycles with the
enable on, averaged over the gates that the group would take (one per bank
or per input where the enable is per bank or per input, else one).

.. list-table:: Ungated groups that qualify for a gate (whole run)
   :header-rows: 1

   * - Register group
     - Flops
     - Enable, per gate
     - Duty
     - Clock pins (mW)
   * - ``u_queues.link_mem``
     - 3,456
     - ``tail_bank[b]``
     - 0.9%
     - 3.520
   * - ``u_queues.control_mem``
     - 384
     - ``link_bank[b]``
     - 1.0%
     - 0.395
   * - ``u_queues.free``
     - 384
     - reset, grant, drop or release of bank *b*
     - 2.6%
     - 0.372
   * - ``u_xbar.writer``
     - 192
     - ``held_bank_sel[b]``
     - 1.0%
     - 0.196
   * - ``u_config.cap``
     - 144
     - reset, ``set_cap`` or ``set_every_cap``
     - 0.6%
     - 0.148
   * - ``u_config.count``
     - 144
     - reset, grant, choice or drop of input *i*
     - 2.1%
     - 0.144
   * - ``u_queues.head``
     - 144
     - ``head_sel[i]`` or ``advance`` with ``advance_sel[i]``
     - 0.8%
     - 0.143
   * - ``u_queues.length``
     - 144
     - reset, link or choice of input *i*
     - 2.1%
     - 0.144
   * - ``u_queues.tail``
     - 144
     - ``linked_sel[i]``
     - 0.8%
     - 0.147
   * - ``u_queues.free_count``
     - 72
     - as ``free``
     - 2.6%
     - 0.068
   * - ``u_config.reply_counts``
     - 64
     - ``command``
     - 0.5%
     - 0.066
   * - ``u_row_capture.expect_beats``
     - 64
     - reset, ``gnt_sel[i]`` or a count running
     - 6.6%
     - 0.065
   * - ``u_xbar.write_slot``
     - 60
     - ``held_bank_sel[b]``
     - 1.0%
     - 0.060
   * - ``u_alloc.read_busy``
     - 48
     - reset, a read choice of bank *b* or a count running
     - 16.7%
     - 0.048
   * - ``u_alloc.recent``
     - 48
     - reset, ``gnt_sel[i]`` or a count running
     - 5.1%
     - 0.049
   * - ``u_alloc.write_busy``
     - 36
     - reset, a grant of bank *b* or a count running
     - 8.6%
     - 0.037
   * - ``u_xbar.write_beat``
     - 36
     - reset, ``held_bank_sel[b]`` or ``writing[b]``
     - 9.4%
     - 0.037
   * - ``u_config.reply_dropped``
     - 32
     - ``command``
     - 0.5%
     - 0.033
   * - ``u_row_capture.cell_ok``
     - 16
     - reset or ``captured[i]``
     - 6.6%
     - 0.016
   * - ``u_row_capture.cell_control``
     - 16
     - reset or ``captured[i]``
     - 6.6%
     - 0.016

The other 1,492 ungated flops are pipeline stages, decode registers and
selects that load in every cycle with no enable of their own (the largest
are ``bank_link``, 108 flops, ``stage_ptr``, 99, ``sram_addr``, 96, and
``lead_ptr``, 90), and the few groups with a high duty (``eg_data``,
``fifo_head`` and ``fifo_tail`` at 97.1%). A gate on a group without an
enable would need new logic, so none of them qualifies. The script also
prints, for every ungated group, the share of cycles in which one of its
flops changes.

Bank activity
-------------

.. list-table::
   :header-rows: 1

   * - Window
     - Bank-cycles with ``ce_in`` high
     - Share
     - Banks a cycle
   * - Whole run, 2,918 cycles
     - 5,632 of 35,016
     - 16.1%
     - 1.93
   * - Burst, 361 cycles
     - 2,888 of 4,332
     - 66.7%
     - 8.00

The whole run has 2,816 write and 2,816 read bank-cycles, eight of each for
every one of the 352 cells. The trace of ``make power-trace`` counts 5,645:
the 13 more are in its first two cycles, before the synchronous reset clears
the bank registers' random start values.

Estimates and checks
--------------------

The flops' clock-pin share is derived, not read from the power table, which
gives each instance's power whole. For each flop the script takes the
internal energy of its clock pin from the Liberty view at a 20 ps clock slew,
weighs each condition of that energy by the chance of its pin states from the
run's duties (each pin taken as independent, as the power check weighs
them), and multiplies by the clock pin's transitions in the run's activity.
On the 3,620 ungated flops whose output hardly moves (under 10^5 transitions a
second), whose internal power is nearly all clock pin, the derived figure is
on average 99.98% of the power check's (97.2% to 100.2%). The bank clock pins
are derived the same way, from the macro's 1.345 pJ on each edge.

The macro has a typical Liberty view only, so every SRAM figure and the IR
drop are estimates, as the power check notes. Activity comes from a run
without cell delays, so glitch power is left out. The hold cells' share rests
on the workload's row data, which moves little, and would be larger with the
row buses carrying all sixteen columns' traffic.

``checks/power_breakdown.py`` fails on an instance that no unit or group
takes and on an input that it cannot read. ``make
power-breakdown-selftest`` copied release 1.1's power table with one
instance of no known unit added, and the script refused it:

.. code-block:: text

   power breakdown: instance stray_inv_0 (INVx1_ASAP7_75t_R) belongs to no unit
   power breakdown selftest: the unknown instance was refused

Given a folder without a power table, it stopped with ``cannot read
.../power/instances.tsv``.

Failures and what was not run
-----------------------------

The first burst run ended in SIGNOFF FAIL with ``corner FF: there is no file
build/platform/lib/FF/*.lib``, because the variant platform in the build
folder was being written again by another make target while the
sign-off command read it. The run was repeated unchanged once the platform
was complete, and passed.

The window was not checked by a run over the whole workload through
``from_ns`` and ``to_ns``. The enable duties come from the RTL simulation,
not from the netlist's. No power run with held data pins was made, since the
Liberty derivation matched the power check's own figures on flops whose data
is held.
