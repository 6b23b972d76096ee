Taimen-MBX interface specification
==================================

Taimen-MBX carries posted remote stores between the sixteen cores of one
cluster. A core sends a message as a short sequence of stores into one slot of
another core's mailbox, and the receiving core reads each complete message,
word by word, from its consume port. Each sender holds credits for each of
the four mailbox banks, and a credit comes back when the receiver has consumed
the message that used it. An APB3 slave holds the injection enables and the
credit limit and reports errors.

This document specifies what is seen at the ports of ``taimen_mbx``. The
testbench is written from it.

Conventions
-----------

Ports are packed vectors indexed by core. Core ``c`` owns bit ``[c]`` of a
one-bit port, bits ``[4c+3:4c]`` of a 4-bit field, ``[7c+6:7c]`` of a slot
field, ``[3c+2:3c]`` of a word field and ``[128c+127:128c]`` of a data field.
Bank ``b`` serves receiving cores ``4b`` to ``4b+3``, so the bank of a store is
``receiver[3:2]``. Bit ``4s+b`` of ``inj_credit`` belongs to sender ``s`` and
bank ``b``.

The mailbox size is set by the parameter SLOTS, the number of slots per
receiving core. WORDS is the longest message and POOL the largest credit
limit.

===== ===== ====
SLOTS WORDS POOL
===== ===== ====
128   4     22
64    8     30
===== ===== ====

Times in clock cycles count rising edges of ``clk``. Edge 0 is the edge at
which the named transfer completes, and edge n is the n-th rising edge after
it. A transfer completes at a rising edge at which its valid and ready signals
are both high.

Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 14 7 6 8 65

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 850 MHz (1.176 ns) in functional mode, 100 MHz (10 ns) in
       shift mode.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core domain reset, active low. Assertion and release are both
       synchronized to ``clk`` inside the block.
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``. Unused while
       ``scan_mode`` is high.
   * - ``presetn``
     - 1
     - in
     - async
     - APB domain reset, active low, synchronized to ``pclk`` inside the
       block.

.. list-table:: Injection port, one per sender
   :header-rows: 1
   :widths: 14 7 6 8 65

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``inj_valid``
     - 16
     - in
     - clk
     - Core ``c`` offers a store.
   * - ``inj_data``
     - 2048
     - in
     - clk
     - Data word of the store.
   * - ``inj_receiver``
     - 64
     - in
     - clk
     - Receiving core, 0 to 15.
   * - ``inj_slot``
     - 112
     - in
     - clk
     - Slot in the receiver's mailbox, 0 to SLOTS-1.
   * - ``inj_word``
     - 48
     - in
     - clk
     - Position of the word in its message, 0 to WORDS-1.
   * - ``inj_last``
     - 16
     - in
     - clk
     - The store is the final one of its message.
   * - ``inj_ready``
     - 16
     - out
     - clk
     - Lane ``c`` takes the offered store at the next edge.
   * - ``inj_credit``
     - 64
     - out
     - clk
     - Bit ``4c+b`` is high while sender ``c`` has at least one credit left for
       bank ``b``.

.. list-table:: Consume port, one per receiver
   :header-rows: 1
   :widths: 14 7 6 8 65

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``cons_valid``
     - 16
     - out
     - clk
     - A word of a complete message is offered to core ``c``.
   * - ``cons_data``
     - 2048
     - out
     - clk
     - Data word.
   * - ``cons_sender``
     - 64
     - out
     - clk
     - Sender of the message.
   * - ``cons_slot``
     - 112
     - out
     - clk
     - Slot that held the message.
   * - ``cons_word``
     - 48
     - out
     - clk
     - Position of the word in the message.
   * - ``cons_last``
     - 16
     - out
     - clk
     - The word is the final one of the message.
   * - ``cons_ready``
     - 16
     - in
     - clk
     - Core ``c`` takes the offered word at the next edge.

.. list-table:: APB3 slave
   :header-rows: 1
   :widths: 14 7 6 8 65

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - pclk
     - APB3 select, enable and direction.
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - Byte address of a 32-bit register.
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - Read data, valid in the access phase of a read.
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - High while the APB domain is out of reset, so transfers complete in
       their first access cycle.
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - High in the access phase of a transfer to an unmapped address. It has a
       meaning only while ``apb_pready`` is high.

.. list-table:: Scan
   :header-rows: 1
   :widths: 14 7 6 8 65

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``scan_en``
     - 1
     - in
     - clk
     - Shift enable of all chains. It also opens all clock gates.
   * - ``scan_mode``
     - 1
     - in
     - static
     - Test mode. The APB registers are clocked from ``clk`` while it is high.
   * - ``scan_in``
     - 8
     - in
     - clk
     - Serial input of chains 0 to 7.
   * - ``scan_out``
     - 8
     - out
     - clk
     - Serial output of chains 0 to 7.

Stores and messages
-------------------

A store carries one 128-bit word together with its receiver, slot, word
position and ``last`` flag. The lane of the sending core adds the sender and a
sequence number, which are not seen at the ports. A receiver's mailbox holds
SLOTS slots of WORDS words each, 8 KB in all.

Senders keep to the following rules:

1. A message is 1 to WORDS stores from one sender to one slot of one receiver.
   Its stores carry word positions 0, 1, 2 and so on in that order, and only
   the final store has ``last`` set.
2. A sender has at most one open message per bank. A message is open from the
   acceptance of its first store until its final store has been accepted.
3. A sender reuses a slot only after the message in it has been consumed. It
   learns this from a protocol agreed with the receiver, because a returned
   credit does not name its slot.

The receiver may be any core, the sender included. Stores from different
senders may interleave in any way, including stores to different slots of the
same receiver. Stores that break these rules are dropped in their bank as
described under Store checks, and the outcome of any sequence of stores follows
from those checks. Nothing is dropped at injection.

Injection handshake
~~~~~~~~~~~~~~~~~~~

A store is accepted at an edge at which ``inj_valid[c]`` and ``inj_ready[c]``
are both high. ``inj_ready`` comes from a register and does not depend on
``inj_valid``. The core may raise, hold or withdraw ``inj_valid`` and change
the store's fields in any cycle, and a store is taken only at an accepting
edge.

Each lane holds two stores. ``inj_ready[c]`` is high while the lane has room
for a store after the current cycle, ENABLE bit ``c`` is set on the core side
and the core side holds a configuration copy. A lane sends its stores in the
order it accepted them. The store at the head of the lane leaves when its bank
has a credit for this sender, and the stores behind it wait for it, including
stores to other banks. With credit available and no contention a lane accepts
one store per cycle. Clearing an ENABLE bit stops the lane from accepting new
stores, and the stores it already holds are still sent.

Consume handshake
~~~~~~~~~~~~~~~~~

A word is consumed at an edge at which ``cons_valid[c]`` and
``cons_ready[c]`` are both high. Once ``cons_valid`` is high it stays high,
and the consume fields stay unchanged, until the word is consumed or the core
domain is reset. ``cons_ready`` may be high before ``cons_valid`` rises and
may stay low for any time. The consume fields are defined only while
``cons_valid`` is high.

A message is presented as its words in positions 0 to n-1, with
``cons_last`` high on word n-1, ``cons_sender`` and ``cons_slot`` constant and
``cons_word`` giving the position. The next message may follow at the next
edge. With ``cons_ready`` held high a consume port delivers one word per cycle
while one sender feeds it. When several senders feed one receiver, a word can
come one or more cycles late, also inside a message, where a write goes ahead
of the read (see the plan, section Macro port arbitration).

The messages of one receiver are presented in the order in which they became
complete in the bank. Messages from one sender to one receiver therefore
appear in the order in which the sender issued their final stores. The order
between messages from different senders is free. A mailbox can hold SLOTS
complete messages per receiver, and while a receiver does not consume, its
senders are held back by their credits only.

Store checks
------------

Each slot is free, open or complete. An open or complete slot has an owner,
the sender of its first store, and a count of the stores accepted into it.
Each bank also keeps a discard bit per sender, clear after reset.

The bank checks one store per cycle. The checks are applied in this order, and
the first that matches drops the store.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Check
     - Condition
     - Effect beyond the drop
   * - 1
     - The sender's discard bit in this bank is set.
     - The discard bit is cleared if the store has ``last``.
   * - 2
     - ``slot`` is SLOTS or more, or ``word`` is WORDS or more.
     - The slot is aborted if it is open and owned by the sender.
   * - 3
     - The slot is complete, whoever the sender is.
     - None.
   * - 4
     - The slot is open and its owner is another sender.
     - None.
   * - 5
     - The slot is open, owned by the sender, and ``word`` differs from its
       count.
     - The slot is aborted.
   * - 6
     - The slot is free and ``word`` is not 0.
     - None.

At SLOTS = 128 all slot numbers are in range and check 2 concerns the word
position only. At SLOTS = 64 all word positions are in range and check 2
concerns slot numbers 64 to 127.

A store that passes all checks is accepted. On a free slot it opens the slot
with the sender as owner and a count of 1. On an open slot it adds 1 to the
count. A store with ``last`` makes the slot complete, including a single-word
message, which goes from free to complete at once. A complete slot is queued
for its receiver's consume port.

A dropped store has these effects:

* It sets ERROR_DROP bit ``receiver``, the receiver field of the store, even
  when its slot is out of range.
* It returns one credit to its sender at once.
* If it does not have ``last``, it sets the sender's discard bit in this bank.
  A check-1 drop without ``last`` leaves the bit set.

An abort frees the slot and returns its count of credits to the owner at
once. The words already accepted into the slot are never presented. A drop
changes no slot owned by another sender and no complete slot.

For senders that keep to rules 1 and 2, these checks mean that a message is
either accepted in full and presented, or none of it is presented. Once a store
of a message is dropped, the following stores of the same sender to the same
bank are dropped up to and including the next store with ``last``.

When the final word of a message is consumed, the slot becomes free and its
count of credits is returned to the owner.

Each bank also compares the sequence number of each arriving store, dropped
or not, with the count it expects from that sender for that receiver, and
sets ERROR_SEQUENCE bit ``receiver`` on a mismatch. The store is handled as if
the numbers had matched. Sequence numbers are stamped and checked inside the
block, so a mismatch reports a fault in the block itself, and the bit stays
clear in correct operation.

Credits
-------

Each sender has one counter of outstanding stores per bank, from 0 to POOL,
cleared by a core reset. A store takes one credit when it leaves its lane, and
it leaves only while the counter is below CREDIT_LIMIT. Credits come back in
three ways:

* The consume of a message's final word returns the slot's count to its owner.
* A dropped store returns one credit.
* An abort returns the aborted slot's count.

``inj_credit[4s+b]`` is high while sender ``s`` has fewer than CREDIT_LIMIT
stores outstanding to bank ``b`` and the core side holds a configuration copy.
It is a register and reflects the counter after the most recent edge.

While no receiver consumes and no store is dropped, sender ``s`` can place
CREDIT_LIMIT stores to bank ``b`` into the block. Its next store to bank ``b``
waits at the head of the lane, one more store is taken behind it, and then
``inj_ready[s]`` falls. When all messages have been consumed and no store is in
flight, all counters are 0.

A change of CREDIT_LIMIT does not change a counter. It changes only the limit
against which the counters are compared, so no credit is created or lost.

Latency and throughput
----------------------

The two bounds of the requirements are measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Figure
     - Edge 0
     - End
     - Design
     - Bound
   * - Store to consume
     - The final store of a message is accepted.
     - First edge at which ``cons_valid`` is high with word 0 of that
       message.
     - 8, and never fewer
     - 10
   * - Credit return
     - The final word of a message is consumed.
     - First edge at which ``inj_credit`` reflects the returned credits.
     - 4
     - 6

The bounds hold without contention. For the store bound this means that the
sender has a credit for the bank, that no store of another sender competes for
the same bank, and that the receiver has no earlier message waiting or being
presented. The store bound also holds for one sender streaming messages of one
length to one receiver that holds ``cons_ready`` high. After a longer message,
word 0 of a shorter one waits for the consume port, and it is valid at most two
edges after the longer message's final word is taken. The credit return is observed with the
sender's counter at the limit, so that ``inj_credit`` rises when the credits
arrive. A credit return that has to wait behind returns from other receivers of
the same bank is covered under Requests that meet.

The pipeline fixes the following further times when nothing waits, counted
from the edge at which a store is accepted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - The store leaves its lane and takes its credit.
     - 1
   * - ``inj_credit`` shows the credit taken.
     - 2
   * - The store is checked against its slot (the check covers the cycle
       that ends at this edge).
     - 4
   * - ``inj_credit`` shows the credit of a dropped store returned.
     - 8

An error is set in the core domain at edge 5 after the store's acceptance
when nothing waits, and an APB read that completes at least three ``pclk``
periods later returns it.

Four senders sending to four different banks move four stores per cycle in
total, and one sender moves at most one store per cycle. The sustained figure
is measured by the workload run over at least 1,000 cycles of steady state and
must be at least 4.0 stores per cycle.

Requests that meet
------------------

Requests from different ports can meet on one slot, one counter or one
register. The outcome of each case is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A store and the consume of the same slot's final word
     - The slot becomes free one edge after the edge at which its final word
       is consumed, and a store checked before then sees it complete and is
       dropped by check 3. With nothing waiting, a store accepted at edge 0
       finds the slot free only if the final word was consumed at edge 2 or
       earlier, and is dropped if it was consumed at edge 3 or later. When
       the store waited in its lane or the switch, either outcome is
       allowed.
   * - Two senders start a message on one free slot
     - The bank sees their first stores one after the other, and the order is
       free. The first becomes the owner. The other's first store is dropped by
       check 4, or by check 3 if the slot is already complete, and the rest of
       its message by check 1.
   * - A sender reuses its own complete slot before it has been consumed
     - The new message is dropped (check 3 for its first store, check 1 for
       the rest) and the complete message is presented unchanged.
   * - A store with ``last`` from another sender reaches an open or complete
       slot
     - It is dropped by check 4 or 3. The owner's message is unaffected, and
       the dropping sender's discard bit stays clear.
   * - One store of a message is dropped after earlier ones were accepted
     - The slot is aborted (check 2 or 5), its count returns to the owner,
       and the rest of the message is dropped by check 1. No word of the
       message is presented.
   * - A credit return and a credit take on one counter in one cycle
     - Both apply. The counter moves by one minus the returned count.
   * - A credit return and a new CREDIT_LIMIT in one cycle
     - Both apply. The counter falls by the returned count and is compared
       with the new limit from then on.
   * - CREDIT_LIMIT written below a sender's outstanding count
     - The count is kept. No store to that bank leaves until returns bring
       the count below the new limit. The limit is at least WORDS, so a
       message in progress can always complete once the receivers consume.
   * - An APB write during a configuration copy
     - The register takes the new value at once and the write is sent by the
       next copy. For ENABLE and CREDIT_LIMIT the last value written is
       sent. Clear bits written to ERROR_SEQUENCE or ERROR_DROP accumulate
       until they are sent.
   * - A W1C clear and a new error on the same bit
     - The clear takes effect when its copy is loaded on the core side. An
       error in the same clock cycle as the load, or later, leaves the bit
       set. An error after the APB write and before the load is cleared with
       it. The testbench can rely only on errors before the write being
       cleared and errors after STATUS bit 0 has read 0 being kept.
   * - Several banks return credits to one sender in one cycle
     - Each bank has a separate counter in the lane, and all returns apply in
       that cycle.
   * - Several receivers of one bank return credits in one cycle
     - The bank forwards one return per cycle. Returns to the same sender are
       added together, and the order between senders is free. A return is
       delayed beyond its bound by at most one cycle for each other sender with
       a return pending in that bank, at most 15 cycles.
   * - Two stores to one slot in one cycle
     - Cannot happen. A bank checks one store per cycle, and the consume of a
       final word is the only event that can meet a store on a slot.

APB registers
-------------

The APB3 slave has a 32-bit data bus and completes all transfers without wait
states, so a transfer takes a setup cycle and one access cycle. A transfer to
an address not in the table, including an address that is not a multiple of 4,
completes with ``apb_pslverr`` high, reads 0 and writes nothing. Writes to a
read-only register are ignored without an error. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 7 14 46

   * - Address
     - Register
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x4D42_5801
     - Identifies the block.
   * - 0x004
     - ENABLE
     - [15:0]
     - RW
     - 0xFFFF
     - Bit ``s`` enables injection by sender ``s``.
   * - 0x008
     - CREDIT_LIMIT
     - [4:0]
     - RW
     - POOL
     - Credits per (sender, bank). The whole 32-bit write value is clamped, so
       a value below WORDS stores WORDS and a value above POOL stores POOL.
   * - 0x00C
     - STATUS
     - [0]
     - RO
     - 1
     - A configuration copy is pending or in progress, or the core side holds
       no valid copy.
   * -
     -
     - [1]
     - RO
     - 0
     - The core side holds a valid configuration copy.
   * -
     -
     - [7:4]
     - RO
     - 0
     - Reserved, read 0.
   * - 0x010
     - ERROR_SEQUENCE
     - [15:0]
     - W1C
     - 0
     - Bit ``c`` is set when a store to receiver ``c`` carries an unexpected
       sequence number.
   * - 0x014
     - ERROR_DROP
     - [15:0]
     - W1C
     - 0
     - Bit ``c`` is set when a store to receiver ``c`` is dropped.
   * - 0x018
     - PARAMETERS
     - [7:0]
     - RO
     - SLOTS
     - Slots per receiver.
   * -
     -
     - [11:8]
     - RO
     - WORDS
     - Longest message in words.
   * -
     -
     - [20:16]
     - RO
     - POOL
     - Largest credit limit.

PARAMETERS reads 0x0016_0480 at SLOTS = 128 and 0x001E_0840 at SLOTS = 64.

Configuration copy
~~~~~~~~~~~~~~~~~~

ENABLE and CREDIT_LIMIT are held in the APB domain and used in the core domain.
A write to ENABLE, CREDIT_LIMIT, ERROR_SEQUENCE or ERROR_DROP starts a copy of
the APB values, with the clear bits written since the last copy, to the core
side. STATUS bit 0 reads 1 from the write until the core side has loaded a copy
that carries it and the copy's handshake has finished. It also reads 1 while
the core side holds no valid copy. When it reads 0, all earlier writes are in
effect on the core side. With both domains out of reset and both clocks
running, STATUS bit 0 returns to 0 within 24 ``pclk`` cycles of the last write
or of the later reset release, whichever comes last.
Reads of ENABLE and CREDIT_LIMIT return the APB-side value at all times.

Error registers
~~~~~~~~~~~~~~~

The error bits are kept in the core domain and read through synchronizers. A
bit is set by the event described in the register table and stays set until
a 1 is written to it and the copy carrying the clear has been loaded. Writing
0 has no effect. A core reset clears both error registers. An APB reset alone
does not.

Reset
-----

The two domains are reset separately, and each reset may be asserted alone, at
any time, including in mid-traffic. A reset input must stay low for at least
four rising edges of its domain's clock, and that clock must run during the
reset. Either clock may stop while its domain is out of reset, and the block
goes on when the clock runs again. In simulation the testbench changes a reset
input away from the clock's rising edge. Port outputs change only after a
rising edge of their domain's clock.

Core domain reset
~~~~~~~~~~~~~~~~~

Each injection lane and each bank registers the synchronized reset, so
``inj_ready`` and ``cons_valid`` fall after the third rising edge of ``clk``
after ``rst_n`` falls, and ``inj_credit`` falls one edge later. Injection and
consume transfers at the first three edges complete normally. After that no
injection or consume transfer completes until the reset has ended.

The core reset discards all stores in the lanes, the switch and the banks, all
messages in the mailboxes whether open or complete, the outstanding counts
(which restart at 0), the sequence numbers, the discard bits, the error
registers and the core side's configuration copy. The APB domain keeps running.
It answers all transfers, and writes made during the core reset are sent when
the reset ends. STATUS bit 1 and both error registers read 0 within four
``pclk`` cycles after ``rst_n`` falls.

After ``rst_n`` rises the core side waits for a configuration copy, which the
APB domain sends without a write. ``inj_ready`` of the enabled senders and all
``inj_credit`` bits rise within 24 ``pclk`` cycles of the release when the APB
domain is out of reset. A store offered in the first cycle after the release is
accepted at the first edge at which ``inj_ready`` is high. ``cons_valid`` stays
low until a new message is complete.

APB domain reset
~~~~~~~~~~~~~~~~

``apb_pready`` falls after the second rising edge of ``pclk`` after ``presetn``
falls, and no transfer completes during the reset. An access phase that is open
during the reset does not complete until the reset has ended, and then it acts
on the reset values.

The APB reset returns ENABLE and CREDIT_LIMIT to their reset values and loses
any clear bits not yet sent. A copy in progress at the reset may still be
loaded on the core side, and the copy of reset values that follows replaces it.
The core domain goes on with its old copy, so stores, consumes and credits
continue and the error bits are kept.

After ``presetn`` rises, ``apb_pready`` rises after the second rising edge of
``pclk``. A transfer whose access phase is in progress at that edge completes
at the next rising edge of ``pclk``, the first at which ``apb_pready`` is
high. An access started in the first cycle after the release completes
normally. The APB domain then sends a copy of its reset values, and the core
side uses ENABLE = 0xFFFF and CREDIT_LIMIT = POOL within 24 ``pclk`` cycles of
the release.

Both domains
~~~~~~~~~~~~

When both domains are reset, the core side keeps ``inj_ready`` low until the
APB domain has left its reset and sent its reset values. If ``rst_n`` rises
before the APB reset has cleared the APB registers (the third rising edge of
``pclk`` after ``presetn`` falls), the core side may load the copy in progress
and raise ``inj_ready`` with the old ENABLE until the reset values arrive. The
rules for each domain alone apply otherwise.

Unknown values
~~~~~~~~~~~~~~

After either reset has taken effect, the control outputs ``inj_ready``,
``inj_credit``, ``cons_valid``, ``apb_pready`` and ``apb_pslverr`` are 0 or 1,
never unknown.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. In
functional operation ``scan_mode`` and ``scan_en`` are held low. For shift,
``scan_mode`` and ``scan_en`` are high and ``clk`` runs at 100 MHz at most.
All chains shift on ``clk``, and ``pclk`` is not used. The chain lengths are
those reported by the scan insertion of the flow. The reset synchronizers and
the clock-domain synchronizers are not on any chain, so both domains must be
reset after scan before functional use.

In the RTL and in netlists before scan insertion the chains are not stitched
and ``scan_out`` is 0.

Port timing
-----------

Each figure is the part of the clock period used outside the block, counted
from the mean clock arrival at the block's registers. Minimum delays are 0.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` cell, and outputs drive 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``inj_valid``, ``inj_data``, ``inj_receiver``, ``inj_slot``,
       ``inj_word``, ``inj_last``
     - func
     - clk
     - 470 ps
     -
   * - ``inj_ready``, ``inj_credit``
     - func
     - clk
     -
     - 590 ps
   * - ``cons_valid``, ``cons_data``, ``cons_sender``, ``cons_slot``,
       ``cons_word``, ``cons_last``
     - func
     - clk
     -
     - 470 ps
   * - ``cons_ready``
     - func
     - clk
     - 530 ps
     -
   * - ``apb_*``
     - func
     - pclk
     - 4.0 ns
     - 4.0 ns
   * - ``inj_*``, ``cons_*``, ``apb_*``, ``scan_*``
     - shift
     - clk
     - 4.0 ns
     - 4.0 ns
