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
run 005.

**Status: not signed off.** The whole sign-off run (run 005) passed 27
checks and failed one, the static IR drop, so its verdict was SIGNOFF FAIL.
The open items are listed in `signoff/pending` and below.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) | met at SS: worst setup slack +73.2 ps in function | 005, 438fe05 |
| Setup at SS (0.63 V, 100 C) | met, 35 ps uncertainty, 5% OCV | +73.2 ps (function), +1,198 ps (shift) | 005, 438fe05 |
| Hold at SS and FF | met, 8 ps uncertainty | +34.1 ps at SS, +12.7 ps at FF in function; +7.2 ps at FF in shift | 005, 438fe05 |
| Row inputs and grants | 765 ps input and output delay | set as specified from the mean clock arrival; every port path meets in the slack check | 005, 438fe05 |
| Egress | 530 ps output delay, 470 ps on `eg_ready` | set as specified; every port path meets in the slack check | 005, 438fe05 |
| Request pin to grant pin | at most 4 cycles | 3 cycles (`grant_latency_max`) | workload run, d794f75 |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s | workload run, d794f75 |
| Size | about 48,000 cells, 8 to 12 banks | 47,760 cells synthesized, 12 banks | 001 and 004, 438fe05 |
| Outline | rectangle 3:2, 50% starting utilization | 229.23 x 152.82 um, 49.95% | 004, 438fe05 |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7; routing check passes with no violation | 005, 438fe05 |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | **not met**: 8.38% on VDD, 7.75% on VSS at 73.28 mW | 005, 438fe05 |
| Threshold voltages | no SLVT; RVT at least 30% of instances | no SLVT; RVT 99.8% of 60,586 logic instances | 004, 438fe05 |
| Scan | eight chains within 10% | eight chains of 1,611 or 1,612 flops, shifted in simulation | 004, 438fe05 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 in control logic | twelve-run bench, 48a49f3 |
| Coverage | 90% of lines and branches | met (coverage check passes) | 005, 438fe05 |

## Using the repository

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, configured in `signoff/oqb.toml` with the specification's
limits in `signoff/oqb.limits.toml`), and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst). Open
tools (Verilator, OpenROAD, KLayout, rumur) do the rest.

The test command is `make ci`. It runs the reference model's tests, the
sign-off command on the sources with mutants, the flow through placement,
the floorplan, Vt, scan and reset checks with their self-tests, equivalence
of the placed netlist with the RTL, and the early sign-off on the placed
design.

| Command | What it does |
| --- | --- |
| `make bench` | Testbench runs in Verilator (`make bench-sim` in four states) |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make gds` | The whole flow to the routed layout and its GDS |
| `make signoff` | The whole flow, the sign-off command and the project's own checks |

`build/` is where every result goes; it may be a link to a larger disk.

## Documents

- [Design plan](doc/plan.rst): the specification with its floorplan and clocking
- [Interface specification](doc/interface.rst): ports, protocol, control cells, reset
- [Models](doc/models.rst): the reference model and the Murphi models
- [Design review](doc/design_review.rst): findings and the runs that cover them
- [Integration notes](doc/integration.rst)
- [Runs](runs/index.rst): the table of runs and a record of each

## Open items

- Static IR drop is 8.38% on VDD and 7.75% on VSS against 2%. The grid's M9
  supply pins are stubs at the top and bottom edges, so the whole block is fed
  from the die edges along the thin M9 straps. The pins are to cover the whole
  M9 straps, where the chip's mesh lands, and the layout is then rerun from
  the grid (run 005).
- The locked limits plan 96,000 cells, twice the requirements' 48,000; the
  size check therefore allows more than the requirements do. The synthesized
  netlist has 47,760 cells.
- The hand-off views (LEF, Liberty at both corners, SPEF, netlist, SDC) have
  no make target yet; the GDS and the routed netlist are built.
- The SRAM macro has a typical timing view only, so every path through it is
  an estimate with a 10% derate, and it has no layout, so DRC and LVS take it
  as a black box. The kit has no antenna rules.
- Two changes after the design review (twelve banks, request and grant pins
  in each row's group) have not been reviewed independently.
