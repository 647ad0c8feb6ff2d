Cardamom-XBAR specification
===========================

Cardamom-XBAR is the four-plane buffered-crossbar slice of a cell fabric chip.
It switches eight links of 53.125 Gb/s. Eight ingress ports take 64-byte cells
from the lane PCS, stamp each cell with the sequence number of its flow and send
it whole to one of four identical 8x8 crossbar planes. A plane holds the cell in
a crosspoint queue and passes it to an egress bank. Eight egress ports restore
the order of each flow and return the cells to the PCS. A flow is an (ingress
port, egress port) pair, and there are 64 flows.

The slice is the parallel packet switch of "Research on new kind of parallel
packet switch based on CICQ" (Ren, Lan, Hu, Cheng), sections 3.1 to 3.3, with a
single traffic class and two changes. The ingress chooses the plane by
crosspoint occupancy and free egress slot instead of the fixed plane rotation of
section 3.1, and the egress restores order by sequence number instead of the
plane pointers of section 3.3. The plane outputs keep the longest-queue-first
service of section 3.2.

The core clock ``clk`` runs at 1.0625 GHz. The constraints use a period of 941
ps, which is 0.02% shorter than the lane word clock. A lane delivers 50 bits per
cycle, one cell per 10.24 cycles. The 64-bit paths inside the slice carry one
cell per 8 cycles, and this speed-up absorbs collisions. The egress assumes that
the PCS accepts 64-bit bursts, because an egress port drained at exactly the
lane rate under uniform lane-rate traffic is loaded to 100% and its queue does
not settle.

Levels and units
----------------

The slice has two levels. The plane is hardened once and placed four times.

============  ==============  ==================  =============
level         module          instances           sign-off name
============  ==============  ==================  =============
slice (top)   ``xbar_slice``  1                   ``slice``
plane         ``xbar_plane``  ``u_plane0`` to     ``plane``
                              ``u_plane3``
============  ==============  ==================  =============

The units and their instance names are listed below. Instance names are fixed,
because the memory fault keys and the layout scripts use them.

=========================  =====================  ===========================
instance                   module                 function
=========================  =====================  ===========================
``u_ingress0`` to 7        ``ingress_port``       framing, buffer, commit,
                                                  dispatch
(inside each ingress)      ``plane_select``       plane selection and credits
``u_plane0`` to 3          ``xbar_plane``         crossbar plane
``u_bank0`` to 7 (plane)   ``xpoint_bank``        crosspoint bank, 128x64
``u_out0`` to 7 (plane)    ``plane_output``       output scheduling and read
``u_mbist`` (plane)        ``mbist_engine``       BIST of the plane's banks
``u_ebank_p<p>_o<j>``      ``egress_bank``        egress bank of plane p,
                                                  output j (32)
``u_egress0`` to 7         ``egress_port``        reorder and output
``u_config``               ``config_unit``        registers and requests
``u_tap``                  ``tap_controller``     IEEE 1149.1 TAP
``u_mbist_seq``            ``mbist_sequencer``    MBIST entry, run and exit
``u_mbist_egress``         ``mbist_engine``       BIST of the 32 egress banks
``u_reset_sync``           ``reset_sync``         core reset synchronizer
=========================  =====================  ===========================

SRAMs are instantiated only in ``xpoint_bank`` and ``egress_bank``, clock gates
only through ``clock_gate`` (around ``ICGx1_ASAP7_75t_R``), synchronizers only
through ``sync_cell`` and the core reset synchronizer only through
``reset_sync``.

Pipeline
--------

Ingress port
~~~~~~~~~~~~

Each ingress port stores whole cells in a buffer of two cells, 16 words of 64
bits in flip-flops with one clock gate for each word row. The buffer is needed
because the PCS delivers beats with gaps at 50 bits per cycle, while a plane
takes the eight beats of a cell on consecutive cycles. The framing rules of
*Cardamom-XBAR interface*, section Framing, are applied as the beats arrive.
Nothing is committed before the eighth beat of a cell is accepted. A dropped
cell therefore holds no sequence number and no credit.

The complete cell at the head of the buffer is handled as follows:

* A configuration request moves to the port's request register in one cycle when
  that register is free.
* A data cell for an egress port whose ``PORT_ENABLE`` bit is 0 is discarded.
* Any other data cell commits when a plane is eligible, the dispatcher is free
  and the port is not closed for MBIST.

A commit selects the plane, stamps the sequence number, takes one crosspoint
credit and reserves one egress slot. It can take place at the earliest in the
cycle in which the eighth beat is accepted. The dispatcher then sends the eight
beats on consecutive cycles over the port's broadcast bus, which carries data,
``sop`` and the tag to all four planes with one valid for each plane. Two
selections of one port do not meet in the pipeline, because a port commits at
most one cell per 8 cycles.

Each flow has a 4-bit sequence number at its ingress port. It starts at 0 and
advances by one for each committed data cell. Configuration requests take none.

A head timer counts the cycles in which the complete cell at the head has
waited. When the count exceeds ``HOL_LIMIT``, the cell is discarded, whether it
is data or a configuration request, and ``DISCARD_COUNT[i]`` counts it. The
timer starts again from 0 for each new head cell and holds its count while the
port is closed for MBIST. All discards take place before commit and leave no gap
in the sequence of a flow.

Plane selection
~~~~~~~~~~~~~~~

Plane selection keeps two sets of credits in each ingress port i. For each plane
p and output j it holds the occupancy of crosspoint (i, j) on plane p (0 to 2
cells) and the free egress slots of flow (i, j) on plane p. Plane p is eligible
for a cell to output j when all of the following hold:

* ``PLANE_ENABLE[p]`` is 1.
* The occupancy of crosspoint (i, j) on p is below 2.
* An egress slot of flow (i, j) on p is free.
* Fewer than W cells of flow (i, j) are in flight.

Among the eligible planes the one with the lowest occupancy is taken. Ties go to
the first eligible plane after the one chosen last for the same output, by a
rotating pointer for each (port, output). The pointer keeps the per-flow spread
of section 3.1 of the reference, and without it all ties would go to plane 0
(*Cardamom-XBAR design review*, R1).

The counters are read, compared and written in one cycle. The comparison uses
the registered counter values. Returned credits are registered on arrival and
applied in the same update as the selection. The next value of a counter is the
current value plus the cell selected minus the credit returned. A credit that
arrives at the port in cycle t is therefore seen by the comparison in cycle
t + 2. The pointers start at plane 3 after reset, and the first tie goes to
plane 0.

Credits return to the ingress ports over two sets of wires at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - credit
     - returned when
     - ingress port and input bit
   * - crosspoint (p, j)
     - plane p has read the last beat of the cell from its bank
       (``xcredit_valid[j]``)
     - port ``xcredit_src[3j+2:3j]``, bit 8p + j of ``xp_return``
   * - egress slot s of flow (i, j) on plane p
     - the last beat of the cell has left ``out<j>``
     - port i, bit 2(4j + p) + s of ``eg_return``

Plane
~~~~~

A plane has eight inputs and eight outputs. Its inputs are registered at the
plane boundary, and the path from a plane pin to that register has 45% of the
period, which leaves room for light logic only. The plane has no back-pressure,
because the ingress holds the crosspoint credits.

The crosspoint buffers hold 64 crosspoints of two cells each, 1,024 words of 64
bits, in eight two-port banks of 128 words. The banks are shared by rotation. In
cycle t, bank b is written by input (b - t) mod 8 and read by output
(b - t) mod 8. Input i thus writes bank (i + t) mod 8 and output j reads bank
(j + t) mod 8, and each bank takes one write and one read per cycle.

A cell has the same address in all eight banks, {input[2:0], output[2:0],
xslot}. The crosspoint slot xslot (0 or 1) is chosen by the plane at beat 0 from
the free slots, and the two slots of a crosspoint are read in the order they
were filled. If beat 0 was written to bank s, beat k is in bank (s + k) mod 8
and bank s is kept in the slot's descriptor. A crosspoint counts a cell from its
first beat.

Each output takes its next cell from the crosspoint with the longest queue among
those of its column that hold a cell. Ties go to the lowest input after the
input served last. The output starts reading the cell in the first cycle, at
least one cycle after beat 0 was written, in which its rotation reaches bank s.
This is 1 to 8 cycles after the write of beat 0. From then on the read of beat k
follows the write of beat k by the same distance, so a read never overtakes its
write. The one-cycle minimum avoids a read of an address in the cycle it is
written, which the macro leaves undefined.

The read data pass a read rotator and the plane output register. The eight beats
of a cell leave on ``xout`` on consecutive cycles with ``sop`` and the tag
{src[2:0], seq[3:0], eslot} on beat 0. When the last beat has been read from its
bank, the output returns a crosspoint credit on ``xcredit_valid[j]`` with the
input on ``xcredit_src``. Both outputs are registered.

Egress
~~~~~~

Egress bank (p, j) takes output j of plane p into an input register and writes
beat k of a cell from source i at address {i, eslot, k}, where eslot is present
only when ESLOTS is 2. It reports each beat 0 to egress port j with its source,
sequence number and slot.

Egress port j keeps the next expected sequence number of each of its eight flows
and, for each plane, source and slot, a present bit and the sequence number of
the cell held there. It picks, round robin over the flows, a cell whose sequence
number is the expected one and sends it as soon as its beat 0 is in the bank.
When the last beat has left ``out<j>``, the present bit is cleared, the expected
number advances, the egress slot credit returns to the ingress port and
``CELLS_OUT[j]`` counts.

Each egress port has a response slot of one cell for configuration responses.
The response is sent at the next cell boundary, ahead of data.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit serves the eight request registers round robin, starting
after the port served last, at most one request per cycle. It skips a port whose
response slot is full, so a stalled egress port delays only the requests of its
own port. A request that arrived on port i is answered on egress port i. A write
takes effect in the cycle after the request is served. The register map and the
request format are given in *Cardamom-XBAR interface*.

Test units
~~~~~~~~~~

The TAP is an IEEE 1149.1 controller with BYPASS, IDCODE and the two MBIST
registers. The slice has no boundary register, because its ports are not package
pins, and EXTEST and SAMPLE/PRELOAD select BYPASS.

One MBIST engine in each plane tests the plane's eight banks, and one at the top
tests the 32 egress banks. Each engine runs March C- (10N) over all words of its
banks in parallel at the core clock, with the all-zero and the all-one data
background and all write mask bits set. The sequencer closes the ports, waits
for the drain, runs the engines and reports the result, as described under MBIST
entry and exit below.

Latency
-------

Latency is counted from the transfer of beat 0 at an ingress port to the
transfer of beat 7 at the egress port, with no other traffic, the source at the
lane rate and ``out<j>_ready`` high. The limit is 42 cycles.

===================================================  =========
stage                                                cycles
===================================================  =========
beats 1 to 7 received at 50 bits per cycle           9
commit, buffer read into the dispatch register       1
transport register in the spine                      1
transport to the plane input register                1 to 2
first write into the banks                           1
wait for the output's rotation                       1 to 8
bank read, read rotator, plane output register       2
egress bank input register and write                 1
reorder decision, bank read, read register, output   4
beats 1 to 7 sent                                    7
total                                                28 to 36
===================================================  =========

Beats 1 to 7 are 448 bits, which take 9 cycles at the lane rate. The 6 cycles
left below the limit are kept for further transport registers that placement
may call for. The testbench run ``test=latency`` reports the figure
``latency_cycles``.

Throughput
----------

The target is one cell per 10.24 cycles on all eight ports at once, with all
``out<j>_ready`` high. The 64-bit paths carry one cell per 8 cycles, and the
estimated saturation rate with uniform destinations is about 9.1 cycles per
cell. The workload run (``test=workload``) first offers each port one cell per
10.24 cycles for the power window (figures ``peak_start_ns`` and
``peak_end_ns``), then offers cells back to back. It reports the mean cycles per
accepted cell of the worst port (``cycles_per_cell``) and the share of cells
carried by each plane, which must lie between 22% and 28%.

Size
----

The planned sizes rest on cell counts that the first synthesis replaces. A plane
has 24,000 cells and eight 128x64 banks. The top has 19,000 cells of its own, of
which 8,192 are ingress buffer flip-flops (8 ports, 16 words, 64 bits), and 32
egress banks. Unique logic is 43,000 cells, and the slice as placed has about
115,000 cells and 64 macros.

The plane is sized from its routed area at the required 54% utilization. The
estimate assumes 0.135 um2 per cell and 16% growth from the scan netlist to the
routed design, where the review found 8 to 24% (*Cardamom-XBAR design review*,
R10). A 128x64 bank is 8.36 x 33.6 um (281 um2), and a 64x64 bank 8.36 x 28.0 um
(234 um2).

::

   plane area = (24,000 x 0.135 x 1.16 + 8 x 281) / 0.54 = 11,100 um2
              = about 130 x 86 um

The outline follows from the floorplan below. West of the notch a row holds two
planes, a 12 um channel and a 16 um strip for the ingress buses, 288 um in all.
With the notch taking a third of the width, W is 1.5 x 288 = 432 um. Two planes
and a spine of 70 um give H = 2 x 86 + 70 = 242 um. The notch is 144 x 121 um
and the L has an area of 87,100 um2. The hub (160 x 121 um) and the spine (272 x
70 um) together give 38,400 um2 for about 10,500 um2 of top cells and banks
(19,000 x 0.135 x 1.16 + 32 x 234). The spare hub area takes decoupling
capacitors for the grid. The spine height allows two rows of 28.0 um egress
banks with room for routing. At W above 4 the egress banks are 33.6 um tall and
the spine grows by about 11 um.

First synthesis
~~~~~~~~~~~~~~~

The outline is recomputed from the first synthesis at full size and fixed at RTL
freeze. The first-synthesis column is filled from that run and is empty until
then.

===================================  ===================  ==================
figure                               planned              first synthesis
===================================  ===================  ==================
plane, cells                         24,000
plane, cell area (um2)               3,240
plane, area at 54% routed (um2)      11,100
plane, W x H (um)                    130 x 86
top, own cells                       19,000
top, ingress buffer flip-flops       8,192
top, own cell area (um2)             2,565
RESEQ_WINDOW                         4
slice, W x H (um)                    432 x 242
notch (um)                           144 x 121
===================================  ===================  ==================

Floorplan
---------

The slice is an L of W x H with the PCS notch (W/3 x H/2) cut from its
north-east corner. The outline was recomputed from the first synthesis and
placement at 454.005 x 246.24 um, with a notch of 151.335 x 123.12 um. Its
regions are given in micrometres from the south-west corner, with the core 1.08
um inside the die.

=========  ================  ================  ==================================
region     x                 y                 contents
=========  ================  ================  ==================================
plane 0    1.08 to 137.70    167.13 to 245.16  ``u_plane0``, mirrored (MX)
plane 1    148.50 to 285.12  167.13 to 245.16  ``u_plane1``, mirrored (MX)
spine      0 to 285.12       79.11 to 167.13   egress banks in two rows, buses
                                               between hub and planes
plane 2    1.08 to 137.70    1.08 to 79.11     ``u_plane2``, R0
plane 3    148.50 to 285.12  1.08 to 79.11     ``u_plane3``, R0
strip      285.12 to 302.67  123.12 to 246.24  ingress buses from the pins to
                                               the hub
hub        285.12 to 454.01  0 to 123.12       ingress and egress ports,
                                               configuration, TAP, MBIST
                                               sequencer
notch      302.67 to 454.01  123.12 to 246.24  PCS, outside the slice
=========  ================  ================  ==================================

::

   246 +----------+----+----------+--+
       | plane 0  | ch | plane 1  |  |
       |   (MX)   |    |   (MX)   |  |<- in<i>       notch (PCS)
   167 +----------+----+----------+  |
       | spine, banks of planes   |  |
       | 0 and 1 above 2 and 3    |  |
   123 |                          +--+-------------------------+
       |                          |          ^ out<j>          |
    79 +----------+----+----------+                            |
       | plane 2  | ch | plane 3  |   hub                      |
       |   (R0)   |    |   (R0)   |                            |
     0 +----------+----+----------+----------------------------+
       0         138  148        285 303    test pins        454

The spine is 88.02 um tall, 18 um more than planned, because the east-west
routes of the first placement did not fit between two full rows of banks. The
notch's edges lie on multiples of 5.13 um, where the global router's 0.57 um
cells meet the rows and the sites, so that no routing cell along a pin edge is
cut by the notch.

No plane sits under the notch. The top's logic stands in the hub, which faces
both notch edges, and in the spine. The four planes face the spine with their
pin edge, the upper two mirrored. Each plane's eight egress banks form a row in
the spine beside that plane's outputs, each bank under its own output lane,
which keeps the 32 plane-to-egress buses a few micrometres long. The banks stand
back to back in pairs, under lane boundaries 1, 3, 5 and 7 in the northern row
and 2, 4 and 6 in the southern row, with a single bank at each end. No column of
the spine then crosses two banks. The spine carries the eight ingress broadcast buses west
from the hub and the egress read buses back east, about 1,130 wires, on M6 over
the bank rows and on M2, M4 and M6 between them. Plain channels between planes
are 12 um at most.

The planes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top's east-west routes stay in the spine, because over a plane the top
has only M7, which runs north-south. Inside a plane the eight banks form one
compact array of two facing rows with their pin edges toward the rotators. The
512 bits rotated into and out of the banks each cycle then travel equal
distances.

Ingress pins stand on the notch's west-facing edge and egress pins on its
south-facing edge, lane 0 nearest the inner corner on both. ``clk`` and
``rst_n`` enter at the inner corner. Test pins stand on the south edge of the
hub. The pin order is given in *Cardamom-XBAR integration notes*, section
PCS-edge pin order.

Power delivery
~~~~~~~~~~~~~~

VDD and VSS bumps alternate on a 50 um grid over the L, and none sit over the
notch. M9 (vertical) and M8 (horizontal) are wide meshes tied to every bump. M7
straps tie them to the planes' M6 straps and to the top's M5 and M6 grid. Each
plane has M1 and M2 rails, M5 and M6 straps and supply pins on M6. Bank supply
pins (M4) are tied by M5 straps over each bank.

Static drop is linear in current, so the limit of 3% at 1.25 times peak power is
2.4% at the peak workload. It is shared as 2.0% for the top (bumps to plane
pins), where nearly all the resistance is, and 0.4% for the plane (plane pins to
its cells). An IR estimate is run on the first placed floorplan, because the
bumps of one rail are 100 um apart along a row.

Memories
~~~~~~~~

==========  ======================  =====================  =======  ===========
bank        macro                   count                  level    power
                                                                    counted
==========  ======================  =====================  =======  ===========
crosspoint  ``fakeregfile_128x64``  8 per plane, 32        plane    2.0 mW each
egress      ``fakeregfile_64x64``   32 (128x64 at W > 4)   top      1.2 mW each
==========  ======================  =====================  =======  ===========

Both macros are two-port, with read and write clocks tied to ``clk``. The read
data are registered and hold while ``ren_in`` is 0. The Liberty models are
typical only. Sign-off derates them by 10%, and figures that rest on them are
estimates. The macros block M1 to M4, and the top routes over them on M5 to M7.

The project writes the simulation models of both macros. A read of an address in
the cycle it is written returns X. For MBIST tests, a model reads the plusarg
``+ram_fault=<key>`` at time 0. It removes each character that is not a letter
or a digit from its own hierarchical path, and if the key is a substring of the
result, bit 0 of each word reads as 1. The key ``uplane2ubank5``, for example,
selects bank 5 of plane 2, and ``uebankp1o6`` selects egress bank (1, 6). The
hook works on RTL and on flattened netlists.

Clocking and timing
-------------------

``clk`` comes from the PCS side and enters at the inner corner of the notch.
``tck`` enters with the test pins and is asynchronous to ``clk``. The planes are
clocked from their ``clk`` pin, and their outputs (``xout_*``, ``xcredit_*``,
``mbist_done``, ``mbist_fail``) are registered.

Setup is checked at SS, 0.63 V, 100 C with OCV, and hold also at FF. The budgets
are the following:

=============================================  ===============================
path                                           budget
=============================================  ===============================
ingress inputs (``in*``)                       425 ps outside the slice
egress outputs (``out*``)                      425 ps outside the slice
TAP pins                                       40% of the ``tck`` period
plane pin to first flip-flop                   45% of the ``clk`` period
hub flip-flop to plane pin                     55% of the ``clk`` period
setup uncertainty, hold uncertainty            28 ps, 8 ps
=============================================  ===============================

Three signals cross between the clock domains, each through ``sync_cell``. The
MBIST start level crosses from ``tck`` to ``clk``. The ``running`` and ``done``
status bits cross back to ``tck``, and the other status bits and fail maps are
held stable while ``done`` is high and taken in ``tck`` only when the
synchronized ``done`` is 1.

Full scan covers the ``clk`` domain. The TAP is not scanned. A plane has 8 scan
chains and the top has 24 of its own, 56 at the slice. Chains are stitched by
location after the first global placement. Clock gates take ``scan_en`` as their
test enable and are open during shift.

Modes
~~~~~

=====  ========  =======  ==========================================
mode   ``clk``   ``tck``  held by case analysis
=====  ========  =======  ==========================================
func   941 ps    20 ns    ``test_mode`` 0, ``scan_en`` 0
shift  10 ns     20 ns    ``test_mode`` 1, ``scan_en`` 1
mbist  941 ps    20 ns    ``test_mode`` 0, ``scan_en`` 0, BIST side of
                          the bank multiplexers selected
=====  ========  =======  ==========================================

In all modes the clock names equal the port names. In shift mode the output of
the reset synchronizer follows ``rst_n`` directly, so that the tester controls
the reset.

Resets
------

``rst_n`` is asserted asynchronously and released through ``reset_sync``, two
flip-flops with an asynchronous clear. The ``clk`` flip-flops then use the
synchronized reset synchronously, because the ASAP7 scan flip-flop has no
asynchronous reset. ``trst_n`` resets the TAP alone, asynchronously.

Core reset alone
~~~~~~~~~~~~~~~~

When ``rst_n`` is asserted with ``trst_n`` high, the synchronized reset falls at
once. The ``in<i>_ready`` and ``out<j>_valid`` outputs are gated with it and
fall in the same cycle. No port takes or offers a transfer while the core is in
reset. At the next rising edge of ``clk`` the ``clk`` flip-flops take their
reset values:

* The ingress buffers, request registers, dispatchers, plane descriptors,
  reorder state and response slots are empty, and all cells in the slice are
  lost without being counted. A cell that was leaving on ``out<j>`` is cut
  short.
* The credits are at rest, the sequence numbers and expected numbers are 0 and
  the selection pointers are at their reset positions.
* The registers of the map have their reset values and the counters are 0.
* A running MBIST test is aborted. The engines release the banks, the ports are
  no longer closed and the ``clk`` side status is 0.

The SRAM contents are kept, but no state refers to them. The TAP keeps its
state, including the MBIST start level. The MBIST sequencer loads its last-seen
copy of the start level from the synchronizer during reset, so a start level
held high through a core reset does not start a test. The TAP sets its sticky
aborted bit when it sees ``running`` fall without ``done``.

The synchronized reset is released at the second rising edge of ``clk`` after
``rst_n`` goes high. ``in<i>_ready`` rises on all ports one cycle later, at the
third rising edge, and a beat offered from the first cycle after the reset is
accepted then.

TAP reset alone
~~~~~~~~~~~~~~~

When ``trst_n`` is asserted with ``rst_n`` high, or the TAP reaches
Test-Logic-Reset through ``tms``, the TAP selects IDCODE and clears the MBIST
start level and its sticky aborted bit. Traffic, registers and counters are not
affected. If an MBIST run is draining or testing, the start level falls and the
run is aborted as described below. If no run is active, nothing changes in the
``clk`` domain. While ``trst_n`` is low the TAP ignores ``tms`` and ``tdi``.
After release it stays in Test-Logic-Reset until a rising edge of ``tck`` with
``tms`` low.

MBIST entry and exit
--------------------

A test is started by a held level, the start bit of the TAP register MBIST_CTRL.
The level crosses to ``clk`` through ``sync_cell``. A rise of the synchronized
level starts a run and a low level aborts a run in progress.

#. **Close.** On the rise, the sequencer asserts ``mbist_close`` to all ingress
   ports and raises ``running``. Done, fail, timeout, aborted and both fail maps
   are cleared. Each port closes at its next cell boundary. A cell already
   started is received up to its eighth beat, and ``in<i>_ready`` then stays
   low. Cells waiting in the ingress buffers commit nothing. The head timers
   hold their counts, and no waiting cell is discarded by the head-of-line
   limit. A data cell for a disabled egress port is still discarded, because it
   takes no credit. A configuration request already in a buffer is still served.
#. **Drain.** The sequencer waits until all ports report ``port_idle`` (no
   commit possible and the dispatcher idle) and ``credits_rest`` (all 32
   crosspoint counters at 0 and all egress slots free). This covers a cell from
   its commit to its last beat on ``out<j>``. A drain that has not ended 8192
   cycles after the ports were closed releases the ports and ends the run with
   ``done`` and ``timeout`` set and no bank tested.
#. **Test.** The sequencer raises ``bist_run`` to the four plane engines and to
   the egress engine. When all engines report done, the sequencer latches the
   fail bit and both maps, lowers ``bist_run``, which returns the banks to
   function within a cycle, releases the ports and sets ``done``.

A run that completes or times out ends with ``running`` low and ``done`` high.
The status and the maps hold until the next rise of the start level or a core
reset. The start level must go low before a new run can start, and lowering it
after ``done`` changes nothing else. Because the banks held no cell when the
test began, the credits are at rest when the ports are released and traffic
resumes without a reset. Sequence numbers continue where they stopped.

A run is aborted in three ways:

* The start level falls during the drain or the test. ``bist_run`` falls, the
  ports are released and ``aborted`` is set.
* A TAP reset clears the start level, with the same result.
* A core reset resets the ``clk`` domain. The ``clk`` side status is then 0 and
  the abort is recorded only by the TAP's sticky bit.

The TAP sets its sticky aborted bit when the synchronized ``running`` falls
while the synchronized ``done`` is 0. ``running`` and ``done`` cross through
separate synchronizers, and a normal end can reach ``tck`` as a fall of
``running`` one cycle before the rise of ``done``. The TAP therefore judges a
fall of ``running`` one ``tck`` cycle later, and it reports ``running`` with the
same delay, so that ``running`` reads 0 only once ``done`` or aborted is valid.
The sticky bit is cleared by a TAP reset and when MBIST_CTRL raises the start
level for a new run.

Resequencing window
-------------------

``RESEQ_WINDOW`` (W) is a parameter of ``xbar_slice`` alone, default 4, legal
from 4 to 8. It sets the number of egress slots per flow and plane, ESLOTS,
which is (W + 3) / 4 in integer division, and the figures below.

=================================  ==============  ==============
figure                             W = 4           W = 5 to 8
=================================  ==============  ==============
ESLOTS, slots per flow and plane   1               2
cells of a flow in flight          at most 4       at most W
egress bank                        64 words,       128 words,
                                   64x64 macro     128x64 macro
egress bank address                {src, beat}     {src, eslot,
                                                   beat}
=================================  ==============  ==============

The plane does not depend on W, because its tag always carries a 4-bit sequence
number and a slot bit. A 4-bit number is enough, because at most W (8 or fewer)
cells of a flow are in flight. At W = 4 a plane holds at most one cell of a
flow. A crosspoint then holds at most one cell, and an eligible plane always has
occupancy 0. The second crosspoint slot and the lowest-occupancy rule act only
at W above 4. W is set once, after the first synthesis, to the value that brings
the cell count nearest the planned size.

Decisions forced by the protocol models
---------------------------------------

The ordering and credit protocol (selection, crosspoint and egress credits,
sequence numbers, reorder and discards) is model-checked in Murphi before its
RTL is written. ``model/messages.m`` models the messages at two inputs, two
planes and one output, with windows of 2 and 3. ``model/select_pipeline.m``
models the selection pipeline cycle by cycle, with its counters and the
registered credit returns. The following decisions are part of the protocol:

* Selection, sequence number and both credits are committed in the cycle in
  which the eighth beat is accepted, not at beat 0. A cell dropped by framing
  takes nothing.
* Discards (head-of-line limit, disabled egress port) happen only before commit,
  so the egress does not wait for a sequence number that will not come.
* The egress slot is reserved at commit and returned when the last beat has left
  ``out<j>``. At most W cells of a flow are in flight, so a cell in flight
  always has a place in the egress and the egress cannot overflow.
* A crosspoint counts a cell from its first beat and returns the credit when the
  last beat has been read from the bank.
* Selection compares registered counters. A returned credit is registered on
  arrival and applied in the same update as a selection, and it is seen by the
  comparison one cycle later.
* ``PORT_ENABLE`` and ``PLANE_ENABLE`` are sampled at commit. Committed cells
  are always delivered.
* MBIST starts only when all ports are closed to new commits and all credits are
  at rest, and the head timers hold their counts while the ports are closed.
