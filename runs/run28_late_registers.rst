.. ============================================================================
.. run28_late_registers.rst
.. Runs 28 to 31: the pin buffers signed off, and late registers
.. ============================================================================

=============================================================
Runs 28 to 31: the pin buffers signed off, and late registers
=============================================================

1. Run 28: make signoff with the pin buffers
=============================================

Run 28 ran make signoff in a fresh clone at commit d8a8f9e (the pin buffers
of commit 4639219, with the row ports skipped by their nets) with an empty
build folder and an empty HOME. It took 3 h 15 min, since probes and run 29
shared the cores. The partition passed as in run 24, with the same figures.
The top's place stage put a buf_4 at the same 29 input pins as run 27, and
every later stage repeated run 27's figures (global route setup +0.173 ns,
ECO stage setup +0.090 ns and hold +0.050 ns, 68 register clock cells).

The hand-off check passed. rdo_ready's views now differ from the routed
timing by 0.001 ns at most, and the top's worst figure of the 72 is 0.004 ns
(shutter, setup fall at ss_100C_1v60), against 0.093 ns at rdo_ready in
run 24::

    csc_top    ss_100C_1v60  rdo_ready          setup fall     -2.234    -2.233   +0.001
    HANDOFF CHECK PASS

Sign-off failed one item of the top, and check-flat one bar::

    fail port_skew/func/ss_100C_1v60/clk_det: 0.57665 ns (at most 0.5), u_west_trim_station/bus_out[25]$_DFF_PN0_/CLK at 7.582, mean 7.006; 1 of 101 port registers over
    SIGNOFF FAIL csc_top (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults
    Miss: clock at u_rebin2/pixel6[6]$_DFF_P_/CLK is 0.387 ns from the mean, more than 0.300 ns
    FLAT FAIL: 1 of 4 sessions failed

The top's sign-off figures were setup +0.079 ns and hold +0.046 ns, with a
cell area of 195,530 um2. check-scan, check-fourstate, check-targets and
the bus table passed. Both misses are registers clocked late, which no step
of the flow corrects: the ECO stage only adds delay to early registers.

2. Two causes of late registers
===============================

u_rebin2's stage-6 registers (pixel6 and energy6, the partition-facing
event registers of strip 2) sit behind u_rebin2/u_gate6. The tree stage
balanced that gate's group to 7.582 ns against a target of 7.337 ns on
placement estimates, because a group short by more than 0.45 ns took a
clkdlybuf4s50, which gave 0.78 to 0.95 ns on run 28's routed wires (60
cells, mean 0.85 ns). A clkbuf_2 gave 0.16 to 0.27 ns. Six groups ended
0.18 to 0.34 ns past the target in the same way (u_rebin1/u_gate8 +0.342
ns). Commit 96812c2 takes the coarse cell only where a group lacks more than
0.95 ns, and clkbuf_2 steps do the rest.

u_west_trim_station/bus_out[25] stands in the bottom band below u_trim1, on
clkbuf_leaf_44_clk_det_tap_2, which hangs on the branch
clknet_2_2_0_clk_det_tap_2 above the SRAM row. The global router took that
branch along the south edge to the end slot at x 5,217 um and back (1,160
um of met3 along the edge alone), not through the gaps beside u_trim1,
which carry port 0 wiring. Why it left those gaps was not established: the
routed database shows only 7 to 15 wires on met2 and met4 that cross
either gap's full height. The branch carries 0.639 pF of extracted capacitance,
where its three sibling branches carry 0.163 to 0.217 pF, and its buffer's
output slew is 1.09 ns at ss_100C_1v60. Every leaf on it arrives 0.5 to
0.7 ns late, and three registers on port or partition paths stand on such
leaves. The route guide already holds the detour, so global route shows it.

3. Run 29: the tree's coarse step
=================================

Run 29 took run 28's placement through the tree stage and on to a final
database by hand (make top-final, 4 threads), in a worktree with the change
of commit 96812c2. The groups ended within -0.061 to +0.094 ns of the
target at the tree stage.

The following table compares the two runs.

=================================================  ==========  ==========
Figure                                             Run 28      Run 29
=================================================  ==========  ==========
tree groups past target, placement estimate (ns)   +0.342      +0.094
global route setup WNS (ns)                        +0.173      -0.028
global route hold WNS, ff_n40C_1v95 (ns)           -0.009      -0.276
ECO stage before: setup / hold (ns)                -0.049 /    -0.208 /
                                                   -0.022      -0.061
ECO stage after: setup / hold (ns)                 +0.090 /    +0.089 /
                                                   +0.050      +0.051
register clock cells                               68          129
ECO edits (cells / nets routed again)              114 / 164   217 / 304
port registers, ECO frame (ns)                     -0.304 to   -0.374 to
                                                   +0.551      +0.766
partition-facing registers, ECO frame (ns)         -0.144 to   -0.134 to
                                                   +0.481      +0.634
=================================================  ==========  ==========

u_rebin2's stage-6 registers came from +0.48 to +0.26 ns in the ECO frame.
The branch of section 2 was unchanged, and with the mean slightly earlier
its registers read later: u_west_trim_station/bus_out[25] +0.749 ns,
u_rebin3/valid6 +0.597 ns and u_status_station/bus_out +0.564 ns. The hold
misses at global route were the SRAM address paths of u_hist3, which the
ECO stage repaired. Run 30, make signoff from a clean clone at commit
96812c2, was stopped by hand in the partition's stages once run 29's ECO
stage showed these registers.

Sign-off of run 29 failed the port register bar at two corners, and the
record on the count of excepted endpoints, which the ECO stage's new cells
raised by two::

    fail port_skew/func/ss_100C_1v60/clk_det: 0.80593 ns (at most 0.5), u_west_trim_station/bus_out[25]$_DFF_PN0_/CLK at 7.805, mean 7; 1 of 101 port registers over
    fail port_skew/func/tt_025C_1v80/clk_det: 0.50478 ns (at most 0.5), u_west_trim_station/bus_out[25]$_DFF_PN0_/CLK at 4.502, mean 3.997; 1 of 101 port registers over
    fail excepted_endpoints: 2020, recorded as 2018 (within 0.02)
    SIGNOFF FAIL csc_top (not signed off): 28 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, faults

Setup was +0.080 ns and hold +0.050 ns. The hand-off check passed, and
check-flat failed at u_rebin3/valid6, 0.538 ns from the flat mean.

4. Run 31: late registers moved to an earlier leaf
==================================================

The ECO stage of commit bb0d3e6 moves a port register later than 0.40 ns,
or a partition-facing register later than 0.25 ns, to the clock leaf net
within 250 um whose registers arrive nearest the mean, behind the same
clock gate (or ungated, if it was). The flat frame reads about 0.06 ns
earlier than the ECO stage's, so 0.25 ns there stands near 0.19 ns in the
flat check. Run 31 took run 29's routed database through that stage and the
finish stage by hand, with make's settings. A first attempt with a 150 um
reach moved u_west_trim_station/bus_out[25] but found no earlier leaf for
u_rebin3/valid6 or u_status_station/bus_out, whose neighbours all hang on
the late branch, and was stopped. With 250 um, 23 registers moved::

    port registers u_west_trim_station/bus_out[25]$_DFF_PN0_ +0.771 ns late, moved from clknet_leaf_44_clk_det_tap_2 to clknet_leaf_45_clk_det_tap_2 (+0.008 ns)
    partition-facing u_rebin3/valid6$_DFF_PN0_ +0.634 ns late, moved from clknet_leaf_41_clk_det_tap_2 to clknet_2_0__leaf_clk_det_tap_1_far_12 (+0.080 ns)
    partition-facing u_status_station/bus_out[11]$_DFF_PN0_ +0.601 ns late, moved from clknet_leaf_39_clk_det_tap_2 to clknet_leaf_33_clk_det_tap_2 (+0.014 ns)
    registers moved to an earlier leaf: 23

Of the 23, 18 are u_rebin3's stage-6 registers, moved between two leaves of
their own gate for 0.012 ns. u_rebin2's stage-6 registers found no earlier
leaf behind their gate and stayed at +0.29 ns in the ECO frame.

The following table gives the figures of runs 29 and 31.

============================================  ==========  ==========
Figure                                        Run 29      Run 31
============================================  ==========  ==========
ECO stage after: setup / hold (ns)            +0.089 /    +0.094 /
                                              +0.051      +0.021
port registers, ECO frame (ns)                -0.374 to   -0.367 to
                                              +0.766      +0.334
partition-facing registers, ECO frame (ns)    -0.134 to   -0.134 to
                                              +0.634      +0.291
sign-off port skew, clk_det, ss (ns)          0.806       0.357
sign-off setup / hold (ns)                    +0.080 /    +0.085 /
                                              +0.050      +0.021
check-flat worst port register (ns)           0.538       0.267
flat setup / hold (ns)                        +0.080 /    +0.085 /
                                              +0.050      +0.035
hand-off check, top's worst figure (ns)       0.003       0.003
============================================  ==========  ==========

Sign-off of run 31 passed every group but record::

    pass port_skew/func/ss_100C_1v60/clk_det: 0.35725 ns (at most 0.5), u_trim_port1/read_data[0]$_DFF_P_/CLK at 7.357, mean 7; 0 of 101 port registers over
    figures: ... cell_area_um2=1.968e+05 ... setup_slack_ns=0.085226 hold_slack_ns=0.020536 ... excepted_endpoints=2020 ...
    SIGNOFF FAIL csc_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The record still holds run 24's figures (2,018 excepted endpoints), and a
changed design is recorded again from a make signoff run. The project's own
checks passed on run 31 with run 28's partition::

    HANDOFF CHECK PASS
    SCAN PASS: 9 chains, 4489 shift cycles at 40.0 ns
    FOURSTATE PASS: every control output known for 1200 detector cycles after reset
    Port registers: 1289, mean clk_det arrival 7.066 ns, worst offset 0.267 ns at u_rebin2/pixel6[6]$_DFF_P_/CLK (bar 0.300 ns)
    FLAT PASS: 2 modes at 2 corners
    TARGETS PASS

Hold after the ECO stage fell from +0.051 to +0.021 ns. The moved
registers' new clock wires had no extracted parasitics when hold was
repaired, which may be the cause; that was not checked. Sign-off's
worst hold path ends at u_rebin3/energy6[4], one of the moved registers.
Hold stays positive at sign-off and in flat timing (+0.035 ns), and was
not looked into further. The layout picture runs/csc_top_routed.png is
run 31's final database. The bus table was not written again from run 31.

5. Not run
==========

make signoff from a clean checkout at the commit that holds run 31's ECO
step was not run, nor the record and release runs on it. Release 1.0
(commit e06471e) is still the signed-off release, and it has the hand-off
check's miss at rdo_ready. The branch's detour itself was not removed: the
ECO step only moves the registers that stand on port paths and on
partition paths, and the other registers below that branch stay 0.5 to
0.7 ns late, which timing repair covers.
