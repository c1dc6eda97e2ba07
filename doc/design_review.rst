==========================
Sweetgale-FAC Design Review
==========================

1. Method
=========

The plan was reviewed against the requirements before design work began, and
again later by a second reading of the plan. Each finding below was worked as
a concrete case through the plan, and each was fixed in the plan or in the
interface specification before the affected unit was written. The table gives
the case, its severity, the fix and the test or run that covers it. The result
column names the run that last exercised the cover and its outcome.

2. First review
===============

The findings of the first review are listed below.

===== ================================================ ======== ================================================ ========================================== ============
ID    Failing case                                     Severity Fix                                              Cover                                      Result
===== ================================================ ======== ================================================ ========================================== ============
D1    A read-and-clear loaded the line into the sum    high     The line goes to a response register and zero    bench run ``hazards`` (read-and-clear,     open
      register, and an accumulate in the next slot              to the sum register, and the forwarding source   then accumulate and miss on the line);
      took it by forwarding, so the value was counted           is always the value written at e+4.              pipeline model
      twice.
D2    Requests and responses shared one ring class,    high     Separate classes with their own buffers and      message model with two stops; bench run    open
      so a full ring of accumulates waiting behind              credits; a read-and-clear issues only with a     ``credits`` (request credits withheld at
      read-and-clears could not move.                           reserved response entry.                         the east port during read-and-clears)
D3    A two-entry ingress queue and an in-order FIFO   medium   At least three ingress entries for the six-      bench run ``workload`` figures             open
      into two-cycle bank links could not reach one             cycle credit loop, per-bank eject buffers, and   ``accumulates_per_kcycle`` and
      accumulate per cycle.                                     random addresses in the throughput run.          ``bank_accumulates_per_kcycle``
D4    A toggle handshake misfired after a one-sided    high     Four-phase request and acknowledge, request low  bench run ``cfg_reset`` (odd and even       open
      configuration reset and read the reset word as            in either reset, and a fresh copy after          write counts, reset during a write) and
      a write.                                                  ``rst_n`` before any credit is granted.          ``clk_reset``
D5    ``rst_n`` alone lost buffered flits without      high     ``rst_n`` is shared with the neighbours, credits bench run ``clk_reset`` (credits return   open
      their credits, so a neighbour ran short for               and valid stay low in reset and return in full   to full, no flit duplicated)
      good.                                                     afterwards.
D6    ``rst_n`` alone stopped the DRAM controller      high     After reset: DFI initialisation, tRFC,           bench run ``clk_reset`` with the PHY       open
      inside tRCD or during a refresh, and no refresh           precharge-all and refresh before the first       model's timing checks
      was issued while reset was held.                          activate; the surviving reset length is stated.
D7    Two ``VDDDLL`` bumps could not sit over the DLL  high     Two dedicated bumps 20 um apart with the         top-level LVS and grid check               not run
      quarter on the 50 um grid.                                ``VDD`` and ``VSS`` grid cut out around them.
D8    The PHY's current used the top's IR share, and   high     A 50 um grid per rail offset by half a pitch,    signoff ir at each level; flat IR sum      not run
      alternating bumps halved each rail's feed.                bumps over the PHY core, 2.4% and 0.6% split.
D9    The 420 ps ring budgets did not close between    medium   Registers beside each ring pin group and a       top-level timing, port path report         not run
      two neighbouring stops.                                   three-cycle pass-through.
D10   A 50 ps SRAM clock advance did not cover the     medium   An advance of about 100 ps at SS.                signoff hold at FF on the SRAM pins        not run
      SRAM's 50 ps hold at FF.
D11   The bank's ring port did not fit 16 um, and      medium   All bank pins on M4, two 32 um port windows,     floorplan check script                     open
      mirrored copies put pins off track.                       a bank height that keeps every copy on track.
D12   The platform model of ``fakeram_256x128`` ORs    medium   The project's own overwrite models for all       bench run ``read_clear``                   open
      a write into the old word.                                three SRAMs, in the bench and in sign-off.
D13   ``set_max_delay -datapath_only`` does not exist  medium   ``set_max_delay -ignore_clock_latency`` with     ``signoff run --early`` on every level     open
      in OpenSTA.                                               ``set_false_path -hold``, each with a reason.
D14   A victim read in the slot after a write to the   high     The sum register is forwarded to the victim      bench run ``hazards``; pipeline model      open
      same set and way read stale data.                         read too.
===== ================================================ ======== ================================================ ========================================== ============

3. Second review
================

The second reading of the plan found the cases below. Each held for the plan
as it then stood.

===== ================================================ ======== ================================================ ========================================== ============
ID    Failing case                                     Severity Fix                                              Cover                                      Result
===== ================================================ ======== ================================================ ========================================== ============
R1    Every stop injected a local response with the    high     A stop injects a flit into a class only while it bench downstream monitor (local response   open
      last downstream response credit, so every                 holds two credits of that class, and forwards    with fewer than two credits is an
      response FIFO on the ring filled and none could           with the last one.                               error); message model with two stops
      move.
R2    Configuration writes closer than one handshake   high     A changed flag set by every write, and repeated  bench run ``config`` (back-to-back writes)  open
      (about six ``cfg_clk`` cycles) were lost on the           transfers of the whole register set until the
      ``clk`` side.                                             flag stays clear.
R3    The reset synchroniser's asynchronous            high     Two flip-flops without asynchronous clear after  signoff crossings (reset scheme) and       open
      assertion reached synchronous reset inputs in             each synchroniser, so the reset reaches the      timing of the reset net as a ``clk`` path
      mid-cycle, so a DFI command register could load           logic only on a clock edge.
      half of a new command.
R4    Two-flit eject buffers stalled the request       medium   Eject buffers of eight flits.                    bench run ``workload`` figure              open
      FIFO in about 1.9% of cycles with random                                                                   ``accumulates_per_kcycle``
      addresses, below one accumulate per cycle.
R5    A pass-through request could wait behind local   medium   A third credit class for requests that pass      bench run ``bypass`` (transit flits while  open
      requests for several DRAM round trips.                    through, chosen by the sender from the next      a bank is stalled by read-and-clears)
                                                                stop's node ID.
===== ================================================ ======== ================================================ ========================================== ============
