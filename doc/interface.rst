=========
Interface
=========

The block is seen from outside at the ports of ``dedup_top``: four parser
streams in, one decision stream out, a register ring and the scan ports.
The partition ``dedup_port`` has its own ports, which the top wires to the
stream pins below each instance and to the link stages at the centre. Budgets
and clock periods are in the specification.

Top ports
=========

N is 0 to 3. All inputs are sampled, and all outputs change, at the rising
edge of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 13 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, its active-low reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, its active-low reset
   * - ``portN_clk``, ``portN_rst_n``
     - in
     - 1
     -
     - port N clock from its MAC, its active-low reset
   * - ``portN_in_valid``
     - in
     - 1
     - ``portN_clk``
     - a beat is offered
   * - ``portN_in_ready``
     - out
     - 1
     - ``portN_clk``
     - the beat is taken, from a register
   * - ``portN_in_data``
     - in
     - 1024
     - ``portN_clk``
     - byte i of the beat is ``[8i+7:8i]``, byte 0 first on the wire
   * - ``portN_in_sop``, ``portN_in_eop``
     - in
     - 1 each
     - ``portN_clk``
     - first and last beat of a packet
   * - ``portN_in_empty``
     - in
     - 7
     - ``portN_clk``
     - unused bytes at the end of the EOP beat (0 to 127), ignored on other
       beats
   * - ``portN_in_timestamp``
     - in
     - 48
     - ``portN_clk``
     - MAC time of day in ns, valid in every cycle
   * - ``portN_in_l3_offset``
     - in
     - 7
     - ``portN_clk``
     - byte offset of the L3 header from the packet start, with SOP
   * - ``portN_in_l4_offset``
     - in
     - 7
     - ``portN_clk``
     - byte offset of the L4 header, with SOP
   * - ``portN_in_hdr_kind``
     - in
     - 4
     - ``portN_clk``
     - with SOP: bit 0 IPv4, bit 1 IPv6, bit 2 TCP, bit 3 UDP
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - a decision is offered, from a register
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - the queue manager takes it
   * - ``dec_port``
     - out
     - 2
     - ``core_clk``
     - port of the packet
   * - ``dec_handle``
     - out
     - 16
     - ``core_clk``
     - handle of the packet on that port
   * - ``dec_drop``
     - out
     - 1
     - ``core_clk``
     - 1 drop, 0 forward
   * - ``dec_signature``
     - out
     - 64
     - ``core_clk``
     - signature of the packet
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words out, from registers
   * - ``scan_en``
     - in
     - 1
     - all
     - shift enable, also the SE pin of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 74 each
     - all
     - bits [9:0] the top's own chains, bits [10+16N+15:10+16N] those of
       ``u_portN``

Parser stream
-------------

A beat is transferred at a rising edge of ``portN_clk`` at which
``in_valid`` and ``in_ready`` are both high. Once ``in_valid`` is high, it
stays high and every stream signal except ``in_timestamp`` stays unchanged
until the beat is transferred.

* A packet is an SOP beat through an EOP beat. A one-beat packet has both.
* The stream carries the frame without its FCS, which the MAC has checked
  and removed.
* ``in_l3_offset``, ``in_l4_offset`` and ``in_hdr_kind`` are read with the
  SOP beat.
* ``in_timestamp`` carries the live time of day in every cycle, also while
  ``in_valid`` is low. It is not held with the beat. A packet's time is the
  value in the cycle in which its SOP beat is transferred.
* ``in_ready`` is low during a reset of the port or the core and until the
  port has its configuration after one. With fewer than 8 hash lanes it is
  also low between beats.
* After any reset the port accepts beats and drops them until the next SOP,
  so a MAC that resumes in the middle of a packet does no harm. That packet
  gets no descriptor and no decision.

Decisions
---------

A decision is transferred at a rising edge of ``core_clk`` at which
``dec_valid`` and ``dec_ready`` are both high. Once ``dec_valid`` is high,
it stays high and the payload stays unchanged until the transfer. Only a
core reset withdraws it.

* Every packet that a port accepts gets exactly one decision, unless a reset
  loses it.
* The decisions of one port come in the order of its packets.
* Across ports, decisions come in merge order, oldest timestamp first and
  the lower port first between equal times. A late descriptor is the only
  exception.
* With ``dec_ready`` high a decision follows its merge in at most 8 core
  cycles.
* A copy whose age is ``WINDOW`` - 3 to ``WINDOW`` - 1 units may be dropped
  or forwarded, and either is correct. Ages further from the window edge
  give the decision of the age rule.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 13 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_sop``, ``in_eop``,
       ``in_empty``, ``in_timestamp``, ``in_l3_offset``, ``in_l4_offset``,
       ``in_hdr_kind``
     - as top
     - as top
     - ``port_clk``
     - parser stream, as ``portN_in_*`` at the top
   * - ``port_clk``, ``port_rst_n``
     - in
     - 1
     -
     - port clock, its active-low reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, its active-low reset
   * - ``desc_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle per descriptor, from a register
   * - ``desc_signature``
     - out
     - 64
     - ``core_clk``
     - signature, from a register
   * - ``desc_timestamp``
     - out
     - 48
     - ``core_clk``
     - SOP timestamp, from a register
   * - ``desc_handle``
     - out
     - 16
     - ``core_clk``
     - handle, from a register
   * - ``desc_credit``
     - in
     - 1
     - ``core_clk``
     - one pulse per descriptor that the top pops, taken into a register
       first
   * - ``wmark_valid``
     - out
     - 1
     - ``core_clk``
     - a watermark is known since reset, from a register
   * - ``wmark_time``
     - out
     - 48
     - ``core_clk``
     - watermark, from a register
   * - ``port_present``
     - out
     - 1
     - ``core_clk``
     - the partition is out of reset and its credits are settled
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, its active-low reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the east neighbour, from registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - all
     - S = 16 chains

The descriptor link follows these rules:

* ``desc_valid`` is never high without a credit. The partition starts with 8
  credits after reset, spends one per descriptor and regains one per
  ``desc_credit`` pulse. The top must take every descriptor.
* ``wmark_time`` never moves backwards in the modular sense and never
  passes the timestamp of a descriptor not yet sent.
* While the port is idle, ``wmark_time`` follows ``in_timestamp`` with the
  delay that the specification bounds (Core side).
* ``port_present`` is low while the partition's core side is in reset and
  for 16 core cycles after. While it is low the top drops the port's
  descriptors and does not return its credits.

Register ring
=============

The ring runs on ``ring_clk`` from ``ring_in`` through the top node and
``u_port0`` to ``u_port3`` back to ``ring_out``. Every node registers each
word, and ``ring_out`` is driven straight from the output registers of
``u_port3``, so a word leaves ``ring_out`` five ring cycles after it
entered. A cycle with ``ring_*_valid`` low is idle.

An access is two valid words, a header and then a data word, with any
number of idle cycles between them. Every valid word on the ring belongs to
such a pair.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [15:14]
     - op: 01 write, 10 read, 11 done, 00 reserved
   * - [13:11]
     - hop
   * - [10:0]
     - register address

A node that sees a write or read header with a hop other than zero
decrements the hop and passes both words. With hop zero it performs the
access and passes the pair on with op set to 11. A write stores the data
word and passes it unchanged. A read replaces the data word with the
register's value. Done and reserved pairs pass unchanged. A request with a
hop above 4 leaves the ring with its op unchanged, and no node has acted on
it.

.. list-table::
   :header-rows: 1

   * - Node
     - Hop
   * - top
     - 0
   * - ``u_port0``
     - 1
   * - ``u_port1``
     - 2
   * - ``u_port2``
     - 3
   * - ``u_port3``
     - 4

Configuration crosses from the ring node into the port and core domains by
a continuously running handshake, and counters and status come back on its
acknowledge. One round trip takes at most 5 ring cycles (about 25 ns). A
write is therefore in force in its domain at most 8 ring cycles (40 ns)
after the node stores it, and a read returns a value at most 10 ring cycles
(50 ns) old. Unknown addresses read 0. Writes to unknown addresses and to
read-only registers are ignored. Bits not listed read 0.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``WINDOW``
     - rw
     - 0x0040
     - skew window in 64 ns units, bits [13:0]
   * - 0x001
     - ``PORT_ENABLE``
     - rw
     - 0x000F
     - bit p enables port p in the merge, bits [3:0]
   * - 0x002
     - ``WATCHDOG``
     - rw
     - 0x0100
     - watchdog limit in core cycles, bits [15:0], 0 disables. It must
       exceed the time for which a working port's watermark stands still
       (the specification's Port absence and the watchdog section).
   * - 0x003
     - ``LOOKUP_COUNT``
     - ro
     - 0
     - lookups done
   * - 0x004
     - ``DROP_COUNT``
     - ro
     - 0
     - drop decisions
   * - 0x005
     - ``LATE_COUNT``
     - ro
     - 0
     - descriptors released while older than now
   * - 0x006
     - ``AGED_COUNT``
     - ro
     - 0
     - ways cleared by the ager: aged to ``WINDOW`` against the oldest time
       that a port can still deliver, or aliased
   * - 0x007
     - ``TOP_STATUS``
     - ro
     -
     - bit 0 table ready, bit 4+p port p absent

Partition registers (hop 1 to 4)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``MASK_CTRL``
     - rw
     - 0x000F
     - bit 0 TTL and hop limit, bit 1 IPv4 header checksum, bit 2 TCP and
       UDP checksums, bit 3 VLAN tag bytes
   * - 0x001
     - ``PORT_STATUS``
     - ro
     -
     - bit 0 port side out of reset, bit 1 ``port_present``
   * - 0x002
     - ``PACKET_COUNT``
     - ro
     - 0
     - descriptors written, which is also the next handle
   * - 0x003
     - ``STALL_COUNT``
     - ro
     - 0
     - port cycles with ``in_valid`` high and ``in_ready`` low

The counters have 16 bits. ``PACKET_COUNT``, which is also the next handle,
and ``LOOKUP_COUNT``, which software reads as a rate, wrap from 0xFFFF to 0.
``STALL_COUNT``, ``DROP_COUNT``, ``LATE_COUNT`` and ``AGED_COUNT`` saturate:
once one reads 0xFFFF it stays there under further events, and
``AGED_COUNT``, which adds the number of ways cleared in a cycle (0 to 4),
takes 0xFFFF when the sum would pass it. Each counter lives in the domain
whose events it counts and is cleared by that domain's reset, a saturated
counter too, never by the ring reset. ``PACKET_COUNT`` and ``STALL_COUNT``
count in the port domain, and the top counters in the core domain. Releases
1.0 to 1.3 wrap every counter.

A read of a counter or of ``TOP_STATUS`` returns the ring node's copy, which
each completed round trip of the handshake renews. It gives the domain's
value as of the last completed round trip, whatever a ring reset did since.

* A ring reset leaves the copy as it is. The first round trip after
  ``ring_rst_n`` rises is not taken, and the second renews the copy within
  10 ring cycles of the rise while the domain's clock runs. A read in the
  first cycles after a ring reset therefore returns a value that the counter
  had between 10 ring cycles before ``ring_rst_n`` fell and the read.
* While the domain's clock is stopped no round trip completes, and a read
  returns the value of the last round trip before the clock stopped. If the
  domain was idle for 10 ring cycles before its clock stopped, that is its
  count.
* The domain's own reset (``portN_rst_n`` or ``core_rst_n`` for a port's
  counters, ``core_rst_n`` for the top's) clears the copy within 3 ring
  cycles of its assertion, also while the domain's clock is stopped. The
  copy then reads 0 until the second round trip after the domain leaves
  reset, so a domain whose clock has not run since its reset reads 0.

Behaviour at reset
==================

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - During the reset
     - First cycles after it ends
   * - ``portN_rst_n``
     - ``portN_in_ready`` falls within 4 port cycles of the assertion and
       stays low. Decisions of port N's packets that were already merged
       still come out. Port N's counters read 0 from 3 ring cycles
       after the assertion, and its ``PORT_STATUS`` from 4, counted from
       the start of the port clock or ``core_clk`` if either is stopped.
     - A beat offered in the first cycle is not taken. ``in_ready`` rises
       once the core side is out of reset and the port has its
       configuration. Handles start at 0.
   * - ``core_rst_n``
     - Every ``in_ready`` falls within 4 port cycles. ``dec_valid`` is low,
       also if a decision was waiting. The ring still works. Every counter
       and ``TOP_STATUS`` read 0 from 3 ring cycles after the assertion, and
       every ``PORT_STATUS`` from 4, counted as for a port reset.
     - ``dec_valid`` stays low through the table clear, at least 128 core
       cycles. The first lookup after the clear finds an empty table.
       Handles of every port start at 0.
   * - ``ring_rst_n``
     - From 3 ring cycles after the assertion ``ring_out_valid`` is low
       and ring words are ignored. The ring nodes keep their copies of the
       counters and status.
     - Words are ignored for up to 3 ring cycles after ``ring_rst_n``
       rises, while the synchronised reset falls. Traffic runs throughout
       with the reset configuration. A counter read returns the copy from
       before the reset until the second round trip renews it, within 10
       ring cycles of the rise.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lookups of one bucket back to back, or up to four cycles apart
     - The later lookup sees the earlier one's update through forwarding.
       The outcome is that of handling them one at a time in merge order.
       Copies on ports 0 and 2 merged in consecutive cycles give forward
       (and insert) for the first and drop (setting bit 2) for the second.
   * - Lookup and ager on one bucket
     - The lookup wins. The ager's visit is cancelled and repeated, so a
       lookup sees the bucket wholly before or wholly after an ager write.
   * - Lookup and ager on one bank, other buckets
     - The lookup takes the bank and the ager waits for a free cycle.
   * - Ager visit kept waiting for 64 cycles
     - The merge stops popping for at most 14 cycles, until the visit can
       no longer be cancelled. This hold (``ager_hold``) is internal, not a
       port. Every descriptor already popped still takes its lookup, so the
       hold is seen only as a short gap in the decisions, and it does not
       occur with random signatures.
   * - A copy whose age is ``WINDOW`` - 3 to ``WINDOW`` - 1 units
     - Either decision, as stated under Decisions.
   * - Equal timestamps on two ports
     - The lower port's descriptor is merged first, in every phase of the
       clocks and handshakes. Of two copies with no earlier copy stored, the
       lower port's is forwarded and the higher port's dropped.
   * - Equal timestamps on one port
     - Packet order.
   * - Timestamps across the wrap at 2^48
     - Order is kept, since times are compared modulo 2^48.
   * - A descriptor older than ``now`` (late)
     - Merged at once, counted in ``LATE_COUNT``, looked up with a negative
       age counted as zero. A late copy within the window is dropped, up to
       the lateness limit of the specification's Port absence and the
       watchdog section. A descriptor later than that may be forwarded
       although its copy lies within the window, or leave an entry that a
       later copy reads as young. The integration rule on stopped port
       clocks keeps lateness within the limit.
   * - ``now`` steps forward by more than 1,024 units
     - Lookups stop for 2,048 core cycles. After a step of 2^15 units or
       more the table is also cleared, so copies across the step are
       forwarded.
   * - Ring write during traffic
     - The old value holds until the new one reaches the domain, at most 8
       ring cycles after the node stores it. Packets around that moment may
       see either value, and the order is free. A packet whose beats
       straddle a change of ``MASK_CTRL`` may be masked partly under each
       setting and will then not match its copies.
   * - Two ring writes to one register less than 8 ring cycles apart
     - The register ends with the later value. The domain may never see the
       earlier one.
   * - ``PORT_ENABLE`` bit cleared during traffic
     - The port stops holding the merge. Its queued and later descriptors
       still take part by age, its credits return, and nothing is dropped.
   * - ``dec_ready`` low
     - Decisions wait in the 8-entry decision queue and the merge stops
       when 8 results are outstanding. Nothing is lost. The merge queues,
       then the partitions' queues fill and ``in_ready`` falls. The
       watchdog of a port with a queued descriptor does not count.
   * - Credits at zero
     - The partition holds its descriptors in its 128-entry queue and
       ``wmark_time`` stops at the next unsent descriptor's timestamp.
       Nothing is lost.
   * - ``desc_valid`` and ``desc_credit`` in one cycle
     - The credit count is unchanged.
   * - Read of the queue row being written
     - Cannot happen. The core side reads a row only after the write
       pointer that covers it has crossed, and the port side writes a row
       only after the returned read pointer shows it read.
   * - Read and write of one table row at one edge
     - Happens for a lookup four cycles behind another on the same bucket.
       The read data of the written way is replaced by the forwarded
       update and never used.
   * - Ring access to a domain in reset
     - A write is held by the ring node and reaches the domain after the
       reset. A read of a counter or status gives what Behaviour at reset
       states.
