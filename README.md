# Selenite-CSC

Selenite-CSC is the charge-sharing correction and spectral binning strip
under the 64 x 16 pixel matrix of a CdTe photon-counting CT readout ASIC, in
sky130hd at 90 MHz (ss, 1.60 V, 100 C). Four hardened strip partitions
(`csc_strip`) find the local maxima of their pixels and send one event per
cycle. The top (`csc_top`) scales each event by its pixel's gain, bins it
against four thresholds and counts it in one of six 512 x 32 SRAMs, and reads
the histograms out on a 64-bit stream at the end of each frame. Trims and
thresholds are written over a 32-bit AHB-Lite slave.

![csc_top routed, run 9](runs/csc_top_routed.png)

The design is not signed off. make signoff has run once from a clean
checkout (run 9, commit 0bb6224): both levels were built to GDS and signed
off whole. The partition then gave SIGNOFF OPEN on run 9's database with
only one net's slew and capacitance open (run 9, recorded in
runs/signoff.csv). The top failed sign-off on the misses listed in
signoff/pending. The RTL is frozen at commit 38a6b42.

## Targets

The targets of the requirements are compared with the measured results in
the following table. Routed figures are sign-off's, with its own
extraction and 5% derates. The SRAM has only a typical timing view, so
every path through it is an estimate. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| csc_strip setup, ss_100C_1v60, routed | >= 0 | +0.020 ns | run 9 |
| csc_strip hold, routed | >= 0 | +0.054 ns | run 9 |
| csc_top setup, ss_100C_1v60, routed | >= 0 | -0.361 ns (reset into u_strip0, 2 endpoints) | run 9 |
| csc_top hold, ff_n40C_1v95, routed | >= 0 | -0.017 ns (3 endpoints) | run 9 |
| Flat timing, both levels, extracted | met | setup -0.736 ns, hold -0.017 ns | run 9 |
| Lone-event latency | at most 14 cycles, equal in all strips | 13 (rows 0 to 14), 14 (row 15), equal in all strips | test=latency, test=workload |
| Shutter latency | within 4 cycles, all strips in one cycle | 4, four chains of their own | test=shutter, check-targets |
| Throughput | 1 event per strip per cycle | 1.000 | test=workload |
| Readout | one beat per cycle with rdo_ready high | 1,024 cycles for 1,024 beats | test=workload, test=readout |
| Partition utilization | 50% starting | 49.3% floorplan, 59% routed | check-targets, run 9 |
| Channels between partitions | at most 40 um | 39.56 um | check-targets |
| TSV keep-out | 5% of the outline, 40% from the west end | 660 x 550 um at x 2,310, all routing layers | check-targets |
| Partition size | planned 16,000 cells (16 columns per cycle) | 12,764 cells synthesized at 16, the largest setting | run 9 |
| Top's own logic | planned 9,000 cells | 11,855 cells synthesized | run 9 |
| Outline | about 6:1 | 6,600 x 1,100 um, 7.26 mm2 | doc/plan.rst, section 6.2 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | 0.534% VPWR, 0.443% VGND for both levels (top 0.526%, partition 0.008%) | run 9 |
| Coverage | 90% of lines and branches | csc_top 99.6% lines, 99.5% branches; csc_strip 98.9% and 97.8% | run 9 |
| Mutants | 26 of 30, 14 of 20 in control | csc_top 29 and 19, csc_strip 30 and 19 | run 9 |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the design
review table (doc/design_review.rst), the reference model, the full-size
RTL of both levels, frozen at commit 38a6b42, the testbench with ten runs
that pass on the RTL and on both levels' netlists from random starts,
coverage and mutants in CI, constraints by mode, and both levels built from
RTL to GDS by make signoff from a clean checkout (run 9). The partition's
sign-off is OPEN on one net (signoff/pending). The hand-off views are
written by make handoff.

Open: the top's misses in signoff/pending (the reset into u_strip0, hold on
the routed tree, clock slew at the typical corner on the lockup latches and
a few leaves, the slew of antenna diodes and of the tied exchange inputs of
u_strip0, the row nets' port buffers, one antenna net, and the DRC and LVS
items of run 9's GDS); flat timing at zero slack; the bus plan's slacks on
the final layout. Run 10 tried fixes for the reset and the clocks and was
stopped at global route (runs/run10_top_trials.rst). The figures come from
runs 8 and 9 at commits 69277c1 and 0bb6224, and the bench figures from the
RTL at commit 38a6b42.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the project's sign-off command, configured in signoff/ for each
  level. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
  Verilator 5, KLayout with its Python module (`$PYTHON_EXE`), and the sky130A
  PDK in `$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros.

## Test command

    .ci/run

This installs the Debian packages that a minimal image can lack and runs
`make ci` (with the partition's abstract from its placed database): signoff's lock, design, bench, coverage and mutants at both
levels, csc_strip through placement and its abstract, csc_top through
placement, the floorplan and scan check of both levels, and `signoff run
--early` on each placed database.

## Build

| Target | Result |
|---|---|
| `make strip-place`, `make strip-abstract` | csc_strip synthesized, floorplanned, placed, and its LEF and Liberty views |
| `make top-place`, `make top-check` | csc_top placed with the partition's abstract, and the floorplan check |
| `make strip-route`, `make strip-final` | csc_strip clock tree, routing, fill, final database and GDS |
| `make top-final` | csc_top clock tree, routing, fill, final database and GDS |
| `make check-own` | scan shift, four-state reset, flat timing and targets checks |
| `make signoff` | every level to GDS, signoff on both levels, the hand-off views and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, the netlist of both levels, SPEF for every corner and the SDC, under build/handoff |
| `make pictures` | the layout pictures under runs/ |
| `tb/run.sh` | every bench run on the RTL with Verilator |

Every stage saves its database under build/ and runs again when the content
of its inputs changes.
