T11: the staging macros apart, the shift budgets and release 1.0
=================================================================

T9 ended with one M4 spacing marker, left by detailed routing and by each
ECO round, between the two staging macros::

    violation type: Metal Spacing
        srcs: inst:u_stage0.u_memory.u_macro net:u_stage1.read_data\[0\]
        bbox = (33.2140, 53.2800) - (33.2500, 53.3280) on Layer M4

The macros stood stacked with no gap. The upper macro's lowest pin
(``rd_out[0]``, M4) lies 48 nm above its bottom edge, so the wire into it
stood one spacing short of the lower macro's M4 obstruction, however the
router drew it. Rerouting the net could not cure it, which is why every
round left it. The floorplan now puts 2.16 um between the two macros,
which is the taps' halo on both and holds no rows. The fill pins and the
directory move up by the same amount, and the die stays 453.06 x 228.15
um.

T11 is T9's flow with that gap, built by ``make top-final`` end to end on
S8's abstract, with every stage stamped.

Routing
-------

Global routing ended with no overflow, and detailed routing converged to
0 violations (T9: 1). The first ECO round's routing ended with 0 and an
empty marker report, and so did the second round's after one retry on
DRT-1231. Sign-off's routing and DRC checks pass, so the routing row left
``signoff/pending``.

Timing
------

T11's paths differ from T9's, since the macros and pins moved. The Vt swap
ended at +2.1 ps in its own view, with 153 cells to SLVT (T9: 20), and
T11's first sign-off failed two classes::

    fail setup/func/SS: -0.010038 ns (at least 0), scan_in[7] to u_slice1/scan_in[0]; 3 of 10928 endpoints miss, by 0.02125 ns in all
    fail slew/func/FF: 25 pins over; worst _30383_/A2 0.3444 ns (at most 0.32), _30382_/B 0.3444 ns (at most 0.32)

The setup path runs from the scan input port through ten buffers, seven
of them a slew chain, into the NE-facing slice pin. The Vt swap's session
takes the port delay from another reference register than sign-off does,
so its view read 12 ps more slack on that path. Every slew pin is a load
of one net, a BUFx10 in SLVT before 73 loads, which the swaps had made
heavier (0.324 ns at SS, 0.344 ns at FF).

A last ECO stage (``flow/wbuf/eco_fix.tcl``, ``make top-eco-fix``) now runs
on the Vt swap's database. It swaps the logic cells of every path under
15 ps to SLVT, then judges slew at both corners, sizes a buffer with over
40 near loads to BUFx16f and chains the long nets, as the ECO rounds do.
A swap keeps the cell's footprint, so only the new and resized cells and
their neighbours are rerouted.

The stage took three runs. The first swapped 24 cells (the swap's own
view then read +16.2 ps), sized two drivers to BUFx16f and chained five
nets with 20 buffers. Sign-off then passed slack, but one net still read
0.335 ns at FF: 96 loads within 12 x 18 um in the west column, which the
chains leave on the driver because they all stand near it. A BUFx24 there
read 0.329 ns in a trial session, so the wire's resistance sets the slew,
not the driver. The second run chained the nets still over the target at
a 6 um radius. Every slew pin passed, but a chain of nine buffers now
stood in series on a path into ``u_ingress`` and sign-off read -4.7 ps::

    fail setup/func/SS: -0.004732 ns (at least 0), u_stage0.out_valid$_SDFF_PN0_/QN to u_ingress.g_feed[2].head_data[158]$_DFF_P_/D; 3 of 10928 endpoints miss

The third run splits such a net into four strips along its longer side,
each behind a BUFx8 at its middle, all driven by the original driver, and
leaves alone the nets that already have a chain. It put 24 loads behind
each buffer on that net and 14 to 16 on a second net of 62 loads.

The third run's detailed routing was killed by the kernel for lack of
memory at 21:02, in its fourth pass at 119 violations, while the clean
checkout's top routed beside it and a slice sign-off ran (both routers
held about 20 GB of the machine's 47). The clean checkout's router was
killed too. The stage was started again alone at 21:21.

Alone on the machine it routed to 0 violations, and its sign-off reads
SIGNOFF PASS with 29 checks::

    figures: ... cell_area_um2=4047.7 wire_length_um=4.9709e+05 power_mw=290.46 period_ns=0.889 setup_slack_ns=0.00134 hold_slack_ns=0.005552 timed_endpoints=24176 ...
    PASS  ir           drop/VSS 1.6319 % (at most 2), 11.4 mV at u_slice1 (360.996, 58.855)
    SIGNOFF PASS wbuf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ===============  ================
T11 sign-off                             setup            hold
=======================================  ===============  ================
after the Vt swap                        -10.0 ps         +7.2 ps
last ECO stage, first version (stopped)  +1.4 ps          +7.3 ps
last ECO stage, second version           -4.7 ps          not kept
last ECO stage, third version            +1.3 ps          +5.6 ps
=======================================  ===============  ================

Setup is met by 1.3 ps in sign-off's view, where the final stage's own
view read +15.7 ps, so the margin of 15 ps in the stage's swaps was about
what the two views differ by.

Shift budgets
-------------

Flat timing on S8 and T9 found every shift port of the slices over its
budget by up to 322.5 ps, because the top's shift SDC puts 3 ns outside
its own pins and the slice's put the same 3 ns outside the slice's. The
slice now has 4 ns outside every port in mode ``shift``, which leaves the
top 1 ns for its port buffers and the crossing, and the slice 6 ns for its
own paths (``doc/plan.rst``, Budgets). The slice's sign-off passes with
them, and S8's layout is unchanged, since only the fast-corner ECO reads
the shift SDC and it inserts the same cells.

Flat timing on S8 and T11's final views (``make flat-timing``; the first version of the last ECO stage read the same within 0.4 ps):

=================================  ==========================  ==========================
Figure                             T9                          T11 final     
=================================  ==========================  ==========================
func SS setup                      -18.7 ps (``u_slice3``)     -29.5 ps (``u_slice3``)
func FF hold                       -0.7 ps                     +5.3 ps
``u_slice1`` fill data, func SS    215.4 ps over 400 ps        264.8 ps over
requests, func SS                  up to 100.3 ps over         up to 91.6 ps over
shift, worst timed port            322.5 ps over 3 ns          621.9 ps left of 4 ns
=================================  ==========================  ==========================

Shift now meets every budget that it times, with setup +748.1 ps and hold
+32.1 ps (SS) and +7.3 ps (FF), but the run still fails: in every context
the fill, weight and scan outputs have a budget and no timed path. The
weight outputs' registers sit behind a clock gate that ``scan_mode`` holds
open in shift, and OpenSTA passes no edge through a gate whose SE is held
at 1. The fill and scan outputs were not traced. In mode func the scan
ports miss their 444 ps budgets by up to 233.6 ps, since nothing separates
the scan paths there. The second version of the last ECO stage was not timed flat.

Clean checkout
--------------

``make signoff`` was started on a clone of 58d270e in an empty folder and
moved to 519f40a and then 978d038 before the top reached the stages that
those commits changed. The slice came out as S8: the timing lines of its tree, global
route, ECO, Vt swap and fast-corner ECO stages match S8's, and its final
DEF, netlist and scan list equal S8's byte for byte (the GDS and database
files differ).
``signoff run --release`` on that slice read SIGNOFF PASS with 28 checks
(the lock check has nothing to compare in that clone), after a
``--record`` run that left ``runs/signoff.csv`` unchanged.

The top did not repeat T11. Its global placement already differed (the
solver's residual in the first iteration of the initial placement was
0.00067 against T11's 0.00232, at the same eight threads), and after the
tree it read -24.9 ps against T11's -40.2 ps. Its first ECO round stopped
on DRT-1231 and retried, and its Vt swap ended at -5.3 ps in its own view
(T11: +2.1 ps). The run was stopped in the last ECO stage at 21:13 to give
T11 the machine, so the clean checkout gave no sign-off of the top, no
views and no release. Placement at eight threads is not repeatable on this
machine, so a release must take its figures from its own clean run.
