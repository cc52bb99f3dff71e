.. ============================================================================
.. run38_views_and_clocks.rst
.. Runs 38 to 40: partition views, top clocks and two ECO rounds
.. ============================================================================

=============================================================
Runs 38 to 40: partition views, top clocks and two ECO rounds
=============================================================

1. Starting point
=================

Run 37 left four misses in signoff/pending: the clk_det port skew at
u_trim_port1's read registers (1.436 ns), the clk_ahb port net (489.3 fF,
2.111 ns of slew at the root buffer), a flat hold miss of 0.010 ns on the
reset removal into u_strip1 with a port register 0.343 ns from the flat
mean, and 16 hand-off misses of up to 0.111 ns at the partition's
noise_floor[0] and west_pixel_in[0]. Runs 38 to 40 were make signoff
runs on the partition's run 37 layout. Its views were written again in
run 38, and the top was rebuilt from synthesis in run 38, from the tree
stage in run 39 and from the second ECO round in run 40.

2. Causes and fixes
===================

Partition views (hand-off misses). write_timing_model counts an input
driver's delay into every arc of its port. The partition's SDC drives each
data input with sky130_fd_sc_hd__buf_4, and the top, which reads the view,
adds its own driver's delay on the view's pin capacitance a second time.
For noise_floor[0] (30.4 fF, most of it the wire to its first buffer) the
driver's delay was 0.1115 ns, exactly the miss::

      Cap      Slew     Delay      Time   Description
   0.0304    0.1488    0.1115    0.1115 ^ noise_floor[0] (in)

The views are now written without drivers, and each input takes the slew
that the SDC's driver gives it on the routed net. OpenSTA keeps a driver
once it is set, so a separate sta session with the whole SDC measures those
slews (commit d8b7317). A version that nulled the drivers in the view's
own session, as the top's view does, moved the partition's
clock-to-output arcs by about 0.04 ns and was not kept. The new views are
within 0.001 ns of the routed partition at every compared arc and corner,
rst_det_n included.

u_trim_port1's read clock (clocks). The read registers stand in the gap
between u_trim1 and u_hist3, halfway up it. The tree stage balanced their
clock gate on placement estimates and put four delay cells (1.49 ns) ahead
of it. The router then took the gate's feed round u_hist3 and through the
bottom channel on met1 and met2, about 2 mm for a 0.5 mm span, and the far
buffer's input slew reached 1.213 ns::

   0.450    0.271    0.477   10.043 v clkbuf_1_1__f_clk_det_gate_2/X
            1.213    0.621   10.665 v clknet_1_1__leaf_clk_det_gate_2_far_27_buffer/A

The ECO stage now takes delay cells out ahead of a clock gate whose
registers are later than their bound on the extracted wires, one a pass,
choosing the cell that brings the latest register nearest the mean. In a
trial on run 37's routed database it removed three cells, which took the
gate's latest register from +1.405 ns to an estimated +0.34 ns. In runs 38
and 39 no gate was late, so the step removed nothing.

clk_ahb port net (electrical). The 47 clk_ahb registers (the AHB slave and
its reset synchronizers) were placed about 2.3 mm west of the clk_ahb pin,
above u_trim1, and the port drove that wire to the tree's root alone. Run
38 put a clkbuf_16 beside the pin and hung the tree on its output, but the
tree builder moves the driver of each net that it builds to the root of its
tree, and the buffer ended at x 4,228 um with the port net at 416.8 fF. It
also moved the clk_det tap buffers, which is harmless there since they sit
among their sinks. Run 39 keeps the port buffer's net away from the tree
builder: the port buffer drives the wire to a root buffer at the registers'
centroid, and the tree hangs on the root's net. clk_ahb's mean insertion at
the slow corner fell from 3.63 to 2.77 ns, and the port net passes.

Flat hold at the reset removal (check-flat). A partition view holds each
input check as one margin, which no delay derate reaches, so it leaves out
the 5% that flat timing applies to the partition's own clock tree and input
path. On run 38's layout, u_strip1's reset removal had 0.072 ns of hold
slack on the view and -0.008 ns flat at ff_n40C_1v95. The flow's SDC now
raises the views' hold checks by 10% (a 0.833 ns check then reads 0.042 ns
worse), so that the flow's hold repair leaves the flat margin. Sign-off
reads the views unchanged.

u_hist2's dout1[7] (electrical, run 38). The router took the pin's net to
its buffer 80 um away over 26 fF of wire, and repair_design, which judges
its fixes by estimates that a routed database lacks, left the pin at
29.6 fF against 27.56 fF. The ECO stage now puts a buf_4 beside each SRAM
output over its load limit. On run 38's database it buffered that pin; in
runs 39 and 40 no SRAM output was over, so it buffered none.

u_trim1's addr1[1] (electrical, run 39). The ECO's hold repair put a
dlygate4sd3_1 330 um from the pin, and its antenna repair then added 16
diodes on the net, which left 1.873 ns of slew against 1.5 ns. A second
ECO round on the first one's result, without the tap step, buffered the
net halfway and ended with no slew miss, hold at +0.051 ns and no DRC
marker (commit a48a627). The round was run by hand with the stage's
command on run 39's database, and run 40's make found its stamp current
and took that database.

3. Before and after
===================

The sign-off figures of the top are given in the following table. Hold is
the worst of all corners and modes. Port skew is sign-off's worst port
register offset of clk_det at ss_100C_1v60.

======================  ==========  ==========  ==========  ==========
Figure                  Run 37      Run 38      Run 39      Run 40
======================  ==========  ==========  ==========  ==========
setup (ns)              +0.246      +0.159      +0.263      +0.263
hold (ns)               +0.012      +0.035      +0.000      +0.046
port skew (ns)          1.436       0.316       0.384       0.384
clock slew (ps)         129.1       141.6       128.2       128.2
clk_ahb port net (fF)   489.3       416.8       passes      passes
power (mW)              100.55      100.43      100.50      100.50
cell area (um2)         195,016     195,804     196,290     196,330
verdict                 FAIL        FAIL        FAIL        PASS
======================  ==========  ==========  ==========  ==========

Run 38 failed clocks only for the stale pending row, and electrical at the
clk_ahb port and dout1[7]. Run 39 failed clocks for the stale row and
electrical at addr1[1]; the partition passed in every run (29 groups).
The project's own checks are given in the following table.

===================  ==============================  ==========================  ============  ============
Check                Run 37                          Run 38                      Run 39        Run 40
===================  ==============================  ==========================  ============  ============
handoff-check        16 misses, up to 0.111 ns       pass, 0.003 ns at most      pass          pass
check-flat           hold -0.010 ns, offset 0.343    hold -0.008 ns (u_strip1)   hold 0.000    hold +0.046
check-scan           pass                            pass                        pass          pass
four-state           pass                            pass                        pass          pass
check-targets        pass                            pass                        pass          pass
check-spares         pass                            pass                        pass          pass
===================  ==============================  ==========================  ============  ============

Run 40 (make signoff HANDOFF_RUN="run 40" SIGNOFF_ARGS=--record at commit
a48a627) gave SIGNOFF PASS at csc_strip (28 groups, the record written)
and at csc_top (30 groups, the record written), with signoff/pending
empty, and every project check passed: flat timing at both corners and
modes (worst setup +0.263 ns at ss_100C_1v60, worst hold +0.046 ns at
ff_n40C_1v95, worst port register 0.113 ns from the flat mean), the
hand-off views within 0.003 ns, the scan shift through all 11 chains, the
four-state reset, the targets, the spares and the bus table. The record
group is not applicable in a run that writes the record.

4. Left open
============

Local CI (.ci/run in a fresh clone of commit a48a627 with an empty HOME)
passed in 681 s. The head was not run under the release bars.

Run 39's top held hold by 0.2 ps at sign-off and 0.000 ns flat, since the
first ECO round ended at +0.001 ns in the flow's view; the second round
raised that to +0.051 ns before run 40's sign-off. The clock tree builder's
move of each built net's driver to its tree's root is not otherwise
guarded; the clk_det taps keep it. The first ECO round's hold repair can
still leave a weak delay cell far from its load, which only the second
round repairs.

The SRAM output step is a special case inside the top's tap hook, which
the second round does not run. The general place for it is the ECO stage's
long-net step, which selects nets by slew only and should select them by
capacitance too, in both rounds and at both levels. That change reruns the
partition's ECO and was not made. Only run 40's routed top is drawn
(runs/csc_top_routed.png); runs 38 and 39 were overwritten by the next run
before they were drawn.
