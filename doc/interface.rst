Tinos-RXV interface
===================

Tinos-RXV checks the RoCE headers that one 400GbE receive port delivers. For each header it decides
whether the packet is new, a duplicate or outside its queue pair's receive window, and answers with a
placement command for the DMA write engine, an ACK or SACK request for the transmit scheduler and, when
messages finish, a completion. This page gives everything that can be seen at the block's ports and
registers. The partition ports at the end are internal, but each partition is tested where it stands,
so they are specified here too.

Numbers in this page use the planned window, ``WINDOW`` = 256. The window is a parameter of the package
``rxv_pkg`` and may lie between 64 and 256 (a power of two).

Clocks and timing of the ports
------------------------------

Every core port is sampled or driven by a register on ``core_clk``, which is the PLL output (150 MHz
reference times 7, 952 ps). The partners are clocked from ``core_clk_out``. A transfer on a valid and
ready pair completes at a rising edge at which both are high. Valid never waits for ready, and data is
held while valid is high and ready is low.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Description
   * - ``hdr_valid``, ``hdr_data``
     - 1, 128
     - in
     - core_clk
     - west
     - Received header from the parser
   * - ``hdr_ready``
     - 1
     - out
     - core_clk
     - west
     - Block takes a header at this edge
   * - ``dma_valid``, ``dma_data``
     - 1, 128
     - out
     - core_clk
     - east
     - Placement command to the DMA write engine
   * - ``dma_ready``
     - 1
     - in
     - core_clk
     - east
     - DMA engine takes the command
   * - ``ack_valid``, ``ack_data``
     - 1, 128
     - out
     - core_clk
     - east
     - ACK, SACK or NAK request to the transmit scheduler
   * - ``ack_ready``
     - 1
     - in
     - core_clk
     - east
     - Scheduler takes the request
   * - ``cpl_valid``, ``cpl_data``
     - 1, 64
     - out
     - core_clk
     - east
     - Message completion
   * - ``cpl_ready``
     - 1
     - in
     - core_clk
     - east
     - Completion taken
   * - ``ring_in``, ``ring_out``
     - 48, 48
     - in, out
     - ring_clk
     - north
     - Register ring frames
   * - ``ring_clk``
     - 1
     - in
     - (clock)
     - north
     - Ring clock, 250 MHz, asynchronous to the core
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - north
     - Ring domain reset, active low
   * - ``ref_clk``
     - 1
     - in
     - (clock)
     - south
     - PLL reference, 150 MHz, and the tester clock in scan shift
   * - ``pll_rst_n``
     - 1
     - in
     - async
     - south
     - Reference domain and PLL reset, active low
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - Core domain reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 1 selects PLL bypass, opens every clock gate and bypasses reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - core_clk (shift)
     - south
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - ``TOP_SCAN_CHAINS``
     - in, out
     - the chain's clock (shift)
     - south
     - Scan chains of every level, brought to the top
   * - ``core_clk_out``
     - 1
     - out
     - core_clk
     - south
     - Forwarded core clock for the parser, DMA engine and scheduler

``TOP_SCAN_CHAINS`` is the sum of the top's own chains, the hub's and four times the slice's, all set in
``rxv_pkg`` (``SLICE_SCAN_CHAINS``, ``HUB_SCAN_CHAINS``, ``OWN_SCAN_CHAINS``). No chain holds more than
400 flops. Before scan insertion the scan outputs are driven low. Each partition's last chain and the
top's chain 16 shift on ``ring_clk``. The top's chain 17 shifts on ``ref_clk``, and every other chain on
``core_clk``, which in scan shift is ``ref_clk`` through the PLL bypass.

Each interface has a budget, the time taken outside the block, which inputs and outputs of the
interface share. The budgets of the core ports count from ``core_clk_out`` at its port, which clocks
the partners, and the others from the mean clock arrival at the block's registers. Each has a minimum
of 0.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``hdr_*``
     - core_clk
     - 380 ps
     - 3.0 ns
   * - ``dma_*``
     - core_clk
     - 520 ps
     - 3.0 ns
   * - ``ack_*``
     - core_clk
     - 470 ps
     - 3.0 ns
   * - ``cpl_*``
     - core_clk
     - 430 ps
     - 3.0 ns
   * - ``ring_in``, ``ring_out``
     - ring_clk
     - 1.8 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 380 ps
     - 3.0 ns
   * - ``scan_en``
     - core_clk
     - held at 0
     - 3.0 ns
   * - ``rst_n``, ``ring_rst_n``, ``pll_rst_n``
     - core_clk, ring_clk and ref_clk in shift
     - asynchronous
     - 3.0 ns

The scan shift mode runs every clock at the 10 ns tester period.

Header format
-------------

.. list-table:: ``hdr_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``address``
     - Host address at which the payload is placed
   * - 76:64
     - ``length``
     - Payload length in bytes
   * - 87:77
     - ``qpn``
     - Queue pair number, 0 to 2047
   * - 111:88
     - ``psn``
     - Packet sequence number, modulo 2\ :sup:`24`
   * - 112
     - ``first``
     - First packet of a message
   * - 113
     - ``last``
     - Last packet of a message
   * - 114
     - ``ack_req``
     - The sender asks for an acknowledgement
   * - 115
     - ``command``
     - Marks a QP setup inside the block. The hub clears this bit at the west input.
   * - 127:116
     - reserved
     - Ignored

QP ``qpn`` belongs to slice ``qpn[1:0]``. Inside a slice the local QP is ``qpn[10:2]``, whose top bit
selects one of two SRAM banks and whose low eight bits are the word address.

A QP setup (a command entry) uses the same layout with ``command`` = 1, ``qpn`` the QP and ``psn`` the
starting PSN. Its other fields are zero.

Result formats
--------------

.. list-table:: ``dma_data`` (placement command)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 114:0
     - header fields
     - ``address``, ``length``, ``qpn``, ``psn``, ``first``, ``last`` and ``ack_req`` as in the header
   * - 126:115
     - reserved
     - Zero
   * - 127
     - reserved at the pins
     - Zero at ``dma_data``. Inside the block this bit marks a placement whose header also completes
       messages (see Ordering).

.. list-table:: ``ack_data`` (ACK, SACK or NAK request)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``qpn``
     - Queue pair
   * - 34:11
     - ``cumulative``
     - Expected PSN after this header: every PSN before it has been received
   * - 36:35
     - ``kind``
     - 0 ACK, 1 NAK, 2 duplicate (3 is not used)
   * - 38:37
     - ``syndrome``
     - For a NAK: 1 sequence error (beyond the window), 2 resource (message records full), 3 invalid QP.
       0 for ACK and duplicate.
   * - 41:39
     - ``ranges``
     - Number of valid SACK ranges, 0 to 4
   * - 105:42
     - ``sack``
     - Four ranges, range *i* in bits 42+16\ *i* to 57+16\ *i*: start offset in the low byte, end
       offset in the high byte
   * - 114:106
     - ``highest``
     - Highest received PSN minus ``cumulative`` plus one, 0 to ``WINDOW`` (0 when nothing beyond the
       cumulative point has arrived)
   * - 127:115
     - reserved
     - Zero

SACK offsets count from ``cumulative``. A range covers the received PSNs ``cumulative + start`` to
``cumulative + end``, both included. Ranges are the first four runs of received PSNs above the cumulative
point, in increasing order. Unused ranges are zero. Offset 0 never appears in a range, because the PSN at
the cumulative point is by definition missing.

.. list-table:: ``cpl_data`` (completion)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``qpn``
     - Queue pair
   * - 13:11
     - ``count``
     - Messages completed by this header, 1 to 5
   * - 15:14
     - ``status``
     - 0 success (other codes are reserved)
   * - 39:16
     - ``last_psn``
     - PSN of the last packet of the last message completed, in PSN order
   * - 63:40
     - reserved
     - Zero

Header processing
-----------------

Each QP has an expected PSN ``E`` (the cumulative point), a highest received PSN ``H``, a valid flag, a
received bitmap of ``WINDOW`` bits and four message records. Bit *i* of the bitmap stands for PSN
``E + i``, so bit 0 is always clear once a header has been processed. All PSN arithmetic is modulo
2\ :sup:`24`.

For a header with PSN ``P`` on a valid QP, let ``d = (P - E) mod 2^24``. The header is classified as
follows.

.. list-table:: Classification
   :header-rows: 1

   * - Case
     - Condition
     - Placement
     - ACK request
   * - new, in order
     - ``d = 0``
     - yes
     - as the ACK policy says
   * - new, out of order
     - ``0 < d < WINDOW`` and bit ``d`` clear
     - yes, unless refused for lack of a message record
     - ACK with SACK ranges (or NAK resource if refused)
   * - duplicate in the window
     - ``0 < d < WINDOW`` and bit ``d`` set
     - no
     - duplicate
   * - duplicate behind the window
     - ``d >= 2^23``
     - no
     - duplicate
   * - beyond the window
     - ``WINDOW <= d < 2^23``
     - no
     - NAK, sequence error
   * - invalid QP
     - the QP's valid flag is clear
     - no
     - NAK, invalid QP

A new header sets bit ``d``. When ``d = 0`` the cumulative point then advances by ``n``, the number of
consecutive set bits from bit 0 (find-first-zero), and the bitmap shifts down by ``n``. ``H`` becomes
``P`` when the header is new and ``P`` lies above ``H``, both measured from ``E`` before the advance
(``(P - E) mod 2^24`` greater than ``(H - E) mod 2^24``, or ``H`` lies behind ``E``). A refused header
changes no state.

ACK policy. A new in-order header produces an ACK request when ``ack_req`` is set or when any bit of the
bitmap is still set after its update (SACK ranges remain). Every other header produces exactly one ACK,
NAK or duplicate request, as the table says. The request carries the state after the header's update.
NAK and duplicate requests carry ``cumulative``, ``ranges`` and ``highest`` as an ACK would. A NAK for
an invalid QP carries only ``qpn``, ``kind`` and ``syndrome``, and every other field is zero.

Because an in-order header without ``ack_req`` and with nothing above the cumulative point gets no
response, a sender that loses the last ACK of a stream learns of its delivery from the duplicate
request that answers its retransmission. PSN comparisons assume that no copy of a packet arrives more
than 2\ :sup:`23` PSNs behind the cumulative point, since an older copy would read as ahead of it.

Message records. A message ends at a packet with ``last`` set. A QP holds up to four records of message
ends that have arrived above the cumulative point. Each record holds the distance from the cumulative
point to its end PSN, a packet counter that falls by ``n`` whenever the point advances by ``n``.

* A new out-of-order header with ``last`` set takes a free record. With all four records in use it is
  refused: no placement, no bit set, and a NAK with syndrome resource. The sender repeats it later.
* A new in-order header with ``last`` set ends its message when the point passes it, with no record.
* When the point advances by ``n``, every record whose counter is below ``n`` completes and is freed.
  The others fall by ``n``.

A header that completes at least one message produces one completion, whose ``count`` is the number of
messages completed (its own end included, so at most 5) and whose ``last_psn`` is the end PSN of the
last of them in PSN order. A header that completes none produces no completion.

QP setup. A setup runs through the slice like a header. It waits behind an operation on its QP in the
loop and reserves an entry in each result buffer, although it produces no result. A setup for QP *q*
with starting PSN *S* sets the valid flag, ``E = S``, ``H = S - 1``, clears the bitmap and frees every
record. A setup of a QP already in use replaces its state in the same way, and messages pending in its
records are dropped without a completion.

Throughput and latency
----------------------

The block takes one header per cycle. Each slice starts a loop operation every second cycle (SRAM reads
on even cycles, write-backs on odd cycles), and a header whose QP is still in the loop waits until that
QP's write-back. A second header on the same QP therefore starts at least 8 cycles after the first
(``qp_gap_cycles``). Random QPs over all 2048 at one header per cycle, with every output ready, give at
least 99 accepted headers per 100 cycles.

Latency is counted from the edge at which ``hdr_valid`` and ``hdr_ready`` are both high to the first
edge at which the result's valid is high at the east pins, with no other traffic and every ready high.
Every result of a header (placement, ACK, completion) leaves within 22 cycles, also when the slice was
asleep. The budget is 5 cycles in the hub, 11 in the slice and 6 in the top.

Ordering
--------

* A slice runs the entries of its queue in queue order. A header that waits for its QP's write-back
  holds the entries behind it.
* Results of one QP leave each output in the order of their headers.
* A completion from slice *s* leaves only after every placement command that slice *s* issued with or
  before it. A header that completes messages is always placed, so inside the block the slice sets bit
  127 of that header's placement and hands over the completion after it. The completions and marked
  placements of one slice then pair up in order. The top counts, per slice, the marked placements taken
  at the ``dma`` pins, and a completion of slice *s* leaves only while that count is above the number of
  slice *s* completions already sent. No count can wrap, because the count is bounded by the
  completions in flight.
* Results of different QPs, and ACK requests against placements, may leave in any order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A QP setup and a header on the same QP
     - They run in the order in which they enter the hub's queue. The hub inserts a setup into queue
       ``qpn[1:0]`` in the cycle after it arrives from the ring, or at the first later edge at which that
       queue has room, and ``hdr_ready`` is low at that edge. A header accepted at an earlier edge
       therefore runs first and one accepted later runs after it.
   * - Two headers on one QP within 8 cycles
     - The second waits in the slice front until the first has been written back.
   * - A fifth message end above the cumulative point
     - Refused with a NAK (resource). The in-order header that moves the point is never refused: it
       completes its own message without a record.
   * - A full result buffer
     - A slice admits a loop operation only with a free entry reserved in each of its three result
       buffers, so back-pressure stalls the slice front, then the hub queue, then ``hdr_ready``.
       No result is dropped. While its slice takes nothing, the hub holds 66 headers for it, 64 in
       the queue and two in its output stage, before ``hdr_ready`` falls, when every header goes to
       that slice. With headers for other slices among them, ``hdr_ready`` can fall with 64 or 65
       held.
   * - A setup of a QP in use
     - The state is replaced, and pending message ends are dropped without a completion.
   * - A ring setup while another is busy
     - The second is dropped and ``SETUP_STATUS.dropped`` is set. ``SETUP_CMD`` still reads the
       dropped QP number, since it returns the last value written.
   * - A ``SETUP_PSN`` write while a setup is busy
     - The busy setup keeps the PSN that it started with. The new value is used by the next setup.
   * - A PLL apply while another is busy
     - The second is dropped and ``PLL_STATUS.dropped`` is set. ``PLL_APPLY`` still reads the value
       being applied.
   * - Results of several slices at one output in one cycle
     - Round robin between slices. The order between slices is free.
   * - A header and a slice's sleep handshake
     - The header's ``queue_busy`` reopens the slice's clock and clears ``sleep_req`` before the header
       reaches the slice. A slice never sleeps with work inside or queued for it.
   * - A header or a setup and the hub's queue clock gate
     - The queue side is clocked at every edge at which the input stage holds an entry or a setup is
       pending, whatever ``queue_sleep`` says, so no entry is written into a stopped queue.
   * - The last result and the top's merge clock gate
     - The merge branches are gated only when every capture, merge, ordering and output register in the
       top is empty, so results under back-pressure always leave.

Register ring
-------------

The ring runs on ``ring_clk``. Frames enter at ``ring_in``, pass the top's node, the hub's and the four
slices' in the order slice 0, 1, 2, 3, and leave at ``ring_out``. Every hop is registered. A request is
addressed by its hop count, so the four identical slices need no strap pins.

.. list-table:: Ring frame
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - ``valid``
     - Frame carries a request or response
   * - 46
     - ``response``
     - 0 request, 1 response
   * - 45
     - ``write``
     - 1 write, 0 read
   * - 44:42
     - ``hop``
     - Target node: 0 top, 1 hub, 2 to 5 slices 0 to 3
   * - 41:32
     - ``address``
     - Register address
   * - 31:0
     - ``data``
     - Write data, or read data in the response

A node that receives a request with ``hop`` = 0 carries it out and sends on a response with the same
``write``, ``hop`` and ``address`` and with ``data`` the register's value (for a write, the data as
written). Any other request leaves the node with ``hop`` one lower. Responses and idle frames pass
unchanged. A request that no node claims leaves ``ring_out`` as a request. A read of an unmapped address
returns zero and a write to one is ignored. The host may send a frame on every ring cycle. A node takes at
most one frame per ring cycle, so two requests never meet at a node. A write takes effect at the edge at
which its node takes it, so a read in any later frame sees its effect. The ring holds
eight registers between the pins (the top's input register, the six nodes and the top's output
register), so a frame sampled at ``ring_in`` at edge *t* is driven on ``ring_out`` after edge *t* + 7,
for one cycle, whichever node answers it (``RING_LATENCY`` = 8 in ``rxv_pkg``).

.. list-table:: Registers
   :header-rows: 1

   * - Node
     - Address
     - Name
     - Access
     - Contents
   * - every
     - 0x000
     - ``ID``
     - RO
     - 0x52585600 plus 0 (top), 1 (hub) or 2 (slice)
   * - every
     - 0x001
     - ``SCRATCH``
     - RW
     - 32 bits, reset to zero by ``ring_rst_n``
   * - top
     - 0x010
     - ``PLL_APPLY``
     - RW
     - Write bits 3:0 with a new multiplier (1 to 15) to start an apply. Reads the value of the last
       apply that was accepted.
   * - top
     - 0x011
     - ``PLL_STATUS``
     - RO, W clears
     - 3:0 multiplier in effect, 4 lock, 5 clock good, 6 busy, 7 dropped (sticky, cleared by any write)
   * - top
     - 0x012
     - ``SLEEP_STATUS``
     - RO
     - 3:0 slice *k*'s clock is gated, 4 merge branches gated
   * - hub
     - 0x020
     - ``SETUP_PSN``
     - RW
     - 23:0 starting PSN of the next setup
   * - hub
     - 0x021
     - ``SETUP_CMD``
     - RW
     - Write bits 10:0 with a QP number to start a setup at ``SETUP_PSN``. Reads the QP number last
       written.
   * - hub
     - 0x022
     - ``SETUP_STATUS``
     - RO, W clears
     - 0 busy, 1 dropped (sticky, cleared by any write)
   * - slice
     - 0x030
     - ``SLICE_STATUS``
     - RO
     - 0 sweep done, 1 asleep (``sleep_ack``)

Bits outside a register's listed fields are ignored on write and read as zero. ``SETUP_PSN``,
``SETUP_CMD`` and ``PLL_APPLY`` have no reset. The ring's reset leaves their last value.
Status bits that come from another clock are read through synchronizers and lag by up to three ring
cycles.

A setup is busy from the write of ``SETUP_CMD`` until the hub's core domain has inserted the command
entry into its queue, the acknowledgement has come back and fallen, and nine more ring cycles have
passed. Busy stays set until a core reset can no longer make the setup run again, so a second setup
never displaces one that may still be run again. At an idle hub and multiplier 7 a setup is busy for
about 15 ring cycles from its ``SETUP_CMD`` write reaching the hub. No ring access waits for a core
clock.

PLL control
-----------

The PLL configuration lives in reference-domain registers, reset by ``pll_rst_n`` to multiply by 7.
A ring reset never changes it. An apply runs in the reference domain in this order:

#. The clock good flag is cleared, which puts the core into reset.
#. Four reference cycles later, when the core reset has taken effect in every partition, the new
   multiplier goes to the PLL pins.
#. The PLL relocks. The clock good flag is set again after 64 consecutive locked reference cycles, and
   the core leaves reset.
#. The apply is acknowledged to the ring domain once the new value is on the pins, and
   ``PLL_STATUS.busy`` clears when the acknowledgement has fallen again, about 22 ring cycles after the
   top's ``ring_in`` takes the write when no reset meets the apply.

A multiplier of 0 never locks, so the core stays in reset until ``pll_rst_n`` or a later apply of a
multiplier from 1 to 15. The clock good flag is cleared on the first reference cycle at which ``lock``
is sampled low, and set after 64 consecutive cycles sampled high. The PLL's own reset pin is held while the reference domain is in reset and released
at the first reference edge after.

Resets
------

Every reset is active low and may fall and rise at any time at the pins. Inside each partition the
reset passes a two-flop synchronizer and then one more register, the domain's registered reset, so that
both its assertion and its release reach the functional logic on a timed edge. Functional flops reset
synchronously from the registered reset. Every valid and ready of a domain is the AND of a register and
the registered reset.

A reset takes effect at the third clock edge after the pin falls (the fourth when the pin falls inside
the synchronizer's setup window). From that edge on every valid and ready of the domain is low, so no
transfer completes at a later edge, and at the next edge every valid flag, counter and state register
is cleared. Data registers behind a valid flag are not reset. A transfer
that completed at the edge at which the reset took effect is discarded with the rest of the state. The
reset ends in the same way at the third (or fourth) edge after the pin rises. Every clock gate is open
while the core is in reset, so that gated slices see the reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - core
     - 8 ``core_clk`` cycles and at least two ``ring_clk`` cycles
     - Clears the core domain of every partition. Each slice then sweeps its state SRAMs (256 cycles)
       and every QP is invalid.
   * - ``ring_rst_n``
     - ring
     - 8 ``ring_clk`` cycles
     - Clears every ring node and the ring side of each crossing. The PLL configuration, the core and
       the QP state are untouched.
   * - ``pll_rst_n``
     - reference
     - 8 ``ref_clk`` cycles
     - Restores the PLL configuration to multiply by 7 and resets the PLL. The clock good flag falls, so
       the core is reset too, and leaves reset 64 locked reference cycles after lock returns.

The core is also held in reset while the clock good flag is low.

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - Ports
     - During the domain's reset
     - After it
   * - ``hdr_ready``
     - Low
     - High from the first ``core_clk`` edge after the reset ends (the fourth after the pin rises).
       Headers wait in the hub's queues while the slices sweep.
   * - ``dma_valid``, ``ack_valid``, ``cpl_valid``
     - Low
     - Low until a result is ready
   * - ``ring_out``
     - Idle frames (all zero)
     - Frames at ``ring_in`` are taken from the edge at which the ring reset ends
   * - ``core_clk_out``
     - Running whenever the PLL runs
     - Running
   * - ``scan_out``
     - The inverted state of each chain's last flop, which carries no function outside scan
     - The inverted state of each chain's last flop

Resets of one domain alone meet the other domains only in the ring crossings:

* A core reset while a setup is busy: the hub carries the setup out after the reset and the slices run
  it after their sweep, so that QP is valid at the written PSN after the reset, and busy stays set
  until then. The ring side sees the core reset up to three ring cycles late, so a reset that takes
  effect in the last three ring cycles of busy may or may not run the setup again. A reset after busy
  has cleared does not.
* A ring reset while a setup or an apply is busy: it may or may not be carried out. Software repeats it
  after the ring reset.
* A reference reset while an apply is busy: the apply is carried out after the reference domain leaves
  reset, and busy stays set until the new multiplier is on the pins. A reset that takes effect in the
  last three ring cycles of busy may find the apply already made, and then leaves the multiplier at 7,
  as a reset after busy has cleared does.

Power and sleep
---------------

The top raises ``sleep_req`` for slice *k* after ``queue_busy[k]`` and the slice's three result valids
have been low for 16 cycles. The slice answers ``sleep_ack`` only when its sweep is done and its front,
loop and result buffers are empty, and it drops its ``hdr_ready`` first. The slice's root clock gate
closes only while ``sleep_req`` and ``sleep_ack`` are high and ``queue_busy[k]`` is low. A rise of
``queue_busy[k]`` opens the gate for the next edge and clears ``sleep_req``. The slice then drops
``sleep_ack`` and raises ``hdr_ready``.

When all four slices sleep, every queue is empty and every capture, merge, ordering and output register
of the top is empty, the top gates its merge branches and raises ``queue_sleep``, with which the hub
gates its queue side. The hub's input stage, the sleep control and the ring stay clocked. In
``test_mode`` every gate is open.

Partition ports
---------------

.. list-table:: ``rxv_hub``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``ring_clk``
     - 1
     - in
     - Core clock (never gated) and ring clock
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - in
     - Raw asynchronous resets from the top (core reset includes the clock good flag)
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - ``HUB_SCAN_CHAINS``
     - in, out
     - Scan chains
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 1, 128, 1
     - in, in, out
     - West header input, straight from the west pins
   * - ``slice<k>_valid``, ``slice<k>_data``
     - 1, 128
     - out
     - Header or command entry for slice *k*, k = 0 to 3
   * - ``slice<k>_ready``
     - 1
     - in
     - Slice *k* takes it
   * - ``queue_busy``
     - 4
     - out
     - Bit *k*: the hub holds an entry for slice *k* (input stage, queue, output register or pending setup)
   * - ``queue_sleep``
     - 1
     - in
     - The hub may gate its queue side
   * - ``ring_in``, ``ring_out``
     - 48
     - in, out
     - Ring

.. list-table:: ``rxv_slice``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``ring_clk``
     - 1
     - in
     - Core clock (from the slice's root gate) and ring clock
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - in
     - Raw asynchronous resets from the top
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - ``SLICE_SCAN_CHAINS``
     - in, out
     - Scan chains
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 1, 128, 1
     - in, in, out
     - Header or command entry from the hub
   * - ``res_dma_valid``, ``res_dma_data``, ``res_dma_ready``
     - 1, 128, 1
     - out, out, in
     - Placement commands, with bit 127 marking one whose header completes messages
   * - ``res_ack_valid``, ``res_ack_data``, ``res_ack_ready``
     - 1, 128, 1
     - out, out, in
     - ACK requests
   * - ``res_cpl_valid``, ``res_cpl_data``, ``res_cpl_ready``
     - 1, 64, 1
     - out, out, in
     - Completions
   * - ``sleep_req``
     - 1
     - in
     - The top asks the slice to sleep
   * - ``sleep_ack``
     - 1
     - out
     - The slice is empty and may be gated
   * - ``ring_in``, ``ring_out``
     - 48
     - in, out
     - Ring

Every partition output is a register output, and every input feeds a register. Partitions hand over
with valid and ready and skid registers, never with a combinational ready path across a boundary.

Transaction trace
-----------------

The testbench prints a transaction trace when run with ``+trace``, one line per event, which the Python
reference model checks. ``<cycle>`` counts rising edges of ``core_clk_out`` from time zero in decimal,
and hex values are lower case without a prefix.

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - ``TRACE <cycle> HDR <32 hex digits>``
     - Header handshake at the west port
   * - ``TRACE <cycle> SETUP <qpn> <6 hex digits>``
     - QP setup written over the ring, with its PSN. No header for that QP is sent until the setup's
       busy flag clears, so its place in the trace is exact.
   * - ``TRACE <cycle> DMA <32 hex digits>``
     - Placement handshake at the east port
   * - ``TRACE <cycle> ACK <32 hex digits>``
     - ACK request handshake
   * - ``TRACE <cycle> CPL <16 hex digits>``
     - Completion handshake
   * - ``TRACE <cycle> RESET core``
     - A core reset began. Every QP is invalid after it, and results of earlier headers may or may not
       appear.
