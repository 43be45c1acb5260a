Microarchitecture
=================

This page fixes the units, their ports and the buses between them, so that
each unit can be built and tested on its own. The external behaviour is in
the interface page, and wins wherever the two seem to differ.

Conventions
-----------

Every unit has ``clk`` and ``rst``. ``rst`` is the core reset as the reset
synchronizer releases it, active high, and every functional register that
needs a reset takes it synchronously (``if (rst)`` inside
``always @(posedge clk)``). Data-path registers have no reset. No
functional register has an asynchronous reset. Units with clock gates also
take ``scan_en``, which drives the gates' test enable.

Every stream is valid and ready. A transfer happens on an edge where both
are high. A sender never lowers valid, or changes the payload, until the
transfer. Ready may depend on valid only where a table below says so.

Every SRAM is used through its wrapper, and its read data is registered
before any logic. The kit's macros are single-port with a registered read:
the data of a read with ``ce`` high appears on the macro output after the
next edge, and is undefined in every other cycle, so it must be captured in
exactly that cycle. A write and a read never share a cycle on one macro.

The token events
----------------

The parser turns token beats into events, and the same event bus, widened
at each stage, runs down the pipeline.

.. list-table:: Event kinds (``kind[3:0]``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``EV_RECORD``
     - Root object opens. Depth 1.
   * - 1
     - ``EV_OBJECT``
     - Nested object opens.
   * - 2
     - ``EV_OBJECT_END``
     - Nested object closes.
   * - 3
     - ``EV_ARRAY``
     - Array opens.
   * - 4
     - ``EV_ARRAY_END``
     - Array closes.
   * - 5
     - ``EV_KEY``
     - One beat of a field name. ``more`` is set on every beat but the last.
   * - 6
     - ``EV_STRING``
     - One beat of a string, continued as keys are.
   * - 7 to 11
     - ``EV_INT`` to ``EV_NULL``
     - Scalar values, codes as the token types.
   * - 12
     - ``EV_FLUSH``
     - A ``FLUSH`` token between records.
   * - 13
     - ``EV_RECORD_END``
     - Root object closes. Ends a record that was not dropped.
   * - 14
     - ``EV_DROP``
     - The record is dropped. ``data[7:0]`` is the reason. No other event of the record follows.
   * - 15
     - ``EV_BATCH``
     - A batch end. Only after ``EV_RECORD_END``, ``EV_DROP`` or ``EV_FLUSH``, and only from the delay line on.

Every record is ``EV_RECORD``, its events, then exactly one of
``EV_RECORD_END`` or ``EV_DROP``.

.. list-table:: Event bus fields
   :header-rows: 1

   * - Field
     - Width
     - From
     - Meaning
   * - ``kind``
     - 4
     - parser
     - Event kind.
   * - ``data``
     - 128
     - parser
     - Token payload, as on the input.
   * - ``keep``
     - 16
     - parser
     - Valid bytes for keys and strings, zero otherwise.
   * - ``more``
     - 1
     - parser
     - The key or string goes on in the next event.
   * - ``depth``
     - 6
     - parser
     - Nesting depth of the container that the event is in, or opens (1 for the root).
   * - ``crc32c``
     - 32
     - name hash
     - CRC-32C of the whole name, on the last beat of a key.
   * - ``length``
     - 8
     - name hash
     - Name length in bytes, on the last beat of a key.
   * - ``id``
     - 10
     - delay line
     - Provisional ID of the name, on the last beat of a key.

Units and their buses
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Takes
     - Gives
   * - ``vse_tok_in``
     - token input ports
     - token beats to the parser (``beat_*``)
   * - ``vse_parser``
     - token beats
     - parser events (``pev_*``)
   * - ``vse_name_hash``
     - parser events
     - hashed events (``hev_*``) and dictionary requests (``dreq_*``)
   * - ``vse_dict``
     - dictionary requests
     - dictionary results (``dres_*``), name store and ID remap writes
   * - ``vse_name_store``
     - name bytes, window reads
     - compare results, name windows
   * - ``vse_value_delay``
     - hashed events and dictionary results
     - merged events (``mev_*``) to the serializer and the shredder
   * - ``vse_serializer``
     - merged events
     - staged records to the variant output, verdicts to the shredder
   * - ``vse_var_out``
     - staged records, metadata beats
     - variant output ports
   * - ``vse_dict_sort``
     - batch start
     - final IDs, metadata beats
   * - ``vse_shredder``
     - merged events, verdicts, schema writes
     - column entries
   * - ``vse_col_out``
     - column entries
     - column output ports
   * - ``vse_apb_regs``
     - APB ports, status
     - control, schema writes and reads

Token input to parser
~~~~~~~~~~~~~~~~~~~~~

``beat_valid``, ``beat_ready``, ``beat_data[127:0]``, ``beat_keep[15:0]``,
``beat_user[4:0]``, ``beat_last``. ``vse_tok_in`` is a two-entry skid
buffer whose ready is a register. ``tok_tready`` is that register ANDed
with ``rst_n_sync`` (the synchronizer output, low at once when ``rst_n``
falls) and with ``input_enable`` (low while the dictionary clears).

Parser to name hash
~~~~~~~~~~~~~~~~~~~

``pev_valid``, ``pev_ready``, ``pev_kind``, ``pev_data``, ``pev_keep``,
``pev_more``, ``pev_depth``. The parser checks the token rules, depth and
name length, and emits ``EV_DROP`` and discards on a fault. Between
records it emits ``EV_FLUSH`` for a ``FLUSH`` token and nothing for a token
error, and it counts the latter on ``token_error_pulse``. It holds a
32-level stack of container kinds and a flag for "key expected".

Name hash to dictionary and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The name hash forwards every event, with ``crc32c`` and ``length`` added on
a key's last beat, as ``hev_*``. It also sends the dictionary one request
for each of these events, in stream order:

.. list-table:: Dictionary requests (``dreq_*``)
   :header-rows: 1

   * - ``dreq_kind``
     - Sent for
     - Payload
   * - 0 key beat
     - each ``EV_KEY`` beat
     - ``dreq_data``, ``dreq_keep``, ``dreq_last`` (last beat of the name); on the last beat ``dreq_crc[31:0]`` (CRC-32 of the whole name: row ``crc[7:0]``, tag ``crc[31:8]``) and ``dreq_length[7:0]``
   * - 1 record start
     - ``EV_RECORD``
     - none
   * - 2 record end
     - ``EV_RECORD_END`` and ``EV_DROP``
     - none
   * - 3 flush
     - ``EV_FLUSH``
     - none

The two outputs are a fork: an event leaves when both sides have taken it,
or each side has a small queue. CRC-32 is the IEEE one (reflected,
polynomial ``0xEDB88320``, initial value and final XOR ``0xFFFFFFFF``), as
``zlib.crc32`` gives.

Dictionary results
~~~~~~~~~~~~~~~~~~

One result for each request but the key beats that are not last, in
request order: ``dres_valid``, ``dres_ready``, ``dres_id[9:0]``,
``dres_new`` (inserted by this key), ``dres_nospace`` (a new name that does
not fit; the record must be dropped with reason 7), and ``dres_batch``. A
result with ``dres_batch`` set answers no request: it is a batch end, and
the dictionary sends it right after the result of the record end or flush
that took the end, or at once where it is armed between records. After it
the dictionary takes no request until ``batch_done`` from the sorter, and
before sending it the dictionary finishes every write of the batch, so that
the sorter can read every name and remap word.

The dictionary also gives ``dict_names[9:0]``, ``dict_bytes[13:0]``,
``id_wide`` (the batch's IDs are two bytes) and ``clearing``, and takes
``name_mark``, ``byte_mark`` and ``flush_pulse`` from the registers.

Revision B probe control
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B differs from revision A only in when the dictionary arms a batch
end. Every entry that goes round the probe ring (stages ``s1`` to ``s6``)
carries a two-bit probe count, which stage ``s4`` raises by one each time
the key spills to the next row and which stops at 3. A failed name compare
sends the key back to the same row, so it does not count. In revision A
nothing reads the count, and synthesis removes its registers.

In revision B, an insert whose count is 3 arms the batch end, in the same
way as an insert that reaches a high-water mark (``commit_arm``, in the
cycle after the decision). Such an insert is made at the fourth probe or
later, because the rows of the key's first three probes were full and none
held its name. Nothing else changes:

* The key goes on probing as in revision A, and takes the next provisional ID.
* The end is taken at the end of the key's own record, which is kept and is the last record of its batch. The next record starts with an empty dictionary.
* A key that finds its name at the fourth probe or later arms nothing. That name was inserted at the fourth probe or later by an earlier key of the same record, which armed the end already.
* A key that has no room at its fourth probe drops its record with reason 7, which arms the end in both revisions.

A record whose own names need a fourth probe in an empty dictionary
therefore ends its batch, and so does every later record like it.

The insert arms the end, not the spill from the third probe. A key may
spill while an older key still waits for its name compare, and that older
key may belong to the previous record. If its compare fails, the decision
goes back to it and then to its record end, which would take an end that a
younger record armed. An insert is made only when no older key waits, so no
younger insert can arm an end ahead of a waiting key.

The waiting key's own insert, decided again after its failed compare, can
still arm an end at its record end, by a high-water mark or, in revision
B, a fourth probe, and a flush or a drop for dictionary space can meet its
record in the same way. In revisions A and B a younger key may by then have spilled past it.
That key enters the new batch holding a row of the old one, and a later key
of its name inserts the name again (Design review page, finding V4).
Revisions A1 and B1 close this with the spill hold below.

The probe decision itself is unchanged. The count passes through the
decision stage as part of the entry, and ``commit_arm`` reads it from the
decision register, beside the mark compare that it already reads.

.. list-table:: Registers that revision B adds, all in ``vse_dict``
   :header-rows: 1

   * - Register
     - Name in the netlist
     - Clock
   * - ``s1_entry[183:182]``
     - ``dict.s1_entry[183:182]``
     - ``s1_clock``
   * - ``s2_entry[183:182]``
     - ``dict.decided_entry[183:182]``
     - ``s2_clock``
   * - ``s3_decision_entry[183:182]``
     - ``dict.s3_decision_entry[183:182]``
     - ``s3_clock``
   * - ``s4_entry[183:182]``
     - ``dict.s4_entry[183:182]``
     - ``s4_clock``
   * - ``s5_entry[183:182]``
     - ``dict.s5_entry[183:182]``
     - ``s5_clock``
   * - ``s6_entry[183:182]``
     - ``dict.s6_entry[183:182]``
     - ``s6_clock``

The netlist names each register after the net it drives, so the ``s2``
pair is named after ``decided_entry``. Each register joins the clock gate
of its own stage.

One source tree builds both revisions. The Verilog define
``VSE_REVISION_B`` selects revision B, and without it the RTL reads exactly
as revision A.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Define
     - none
     - ``VSE_REVISION_B``
   * - Design file
     - ``design.json``
     - ``design_b.json``
   * - Sign-off configuration
     - ``signoff/vse.toml``
     - ``signoff/vse_b.toml``
   * - Synthesis
     - ``make synth``
     - ``REVISION=B yosys -c flow/synth.tcl``
   * - Netlist
     - ``build/flow/synth.v``
     - ``build/flow_b/synth.v``

Spill hold in revisions A1 and B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions A1 and B1 hold a spill behind a waiting older key, as inserts
and no-space results are already held. The decision's ``spill`` term gains
``~older_pending``, which is high while stage ``s3``, ``s4`` or ``s5``
holds a key that waits for its name compare. A held key goes round the
probe ring once more, so a key that spills right behind a hit waits one
more lap (six cycles). No younger key has left its row when the older
key's insert arms an end. Revisions A and B as released hold only inserts
and no-space results.

The change adds no flop, only gates in the fan-in of
``dict.s3_decision_spill``. It stands as a patch in ``eco/v4_spill``.

Other mends in revisions A1 and B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions A1 and B1 also mend six faults that revisions A and B keep as
their erratum (Interface, Erratum of revisions A and B). Each stands as a
patch in ``eco/a1_b1``. ``make eco-src`` applies the patches of
``eco/v4_spill`` and then those of ``eco/a1_b1``, in name order, to a copy
of the sources in ``build/eco_src``, from which the levels ``vse_a1`` and
``vse_b1`` (``design_a1.json`` and ``design_b1.json``) build. The released
sources stay as they are. The mends add flops and a wide shifter, so both
levels are laid out again from synthesis, in revision A's outline and with
its pins.

Long-name compare. A long name's beats before the last are written at the
name store tail as they are decided, and its last beat stays in the entry.
When the last beat finds a matching tag and length, the name is compared
as a stream from ``s3``. Each cycle reads one line of the candidate and one
line of the copy at the tail. Consecutive lines alternate between the even
and odd banks, so the two reads always fall in different banks, and where
both start in the same bank the copy is read a line ahead. One side is
shifted across its current and previous line onto the other side's lines,
the bytes past the copy come from the last beat, and the byte results are
registered before they are combined. A candidate of *k* lines takes *k* or
*k* + 1 read cycles, and the key waits at ``s6`` for the result. No key is
decided while the stream reads. Keys behind it turn back at ``s3`` through
a three-stage loop and are decided when the stream ends, so the input is
not held. Inserts, spills and a long name's last-beat write wait for an
older long compare, as for a short one, and a failed compare sends the key
and the younger keys round again. A long name's first beat may be written
while an older short key waits for its compare. If that compare fails, the
beats go round again and the tail is restored from the line captured as it
was read.

Long name behind a long hit. The next long name's first beat is written at
the tail over the copy of a long hit that still waits for its result, on
the bet that the compare passes, so that two long hits in a row each stall
as a single one does. The beat may be decided on the stream's last read,
once the stream has read the tail line, and takes the older bytes of that
line from the stream (``hold`` in the name store, or the read registers on
their way to it). The store keeps the two lines at the tail and the tail
register as they were before the write (``undo_lower``, ``hold_next`` and
``tail_saved``), and the dictionary keeps the copy's end pointer
(``over_pointer``). The flag ``over_active`` stays set until the older
compare ends. If it passes, the tail is not restored, because the new copy
already stands there. If any older key misses instead, the store writes the
two lines and the tail register back in the cycle after the mismatch, when
no stream reads, and the beat goes round again. A beat decided on the
stream's last read reaches ``s5`` as the held key's result comes, so on a
miss it goes round the held key at ``s6`` like a looping entry. The name's
later beats and any mark wait for the result, and the first beat waits
while a younger short key's compare is pending. The next stream may start
while the older stream's last checks are still on their way, so the compare
result starts at the stream's first check rather than at its start. Records
of eight 20-byte hits take 41 cycles for 26 beats.

APB access held through ``presetn``. The APB side marks the access on the
bus as fresh while its setup phase is one or two ``pclk`` edges old
(``setup_last`` and ``fresh``). The state machine first sees the
synchronized reset low at the third ``pclk`` edge after ``presetn`` rises
at the pin, or the fourth where the synchronizer's first stage resolves
late, so an access phase held through the reset is stale and ends with
``apb_pslverr``. Both registers sample the bus alone and have no reset,
because they must follow it while the APB reset is asserted.

Schema writes during a record. A write reaches the written table at once,
and a read returns it, but matching and the null rule read an active copy
of the table (``active_valid`` to ``active_hash`` in each entry). The
shredder loads the copy only while no record is open (``in_record`` low),
so a write that meets a record in flight takes effect after the record's
last event (``format_pending`` and ``hash_pending`` keep it until then).
This matters because an open container's state is fixed from the table
when it opens, while the null rule reads the closure rows, and a table
that changed inside the record would mix the two. After a load the
shredder holds every event (``settling``) and matches the waiting event's
name again against the loaded table (``event_crc32c`` and ``event_length``
hold it). A load of hashes alone holds the events for one cycle. A load
of first words restarts the sweep that rebuilds the closure rows, which
takes one cycle for each entry plus one for each link of each leaf's
parent chain (20 cycles for a table of 16 entries with two leaves under one
object, at most *N* (*N* + 2)). The copy adds 51 *N* flops (816 for 16
entries).

Duplicate marks. Each open container keeps its own marks (``named``), one
bit an entry, set for every entry that a key hits. Opening a container
saves the enclosing container's marks in its level slot beside its other
state, and starts the new container with none. Closing it restores them,
and ``RECORD`` clears them. The slots add 31 *N* flops (496 for 16
entries).

Close window. A close goes ahead only while staging has room for its
header's last byte, as a value or a string hole does for its own. That byte
lies on the line of the position after the header, or one line before
where that position is aligned (``last_back``), for every close. A nested
close that brings a record to exactly 8,192 bytes then fits, and the root's
close drops the record.

Control registers without reset. ``acc_fill`` in ``vse_serializer`` and ten
counters and flags of ``vse_dict_sort`` that decide its phase, its pending
write or the metadata frame (``name_count``, ``words_total``,
``init_word``, ``width``, ``source``, ``segment_base``, ``out_position``,
``ids_row``, ``final_id`` and ``meta_last``) reset synchronously.

Reset ports. ``tok_tready``, ``var_tvalid`` and ``col_tvalid`` are ANDed with
the ``rst_n`` pin in place of the synchronized reset. The input buffer's
write still takes the synchronized reset, so the pin reaches no register.

Delay line and merged events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vse_value_delay`` holds eight stages of hashed events, so that a key's
result meets it at the output, and stalls as a whole. At its output it pops
one dictionary result for each ``EV_RECORD``, each key's last beat, each
``EV_RECORD_END``, ``EV_DROP`` and ``EV_FLUSH``. It adds ``id`` to the key.
After a result with ``dres_nospace`` it discards the record's events up to
its end and sends ``EV_DROP`` with reason 7 in place of the end (or keeps
an earlier ``EV_DROP``). Between records, a result with ``dres_batch`` at
the head of the result queue is popped and sent on as ``EV_BATCH``.

Merged events, ``mev_*``, carry every field of the table above. The
serializer and the shredder take them in lockstep: ``mev_ready`` is
``ser_ready & shred_ready``.

Serializer
~~~~~~~~~~

``vse_serializer`` packs values into staging, keeps each open container's
entry count and value size, writes each header when its container closes,
and decides each record's fate. It checks the open-entry, container and
size limits and drops a record that breaks one, discarding its events up to
the end. For every record it sends one verdict to the shredder:
``verdict_valid``, ``verdict_ready``, ``verdict_commit``.

On ``EV_BATCH`` it finishes every header, hands the object stack to the
sorter (``stack_grant``), queues a metadata frame behind the records for the
variant output, and asserts ``batch_ready``. It takes the stack back on
``batch_done``. The object stack banks are inside the serializer, with a
port for the sorter: ``sort_stack_ce[3:0]``, ``sort_stack_we``,
``sort_stack_addr[6:0]``, ``sort_stack_wdata[63:0]``,
``sort_stack_rdata[255:0]`` (bank *b* in bits ``64*b+63:64*b``, one cycle
after the read).

Staging and the variant output belong together. Headers go out before
their values, so the serializer keeps values and headers apart in staging
and tells the variant output where each header goes. How staging is laid
out is internal to the pair.

Dictionary sort
~~~~~~~~~~~~~~~

``vse_dict_sort`` holds the four ID remap banks. The dictionary writes each
insert's name pointer and length there through ``remap_we``,
``remap_id[9:0]``, ``remap_pointer[12:0]``, ``remap_length[7:0]``. When
the serializer raises ``batch_ready`` it merge-sorts the
provisional IDs by name in the object stack, reading names from the name
store through ``sort_name_read``, ``sort_name_pointer[12:0]`` and
``sort_name_window[127:0]`` with ``sort_name_window_valid`` (the 16 bytes
from the pointer on, byte 0 in bits 7 to 0, a fixed number of cycles after
the read that the name store states), writes each final
ID into the remap, and then streams the metadata frame to the variant output
as beats: ``meta_valid``, ``meta_ready``, ``meta_data[127:0]``,
``meta_keep[15:0]``, ``meta_last``. After the last beat is taken it pulses
``batch_done``.

Shredder and column output
~~~~~~~~~~~~~~~~~~~~~~~~~~

``vse_shredder`` holds the schema table in clock-gated registers, a 32-level
context stack and the per-column state. It writes column packets into the
column staging banks, and ``vse_col_out`` reads them out to the port.
Schema writes come from the registers as ``schema_we``,
``schema_index[5:0]``, ``schema_word``, ``schema_wdata[31:0]``, and reads
as ``schema_rd_index[5:0]``, ``schema_rd_word`` with
``schema_rd_data[31:0]`` in the next cycle.

Registers
~~~~~~~~~

``vse_apb_regs`` holds the APB side on ``pclk`` and the core side on
``clk``. The core side holds ``NAME_MARK``, ``BYTE_MARK`` and the counters,
takes ``record_pulse``, ``drop_pulse``, ``batch_pulse``,
``token_error_pulse``, ``batch_busy``, ``id_wide``, ``clearing``,
``dict_names`` and ``dict_bytes``, and gives ``name_mark``, ``byte_mark``,
``flush_pulse`` and the schema ports. The request, address, write data and
write flag cross from ``pclk`` to ``clk`` held stable under a four-phase
handshake through ``vse_sync``, and the read data and error flag come back
the same way.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Wrapper
     - Macro
     - Count
     - Owner
   * - dictionary
     - ``vse_sram_256x64``
     - ``fakeram_256x64``
     - 4
     - ``vse_dict``
   * - name store
     - ``vse_sram_256x128``
     - ``fakeram_256x128``
     - 2
     - ``vse_name_store``
   * - object stack
     - ``vse_sram_128x64``
     - ``fakeram7_128x64``
     - 4
     - ``vse_serializer``
   * - staging buffer
     - ``vse_sram_256x128``
     - ``fakeram_256x128``
     - 4
     - ``vse_serializer`` or ``vse_var_out``
   * - ID remap
     - ``vse_sram_256x32``
     - ``fakeram7_256x32``
     - 4
     - ``vse_dict_sort``
   * - column staging
     - ``vse_sram_256x64``
     - ``fakeram_256x64``
     - 4
     - ``vse_shredder`` or ``vse_col_out``

Each wrapper has the ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``, the macro's read data unregistered, and holds nothing else.

The dictionary entry is 64 bits: bit 63 valid, bits 62 to 39 the tag, bits
38 to 31 the name length, bits 30 to 18 the name pointer, bits 17 to 8 the
provisional ID, bits 7 to 0 zero. The name store packs names bytewise from
byte 0 of the batch. Byte address *p* lies in line ``p >> 4``, which is
row ``p >> 5`` of bank ``(p >> 4) & 1``. The ID remap word of provisional ID
*i* is row ``i >> 2`` of bank ``i & 3``: bits 12 to 0 the name pointer,
bits 20 to 13 the length, bits 30 to 21 the final ID.
