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
scan and clock gating of every register group that holds its value. The design is described in doc/specification.rst,
doc/interface.rst and doc/integration.rst; the review of the plan is
doc/design_review.rst.

![The routed slice of commit c489844, its cells coloured by unit: ingress ports in the strip and hub beside the PCS notch, transport stages and egress ports along the spine, each plane's egress banks in staggered rows with their input registers, configuration, TAP and MBIST in the hub; the notch's pin edges marked in and out (make picture-slice-units)](doc/pictures/slice_units.png)

## Release 1.1 in progress

Main holds the work of release 1.1, which gates the clock of every register
group that holds its value in some cycles (doc/specification.rst, section Clock
gating) and fixes three faults of release 1.0's hand-off. Since the first gated
layouts (run 26) the TAP's sticky aborted bit no longer reads 1 after the
documented reset sequence, the plane selection's credit state is gated, the
slice's hub is placed at a lower density, the scan enable tree keeps its
fan-out through the repairs after the clock tree, and the flat timing check
reads the clock gates and port delays as sign-off does. `make signoff` ran on
commit c489844 in a fresh clone with an empty build folder. The slice's whole
sign-off ran again at commit 65cb700, which restores the open drop row that
c489844 had removed, and the runs recorded their figures in runs/signoff.csv
(runs/28-scan-enable-tree-and-flat-timing.rst). Release 1.1 itself is not made:
the slice misses its logic power target and no release run was made. The
sections Targets, Sign-off status and Exit criteria below give release 1.0's
figures (commit 7314033).

| figure | target | release 1.0 (7314033) | clean run of c489844 (run 28) |
|---|---|---|---|
| sign-off, plane | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| sign-off, slice | SIGNOFF PASS | SIGNOFF OPEN (slice:ir) | SIGNOFF OPEN, 28 checks pass, ir open on its 'tool:' row at 2.19% and 2.23% (run at 65cb700) |
| flip-flops behind a clock gate, plane | figure only | 0 of 4,009 | 3,655 (91.2%), 353 gates placed |
| flip-flops behind a clock gate, top | figure only | 8,192 of 23,362 (35.1%) | 20,882 of 23,365 (89.4%), 1,849 gates placed |
| flip-flops behind a clock gate, slice with its planes | figure only | 8,192 of 39,398 (20.8%) | 35,502 of 39,401 (90.1%) |
| logic power at the peak window, TT, plane | 9.38 mW (20% below 11.73) | 11.73 mW | 8.125 mW (-30.7%) |
| logic power at the peak window, TT, slice without planes and banks | 51.7 mW (20% below 64.6) | 64.6 mW | 52.25 mW (-19.1%, 0.58 mW over, fails) |
| power at the peak window, TT | figure only | plane 37.81 mW, slice 294.5 mW | plane 34.19 mW, slice 267.74 mW |
| plane utilization, routed | 54% (53% to 55% for 1.1) | 54.36% | 53.86% |
| setup at SS, func and mbist | 0 ps | plane +49.1 ps, slice +19.3 ps | plane +74.6 ps, slice +27.9 ps |
| hold at FF | 0 ps | plane +10.1 ps, slice +9.2 ps | plane +8.9 ps, slice +10.7 ps |
| clock slew at the registers, TT | 60 ps, and no worse than 56.9 ps | plane 42.5 ps, slice 56.9 ps | plane 37.6 ps, slice 45.7 ps |
| port register spread, the sign-off's figure | 47.05 ps | plane 13.7 ps, slice 34.3 ps | plane 19.7 ps, slice 16.3 ps |
| global-route overflow where detailed routing starts, slice | 0 | 60 tracks | 10 tracks |
| flat timing, every mode and corner | 0 ps slack | pass at both levels | pass at both levels (slice setup +27.9 ps SS, hold +10.5 ps FF) |
| floorplan and scan rules, final layouts | every rule | pass at both levels | pass at both levels |
| scan shift, four-state, final netlists | pass | pass | pass at both levels |
| mutants caught by the plane's own bench | 85% at a release | 86.7% | 80.0% (run 27; RTL unchanged, open) |

Open items of release 1.1:

- The slice's logic power is 52.25 mW against 51.7 mW (run 28). The credit
  gating took the plane selection from 1.84 to 0.50 mW, but the span limit of
  the gate cloning took the clock tree from 10.46 to 12.12 mW with 2,003 gates
  (run 27); the placement of run 28 has 1,849 gates and 11.86 mW. Two of up to
  three attempts at that target have been made.
- Global routing of the slice ends its stage anywhere from 17 to 512 tracks over
  the capacity left to detailed routing as the netlist changes a little (run
  27). The netlist of run 28 ends at 10, but no netlist is assured of staying
  under the bar of 75.
- The plane's own bench catches 24 of the 30 mutants drawn for the gated RTL
  (80.0%, run 27), against 85% at a release. The bench is locked, so no test was
  added. The one mutant that no bench catches holds a read data gate's enable
  high, which changes power alone.
- The sign-off's drop check run alone (`--only ir`) counts no current in the
  planes and passed at 0.98%; only the whole run gives the slice's figure
  (run 28).
- doc/integration.rst still gives release 1.0's power, clock insertion and
  skew. Its hand-off SDC section describes the plain SDC that `make handoff`
  now writes (runs/25-plain-handoff-sdc.rst).

## Targets

Release 1.0 is commit 7314033. Every figure below comes from `make signoff` on
that commit in a fresh clone with an empty build folder, which rebuilt both
levels to GDS, ran the whole sign-off of the plane and then of the slice, and
then the project's own checks on the final layouts and netlists
(runs/22-clean-signoff.rst). The placed slack was read from the same build
after the run. The release runs of both levels on the same commit, rebuilt
again from a fresh clone, gave the same figures (runs/23-release.rst).
runs/signoff.csv holds the figures that the last clean run recorded, now those
of commit c489844 (run 28, the slice's from its run at commit 65cb700); release
1.0's are in the file as of commit 7314033.
runs/index.rst lists every run.

| target | limit | measured | check |
|---|---|---|---|
| sign-off, plane | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run SIGNOFF PASS, 29 checks | sign-off |
| sign-off, slice | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, ir open on a 'tool:' row; release run SIGNOFF FAIL on that row, 29 checks pass | sign-off |
| core clock, setup at SS 0.63 V 100 C with 5% OCV, plane | 941 ps | +49.1 ps, every mode | sign-off slack |
| core clock, setup, slice | 941 ps | +19.3 ps (func and mbist, plane 0 into egress bank (0, 4)), +129.8 ps (shift) | sign-off slack |
| hold at SS and FF | 0 ps slack | plane +26.2 ps (SS), +10.1 ps (FF); slice +32.5 ps (SS), +9.2 ps (FF) | sign-off slack |
| setup at placement, func and mbist | -47 ps (5% of the period) | plane +80.7 ps; slice -31.2 ps on 9 endpoints | make placed-timing-plane placed-timing-slice |
| TCK, scan shift, MBIST at speed, port budgets | 20 ns, 10 ns, 941 ps, 425 ps, 40% of TCK | every item passes at both levels (54 at the plane, 63 at the slice) | sign-off slack |
| port register clock spread | 5% of the period (47.05 ps) | plane 9.9 ps (SS), 13.7 ps (FF); slice 32.6 ps (SS), 33.0 ps (TT), 32.3 ps (FF) | sign-off clocks |
| clock slew at the registers | 60 ps at TT | plane 42.5 ps, slice 56.9 ps | sign-off clocks |
| latency, first beat in to last beat out | 42 cycles | 41 cycles | sign-off bench (test=latency) |
| throughput, all eight ports | 10.24 cycles per cell | 8.882 cycles per cell | sign-off bench (test=workload) |
| plane shares under uniform traffic | 25% within a few points | 24.89% to 25.13% | sign-off bench (test=workload) |
| size, plane | 48,000 cells (24,000 planned) | 18,497, buffers and ties aside | sign-off size |
| size, top's own logic | 150,000 cells (75,000 planned) | 75,222, buffers and ties aside | sign-off size |
| die area | plane 10,661 um2, slice 129,322 um2 | 10,660 um2, 129,321 um2 | sign-off goals |
| plane utilization | 54% within 4 points | 54.36% | make utilization-plane |
| global-route overflow, slice | 0 where detailed routing starts | 60 tracks over the capacity left to detailed routing, every such gcell edge with free tracks (394 at the stage's first route) | route-slice |
| detailed routing and DRC | 0 violations | 0 at both levels; the DRC deck ran on 36 of the plane's 112 windows of 10 um and 265 of the slice's 1,323, as the sign-off draws them | sign-off routing, drc |
| LVS | no error beyond a stock block's | passes at both levels | sign-off lvs |
| static IR drop at peak, plane | 0.4% | 0.234% VDD at rebuffer2081, 0.270% VSS at rebuffer2082 | sign-off ir |
| static IR drop at peak, slice | 2.0% | 2.40% VDD at u_plane0 (69.41, 228.60), 2.44% VSS at u_plane2 (69.41, 37.77), open ('tool:' row) | sign-off ir |
| static IR drop at 1.25 times peak, plane | 0.5% (its share of 3%) | 0.410% VDD at clkbuf_0_clk (68.42, 41.85), 0.430% VSS at rebuffer2081 (59.08, 56.70) | make ir-peak-plane |
| static IR drop at 1.25 times peak, slice | 2.5% (its share of 3%) | 1.914% VDD at PHY_EDGE_ROW_302_14_Left_3103 (217.73, 82.89), 2.006% VSS at PHY_EDGE_ROW_301_14_Left_3102 (217.73, 82.62) | make ir-peak-slice |
| static IR drop at 1.25 times peak, slice flattened with the planes' own cells and grids | 3% (both shares) | 1.980% VDD at u_plane0/u_bank0.u_ram (6.36, 247.63), 2.072% VSS at u_plane2/u_bank0.u_ram (6.36, 18.74) | make ir-flat-slice |
| power at the workload's peak window, TT | figure only | plane 37.81 mW, slice 294.5 mW with the planes | sign-off power |
| SLVT share of logic cell area | 32% at most | 0% at both levels (RVT and LVT only) | make slvt-plane slvt-slice |
| plain channels around the planes | 12 um at most | 2.15 um between the planes, 1.08 to 1.10 um to the die edge | make channels-slice |
| flat timing, plane, every mode and corner | 0 ps slack | setup +48.9 ps (SS), hold +10.1 ps (FF) | make flat-timing-plane |
| flat timing, slice with the four planes' netlists, every mode and corner | 0 ps slack | setup +25.2 ps (func and mbist, SS), +129.8 ps (shift, SS); hold +31.4 ps (SS), +9.2 ps (FF) | make flat-timing-slice |
| scan shift through every chain, final netlists | every chain | plane 8 chains of 501 to 502; slice 56 chains of 501 to 967 with the planes' | make scan-shift-plane scan-shift-slice |
| four-state after reset, final netlists | no control output unknown | passes at both levels | make xcheck-final-plane xcheck-final-slice |
| floorplan and scan rules, final layouts | every rule | plane 18 of 18, slice 22 of 22 (pin sides, macro orientation, keep-outs, chains, routing layers) | make check-final-plane check-final-slice |
| MBIST, TAP and every bench run on the final netlists | pass | 24 of 24 at each level (the slice bench with each level's final netlist) | sign-off gatesim |
| clock skew and insertion, plane | figure only | registers 19.3 ps skew, 248.9 ps mean insertion at SS; 25.8 ps, 141.7 ps at FF | make clock-tree-plane |
| clock skew and insertion, slice | figure only | registers of clk 91.8 ps skew, 546.5 ps mean insertion at SS; 70.2 ps, 299.1 ps at FF; the planes' registers 511.4 ps and 305.6 ps | make clock-tree-slice |

## Sign-off status

At release 1.0 the plane is signed off. Its whole sign-off and its release run
both end SIGNOFF PASS.

At release 1.0 the slice is not signed off. Its whole sign-off ends SIGNOFF OPEN with one open
row, and its release run ends SIGNOFF FAIL on that row, because a release
allows no open row. Every check of the project's own passes at both levels.
The design as a whole is therefore not signed off.

The open row is the sign-off's IR drop at the planes' pins (slice:ir in
signoff/pending, row "static IR drop at peak, slice" above). Its reason starts
with 'tool:', because the figure follows the shape of the plane's abstract and
not the metal. The analysis draws a hardened block's whole current at the centre
of each of the block's pin shapes, and each of the plane's M6 straps is one pin
shape, so the worst points lie at the middle of a plane's width. With the same
straps cut into 5.4 um pin shapes it read 0.51% and 0.47% (run 19). The top's
own cells read at most 1.60% (VDD) and 1.84% (VSS) in the same analysis. The
project's flat analysis of the slice with the planes' own cells and grids
stands in for the row (`make ir-flat-slice`, row "static IR drop at 1.25 times
peak, slice flattened" above). The release run read the same figures.

Other open items:

- Global routing of the slice ends its stage at 60 tracks over the capacity
  left to detailed routing, not zero. Two floorplan fixes moved the peak but
  not the total, and the flow stops above 75 (runs/21-slice-route-overflow.rst).
- Mutant survivors 1 and 96 at the slice and 90 and 95 at the plane stay
  listed as weaknesses of the benches (runs/05-function-signoff.rst). The
  gated RTL draws other mutants. Its survivors are 1, 12, 21 and 93 at the
  slice and 26 and 91 at the plane (run 27).
- In release 1.0 rst_n has no port buffer of its own, because its reset bypass
  gate is held as synthesized and port buffering passes it by. The sign-off's
  port buffer check passes because a repair buffer takes all of its loads, and
  another placement failed it (runs/21-slice-route-overflow.rst). The slice's
  floorplan now inserts a held buffer for rst_n beside its pin, and the
  floorplan check's rule "reset port buffer" requires it (23 rules at the
  slice). The placed slice reads rst_n driving only that buffer, 2.28 um from
  the pin, and the release 1.0 layout fails the rule. The first gated slice
  (run 26) passed the rule on its final layout and the sign-off's port buffer
  check.
- The sign-off's DRC deck checks a draw of 10 um windows on a die of more than
  36 (a fifth, or 36 at least), so 76 of the plane's 112 windows and 1,058 of
  the slice's 1,323 were not checked in these runs.

Closed:

- RTL of every unit at full size (four planes of eight banks, 32 egress banks,
  eight ports, 64 flows), with scan ports, clock gates (one for each port of
  each memory among them), MBIST and TAP, frozen with the outline
  (doc/specification.rst, section RTL freeze).
- The slice testbench (twelve runs) and a plane bench pass on the RTL and on
  both final netlists, and coverage and the mutant draws pass at both levels.
- `tdo` at the slice's ports in every TAP state, against a model of the TAP
  (`make tap-ports`, under `make ci`).
- Reference model and both Murphi protocol models (runs/06-protocol-models.rst).
- Constraints for func, shift and mbist at both levels.
- Both levels routed to GDS from committed files by `make signoff`, with the
  figures above, and the hand-off views of both levels (`make handoff`).

## Exit criteria

| criterion | result | figures | run |
|---|---|---|---|
| 1. Every level meets the targets with the grid as built | met at the plane; at the slice every target but the sign-off's drop at the planes' pins | the table above | 22-clean-signoff, 23-release |
| 2. The IR report at 1.25 times peak gives both rails at each level with the worst instance and its location | given for the plane, the slice and the flattened slice; the sign-off reports the peak itself, at the slice in the open row | the drop rows of the table above | 22-clean-signoff, 23-release |
| 3. MBIST, TAP and scan shift simulations pass on the final netlists | met at both levels | gate-level simulation 24 of 24 and scan shift through every chain at each level | 22-clean-signoff, 23-release |

The sign-off's gate-level simulation runs the slice bench on each level's
synthesized and final netlist. Its twelve runs are test=workload, latency,
config, reset_core, reset_tap, mbist, mbist_fault (with ram_fault=uplane2ubank5),
mbist_stall, mbist_reset, framing, planes_off and egress_stall, and each passes
from three random register start states and from all ones. The MBIST and TAP
runs among them (mbist, mbist_fault, mbist_stall, mbist_reset, reset_tap) drive
the tests through the TAP pins. On main the reset_tap run starts with the
reset sequences of the test reset_status from the power-up state, by `trst_n`
and by `tms` alone, and reads MBIST_STATUS after each (`+power_up_status`),
because the sign-off takes twelve runs at most. The project's scan shift (`make scan-shift-plane
scan-shift-slice`) shifts a known stream through every chain of the final
netlists and checks each bit that comes out.

## Releases

| release | commit | tag | content |
|---|---|---|---|
| 1.0 | 7314033 | v1.0 | both levels routed to GDS; the plane signed off, the slice open on slice:ir; hand-off views listed in runs/23-release.rst |

`make handoff` writes the hand-off views of both levels into build/handoff: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, plain SDC of every mode at each
corner, the integration notes and the bump map. doc/integration.rst describes
them for chip integration. The hand-off of commit 7314033 carried the
constraints as sign-off reads them, which source the installed sign-off's own
Tcl. The plain SDC written from release 1.0's layout gives every port group the
worst slack of that release's sign-off runs (runs/25-plain-handoff-sdc.rst). The
integration notes of commit 7314033 give the ready pin's place within a lane
group wrongly (last, where it is third). doc/integration.rst as amended after
the release gives the order as built, and `make pin-order-slice` checks it on
the hand-off abstract.

## Use

`make ci` is the test command, and .ci/run installs what it needs and runs it. It
runs the sign-off of the sources at both levels (lock, design, bench,
coverage, mutants), the plane's flow through global placement with its checks
and equivalence proof, the early constraint run of both levels and the TAP port
test.

The TAP port test (`make tap-ports`, tests/tap/tap_ports_tb.sv) drives the
slice's TAP pins with directed and random IR and DR scans, pauses, and TAP
resets by `tms` and by `trst_n` pulses (in Shift-DR, Shift-IR, Pause-DR,
Run-Test/Idle and Select-IR-Scan, and at random). It compares `tdo` before
every rising and every falling edge of `tck` with a model of the TAP taken
from *Cardamom-XBAR interface*, section TAP, which expects 0 outside Shift-IR
and Shift-DR. It also fails when `tdo` changes other than at a falling edge of
`tck` or as `trst_n` falls. It runs seeds 1, 2 and 3, and fails unless each of
the 16 states and each kind of instruction had `tdo` compared. `make
tap-ports-faults` runs the same seeds on a copy of the RTL whose TAP drives
`tdo` high outside the shift states (tests/cases/tap_tdo_idle_high.patch), and
passes only when every seed fails. At commit 7895233 the RTL passed with
16,129, 16,135 and 16,199 samples compared, and the faulty copy failed 4,874,
5,454 and 4,692 of them. The test runs on the RTL only. It does not check
MBIST_STATUS once a test has been started, nor a core reset after the first.
Its rule on when `tdo` may change holds for the RTL and for a netlist
simulated without delays.

`make signoff` rebuilds both levels from the committed files and signs them
off. It runs the plane's whole sign-off and then the slice's, each recorded in
runs/signoff.csv with its reports in build/signoff/plane and
build/signoff/slice, and then the project's own checks on the final layouts
and netlists, which fail the target when one fails or cannot run. On commit
c489844 `make -k signoff` took 80 minutes on 8 cores to the end of the slice's
sign-off; the slice's sign-off alone takes about an hour, and the project's
scripts about 10 minutes (run 28).

`make -j` is safe. Syntheses and layout stages run one at a time in a build
whatever the jobs, each with its 8 threads, and `make -j8 synth-plane
place-plane` gave the same stage results as a serial run (tools/README.rst).
The project's own checks and figures may then run side by side.

The layout targets run in order. `make views-plane` takes the plane to GDS and
writes its views, `make place-slice` places the slice on the routed plane's
views, `make cts-slice` builds its clock tree, `make route-slice` routes it
(detailed routing starts only below 75 tracks of overflow at the end of global
routing, and timing is repaired once more on the routed slice), `make
final-slice` writes its GDS and `make views-slice` its abstract and timing
views. `make handoff` (also plain `make`) collects the views of both levels in
build/handoff and writes their plain SDC from the final layouts, and `make
pin-order-slice` checks the PCS-edge pin order of the slice's hand-off abstract.
`make handoff-timing-plane handoff-timing-slice` read each plain SDC alone on
the hand-off netlist and parasitics and compare the worst slack of every port
group with that of a sign-off run (PLANE_TIMING_RUN and SLICE_TIMING_RUN, by
default the whole sign-off's). `make placed-timing-plane placed-timing-slice`
reads the placed slack by mode.

The project's own checks read the final DEFs, netlists and parasitics
extracted from the DEFs (`make spef-plane spef-slice`). `make
check-final-plane check-final-slice` hold the layouts to the floorplan and
scan rules, `make scan-shift-plane scan-shift-slice` shift through every chain
and `make xcheck-final-plane xcheck-final-slice` check that no control output
is unknown after reset. `make flat-timing-plane flat-timing-slice` give setup
and hold of every mode and corner, the slice with each plane's own netlist and
parasitics, with the clock gates read as sign-off reads them and the port
delays of the hand-off's plain SDC of each mode and corner. `make slvt-plane slvt-slice`, `make utilization-plane` and `make
channels-slice` give the SLVT share, the plane's utilization and the plain
channels around the planes. `make ir-peak-plane ir-peak-slice` give the static
drop at 1.25 times the workload's peak power from the instance power of the
level's whole sign-off run (or of a run named by PLANE_POWER_RUN or
SLICE_POWER_RUN), and `make ir-flat-slice` that of the slice flattened with the
planes' own cells and supply wiring. `make clock-tree-plane clock-tree-slice`
give the insertion delay and skew at the slow and fast corners. `make
clock-gates-plane clock-gates-slice` give the share of flip-flops behind a clock
gate on the final netlists and fail on a gate outside `clock_gate` or with its
test enable off `scan_en`, and `make power-units-plane power-units-slice` split
a sign-off run's logic power by unit and cell class and fail unless it is 20%
below release 1.0's. `make
test-figures` shows every script refusing a bad input from tests/cases.

`make unit` runs the development unit benches of tests/unit in Verilator
(outside CI) and fails when one of them fails. `make model` runs the protocol
models (outside CI; it installs the Murphi compiler from Debian), and `make
doc-pictures` redraws the pictures in doc/pictures, the routed slice by unit
among them (`make picture-slice-units`).

The tools that synthesize, place and route, simulate and check equivalence,
their versions and the step each one runs are listed in tools/README.rst. The
sign-off is the installed `signoff` command, which the project needs; its
configuration is in signoff/, with the locked limits of each level.
