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
violation left, its GDS written, and its whole sign-off run on commit 135d7b6
(run 17); the misses are listed below and in signoff/pending.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off, plane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 13-plane-bank-straps | f30c57b |
| sign-off, slice | SIGNOFF PASS | not signed off: fails electrical and ir, size open; 18 checks passed when recorded, DRC and seven others unfinished | 17-slice-route-signoff | 135d7b6 |
| core clock, setup at SS 0.63 V 100 C with OCV, plane | 941 ps | +99.2 ps slack, routed, every mode | 13-plane-bank-straps | f30c57b |
| hold at SS and FF, plane | 0 ps slack | +29.8 ps (SS), +12.6 ps (FF) | 13-plane-bank-straps | f30c57b |
| core clock, setup, slice at placement | -47 ps | +40.4 ps, func and mbist | make placed-timing-slice | 135d7b6 |
| core clock, setup and hold, slice routed | 0 ps slack | setup +27.3 ps (SS), hold +10.6 ps (FF); sign-off slack passes 63 items | 17-slice-route-signoff | 135d7b6 |
| TCK, scan shift, MBIST at speed, port budgets | 20 ns, 10 ns, 941 ps, 425 ps, 40% of TCK | plane: every mode passes; slice: slack passes in every mode (63 items) | 13-plane-bank-straps, 17-slice-route-signoff | f30c57b, 135d7b6 |
| latency, first beat in to last beat out | 42 cycles | 41 cycles (bench); 42 worst case by derivation | test=latency | 992c4fd |
| throughput, all eight ports | 10.24 cycles per cell | 8.882 cycles per cell | test=workload | 992c4fd |
| plane shares under uniform traffic | 25% within a few points | 24.89% to 25.13% | test=workload | 992c4fd |
| plane utilization | 54% | 53.9% routed | 13-plane-bank-straps | f30c57b |
| size, plane | 24,000 planned, 48,000 limit | 18,518 cells at synthesis | 13-plane-bank-straps | f30c57b |
| size, top's own logic | 19,000 planned, 38,000 limit | 75,261 cells routed, buffers and ties aside (sign-off) | 17-slice-route-signoff | 135d7b6 |
| global-route overflow, slice | 0 before detailed routing | 955 tracks at the first global route; detailed routing then closes | 17-slice-route-signoff | 135d7b6 |
| detailed routing, slice | 0 violations | 0 after 284 s, and after the routed repair | 17-slice-route-signoff | 135d7b6 |
| static IR drop at peak, plane | 0.4% | 0.280% (sign-off, workload) | 13-plane-bank-straps | f30c57b |
| static IR drop at 1.25 times peak, plane | 0.5% share of 3% | 0.453% VDD and VSS at clkbuf_0_clk (69.66, 49.41) | make ir-peak-plane | 992c4fd |
| static IR drop at peak, slice | 2.0% | 2.23% VDD, 2.46% VSS (sign-off, workload), at the westmost egress banks | 17-slice-route-signoff | 135d7b6 |
| SLVT share, each level | 32% at most | 0% (RVT and LVT only), plane and routed slice | make slvt-plane slvt-slice | 0368339, 135d7b6 |
| plain channels around the planes | 12 um at most | 2.15 um between the planes, 1.10 um to the die edge | make channels-slice | 135d7b6 |
| clock skew and insertion, plane | figure only | 27.6 ps skew, 215.1 ps mean insertion at SS; 27.4 ps and 120.4 ps at FF | make clock-tree-plane | 3c2ac4a |
| clock skew and insertion, slice | figure only | registers of clk: 98.7 ps skew, 487.8 ps mean insertion at SS; 56.8 ps and 277.9 ps at FF; planes' own registers 447.1 ps and 271.2 ps | make clock-tree-slice | 135d7b6 |
| flat timing, plane, every mode and corner | 0 ps slack | setup +99.2 ps (SS), hold +12.6 ps (FF), equal to the sign-off | make flat-timing-plane | 3c2ac4a |
| flat timing, slice with the four planes' netlists, every mode and corner | 0 ps slack | setup +31.5 ps (func and mbist, SS), +63.7 ps (shift, SS); hold +3.1 ps (shift, FF), +9.4 ps (func, FF) | make flat-timing-slice | 135d7b6 |

## Status

The design is not signed off. The plane is signed off at its own level
(SIGNOFF PASS). The slice is routed with no violation, has its GDS, and its
whole sign-off has run (run 17): it fails electrical (four slew pins on the
test_mode tree, two ready inputs without a buffer) and IR drop (2.23% and
2.46% against 2%), and the top's size is open. Its DRC and seven other checks had
not finished when the record was written, and count as not run.

![The slice routed](doc/pictures/slice_routed.png)

Closed:

- RTL of every unit at full size (four planes of eight banks, 32 egress banks,
  eight ports, 64 flows), with scan ports, clock gates, MBIST and TAP.
- The self-checking slice testbench (twelve runs) and a plane bench pass on
  the RTL; coverage and the mutant draws pass at both levels. The survivors
  change only what the specification leaves open (runs/05-function-signoff.rst).
- Reference model and both Murphi protocol models pass (runs/06-protocol-models.rst).
- Constraints for func, shift and mbist at both levels.
- The plane: routed to GDS, with its LEF and its views of each corner, and
  the whole sign-off passes (runs/13-plane-bank-straps.rst). Its own figures
  pass too.
- The slice: placed timing within the bar (+40.4 ps), routed with no
  violation, GDS, and the sign-off's slack, crossings, equivalence, LVS,
  routing, gatesim and the other checks named in run 17 pass. Its own figures pass: flat timing of
  every mode and corner with the planes' netlists, the scan shift through its
  56 chains and the four-state check on the final netlists, the SLVT share
  and the channels (runs/17-slice-route-signoff.rst).
- RTL freeze, as of the reset bypass that the slice's crossing check asked for
  (commit 219e0e0), with the outline it fixes: the slice's 484.785 x 266.76 um
  L with its 161.595 x 133.38 um notch, the planes' 136.62 x 78.03 um at 53.9%
  utilization and 2.16 um between them (doc/specification.rst, RTL freeze).
  Later RTL changes need a reason from a report, a review or a failing test.

Open, each with its figure above or in signoff/pending:

- Slice sign-off, electrical: four pins on the test_mode buffer tree over the
  320 ps slew limit at the slow corner (worst 356.6 ps), where the router's
  extraction saw none, and out0_ready and out7_ready each reaching a gate
  beside their input buffers after timing repair (slice:electrical).
- Slice sign-off, IR drop: 2.23% (VDD) and 2.46% (VSS) against 2.0%, at the
  westmost egress banks, about 40 um from the first column of bumps
  (slice:ir).
- Slice sign-off, not finished: DRC (103 of 265 windows checked when recorded),
  clocks, sdc, constrained, exceptions, mutants, levels and goals.
- The top's own logic is 75,261 cells against 19,000 planned and the locked
  limit of 38,000 (slice:size).
- The static drop at 1.25 times peak power of the slice (`make
  ir-peak-slice`) has not been run on the routed slice, nor the slice's hand-off
  views.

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
from the instance power of a sign-off power run on the same DEF, which is made
by `signoff run signoff/plane.toml --only power --out build/plane/signoff_power`.
The slice's targets for the clock tree, flat timing and IR drop read the routed
slice. `make test-figures` shows every script refusing a bad input from
tests/cases. `make scan-shift-slice` and `make xcheck-final-plane
xcheck-final-slice` run the scan shift and the four-state check after reset on
the final netlists.

The tools that synthesize, place and route, simulate and check equivalence,
their versions and the step each one runs are listed in tools/README.rst. The
sign-off is the installed `signoff` command, which the project needs; its
configuration is in signoff/, with the locked limits of each level.
