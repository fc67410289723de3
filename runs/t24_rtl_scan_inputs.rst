T24: the rtl check and the scan chains' inputs
==============================================

The top T24 (``runs/s13_t24_slice_budgets.rst``) reads SIGNOFF OPEN,
since ``rtl`` fails under the ``tool:`` row of ``signoff/pending``. These
runs, on this machine with ``signoff`` 1.6d, looked for what in T24's
final netlist the check cannot pair. Each ran ``signoff run --only rtl
-j 4`` with its own ``--out``, on a copy of ``signoff/wbuf.toml`` whose
``odb`` names the database under test; every other entry, the
``[[inserted]]`` entry with ``scan_en = 0`` among them, is unchanged.

=====================================  =======  ==================================
Database                               Time     rtl
=====================================  =======  ==================================
T24 final, as built                    81 s     OPEN (tool row): 4 of 6 items pass
T24 final, every SI pin disconnected   41 s     PASS, 6 of 6 items
T24 final, the SI pins of the eight    103 s    PASS, 6 of 6 items
``descriptor_read`` flops disconnected
=====================================  =======  ==================================

On the database as built, the check pairs no partner for 21 RTL
registers: the eight bits of ``u_stage0.descriptor_read`` and
``u_stage1.descriptor_read``, and 13 bits that synthesis merged with
other registers (``stage_head_room_limit``, ``u_ingress.check_room_limit``,
``u_ingress.check_payload_beats[4]``). The final netlist's eight
``descriptor_read`` flops, which keep their synthesized instance names and
output nets, are reported as having no partner either. The check then
finds 3,624 of 5,800 registers' next states and 16 inputs of the two
staging SRAMs different, and notes that every difference comes through
the registers without a partner. Ports, outputs (1,166), clocks and
resets pass.

The databases in the second and third rows were written from T24's
``6_final.odb`` by this OpenROAD script, which disconnects the SI pin of
every instance whose name matches ``PATTERN`` (``*`` for the second row,
``*descriptor_read*`` for the third) and changes nothing else::

    read_db $::env(DB)
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $::env(PATTERN) [$inst getName]]} continue
      set it [$inst findITerm SI]
      if {$it ne "NULL" && [$it getNet] ne "NULL"} { $it disconnect }
    }
    write_db $::env(OUT)

With ``scan_en`` held at 0, an SI pin cannot change its flop's next
state: every SE pin of these flops is driven through buffers from
``scan_en`` (``wire1014``, ``load_slew979``), and ``equiv`` proves the
final netlist equal to the synthesized one with the same hold. Yet
cutting only the eight SI pins of the ``descriptor_read`` flops makes the
check pair all 21 registers and pass. In T24's chains ``u_stage0``'s
counter feeds itself (``descriptor_read[1]`` QN into ``[2]`` SI, ``[2]``
QN into ``[0]`` SI); ``u_stage1``'s flops take SI from unrelated
registers (``u_registers.core_word[0]``, ``u_ingress.held_blocks[0]``,
``g_credit[0].u_credit.credit[5]``, a hold buffer).

This agrees with the earlier records: ``rtl`` passes on every floorplan,
where no SI pin is connected yet; it failed on T20's placement and passed
on T21's (``runs/t22_clock_hops.rst``), and the chains are stitched by
location in the placement stage, so each placement gives another order.
The row in ``signoff/pending`` stays, with a reason that names this
finding. The flow and the chains are not changed for it.

Not run: the single SI pins one at a time, and the same cut on T23's
databases.
