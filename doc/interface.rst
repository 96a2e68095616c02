Interface specification
=======================

The ``oqb`` block buffers the cells that sixteen ingress ports send to one
egress column and delivers them to that column's egress port. Cells are
written into a shared pool of ``NUM_BANKS`` single-port banks, linked into one
queue per ingress row, and read out one cell every eight cycles. This document
gives what is seen at the ports and what the configuration registers hold,
fully enough to verify the block from its pins. It covers releases 1.0 to
1.3. Release 1.1 adds opcode 3 of the control cells, release 1.2 has release
1.1's ports and function, and release 1.3 takes a cap value above the pool
size as the pool size and drives no grant in reset (see Release 1.1 and
Release 1.3).

Cycles are counted in periods of ``clk``. Cycle *n* is the period that begins
with rising edge *n*. An input is sampled at the rising edge that ends the
cycle in which it is driven, and an output changes only after a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - Reset, active low, asynchronous to ``clk`` at the pin
   * - ``slice_id[3:0]``
     - in
     - Egress column of this instance, a static strap
   * - ``row_data[1023:0]``
     - in
     - Row bus data, row *i* in bits 64\ *i* + 63 down to 64\ *i*
   * - ``row_start[15:0]``
     - in
     - Beat 0 of a cell, one bit per row
   * - ``row_end[15:0]``
     - in
     - Beat 7 of a cell
   * - ``row_valid[15:0]``
     - in
     - A beat is on the row
   * - ``row_class[15:0]``
     - in
     - On beat 0: 0 for a data cell, 1 for a control cell
   * - ``row_req[15:0]``
     - in
     - The ingress port of the row has a cell for this column
   * - ``row_gnt[15:0]``
     - out
     - One-cycle grant of one cell to the row
   * - ``eg_data[63:0]``
     - out
     - Egress beat
   * - ``eg_valid``
     - out
     - A beat is presented
   * - ``eg_start``
     - out
     - The beat is beat 0 of a cell
   * - ``eg_end``
     - out
     - The beat is beat 7 of a cell
   * - ``eg_class``
     - out
     - The cell is a configuration reply (beat 0 only)
   * - ``eg_ready``
     - in
     - The egress port takes the presented beat
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - Selects ``scan_clk`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs

In function ``test_mode`` and ``scan_en`` are low. ``scan_in`` is not read and
``scan_out`` is low until the chains are stitched in the layout.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_BANKS``
     - 12
     - Banks in the pool, each one 256 x 64 single-port SRAM
   * - Slots per bank
     - 32
     - Whole cells per bank; beat *k* of slot *s* is word {*s*, *k*}
   * - Pool size *P*
     - 32 x ``NUM_BANKS`` = 384
     - Cells the block can hold
   * - Default cap
     - *P*
     - Cap of every input after reset

Cells
-----

A cell is 64 bytes, carried as eight 64-bit beats. Beat 0 holds the 4-byte
header in bits 63:32 and payload in bits 31:0. Beats 1 to 7 are payload.

.. list-table:: Header, beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:60
     - ``dest``
     - Egress column; a cell is kept only if it equals ``slice_id``
   * - 59:56
     - ``source``
     - Ingress port; carried, not checked
   * - 55:52
     - ``opcode``
     - Control cells: the command
   * - 51:48
     - ``target``
     - Control cells: the input whose cap or counters the command names
   * - 47:36
     - ``value``
     - Control cells: the new cap
   * - 35:32
     - ``tag``
     - Control cells: returned in the reply

In a data cell bits 55:32 are free for the ingress port's use and leave the
block unchanged, like every payload bit.

Request and grant
-----------------

``row_req[i]`` is a level. It is high while ingress port *i* has a cell for
this column at the head of its queue. An ingress port requests one column at a
time, so a cell is never offered to two columns.

Once raised, a request is held until it is granted. After a grant from this
column in cycle *G*, a port raises a request to another column no earlier
than cycle *G* + 5, so that no other column can grant it before cycle *G* + 8
and its beats for this column end before any other cell's begin.

The block answers with a grant, ``row_gnt[i]`` high for exactly one cycle. Each
grant takes one cell. The request sampled at the pin in cycle *X* can cause a
grant in cycle *X* + 3 at the earliest. A port that has no further cell must
therefore lower ``row_req[i]`` by cycle *G* + 5 after a grant in cycle *G*, or it
can be granted again in cycle *G* + 8.

The grant rules are:

- At most one ``row_gnt`` bit is high in any cycle.
- Two grants to one input are at least eight cycles apart. An input that keeps
  requesting, has no competitor and stays below its cap is granted exactly
  every eight cycles, so it streams cells back to back.
- Inputs are served round-robin. The pointer rests on the input granted last,
  and the next grant goes to the first eligible requester after it in
  ascending order, wrapping from 15 to 0. After reset the pointer rests on
  input 15, so input 0 comes first.
- An input is eligible when its count is below its cap and it was not granted
  in the previous seven cycles.
- A grant needs a bank with a free slot whose write window is clear of other
  writes and of reads. Which bank and slot are used is not seen at the
  pins, but the choice must keep the free slots spread over the banks (see
  below).
- A request is uncontended when the input is eligible, a bank is available and
  no eligible requester lies ahead of it in round-robin order. An uncontended
  request sampled in cycle *X* is granted in cycle *X* + 3. Each eligible
  requester ahead adds one cycle.

A new write window can overlap at most seven other write windows and two read
windows, so with ``NUM_BANKS`` at 12 a bank is available in every cycle in
which no bank is full. That is certain while fewer than 32 cells are held
(granted, and neither dropped nor finished at the egress). The fill rate must
also hold when the pool is filled unevenly. After one input alone has filled
288 of the 384 slots with the egress stalled, seven inputs that then request
at full rate are granted seven cells in every eight cycles until 32 slots
remain free. The Design plan (Write path) gives the bank choice that meets
this.

Cell stream
-----------

After a grant in cycle *G* the ingress port drives the cell's eight beats in
cycles *G* + 1 to *G* + 8 on its row, with ``row_valid[i]`` high on all eight,
``row_start[i]`` and ``row_class[i]`` on beat 0 only, and ``row_end[i]`` on
beat 7 only. Row buses pass all sixteen columns, so a row carries beats for
other columns too. The block reads a row only in the eight cycles after its
own grant. Valid beats at other times are ignored, and ``row_class`` is read on
beat 0 alone.

In cycle *G* + 11 the cell is linked at the tail of queue *i*, or dropped.
It is dropped, its slot freed and ``dropped[i]`` counted, when any of these
holds:

- ``row_valid[i]`` is low in any of cycles *G* + 1 to *G* + 8 (this includes
  an unused grant, in which no beat comes);
- ``row_start[i]`` is low in cycle *G* + 1 or high in any of cycles *G* + 2 to
  *G* + 8, or ``row_end[i]`` is low in cycle *G* + 8 or high in any of cycles
  *G* + 1 to *G* + 7;
- the header's ``dest`` differs from ``slice_id``.

A linked cell counts in ``accepted[i]``. A cell, once linked, is delivered
unchanged (a data cell) or answered with a reply (a control cell).

Egress stream
-------------

The egress is a beat stream. A beat moves in every cycle in which ``eg_valid``
and ``eg_ready`` are both high. While ``eg_valid`` is high and ``eg_ready`` is
low, ``eg_valid``, ``eg_data``, ``eg_start``, ``eg_end`` and ``eg_class``
hold. ``eg_valid``
may be low between the beats of a cell. ``eg_start`` marks beat 0,
``eg_end`` beat 7, and ``eg_class`` is high on beat 0 of a reply and low on
every other beat.

The read order is:

- Cells of one input leave in the order in which they were linked.
- Among inputs with a non-empty queue the next cell is taken round-robin,
  from the input after the one served last. After reset input 0 comes first.
- A cell is chosen for reading at most four cells ahead of the cell whose
  beats are at the egress pins, since the egress FIFO holds three cells and
  a choice is made only when it has room for one more.
- The reader chooses in every cycle *C* in which a queue holds a cell linked
  in *C* - 3 or earlier, no choice was made in *C* - 7 to *C* - 1, and the
  FIFO has room for eight more beats, counting beats already chosen. Beat 0
  of a cell chosen in *C* is presented in *C* + 16 at the earliest, so with
  the egress idle a cell granted in *G* appears in *G* + 30.

With ``eg_ready`` held high and cells queued, the egress presents a beat in
every cycle in steady state. This gives 64 bits at 850 MHz, of which 60 bytes
in 64 are payload: 51.0 Gb/s of payload, against a requirement of 50 Gb/s.

Control cells
-------------

A control cell that is linked is executed when its beat 0 is read from the
pool, in egress order, so after every earlier cell of its input has been read.
Call that cycle *E*. The cell does not leave the block. In its place the block
sends an eight-beat reply with ``eg_class`` high on beat 0.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Release
     - Effect
   * - 1
     - Set cap
     - 1.0
     - ``cap[target]`` becomes ``value`` if 1 <= ``value`` <= *P*; otherwise
       nothing changes and the status is 2
   * - 2
     - Read counters
     - 1.0
     - None
   * - 3
     - Set every cap
     - 1.1
     - Every ``cap[i]`` becomes ``value`` if 1 <= ``value`` <= *P*;
       otherwise no cap changes and the status is 2
   * - other
     - None
     - 1.0
     - Status 1. These are the opcodes that the release does not define, so
       in release 1.0 they include opcode 3.

Every command, good or bad, is answered. A cap below an input's count drops
nothing and withholds grants to that input until its count falls below the
cap.

.. list-table:: Reply
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 63:60
     - ``slice_id``
   * - 0
     - 59:56
     - Row on which the command arrived
   * - 0
     - 55:32
     - The command's ``opcode``, ``target``, ``value`` and ``tag``, unchanged
   * - 0
     - 31:28
     - Status: 0 done, 1 unknown opcode, 2 value out of range
   * - 0
     - 27:0
     - 0
   * - 1
     - 63:32
     - ``accepted[target]``
   * - 1
     - 31:0
     - ``sent[target]``
   * - 2
     - 63:32
     - ``dropped[target]``
   * - 2
     - 31:16
     - ``cap[target]`` after the command
   * - 2
     - 15:0
     - ``count[target]``
   * - 3 to 7
     - 63:0
     - 0

Counters and caps
-----------------

Each input *i* has these registers. Counters are 32 bits wide and wrap. A
reply gives each counter and the count as they stood at the start of cycle
*E*, before any update made in that cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``cap[i]``
     - *P*
     - Input *i* is granted only while ``count[i]`` is below ``cap[i]``
   * - ``count[i]``
     - 0
     - Cells of input *i* granted and not yet read or dropped
   * - ``accepted[i]``
     - 0
     - Cells of input *i* linked, control cells included
   * - ``dropped[i]``
     - 0
     - Cells granted to input *i* and dropped
   * - ``sent[i]``
     - 0
     - Cells of input *i* whose beat 0 has been read, control cells included

``count[i]`` rises with each grant and falls when a cell's read is chosen or
when the cell is dropped. A fall in cycle *t* (the read choice *C*, or
*G* + 11 for a dropped cell) governs every allocation from cycle *t* + 2 on,
as a new cap does. ``sent[target]`` in a reply therefore equals the
number of cells of that input that leave the egress ahead of the reply.
``accepted[i]`` and ``dropped[i]`` count a cell granted in cycle *G* from
cycle *G* + 12.

A cap written in cycle *E*, by opcode 1 or 3, governs every allocation from
cycle *E* + 2 on.
The reply's beat 0 is presented no earlier than cycle *E* + 2, so every grant
seen at the pins after the reply's beat 0 first appears obeys the new cap.
Grants made under the old cap stand and count against the new one.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A grant and a read choice on one bank
     - The read wins. A read chosen in cycle *C* occupies its bank in cycles
       *C* + 12 to *C* + 19, and no later grant uses that bank for a window
       that overlaps them. Writes absorb every conflict, so a read never waits.
   * - Two grants in one cycle
     - Never made. The round-robin pointer settles the order.
   * - A link and a read choice on one queue in one cycle
     - Both take effect. A queue whose only cell is chosen while a new cell is
       linked keeps the new cell as its head, and order is kept.
   * - A link in the cycle after a queue's only cell was chosen
     - The queue is empty for that cycle and the linked cell becomes its head.
       Order is kept.
   * - Two links or two choices on one queue in one cycle
     - Cannot happen: one cell is linked and one chosen in any cycle.
   * - A cap change and a grant in flight
     - The grant stands and counts against the new cap.
   * - A grant and a bank written back to back
     - A bank may start a new write window right after the last beat of the
       previous one. Each cell's beats come from its own row only.
   * - A reset and a cell in flight
     - See Reset. A cell granted before the reset is lost, whole.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk`` by a two-stage
synchronizer. Let *a* be the first edge that samples it low and *b* the first
edge after *a* that samples it high. The block is in reset in cycles *a* + 2 to
*b* + 12, at least twelve cycles even for a one-cycle pulse.

- Every control register takes its reset value at the end of each cycle of
  reset. Data registers (row capture, write data, read data, egress FIFO
  entries and cell links) have no reset and are never read before they are
  written. The bank ranking has no reset either, because it is loaded from
  the reset free counts during reset.
- No grant is driven from cycle *a* + 2 on, so a request whose grant would
  fall in cycle *a* + 2 or later is granted after reset. A beat already in the
  egress stream register may still be presented and taken in cycle *a* + 2;
  ``eg_valid`` is low from cycle *a* + 3.
- Beats on the rows in reset cycles are ignored. A cell granted before the
  reset is neither written, linked nor counted, so it never reaches the egress.
  Since reset lasts at least twelve cycles, its beats end before the first new
  grant.
- A cell whose beats the egress was sending when reset came is cut short. The
  egress port must discard a cell whose ``eg_start`` comes before its
  ``eg_end``.
- After reset the queues are empty, the pool is free, caps are *P* and the
  counters and counts are zero.
- Cycle *b* + 13 is the first cycle out of reset. A request sampled in it is
  taken, and if uncontended is granted in cycle *b* + 16.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly.
There is one clock domain in function, so there is no reset of one domain
alone to describe.

Invariants
----------

These hold in every cycle and are asserted in the RTL:

- No bank has two writers, or a writer and the reader, in one cycle.
- At most one grant is made per cycle.
- No input is granted twice within eight cycles.
- No input is granted while its count is at or above its cap.
- Every slot belongs to exactly one of the free pool, a write window, a queue
  or a read.

Release 1.1
-----------

Release 1.1 adds opcode 3 (Set every cap) and changes nothing else. Every
other opcode, defined or not, and every port, cell, register and timing rule
behave as in release 1.0.

.. list-table:: Changes from release 1.0
   :header-rows: 1
   :widths: 20 40 40

   * - Opcode
     - Release 1.0
     - Release 1.1
   * - 3
     - Unknown, no effect, status 1
     - Set every cap, status 0 or 2

Opcode 3 sets the cap of all sixteen inputs at once. When 1 <= ``value`` <=
*P*, every ``cap[i]`` becomes ``value`` and the status is 0. Otherwise no cap
changes and the status is 2. ``target`` names only the input whose registers
the reply gives.

The reply has the same content as the reply to opcode 1. Beat 2 gives
``cap[target]`` after the command, which is ``value`` when the status is 0.
The counters in beats 1 and 2 (``accepted``, ``sent``, ``dropped`` and
``count`` of ``target``) are those at the start of cycle *E*.

The new caps govern every allocation from cycle *E* + 2 on, as for opcode 1.
A grant made under the old caps stands and counts against the new cap of its
input. An input whose count is at or above the new cap loses no cell, and it
is not granted again until its count falls below the cap.

Release 1.3
-----------

Release 1.2 has the ports and function of release 1.1. Release 1.3 changes
two things. Releases 1.0 to 1.2, and release 2.0, still drive in cycle
*a* + 2 of a reset a grant chosen in cycle *a* + 1, and the cell of that grant
is lost; release 1.3 drives no grant from cycle *a* + 2 on (see Reset). The
other change is the handling of a ``value`` above the pool size by opcodes 1
and 3. The chip's driver writes 4095, every bit of the field, for an input
without a limit, and releases 1.0 to 1.2 answer that command with status 2
and keep the old cap. Release 1.3 takes any ``value`` above *P* as *P*.

.. list-table:: Opcodes 1 and 3 in release 1.3
   :header-rows: 1
   :widths: 22 34 10 34

   * - ``value``
     - Caps written
     - Status
     - Reply beat 2, bits 31:16
   * - 0
     - None
     - 2
     - ``cap[target]``, unchanged
   * - 1 to *P*
     - ``value``
     - 0
     - ``value``
   * - *P* + 1 to 4095
     - *P*
     - 0
     - *P*

Opcode 1 writes ``cap[target]`` and opcode 3 writes every ``cap[i]``, as
before. The whole 12-bit field is compared with *P*, so a value whose low
nine bits are below *P* (512, for example) also sets *P*. Beat 0 of the reply
carries the command's ``value`` as it was sent (4095, for example), while
beat 2 gives ``cap[target]`` after the command. Only the last row of the
table differs from release 1.2.

Opcode 2 and the undefined opcodes behave as in release 1.2 whatever their
``value``. Opcode 2 is answered with status 0 and writes no cap, and an
undefined opcode is answered with status 1. The reply's other fields, and the
cycle *E* + 2 from which a new cap governs allocations, are as in release 1.1.

An input that is held at its old cap becomes eligible at the allocation of
cycle *E* + 2 if the new cap is above its count. It is then granted in cycle
*E* + 3 if its request was high in cycle *E*, it was last granted in cycle
*E* - 5 or earlier, no eligible requester lies ahead of it and a bank is
available.
