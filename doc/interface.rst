Segovia-WBUF interface
======================

Segovia-WBUF stores compressed weight blocks for one tensor cluster and
decompresses them when they are read. The DMA writes blocks on a 256-bit
AXI4-Stream at the west edge. The MAC array at the south edge reads them back
through four request channels, one for each slice, and receives one row of 32
INT8 weights per read. A register port on its own clock sits at the north
edge. This page gives everything that can be seen at the ports and in the
registers, with the outcome wherever two requests meet on one address or
resource.

The decode window ``WINDOW_BYTES`` is 16. Any figure below that depends on it
is given for 16, with the rule that derives it.

Ports of ``wbuf``
-----------------

All signals except the register port are on ``core_clk``. Every output is
driven by a register, and no output depends on an input in the same cycle.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ==================================================
``core_clk``           in    1      core clock, 889 ps
``core_rst_n``         in    1      core reset, active low, asynchronous at the pin
``reg_clk``            in    1      register clock, 5 ns, asynchronous to the core
``reg_rst_n``          in    1      register reset, active low, asynchronous at the pin
``fill_tdata``         in    256    stream data
``fill_tvalid``        in    1      stream valid
``fill_tready``        out   1      stream ready
``fill_tlast``         in    1      last beat of a block
``fill_credit0..3``    out   16     free bytes of slice 0 to 3 that no block claims
``reqN_valid``         in    1      request valid, channel N (0 to 3)
``reqN_ready``         out   1      request ready
``reqN_op``            in    2      0 read, 1 read then free, 2 free, 3 reserved
``reqN_slot``          in    6      slot of the block to read
``reqN_row``           in    4      row of that block
``wgtN_valid``         out   1      a row of weights is on ``wgtN_data`` this cycle
``wgtN_data``          out   256    weight j in bits [8j+7:8j], two's complement
``wgtN_error``         out   1      with ``wgtN_valid``: the row is zero because of an error
``wgtN_blocks``        out   8      count of blocks completed in slice N, modulo 256
``reg_req``            in    1      register request (four-phase)
``reg_write``          in    1      1 write, 0 read
``reg_addr``           in    12     byte address
``reg_wdata``          in    32     write data
``reg_ack``            out   1      register acknowledge
``reg_rdata``          out   32     read data, valid while ``reg_ack`` is high
``scan_en``            in    1      scan shift enable
``scan_mode``          in    1      test mode: bypass reset synchronizers, open clock gates
``scan_in``            in    19     chain inputs: [2:0] the top's own, [3+4k+j] slice k chain j
``scan_out``           out   19     chain outputs, numbered as ``scan_in``
=====================  ====  =====  ==================================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. Channel N and
weight output N always serve slice N.

``wgtN_data`` and ``wgtN_error`` change only with ``wgtN_valid`` and hold
the last row between rows. They are 0 from a core reset until the first row.
``reg_rdata`` changes only when ``reg_ack`` rises on a read, holds between
reads, and is 0 from a register reset until the first read.

Block format
------------

A block is a header beat followed by its payload beats. Payload byte ``n``
(counted from the first payload byte) is in payload beat ``n / 32`` at bits
[8(n mod 32)+7 : 8(n mod 32)]. The DMA sets ``fill_tlast`` on the last beat,
so a block has ``1 + ceil(length / 32)`` beats.

=========  =========  ======================================================
Bits       Field      Meaning
=========  =========  ======================================================
[223:0]    offsets    row r starts at byte ``offsets[14r+13:14r]``
[235:224]  length     payload length in bytes
[237:236]  slice      target slice
[239:238]  format     0 zero-run, 1 bit-plane, 2 and 3 reserved
[242:240]  planes     bit-plane: plane count minus one (P = planes + 1)
[254:243]  tag        free for the DMA, kept in the directory
[255]      reserved   zero
=========  =========  ======================================================

Row r is ``offsets[r+1] - offsets[r]`` bytes long, and row 15 is
``length - offsets[15]`` bytes long.

A header is good when all of these hold:

#. format is 0 or 1, and the reserved bit is 0;
#. for zero-run blocks, planes is 0;
#. length is at most 2,016;
#. ``offsets[0]`` is 0, the offsets increase strictly, and ``offsets[15]`` is
   less than length;
#. every zero-run row is at most 48 bytes, and every bit-plane row is exactly
   4P bytes.

These checks limit a block to 768 payload bytes (24 beats), so 25 beats with
its header.

Zero-run rows
~~~~~~~~~~~~~

A zero byte is a marker and the byte after it is a count. Every other byte
is a literal weight. The decoder reads each byte of the row in order and
keeps a position ``p`` that starts at 0:

- byte ``i`` is a count when ``i > 0`` and byte ``i - 1`` is zero, and it adds
  its value to ``p``;
- otherwise a nonzero byte is a literal, is written as weight ``p``, and adds
  1 to ``p``;
- otherwise (a zero byte that is not a count) it adds nothing.

A weight whose position is 32 or more is discarded, and every weight that no
literal wrote is zero. A legal encoder writes counts from 1 to 32 and keeps
runs maximal, so its rows are at most 48 bytes. The rule above also defines
the result of any other byte sequence. For example ``05 00 03 FF`` decodes to
weight 0 = 5, weights 1 to 3 = 0, weight 4 = -1 and weights 5 to 31 = 0.
A row whose last byte is a marker simply ends.

Bit-plane rows
~~~~~~~~~~~~~~

A row holds P planes of 32 bits, plane 0 first, in bytes ``4k`` to ``4k+3``
for plane k. Bit j of a plane is bit ``j mod 8`` of byte ``j / 8`` of that
plane. Weight j is the P-bit two's-complement number whose bit k is bit j of
plane k, sign-extended to 8 bits. With P = 1 each weight is 0 or -1.

Fill
----

The stream follows AXI4-Stream. A beat transfers when ``fill_tvalid`` and
``fill_tready`` are both high. The first beat after a core reset, and every
beat after a beat with ``fill_tlast``, is in header position.

A header that is not good is dropped with every beat up to and including
the next ``fill_tlast``. ``DROP_COUNT`` counts it and ``STATUS.dropped`` is
set. Its block takes no slot and no credit, and leaves no trace elsewhere.

A good header is accepted into slice ``slice`` and given that slice's next
slot (0 to 63, in order, wrapping). The slot is known to the MAC array as the
number of good blocks sent to the slice, modulo 64.

- When ``fill_tlast`` comes on the block's last beat by the header's length,
  the block is normal.
- When it comes earlier, the block ends there. Its slot is closed as a bad
  slot, which reads as error rows, is counted by ``wgtN_blocks`` when it is
  closed, and is freed like any other.
- When it has not come by the last beat, the block is complete at that beat
  and normal. The following beats up to and including ``fill_tlast`` are
  discarded.

In both of the last two cases ``STATUS.framing`` is set once for the block,
when the ingress takes the beat that shows the error (the early
``fill_tlast``, or the last beat by length without one), whether the block
goes to its slice or to staging.

A good header for slice N is held, with ``fill_tready`` low, while the slice
already holds 64 blocks that are accepted and not freed, or while
``CONTROL.fill_hold`` is 1. Because ``fill_tready`` is a register, the
ingress takes the header and up to two more beats before it falls. The held
block gets its slot and charge when the hold ends. The ingress takes one
beat per cycle otherwise, except where the slice and the staging buffers
below have no room. Reads in the target slice can also hold a beat, up to
eight cycles at a time (see Timing), because its words wait for banks and
tables that the reads leave free.

Credit
~~~~~~

Each block is charged ``max(ceil(length / 32), 8)`` beats of 32 bytes. A
slice holds 512 beats. The credit of slice N is 512 minus the charges of its
blocks that are accepted and not yet freed, staged blocks included.
``fill_creditN`` shows it in bytes (credit times 32), and shows 0 while the
credit is negative. After a core reset every credit is 16,384 bytes.

A block's charge is taken in the cycle after its header is accepted, and is
returned two cycles after its free retires in the slice. The credit is
advisory. A DMA that sends more than it sees is held by ``fill_tready``.

Because every block costs at least 8 beats, the credit reaches zero no later
than the 64 slots run out. A DMA that keeps the same rule for the
credit that it has spent never sees ``fill_tready`` fall for lack of slots.

Staging
~~~~~~~

A block goes straight to its slice when no staged block of that slice is
waiting, and the slice's resident charges leave room for its charge.
Otherwise it goes to a staging buffer. Each of the two staging buffers holds
64 beats and up to 16 blocks, and is bound to one slice while it holds any
block. A block goes to the buffer that holds the youngest staged blocks of
its slice if that has room for the whole block, or else to an unbound
buffer. When neither can take it, the header waits with ``fill_tready`` low.

A bound buffer drains its oldest block into its slice once no older block of
that slice is staged elsewhere and the slice has room for the block's
charge. Blocks of one slice always reach the slice in the order in which
they were accepted. Ingress writes into a staging buffer take its single
port first, and the drain uses the cycles that ingress leaves free, so a
buffer that the stream is filling does not drain while the stream runs at
one beat per cycle. Two staging buffers can drain into two slices while the
stream fills a third.

Reads and frees
---------------

Each channel is a valid/ready handshake. A request transfers when
``reqN_valid`` and ``reqN_ready`` are high at a rising edge, the accepting
edge. The top keeps accepted requests in a two-entry register stage in front
of the slice, and the slice takes them from there in the order of
acceptance. The edge at which the slice takes a request is its slice edge.
It comes at least one edge after the accepting edge. In a quiet channel, one
in which no earlier request still waits for the slice's lookup, it comes
exactly one edge after it. A channel whose earlier reads have all left and
whose earlier frees have all retired is quiet. Results leave in the order of
acceptance.

==  ==============  =====================================================
Op  Name            Result
==  ==============  =====================================================
0   read            one row on ``wgtN_*``
1   read then free  one row on ``wgtN_*``, then the free below
2   free            no output; frees the slice's head block
3   reserved        no output; sets ``STATUS.error[N]``
==  ==============  =====================================================

A free always frees the oldest block that the slice holds and that no
earlier free has marked (the head slot), whatever ``reqN_slot`` says. The
head slot moves at the free's slice edge, so a second free accepted
before the first retires frees the next block. A slot is complete from the
edge at which the slice writes the block's last data word and tables, which
is the same edge at which ``wgtN_blocks`` counts it.

A read sees the slot as it was just before its slice edge:

- complete and not freed, and not a bad slot: row ``reqN_row`` of the block,
  with ``wgtN_error`` low;
- anything else (never filled, still filling, freed, or a bad slot): a row of
  zeros with ``wgtN_error`` high, and ``STATUS.error[N]`` set.

A free marks the head slot freed at its slice edge. Requests reach the
slice in the order of acceptance, so a read of that slot accepted after the
free gets an error row, and every read accepted before it gets its data. The
free's bytes and credit are returned when it retires, after every earlier
read of the channel has read its data. A free when the head slot is not
complete at its slice edge (an empty slice, or a head block still filling)
does nothing but set ``STATUS.error[N]``.

A block completing in slice N and a read or free of it meet only through
``wgtN_blocks``, which counts the block at edge c:

- a request accepted at edge c or later sees the block complete, since its
  slice edge comes after c. The MAC array may therefore read a block as
  soon as it sees ``wgtN_blocks`` count it;
- a request whose slice edge is c or earlier sees the block still filling.
  In a quiet channel that is every request accepted before c;
- any other request accepted before c has waited in the channel, and its
  slice edge may fall on either side of c, so either outcome is correct.
  The slice edge is not visible at the pins, but a read's row leaves no
  earlier than edge ``7 + windows`` after it (see Timing below), which
  bounds it.

For example, in a quiet channel a read accepted at edge 99 of a block that
``wgtN_blocks`` counts at edge 100 is taken at edge 100 and returns an error
row, and a read of it accepted at edge 100 returns the block's row.

A read of a slot whose block is being filled, freed and refilled in the
same cycles sees the slot by the rules above. In particular, a read of an
empty or freed slot followed, with no read of another slot in between, by a
read of the same slot accepted once a new block has been counted there
returns the new block's rows. The slice keeps the last slot's table
outputs, and reads the tables again whenever a table write has hit the kept
slot since they were read, not only when the slot number changes.

The fill of slices 1 and 3 passes one more register stage in the top than
that of slices 0 and 2, because they stand farthest from the fill pins, so
their beats take one cycle more from the pins to the slice. Every rule above
counts from the edge at which ``wgtN_blocks`` counts the block, so the rules
are the same in all four slices.

Timing
~~~~~~

A row whose encoded length is at most ``WINDOW_BYTES`` is read in one cycle,
so a channel accepts one such read per cycle. A longer row takes
``ceil(len / WINDOW_BYTES)`` cycles (3 at most with a 16-byte window), and
the requests behind it wait, up to two in the slice and two in the top's
register stage. ``reqN_ready`` is a register, low in every cycle that
begins with two requests waiting in the top's stage, so a run of longer rows
is accepted at the rate at which the slice reads them.

From the accepting edge (edge 0), the row is on ``wgtN_*`` after edge 9 when
it fits the window, and after edge ``8 + windows`` otherwise, so the longest
row leaves after edge 11. An error row takes one window. These are the
latencies without contention. Counted from the slice edge, a row leaves
after edge ``7 + windows`` at the earliest, and later when it waits behind
earlier rows. Two events can hold a read for one cycle, each at most once in
every nine cycles: a fill data word that has waited eight cycles for a bank,
and a table write that has waited eight cycles for the block table or the
row-offset table.

Fill and frees run alongside reads. In double-buffered traffic (a block read
row by row while the next block fills, each block freed by its last read)
every slice delivers one fitting row per cycle, 1,000 rows in 1,000 cycles.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The master then drops ``reg_req``, and ``reg_ack`` falls
after it. The next request may start once ``reg_ack`` is low. An access takes
about 8 ``reg_clk`` cycles.

Accesses are 32 bits wide and ``reg_addr[1:0]`` is ignored. Every access is
acknowledged. A read of an unmapped address returns 0, and a write to it or
to a read-only field is ignored. No read has a side effect, so an access
repeated after a reset is harmless.

===========  ==============  ====  =========================================
Address      Name            Type  Fields
===========  ==============  ====  =========================================
0x000        ID              RO    0x5742_0100
0x004        CONTROL         RW    [0] fill_hold, reset 0
0x008        STATUS          W1C   [3:0] error (per slice), [4] framing,
                                   [5] dropped
0x00C        DROP_COUNT      WC    [15:0] dropped headers, saturating;
                                   any write clears it
0x010+4N     CREDITN         RO    [15:0] as ``fill_creditN``
0x020+4N     SLOTSN          RO    [5:0] next slot to assign, [13:8] head
                                   slot, [22:16] blocks accepted and not freed
0x400+4i     DIR[i]          RO    directory entry of slice i[7:6], slot i[5:0]
===========  ==============  ====  =========================================

Bits that the table does not list read as 0, and writes to them are ignored.

A directory entry is written when its block has fully passed the ingress
(whether it went to the slice or to staging), and its valid bit clears when
the block's free retires.

=======  ======================================================
Bits     Field
=======  ======================================================
[31]     valid
[30]     bad (the block ended early)
[29]     format
[28:26]  planes
[25:24]  zero
[23:12]  tag
[11:0]   length
=======  ======================================================

While valid is 0 the other fields are undefined.

A directory read waits at most two core cycles for the directory macro.
When a register access meets a change in the same core cycle, these hold:

- a ``STATUS`` bit that is set and written with 1 in the same cycle stays set;
- a drop counted in the cycle in which ``DROP_COUNT`` is cleared leaves 1;
- a directory read that meets the entry's write or its free returns either
  the old entry or the new one;
- ``CREDITN`` and ``SLOTSN`` show the values after the edge at which the
  read samples them. Their order against the stream is free.

Resets
------

Each reset pin is synchronized in its own domain by two flops, so assertion
and release both reach the synchronizer's output at the second edge of that
domain's clock after the pin changes. Every other flop resets synchronously
and needs its clock running during reset. SRAM contents are not cleared.
Slot valid bits, pointers, credits and directory valid bits are.

===============  ==============================  ======================================
Reset            Minimum length                  What it clears
===============  ==============================  ======================================
``core_rst_n``   32 ``core_clk`` cycles          everything on ``core_clk``: slices,
                                                 ingress, staging, directory, credits,
                                                 registers
``reg_rst_n``    8 ``reg_clk`` cycles            the register front end on ``reg_clk``
===============  ==============================  ======================================

``fill_tready`` and every ``reqN_ready`` fall at the third ``core_clk`` edge
after ``core_rst_n`` falls (two synchronizer edges, then the ready flop). A
beat or request accepted at that edge is lost with the rest. The ingress's
stream register, the request stages and the slices behind the ready are
reset from the fourth edge on, so no beat or request is accepted while they
are in reset. After the pin rises they work normally from the fourth edge,
at which ``fill_tready`` and every ``reqN_ready`` rise unless the port is
held for another reason, so the first transfer is at the fifth edge. While
the reset is in effect every ``wgtN_valid`` is low, ``wgtN_blocks`` is 0 and
``fill_creditN`` shows 16,384. They take their normal values within 4
``core_clk`` cycles after the pin rises, and a request or beat offered in
the first cycle after the reset ends is accepted as soon as its ready rises.
Blocks that were in the slices, in staging or on their way to a slice are
lost, and so are accepted requests whose rows have not left. A stream that
was in the middle of a block continues after the reset with beats that are
in header position, so each is dropped unless it is a good header, up to its
``fill_tlast``.

A register access in flight when ``core_rst_n`` is asserted waits and is
completed after the reset ends. A read then returns the value from before the
reset or from after it. A write takes effect before the reset, and is then
cleared by it, or after it.

While ``reg_rst_n`` is in effect, ``reg_ack`` is low and no request is taken.
An access in flight is abandoned. A write in flight may or may not take
effect, and a read in flight returns nothing. The core side finishes any
access that it had started and drops its acknowledge. After the reset the
front end takes a new request only once it has seen that acknowledge low, so
a request never meets the acknowledge of one from before the reset. The
core domain is not disturbed by ``reg_rst_n``.

Both resets may be asserted together, or in any order, at their minimum
lengths, from any state.

Test mode
---------

With ``scan_mode`` high the reset synchronizers are bypassed, so the pins
reset their domains directly, and every clock gate is open. ``fill_tready``
and every ``reqN_ready`` then fall at the first ``core_clk`` edge after
``core_rst_n`` falls and rise at the first edge after it rises. The stages
behind them are reset at the same edge as the ready, so a beat or request
offered at that edge is accepted and dropped, and no transfer may be offered
across a core reset in test mode. With ``scan_en`` high every scanned flop
shifts from its chain input. ``scan_in[0]`` and ``scan_out[0]`` are the
chain on ``reg_clk``, chains 1 and 2 are the top's ``core_clk`` chains, and
chains 3 to 18 are the slices' chains, four per slice. Every flop is scanned
except the first stage of each synchronizer. Because ASAP7's scan flop has
only an inverted output, a chain may invert its data between flops, and each
chain's length and inversion parity are given in the flow's scan report.

The slice boundary
------------------

``wbuf_slice`` is hardened once and placed four times. The top drives its
inputs from registers and takes its outputs, which are registered in the
slice, straight to the south pins or into top registers. The request port of
every slice is driven by the channel's register stage at the south edge.
The fill port of slices 0 and 2 is driven by the ingress, and that of slices
1 and 3 by a two-entry register stage beside the slice.

=================  ====  =====  ==============================================
Port               Dir   Width  Meaning
=================  ====  =====  ==============================================
``core_clk``       in    1      core clock
``core_rst_n``     in    1      synchronized core reset, synchronous, active
                                low, low for at least 32 cycles
``scan_en``        in    1      scan shift enable
``scan_mode``      in    1      test mode
``scan_in``        in    4      chain inputs
``scan_out``       out   4      chain outputs
``fill_valid``     in    1      a beat is offered
``fill_ready``     out   1      the slice takes a beat (registered)
``fill_first``     in    1      the beat is a header
``fill_last``      in    1      the beat closes the block
``fill_bad``       in    1      with ``fill_last``: close the slot as a bad slot
``fill_data``      in    256    the beat
``req_valid``      in    1      a request is offered by the channel's stage
``req_ready``      out   1      the slice takes a request (registered)
``req_op``         in    2      as ``reqN_op``
``req_slot``       in    6      as ``reqN_slot``
``req_row``        in    4      as ``reqN_row``
``wgt_valid``      out   1      as ``wgtN_valid``
``wgt_error``      out   1      as ``wgtN_error``
``wgt_data``       out   256    as ``wgtN_data``
``wgt_blocks``     out   8      as ``wgtN_blocks``
``free_valid``     out   1      a free retired in this cycle
``free_beats``     out   6      with ``free_valid``: the block's charge in beats
``error``          out   1      one cycle for each request that sets
                                ``STATUS.error``, at the edge after its slice
                                edge
=================  ====  =====  ==============================================

A beat transfers when ``fill_valid`` and ``fill_ready`` are both high. The
top sends a block's header with ``fill_first``, then its payload beats, and
sets ``fill_last`` on the beat that closes it (the header itself, for a block
that ended on its header). The slice writes the block from the byte after the
previous block's last beat, at a 32-byte boundary, and never checks space,
because the top sends a block only when its charge fits.
