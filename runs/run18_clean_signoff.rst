.. ============================================================================
.. run18_clean_signoff.rst
.. Runs 17 to 20: top sign-off and make signoff from a clean checkout
.. ============================================================================

==================================================================
Runs 17 to 20: top sign-off and make signoff from a clean checkout
==================================================================

1. Run 17 sign-off
==================

Run 17 (run 16's placement, the tree with the branch-sink rule, detailed
route and the ECO stage of commit b844de3) was signed off on the partition
of run 11. The ECO stage took setup from -0.008 to +0.123 ns, hold from
-0.019 to +0.029 ns and the slew misses from 27 to 0, with 14 long-net
buffers. Sign-off passed 28 groups and failed one item::

    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk_det: 0.5018 ns (at most 0.5), u_rebin1/trim7[17]$_DFF_P_/CLK at 6.509, mean 7.011; 1 of 101 port registers over
    figures: ... setup_slack_ns=0.11237 hold_slack_ns=0.02856 ...

u_rebin1/trim7[17] ends a scan chain, so it launches to scan_out, and it
sits behind u_rebin1's stage-7 clock gate and the gate's three delay cells.
check-flat on the same netlists moved its worst port register from
u_rebin1/valid6 (run 14a) to u_rebin0/valid6, 0.733 ns from the flat mean
at ss_100C_1v60 against 0.300 ns, and check-targets passed. An own STA
session put the west rebin stages that capture the partitions' events 0.47
to 0.70 ns ahead of the partitions' port registers, and the east ones
within 0.25 ns: the tree stage balances its groups on placement estimates,
which read the long trunk slower than the routed wires, and only the
partition taps were set again on the extracted arrivals.

2. Register clock balance in the ECO stage
==========================================

The ECO stage's tap step now also balances single registers. A register on
a path to or from a top port that is more than 0.40 ns early at the slow
corner, or a register on a path through a partition's pins that is more
than 0.25 ns ahead of the partitions' port registers, gains a clkbuf_2
beside it on its own clock pin, one per pass. Run 17c took run 17's routed
database through that stage:

=========================================  ===============  ===============
Figure, ss_100C_1v60                        Run 17           Run 17c
=========================================  ===============  ===============
port registers, earliest / latest (ns)      -0.574 / n. r.   -0.396 / +0.297
partition-facing registers (ns)             -0.600 / n. r.   -0.216 / +0.281
clock delay cells on registers              0                93
ECO setup WNS after routing (ns)            +0.123           +0.109
ECO hold WNS after routing (ns)             +0.029           -0.001
=========================================  ===============  ===============

The run 17 column is read after the partition taps were set, and its
latest offsets were not read (n. r.). Sign-off of run 17c passed the clocks
group whole (16 of 16, the port skew item included) and 28 groups in all,
and failed hold by 3.7 ps::

    fail hold/func/ff_n40C_1v95: -0.003724 ns (at least 0), u_rebin1/valid8$_DFF_PN0_/Q to u_rebin1/pixel6[6]$_DFF_P_/SCD; 1 of 5613 endpoints miss
    figures: ... setup_slack_ns=0.098877 hold_slack_ns=-0.003724 ...

check-flat on run 17c put every port register within 0.255 ns of the flat
mean (u_rebin0/valid6 at ss_100C_1v60, bar 0.300 ns) and met setup in both
modes, and failed hold by 4 ps on the same scan hop. check-scan (9 top
chains, 4,489 shift cycles, and both partition chains) and check-fourstate
passed on run 17c. check-targets first failed there on the shutter
stations of u_strip0 and u_strip1, because its path walk stopped at every
cell whose name holds "dl", and the ECO stage had put hold delay cells
(dlygate4sd3_1) on those paths. The walk now stops only at latches and
clock gates (commit 8b8ae2e), and check-targets then passed on run
17c with three stations on every chain. The hold miss, from
u_rebin1/valid8 into the scan input of u_rebin1/pixel6[6], whose clock was
delayed, came from the new clock cells' nets, which are unrouted while hold
is repaired. The top's ECO stage now repairs hold with 0.05 ns of margin
instead of 0.02.

3. Run 18: make signoff from a clean checkout
=============================================

Run 18 ran make signoff in a fresh clone at commit 51658a4 with an empty
build folder and an empty HOME. The partition passed::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.11671 hold_slack_ns=0.057481 ...

with the same figures as run 13. The lock check was not applicable in the
clone's folder, which has no locked limits beside it. The top reached
detailed routing with no overflow, setup +0.052 ns at global route, and no
DRC marker after three antenna rounds. Its partition views differ slightly
from run 11's (port register latency 2.4009 against 2.4091 ns at
ss_100C_1v60), so its top differs from run 17's. The ECO stage buffered 15
long nets, edited 44 cells and then stopped in its detailed route::

    [ERROR DRT-1231] Pin u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco.tcl, 342 DRT-1231

The pin belongs to a net that the ECO did not touch, beside cells that it
moved. The stage now reads the pins from the router's messages, destroys
those nets' wires and routes again, up to five times (commit 270af3d).
With no final database, the top's sign-off, the hand-off views, the own
checks and the bus table all failed on missing inputs.

4. Run 19: make signoff from the ECO stage on
=============================================

Run 19 ran make signoff at commit 270af3d in a copy of run 18's build, so
every stage whose inputs were unchanged was kept. The partition's ECO stage
ran again and wrote a database byte-identical to run 18's, and the
partition passed sign-off again with the same figures. The top's ECO stage
set the partition taps, gave 30 registers a clock delay cell (port
registers -0.237 to +0.479 ns, partition-facing -0.247 to +0.369 ns at
ss_100C_1v60, by the stage's own measure), buffered 15 long nets and
edited 96 cells. Its route met DRT-1231 at the same pin as run 18, and the
retry took it past::

    ECO route, attempt 1: u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B has no access point, net6731 routed again

The second route stayed at 327 markers from its fourth pass to its last
(298 shorts, 29 metal spacing), and the stage stopped::

    Error: eco.tcl, 405 eco: 327 DRC markers, 0 antenna violations, or nets left unrouted

The markers cluster under the keep-out's south edge (x 2,600 to 2,900 um,
y 250 um), where four long-net buffers stood 5 um from the edge beside
u_west_trim_station, and in the slot east of the keep-out (x 3,000 um,
y 300 to 450 um), where four more stood, and the nets most often named
are those buffers' own (eco_slew_6 to eco_slew_13) and the long nets they
split. Runs 16c, 17 and 17c placed buffers at the same two places and
routed clean, so the crowding there is marginal. The buffers now stand
25 um clear of the keep-out and the macros (commit eb53273). Whether the
retry after DRT-1231 itself leaves the router in a worse state was not
checked.

5. Run 20: buffers 25 um clear
==============================

Run 20 ran make signoff at commit eb53273 in run 19's build. The
partition's ECO stage again wrote a database byte-identical to run 18's,
and the partition passed sign-off with the same figures. The top's ECO
stage placed its 15 long-net buffers 25 um clear of the keep-out and the
macros, met DRT-1231 at the same RESET_B pin as before, and its second
route stayed at 338 markers from the fourth pass on::

    Error: eco.tcl, 409 eco: 338 DRC markers, 0 antenna violations, or nets left unrouted

The markers sit in the same two places, and the nets most often named are
again the long nets and their buffers' halves (net8908, eco_slew_12,
net7505). The pin of DRT-1231 has no edited cell within 15 um, so the
buffers did not take its access. make signoff was stopped by hand after
this first failure, since its later targets would have run the same ECO
stage twice more.

6. Run 21: two more routes of the same edits
============================================

Run 21 took run 18's routed database through the ECO stage by hand, in a
worktree on commit d47946f with the ECO stage of eb53273, and with two
changes to that stage in turn. In 21a the retry after DRT-1231
also destroyed whatever wire the stopped route had left on the changed
nets; in 21b every signal net that a marker named (174 of 176) lost its
wire and was routed again, twice. Both followed run 20's route pass for
pass::

    Number of violations = 1033, 468, 408, 338, 338, ...      (21a and 21b, first route)
    ECO route, round 1: markers on 176 nets, 174 of them routed again
    Number of violations = 1527, 492, 425, 338, 338, ...      (21b, round 1)

So the stopped route leaves nothing behind, and the 338 markers return
whatever the nets' wires were. Run 21c ran the stage without either
change and without the long-net step: it edited 81 cells, met DRT-1231 at the same
pin, and its route stayed at 81 markers from the fourth pass::

    Number of violations = 273, 114, 97, 81, 81, 81, ...

So the long-net buffers add most of the markers but not all of them, and
every ECO route on run 18's database so far has met DRT-1231 at the same
pin first. Neither change of 21a and 21b was kept, and run 21 was stopped
by hand.

Run 21d ran the same stage without the long-net step and with one probe
line: net6731, the net of the pin that DRT-1231 names, lost its wire
before the first route. The route then never stopped, and it converged::

    PROBE: net6731 wire destroyed ahead of the route
    Number of violations = 192, 33, 16, 0

So the markers of runs 19 to 21 come from routing again in the session in
which the route stopped on DRT-1231, and not from the edits themselves.
The ECO stage now finds such pins with a trial route in a session of its
own (flow/common/route_probe.tcl) and clears their nets before its own
route, which then does not stop.

7. Run 22: the ECO stage with the route probe
=============================================

Run 22 took run 18's routed database through the ECO stage of commit
0ad4693 and the finish stage by hand, with make's settings (4 threads,
0.05 ns hold margin, long-net buffers). The probe found the same pin,
cleared net6731, found no further pin, and the stage's own route converged
in four passes::

    ECO route probe 1: u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B has no access point, net6731 routed again
    Number of violations = 695, 130, 70, 0

===================================  ==========  ==========
Figure (ECO stage's own extraction)  Before      After
===================================  ==========  ==========
setup WNS, ss_100C_1v60 (ns)            -0.001      +0.303
hold WNS, ff_n40C_1v95 (ns)             -0.154      +0.051
slew misses, ss_100C_1v60                   12           0
DRC markers                                  0           0
antenna nets                                 0           0
===================================  ==========  ==========

It edited 96 cells: the partition taps, 30 register clock cells, 15
long-net buffers and the repair's cells. Sign-off of the final database,
with the partition of run 18, passed every group but record, which waits
for a recorded run::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    figures: ... setup_slack_ns=0.28135 hold_slack_ns=0.051218 ...
    SIGNOFF OPEN csc_top (not signed off): 29 passed; open: record; not applicable: lock, frozen, rebuilt, faults

The lock check was not applicable in the worktree's folder, which has no
locked limits beside it. On the same database check-scan (9 top chains and
both partition chains), check-fourstate and check-targets passed. check-flat
met setup (+0.131 ns) and hold (+0.051 ns) at both corners in both modes
and missed its port register bar at one register::

    Miss: clock at u_trim_port0/pending$_DFF_PN0_/CLK is 0.329 ns from the mean, more than 0.300 ns

The register stood 0.329 ns early, after two delay cells: the balance's
own frame reads 0.063 ns later than the flat one (runs 23 and 24, section
1 of their record).

8. Not done
===========

Why the pin of DRT-1231 has no access point on run 18's database, when
the route stage left it connected and no edited cell stands within 15 um,
was not found. make signoff was not run at commit 0ad4693 and the top's
sign-off was not recorded (signoff run --record), so the top is not signed
off, and release 1.0 was not made. The partition passed signoff run --release at commit 270af3d
(SIGNOFF PASS, 28 groups), and the top's release run at commit eb53273
failed every layout group for want of a final database::

    SIGNOFF FAIL csc_top (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, ...
