.. ============================================================================
.. run13_clean_partition.rst
.. make signoff from a clean checkout, partition part
.. ============================================================================

=============================================
Run 13: make signoff from a clean checkout
=============================================

Run 13 ran make signoff from a fresh clone of commit 332bf72 with an empty
build folder and an empty HOME, from 06:17. The partition went from RTL to
GDS through the new ECO stage, and its sign-off passed. The top was
stopped by hand in placement at 07:45, because its tree stage at that
commit still split data nets as clock sinks and left test_mode unbuffered
(run 12), both fixed in commit 118b745, and because its cores were needed
for the top runs of run 14. So run 13 is not the clean run that closure
asks for: its top, the hand-off views and the own checks did not run.

The partition's figures are given in the following table, beside run 11's,
which came from run 9's routed database and the ECO stage.

=================================  ===============  ===============
Figure                             Run 11           Run 13
=================================  ===============  ===============
setup slack, global route (flow)   not run          -0.686 ns
setup slack, ECO stage before      +0.021 ns        +0.119 ns
ECO edits                          2 cells, 8 nets  none
sign-off setup, ss_100C_1v60       +0.310 ns        +0.117 ns
sign-off hold, ff_n40C_1v95        +0.054 ns        +0.057 ns
slew and capacitance misses        0                0
clock-pin slew, tt_025C_1v80       131.4 ps         122.6 ps
cell area                          98,489 um2       98,457 um2
signal wire                        427,061 um       426,776 um
verdict                            SIGNOFF PASS     SIGNOFF PASS
=================================  ===============  ===============

The partition took 1 hour 18 minutes from the clone to its GDS and 9
minutes more for its sign-off, on CPUs 0 to 7 with 8 threads. Its route
stage read -0.686 ns at global route and repaired it before detailed
routing, as in run 9. The ECO stage found nothing to repair. The route
differs from run 9's in detail, since the partition's reset budget changed
in commit 2dd0e7f, after run 9.
