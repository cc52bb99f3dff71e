.. ============================================================================
.. run9_make_signoff.rst
.. make signoff from a clean checkout
.. ============================================================================

========================================
Run 9: make signoff from a clean checkout
========================================

Run 9 is the first make signoff from a fresh clone of commit 0bb6224, with
an empty build folder. It synthesized, placed, routed and signed off both
levels, wrote the hand-off views and ran the project's own checks. Two
earlier clones were stopped: the first at the partition's global route
(GRT-0183, heap underflow on a clock net with the tree's non-default rule,
fixed in commit 3443f9f), the second on the top's SRAM clock fault found
by run 8 (fixed in commit 0bb6224).

1. Time
=======

The stage times are given in the following table. The partition's route
ran on 8 threads, and its sign-off beside the top's build on 4 each.

===========================================  ==========
Stage                                        Minutes
===========================================  ==========
partition synthesis to clock tree            6
partition route (22 iterations, 2 antenna    64
rounds)
partition fill, GDS and views                2
top synthesis to GDS, beside the partition   45
sign-off
top sign-off, DRC most of it                 40
hand-off views and own checks                1 (the own checks stopped, see 4)
===========================================  ==========

2. Partition
============

SIGNOFF FAIL, 23 checks passed. The wide-leaf split took the worst clock
slew at the typical corner to 131 ps (run 7: 152.5 ps). Two misses were
left::

    fail removal/func/ss_100C_1v60: -0.070375 ns (at least 0), rst_det_n to u_window.below_west$_DFF_PN0_/RESET_B; 18 of 201 endpoints miss
    fail slew/func/ss_100C_1v60: 2 pins over; worst _16102_/Y 1.547 ns (at most 1.492)

The removal miss comes from a reset input delay of 0.0 ns against late
registers. The top's reset tree takes at least 0.5 ns to any partition
pin, so the budget's minimum is now 0.5 ns (commit 2dd0e7f). Signed off
again on run 9's database with that budget and --record, the partition
gave SIGNOFF OPEN: 26 checks pass, setup +0.020 ns, hold +0.054 ns, and
only the one electrical net stays open in signoff/pending.

3. Top
======

SIGNOFF FAIL, 19 checks passed: among them gatesim (all 20 runs on both
netlists), structure, crossings, power (95.4 mW on the workload at the
typical corner), ir (0.53% on VPWR and 0.44% on VGND, against 2%), grid,
routing, placement, macros and mutants. The SRAM clock fault of run 8 is
gone. Its figures: setup -0.361 ns, hold -0.017 ns, mean clk_det latency
7.60 ns, 170,136 um2 of cells and 60,502 cells over both levels.

The misses are given in the following table, each with its row in
signoff/pending.

==========================  ==================================================
Check                       Miss
==========================  ==================================================
equiv, rtl                  run error on an [[inserted]] pattern that named
                            partition pins, since removed; the 8 partition
                            scan inputs that the stitch joins stay to be shown
slack                       setup -0.361 ns, reset into u_strip0 (2
                            endpoints); hold -0.017 ns (3 endpoints)
clocks                      496.9 ps at the typical corner at a lockup latch
                            (20 pins over 150 ps)
electrical                  2,330 slew pins (u_strip0's tied exchange inputs,
                            antenna diodes), 71 capacitance pins, and the 516
                            row ports without a top buffer
parasitics                  the 516 row nets without wire
drc                         mcon obstruction of the keep-out, poly.2 in
                            a2111oi_0 from merged cell copies
lvs                         the partition's cell differs from its own GDS
antenna                     1 net after five rounds
levels, record              the partition's run FAIL; no record yet
==========================  ==================================================

The parasitics, drc and lvs misses have fixes in commits 3b547f8 and
b2340b4 that no run has taken through sign-off yet.

4. Own checks
=============

make signoff ran check-own without -k, so the scan check's failure
stopped it: the netlist written from a final database held fill and decap
cells, which have no model::

    %Error: build/checks/scan/csc_strip/csc_strip.v:13435:26: Can't resolve module reference: 'sky130_fd_sc_hd__fill_1'

checks/netlist.tcl now leaves those cells out, and make signoff runs the
own checks with -k. They were then run on run 9's final databases (the
partition signed off again as described above):

======================  =======  ==============================================
Check                   Result   Figures
======================  =======  ==============================================
check-scan              pass     partition 2 chains of 617; top 8 chains of 896
                                 or 897 and one of 86, 4,489 shift cycles
check-fourstate         pass     every control output known 5.3 ns after reset
check-targets           pass     utilization 49.3% start, 59.0% routed;
                                 channels 39.56 um; keep-out; shutter chains
                                 apart, 4 edges; IR drop 0.534% (VPWR) and
                                 0.443% (VGND) for both levels together
check-flat              fail     setup -0.736 ns (reset into u_strip0's input
                                 clock gate), hold -0.017 ns, u_strip0's
                                 registers 0.697 ns from the flat mean, and the
                                 516 row nets without parasitics
======================  =======  ==============================================

The worst flat slack of each bus is given in the following table
(functional mode, setup at ss_100C_1v60, hold at ff_n40C_1v95).

=============================  ==========  ==========
Bus                            Setup (ns)  Hold (ns)
=============================  ==========  ==========
shutter                        +2.222      +0.187
detector reset tree            -0.736      +1.236
configuration bus              +0.582      +0.035
trim bus                       +0.270      +0.017
readout bus                    +3.569      +0.003
status pulses                  +3.392      +0.016
u_strip1 to u_strip2 exchange  +3.317      +0.419
scan chains                    +0.270      +0.044
=============================  ==========  ==========

The hand-off target wrote build/handoff: both GDS files, the partition's
LEF and three Liberty views, the netlist of both levels, six SPEF files
and the SDC of both levels.
