.. ============================================================================
.. run35_release.rst
.. Run 35: release 1.2 with the south tap
.. ============================================================================

==========================================
Run 35: release 1.2 with the south tap
==========================================

1. Make signoff from a clean checkout
=====================================

Run 35 ran make signoff in a fresh clone at commit e765ef0 with an empty
build folder and an empty HOME. It took 3 h 01 min, with run 36 and the
partition's record run on other cores. The partition's final database and
its three Liberty views are byte-identical to run 32's. The top's placed
database is run 32's, and its tree, global route and final databases are
byte-identical to run 34's, which built the south tap by hand on a copy of
run 32's build. With the south tap the ECO stage moved no register::

    ECO after: setup WNS 0.374 ns, hold WNS 0.051 ns, 0 slew and 0 capacitance misses, 0 antenna nets

The partition passed sign-off, and the top's was OPEN on its record item
alone, since runs/signoff.csv held run 32's figures and signoff/pending
named that item::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    fail setup_slack_ns: 0.36157, recorded as 0.085226 (within 0.222)
    fail excepted_endpoints: 2018, recorded as 2020 (within 0.02)
    SIGNOFF OPEN csc_top (not signed off): 29 passed; open: record; not applicable: lock, frozen, rebuilt, faults

The project's own checks passed on the final databases::

    csc_top    ss_100C_1v60  shutter            setup fall     -4.264    -4.261   +0.004
    HANDOFF CHECK PASS
    SCAN PASS: 9 chains, 4489 shift cycles at 40.0 ns
    FOURSTATE PASS: every control output known for 1200 detector cycles after reset
    Port registers: 1289, mean clk_det arrival 7.094 ns, worst offset 0.201 ns at u_strip2/input_pixels[57]$_DFF_P_/CLK (bar 0.300 ns)
    FLAT PASS: 2 modes at 2 corners
    TARGETS PASS
    BUS TABLE PASS: 9 buses written to doc/bus_table.rst

The hand-off check's worst figure at the top is the shutter's setup fall
at ss_100C_1v60 (4 ps), rdo_ready's is 1 ps, and the partition's worst is
22 ps (noise_floor[0]). Flat timing gave setup +0.131 ns and hold
+0.051 ns. The lock check is not applicable in the clone's folder, which
has no locked limits beside it. make timing-tables did not yet exist at
commit e765ef0, and was run on run 35's build at commit 6a8b7ff, whose flow
stages are those of e765ef0 (section 5).

2. Record
=========

signoff run --record on run 35's databases, in the project's own folder
(where the lock check runs), wrote both levels' figures to
runs/signoff.csv. The partition's figures are the same as run 32's, and
the top's replace run 32's::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    fail pending/*: nothing fails under the pending row csc_top:record: remove the row
    SIGNOFF FAIL csc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's run failed only because the pending row for its record had
nothing left to cover, and commit 55ca11e removes that row with the new
record. The top's changed figures are setup +0.362 ns for +0.085 ns, hold
+0.051 ns for +0.021 ns, cell area 195,306 um2 for 196,799 um2, power
95.99 mW for 96.22 mW, 2,018 excepted endpoints for 2,020 and 12,513 timed
endpoints for 12,514.

3. Release 1.2
==============

Release 1.2 is commit 55ca11e: the design and flow stages of commit
e765ef0, with run 35's record, without the pending list, whose last row
that record closed, and with make timing-tables. signoff run --release ran
at that commit on run 35's databases, in the project's own folder, on each
level::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csc_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.36157 hold_slack_ns=0.051164 ...
    SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars fail on any open item, and none was open. The top's run
took 33 minutes on 4 cores and the partition's 7, side by side.

The following table compares the top's sign-off figures with those of the
earlier releases.

==========================================  ============  ============  ============
Figure                                      Release 1.0   Release 1.1   Release 1.2
                                            (run 24)      (run 32)      (run 35)
==========================================  ============  ============  ============
setup, clk_det, ss_100C_1v60 (ns)           +0.282        +0.085        +0.362
hold, ff_n40C_1v95 (ns)                     +0.051        +0.021        +0.051
port skew, clk_det, ss_100C_1v60 (ns)       0.452         0.357         0.355
port skew, clk_ahb, ss_100C_1v60 (ns)       0.182         0.080         0.073
clock slew, tt_025C_1v80 (ps)               134.5         134.0         134.4
check-flat worst port register (ns)         0.269         0.267         0.201
hand-off check, top's worst figure (ns)     0.093         0.003         0.004
static IR drop, VPWR (%)                    0.517         0.518         0.518
power, test=workload (mW)                   ..            96.2          96.0
cell area (um2)                             193,563       196,799       195,306
==========================================  ============  ============  ============

4. Open questions of release 1.1
================================

4.1 Pin without an access point
-------------------------------

The ECO stage's route probe of run 28 stopped on one pin, and the stage
then cleared that net's wire before its own route::

    [ERROR DRT-1231] Pin u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B does not have access point
    ECO route probe 1: u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B has no access point, net6731 routed again

The router's pin access step had found access points for every pin
(#stdCellPinNoAp = 0 of 50,844), and the error came from a worker 60% into
the first routing pass, on a net that the ECO had not changed. The register
stands at the same place with the same neighbours in its row in runs 28 and
32, beside the same met4 VGND strap, so the strap's via stack alone is not
the cause. Within 6 um (flow/common/neighbours.tcl on each run's ECO
database) the two runs differ only in a hold buffer
(hold10865) and a diode (ANTENNA_1128) two rows below it in run 28, and a
diode (ANTENNA_6315) in the row above it in run 32. The
probe has found no pin since run 29, and in run 35 neither the probe nor the
ECO route met one: route_probe_pins.txt is empty and every pin access step
of the stage reports 0 pins without an access point. The cause therefore
lies in the router's worker, which failed on a pin that its own pin access
had served, and the probe stays in the ECO stage as the stated fix.

4.2 Worst paths
---------------

make timing-tables lists the five worst paths of each level in the func
mode with signoff run's netlists and SPEF, split into their parts. The
following lines are from run 35 (ns). The launch and capture columns are
the clock network delays, and the data path is split into cells, wires,
SRAM arcs and port budgets (extern).

Partition, setup at ss_100C_1v60::

    slack stages  launch capture  cells  wires   SRAM extern  start -> end
    0.117     19   2.768   1.665  8.938  0.036  0.000  0.000  u_queue.count[1] -> u_queue.g_entry[6].u_entry_gate.u_gate
    0.296     18   2.768   1.665  8.739  0.028  0.000  0.000  u_queue.count[1] -> u_queue.g_entry[4].u_entry_gate.u_gate
    0.312      3   2.771   2.764  1.818  0.044  0.000 -8.600  east_strobe_out -> east_strobe_out
    0.331     12   2.764   2.564  4.090  0.005  0.000  5.514  east_pixel_in[7] -> u_window.below[136]
    0.334     12   2.764   2.564  4.085  0.005  0.000  5.514  east_pixel_in[7] -> u_window.below[140]

The two worst end at the enables of the queue's entry clock gates. The
gates stand at the root of their branches, so their clock comes 1.1 ns
before the launching register's, and the entry select logic takes 19
cell stages with almost no wire. The others are port paths, limited by the
port budgets of the plan (section 5) and the window's logic behind
east_pixel_in.

Partition, hold at ff_n40C_1v95::

    0.058      3   0.920   1.036  0.157  0.001  0.000  0.012  west_pixel_in[5] -> u_window.below[5]
    0.067      3   0.920   1.041  0.174  0.001  0.000  0.009  east_pixel_in[1] -> u_window.below[137]
    0.067      1   0.907   1.037  0.192  0.000  0.000  0.000  u_compare.compare_row[3] -> u_select.select_row[3]
    0.068      3   0.920   1.041  0.174  0.001  0.000  0.009  east_pixel_in[4] -> u_window.below[140]
    0.074      3   0.920   1.036  0.172  0.001  0.000  0.013  west_pixel_in[6] -> u_window.below[6]

Each is a short path into a register that the tree clocks 0.12 to 0.13 ns
after the reference of the port budget or after its launching register. The
tree stage repairs hold to 0.05 ns and the route stage to 0.02 ns, and
these paths stopped just above that.

Top, setup at ss_100C_1v60::

    slack stages  launch capture  cells  wires   SRAM extern  start -> end
    0.362      4   7.591   5.726  2.583  0.578  0.000  0.000  u_west_trim_station/bus_out[12] -> scan_lockup3_in
    0.382     12   7.367   6.726  4.216  0.482  0.000  4.421  rdo_ready -> u_readout/credits[3]
    0.386     12   7.367   6.727  4.197  0.482  0.000  4.421  rdo_ready -> u_readout/credits[2]
    0.417     11   7.218   6.967  4.047  0.116  0.440  0.000  u_trim1/u_macro -> u_rebin2/trim7[23]
    0.419      9   7.218   6.933  4.025  0.104  0.432  0.000  u_trim1/u_macro -> u_trim_port1/read_data[2]

The worst is a scan hop into lockup latch 3, checked at the latch's opening
edge half a cycle after launch, from a west trim station register that the
tree clocks 1.9 ns after the latch. The latch may borrow up to 5.60 ns
there, and borrows none, so this path limits nothing. rdo_ready's paths
take the port's input budget of 4.42 ns and 12 stages of the credit logic.
The trim table paths leave u_trim1 on the falling edge and have half a
cycle for the SRAM's clock-to-output (0.44 ns, from the typical-only view)
and 9 to 11 stages of read logic, so they are estimates. Release 1.1's
worst path, u_trim0 to u_trim_port0/read_data[31] at +0.085 ns, ends at a
register below the SRAM row, which the south tap now clocks with its
neighbours instead of through the detouring branch.

Top, hold at ff_n40C_1v95::

    0.051      1   2.534   2.853  0.196  0.000  0.000  0.000  u_readout/g_entry[2].entry[16] -> u_readout/g_entry[3].entry[16]
    0.053      1   2.344   2.609  0.190  0.000  0.000  0.000  u_rebin0/address10[2] -> u_rebin0/address12[6]
    0.054      1   2.531   2.847  0.197  0.000  0.000  0.000  u_readout/g_entry[1].entry[49] -> u_readout/g_entry[3].entry[49]
    0.055      1   2.494   2.792  0.190  0.000  0.000  0.000  u_readout/g_entry[5].entry[36] -> u_readout/g_entry[1].entry[36]
    0.056      1   2.527   2.853  0.205  0.000  0.000  0.000  u_readout/g_entry[0].entry[31] -> u_readout/g_entry[3].entry[32]

Each is a scan hop (Q to SCD) between neighbouring registers whose clocks
differ by 0.27 to 0.33 ns. The ECO stage repairs hold to 0.05 ns of margin,
and these paths end just above it, so the repair's margin is what limits
them.

4.3 Hold margin against the ECO stage's target
----------------------------------------------

The ECO stage repairs hold at ff_n40C_1v95 to 0.05 ns. In run 35 the
stage's own extracted view after the route read +0.051 ns, and sign-off
read +0.051 ns on the same path, so no path reads less than the stage's
target. In run 32 the stage had moved 23 late registers to an earlier
leaf and then repaired hold with the moved registers' new leaf
connections still unrouted and without parasitics (EST-0027 in the
stage's log). The repair ended at +0.050 ns, but the stage's view after
its route read +0.021 ns at u_rebin3/energy6[4], one of the moved
registers, and sign-off read the same. With the south tap the stage moved
no register, so that difference did not arise. The repair's view of a
moved register is not fixed and stays listed (design review, SR-29).

4.4 Clock insertion
-------------------

make timing-tables also measures the clock arrival at the top's own
registers and at every register of the flat design, at all three
corners, with the helper that the port constraints use. Its figures at
ss_100C_1v60 equal those of sign-off's clocks group (clk_det mean 7.022 ns,
clk_ahb 2.643 ns), and its flat mean those of check-flat within 1 ps::

    clock    corner            min ns   mean ns    max ns   sinks
    clk_det  ss_100C_1v60       5.983     7.022     7.526    2255
    clk_det  tt_025C_1v80       3.428     3.995     4.259    2255
    clk_det  ff_n40C_1v95       2.301     2.627     2.788    2255

    Clock arrival at every register of the flat design (lockup latches left out)
    clk_det  ss_100C_1v60       6.301     7.093     7.526    7175
    clk_det  tt_025C_1v80       3.589     4.020     4.259    7175
    clk_det  ff_n40C_1v95       2.357     2.643     2.788    7175

The integration notes take the whole table (section 4). Release 1.1's
table came from the flow's final report, which times both corners on the
platform's nominal extraction. On run 32's databases the two differ by
0.112 ns in the mean clk_det arrival at ss_100C_1v60 (7.000 against
6.888 ns).

5. Not run or not checked
=========================

The bench figures are sign-off's bench runs at both levels in run 35. The
timing tables were made by hand on run 35's build, at a commit whose flow
stages are those of run 35, and make signoff at that commit was not run.
The SRAM's timing view is typical only, so every path and arrival through
an SRAM is an estimate.
