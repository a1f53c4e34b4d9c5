# Skyros-MCG

Skyros-MCG is the egress mirror and copy-to-CPU buffer governor of a switch ASIC. For every copy that an egress
pipeline asks to make of a packet (a mirror, a sample or a CPU trap), it decides whether the copy is admitted whole,
admitted truncated or dropped. It meters each of 512 mirror sessions with a token bucket, holds each session and each
of 16 sub-pools to an occupancy limit, and keeps a table of the original packets whose copies are still in the buffer,
so that an original is charged to its sub-pool once however many copies it has. The block is one flat level in ASAP7 at
1.1 GHz, with about 43,000 synthesized cells (55,247 placed, 1,638 spare cells among them) and 12 SRAM macros, laid
out as a 4.5:1 strip, with full scan, a March C- memory BIST and an IEEE 1149.1 TAP. The signed-off release is 1.3,
metal revision 1 of release 1.2: an interrupt for the in-flight table filling up and new revision fields, made from
29 spare cells in metal only, on release 1.2's base layers. It is built from tag `v1.3` (commit df90f92):

    git checkout v1.3
    make signoff

The main line carries revision B (release 1.4): release 1.3's function in the RTL itself, with its own revision
fields (`ID[23:16]` 0x03, IDCODE 0x2534D001), and each of the 22 memory clock pins behind its own clock gate. Its
first layout draws 71.2 mW at the workload (est.), against release 1.3's 116.5 mW, but misses sign-off by one hold
endpoint in BIST mode (-3.6 ps at FF), so it is not signed off and release 1.3 stays the signed-off release. The
table below is release 1.3's; revision B's figures are under "Revision B on the main line".

![Skyros-MCG floorplan](runs/eco1-final.png)

The picture is the final database of release 1.3 drawn as a floorplan: the twelve SRAM macros along the north
edge, named by their wrappers, the standard cells below in three shades of density, the 126 spare clusters in blue,
the 10 clusters whose spares metal revision 1 uses in orange, and the pins in red.

## Targets and results

The figures come from release 1.3's build (runs/release-1.3.rst): one build from an empty `build/` in a clean clone,
release 1.2 by `make signoff` at commit 3635482, then metal revision 1 by `make eco1 eco1-synth` at ee2d948 and
`make eco1-signoff SIGNOFF_ARGS=--record` at ef79fe0 in the same build, then `signoff run --release` on both
configurations. "ECO sign-off" below is the ECO's record run; the release level's own figures are those of release
1.2, which the rebuild gave again (record check: all 20 within their bounds). Figures that rest on the macros'
typical-only views are marked "est.". The rebuild of both levels by one `make signoff` at tag `v1.3` gave every recorded
figure again (runs/rebuild-1.3.rst).

| target | specification | measured, release 1.3 | run |
|---|---|---|---|
| core clock at SS, func and capture | 909 ps | setup +9.3 ps (+8.7 ps in release 1.2) (est.) | ECO sign-off |
| core clock at SS, BIST | 909 ps | setup +22.2 ps (est.) | ECO sign-off |
| hold, every mode and corner | met | +6.8 ps at FF, worst of all modes (est.) | ECO sign-off |
| the change's own paths | met in every mode and corner | setup +74.9 ps at worst (read data bit 3), hold +22.4 ps (the scan link into `irq_status[3]`) (est.) | ECO sign-off, `eco/new_paths.py` at tag `v1.3` |
| clock skew and port registers | port registers within 5% of the period of the mean arrival | skew 44.1 ps; port registers within 12.1 ps | ECO sign-off |
| clock pin slew at TT | at most 60 ps | 52.7 ps at worst, no pin over | ECO sign-off |
| slew, capacitance, fanout | Liberty's limits | met | ECO sign-off |
| metal only | no cell added, moved, resized or swapped; base layers, placement, ports, pins and outline kept | 0 cells added, removed, resized or moved; 63 nets rerouted; frozen check passes against the rebuilt release database | ECO sign-off frozen and goals |
| base-layer digest | equal to release 1.2's committed digest | equal, for the rebuilt release database and for the ECO database | release and ECO sign-off `rebuilt` |
| equivalence | the ECO netlist equals the resynthesized patched RTL | passes, the three spare flops matched to `irq_status[3]`, `irq_enable[3]` and `table_full_previous` | ECO sign-off equiv and rtl |
| throughput | 1,000 events per 1,000 cycles | 1000 | ECO sign-off bench |
| verdict latency, uncontended | at most 12 cycles | 9 | ECO sign-off bench |
| BIST run time | under 5,000 core cycles | 2,681 (bench) | ECO sign-off bench |
| gate-level simulation | bench passes on both netlists | passes, resynthesized and ECO netlists | ECO sign-off gatesim |
| cells | about 50,000 planned; restated at about 43,000 | 43,204 resynthesized from the patched RTL (reference only); 55,247 placed, 29 of the 1,638 spares in use | ECO sign-off |
| outline | die fixed at RTL freeze, at most 21,100 um2 | 307.638 x 68.580 um (21,097.8 um2) | ECO sign-off goals |
| utilization at floorplan | 54% at RTL freeze | 54.59% of the frozen core | own targets check |
| SLVT share | at most 28% of instances | 10.53% | own targets check |
| routing, DRC, LVS | clean | 0 violations, opens or shorts; DRC deck and LVS clean | ECO sign-off |
| power at the workload | recorded | 116.6 mW (est.) | ECO sign-off |
| IR drop | 2.4% at the workload's power (3% at 1.25 times it) | 1.80% (est.) | ECO sign-off ir, own IR restatement |
| line and branch coverage | 90% each | 99.1% and 98.7% of the patched RTL | ECO sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (one survivor) and 100% | ECO sign-off |
| scan chains | 16, lengths within 5 flops | 16 chains of 632 to 635 flops (three spare flops joined to chain 8); shift simulation passes through every chain | own checks on the ECO database |
| spare cells | every kind within about 15 um of every logic cell | 1,609 spares free; every kind's free spares within 14.9 um | own spare check on the ECO database |
| sign-off | SIGNOFF PASS at every level | both levels pass: release and ECO | runs/release-1.3.rst |

## What is signed off and what is not

Release 1.3 is signed off at both levels (runs/release-1.3.rst). Its release level read `SIGNOFF PASS skyros_mcg: 30
passed; not applicable: frozen, antenna, levels, faults` at commit ee2d948, and metal revision 1 read `SIGNOFF PASS
skyros_mcg_eco1: 31 passed; not applicable: antenna, levels, faults` at af5aac9, both with `--release`. The ECO's own
checks on its database pass: scan shift through every chain, four-state reset on the patched RTL and the ECO
netlist, targets, the IR restatement, BIST through the TAP on the ECO netlist, the spare check (used spares exempt,
free spares within 14.9 um of every logic cell) and the base-layer comparison.

Release 1.3 was rebuilt by one `make signoff` from an empty build in a clean clone at tag `v1.3`, both levels in
the one command, in 4 hours 26 minutes (runs/rebuild-1.3.rst). The release level read `SIGNOFF PASS skyros_mcg: 30 passed; not
applicable: frozen, antenna, levels, faults`, with all 20 recorded figures equal, and metal revision 1 read
`SIGNOFF PASS skyros_mcg_eco1: 31 passed; not applicable: antenna, levels, faults`, its 20 recorded figures equal too. The release database's base-layer digest, spare inventory and chain description equal the committed
ones, and so do the ECO database's digest, chain description and spare inventory, so the metal revision's masks
are reproduced by the one command.

The power baseline of release 1.3 (runs/power-baseline.rst), from the rebuild's final databases, is 116.5 mW at the
workload, of which the macros draw 90.8 mW: 65.0 mW on the 22 memory clock pins, which are clocked in every cycle,
and the 24 mW that the specification adds for IR. Over the workload 5 or 6 of those pins are needed in a cycle. With
every memory clock pin gated exactly the estimate is 67.5 mW, and with the ten grant-dependent pins on registered
enables 75.7 mW (estimates, from the macros' typical-only views).

Release 1.2 (tag v1.2) is the base that metal revision 1 is made on (runs/release-1.2.rst), and release 1.1 (tag
v1.1) the database before the spare cells.

Limits of what is signed off: every slack, the power and the IR drop rest on the macros' typical-only timing and
power views, so they are estimates. The margins are small: setup +9.3 ps at SS and hold +6.8 ps at FF. Sign-off's
power counts no energy on the macros' address and data bus pins; at the workload's activity their Liberty energies
come to about 3.2 mW, so the power figures are low by about that much (runs/power-baseline.rst). The review of release 1.2
counted 98 clock leaves with their buffer more than 15 um from their registers' centre, on an earlier build; the
power baseline's own trace of release 1.3's database counts 44 leaf buffers over 15 um and 113 over 10 um, all on
gated leaves (a weakness of the tree stage, not a failed check). One
mutant survives (`read_pending` stuck at 1 in `u_counters.u_count0`): it changes the wrapper's read register only
in cycles that nothing reads, so no port sees it and no test can kill it.

### Revision B on the main line

The main line carries revision B's function, with the memory clocks gated and laid out once (below). Its RTL has `IRQ_STATUS[3]` and `IRQ_ENABLE[3]` as
ordinary source, with bit 3 of the write data carried from P2 to AC like bits 2:0, and reads `ID[23:16]` 0x03 and
IDCODE 0x2534D001. The testbench, the directed cases and the reference model are complete for gating the memories'
clocks as of commit 42f002b, and stay fixed while that work is done.

| check on revision B's RTL | result | commit |
|---|---|---|
| sign-off's lock, design and bench checks: the twelve runs on the RTL | pass; 31.3 s of RTL simulation for the twelve runs (at most 40); 1,000 events per 1,000 cycles, verdict latency 9 cycles, BIST 2,681 cycles | 759f3ae, CI |
| directed cases | 20 cases, each regenerated by the reference model and equal to the committed one, and passing as sign-off's extra bench; `irq_fill_clear` places a write of 1 to `IRQ_STATUS[3]` in the cycle of the table filling | 759f3ae, CI |
| mutants | 96.7% (29 of 30; the survivor as above) and 100% in control (20 of 20) | 759f3ae, CI |
| line and branch coverage | 99.1% and 98.7% | 759f3ae, CI |
| four-state reset of the RTL | no control output unknown after reset; `ID[31:16]` reads 0x4D03 and IDCODE 0x2534D001 | 759f3ae, CI |
| gate-level simulation on the synthesized netlist (43,110 cells) | the twelve runs pass from three random starts and from all ones; no final netlist exists yet, so sign-off's gatesim check fails on it | netlist from the RTL of b09b6fd, bench of 42f002b, run at 726cb6b |
| flow to global placement, `signoff run --early` | lock, placement, sdc, constrained and exceptions pass (44,562 timed endpoints, 36 exceptions) | 759f3ae, CI |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes in 15 min 17 s on an otherwise idle machine (17 min 34 s beside a layout run at 759f3ae); the twelve runs took 32.1 s of RTL simulation there | 8db32ce |

The memory cases sit in the existing runs: every macro read after 64 idle cycles (`single`, and again after BIST in
`bist`), hits to one session of each bank 1 to 8 dispatch slots apart and both FIFOs from empty to full to empty
(`bist`, after the BIST of every macro, and `single`), commits racing copies on both configuration macros
(`apb_traffic`), counter reads while intake is stalled by a full table and a full copy FIFO (`table_full`), and each
reset alone on an idle block with an access in the first cycle after (`resets`). To keep the runs within 40 s, the
random traffic after BIST was cut from 2,000 to 1,000 cycles, the traffic after the forced refresh from 6,000 to
2,000, and the late-enable steps now run under the light traffic before tick 28; those runs keep their checks. What the ports cannot show: a FIFO written and read at one address in
adjacent cycles (the FIFO case infers that the macro is used from more than 32 words held), and the one-cycle stall
that a counter access makes. `irq_fill_clear` assumes that a `STATUS` read and an `IRQ_STATUS` write in one dispatch
slot are carried out in one cycle, as every access is an event in the dispatch order, and the race leaves its
session's tokens and counters unknown to the model, so the case does not read them.

#### The memory clock gates and the first layout

Each memory clock pin is driven by its own ICGx5 gate in its memory wrapper, placed beside the pin, with `scan_en`
as test enable like every other clock gate. 18 pins gate on their exact enables; the four state banks' read pins
gate on a registered superset (`ds_bank_open`). Each wrapper asserts that an access finds its gate open, in every
RTL run. The enable table at placement and after the tree is in runs/memory-gates.rst (worst exact enable +80.5 ps
at SS after the tree, pin slew 45 to 46 ps).

| check on the gated RTL | result | run |
|---|---|---|
| sign-off's bench, cases, mutants, coverage, RTL and gatesim checks | pass; mutants 93.3% and 95% in control (28 of 30, 19 of 20), coverage 99.1% and 98.7%; the twelve runs 25.9 s of RTL simulation | sign-off run of runs/revision-b-layout.rst |
| ports against step 1 (99f22a0), every edge of clk, pclk and tck, twelve runs and the cases (`make check-ports`) | equal | CI |
| wrapper bench: FIFO write and read of one address in adjacent cycles, counter read meeting its write-back, every macro clock pulse against its gate (`make check-memory-gates`) | pass, 76 cases | CI |
| wrapper assertion with a state-bank read gate one cycle late (`make check-gate-assertion`) | fires, as it must | CI |

| figure of the first layout | release 1.3 | revision B |
|---|---|---|
| power at the workload (est.) | 116.5 mW | 71.2 mW (74.4 mW with the bus pins' 3.2 mW estimate; goal 85) |
| setup at SS, func and capture / BIST (est.) | +8.7 / +22.8 ps | +6.0 / +6.0 ps |
| hold at FF, worst (est.) | +6.9 ps | -3.6 ps in BIST mode; +2.1 ps in the other modes |
| clock skew, sign-off's figure over all clock pins | 44.0 ps | 105.2 ps (the memory pins arrive late, below) |
| port registers from the mean arrival | 12.0 ps | 29.6 ps (limit 45.5) |
| clock pin slew at TT | 52.7 ps | 52.6 ps |
| leaf buffers or clock gates over 15 um from their registers | 44 and 5 | 0 (own `check-clock-leaves`, worst 10.8 um) |
| IR drop at the workload (est.) | 1.80% | 1.70% |

![Skyros-MCG revision B floorplan](runs/flow-final.png)

The picture is revision B's final database: the 22 memory clock gates are in orange beside their macros' clock pins.

What is open for revision B (runs/revision-b-layout.rst):

- Sign-off fails on one endpoint: hold -3.6 ps at FF in BIST mode, from `u_mbist.bist_addr[0]` to counter bank 0's
  write address. The tree stage put some memory gates behind a split buffer that carries no register, so their
  macro pins' clock arrives up to 77 ps after the registers that feed them at FF; that also sets sign-off's skew
  figure. The fix is to keep the memory gates out of the branch splits, or at least to run the ECO's macro hold
  patch in BIST mode too. Neither was made in this build.
- The state banks' read gates could probably take their exact enables (about 3.8 mW less); that was judged before
  placement and not timed.
- The clock tree keeps its per-gate subtrees (1,738 buffers below 398 gates); the reading is in the run record.
- `signoff --record` was run but its table was not kept, since the run failed; `runs/signoff.csv` is release 1.3's.
  Release 1.4 (a record run, a clean-clone `make signoff` and `--release`, tag v1.4) has not been made.
- The chain description and base-layer digest in `doc/` are revision B's, from this build; `make signoff` on the
  main line rebuilds them and compares.

## RTL freeze

The RTL was frozen at commit fdf79d8 (declared in commit 85291a3), with the outline that the 54% utilization gave:
a die of 307.638 x 68.580 um (21,097.8 um2) and a core of 305.478 x 66.420 um. The floorplan now takes that
outline as given. Three changes followed the freeze, each from a report or a failing test and each a row of the
review table: the P3 charge fit and the delayed sub-pool write (C2), the kept BIST compare registers and pipeline
copies (C3) and the BIST drain's drained flag (C9). They raised the synthesized count from 42,385 to 43,048 cells
and the utilization of the frozen core to 54.59%.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design and bench checks, mutants and coverage, the refresh unit test, the directed cases against the reference model, the four-state reset simulation of the RTL, the port comparison, the memory wrapper bench and the assertion check, side by side with the flow through global placement, its checks and `signoff run --early` |
| `make bench` | `signoff run signoff/skyros_mcg.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flop swap, power grid, global placement, timing repair and detailed placement, each saving a database under `build/flow/` |
| `make scan-stitch clock-tree global-route route final` | the stages after placement: chains, clock trees with trim and repair in functional, shift and BIST mode, global routing with repair in functional and BIST mode, detailed routing and fill, and the final database with the GDS |
| `make eco` | the timing ECO on the routed database, on the way to the final views: parasitics extracted in a run of their own, threshold swaps on the failing paths, a second buffer for each clock leaf with a pin over 54 ps of slew at TT, hold patches with delay cells, and with `ECO_ROUTE=1` clock moves at failing setup paths' leaves; changed nets are routed again (runs/flow-eco.rst) |
| `make signoff` | every stage that is out of date, the whole `signoff run`, own checks and hand-off views; `SIGNOFF_ARGS=--record` to write the run table, `--release` for a release (at tag `v1.3` it builds both of release 1.3's levels) |
| `make own-checks` | scan shift simulation, four-state reset simulation, targets, the IR restatement, BIST through the TAP on the final netlist, the spare cells (kinds, ties, fixed and untouched, each kind within 15 um of every logic cell) and the clock leaves |
| `make check-base-layers` | the final database's base layers against the committed digest `doc/base_layers.txt`: the gate that a metal-only change starts from |
| `make exception-census census-doc` | the endpoints that each timing exception covers in each mode on the final database, written to `doc/exception_census.rst` |
| `make handoff-views` | the hand-off views under `build/views/`, from the final database and a sign-off run's extraction (below) |
| `make views` | the hand-off views, and copies the generated scan chain description, bump feed points, spare inventory and base-layer digest into the checkout, to be committed |
| `make flow-picture final-picture` | the placed database's picture, and the final database drawn as a floorplan for this README |
| `make cases` | regenerates the directed cases with the reference model and compares them |
| `make check-ports check-memory-gates check-gate-assertion` | the gated RTL's ports against step 1's, the memory wrapper bench, and the wrapper assertion firing on a gate one cycle late; each has a `-bad` target or is one |
| `make check-clock-leaves` | the clock tree trace of the final database: no leaf buffer or clock gate more than 15 um from the centre of its registers |
| `make power-record-pins power-record` | each memory clock pin's needed and clocked cycles on the gated RTL, and the sign-off run's power by group, kind and clock cell beside release 1.3's |
| `make power-baseline POWER_BUILD=DIR` | release 1.3's power baseline from a build of tag `v1.3` in `DIR`: power by group, kind and source for both levels, each memory clock pin's needed cycles on the workload, and the far clock leaves, under `build/power/` |
A stage reruns when the content
of its scripts, settings or constraints changes (checksums under `build/flow/stamps/`), or when the database before
it is rebuilt, so a fresh checkout beside an old build redoes only what changed. Detailed routing runs with 12 threads
(`ROUTE_THREADS`), the other stages, the ECO among them, with 8 (`FLOW_THREADS`); the router's result depends on the
count.

On a machine of 15 cores, one `make signoff` at tag `v1.3` from a clean checkout with an empty `build/` took 4 hours
26 minutes for both levels (runs/rebuild-1.3.rst): synthesis to detailed placement 15 minutes, stitching and clock
trees 17, global routing 13, detailed routing 52, the timing ECO 43, final views and records 3, sign-off 26, own
checks and hand-off views 10; then metal revision 1's copy, ECO and final database 37 minutes (its detailed routing
25), resynthesis and records 5, sign-off 28, own checks and views 17.

`build/` may be a link to a cache folder; every stage is rebuilt from committed files.

## Hand-off views

`make views` (and `make signoff`) writes them from the final database under `build/views/`. At tag `v1.3`, `make
signoff` also writes release 1.3's from the ECO's database under `build/views_eco1/` (with the chain description
under `scan/`). None is committed. The sizes are those of the third closing run's database, in binary units.

| view | path | size |
|---|---|---|
| GDS, filled, with the kit's cells (the macros are black boxes) | `gds/skyros_mcg.gds` | 84.2 MiB |
| scan-inserted netlist, without and with supply pins | `verilog/skyros_mcg.v`, `verilog/skyros_mcg.pg.v` | 6.6 MiB, 8.1 MiB |
| LEF abstract: outline, pins as placed, obstructions on M1 to M7, VDD and VSS on M8 and M9 | `lef/skyros_mcg.lef` | 48.5 KiB |
| Liberty abstract, functional mode, one session a corner | `lib/skyros_mcg.{SS,TT,FF}.lib` | 184 KiB each |
| SPEF, sign-off's extraction (the kit has one rule set, so the three are equal) | `spef/skyros_mcg.{SS,TT,FF}.spef` | 92.9 MiB each |
| standalone SDC for each mode and corner, budgets resolved to numbers | `sdc/skyros_mcg.MODE.CORNER.sdc` | 6.3 to 7.6 KiB each |
| scan chain description (committed, generated by the stitching stage; release 1.3's by the ECO, at tag `v1.3`) | `doc/scan_chains.txt` | |
| spare inventory and base-layer digest (committed, generated from the final database; release 1.3's inventory, at tag `v1.3`, marks the spares in use) | `doc/spare_inventory.txt`, `doc/base_layers.txt` | |

Each standalone SDC is read back into a fresh timing session with the netlist, the Liberty files and the SPEF; on
the closing runs and on the release 1.0 database all 24 setup and hold figures matched sign-off's within 0.000 ps of
WNS and TNS, with equal endpoint counts (runs/views-sdc-readback.rst).

## Documents

- `doc/plan.rst`: the specification, with the pipeline, memories, clocks, modes, floorplan and budgets.
- `doc/interface.rst`: ports, APB registers, the TAP, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/constraints.rst`: the constraints guide: clocks, modes, budgets and every timing exception with its reason,
  with the exception census (`doc/exception_census.rst`, generated).
- `doc/integration.rst`: notes for the chip team, spare cells and metal-only changes among them.
- `doc/spare_inventory.txt` and `doc/base_layers.txt`: the spare cells and the base-layer digest, generated from the
  final database by `flow/base_dump.tcl` and `flow/base_records.py`; sign-off rebuilds and compares both.
- `doc/test_modes.rst`: scan and BIST procedures for the test engineer.
- `runs/`: the table of runs and a record of each run that decided something.
