Cardamom-XBAR interface
=======================

The slice exchanges 64-byte cells with the lane PCS over eight ingress and eight
egress ports of 64 bits, and is configured by cells on the same ports. The
design behind these ports is described in *Cardamom-XBAR specification*.

Ports of the slice
------------------

In the table, i and j run from 0 to 7. The signals of the ingress and egress
ports are sampled or launched at the rising edge of ``clk``.

=================  =====  =====  ===============================================
port               dir    width  function
=================  =====  =====  ===============================================
``clk``            in     1      core clock, 941 ps
``rst_n``          in     1      core reset, active low, asserted asynchronously
``in<i>_valid``    in     1      ingress i carries a beat
``in<i>_sop``      in     1      the beat is beat 0 of a cell
``in<i>_data``     in     64     beat
``in<i>_ready``    out    1      ingress i takes the beat
``out<j>_valid``   out    1      egress j carries a beat
``out<j>_sop``     out    1      the beat is beat 0 of a cell
``out<j>_data``    out    64     beat
``out<j>_ready``   in     1      the PCS takes the beat
``tck``            in     1      test clock, 20 ns, asynchronous to ``clk``
``tms``            in     1      TAP mode select, sampled on rising ``tck``
``tdi``            in     1      TAP data in, sampled on rising ``tck``
``trst_n``         in     1      TAP reset, active low, asynchronous
``tdo``            out    1      TAP data out, changes on falling ``tck``
``scan_en``        in     1      scan shift enable, 0 in function
``test_mode``      in     1      scan test mode, 0 in function
``scan_in``        in     56     scan chain inputs
``scan_out``       out    56     scan chain outputs
=================  =====  =====  ===============================================

Scan bits [8p+7:8p] belong to plane p (p = 0 to 3) and bits [55:32] to the top's
own chains. In the RTL ``scan_out`` is tied to 0, and the chains are stitched in
layout. ``tdo`` has no output enable and is 0 outside Shift-IR and Shift-DR.

Ports of the plane
------------------

All plane ports are in the ``clk`` domain. Input i and output j run from 0 to 7.

====================  =====  =====  ============================================
port                  dir    width  function
====================  =====  =====  ============================================
``clk``               in     1      core clock
``rst_n``             in     1      synchronous reset, active low, already
                                    synchronized
``xin_valid``         in     8      bit i: input i carries a beat
``xin_sop``           in     8      bit i: beat 0 of a cell
``xin_data``          in     512    input i at [64i+63:64i]
``xin_tag``           in     40     input i at [5i+4:5i] = {seq[3:0], eslot},
                                    valid with ``sop``
``xout_valid``        out    8      bit j: output j carries a beat, registered
``xout_sop``          out    8      bit j: beat 0 of a cell
``xout_data``         out    512    output j at [64j+63:64j]
``xout_tag``          out    64     output j at [8j+7:8j] =
                                    {src[2:0], seq[3:0], eslot}, valid with
                                    ``sop``
``xcredit_valid``     out    8      bit j: output j returns one crosspoint
                                    credit, registered
``xcredit_src``       out    24     input of that credit at [3j+2:3j]
``mbist_run``         in     1      level, a rise starts the engine and a fall
                                    ends or aborts it
``mbist_done``        out    1      engine finished, high while ``mbist_run``
                                    stays high
``mbist_fail``        out    8      bit b: bank b failed, valid with
                                    ``mbist_done``
``scan_en``           in     1      scan shift enable
``test_mode``         in     1      scan test mode
``scan_in``           in     8      scan chain inputs
``scan_out``          out    8      scan chain outputs, tied to 0 in the RTL
====================  =====  =====  ============================================

The eight beats of a cell arrive on one input on consecutive cycles, with
``xin_valid`` high on each and ``sop`` on beat 0. The plane has no ready signal.
The ingress ports keep at most two cells in each crosspoint of a plane by their
credits. The eight beats of a cell leave an output on consecutive cycles, with
``sop`` and the tag on beat 0. While ``xout_valid`` is low, ``xout_data`` and
``xout_tag`` hold their last values.

Transfers
---------

A beat is transferred at a rising edge of ``clk`` at which ``valid`` and
``ready`` are both high. It is accepted in the cycle in which both are high,
which ends at its transfer edge. Only transferred beats are taken. The source
may leave gaps between the beats of a cell, and it may lower ``valid`` or change
``sop`` and ``data`` of a beat that has not been transferred.
``in<i>_ready`` is a register and does not depend combinationally on
``in<i>_valid`` or ``in<i>_sop``. An accepted beat is written to the ingress
buffer one cycle later, from an input register. ``in<i>_ready`` is high when the
next beat has a place in the buffer even if the beat taken in the current cycle
is the eighth of its cell. When seven beats of a cell have been taken and the
other buffer slot is still occupied, ``in<i>_ready`` is therefore high only in
every other cycle until the eighth beat is taken. A slot freed by dispatch opens
the port in the cycle in which its last beat is read, and a slot freed by a
discard or by a move to the request register opens it two cycles after the
discard or the move. When MBIST closes the ports, ``in<i>_ready`` follows one
cycle late, so a beat 0 accepted in that cycle starts a cell that is received up
to its eighth beat, after a gap of one cycle in ``in<i>_ready``.

``out<j>_valid``, ``out<j>_sop`` and ``out<j>_data`` are registered and do not
depend combinationally on ``out<j>_ready``. While ``out<j>_valid`` is high and
``out<j>_ready`` is low they hold their values, and no beat is lost. The beats
of one cell on ``out<j>`` are never interleaved with the beats of another cell.

``in<i>_ready`` and ``out<j>_valid`` are 0 while the core is in reset, from the
cycle in which ``rst_n`` is asserted, because both are gated with the
synchronized reset. The synchronized reset is released at the second rising
edge of ``clk`` after ``rst_n`` goes high, and ``in<i>_ready`` rises on all
ports at the third.

Cells
-----

A cell is eight beats of 64 bits. Beat 0 is sent first, with ``sop`` high, and
carries the header.

=========  ====================================================================
bits       beat 0 field
=========  ====================================================================
[63:60]    type
[2:0]      destination egress port
others     payload, carried unchanged
=========  ====================================================================

======  ===========================  ===========================================
type    name                         handling at an ingress port
======  ===========================  ===========================================
4'h0    data                         switched to the destination port
4'h1    configuration request        served by the configuration unit
4'h2    configuration response       switched as a data cell
other   (none)                       switched as a data cell
======  ===========================  ===========================================

Beats 1 to 7 of a data cell are payload. Sequence numbers, source and slot
travel inside the slice beside the data and do not appear at a port. Cells of
one flow leave their egress port in the order in which they were committed at
the ingress. The order between flows at an egress port is not specified.

Framing
~~~~~~~

Each ingress port applies the following rules to the beats it accepts:

* A beat with ``sop`` high starts a cell. If a cell was in progress with 1 to 7
  beats, that partial cell is dropped, ``RUNT_COUNT[i]`` counts it and the new
  cell starts with this beat.
* A beat with ``sop`` low when no cell is in progress (after reset or after an
  eighth beat) is discarded, and ``EXTRA_BEAT_COUNT[i]`` counts it, one count
  for each beat.
* A cell is complete when its eighth beat is accepted. Only complete cells reach
  the head of the buffer.

A complete data cell leaves the slice unless it is discarded at the head of the
ingress buffer, either because its egress port is disabled or because it waited
longer than ``HOL_LIMIT``. Each discard is counted in ``DISCARD_COUNT[i]``.
Committed data cells are counted in ``CELLS_IN[i]`` and are delivered.

Configuration
-------------

A configuration request is a cell of type 4'h1 sent to any ingress port. Its
destination bits are not used. The response leaves on the egress port with the
number of the ingress port where the request came in.

=========  ========  =========================================================
beat       bits      request field
=========  ========  =========================================================
0          [63:60]   4'h1
0          others    returned in the response
1          [63]      1 for a write, 0 for a read
1          [62]      must be 0
1          [61:40]   returned in the response
1          [39:32]   register index
1          [31:0]    write data
2 to 7     all       ignored
=========  ========  =========================================================

=========  ========  =========================================================
beat       bits      response field
=========  ========  =========================================================
0          [63:60]   4'h2
0          [59:0]    request beat 0, destination bits as they came
1          [63]      request beat 1 [63]
1          [62]      1 if the index is unmapped, else request beat 1 [62]
1          [61:32]   request beat 1 [61:32]
1          [31:0]    register value, for a write the value after the write
2 to 7     all       0
=========  ========  =========================================================

A request is served in the execute cycle of the configuration unit
(*Cardamom-XBAR specification*, section Configuration unit). For a read, [31:0]
of the response is the value of the register in that cycle. For a write it is
the following:

=============  ===============================================================
register       [31:0] of the response to a write
=============  ===============================================================
RW             the written value, cut to the width of the register
CNT            0
RO             the current value, which the write leaves unchanged
unmapped       0
=============  ===============================================================

A write takes effect at the end of the execute cycle and is seen from the next
cycle.

The complete request moves from the head of the ingress buffer into the port's
request register in one cycle when that register is free. The configuration unit
serves the request registers round robin, starting after the port served last,
at most one request per cycle. After reset the search starts at port 0. It skips
a port whose response slot is full or whose previous response is still on its
way to the slot. The slot is free again once the last beat of its response has
entered the egress read path. The response is sent at the next cell boundary of
its egress port, ahead of data.

Register map
------------

Access is RO (read only, a write is ignored), RW (read and write) or CNT
(counter, a read returns the count and a write of any value clears it). Bits
above the listed ones read 0 and are ignored on a write. An unmapped index reads
0, ignores a write and sets [62] in the response beat 1.

========  =======================  ======  ============  ==================================
index     name                     access  reset         bits
========  =======================  ======  ============  ==================================
0x00      ``ID``                   RO      32'h43425801  [31:0]
0x01      ``SCRATCH``              RW      0             [31:0]
0x02      ``PORT_ENABLE``          RW      8'hFF         [7:0], bit j: egress port j
                                                         accepts new cells
0x03      ``PLANE_ENABLE``         RW      4'hF          [3:0], bit p: plane p can be
                                                         selected
0x04      ``HOL_LIMIT``            RW      16'd1024      [15:0], cycles
0x05      ``MBIST_STATUS``         RO      0             [0] running, [1] done, [2] fail,
                                                         [3] timeout, [4] aborted
0x06      ``MBIST_FAIL_PLANE``     RO      0             bit 8p + b: plane p, bank b
0x07      ``MBIST_FAIL_EGRESS``    RO      0             bit 8p + j: egress bank (p, j)
0x08 + p  ``PLANE_CELLS[p]``       CNT     0             [15:0]
0x10 + i  ``DISCARD_COUNT[i]``     CNT     0             [15:0]
0x18 + i  ``RUNT_COUNT[i]``        CNT     0             [15:0]
0x20 + i  ``EXTRA_BEAT_COUNT[i]``  CNT     0             [15:0]
0x28 + i  ``CELLS_IN[i]``          CNT     0             [15:0]
0x30 + j  ``CELLS_OUT[j]``         CNT     0             [15:0]
========  =======================  ======  ============  ==================================

Indices 0x0C to 0x0F and 0x38 to 0xFF are unmapped. The MBIST registers are
described under MBIST status below.

Counters
~~~~~~~~

The counters are 16 bits wide and wrap from 16'hFFFF to 0. A read does not clear
a counter. An event reaches its counter one cycle after it occurs at the port,
and a commit reaches ``PLANE_CELLS`` two cycles after. A runt or an extra beat
occurs as the beat that causes it reaches the buffer, in the cycle after that
beat is accepted. A read returns the value before the events that reach the
counter in the cycle in which it is served. A clear and events that reach the
counter in the same cycle leave the number of those events. A counter has at
most one event per cycle, except ``PLANE_CELLS``, which can have up to eight.

=========================  ====================================================
counter                    counts
=========================  ====================================================
``PLANE_CELLS[p]``         data cells committed to plane p by all ports, up to
                           8 in one cycle
``DISCARD_COUNT[i]``       cells discarded at the head of ingress i, data cells
                           for a disabled port and data or configuration cells
                           past ``HOL_LIMIT``
``RUNT_COUNT[i]``          partial cells dropped at ingress i
``EXTRA_BEAT_COUNT[i]``    beats discarded at ingress i
``CELLS_IN[i]``            data cells committed at ingress i
``CELLS_OUT[j]``           data cells whose last beat has left ``out<j>``
=========================  ====================================================

Requests served by the configuration unit and the responses it sends are not
counted in ``CELLS_IN``, ``CELLS_OUT`` or ``PLANE_CELLS``. A cell of type 4'h2
that enters an ingress port is a data cell and is counted in all three.

Head-of-line limit
~~~~~~~~~~~~~~~~~~

The head timer of an ingress port counts every cycle in which the complete cell
at the head of the buffer waits, whether for an eligible plane, for the
dispatcher or, for a configuration request, for the request register. It starts
from 0 for each new head cell. A cell that has waited ``HOL_LIMIT`` + 1 cycles
is discarded in its next waiting cycle. A cell that can commit or move to the
request register in a cycle does so, and the discard applies only to a cell
that cannot. Because the timer is compared with the limit one cycle ahead of
the discard, a new ``HOL_LIMIT`` applies to a running timer from the second
cycle after the execute cycle of its write. The timer and its comparison hold
while the port is closed for MBIST, and no cell is discarded by the limit then.
A new limit first seen while the port is closed applies from the second cycle
after the close.

TAP
---

The TAP follows the IEEE 1149.1 state machine. ``tms`` and ``tdi`` are sampled
on the rising edge of ``tck``. ``tdo`` is registered on the falling edge. It
is 0 after ``trst_n`` and outside Shift-IR and Shift-DR. All registers shift
from ``tdi`` toward ``tdo`` with bit 0 leaving first. The instruction register
is 4 bits and captures 4'b0101, so ``tdo`` shows 1, 0, 1, 0. The instruction
and the MBIST start level are updated on the rising edge of ``tck`` that leaves
Update-IR and Update-DR. A TAP reset, by ``trst_n`` or by the state
Test-Logic-Reset, selects IDCODE and clears the MBIST start level.

===========  ================  ===================  =======  ===================
instruction  name              data register        length   capture
===========  ================  ===================  =======  ===================
4'h0         EXTEST            BYPASS               1        0
4'h1         SAMPLE/PRELOAD    BYPASS               1        0
4'h2         IDCODE            IDCODE               32       32'h1CA4D001
4'h8         MBIST_CTRL        start level          1        current level
4'h9         MBIST_STATUS      status               69       see below
4'hF         BYPASS            BYPASS               1        0
others       BYPASS            BYPASS               1        0
===========  ================  ===================  =======  ===================

The slice has no boundary register. MBIST_CTRL captures the current start level
and takes the shifted bit as the new level, which holds while other
instructions are selected. MBIST_STATUS is read only. Bits shifted into it are
ignored. Starting from Run-Test/Idle, an IR scan takes 10 ``tck`` cycles and a
DR scan of n bits takes n + 5 (*Cardamom-XBAR integration notes*, section
MBIST through the TAP).

MBIST status
~~~~~~~~~~~~

=========  ===================  ==============================================
DR bits    field                source
=========  ===================  ==============================================
[0]        running              ``clk`` status, two ``tck`` cycles after its
                                synchronizer
[1]        done                 ``clk`` status, one ``tck`` cycle after its
                                synchronizer, and 0 while running reads 1
[2]        fail                 taken at the rise of done, 0 unless done
                                reads 1
[3]        timeout              taken at the rise of done, 0 unless done
                                reads 1
[4]        aborted              sticky bit of the TAP
[36:5]     plane fail map       bit 5 + 8p + b: plane p, bank b, taken at the
                                rise of done, 0 unless done reads 1
[68:37]    egress fail map      bit 37 + 8p + j: egress bank (p, j), taken at
                                the rise of done, 0 unless done reads 1
=========  ===================  ==============================================

The ``MBIST_STATUS`` register of the configuration map shows the ``clk`` side of
bits 0 to 4 directly, and ``MBIST_FAIL_PLANE`` and ``MBIST_FAIL_EGRESS`` the
maps. Running is 1 from the start of a run through the drain and the test,
exactly while the ports are closed. A start clears done, fail, timeout, aborted
and both maps, and they then hold until the next start. A core reset clears
them all, so bit 4 of the register reads 0 after an abort by a core reset. The
``clk`` side aborted bit is set by an abort through the start level, including
one caused by a TAP reset. A run ends in one of four ways:

===========  =======  ====  =======  =======  ================================
end          running  done  fail     timeout  aborted
===========  =======  ====  =======  =======  ================================
pass         0        1     0        0        0
fail         0        1     1        0        0
timeout      0        1     0        1        0
aborted      0        0     0        0        1
===========  =======  ====  =======  =======  ================================

The fail bit is 1 when any bit of either fail map is 1. After a timeout both
maps are 0. In the TAP, running and done lag the ``clk`` side by up to about 5
``tck`` cycles, and the other fields are taken once, at the synchronized rise
of done.

The TAP's sticky aborted bit is set two ``tck`` cycles after the synchronizer of
running shows its fall, if the synchronizer of done still shows 0 then. The
delay covers a normal end, which reaches ``tck`` as a fall of running one cycle
before the rise of done. Running is reported with the same delay, so it reads 0
only once done or aborted is valid. The sticky bit also records an abort by a
core reset, which clears the ``clk`` side. It is cleared by ``trst_n``, by the
``tck`` edge that enters Test-Logic-Reset and by an Update-DR of MBIST_CTRL that
writes 1 while the start level is 0. An abort caused by ``trst_n`` is not
recorded when ``trst_n`` stays low until the synchronized running has fallen,
about two ``tck`` cycles. The register of the configuration map records it.

The TAP takes its own copy of the core reset through two ``tck`` stages. At
every rising edge of ``tck`` at which the TAP is in Test-Logic-Reset and that
copy shows the core reset, from ``rst_n`` falling to the second edge after it
rises, the sticky bit is cleared, and it stays at 0 until the synchronized
running and its two delayed copies all read 0. A TAP reset applied together with
a core reset therefore leaves the bit at 0, whatever state the slice was in
before.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two configuration writes in one cycle
     - Each waits in the request register of its port, and they are served one
       per cycle in round-robin order from the port after the one served last. A
       write to the same register as the other leaves the value of the write
       served last. Each response shows the value after its own write, so the
       responses show the order taken. A read that meets a write sees the value
       of the cycle in which it is served.
   * - A counter read while it counts
     - The read returns the value before the events of that cycle, and the
       events are counted.
   * - A counter cleared while it counts
     - Afterwards the counter holds the number of events of that cycle, which is
       1, or up to 8 for ``PLANE_CELLS``. The response to the clearing write
       shows 0.
   * - A selection and a credit return on one counter in one cycle
     - Both take effect. The next value is the current value plus one minus one.
       The selection compares the value before the return, and the return is
       seen by the selection of the next cycle.
   * - Two inputs to one output in one cycle
     - Each ingress port selects a plane from its own credits and commits. On
       one plane the cells sit in different crosspoints, and the output serves
       the longer queue first, or on a tie the lowest input after the one served
       last. On different planes they reach different egress banks. The egress
       port sends the two flows in round-robin order. No cell is lost, each flow
       keeps its order and the order between the flows is free.
   * - Two planes deliver beat 0 to one egress port in one cycle
     - The cells are written to different egress banks, and the egress port
       sends them in round-robin order over flows.
   * - A plane disabled with cells in flight or mid-cell
     - ``PLANE_ENABLE`` is sampled at commit. A cell committed to the plane,
       including one still being dispatched, is delivered. Commits from the
       cycle after the write choose among the enabled planes.
   * - A port disabled with cells in flight or mid-cell
     - ``PORT_ENABLE`` is sampled at commit. Committed cells for the port are
       delivered, and a cell that is leaving ``out<j>`` is sent whole. From the
       cycle after the write, a complete data cell for the port at the head of
       an ingress buffer is discarded and counted, including one that was still
       arriving when the port was disabled. Configuration requests arriving on
       the port are served and their responses leave on it.
   * - A write to an enable register in the cycle of a commit
     - The commit uses the old value.
   * - Every plane disabled
     - No data cell can commit. Data cells wait at the head and are discarded
       after ``HOL_LIMIT`` + 1 cycles. Configuration requests are served once
       the data cells in front of them have been discarded. A write to
       ``PLANE_ENABLE`` can therefore always restore traffic. Cells committed
       before the write are delivered.
   * - Head-of-line discard of a data cell
     - The cell takes no sequence number and no credit. It is counted in
       ``DISCARD_COUNT[i]`` and not in ``CELLS_IN[i]``.
   * - Head-of-line discard of a configuration request
     - A request waits at the head when the port's request register is full,
       which happens while the response slot of the port is full. The request is
       discarded like a data cell and counted, and it gets no response. The
       request in the request register is kept.
   * - Full response slot
     - The configuration unit skips the port. The port's next request waits in
       the request register, and later requests wait at the head and are
       discarded by the head-of-line limit. Requests of other ports are served.
       When the slot is free, the waiting request is served in its round-robin
       turn, and each response leaves ahead of the next data cell.
   * - A response and a data cell ready at one egress port
     - At a cell boundary the response goes first.
   * - An MBIST request under traffic
     - Each port closes at its next cell boundary. Cells in the ingress buffers
       are kept and are not discarded by the head-of-line limit, but a data cell
       for a disabled port is still discarded. Committed cells are delivered
       before the test starts. If they have not all left within 8192 cycles, for
       example because an ``out<j>_ready`` is held low, the run ends with a
       timeout and no test. After the run the ports reopen and traffic continues
       with no cell lost.
   * - The start level falls in the cycle the run completes
     - If the synchronized start level is low in the cycle in which the
       engines finish or the drain times out, the run ends as aborted.
   * - A start level held high through a core reset
     - No run starts after the reset, and a rise during the reset is ignored.
       The start level must be written 0 and then 1.
   * - A TAP reset with no test running
     - The TAP selects IDCODE, the start level and the sticky aborted bit are
       cleared, and nothing changes in the ``clk`` domain. A finished run keeps
       its status.
   * - A TAP reset with a test running
     - The start level falls and the run is aborted as by a start written low.
       The ports reopen, the banks return to function and the ``clk`` side sets
       aborted. The TAP's sticky bit is set if it sees running fall after its
       own reset has ended, which holds for a reset through ``tms`` and for a
       short ``trst_n`` pulse.
