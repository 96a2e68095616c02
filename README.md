# Antigorite-OQB

`oqb` is the output-queue cell buffer of one egress column of a 16-port
50GbE switch. Cells from sixteen ingress row buses are written into a shared
pool of twelve single-port 256x64 SRAM banks, linked into one queue per
ingress row, and read out round-robin to the egress port at one 64-byte cell
every eight cycles. The block is closed flat in ASAP7 on RVT and LVT cells
only (no SLVT) at 850 MHz, and as release 2.0 at 1 GHz for the chip's faster
bin; the chip has sixteen copies of it, one per egress column.

![Routed layout: twelve banks in two rows of facing pairs, row capture along the top edge, egress at the bottom](doc/images/layout.png)

The picture is drawn by `make readme-picture` from the routed layout of
release 1.0 (run 010), with the cells coloured by the unit that they belong
to. Repair buffers are drawn under the units, so pink shows only where no
unit's cells lie. [The picture of release 1.1](doc/images/layout_1_1.png)
adds the ECO's cells in green, and [the picture of release
2.0](doc/images/layout_2_0.png) shows the 1 GHz grade's own layout (run 014),
and [the picture of release 1.2](doc/images/layout_1_2.png) its layout with
the spare-cell clusters in red (run 019).

**Release 1.2, the power revision.** Release 1.2 respins the 850 MHz
product for lower power with release 1.1's function, and puts 594 spare cells
in 54 clusters into the new base layout so that a fix found after tape-out
can be made in metal alone (Design plan, Release 1.2: the power revision). Its
RTL changes are clock gates, as patches in `lp/` on release 1.1's patched
sources: one on each bank, enabled by the register that drives its `ce_in`,
one on each bank's link table and 34 more on twelve register groups that load
in under a quarter of the workload's cycles, each enable holding its group's
reset. Its RTL is proved equal to release 1.1's register by register with the
bank clock pins as the stated difference (`make LP=1 rtl-equivalence`). The
outline, ports, pins, M9 straps, LEF and pin order are release 1.1's, and the
specification's limits hold unchanged at 1,176 ps. It lives in `lp/` and is
built by the project's make rules into `build/lp` (`make LP=1 TARGET`);
releases 1.0, 1.1 and 2.0 read none of its files, and `make
check-stage-inputs` shows their stage inputs unchanged, so runs 015 and 016
stand. Its release run 019 built it from a clean checkout of 89a2c82 (views
0cfd93c) into an empty `build/`: `make signoff-lp SIGNOFF_ARGS=--record`
ended in SIGNOFF PASS (30 checks passed; frozen, antenna, levels and record
not applicable), and the own checks, the spare cells' among them, passed.
Over the workload release 1.2 draws 42.89 mW against release 1.1's
73.90 mW, and over the workload's burst 64.73 mW against 80.38 mW. `signoff run signoff/oqb_lp.toml --release --out
build/signoff/oqb-lp-release` on the same build then ended in SIGNOFF PASS
with nothing open (31 checks passed, the record among them).

**Release 2.0, the 1 GHz grade.** Release 2.0 is release 1.1's function
closed again as a new layout at 1,000 ps for the chip's faster bin, in the
same outline and with the same pins and supply straps, so that the chip takes
a new GDS, netlist, SPEF and Liberty and keeps release 1.1's LEF and pin order
(Design plan, Release 2.0: the 1 GHz grade). No RTL, testbench or limit
changed. The grade lives in `grade/` and is built by the project's make rules
into `build/1ghz` (`make GRADE=1ghz TARGET`); releases 1.0 and 1.1 read none
of its files, and `make check-stage-inputs` shows their stage inputs
unchanged. The grade closed in run 014 (setup +2.6 ps at SS, hold +3.6 ps at
FF), where the whole sign-off of `signoff/oqb_1ghz.toml` passed every check
but the record, which had no row for the grade yet. Its release run 015 built
it from a clean checkout of commit d1ca11e into an empty `build/`:
`make signoff-grade SIGNOFF_ARGS=--record` ended in SIGNOFF PASS (29 checks
passed; frozen, antenna, levels, faults and record not applicable) and the
own checks passed; `signoff run signoff/oqb_1ghz.toml --release --out
build/signoff/oqb-1ghz-release` then ended in SIGNOFF PASS with nothing open
(30 checks passed, the record among them); the grade's views read back 58 of
58, built and committed. The three configurations did not fit into one
session, so the grade's ran first, and releases 1.0 and 1.1 followed on the
same commit in run 016: from a clean checkout of d1ca11e into an empty
`build/`, their build equalled run 011's byte for byte, and the steps of
`make signoff SIGNOFF_ARGS=--record` for them ended in SIGNOFF PASS for
release 1.0 (30 checks passed; frozen, antenna, levels and record not
applicable) and for release 1.1 (31 passed; antenna, levels and record not
applicable), with the own checks passed on both layouts and every recorded
figure equal to run 011's. Release 2.0's build inputs are those of d1ca11e;
later commits change only documents, the record and, in c95d2cb, the grade's
make settings for its testbench runs, which now run release 1.1's bench runs
at 1,000 ps outside the sign-off command too (all passed, run 016).

**Release 1.1.** Release 1.1 adds control opcode 3, "Set every cap"
(Interface specification, Release 1.1). It is a functional ECO on release
1.0's routed database: release 1.0's RTL, model, testbench, constraints and
layout scripts are unchanged, so `make` rebuilds release 1.0's database
exactly, and the change is the patches in `eco/` with the scripts that apply
them to that database (Design plan, Release 1.1 ECO). The release run 011
built both releases from a clean checkout of commit 0e91a62 into an empty
`build/`. `make signoff SIGNOFF_ARGS=--record` ended in SIGNOFF PASS for
release 1.0 (30 checks passed; frozen, antenna, levels and record not
applicable) and for release 1.1 (31 passed; antenna, levels and record not
applicable), and the project's own checks passed on both layouts.
`signoff run signoff/oqb_eco.toml --release` then ended in SIGNOFF PASS with
nothing open (32 checks passed, the record and the frozen check among them;
antenna and levels not applicable). Later commits change only documents, the
record and the README picture target. `signoff/pending` and `tb/pending` are
empty. What remains open is listed under Open items.

**Release 1.0.** The release run 010 built the block from a clean checkout
of commit 6f2199d into an empty `build/`. On that build, `make signoff`
with `--record` at commit 62845b7 ended in SIGNOFF PASS (30 checks passed;
frozen, antenna, levels and record not applicable), and the project's own
checks passed. `signoff run signoff/oqb.toml --release` then ended in
SIGNOFF PASS with nothing open (31 checks passed). Release 1.1 issues release
1.0's Liberty views again from its unchanged layout, with the hand-off fix
below (Hand-off views).

### Changes from release 1.1 (release 1.2)

| Area | Release 1.2, the power revision |
| --- | --- |
| Function, testbench, limits | Release 1.1's, unchanged; every bench run of release 1.1 passes on release 1.2, in two and four states |
| RTL | Clock gates behind `oqb_clock_gate`: 12 on the banks, 12 on the link table, 34 on twelve other register groups (138 in all, release 1.1: 80); the link table as packed arrays; a read check in each bank |
| Bank clock | Gate, then the bank's own buffer, hung 38 to 51 ps ahead of the channel registers at FF |
| Clock tree | The grade's LVT path: tree, bank and port buffers, clock mux and gates |
| Hold | Repaired in the tree stage only where the estimate misses, and in the ECO on the extracted routes with a 3 ps margin and LVT delay cells |
| Sizing | Power recovery after the tree stage's setup repair; flops RVT from placement on |
| Spare cells | 54 clusters of eleven RVT cells (594, 1.0% of the instances), fixed on a 25.5 um grid, flops in the chains |
| Views | New GDS, netlist, SPEF and Liberty (guard band 1.0 ps); LEF and pin order equal release 1.1's |

### Changes from release 1.1 (release 2.0)

| Area | Release 2.0, the 1 GHz grade |
| --- | --- |
| Clock | 1,000 ps in function (release 1.1: 1,176 ps); scan shift at 100 MHz as before |
| Function, testbench, limits | Release 1.1's, unchanged; the bench runs every release 1.1 run at 1,000 ps |
| Layout | New synthesis at 1,000 ps and a new layout in release 1.1's outline, with its pins and M9 straps |
| Clock tree | LVT buffers, clock mux and clock gates: mean arrival 262.6 ps at SS (release 1.1: 352.8 ps), eight levels (ten) |
| Row inputs | Hold repaired only in the ECO on the extracted routes, with LVT delay cells and a 3 ps margin; least window 27.4 ps (release 1.1 at 1,000 ps: -18.6 ps) |
| Grants | Each grant register and its output inverter held by a placement region under its pin |
| Views | New GDS, netlist, SPEF and Liberty (guard band 0.8 ps); LEF and pin order equal release 1.1's |

### Changes from release 1.0

| Area | Release 1.1 |
| --- | --- |
| Function | Opcode 3 sets the cap of all sixteen inputs; it no longer answers status 1 |
| Registers | New D-pin logic for the 144 cap flops, the 9 `reply_cap` flops and bits 29:28 of the 24 egress FIFO entries |
| Layout | 264 cone cells and one repair buffer added, 295 of release 1.0's gates removed; no start cell moved or resized; ports, pins, outline, clock tree and scan chains unchanged |
| Views | New GDS, netlist, SPEF and Liberty; the LEF and pin order file are release 1.0's |
| Liberty, both releases | No arc optimistic against the block's own timing: the clock root gets the timer's slew, arcs carry a 0.5 ps guard band, and the reset's setup arc no longer credits a clock latency that its bound ignores |
| Testbench | Run `every_cap` for opcode 3 (release 1.1); run `read_window`, a directed test of review case R2 (both releases) |

## Targets

Figures of release 1.1 from run 011 (sign-off at 0e91a62). Release 1.0's
stand in run 010 and were met again in run 011 with the same figures. Run 016
signed off both releases again on d1ca11e, release 2.0's commit, with every
recorded figure equal.

| Target | Specification | Measured (release 1.1) | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) | met at SS: worst setup slack +80.7 ps in function | 011, 0e91a62 |
| Setup at SS (0.63 V, 100 C) | met, 35 ps uncertainty, 5% OCV | +80.7 ps (function), +1,113 ps (shift) | 011, 0e91a62 |
| Hold at SS and FF | met, 8 ps uncertainty | +20.0 ps at SS, +8.5 ps at FF in function; +9.4 ps at FF in shift | 011, 0e91a62 |
| Row inputs and grants | 765 ps input and output delay | set as specified from the mean clock arrival; every port path meets; port registers within 15.4 ps of the mean at SS | 011, 0e91a62 |
| Egress | 530 ps output delay, 470 ps on `eg_ready` | set as specified; every port path meets in the slack check | 011, 0e91a62 |
| Request pin to grant pin | at most 4 cycles | 3 cycles (`bench_grant_latency_max`) | 011, 0e91a62 |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s (`bench_egress_payload_gbps`) | 011, 0e91a62 |
| Fill rate | seven port rates from an empty pool and after a one-input prefill | 7.00 and 7.00 port rates (`bench_fill_port_rates`, `bench_prefill_fill_port_rates`) | 011, 0e91a62 |
| Size | about 48,000 cells, 8 to 12 banks | 47,991 cells in the resynthesized patched RTL (47,979 standard cells and 12 banks); 47,903 in the layout without buffers and ties | 011, 0e91a62 |
| Outline | rectangle 3:2, 50% starting utilization | 230.04 x 153.36 um (35,279 um2), release 1.0's | 011, 0e91a62 |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7; no router or DRC violation | 011, 0e91a62 |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | 0.94% on VDD, 0.80% on VSS at 73.90 mW | 011, 0e91a62 |
| Threshold voltages | no SLVT; RVT at least 30% of instances | no SLVT; RVT 99.7% of 58,237 logic instances | 011, 0e91a62 |
| Scan | eight chains within 10% | eight chains of 1,629 flops, traced and shifted in simulation | 011, 0e91a62 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 in control logic by the testbench alone | 011, 0e91a62 |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | 011, 0e91a62 |
| Planted faults | every serious case of the reviews fails a test | 5 of 5 in release 1.1's logic; 8 of 8 in release 1.0 | 011, 0e91a62 |
| ECO | start cells kept, bounds of the Design plan (ECO targets) | 0 moved, 0 resized, 295 removed, 265 added, 880 nets rerouted | 011, 0e91a62 |

### Targets of the 1 GHz grade

Release 2.0 against the same limits, beside release 1.1's figures. The grade's
figures are those of its release run 015 (sign-off at d1ca11e), which equal
run 014's; the CI time is from run 014.

| Target | Specification | Release 1.1 (run 011, 0e91a62) | Release 2.0 (run 015, d1ca11e) |
| --- | --- | --- | --- |
| Clock | 850 MHz; the grade 1 GHz (1.000 ns) | 1.176 ns, setup +80.7 ps at SS | 1.000 ns, setup +2.6 ps at SS (goal `period_ns` at most 1.0 met) |
| Setup at SS | met, 35 ps uncertainty, 5% OCV | +80.7 ps (function), +1,113 ps (shift) | +2.6 ps (function), +1,149.8 ps (shift) |
| Hold at SS and FF | met, 8 ps uncertainty | +20.0 / +8.5 ps (function), +9.4 ps at FF (shift) | +23.9 / +3.6 ps (function), +4.4 ps at FF (shift) |
| Row inputs | 765 ps input delay | met | met on all 1,104 row-input endpoints; least setup +4.0 ps, least hold +4.1 ps |
| Grants | 765 ps output delay | met | met, +42.8 ps at SS |
| Egress | 530 ps output, 470 ps on `eg_ready` | met | met, +82.3 ps at SS |
| Request pin to grant pin | at most 4 cycles | 3 cycles | 3 cycles |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s | 60 Gb/s |
| Fill rate | seven port rates, empty and after a prefill | 7.00 and 7.00 | 7 and 7 |
| Size | about 48,000 cells | 47,991 cells | 48,090 cells (48,078 standard cells and 12 banks) |
| Outline | release 1.0's | 230.04 x 153.36 um | 230.04 x 153.36 um; LEF and pin order equal release 1.1's |
| Routing layers | signals M1 to M7 | no signal above M7; no violation | no signal above M7; no violation |
| Static IR drop | at most 2% per rail | 0.94% at 73.90 mW | 1.13% at 80.32 mW |
| Leakage at TT | reported | 1.556 mW | 1.561 mW |
| Threshold voltages | no SLVT; RVT at least 30% | RVT 99.7% of 58,237 | RVT 92.3% of 57,341 |
| Hold cells | reported | 3,781 (release 1.0), RVT | 2,553: 1,201 RVT before the ECO, 1,352 LVT in the ECO |
| Scan | eight chains within 10% | eight of 1,629, shifted | eight of 1,629, shifted |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 |
| CI | near 20 minutes | 1,308 s | 1,366 s, with a sign-off run sharing the machine |

### Targets of release 1.2

Release 1.2 against the same limits, beside release 1.1's figures. Release
1.2's figures are those of its release run 019 (sign-off at 0cfd93c), the
burst figures from `make power-burst` on the same build; release 1.1's burst,
run 017's, came out the same in run 019 on release 1.1's layout built from
that checkout.

| Target | Specification | Release 1.1 (run 011, 0e91a62) | Release 1.2 (run 019, 0cfd93c) |
| --- | --- | --- | --- |
| Power over the workload, TT | at most 55.4 mW (25% below release 1.1) | 73.90 mW | 42.89 mW |
| Power over the burst, TT | at least 15% below release 1.1, at most 68.32 mW | 80.38 mW (run 017) | 64.73 mW, 19.5% below |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | 0.94% at 73.90 mW; 1.28% at 80.38 mW | 0.63% at 42.89 mW; 1.20% at 64.73 mW |
| Leakage at TT | reported | 1.556 mW | 1.561 mW |
| Setup at SS | met, 35 ps uncertainty, 5% OCV | +80.7 ps (function), +1,113 ps (shift) | +125.3 ps (function), +1,014.6 ps (shift) |
| Hold at SS and FF | met, 8 ps uncertainty | +20.0 / +8.5 ps (function), +9.4 ps at FF (shift) | +15.6 / +2.5 ps (function), +15.0 / +2.5 ps (shift) |
| Request pin to grant pin | at most 4 cycles | 3 cycles | 3 cycles |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s | 51.02 Gb/s |
| Fill rate | seven port rates, empty and after a prefill | 7.00 and 7.00 | 7 and 7 |
| Size | about 48,000 cells | 47,991 cells | 48,043 cells (48,031 standard cells and 12 banks), and 594 spare cells in the layout |
| Outline | release 1.1's | 230.04 x 153.36 um | 230.04 x 153.36 um; LEF and pin order equal release 1.1's |
| Routing layers | signals M1 to M7 | no signal above M7; no violation | no signal above M7; no violation |
| Threshold voltages | no SLVT; RVT at least 30% | RVT 99.7% of 58,237 | RVT 95.6% of 56,901; all 13,086 flops RVT |
| Hold cells | reported | 3,781 (release 1.0), RVT | 2,007: 441 RVT in the tree stage, 1,566 LVT in the ECO |
| Scan | eight chains within 10% | eight of 1,629, shifted | eight of 1,635 or 1,636 with the spare flops, shifted |
| Spare cells | about 1%, every point within about 20 um | none | 594 in 54 clusters (1.0%), every point of the rows within 18.0 um |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | 29 of 30, 15 of 20 by the testbench alone (17 of 20 with the counter testbench) |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | 100% of lines, 97.5% of branches |
| Planted faults | every serious case of the review fails a test | 5 of 5 | 2 of 2 (P2 and P4) |
| CI | near 20 minutes | 1,308 s | 1,178 s and 1,615 s, with a layout build or a sign-off run sharing the machine |

Power by group at TT (mW, `make power-breakdown`; release 1.1 from run 017):

| Group | 1.1 whole run | 1.2 whole run | 1.1 burst | 1.2 burst |
| --- | --- | --- | --- | --- |
| Clock network: tree, gates, flop clock pins | 12.39 | 4.47 | 13.65 | 7.25 |
| Registers, less their clock pins | 0.83 | 0.84 | 1.95 | 1.94 |
| Combinational logic | 1.59 | 1.55 | 5.30 | 5.24 |
| Hold cells and port buffers | 0.07 | 0.06 | 0.41 | 0.40 |
| SRAM clock pins | 27.45 | 4.42 | 27.45 | 18.30 |
| SRAM data pins and leakage | 1.57 | 1.57 | 1.63 | 1.60 |
| Specification's SRAM allowance | 30.00 | 30.00 | 30.00 | 30.00 |
| Total | 73.90 | 42.89 | 80.38 | 64.73 |

## Hand-off views

`make handoff` builds release 1.0's views from its final database into
`build/handoff`, and `make eco-handoff` builds release 1.1's from the ECO
database into `build/eco/handoff`, by the same rules. The LEF, the Liberty
views and the pin order file are committed, release 1.0's under
[views/](views) and release 1.1's under [eco/views/](eco/views), and every
sign-off run of each release builds its views again and compares them with
the committed ones. Release 1.1's LEF and pin order are compared with
release 1.0's, and are equal, so chip integration takes a new GDS, netlist,
SPEF and Liberty and keeps the LEF and the pin order.

The 1 GHz grade's views are built by `make GRADE=1ghz handoff` into
`build/1ghz/handoff` from the grade's final database and constraints. Its
Liberty views are committed under [grade/views/](grade/views), with copies of
its LEF and pin order, and every sign-off run of the grade compares its LEF
and pin order with release 1.1's committed ones in `eco/views`, which they
equal. `make GRADE=1ghz handoff-readback` and
`make GRADE=1ghz handoff-readback-committed` read the grade's views back;
in run 015 both passed 58 of 58 items, with no arc optimistic and none more
than 6.64 ps pessimistic.

`make handoff-readback-all` reads every view of both releases back, built
and committed, with the kind of tool that takes it at the top level. The
Liberty arcs of every port in both modes at all three corners are compared
with the block's own timing on the sign-off parasitics, and the read-back
fails on any arc that is optimistic by any amount. In run 011 all four
read-backs passed 58 of 58 items, with no arc optimistic and none more than
1.33 ps pessimistic. The
[Integration notes](doc/integration.rst) describe each view and how to use
it.

| View | File | Committed |
| --- | --- | --- |
| Layout, SRAMs as empty cells | `oqb.gds` | no |
| Abstract | `oqb.lef` | `views/`, `eco/views/`, `grade/views/` |
| Timing models at SS, TT and FF, function and scan shift | `oqb_func_SS.lib` and so on | `views/`, `eco/views/`, `grade/views/` |
| Final netlist | `oqb.v` | no |
| Parasitics (one set of extraction rules for every corner) | `oqb.spef` | no |
| Constraints by mode | `oqb_func.sdc`, `oqb_shift.sdc` | no |
| Pin order | `oqb_pins.txt` | `views/`, `eco/views/`, `grade/views/` |

## Using the repository

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, configured in `signoff/oqb.toml` for release 1.0, in
`signoff/oqb_eco.toml` for release 1.1, in `signoff/oqb_1ghz.toml` for
release 2.0 and in `signoff/oqb_lp.toml` for release 1.2, all with the
specification's limits in `signoff/oqb.limits.toml`), and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with their
versions. Open tools (Verilator, OpenROAD, OpenSTA, KLayout, rumur, and Z3
for the ECO's cone search) do the rest.

The test command is `make ci`. It runs the reference model tests of
releases 1.0 and 1.1 (release 1.2 keeps release 1.1's model), the two-column testbench, the counter testbench, the sign-off command
on the sources (`lock`, `design` and `bench` on releases 1.0 and 1.1, and
with `coverage` and `mutants` on release 1.2, whose RTL is the one that
changes), the check that the stage inputs of releases 1.0, 1.1 and 2.0 are
unchanged with its self-test, and release 1.2's flow through placement with
its floorplan, Vt, scan, reset and spare-cell checks, their self-tests,
equivalence of the placed netlist with release 1.2's RTL and of that RTL with
release 1.1's, and its early sign-off. It prints the time of each step. The
1 GHz grade's placement, equivalence and early sign-off moved out of CI to
make room for release 1.2's, as release 1.0's had for the grade: the grade's
layout is signed off, its stage inputs cannot change unseen, and `make
signoff` still runs all of its checks. On a clean checkout of b3b4368 with
an empty `HOME` it passed 21 of 21 steps in 1,178 s, with a layout build and
a slack run sharing the machine, and on 372e6b2 in 1,615 s, with the release
run's sign-off sharing it (run 019); the sign-off command on the sources
(357 s) and release 1.2's early sign-off (386 s) take nearly two thirds of it.

| Command | What it does |
| --- | --- |
| `make bench` | Testbench runs in Verilator (`make bench-sim` in four states); with `GRADE=1ghz`, release 1.1's runs at 1,000 ps, as are the counter and two-column runs |
| `make counters` | Counters carried past 2^16 events and read back (`make counters-long`: past 2^24, about an hour) |
| `make columns` | Two blocks on shared rows in Verilator (`make columns-sim` in four states) |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make gds` | The whole flow to the routed layout and its GDS |
| `make clock-report` | Clock arrival by group, the port window and the worst row inputs split into parts |
| `make handoff` | The hand-off views in `build/handoff` (`make handoff-views` copies them to `views/`) |
| `make handoff-readback` | Every hand-off view read back |
| `make eco-layout` | Release 1.1: the patched copy (`eco-src`), its synthesis, the cone search (`eco-cones`) and the ECO on release 1.0's database |
| `make eco-bench` | Release 1.1's testbench runs (in four states: `make bench-sim` with release 1.1's design file and runs, as in run 016) |
| `make eco-handoff` | Release 1.1's hand-off views in `build/eco/handoff` |
| `make handoff-readback-all` | Every hand-off view of both releases read back, built and committed |
| `make GRADE=1ghz gds` | The 1 GHz grade's flow into `build/1ghz` (any target takes `GRADE=1ghz`, or `make grade-TARGET`) |
| `make GRADE=1ghz path-classes` | The grade's failing endpoints by class, each class's margin and the row inputs' window |
| `make check-stage-inputs` | The stage inputs of releases 1.0, 1.1 and 2.0 against their record `flow/stage_inputs.txt` |
| `make LP=1 gds` | Release 1.2's flow into `build/lp` (any target takes `LP=1`, or `make lp-TARGET`) |
| `make LP=1 rtl-equivalence` | Release 1.2's RTL against release 1.1's, register by register, with the bank clock pins as the stated difference |
| `make LP=1 check-spare` | The spare cells of release 1.2's routed layout (`check-spare-placed` on the placed one) |
| `make power-breakdown` | Power by group and unit from a sign-off run's power check (`power-trace` for enable duties, `power-burst` for the burst window) |
| `make signoff` | All four releases, one after the other: the flow, the ECO, the hand-off views, the sign-off command on `signoff/oqb.toml`, `signoff/oqb_eco.toml`, `signoff/oqb_1ghz.toml` and `signoff/oqb_lp.toml`, and the project's own checks on each layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make signoff-grade` | The 1 GHz grade alone: its flow, views, sign-off and own checks |
| `make signoff-lp` | Release 1.2 alone: its flow, views, sign-off and own checks |

`build/` is where every result goes; it may be a link to a larger disk.

## Documents

- [Design plan](doc/plan.rst): the specification with its floorplan and clocking
- [Interface specification](doc/interface.rst): ports, protocol, control cells, reset
- [Models](doc/models.rst): the reference model and the Murphi models
- [Design review](doc/design_review.rst): findings, the runs that cover them and the planted faults
- [Integration notes](doc/integration.rst): what the chip team needs
- [Runs](runs/index.rst): the table of runs and a record of each

## Open items

Nothing is listed in `signoff/pending`, and there is no `tb/pending` (the
testbench is locked for release 2.0 with a pending list of its own that the
project does not copy). These limits stand:

- Release 1.2's mutants check leaves mutant 104 alive (bit 3 of
  `expect_beats[11]` in the row capture stuck at 1, which keeps row 11's
  capture window open), with 9, 100 and 102 as in release 1.1 (9 is the clock
  inversion of one gate, which the argument for release 1.0's mutant 10
  covers). No better test for 104 was written yet; the four-state and two-state
  runs pass with it.
- Release 1.2's fault of a gate enable without its reset is caught by the
  reset run and the RTL proof, not by the four-state reset check, since the
  simulator takes a clock edge to unknown as an edge.
- Placement's sizing gave the grade 50 LVT scan flops, against its own Vt
  plan; release 1.2 bars LVT flops from placement on, and all 13,086 of its
  flops are RVT.
- Release 1.2's Liberty views carry a 1.0 ps guard band because two shift
  setup arcs of `rst_n` read up to 0.35 ps optimistic at 0.5 ps; the cause
  inside the reset path was not traced.
- The hold cells' power is small in every figure because the workload's row
  data hardly moves; in the chip the row buses carry all sixteen columns'
  traffic.

- The grade meets setup at SS by 2.6 ps, on the row inputs, whose hold the ECO
  repairs to a 3 ps margin at FF on the flow's own extraction; the least
  window is 27.4 ps. A change to the tree or the extraction that moves the
  two timers apart by more than that would need the ECO's margin set again.
- The grade's port registers lie within 37.8 ps of the mean clock arrival at
  SS, inside the limit of 50 ps (5% of the period) but above release 1.1's
  15.4 ps. The port clock settings are release 1.0's, unchanged for the
  LVT tree.
- The grade's configuration lists no planted fault, so its faults check is
  not applicable. The period goal was seen to fail on release 1.1's layout
  judged at the default period (runs 012 and 013), not by a fault of the
  configuration.
- The grade's make rules restate two of the project's rules (the ECO's and
  the hand-off's constraints), and make warns that the ECO recipe is
  replaced on every call with `GRADE=1ghz`.
- The grade's Liberty views carry a guard band of 0.8 ps, and the least
  pessimistic arc is 0.09 ps above the block's own timing (shift, SS). The
  reset's setup arcs are raised by a shortfall that the hand-off script
  measures on the grade's netlist, where the reset's worst path ends inside
  the reset bypass mux.

- The SRAM macro has a typical timing view only, so every path through it is
  an estimate with a 10% derate, and it has no layout, so the GDS holds it as
  an empty cell and DRC and LVS take it as a black box. Its power is the
  Liberty figure and the 2.5 mW that the specification adds. The kit has no
  antenna rules.
- Both releases' ECO stages and hand-off SPEF use the flow's own extraction,
  not the sign-off command's parasitics.
- The Liberty views carry a guard band of 0.5 ps, and at function SS the
  least pessimistic arc is 0.07 ps above the block's own timing. A layout
  change that moves the two timers further apart than that would fail the
  read-back, and the guard would then be raised.
- In release 1.1 the worst setup path at SS ends at the cap registers, through
  the new command decode (an OR4 with 26 loads), at +80.7 ps against
  release 1.0's +88.1 ps. The ECO made no timing repair.
- The cone search matches nets of the two netlists by random simulation and
  proves each match with Z3. Its choice of which copy of a buffered net to
  reuse depends on placement, so the number of removed gates lies between
  the bounds of the plan rather than at one figure.
- Release 1.1's random runs draw opcodes at random, and no count of opcode 3
  commands in them was taken; opcode 3 is covered by `+test=every_cap`.
- Release 1.1's mutants check leaves one mutant of 30 and four of 20 in
  control logic to the testbench alone. With the counter testbench as a
  second bench, mutants 10, 100 and 102 survive, as in release 1.0: mutant
  100 (counter byte 2 after 4,194,304 drops) is caught by `make
  counters-long`, and 10 and 102 are equivalent, as the Design plan
  (Verification) argues. No mutant of the sign-off runs fell into release
  1.1's new lines; planted faults cover them.
- The worst row input still carries about 150 to 175 ps of hold delay cells
  at SS, placed by hold repair after the tree on the placement estimate, and
  differs by 15 ps between two grid variants (run 009).
