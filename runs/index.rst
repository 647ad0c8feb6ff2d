Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, from the flow's
placement parasitics unless the row names another source (final report,
sign-off). Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - cells
     - area (um2)
   * - 01-first-synthesis
     - 8b1a10b
     - plane
     - synthesis
     - -112.5
     - -865
     - n/a
     - n/a
     - n/a
     - 18,479
     - 4,715
   * - 01-first-synthesis
     - 8b1a10b
     - slice
     - synthesis
     - -283.0
     - -155,528
     - n/a
     - n/a
     - n/a
     - 65,793
     - 17,628
   * - 02-first-placement
     - 978b0be
     - plane
     - detailed placement
     - 0 (+27.8)
     - 0
     - n/a
     - n/a
     - n/a
     - 20,889
     - 5,310
   * - 02-first-placement
     - 978b0be
     - slice
     - detailed placement
     - -540.8
     - -4,587,453
     - n/a
     - 225,154
     - n/a
     - 97,823
     - 65,285
   * - 03-slice-floorplan
     - 8056c2e
     - slice
     - global route
     - -521.3
     - -83,138
     - n/a
     - 114,597
     - n/a
     - n/a
     - n/a
   * - 04-rtl-pipelining
     - 02abddc
     - slice
     - detailed placement
     - -338.1 (func)
     - -59,449
     - n/a
     - n/a
     - n/a
     - 72,240 (synthesis)
     - 18,699 (synthesis)
   * - 04-rtl-pipelining
     - 02abddc
     - plane
     - detailed placement
     - +84.4 (func)
     - 0
     - n/a
     - n/a
     - n/a
     - 18,532 (synthesis)
     - 4,719 (synthesis)
   * - 07-placement-fences
     - 70eb4af
     - slice
     - detailed placement
     - -91.3 (func)
     - -20,900
     - n/a
     - 104,576
     - n/a
     - n/a
     - n/a
   * - 08-ingress-input-register
     - 5b1352f
     - slice
     - detailed placement
     - -107.2 (func)
     - -1,300
     - n/a
     - n/r
     - n/a
     - 73,244 (synthesis)
     - 18,881 (synthesis)
   * - 09-plane-route-signoff
     - 09910eb
     - plane
     - GDS, whole sign-off
     - +79.2 (SS)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 18,514 (logic)
     - 10,660 (die)
   * - 10-slice-placement
     - e6be3c9
     - slice
     - detailed placement
     - -87.4 (func, mbist)
     - -493
     - n/a
     - 128,094
     - n/a
     - 73,244 (synthesis)
     - n/a
   * - 11-slice-read-merge
     - f6d7c23
     - slice
     - detailed placement, routed plane views
     - -194.1 (func, mbist)
     - -2,890
     - n/a
     - 66,363
     - n/a
     - 75,658 (synthesis)
     - n/a
   * - 12-slice-clock-tree
     - 4faa665
     - slice
     - clock tree and repair
     - +34.6 (SS, estimate)
     - 0
     - -80.6 (with 12 ps margin)
     - not run
     - n/a
     - n/a
     - n/a
   * - 13-plane-bank-straps
     - f30c57b
     - plane
     - GDS, whole sign-off (SIGNOFF PASS)
     - +99.2 (SS)
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 18,518 (synthesis)
     - 10,660 (die)
   * - 14-slice-first-route
     - f30c57b
     - slice
     - global route; detailed route stopped
     - n/r
     - n/r
     - n/r
     - 17,350
     - 67,193 (pass 9, not converged)
     - n/a
     - n/a
   * - 15-slice-ir-estimate
     - 73d3057
     - slice
     - IR estimate at placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16-slice-wider-outline
     - 3c2ac4a
     - slice
     - detailed route stopped (unrouted nets)
     - +51.4 (after tree, estimate)
     - 0
     - +12.1 (with 12 ps margin)
     - 986
     - 11,257 (router)
     - n/a
     - n/a
   * - 16-slice-wider-outline
     - 4a7e62b
     - slice
     - detailed route (final report stopped)
     - n/r
     - n/r
     - n/r
     - 173
     - 2,116 (router)
     - n/a
     - n/a
   * - 17-slice-route-signoff
     - 8670768
     - slice
     - detailed route closed, final report
     - +26.45 (final report)
     - 0
     - n/r
     - n/r
     - 0 (router)
     - n/a
     - n/a
   * - 17-slice-route-signoff
     - edf97b0
     - slice
     - whole sign-off, stopped in DRC
     - pass (sign-off slack)
     - 0
     - pass
     - n/r
     - 0 (router); sign-off DRC unfinished
     - 75,465 (top's own)
     - n/a
   * - 17-slice-route-signoff
     - 135d7b6
     - slice
     - whole sign-off, DRC unfinished when recorded
     - +27.3 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - 955
     - 0 (router); sign-off DRC unfinished
     - 75,261 (top's own)
     - n/r
   * - 18-slice-signoff-gated-banks
     - e2cf3ef
     - slice
     - whole sign-off, stopped in DRC to mend one slew pin
     - n/r
     - n/r
     - n/r
     - 806
     - 0 (router); 69 of 265 windows clean
     - 75,222 (top's own)
     - n/r
   * - 18-slice-signoff-gated-banks
     - d0164c2
     - slice
     - whole sign-off; fails levels (the plane's run older than its RTL)
     - +6.6 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - 806
     - 0 (sign-off, 265 windows)
     - 75,222 (top's own)
     - n/r
   * - 18-slice-signoff-gated-banks
     - de7ef00
     - plane
     - whole sign-off, SIGNOFF PASS
     - +49.1 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - n/r
     - 0 (sign-off)
     - 18,507
     - 3,249
   * - 18-slice-signoff-gated-banks
     - e77ba24
     - slice
     - whole sign-off, stopped after IR; fails electrical (bank gate clock slew) and slack (-18.2)
     - -18.2 (sign-off)
     - -85.3
     - n/r
     - 277
     - 0 (router)
     - n/r
     - n/r
   * - 18-slice-signoff-gated-banks
     - 1f20972
     - slice
     - whole sign-off; fails clocks (port skew), ir and size open
     - +26.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 206
     - 0 (sign-off, 265 windows)
     - 75,222 (top's own)
     - n/r
   * - 19-slice-port-skew-and-pad-feeds
     - 978766b
     - slice
     - placement, with setup repair after resizing
     - -31.2
     - -137.6
     - n/a
     - n/a
     - n/a
     - n/r
     - n/r
   * - 19-slice-port-skew-and-pad-feeds
     - c49eb36
     - slice
     - whole sign-off; open: ir (tool row) and size
     - +19.3 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 394 at the first route (161 by the router's count), 60 at the end of the stage (run 21)
     - 0 (sign-off, 265 windows)
     - 75,222 (top's own)
     - n/r
   * - 20-handoff-views
     - 5f6b2db
     - both
     - hand-off views; sign-off ir run again on the layout of c49eb36, unchanged
     - +21.3 (slice view session)
     - n/r
     - +12.2 (slice view session, FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 21-slice-route-overflow (A, rows kept free at the planes' pin edges)
     - ab0b62e
     - slice
     - whole sign-off stopped after lvs and electrical failed (wells, rst_n port buffer)
     - +22.1 (router)
     - 0
     - +12.1 (router)
     - 432 at the first route, 56 at the end of the stage
     - 0
     - n/r
     - n/r
   * - 21-slice-route-overflow (B, A and banks 2.16 um from the planes)
     - not kept
     - slice
     - detailed routing and routed repair
     - +23.9 (router)
     - 0
     - +13.4 (router)
     - 409 at the first route, 115 at the end of the stage
     - 0
     - n/r
     - n/r
   * - 22-clean-signoff
     - 7314033
     - plane
     - whole sign-off from a fresh clone (make signoff); SIGNOFF PASS
     - +49.1 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - n/r
     - 0 (sign-off)
     - 18,497
     - 10,660 (die)
   * - 22-clean-signoff
     - 7314033
     - slice
     - whole sign-off from a fresh clone (make signoff); SIGNOFF OPEN, open: ir (tool row)
     - +19.3 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 394 at the first route, 60 at the end of the stage
     - 0 (sign-off, 265 windows)
     - 75,222 (top's own)
     - 129,321 (die)
   * - 23-release
     - 7314033
     - plane
     - release run (--release) from a fresh clone; SIGNOFF PASS
     - +49.1 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - n/r
     - 0 (sign-off, 36 windows)
     - 18,497
     - 10,660 (die)
   * - 23-release
     - 7314033
     - slice
     - release run (--release) from a fresh clone; SIGNOFF FAIL on ir (tool row)
     - +19.3 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 394 at the first route, 60 at the end of the stage
     - 0 (sign-off, 265 windows)
     - 75,222 (top's own)
     - 129,321 (die)
   * - 24-power-by-unit
     - 7314033
     - both
     - power by unit and cell class, and gating share, of the release runs (run 23)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 25-plain-handoff-sdc
     - 7314033
     - plane
     - plain hand-off SDC of three modes at three corners, each read alone on the release layout; port slacks equal the release run's
     - +49.1 (plain SDC)
     - 0
     - +10.1 (plain SDC, FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 25-plain-handoff-sdc
     - 7314033
     - slice
     - plain hand-off SDC of three modes at three corners, each read alone on the release layout; port slacks equal the release run's
     - +19.3 (plain SDC)
     - 0
     - +9.2 (plain SDC, FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 26-clock-gating
     - 5e9a48a
     - plane
     - first gated plane, core cut to 265 rows; whole sign-off fails only its record of release 1.0's figures
     - +51.7 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - n/r
     - 0 (sign-off, 36 windows)
     - 13,675
     - 10,070 (die)
   * - 26-clock-gating
     - 5e9a48a
     - slice
     - first gated slice; SIGNOFF FAIL on clocks (one pin's slew), levels and record, ir open on its tool row; logic power 52.82 mW against 51.7
     - +40.0 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 586 at the first route, 17 at the end of the stage
     - 0 (sign-off, 265 windows)
     - 65,759 (top's own)
     - 129,321 (die)
   * - 27-reset-status-and-credit-gating
     - 016ec5b
     - plane
     - clean run from a fresh clone; SIGNOFF PASS, figures recorded; scan enable tree rule fails (43 loads)
     - +72.9 (sign-off)
     - 0
     - +10.3 (sign-off, FF)
     - n/r
     - 0 (sign-off)
     - 13,675
     - 10,070 (die)
   * - 27-reset-status-and-credit-gating
     - 016ec5b
     - slice
     - mended TAP, credit gating, hub spread; clean run SIGNOFF OPEN on the ir tool row, figures recorded; logic power 52.40 mW against 51.7, scan enable tree rule (76 loads) and flat shift hold (-1.7 ps) fail
     - +47.6 (sign-off)
     - 0
     - +7.1 (sign-off, FF, shift)
     - 1,629 at the first route, 34 at the end of the stage
     - 0 (sign-off)
     - 66,287 (top's own)
     - 129,321 (die)
   * - 28-scan-enable-tree-and-flat-timing
     - c489844
     - plane
     - scan enable tree split and held after the clock tree (99 buffers on 33 nets); clean run from a fresh clone, SIGNOFF PASS, figures recorded; every project script passes
     - +74.6 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - n/r
     - 0 (sign-off)
     - 13,675
     - 10,070 (die)
   * - 28-scan-enable-tree-and-flat-timing
     - c489844, 65cb700
     - slice
     - laid out around the new plane; clean run SIGNOFF FAIL on the drop row, which c489844 had removed; again at 65cb700 with the row restored, SIGNOFF OPEN on the ir tool row, figures recorded; scan enable tree and flat timing pass, logic power 52.25 mW against 51.7
     - +27.9 (sign-off)
     - 0
     - +10.7 (sign-off, FF)
     - 16 at the first route, 10 at the end of the stage
     - 0 (sign-off)
     - 66,287 (top's own)
     - 129,321 (die)

The function runs of the sign-off (bench, coverage, mutants) and the protocol
models are recorded in 05-function-signoff and 06-protocol-models.
