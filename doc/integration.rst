Segovia-WBUF integration notes
==============================

``wbuf`` is a hard block of 453.06 x 228.15 um that holds the compressed
weights of one tensor cluster. The chip places two of them, one per
cluster. The DMA side enters at the west edge, the MAC array abuts the
south edge and the register port sits at the north-west corner. Inside,
four copies of the hardened slice ``wbuf_slice`` stand in a 2 x 2 grid, and
the top's own logic and SRAMs fill a column along the west edge.

These notes are for the engineer who places the block. What the ports do
is in ``interface.rst``, and how the sizes and budgets were derived is in
``plan.rst``. The hand-off is release 1.2, S12h and T22h (the next
section), which carry the fill port reset mend and whose figures replace
those of release 1.1 and of the tables where they differ; their views are
the ones that ``make views`` builds at this commit. The tables' figures come
from the earlier final runs of both levels, S8 for
the slice (``runs/s8_t9_rebuild.rst``) and T11 for the top, which is T9's
flow with the two staging macros 2.16 um apart and a last ECO stage
(``make top-eco-fix``). Every figure below names its run, and where T11
or S8 gave no figure, the older run that did is named.

The slice reads SIGNOFF PASS on S8 with 28 checks, in a release run from
a clean checkout, and the top reads SIGNOFF PASS on T11 with 29 checks,
after the third version of its last ECO stage (setup +1.3 ps, hold +5.6
ps, IR drop 1.63%). ``runs/signoff.csv`` now holds S12h's and T22h's. Where
a table below gives figures from T11's earlier sign-off runs, after the Vt
swap or the stage's first version, it says so. They differ from the final
views by a few ps at most. The open items are listed at the end.

Release 1.2: S12h and T22h
--------------------------

Release 1.2 (tag ``v1.2``) hands off S12h (``runs/s12_t20_fill_reset.rst``)
and T22h (``runs/t22_clock_hops.rst``), which carry the fill port reset
mend. ``fill_tready`` falls at the third
``core_clk`` edge after ``core_rst_n`` falls and rises at the fourth after
it rises, one edge later than in release 1.1, with every ``reqN_ready``
(``interface.rst``, Resets). The outline, pins and the slice's LEF are
release 1.1's. The differences in figures are these:

* The slice S12h has a buffer at 56 more fill inputs, from the new stage
  ``make slice-eco-hold``, so its Liberty views differ at those inputs. It
  meets setup by 2.9 ps at SS and hold by 7.4 ps at FF, and reads SIGNOFF
  PASS with ``--release`` (29 checks).
* The top T22h meets setup by 20.1 ps at SS and hold by 6.3 ps at FF,
  with no pin over the slew limit (worst 287.1 ps at FF), clock slew 47.9
  ps at TT and port skew 42.4 ps at SS, and reads SIGNOFF PASS with
  ``--release`` (30 checks).
* The outputs, in mode func: setup +108.2 ps at SS, +231.3 ps at TT and
  +303.5 ps at FF (``wgt2_data[53]``, from ``u_slice2``); hold +127.7 ps
  at SS, +88.1 ps at TT and +64.3 ps at FF (``scan_out[2]``).
* The IR drop is 1.58% on VDD and 1.72% on VSS at the bumps, the power
  290.7 mW (estimate, with the macros' powers from the specification).
* Flat timing meets every slice budget in func and shift at both corners.
  The least margin is 26.0 ps (``u_slice3`` ``fill_ready`` at SS), 75.5
  ps at FF (``u_slice2`` ``wgt_data[49]``) and 296.4 ps in shift. The fill
  inputs keep at least 39.8 ps (``u_slice2`` at SS). The worst flat
  slacks are setup +5.0 ps inside ``u_slice1`` at SS and hold +5.8 ps
  (func) and +7.2 ps (shift) at the top's own registers at FF.
* Each level's Liberty views agree with the full level within 2.2 ps at
  every port and corner (slice 1.0 ps, top 2.2 ps at ``fill_credit3[7]``
  setup, SS), by ``make check-abstract`` on S12h and T22h.

T20s, an earlier top on S12h, missed the slew limit at the loads of one
net and, in flat timing, ``u_slice3``'s fill budget; T21 stopped in its
second ECO round. Neither has views. T22h was not built in a clean clone:
its placement is T21's, and its later stages ran in several ``make`` runs
of one checkout whose stamps match the tagged files.

Release 1.1
-----------

Release 1.1 hands off S11 and T19 (``runs/s11_t19_release.rst``), built by
one ``make signoff`` in a clean clone at commit 2e07254. The views in
``build/views`` come from them. Both levels read SIGNOFF PASS with
``signoff run --release``. Their differences from the tables below, which
are S8's and T11's unless a table says otherwise, are those of release
1.0 (the next section), with these figures in place of its top and flat
timing figures:

* The outline is release 1.0's, 454.788 x 228.15 um, with its pins.
* The top meets setup by 17.3 ps at SS and hold by 5.7 ps at FF, with no
  pin over the slew limit (worst 286.4 ps at SS), clock slew 43.1 ps at TT
  and port skew 30.2 ps at SS. The slice meets setup by 4.6 ps and hold by
  0.05 ps at SS.
* The outputs, in mode func: setup +114.6 ps at SS, +236.0 ps at TT and
  +307.9 ps at FF (``wgt2_data[53]``, from ``u_slice2``); hold +85.1 ps at
  SS, +54.0 ps at TT and +35.8 ps at FF (``req1_ready``). In mode shift
  the outputs meet setup by at least 6.31 ns.
* The IR drop is 1.52% on VDD and 1.75% on VSS at the bumps, the power
  290.6 mW (estimate, with the macros' powers from the specification).
* Flat timing meets every slice budget in func and shift at both corners.
  The least margin is 37.5 ps (``u_slice2`` ``wgt_data[63]`` at SS), 65.6
  ps at FF (the same port) and 418.3 ps in shift. The fill inputs keep at
  least 67.7 ps. The worst flat slacks are setup +6.7 ps inside
  ``u_slice3`` at SS and hold +5.7 ps (func) and +1.6 ps (shift) at the
  top's own registers at FF.
* Each level's Liberty views agree with the full level within 2.5 ps at
  every port and corner (slice 1.2 ps, top 2.5 ps at ``fill_credit0[12]``
  setup, SS), by ``make check-abstract`` in the same run.

Release 1.0
-----------

Release 1.0 hands off S9 and T16 (``runs/s9_t16_release.rst``), which
hold the register stages on the request channels and at the east slices'
fill ports. The views in ``build/views`` come from them. Their differences
from the figures below, which are S8's and T11's unless a table says
otherwise, are these:

* The top's outline is 454.788 x 228.15 um, 1.728 um wider than T11's.
  The pins keep their edges, layers and order.
* The top is not signed off. It is taken from its detailed routing with
  fill, before its ECO rounds, and reads -27.9 ps of setup at SS (18
  endpoints inside the top), -6.3 ps of hold at FF (3 endpoints), 161 data
  pins over the slew limit at SS, and clock slew and port skew over their
  limits at a few registers (``signoff/pending``). Its IR drop is 1.75%.
* The slice reads SIGNOFF PASS on S9 (setup +6.7 ps, hold +0.8 ps).
* Flat timing meets every slice budget in func and shift at both corners.
  The least margin is 38.5 ps (``u_slice3`` fill at SS), 90.6 ps at FF
  (``u_slice2`` weights) and 427.0 ps in shift.
* Each level's Liberty views carry the SDC's derates, with a min view per
  corner (``*_min.lib``) for the shortest clock-to-output paths, to be read
  as the min library. They agree with the full levels within 1.8 ps at
  every port and corner (``make check-abstract``).
* The latency with the stages is 11 cycles for the longest row and 9 for
  a fitting one (10 and 8 on T11).

Between releases 1.0 and 1.1: T18
----------------------------------

A release run between 1.0 and 1.1 built S10 and T18 in a clean clone
(``runs/s10_t17_t18.rst``). They are not tagged, and no views were built
from them or from T18h. These are the changes that T18 showed against
1.0:

* The outline and the pins are release 1.0's. S10 is S9 byte for byte.
* The top meets setup by 27.2 ps at SS and passes the clock slew (44.8 ps
  at TT) and port skew (33.2 ps at SS) limits. It misses hold by 3.2 ps at
  FF on one path into a staging SRAM's write data, and the slew limit at
  10 pins at SS and 20 at FF. T18h, T18 through the hold and slew stage
  now in the flow, reads SIGNOFF PASS (setup +27.5 ps, hold +3.4 ps), and
  flat timing on it passes in every mode and corner. It was built from a
  copy of T18's build, not by one ``make signoff``.
* The IR drop is 1.51% on VDD and 1.75% on VSS, the power 290.7 mW
  (estimate, with the macros' powers from the specification).
* Flat timing meets every slice budget, with 0.7 ps left at ``u_slice3``
  ``fill_data[241]`` at SS, the least margin of any port.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left, and every run
placed it in orientation R0. Signal pins lie on the die edge, on M4 along
the west edge and on M5 along the north and south edges. The east edge has
no signal pins.

================  =====================  ================================
Level             Outline (um)           Source
================  =====================  ================================
``wbuf``          453.06 x 228.15        T11 database
``wbuf_slice``    183.924 x 104.76       S8 database
================  =====================  ================================

Pins of the top, from the T11 database. Positions run along the edge, from
the south end of the west edge and from the west end of the north and
south edges.

=====  =====  ================================================  ==========  ================
Edge   Layer  Ports                                             Pins        Position (um)
=====  =====  ================================================  ==========  ================
west   M4     ``fill_tdata``, ``fill_credit0..3``               320         103.26 to 134.17
west   M4     ``fill_tvalid``, ``fill_tlast``, ``fill_tready``  3           133.88 to 134.08
west   M4     ``scan_en``, ``scan_mode``, ``scan_in``,          40          200.70 to 204.83
              ``scan_out``
north  M5     ``reg_*``, ``reg_clk``, ``reg_rst_n``,            82          1.79 to 9.56
              ``core_rst_n``
north  M5     ``core_clk``                                      1           232.38
south  M5     channel 2 (``req2_*``, ``wgt2_*``)                280         80.51 to 187.64
south  M5     channel 0 (``req0_*``, ``wgt0_*``)                280         112.96 to 220.09
south  M5     channel 3 (``req3_*``, ``wgt3_*``)                280         274.91 to 382.04
south  M5     channel 1 (``req1_*``, ``wgt1_*``)                280         307.36 to 414.49
=====  =====  ================================================  ==========  ================

The fill zone starts 1 um above the staging macros, and the scan zone
1 um above the directory, so the 2.16 um gap between the staging macros
moved both zones up by about 2.1 um against T8. Each channel has its
request pins at its west end and its weight pins east of them. Channels 2
and 0, and 3 and 1, overlap along the edge, since the north slices stand
32.4 um west of the south ones.

The slices stand in R0 at these origins (T11 database):

============  ========  ================
Instance      Place     Origin (um)
============  ========  ================
``u_slice0``  SW        74.736, 6.48
``u_slice1``  SE        269.136, 6.48
``u_slice2``  NW        42.336, 123.12
``u_slice3``  NE        236.736, 123.12
============  ========  ================

Clocks
------

The two clocks are asynchronous to each other. The insertion delays below
are the clock tree paths of the top's Liberty views (rise, earliest and
latest register). Those views were last written from T6, so these two
columns are T6's. The top's port delays count from one reference register
per clock, the one whose arrival lies nearest the mean of the top's flops,
as the sign-off's ``at_mean_arrival`` picks it. Its arrival in T11's
sign-off timing is in the last column. The clocks check of T11's final
sign-off also measures the mean at the port registers, and those figures
are not carried into this table.

============  ======  =====  =============================  ======================
Clock         Period  Pin    Insertion, earliest to latest  Reference register
                             (SS / TT / FF, ps), T6 views   (SS / TT / FF, ps), T11
============  ======  =====  =============================  ======================
``core_clk``  889 ps  north  283-736 / 212-574 / 172-485    615.0 / 472.4 / 390.5
``reg_clk``   5 ns    north  121-135 / 93-104 / 76-85       157.1 / 116.9 / 94.3
============  ======  =====  =============================  ======================

Flat timing on T11 and S8 found the rising ``core_clk`` at the top's own
4,562 flops between 546.8 and 736.1 ps at SS and between 342.1 and 477.6
ps at FF, and at the slices' registers between 534.6 and 701.4 ps at SS
and between 321.9 and 478.6 ps at FF. Flat timing does not run the
typical corner.

In scan shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized by two flops in its own domain and applied synchronously
everywhere else, so its clock must run during reset. The pin is timed as a
bound of one core period to its synchronizer, with a 310 ps input delay.
In T11's sign-off that bound left 438.2 ps of setup slack for
``core_rst_n`` and 466.1 ps for ``reg_rst_n`` at SS.

================  ============================  =====================================
Reset             Minimum length                Clears
================  ============================  =====================================
``core_rst_n``    32 ``core_clk`` cycles        everything on ``core_clk``
``reg_rst_n``     8 ``reg_clk`` cycles          the register front end on ``reg_clk``
================  ============================  =====================================

Either reset may be asserted alone, with the other domain running.
``interface.rst`` says what the ports show meanwhile. In scan shift both
pins must be held high.

Port timing
-----------

Budgets at the pins, as the top's SDCs give them (``flow/wbuf/wbuf.sdc``
and ``wbuf_shift.sdc``). Every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output carries 10 fF. The delays count from the clock arrival at
the reference register (table above). Counted from the clock edge at the
block's clock pin instead, an input's delay grows by that arrival and an
output's shrinks by it.

=====  ====================================  ========  =====  =====  ===========
Edge   Ports                                 Clock     In     Out    Mode
=====  ====================================  ========  =====  =====  ===========
west   ``fill_tdata``, ``fill_tvalid``,      core_clk  400           func
       ``fill_tlast``
west   ``fill_tready``, ``fill_credit*``     core_clk         400    func
south  ``req*_valid``, ``req*_op``,          core_clk  310           func
       ``req*_slot``, ``req*_row``
south  ``req*_ready``, ``wgt*``              core_clk         310    func
north  ``reg_req``, ``reg_write``,           reg_clk   2500          func
       ``reg_addr``, ``reg_wdata``
north  ``reg_ack``, ``reg_rdata``            reg_clk          2500   func
north  ``core_rst_n``                        core_clk  310           func
north  ``reg_rst_n``                         reg_clk   310           func
west   ``scan_en``, ``scan_mode``            core_clk  310           func, held 0
west   ``scan_in[0]``, ``scan_out[0]``       reg_clk   310    310    func
west   other ``scan_in``, ``scan_out``       core_clk  310    310    func
all    every port but the clocks             both      3000   3000   shift
=====  ====================================  ========  =====  =====  ===========

All delays are in ps and are maximum delays. The minimum delays are 0. In
shift, ``scan_en``, ``scan_mode``, ``core_rst_n`` and ``reg_rst_n`` are
held at 1. In func the setup checks of the scan ports are false paths,
because the chains carry data in shift only, and their hold checks stay.

T11's sign-off measured these figures at the outputs, with the slices
timed by their S8 abstracts. Inputs are judged together with the paths
inside the top, whose worst setup slack was +1.4 ps at SS and worst hold
slack +7.3 ps at FF, so every slack check passed.

==========================  ===================  ===================  ===================
Output check, mode func     SS                   TT                   FF
==========================  ===================  ===================  ===================
Setup, worst port           44.0 ps              128.5 ps             178.8 ps
                            (``scan_out[10]``)   (``scan_out[10]``)   (``scan_out[10]``)
Hold, worst port            135.9 ps             88.6 ps              60.6 ps
                            (``wgt1_valid``)     (``wgt1_valid``)     (``wgt1_valid``)
==========================  ===================  ===================  ===================

The worst output of each check leaves ``u_slice1``. In mode shift the
outputs meet setup by at least 6.46 ns, and hold as in func.

Power
-----

The chip feeds the block at the cluster's bump grid. Each rail has its
bumps on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um from the block's
origin and VSS 25 um further east, each with a 16 um pad. Under the pads
run the block's M9 straps, which are the supply pins of its LEF.

=====  ==========  ==========  =========  ====================================
Layer  Direction   Width (um)  Pitch      First strap, lower or left edge (um)
=====  ==========  ==========  =========  ====================================
M9     vertical    1.6         5.4        VDD at x = 4.9, VSS at x = 2.2
M8     horizontal  1.6         5.4        VDD at y = 5.17, VSS at y = 2.47
M7     vertical    0.544       5.4        VDD at x = 2.368, VSS at x = 1.728
M6     horizontal  0.288       4.32       VDD at y = 2.748, VSS at y = 2.364
=====  ==========  ==========  =========  ====================================

The pitch is that of each net, so straps of the two nets alternate. The
positions are from the T11 database. Each layer crosses the one below it,
down to the top's M5 straps and the slices' M5 supply pins. The M8 and M9
straps cover the whole outline, the keep-out included, while M6 and M7
stop at the keep-out's edge. The chip must not put signal routing on M8 or
M9 over the block, and it needs no straps of its own there.

Static drop from the sign-off runs of each level. Current is the power at
TT over 0.7 V, and positions are in um from the block's origin.

==========  =====  ========  ========  ==============================  =====  =====
Level       Rail   Power     Current   Worst drop                      Limit  Run
==========  =====  ========  ========  ==============================  =====  =====
``wbuf``    VDD    290.5 mW  415 mA    9.31 mV (1.33%), in             2%     T11
                                       ``u_slice1`` at (361.2, 58.9)
``wbuf``    VSS    290.5 mW  415 mA    11.4 mV (1.63%), in             2%     T11
                                       ``u_slice1`` at (361.0, 58.9)
slice       VDD    65.8 mW   94 mA     4.50 mV (0.64%), at the         1%     S8
                                       block table macro
slice       VSS    65.8 mW   94 mA     4.89 mV (0.70%), at the         1%     S8
                                       block table macro
==========  =====  ========  ========  ==============================  =====  =====

The top's run was fed at the bumps, and its drop is that to the slices'
pins. The top's power is 290.46 mW in T11's final sign-off, as
in the sign-off of its Vt swap database. The top's power
includes each slice at its own run's 65.79 mW. The slice's run was fed
where the top's M6 straps cross its M5 straps, at 1,403 points a rail
(``plan.rst``, Power). Because the drops of the two levels add, the worst
rail comes to 2.33% (VSS) against the specification's 3%. All these
figures rest on the specification's SRAM powers and are estimates.

Keep-out
--------

The cluster's thermal and process monitor gets the block's north-east
corner, 30 x 30 um with a 2 um halo. The block keeps x = 421.06 to 453.06
um and y = 196.15 to 228.15 um free of cells and of every shape on M1 to
M7, and only its M8 and M9 mesh with their vias crosses it. In T11's
final database and DEF the corner holds a placement blockage and an
obstruction on each of M1 to M7, no cell and no signal wire. The block's
LEF shows the corner free on every layer below M8: its abstract script
cuts the corner out of the obstructions that ``write_abstract_lef`` lays
over the whole outline, and stops if any of M1 to M7 has none to cut.

Two instances
-------------

The two instances are the same GDS, LEF and Liberty views. Each needs its
west edge open for the 323 fill and credit pins and the 40 scan pins, its
south edge against its MAC array, and routing room at the north-west
corner for the register port. The east edge has no signal pins. Every run
used R0, and how close two instances may stand was not checked.
Mirroring changes where the bump grid falls on the M9 straps, so the IR
figures above hold for R0 alone. Each instance has its own scan ports,
register port, clocks and resets, and the two share nothing inside the
block.

Scan
----

Scan shift runs at 100 MHz in mode ``shift``. With ``scan_mode`` high the
reset synchronizers are bypassed and every clock gate is open, and with
``scan_en`` high every scanned flop shifts. Both reset pins stay high while
the chains shift. Every flop is on a chain except the first stage of each
synchronizer. Lengths are from the scan lists of T11 and S8, which the
flow writes when it stitches the chains after placement.

==============================  ========  ========  ===============  ==========
Chain                           Clock     Flops     Inverts data     Ports
==============================  ========  ========  ===============  ==========
top 0                           reg_clk   53        yes              ``scan_in[0]``, ``scan_out[0]``
top 1, 2                        core_clk  2,280     no               ``[1]``, ``[2]``
slice k, chains 0 to 2          core_clk  875       yes              ``[3+4k]`` to ``[5+4k]``
slice k, chain 3                core_clk  876       no               ``[6+4k]``
==============================  ========  ========  ===============  ==========

That is 19 chains and 18,617 flops. The longest chain takes 2,280 shift
cycles, 22.8 us per load at 100 MHz. ``make scan-sim`` shifted every chain
of both routed levels on S8 and T11, each with the listed length and
inversion, and failed as it must on its case with a skipped flop. The
simulation has no delays.

Views
-----

``make views`` writes the hand-off views into ``build/views/``. It builds
both levels to their final databases first, so it runs from a clean
checkout and takes hours. Nothing in that folder is committed.
The folder was made from S8 and T11 by the recipes of ``make
top-abstract`` and ``make views`` in the working build. Its Liberty views
predate the derates below. Views with the derates and the min views were
written from the same databases into a separate build folder
(``runs/abstract_derates.rst``). A release run of
``make signoff`` from a clean checkout was still building the top when
these notes were written.

========================================  =============================================================
File                                      Content and how it is made
========================================  =============================================================
``wbuf.gds``                              the top's final stage, which merges the slice's layout in,
                                          placed four times (``flow/common/gds.sh``). The SRAMs are
                                          empty cells, because the kit has abstract views of them only
``wbuf_slice.gds``                        the slice's final stage
``wbuf.lef``, ``wbuf_slice.lef``          abstracts, ``write_abstract_lef -bloat_occupied_layers`` in
                                          each level's ``abstract.tcl``. The top's supply pins are its
                                          M9 straps, the slice's its M5 straps
``wbuf_slow.lib``, ``wbuf_typical.lib``,  the top's timing views, ``flow/wbuf/abstract.tcl``, one
``wbuf_fast.lib``                         corner per session, with the slices by their own views
``wbuf_slow_min.lib`` and so on           the top's min views, with the output arcs of the shortest
                                          paths, read with ``read_liberty -min``
``wbuf_slice_slow.lib``,                  the slice's timing views and min views,
``wbuf_slice_slow_min.lib`` and so on     ``flow/wbuf_slice/abstract.tcl``
``wbuf.v``, ``wbuf_slice.v``              each level's final netlist with taps, fillers and decaps,
                                          for LVS
``wbuf_timing.v``,                        the same without those cells, for timing
``wbuf_slice_timing.v``                   (``scripts/timing_netlist.tcl``)
``wbuf.spef``, ``wbuf_slice.spef``        each level's final extraction. The top's stops at the slice
                                          pins
``wbuf.sdc``, ``wbuf_shift.sdc``,         the constraints of each mode at both levels, as committed.
``wbuf_slice.sdc``,                       They source the sign-off tool's ``sdc.tcl`` for
``wbuf_slice_shift.sdc``                  ``at_mean_arrival``
``wbuf_view.sdc``,                        the functional SDC without ``set_driving_cell``, from which
``wbuf_slice_view.sdc``                   each level's Liberty views were written
``wbuf_slice_budgets.sdc``,               the slice's port budgets in each mode, written by
``wbuf_slice_shift_budgets.sdc``          ``scripts/slice_budgets.py`` from ``signoff/wbuf_slice.toml``
========================================  =============================================================

The views are written from an SDC without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc. Each corner has a session of its own, since with several
corners loaded the fast view would get the slow clock-to-output.

The views carry the OCV derates of each level's SDC. ``write_timing_model``
leaves them out, so each input's setup and hold constraint is raised by
what the derates take from its worst path. The output arcs stay without
derates, because the chip derates them as it derates any cell. Each corner
also has a min view whose clock-to-output arcs come from the shortest
paths. The chip should read it for hold, with ``read_liberty -min`` in
OpenSTA or as the min library elsewhere. With the main view alone, output
hold reads up to 25.5 ps too much slack at SS.

``make check-abstract`` compares each level's views with the full level
at every port. On the T11 and S8 views every corner agrees within 2.7 ps
(``runs/abstract_derates.rst``), where the views before the derates were
carried read up to 42.5 ps more input slack. Note that the comparison uses
the same full-level timing that the corrections come from. The views also
assume an ideal edge at each input, so a slow slew from the chip is not
counted inside the block.

Slice budgets
-------------

The top gives each slice port a budget, which the slice's SDC applies and
which ``signoff/wbuf_slice.toml`` holds as its limits. They are derived in
``plan.rst``. ``make flat-timing`` times both levels flat with their
extracted parasitics and measures each port in each of the four contexts.
The tables give the margin, budget less measured, in ps, from the T11 and
S8 final databases (``build/flat_timing/MODE/CORNER/summary.txt``).

In mode func:

=====================  ===  ======  =============  ===============  =============  ==============
Slice ports            Dir  Budget  ``u_slice0``   ``u_slice1``     ``u_slice2``   ``u_slice3``
                                    SS / FF        SS / FF          SS / FF        SS / FF
=====================  ===  ======  =============  ===============  =============  ==============
``req_*``              in   450     -4.7 / 92.5    63.5 / 99.4      -37.6 / 44.6   -91.6 / -24.0
``wgt_*``,             out  490     162.9 / 145.5  177.1 / 179.5    51.5 / 81.3    69.3 / 114.8
``req_ready``
``fill_*``             in   400     51.7 / 246.5   -264.8 / 1.0     91.4 / 250.5   1.2 / 171.5
``fill_ready``,        out  600     196.6 / 340.5  -10.2 / 193.5    234.2 / 382.8  -4.4 / 209.9
``free_*``, ``error``
``core_rst_n``         in   444     183.3 / 327.3  3.0 / 155.0      279.4 / 371.7  120.0 / 251.5
``scan_in``,           i/o  444     false path     false path       false path     false path
``scan_out``
``scan_en``,           in   444     held at 0      held at 0        held at 0      held at 0
``scan_mode``
=====================  ===  ======  =============  ===============  =============  ==============

The worst context for the budgets is ``u_slice1`` (SE) at SS, whose
``fill_data[213]`` is 264.8 ps over its budget, and ``u_slice3`` at FF,
whose ``req_slot[0]`` is 24.0 ps over. The requests miss their budget in
three contexts at SS, by up to 91.6 ps in ``u_slice3``, and ``fill_ready``
by 10.2 ps in ``u_slice1`` and 4.4 ps in ``u_slice3``. The RTL now
registers the requests at the south pins and the east slices' fill beside
those slices (``plan.rst``, Budgets), but these figures are T11's, without
the stages. The flat run had a worst setup slack of
-29.5 ps (TNS -1,188.7 ps, in ``u_slice3``) and a worst hold slack of
+17.9 ps at SS, and +172.7 ps of setup and +5.3 ps of hold at FF. The
slices' registers see the clock from 17.4 ps before to 11.8 ps after the
top's reference register at SS, and from 18.6 ps before to 35.8 ps after
it at FF.

Flat timing holds two exceptions of its own. In func the scan paths
through the slices' scan ports are false paths, for the reason that the
top's SDC gives. In shift the clock gates' SE pins are left free of
``scan_mode``'s constant, because the timer passes no clock edge through a
gate whose SE is held at 1, and the registers behind the gates would
otherwise go untimed.

In mode shift every slice port has 4 ns outside it, and the top's pins
3 ns:

=====================  ===  ======  ===============  ===============  ===============  ===============
Slice ports            Dir  Budget  ``u_slice0``     ``u_slice1``     ``u_slice2``     ``u_slice3``
                                    SS / FF          SS / FF          SS / FF          SS / FF
=====================  ===  ======  ===============  ===============  ===============  ===============
``req_*``              in   4000    862.3 / 954.7    930.5 / 961.6    829.5 / 906.8    775.4 / 838.1
``wgt_*``,             out  4000    975.9 / 963.4    990.1 / 997.4    864.5 / 899.2    882.3 / 932.7
``req_ready``
``fill_*``             in   4000    3651.7 / 3846.5  3335.2 / 3601.0  3691.4 / 3850.5  3601.2 / 3771.5
``fill_ready``,        out  4000    3596.6 / 3740.5  3389.8 / 3593.5  3634.2 / 3782.8  3395.6 / 3609.9
``free_*``, ``error``
``core_rst_n``         in   4000    held at 1        held at 1        held at 1        held at 1
``scan_in``,           in   4000    578.2 / 773.3    468.6 / 674.3    890.7 / 947.5    574.6 / 724.3
``scan_en``,
``scan_mode``
``scan_out``           out  4000    824.6 / 860.6    707.2 / 765.0    954.1 / 957.6    735.7 / 814.4
=====================  ===  ======  ===============  ===============  ===============  ===============

Flat timing passes in shift at both corners. The least margin is 468.6 ps,
at ``scan_mode`` of ``u_slice1`` at SS. The worst setup slack in shift was
+684.4 ps at SS and +792.6 ps at FF, and the worst hold slack +17.9 ps and
+5.3 ps.

The same runs also timed the top with the slices on their S8 abstracts,
as the top's sign-off does. At SS the abstract read a worst setup slack of
+1.3 ps against -29.5 ps flat, and up to 73.6 ps more setup slack at a
slice input (``u_slice2`` ``fill_data[135]``). At FF it read +5.6 ps of
hold against +5.3 ps flat. The top's sign-off therefore reads the paths
across the slice boundary as better than they are.

Estimates
---------

The SRAMs (``fakeram_256x64``, ``fakeram7_64x256``, ``fakeram7_64x28``,
``fakeram7_256x32``) have one typical timing view, which serves every
corner with 10% OCV, and their powers are the specification's. So every
timing figure through an SRAM, every power and current above and every
drop figure is an estimate. That includes the SRAM arcs inside both
levels' Liberty views.

Open items
----------

Neither level has an open item in its sign-off on release 1.1, nor on
S12h and T22h, nor on S14 and T25 (``runs/s14_t25_clean.rst``), which
read SIGNOFF PASS from a clean build; ``signoff/pending`` holds no row.
On S13 and T24 the top's ``rtl`` check failed, under a ``tool:`` row
since removed. The other items below lie outside the sign-off command;
each is in the README's known weaknesses.

==========================  =====================================================
Item                        State
==========================  =====================================================
thin margins                slice setup +2.9 ps at SS (S12h); top hold
                            6.3 ps at FF and port skew 42.4 ps of
                            44.45 ps (T22h); flat timing's hold in func at FF
                            +5.8 ps
T22h layout history         built incrementally in one checkout over three
                            ``make`` runs (placement from T21); release
                            1.2 is not signed off (README, Release 1.2)
budget reference register   the flow's ECO stages read the SPEF before the
                            SDC but load both corners; only the last stage's
                            setup pass at SS and hold passes at FF and TT
                            choose sign-off's register
rtl check after placement   ``rtl`` passes on T25 and fails on T24, where
                            it finds no partner for 21 RTL registers and
                            passes with eight SI pins cut, which
                            ``scan_en`` at 0 holds off; its result follows
                            the scan chains' order (README, known
                            weaknesses)
slice input budgets         the top's flow judges them by an estimate at
                            the slice pin in its setup pass at SS, 9 to 28 ps
                            under flat timing's figure on T23; flat timing on
                            S13 and T24 meets every budget (least margin
                            25.3 ps)
clock nets over the slew    the ECO rounds leave clock nets to the clock
limit                       tree stage, which keeps every hop under 120 um
repeatability               the slice's clock tree stage gives one of several
                            results from the same inputs (``optimize_mirroring``
                            inside the session); a new ``make signoff`` can end
                            a few ps from release 1.1's figures
slice min view              the top's flow and sign-off time the slices by
                            their longest clock-to-output arcs; flat timing,
                            which reads the slices' netlists, passes hold in
                            every context
input edges in the views    a view's input constraint assumes an ideal edge;
                            flat timing covers the slews that the top delivers
==========================  =====================================================
