S2, T2 and T3: the top's RTL and adders
=======================================

Run T1 showed that the top's own logic was too deep for 889 ps. Before S2
and T2 the RTL changed in two places, and T3 then changed only the top's
synthesis settings.

RTL changes
-----------

The top now registers the slice's ``free_valid``, ``free_beats`` and
``error`` before any arithmetic, so the credit returns one cycle later.
``fill_ready`` feeds a two-entry queue per slice port and only selects
between precomputed values. Both next values of the credit and of the
resident charge are computed from flops, and the header checks are
registered per row ahead of the check stage.

The slice now reuses the store words that are already in its word
register, which brought the workload from 989 to 1,000 rows per 1,000
cycles. That costs 16 flops and moved the slice's placed WNS from +27.2 ps
(S1) to +24.0 ps (S2), with the worst paths still at the input ports.

T2: placement after the RTL changes
-----------------------------------

::

    worst slack max -75.92
    tns max -2971.40
    free_beats[6]$_DFF_P_ -> g_credit[1].u_credit.fill_credit[9]: 916 ps arrival
    ... HAxp5 -> FAx1 -> FAx1 -> FAx1 -> FAx1 -> HAxp5 -> HAxp5 -> ... -> XNOR2x2

The remaining misses were all in the credit update, and the path showed
why: the platform's adder map turns every adder into a ripple chain of
``FAx1`` and ``HAxp5`` cells. The slice already leaves adders to ABC, and
the top was also limited to LVT cells.

T3: adders mapped by ABC, LVT, RVT and SLVT
-------------------------------------------

The top's synthesis now has an empty ``ADDER_MAP_FILE`` and may use RVT and
SLVT cells, with LVT first so that flops and clock buffers stay LVT.

::

    worst slack max 46.23
    worst slack min 20.00
    tns max 0.00
    slice_reset_copy_n[0]$_DFF_P_ -> u_slice1: +46.2 ps
    req3_op[1] -> u_slice3: +57.2 ps

=====================  ==========  ==========
Figure                 T2          T3
=====================  ==========  ==========
Setup WNS              -75.9 ps    +46.2 ps
Setup TNS              -2.97 ns    0
Hold WNS               +20.1 ps    +20.0 ps
Placed cells           not kept    30,130
SLVT share             0           4.9%
West column            51.6%       51.7%
Die                    447 x 228   453 x 228
=====================  ==========  ==========

The west column grew by 6.5 um because the synthesized area grew, and the
floorplan derives it from that area. ``scripts/check_floorplan.tcl`` passes on
the placed top: utilization 51.7%, nothing inside the keep-out, every pin
on its edge, macros as planned, one chain on ``reg_clk`` (53 flops) and two
on ``core_clk`` (2,278 and 2,279 flops).

The top synthesizes to 22,307 cells of its own against the plan's 14,000.
The two-entry queues at the four slice fill ports (about 1,000 flops) and
the per-row header check registers account for most of the difference.

Not checked
-----------

The slice's Liberty view still carries the 650 ps clock tree path of an
unbuffered clock net, so T3's slack on paths that start at slice outputs is
optimistic by about that much. Paths into the slices and the top's own
register paths do not depend on it. No clock tree, hold at the fast corner,
routing or flat timing was run.
