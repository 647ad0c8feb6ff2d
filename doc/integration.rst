Cardamom-XBAR integration notes
===============================

The slice is an L-shaped hard block of 484.785 x 266.76 um with the lane PCS in
a notch of 161.595 x 133.38 um at its north-east corner. Its ingress ports face
the PCS on the notch's west-facing edge and its egress ports on the notch's
south-facing edge. The outline is fixed at RTL freeze (*Cardamom-XBAR
specification*, section Floorplan). The four planes are hard blocks inside the
slice and are delivered with it.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the routed databases into
``build/handoff/plane`` and ``build/handoff/slice``. Release 1.0 lists the files
with their sizes and the commit that built them in runs/23-release.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``xbar_<level>.gds``
     - layout. The slice's holds the four planes' layout merged in.
   * - ``xbar_<level>.lef``
     - abstract with signal pins, supply pins (M9 straps at the slice, M6 straps
       at the plane) and obstructions on every layer. The slice's obstructions
       cover the L only, so the notch is free for the PCS.
   * - ``xbar_<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF. Each is written with only
       that corner's libraries loaded, from the functional constraints without
       driving cells, with parasitics extracted from the routed layout. The
       slice's views read the plane's view of the same corner.
   * - ``xbar_<level>.v``
     - final netlist, with the scan chains and the hold and repair buffers
   * - ``xbar_<level>.spef``
     - parasitics extracted from the routed DEF. ASAP7 has one set of extraction
       rules, so this one file serves the slow and the fast corner, as it does in
       sign-off.
   * - ``xbar_<level>_<mode>_<corner>.sdc``
     - plain constraints of each mode (``func``, ``shift``, ``mbist``) at each
       corner (``ss``, ``tt``, ``ff``), with the port drivers
   * - ``integration.rst``, ``bumps.csv``, ``slice_bumps.toml`` (slice only)
     - these notes, the bump list and the bumps as sign-off's power sources

Each SDC is plain SDC and reads no other file. Times are in ps and loads in
fF, the units of the kit's Liberty. It holds the clocks (propagated), the case
analysis of its mode, the derates, the loads and driving cells of the ports,
the port delays and the exceptions. ``make handoff`` writes the files from the
project's constraints on the final layout of the level.

The port budgets count from the clock arrival at the register nearest the mean
arrival of the level's registers, as sign-off counts them. That arrival differs
from corner to corner, so each corner has a file of its own, in which it is
added to the budgets as a number. A ``-max`` delay takes the register's late
arrival and a ``-min`` delay its early one, since that is how the timer counts
a delay from a reference pin. The third comment line of each file names the
register and both arrivals. The TAP pins count from the edge at the ``tck`` pin
and are the same at every corner.

A file is read with the Liberty of its own corner, one session for each mode
and corner, as in sign-off. On the hand-off netlist and parasitics (at the
slice with the plane's Liberty view of the same corner) every port group then
has the worst slack that sign-off gives it (runs/25-plain-handoff-sdc.rst).

The slice's bound on the asynchronous ``rst_n`` and ``trst_n``
(``set_max_delay -ignore_clock_latency``) counts the output budgets without the
clock arrival. The plain output delays hold that arrival, so each file gives the
bound again to those outputs, shorter by the late arrival. It matters in shift
mode, where ``rst_n`` reaches ``in<i>_ready`` and ``out<j>_valid`` past the
bypassed synchronizer.

The kit's clock gates (``ICGx*``) have a fall arc from ``CLK`` to ``GCLK``
under the condition ``(ENA) + (!ENA * SE)`` beside their plain arcs. Where case
analysis holds ``SE`` at 1, as ``scan_en`` does in shift mode, OpenSTA takes the
condition as met and turns the plain arcs off, so that no rising edge passes the
gate. Read so, shift mode at the slice leaves 8,243 registers behind the clock
gates untimed (16,435 register pins and ``scan_out[53]``), although every port
group keeps the worst slack that sign-off gives it. Sign-off reads the cells
with the ``when`` attribute of that arc deleted (the project's
``scripts/icg_liberty.py`` writes the kit's sequential Liberty so), and read
that way every endpoint is timed as in sign-off.

Setup is timed with the SS view and hold with the SS and FF views, as in
sign-off. The Liberty views give only the timing seen at the ports, which is
the setup and hold of each input and the clock-to-output of each output. Paths
between registers inside a level are timed by its sign-off and by the flat
analysis of the whole slice.

PCS-edge pin order
------------------

Lane 0 is nearest the inner corner of the notch on both edges, and the lanes
follow in order away from the corner. ``rst_n`` is the first pin of the ingress
edge and ``clk`` the first of the egress edge, each about 1 um from the corner. Within
the group of lane i the pins lie in the order valid, sop, ready, data[0] to
data[63], going away from the corner.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - edge
     - layer
     - lanes from the inner corner
     - pins of lane group i, away from the corner
   * - notch west-facing edge (ingress)
     - M4
     - 0 to 7, northward
     - ``in<i>_valid``, ``in<i>_sop``, ``in<i>_ready``, ``in<i>_data[0]`` to
       ``in<i>_data[63]``
   * - notch south-facing edge (egress)
     - M5
     - 0 to 7, eastward
     - ``out<i>_valid``, ``out<i>_sop``, ``out<i>_ready``, ``out<i>_data[0]``
       to ``out<i>_data[63]``

A lane group has 67 pins and each edge 537 with the clock or reset pin. Within a
group, k is 0 for valid, 1 for sop, 2 for ready and 3 + n for data[n]. Pin k of
lane group i is then pin 1 + 67i + k counted from the inner corner, where pin 0
is ``rst_n`` or ``clk``. Each group
is spread over an eighth of its edge on every second track or wider, and each
pin is 0.2 um long and stands 80 nm inside the notch edge. The exact positions
are those of the slice LEF. ``make pin-order-slice`` checks the hand-off
abstract against this order.

The TAP and scan pins (``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are on the south edge,
east of the hub's west boundary, in name order.

Clocks and resets
-----------------

==============  ===========================  =================================
signal          source                       requirement
==============  ===========================  =================================
``clk``         lane word clock, PCS side    1.0625 GHz, constrained at
                                             941 ps, 10 ns in scan shift
``tck``         chip TAP chain or tester     20 ns, asynchronous to ``clk``
``rst_n``       chip core reset              asserted asynchronously, low for
                                             at least two ``clk`` edges
``trst_n``      chip TAP reset               asserted asynchronously, resets
                                             the TAP only
``test_mode``   tester                       0 in function and MBIST
``scan_en``     tester                       0 in function and MBIST
==============  ===========================  =================================

The slice's clock tree starts at the ``clk`` pin. Chip integration balances the
fabric element's clock against the insertion delay below, from the ``clk`` pin
to each group of clock sinks in ``func`` on the final netlist with extracted
parasitics (``make clock-tree-slice`` on the release layout, runs/23-release.rst).
A plane's figure is the arrival at its ``clk`` pin plus the mean insertion
inside it.

=======  =================================  ======  =======  =======  =======  =======
corner   clock sinks                        count   min      mean     max      skew
                                                    (ps)     (ps)     (ps)     (ps)
=======  =================================  ======  =======  =======  =======  =======
SS       the top's registers                23,204  495.6    546.5    587.4    91.8
SS       egress bank clock pins             64      454.3    517.1    553.3    99.0
SS       planes' registers, mean            4       507.4    511.4    515.7    8.3
FF       the top's registers                23,204  269.3    299.1    339.5    70.2
FF       egress bank clock pins             64      246.8    279.2    295.4    48.5
FF       planes' registers, mean            4       304.0    305.6    306.9    2.9
=======  =================================  ======  =======  =======  =======  =======

The registers on the port paths arrive within 32.6 ps (SS), 33.0 ps (TT) and
32.3 ps (FF) of their mean, against 5% of the period (47.05 ps). The clock slew at the registers is 56.9 ps at TT, against
60 ps.

The ports are timed against the following budgets outside the slice:

==========  ==========================  =====================  ======
ports       budget outside the slice    driver                 load
==========  ==========================  =====================  ======
``in*``     425 ps input delay          ``BUFx4_ASAP7_75t_R``  5 fF
``out*``    425 ps output delay         ``BUFx4_ASAP7_75t_R``  5 fF
TAP pins    40% of the ``tck`` period   ``BUFx4_ASAP7_75t_R``  10 fF
==========  ==========================  =====================  ======

The TAP pins are ``tdi``, ``tms`` and ``tdo``.

The egress assumes that the PCS accepts 64-bit bursts. An egress port offers up
to one cell per 8 cycles, and ``out<j>_ready`` may be low at any time without
loss.

Ingress back-pressure
---------------------

An ingress port can take one cell every 8 cycles, and a lane delivers one every
10.24 cycles. While ``in<i>_ready`` is low, the PCS must hold the lane's cells.
Under destinations chosen at random this backlog has no bound.

Random destinations produce, with a probability that is never zero, a run of any
length in which two or more lanes send to one egress port. Two lanes offer it
one cell every 5.12 cycles, and it sends at most one every 8 cycles. Once those
flows have as many cells in flight as their credits allow, the two-cell buffers
of these ingress ports fill with waiting cells and ``in<i>_ready`` is held low
between commits. With n lanes in the run, each port then takes about one cell
every 8n cycles, and the lane's backlog grows with the length of the run. Such a
wait is far shorter than the ``HOL_LIMIT`` of 1024 cycles set at reset, which
therefore discards none of these cells.

Reset sequence
--------------

#. Hold ``test_mode`` and ``scan_en`` low and run ``clk`` and ``tck``.
#. Assert ``rst_n`` and ``trst_n``. Their order is free, but both must be low
   together for a time. If ``trst_n`` is not driven, five rising edges of
   ``tck`` with ``tms`` high while ``rst_n`` is low reset the TAP instead.
#. Hold ``rst_n`` low for at least two rising edges of ``clk``. While it is low,
   all ``in<i>_ready`` and ``out<j>_valid`` are 0.
#. Release ``trst_n`` and ``rst_n``, in either order. The TAP stays in
   Test-Logic-Reset with IDCODE selected until a rising edge of ``tck`` with
   ``tms`` low. Its ``MBIST_STATUS`` reads 0.
#. At the second rising edge of ``clk`` after ``rst_n`` goes high the core
   leaves reset, and at the third all ``in<i>_ready`` rise. A beat may be
   offered on any ingress port from the first cycle after the reset and is
   accepted when ``in<i>_ready`` is high. All ports and planes are enabled and
   ``HOL_LIMIT`` is 1024 cycles.

A read of register 0x00 through a configuration request then returns
32'h43425801. Either reset can be applied alone at any time. A core reset alone
loses all cells in the slice and leaves the TAP as it was, except that a TAP in
Test-Logic-Reset clears its sticky aborted bit. A TAP reset alone leaves traffic
untouched (*Cardamom-XBAR specification*, section Resets).

MBIST through the TAP
---------------------

A test of the 64 banks closes the ingress ports at their next cell boundary,
waits until the cells already committed have left, tests the banks and reopens
the ports. Cells waiting in the ingress buffers are kept. While the ports are
closed the PCS sees ``in<i>_ready`` low, so the status is read through the TAP.

Two scan operations are used, both starting and ending in Run-Test/Idle:

* An IR scan of value v takes ``tms`` 1, 1, 0, 0 to reach Shift-IR, then four
  ``tck`` cycles with ``tdi`` = v[0], v[1], v[2], v[3] and ``tms`` 0, 0, 0, 1,
  then ``tms`` 1, 0 through Update-IR. ``tdo`` shows 1, 0, 1, 0.
* A DR scan of n bits takes ``tms`` 1, 0, 0 to reach Shift-DR, then n ``tck``
  cycles with ``tdi`` bit 0 first and ``tms`` 1 on the last, then ``tms`` 1, 0
  through Update-DR. ``tdo`` gives the captured bit 0 first, and each bit is
  sampled on the rising edge that shifts it.

A run takes these steps:

#. Reset the TAP and take it to Run-Test/Idle. A DR scan of 32 bits returns the
   IDCODE 32'h1CA4D001.
#. IR scan of 4'h8 (MBIST_CTRL).
#. DR scan of 1 bit with ``tdi`` 1. The start level rises on the edge that
   leaves Update-DR. The bit shifted out is the previous level, 0.
#. IR scan of 4'h9 (MBIST_STATUS). The start level holds.
#. DR scans of 69 bits, repeated until bit 1 (done) or bit 4 (aborted) is 1. Any
   number of ``tck`` cycles may pass in Run-Test/Idle between scans. The drain
   ends with a timeout if the committed cells have not left within 8192 ``clk``
   cycles (7.7 us).
#. Read the result from the last scan. With done 1, fail 0 and timeout 0 all
   banks passed. With fail 1, bits [36:5] give the failing crosspoint banks (bit
   5 + 8p + b for plane p, bank b) and bits [68:37] the failing egress banks
   (bit 37 + 8p + j for the bank of plane p, output j). With timeout 1 no bank
   was tested.
#. IR scan of 4'h8 and DR scan of 1 bit with ``tdi`` 0. The start level falls.
   This must be done before the next run, which starts only on a new rise.

The ports reopen when the run ends, before step 7, and traffic resumes without a
reset. A run is aborted by step 7 at any time before it ends, or by a TAP reset.
After the ports reopen, the same result can be read through the configuration
registers ``MBIST_STATUS``, ``MBIST_FAIL_PLANE`` and ``MBIST_FAIL_EGRESS``.
The sign-off's gate-level simulation runs these steps on each level's final
netlist (``test=mbist``, ``mbist_fault``, ``mbist_stall``, ``mbist_reset`` and
``reset_tap``).

Power
-----

Supply enters only through the bump array. VDD and VSS bumps alternate at a
pitch of 50 um over the L, and none sit over the notch. M8 and M9 of the slice
carry power only and are tied to every bump. Signals of the slice use M1 to M7.

The power at the peak is taken from the workload run (``test=workload``) on the
final netlist with extracted parasitics, at TT, over the window in which every
port is offered one cell each 10.24 cycles with every ``out<j>_ready`` high
(1,099.6 to 3,169.8 ns of the run). The slice draws 294.5 mW with the four
planes, and one plane alone 37.81 mW in its own run. The memories are counted
with their Liberty power and a further 1.2 mW for each egress bank and 2.0 mW for
each crosspoint bank, so these figures are on the high side.

Bump and strap map
~~~~~~~~~~~~~~~~~~

The 45 bumps (23 VDD, 22 VSS) have 16 um pads at the crossings below, in um
from the slice's south-west corner. The grid keeps half a pitch from both edges
of the notch, so that the inner corner stands between four bumps. The list,
with the straps under each pad, is ``flow/slice/bumps.csv``, written by ``make
bumps`` from the outline.

::

   y \ x     48.19  98.19 148.19 198.19 248.19 298.19 348.19 398.19 448.19
   258.38      VSS    VDD    VSS    VDD    VSS    VDD      -      -      -
   208.38      VDD    VSS    VDD    VSS    VDD    VSS      -      -      -
   158.38      VSS    VDD    VSS    VDD    VSS    VDD      -      -      -
   108.38      VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
    58.38      VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
     8.38      VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD

The straps of the slice's own grid:

======  ==========  =========  =============  ==================================
layer   direction   width      pitch of a     placement
                    (um)       net (um)
======  ==========  =========  =============  ==================================
M9      vertical    2.0        6.25           VDD 1.5625 um west of each bump
                                              column and VSS as far east, so
                                              that two straps of the bump's own
                                              net lie under each pad
M8      horizontal  2.0        6.25           VSS 3.125 um above each VDD strap
M7      vertical    0.544      5.4            over the planes and the top
M6      horizontal  0.288      5.4            top's own area
M5      vertical    0.12       5.4; 2.7 over  pairs of VDD and VSS; each egress
                               each egress    bank gets pairs of its own between
                               bank           the core grid's
M1, M2  horizontal  0.018      0.54           standard cell rails
======  ==========  =========  =============  ==================================

Each plane is fed on its M6 supply pins from the M7 straps that cross it. In the
drop analyses each bump feeds the two M9 straps of its net under its pad along
the whole 16 um that the pad covers, at eight abutting points 2 um apart on each.

IR drop
~~~~~~~

The limit is 3% of the supply at 1.25 times the peak power, shared as 2.5% for
the slice's grid from the bumps to the planes' pins and 0.5% for the plane's
grid (2.0% and 0.4% at the peak itself). The figures below are from the clean
sign-off run of commit 7314033 (runs/22-clean-signoff.rst), and the release runs
repeated them (runs/23-release.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - analysis
     - limit
     - VDD, worst instance (x, y in um)
     - VSS, worst instance (x, y in um)
   * - plane, sign-off, at the peak
     - 0.4%
     - 0.234%, ``rebuffer2081`` (59.08, 56.97)
     - 0.270%, ``rebuffer2082`` (59.18, 56.70)
   * - plane, 1.25 times the peak
     - 0.5%
     - 0.410%, ``clkbuf_0_clk`` (68.42, 41.85)
     - 0.430%, ``rebuffer2081`` (59.08, 56.70)
   * - slice, 1.25 times the peak
     - 2.5%
     - 1.914%, ``PHY_EDGE_ROW_302_14_Left_3103`` (217.73, 82.89)
     - 2.006%, ``PHY_EDGE_ROW_301_14_Left_3102`` (217.73, 82.62)
   * - slice flattened with the planes' own cells and grids, 1.25 times the
       peak
     - 3%
     - 1.980%, ``u_plane0/u_bank0.u_ram`` (6.36, 247.63)
     - 2.072%, ``u_plane2/u_bank0.u_ram`` (6.36, 18.74)
   * - slice, sign-off, at the peak
     - 2.0%
     - 2.3999%, ``u_plane0`` (69.414, 228.603)
     - 2.4373%, ``u_plane2`` (69.414, 37.773)

The sign-off's figure at the slice is not met. Its analysis draws each plane's
whole current at the centres of the plane's M6 pin shapes, so the figure follows
how the plane's abstract cuts its straps and not the metal. The flattened
analysis, which draws each cell's own current through the planes' own grids,
stands in for it.

Integration rules
-----------------

The following must not be done:

* Routing any wire of the chip over the L. The abstract obstructs every layer
  there, M8 and M9 included, which carry the slice's supply mesh.
* Routing over the pins along the notch edges, or joining a notch pin on any
  layer other than its own (M4 at the ingress edge, M5 at the egress edge).
* Supplying the slice other than through its bumps. The drop figures hold only
  with every bump of the map connected.
* Driving ``test_mode`` or ``scan_en`` high while cells are carried.
  ``scan_en`` turns every register of the chains into a shift stage and opens
  the registers' clock gates, and ``test_mode`` bypasses the reset synchronizer, so that
  ``rst_n`` then resets the core directly.
* Stopping ``clk`` while ``rst_n`` is low or in the three cycles after its
  release, since the core leaves reset through a two-stage synchronizer.
* Clocking ``clk`` faster than 941 ps or ``tck`` faster than 20 ns.
* Timing paths inside the slice with its Liberty views, which hold only the
  timing at its ports.
* Starting a new MBIST run without the falling start level of step 7, since a
  held start level starts nothing.
