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
``plan.rst``. Every figure below names the run that gave it. The last full
runs are S4 for the slice and T6 for the top (``runs/runs.rst``), and the
sign-off figures of both are in ``runs/signoff.csv``. Neither level is
signed off yet; the open items are listed at the end.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left, and it was
signed off in orientation R0. Signal pins lie on the die edge, on M4 along
the west edge and on M5 along the north and south edges. The east edge has
no signal pins.

================  =====================  ================================
Level             Outline (um)           Source
================  =====================  ================================
``wbuf``          453.06 x 228.15        T6 database
``wbuf_slice``    183.924 x 104.76       S4 database
================  =====================  ================================

Pins of the top, from the T6 database. Positions run along the edge, from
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

The slices stand in R0 at these origins (T6 database):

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
are the clock tree paths of the top's Liberty views, written from T6 (rise,
earliest and latest register). The top's port budgets count from the mean
clock arrival at its port registers, which sign-off measured on T6.

============  ======  =====  =============================  ======================
Clock         Period  Pin    Insertion, earliest to latest  Mean at port registers
                             (SS / TT / FF, ps)             (SS / TT / FF, ps)
============  ======  =====  =============================  ======================
``core_clk``  889 ps  north  283-736 / 212-574 / 172-485    700.1 / 537.8 / 444.6
``reg_clk``   5 ns    north  121-135 / 93-104 / 76-85       150.5 / 111.8 / 89.9
============  ======  =====  =============================  ======================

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

Sign-off of T6 measured these figures at the outputs. Inputs are judged
together with the paths inside the top, whose worst is listed in the open
items.

==========================  ==================  ==================  ==================
Output check, mode func     SS                  TT                  FF
==========================  ==================  ==================  ==================
Setup, worst port           125.9 ps            216.2 ps            272.7 ps
                            (``scan_out[7]``)
Hold, worst port            29.3 ps             11.0 ps             -2.9 ps, 4 ports
                            (``wgt0_valid``)    (``wgt1_valid``)    (``wgt1_valid``)
==========================  ==================  ==================  ==================

Power
-----

The chip feeds the block at the cluster's bump grid. Each rail has its
bumps on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um from the block's
origin and VSS 25 um further east, each with a 16 um pad. Under the pads
run the block's M9 straps, which are the supply pins of its LEF.

=====  ==========  ==========  =========  ====================================
Layer  Direction   Width (um)  Pitch      First strap, lower or left edge (um)
=====  ==========  ==========  =========  ====================================
M9     vertical    1.6         10.8       VDD at x = 5.4, VSS at x = 2.2
M8     horizontal  1.6         10.8       VDD at y = 5.67, VSS at y = 2.47
M7     vertical    0.288       10.8       VDD at x = 2.24, VSS at x = 1.856
M6     horizontal  0.288       5.4        VDD at y = 1.023, VSS at y = 0.639
=====  ==========  ==========  =========  ====================================

The pitch is that of each net, so straps of the two nets alternate. The
positions are from the T6 database. The floorplan now sets the M6 pitch to
4.32 um, so the next top run will differ there. Each layer crosses the one below it,
down to the top's M5 straps and the slices' M5 supply pins. The mesh covers
the whole outline, the keep-out included. The chip must not put signal
routing on M8 or M9 over the block, and it needs no straps of its own
there.

Static drop with the supply fed at the bump points, from the sign-off runs.
Current is the power at TT over 0.7 V.

==========  =====  ========  ========  =========================  =====  =====
Level       Rail   Power     Current   Worst drop                 Limit  Run
==========  =====  ========  ========  =========================  =====  =====
``wbuf``    VDD    291.5 mW  416 mA    59.4 mV (8.5%), clock      2%     T6
                                       delay chain in the
                                       horizontal channel
``wbuf``    VSS    291.5 mW  416 mA    34.9 mV (5.0%), in         2%     T6
                                       ``u_slice1``
slice       VDD    66.0 mW   94 mA     131 mV (18.7%)             1%     S4
slice       VSS    66.0 mW   94 mA     195 mV (27.8%)             1%     S4
==========  =====  ========  ========  =========================  =====  =====

The top's power includes each slice at its own run's 66.0 mW. The slice's
run was fed at the bumps on its own M5 straps. Its configuration now feeds
it where the top's M6 straps cross those straps (``design_review.rst``,
R13), and no sign-off run has used that yet. All these figures rest on the
specification's SRAM powers and are estimates.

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
corner for the register port. The east edge has no signal pins. Only R0
was signed off, and how close two instances may stand was not checked.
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
synchronizer. Lengths are from the scan lists of T6 and S4.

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
of both routed levels (S4, T6).

Views
-----

``make views`` writes the hand-off views into ``build/views/``. It builds
both levels to their final databases first, so it runs from a clean
checkout and takes hours. Nothing in that folder is committed.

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
check-abstract`` (``runs/views_top_abstract.rst``). They hold no OCV, so in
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
The table gives the margin, budget less measured, in ps, from its run on
S4 and T6.

=====================  ===  ======  =============  ===============  =============  ==============
Slice ports            Dir  Budget  ``u_slice0``   ``u_slice1``     ``u_slice2``   ``u_slice3``
                                    SS / FF        SS / FF          SS / FF        SS / FF
=====================  ===  ======  =============  ===============  =============  ==============
``req_*``              in   450     50.8 / 106.4   40.0 / 76.1      -68.1 / 12.6   -79.7 / -17.0
``wgt_*``,             out  490     190.1 / 172.7  180.3 / 192.3    62.8 / 94.9    85.6 / 132.2
``req_ready``
``fill_*``             in   400     14.8 / 195.3   -261.3 / -40.6   58.9 / 214.1   -63.9 / 86.3
``fill_ready``,        out  600     312.9 / 414.5  93.2 / 245.7     354.8 / 464.3  157.7 / 342.3
``free_*``, ``error``
``core_rst_n``         in   444     75.9 / 230.0   -20.1 / 128.0    143.6 / 272.2  85.5 / 205.9
``scan_in``            in   444     -12.7 / 41.6   -254.4 / -157.8  26.9 / 77.5    -43.6 / -6.1
``scan_out``           out  444     -7.9 / 19.9    -186.2 / -85.7   120.5 / 117.9  -102.6 / -17.7
``scan_en``,           in   444     held at 0      held at 0        held at 0      held at 0
``scan_mode``
=====================  ===  ======  =============  ===============  =============  ==============

The worst context is ``u_slice1`` (SE) at both corners, at ``fill_data``
at SS and at ``scan_in`` at FF. The flat run also had a worst setup slack
of -166.6 ps and a worst hold slack of -77.7 ps at SS, and -38.2 ps of hold
at FF. In shift every slice port has 3 ns each way, which flat timing does
not check.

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

All but the last stand in ``signoff/pending`` with their figures. The
views above carry every one of them.

==========================  =====================================================
Item                        State
==========================  =====================================================
slice setup and hold        -168.4 ps setup into the SRAM write data, -30.3 ps hold
                            at FF (S4)
slice slew                  698 pins over the limit at SS (S4)
slice clocks                port skew 62.0 ps at ``wgt_data[193]``, clock slew
                            159 ps (S4)
slice routing, DRC, LVS     489 routing violations and 16 shorts in the congested
                            middle (S4)
slice IR drop               18.7% and 27.8% against 1% (S4)
top setup and hold          -72.1 ps setup on fill data into ``u_slice1``,
                            -38.2 ps hold at FF (T6)
top slew and clock slew     199 pins over at SS, 81.6 ps clock slew on 4 pins (T6)
top routing, DRC, LVS       687 violations, 233 DRC markers, 59 shorts (T6)
top IR drop                 8.5% and 5.0% against 2% (T6)
levels                      the slice has not passed a whole run of its own
flat timing                 fails at both corners, worst ``u_slice1``
                            ``fill_data[196]`` 261.3 ps over (S4, T6)
abstract check              the top's Liberty views read up to 52.2 ps more slack
                            than the full top (T6)
keep-out in the LEF         the top's LEF obstructs the keep-out on every layer,
                            which no check covers
==========================  =====================================================
