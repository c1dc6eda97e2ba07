===========================
Sweetgale-FAC Design Review
===========================

1. Method
=========

The plan was reviewed against the requirements before design work began,
and again later by a second reading. Each finding below was worked as a
concrete case through the plan, and each was fixed in the plan or in the
interface specification before the affected unit was written. The tables
give the case, its severity, the fix, the test or run that covers it and the
result of the last run of that cover. Bench names are the plusargs runs of
the top-level testbench, and model variants are described in the protocol
model check.

2. First review
===============

The findings of the first review are listed below.

===== ============================================ ======== ============================================ ======================================== ==========================
ID    Failing case                                 Severity Fix                                          Cover                                    Result
===== ============================================ ======== ============================================ ======================================== ==========================
D1    A read-and-clear loaded the line into the    high     The line goes to a response register and     bench runs read_clear and hazards;       pass: bench of commit
      sum register, and an accumulate in the next           zero to the sum register, and the forwarding pipeline model and its variant           0f57615; model
      slot took it by forwarding, so the value was          source is always the value written at e+4.   clear_forwards_value
      counted twice.
D2    Requests and responses shared one ring       high     Separate classes with their own buffers and  message model with two stops; bench runs pass: bench of commit
      class, so a full ring of accumulates waiting          credits; a read-and-clear issues only with a credits and pass_local                   0f57615; model
      behind read-and-clears could not move.                reserved response entry.
D3    A two-entry ingress queue and an in-order    medium   At least three ingress entries for the six-  bench run workload figures               pass: 1000 and 502, bench
      FIFO into two-cycle bank links could not              cycle credit loop, per-bank eject buffers,   accumulates_per_kcycle and               of commit 0f57615
      reach one accumulate per cycle.                       random addresses in the throughput run.      bank_accumulates_per_kcycle
D4    A toggle handshake misfired after a one-     high     Four-phase request and acknowledge, request  bench runs config, reset_cfg (after one  pass: bench of commit
      sided configuration reset and read the reset          low in either reset, and a fresh copy after  write, two writes and during a write)    0f57615
      word as a write.                                      rst_n before any credit is granted.          and reset_clk
D5    rst_n alone lost buffered flits without      high     rst_n is shared with the neighbours; credits bench runs credits and reset_clk         pass: bench of commit
      their credits, so a neighbour ran short for           and valid stay low in reset and return in    (credits back to full, no flit           0f57615
      good.                                                 full afterwards.                             duplicated)
D6    rst_n alone stopped the DRAM controller      high     After reset: DFI initialisation, tRFC,       bench run reset_clk with the PHY model's pass: bench of commit
      inside tRCD or during a refresh, and no               precharge-all and refresh before the first   timing checks                            0f57615; reset instants
      refresh was issued while reset was held.              activate; the surviving reset length is                                               are random, not forced
                                                            stated.                                                                               into tRCD
D7    Two VDDDLL bumps could not sit over the DLL  high     Two dedicated bumps 20 um apart with the VDD top check (VDDDLL only on u_phy, bumps   top check pass at global
      quarter on the 50 um grid.                            and VSS grid cut out around them.            on their own straps); top LVS            placement; top LVS (run
                                                                                                                                                  021): VDDDLL in no short;
                                                                                                                                                  one short of VDD, VSS and
                                                                                                                                                  two nets at u_bank2
D8    The PHY's current used the top's IR share,   high     A 50 um grid per rail offset by half a       signoff ir at each level; flat IR sum    bank 0.625%, DRAM 1.391%
      and alternating bumps halved each rail's              pitch, bumps over the PHY core, 2.4% and                                              (VSS) against 0.6% (run
      feed.                                                 0.6% split.                                                                           018); top 15.4% VDD,
                                                                                                                                                  16.0% VSS, 3.5% VDDDLL at
                                                                                                                                                  the PHY (run 021); flat
                                                                                                                                                  sum: see README
D9    The 420 ps ring budgets did not close        medium   Registers beside each ring pin group and a   bench run workload (pass-through 3       pass-through 3: bench of
      between two neighbouring stops.                       three-cycle pass-through.                    cycles); top timing and port path report commit 0f57615; top (run
                                                                                                                                                  021): open, -419 ps from
                                                                                                                                                  the west ring registers
                                                                                                                                                  to the ring stop at SS
D10   A 50 ps SRAM clock advance did not cover the medium   An advance of about 100 ps at SS.            signoff hold at FF on the SRAM pins      pass on both partitions:
      SRAM's 50 ps hold at FF.                                                                                                                    SRAMs 90.0 to 96.3 ps
                                                                                                                                                  (bank) and 50.4 to 55.7
                                                                                                                                                  ps (DRAM) ahead at SS, no
                                                                                                                                                  SRAM pin among the hold
                                                                                                                                                  misses (run 018)
D11   The bank's ring port did not fit 16 um, and  medium   All bank pins on M4, two 32 um port windows, bank floorplan check and top track check pass (run 002; top check)
      mirrored copies put pins off track.                   a bank height that keeps every copy on
                                                            track.
D12   The platform model of fakeram_256x128 ORs a  medium   The project's own overwrite models for all   bench runs read_clear (6 + 3 reads 9)    pass: bench of commit
      write into the old word.                              three SRAMs, in the bench and in sign-off.   and misses                               0f57615
D13   set_max_delay -datapath_only does not exist  medium   set_max_delay -ignore_clock_latency with     signoff run --early on every level       pass (commit 4edecb4)
      in OpenSTA.                                           set_false_path -hold, each with a reason.
D14   A victim read in the slot after a write to   high     The sum register is forwarded to the victim  bench runs hazards and misses; pipeline  pass: bench of commit
      the same set and way read stale data.                 read too.                                    model variant victim_not_forwarded       0f57615; model
===== ============================================ ======== ============================================ ======================================== ==========================

3. Second review
================

The cases of the second reading are listed below. Each held for the plan as
it then stood.

===== ============================================ ======== ============================================ ======================================== ==========================
ID    Failing case                                 Severity Fix                                          Cover                                    Result
===== ============================================ ======== ============================================ ======================================== ==========================
R1    Every stop injected a local response with    high     A stop injects a flit into a class only      downstream monitor of every bench run;   pass: bench of commit
      the last downstream response credit, so               while it holds two credits of that class,    message model variant                    0f57615; model
      every response buffer on the ring filled and          and forwards with the last one.              response_one_credit deadlocks
      none could move.
R2    Configuration writes closer than one         high     A changed flag set by every write, and       bench run config (three back-to-back     pass: bench of commit
      handshake (about six cfg_clk cycles) were             repeated transfers of the whole register set writes seen to take effect)              0f57615
      lost on the clk side.                                 until the flag stays clear.
R3    The reset synchroniser's asynchronous        high     Two flip-flops without asynchronous clear    signoff crossings (reset scheme) and     pass on the routed bank
      assertion reached synchronous reset inputs            after each synchroniser, so the reset        timing of the reset net as a clk path    and DRAM partition (run
      in mid-cycle, so a DFI command register               reaches the logic only on a clock edge.                                               018) and top (run 021)
      could load half of a new command.
R4    Two-flit eject buffers stalled the request   medium   Eject buffers of six flits (eight before     bench run workload figure                pass: 1000, bench of
      buffer in about 1.9% of cycles with random            run 015), each registered once at its entry. accumulates_per_kcycle                   commit 0f57615
      addresses, below one accumulate per cycle.
R5    A pass-through request could wait behind     medium   A third credit class for requests that pass  bench run pass_local (transit flits keep pass: bench of commit
      local requests for several DRAM round trips.          through, chosen by the sender from the next  their idle latency while bank 0 is held  0f57615
                                                            stop's node ID.                              by read-and-clears)
===== ============================================ ======== ============================================ ======================================== ==========================

4. Later changes
================

Changes made after the reviews, to the constraints or to the design, are
listed below with the case that required them.

===== ============================================ ======== ============================================ ======================================== ==========================
ID    Failing case                                 Severity Fix                                          Cover                                    Result
===== ============================================ ======== ============================================ ======================================== ==========================
L1    The DRAM partition's SDC took the hold check high     The exception is removed. Both inputs are    signoff slack of the DRAM partition and  open: flat hold -100.5 ps
      off dram_cfg and cfg_ready as static inputs,          timed on clk with half the period on each    the top; make flat-timing                at SS on 81 of 487
      but a copy can be applied while the                   side and hold from 0 ps, and flat timing                                              dram_cfg endpoints, -9.3
      scheduler loads a timer, and cfg_ready rises          sets every partition exception on the                                                 ps into init_state[0] from
      while the scheduler waits on it. A hold miss          partition's pins.                                                                     cfg_ready (flat timing on
      could split a setting, or move init_state on                                                                                                run 021's results)
      without dfi_init_start and stop the
      start-up.
L2    The PHY's 45 mW counts from the centre of    high     An M9 landing per rail over the stripes'     signoff ir of the top; make flat-ir      pass: top 1.87% VDD and
      its four M8 stripes per rail, which the               centre, with a via stack on each stripe of                                            2.29% VSS, flat 2.83% per
      grid's straps met 1.2 to 7 um away with no            its net, under a bump's pad: VSS under the                                            rail (run 027)
      bump above. The current ran along the                 grid's bump at (190, 37), VDD under a bump
      PHY's 1.6 um stripes, and the top's drop              of the PHY's own at (183, 8), 19 um from
      reached 6.68% (VDD) and 7.01% (VSS) in run            the nearest VDD bump and 30 um from the
      026 against 2.4%.                                     nearest VSS bump. The VDD strap at x = 185
                                                            um is cut back beside both landings.
L3    A local response needed two credits, so      high     Node IDs rise along the ring except on one   ring and stop models (east_merge,        pass: models at 8dc9182,
      forwarded responses that took each credit of          dateline link, and responses still to cross  stop_any_pace, stop_dateline and their   bench and coverage of
      a downstream slower than the 255-cycle hold           it travel in a fourth class, so a new        variants); bench runs response_any_pace, commit baa98fb
      kept it waiting without bound, and a stop of          response needs one credit of its class. Each response_dateline,
      this design is such a downstream. No hold             class's credits alternate between forwarded  response_classes_apart and
      that sees only its own credits can end in             and local responses, and the picked bank     response_classes
      time and keep the ring free of deadlock.              keeps the head of the local responses.
===== ============================================ ======== ============================================ ======================================== ==========================
