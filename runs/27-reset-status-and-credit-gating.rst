Reset status, credit gating and the clean run of commit 016ec5b
=================================================================

This record covers three changes after the first gated layouts (run 26) and the
clean run that followed them. The TAP read aborted after the documented reset
sequence with no run started, and its sticky bit was mended. The plane
selection's credit state was gated, as the second attempt at the slice's logic
power target. Global routing of the slice then ended far over the detailed
routing bar, and the hub's placement was spread. ``make signoff`` ran from a
fresh clone of commit 016ec5b with an empty build folder (8 cores, 69 minutes
from synthesis to the end of the slice's sign-off). It stopped at the first
failing script, and the project's own scripts then ran
after it in the same build with ``make -k`` (11 minutes).

The TAP's aborted bit after reset
---------------------------------

The running flag of the MBIST sequencer and the two stages of the TAP's
synchronizer hold their power-up values until the core reset. When the TAP reset
ended before the synchronizer had passed on the cleared flag, the TAP saw a stale
1 fall and set its sticky aborted bit. A TAP that powered up in Test-Logic-Reset
never entered that state, so its power-up value of the bit was never cleared.

The TAP now takes ``rst_n`` through a ``reset_sync`` of its own
(``u_tap.u_core_reset``, test mode tied low). While it is in Test-Logic-Reset and
that copy shows the core reset, the sticky bit is cleared, and it is held at 0
until the synchronized running and its two delayed copies read 0. An abort by a
core reset alone, by Test-Logic-Reset through ``tms`` or by a short ``trst_n``
pulse during a run is still recorded (the TAP unit bench checks all three). Two
other forms were tried first and dropped:

- Clearing the running synchronizer with the core reset lost the abort of a run
  that the TAP had not yet seen running when the core reset came. The unit
  bench's check "abort by core reset" failed.
- A live test mode on the TAP's ``reset_sync`` let synthesis share its bypass
  gate with ``u_reset_sync``'s, and the floorplan step that holds
  ``u_reset_sync.bypass`` found no such net.

The slice bench has a new test, ``reset_status``: the reset sequence from the
power-up state by ``trst_n`` (either reset first, ``rst_n`` low for 2 to 31
``clk`` edges, ``trst_n`` released within one ``tck`` cycle of ``rst_n``
falling) and by ``tms`` alone (the TAP starting in Test-Logic-Reset, ``rst_n``
low across six ``tck`` edges), each followed by a DR scan of MBIST_STATUS and a
read of the configuration register. The sign-off takes twelve bench runs at
most and the bench already had twelve, so the sequences run at the start of the
``reset_tap`` run (``+power_up_status``) in place of the bench's own reset.
Each power-up case ran from 8 random start states and from all ones:

=====================  ===================  ===================
run                    TAP before the mend  mended TAP
=====================  ===================  ===================
``trst_n`` from        7 of 9 fail          9 of 9 pass
power-up
``tms`` from power-up  5 of 9 fail          9 of 9 pass
=====================  ===================  ===================

Every failure read ``aborted 1`` after the sequence from power-up. The commit
that added the run (1a46509) gives 11 of 18 failures, where the logs count 12.
The sign-off's gate-level simulation ran the run on both netlists from three
random start states and from all ones and passed.

Credit gating in the plane selection
------------------------------------

Run 26 left the slice's logic power 1.15 mW over its target, with 3,760
flip-flops of the top ungated. The largest ungated groups were the plane
selection's occupancy counters (512 bits), slot reservations (256) and credit
return registers (512), groups of one or two bits that change only at a commit
or a returned credit. Each plane's counters and slots at a port now share one
gate, enabled by the port's commit or a credit returned for that plane, and the
return registers are clocked only while a return arrives or leaves. The top has
20,882 of its 23,365 flip-flops behind 842 register gates (89.4%), and the
slice with its planes 35,502 of 39,401 (90.1%). The slice bench gave the same
workload figures.

The plane selection fell from 1.84 to 0.50 mW, and the top's flip-flops from
14.50 to 12.59 mW. The clock tree rose from 10.46 to 12.12 mW: the 40 um span
limit of commit bfc5743, first laid out here, took the top's gates from 1,599 to
2,003 (2.46 mW against 1.93) and its clock buffers from 8.53 to 9.66 mW. The logic
power is 52.40 mW against 51.665 mW, 18.9% below release 1.0's, so the second
attempt misses the target by 0.74 mW.

=============================  ===========  ===========  ===========
slice logic power (mW, TT)     release 1.0  run 26       this run
=============================  ===========  ===========  ===========
flip-flops                     24.88        14.50        12.59
clock tree                     9.38         10.46        12.12
repair and hold cells          23.88        22.89        22.91
logic                          64.58        52.82        52.40
=============================  ===========  ===========  ===========

The gated ingress row flip-flop draws 0.299 uW and an ungated flip-flop of the
top 1.391 uW on average (``make power-units-slice``).

Global routing of the slice
---------------------------

The route stage ends with the overflow over the capacity that global routing
leaves to detailed routing, and detailed routing starts only below 75 tracks.
That figure moved far with small changes of the netlist or flow:

==========================================  =======  =============  ================
layout                                      density  port padding   tracks at the
                                                                    end of the stage
==========================================  =======  =============  ================
commit 28cfe3e, no span limit (run 26)      65%      none           17
commit 28cfe3e                              65%      none           93
TAP mended                                  65%      none           78
TAP mended, no span limit                   65%      none           194
and credit gating with 256 spare registers  65%      none           63
and credit gating (this commit's netlist)   65%      none           512
same netlist                                60%      none           383
same netlist                                65%      ingress, 1     230
same netlist                                65%      ports, 2       63
same netlist                                60%      ports, 1       34
commit 28cfe3e                              60%      ports, 1       26
commit 28cfe3e, no span limit               60%      ports, 1       119
==========================================  =======  =============  ================

The slice at 63 tracks did not converge in detailed routing (152 to 199
violations from its 11th to 14th round) and was stopped. The markers lay along
the hub's west edge, where the ingress ports' buffer rows and the buses to the
spine sit at the 65% target while the hub's south-east stays almost empty (see
the slice picture in the README). Commit 016ec5b places the slice at 60% and
pads the ports' cells by one site on each side. Its netlist ends the stage at 34
tracks and routes with no violation, but the last row shows that the margin
under the bar is not assured for other netlists.

The clean run
-------------

::

   SIGNOFF PASS plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1494 s
           fail drop/VDD: 2.1873 % (at most 2), 15.3 mV at u_plane0 (69.414, 228.603) [open: tool: ...]
           fail drop/VSS: 2.2331 % (at most 2), 15.6 mV at u_plane2 (69.414, 37.773) [open: tool: ...]
   SIGNOFF OPEN slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to runs/signoff.csv. The clocks check that failed
in run 26 passes: the slowest clock pin of the slice reads 44.2 ps at TT.

======================================  ==================  ==================
figure                                  plane               slice
======================================  ==================  ==================
setup at SS, func and mbist             +72.9 ps            +47.6 ps
setup at SS, shift                      +4,149 ps           +76.9 ps
hold at FF, func                        +10.3 ps            +10.9 ps
hold at FF, shift                       +10.3 ps            +7.1 ps
port register spread, worst corner      19.2 ps             18.4 ps
clock slew at the registers, TT         37.5 ps             44.2 ps
power at the peak window, TT            34.20 mW            267.93 mW
logic power, TT                         8.13 mW (-30.7%)    52.40 mW (-18.9%)
drop at the peak, VDD and VSS           0.188%, 0.176%      2.19%, 2.23%, open
mutants caught, all, by the own bench   80.0%               90.0%
mutants caught, all, by both benches    96.7%               90.0%
======================================  ==================  ==================

The project's own scripts on the same layouts:

======================================  =========================================
script                                  result
======================================  =========================================
check-final-plane, check-final-slice    fail on one rule each, "scan enable
                                        tree": a tree net drives 43 pins in the
                                        plane and 76 in the slice, against 32
scan-shift-plane, scan-shift-slice      pass
xcheck-final-plane, xcheck-final-slice  pass
flat-timing-plane                       pass, setup +73.5 ps SS, hold +10.3 ps FF
flat-timing-slice                       fail, shift at FF: hold -1.7 ps at
                                        ``u_ingress2.fill_slot`` (scan input),
                                        every other mode and corner passes
                                        (setup +45.1 ps SS, hold +3.6 ps FF func)
slvt-plane, slvt-slice                  pass, no SLVT cells
utilization-plane, channels-slice       pass, 53.71%, channels at most 2.15 um
ir-peak-plane, ir-peak-slice            pass, 0.345% and 1.653% at worst
ir-flat-slice                           pass, 1.932% VDD, 2.029% VSS
clock-gates-plane, clock-gates-slice    91.17% (353 gates placed), 89.37% (2,003)
power-units-plane                       pass, 8.133 mW against 9.382 mW
power-units-slice                       fail, 52.404 mW against 51.665 mW
======================================  =========================================

The slice's registers of ``clk`` arrive at 623.0 ps mean with 60.3 ps of skew
at SS (346.3 ps and 38.7 ps at FF), the planes' clock pins carry 242 ps of
internal latency at SS, and the plane's registers 226.1 ps and 50.0 ps
(``make clock-tree-plane clock-tree-slice``).

The scan enable tree is built with at most 16 loads a buffer after global
placement. Timing repair after the clock tree then removed 69 of the plane's
268 tree buffers and, at the slice, hung the clock gates' test enables (the clones
among them) on the tree's nets. Holding the tree's nets and buffers before the
clock tree keeps it as built, but the same placement then ended the route stage
at 93 tracks, and with a span limit of 80 um at 102, so neither was taken into
the flow.

Noticed and left alone
----------------------

- The slice misses its logic power target by 0.74 mW (second of three attempts).
  The span limit's gates cost more than the credit gating saved. With a span
  limit of 80 um the same placement had 1,719 gates at the top instead of
  2,003, but did not route under the bar.
- The scan enable tree rule fails at both levels, and the slice's flat timing
  misses hold by 1.7 ps on one scan input in shift at FF, which the sign-off
  timed at +7.1 ps with the planes' timing views.
- The plane's own bench catches 80.0% of its mutant draw, against 85% at a
  release, and that bench is locked.
- The route stage's margin under its bar depends on the netlist (table above).
