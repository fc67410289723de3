T12: register stages at the top, routed globally
=================================================

T10 built the top with the request stages and the east slices' fill
stages, and global routing overflowed by 9,952 (``t10_register_stages.rst``).
T12 is the same RTL, bench and specification, with the four changes that
T10 listed made in the flow, and one more that T12's own first routing
called for. The top was built against the final S8 abstract, with four
threads.

Changes
-------

**Multiplexers with their flops.** The fill stage's output flops still move
into the vertical channel after global placement, but now every cell whose
loads all lie in the stage, or on the slice's fill pins, follows them to
the mean of its loads, in rounds until no cell qualifies. That takes the
OA21 and NAND2 of each bit's input multiplexer, the select buffers, the
clock gates' enables, the inverter on each incoming bit and the inverter
in front of each slice pin. Flops stop the search, and so do the repeaters
that global placement's repair put on the wires from the ingress. A first
try also took those repeaters, which moved each repeater chain into the
channel, and a second one stopped at every single-load repeater, including
the one that global placement had put between some multiplexers and their
flops, which left those multiplexers up to 201 um away. The rule now stops
only at a single-load repeater that leads back to a flop outside the stage
or to a port. Before that, the flops were placed beside the pins and fixed
through global placement, so that it would pull their logic in. Global
placement then stalled at 13.5% overflow with its density penalty growing
past 1e13, and was stopped after 1,440 iterations.

::

    Placement: 519 flops of the fill stage of u_slice1 moved beside its fill pins
    Placement: 1122 cells joined the fill stages in round 1
    Placement: 1052 cells joined the fill stages in round 2
    Placement: 142 cells joined the fill stages in round 3

The multiplexer stood 6.4 um (SE) and 7.4 um (NE) from its flop on average,
21 um at worst. Eight nets that touch a cell of a fill stage spanned more
than 100 um between their placed pins. T10 recorded 263 nets of the fill
stages longer than 100 um.

**Stage clocks from the slice feeds.** Before the tree is built, the clock
pins of each stage (the ungated flops and the two clock gates) move to a
root buffer beside the clock pin of the slice that the stage serves. After
the slice feeds and the delay chain of the top's tree are in place, each
root takes its slice's feed and gets a small tree of its own, with delay
buffers at the root until the stage's latest flop is within half a buffer
of the top's mean. The tree builder saw the same 1,049 registers as in T9.
Its tree came out about 19 ps faster, so the top's flops took seven delay
buffers in front of it, where T9 took six.

A second ``clock_tree_synthesis`` in the same session, for the stage
nets alone, stopped with::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so the stage trees are built by the script: a BUFx12 behind each clock
gate, a BUFx8 for every 20 flops in order of y, and a buffer in the middle
of the stage fed from the root through repeaters every 90 um. The north
slices' request stages stand up to 193 um from their slice's clock pin.
From T12a's log::

    Clock: stage_clock_request_3_hub/A fed through 3 repeaters over 193 um
    Clock: latest feed at 506.6 ps, target 596.1 ps, 0 root delay buffers
    Clock: latest feed at 595.5 ps, target 596.1 ps, 4 root delay buffers
    Clock: core_clk port registers 674, mean 595.5 ps, from -20.2 to +17.1 ps, 0 leaf nets early

The registers behind the request stages' clock gates stood from -0.9 to
+9.2 ps of the mean. Hold repair after the tree put 2,251 buffers in (T12: 2,278),
against 2,185 in T9, and 7 of them (T12: 10) stood in the two fill stage
channels.

**Request pins.** The first placement showed all 56 request pins at x =
225 to 230 um in the middle of the south edge. Pin placement follows placed
cells, and with a stage between pin and slice there was none, so the pins
of each channel are now held below the request pins of their slice. The
request wires into the south slices fell from 50 to 117 um to 3.5 um.

**NE channel.** The ``core_clk`` pin stands at the north end of the channel
between the north slices, with the feed root 2 um below it and the seven
delay buffers of the top's tree beside it. After the tree nothing of the
top's tree stood lower in that channel, and the NE fill stage, packed
beside its pins, ended 50 um below the root. The slice feed's repeaters and
trim buffers and the stage's own root share the channel with the stage at
y = 165 um.

First routing: T12a
-------------------

With these changes, global routing of the stage packed beside its pins
(75% of the channel between y = 139 and 165 um) overflowed by twice T10's
figure::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              609781        200219           32.83%            11 /  1 / 842
    M4              608292        209424           34.43%             9 /  1 / 4136
    M6              940794        156384           16.62%            12 /  1 / 9355
    M7             1487999        277466           18.65%             1 / 10 / 2889
    Total          5063621       1295709           25.59%            35 / 27 / 19730
    [INFO GRT-0303] Global routing runtime = 00:20:40
    Timing: setup WNS -1608.7 ps, TNS -73736.3 ps, hold WNS -330.3 ps, TNS -20103.1 ps

The congestion map puts the overflow around the two stages and nowhere
else. Of the 19,664 overflow in the report's 6,934 entries, 15,353 lie in
the NE channel and over the north slices on both sides of it, between y =
140 and 200 um, and 4,280 in the SE channel and over the south slices
beside it, between y = 0 and 40 um. The entries name 6,721 times a net from
a head flop to a slice pin and 3,587 times an incoming bit, and most of the
other names are unnamed synthesis nets. A 10.4 um channel holding about
1,700 cells of one stage has too little M2 to M5 for their nets, and the
overflow goes onto the slices, where only M6 and M7 are free. The run was
stopped in the repair after global routing.

.. image:: img/wbuf_t12a_congestion.png
   :width: 100%

Spread stage: T12
-----------------

The head and spare flops now keep the order of the slice's fill pins but
are spread evenly over the channel's height, from y = 10.3 to 106.7 um in
the SE channel and from 127.1 to 215.9 um in the NE channel, whose north
12 um stay clear for the clock pin and the tree's root. The cells that
follow them are placed as before. The NE channel is 35% full where the
stage was 75% full, and the multiplexers stand 0.5 um from their flops.
The longest fill net into a slice pin spans 61 um, and the fill pins' worst
arrival at placement was 105.6 ps, with 424 ps of slack in the placement's
report of the slice ports.

::

    Placement: 519 flops of the fill stage of u_slice3 spread from y 127.1 to 215.9 um
    Timing: setup WNS -32.8 ps, TNS -53.1 ps, hold WNS 6.8 ps, TNS 0.0 ps     (clock tree)

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              609323        172531           28.32%             0 /  0 /  0
    M4              608292        143183           23.54%             0 /  0 /  0
    M6              940794         76578            8.14%             0 /  0 /  0
    M7             1487999        161126           10.83%             0 /  0 /  0
    Total          5063163        935902           18.48%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:35
    Timing: setup WNS -83.4 ps, TNS -1077.3 ps, hold WNS -18.0 ps, TNS -644.4 ps
    Timing: setup WNS -39.5 ps, TNS -95.9 ps, hold WNS 3.4 ps, TNS 0.0 ps     (after repair)

Global routing converged after seven of its twenty extra passes, and the
two incremental routes of the repair gave no congestion warning. With no
overflow the router writes no congestion report, so there is no map of
T12. The demand is 10% above T9's (851,212), most of it on M3 and M5. The worst paths after repair are T9's: a slice scan output to
the top's ``scan_out`` pins (-39.5 ps) and the enable of an ingress clock
gate (-31.5 ps). No stage path is among the 20 worst, which end at +24.7
ps.

.. image:: img/wbuf_t12_place.png
   :width: 100%

=========================  ================  ======================  ======================
Figure                     T10               T12a                    T12
=========================  ================  ======================  ======================
Die (um)                   454.79 x 228.15   454.79 x 228.15         454.79 x 228.15
Setup after the tree       -92.7 ps          -33.6 ps                -32.8 ps
Hold after the tree        -6.4 ps           +8.6 ps                 +6.8 ps
Overflow M2 / M3           not recorded      842 / 651               0 / 0
Overflow M4 / M5           1,644 / not rec.  4,136 / 1,857           0 / 0
Overflow M6 / M7           5,685 / 1,091     9,355 / 2,889           0 / 0
Overflow total             9,952             19,730                  0
Setup at global route      -1,402.2 ps       -1,608.7 ps, stopped    -83.4 ps, -39.5 ps
                                                                     after repair
Hold at global route       -439.6 ps         -330.3 ps               +3.4 ps after repair
=========================  ================  ======================  ======================

T10's report lines kept only M4, M6, M7 and the total.

Not checked
-----------

- Detailed routing, extraction, flat timing across both levels and
  sign-off were not run on T12, so whether the stages bring the fill and
  request ports within their budgets in the four contexts is not shown.
  The slice port figures above are placement estimates.
- Coverage and mutants were not run again. ``signoff run --only
  lock,design,bench`` passed design and bench (16 of 16 items, latency 11
  cycles), with no lock to compare in this checkout, and ``signoff run
  --early`` on T12's placement passed placement, exceptions, constrained
  and sdc. The floorplan check (``scripts/check_floorplan.tcl``) counted the
  stages into the west column and read 54.4%, so it now leaves them out as
  the floorplan does, and reads 51.7% on T12's placement.
- The clock slew and the skew inside the stage trees were not reported,
  and the CRPR credit of the paths from a stage into its slice was not
  measured.
- The request stage trees of the north slices carry 150 to 200 um of
  repeated clock wire from the slice's clock pin to the south strip.

Next
----

T12 is the first top with the stages that routes globally, so the next run
takes it through detailed routing, the ECO rounds and flat timing. A
single-entry fill stage with the slice's ready taken one cycle early would
remove the 259 spare flops and about 520 multiplexer cells from each
channel's 1,700. T12a shows that the channel's density decides whether
the stage routes, so that change would give margin, but it is a change of
the RTL and needs its own review.

Where the change stands
-----------------------

The stages' RTL, bench, model, specification and flow for T12 were merged
at 2cfc8ca and are held back by the commit that follows it, as after T10,
because T12 was not taken beyond global routing and the release is built
without the stages. The run records and pictures stay. The branch of T12
also carries two later bench fixes of the first stage branch that 798058c
did not hold (the coverage build with register writes, 2b83334), and the
floorplan check's change that leaves the stages out of the west column.
