=====================================
Sweetgale-FAC Interface Specification
=====================================

1. Levels and instances
=======================

Sweetgale-FAC is one ring stop of the accelerator's accumulate ring. The top
level ``fac_top`` holds the ring stop, the configuration node, four hardened
bank partitions ``u_bank0`` to ``u_bank3`` (module ``fac_bank``), one DRAM
partition ``u_dram`` (module ``fac_dram``) and the DRAM PHY ``u_phy`` (module
``dram_phy``, a black box). All sizes used below are defined once in the
package ``fac_pkg``.

Every level has two clocks at most and one reset for each clock. The following
table gives them.

============= =============== ============= =======================================
Clock         Reset           Period (func) Logic
============= =============== ============= =======================================
``clk``       ``rst_n``       0.9375 ns     everything but the configuration node
``cfg_clk``   ``cfg_rst_n``   5.0 ns        configuration node in ``fac_top``
============= =============== ============= =======================================

Both resets are active low, asserted asynchronously and released through the
reset synchroniser of each level (``fac_reset_sync``). The synchroniser is
followed by two flip-flops without asynchronous clear, and every other register
is reset synchronously from the second of them. A reset therefore takes effect
at the third rising edge after it is asserted and is released at the fourth
rising edge after the pin rises. The minimum reset pulse is one clock period.
In ``test_mode`` the synchronised resets are forced inactive.

2. Top-level ports
==================

The top-level ports are listed below. Ring ports are registered within the
edge channels. Directions are seen from ``fac_top``.

=================== ===== ======= =========== ====================================
Port                Dir   Width   Clock       Function
=================== ===== ======= =========== ====================================
``clk``             in    1                   main clock, also the PHY's DFI clock
``cfg_clk``         in    1                   configuration ring clock
``rst_n``           in    1       async       reset of the ``clk`` domain
``cfg_rst_n``       in    1       async       reset of the ``cfg_clk`` domain
``ring_in_valid``   in    1       ``clk``     a flit is on ``ring_in_flit``
``ring_in_flit``    in    288     ``clk``     inbound flit
``ring_in_credit``  out   4       ``clk``     one buffer freed, one bit per class
``ring_out_valid``  out   1       ``clk``     a flit is on ``ring_out_flit``
``ring_out_flit``   out   288     ``clk``     outbound flit
``ring_out_credit`` in    4       ``clk``     one downstream buffer freed, per class
``cfg_in_valid``    in    1       ``cfg_clk`` configuration word valid
``cfg_in_data``     in    16      ``cfg_clk`` configuration word
``cfg_out_valid``   out   1       ``cfg_clk`` configuration word valid
``cfg_out_data``    out   16      ``cfg_clk`` configuration word
``scan_en``         in    1       both        scan shift enable
``test_mode``       in    1       static      test mode, resets forced inactive
``scan_in``         in    24      ``clk``     scan chain inputs
``scan_out``        out   24      ``clk``     scan chain outputs
=================== ===== ======= =========== ====================================

Scan chains 0 to 15 belong to the banks (four each, bank 0 first), chains 16 to
19 to the DRAM partition, chains 20 to 22 to the top's ``clk`` registers and
chain 23 to the top's ``cfg_clk`` registers. ``scan_in[23]`` and
``scan_out[23]`` are therefore timed against ``cfg_clk`` in shift mode.
``scan_en`` reaches the scan registers and clock gates of both clocks, and in
test both clocks must be driven in phase from one source (Sweetgale-FAC
Integration Notes, section 8.1).

3. Flit format
==============

A flit is 288 bits: a 32-bit header and eight 32-bit lanes. Lane ``i`` occupies
bits ``[32*i+31:32*i]``. The header fields are given below.

=========== ============ ===================================================
Field       Bits         Meaning
=========== ============ ===================================================
type        [287:286]    0 accumulate, 1 read-and-clear request, 2 response
destination [285:283]    node ID of the ring stop that consumes the flit
lane mask   [282:275]    lanes to add (accumulate); all ones in a response
line        [274:256]    line address, 32-byte lines (16 MiB per channel)
=========== ============ ===================================================

An accumulate adds lane ``i`` into the line when mask bit ``i`` is set. Adds
wrap in two's complement. A read-and-clear request names its requester in
lane 0 bits [2:0]; its other lanes and its mask are ignored. The requester may
be any node, this stop included, and the response always leaves on
``ring_out_flit``. The response carries type 2, the requester as destination,
mask ``8'hff``, the line address of the request and the line's value before it
was cleared. Type 3 is reserved. A flit of type 3 addressed to this node is
dropped and counted in ``DROP_COUNT``, and so is a response addressed to this
node, because a cache never consumes responses, and a response whose
destination no node can hold (section 3.2). A requester must therefore
take every response addressed to its ID before the response reaches the stop
that holds that ID. A flit of type 3 addressed to another node is forwarded as
a transit request.

3.1 Bank selection
------------------

The bank of a line is the XOR fold of the line address into two bits::

    bank = line[1:0] ^ line[3:2] ^ ... ^ line[17:16] ^ {1'b0, line[18]}

Within a bank the set index is ``line[8:2]`` and the tag ``line[18:9]``.
``fac_pkg::line_of`` rebuilds the line address from bank, set and tag.

3.2 Credit classes
------------------

Each ring link carries four credit classes, each with its own input buffer of
``RING_FIFO_DEPTH`` (6) flits at the receiver and its own credit bit. The
class of a flit follows from its type and destination.

======== ================= ====================================================
Bit      Class             Flits
======== ================= ====================================================
0        local             requests whose destination is the receiving stop
1        transit           requests that pass through the receiving stop
2        response          responses whose destination is at or above the
                           receiving stop's node ID
3        wrapping response responses whose destination is below the receiving
                           stop's node ID
======== ================= ====================================================

Node IDs must rise along the ring in the direction of flow, except on one
link, the dateline, on which the receiver holds the lowest ID. A ring of one
node is its own next node. The sender chooses the class by comparing the
destination with the receiver's node ID, which it holds in
``NEXT_NODE_ID``. The receiver places each flit by the same comparison with
``NODE_ID``, so the two registers must agree around the ring. A buffered flit
keeps the class in which it arrived, so the two registers may change only
while the ring is idle. Separate local and transit buffers keep a request for
a busy bank from holding pass-through traffic.

A stop with node ID *j* and next node *k* sends a response for destination
*t* as follows. A response for which no node can exist is dropped, forwarded
ones on arrival and local ones from the head of the local responses, and is
counted in ``DROP_COUNT``.

============== ======================== ========================= ===========
Link           Wrapping response (3)    Response (2)              Dropped
============== ======================== ========================= ===========
*k* > *j*      *t* ≤ *j*                *t* ≥ *k*                 *j* < *t* < *k*
dateline       never                    *k* ≤ *t* ≤ *j*           otherwise
============== ======================== ========================= ===========

A wrapping response therefore becomes a response only on the dateline, and no
response ever changes back, because it crosses the dateline at most once. The
buffers of the two response classes wait on one another in one direction only,
so neither class can deadlock while requesters take their responses, at
whatever pace, and a stop sends a new response with one credit of its class,
like a forwarded one.

A credit bit is a one-cycle pulse that returns one buffer entry of its class.
A sender may send a flit of a class only while it holds a credit of that class.
After ``rst_n`` every receiver returns its full count of each class, one pulse
a cycle, and the sender's counters start at zero. A receiver returns its first
credit no earlier than the cycle after the fourth rising edge of ``clk`` after
``rst_n`` rises.

Requests have no dateline. A requester injects a new request only while it
holds at least two credits of its class, and it may forward a request with the
last one, so at least one request buffer of each class stays free around the
ring. ``fac_top`` injects only responses and forwards requests with one
credit.

4. Ring stop
============

4.1 Pipeline
------------

An inbound flit is registered at the west edge, written to the buffer of its
class and, when that buffer is empty, passed on in the same cycle. A transit
request or a forwarded response then passes the ring-stop register and the
east edge register. A flit that meets no back-pressure leaves on
``ring_out_flit`` three cycles after it arrived on ``ring_in_flit``.

A local request is moved to the eject buffer of its bank. The flit taken from
the local buffer is registered once in the ring stop and written to its eject
buffer in the next cycle, and the eject buffer counts it from the cycle in
which it was taken. Each bank has an eject buffer of ``EJECT_DEPTH`` (6)
flits, which sends each flit to the bank as two beats. A local request that
meets no back-pressure has its first beat on the bank's ``eject_valid`` four
cycles after it arrived on ``ring_in_flit``. When a bank's eject buffer is
full, the local buffer's head waits.
Only local traffic waits: transit requests and responses are not held. With
random line addresses and lines resident, the local buffer accepts one flit a
cycle.

4.2 Responses
-------------

Each bank holds ``RESP_CREDITS`` (1) response credit, which reserves an entry
of the ring stop's response buffer. A bank issues a read-and-clear only while
it holds that credit. The bank's response enters the response buffer, and the
entry is returned to the bank one cycle after the east merge has granted or
dropped the response, because nothing after the grant can stall.

4.3 East merge
--------------

The east output takes one flit a cycle from four sources: the transit buffer,
the response buffer, the wrapping response buffer and the local responses. A
forwarded flit leaves in the class of its buffer, except that a wrapping
response leaves as a response on the dateline. A local response is taken from
the four banks' entries by round-robin, and the picked bank keeps the head
until its response leaves. The class of a local response follows from its
requester (section 3.2), and one that no node can hold is dropped from the
head without taking an output cycle. A source can send when the stop holds
one credit of the class in which its flit leaves.

For each response class a preference flag chooses between the forwarded
responses and the local response while both wait for that class, and only the
preferred side may take the class's credits. A grant of the class to a
forwarded response hands the preference to the local response, and a grant to
the local response hands it back. A side with nothing waiting for the class
never holds the other back. The output register takes the sources that can
send by round-robin, from a pointer that moves just past each granted source.

4.4 Wait bound
--------------

The local response at the head of the local responses waits for at most one
grant of its class to a forwarded response. From then on no other source
takes a credit of its class, and it leaves within three cycles of holding
one. It therefore leaves by the second credit of its class that returns
after it reached the head, whatever the pace at which the downstream stop
returns credits. A bank's response reaches the head after at most three other banks'
responses. A forwarded response waits for at most one local response of its
class in the same way, and a transit request waits only for credits of its own
class and at most three cycles of arbitration.

A local request waits behind the local buffer's head, which waits for its own
bank's eject buffer. A bank stops accepting while a read-and-clear at the head
of its ingress queue waits for a fill or for its response entry, so a local
request can wait for several DRAM round trips, one for each read-and-clear of
an uncached line ahead of it, for any bank, and for the wait bound of the
response ahead of each read-and-clear.

5. Bank partition
=================

5.1 Ports
---------

The bank's ports are listed below. All but ``clk``, ``rst_n`` and the test
ports are registered inside the bank, and all of them are placed on M4 on the
bank's east edge.

================= ===== ======= ===============================================
Port              Dir   Width   Function
================= ===== ======= ===============================================
``clk``           in    1       clock
``rst_n``         in    1       reset, synchronised in the bank
``scan_en``       in    1       scan shift enable
``test_mode``     in    1       test mode
``scan_in``       in    4       scan chain inputs
``scan_out``      out   4       scan chain outputs
``eject_valid``   in    1       beat of an ejected flit
``eject_data``    in    144     beat data
``eject_credit``  out   1       one ingress entry freed
``resp_valid``    out   1       beat of a read-and-clear response
``resp_data``     out   144     beat data
``resp_credit``   in    1       one response buffer entry reserved for the bank
``miss_valid``    out   1       beat of a miss record
``miss_data``     out   144     beat data
``miss_credit``   in    1       one miss record slot freed in ``fac_dram``
``fill_valid``    in    1       beat of a fill
``fill_data``     in    144     beat data
================= ===== ======= ===============================================

5.2 Beats
---------

Every bank link carries a flit or a line as two beats on consecutive cycles,
with its valid high in both. Beat 0 carries header bits [15:0] in bits
[143:128] and lanes 0 to 3 in bits [127:0]. Beat 1 carries header bits [31:16]
and lanes 4 to 7. For a flit the header is the flit header. For a miss record
and a fill it is given in section 6.2.

5.3 Credits
-----------

After its reset and its tag sweep of 128 cycles, the bank returns
``INGRESS_DEPTH`` eject credits, one a cycle. ``fac_top`` returns one response
credit to each bank after reset, and ``fac_dram`` returns ``MISS_CREDITS``
miss credits to each bank. A fill has no credit: the bank accepts a fill in
any cycle, and it holds two fills while they wait for their slots. A credit
pulse that arrives while the receiver is still in reset is lost, so every
sender of credits returns its first credits only after the receiver's reset
has ended (both sides share ``rst_n``).

5.4 Operation
-------------

The bank is a two-way set-associative write-back cache of 128 sets of 256-bit
lines. It issues one operation (accumulate, fill or read-and-clear) in each
two-cycle slot, in the schedule of the plan's bank pipeline. A fill takes the
next slot ahead of the ingress queue. Operations from the ingress queue issue
in the order in which they arrived.

An accumulate that hits adds its masked lanes into the line. An accumulate
that misses chooses a victim way that is not fill-pending, preferring the
least recently used way. It takes a free token, writes the new tag with dirty
and fill-pending set, stores its addends as the line's value, and sends one
miss record. An accumulate to a line that is fill-pending adds into it like a
hit. A fill adds the returned line into the pending line, clears fill-pending
and frees its token. A fill does not change the LRU state. Every accumulate and
read-and-clear makes its way the most recently used, hit or miss, unless it is
held for replay (see below). An invalid way counts as least recently used.

A read-and-clear that hits returns the line's value in a response, and the
line becomes zero and stays dirty. A read-and-clear that misses is handled as
an accumulate with an empty mask that misses, and it stays at the head of the
queue until its fill has been added. The line stays allocated and is evicted
only by a later miss.

An operation stays at the head of the queue and is issued again in a later
slot when it is a read-and-clear to a fill-pending line, a read-and-clear
without a response credit, a miss with no free token, a miss whose set has
both ways fill-pending, or a miss without a miss credit.

6. DRAM partition
=================

6.1 Ports
---------

The DRAM partition's ports are listed below. ``N`` is the bank number 0 to 3.

======================= ===== ======= ==========================================
Port                    Dir   Width   Function
======================= ===== ======= ==========================================
``clk``                 in    1       clock
``rst_n``               in    1       reset, synchronised in the partition
``scan_en``             in    1       scan shift enable
``test_mode``           in    1       test mode
``scan_in``             in    4       scan chain inputs
``scan_out``            out   4       scan chain outputs
``dram_cfg``            in    91      DRAM timing, ``fac_pkg::dram_cfg_t``,
                                      changes when a configuration copy is
                                      applied
``cfg_ready``           in    1       the configuration copy is complete, rises
                                      when the first copy after ``rst_n`` is
                                      applied
``dram_ready``          out   1       DRAM initialisation is complete
``miss_event``          out   1       one miss record left its staging entry
``bankN_miss_valid``    in    1       beat of a miss record from bank N
``bankN_miss_data``     in    144     beat data
``bankN_miss_credit``   out   1       one record slot freed for bank N
``bankN_fill_valid``    out   1       beat of a fill to bank N
``bankN_fill_data``     out   144     beat data
``dfi_init_start``      out   1       DFI initialisation request
``dfi_init_complete``   in    1       DFI initialisation done
``dfi_cs``              out   1       a command is on ``dfi_cmd``
``dfi_cmd``             out   3       ``fac_pkg::dfi_cmd_t``
``dfi_bank``            out   4       DRAM bank
``dfi_address``         out   10      row (activate) or column (read, write)
``dfi_wrdata_en``       out   1       write data beat
``dfi_wrdata``          out   128     write data
``dfi_rddata_en``       out   1       read data expected
``dfi_rddata_valid``    in    1       read data beat
``dfi_rddata``          in    128     read data
======================= ===== ======= ==========================================

6.2 Miss records and fills
--------------------------

A miss record has a 32-bit header, followed in its beats by the victim's data
(zero for a clean victim).

============ ======== ================================================
Field        Bits     Meaning
============ ======== ================================================
dirty        31       the victim is dirty and must be written
token        [30:28]  the bank's token for this miss
set          [27:21]  set index of the miss line and of the victim
tag          [20:11]  tag of the miss line
victim tag   [10:1]   tag of the victim
============ ======== ================================================

Header bit 0 is zero. The bank of a record is the port at which it arrives.
A fill carries its token in header bits [2:0] and the line read from DRAM in
its lanes. The other fill header bits are zero and are ignored.

6.3 DRAM mapping and commands
-----------------------------

A line address maps to the DRAM as bank ``line[3:0]``, column ``line[9:4]``
and row ``line[18:10]``. Each record becomes, in order, an activate and a write
with auto-precharge of the victim when it is dirty, then an activate and a read
with auto-precharge of the miss line. The command stream is in order, one
command a cycle at most.

Write data is sent on ``dfi_wrdata`` with ``dfi_wrdata_en`` as two beats,
``DFI_WRDATA_LAG`` (2) and 3 cycles after the write command, lanes 0 to 3
first. ``dfi_rddata_en`` is high ``DFI_RDDATA_LAG`` (2) and 3 cycles after a
read command. The PHY returns the two beats of each read in order with
``dfi_rddata_valid``, lanes 0 to 3 first, 8 and 9 cycles after the read
command. The partition takes them in any cycle, so it does not rely on that
latency. ``dfi_address[9]`` is zero on an activate, since rows are 9 bits.

The read for token ``t`` of a bank is not issued until that record's write
command and both of its data beats have been sent, or, for a clean victim,
until every earlier record from that bank has reached that point. A write has
been sent in the cycle after its second data beat. Because the stream is in
order, the partition meets the rule by holding every read while a write data
beat is still pending.

6.4 Timing
----------

Each timing is a configuration register, in ``clk`` cycles, and is the least
number of cycles between the two commands named.

=============== =================================================
Register        Interval
=============== =================================================
``T_RCD``       activate to read or write, same bank
``T_RC``        activate to activate, same bank
``T_RDA_ACT``   read with auto-precharge to activate, same bank
``T_WRA_ACT``   write with auto-precharge to activate, same bank
``T_RRD``       activate to activate, different banks
``T_WTR``       write to read
``T_RTW``       read to write
``T_RFC``       refresh to any command
``T_RP``        precharge-all to any command
``T_REFI``      refresh interval
=============== =================================================

Reads and writes are at least two cycles apart. Timing registers may be
written at any time. Each interval is counted with the value in force at the
command that starts it, and each refresh interval with the value in force when
the previous one ends. A setting is legal when every timing register other
than ``T_REFI`` holds at least its reset value, which is the LPDDR5X minimum at
this clock, and ``T_REFI`` lies between 2 x (``T_RFC`` + 300) and its reset
value.

An all-bank refresh is issued every ``T_REFI`` cycles while refresh is enabled,
once every DRAM bank is closed, meaning ``T_RC`` after its last activate and
``T_RDA_ACT`` or ``T_WRA_ACT`` after its last read or write. Commands wait
behind it. At most one refresh is owed at a time, which holds at every legal
setting. While ``CONTROL[0]`` is clear no refresh is issued, and the first
falls due ``T_REFI`` cycles after the copy that sets it again is applied. The
PHY requires a refresh at least every nine refresh intervals, which allows
eight postponed refreshes, so ``CONTROL[0]`` must not be clear at any time more
than seven intervals after the last refresh.

6.5 Initialisation
------------------

After ``rst_n`` the partition waits for ``cfg_ready``, raises
``dfi_init_start`` until ``dfi_init_complete`` is seen (the PHY raises it 16
cycles after the request and holds it, so after a reset of the partition alone
it can still be high; the partition takes it only from the fourth cycle of its
request, one round trip through the PHY and both port registers), waits ``T_RFC``,
issues a precharge-all, waits ``T_RP``, issues an all-bank refresh, waits
``T_RFC`` and raises ``dram_ready``. Fills and miss credits start only then.

7. Configuration ring
=====================

7.1 Packets
-----------

The configuration ring is a 16-bit daisy chain with a valid bit and no
back-pressure. Every node passes each word on after one ``cfg_clk`` cycle. A
packet is two words on consecutive cycles, a header and a data word, and
packets are separated by at least one cycle with valid low.

============ ========= ===============================================
Field        Bits      Meaning
============ ========= ===============================================
operation    [15:14]   1 write, 2 read, 3 done
hops         [13:11]   nodes to pass before the addressed one
register     [7:0]     register address
============ ========= ===============================================

A node decrements the hop count of a write or read whose hop count is not
zero. A write or read with a hop count of zero is for this node: a write sets
the register, a read replaces the data word with the register's value, and the
operation becomes done. Done packets pass unchanged. A write to a read-only or
absent address is ignored and starts no transfer, and a read of an absent
address returns zero.

7.2 Registers
-------------

The registers are listed below. Timing registers are described in section 6.4.
A write takes only the bits of a register's field, and the other bits read as
zero.

========= ================== ====== ===================================
Address   Name               Reset  Function
========= ================== ====== ===================================
0x00      ``NODE_ID``        0      [2:0] this stop's ring node
0x01      ``NEXT_NODE_ID``   1      [2:0] the downstream stop's node
0x02      ``CONTROL``        1      [0] refresh enable
0x03      ``T_RCD``          20     [7:0]
0x04      ``T_RC``           64     [7:0]
0x05      ``T_RDA_ACT``      34     [7:0]
0x06      ``T_WRA_ACT``      68     [7:0]
0x07      ``T_RRD``          6      [7:0]
0x08      ``T_WTR``          11     [7:0]
0x09      ``T_RTW``          8      [7:0]
0x0a      ``T_RFC``          299    [9:0]
0x0b      ``T_REFI``         4166   [15:0]
0x0c      ``T_RP``           23     [7:0]
0x10      ``ACC_COUNT``      0      accumulates ejected, read only
0x11      ``RDC_COUNT``      0      read-and-clears ejected, read only
0x12      ``MISS_COUNT``     0      miss records accepted, read only
0x13      ``DROP_COUNT``     0      flits dropped, read only
0x14      ``STATUS``         0      [0] copy complete, [1] DRAM ready
========= ================== ====== ===================================

Counters are 16 bits and wrap. A read takes the register's value as its
header passes the node. A status read returns the latest snapshot that has
crossed from the ``clk`` side. The snapshot is taken when the status request
rises and is held until the acknowledge is seen, so a status read is between
three and twelve ``cfg_clk`` periods old, except while either reset is asserted
and for thirteen ``cfg_clk`` periods after it.

7.3 Crossing
------------

A write sets a changed flag and the written flag of its register. The
written flags are cleared only by ``cfg_rst_n``. While the changed flag is set
and no transfer is in progress, the node clears it, copies all writable
registers with their written flags into a transfer register and raises a
request. The ``clk`` side takes the copy once it has seen the request through
a two-stage synchroniser, confirms three cycles later that the request is
still high, applies the registers whose written flag is set and raises its
acknowledge. It keeps its copy of the other registers. The node drops the
request once it has seen the acknowledge, and a new transfer starts once the
acknowledge has fallen. Writes that arrive during a transfer are carried by
the next one. The request is low during either reset, and the ``clk`` side
takes no copy while it is in reset.

After ``rst_n`` the ``clk`` side starts from the reset values and raises
``copy needed``, which the node sees through a synchroniser and answers with a
transfer. A register that has not been written since ``cfg_rst_n`` holds its
reset value in the node, so this copy leaves the ``clk`` side equal to the
node in every register. Until it is applied, ``STATUS[0]`` is clear, the ring
stop grants no credit and the DRAM partition does not start. Status counters
cross in the other direction by the same handshake.

8. Resets
=========

8.1 rst_n alone
---------------

``rst_n`` is the chip's reset of the ``clk`` domain and is shared with the
neighbouring ring stops. While it is asserted, ``ring_in_credit`` and
``ring_out_valid`` are low, every bank link is idle, ``dfi_cs``,
``dfi_wrdata_en``, ``dfi_rddata_en`` and ``dfi_init_start`` are low, and the
configuration node keeps running. The reset clears the ring stop, the banks
(their tags are swept invalid over 128 cycles), the DRAM partition and the four
counters, and dirty lines are lost. After it the ``clk`` side fetches a fresh
configuration copy, then the ring stop returns its full credit count for each
class and the DRAM partition initialises the DRAM (section 6.5).

DRAM contents survive ``rst_n`` when it is shorter than the refresh
postponement allowance of eight refresh intervals, less the initialisation
time. A reset between a write command and its data beats can leave that line
wrong in DRAM.

8.2 cfg_rst_n alone
-------------------

``cfg_rst_n`` returns the configuration node to its reset values and clears
every written flag, with ``cfg_out_valid`` low while it is asserted. The
``clk`` side keeps its copies, and ring traffic goes on. A write whose
transfer is in progress when the reset takes effect is either applied or
lost. After the reset, a value in force on the ``clk`` side changes only when
its own register is written, so the registers can be rewritten one at a time
and in any order while traffic flows. Until a register is rewritten, a read of
it returns its reset value and not the value in force. Software must rewrite
every register after a configuration reset, because the next ``rst_n`` brings
the node's values into force.

9. Where requests meet
======================

The outcome of requests that meet on one address or resource is given below.

================================== ============================================
Case                               Outcome
================================== ============================================
same-line operations in            executed in arrival order, the second taking
consecutive bank slots             the first's sum by forwarding
read-and-clear against accumulate  in arrival order at the bank; the response
                                   holds exactly the accumulates ahead of it
fill against accumulate            the accumulate adds into the pending line;
                                   the fill adds the DRAM value; order is free
miss evicting the line written     the victim is taken from the sum register
in the previous slot
all tokens of a bank outstanding   a miss waits at the queue head until a fill
                                   frees a token; hits behind it wait too
both ways fill-pending             a miss to that set waits at the queue head
miss records of two banks          round-robin between banks; each bank's
at the arbiter                     records stay in order
refresh against commands           the refresh waits for open banks to close;
                                   later commands wait for ``T_RFC``
response against forwarded flit    each needs one credit of its class; the
at the east output                 class's credits alternate between the two
                                   while both wait, and the output takes the
                                   sources that can send by round-robin
a full eject buffer                local requests wait; transit and response
                                   traffic does not
configuration write against a      in chain order; the read returns the
status read                        latest status snapshot
================================== ============================================
