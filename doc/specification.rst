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
cell per 8 cycles, 1.28 times the lane rate. The speed-up lets the ingress ports
catch up after a short collision, but a long run of cells from several lanes to
one egress port holds their ingress ports back (*Cardamom-XBAR integration
notes*, section Ingress back-pressure). The egress assumes that the PCS accepts
64-bit bursts, because an egress port drained at exactly the lane rate under
uniform lane-rate traffic is loaded to 100% and its queue does not settle.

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
``u_xport0`` to 7          ``transport_stage``    transport register of the
                                                  broadcast bus of port i
``u_plane0`` to 3          ``xbar_plane``         crossbar plane
``u_bank0`` to 7 (plane)   ``xpoint_bank``        crosspoint bank, 128x64
``u_out0`` to 7 (plane)    ``plane_output``       output scheduling and read
``u_mbist`` (plane)        ``mbist_engine``       BIST of the plane's banks
``u_ebank_p<p>_o<j>``      ``egress_bank``        egress bank of plane p,
                                                  output j (32)
``u_xcredit0`` to 3        ``credit_stage``       register of the crosspoint
                                                  credits of plane p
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
because the PCS delivers beats with gaps at the lane rate, while a plane
takes the eight beats of a cell on consecutive cycles. Every accepted beat is
first held for one cycle in an input register at the pins, because most of the
period of an ingress input is spent outside the slice. The framing rules of
*Cardamom-XBAR interface*, section Framing, are then applied as the beats reach
the buffer. Nothing is committed before the eighth beat of a cell is accepted.
A dropped cell therefore holds no sequence number and no credit.

The complete cell at the head of the buffer is handled as follows:

* A configuration request moves to the port's request register in one cycle when
  that register is free. It does so also while the port is closed for MBIST.
* A data cell for an egress port whose ``PORT_ENABLE`` bit is 0 is discarded,
  also while the port is closed for MBIST.
* Any other data cell commits when a plane is eligible, the dispatcher is free
  and the port is not closed for MBIST.

The head of the buffer and its header fields are registered, so a cell commits
at the earliest two cycles after its eighth beat is accepted. The next complete
cell is at the head in the cycle after the head cell commits, moves or is
discarded. A commit selects the plane, stamps the sequence number, takes one
crosspoint credit and reserves one egress slot, all in that one cycle. The
dispatcher then sends the eight beats on consecutive cycles from its dispatch
register over the port's broadcast bus, which carries data, ``sop`` and the tag
to all four planes with one valid for each plane. The bus passes a transport
register (``u_xport<i>``) placed midway between the hub and the planes. Two
selections of one port do not meet in the pipeline, because a port commits at
most one cell per 8 cycles.

Each flow has a 4-bit sequence number at its ingress port. It starts at 0 and
advances by one for each committed data cell. Configuration requests take none.

A head timer discards a complete cell that has waited too long at the head, by
the rules of *Cardamom-XBAR interface*, section Head-of-line limit. The timer
has 17 bits, so it cannot wrap before it reaches any ``HOL_LIMIT``. All discards
take place before commit and leave no gap in the sequence of a flow.

Plane selection
~~~~~~~~~~~~~~~

Plane selection keeps two sets of credits in each ingress port i. For each plane
p and output j it holds the occupancy of crosspoint (i, j) on plane p (0 to 2
cells) and the reservations of the egress slots of flow (i, j) on plane p. Plane
p is eligible for a cell to output j when all of the following hold:

* ``PLANE_ENABLE[p]`` is 1.
* The occupancy of crosspoint (i, j) on p is below 2.
* An egress slot of flow (i, j) on p is free.
* Fewer than W cells of flow (i, j) are in flight.

Among the eligible planes the one with the lowest occupancy is taken. Ties go to
the first eligible plane after the one chosen last for the same output, by a
rotating pointer for each (port, output). The pointer keeps the per-flow spread
of section 3.1 of the reference, and without it all ties would go to plane 0
(*Cardamom-XBAR design review*, R1). The pointers hold plane 3 after reset, so
the first tie goes to plane 0, and a pointer moves only on a commit. A cell
takes the lowest-numbered free egress slot of the chosen plane.

The last condition needs a counter of the cells in flight only when W is not a
multiple of 4 (W = 5 to 7). At W = 4 and W = 8 the egress slots alone hold a
flow to W cells. The in-flight count falls when the egress slot credit is
applied at the ingress port.

The counters are read, compared and written in one cycle. The comparison uses
the registered counter values. Returned credits are registered on arrival and
applied in the same update as the selection. The next value of a counter is the
current value plus the cell selected minus the credit returned. A credit that
arrives at the port in cycle t is therefore seen by the comparison in cycle
t + 2. The flag ``credits_rest`` (all 32 crosspoint counters at 0 and all
egress slots free) is registered as well.

Credits return to the ingress ports over two sets of wires at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - credit
     - returned when
     - ingress port and input bit
   * - crosspoint (p, j)
     - plane p has read the last beat of the cell from its bank
       (``xcredit_valid[j]``), one cycle later through ``u_xcredit<p>``
     - port ``xcredit_src[3j+2:3j]``, bit 8p + j of ``xp_return``
   * - egress slot s of flow (i, j) on plane p
     - one cycle after the last beat of the cell has left ``out<j>``
     - port i, bit 2(4j + p) + s of ``eg_return``

With the plane's registered ``xcredit_valid[j]``, the credit register at the
top and the arrival register, a crosspoint becomes eligible again four cycles
after the bank read of the last beat of its cell.

Plane
~~~~~

A plane has eight inputs and eight outputs. Its inputs are registered at the
plane boundary, and the budget of the path from a plane pin to that register
(section Clocking and timing) leaves room for light logic only. The plane has no
back-pressure, because the ingress holds the crosspoint credits.

The crosspoint buffers hold 64 crosspoints of two cells each, 1,024 words of 64
bits, in eight two-port banks of 128 words. The banks are shared by rotation. A
rotation counter is 0 in the first cycle after the plane's reset and advances
by one each cycle. In the cycle in which it holds r, input i sends its beat to
bank (i + r) mod 8 and output j sends its read request to bank (j + r) mod 8,
so each bank takes one write and one read per cycle. Each bank wrapper
registers the requests at the macro pins, which puts the write and the read one
cycle later, and registers the read data. The read data pass a read rotator
that runs three steps behind.

A cell has the same address in all eight banks, {input[2:0], output[2:0],
xslot}. Each input keeps a next-slot bit for each output and fills the two
slots of a crosspoint alternately, starting with slot 0 after reset. The
ingress keeps at most two cells in a crosspoint and its cells are read in the
order they were written, so the slot taken is always free. If beat 0 was written
to bank s, beat k is in bank (s + k) mod 8.

At beat 0 the plane writes a descriptor for the cell to its output, with a
valid bit, the start bank s and the tag. The descriptor is valid from beat 0
until the output starts to read the cell, so the queue length of a crosspoint
seen by the output is the number of its cells not yet started (0 to 2). The
plane keeps no free or busy flag for a slot, which is reused only through the
crosspoint credit.

An output chooses its next cell only while it is idle or in the last cycle of
its read requests. It takes the crosspoint with the longest queue among those
of its column that hold a cell, and ties go to the lowest input after the input
served last (input 0 first after reset). The chosen cell then waits 0 to 7
cycles until the rotation brings bank s to the output, and its eight read
requests follow on consecutive cycles. An output therefore serves one cell
every 9 to 16 cycles. A cell is chosen at the earliest in the cycle after its
descriptor is written, so every bank read follows the write of the same beat by
3 to 10 cycles. A read thus never overtakes its write and never meets the write
of its address in one cycle, which the macro leaves undefined.

The eight beats of a cell leave on ``xout`` on consecutive cycles with ``sop``
and the tag {src[2:0], seq[3:0], eslot} on beat 0. When the output was idle,
beat 0 of a cell from input i to output j leaves 8 + ((i - j - 3) mod 8) cycles
(8 to 15) after it arrived on ``xin``. The stages are the input register,
the descriptor write, the choice, the wait for the rotation, the read request,
the bank pin register, the bank read, the read data register and the output
register after the read rotator. ``xcredit_valid[j]`` returns the crosspoint
credit with the input on ``xcredit_src`` in the cycle after the bank read of
beat 7. Both outputs are registered.

The top registers the plane's reset and ``mbist_run`` on their way to each
plane, and the plane registers ``mbist_run`` again at its input, without reset.
A plane therefore leaves reset one cycle after the synchronized reset, and its
engine sees ``bist_run`` two cycles after the sequencer. ``mbist_done`` and
``mbist_fail`` return to the sequencer through two registers at the top, the
first placed near the planes, and both arrive two cycles after they leave the
plane.

Egress
~~~~~~

Egress bank (p, j) takes output j of plane p into an input register next to
the bank and writes beat k of a cell from source i at address {i, eslot, k},
where eslot is present only when ESLOTS is 2. From the same register it reports
each beat 0 to egress port j with its source, sequence number and slot.

Egress port j keeps the next expected sequence number of each of its eight flows
and, for each plane, source and slot, a present bit and the sequence number of
the cell held there. A registered match bit marks each held cell whose number
is the expected one of its flow. The port picks one matching cell, round robin
over the flows from the flow after the one picked last (flow 0 first after
reset). At the pick the present bit is cleared and the expected number of the
flow advances. The next cell is picked while the current one is read, so cells
leave back to back.

The port keeps a select flag for each of its four banks, set at the read for
the bank that was read and held with the data stage. Each bank drives its read
data only while its flag is set, and the data of the banks of planes 0 and 2,
and of planes 1 and 3, are ORed beside their banks. Only the two merged buses
of 64 bits reach the read register, so a port's read data crosses the spine
once. The merged nets and the read enables are kept through synthesis, which
otherwise folds one side's merge, and each bank's test select, into logic on
the other side of the spine.

A picked cell is read from its bank one beat per cycle into a read register
and then into the output register, which has a skid of two entries beside it.
The read register gives the route from the banks in the spine a cycle of its
own. A beat waits in
the skid only while the output register is held, so a free output adds no
cycle. Five read credits, one for each place a beat can wait on that path (the
bank's read data, the read register, the two skid entries and the output
register), pace the reads. A beat that leaves the port is flagged in a register
beside the output register, and the credit counter takes the credit back from
that flag one cycle later, so a read is started from registers of the read side
alone. A credit is then free again five cycles after its read, and the five
credits keep the port at one beat per cycle. ``out<j>_ready`` drives only
register enables and a few flags of the output stage (the valid bits, the
skid's head and the departure and return flags). The skid's full flag is a
register of its own, so that the enables of the read register in the spine wait
on one wire from the hub and on no logic there. One cycle after the last beat
of a data cell has left ``out<j>``, the egress slot credit returns to the
ingress port and ``CELLS_OUT[j]`` counts.

Each egress port has a response slot of one cell for configuration responses.
At each cell boundary a waiting response is read ahead of the next data cell.
Its beats 0 and 1 come from the slot and beats 2 to 7 are 0. The slot is free
again when the last beat of the response enters the read path. A response
takes no egress slot credit and is not counted.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit serves the eight request registers round robin, starting
after the port served last (port 0 first after reset), at most one request per
cycle. Each request passes four stages:

#. Choice. Among the ports with a request whose response slot is free, the next
   one in round-robin order is chosen. The slot flags of the egress ports are
   registered on arrival, and a port whose response is still in these stages
   counts as full.
#. Copy. Beats 0 and 1 of the request are copied and the register index is
   decoded. The request register of the port is released at the end of this
   cycle.
#. Execute. The register is read, a write or a counter clear is made at the end
   of the cycle, and the response is formed from the value read in this cycle.
#. Deliver. The response register loads the response slot of the egress port
   with the number of the ingress port.

A stalled egress port therefore delays only the requests of its own port. The
effect of a write is seen from the cycle after the execute cycle. Counter events
reach the counters one cycle after they occur at a port, and two cycles after
for ``PLANE_CELLS``, which adds the commits of all ports first. The register
map, the request format and the response values are given in *Cardamom-XBAR
interface*.

Test units
~~~~~~~~~~

The TAP is an IEEE 1149.1 controller with BYPASS, IDCODE and the two MBIST
registers. The slice has no boundary register, because its ports are not package
pins, and EXTEST and SAMPLE/PRELOAD select BYPASS.

One MBIST engine in each plane tests the plane's eight banks, and one at the top
tests the 32 egress banks. Each engine runs March C- over all words of its
banks in parallel at the core clock: up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, down r0. The backgrounds are the all-zero and the all-one word, and
all write mask bits are set. Every address takes 8 cycles, a read, a write and
a compare of the read data, so a full test takes 6,144 cycles for 128 words and
3,072 cycles for 64. Each bank's compare has its own register of the expected
value, so that it can stand beside the bank's read flags.

A rise of the engine's ``run`` starts a test and clears the fail bits. A fail
bit collects every mismatch of its bank during the test. At the end the engine
raises ``done`` and releases the banks. ``done`` and the fail bits hold until
``run`` falls, which clears them. In the first cycle with ``run`` low the engine
stops and returns the banks to function. The engine keeps its last copy of
``run`` through a reset, so a level held through the reset does not start a
test. The sequencer closes the ports, waits for the drain, runs the engines and
reports the result, as described under MBIST entry and exit below.

Latency
-------

Latency is counted from the transfer of beat 0 at an ingress port to the
transfer of beat 7 at the egress port, with no other traffic, the source at the
lane rate and ``out<j>_ready`` high. The limit is 42 cycles.

===========================================================  =========
stage                                                        cycles
===========================================================  =========
beats 1 to 7 received at 50 bits per cycle                   9
ingress input register                                       1
head of the buffer registered                                1
commit, buffer read into the dispatch register               1
transport register                                           1
plane input register, descriptor write, choice               3
wait for the output's rotation                               0 to 7
read request, bank pin register, bank read, read register    4
read rotator and plane output register                       1
egress bank input register, match register                   2
reorder pick, load of the cell to read                       2
egress bank read, read register, output register             3
beats 1 to 7 sent                                            7
total                                                        35 to 42
===========================================================  =========

Beats 1 to 7 are 448 bits, which take 9 cycles at the lane rate when the PCS
has no bits in hand at beat 0. The wait for the rotation is 7 cycles when i - j
is 2 modulo 8. A source that holds a beat's bits in advance sends beats 1 to 7
in 8 cycles, and the worst case is then 41 cycles. The source of the testbench
run ``test=latency`` does so, and the run reports the figure
``latency_cycles``.

Throughput
----------

The target is the lane rate on all eight ports at once, with all
``out<j>_ready`` high. The estimated saturation rate with uniform destinations
is about 9.1 cycles per cell. The workload run (``test=workload``) first offers
each port cells at the lane rate for the power window (figures ``peak_start_ns``
and ``peak_end_ns``), then offers cells back to back. Over a window of 12,000
cycles it reports the mean cycles per accepted cell of the worst port
(``cycles_per_cell``) and the share of cells carried by each plane, which must
lie between 21% and 29%.

Size
----

The planned sizes rest on cell counts that the first synthesis replaced. A
plane has 24,000 cells and eight 128x64 banks. The top has 75,000 cells of its
own and 32 egress banks. The first cut planned 19,000 cells for the top. The
first synthesis at RESEQ_WINDOW 4, the smallest window allowed, counted 65,793
(section First synthesis), the final RTL 75,309, and the plan was corrected to
75,000. The limit is twice the plan,
which gives 48,000 cells for the plane and 150,000 for the top. The breakdown
below counts the synthesized slice of the final RTL, with the plane as a black
box. Synthesis flattens the top, so only registers keep their unit's name, and
the rest is counted by kind.

===============================================  ==========
top cells of the final RTL at synthesis          count
===============================================  ==========
ingress port flip-flops                          12,512
egress port flip-flops                           5,560
egress bank input registers                      3,008
configuration registers and counters             1,094
transport stages                                 600
TAP, MBIST, credit return and other registers    588
inverters at the flip-flops' inverted outputs    11,383
other logic                                      40,564
total                                            75,309
===============================================  ==========

An ingress port holds about three 512-bit cell registers: the cell held to its
eighth beat, the cell being sent and the configuration request. The egress
port flip-flops are its reorder state, response slots and output stages.
Every ASAP7 flip-flop with a scan twin has an inverted output only, so
synthesis adds an inverter behind most registers. The slice as routed (commit
c49eb36) holds 125,957 standard cells of the top's own, of which 49,038 are
buffers added by the layout (hold, repeaters, port buffers). It also holds
23,348 cells in each plane and 64 macros.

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
70 um) together give 38,400 um2, which the first cut's 19,000 top cells and the
banks would have filled to 10,500 um2 (19,000 x 0.135 x 1.16 + 32 x 234). The
corrected 75,000 cells need about 19,200 um2 of cells and banks (75,000 x
0.135 x 1.16 + 32 x 234), and the outline fixed at RTL freeze (below) gives
room for them. The spine height allows two rows of 28.0 um egress banks with
room for routing. At W above 4 the egress banks are 33.6 um tall and
the spine grows by about 11 um.

First synthesis
~~~~~~~~~~~~~~~

The outline is recomputed from the first synthesis at full size and fixed at RTL
freeze. The plane's figures are its core, sized from the synthesized cell area
with the scan flip-flops and 16% growth at 54% utilization. The top's own cells
are 3.5 times the plan, mostly flip-flops and the inverters at their inverted
outputs. The slice outline below was widened and the spine made taller to take
them. A larger resequencing window only adds to the top, so it stays at 4.

===================================  ===================  ==================
figure                               planned              first synthesis
===================================  ===================  ==================
plane, cells                         24,000               18,479
plane, cell area (um2)               3,240                2,468
plane, area at 54% routed (um2)      11,100               10,201
plane, W x H (um)                    130 x 86             134.46 x 75.87
top, own cells                       19,000, corrected    65,793
                                     to 75,000
top, ingress buffer flip-flops       8,192                8,192
top, own cell area (um2)             2,565                10,137
RESEQ_WINDOW                         4                    4
slice, W x H (um)                    432 x 242            451.98 x 234.90
notch (um)                           144 x 121            150.66 x 117.45
===================================  ===================  ==================

RTL freeze
~~~~~~~~~~

The RTL is frozen as of the reset bypass of ``reset_sync`` (section Resets).
The bypass was the last change that a report asked for, in this case the
slice's reset crossing check. The outline given by the plane's utilization and
the channels is fixed with it:

===================================  ==========================================
figure                               value
===================================  ==========================================
plane die                            136.62 x 78.03 um, core 1.08 um inside
                                     (134.46 x 75.87 um), 53.9% utilized routed
slice bounding box                   484.785 x 266.76 um
notch                                161.595 x 133.38 um, from x 323.19 um and
                                     y 133.38 um to the north-east corner
slice core                           the L 1.08 um inside the die: 1.08 to
                                     483.705 um in x below y 132.30 um, 1.08
                                     to 322.11 um in x up to y 265.68 um
channel between the planes           2.16 um (at most 12 um)
===================================  ==========================================

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The top's size needed none, because its limit was corrected
with the plan and the design was left as it is. One change has been made since
the freeze, in two steps. The slice's sign-off IR reports asked for clock gates
on each memory's read and write clocks (section Memories). The gates of the
egress banks (commit ad6096f) answered a drop of 2.23% on VDD and 2.46% on VSS
against 2.0% at the egress banks. The gates of the crosspoint banks (commit
de7ef00) answered 4.66% and 5.04% at the planes' pins, seen once each plane
counted with its own power.

Release 1.1 changes the RTL once more, to gate the clocks of every register
group that holds its value in some cycles (section Clock gating). The reason is
a review finding against the requirement of clock gating throughout: release
1.0 gated the 64 banks and the 128 ingress buffer rows, 8,192 of the slice's
39,400 flip-flops with its planes, and clocked every other flip-flop in every
cycle behind a feedback mux. The power report of release 1.0's whole sign-off
(run 22, and again from a fresh clone of a commit with the same design files)
showed what that costs at the workload's peak window, at TT:

==================  =========  =================  ===========  ==========  =============
level               power      macros             logic        flip-flops  clock buffers
==================  =========  =================  ===========  ==========  =============
plane               37.81 mW   26.08 mW           11.73 mW     5.36 mW     1.86 mW
slice, with its     294.5 mW   229.9 mW (planes   64.6 mW      24.9 mW     9.1 mW
planes                         151.2, egress
                               banks 78.7)
==================  =========  =================  ===========  ==========  =============

Only clock gates and the load conditions of payload registers change. The
function at the ports, the memories and the slice's outline do not. Gating
removes about 3,800 feedback muxes from each plane, and the first gated plane
routed at 50.86% of the frozen core (5,188 um2 of cells, taps and banks), outside
53% to 55%. Its core was therefore derived again to 54% from that layout: the
width stays set by the bank pairs, and the height falls to 265 rows.

===================================  ==========================================
figure                               release 1.1
===================================  ==========================================
plane die                            136.62 x 73.71 um, core 1.08 um inside
                                     (134.46 x 71.55 um)
spine                                117.18 um tall, the planes on the core's
                                     edges
===================================  ==========================================

The TAP changed after that, because a failing test showed its sticky aborted bit
set after the documented reset sequence with no run started. The running flag
and its synchronizer hold their power-up values until the core reset, and the
TAP saw a stale 1 fall. The TAP now takes its own copy of the core reset
(section Resets) and holds the bit at 0 while a TAP reset meets a core reset.
Three flip-flops and a few gates are added to the top, and nothing else changes.

Floorplan
---------

The slice is an L of W x H with the PCS notch (W/3 x H/2) cut from its
north-east corner. The outline was recomputed from the first synthesis and
placement at 454.005 x 246.24 um, and from the first global routing at the
size fixed at RTL freeze. Its regions are given in micrometres from the
south-west corner, with the core 1.08 um inside the die.

=========  ================  ================  ==================================
region     x                 y                 contents
=========  ================  ================  ==================================
plane 0    1.08 to 137.70    191.97 to 265.68  ``u_plane0``, mirrored (MX)
plane 1    139.86 to 276.48  191.97 to 265.68  ``u_plane1``, mirrored (MX)
spine      0 to 276.48       74.79 to 191.97   egress banks in two rows, buses
                                               between hub and planes
plane 2    1.08 to 137.70    1.08 to 74.79     ``u_plane2``, R0
plane 3    139.86 to 276.48  1.08 to 74.79     ``u_plane3``, R0
strip      276.48 to 323.19  0 to 266.76       ingress buses from the pins to
                                               the hub, spine buses into it
hub        323.19 to 484.79  0 to 133.38       ingress and egress ports,
                                               configuration, TAP, MBIST
                                               sequencer
notch      323.19 to 484.79  133.38 to 266.76  PCS, outside the slice
=========  ================  ================  ==================================

::

   267 +----------+-+----------+----+
       | plane 0  | | plane 1  |    |
       |   (MX)   | |   (MX)   |    |<- in<i>       notch (PCS)
   192 +----------+-+----------+    |
       | spine, banks of planes |    |
       | 0 and 1 above 2 and 3  |    |
   133 |                        +----+-------------------------+
       |                        |          ^ out<j>            |
    75 +----------+-+----------+                               |
       | plane 2  | | plane 3  |   hub                         |
       |   (R0)   | |   (R0)   |                               |
     0 +----------+-+----------+-------------------------------+
       0         138 140      276  323    test pins          485

The spine is 117.18 um tall. It was 108.54 um at RTL freeze, 39 um more than
planned, because the east-west routes of the first placement did not fit between
two full rows of banks at 70 um, and at 88.02 um global routing still overflowed
at the spine's east end, which every bus between the hub and the spine crosses.
The gated plane of release 1.1 is 4.32 um lower (section RTL freeze), and the spine
takes the 8.64 um that the planes leave, so that the planes stay on the core's
edges. The notch's edges lie on
multiples of 5.13 um, where the 0.57 um cells of the global router meet the
rows and the sites. No routing cell along a pin edge is then cut by the notch.

No plane sits under the notch. The top's logic stands in the hub, which faces
both notch edges, and in the spine. The four planes face the spine with their
pin edge, the upper two mirrored. Each plane's eight egress banks form a row in
the spine beside that plane's outputs, each bank under its own output lane,
which keeps the 32 plane-to-egress buses a few micrometres long. The banks stand
back to back in pairs, under lane boundaries 1, 3, 5 and 7 in the northern row
and 2, 4 and 6 in the southern row, with a single bank at each end. No column of
the spine then crosses two banks. A bank's read data pins lie at one end of its
pin edge and its write data pins further along it. The southern row is mirrored
north to south, so that in both rows the read pins face the middle of the spine,
where the read buses run, and the write pins face the bank's plane. While the
southern row stood upright, each bank's read and write buses crossed each other
along its pin edge. Detailed routing then ended with about 1,040 violations
besides those at the notch, most of them in the southern row and at the spine's
east end.

The spine carries the eight ingress broadcast buses west from the hub and the
egress read buses back east, on M6 over the bank rows and on M2, M4 and M6
between them. A vertical line through the middle of the spine crosses about
2,300 nets of the placed slice. The bank rows close M2 and M4 over half their
length, so a spine of 88.02 um held about 2,600 continuous east-west tracks,
and the final spine about 3,700. The read data of the banks of planes 0 and 2
are therefore merged in the west before they cross (section Egress).

The planes stand only their halos apart (2.16 um). A channel between them would
lead nowhere, and the width goes to the strip between plane 1 and the notch,
46.71 um wide. Every bus between the hub and the rest of the slice passes the
strip where it meets the hub: the ingress buses from the pins down to the hub,
and the spine's buses into the hub. At 26.19 um the strip held about 1,350
vertical tracks for about 1,500 buses, and global routing overflowed there
(run record *Slice: first global and detailed route*). The notch takes a third
of the width, so the strip's extra 20.52 um widened the die by 30.78 um.

The planes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top's east-west routes stay in the spine, because over a plane the top
has only M7, which runs north-south. Inside a plane the eight banks stand
upright along its south edge in four pairs, the two banks of a pair facing each
other across a 16.8 um channel and the pairs abutting back to back. Every pin
edge faces a channel, where the rotator logic of those banks is placed, so the
512 bits rotated into and out of the banks each cycle travel similar
distances. The banks were first turned on their side in two facing rows. In
that arrangement 52 of each bank's M4 pins faced the bank's own M4 supply
stripes 24 nm away, where no via fits, and the router could reach none of them.
Soft
placement blockages 2.7 um either side of each channel's north end keep its
mouth open for routing.

Ingress pins stand on the notch's west-facing edge and egress pins on its
south-facing edge, lane 0 nearest the inner corner on both. ``clk`` and
``rst_n`` enter at the inner corner. Test pins stand on the south edge of the
hub. The pin order is given in *Cardamom-XBAR integration notes*, section
PCS-edge pin order.

Power delivery
~~~~~~~~~~~~~~

VDD and VSS bumps alternate on a 50 um grid over the L, and none sit over the
notch. M9 (vertical) and M8 (horizontal) are meshes tied to every bump. Their
straps are 2 um wide, the deck's greatest width for both layers, with VDD and
VSS alternating 3.125 um apart. Each bump stands midway between a VDD and a VSS
M9 strap, so that two straps of its own net lie under its 16 um pad. Those two
straps feed the bump in the drop analysis, along the 16 um that the pad covers.
M7 straps tie the meshes to the planes' M6 straps and to the top's M5 and M6
grid. Each
plane has M1 and M2 rails, M5 and M6 straps and supply pins on M6. Bank supply
pins (M4) are tied by M5 straps over each bank. In the plane each bank gets a
pair of M5 straps halfway between each two of the core grid's, at 1.35 um
over the bank, with vias down to its pins and up to M6. The core grid's straps
alone left 3 mV at each bank, spread over the banks' own M4 pins, the M5
straps between M6 crossings and both via layers.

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

Both macros are two-port. Each bank's read clock comes through a clock gate
enabled by the bank's read enable, and its write clock through one enabled by
its write enable. The enables also stay on the macro's ``ren_in`` and
``wen_in``. The macros' Liberty models count about 1.35 pJ at every edge of each
clock pin, whether the port is used or not. Ungated, the clock pins made 5.7 mW
of the 7.1 mW that sign-off counted for each egress bank at the workload's peak
(the bank's 1.2 mW on top of the model's), and 46.9 mW of each plane's 74.3 mW.
The egress banks then held the slice's IR drop over its share, and once each
plane counted with its own power, the planes did. At the peak each bank is
written and read in about a fifth of the cycles. The gates' test enables are
tied low, because the memories are not in the scan chains and MBIST reaches them
through the same enables. The read data are registered and hold while ``ren_in``
is 0. The Liberty models are typical only. Sign-off derates them by 10%, and
figures that rest on them are estimates. The macros block M1 to M4, and the top
routes over them on M5 to M7.

The project writes the simulation models of both macros. A read of an address in
the cycle it is written returns X. For MBIST tests, a model reads the plusarg
``+ram_fault=<key>`` at time 0. It removes each character that is not a letter
or a digit from its own hierarchical path, and if the key is a substring of the
result, bit 0 of each word reads as 1. The key ``uplane2ubank5``, for example,
selects bank 5 of plane 2, and ``uebankp1o6`` selects egress bank (1, 6). The
hook works on RTL and on flattened netlists.

Clocking and timing
-------------------

``clk`` comes from the PCS side. ``tck`` enters with the test pins and is
asynchronous to ``clk``. The planes are clocked from their ``clk`` pin, and
their outputs (``xout_*``, ``xcredit_*``, ``mbist_done``, ``mbist_fail``) are
registered.

The plane has one clock, ``clk``. It enters on the north pin edge between the
middle lanes and reaches about 4,000 scan flip-flops and the read and write
clock pins of the eight banks, each pin behind its clock gate. The plane's tree
is built after placement for the flip-flops alone, with a skew limit of 20 ps
and a slew aim of 60 ps. Its wires are estimated at the resistance of M5 and
routed on M4 to M6. A bank clock pin (25 fF) loads a buffer as much as a whole
leaf, so the clock pins of the bank clock gates are kept off the clock net while
the tree is built. Each gate is then sized to ICGx4 and takes a leaf place of
its own in the middle of its bank pair's channel. It is fed from the net up the
path of the nearest free leaf whose clock arrival comes closest to 30 ps ahead of
that leaf's own feed, so that the banks are clocked ahead of the flip-flops.
This reduces the hold that the bank inputs need (50 ps in the bank model) and
costs no setup, because the paths into or out of a bank have setup slack to
spare.

Before the tree is built, each register clock gate is cloned by load, so that no
gate drives more than 20 registers. A gate's registers are halved along their
longer spread until each share fits, and a copy of the gate on the same enable,
test enable and clock stands at the centre of each share. The tree builder then
takes the gates as sinks at a leaf's depth and balances the gated registers
against the free ones. In the first gated plane, at the slow corner with
placement parasitics, the gated registers arrived at 267 to 291 ps by path and
the free ones at 268 to 288 ps. Once the tree is built, the constraints are
read again so that the port budgets count from the mean arrival at the
flip-flops. Setup and hold are then repaired at the slow and the fast corner
with a hold margin of 12 ps.

The slice's tree is built in the same way, on the routed plane's views. It
balances each plane's ``clk`` pin, with the plane's own insertion delay from its
timing view (about 213 ps at the slow corner), against the top's registers, so
that a plane's registers and the top's are clocked alike. The 64 egress bank
clock pins stand behind their clock gates, whose clock pins are held off the
tree. Each gate then takes the place of a copy of its nearest register leaf
buffer, is sized to ICGx4 and stands at its bank pin. The copies hang, eight at
most, on branch buffers fed from three levels above that leaf. Each of the
tree's nets then takes a few loads and not a wire to every bank of its side.
Leaf copies fed from two levels up had clocked the banks about 45 ps ahead of
the registers at the slow corner and 20 ps at the fast one. Copies fed from one
level up, as in the plane, had left 244 bank inputs short of hold. The gates as
synthesized (ICGx1) clocked the banks 90 ps after the registers. Hung on the
tree's own nets, 28 copies had loaded one buffer of the fourth level, and the
port registers below it were clocked up to 63 ps after the port registers' mean.

The port budgets count from the mean clock arrival at the port registers, which
are the 1,169 registers that a path from an ``in*`` or ``out*`` port reaches.
Each of them must be clocked within 5% of the period of that mean. After the
tree, a port register more than 20 ps from the mean is moved to the register
leaf within 40 um whose registers arrive closest to the mean. Only a leaf behind
the same clock gate, or behind none, may take it, and a leaf takes four such
registers at most.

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

Three signals cross between the clock domains, each through ``sync_cell``, and
``rst_n`` enters both through ``reset_sync``. The MBIST start level crosses from
``tck`` to ``clk``. The ``running`` and ``done``
status bits cross back to ``tck``. The other status bits and the fail maps are
held stable while ``done`` is high and are taken in ``tck`` once, at the rise of
the synchronized ``done``.

Full scan covers the ``clk`` domain. The TAP is not scanned. A plane has 8 scan
chains and the top has 24 of its own, 56 in all at the slice. Chains are
stitched by location after the first global placement. Clock gates take
``scan_en`` as their test enable and are open during shift.

Clock gating
~~~~~~~~~~~~

Every register group of four bits or more whose load condition is not constant
1 is clocked through a clock gate enabled by that condition. Smaller groups
that change only at a rare event share one gate, enabled by any of their
conditions (the plane selection's credit state). The gates are
written in the RTL, one ``clock_gate`` for each enable, and synthesis infers
none. Their test enable is ``scan_en``, so that shift clocks every flip-flop and
capture exercises the functional enables. The gates of the memories' clock pins
keep their test enable tied low, because the memories are not in the scan
chains. A group with a synchronous reset has the reset in its enable, so that it
cannot hold stale state through a reset. Pipeline payloads (transport stages,
plane inputs, read pipelines, egress bank input registers) load only with valid
data, so that their bits can be gated. Valid, ``sop`` and the other control bits
of a stage load in every cycle or have the reset in their enable, so that no
control output is unknown after reset. The layout clones each gate by load
(section Clocking and timing).

In the synthesized netlists, 3,655 of the plane's 4,009 flip-flops (91.2%) stand
behind 218 register gates, and 20,882 of the top's 23,365 (89.4%) behind 842.
With the planes, 35,502 of the slice's 39,401 flip-flops (90.1%) are gated. The
plane has 16 memory gates and the top 64 besides. The gated groups are the
following (bits over all copies of a unit):

==================  ===========================================  ==============================================  ======  =====
unit                group                                        enable                                          bits    gates
==================  ===========================================  ==============================================  ======  =====
crosspoint bank     write address and data                       write enable of the bank (rotated or BIST)      568     8
(plane, 8)          read address                                 read enable of the bank (rotated or BIST)       56      8
                    read data                                    ``read_done``                                   512     8
plane input (8)     beat data and tag                            ``xin_valid``                                   552     8
                    slot, output and slot choice                 reset or beat 0                                 96      8
plane output (8)    descriptor entry k, one gate per entry       ``alloc_write[k]``                              1,024   128
                    pick input and serve mask                    reset or a grant                                88      8
                    read state                                   reset, start or a read in progress              32      8
                    head slot, read input and slot               reset or start                                  96      8
                    read tag                                     start                                           40      8
                    output data, output tag                      ``pipe_valid[2]``, ``pipe_sop[2]``              576     16
MBIST engine        address, fail flags                          reset, start, a step's end, or ``run`` low      15      2
ingress input (8)   data register                                an accepted beat (``in_valid & ready_q``)       512     8
ingress port (8)    buffer rows                                  the row's write                                 8,192   128
                    slot headers 0 and 1                         reset or beat 0 into the slot                   64      16
                    head-of-line timer                           reset, no head, MBIST hold, move, port off      144     8
                    dispatch slot, plane and tag                 reset or commit                                 80      8
                    dispatch state                               reset, commit or a dispatch in progress         32      8
                    bus data                                     a dispatch or a head                            512     8
                    request register                             a move to it                                    992     8
plane selection     sequence number and last plane of flow j     reset or a commit to j                          384     64
                    occupancy and slot reservations of plane p   reset, a commit, or a credit returned for p     768     32
                    crosspoint and egress credit returns         reset, or a return arriving or held             512     16
transport (8)       data and tag                                 any plane's valid                               552     8
credit stage (4)    source                                       any credit valid                                96      4
egress bank input   cell source, slot and sequence               reset or beat 0                                 256     32
(32)                write address and data                       reset, test or a beat                           2,240   32
egress port (8)     sequence of entry e                          reset or an arrival into e                      1,024   256
                    expected sequence of flow f                  reset or the reorder decision for f             256     64
                    next and current cell                        reset, decision, launch or load                 136     24
                    response data                                ``resp_valid``                                  1,024   8
                    read pipeline state                          reset or launch, reset or ``r_open``            184     16
                    read data                                    ``r_open & d_valid``                            512     8
                    skid entries                                 reset or the entry's load                       1,152   16
                    credit return                                the last beat out                               48      8
configuration       picked request                               a request taken                                 139     1
                    scratch, enables, limit                      reset or a write to the register                60      4
                    response                                     ``pick_valid``                                  128     1
event counter (44)  value                                        reset, clear or a step                          704     44
MBIST sequencer     drain count, fail maps                       reset, start or a phase's end                   77      2
top                 plane fail relays and maps                   the plane's done, its relay                     64      8
egress MBIST        address, fail flags                          reset, start, a step's end, or ``run`` low      38      2
==================  ===========================================  ==============================================  ======  =====

The groups left on a feedback mux or loaded in every cycle are these (bits from
the synthesized netlists):

==============================================================  =====  ==========================================================
group                                                           bits   reason
==============================================================  =====  ==========================================================
*top*
egress output register (``o_data``, ``o_sop``, ``o_last`` and   576    its enable comes from ``out<j>_ready`` behind the 425 ps
the source fields)                                                     input delay, where release 1.0 had 27 to 41 ps of slack,
                                                                       less than a gate costs; the group loads in about 90% of
                                                                       the cycles
egress ``present`` flags, egress bank beat counters             352    groups of 1 and 3 bits
egress ``match`` vector, egress bank write flags                576    loaded in every cycle
ingress head destination and plane counter                      96     loaded in every cycle
valid flags of the ingress bus, transport and credit stages     96     valid loads in every cycle
egress MBIST compare registers, bank BIST flags                 128    loaded in every cycle
local reset copies of the egress banks                          32     loaded in every cycle
other control and state bits                                    466    under 4 bits, or loaded in every cycle
TAP registers                                                   161    ``tck`` domain
*plane*
output descriptor valid bits (``cell_valid``)                   128    next state in every cycle, an enable would come from
                                                                       the start decision, the plane's longest path
output pipeline and credit flags and sources                    136    loaded in every cycle
bank enables, input ``beat_valid`` and ``beat_sop``             40     loaded in every cycle
MBIST compare and address copies                                30     loaded in every cycle
rotation counters, MBIST state                                  20     under 4 bits
==============================================================  =====  ==========================================================

The top's ungated bits add up to 2,483 and the plane's to 354. The reset
synchronizer and the synchronizers' stages are among the other bits and stay
ungated.

Every gate's enable is computed from registered state but two. The plane
input's enable is ``xin_valid`` at the plane's pin, and the ingress input's is
``in<i>_valid`` and its registered ready, one gate behind the pin, with 391 ps
of slack at synthesis against the 425 ps budget.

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
asynchronous reset. ``trst_n`` resets the TAP alone, asynchronously. The TAP
also takes ``rst_n`` into ``tck`` through a ``reset_sync`` of its own
(``u_tap.u_core_reset``, test mode tied low, since the TAP is not scanned),
which serves only its sticky aborted bit.

With ``test_mode`` high (shift) the synchronizer is bypassed and ``rst_n``
drives the core reset directly. The bypass is two gates of its own
(``test_mode & rst_n`` and ``~test_mode & stage2``). They are kept through
synthesis and layout so that, with ``test_mode`` held low, no path leads from
``rst_n`` to a register past the synchronizer. Drawn as one gate, the bypass
carried a redundant term on ``rst_n`` that case analysis cannot cut, and the
reset crossing check failed for 637 registers. The layout's port buffering
cannot put a buffer in front of a held gate, so the slice's floorplan gives
``rst_n`` a held buffer of its own beside its pin, which drives the bypass gate
and the synchronizer.

The synchronized reset goes directly to the configuration unit, the MBIST
sequencer, the relay registers at the top and the ``in<i>_ready`` registers.
Every other unit (ingress and egress ports, egress banks, transport and credit
registers, planes) registers it once more next to its own flip-flops, so it
enters and leaves reset one cycle later. The extra cycle is not seen at the
ports, because no transfer takes place before ``in<i>_ready`` rises.

Core reset alone
~~~~~~~~~~~~~~~~

When ``rst_n`` is asserted with ``trst_n`` high, the synchronized reset falls at
once. The ``in<i>_ready`` and ``out<j>_valid`` outputs are gated with it and
fall in the same cycle. No port takes or offers a transfer while the core is in
reset. Within two rising edges of ``clk`` the ``clk`` flip-flops take their
reset values:

* The ingress buffers, request registers, dispatchers, plane descriptors,
  reorder state and response slots are empty, and all cells in the slice are
  lost without being counted. A cell that was leaving on ``out<j>`` is cut
  short.
* The credits are at rest, and the sequence numbers, expected numbers and plane
  rotations are 0. The plane selection pointers hold plane 3, and the pointers
  of the plane outputs, the egress ports and the configuration unit start their
  next search at index 0.
* The registers of the map have their reset values and the counters are 0.
* A running MBIST test is aborted. The engines release the banks, the ports are
  no longer closed and all ``clk`` side status is 0, aborted included.

The SRAM contents are kept, but no state refers to them. The TAP keeps its
state, including the MBIST start level, except that in Test-Logic-Reset it
clears its sticky aborted bit (*Cardamom-XBAR interface*, section MBIST
status). The sequencer's copy of the synchronized start level and the engines'
copies of ``run`` have no reset and keep following their inputs, so a level
held high through a core reset does not start a test. The TAP sets its sticky
aborted bit when it sees ``running`` fall without ``done``, unless it is in
Test-Logic-Reset during the core reset. The release of the reset and the rise
of ``in<i>_ready`` are given in *Cardamom-XBAR interface*, section Transfers.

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

A test is started by a held level, the start bit of the TAP register MBIST_CTRL,
and not by a toggle. A TAP reset clears the level, so it aborts a run in
progress and can never start one (*Cardamom-XBAR design review*, C1). The level
crosses to ``clk`` through ``sync_cell``. A rise of the synchronized level
starts a run, and a low level aborts a run in progress. ``mbist_close`` rises 3
to 4 ``clk`` cycles after the rising edge of ``tck`` that leaves Update-DR.

#. **Close.** On the rise, the sequencer raises ``mbist_close`` to all ingress
   ports and ``running`` together, and the two stay equal until the run ends.
   Done, fail, timeout, aborted and both fail maps are cleared. The ports see
   ``mbist_close`` one cycle late, so a cell whose beat 0 is accepted in the
   first cycle of the close is still received up to its eighth beat. Each port
   closes at its next cell boundary, and ``in<i>_ready`` then stays low. Cells
   waiting in the ingress buffers commit nothing. The head timers hold their
   counts, and no waiting cell is discarded by the head-of-line limit. A data
   cell for a disabled egress port is still discarded, because it takes no
   credit, and a configuration request in a buffer still moves to the request
   register and is served.
#. **Drain.** The sequencer waits until all ports report ``port_idle``
   (``mbist_close`` seen and the dispatcher idle) and ``credits_rest`` (section
   Plane selection). This covers a cell from its commit to its last beat on
   ``out<j>``. The two flags may reach the sequencer through up to two register
   stages, so they are trusted from the fourth cycle of the drain, and a drain
   takes at least 4 cycles. A drain that has not ended after 8192 cycles ends
   the run. The ports are then released, having been closed for exactly that
   long, and the run ends with ``done`` and ``timeout`` set, ``fail`` 0, empty
   fail maps and no bank tested.
#. **Test.** The sequencer raises ``bist_run``. The egress engine sees it at
   once and the plane engines later, through the relay registers (section
   Plane). When all engines report done, the sequencer takes the fail bit and
   both maps, and in the same cycle lowers ``bist_run`` and ``mbist_close``,
   lowers ``running`` and raises ``done``. The test takes about 6,150 cycles
   (5.8 us), which is the full test of a plane engine plus the relay registers.
   After ``bist_run`` falls, a plane's done can stay high in the return
   registers for four cycles. The next run raises ``bist_run`` at the earliest
   five cycles after the fall, because the start level must rise again and the
   drain takes at least 4 cycles. It therefore never sees a done of the run
   before.

A run that completes or times out ends with ``running`` low and ``done`` high.
The status and the maps hold until the next rise of the start level or a core
reset. A new run needs the start level written 0 and then 1, and lowering it
after ``done`` changes nothing else. Because the banks held no cell when the
test began, the credits are at rest when the ports are released and traffic
resumes without a reset. Sequence numbers continue where they stopped.

A run is aborted in three ways:

* The synchronized start level is low during the drain or the test. This wins
  over a completion or a timeout in the same cycle. ``bist_run`` and
  ``mbist_close`` fall, ``running`` falls and ``aborted`` is set. The plane
  engines return their banks to function three cycles later, before a cell
  committed after the release can reach a bank.
* A TAP reset clears the start level, with the same result.
* A core reset resets the ``clk`` domain. The ``clk`` side status is then 0,
  ``MBIST_STATUS`` bit 4 included, and the abort is recorded only by the TAP's
  sticky bit.

The status seen through the TAP and its sticky aborted bit are described in
*Cardamom-XBAR interface*, section MBIST status.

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
in-flight counters                 none            W = 5 to 7 only
egress bank                        64 words,       128 words,
                                   64x64 macro     128x64 macro
egress bank address                {src, beat}     {src, eslot,
                                                   beat}
egress engine test time (cycles)   3,072           6,144
=================================  ==============  ==============

The plane does not depend on W, because its tag always carries a 4-bit sequence
number and a slot bit. The egress matches sequence numbers exactly, which is
unambiguous while the sequence space holds at least W numbers, so 4 bits serve
every legal window. At W = 4 a plane holds at most one cell of a flow. A
crosspoint then holds at most one cell, and an eligible plane always has
occupancy 0. The second crosspoint slot and the lowest-occupancy rule act only
at W above 4. W is set once, after the first synthesis, to the value that brings
the cell count nearest the planned size.

Decisions forced by the protocol models
---------------------------------------

The ordering and credit protocol (selection, crosspoint and egress credits,
sequence numbers, reorder and discards) is model-checked in Murphi.
``model/messages.m`` models the messages at two inputs, two planes and one
output, with windows of 2 and 3. ``model/select_pipeline.m`` models the
selection pipeline cycle by cycle, with its counters and the registered credit
returns. The following decisions are part of the protocol:

* Selection, sequence number and both credits are committed in one cycle, after
  the eighth beat is accepted and never at beat 0. The registered head of the
  buffer puts that cycle two cycles after the eighth beat at the earliest
  (section Ingress port). A runt or an extra beat takes nothing.
* Discards (head-of-line limit, disabled egress port) happen only before commit.
  A discarded cell takes no sequence number and no credit, so its flow has no
  gap and the egress does not wait for a number that will not come. The
  head-of-line timer runs whenever the complete head cell waits, for a plane,
  for the dispatcher or for the request register, so a discard can take any
  cell that has not committed.
* The egress slot is reserved at commit and returned when the last beat has left
  ``out<j>``. At most W cells of a flow are in flight, so a cell in flight
  always has a place in the egress and the egress cannot overflow.
* A crosspoint counts a cell from its first beat and returns the credit when the
  last beat has been read from the bank. A cell thus holds its crosspoint slot
  and its egress slot at once, and each credit is counted on its own.
* Selection compares registered counters (section Plane selection). A
  selection and a returned credit of one counter in one cycle leave it
  unchanged, and the credit is seen by the comparison of the next cycle.
* Ties go by the rotating pointer of each (port, output), and a cell takes the
  lowest-numbered free egress slot of its plane (section Plane selection).
* With one egress slot per flow and plane (W = 4) a crosspoint never holds two
  cells.
* ``PORT_ENABLE`` and ``PLANE_ENABLE`` are sampled at commit. Committed cells
  are always delivered.
* MBIST starts only when all ports are closed to new commits and all credits are
  at rest, and the head timers hold their counts while the ports are closed.
