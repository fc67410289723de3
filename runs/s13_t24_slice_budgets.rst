S13 and T24: the slices' input budgets in the top's setup pass
==============================================================

T24 is the top of one ``make signoff`` in this checkout at commit
19957db, started at 05:08 on the build of S13 and T23. Every slice stage
and every top stage up to the Vt swap kept its stamp, so S13 is the slice
of ``runs/s13_t23_clean_budgets.rst``; the top's last fixes stage, whose
files equal T23's again, and every stage after it ran anew. The flow's
thread counts are fixed (six for the slice, eight for the top).

=====================  ========  ========  ====================================
Step                   Started   Ended     Result
=====================  ========  ========  ====================================
slice-final            05:08:36  05:08:37  passed (stamps match)
slice-abstract         05:08:37  05:08:39  passed (stamps match)
signoff-slice          05:08:37  05:25:26  SIGNOFF PASS, 29 checks
top-final              05:08:55  06:05:24  passed
views                  06:05:24  06:11:49  passed
scan-sim               06:05:24  06:12:05  passed
four-state             06:11:49  06:12:27  passed
flat-timing            06:12:05  06:25:03  passed
check-abstract         06:12:27  06:19:23  passed
check-targets          06:19:23  06:19:36  passed
signoff-top            06:05:24  06:35:18  SIGNOFF OPEN: ``rtl`` (29 passed)
reset-edge             05:08:36  05:09:31  passed
=====================  ========  ========  ====================================

``make signoff`` ended with ``failed steps: none``. The top's sign-off
reads SIGNOFF OPEN, not PASS: ``rtl`` fails, under the ``tool:`` row of
``signoff/pending``.

The change
----------

On T23, flat timing found ``u_slice1/core_rst_n`` 2.4 ps over its 444 ps
reset budget at SS, while the top's view of the slice passed that pin with
+43.1 ps. Flat timing judges a budget on the arrival at the slice's first
loads, counted from the mean clock arrival at the slice's flops; the view
holds a scalar setup check at the pin, and the budget was judged nowhere
in the top's flow.

Since 19957db the setup pass at SS alone (``flow/wbuf/setup_corner.tcl``)
estimates each slice input's figure at the pin, as its latest arrival
less the clock's arrival at the slice's clock pin and the view's mean
insertion (296.8 ps), with the budgets read from the slice's SDC
(``flow/wbuf/slice_budgets.tcl``). On T23's final database that estimate
read under flat timing's figure by 9 to 13 ps at the reset and request
pins and by 23 to 28 ps at the fill pins:

=========  ==========  ========  =====  ======================================
Instance   Class       Estimate  Flat   Pin (estimate)
=========  ==========  ========  =====  ======================================
u_slice0   reset       172.6     185.7  ``core_rst_n``
u_slice1   reset       434.2     446.4  ``core_rst_n``
u_slice2   reset       181.6     193.8  ``core_rst_n``
u_slice3   reset       352.9     361.6  ``core_rst_n``
u_slice0   fill        316.7     342.1  ``fill_data[241]``
u_slice1   fill        243.9     271.4  ``fill_data[251]``
u_slice2   fill        301.8     329.0  ``fill_data[142]``
u_slice3   fill        283.0     305.8  ``fill_data[220]``
u_slice0   requests    132.6     143.5  ``req_slot[0]``
u_slice1   requests    152.1     162.0  ``req_row[2]``
u_slice2   requests    313.1     322.9  ``req_row[1]``
u_slice3   requests    291.0     299.6  ``req_slot[2]``
=========  ==========  ========  =====  ======================================

Figures in ps at SS, in mode func. So a pin whose estimate comes within
30 ps of its budget has the logic cells of its worst path swapped to
SLVT. In T24 the pass flagged only ``u_slice1/core_rst_n`` (434.2 ps of
444), swapped ``_29304_`` (AO21x1), ``place3942`` and ``place3941``
(BUFx6f) and ``wire7023`` (BUFx16f), and left it at 399.6 ps. The least
estimated margins after the pass: ``u_slice0`` 83.3 ps
(``fill_data[241]``), ``u_slice1`` 44.4 ps (``core_rst_n``), ``u_slice2``
98.2 ps (``fill_data[142]``), ``u_slice3`` 91.1 ps (``core_rst_n``).

Two stopped runs, T24a and T24b, tried a repeater halfway along each long
net into a slice input over 100 ps of slew instead. Against T23 at SS,
on T24b's database before its hold and slew stage, the repeaters made
``u_slice1/core_rst_n`` arrive 17.2 ps later and ``u_slice3/core_rst_n``
29.5 ps later (slews 226.6 to 95.4 ps and 103.3 to 52.3 ps), and
``fill_first``, ``fill_last`` and ``fill_bad`` of ``u_slice0`` 11.3 to
20.6 ps later. Of the 40 ``fill_data`` pins of ``u_slice2`` that got a
repeater, each behind a BUFx2 about 50 um away, 37 arrived 2.9 to 36.5
ps earlier and 3 arrived 3.0 to 24.9 ps later.
Since the budget counts the arrival, the repeaters were taken out again.

Stages
------

=============================  ========  ==========  ==================================
Stage                          Setup     Hold        Notes
=============================  ========  ==========  ==================================
last fixes, extraction         +10.3     +7.1        34 cells to SLVT, then +32.9; 3 new
                                                     or resized cells, as in T23
setup pass, SS alone           +32.9     +18.0 (SS)  0 cells for setup; 4 cells for the
                                                     slice budgets
hold passes, FF and TT alone   --        --          0 pins under 5 ps at either
hold and slew stage            +32.9     +7.4        0 new or resized cells
sign-off                       +32.9     +7.4 (FF)   29 checks pass, ``rtl`` open
=============================  ========  ==========  ==================================

Setup and hold in ps, at SS and FF with both loaded unless the row says
otherwise. The stages before the last fixes are T23's.

Sign-off
--------

S13 reads SIGNOFF PASS (29 checks): setup +4.4 ps at SS, hold +6.4 ps at
FF, cell area 3,357.4 um2, power 65.68 mW.

T24 reads SIGNOFF OPEN: 29 checks pass and ``rtl`` fails under its
``tool:`` row. Its figures::

    synth_cells=25455 die_area_um2=1.0376e+05 core_area_um2=1.0351e+05
    cell_area_um2=4827.2 wire_length_um=5.3065e+05 power_mw=290.66
    period_ns=0.889 setup_slack_ns=0.032899 hold_slack_ns=0.007413
    timed_endpoints=28801 exceptions=18 excepted_endpoints=246

``slack`` passes its 36 items and ``record`` its 17 against
``runs/signoff.csv`` (T22h's figures). ``rtl`` reads as on T23: 3,624 of
5,800 registers and 16 macro inputs differ, and 21 RTL registers that
synthesis merged have no partner (``u_stage1.descriptor_read[2:0]``,
``stage_head_room_limit[18]`` and more). ``signoff`` 1.6d, run with
``--only rtl`` on T23's final database, read the same. ``equiv``,
``gatesim`` (24 items) and ``bench`` (16) pass on T24's final netlist.

Flat timing
-----------

Flat timing passes in func and shift at SS and FF. In func at SS the
worst setup is +6.8 ps (``u_slice3``'s context) and every budget is met;
``u_slice1/core_rst_n`` reads 411.7 ps of 444 (32.3 ps left, against 2.4
ps over on T23), with +44.1 ps of setup slack through the pin (+9.2 on
T23). The least budget margin is 25.3 ps (``u_slice3`` ``fill_ready``).
In func at FF the worst hold is +7.3 ps. The estimate of the setup pass
(399.6 ps) read 12.1 ps under flat timing's figure at that pin.

Layout
------

``runs/img/wbuf_final_t24.png`` is T24's final layout; the slice's is
S13's (``runs/img/wbuf_slice_final_s13.png``).
