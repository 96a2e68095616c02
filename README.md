# Antigorite-OQB

`oqb` is the output-queue cell buffer of one egress column of a 16-port
50GbE switch. Cells from sixteen ingress row buses are written into a shared
pool of twelve single-port 256x64 SRAM banks, linked into one queue per
ingress row, and read out round-robin to the egress port at one 64-byte cell
every eight cycles. The block is closed flat in ASAP7 on RVT and LVT cells
only (no SLVT) at 850 MHz, and the chip has sixteen copies of it, one per
egress column.

![Routed layout: twelve banks in two rows of facing pairs, row capture along the top edge, egress at the bottom](doc/images/layout.png)

The picture is drawn by `make readme-picture` from the routed layout of
run 010, with the cells coloured by the unit that they belong to. Repair
buffers are drawn under the units, so pink shows only where no unit's cells
lie.

**Release 1.0.** The release run 010 built the block from a clean checkout
of commit 6f2199d into an empty `build/`. On that build, `make signoff`
with `--record` at commit 62845b7, which changes only the CI report, ended in
SIGNOFF PASS (30 checks passed; frozen, antenna, levels and record not
applicable), and the project's own checks passed.
`signoff run signoff/oqb.toml --release` then ended in SIGNOFF PASS with
nothing open (31 checks passed, the record check among them; frozen,
antenna and levels not applicable).
`signoff/pending` and `tb/pending` are empty. What remains open is listed
under Open items.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) | met at SS: worst setup slack +88.1 ps in function | 010, 62845b7 |
| Setup at SS (0.63 V, 100 C) | met, 35 ps uncertainty, 5% OCV | +88.1 ps (function), +1,113 ps (shift) | 010, 62845b7 |
| Hold at SS and FF | met, 8 ps uncertainty | +19.8 ps at SS, +7.0 ps at FF in function; +7.1 ps at FF in shift | 010, 62845b7 |
| Row inputs and grants | 765 ps input and output delay | set as specified from the mean clock arrival; every port path meets; worst row input +88.1 ps; port registers within 15.7 ps of the mean at SS | 010, 62845b7 |
| Egress | 530 ps output delay, 470 ps on `eg_ready` | set as specified; every port path meets in the slack check | 010, 62845b7 |
| Request pin to grant pin | at most 4 cycles | 3 cycles (`bench_grant_latency_max`) | 010, 62845b7 |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s (`bench_egress_payload_gbps`) | 010, 62845b7 |
| Fill rate | seven port rates from an empty pool and after a one-input prefill | 7.00 and 7.00 port rates (`bench_fill_port_rates`, `bench_prefill_fill_port_rates`) | 010, 62845b7 |
| Size | about 48,000 cells, 8 to 12 banks | 48,134 cells synthesized (48,122 standard cells and 12 banks); 48,037 without buffers and ties | 010, 62845b7 |
| Outline | rectangle 3:2, 50% starting utilization | 230.04 x 153.36 um (35,279 um2), 49.95% | 010, 62845b7 |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7; no router or DRC violation | 010, 62845b7 |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | 0.94% on VDD, 0.80% on VSS at 73.88 mW | 010, 62845b7 |
| Threshold voltages | no SLVT; RVT at least 30% of instances | no SLVT; RVT 99.8% of 58,267 logic instances | 010, 62845b7 |
| Scan | eight chains within 10% | eight chains of 1,629 flops, traced and shifted in simulation | 010, 62845b7 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 in control logic by the testbench alone; 29 of 30 and 18 of 20 with the counter testbench as a second bench | 010, 62845b7 |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | 010, 62845b7 |
| Planted faults | every serious case of both reviews fails a test | 8 of 8 caught | 010, 62845b7 |

## Hand-off views

`make handoff` builds the views for chip integration from the final
database into `build/handoff`. The LEF, the Liberty views and the pin order
file are also committed under [views/](views), and every sign-off run builds
them again and compares the two. `make handoff-readback` reads every view
back with the kind of tool that takes it at the top level; in run 010 it
passed 56 of 56 items. The [Integration notes](doc/integration.rst) describe
each view and how to use it.

| View | File | Committed |
| --- | --- | --- |
| Layout, SRAMs as empty cells | `oqb.gds` | no |
| Abstract | `oqb.lef` | `views/` |
| Timing models at SS, TT and FF, function and scan shift | `oqb_func_SS.lib` and so on | `views/` |
| Final netlist | `oqb.v` | no |
| Parasitics (one set of extraction rules for every corner) | `oqb.spef` | no |
| Constraints by mode | `oqb_func.sdc`, `oqb_shift.sdc` | no |
| Pin order | `oqb_pins.txt` | `views/` |

## Using the repository

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, configured in `signoff/oqb.toml` with the specification's
limits in `signoff/oqb.limits.toml`), and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), with
their versions. Open tools (Verilator, OpenROAD, OpenSTA, KLayout, rumur) do
the rest.

The test command is `make ci`. It runs the reference model's tests, the
two-column testbench, the counter testbench, the sign-off command on the
sources with mutants, the flow through placement, the floorplan, Vt, scan and
reset checks with their self-tests, equivalence of the placed netlist with
the RTL, and the early sign-off on the placed design. It prints the time of
each step. On a clean checkout of 62845b7 it took 1,157 s, with a sign-off
run sharing the machine; the early sign-off (454 s) and the sign-off command
on the sources with mutants (385 s) take two thirds of it (run 010).

| Command | What it does |
| --- | --- |
| `make bench` | Testbench runs in Verilator (`make bench-sim` in four states) |
| `make counters` | Counters carried past 2^16 events and read back (`make counters-long`: past 2^24, about an hour) |
| `make columns` | Two blocks on shared rows in Verilator (`make columns-sim` in four states) |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make gds` | The whole flow to the routed layout and its GDS |
| `make clock-report` | Clock arrival by group, the port window and the worst row inputs split into parts |
| `make handoff` | The hand-off views in `build/handoff` (`make handoff-views` copies them to `views/`) |
| `make handoff-readback` | Every hand-off view read back |
| `make signoff` | The whole flow, the hand-off views, the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`build/` is where every result goes; it may be a link to a larger disk.

## Documents

- [Design plan](doc/plan.rst): the specification with its floorplan and clocking
- [Interface specification](doc/interface.rst): ports, protocol, control cells, reset
- [Models](doc/models.rst): the reference model and the Murphi models
- [Design review](doc/design_review.rst): findings, the runs that cover them and the planted faults
- [Integration notes](doc/integration.rst): what the chip team needs
- [Runs](runs/index.rst): the table of runs and a record of each

## Open items

Nothing is listed in `signoff/pending` or `tb/pending`. These limits stand:

- The SRAM macro has a typical timing view only, so every path through it is
  an estimate with a 10% derate, and it has no layout, so the GDS holds it as
  an empty cell and DRC and LVS take it as a black box. Its power is the
  Liberty figure and the 2.5 mW that the specification adds. The kit has no
  antenna rules.
- The ECO stage and the hand-off SPEF use the flow's own extraction, not the
  sign-off command's parasitics.
- At SS the Liberty views' hold and late clock-to-output arcs are up to
  2.3 ps short of the open timer's figures for the same paths, because the
  layout tool that writes them sees a sharper slew at the clock root. The
  read-back allows 1% of an arc and passes; on the layout of run 008's flow
  two arcs were just over that.
- Five mutants survive the testbench. Mutants 93 and 95 (counter byte 2) are
  caught by `make counters` and mutant 100 (counter byte 2, after
  4,194,304 drops) by `make counters-long`; mutants 10 (the clock of egress
  FIFO entry 12's gate inverted) and 102 (no reset on `pipe_bank_sel`) are
  equivalent, as the Design plan (Verification) argues.
- The planted fault for a read window one cycle early (review case R2) is
  caught by the random, drops, reset and ordering runs, but not by a
  directed test: no run forces a read and an allocation onto one bank in the
  same cycle.
- The worst row input still carries about 150 to 175 ps of hold delay cells
  at SS, placed by hold repair after the tree on the placement estimate, and
  differs by 15 ps between two grid variants (run 009).
