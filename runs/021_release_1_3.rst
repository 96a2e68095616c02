Run 021: release 1.3's release run, with the grant register clear
=================================================================

Release 1.3 was built from a clean checkout of fd1a85e with an empty
``build/`` and signed off with ``make signoff-metal SIGNOFF_ARGS=--record``;
its Liberty views were then committed on top (b3c680e, views only, the
release commit), and the sign-off command ran again with ``--release`` on
the same build. Besides run 020's cap clamp, this release carries the grant
register clear: no grant is driven from the first cycle of reset (*a* + 2).

The testbench before and after the clear
----------------------------------------

The locked testbench bars a grant from cycle *a* + 2 and wants the request
whose uncontended grant falls there granted in *b* + 16 with its cell
delivered. On each release's RTL, by ``signoff run ... --only bench`` (release
1.0's also by ``make bench``), before any change to the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench runs passed
     - Failing runs
   * - Release 1.0, 1.1, 2.0 and 1.2 (each)
     - 14 of 16
     - ``random`` seed 2 (grant to input 3 during reset, cycle 1136) and
       ``reset+reset_stream`` (4 errors, the first a grant to input 4 during
       reset, cycle 311)
   * - Release 1.3 without ``reset_grant.patch`` (run 020's RTL)
     - 10 of 12 (``make bench`` on that copy)
     - the same two, with the same first errors
   * - Release 1.3 with the clear
     - 12 of 12 (``make metal-bench``), and in this run bench 16 of 16 and
       gatesim 24 of 24
     - none

Releases 1.0, 1.1, 2.0 and 1.2 are not made again, so their failing runs
stand in ``tb/pending`` with their figures; gatesim (synthesized and final
netlists), coverage, mutants and, for releases 1.0 and 1.2, the fault whose
named run is the reset run fail with them. Those rows were seen by
``--only bench``, ``--only gatesim`` and ``--only coverage,mutants,faults``
runs on rebuilds of each release; no whole sign-off run of those releases
was made again.

The start
---------

.. code-block:: text

   base check passed: 14 base layers and 563511 instances in 552 groups equal to eco/metal/base_digest.txt

The mapping
-----------

The mapping takes two steps. The cap clamp first, from release 1.2's routed
netlist to the RTL with the clamp alone: its edit is the same file as run
020's, line for line (178 endpoints changed, 16 spares in 7 clusters, 186
endpoints proved). The grant register clear follows, from that netlist with
the clamp's edit to the whole patched RTL:

.. code-block:: text

   map: 14162 endpoints compared, 14117 proved equal, 45 changed
   map: changed register:u_alloc/gnt_bank_sel[]: 12
   map: changed register:u_alloc/gnt_sel[]: 16
   map: changed register:u_alloc/gnt_valid: 1
   map: changed register:u_alloc/row_gnt[]: 16
   map: every changed endpoint agrees on every pattern after 14 substitutions
   map: attempt 1: 630 endpoints judged, 0 not proved equal
   map: u_reset_sync._07_ feeds 14 spare gate pins, 14 of them through 3 spare buffers behind one at its driver
   map: 640 endpoints judged after the edit, 640 proved equal to the resynthesized netlist
   map: cells left without a load: 1 ['u_alloc._2332_']
   map: spares used by the start edit: 16, by this mapping: 24
   map: spares left: aoi21 48 (reach 39.2 um), buf 47 (reach 43.1 um), inv 52 (reach 27.5 um),
        mux2 38 (reach 44.8 um), nand2 50 (reach 31.0 um), nor2 50 (reach 30.7 um),
        oai21 54 (reach 25.2 um), xor2 53 (reach 27.4 um)

In all 40 spares in 19 clusters: 16 AO22x1, 7 BUFx2, 6 AOI21x1, 4 NAND2x1,
4 NOR2x1, 2 INVx1 and 1 XOR2x1 (Integration notes, Release 1.3, by cluster).
The cell left without a load is the NOR2x1 whose only load was
``gnt_bank_sel[10]``'s D pin. The ECO stage routed 108 nets again with no
routing or antenna violation.

Eight mappings of both changes in one step, on release 1.2's netlist
against the whole patched RTL (seeds 1 to 4, with and without the new
rules), gave no proved edit while this release was prepared. Four ended with
no substitution left for a clamp bit (bit 6 of the caps or of
``reply_cap``), two of them after a second attempt; one was stopped in its
third attempt after two failed proofs; three were stopped after a failed
first attempt. Their first attempts left the caps' bit 6 equal on every
pattern but not proved equal, and one substitution at the grant term also
changed the round-robin pointer. The two-step mapping and its rule that no
substitution may change an endpoint that the clear leaves alone come from
those runs. A first two-step edit read the synchronizer's second stage
through three spare buffers that stood by its driver's inverter, whose
slew then reached 388 ps against the 320 ps limit; one buffer at the driver
feeding three by their loads gives 251 ps at the worst pin of the block.

Sign-off with ``--record``
--------------------------

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 9 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oqb-metal (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The LEF and pin order equal release 1.1's; the six Liberty views differed
from those committed from run 020 (``row_gnt`` loads and the reset's shift
arcs, up to 1.4%), since the netlist changed. They were committed from this
build (b3c680e).

Sign-off with ``--release``
---------------------------

On b3c680e, with the views committed and the record written by the run
before:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  frozen       11 of 11 items passed
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       3 of 3 items passed, 101 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oqb-metal: 32 passed; not applicable: antenna, levels

The figures below are the ``--record`` run's, which the record check holds
the ``--release`` run to within 2%.

.. list-table:: Worst slack from the slack check (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +46.7
     - +18.4
   * - func
     - TT
     - +226.4
     - +8.7
   * - func
     - FF
     - +264.6
     - +2.4
   * - shift
     - SS
     - +1,014.4 (register paths +4,019.3)
     - +17.8
   * - shift
     - TT
     - +1,334.6 (register paths +4,684.6)
     - +8.7
   * - shift
     - FF
     - +1,509.6 (register paths +5,038.2)
     - +2.4

The shift figures are ``scan_en`` to ``scan_out[0]``, as for release 1.2;
run 020 gave the register paths alone. The worst setup path at SS in function
is run 020's, from ``u_egress.pipe_bank_sel[25]`` through the range check and
the XOR2 to ``u_config.cap[100]``. ``make metal-timing`` on the same layout
(the flow's extraction): changed paths +40.7 ps setup at SS, hold +145.7 ps
at SS and +61.6 ps at FF (from ``sync_second`` to the hold counter, whose
net now also feeds the root buffer); the cap group's clock-gating check
+69.3 ps at SS. Power over the workload at TT is 42.88 mW (release 1.2:
42.89 mW), leakage 1.561 mW, and the static IR drop 0.63% on VDD and 0.62%
on VSS (release 1.2: 0.63%). The largest load of a spare cell is 11.73 fF on
``spare_12_aoi21/Y`` against its 23.04 fF limit, and the worst slew 250.5 ps
against 320 ps.

``[frozen]`` against release 1.2's final database: ports, pins, pin order,
outline, clock tree, placement, base layers, V7, M8, V8 and M9 unchanged; 0
cells added, removed, moved or resized; 114 nets rerouted against the bound
of 120, which was set from the 109 changed nets of the first two-step edit
and a tenth more (the final edit changes 108, and the configuration's
comment still gives 109). Equivalence of the ECO netlist
with the resynthesized RTL and with the RTL: 13,095 registers' next states,
84 outputs and 900 macro inputs proved. Faults: ``clamp_truncated``,
``cap_gate_old_range`` and ``read_counters_status`` each caught by
``+test=control+every_cap+driver_cap``. Coverage 100% of lines and 97.5% of
branches. Mutants 28 of 30, and in control logic 17 of 20 with the counter
testbench (the ``--record`` run) and 15 of 20 by the testbench alone, which
binds at a release (the ``--release`` run, where 93 and 95 survive too); the
survivors are 9, 100, 102 and 104 as before, and mutant 3, the clear's ``rst`` term stuck at
0 (``rst_grant`` = not ``sync_second`` alone). No grant can be chosen while
``rst`` is high and the second stage is high again, since the candidates are
reset until the cycle after ``rst`` falls, so mutant 3 is taken as
equivalent at the pins in function; that argument has no proof or test of
its own.

Own checks
----------

``make metal-own-checks`` passed in the ``--record`` build (``make
signoff-metal`` ended with the sign-off command's failure alone): the base check, the scan shift through the
eight chains and the four-state reset check on the ECO netlist, the one-sided
read-back of the built views (58 of 58 ports; at 0.5 ps of guard band no
arc is optimistic, the largest pessimism is 1.57 ps at SS in function) and
of the committed views of b3c680e (58 of 58, read after they were committed). The XOR names the masks to order:

.. code-block:: text

   changed layers: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   xor passed: 41 layers compared, 12 changed, all within M1 to M7 and V1 to V6 (109 s)

The RTL proof against release 1.2 with the clear applied to it is equivalent
register by register under the opcode assumption (``make
metal-rtl-proof``), and fails against release 1.2 without the clear at the
grant register (``u_alloc.gnt_sel``), on opcode 2's status changed and
without the assumption (``make metal-rtl-proof-selftest``). Mutant 104's
proof's self-test passed in CI, as in run 020. ``make check-stage-inputs``:
stage inputs of releases 1.0, 1.1, 2.0 and 1.2 unchanged (28 stages), so
runs 015, 016 and 019 stand for their layouts.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of fd1a85e passed 26 of
26 steps in 1,837 s, with this run's build sharing the machine. Its longest
step was release 1.3's edit on the placed database (both mapping steps, edit
and equivalence, 839 s).

Not run here: the burst power, and whole sign-off runs of releases 1.0, 1.1,
2.0 and 1.2 against the new testbench.
