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

![The routed slice of commit c49eb36, its cells coloured by unit: ingress ports in the strip and hub beside the PCS notch, transport stages and egress ports along the spine, each plane's egress banks in staggered rows with their input registers, configuration, TAP and MBIST in the hub; the notch's pin edges marked in and out (make picture-slice-units)](doc/pictures/slice_units.png)

## Targets

Figures are from the runs named, on the commit named; runs/index.rst lists
every run and runs/signoff.csv holds the recorded sign-off figures. The plane
is routed and passes the whole sign-off. The slice is routed with no
violation left, its GDS written, and its whole sign-off run on commit c49eb36
(run 19): every check that it judges passes but two, which are open and listed
below and in signoff/pending.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, plane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 18-slice-signoff-gated-banks | de7ef00 |
| sign-off, slice | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass (DRC on all 265 windows, LVS, clocks, slack among them); open: ir (a 'tool:' row) and size | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| core clock, setup at SS 0.63 V 100 C with OCV, plane | 941 ps | +49.1 ps slack, routed, every mode | 18-slice-signoff-gated-banks | de7ef00 |
| hold at SS and FF, plane | 0 ps slack | +26.2 ps (SS), +10.1 ps (FF) | 18-slice-signoff-gated-banks | de7ef00 |
| core clock, setup at placement, both levels | -47 ps | slice -31.2 ps on 9 endpoints (egress port 7 into ingress port 2's return register), plane +80.7 ps, func and mbist | make placed-timing-slice placed-timing-plane | 978766b |
| core clock, setup and hold, slice routed | 0 ps slack | setup +19.3 ps (SS, func and mbist, plane 0 into egress bank (0, 4)), hold +9.2 ps (FF, every mode); sign-off slack passes 63 items | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| port register clock spread, slice | 5% of the period (47.05 ps) | 32.6 ps at SS, 33.0 ps at TT, 32.3 ps at FF (func and mbist; 1,169 port registers) | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| TCK, scan shift, MBIST at speed, port budgets | 20 ns, 10 ns, 941 ps, 425 ps, 40% of TCK | plane: every mode passes; slice: slack passes in every mode (63 items) | 18-slice-signoff-gated-banks, 19-slice-port-skew-and-pad-feeds | de7ef00, c49eb36 |
| latency, first beat in to last beat out | 42 cycles | 41 cycles (bench); 42 worst case by derivation | test=latency | c49eb36 |
| throughput, all eight ports | 10.24 cycles per cell | 8.882 cycles per cell | test=workload | c49eb36 |
| plane shares under uniform traffic | 25% within a few points | 24.89% to 25.13% | test=workload | c49eb36 |
| plane utilization | 54% | 54.4% routed | make utilization-plane | de7ef00 |
| size, plane | 24,000 planned, 48,000 limit | 18,507 cells at synthesis | 18-slice-signoff-gated-banks | de7ef00 |
| size, top's own logic | 19,000 planned, 38,000 limit | 75,222 cells routed, buffers and ties aside (sign-off) | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| global-route overflow, slice | 0 before detailed routing | 161 tracks at the end of global routing; detailed routing then closes | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| detailed routing, slice | 0 violations | 0, and 0 after the routed repair | 19-slice-port-skew-and-pad-feeds | c49eb36 |
| static IR drop at peak, plane | 0.4% | 0.23% VDD, 0.27% VSS (sign-off, workload) | 18-slice-signoff-gated-banks | de7ef00 |
| static IR drop at 1.25 times peak, plane | 0.5% share of 3% | 0.410% VDD at clkbuf_0_clk (68.42, 41.85), 0.430% VSS at rebuffer2081 (59.08, 56.70) | make ir-peak-plane | de7ef00 |
| static IR drop at peak, slice (bumps to the planes' pins) | 2.0% | 2.40% VDD at u_plane0, 2.44% VSS at u_plane2 as the sign-off reads a plane's pins; the top's own cells 1.60% and 1.84% (sign-off, workload, each plane at its own run's 37.8 mW; open, 'tool:' row); unchanged when run again alone | 19-slice-port-skew-and-pad-feeds, 20-handoff-views | c49eb36 |
| static IR drop at 1.25 times peak, slice | 2.5% share of 3% | 1.914% VDD at PHY_EDGE_ROW_302_14_Left_3103 (217.73, 82.89), 2.006% VSS at PHY_EDGE_ROW_301_14_Left_3102 (217.73, 82.62), each plane at its own run's power (the project's own analysis, standing in for the sign-off's) | make ir-peak-slice | c49eb36 |
| static IR drop at 1.25 times peak, slice flattened with the planes' own cells and grids | 3% (the levels' shares added) | 1.980% VDD at u_plane0/u_bank0.u_ram (6.36, 247.63), 2.072% VSS at u_plane2/u_bank0.u_ram (6.36, 18.74); the top's own cells 1.853% and 1.960% (the project's own analysis) | make ir-flat-slice | a982ae4, on the layout of c49eb36 |
| SLVT share, each level | 32% at most | 0% (RVT and LVT only), plane and routed slice | make slvt-plane slvt-slice | de7ef00, c49eb36 |
| plain channels around the planes | 12 um at most | 2.15 um between the planes, 1.10 um to the die edge | make channels-slice | c49eb36 |
| clock skew and insertion, plane | figure only | registers: 19.3 ps skew, 248.9 ps mean insertion at SS, 25.8 ps and 141.7 ps at FF; banks 188.7 ps and 102.7 ps | make clock-tree-plane | de7ef00 |
| clock skew and insertion, slice | figure only | registers of clk: 91.8 ps skew, 546.5 ps mean insertion at SS; 70.2 ps and 299.1 ps at FF; planes' own registers 511.4 ps and 305.6 ps; egress banks 517.1 ps and 279.2 ps | make clock-tree-slice | c49eb36 |
| flat timing, plane, every mode and corner | 0 ps slack | setup +48.9 ps (SS), hold +10.1 ps (FF) | make flat-timing-plane | de7ef00 |
| flat timing, slice with the four planes' netlists, every mode and corner | 0 ps slack | setup +25.2 ps (func and mbist, SS), +129.8 ps (shift, SS); hold +31.4 ps (every mode, SS), +9.2 ps (every mode, FF) | make flat-timing-slice | c49eb36 |

## Status

The design is not signed off. The plane is signed off at its own level
(SIGNOFF PASS on commit de7ef00). The slice is routed with no violation
and has its GDS, and its whole sign-off (run 19, commit c49eb36) ends SIGNOFF
OPEN: 27 checks pass, DRC, LVS, clocks, slack and electrical among them, and
the IR drop at the planes' pins and the top's size are open.

![The slice after detailed placement](doc/pictures/slice_placed.png)

Closed:

- RTL of every unit at full size (four planes of eight banks, 32 egress banks,
  eight ports, 64 flows), with scan ports, clock gates (including one for each
  port of each memory), MBIST and TAP.
- The self-checking slice testbench (twelve runs) and a plane bench pass on
  the RTL; coverage and the mutant draws pass at both levels. The survivors
  change only what the specification leaves open (runs/05-function-signoff.rst).
- Reference model and both Murphi protocol models pass (runs/06-protocol-models.rst).
- Constraints for func, shift and mbist at both levels.
- Placed slack within 5% of the period at both levels in func and mbist
  (slice -31.2 ps, plane +80.7 ps).
- The plane: routed to GDS, with its LEF and its views of each corner, and
  the whole sign-off passes (run 18). Its own figures pass too: flat timing,
  the four-state check, utilization, SLVT share, IR at 1.25 times peak.
- The slice: routed with no violation, GDS, and the sign-off checks named in
  run 19 pass, DRC on all 265 of its windows and the port registers' clock
  spread among them. Its own figures: flat timing of every mode and corner
  with the planes' netlists, the scan shift through its 56 chains and the
  four-state check on the final netlists, the SLVT share, the channels, and
  the drop at 1.25 times peak power (runs/19-slice-port-skew-and-pad-feeds.rst).
- Hand-off views of both levels (`make handoff`): GDS, LEF, netlist, SPEF,
  constraints, and a Liberty view for each of SS, TT and FF written in a
  session of its own; the slice's LEF leaves the notch free
  (runs/20-handoff-views.rst, commit 5f6b2db).
- MBIST and TAP simulation on the final netlists: the sign-off's gatesim runs
  every bench run on the final netlists of both levels (test=mbist,
  mbist_fault, mbist_stall, mbist_reset and reset_tap among the 24 items, all
  passing at commit c49eb36). The project writes no copy of that check.
- RTL freeze, as of the reset bypass that the slice's crossing check asked for
  (commit 219e0e0), with the outline it fixes: the slice's 484.785 x 266.76 um
  L with its 161.595 x 133.38 um notch, the planes' 136.62 x 78.03 um at 54%
  utilization and 2.16 um between them (doc/specification.rst, RTL freeze).
  Later RTL changes need a reason from a report, a review or a failing test.
  The one since is the clock gates of the memories' clock pins, which the
  sign-off's IR reports asked for.

Open, each with its figure above or in signoff/pending:

- Slice sign-off, IR drop at the planes' pins (slice:ir, a 'tool:' row): the
  sign-off reads 2.40% (VDD) and 2.44% (VSS) at the planes' pins against the
  top's 2.0% share, the same when run again alone on the same layout (run
  20). Its analysis draws a hard block's whole current at the centre of each
  of the block's pin shapes, so the figure follows how the plane's abstract
  cuts its M6 straps: with the same straps cut into 5.4 um
  pin shapes it read 0.51% and 0.47% (run 19). The top's own cells read at most
  1.84% and 1.60% in the sign-off. The project's flat analysis of the slice
  with the planes' own cells and grids (make ir-flat-slice) stands in: at 1.25
  times peak it reads 1.980% and 2.072% at worst, at a plane's west bank,
  against the 3% that the two levels' shares add up to.
- The top's own logic is 75,222 cells against 19,000 planned and the locked
  limit of 38,000 (slice:size).
- Mutant survivors 1 and 96 at the slice and 90 and 95 at the plane stay
  listed as weaknesses of the benches (runs/05-function-signoff.rst).

## Use

`make ci` is the test command; .ci/run installs what it needs and runs it. It
runs the sign-off of the sources at both levels (lock, design, bench, coverage, mutants),
the plane's flow through global placement with its checks and equivalence
proof, and the early constraint run of both levels. `make views-plane` takes
the plane to GDS and writes its views, `make place-slice` places the slice
on the routed plane's views, `make cts-slice` builds its clock tree, `make
route-slice` routes it (detailed routing starts only below 450 tracks of
global-route overflow, and timing is repaired once more on the routed slice),
`make final-slice` writes its GDS, `make views-slice` its abstract and
timing views, `make handoff` (also plain `make`) collects the views of both
levels in build/handoff, `make placed-timing-plane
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
slice. `make ir-flat-slice` flattens the routed slice with the routed plane's
cells and supply wiring and gives the drop of the whole against the two levels'
shares added. `make test-figures` shows every script refusing a bad input from
tests/cases. `make scan-shift-slice` and `make xcheck-final-plane
xcheck-final-slice` run the scan shift and the four-state check after reset on
the final netlists.

The tools that synthesize, place and route, simulate and check equivalence,
their versions and the step each one runs are listed in tools/README.rst. The
sign-off is the installed `signoff` command, which the project needs; its
configuration is in signoff/, with the locked limits of each level.
