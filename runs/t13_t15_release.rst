T13 and T15: release 1.0 from a clean checkout
==============================================

Release 1.0 is built by ``make signoff`` in a clean clone of the
repository, which takes both levels from RTL to GDS, runs ``signoff`` on
each and then the project's own checks. The clone was made at 315dfb4,
fast-forwarded to c707f58 before ``make signoff`` started, and to 0d561ba
while its slice was in detailed routing. That commit changed only the
flat timing script, the README and the pending list, which later steps
read. T13 is the top of that run. It was stopped during its last ECO
stage, the top's SDC was changed, and T15 is the top of the same clone,
built again by ``make signoff`` at c3ca396, which reran every stage whose
inputs had changed (all of the top's, none of the slice's).

Repeatability
-------------

The earlier clean checkout did not repeat T11: its global placement
differed from the first iteration. The cause was the netlist. Four
syntheses of the same RTL (two checkout paths, one to four threads) gave
three netlists that differed only in which of the equal buffers on one
net drives which output, for the constant bits of the credit counters,
``fill_credit*`` and ``scan_out``. The placer then starts from another
netlist. ``scripts/canonical_netlist.py`` now hands the outputs of buffers
that share an input out in one order, and all four netlists came out byte
for byte the same after it. The top's synthesis also leaves source paths
out of the netlist (``SYNTH_REPEATABLE_BUILD``).

The slice, whose synthesis has no such group that changed, repeated S8
exactly in this clone. Its scan list and its timing reports at placement,
clock tree and global route were equal to S8's, and its sign-off passed
as S8's did. A second full build of the top, to show that it repeats, was
not run.

``make signoff`` now runs the steps that need no result of each other side
by side, so the slice's sign-off (eight minutes) ran beside the top's flow.
The slice took 1 hour 28 minutes from synthesis to its final views.

T13
---

T13 is T11's flow on the canonical netlist. It met T11's figures until
the first ECO round:

==========================  ==========  ==========  ==========  ==========
Stage                       T11 setup   T13 setup   T13 TNS     T13 hold
                            (ps)        (ps)        (ns)        (ps)
==========================  ==========  ==========  ==========  ==========
clock tree                  -40.2       -33.7       -0.046      +8.7
global route, repaired      -56.1       -67.8       -0.791      +9.1
detailed route, extracted   -65.0       -60.3       -0.406      -20.6
ECO round 1, extracted      -42.6       -100.9      -0.306      -3.8
Vt swap                     +2.1        -18.2       -0.030      +19.1
==========================  ==========  ==========  ==========  ==========

Detailed routing converged to 0 violations in 32 minutes. After the first
ECO round the worst paths all ran from the top's scan inputs into the scan
inputs of ``u_slice1``, across the die, through the slew chains that the
round had added::

    310.0  949.3 v input external delay
     2.6  951.9 v scan_in[8] (in)
    ...
     24.3 1365.0 v slew_buf_9110747/Y (BUFx4f_ASAP7_75t_L)
      0.2 1365.2 v u_slice1/scan_in[1] (wbuf_slice)
                 -100.9   slack (VIOLATED)

The second round and the Vt swap brought them to -18.2 ps and -12.0 ps,
and the last ECO stage's swaps found no further cell to change. A trial of
sizing without new buffers on the extracted view (``repair_timing
-skip_buffering``, outside the flow) ended with ``RSZ-0062`` and the same
-18.2 ps. Every other path met the stage's 15 ps margin.

These paths carry data in shift only. In mode func ``scan_en`` is held at
0, and the bench asserts it low at every clock edge of every run, but the
SDFH cell's setup check on SI has no condition on SE, so the timer still
timed the scan ports against the functional budgets. The top's functional
SDC now makes their setup a false path (``flow/wbuf/wbuf.sdc``) and keeps
their hold checks. Mode shift times them against the shift budgets. T13
was stopped during its last ECO stage, and no sign-off ran on it.

T15
---

T15 is the same clone at c3ca396, where ``make signoff`` rebuilt the
top from synthesis with the SDC above and found the slice up to date.
Without the scan ports' setup to meet, every stage read better than T13:

==========================  ==========  ==========  ==========  ==========
Stage                       T13 setup   T15 setup   T15 TNS     T15 hold
                            (ps)        (ps)        (ns)        (ps)
==========================  ==========  ==========  ==========  ==========
clock tree                  -33.7       -5.4        -0.005      +9.2
global route, repaired      -67.8       -25.5       -0.026      +0.4
detailed route, extracted   -60.3       -49.8       -0.174      -5.6
==========================  ==========  ==========  ==========  ==========

Global routing ended with no overflow, and detailed routing converged to
0 violations after seven passes in 33 minutes. The first ECO round sized
three drivers to BUFx16f and chained 40 nets with 218 buffers, 575 new or
resized cells in all. Its detailed routing stopped twice on DRT-1231, on
untouched scan flops beside the changed cells::

    [ERROR DRT-1231] Pin u_stage1.descriptor_beats\[22\]$_DFFE_PP_/SI does not have access point
    ECO: detailed routing stopped on a pin without access point (1 cells named), attempt 1
    [ERROR DRT-1231] Pin u_ingress.g_feed\[2\].spare_data\[47\]$_DFF_P_/SI does not have access point
    ECO: detailed routing stopped on a pin without access point (1 cells named), attempt 2

and went on to a third attempt with the wires of 5,466 nets removed
around 11,891 neighbouring cells. Each attempt took about 25 minutes.

The third attempt stopped the same way, at
``u_ingress.g_feed[0].spare_data[24]/SI``, so the round failed and ``make
signoff`` marked ``top-final`` failed at 04:05, 2 hours 8 minutes after it
started. The three flops that lost their pin access have the same
neighbours in the routed database and in the round's unrouted one (an
SDFHx1 beside a NAND2, an OA21 or a hold buffer), so no new cell stood
beside them. Each attempt removed more wires around them, and each time
another flop's SI pin failed.

Two faults of the flow showed here, and both are fixed at 3ee6633, after
this run:

- ``make signoff`` ran every step after a failed one. The views step then
  started the top's ECO again through its own prerequisites, and was
  stopped. A step whose prerequisite failed is now not run and counts as
  failed.
- The ECO routing now removes every signal wire at a second DRT-1231 stop
  and routes the whole block from its guides. That path has not run
  inside a stage yet.

To try the second fix, the first round's unrouted database was stripped
of the wires of all its 25,055 routed nets and routed by the round's own
child script, outside the flow. Each failed attempt had stopped at the
start of the third pass, and this one went through::

    [INFO DRT-0199]   Number of violations = 13397.
    [INFO DRT-0199]   Number of violations = 2375.
    [INFO DRT-0199]   Number of violations = 2220.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:54:43, elapsed time = 00:32:33

Fill, placement and supply checks passed after it. Extracted and timed as
the next round times it, the database read -31.4 ps of setup (TNS -0.137
ns) and -37.3 ps of hold (TNS -0.052 ns). The worst hold path is a scan
path in ``u_ingress`` from ``g_feed[3].head_data[122]`` (clock at 378.3
ps) through one hold buffer to ``slice_fill_valid[3]`` (clock at 500.6
ps), so the rerouted clock nets moved the skew there, and the next
round's hold repair would have to mend it. The rounds after the first
were not run.

The child routes without the flow's ``set_routing_layers``. Run again on
the first attempt's unrouted database with the layers set as the main
detailed routing sets them, it stopped on the same pin at the start of
the third pass, so the layer range is not the cause.

Results
-------

Release 1.0 is not made. The slice repeated S8 and passed its sign-off
again in the clean clone (``signoff-slice`` in both runs). No top of the
release run reached its final views, so no top sign-off, views, flat
timing or abstract check ran on it. The figures in the README stay S8's
and T11's.
