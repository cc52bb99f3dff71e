.. ============================================================================
.. run7_strip_rerouted.rst
.. Partition route at the fixed stitch and its sign-off run
.. ============================================================================

=================================================
Run 7: csc_strip routed again and signed off once
=================================================

Run 7 routed csc_strip from the clock tree of commit e31b048, which has the
scan stitch fix of run 6 and the route stage's new margins (setup repaired
to 0.15 ns at global route, 20% slew and capacitance margin). The stage ran
on 8 threads (CPUs 0 to 7), and a whole sign-off run followed on the final
database.

1. Route
========

Global routing met timing after repair, and the detailed route converged in
22 iterations with one antenna round of four diodes::

    Global route timing: setup WNS -0.663 ns TNS -8.523 ns at ss_100C_1v60, hold WNS 0.045 ns ...
    Repaired global route timing: setup WNS 0.110 ns TNS 0.000 ns at ss_100C_1v60, hold WNS 0.034 ns ...
    Detailed route: 0 DRC markers, 0 antenna violations

The route stage took 68 minutes on 8 threads, against 145 minutes on 4
threads in run 4. The congested middle of the south edge routed as before.

2. Sign-off
===========

The whole run (signoff run signoff/csc_strip.toml, 8 jobs) passed 25
checks, among them structure (the doubled scan_out drivers are gone),
gatesim (all 20 runs from three random starts and from all ones, after the
bench fix SR-12), slack, drc, lvs, antenna, routing, ir and crossings. It
failed on clocks and left electrical and record open::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/tt_025C_1v80: 152.54 ps (at most 150), u_window.below_shutter$_DFF_PN0_/CLK; 6 of 1234 pins over
    OPEN  electrical   9 of 13 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst _16115_/Y 2.405 ns (at most 1.492) ...
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst _16115_/Y 67.12 fF (at most 40.29)

The figures before and after are given in the following table (sign-off's
own extraction, 5% derates).

==========================================  ===============  ===============
Figure                                      Run 4            Run 7
==========================================  ===============  ===============
setup slack, func, ss_100C_1v60             -0.074 ns        +0.264 ns
hold slack, func, ff_n40C_1v95              +0.043 ns        +0.040 ns
clock latency (mean, ss_100C_1v60)          2.552 ns         2.541 ns
clock skew                                  0.227 ns         0.252 ns
port skew                                   0.114 ns         0.134 ns
worst clock-pin slew, tt_025C_1v80          143.8 ps         152.5 ps
slew and capacitance misses                 1 net            1 net
cell area                                   97,911 um2       97,913 um2
signal wire                                 not recorded     431,335 um
IR drop                                     not recorded     0.008%
==========================================  ===============  ===============

3. Causes
=========

The clock slew miss sits on one leaf of u_window's gated clock. The tree
builder grouped the last registers of that net into a clkbuf_16 leaf at
x 846 um whose loads lay 330 um to the west (the two shutter registers) and
up to 180 um to the east. Every other pin is under 140 ps.

The electrical miss is the net u_queue.head[6], driven by an a31oi_1 into
the event register. It passed at global route with 20% margin, and the
detailed router's detour took it to 67 fF.

4. ECO attempt
==============

A scripted ECO on the routed database was tried: extraction at both
corners, repair_design and repair_timing, the far loads of the wide leaf
moved to a clkbuf_8, legalization of the changed cells only, their nets'
wires destroyed, and global_route -start_incremental and -end_incremental
around the edits. The detailed router stopped twice::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 146.54) end=(1.15, 145.86), layer met3 on net west_pixel_out[0]

The router's own wires on 211 nets end in a point with a zero extension,
which it reads back as a diagonal. With those nets' wires destroyed too, the
first iteration of the new detailed route reported 108,310 violations, as
the router took up every net from its guides again, and the session ended
without a database. The ECO was set aside, and both fixes moved ahead of
routing instead (commit 277925d): the tree stage moves the far loads of
any leaf reaching beyond 250 um to a clkbuf_8 at their centroid, which
split two leaves of u_window, and repair at global route keeps 40% slew
and capacitance margin. The rows in signoff/pending carry run 7's figures
until the next route, which make signoff from a clean checkout makes.
