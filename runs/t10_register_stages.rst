T10: register stages at the top, stopped at global routing
===========================================================

Flat timing on S7 and T8 found the fill data into ``u_slice1`` 271.9 ps
over its 400 ps input budget at SS, and the requests 45 to 133 ps over
their 450 ps budget in three contexts (``runs/s7_t8_slew_and_fill_hold.rst``).
Both inputs reach the slices from far away, the fill data from the ingress
queues in the west column and the requests from the south pins through
buffers only. T10 tried the fix at the cause: a two-entry register stage
with a registered ready on each request channel, and on the fill port of
each east slice, in the vertical channel beside the slice's fill pins.

The change went through the steps that a change of the architecture needs.
The specification was changed first (latency 9 cycles for a fitting row
and 11 for the longest, reads and frees see their slot at the slice edge),
then the RTL (``register_stage``, 1,160 flops and 12 clock gates), and
then the bench, the reference model and the fill protocol model, from the
changed specification. A reader with no part in the change reviewed it
against the specification alone and showed six faults, G2 to G7 in
``doc/design_review.rst``. The one of consequence, a request accepted in
the cycle in which the stage entered reset, was fixed in the RTL.

The bench passed all 12 runs on the staged RTL, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed design, bench, coverage (lines
100%, branches 99.7%) and mutants (30 of 30 caught, control 19 of 20).
The fill protocol model writes into the slice in the ingress's own step,
so the stages lie outside it, and ``make model`` ran unchanged
(10,557,294 states in 222 s).

All of this was merged into main at 798058c and is held back by the commit
that follows it, because the layout below does not route. The design and
every figure in the README stay those of the RTL without the stages.

Layout
------

The floorplan sizes the west column without the stages' flops and clock
gates, and placement moves each east fill stage's output and spare flops
beside the slice pin that they drive, after global placement. The top
was built against an abstract of S8's detailed routing (extracted, before
its ECOs), since the final S8 abstract was not ready.

::

    Floorplan: cells 3070 um2, macros 3463 um2, column 76.46 um south and 44.06 um north, die 454.79 x 228.15 um
    Placement: 519 flops of the fill stage of u_slice1 moved beside its fill pins
    Placement: 519 flops of the fill stage of u_slice3 moved beside its fill pins
    Timing: setup WNS -92.7 ps, TNS -484.3 ps, hold WNS -6.4 ps, TNS -12.5 ps     (clock tree)

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              608502        211285           34.72%             9 /  1 / 1644
    M6              940794        207160           22.02%             7 /  1 / 5685
    M7             1487999        313787           21.09%             2 /  6 / 1091
    Total          5063353       1423169           28.11%            26 / 23 / 9952
    [INFO GRT-0303] Global routing runtime = 00:39:00
    Timing: setup WNS -1402.2 ps, TNS -267855.5 ps, hold WNS -439.6 ps, TNS -220914.0 ps

=====================  ============  ===================
Figure                 T8            T10
=====================  ============  ===================
Die (um)               453.06 wide   454.79 wide
Setup after the tree   -7.0 ps       -92.7 ps
Hold after the tree    +9.2 ps       -6.4 ps
Global route overflow  0             9,952 after 20 extra iterations
Setup at global route  -28.0 ps      -1,402.2 ps
=====================  ============  ===================

The run was stopped in the repair after global routing. Its congestion map
was not drawn, so where the overflow lies was not read. What was read:

- The worst path after the tree runs from the directory into the address
  of a staging SRAM, whose clock arrives 82 ps before the launching flop's.
  The tree now reaches 1,160 more flops in the channels and the south
  strip, and the top's flops took seven delay buffers where T8 took six.
- The NE slice's fill stage shares its channel with the ``core_clk`` pin
  and the tree's root, and the input multiplexers of that stage were left
  in the horizontal channel, 80 um from the flops that they feed.
- 263 nets of the fill stages are longer than 100 um, against 109 scan
  nets and 1,218 others.

Next
----

Each of these needs a change before the stages are built again. The
multiplexers go with their flops, the NE stage's channel is checked
against the clock root, the congestion map is read at global routing, and
the stage flops' clock comes from the feed of the slice that they serve,
so that the tree of the top's own flops stays as in T8. A single-entry
fill stage with the slice's ready taken one cycle early would halve its
flops, and was not tried.
