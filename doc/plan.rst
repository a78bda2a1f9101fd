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
2 SRAM macros in each partition and 32 in the top. The parameter
``HASH_LANES`` of the partition sets the hash width. It is 8 by default and
4 to 8 are accepted. With L lanes a 1024-bit beat takes ceil(8/L) port
cycles, so at 4 lanes a port is rated 400GbE and the block falls to about
195,000 cells. The top instantiates the partition without overriding the
parameter, so the value is the one set in the partition itself.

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
every register can be an SDFH scan flop, which has no reset pin. All clocks
must run while any reset is asserted.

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

Minimum length
--------------

Every reset must be asserted for at least 40 ns with all clocks running.
That is 36 port cycles, 59 core cycles or 8 ring cycles. We take the
longest chain of events that must finish while the reset is asserted. A
synchroniser sees an edge within three cycles of its own clock (two flops
and up to one cycle of phase).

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
queue holds a descriptor. It expires when the count reaches ``WATCHDOG``
(default 256 cycles, 173.5 ns, and 0 disables it), and the expiry ends when
the watermark next moves or the port is reset. A port whose MAC clock
stops, or whose time of day is held, therefore stops holding the other
three within 256 cycles.

Backpressure from ``dec_ready`` cannot trip the watchdog. It stops pops, so
the queues of busy ports fill and their counts stay at zero.

The default is set by the longest packet. A 9,216-byte frame takes 92.4 ns
at 800GbE, and the hash and the handshake add about 15 ns, so the watermark
of a port carrying it stays still for about 160 core cycles. With
``HASH_LANES`` at 4 the same frame takes 185 ns at 400GbE and ``WATCHDOG``
must be raised to 512.

A descriptor released while older than ``now`` (below) is late. It is looked
up at once like any other and counted in ``LATE_COUNT``.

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
     - Input register with a skid buffer, so ``in_ready`` comes from a
       register.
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

``wmark_valid`` rises once a watermark is known after reset.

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

One descriptor enters per cycle. Nothing stalls except through
``dec_ready``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - M
     - Four-way merge (below). The popped queue refills its head in the same
       cycle.
   * - L1
     - Bucket index ``signature[9:0]``, with bank = index[9:7] and row =
       index[6:0], and tag ``signature[53:10]``. The address is registered
       and replicated for each bank cluster.
   * - L2
     - The four macros of the addressed bank are read. Only that bank's read
       enable is set. The macros sample the address at the end of L2.
   * - L3
     - Each cluster gates its read data by the registered bank select, and
       an OR tree carries the 4 x 64 bits to the centre, registered.
   * - L4
     - Forwarding, compare and decision. The bucket is merged with every
       update that the macros cannot yet return, newest first. Then the
       tags are compared, the age is checked and the decision and the new
       entry are formed.
   * - L5
     - The update is registered at the centre, and the decision enters the
       decision queue.
   * - L6
     - The update reaches flops at the pins of its bank cluster, and the
       one changed way is written at the end of L6.

The forwarding in L4 is the critical loop, because the previous lookup's
update feeds the next lookup's compare in one cycle. The comparisons that do
not depend on the previous result (same index, same tag as the previous
lookup) are made one stage earlier.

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

The merge issues only when the decision queue can take the result:
in flight (M to L5) + decision queue count < 8.

Now and the jump hold
---------------------

``now`` is a 48-bit time in the core, the merge frontier. It is the oldest
of (head timestamp when the queue is not empty, else watermark) over the
present ports that have a watermark or a head. When no port is present it is
the newest watermark seen. It only moves forward, in the modular sense, and
it advances while ports are idle because their watermarks follow the live
time of day.

When ``now`` moves forward by more than 1,024 units (65.5 us) in one step,
the merge is held for 2,048 core cycles, so no lookup issues. Without
lookups the ager visits one bucket per cycle, so the hold covers one full
sweep from any starting point, and every entry that the jump left expired or
out of range is cleared before the next lookup. A jump happens when a MAC
steps its time of day. The first value of ``now`` after a core reset is not
a jump.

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

The victim's age is taken as in the table above, against the packet's time,
with negative ages counted as zero.

Forwarding depth
----------------

We number the cycles of a lookup Y from its pop in M (cycle 0). Y's macros
sample the row at the end of cycle 2, and Y is in L4 in cycle 4. A lookup X
popped k cycles earlier writes its way at the end of cycle 6 - k.

.. list-table::
   :header-rows: 1

   * - k
     - Where X is when Y is in L4
     - X's write against Y's read
   * - 1
     - L5
     - later
   * - 2
     - L6
     - later
   * - 3
     - written at the end of cycle 3
     - later
   * - 4
     - written at the end of cycle 2
     - same edge
   * - 5
     - written at the end of cycle 1
     - earlier, read from the macro

Four updates are therefore in flight, and L4 forwards all four. At k = 4 a
read and a write of one row meet at one edge, and our macro model returns X
for that way, so the design never uses the macro's data in that case. The
ager never needs forwarding (see below).

Table clear and ager
--------------------

After a core reset the top writes zero to all 128 rows of the 32 macros in
parallel, taking 128 cycles, before the first lookup. The merge, the
credits and ``dec_valid`` are held meanwhile, and ``TOP_STATUS`` bit 0 rises
at the end.

The ager visits the buckets in order. A visit reads the bucket's four ways
in a cycle in which no lookup reads that bank. It then writes zero to every
way whose age relative to ``now`` is at least ``WINDOW`` or negative, in a
cycle in which no lookup writes that bank. A visit is cancelled and repeated
when any lookup of the same bucket is in L1 to L6 at any time between its
read and its write. A lookup therefore never meets a half-aged bucket, and
the ager never writes over an update.

The bounds are:

* ``WINDOW`` has 14 bits, so it is at most 16,383 units (1.05 ms).
* A sweep takes 1,024 cycles without lookups and about 1,400 at full load
  with random signatures (estimate), about 1 us or 15 units.
* An entry is thus cleared at most ``WINDOW`` plus one sweep after it
  expires, far below 2^15 units (2.10 ms). Every age that a lookup or the
  ager reads lies inside the signed range, although the 16-bit field wraps
  every 4.19 ms.

Lookups always win the bank, so the sweep time assumes traffic that leaves
the ager's bank free in some cycles. The margin is 16,385 units (1.05 ms, 1.5
million cycles). Only traffic that reads or writes the ager's current bank
in nearly every cycle for that long could delay a sweep past the bound.
Random signatures make that improbable, but crafted packets can produce it.
A repeat of a packet more than 2^15 units after the stored copy would then
read as young and be dropped.

False matches
-------------

A lookup compares its 44-bit tag against four ways, so a packet that is not
a copy matches by chance with probability at most 4 x 2^-44 = 2.27 x 10^-13,
when all four ways are valid and inside the window. At 1,475 million lookups
per second that is one false drop per 2,982 s (49.7 minutes) at full
rate. Real traffic leaves ways empty or expired and does better.

Decision queue
--------------

The decision queue has 8 entries and its head register drives ``dec_*``.
The in-flight rule keeps the results outstanding (M to L5 plus queued) at
8 or fewer, so a result always has room and ``dec_ready`` low never loses
one. With ``dec_ready`` high six results are in flight and at most one is
queued, so the merge issues in every cycle. From the pop in M to
``dec_valid`` takes at most 8 core cycles when ``dec_ready`` is high.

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

Floorplan
=========

Partition floorplan
-------------------

The partition is about 1.25 to 1, with the core sized from the first
synthesis at 66% starting utilization of cells and macros together. At an
average cell of about 0.17 um^2, 65,000 cells take 11,000 um^2, and with the
two macros (560 um^2) the core at 66% is about 17,600 um^2, or 150 um x 120
um (estimate).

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

The south edge carries 1,103 pins, 136 nm a pin on 150 um, which is about
three M5 tracks (48 nm pitch) each. The lanes are placed west to east in the
order of their ``in_data`` bits, each lane's XOR matrix above its own pins,
so the data flows north to the state update and the descriptor logic. The
two queue macros stand near the north edge beside the core-side logic, with
their pin edges facing it. Routing uses M1 to M6, with supply straps on M5
and M6 and the block's supply pins on M6.

Top floorplan
-------------

The four partitions stand in a row along the south edge in orientation R0,
each under its MAC, with channels of at most 10 um. The stream pins of each
partition lie straight below it on the top's south edge. Above them, from
south to north:

* a band with the link stages, the merge queues and the merge at the
  centre,
* the lookup pipeline,
* the table as two rows of four bank clusters, centred on the die. A
  cluster is two facing pairs of macros, in R0 and MY, with their pins
  towards a logic channel between them,
* the decision logic and the decision pins along the north edge.

``core_clk``, the ring and the scan ports enter on the west edge. Routing
uses M1 to M7, with M7 over the partitions, and straps on M7 reach the
partitions' M6 supply pins. The width is set by the partitions at about
4 x 150 + 3 x 10 um plus margins, 650 um, and the height by the partitions,
the table (about 150 um) and the bands, about 330 um (estimate).

Each macro ``fakeregfile_128x64`` is 8.36 um x 33.6 um, with its 210 signal
pins on the west edge on M4. Its Liberty view is typical only (setup and
hold 50 ps, clock to output 218 ps), so every figure that rests on it is an
estimate.

Clock and hold plan
===================

The targets are a skew of 60 ps for each domain and level, 120 ps for
``core_clk`` across the hierarchy, and an insertion of 380 ps for the port
clocks and 650 ps for ``core_clk``. The top's ``core_clk`` tree reaches each
partition's clock pin early by that partition's own insertion, so the flat
skew stays within 120 ps. The trees are built for a clock-pin slew of at
most 60 ps at the slow corner, so they also meet it at the typical corner,
where it is checked.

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
     - the top's port buffer and a few um of wire, 30 ps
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
     - the return wire from the east partition to the west edge, about 600
       um buffered, 200 ps
   * - scan ports, and every port in ``shift``
     - 20% of the period
     - 20% of the period + 200 ps
     - the top's wire from its west edge to the farthest partition

Scan
====

All flops are SDFH scan flops. Synthesis infers ICGx1 clock gates from the
register enables, and their SE pins are tied to ``scan_en``. A DLLx1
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

T = 10 + 4 x 16 = 74. Ten top chains hold up to 10,000 flops against an
estimate of 7,500 to 9,600, and sixteen partition chains hold 16,000. The
scan check in CI holds the longest chain to 1,000 flops. At 100 MHz a full
chain shifts in 10 us.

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
     - at most 10 um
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
     - 65,000 cells per partition, 33,000 in the top

Verification
============

The reference model computes the signatures and decisions as this
specification defines them. The self-checking testbench drives the top and
tests the partitions where they stand. Its sustained workload prints ``FIGURE port_stall_cycles`` and
``FIGURE lookups_per_kcycle``, and gives the activity for power. The runs
that cover the review's findings are listed in the design review table.

Two small models check the protocols at the smallest size at which requests
collide. The port-to-core model has two ports with the fewest queue slots,
credits and distinct times that still let descriptors meet. It keeps the
reset sequencing, credits, watermarks, port absence and the release rule
with equal times, and leaves out a core reset of a running system (which
returns to the start state), the ring transport apart from ``PORT_ENABLE``
and the configuration wait, ``LATE_COUNT``, ``now`` and the input skid
buffer. The lookup model, with the table, forwarding, clear and ager cycle
by cycle, is planned.
