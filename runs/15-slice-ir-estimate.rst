Slice IR estimate on the current floorplan
==========================================

The flow's IR estimate of the placed slice (``make ir-slice``, commit 73d3057)
takes default activity for the top's cells and counts each bank at 1.2 mW. Each
plane counts at 74.3 mW, its power at the workload in its own sign-off. Each
rail is fed from its 15 bumps, at three points on the M9 strap under each.

::

   Worstcase IR drop: 2.16e-02 V
   Percentage drop  : 3.42 %        (VDD)
   Worstcase IR drop: 2.44e-02 V
   Percentage drop  : 3.87 %        (VSS)

The worst nodes are the four planes' supply terminals, at 16 to 24 mV. The top's
own cells reach 15 mV, against the top's share of 2.0% (12.6 mV). The estimate
counts 285 mW for the top's cells at default activity, and about 620 mW for the
slice in all. The slice has not run the workload on a final netlist, so the
sign-off's own figure does not exist yet.

In a trial with the M8 straps at 4.5 um pitch and the M9 straps 5.75 um wide,
the estimate read 2.53% and 3.02%. Those straps, however, stand 0.25 and 0.5 um
apart, where the technology LEF asks 1.0 um between wide straps of M8 and M9
over a parallel run of 1.8 um. The committed M8 (2.0 um, the layer's maximum
width, at 6.25 um) and M9 (5.25 um at 12.5 um) are at that spacing already. The
top's grid can therefore gain only on M7, which the strip also needs for
signals, or from the bumps' feed, which the outline fixes.
