Hand-off views of both levels, and the slice's drop analysis run again
======================================================================

The requirements ask for GDS, abstracts and timing models of the plane and the
slice to be handed over. Until this run only the plane's abstract and timing
views had been written, because the slice reads them. ``make views-slice`` now
writes the routed slice's LEF and a Liberty view for each of SS, TT and FF on
the layout of run 19 (commit c49eb36), and ``make handoff`` collects both
levels' views in ``build/handoff/`` (commit 5f6b2db).

Timing views
------------

Each corner is written in a session with only that corner's libraries loaded,
and the slice's session also loads the plane's view of the same corner. The
views are written from the functional constraints without driving cells, with
parasitics extracted from the routed layout. With several corners in one session
the fast view would get the slow clock-to-output and hide hold misses at the
next level. The clock-to-output arcs of the three views differ as the corners
do::

   view                 rising-edge arcs   clock-to-output (ps)
   xbar_plane_ss.lib          1,282         318.3 to 798.8
   xbar_plane_tt.lib          1,282         228.9 to 548.7
   xbar_plane_ff.lib          1,282         178.0 to 422.4
   xbar_slice_ss.lib          1,184         571.6 to 2,300.1
   xbar_slice_tt.lib          1,184         404.4 to 1,544.9
   xbar_slice_ff.lib          1,184         308.3 to 1,133.2

The view sessions' own reports (no derates, so not the sign-off's figures)
give setup +21.3 ps at SS and hold +12.2 ps at FF inside the slice. The
views were read back by OpenSTA (Liberty) and OpenROAD (LEF) without an error.

Abstract of the L
-----------------

The abstract writer obstructs every layer over the bounding box, which would
cover the notch where the lane PCS is placed. ``scripts/lef_outline.py`` cuts
each such obstruction to the outline of ``DIE_AREA`` (two rectangles for the L)
and refuses an abstract with a pin or shape outside the outline. On the slice it
cut 20 obstructions, and the 1,195 pins all lie inside the L. Given
``tests/cases/lef_pin_in_notch.lef`` (a pin in the notch) it stops with an error
(``make test-figures``, case lef-outline).

The drop at the planes' pins, run again
---------------------------------------

The sign-off's drop analysis was run again alone on the same layout
(``--only ir``, signoff 1.6d). It read the same figures as in run 19::

   OPEN  ir   0 of 2 items passed, 1430 s
         drop/VDD: 2.3999 % (at most 2), 16.8 mV at u_plane0 (69.414, 228.603)
         drop/VSS: 2.4373 % (at most 2), 17.1 mV at u_plane2 (69.414, 37.773)

The worst points stand at the middle of a plane's width, where the centres of
its M6 pin shapes lie, so the analysis still draws each plane's current there.
The slice:ir row stays open with its 'tool:' reason, and the flat analysis of
run 19 still stands in.

Not run
-------

No layout changed, so neither level's whole sign-off was run again. The
slice's Liberty views were not compared with flat timing beyond the figures
above.
