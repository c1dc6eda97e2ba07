==================================
Sweetgale-FAC Protocol Model Check
==================================

1. Models
=========

The miss, eviction, fill and token protocol and the ring's response flow
control are checked in four Murphi models with rumur. The first two were
checked before the bank and DRAM RTL was written. The other two check the
response classes, the dateline and the east merge of the Sweetgale-FAC
Interface Specification (sections 3.2, 4.3 and 4.4), once around a ring of
stops and once at a single stop whose neighbours send and free entries at any
pace. The message and pipeline models use the rules of the Interface
Specification (sections 3.2, 4, 5.4, 6.3 and 9) and the bank slot schedule of
the Sweetgale-FAC Implementation Plan (section 5.2). Line values are abstract.
Every accumulate adds one, modulo ``VALUES``, and a ghost total per line
counts the accumulates that the bank has applied in arrival order, less those
returned by read-and-clears.

The contents of the four models are listed below.

=============== ==============================================================
Model           Contents
=============== ==============================================================
``message.m``   ring stops with local, transit and response buffers, one
                requester per stop, bank operations as atomic steps, token
                table, miss records, DRAM record slots, an in-order command
                stream whose write data lags its command, and the fill buffer
``pipeline.m``  one bank cycle by cycle with the tag and state of two ways,
                the data array, token table, ingress head with replay, sum
                register, forwarding to the next slot's read and victim read,
                and the fill port
``ring.m``      both response classes of a ring of stops cycle by cycle, with
                each stop's response and wrapping response buffers and
                credits, a queue of local responses for any node, the sending
                class and drop rules, the preference flags, the round-robin
                output, and a requester at each node that takes its responses
                at any pace
``stop.m``      the east merge of one stop cycle by cycle, with both response
                buffers, the banks' local response entries and their
                round-robin, a transit request, an upstream that sends
                whenever it holds a credit and a downstream that frees
                entries of each class at any pace
=============== ==============================================================

The message model keeps one response class with the two-credit injection rule,
which is free of deadlock by itself, so its results do not depend on the
dateline. The response classes are checked in ``ring.m`` and ``stop.m``.

The properties are checked as follows. A message or credit that the receiving
state does not expect stops the message model with an error.

=============== =========== ===================================================
Property        Model       Check
=============== =========== ===================================================
ownership       message     A line's value has at most one owner, which is a
                            resident line that is not fill-pending, an
                            eviction whose data is not yet sent, or a fill not
                            yet added. With none of them, DRAM holds it.
data            message     The resident value plus the owner's value equals
                            the ghost total of every line in every state.
data            pipeline    A victim's data and a response equal the ghost
                            total, also when the previous slot wrote that set
                            and way.
read-and-clear  both        A response holds exactly the accumulates ahead of
                            it in arrival order.
order           message     No line is read from DRAM while write data of its
                            eviction is still queued.
deadlock        message     Every reachable state has a transition that
                            changes it.
deadlock        ring        While a response is buffered or waits to leave,
                            some stop can send it, drop it or hand it to its
                            requester, and from every state the ring can
                            drain (a liveness property).
credits         ring        A stop's credits of a class and the flits of that
                            class buffered at the next stop make up the
                            receiver's entries, and every response arrives in
                            the buffer of the class that its sender spent.
wait bound      ring, stop  A local response at the head of the local
                            responses sees at most one grant of its class to
                            a forwarded response. Before and after that
                            grant it loses the merge in at most
                            ``ARBITRATION`` (3) cycles in which the stop
                            holds a credit of its class.
forward bound   stop        A forwarded response at the head of its buffer
                            sees at most one grant of its class to a local
                            response.
transit grant   stop        A transit request loses the merge in at most
                            ``ARBITRATION`` (3) cycles in a row.
=============== =========== ===================================================

In ``pipeline.m`` an operation issued at edge e is decided at e+1 (tag
compare, tag write, data read), loads the sum register at e+2 and writes the
data SRAM at e+4. The next slot's read at e+3 takes the sum register when it
addresses the same set and way. The data property is checked where a value
leaves the bank (a response or a victim), because a wrong value in the array
always reaches one of them on some later path.

The east merge of ``ring.m`` and ``stop.m`` follows section 4.3 of the
Interface Specification. Its four sources are the transit buffer, the
response buffer, the wrapping response buffer and the local responses, taken
by round-robin from a pointer that moves just past each granted source. A
source requests when the stop holds a credit of the class in which its flit
leaves and, for a response, when the preference flag of that class lets its
side take the credit. A transit request always holds a credit of its own
class, because the transit and local classes do not share the response
credits. A local response whose destination no node can hold is dropped in
the cycle in which it reaches the head of the local responses. The drop
moves the bank pointer past it and changes neither the preference flags nor
the output pointer.

In ``ring.m`` node IDs rise from stop 0, and the link from the last stop to
stop 0 is the dateline. The requester of each node takes the responses for it
from the head of that node's response buffer, in any cycle or in none, so a
slow requester holds its buffer entries and the credits of the stop upstream
for as long as it likes. At a node whose requester is not slow the responses
for it are taken on arrival, as a ``fac_top`` stop drops a response addressed
to it. A local response may be for any destination from 0 to the highest ID,
the stop's own ID included. With the IDs 1 and 3 these include 0, below the
lowest ID, and 2, between the two.

In ``stop.m`` the upstream may send a forwarded response of either class in
any cycle in which it holds a credit of this stop, and the downstream may
return a credit of each class in any cycle in which it holds an entry of that
class, arbitrarily far apart or never. At the dateline every response that
arrives in the response class is addressed to this node or to no node and is
dropped, so only the wrapping class is buffered there and every response
leaves in the response class.

The wait bound is counted in credits and cycles of arbitration, so it holds
for a downstream of any pace. Its counter restarts at the one forwarded grant
of the class, and it counts the cycles in which the stop holds a credit of
the class while the local response is not granted. A local response therefore
leaves with a credit that it found held or with the first or second credit of
its class that returns while it is at the head. With ``FIRST`` at 0 the count
starts when the response last reached the head, and with ``FIRST`` at 1 when
it first did. The merge as specified holds the pick until the response
leaves, so the two agree there, and the runs count from the first time
(section 4).

2. Sizes and results
====================

Each model runs at the smallest size at which requests collide. The message
model runs in two sizes, one for the DRAM ordering and one for the ring.

========================= ============== ============== ==============
Constant                  message memory message ring   pipeline
========================= ============== ============== ==============
ring stops                1              2              none
banks per stop            1              1              1
sets                      1              1              1
lines per set             3              1              3
tokens                    2              1              2
ring buffer per class     2              2              none
ingress queue             1              1              head only
miss record slots         1              1              1
write data queue          1              1              none
values per line           2              1 (no data)    2
accumulates injected      yes            no             yes
========================= ============== ============== ==============

The ring runs use the sizes below. Three stops are the fewest on which a
stop that is not at the dateline forwards a wrapping response as a wrapping
response and a response as a response, and one entry a class fills every
buffer soonest. The two-stop runs add deeper buffers, a second local
response, IDs with gaps, a single slow requester and transit requests.

============================= ===== ====== ======= ===== ============ =======
Run                           Stops IDs    Entries Queue Slow         Transit
                                           a class       requesters
============================= ===== ====== ======= ===== ============ =======
``east_merge``                3     0 to 2 1       1     every stop   no
``east_merge_deep``           2     0, 1   3       2     every stop   no
``east_merge_gaps``           2     1, 3   3       2     every stop   no
``east_merge_slow_requester`` 2     0, 1   4       2     stop 1       no
``east_merge_transit``        2     0, 1   2       1     every stop   yes
``east_merge_one_node``       1     0      2       2     every stop   no
``response_no_dateline``      3     0 to 2 1       1     every stop   no
============================= ===== ====== ======= ===== ============ =======

The stop runs use the sizes below. Every run has two entries a class
downstream and two in each forwarded buffer, except ``pace_beyond_long_hold``,
which runs the earlier merge at the RTL's six entries with holds of 16 and
255 cycles and a downstream that frees an entry within ``PACE`` (256) cycles
of the last.

================================ ======== ===== ======= ===================
Run                              Dateline Banks Variant Wait counted from
================================ ======== ===== ======= ===================
``stop_any_pace``                no       2     0       first time at head
``stop_dateline``                yes      4     0       first time at head
``local_head_displaced``         no       2     6       first time at head
``forward_ignores_preference``   no       2     2       last time at head
``local_ignores_preference``     no       2     3       last time at head
``one_preference_flag``          no       2     5       last time at head
``transit_behind_forwards``      no       2     4       last time at head
``pace_beyond_long_hold``        no       1     1       the turn
================================ ======== ===== ======= ===================

The results of ``make -C model`` are given below. Times are for the checker
alone, with one thread, on a shared machine. Compiling the generated C of the
message model takes about three minutes per run and that of the pipeline
model about twenty seconds.

================================ ============ ========== ========= ==============================
Run                              Variant      States     Time (s)  Result
================================ ============ ========== ========= ==============================
``message_memory``               as specified 578,237    45        no error
``message_ring``                 as specified 78,336     4         no error
``pipeline``                     as specified 251,280    4         no error
``east_merge``                   as specified 408,880    107       no error
``east_merge_deep``              as specified 60,391     12        no error
``east_merge_gaps``              as specified 530,649    101       no error
``east_merge_slow_requester``    as specified 38,971     5         no error
``east_merge_transit``           as specified 12,983     6         no error
``east_merge_one_node``          as specified 9          0         no error
``stop_any_pace``                as specified 365,600    21        no error
``stop_dateline``                as specified 65,880     3         no error
``fill_before_eviction``         1            8,887      1         order assertion, section 5.1
``token_reuse``                  2            445        0         unexpected fill, section 5.2
``response_one_credit``          3            147,318    9         deadlock, section 5.3
``clear_forwards_value``         1            6,684      1         victim data, section 5.4
``victim_not_forwarded``         2            6,518      0         victim data, section 5.5
``response_no_dateline``         1            188        0         deadlock, section 5.3
``forward_ignores_preference``   2            16,461     1         wait bound, section 5.6
``local_ignores_preference``     3            66,097     2         forward bound, section 5.7
``one_preference_flag``          5            43,727     2         forward bound, section 5.8
``local_head_displaced``         6            8,247      0         wait bound, section 5.9
``pace_beyond_long_hold``        1            123,511    4         wait bound, section 5.10
``transit_behind_forwards``      4            12,631     0         transit grant, section 5.11
================================ ============ ========== ========= ==============================

The merge of the stop model sees a credit count only as zero or not and a
forwarded buffer only as empty or not. A downstream of any pace can return a
credit in the cycle after the last one is spent, and the upstream can refill a
two-entry buffer in the cycle in which its head leaves, so two entries give
every sequence of those that the RTL's six give. The earlier merge counts to
two credits, so ``pace_beyond_long_hold`` keeps six. With ``PACE`` at 255 it
passes (123,032 states), so its counterexample needs a downstream slower than
the long hold. ``ARBITRATION`` at 2 fails ``stop_any_pace``, because transit
and the wrapping class can take the output ahead of a local response that
holds a credit, and a forwarded response of its class that arrives then has
the preference and waits once more behind transit.

Larger sizes were tried and cut. The ring of three stops with two entries a
class did not finish in 300 s (more than 3,150,000 states seen), and with one
slow requester it finished with 1,561,370 states in 257 s, too close to the
limit for a run of ``make``. Three stops with the IDs 1, 3 and 5 did not
finish in 300 s (more than 3,030,000 states), and neither did three stops with
transit requests (more than 680,000 states). The stop model with three banks
did not finish in 300 s (more than 4,650,000 states), and neither did four
(more than 11,050,000), so four banks are checked at the dateline stop only,
where a local response has one class. Two banks at one stop of the message
model with two lines did not finish in 300 s (3,580,000 states seen), and
neither did its ring size with two lines per bank (3,570,000 states) or the
pipeline with two sets (17,930,000 states). The message model's ring size with
accumulates finished with 2,861,649 states in 149 s but made its
counterexample run take 262 s, so accumulates were left out of it.

3. What the models leave out
============================

The message model leaves out the following:

- arbitration between banks, because each stop has one bank,
- the eject buffer, which is folded into the ingress queue,
- beats, DRAM timing, refresh and initialisation (a record, a write and a
  fill are each one message),
- credit return latency (a freed entry is a credit at once),
- resets,
- data in the ring size, and requests that a requester sends to the other
  stop (each requester addresses its own stop, the longest path on a ring of
  two).

The ring model leaves out the following:

- the transit and local classes, whose flits are reduced to a transit
  request that always holds a credit of its own class, offered in the
  two-stop run ``east_merge_transit`` only,
- the four banks' entries and their round-robin, which are replaced by a
  queue of one or two local responses a stop (the stop model has the banks),
- the RTL's register stages on the credit and flit paths (a credit loop of two
  cycles against about six),
- the RTL's limit of one credit pulse a cycle, so two entries of a class
  freed in one cycle both return for the next,
- three stops with more than one entry a class, IDs with gaps on three stops,
  and rings of more than three stops (see section 2).

The stop model leaves out the following:

- the merges of the neighbouring stops, which send and free entries at any
  time within the rules of section 1,
- more than two banks at a stop that is not at the dateline (four at the
  dateline stop, see section 2),
- buffers deeper than two entries, which the merge cannot tell from two,
- a forwarded flit that passes the stop in its arrival cycle (the model
  offers it from the next cycle on),
- the bank's response timing, because a bank may fill its entry again in the
  cycle after its response left, sooner than the RTL can,
- forwarded responses dropped on arrival, which only return a credit
  upstream.

The pipeline model leaves out the following:

- a second set, so the set compare of the forwarding mux is not exercised,
- the DRAM, which is atomic (a miss writes its victim and reads its line at
  e+2, and the fill returns in any later cycle),
- the ingress queue behind its head and the ring,
- lane masks (one lane, addend one),
- resets and the tag sweep.

The message and pipeline models let a miss take any free token and any way
that is not fill-pending, so their results hold for LRU and for any other
choice.

4. Findings and decisions
=========================

No counterexample was found on the protocol as specified at the sizes of
section 2. Each broken rule of section 5 gives one.
The points below were found or decided while writing the models, and the
specification should state them.

============================ ==================================================
Point                        Decision or finding
============================ ==================================================
victim with one way invalid  The specification does not say. The models take
                             either way that is not fill-pending, and the
                             directed tests force the choice with a
                             fill-pending way. An invalid way should be taken
                             first.
dirty bit                    Every valid line is dirty, because a miss
                             allocates dirty and a read-and-clear leaves the
                             line dirty. A clean victim is therefore always an
                             invalid way.
reached the PHY              This means that both write data beats have been
                             sent, not only the write command. A read that
                             passes queued write data gives the counterexample
                             of section 5.1.
token release                The token is freed when the fill loads the sum
                             register (e+2). The fill reads the token table and
                             clears fill-pending at e+1.
token allocation             A miss takes only a token that is not outstanding.
                             A wrapping counter without that check gives the
                             race of section 5.2.
stalled operation            It is decided at e+1, writes neither tag nor data,
                             and is issued again in the next slot ahead of
                             later requests.
read-and-clear miss          It allocates with an empty mask, stays at the
                             head, and hits once its fill has been added.
fill after an accumulate     The fill takes the accumulate's sum by forwarding,
to a fill-pending line       and either order gives the same total.
response classes             With one response class, stops that send their
                             own responses with one credit deadlock the ring
                             (section 5.3). With the dateline the buffers of
                             the two classes wait on one another in one
                             direction only, and the ring checks find no
                             deadlock with one credit, for every buffer
                             occupancy and requesters of any pace.
sending class                The class that the sender spends always matches
                             the buffer that the receiver chooses, also with
                             gaps between the IDs and on a ring of one node. A
                             response changes class only from wrapping
                             response to response, on the dateline.
slow requester               A requester may keep its responses in its node's
                             response buffer for as long as it likes. The
                             stop upstream then has a downstream of this
                             design that returns no credit, and its local
                             responses still meet the wait bound.
preference flags             Without the flag on the forwarded side a stream
                             of forwarded responses takes every credit
                             (section 5.6), and without it on the local side
                             the local responses keep a forwarded response
                             waiting (section 5.7). One flag for both classes
                             lets a class that has no credits hold back the
                             other (section 5.8). A flag per class passes.
wait bound                   While a local response stays at the head, at
                             most one forwarded response of its class is
                             granted, and the local response then loses the
                             merge in at most three cycles in which the stop
                             holds a credit of its class. It therefore leaves
                             by the second credit of its class that returns
                             while it is at the head, for a downstream of any
                             pace. The three cycles go to transit and to the
                             other forwarded class, or to a forwarded response
                             of its own class that arrives while it waits. A
                             bound of two fails. Counted from the first cycle
                             in which it holds a credit of its class, without
                             a restart at the forwarded grant, it loses the
                             merge in at most five cycles, and a bound of four
                             fails.
head of the local responses  A pick among the banks made afresh in every
                             cycle lets a bank between the bank pointer and
                             the picked bank that fills its entry take the
                             head. The response that had the head then waits
                             for as long as the new head waits for credits of
                             its own class, and the credits of its class go
                             to forwarded responses meanwhile (section 5.9).
                             The bank pointer therefore stays on the picked
                             bank until its response is granted or dropped,
                             and the bound holds from the first time a
                             response reaches the head.
dropped local response       A local response that no node can hold is
                             dropped in the cycle in which it reaches the
                             head. It takes no output cycle and changes
                             neither the preference flags nor the output
                             pointer.
forwarded responses          A forwarded response at the head of its buffer
                             waits for at most one local response of its
                             class, on either side of the dateline.
transit requests             With the four sources in one round-robin, a
                             transit request loses the merge in at most three
                             cycles in a row, whatever the response load.
                             Granted only when no response can send, it waits
                             for as long as forwarded responses arrive
                             (section 5.11).
rules on the own credits     The earlier merge sees only its own credits and
                             has one response class, so every hold must end
                             to avoid the deadlock of section 5.3. A
                             downstream slower than the hold then starves the
                             local response whatever the hold's length
                             (section 5.10). With the dateline the classes
                             are free of deadlock by structure, so the merge
                             needs no hold and its bound is counted in
                             credits.
============================ ==================================================

5. Counterexamples as directed tests
====================================

Each counterexample below is written as a test at the ``fac_top`` ports.
Lines A (``19'h00a00``), B (``19'h01400``), C (``19'h01e00``) and X
(``19'h02200``) all map to bank 0, set 0, and line Y (``19'h00001``) maps to
bank 1, set 0. Accumulates use mask ``8'h01`` and the lane 0 value given, and
"wait" means until every miss has been filled (300 cycles are enough with the
reset timing registers). Every test ends by reading and clearing each line it
used and comparing the responses with the values given, and the PHY model
checks that every read returns the last data written.

In sections 5.3 and 5.6 to 5.11 the testbench is both neighbours, and
``NODE_ID`` and ``NEXT_NODE_ID`` are written to the values given before the
test starts. The upstream side sends each response in the class in which it
arrives at this node, and the downstream side files each response in the class
of its destination against ``NEXT_NODE_ID`` and checks that a credit of that
class was held. The merge has neither holds nor a turn, so a hold kept without
bound, a short hold behind a downstream slower than 16 cycles and transit
ahead of a forwarded response during the turn have no counterpart in it.

5.1 Fill before eviction
------------------------

The model's trace issues the read of a line while the write data of its
eviction is still queued. At the ports:

1. Accumulate A (1) and B (1), then wait.
2. Send accumulate C (1) and accumulate A (1) on consecutive cycles. C misses
   and evicts A. A misses and evicts B, because C is fill-pending.
3. On DFI, the read of A must follow both ``dfi_wrdata_en`` beats of the
   write of A.
4. Wait, then read and clear A, B and C. Expected: A 2, B 1, C 1.

5.2 Token reuse
---------------

The model's trace gives a second miss the token of an outstanding one, and the
first fill is then added into the second miss's line. At the ports:

1. Send twelve accumulates on consecutive cycles to twelve uncached lines of
   bank 0 with twelve different set indices, with lane 0 values 1 to 12.
2. Wait, then read and clear the twelve lines. Expected: each response holds
   its own line's value and no other.

5.3 Responses without the dateline
----------------------------------

The traces of ``response_one_credit`` (message model) and
``response_no_dateline`` (ring model) have one response class. Every stop
fills the next stop's response buffer with its own responses for the stop two
places on, each with the last credit, and no stop can forward. With the
wrapping class the same one-credit injection passes. At the ports, with
``NODE_ID`` 3 and ``NEXT_NODE_ID`` 4 (bench run ``response_one_credit``):

1. After reset, return one credit on ``ring_out_credit[2]`` and one on
   ``ring_out_credit[3]``, and hold the rest.
2. Accumulate A (1) and B (1) and wait. Then send a read-and-clear of A with
   requester 6 and one of B with requester 1.
3. Expected: the response for node 6 leaves in class 2 and the one for node 1
   in class 3, each on the one credit of its class, and each holds 1.
4. Send a response for node 5 in class 2 and one for node 2 in class 3 on
   ``ring_in``, then return one more credit of each class. Expected: each
   leaves in the class in which it arrived.

5.4 Read-and-clear forwarding its value
---------------------------------------

The model's trace forwards the value that a read-and-clear returned, and a
miss in the next slot evicts the line with that value, so the value is counted
twice. At the ports:

1. Accumulate A (5) and X (1), wait, then accumulate A (0) so that X is the
   least recently used way.
2. Accumulate B (1). B misses and evicts X.
3. While B is fill-pending, send on consecutive cycles a read-and-clear of
   A, accumulate A (3) and accumulate C (1). C's only victim is A.
4. Expected: the response holds 5, and the write of A on DFI carries 3 in
   lane 0.
5. Wait, then read and clear A, B, C and X. Expected: A 3, B 1, C 1, X 1.

5.5 Victim written in the previous slot
---------------------------------------

The model's trace evicts a line whose new value was still in the sum register.
At the ports:

1. Accumulate A (5) and X (1), wait, then accumulate A (0).
2. Accumulate B (1). B misses and evicts X.
3. While B is fill-pending, send accumulate A (3) and accumulate C (1) on
   consecutive cycles. C evicts A in the slot after A was written.
4. Expected: the write of A on DFI carries 8 in lane 0.
5. Wait, then read and clear A, B, C and X. Expected: A 8, B 1, C 1, X 1.

5.6 Forwarded responses past the preference
-------------------------------------------

The model's trace (``forward_ignores_preference``) lets forwarded responses
take the credits of their class while a local response waits with the
preference, so a forwarded stream takes every credit that returns. At the
ports, with ``NODE_ID`` 0 and ``NEXT_NODE_ID`` 1 (bench run
``response_starvation``):

1. Cache two lines in each bank, then send a read-and-clear to each of the
   eight lines on consecutive cycles with requester 3, so that every local
   response leaves in class 2.
2. From then on, return one class-2 credit every other cycle, and send a
   forwarded response for node 2 whenever the upstream side holds a class-2
   credit.
3. Expected: while local responses wait, no two forwarded responses leave one
   after the other, each local response leaves within 400 cycles of its
   request, every forwarded response leaves in order, and an accumulate to
   each bank is added afterwards.

5.7 Local responses past the preference
---------------------------------------

The model's trace (``local_ignores_preference``) lets local responses take
the credits of their class while a forwarded response waits with the
preference, so the banks' responses keep it waiting. At the ports, with
``NODE_ID`` 3 and ``NEXT_NODE_ID`` 4:

1. Cache sixteen lines, four in each bank. Hold the class-3 credits
   downstream, and send forwarded responses for node 2 until the block holds
   no class-3 credit.
2. Send a forwarded response for node 1, then read-and-clears of the sixteen
   lines on consecutive cycles with requester 2, so that every local response
   leaves in class 3.
3. Return one class-3 credit every 10 cycles. Expected: the forwarded
   response for node 1 leaves by the second credit, no two local responses
   leave one after the other while a forwarded response waits, and every
   forwarded response leaves in order.

5.8 One preference flag for both classes
----------------------------------------

The model's trace (``one_preference_flag``) keeps one flag for both response
classes. A forwarded response of class 2 waits while local responses of class
2 and forwarded responses of class 3 leave in turn, because each class-3
grant hands the one flag to the local side. At the ports, with ``NODE_ID`` 3
and ``NEXT_NODE_ID`` 4 (bench run ``response_classes_apart``):

1. Cache eight lines, two in each bank. Hold every class-3 credit downstream,
   and send forwarded responses for node 1 until one waits at the head of the
   wrapping response buffer.
2. Send read-and-clears of the eight lines with requester 6, and return each
   class-2 credit in the cycle after its entry arrives.
3. Expected: the local responses leave in class 2 as fast as they do with no
   forwarded response waiting.
4. Hold the class-2 credits instead, return every class-3 credit at once, and
   keep sending forwarded responses for node 1. Expected: they leave one a
   cycle while local responses wait in class 2.

5.9 Local response displaced from the head
------------------------------------------

The model's trace (``local_head_displaced``) is on a merge that picks among
the local responses afresh every cycle (variant 6), with the wait counted
from the first time a response reaches the head. Bank
0's response for a class-3 destination is at the head with the bank pointer
on bank 1. Bank 1's response for a class-2 destination then takes the head,
no class-2 credit returns, and every class-3 credit goes to a forwarded
response, so bank 0's response waits without bound. At the ports, with
``NODE_ID`` 3 and ``NEXT_NODE_ID`` 4:

1. Accumulate A (1), B (1) and Y (1) and wait. Read and clear A with
   requester 6 and wait for its response, which leaves the bank pointer on
   bank 1.
2. Hold the credits of both response classes downstream, and send forwarded
   responses for nodes 5 and 1 until the block holds no credit of either.
3. Send a read-and-clear of B with requester 1, and 60 cycles later one of Y
   with requester 6.
4. 60 cycles later, return one class-3 credit every 10 cycles and send a
   forwarded response for node 1 whenever the upstream side holds a class-3
   credit. Keep the class-2 credits held.
5. Expected: B's response leaves by the second class-3 credit. With the pick
   made afresh every cycle it waits for as long as the class-2 credits are
   held.

5.10 Downstream beyond the long hold
------------------------------------

The model's trace (``pace_beyond_long_hold``) is on the earlier merge (variant
1), which has one response class, needs two credits for a local response and
keeps its one credit from forwarded responses for 16 cycles and then for 255.
The downstream frees its next entry 256 cycles after the last, so every hold
runs out and a forwarded response takes every credit. The merge as specified
has no hold and passes for a downstream of any pace (``stop_any_pace`` and
``stop_dateline``). At the ports, with ``NODE_ID`` 0 and ``NEXT_NODE_ID`` 1
(bench runs ``response_any_pace`` and ``response_slow_downstream``, and
``response_dateline`` with ``NODE_ID`` 5 and ``NEXT_NODE_ID`` 1):

1. Cache sixteen lines, four in each bank.
2. Free one class-2 entry downstream every P cycles, with P of 259 and 441
   (18 and 29 for ``response_slow_downstream``), and send a forwarded
   response for node 2 whenever the upstream side holds a class-2 credit.
3. Send a read-and-clear with requester 3 to eight of the lines, two in each
   bank, on consecutive cycles.
4. Expected: each local response leaves within two periods of the one
   before, every forwarded response leaves in order, and 100 periods later a
   read-and-clear to each bank and 50 accumulates to each bank are all taken.

5.11 Transit behind forwarded responses
---------------------------------------

The model's trace (``transit_behind_forwards``) grants transit only when no
response can send. Forwarded and local responses take the output in turn, and
a waiting transit request loses the merge in every cycle. In the merge as
specified it loses at most three cycles in a row. At the ports (bench run
``transit_behind_forwards``):

1. With no read-and-clear outstanding, free every transit entry downstream
   in the cycle after it arrives, and every response entry too except in
   the first 20 cycles of the stream below, so that forwarded responses
   queue in the block.
2. Send the six transit requests that the transit credits allow, then for
   2,000 cycles a transit request every fourth cycle and a forwarded
   response in the other cycles, each while a credit of its class is held.
3. Expected: every transit request leaves within 15 cycles of its arrival
   while the forwarded responses flow, each class in order.

6. Running
==========

``make model`` (or ``make -C model``) builds every run under
``build/model/`` and fails when rumur is missing, when a check finds an error,
when a run does not finish in 300 s, or when a counterexample run does not
stop on its property. ``make -C model check`` runs the twelve checks alone,
and ``make -C model counterexamples`` the twelve counterexample runs. Each run
prints its state count and time. The runs are outside CI, and two of them can
run side by side with ``-j2``. ``BUILD`` on the command line puts the runs in
another folder.

A variant is selected by the ``VARIANT`` constant of each model, and a size by
its other constants. The makefile copies the model to ``build/model/`` and
sets those constants there, so the checked-in models always hold the
specified protocol at the size of their first check.
