.. ============================================================================
.. run8_top_signoff.rst
.. Top on the routed partition abstract and its first sign-off run
.. ============================================================================

=====================================================
Run 8: csc_top on the routed abstract, first sign-off
=====================================================

Run 8 built csc_top from synthesis to GDS on the partition's routed
abstract of run 7, at commit 69277c1 (reset input delays from the clock
source, exchange repeaters, separate shutter stations), and ran sign-off on
it whole with the configuration of commit 3443f9f. The
partition's views now give its insertion delay (max_clock_tree_path
2.49 ns at ss_100C_1v60, 0.92 ns at ff_n40C_1v95), and the tree stage
drove each partition pin earlier by that much.

1. Flow figures
===============

The flow's own figures are given in the following table (setup at
ss_100C_1v60, hold at ff_n40C_1v95). The final row uses the platform's
nominal extraction at both corners.

====================  ==========  ==========  ==============  ==========
Stage                 Setup WNS   Hold WNS    Overflow        DRC
====================  ==========  ==========  ==============  ==========
clock tree            +0.253      +0.009      not run         not run
global route          +0.075      +0.005      0               not run
final                 -0.377      -0.034      0               0
====================  ==========  ==========  ==============  ==========

The tap target rose from 6.92 ns (placed abstract) to 7.84 ns, because the
partition pins must now lead the registers by 2.49 ns. Three antenna rounds
after the detailed route left one net (103, then 5, then 1).

2. Sign-off
===========

signoff run signoff/csc_top.toml took 39 minutes on 4 jobs, most of it in
DRC, and ended in SIGNOFF FAIL: 15 checks passed (among them grid, routing,
placement, macros, sdc, constrained, bench, coverage and mutants), 16
failed. Its figures: setup -0.664 ns, hold -0.037 ns, mean clk_det latency
7.38 ns, 168,220 um2 of cells, 2,238,648 um of signal wire, 9 DRC markers.

The misses, their causes and the fixes of commit 3b547f8 or earlier are
listed in the following table.

=================================  ============================================  ==============================================
Miss                               Cause                                         Fix
=================================  ============================================  ==============================================
gatesim (final), power, ir, equiv  every SRAM clock pin hung on a register leaf  each SRAM pin gets its own clkbuf_8 from an
and rtl (SRAM clock pins)          below a clock gate, so the clear sweep never  ungated leaf (SR-13)
                                   ended
parasitics (516 nets)              row pins lay on the partition pins, no wire   partitions 2 um below the north edge (SR-14)
slack setup -0.664 ns              reset tree of 4.7 ns from the east edge to    synchronizer held at the middle of the die
                                   u_strip0                                      through global placement
slack hold -0.037 ns (9)           tree balanced on placement estimates          hold repair at global route
clocks slew 271 ps at typical      leaves reaching far to both sides             wide leaves split, as in the partition
clocks port skew clk_ahb 0.671     local clk_ahb tree                            delay buffers ahead of its gates where early
electrical (1,622 slew pins)       antenna diodes on weak nets                   50% margin at global route
drc ct.1_b, ct.4, m1.4             keep-out obstruction on mcon streamed as a    obstructions on routing layers only
                                   drawn shape
drc poly.2, lvs gds/macros         the platform's and the kit's copies of the    the kit's cell GDS at the top too
                                   cells merged in the top's stream
antenna (1 net)                    three rounds were not enough                  five rounds
structure latch, unread_input      lockup latches and htrans[0] not listed       listed under [[allow]] with reasons
crossings (1,339 unlisted)         no [[crossing]] entries at the top            bridge, resets and bridge data listed
levels, record                     the partition's run 7 says FAIL; no record    open
=================================  ============================================  ==============================================

The fixes after SR-13 were written after this run, so the make signoff
from a clean checkout that started at commit 0bb6224 carries only the SRAM
clock, crossings and allowance fixes.

3. Flat timing
==============

make check-flat read both levels' final netlists and sign-off's SPEF of
run 7 (partition, one file read for each of the four copies) and run 8
(top), in both modes at both corners. It failed in all four sessions, as
it must on these misses::

    func   ss_100C_1v60   setup      -0.867
    u_strip0      -0.867  u_strip0/u_queue.u_event_gate.u_gate/GATE
    u_strip1      -0.167  u_strip1/u_queue.u_event_gate.u_gate/GATE
    func   ff_n40C_1v95   hold       -0.045
    u_strip3      -0.045  u_strip3/east_strobe_out$_DFF_PN0_/D
    Port registers: 1289, mean clk_det arrival 7.162 ns, worst offset 0.706 ns at u_strip0/input_pixels[72]$_DFF_P_/CLK (bar 0.300 ns)
    Miss: 516 drivers have parasitics on part of their loads only, {row_pixels[0]} ...

The worst flat path is the detector reset into u_strip0's event clock gate,
0.20 ns worse than the top's own figure, which reads the partition's view
and stops at its pin. u_strip0's registers arrive 0.71 ns early against the
flat mean, the partition pin offset that the extracted trunk left. The
worst flat slack of each bus at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), functional mode, is given in the following table.

=============================  ==========  ==========
Bus                            Setup (ns)  Hold (ns)
=============================  ==========  ==========
shutter                        +1.812      +0.196
detector reset tree            -0.867      +1.161
configuration bus              +0.377      +0.035
trim bus                       +0.153      +0.011
readout bus                    +3.705      -0.017
status pulses                  +1.798      +0.033
u_strip1 to u_strip2 exchange  +4.094      +0.360
scan chains                    +0.153      +0.029
=============================  ==========  ==========
