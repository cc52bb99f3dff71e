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
