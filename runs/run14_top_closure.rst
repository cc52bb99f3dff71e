.. ============================================================================
.. run14_top_closure.rst
.. Top with run 12's misses fixed, to sign-off
.. ============================================================================

======================================
Run 14: the top's closure, attempt two
======================================

Run 14 built the top from the committed flow, each attempt in a checkout of
its own, on run 11's partition views. Attempt 14a started from synthesis at
commit 118b745, which fixed run 12's four causes in the flow (section 3 of
run12_top_closure.rst), and its ECO stage ran at commit 9d23b92. Attempt
14b started from 14a's placement with the tree stage of commit af81c2c.
Attempt 14c started from 14b's tree with 50% slew margin at global route.
Run 15 placed the top again at commit 058d539 (section 4).

1. Attempt 14a
==============

The stages gave the figures of the following table (setup at
ss_100C_1v60, hold at ff_n40C_1v95; the final row is sign-off's).

==============  =========  =========  ============================================
Stage           Setup      Hold       Notes
==============  =========  =========  ============================================
clock tree      +0.446     +0.049     tap target 7.347 ns, mean latency 7.470 ns
global route    +0.044     -0.185     no overflow
detailed route  n/a        n/a        no DRC marker, 130 antenna nets, 0 after
                                      three rounds
ECO stage       +0.188     +0.033     64 slew misses before, 38 after; 20 cells,
                                      38 nets routed again
sign-off        met        met        every corner and both modes
==============  =========  =========  ============================================

The ECO stage's first try stopped in legalization on the padding of a tie
cell beside u_trim1 (DPL-0033), with the tie cells locked and then with
them free. The stage now checks legality without the tie cells' padding,
and sign-off's DRC judges the npc.2 rule that the padding guards.

The partition taps were set from the extracted arrivals in clkbuf_2 steps,
as given in the following table (port registers against the top's mean
clk_det arrival, ns).

=========  ============  ============  ============  ============
Partition  Before, ss    After, ss     Before, ff    After, ff
=========  ============  ============  ============  ============
u_strip0   -0.559        +0.045        -0.235        -0.020
u_strip1   -0.585        +0.020        -0.255        -0.036
u_strip2   -0.021        -0.016        -0.021        -0.015
u_strip3   +0.169        -0.038        +0.074        -0.009
=========  ============  ============  ============  ============

Sign-off passed slack at every corner in both modes, equiv, rtl, gatesim
(24 of 24 runs of the current bench, test=resets_alone and
test=resets_minimum among them), parasitics, antenna, ir and every
capacitance and port-buffer item. It failed::

    fail slew/func/ss_100C_1v60: 38 pins over; worst u_trim1/u_macro/din0[17] 2.293 ns (at most 1.5), wire9402/A 1.779 ns (at most 1.5)
    fail port_skew/func/ss_100C_1v60/clk_ahb: 0.81609 ns (at most 0.66666), u_ahb/bridge_write$_DFF_P_/CLK at 1.398, mean 2.214
    fail slew/func/tt_025C_1v80: 310.28 ps (at most 150), u_west_trim_station/bus_out[42]$_DFF_PN0_/CLK; 3 of 2341 pins over

The slew misses at the slow corner are long nets with their antenna diodes,
such as the trim request bit 17, where a buf_16 drives a station register
at the west and u_trim1's din0[17] at the east through 14 diodes. The ECO
stage repairs them on extracted wires but sees no wire on the nets that it
adds, so 38 of 64 remained. The clock misses are those of run 12, since
14a's tree stage predates their fix.

2. Attempt 14b
==============

Attempt 14b gave the tree stage the branch-sink moves and the clk_ahb leaf
balance: 51 far-sink buffers and 18 delay cells on 10 clk_ahb leaves, to a
target of 2.588 ns. Its global route had no overflow and read -0.036 ns of
setup. The ECO stage took setup from -0.038 to -0.001 ns and hold from
-0.396 to +0.022 ns, with 70 cells new or resized and 133 nets routed again,
and left every partition's port registers within 0.041 ns of the top's.

Sign-off passed the clocks group whole: the clock slew at the typical
corner and both clocks' port skew, the misses of runs 9, 12 and 14a. It
passed drc, lvs, ir, gatesim (24 of 24), parasitics, antenna and levels as
well (25 groups), and failed::

    fail setup/func/ss_100C_1v60: -0.008386 ns (at least 0), u_trim0/u_macro/dout0[29] to u_trim_port0/read_data[29]$_DFF_P_/D; 1 of 5662 endpoints miss
    fail slew/func/ss_100C_1v60: 35 pins over; worst u_hist3/u_macro/clk0 2.424 ns (at most 1.5), wire9135/A 1.686 ns (at most 1.5)

The setup miss is the half-cycle trim read, 8 ps short, whose SRAM clock
comes from a far-sink buffer. The slew at u_hist3's clk0 pin is new in
14b; its tap hangs on a far-sink buffer 408 um from the pin, as in 14a, and
its cause was not found in this session.

3. Attempt 14c
==============

Attempt 14c kept 50% slew margin at global route and stopped there: the
repair strung repeaters on scan chain 0's return from u_trim_port0's read
registers to scan_out[0], 4.4 ns of output budget against 5 mm, and missed
setup by 0.200 ns. The flow went back to 20%.

4. Flat timing and own checks
=============================

check-flat on 14a's netlists and parasitics met setup by +0.180 ns (func,
ss_100C_1v60) and +2.371 ns (shift) and hold by +0.031 ns at
ff_n40C_1v95, with the reset tree and its stations at +2.203 ns and the row
inputs at +1.261 ns. It failed on one clock offset: u_rebin1/valid6, a top
register on a partition port path, arrives 0.950 ns from the flat mean at
the slow corner (0.314 ns at the fast one), against 0.300 ns. check-scan
(every chain of both levels) and check-fourstate passed on 14a.
check-targets missed the reset stations of u_strip0 and u_strip1: their
outputs still ran through the buffers that timing-driven placement had put
on them before the stations moved, u_strip0's 2.3 mm east and back. The
placement stage now removes those buffers (commit 058d539), which no run
has yet taken through.

Run 15 placed the top at commit 058d539, which removed two placement
buffers from the outputs of u_reset_station0 and u_reset_station1 each. Its
first global route had no overflow, and the stage stopped when the
incremental route of the repair began::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route's report showed one congested gcell at x 4,506 um, y 248 um,
in the gap east of u_trim1, where u_trim_port1's read registers stand, so
that gap is near its capacity. Run 15 was not taken further.

Run 16 took run 15's placement through the tree and global route stages
again at commit 3f56464, after the tree stage's delay insertion became one
procedure (commit b58f8ec, which places a station's shared delay cells on
the other side of its local buffer) and the layer settings moved into one
file per level. It gave the same delay cells at every station and on
clk_ahb, and one cell fewer at three groups. Its global route had no
overflow and met setup by +0.053 ns, so run 15's congestion in the gap is
marginal, not fixed. The ECO stage with the new layer file gave a database
byte-identical to run 11's on run 9's routed partition.

