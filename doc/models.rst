Models
======

Three models of the block were written from the Interface specification and
the Design plan before the RTL. A Python reference model gives the behaviour at
the pins, cycle by cycle, and answers the bank count question of the Design
review (R4). Two Murphi models are checked exhaustively with Rumur. The message
model covers request, grant and cell stream between ingress ports and two
egress columns. The pipeline model covers the allocator, the queues and the
reader with all their tables. Together they check slot ownership, data,
per-source order and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Runs
   * - ``python3 -m pytest model``
     - The reference model tests
   * - ``make eco-src`` and ``python3 -m pytest build/eco/src/model``
     - The reference model tests of release 1.1, on the patched copy
   * - ``python3 model/oqb_model.py --banks 8 9 10 11 12``
     - Seven inputs at full rate against a full-rate egress, one line per bank
       count
   * - ``python3 model/oqb_model.py --banks 12 --prefill 288``
     - One input writes 288 cells with ``eg_ready`` low, then seven inputs at
       full rate fill the pool until 32 slots are free (``--free-left``)
   * - ``make model``
     - Three runs of the message model and three of the pipeline model, each
       stopped after five minutes. Logs and counterexamples are written to
       ``build/model``.

Reference model
---------------

``model/oqb_model.py`` steps the block one cycle at a time. Each cycle it
takes the request bits, one beat per row and ``eg_ready``, and it gives the
registered ``row_gnt`` and egress beat of that cycle. The allocator, the
reservation counters, the free bitmaps, the queues, the reader and the egress
FIFO are kept as registers, while a cell's data moves as a list of eight
beats. Ingress ports, an egress sink and a bench that joins them are part of
the same file.

.. list-table:: Internal timing of the reference model
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Event
   * - *X*
     - ``row_req[i]`` sampled at the pin
   * - *X* + 3
     - Earliest grant *G*, one cycle after the allocation
   * - *G* + 3 to *G* + 10
     - Write window of the granted bank
   * - *G* + 11
     - Link or drop
   * - *C*
     - Read choice, at the earliest one cycle after the link, and at most one
       choice in eight cycles
   * - *C* + 12 to *C* + 19
     - Read window. The slot returns to the free bitmap at the end of
       *C* + 19.
   * - *C* + 12
     - A control cell is executed (cycle *E* of the Interface specification)
   * - *C* + 15
     - Beat 0 at the egress pins when ``eg_ready`` is high

Among the available banks the allocator takes the one with the most free
slots, and the lower bank among equal counts. It writes that bank's lowest
free slot. As in the RTL, the counts that rank the banks are registered from
the free bitmap in the same cycle as the next-free slot register. A slot freed in cycle *t*
is in the free bitmap from *t* + 1 and in the next-free slot register and the
count from *t* + 2, when it can be allocated. A slot taken by a grant leaves
the bitmap one cycle earlier in the model than in the RTL. This never changes
a pick, because the granted bank is blocked by its write reservation until
both have caught up. The egress FIFO credit counts the beats in the FIFO and
the beats chosen but not yet written into it, and a choice needs room for
eight beats.

Reset, scan and the exact cycle of each egress beat in the RTL are not modelled.
The testbench compares the RTL with the specification, not with these
internal cycles.

Release 1.1
~~~~~~~~~~~

The model and its tests stay as in release 1.0. Release 1.1 adds opcode 3
through a patch that ``make eco-src`` applies to a copy in
``build/eco/src/model``. In the patched model opcode 3 writes every cap in
cycle *E*, with the same range check and reply as opcode 1. No change to the
allocator is needed, because the eligibility register loaded at the start of
*E* + 1 is the first to see the new caps, and it feeds the allocation of
*E* + 2.

The added tests cover every cap set by one command, the values 0 and *P* + 1,
the reply's cap and counters, a cap set below the count of two streaming
inputs, and a grant allocated in *E* + 1 under the old caps. The cap check of
the random runs takes opcode 3 as a change of every cap. Opcodes 0, 1, 2 and 4
to 15 are checked to answer as in release 1.0. Run against the release 1.0
model, every test of opcode 3 fails.

Bank capacity
~~~~~~~~~~~~~

The command-line run drives rows 0 to 6 at the full rate with ``eg_ready``
held high. The fill rate is the number of grants per eight cycles, counted in
whole groups of eight cycles from the first grant until the first cycle in
which a bank has no free slot. The egress rate is taken over all cycles from
the first egress beat to the end of the run.

.. list-table:: Seven inputs at full rate and a full-rate reader, 2,000 cycles
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cycles measured
     - Grants
     - Fill rate (port rates)
     - Egress beats per cycle
     - Egress payload
   * - 8
     - 368
     - 281
     - 6.11
     - 1.000
     - 51.0 Gb/s
   * - 9
     - 328
     - 287
     - 7.00
     - 1.000
     - 51.0 Gb/s
   * - 10
     - 400
     - 350
     - 7.00
     - 1.000
     - 51.0 Gb/s
   * - 11
     - 440
     - 385
     - 7.00
     - 1.000
     - 51.0 Gb/s
   * - 12
     - 488
     - 427
     - 7.00
     - 1.000
     - 51.0 Gb/s

Eight banks fill at 6.1 port rates. The reader never waits, so the egress
stays at the full rate and the whole loss falls on the write side. From nine
banks on, every input is granted every eight cycles. Because each grant goes
to the bank with the most free slots, the banks fill evenly, and the first
bank runs out only when the pool is nearly full (at twelve banks in cycle 492,
with 371 of 384 slots held). With all sixteen inputs at the full rate, nine
banks give 7.10 grants per eight cycles and ten banks give 8.00, a grant in
every cycle (``--inputs 16 --cycles 1000``).

The bank pick matters most when the pool is already well filled. In the
prefill run, row 15 writes 288 cells at the full rate with ``eg_ready`` held
low, and rows 0 to 6 then request at the full rate. The three cells that fill
the egress FIFO are read and freed, so 285 cells are held when the seven
inputs start. Their fill rate is counted in whole groups of eight cycles from
their first grant until 32 slots are free.

.. list-table:: Seven inputs after a prefill of 288 cells, twelve banks
   :header-rows: 1

   * - Bank pick
     - Free slots per bank after the prefill
     - Cycles measured
     - Grants
     - Fill rate (port rates)
   * - Most free slots
     - 8 or 9 in every bank
     - 72
     - 63
     - 7.00
   * - Lowest-numbered available bank
     - None in banks 0 to 7, 3 in bank 8, 32 in banks 9 to 11
     - 168
     - 66
     - 3.14

With the lowest-numbered pick, a lone input always finds bank 0 clear again
after eight cycles and fills the banks in order, so that only three banks are
left for seven writers. With the count pick the lone input spreads its cells
over all banks, and the seven inputs keep seven grants in every eight cycles
down to the last free slot (98 grants in 112 cycles with ``--free-left 0``).
The lowest-numbered figures come from the model with the pick replaced, as
in ``test_lowest_bank_rule_falls_short_after_prefill``.

Tests
~~~~~

The tests drive the model through its pins, with random traffic where a rule
must hold in every cycle and with short directed runs where a rule names a
cycle. Each test was seen to fail on at least one deliberately broken rule in
a copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Test
   * - One grant per cycle, eight cycles between grants to one input
     - ``test_grant_rules_under_random_traffic``,
       ``test_lone_input_streams_back_to_back``
   * - Grant three cycles after an uncontended request, one more per
       requester ahead
     - ``test_request_to_grant_latency``
   * - Round-robin order of grants and of reads
     - ``test_round_robin_pointer_rests_on_last_grant``,
       ``test_all_requesters_served_in_ascending_order``,
       ``test_egress_round_robin_over_sources``
   * - Bank exclusivity, slot ownership, FIFO credit
     - ``test_bank_exclusivity_and_slot_ownership``,
       ``test_saturated_pool_keeps_ownership``,
       ``test_read_window_follows_choice``
   * - Per-source order and unchanged payload
     - ``test_per_source_order_and_payload``,
       ``test_link_meets_choice_of_last_cell``
   * - Egress rate and stream hold
     - ``test_egress_runs_at_full_rate``, ``test_egress_holds_while_not_ready``
   * - Drop rules and counters
     - ``test_drop_rules``
   * - Commands, replies, counters as at the start of *E*, reply timing
     - ``test_set_cap_replies``, ``test_reply_counters_as_at_start_of_execution``,
       ``test_reply_appears_no_earlier_than_two_cycles_after_execution``,
       ``test_class_marks_reply_beat_zero_only``
   * - Caps, and a new cap from the allocation in *E* + 2
     - ``test_cap_governs_allocations_two_cycles_after_the_command``,
       ``test_count_never_reaches_cap``
   * - Bank pick, most free slots and the lower bank among equals
     - ``test_lone_input_spreads_over_banks``
   * - Bank capacity
     - ``test_seven_inputs_fill_at_seven_port_rates``,
       ``test_every_cycle_granted_with_sixteen_inputs``,
       ``test_eight_banks_fall_short``,
       ``test_seven_inputs_fill_at_seven_port_rates_after_prefill``,
       ``test_lowest_bank_rule_falls_short_after_prefill``

Message model
-------------

``model/oqb_messages.m`` holds two egress columns and one or two ingress
ports. Each column is the request and grant logic of the block in full: the
request and eligibility registers, the grant register with the eight-cycle
rule, the round-robin pointer, the framing check of each row in the eight
cycles after its grant, and the link or drop in *G* + 11. Each column keeps
its own grant spacing, so a port granted by one column is at once eligible in
the other. The bank of each column may be unavailable in any cycle, which
stands for the pool, the caps and the egress.

A port has at most one head cell, for either column, and requests only the
column of its head cell. A request is held until it is granted. The port
drives eight beats from *G* + 1, or none for an unused grant. It decides its
next head cell in the cycle of the grant or in one of the four after it, and
keeps the old request up until it has decided. A request to the other column
is raised no earlier than *G* + ``SWITCH_AFTER``, which is 5 as in the
Interface specification.

Every beat carries checker fields that name the column the cell was streamed
for, whether the port sent it as a good cell, and the parity of the cell's
number among the good cells of that port for that column. A message that its
receiver does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Error when
   * - Grant
     - The port has no head cell for that column, or both columns grant it in
       one cycle, or the column grants it while still capturing its row
   * - Request pins
     - A port requests two columns
   * - Row beat in the eight cycles after a grant
     - The beat belongs to a cell streamed for the other column
   * - Link in *G* + 11
     - The cell was faulty, or its parity shows a cell missed, repeated or
       out of order
   * - Drop in *G* + 11
     - The cell was good

A lost cell is a good cell dropped, a corrupted one shows as a foreign beat or
a faulty cell linked, and a duplicated or reordered one fails the parity. The
last port may send every fault of the drop rules: an unused grant,
``row_valid`` low on beat 3, no ``row_start`` on beat 0, ``row_end`` on beat 6
instead of beat 7, and a header for another slice. The liveness property
states that from every state a state can be reached in which no port waits
for a grant, and Rumur also stops on a state without successors.

Pipeline model
--------------

``model/oqb_pipeline.m`` is the allocator, the queues and the reader at two
inputs and two banks of two slots, with a cap of two cells per input, cycle by
cycle with the plan's offsets. The offsets are derived from the cell length in
the model as in the plan (write window *G* + 3 to *G* + 10, link in *G* + 11,
read window *C* + 12 to *C* + 19, reservation counters of 7 and 15, FIFO of 24
beats).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Tables in the model
   * - Allocator
     - Request pins and register, eligibility register, the counter of cycles
       since the last grant to each input, grant register, round-robin
       pointer, write and read reservation counter per bank, count per input
   * - Write path
     - Grant pipeline register, capture register per row, writer select and
       slot per bank loaded in *G* + 2, write register per bank, link stage
   * - Free pool
     - Free bitmap, registered next-free slot per bank, and the registered
       bank ranking (one bit per pair of banks)
   * - Queues
     - Head, tail and count per input, a link per slot, and the head advance
       pending from a choice in the previous cycle
   * - Reader
     - Choice spacing, round-robin pointer, the reads in flight with their age,
       the egress FIFO level and stream register

A cell's data is a token that names its input and its place among the cells
of that input in the block, so the next cell to leave an input always has
place 0. The token moves beat by beat from the row through the capture
register, the writer select and the write register into the slot, and the slot
records whether all eight beats carried the same token.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Holds in every state or at the event
   * - Bank exclusivity
     - No bank has two reads, or a write register and a read, in one cycle
   * - Writer select
     - A bank's writer select is never loaded while it still has beats to
       select
   * - Grant rules
     - No input is granted while it still streams, nor at its cap
   * - Slot ownership
     - A slot is free exactly when its bitmap bit is set, is being written
       exactly when it is held in the grant pipeline, is queued exactly when a
       walk of the queues reaches it once, and is being read exactly when one
       read in flight holds it. Each input's count equals its slots being
       written or queued.
   * - Data and order
     - A chosen slot is queued, was written whole with the token of its own
       input, and holds place 0. No cell that a port sent is dropped.
   * - FIFO
     - Committed beats never exceed 24
   * - Deadlock
     - Liveness with the FIFO credit: from every state the reader can choose
       again, or every queue is empty

Rumur also stops on a read of an undefined field, such as a head pointer
taken from an empty link. Cover properties confirm that each run reaches a
one-cell queue chosen while its next cell is linked, a link into a queue
emptied by the choice one cycle before, a bank granted again for the window
right after its previous one, a read window that starts right after a write
window on its bank, a full pool, an eligible input waiting for a bank, and in
the runs that allow them an unused grant, a full FIFO, and an available bank
passed over for a higher one with more free slots. With both inputs
requesting in every cycle the two banks stay even, so the ranking never
overrides the lower bank in that run.

Runs
~~~~

Neither Murphi model finishes in five minutes with every traffic freedom at
once, so ``make model`` runs each of them several times with less freedom
each time. The message model with two ports, every fault and free traffic on
both ports did not finish in ten minutes. Its faults are therefore checked
with one port, and in the run with two ports port 0 always has a head cell.
In the pipeline runs without the FIFO credit, the reader may choose in any
cycle in which the spacing rule allows a choice. That covers every pattern of
``eg_ready`` and every FIFO level. The six runs take about 13 minutes in all
on a shared machine under load, and ``pipeline_fifo`` comes within a minute of
the limit.

.. list-table:: ``make model``, two threads per run (one for ``messages_early``)
   :header-rows: 1
   :widths: 18 38 14 12 8 10

   * - Run
     - Traffic
     - Faults
     - States
     - Time
     - Result
   * - ``messages_ports``
     - Two ports, port 0 always with a head cell, switch in *G* + 5
     - None
     - 3,264,783
     - 162 s
     - Pass
   * - ``messages_faults``
     - One port, switch in *G* + 5
     - Every drop rule
     - 27,896
     - 1 s
     - Pass
   * - ``messages_early``
     - One port, switch in *G* + 1
     - None
     - 289
     - 0 s
     - Fails as expected
   * - ``pipeline_free``
     - Free choice, both inputs request freely
     - None
     - 5,050,776
     - 193 s
     - Pass
   * - ``pipeline_drops``
     - Free choice, input 0 requests in every cycle, input 1 freely
     - Unused grants
     - 3,167,686
     - 101 s
     - Pass
   * - ``pipeline_fifo``
     - FIFO credit with free ``eg_ready``, both inputs request in every cycle
     - Unused grants
     - 5,391,023
     - 268 s
     - Pass

To see that the checks can fail, the pipeline model was run once each with a
rule of the Design review undone. Without the grant-register mask an input
was granted twice within eight cycles (R1). With the read window at *C* + 11 a
write and a read met on one bank (R2). With the writer select loaded at the
grant a sent cell was dropped (R3).

Decisions
---------

Writing the models needed the following rules, which the Interface
specification and the Design plan leave open or state only in part.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Subject
     - Rule
   * - Head pointer
     - A read choice that takes the only cell of a queue clears the queue and
       does not advance the head. The link stage tests for an empty queue with
       the count registered at the start of the cycle, so a cell linked in the
       choice cycle is appended behind the chosen cell and the advance in the
       next cycle follows the new link. A cell linked one cycle after the
       choice loads the head of the empty queue.
   * - Switching columns
     - A port granted in cycle *G* raises a request to any other column no
       earlier than *G* + 5, so that the other grant comes no earlier than
       *G* + 8 and its beats start after the last beat of the first cell
   * - Grant while streaming
     - A port drives every granted cell in the eight cycles after its grant,
       so a grant that comes while it still streams takes the row over. Under
       the switching rule this never happens.
   * - Request held
     - A request is held until it is granted. A port that lowers a request
       without a grant can still be granted in the next two cycles.
   * - Free slot
     - A slot returns to the free bitmap at the end of its read window
       (*C* + 19) or in *G* + 11 for a dropped cell. The count falls at the
       choice.
   * - Next-free slot
     - Registered from the bitmap at the start of the cycle. In the cycle
       after a grant it still names the granted slot, which is harmless
       because the bank's write reservation blocks it for seven cycles.
   * - Reservations
     - One counter per bank is set to 7 by a grant and one to 15 by a read
       choice, which blocks the allocations of *C* + 1 to *C* + 15. A bank is
       available when both counters are zero and it has a next-free slot.
   * - Bank and slot
     - The available bank with the most free slots, counted from the bitmap
       at the start of the previous cycle like the next-free slot, and the
       lower bank among equal counts. The slot is the bank's lowest free slot.
   * - Reader
     - At most one choice in eight cycles, which also lets the head advance
       finish before the queue can be chosen again
   * - FIFO credit
     - Beats in the FIFO plus beats chosen but not yet written into it. The
       stream register is not counted.
   * - Unused grant
     - The bank's window stays reserved and the slot is freed in *G* + 11

Counterexamples
---------------

Each counterexample below was found on a model that followed a reading the
documents allowed before the rule above was fixed. Cycles count from the first
cycle after reset. The column switch is kept as the run ``messages_early``.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Model
     - Trace
     - Testbench run
   * - Pipeline, head advance given priority over a link into an empty queue
     - Input 0 is granted in cycles 3 and 11 (bank 0, slots 0 and 1) and
       input 1 in cycle 4. Input 0's first cell is linked in 14 and is the
       only cell of its queue when it is chosen in 21. Its second cell is
       linked in 22. The head advance of cycle 22 loads the empty link of the
       chosen cell over the head that the link had just loaded, and the queue
       holds one cell without a head.
     - Row 1 requests three cells from cycle 0 and keeps the reader busy. Row
       0 requests two cells from cycle 1, so that its first cell is chosen in
       the cycle in which its second is linked (23 in the reference model),
       and in a second run from cycle 2, so that the choice comes one cycle
       before the link (23 and 24). Both cells must leave in order. The
       testbench run ``+test=ordering`` sweeps row 0's start over ten cycles,
       which covers both cases on the RTL.
   * - Message, request to another column in *G* + 1
     - Port 0 is granted by column 0 in cycle 4 and requests column 1 in 5.
       Column 1 grants in 8, while the cell for column 0 is still on the row
       (trace below).
     - A port streams a cell for another column from *G* + 9, right after a
       cell for this column, and in a second run the reverse. The block must
       link its own cell and ignore the other (``+test=ordering``).
   * - Message, next cell decided in *G* + 5
     - Port 0 is granted by column 0 in cycle 4 and keeps that request up
       while it decides. It decides for column 1 in 9 (*G* + 5), so its
       request to column 0 is still high in 9, and column 0 grants it again
       in 12 for a cell it no longer has.
     - A port lowers its request exactly in *G* + 5 and must not be granted
       in *G* + 8 (``+test=single_input``, and every run, whose ports lower
       their requests in *G* + 5)

The trace of ``messages_early``, abridged to the events that matter, is
below. The run passes only when it fails on this assertion.

.. list-table:: ``messages_early``, request to another column in *G* + 1
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 1
     - ``row_req`` of port 0 to column 0 is high
   * - 4
     - Column 0 grants port 0 (*G*). The port decides that its next cell is
       for column 1.
   * - 5
     - Beat 0 for column 0 is on the row. The request to column 1 is high and
       the request to column 0 low.
   * - 8
     - Column 1 grants port 0, which it has not granted before, so its own
       spacing does not hold the grant back. Column 0 is at beat 3 of its
       window.
   * - 9
     - The port drives beat 0 of the cell for column 1. Column 0 captures it
       as its beat 4: ``column captures a beat of a cell streamed for another
       column``.

With the capture check removed, the same run fails at the link in cycle 15
with ``a good cell is dropped``, since column 0 sees ``row_start`` on its beat
4. Raising the request in *G* + 2 or *G* + 4 fails in the same way, and in
*G* + 5 the one-port run passes, so the rule of the Interface specification is
exactly the bound. These runs and the one with the decision in *G* + 5 were
each made once by hand and are not part of ``make model``.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model
     - Left out
   * - Reference model
     - Reset and scan. The egress timing inside the block is the model's own.
   * - Message model
     - More than two columns or ports. Caps, the pool and the egress, which
       are replaced by a bank per column that may be unavailable in any
       cycle. Faulty cells together with a second port, and idle cycles of
       port 0 in the run with two ports. Control cells, payload values and
       reset.
   * - Pipeline model
     - More than two inputs, banks or slots, and caps above two. The FIFO
       credit in two of the three runs, and in the third any input that pauses
       its requests. Unused grants in the first run, and pauses of input 0 in
       the second. Framing faults other than an unused grant, control cells,
       cap changes, counters and reset.
