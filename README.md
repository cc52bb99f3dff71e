# Selenite-CSC

Selenite-CSC is the charge-sharing correction and spectral binning strip
under the 64 x 16 pixel matrix of a CdTe photon-counting CT readout ASIC, in
sky130hd at 90 MHz (ss, 1.60 V, 100 C). Four hardened strip partitions
(`csc_strip`) find the local maxima of their pixels and send one event per
cycle. The top (`csc_top`) scales each event by its pixel's gain, bins it
against four thresholds and counts it in one of six 512 x 32 SRAMs, and reads
the histograms out on a 64-bit stream at the end of each frame. Trims and
thresholds are written over a 32-bit AHB-Lite slave.

![csc_top routed, run 40](runs/csc_top_routed.png)

Release 1.2 is commit 55ca11e, and both levels are signed off there:
`signoff run --release` gave SIGNOFF PASS at csc_strip (29 groups) and at
csc_top (31 groups) on the databases of run 35, make signoff from a clean
checkout at commit e765ef0.

The head of main changes the design after release 1.2 in three places at
the ports, and strengthens the flat check (design review, SR-30 to SR-34):
the window floors its bottom row again on every edge, so a NOISE_FLOOR
change applies to rows captured before it (commit 035e300); each half of the
bridge takes the other domain's reset through a synchronizer of its own
clock, and its payload loads only while no handshake is up, so no reset of
one domain can hold hreadyout low, give a one-cycle ERROR or write a
register or trim word in part (commits 4962780 and e1d3a07); and the flat
check judges setup and hold at both corners (commit 040e909). The head
also holds the spare cell groups of the plan, section 8.4, and the flow
fixes of runs 38 to 40 (design review, SR-35 to SR-40): the partition's
views without input drivers, delay cells taken out ahead of a late clock
gate, the clk_ahb root buffer, the flow's margin for the views' hold
checks, SRAM output buffers and a second ECO round on the top (run
record runs/run38_views_and_clocks.rst). Run 40, make signoff of commit
a48a627 with the record written (SIGNOFF_ARGS=--record), gave SIGNOFF
PASS at both levels with signoff/pending empty, and every project check
passed. The head is not yet released: `signoff run --release` has not
been run on it.

## Targets

The targets of the requirements are compared with the measured results in
the following table. Routed figures are sign-off's, with its own
extraction and 5% derates. The SRAM has only a typical timing view, so
every path through it is an estimate. Each row gives run 40 at the head
and, in parentheses, run 35 of release 1.2. The partition's layout in run
40 is that of run 37, signed off again in run 40. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| csc_strip setup, ss_100C_1v60, routed | >= 0 | +0.224 ns (+0.117 ns) | runs 40, 35 |
| csc_strip hold, routed | >= 0 | +0.056 ns (+0.057 ns) | runs 40, 35 |
| csc_top setup, every corner and mode, routed | >= 0 | +0.263 ns (clk_det, func, ss_100C_1v60; +0.362 ns) | runs 40, 35 |
| csc_top hold, every corner and mode, routed | >= 0 | +0.046 ns (ff_n40C_1v95; +0.051 ns) | runs 40, 35 |
| csc_top clock slew, tt_025C_1v80 | at most 150 ps | 128.2 ps at the worst pin (134.4 ps) | runs 40, 35 |
| csc_top port registers, clock arrival | within 0.5 ns (clk_det, with macros) and 0.667 ns (clk_ahb) of the mean | clk_det 0.384 ns at u_trim_port1/read_data[0] (0.355 ns); clk_ahb 0.094 ns (0.073 ns) | runs 40, 35 |
| csc_top slew and capacitance, ss_100C_1v60 | at most 1.5 ns | 0 pins over (0 pins over) | runs 40, 35 |
| Flat timing, both levels, extracted, setup and hold at both corners | met, port registers within 0.300 ns of the mean clock | setup +0.263 ns (ss) and +3.111 ns (ff), hold +0.046 ns (ff) and +0.230 ns (ss), worst port register 0.113 ns from the mean (release 1.2 judged setup at ss and hold at ff only: +0.131 ns, +0.051 ns, 0.201 ns) | check-flat, runs 40, 35 |
| Lone-event latency | at most 14 cycles, equal in all strips | 13 (rows 0 to 14), 14 (row 15), equal in all strips | test=latency, test=workload |
| Shutter latency | within 4 cycles, all strips in one cycle | 4, four chains of their own | test=shutter, check-targets |
| Throughput | 1 event per strip per cycle | 1.000 | test=workload |
| Readout | one beat per cycle with rdo_ready high | 1,024 cycles for 1,024 beats | test=workload, test=readout |
| Resets | each alone, at minimum length, in each cycle of a bridge transfer | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs of each level; the bridge's split sampling bench passes (make check-bridge) | test=resets_alone, test=resets_minimum, run 40 |
| Partition utilization | 50% starting | 50.0% floorplan (49.3%), 61.2% placed | check-targets, run 37 |
| Channels between partitions | at most 40 um | 39.56 um | check-targets |
| TSV keep-out | 5% of the outline, 40% from the west end | 660 x 550 um at x 2,310, all routing layers | check-targets |
| Partition size | planned 16,000 cells (16 columns per cycle) | 12,877 cells synthesized at 16, the largest setting (12,764) | runs 37, 35 |
| Top's own logic | planned 9,000 cells | 11,788 cells synthesized (11,885) | runs 40, 35 |
| Outline | about 6:1 | 6,600 x 1,100 um, 7.26 mm2 | the Selenite-CSC plan, section 6.2 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | top 0.521% on its worst rail (0.518%), partition 0.010% (0.008%) | runs 40, 35 |
| Coverage | 90% of lines and branches | csc_top 99.6% lines, 99.5% branches; csc_strip 98.9% and 98.0% | run 40 |
| Mutants | 26 of 30, 14 of 20 in control | csc_top 29 and 19, csc_strip 30 and 19 | run 40 |

## Status

Closed: the interface specification and the plan, the design review
table, the reference model, the full-size RTL of both levels, the
testbench with twelve runs that pass on the RTL and on both levels'
netlists from random starts, the bridge's own testbench under split reset
sampling (make check-bridge), coverage and mutants in CI, constraints by
mode, the ECO stage on the routed database of both levels, sign-off of
both levels from a clean checkout with their record and under the release
bars (release 1.2, run 35), the hand-off views with their manifest and
check, the bus plan's measured table (make bus-table), the timing tables
(make timing-tables) and the integration notes. At the head, the three
port faults of the design review's rows SR-30 to SR-33 are mended, each
with a test that fails on the RTL before its mend (run 37's record,
section 2), and the flat check judges setup and hold at both corners
(SR-34). In run 40, make signoff of the head with the record written,
both levels give SIGNOFF PASS with signoff/pending empty, and the flat
check, the hand-off check, the scan shift, four-state, spare cell, targets
and bus table checks pass.

Open: in release 1.2, no sign-off item and no project check. The head is
signed off in run 40 but not released (`signoff run --release` was not
run on it). The window's refreshed bottom row raises the partition's power
from 1.82 to 2.99 mW, and the top's from 95.99 to 100.50 mW; refreshing it
only when NOISE_FLOOR changes would save most of that, and was not done.
The free flags of the bridge's payload loads guard against opposite-going
inputs at a reset's assertion, which no zero-delay test can show (design
review, SR-33). Weaknesses found by reasoning and probes, none of which
fails a check: the ECO stage repairs hold before a register that it moved
to an earlier leaf has its clock wire routed (design review, SR-29). The
first ECO round's hold repair can leave a weak delay cell far from its
load, which only the second round repairs (SR-40). The top's ECO buffers
an SRAM output over its load limit in a step of its own, which the second
round does not run; the ECO stage's long-net step, which selects nets by
slew only, should select them by capacitance too (SR-39). The flow's 10% on the
partition views' hold checks covers the one flat miss seen (run 38); it is
a margin, not a model of the partition's variation (SR-38). The router's
worker stopped once on a reset pin of u_west_trim_station that its own pin
access had served (DRT-1231, run 28), a fault inside the router; the ECO
stage's route probe clears such a net's wire before its route. The place
stage removes placement buffers left behind by its own moves only for the
reset stations; the route stage's general detour removal (run 37) covers
the trim read registers and should replace that special case in the place
stage, which was not done, since it changes the placed layout. The figures
of the README and the bus table come from run 40, whose design and flow are
commit a48a627 and whose record is in runs/signoff.csv, unless a row names
another run; those of the integration notes come from run 35 (commit
e765ef0) unless they name another run.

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
