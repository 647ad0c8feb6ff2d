Power by unit and gating share of release 1.0
=============================================

Release 1.1 is to gate every register group that holds its value in some
cycles, and to bring the logic power of each level (the total less its macros)
20% below release 1.0's at the workload's peak. To see where that power goes,
the instance power of release 1.0's sign-off (commit 7314033, the release runs
of run 23, TT, 1,099.56 to 3,169.76 ns) was split by unit and cell class on the
final netlists of the same build, and the flip-flops behind a clock gate were
counted. The scripts are those of commit 99292cb. Every figure below is from those
two release runs. The make targets ran with ``PLANE_NETLIST``,
``SLICE_NETLIST``, ``PLANE_VIEWS``, ``PLANE_POWER_RUN`` and ``SLICE_POWER_RUN``
set to that build's final netlists, plane views and release run folders.

Method
------

``make power-units-LEVEL`` reads the run's ``power/instances.tsv`` and the
level's final netlist, with the Liberty views of the typical corner for pin
directions and cell functions. Every instance of the table must be in the
netlist and the other way round, with the same cell. Only the fill, decap and
tap cells, at 0 W, are missing from the netlists (31,668 in the plane, 200,371
in the slice). A memory counts with its Liberty power and the sign-off's own
addition for it (``power.macro_mw``), and each plane in the slice with its own
run's 37.81 mW. The sums equal the sign-off's totals, 37.810 mW and 294.511 mW,
and the script fails if they differ by more than a part in a million.

The cell classes are found in the netlist:

=======================  ==============================================================
class                    cells
=======================  ==============================================================
flip-flops               the Liberty ``ff`` cells
clock                    every buffer, inverter and ICG on the way back from a clock pin
                         of a flip-flop, ICG or macro, and buffers hung on those nets
enable muxes             the cell that selects a flip-flop's own output back into D, the
                         D driver or the cell one step behind it. It takes the output,
                         and D holds it in some input states and ignores it in others
                         (D evaluated over the sources behind its buffers and inverters).
inverters                inverters whose input is a flip-flop's output
other                    every other cell. The repair and hold cells among them are those
                         that the layout's repair steps name (``hold*``, ``rebuffer*``,
                         ``max_length*``, ``load_slew*``).
=======================  ==============================================================

Flip-flops and gates take their unit from their names. Plane selection is the
``u_select`` instance of each ingress port (rtl/ingress_port.v), which holds
the registers of rtl/plane_select.v. The test unit of the slice holds the TAP,
both MBIST engines, the reset synchronizer and the top's MBIST relays and
``plane_rst_n``. An enable mux or output inverter belongs to its flip-flop's
unit. Any other cell is split in equal parts between the units of the registers
whose data pins its fan-out cone reaches, an ICG's enable and a memory's data
pins counting for the unit that owns them. A cell that reaches scan pins alone
(SE, SI, the scan ports and the planes' scan pins) is the test unit's (MBIST
and scan in the plane). A cell that reaches no register's data pin but ports or
plane pins takes the units of the registers in its fan-in cone, as do the
buffers that drive a plane's input and the next flip-flop's SI pin after a
transport register. The plane's rotators hold no register but the two rotation
counters, so a cell fed by a rotation bit through its buffer and inverter tree
is counted as theirs, as their muxes would otherwise fall to the bank and
output registers that they feed.

Plane
-----

``make power-units-plane``, logic power in mW:

================  ==========  =====  ======  =========  =====  ===============  ======
unit              flip-flops  clock  enable  inverters  other  of it repair     logic
                                     muxes                     and hold
================  ==========  =====  ======  =========  =====  ===============  ======
inputs                 0.938  0.000   0.029      0.019  0.454            0.203   1.440
rotators               0.016  0.000   0.002      0.002  2.533            0.753   2.553
outputs                2.696  0.000   0.032      0.032  0.263            0.042   3.023
bank interfaces        1.637  0.000   0.062      0.251  0.744            0.398   2.695
MBIST and scan         0.076  0.000   0.000      0.000  0.020            0.016   0.096
clock tree             0.000  1.921   0.000      0.000  0.000            0.000   1.921
logic                  5.362  1.921   0.125      0.305  4.015            1.412  11.728
================  ==========  =====  ======  =========  =====  ===============  ======

Cells:

================  ==========  =====  ======  =========  ======  ===============  ======
unit              flip-flops  clock  enable  inverters  other   of it repair     logic
                                     muxes                      and hold
================  ==========  =====  ======  =========  ======  ===============  ======
inputs                   664      0     648        475   2,271            1,351   4,058
rotators                   6      0       4          4   3,063              188   3,077
outputs                2,120      0   1,992      1,939   3,132              198   9,183
bank interfaces        1,160      0   1,136      1,289   2,257              562   5,842
MBIST and scan            59      0      24         33     974              292   1,090
clock tree                 0     98       0          0       0                0      98
logic                  4,009     98   3,804      3,740  11,697            2,591  23,348
================  ==========  =====  ======  =========  ======  ===============  ======

The eight banks add 26.082 mW, of which 16 mW is the sign-off's addition. The
clock tree is 82 buffers and inverters at 1.863 mW and the 16 bank gates at
0.058 mW. The repair and hold cells are 2,223 buffers at 1.058 mW and 368
inverters at 0.354 mW.

Slice
-----

``make power-units-slice``, logic power in mW:

===========================  ==========  =====  ======  =========  ======  ===============  ======
unit                         flip-flops  clock  enable  inverters  other   of it repair     logic
                                                muxes                      and hold
===========================  ==========  =====  ======  =========  ======  ===============  ======
ingress ports                     7.144  0.000   0.123      0.188   6.805            5.477  14.260
plane selection                   2.100  0.000   0.004      0.001   0.181            0.104   2.285
transport                         1.296  0.000   0.000      0.330  12.275           11.553  13.901
egress ports                      8.516  0.000   0.651      0.331   6.980            4.832  16.477
egress bank input registers       4.032  0.000   0.168      0.129   1.489            1.280   5.817
configuration                     1.396  0.000   0.002      0.001   0.077            0.055   1.477
test                              0.393  0.000   0.000      0.000   0.587            0.577   0.980
clock tree                        0.000  9.384   0.000      0.000   0.000            0.000   9.384
logic                            24.876  9.384   0.947      0.980  28.394           23.877  64.581
===========================  ==========  =====  ======  =========  ======  ===============  ======

Cells:

===========================  ==========  =====  ======  =========  ======  ===============  =======
unit                         flip-flops  clock  enable  inverters  other   of it repair     logic
                                                muxes                      and hold
===========================  ==========  =====  ======  =========  ======  ===============  =======
ingress ports                    10,840      0   1,911        764  19,415           10,065   32,930
plane selection                   1,672      0   1,152        674   6,255            1,569    9,753
transport                           732      0       0        270   9,304            8,456   10,306
egress ports                      5,560      0   5,197      3,343  19,597            8,520   33,697
egress bank input registers       3,008      0   2,656      2,250  12,430            9,236   20,344
configuration                     1,094      0   1,024        470   5,210            2,157    7,798
test                                456      0     283        341   8,085            5,984    9,165
clock tree                            0  1,963       0          0       0                0    1,963
logic                            23,362  1,963  12,223      8,112  80,297           45,987  125,957
===========================  ==========  =====  ======  =========  ======  ===============  =======

The 32 egress banks add 78.690 mW (38.4 mW of it the sign-off's addition) and
the four planes 151.240 mW. The clock tree is 1,771 buffers and inverters at
9.103 mW and 192 gates at 0.282 mW. The repair and hold cells are 41,859
buffers at 17.614 mW and 4,128 inverters at 6.263 mW.

These agree with the plan's figures for the flip-flops (24.9 mW), clock
buffers (9.1 mW) and repair and hold buffers (17.4 mW), but not for the
inverters. The 8.9 mW that the plan
gives to the inverters at the flip-flops' outputs is every inverter outside the
clock tree. Those at the outputs draw 0.980 mW, and the repair steps' inverters
6.263 mW. The transport stages, which hold 732 flip-flops, draw 13.901 mW,
11.553 mW of it in repair and hold cells along the routes to the planes. The
test unit's other cells draw 0.587 mW, almost all in repair and hold buffers
between the flip-flops of the scan chains, which toggle with the flip-flops
that feed them in functional mode too.

Saving from gating before any RTL change
----------------------------------------

The enabled flip-flops are those with an enable mux. They are grouped by the
source of their enable (behind its buffers and inverters), and each group of 4
or more flip-flops clocked from ``clk`` counts as gated. The TAP's ``tck``
registers stay out of the count, as the plan keeps them ungated. A gated
flip-flop saves its own measured power less 0.356 uW, the mean of the 8,192
gated ingress row flip-flops of the slice's run, together with its mux. Each
group costs one gate for every 22 flip-flops (R14's 20 to 25), at 0.514 uW, the
mean of the 128 row gates. The plane has no gated flip-flop of its own, so both
powers come from the slice's run. An ungated flip-flop draws 1.337 uW on
average in the plane and 1.448 uW in the slice.

Plane (mW):

================  ==========  =======  =====  ======  =====  ==========  =====  =====  ======
unit              flip-flops  enabled  gated  groups  gates  flip-flops  muxes  gates  saving
================  ==========  =======  =====  ======  =====  ==========  =====  =====  ======
inputs                   664      648    584      16     40       0.632  0.029  0.021   0.641
rotators                   6        4      0       0      0       0.000  0.000  0.000   0.000
outputs                2,120    1,992  1,817     161    177       1.662  0.029  0.091   1.600
bank interfaces        1,160    1,136  1,136      24     64       1.181  0.062  0.033   1.211
MBIST and scan            59       24      6       1      1       0.006  0.000  0.001   0.005
logic                  4,009    3,804  3,543     202    282       3.481  0.121  0.145   3.457
================  ==========  =======  =====  ======  =====  ==========  =====  =====  ======

Slice (mW):

===========================  ==========  =======  ======  ======  =====  ==========  =====  =====  ======
unit                         flip-flops  enabled  gated   groups  gates  flip-flops  muxes  gates  saving
===========================  ==========  =======  ======  ======  =====  ==========  =====  =====  ======
ingress ports                    10,840    1,911   1,770      48    104       1.954  0.096  0.053   1.997
plane selection                   1,672    1,152     291      64     64       0.241  0.001  0.033   0.209
transport                           732        0       0       0      0       0.000  0.000  0.000   0.000
egress ports                      5,560    5,197   4,796     349    453       5.825  0.639  0.233   6.231
egress bank input registers       3,008    2,656   2,498      97    161       2.465  0.160  0.083   2.542
configuration                     1,094    1,024     927      46     58       0.851  0.002  0.030   0.823
test                                456      283     106       4      7       0.098  0.000  0.004   0.095
logic                            23,362   12,223  10,388     608    847      11.434  0.897  0.435  11.897
===========================  ==========  =======  ======  ======  =====  ==========  =====  =====  ======

::

   xbar_plane: logic after gating 8.271 mW (-29.5%), target at most 9.383 mW (20% below 11.728 mW): meets it
   xbar_slice: logic after gating 52.685 mW (-18.4%), target at most 51.665 mW (20% below 64.581 mW): misses it by 1.020 mW

The plane's 3,804 enable muxes are the 3,800 of R15. Its 261 enabled
flip-flops that stay on a mux are in groups of one to three (slot and valid
bits, counters). In the slice, most of plane selection's 1,152 enabled
flip-flops are its two-bit occupancy counters and one-bit slot reservations,
which stay on a mux. The transport stages load in every cycle and give nothing
until their payload loads only with valid data. Their 732 flip-flops draw
1.296 mW, so that change can add at most about 1.0 mW at 0.356 uW a
flip-flop, which is about the slice's shortfall.

Gating share
------------

``make clock-gates-plane`` and ``make clock-gates-slice``::

   xbar_plane: 4009 flip-flops, 0 behind a clock gate (0.00%), 16 clock gates
     16 gates clocking macro clock pins alone, test enable tied low
   xbar_slice: 23362 flip-flops, 8192 behind a clock gate (35.07%), 192 clock gates
     128 gates clocking flip-flops, test enable on scan_en
     64 gates clocking macro clock pins alone, test enable tied low
     flip-flops behind one gate: 64 to 64 (u_ingress0.gen_row[0].u_cg.u_icg)

With the four planes' flip-flops the slice has 8,192 of 39,398 behind a gate
(20.8%). Every gate is inside ``clock_gate``. The accepted names are
``PATH.GATE.u_icg`` with GATE an instance of ``clock_gate`` in rtl/ (``u_cg``,
``u_cg_read``, ``u_cg_write``), and the load clones ``PATH.GATE.u_icg_clone``
and ``PATH.GATE.u_icg_cloneN``. ``make test-figures`` refuses
tests/cases/clock_gates_bad.v, which holds a wrapper gate with its test enable
tied low, a gate named as synthesis would infer it and a clone that passes::

   FAIL u_out3.u_cg.u_icg: SE tied low, though the gate clocks 1 flip-flop
   FAIL u_out4.clkgate_xout_data: ICG outside the clock_gate wrapper, its name is not PATH.GATE.u_icg[_clone[N]] with GATE one of u_cg, u_cg_read, u_cg_write
   ok clock-gates: refused

It also refuses the power table of another design (tests/cases/ir_power_other_names.tsv)::

   FAIL power_by_unit: 3 instances of the power table are not in the netlist: u_core.pc_reg[0], u_core.alu.add_0, u_cache.u_ram
   ok power-units: refused

Not checked
-----------

A gated flip-flop is taken at the ingress rows' 0.356 uW. A row loads in only
a small share of the cycles, so groups that load more often will draw more, and
the flip-flops' saving is an upper bound. The clock buffers below the new gates,
which stop with them, and the hold buffers that gating adds between gated and
free branches are not counted. The clone names are a rule for the layout flow,
which clones no gate yet. The row gates of release 1.0 clock 64 flip-flops each,
more than the 20 to 25 that R14 allows for the new gates.
