.. ============================================================================
.. run34_south_tap.rst
.. Run 34: a south tap for the bottom band's registers
.. ============================================================================

===================================================
Run 34: a south tap for the bottom band's registers
===================================================

1. Cause and change
===================

In runs 28 to 32 the 32 registers of the bottom band below u_trim1,
u_west_trim_station's bus_out among them, joined the register tap of
trunk station 2, whose other sinks lie above the SRAM row. The tree builder
hung them on one branch of that tap, clknet_2_2_0_clk_det_tap_2, and the
router took that branch round the end slot east of u_hist3 (run 33 gives
the guides). The tap balance only sees a tap's mean arrival, so the branch
stayed 0.5 to 0.7 ns late, and the ECO stage moved 23 registers to earlier
leaves to meet the port register bar.

The tree stage now gives the registers below the SRAM row a south tap of
their own (clk_det_south_2), a clkbuf_16 at their centroid fed from the
station's local buffer, so that the tap balance treats them as one group
with its own delay cells. The change is to the tree stage alone.

2. Run 34
=========

Run 34 rebuilt the top from the tree stage with that change, in a clone
at commit 955b0a3 on a copy of run 32's build, by make with 4 threads, and
ran the project's own checks and sign-off's slack and clocks groups on
its final database. The partition is run 32's. The south tap got 32
registers, and its feed, clk_det_local_2, crosses the SRAM row through the
gap west of u_trim1 (1,908 um routed). u_trim1's and u_hist2's clk0 taps
now hang on the south tree's leaves. The following table compares the run
with run 32, which has the same placement.

============================================  ============  ============
Figure                                        Run 32        Run 34
============================================  ============  ============
global route setup WNS (ns)                   -0.028        +0.124
global route hold WNS, ff (ns)                -0.276 (31)   -0.071 (23)
register clock delay cells, ECO stage         129           74
registers moved to an earlier leaf            23            0
ECO stage setup / hold (ns)                   +0.094 /      +0.374 /
                                              +0.021        +0.051
clk_det skew at the registers, ss (ns)        1.718         1.547
sign-off setup, ss_100C_1v60 (ns)             +0.085        +0.362
sign-off hold, ff_n40C_1v95 (ns)              +0.021        +0.051
sign-off port skew, clk_det, ss (ns)          0.357         0.355
sign-off clock slew, tt_025C_1v80 (ps)        134.0         134.4
check-flat worst port register (ns)           0.267         0.201
============================================  ============  ============

The global route figures of run 32 are those of run 29, whose routed
database it repeats, and the ECO stage figures are the flow's.

signoff run --only slack,clocks on run 34's final database passed both
groups::

    pass port_skew/func/ss_100C_1v60/clk_det: 0.35491 ns (at most 0.5), u_rebin0/read_data11[15]$_DFF_P_/CLK at 6.667, mean 7.022; 0 of 101 port registers over
    pass setup/func/ss_100C_1v60: 0.36157 ns (at least 0), u_west_trim_station/bus_out[12]$_DFF_PN0_/Q to scan_lockup3_in/D
    pass hold/func/ff_n40C_1v95: 0.051164 ns (at least 0), u_readout/g_entry[2].entry[16]$_DFF_P_/Q to u_readout/g_entry[3].entry[16]$_DFF_P_/SCD
    SIGNOFF PARTIAL csc_top (not signed off): 2 passed; not run: ...

Flat timing (check-flat, with sign-off's netlist and extraction of this
run given to it) and the scan shift check passed on run 34::

    SCAN PASS: 9 chains, 4489 shift cycles at 40.0 ns
    Port registers: 1289, mean clk_det arrival 7.094 ns, worst offset 0.201 ns at u_strip2/input_pixels[57]$_DFF_P_/CLK (bar 0.300 ns)
    FLAT PASS: 2 modes at 2 corners

Every port register of the flat design is within 0.201 ns of the mean
(0.267 ns in run 32), with flat setup +0.131 ns and hold +0.051 ns (+0.085 and +0.035 ns in
run 32).

The routed top of run 34 is drawn in runs/csc_top_routed.png, which run 35
drew again byte for byte from the same database.

3. Not run
==========

Run 34 is not make signoff from a clean checkout. Sign-off's groups other
than slack and clocks (DRC, LVS and IR drop among them), the hand-off views
and their check, check-targets and the record were not run on it, so
release 1.1 stays the signed-off release.
The change is committed after release 1.1 and takes effect in the next
make signoff, whose record must be written again; the pending row for the
top's record says so until then.
