# Cardamom-XBAR

Cardamom-XBAR is the four-plane buffered-crossbar slice of a cell fabric chip,
in Verilog RTL taken to GDS in ASAP7 at 1.0625 GHz. Eight ingress ports take
64-byte cells from the lane PCS at 53.125 Gb/s each, stamp each cell with the
sequence number of its flow and send it whole to one of four identical 8x8
crossbar planes, chosen by crosspoint occupancy and free egress slot. Each plane
keeps its crosspoint queues in eight two-port banks written and read in a
staggered rotation. Eight egress ports put every flow back in sequence and
return the cells to the PCS. The slice is configured by cells on its own ports
and tested through an IEEE 1149.1 TAP, with memory BIST of all 64 banks, full
scan and clock gating. The design is described in doc/specification.rst,
doc/interface.rst and doc/integration.rst; the review of the plan is
doc/design_review.rst.

![The slice after detailed placement: four planes facing the spine, 32 egress banks in staggered rows, the hub under the PCS notch](doc/pictures/slice_placed.png)

## Targets

Figures are from the runs named, on the commit named; runs/index.rst lists
every run and runs/signoff.csv holds the recorded sign-off figures. The plane
is routed and passes the whole sign-off. The slice is routed with no
violation left, its GDS written, and its whole sign-off run on commit 1f20972
(run 18); what is open is listed below and in signoff/pending.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, plane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 18-slice-signoff-gated-banks | de7ef00 |
| sign-off, slice | SIGNOFF PASS | not signed off: SIGNOFF FAIL on clocks (port skew 62.9 ps against 47.05 ps, 5 of 1,169 port registers); ir and size open; 26 checks pass, DRC on all 265 windows among them | 18-slice-signoff-gated-banks | 1f20972 |
| core clock, setup at SS 0.63 V 100 C with OCV, plane | 941 ps | +49.1 ps slack, routed, every mode | 18-slice-signoff-gated-banks | de7ef00 |
| hold at SS and FF, plane | 0 ps slack | +26.2 ps (SS), +10.1 ps (FF) | 18-slice-signoff-gated-banks | de7ef00 |
| core clock, setup, slice at placement | -47 ps | -51.7 ps on 2 endpoints (out4_ready into egress port 4), func and mbist: over the bar; the routed slice passes | make placed-timing-slice | 1f20972 |
| core clock, setup and hold, slice routed | 0 ps slack | setup +26.5 ps (SS, func and mbist, plane 2 into egress bank (2, 7)), hold +8.2 ps (FF, every mode); sign-off slack passes 63 items | 18-slice-signoff-gated-banks | 1f20972 |
| TCK, scan shift, MBIST at speed, port budgets | 20 ns, 10 ns, 941 ps, 425 ps, 40% of TCK | plane: every mode passes; slice: slack passes in every mode (63 items) | 18-slice-signoff-gated-banks | de7ef00, 1f20972 |
| latency, first beat in to last beat out | 42 cycles | 41 cycles (bench); 42 worst case by derivation | test=latency | 1f20972 |
| throughput, all eight ports | 10.24 cycles per cell | 8.882 cycles per cell | test=workload | 1f20972 |
| plane shares under uniform traffic | 25% within a few points | 24.89% to 25.13% | test=workload | 1f20972 |
| plane utilization | 54% | 54.4% routed | make utilization-plane | de7ef00 |
| size, plane | 24,000 planned, 48,000 limit | 18,507 cells at synthesis | 18-slice-signoff-gated-banks | de7ef00 |
| size, top's own logic | 19,000 planned, 38,000 limit | 75,222 cells routed, buffers and ties aside (sign-off) | 18-slice-signoff-gated-banks | 1f20972 |
| global-route overflow, slice | 0 before detailed routing | 206 tracks at the first global route; detailed routing then closes | 18-slice-signoff-gated-banks | 1f20972 |
| detailed routing, slice | 0 violations | 0, and 0 after the routed repair | 18-slice-signoff-gated-banks | 1f20972 |
| static IR drop at peak, plane | 0.4% | 0.23% VDD, 0.27% VSS (sign-off, workload) | 18-slice-signoff-gated-banks | de7ef00 |
| static IR drop at 1.25 times peak, plane | 0.5% share of 3% | 0.410% VDD at clkbuf_0_clk (68.42, 41.85), 0.430% VSS at rebuffer2081 (59.08, 56.70) | make ir-peak-plane | de7ef00 |
| static IR drop at peak, slice (bumps to the planes' pins) | 2.0% | 2.45% VDD at u_plane0, 2.69% VSS at u_plane2 (sign-off, workload, each plane at its own run's 37.8 mW; open) | 18-slice-signoff-gated-banks | 1f20972 |
| static IR drop at 1.25 times peak, slice | 2.5% share of 3% | 1.885% VDD at FILLER_297_2748 (149.63, 81.27), 2.178% VSS at FILLER_295_2748 (149.63, 81.00), each plane at its own run's power (the project's own analysis) | make ir-peak-slice | 1f20972 |
| SLVT share, each level | 32% at most | 0% (RVT and LVT only), plane and routed slice | make slvt-plane slvt-slice | de7ef00, 1f20972 |
| plain channels around the planes | 12 um at most | 2.15 um between the planes, 1.10 um to the die edge | make channels-slice | 1f20972 |
| clock skew and insertion, plane | figure only | registers: 19.3 ps skew, 248.9 ps mean insertion at SS, 25.8 ps and 141.7 ps at FF; banks 188.7 ps and 102.7 ps | make clock-tree-plane | de7ef00 |
| clock skew and insertion, slice | figure only | registers of clk: 142.1 ps skew, 516.8 ps mean insertion at SS; 102.5 ps and 292.3 ps at FF; planes' own registers 474.2 ps and 287.5 ps; egress banks 527.1 ps and 303.8 ps | make clock-tree-slice | 1f20972 |
| flat timing, plane, every mode and corner | 0 ps slack | setup +48.9 ps (SS), hold +10.1 ps (FF) | make flat-timing-plane | de7ef00 |
| flat timing, slice with the four planes' netlists, every mode and corner | 0 ps slack | setup +30.7 ps (func and mbist, SS), +120.8 ps (shift, SS); hold +2.6 ps (func and mbist, SS), +7.7 ps (shift, FF), +7.9 ps (func and mbist, FF) | make flat-timing-slice | 1f20972 |

## Status

The design is not signed off. The plane is signed off at its own level
(SIGNOFF PASS on commit de7ef00). The slice is routed with no violation
and has its GDS, and its whole sign-off has run to the end (run 18, commit
1f20972): 26 checks pass, DRC, LVS, slack, electrical and levels among them.
It fails clocks (the port skew of five egress port registers), and the IR drop
at the planes' pins and the top's size are open.

![The slice routed](doc/pictures/slice_routed.png)

Closed:

- RTL of every unit at full size (four planes of eight banks, 32 egress banks,
  eight ports, 64 flows), with scan ports, clock gates (including one for each
  port of each memory), MBIST and TAP.
- The self-checking slice testbench (twelve runs) and a plane bench pass on
  the RTL; coverage and the mutant draws pass at both levels. The survivors
  change only what the specification leaves open (runs/05-function-signoff.rst).
- Reference model and both Murphi protocol models pass (runs/06-protocol-models.rst).
- Constraints for func, shift and mbist at both levels.
- The plane: routed to GDS, with its LEF and its views of each corner, and
  the whole sign-off passes (run 18). Its own figures pass too: flat timing,
  the four-state check, utilization, SLVT share, IR at 1.25 times peak.
- The slice: routed with no violation, GDS, and the sign-off checks named in
  run 18 pass, DRC on all 265 of its windows among them. Its own figures:
  flat timing of every mode and corner with the planes' netlists, the scan
  shift through its 56 chains and the four-state check on the final netlists,
  the SLVT share, the channels, and the drop at 1.25 times peak power
  (runs/18-slice-signoff-gated-banks.rst).
- RTL freeze, as of the reset bypass that the slice's crossing check asked for
  (commit 219e0e0), with the outline it fixes: the slice's 484.785 x 266.76 um
  L with its 161.595 x 133.38 um notch, the planes' 136.62 x 78.03 um at 54%
  utilization and 2.16 um between them (doc/specification.rst, RTL freeze).
  Later RTL changes need a reason from a report, a review or a failing test.
  The one since is the clock gates of the memories' clock pins, which the
  sign-off's IR reports asked for.

Open, each with its figure above or in signoff/pending:

- Slice sign-off, IR drop at the planes' pins: once each plane counts with its
  own run's power, the top's drop reads 2.45% (VDD) and 2.69% (VSS) against its
  2.0% share, at the middle of planes 0 and 2, with the memories' clocks gated
  (4.66% and 5.04% before). The top's own cells read 1.24% and 1.43% when the
  planes were counted at no power. The M8 and M9 straps stand at the deck's 2 um
  greatest width, and each rail's bumps are 100 um apart along a row; the
  next steps are denser M7 straps over the planes and a second look at how the
  drop analysis feeds a plane's current into its pins (slice:ir).
- The top's own logic is 75,222 cells against 19,000 planned and the locked
  limit of 38,000 (slice:size).
- Slice sign-off, clocks: the port skew of clk reads 62.9 ps against 47.05
  ps at the slow corner on 5 of 1,169 port registers (worst
  u_egress0.depart_q), after the egress bank clock gates took leaf copies of
  their own (slice:clocks).
- The slice's placed slack reads -51.7 ps on two out4_ready paths, over the
  -47 ps bar of placement; the routed slice passes.
- No MBIST or TAP simulation of the project's own runs on the final netlists;
  the sign-off's gatesim runs the bench, its MBIST and TAP runs included, on
  them at both levels (24 items pass at each).
- The project's own drop analysis (make ir-peak-slice) reads the slice at 1.885% and
  2.178% at 1.25 times peak with the planes at their own power, where the
  sign-off's reads 2.45% and 2.69% at the peak: the two differ at the planes'
  pins, which the next run should explain.

## Use

`make ci` is the test command; .ci/run installs what it needs and runs it. It
runs the sign-off of the sources at both levels (lock, design, bench, coverage, mutants),
the plane's flow through global placement with its checks and equivalence
proof, and the early constraint run of both levels. `make views-plane` takes
the plane to GDS and writes its views, `make place-slice` places the slice
on the routed plane's views, `make cts-slice` builds its clock tree, `make
route-slice` routes it (detailed routing starts only below 2,000 tracks of
global-route overflow, and timing is repaired once more on the routed slice),
`make final-slice` writes its GDS, `make placed-timing-plane
placed-timing-slice` reads the placed slack by mode, `make signoff` runs the
whole sign-off of both levels, `make model` runs the protocol
models (outside CI; it installs the Murphi compiler from Debian), and `make
doc-pictures` redraws the pictures in doc/pictures.

The project's own physical figures come from the DEFs, the final netlists and
parasitics extracted from the DEF (`make spef-plane`). `make slvt-plane
slvt-slice` gives the SLVT share of the logic cell area (at most 32%), `make
utilization-plane` the plane's utilization, `make channels-slice` the plain
channels around the planes (at most 12 um), `make clock-tree-plane` the
insertion delay and skew at the slow and fast corners, and `make
flat-timing-plane` the setup and hold of every mode and corner. `make
ir-peak-plane` gives the static drop at 1.25 times the workload's peak power,
from the instance power of a sign-off run on the same DEF: the level's whole
run (build/signoff/plane, build/slice/signoff), or one made with `--only power`
and named by PLANE_POWER_RUN or SLICE_POWER_RUN.
The slice's targets for the clock tree, flat timing and IR drop read the routed
slice. `make test-figures` shows every script refusing a bad input from
tests/cases. `make scan-shift-slice` and `make xcheck-final-plane
xcheck-final-slice` run the scan shift and the four-state check after reset on
the final netlists.

The tools that synthesize, place and route, simulate and check equivalence,
their versions and the step each one runs are listed in tools/README.rst. The
sign-off is the installed `signoff` command, which the project needs; its
configuration is in signoff/, with the locked limits of each level.
