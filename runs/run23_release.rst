.. ============================================================================
.. run23_release.rst
.. Runs 23 to 27: the flat port register bar, make signoff and release 1.0
.. ============================================================================

=====================================================================
Runs 23 to 27: the flat port register bar, make signoff and release 1.0
=====================================================================

1. Run 22's flat miss read again
================================

check-flat on run 22 missed its port register bar at one register::

    Miss: clock at u_trim_port0/pending$_DFF_PN0_/CLK is 0.329 ns from the mean, more than 0.300 ns

The check prints the offset's magnitude. An own sta session with the check's
script, which also wrote every register's signed offset, put the register
0.329 ns early, not late: the record of run 22 said that its second delay
cell overshot, and that was wrong. Run 22's top port registers in the flat
frame at ss_100C_1v60 spread from -0.329 ns (u_trim_port0/pending) to
+0.269 ns (u_rebin2/pixel6[6]), and the four partitions' port registers
averaged -0.028, -0.035, -0.011 and +0.039 ns.

The ECO stage's register clock balance measures on the top's own session,
against the partitions' clock pins plus the port register latency of their
views. On run 22's final database with sign-off's parasitics, the same
registers read 0.063 ns later in that frame than in the flat one:

============================================  ===========  ==========
Register, ss_100C_1v60 (ns)                   ECO frame    Flat frame
============================================  ===========  ==========
u_trim_port0/pending                          -0.266       -0.329
u_rebin2/pixel6[0]                            +0.332       +0.269
============================================  ===========  ==========

The balance raised every partition-facing register that read more than
0.25 ns early in its own frame, so a register could end at -0.25 ns there
and -0.31 ns in the flat frame. u_trim_port0/pending did: the balance
measured it at -0.247 ns after its second delay cell and stopped. The
partition-facing bound is now 0.15 ns (commit 7cb081e). A register that it
raises from just below -0.15 ns gains one clkbuf_2 (0.15 to 0.18 ns), so it
ends no later than about +0.03 ns; the bound does not move late registers.

2. Run 23: the bound on run 18's routed database
================================================

Run 23 took run 18's routed database through the ECO and finish stages of
commit 7cb081e by hand with make's settings (4 threads, 0.05 ns hold
margin, long-net buffers), then the top's GDS as flow.mk writes it, with
the partition of run 18. The balance gave 44 registers a clock delay cell
(30 in run 22), all partition-facing. The 14 more are a further cell on
each of the six registers that run 22 left between -0.25 and -0.15 ns
(u_trim_port0/pending and served, the second shutter stations of
strips 0 and 1 in u_frame, u_rebin0/valid6 and u_rebin1/valid6) and on u_rebin0's
eight pixel6 registers at -0.153 ns; u_rebin0's energy6 registers stayed
at -0.147 ns::

    partition-facing: 113 registers, offsets -0.144 to +0.369 ns at ss_100C_1v60
    clock delay cells on registers: 44
    ECO edits: 111 cells new or resized, 111 of them moved, 179 nets to route again
    ECO route probe 1: u_west_trim_station/bus_out\[37\]$_DFF_PN0_/RESET_B has no access point, net6731 routed again
    Number of violations = 697, 129, 65, 0

One antenna round rerouted one net (116, 5, 0 markers) and the last
detailed route ended at 0.

===================================  ==========  ==========
Figure (ECO stage's own extraction)  Before      After
===================================  ==========  ==========
setup WNS, ss_100C_1v60 (ns)            -0.001      +0.302
hold WNS, ff_n40C_1v95 (ns)             -0.154      +0.051
slew misses, ss_100C_1v60                   12           0
DRC markers                                  0           0
antenna nets                                 0           0
===================================  ==========  ==========

Sign-off passed every group but record::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... cell_area_um2=1.9356e+05 ... setup_slack_ns=0.2824 hold_slack_ns=0.051218 ...
    SIGNOFF OPEN csc_top (not signed off): 29 passed; open: record; not applicable: lock, frozen, rebuilt, faults

check-flat passed in both modes at both corners, with setup +0.131 ns and
hold +0.051 ns, as in run 22::

    Port registers: 1289, mean clk_det arrival 7.228 ns, worst offset 0.269 ns at u_rebin2/pixel6[6]$_DFF_P_/CLK (bar 0.300 ns)
    FLAT PASS: 2 modes at 2 corners

The top's port registers now spread from -0.211 ns (u_rebin0/energy6[1])
to +0.269 ns in the flat frame, and u_trim_port0/pending stands at
-0.170 ns. The late side is where the tree put it: u_rebin2's stage-6
registers sit 0.031 ns inside the bar, and no step of the flow makes a
register earlier. check-scan (9 top chains, 4,489 shift cycles, and the
partition's 2 chains, 3,089 cycles), check-fourstate and check-targets
passed on the same databases. check-targets, started while sign-off was
still in its DRC group, first failed for want of the IR figures in
sign-off's report, and passed once the report was complete.

3. Run 24: make signoff from a clean checkout
=============================================

Run 24 ran make signoff in a fresh clone at commit 7cb081e with an empty
build folder and an empty HOME, in 2 h 31 min. Both levels came out
byte-identical to the runs they repeat: the partition's final database to
run 18's, the top's routed database to run 18's and its final database to
run 23's. The partition passed::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

with setup +0.117 ns, hold +0.057 ns and a cell area of 98,457 um2. The
top's ECO stage gave the figures of run 23 (setup +0.302 ns, hold +0.051
ns, 0 slew misses, 0 DRC markers), and its sign-off passed every group but
record, which had no row for the top yet::

    figures: ... cell_area_um2=1.9356e+05 ... setup_slack_ns=0.2824 hold_slack_ns=0.051218 ...
    SIGNOFF OPEN csc_top (not signed off): 29 passed; open: record; not applicable: lock, frozen, rebuilt, faults

The lock check was not applicable in the clone's folder, which has no
locked limits beside it. The project's own checks passed on the final
databases::

    SCAN PASS: 9 chains, 4489 shift cycles at 40.0 ns
    FOURSTATE PASS: every control output known for 1200 detector cycles after reset
    Port registers: 1289, mean clk_det arrival 7.228 ns, worst offset 0.269 ns at u_rebin2/pixel6[6]$_DFF_P_/CLK (bar 0.300 ns)
    FLAT PASS: 2 modes at 2 corners
    TARGETS PASS
    BUS TABLE PASS: 9 buses written to doc/bus_table.rst

make handoff wrote every view and its manifest, and the hand-off check
failed on one port of the top::

    MISS  csc_top ss_100C_1v60 rdo_ready setup fall: view -2.313 ns, routed -2.406 ns, +0.093 ns beyond 0.025
    HANDOFF CHECK FAIL: 10 misses

All ten misses are rdo_ready's, at the three corners (0.035 to 0.093 ns);
the top's other 62 figures and the partition's 54 are within 0.025 ns.
rdo_ready's pin drives one cell, a buf_16 long-wire buffer
(u_readout/wire1983) at x 5,806 um, 793 um from the pin on the east edge,
so the pin drives 0.163 pF of wire. hsel and rst_det_n drive the buf_4 that
buffer_ports put beside their pins, and hwdata[0] drives a long-wire
buffer 300 um in (section 6 gives where these buffers come from). The view holds that net as a lumped pin
capacitance of 0.1632 pF, which the chip's buf_4 drives in
0.510 ns, where the routed net gives 0.570 ns at the pin and then its wire
delay; the view's data path comes out 0.07 to 0.09 ns longer at
ss_100C_1v60, so its setup figure is pessimistic and its hold figure
optimistic by that much. In run 14b, where the check passed, rdo_ready was
already its worst port (0.022 ns), and the port buffer's place there was
not recorded. The miss stands in signoff/pending. make signoff ended with status 1 on this check alone: the
top's sign-off was OPEN, which exits with 0, since the clone's pending list
still named its record item.

4. Record
=========

signoff run --record on run 24's databases, in the project's own folder
(where the lock check runs), wrote both levels' figures to
runs/signoff.csv: the top's for the first time, and the partition's in
place of run 11's (setup +0.117 ns for +0.310 ns, hold +0.057 ns for
+0.054 ns, cell area 98,457 um2 for 98,490 um2)::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run that writes the record.

5. Release 1.0
==============

Release 1.0 is commit e06471e: the design and flow of commit 7cb081e, with
run 24's record and the pending list that follows from it. signoff run
--release ran at that commit on run 24's databases, in the project's own
folder, on each level::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS csc_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    figures: ... setup_slack_ns=0.2824 hold_slack_ns=0.051218 ...
    SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars fail on any open sign-off item, and none was open. The
pending list holds one row, the hand-off check's miss at rdo_ready
(section 3), which is the project's own check and not a sign-off item;
it stands against the release as written there.

6. Run 26: port nets held through repair (stopped)
==================================================

Run 26 rebuilt the top from the place stage on run 24's partition and
synthesis, in a worktree on commit 1e85562 with one change to the place
stage: the net of each input port that ended at a buf_4 from buffer_ports,
and that buffer, were held (set_dont_touch) through the stage's
repair_design, as the row nets are. 32 ports were held, and the placed
timing came out as run 24's (setup +0.337 ns at ss_100C_1v60 on placement
estimates). rdo_ready was not among them: its net still ended at
u_readout/wire1983, 793 um from the pin. The place log shows why: the
timing-driven global placement runs repair_design itself and inserted
that buffer (2,047 buffers in 827 nets in its first pass), before
buffer_ports, which then gave 32 input ports a buf_4; rdo_ready and
hwdata[0], whose nets already ended at such a long-wire buffer, got none.
Whether buffer_ports skips a port for that reason was not read from its
source. The change did
not reach the cause, was not kept, and run 26 was stopped after the place
stage. The fix is a buffer at each input pin after global placement,
whatever the net already holds, as for the row ports.

7. Run 27: a buffer at each input pin
=====================================

The place stage now checks, after buffer_ports, that each input port's
net (the row ports aside) ends at one buffer within 20 um of its pin, and
puts a buf_4 at the pin where it does not. Run 27 rebuilt the top from the
place stage with that change, in the same worktree, on run 24's partition
and synthesis. It put 29 buffers at their pins: rdo_ready, htrans[0] and
27 bits of hwdata, whose nets all ended at long-wire buffers of global
placement. rdo_ready now drives port_buffer_288598 at x 6,594.6 um, beside
its pin, which drives u_readout/wire1983 as before.

=====================================  ==========  ==========
Figure                                 Run 24      Run 27
=====================================  ==========  ==========
placed setup WNS, ss_100C_1v60 (ns)       +0.337      +0.337
global route setup WNS (ns)               +0.052      +0.173
global route hold WNS, ff (ns)            -0.141      -0.009
global route overflow                          0           0
=====================================  ==========  ==========

Its detailed route converged to 0 violations, and the stages went on to
a final database. The ECO stage took setup from -0.049 to +0.090 ns and
hold from -0.022 to +0.050 ns, with 68 register clock cells (44 in run 24)
and the same route probe pin, and ended with 0 slew misses and 0 antenna
nets::

    ECO after: setup WNS 0.090 ns TNS 0.000 ns at ss_100C_1v60, hold WNS 0.050 ns TNS 0.000 ns at ff_n40C_1v95, 0 slew and 0 capacitance misses at ss_100C_1v60, 0 antenna nets

In the final database rdo_ready still drives its buf_4 beside the pin. The
setup margin after the ECO stage is 0.21 ns less than run 24's, which was
not looked into. The top's sign-off and the hand-off check were not run on
run 27, so the miss at rdo_ready stays open until a sign-off run shows the
view within 0.025 ns there.

8. Run 25: make signoff at the release commit
=============================================

Run 25 ran make signoff in a fresh clone at commit e06471e, release 1.0,
with an empty build folder and an empty HOME, with the record of run 24 in
place. Both levels' final databases are byte-identical to run 24's, and
both levels passed sign-off, the record included::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS csc_strip: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    figures: ... setup_slack_ns=0.2824 hold_slack_ns=0.051218
    SIGNOFF PASS csc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check was not applicable in the clone's folder. Its hand-off
views, hand-off check, own checks and bus table were still running when
this record was written, and their results are not recorded here; on the
same databases in run 24 the own checks passed and the hand-off check
failed at rdo_ready alone.
