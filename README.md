# Skyros-MCG

Skyros-MCG is the egress mirror and copy-to-CPU buffer governor of a switch ASIC. For every copy that an egress
pipeline asks to make of a packet (a mirror, a sample or a CPU trap), it decides whether the copy is admitted whole,
admitted truncated or dropped. It meters each of 512 mirror sessions with a token bucket, holds each session and each
of 16 sub-pools to an occupancy limit, and keeps a table of the original packets whose copies are still in the buffer,
so that an original is charged to its sub-pool once however many copies it has. The block is one flat level in ASAP7 at
1.1 GHz, and at 1.2 GHz in revision C's fast grade, with about 43,000 synthesized cells (43,509 in revision C, 56,204
placed, 1,638 spare cells among them) and 12 SRAM macros, laid out as a 4.5:1 strip, with full scan, a March C- memory
BIST and an IEEE 1149.1 TAP.

The signed-off release is 1.4, revision B: release 1.3's function in the RTL itself (the table-filled interrupt,
`ID[23:16]` 0x03, IDCODE 0x2534D001), on new base layers, with each of the 22 memory clock pins behind its own clock
gate. It draws 71.1 mW at the workload (est.), against release 1.3's 116.5 mW.

Revision C (release 1.5) is on the main line: a faster speed grade of the same block on one new set of masks, with
release 1.4's ports, pins, outline, memories, test modes and 9-cycle latency, the version fields `ID[23:16]` 0x04 and
IDCODE 0x3534D001, six faults of release 1.4 at the ports mended, and the table-filled interrupt set in dispatch order
(section Revision C). Its closing run, one build from synthesis of that RTL and `make signoff SIGNOFF_ARGS=--record`
at commit 18d154f, signed off both levels on its one final database: `SIGNOFF PASS skyros_mcg_1g2` with `clk` at
1.2 GHz (setup +9.6 ps) and `SIGNOFF PASS skyros_mcg` at 1.1 GHz (setup +85.6 ps), and every own check passed
(runs/revision-c-fill-order.rst). A second build from empty gave the committed records byte-equal. The release run
(`signoff run --release`) and its tag were not made, so release 1.4 stays the released design.

Each release is built from its commit, since a clone of the repository need not hold the tags:

| release | tag | commit | build |
|---|---|---|---|
| 1.4, revision B | `v1.4` | a206e17 | `git checkout a206e17 && make signoff` |
| 1.3, metal revision 1 of 1.2 | `v1.3` | df90f92 | `git checkout df90f92 && make signoff` (both of its levels) |
| 1.2, spare cells | `v1.2` | a31c5d2 | `git checkout a31c5d2 && make signoff` |
| 1.1 | `v1.1` | 8cc738c | `git checkout 8cc738c && make signoff` |

Release 1.3, metal revision 1 of release 1.2, is the release before 1.4, with the same pins, outline, port budgets
and function.

![Skyros-MCG floorplan](runs/flow-final.png)

The picture is revision C's final database drawn as a floorplan: the twelve SRAM macros along the north edge, named
by their wrappers, the standard cells below in three shades of density, the 126 spare clusters in blue, the 22 memory
clock gates in orange beside their macros' clock pins, and the pins in red.

## Targets and results

Revision C's figures come from its closing run (runs/revision-c-fill-order.rst): one build from synthesis and `make
signoff SIGNOFF_ARGS=--record` at commit 18d154f, both levels on one final database. Release 1.4's come from
its record build and release rebuild (runs/release-1.4.rst). Figures that rest on the macros' typical-only views are
marked "est.".

| target | specification | revision C, 1.1 GHz / 1.2 GHz | release 1.4 | run |
|---|---|---|---|---|
| core clock at SS, func and capture | 909 ps; 833 ps in the fast grade | setup +85.6 / +9.6 ps (est.) | +10.9 ps (est.) | sign-off |
| core clock at SS, BIST | as above | setup +87.5 / +11.5 ps (est.) | +10.9 ps (est.) | sign-off |
| hold, every mode and corner | met | +7.7 ps at FF in every mode (est.) | +7.6 ps (est.) | sign-off |
| clock skew and port registers | port registers within 5% of the period of the mean arrival; skew near 50 ps at most | port registers within 16.0 ps (limit 45.5 / 41.7); skew 33.8 ps | 26.1 ps; skew 54.3 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 32.4 ps at worst | 49.3 ps | sign-off |
| clock leaves | no leaf buffer or clock gate over 15 um from its registers | 0 of 1,058 leaves over 15 um (worst 10.6 um) | 0 of 1,065 (worst 11.0 um) | own `check-clock-leaves` |
| slew, capacitance, fanout | Liberty's limits | met | met | sign-off |
| memory clock gates | every memory clock pin behind its own gate; enables exact where timing allows | 22 gates; 18 exact, 4 registered (state banks' reads); worst exact enable +116.6 ps at 833 ps after the tree | 18 exact; +63.8 ps at 909 ps | build/flow/6_2_cts_memory_gates.txt; runs/memory-gates.rst |
| power at the workload | at most 85 mW, also with the macros' bus pins (about 3.2 mW, 3.5 mW at 1.2 GHz) added | 70.8 / 74.9 mW; 74.0 / 78.4 mW with the bus pins (est.) | 71.1 mW; 74.3 mW (est.) | sign-off goals |
| IR drop | 2.4% at the workload's power (3% at 1.25 times it) | 1.97% / 2.15%; 2.46% / 2.69% at 1.25 times the power (est.) | 1.69%; 2.11% (est.) | sign-off ir, own IR restatement |
| throughput | 1,000 events per 1,000 cycles | 1000 | 1000 | sign-off bench |
| verdict latency, uncontended | at most 12 cycles | 9 | 9 | sign-off bench |
| BIST run time | under 5,000 core cycles | 2,681 (bench); 2,566 in BIST mode and done seen 3,146 cycles after the request through the TAP on the final netlist | 2,681; 2,566 | sign-off bench, own BIST check |
| twelve runs' RTL simulation | at most 40 s | passes sign-off's bench check; the time was not read from this run | 15.0 s | sign-off bench |
| gate-level simulation | bench passes on the final netlist | passes | passes | sign-off gatesim |
| cells | about 50,000 planned; restated at about 43,000 | 43,509 synthesized; 56,204 placed | 42,914; 56,096 | sign-off |
| outline | die fixed at RTL freeze, at most 21,100 um2 | 307.638 x 68.580 um (21,097.8 um2) | the same | sign-off goals |
| utilization at floorplan | 54% at RTL freeze | 54.89% of the frozen core | 54.49% | own targets check |
| SLVT share | at most 28% of instances | 11.00% | 10.84% | own targets check |
| routing, DRC, LVS | clean | 0 violations, opens or shorts; DRC deck and LVS clean | clean | sign-off |
| line and branch coverage | 90% each | 99.1% and 98.6% | 99.1% and 98.7% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% (five survivors, below) | 93.3% and 95% | sign-off |
| scan chains | 16, lengths within 5 flops | 16 chains of 633 to 634 flops, 4 lockup latches; shift simulation passes through every chain | 632 to 633 flops | own checks |
| spare cells | every kind within about 15 um of every logic cell | every kind within 13.1 um of all 54,566 logic cells | within 13.9 um | own spare check |
| base layers | digest, spare inventory and chain description committed and rebuilt equal | committed from the closing run (18d154f); a second build from empty at 5accf0f gave all three, the final DEF and the netlist byte-equal | equal in the release rebuild | sign-off `rebuilt` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels, 29 passed each; `record` wrote runs/signoff.csv | SIGNOFF PASS, 30 passed; `--release` passed at a206e17 | runs/revision-c-fill-order.rst, runs/release-1.4.rst |

## What is signed off and what is not

The main line (revision C) is signed off at both levels by its closing run at commit 18d154f: `SIGNOFF PASS
skyros_mcg_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record` and the same verdict for
`skyros_mcg`, in one `make signoff SIGNOFF_ARGS=--record`, which wrote the run table (runs/signoff.csv) instead of
comparing with it. The committed base-layer digest and chain description were copied from that run's build before
sign-off compared them. A second build from an empty `build/` in a fresh clone at 5accf0f (`make base-records`, 1 h
45 min) gave them, the spare inventory, the final DEF and the netlist byte-equal; sign-off was not run on it. No
`--release` run was made, and revision C is not released. The own checks passed on its database: scan shift
through every chain, four-state reset on the RTL and the netlist, targets, the IR restatement at both levels, BIST
through the TAP on the final netlist, the spare check and the clock leaf check. The closing run's stages and its one
restart, in global routing, are in runs/revision-c-fill-order.rst; the run before it, on the RTL before the
`IRQ_STATUS[3]` mend, is in runs/revision-c-closing.rst.

Release 1.4 is signed off (runs/release-1.4.rst). The release rebuild, one `make signoff` from an empty build in a
clean clone at commit 10eac38, read `SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels,
faults`, with the lock, the base-layer digest and all 21 recorded figures passing, in 2 hours 8 minutes. The
release run, `signoff run --release` on that build at commit a206e17 (tag `v1.4`), read the same verdict. The own checks pass on its
database: scan shift through every chain, four-state reset on the RTL and the netlist, targets, the IR restatement,
BIST through the TAP on the final netlist, the spare check and the clock leaf check.

Release 1.4 was first built and released at commit 2d03d0f, where sign-off passed with 83.6 ps of clock skew, setup
+5.4 ps and hold +3.0 ps. The ECO then gained a clock balance on the routed wires, a 10 ps setup target for its
useful skew and launching flops, a 7.5 ps hold margin, and a hold pass after it on the ECO's own routed wires
(runs/flow-eco.rst, review rows K2 to K4); release 1.4 is the build with them. Its record build met every check but
`rebuilt`, which failed as it must, since the committed base-layer digest was the first build's; the digest and the
run table were then committed (10eac38).

Limits of what is signed off and what stays open:

- Every slack, the power and the IR drop rest on the macros' typical-only timing and power views, so they are
  estimates. Sign-off's power counts no energy on the macros' address and data bus pins, about 3.2 mW at the
  workload (3.5 mW at 1.2 GHz); both figures are given, and both meet the goal.
- Revision C's fast grade meets 833 ps with +9.6 ps of setup at SS, 0.4 ps under the ECO's 10 ps target; the worst
  path ends at a table entry's count clock gate enable (runs/revision-c-fill-order.rst). Clock skew is 33.8 ps, within
  the 50 ps aimed at. Release 1.4's skew was 54.3 ps by sign-off's figure, 4.3 ps over it (runs/release-1.4.rst).
- The IR drop rose from 1.33% to 2.15% at 1.2 GHz between the two closing runs of revision C; the worst point is on
  VSS at `clock_split_36`, a buffer that the tree stage adds to cut a long clock net (2.69% at 1.25 times the power,
  against 3%).
  The cause of the rise was not examined.
- The state banks' read gates take a registered superset enable; their exact enables would save about 3.8 mW and
  were not timed at either period.
- Five mutants survive sign-off's bench on the main line: bit 17's propagate stuck at 1 in the carry tree
  `u_account.u_base_fits_if` (caught by the kept adder bench, `make check-fast-add-bad`), `read_pending` stuck at 1
  in `u_counters.u_count0` (it changes the wrapper's read register only in cycles that nothing reads, so no port sees
  it and no test can kill it), state bank 0's read gate enable held at 1 and state bank 1's write enable held at 1
  outside BIST, and the TAP's done synchronizer losing its first stage's clear. The gates hide the third and fourth
  from the ports; the wrapper bench catches both (`make check-memory-gates-bad`). The last needs a failing macro,
  which neither sign-off bench has; the port-fault bench catches it (`make check-port-faults-bad`). Sign-off's figure
  counts none of these benches, and its 86.7% for all modules is exactly the bar (26 of 30).
- What the ports cannot show is shown by the wrapper bench of the project's own: a FIFO written and read at one
  address in adjacent cycles, and the one-cycle stall of a counter access. `irq_fill_clear` places its accesses by
  `STATUS` reads and takes the filling copy to be five slots after the last read that sees the table full (the
  `STATUS` window); `irq_fill_order` places them by the one empty slot of a saturated copy stream.

### Revision B's checks on the RTL

The testbench, the directed cases and the reference model are complete for gated memory clocks as of commit
42f002b, and are fixed for revision B.

| check on the gated RTL | result | run |
|---|---|---|
| sign-off's bench, cases, mutants, coverage, RTL and gatesim checks | pass; mutants 93.3% and 95% in control (28 of 30, 19 of 20), coverage 99.1% and 98.7%; the twelve runs 15.0 s of RTL simulation | release 1.4's record build |
| ports against step 1 (99f22a0), every edge of clk, pclk and tck, twelve runs and the cases (`make check-ports` at a206e17; the main line now compares with release 1.4) | equal | CI at a206e17 |
| wrapper bench: FIFO write and read of one address in adjacent cycles, counter read meeting its write-back, every macro clock pulse against its gate (`make check-memory-gates`) | pass, 76 cases | CI |
| wrapper bench on damaged enables and on sign-off's two surviving gate mutants (`make check-memory-gates-bad`) | every case caught | CI |
| wrapper assertion with a state-bank read gate one cycle late (`make check-gate-assertion`) | fires, as it must | CI |
| four-state reset of the RTL | no control output unknown after reset; `ID[31:16]` reads 0x4D03 and IDCODE 0x2534D001 (0x4D04 and 0x3534D001 on the main line) | CI at a206e17 |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes in 10 min 29 s at a206e17, niced beside the release run (10 min 56 s at 2d03d0f, likewise) | a206e17 |

The memory cases sit in the existing runs: every macro read after 64 idle cycles (`single`, and again after BIST in
`bist`), hits to one session of each bank 1 to 8 dispatch slots apart and both FIFOs from empty to full to empty
(`bist`, after the BIST of every macro, and `single`), commits racing copies on both configuration macros
(`apb_traffic`), counter reads while intake is stalled by a full table and a full copy FIFO (`table_full`), and each
reset alone on an idle block with an access in the first cycle after (`resets`).

Each memory clock pin is driven by its own ICGx5 gate in its memory wrapper, placed beside the pin, with `scan_en`
as test enable like every other clock gate. 18 pins gate on their exact enables; the four state banks' read pins
gate on a registered superset (`ds_bank_open`). Each wrapper asserts that an access finds its gate open, in every
RTL run. The power by group, kind and clock cell, with each memory pin's clocked and needed cycles, is in
runs/release-1.4-power.rst.

Release 1.3 was rebuilt by one `make signoff` from an empty build in a clean clone at tag `v1.3`, both levels in one
command (runs/rebuild-1.3.rst), and its power baseline (runs/power-baseline.rst) is what revision B was measured
against: 116.5 mW, of which 65.0 mW on the 22 ungated memory clock pins. Release 1.2 (tag `v1.2`) is the base that
metal revision 1 is made on (runs/release-1.2.rst), and release 1.1 (tag `v1.1`) the database before the spare
cells.

## Revision C

Revision C is on the main line and signed off at both levels (above); it is not released. Every figure below is an
estimate on the macros' typical-only views.

| item | state | record |
|---|---|---|
| version fields | `ID[23:16]` 0x04 and IDCODE 0x3534D001 in the RTL, the reference model, the testbench's two revision constants, the directed cases that read `ID` and the own benches | commit 95ebad5 |
| fast grade level | `signoff/skyros_mcg_1g2.toml` with the locked 1.2 GHz limits, the same build files as `signoff/skyros_mcg.toml`, its power workload at 0.833 ns and the 85 mW goals; the period and port budgets of both levels come from `constraints/levels.sdc`; `make early` and `make signoff` run both levels, and the hand-off SDC and Liberty views are made for both | doc/constraints.rst |
| stage table, adder and wire trials | release 1.4's database at 833 ps, the kept carry trees and P2 adders (2ff8d6c), the resistance-aware global router (5151038) | runs/stage-table-833.rst, runs/revision-c-place.rst, runs/wire-trial.rst |
| forwarding windows | every read-to-write pair with its window and covering compares | runs/forwarding-windows.rst |
| port faults | six faults of release 1.4 at the ports mended in one RTL change (80d57d6), each with a test that fails before it: BIST_STATUS after power-up and `trst_n`, `apb_pready` while `presetn` is asserted, the 511-copy limit of one original, TEST_CTRL 0b11, the order of `IRQ_STATUS[0]`, and the APB response after a short `rst_n`; the documents give the behaviour after the mends | runs/revision-c-port-faults.rst |
| fill order and TAP synchronizers | two RTL faults mended in one change (704d49d), each with a test that fails before it: `IRQ_STATUS[3]` is set at the AC of the copy that fills the table, in dispatch order with `IRQ_STATUS` reads and writes (directed case `irq_fill_order`, the testbench's `table_full` sweep), and the TAP's done and active synchronizers are instances of the wrapper `cell_sync_clear` (`make check-sync-wrappers`); the interface specification gives the new rule | runs/revision-c-fill-order.rst |
| closing run | one build at 833 ps from synthesis of the RTL at 704d49d, restarted once in the final global route (M4 and M6 derated less there, 4346a9d): placement -7.5 ps, final global routes +0.7 ps, extraction -10.3 ps, after the ECO and hold pass +9.6 ps and hold +7.7 ps; sign-off +9.6 ps at 1.2 GHz and +85.6 ps at 1.1 GHz, skew 33.8 ps, power 74.9 and 70.8 mW | runs/revision-c-fill-order.rst |
| run before it | the same flow without the final route's derating, on the RTL before the fill-order mend: sign-off +5.6 ps at 1.2 GHz and +81.6 ps at 1.1 GHz (94c2bfc) | runs/revision-c-closing.rst |
| exception census | regenerated on the closing database | doc/exception_census.rst |
| hand-off views | both levels' standalone SDC read back into fresh timing sessions with the netlist, Liberty and sign-off's SPEF: all 48 setup and hold figures (2 levels, 4 modes, 3 corners) equal sign-off's within 0.000 ps of WNS and TNS, with equal endpoint counts | closing run, `make handoff-views` |

The mended RTL passes sign-off's bench and cases (23 directed cases, three of them new in revision C), four-state
reset, the port comparison against release 1.4 with the same mends applied to the reference (every port at every
clock edge of the twelve runs and the cases, the version fields aside), the memory gate bench, the gate assertion,
the kept adder bench, the port-fault bench and its run on the synchronizer mutant, the synchronizer wrapper check,
coverage (99.1% and 98.6%) and mutants (86.7% and 95%). CI (`.ci/run` in a fresh clone
with an empty HOME and no other environment than PATH) passed in 14 min 46 s at commit d3b1189, its first minutes
beside the last hand-off views of the closing run.

Open on revision C: the release run and its tag, and the state banks' exact read enables. Two windows that the forwarding reading found stay open in the RTL, as in release 1.4: a release past the
admitted copies (which the interface rules forbid) has an outcome that depends on its distance, and a release that
empties an entry one slot ahead of a sibling copy is covered only by the interface's rule 2. `STATUS` takes
the table-full flag as it stands when the read reaches AC, so it can include copies dispatched up to five slots after
the read (interface specification, APB registers). With random power-up values the memory
wrappers' access assertion can fire on the first `clk` edge of the power-up reset, before the synchronous reset takes
hold; the port-fault bench turns assertions off for that span. The port-fault bench does not cover the COUNT_ADMIT
variant of the short reset or accesses while `scan_mode` is set, and RTL simulation shows no metastability.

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
| `make test` | the CI checks: sign-off's lock, design and bench checks, mutants and coverage, the refresh unit test, the directed cases against the reference model, the four-state reset simulation of the RTL, the port comparison, the memory wrapper bench and the assertion check, the kept adder bench and its bad cases, the port-fault bench and its run on a synchronizer mutant, the synchronizer wrapper check, side by side with the flow through global placement, its checks and `signoff run --early` at both levels |
| `make bench` | `signoff run signoff/skyros_mcg.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flop swap, power grid, global placement, timing repair and detailed placement, each saving a database under `build/flow/` |
| `make scan-stitch clock-tree global-route route final` | the stages after placement: chains, clock trees with trim and repair in functional, shift and BIST mode, global routing with repair in functional and BIST mode, detailed routing and fill, and the final database with the GDS |
| `make eco eco-hold` | the timing ECO on the routed database, on the way to the final views: parasitics extracted in a run of their own, threshold swaps on the failing paths, a second buffer for each clock leaf with a pin over 54 ps of slew at TT, the clock balance on the extracted wires, useful skew and launching flops' swaps to a 10 ps setup target, hold patches with delay cells (the balance and the clock moves are off with `ECO_ROUTE=0`); changed nets are routed again. Then the hold pass: the ECO's database extracted again and hold patched on it (runs/flow-eco.rst) |
| `make signoff` | every stage that is out of date, the whole `signoff run` of both levels on the one final database, own checks and hand-off views; `SIGNOFF_ARGS=--record` to write the run table, `--release` for a release (at tag `v1.3` it builds both of release 1.3's levels, at tag `v1.4` release 1.4) |
| `make own-checks` | scan shift simulation, four-state reset simulation, targets, the IR restatement, BIST through the TAP on the final netlist, the spare cells (kinds, ties, fixed and untouched, each kind within 15 um of every logic cell) and the clock leaves |
| `make check-base-layers` | the final database's base layers against the committed digest `doc/base_layers.txt`: the gate that a metal-only change starts from |
| `make exception-census census-doc` | the endpoints that each timing exception covers in each mode on the final database, written to `doc/exception_census.rst` |
| `make handoff-views` | the hand-off views under `build/views/`, from the final database and a sign-off run's extraction (below) |
| `make views` | the hand-off views, and copies the generated scan chain description, bump feed points, spare inventory and base-layer digest into the checkout, to be committed |
| `make flow-picture final-picture` | the placed database's picture, and the final database drawn as a floorplan for this README |
| `make cases` | regenerates the directed cases with the reference model and compares them |
| `make check-ports check-memory-gates check-gate-assertion` | the RTL's ports against release 1.4's (a206e17, with the design's version fields and revision C's port-fault mends, `tests/ports/reference_mends.patch`, applied to it), the memory wrapper bench, and the wrapper assertion firing on a gate one cycle late; each has a `-bad` target or is one |
| `make check-sync-wrappers` | every register of the RTL that takes another clock's data is the first stage of a synchronizer wrapper (`cell_sync`, `cell_sync_clear`) or a destination of a qualified crossing in the sign-off configuration; clocks traced to their ports through the clock gate and buffer wrappers, `scan_mode` taken as static |
| `make check-port-faults` | the port-fault bench: BIST_STATUS after power-up (32 power-up states) and through damaged BIST runs and a `trst_n` pulse, `apb_pready` with `presetn` falling in an access, TEST_CTRL written 0b11, and 1,000 short `rst_n` pulses under an APB read (runs/revision-c-port-faults.rst) |
| `make check-fast-add check-fast-add-bad` | the kept adder and carry-tree modules against wide integer sums, and the same bench failing on four damaged adders |
| `make check-clock-leaves` | the clock tree trace of the final database: no leaf buffer or clock gate more than 15 um from the centre of its registers |
| `make power-record-pins power-record` | each memory clock pin's needed and clocked cycles on the gated RTL, and the sign-off run's power by group, kind and clock cell beside release 1.3's |
| `make power-baseline POWER_BUILD=DIR` | release 1.3's power baseline from a build of tag `v1.3` in `DIR`: power by group, kind and source for both levels, each memory clock pin's needed cycles on the workload, and the far clock leaves, under `build/power/` |
A stage reruns when the content
of its scripts, settings or constraints changes (checksums under `build/flow/stamps/`), or when the database before
it is rebuilt, so a fresh checkout beside an old build redoes only what changed. Detailed routing runs with 12 threads
(`ROUTE_THREADS`), the other stages, the ECO among them, with 8 (`FLOW_THREADS`); the router's result depends on the
count.

On a machine of 15 cores, one `make signoff` at commit 10eac38 (release 1.4) from a clean checkout with an empty
`build/` took 2 hours 8 minutes (runs/release-1.4.rst): synthesis to stitching 9 minutes, clock trees 10, global
routing 13, detailed routing 21, the timing ECO 24, the hold pass 21, final views and records 2, sign-off 19, own
checks and hand-off views 9. On an earlier machine of the same size, one `make signoff` at tag `v1.3` took 4 hours 26 minutes for both
levels (runs/rebuild-1.3.rst): synthesis to detailed placement 15 minutes, stitching and clock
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
| Liberty abstract, functional mode, one session a corner, for each level | `lib/LEVEL.{SS,TT,FF}.lib` (`skyros_mcg`, `skyros_mcg_1g2`) | 184 KiB each |
| SPEF, sign-off's extraction (the kit has one rule set, so the three are equal) | `spef/skyros_mcg.{SS,TT,FF}.spef` | 92.9 MiB each |
| standalone SDC for each level, mode and corner, period and budgets resolved to numbers | `sdc/LEVEL.MODE.CORNER.sdc` | 6.3 to 7.6 KiB each |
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
