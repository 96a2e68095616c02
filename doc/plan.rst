Design plan
===========

The ``oqb`` block is the output-queue cell buffer of one egress column of a
16-port 50GbE switch. Cells from the sixteen ingress row buses are written
into a shared pool of ``NUM_BANKS`` single-port SRAM banks, linked into one
queue per ingress row, and read out to the egress port at one cell in eight
cycles. A free-slot pool tracks the unused cell slots, and cells of one source
leave in the order in which they arrived. The block is hardened as one level
and closed flat in ASAP7 on RVT and LVT cells at 850 MHz.

What is seen at the pins is given in the Interface specification and is not
repeated here.

Each bank is one ``fakeram_256x64`` macro of the ASAP7 platform, 16.72 um by
42 um, with its signal pins on M4 at the left edge, supply stripes on M4 across
its width, and M1 to M4 obstructed. A bank holds 32 whole cells, so beat *k*
of the cell in slot *s* is at word {*s*, *k*}. A cell pointer is {bank, slot},
9 bits at ten banks. The macro has a typical Liberty view only, so its timing
figures are estimates and are derated by 10%. Its outputs are undefined after
a cycle in which ``ce_in`` is low, so read data is taken only in the cycle
after a read.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Unit
     - Module
     - Contents
   * - Row capture
     - ``oqb_row_capture``
     - A capture register per row bus at the top edge with no logic before
       it, the framing check (start, end, valid, class) and a per-row beat
       counter started by the grant
   * - Write allocator
     - ``oqb_alloc``
     - Request and eligibility registers, the round-robin pick, bank and slot
       choice, the grant register and a reservation counter per bank
   * - Write crossbar
     - ``oqb_xbar``
     - The 16-to-``NUM_BANKS`` select, a one-hot writer select and slot per
       bank that travel with the beats, and a write register (data, address,
       enable) per bank beside its macro
   * - Queue state
     - ``oqb_queues``
     - Head, tail and count per input, a link and control flag per cell, and
       a free bitmap with a registered next-free slot per bank
   * - Egress scheduler
     - ``oqb_egress``
     - The round-robin reader, the read address pipeline, a read data register
       beside each macro, the bank select, a 24-beat egress FIFO and the
       stream register
   * - Configuration
     - ``oqb_config``
     - Caps and counters (accepted, sent, dropped) per input, command decode
       from a control cell's beat 0, and the reply beats
   * - Wrappers
     - ``oqb_sram``, ``oqb_clock_gate``, ``oqb_clock_mux``,
       ``oqb_reset_sync``
     - The SRAM macro, the ``ICGx1`` clock gate with its test enable, the test
       clock select, and the reset synchronizer with its test bypass

The top level ``oqb`` only connects these, and ``oqb_pkg`` holds the
parameters and the header layout.

Write path
----------

Cycles are counted from cycle *G*, in which ``row_gnt[i]`` is high at the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - *G* - 3
     - ``row_req[i]`` is driven at the pin (uncontended request)
   * - *G* - 2
     - Request register. The eligibility register holds "count below cap and
       no grant to input *i* in cycles *G* - 7 to *G* - 2".
   * - *G* - 1
     - Allocation. Eligibility is masked by the grant register, the
       round-robin pick is made among eligible requesters, a bank is picked
       among the available ones, and the slot is that bank's registered
       next-free slot.
   * - *G*
     - The grant register drives ``row_gnt[i]`` for one cycle. The slot leaves
       the free bitmap.
   * - *G* + 1 to *G* + 8
     - The ingress port drives beats 0 to 7 on row *i*
   * - *G* + 2 to *G* + 9
     - The capture register holds beats 0 to 7. The bank's writer select and
       slot load at *G* + 2 and hold until *G* + 9.
   * - *G* + 3 to *G* + 10
     - The bank's write register holds beats 0 to 7. This is the bank's write
       window.
   * - *G* + 11
     - The cell is linked at the tail of queue *i*, or dropped and its slot
       returned to the free bitmap

The allocator is a one-cycle loop. Each cycle's grant and read choice update
the reservation counters and the round-robin pointer for the next cycle's
allocation. The free bitmap and the next-free slot of a bank need not be
recomputed within one cycle, because a bank is granted at most once in eight
cycles. For a similar reason the eligibility register may use a count that
lags the grants by a cycle, because an input granted in the last seven cycles
is not eligible anyway.

Splitting the spacing rule between the eligibility register (cycles *G* - 7 to
*G* - 2) and the grant register (cycle *G* - 1) is what lets a lone requester
be granted every eight cycles and never twice in a row. A bank's writer select
changes only between cells, so a bank may be granted again for the window that
starts right after the previous one ends.

Read path and egress
--------------------

The reader chooses a cell twelve cycles before it reads it. In choice cycle
*C* it takes the next non-empty queue in round-robin order, takes its head, and
reserves the head's bank for the read window *C* + 12 to *C* + 19. The head
then advances through the link lookup in the following cycle, outside the
choice cycle.

The lookahead of twelve cycles follows from the allocation loop. The latest
write that cannot see the reservation is allocated in cycle *C*, granted in
*C* + 1 and writes in *C* + 4 to *C* + 11. Every later allocation sees the
reservation and avoids the bank. Reads therefore never wait, and writes absorb
all bank conflicts.

A choice is made only when the egress FIFO, counting beats of cells already
chosen, has room for eight more beats. A chosen cell's beat 0 reaches the
stream register about 15 cycles after its choice (the lookahead, then the read
data, FIFO and stream registers). A choice in each eight cycles with the
stream running therefore needs about 15 committed beats plus the 8 of the new
cell, so the FIFO holds three cells (24 beats).

Data cells leave unchanged. A control cell is decoded from beat 0 as it is
read, executed by ``oqb_config`` and replaced in the stream by its reply. The
commands, the reply format and the cycle from which a new cap applies are
given in the Interface specification (Control cells, Counters and caps).

Bank capacity
-------------

Seven writers at the full port rate move seven cells in eight cycles,
which is 56 bank-cycles of write windows. A reader at the full rate adds one
window of 8 bank-cycles. The total of 64 bank-cycles in eight cycles is
all that eight banks have. Write windows start on different cycles and a read
must use the bank that holds its cell, so eight banks leave idle gaps and the
fill rate falls below seven port rates.

A new write window overlaps the windows of grants made in the seven cycles
before it and at most two read windows. With seven writers these are at most
six writes, so nine banks always leave one clear bank. With a grant in each
cycle (eight or more requesters) they are at most seven writes, which needs ten
banks. Both figures assume that the clear bank has a free slot, which is
certain while fewer than 32 cells are held.

``NUM_BANKS`` is therefore at least nine. Ten is chosen, pending trial
synthesis, which may set it within 9 to 12 to come nearest the planned 48,000
cells. The pool then holds 320 cells.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Relation
   * - ``clk``
     - 1.176 ns (850 MHz)
     - ``func``
     - Core clock
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - ``shift``
     - Asynchronous to ``clk``

``oqb_clock_mux`` at the root of the tree selects ``scan_clk`` while
``test_mode`` is high, so the block has one clock domain in each mode. Register
groups that share a load enable are gated through ``oqb_clock_gate``, which is
an ``ICGx1`` cell with ``SE`` tied to ``scan_en`` so that gated flops
shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed at
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - ``clk``
   * - ``shift``
     - 1 (case analysis)
     - free
     - ``scan_clk``, shift and capture paths both

``rst_n`` passes a two-flop synchronizer in ``oqb_reset_sync``, and a counter
then holds the internal reset for at least twelve cycles. Twelve cycles cover
a cell granted just before reset, whose beats end at *G* + 8, before the first
new grant. All registers reset synchronously, so any flop can be a scan
flop. SRAM contents are not reset, because the free pool is full after reset.
In ``test_mode`` the synchronizer and counter are bypassed and ``rst_n`` acts
directly. The reset timing at the pins is given in the Interface
specification (Reset).

Scan
----

Scan is full, with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``
whose lengths are within 10% of each other. Synthesis maps to plain flops.
They are swapped for scan flops after the floorplan and stitched by location
after global placement, which keeps chain wiring short. The synchronizer flops
are scanned, and neither of them ends a chain. With the flop estimate below,
each chain holds about 1,300 flops.

Floorplan
---------

Size
~~~~

The die is a 3:2 rectangle with the long edge on top, sized for 50% starting
utilization, counting synthesized standard cells with scan flops plus the
macros over the core area. The estimate below rests on the flop count, since
flops make up more than half of the cell area. The first synthesis fixes it.

.. list-table:: Flop estimate
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Largest contents
     - Flops
   * - Row capture
     - 16 rows of 68 bits, beat counters
     - 1,200
   * - Write allocator
     - Request, eligibility, grant, spacing and reservation state
     - 150
   * - Write crossbar
     - 10 write registers of 74 bits, writer selects and slots
     - 1,000
   * - Queue state
     - 320 links of 9 bits with control flags, free bitmaps, head, tail,
       count
     - 4,000
   * - Egress scheduler
     - Read address pipeline, 10 read data registers, 24-beat FIFO
     - 2,500
   * - Configuration
     - 48 counters of 32 bits, 16 caps
     - 1,700
   * - Total
     -
     - 10,500

At 0.36 um2 per scan flop (``SDFHx1``) this is about 3,800 um2, and the logic
brings the standard cells to an estimated 6,000 to 7,500 um2. Ten macros add
10 x 16.72 x 42 = 7,022 um2.

.. list-table:: Core estimate at 50% utilization
   :header-rows: 1

   * - Standard cells
     - Core area
     - Core (3:2)
   * - 6,000 um2
     - 26,045 um2
     - 198 um x 132 um
   * - 7,500 um2
     - 29,045 um2
     - 209 um x 139 um

Placement
~~~~~~~~~

The placement follows the data flow from the top edge down. The row capture
band runs along the top edge with the row groups in ingress-port order, row 0
at the left. The allocator sits at the centre of that band, next to the
``row_req`` and ``row_gnt`` pins, which are placed at the centre of the top
edge in row order. Below the band lie the crossbar, the queue state and the
configuration logic. The egress logic and its pins sit at the bottom centre.

The macros stand in facing pairs, MY on the left and R0 on the right, so that
their M4 pins face a shared channel of at least 15 um. The channel holds both
banks' write and read registers with their tap cells. Only R0 and MY are used,
since the pins must face a channel. A pair is 2 x 16.72 + 15 = 48.44 um wide,
and pairs stand back to back. One row of five pairs would be 242 um wide,
more than either core estimate, so the ten banks stand in two rows, with three
pairs in the upper row and two below. The block of macros is then 145.3 um
wide and 84 um tall plus the gap between the rows. That leaves 53 to 64 um of
core width beside it, and 48 to 55 um of core height less the gap for the
bands above and below it.

Every channel of the lower row lies under a channel of the upper row. The
lower banks' write data and the upper banks' read data then run vertically on
M3, M5 and M7 through the channels and over the macros, whose obstructions end
at M4. At most about 300 signals cross one channel, against about 400 M3
tracks in the channel and about 1,000 M5 tracks over the channel and its two
macros.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The grid has rails on
M1 and M2, sparse straps on M5 to M7, and a mesh on M8 and M9 with the block's
supply pins on M9. The vertical M5 straps cross the macros' horizontal M4
supply stripes and connect to them there. Strap pitch and width are set in
the grid script.

Static IR drop is at most 2% per rail at the typical supply of 0.7 V, which is
14 mV on VDD and on VSS. Each SRAM is counted at 2.5 mW, which is 3.6 mA at
0.7 V, so the ten macros draw 36 mA. The standard-cell current comes from the
power of the workload run and is not known before it.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of their channel registers, by at least
30 ps at FF and about 60 ps at SS. The SRAM inputs need 50 ps of hold, 55 ps
with the derate, which the clock-to-output and short wire of a channel
register beside the macro cannot cover at FF. The advance meets that hold by skew on all 740 SRAM
inputs instead of with hold buffers on each. The advance is made of clock
buffer delay, which is about half as long at FF as at SS. The Design review
(R8) found that 20 ps at FF leaves no hold margin, hence the 30 ps floor. The
write and address paths into the SRAMs pay for the advance from their slack of
about 900 ps at SS, and the read path gains it. Hold into the SRAMs is judged
at FF with the macro's 10% derate.

Timing budget
-------------

Setup is closed at SS (0.63 V, 100 C) with 35 ps of uncertainty, and hold at
SS and FF (0.77 V, 0 C) with 8 ps. Cell and net delays are derated by 5%,
so a budget of 376 ps holds 358 ps of delay before derating. Port
budgets are the specification's and count from the mean clock arrival at the
port registers. Each row input goes straight to a capture flop, and each
output leaves a flop.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Derivation
     - Budget at SS
   * - Row input pin to capture flop
     - 1,176 - 765 - 35
     - 376 ps
   * - Grant flop to ``row_gnt``
     - 1,176 - 765 - 35
     - 376 ps
   * - ``eg_ready`` to FIFO state
     - 1,176 - 470 - 35
     - 671 ps
   * - Stream flop to ``eg_*``
     - 1,176 - 530 - 35
     - 611 ps
   * - Allocation loop, crossbar, link lookup
     - 1,176 - 35
     - 1,141 ps
   * - SRAM read to channel register
     - 1,176 - 35 + 60 advance - 240 (218 ps read plus 10%)
     - About 960 ps for wire and setup
   * - Channel register to SRAM input
     - 1,176 - 35 - 60 advance - 55 (50 ps setup plus 10%)
     - About 1,026 ps

Request pin to grant pin takes three cycles when uncontended, within the
specification's limit of four. Each eligible requester ahead in round-robin
order adds one cycle, as the Interface specification (Request and grant)
states.

Threshold voltage
-----------------

No SLVT cell appears anywhere, including clock tree, hold repair and ECO
cells. The setup stage builds a variant platform from the installed kit with
all SLVT views removed. RVT must make up at least 30% of instances, for the
chip's leakage budget, and the share is reported after each stage.

Verification
------------

The Interface specification and a Python reference model
(``model/oqb_model.py``) come before the RTL. Two Murphi models are checked
with ``make model``, outside CI, before the allocator and queue RTL is
written:

- A message model of request, grant and cell stream between two ingress ports
  and the block, in which a message that a state does not expect is an error.
- A pipeline model of the allocator, the queues and the reader, cycle by
  cycle, with two inputs and two banks of two slots each, and only the stalls
  and bypasses stated in this document.

Both check slot ownership, data, per-source order and deadlock. What they find,
and what had to be decided to write them, goes into the Interface
specification, and each counterexample becomes a testbench run.

The self-checking testbench is written from the Interface specification by an
engineer other than the RTL's author, and checks each cell against a
scoreboard. Its ``+test=workload`` run drives seven inputs at full rate with
``eg_ready`` high, measures the payload rate at the egress, the fill rate in
port rates while slots are free and the longest uncontended request-to-grant
time, and gives the activity for the power figure. The remaining runs are
listed against the review findings in the Design review.

The RTL asserts the invariants listed in the Interface specification
(Invariants) in all runs. Sign-off runs ``signoff run signoff/oqb.toml`` in
modes ``func`` and ``shift`` against the locked limits in
``signoff/oqb.limits.toml``. CI runs the lock, design and bench checks (with
mutants once the testbench passes), the flow through global placement with its early timing check and the floorplan
check, and an equivalence check of the placed netlist against the RTL. Short
scripts of the project cover a scan shift simulation through each chain, a
four-state simulation in which no control output is unknown after reset, and
the targets that sign-off does not measure. ``make signoff`` rebuilds the
block from a clean checkout to GDS and runs sign-off and these scripts.
