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
``plan.rst``. Every figure below names the run that gave it. Most were
read on S7 for the slice and T8 for the top. The build was since made
again on another machine as S8 and T9 (``runs/s8_t9_rebuild.rst``), whose
figures differ from S7's and T8's (the slice's mean register arrival by
17 ps, for one) and are not yet carried into these tables. The runs
behind the tables are S7 and T8 (``runs/runs.rst`` and
``runs/s7_t8_slew_and_fill_hold.rst``). The top's figures are taken from
T8's final views after detailed routing, before its ECO. That ECO was
still running when these notes were written, and none of its figures
appear here.

The slice reads SIGNOFF PASS on S7, and its sign-off figures are in
``runs/signoff.csv``. The top is not signed off. Its sign-off on T8's
detailed routing went into a folder of its own and was not recorded, so
the top's rows in ``runs/signoff.csv`` still hold T6's figures. That run
read SIGNOFF FAIL. Slack, electrical limits, clocks and routing were open.
The checks that failed were the record check, because the recorded
figures are T6's, and the pending rows for IR drop, DRC, LVS and levels,
because those checks now pass. Those rows have since been removed. The
open items are listed at the end.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left, and every run
placed it in orientation R0. Signal pins lie on the die edge, on M4 along
the west edge and on M5 along the north and south edges. The east edge has
no signal pins.

================  =====================  ================================
Level             Outline (um)           Source
================  =====================  ================================
``wbuf``          453.06 x 228.15        T8 database
``wbuf_slice``    183.924 x 104.76       S7 database
================  =====================  ================================

Pins of the top, from the T8 database. Positions run along the edge, from
the south end of the west edge and from the west end of the north and
south edges.

=====  =====  ================================================  ==========  ================
Edge   Layer  Ports                                             Pins        Position (um)
=====  =====  ================================================  ==========  ================
west   M4     ``fill_tdata``, ``fill_credit0..3``               320         101.15 to 132.06
west   M4     ``fill_tvalid``, ``fill_tlast``, ``fill_tready``  3           131.77 to 131.96
west   M4     ``scan_en``, ``scan_mode``, ``scan_in``,          40          198.59 to 202.72
              ``scan_out``
north  M5     ``reg_*``, ``reg_clk``, ``reg_rst_n``,            82          1.79 to 9.56
              ``core_rst_n``
north  M5     ``core_clk``                                      1           232.38
south  M5     channel 2 (``req2_*``, ``wgt2_*``)                280         80.51 to 187.64
south  M5     channel 0 (``req0_*``, ``wgt0_*``)                280         112.96 to 220.09
south  M5     channel 3 (``req3_*``, ``wgt3_*``)                280         274.91 to 382.04
south  M5     channel 1 (``req1_*``, ``wgt1_*``)                280         307.36 to 414.49
=====  =====  ================================================  ==========  ================

Each channel has its request pins at its west end and its weight pins
east of them. Channels 2 and 0, and 3 and 1, overlap along the edge, since
the north slices stand 32.4 um west of the south ones.

The slices stand in R0 at these origins (T8 database):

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
latest register). Those views were last written from T6 and have not been
written from T8, so these two columns are T6's. The top's port budgets
count from the mean clock arrival at its port registers, which T8's
sign-off measured.

============  ======  =====  =============================  ======================
Clock         Period  Pin    Insertion, earliest to latest  Mean at port registers
                             (SS / TT / FF, ps), T6 views   (SS / TT / FF, ps), T8
============  ======  =====  =============================  ======================
``core_clk``  889 ps  north  283-736 / 212-574 / 172-485    634.5 / 490.3 / 407.1
``reg_clk``   5 ns    north  121-135 / 93-104 / 76-85       153.2 / 113.8 / 91.6
============  ======  =====  =============================  ======================

Flat timing on T8 and S7 found the rising ``core_clk`` at the top's own
4,562 flops between 566.4 and 715.9 ps at SS and between 358.2 and 470.6
ps at FF, and at the slices' registers between 522.4 and 671.4 ps at SS
and between 318.7 and 451.3 ps at FF. Flat timing does not run the
typical corner.

In scan shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized by two flops in its own domain and applied synchronously
everywhere else, so its clock must run during reset. The pin is timed as a
bound of one core period to its synchronizer, with a 310 ps input delay.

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
and every output carries 10 fF. The delays count from the mean clock
arrival at the top's port registers (table above), as the sign-off's
``at_mean_arrival`` sets them. Counted from the clock edge at the block's
clock pin instead, an input's delay grows by that mean and an output's
shrinks by it.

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
held at 1.

Sign-off of T8 on detailed routing measured these figures at the outputs,
with the slices timed by their S7 abstracts. Inputs are judged together
with the paths inside the top, whose worst is listed in the open items.

==========================  ===================  ===================  ==================
Output check, mode func     SS                   TT                   FF
==========================  ===================  ===================  ==================
Setup, worst port           64.4 ps              170.8 ps             234.7 ps
                            (``scan_out[9]``)    (``scan_out[9]``)    (``scan_out[10]``)
Hold, worst port            98.1 ps              59.4 ps              34.5 ps
                            (``wgt1_data[28]``)  (``wgt1_data[28]``)  (``wgt1_valid``)
==========================  ===================  ===================  ==================

The worst output of each check leaves ``u_slice1``. In mode shift the
outputs meet setup by at least 6.48 ns, and hold as in func.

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
positions are from the T8 database. Each layer crosses the one below it,
down to the top's M5 straps and the slices' M5 supply pins. The M8 and M9
straps cover the whole outline, the keep-out included, while M6 and M7
stop at the keep-out's edge. The chip must not put signal
routing on M8 or M9 over the block, and it needs no straps of its own
there.

Static drop from the sign-off runs of each level. Current is the power at
TT over 0.7 V, and positions are in um from the block's origin.

==========  =====  ========  ========  ==============================  =====  =====
Level       Rail   Power     Current   Worst drop                      Limit  Run
==========  =====  ========  ========  ==============================  =====  =====
``wbuf``    VDD    290.4 mW  415 mA    9.31 mV (1.33%), in             2%     T8
                                       ``u_slice1`` at (361.2, 58.9)
``wbuf``    VSS    290.4 mW  415 mA    11.4 mV (1.63%), in             2%     T8
                                       ``u_slice1`` at (361.0, 58.9)
slice       VDD    65.8 mW   94 mA     4.50 mV (0.64%), at the         1%     S7
                                       block table macro
slice       VSS    65.8 mW   94 mA     4.89 mV (0.70%), at the         1%     S7
                                       block table macro
==========  =====  ========  ========  ==============================  =====  =====

The top's run was fed at the bumps, and its drop is that to the slices'
pins. The top's power includes each slice at its own run's 65.78 mW. The
slice's run was fed where the top's M6 straps cross its M5 straps, at
1,403 points a rail (``plan.rst``, Power). Because the drops of the two
levels add, the worst rail comes to 2.33% (VSS) against the
specification's 3%. All these figures rest on the specification's SRAM
powers and are estimates.

Keep-out
--------

The cluster's thermal and process monitor gets the block's north-east
corner, 30 x 30 um with a 2 um halo. The block keeps x = 421.06 to 453.06
um and y = 196.15 to 228.15 um free of cells and of every shape on M1 to
M7, and only its M8 and M9 mesh with their vias crosses it. The block's
LEF does not show the corner as free, because its obstructions cover each
layer over the whole outline, so the chip's tools need the corner cut out
of them before they place the monitor there (see the open items).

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
synchronizer. Lengths are from the scan lists of T8 and of the slice's
placement in S6, which S7 keeps.

==============================  ========  ========  ===============  ==========
Chain                           Clock     Flops     Inverts data     Ports
==============================  ========  ========  ===============  ==========
top 0                           reg_clk   53        yes              ``scan_in[0]``, ``scan_out[0]``
top 1, 2                        core_clk  2,280     no               ``[1]``, ``[2]``
slice k, chains 0 to 2          core_clk  875       yes              ``[3+4k]`` to ``[5+4k]``
slice k, chain 3                core_clk  876       no               ``[6+4k]``
==============================  ========  ========  ===============  ==========

That is 19 chains and 18,617 flops. The longest chain takes 2,280 shift
cycles, 22.8 us per load at 100 MHz. ``make scan-sim`` last shifted every
chain of both routed levels on S4 and T6, and it has not been run on S7
and T8.

Views
-----

``make views`` writes the hand-off views into ``build/views/``. It builds
both levels to their final databases first, so it runs from a clean
checkout and takes hours. Nothing in that folder is committed. The folder
was last made from T6 and S4 (``runs/views_top_abstract.rst``) and has not
been made from T8. The slice's abstract in the build, which T8 and flat
timing read, was written again from S7.

========================================  =============================================================
File                                      Content and how it is made
========================================  =============================================================
``wbuf.gds``                              the top's layout with the slice's layout merged in, placed
                                          four times (``flow/common/gds.sh``). The SRAMs are empty
                                          cells, because the kit has abstract views of them only
``wbuf_slice.gds``                        the slice's layout
``wbuf.lef``, ``wbuf_slice.lef``          abstracts, ``write_abstract_lef -bloat_occupied_layers``.
                                          The top's supply pins are its M9 straps, the slice's its
                                          M5 straps
``wbuf_slow.lib``, ``wbuf_typical.lib``,  the top's timing views, ``flow/wbuf/abstract.tcl``, one
``wbuf_fast.lib``                         corner per session, with the slices by their own views
``wbuf_slice_slow.lib`` and so on         the slice's timing views, ``flow/wbuf_slice/abstract.tcl``
``wbuf.v``, ``wbuf_slice.v``              final netlists with taps, fillers and decaps, for LVS
``wbuf_timing.v``,                        the same without those cells, for timing
``wbuf_slice_timing.v``                   (``scripts/timing_netlist.tcl``)
``wbuf.spef``, ``wbuf_slice.spef``        extracted parasitics of each level. The top's stops at the
                                          slice pins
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

How far the top's Liberty views can be trusted is measured by ``make
check-abstract``, last run on the T6 views (``runs/views_top_abstract.rst``). They hold no OCV, so in
a chip session with the 5% derates the inputs' setup and hold constraints
read too much slack. The output views have one clock-to-output arc per
port, the longest, so output hold also reads too much slack. Until this is
solved the chip should keep these margins at the block's pins (T6):

=======  ========================  ====================
Corner   Input setup and hold      Output hold
=======  ========================  ====================
SS       52.2 ps                   22.1 ps
TT       39.5 ps                   15.4 ps
FF       31.6 ps                   11.3 ps
=======  ========================  ====================

Output setup agrees within 1.7 ps at every corner.

Slice budgets
-------------

The top gives each slice port a budget, which the slice's SDC applies and
which ``signoff/wbuf_slice.toml`` holds as its limits. They are derived in
``plan.rst``. ``make flat-timing`` times both levels flat with their
extracted parasitics and measures each port in each of the four contexts.
The table gives the margin, budget less measured, in ps, from its run in
mode func on S7 and on T8 before its ECO
(``build/flat_timing/func/slow`` and ``func/fast``).

=====================  ===  ======  =============  ===============  =============  ==============
Slice ports            Dir  Budget  ``u_slice0``   ``u_slice1``     ``u_slice2``   ``u_slice3``
                                    SS / FF        SS / FF          SS / FF        SS / FF
=====================  ===  ======  =============  ===============  =============  ==============
``req_*``              in   450     -45.1 / 56.3   15.8 / 57.1      -87.8 / -1.3   -132.6 / -60.2
``wgt_*``,             out  490     202.4 / 181.6  224.8 / 221.9    88.2 / 113.2   107.3 / 147.5
``req_ready``
``fill_*``             in   400     27.3 / 217.1   -271.9 / -64.0   12.1 / 195.4   -12.3 / 122.2
``fill_ready``,        out  600     231.0 / 359.6  93.2 / 246.7     266.7 / 412.7  20.5 / 251.3
``free_*``, ``error``
``core_rst_n``         in   444     161.0 / 287.6  -28.3 / 111.5    210.9 / 312.8  98.0 / 216.1
``scan_in``            in   444     -41.8 / 18.7   -280.0 / -165.3  5.6 / 63.2     -46.2 / -4.2
``scan_out``           out  444     14.1 / 40.1    -168.1 / -82.2   137.4 / 129.1  -95.3 / -24.1
``scan_en``,           in   444     held at 0      held at 0        held at 0      held at 0
``scan_mode``
=====================  ===  ======  =============  ===============  =============  ==============

The worst context is ``u_slice1`` (SE) at both corners, at ``scan_in[0]``
(280.0 ps over at SS, 165.3 ps at FF), and its ``fill_data[207]`` is
271.9 ps over at SS. The requests miss their budget in three contexts at
SS, by up to 132.6 ps in ``u_slice3``, and in the north contexts at FF. The fill data into
``u_slice1`` was to be cured by a register stage for the east slices, which
has not been built. The flat run had a worst setup slack of -86.0 ps (TNS
-5,904.7 ps, in ``u_slice1``) and a worst hold slack of +5.0 ps at SS, and
+127.4 ps of setup and -7.5 ps of hold at FF. That hold miss is the path
from ``u_slice2``'s ``error`` output into the top. The slices' registers
see the clock 26 to 54 ps before the top's reference register at SS, and
from 0.8 ps after to 50.5 ps before it at FF.

Flat timing in mode shift was started on T8 and S7 but did not finish, so
the table gives no shift margins.

The same runs also timed the top with the slices on their S7 abstracts,
as the top's sign-off does. At SS the abstract read a worst setup slack of
-48.6 ps against -86.0 ps flat, and up to 128.1 ps more setup slack at a
slice input (``u_slice3`` ``req_op[1]``). At FF it read -3.7 ps of hold
against -7.5 ps flat. The top's sign-off therefore reads the paths across
the slice boundary as better than they are.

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

The slice has no open item. The first six items below stand in
``signoff/pending`` with their figures, and the last two do not. The
top's figures are from T8's detailed routing, before the ECO that was
running when these notes were written.

==========================  =====================================================
Item                        State
==========================  =====================================================
top setup and hold          -48.6 ps setup at SS, 37 endpoints, worst
                            ``req3_op[1]`` into ``u_slice3``. -3.7 ps hold at FF,
                            9 endpoints at scan inputs in ``u_stage1`` (T8)
top slew                    85 pins over the 0.32 ns limit at SS (59 at TT, 102
                            at FF), worst 0.4275 ns at ``_24827_/A`` (T8)
top clock slew              95.3 ps against 60 ps at TT, at
                            ``u_ingress.slice_fill_valid[3]`` (T8)
top routing                 one M4 spacing marker between the macro of
                            ``u_stage0`` and ``u_stage1.read_data[0]`` after ten
                            passes (T8)
flat timing                 fails in func at both corners, with -86.0 ps of setup
                            at SS in ``u_slice1`` and -7.5 ps of hold at FF.
                            ``fill_data[207]`` and ``scan_in[0]`` of ``u_slice1``
                            are 271.9 and 280.0 ps over their budgets, and the
                            requests 45.1 to 132.6 ps over in three contexts
                            (S7, T8)
abstract check              the top's Liberty views read up to 52.2 ps more slack
                            than the full top (T6, S4)
keep-out in the LEF         the top's LEF obstructs the keep-out on every layer,
                            which no check covers
hand-off views              last made from T6 and S4, and not made from S7 and T8
==========================  =====================================================
