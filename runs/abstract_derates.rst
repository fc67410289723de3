Views: the derates carried into the Liberty views (T11, S8)
===========================================================

Both levels' Liberty views now agree with their full level at every port
and corner within 2.7 ps, with the 5% derates of the SDC counted in. We
wrote new views of the top from T11's final database, with the slices by
their current S8 views, and new views of the slice from S8's final
database, one corner per session on one thread. We then ran
``scripts/check_abstract.tcl`` on them as ``make check-abstract`` does,
for the top and, new in this run, for the slice against the full slice.

Cause
-----

``write_timing_model`` ignores ``set_timing_derate``
(``runs/views_top_abstract.rst``). A clock-to-output arc is a delay, which
the parent derates like any cell's, so output setup already agreed. The
setup and hold constraints at the inputs are checks, which a cell derate
does not touch, so they missed 5% of the data path and of the clock
latency behind it. Output hold missed because the view holds one arc per
port, from the longest path.

Fix
---

``flow/common/view_derates.tcl`` runs in the writing session right after
``write_timing_model``. For every input port and edge it takes the worst
setup and hold path with the derates, then again after
``unset_timing_derate``, and raises the constraint by the difference. The
input delay is taken out of both figures, because after the clock tree it
counts from a register pin whose arrival moves with the derates, and clock
reconvergence credit is switched off for the same reason. For
``fill_tdata[70]`` at SS the setup constraints rose by 40.5 ps (rise) and
42.5 ps (fall).

For output hold we first added a second timing group from the shortest
path to the same pin. Read in the check's context, OpenSTA used only the
first group between the two pins, so the added arc changed nothing. Each
corner therefore gets a min view (``wbuf_slow_min.lib`` and so on) whose
output arcs are moved by the difference between the earliest and the
latest arrival at the port (-22.0 ps rise and -22.6 ps fall on
``fill_credit0[14]`` at SS). The parent
reads it with ``read_liberty -min``. Both files are ordinary Liberty, and
the corrections are listed beside them in ``wbuf_slow.derates`` and so on.

Note that the check compares the views with the same full-level timing
that the corrections come from. A pass shows that the corrections reach
the views and the parent's analysis intact. It does not test the derates
themselves, which are the SDC's.

Results
-------

The slow corner of the top before and after, from ``summary.txt``::

    setup input    330 ports, difference from +6.9 to +42.5 ps
    hold  input    347 ports, difference from +9.6 to +41.6 ps
    hold  output  1165 ports, difference from +3.8 to +25.5 ps

    setup input    330 ports, difference from -0.0 to +0.0 ps
    setup output  1146 ports, difference from +0.4 to +2.7 ps
    hold  input    347 ports, difference from -0.0 to +0.0 ps
    hold  output  1165 ports, difference from -2.4 to -0.3 ps
    Largest difference: +2.7 ps, fill_tready setup

The before rows come from views written by the unchanged script from the
current SDC, whose scan ports have no setup check. That is why they differ
slightly from the T11 figures in the last record (+42.7 ps at
``scan_in[1]`` setup). A positive difference means the view shows more
slack than the full level.

===========================  ==========  ==========  ==========  ==========
Largest difference, ps       Input       Input hold  Output      Output
                             setup                   setup       hold
===========================  ==========  ==========  ==========  ==========
top, SS, before              +42.5       +41.6       +2.7        +25.5
top, SS, after               0.0         0.0         +2.7        -2.4
top, TT, before              +31.4       +31.4       +2.2        +17.2
top, TT, after               0.0         0.0         +2.2        -2.2
top, FF, before              +25.2       +25.7       +2.2        +12.9
top, FF, after               0.0         0.0         +2.2        -2.2
slice, SS, before            +30.5       +26.6       +1.2        +22.2
slice, SS, after             0.0         0.0         +1.2        -0.9
slice, TT, before            +23.3       +20.9       +1.1        +14.6
slice, TT, after             0.0         0.0         +1.1        -1.0
slice, FF, before            +19.3       +17.6       +1.1        +11.3
slice, FF, after             0.0         0.0         +1.1        -1.0
===========================  ==========  ==========  ==========  ==========

Every corner of both levels passes the 5 ps tolerance. The remaining output
differences lie between the written arcs and the full level's arrival at
the port, and are left as written. The slice's before rows read its current views both as the
main and as the min view, since they have no min view.

The failing case, a fast top view written from slow cells, still fails on
its outputs::

    setup output  1146 ports, difference from -375.6 to -112.1 ps
    hold  output  1165 ports, difference from +97.9 to +323.2 ps

A session of the top's views now takes about two minutes instead of 25
seconds, and one of the slice's about 80 seconds.

Not run
-------

``make top-abstract``, ``make views`` and ``make check-abstract`` were not
run, since they rebuild both levels. Their recipes ran with their folders
pointed at the T11 and S8 databases. The slice's abstracts of the
floorplan and of placement, which CI writes for synthesis and the early
checks, skip the new step. On S8's placed database it had taken a slow
session from 15 to 69 seconds, for views that nothing there reads.

The top's views were written with the slices by their S8 views, as T11 was
signed off. The top's flow and its sign-off read one view of the slice per
corner and no min view, so hold from the slice outputs into the top still
rests on the longest arc (up to 22.2 ps optimistic at SS). The next build
of the top will time the slice inputs on the corrected views, which was
not run. The corrections carry the derates of each level's own SDC (5% on
cells and nets, 10% on the SRAMs), and a parent with other derates would
need the views written again.
