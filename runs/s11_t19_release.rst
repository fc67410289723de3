S11 and T19: the release run at one commit
==========================================

S11 and T19 are the slice and the top of one ``make signoff`` in a clean
clone of commit 2e07254, with an empty ``build/``, at the flow's fixed
thread counts (six for the slice, eight for the top). The checkout stayed
at that commit for the whole run. ``signoff run --release`` ran on both
levels from the same clone, the slice's after its sign-off step and the
top's beside the steps after ``top-final``. Both read SIGNOFF PASS with
``--release``.

=====================  ========  ========  ===============================
Step                   Started   Ended     Result
=====================  ========  ========  ===============================
slice-final            17:31:20  19:00:53  passed
slice-abstract         19:00:53  19:03:22  passed
signoff-slice          19:00:53  19:10:00  SIGNOFF PASS, 28 checks
slice ``--release``    19:10:01  19:25:56  SIGNOFF PASS, 28 checks
top-final              19:03:22  22:59:47  passed
top ``--release``      22:59:57  23:29:40  SIGNOFF PASS, 29 checks
views                  22:59:47  23:07:22  passed
scan-sim               22:59:47  23:08:10  passed
four-state             23:07:22  23:08:08  passed
flat-timing            23:08:08  23:26:43  passed
check-abstract         23:08:10  23:18:23  passed
check-targets          23:18:23  23:18:52  passed
signoff-top            22:59:47  23:35:30  SIGNOFF PASS, 29 checks
=====================  ========  ========  ===============================

``make signoff`` ended at 23:35:30 with ``failed steps: none``, 6 hours and
4 minutes after it started; the top's release run ran beside its last
steps. After each level's release run, ``signoff run --record`` on the
timing, layout and bench groups wrote its figures to ``runs/signoff.csv``.

S11
---

S11 reads SIGNOFF PASS, also with ``--release``. It is not S10 byte for
byte, as S10 had been S9: the floorplan, placement and tree databases are
S10's, and the clock tree stage's database (``4_cts.odb``) is the first
that differs. The stage's log differs from S10's in one line, the wire
length after ``optimize_mirroring``::

    S10  [INFO DPL-0022] HPWL after           248403.5 u
    S11  [INFO DPL-0022] HPWL after           248403.6 u

The stage was run eight more times in a scratch folder from S11's
placement, two at six threads and six at four, three of those with
address space randomization off (``setarch -R``); the six at four threads
also wrote a database before and after the stage's last
``detailed_placement``. Those databases were the same in all six runs,
and the stage's result was one of four (HPWL after mirroring 248403.3, .4, .5 and .6 um; S10's and
S11's among them). ``optimize_mirroring`` run alone on the database
written after ``detailed_placement``, three times at one thread and three
times at four, gave one result every time. So the mirroring varies only
inside the stage's session, after the repairs, and neither the thread
count nor address randomization decides it. The likely cause is an order
that follows the addresses of objects made during the session's repairs.
The fix that this points to, mirroring in a session of its own from the
written database, is not yet in the flow; until it is, the slice gives
one of several equivalent results from the same inputs (the earlier
difference between S8 and S9, 0.1 um of HPWL, looks the same).

=============================  ========  ========  =========  ========
S11 (slow corner)              WNS (ps)  TNS (ns)  Hold (ps)  S10
=============================  ========  ========  =========  ========
placement                      +2.3      0         +11.5      same
clock tree                     +9.0      0         +6.5       same
global route, before repair    -64.2     -2.37     -9.5       -68.4
global route, repaired         +10.7     0         +4.5       +5.6
first ECO, extracted           -18.0     -0.217    +4.6       -17.5
after the Vt swap              +4.8      0         +13.9      +1.3
final views                    +4.6      0         +7.3       +6.7
sign-off                       +4.6      0         +0.05      +6.7
=============================  ========  ========  =========  ========

Global routing left one congestion entry (usage 17 of 16), as in S10, and
the ECO stages routed to 0 violations. Sign-off's worst hold is 0.051 ps
at SS, from the input ``fill_first`` to ``u_fill.g_entry[2].header``, at
the input delay's budget; at FF it is 1.2 ps into ``u_fill.g_entry[2].data[80]``.
The figures went to ``runs/signoff.csv`` by ``signoff run --record``
(cell area 3,354.5 um2, wire length 299,925 um, power 65.7 mW, an
estimate on the macros' typical-only views).

T19
---

T19 is the top on S11's abstract. Its synthesis, floorplan and placement
took the same course as T18's, and from the clock tree on it differs,
since S11's views differ from S10's by a few ps.

===============================  ========  ========  =========  ========
T19 (slow corner)                WNS (ps)  TNS (ns)  Hold (ps)  T18
===============================  ========  ========  =========  ========
clock tree                       -21.7     -0.065    +8.2       -1.8
global route, before repair      -48.1     -0.301    -38.5      -31.4
global route, repaired           +8.3      0         +2.3       -7.7
ECO round 1, extraction          -62.0     -0.595    -10.7      -41.3
ECO round 2, extraction          -12.4     -0.023    -16.4
after the Vt swap                +12.4     0         +13.8
last fixes, extraction           +12.4     0         +5.6
hold and slew stage, extraction  +17.3     0         +1.1
final views                      +17.3     0         +5.7
sign-off                         +17.3     0         +5.7 (FF)  +27.2
===============================  ========  ========  =========  ========

Global routing ended with no overflow (18.5% usage). Both ECO rounds'
detailed routing stopped once on DRT-1231, each time at the same pin,
which the round had not changed::

    [ERROR DRT-1231] Pin u_ingress.g_feed\[3\].head_data\[80\]$_DFF_P_/D does not have access point
    ECO: detailed routing stopped on a pin without access point (1 cells named), attempt 1
    ECO: wires of 5763 nets removed, around 421 changed and 6579 neighbouring cells

(round 2: 6,324 nets, around 162 changed and 6,096 neighbouring cells),
and routed on the second attempt, in a child session on the wider
neighbourhood. The third attempt, which routes the whole block from its
guides, was not needed, so it has still not run inside a stage.

The last fixes swapped 19 cells to SLVT and put 8 buffers on 3 nets over
the slew limit; the hold and slew stage found no net over the limit and
changed one cell. The final stage wrote ``6_final`` from it.

T19's sign-off, with ``--release``, reads SIGNOFF PASS with 29 checks
(lock, frozen, antenna, rebuilt and faults not applicable)::

    figures: ... cell_area_um2=4769.4 wire_length_um=5.4563e+05 power_mw=290.57 period_ns=0.889 setup_slack_ns=0.017348 hold_slack_ns=0.005661 timed_endpoints=28798 exceptions=18 excepted_endpoints=246
    SIGNOFF PASS wbuf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ===========================================
T19 sign-off                           Figure
=====================================  ===========================================
Setup, func                            +17.3 ps at SS
Hold, func                             +13.9 ps at SS, +10.4 ps at TT, +5.7 ps at FF
Shift                                  setup +691.0 ps at SS, hold +5.7 ps at FF
Slew, every corner                     0 pins over; worst 286.4 ps at SS (limit 320)
Clock slew                             43.1 ps at TT (limit 60)
Port register skew, core_clk           30.2 ps at SS (limit 44.45)
IR drop                                VDD 1.52%, VSS 1.75%, at ``clkbuf_feed_trim_12``
Power                                  290.6 mW (estimate, macros' typical views)
Mutants                                100% of all, 95% of control (98 survives)
Coverage                               100% lines, 99.7% branches
Layout and function checks             DRC, LVS, equivalence and gate simulation pass
Cells placed, cell area                32,750, 4,769.4 um2
=====================================  ===========================================

Checks after the layouts
------------------------

Flat timing (``make flat-timing``) on S11 and T19 passes in func and shift
at both corners. Every slice budget is met; the least margin is 37.5 ps,
at ``u_slice2`` ``wgt_data[63]`` at SS, where T18h had left 0.7 ps at a
fill input of ``u_slice3``. The fill inputs keep 67.7 ps or more.

====================  ==========  ==========  ==========  ==========
Flat timing           func, SS    func, FF    shift, SS   shift, FF
====================  ==========  ==========  ==========  ==========
worst setup (ps)      +6.7        +243.8      +691.0      +795.5
worst hold (ps)       +13.9       +5.7        +13.9       +1.6
least budget margin   37.5        65.6        418.3       592.2
====================  ==========  ==========  ==========  ==========

The least budget margin is at ``u_slice2``'s weights in func and at
``u_slice1``'s ``scan_mode`` in shift. The worst setup is inside ``u_slice3`` (6.7 ps), the worst hold at FF the
top's own (5.7 ps in func, 1.6 ps in shift, where sign-off on the slice's
abstract read 5.7 ps). Each slice's own endpoints hold by 29.0 ps at SS
and 7.3 ps at FF in flat timing.

``make check-abstract`` compared each level's Liberty views with its full
level at every port and corner: the slice within 1.2 ps, the top within
2.5 ps (``fill_credit0[12]`` setup at SS), against a tolerance of 5 ps. The
views written from the wrong corner, the check's failing case, differ by up
to -363.0 ps and fail. ``make check-targets`` passed: west column 51.7%
(target 52%), widest plain channel 11.88 um, every pin on its edge and
layer, every flop but the synchronizers' first stages on a chain.

Pictures: at tag v1.1 (5a164b0), ``img/wbuf_place.png`` and
``img/wbuf_final.png`` show T19 after placement and at the end, and
``img/wbuf_slice_place.png`` and ``img/wbuf_slice_final.png`` S11. Later
commits hold S12h's and T20's in their place.
