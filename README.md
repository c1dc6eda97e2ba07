# Sweetgale-FAC

Sweetgale-FAC is the force-accumulation cache of one LPDDR5X x16 channel of a
molecular-dynamics accelerator. It takes accumulate flits from the on-chip
ring, adds their eight 32-bit lanes into a 32 KiB write-back cache of four
bank partitions, and keeps the cache backed by its channel through its own
DRAM partition and a hard PHY. It is built hierarchically in ASAP7 at
1,066.7 MHz (0.9375 ns at SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed top level](runs/fac_top_routed_034.png)

The picture shows the top level routed in run 034: the four bank
partitions in the corners, the DRAM partition in the middle of the north
row, the PHY on the south edge, the ring stop in the region around the
PHY, the ring registers in the edge channels beside the ring pins, and the
ring's wires along the spine between the north and south banks.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it and the commit it ran at. Runs are
recorded in `runs/`, and `runs/signoff.csv` holds the figures of the last
whole sign-off run of each level. Both partitions are signed off (the bank
in runs 024, 026 and 027, the DRAM partition in run 027, both again with the
same figures in runs 032, 033 and 037, the last two with `scan_en` timed in
shift);
the top is not. The last finished layout of the top is run 034 at commit
91a2f93, and the top's routed figures below are its own. That layout holds
the earlier east merge, in which a local read-and-clear response can wait
without bound while forwarded responses take every returned credit, and a
forwarded response can wait behind transit requests for as long as they
arrive; both faults stay open in the finished layout until the present
RTL is laid out. Since run 034 the ring's responses travel in two credit
classes with a dateline, so the ring ports carry four credit bits and a
local response needs one credit (Interface Specification, section 3.2),
which mends both faults in the RTL, and the shift mode times `scan_en` at
the top with both clocks in phase. Runs 036 and 037 lay the top out again
on that RTL and those constraints, on the partitions' routed views; run 037
rebuilt every level from an empty build folder and has reached the top's
global routing (record 037). The flat-timing and budgets rows below are
run 034's layout timed with the present constraints, and the pin map and
port times of the integration notes are those of earlier layouts, with
three credit bits. Figures through the SRAMs and the PHY are estimates,
because their Liberty views are typical only.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Accumulates per 1,000 cycles, lines resident | >= 1000 | 1000 | bench `workload`, 018, 720d04a | met |
| One bank, accumulates per 1,000 cycles | >= 500 | 502 | bench `workload`, 018, 720d04a | met |
| Ring pass-through, west pin to east pin | <= 4 cycles | 3 | bench `workload`, 018, 720d04a | met |
| Local responses while forwarded responses take every returned credit | each leaves, bounded | eight of eight within 400 cycles of their requests | bench `response_starvation`, baa98fb | met |
| Local responses behind a downstream that returns a response credit every P cycles | each leaves, bounded, for every pace | at P = 259 and 441, eight of eight, each by the second credit of its class after it reached the head of the local responses, and the 204 later requests taken in 207 cycles (limit 212); at P = 18 and 29 within 2 x P + 40 cycles and two credits; on the previous RTL one of eight left at P = 259 | bench `response_any_pace`, `response_slow_downstream`, baa98fb | met |
| Responses on both sides of the dateline, and responses that no node can hold | each in its class, each leaves or is dropped and counted | a stop at the dateline sends its wrapping responses as responses, the two classes do not hold each other back, and `DROP_COUNT` counts every undeliverable response, with a gap in the IDs and on a ring of one | bench `response_dateline`, `response_classes_apart`, `response_classes`, baa98fb | met |
| Head of the local responses | the picked bank keeps it until its response leaves | the response at the head leaves 4 cycles after the first credit of its class while another bank's response of the other class fills; fails when the pick is made afresh every cycle | bench `response_head_held`, model `local_head_displaced`, 8160246 | met |
| Transit requests behind a stream of forwarded responses | each leaves, bounded | every transit request within 15 cycles of arriving while forwarded responses pass | bench `transit_behind_forwards`, model `transit_behind_forwards`, baa98fb | met |
| Response class in the protocol model | no deadlock, every local response bounded | ring of three stops with the dateline, requesters at any pace: no deadlock, the sender's class always that of the receiver's buffer, every local response bounded; one stop against a downstream of any pace in each class: every local response by the second credit of its class after it first reached the head; without the dateline the ring deadlocks, and the earlier merge starves at a pace of 256 | models `east_merge`, `east_merge_gaps`, `east_merge_slow_requester`, `stop_any_pace`, `stop_dateline`, `response_no_dateline`, `pace_beyond_long_hold`, 8dc9182 | met |
| Forwarded responses while local responses of their class wait | each bounded | each forwarded response within 8 cycles of its credit, at most one local response of its class ahead | bench `forward_after_hold`, baa98fb | met |
| Register rewrite after `cfg_rst_n` alone during traffic | no value in force that software has not written since | every flit in its class, every credit back and `T_RCD` kept, in both rewrite orders | bench `configuration_reset_rewrite`, 033, 4389898 | met |
| Line and branch coverage of the bench | >= 90% | 100% and 100% (bank), 99.4% and 99.3% (DRAM partition), 99.8% and 99.8% (whole design); one exclusion, with its reason in `signoff/fac_top.toml` | 018; CI at baa98fb | met |
| fac_bank setup, extracted, SS | >= 0 | +13.6 ps | 024, 86e8860 | met |
| fac_bank hold, extracted, FF | >= 0 | +5.8 ps, with the derived port budgets (run 018: -0.9 ps on 4 eject_data_q registers) | 024, 86e8860 | met |
| fac_bank DRC, LVS | clean | clean (the kit has no antenna rules) | 024, 86e8860 | met |
| fac_bank static IR drop | <= 0.6% | 0.543% (VSS, at the tag SRAM), with every rail end fed from both sides | 024, 86e8860 | met |
| fac_bank mutants, all and control | >= 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 018, 720d04a | met |
| fac_bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with `scan_en` timed in shift (worst setup +1,511.7 ps and hold +21.0 ps at an SE pin, run 033); again in run 037 from an empty build folder, with the same setup and hold slack | 033, eabcd26; 037, df7b4ea | met |
| Bank utilisation | 53% | 53.0% placed, 54.6% routed (within the check's 2 points) | 024, 86e8860 | met |
| fac_dram setup, extracted, SS | >= 0 | +9.0 ps | 027, 98c3ab0 | met |
| fac_dram hold, extracted, FF | >= 0 | +3.1 ps, with no Vt swap left to the ECO stage (run 026: +2.1 ps after 181 swaps; run 018: -4.2 ps) | 027, 98c3ab0 | met |
| fac_dram slew | <= 0.32 ns | 0.302 ns worst, none over, with the scan-enable nets split by location before routing (run 026: 0.394 ns on 71 pins) | 027, 98c3ab0 | met |
| fac_dram DRC, LVS, routing | clean | DRC clean in the judged rules, LVS clean, routing clean in six iterations of detailed routing (run 026: 8 markers) | 027, 98c3ab0 | met |
| fac_dram static IR drop | <= 0.6% | 0.309% (run 018: 1.391%) | 027, 98c3ab0 | met |
| fac_dram whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, with `scan_en` timed in shift (worst setup +1,488.6 ps and hold +32.6 ps at an SE pin, run 033); again in run 037 from an empty build folder, with the same setup and hold slack | 033, eabcd26; 037, df7b4ea | met |
| fac_dram gate simulation | every run passes | passes, after the PHY model's arming was mended | 018, 98f6679 | met |
| fac_dram mutants, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants check, 8b54725 | met, three survivors listed below |
| DRAM partition utilisation | 54% | 54.1% placed, 56.2% routed (outside the check's 2 points) | 027, 98c3ab0 | met at placement |
| fac_top mutants, whole-design bench | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two DRAM survivors listed below) | CI at baa98fb | met |
| fac_top global routing | no overflow | run 037 on the present RTL: first route with no gcell edge over capacity (1,003,849 um of wire), setup -1,088.6 ps before repair and -326.7 ps on 902 endpoints after the setup repair, whose new full route kept 53 gcells over capacity at the ring stop's west edge; hold repair on 2,486 endpoints not finished. Run 034, the last finished layout: 1,287 gcell edges over capacity after the first route's layer assignment (1,226 on M6), two gcells in its two-dimensional report and that of the stage's last incremental route (901,193 um of wire); after one round of repair and the clock retune, setup -33.7 ps on one endpoint and hold -9.4 ps (before repair -276.7 and -43.5 ps), on the partitions' global-routing views; run 033, unfenced: no overflow, setup -330.4 ps | 037, 6ea9ea9; 034, 91a2f93 | open (overflow and setup) |
| fac_top, routed | GDS and a whole sign-off | routed clean in eight iterations of detailed routing, no antenna violation; whole sign-off SIGNOFF FAIL on the IR drop, which had no pending row when it ran, with every other failure on a pending row; built on the partitions' global-routing views, signed off on their routed views | 034, 91a2f93 | met, sign-off open |
| fac_top setup, extracted, SS | >= 0 | -59.0 ps on 32 endpoints (TNS -1,082 ps), inside the ring stop's eject buffer, from `pop` to `eject_data` (run 028, earlier RTL: -83.9 ps) | 034, 91a2f93 | open |
| fac_top hold, extracted, FF | >= 0 | -41.1 ps on 87 endpoints (-22.6 ps at TT), all from the ring stop's bank 3 eject registers into `u_bank3/eject_data`, whose routed view asks 145.8 ps of hold while `u_bank3/clk` comes 68 ps before the launching register (run 028: -8.6 ps) | 034, 91a2f93 | open |
| fac_top shift mode with `scan_en` timed | setup and hold >= 0 | run 034's layout with the present constraints: setup +915.7 ps at SS, with `scan_en` met at every SE and test-enable pin; hold -337.2 ps at SS, -277.5 ps at TT and -244.4 ps at FF on 113, 123 and 200 capture paths from the configuration node into the shadow | 034 layout, constraints of 7919ed8 | open |
| fac_top slew and capacitance | <= 0.32 ns | 0.941 ns, 591 pins over at SS (323 at TT, 291 at FF); no pin over its capacitance limit; clock slew 505 ps at TT on 12 pins; minimum pulse width -98.2 ps at SS on one eject buffer register (run 028: 0.739 ns, 523 pins) | 034, 91a2f93 | open |
| fac_top port skew at SS | <= 46.9 ps | 47.2 ps, 5 of 594 port registers outside the window, the earliest a west ring register (run 028: 82.0 ps) | 034, 91a2f93 | open |
| fac_top DRC, LVS | clean | DRC clean in the judged rules, LVS clean | 034, 91a2f93 | met |
| fac_top static IR drop | <= 2.4% | 1.97% (VDD), 2.42% (VSS, 17 mV at a wire buffer in the west edge channel), VDDDLL 0.10% (run 028: 1.87%, 2.29% and 0.10%) | 034, 91a2f93 | open (VSS) |
| Top block-pin clock leads | partition's mean arrival, PHY 110 ps | within 11.5 ps of each lead on global routes after the retune (before it `u_bank1` -38.8 ps and `u_bank3` -42.9 ps); not measured on the routed top | 034, 91a2f93 | met at global routing |
| Top channels | <= 12 um | 11.988 um widest | 021, routed | met |
| SLVT share | <= 35% | 9.0% (bank), 9.7% (DRAM), 5.7% (top), 8.0% (die) | 034, 91a2f93, routed databases | met |
| Static IR drop per rail, flat | <= 3% | 2.967% per rail (top 2.424% plus bank 0.543%) | 034, 91a2f93 | met |
| Flat timing, all levels, extracted | no violation | run 034's layout with the present constraints: func setup -59.0 ps at SS (the top's eject buffer path) and hold -48.9 ps at FF (the ring stop's bank 3 eject registers into `u_bank3`, the top's own boundary miss); shift hold -337.2 ps at SS and -244.4 ps at FF on the capture paths from the configuration node into the shadow, whose `cfg_clk` tree that layout built for asynchronous clocks; `scan_en` timed at every SE and test-enable pin, setup +1,660.2 ps and hold +104.3 ps at SS, +11.5 ps at FF, settling 4,301.7 ps before the capture edge; DFI setup met at both corners and DFI hold +15.8 ps at FF; no unconstrained endpoint | 034 layout, constraints of 7919ed8 | open |
| Scan flush through every chain | every chain flushes | bank 4 chains, 3,798 flops; DRAM 4 chains, 5,774 flops (run 033); whole design 24 chains, 36,863 flops in 5,441 shifts, on the routed netlists | 033 and 034, 91a2f93 | met |
| No control output unknown after reset | none unknown | none, in six four-state runs (RTL and synthesised netlist of every level) | 033, 354442a | met |
| DLL supply tied only to its bumps | VDDDLL on the PHY and its two bumps only | DLL SUPPLY PASS on the routed database and the LVS netlist; fails on a via joining it to VDD (run 027) | 034, 91a2f93 | met |
| Hand-off views read back | pins, obstructions, port timing within a few ps | HANDOFF CHECK PASS: pins, layers, sides and supply shapes agree with the routed top, and every judged port within 0.01 ps at SS, TT and FF with the late and early model of each corner; with the SDC's 4 fF loads, `scan_out[23]` differs by up to 7.1 ps at FF (listed below) | 034, 91a2f93 | met |
| Port budgets against the flat run | each budget no looser than the flat path | BUDGETS CHECK FAIL on run 034's layout with the present constraints: 16 optimistic in func and 14 in shift, worst `fac_bank`'s `eject_valid` input minimum (79.9 ps at FF) and `fac_dram`'s `dram_ready` output maximum (72.2 ps at SS); `scan_en` in shift within its rule at both partitions (7,663.8 ps against 8,000 ps at the banks' pins at SS) | 034 layout, constraints of 7919ed8 | open |

## RTL freeze

The RTL is frozen at commit 9e07803 (eject buffers of six flits). From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. On the frozen RTL, placement in run 018
measured the partitions' utilisation of their standard-cell rows, and the
outlines below hold the targets:

| Level | Outline (um) | Target | Placed | Routed | Run |
|---|---|---|---|---|---|
| fac_bank | 108.000 x 97.992 | 53% | 53.0% (5,580 of 10,527 um2) | 54.6% (run 024) | 018 |
| fac_dram | 127.008 x 96.960 | 54% | 54.1% (6,625 of 12,242 um2) | 56.1% (run 026) | 018 |
| fac_top (die) | 390.906 x 220.050 | | channels 11.988 um at most | | 019 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels (`common`, `bank`, `dram`, `top`) |
| `macros/` | the project's behavioural models of the three SRAMs, and the DRAM PHY's LEF, Liberty and model |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC of every level, one file per mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of every level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface specification, the review table and the model check |
| `runs/` | the run table and the record of each run that decided something |

## Tools

The flow needs the tools of the machine image: OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
KLayout and the ASAP7 platform. Sign-off is the installed command `signoff`,
which the project requires and does not contain. Only its verdict SIGNOFF
PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs, is:

    make check

It runs the testbench, its coverage and the mutants on the RTL
(`signoff run signoff/fac_top.toml --only lock,design,bench,coverage,mutants`), the bank
partition's flow through global placement with its gate checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply fails it), the floorplan check on that placement,
synthesis of the DRAM partition and of the top, and `signoff run --early` on
every level. It ends with a line `check: N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make bank-place`, `dram-place`, `top-place` | a level through detailed placement, each stage redone only when its inputs change |
| `make bank-final`, `dram-final`, `top-final` | a level on to its clock tree, routing, fill, final report and GDS (stages `-cts`, `-grt`, `-route`, `-eco`, `-final`); a partition's ECO fits Vt only, the top's lands M9 on the PHY's supply pins, moves early register groups to the mean clock arrival and repairs with new cells and an incremental route |
| `make bank-views`, `dram-views` | a routed partition's Liberty view for SS, TT and FF, one session each, its abstract LEF and its mean clock arrival |
| `make top-final` | by default (`TOP_PARTITION_VIEWS=grt`) the top on views written from the partitions' global-routing databases, each partition built that far first; sign-off reads the routed views, and the top's timing ECO (`TOP_ECO_REPAIR=1`) waits for them |
| `make TOP_GRT_REPAIR_ROUNDS=3 top-final` | the top with three rounds of repair at global routing (one by default since run 025; none in runs 020, 021 and 024) |
| `make signoff` | every level to GDS, `signoff run` on each level (`signoff-LEVEL` alone), then the project's own checks |
| `make flat-timing` | flat timing of the whole design from each level's sign-off run (netlist, SS and FF SPEF, each partition's by instance path), both modes at SS and FF |
| `make physical` | partition utilisation, top channel widths and SLVT share on the routed databases |
| `make flat-ir` | top and worst partition IR drop from the sign-off reports, summed per rail against 3% |
| `make scan-flush-LEVEL` | every scan chain of a level traced in its netlist and flushed in simulation |
| `make reset-x` | four-state Icarus runs of every level's RTL and netlist, no control output unknown after reset |
| `make bank-check`, `top-check` | the floorplan and track checks on the placed database |
| `make model` | the three Murphi models (messages, bank pipeline, ring response class) and their broken-rule variants |
| `make bench` | the testbench alone |
| `make budgets` | the partitions' port budgets from the routed top, into `constraints/budgets/` and the plan's table |
| `make budgets-check` | every partition port group's budget against the flat run's worst path through it, both modes at SS and FF |
| `make dll-supply` | VDDDLL traced in the routed top and its LVS netlist to its bumps and the PHY only |
| `make handoff`, `handoff-check` | the hand-off views of the top in `build/handoff/` with their manifest, and their read-back against the routed top |

The top's stages up to placement run on `FLOW_CORES` (4) threads and the
later ones on `ROUTE_CORES` (8); the bank's on `bank_FLOW_CORES` and
`bank_ROUTE_CORES` (4 and 4) and the DRAM partition's on `dram_FLOW_CORES`
and `dram_ROUTE_CORES` (8 and 8), the counts of their recorded runs. Each
count is part of each stage's stamp, so a stage repeats exactly at the same
count.

Each own check has a variable that feeds it a bad input (`FLAT_TIMING_BREAK`,
`PHYSICAL_BREAK`, `FLAT_IR_BREAK`, `SCAN_FLUSH_BREAK`, `RESET_X_BREAK`,
`BUDGETS_BREAK`, `BUDGETS_CHECK_BREAK`, `DLL_SUPPLY_BREAK`,
`HANDOFF_CHECK_BREAK`), described in
`scripts/physical_checks.mk`, `scripts/sim_checks.mk`, `scripts/budgets.mk`
and `scripts/handoff.mk`.

## State

Closed: the specification, the interface, the review table, the protocol
models, the RTL of every level at full size and its freeze, the testbench
with its three figures at their goals and a directed bench for every model
counterexample, coverage and mutants in CI, the constraints of both modes,
the partitions' port budgets derived from the routed top (`make budgets`),
and the flow stages of every level from synthesis to GDS. Both partitions
are signed off: the bank (runs 024, 026 and 027) and the DRAM partition
(run 027), whose scan-enable nets are now split and whose crowded clock
roots are cleared before detailed routing; both again in run 033 with
`scan_en` timed at every SE and clock-gate test-enable pin in their shift
sign-off. The
ring's responses travel in two classes with a dateline, so a stop sends a
new response with one credit of its class, and each class's credits
alternate between forwarded and local responses while both wait, checked
by the protocol model and the bench runs `response_any_pace`,
`response_dateline`, `response_classes_apart`, `response_classes`,
`response_starvation`, `response_slow_downstream`, `forward_after_hold`
and `transit_behind_forwards`. A configuration transfer brings into force only
registers written since `cfg_rst_n`, checked by
`configuration_reset_rewrite`. On the mended RTL the top routes clean
with DRC and LVS clean, its scan chains flush, and the flat drop per rail
is within 3%, the DLL supply is tied only to its bumps, and the hand-off
check passes (run 034).

Open, each with its figure in the table above and its row in
`signoff/pending`:

- The top on the mended RTL (run 034). Spread over the die, the
  configuration shadow's status counters missed setup by 330.4 ps at
  global routing (run 033); fenced in the spine below the DRAM partition,
  the top read -33.7 ps there and routed clean. Its whole sign-off fails
  on setup (-59.0 ps in the ring stop's eject buffer, as on the earlier
  RTL), hold (-41.1 ps at FF into `u_bank3`'s eject pins), a pulse width
  and clock slew on one eject buffer register, port skew (47.2 ps against
  46.9 ps), slew (591 pins at SS) and the VSS drop (2.42% against 2.4%).
  The VSS drop had no pending row when the run was made, so its verdict is
  SIGNOFF FAIL; the row is listed now. Its global routing kept 1,287
  gcell edges over capacity after layer assignment, mostly on M6, which
  detailed routing resolved.
- The top on the present RTL and constraints (runs 036 and 037). Run 037
  built every level again from an empty build folder; both partitions
  sign off as in run 033. The top's synthesis (38,268 cells of its own),
  placement (+23.0 ps) and clock tree (setup -52.4 ps, hold +5.0 ps,
  2,721 hold buffers, `cfg_clk` at 569.1 ps against the shadow's 574.1 ps
  at SS) ran. Two causes of run 036's global-routing miss are mended in
  the flow: the placement's repair left the west ring registers' output
  buffers down the west edge channel, whose nets global routing took round
  `u_bank2` (`flow/fac_top/west_spine.tcl` now moves them beside the
  spine), and clock nets had M6 as their only horizontal layer, so layer
  assignment overflowed on M6 and the tree trunk to the west ring
  registers went over the north strip, 951 ps against the tree's mean of
  545 ps (`grt_layers.tcl` now opens M4 to clocks). With both, the first
  route leaves no gcell edge over capacity (2,581 before the clock change)
  and reads setup -1,088.6 ps before repair (-1,371.0 ps before). The
  open cause is the ring-stop region's west edge beside the spine (x 119
  to 130 um, y 85 to 115 um), which the guides fill vertically and
  horizontally: the west ring data turns south there to the ring buffers,
  bank 0's eject and response data come down the channel beside
  `u_bank0`, and bank 2's fill and miss data climb to the DRAM partition's
  south pins. About 420 nets are routed round `u_bank2` along the south
  or north strip, and repair_design on those routes, with legalisation
  and an incremental route, leaves setup worse than before it
  (-1,513.9 ps against -1,088.6 ps). The setup repair on global routes then
  ends at -326.7 ps on 902 endpoints (-1,466.5 ps with clocks on M5 and
  up), and the hold repair, on 2,486 endpoints (worst -282.8 ps), reported
  no iteration after its first in 17 minutes and was stopped. Rows cut
  from a 12 um column beside bank 2's pins, tried in a scratch build, made
  global placement diverge (GPL-0305). So
  the top was not routed, and it has no sign-off or own checks on this RTL
  (record 037).
- The shift mode's capture paths between the clocks. With `clk` and
  `cfg_clk` in phase in test, run 034's layout misses shift hold by
  337.2 ps at SS from the configuration node into the shadow, because its
  `cfg_clk` tree reaches its registers about 290 ps before the shadow's
  `clk` registers. Run 035's tree stage delays the `cfg_clk` tree to the
  shadow (15 buffers, 679.5 ps against 668.4 ps at SS) and its hold repair
  covers these paths; no routed layout has been timed with them yet.
- The top's timing ECO with its incremental route (`TOP_ECO_REPAIR=1`,
  `flow/scripts/eco.tcl`, `eco_route.tcl`, `flow/fac_top/eco_top.tcl`)
  stays in the tree outside the default build and CI; it last ran at
  commit 687155e (run 032).

- The top's setup, hold and clocks. The worst setup paths (-59.0 ps,
  run 034) run inside the ring stop's eject buffers, where the data
  registers take the clock before their launching registers (81 ps in run
  028). The hold misses are the boundary into `u_bank3`: its routed view
  asks more hold at its pins than the global-routing view on which run
  034's top was built; run 035 builds on the routed views. The ECO stage (`TOP_ECO_REPAIR=1`, not part of the
  build) balances the register groups on extracted wires and repairs slew
  and hold with new cells, which on run 028's top closed setup (+12.2 ps)
  and hold (+6.0 ps) on its own estimates; its route, which lays the whole
  block again, has not given a routed database: it stalled at the west
  ring inputs in runs 030 and 032 (1,629 and 1,229 markers), and the last
  mend there (each port group's clock stage in front of its driver) was
  stopped after five iterations unread. It was not run on run 034's top.
- The top's slew: 591 pins at SS over 0.32 ns, the worst at inputs of
  wire buffers that the repair at global routing inserted and at the
  `test_mode` port, which the floorplan's port buffers skip under case
  analysis.
- The top's VSS drop, 2.42% against its share of 2.4%, at a wire buffer
  in the west edge channel (run 034; 2.29% in run 028).
- Flat timing (run 034's layout, present constraints): setup -59.0 ps at
  SS and hold -48.9 ps at FF, the top's own misses, and the shift hold
  miss between the clocks above; the DFI paths meet setup and hold at both
  corners, and `scan_en` meets setup and hold at every SE and test-enable
  pin.
- The budgets check: 16 partition budgets in func and 14 in shift are
  looser than the flat run of run 034's layout measures (21 in func in run
  027), the worst the bank's `eject_valid` input minimum and the DRAM
  partition's `dram_ready` output maximum. The derivation counts from the top's mean and the
  check from each partition's own registers, and the partitions' clock
  pins plus their leads come before that mean (run 031). A bank built on
  budgets derived from run 028's top kept hold misses of -7.1 ps at FF on
  82 eject registers (run 031), so those budgets were not taken; the
  partitions are to be rebuilt on budgets derived from a routed top that
  meets its own timing.
- The DRAM partition's routed utilisation, 56.2%, outside the physical
  check's band of 54% plus or minus two points.
- The top is built on the partitions' routed views by default
  (`TOP_PARTITION_VIEWS=routed`), so a build from a clean clone routes both
  partitions before the top's synthesis; `TOP_PARTITION_VIEWS=grt`, on
  which runs 026 to 034 built the top, starts it after the partitions'
  global routing.

Listed misses and weaknesses:

- The response class is free of deadlock only on a ring whose node IDs
  rise except on one dateline link and whose requesters take their
  responses; a stop cannot check either, and a buffered response keeps the
  class in which it arrived, so `NODE_ID` and `NEXT_NODE_ID` may change
  only on an idle ring (Interface Specification, section 3.2). No test
  changes them under traffic.
- The head of the local responses is picked whatever its class, so a
  local response that waits for a held class holds back the other banks'
  responses of the other class. The rule bounds this by the credits of the
  held class; no directed case mixes the two classes among local
  responses.
- The models are cut down (Protocol Model Check, section 3): three stops
  with one entry a class, or two and two stops with up to four, a credit
  loop of two cycles against the RTL's six, and two banks at a stop that is
  not at the dateline.
- The main bench cannot see a local response's wait at the head of the
  local responses, which is not visible at the ports; only the directed
  cases and the stream phase of `response_classes` check that bound. In
  `response_head_held`, which fails when the pick is made afresh every
  cycle, the response leaves with the first credit of its class, so the
  wait for one forwarded grant first is not exercised there.
- `fac_pkg` still defines the three ring classes of the earlier rule
  (`CLASSES`), unused since the top's four classes moved to
  `fac_ring_class_pkg`, because a change to that package rebuilds both
  partitions.
- `scan_en` hold at the partitions' SE pins is +21.0 ps (bank) and
  +32.6 ps (DRAM partition) at FF, with a minimum input delay of 0 ps that
  leaves out the top's tree.
- `FLAT_TIMING_BREAK=liberty` reads the platform's clock gates, whose
  trouble appears only with an enable held at 1. With `scan_en` free in
  shift no mode holds one, and on run 034's layout with the present
  constraints the break reads the same figures as the normal run, so it no
  longer shows a failure of its own; the other four breaks of the flat
  check stand.
- Three DRAM mutants survive in the sign-off draw (28 of 30 and 19 of 20
  caught by the mutants check at commit 8b54725, above the bars of 26 and
  14). The bench run `miss_burst` (every bank's misses released together
  after `rst_n` alone, to lines whose tags differ in both beats of a miss
  record) catches the fourth of run 018, the arbiter's initial miss credits
  with bit 0 inverted. The three left change no port of the top in any
  test that the bench can run, by the reasoning below, which no proof
  backs:
  - the fill port 2 clock gate's enable held on in reset
    (`fac_dram_fill.sv:105`): the extra loads change the fill data only in
    cycles where its valid is low, and the bank keeps that data only while
    valid is high;
  - fill buffer SRAM address bit 3 stuck at 1 (`fac_sram_64x256.sv:14`):
    each entry is read back in the cycle after its write, writes are at
    least two cycles apart, and both use the same stuck address;
  - the read slot list written in every cycle (`fac_dram_read.sv:66`): the
    extra writes hit the slot at the write pointer, which is in use only
    with all 32 reads outstanding, and at most about six ever are.
  The first could be observed only at the partition's own ports, by a
  bench of its own; sign-off's bench check admits no reference into the
  design's hierarchy.
- Two DRAM mutants survive the whole-design draw on the present RTL (29
  of 30 and 19 of 20 in CI at commit baa98fb, as at 3709a9a). No legal input makes either
  visible at a port of the top, by the reasoning below, which no proof
  backs:
  - the write data clock gate's reset term stuck at 1
    (`fac_dram_evict.sv:79`): `dfi_wrdata` then loads in every cycle, but
    the two cycles that load a write's beats load the same data as before,
    and the value differs only while `dfi_wrdata_en` is low, when the PHY
    takes no write data;
  - entry 14 of the miss record queue loaded whenever the write pointer
    addresses it (`fac_dram_queue.sv:57`): that entry holds a waiting
    record only with all 32 records queued, while the scheduler holds one
    more and the four banks have 32 tokens between them. A probe in a
    scratch copy saw at most 31 queued and one in the scheduler, in the
    runs `misses` and `reset_clk`.
- The DRAM partition's gate simulation failed in run 018 from one random
  start (seed 2) in every test, because the PHY model armed its DFI checks
  on a single idle cycle that came by chance before the synchronised reset
  had acted. The model now arms after four idle cycles in a row, and all
  twelve runs pass; the failure is recorded in run 018.
- The DRAM partition's routing stage stops after six iterations
  (`dram_ROUTE_ITERATIONS`), and in run 027 it came clean only at the last
  of them (5, 5, 0 over iterations four to six).
- The hand-off model scales each output arc by the last buffer's table and
  leaves out the wire behind it, so with the SDC's 4 fF loads some scan
  outputs differ from the design (up to 17.3 ps in run 026; in run 034
  `scan_out[23]`, by 6.85 ps in setup and 7.10 ps in hold at FF); the
  check judges the arcs at no load, where the model is measured.
- The top's PHY supply bump at (183, 8) stands 19 um from the grid's VDD
  bump at (165, 12), off the 50 um pattern, as the DLL's bumps do.
- The top's ring inputs need hold delay at FF, since their 0 ps minimum
  input delay counts from a register at the mean clock arrival. With the
  west ring registers kept off the balancing step, the tree stage put 897
  hold buffers into the west strip instead of 1,479 (run 021, trial A);
  the HB delay cells, tried once, gave as many cells by area and 33.8 ps
  less setup, and are barred again.
- The top's own logic (34,675 cells after synthesis, run 019) is above the
  planned 13,000 and the locked ceiling of 26,000, within the 1.5 times that
  sign-off's size check allows.

Detailed routing took 44 minutes for the bank on four threads (run 024),
37 for the DRAM partition's six iterations on eight (run 027) and 174
minutes for the top's stage on twelve (run 034); in run 037 the
partitions' routes took 38 and 26 minutes and the top's tree stage 12.6,
on the same thread counts. Both partitions are signed off; the top
is not.
