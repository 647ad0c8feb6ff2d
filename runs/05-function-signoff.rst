Sign-off of the sources
=======================

``signoff run --only lock,design,bench,mutants,coverage`` at both levels, with the
twelve bench runs, on the RTL as it stood during the pipelining of
04-rtl-pipelining (after the transport stage, before commit 02abddc).

::

   plane  PASS bench 15 of 15, PASS coverage 3 of 3, PASS mutants 2 of 2
   slice  PASS bench 16 of 16, PASS coverage 3 of 3, PASS mutants 2 of 2
   bench_cycles_per_cell=8.882 bench_latency_cycles=40
   bench_plane0_share_pct=25.18 plane1 25.06 plane2 24.93 plane3 24.84

Both mutant draws passed their bars, but six mutants survived at the plane
and five at the slice. At a window of 4 a plane crosspoint never holds two
cells, so the plane outputs' longest-queue rule is not reached from the slice
bench (plane survivors in plane_output). The others concern the MBIST engine's
address order, bank and egress reset behaviour, a counter's high bits, the
reset synchronizer's first stage and the sticky aborted status. Each survivor
gets a better test; see the run that follows.

The bench takes about 4 minutes to build and 10 seconds to run its twelve
runs. The throughput window was lengthened from 3,000 to 12,000 cycles after
the figure swung between 9.09 and 10.68 cycles a cell with the seed alone.
