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
run 008.

**Status: signed off.** The whole sign-off run 008 (commit 03389bb) ended
in SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The project's own checks passed on
the same layout. `make signoff` then ran both as one command on the same
commit's rebuild and ended in SIGNOFF PASS with 29 checks, the record check
included (every main figure within 2% of run 008's), and exit status 0. The items that remain open are listed below and in
`signoff/pending`.

## Targets

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) | met at SS: worst setup slack +38.5 ps in function | 008, 03389bb |
| Setup at SS (0.63 V, 100 C) | met, 35 ps uncertainty, 5% OCV | +38.5 ps (function), +1,128 ps (shift) | 008, 03389bb |
| Hold at SS and FF | met, 8 ps uncertainty | +37.7 ps at SS, +13.3 ps at FF in function; +12.1 ps at FF in shift | 008, 03389bb |
| Row inputs and grants | 765 ps input and output delay | set as specified from the mean clock arrival; every port path meets in the slack check; port skew 21.6 ps | 008, 03389bb |
| Egress | 530 ps output delay, 470 ps on `eg_ready` | set as specified; every port path meets in the slack check | 008, 03389bb |
| Request pin to grant pin | at most 4 cycles | 3 cycles (`grant_latency_max`) | workload run, 008 |
| Egress payload rate | at least 50 Gb/s | 51.02 Gb/s | workload run, 008 |
| Fill rate | up to seven port rates while the egress drains at one | 7.00 port rates from an empty pool, and 7.00 after one input has filled 288 slots alone | workload and pool_full runs, 008 |
| Size | about 48,000 cells, 8 to 12 banks | 48,134 cells synthesized (48,122 standard cells and 12 banks) | 007 and 008, 1c0cbd1 |
| Outline | rectangle 3:2, 50% starting utilization | 230.04 x 153.36 um, 49.95% | 008, 03389bb |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7; routing check passes with no violation | 008, 03389bb |
| Static IR drop | at most 2% per rail, 2.5 mW per SRAM | 0.94% on VDD, 0.80% on VSS at 73.76 mW | 008, 03389bb |
| Threshold voltages | no SLVT; RVT at least 30% of instances | no SLVT; RVT 99.7% of 60,065 logic instances | 008, 03389bb |
| Scan | eight chains within 10% | eight chains of 1,629 flops, shifted in simulation | 008, 03389bb |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 in control logic | 008, 03389bb |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | 008, 03389bb |

## Using the repository

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, configured in `signoff/oqb.toml` with the specification's
limits in `signoff/oqb.limits.toml`), and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst). Open
tools (Verilator, OpenROAD, KLayout, rumur) do the rest.

The test command is `make ci`. It runs the reference model's tests, the
two-column testbench, the sign-off command on the sources with mutants, the
flow through placement,
the floorplan, Vt, scan and reset checks with their self-tests, equivalence
of the placed netlist with the RTL, and the early sign-off on the placed
design.

| Command | What it does |
| --- | --- |
| `make bench` | Testbench runs in Verilator (`make bench-sim` in four states) |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make columns` | Two blocks on shared rows in Verilator (`make columns-sim` in four states) |
| `make gds` | The whole flow to the routed layout and its GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF, SDC and GDS in `build/handoff` |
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

- The locked limits plan 96,000 cells, twice the requirements' 48,000, so
  the size check allows more than the requirements do. The synthesized
  netlist has 48,134 cells. The lock cannot be changed from here, and the
  item stands as the row `lock-cells` in `signoff/pending`.
- The SRAM macro has a typical timing view only, so every path through it is
  an estimate with a 10% derate, and it has no layout, so DRC and LVS take it
  as a black box. Its power is the Liberty figure and the 2.5 mW that the
  specification adds. The kit has no antenna rules.
- The ECO stage times with the flow's own extraction, not the sign-off
  command's parasitics.
- Three mutants survive in the counters' upper bytes (reached only after
  65,536 events), one in the clock of one egress FIFO entry's gate and one in
  the reset of a three-stage egress select. The bars are met.
