Sign-off of the sources
=======================

``signoff run --only lock,design,bench,mutants,coverage`` was run at both
levels, with the twelve bench runs, on the RTL as it stood during the pipelining
of 04-rtl-pipelining (after the transport stage, before commit 02abddc).

::

   plane  PASS bench 15 of 15, PASS coverage 3 of 3, PASS mutants 2 of 2
   slice  PASS bench 16 of 16, PASS coverage 3 of 3, PASS mutants 2 of 2
   bench_cycles_per_cell=8.882 bench_latency_cycles=40
   bench_plane0_share_pct=25.18 plane1 25.06 plane2 24.93 plane3 24.84

Both mutant draws passed their bars, but six mutants survived at the plane and
five at the slice. At a window of 4 a plane crosspoint never holds two cells, so
the plane outputs' longest-queue rule is not reached from the slice bench (plane
survivors in plane_output). The others concern the MBIST engine's address order,
bank and egress reset behaviour, a counter's high bits, the reset synchronizer's
first stage and the sticky aborted status. Each survivor gets a better test,
described in the next section.

The bench takes about 4 minutes to build and 10 seconds to run its twelve
runs. The throughput window was lengthened from 3,000 to 12,000 cycles after
the figure swung between 9.09 and 10.68 cycles a cell with the seed alone.

Better tests for the survivors
------------------------------

A bench of the plane alone (an extra bench of the plane level, five runs under
one second) puts two cells into one crosspoint, which the slice never does, and
checks the longest-queue rule on every output. The slice bench now checks the
exact in_ready timing after each reset release, more same-cycle configuration
pairs and counters past bit 11 within its twelve runs (18.6 s in all). The plane
bench also holds the MBIST run to the 6,146 cycles that the engine's timing
gives.

::

   plane  mutants  all 29 of 30, control 18 of 20   (round 2)
          survivor 90: rtl/xpoint_bank.v:35 u_bank0.rst_n stuck at 1 (u_bank7.ram_write_enable)
          survivor 95: rtl/plane_output.v:180 u_out6.start stuck at 1 (u_out6.read_input)
   slice  mutants  all 29 of 30 (4 proved equivalent), control 19 of 20 (2 equivalent)
          survivor 1:  rtl/mbist_engine.v:91 u_plane0.u_mbist.done inverted
          survivor 99: rtl/egress_port.v u_egress4.cur_beat not reset

The four that are left change nothing that the specification states at a port:

- 90 makes one extra bank write during the first reset cycle, to a word that is
  written again before any read.
- 95 changes xcredit_src only while xcredit_valid is low, where its value is not
  specified.
- Slice 1 makes plane 0's done toggle during a test. The AND of the four planes'
  done hides this at the slice, and the plane bench catches it at the plane
  level.
- 99 removes a reset that the load of each cell makes redundant.

They stay listed as weaknesses of the benches. At a release only the design's
own bench counts, and it catches 86.7% (all) and 90.0% (control) of the plane's
draw.

Draw after the egress read changes
----------------------------------

The read credits, the two-entry skid and the read merge (commits 903e97e and
5eb8d95) changed the slice's draw. One new survivor sat in the new logic. The
read register of egress port 3 kept loading its source field while both skid
entries were full. This returns the egress slot credit to the wrong flow, but
only when the output is held for three cycles or more at the end of a cell. The
bench's test=egress_stall now holds every output in bursts of 3 to 10 cycles
under mixed traffic. A window check after that phase, after test=workload and
after a core reset counts the cells each flow may take, and it catches the
mutant (commit f30c57b). The two that remain are survivor 1 above and the
unreset current beat of egress port 4 (now numbered 96).

::

   slice  mutants  all 29 of 30, control 19 of 20   (commit f30c57b)
          survivor 1:  rtl/mbist_engine.v:94 u_plane0.u_mbist.done inverted
          survivor 96: rtl/egress_port.v:307 u_egress4.local_rst_n stuck at 1 (u_egress4.cur_beat)
