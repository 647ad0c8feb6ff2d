Protocol models
===============

``make model`` ran the reference model's self-test and three Murphi runs in
271 seconds. No run found an error, and every cover was reached.

======================================= ========== ============ ========
run                                     states     rules fired  time (s)
======================================= ========== ============ ========
messages, window 2, 4 cells a flow      2,565,719  15,162,251   148
messages, window 3, 3 cells a flow      1,123,184  6,645,429    81
select pipeline                         112,512    760,776      22
======================================= ========== ============ ========

Each checker was seen to fail on a planted bug. A head-of-line discard that
advanced the sequence number gave "cell delivered ahead of an earlier one" after
396 states. A crosspoint credit dropped when its plane was selected in the same
cycle gave "crosspoint credit owner" after 769 states. The self-test failed on a
planted wrong counter expectation. The window 3 run carries three cells a flow,
because four went past four million states.
