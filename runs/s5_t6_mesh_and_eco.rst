S5 and T6: the top's mesh, the slice ECO and the own checks
==========================================================

T6 rebuilt the top from its floorplan against the routed slice's abstract,
with a new power grid, a wider fill pin zone and the resets held in shift
mode. S5 tried the slice's ECO on the routed S4 database. Timing is at the
slow corner unless a line says otherwise.

T6: the top's power grid
------------------------

T5's sign-off failed drc on two rules of the grid alone::

    rule/M6.W.2 fail 539 of 'Max. vertical width of M6 : 640nm'
    rule/V6.S.1-2-3 fail 33565 of 'Min. spacing between V6 : 45nm'

T5 stacked its vias straight from the 1.6 um M8 straps down to the 0.12 um
M5 straps, so every stack left an M6 pad 1.6 um tall, and pdngen set the V6
cuts 34 nm apart. Its IR map (VDD, 20 um tiles) had its worst drop, 70 mV,
in the horizontal channel between the slices at x = 100 to 160 um, where
no VDD M8 strap crossed the channel at the 21.6 um pitch, and 20 to 27 mV
over the west column.

The grid now has a strap on every layer from M5 to M9, each crossing the
one below: M6 at 0.288 um every 5.4 um, M7 at 0.288 um every 10.8 um, and
M8 and M9 at 1.6 um every 10.8 um. The M6 to M7 vias have a cut pitch of
78 nm. M6 at 5.4 um puts straps of both nets into each channel, and the
slices' M5 pins meet every M6 strap that crosses them. Before placement,
a scratch KLayout run with the deck from T5's sign-off folder, on a 73 x
58 um window of the new floorplan (north-east corner, over the keep-out and
the NE slice), showed only front-end markers at the window's cut cell
edges and via markers of the classes that stock blocks also break
(V5.M6.AUX.2, V7.M8.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5). Two larger
windows were stopped after 50 minutes, unfinished. The sign-off of T6
below has no M6.W.2 marker and 2 V6.S markers, both at routing
violations. The keep-out holds only M8, M9 and their vias.

The IR runs of both levels had fed VSS over every strap, because the
``[power.sources]`` tables held VDD only. Both now feed VSS at its own
bumps, which moved the slice's VSS drop from 0.5% to 27.8%.

T6: pins, shift mode and the tree
---------------------------------

T5's ECO left 153 of its 311 routing violations in one 10 um tile at the
north end of the fill pin zone on the west edge, where the fill inputs turn
south to their registers. The zone now gives each pin three M4 tracks
instead of two, so it runs from 101.1 to 152.2 um, and the directory and
the scan pins move north with it.

The shift-mode hold miss (-95.7 ps) was the reset input timed into the
first stage of its own synchronizer, which stays out of the chains. Both
resets are now held released in the shift SDC, as the scan bench holds
them.

The top was placed against the abstract of the routed slice (S4). At the
fast corner its latest register is clocked 66 ps later than in the clock
tree abstract, and its fill inputs want 51 ps more hold::

    abstract    max_clock_tree_path (fast)   fill_data[3] hold (fast)
    S4 tree     180.4 ps                     106.1 ps
    S4 routed   246.8 ps                     157.2 ps

The tree stage then delayed the top's flops with ten buffers to 672.3 ps,
against 604.0 ps in T5, and hold repair added 1,783 buffers, against 6::

    Clock: top flops at 672.3 ps, block registers at 669.1 ps, 10 delay buffers
    Clock: core_clk port registers 562, mean 672.3 ps, from -21.8 to +18.2 ps, 0 leaf nets early
    Timing: setup WNS -58.2 ps, TNS -386.6 ps, hold WNS 8.9 ps, TNS 0.0 ps

The new step that delays early port registers found none more than 25 ps
ahead of the mean. The worst setup paths after the tree run from the top's
scan inputs to the slices' chain inputs, which the slice's timing view
times in the functional mode too. Global routing ended without overflow::

    Total          5344178        897057           16.79%             0 /  0 /  0
    Timing: setup WNS -73.5 ps, TNS -887.6 ps, hold WNS -24.8 ps, TNS -856.3 ps

T6: detailed routing and the ECO
--------------------------------

Ten passes on seven threads took 117 minutes, against 88 for T5, while the
slice's ECO ran beside them. The violations after each pass were::

    13,658, 4,321, 3,724, 1,337, 1,131, 993, 862, 807, 746, 687

All but one of the 687 lie in one 8 x 12 um patch at the west edge, x = 2
to 10 um and y = 124 to 136 um, beside the fill pins. The patch holds 564
BUFx2 hold buffers among 63 flops and 140 other cells, on the fill inputs
to the slices, whose routed views ask for 50 ps more hold than the clock
tree views did. T5's 174 sat at the same spot, so the wider pin zone did not
help. On the extracted routing the ECO found::

    setup WNS -80.5 ps, TNS -2221.1 ps, hold WNS -38.2 ps, TNS -769.4 ps
    [INFO RSZ-0032] Inserted 676 hold buffers.
    ECO: 799 new or resized cells
    ECO: wires of 6671 nets removed, around 799 changed and 3452 neighbouring cells

Its first routing pass had 9,436 violations at half way after 21 minutes,
and was stopped for time. The final views come from detailed routing
(``TOP_FINAL_FROM=route``, now the default).

S5: the slice ECO
-----------------

The first ECO (S5a) found 1,049 hold endpoints on the extracted S4 routing
and added 2,050 hold buffers beside 298 setup and slew changes. Its setup
repair, mostly Vt swaps, closed setup on the ECO's own parasitics::

    final |       0 |     142 |        3 |      1 |     6 |    +0.0% |    0.004 |    -1537.9 |
    [INFO RSZ-0032] Inserted 2050 hold buffers.
    ECO: 2348 new or resized cells
    [INFO DRT-0199]   Number of violations = 27507.
    [INFO DRT-0199]   Number of violations = 4964.
    [ERROR DRT-1231] Pin u_fill.g_entry\[1\].data\[251\]$_DFF_P_/SE does not have access point

The flop was unchanged, beside new buffers. The ECOs of both levels now
also reroute the nets of every cell beside a changed one, and the slice's
hold repair stops at one buffer for every hundred cells (RSZ-0060), which
the script catches. S5b then gave::

    [INFO RSZ-0032] Inserted 260 hold buffers.
    ECO: 558 new or resized cells
    ECO: wires of 4493 nets removed, around 558 changed and 2082 neighbouring cells
    [INFO DRT-0199]   Number of violations = 41450.

The flop of S5a routed this time, but the neighbours took the reroute to
4,493 nets in the slice's congested middle, and the next two passes left
6,905 and 5,532 violations. The run was stopped there to free the cores for
the top, so S5 wrote no database, and the slice's final views still come
from S4's detailed routing. Its ECO needs the congestion fixed first, since
any change there reroutes thousands of nets.

The slice's drop
----------------

With VSS fed at its bumps, S4 drops 18.7% on VDD and 27.8% on VSS, against
1%. The worst points are the data macros between the bump columns (VDD at
x = 100 um, 131 mV). Each rail is fed only on the M5 straps under its 16 um
pads, 50 um apart, and M5 runs north to south, so current between the pad
columns travels east and west on the 18 nm M2 rails. Their resistance is
about that of a single 1.2 um M4 strap for each rail over the logic's 60
um of height. At the slice's 66 mW, a 1% drop over the 25 um from a pad
column needs about ten times that, which M4 straps can give only with a
sixth of M4 for each rail in the logic area, where M4 is already short.
Over the macros M4 is taken by the macros themselves. This is an estimate from the sheet
resistances and has not been run.

Sign-off
--------

``signoff run --record`` judged the slice (S4, with VSS now fed at its
bumps) and the top (T6) in full, and wrote ``runs/signoff.csv``.

==========================  =====================  =====================
Check                       wbuf_slice (S4)        wbuf (T6)
==========================  =====================  =====================
Verdict                     OPEN, 20 checks pass   OPEN, 21 checks pass
Setup, SS                   -168.4 ps              -72.1 ps
Hold                        -30.3 ps (FF)          -38.2 ps (FF)
Slew, SS                    698 pins over          199 pins over
Port skew                   62.0 ps                within 44.5 ps
Clock slew, TT              159 ps on 17 pins      81.6 ps on 4 pins
Routing, LVS shorts         489, 16                688, 59
DRC                         open                   233 markers
IR drop, VDD and VSS        18.7% and 27.8%        8.5% and 5.0%
Power                       66.0 mW                291.5 mW
==========================  =====================  =====================

The slice's first run failed only its ``record`` check, because the open
list still held a row for the record itself. Run again at commit 9bc7149
with the new bench, it reads SIGNOFF OPEN with the same figures, and its
mutants catch 29 of 30 (96.7%). The top's 233 DRC markers
lie in nine spacing and bend rules on M4 to M7 and V4 to V6, at its routing
violations, and its power includes each slice at its own run's 66.0 mW.

Against T5, the top's shift-mode hold miss at the reset is gone, its port
registers are within the skew limit, ``macros`` passes with the routed
slice's LEF, and the grid's M6.W.2 and V6.S markers are gone. Its VDD drop
fell from 10.0% to 8.5%, and the worst point is still in the horizontal
channel, now at the tree builder's delay chain (``delaybuf_28_core_clk``):
ten BUFx12 in a row there carry the clock to every top flop. VSS, now fed
at its bumps, reads 5.0%, at the far end of ``u_slice1``. Setup into the
far slice is 8 ps worse, and slew has 199 pins over where T5's ECO had left
8, since no ECO ran.

Own checks
----------

The project's checks ran on T6's and S4's final databases. ``make
check-targets`` passed on both: slice SLVT 9.6% and utilization 53.9%, top
SLVT 6.6%, west column 51.9%, widest plain channel 11.88 um, keep-out empty,
pins on their edges and layers, and every flop but the synchronizers'
first stages on a chain. ``make four-state`` passed on the RTL and on the
top's gate netlist (27 outputs known after reset, ``scan_out`` shown only),
and failed on its bad case. ``make flat-timing`` now links, with the
physical-only cells left out of the netlists, and fails at both corners::

    slow  Worst setup slack -166.6 ps, TNS -75890.4 ps
          Worst hold slack -77.7 ps
          Least margin per context, ps: u_slice0 -12.7, u_slice1 -261.3, u_slice2 -68.1, u_slice3 -102.6
          Worst context: u_slice1, fill at fill_data[196] with -261.3 ps left
    fast  Worst setup slack 118.9 ps, TNS 0.0 ps
          Worst hold slack -38.2 ps
          Worst context: u_slice1, scan_in[*] at scan_in[0] with -157.8 ps left

The worst setup path is the slice's own SRAM write data, and the worst
slow hold path a top scan input into ``u_stage0``. Of the budgets, the fill
inputs of the SE slice (``u_slice1``, 377 um from the fill registers) and
the scan ports of the slices miss most. Its bad case, a 100 ps weight
budget, failed in all four contexts as it should. ``make scan-sim`` passed on
both routed netlists (slice: 4 chains, 3,501 flops, 1,132 shift cycles;
top: 19 chains, 18,617 flops, 2,536 shift cycles) in 8.6 minutes, and
failed on its bad case, a chain with a skipped flop.

Not run
-------

Neither ECO routed, so neither level's final views have had an ECO. The
two larger DRC windows of the grid probe did not finish. The top's
``levels`` check read the slice's first run, which had failed, and the top
was not judged again after the slice's second run. The slice was not
rebuilt, so its grid, congestion and clock tree are S4's.
