.. ============================================================================
.. run11_strip_eco.rst
.. Partition ECO on run 9's routed database
.. ============================================================================

=============================================
Run 11: csc_strip ECO on the routed database
=============================================

Run 11 ran the ECO stage (flow/common/eco.tcl) on run 9's routed partition
(routed.odb of commit 0bb6224), on CPUs 0 to 3 with 4 threads, first from a
script beside the flow and then as the flow's own eco.odb target of commit
ad4e28e, with the same result. The finish stage filled the ECO database and
wrote its GDS, and the partition's abstract and timing views were written
from it again.

1. Cause of DRT-1010
====================

The detailed router writes each wire as separate two-point paths, and a wire
that ends on a pin keeps an extension of zero there (``( 460 146540 0 )`` on
west_pixel_out[0]). The ECO of run 7 extracted its parasitics with OpenRCX in
the session that then routed. OpenRCX rewrites the wire of every net that it
extracts into joined paths (81,565 paths of three points or more on 12,780
nets of run 9's database). Where a joined path turns into a point with an
extension, the router's reader misses the turn and makes one diagonal
segment of the two legs. After extraction, west_pixel_out[0] ends in::

    P(1150 145860) P(1150 146540) PX(460 146540 0) BTERM

which is read as the segment from (0.46, 146.54) to (1.15, 145.86) of run
7's error. Run 9's database has 62 such nets after extraction and run 7's
had 50, most of them port nets. The router also reads the rewritten wires of
the other nets wrongly, which gave run 7's 108,310 violations. Both failures
were reproduced on run 9's database, the first by an extraction and a
detailed route in one session, the second with the 62 nets' wires destroyed
as well::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 146.54) end=(13.8, 147.9), layer met3 on net west_pixel_out[0]
    [INFO DRT-0199]   Number of violations = 109748.

The second failure was traced to the rewritten wires by comparing these two
control runs, not in the router's source.

2. Fix
======

The stage extracts each corner in a session of its own with the flow's
extraction script and reads the SPEF back with read_spef -corner ahead of
the SDC, so the session that routes keeps the router's own wires. Nets that
keep their wires count as routed, and the router's first three passes leave
them alone. New and resized cells are legalized with every other cell
locked. The wires of their nets, and of nets whose pins changed, are
destroyed inside an incremental global route. The stage stops without a
database when DRC markers, antenna violations or unrouted nets remain.

3. Result
=========

The stage resized two cells and routed eight nets again::

    ECO edits: 2 cells new or resized, 2 of them moved, 8 nets to route again

_16102_, the a31oi_1 on the detoured net into u_queue, became an a31oi_2.
_10865_, a nor2_1 on the worst setup path into five u_queue entry clock
gates, became a nor2_2. The detailed route went from 65 violations to 0 in
seven passes, and the stage took 8 minutes, a repeat giving a byte-identical
database.

The figures are given in the following table. The stage's figures use the
flow's extraction. Sign-off's are its own, before on run 9's final database
at commit 2dd0e7f and after on the filled ECO database (groups timing,
electrical, clocks, routing, antenna, drc and lvs).

=============================  =========  =========  ==============  ==============
Figure                         Stage      Stage      Sign-off        Sign-off
                               before     after      before          after
=============================  =========  =========  ==============  ==============
setup slack, ss_100C_1v60      +0.021 ns  +0.313 ns  +0.020 ns       +0.310 ns
hold slack, ff_n40C_1v95       +0.055 ns  +0.055 ns  +0.054 ns       +0.054 ns
slew misses, ss_100C_1v60      2          0          2 (1.547 ns)    0 (1.18 ns)
capacitance misses             1          0          1 (42.35 fF)    0
DRC markers                    0          0          0               0
antenna nets                   0          0          0               0
clock-pin slew, tt_025C_1v80   not run    not run    131.4 ps        131.4 ps
signal wire                    not run    not run    427,129 um      427,061 um
=============================  =========  =========  ==============  ==============

4. Open points
==============

37 nets that were not edited got new wires in the router's later passes, one
of them a clock net of u_queue. Clock slew and skew were unchanged at
sign-off. Pin access and track assignment still cover the whole partition,
so the stage takes 8 minutes however small the edit. The stage's extraction
has no cut resistances, unlike sign-off's, and the figures agreed within
3 ps. The DRC count before the stage is the route stage's. The congestion
in the south middle, where u_queue gathers the 16 columns, was not relieved
at placement: the ECO fixed the one net that it detoured by upsizing its
driver.
