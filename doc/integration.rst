Cardamom-XBAR integration notes
===============================

The slice is an L-shaped hard block of W x H with the lane PCS in a notch of W/3
x H/2 at its north-east corner. Its ingress ports face the PCS on the notch's
west-facing edge and its egress ports on the notch's south-facing edge. The
outline at the first cut was 432 x 242 um with a notch of 144 x 121 um. It now
stands at 484.785 x 266.76 um with a notch of 161.595 x 133.38 um, and is fixed
at RTL freeze (*Cardamom-XBAR specification*, section Floorplan).
The slice is delivered as GDS, LEF, Liberty, netlist, SPEF and SDC, with the pin
order below and the bump and strap map.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the slice with the four planes' layout merged in, and the plane alone
   * - LEF
     - pins, supply pins (M9 straps at the slice, M6 straps at the plane) and
       obstructions on every layer. The slice's obstructions cover the L only,
       so the notch is free for the PCS.
   * - Liberty
     - one view for each of SS, TT and FF, each written with only that corner's
       libraries loaded, from the functional constraints without driving cells,
       with parasitics extracted from the routed layout. The slice's views read
       the plane's view of the same corner.
   * - netlist, SPEF
     - the final netlist and the parasitics extracted from the routed DEF
   * - SDC
     - the constraints of every mode (``func``, ``shift`` or ``mbist``, chosen by
       the ``SIGNOFF_MODE`` environment variable, ``func`` by default) and the
       port drivers in a file of their own

The Liberty views give only the timing seen at the ports: the setup and hold of
each input and the clock-to-output of each output. Paths between registers
inside the slice are timed by its sign-off and by the flat analysis of the
whole slice.

PCS-edge pin order
------------------

Lane 0 is nearest the inner corner of the notch on both edges, and the lanes
follow in order away from the corner. Within the group of lane i the pins are
placed in the order valid, sop, data[0] to data[63], ready, going away from the
corner. This is the planned order, and the pin placement script implements it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - edge
     - lanes from the inner corner
     - pins of lane group i, away from the corner
   * - notch west-facing edge (ingress)
     - 0 to 7, northward
     - ``in<i>_valid``, ``in<i>_sop``, ``in<i>_data[0]`` to ``in<i>_data[63]``,
       ``in<i>_ready``
   * - notch south-facing edge (egress)
     - 0 to 7, eastward
     - ``out<i>_valid``, ``out<i>_sop``, ``out<i>_data[0]`` to
       ``out<i>_data[63]``, ``out<i>_ready``

A lane group has 67 pins and each edge 536. Within a group, k is 0 for valid, 1
for sop, 2 + n for data[n] and 66 for ready, and pin k of lane group i is pin
67i + k counted from the inner corner. At the first-cut outline the edges are
121 um (ingress) and 144 um (egress) long, an average pitch of 0.23 um and 0.27
um. The exact positions are those of the slice LEF.

``clk`` and ``rst_n`` enter at the inner corner. The TAP and scan pins (``tck``,
``tms``, ``tdi``, ``trst_n``, ``tdo``, ``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``) are on the south edge.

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

Reset sequence
--------------

#. Hold ``test_mode`` and ``scan_en`` low and run ``clk`` and ``tck``.
#. Assert ``rst_n`` and ``trst_n``. Their order is free. If ``trst_n`` is not
   driven, five rising edges of ``tck`` with ``tms`` high reset the TAP instead.
#. Hold ``rst_n`` low for at least two rising edges of ``clk``. While it is low,
   all ``in<i>_ready`` and ``out<j>_valid`` are 0.
#. Release ``trst_n`` and ``rst_n``, in either order. The TAP stays in
   Test-Logic-Reset with IDCODE selected until a rising edge of ``tck`` with
   ``tms`` low.
#. At the second rising edge of ``clk`` after ``rst_n`` goes high the core
   leaves reset, and at the third all ``in<i>_ready`` rise. A beat may be
   offered on any ingress port from the first cycle after the reset and is
   accepted when ``in<i>_ready`` is high. All ports and planes are enabled and
   ``HOL_LIMIT`` is 1024 cycles.

A read of register 0x00 through a configuration request then returns
32'h43425801. Either reset can be applied alone at any time. A core reset alone
loses all cells in the slice and leaves the TAP as it was, and a TAP reset alone
leaves traffic untouched (*Cardamom-XBAR specification*, section Resets).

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

Power
-----

Supply enters only through the bump array. VDD and VSS bumps alternate at a
pitch of 50 um over the L, and none sit over the notch. M8 and M9 of the slice
carry power only and are tied to every bump. Signals of the slice use M1 to M7.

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
