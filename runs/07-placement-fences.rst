Fences for the slice's register groups
======================================

The pipelining of 04-rtl-pipelining left paths that depend on where placement
puts registers. Each run below was read in functional mode with placement
parasitics.

====== ====================================================== ========= ========= ========== =========
run    change                                                 WNS (ps)  TNS (ns)  endpoints  overflow
====== ====================================================== ========= ========= ========== =========
before commit 02abddc                                         -338.1    -59.4     934        114,597
r1     transport fences, one large ingress fence              -863.6    -167.4    1,601      n/r
r2     transport fences, bank test-flag fences                -161.4    -49.7     1,076      n/r
r3     r2, inclusive ingress and egress-output fences         -652.2    -227.4    1,664      n/r
r4     r2, exclusive ingress fences in the hub                -1,082.9  -982.7    4,901      n/r
r5     r2, egress-output fences, stronger timing weights      -324.7    -62.4     1,287      148,817
r6     r2, placement density 0.65 (kept)                      -91.3     -20.9     545        104,576
r7     density 0.75                                           -161.4    -15.5     386        112,730
r8     r7, egress MBIST engine fenced in the spine            -184.4    -11.2     258        141,150
r9     r8, MBIST sequencer fenced in the hub                  -124.4    -7.1      181        113,381
r10    r9, enable and limit registers fenced beside it        -142.8    -2.4      84         130,230
r11    r10, timing weight 10                                  -210.6    -7.9      106        128,591
r12    r10's fences at density 0.65                           -140.7    -39.9     709        105,246
====== ====================================================== ========= ========= ========== =========

n/r marks an overflow that was not routed for that run.

Each transport register u_xport<i> is fenced in the middle of the spine over
input i's pins on planes 1 and 3, so that the branches west to planes 0 and 2
are as long as the way back to the hub. With these fences the plane-input paths
went from -338 ps to +133 ps. Large ingress fences separated the buffer rows
from their control logic, and detailed placement moved cells up to 97 um out of
exclusive ones, so they were dropped. The remaining misses at r6 were the
ingress pin paths (in<i>_data to the buffer rows, about 450 endpoints at -79 to
-88 ps), which no placement brought under -80 ps. They were taken up in the RTL
(08-ingress-input-register).
