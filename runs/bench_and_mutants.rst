.. ============================================================================
.. bench_and_mutants.rst
.. Bench misses and mutant survivors
.. ============================================================================

=====================================
Bench and mutant runs
=====================================

1. Reset edge
=============

The first complete bench failed test=resets after a single minimum-length
reset from a zero start::

    BENCH FAIL 235924 ns edge 21232: histogram write of u_hist2 word 340
    data 00010001 matches no counted event

Every event landed one row high. The partition's row index (reset to 15), its
window and its event register sit behind strobe-gated clocks, and with no
falling edge on the reset net their asynchronous reset never acted, so the
first strobe came out as row 1. The partition's clock gates now also open
while rst_det_n is low (commit a514a44), and all ten runs pass.

2. Mutants
==========

The results at the top level are given in the following table.

================================  ===========  =============  ==========
Bench                             General      Control        Survivors
================================  ===========  =============  ==========
commit 58f88c4                    28 of 30     17 of 20       5
commit 45229da                    28 of 30     19 of 20       1
commit 69277c1                    29 of 30     19 of 20       2
================================  ===========  =============  ==========

Four survivors got better tests: test mode's reset bypass, energy-exact bins
from per-pixel trims, strobes paused past the drain, and detector-domain wait
states. The one left, the clock-gate enable of u_rebin3's readout commands,
changes only u_hist3's address pins while its port is idle, which no port can
show. The partition level's own draw is listed in section 3.

The draw at commit 69277c1, with the shutter stations as separate instances,
kept that survivor and added one: the first shutter station of strip 2 left
without its reset. That register is reloaded from the shutter on the first
edge after the reset ends and reaches the partition one edge later, while
the interface specification allows the first strobe only 8 cycles after the
reset, so the stale value is never captured with a row. No test can show it
within the specification, and none was added.

3. Partition mutants
====================

The partition's own draw (signoff run signoff/csc_strip.toml --only mutants,
all four copies tested where they stand) failed in the first CI run at
commit ed1ba6b, with 21 of 30 caught in the general draw. Most survivors sat
in the corner sums and their select, which the bench saw only through bins.
With the energy-exact bins of commit 45229da the draw passes: 28 of 30 in
general and 19 of 20 in control logic.

Three survivors remained. Two were the least significant bit of the
compares of a pixel with the pixels below it, which show only on equal or
adjacent values. A near-tie sweep in test=boundary (every column of every
strip, one lit neighbour in each direction at one below, equal and one above,
3,072 cases) now catches both: 30 of 30 in general (2 proved equivalent) and
19 of 20 in control logic (2 proved equivalent).

The one left, u_queue.evt_valid without its reset, reloads from the reset
queue on the first clock edge of a reset, which lasts at least 8 detector
cycles. Before that edge a stale 1 can give one trim read whose data no
register takes, since the rebin valid bits are held in reset. This was read
from the RTL, not proved.
