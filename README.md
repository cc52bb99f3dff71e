# Selenite-CSC

Selenite-CSC is the charge-sharing correction and spectral binning strip
under the 64 x 16 pixel matrix of a CdTe photon-counting CT readout ASIC, in
sky130hd at 90 MHz (ss, 1.60 V, 100 C). Four hardened strip partitions
(`csc_strip`) find the local maxima of their pixels and send one event per
cycle. The top (`csc_top`) scales each event by its pixel's gain, bins it
against four thresholds and counts it in one of six 512 x 32 SRAMs, and reads
the histograms out on a 64-bit stream at the end of each frame. Trims and
thresholds are written over a 32-bit AHB-Lite slave.

![csc_top routed, run 35](runs/csc_top_routed.png)

Release 1.2 is commit 55ca11e, and both levels are signed off there:
`signoff run --release` gave SIGNOFF PASS at csc_strip (29 groups) and at
csc_top (31 groups, lock, levels and record included) on the databases of
run 35, which is make signoff from a clean checkout, an empty build folder
and an empty HOME at commit e765ef0. Commit 55ca11e holds the same
design and flow stages, adds the sign-off record of run 35, removes the
pending list, whose last row that record closed, and adds make
timing-tables, which writes no database. In run 35 itself the partition
passed sign-off and the top's was OPEN on its record item alone, since the
record still held run 32's figures. The project's own checks (hand-off
views, scan shift, four-state reset, flat timing in both modes at both
corners, and the targets) passed on run 35.

Release 1.2 differs from release 1.1 (commit 2f51292, run 32) in one step
of the top's flow. The tree stage gives the registers below the SRAM row
a clock tap of their own (commit a4018ef), so no tree branch detours round
the SRAM row and the ECO stage moves no late register. The top's setup
margin rose from +0.085 to +0.362 ns and its hold margin from +0.021 to
+0.051 ns, and every port register of the flat design is within 0.201 ns
of the mean clock. The partition is byte for byte release 1.1's. The RTL
was frozen at commit 38a6b42 and changed once since, for the detector
reset stations (commit 4aa6b3b), on flat timing's evidence.

Since release 1.2, the head of main adds spare cell groups to both levels'
base layers for a later metal-only change (the Selenite-CSC plan, section
8.4), made at the start of each tree stage after the scan stitch, and
check-spares. A trial build with them (run 36, in a clone from the tree
stage on) passed the partition's sign-off and every sign-off group of the
top's but two, besides its record: hold
-0.043 ns on the row net into u_strip3/row_strobe, and 12 slew misses on
u_hist3's SRAM clock net, which the new placement ran down the gap beside
that SRAM. The head is therefore not signed off; signoff/pending lists
those misses and the top's record, and make signoff has not been run
with the spares.

## Targets

The targets of the requirements are compared with the measured results in
the following table. Routed figures are sign-off's, with its own
extraction and 5% derates. The SRAM has only a typical timing view, so
every path through it is an estimate. The csc_top rows give run 35 of
release 1.2 and, in parentheses, run 32 of release 1.1. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| csc_strip setup, ss_100C_1v60, routed | >= 0 | +0.117 ns from a clean checkout | runs 35, 32 |
| csc_strip hold, routed | >= 0 | +0.057 ns | runs 35, 32 |
| csc_top setup, every corner and mode, routed | >= 0 | +0.362 ns (clk_det, func, ss_100C_1v60; +0.085 ns) | runs 35, 32 |
| csc_top hold, every corner and mode, routed | >= 0 | +0.051 ns (ff_n40C_1v95; +0.021 ns) | runs 35, 32 |
| csc_top clock slew, tt_025C_1v80 | at most 150 ps | 134.4 ps at the worst pin (134.0 ps) | runs 35, 32 |
| csc_top port registers, clock arrival | within 0.5 ns (clk_det, with macros) and 0.667 ns (clk_ahb) of the mean | clk_det 0.355 ns with no register moved (0.357 ns with 23 late registers moved to an earlier leaf); clk_ahb 0.073 ns (0.080 ns) | runs 35, 32 |
| csc_top slew, ss_100C_1v60 | at most 1.5 ns | 0 pins over (0) | runs 35, 32 |
| Flat timing, both levels, extracted | met, port registers within 0.300 ns of the mean clock | setup +0.131 ns, hold +0.051 ns, every port register within 0.201 ns (+0.085 ns, +0.035 ns, 0.267 ns) | check-flat, runs 35, 32 |
| Lone-event latency | at most 14 cycles, equal in all strips | 13 (rows 0 to 14), 14 (row 15), equal in all strips | test=latency, test=workload |
| Shutter latency | within 4 cycles, all strips in one cycle | 4, four chains of their own | test=shutter, check-targets |
| Throughput | 1 event per strip per cycle | 1.000 | test=workload |
| Readout | one beat per cycle with rdo_ready high | 1,024 cycles for 1,024 beats | test=workload, test=readout |
| Resets | each alone, at minimum length, in each cycle of a bridge transfer | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs of each level | test=resets_alone, test=resets_minimum, run 35 |
| Partition utilization | 50% starting | 49.3% floorplan, 59% routed | check-targets, run 35 |
| Channels between partitions | at most 40 um | 39.56 um | check-targets |
| TSV keep-out | 5% of the outline, 40% from the west end | 660 x 550 um at x 2,310, all routing layers | check-targets |
| Partition size | planned 16,000 cells (16 columns per cycle) | 12,764 cells synthesized at 16, the largest setting | run 35 |
| Top's own logic | planned 9,000 cells | 11,885 cells synthesized | run 35 |
| Outline | about 6:1 | 6,600 x 1,100 um, 7.26 mm2 | the Selenite-CSC plan, section 6.2 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | top 0.518% on its worst rail (0.518%), partition 0.008% | runs 35, 32 |
| Coverage | 90% of lines and branches | csc_top 99.6% lines, 99.5% branches; csc_strip 98.9% and 97.8% | run 35 |
| Mutants | 26 of 30, 14 of 20 in control | csc_top 29 and 19, csc_strip 30 and 19 | run 35 |

## Status

Closed: the interface specification and the plan, the design review
table, the reference model, the full-size RTL of both levels, the
testbench with twelve runs that pass on the RTL and on both levels'
netlists from random starts, coverage and mutants in CI, constraints by
mode, the ECO stage on the routed database of both levels with its
long-net buffers, route probe, register clock balance and late-register
move, sign-off of both levels from a clean checkout with their record
(run 35) and under the release bars (release 1.2), flat timing with every
port register within 0.201 ns of the flat mean, the hand-off views with
their manifest and check (every figure within 4 ps at the top), the bus
plan's measured table (make bus-table, run 35), the timing tables (make
timing-tables, run 35) and the integration notes. Release 1.1's clock
branch detour, its late registers and its hold margin of +0.021 ns are
closed by the south tap. The questions left open by release 1.1 are
answered in the record of run 35: the pin without an access point
(section 4.1), the five worst paths of each level and what limits them
(4.2), the hold margin against the ECO stage's target (4.3) and the clock
insertion at all three corners (4.4, and the integration notes, section
4). Every row of the design review table has its status from run 35.

Open: in release 1.2, no sign-off item and no project check. At the head
of main, the three rows of signoff/pending: the top's hold miss at
row_strobe[3] (-0.043 ns), its 12 slew misses at u_hist3's clock pin
(2.024 ns) and its record (2,030 excepted endpoints, setup +0.124 ns), all
from the spare-cell trial of run 36. Weaknesses found by reasoning and probes, none of which
fails a check: the ECO stage repairs hold before a register that it moved
to an earlier leaf has its clock wire routed, which cost 0.029 ns of hold
margin in run 32; no register was moved in run 35 (design review, SR-29).
The router's worker stopped once on a reset pin of u_west_trim_station
that its own pin access had served (DRT-1231, run 28), a fault inside the
router; the ECO stage's route probe clears such a net's wire before its
route, and has found no such pin since run 29. The figures of the README,
the bus table and the integration notes come from run 35 at commit
e765ef0 unless a row names another run, and the bench figures from the
RTL at commit 4aa6b3b.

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
`make ci` (with the partition's abstract from its placed database):
signoff's lock, design, bench (twelve runs), coverage and mutants at both
levels, csc_strip through placement and its abstract, csc_top through
placement, the floorplan and scan check of both levels, and `signoff run
--early` on each placed database.

## Build

| Target | Result |
|---|---|
| `make strip-place`, `make strip-abstract` | csc_strip synthesized, floorplanned, placed, and its LEF and Liberty views |
| `make top-place`, `make top-check` | csc_top placed with the partition's abstract, and the floorplan check |
| `make strip-route`, `make strip-final` | csc_strip clock tree, routing, the ECO stage, fill, final database and GDS |
| `make top-final` | csc_top clock tree, routing, the ECO stage, fill, final database and GDS |
| `make check-own` | scan shift, four-state reset, flat timing, targets and spare cell checks |
| `make signoff` | every level to GDS, signoff on both levels, the hand-off views, the own checks, the bus table and the timing tables (hours) |
| `make handoff` | the hand-off views of both levels under build/handoff, with a MANIFEST and the hand-off check |
| `make bus-table` | the bus plan of the Selenite-CSC plan, section 9.2, from the final databases and the flat timing logs |
| `make timing-tables` | the five worst setup and hold paths of each level and the clock insertion delay at three corners, from signoff run's netlists and SPEF |
| `make pictures` | the layout pictures under runs/ |
| `tb/run.sh` | every bench run on the RTL with Verilator |

Every stage saves its database under build/ and runs again when the content
of its inputs changes.
