Clean sign-off of both levels
=============================

``make signoff`` ran once on commit 7314033 from a fresh clone of the
repository, with ``build/`` linked to a new empty folder, so that every result
was rebuilt from committed files: both syntheses, the plane's and the slice's
layouts to GDS, the plane's views, the two whole sign-offs (recorded in
runs/signoff.csv) and then the project's own checks on the final layouts and
netlists. Layout ran at 8 threads and the sign-off at 8 cores. The run took 2 h
2 min and ended with exit status 0.

Two earlier attempts did not finish. One with ``make -j2`` on commit 08d48de
stopped after the plane's grid stage with no error in the stage's own log.
The ORFS steps that copy a stage's results are make targets of their own,
which a parallel make can start before the stage has ended, so the layout
targets run without ``-j``. One on commit cc6e399, with the rows along the
planes' pin edges kept free, failed the slice's lvs and electrical checks and
was stopped; that fix was taken back (runs/21-slice-route-overflow.rst).

Verdicts
--------

::

   SIGNOFF PASS plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slice's one open row is ``slice:ir``, whose reason starts with 'tool:'::

   OPEN  ir           0 of 2 items passed, 1793 s
           fail drop/VDD: 2.3999 % (at most 2), 16.8 mV at u_plane0 (69.414, 228.603)
           fail drop/VSS: 2.4373 % (at most 2), 17.1 mV at u_plane2 (69.414, 37.773)

These are the figures of run 19 and of its repeat alone (run 20). The figures
that the two runs wrote to runs/signoff.csv equal those already committed, so
the file did not change. The top's size
check now passes (75,222 cells against 150,000) and its pending row is gone.
The die area goals pass at both levels (10,660 um2 against 10,661, and 129,321
um2 against 129,322).

The slice's global route ended at 394 tracks over the capacity left to
detailed routing at the first route and 60 at the end of the stage, under the
flow's threshold of 75 (run 21). Detailed routing then closed with no
violation.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - check
     - figure
     - result
   * - floorplan and scan rules, final plane
     - 18 rules, 8 of 8 chains, 4,009 scan flops
     - pass
   * - floorplan and scan rules, final slice
     - 22 rules, 24 of 24 chains, 23,202 scan flops, the planes' 32 chains reached
     - pass
   * - scan shift, plane
     - 598 cycles through 8 chains of 501 to 502
     - pass
   * - scan shift, slice with the planes
     - 1,063 cycles through 56 chains of 501 to 967
     - pass
   * - four-state after reset, final netlists
     - no control output unknown at either level
     - pass
   * - flat timing, plane
     - setup +48.9 ps (SS), hold +10.1 ps (FF), every mode
     - pass
   * - flat timing, slice with the planes
     - setup +25.2 ps (func and mbist, SS) and +129.8 ps (shift, SS), hold +31.4 ps (SS) and +9.2 ps (FF), every mode
     - pass
   * - SLVT share of logic cell area
     - 0.00% at both levels (limit 32%)
     - pass
   * - plane utilization
     - 54.36% (54% within 4 points)
     - pass
   * - plain channels around the planes
     - 2.15 um between the planes, 1.08 to 1.10 um to the die edge (limit 12 um)
     - pass
   * - drop at 1.25 times peak, plane
     - 0.410% VDD, 0.430% VSS (limit 0.5%)
     - pass
   * - drop at 1.25 times peak, slice
     - 1.914% VDD, 2.006% VSS (limit 2.5%)
     - pass
   * - drop at 1.25 times peak, slice flattened
     - 1.980% VDD, 2.072% VSS (limit 3%)
     - pass
   * - clock tree, plane
     - registers 19.3 ps skew and 248.9 ps mean insertion at SS, 25.8 ps and 141.7 ps at FF
     - figure
   * - clock tree, slice
     - registers of clk 91.8 ps skew and 546.5 ps mean insertion at SS, 70.2 ps and 299.1 ps at FF
     - figure

The worst instances of the drop analyses are ``clkbuf_0_clk`` (68.42, 41.85)
and ``rebuffer2081`` (59.08, 56.70) in the plane, the endcaps
``PHY_EDGE_ROW_302_14_Left_3103`` (217.73, 82.89) and
``PHY_EDGE_ROW_301_14_Left_3102`` (217.73, 82.62) beside the southern bank row
in the slice, and the west banks ``u_plane0/u_bank0.u_ram`` (6.36, 247.63) and
``u_plane2/u_bank0.u_ram`` (6.36, 18.74) in the flattened slice. Placed slack,
read after the run from the same build, is -31.2 ps at the slice (func and
mbist, 9 endpoints) and +80.7 ps at the plane, against the bar of -47 ps.

Time of each stage
------------------

======================================  =========
stage                                   minutes
======================================  =========
plane synthesis, layout to GDS, views   1.6
plane sign-off                          12.1
slice synthesis and placement           2.2
slice clock tree                        0.6
slice global route                      0.8
slice detailed route and routed repair  5.6
slice fill, final report and GDS        0.8
slice sign-off                          77.1
floorplan, scan shift, four-state       0.6
flat timing of both levels              13.5
SLVT, utilization and channels          0.3
drop at 1.25 times peak, three runs     0.7
clock tree figures of both levels       6.6
total                                   122.5
======================================  =========

The slice's sign-off is bound by DRC of the 265 windows it draws, which ran for 77
minutes beside the other checks; the drop analysis took 30. Flat timing
includes the extraction of both levels' parasitics. The run reproduced the figures of runs 19 and 20 on the same
layout, which the flow rebuilds exactly at a fixed thread count.
