==================================
Sweetgale-FAC Protocol Model Check
==================================

1. Models
=========

The miss, eviction, fill and token protocol and the ring credit classes are
checked in four Murphi models with rumur. The first two were checked before
the bank and DRAM RTL was written. The other two check the east merge's rule
for local responses, once around a ring of stops and once at a single stop
whose neighbours send and free entries at any pace. The models use the rules
of the Sweetgale-FAC Interface Specification (sections 3.2, 4, 5.4, 6.3 and 9)
and the bank slot schedule of the Sweetgale-FAC Implementation Plan (section
5.2). Line values are abstract. Every accumulate adds one, modulo ``VALUES``,
and a ghost total per line counts the accumulates that the bank has applied in
arrival order, less those returned by read-and-clears.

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
``ring.m``      the response class of a ring of stops cycle by cycle, with
                each stop's forwarded-response buffer, its credit count, one
                local response entry, a transit request, the east merge's
                turn, search order and holds, and the drop of a response at
                its destination
``stop.m``      the east merge of one stop cycle by cycle, with the same
                sources, turn, search order and holds, an upstream stop that
                may send a forwarded response whenever it holds a credit, and
                a downstream stop that frees its entries at any pace up to
                ``PACE`` cycles apart
=============== ==============================================================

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
deadlock        ring        No stop sends a response for more than ``STALL``
                            cycles while a response is buffered or waiting.
wait bound      ring        At most ``PASSED`` forwarded responses leave a
                            stop while its local response waits.
wait bound      stop        At most two response credits return while a local
                            response waits for the turn, and at most two more
                            while it has the turn, so it leaves by the third
                            credit that returns after it gets the turn.
forward grant   ring, stop  A forwarded response that may take a credit is
                            passed over in at most ``SKIPPED`` cycles before
                            it is granted.
transit grant   stop        A transit request loses the merge in at most
                            ``DELAYED`` cycles in a row.
=============== =========== ===================================================

In ``pipeline.m`` an operation issued at edge e is decided at e+1 (tag
compare, tag write, data read), loads the sum register at e+2 and writes the
data SRAM at e+4. The next slot's read at e+3 takes the sum register when it
addresses the same set and way. The data property is checked where a value
leaves the bank (a response or a victim), because a wrong value in the array
always reaches one of them on some later path.

The east merge of ``ring.m`` and ``stop.m`` follows section 4.3 of the
Interface Specification. While the local response has the turn, the search
goes local response, forwarded response, transit. Otherwise it is the
round-robin of transit, forwarded response and local response from the
pointer. The first hold of a turn lasts ``HOLD`` cycles with one credit, and
once a hold has run out and a forwarded response has taken the credit, every
later hold of that turn lasts ``LONG`` cycles. A transit request may be
present in any cycle and always holds a credit of its own class, because the
transit and local classes do not share the response credits. In ``ring.m`` it
is offered only in a cycle in which its grant takes the east output from a
response or moves the pointer off the local responses. Any other grant leaves
the responses as they were or moves the pointer from transit to the forwarded
responses, from where the stop can do nothing that it could not do before, so
no trace is lost.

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

The ring and stop runs use the sizes below. Each counterexample run uses the
sizes of the check on its model, except that the stop runs set ``PACE`` and
``forward_behind_transit`` uses the sizes of ``east_me17        t``.

=========================== ============ ================== ================
Constant                    east_merge   east_merge_transit stop_any_pace
=========================== ============ ================== ================
stops                       3            3                  1
entries a link (DEPTH)      3            2                  6
first hold (HOLD)           6            6                  16
later holds (LONG)          85           85                 255
downstream pace             set by ring  set by ring        up to 255 cycles
                                                            (PACE)
transit requests            none         every stop         yes
``PASSED``                  8            8                  none
``SKIPPED``                 2            2                  2
``STALL``                   87           87                 none
``RETURNS``                 none         none               3
``DELAYED``                 none         none               2
=========================== ============ ================== ================

The results of ``make -C model`` are given below. Times are for the checker
alone, with one thread. Compiling the generated C of the message model takes
about three minutes per run and that of the pipeline model about twenty
seconds.

=========================== ============ ============ ========= =============================
Run                         Variant      States       Time (s)  Result
=========================== ============ ============ ========= =============================
``message_memory``          as specified 578,237      37        no error
``message_ring``            as specified 78,336       4         no error
``pipeline``                as specified 251,280      4         no error
``fill_before_eviction``    1            8,887        1         order assertion, section 5.1
``token_reuse``             2            445          1         unexpected fill, section 5.2
``response_one_credit``     3            147,318      7         deadlock, section 5.3
``clear_forwards_value``    1            6,684        0         victim data, section 5.4
``victim_not_forwarded``    2            6,518        0         victim data, section 5.5
``east_merge``              as specified 2,838,515    70        no error
``east_merge_transit``      as specified 3,409,921    165       no error
``stop_any_pace``           as specified 111,981      5         no error
``response_no_hold``        1            175,314      4         wait bound, section 5.6
``response_unbounded_hold`` 2            1,203,230    29        deadlock, section 5.7
``forward_behind_transit``  4            550,723      17        forward grant, section 5.8
``pace_beyond_short_hold``  3            6,556        0         wait bound, section 5.9
``pace_beyond_long_hold``   as specified 112,421      3         wait bound, section 5.10
``transit_behind_forwards`` 5            244          0         transit grant, section 5.11
=========================== ============ ============ ========= =============================

A local response may be offered at every stop of the ring model in any cycle
after the grant of the one before, for any destination. Its credits return in
the cycle after an entry is freed and its flits reach the next stop in the
cycle they are sent, a loop of two cycles against about six in the RTL. Both
hold lengths are therefore the RTL's divided by three and rounded up, 6 cycles
for 16 and 85 for 255. While the only pending responses wait behind a long
hold, none moves for ``LONG`` cycles, so ``STALL`` must be above it. With
``STALL`` at 84 the ``east_merge`` check reports such a hold as a deadlock,
and at 85 it passes. At that size at most four forwarded responses pass a
waiting local response, since the check fails with ``PASSED`` at 3 and passes
at 4. It also passes with first holds of one, two and four cycles at three
entries and of two cycles at two entries, since every later hold of a turn
outlasts the credit loop. The earlier rule (variant 3, one short hold that
restarts after each forwarded grant) passes the ring check as well. Its fault
needs a downstream slower than its hold, which the stop model gives (section
5.9).

The stop model runs at the RTL's own sizes, because its downstream sets the
pace and there is no credit loop to scale. A downstream that frees an entry
within ``PACE`` cycles of the last may also free it sooner, so the run at 255
covers every pace up to the long hold. Each counter bound of the stop model
is the smallest at which the specified merge passes, and a bound one lower
fails. Two credits can return before the turn (the first leaves the stop
with one credit and the second is taken by the forwarded response that starts
the turn). Two more can return in the turn (one that the first hold gives up
to a forwarded response and one that a long hold keeps), so the third credit
of the turn pairs with the one held. A forwarded response that may send can
lose to a local response with two credits and then, with the pointer on
transit, to one transit request. A transit request can lose to a forwarded
response with the pointer on it and then to a local response with the turn.
A wait without bound exceeds every one of these bounds, so each counter
catches it.

Larger sizes were tried and cut. Two banks at one stop with two lines did not
finish in 300 s (3,580,000 states seen), and neither did the ring size with
two lines per bank (3,570,000 states) or the pipeline with two sets
(17,930,000 states). The ring size with accumulates finished with 2,861,649
states in 149 s but made its counterexample run take 262 s, so accumulates
were left out of it. The ring model with transit requests at three entries a
link finished with no error, 38,942,665 states in 1,865 s, which is beyond
the run limit, so ``east_merge_transit`` runs at two entries a link.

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
  request that always holds a credit of its own class,
- transit requests at three entries a link (see section 2),
- more than one local response entry a stop,
- the RTL's register stages on the credit and flit paths (see section 2),
- rings of more than three stops.

The stop model leaves out the following:

- the merges of the neighbouring stops, which send and free entries at any
  time within the rules of section 1,
- more than one local response entry, where the RTL has one a bank and one
  turn for all four,
- a forwarded flit that passes the stop in its arrival cycle (the model
  offers it from the next cycle on),
- a downstream that takes more than ``PACE`` cycles between two freed
  entries, which section 4 treats.

The pipeline model leaves out the following:

- a second set, so the set compare of the forwarding mux is not exercised,
- the DRAM, which is atomic (a miss writes its victim and reads its line at
  e+2, and the fill returns in any later cycle),
- the ingress queue behind its head and the ring,
- lane masks (one lane, addend one),
- resets and the tag sweep.

Both models let a miss take any free token and any way that is not
fill-pending, so their results hold for LRU and for any other choice.

4. Findings and decisions
=========================

No counterexample was found on the protocol as specified at the sizes of
section 2, except for a downstream slower than the long hold, which is a
limit of the rule (section 5.10). Each broken rule of section 5 gives one. The
points below were found or decided while writing the models, and the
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
response buffer              A requester consumes only the head of its stop's
                             response buffer, in order. With that, responses
                             need the two-credit injection rule (section 5.3).
fill after an accumulate     The fill takes the accumulate's sum by forwarding,
to a fill-pending line       and either order gives the same total.
local response turn          With the two-credit rule alone, forwarded
                             responses that take every returned credit keep a
                             local response waiting without bound. Holding its
                             one credit for good deadlocks a ring in which
                             every stop does so. A hold of bounded length
                             passes both checks (sections 5.6 and 5.7).
long hold                    A single short hold that restarts after each
                             forwarded grant lets a forwarded response take
                             every credit of a downstream that frees one entry
                             in 17 cycles or more (section 5.9). With the
                             long hold after the first, a local response
                             leaves by the third credit of its turn for every
                             downstream that frees an entry within 255 cycles
                             of the last.
downstream beyond the long   A downstream slower than one entry in 255 cycles
hold                         still keeps a local response waiting without
                             bound (section 5.10). No rule that sees only its
                             own credits and inputs can bound that wait for a
                             downstream of any pace and keep a ring free of
                             deadlock. Behind a slow downstream a stop holds
                             one credit and sees no credit return for as long
                             as the downstream waits, which is what it sees in
                             a ring in which every stop holds one credit and
                             waits on the next. To avoid that deadlock the
                             hold must end after a bounded time, and a
                             forwarded response then takes the credit, so a
                             downstream slower than the bound starves the
                             local response whatever the bound. The 255-cycle
                             long hold is therefore the bound of the rule.
search order in the turn     With transit searched ahead of the forwarded
                             response while the local response has the turn, a
                             forwarded response whose hold has run out waits
                             for as long as transit requests arrive (section
                             5.8). With the forwarded response ahead of
                             transit the forward grant check passes, whatever
                             the transit load.
transit requests             A transit request never waits for a hold, and the
                             transit grant check passes. The forwarded
                             response goes ahead of transit only while a local
                             response waits with the turn. Searched ahead
                             whenever the pointer stands on the local
                             responses, a stream of forwarded responses keeps
                             transit out without bound, since each forwarded
                             grant puts the pointer back there (section 5.11).
============================ ==================================================

5. Counterexamples as directed tests
====================================

Each counterexample below is written as a test at the ``fac_top`` ports.
Lines A (``19'h00a00``), B (``19'h01400``), C (``19'h01e00``) and X
(``19'h02200``) all map to bank 0, set 0. Accumulates use mask ``8'h01`` and
the lane 0 value given, and "wait" means until every miss has been filled
(300 cycles are enough with the reset timing registers). Every test ends by
reading and clearing each line it used and comparing the responses with the
values given, and the PHY model checks that every read returns the last data
written.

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

5.3 Response with one credit
----------------------------

On a ring of two stops, each stop filled the other's response buffer with its
own responses using the last credit, and neither could forward. At the ports,
with the testbench as the downstream stop:

1. After reset, return one response credit on ``ring_out_credit[2]`` and hold
   the rest.
2. Accumulate A (1) and B (1) and wait. Then send read-and-clear requests for
   A and B to this node, and one response (type 2) for another node, on
   ``ring_in``.
3. Expected: the forwarded response leaves on ``ring_out`` with the single
   credit, and no response made by this node leaves while it holds fewer than
   two response credits.
4. Return three more credits. Expected: both responses leave, each holding 1.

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

5.6 Local response without a hold
---------------------------------

The model's trace keeps a local response waiting while every returned credit
is taken by a forwarded response. At the ports, with the testbench as both
neighbours (bench run ``response_starvation``):

1. Cache two lines in each bank, then send a read-and-clear to each of the
   eight lines on consecutive cycles.
2. From then on, return one response credit every other cycle, and send a
   forwarded response whenever the upstream side holds a response credit.
3. Expected: each local response leaves within 400 cycles of its request,
   every forwarded response leaves in order, and an accumulate to each bank
   is added afterwards.

5.7 Hold without bound
----------------------

On the ring of three stops, each stop held one credit for its local response
while the forwarded-response buffer downstream was one short of full, and
no stop could send. This needs a ring of stops of this design and has no
test at the ports of one block.

5.8 Transit ahead of the forwarded response
-------------------------------------------

The model's trace lets a transit request take the east output while a local
response has the turn, its hold has run out and a forwarded response may take
the one credit. The next credit lets the local response leave, and a transit
request then wins again with the pointer on transit, so the forwarded
response is passed over three times. At the ports, with the testbench as both
neighbours (bench run ``forward_after_hold``):

1. Cache eight lines. Stop freeing response entries downstream and send
   five forwarded responses, so that the block holds one response credit.
   From then on, free one response entry only when the block holds none, and
   free every transit entry in the next cycle.
2. Send a read-and-clear to a cached line. 60 cycles later, send three
   forwarded responses, and from four cycles later a transit request in every
   cycle for 2,000 cycles.
3. Expected: each forwarded response leaves within its hold (16 cycles on
   the first hold of a turn and 255 on later ones) while the transit requests
   still flow, every transit request leaves in order, and the local response
   leaves with its value once response entries are freed again.

5.9 Short hold with a slow downstream
-------------------------------------

The model's trace gives a local response the turn with no credit. Each
credit that returns is held for 16 cycles and then taken by a forwarded
response, because the downstream frees its next entry 17 cycles after the
last. At the ports, with the testbench as both neighbours (bench run
``response_slow_downstream``):

1. Cache sixteen lines, four in each bank.
2. Free one response entry downstream every P cycles, with P of 18 and 29,
   and send a forwarded response whenever the upstream side holds a
   response credit.
3. Send a read-and-clear to eight of the lines, two in each bank.
4. Expected: every local response leaves while the forwarded responses
   flow, every forwarded response leaves in order, and later read-and-clears
   and accumulates to each bank are all taken.

5.10 Downstream beyond the long hold
------------------------------------

The model's trace is that of section 5.9 on the specified merge. The first
hold gives the credit up after 16 cycles and the long hold after 255,
because the downstream frees its next entry 256 cycles after the last. It
shows the limit of the rule in section 4 and has no passing test at the
ports.

5.11 Forwarded responses ahead of transit outside the turn
---------------------------------------------------------

The model's trace has no local response. The upstream sends a forwarded
response in every cycle in which it holds a credit, each forwarded grant
leaves the pointer on the local responses, and a waiting transit request
loses the merge in every cycle. At the ports (bench run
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
stop on its property. ``make -C model check`` runs the six checks alone, and
``make -C model counterexamples`` the ten counterexample runs. Each run prints
its state count and time. The runs are outside CI, and two of them can run
side by side with ``-j2``.

A variant is selected by the ``VARIANT`` constant of each model, and a size by
its other constants. The makefile copies the model to ``build/model/`` and
sets those constants there, so the checked-in models always hold the
specified protocol at the size of their first check.
