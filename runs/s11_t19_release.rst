S11 and T19: the release run at one commit
==========================================

S11 and T19 are the slice and the top of one ``make signoff`` in a clean
clone of commit 2e07254, with an empty ``build/``, at the flow's fixed
thread counts (six for the slice, eight for the top). The checkout stayed
at that commit for the whole run. ``signoff run --release`` ran on both
levels from the same clone, the slice's after its sign-off step and the
top's beside the steps after ``top-final``. When this record was first
written, T19 was in its last ECO stages; its figures follow in the section
T19.

=====================  ========  ========  ===============================
Step                   Started   Ended     Result
=====================  ========  ========  ===============================
slice-final            17:31:20  19:00:53  passed
slice-abstract         19:00:53  19:03:22  passed
signoff-slice          19:00:53  19:10:00  SIGNOFF PASS, 28 checks
slice ``--release``    19:10:01  19:25:56  SIGNOFF PASS, 28 checks
top-final              19:03:22            running when this was written
=====================  ========  ========  ===============================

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
