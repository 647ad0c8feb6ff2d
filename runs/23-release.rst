Release 1.0
===========

Release 1.0 is commit 7314033, the commit of the clean sign-off (run 22). Its
hand-off views were rebuilt from a fresh clone of that commit with ``build/``
linked to a new empty folder, and both levels then ran the sign-off's release
bars on the same layouts.

Hand-off views
--------------

``make handoff`` rebuilt both levels from synthesis to GDS and wrote the views
in 37 min 26 s at 8 threads, with exit status 0. The slice's global route ended
at 394 tracks at the first route and 60 where detailed routing starts, as in
run 22. The files, with their sizes in bytes and the first 16 digits of their
SHA-256:

   ===========================  =============  ================
   file                                 bytes  SHA-256
   ===========================  =============  ================
   ``plane/plane.sdc``                  3,532  6a8ed72bd3ea0667
   ``plane/plane_drivers.sdc``            128  af1a875d5631f398
   ``plane/xbar_plane.gds``        35,374,454  a2fee3d7137c370f
   ``plane/xbar_plane.lef``           193,312  e46c8e910b7e008f
   ``plane/xbar_plane.spef``       43,004,509  0fe30d6ca3ceeee8
   ``plane/xbar_plane.v``           2,855,384  4bcd0ea5d7b12650
   ``plane/xbar_plane_ff.lib``      3,258,376  12e8dbc499c303dc
   ``plane/xbar_plane_ss.lib``      3,124,307  bb24db309bb2b19f
   ``plane/xbar_plane_tt.lib``      3,159,543  fdac1c3b50596165
   ``slice/bumps.csv``                  1,894  e65868b5ba2f98a7
   ``slice/integration.rst``           11,291  efa1b6880e2121ea
   ``slice/slice.sdc``                  6,708  c76b63521523e848
   ``slice/slice_bumps.toml``          18,282  f253b661932460c0
   ``slice/slice_drivers.sdc``            128  af1a875d5631f398
   ``slice/xbar_slice.gds``       245,282,198  a8d103c2fc0a7050
   ``slice/xbar_slice.lef``           194,496  8b591273eb1fc1bc
   ``slice/xbar_slice.spef``      284,881,221  278c7c05c52f7511
   ``slice/xbar_slice.v``          15,469,264  b1af45dbcda7fc27
   ``slice/xbar_slice_ff.lib``      3,002,439  283079eb19eedc8c
   ``slice/xbar_slice_ss.lib``      3,020,392  7926a35e9ee12010
   ``slice/xbar_slice_tt.lib``      3,066,954  10d7eb4fe3b66e10
   ===========================  =============  ================

The views of the plane equal those that the slice's sign-off read as the plane
macro (``build/plane/views`` and the plane's final GDS). The plane's abstract
is a rectangle, so cutting it to the outline changed nothing. The checks that
read each file are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - read by
   * - GDS
     - the sign-off's drc and lvs at its own level (the same SHA-256 as the
       sign-off's input); the plane's also by the slice's sign-off as the
       plane macro
   * - LEF
     - the plane's by the slice's sign-off (macros, grid, ir) and by the
       slice's layout; the slice's by ``make pin-order-slice``
   * - Liberty
     - the plane's by the slice's sign-off and by the slice's own views; the
       slice's by no check of this project
   * - netlist
     - the project's scan shift, four-state, flat timing and clock tree
       figures. The sign-off writes its own from the database; its instances
       and their connections equal the hand-off netlist's at both levels.
   * - SPEF
     - the project's flat timing and clock tree figures. It equals the
       sign-off's own extraction at SS and at FF, apart from the date line.
   * - SDC
     - the sign-off's timing checks, in every mode

The pin order on the slice's abstract was read by ``make pin-order-slice``::

   ingress, west-facing edge: 537 pins on M4, 1.032 to 128.904 um from the inner corner, rst_n first, then 8 lane groups of 67 (valid, sop, ready, data[0] to data[63])
   egress, south-facing edge: 537 pins on M5, 1.014 to 156.774 um from the inner corner, clk first, then 8 lane groups of 67 (valid, sop, ready, data[0] to data[63])

The integration notes in the hand-off of commit 7314033 give the order within a
lane group as valid, sop, data[0] to data[63], ready. The abstract has ready
third, after sop, as the pin script places it. doc/integration.rst now gives
the order as built, and ``make pin-order-slice`` checks the abstract against it
(it refuses a lane with sop and ready swapped, ``make test-figures``).

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on each level in the same
build, each with its own ``--out``, the plane first::

   SIGNOFF PASS plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL slice (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The plane passes its release bars in 19.6 minutes. Its record check
found every figure equal to runs/signoff.csv.

The slice cannot pass while a row of signoff/pending is open, since a release
run counts an open row as a failure. Its one failure is that row, slice:ir,
with the figures of run 22::

   FAIL  ir           0 of 2 items passed, 4639 s
           fail drop/VDD: 2.3999 % (at most 2), 16.8 mV at u_plane0 (69.414, 228.603) [open: tool: ...]
           fail drop/VSS: 2.4373 % (at most 2), 17.1 mV at u_plane2 (69.414, 37.773) [open: tool: ...]

Every other check passed, the record check among them, whose figures all
equal runs/signoff.csv. The run took 2 h 26 min beside the second hand-off
build and continuous integration, most of it in DRC of the 265 windows that the
sign-off draws of the slice's 1,323.

The sign-off of the slice read the plane's final GDS, LEF and three Liberty
views with the same SHA-256 as the hand-off files. Its own final netlist has the
instances and connections of the hand-off netlist at both levels (compared
instance by instance), and its extraction at SS and FF equals the hand-off SPEF
but for the date line.

The project's own checks were run again on the same build, the drop analyses
from the release runs' instance power. Every figure equals run 22's:

=============================================  ==========================================
check                                          figure
=============================================  ==========================================
clock tree, slice, registers of clk            546.5 ps mean, 91.8 ps skew (SS);
                                               299.1 ps, 70.2 ps (FF)
clock tree, plane, registers                   248.9 ps mean, 19.3 ps skew (SS);
                                               141.7 ps, 25.8 ps (FF)
scan shift                                     plane 598 cycles through 8 chains;
                                               slice 1,063 cycles through 56 chains
floorplan and scan rules                       plane 18 of 18, slice 22 of 22
four-state after reset                         plane 57 of 57, slice 25 of 25
flat timing, plane                             setup +48.9 ps (SS), hold +10.1 ps (FF)
flat timing, slice                             setup +25.2 ps (SS), hold +9.2 ps (FF)
SLVT share                                     0.00% at both levels
plane utilization                              54.36%
plain channels                                 2.15 um at most
drop at 1.25 times peak, plane                 0.410% VDD, 0.430% VSS
drop at 1.25 times peak, slice                 1.914% VDD, 2.006% VSS
drop at 1.25 times peak, slice flattened       1.980% VDD, 2.072% VSS
=============================================  ==========================================

A second ``make handoff``, in the working tree at commit dfbc179 with an empty
build folder, wrote the same LEF, Liberty, netlist and
SDC files byte for byte. Its GDS files differ only in their dates (KLayout
compares the layouts as equal), and its SPEF files only in the date line.

Not run
-------

The placed slack was not read again, and the layout picture was not redrawn.
The sign-off's DRC deck checks a draw of 10 um windows, 36 of the plane's 112
and 265 of the slice's 1,323. The rest of each die was not checked by the deck
in this release.
