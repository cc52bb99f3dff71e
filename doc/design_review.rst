.. ============================================================================
.. design_review.rst
.. Failing cases found in the plan and their cover
.. ============================================================================

============================
Selenite-CSC design review
============================

The following table holds the failing cases found in the plan. The DR rows
come from the design review of the plan, the EC rows from the review of
the plan for spare cells and a metal-only change, and the SR rows are the
project's own findings. Each row gives the fix now in the Selenite-CSC plan, or the
reason for none, and the testbench run or flow run that covers it. A row
stays open until its test or run has passed.

Every status is that of run 35, make signoff from a clean checkout for
release 1.2, unless a row names another run. The rows from SR-30 to
SR-34 are from run 37 and the rows from SR-35 on from runs 37 to 40, each
a make signoff of the head at its time. Each of their sign-offs ran the
bench's twelve runs on the RTL and on both levels' netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 29 20 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - The shutter drops for 3 cycles. Rows captured after it comes back
       form events that land during the readout, so the next frame's counts
       are added to this one or meet a clear on port 0. Waiting until no
       event is in flight may never end under steady traffic.
     - serious
     - The registered fall sets a closing flag, the partitions get the
       registered pin and'ed with 'not closing' until the readout's last
       clear, the readout starts after a fixed drain of 32 cycles, and those
       row slots count as dead time (plan, section 4.4).
     - test=frames, with shutter-low pulses of 1, 3 and 8 cycles and a
       reopening during the readout
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-2
     - Events qualified by the shutter at the completing row. On opening, a
       row captured while closed is counted, and on closing the last open
       row is dropped.
     - serious
     - Each captured row keeps its own shutter bit, and an event forms only
       when the winner's row has the bit high (plan, section 3.2).
     - test=shutter, sweeping the shutter edges over a row slot with
       winners in the first and last rows of a frame, in all four strips
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-3
     - Row 15 evaluated at the next row 0. A lone row 15 event lands 22
       cycles after its completing capture, and is lost when the shutter
       falls or the matrix pauses in between.
     - serious
     - Row 15 is evaluated one cycle after row 14 with a zero row below, and
       its write takes edge 14 (plan, sections 3.2 and 4.2).
     - test=latency, lone events in rows 0 and 15 and columns 0, 7, 8
       and 15 of every strip, 13 cycles for rows 0 to 14 and 14 for row
       15, equal in all strips
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-4
     - Strip-major readout sends 256 beats in a row from one histogram,
       each needing two reads and two clears, so a frame takes 2,048 cycles
       instead of 1,024.
     - serious
     - Pixel-major order gives each histogram four cycles a beat (plan,
       section 4.5).
     - test=readout, no beat lost or repeated with rdo_ready toggling or
       held low, and test=workload, readout_cycles 1,024 with rdo_ready
       high
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-5
     - A detector reset alone in mid-frame restarts the row index but not
       the matrix, so every later pixel index is wrong, and the stream's
       receiver loses its beat count.
     - serious
     - rst_det_n also restarts the matrix scan (the Selenite-CSC interface
       specification, section 8.1), and rdo_last marks a frame's last beat.
     - test=resets, with rst_det_n alone in mid-frame and mid-readout
       and a correct frame after it, rdo_last checked in every run
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-6
     - Below 16 columns per cycle the second pass reaches the event
       register one edge later and takes the lone event past the bound.
     - moderate
     - The setting is 16 columns per cycle and no station is placed on the
       event path, so the bound holds without merging rebin stages (plan,
       section 4.2).
     - test=latency at 16 columns per cycle, the chosen setting, 13
       cycles for rows 0 to 14 and 14 for row 15 in every column
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-7
     - Strobes not in one cycle. A strip takes its neighbour's stale edge
       pixel and one photon at the boundary is counted as two winners.
     - moderate
     - Strobes are required in one cycle, each exchange carries the
       sender's strobe, and a mismatch sets a sticky ERRORS bit and
       suppresses events in that edge column (plan, section 3.1).
     - test=boundary, one strobe a cycle late at each boundary, no
       double count, the bit set and read over AHB-Lite
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-8
     - Top met4 straps over the SRAMs and partitions short or miss the
       macro rings, because met4 is blocked over 98% of each SRAM and over
       every partition.
     - moderate
     - Top met4 straps only over the top's own cells and channels, and met5
       joins the SRAM ring edges and partition straps by via4 (plan,
       section 7).
     - top sign-off's grid, routing, macros and lvs with the SRAMs and
       partitions connected
     - pass (run 35); LVS failed in runs 8 and 9 on the partition's cell
       in the top GDS until the top's stream took the kit's cells
       (SR-23)
   * - DR-9
     - The west SRAM row was sized without end slots. After three SRAMs and
       two 60 um gaps only about 71 um was left for the pin slots at both
       ends.
     - moderate
     - Outline 6,600 x 1,100 um with a west group of 2,289.3 um including
       60 um end slots, and the port 1 address pins counted in the channel
       budgets (plan, section 6).
     - the floorplan check in CI (SRAM gaps and end slots) and the top's
       global route
     - pass (CI; run 35: no overflowed gcell)
   * - DR-10
     - The bin rules disagree when the offsets reorder the thresholds
       (T0 = 471, T1 = 428, energy 435).
     - minor
     - One rule. No threshold reached means not counted, otherwise the
       highest k reached (the Selenite-CSC interface specification,
       section 5).
     - test=binning, with reordered effective thresholds in the bench
       and the model
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - DR-11
     - clk_ahb held to 0.33 ns setup uncertainty in shift mode, below the
       fabric's 0.67 ns.
     - minor
     - 0.67 ns on clk_ahb in every mode (plan, section 2.1).
     - the locked limits hold 0.67 ns on clk_ahb in every mode; sign-
       off's sdc check in shift mode
     - pass (run 35)
   * - SR-1
     - Outer strobe inputs tied to zero flag every row as a mismatch, so the
       matrix's first and last columns never count.
     - serious
     - The outer strobe inputs are looped back from the same partition's
       strobe outputs (plan, section 3.1).
     - test=boundary, the outermost columns count and set no mismatch
       bit
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-2
     - One late strobe. The flag that blocks the edge column lasts one slot
       only, so the photon can still be counted twice in the windows of the
       following slots that contain the row.
     - serious
     - The mismatch flag travels with the captured row and suppresses edge
       events in every window that contains it (plan, section 3.1).
     - test=boundary, strip 0's strobe late for row 5 with pixels 100
       and 90 across the boundary
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-3
     - The first strobe can come while the detector domain is still in
       reset and be lost, which shifts every later row index.
     - serious
     - The first strobe must come no earlier than 8 cycles after rst_det_n
       rises (the Selenite-CSC interface specification, section 8.1).
     - test=resets, with the first strobe 8 cycles after the release at
       four phases of clk_det
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-4
     - A shutter fall during a readout or the clear sweep had no frame of
       its own.
     - moderate
     - Pending falls are counted, and each gives one all-zero frame (plan,
       section 4.6).
     - test=pending, with the readout stalled by rdo_ready
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-5
     - A detector reset can cut an event's trim read inside the SRAM's
       setup window and corrupt the trim word.
     - moderate
     - Trims are undefined after a detector reset and must be written
       again (the Selenite-CSC interface specification, section 8.1).
     - test=resets, with the bench's SRAM model scrambling trims at the
       reset
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-6
     - The frame-end rule needs the matrix to strobe for two row slots
       after the fall. Events of a window completed later are dropped
       during the readout, but if the matrix pauses through a whole readout
       they can count into the next frame.
     - minor
     - No fix in the design. It is a requirement on the matrix (the
       Selenite-CSC interface specification, section 3.1).
     - no test
     - open, a requirement on the matrix
   * - SR-7
     - Below 16 columns per cycle, row 15 waits for both passes of row 14,
       so its last pass reaches the event register on edge 8 and its write
       lands on edge 16. Merging one rebin stage, as DR-6 assumed, leaves
       it on edge 15.
     - moderate
     - Closed by the choice of 16 columns per cycle, at which row 15 is
       not delayed (plan, sections 1 and 3.4).
     - test=latency at 16 columns per cycle
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-8
     - u_frame took the dead-time slot from the row_strobe[3] pin, which
       lies north of u_strip3 and could be reached only by a net across
       that partition. A trial global route of the top overflowed on it.
     - moderate
     - The slot is taken from u_strip3's east_strobe_out, with the
       unmasked shutter chain and strip 3's shutter held one cycle to match
       (plan, section 4.3).
     - test=frames (dead time exact), and the floorplan check's rule
       that row pins feed their partition only
     - pass (run 35; CI)
   * - SR-9
     - A single reset from a zero or random start left the partition's row
       index at 0 instead of 15, so the first strobe carried row 1 and every
       event counted one row high. Its registers behind strobe-gated clocks
       got no reset edge in simulation (test=resets failed at edge 21232).
     - serious
     - The partition's clock gates also open while reset is asserted, so
       those registers are cleared on clock edges and the window is flushed
       to zero rows (plan, section 3.3).
     - test=resets
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-10
     - Synthesis merges the four equal shutter station chains into one,
       since their registers have the same inputs, so one pair of flip-flops
       drives all four partitions' shutter pins across the whole strip.
       Latency stays at 4 edges in every strip, but the stations planned
       south of each partition do not exist.
     - moderate
     - Each station is an instance of csc_top_station of its own, which the
       hierarchical synthesis keeps, so each strip has a chain of two
       registers after the common pin register (plan, section 4.3).
     - check-targets (shutter chains apart), test=shutter
     - pass (run 35)
   * - SR-11
     - The scan stitch scripts left the RTL's tie and port buffer on a net
       still named scan_out[k], so the written netlist drove every scan_out
       twice and no chain shifted in simulation.
     - serious
     - The stitch scripts remove drivers that drive nothing and rename a net
       that survives.
     - check-scan on the final netlists
     - pass (run 35: the partition's 2 chains of 617 and the top's 9
       chains, eight of 279 or 280 top registers with their partition
       chains and clk_ahb's 86, shift through in 4,489 cycles)
   * - SR-12
     - From a random start, a reset synchronizer can already sit low, so
       its registers see no falling edge and clear only at the next clock
       edge. The bench judged rdo_valid and the first SRAM writes before
       that edge, so every gatesim run failed from two of the random starts.
     - moderate
     - The bench judges outputs from the first clock edge inside the
       power-up reset and drops SRAM writes registered up to that edge. A
       reset asserted later is judged at once, as before.
     - gatesim on both levels, all bench runs from random starts
     - pass (run 35: sign-off bench and gatesim at both levels)
   * - SR-13
     - The top's tree stage hung each SRAM clock pin on the nearest register
       leaf, and most of those leaves lay below clock gates of the rebin
       stages, so the SRAMs were clocked only when that stage was enabled.
       The clear sweep never ended on the final netlist, and equiv found
       every SRAM clock pin changed (run 8).
     - serious
     - Each SRAM clock pin gets a clkbuf_8 of its own, fed from the nearest
       leaf that reaches the trunk through buffers alone (plan, section
       8.1).
     - sign-off's gatesim, power and ir at the top
     - pass (run 35)
   * - SR-14
     - With the partitions flush with the north edge, each row pin lay on
       its partition pin, so the 516 row nets had no wire and no
       parasitics, and sign-off's parasitics check failed them (run 8).
     - minor
     - The partitions stand 2 um below the north edge (plan, section 6.1).
     - sign-off's parasitics at the top, the floorplan check
     - pass (run 35)
   * - SR-15
     - One synchronizer at the east end drove about 6 mm of reset net into
       every partition's rst_det_n, and inside u_strip0 that pin feeds the
       enable of the input clock gate, which is clocked ahead of the
       partition's registers by much of its insertion delay. Flat timing
       missed setup by 0.736 ns there, and top sign-off by 0.361 ns at
       u_strip0/rst_det_n (run 9).
     - serious
     - One release stage of equal depth on every branch: a station beside
       each partition's pin and one for the top's own logic, each clearing
       with the synchronizer and releasing one edge later, with the test
       bypass (plan, section 2.2). The whole domain leaves reset on the third
       edge, the first-strobe rule of 8 cycles still holds (interface
       specification, section 8.1). This changes the architecture's single
       balanced reset tree.
     - test=resets, test=resets_alone and test=resets_minimum; check-
       targets (a reset station for each partition); check-flat and top
       sign-off on the routed top
     - pass (run 35)
   * - SR-16
     - Sign-off's comparison of the RTL and the final netlist (equiv and
       rtl) failed on the 8 partition scan inputs, which the RTL ties to the
       scan_in ports and the stitch joins to the top's chains (run 9).
     - minor
     - The sign-off configuration holds u_strip*/scan_in* at 0 in the
       functional comparison, since the partition reads them only while
       scan_en is high.
     - sign-off's equiv and rtl at the top
     - pass (run 35)
   * - SR-17
     - The partition's a31oi_1 driving a net into u_queue, detoured by the
       detailed router in the congested south middle, reached 1.547 ns of
       slew and 42.35 fF against 1.492 ns and 40.29 fF (run 9).
     - minor
     - The ECO stage on the routed database upsizes the driver and routes
       only the changed nets again. Its extraction runs in sessions of its
       own, since OpenRCX rewrites the router's wires and the router then
       stopped on DRT-1010 (run 7). The congestion itself was not relieved
       at placement.
     - sign-off at the partition, recorded
     - pass (run 35: setup +0.117 ns, hold +0.057 ns, recorded from run
       35)
   * - SR-18
     - The top balanced each partition's clock pin on the latest register
       of its view (max_clock_tree_path) and on placement estimates of the
       trunk, which read the long wires slower than extraction. The west
       pair's port registers came 0.64 to 0.70 ns early at the slow corner
       (flat timing, run 9; ECO stage, run 12). Each trunk station also drove
       its taps and delay cells directly, at 0.5 ns of slew, and every
       group at the east end waited for the west end through delay cells of
       its own, so the mean latency was 8.05 ns and the 5% derate counted
       all of it between neighbouring groups.
     - moderate
     - Partition taps from the mean latency of the partition's port
       registers, set again by the ECO stage on extracted arrivals; a local
       buffer at each trunk station, with the delay that all its groups need
       shared ahead of it (plan, section 8.1).
     - the ECO stage's tap report; check-flat's port register offsets
     - pass (run 35: every port register within 0.201 ns of the flat
       mean against 0.300 ns)
   * - SR-19
     - The 516 row ports drove their partition pins with no top-level buffer
       (sign-off port_buffers, run 9).
     - minor
     - A band of six cell rows under the north edge holds a buf_2 for every
       row port straight below its pin; the port side of each row net is left
       untouched by every repair (plan, section 6.1).
     - sign-off's electrical (port_buffers) and parasitics at the top
     - pass (run 35)
   * - SR-20
     - Clock slew at the typical corner reached 497 ps at a lockup latch
       and over 150 ps at 20 pins, all sinks that the tree builder hung far
       from their buffer or on branch nets (run 9). clk_ahb's address and data
       gates came 0.8 ns before and 0.5 ns after its mean (port skew, run 12).
     - moderate
     - Far sinks, and every sink on a branch net, move to a clkbuf_8 of
       their own; clk_ahb's leaves are balanced to the latest (plan, section
       8.1).
     - sign-off's clocks at the top
     - pass (run 35: clock slew 134.4 ps at tt_025C_1v80, clk_det port
       skew 0.355 ns, clk_ahb 0.080 ns)
   * - SR-21
     - 2,330 slew and 71 capacitance pins over at the slow corner: one tie
       cell drove u_strip0's tied exchange inputs at 4.0 ns, and long nets
       and their antenna diodes were left at up to 3.4 ns (run 9). With the
       reset stations, test_mode, which case analysis holds at 0 and which
       buffer_ports and repair skip, crossed the die unbuffered at 5.3 ns
       (run 12).
     - moderate
     - A tie cell for every tied pin; repeaters every 1,000 um at placement
       and the tree; repair on global-route parasitics after the diodes;
       test_mode buffered with its case released during repair; the ECO
       stage on the extracted wires, which buffers every signal net within
       10% of the slew limit halfway along, because repair_design judges
       its fixes without wire on a routed database.
     - sign-off's electrical at the top
     - pass (run 35: no slew or capacitance miss)
   * - SR-22
     - Hold missed by 0.017 ns on 3 endpoints of the readout (run 9).
     - minor
     - Hold repair at the fast corner in the ECO stage, with 0.05 ns of
       margin at the top since run 17c.
     - sign-off's slack at the top
     - pass (run 35: hold +0.051 ns); +0.021 ns in run 32, on a register
       that the ECO stage had moved (SR-29)
   * - SR-23
     - The top's GDS broke ct.1_b, ct.4 and m1.4 at the keep-out's mcon
       obstruction and poly.2 in a2111oi_0, and the partition's cell
       differed from its own GDS, where the platform's and the kit's cell
       copies merged (run 9).
     - moderate
     - Keep-out obstructions on routing layers only; the top's stream takes
       the kit's cell GDS.
     - sign-off's drc and lvs at the top
     - pass (run 35)
   * - SR-24
     - One net into u_ahb broke the antenna rule on met1 after five rounds
       (ratio 5,066 against 4,513, run 9).
     - minor
     - Repeaters on long nets and the ECO stage's antenna rounds.
     - sign-off's antenna at the top
     - pass (run 35)
   * - SR-25
     - The trim word read over AHB leaves u_trim0 on the falling edge, and
       the placer put its read registers about 3 mm away, midway to
       u_registers: the half cycle missed by 0.76 ns at global route (run 12).
     - moderate
     - The read registers and their clock gate stand halfway up the gap
       east of their table (plan, section 9.2, trim bus).
     - global route and sign-off's slack at the top
     - pass (run 35)
   * - SR-26
     - The top's sign-off cannot pass while the partition's does not (its
       levels check reads the partition's report), and each level's
       passing run must stand in the record (run 9).
     - moderate
     - make signoff signs off the partition first and the top on its
       views; each level's passing run is recorded with signoff run
       --record.
     - sign-off's levels and record at the top; make signoff from a
       clean checkout
     - pass (run 35: make signoff from a clean checkout, both levels
       recorded, SIGNOFF PASS under the release bars at release 1.2)
   * - SR-27
     - The top's Liberty views put rdo_ready's data path 0.035 to 0.093 ns
       longer than the routed top at each corner, against 0.025 ns (hand-off
       check, run 24): the pin drives 793 um of wire (0.163 pF) to a
       long-wire buffer, u_readout/wire1983, that global placement's
       timing-driven repair put there, and buffer_ports then gave the port
       no buffer of its own. A view holds that wire only as a lumped pin
       capacitance.
     - minor
     - The place stage puts a buf_4 at each input pin whose net does not
       end at a buffer within 20 um of it, after global placement, as it
       does for the row ports. Holding the port nets through the place
       stage's own repair left rdo_ready as it was (run 26).
     - make handoff's check
     - pass (run 35: every figure within 0.003 ns, rdo_ready 0.001 ns)
   * - SR-28
     - No step of the flow made a late register earlier. With the pin
       buffers the tree changed, and two causes left registers late at the
       slow corner (make signoff, run 28): the tree stage's coarse delay
       cell (0.78 to 0.95 ns routed, taken above a 0.45 ns shortfall) left
       u_rebin2's stage-6 group 0.387 ns from the flat mean, and the branch
       clknet_2_2_0_clk_det_tap_2, routed round the SRAM row through the
       east end slot (0.639 pF), left u_west_trim_station/bus_out[25]
       0.577 ns from the port register mean against sign-off's 0.5 ns.
     - moderate
     - The coarse cell only above a 0.95 ns shortfall (commit 96812c2).
       The ECO stage moves a port register later than 0.40 ns, or a
       partition-facing one later than 0.25 ns, to the clock leaf within
       250 um that arrives nearest the mean, behind the same gate (commit
       bb0d3e6). The registers below the SRAM row get a clock tap of
       their own (south tap, commit a4018ef), which removes the branch.
     - sign-off's port skew; check-flat's port register offsets
     - pass (run 35: with the south tap the ECO stage moved no register,
       port skew 0.355 ns, every port register within 0.201 ns of the
       flat mean); the branch's detour of run 32 is gone
   * - SR-29
     - The ECO stage moved 23 late registers to an earlier clock leaf and
       then repaired hold with their new leaf connections still unrouted
       and without parasitics (EST-0027 in its log). Its repair ended at
       +0.050 ns, but after the route and extraction the stage read
       +0.021 ns at u_rebin3/energy6[4], one of the moved registers, and
       sign-off read the same (run 32).
     - minor
     - No fix in the ECO stage. With the south tap no register is moved
       (SR-28), and hold repair then sees every clock wire routed.
     - sign-off's slack at the top
     - pass (run 35: no register moved, hold +0.051 ns at sign-off); the
       repair's view of a moved register stays open
   * - SR-30
     - A NOISE_FLOOR write while the matrix pauses with the shutter low
       leaves the first counted window with rows floored by the old value:
       from 60 to 0 over rows of 50 and 40, every strip counted 8 events in
       row 7 (pixels 112 to 126), where the 50s of row 6 should have beaten
       them.
     - serious
     - The bottom row is floored again on every edge while the input
       register still holds its row, so it enters the centre row with the
       floor in force at the shift (plan, section 3.3).
     - test=binning: both directions and a write racing the shutter rise
     - pass (fails on commit 9cc254b; passes on the RTL and both
       netlists in run 37's sign-off)
   * - SR-31
     - rst_det_n falling inside a clk_ahb edge's setup window splits the
       AHB slave's waiting access: waiting and hresp low with hreadyout
       low, which no branch leaves before an AHB reset, or a second
       one-cycle ERROR on the next transfer.
     - serious
     - Each bridge half takes the other domain's reset through a
       csc_sync of its own clock (u_detector_state_ahb,
       u_ahb_state_det), and the read data and error lose their reset
       (plan, sections 2.2 and 4.8).
     - make check-bridge (tb/csc_bridge_tb.sv, a split sampling model of
       every register); test=resets_alone and test=resets_minimum
     - pass (fails on commit 9cc254b; passes at commit e1d3a07, seeds
       1 to 3)
   * - SR-32
     - rst_ahb_n falling inside a clk_det edge's setup window cuts
       register_write or trim_go between registers, so THRESHOLD2,
       NOISE_FLOOR or an ERRORS clear can be half written and a trim
       port's enable taken from a changing input.
     - serious
     - As SR-31, with the detector half cleared on a clk_det edge.
     - make check-bridge
     - pass (as SR-31)
   * - SR-33
     - With the other domain's reset seen two edges late (SR-31 and
       SR-32), an AHB reset raised hreadyout at once, the slave accepted
       the transfer that the master held on the bus, and the detector side
       took the old request with the new address: a THRESHOLD2 read became
       a write of THRESHOLD1 (unit bench, commit 4962780).
     - serious
     - The address phase is captured on its accept and copied to the
       payload on the edge that raises the request, and both directions'
       payload loads are gated by registered free flags that a reset clears
       (plan, section 4.8). The flags guard the load enables against
       opposite-going inputs at a reset's assertion, which no zero-delay
       test can show.
     - make check-bridge; test=resets_minimum with the next transfer held
     - pass (check-bridge fails on commit 4962780 and passes at
       e1d3a07; the bench case passes on both, since its master drives
       IDLE in reset as AHB-Lite requires); the free flags are not shown
       by any test
   * - SR-34
     - The flat check judged setup only at ss_100C_1v60 and hold only at
       ff_n40C_1v95, so hold at the slow corner and setup at the fast one
       were never judged across the partition boundary.
     - moderate
     - Each flat session judges both checks, through every partition's
       pins and every long bus.
     - check-flat; check-flat-hold-broken fails hold at both corners
     - pass (the check fails its broken input; run 37 missed hold by
       0.010 ns at ff and a port register by 0.043 ns past its bar, which
       SR-38 and SR-37 mend; run 39 passes)
   * - SR-35
     - The partition's Liberty views counted the input driver's delay into
       each input arc, and the top counts its own driver again: noise_floor[0]
       read 0.111 ns late for setup and early for hold at ss_100C_1v60
       (run 37).
     - moderate
     - The views are written without drivers, each input at the slew that
       the SDC's driver gives it on the routed net.
     - handoff-check, all three corners
     - pass (runs 38 and 39: within 0.001 ns at the partition)
   * - SR-36
     - The tree stage balances clock gates on placement estimates. The
       router took u_trim_port1's read gate feed round u_hist3, and its 32
       read registers were clocked 1.436 ns after the mean (run 37).
     - serious
     - The ECO stage takes delay cells out ahead of a clock gate whose
       registers are late on the extracted wires (plan, section 8.1).
     - sign-off's clocks group (port skew)
     - pass (run 39: 0.384 ns at most, against 0.5 ns)
   * - SR-37
     - The clk_ahb registers stand 2.3 mm west of their pin, so the pin
       drove the wire to the tree's root alone (489.3 fF, 2.111 ns of slew,
       run 37). A buffer at the pin that drives the tree's own net is moved
       to the tree's root by the tree builder (416.8 fF, run 38).
     - moderate
     - A clkbuf_16 beside the pin drives the wire to a root buffer at the
       registers' centroid, and only the root's net is given to the tree
       builder (plan, section 8.1).
     - sign-off's electrical group
     - pass (run 39: the port net and every clk_ahb pin within the limits)
   * - SR-38
     - A partition view's input checks carry no on-chip variation, which
       flat timing applies inside the partition: u_strip1's reset removal
       had 0.072 ns of hold slack on the view and -0.008 ns flat (run 38).
     - moderate
     - The flow's SDC raises the views' hold checks by 10%, so that its hold
       repair leaves the flat margin; sign-off reads the views unchanged.
     - check-flat at ff_n40C_1v95
     - pass (run 39: flat hold 0.000 ns; run 40: +0.046 ns)
   * - SR-39
     - repair_design on a routed database left u_hist2's dout1[7] at
       29.6 fF against the SRAM's 27.56 fF (run 38).
     - minor
     - The ECO stage puts a buf_4 beside each SRAM output over its limit.
     - sign-off's electrical group
     - pass (run 39: no SRAM output over its limit, none buffered)
   * - SR-40
     - The ECO's hold repair put a weak delay cell 330 um from u_trim1's
       addr1[1], and its antenna repair added 16 diodes: 1.873 ns of slew
       against 1.5 ns (run 39), and hold at +0.001 ns in the flow.
     - moderate
     - A second ECO round on the first one's result, without the tap step.
     - sign-off's electrical and slack groups, check-flat
     - pass (run 40: no slew miss, sign-off hold +0.046 ns, flat hold
       +0.046 ns)
   * - EC-1
     - A new bench run for counter saturation makes thirteen runs where the
       bench allows twelve under 40 s together, and filling a counter with
       events takes about 8.4 million cycles, repeated by gatesim and the
       mutants.
     - serious
     - The saturation case joins an existing run, with counters brought
       near 65,535 by the bench's SRAM model within the bench's rules.
     - sign-off's design, bench, gatesim and mutants groups under the
       ECO's configuration
     - open, the change is not yet made
   * - EC-2
     - Spares made after global placement in the chains' scan flavour are
       taken by the scan stitch, and a dont_touch spare register stops the
       tree builder.
     - serious
     - The spares are made at the start of the tree stage, after the scan
       stitch and before the tree, with dont_touch on all but the
       registers (plan, section 8.4).
     - make signoff from a clean checkout: check-scan chain lengths, the
       tree stage, SIGNOFF PASS
     - open; in run 36 (trial) the chains kept their lengths, both tree
       stages completed and the partition passed sign-off
   * - EC-3
     - The ECO's long pulse nets need antenna diodes and hold delay cells,
       which the flow's antenna and timing repair add as new cells, so
       base_layers fails.
     - serious
     - Each spare group holds two diodes and two hold delay cells; the ECO
       calls neither repair, and a new register takes its clock from a
       nearby leaf and its reset from the detector reset net behind the
       release stations (plan, section 8.4).
     - the ECO's [frozen] base_layers, antenna, slack and crossings checks
     - open, the change is not yet made
   * - EC-4
     - make signoff, the own checks, hand-off and bus table read the top's
       final database and the base's chain report, so they would judge the
       base release, or the ECO would overwrite its [frozen] start.
     - serious
     - The ECO writes its results apart, and make signoff points sign-off,
       the checks, hand-off and the bus table at them.
     - make signoff of the ECO's release and its run record
     - open, the change is not yet made
   * - EC-5
     - RTL written before the specification's trailing latency and the
       model, against the rule that specification and model come first and
       the bench is written from the specification by another author.
     - serious
     - The route and stations are worked out in the plan first, then the
       specification (latency per strip), the model and the RTL; the bench
       case is written by someone other than the RTL's author.
     - this row, and the bench case on the patched RTL and the changed
       netlist
     - open, the change is not yet made
