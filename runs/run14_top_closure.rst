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

2. Attempts 14b and 14c
=======================

Attempt 14b gave the tree stage branch-sink moves and the clk_ahb leaf
balance: 51 far-sink buffers and 18 delay cells on 10 clk_ahb leaves, to a
target of 2.588 ns. Its global route met setup at -0.036 ns with no
overflow.

Attempt 14c kept 50% slew margin at global route and stopped there: the
repair strung repeaters on scan chain 0's return from u_trim_port0's read
registers to scan_out[0], 4.4 ns of output budget against 5 mm, and missed
setup by 0.200 ns. The flow went back to 20%.
