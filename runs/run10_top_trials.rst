.. ============================================================================
.. run10_top_trials.rst
.. Top fixes for run 8 tried in the working tree, stopped at global route
.. ============================================================================

=================================================
Run 10: the top's fixes tried, stopped at routing
=================================================

Run 10 built the top in the working tree from commit 3b547f8 on, to try the
fixes for run 8's misses ahead of sign-off. It read the partition's views
of run 7 first and of run 9 in its last attempt. None of its attempts
reached detailed routing, and the placement and tree stages went back to
commit 0bb6224 (commit b2340b4). The floorplan changes and the kit's GDS
stayed.

1. Attempts
===========

The attempts are listed in the following table (setup at ss_100C_1v60,
hold at ff_n40C_1v95, estimated parasitics).

==============================================  ==========  ==========  ===================================
Attempt                                         Placed      Tree        Global route
==============================================  ==========  ==========  ===================================
run 9's flow (commit 0bb6224), for comparison   +0.756      +0.673 /    +0.031 / -0.027
                                                            -0.002
reset synchronizer moved after global           -0.136      not run     not run
placement (its loads' centre lay in the
keep-out, and the buffers that timing-driven
placement had added stayed at the east end)
synchronizer held at the middle of the die      +0.709      +0.709 /    -0.169, stage stopped
through global placement, wide leaves split,                +0.026
clk_ahb gates balanced, 50% repair margin
and hold repair at global route
as above, with the trim read registers held     +1.951      +0.806 /    3,280 overflows over u_trim1;
below their SRAMs                                           -0.017      repair_antennas stopped after
                                                                        15 minutes in the router's
                                                                        congestion search
trim read registers and 50% margin taken back   not kept    not kept    -0.200, stage stopped
==============================================  ==========  ==========  ===================================

2. Findings
===========

With 50% slew and capacitance margin, repair_design strung eight buffers
on each trim read net from u_trim0 (4.1 ns of wire and buffers), so the
half-cycle read from the SRAM's falling edge missed. Held in the bottom
channel, the read registers sent their data up over u_trim1, where met1 to
met4 are blocked, and global routing overflowed there. Without either, the
read path still missed by 0.200 ns, against +0.031 ns with run 9's
placement and tree. The cause was not found: the synchronizer's position,
the split leaves and the clk_ahb delay buffers all change the placement or
the clock arrival of those registers, and each needs a run of its own.

A gdb backtrace of the stopped session showed where the time went::

    grt::FastRouteCore::findNetsNearPosition
    grt::FastRouteCore::getCongestionNets
    grt::GlobalRouter::updateDirtyRoutes
    grt::GlobalRouter::repairAntennas

3. Open
=======

Run 8's misses that these attempts aimed at stay open at the top: the
reset into u_strip0, the clock slew at the typical corner, the clk_ahb port
skew, hold on the routed tree, and the slew of antenna diodes. Each change
is to be tried alone on run 9's database or flow next.
