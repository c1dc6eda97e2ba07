# Sweetgale-FAC

Sweetgale-FAC is the force-accumulation cache of one LPDDR5X x16 channel of a
molecular-dynamics accelerator. It takes accumulate flits from the on-chip
ring, adds their eight 32-bit lanes into a 32 KiB write-back cache of four
bank partitions, and keeps the cache backed by its channel through its own
DRAM partition and a hard PHY. It is built hierarchically in ASAP7 at
1,066.7 MHz (0.9375 ns at SS, 0.63 V, 100 C) with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Placed top level](runs/fac_top_placed.png)

The picture shows the top level placed (run 008): the four bank partitions
in the corners, the DRAM partition in the middle of the north row, the PHY
on the south edge and the ring stop's cells between them.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it. Runs are recorded in `runs/`. No level
has been routed yet, so nothing below is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Accumulates per 1,000 cycles, lines resident | >= 1000 | 1000 | bench `workload` | met |
| One bank, accumulates per 1,000 cycles | >= 500 | 502 | bench `workload` | met |
| Ring pass-through, west pin to east pin | <= 4 cycles | 3 | bench `workload` | met |
| fac_bank placed WNS at SS | >= -47 ps (trial) | +39.6 ps | 002 | met at placement |
| fac_dram placed WNS at SS | >= -47 ps (trial) | +27.8 ps | 003 | met at placement |
| fac_top placed WNS at SS | >= -47 ps (trial) | +30.7 ps | 008 | met at placement |
| Bank utilisation | 53% | 53.0% | 002 | met at placement |
| DRAM partition utilisation | 54% | 54.1% | 003 | met at placement |
| Top channels | <= 12 um | 11.988 um widest | 007 | met at placement |
| SLVT share | <= 35% | 9.2% (bank), 9.0% (DRAM) | 002, 003 | met at placement |
| Setup and hold at SS and FF, extracted | no violation | not routed | | open |
| Static IR drop per rail, flat | <= 3% | not run | | open |
| DRC and LVS | clean | not run | | open |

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

It runs the testbench and mutants on the RTL
(`signoff run signoff/fac_top.toml --only lock,design,bench,mutants`), the bank
partition's flow through global placement with its gate checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply fails it), the floorplan check on that placement,
synthesis of the DRAM partition and of the top, and `signoff run --early` on
every level. It ends with a line `check: N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make bank-place`, `dram-place`, `top-place` | a level through detailed placement, each stage redone only when its inputs change |
| `make bank-check`, `top-check` | the floorplan and track checks on the placed database |
| `make model` | both Murphi models and their broken-rule variants |
| `make bench` | the testbench alone |

## State

Closed: the specification, the interface, the review table, the protocol
models, the RTL of every level at full size, the testbench with its three
figures at their goals and a directed bench for every model counterexample,
mutants in CI, the constraints of both modes, and placement of every level
on its floorplan with setup met at SS (runs 002, 003, 008).

Open: clock trees, routing, GDS and the whole sign-off of every level, the
partitions' timing views for each corner, and the top's size: its own logic
(about 36,000 logic cells after synthesis, run 004 and 008) is far above its
planned 13,000 and the locked ceiling of 26,000, though within the 1.5 times
that sign-off's size check allows. The open sign-off items are listed in
`signoff/pending`. Nothing is signed off.
