Segovia-WBUF plan
=================

Segovia-WBUF holds the compressed weights of one tensor cluster and
decompresses them as they are read. The DMA streams blocks in from the west
on a 256-bit AXI4-Stream, the top ``wbuf`` steers each block to one of four
slices, and the MAC array reads rows of 32 INT8 weights out of the south
edge, one request channel and one weight output per slice. The chip carries
two of these subsystems, one per cluster. The design is built in ASAP7 for
1.125 GHz (889 ps) at the slow corner, and has two levels: the top ``wbuf``
and the slice ``wbuf_slice``, which is hardened once and placed four times
in the same orientation.

What is seen at the ports and in the registers is in ``interface.rst``. This
page covers the structure, the floorplan, the clocks and the budgets, and
derives the main sizes and margins.

Structure
---------

=====================  =========================================================
Unit                   Job
=====================  =========================================================
``fill_ingress``       stream register, header checks, framing, steering, ``fill_tready``
``staging_buffer``     two instances, 64 beats each, bound to one slice while they hold blocks
``credit_counter``     resident charge and credit of each slice, ``fill_creditN``
``block_directory``    256 x 32 directory with its valid bits in flops
``reg_port``           register crossing, control and status registers
``register_stage``     two-entry stage with a registered ready, one per request
                       channel at the south pins and one at the fill port of
                       each east slice
``wbuf_slice``         four instances, one per channel
=====================  =========================================================

The request stages and the east slices' fill stages were added after the
RTL freeze, because flat timing of S7 and T8 found the request and fill
inputs of the slices over their budgets (see Budgets). Each stage holds two
entries, so that its ready can come from a flop and the port still moves
one transfer per cycle.

Inside the slice the read pipeline counts edges from the slice edge, the
edge at which the slice takes the request from the top's request stage.

====  ==================================================  ======================
Edge  Stage                                               Unit
====  ==================================================  ======================
0     request register                                    ``slice_request``
1     block table and row-offset table read               ``slice_lookup``
2     row offset select, row length, start plus offset    ``slice_lookup``
3     bank addresses, two adjacent words read             ``slice_store``
4     word register                                       ``slice_store``
5     two-word select and byte align to the window        ``slice_align``
6, 7  zero-run classify and count, scatter                ``slice_zrun_decode``
6     bit-plane gather                                    ``slice_plane_decode``
8     row assembly and output register                    ``slice_output``
====  ==================================================  ======================

``slice_fill`` writes headers, table entries and data words, and
``slice_control`` keeps the slot pointers and valid bits, retires frees and
reports the freed charge to the top.

Memories
--------

=========  ===================  =====  ==========================================
Level      Macro                Count  Use
=========  ===================  =====  ==========================================
slice      ``fakeram_256x64``   8      data store, four 128-bit banks of two macros
slice      ``fakeram7_64x256``  1      row-offset table (the header beat of each slot)
slice      ``fakeram7_64x28``   1      block table (start, length, flags)
top        ``fakeram7_64x256``  2      staging buffers
top        ``fakeram7_256x32``  1      block directory
=========  ===================  =====  ==========================================

That is 10 macros in each slice and 3 at the top, 43 in all.

A read touches only the banks that its window needs, and none at all when
the window's bytes already sit in the word register from the cycle before.
Short rows often share a store word, so without that reuse the read would
hold one bank for many cycles and fill words for it would trip the age
guard. A fill write into a bank that the register holds drops the kept
words. Word ``w`` of the
store sits in bank ``w mod 4``, so the two adjacent words that a window
needs always come from two different banks and are read in one cycle, also
across the end of the circular buffer.

Latency
-------

A row that fits the 16-byte window leaves the slice after edge 8 of the
slice's own count. The request stage adds one edge in front of it, and the
weight pins connect to the top's pins through buffers only, so the latency
from the south pins is 9 cycles. A row of ``n`` windows leaves after edge
``8 + n`` from the pins. The longest legal row is 48 bytes, so 3 windows and
11 cycles at a 16-byte window, and 4 windows and 12 cycles at a 12-byte one.
The specification allows 12, so a 12-byte window would now leave no cycle
to spare. Each age-guard hold adds one cycle to the reads behind it, at most
once in nine cycles. Both holds, a fill word waiting for a bank and a table
write waiting for a table, come from fill traffic in the same slice, so
they are contention. A longest row that meets both leaves after 13 cycles.
Without fill traffic in its slice a read never meets either.

Clocks and resets
-----------------

=============  ========  ==================================================
Clock          Period    Reaches
=============  ========  ==================================================
``core_clk``   889 ps    every flop and macro of both levels but the register front end
``reg_clk``    5 ns      the register front end only
=============  ========  ==================================================

The two clocks are asynchronous. The register port crosses them with a
four-phase handshake whose address, write data and read data are held
stable while the request or acknowledge is high, so only the request and
the acknowledge pass through two-flop synchronizers. ``core_clk`` enters
the top near the middle of the north edge and feeds the four slice clock
pins, the top's flops and the top's macros.

The tree builder serves registers well, but it handles macros and hardened
blocks poorly, so both come off the clock net while it builds the tree and
get feeds of their own afterwards. In the slice, each SRAM gets four
repeaters from a buffer at the clock pin, along the row below the macros and
up its channel, and delay at that buffer and in front of early pins brings
every SRAM within half a buffer of the registers' mean arrival. At the top,
each slice pin gets as many repeaters as the longest feed needs, from one
buffer at the clock port, early feeds get more buffers in front of their
pins, and a chain of buffers in front of the top's own tree brings the top's
flops to the slices' registers. Runs S3 and S4 in ``runs/`` show what the
tree builder's own macro tree did.

The register stages stay off the top's tree as well. Each stage takes the
clock from the feed of the slice that it serves, at the slice's clock pin,
through a root buffer, repeaters to a buffer in the middle of the stage,
one BUFx12 behind each clock gate and one BUFx8 for every 20 flops. Delay
buffers at the root bring the stage's latest flop to the mean of the top's
flops. The tree builder therefore sees the same registers as without the
stages, and a path from a stage into its slice shares the slice's whole
feed. In T12 the stage flops that are port registers stood from -0.9 to
+9.2 ps of the mean after the tree.

The insertion delay of each level is budgeted at the slow corner, so that
the top's flops and the slices' registers see the clock at the same time:

======================================  ========  ===============================
Segment                                 Budget    Runs S7 and T8
======================================  ========  ===============================
slice pin to the slice's register mean  260 ps    279.9 ps, routed (S7)
top port to a slice pin                 330 ps    feeds from 327.2 to 332.9 ps
top port to the top's flops             590 ps    589.6 ps with 6 delay buffers
======================================  ========  ===============================

The top's figures are at its tree stage, on placement parasitics.

The slice's share is a root buffer and three levels of BUFx12 over its
184 um, and the top's feed share is a port buffer and repeaters every 60
to 90 um over the 300 um to the farthest slice pin. The top's flops are
balanced to the sum, which the slice's abstract gives as the mean of its
registers (``wbuf_slice_slow.insertion``). Balanced to the view's latest
register instead (T6), the top's flops stood 89 to 112 ps after the
slices' mean. A path between the levels shares only the port buffer, so
its clock reconvergence credit is small and most of the 580 ps is exposed
to OCV. An input port's budget counts from the reference register, and
the input delay's reference pin earns no reconvergence credit at all, so
with a hold budget of 0 ps every fill input needs about 30 ps of delay at
both corners even with its capture register on the mean. The top's tree
therefore leaves registers that only capture inputs up to 35 ps ahead of
the mean, and hold repair uses the kit's HB4xp67 hold buffers, about 30 ps
each at FF (T8: 970 hold buffers at the tree stage, 757 of them at the fill
pins, against 3,962 BUFx2 in T7). The CRPR credit of the boundary paths
between the levels has not been reported yet.

Each reset pin is synchronized in its own domain and then applied
synchronously to every flop, because ASAP7's scan flop has no reset pin. The
minimum lengths in ``interface.rst`` cover the synchronizer, the longest
register access and the handshake in each direction. The slices take the
top's synchronized core reset as a synchronous input, each from a copy flop
of its own. Each request stage has its own copy too, so that placement can
put it beside the stage, and each east slice's fill stage shares its slice's
copy. The ingress's stream register, which takes the fill beats, has one as
well. A stage therefore leaves reset in the same cycle as the slice behind
it, and its ready rises one cycle later, as the slice's did before. Each
ready flop also takes the synchronized reset itself, so the ready falls one
edge before the entries behind it enter reset, and a transfer accepted at
that edge is lost with them.

Setup is checked at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 25
ps of uncertainty, and hold also at FF with 8 ps. The fakeram macros have
one typical view only, so they carry 10% OCV.

Test
----

Every flop is scanned except the first stage of each synchronizer. Chains
stay in one clock domain and one level: four in each slice, one on
``reg_clk`` and two on ``core_clk`` at the top. ``scan_mode`` bypasses the
reset synchronizers and opens every clock gate. The flow swaps flops for
``SDFH`` cells by script and stitches the chains by placement. Scan shift
runs at 100 MHz in mode ``shift``. In mode func the top's scan ports keep
their hold checks, but their setup is a false path. ``scan_en`` is held
low there, and the bench asserts so at every clock edge, while the scan
flop's setup check on SI does not depend on SE.

Floorplan
---------

Utilization is the cell and macro area of the synthesized netlist over the
area that they may occupy. For a slice that is its core, at 54%. For the top
it is the west column, which excludes the slices, the plain channels, the
keep-out and the notch below it, at 52%.

The top is about 2:1, wide along the south. The slices stand in a 2 x 2 grid
with 10 um plain channels (the specification allows 12). The north row is
shifted 32 um west of the south row, so that the 30 x 30 um keep-out and its
2 um halo fit in the north-east corner beside the NE slice. Aligning the rows
instead would cost a 32 um strip down the whole east side. A 6 um strip
along the south edge holds the port buffers, and the channels and that strip
have rows and rails for repeaters.

In the west column the fill pins enter at mid-height. The two staging
buffers stand south of them, stacked 2.16 um apart and flipped so that
their pins face east, and the directory stands north of them. The gap keeps
the upper macro's lowest pin one M4 spacing clear of the lower macro. The register port sits at the
north-west corner under its pins. Fill reaches the west slices directly and
the east slices over the west slices on M6, to the fill stage of each east
slice. That stage stands in the vertical channel beside the slice, so the
377 um from the ingress to the SE slice take a whole cycle and the slice's
fill inputs start at a register in the channel. Its flops keep the order of
the slice's fill pins but are spread over the channel's height, because
packed beside the 25 um of pins they filled the channel to 75% and the
stage's own nets overflowed onto the slices' M6 and M7 (run T12). The NE
channel keeps its north 12 um for the ``core_clk`` pin and the tree's
root. Its 522 scan
flops and 261 input multiplexers take about 224 um2, a fifth of the 1,086
um2 of channel beside the slice, before its two clock gates and their
tree. The request stages stand in the south strip under the
request pins of their channel. The stages' cells belong to the channels
and the strip, not to the west column. The NW and NE weight outputs
leave their slices' south edges into the horizontal channel and cross the
south slices on M7.

Each slice has its weight and request pins on its south edge (M5), at an
eight-track pitch over about 110 um, and its fill, status, clock, reset and
scan pins on its west edge (M4). Packed at a two-track pitch into 29 um in
the middle, the south pins drew the output logic into the middle of the
slice, where every net from the west half to the east half already
crosses, and global routing overflowed there (run S4). Its eight
data macros stand in a row along the north edge as four mirrored pairs, each
pair facing its own pin channel. The pairs stand in the bank order 0, 2, 1,
3 from the west, because a fill beat writes its low half into bank 0 or 2
and its high half into bank 1 or 3, so each half only travels to its own
side of the slice. The channels carry the macro pins and their hold
buffers only. Soft blockages keep the global placer out of them, since
the read and fill logic that it put there in run S4 closed the channel
mouths, and global routing sent bank read data sideways over the macros,
where there is no horizontal track at all. With both changes the slice
routes globally without overflow (run S6). A 28 um strip along the west edge holds the
fill pins at a two-track pitch and the fill logic. The row-offset table
stands in the south-east corner with the block table above it, both facing
west towards the lookup logic, and the decode logic fills the space towards
the south pins. The tables first stood east of the fill strip, where the
row-offset table walled the strip and the west macro pair off from the rest
of the slice and global routing overflowed on M2 and M4 (``runs/``, run S3).

========  ==============  ==========================================================
Level     Signal layers   Power
========  ==============  ==========================================================
slice     M1 to M5        M1 and M2 rails, M5 straps, which are the block's pins
top       M1 to M7        M1, M2 and M5 in the west column, channels and south strip,
                          M6 to M9 mesh over everything, down to the slices' M5 straps
========  ==============  ==========================================================

The keep-out is a placement blockage and an M1 to M7 routing blockage, and
only the M8 and M9 mesh crosses it.

Each layer of the top's mesh crosses the one below it, so that every via
lands on two straps and takes their widths: 0.288 um on M6 at a 4.32 um
pitch, 0.544 um on M7 at 5.4 um, and 1.6 um on M8 and M9 at 5.4 um. Stacked
straight from M8 to M5, the vias left M6 pads as tall as the 1.6 um M8
strap, over M6's width limit of 0.64 um, and the V6 cuts stood 34 nm apart
against 45 (run T6). The slices' M5 pins meet every M6 strap that crosses
them. The grid's halo around a slice is 0.5 um on its south side, because
at 1 um it cut the channel's M5 straps short of the row of rails under the
north slices' south pins, and 86 um of that row hung on M1 and M2 alone
(72 PDN-0110 warnings in T6, whose worst VDD drop of 8.5% sat there).

The slice rows stand 116.64 um apart (the slice height of 104.76 um and a
channel of 11.88 um, whose sum is 54 times 2.16 um). The M6 pitch divides
that distance 27 times, and the slice columns stand 194.4 um and 32.4 um
apart, which the M7 and M9 pitch of 5.4 um divides 36 and 6 times. Every
slice therefore sees the top's M6, M7 and M9 straps at the same offsets
from its origin. M8 does not divide 116.64 um, but it never meets a slice
pin. The M6 offset puts a strap pair on the middle line of the slice's M5
pins, where the top's IR analysis draws each slice's current. At 5.4 um (run T6) the north slices met M6 2.16 um off the south ones.

Budgets
-------

The top owns the slice's port budgets. Every top pin on the south edge has
310 ps outside, so with 25 ps of uncertainty a request must reach the
channel's request stage within 554 ps of the clock edge, and a weight must
leave the top pin within 554 ps of it. The NW and NE slices are the far
contexts: their south pins face the horizontal channel, and their signals
cross a south slice on M7 to reach the top's pins.

The wire lengths and delays below come from the placed top (run T3 in
``runs/``), with placement parasitics from the platform's average wire RC,
which is pessimistic for M7. The clock-to-output figure of 99 ps is the
kit's SDFHx1 at SS (94 ps at a 40 ps clock slew and 5.76 fF) with the 5%
derate.

The request and fill budgets were first derived for requests that came
straight from the pins through buffers (310, 47 and 88 ps, 445 ps in all)
and for fill data from the ingress queues in the west column (at most 371 ps
at the SE slice, 377 um away). Flat timing of S7 and T8 (before its ECO)
found the slices' registers clocked 26 to 54 ps before the top's reference
register at SS, which neither derivation counted, and routed crossings
slower than the placement estimate. The requests arrived at 495.1 to 582.6
ps in three contexts (worst ``u_slice3``, 132.6 ps over), and the fill data
at 671.9 ps in ``u_slice1`` and 412.3 ps in ``u_slice3``. Both inputs now
start at a top register near the slice.

===================  =========  =====================================================
Slice port           Budget     Derivation
===================  =========  =====================================================
``req_*`` in         450 ps     from the request stage at the south pins. T8's
                                route from the pin to ``u_slice3`` took 582.6 ps with
                                310 ps outside and 47 ps of port buffer. From a stage
                                register, 99 ps from the clock and a driver of the
                                port buffer's 47 ps for the 124 um crossing, the
                                same route gives about 372 ps, clock offset
                                included
``wgt_*``,           490 ps     310 ps outside, 150 ps for the channel repeater, the
``req_ready`` out               124 um crossing and the port buffer, and 30 ps of port
                                skew. The NW and NE contexts are equal within 1 ps.
                                ``req_ready`` now ends at the request stage and
                                saves the port buffer and the 310 ps outside
``fill_*`` in        400 ps     west slices from the ingress queues, 372.7 and
                                387.9 ps in T8. East slices from their fill stage in
                                the channel beside the pins: 99 ps from the clock,
                                up to 61 um of wire and 54 ps for the clock, about
                                175 ps
``core_rst_n`` in    444 ps     half a period, 428 ps at the SE slice
status out           600 ps     ``fill_ready``, ``free_*`` and ``error`` leave slice
                                flops and must reach the pin within 264 ps, because
                                the wire back from the SE slice takes about 200 ps and
                                the top needs the rest of the period. The east
                                slices' ``fill_ready`` now ends at their fill stage
===================  =========  =====================================================

In mode ``shift`` (10 ns) the top puts 3 ns outside each of its own pins,
and each slice port has 4 ns outside: the top's 3 ns and 1 ns for its port
buffers and the crossing, which took up to 322.5 ps on S8 and T9. An equal
3 ns at both levels left the top no time for the crossing, and flat timing
found every shift port over its budget by up to 322.5 ps.

The first estimate for the weights was 435 ps, with 95 ps for the crossing.
The placed top measured 150 ps, so the slice takes the difference, which
its output registers at the south edge can afford.

By these derivations the stages meet both budgets with room, about 78 ps
for the requests and 225 ps for the east slices' fill, so the slice keeps
the budgets with which S7 was signed off, and its abstract stays valid.
Flat timing has not been run on the stages yet. The paths that the stages
take over are the top's own:

- A request has 310 ps outside and 47 ps for the port buffer before the
  request stage, 357 ps of the 554 ps to its register. ``reqN_ready`` leaves
  a stage register for the pin, 99 ps and the port buffer's 47 ps against
  554 ps.
- A fill beat for an east slice crosses the 377 um from the ingress queue
  to its fill stage between two top registers. T8 measured 671.9 ps from
  the reference to ``u_slice1``'s fill pins, which leaves about 190 ps of
  the 864 ps (period less uncertainty) for the stage's input multiplexer and
  setup. The stage's two clock gates leave less, because their enables
  take the incoming valid and are checked against the gates' earlier clock.
- The fill stage's ready returns to the ingress queue over the same
  distance, from a register beside the slice, where the slice's
  ``fill_ready`` left a slice flop at up to 264 ps before. The ingress queue
  still takes it only as the select between two precomputed next states.

Static IR drop is shared out as 2% at the top and 1% in a slice, because
the two drops add. The specification's macro powers (3 mW for a 256x64, 4 mW
for a 64x256, 2 mW for a 256x32 and 1 mW for a 64x28) are estimates from
abstract SRAM models.

The top's drop is judged with the supply fed where the cluster's bumps
are. The bumps of each rail stand on a 50 um grid, VDD at (25 + 50i, 25 +
50j) um from the top's origin and VSS 25 um further east, each with a 16 um
pad. An M9 strap of the rail under a pad is a feed point
(``scripts/bump_sources.tcl``). The top's run then holds the drop from the
bumps to the slices' M5 pins.

A slice is fed where the top's grid lands on it. Its M5 straps of each rail
(0.12 um at a 2.976 um pitch, 61 of each) meet the top's M6 straps of the
same rail at 23 rows, one every 4.32 um from 5.052 um (VDD) or 4.668 um
(VSS) above the slice origin, which gives 1,403 feed points a rail.
``scripts/strap_sources.tcl`` reads them from the top's floorplan, fails
when any instance sees other points, and writes the table in
``signoff/wbuf_slice.toml``. Fed at the bumps as if the top's mesh were not
there, the slice read 18.7% (VDD) and 27.8% (VSS) in run S4. Fed at the M6
crossings of the previous offset (24 rows from 3.327 um), the same S4
database read 0.66% at its worst rail. Both are
estimates, since they rest on the specification's macro powers.

Sizes
-----

The plan started from 24,000 cells in a slice and 14,000 of the top's own,
at about 0.14 um2 a cell with scan. The first synthesis replaced these
estimates.

=====================  ==============  ==============  ===============================
Level                  Planned cells   Synthesized     Outline at the stated utilization
=====================  ==============  ==============  ===============================
``wbuf_slice``         24,000          21,449          core 181.76 x 102.60 um, 53.9%
``wbuf`` (own cells)   14,000          22,094          die 453.06 x 228.15 um, west
                                                       column 51.9%
=====================  ==============  ==============  ===============================

``WINDOW_BYTES`` stays at 16, because 16 gives 21,449 slice cells and 12
gives 19,307, and 16 is the nearer to the plan. The slice's core width is
set by the four data macro pairs with their 12 um pin channels, and its
height by the cell and macro area at 54%. The top's west column is derived
from its synthesized cell and macro area (2,901 and 3,463 um2) at 52%,
which gives 74.7 um in the south half and 42.3 um in the north half. The
die follows from the column, two slices, a 10.5 um channel, the 32.4 um
shift of the north row and the 6.5 um south strip. The top has more cells
than planned, mostly in the two-entry queues at the four slice fill ports
and the registered header checks, which its timing needed.

The register stages add 1,160 flops and 12 clock gates to the top, counted
on a generic Yosys mapping of the RTL: 28 flops in each request stage and
one reset copy per channel, and 522 flops in the fill stage of each east
slice. Their scan flops alone take about 420 um2, 15% of the cell area
above. They stand in the channels and the south strip, so the west
column's area leaves them out.
