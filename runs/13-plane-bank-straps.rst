Plane IR drop: bank straps and the banks' clock buffers
=======================================================

Once its gate-level simulation was mended, the plane's whole sign-off of run 09
failed only its IR drop, with 0.432% on VDD at ``u_bank5.u_ram`` and 0.428% on
VSS at ``u_bank0.u_ram`` against 0.4%. The drop at a bank was spread over four
parts, none of them dominant, as fitted to the sign-off's own segment currents (``ir/VDD.current.csv``) on ``u_bank5``:

================================ =========
part                             mV
================================ =========
inside the bank's M4 pins        0.89
M5 straps between M6 crossings   1.04
M4 to M5 vias                    0.61
M5 to M6 vias                    0.48
================================ =========

Finer M6 straps would only have cut the M5 share. Each bank now gets a pair of
M5 straps halfway between each two of the core grid's (1.35 um over the bank),
with vias down to its pins and up to M6 (commit a8731a5). Sign-off's ir item on
that layout read 0.289% on VDD and 0.255% on VSS, with slack, electrical,
routing and DRC still passing.

The whole sign-off of the plane at commit a8731a5 (with the RTL of 5eb8d95)
then failed on VSS at a bank's clock buffer::

   FAIL  ir           1 of 2 items passed, 634 s
           fail drop/VSS: 0.46414 % (at most 0.4), 3.25 mV at clkbuf_u_bank4_u_ram_rclk (78.084, 32.94)
   SIGNOFF FAIL plane (not signed off): 26 passed; failed: ir

Every other check passed, with setup +116.7 ps and hold +9.6 ps. The buffer (a
BUFx10 that switches every cycle) was placed at the bank's clock pin and
legalized onto the end of a row beside the bank. There the M1 and M2 rails reach
past the last M5 strap and are fed from one side only. The buffer now goes to
the middle of its bank pair's channel (commit faf1d03), and sign-off's ir and
slack items alone read::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   ir_drop_pct 0.280, ir_drop_mv 1.958; setup +99.2 ps, hold +12.6 ps

The whole sign-off of the plane on commit f30c57b (``signoff run
signoff/plane.toml -j 8 --record``, about 10.5 minutes at 8 cores) then
passed every check::

   PASS  slack        54 of 54 items passed, 246 s
   PASS  clocks       15 of 15 items passed
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  drc          3 of 3 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 626 s
   SIGNOFF PASS plane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== =========== ===========
figure                          run 09      this run
=============================== =========== ===========
setup slack, SS (ps)            +79.2       +99.2
hold slack, FF (ps)             +10.4       +12.6
IR drop, worst rail             0.432%      0.280%
power at the workload (mW)      74.3        74.3
clock skew (ps)                 n/r         25.0
synthesized cells               18,524      18,518
=============================== =========== ===========

The figures stand in runs/signoff.csv. Hold at the fast corner is still the
tightest figure of the plane. Flat timing at the top reads a block's hold a few
ps worse than the block alone.
