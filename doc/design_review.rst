Design review
=============

The plan of Severn-VSE was reviewed against the block owner's requirements
before any design work, by working concrete cases through it and recomputing
its budgets. Only faults with a failing case were kept. A second review of the
revised plan followed, then the changes that the project made to the plan,
and then a review of the Specification page in the same way. The findings
of the revision B verification and the review of the plan for revisions A1
and B1 follow. Each row gives
the failing case, its severity, the fix or the reason for none, and the
bench run or flow run that covers it. Bench runs are the top-level testbench
runs named in the table. A flow run that does not exist yet is marked as
planned.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - In ``{"items":[{"price":1},{"price":2,"qty":3}]}`` the first element has no ``qty``, but null entries sent only at the record end gave ``qty`` one entry for two elements.
     - Serious
     - At each matched object close and at the end of each array element, null entries go to the leaf columns below that received nothing, at that point's levels.
     - shredding run
   * - O2
     - A first object with provisional IDs 0 to 7 got one-byte IDs, and the sort gave those names final IDs 292 to 299.
     - Serious
     - The field-ID width is fixed for the batch, one byte where ``NAME_MARK`` is at most 256 and two bytes otherwise.
     - batches run
   * - O3
     - Two keys of colliding names (equal tag and length, different bytes) two beats apart both inserted, because the first key's mismatch appeared after the second key decided.
     - Serious
     - A key waits at the decision stage while an older key in the same or the previous row waits for its name compare. A mismatch returns the key with that bank marked occupied.
     - dictionary run
   * - O4
     - A ten-field object holding a six-field object took 35 beats in 44 cycles (795 per 1,000), because a close of 9 to 16 fields needed a second stack read.
     - Serious
     - Registers keep each open container's entry count and value size, so a close stalls at most three cycles for any count. The mix takes 41 cycles (854 per 1,000).
     - workload run
   * - O5
     - The sorter could not find a name's pointer and length, which only the hashed dictionary held.
     - Minor
     - Each insert writes pointer and length into the ID remap word of its provisional ID. The sort works in the object stack, which is empty at a batch end.
     - batches run
   * - L1
     - A record 32 levels deep with 40 fields a level filled the 1,024 stack entries before any close, and a record over 16 KB waited for space that only its own departure could free.
     - Serious
     - Per-record limits (32 levels, 1,024 open entries, 512 containers, 8,192 encoded bytes, 255-byte names), with every overflow dropped to an error frame. Backpressure only stalls.
     - limits run, nesting run
   * - L2
     - With 8,000 name bytes and a byte mark of 8,064, a new 200-byte name did not fit, its record was dropped, and the count stayed below the mark, so every later such record was dropped too.
     - Serious
     - A record dropped for dictionary space arms the batch end itself.
     - batches run
   * - L3
     - After a core reset inside ``{"a":{"b":1},"c":{"d":2}}`` the parser took ``{"d":2}`` as a whole record, and a variant frame cut by the reset ended without ``var_tlast``.
     - Serious
     - ``tok_tlast`` marks a record's last beat, a record that the reset cut is discarded, and the first transfer on each output after a core reset is a restart marker. S6 later refined the resynchronization.
     - core_reset run
   * - L4
     - Revision B's fourth-probe rule: a record of 600 new names needs a fourth probe in an empty dictionary for about 87% of random name sets, so every such record ends its batch and costs a sort.
     - Serious, as a property of the rule
     - No change. The rule is the block owner's, and the Integration page states the behaviour.
     - fourth_probe run: three records whose own 13 names need a fourth probe in an empty dictionary each end their batch, one of them twice, and so does a record of 600 random names. On revision A the same records (fourth_probe_a) end no batch.
   * - L5
     - A reset 300 ps after an edge left ``tok_tready`` high at the next edge, so the tokenizer counted a beat that the block dropped. ``var_tvalid``, ``col_tvalid`` and ``apb_pready`` behaved alike.
     - Serious
     - Each is ANDed with its domain's synchronized reset, which falls as soon as the reset pin does. F3 adds the timing rule that this needs. In revisions A1 and B1 the three core ports are ANDed with the ``rst_n`` pin itself, because the synchronizer's clear-to-output delay and the reset tree behind it left the tokenizer's budget 87 ps short on the synthesized netlist.
     - core_reset run, apb_reset run
   * - B1
     - Two half-width stacks of ID remap side by side in column 3 left the western pair's pins against a macro edge.
     - Serious
     - ID remap 0 and 1 stand in column 3, and 2 and 3 stand back to back south of it, with both pin edges facing open area.
     - placement_3 run, floorplan check
   * - B2
     - The static drop was worked at 0.7 V. At 0.63 V, 3% is 18.9 mV, and at 0.23 A a rail of 0.1 ohm drops 3.6%.
     - Serious
     - Each rail is sized to about 0.08 ohm, and the drop is judged at the slow corner.
     - placement_3 run (own estimate, 1.9%), sign-off run (planned)
   * - B3
     - Six columns, three 18 um channels and two bands came to 182 um against a 176 um core.
     - Minor
     - Column staging leaves the north columns, so five columns, two 21 um channels and the bands fill 176 um. F1 corrects where it goes.
     - placement_3 run, floorplan check
   * - B4
     - Registering every SRAM output put the name window at cycle 5 and the compare at cycle 6, one cycle later than the stage table showed.
     - Minor
     - The table gains the cycle. The ID reaches the serializer at cycle 7, within the eight-stage delay line.
     - dictionary run, workload run

Second review
-------------

Each of these was settled the way the Interface page now specifies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A record dropped for reason 4 at its last close had already sent its first column values, so the table writer held partial rows.
     - Serious
     - Every record ends on the column output with a record marker that commits or cancels the entries since the previous marker.
     - limits run
   * - S2
     - In ``{"a":[1,000 numbers],"b":[7],"c":8}`` the header of ``a`` must read 1,001 stack entries, but the close released the input after three cycles, and ``b`` and its element overwrote entries not yet read.
     - Serious
     - A new entry that would overwrite an unread one stalls, and a later close waits until the earlier header is done.
     - nesting run
   * - S3
     - With ``xs`` an array of integers, ``{"xs":[1,null,3]}`` gave two entries, so the element positions in the repeated column shifted.
     - Serious
     - The null rule applies at the end of every array element, whatever the element is. The column gets 1, null and 3.
     - shredding run
   * - S4
     - With ``NAME_MARK`` at 250 and one-byte IDs, a record that inserted twelve names from a count of 248 received IDs up to 259, which do not fit a byte.
     - Serious
     - With one-byte IDs the batch's name capacity is 256. A record that needs the 257th name is dropped for dictionary space (reason 7) and ends the batch.
     - batches run
   * - S5
     - Records of a batch that left before a core reset were later decoded with the next batch's metadata frame, because the reset lost their dictionary.
     - Serious
     - The restart marker means that the table writer discards every record since the last metadata frame, with its column rows.
     - core_reset run
   * - S6
     - A core reset between records made the parser discard to the next ``tok_tlast``, which ended the first complete record, so that record was always lost.
     - Serious
     - A record's first beat is a ``RECORD`` token. After a core reset the parser discards only up to the first ``RECORD`` token.
     - core_reset run, tokens run

Changes made by the project
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Headers are finished in post-order but go out in pre-order, so a record leaves only after its root closes. With the plan's 16 KB per record, one record could fill staging with its values and leave no room for its own headers, and nothing could leave to make room.
     - Serious
     - Staging keeps values and headers apart. The record limit is stated on the encoded value (8,192 bytes, half of staging, so one record drains while the next is built) and on containers (512, the table of header positions).
     - limits run, backpressure run
   * - P2
     - A schema cannot name fields by provisional ID, because the IDs change with every batch, and the parser's stack had no room for the schema state without widening the input band's timing.
     - Minor
     - The shredder keeps its own 32-level context stack and matches names by parent, CRC-32C and length. Names that share length and CRC-32C under one parent are taken as one (about one pair in 2\ :sup:`32`).
     - shredding run, registers run
   * - P3
     - The parser could not know a value's size, which depends on its encoding (integer width, string header).
     - Minor
     - The parser no longer tracks value sizes. The serializer keeps each open container's entry count and value size.
     - nesting run, workload run

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - South band: ID remap 2 and 3 end at x = 87.2 um, leaving 88.8 um to the east edge. Two back-to-back pairs of column staging with a 21 um channel need 87.9 um, so remap 3's pins and column staging 0's pins end up 0.9 um apart, and the 34.4 um east region cannot go on south.
     - Serious
     - Column staging continues columns 4 and 5 southward in their orientations (252 um tall), and ID remap 2 and 3 face the south end of channel B.
     - Placement run (planned)
   * - F2
     - Port budgets: a ``tok_tdata`` register clocked 30 ps ahead of the mean arrival has 290 ps, not the 320 ps of the budget table, because budgets count from the mean.
     - Minor
     - The budgets subtract the 30 ps skew allowance too: 290 ps on the west edge, 490 ps on the east edge, 4,940 ps on APB.
     - Sign-off run (planned)
   * - F3
     - Reset in mid-transfer: ``rst_n`` falls 600 ps after an edge, and ``tok_tready`` falls about 100 ps later. The tokenizer needs ready settled 650 ps before its next edge, so its registers can take the beat in part.
     - Serious
     - ``rst_n`` must fall within 200 ps after a ``clk`` edge, or reset the tokenizer and the table writer's port logic with it. The paths from ``rst_n`` to the three gated ports need a bound in the constraints. In revisions A and B that bound never reached them, because the timer stops at the synchronizer's clear pin. Revisions A1 and B1 time through the clear arcs, with ``rst_n`` arriving 200 ps after the edge, and gate the ports with the pin. The wire's resistance decides the path, so the global route assigns its layers by resistance, and the pin stands at the west end of the south edge, 156 um from the port (230 um before). After global routing A1 met it by 8.3 ps and B1 by 24.5 ps in runs/a1_b1_layout_3, and missed it by 4.5 ps and 28.7 ps in runs/a1_b1_layout_4, whose first repeater from the pin also drives the branch to the east edge.
     - core_reset run (logic); timing of A1 and B1 after global routing (met on both in runs/a1_b1_layout_3, missed on both in runs/a1_b1_layout_4; sign-off not run)
   * - F4
     - Reset in mid-transfer: a reset at the third beat of a five-beat record frame leaves the packet open, and the restart marker follows with no ``var_tlast`` before it, so a packet receiver joins it to the cut frame.
     - Minor
     - A beat with ``var_tuser`` 3, or ``col_tid`` 63 with ``col_tuser`` 2, starts a restart marker whatever packet is open. The Integration page says so.
     - core_reset run
   * - F5
     - A core reset alone returns the schema table and the marks to their reset values, and ``tok_tready`` rises as soon as the dictionary clear after release ends. Rewriting 32 schema words and two marks takes at least 2 us, so about 85 eight-field records are shredded against an empty schema with the default marks.
     - Serious
     - The block has no input enable. The Integration page requires the tokenizer to be held after a core reset until software has rewritten the schema table and the marks.
     - core_reset run (reset values only)
   * - F6
     - A token error between records (a stray beat, or the tail of record A after its root close came without ``tok_tlast``) made the parser discard to the next ``tok_tlast``, across the ``RECORD`` token of record B, so B left no frame, no marker and no count.
     - Serious
     - Closed. The Interface page's token rules now end that discard at a ``RECORD`` token as well, as the discard after a drop already did; the parser and the model follow. A drop inside a record always ended at a ``RECORD`` token.
     - tokens run: a stray beat, then several, each followed by a good record that is encoded; the run fails on the parser before the change (col packet 78)
   * - F7
     - Batch end racing a flush: ``NAME_MARK`` is reached during record R, and the ``CTRL.FLUSH`` request reaches the dictionary in the cycle that R's end takes the batch end. One design merges the two, another sends a second, empty metadata frame.
     - Minor
     - Both outcomes are allowed, because the crossing makes the cycle unknowable. The table writer must accept empty metadata frames.
     - batches run (the race is not forced)
   * - F8
     - A batch starts with ``NAME_MARK`` at 200 (one-byte IDs, capacity 256). Software writes 600 between records, and the 257th name drops a record instead of the mark ending the batch.
     - Minor
     - A mark write that changes the ID width is followed by a ``CTRL.FLUSH`` write, so that the new width starts with a new batch. The Integration page says so.
     - None (a rule for software)
   * - F9
     - Records that repeat the same eight names insert nothing after the first, so no mark is reached, and the table writer, which needs the metadata frame to map IDs, holds every record.
     - Minor
     - The tokenizer or software must end a batch at a bounded interval with a ``FLUSH`` token or ``CTRL.FLUSH``. The Integration page says so.
     - None (a rule for the integrator)
   * - F10
     - Schema edge case: ``{"a":1,"a":2}`` with ``a`` a leaf. The second entry has no array that started a new element, so it has no repetition level, and the column gets two entries in one row.
     - Serious
     - Only the first occurrence of a matched name in an object is shredded. Later ones and their contents are skipped, and the variant value keeps them all.
     - Shredder unit bench (duplicate names), dictionary run (variant value)
   * - F11
     - Throughput: a record that repeats a 200-byte key hits a name of 13 beats, whose compare takes 13 windows after the decision, about 12 cycles more than the delay line hides.
     - Minor
     - The one-beat-a-cycle rate is stated for names of up to 16 bytes. Longer hits stall about one cycle for each further 16 bytes.
     - dictionary run (function), workload run (rate)
   * - F12
     - Throughput: with 31 leaf columns below an array of objects, ``{"xs":[null, ... 200 times]}`` makes five null beats for each one-beat element, so the input stalls with no close in sight once column staging's 512 beats are full.
     - Minor
     - The Specification page states this stall.
     - shredding run (function)
   * - F13
     - Throughput: an array of 400 strings of 16 bytes encodes 19 bytes for each input beat, so the variant output, at 16 bytes a beat, limits the input to about 842 beats per 1,000 cycles.
     - Minor
     - The Specification page states this limit. It stays above the 800 that the workload needs.
     - backpressure run (function)
   * - F14
     - Reset in mid-transfer: an APB master that is not reset holds ``apb_psel`` and ``apb_penable`` through a 40 ns ``presetn``. After release the idle block either never answers or performs a write that the reset should have ended.
     - Minor
     - ``presetn`` is the APB bus reset and resets the master too. A leftover access phase after release is completed with ``apb_pslverr`` and no effect.
     - apb_reset run

Findings from the revision B verification
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A key found at its second probe stalls the input 7 cycles, and 20 new names that alternate with 20 hits take 82 beats in 176 cycles. The Interface page gave one beat a cycle for short names, and the Specification page a hold only where keys share a row, but the decision holds every insert behind any name compare.
     - Minor
     - The Interface page gives the dictionary waits (6 cycles a further probe, at most 8 for a new name behind a hit, at most 16 for a new name over 16 bytes), and the Specification page describes the wider hold. The RTL stays as it is. In revisions A1 and B1 the fix of V4 holds a key that spills within two keys behind a hit for one more lap, so it waits 6\ *p* + 1 cycles at probe *p* (13 instead of 7 at the second probe). The other two bounds hold there too, and the 20 new names with 20 hits still take 82 beats in 176 cycles.
     - dictionary run, which holds the waits to those figures (41 cycles in its probe section on A and B, 71 on A1 and B1)
   * - V2
     - Revision B on 30 records of 64 names drawn from 600: one batch end after 509 names stalls the input for 27,217 cycles, and the other dictionary waits stay at 3,401 cycles against 3,223 on revision A. Revision B takes 113 beats per 1,000 cycles, revision A 565.
     - Serious, as a property of the rule
     - No change. The rule is the block owner's. The Specification and Integration pages give the figures.
     - fourth_probe run (B) and fourth_probe_a run (A), on the same records
   * - V3
     - One record holding an array of 300 strings of 16 bytes runs at 962 beats per 1,000 cycles, two records of 400 such strings back to back at 548, and one record of 300 strings of 32 bytes at 452. The Specification page derives 842 from the variant output for the first two.
     - Minor
     - Open for a fix. The cause, a bound on the rate of a run and the measurements follow this table. The Specification and Interface pages now give the measured rates in place of 842.
     - None of the bench runs. Measured on the testbench with string-array cases that are not among its runs (below)
   * - V4
     - Reproduced. Name T is in row 10, key K_old has T's CRC-32 and length but other bytes, and row 20 holds four other names. K_old, the end of its record R1, the start of R2 and K_young (row 20) reach the dictionary in cycles *c* to *c* + 3, which happens after a drop (a ``RECORD`` token right after K_old's name). K_old's compare is pending from *c* + 2, and R1's end is decided at *c* + 3 with no batch end. K_young spills to row 21 at *c* + 5, because a spill, unlike an insert, did not wait behind a pending key. K_old's compare fails at *c* + 6, K_old is inserted at *c* + 8, and R1's end, decided again at *c* + 9, takes the batch end that a ``CTRL.FLUSH`` reaching the dictionary at *c* + 3 to *c* + 8 armed. K_young enters the new batch in row 21 with ID 0, and a later key of its name misses in row 20 and is inserted again with ID 1. The new batch's metadata frame lists the name twice and its name count is one too high. K_old as the sixth name with ``NAME_MARK`` at 6, K_old's bytes reaching ``BYTE_MARK``, no space and, in revision B, the fourth-probe end do the same without a flush. Well-formed records reach it too, one lap later, as given after this table.
     - Serious
     - A spill waits behind a pending older key as an insert does (``spill`` in ``vse_dict`` gains ``~older_pending``), so a key that spills right behind a hit waits one lap more, six cycles. Revisions A1 and B1 carry the fix as a metal-only ECO of spare gates on each released routed database. The physical ECO has not been made yet. Revisions A and B keep the fault, and the Interface page lists it as their erratum.
     - ``make erratum``: A fails 11 of 15 cases (a flush at *c* + 3 to *c* + 8, ``NAME_MARK``, ``BYTE_MARK``, no space, column backpressure, paced records), B 12 of 16 (also the fourth-probe end), A1 and B1 pass every case. The same cases also run in the dictionary run and the fourth-probe runs of the A1 and B1 benches. The dictionary unit bench's back-to-back mode fails all 4 of its runs on the released RTL and passes all 9 runs of the unit bench on the fixed RTL. The bench's random runs never reached the case. In one sweep of 1,000 random mixes of well-formed records outside the bench, whose scripts are not kept, 38 failed on revision A.

The stalls of finding V3 have three causes, in the serializer and the
variant output. Within a record, a 16-byte string adds 17 bytes to the
serializer's packer, which passes one 16-byte line a cycle to the staging
write queue. Every sixteenth string therefore finds the packer full
(``room_value`` low at a ``pk_fill`` of 32), and the input takes 16 strings in
17 cycles, 941 beats per 1,000 cycles. The single record of 300 strings
shows 962 because the queues ahead of the packer absorb its first stalls.

Between records two waits add up. At the array's close the header builder
reads the offsets back from the object stack, eight every three cycles (156
cycles for 400 strings), and the root close right behind it waits for that
job (``close_free`` low while ``job_active``). Values and headers also share
only the lower half of staging, an 8 KB ring, because the upper half holds
the descriptor slots, and the variant output frees a record's lines only at
its frame end (``free_line`` at ``end_item``). A record of 400 such strings
encodes 7,614 bytes, so the next record places 34 strings and then waits with
``ring_value`` low until the whole record has left. Two such records take
1,476 cycles: 423 for the first record's input, 196 until its frame starts,
487 for its output and 371 for the rest of the second record.

A string of 17 to 63 bytes takes a descriptor slot, and its header byte is
filled by a read-modify-write of the slot's staging line (``rm_state``, five
cycles) behind a queue of two. The string's last beat waits at ``ev_hole``
while ``rmq_count`` is 2, so each such string costs five cycles. The variant
output then spends about 6.6 cycles on each 32-byte string (a generated
header, a container end, three line reads, and one descriptor read with two
cycles of wait for every two strings), more than the serializer. The record
of 300 strings of 32 bytes encodes 10,514 bytes. It breaks the 8,192-byte
limit after about 250 strings and is dropped with reason 4, so its 452 mixes
two beats in five cycles before the drop with the discard after it.

For a run of records that each hold one array of *N* strings of *L* bytes, a
record takes no more than the largest of the periods below, in cycles. Here
*c* is the serializer's cost of a string (1 cycle up to 15 bytes, 17/16 at 16
bytes, 5 from 17 to 63 bytes), *S* is the encoded record in bytes and *w* its
offset width.

* Serializer: *N* (*c* + 3/8) + 16.
* Variant output: *S*/16 + 12 for strings of one beat, and *N* (3.5 + (*L* + 15)/16 + *w*/16) + 10 for strings of 17 to 63 bytes.
* Value ring, where fewer than *N* strings of the next record fit in 8,192 - *S* bytes: *c* for each string that does not fit, plus 3\ *N*/8 + 55, plus the variant output's period.

The terms for each string follow from the units above. The constants are the
pipeline's latencies as measured, rounded up so that every measured period
stays under the bound. A run of such records therefore holds at least
1,000 (*N* *b* + 5) / *P* beats per 1,000 cycles, where *P* is that period
and a string takes *b* beats (one up to 16 bytes, two up to 32 and so on).
At eleven further sizes, from 20 to 700 strings of 8 to 48 bytes, the
measured period was also under the bound, by 0.3% to 13%.

.. list-table:: String arrays, in beats per 1,000 cycles unless stated
   :header-rows: 1
   :widths: 10 10 9 9 9 12 12 11 18

   * - Strings
     - Record (bytes)
     - One record
     - Two records
     - Eight records
     - Record period, measured (cycles)
     - Record period, bound (cycles)
     - Bound for a run
     - Limit
   * - 100 x 8
     - 1,111
     - 1,000
     - 846
     - 739
     - 147
     - 154
     - 684
     - serializer
   * - 300 x 8
     - 3,314
     - 1,000
     - 843
     - 748
     - 422
     - 429
     - 711
     - serializer
   * - 400 x 8
     - 4,414
     - 1,000
     - 841
     - 747
     - 561
     - 566
     - 715
     - serializer
   * - 100 x 16
     - 1,911
     - 1,000
     - 810
     - 702
     - 156
     - 160
     - 657
     - serializer
   * - 300 x 16
     - 5,714
     - 962
     - 614
     - 484
     - 674
     - 702
     - 434
     - value ring
   * - 400 x 16
     - 7,614
     - 957
     - 548
     - 415
     - 1,053
     - 1,082
     - 374
     - value ring
   * - 100 x 32
     - 3,511
     - 441
     - 399
     - 322
     - 653
     - 667
     - 307
     - variant output
   * - 200 x 32
     - 7,011
     - 420
     - 251
     - 193
     - 2,257
     - 2,278
     - 177
     - value ring
   * - 300 x 32
     - 10,514
     - 452
     - 451
     - 450
     - none
     - none
     - none
     - dropped, reason 4
   * - 400 x 32
     - 14,014
     - 523
     - 522
     - 522
     - none
     - none
     - none
     - dropped, reason 4

The rates were measured on the testbench of the released RTL
(``+period_ns=1.0``, both outputs always ready, no schema entries), with
cases built from the case generator's record functions and not kept among its
runs. Each case first inserts the name ``s`` with one record and drains, so
every measured key hits. A rate is the bench's own figure, from the first to
the last measured beat. The measured period is the mean spacing of the record starts from the
second record to the eighth, taken from signal traces of the same cases.

The figure of 842 in F13 above, which the Specification and Interface
pages (sections Throughput) gave until these measurements, is wrong for
these records. A
record leaves only after its root close, so the variant output does not run
while the record's own values come in, and inside a record the packer sets
941 for 16-byte strings. Over a run the rate falls to 673 for records of 100
such strings and 384 for records of 400, set by the header build and, above
about 4 KB, by the value ring. Strings of 32 bytes, also a multiple of 16,
run at about 300 or less, and 300 of them break the record limit. The reason
that the Specification page gives for that limit (section Serializer, staging
and variant output, half of the staging so that one record drains while the
next is built) did not hold either. Values have only the 8 KB ring, so a
record over about 4 KB does not drain while the next one is built, and the
Specification page now says so.

The four requests of V4 never reach the dictionary input on consecutive
cycles from well-formed records. ``vse_name_hash`` sends every event through
one output register for both the delay line and the dictionary
(``out_hev_valid`` and ``out_dreq_valid``), and K_old's value holds it for at
least one cycle with no request, so K_old's request and its record end are at
least two cycles apart. Output backpressure only holds that register. The
probe ring can still put them on consecutive decisions. When an older key of
K_old's record spills (K_prev, found at its second probe), K_old is not the
oldest undecided key at *c* + 2 (``turn`` low) and goes round the ring once.
A new name held behind a hit's compare does the same. If the delay line
stops in that lap (``mev_ready`` and so ``hev_ready`` low) with K_old or its
value in the name hash register, the record end enters the ring at *c* + 7,
right behind K_old's second lap. K_old is found at *c* + 8, the record end
and the next record's start are decided at *c* + 9 and *c* + 10, and K_young
spills at *c* + 11 while K_old's compare is pending. The rest follows one
lap later than in the drop case.

Column backpressure stops the delay line in this way. ``vse_col_out`` takes a
record's verdict (``verdict_ready``) only when the record's marker leaves,
so the serializer keeps ``verdict_valid``, cannot take the next root close,
and its input queue fills (``queue_open`` low). After the column output is
released, the serializer takes one one-field record every 9 cycles, because
each root close waits for the previous header job (``close_free``), so the
input moves for 4 cycles in every 9. The ``spill_backpressure`` case holds
``col_tready`` low for 400 ns after R0 and puts 12 one-field records ahead
of R1. It fails on revisions A and B, and the same records without the hold
pass. With 7 to 18 such records and holds of 100 to 1,600 ns every variant
tried failed on revision A, and holding ``var_tready`` instead failed with 6
to 14 records. Revision A1 passed all of these variants. A run of one-field
records paces the input in the same way with no backpressure at all, and the
``spill_paced`` case (14 of them) fails on revisions A and B.

Review of the plan for revisions A1 and B1
------------------------------------------

The plan for the metal-only ECO was reviewed in the same way, against the
requirements, the released design and the notes of the sign-off command.
E1, E4 and E5 concern the physical ECO, which has not been run yet, so their
fixes are still plans.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ECO routes of revision A rerouted every net and stopped on DRT-1231 at untouched scan pins, so an incremental route holds no wire on this design, and the held-layer check of sign-off would fail.
     - Serious
     - The changed nets are routed in a scratch session that reads the DEF, with every held net made special and routing limited to the chosen layers. Its result is spliced into the patched database.
     - ECO of A1 and B1 (planned)
   * - E2
     - A flush's record is free by the Interface page, so a fixed expected output for each flush offset would fail a correct design.
     - Serious
     - The cases judge what the fault breaks: every name once in each metadata frame, the right name count, and one field ID for every occurrence of a name within a batch. Where the output is fixed (``NAME_MARK``, no space, fourth probe), the model must also agree.
     - ``make erratum``, dictionary and fourth-probe runs of A1 and B1
   * - E3
     - The bench already holds twelve runs, the most that sign-off allows. A thirteenth run fails every level, and a failing case inside a released run would hide later regressions of A and B.
     - Serious
     - The cases join the existing dictionary and fourth-probe runs of the A1 and B1 benches through the ECO patch. The released revisions keep their bench, and ``make erratum`` runs the cases on all four levels.
     - Sign-off function groups of ``vse_a1`` and ``vse_b1`` (bench 16 of 16, lines 97.96%, branches 97.28%, mutants 28 of 30 and 18 of 20 control, for each), ``make erratum``
   * - E4
     - A rebuilt start database may not be the released one, and the metal masks of A1 and B1 must fit the base layers of A and B.
     - Serious
     - The ECO stage checks its start database against the recorded sums of the released one and stops on a mismatch.
     - ECO of A1 and B1 (planned)
   * - E5
     - A rerouted net loses its wires on every layer, so a changed net or spare tie net with wires on M4 or above changes those masks even where its new wire stays low.
     - Serious
     - The spare gates, tap points and tie connections are chosen by the layers that their nets use in the released DEF, and the frozen layers (V3 and M4 up) are committed before the route.
     - ECO of A1 and B1 (planned)

Closure of revision A
---------------------

Each class of miss that the first routed design (runs/first_pass_2) and
the second pass (runs/second_pass_1) left, with its cause and where the
first closure pass (runs/closure_1) stands on it. Figures from that pass
are on the flow's extraction of the routed database unless the sign-off
run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Class
     - Miss and cause
     - Fix
     - Where it stands
   * - R1
     - Setup at SS: -27.4 ps in the first pass and -15.5 ps in the second, on the variant output FIFO and the serializer's packing registers. Routing and extraction cost 16 ps after global route.
     - Repair may take SLVT cells; setup repair at global route keeps 20 ps in hand.
     - Global route +19.4 ps; routed -3.5 ps at one clock gate enable (``dict.s6_gate``), 22.9 ps lost to routing. Open in the sign-off run of runs/closure_1, for the ECO stage.
   * - R2
     - Hold at FF: -25.4 ps at ``tok_in.entry_valid``. A level-7 tree buffer stood 100 to 118 um from its 14 leaf buffers, across the dictionary's memories, where legalization had pushed it.
     - Tree buffers more than 40 um from the centre of their loads move there before legalization.
     - The token input's registers met hold after routing. Hold after routing misses only on scan inputs in the name store (-14.9 ps at FF, -3.9 ps at SS). Open in the sign-off run: -14.3 ps at FF on 10 scan inputs, for the ECO stage.
   * - R3
     - 15,818 hold buffers, 9,295 of them driving another hold buffer.
     - Hold repair with the kit's HB delay cells; a census by class at every stage.
     - 5,244 at global route (scan 2,234, functional 2,629, port 355, memory 26), 201 driving another.
   * - R4
     - Removal of ``rst_n`` at ``core_reset.stage1``: -57.3 ps in shift at SS.
     - Repair times removal from the reset ports (dfcec1d).
     - Closed: removal met in both modes at every corner in the sign-off run of runs/closure_1.
   * - R5
     - Slew: 194 pins in the first pass, 336 after routing in the second.
     - Slew and load repair before routing keep a 15% margin.
     - 29 pins after routing, at most 14.3 ps over. Open in the sign-off run (29 at SS, 11 at TT, 26 at FF), for the ECO stage.
   * - R6
     - Clock pin slew at TT: 73.5 ps on 11 pins against 60 ps.
     - The memory clock buffers and the moved tree buffers; no change of its own.
     - Closed: 49.8 ps at TT in the sign-off run of runs/closure_1.
   * - R7
     - Clock insertion about 500 ps at SS.
     - Moved tree buffers; no change of tree structure yet.
     - Extracted insertion 396.9 to 465.7 ps at SS, mean 419.7 ps.
   * - R8
     - Register spread 69.0 ps at SS against 60, port registers up to +37.4 ps against 30.
     - Moved tree buffers.
     - Open: 68.7 ps and +33.8 ps at SS; FF passes (52.2 ps, +28.9 ps). The late end is the dictionary's gated registers, whose clock gates stand 50 to 150 um south of them (doc/images/clock.png).
   * - R9
     - Probe decision 70.8 ps after routing, behind three hold buffers that hold repair put on its data input for a short path from a register on an earlier gated branch into a register on the far tree buffer's net.
     - The moved tree buffer removed the skew that made the short path a hold miss.
     - 111.0 ps at global route. 87.3 ps after routing on the flow's extraction at SS. Not yet stated from a sign-off run.
   * - R10
     - 10 router markers in the first pass at abutted memories; no global route overflow.
     - Gaps between stacked memories (3fdb09a).
     - 0 markers after six iterations, no antenna violation, 23.8% global route usage and no overflow. Closed in the sign-off run of runs/closure_1: 0 rule violations, opens or shorts.

The second closure pass (runs/closure_2) changed the classes as follows.
Its sign-off run judged the routed design before the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Class
     - Change
     - Where it stands
   * - R1
     - None beyond the first pass's.
     - Worse: global route -1.7 ps, routed -40.9 ps on 52 endpoints in the sign-off run (39.2 ps lost to routing). The ECO's repair closed it on its own estimate with 20 resized cells, but its router did not finish (DRT-1231).
   * - R2
     - Port buffers, and repair keeps off the port nets.
     - One miss at global route, ``tok_in.write_pointer`` at -15 ps FF, which repair gave up on (its SS setup slack is too small for the delay). Its register's clock is late (+27 ps at SS, +22 ps at FF about the mean). -2.6 ps at FF in the sign-off run, the only hold miss; hold met at SS and TT. The ECO's hold repair mended it on its own estimate. Open at the cause.
   * - R3
     - None.
     - 4,747 at global route (scan 2,324, functional 2,364, memory 59), 134 driving another.
   * - R5
     - Port buffers.
     - 48 slew pins at SS in the sign-off run, which the ECO buffers; the 38 unbuffered input ports of the first pass pass, and 17 ``scan_out`` outputs without a buffer are buffered at placement from 26ccb79.
   * - R8
     - None.
     - Open: routed 64.0 ps at SS (43.1 ps at FF); port registers now pass (+29.6 ps at SS).
   * - R9
     - None.
     - 33.3 ps after the tree, behind an HB4 on ``dict.s3_decision_take``'s data input, then 112.2 ps at global route.
   * - R10
     - None.
     - 0 markers after six iterations, 22.95% usage and no overflow at global route.

The third closure pass (runs/closure_3) changed the classes as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Class
     - Change
     - Where it stands
   * - R1
     - ECO stage by flavour swaps, then repair with sizing, a new route and swaps.
     - Global route +3.8 ps, routed -12.4 ps, new route -44.7 ps on the flow's extraction; after the swaps +0.25 ps at SS in the sign-off run. Closed, thinly.
   * - R2
     - Swaps of clock buffers ahead of a late hold endpoint.
     - +9.1 ps at FF at global route, -5.7 ps routed; +2.1 ps at FF, +4.7 ps at SS in the sign-off run. Closed.
   * - R5
     - Nets over 64 loads split at global route.
     - Worse: the split put 64 loads behind each BUFx2, 3,321 slew pins at SS once extracted (459 ps). After the ECO's repair, new route and swaps, 9 pins at SS in the sign-off run (326.6 ps). Open.
   * - R8
     - Swaps of clock cells for the spread, the RVT clock gates to LVT among them.
     - Own check passes: 54.3 ps at SS, 43.3 ps at FF, port registers within -16.8 to +21.1 ps. Clock pin slew at TT fails in the sign-off run (64.8 ps on 9 pins), cause not yet found.

The fourth closure pass (runs/closure_4) reran the ECO stage on the third
pass's route and closed the classes that were still open. Figures are
from the whole sign-off run of its final design (eb9bf32), SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Class
     - Change
     - Where it stands
   * - R1
     - Repair setup margin 10 ps, swap session margin 6 ps.
     - Closed: +7.78 ps at SS, +108.7 ps at TT, +157.4 ps at FF, both modes.
   * - R2
     - None beyond the third pass's.
     - Closed: +12.1 ps at SS, +6.4 ps at TT, +2.79 ps at FF, both modes.
   * - R3
     - None.
     - 5,442 hold buffers (scan 2,594, functional 2,401, port 388, memory
       59), 326 driving another; 4.8% of the 112,987 cells.
   * - R4
     - None.
     - Closed: removal +45.6 ps at SS in shift.
   * - R5
     - Data nets with a load over 230 ps on the extraction get a buffer
       between driver and far loads (flow/slew_repair.tcl), since the
       resizer judges its own fixes by wire load.
     - Closed: no pin over the limit at any corner or mode; worst 312.2 ps
       at SS.
   * - R6
     - Balance buffers over 45 ps go to BUFx8, and a leaf buffer is
       copied next to registers more than 20 um away; the skew swaps keep
       register clock pins under 52 ps.
     - Closed: 35.2 ps at TT, no pin over.
   * - R7
     - None.
     - Insertion 397.6 to 454.0 ps at SS (mean 426.0 ps), extracted.
   * - R8
     - Skew swaps read the RVT views and slow early clock cells to RVT.
     - Closed: 56.4 ps at SS, 43.8 ps at FF; port registers -26.7 to
       +19.7 ps at SS (own check); sign-off's port skew 26.7 ps.
   * - R9
     - None.
     - Closed: 124.8 ps at SS into the probe decision registers, from the
       sign-off run's timing tables.
   * - R10
     - None.
     - Closed: 0 markers after 8 iterations of the new route, no
       antenna violation, no overflow.

The RTL match failure of both passes has its cause in synthesis: memory_dff
merged the address registers of 28 register-array read ports, memory_map
rebuilt them as 21 unnamed copies, and the check could pair neither them nor
the registers that read them. Synthesis now runs with ``-nordff``
(runs/rtl_match_1).
