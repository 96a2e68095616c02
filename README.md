# Antigorite-OQB

`oqb` is the output-queue cell buffer of one egress column of a 16-port
50GbE switch. Cells from sixteen ingress row buses are written into a shared
pool of twelve single-port 256x64 SRAM banks, linked into one queue per
ingress row, and read out round-robin to the egress port at one 64-byte cell
every eight cycles. The block is closed flat in ASAP7 on RVT and LVT cells
only (no SLVT) at 850 MHz, and the chip has sixteen copies of it, one per
egress column.

![Routed layout of release 1.2: twelve banks in two rows, row capture along the top edge, egress at the bottom, spare cells in red](doc/images/layout_1_2.png)

The picture shows release 1.2 from the routed layout of run 019. Release
1.3, the current 850 MHz product, keeps its cells and places, and the same
drawing of release 1.3's layout in run 021 (`make metal-gds`) is equal to it
byte for byte. It is drawn by `make readme-picture` with the cells
coloured by the unit that they belong to. Repair buffers are drawn under the
units, so pink shows only where no unit's cells lie.

Release 1.0 is the block as specified. Release 1.1 adds control opcode 3
(Set every cap) as a functional ECO on release 1.0's routed database.
Release 2.0 closes release 1.1's function again as a new layout at 1 GHz for
the chip's faster bin. Release 1.2 respins the 850 MHz product for lower
power and adds spare cells for later fixes in metal. These four releases
ended their release runs in SIGNOFF PASS with nothing open, but they drive a
grant in the first cycle of reset whose cell is lost, which the testbench
now bars: their masks are not made again, so they keep that fault, listed
in `tb/pending`. Release 1.3, the product now delivered, takes cap values
above the pool size as the pool size and drives no grant in reset, by a
metal-only ECO on release 1.2's masks (its release run 021 ended in SIGNOFF PASS with nothing open). The
[release notes](doc/release_notes.rst) give each release's changes, targets,
runs and hand-off.

## Targets

Each column holds the figures of that release's release run, unless a cell
names another run. Releases 1.0 and 1.1 were signed off again in run 016 on
release 2.0's commit, with every recorded figure equal. Releases 1.0, 1.1,
2.0 and 1.2 were signed off against the testbench as it stood before it
barred a grant in reset; their runs that fail with it are listed in
`tb/pending`, and their mutant and coverage figures cannot be measured again
until then.

| Target | Specification | 1.0, run 010 | 1.1, run 011 | 2.0, run 015 | 1.2, run 019 | 1.3, run 021 |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock period | 1,176 ps (850 MHz), 1,000 ps for release 2.0 | 1,176 ps | 1,176 ps | 1,000 ps | 1,176 ps | 1,176 ps |
| Setup at SS (0.63 V, 100 C), function | met, 35 ps uncertainty, 5% OCV | +88.1 ps | +80.7 ps | +2.6 ps | +125.3 ps | +46.7 ps |
| Setup at SS, shift | met | +4,562.5 ps (run 016) | +4,561.5 ps (run 016) | +1,149.8 ps | +1,014.6 ps | +1,014.4 ps |
| Hold at SS and FF, function | met, 8 ps uncertainty | +19.8 and +7.0 ps | +20.0 and +8.5 ps | +23.9 and +3.6 ps | +15.6 and +2.5 ps | +18.4 and +2.4 ps |
| Hold at FF, shift | met | +7.1 ps | +9.4 ps | +4.4 ps | +2.5 ps | +2.4 ps |
| Port budgets | 765 ps on rows and grants, 530 ps on the egress outputs, 470 ps on `eg_ready` | met | met | met | met | met |
| Request pin to grant pin | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| Grant in reset | none, since no port accepts a transfer while in reset | a grant in cycle a + 2, its cell lost (`tb/pending`) | a grant in cycle a + 2, its cell lost (`tb/pending`) | a grant in cycle a + 2, its cell lost (`tb/pending`) | a grant in cycle a + 2, its cell lost (`tb/pending`) | none |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s | 51.02 Gb/s | 60 Gb/s | 51.02 Gb/s | 51.02 Gb/s |
| Fill rate, from empty and after a one-input prefill | seven port rates | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 |
| Size, with the 12 banks | about 48,000 cells, 8 to 12 banks | 48,134 cells | 47,991 cells | 48,090 cells | 48,043 cells and 594 spare cells | release 1.2's cells, 40 spare cells used |
| Outline | 3:2 rectangle, 50% starting utilization | 230.04 x 153.36 um, 49.95% | release 1.0's | release 1.0's | release 1.0's | release 1.0's |
| Signal layers | M1 to M7, M8 and M9 for power only | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7, M8 and M9 unchanged |
| Power over the workload at TT | reported, and at most 55.4 mW from release 1.2 on | 73.88 mW | 73.90 mW | 80.32 mW | 42.89 mW | 42.88 mW |
| Power over the workload's burst at TT | from release 1.2 on, at least 15% below release 1.1 | not measured | 80.38 mW (run 017) | not measured | 64.73 mW, 19.5% below | not measured |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | 0.94% | 0.94%, and 1.28% over the burst (run 017) | 1.13% | 0.63%, and 1.20% over the burst | 0.63% |
| Threshold voltages | no SLVT, RVT at least 30% of instances | no SLVT, RVT 99.8% | no SLVT, RVT 99.7% | no SLVT, RVT 92.3% | no SLVT, RVT 95.6% | release 1.2's cells |
| Scan | eight chains within 10% | eight of 1,629 flops | eight of 1,629 flops | eight of 1,629 flops | eight of 1,635 or 1,636 flops | release 1.2's chains |
| Spare cells | from release 1.2 on, about 1%, every point within about 20 um | none | none | none | 594 in 54 clusters, every point within 18.0 um | 40 used in 19 clusters, 554 left |
| Mutants caught, all and in control logic | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | 29 of 30, 15 of 20 | 28 of 30, 15 of 20 (17 with the counter testbench) |
| Coverage of lines and branches | 90% | 100%, 98.7% | 100%, 98.7% | not recorded | 100%, 97.5% | 100%, 97.5% |
| Planted faults | every serious case of the reviews fails a test | 8 of 8 | 5 of 5 | none listed | 2 of 2 | 3 of 3 |
| Release sign-off (`--release`) | SIGNOFF PASS, nothing open | 31 checks passed | 32 checks passed | 30 checks passed | 31 checks passed | 32 checks passed |
| CI time | aim of 20 minutes | 1,157 s | 1,308 s | 1,366 s (run 014) | 1,615 s | 1,837 s |

The release notes give the remaining figures of each release (leakage,
hold cells, port registers, the ECO's frozen check and the power by group).

## Building and testing

The tools that the project needs are the sign-off command `signoff`,
installed on the build machine, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). Open tools (Verilator, OpenROAD,
OpenSTA, KLayout, rumur, and Z3 for release 1.1's cone search) do the rest.
Every sign-off configuration includes the specification's limits in
`signoff/oqb.limits.toml`. A release counts as signed off only when the
sign-off command ends in SIGNOFF PASS.

| Release | Sources | Make | Build folder | Sign-off configuration |
| --- | --- | --- | --- | --- |
| 1.0 | `rtl/`, `tb/`, `model/` | `make TARGET` | `build/` | `signoff/oqb.toml` |
| 1.1 | patches in `eco/` on release 1.0's | `make eco-layout` and the other `eco-` targets | `build/eco` | `signoff/oqb_eco.toml` |
| 2.0 | release 1.1's, with the grade's flow in `grade/` | `make GRADE=1ghz TARGET` or `make grade-TARGET` | `build/1ghz` | `signoff/oqb_1ghz.toml` |
| 1.2 | patches in `lp/` on release 1.1's | `make LP=1 TARGET` or `make lp-TARGET` | `build/lp` | `signoff/oqb_lp.toml` |
| 1.3 | patches in `eco/metal/` on release 1.2's | `make metal-layout` and the other `metal-` targets | `build/metal` | `signoff/oqb_metal.toml` |

Releases that are signed off stay buildable as signed off. A later release
changes no file that an earlier one reads, and `make check-stage-inputs`
holds the stage inputs of releases 1.0, 1.1, 2.0 and 1.2 to their record.

The test command is `make ci`, which CI calls through `.ci/run`. It runs the
reference model tests, the two-column and counter testbenches, the sign-off
command on the sources (`lock`, `design` and `bench` on releases 1.0 to 1.2,
and also `coverage` and `mutants` on release 1.3), the stage-input check and
its self-test, and release 1.2's flow through placement. On that placement
it runs the floorplan, Vt, scan, reset and spare-cell checks with their
self-tests and equivalence of the placed netlist with release 1.2's RTL and
of that RTL with release 1.1's. For release 1.3 it proves its RTL against
release 1.2's, maps its edit onto the placed database's spare cells, proves
the edited netlist equal to its RTL, checks the mapping's loop refusal and
runs the early sign-off on the edited database; this checks the logic of
the edit alone, since loads and timing come from the routed ECO. It also
proves mutant 104 equivalent. It prints the time of each step. The grade's placement, equivalence and early sign-off are left to
`make signoff`, because its layout is signed off and its stage inputs cannot
change unseen.

`make signoff` rebuilds releases 1.0, 1.1, 2.0, 1.2 and 1.3 one after the other,
with their hand-off views, and runs the sign-off command and the project's
own checks on each layout. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `build/` is where every result goes, and it may be a link
to a larger disk.

| Command | What it does |
| --- | --- |
| `make bench` | Testbench runs in Verilator (`make bench-sim` in four states) |
| `make counters` | Counters carried past 2^16 events and read back (`make counters-long` past 2^24, about an hour) |
| `make columns` | Two blocks on shared rows in Verilator (`make columns-sim` in four states) |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make gds` | The whole flow to the routed layout and its GDS |
| `make clock-report` | Clock arrival by group, the port window and the worst row inputs split into parts |
| `make handoff` | The hand-off views in the build folder's `handoff/` (`make handoff-views` copies them to `views/`) |
| `make handoff-readback` | Every hand-off view read back (`make handoff-readback-all` for releases 1.0 and 1.1, built and committed) |
| `make eco-bench` | Release 1.1's testbench runs (in four states by `make bench-sim` with release 1.1's design file and runs, as in run 016) |
| `make GRADE=1ghz path-classes` | The grade's failing endpoints by class and the row inputs' window |
| `make LP=1 rtl-equivalence` | Release 1.2's RTL against release 1.1's, register by register, with the bank clock pins as the stated difference |
| `make LP=1 check-spare` | The spare cells of release 1.2's routed layout (`check-spare-placed` on the placed one) |
| `make power-breakdown` | Power by group and unit from a sign-off run's power check (`power-trace` for enable duties, `power-burst` for the burst) |
| `make metal-layout`, `make metal-timing` | Release 1.3's mapping and ECO stage on release 1.2's rebuilt database, and its changed paths' timing |
| `make metal-xor` | Release 1.3's GDS against release 1.2's, layer by layer |
| `make metal-rtl-proof` | Release 1.3's RTL against release 1.2's with the grant register clear, under the one assumption on opcodes 1 and 3 |
| `make mutant-104-proof` | Mutant 104 proved equivalent at the row capture's read cycles |
| `make signoff-grade`, `make signoff-lp`, `make signoff-metal` | One release alone: its flow, views, sign-off and own checks |

Each release hands chip integration a GDS, a netlist, SPEF, Liberty views at
SS, TT and FF for both modes, constraints by mode, a LEF and a pin order
file. The LEF, Liberty views and pin order are committed in
[views/](views) (release 1.0), [eco/views/](eco/views) (release 1.1),
[grade/views/](grade/views) (release 2.0), [lp/views/](lp/views)
(release 1.2) and [eco/metal/views/](eco/metal/views) (release 1.3, Liberty
only), and every sign-off run builds them again and compares.
Releases 1.1, 2.0, 1.2 and 1.3 keep release 1.0's LEF and pin order byte for
byte, so the chip takes a new GDS, netlist, SPEF and Liberty for each
release. The [Integration notes](doc/integration.rst) describe each view.

## Documents

- [Design plan](doc/plan.rst): the specification with its floorplan and clocking
- [Interface specification](doc/interface.rst): ports, protocol, control cells, reset
- [Models](doc/models.rst): the reference model and the Murphi models
- [Design review](doc/design_review.rst): findings, the runs that cover them and the planted faults
- [Integration notes](doc/integration.rst): what the chip team needs
- [Release notes](doc/release_notes.rst): each release's changes, targets, runs and hand-off
- [Runs](runs/index.rst): the table of runs and a record of each

## Open items

`tb/pending` is the project's one list of open items. It holds the runs
that fail on releases 1.0, 1.1, 2.0 and 1.2 since the locked testbench bars
a grant in the first cycle of reset: those releases drive one, and its cell
is lost. Their masks are not made again, so they keep the fault, and their
whole sign-off runs were not made again against that testbench; a chip that
needs the fix takes release 1.3. Release 1.3 is signed off (run 021), with nothing open. These limits stand,
and the release notes give their figures and causes:

- Every release: the SRAM macro has a typical timing view only, so paths
  through it are estimates with a 10% derate. It has no layout, so DRC and
  LVS take it as a black box, and the kit has no antenna rules.
- Every release: the hold cells' power is understated, because the
  workload's row data hardly moves.
- Releases 1.0, 1.1, 2.0 and 1.2: the ECO stages and the hand-off SPEF use
  the flow's own extraction, not the sign-off command's parasitics.
- Releases 1.2 and 1.3: mutant 104 survives, with mutants 9, 100 and 102.
  It is equivalent at the block's pins (`make mutant-104-proof`), so no
  testbench can catch it.
- Release 1.3: mutant 3, the grant register clear's `rst` term stuck at 0,
  survives. No grant can be chosen while the internal reset is high, so it
  is taken as equivalent in function, but that argument has no proof or test
  of its own.
- Release 1.3: the mapping's search is a heuristic with restarts on the
  solver's counterexamples; its result is proved, but the spares it picks
  can change with the netlist it starts from (the placed and routed
  databases give different edits). Both changes mapped in one step gave no
  proved edit in eight tries, so the grant register clear is mapped on top
  of the cap clamp's edit.
- Release 1.3: the clear leaves one existing NOR2x1 without a load, and its
  spares use 9 of the AO22 cells and 5 of the BUF cells around the
  allocator, so the next fix there has fewer within reach.
- Release 1.3: the burst power was not measured; CI's early run on the
  edited placed database stands in for release 1.2's own early run.
- CI takes 1,837 s, above the aim of 20 minutes; release 1.3's two mapping
  steps on the placed database take 14 minutes of it.
- Release 1.2: the fault of a gate enable without its reset is caught by the
  reset run and the RTL proof, not by the four-state reset check.
- Release 1.2: the Liberty views carry a guard band of 1.0 ps for two shift
  setup arcs of `rst_n` that were optimistic on a layout later replaced. On
  the signed-off layout no arc is more than 0.23 ps optimistic: the layout
  tool's and OpenSTA's delay calculation on the resistive reset nets differ
  by a fraction of a picosecond, so release 1.3 takes 0.5 ps again.
- Release 2.0: placement's sizing gave the grade 50 LVT scan flops against
  its own Vt plan.
- Release 2.0: setup at SS is met by 2.6 ps on the row inputs, whose least
  window is 27.4 ps.
- Release 2.0: the port registers lie within 37.8 ps of the mean clock
  arrival at SS, inside the limit of 50 ps but above release 1.1's 15.4 ps.
- Release 2.0: the configuration lists no planted fault, and the period goal
  was seen to fail only on release 1.1's layout (runs 012 and 013).
- Release 2.0: the grade's make rules restate two of the project's rules,
  and make warns that the ECO recipe is replaced.
- Release 2.0: the Liberty views carry a guard band of 0.8 ps, and the least
  pessimistic arc is 0.09 ps above the block's own timing.
- Release 1.1: the worst setup path ends at the cap registers through the
  new command decode, and the ECO made no timing repair.
- Release 1.1: the cone search's count of removed gates depends on
  placement and lies between the plan's bounds.
- Release 1.1: no count of opcode 3 commands in the random runs was taken.
- Releases 1.0 and 1.1: the Liberty views carry a guard band of 0.5 ps, and
  the least pessimistic arc is 0.07 ps above the block's own timing.
- Releases 1.0 and 1.1: mutants 10, 100 and 102 survive both testbenches.
  Mutant 100 is caught by `make counters-long`, and 10 and 102 are
  equivalent.
- Releases 1.0 and 1.1: the worst row input carries about 150 to 175 ps of
  hold delay cells at SS (run 009).
