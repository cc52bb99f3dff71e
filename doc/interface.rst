.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour of csc_top
.. ============================================================================

==============================
Selenite-CSC interface
==============================

1. Overview
===========

Selenite-CSC (``csc_top``) is the charge-sharing correction and spectral
binning strip under the 64 x 16 pixel matrix. It takes one row slice per
strip every eighth detector cycle, finds the local maxima of the pixels,
scales each maximum's charge sum by the pixel's gain, sorts it into one of
four energy bins and counts it in a histogram. When the shutter falls, the
histograms are read and cleared onto a 64-bit stream. Trims and thresholds
are written over a 32-bit AHB-Lite slave.

This document gives what is seen at the ports and in the registers. The
internal structure and the budgets are given in the Selenite-CSC plan.

2. Ports
========

The ports of ``csc_top`` are listed in the following table. All signals are
active high unless the name ends in ``_n``.

=====================  =====  =========  =========================================
Port                   Dir    Clock      Function
=====================  =====  =========  =========================================
clk_det                in     ..         detector clock, 90 MHz
rst_det_n              in     async      detector domain reset
clk_ahb                in     ..         AHB-Lite clock, 45 MHz, asynchronous
rst_ahb_n              in     async      AHB domain reset
row_pixels[511:0]      in     clk_det    row slices, strip N on bits 128N+127..128N
row_strobe[3:0]        in     clk_det    row slice valid, bit N for strip N
shutter                in     clk_det    frame gate, high while counting
rdo_data[63:0]         out    clk_det    readout beat
rdo_valid              out    clk_det    readout beat valid
rdo_last               out    clk_det    last beat of a frame
rdo_ready              in     clk_det    readout sink ready
hsel                   in     clk_ahb    AHB-Lite slave select
haddr[12:0]            in     clk_ahb    byte address
htrans[1:0]            in     clk_ahb    transfer type
hwrite                 in     clk_ahb    write
hsize[2:0]             in     clk_ahb    transfer size
hwdata[31:0]           in     clk_ahb    write data
hready                 in     clk_ahb    previous transfer done
hrdata[31:0]           out    clk_ahb    read data
hreadyout              out    clk_ahb    transfer done
hresp                  out    clk_ahb    ERROR response
scan_en                in     ..         scan shift enable
test_mode              in     ..         test mode, reset bypass
scan_in[8:0]           in     ..         scan chain inputs
scan_out[8:0]          out    ..         scan chain outputs
=====================  =====  =========  =========================================

Pixel c of strip N is ``row_pixels[128N + 8c + 7 : 128N + 8c]``. Column 0 of
strip 0 is the west end of the matrix. In the global numbering a pixel at row
r, strip N and column c has index ``r x 64 + 16N + c``. Within a strip the
pixel number used in events, trims and readout is ``r x 16 + c``.

Scan chains 0 to 7 are clocked by clk_det and chain 8 by clk_ahb. In the
functional mode scan_en and test_mode must be 0.

3. Row interface
================

3.1 Row slots
-------------

A row slice is taken on the rising edge of clk_det that follows a cycle with
its strobe high. The four strobes must be high in the same cycle and for one
cycle only. Consecutive strobes must be at least 8 cycles apart. The matrix
sends one row every 8 cycles while it scans, and it must keep doing so while
the shutter is high and for two more row slots after the shutter falls.

The row index is kept by the block. It counts strobes from the end of a
detector reset: the first strobe after the reset carries row 0, the next row
1, and after row 15 the count starts again at row 0. The matrix's row
sequencer must therefore be restarted by the same detector reset (see
section 8.1).

3.2 Pixels and events
---------------------

A pixel value at or below the noise floor (register NOISE_FLOOR) counts as
zero. A pixel is a winner when its value is above the floor and it beats each
of its eight neighbours in the 3 x 3 neighbourhood. It beats a neighbour of
lower global index when it is strictly greater, and one of higher global index
when it is greater or equal, so a tie goes to the lower index. Rows above row
0 and below row 15, and columns beyond the matrix's west and east ends, read
as zero.

The energy of a winner is the largest of the four 2 x 2 sums of floored values
that contain it (10 bits). Each strip sends at most one event per cycle, and
a row's winners are sent lowest column first.

3.3 Strobe mismatch
-------------------

Each strip exchanges its edge pixels and its strobe with its neighbours. If a
neighbour's strobe is not in the same cycle as the strip's own, the strip sets
its mismatch bit in register ERRORS and forms no event in that edge column for
every window that contains the row. An event at a boundary can then be lost,
but a photon is never counted twice. The outer ends of strip 0 and strip 3
never report a mismatch.

If strobes are less than 8 cycles apart, the event queue of a strip can fill.
Winners that find it full are dropped and set the strip's overflow bit in
ERRORS.

4. Frames
=========

4.1 Shutter
-----------

The shutter pin is sampled on every rising edge of clk_det. A change that is
first sampled on edge 1 is seen by every strip's row capture from edge 4 on,
in all four strips in the same cycle. Each captured row keeps the shutter
value that came with it. An event is formed only when the row that holds the
winner was captured with the shutter high, so a frame contains exactly the
rows captured with the shutter high.

4.2 Closing a frame
-------------------

The edge that samples the shutter low after high (the fall) sets the closing
flag on the next edge. While the flag is set, rows are captured with the
shutter low whatever the pin does. The events of the frame's last rows are
allowed to finish during a drain of 32 cycles, counted from the edge that
sets the flag. The readout then starts. The flag is cleared on the edge that
writes the readout's last clear, and counting resumes with the next row
captured with the pin high.

A row slot captured while the pin is high but the flag is set is counted as
dead time in register DEAD_TIME (one count per slot, taken from strip 3's
strobe).

The events of a window whose completing row is captured after the drain has
ended and before the flag is cleared are dropped. With the matrix scanning
as section 3.1 requires, there are none. A completing row captured inside
the drain later than section 3.1 allows can corrupt histogram counters,
because its events are written after the readout has started.

4.3 Falls during a readout
--------------------------

A fall that is sampled while the flag is set (during the drain, the readout
or the clear sweep after a detector reset) is counted as a pending frame. When
a readout or the sweep ends with frames pending, the pending count is
decreased by one and another drain and readout follow at once, with the flag
still set. A fall sampled on the edge that clears the flag sets the flag again
on the next edge, like any other fall. Nothing is counted while the flag is
set, so such a frame reads all zero. The stream therefore carries exactly one
frame for every fall. The pending count saturates at 15, and a fall that finds
it at 15 sets the frame-lost bit in ERRORS. A fall sampled one edge before
the end of a readout or of the sweep that has frames pending is counted after
that end decreases the count, so it gets its frame and never sets the
frame-lost bit.

The flag is cleared on the sixth clk_det edge after the transfer of the
1,015th beat, while up to 9 beats of the frame still wait in the skid buffer
and the output register. Counting can therefore resume before the sink has
seen rdo_last.

5. Binning and counting
=======================

Each strip's events pass through a rebin pipeline of their own. The trim word
of the event's pixel is read from the trim table.

=========  ==============================================
Bits       Trim word field
=========  ==============================================
[7:0]      gain, unsigned
[13:8]     offset 0, two's complement
[19:14]    offset 1, two's complement
[25:20]    offset 2, two's complement
[31:26]    offset 3, two's complement
=========  ==============================================

The scaled energy is ``(energy x gain) >> 7`` (11 bits). The effective
threshold k is THRESHOLDk plus offset k, clamped to 0 to 2047. An event whose
scaled energy reaches (is greater than or equal to) no effective threshold is
not counted. Otherwise its bin is the highest k whose effective threshold it
reaches, even where the offsets put the thresholds out of order.

The event then increments the pixel's 16-bit counter for that bin, which
saturates at 65,535. A histogram word holds two counters: word
``{pixel, bin[1]}`` has bin[0] = 0 in bits [15:0] and bin[0] = 1 in bits
[31:16].

A lone event's counter write lands 13 cycles after the capture of the row that
completes its window, and 14 cycles for a winner in row 15, in every strip and
column. The completing row is the row below the winner's, and for row 15 it is
row 15 itself, which is evaluated one cycle after row 14 with a zero row
below it. With strobes 8 cycles apart each strip counts one event per cycle.

6. Readout
==========

6.1 Stream
----------

Each beat carries one pixel's four counters of one strip.

==========  ====================
Bits        rdo_data field
==========  ====================
[15:0]      bin 0 counter
[31:16]     bin 1 counter
[47:32]     bin 2 counter
[63:48]     bin 3 counter
==========  ====================

Beats go pixel-major: pixel 0 of strips 0, 1, 2 and 3, then pixel 1 of strips
0 to 3, up to pixel 255 of strip 3, 1,024 beats a frame. rdo_last is high with
the 1,024th beat only. A beat is transferred on a rising edge of clk_det with
rdo_valid and rdo_ready both high. Once rdo_valid is high, rdo_data and
rdo_last hold until the beat is taken. rdo_ready may change in any cycle and
may be held low for any time. No beat is lost or repeated. With rdo_ready held
high the stream sends one beat per cycle after its first beat.

Each histogram word is cleared right after it is read, so the next frame
starts from zero.

6.2 Clear sweep
---------------

After a detector reset the block writes zero to every word of the four
histograms, which takes 512 cycles plus 3 cycles for the last writes of the
east histograms to land. The closing flag is held during the sweep,
so no row is counted, and a fall during it is a pending frame. The flag is
cleared on the 515th clk_det edge after the domain leaves reset.

7. Registers
============

7.1 Access rules
----------------

The registers are read and written over the AHB-Lite slave with 32-bit
transfers (hsize = 2) to word-aligned addresses. The following transfers end
with a two-cycle ERROR response and have no effect: another size, an
unaligned or unmapped address, a write to a read-only register, and every
access to a detector-domain register while STATUS[0] is 1 (section 8.1).
IDLE and BUSY transfers get a zero-wait OKAY.

Registers of the AHB domain answer with no wait state. An access to a
detector-domain register crosses to clk_det and back, and hreadyout is low
until it has been done. A register access takes 5 wait states and a trim
access 7, at any time for status registers and with acquisition idle for
configuration. An access whose address phase is sampled on the edge that ends
an earlier access that crossed to clk_det takes 2 more if that access ended
with OKAY and 1 more if it ended with ERROR. One sampled a cycle later takes 1
more after OKAY and none after ERROR. Where the edges of the two clocks meet
as a request or an acknowledge crosses, an access can take one wait state
more or fewer. These figures are for 90 and 45 MHz. The two clocks may run at
any ratio.
Configuration (NOISE_FLOOR, THRESHOLD0 to 3 and the
trim table) may be read or written only while acquisition is idle, which means
that the shutter sent to the strips is low and no drain is running. The
shutter that decides is the registered pin and'ed with 'not closing', as it
leaves the east end. An access to configuration that reaches the detector
domain while that shutter is high ends with ERROR. One that arrives during a
drain, or in the cycle between a sampled fall and the start of its drain,
waits until the drain ends and is then done. Status registers (ERRORS,
DEAD_TIME, FRAME) may be accessed at any time.

hrdata is defined only in the last cycle of an OKAY read.

The trim tables serve the rebin pipelines on the same SRAM port. An event's
trim read has priority, and a trim access from the bus waits for the next
cycle without an event on that port. A configuration change takes effect at
every strip and rebin pipeline within 4 cycles of the access's end, well
before a row can be counted with it. A change of NOISE_FLOOR applies to every
window whose centre row is captured with the shutter high after it takes
effect, including its rows captured before the change.

7.2 Register map
----------------

The register map is given in the following table. Addresses are byte offsets
on haddr. Reset values apply after the reset of the register's domain.

=========  =============  ======  ======  ============  =====================================
Offset     Name           Domain  Access  Reset         Fields
=========  =============  ======  ======  ============  =====================================
0x0000     ID             AHB     RO      0x4353_4331   block identifier
0x0004     STATUS         AHB     RO      see text      [0] detector domain in reset
0x0010     NOISE_FLOOR    det     RW      0x0000_0000   [7:0] noise floor
0x0014     THRESHOLD0     det     RW      0x0000_0000   [10:0] global threshold 0
0x0018     THRESHOLD1     det     RW      0x0000_0000   [10:0] global threshold 1
0x001C     THRESHOLD2     det     RW      0x0000_0000   [10:0] global threshold 2
0x0020     THRESHOLD3     det     RW      0x0000_0000   [10:0] global threshold 3
0x0030     ERRORS         det     W1C     0x0000_0000   see below
0x0034     DEAD_TIME      det     RO      0x0000_0000   [31:0] dead row slots, wrapping
0x0038     FRAME          det     RO      0x0000_0009   see below
0x1000     TRIM           det     RW      undefined     1,024 words, see below
=========  =============  ======  ======  ============  =====================================

Unused bits read as zero and are ignored on writes. STATUS[0] is 1 while the
AHB domain sees the detector reset, over the edges given in section 8.1.

The fields of ERRORS are listed in the following table. Writing 1 to a bit
clears it. A bit that is set and cleared in the same cycle stays set.

=========  =================================================
Bits       ERRORS field
=========  =================================================
[3:0]      west strobe mismatch, strip 0 to 3
[7:4]      east strobe mismatch, strip 0 to 3
[11:8]     event queue overflow, strip 0 to 3
[12]       frame lost, the pending count was full
=========  =================================================

A strobe mismatch sets its bits on the third clk_det edge after the earlier
of the two captures, a queue overflow on the sixth edge after the capture of
the completing row (the seventh for a row 15 winner), and a lost frame on the
second edge after the fall.

The fields of FRAME are listed in the following table.

=========  =================================================
Bits       FRAME field
=========  =================================================
[0]        closing flag
[1]        drain running
[2]        readout running, from the end of the drain to the last clear
[3]        clear sweep running
[7:4]      pending frames
=========  =================================================

The trim word of strip N, pixel p is at ``0x1000 + N x 0x400 + p x 4``.

8. Resets
=========

8.1 Detector reset
------------------

rst_det_n is asserted asynchronously. Its release passes a two-stage
synchronizer and then one more register stage, of which there is one beside
each strip partition and one for the rest of the detector domain. The whole
domain, the four partitions included, leaves reset on one edge. This is the
third rising edge of clk_det after rst_det_n rises, or the fourth when the
rise comes too close to the first edge for the synchronizer to take it. A
detector reset alone does the following:

- the row index, the windows, the event queues and the rebin pipelines are
  cleared, and events in flight are lost;
- NOISE_FLOOR, THRESHOLD0 to 3, ERRORS, DEAD_TIME and the pending count go to
  their reset values;
- a readout in progress stops, rdo_valid goes low at once and the partial
  frame is not finished, so the sink sees a frame without rdo_last;
- the clear sweep runs after the release (section 6.2);
- every trim word is undefined, because an event's trim read can be cut by
  the reset inside the SRAM's setup window. Software must write the trim table
  again before the next frame;
- an AHB access to a detector-domain register ends with ERROR while the AHB
  domain sees the reset, as given below.

The AHB domain sees the detector reset from the second rising edge of clk_ahb
after rst_det_n falls (the third when the fall comes too close to the first
edge for the synchronizer to take it) until the fourth edge after rst_det_n
rises (the fifth when the rise comes too close), and STATUS[0] is 1 exactly
over that interval. An access to a detector-domain register that is still
waiting after the edge that sets STATUS[0] ends with a two-cycle ERROR. One
that the detector domain did before rst_det_n fell can still end with OKAY if
hreadyout rises no later than that edge, and a read then returns the value
read before the reset. Every access to a detector-domain register whose
address phase is sampled after that edge, up to and including the clk_ahb
edge that clears STATUS[0], ends with a two-cycle ERROR.

Row strobes and the shutter are ignored while the domain is in reset. The
matrix's row sequencer is reset by the same rst_det_n. Its first strobe after
the reset must come no earlier than 8 cycles after rst_det_n rises, so that
the block is out of reset whatever the synchronizer's timing, and it carries
row 0.

With test_mode high the pin bypasses the synchronizers and the release
stages, so the detector domain leaves reset, and STATUS[0] falls, when
rst_det_n rises. The first rising edge of clk_det after the rise can then
already take a slice, as row 0.

8.2 AHB reset
-------------

rst_ahb_n is asserted asynchronously and released through a two-stage
synchronizer. The AHB domain leaves reset on the second rising edge of
clk_ahb after rst_ahb_n rises, and a transfer may be presented in the cycle
after that edge. While the domain is in reset hreadyout is high, hresp is low
and no transfer is taken. An AHB reset alone clears the slave and the AHB
side of the bridge at once. The detector domain sees the reset from the
second rising edge of clk_det after rst_ahb_n falls (the third when the fall
comes too close to the first edge) until the fourth edge after rst_ahb_n
rises (the fifth when the rise comes too close), and its side of the bridge
is held clear over that interval. The detector domain, its registers, the
histograms and the readout go on unchanged.

A detector-domain write that was crossing when rst_ahb_n fell is done
completely if the detector domain took it no later than the first edge on
which it sees the reset, and not at all otherwise. A register write is taken
on the clk_det edge that writes the register, and a trim write one edge after
the register block issues it to the trim table.

The detector domain does not need clk_ahb, and frames are counted and read
out with it stopped.

8.3 Both domains
----------------

Each side of the bridge is held clear while its own domain is in reset and
while its domain sees the other domain's reset (sections 8.1 and 8.2), so a
reset of one domain never leaves a request half done. Each reset must be held
low for at least 4 cycles of clk_ahb (90 ns), and for at least 4 cycles of
clk_det if that clock is the slower. Both may be asserted and released in any
order.

9. Shared resources
===================

Where two requests can meet on one resource, the outcome is given in the
following table.

=====================================  =====================================================
Requests                               Outcome
=====================================  =====================================================
trim port 0, event and AHB access      the event is served, the AHB access waits a cycle
histogram ports, events and readout    cannot meet while the matrix scans as section 3.1
                                       requires (section 4.2)
histogram ports, events and sweep      cannot meet, because no row is counted during the
                                       sweep
strobe mismatch at a boundary          edge event lost, never counted twice (section 3.3)
configuration access, during drain     waits until the drain ends, then done
configuration access, shutter high     ERROR, no effect
configuration access, during readout   done at once, since acquisition is idle
shutter fall, flag already set         pending frame, read out as an all-zero frame
ERRORS bit, set and cleared together   stays set
=====================================  =====================================================
