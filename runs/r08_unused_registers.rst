r08 Register bits that synthesis removes from revision A
========================================================

Synthesis of the frozen revision A RTL (d8487f0) keeps 9,137 register bits
and removes 260 as unread (fate ``removed`` in ``registers.tsv``). They were
sorted into 16 groups, each judged by the field it holds, not by its bit
number. A bit is dead when neither revision reads it, no assertion reads it
and it is not part of an SRAM wrapper's read register, which loads the full
macro word by design. Revision B was synthesized before any edit to see what
it reads, and it removes 156 bits. Note that one bit number can hold
different fields in the two revisions. ``g_finish[*].data[60]`` is the index
LSB in A but the corner carry in B, where the index LSB is ``data[73]`` and
is removed as well.

Revision A is frozen, so every edit had to leave both netlists as they
were (``make frozen-check`` for A). The netlist names each flip-flop by register and bit number. A field
taken out of a packed struct renumbers the bits above it, and synthesis then
maps the design differently, as the cell counts below show. Four of the dead
groups were tried this way, and none of those edits was kept.

===========================================================  =================  =========
edit tried on revision A                                     cells (35,163)     netlist
===========================================================  =================  =========
token start out of ``run_token_t``, own run type in assoc    35,099             differs
``frame_first`` out of ``column_beat_t``                     35,201             differs
polarities and row zero out of ``stage_state``               35,108             differs
y1 out of ``near_record`` and ``recent_record``, 47 bits     35,088             differs
``run_start`` and ``decided_row_first`` out, start left 0    35,163             identical
``window_polarity`` cut to two entries                       35,163             identical
===========================================================  =================  =========

The last two edits were kept. The coder no longer builds the run start
(``run_start``, ``decided_row_first`` and their logic). Tokens keep the start
field, which the association fills in as before, and the coder leaves it at
zero. The association's previous-window polarity now holds only the two
entries that the sweep reads, and the index width ``WBITS`` is declared for
revision B alone, where the parent start still uses it. Lint with all
warnings gives the same list as before for both revisions (only the kit's
SRAM models warn).

.. list-table::
   :header-rows: 1

   * - group (revision A)
     - bits
     - decision
     - reason
   * - ``u_run_coder.run_start[11:0]``
     - 12
     - removed
     - dead, the association rebuilds the start
   * - ``u_run_coder.decided_row_first``
     - 1
     - removed
     - dead, read only for the start
   * - ``u_assoc.window_polarity[2]``
     - 1
     - removed
     - dead, the sweep reads entries 0 and 1
   * - ``u_run_coder.token_fifo``, start of 4 entries
     - 48
     - kept, dead
     - the field's removal changes A's netlist
   * - ``u_column_tracker.out_fifo``, frame_first of 8 entries
     - 8
     - kept, dead
     - the field's removal changes A's netlist
   * - ``u_column_tracker.stage_state[27:24]`` and ``[11]`` (polarities, row zero)
     - 5
     - kept, dead
     - the fields' removal changes A's netlist
   * - ``u_region_merge.near_record[27:21]`` and ``recent_record[27:21]`` (y1)
     - 14
     - kept, dead
     - the field's removal changes A's netlist
   * - ``u_assoc.current_run[1][29]`` (empty)
     - 1
     - kept, dead
     - only entry 0's empty flag is read, and a flag of its own renames ``current_run[0][29]`` (not tried)
   * - ``u_assoc.g_finish[0..3].data[60]`` (index LSB)
     - 4
     - kept
     - read by the assertion at ``rtl/rpe_assoc.sv:934``
   * - ``u_assoc.window_start[0][11:0]``
     - 12
     - kept
     - B reads it as the parent start (``rtl/rpe_assoc.sv:512``)
   * - ``u_region_merge.s3_read``, ``s3_read_root``, ``s4_read``, ``s4_read_root``
     - 18
     - kept
     - read by the assertion at ``rtl/rpe_region_merge.sv:1308``, stage 3 feeds stage 4
   * - ``u_tile_store.merge_pending[1:0]``
     - 2
     - kept
     - drives ``tile_valid``, read by the assertion at ``rtl/rpe_region_merge.sv:1306``
   * - ``u_region_merge.u_table_bank0.rd_data[31:30]``
     - 2
     - kept
     - wrapper read port
   * - ``u_region_merge.u_table_bank2.rd_data`` and ``u_table_bank3.rd_data``
     - 64
     - kept
     - wrapper read port, B reads 60 of them (votes)
   * - ``u_run_buffer.g_bank[0/1].u_bank.read_data``, bits 23 to 31 and 55 to 63
     - 36
     - kept
     - wrapper read port (spare record bits)
   * - ``u_tile_store.u_reserved_bank.rd_data``
     - 32
     - kept
     - wrapper read port, B reads all 32

=====================================  =============  ============
figure                                 before         after
=====================================  =============  ============
A, register bits removed               260            246
A, register bits kept                  9,137          9,137
A, cells at synthesis                  35,163         35,163
B, register bits removed               156            142
B, cells at synthesis                  37,679         37,679
=====================================  =============  ============

The checks on the edited tree::

  make frozen-check        netlists identical (235,222 lines, 35,163 cells)
  make frozen-check-fails  the damaged netlist was refused
  B against B before edit  netlists identical (251,904 lines, 37,679 cells)
  bench, revision A        lock, design, bench PASS (16 of 16 items)
  bench, revision B        lock, design, bench PASS (16 of 16 items)
  make monitors, A and B   regions, reg_reset, reset_sweep passed

A proof that pairs registers one to one cannot hold on this RTL. The
reference for the equivalence check keeps every register word that has a
reader, whole, so 9,255 bits of A's reference face 9,137 flip-flops. The 118
bits without a partner are the five dead groups kept above (76), the index
LSB read only by the assertion (4), and the wrapper bits of bank 0 and the
run buffer (38). A paired run against the synthesized netlist ended without
an answer in 24 s, naming 118 golden register bits without a partner.
Allowing unread registers to go unpaired is refused together with pairing, so the proof keeps its free
registers. Even with all five dead groups removed, 42 bits would stay
unpaired.

The equivalence check of the placed netlist (``make equivalence``, the target's name since release 1.2), the mutants
and the layout stages were not run. ``current_run[1][29]`` was
not taken out. The four edits that change the netlist were not
benched.
