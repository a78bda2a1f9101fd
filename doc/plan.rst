===============================
Campobello-DEDUP specification
===============================

Design
======

The block drops the second and later copies of a packet that reaches the
broker on more than one of four mirror ports. Each port masks the bytes that
change between copies, folds the packet into a 64-bit CRC signature and
queues a descriptor. The core merges the four descriptor streams in timestamp
order and looks each signature up in a table of 1,024 buckets of four ways.
For every packet the queue manager receives one decision, forward or drop.

We build it in ASAP7 as two levels:

* ``dedup_port``, the port partition, is hardened once and placed four times
  as ``u_port0`` to ``u_port3``. It holds the field mask, the hash, the
  descriptor queue with its crossing into the core clock, and a ring node.
* ``dedup_top`` holds the link stages, the merge, the lookup pipeline, the 32
  table macros, the decision queue and the ring node of the top.

The size estimate is 65,000 cells per partition and 33,000 in the top, with
2 SRAM macros in each partition and 32 in the top. Synthesis gives far fewer
cells (see Size below). The parameter ``HASH_LANES`` of the partition sets
the hash width. It is 8 by default and 4 to 8 are accepted. With L lanes a
1024-bit beat takes ceil(8/L) port cycles, so at 4 lanes a port is rated
400GbE and the block falls to about 195,000 cells (estimate). The top
instantiates the partition without overriding the parameter, so the value
is the one set in the partition itself.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock at the top
     - Clock in the partition
     - Period
     - Source
   * - ``core_clk``
     - ``core_clk``
     - 0.6779 ns (1,475 MHz)
     - chip PLL, top west edge
   * - ``port0_clk`` to ``port3_clk``
     - ``port_clk``
     - 1.110 ns (900 MHz + 100 ppm)
     - the port's MAC, below the partition
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz)
     - register ring, top west edge

Note that 0.678 ns would be 1,474.9 MHz, so the period is given to four
places. The port period covers the MAC's 900 MHz at its fastest tolerance.

There are two modes:

* ``func``, in which all six clocks are asynchronous to each other.
* ``shift``, in which every clock pin runs at 10 ns from the tester and all
  clocks are timed together, so scan chains may cross domains.

Capture is timed in ``func``, so there is no capture mode of its own.

Resets
======

Each domain has its own active-low raw reset: ``core_rst_n``,
``portN_rst_n`` (``port_rst_n`` in the partition) and ``ring_rst_n``. Every
raw reset is synchronised by two flops into each domain that uses it, and the
result is a synchronous reset. No register has an asynchronous reset, so
every register can be an SDFH scan flop, which has no reset pin. Every
clock must run for the last 40 ns of a port or core reset, and ``ring_clk``
for the last 40 ns of a ring reset. A port clock or ``core_clk`` may be
stopped before those 40 ns and through a ring reset, and the ring nodes'
counter copies then behave as the interface description states (Register
ring).

A reset of either side of a crossing clears both sides of that crossing.
Each raw reset is therefore also synchronised into the domains that share a
crossing with it.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Cleared
     - Kept running
   * - ``core_rst_n``
     - Every register of both levels except the ring nodes. The four
       partitions restart on both sides, every packet without a decision is
       lost, the handles of every port restart at 0, and the core and port
       counters return to 0. After release the top clears the table.
     - The ring nodes and the configuration they hold, which is sent again
       to every domain.
   * - ``portN_rst_n``
     - All of ``u_portN`` except its ring node. The top flushes port N's
       merge queue and inbound link stages, and discards the credits on
       their way back to port N, while its ``port_present`` is low. Port
       N's handles restart at 0.
     - The other three ports, the merge, the lookup and the table. Lookups
       already issued for port N finish and give decisions.
   * - ``ring_rst_n``
     - The ring nodes. The configuration returns to its reset values, and
       these are sent to the other domains.
     - All traffic, with the reset configuration. The counters live in the
       domains whose events they count and are not cleared.

Sequencing
----------

A reset must never take effect behind a port that can still accept a beat.
In each partition the port side sees a reset request when either its own
reset or the core reset, synchronised into ``port_clk``, is asserted. The
sequence is:

#. At the first port edge at which the request is seen, ``in_ready`` falls.
   It comes from a register that the request clears.
#. One port cycle later the port-side logic enters reset. A beat is thus
   accepted only while the logic behind ``in_ready`` is out of reset.
   Packets inside the port side at that moment are lost.
#. The port side's "in reset" flag is synchronised into ``core_clk``, and the
   partition's core side is held in reset while it is set. This is the
   acknowledge, so the core side of the crossing never resets before
   ``in_ready`` has fallen.
#. ``port_present`` is low while the core side is in reset and for 16 core
   cycles after it, which is more than the 7-cycle credit loop.
#. After release the port side raises ``in_ready`` only when the core side
   is out of reset (its ready flag synchronised back into ``port_clk``) and
   the first configuration word has arrived from the ring.

While the core is in reset, and during the table clear that follows,
``dec_valid`` is low and the merge is held. After any reset the merge also
waits until the core has its first configuration word.

The MAC may resume in the middle of a packet after any reset, so the port
side accepts beats and drops them until the next SOP. Resets clear the valid
flags and the control state only. Data registers such as ``desc_*`` and
``ring_out_data`` keep their last value, which is never used while its
valid flag is low.

Minimum length
--------------

Every reset must be asserted for at least 40 ns, with the clocks running
over its last 40 ns as stated above. That is 36 port cycles, 59 core cycles
or 8 ring cycles. We take the longest chain of events that must finish
while the reset is asserted. A synchroniser sees an edge within three
cycles of its own clock (two flops and up to one cycle of phase).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time
   * - Port side sees the request
     - 3 port
     - 3.3 ns
   * - ``in_ready`` falls, port side enters reset
     - 1 port
     - 1.1 ns
   * - Acknowledge reaches the partition's core side
     - 3 core
     - 2.0 ns
   * - Credit round trip drains while ``port_present`` is low
     - 7 core
     - 4.7 ns
   * - **Port and credit chain**
     -
     - **11.1 ns**
   * - Ring side of a configuration crossing sees the reset
     - 3 ring
     - 15.0 ns
   * - A toggle already in its synchroniser towards the ring side drains
     - 2 ring
     - 10.0 ns
   * - **Configuration chain**
     -
     - **25.0 ns**

The configuration chain is the longer one. We set 40 ns, which adds three
ring cycles for the phase of the ring clock at release and lets one figure
serve every reset. The configuration resend itself comes after release.
Each domain holds its traffic until its first configuration word has
arrived, at most 8 ring cycles (40 ns) after release, so the resend needs no
reset time of its own.

Port absence and the watchdog
=============================

A port p is absent from the merge while any of these holds:

* its ``port_present`` is low (as seen after the link stages),
* its bit of ``PORT_ENABLE`` is clear,
* its watchdog has expired.

An absent port never holds the merge back. Only a low ``port_present``
flushes anything. Every other kind of absence keeps the port's queued
descriptors, which still take part in the merge by age, and its credits
always return. So nothing is discarded without a reset.

The watchdog of port p counts core cycles while p's merge queue is empty and
its watermark does not change. It clears when the watermark moves or the
queue holds a descriptor. It expires in the cycle after the count reaches
``WATCHDOG`` (default 256 cycles, 173.5 ns), and the expiry ends when the
watermark next moves or the port is reset. A port whose MAC clock stops, or
whose time of day is held, therefore stops holding the other three
``WATCHDOG`` + 1 core cycles after its merge queue has emptied and its
watermark has stopped. A ``WATCHDOG`` of 0 disables the watchdog. Writing 0
stops the count but does not end an expiry.

Backpressure from ``dec_ready`` cannot trip the watchdog. It stops pops, so
the queues of busy ports fill and their counts stay at zero.

``WATCHDOG`` must exceed the longest time for which a working port's
watermark stands still, which is its longest packet and one step of its
time of day. A lower value takes a working port out of the merge, and its
later packets are then late, so one of them can be merged after a
descriptor of a higher port with an equal time, against the merge order.
With ``WATCHDOG`` at 64 (43 ns), for example, an idle port whose time of day
steps every 64 ns drops out between two steps.

The default is set by the longest packet. A 9,216-byte frame takes 92.4 ns
at 800GbE, and the hash and the handshake add about 15 ns, so the watermark
of a port carrying it stays still for about 160 core cycles, and the
default leaves about 65 ns for the step of the time of day. With
``HASH_LANES`` at 4 the same frame takes 185 ns at 400GbE and ``WATCHDOG``
must be raised to 512.

A descriptor released while older than ``now`` (below) is late. It is looked
up at once like any other, by its own time, and counted in ``LATE_COUNT``.
Lateness is judged as the merge issues the descriptor, against a value of
``now`` that can be up to two cycles old.

Nothing in the design bounds how late a descriptor can be. A port whose
clock stops keeps its packets until the clock runs again, and they are then
late by the length of the stop. A port out of the merge, or one whose time
lags or steps back, also delivers late, and so can a port on its return
from reset. The ager therefore ages the table against the oldest time that
any port can still deliver, and that reference trails ``now`` by no more
than the limit below (see the ager below). This is the lateness limit of
the design:

* A descriptor released at most 31,744 - ``WINDOW`` units older than ``now``
  is decided by its own age. That is 31,680 units (2.03 ms) at the default
  ``WINDOW`` and 15,361 units (983 us) at the largest.
* A port whose MAC clock stops, or whose time of day lags the others, for
  longer must be reset. A later descriptor can find that the ager has
  cleared a way inside its window, and one more than 2^15 units late makes
  an entry whose age a later copy reads as negative, and so as young.

Port partition
==============

Pipeline
--------

The port side runs on ``port_clk`` and takes one beat per cycle with 8
lanes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - Input
     - Input register, the only storage for a beat. ``in_ready`` is a
       register computed one cycle ahead.
   * - Field mask
     - Header offsets and kind are latched at SOP. A 128-bit byte mask is
       decoded for the beat and the masked beat is registered.
   * - Hash lanes
     - Lane i folds bytes 16i to 16i+15 into a 64-bit partial CRC, started
       from zero.
   * - Lane combine
     - Each partial is advanced over the bits that follow its lane in the
       beat, and the lane results are XORed into one 64-bit contribution.
   * - State update
     - The only recurrence, next state = A(state) XOR contribution, where A
       advances the CRC over 1,024 zero bits.
   * - Descriptor
     - At EOP the length is folded in and the descriptor is written to the
       queue. At most one descriptor is written per port cycle.

There is no skid buffer behind the input register. The next value of
``in_ready`` depends only on state that the port side knows one cycle in
advance: the lane-group counter, reset and configuration, and the queue room
counted with an SOP taken in the same cycle. No beat therefore arrives that
cannot be taken. A 1,024-bit skid buffer would cost about 2,000 cells that
never hold data.

Field mask
----------

Positions count bytes from the start of the packet, pos = 128 x beat + byte,
where byte i of a beat is ``in_data[8i+7:8i]``. The offsets l3 and l4 and
the kind bits are those latched at SOP. Masked bytes become zero.

.. list-table::
   :header-rows: 1
   :widths: 28 36 16 20

   * - Field
     - Positions
     - Kind bit
     - ``MASK_CTRL`` bit
   * - IPv4 TTL
     - l3+8
     - 0 (IPv4)
     - 0
   * - IPv6 hop limit
     - l3+7
     - 1 (IPv6)
     - 0
   * - IPv4 header checksum
     - l3+10, l3+11
     - 0 (IPv4)
     - 1
   * - TCP checksum
     - l4+16, l4+17
     - 2 (TCP)
     - 2
   * - UDP checksum
     - l4+6, l4+7
     - 3 (UDP)
     - 2
   * - VLAN tags
     - 12 to l3-3, when l3 >= 18
     - any
     - 3
   * - End of packet
     - bytes 128-empty to 127 of the EOP beat
     - any
     - always on

The VLAN range stops two bytes before L3 because those bytes are the
EtherType. The end-of-packet bytes are undefined in the stream, so copies
would differ there without the mask. With offsets of at most 127 a position
reaches at most 144, inside the second beat.

Signature
---------

The reference model computes exactly this:

* CRC-64 with the polynomial 0x42F0E1EBA9EA3693 (ECMA-182), not reflected,
  register set to all ones at SOP, no final XOR.
* The message is the masked beats of the packet, every beat whole (128
  bytes, zero past the end of the packet), bytes 0 to 127 of each beat in
  order, and each byte fed bit 7 first.
* signature = CRC register after the last beat XOR {48'd0, length[15:0]},
  where length = 128 x beats - ``in_empty`` in bytes.

The length is folded in because the zero padding would otherwise make a
packet equal to the same packet with trailing zero bytes. The signature does
not depend on ``HASH_LANES``.

Descriptor and queue
--------------------

A descriptor has 128 bits: the signature (64), the SOP beat's
``in_timestamp`` (48) and the handle (16). The handle is a per-port packet
count that starts at 0 after reset, adds one per packet and wraps. The queue
manager matches decisions to packets by port and handle.

The queue has 128 entries in two ``dedup_sram_128x64`` macros side by side
(signature in one, timestamp and handle in the other), written on
``port_clk`` and read on ``core_clk``. The write mask is tied high.
``in_ready`` falls when the queue could overflow, that is when the free
entries (from the returned read pointer) less the packets already in the
pipeline would drop below one.

The 128 entries also cover the reorder wait. While one port carries a
9,216-byte frame, the others must hold back every packet that started after
it, for about 107 ns. At one packet per port cycle that is about 97
descriptors, of which 8 sit in the merge queue at the top.

Watermark
---------

The watermark is the SOP timestamp of the oldest packet that has started but
whose descriptor is not yet written, and otherwise the current
``in_timestamp``. A watermark W from port q promises that no later
descriptor from q is older than W. It relies on ``in_timestamp`` carrying
the live time of day in every cycle, also while ``in_valid`` is low.

The port side sends {write pointer, watermark} as one held word through a
continuously running toggle handshake into ``core_clk``, and the read
pointer returns with the acknowledge. The core side therefore never sees a
watermark before the descriptors it covers.

Core side
---------

The core side of the partition keeps a credit count (8 after reset, minus
one per descriptor sent, plus one per ``desc_credit`` pulse), reads the
queue through a two-entry prefetch and sends one descriptor per core cycle
while it has credits. ``wmark_time`` never passes a descriptor that has not
been sent:

* when every written descriptor has been sent, it is the handshake
  watermark,
* when the next unsent descriptor is in the prefetch, it is that
  descriptor's timestamp,
* otherwise it holds.

An idle port's ``wmark_time`` trails its ``in_timestamp`` by at most 9.2 ns
plus one step of its time of day, and the merge sees it three core cycles
later (11.2 ns), through the link stages and the merge queue's register.
The handshake's held word carries the time of the port cycle before it is
loaded, the next word is loaded at most 3 core and 3 port cycles later, it
reaches the core side in 3 more core cycles and ``wmark_time`` registers it
in one more: 4 x 1.110 + 7 x 0.6779 = 9.19 ns.

``wmark_valid`` rises once a watermark is known after reset. No descriptor
is sent while the partition's own ``port_present`` is low, because the top
flushes whatever arrives in that time.

Time
====

Timestamps are 48-bit nanoseconds and wrap every 3.3 days, so every
comparison of two times is modular. Time a is older than time b when
0 < (b - a) mod 2^48 < 2^47, and equal times are not older. The table keeps
time in units of 64 ns, ``timestamp[21:6]``.

Top
===

Link stages and merge queues
----------------------------

Descriptors, watermarks and ``port_present`` reach the centre through two
register stages, and credits return through two. We count the credit loop
from a pop to the next use of the freed slot:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Pop at the merge
     - 1
   * - Credit through the two outbound stages
     - 2
   * - Partition's credit input register
     - 1
   * - Partition's descriptor output register
     - 1
   * - Descriptor through the two inbound stages
     - 2
   * - **Loop**
     - **7**

A freed slot is filled again 7 cycles after its pop, so 7 slots are in
transit while one is at the head. Each port therefore has an eight-entry
queue at the merge, and one port alone can be popped in every cycle.

Core pipeline
-------------

One descriptor enters per cycle. The merge stops only for ``dec_ready``,
the jump hold and ``ager_hold``, and the stages from L1 on never stall.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - M
     - Four-way merge (below). The popped queue refills its head in the same
       cycle, and the popped descriptor is registered in the issue register,
       which feeds L1.
   * - L1
     - Bucket index ``signature[9:0]``, with bank = index[9:7] and row =
       index[6:0], and tag ``signature[53:10]``. The address is registered
       and replicated for each bank cluster.
   * - L2
     - The four macros of the addressed bank are read. Only that bank's read
       enable is set. The macros sample the address at the end of L2. The
       index is compared with the four lookups ahead, and the tag with the
       previous lookup.
   * - L3
     - Each cluster gates its read data by the registered bank select, and
       an OR tree carries the 4 x 64 bits to the centre, registered. The
       three older updates that the macros cannot return are checked
       against the tag and window here.
   * - L4
     - Forwarding of the previous lookup's update, compare and decision.
       The tags are compared, the age is checked and the decision and the
       new entry are formed.
   * - L5
     - The update is registered at the centre, and the decision enters the
       decision queue.
   * - L6
     - The update reaches flops at the pins of its bank cluster, and the
       one changed way is written at the end of L6.

The forwarding in L4 is the critical loop, because the previous lookup's
update feeds the next lookup's compare in one cycle. Only that newest update
is merged in L4. Everything that does not depend on the previous result is
done earlier: the index and tag compares in L2, and the older three updates
in L3. ``LOOKUP_LATENCY`` is 5 cycles from issue to result.

Merge
-----

The candidate is the oldest head over all non-empty queues, and between
equal times the lower port. A candidate (t, p) is released when every other
port q that is present and has an empty queue has ``wmark_valid`` and a
watermark that is newer than t, or equal to t with q above p. Ports that are
absent, and ports that have a head, never hold the candidate, since the
candidate is already the oldest head.

This makes the order of equal times independent of clock phases. Copies
with equal timestamps on two ports always reach the lookup lower port first.

The merge keeps its six pairwise order bits (one per pair of ports) in
registers. Each queue provides two lookahead times for the next cycle, one
if it is not popped (``stay_time``) and one if it is (``next_time``), so the
order bits for every outcome of this cycle's pop are formed in advance and
the pop uses only registered bits.

The merge issues only while fewer than 8 descriptors are outstanding
between their pop and their hand-over at the decision port (see the
decision queue below).

Now and the jump hold
---------------------

``now`` is a 48-bit time in the core, the merge frontier. It is the oldest
of (head timestamp when the queue is not empty, else watermark) over the
ports that take part in the merge and have a watermark or a head. It only
moves forward, in the modular sense, and it advances while ports are idle
because their watermarks follow the live time of day.

The start-up rule is as follows:

* After a core reset ``now`` has no value. The first value it takes is not a
  jump.
* ``now`` does not move while a present port has neither a watermark nor a
  head, because that port could still deliver an older descriptor.
* When every port is absent, ``now`` follows the watermarks, taking one port
  per cycle, so it ends at the newest watermark seen.

A jump happens when a MAC steps its time of day. We hold lookups across it
so that no lookup reads an age that the jump has taken out of range:

* The merge does not release a head more than 1,024 units (65.5 us) beyond
  ``now``. It asks for the hold first. ``now`` takes that head's time and
  the step stops the merge in the same cycle.
* A watermark that steps ``now`` by more than 1,024 units is caught after
  the step, and again the merge stops in that cycle.
* The hold lasts 2,048 core cycles. Without lookups the ager visits one
  bucket per cycle, so the hold covers a full sweep from any starting point.
* For a step of 2^15 units (2.1 ms) or more the 16-bit entry times can wrap
  back into the window, which the ager cannot see. The top then resets the
  lookup unit once the lookups in flight have finished, which clears the
  table again (128 cycles). Copies across such a step are not matched.

The first rule held lookups only after the step, which let the head that
moved ``now`` slip past into the lookup, and it left ages near 2^16 that
read as young. Both are fixed by the rules above.

Table entry and decisions
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - port mask (zero means the way is empty)
   * - [59:44]
     - first-seen time in 64 ns units (``timestamp[21:6]``)
   * - [43:0]
     - tag (``signature[53:10]``)

The age of a way for a lookup is the packet's time in units minus the
way's first-seen time, taken as a signed 16-bit number. A negative age
counts as zero. A negative age arises for a late packet, which is older than
the copy already stored, and it must not read as expired. A tag is written
only on a miss, so at most one valid way of a bucket holds a given tag.

.. list-table::
   :header-rows: 1
   :widths: 42 12 46

   * - Case
     - Decision
     - New entry
   * - Hit, age < ``WINDOW``, port's bit clear
     - drop
     - set the port's bit (first-seen time kept)
   * - Hit, age < ``WINDOW``, port's bit set
     - forward
     - restart: mask = this port, time = packet's units
   * - Hit, age >= ``WINDOW``
     - forward
     - restart
   * - Miss
     - forward
     - replace the first empty way (lowest index), else the way of greatest
       age (ties to the lower way), with mask = this port, time = packet's
       units

The victim's age is taken as in the table above, against the packet's own
time and not against ``now``, with negative ages counted as zero.

Forwarding depth
----------------

We number the cycles of a lookup Y from its issue (cycle 0), the cycle
after its pop in M. Y's macros sample the row at the end of cycle 2, and Y
is in L4 in cycle 4. A lookup X issued k cycles earlier writes its way at
the end of cycle 6 - k.

.. list-table::
   :header-rows: 1

   * - k
     - Where X is when Y is in L4
     - X's write against Y's read
     - Merged in
   * - 1
     - L5
     - later
     - L4
   * - 2
     - L6
     - later
     - L3
   * - 3
     - written at the end of cycle 3
     - later
     - L3
   * - 4
     - written at the end of cycle 2
     - same edge
     - L3
   * - 5
     - written at the end of cycle 1
     - earlier, read from the macro
     -

Four updates are therefore in flight. At k = 4 a read and a write of one
row meet at one edge, and our macro model returns X for that way, so the
design never uses the macro's data in that case. The ager never needs
forwarding (see below).

Table clear and ager
--------------------

After a core reset the top writes zero to all 128 rows of the 32 macros in
parallel, taking 128 cycles, before the first lookup. The merge, the
credits and ``dec_valid`` are held meanwhile, and ``TOP_STATUS`` bit 0 rises
at the end.

The ager visits the buckets in order. A visit runs in the pipeline slot of
the lookup then in L1, and only when that slot is empty or on another bank,
so its read and write never meet a lookup's read or write on one bank. It
writes zero to every valid way whose age against the ager's reference is at
least ``WINDOW``, and to every way that reads as newer than ``now`` (an
aliased entry). ``AGED_COUNT`` counts both kinds. A visit is cancelled when a
lookup of the same bucket is in L2 to L5 as the visit issues, or in L1 to
L4 as it writes. These are exactly the lookups whose write falls after the
visit's read and whose read falls at or before the visit's write. The
cancelled bucket is issued again, so buckets are still visited in order. A
lookup therefore never meets a half-aged bucket, and the ager never writes
over an update.

The reference is the oldest time that a port can still deliver, absent
ports included: the head of each merge queue, or its watermark while the
queue is empty, taken with the merge's order bits. With every port present
and on one time of day it trails ``now`` only by a watermark's delay, so
ways are cleared at ``WINDOW``. A port with neither head nor watermark
could deliver anything within the lateness limit, because its time of day
may lag the others by up to that limit. That is a port in reset (its
``port_present`` low, until 16 core cycles after the release) and a present
port before its first watermark. While any port is in that state, the
reference trails ``now`` by the lateness limit, as it does when the oldest
time trails ``now`` by more. A way is then cleared only when its age against
``now`` reaches 31,744 units, and ``AGED_COUNT`` counts only those ways and
the aliased ones. The decisions do not change, since a lookup decides by
age and its victim is the oldest way. The merge registers the
oldest bound's lag behind ``now`` (15 bits, saturating) with ``now``'s units
of the same cycle, and the lookup forms the reference from them one cycle
later. A reference that old is only older: every descriptor still to be
looked up was then a head, in a
queue behind one, or covered by its port's watermark, and a popped
descriptor reaches L1 before any visit that aged with the newer reference
can write.

Lookups always win the bank, so traffic that keeps hitting the ager's bank
could starve it. The ager therefore counts the cycles that its current visit
has waited, for a busy bank or a cancel. At 64 it raises ``ager_hold``,
which stops the merge from popping until the visit's read has issued and
can no longer be cancelled. The descriptor popped in the cycle before the
hold rises still issues in the hold's first cycle, so no popped descriptor
waits, and a visit counts as held only from the hold's second cycle. The
hold lasts at most 14 cycles (the lookup model's figure, see Models) and
ends in the cycle before the held visit finishes. It rises only after 64
cycles without a finished visit, so a visit finishes at most 79 cycles
after the one before it, and a hold of n cycles is followed by at least 65
cycles without one.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Sweep of 1,024 buckets
     - Lookups lost to ``ager_hold``
   * - none
     - 1,024 cycles
     - none
   * - random signatures at full load (measured)
     - about 1,300 cycles
     - none, the hold never rises
   * - flood of one signature at full load (measured before release 1.5)
     - about 2,900 cycles
     - about 4.8%, at most about 17% over a short stretch
   * - worst case (bound)
     - 80,896 cycles (54.8 us, 857 units)
     - at most 14 cycles in 79 (18%) over a long stretch, more over a short
       one (28 in 93 cycles with two holds)

The bounds are:

* ``WINDOW`` has 14 bits, so it is at most 16,383 units (1.05 ms).
* The reference trails ``now`` by at most the lateness limit, so an
  entry is cleared at most one sweep after its age against ``now`` reaches
  31,744 units, about 32,600 units at worst, below 2^15 units (2.10 ms).
  Every age that the ager or a lookup within the lateness limit reads lies
  inside the signed range, although the 16-bit field wraps every 4.19 ms.
* The one case that the ager cannot cover is a descriptor later than the
  lateness limit stated under port absence.

False matches
-------------

A lookup compares its 44-bit tag against four ways, so a packet that is not
a copy matches by chance with probability at most 4 x 2^-44 = 2.27 x 10^-13,
when all four ways are valid and inside the window. At 1,475 million lookups
per second that is one false drop per 2,982 s (49.7 minutes) at full
rate. Real traffic leaves ways empty or expired and does better.

Decision queue
--------------

The decision queue is a head register, which drives ``dec_*``, and 7
buffered entries behind it, 8 in all. Every result is written into the
buffer, and the head register skips it when it takes the result directly.
``dec_ready`` only enables the head register and its read pointer, so it
passes two gates before the registers.

An outstanding count covers every descriptor from its pop to its hand-over
and is kept as an 8-bit thermometer code, which moves by one place per
cycle. The merge issues only while fewer than 8 are outstanding, so a
result always has room and ``dec_ready`` low never loses one.

From a pop it takes 6 cycles to the lookup result (one in the merge's issue
register and ``LOOKUP_LATENCY``), and one more into the head register when
the queue is empty. With ``dec_ready`` high 7 descriptors are outstanding,
so the merge issues in every cycle, and ``dec_valid`` follows the pop within
8 core cycles.

Throughput
==========

One beat per port cycle is 1,024 bits x 900 MHz = 921.6 Gb/s, above
800GbE. The MAC strips the 4-byte FCS, so a stream packet of L bytes is a
frame of L + 4 bytes and occupies L + 24 bytes on the wire with the preamble
and the gap. At 800GbE a port then delivers 100 / (L + 24) packets per ns.

.. list-table::
   :header-rows: 1

   * - Stream packet
     - Per port at 800GbE
     - Four ports
     - Core capacity
   * - 256 bytes (bench workload, 280 bytes on the wire)
     - 357.1 Mpps
     - 1,428.6 Mpps
     - 1,475 M lookups/s
   * - 252 bytes (256-byte frame)
     - 362.3 Mpps
     - 1,449.3 Mpps
     - 1,475 M lookups/s

The core keeps up with four ports at line rate for every stream packet of
248 bytes and more (252-byte frames). With 64-byte packets one port alone
reaches 900 Mpps, one packet per port cycle, which the core also takes.

The stream carries at most one packet per beat, so a packet of
n = ceil(L / 128) beats reaches 800GbE only when n x 1.111 ns <=
(L + 24) x 0.01 ns, that is L >= 1000 n / 9 - 24. The packets that fall
short at 900 MHz, whatever the block does, are:

.. list-table::
   :header-rows: 1

   * - Beats
     - Bound on L
     - Stream lengths short of line rate
     - Frame sizes
   * - 1
     - 87.1
     - 60 to 87
     - 64 to 91
   * - 2
     - 198.2
     - 129 to 198
     - 133 to 202
   * - 3
     - 309.3
     - 257 to 309
     - 261 to 313
   * - 4
     - 420.4
     - 385 to 420
     - 389 to 424
   * - 5
     - 531.6
     - 513 to 531
     - 517 to 535
   * - 6
     - 642.7
     - 641 to 642
     - 645 to 646

From 7 beats on the bound lies below the shortest packet of that beat
count. At frame sizes of 256 bytes and more, only 261 to 313, 389 to 424,
517 to 535 and 645 to 646 bytes fall short. The block itself takes one beat
in every port cycle at any size.

Size
====

Synthesis at the slow corner gives these sizes:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Flops
     - Clock gates
     - Macros
   * - ``dedup_port``, ``HASH_LANES`` 8
     - 65,000
     - 26,819
     - 3,878
     - 643
     - 2
   * - ``dedup_port``, ``HASH_LANES`` 4 (trial)
     -
     - 18,072
     -
     -
     - 2
   * - ``dedup_top`` without the partitions
     - 33,000
     - 32,208
     - 9,854
     - 1,389
     - 32
   * - Whole block (4 partitions and the top)
     - 295,000
     - 139,484
     -
     -
     - 40

The block is about 53% below the estimate. Almost all of the difference is
in the partition's hash. The lane and combine matrices are XORs of the same input
bits over and over, and synthesis shares far more terms among them than the
estimate assumed. The top is close to its estimate.

``HASH_LANES`` stays at 8. It is the largest accepted value, so it gives the
size nearest to the estimate, and it is the only value that keeps the ports
at 800GbE.

RTL freeze
==========

RTL freeze is declared with the commit that adds this section. The RTL
(``rtl/``) is that of commit ``013cb6c``, unchanged since: the layouts of
run r09 (commit ``510aeac``) meet setup and hold after routing at both
levels (partition +81.1 ps setup and +11.9 ps hold in sign-off, top +24.9 ps
and +12.2 ps in the flow's routed report), the partition signs off, and no
report, review or failing test calls for an RTL change. The one miss that
the top's sign-off found beyond its listed items, the decision outputs'
clock arrival, is one of the clock tree (see Scan), not of the RTL. The merge's 42-bit compare, which came within
44 to 49 ps of the period in some earlier placements, is left as it is. From
here an RTL change needs a reason from a report, a review or a failing test.

The frozen floorplan:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``dedup_port``
     - 100.872 x 81.540
     - 96.552 x 77.220
     - 65.7% of cells and macros at the start, 75.3% placed and routed
   * - ``dedup_top``
     - 442.368 x 285.120
     - 438.048 x 280.800
     - 38.5% of cells, macros and partitions at the start, 41.4% placed
       and routed

Counter ECO
===========

The commands in this section are those of release 1.1's own commits, which
last ran at commit ``9e2a74d``.

Release 1.0 returned 0 for a counter read after a ring reset while the
counting domain's clock was stopped, and for the top's earliest read after a
ring reset even with every clock running, although a ring reset never
clears a counter. The ring side of each configuration crossing cleared its
copy of the returned counters on the ring reset, and only a round trip
through the counting domain filled it again. Release 1.1 mends this as an
ECO on the frozen layouts. The RTL of commit ``013cb6c`` and the scripts of
release 1.0 stay as they are, and ``make`` still builds the 1.0 databases,
which are the ECO's start. The RTL and testbench changes are the patches in
``eco/keep_counters_through_ring_reset/``, applied to copies in
``build/eco/source`` (``make eco-source``).

The change
----------

``dedup_bundle_sync`` gets the parameter ``KEEP_RETURN``, set in the ring
nodes' two crossings (``u_registers.u_config_sync`` in the partition,
``u_registers.u_crossing`` in the top) and left at 0 in the descriptor
queue's pointer crossing, whose netlist does not change. With it set:

* The ring side's copy (``source_return``) is cleared only by the
  destination's reset. The destination's synchronised reset clears it as
  before, and the raw reset request (``~port_rst_n | ~core_rst_n`` in the
  partition, ``~core_rst_n`` in the top) clears it through a new two-flop
  synchroniser on ``ring_clk``, which works with the destination's clock
  stopped.
* After a ring reset, or while the raw request is seen, the next returned
  word is not taken (``return_skip_q``). The one after it is.

Each level gains three registers (the synchroniser and the skip flag).

Why it is safe across the crossing
----------------------------------

The handshake itself is unchanged. During a ring reset the request toggle
is held at 0 and the destination clears its acknowledge once it sees the
reset. The copy is a ring-domain register that no other domain writes, so
holding it through the reset needs no new crossing.

The returned word (``return_held_q``) may be taken only while the
destination holds it. A word taken at the first request after a ring reset
is not safe in two cases. If the destination's clock stopped in the middle
of a round trip, its held word is from before the stop, and when the clock
starts again the destination may load a new word in the same ring cycle
in which the ring side, comparing its cleared request with an
acknowledge that it has not seen cleared, takes it. Skipping that word
removes both. The second request starts only after the destination has
acknowledged a request made after the reset, so its word was loaded after
that point and is held until the ring side takes it, as for every other
word.

Timing of the next value. ``ring_reset`` falls at most 3 ring cycles after
``ring_rst_n`` rises. Each round trip takes at most 5 ring cycles with the
destination clock running, and the first is skipped, but it starts during
the 3 cycles in which words are still ignored, so a fresh value is in the
copy within 10 ring cycles of the rise. Until then a read returns the value
from before the reset. With the destination clock stopped no round trip
completes and the copy keeps the last value.

The raw request reaches the ring side within 3 ring cycles and clears the
copy, also while the destination's clock is stopped, and it sets the skip,
so that a handshake that the destination's stop froze half way can deliver
no word from before the reset. At power-on every reset is asserted, so the
copy is 0 and the skip is set before the first read, even for a domain whose
clock never starts (``make xcheck ECO=1`` runs the four-state check with
each port clock never started in turn). While the destination's reset is
seen through its own synchroniser, the request toggle is held at 0, and the
skip is taken by the first request after it.

Test
----

The ECO's testbench adds ``+test=ring_reset_counters``, written against the
interface before the RTL patch. With traffic on every port, each port's
clock and then ``core_clk`` is stopped in turn at three phases of the
handshake, a ring reset of the minimum length comes at a random phase, and
every counter is read from the earliest cycle that the interface allows,
exactly where the clock is stopped and within the 10-cycle window where it
runs. The clock then runs again and the reads are repeated. The same
follows in mid-traffic, and with each domain's own reset, and a core reset,
arriving while a clock is stopped, where the copy must read 0 at the third
ring edge. The last case came from a mutant that the top's sign-off left
alive (the core reset's term of the partition's raw request). Sign-off
allows twelve bench runs, so the ECO's ``+test=ring`` runs the counter test
ahead of the ring test. ``make eco-test-on-frozen`` runs the test on the
RTL of release 1.0, where it must fail.

The ECO stage
-------------

No tool computes a functional patch, so the stage is a script.

#. The patched RTL is synthesized with the frozen synthesis script.
#. ``scripts/eco_cones.py`` compares the frozen and the patched synthesized
   netlists. Each register's next state (its data where every clock gate in
   front of it is enabled, its own state elsewhere) is evaluated in both on
   4,096 random values of the shared leaves: registers, ports and macro
   pins, by name. A register whose next state differs on some value, or
   that is new, is changed. Synthesis restructures much else (2,622 end
   points at the partition differ in structure only in run r13) and those
   are left alone. The equivalence check of the final netlist against the patched
   RTL is the proof that nothing else changed.
#. The same script makes the same edits to the frozen synthesized netlist
   and writes ``1_synth_patched.v``. Sign-off's equivalence check compares
   the layout with this netlist. Against the resynthesized netlist it left
   one register undecided (``u_lane_combine.contribution_q[8]``, whose XOR
   tree synthesis had built differently), although the ECO did not touch
   it. ``make equiv-patched`` proves ``1_synth_patched.v`` equal to the
   patched RTL, and ``make equiv ECO=1`` proves the layout's netlist equal
   to it as well.
#. ``flow/scripts/eco_function.tcl`` patches the frozen final database in
   two sessions. The first copies the changed registers' fan-in cones from
   the patched netlist (cells prefixed ``eco_``), creates the new registers
   as scan flops on the clock leaf and scan enable of the nearest register
   whose clock is ungated in both netlists and in the layout, reads a port
   behind the port's own buffer, links each new register into its clock
   domain's chain behind the nearest register of that domain,
   points the clock gates of the changed registers at their new enable
   (copying a gate that synthesis had shared with an unchanged register),
   removes the cells that now drive nothing (leaving nine unused clock
   buffers of the 1.0 top, which drove nothing before), and repairs
   func-mode timing.
   The second repairs hold in shift mode on the routed wires, as the frozen
   level's own ECO stage did.
#. Every cell of the frozen layout is locked while buffers are inserted and
   the new cells are legalised, so none moves or is resized, and repair may
   buffer only the ECO's own nets and the nets at its end points. The nets
   that gained or lost a pin are routed again incrementally. The flow's own
   final stage and view script then fill, extract and write the level's
   views as they do for the frozen level.

The partition's pins, pin order and outline do not change, and its abstract
is byte for byte that of release 1.0, so the top's layout places the ECO
partition as it placed the frozen one.

Frozen targets
--------------

Each level's ECO has its own sign-off configuration
(``signoff/dedup_port_eco.toml``, ``signoff/dedup_top_eco.toml``) with the
same locked limits and a ``[frozen]`` table whose start is the frozen final
DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the top reads the partition's abstract unchanged, and the top's own
       pins face the package and the partitions
   * - ``placement``
     - no cell of the frozen layout moves. The removed cells (the old cones
       and the hold buffers on the changed registers' paths) are listed
       under ``except`` in ``signoff/LEVEL_eco.frozen.toml``, which
       ``make eco-frozen`` writes from the ECO stage's cell record
   * - ``clock_tree``
     - kept but for the three new registers at each level, and at the top
       the copied clock gate and the four registers that move to it, listed
       in the same file
   * - not ``netlist``, ``logic``, ``base_layers``
     - the patch changes logic at both levels, and its cells change the base
       layers

The top takes the same change as the partition, since its ring node keeps
the core counters in the same way. So its netlist changes too, and it reads
the ECO partition's views in place of those of release 1.0.

The ceilings on cells come from the patch. At the partition the copied
cones hold 44 cells and 3 registers, and the 32 changed registers take
their data from the port domain, where the frozen layout needed 101 hold
buffers in shift (about 3 a bit). We allow 4 a bit and 5 buffers for slew,
180 cells added in all, and the old cones with their hold buffers, 140
removed. At the top the cones hold 81 cells, 3 registers and the copied
gate, and the 69 changed registers allow 3 hold buffers each and 10 for
slew, 300 added. The old cones (76 cells with their buffers) and their 145
hold buffers give 221, and we allow 230 removed.

Spare cells
===========

The commands in this section are those of release 1.3's own commits, which
last ran at commit ``9e2a74d``.

Release 1.3 adds spare cells to both levels of release 1.2, so that the next
change of function can be made in the metal and via layers alone. Everything
else of release 1.2 stays: the function (the frozen RTL with the counter
ECO's patch), every existing cell with its connections and place, the clock
trees and their wires, ports, pins and outlines, and every target at its
bar. The start at each level is release 1.2's routed database before fill:
the partition of release 1.1 and the compact top.

Islands
-------

Spares come in islands of one mix, in regular Vt, the flavour that hold
repair uses most at both levels, and from masters that the flow places, so
that each has its timing views at the three corners. The mix follows the
counter ECO, whose 32 changed partition registers took 101 hold buffers in
shift, about three a bit.

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Per island
     - Inputs tied
   * - scan flip-flop, clock gate
     - ``SDFHx1``, ``ICGx1``
     - 2, 1
     - low
   * - inverter, buffers of two strengths
     - ``INVx1``, ``BUFx2``, ``BUFx4``
     - 4, 2, 2
     - low
   * - hold-repair buffer
     - ``HB1xp67``
     - 8
     - low
   * - NAND2, NOR2, NAND3, NOR3
     - ``NAND2xp5``, ``NOR2xp67``, ``NAND3x1``, ``NOR3x1``
     - 4, 4, 2, 2
     - high for NAND, low for NOR
   * - AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2
     - ``xp5`` sizes
     - 2 each
     - high for AOI, low for the rest
   * - tie-low, tie-high
     - ``TIELOx1``, ``TIEHIx1``
     - 9, 4
     - (at most 8 inputs each)

That is 43 spares and 13 tie cells, 4.9 um^2, enough for a 4-bit incrementer
or comparator, a 2:1 multiplexer a bit, a clock-gated register pair with
scan, and the hold repair of the new paths. Both constants lie in each
island, so a change that needs one takes it from an island's tie net. Every
input is tied inside its island (a flip-flop's D, SI, SE and clock low, the
clock gate's enable low), so a change cuts one tie wire per input, and no
spare output is connected. A spare flip-flop taken into use is clocked from
the nearest leaf net of its domain and stitched into a chain between two
flip-flops of that domain, since the island holds no lockup latch. Spares
are named ``spare_*`` and their tie nets ``spare_tie_*``.

Beside the islands, a cluster of eight hold-repair buffers sits within 15 um
of each crossing where shift hold binds: the configuration handshake, the
counter handshake and the ring node, at each level. A crossing's place is
the median of its registers.

The counts follow from the reach, every standard-cell register (flip-flop,
latch or clock gate) within a Manhattan distance of an island's centre. A
band of height h needs its islands at most 2 (R - h/2) apart for a reach R.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Islands
   * - ``dedup_port``
     - 30 um
     - a 4 x 4 grid over the logic west of the macros, and one more where a
       register was still out of reach, 17 in all
   * - ``dedup_top``
     - 40 um
     - 8 in the link and merge band (21.6 um high, so at most 54.4 um
       apart), 8 in the decision band, a 2 x 2 grid in the lookup centre's
       column and two in each cluster's logic channel, at a quarter and
       three quarters of its length, 36 in all

The spares come to about 1.7% of the partition's standard-cell area and
2.1% of the top's, against about 2% and 3% planned and 4% at most.

Placement
---------

An island's cells go into free sites of release 1.2's placement, within a
box of about 10 x 10 um around its nominal centre, each cell to the
reachable free place nearest its tie cell. They keep out of macro halos, the
rows in front of a macro's pin edge (2.16 um beyond the halo), the port
buffers' rows and the clock roots. No rows are reserved beside an island,
because the final stage fills every free site and a metal-only change keeps
that fill. The partial blockages of the pin channels become soft ones, since
the channel rows beyond the pin-access rows are where the partition's east
logic, which is full, has room (see run r17).

The start's wires all stay, so a spare's pin can be reached only through an
M2 track that no start wire covers above it. A place is taken only if every
signal pin keeps two free tracks, and the scan flip-flop and clock gate,
which carry M2 of their own, keep clear of start wires on M2. Where the box
holds too few such places, a box up to 80% wider at the same centre goes
ahead of a move, since a move costs reach, and the stage reports any move.

The spares stage
----------------

The stage runs on release 1.2's routed database before fill, with every
start cell locked. A round places the islands and clusters, ties every
input and writes the placed DEF. The tie nets are then routed in a scratch
design read from that DEF, in which every other net is held: its wiring is
turned into special wiring that the router keeps clear of, and only the tie
nets are routed. Where the router leaves a violation, the spare cells under
it have their places barred and the next round places again. The routed
tie nets are spliced into the placed DEF, which becomes the stage's
database, and every start net's wiring is compared with release 1.2's. A
changed clock net fails the stage, and any other changed net is listed. The
flow's final stage then fills again. The partition's views are written from
its spare layout, and the top reads them.

Sign-off's configurations are ``signoff/dedup_port_spares.toml`` and
``signoff/dedup_top_spares.toml``, each with the level's locked limits and a
``[frozen]`` table on release 1.2's final DEF that keeps ports, pins, pin
order, outline, netlist, placement and clock tree, with the spares, their
tie nets and the fill as its only exceptions.

Spares lie outside every timing path, so setup and hold change only through
the tie nets' coupling. The sign-off figures may fall at most 2 ps below
release 1.2's at any level, corner and mode. The clock trees and the
partitions' clock arrivals stay as they are, and hold buffers are counted
without spares. The own scan check leaves out the tied spare flip-flops and
fails on any other flip-flop that is on no chain. ``make spare-report``
lists every island's mix and box, the farthest register from an island of
each function, the hold-repair buffers within 15 um of each crossing, every
spare input on a tie, no spare output connected, and the area, utilization,
SLVT share and leakage with and without spares.

Metal-only ECO
==============

The commands in this section are those of release 1.4's own commits, which
last ran at commit ``9e2a74d``.

Release 1.4 makes the event counters that software watches for trouble
saturate, as a change in the metal and via layers of release 1.3 alone.
``STALL_COUNT`` at the partition and ``DROP_COUNT``, ``LATE_COUNT`` and
``AGED_COUNT`` at the top hold at 0xFFFF, ``AGED_COUNT`` takes 0xFFFF when
its sum would pass it, and ``PACKET_COUNT`` and ``LOOKUP_COUNT`` keep
wrapping (see the interface notes). The RTL change is
``eco/saturating_counters/rtl.patch``, applied after the counter ECO's
patches. Every cell of release 1.3, spare and fill included, keeps its
master and place. The change takes spare cells into use and rewires nets in
M1 and up, and touches no spare flip-flop, clock gate or clock net, so the
clock trees and scan chains stay as they are.

Where the saturation enters
---------------------------

Synthesis did not give every counter a clock gate. ``DROP_COUNT`` and
``AGED_COUNT`` are clock-gated, with enable = reset or event.
``STALL_COUNT`` and ``LATE_COUNT`` have their enable inside the next-state
logic, where the event flop's QN enters a ripple carry chain at bit 0.

.. list-table::
   :header-rows: 1

   * - Counter
     - Netlist
     - Saturation
   * - ``STALL_COUNT``
     - ``stall_q``'s QN feeds an inverter (the increment) and an AND2 (the
       hold term), and through a hold buffer the next flop's SI
     - both gates' inputs take stall_q's QN or all ones, from an OAI21 of
       the two halves of an all-ones detect and stall_q
   * - ``DROP_COUNT``
     - the clock gate's enable is an OR2 of reset and the event (an AND2)
     - the OR2's event input takes the event and not all ones
   * - ``LATE_COUNT``
     - late_event's buffered QN feeds an inverter and an OR2 at the head of
       the carry chain
     - both gates' inputs take late_event's QN or all ones
   * - ``AGED_COUNT``
     - full adders for bits 2 to 0, then a ripple chain from the inverted
       carry into bit 3
     - the carry into bit 3 is killed where bits 15 to 3 are all ones, and
       bits 2 to 0 are forced high on that overflow outside reset

No saturation enters on the event flop's output net (its SI), at its D or at
the clock gate's enable. The all-ones detects read the registers' QN pins:
NOR3 and NOR2 over groups of bits, then one NAND3 or NAND2 a half.

The list and the stage
----------------------

``scripts/metal_eco_list.py`` writes the change as a list of cuts and
connections by instance and pin (``eco/saturating_counters/LEVEL.list``,
committed) from release 1.3's final DEF. It takes each gate from the islands
by cell type, the nearest free spare to the pins it joins, the gates with
least slack first. A NAND2 with one input left on its tie-high serves as an
inverter, an OAI21 or OAI22 with inputs left low as a NAND2, and an AOI21 or
AOI22 with inputs left high as a NOR2.

The stage ``metal_eco`` (``make final LEVEL=... METAL=1``) reads release
1.3's final database, applies the list, checks every cut against the net it
names, removes the wiring of each changed net, and deletes a net left with no
load (a tie net, or a start net whose loads all moved), leaving its driver's
output open. It times the new paths at SS with wires estimated from the
placement and writes the edited netlist, which ``make equiv`` proves equal to
the patched RTL before anything is routed. The changed nets are then routed
in a scratch design read from the edited DEF, with every other net held as
special wiring, as in the spares stage, and spliced back
(``scripts/metal_def.py``). The stage compares the result with release 1.3's
DEF: every cell, pin, supply net, via and blockage must be the same, and a
changed signal net must be on the list. A clock net that changes fails it.
The final stage then writes the views and the GDS without a fill step. The
partition is changed once, and the top reads its views in all four places.

Timing at the top
-----------------

The partition's change meets setup with 104.8 ps to spare at SS. At the top
the three counters lie in ``u_registers`` within a patch of about 20 x 10 um
that one island (i01) serves. The next islands lie 35 to 55 um away, and
each hop between islands with these cells costs 120 to 170 ps at SS,
against 63 ps (``AGED_COUNT``), 127 ps (``LATE_COUNT``) and 145 ps
(``DROP_COUNT``) of slack in release 1.3. Run r20 records the trials in the
order that the plan gives (a nearer island, the upper layers, a spare
BUFx4) and two other placements of the saturation. None meets setup. With first call on i01,
``LATE_COUNT`` is still 94 ps short at SS, since two of its four NOR3 gates
must come from i18, and the other two counters then miss by 208 and 688 ps. The change of the top's counters cannot be made in metal at
1.475 GHz with release 1.3's islands, and no base layer is changed to get
round it. The top's metal layout of release 1.4 carries the change with its
setup misses, which ``signoff/pending`` lists.

Floorplan
=========

The outlines in this section are those of the frozen floorplan (see RTL
freeze below).

Partition floorplan
-------------------

The partition is about 1.25 to 1, with the core sized from the synthesized
netlist at 66% starting utilization of cells and macros together. The core
is 96.6 um x 77.2 um (7,458 um^2), so 66% gives 4,920 um^2, of which the two
macros take 562 um^2 and the 26,819 cells the rest. With margins of 2.16 um
the die is 100.9 um x 81.5 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South (long)
     - parser stream, ``port_clk``, ``port_rst_n``
   * - North
     - descriptors, watermark, ``port_present``, ``desc_credit``,
       ``core_clk``, ``core_rst_n``, scan
   * - West
     - ring in, ``ring_clk``, ``ring_rst_n``
   * - East
     - ring out

The south edge carries 1,103 pins on about 95 um between its corner
keep-outs, 86 nm a pin, which is under two M5 tracks (48 nm pitch) each. The
lanes are placed west to east in the order of their ``in_data`` bits, each
lane's XOR matrix above its own pins, so the data flows north to the state
update and the descriptor logic. The two queue macros stand against the east
edge near the north side, in R0, with their pins facing west into the
core-side logic. Routing uses M1 to M6, with supply straps on M5 and M6 and
the block's supply pins on M6.

Top floorplan
-------------

The four partitions stand in a row along the south edge in orientation R0,
each under its MAC, 8.86 um apart (each origin is rounded to the 0.432 um step
that keeps the partition's pins on the M5 grid). The stream pins of each partition lie
straight below it on the top's south edge. Above them, from south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
   * - partitions
     - 81.5 um
   * - link stages, merge queues and the merge at the centre
     - 25.9 um
   * - first row of four bank clusters
     - 67.2 um
   * - lookup pipeline between the rows
     - 21.6 um
   * - second row of four bank clusters
     - 67.2 um
   * - decision logic, with the decision pins on the north edge
     - 17.3 um

A bank cluster holds the four ways of one bank. Ways 0 and 2 stand on the
west in MY and ways 1 and 3 on the east in R0, with their pins facing each
other across a 27 um logic channel. Macros and partitions have a halo of
4.32 um. The width is set by the partitions, 4 x 100.9 um and three channels
of 8.86 um, and with the margins the die is 442.4 um x 285.1 um (core
438.0 um x 280.8 um).

``core_clk``, the ring, the top's scan ports and the chain ends of u_port0
and u_port1 enter on the west edge; the chain ends of u_port2 and u_port3
leave on the east edge, just above u_port3, since from there the west edge
is 400 um away and a fifth of the core period did not cover it. Routing
uses M1 to M7, with M7 over the partitions, and straps on M7 reach the
partitions' M6 supply pins.

A partition draws its current along each of its M6 supply pins from the
pin's middle (so the sign-off IR analysis models a hardened block), and the
drop at a partition followed how far the nearest M7 strap passed its middle:
0.5% at u_port0 and 1.8% at u_port3 with straps at a 10.8 um pitch. The top's
M7 straps therefore stand at a twelfth of the partitions' pitch (9.144 um for
109.728 um), placed so that a VDD and a VSS strap stand astride the middle
of every partition; the floorplan stage checks it.

Each macro ``fakeregfile_128x64`` is 8.36 um x 33.6 um, with its 210 signal
pins on the west edge on M4. Its Liberty view is typical only (setup and
hold 50 ps, clock to output 218 ps), so every figure that rests on it is an
estimate.

Compact top
-----------

The commands in this section are those of release 1.2's own commits, which
last ran at commit ``9e2a74d``.

Release 1.2 lays the top out again, from synthesis, in a smaller outline: the
broker carries eight of these blocks, and about a fifth of the 1.1 top's core
outside the partitions was filled. The function is that of release 1.1 (the
frozen RTL with the counter ECO's patch) and the pipeline keeps its stages. A
stage added anywhere from L1 to L6 would leave eight descriptors outstanding
against the merge's eight, so the lookup rate would fall to 889 per 1,000
cycles, and five updates would be in flight for the forwarding. The
partition is release 1.1's, read through its views unchanged. The target is
a die of at most 100,000 um^2 with every other target at its bar. Its own
configuration is ``flow/config/dedup_top_compact.tcl`` (``make ...
COMPACT=1``).

The width is set by the partitions as before, so only the height can go.
The table becomes one row of eight bank clusters, banks 0 to 7 west to east.
We laid out three places for the lookup centre and chose the one with a
column in the middle of the row (run r14):

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height
   * - partitions
     - 81.5 um
   * - link stages, merge queues and the merge
     - 25.9 um
   * - eight bank clusters, four either side of an 80 um column for the
       lookup centre
     - 67.2 um
   * - decision logic, with the decision pins on the north edge
     - 20.0 um

A cluster keeps 1.1's arrangement (ways 0 and 2 in MY on the west, 1 and 3
in R0 on the east, pins facing each other) with its logic channel narrowed
from 27 um to 18 um, so a cluster is 34.7 um wide. The clusters stand 8.64 um
apart (two halos), and the column between banks 3 and 4 takes the rest of
the row. The core is 438.0 um x 194.7 um and the die 442.4 um x 199.0 um
(88,027 um^2, 30% less than 1.1's 126,128 um^2). The farthest channel, of
bank 0 or 7, is about 190 um from the middle of the column. The placement
with the centre in a band north of the row missed L3, L4 and the merge by up
to 87 ps at placement, because the row's 8.64 um gaps hold no rows and the
paths from the merge to the centre and back had to cross 67 um of macros
unbuffered. A slot of 27 um between clusters of 1.1's shape met timing at
placement but crowded global routing (1.7% of the die above capacity).

Every macro's pins lie between two M3 tracks, as in 1.1, and now also clear
of the M5 tracks by at least 18 nm from the pin's centre. Where an M5 track
crossed a pin, the router dropped its via onto the pin, and the via's M4 pad
reached into the macro against the ends of its supply bars: 1,877 spacing
faults at three macros that routing could not remove (run r15). Each macro
moves by whole M3 pitches until both hold.

Clock and hold plan
===================

The targets are a skew of 60 ps for each domain and level, 120 ps for
``core_clk`` across the hierarchy, and an insertion of 380 ps for the port
clocks and 650 ps for ``core_clk``. The top's ``core_clk`` tree reaches each
partition's clock pin early by that partition's own insertion, so the flat
skew stays within 120 ps. The trees are built for a clock-pin slew of at
most 60 ps at the slow corner, so they also meet it at the typical corner,
where it is checked.

Core clock at the top
---------------------

The top's ``core_clk`` reaches 9,689 registers, 64 macro clock pins and the
four partitions' clock pins. About four fifths of the registers sit behind
1,359 clock gates of five to seven registers each, and the other 1,869 are
ungated. The tree builder treats a gate's clock pin as a register, so a
gate's registers came a gate delay (20 to 30 ps at SS) after their ungated
neighbours, and a whole stage late where the builder hung the gate below a
leaf buffer. That left 82.4 ps of skew at the top and the decision outputs
46.5 ps after the mean (run r09).

We therefore give every register a local clock driver placed with it, and
build the tree only down to those drivers:

* A gated register is driven by its own gate.
* Ungated registers are cut into clusters of at most six within 10 um, about
  a gate's own load, and each cluster gets a BUFx12f leaf buffer at its
  centre. A leaf buffer and a gate then have similar delays, so gated and
  ungated registers sit at the same depth (BUFx6f came about 10 ps later).
* The registers at the top's ports (the decision outputs, the ``dec_ready``
  capture, the reset synchronisers' first stages and the scan chain ends)
  are clustered apart from the rest. Sign-off allows them 5% of the period
  (33.9 ps) from the mean arrival.
* The tree is then built on the clock ports' nets alone, with these drivers,
  the partitions' clock pins and nothing else as its sinks, to a builder
  bound of 25 ps.
* Placement leaves some gates far from part of their registers (64 gates
  beyond 30 um). Each far part gets a copy of its gate at its centre, and
  the gate and its copies take their clock from the tree net of the nearest
  other gate, so they stay at the depth of their neighbours.
* A port register behind a clock gate gets a copy of its gate of its own,
  placed at the centre of the gate's port registers, and the copy counts as
  a port leaf. In run r22 the scan chains began and ended on registers of
  banks 0 and 1, whose gates came 53 to 58 ps after the mean at sign-off.
* A port leaf whose registers come more than 15 ps from the mean arrival
  moves to the tree net within 40 um (80 um in the compact top) whose clock
  loads are clocked nearest the time that it needs, and goes back if that
  leaves it farther from the mean. The port leaves move after every other
  driver, since those moves load the nets that they hang on, and a leaf
  still beyond 15 ps moves again, up to three rounds: a leaf that joins a
  net from afar comes later than the net's own loads, and the gates' copies
  came 28 to 36 ps after the mean after one move. The macros' own branches
  are no such net. In run r24 the top's 116 port registers come at most
  29.6 ps from their mean at SS (sign-off).
* The moves run after the tree in this order: the banks' macro drivers and
  the partitions' clock pins (see Core clock in the compact top), whose moves
  reach 150 um, then the other local drivers, their branches, the port
  leaves and the port leaves' branches. A load moved onto a net slows the
  net's other loads, so the long moves go first. In trial t12 of run r24,
  with the local drivers first, two banks' macro drivers hung on the far end
  of one net brought the input slew of the leaf buffer that fed the
  north-western gates to 100 ps, and those gates came about 25 ps later by
  the stage's end than when they had been placed.
* Any other local driver whose registers come more than 20 ps from the mean
  moves in the same way. The tree builder hangs up to 22 gates on one leaf
  net spread over 20 um, whose far gates come about 30 ps after its near
  ones, and a gate's copy that serves one register comes early. In a trial on the
  placement of commit ``24b60b9`` this step moved 31 of 37 such drivers and
  brought the routed skew from 63.1 ps to 48.5 ps (own clock report, SS),
  with the port registers' latest 19.9 ps after the mean of all registers
  and the worst routed setup from +24.0 ps to +33.7 ps. On the layouts of
  run r11 the routed skew is 50.3 ps at an insertion of 381.8 ps (own clock
  report, SS), and the port registers come at most 28.4 ps from their mean
  (sign-off, against 33.9 ps).
* A local driver still more than 20 ps after the mean gets a branch. The
  late drivers are cut into clusters of at most eight within 20 um of the
  latest, each cluster gets a BUFx12f at its centre, and the buffer hangs on
  whichever of the six nearest tree nets within 60 um, of those clocked
  before the cluster, brings it nearest the mean. The nets are tried one by
  one, and a cluster that none brings nearer goes back to its old nets. A
  port leaf still more than 15 ps from the mean after its moves gets a
  branch in the same way. In run r23 the gates of banks 0 to 2 at the
  north-west edge came up to 64 ps after the mean, on a leaf buffer up to
  60 um away, since every tree net within reach of them was as late, and
  the top's skew read 85.6 ps. In run r24 it is 47.1 ps at SS (own clock
  report), and 83.1 ps across the hierarchy.
* Each macro's clock pins hang on a buffer of their own one level above the
  nearest leaf, as before.

Two alternatives were tried on the placement of commit ``510aeac`` and
dropped. Moving every gate to the centre of its registers, or copying the
far gates before the tree was built, left the builder's balance worse
(62 to 98 ps spread at placement estimates, against 32 to 41 ps without).
Moving late leaves and gates one level up the standing tree overloaded the
upper nets and doubled the spread, and bypassing the late port leaves put up
to 18 registers on one tree net at 205 ps of slew; the moves above go
sideways, to a net of about the wanted arrival, and are undone where they
do not help.

The partitions' clock pins are reached early by the partitions' own
insertion, as the builder reads it from their timing views. The port
clocks go from the top's pins straight to the partitions. They arrive at a
partition's pins about 150 ps before ``core_clk`` and ``ring_clk`` at SS.
Delaying them at the top would cost that much setup at ``in_ready``, which
has +46 ps. The partition's layout therefore pads its own crossings from
the port clock in ``shift`` (see Scan).

Core clock in the compact top
-----------------------------

The compact top builds its ``core_clk`` tree by the same method, local
drivers and a tree down to them, with four additions that its outline needs
(run r15):

* The root buffers of ``core_clk`` and ``ring_clk`` stand beside their ports.
  The tree builder had put ``ring_clk``'s root 102 um from the port, so the
  port's own driver carried the wire and the partitions' ``ring_clk`` came
  about 25 ps later than in 1.1.
* Each bank's four macro buffers hang on a driver of their own at their
  centre, and that driver on the tree net, within 150 um, that clocks the
  bank's macros nearest the mean register arrival. The nearest leaf's parent
  had clocked the eastern banks' macros up to 160 ps after the mean, which
  cost their read paths 70 ps, and the ways of one bank up to 96 ps apart,
  which cost hold buffers on one way's write data and setup on another's.
  After the move the macros come 3 to 20 ps after the mean at placement
  estimates and the ways of a bank within 1 ps.
* Local drivers more than 20 ps from the mean may move to a tree net up to
  80 um away (40 um in 1.1). The centre column's drivers sat up to 42 ps
  early with no later net within 40 um, which left the top's skew at
  69.7 ps.
* The partitions' shift-mode padding was sized for 1.1's clock arrivals
  and cannot change, so ``core_clk`` and ``ring_clk`` must reach each
  partition no later, counted from its port clock, than 10 ps after their
  1.1 arrival at SS, TT and FF. The port clocks come straight from their
  pins as in 1.1, so the tree stage holds each of these pins at most 5 ps
  after its routed 1.1 arrival at SS, by placement estimates, and moves a
  late one to an earlier tree net. The estimates read these pins 10 ps or
  more over their routed arrival, and the port clocks 31 ps over, so a limit
  on the offset from the port clock had let ``u_port0``'s ``core_clk`` come
  11.5 ps late after routing.
  Release 1.2's ``make partition-clocks``, a target that last ran at commit
  ``9e2a74d``, compared every pin and corner with run r13's routed table
  (``runs/r13_partition_clocks.txt``) on the routed layout, and right after
  the tree (``STAGE=4_cts``, placement estimates) with the
  estimates of 1.1's own tree at the same stage
  (``runs/r13_partition_clocks_4_cts.txt``), since estimates set against
  routed figures read up to 13 ps late where routing then read 12 ps early. Flat
  shift-mode timing is read after the tree as well (``make flat-timing
  STAGE=4_cts``). Before routing that check judges hold inside the
  partitions and lists the top's own misses, which the routed layout's shift
  repair takes.

Hold at the macros
------------------

Hold binds at the macro inputs, where the trees of two clocks meet in the
partitions and where 2,560 inputs (32 macros x 80 pins) meet one tree in the
top. Every macro input is driven by an RVT scan flop placed at the pin, with
no logic between. The figures are for FF, and those that rest on the
macro's typical-only view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Macro hold (typical view)
     - 50
   * - with the 10% derate of a typical-only view
     - 55
   * - plus hold uncertainty
     - 65
   * - SDFHx1 RVT clock to QN, 5.8 fF load, with 5% early derate
     - 49 (51.6 before derate)
   * - OCV on one unshared leaf buffer
     - 1
   * - **Lead needed at the macro clock pin (estimate)**
     - **17**

An SLVT flop would give 34 ps after derate and need a lead of 32 ps, which
is why the flops at macro pins are RVT. The macro's clock pin taps its tree
one buffer level above the leaf buffer that drives the flops at its pins,
so the lead is one leaf buffer and only that buffer is unshared. The lead is
about 20 ps at FF and 40 ps at SS, since the RVT buffer delay doubles from
FF to SS. This leaves 3 ps at FF, which hold repair covers where a pin falls
short. We count the
lead against the skew target, so the flops at the macro pins and the macro
clock pins stay within 60 ps at SS, of which 40 ps is the lead.

In each partition the queue macros have their write pins on ``port_clk``
flops and their read pins on ``core_clk`` flops, and each clock pin takes
its lead from its own tree. The same trees serve in ``shift``, so the lead
holds there too.

As built, the tree builder puts the macros' clock pins on branches of
their own that arrive after their flops rather than before, and hold repair
covers the inputs instead (see the records in ``runs/``). Flat timing across
the hierarchy read the partition's macro write inputs up to 24 ps worse than
the partition alone, so the partition's layout repairs hold at its macros'
clock pins with 25 ps more uncertainty (``constraints/dedup_port.flow.tcl``,
which sign-off never reads), and its routed hold repair keeps 15 ps
everywhere else.

The lead costs setup only on the flop-to-macro paths, which are a single
short wire, and it helps the read paths from 218 ps clock to output. Without
it, each of the 2,560 inputs at the top would need a hold cell, and at about
0.06 um^2 each two per pin would take most of the 7% budget before any other
hold repair. Hold-buffer area is counted per level against 7% of cell area,
in every mode and corner.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers. The
partition's budgets are derived from them, less the top's buffers and wires
between its pins and the partition's.

.. list-table::
   :header-rows: 1
   :widths: 30 16 20 34

   * - Ports
     - Top
     - Partition
     - Basis
   * - ``in_*`` inputs (port clock)
     - 450 ps
     - 480 ps
     - a few um of the top's wire into the partition's own port buffer,
       with 30 ps to spare
   * - ``in_ready`` output
     - 500 ps
     - 530 ps
     - the same
   * - ``dec_*`` outputs (core)
     - 370 ps
     -
     -
   * - ``dec_ready`` input
     - 300 ps
     -
     -
   * - ``desc_*``, ``wmark_*``, ``port_present`` outputs
     -
     - 60% of the core period (407 ps)
     - both ends are registers, and the top needs the longer share for its
       wire to the first link stage, so the partition keeps 40%
   * - ``desc_credit`` input
     -
     - 60% of the core period (407 ps)
     - the same
   * - ring inputs and outputs
     - 2.0 ns
     - 2.2 ns
     - the return wire from the east partition to the west edge, about 450
       um buffered, 200 ps
   * - scan ports, and every port in ``shift``
     - 20% of the period
     - 20% of the period + 200 ps
     - the top's wire from the nearer of the west and east edges to the
       farthest partition (u_port0 and u_port1 chains end west, u_port2 and
       u_port3 east)

In ``func`` the constraints hold ``scan_en`` at 0 by case analysis. In
``shift`` it is free and is timed from its port to the SE pin of every scan
flop and clock gate against the test clocks, with the shift budget of every
port (20% of the 10 ns period at the top, 200 ps more at the partition), so
the switch between shift and capture is timed. The other scan ports of the
partition still carry 20% of the core period + 200 ps in ``func``.

The sign-off command's helper for the mean clock arrival has one known
limit here. At the top it leaves the hardened partitions' registers out, so
the top's stream budgets count from the ideal clock edge. The partition's
view, however, counts its own clock insertion (about 150 to 200 ps) into its
input hold. The top's hold check at the partitions' stream inputs then reads
about -190 ps, which is not a real violation. The flow does not buffer these
4,400 inputs. Our own flat timing script checks them against the flat mean
arrival instead.

Scan
====

All flops are SDFH scan flops. Synthesis infers ICGx1 clock gates from the
register enables, and their SE pins are tied to ``scan_en``. The top's
decision output registers (``dec_*``) stay ungated, and take their clock
from port leaves of their own (see Core clock at the top). A DLLx1
lockup latch is placed at each change of domain in a chain, because the
insertion of the port and core trees differs by up to 270 ps (650 - 380).
Chains are stitched by location after global placement, each of at most
1,000 flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``dedup_port``
     - S = 16
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - ``dedup_top``
     - 10 own chains, bits [9:0]
     - ``scan_in[73:0]``, ``scan_out[73:0]``
   * - ``u_portN`` through the top
     - 16 each, bits [10+16N+15:10+16N]
     - part of the above

T = 10 + 4 x 16 = 74. Ten top chains hold up to 10,000 flops against the
top's 9,854, and sixteen partition chains hold 16,000 against 3,878. The
scan check in CI holds the longest chain to 1,000 flops. At 100 MHz a full
chain shifts in 10 us. The layouts of run r11 stitched these chains:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest chain
     - Lockup latches
   * - ``dedup_port``
     - 16
     - 249 flops
     - 33
   * - ``dedup_top``, own chains
     - 10
     - 988 flops
     - 20

Capture is timed in ``func``, where the crossings between clock domains
have no hold relation. In ``shift`` all clocks are timed together, and once
the top's trees are joined to the partitions' trees, ``core_clk`` and
``ring_clk`` reach the partitions' registers about 150 to 165 ps after the port
clocks at SS. Alone, a partition sees its clock pins switch together, so it
met these checks, and flat timing on the layouts of commit ``510aeac`` found
hold missed at the D pins on the far side of these crossings:

.. list-table::
   :header-rows: 1
   :widths: 52 18 15 15

   * - D pins (worst hold at SS, TT, FF, commit ``510aeac``)
     - Crossing
     - Endpoints
     - Repaired by
   * - held words, ``u_descriptor_queue.u_pointer_sync.destination_data``
       (-75.6, -76.2, -78.3 ps)
     - port to core
     - 4 x 56
     - partition
   * - return words, ``u_registers.u_config_sync.source_return``
       (-69.1, -73.3, -73.3 ps)
     - port to ring
     - 4 x 32
     - partition
   * - first synchroniser stages in the partitions (-68.3, -70.7, -70.6 ps)
     - port to core, port to ring
     - 16, at FF 22
     - partition
   * - the top's ring handshake, ``u_registers.u_crossing``
       (-18.7, -24.6, -29.7 ps)
     - ring to core
     - 19, 32, 35
     - top

The port clocks cannot be delayed at the top to meet the other two, since
``in_ready`` has only +46 ps of setup there. The partition's layout
therefore repairs hold in ``shift`` on every path from ``port_clk`` into
``core_clk`` and ``ring_clk`` with 140 ps of uncertainty, and gives that
session the func bounds of these crossings (677.9 ps and 1,110 ps) and of
each clock's own register-to-register paths so that the padding cannot break
them. With 100 ps the reset synchronisers' first stages were still 12.1 ps
short at FF in flat timing (layouts of commit ``2159235``), where
``core_clk`` reached ``u_port3``'s pin 126 ps after its port clock. The
top's ECO stage repairs its own ring handshake in ``shift``. Both are
settings of the layout alone (``constraints/LEVEL.flow.tcl``), and every
crossing stays timed in both modes. Where a func bound leaves no room, the
hold miss stays and is listed in ``signoff/pending``. On the layouts of run
r11 (commit ``e696c34``) flat timing meets every one of these D pins in
``shift`` at SS, TT and FF (worst hold over the hierarchy +35.0, +17.8 and
+7.2 ps), so no miss is listed.

A capture that pulses two clocks together needs these paths to hold in
silicon, and the padding rests on the top's trees as laid out. A test
program for another layout should therefore pulse the domains in separate
capture cycles, or leave the registers in the table out of the comparison,
wherever flat timing of that layout shows a miss. This project does not
write the test program.

Power
=====

The supply is 0.7 V nominal and 0.63 V at SS. The limit of 3% static IR
drop per rail is shared as 1.5% in the partition and 1.5% in the top (10.5
mV each at nominal), because the drops add. Each SRAM macro is taken at 2
mW, 4 mW per partition and 64 mW in the top.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Periods
     - core 0.6779 ns, port 1.110 ns, ring 5.0 ns, shift 10 ns
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold
     - SS, TT and FF, in ``func`` and ``shift``
   * - Setup uncertainty
     - core 20 ps, port 30 ps, ring 120 ps
   * - Hold uncertainty
     - 10 ps
   * - Port budgets
     - as in the port budget table
   * - Skew
     - 60 ps per domain and level, 120 ps for ``core_clk`` across the
       hierarchy
   * - Insertion
     - 380 ps port clocks, 650 ps ``core_clk``
   * - Hold buffers
     - under 7% of cell area per level, every mode and corner
   * - SLVT cells
     - at most 28% of cells
   * - Utilization
     - 66% at the start in the partition
   * - Top channels
     - at most 10 um (8.86 um as built)
   * - Routing layers
     - M1 to M6 partition, M1 to M7 top
   * - Static IR drop
     - 1.5% per level, 2 mW per SRAM macro
   * - Scan chains
     - at most 1,000 flops, S = 16, T = 74
   * - Throughput
     - ``port_stall_cycles`` 0 with four ports at 800GbE pacing and
       256-byte stream packets, ``lookups_per_kcycle`` 1000 with all ports
       saturated
   * - Latency
     - at most 8 core cycles from merge to decision
   * - Reset length
     - at least 40 ns, every reset
   * - Size (estimate)
     - 65,000 cells per partition, 33,000 in the top (synthesized 26,819
       and 32,208)

Verification
============

The reference model computes the signatures and decisions as this
specification defines them. The self-checking testbench drives the top and
tests the partitions where they stand. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``+test=workload``
     - four ports at 800GbE pacing with 256-byte packets (``FIGURE
       port_stall_cycles``, must be 0), then every port saturated with
       64-byte packets (``FIGURE lookups_per_kcycle``, must be 1000)
   * - ``+test=one_port``
     - each port alone at one 64-byte packet per port cycle, and a backlog
       draining behind a 9,000-byte packet on another port
   * - ``+test=port_reset``
     - each port reset alone in mid-traffic with a backlog, returning on a
       non-default ``MASK_CTRL`` with handles from 0
   * - ``+test=core_reset``
     - six core resets of 40 ns at different offsets, ``dec_valid`` low, and
       copies of earlier packets forwarded afterwards
   * - ``+test=resets``
     - all resets together in mid-traffic, the ring reset alone, and a core
       and port reset followed by a port reset
   * - ``+test=stalls``
     - a stopped port clock, a time of day held while idle, ``dec_ready``
       low for 400 cycles at full load, and the watchdog delay against
       ``WATCHDOG``
   * - ``+test=ring``
     - reset values, read-write, read-only and unknown addresses during
       traffic, a port disabled and enabled again at full rate, the
       counters, and the ager's sweeps with every port disabled
   * - ``+test=random +seed=1``
     - random ports, lengths, gaps, ``dec_ready`` and ``MASK_CTRL``
   * - ``+case=copies``
     - copies at 41 lengths that differ in TTL, checksums, VLAN tags and
       fill after the end, and ``MASK_CTRL`` with classes turned off
   * - ``+case=order``
     - equal timestamps on two to four ports in many phases, and the wrap
       at 2^48
   * - ``+case=aging``
     - window edges, a late descriptor from a disabled port (dropped, with
       ``LATE_COUNT`` at 1), and a repeat after 2^16 + 5 units (forwarded)
   * - ``+case=bucket``
     - lookups of one bucket back to back, eviction by age, and copies 1 to
       16 cycles apart

The bench accepts either decision in the band below the window edge that
the interface description allows (Decisions). It runs the top only with the
default ``HASH_LANES`` of 8, because the top may not override it. The core
reset is tried at 6 offsets and each port reset at one, not in every cycle
of every crossing.

A separate four-state run (``make xcheck``) starts from X and checks that no
control output of the top is unknown after reset.

Mutants the bench cannot catch
------------------------------

The sign-off command's mutant check on the whole top left five survivors,
four changes in all. Each was applied by hand in the instance named, in a
scratch copy of the RTL, and passes all twelve runs. Read against the RTL,
none of them changes anything at the top's ports that the specification
forbids, so no run can catch them:

* ``dedup_port_core_side.sv:82``: the reset value of ``word_seen_q``
  inverted. The partition then raises ``wmark_valid`` straight after every
  reset, with the cleared watermark's time 0, before the first handshake
  word has arrived. The top ignores a partition's watermark while its
  ``port_present`` is low, which it is until that word arrives, so nothing
  changes at the top's ports. A check at the partition's own watermark ports
  catches it in every run, but the sign-off command allows no bench to reach
  inside the design, so that check is not part of the bench.

* ``dedup_lookup_bank.sv:85``: ``write_row_q[4]`` stuck at 0 on the hold
  path (Yosys's ``$mux``, pin A) in bank 3. Bit 4 of the row register is
  cleared only in cycles without a clear, update or ager write. In those
  cycles ``write_ways_q`` is loaded with zero, so the row is not used at the
  next edge, and every macro write uses a row loaded at the edge before it.
  The change reaches only the table macros' write address while their write
  enables are low. Read as the ager's write row stuck at 0 (pin B), the
  mutant writes the wrong row, and the ring run and the aging case catch it.
* ``dedup_port_descriptor_writer.sv:94``: ``desc_signature_q[30]`` inverted
  on the hold path. The bit toggles only in cycles without
  ``signature_valid``. The queue's write enable is ``desc_valid_q``, which is
  high only in the cycle after a load, so no toggled bit is ever written.
  The change reaches only the queue macro's write data while its write
  enable is low.
* ``dedup_bundle_sync.sv:93``: ``word_arrived`` inverted as the condition for
  ``destination_data`` (``u_port0`` and ``u_port3``). The destination
  register then copies the held word in every cycle except the one in which
  a word arrives. It takes each new word one or two core cycles before the
  request has passed the two synchroniser flops, and it already holds that
  word when it arrives. In a zero-delay simulation the held word changes
  only at port edges and agrees with the rows written when it was loaded.
  The core side therefore sends the same descriptors and watermarks in the
  same order, only up to two core cycles sooner. Around a port reset, one
  more packet may then get through before the reset instead of being lost,
  and the interface allows both. The specification sets no lower bound on
  this latency. What the mutant breaks is the crossing itself: in silicon
  the 56-bit word would be sampled while it changes, mixing bits of two
  words. Only a structural check of the crossing or gate-level timing can
  show that, not a bench at the ports.

The mutant check on the partition, run through the same testbench, left two
survivors. Both were applied by hand in ``u_port0`` of a scratch copy of the
RTL and pass all twelve runs. The decisions and ring words of the port, core
and combined reset runs came out cycle for cycle as without them:

* ``dedup_sync.sv:13``: ``stage1_q`` stuck at 0 in
  ``u_registers.u_config_sync.u_source_reset_sync``, so the port side of the
  configuration crossing never sees a ring reset. Its acknowledge, word and
  counter copy then run on through the reset. The handshake still recovers,
  because the ring side holds its request low during the reset and the
  acknowledge follows it, and the first word after release carries the
  default ``MASK_CTRL`` as in the design. Only the counters differ. The
  design clears its copy, so for the first few ring cycles after release
  the ring node holds 0 for ``PACKET_COUNT`` and ``STALL_COUNT``, where the
  mutant holds the counts from before the reset. The earliest read that the
  ring master may send, 3 ring cycles after ``ring_rst_n`` rises, reaches
  ``u_port0`` after the first fresh round trip. In 40 ring resets of 400 ns
  at different phases, with and without traffic, that read gave the same
  value with and without the mutant. Sent one ring cycle earlier, against
  the integration rule, it read 0 from the design and the stale count from
  the mutant.

  The difference also lasts while a port clock stops after a ring reset,
  since no round trip completes. The design then reads 0 for that port's
  ``PACKET_COUNT`` until its clock runs again, although a ring reset never
  clears the counters, and the mutant reads the true count. A check that
  follows the interface there fails without the mutant and passes with it,
  so it cannot catch it. The design's 0 was a deviation from the interface
  description, which release 1.1 removes (Counter ECO).

* ``dedup_port_lane_combine.sv:92``: ``port_reset_q`` stuck at 0 as the
  condition that clears ``beat_valid_q`` in ``u_lane_combine``. A last beat
  that is in the lane stage when the port side enters reset then reaches the
  contribution register in the first reset cycle, although the lane stage
  itself is cleared. Its only reader is the CRC state, which has no reset.
  The descriptor writer is in reset in that cycle, so the signature is not
  counted, no descriptor is written, and the handle and watermark stay as
  the reset sets them. The stale beat changes only the CRC state and the
  writer's data registers. After a reset the port side drops beats until
  the next SOP, and an SOP loads the CRC state afresh, so neither is used
  before it is loaded again. In 40 resets of ``u_port0`` in back-to-back
  traffic, 0.137 ns apart in phase, every reset let one such beat through,
  and the decisions came out cycle for cycle as without the mutant.

Survivors on the counter ECO
----------------------------

Sign-off's mutant check on the ECO's RTL in run r13 caught 86.7% of the
top's mutants and 93.3% of the partition's, above the bar of 85%. The top's
survivors are the four changes above (``word_arrived`` now at line 132 of
``dedup_bundle_sync.sv``). The partition's are ``dedup_port_lane_combine.sv``
as above, ``dedup_sync.sv:13`` in the same place as above, and one in the
ECO's own logic. The two below were read against the patched RTL and were
not applied by hand.

* ``dedup_sync.sv:13``: with the ECO the ring side keeps its copy through
  the reset and skips the first word after it, so whether the port side
  clears its acknowledge during the ring reset changes only which round
  trip renews the copy, and both fall within the interface's 10-cycle
  window.
* ``dedup_bundle_sync.sv:87``: ``request_start`` stuck at 1 in the copy's
  load condition. The copy then loads the held word in every ring cycle
  once the skip is spent, rather than once a round trip. In a zero-delay
  simulation the held word changes only at port edges and is always a whole
  count, never more than one round trip fresher than the design's, so every
  read lies in the window that the interface allows. What the mutant breaks
  is the qualification of the crossing: in silicon the 32-bit word would be
  sampled while it changes. Only a structural check of the crossing can show
  that.

The one mutant of the ECO's logic that first survived, the core reset's
term of the partition's raw reset request, led to the bench case of a core
reset with a port clock stopped (Test, above).

Models
======

Two Murphi models (``make model``) check the descriptor path and the lookup
pipeline at the smallest size at which requests collide. Each run takes
well under the five-minute limit, about 260 s in all on two threads.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Model
     - Size
     - Run
   * - ``port_core.m``
     - port 0 in full (port side, a two-slot queue, the handshake, the core
       side with two credits, the link stages), port 1 simplified, two
       packets per port, three SOP times
     - three absence scenarios (port reset, ``PORT_ENABLE`` change,
       watchdog expiry), 1.3 to 2.1 million states, 28 to 55 s each
   * - ``lookup_pipeline.m``
     - ``dedup_lookup`` cycle by cycle with 2 buckets on 2 banks, 2 ways,
       3-bit first-seen times, an ager sweeping 5 indices
     - 4.60 million states, 132 s

The port model checks queue ownership, that every descriptor is released
once and in handle order, merge order with ties to the lower port, the
watermark promise, credit conservation, deadlock and that the drained state
is always reachable. It leaves out the bit-level synchronisers, a core reset
of a running system (which returns to the start state), the ring transport
apart from ``PORT_ENABLE``, ``LATE_COUNT``, ``now`` and the prefetch.

The lookup model compares every decision with a reference table updated
atomically in issue order. It checks that no decision or ager visit uses a
way read at the edge of a write, that lookup and ager writes never meet on
one bank, that the ager never clears a live entry, and that ``ager_hold``
always ends. It leaves out the decision queue, the jump hold and the table
flush, the counters, and the split of the age compare.

Both models fail as they should when a fault is planted (``--faults``):
discarding credits on an absence without a reset, and forwarding one update
fewer.

The models found:

* Nothing bounds how late a descriptor can be, and an ager that ages against
  ``now`` clears ways that a late copy still matches. The model's ager ages
  against a reference one unit behind ``now``, the most that its lookups are
  late, and its check fails with the ager aging against ``now``. The
  design's lateness limit is stated under port absence.
* A lookup that cancels an ager visit also cancels its first retry. In the
  model ``ager_hold`` lasted at most 14 cycles.
* Two visits of one bucket must be at least 5 cycles apart. This holds in
  the full table, but not in a reduced one.
* Two lookups of one bucket 4 cycles apart are the case that the forwarding
  fault shows.

They also settled these rules, which the design follows:

* The partition's core side sends no descriptor while its ``port_present``
  is low.
* The held word of the handshake is not cleared by a reset, so the extra
  word taken after a one-sided reset repeats the last one.
* The partition's core side leaves reset only after both synchronisers of
  the handshake have settled and the top has seen ``port_present`` low.
* The watchdog also counts while ``wmark_valid`` is low.
* Only ``port_present`` low flushes a port's queue and drops its credits.
