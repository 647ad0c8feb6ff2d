Cardamom-XBAR design review
===========================

The plan of the slice was reviewed before design work by reviewers who had no
part in it and worked from the requirements and the plan alone. They worked
ordinary traffic, limits, errors, mode changes and the budgets through it. Each
row below is a fault they showed, with its failing case. Rows R1 to R11 come
from that review. Rows C1 to C4 come from a second review of the revised plan,
and rows R12 to R16 from the review of the plan of release 1.1, which gates the
clocks throughout.
The fix of each row is part of *Cardamom-XBAR specification*, and the last
column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At W = 4 a plane with a free egress slot for a flow always has that
       crosspoint empty, so each selection was a tie and went to plane 0. A
       cell-level model gave plane shares of 67%, 26%, 6% and 1% at lane rate,
       which breaks the premise of a quarter of the traffic per plane for peak
       power.
     - high
     - A rotating pointer for each (port, output) breaks ties among the eligible
       planes of lowest occupancy.
     - ``test=workload`` (plane shares), ``test=latency`` (four cells of each
       flow in an idle slice, one on each plane), model/messages.m (two inputs
       to one output)
   * - R2
     - Sequence number and credits were taken at beat 0. A cell cut short by an
       early ``sop`` was dropped after taking them, its flow waited for that
       number for good, and the port froze after four such cells. An over-length
       cell could not be judged before its dispatch.
     - high
     - Commit in the cycle the eighth beat is accepted. Beats past the eighth
       without ``sop`` are discarded and counted apart from runts.
     - ``test=framing``, model/messages.m (discards, runts and extra beats),
       model/select_pipeline.m (commit only after the last beat)
   * - R3
     - With all planes disabled, or one ``out<j>_ready`` held low, blocked data
       filled the two-cell buffers and ``in*_ready`` stayed low. No
       configuration write could then reach the slice. One response waiting on a
       stalled egress port also held the only configuration server.
     - high
     - Head-of-line limit with a counted discard, discard of cells for a
       disabled port, a request register apart from the data buffer, and a
       response slot at each egress port that the server skips while full.
     - ``test=planes_off``, ``test=egress_stall``, ``test=config``
   * - R4
     - With plane 3 under the notch, a 23 um strip had to hold eight egress
       banks 28 um tall, the egress ports and at least 1,080 east-west wires,
       where about 788 M4 and M6 tracks were available. West of the notch the 32
       egress banks did not fit in one row.
     - high
     - New floorplan. No plane sits under the notch, a hub there holds the
       ports, configuration and test, and a spine carries two bank rows with
       routes on M6 over them.
     - first placement and slice floorplan rework runs (overflow map and
       macro legality of the placed top), floorplan check
   * - R5
     - The IR split gave the top 1.8%. With the bumps of one rail 100 um apart
       along a row and the banks alone at 1.46 W/mm2, a grid like the stock one
       drops well over that.
     - medium
     - Split of 2.0% for the top and 0.4% for the plane, M8 and M9 as
       meshes tied to every bump, and an IR estimate on the first floorplan.
       At the routed slice the egress banks' clock pins drew most of the
       top's power, so each bank's read and write clocks are gated by their
       enables.
     - IR estimate of the first placement run, ``signoff`` ``ir`` at both
       levels (runs 13-plane-bank-straps, 18-slice-signoff-gated-banks and
       19-slice-port-skew-and-pad-feeds), and the flat drop analysis of the
       slice with the planes' own cells (``make ir-flat-slice``)
   * - R6
     - A core reset during MBIST left the request from ``tck`` half done. The
       held request started the test again after the reset, or the aborted test
       did not report done.
     - medium
     - The ``clk`` side loads its last-seen copy of the request from the
       synchronizer during reset, and a core reset aborts the test with a sticky
       status in the TAP. The request is now a held level (C1).
     - ``test=mbist_reset``
   * - R7
     - MBIST entry waited for a drain that needed all ``out<j>_ready`` high,
       with all ports held closed, and a cell cut off during arrival did not
       free its credits.
     - medium
     - Ports close at their next cell boundary, the drain waits only for
       committed cells, and a drain limit releases the ports with a timeout.
     - ``test=mbist_stall``
   * - R8
     - Lane-rate traffic with uniform destinations loads each egress port to
       100%. With ``out*_ready`` paced at the lane rate the worst port reached
       only one cell per 12.5 cycles.
     - medium
     - The throughput and power runs hold ``out*_ready`` high, and the
       specification states that the PCS takes 64-bit bursts.
     - ``test=workload`` (``cycles_per_cell``)
   * - R9
     - The latency table counted 7 cycles to receive beats 1 to 7, which take
       about 9 cycles at 50 bits per cycle.
     - medium
     - Table corrected to count 9 cycles for beats 1 to 7.
     - ``test=latency`` (``latency_cycles``)
   * - R10
     - Cells grow 8 to 24% from the scan netlist to the routed design, so a
       plane sized from synthesis ends near 57 to 62% utilization. The 8,192
       ingress buffer flip-flops alone exceeded the top's cell area estimate.
     - medium
     - Plane sized from routed area (about 11,100 um2), top counted by cell type
       at the first synthesis.
     - first synthesis run (area by cell type), first placement and slice
       floorplan rework runs, floorplan check (plane utilization)
   * - R11
     - A window of 5 to 7 gave a fractional number of egress slots per plane
       (W/4).
     - low
     - ceil(W/4) slots per flow and plane, and at most W cells of a flow in
       flight.
     - ``test=workload`` at W = 4, model/messages.m (windows 2 and 3),
       model/select_pipeline.m (two egress slots per flow and plane)
   * - C1
     - The request crossed from ``tck`` as a toggle. A TAP reset cleared the
       toggle register, so it started a run when the register held 1 and did not
       abort a running test when it held 0.
     - medium
     - The start is a held level, which a TAP reset clears. A TAP reset thus
       aborts a run and cannot start one. The last-seen copy on the ``clk`` side
       is reloaded during a core reset.
     - ``test=reset_tap``, ``test=mbist_reset``
   * - C2
     - With its egress port stalled, a port's response slot stays full and its
       request register stays occupied. Further configuration requests then
       waited at the head of the buffer with no limit, and the ingress port
       froze.
     - high
     - The head-of-line limit also discards configuration requests waiting in
       the buffer.
     - ``test=egress_stall``
   * - C3
     - MBIST could start while a committed cell was still on its way from the
       dispatcher to a plane, and that cell would meet banks under test.
     - high
     - The test starts only when all ports are closed to new commits and the
       crosspoint and egress slot credits of all ports are at rest.
     - ``test=mbist`` (cells committed before the close and delivered in the
       drain), ``test=mbist_stall``
   * - C4
     - The head-of-line limit discarded cells waiting in the closed ports during
       a long drain or test, which MBIST promises to keep.
     - medium
     - The head timers hold their counts while MBIST holds the ports closed.
     - ``test=mbist`` (cells that wait out the test under a short limit)
   * - R12
     - Gates inferred by synthesis sit outside the ``clock_gate`` wrapper, and
       nothing connects their test enable. A 10-bit descriptor of crosspoint
       (3, 5) behind a gate with its test enable tied low gets no shift clock
       while its functional enable is 0, and its chain stalls.
     - high
     - Every gate is written in the RTL through ``clock_gate``, one for each
       enable, with ``scan_en`` on its test enable. Synthesis infers none.
     - ``make clock-gates-plane clock-gates-slice`` (every ICG inside the
       wrapper, its test enable on ``scan_en`` or, at a memory alone, tied low;
       seen to fail on tests/cases/clock_gates_bad.v), scan shift through every
       chain, the sign-off's equivalence; run 26 (plane)
   * - R13
     - Loading a pipeline stage only with valid data leaves its ``sop`` unknown
       after reset until the first cell arrives, and after a core reset in
       mid-traffic a stale ``sop`` can read 1 beside a low valid.
     - medium
     - Valid, ``sop`` and every control bit stay in a group that loads every
       cycle or has the reset in its enable. Only payload and tag bits go
       behind a valid-driven gate.
     - four-state check after reset on the RTL and synthesized netlists of both
       levels, ``test=reset_core`` and ``test=reset_tap`` on the RTL and in
       gate-level simulation; run 26
   * - R14
     - One ICG cannot drive a wide group within the clock slew limit. The
       strongest ICG reaches 87 ps at TT into 46 fF, and a 64-flop group is
       30.5 fF before its wire, against 60 ps at TT and release 1.0's 56.9 ps.
     - medium
     - Gates cloned by load before the tree, at most 20 registers each, the
       buffers below a gate counted in its subtree, and the worst register
       clock slew no worse than 56.9 ps at TT.
     - the sign-off's clocks check at both levels, ``make clock-tree-plane
       clock-tree-slice``; run 26 (plane)
   * - R15
     - Removing about 3,800 feedback muxes moves the plane from 54.4% to
       between 49% and 52% of its frozen outline.
     - medium
     - Utilization measured on the first gated netlist. Outside 53% to 55%
       the plane's outline is derived again to 54%, and the slice is placed
       around it within its frozen outline.
     - ``make utilization-plane`` (50.86% in the frozen outline, 54.43% at 265
       rows), ``make channels-slice``, the die area goals; run 26
   * - R16
     - The enable budget left out the ICG's enable setup (66.5 ps at SS against
       the flip-flop's 26.6 ps), so an enable loses 90 to 145 ps with OCV. The
       egress output group's enable comes from ``out<i>_ready`` behind the
       425 ps input delay.
     - low
     - Loss stated as subtree delay, setup difference and OCV. Port-driven
       enables budgeted against the port delay, and the egress output group
       left ungated, because it cannot meet it.
     - the sign-off's gating checks at SS in func and mbist, port budgets; run
       26 (plane)

The reviewers also checked the following and found no fault: the bank rotation
and its addressing, a read never overtaking its write, the reuse of crosspoint
and egress slots, a 4-bit sequence number for W up to 8, the bank depths, the
SRAM paths at the slow corner (a read takes about 460 of 941 ps), the 425 ps
port budgets, the split at the plane boundary and a saturation throughput of
about 9.1 cycles per cell with ``out*_ready`` high.
