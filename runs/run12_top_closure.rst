.. ============================================================================
.. run12_top_closure.rst
.. Top closure changes tried from placement to sign-off
.. ============================================================================

======================================
Run 12: the top's closure, attempt one
======================================

Run 12 built the top in a separate checkout from the RTL of commit 07b9f4e
(with the reset stations) and the flow as it was being changed, on CPUs 8
to 11 with 4 threads. It read the partition's views of run 11, written from
its ECO database. Its attempts are listed below, and each stopped on a fault
that the next one fixed. Attempt 12f reached GDS and sign-off, and its
remaining misses went into the flow for run 14.

1. Attempts
===========

The attempts are given in the following table (setup at ss_100C_1v60 and
hold at ff_n40C_1v95, estimated or global-route parasitics as the stage
reads them).

=======  ==================================  =========================================  =====================================
Attempt  Stage reached                       What stopped it                            Fix
=======  ==================================  =========================================  =====================================
12a      placement                           reset stations fixed before global         stations moved after global placement
                                             placement overlapped tap cells (DPL-0033)  and legalized with the rest
12b      placement                           EST-0104 after repair_tie_fanout           parasitics estimated again
12c      global route: +0.051 / +0.036 at    GRT-0229, an edge's usage wrapped to       clock NDRs cleared before global
         the tree                            65535 in incremental repair                route, as in the partition
12d      global route                        trim read from u_trim0 at -0.759 ns        trim read registers moved beside
                                             before repair, -0.116 after, and           their SRAM; no wire-length limit at
                                             GRT-0116 after 402 repeaters               global route
12e      global route                        met3 overflow of 1 to 2 tracks in the      bottom channel 46.38 um high (one
                                             bottom channel at u_trim1's west end,      gcell row more)
                                             then GRT-0232 in antenna repair
12f      GDS and sign-off                    the misses of section 3                    run 14
=======  ==================================  =========================================  =====================================

2. Attempt 12f
==============

The tree stage gave a tap target of 7.35 ns against 7.88 in run 9 at the
slow corner, with a mean register latency of 7.47 ns against 8.05. Each
trunk station now drives only the next station and its local buffer, and
the delay that all groups of a station need (2 to 7 clkdlybuf4s50 cells) is
shared ahead of that buffer. The tree stage met setup by +0.212 ns and hold
by +0.049 ns. Global routing had no overflow and met setup by +0.071 ns,
with the half-cycle trim read at +0.365 ns (run 9: +0.031 after repair).
The detailed route ended with no DRC marker, and five antenna rounds left
no net. The ECO stage gave::

    Figure                                       Before          After
    setup WNS (ns), ss_100C_1v60                  0.012         -0.371
    hold WNS (ns), ff_n40C_1v95                  -0.128          0.028
    slew misses, ss_100C_1v60                       111            111
    cells new or resized                             30
    nets routed again                                61

Its partition taps found u_strip0 and u_strip1 0.64 and 0.66 ns early at
the slow corner, the west pair on the trunk alone, which the placement
estimate reads slower than the extracted wires. This is run 9's flat
offset of 0.697 ns. A clkdlybuf4s50 on each tap left u_strip0 0.156 ns late
and u_strip1 0.028 ns early.

3. Sign-off of attempt 12f
==========================

Sign-off judged the final database and GDS of attempt 12f whole. It passed
21 groups, among them drc, lvs, antenna, parasitics, equiv, rtl, gatesim
(20 of 20 runs) and ir, and hold at every corner. Run 9's misses of these
kinds are closed: the keep-out's mcon shapes and the merged cell copies are
gone from the GDS, the row nets have wire and a buffer each, and the 71
capacitance pins and the antenna net are repaired. Its own misses were::

    fail setup/func/ss_100C_1v60: -0.39231 ns (at least 0), scan_in[0] to u_rebin0/read_data11[13]$_DFF_P_/SCD
    fail slew/func/ss_100C_1v60: 111 pins over; worst u_reset_station0/_4_/A 5.329 ns (at most 1.5)
    fail port_skew/func/ss_100C_1v60/clk_ahb: 0.83299 ns (at most 0.66666), u_ahb/bridge_write$_DFF_P_/CLK at 1.401, mean 2.234
    fail slew/func/tt_025C_1v80: 309.23 ps (at most 150), u_west_trim_station/bus_out[42]$_DFF_PN0_/CLK; 3 of 2341 pins over

The causes were found in the layout. The tree stage's far-sink split took
any net driven by a clkbuf cell for a clock net, and repair had made the
scan_in[0] input buffer a clkbuf_16, so a data net got a clkbuf_8 and
0.54 ns more. test_mode, which case analysis holds at 0, now reaches the
four reset stations across the die, and buffer_ports and repair skip such a
net, so it was left unbuffered with its diodes. The three clock pins over
150 ps hung directly on branch nets of the tree, whose long wires to other
clock buffers slow them. clk_ahb's address gate leaves came 0.8 ns before
the mean and its data gate leaves 0.5 ns after it. Each fix is in run 14.

