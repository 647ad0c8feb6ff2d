Plain hand-off constraints
==========================

The hand-off of release 1.0 carried ``constraints/plane.sdc`` and
``constraints/slice.sdc`` with their driver files, as the flow and sign-off read
them. Both source the installed sign-off's ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` gives every port delay the register nearest the mean clock
arrival as a reference pin, so chip integration could not read them without
that file. ``make handoff`` now writes plain SDC of each mode at each corner
with ``scripts/handoff_sdc.tcl``. This run wrote them from the layout of release
1.0 (commit 7314033, copied from its clean build) and compared them with the
release runs of runs/23-release.rst.

Writing the files
-----------------

The generator reads the final DEF and SPEF of a level, sources its driver and
mode constraints with the clock tree taken as built, as sign-off's timing
sessions do, and writes the constraints out. Each delay against the reference
pin becomes a number: the budget plus the pin's clock arrival at an input, the
budget less it at an output, the late arrival for ``-max`` and the early one for
``-min``. A first draft took the other arrival at the outputs, and every output
group of the plane then read 45.936 ps worse than sign-off at SS, in setup and
in hold, which is that pin's late arrival less its early one.

The reference register of each corner is the same in every mode and is the one
that sign-off's sessions name:

=====  ======  ==================================================  ========  ========
level  corner  register                                            early     late
                                                                   (ps)      (ps)
=====  ======  ==================================================  ========  ========
plane  SS      ``u_out2.cell_tag[55]$_DFFE_PP_``                   202.815   248.750
plane  TT      ``u_out1.pipe_valid[1]$_SDFF_PP0_``                 146.596   179.330
plane  FF      ``u_out3.cell_tag[67]$_DFFE_PP_``                   116.220   141.971
slice  SS      ``u_ingress7.gen_row[11].beat_q[50]$_DFF_P_``       470.641   549.614
slice  TT      ``u_ingress5.u_select.eg_return_q[20]$_SDFF_PP0_``  337.216   388.323
slice  FF      ``u_ingress7.gen_row[14].beat_q[12]$_DFF_P_``       258.971   300.138
=====  ======  ==================================================  ========  ========

Two faults of the first full run were mended:

* With the kit's Liberty as it stands, shift mode at the slice chose another
  register (``u_egress5.s_data[99]`` at SS, 11.0 ps later early and 5.0 ps
  later late). The kit's clock gates have a fall arc from CLK to GCLK under
  ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 the timer takes it as met
  and turns the plain arcs off, so no rising edge passes the gates and the
  registers behind them drop out of the mean. Sign-off reads the cells with
  that condition deleted. The generator now reads the kit's sequential
  Liberty as ``scripts/icg_liberty.py`` writes it, which equals sign-off's own
  copy but for blank space, in all six files.
* Shift mode at the slice then read ``out*_valid``, ``in*_ready`` and ``rst_n``
  549.614 ps better than sign-off at SS, the late arrival itself. The paths
  start at ``rst_n``, whose bound ``set_max_delay 941 -ignore_clock_latency``
  counts an output delay without the reference pin's arrival, while a plain
  output delay holds it. Each file now gives that bound again from ``rst_n``
  and ``trst_n`` to the outputs with such delays, less the late arrival (391.386
  ps at SS).

Reading the files alone
-----------------------

``make handoff-timing-plane handoff-timing-slice``, with ``PLANE_TIMING_RUN``
and ``SLICE_TIMING_RUN`` set to the release runs, read each of the 18 files in a
session of its own of OpenSTA 3.1.0 (``sta``). A session reads the kit's
Liberty of the file's corner, the banks' typical Liberty, the hand-off netlist
and SPEF, and at the slice the plane's hand-off Liberty of the same corner.
Every message of ``read_sdc`` is taken as a fault, and no file gave one.

The worst path to every endpoint is then listed as sign-off lists it in its
``sta.tsv``. A path counts for the port it starts at and for the port it ends
at, and a port group is the port's name without its bit and lane numbers
(``in*_data``, ``xin_data``, ``rst_n``). The worst setup and hold slack of every
group is compared with the one from sign-off's list of the same mode and corner.
The release runs' sign-off read its SPEF, which equals the hand-off SPEF but
for the date line, on the database it built from the same DEF.

=====  =====  ======  =========  ======  ===================  ================  ===========
level  mode   corner  endpoints  groups  worst port setup     worst port hold   largest
                                         (ps), sign-off and   (ps), both        difference
                                         plain                                  (ps)
=====  =====  ======  =========  ======  ===================  ================  ===========
plane  func   SS       18,630    30      +49.1, +49.1         +26.2, +26.2      0.001
plane  func   TT       18,630    29      +157.7, +157.7       +16.4, +16.4      0.001
plane  func   FF       18,630    29      +208.6, +208.6       +10.1, +10.1      0.001
plane  shift  SS       18,630    30      +4,125.6, +4,125.6   +26.2, +26.2      0.001
plane  shift  TT       18,630    29      +4,234.3, +4,234.3   +16.4, +16.4      0.001
plane  shift  FF       18,630    29      +4,285.2, +4,285.2   +10.1, +10.1      0.001
plane  mbist  SS       18,628    30      +49.1, +49.1         +26.2, +26.2      0.001
plane  mbist  TT       18,628    29      +157.7, +157.7       +16.4, +16.4      0.001
plane  mbist  FF       18,628    29      +208.6, +208.6       +10.1, +10.1      0.001
slice  func   SS      104,242    23      +23.7, +23.7         +60.0, +60.0      0.001
slice  func   TT      104,242    23      +169.1, +169.1       +47.2, +47.2      0.001
slice  func   FF      104,242    24      +234.7, +234.7       +27.1, +27.1      0.001
slice  shift  SS      104,417    27      +129.8, +129.8       +51.8, +51.8      0.001
slice  shift  TT      104,417    27      +234.4, +234.4       +32.7, +32.7      0.001
slice  shift  FF      104,417    28      +293.1, +293.1       +18.5, +18.5      0.001
slice  mbist  SS      104,240    23      +23.7, +23.7         +60.0, +60.0      0.001
slice  mbist  TT      104,240    23      +169.1, +169.1       +47.2, +47.2      0.001
slice  mbist  FF      104,240    24      +234.7, +234.7       +27.1, +27.1      0.001
=====  =====  ======  =========  ======  ===================  ================  ===========

Groups counts each group's setup and hold apart, where a path of the group is
the worst to some endpoint. Both sides time the same endpoints, and no endpoint
differs by more than 0.007 ps. The differences are the rounding of the numbers
to 1 fs in the files. The worst slack over all endpoints is that of sign-off in
every session (plane +49.1 ps setup at SS, +10.1 ps hold at FF; slice +19.3 ps
and +9.2 ps), and the tables of every group are written to
``build/<level>/handoff_timing/signoff/slacks.txt``.

With the clock gates read from the kit's Liberty unchanged
(``HANDOFF_CLOCK_GATES=kit``), every file still read without a message and
every group kept sign-off's worst slack within 0.001 ps. Shift mode at the slice
then timed 71,545 endpoints at each corner against sign-off's 104,417. The
registers behind the clock gates (16,435 register pins of 8,243 registers) and
``scan_out[53]`` went untimed, and endpoints timed on both sides differed by up
to 162.8 ps (SS), where their worst path had started at such a register.

Not run
-------

The files were read by no other timer. The project's flat timing reads the
kit's Liberty unchanged, so its shift figures at the slice leave the same
registers untimed. That was not changed here. Release 1.1's files will be
written by ``make handoff`` on its own layout, and ``make handoff-timing-plane
handoff-timing-slice`` compare them with its release runs.
