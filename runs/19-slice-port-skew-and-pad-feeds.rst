Slice: port register clocks, placement repair and the drop at the planes' pins
==============================================================================

Run 18 left the slice failing one sign-off check, the port skew of ``clk``
against its 47.05 ps limit at the slow corner, with its IR drop and size open.
Its placed slack was also over the -47 ps bar of placement (both figures are in
the table below). Both were traced to their cause and mended, the slice was
placed and routed again from the same netlist, and the whole sign-off ran on
commit c49eb36.

Port skew
---------

The port registers are the 1,169 registers that a path from an ``in*`` or
``out*`` port reaches. The port budgets count from their mean clock arrival.
Tracing each one's clock path on the routed slice of run 18 showed where the
late ones hung. The arrivals below are from the project's timing session on the
sign-off's parasitics (slow corner, derates included), against the port
registers' mean::

   below the tree net            port registers   from the mean
   clknet_4_0_0_clk                           5   +86.1 to +89.7 ps
   clknet_4_1__f_clk                        172   +35.4 to +62.5 ps
   clknet_leaf_4_clk                        480    -7.5 to +11.0 ps
   neither                                  512   -15.6 to  -5.2 ps

Those two nets fed the leaf copies of the egress bank clock gates. There were 28
copies on ``clknet_4_0_0_clk`` alone, a BUFx12 with 32 loads spread along the
spine. The copies now hang on branch buffers, eight at most each, fed from one
level higher than before, so that the banks keep their lead over the registers
(nine branch buffers, all on nets of the third level). After the tree, a port
register more than 20 ps from the port registers' mean moves to the register
leaf within 40 um whose registers arrive closest to the mean. That leaf must be
behind the same clock gate or behind none, and takes four such registers at most
(commit 978766b).

A first version took any leaf and hung 41 of ``u_egress4``'s output registers on
one leaf behind an ingress row buffer's clock gate, which would have clocked
them only when that row is written. The tree stage's log showed it before
routing, and the script now compares the gate domains of the two nets.

At the tree stage (placement parasitics) the port registers then lay within
-22.5 and +24.6 ps of their mean, after 68 moves. The project's clock report of
the routed slice reads a register skew of 91.8 ps at the slow corner, against
142.1 ps in run 18.

Placed slack
------------

The placed path ran from ``out4_ready`` to ``u_egress4.o_data[26]`` over 105 um
of wire and back, because the placer had put the AO32 that joins the ready
signal to the data beside the data's sources. The slice's resize stage now ends
with a setup repair (``post_resize.tcl``). It found 3 failing endpoints at
-58.2 ps and left none. The placed slack then reads -31.2 ps in func and mbist
(9 endpoints, ``u_egress7`` into ``u_ingress2.u_select.eg_return_q[60]``),
within the bar. The plane reads +80.7 ps.

The drop at the planes' pins
----------------------------

Two things were found about the sign-off's figure at the planes' pins.

Each bump had fed its two straps at three points 6 um apart, covering 12 of the
32 um2 that the pad covers on them. It now feeds them at eight abutting points
over the whole pad (commit c49eb36). On the routed slice of run 18 that took the
planes' pins from 2.69% to 2.44% on VSS and from 2.45% to 2.40% on VDD.

The analysis ties a hard block's pins to one node of the block, through a
connection at the centre of each pin shape, and draws the block's whole current
there. A plane's M6 supply straps are each one pin shape 134.5 um long in its
abstract, so a fourteenth of a rail's current runs along each strap to its
middle. Halving each layer's resistance in turn showed M6 and M8 carrying most
of the drop at the planes' pins (17.1 mV on VSS falling to 13.5 mV with either).
The sign-off's own drop script for run 18 was run again by hand, with the
plane's M6 pin shapes cut into 5.4 um pieces and the metal unchanged. It read::

   plane pins, VSS   2.44% as one shape per strap    0.51% in 5.4 um pieces
   plane pins, VDD   2.40%                            0.47%
   the top's cells   1.70% (VSS), 1.39% (VDD)         1.50%, 1.12%

The figure therefore follows how the abstract cuts its pins rather than the
layout. The slice:ir row now gives the analysis as its reason ('tool:'). The
project's own analysis (make ir-peak-slice) stands in. Neither model draws the
plane's current where its cells draw it. The flat analysis of the slice with the
planes' own grids came after the sign-off below (section Flat drop analysis).

Whole sign-off on commit c49eb36
--------------------------------

The slice was placed, its tree built and the slice routed again from the same
netlist. Global routing ended at 161 tracks of overflow and detailed routing at
none. The whole sign-off then ran on it::

   PASS  slack        63 of 63 items passed, 998 s
   OPEN  ir           0 of 2 items passed, 1912 s
           fail drop/VDD: 2.3999 % (at most 2), 16.8 mV at u_plane0 (69.414, 228.603) [open: tool: ...]
           fail drop/VSS: 2.4373 % (at most 2), 17.1 mV at u_plane2 (69.414, 37.773) [open: tool: ...]
   PASS  clocks       24 of 24 items passed, 2678 s
           port_skew/func/SS/clk 0.032587 ns (at most 0.04705), u_egress4.s_head$_DFFE_PP_/CLK at 0.5427, mean 0.5101
   PASS  drc          3 of 3 items passed, 3075 s
   SIGNOFF OPEN slice (not signed off): 27 passed; open: size, ir

======================================  =================  =================
figure                                  run 18 (1f20972)   run 19 (c49eb36)
======================================  =================  =================
port skew of clk, SS                    62.9 ps, 5 over    32.6 ps, none over
setup slack, SS (sign-off)              +26.5 ps           +19.3 ps
hold slack, FF (sign-off)               +8.2 ps            +9.2 ps
clock slew at a register, TT            45.4 ps            56.9 ps (60)
register skew of clk, SS (own)          142.1 ps           91.8 ps
placed slack, func and mbist            -51.7 ps           -31.2 ps
drop at the planes' pins, VDD / VSS     2.45% / 2.69%      2.40% / 2.44%
the top's own cells, VDD / VSS          n/r                1.60% / 1.84%
own drop at 1.25 times peak, VDD / VSS  1.885% / 2.178%    1.914% / 2.006%
power, workload                         294.5 mW           294.5 mW
======================================  =================  =================

The top's own cells read worst on VSS, 12.9 mV at the clock copy of bank (3,
4)'s write gate (218.0, 82.6). The project's flat timing of every mode and
corner passes (setup +25.2 ps at SS in func and mbist, hold +9.2 ps at FF), as
do the scan shift through the 56 chains and the four-state check on the final
netlists. The mutant draw leaves survivors 1 and 96, as listed in
05-function-signoff.

Flat drop analysis
------------------

To read the drop without either model of a block's pins, the slice's routed DEF
is flattened with the routed plane's (``scripts/flat_def.py``). Each plane
instance is replaced by the plane's 55,024 cells and its supply wiring, turned
as the instance is. Each cell counts with its own level's power run at 1.25
times the workload's peak (179.1 mW for the top's cells, 47.3 mW for each
plane). The drop analysis then runs on the flat layout as on the slice (make
ir-flat-slice), against the two levels' shares added (0.4% and 2.0% at the peak,
3% at 1.25 times, the specification's limit)::

   static drop at 1.25 times the workload's peak power, VDD 0.7 V, limit 3%
   net   drop (mV)  drop (%)  result  worst instance at (x, y) um
   VDD       13.86     1.980  pass    u_plane0/u_bank0.u_ram (6.36, 247.63)
   VSS       14.50     2.072  pass    u_plane2/u_bank0.u_ram (6.36, 18.74)

The worst pins sit at the west bank of planes 0 and 2, next to the die edge. The
top's own cells read at most 12.97 mV and 13.72 mV in the same run. Each of the
546,456 cells has a voltage, and a plane's cells line up with its mirrored rails
(checked for ``clkbuf_0_clk`` and ``u_bank0.u_ram`` of plane 0). A block DEF of
the wrong size is refused (make test-figures, case flat-def).

This analysis runs the flow's solver, not the sign-off's, with the platform's
layer resistances and M8 and M9 at the extraction rules' values. It stands in
for the sign-off's figure at the planes' pins in the pending row.
