Slice placement with pin and read-register fences
=================================================

After the input register of 08-ingress-input-register, the slice's worst misses
were on egress read data from the far west banks. The read registers of egress 7
sat in the hub while their four-plane mux sat at the bank column of planes 1 and
3, so the data crossed the spine twice. The ingress input data flops of each
port were spread over 140 um, and egress 0's output registers sat 140 um from
its pins.

====== ========================================================== ========== ========== ========== =========
run    change                                                     WNS (ps)   TNS (ps)   endpoints  overflow
====== ========================================================== ========== ========== ========== =========
before commit 5b1352f                                             -107.2     -1,303     31         106,298
1      read fence between all four banks, whole input register    -237.0     -2,784     74         175,933
2      read fence at the planes 1 and 3 column, input data only   -87.4      -493       13         128,094
3      run 2 without the egress output fence                      -95.4      -2,316     101        118,030
====== ========================================================== ========== ========== ========== =========

Run 2 was kept (commit e6be3c9). It was reproduced from the committed scripts
with ``make placed-timing-slice``, and func and mbist both give the figures of
its row. Its worst paths are these:

======================================================================= ==========
path                                                                    slack (ps)
======================================================================= ==========
egress 3's departure register in the hub to its current-beat register   -87
plane 2's MBIST fail output to the sequencer, over 290 um               -62
egress 7's departure to a west bank's read enable                       -57
the egress MBIST mismatch register                                      -40
an ingress dispatch register                                            -34
out0_ready to egress 0's skid valid                                     -24
======================================================================= ==========

The egress read loop is now split between the hub and the spine. The fences cost
global-route overflow (128,094 tracks against 104,576), mostly in the spine's
east half and where the spine meets the hub at the notch corner. Neither the
-47 ps bar nor a routable slice is reached.
