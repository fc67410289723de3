S1 and T1: first placement of both levels
=========================================

The first full-size run took the slice from ORFS synthesis through the
floorplan, the scan swap, global and detailed placement, and wrote its
abstract. The top was then placed with four copies of that abstract.

Slice
-----

The slice synthesized to 21,379 cells with ``WINDOW_BYTES`` at 16 (19,307 at
12), so 16 stays, because it is the nearer of the two to the plan's 24,000.
The floorplan gave a core of 181.76 x 102.60 um at 53.9% starting
utilization, and placement met timing:

::

    setup WNS 27.2 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
    fill_valid (400 ps budget) -> u_fill.block_slot[5]: 8 levels, +27.2 ps
    req_op[1] (450 ps) -> u_control.slot_valid[*]: 8 levels, +34.6 ps

Two earlier attempts of the same run failed on the flow's own checks, which
is what they are for. ``check_setup`` stopped the first on ``req_ready``,
which had no output delay, and the second lost 12.5 ps on the reset fanout
until a ``repair_timing`` pass followed ``repair_design``. ``scan_en`` also
reached 3,485 pins straight from its port, because ``buffer_ports`` and
``repair_design`` skip a net under case analysis. The flow now frees the test
ports around the repair and holds them at 0 again for timing.

Top
---

The top placed on a 447.01 x 228.15 um die with the west column at 51.6%
utilization, and missed timing by far:

::

    WNS -333 ps, TNS -24.9 ns, 138 endpoints
    u_stage0.stored[1] -> ... -> g_credit[2].u_credit.fill_credit[12]: 1,170 ps arrival
    u_ingress.main_data[127] -> u_ingress.check_good: 1,022 ps arrival, -189 ps
    SE slice pin free_valid -> fill_credit: 946 ps after the pin

Every failing path was logic depth in the top's RTL: the credit arithmetic
behind the staging count, all sixteen header checks in one stage, and the
slice's status outputs used deep in the steering and credit logic.

The measured wire lengths set the slice budgets. The weights of the NW and
NE slices cross 124 um to the south pins, which cost 150 ps at placement
rather than the planned 95 ps, so the slice's weight output budget became
490 ps (310 ps outside, 150 ps crossing, 30 ps port skew). The status
outputs got 600 ps, because they are flop outputs at the slice's west edge
while the top needs most of the period for the 370 um from the SE slice.

Fix that followed
-----------------

The top's RTL registers the slice's ``free_valid``, ``free_beats`` and
``error`` before any arithmetic, lets ``fill_ready`` select only between
precomputed values, precomputes both next values of the credit, and splits
the header checks over two registers. Run T2 measures the result.

Not checked
-----------

No clock tree, hold at the fast corner, routing or IR drop. The slice's
Liberty view comes from the placed database with an unbuffered clock net,
so it carries a 650 ps clock tree path, and the top's slack on every slice
output is that much optimistic until the slice has a tree.

The floorplan check on a bad input
----------------------------------

``tests/cases/misoriented_macro.tcl`` turns one data macro of the placed
slice from MY to R0 in a scratch copy of the database, and
``scripts/check_floorplan.tcl`` then fails with exit status 1:

::

    ok: utilization 53.9% (10047 um2 over 18649 um2), target 54%
    ok: pins: every port on its edge and layer
    FAIL: macros: u_store.g_bank\[0\].u_high.u_macro is R0, not MY; u_store.g_bank\[0\].u_low.u_macro leaves no pin channel to its pair
    ok: scan: chains per clock {core_clk 4}
    ok: scan: every flop but the synchronizer first stages on a chain (3485)
    ok: layers: signals up to M5, supplies up to M5
    check_floorplan wbuf_slice: 1 violations

The flow's own stops were each seen once: ``check_setup`` on ``req_ready``
without an output delay and macros outside the core after ``place_macro``
in real runs, and a constraint naming a missing port and a disconnected VDD
pin in scratch sessions.
