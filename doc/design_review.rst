Design review
=============

Before design work the plan was reviewed against the specification's targets,
independently of its writing, by working concrete cases through the write and
read pipelines, the bank count, reset, the floorplan and the timing budgets.
Every finding below was confirmed and the Design plan was changed to fix it. The last column names the assertion, testbench run, model
or layout check that covers it. Assertions in the RTL are checked in every
run, and the testbench checks the spacing and latency of every grant and the
payload of every cell in every run.

Each serious case is also kept as a planted fault, a patch in
``tests/cases/faults`` that puts the failing case back into the RTL or into
the port model of a testbench. The faults check of sign-off applies each
patch to a copy of the project and requires the named run to fail with it
and pass without it. The last column names the fault and the run that
catches it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Input 4 requests alone, is allocated in cycle 12 from eligibility
       registered before that pick, and is granted in cycles 13 and 14 (a
       seven-cycle rule in the registered eligibility alone spaces its grants
       nine cycles apart instead).
     - Serious
     - Registered eligibility covers grants from *G* - 7 to *G* - 2, and the
       allocation cycle masks the input held in the grant register.
     - Spacing assertion. ``+test=single_input``: 260 grants exactly eight
       cycles apart, and a request lowered in *G* + 5 and raised in *G* + 6
       granted in *G* + 9. Fault ``eligibility_unmasked`` fails
       ``+test=single_input`` and every other run on the spacing assertion.
   * - R2
     - A read of bank 3 chosen in cycle 100 for cycles 111 to 118 is not seen
       by that cycle's allocation, which grants bank 3 for a write in cycles
       104 to 111.
     - Serious
     - The read window moves to *C* + 12 to *C* + 19. The egress FIFO holds
       three cells so that the stream still runs at one cell per eight cycles.
     - Bank exclusivity assertion. Pipeline model (``make model``).
       ``+test=read_window`` times a late request from one cycle before to
       two cycles after a read choice, so that the read and an allocation
       meet on one bank. Fault ``read_window_early`` trips the assertion in
       ``+test=read_window+ordering`` during ``read_window``, and also in
       both random runs, ``+test=drops`` and ``+test=reset``.
       ``+test=workload`` and ``+test=bank_reuse`` pass with it.
   * - R3
     - Bank 3 is written by input 0 in cycles 102 to 109 and granted again to
       input 1 in cycle 108, so a writer select loaded at the grant takes
       beats 6 and 7 from row 1.
     - Serious
     - Each bank's writer select and slot load at *G* + 2 with the capture
       register and change only between cells.
     - ``+test=bank_reuse`` and ``+test=pool_full``, every payload checked.
       Fault ``writer_at_grant`` fails ``+test=bank_reuse`` on beat 7 of
       cells whose bank was granted again.
   * - R4
     - Seven writers and a full-rate reader need all 64 bank-cycles that eight
       banks have in eight cycles, so gaps between windows hold the fill rate
       below seven port rates.
     - Serious
     - At least nine banks. Run 001 set ``NUM_BANKS`` to 12.
     - ``+test=workload``: fill rate 7.00 port rates, checked to be at least
       7 while half the pool is free, and 51.02 Gb/s at the egress. Run 001.
       Fault ``eight_banks`` fails ``+test=workload``, first on uncontended
       requests that find no bank free in time.
   * - R5
     - Ingress 2 requests columns 3 and 5, both grant in cycle 100, and
       column 5 captures and sends the cell meant for column 3.
     - Serious
     - An ingress port requests one column at a time. Every cell's
       destination is compared with ``slice_id``, and a mismatch is dropped
       and counted like an unused grant.
     - ``+test=drops``: misaddressed cells, unused grants and misframed cells
       are counted and never delivered. Fault ``destination_ignored`` fails
       ``+test=drops`` with misaddressed cells at the egress.
   * - R6
     - A one-cycle reset pulse in cycle 101 ends internally in cycle 104, so
       input 3, granted in cycle 100, is granted again in 107 and its new
       beat 0 meets the old beat 7 in cycle 108.
     - Serious
     - The internal reset is held for at least twelve cycles. The grant
       register is also cleared while the synchronizer's second stage is
       low, so no grant is driven from cycle *a* + 2 on (release 1.3;
       releases 1.0 to 1.2 and 2.0 drive in *a* + 2 a grant already
       chosen, and its cell is lost).
     - ``+test=reset``: reset in mid-traffic, a one-cycle pulse in a write
       window, a request in *b* + 13 granted in *b* + 16, no grant from
       *a* + 2 on, a request whose uncontended grant falls in *a* + 2
       granted in *b* + 16 with its cell delivered, counters back to zero;
       ``+test=random +seed=2`` resets with a grant due in *a* + 2. Fault
       ``reset_not_held`` fails ``+test=reset`` with a grant during reset.
   * - R7
     - Four facing pairs with 15 um channels need 193.8 um, more than the
       190 um core width planned at eight banks.
     - Serious
     - Two rows of facing pairs with aligned channels, the crossing traffic
       on M3, M5 and M7.
     - Floorplan check in CI (``checks/floorplan_check.py``) on the placed
       design. Its self-test case ``narrow_channel``
       (``make check-floorplan-selftest``) must fail on the channel width.
   * - R8
     - The SRAM clock advance was charged to the read path, and a 40 ps
       advance at SS shrinks to about 20 ps at FF, leaving no hold slack
       against the SRAM's 50 ps hold.
     - Minor
     - The advance is charged to the write and address paths, and is at least
       30 ps at FF. Hold into the SRAMs is judged at FF with the macro's 10%
       derate.
     - Clock report (``checks/clock_report.tcl``), sign-off hold at FF
   * - R9
     - Three requests in one cycle give the last a grant after five cycles,
       beyond the four-cycle limit, and the plan did not say which case the
       limit binds.
     - Minor
     - The limit binds the uncontended request (three cycles), and each
       eligible requester ahead in round-robin order adds one cycle.
     - Latency check on every uncontended request. ``+test=contention``:
       sixteen simultaneous requests granted in round-robin order, and bursts
       in which each requester ahead adds one cycle. The longest uncontended
       request to grant in ``+test=workload`` is 3 cycles.
   * - R10
     - Input 2 sets ``cap[2]`` to 0 and can then no longer send the control
       cell that raises it.
     - Minor
     - Caps range from 1 to the pool size, and a value outside is refused
       with status 2.
     - ``+test=control``: caps of 0, 385 and 4095 return status 2 and leave
       the cap unchanged.
   * - R11
     - A cap lowered at egress cycle *X* still lets the allocation in cycle
       *X* + 1 use the old cap.
     - Minor
     - The Interface specification states the first allocation that obeys a
       new cap (Counters and caps).
     - ``+test=control``: a cap lowered under traffic, every grant after the
       reply's beat 0 checked against it. ``+test=pool_full``.

The random runs (``+test=random +seed=1`` and ``+test=random +seed=2``) and
``+test=backpressure`` cover no single finding. They run every check above
under random traffic and egress stalls.

The review left some points to the designers because the plan did not fix
them. Counter widths, wrap behaviour and the header layout are given in the
Interface specification. The head-pointer update when a one-cell queue is
read as a new cell is linked is stated there under Shared resources, and the
pipeline model includes that case. The power grid's straps are 10.8 um apart
on M5 and M6 and 21.6 um apart on M7 to M9, and the static IR drop check
judges them.

The pipeline model's counterexamples (a head advance that overwrote a link
made in the same or the next cycle, and a port that switched columns before
its beats ended) are checked by ``+test=ordering``, which sweeps the start
of one row against another across both cases and streams cells for another
column around this column's cells.

Second review
-------------

A second reading of the plan against the requirements raised two cases. Each
was turned into a check and run on the design as it then stood (commit
23f0c1e).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - No.
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - S1
     - An ingress port is granted cell 1 by column A in cycle 0, so cell 1
       is on its row in cycles 1 to 8. The port raises its request for
       cell 2 to column B in cycle 1. B, which cannot see A's grant, grants
       in cycle 4 and takes the end of cell 1 for cell 2.
     - Already handled
     - The Interface specification (Request and grant) lets a port raise a
       request to another column no earlier than *G* + 5, so that no other
       column can grant it before *G* + 8. The design needs no change.
     - ``make columns``: two blocks on shared rows, ports that switch
       columns at *G* + 5 and later, 2,179 cells delivered once, whole and
       in order. The same ports requesting at *G* + 1 lose cells, and the
       target passes only if they do. Message model with two columns
       (``make model``): ``messages_ports`` passes at *G* + 5, and
       ``messages_early`` must and does fail at *G* + 1. Fault
       ``column_switch_early`` moves the ports of ``make columns`` to
       *G* + 1, and the target fails on rows that carry two cells.
   * - S2
     - With the lowest-numbered available bank taken, one input that fills
       288 slots while the egress is stalled fills banks 0 to 7 and most
       of bank 8. Seven inputs that then start are limited to the few
       banks with free slots, about three cells in eight cycles.
     - Fixed
     - The allocator takes the available bank with the most free slots,
       from a ranking registered a cycle ahead of the allocation loop
       (commit 1c0cbd1). The Interface specification states the fill rate
       after such a prefill.
     - ``+test=pool_full``: 7.00 grants per eight cycles after the prefill,
       checked to be at least 7 (3.15, and a failure, at 23f0c1e). Reference
       model tests of the same case under both picks (7.00 and 3.14), and
       the pipeline model with the same pick. Fault ``lowest_bank_pick``
       fails ``+test=pool_full`` at 3.15.

Later changes
-------------

Three changes came after the first review and were reviewed afterwards in
the same way, by cases worked through the RTL and the documents and by short
runs. The bank count rose from the plan's ten to twelve, the top of the range
that the requirements accept, after trial synthesis (run 001). The request
and grant pins moved from the centre of the top edge into each row's own pin
group, in ingress-port order, so that every row's pins stay together. The
bank pick of S2 came last. No case broke a requirement. The minor findings
and their outcome are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Outcome
   * - The specification named the bank pick by a cycle that the pins do
       not show, and the plan gave the ranking's lag as one cycle where it
       misses the grants of the two allocations before.
     - The specification states the fill rate instead, and the plan gives
       the lag and why the blocked banks make it harmless.
   * - The ranking register has no reset.
     - It is loaded from the reset free counts during reset, before the
       first allocation. The plan and the specification list it with the
       registers that have no reset.
   * - A drop and a read release could, as written, meet in one bank's
       free count.
     - They cannot meet, since the read reservation blocks the allocation
       that such a drop needs. The plan says so. The counter still takes
       all three events, and an assertion compares it with its bitmap in
       every run.
   * - The plan placed the grant pick near the centre of the top band, at
       most 112 um from the outermost grant pin.
     - Placement puts it left of centre. The plan gives the measured
       distance, and the output budget of ``row_gnt`` holds (sign-off
       slack).
   * - A floorplan comment still described a lower row of banks with a
       free centre.
     - Reworded for both cases. At twelve banks both rows are full.


Release 1.1 review
------------------

Release 1.1 adds opcode 3 as a functional ECO (Design plan, Release 1.1
ECO). Its review worked cases through the command and through the way the
ECO is made. The command itself showed no fault. Each finding below names the
check, run or fault that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Opcode 3 with value 5 and target 2 writes the reply header into the
       egress FIFO with status 1 and ``reply_cap`` with the old cap, so 9
       ``reply_cap`` flops and bits 29:28 of all 24 FIFO entries change
       besides the 144 cap flops. A cap-only ECO fails equivalence.
     - Serious
     - The changed registers are found by comparing release 1.0's netlist
       with the resynthesized patched RTL, and all three groups are patched.
     - The cone search finds 201 changed registers in those three groups.
       Equivalence of the ECO layout with the patched RTL (run 011).
       ``+test=every_cap`` checks every reply. Faults
       ``every_cap_status_unknown`` and ``every_cap_reply_old_cap`` fail
       ``+test=control+every_cap``.
   * - E2
     - Copied whole, the cap cone duplicates the 12:1 read-data mux beside
       the cap flops, with about 200 new nets from the bank channels, and
       resizing moves start cells.
     - Serious
     - Only D-pin cones are copied, cut at nets that release 1.0 has. Start
       cells are locked in legalization and cannot be reached by repair.
     - The cone search refuses a cone that reads a bank or a read-data
       register. The frozen check keeps placement, with ``cells_moved`` and
       ``cells_resized`` at 0 as goals (run 011).
   * - E3
     - The frozen check counts every net whose wires differ, a replaced net
       twice, and the router moves neighbours, so a bound from the cone alone
       fails.
     - Serious
     - ``cells_removed`` and the cones' part of ``cells_added`` come from
       the cones, and ``nets_rerouted`` from the cone nets, the boundary nets
       and the disturbance of a trial ECO.
     - The ECO's goals, derived in the Design plan (ECO targets), on the
       figures of run 011.
   * - E4
     - The fix of release 1.0's optimistic SS Liberty arcs, made in the
       hand-off script, moves release 1.0's rebuilt views past the
       ``[[rebuilt]]`` tolerance; made in the constraints, it changes
       release 1.0's database.
     - Serious
     - The fix is made in the hand-off step only, and release 1.0's
       committed views are issued again from its unchanged layout.
     - The one-sided read-back on the built and the committed views of both
       releases, and ``[[rebuilt]]`` in both sign-off configurations
       (run 011).
   * - E5
     - CI runs coverage and mutants on the frozen RTL and leaves out the
       only RTL that changes.
     - Serious
     - CI runs coverage and mutants on release 1.1 and ``lock``, ``design``
       and ``bench`` on release 1.0.
     - ``make ci-signoff``; the CI time is in run 011.
   * - E6
     - Mutants seldom fall into the few new expressions.
     - Minor
     - A planted fault for each new condition.
     - Faults ``every_cap_partial_decode``, ``every_cap_range_unchecked``,
       ``every_cap_target_only``, ``every_cap_reply_old_cap`` and
       ``every_cap_status_unknown`` each fail ``+test=control+every_cap``.
   * - E7
     - Fault patches that edit ``rtl/`` never reach the patched copy that
       the release 1.1 testbench reads.
     - Minor
     - Each ECO fault edits ``eco/rtl.patch`` and is built by ``make
       eco-src``. The directed run for R2 goes into the base testbench.
     - The faults check of the release 1.1 configuration (5 of 5). R2 above.
   * - E8
     - The read-back reads only the built views and not every port.
     - Minor
     - The read-back is one-sided, covers every port of every mode, and
       runs on the committed views too.
     - ``make handoff-readback`` and its run on the committed views
       (run 011).

Release 2.0 review
------------------

Release 2.0 closes release 1.1's function at 1,000 ps as a new layout (Design
plan, Release 2.0: the 1 GHz grade). Its review recomputed the budgets at
1,000 ps from the requirements, the plan, the specification's limits and the
released design's runs, constraints and flow settings. The egress ports, the
SRAM paths, the Vt rule, the port-register skew rule, power, IR drop, scan
shift and keeping release 1.1's LEF showed no fault. Each finding below names
the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The row inputs' window is about 11 ps at SS, and a hold repair with
       the flow's 15 ps margin and RVT delay cells overshoots it; release
       1.1's layout at 1,000 ps misses setup on every row input.
     - Serious
     - A shorter tree (LVT clock path), row-input hold repaired only in the
       ECO on the extracted routes with a 3 ps margin, and LVT delay cells
       there; the window's budget derived in the Design plan.
     - Setup at SS and hold at FF on every row input in the grade's sign-off;
       the window before and after in runs 012 to 014 (``make
       path-classes``).
   * - G2
     - The locked limits give only the longest period, so a grade built at
       the default period would pass as the faster grade.
     - Serious
     - The grade's design file at 1.0 ns, the period passed to the
       constraints through mode ``func``'s variables, with no default in
       the constraints, and a goal on ``period_ns``.
     - The goal in the grade's sign-off; release 1.1's layout judged at the
       default period fails it (runs 012 and 013).
   * - G3
     - Grade settings in shared files would rebuild release 1.0 from the
       clock tree on, and the ECO with it.
     - Minor
     - The grade in ``grade/`` with its own settings and scripts, built by
       the project's rules into ``build/1ghz``.
     - ``make check-stage-inputs`` in CI, with its self-test on a changed
       setting and a changed script; releases 1.0 and 1.1 signed off again
       on the grade's commit with every recorded figure equal (run 016).
   * - G4
     - A grant register away from its pin spends the output budget.
     - Minor
     - A placement region holds each grant register and its output inverter
       under its pin.
     - The grants' setup slack at SS in the grade's sign-off (+42.8 ps in
       run 014's classes).

Release 1.2 review
------------------

Release 1.2 adds clock gates and spare cells to release 1.1's function in a
new layout (Design plan, Release 1.2: the power revision). Its review read the
requirements, the plan's section, the RTL of the bank ports, queues and clock
gate, the macro's Liberty view and model, the clock step and the scan check,
and recomputed the power table from the workload run. Each finding below names
the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank gate (ICGx1) into the macro's 25 fF clock pin rises with a
       357 ps slew against the macro's 227 ps limit, the clock step finds no
       bank on the root, and the banks fall 10 to 33 ps behind their channel
       registers at FF, where hold needs them 30 ps ahead.
     - Serious
     - The gate drives the bank's own clock buffer; the clock step finds each
       bank through its gate, picks the gate's tap with the gate's delay at
       both corners, and retries a bank that falls under the floor at FF.
     - Slew and hold at the bank pins in release 1.2's sign-off; the banks'
       advance at FF in ``make LP=1 clock-report``, 35.0 to 47.1 ps (run
       019; bank 1 at 28.7 ps before the retry, run 018).
   * - P2
     - An idle bank of release 1.1 gets an edge with ``ce_in`` low and its
       model then drives ``rd_out`` unknown; release 1.2's gets none, so a
       proof at the macro pins fails in every idle cycle.
     - Serious
     - The proof states the twelve bank clock pins as its one difference, and
       an assertion in each bank holds that read data is taken only after an
       edge with that bank's ``ce_in`` high.
     - ``make LP=1 rtl-equivalence`` in CI, which fails on a gate without
       its reset and on bank gates enabled by ``we``; the assertion in every
       bench run; fault ``read_taken_after_idle_edge``, caught by
       ``+test=workload`` in the faults check (run 019).
   * - P3
     - The workload keeps about 2 of 12 banks busy over the whole run, so
       bank gates alone pass a goal of 62.8 mW and full load is not judged;
       the plan also counted SRAM leakage twice.
     - Serious
     - The table corrected from run 017; the whole run's goal at 55.4 mW; the
       burst judged by the same command, at least 15% below release 1.1.
     - The goal in ``oqb-lp``, seen to fail on release 1.1's layout (73.90
       mW, run 018); the burst runs of both releases (``make power-burst``,
       runs 017 and 019).
   * - P4
     - A gate enabled by its group's load enable alone loses the group's
       synchronous reset: after a reset in mid-traffic a bank's bitmap keeps
       its taken slots and the pool count fails.
     - Serious
     - Every gate's enable includes its group's reset.
     - ``+test=reset+reset_stream``, which catches fault
       ``free_gate_without_reset`` in the faults check (run 019); the proof,
       which fails on it. The
       four-state reset check does not catch this fault, since the
       simulator takes a clock edge to unknown as an edge and the bitmap
       resets all the same.
   * - P5
     - Spare flops outside the chains fail the scan check and lose full scan,
       and unconnected spare outputs lack a stated purpose.
     - Serious
     - Each spare flop is clocked from its nearest leaf, tied at D and
       stitched into the chain of its strip; the plan states the spare
       cells' purpose.
     - ``make check-spare`` (with its self-test), the scan check and the scan
       shift simulation on release 1.2's layout (own checks, run 019).

Release 1.3 review
------------------

Release 1.3 takes a cap value above the pool size as the pool size, as a
metal-only fix on release 1.2 (Design plan, Release 1.3: a metal-only fix on
release 1.2). Its review worked the clamp, the mapping, the directed run, the
base-layer rule and the proof through concrete values (384, 385, 448, 511,
512 and 4095). Each finding below names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A clamp at the root of the value nets feeds the range check, which
       feeds the clamp back, so values 385 to 511 oscillate; split loads may
       leave an x1 gate with 17 loads.
     - Serious
     - Only the loads that reach the cap and ``reply_cap`` registers alone
       move to the clamped bits; the range check and every other reader stay
       on the unclamped nets. An existing net that more than one spare gate
       reads feeds all but the most critical through spare BUFx2 cells, five
       gates each, and each new driver's load count and wire length are
       reported.
     - The mapping's proof of every changed endpoint and its loop refusal,
       seen to fail on a looped edit (``make metal-map-selftest``, in CI on the
       placed database); equivalence of the ECO netlist and the electrical
       check in the sign-off run (run 021).
   * - M2
     - The directed run never raises a low cap, so neither the fix nor the
       fault of a clock gate left on the old range check shows.
     - Serious
     - Before each value above *P* the input's cap is set to 8 and the input
       is driven until its count stands at 8; the count must pass 8 from
       cycle *E* + 2, and each cap is read back by opcode 2.
     - ``+test=control+every_cap+driver_cap``, which catches the planted
       faults ``clamp_truncated`` and ``cap_gate_old_range`` in the faults
       check (run 021).
   * - M3
     - The base layers were compared with a rebuild of release 1.2, not with
       the masks already made.
     - Serious
     - A committed digest of release 1.2's signed-off base layers and placed
       instances; the ECO stage stops unless the rebuild equals it, and the
       XOR compares against that base.
     - ``make metal-base-check``, seen to fail on a base with one cell moved
       by a site (``make metal-base-check-selftest``); ``make metal-xor``
       (run 021).
   * - M4
     - The RTL-to-RTL proof listed the FIFO status bits as different and so
       accepted any change to them, such as status 2 for a counter read with
       value 0.
     - Serious
     - Only opcodes 1 and 3 change; the proof holds every register equal
       under the one assumption that no command of opcode 1 or 3 carries a
       value above *P*.
     - ``make metal-rtl-proof`` in CI, against release 1.2 with release 1.3's
       grant register clear applied, seen to fail on opcode 2's status
       changed, without the assumption and without the clear
       (``make metal-rtl-proof-selftest``);
       fault ``read_counters_status`` in the faults check (run 021).
   * - M5
     - The plan's MUX2 spare does not exist; the layout holds an AO22.
     - Minor
     - The mapping reads the spare kinds and masters from the spare instances.
     - The mapping's report of the kinds it read (run 021).
   * - M6
     - The clock-gating budget subtracted the latency to the gate rather than
       the gate and its subtree.
     - Minor
     - The budget is the period less the launching register's clock arrival
       minus the gate's clock arrival, with 5% OCV on both.
     - The clock-gating check of ``u_config.u_cap_gate.u_icg`` in the
       sign-off run's slack and in ``make metal-timing`` (run 021).
   * - M7
     - CI's mapping on the placed netlist says nothing of the routed edit's
       loads or timing.
     - Minor
     - CI checks the logic of the edit alone, and the documents say so; loads
       and timing come from the routed ECO in ``make signoff-metal``.
     - CI steps ``metal-equivalence``, ``metal-map-selftest-placed`` and
       ``metal-early``; run 021 for the routed edit.
