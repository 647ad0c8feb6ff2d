Clock gating throughout: the first gated layouts
================================================

Release 1.1 gates the clock of every register group that holds its value in
some cycles (*Cardamom-XBAR specification*, section Clock gating). This record
covers the gated RTL's first layouts of both levels and their first whole
sign-off runs, on commit 5e9a48a (its design, constraint and flow files are those
of commit 2ced017). The runs were made with their own output folders and
without ``--record``, so their record check compares against release 1.0's
figures and fails, as it must. Release 1.1 itself comes from one clean run
later.

Gating in the RTL
-----------------

Each enable has one ``clock_gate`` in the RTL, with ``scan_en`` on its test
enable, and synthesis infers none. ``make clock-gates-plane clock-gates-slice``
read the final netlists:

=====================  =============  =================  ===================  =============
level                  flip-flops     behind a gate      gates in the RTL     gates placed
=====================  =============  =================  ===================  =============
plane, release 1.0     4,009          0                  16 (memories)        16
plane                  4,009          3,655 (91.2%)      234                  330
top, release 1.0       23,362         8,192 (35.1%)      192                  192
top                    23,362         19,602 (83.9%)     858                  1,599
=====================  =============  =================  ===================  =============

With its four planes the slice has 34,222 of 39,398 flip-flops behind a gate
(86.9%). Every gate outside the memories' clock pins has its test enable on
``scan_en``, and each drives 4 to 20 flip-flops after the layout's cloning. The
locked bench passes on the RTL at both levels, and the four-state check after
reset passes on the RTL, synthesized and final netlists. Scan shift passes
through all 8 chains of the plane (598 cycles) and all 56 of the slice (1,063
cycles) on the final netlists.

The plane's mutant draw changed with its RTL. Its own bench now catches 24 of
the 30 mutants of the draw (80.0%), the slice bench catching the rest but one,
where release 1.0's draw gave 86.7%. A release counts the own bench alone
against 85%, so the plane's release run would fail this check. The one
mutant that no bench catches holds the read data gate's enable of bank 6 high,
which changes power alone, since the register's value is read only after a
read. The bench is locked, so no test was added.

Plane
-----

The first gated plane routed at 50.86% of its frozen core, outside 53% to 55%.
The core was cut to 265 rows (die 136.62 x 73.71 um), where the same netlist
routed at 53.89%. The tree builder took the cloned gates as sinks at a leaf's
depth: at the slow corner after the tree, the gated registers arrived at 267
to 291 ps by path and the free ones at 268 to 288 ps.

Two faults of the bank clock feed showed up on the way. The bank gates' feed
skipped only the bank gates as leaf drivers, so one bank gate was fed from a
buffer below a register gate and another from an enable net. After the MBIST
engine's registers were gated, the tree reached six levels in places, and two
levels up from the nearest free leaf was the clock port for banks 3 and 5. They
were then clocked about 300 ps ahead of their read data registers, and hold
repair put 64 buffers on each. The walk now goes up past any gate, and the feed
is the net up the leaf's path whose arrival leads the leaf's own feed by 30 ps.

===============================  ==============  ==============  ================
plane                            release 1.0     first gated     bank feed by
                                                 (frozen core)   arrival (265
                                                                 rows)
===============================  ==============  ==============  ================
utilization, routed              54.36%          50.86%          54.43%
hold buffers after the tree      1,391           1,631           2,236
flow setup slack, routed         n/r             +72.9 ps        +46.0 ps
===============================  ==============  ==============  ================

Most of the hold buffers are on the plane inputs' data (the port's minimum
input delay is 0) and in chains of them. The whole sign-off of the last
plane (``signoff run signoff/plane.toml``, 6 cores, 26 min) passed every check
but the record:

::

   PASS  slack        54 of 54 items passed, 908 s
   PASS  clocks       15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 22 items passed, 0 s
   SIGNOFF FAIL plane (not signed off): 28 passed; failed: record; ...

====================================  ==================  ==================
plane, sign-off                       release 1.0         first gated
====================================  ==================  ==================
power at the peak window, TT          37.81 mW            34.41 mW
logic power (less the banks)          11.73 mW            8.34 mW (-28.9%)
setup at SS, func and mbist           +49.1 ps            +51.7 ps
hold at SS, FF                        +26.2 ps, +10.1 ps  +10.3 ps, +6.7 ps
worst gating check at SS              n/a                 +52.4 ps
port register spread, worst corner    13.7 ps             13.0 ps
clock skew, insertion at SS           22.4 ps, 225.8 ps   24.1 ps, 252.0 ps
clock slew at the registers, TT       42.5 ps             51.5 ps
static IR drop at peak, worst rail    0.270%              0.253%
====================================  ==================  ==================

The worst gating check is the MBIST address gate's enable from ``rst_n``,
whose input delay is 55% of the period. The hold margin at FF fell from 10.1
to 6.7 ps, on an input data register (``xin_data`` into ``u_in7.beat_data``).

``make power-units-plane`` split the logic power of the same run by unit and
class (run 24 gives release 1.0's):

==================  ===========  =====  ============  =========  =====  ======
unit (mW)           flip-flops   clock  enable muxes  inverters  other  logic
==================  ===========  =====  ============  =========  =====  ======
inputs              0.411        0      0             0.004      0.755  1.170
rotators            0.015        0      0.002         0.003      2.202  2.222
outputs             0.819        0      0.001         0.019      0.551  1.390
bank interfaces     0.800        0      0             0.083      0.831  1.714
MBIST and scan      0.067        0      0             0          0.090  0.157
clock tree          0            1.690  0             0          0      1.690
logic               2.112        1.690  0.002         0.109      4.430  8.343
==================  ===========  =====  ============  =========  =====  ======

The flip-flops fell from 5.36 to 2.11 mW and the enable muxes from 0.13 mW to
almost nothing. The clock tree fell from 1.92 to 1.69 mW, of which the 330
gates draw 0.35 mW. The repair and hold cells rose from 1.41 to 1.67 mW.

Slice
-----

The slice was placed around the new planes within its frozen outline. The
planes stay on the core's edges and the spine takes the 8.64 um that they
leave (117.18 um). rst_n has its own held port buffer (run 25).

===============================  ==============  ================
slice                            release 1.0     first gated
===============================  ==============  ================
synthesis, cells                 75,345          65,859
placed utilization               53.0%           50.4%
clock buffers built              1,679           1,367
port registers moved             68              0 (none more
                                                 than 20 ps off)
hold buffers after the tree      4,196           10,599
overflow, first route            394             586
overflow, detailed routing       60              17
starts
routed violations                0               0
flow setup, hold after the       +21.3, +12.2    +24.9, +12.1
routed repair (ps)
===============================  ==============  ================

The hold buffers grew by 6,400. About 2,100 of them stand on the ingress data
registers, as in release 1.0 (1,977), and about 1,900 on the egress banks'
write data registers, behind the data from the planes, where release 1.0 had
almost none. The rest lie spread over the scan inputs of gated registers whose
neighbours in a chain hang on other gates.

The whole sign-off of this slice (``signoff run signoff/slice.toml``, 8 cores,
134 min) passed every check but four:

::

   PASS  slack        63 of 63 items passed, 2068 s
   PASS  power        4 of 4 items passed, 2455 s
   OPEN  ir           0 of 2 items passed, 4049 s
           fail drop/VDD: 2.1989 % (at most 2), 15.4 mV at u_plane0 (69.414, 228.603) [open: tool: ...]
           fail drop/VSS: 2.2447 % (at most 2), 15.7 mV at u_plane2 (69.414, 37.773) [open: tool: ...]
   FAIL  clocks       21 of 24 items passed, 5494 s
           fail slew/func/TT: 69.492 ps (at most 60), u_ingress0.disp_slot$_DFF_P_/CLK; 1 of 23362 pins over
   PASS  mutants      2 of 2 items passed, 6487 s
   PASS  drc          3 of 3 items passed, 8024 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_plane: .../try/plane2/report.json says FAIL
   FAIL  record       18 of 23 items passed, 0 s
   SIGNOFF FAIL slice (not signed off): 26 passed; failed: clocks, levels, record; open: ir; ...

The drop at the planes' pins fell with the planes' current, from 2.3999% and
2.4373% to 2.1989% and 2.2447%, and stays open on its 'tool:' row, whose
reason now gives these figures. One register's clock pin, of 23,362, read
69.5 ps of slew at TT. The ten dispatch registers of ingress port 0 stood under
one gate across about 80 um, and the buffer that the tree put below the gate
drove two of them 30 and 50 um away. The clone step now also splits a gate
whose registers lie more than 40 um apart (width and height of their box
added). On the same placement that makes 1,669 register gates of the top's
794, against 1,535, and no laid-out slice has been built with it yet.

The levels check fails because the plane's run above failed its record. The
figures of the two runs against release 1.0's:

====================================  ==================  ==================
slice, sign-off                       release 1.0         first gated
====================================  ==================  ==================
power at the peak window, TT          294.5 mW            269.2 mW
logic power (less planes and banks)   64.6 mW             52.82 mW (-18.2%)
setup at SS, func and mbist           +19.3 ps            +40.0 ps
setup at SS, shift                    +129.8 ps           +87.2 ps
hold at SS, FF                        +32.5 ps, +9.2 ps   +31.6 ps, +9.2 ps
port register spread, worst corner    34.3 ps             19.9 ps
clock skew, insertion at SS           84.2 ps, 510.1 ps   48.0 ps, 560.2 ps
clock slew at the registers, TT       56.9 ps             69.5 ps (1 pin)
drop at the planes' pins              2.40%, 2.44%        2.20%, 2.24%
====================================  ==================  ==================

The project's own checks on the same layouts: flat timing of the slice with
its planes' netlists and parasitics (setup +40.0 ps at SS, hold +6.4 ps at FF
in func and +3.1 ps in shift; release 1.0 read +25.2 and +9.2), the clock tree
(the top's registers 49.0 ps of skew and 599.7 ps mean insertion at SS, 34.8
and 336.5 ps at FF; the planes' registers 562.2 and 307.4 ps), the floorplan
and scan rules (``make check-final-slice``, every rule, the reset port buffer's
among them), plain channels (at most 2.15 um) and no SLVT cells. The drop at
1.25 times peak of the slice and of the flattened slice was not run on these
layouts: the flow had rebuilt the plane with the next change before the
scripts ran.

``make power-units-slice`` gives the top's logic power by unit and class:

===========================  ==========  ======  =====  =========  ======  ============  ======
unit (mW)                    flip-flops  clock   muxes  inverters  other   repair, hold  logic
===========================  ==========  ======  =====  =========  ======  ============  ======
ingress ports                5.305       0       0.016  0.331      5.261   4.057         10.912
plane selection              1.666       0       0.002  0.001      0.166   0.097         1.836
transport                    1.098       0       0      0.517      11.682  10.875        13.297
egress ports                 4.413       0       0.139  0.126      7.110   5.843         11.789
egress bank input registers  1.680       0       0.008  0.103      2.005   1.681         3.796
configuration                0.136       0       0      0.001      0.049   0.033         0.186
test                         0.204       0       0      0          0.336   0.300         0.540
clock tree                   0           10.462  0      0          0       0             10.462
logic                        14.502      10.462  0.165  1.080      26.609  22.886        52.816
===========================  ==========  ======  =====  =========  ======  ============  ======

The column repair, hold is the part of other that the repair steps added.

Against release 1.0 (run 24) the flip-flops fell from 24.88 to 14.50 mW and
the enable muxes from 0.95 to 0.17 mW, as planned. The clock tree rose from
9.38 to 10.46 mW: its buffers draw 8.53 mW and its 1,599 gates 1.93 mW. The
repair and hold cells draw 22.89 mW, against 23.88 mW, though there are 6,400
more hold buffers. The 3,760 ungated flip-flops draw 1.38 uW each on average,
5.2 mW in all, and the script estimates the egress output register, left
ungated for its enable's timing, at 1.13 mW if it were gated at the ingress
rows' rate, which its load in about 90% of the cycles does not reach. The
logic target is missed by 1.15 mW. The next attempts are the clock tree's own
power (fewer, fuller gates within the slew limit, and the buffers that the
tree builds above them) and the groups under 4 bits that share a port's
activity.

Noticed and left alone
----------------------

- The plane's own bench catches 80.0% of its mutant draw, against 85% at a
  release (above).
- The slice's 10,599 hold buffers after the tree are 6,400 more than in release
  1.0, and they draw power with the data that they delay. Their causes were
  read, not yet mended.
- The planes' registers are clocked 37 ps (SS) and 29 ps (FF) ahead of the top's
  mean, as in release 1.0 (35 ps at SS).
- The plane bench's two MBIST checks on ``mbist_run`` pass in the unit bench
  only because the simulator there applies a write after a clock edge at that
  edge. The sign-off's bench is not affected.
- The slice bench shows ``out<j>_sop`` at 1 beside a low ``out<j>_valid`` from
  cycle 15 after reset in ``test=reset_core``, as in release 1.0. The interface
  does not say what ``sop`` holds while ``valid`` is low, and the output was
  left as it is.
