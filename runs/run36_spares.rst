.. ============================================================================
.. run36_spares.rst
.. Run 36: spare cell groups at both levels
.. ============================================================================

==========================================
Run 36: spare cell groups at both levels
==========================================

1. Change
=========

Run 36 added the spare groups of the plan (section 8.4) to both levels'
tree stages and rebuilt both levels by make from the tree stage on, in a
clone with the flow of commit 0a4d039 on a copy of run 32's build, the
partition on 8 threads and the top on 4. The partition's placement is run 32's. The
partition's views changed, so the top was built again from its floorplan.
Each tree stage wrote its spare report::

    csc_strip: spare groups 8, spare cells 184, spare share of cells 1.40%, utilization without spares 53.74%, with spares 54.72%
    csc_top:   spare groups 20, spare cells 460, spare share of cells 2.96%, utilization without spares 3.47%, with spares 3.56%

The top's share is of its placed cells before the tree and repair, which
add about 8,000 cells, so the groups are about 1.9% of its final cells.

2. Partition
============

The partition's ECO stage ended with setup +0.274 ns and hold +0.030 ns in
its own view. signoff run on its final database in the clone passed every
group, equiv, structure, crossings, lvs, gatesim, mutants and record
included, so the spare cells need no entry in the sign-off configuration
and the partition's record of release 1.2 still holds for it::

    figures: ... cell_area_um2=1.0006e+05 ... power_mw=1.8304 ... setup_slack_ns=0.27339 hold_slack_ns=0.030393
    SIGNOFF PASS csc_strip: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Setup rose from +0.117 to +0.273 ns and hold fell from +0.057 to
+0.030 ns against run 35. The spares shift the legalized cells by at most
8.2 um, and the tree and the repairs then differ; the hold figure is the
route stage's repair margin of 0.02 ns plus what the ECO stage left, and is
not a fault of the spares.

3. Top
======

The top was placed again on the partition's new views, and its global
route ended with no overflowed gcell and setup +0.221 ns. The ECO stage
moved no register and ended with two kinds of miss::

    ECO after: setup WNS 0.141 ns, hold WNS -0.030 ns, 12 slew and 0 capacitance misses, 0 antenna nets

signoff run on the top's final database in the clone passed every other
group, equiv, structure, crossings, lvs, drc, bench, gatesim and clocks
included, and failed on those two. Its record item was open on one
figure, 2,030 excepted endpoints against the 2,020 of the clone's record
(run 32's), and the record now holds run 35's figures::

    fail slew/func/ss_100C_1v60: 12 pins over; worst u_hist3/u_macro/clk0 2.024 ns (at most 1.5), ANTENNA_2232/DIODE 1.518 ns (at most 1.5)
    fail hold/func/ff_n40C_1v95: -0.043 ns (at least 0), row_strobe[3] to u_strip3/row_strobe; 1 of 5613 endpoints miss, by 0.043 ns in all
    figures: ... cell_area_um2=2.0069e+05 ... setup_slack_ns=0.1241 hold_slack_ns=-0.043

u_hist3's clk0 pin lies on the SRAM's west edge at (4,516.7, 87.9) um, and
its clkbuf_8 stands above the SRAM row at (4,561.9, 476.3) um, with eleven
antenna diodes beside the pin. Every other pin of the 12 is one of those
diodes. The routed lengths of that net, read from the final DEF of each
run by flow/common/net_layers.py, show a detour like run 33's::

    run 35: clk_det_u_hist3_u_macro_clk0 {'met1': 9, 'met2': 388, 'met3': 31} total 427
    run 36: clk_det_u_hist3_u_macro_clk0 {'met1': 1383, 'met2': 815, 'met3': 3} total 2200

In run 35 the net ran 388 um straight down the gap between u_trim1 and
u_hist3 on met2. The nearest spare groups stand 180 um west and 430 um
east of that gap, so they do not crowd it. The new placement left the gap
without room for the net, which was not measured further.

The hold miss is on a row net, which the top leaves to the partition's
input budget. The partition's fast view puts the hold requirement of
row_strobe against clk_det at 0.686 ns in run 36, against 0.429 ns in run
35 (first table entry of each hold_rising arc), so the partition's tree
with the spares clocks that input's register later than before. Neither
miss was worked on in this run.

The routed top of run 36 is drawn in runs/csc_top_routed_run36.png.

4. Checks
=========

check-spares passed on both final databases, and check-scan found the
chains unchanged::

    Groups: 8, registers: 1247, farthest register 152.7 um from a group at west_pixel_out\[0\]$_DFF_P_ (limit 160.0 um)
    Groups: 20, registers: 2394, farthest register 613.0 um from a group at u_rebin1/read_data11\[30\]$_DFF_P_ (limit 650.0 um)
    Hops: 10 from spare_01 to spare_19, longest 846.4 um (limit 1000.0 um): spare_01 spare_03 spare_05 spare_07 spare_09 spare_08 spare_10 spare_12 spare_14 spare_17 spare_19
    SCAN PASS: 2 chains, 3089 shift cycles at 40.0 ns
    SCAN PASS: 9 chains, 4489 shift cycles at 40.0 ns

make check-spares and make check-spares-broken ran on the final databases
in the clone. The broken target removed spare_03 from a copy of the
partition's final database, and the reach failed as it must::

    Miss: u_queue.g_entry\[0\].stored\[7\]$_DFF_P_ is 214.8 um from the nearest group, more than 160.0 um
    SPARES BROKEN INPUT CAUGHT: the partition without spare_03 failed the reach

5. Not run
==========

Run 36 is a trial, not make signoff from a clean checkout. The hand-off
views, four-state, flat timing, targets and the bus table were not run on
it, and the top's misses of section 3 are open.
