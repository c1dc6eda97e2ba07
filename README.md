# Sweetgale-FAC

Sweetgale-FAC is the force-accumulation cache of one LPDDR5X x16 channel of a
molecular-dynamics accelerator. It takes accumulate flits from the on-chip
ring, adds their eight 32-bit lanes into a 32 KiB write-back cache of four
bank partitions, and keeps the cache backed by its channel through its own
DRAM partition and a hard PHY. It is built hierarchically in ASAP7 at
1,066.7 MHz (0.9375 ns at SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed top level](runs/fac_top_routed_021.png)

The picture shows the top level routed in run 021: the four bank
partitions in the corners, the DRAM partition in the middle of the north
row, the PHY on the south edge, the ring stop in the region around the
PHY, the ring registers in the edge channels beside the ring pins, and the
ring's wires along the spine between the north and south banks.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it and the commit it ran at. Runs are
recorded in `runs/`, and `runs/signoff.csv` holds the figures of the last
whole sign-off run of each level. Every level has a routed GDS and a whole
sign-off run (the top since run 021). The bank partition is signed off
(run 024); the DRAM partition and the top are not. Figures through the SRAMs
are estimates, because their Liberty views are typical only.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Accumulates per 1,000 cycles, lines resident | >= 1000 | 1000 | bench `workload`, 018, 720d04a | met |
| One bank, accumulates per 1,000 cycles | >= 500 | 502 | bench `workload`, 018, 720d04a | met |
| Ring pass-through, west pin to east pin | <= 4 cycles | 3 | bench `workload`, 018, 720d04a | met |
| Line and branch coverage of the bench | >= 90% | 100% and 100% (bank), 99.4% and 99.3% (DRAM partition), 99.8% and 99.7% (whole design); one exclusion, with its reason in `signoff/fac_top.toml` | 018; CI at 0f57615 | met |
| fac_bank setup, extracted, SS | >= 0 | +13.6 ps | 024, 86e8860 | met |
| fac_bank hold, extracted, FF | >= 0 | +5.8 ps, with the derived port budgets (run 018: -0.9 ps on 4 eject_data_q registers) | 024, 86e8860 | met |
| fac_bank DRC, LVS | clean | clean (the kit has no antenna rules) | 024, 86e8860 | met |
| fac_bank static IR drop | <= 0.6% | 0.543% (VSS, at the tag SRAM), with every rail end fed from both sides | 024, 86e8860 | met |
| fac_bank mutants, all and control | >= 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 018, 720d04a | met |
| fac_bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | 024, 86e8860 | met |
| Bank utilisation | 53% | 53.0% placed, 54.6% routed (within the check's 2 points) | 024, 86e8860 | met |
| fac_dram setup, extracted, SS | >= 0 | +1.2 ps after the ECO stage (-1.0 ps before it) | 018, ECO at 82ac5aa | met |
| fac_dram hold, extracted, FF | >= 0 | -4.2 ps on 26 beat_data input registers after the ECO stage (-7.6 ps on 85 before it) | 018, ECO at 82ac5aa | open |
| fac_dram slew | <= 0.32 ns | 1.095 ns on 79 pins of one net from test_mode | 018, 98f6679 | open |
| fac_dram DRC, LVS | clean | LVS clean, 52 spacing markers at the edge pins (run 018); with pins kept clear along their track, detailed routing read 11 violations at its seventh iteration when it was stopped (run 022: 25) | 018, 98f6679; 025, 27a919b | open |
| fac_dram static IR drop | <= 0.6% | 1.391% (VSS), 0.712% (VDD), at the clock buffers in the top row | 018, 98f6679 | open |
| fac_dram gate simulation | every run passes | passes, after the PHY model's arming was mended | 018, 98f6679 | met |
| fac_dram mutants, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants check, 8b54725 | met, three survivors listed below |
| DRAM partition utilisation | 54% | 54.1% placed, 57.0% routed | 018, 720d04a | met at placement |
| fac_top mutants, whole-design bench | >= 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | CI at 0f57615 | met |
| fac_top global routing | no overflow | 0 gcells over capacity (818,063 um of wire); after one round of repair and the clock retune, setup -7.6 ps on one endpoint and hold +3.3 ps (before repair -366.1 and -24.8 ps), on the partitions' global-routing views | 025, 4e0462c | met (overflow), setup 7.6 ps short |
| fac_top, routed | GDS and a whole sign-off | routed to GDS with 16 violations left by detailed routing (M6 shorts at the west edge of u_bank2 and at u_dram); whole sign-off run, not signed off | 021, c857703 | met, sign-off open |
| fac_top setup, extracted, SS | >= 0 | -419 ps on 599 endpoints, west ring registers to the ring stop; no repair at global routing | 021, c857703 | open |
| fac_top hold, extracted, FF | >= 0 | -102.4 ps on 800 endpoints, ring-stop eject registers into the banks' eject ports | 021, c857703 | open |
| fac_top slew and capacitance | <= 0.32 ns | 1.169 ns, 947 pins over at SS; 7 pins over their capacitance limit (run 021); repair_design now runs at global routing and found 286 slew and 8 capacitance violations there (run 025), not yet measured by sign-off | 021, c857703; 025, 4e0462c | open |
| fac_top port skew at SS | <= 46.9 ps | 54.4 ps, west ring registers early (TT and FF pass) | 021, c857703 | open |
| fac_top DRC, LVS | clean | 10 M4.S.2 markers at the DRAM partition's west pins; LVS one short (VDD, VSS and two nets) | 021, c857703 | open |
| fac_top static IR drop | <= 2.4% | 15.4% (VDD), 16.0% (VSS) and 3.5% (VDDDLL) at the PHY's supply nodes; 5.6% and 6.3% elsewhere, north of the PHY | 021, c857703 | open |
| Top block-pin clock leads | partition's mean arrival, PHY 110 ps | within 15.6 ps of each lead on global routes after the retune (run 024); in run 021's routed top they were 161 to 278 ps late at SS, because the mean was read while the taps loaded the port buffer | 024, 2c28a08 | met at global routing |
| Top channels | <= 12 um | 11.988 um widest | 021, routed | met |
| SLVT share | <= 35% | 10.0% (bank), 13.4% (DRAM), 4.1% (top), 8.7% (die) | 021, routed databases | met |
| Static IR drop per rail, flat | <= 3% | 17.40% per rail (top 16.01% at the PHY plus DRAM partition 1.39%) | 021, c857703 | open |
| Flat timing, all levels, extracted | no violation | func setup -419.0 ps and hold -100.5 ps at SS (dram_cfg into the DRAM partition, now timed), setup -93.3 ps and hold -104.9 ps at FF; DFI setup and hold met (+338.5 and +49.5 ps at worst); each partition's own exceptions applied | 021 databases, dbfce7f | open |
| Scan flush through every chain | every chain flushes | bank 4 chains, 3,798 flops (again on run 024's netlist, with its new scan-input buffers); DRAM 4 chains, 5,774 flops; whole design 24 chains, 36,819 flops in 5,435 shifts, on their final netlists | 018, 021 and 024 | met |
| No control output unknown after reset | none unknown | none, in six four-state runs (RTL and synthesised netlist of every level) | 018 and 019 netlists | met |
| DLL supply tied only to its bumps | VDDDLL on the PHY and its two bumps only | DLL SUPPLY PASS on the routed database and the LVS netlist; fails on a via joining it to VDD | 021 database, 178bdb5 | met |
| Hand-off views read back | pins, obstructions, port timing within a few ps | HANDOFF CHECK FAIL: six bare M9 supply pins over the DLL quarter (cut in the flow since, not rebuilt) and the timing model's output hold off by up to 18 ps | 021 database, 178bdb5 | open |

## RTL freeze

The RTL is frozen at commit 9e07803 (eject buffers of six flits). From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. On the frozen RTL, placement in run 018
measured the partitions' utilisation of their standard-cell rows, and the
outlines below hold the targets:

| Level | Outline (um) | Target | Placed | Routed | Run |
|---|---|---|---|---|---|
| fac_bank | 108.000 x 97.992 | 53% | 53.0% (5,580 of 10,527 um2) | 54.6% (run 024) | 018 |
| fac_dram | 127.008 x 96.960 | 54% | 54.1% (6,625 of 12,242 um2) | 57.0% | 018 |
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
| `make bank-final`, `dram-final`, `top-final` | a level on to its clock tree, routing, fill, final report and GDS (stages `-cts`, `-grt`, `-route`, `-final`, and for a partition the timing ECO `-eco` before `-final`) |
| `make bank-views`, `dram-views` | a routed partition's Liberty view for SS, TT and FF, one session each, its abstract LEF and its mean clock arrival |
| `make TOP_PARTITION_VIEWS=grt top-final` | the top on views written from the partitions' global-routing databases, so that it builds while they route; sign-off reads the routed views |
| `make TOP_GRT_REPAIR_ROUNDS=3 top-final` | the top with three rounds of repair at global routing (one by default since run 025; none in runs 020, 021 and 024) |
| `make signoff` | every level to GDS, `signoff run` on each level (`signoff-LEVEL` alone), then the project's own checks |
| `make flat-timing` | flat timing of the whole design from each level's sign-off run (netlist, SS and FF SPEF, each partition's by instance path), both modes at SS and FF |
| `make physical` | partition utilisation, top channel widths and SLVT share on the routed databases |
| `make flat-ir` | top and worst partition IR drop from the sign-off reports, summed per rail against 3% |
| `make scan-flush-LEVEL` | every scan chain of a level traced in its netlist and flushed in simulation |
| `make reset-x` | four-state Icarus runs of every level's RTL and netlist, no control output unknown after reset |
| `make bank-check`, `top-check` | the floorplan and track checks on the placed database |
| `make model` | both Murphi models and their broken-rule variants |
| `make bench` | the testbench alone |
| `make budgets` | the partitions' port budgets from the routed top, into `constraints/budgets/` and the plan's table |
| `make dll-supply` | VDDDLL traced in the routed top and its LVS netlist to its bumps and the PHY only |
| `make handoff`, `handoff-check` | the hand-off views of the top in `build/handoff/` with their manifest, and their read-back against the routed top |

Stages up to placement run on `FLOW_CORES` (4) threads and the later ones on
`ROUTE_CORES` (8); both counts are part of each stage's stamp, so a stage
repeats exactly at the same count.

Each own check has a variable that feeds it a bad input (`FLAT_TIMING_BREAK`,
`PHYSICAL_BREAK`, `FLAT_IR_BREAK`, `SCAN_FLUSH_BREAK`, `RESET_X_BREAK`,
`BUDGETS_BREAK`, `DLL_SUPPLY_BREAK`, `HANDOFF_CHECK_BREAK`), described in
`scripts/physical_checks.mk`, `scripts/sim_checks.mk`, `scripts/budgets.mk`
and `scripts/handoff.mk`.

## State

Closed: the specification, the interface, the review table, the protocol
models, the RTL of every level at full size and its freeze, the testbench
with its three figures at their goals and a directed bench for every model
counterexample, coverage and mutants in CI, the constraints of both modes,
the partitions' port budgets derived from the routed top (`make budgets`),
and the flow stages of every level from synthesis to GDS. The bank
partition passes its whole sign-off (run 024). The DRAM partition was
rebuilt on the budgets with its rail ends fed and its edge pins clear of
the grid (run 022), but its detailed routing was cut off and has not
finished since; its sign-off figures are still those of run 018. The top
was last routed to GDS in run 021, with a whole sign-off run. On the new
partition views it now reaches global routing with no overflow and its
block clock pins at their leads (run 024), and it has not been routed
again.

Open, each with its figure in the table above and its row in
`signoff/pending`:

- The top's long wires. Nothing repairs the top after placement: repair at
  global routing stopped on the parasitics state after the clock retune
  (EST-0104, run 024), and no round of it has run. Before repair the
  top reads -488.3 ps of setup on global routes, worst on the synchronised
  reset's path to the eject buffers' clock gates, which runs 135 um to the
  west edge channel and back with 689 ps of slew, and then on 288 inputs
  of the west ring registers (-148 ps). In run 021's routed top this showed
  as -419 ps of setup and 947 pins over the slew limit.
- The top's hold after routing, run 021's -102.4 ps into the banks' eject
  ports, came from block clock pins tapped 161 to 278 ps late. The taps are
  now set against the mean read after they hang on their own drivers, and
  retuned on the global routes, where hold reads -11.9 ps before repair
  (run 024); the routed figure is not measured.
- Congestion south of the DRAM partition: run 024 routes globally with no
  overflow on any layer. Fencing the ring stop's eject buffers, responses or
  queues, tried in run 023, made timing and congestion worse and was
  dropped; the wire count by group is in the plan, section 4.6.
- The top's static IR drop at the PHY: the check's inputs were mended (the
  PHY's power was counted twice, and bumps fed one point each), and no
  sign-off run has read them. A probe with the PHY alone still reads 5.6%
  on VDD, most of it in the PHY's own M8 stripes between the single node
  where the check draws its current and the nearest strap.
- The top's routing, DRC and LVS faults of run 021 (M6 shorts where the
  west channel's wiring ran into `u_bank2`, the DRAM partition's edge-pin
  markers) wait for the next routed top on the new views.
- The DRAM partition: hold on its `beat_data` registers, IR at its top-row
  clock buffers, slew on `test_mode` and its edge-pin DRC were addressed in
  run 022, whose routing still ended with 25 violations at the strap ends
  beside its south pins; its routed utilisation of 57.0% (run 018) is
  outside the physical check's band.
- The within-clock exception on `dram_cfg` and `cfg_ready` is gone: nothing
  holds them while the scheduler reads them, so the path is timed, and its
  hold miss in flat timing (-100.5 ps at SS) waits for the next build.
- The hand-off read-back (`make handoff-check`) fails on six bare M9 pins
  over the DLL quarter, cut in the flow since, and on the timing model's
  output hold, which differs from the design by up to 18 ps.

Listed misses and weaknesses:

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
- The DRAM partition's gate simulation failed in run 018 from one random
  start (seed 2) in every test, because the PHY model armed its DFI checks
  on a single idle cycle that came by chance before the synchronised reset
  had acted. The model now arms after four idle cycles in a row, and all
  twelve runs pass; the failure is recorded in run 018.
- The top's repair after global routing leaves out `repair_design`, whose
  own legalisation failed on long-wire buffers over the partitions (run
  019), and which stopped at once on the parasitics state (EST-0104) when
  it was tried after the clock retune (run 024). Its own rounds of setup
  repair have not yet finished a round (run 020), and runs 021 and 024 ran
  none.
- The partitions' stamps: run 022's synthesis read a first version of the
  budget files, which were written again while it ran, so its ECO, final
  and view steps were run with the flow's own commands outside the stamps.
  The bank was rebuilt through the stamps in run 024; the DRAM partition
  was not.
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
112 for the DRAM partition on eight (run 018) and 99 for the top on eight
(run 021). Only the bank partition is signed off.
