.. ============================================================================
.. README.rst
.. Run table of Selenite-CSC
.. ============================================================================

====================
Selenite-CSC runs
====================

1. Run table
============

Each run that reached a layout stage is listed in the following table. Setup
figures are at ss_100C_1v60 with maximum RC and hold figures at ff_n40C_1v95,
both with 5% derates and the locked uncertainties. Placed figures use ideal
clocks, estimated parasitics and the SRAM's typical-only view derated by 10%,
so they are estimates. Overflow and DRC counts are "not run" where the run
stopped before global or detailed routing.

=====  ========  =========  ============  ========  ======  ========  ===========  =======  =========================
Run    Commit    Level      Stage         WNS (ns)  TNS     Hold      Overflow     DRC      Cell area (um2) / die
=====  ========  =========  ============  ========  ======  ========  ===========  =======  =========================
1a     993bdc4   csc_strip  placement     -0.198    -7.178  -0.069    not run      not run  not recorded / 1100.28 x 165.92
1b     993bdc4   csc_strip  placement     +0.076    0.000   -0.069    0 (probe)    not run  91,727 / 1100.28 x 165.92
2a     4dcc4c1   csc_top    placement     -0.092    n/a     n/a       not run      not run  no scan / 6600 x 1100
2b     4dcc4c1   csc_top    placement     +0.769    0.000   +0.089    191 (probe)  not run  132,281 / 6600 x 1100
3      ad47fab   csc_strip  placement     +0.240    0.000   -0.050    not run      not run  92,375 / 1100.28 x 168.64
3      ad47fab   csc_top    placement     +0.243    0.000   +0.085    not run      not run  132,418 / 6600 x 1100
4a     7c1674c   csc_strip  global route  -0.126    -0.858  +0.052    0            not run  not recorded / 1100.28 x 168.64
4b     7c1674c   csc_strip  clock tree    +0.232    0.000   +0.048    not run      not run  100,363 / 1100.28 x 168.64
4c     7c1674c   csc_strip  global route  +0.028    0.000   +0.035    0            not run  not recorded / 1100.28 x 168.64
4d     7c1674c   csc_strip  final         -0.074    -0.074  +0.043    0            0        97,911 / 1100.28 x 168.64
5a     7c1674c   csc_top    clock tree    -0.131    -0.253  +0.037    52,118       not run  not recorded / 6600 x 1100
5b     7c1674c   csc_top    global route  +0.066    0.000   -0.432    0            not run  not recorded / 6600 x 1100
5c     7c1674c   csc_top    final         -0.034    -0.034  -0.390    0            0        166,410 / 6600 x 1100
6      5c26303   csc_strip  placement     +0.240    0.000   -0.050    not run      not run  placed again, same figures
6      5c26303   csc_top    placement     +0.243    0.000   +0.166    not run      not run  placed again, same figures
7a     e31b048   csc_strip  global route  +0.110    0.000   +0.034    0            not run  not recorded / 1100.28 x 168.64
7b     e31b048   csc_strip  final         +0.264    0.000   +0.040    0            0        97,913 / 1100.28 x 168.64
8a     69277c1   csc_top    clock tree    +0.253    0.000   +0.009    not run      not run  not recorded / 6600 x 1100
8b     69277c1   csc_top    global route  +0.075    0.000   +0.005    0            not run  not recorded / 6600 x 1100
8c     69277c1   csc_top    final         -0.664    -1.544  -0.037    0            9        168,220 / 6600 x 1100
9a     0bb6224   csc_strip  final         +0.020    0.000   +0.054    0            0        98,481 / 1100.28 x 168.64
9b     0bb6224   csc_top    global route  +0.031    0.000   -0.027    0            not run  not recorded / 6600 x 1100
9c     0bb6224   csc_top    final         -0.361    -0.690  -0.017    0            9        170,136 / 6600 x 1100
10     3b547f8   csc_top    global route  -0.169    -0.381  +0.019    0            not run  stopped at global route
11     ad4e28e   csc_strip  final (ECO)   +0.310    0.000   +0.054    0            0        98,489 / 1100.28 x 168.64
12a-e  7e523f5   csc_top    global route  various   n/a     n/a       see record   not run  see run12_top_closure.rst
12f    7e523f5   csc_top    clock tree    +0.212    0.000   +0.049    not run      not run  not recorded / 6600 x 1100
12f    7e523f5   csc_top    global route  +0.071    0.000   -0.112    0            not run  not recorded / 6600 x 1100
12f    7e523f5   csc_top    final         -0.392    -0.392  +0.025    0            0        192,064 / 6600 x 1100
13     332bf72   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
14a    118b745   csc_top    clock tree    +0.446    0.000   +0.049    not run      not run  not recorded / 6600 x 1100
14a    118b745   csc_top    global route  +0.044    0.000   -0.185    0            not run  not recorded / 6600 x 1100
14a    118b745   csc_top    final         +0.180    0.000   +0.031    0            0        190,909 / 6600 x 1100
14b    af81c2c   csc_top    global route  -0.036    -0.036  -0.279    0            not run  not recorded / 6600 x 1100
14b    af81c2c   csc_top    final         -0.008    -0.008  +0.023    0            0        193,422 / 6600 x 1100
14c    b8f9503   csc_top    global route  -0.200    n/a     n/a       0            not run  stopped at global route
15     058d539   csc_top    global route  not read  n/a     n/a       GRT-0232     not run  stopped at global route
16     3f56464   csc_top    global route  +0.053    0.000   n/a       0            not run  run 15's placement, stopped by hand
16b    3f56464   csc_top    global route  -0.138    -0.253  -0.142    0            not run  resistance-aware route, not kept
16c    b844de3   csc_top    final (ECO)   +0.068    0.000   +0.018    0            0        193,220 / 6600 x 1100
17     b844de3   csc_top    global route  +0.158    0.000   +0.031    0            not run  run 16's placement, new tree
17     b844de3   csc_top    final (ECO)   +0.112    0.000   +0.029    0            0        192,180 / 6600 x 1100
17c    270af3d   csc_top    final (ECO)   +0.099    0.000   -0.004    0            0        192,700 / 6600 x 1100
18     51658a4   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
18     51658a4   csc_top    global route  +0.052    0.000   -0.141    0            not run  stopped in the ECO route
19     270af3d   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
19     270af3d   csc_top    ECO stage     n/a       n/a     n/a       0            327      stopped in the ECO route
20     eb53273   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
20     eb53273   csc_top    ECO stage     n/a       n/a     n/a       0            338      stopped in the ECO route
21     d47946f+  csc_top    ECO stage     n/a       n/a     n/a       0            338, 81  four route trials (21d: 0), stopped by hand
22     0ad4693   csc_top    final (ECO)   +0.281    0.000   +0.051    0            0        193,480 / 6600 x 1100
23     7cb081e   csc_top    final (ECO)   +0.282    0.000   +0.051    0            0        193,563 / 6600 x 1100
24     7cb081e   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
24     7cb081e   csc_top    final (ECO)   +0.282    0.000   +0.051    0            0        193,563 / 6600 x 1100
25     e06471e   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
25     e06471e   csc_top    final (ECO)   +0.282    0.000   +0.051    0            0        193,563 / 6600 x 1100
26     1e85562+  csc_top    placement     +0.337    0.000   -1.169    not run      not run  port nets held, stopped by hand
27     647e7ca+  csc_top    global route  +0.173    0.000   -0.009    0            not run  buffers at input pins
27     647e7ca+  csc_top    ECO stage     +0.090    0.000   +0.050    0            0        flow estimate, not signed off
28     d8a8f9e   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
28     d8a8f9e   csc_top    final (ECO)   +0.079    0.000   +0.046    0            0        195,530 / 6600 x 1100
29     96812c2   csc_top    global route  -0.028    -0.028  -0.276    0            not run  run 28's placement, new balance
29     96812c2   csc_top    final (ECO)   +0.080    0.000   +0.050    0            0        196,850 / 6600 x 1100
30     96812c2   both       stopped       n/a       n/a     n/a       not run      not run  stopped by hand in the partition
31     bb0d3e6   csc_top    final (ECO)   +0.085    0.000   +0.021    0            0        196,800 / 6600 x 1100
32     a69f713   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
32     a69f713   csc_top    final (ECO)   +0.085    0.000   +0.021    0            0        196,799 / 6600 x 1100
33     a69f713+  csc_top    global route  -0.013    -0.013  -0.236    0            not run  clock nets on met2 to met4
33     a69f713+  csc_top    ECO stage     +0.169    0.000   0.000     0            0        flow estimate, 1 slew miss
34     955b0a3+  csc_top    global route  +0.124    0.000   -0.071    0            not run  south tap, run 32's placement
34     955b0a3+  csc_top    final (ECO)   +0.362    0.000   +0.051    0            not run  slack and clocks groups only
35     e765ef0   csc_strip  final         +0.117    0.000   +0.057    0            0        98,457 / 1100.28 x 168.64
35     e765ef0   csc_top    final (ECO)   +0.362    0.000   +0.051    0            0        195,306 / 6600 x 1100
36     0a4d039   csc_strip  final         +0.273    0.000   +0.030    0            0        100,060 / 1100.28 x 168.64
36     0a4d039   csc_top    global route  +0.221    0.000   n/a       0            not run  spares, new top placement
36     0a4d039   csc_top    final (ECO)   +0.124    0.000   -0.043    0            0        200,690 / 6600 x 1100
37     c28a4ce   csc_strip  final         +0.224    0.000   +0.056    0            0        100,409 / 1100.28 x 165.92
37a    040e909   csc_top    global route  not read  n/a     n/a       13           not run  stopped by EST-0005
37b    bccc277   csc_top    global route  -0.692    -0.692  -0.251    0            not run  stopped by the stage's gate
37c    c28a4ce   csc_top    global route  +0.026    0.000   -0.298    0            not run  detoured chains removed
37c    c28a4ce   csc_top    final (ECO)   +0.246    0.000   +0.012    0            0        195,016 / 6600 x 1100
38     d8b7317   csc_top    final (ECO)   +0.172    0.000   +0.036    0            0        195,804 / 6600 x 1100
39     b339870   csc_top    final (ECO)   +0.267    0.000   +0.001    0            0        196,290 / 6600 x 1100
40     a48a627   csc_top    ECO round 2   +0.267    0.000   +0.051    0            0        196,330 / 6600 x 1100
=====  ========  =========  ============  ========  ======  ========  ===========  =======  =========================

The csc_top rows give clk_det setup and the worse hold of both clocks
(clk_ahb setup was +6.3 ns or more in every top run). Run 2 read the
partition's abstract from run 1. Run 3 is the first run of both levels from
the same commit, with the partition abstract rebuilt. Run 4 also started
from the working tree on commit 7c1674c. Its rows 4a to 4c are the flow's
estimates, with 4a the first attempt, which stopped at global route. Its
clock tree area is report_design_area's, taps included. Its final row is
sign-off's, with hold at ff_n40C_1v95. Run 5 started from the
working tree on commit 7c1674c with the flow stages past placement, and
read the partition's placed abstract. Its clock tree row is the kept trunk
before the row nets were left out of repair, and its overflow is that of
the global route which followed. Its later rows have the row nets left
untouched by repair, so their hold figure is that of the row inputs, which
is left to the partition's input budget. Its final row is timed on the
platform's nominal extraction at both corners, and 11 nets still break the
antenna rule there. Run 7 routed the partition on 8 threads from its
clock tree at commit e31b048, and its final row is sign-off's. Run 8
built the top on run 7's routed abstract, and its final row is sign-off's
(TNS is the sum over the failing setup endpoints). Run 9 is make signoff
from a clean checkout, and its partition row is the sign-off run on its
database with the reset budget of commit 2dd0e7f. Run 10's row is its
second attempt, stopped by the stage's own bound. Run 11 is the ECO stage
on run 9's routed partition, and its row is sign-off's. Run 12 built the top
from the RTL with the reset stations and the flow as it was being changed
(commit 7e523f5 holds the flow of its attempt 12f), on run 11's partition
views; its final row is sign-off's. Run 13 is make signoff from a clean
checkout, stopped by hand in the top's placement, and its row is the
partition's sign-off. Run 14 built the top again with run 12's misses fixed
(14a at commit 118b745, with the ECO stage of commit 9d23b92), and its final
rows are sign-off's. Run 15
placed the top again with the reset stations' placement buffers removed and
stopped in global route's repair on congestion in the gap east of u_trim1.
Run 16 took run 15's placement through the tree and global route stages at
commit 3f56464, to check that commit and b58f8ec changed no result: its
global route had no overflow and met setup by +0.053 ns, and it was stopped
by hand there. Run 16b is the resistance-aware global route on run 16's
tree. Run 16c took run 16's global route through detailed routing and the
ECO stage of commit b844de3, which buffers long routed nets, and its final
row is sign-off's. Run 17 rebuilt the tree and global route from run 16's
placement with commit b844de3's branch-sink rule, and its final row is
sign-off's. Run 17c took run 17's routed database through the ECO stage's
register clock balance, and its final row is sign-off's. Run 18
is make signoff from a clean checkout at commit 51658a4: its partition row
is sign-off's, and the top stopped in the ECO stage's route (DRT-1231).
Run 19 is make signoff at commit
270af3d in a copy of run 18's build: its partition row is sign-off's, and
the top's ECO route stopped with 327 markers. Run 20 is the same at commit
eb53273, with the long-net buffers 25 um clear of the keep-out and the
macros, and it stopped with 338. Run 21 routed run 18's ECO edits again by
hand, twice with retry changes that were not kept (338 markers), once
without the long-net step (81), and once with the stuck pin's net cleared
before the route (21d, 0 markers, stopped after the route). Run 22 took run 18's routed database
through the ECO stage of commit 0ad4693, with its route probe, and the
finish stage by hand, and its final row is sign-off's. Run 23 took the
same database through the ECO stage of commit 7cb081e, with the tighter
partition-facing bound, and its final row is sign-off's. Run 24 is make
signoff from a clean checkout at commit 7cb081e: both rows are sign-off's,
and both levels' databases are byte-identical to those of runs 18 and 23.
Run 25 is make signoff from a clean checkout at commit e06471e, release
1.0: both rows are sign-off's (SIGNOFF PASS at both levels), and its
databases are byte-identical to run 24's. Run 26 placed the top again in a worktree on commit 1e85562 with the port
nets held through the place stage's repair, a change that was not kept,
and was stopped by hand after placement. Run 27 rebuilt the top from the
place stage in the same worktree with a buffer at each input pin (the
change of commit 4639219); its rows are the flow's estimates at global
route and after the ECO stage, and its sign-off was not run. Run 28 is make
signoff from a clean checkout at commit d8a8f9e, with the pin buffers:
both rows are sign-off's. Run 29 took run 28's placement through the tree
stage of commit 96812c2 and on to a final database by make in a worktree
copy of run 28's build; its global route row is the flow's estimate and its
final row sign-off's. Run 30, make signoff from a clean checkout at
96812c2, was stopped by hand once run 29's ECO stage showed its late
registers. Run 31 took run 29's routed database through the ECO stage of
commit bb0d3e6 (run with comment text that differs from the commit's,
the code identical) and the finish stage the same way, and its row is
sign-off's. Run 32 is make signoff from a clean checkout at commit
a69f713: both rows are sign-off's, the partition's databases are
byte-identical to run 28's and the top's to run 31's, and both levels were
recorded and released from it (release 1.1). Run 33 rebuilt the top from
the tree stage with clock nets on met2 to met4, a change that was not
kept, in a clone at commit a69f713 on a copy of run 31's build; its rows
are the flow's estimates at global route and after the ECO stage, and its
sign-off was not run. Run 34 rebuilt the top from the tree stage with a
south tap for the registers below the SRAM row (the change of the commit
after 955b0a3), in a clone on a copy of run 32's build; its final row is
sign-off's slack group, and DRC and the other groups were not run. Run 35 is make signoff from a clean checkout at commit e765ef0:
both rows are sign-off's, the partition's databases are byte-identical to
run 32's and the top's to run 34's, and both levels were recorded and
released from it (release 1.2). Run 36 built both levels from the tree stage on with
the spare cell groups, in a clone on a copy of run 32's build; the
partition's row and the top's final row are sign-off's, whose slack and
electrical groups failed at the top, and its global route row is the
flow's estimate. Run 37 is make signoff of the head with the three port
mends, from an empty build folder: the partition ran once, and the top's
route stage stopped twice (37a, 37b) and was built again from that stage
within the run; its global route rows are the flow's estimates, and its
final row and the partition's are sign-off's.

2. Records
==========

- run1_strip_synthesis.rst: hierarchical against flat synthesis, repair after
  legalization.
- run2_top_first_place.rst: scan_en timing in the flow, trial global route.
- run3_placed_both.rst: both levels placed from one commit.
- run5_top_routed.rst: the clock trunk, hold buffers on the row inputs,
  global route and what was left unrouted.
- run4_strip_routed.rst: the partition's clock tree, hold repair that broke
  the long exchange paths, and the slow detailed route.
- run6_scan_stitch.rst: the scan_out ports driven twice, and the scan
  shift through every chain once fixed.
- bench_and_mutants.rst: the reset-edge miss found by the bench and the
  mutant survivors.
- run7_strip_rerouted.rst: the partition routed at the fixed stitch, its
  whole sign-off run with two misses, and the ECO that the router refused.
- run8_top_signoff.rst: the top on the routed abstract and its first whole
  sign-off run, with each miss, its cause and its fix.
- run9_make_signoff.rst: make signoff from a clean checkout, both levels'
  sign-off, the hand-off views and the own checks.
- run10_top_trials.rst: fixes for the top tried in the working tree, none
  past global route.
- run11_strip_eco.rst: the ECO stage on the routed partition and the cause
  of DRT-1010.
- run12_top_closure.rst: the top's closure changes, the faults met on the
  way to GDS, and the first sign-off with the reset stations.
- run13_clean_partition.rst: make signoff from a clean checkout, partition
  part.
- run14_top_closure.rst: the top with run 12's misses fixed.
- run17_top_tree_eco.rst: the long routed nets on met1 and met2, the ECO
  stage's own buffering of them, and the port registers on a branch net.
- run18_clean_signoff.rst: run 17's sign-off, the register clock balance,
  and make signoff from a clean checkout and from the ECO stage on (runs 18
  to 20).
- run23_release.rst: the flat port register bar, make signoff from a
  clean checkout at commit 7cb081e, the record, the release runs and the
  hand-off check's miss at rdo_ready.
- run28_late_registers.rst: make signoff with the pin buffers, the two
  causes of late registers, the tree's coarse step and the ECO stage's move
  of late registers to an earlier leaf (runs 28 to 31).
- run32_release.rst: make signoff from a clean checkout at commit a69f713,
  the record and release 1.1, and the clock nets on met2 to met4 (runs 32
  and 33).
- run34_south_tap.rst: a south tap for the registers below the SRAM row,
  which removes the branch detour and the late-register moves.
- run35_release.rst: make signoff from a clean checkout at commit e765ef0,
  the record and release 1.2, the pin without an access point, the worst
  paths of each level, the hold margin against the ECO stage's target and
  the clock insertion at three corners.
- run36_spares.rst: spare cell groups at both levels, a trial build with
  the partition's sign-off passed and the top's hold and slew misses.
- run37_port_faults.rst: the noise floor, reset and payload mends with
  their tests before and after, the flat check at both corners, the route
  stage's two stops, and make signoff of the head with its misses.
- run38_views_and_clocks.rst: the partition's views without drivers, the
  late clock gate, the clk_ahb root, the views' hold checks, the SRAM pin
  loads and the second ECO round (runs 38 to 40).
- csc_top_placed.png: the top of run 14a, placed; csc_top_routed.png: the
  top of run 40, routed; csc_top_routed_run36.png:
  the top of run 36, with the spare groups, routed (make picture-routed
  PICTURE_ROUTED=runs/csc_top_routed_run36.png on run 36's build);
  csc_strip_placed.png: the partition of run 13, placed;
  csc_strip_routed.png: the partition of run 37, routed. All four are written by
  make pictures and make picture-routed.
- signoff.csv: the figures of both levels' sign-off runs in run 40,
  written by signoff run --record (make signoff SIGNOFF_ARGS=--record).
- ci_checks.rst: the project's own CI checks, each seen failing on a bad
  input, and the CI run time.
