Taimen-MBX specification and plan
=================================

Taimen-MBX is the remote-store mailbox network of one 16-core cluster. Each
core posts stores to the mailboxes of the other cores, and each store is one
flit that carries a 128-bit word with its address. An injection lane per
sender stamps the store with its sender and a sequence number and checks a
credit for the target bank. One switch partition routes the stores to four
bank partitions, each of which writes them into the SRAM mailboxes of four
receiving cores and presents complete messages on their consume ports. Credits
return from the banks through the switch to the lanes when a message has been
consumed. An APB3 block holds the configuration.

The block is to close in ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V and 100 C,
with hold also checked at FF, and then to take two functional ECOs. What the
ports do is specified in the interface specification (doc/interface.rst),
which is the reference for verification. This document gives the structure
behind it, the budgets and the physical plan.

The store format, the credits and the switch follow "A Look At Celerity's
Second-Gen 496-Core RISC-V Mesh NoC" in three points: the single-flit packets
that carry address and data together, the source-side credit counter that is
decremented on injection and refilled by a separate credit network, and the
round-robin arbitration that grants every cycle.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Module
     - Instances
     - Contents
   * - ``taimen_mbx``
     - top
     - Sixteen injection lanes, APB block, configuration crossing, sticky
       error registers, reset synchronizers, clock mux.
   * - ``mbx_lane``
     - sixteen, in the top
     - Two-entry port skid, sixteen sequence counters, four credit counters.
   * - ``mbx_switch``
     - ``u_switch``
     - Sixteen input registers, four round-robin arbiters and 16:1 flit
       multiplexers, four output registers, credit network.
   * - ``mbx_bank``
     - ``u_bank0`` to ``u_bank3``
     - Input register, scoreboards, expected counters, discard bits, write
       queues, eight SRAM macros, release queues, consume skids, credit
       accumulator.
   * - ``mbx_sram``
     - eight per bank
     - Wrapper over ``fakeram_256x128``.
   * - ``mbx_clock_gate``
     - per register group
     - Wrapper over the ICG cell, ``SE`` driven by ``scan_en``.
   * - ``mbx_clock_mux``
     - one
     - Selects ``clk`` for the APB block while ``scan_mode`` is high.
   * - ``mbx_sync``, ``mbx_reset_sync``
     - in the top
     - Two-flop synchronizers for levels and for resets.

The switch and the banks are hardened partitions. They are single-clock, take
``clk`` and a synchronous active-low ``rst_n`` from the top's reset
synchronizer, and have two scan chains each. All clock-domain crossings are in
the top. Flops have a synchronous reset or none, because the scan flops of
ASAP7 have no asynchronous reset, and the design has no latches.

The sizing parameter SLOTS (slots per receiving core) is 128 in the plan and
may be set to 64. WORDS = 512/SLOTS is the longest message and the number of
words per slot, written L below. POOL = 2L+14 is the credit pool per
(sender, bank).

Flit
----

Inside the block a store travels as one 153-bit flit, ``flit_t`` in
``mbx_pkg``. Packed vectors of flits hold flit ``i`` in bits
``[153i+152:153i]``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Field
     - Bits
     - Width
     - Meaning
   * - ``data``
     - [152:25]
     - 128
     - Data word.
   * - ``receiver``
     - [24:21]
     - 4
     - Receiving core. Bits [3:2] select the bank and bits [1:0] the core
       within it.
   * - ``slot``
     - [20:14]
     - 7
     - Slot in the receiver's mailbox.
   * - ``word``
     - [13:11]
     - 3
     - Position of the word in its message.
   * - ``last``
     - [10]
     - 1
     - Final store of the message.
   * - ``sender``
     - [9:6]
     - 4
     - Sending core, stamped by the lane.
   * - ``seq``
     - [5:0]
     - 6
     - Sequence number from this sender to this receiver, stamped by the
       lane.

Lanes
-----

Each sender has a lane in the top, with parameter SENDER. The injection
inputs go straight into a two-entry skid. ``inj_ready`` is a register, set
when the skid will hold fewer than two entries after the current cycle, the
sender is enabled and the core side holds a configuration copy, and the port
output is that register ANDed with the synchronized reset.

The head of the skid is offered to the switch when its bank,
``receiver[3:2]``, has a credit. The lane builds the flit from the head's
fields, its sender number and the sequence counter of the head's
receiver. ``out_ready`` comes from the switch in the same cycle, and on
``out_valid`` and ``out_ready`` the lane pops the head, advances that
sequence counter and takes the credit. A store that waits for credit blocks
the stores behind it, so each sender's stores stay in order.

Switch
------

The switch has a one-entry input register (valid and flit) per lane.
``in_ready[i]`` is high when register ``i`` is empty or granted in this cycle,
and the register loads when ``in_valid[i]`` and ``in_ready[i]`` are both high.
Each bank has a round-robin arbiter over the input registers whose
``receiver[3:2]`` selects that bank. It grants one of them in each cycle in
which any requests, and its pointer moves past the granted input. The granted
flit passes a 16:1 multiplexer into the bank's output register, which drives
``bank_valid[b]`` and ``bank_flit``. A bank takes one store per cycle and does
not stall the switch.

Mailbox
-------

Each receiving core owns two ``fakeram_256x128`` macros in its bank, 512 words
of 16 bytes, and the mailbox is divided into SLOTS slots of L words. The
message rules, the store checks and the outcome of each drop are those of the
interface specification, sections Stores and messages and Store checks. The
bank applies all of them in one pipeline stage (c4 below).

Slot state
~~~~~~~~~~

The scoreboard of a core holds one entry per slot in flops.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Field
     - SLOTS 128
     - SLOTS 64
     - Meaning
   * - state
     - 2
     - 2
     - Free, open or complete.
   * - owner
     - 4
     - 4
     - Sender of the first accepted store.
   * - count
     - 3
     - 4
     - Stores accepted so far, 1 to L.
   * - start
     - 1
     - 1
     - Macro that holds word 0.
   * - total
     - 10
     - 11
     -

Word placement
~~~~~~~~~~~~~~

Word ``w`` of a slot is held in macro ``start XOR w[0]`` of its core's pair at
row ``{slot, w[2:1]}``. At SLOTS = 128 the row is ``{slot[6:0], w[1]}`` and at
SLOTS = 64 it is ``{slot[5:0], w[2:1]}``, eight bits in both cases.
Consecutive words of a message therefore alternate between the two macros, in
writing as in reading.

The start bit is chosen when word 0 is accepted, from two registers of the
core. The write balance counts the core's accepted stores to macro 1 less
those to macro 0 and saturates at -1 and +1. The sender bits hold, for each
of the sixteen senders, the macro of that sender's previous accepted store to
the core, and they reset to macro 1. Word 0 goes to the macro that is behind
in the balance. When the balance is zero, it goes to the macro that the
sender's previous store did not use.

At full rate a core has one write and one read in every cycle against two
single-port macros, so both macros must be busy in every cycle. A macro that
idles while the stream runs costs a read cycle that is not made up. Reads
take whole messages in order of completion, and each word is read from the
macro it was written to, so the write stream and the read stream must both
stay even over the two macros within the depth of the write queues. The
balance evens out the write stream when several senders start their messages
in the same cycles. The sender bits keep each sender's words alternating
from one message to the next, so that the read stream, which splices the
senders' messages together, stays even as well. Either half alone loses read
cycles without bound. The balance alone loses about 5% when two senders
interleave messages of mixed lengths, and the sender bits alone lose 25% when
four senders start messages of WORDS words in phase, because each sender then
starts on the same macro.

With word ``w`` fixed in macro ``w[0]``, a stream of single-word messages
writes only macro 0, where its reads are too, which halves the throughput.
The rule first planned, a start bit that avoids the macro of the core's
concurrent read, loses read cycles at message boundaries whenever lengths are
mixed.

A read cycle is lost when a core holds ``cons_ready`` high and a complete
message is waiting or being presented, but its consume port offers no word.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stores into one core at one per cycle
     - Read cycles lost
     - Backlog
   * - One sender, any lengths
     - none
     - bounded
   * - Two senders in turn or in any order, any lengths
     - at most two, near the start
     - bounded
   * - Four or sixteen senders in turn, messages of WORDS words
     - none
     - bounded
   * - Four senders in turn, lengths 1 to WORDS at random
     - about 3%
     - grows
   * - Sixteen senders in turn, lengths 1 to WORDS at random
     - about 4%
     - grows
   * - Four senders in any order, lengths 1 to WORDS at random
     - about 8%, none at 90% load
     - grows, bounded at 90% load

The rows are figures of a cycle model of one core, which follows this section
and the next two register by register, and not of the RTL. For the rows with
random lengths, a search over the start bits of every message with the whole
stream known still loses 2% to 5%, so most of the loss comes from the store
stream and not from the rule. A receiver fed at one store per cycle by several
senders with mixed lengths therefore takes 0.92 to 0.97 words per cycle. The
credit pool and the slots hold the growing backlog for the length of a burst,
and over a longer stream the senders are held back by credits.

Macro port arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each macro has one port, shared by the writes of accepted stores and the reads
of its core's consume port. Reads win. A write that cannot use its macro waits
in the macro's write queue, which holds two entries of 128 data bits and an
8-bit row. The rules per macro and cycle are as follows:

* A read that is issued uses the macro.
* When the write queue is full, its head is written and the read waits one
  cycle. A store enqueued in that cycle keeps the queue full, so the read can
  wait again in the next cycle. The queue therefore never overflows and writes
  always progress.
* A read whose (macro, row) matches an entry still in that macro's queue is
  not issued in that cycle. The macro is then free and the queue drains.
* When no read uses the macro, the queue writes its head.

An accepted store enters its macro's queue at the end of c4, and without
contention it is written in c5. A bank accepts at most one store per cycle, so
each core sees at most one write and one read per cycle against two macros,
and a read slips only in a cycle in which a full queue writes ahead or its
row is still queued.

Sequence numbers
~~~~~~~~~~~~~~~~

Each lane keeps a 6-bit counter per receiver and stamps ``seq`` from the
receiver's counter when the store leaves the lane, advancing that counter.
Each bank keeps an expected counter per (local receiving core, sender), 6 bits,
reset to 0. Each arriving store, dropped or not, is compared with its
expected count in c4, and the count becomes expected + 1 in the same cycle.
A mismatch pulses ``error_sequence`` for the local core and the store is
handled normally otherwise. The stores of one sender reach a bank in their
order of injection, so a mismatch reports a fault in the network.

Drops, discards and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~

In c4 the bank reads the scoreboard entry of (core, slot), the sender's
discard bit and the expected counter, applies the store checks in their order
and writes back the results in the same cycle. An accepted store goes to its
write queue, and a store that completes its slot is pushed on the core's
release queue. A dropped store pulses ``error_drop`` for ``receiver[1:0]``,
sets or keeps the discard bit when it has no ``last``, and returns one credit
to its sender. A drop under check 2 or 5 that hits an open slot owned by its
own sender also aborts that slot, and its count is added to the same return.
The discard bit is kept per (sender, bank), since a sender has at most one
open message per bank. A bank checks one store per cycle, so c4 produces at
most one credit return per cycle, either 1 or the aborted count plus 1.

Consume
~~~~~~~

Each core has a release queue, a FIFO of slot numbers of depth SLOTS, which
holds its complete slots in order of completion. The read logic issues words
0 to count-1 of the head slot, one per cycle, into a consume skid of four
entries: the word on the port, two words that are landing or being read, and
a spare. The slot leaves the release queue when the read of its final word
is issued. A read takes three cycles from the decision to the port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Read of one word
   * - t
     - Issue decision from registers, load of the read request register
   * - t+1
     - The read request register drives the macro
   * - t+2
     - Read data at the macro output, loaded into the skid at the end of
       the cycle
   * - t+3
     - Word on the consume port

Because ``cons_ready`` arrives late in the cycle (see Partition port
budgets), the issue decision uses registers only. A read is issued when the
skid's registered occupancy plus the reads in the request and landing
registers is below four. The skid then cannot overflow even if the port
stalls from that cycle on. The decision does not count the handshake of its
own cycle, and the fourth entry makes up for it. The skid therefore does not
itself limit the rate. With ``cons_ready`` held high the port delivers one word
per cycle while one sender feeds the core. When several senders feed it, a
read can wait one or more cycles under the rules of Macro port arbitration,
also inside a message, and the port can then offer no word for as many cycles. Read data goes
into a register in the bank before any other logic.

``cons_ready`` drives only the advance of the skid (the valid bit of the port
entry, the spare pointers and the load enables of the entries) and the
consumed register of its core. The consumed register captures the handshake
of a slot's final word with the slot, the owner and the count. In the next
cycle it frees the slot in the scoreboard and passes the return (owner,
count) to the credit accumulator. A store checked in that cycle still finds
the slot complete. ``cons_valid`` comes from a copy of the skid's valid bit
that takes the bank's reset input directly. The pin is therefore driven by a
flop alone, and it still falls at the edge at which the bank registers its
reset.

Credits
-------

Each lane holds one 5-bit counter of outstanding stores per bank, 0 to POOL.
The head of the lane's skid may leave when its bank's counter is below the
credit limit, and on leaving it adds 1 to that counter in the same cycle and
register in which the check was made. Two stores therefore cannot spend the
same credit. A return of count ``n`` from bank ``b`` subtracts ``n``, and a
take and a return in one cycle both apply. ``inj_credit[b]`` is a register
loaded with (next counter value < limit) and the configuration-valid bit.

The credit limit comes from the core-side configuration copy. The APB side
clamps a written value to the range L to POOL, so one whole message always
fits. A new limit changes only the comparison, not a counter, so no credit
is created or lost.

Each bank returns credits as (sender, count) through one output register.
Returns come from the four consume ports (on the final word of a slot, from
the consumed register one cycle after the handshake) and from c4 (drops and
aborts), so up to five can arise in one cycle. They are added into a
per-sender accumulator of sixteen 5-bit sums, which drains one
sender per cycle in round-robin order. When nothing is pending, a consume
return goes straight to the output register, which keeps the uncontended
credit loop at four cycles. A return from c4 is first registered in a held
entry of the accumulator and reaches the output register one cycle later. A
sum cannot exceed POOL, so five bits are enough.

The switch registers each bank's return once and decodes it to
``credit_valid[4*sender+bank]``, with ``credit_count[5b+4:5b]`` taken from the
register. Each lane receives up to four returns per cycle, one per bank, on
separate counters.

Credit pool
~~~~~~~~~~~

The pool is sized so that one sender streaming L-word messages to one bank,
one store per cycle, is not held back by credits. Counting cycles from the
acceptance of the first store, with both latency bounds at their limits:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Store k of the stream is accepted
     - k
   * - Store k takes its credit
     - k + 1
   * - The final word of the first message is accepted
     - L - 1
   * - Word 0 of the first message is at the consume port (bound 10)
     - (L - 1) + 10 = L + 9
   * - The final word of the first message is consumed
     - (L + 9) + (L - 1) = 2L + 8
   * - Its L credits are back in the lane (bound 6)
     - 2L + 8 + 6 = 2L + 14

Until cycle 2L+14 no credit comes back, and in the meantime stores 0 to 2L+13
take their credits, one per cycle. The store whose credit is taken in cycle
2L+14 is checked against the counter before that cycle's return, so it needs
2L+13 outstanding to be below the limit. The pool is therefore 2L+14, which
is 22 at L = 4 and 30 at L = 8. After the first message the returns arrive in
groups of L every L cycles and the stream continues at one store per cycle.
With the uncontended figures of the pipeline (8 and 3 instead of 10 and 6)
the loop is five cycles shorter, and those five credits absorb arbitration
losses and read slips.

The largest pool, 30, fits the 5-bit counters and stays well inside the
64-value sequence space, which ECO 2 needs for its window check.

Pipelines
---------

The two bounds of the requirements, 10 cycles from store to consume and 6
cycles from consume to credit, are measured at the ports as defined in the
interface specification, section Latency and throughput. Partition data inputs
go to registers at their pins and partition outputs come from registers, except
the switch's ``in_ready``, which is the grant of the same cycle. That exception
lets a one-entry input register refill in the cycle it is granted. The control
inputs ``in_valid`` of the switch and ``cons_ready`` of a bank drive load
enables and skid control, and both have their own budgets.

Store
~~~~~

A store accepted at the end of cycle 0 moves as follows without contention.
For a message of several words, this is the path of its final store.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Where
   * - 0
     - Port skid of two entries, registered ``inj_ready``
     - top, lane
   * - 1
     - Credit check and take at the head of the skid, ``seq`` and ``sender``
       stamp, load of the switch input register
     - lane into switch
   * - 2
     - Round-robin grant per bank, 16:1 multiplexer, bank output register
     - switch
   * - 3
     - Input register at the pin, with the sender and the two halves of
       the slot number also decoded one-hot
     - bank
   * - 4
     - Scoreboard read and update, expected counter compare and advance,
       discard bit, drop and abort, start bit, macro and row, write queue
     - bank
   * - 5
     - SRAM write, slot complete and on the release queue
     - bank
   * - 6
     - SRAM read of word 0 of the queue head
     - bank
   * - 7
     - Read data register, consume skid
     - bank
   * - 8
     - ``cons_valid`` high at the port
     - bank to port

This gives 8 cycles against the bound of 10. The two spare cycles cover a
read that slips at a message boundary in a stream and a write that waits in
its queue. Each bank arbiter grants one request per cycle while any is present,
and an input register refills in the cycle it is granted, so four senders
aimed at four banks move one store per cycle each.

Credit
~~~~~~

Counting from the cycle of the handshake on a slot's final word:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Where
   * - 0
     - Handshake, slot, owner and count into the core's consumed register
     - bank
   * - 1
     - Slot freed, return into the accumulator or straight into the credit
       output register
     - bank
   * - 2
     - Credit register, decoded by sender
     - switch
   * - 3
     - Lane counter and ``inj_credit`` register
     - lane
   * - 4
     - ``inj_credit`` at the port
     - port

This gives 4 cycles against the bound of 6. The consumed register keeps
``cons_ready``, which arrives late in the cycle, away from the accumulator's
adders and select and from the scoreboard. A drop or abort decided in c4 of a
store passes the accumulator's held entry before the output register, so its
credit shows at the port in cycle 8 of that store.

Configuration and resets
------------------------

Each domain has a reset synchronizer (``mbx_reset_sync``) that synchronizes
both assertion and release through two flops, with no asynchronous clear. All
logic of the domain, and its handshake outputs, use only that registered
reset, so the port outputs change only after a clock edge. ``inj_ready``,
``cons_valid`` and ``apb_pready`` are their registers ANDed with the
synchronized reset, so that no transfer completes while the logic behind the
port is in reset.

The APB side holds ENABLE, CREDIT_LIMIT and two 16-bit clear masks for the
error registers. A write to ENABLE, CREDIT_LIMIT or an error register marks a
copy pending. A copy is a four-phase handshake:

1. The APB side loads {enable, limit, clear masks} into a held register,
   empties its clear masks and raises ``req``.
2. The core side sees ``req`` through ``mbx_sync``, loads the copy, applies
   the clear masks to its sticky error registers, sets its configuration-valid
   bit and raises ``ack``.
3. The APB side sees ``ack`` and drops ``req``.
4. The core side sees ``req`` low and drops ``ack``. The APB side waits for
   ``ack`` low before it starts the next copy.

Writes made during a copy are sent by the next one. ENABLE and CREDIT_LIMIT
send their last value, and clear bits accumulate by OR until sent, also a bit
that the copy in flight already carries. The held
register is stable from before ``req`` rises until ``ack`` is seen, and its
bits reach the core side without synchronizers under a maximum delay of one
core clock period. The held register has no reset and changes only when a copy
starts. A core side that loads a copy while the APB domain enters reset
therefore still gets a whole snapshot, which the copy after the reset replaces.
The APB side's synchronizer for ``ack`` resets to 1, so after an APB reset no
copy starts before ``ack`` has been seen low.

When the core reset ends, the core side has no valid copy, which keeps all
``inj_ready`` and ``inj_credit`` low. Its configuration-valid bit, low, serves
as the level that asks for a copy. The APB side sees it through a synchronizer
and starts a copy. When the APB reset ends, the APB side starts a copy of its
reset values. An APB reset alone leaves the core side running on its old copy
until the new one arrives.

The sticky error registers are in the core domain, set by the banks' error
pulses and cleared by the masks of a copy, where a set in the same cycle
wins. They reach the APB side as levels through ``mbx_sync``, as does the
configuration-valid bit for STATUS bit 1. The port behaviour of each reset
alone is given in the interface specification, section Reset.

Floorplan
---------

The outline is an L with a notch at the southeast corner, which the cluster's
DMA engine fills. Cores 0 to 7 have their pins on the north edge, cores 8 to
15 on the west edge, and the APB, clock, reset and scan pins are on the south
edge. No pin stands on the notch edges. Two facts set the plan. A hardened
partition can be placed only R0, MX, MY or R180, so a bank, which has all its
signal pins on one side, cannot face both the north and the west edge. The
partitions route on M1 to M6, so the top crosses a partition only on M7, which
runs north to south.

All figures in this section are planning estimates from the plan's cell
estimates and the macro size. They are replaced by the figures of the first
synthesis and the first placement and global route, which are entered here
when those runs exist.

Regions
~~~~~~~

Coordinates are in um from the southwest corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 30

   * - Region
     - x
     - y
     - Orientation
     - Contents and pins
   * - South strip
     - 0 to 231
     - 0 to 45
     -
     - APB block, error registers, clock and scan entry. APB, clock, reset
       and scan pins on the south edge.
   * - ``u_bank3``
     - 26 to 231
     - 45 to 180
     - MX
     - Pins south.
   * - Channel
     - 26 to 231
     - 180 to 192
     -
     -
   * - ``u_bank2``
     - 26 to 231
     - 192 to 327
     - R0
     - Pins north, into band N.
   * - West strip
     - 0 to 26
     - 45 to 327
     -
     - Wires of cores 8 to 15. Core pins on the west edge.
   * - Band N
     - 0 to 440
     - 327 to 427
     -
     - Lanes, core side of the configuration crossing, switch. Pins of
       cores 8 to 11 on the west edge.
   * - ``u_switch``
     - 231 to 351
     - 327 to 387
     - R0
     - Pins north and west.
   * - West corner
     - 0 to 26
     - 427 to 562
     -
     - Top wiring only.
   * - ``u_bank1``
     - 26 to 231
     - 427 to 562
     - R0
     - Pins north. Cores 4 to 7 above.
   * - ``u_bank0``
     - 235 to 440
     - 427 to 562
     - R0
     - Pins north. Cores 0 to 3 above.
   * - North strip
     - 0 to 440
     - 562 to 568
     -
     - Core pins on the north edge.
   * - Notch
     - 231 to 440
     - 0 to 327
     -
     - Outside the block. No pins on its edges.

The bounding box is 440 x 568 um (249,920 um2) and the notch 209 x 327 um
(68,343 um2), 27% of the box. The width is the west strip, two banks and a
4 um channel (26 + 205 + 4 + 205). The height is the south strip, bank 3, the
channel, bank 2, band N, the north bank row and the north strip
(45 + 135 + 12 + 135 + 100 + 135 + 6).

Banks 0 and 1 stand under the north edge with their pins facing north, so the
consume ports of cores 0 to 7 run straight up. The injection buses of those
cores and the bank's store input and credit output cross the bank on M7.
Over one bank that is 4 x 149 injection wires, 154 store wires and 18 credit
and error wires, 768 of the 3,203 M7 tracks in 205 um (24%).

Band N holds the sixteen lanes, the configuration crossing and the rest of the
top's logic, with the switch at the inner corner of the L. Lanes stand beside
the switch side that their traffic reaches, lanes 0 to 7 north of it and lanes
8 to 15 west of it. The grant path from the switch to a lane is therefore
short, and only the core pins are far away.

The west arm holds bank 2 (R0, pins north into band N) over bank 3 (MX, pins
south into the south strip), with their macro rows facing each other across
the 12 um channel. Bank 3's store input and credit output (172 wires) cross
banks 2 and 3 on M7. The west strip carries the wires of cores 8 to 15 north
and south. Cores 8 to 11 have their pins beside band N and bank 2 and cores 12
to 15 beside bank 3 and the south strip. The consume ports of cores 12 to 15
leave bank 3 into the south strip, so only their injection wires
(4 x 149 = 596) run north in the strip. Beside bank 2 these meet about 600
wires of cores 8 to 11, about 1,200 in all, against 1,670 vertical tracks on
M3, M5 and M7 in 26 um (72%).

Inside a bank
~~~~~~~~~~~~~

The eight macros (16.72 x 84.0 um, pins on the west edge on M4, M1 to M4
blocked) stand in one row along the side away from the pins, each with a
channel of 7 um on its pin side, and the two macros of a core side by side.
The row is 8 x (16.72 + 7) = 190 um long inside the 205 um width. The logic
band along the pin side holds the input register, the scoreboards, the
release queues and the consume skids. Write data fans out along the band to
all eight macros, and each pair's read data comes straight up into its core's
consume logic.

The bank outline of 205 x 135 um is 27,675 um2. Its macros take 11,236 um2,
so at 52% utilization (cells and macros over the core area) 3,155 um2 are
left for cells, 0.166 um2 per cell at 19,000 cells. The flop count of the bank
(see Sizes) is about 13,500 at SLOTS = 128 and 9,200 at SLOTS = 64, and as
scan flops of 0.36 um2 these alone need 4,900 um2 and 3,350 um2. The planned
outline is therefore a lower bound. With 9,200 flops among 19,000 cells and
0.09 um2 per logic cell, a bank 205 um wide needs a height of about 145 um.
At SLOTS = 128, with as many logic cells as flops, it needs about 163 um.
Each 10 um of bank height adds 30 um to the box, because three bank rows
stack in the height. The bank height is taken from the first synthesis.

Inside the switch
~~~~~~~~~~~~~~~~~

The switch measures about 120 x 60 um (7,200 um2). At 50% it leaves
3,600 um2 for 22,000 cells, and its estimated 3,150 flops and the logic of
the four multiplexers need about 2,850 um2. The input registers stand at their
pins, the four arbiters and multiplexer columns in the middle, and the output
registers at the bank-side pins.

The switch has 3,227 signal pins. The north side (120 um) faces banks 0 and 1
and lanes 0 to 7 and takes about 1,620 pins on M3 and M5, 28% of the 5,833
tracks. The west side (60 um) faces banks 2 and 3 and lanes 8 to 15 and takes
about 1,610 pins on M4 and M6, 74% of the 2,187 tracks. The west side is the
denser one, and the first pin placement checks it. If pin access fails there,
the switch grows in height, which a taller band N allows.

Pins and layers
~~~~~~~~~~~~~~~

Each core has 294 signal pins (149 for injection, 145 for consume). On the
north edge the pins of four cores (1,176) stand above their bank on M5 and M7,
16% of the tracks in 205 um. On the west edge they stand on M4 and M6, 14% of
the tracks beside band N and bank 2 and 17% beside bank 3 and the south
strip. Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Clocking
--------

``clk`` has a period of 1.176 ns in mode ``func`` and 10 ns in mode ``shift``,
with a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. ``pclk``
has a period of 10 ns in both modes and is asynchronous to ``clk``.

``clk`` enters on the south edge. The top builds its tree to the partition
clock pins and the top's registers and balances it against each partition's
insertion delay, so that registers on either side of a partition boundary see
the same arrival within 30 ps. The SRAM clock pins hang on the register tree,
with no separate macro tree. ``pclk`` clocks only the APB block. While
``scan_mode`` is high, ``mbx_clock_mux`` clocks the APB block from ``clk``, so
all chains shift on one clock and the hops between the two domains are timed.

Clock gates are ICG cells behind ``mbx_clock_gate``, one per register group
with a load enable (skid entries, input registers, queue entries), with ``SE``
tied to ``scan_en``. The crossings between ``clk`` and ``pclk`` are the
synchronizer inputs and the held configuration copy. They carry a maximum
delay of 1.176 ns without clock latency and no hold check, because the
receiving side samples them only after a synchronized handshake or through
two flops. ``scan_en`` is left free in the flow's constraints so that shift
paths get hold repair, and the sign-off modes hold it by case analysis.

Power grid
----------

The top's grid is an M8/M9 mesh with M7 straps down to the partitions' M6
straps and to the rails of the top regions. Partitions have M1/M2 rails and
M5/M6 straps, with an M5 grid over each SRAM's M4 supply bars.

Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. The top takes
1.0% (6.3 mV) and each partition 2.0% (12.6 mV), since the drops of the two
levels add. Each macro is taken at 3 mW, so the macros of one bank draw
24 mW (38 mA) and all 32 macros 96 mW (152 mA). The power of the cells comes
from the activity of the workload run. The strap pitches are set from the IR
analysis of the first placement, and its figures are entered here then.

Scan
----

All flops except the synchronizers' are swapped for scan flops by the flow. The
top has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``, on the south edge)
and each partition two, stitched by location and balanced within 10%. Top chain
k carries chain (k div 4) of bank (k mod 4). The switch's two chains follow
those of bank 0 on top chains 0 and 4, and the top's flops are divided among
the other six so that the chains balance. With the flop estimates of Sizes, the
two chains with the switch are about 4% (SLOTS 128) to 6% (SLOTS 64) above the
mean and the others about 2% below.

The synchronizers (``mbx_sync`` and ``mbx_reset_sync``, about 80 flops) stay
non-scan, and no chain ends on a synchronizer's first stage. In the RTL the
partitions tie ``scan_out`` low and leave ``scan_in`` unused, and the flow
stitches the chains.

Partition port budgets
----------------------

A path between partitions, or between a partition and a top register, spends
its 1.176 ns in the source partition, the top's wires, the destination
partition, the setup uncertainty (35 ps) and the arrival difference at the
boundary (30 ps). The partitions' constraints set their input and output
delays so that each gets its share after uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Path
     - Source
     - Top wires
     - Destination
     - Spare
   * - Registered output to registered input (all partition ports but those
       below)
     - 0.200
     - 0.650
     - 0.260
     - 0.001
   * - Switch ``in_ready`` (grant) to lane registers
     - 0.500
     - 0.100
     - 0.480
     - 0.031
   * - Lane head to switch ``in_valid``, ``in_flit``
     - 0.400
     - 0.100
     - 0.600
     - 0.011
   * - Switch ``credit_valid``, ``credit_count`` (decoded) to lane
     - 0.250
     - 0.100
     - 0.350
     - 0.411
   * - Bank ``cons_*`` to block output (470 ps outside)
     - 0.200
     - 0.471
     -
     - 0.000
   * - Block input ``cons_ready`` (530 ps outside) to bank
     -
     - 0.150
     - 0.461
     - 0.000

Figures are in ns. In the two rows of block ports the outside share from the
interface specification, section Port timing, takes the place of the missing
column. The lanes are top logic, so their shares are held by the top's
timing. The grant path is the one combinational partition output, and its
placed timing is checked separately.

Threshold voltages
------------------

Synthesis and repair use LVT cells without restriction. SLVT cells may make up
at most 28% of the cells of each level and are expected on the grant path, the
c4 stage of the banks and the consume skid control. A project script counts the
share per level, since the sign-off command does not.

RTL freeze
----------

The RTL is frozen at commit 4c0e8c2, the last change to ``rtl/`` (the APB
side's clear masks, emptied when a copy starts). Only ``mbx_apb`` in the top level changed after
the first freeze, so the partitions' RTL is that of their GDS. A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message, and the ECO plan below governs the two
functional changes.

ECO plan
--------

After netlist freeze the floorplan, the block's pins, the partition outlines
and the clock tree are frozen. Each ECO may add or resize cells and move at
most 2% of a level's instances (380 in a bank at 19,000 cells). New flops join
existing clock leaves and scan chains.

ECO 1 lets a message whose final store lands in the cycle in which its consumer
polls, with an empty release queue and an idle consume skid, start the read of
word 0 without passing through the release queue. The bound from store to
consume drops from 10 to 9 cycles. It changes the release logic of all four
banks.

ECO 2 adds a per-bank pulse for a store whose ``seq`` lies outside
[expected, expected + POOL) modulo 64, and the top keeps it as a sticky
APB status bit, STATUS bit 4 + b for bank b. It adds one port to each
bank partition, which is the one port change the frozen pins allow. A pin
position next to each bank's error outputs is kept free for it.

Both ECOs need spare cells from the first placement. Each bank carries 32
scan flops on its clock leaves and chains, 64 two-input gates, 32 AOI22 and
OAI22 cells, 16 two-input multiplexers and 16 inverters and buffers in two
drives, spread along the logic band near the release queues and the expected
counters. The top carries 16 flops, 32 gates and 8 buffers near the APB block
and the error registers. The ECOs are scripts on the frozen database, with
their RTL changes as patches, and both revisions are delivered.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Level
     - Estimate
     - ``cells`` limit
     - Size check
     - Flops
     - First synthesis
     - Corrected plan
   * - ``mbx_bank``
     - 19,000
     - 38,000
     - 57,000
     - 10,074
     - 68,207 at SLOTS 128
     - 43,700 at SLOTS 64
   * - ``mbx_switch``
     - 22,000
     - 44,000
     - 66,000
     - 3,228
     - 12,219
     - 12,200
   * - ``taimen_mbx`` own
     - 11,000
     - 22,000
     - 33,000
     - about 7,100
     - 38,081
     - 26,300
   * - Block
     - 109,000
     -
     -
     -
     -
     - 213,300

The ``cells`` value in each level's limits is twice its estimate, and the
sign-off size check allows 1.5 times that value. The block total counts four
banks, and the block holds 32 macros.

The first synthesis of the bank at SLOTS = 128 (run bank-synth-128) gave
68,207 cells with 13,667 flops, over the size check, because the scoreboards
and release queues with their lookups scale with SLOTS. SLOTS is therefore
64, the nearest setting to the estimate. The bank then holds 2,816 scoreboard
flops, 1,536 release queue flops, 2,192 in write queues, 2,304 in the
four-entry consume skids and 384 in expected counters, about 10,000 in all,
and maps to 43,257 cells (run bank-place-4). The top's first synthesis (run
top-synth-1) gave 38,081 cells, over its size check, because each lane skid
entry was loaded through a multiplexer per bit; with a clock gate per entry
the top's own logic is 28,080 cells (run top-synth-2). The switch maps to
12,219 cells, below its estimate. The word-0 rule of review finding M1 adds
68 flops to each bank, which then maps to 43,666 cells (run bank-place-5), and
the lanes' reset registers and the named clock multiplexer leave the top's own
logic at 26,325 cells (run top-place-c). The corrected plan takes these
figures. No level was padded or cut to meet an estimate.

Protocol models
---------------

The store protocol is model-checked with two Murphi models, at the smallest
size at which requests collide. The message model covers stores, credits,
release, consume, slot ownership and the drop, discard and abort paths, and
treats any message that a state does not expect as an error. The pipeline model
follows the bank cycle by cycle with the scoreboard, start bits, expected
counters, write queues, release queue, macro port choice, consume skid and
credit accumulator, fed with single-word, odd and even messages, and contains
only the stalls and bypasses stated here. Both check ownership, data, order and
freedom from deadlock. Their findings, the decisions taken while writing them
and what each model leaves out are recorded in the models document, and each
counterexample becomes a bench test.
