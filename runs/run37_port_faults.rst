.. ============================================================================
.. run37_port_faults.rst
.. Run 37: three port faults mended and the flat check at both corners
.. ============================================================================

==================================================================
Run 37: three port faults mended and the flat check at both corners
==================================================================

1. Faults and mends
===================

Three faults at the block's ports were found on the RTL of commit 9cc254b
and mended in one change, and the flat check was found weaker than the
requirements. Each mend has a test that fails on the RTL before it and
passes after it.

Noise floor (design review, SR-30). The window applied NOISE_FLOOR only to
the row that entered it, and the centre and upper rows kept the floor of
their own capture. With the matrix paused after row 6 and the floor written
from 60 to 0, every strip counted row 7's eight 40s, which the 50s of row 6
should have beaten. The bottom row is now floored again on every edge while
the input register still holds its row (a flag, below_tracks_input, and a
clock gate of its own), so it enters the centre row floored with the value
in force at the shift (commit 035e300). Mends that kept raw rows and
floored them at the evaluation were synthesized first and not kept. They
took the partition to between 87,400 and 106,880 um2 (62 to 75 rows)
against 81,798 um2 (58 rows), past the outline of the limits, because the
floor then stands in front of every compare and sum. The kept mend gives
81,620 um2 and 57 rows.

Detector reset and AHB reset (SR-31, SR-32). The AHB slave read
detector_in_reset, which rst_det_n cleared between clk_ahb edges, as data,
and the register block read register_write and trim_go, which rst_ahb_n
cleared between clk_det edges, as data. Each bridge half now takes the
other domain's reset through a csc_sync of its own clock (u_ahb_state_det,
u_detector_state_ahb), and the detector side's read data and error lose
their reset (commit 4962780).

Payload reloaded in reset (SR-33). The unit bench of the bridge found that
with the other domain's reset seen two edges late, an AHB reset raised
hreadyout at once, the slave accepted the transfer that the master held on
the bus during the wait, and the detector side took the old request with
the new address::

    BRIDGE FAIL AHB reset: other registers unchanged: 111 of 5184 trials, first in AHB reset, THRESHOLD2 read, fall before clk_det edge 3: THRESHOLD1 holds 00000289, old 000002d9, its own write of 00000526 taken 0 ended 0 aborted 1
    BRIDGE FAIL AHB reset: trim port 0 writes whole or none: 12 of 5184 trials, first in AHB reset, u_trim1 trim write, fall before clk_ahb edge 2: u_trim1 port 0 write of word 143 data d503fefb mask f

The address phase is now captured on its accept and copied to the payload
on the edge that raises the request, and both directions' payload loads are
gated by registered free flags that a reset clears (commit e1d3a07).

Flat check (SR-34). checks/flat_timing.tcl judged setup only at
ss_100C_1v60 and hold only at ff_n40C_1v95. It now judges both at every
corner and mode, through every partition's pins and every long bus, and the
bus table gives both (commit 040e909).

2. Tests before and after
=========================

The tests and the trees they ran on are listed in the following table.

==============================  ==============================  ===========================  =====================
Test                            9cc254b (before)                4962780 (first mend)         e1d3a07 (head)
==============================  ==============================  ===========================  =====================
signoff bench, 12 runs          binning, resets_alone and       12 pass                      12 pass, 16.5 s
                                resets_minimum fail
make check-bridge, seed 1       fails items 2 and 3             fails the payload case       pass (seeds 1 to 3)
check-flat-hold-broken          old check: no hold miss at ss   n/a                          hold misses at both
                                                                                             corners
==============================  ==============================  ===========================  =====================

Lines from the failing runs on commit 9cc254b::

    BENCH FAIL 872681 ns edge 78535: NOISE_FLOOR 60 to 0, shutter first sampled 3 edges before row 7: strip 0 pixel 112 counted in bin 0, expected no event
    BENCH FAIL 930486 ns edge 83737: NOISE_FLOOR 0 to 60: strip 0 pixel 112 counted in bin 2, expected bin 1
    BRIDGE FAIL detector reset: hreadyout bound: 403 of 5184 trials, ... hreadyout low for more than 12 cycles after clk_ahb edge 3573
    BRIDGE FAIL detector reset: ERROR of two cycles: 411 of 5184 trials, ... ERROR with hreadyout high and no first cycle after clk_ahb edge 3490
    BRIDGE FAIL AHB reset: crossing write whole or not at all: 216 of 5184 trials, ... THRESHOLD1 holds 000001ea, old 00000412, its own write of 000003ed taken 1 ended 0 aborted 1
    BRIDGE FAIL AHB reset: trim port 0 enable clean: 48 of 5184 trials, ... u_trim0 port 0 enable or write enable from a register that sampled a changing input

The flat check's hold at the slow corner, on the dry run's placed views
with a hold uncertainty of 5.0 ns added to the mode SDCs, by the check of
commit 9cc254b and by the check now::

    old: Miss: worst setup slack -0.240 ns
         FLAT DRY FAIL (func, ss_100C_1v60): 1 misses
    new: Miss: worst hold slack -4.486 ns
         Miss: hold slack -4.486 ns through the pins of u_strip0
         FLAT DRY FAIL (func, ss_100C_1v60): 6 misses

The unit bench runs two copies of the bridge with the reset pin one edge
apart, and gives every register that its own reset does not hold the other
copy's value at random, bit by bit, over every edge of register reads and
writes and trim writes for both resets (10,368 trials). It checks its
register list against the flip-flops that yosys reads from the tree.

3. Run 37
=========

Run 37 was built in the working build, which was empty at the start. The
partition's stages ran once, by make strip-final strip-abstract on 8
threads from synthesis (1 h 24 min), with the content that the later
commits hold, and make signoff then found them up to date and built the
top on 4 threads beside the partition's sign-off. The top's route stage
stopped twice, and make signoff was started again from that stage each
time after a fix in the stage.

The first stop came from the first global route pass, which left two
gcells at the top of the end slot between the keep-out and u_hist2 one
vertical track over capacity::

    comment: capacity:15 usage:16 overflow:1
    bbox = (2987.7000, 455.4000) - (2994.6000, 462.3000) on Layer -
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Antenna repair rerouted its nets into that congestion and left no global
route, so the parasitics estimate after it stopped the stage. With 50
rip-up iterations instead of 20 the pass ended with no congested gcell on
the same tree database (commit bccc277).

The second stop was the stage's own gate, setup -0.692 ns at global
route on u_trim0's read data bit 3, whose path ran through 14 buffers and
5 ns of wire. The place stage moves the trim read registers into the gap
beside their table after global placement, and the buffers that timing
driven placement had put on their input nets stayed where the registers
first stood: place7481 at x 3,297 um on a net whose driver and register
both lie west of x 1,500 um. The route stage now removes a chain of
single-load buffers whose hops exceed twice the span of its driver and
loads plus 500 um, before global routing. It removed 39 buffers in 17
chains, among them the read data bits of u_trim0, and the repair at global
route buffered those nets again. A first version took scan pins for no
load and removed 63 buffers of good scan runs as well; it was stopped
before global routing and corrected::

    Detoured chain from wire9627/X: 6 buffers, 4258 um of hops for a span of 587 um
    Detoured chains: 39 buffers removed
    Global route: 0 overflowed gcells, setup WNS 0.026 ns

The ECO stage then needed no delay cell of its own: repair_timing left no
hold endpoint below its margin, where run 36 left row_strobe[3]::

    ECO before: setup WNS 0.249 ns TNS 0.000 ns at ss_100C_1v60, hold WNS -0.313 ns TNS -1.640 ns at ff_n40C_1v95, 10 slew and 1 capacitance misses at ss_100C_1v60, 0 antenna nets
    ECO hold: 0 delay cells on endpoints left by repair_timing

4. Sign-off
===========

The partition's sign-off passed every group but its record, whose power
(2.99 against 1.82 mW) and wire length (443,239 against 426,776 um) moved
with the mend; signoff run --record then wrote the new figures and passed::

    SIGNOFF PASS csc_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top's sign-off ran twice on the same final database, in make signoff
and with --record. Both failed on the clocks and electrical groups. Their
slack group failed only because a pending row of run 36 had nothing left
to fail (hold +0.012 ns, where run 36 missed by 0.043 ns at
row_strobe[3]), and the --record run's record group for the same reason.
The make signoff run also failed levels, since it read the partition's
report while the partition's sign-off was being run again::

    fail port_skew/func/ss_100C_1v60/clk_det: 1.4363 ns (at most 0.5), u_trim_port1/read_data[0]$_DFF_P_/CLK at 8.427, mean 6.99; 1 of 100 port registers over
    fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_0_clk_ahb/A 2.111 ns (at most 1.5), delaybuf_0_/A 2.098 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst clk_ahb 489.3 fF (at most 353.4)
    SIGNOFF FAIL csc_top (not signed off): 27 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, rebuilt, faults

All 32 read registers of u_trim_port1 are late. The tree stage put a
chain of four delay cells (1.60 ns) in front of their clock gate, behind a
far leaf of 1.31 ns, which overshoots the mean by about 1.4 ns. clk_ahb's
root buffer stands at x 4,191 um, 2.4 mm west of its port, so the port
drives that wire and four antenna diodes. Neither cause was traced
further, and both stand in signoff/pending.

The project's checks on the final databases gave the following lines::

    FLAT FAIL (func, ff_n40C_1v95): 2 misses   (hold -0.010 ns, u_reset_station1/stage to u_strip1/u_queue.read_pointer[0])
    FLAT FAIL (func, ss_100C_1v60): 1 misses   (u_rebin3/energy6[1] 0.343 ns from the mean clock, bar 0.300 ns)
    FLAT PASS (shift, ss_100C_1v60)
    FLAT PASS (shift, ff_n40C_1v95)
    HANDOFF CHECK FAIL: 16 misses
    SCAN PASS (csc_strip), SCAN PASS (csc_top), FOURSTATE PASS, SPARES PASS (both levels)
    TARGETS FAIL: 1 misses

The flat hold miss is a reset removal path from the reset station into
the partition, 0.010 ns short at the fast corner, where the top's own
sign-off on the partition's views met hold. The hand-off check's 16 misses
are the partition's views at noise_floor[0] and west_pixel_in[0], up to
0.111 ns from the routed partition against its 0.025 ns. The targets' miss
was its IR item, which read the partition's report while the partition's
sign-off ran again for its record. check-targets, run again once that
sign-off had passed, passed every item::

    ok    IR drop, VPWR                        0.531% (top 0.521 + partition 0.010)     3% at most
    ok    IR drop, VGND                        0.450% (top 0.440 + partition 0.010)     3% at most
    TARGETS PASS

make handoff, run again then, gave the same 16 timing misses and no
other::

    MISS  csc_strip ss_100C_1v60 noise_floor[0] setup rise: view 2.370 ns, routed 2.259 ns, +0.111 ns beyond 0.025
    HANDOFF CHECK FAIL: 16 misses The flat check's setup at the fast corner
(+3.176 ns) and hold at the slow corner (+0.125 ns) pass.

The main figures of both runs are compared in the following table.

===============================================  ============  ============
Figure                                           Run 35        Run 37
===============================================  ============  ============
partition synthesized cells                      12,764        12,877
partition outline (um)                           1,100.28 x    1,100.28 x
                                                 168.64        165.92
partition setup / hold (ns)                      +0.117 /      +0.224 /
                                                 +0.057        +0.056
partition power (mW)                             1.82          2.99
top setup / hold (ns)                            +0.362 /      +0.246 /
                                                 +0.051        +0.012
top clk_det port skew (ns)                       0.355         1.436
top power (mW)                                   95.99         100.55
top cell area (um2)                              195,306       195,016
flat setup, ss / hold, ff (ns)                   +0.131 /      +0.246 /
                                                 +0.051        -0.010
===============================================  ============  ============

5. Left as it is
================

The place stage removes the buffers that its own moves leave behind only
for the reset stations, by a loop of its own. The route stage's detour
removal is the general mechanism and found the trim read registers'
buffers that the place stage's move of those registers had left; it
belongs after every move in the place stage, in place of the special
case. That was not changed, since it changes the layout that run 37
signed, and is open. In route.tcl the driver of a net and the output of a
buffer are found by two loops of the same shape, which was left.

6. Not run
==========

Run 37 was make signoff in the working build, not from a clean checkout,
and its top was built again from the route stage twice within it. The
release runs were not made, since the top is not signed off. The trim read clock gate's delay chain and the
placement of clk_ahb's root were not traced to their causes.
