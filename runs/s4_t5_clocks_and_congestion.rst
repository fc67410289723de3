S4 and T5: SRAM clocks, slice congestion and the reset bound
============================================================

These runs started from the clock tree and global routing of S3e and T4.
Timing is at the slow corner unless a line says otherwise, with placement
parasitics at the clock tree stage and global route parasitics at the
routing stage.

S4a: the SRAMs on the tree builder's macro tree
-----------------------------------------------

On global route parasitics, S3e's SRAMs were clocked far behind their data
at the fast corner. One macro leaf drove three SRAMs in two channels::

    3   93.51   31.08   52.02  238.30 ^ clkbuf_leaf_16_core_clk/Y (BUFx8_ASAP7_75t_L)
               694.96  308.63  546.93 ^ u_store.g_bank[2].u_high.u_macro/clk (fakeram_256x64)
                                -264.91   slack (VIOLATED)

Clustering the macro sinks in pairs (``-macro_clustering_size 2``) put one
leaf in each channel, but the net above two leaves still ran down one
channel and up the next, because the SRAMs' clock pins sit at the north
end of their channels and the macros close M2 and M4 between them::

    2   54.14   11.18   23.07  188.92 ^ wire3962/Y (BUFx16f_ASAP7_75t_SL)
    2   52.36   55.65  225.80  414.72 ^ clkbuf_leaf_35_core_clk/Y (BUFx8_ASAP7_75t_L)
                                -137.23   slack (VIOLATED)

S4b: SRAM feeds of their own
----------------------------

The SRAM clock pins now come off the net before the tree is built. Each
SRAM gets four repeaters from a buffer at the clock port, along the row
below the macros and up its channel, and the flow adds delay at that root
and in front of early pins until every SRAM is within half a buffer of
the registers' mean arrival. Without the macros to balance against, the
tree builder's delay chain in front of the ungated flops fell from eight
buffers to five::

    Clock: core_clk ungated flops at 284.3 ps, gated at 281.3 ps, 5 delay buffers
    Clock: latest feed at 276.2 ps, target 281.6 ps, 2 root delay buffers
    Clock: feeds from 273.0 to 293.6 ps, target 281.6 ps, 12 buffers added
    Timing: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

Hold repair after the tree needed 6 buffers, against 542 with the macro
tree, and the abstract's clock tree path fell from 365 to 279 ps.

S4c: congestion in the middle of the slice
------------------------------------------

Global routing of S4b still overflowed by 3,206, in a strip from x = 78 to
114 um over the whole height below the macros, and on global route
parasitics the gated branches there were clocked 130 ps after the ungated
ones at the fast corner (hold -89.1 ps). About 1,280 nets cross that strip,
and the south pins, packed into 29 um at its foot, drew the output logic
into it. Three placements were routed globally, without a clock tree:

==========================================  ==========  ======  ======
Placement                                   Overflow    M2      M4
==========================================  ==========  ======  ======
S3e floorplan, density 0.45                 1,130       771     212
Density 0.38                                1,459       824     263
South pins at an eight-track pitch, 110 um  309          91      121
==========================================  ==========  ======  ======

Lower density only lengthened the wires. The south pins now stand at an
eight-track pitch over 110 um of the south edge.

T5: the top's feeds and the reset bound
---------------------------------------

With every slice feed given as many repeaters as the longest, the feeds
still spread from 160 to 308 ps, and balancing them chased its own
overshoot: each round took the latest feed as the target, and a feed
that overshot became the next target. The target is now the first
round's latest. The top's clock tree stage then gave::

    Clock: feeds from 298.5 to 315.1 ps, target 308.3 ps, 14 buffers added
    Clock: top flops at 567.7 ps, block registers at 575.7 ps, 4 delay buffers
    Timing: setup WNS -95.0 ps, TNS -346.8 ps, hold WNS 8.2 ps, TNS 0.0 ps

The only failing paths were the reset bound. The SDC bounded the reset
pins by ``set_max_delay 889 -ignore_clock_latency``, while their input
delay counts from the registers' mean arrival, so the arrival carried 575
ps of latency that the required time did not. The bound now keeps the
latency at both ends and names the synchronizers' first stages, since
the test-mode reset bypass ends at a gate that case analysis holds. An
early sign-off run on this database passes sdc, constrained and exceptions
with it. The feeds now start from one buffer at the port, with repeaters
every 60 um.

T5 also took the four slice reset copies apart. Synthesis had merged them
into one flop in the west column, because the ``keep`` attribute did not
survive the reader, and its paths to ``u_slice1`` and ``u_slice3`` missed
setup by 82.6 and 75.2 ps after the tree. Each copy is now an instance of
``reset_copy``, a module that synthesis keeps (``SYNTH_KEEP_MODULES``).
After the tree the top then gave::

    Clock: feeds from 329.2 to 334.9 ps, target 329.2 ps, 15 buffers added
    Clock: top flops at 604.0 ps, block registers at 609.8 ps, 7 delay buffers
    Timing: setup WNS -10.6 ps, TNS -10.6 ps, hold WNS -30.1 ps, TNS -83.1 ps

The feeds with a buffer at the port took 329 ps at 90 um between repeaters
and 356 ps at 60 um, so a repeater costs more than the wire it saves. The
hold miss is a scan shift path into ``u_ingress``, since the top's chains
are not reordered by clock arrival as the slice's are.

Detailed routing
----------------

The slice (S4) was routed from 1,888 of global overflow in fifteen passes,
and the top (T5) from none in ten, with eight and seven threads. The
violations after each pass were:

=====  ======================================================================
Level  Violations after each pass
=====  ======================================================================
slice  28,120, 9,892, 9,157, 3,567, 2,193, 1,622, 1,362, 1,219, 1,088, 912,
       784, 704, 554, and the last two below
top    12,587, 3,120, 2,975, 738, 631, 559, 519, 408, 241, 174
=====  ======================================================================

The top's ten passes took 88 minutes. In the slice, the later passes took
10 to 20 minutes each, and the violations left are shorts and end-of-line
spacing on M2 to M4 in the middle of the slice, where global routing
overflowed.

The slice's fifteenth pass left 489. The top's ECO found setup -51.1 ps and
hold -53.5 ps on the extracted routing, changed 624 cells, but inserted only
5 hold buffers before it stopped (``RSZ-0064``), and its three routing
passes left 3,395, 380 and 311 violations. For time, the slice's final
views were taken from detailed routing without its ECO
(``SLICE_FINAL_FROM=5_route``), and the top's ECO and final stages timed the
slices with the clock tree abstract.

Sign-off of the routed levels
-----------------------------

``signoff run`` judged both levels in full, on commit db408e2. The first
final stage lost its DEF, because the layout picture wrote and deleted a
DEF of the same name, and was run again after the fix.

==========================  =====================  =====================
Check                       wbuf_slice             wbuf
==========================  =====================  =====================
Verdict                     FAIL, 20 checks pass   FAIL, 20 checks pass
Setup, SS                   -168.4 ps              -64.1 ps
Hold                        -17.2 ps               -95.7 ps (shift)
Slew, SS                    698 pins over          8 pins over
Port skew                   62.0 ps                58.4 ps
Routing, DRC, LVS shorts    open, open, 16         open, open, 85
IR drop, VDD                18.7%                  10.0%
Power                       66.0 mW                27.6 mW
==========================  =====================  =====================

The slice's worst setup path runs from the fill header registers to the
SRAMs' write data, which the ECO's repair would have buffered. Its drop is
at the data macros, which reach the M5 straps only through their M4 pins.
The top's ``macros`` check fails because its slice LEF, from the clock
tree abstract, differs from the routed slice's in its implant
obstructions, and ``record`` fails on both until ``runs/signoff.csv`` is
written with ``--record``.

Not run
-------

Flat timing stopped at the link, because the final netlists hold tap and
filler cells with no Liberty view. The scan shift simulation on the routed
netlists passed in the slice (4 chains, 3,501 flops) and had not ended at the top when this record was written, and the four-state
simulation and the target check were not run on them.
