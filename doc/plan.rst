.. ============================================================================
.. plan.rst
.. Selenite-CSC specification, floorplan and budgets
.. ============================================================================

==================
Selenite-CSC plan
==================

1. Design
=========

Selenite-CSC (``csc_top``) is the digital periphery strip under the 64 x 16
pixel matrix of the CdTe readout ASIC. The matrix sends one row slice to each
of four strips every eighth detector cycle. Each strip partition finds the
local maxima of its pixels and sends at most one charge-summed event per
cycle. The top reads the pixel's trim word, scales the event's energy, sorts
it into one of four bins and counts it in a histogram SRAM. When the shutter
falls, the histograms are read and cleared onto a 64-bit stream. What is seen
at the ports and registers is given in the Selenite-CSC interface
specification, and this document does not repeat it.

The design has two levels. The partition ``csc_strip`` is hardened once and
placed four times (u_strip0 to u_strip3), all in orientation R0. The top
``csc_top`` holds the four partitions, the six SRAMs and its own logic. Data
flows from north to south and then east. Row slices enter each partition at
its north edge, and events leave at its south edge into that strip's rebin
pipeline in the middle band. The rebin pipeline reads the trim table and the
histogram in the SRAM band below it. Readout data travels east to the stream
port, and configuration travels west from the AHB-Lite slave at the east end.

The sizes are listed in the following table. The measured counts are from
run 3, the placed run of both levels, with synthesis by ORFS. The top's
synthesized count includes its scan registers.

=========  ====================  ===========  ===========  ========  ========
Level      Instances             Planned      Synthesized  Placed    Ceiling
=========  ====================  ===========  ===========  ========  ========
csc_strip  u_strip0 to u_strip3  16,000 each  12,764 each  12,991    32,000
                                                           each
csc_top    one, own logic        9,000        11,839       13,621    18,000
total      all                   73,000       ..           65,600    none
=========  ====================  ===========  ===========  ========  ========

The ceilings are those of the specification's limits for each level. The
synthesized partition covers 81,798 um2 of cells and holds 1,234 registers
(run 3). Every SRAM is a csc_sram_512x32 wrapper around one
sky130_sram_2kbyte_1rw1r_32x512_8 macro (683.1 x 416.54 um, port 0 read and
write, port 1 read only, both ports on clk_det).

The parameter COLUMNS_PER_CYCLE of csc_strip sets how many of the 16 columns
are evaluated per cycle. Accepted values are 8 to 16, and it was to be set to
the value that brings the partition nearest 16,000 cells. It is set to 16.
This is the largest setting, and even there the partition synthesizes to
12,764 cells (run 3), so no smaller setting comes nearer. The throughput is
the same at every setting, because a row slot of 8 cycles leaves room for
two passes.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The clocks are listed in the following table. The names are used unchanged
in the constraints, the limits and the RTL.

=======  =======  ==================  =========  ======================
Clock    Port     func period         shift      Setup / hold
                                      period     uncertainty
=======  =======  ==================  =========  ======================
clk_det  clk_det  11.111 ns (90 MHz)  40.0 ns    0.33 / 0.05 ns
clk_ahb  clk_ahb  22.222 ns (45 MHz)  40.0 ns    0.67 / 0.05 ns
=======  =======  ==================  =========  ======================

The modes are ``func`` and ``shift``. In func, scan_en and test_mode are 0.
In shift, scan_en and test_mode are 1 and both clock pins carry the 25 MHz
tester clock. Each clock domain has its own scan chains, so no shift path
crosses between the domains. Timing is checked with 5% on-chip variation on
cells and nets at the slow and fast corners.

clk_det and clk_ahb are asynchronous, and the constraints declare them so.
This is safe because every signal between the domains passes through a
csc_sync or csc_reset_sync two-stage synchronizer, or is data of the
request and acknowledge bridge that is held stable for the whole handshake.

2.2 Resets
----------

Each domain has one active-low reset pin, and each pin is synchronized into
both domains. The four csc_reset_sync instances, and the two csc_sync
instances that carry each reset on to the other domain's half of the bridge,
sit in csc_top_resets at the east end and are listed in the following table.

====================  ==============  ====================  =======  ==============================
Instance              Cell            Input                 Clock    Output clears
====================  ==============  ====================  =======  ==============================
u_detector_reset      csc_reset_sync  rst_det_n             clk_det  the detector domain,
                                                                     partitions included, and the
                                                                     detector half of the bridge,
                                                                     through the stations
u_ahb_reset_det       csc_reset_sync  rst_ahb_n             clk_det  nothing but u_ahb_state_det
u_ahb_state_det       csc_sync        u_ahb_reset_det       clk_det  the detector half of the
                                                                     bridge
u_ahb_reset           csc_reset_sync  rst_ahb_n             clk_ahb  the AHB domain and the AHB
                                                                     half of the bridge
u_detector_reset_ahb  csc_reset_sync  rst_det_n             clk_ahb  nothing but
                                                                     u_detector_state_ahb
u_detector_state_ahb  csc_sync        u_detector_reset_ahb  clk_ahb  the AHB half of the bridge,
                                                                     and sets STATUS[0]
====================  ==============  ====================  =======  ==============================

A csc_reset_sync clears both of its stages asynchronously when its pin falls
and releases on the second rising edge of its receiving clock after the pin
rises. The two csc_sync instances have no reset. Each takes the output of the
csc_reset_sync before it as data, so it asserts and releases that reset two
edges of the same clock later, always on an edge of that clock. test_mode
bypasses all six, so that the tester drives the reset directly. The reset pins
reach nothing but the csc_reset_sync instances and the bypass, and the tester
holds them steady in shift, so their paths from the pins are not timed.
Recovery and removal are timed from each synchronizer's output.

Each half of the bridge is reset by the AND of its own domain's synchronized
reset and the output of the csc_sync that carries the other domain's reset
into its clock. Its own domain's reset clears it at once. The other domain's
reset clears and releases it on edges of its own clock, the clock on which
every register of its domain that reads that reset as data samples it, so
none of those registers sees it change between edges.

A detector reset clears the detector half (request synchronizer,
acknowledge, trim_busy and trim_go) at once, and the AHB half from the second
clk_ahb edge after rst_det_n falls until the fourth edge after it rises (the
third and fifth when the pin changes too close to the first edge). On the
edge that asserts it, bridge_request and the acknowledge synchronizer clear,
and a waiting access ends with a two-cycle ERROR unless its response was
taken on that edge or before. The detector side's read data and error
(bridge_read_data, bridge_error) have no reset and load only with a rising
acknowledge (section 4.8), so a detector reset never changes them under an
acknowledge that the AHB side is still taking, and such a read returns the
value read before the reset. detector_in_reset of the AHB
slave, which the access decode, the waiting access, STATUS[0] and the request
read, is the inverted output of u_detector_state_ahb. STATUS[0] is therefore
1 exactly while the detector reset holds the AHB half, and every access to a
detector-domain register whose address phase is sampled in that time,
including one sampled on the edge that clears STATUS[0], ends with ERROR.

An AHB reset clears the AHB half at once, and the detector half from the
second clk_det edge after rst_ahb_n falls until the fourth edge after it rises
(the third and fifth when too close). A crossing write is therefore taken
whole or dropped whole. A register write that the detector domain performs on
the edge that asserts the reset or earlier is done, and so is a trim write
whose trim_go was set before that edge. A trim_go set on that edge is cleared
before the trim port or its station can take it. The trim ports, the west trim
station and the registers that the write changes are reset by the detector
reset alone, so a write that has been taken always finishes. The request
payload keeps its value through the reset (section 4.8), also when the master
holds its next transfer on the bus while hreadyout rises with the reset.

The synchronized detector reset leaves the east end through one more
release stage, csc_top_reset_station, of equal depth on every branch. One
station (u_resets/u_detector_station) drives the top's own detector-domain
registers, and one beside each partition (u_reset_station0 to
u_reset_station3) drives that partition's rst_det_n pin from about 5 um away.
Each station clears asynchronously with the synchronizer and releases one
clk_det edge after it, so the top and all four partitions leave reset on the
same edge, the third after the pin rises. A station passes its input
straight through in test mode, as the synchronizer does. The long wire now
runs from the synchronizer to the stations, timed as a full-cycle recovery
path on the top's clock. Before the stations, the tree from the synchronizer
reached u_strip0's input clock gate, which is clocked ahead of the
partition's registers by much of its insertion delay, and missed setup by
0.736 ns in flat timing (run 9).
The partition takes the already synchronized reset on rst_det_n and has no
test_mode port, because the top applies the bypass ahead of it.

Each reset must be held low for at least 4 cycles of clk_ahb (88.9 ns, given
as 90 ns in the Selenite-CSC interface specification, section 8.3). The
csc_reset_sync instances, the bridge half of the pin's own domain and every
register with a reset are cleared asynchronously when the pin falls. A
csc_sync behind a csc_reset_sync takes the reset on at least one edge whatever
its length, because the csc_reset_sync holds it asserted until the second edge
of the same clock after the pin rises. The length is set by the other domain's
half, which must be cleared while the domain whose pin fell is still in reset.
Otherwise a released detector half could take a request that was waiting
before the reset and answer it with OKAY, or a released AHB half could raise a
request that the detector half is then cleared under. The AHB half is cleared
on the third clk_ahb edge after rst_det_n falls at the latest (66.7 ns), and
the detector half on the third clk_det edge after rst_ahb_n falls at the
latest (33.3 ns). Both come before the end of an 88.9 ns reset, and the domain
whose pin fell leaves reset only on the second or a later edge of its own
clock after the rise. At other clock ratios the same argument needs 4 cycles
of the slower clock. The partition registers that are flushed rather than
reset (section 3.3) get three clk_det edges with the reset still asserted from
the release path alone, the first two edges after the pin rises and the
release edge. The figure of 4 clk_ahb cycles (8 clk_det cycles) is the length
at which test=resets applies each reset alone, both together and in each cycle
of a crossing write, and those runs pass. A shorter reset is not tested.

3. Strip partition
==================

3.1 Window and exchange
-----------------------

The partition keeps a window of three rows by 18 columns of 8-bit pixels. The
16 own columns come from row_pixels. The two boundary columns come from the
neighbours. Each partition drives its edge pixels (columns 0 and 15) and its
strobe on the exchange outputs straight from its input registers, one cycle
after capture, so the neighbour takes them into its window on the same edge
as its own row.

At the ends of the matrix, the top ties the outer pixel inputs
(west_pixel_in of u_strip0, east_pixel_in of u_strip3) to zero. The outer
strobe inputs are looped back from the same partition's own strobe output
(west_strobe_out to west_strobe_in of u_strip0, and east_strobe_out to
east_strobe_in of u_strip3). The outer columns then see a matching strobe in
every slot and count normally.

The four row strobes must come in one cycle. When a neighbour's strobe does
not match the partition's own at capture, a mismatch flag for that side is
stored with the captured row and travels down the window with it. No event
is formed in that edge column (column 0 for the west side, column 15 for the
east side) in any window that contains a flagged row. A late strobe can
therefore lose an event at the boundary, but never count one twice. Each
mismatch also pulses west_mismatch or east_mismatch for the top's ERRORS
register.

3.2 Rows and events
-------------------

The row index counts strobes from the end of a detector reset, 0 to 15 and
around, and is captured with the row. It is reset to 15, so that the first
strobe carries row 0. Rows above row 0 and below row 15 read as zero. Row 15
is evaluated one cycle after row 14, with a zero row below it, so the capture
of row 15 completes two windows. The following row 0 slot evaluates nothing.

A pixel value at or below the noise floor counts as zero. A pixel is a winner
when it is above the floor and beats every neighbour in its 3x3
neighbourhood, strictly against a neighbour of lower global index and with
equality against one of higher global index. Across strips a west boundary
pixel has the lower global index and an east one the higher, so both
neighbours agree on every tie. The energy is the largest of the winner's four
2x2 corner sums of floored values (10 bits). No two winners are adjacent, so
a row holds at most eight, and rows 14 and 15 together also hold at most
eight. The queue is eight deep and sends one event per cycle, lowest column
first. A winner that finds the queue full is dropped and pulses
queue_overflow.

Each captured row keeps the shutter bit that came with it, and an event is
formed only when its winner's row was captured with the bit high.

3.3 Pipeline
------------

The partition's steps are listed edge by edge in the following table, counted
from the edge on which the input register captures the row that completes the
window.

====  ============================================================
Edge  Step
====  ============================================================
0     input register takes the row, strobe, row index and shutter bit
1     window shifts, the bottom row takes the incoming row and the
      boundary pixels from the neighbours with the noise floor applied,
      and the mismatch flags are stored
2     corner sums and 3x3 compares registered
3     winner flags and largest corner sum
4     queue load
5     event register (evt_valid, evt_pixel, evt_energy)
====  ============================================================

The corner sums and compares span 18 columns and fan out widely into winner
select, which is why they are registered on edge 2 before the select.

On a window shift the upper row (above) takes the centre row, and the centre
row takes the bottom row (below). The bottom row then keeps tracking the input
register. A flag, below_tracks_input, is set by a strobe shift and cleared by
reset and by the tail shift. While it is set, the bottom row takes the same
incoming row again on every clk_det edge until the next shift, floored with
the noise_floor then at the port. A row therefore moves into the centre row
floored with the value that the port held on the edge before that shift. The
tail shift loads a zero row and clears the flag, so the bottom row stays zero
until the next strobe.

A NOISE_FLOOR write is done only while the shutter sent to the strips is low.
The new value reaches strips 2 and 3 one clk_det edge after the register is
written and strips 0 and 1 two edges after, while a shutter that rises at the
earliest on the edge of the write reaches the strips' row capture three edges
later. No configuration write is done from the capture of a row with the
shutter high to the end of the drain that follows. Every row of a window
whose centre row was captured with the shutter high is therefore floored with
one value, the one in force when the window is evaluated, whenever the rows
were captured.

The input register, the window, the bottom row and the event register are
clocked through csc_clock_gate cells. The input register's gate is opened by
the row strobe, the window's (u_window_gate) by the window shift, the bottom
row's (u_below_gate) by the window shift and by below_tracks_input, and the
event register's by the queue pop. Each of these gates also opens while
rst_det_n is asserted. The registers behind them that have a reset are then
cleared on clock edges as well as by their asynchronous reset, whatever
state they start from, and the centre and upper rows, which have no reset of
their own, are flushed to zero rows by the cleared bottom row. The input
pixels have no reset and take row_pixels on every edge of the reset instead,
so the exchange pixel outputs are undefined until the first capture.

3.4 Fewer columns per cycle
---------------------------

With C columns per cycle below 16, a row is evaluated in ceil(16 / C) passes,
which is two for every accepted value below 16. Pass k evaluates columns
k x C to the lesser of (k + 1) x C - 1 and 15. Pass k reaches the event
register k edges later than pass 0, and row 15 starts only after row 14's
last pass, so its last pass comes two edges later than at 16 columns. Such a
setting would have to take two edges out of the rebin pipeline (section
4.2). The design uses 16 columns, where neither effect arises.

4. Top
======

4.1 Rebin pipeline
------------------

Each strip has its own rebin pipeline, placed in the middle band between its
partition and its SRAMs. Its steps are listed in the following table,
continuing the edge count of section 3.3.

====  ============================================================
Edge  Step
====  ============================================================
5     partition's event register drives the trim address directly
6     trim read (the trim SRAM takes the address)
7     trim word register
8     scaled energy (product) and effective thresholds
9     bin and histogram read address
10    histogram read on port 1
11    read data register
12    increment, saturate, write data register
13    write taken on port 0
14    write of a row 15 event
====  ============================================================

Edge 14 is not a stage. It is where a row 15 event lands, one edge after the
row 14 events that its own capture completed. The rebin stages are clocked
through csc_clock_gate cells opened by their valid bits.

4.2 Latency
-----------

A lone event's histogram write must land at most 14 cycles after the capture
of the row that completes its window, equally in all strips. The completing
row is the row below for rows 0 to 14 and row 15 itself for row 15. The
edges at 16 columns are listed in the following table, with the figures of
test=latency, which places lone events in rows 0 and 15 and columns 0, 7, 8
and 15 of every strip.

================  ==============  =====  ======================
Case              Event register  Write  test=latency
================  ==============  =====  ======================
rows 0 to 14      5               13     13 in every strip
row 15            6               14     14 in every strip
================  ==============  =====  ======================

The column does not change the latency. The testbench reports the largest
latency that it sees as bench_max_event_latency, which the limits hold to 14,
and test=latency reports 14. No station is placed on the event path. A
setting below 16 would put the last pass of row 15 on edge 8 and its write on
edge 16, so it would need two rebin stages merged (for example the product
with the bin, and the read data register with the increment).

4.3 Shutter path
----------------

The shutter pin is registered at the east end on edge 1. The registered pin
is and'ed with 'not closing' and feeds four equal chains, one per strip, of
two station registers (edges 2 and 3). The second register of each chain
sits south of its partition. Each partition's input register captures the
shutter with the row on edge 4, so all four strips see a change in the same
cycle, 4 edges after the pin is first sampled. test=shutter measures 4.

Dead time is counted from u_strip3's east_strobe_out, which follows that
partition's capture by one cycle. The row_strobe[3] pin lies north of
u_strip3, and no top net crosses a partition, so the slot cannot be taken
from the pin at the east end. The unmasked registered pin runs through a
chain of two registers beside the shutter chain, and both its output and the
shutter sent to strip 3 are held one more cycle to line up with the strobe.
DEAD_TIME counts one for every slot in which strip 3 captured the pin high
with the mask set.

4.4 Closing a frame
-------------------

The edge that first samples the pin low after high (edge 1) is the fall. It
sets the closing flag on edge 2. While the flag is set, the shutter sent to
the partitions is low whatever the pin does. The readout starts after a drain
of 32 cycles counted from the flag, which ends on edge 34.

The drain of 32 cycles is long enough, as follows. The last row that can be
captured with its shutter bit high is captured on edge 3 at the latest,
because a capture from edge 4 on sees the fall. Its window is completed by
the next strobe, at most 8 cycles later (edge 11), and the first of its
events is written 13 edges after that (edge 24). The row holds at most eight
winners, and the queue sends one per cycle, so the last write lands by edge
31, inside the drain with three edges to spare. The argument needs the
matrix to strobe for two row slots after the fall, which the Selenite-CSC
interface specification, section 3.1, requires. Events that reach the rebin
pipeline after the drain are dropped.

4.5 Readout
-----------

The readout reads and clears the histograms pixel-major, pixel 0 to 255 and
within each pixel strip 0 to 3, 1,024 beats a frame. A beat holds one
pixel's four counters, which are two histogram words. Consecutive beats come
from the four histograms in turn, so each histogram has four cycles for the
two reads on port 1 and the two clears on port 0 of its beat. For a beat of
pixel p issued on edge X, the rebin pipeline uses its histogram as listed in
the following table.

=====  =================  =================
Edge   Port 1             Port 0
=====  =================  =================
X + 1  read {p, 0}        ..
X + 2  read {p, 1}        clear {p, 0}
X + 3  ..                 clear {p, 1}
=====  =================  =================

The engine at the east end issues one beat a cycle while it has credits. Its
commands drive the west pair (strips 0 and 1) directly and the east pair
(strips 2 and 3) through one delay register. The west pair's beats pass one
more data station on the way east, a 64-bit merge station for strips 0 and 1,
so every beat reaches the skid buffer in issue order, 6 edges after its
issue. The skid buffer holds 8 entries and is followed by the output
register. The engine holds 9 credits, one for each of these places, and a
credit returns 9 cycles after its issue, so the stream sends one beat a cycle
while rdo_ready is high. test=readout and test=workload measure 1,024 cycles
a frame (readout_cycles). The flag is cleared on the edge that writes the
readout's last clear.

4.6 Clear sweep and pending falls
---------------------------------

After a detector reset, the clear sweep writes zero to every word of the four
histograms on port 0, one word per histogram per cycle. It takes 512 cycles,
and the last writes of the east histograms land 3 cycles later. The closing
flag is held through the sweep.

A fall sampled while the flag is already set (during a drain, a readout or
the sweep) is counted as a pending frame, up to 15. When a readout ends with
frames pending, another drain and readout follow with the flag still set, so
each pending fall gives one all-zero frame.

4.7 Trim tables and histograms
------------------------------

The SRAM ports are assigned as in the following table.

=======  ====  =============================================  ================
SRAM     Port  Served                                         Address
=======  ====  =============================================  ================
u_trim0  0     strip 0 trim reads, AHB trim reads and writes  {0, pixel}
u_trim0  1     strip 1 trim reads                             {1, pixel}
u_trim1  0     strip 2 trim reads, AHB trim reads and writes  {0, pixel}
u_trim1  1     strip 3 trim reads                             {1, pixel}
u_histN  1     strip N event reads, readout reads             {pixel, bin[1]}
u_histN  0     strip N event writes, readout clears, sweep    {pixel, bin[1]}
=======  ====  =============================================  ================

AHB trim accesses for both strips of a pair use port 0, and an event's trim
read on that port has priority. In a histogram word, bin[0] selects the
16-bit half.

The read-modify-write of a histogram word takes 3 cycles (read on edge 10,
write on edge 13) and has no bypass, because it never meets itself. A word
belongs to one pixel, a pixel is evaluated once in a scan of 16 rows, and
strobes are at least 8 cycles apart, so two events of one word are at least
128 cycles apart. The events, the readout and the sweep never use a histogram
port in the same cycle while the matrix scans as the Selenite-CSC interface
specification, section 3.1, requires, because the last events of a frame are
written inside the drain and no row captured while the flag is set is
counted.

4.8 Configuration bus and bridge
--------------------------------

The AHB-Lite slave, the register block and the bridge sit at the east end.
Accesses to detector-domain registers and trims cross the bridge, which
synchronizes its request and acknowledge through csc_sync. NOISE_FLOOR,
THRESHOLD0 to 3 and the counting enable travel west from the register block
through station E, which feeds strips 2 and 3 and rebin pipelines 2 and 3,
and then station W, which feeds strips 0 and 1 and rebin pipelines 0 and 1.
A write therefore takes effect everywhere within 2 cycles, inside the 4
cycles that the Selenite-CSC interface specification, section 7.1, allows.

The AHB side captures an access's address and direction on its accept and
loads the request payload (bridge_address, bridge_write and
bridge_write_data) on the edge that raises the request. The detector side
loads the read data and error on the edge that raises the acknowledge. Both
loads are gated by a register that holds the inverted request
(request_free) or acknowledge (acknowledge_free) and that the bridge reset
clears, so no enable can rise while a handshake is up, even on the edge where
a reset clears it. No payload register has a reset, so a payload never
changes under a request or acknowledge that the other domain may still take.

A trim access goes to u_trim0 through one request station and to u_trim1
directly. Its read data returns from the local register beside each trim
table. The partitions' twelve status pulses come east to ERRORS through one
12-bit station.

5. Port budgets
===============

5.1 Partition ports
-------------------

Every budget counts from the mean clock arrival at the partition's
registers. The top drives each partition's clock pin early by that
partition's insertion delay (section 8), so the same budget holds in every
placement whatever the top's tree does. The setup uncertainty of 0.33 ns is
applied on top of these figures.

The partition's budgets in the functional mode (11.111 ns) are listed in the
following table.

==============  ====  ======  ==================================  ==================================================
Group           Dir   Budget  Ports                               Derivation
==============  ====  ======  ==================================  ==================================================
row slice       in    7.0     row_pixels[127:0], row_strobe       top pin budget 6.1 plus 0.9 for the top's input
                                                                  buffer and wire
control         in    4.0     shutter, noise_floor[7:0]           launched by top station registers south of the
                                                                  partition
exchange in     in    5.5     west_pixel_in[7:0],                 sender's internal 2.5 plus 3.0 of top wire for
                              west_strobe_in,                     the run of 760 um from u_strip1 to u_strip2
                              east_pixel_in[7:0],                 above the keep-out
                              east_strobe_in
exchange out    out   8.6     west_pixel_out[7:0],                leaves 11.111 - 8.6 = 2.5 inside the sender, from
                              west_strobe_out,                    its input register
                              east_pixel_out[7:0],
                              east_strobe_out
events          out   9.0     evt_valid, evt_pixel[7:0],          leaves 2.1 inside, the top's wire and the trim
                              evt_energy[9:0]                     SRAM's address setup take the rest
status          out   8.0     west_mismatch, east_mismatch,       leaves 3.1 inside, caught by the top's status
                              queue_overflow                      station
reset           in    5.0     rst_det_n                           the top's station beside the pin, which leaves
                                                                  about 5.5 for the partition's own buffers
scan enable     in    4.0     scan_en                             func, scan off
scan in         in    5.0     scan_in[1:0]                        func, scan off
scan out        out   5.0     scan_out[1:0]                       func, scan off
==============  ====  ======  ==================================  ==================================================

In shift mode (40 ns) the scan ports have 10.0 ns each way, which leaves
20 ns of the cycle for the top's wiring and lockup latch on both sides of the
partition. All other budgets are the same as in func.

The budgets suit the west and east copies alike. The exchange pins sit at
the same heights on the west and east edges, and every copy is the same
layout in R0, so each link is a straight horizontal wire from one copy's east
pins to the next copy's west pins. The two links across the channels are
far shorter than the one above the keep-out, and the budget is set by that
longest link. The outer exchange pins are tied or looped back right at the
partition's edge. The north and south pins face the same top logic in every
placement.

5.2 Top ports
-------------

The top's port budgets are listed in the following table (against the mean
clock arrival). The functional budgets of the row, shutter, readout and
AHB-Lite ports are the specification's limits. The scan and test budgets,
which the limits leave open, sit beside the readout pins and take the
readout's budget in func. The port constraints are read in both modes, so the
shift budgets are the functional ones, except that the scan and test pins get
10.0 ns each way.

=============  ====  ======  ======  ==============================  ======================  =====
Group          Dir   func    shift   Ports                           Driver or load          Edge
=============  ====  ======  ======  ==============================  ======================  =====
row slices     in    6.1     6.1     row_pixels, row_strobe          sky130_fd_sc_hd__buf_4  north
shutter        in    4.4     4.4     shutter                         sky130_fd_sc_hd__buf_4  east
readout in     in    4.4     4.4     rdo_ready                       sky130_fd_sc_hd__buf_4  east
readout out    out   4.4     4.4     rdo_data, rdo_valid, rdo_last   10 fF                   east
AHB-Lite in    in    10.0    10.0    hsel, haddr, htrans, hwrite,    sky130_fd_sc_hd__buf_4  east
                                     hsize, hwdata, hready
AHB-Lite out   out   10.0    10.0    hrdata, hreadyout, hresp        10 fF                   east
scan in        in    4.4     10.0    scan_en, scan_in[8:0]           sky130_fd_sc_hd__buf_4  east
scan out       out   4.4     10.0    scan_out[8:0]                   10 fF                   east
test           in    4.4     10.0    test_mode                       sky130_fd_sc_hd__buf_4  east
=============  ====  ======  ======  ==============================  ======================  =====

The clock and reset ports have a driver and no budget. The resets are
asynchronous (section 2.2).

6. Floorplan
============

6.1 Outline and keep-out
------------------------

The outline is 6,600 um wide and 1,100 um high (6:1), a die area of
7,260,000 um2, with the matrix along the north edge. The backside TSV field
keeps out 5% of it through all layers, a blockage at x 2,310 to 2,970 um and
y 275 to 825 um (centred 40% along from the west end, spanning the middle
half of the height). x is counted from the west edge and y from the south
edge.

The bands are given in the following table, from north to south.

=======  ===========  =====================================  ======================================
Band     Height       West of the keep-out                   East of the keep-out
=======  ===========  =====================================  ======================================
row      17.44 um     one input buffer per row port          one input buffer per row port
north    165.92 um    u_strip0, channel, u_strip1            u_strip2, channel, u_strip3, then the
                                                             AHB-Lite slave, registers and readout
                                                             end
middle   453.72 um    rebin 0 and 1, stations                rebin 2 and 3, stations, east-end logic
south    416.54 um    end slot, u_hist0, gap, u_trim0, gap,  end slot, u_hist2, gap, u_trim1, gap,
                      u_hist1, end slot                      u_hist3, end slot
bottom   46.38 um     port 0 wiring, trim bus                port 0 wiring
=======  ===========  =====================================  ======================================

The placed instances are listed in the following table, all in R0. The
partitions stand below a band of six cell rows along the north edge, which
holds one buf_2 for each of the 516 row ports straight below its pin, so
that every row port meets a top-level buffer and every row net has a wire
for extraction (run 8 found row nets without wire with the partitions flush,
and run 9 row ports without a buffer with the partitions 2 um below the
edge).

========  ==========  ===========  ============================
Instance  x (um)      y (um)       Size (um)
========  ==========  ===========  ============================
u_strip0  20.24       916.64       1,100.28 x 165.92
u_strip1  1,160.08    916.64       1,100.28 x 165.92
u_strip2  3,020.36    916.64       1,100.28 x 165.92
u_strip3  4,160.20    916.64       1,100.28 x 165.92
u_hist0   60.26       46.38        683.1 x 416.54
u_trim0   803.62      46.38        683.1 x 416.54
u_hist1   1,546.98    46.38        683.1 x 416.54
u_hist2   3,030.02    46.38        683.1 x 416.54
u_trim1   3,773.38    46.38        683.1 x 416.54
u_hist3   4,516.74    46.38        683.1 x 416.54
========  ==========  ===========  ============================

u_strip0 is moved 20.24 um in from the west edge, so that its tied-off
exchange pins can be routed. The channels between u_strip0 and u_strip1 and
between u_strip2 and u_strip3 are 39.56 um wide, and u_strip3 leaves
1,339.52 um at the east end for the east-end logic. The SRAMs keep gaps and
end slots of at least 60 um, which are held clear of logic by soft
blockages. The SRAM top edge (462.92 um) is placed at a multiple of 6.9 um
plus the inset of the LEF's met1 and met2 obstruction, so that the global
router's row of 6.9 um gcells above the SRAM keeps its whole vertical met2
capacity. The bottom channel is 46.38 um high, one gcell row more than the
first plan's 39.48 um, since it carries the trim bus to u_trim0 besides the
port 0 wiring and overflowed met3 at u_trim1's west end by one or two tracks
at 39.48 um (run 12).

6.2 Sizes
---------

The partition is 1,100.28 um wide, so that two copies and a channel fit west
of the keep-out. Its core is 1,089.28 um wide and is given as many rows of
2.72 um as hold its synthesized cell area and tap cells at the 50% starting
utilization, which is 57 rows (155.04 um). With a margin of two rows at the
north and south edges, the partition is 165.92 um high (run 37), inside the
outline of 1,100.28 x 168.64 um that the limits hold from the RTL freeze.

The outline is set by the SRAM row, not by the partitions. The west SRAM
group takes 3 x 683.1 + 2 x 60 + 2 x 60 = 2,289.3 um, and the keep-out starts
35% of the width from the west end, so the width W must be at least
2,289.3 / 0.35 = 6,541 um and the height W / 6 at least 1,090 um. The outline
of 6,600 x 1,100 um is the next round size. At this height a partition could
be up to 1,135 um wide and 493.5 um high (1,100 less a 150 um middle band, the
SRAM band and a 40 um bottom channel), which at 50% would hold 280,061 um2 of
cells. The measured 81,798 um2 (run 3) is far below that.

The partitions came out 169 um high rather than the 493.5 um allowed, so the
middle band between the SRAM tops and the partitions is 475 um rather than
the planned 150 um.

6.3 Pins
--------

The pin sides of both levels are listed in the following table.

=========  =====  ==========================================================
Level      Side   Pins
=========  =====  ==========================================================
csc_strip  north  row_pixels[127:0], row_strobe
csc_strip  west   west_pixel_in, west_strobe_in, west_pixel_out,
                  west_strobe_out, in the upper quarter
csc_strip  east   east_pixel_in, east_strobe_in, east_pixel_out,
                  east_strobe_out, at the same heights as the west pins
csc_strip  south  evt_valid, evt_pixel, evt_energy, shutter, noise_floor,
                  west_mismatch, east_mismatch, queue_overflow, clk_det,
                  rst_det_n, scan_en, scan_in[1:0], scan_out[1:0]
csc_top    north  row_pixels[511:0], row_strobe[3:0], strip N's pins above
                  u_stripN
csc_top    east   clk_det, rst_det_n, clk_ahb, rst_ahb_n, shutter, rdo_*,
                  AHB-Lite, scan_en, test_mode, scan_in[8:0], scan_out[8:0]
=========  =====  ==========================================================

The partitions lie entirely above y 825 um, so the exchange from u_strip1 to
u_strip2 runs straight above the keep-out. Each row pin feeds its own
partition only, which the floorplan check tests.

The SRAM's pin sides in R0, from its LEF, are listed in the following table.

=====  =====  =================================================
Side   Layer  Pins
=====  =====  =================================================
north  met4   dout1[31:0], clk1, addr1[0:1]
east   met3   addr1[2:6], csb1
south  met4   din0, dout0, wmask0, addr0[0:1], addr1[7:8]
west   met3   addr0[2:8], csb0, web0, clk0
..     met4   supply rings
=====  =====  =================================================

Port 1 data and clock face north to the rebin logic. The pins on the east,
south and west edges are reached through the gaps, the end slots and the
bottom channel.

6.4 Routing layers and feedthroughs
-----------------------------------

The partition routes on met1 to met4. The top routes signals on met1 to met4
and uses met5 for power only. Long horizontal runs use met3 and the vertical
jogs met4. No top net crosses a partition, so the partition has no
feedthroughs. Row slices drop straight from the north pins into the
partitions, the exchange runs through the channels and above the keep-out,
and every other top net stays in the middle band, the SRAM band, the bottom
channel and the east end.

7. Power
========

The grid is listed in the following table.

=========  =====  ========  ========  ========  ==================================
Level      Layer  Width     Pitch     Offset    Extent
=========  =====  ========  ========  ========  ==================================
both       met1   0.48 um   rows      ..        follow-pins
csc_strip  met4   1.6 um    55.2 um   13.8 um   full core height, the supply pins
csc_top    met4   1.6 um    27.14 um  13.57 um  over the top's own rows only
csc_top    met5   3.2 um    27.2 um   6.8 um    whole die, horizontal
=========  =====  ========  ========  ========  ==================================

met4 is blocked over 98% of each SRAM and over every partition, so the top
places met4 straps over its own rows only. The met5 straps join the SRAM
rings (vccd1, vssd1) and the partitions' met4 straps by via4. The met5 pitch
is well under the SRAM and partition heights, so every ring edge and every
partition strap gets vias, which the pdn stage checks. The supplies enter
through the TSV field. The feed points are the ends of the met5 straps at the
keep-out's east and west edges and the straps that pass above and below it,
46 points for VPWR and 48 for VGND. check_power_grid passes in the pdn stage
(run 3).

The static IR drop is limited to 3% of the 1.60 V supply per rail. The
drops of the two levels add, so the limit is shared as listed in the
following table.

=========  ======  ==============  ==============
Level      Share   At 1.60 V       Measured
=========  ======  ==============  ==============
csc_top    2.0%    32 mV           to be measured
csc_strip  1.0%    16 mV           to be measured
total      3.0%    48 mV           to be measured
=========  ======  ==============  ==============

No flow stage measures the IR drop yet. A probe on the placed top of run 3
estimated 0.68% on VPWR and 0.59% on VGND. It rests on default activity and
8 mW per SRAM, so it is an estimate. The measured figures will take the
activity of the sustained workload run.

8. Clock tree and scan
======================

8.1 Clock trees
---------------

clk_det enters at the east edge and runs west on a placed trunk of
clkbuf_16 stations along the middle band, detouring around the keep-out.
Each station drives only the next one and a local clkbuf_16, which feeds
the station's register tap, its gate tap for the clock gates near it, and
the partition tap nearest to it. The trunk's latency comes from its
stations, 0.7 to 0.8 ns each at the slow corner, so the west end is about
4.2 ns behind the east end, and the registers at the east end wait for the
west end through delay buffers. Delay that every group of a station needs
goes ahead of its local buffer, where the groups share it, and only the
remainder ahead of each tap and each clock gate. Every group reaches the
latest one at the slow corner, and each partition's clock pin that arrival
less the mean latency of the partition's port registers, which its timing
view sessions write (2.41 ns at ss_100C_1v60 and 0.89 ns at ff_n40C_1v95,
run 11). The ECO stage measures each partition's port registers against
the top's registers on the extracted wires and adds or removes a delay cell
at its tap until they are within 0.1 ns at the slow corner. It also takes
delay cells out ahead of a clock gate whose registers come out late on the
extracted wires, since the router can take a gate's feed far round an SRAM
(u_trim_port1's read gate, 1.4 ns late in run 37). A second ECO round on
the first one's result repairs what the first round's hold repair and
antenna diodes leave over the slew limit.

A sink that the tree builder hangs more than 200 um from its buffer moves to
a clkbuf_8 of its own at the centroid of its sinks, which keeps the clock
slew at every pin under sign-off's 150 ps at the typical corner. A net that
then drives clock buffers as well as sinks moves its near sinks too, so
that no register is clocked one buffer ahead of its neighbours. In the
partition, a leaf whose loads reach beyond 250 um to one side gives those
loads a clkbuf_8 of their own.

Each SRAM clock pin has a clkbuf_8 of its own, fed from the nearest leaf
of the register tree that reaches the trunk through buffers alone, so the
SRAMs are clocked one buffer after the registers and are never behind a
clock gate.

The placer puts clk_ahb's 47 registers (the AHB slave and its reset
synchronizers) about 2.3 mm west of the clk_ahb pin, above u_trim1 (runs 37
to 39). A clkbuf_16 beside the pin drives the wire to a root buffer at
their centroid, and clk_ahb's local tree hangs on that root. The tree
builder moves the driver of every net that it builds to its tree's root, so
the pin's buffer drives a net that the builder is not given.

8.2 Scan chains
---------------

Every register is a scan register. The chains are listed in the following
table (run 3).

=====  =======  =======================================================  ================
Chain  Clock    Contents                                                 Length
=====  =======  =======================================================  ================
0..7   clk_det  chain k runs through partition chain k mod 2 of          278 or 279 top
                u_stripN (N = k / 2 rounded down) and a share of the     registers plus
                top's clk_det registers                                  617
8      clk_ahb  the top's clk_ahb registers                              86
=====  =======  =======================================================  ================

Each partition has two chains of 617 registers on scan_in[1:0] and
scan_out[1:0]. A lockup latch is placed wherever a chain leaves a partition
or a clock tree, 16 in all. No chain ends on a synchronizer's first stage, so
that the first stage drives only its second stage and a short scan
connection, and keeps its full cycle to resolve.

8.3 Clock gates
---------------

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind csc_clock_gate, with
scan_en on the test enable. The partition's gates open for the row strobe,
the window shift, the bottom row's refresh (the window shift or
below_tracks_input) and the queue pop, and while reset is asserted (section
3.3). The rebin stages are gated by their valid bits.

8.4 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a later
functional change can be made by the metal layers alone. A metal-only change
can add no cell, so each group holds every cell that a small change and its
repair need. The content of one group is listed in the following table.

===============================  =====  =================================================
Cell (sky130_fd_sc_hd)           Count  Use
===============================  =====  =================================================
sdfrtp_1                         2      registers with reset, in the chains' scan flavour
nand2_2, nor2_2                  2, 2   two-input logic
nand4_1, nor4_1                  2, 1   wide compares, a 16-bit one in five cells
inv_2                            2      inversion
mux2_1, xor2_1                   1, 1   select and compare
a21oi_1, o21ai_1                 1, 1   and-or and or-and logic
buf_8                            2      long hops between groups
clkbuf_4                         1      a new register's clock from a nearby leaf
dlygate4sd3_1                    2      hold delay on a new short path
diode_2                          2      antenna protection of a new long net
conb_1                           1      the group's tie cell
===============================  =====  =================================================

A group has 23 cells and 210.2 um2 of cell area. Every input is tied low to
the group's own tie cell, so that the registers are held in reset and no
input floats, and every output is left open. A change reconnects the pins
it uses and leaves the rest on the tie.

The groups are placed as listed in the following table, with the figures
of both levels' tree stages in run 36.

=========  ======  =================================================  ======  =====================  ======  =====
Level      Groups  Placement                                          Cells   Share of placed cells  Reach   Hops
=========  ======  =================================================  ======  =====================  ======  =====
csc_strip  8       the middle of the core, one in each eighth of its  184     1.40% (1.79% of area)  160 um  ..
                   width, 136 um apart
csc_top    20      ten columns 660 um apart; west of the partitions'  460     2.96% (about 1.9% of   650 um  1 mm
                   east end one in the middle band, or in the lane                the final cells)
                   above the keep-out, and one below the SRAM row;
                   two in each column of the east block
=========  ======  =================================================  ======  =====================  ======  =====

The number of groups follows from their reach rather than from a share. In
the partition, a group within 160 um of every register keeps a change local
to one group. The top's registers lie along 6.6 mm, and a pulse from the
west end must reach the AHB-Lite slave at the east end in hops of at most
1 mm from group to group, round the keep-out and the macros, with a buf_8
and, where the cycle needs it, a register of the group on each hop. Below
the SRAM row, where the SRAM port registers stand, a second row of groups
keeps them within reach. This comes to 1.4% of the partition's cells and
about 2% of the top's.

The groups are made at the start of the tree stage, after the scan stitch
of the place stage and before the tree is built. No chain therefore takes a
spare register, and no spare register is a sink of the tree, since their
clock pins are tied. The combinational cells, the tie cells and the tie
nets are dont_touch, so that no repair removes, resizes or buffers them.
The spare registers stay free, because a dont_touch register stops the tree
builder, and no repair touches them, since they start and end no timed path.
The partition's starting utilization is 53.74% without the groups and
54.72% with them (run 36).

check-spares measures the final database of each level. It fails when a
group lacks a cell, when a spare input has left its tie net or an output
drives a net, when a register lies farther than the reach from the nearest
group (Manhattan distance from the register's centre to the group's
centroid), or, at the top, when no chain of hops of at most 1 mm, each an L
clear of the macros and the keep-out, joins the westmost group to the
eastmost one.

9. Timing and bus plan
======================

9.1 Placed timing
-----------------

The placed timing of run 3 is listed in the following table. It uses ideal
clocks, estimated parasitics, 5% derates and an SRAM view that is typical
only and derated by 10%, so every figure is an estimate. The partition's hold
figure is taken before clock tree synthesis and hold repair.

=========  =======  ==========  =========  =========  ==========
Level      Clock    Setup WNS   Setup TNS  Hold WNS   Recovery
=========  =======  ==========  =========  =========  ==========
csc_strip  clk_det  +0.240 ns   0          -0.050 ns  ..
csc_top    clk_det  +0.243 ns   0          +0.166 ns  +2.514 ns
csc_top    clk_ahb  +7.379 ns   0          +0.085 ns  ..
=========  =======  ==========  =========  =========  ==========

The worst top path starts at u_trim0's dout0 on the SRAM's south edge.

9.2 Bus plan
------------

.. include:: bus_table.rst

9.3 Hand-off views
------------------

Each Liberty view is compared with the routed timing of its level at the
input setup and hold and the clock-to-output of chosen ports. A view may
differ by at most 25 ps, half the hold uncertainty of 50 ps, so that an
error in a view never uses more than half of the chip's hold margin.

10. Deviations from the first plan
==================================

The plan differs from its first version as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Deviation
     - Reason
   * - The partition has no test_mode port.
     - The top bypasses the detector reset synchronizer ahead of the
       partition, which receives the synchronized reset.
   * - The partition has three status outputs (west_mismatch, east_mismatch,
       queue_overflow).
     - ERRORS holds each strip's west mismatch, east mismatch and overflow
       (the Selenite-CSC interface specification, section 7.2). The top
       keeps the sticky bits, and the partition only pulses.
   * - The outer strobe inputs are looped back rather than tied to zero.
     - A tied strobe input would flag every row and suppress every event in
       the matrix's first and last columns.
   * - Trims are undefined after a detector reset.
     - An event's trim read cut by the reset inside the SRAM's setup window
       can corrupt the word.
   * - Pending falls give extra all-zero frames.
     - The stream then carries exactly one frame for every fall.
   * - Events after the drain are dropped.
     - They cannot meet the readout on a histogram port, and with the matrix
       scanning as required none arrives.
   * - The first strobe comes no earlier than 8 cycles after the detector
       reset rises.
     - Otherwise it can arrive while the block is still in reset and be
       lost, which shifts every later row index.
   * - Each reset reaches the other domain through its own csc_reset_sync
       and then a csc_sync, and each bridge half is reset by the AND of its
       own domain's synchronized reset and that csc_sync's output.
     - The csc_reset_sync takes a reset of any length and holds it until
       two edges after the pin rises, where a level passed through csc_sync
       alone can be missed. The csc_sync then asserts it on an edge of the
       half's own clock, because the registers of that half read it as
       data.
   * - The dead-time slot is taken from u_strip3's east_strobe_out.
     - The row_strobe[3] pin lies north of u_strip3, and a net from it to
       the east end would have crossed the partition.
   * - The partition's clock gates open while reset is asserted.
     - Registers behind strobe-gated clocks otherwise got no reset edge in
       simulation from a zero or random start, and the row index came out
       one high.
   * - The middle band is 475 um rather than 150 um.
     - The partitions came out 169 um high, and the outline is set by the
       SRAM row.
   * - The top's own logic is larger than planned (11,839 cells against
       9,000) and the partitions smaller (12,764 against 16,000), both
       synthesized in run 3.
     - The estimates came before the RTL. The top's count includes its
       scan registers, and the partition stays below its estimate even at
       16 columns per cycle, the largest setting.
