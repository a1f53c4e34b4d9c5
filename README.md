# Skyros-MCG

Skyros-MCG is the egress mirror and copy-to-CPU buffer governor of a switch ASIC. For every copy that an egress
pipeline asks to make of a packet (a mirror, a sample or a CPU trap), it decides whether the copy is admitted whole,
admitted truncated or dropped. It meters each of 512 mirror sessions with a token bucket, holds each session and each
of 16 sub-pools to an occupancy limit, and keeps a table of the original packets whose copies are still in the buffer,
so that an original is charged to its sub-pool once however many copies it has. The block is one flat level in ASAP7 at
1.1 GHz, with about 50,000 cells and 12 SRAM macros, laid out as a 4.5:1 strip, with full scan, a March C- memory BIST
and an IEEE 1149.1 TAP.

![Placed Skyros-MCG](runs/flow-placed.png)

The picture is the placed database at depth 92 (commit 94c8b6c): the macro row along the north edge, configuration
macros at the west end, each pair facing across its channel, and the logic band below.

## Targets and results

Figures marked "est." rest on the macros' typical-only timing views. Each names the run record under `runs/` that
made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, func, after placement | 909 ps; WNS no worse than -45 ps at placement | WNS -3.1 ps, TNS -34 ps, ideal clocks (est.) | runs/table.rst, commit 94c8b6c |
| throughput | 1,000 events per 1,000 cycles | 1000 | bench `workload`, signoff bench at 94c8b6c |
| verdict latency, uncontended | at most 12 cycles | 9 | bench `latency` |
| BIST run time | under 5,000 core cycles | 2,681 (bench upper bound) | bench `bist` |
| cells | about 50,000 | 44,377 synthesized at depth 92; about 49,800 with the hold-buffer estimate | runs/synth-depth.rst |
| utilization at floorplan | 54% | 54.00% | build of 94c8b6c, `flow/check_targets.tcl` |
| outline | 4.5:1 | die 307.5 x 68.6 um (21,087 um2), aspect 4.48 | build of 94c8b6c |
| SLVT share | at most 28% of instances | 3.7% after placement | runs/table.rst |
| line and branch coverage | 90% each | 98.6% and 97.9% | signoff coverage at e3d6522 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | signoff mutants at e3d6522 |
| scan chains | 16, lengths within 5 flops | 16 chains of 622 or 623 flops; shift simulation passes through every chain | runs/flow-route.rst |
| setup at SS and hold at FF after the clock tree, func | met | setup -18.4 ps, hold +9.3 ps after global-route repair (est.) | runs/flow-route.rst |
| detailed routing | no markers | first pass left 20,639 markers; not finished | runs/flow-route.rst |
| IR drop | 2.4% at the workload's power | not run yet | |
| sign-off | SIGNOFF PASS in every mode | not run yet: the design is not signed off | signoff/pending |

## What is closed and what is open

Closed: the specification and interface specification (doc/), the design review table, the full RTL at its chosen
table depth, the reference model with its directed cases, the testbench with mutants and coverage in CI, the
constraints for the four modes, and the flow through detailed placement, which meets the placement timing bound.

Open: detailed routing (its first pass left 20,639 markers), the GDS, the whole sign-off run in every mode, hold in
shift mode at FF (three misses), and the own checks on a final database. Each open sign-off item is listed in
`signoff/pending`. The RTL is not frozen yet. The design is not signed off.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design and bench checks and mutants, the refresh unit test, the directed cases against the reference model, the flow through global placement with its checks, and `signoff run --early` |
| `make bench` | `signoff run signoff/skyros_mcg.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flop swap, power grid, global placement, timing repair and detailed placement, each saving a database under `build/flow/` |
| `make flow-picture` | the layout picture of the placed database |
| `make scan-stitch clock-tree route final` | the stages after placement: chains, clock trees, routing and the final views |
| `make own-checks` | scan shift simulation, four-state reset simulation, targets and the IR restatement on the final database |
| `make cases` | regenerates the directed cases with the reference model and compares them |

`build/` may be a link to a cache folder; every stage is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, memories, clocks, modes, floorplan and budgets.
- `doc/interface.rst`: ports, APB registers, the TAP, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.
