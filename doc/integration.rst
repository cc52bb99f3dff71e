.. ============================================================================
.. integration.rst
.. Placing and connecting csc_top in the chip
.. ============================================================================

==============================
Selenite-CSC integration notes
==============================

1. Design
=========

Selenite-CSC (``csc_top``) is a hard block of 6,600 x 1,100 um that sits
under the 64 x 16 pixel matrix, with its long north edge facing the matrix.
It holds four copies of the hardened strip partition ``csc_strip``, six
512 x 32 SRAMs and its own logic, about 73,000 placed cells. It routes
signals on met1 to met4 and uses met5 for its supply straps. The block is
signed off at release 1.2 (run 35). Each figure in this document names its
run, and the weaknesses that remain are listed in section 10.

The behaviour at the ports is given in the Selenite-CSC interface
specification, and the floorplan, clocking and budgets in the Selenite-CSC
plan.

2. Views
========

make handoff writes the views listed in the following table into one folder,
with a MANIFEST that names each file's level, corner or mode and the check
that covers it.

================================  =========  ==================================  ===============================
File                              Level      Corners or modes                    Check
================================  =========  ==================================  ===============================
gds/csc_top.gds                   csc_top    ..                                  signoff drc and lvs, pins
                                                                                 against the LEF
lef/csc_top.lef                   csc_top    ..                                  pins against the GDS
lib/csc_top_CORNER.lib            csc_top    ss_100C_1v60, tt_025C_1v80,         port arcs against the routed
                                             ff_n40C_1v95                        top
spef/csc_top_CORNER.spef          csc_top    the same three                      read by the port arc check
gds/csc_strip.gds                 csc_strip  ..                                  signoff drc and lvs
lef/csc_strip.lef                 csc_strip  ..                                  read by the top's flow
lib/csc_strip_CORNER.lib          csc_strip  the same three                      port arcs against the routed
                                                                                 partition
spef/csc_strip_CORNER.spef        csc_strip  the same three                      read by the port arc check
netlist/csc_top_flat.v            both       ..                                  cell counts against the
                                                                                 netlists of the flat check
sdc/csc_top/MODE.sdc              csc_top    func, shift                         signoff timing, flat check
sdc/csc_strip/MODE.sdc            csc_strip  func, shift                         signoff timing
================================  =========  ==================================  ===============================

Each Liberty view is written in a session with only its own corner loaded,
without the on-chip variation derates, which the chip applies itself. The
port loads of the SDC are left out, and each data input carries the slew
that sky130_fd_sc_hd__buf_4 gives it rather than the driving cell, so that
the chip adds its own driver and load to the view's arcs exactly once. The
clock ports are ideal. Scan enable is left free, so the scan arcs are in
the view, and test_mode is held at 0. The SRAM has a typical view only, so
every figure of the top's Liberty views that rests on an SRAM arc is an
estimate.

The hand-off check compares each view with the routed timing of its level,
with the same port drivers (sky130_fd_sc_hd__buf_4) and loads (10 fF), on
the rising and the falling edge: input setup and hold of shutter,
rdo_ready, hsel and hwdata[0] (top) or shutter, noise_floor[0] and
west_pixel_in[0] (partition), and the clock-to-output of rdo_valid,
rdo_data[0], hreadyout and hrdata[0] (top) or evt_valid, evt_energy[0] and
east_pixel_out[0] (partition). The tolerance is derived in the Selenite-CSC
plan, section 9.3. On run 35's databases, those of release 1.2, every one
of the top's 72 and the partition's 54 figures is within it, rdo_ready
within 0.001 ns and the top's worst at 0.004 ns. In release 1.0
(run 24) rdo_ready's 10 figures were 35 to 93 ps off, because its pin
drove 793 um of wire to its first buffer, which a view holds only as a
lumped pin capacitance. With release 1.0's views the chip should time
rdo_ready from the flat netlist and SPEF, or add 0.1 ns of hold margin to
it. The place stage now puts a buf_4 at that pin (commit 4639219). The
input arcs are exact only for a driver with
buf_4's slew. With an ideal input edge rdo_ready differed by 81 ps at
tt_025C_1v80, so a chip driver of very different strength should time that
port from the flat netlist and SPEF. Up to run 37 the partition's views
included buf_4's delay into each input pin, 0.111 ns at noise_floor[0];
since run 38 they carry the slew alone, as the top's do, and are within
0.001 ns of the routed partition.

A view's input checks are single margins, which no delay derate reaches,
so they leave out the on-chip variation inside the level. At u_strip1's
reset removal the view read 0.072 ns of hold slack where flat timing read
-0.008 ns (run 38). The top's flow therefore raises the partition views'
hold checks by 10%. A chip that times the block from its views should keep
a similar hold margin at the inputs, or time them flat.

The flat netlist is the partition's and the top's routed netlists, as the
flat timing check reads them, with the four partition instances expanded
into their cells by Yosys. It contains the scan registers and the 16 lockup
latches.

3. Pins
=======

The signal pins, read from the top's LEF (run 9), are listed in the following
table. Every signal pin is a rectangle on the die edge, 0.28 x 1.0 um on met2
on the north edge and 0.8 x 0.3 um on met3 on the east edge. The west and
south edges carry no signal pins. y is measured from the south edge and x
from the west edge.

=====  =====  ==========================================  ===============================
Edge   Layer  Pins                                        Position (um)
=====  =====  ==========================================  ===============================
north  met2   row_pixels[511:0], row_strobe[3:0]          x 24.47 to 5,256.01, strip N's
                                                          pins above u_stripN
east   met3   rdo_data[63:0], rdo_valid, rdo_last,        y 564.59 to 654.35
              rdo_ready
east   met3   test_mode, scan_en, scan_out[8:0],          y 549.63 to 673.39, scan_in[8]
              scan_in[7:0]                                at y 20.59
east   met3   rst_ahb_n, shutter, rst_det_n, clk_ahb,     y 674.75 to 680.19
              clk_det
east   met3   hsel, haddr[12:0], htrans[1:0], hwrite,     y 714.19 to 831.15
              hsize[2:0], hwdata[31:0], hready,
              hrdata[31:0], hreadyout, hresp
=====  =====  ==========================================  ===============================

The row pins must be met by the matrix's column lines from the north. Each
row pin drives one sky130_fd_sc_hd__buf_2 in the band of cell rows under the
north edge, straight below the pin, which drives its partition pin below the
band (Selenite-CSC plan, section 6.1).

4. Clocks
=========

Both clocks enter at the east edge and must be driven there by the chip's
clock distribution, beside the serializer and chip control. The insertion
delay from each clock pin to the block's registers is listed in the
following table for all three corners, from make timing-tables on the
netlists and extracted parasitics that sign-off wrote in run 35. The top
columns count the top's own registers, without the SRAMs and partitions,
and the flat columns count every register of the flat design, the
partitions' included, without the lockup latches. The flat mean of
clk_det is the reference of the partitions' port budgets.

=======  ============  ========  =========  ========  =====  =========  =====
Clock    Corner        Top min   Top mean   Top max   Top    Flat mean  Flat
                       (ns)      (ns)       (ns)      sinks  (ns)       sinks
=======  ============  ========  =========  ========  =====  =========  =====
clk_det  ss_100C_1v60  5.983     7.022      7.526     2,255  7.093      7,175
clk_det  tt_025C_1v80  3.428     3.995      4.259     2,255  4.020      7,175
clk_det  ff_n40C_1v95  2.301     2.627      2.788     2,255  2.643      7,175
clk_ahb  ss_100C_1v60  2.580     2.643      2.716     86     2.643      86
clk_ahb  tt_025C_1v80  1.441     1.476      1.502     86     1.476      86
clk_ahb  ff_n40C_1v95  0.951     0.974      1.005     86     0.974      86
=======  ============  ========  =========  ========  =====  =========  =====

Every port budget counts from the mean clock arrival at the block's
registers. The chip must therefore drive clk_det and clk_ahb early by the
mean insertion delay of its corner, so that the block's registers are
clocked with the chip logic at the other end of each port. The chip may
instead take the clock-to-output and setup arcs of the Liberty views, which
include the insertion delay. The two clocks are asynchronous to each other.

5. Resets
=========

rst_det_n and rst_ahb_n are asynchronous, active low and enter at the east
edge. Each is synchronized inside the block, and its minimum length is
given in the Selenite-CSC interface specification, section 8.3. The first
row strobe after a detector reset must follow the rule of section 8.1 of the
same specification, and it carries row 0, so the matrix's row sequencer must
be reset by the same rst_det_n. The detector reset leaves its synchronizer
through one release station beside each partition (u_reset_station0 to
u_reset_station3) and one for the top's own logic, all of the same depth,
so every detector-domain register leaves reset on the same edge, the third
or fourth after the pin rises, as that section states.

The pins reach only the synchronizers and the test_mode bypass. In the
functional mode each pin's wire from the east edge to its synchronizer is
bounded to 5.5 ns, and in the shift mode the tester's reset reaches every
detector-domain register within 20 ns.

6. Power
========

The supplies VPWR and VGND enter through the backside TSV field, under the
keep-out of section 7. The feed points are the ends of the met5 straps at
the keep-out's east and west edges and the straps that pass above and below
it, 46 for VPWR and 48 for VGND. Their coordinates are in the top's power
configuration for sign-off, which the power grid stage writes.

The top's grid is listed in the following table.

=====  ========  ========  ========  ===========================================
Layer  Width     Pitch     Offset    Extent
=====  ========  ========  ========  ===========================================
met5   3.2 um    27.2 um   6.8 um    whole die, horizontal, the LEF's power pins
met4   1.6 um    27.14 um  13.57 um  vertical, over the top's own rows only
met1   0.48 um   rows      ..        follow-pins
=====  ========  ========  ========  ===========================================

The LEF gives every met5 strap as a pin shape of its net (60 for VPWR and 62
for VGND in run 9), besides the strap ends at the die edge. The chip can join
its own grid to these straps, but the block is fed from the TSV field and
needs no other connection.

The block's static IR drop limit of 3% per rail is shared between its levels
as 2.0% for the top and 1.0% for the partition, measured from the feed
points. The whole limit is taken by the block, so the chip must hold the
nominal supply at the feed points, and any drop in the TSVs and the carrier
board is the chip's own. Run 9 measured 0.534% on VPWR and 0.443% on VGND for
both levels together (0.526% for the top, 0.008% for the partition). These
figures take 8 mW for each SRAM, so they are estimates.

7. Keep-out and layers
======================

The TSV keep-out is a blockage through all layers at x 2,310 to 2,970 um and
y 275 to 825 um. The LEF blocks met1 to met4 over the whole outline. On met5
it blocks only the keep-out, and the power straps are pins, so the chip may
route on met5 between the straps. No other layer is left free above the
block. The chip must place nothing in the keep-out on any layer.

8. Port budgets
===============

The top's port budgets are listed in the following table. They count from
the mean clock arrival at the block's registers and are the time that the
chip may use outside the block. The functional budgets of the row, shutter,
readout and AHB-Lite ports are the specification's limits, and in the
functional mode the scan and test budgets take the readout's. In the shift
mode the other ports keep their functional budgets, and the scan and test
pins get 10.0 ns each way.

===========  ====  =========  ==========  ====================================
Group        Dir   func (ns)  shift (ns)  Ports
===========  ====  =========  ==========  ====================================
row slices   in    6.1        6.1         row_pixels, row_strobe
shutter      in    4.4        4.4         shutter
readout in   in    4.4        4.4         rdo_ready
readout out  out   4.4        4.4         rdo_data, rdo_valid, rdo_last
AHB-Lite in  in    10.0       10.0        hsel, haddr, htrans, hwrite, hsize,
                                          hwdata, hready
AHB-Lite     out   10.0       10.0        hrdata, hreadyout, hresp
out
scan in      in    4.4        10.0        scan_en, scan_in[8:0]
scan out     out   4.4        10.0        scan_out[8:0]
test         in    4.4        10.0        test_mode
===========  ====  =========  ==========  ====================================

The block's inputs were closed with a sky130_fd_sc_hd__buf_4 driving each
pin and its outputs with a 10 fF load. A stronger load or a weaker driver
must be taken from the budget.

9. Scan and test mode
=====================

Every register is a scan register. In the shift mode scan_en and test_mode
are 1, and both clock pins carry the 25 MHz tester clock. test_mode passes
both reset pins straight to the registers, past their synchronizers. In the
functional mode scan_en and test_mode must be 0. The chains are listed in the
following table (run 9).

=====  =======  =======================  ================================
Chain  Clock    Length                   Ports
=====  =======  =======================  ================================
0..7   clk_det  896, chains 3 and 7 897  scan_in[7:0], scan_out[7:0]
8      clk_ahb  86                       scan_in[8], scan_out[8]
=====  =======  =======================  ================================

Chain k of 0 to 7 runs through the top's registers and chain k mod 2 of
partition k / 2 (rounded down). A lockup latch is placed wherever a chain
leaves a partition or a clock tree, 16 in all. The scan shift check of run 9
shifted a walking 1 and a walking 0 through every chain without a mismatch.

10. Open items
==============

Both levels are signed off at release 1.2 (run 35), and no sign-off item
or project check stands against the block. The clock branch detour and the
late registers of release 1.1 are gone with the south tap, and the hold
margin after the ECO stage is back at its target. The weaknesses that
remain are listed in the following table with the run that measured them.
None of them fails a check.

==============================  ==========================================================  =========
Item                            Figure                                                      Run
==============================  ==========================================================  =========
Hold repair of moved registers  the ECO stage repairs hold before a register moved to an    run 32
                                earlier leaf has its clock wire routed, so that register
                                can end below the stage's 0.05 ns (+0.021 ns in run 32);
                                no register was moved in run 35
SRAM timing view                typical only, derated by 10%, so every path through an      every run
                                SRAM is an estimate
==============================  ==========================================================  =========

The views that make handoff writes come from whatever final database the
build holds. Those of release 1.2 are run 35's, which make signoff built
at commit e765ef0 from an empty build folder; every figure that rests on
the SRAM's typical-only view stays an estimate.
