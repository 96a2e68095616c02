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
9 bits at twelve banks. The macro has a typical Liberty view only, so its
timing figures are estimates and are derated by 10%. Its outputs are undefined
after a cycle in which ``ce_in`` is low, so read data is taken only in the
cycle after a read.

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
       it, clocked only in the row's own eight-beat window, the framing check
       (start, end, valid, class, destination) and a per-row beat counter
       started by the grant
   * - Write allocator
     - ``oqb_alloc``
     - Request and eligibility registers, the round-robin pick, bank and slot
       choice, the grant register and its copy for the core, and a write and
       a read reservation counter per bank
   * - Write crossbar
     - ``oqb_xbar``
     - The 16-to-``NUM_BANKS`` select, a one-hot writer select and slot per
       bank that travel with the beats, and a write register (data, address,
       enable) per bank beside its macro
   * - Queue state
     - ``oqb_queues``
     - The pipeline that carries each granted cell to its link, head, tail and
       length per input, a link and control flag per cell, and a free bitmap
       with a registered next-free slot per bank
   * - Egress scheduler
     - ``oqb_egress``
     - The round-robin reader, the read address pipeline, a read data register
       beside each macro, the bank select, a 24-beat egress FIFO and the
       stream register
   * - Configuration
     - ``oqb_config``
     - Cap and count per input, the accepted, sent and dropped counters,
       command decode from a control cell's beat 0, and the reply beats
   * - Wrappers
     - ``oqb_sram``, ``oqb_clock_gate``, ``oqb_clock_mux``,
       ``oqb_reset_sync``
     - The SRAM macro, the ``ICGx1`` clock gate with its test enable, the test
       clock select, and the reset synchronizer with its test bypass

The top level ``oqb`` connects these and registers ``slice_id`` once, so that
no path of the core starts at the strap pins. ``oqb_pkg`` holds the parameters
and the header layout.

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
       round-robin pick is made among eligible requesters, the available
       bank ranked first by free slots is picked, and the slot is that bank's
       registered next-free slot.
   * - *G*
     - The grant register drives ``row_gnt[i]`` for one cycle. The slot leaves
       the free bitmap and ``count[i]`` rises at the end of the cycle.
   * - *G* + 1 to *G* + 8
     - The ingress port drives beats 0 to 7 on row *i*
   * - *G* + 2 to *G* + 9
     - The capture register holds beats 0 to 7. The bank's writer select and
       slot load at *G* + 2 and hold until *G* + 9.
   * - *G* + 3 to *G* + 10
     - The bank's write register holds beats 0 to 7. This is the bank's write
       window.
   * - *G* + 11
     - The cell is linked at the tail of queue *i*, or dropped. A dropped
       cell's slot returns to the free bitmap and ``count[i]`` falls at the end
       of the cycle.

The allocator is a one-cycle loop. Each cycle's grant and read choice update
the reservation counters and the round-robin pointer for the next cycle's
allocation. A bank's busy flag is a register of its own, set from the
counters a cycle ahead, so that no counter compare lies in the loop. The free
bitmap and the next-free slot of a bank need not be recomputed within one
cycle, because a bank is granted at most once in eight cycles. For a similar
reason the eligibility register may use a count that lags the grants, because
an input granted in the last seven cycles is not eligible anyway.

The bank ranking is also kept out of the loop. Each bank keeps a count of its
free slots beside its bitmap, and every pair of banks is compared a cycle
ahead into a register of 66 bits (bank *c* ranks ahead of bank *b* when it has
more free slots, or as many and a lower number). In the loop a bank is picked
when it is available and no available bank ranks ahead of it, which is one
level of masking. The ranking used in an allocation is taken from the bitmap
as it stood in the cycle before, which is also where ``has_free`` comes from.
It therefore misses the grants of the two allocations before, whose banks are
blocked anyway. A drop and a read can never free a slot of one bank in the
same cycle, because a drop at the end of *C* + 19 needs an allocation in
*C* + 7, which the read reservation blocks. A count still changes by at most
one a cycle, but the counter takes all three events to match its bitmap.

Splitting the spacing rule between the eligibility register (cycles *G* - 7 to
*G* - 2) and the grant register (cycle *G* - 1) lets a lone requester be
granted every eight cycles and never twice in a row. A bank's writer select
changes only between cells, so a bank may be granted again for the window that
starts right after the previous one ends.

The grant register that drives ``row_gnt`` drives nothing else. A duplicate
register with the same input drives the core (row capture, crossbar, counts
and the allocator's own state), so the pin register can be placed near its
pin without a load in the core pulling it away.

Read path and egress
--------------------

Cycles are counted from the choice cycle *C*.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - *C*
     - The reader takes the next non-empty queue in round-robin order and its
       head, and reserves the head's bank for *C* + 12 to *C* + 19. The
       queue's length and ``count[i]`` fall at the end of the cycle.
   * - *C* + 1, *C* + 2
     - Link lookup of the chosen cell, slot within each bank and then bank.
       The head pointer takes the link at the end of *C* + 2.
   * - *C* + 12 to *C* + 19
     - The bank's port register holds the read of beats 0 to 7. This is the
       read window. The slot returns to the free bitmap at the end of
       *C* + 19.
   * - *C* + 14
     - Beat 0 is in the read data register and enters the egress FIFO at the
       end of the cycle. For a control cell this is the execution cycle *E*.

The lookahead of twelve cycles follows from the allocation loop. The latest
write that cannot see the reservation is allocated in cycle *C*, granted in
*C* + 1 and writes in *C* + 4 to *C* + 11. Every later allocation sees the
reservation and avoids the bank. Reads therefore never wait, and writes absorb
all bank conflicts.

The reader's round-robin pick is made from queue lengths registered one cycle
earlier and is itself registered, so it is ready in the choice cycle. A cell
linked in cycle *G* + 11 can therefore be chosen in cycle *G* + 14 at the
earliest. Neither the registered pick nor the head, which moves at *C* + 2,
can go stale, because choices are at least eight cycles apart.

A choice is made only when the egress FIFO, counting beats of cells already
chosen, has room for eight more beats. A chosen cell's beat 0 reaches the
stream register no earlier than cycle *C* + 16 (the lookahead, then the read
data, FIFO and stream registers). A choice in each eight cycles with the
stream running therefore needs about 15 committed beats plus the 8 of the new
cell, so the FIFO holds three cells (24 beats).

Data cells leave unchanged. A control cell is decoded from beat 0 in cycle
*E*, when beat 0 is in the read data register. The command's target was
decoded one cycle earlier from the macro output, so that the counters behind
it see registered selects. A new cap is written at the end of *E*, and the
reply takes the cell's place in the FIFO, so its beat 0 appears at the pins in
cycle *E* + 2 at the earliest. The reply's counter beats are registered at the
end of *E* from the values that stood at its start. The commands, the reply
format and the cycle from which a new cap applies are given in the Interface
specification (Control cells, Counters and caps).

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

Which clear bank takes the cell matters once the pool fills. Taken in fixed
order, the banks fill one after another. One input that sends 288 cells
while the egress is stalled then fills banks 0 to 7 and most of bank 8, and
nearly all free slots lie in banks 9 to 11, each of which takes one cell in
eight cycles. Seven
inputs that then start at full rate are granted three cells in eight cycles,
not seven. The allocator therefore picks the clear bank with the most free
slots, which keeps the free slots spread over all twelve banks. In the same
case every bank keeps about eight free slots after the prefill, and the seven
inputs are granted seven cells in eight cycles until 32 slots remain free.

Trial synthesis at 9 to 12 banks (run 001) put twelve banks nearest the planned
48,000 cells, at 48,511, so ``NUM_BANKS`` is 12 and the pool holds 384 cells.
Twelve banks exceed both floors. With seven writers at least four banks are
clear for each new window, and with a grant in every cycle at least three.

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
an ``ICGx1`` cell with ``SE`` tied to ``scan_en`` so that gated flops shift.
The 80 gates are one per row capture register, write data register, read data
register, FIFO entry and input's counters.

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
new grant. The grant register is also cleared while the synchronizer's
second stage is low, the cycle before the internal reset rises, so that no
grant is driven from the first cycle of reset on: a grant in that cycle would
take a cell that the row capture, already in reset, ignores (release 1.3, in
``eco/metal/reset_grant.patch``). Registers that have a reset take it
synchronously, so every flop maps to a plain flop with a scan twin. SRAM contents are not reset, because
the free pool is full after reset.

Registers that hold data or pointers beside a valid bit that is reset have no
reset of their own: the capture registers, the write data registers, the read
data registers, the egress FIFO entries, the link table with its control
flags, the head and tail pointers, and the row, bank and slot fields that
travel with a grant or a read. None of them is read before it is written.
The bank ranking is not reset either. It is loaded from the free counts,
which are reset, in every cycle of the internal reset, and no allocation is
made until the second cycle after it.

In ``test_mode`` the synchronizer and counter are bypassed and ``rst_n`` acts
directly. The reset timing at the pins is given in the Interface
specification (Reset).

Scan
----

Scan is full, with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Synthesis maps to plain flops, which are swapped for their scan twins after
the floorplan. After a first global placement the flops are split by position
into eight strips of equal count, left to right, and each chain is stitched
up the left half of its strip and down the right half in bands of eight rows,
so that both its ends lie at the bottom edge next to its ports. The 13,032
flops give eight chains of 1,629 flops. The first synchronizer stage,
which ``rst_n`` feeds, never ends a chain. ``scan_en`` reaches every scan flop
and clock gate, so the layout gives it a buffer tree in the design repair
after placement. A chain can end on a data flop without a reset, so each scan
output passes its chain through an AND with ``scan_en`` and is low in
function.

Floorplan
---------

Size
~~~~

The die is a 3:2 rectangle with the long edge on top, sized for 50% starting
utilization. The floorplan script measures the synthesized netlist, counting
every flop at the area of its scan twin, since the swap comes later. At twelve
banks it finds 8,394 um2 of standard cells and 8,427 um2 of macros
(12 x 16.72 x 42 um) in the netlist of run 007, so the core needs
33,641 um2.

The core is made of whole rows (0.27 um) and sites (0.054 um), and the die
adds a margin of 2 um on each side, rounded up to the site and row grid
(2.05 um and 2.16 um). The script picks the row count whose 3:2 die gives the
core area nearest the target:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 225.94 um x 149.04 um (552 rows), 33,674 um2
   * - Die
     - 230.04 um x 153.36 um
   * - Starting utilization
     - 49.95% (run 007)

Banks and channels
~~~~~~~~~~~~~~~~~~

The banks stand in facing pairs, MY on the left and R0 on the right, so that
their M4 pins face a shared channel. Only R0 and MY are used, since the pins
must face a channel. The channel is set to 16.5 um, which snapping to the site
grid makes 16.54 um. Each bank has a halo of 1.08 um at its sides and 0.54 um
at top and bottom, so the rows left in a channel are 14.38 um wide. The tap
step leaves rows narrower than 14 um beside a macro without taps, and the
channel clears that limit.

The channel holds both banks' write and read registers (276 per pair: 64 write
data, 8 address and 2 enable bits, and 64 read data bits per bank) with their
taps, about a sixth of its area at the smallest scan flop. During placement a
region over the channel holds those registers and keeps other logic out of
it. The regions are removed after detailed placement, so that the clock tree
and hold repair can use the channels too.

The twelve banks stand in two rows of three pairs. Neighbouring pairs stand
back to back with both halos between them, which makes a pair pitch of
52.16 um and a block of banks 154.31 um wide, centred in the core. That leaves
about 35 um of core on each side. The pairs of the upper row stand exactly
over those of the lower row, so the channels line up. The lower banks' write
data and the upper banks' read data then run vertically on M3, M5 and M7
through the channels and over the macros, whose obstructions end at M4.

The lower row stands on an egress band of 10.8 um along the bottom edge. Each
row of banks is raised to the first placement row in which the macro's pins
fall on their M4 tracks, since the router cannot reach a pin off its track.
The rows of banks are 1.2 um apart, and the band above them is 52.5 um deep,
for the row capture registers and the allocator under the row pins. The rest
of the logic is left to timing-driven placement in the bands and in the
strips beside the banks.

Pins
~~~~

The 1,120 row pins take the top edge, in sixteen groups of equal width
(14.12 um) in ingress-port order, row 0 at the left. Each group holds its
row's ``row_req``, ``row_gnt``, ``row_valid``, ``row_start``, ``row_end`` and
``row_class`` and then its 64 ``row_data`` bits. The pins alternate between M5
and M7 and lie 0.202 um apart on average (225.94 um over 1,120 pins), so pins
on one layer are about 0.40 um apart.

Each row's request and grant stand in that row's group, so the whole top edge
keeps ingress-port order. The grant pick combines all sixteen rows, and
placement puts it left of the centre of the band (its registers lie between
x = 56 um and 135 um in run 007), so the wire from it to the outermost grant
pin is up to about 130 um. The pin register can sit
anywhere along that wire. The part before it belongs to the allocation cycle
(1,141 ps), and the part after it to the 376 ps output budget of ``row_gnt``,
which is timed like every other port path.

On the bottom edge the 70 egress pins are centred, 0.288 um apart. The clock,
reset, strap and test control pins stand just left of them. The
``scan_in`` and ``scan_out`` pins of each chain stand together under the
middle of one eighth of the core width, in chain order from the left.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - Cell rows
     - Rails
   * - M5
     - 0.12 um
     - 5.4 um
     - Straps to the rails
   * - M6
     - 0.288 um
     - 10.8 um
     - Straps
   * - M7
     - 0.544 um
     - 21.6 um
     - Straps
   * - M8
     - 1.6 um
     - 21.6 um
     - Mesh
   * - M9
     - 1.6 um
     - 21.6 um
     - Mesh and the block's supply pins
   * - M5 over the banks
     - 0.12 um
     - 4.0 um
     - Straps across the banks' M4 supply stripes
   * - M6 and M7 over the banks
     - 0.288 um and 0.544 um
     - 5.4 um
     - Straps that carry each bank's current up to M8

The M5 straps over the banks cross every M4 supply stripe four times per bank
and join the M6 straps above. The via arrays between M6 and M7 and between
M8 and M9 use a wider cut pitch (0.08 um and 0.12 um) than the generated
default, because the kit's rules space those cuts wider.

Static IR drop is at most 2% per rail at the typical supply of 0.7 V, which is
14 mV on VDD and on VSS. Each SRAM is counted at 2.5 mW, which is 3.6 mA at
0.7 V, so the twelve macros draw 43 mA. The standard-cell current comes from
the power of the workload run.

The M9 straps are the block's supply pins over their whole length, since the
chip's mesh can land on them anywhere. With pins only at the die's top and
bottom edges the core was fed along the thin M9 straps, and run 005 measured
8.4% on VDD and 7.8% on VSS. The rails are what remains. An M2 rail is
0.018 um wide and has about 46 ohm per um, so a cell's drop grows with its
distance to the next M5 strap. At a 10.8 um pitch the worst cells, in a bank
channel with a single strap, were 10 um from it. Halving the pitch to 5.4 um
puts every cell within 2.7 um of a strap and takes about 2% of the M5 tracks.

Each bank draws about 7 mA (its Liberty power and the 2.5 mW that the
specification adds) through a patch 17 um wide. With only the core's M6 and
M7 straps over it, that current spread sideways along M6 from M7 straps
21.6 um apart, and the banks' supply pins were the worst points of the block
(1.65% on VDD and 1.95% on VSS in run 007). Over the banks the grid therefore
has its own M6 and M7 straps at 5.4 um. An estimate on the placed design,
with every bank at 5 mW, gave 1.25% and 1.22% with them against 2.22% and
2.27% without. The extra straps cover only the banks, where M6 and M7 carry
little signal traffic, so the row buses in the top band keep their tracks.
The sign-off command measured 0.94% on VDD and 0.80% on VSS in run 008.

Well taps are placed every 25 um in each row, inside the kit's rule of 30 um,
and at both ends of every row, with the rows cut around the bank halos.

Clock tree
----------

Both clocks share one tree whose root is the output of the clock mux. The
tree builder is kept from copying the mux, and its skew is bounded to 30 ps,
since without a bound it spends skew on timing. Clock wires are estimated on
M5, where the trunks are routed, and clock nets are routed on M4 to M7.

The SRAM clock pins are taken off the root before the tree is built, because
the builder would give them a branch of their own and clock them far earlier
than their hold needs. After the tree is built each bank gets a buffer of its
own just outside its halo on the channel side, fed from the tree net whose
arrival puts the bank ahead of its channel registers by the target advance.
The candidates are the tree nets within 60 um of the buffer, and at least the
nearest twelve. Each pick is measured at both corners, since the wire to a
high tree net does not scale with the corner. A delay cell ahead of the buffer
trims the advance where it helps.

.. list-table::
   :header-rows: 1

   * - SRAM clock advance
     - Value
   * - Target at FF
     - 45 ps
   * - Target at SS
     - 70 ps
   * - Least advance of a pick at FF
     - 35 ps
   * - Least advance passed by the clock report at FF
     - 30 ps

The SRAM inputs need 50 ps of hold, 55 ps with the derate, which the
clock-to-output and short wire of a channel register beside the macro cannot
cover at FF. The advance meets that hold by skew on all 888 SRAM inputs
instead of with hold buffers on each. The advance is made of clock buffer
delay, which is about half as long at FF as at SS. The Design review (R8)
found that 20 ps at FF leaves no hold margin, hence the 30 ps limit, and the
floor adds 5 ps for what routing changes in the tree. The write and address
paths into the SRAMs pay for the advance from their slack, and the read path
gains it. Hold into the SRAMs is judged at FF with the macro's 10% derate.

Port budgets count from the mean clock arrival of all registers, so the
registers at the ports are hung on the tree where their own mean arrival is
that mean. Once the tree is built, the registers on timed paths from the data
inputs or to the outputs are gathered into groups. Each row's capture gate
is one group as it stands, with the subtree that the builder made behind it.
The free port registers (grants, egress stream, ``eg_ready`` state and the
strap register) are split by place into groups of at most 16 within 40 um,
each behind a buffer of its own. One group at a time is hung from the nearby
tree net whose measured result comes closest to the other registers' mean at
SS and FF, with a buffer size and a delay cell ahead of it where they help.
No tree net takes more than two groups, and groups pushed more than 5 ps off
by later ones are hung again in two more passes. A pick that slows a clock
edge past 60 ps at SS is refused.

.. list-table::
   :header-rows: 1

   * - Port registers against the mean arrival at SS (run 009)
     - Grid A
     - Grid B
   * - Group means on the tree's estimate
     - -5.5 to +14.2 ps
     - -7.1 to +26.1 ps
   * - Row capture registers, routed
     - -4.8 to +14.8 ps
     - -5.7 to +9.9 ps
   * - All port registers, routed
     - -9.3 to +14.8 ps
     - -10.4 to +22.3 ps

The routed window is stated by the clock report (``make clock-report``),
and the clocks check of sign-off bounds it at every corner. The window
narrows only a little on the routes, because the routed clock wires differ
from the estimate that placed the groups. What sets the row inputs' margin is
hold repair, below.

Every port that meets logic gets a buffer beside its pin before the tree is
built. Design repair and hold repair run with ``scan_en`` out of its case
analysis, so that it keeps its buffer tree and hold on the shift paths is
repaired in function. Setup is repaired with 40 ps of margin after the clock
tree and again on the global routes. Hold is repaired after the tree and in
the ECO, with a margin that shrinks as the parasitics firm up.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Hold margin
   * - Clock tree
     - Estimated from placement
     - 15 ps
   * - ECO
     - The flow's extraction of the routes
     - 5 ps

The placement estimate reads the routed tree's arrivals about 10 ps off, hence
the larger margin there. Hold is not repaired on the global routes, whose
clock latencies read about 19 ps later than the extracted ones at FF. A
repair there put some 1,850 delay cells on the row inputs and the scan paths
that the extracted routes did not need, and cost the row inputs about 50 ps
of setup margin (run 009). The hold delay cells are released for hold repair
alone, and the flops stay RVT, as synthesis leaves them.

Routing and finishing
---------------------

Global routing keeps a fifth of the M2 and M3 capacity for pin access and a
tenth of M4 to M7. M4 is the banks' pin layer and the top band's horizontal
layer, and took the last edges over capacity. Setup is repaired
again on the global routes, which are then rerouted incrementally, and the
run stops if any edge is still over capacity. Detailed routing uses M2 to M7
for signals. M1 is left to the cell pins and rails, and M8 and M9 to the grid.
The kit states no antenna rules, so antenna repair runs only if the check
finds a violation.

After routing every gap in the rows is filled with fill cells of both
flavours (R and L), since the placer needs each flavour's fill beside cells of
that flavour. The taps stay where they are. The router's checker then counts
what is left. An ECO on the routed database repairs only the cells of the
paths that the quick sign-off timing leaves failing, on that run's
parasitics, and reroutes only the nets whose pins changed or moved.

Timing budget
-------------

Setup is closed at SS (0.63 V, 100 C) with 35 ps of uncertainty, and hold at
SS and FF (0.77 V, 0 C) with 8 ps. Cell and net delays are derated by 5%,
so a budget of 376 ps holds 358 ps of delay before derating. Port
budgets are the specification's and count from the mean clock arrival at the
port registers. Each input reaches a flop and each output leaves one through
buffers and inverters alone.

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
     - 1,176 - 35 + 70 advance - 240 (218 ps read plus 10%)
     - About 970 ps for wire and setup
   * - Channel register to SRAM input
     - 1,176 - 35 - 70 advance - 55 (50 ps setup plus 10%)
     - About 1,016 ps

``rst_n`` is asynchronous. Its path to the first synchronizer stage is bounded
to two periods (2,352 ps), the 765 ps input delay included, and has no hold
check.

Request pin to grant pin takes three cycles when uncontended, within the
specification's limit of four. Each eligible requester ahead in round-robin
order adds one cycle, as the Interface specification (Request and grant)
states.

Threshold voltage
-----------------

No SLVT cell appears anywhere, including clock tree, hold repair and ECO
cells. The setup stage builds a variant platform from the installed kit with
all SLVT views removed. RVT must make up at least 30% of instances, for the
chip's leakage budget. Flops are RVT only, and the share is checked on the
placed design in CI (``checks/vt_check.py``).

Verification
------------

The Interface specification and a Python reference model
(``model/oqb_model.py``) come before the RTL. Two Murphi models are checked
with ``make model``, outside CI, before the allocator and queue RTL is
written:

- A message model of request, grant and cell stream between ingress ports and
  two columns, in which a message that a state does not expect is an error.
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
port rates while half the pool is free and the longest uncontended
request-to-grant time, and gives the activity for the power figure. Its
``+test=pool_full`` run measures the fill rate again after one input has
filled 288 slots alone with the egress stalled. A second testbench
(``make columns``) puts two blocks on the same row wires, with ports that
switch columns. The remaining runs are listed against the review findings in
the Design review.

The RTL asserts the invariants listed in the Interface specification
(Invariants) in all runs. Sign-off runs ``signoff run signoff/oqb.toml`` in
modes ``func`` and ``shift`` against the locked limits in
``signoff/oqb.limits.toml``. CI runs the lock, design and bench checks with
mutants, the flow through global placement with its early timing check, the
floorplan, threshold-voltage and scan checks on the placed design, and an
equivalence check of the placed netlist against the RTL, and the two-column
testbench. Short scripts of the
project cover a scan shift simulation through each chain, a four-state
simulation in which no control output is unknown after reset, and the targets
that sign-off does not measure. ``make signoff`` runs sign-off and these
scripts on the routed layout.

Sign-off takes at most twelve bench runs, so two of its entries each run two
tests in turn (``+test=reset+reset_stream`` and
``+test=backpressure+fifo_fill``). Each test starts from its own reset and
draws its own random numbers, so it behaves as it does alone, and a single
name runs that test only.

``+test=fifo_fill`` stalls the egress 48 times, twice with the beat of each of
the 24 FIFO positions at the pins. During a stall the FIFO takes the rest of
the cell at the pins and then every whole cell that fits, so a stall on the
last beat of a cell leaves all 24 positions full. Once ``eg_ready`` rises,
every beat held must be presented in consecutive cycles, and each one is
compared with the scoreboard.

``+test=reset_stream`` pulses ``rst_n`` for one or two cycles on each beat of
a cell at the egress while the next read is in flight (16 resets), and on a
stalled, full FIFO (8 resets). Inputs 4 and 9 request in the first cycle out
of reset and must be granted in cycles *b* + 16 and *b* + 17. The first beat
at the egress must then be beat 0 of the cell of input 4, both cells must
leave whole, and no beat from before the reset may appear.

Counter testbench
~~~~~~~~~~~~~~~~~

A counter moves at most once in eight cycles, so its third byte is first
reached after 524,288 cycles, which takes longer than sign-off allows a bench
run. A separate testbench (``oqb_counters_tb``) covers the upper bytes. Inputs
0, 9 and 13 request without a break and leave their grants unused, so that
every grant is dropped. Each of them sends one good cell while the low byte of
its drop count stands at 254 and one at 255, so that other events arrive while
a carry is pending. Input 4 streams cells and leaves one grant in sixteen
unused, which keeps the egress ahead of it. After every 1,048,576 drops and at
the end, the ports stop, every cell leaves, and input 2 reads the counters of
every other input with control cells. Each reply must match exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - Events per counter
     - Cycles
     - Time
   * - ``make counters``
     - 65,600
     - 560,049
     - 12 s
   * - ``make counters-long``
     - 16,777,280
     - 143,169,929
     - 59 min

Surviving mutants
~~~~~~~~~~~~~~~~~

With the testbench alone, the mutants check of sign-off, in its default
draw, catches 29 of 30 mutants over all modules (one more is proved
equivalent) and 16 of 20 in control logic. The five survivors are listed
under the check's numbers. Three need more counter events than a bench run
can give and are caught by the counter testbench, which sign-off also runs
as a second bench at 65,600 events. With it the check catches 18 of 20 in
control logic (run 010). The other two cannot be caught by any input
sequence.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Change
     - Outcome
   * - 93
     - Bit 7 of the increment of byte 2 of ``dropped[9]`` stuck at 1
     - ``make counters`` fails: beat 2 of the reply gives 0x810f37 drops
       where 0x010f37 were made
   * - 95
     - Drop event of input 13 stuck at 1 in the carry into byte 2
     - ``make counters`` fails: the good cell linked at 0xffff drops also
       moves byte 2, and 0x020f37 is read for 0x010f37
   * - 100
     - Bit 6 of byte 2 of ``dropped[0]`` stuck at 0 while the byte holds
     - ``make counters-long`` fails at the read after 4,194,304 drops
   * - 10
     - Clock inverted at the gate of egress FIFO entry 12
     - Equivalent in function
   * - 102
     - Reset removed from ``pipe_bank_sel``
     - Equivalent

With its clock inverted, the gate of entry 12 samples its enable while
``clk`` is high and pulses on the falling edge, so the entry loads half a
cycle early. Its input ``fifo_entry`` comes from registers only, so the entry
loads the value that it would load at the next rising edge. The early value
could only be seen if the stream register loaded entry 12 at the end of a
cycle in which the entry is written, which needs a write at the head together
with a pop. A write at the head needs the FIFO empty, where no pop is made, or
full, where no write is made, because every write is for a beat already
counted in the occupancy, which is at most 24. The entry differs only while
``scan_en`` is high, which the Interface specification excludes in function.

``pipe_bank_sel`` is a three-stage copy of ``seq_bank_sel``, which keeps its
reset. Each stage is read either together with the ``pipe_valid`` bit of the
same stage, which also keeps its reset (the slot release, the FIFO write and
the command decode), or as the enable or select of data registers (the read
data registers and ``beat_target_sel``) that are read only with a valid beat
behind them. A stale select is therefore never used. In function it cannot
even outlast reset, because reset holds for at least twelve cycles while the
stages shift in the reset ``seq_bank_sel``. In ``test_mode`` a reset can last
one cycle, and the stale select is then ignored as described.
``+test=fifo_fill`` and ``+test=reset_stream`` pass with either mutant in
place.

RTL freeze
----------

The RTL is frozen at commit 8f1adc4, with ``NUM_BANKS`` at 12. Synthesis of
the frozen RTL with the committed constraints gives 47,760 cells, of which
12,894 are flops and 80 are clock gates (run 004), and the 50% starting
utilization then gives a die of 229.23 um x 152.82 um. From here on an RTL
change needs a reason from a report, a review or a failing test.

One change has been made since, for a case of the second review (Design
review): the allocator grants the available bank with the most free slots
(commit 1c0cbd1). The freeze moved to that commit. Its synthesis gives
48,134 cells, of which 13,032 are flops, and the die grows to
230.04 um x 153.36 um.


Release 1.1 ECO
---------------

Release 1.1 adds opcode 3 (Interface specification, Release 1.1) as a
functional ECO on release 1.0's routed database. The RTL, the reference
model, the testbench, the constraints and the layout scripts of release 1.0
stay as they are, so that ``make`` still rebuilds release 1.0's database. The
changes of release 1.1 are patches in ``eco/`` (``rtl.patch``,
``model.patch``, ``tb.patch``), which ``make eco-src`` applies to a copy in
``build/eco/src``. ``eco/design.json`` describes that copy, and
``signoff/oqb_eco.toml`` signs it off with the same limits.

.. list-table:: ECO steps
   :header-rows: 1

   * - Step
     - Make target
     - Result
   * - Patched copy
     - ``eco-src``
     - RTL, model and testbench of release 1.1
   * - Resynthesis
     - ``eco-synth``
     - Netlist of the patched RTL, with the synthesis script of release 1.0
   * - Cone search
     - ``eco-cones``
     - Changed registers, their D-pin cones and the cut nets
   * - Layout ECO
     - ``eco-layout``
     - Release 1.0's final database with the cones placed, routed and filled
   * - Views
     - ``eco-gds``, ``eco-handoff``
     - GDS, picture and hand-off views of release 1.1

Changed registers
~~~~~~~~~~~~~~~~~

The cone search (``eco/cones.py``) compares release 1.0's routed netlist
with the resynthesized patched RTL. Both are simulated on the same 4,096
random register states, inputs and bank outputs (with ``scan_en`` and
``test_mode`` at 0), in eight densities of ones, so that wide decodes such as
the opcode compare also toggle. A register whose D pin differs in some
pattern has changed. Every other register is proved unchanged by an SMT
solver (Z3) on the two D-pin functions, with register outputs, ports and bank
outputs as the shared variables. Registers are paired through the synthesis
register records, which name each register by its RTL name.

.. list-table:: Registers that release 1.1 changes
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``cap[i]``, 16 x 9 bits
     - 144
     - Also loaded by opcode 3
   * - ``reply_cap``
     - 9
     - Takes ``value`` for opcode 3 as for opcode 1
   * - Bits 29:28 of the 24 egress FIFO entries
     - 48
     - Status of the reply header, 0 or 2 where release 1.0 gives 1

A reading of the RTL change suggests the cap registers alone. The FIFO
entries change too, because the reply header, with its status, is written
into the egress FIFO.

Cones
~~~~~

Each changed register's D-pin cone is taken from the new netlist, walking back
from the D pin and stopping at the first net whose function release 1.0
already has. A candidate net is found by its simulated values and accepted
only when the solver proves it equal. The walk never stops at a constant and
never passes a register. The result is 264 cells and 252 cut nets. Of the
cuts, 76 are register outputs (``cap``, ``reply_cap``, ``reply_counts``,
``beat_target_sel``, ``pipe_control``, the reset synchronizer) and 176 are
outputs of release 1.0's gates, where the command's fields, the beat decode
and the rest of the FIFO's input already exist. The search refuses a cone that reads a bank or a read-data register
(``--forbid``), which would copy the 12:1 read-data mux beside the cap
registers and draw about 200 nets out of the bank channels. Several copies of
a cut net exist where release 1.0 buffered it (up to 110 for the reset). The
layout ECO uses the copy whose driver lies nearest the cells that read it.

Clock gates, scan inputs and scan enables are not in any cone, and no
register is added, so the clock tree and the scan chains stay as they are.

Layout ECO
~~~~~~~~~~

``eco/function_eco.tcl`` runs on release 1.0's final database in function
mode, with the flow's own extraction at SS and FF:

1. Fill is taken out only within 4 um x 1.5 um of each new cell's place.
2. The cone cells are created, each at the mean place of the changed
   registers that it feeds, and the changed registers' D pins are moved onto
   the new logic.
3. Gates left without a load are removed, from the old D nets back.
4. The new cells are legalized with every start cell locked.
5. Start cells and nets are marked untouchable, and ``repair_design`` then
   buffers only new nets.
6. The wires of every net whose pins changed or moved are removed and routed
   again by incremental global routing and detailed routing.
7. If a setup or hold miss is left, ``repair_timing`` mends it on new logic
   only, and the touched nets are routed again.
8. Fill is placed in the gaps under the prefix ``ECO_FILLER_``, and the
   supplies are connected.

A start cell is never resized, since repair can reach only new cells.

ECO targets
~~~~~~~~~~~

The frozen check compares the ECO's layout with release 1.0's final DEF. Ports,
pins, pin order, outline, clock tree and placement are kept. The only
exceptions are the cells that the ECO removes, which ``make
eco-frozen-table`` writes into ``signoff/eco_frozen.toml`` from the ECO's
list. Its figures have these bounds, from the cone search and the trial ECO
(run 011).

.. list-table:: Bounds on the frozen check's figures
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - Start cells are locked in every legalization
   * - ``cells_resized``
     - 0
     - Start cells are untouchable in repair
   * - ``cells_removed``
     - 294 to 468
     - Release 1.0's own cones of the 201 registers hold 468 gates. 294 of
       them feed no copy of any cut net and die whichever copy is chosen.
   * - ``cells_added``
     - 264 to 465
     - The 264 cone cells, and at most one repair buffer or delay cell for
       each of the 201 changed registers
   * - ``nets_rerouted``
     - At most 1,496
     - New nets (465), release 1.0's cone nets (468), cut nets that gain
       loads (252), nets at the boundary of release 1.0's cones that lose
       loads (285), and twice the 13 neighbours that the router moved in the
       trial

A replaced net counts twice, once as a removed net of release 1.0 and once as
a new net. The trial ECO added 265 cells (one buffer from repair), removed
295, moved and resized none, and rerouted 880 nets. Of these, 265 are new,
295 were removed, 307 gained or lost loads, and 13 were moved by the router.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 closes release 1.1's function again at 1,000 ps as a new layout
in release 1.1's outline, with its ports, pins and supply straps, so that the
chip takes a new GDS, netlist, SPEF and Liberty and keeps release 1.1's LEF and
pin order. Its sources are release 1.1's (``rtl/`` with the patches in
``eco/``), its testbench and runs are release 1.1's at 1,000 ps, and the
specification's limits hold unchanged: port budgets in picoseconds, the
uncertainties, Vt rules, scan at 100 MHz, IR drop, layers and outline.

Build
~~~~~

The grade lives in ``grade/``: its design file (release 1.1's sources with a
period and target of 1.0 ns for ``clk``), its constraints in function (which
take the period from ``CLK_PERIOD_PS`` and have no default), its settings
(``grade/stages.mk``) and the stage scripts that differ from the project's
(``grade/flow``). ``make GRADE=1ghz TARGET`` (or ``make grade-TARGET``)
builds it into ``build/1ghz`` with the project's make rules, each stage
summing the grade's script where it has one. The ECO rule and the hand-off's
constraints rule are the two rules that the grade restates, since the
project's name ``constraints/MODE.sdc``.

Releases 1.0 and 1.1 read none of these files, and no file that their stages
read changed: ``make check-stage-inputs`` holds the committed inputs and
settings of each of their stages to the record ``flow/stage_inputs.txt``,
and fails, naming the stage, on a changed setting or script (its self-test
shows both).

The sign-off configuration ``signoff/oqb_1ghz.toml`` (``oqb-1ghz``)
includes the specification's limits unchanged. Their ``clk`` entry gives
only the longest period, 1.176 ns, so the grade's design file sets 1.0 ns,
mode ``func`` passes ``CLK_PERIOD_PS`` to the constraints through its
variables, and a goal holds ``period_ns`` to at most 1.0. Judged at the
default period, release 1.1's layout fails that goal (run 012).

Timing budget at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay in picoseconds, because the row buses cross sixteen
columns without repeater flops, so the block's share of each port path
shrinks by the whole 176 ps. Each budget below is further cut by the 5%
derates on the clock tree, about a tenth of the mean clock arrival: 35 ps on
release 1.1's tree (mean arrival 352.8 ps at SS) and 26 ps on the grade's
(261.9 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Derivation
     - Budget at SS
   * - Row input pin to capture flop
     - 1,000 - 765 - 35
     - 200 ps
   * - Grant flop to ``row_gnt``
     - 1,000 - 765 - 35
     - 200 ps
   * - ``eg_ready`` to FIFO state
     - 1,000 - 470 - 35
     - 495 ps
   * - Stream flop to ``eg_*``
     - 1,000 - 530 - 35
     - 435 ps
   * - Allocation loop, crossbar, link lookup
     - 1,000 - 35
     - 965 ps
   * - SRAM read to channel register
     - 1,000 - 35 + 70 advance - 240 (218 ps read plus 10%)
     - About 795 ps for wire and setup
   * - Channel register to SRAM input
     - 1,000 - 35 - 70 advance - 55 (50 ps setup plus 10%)
     - About 840 ps

``rst_n`` is bounded to two periods (2,000 ps) from its input delay.

Row inputs' window
~~~~~~~~~~~~~~~~~~

A row input meets setup at SS and hold at FF only if the delay between pin
and capture flop fits a window. At SS the delay may be at most

   200 - setup of the flop - clock terms at SS,

where the clock terms are the reference register's late arrival less the
capture flop's early arrival: a tenth of the mean arrival from the derates,
plus the capture flop's own offset from the mean. At FF the delay must be at
least

   hold of the flop + 8 ps uncertainty + clock terms at FF.

Delay scales from FF to SS by a ratio r (2.3 to 2.6 for the delay cells and
buffers on these paths), so the window at SS is the first bound less r times
the second. Run 009 measured the worst row input at SS as 29.5 ps of port
buffer, 3.8 ps of wire, 21.0 ps of setup and 54.5 ps of clock terms, which
leaves 91.2 ps for hold delay, against some 34 ps at FF, 80 ps at SS: about
11 ps.

The project measures the window on each row-input endpoint as its setup slack
at SS plus r times its hold slack at FF, with r the path's own ratio of SS to
FF delay (``make path-classes``). That is the room left at SS once hold is met
exactly by delay that scales like the path's. On release 1.1's layout at
1,000 ps (run 012) the least window was -18.6 ps and the median 3.8 ps, 324
endpoints below zero: its hold repair overshoots, with three RVT delay cells
giving 67 ps at FF where some 50 were needed, and every row input missed
setup.

The grade widens the window before its first layout in three ways:

1. A shorter tree. The tree's buffers, the banks' and port registers' clock
   buffers, the clock mux and the 80 clock gates are LVT. The mean arrival
   falls from 352.8 to 261.9 ps at SS and from 198.3 to 157.6 ps at FF, and
   the tree from ten levels to eight, which gives back 9.1 ps of setup derate
   at SS and 4.1 ps of hold derate at FF (about 10 ps at SS).
2. Row-input hold repaired only on the extracted routes. The tree stage
   repairs hold on the placement estimate with a 15 ps margin; it leaves the
   budgeted input ports (rows, ``scan_in``, ``slice_id``) out, by a false
   path for hold that holds only during that repair. The ECO repairs them on
   the extracted routes with a margin of 3 ps at FF, about 7 ps at SS, which
   fits a window of 20 ps or more.
3. LVT delay cells for that repair. Their steps are finer than those of the
   plain buffers that the repair otherwise takes (2,320 RVT BUFx2 and 915
   BUFx4 in the first layout, about 17 ps each at FF), so a path is not
   overshot by a whole step.

With these, the first layout (run 013) left 17 endpoints 16.9 ps or less
short of setup at SS, all row inputs whose hold had been overshot by one
RVT buffer; the second (run 014) met both checks on every row input, with a
least window of 27.4 ps and a median of 41.5 ps.

Grants
~~~~~~

A grant has 200 ps less 26 ps of derates; clock-to-output of its register and
the output inverter take about 110 ps at SS. Each grant register and the
inverter that drives its pin are held by a placement region of 4.0 um by four
rows under the pin (``grade/flow/place.tcl``), and the wire from the
allocator to the register crosses the top band inside the allocation cycle.
The grants keep 42.8 ps of setup slack at SS (run 014).

Threshold voltages
~~~~~~~~~~~~~~~~~~

No SLVT anywhere, and RVT at least 30% of instances, as before. LVT goes:

- where synthesis at 1,000 ps needs it (1,158 of 48,090 cells);
- on the whole clock path: tree, bank and port clock buffers, clock mux and
  clock gates;
- where setup repair swaps a cell's threshold on a failing path;
- in the ECO's delay cells on the budgeted input ports.

Flops stay RVT in the tree stage and later; placement's sizing may take an
LVT scan flop, and took 50 of 13,032. The internal hold repair of the tree
stage keeps RVT delay cells, which give more delay for their leakage. The
grade's layout has RVT on 92.3% of 57,341 logic instances (run 014). Its
leakage at TT is 1.561 mW against release 1.1's 1.556 mW (sign-off power
check, run 014 and run 011), with 4,392 LVT instances against release 1.1's
about 175, and 1,228 fewer delay cells; the split between the two was not
measured.

Release 1.2: the power revision
-------------------------------

Release 1.2 respins the 850 MHz product for lower power with release 1.1's
function, and puts spare cells into the new base layout so that a fix found
after tape-out can be made in metal alone. The period stays 1,176 ps and the
specification's limits hold unchanged, as do release 1.1's outline, ports, pin
places, M9 straps, LEF and pin order. Its sources are release 1.1's patched
copy with the patches in ``lp/`` applied on top (``make LP=1 lp-src`` writes
``build/lp/src``). ``make LP=1 TARGET`` (or ``make lp-TARGET``) builds it
into ``build/lp`` with the project's rules, and ``signoff/oqb_lp.toml``
(``oqb-lp``) signs it off.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 73.90 mW at TT over the whole workload run (2,918 cycles)
and 80.38 mW over its burst (run 017). The burst is cycles 48 to 408 of the
workload run, in which eight banks have ``ce_in`` high in every cycle, seven
written and one read. The sign-off command's power check takes it as
``from_ns`` = 55.272 and ``to_ns`` = 479.808, the falling edges around those
cycles at 1,176 ps (``signoff/oqb_eco_burst.toml`` and
``signoff/oqb_lp_burst.toml``).

.. list-table:: Release 1.1's power at TT by group (run 017)
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - Whole run (mW)
     - Burst (mW)
   * - Specification's SRAM allowance (12 x 2.5 mW)
     - 30.00
     - 30.00
   * - SRAM clock pins (1.345 pJ on each edge, accessed or not)
     - 27.45
     - 27.45
   * - SRAM leakage and data pins
     - 1.57
     - 1.63
   * - Clock network: tree, gates and flop clock pins
     - 12.39
     - 13.65
   * - Registers, less their clock pins
     - 0.83
     - 1.95
   * - Combinational logic
     - 1.59
     - 5.30
   * - Hold cells and port buffers
     - 0.07
     - 0.41
   * - Total
     - 73.90
     - 80.38

Of the clock network, 7.48 mW are flop clock pins (7.20 mW on the 7,120
flops that are clocked every cycle) and 4.91 mW the tree and its 80 gates.
Banks are accessed in 16.1% of the bank-cycles of the whole run and in 66.7%
of those of the burst. Twenty register groups of at least 16 flops, 5,628
flops with 5.71 mW of clock pins, load in under a quarter of the run's
cycles; the link table alone has 3,456 flops and 3.52 mW. The hold cells'
share is small only because the workload's row data hardly moves; in the chip
the row buses carry all sixteen columns' traffic.

Measures and targets
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Measures, with the saving expected of each from run 017
   :header-rows: 1
   :widths: 40 30 15 15

   * - Measure
     - Basis
     - Whole run
     - Burst
   * - Bank clock gates
     - 27.45 mW of bank clock pins, 83.9% idle over the run, a third
       over the burst
     - 23.0 mW
     - 9.1 mW
   * - Register group gates, the link table first
     - 5.71 mW of clock pins in groups with a duty under 25%, and the tree
       that drove them
     - about 5 mW
     - about 5 mW
   * - Fewer hold cells
     - shorter LVT clock path, hold repaired where it is measured
     - small here
     - small here
   * - Sizing recovery, RVT kept
     - setup slack beyond the margin
     - under 0.5 mW
     - under 0.5 mW

Over the whole run ``power_mw`` at TT must be at most 55.4 mW, 25% below
release 1.1's 73.90 mW, held by a goal of ``oqb-lp``. Bank gates alone give
about 51 mW there, so the goal says little of full load. Over the burst, where
every measure counts, release 1.2 must draw at least 15% less than release
1.1 over the same window, at most 68.32 mW, with the IR drop at that power
within 2%; bank gates give some 9 of the 12 mW that this needs. Leakage is
reported beside release 1.1's 1.556 mW.

Clock gates
~~~~~~~~~~~

Every gate is an ``oqb_clock_gate``, whose test enable is ``scan_en``, so the
chains shift through every gated flop. A gate's enable is a register output or
a shallow function of registers, and where the group has a synchronous reset
the enable includes it, so a reset in mid-traffic still clears the group and
each register's next state is exactly as in release 1.1.

.. list-table:: Gated groups (duty: share of the workload's cycles with the enable high)
   :header-rows: 1
   :widths: 30 10 40 12

   * - Group
     - Flops
     - Enable
     - Duty
   * - Banks, one gate each
     - (macro)
     - ``sram_ce`` (the register that drives ``ce_in``)
     - 16.2%
   * - Link table, one gate a bank
     - 320 a bank
     - ``tail_bank`` or ``link_bank``
     - 1.7%
   * - Free bitmap and count, one gate a bank
     - 38 a bank
     - reset, grant, drop or release of the bank
     - 2.0%
   * - Writer select and slot, one gate a bank
     - 21 a bank
     - ``held_bank_sel``
     - 1.0%
   * - Queue heads
     - 144
     - ``head_sel`` or ``advance``
     - 12.1%
   * - Queue tails
     - 144
     - ``linked_sel``
     - 12.1%
   * - Queue lengths
     - 144
     - reset, ``linked_sel`` or ``choose``
     - 22.6%
   * - Cap counts
     - 144
     - reset, ``gnt_sel``, ``choose_sel`` or ``dropped_sel``
     - 22.7%
   * - Caps
     - 144
     - reset, ``set_cap`` or ``set_every_cap``
     - 0.0%
   * - Reply registers
     - 114
     - ``command``
     - 0.6%
   * - Expected beats
     - 64
     - reset, ``gnt_sel`` or ``window``
     - 18.0%
   * - Framing flags
     - 32
     - reset or ``captured``
     - 17.9%
   * - Write window counters
     - 48
     - reset, ``held_bank_sel`` or ``writing``
     - 17.9%
   * - Recent grants
     - 48
     - reset, ``gnt_sel`` or ``recent``
     - 16.7%

The link table is declared as packed arrays: written by twelve processes on
their banks' gated clocks, an unpacked table reads as a memory with twelve
write clocks, which the sign-off command's RTL check cannot map to flops
(run 019).

The write reservations (36 flops, 17.9%) are left ungated, because their
enable comes out of the allocation loop itself. The read sequencer, the
stream register and the FIFO pointers load in about 97% of the cycles, and
pipeline stages that load every cycle hold no value to gate. Several enables
come from the grant registers, which the allocation loop also reads, so they
load the loop's registers; their timing was read at the first placement.

A gated bank gets no edge in an idle cycle, where release 1.1's got one with
``ce_in`` low, after which the macro's model drives ``rd_out`` unknown.
``make LP=1 rtl-equivalence`` proves release 1.2's RTL equal to release 1.1's
register by register, with library clock gates read as the enables of their
flops and the twelve bank clock pins as the one stated difference: release
1.1's side is given the same gate before each bank, so any other difference
fails the proof. In each bank an assertion in the egress unit holds that read
data is taken only in the cycle after an edge at which that bank's ``ce_in``
was high; the read data register and the command decode take ``rd_out`` under
one select for it.

Bank clock
~~~~~~~~~~

A gate (ICGx1) cannot drive the macro's 25 fF clock pin within the macro's
227 ps slew limit, so it drives the bank's own clock buffer, as in release
1.1, and the buffer drives the pin. The clock step holds the bank gates off
the root while the tree is built, then finds each bank through the gate that
drives its clock pin and hangs the gate on the tree net whose arrival puts the
bank ahead of its channel registers, with the gate's delay measured at both
corners. A bank that falls under the 35 ps floor at FF once every bank hangs
(banks that share a tree net load it) takes its other measured nets until the
floor holds. Hold at the bank pins needs 30 ps at FF, as in release 1.1.

Hold cells
~~~~~~~~~~

Release 1.1 carries 3,781 RVT delay cells, most of them on the row inputs.
Release 1.2 takes the grade's LVT clock path, and repairs hold where it is
measured: the tree stage only where the placement estimate shows a miss, and
the ECO on the extracted routes with a 3 ps margin at FF, the row inputs
there alone, with LVT delay cells. Before that change the tree stage's 15 ps
margin put delay cells on 1,854 endpoints, of which 1,712 scan inputs held
by 0 to 15 ps on the estimate (run 018). The 3 ps covers the difference
between the flow's extraction and sign-off's, under 1 ps at FF in the grade's
runs; at 1,176 ps the row inputs' setup window is far wider than the grade's,
so the margin is set by hold alone.

Spare cells
~~~~~~~~~~~

A fix found after tape-out is cheapest as a metal-only ECO, which changes
the wires and vias on M1 to M7 and no cell's place or master. It needs cells
already standing near any place that a fix may touch. Release 1.2 places 54
clusters before the first placement, fixed, on a grid over the standard-cell
area: a grid of pitch (20 - 2) x sqrt(2) = 25.5 um puts every point within
18 um of a grid point, and the 2 um left of the 20 um reach cover the shift
of a cluster onto a free span of its row. Grid points on a bank move to the
nearest point of the rows, and a cluster is added wherever a point of the
rows is still out of reach; the result is 54 clusters on a 9 x 6 grid, every
point of the rows within 18.0 um of one.

Each cluster holds, side by side in one row, all RVT: INVx1, BUFx2, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1 (the kit has no multiplexer cell; an
AND-OR with the cluster's inverter on one select serves as one), one scan
flop (SDFHx1), and a tie-high and a tie-low cell whose outputs hold every
input of the cluster (NAND2 and OAI21 high, the rest low). The outputs drive
nothing. The spare flop's D is tied low; it is clocked from the leaf of the
tree whose buffer stands nearest to it, and the stitching puts it into the
chain of its strip like any scan flop, so full scan is kept and each chain
grows by up to twelve flops against some 1,629. The 594 spare cells are
1.03% of the routed layout's instances. A fix rewires a cluster's inputs
from its tie nets to the logic it needs and its output to the load, and
routes those nets again.
``make check-spare`` holds the layout to this plan.

Release 1.3: a metal-only fix on release 1.2
--------------------------------------------

The chip's driver writes a cap value of 4095 to mean an input without limit.
Releases 1.0 to 1.2 answer that with status 2 and keep the old cap; release
1.3 takes any value above *P* = 384 as *P* for opcodes 1 and 3, with status
0. Releases 1.0 to 1.2 also drive a grant in the first cycle of reset, whose
cell the row capture, already in reset, ignores; release 1.3 clears the
grant register one cycle earlier (Clocks, reset and modes). Nothing else
changes (Interface specification, Release 1.3). It is made on release 1.2's routed database with release 1.2's spare cells, so the
product keeps release 1.2's base masks: no cell is added, removed, moved or
resized, and only connections change, on M1 to M7. Its patches (RTL, model,
testbench) stand in ``eco/metal/`` and apply to release 1.2's patched copy
(``make metal-src`` writes ``build/metal/src``). ``make metal-layout`` builds
it into ``build/metal``, and ``signoff/oqb_metal.toml`` (``oqb-metal``) signs
it off with the specification's limits and release 1.2's power goal.

RTL changes
~~~~~~~~~~~

In ``oqb_reset_sync`` a new output ``rst_grant`` is ``rst`` or the
synchronizer's second stage low, and in ``oqb_alloc`` it alone resets the
grant register (``row_gnt``, ``gnt_sel``, ``gnt_valid``, ``gnt_bank_sel``),
45 flops, in ``eco/metal/reset_grant.patch``. The second stage goes low at
edge *a* + 1, so the allocation of cycle *a* + 1 is not loaded at *a* + 2;
every other register still takes ``rst`` from *a* + 2. The allocator's other
registers (the round-robin pointer and the banks' write windows) still load
that allocation at *a* + 2 and are reset at *a* + 3, which no port sees.

In ``oqb_config`` the set decisions and status 2 of opcodes 1 and 3 depend on
``value != 0`` alone, and the cap and ``reply_cap`` writes take
min(``value``, *P*) in nine bits, from the 12-bit field before it is cut to
nine bits (512 cut to nine bits is 0). No register is added. The registers
whose next state changes are the 144 cap flops and the cap group's clock gate
enable, the 9 ``reply_cap`` flops and the status bits of the 24 egress FIFO
entries (bit 29). In gates, ``over`` = ``value`` > 384, the clamped bits 8 and
7 are ``v | over`` and bits 6 to 0 are ``v & !over``; release 1.2 already
computes ``over`` in its range check.

The start
~~~~~~~~~

The ECO starts from release 1.2 as signed off. Its layout's digest (each base
layer of the GDS below M1, merged in tiles of 20 um, and every placed
instance with master, place and orientation) is committed in
``eco/metal/base_digest.txt``, taken from run 019's own build. The ECO stage
rebuilds release 1.2 and ``make metal-base-check`` compares that rebuild with
the digest first, and stops on any difference: metal drawn for a base that
differs from the masks already made would not fit them.

The mapping
~~~~~~~~~~~

``eco/metal/map.py`` maps the change onto the spare cells and writes the
connection edits, in two steps: the cap clamp first, and the grant register
clear on top of the clamp's edit. Each step simulates its starting netlist
and its target RTL resynthesized as release 1.2's is on 4,096 patterns of
register states and inputs, and finds the endpoints whose function differs,
proving every other endpoint equal with a solver: for the clamp, release
1.2's routed netlist against the RTL with the clamp alone (178 of 14,162
endpoints differ); for the clear, that netlist with the clamp's edit against
the whole patched RTL (45 differ, the grant register). The RTLs are also
synthesized with the configuration unit's value field and clamped value kept
as nets, as guides to release 1.2's copies of ``value`` and to the new
function of each. The clamp's edit then proceeds in three steps:

- For each value bit 0 to 8, the loads of release 1.2's copies of that bit
  that reach only cap and ``reply_cap`` registers move to the clamped bit,
  built on spare gates from existing nets (an inverted copy gets the
  complement in one gate). Every other reader, the range check among them,
  stays on the unclamped nets, so no clamp feeds its own ``over``.
- The endpoints that still differ (the set decisions, the clock gate's enable
  and the status) are mended one substitution at a time: a net of release 1.2
  gets, at all its loads or at one, a function that the resynthesized netlist
  carries, or the function that it alone would need, built on one spare gate
  from the nets two gates behind it. Each candidate is judged by the pattern
  bits that it mends, divided by one plus its gate count, and the endpoints
  that a round mends on every pattern are proved at once; a round that
  fails is undone and its counterexamples join the patterns.
- An existing net that more than one spare gate reads keeps only the reader
  that reaches the most changed endpoints, and feeds the rest through spare
  BUFx2 cells, five gates each, that stand by the net's driver; a spare gate
  with more than six loads drives them through spare buffers too.

The clear's edit is mended one substitution at a time as well, with two
rules more. A substitution may not change, on any pattern, an endpoint that
the clear leaves alone, and the loads of a net that reach changed endpoints
alone are tried as a group: the allocator's gates that fold the reset into
the grant also feed the round-robin pointer and the write windows, which
keep release 1.2's function. The clear's gates read the synchronizer's second
stage, which lies by the reset pin, far from the allocator, so they read it
through three spare buffers by their loads behind one at the stage's driver.

Patterns come from the solver as well as at random: an eighth are models of
each changed endpoint's difference, an eighth models of each value bit and
clamped bit at both levels. The edited netlist is proved equal to the
resynthesized one at every changed endpoint and at every endpoint that an
edited instance reaches; where the proof fails, the solver's
counterexamples join the patterns and the mapping runs again. An edit whose
output reaches its own inputs is refused. Spare kinds and masters are read
from the spare instances (M5), and each new gate takes the free spare of its
kind that adds the least wire length to its pins.

The ECO stage
~~~~~~~~~~~~~

``eco/metal/metal_eco.tcl`` loads release 1.2's final database, applies the
edits as connections (the spare cells and their tie nets are dont_touch, which
is lifted for each edit and set again), removes the wires of every net whose
pins changed, routes those nets again incrementally (global, then detailed)
and extracts. No placement, legalization, sizing, buffering or repair runs;
the stage stops if any cell was added, removed, moved or resized.
``make metal-timing`` times the changed paths at SS and FF in both modes from
the extracted database.

Clock-gating budget
~~~~~~~~~~~~~~~~~~~

The cap group's clock gate takes ``rst || set_cap || set_every_cap`` at its
enable, so the new set decision reaches it as well as the cap flops. Its check
lies at the gate's own clock pin: the budget is the period less the launching
register's late clock arrival plus the gate's early clock arrival, with 5%
OCV on both, less the uncertainty and the gate's setup. At SS in function
(``make metal-timing`` on run 020's layout) that is 1,176 + 227.4 - 340.4 -
35.0 + 17.9 (reconvergence) - 84.2 = 961.7 ps from the launching clock pin
to the enable. A cap flop's D pin has more: its clock arrives 51.6 ps after
the gate's, through the gate and its subtree, and its setup is 23.1 ps
against the gate's 84.2 ps (M6). The changed paths into the enable therefore
bind first, and the mapping keeps the set decision's new gate on release
1.2's own ``over`` net with the clamps behind spare buffers.

Result
~~~~~~

The clamp's edit uses 16 spare cells in 7 clusters near the configuration
unit, the same as in run 020: seven AO22x1 as the clamps of bits 0 to 6 (an
AND-OR with tied inputs); for each of bits 7 and 8 an AOI21x1 with tied
inputs that gives ``!over``, a second AOI21x1 that gives the clamped bit from
release 1.2's inverted copy of the bit, and an INVx1 for that copy's loads;
two BUFx2 that carry ``over`` to the clamps; and one XOR2x1 that gives the
zero test as release 1.2's ``!value_ok`` XOR ``over`` at the two set
decisions. The clear's edit uses 24 more in 12 clusters: two AOI21x1 that
take the second stage into the grant term that ``gnt_valid`` and most row
bits of ``row_gnt`` and ``gnt_sel`` read; one AO22x1 at the D pins of row 0's
pair, whose own term also feeds the round-robin pointer; for each
``gnt_bank_sel`` bit an AO22x1, or a NAND2x1 and a NOR2x1, at its D pin; and
the four BUFx2 that carry the second stage. One existing NOR2x1 is left
without a load. Run 021 gives the timing of the changed paths and of the
whole block (Release notes, Release 1.3; Integration notes, Release 1.3, for
the spares by cluster and the reach of those left).
