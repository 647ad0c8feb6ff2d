Ingress input register
======================

After the fences of 07-placement-fences, almost all of the slice's misses were
on in<i>_data to the sixteen buffer rows of each port, pure wire behind the
425 ps input budget. Each port now registers its pins once (u_input) and
in_ready looks one beat further ahead, so the beat held in that register always
has a place. The bench's latency rose from 40 to 41 cycles, and its throughput
stayed at 8.882 cycles a cell. All twelve runs pass.

================================== ========== ==========
placed, func                       before     after
================================== ========== ==========
WNS (ps)                           -91.3      -107.2
TNS (ns)                           -20.9      -1.30
violating endpoints                545        30
ingress endpoints violating        about 540  1 (-13.2)
================================== ========== ==========

The worst paths are now egress bank read data from the far west banks to the
egress read registers in the hub (u_ebank_p0_o7 to u_egress7.r_data, 16
endpoints at -107 ps, about 230 um). These paths passed in an earlier placement
of the same netlist. The other misses are a bank's test write flag (-25 ps), one
egress output (-25 ps) and one ingress pin (-13 ps). The top grew to 73,244
cells at synthesis.
