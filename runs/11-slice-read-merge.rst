Slice placement: egress read merge, kept nets and a wider ingress strip
=======================================================================

Run 10 left the slice missing timing at placement and with global-route overflow
(row 0 below). Counting the logical nets (through buffers) that cross a vertical
line showed where the tracks went. About 2,300 nets crossed the middle of the
spine, 1,044 of them egress read data of the west banks. About 2,350 crossed the
20 um strip between plane 1 and the hub, where the spine meets the hub. The
spine's continuous east-west capacity is about 2,100 to 2,500 tracks, because
the bank rows close M2 and M4 over half their length.

Each row below is one placement of the slice on the commit's scripts, judged by
the placed timing and by global routing of the placed database (``make
placed-timing-slice congestion-slice``). Rows 1 to 8 read the placed plane's
views and were timed by OpenSTA. Row 9 reads the routed plane's views and was
timed by the placer's own timer (see below).

=== ================================================================ ========== ========== ========= ==========
row change                                                           WNS (ps)   TNS (ps)   endpoints overflow
=== ================================================================ ========== ========== ========= ==========
0   commit d85dc6d rebuilt, as run 10                                -87.4      -493       13        128,094
1   planes 2.16 um apart (was 10.8), ingress strip 26.19 um          -77.0      -789       29        124,366
2   row 1 with commit 903e97e (read credits, two-entry skid, MBIST   -298.8     -20,015    243       241,457
    relay), MBIST expected-value copies, read data merged west and
    east, skid registers in the output band (6.48 um deep)
3   row 2 with the merged nets kept                                  -230.2     -36,525    567       177,437
4   row 3 with the skid's full flag a register                       -222.8     -12,127    266       162,935
5   row 4 without the read merge                                     -358.9     -48,862    662       262,751
6   row 4 with the output band as before (o and ret, 3.24 um)        -153.9     -1,622     66        101,157
7   row 6 with the egress read enables kept                          -383.8     -4,179     97        67,440
8   row 7 with the ingress registers fenced in the hub               -430.8     -11,640    196       1,058,673
9   row 7 on the routed plane's views, banks on their M4 tracks      -194.1     -2,890     83        66,363
=== ================================================================ ========== ========== ========= ==========

Synthesis merged logic across the spine twice. With the read data gated at each
bank and ORed per side, it built one AO221 per bit that took both west banks and
the east side's result. That cell was placed in the west, and the east data was
sent there and back, with the response data on the same route (row 2, d_resp to
r_data at -298.8 ps). Keeping the merged nets (``read_west``, ``read_east``)
fixed the structure (row 3). Synthesis also folded each bank's test select into
its port's read enable logic across the spine. Keeping ``egress_ren`` took
34,000 tracks off (row 7).

The skid registers in the output band blocked the hub's north edge and sent the
read register's enable logic into the hub and back (rows 2 to 5). The band holds
the output and credit registers only (row 6). Fencing the ingress registers into
the hub overfilled it (row 8). Row 5 against row 4 shows the read merge's own
gain of 100,000 tracks.

The rows' worst paths are single cells placed far from their register: an
inverter at a flop's inverted output shared by the register's own hold mux and
the hub (row 4), a bank's arrival decode (row 7), a bank's sequence flag to its
port's match logic (row 9). Each ends in a chain of BUFx2 slew buffers, which
the repair after the clock tree resizes (12-slice-clock-tree).

Rows 7 and 9 were committed (5eb8d95, f6d7c23). On the routed plane's views,
OpenSTA timed the plane's clock tree from the slew of the unbuilt clock net and
put its registers 4.3 ns late. The placer's timer, which takes an ideal clock
without slew, is used from row 9 on.

Row 9 leaves two items open. Over half of its overflow lies on M6 and M4 in the
spine's middle band and at the strip where the spine meets the hub (picture
``doc/pictures/slice_overflow.png``), and its placed WNS misses the -47 ps bar.
