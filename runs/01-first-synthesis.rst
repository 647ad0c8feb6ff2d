First synthesis of both levels
==============================

The RTL of commit 8b1a10b was synthesized at the slow corner with RVT and LVT
cells, ideal clocks and wire loads by fan-out. The plane is synthesized alone,
and the slice with the plane as a black box.

Cells by type
-------------

The counts are taken from the synthesis cell report, by cell family. The second
pair of columns is the synthesis of commit 02abddc, after the pipelining of
04-rtl-pipelining.

================== ======== ======== ======== ========
family             plane    slice    plane    slice
                   8b1a10b  8b1a10b  02abddc  02abddc
================== ======== ======== ======== ========
flip-flops         3,992    20,031   4,002    22,127
inverters          n/c      12,482   4,810    15,277
AND-OR, OR-AND     n/c      n/c      8,097    21,453
NAND, NOR, AND, OR n/c      n/c      1,405    11,127
XOR, XNOR          n/c      n/c      199      1,988
buffers            n/c      n/c      8        78
clock gates        0        128      0        128
macros             8        36       8        36
total              18,479   65,793   18,532   72,240
================== ======== ======== ======== ========

n/c marks a family that was not counted separately at that run.

Against the plan
----------------

The plan counted 24,000 cells for the plane and 19,000 for the top's own logic,
8,192 of them ingress buffer flip-flops. The plane came out under its estimate.
The top came out at 3.5 times its estimate, and higher still after pipelining.
The top's flip-flops after pipelining fall into these groups:

- the ingress buffers (8,192)
- the rest of the eight ingress ports (about 3,800)
- the egress ports with their reorder state, response slots and output stages
  (about 4,000)
- the bank input registers beside the 32 egress banks (2,560)
- the configuration counters and the transport and credit stages

Every ASAP7 flip-flop with a scan twin has an inverted output only, so synthesis
adds an inverter for most registers.

RESEQ_WINDOW
------------

A larger window only adds to the top (deeper egress banks and more reorder
state) and leaves the plane unchanged. The window is therefore left at 4, the
value nearest the planned sizes. The top's count is reported as it is, and
nothing was padded or cut to reach a size. The sign-off size check holds the
slice to 38,000 cells. It fails at this count and is listed as open.
