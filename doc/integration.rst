Integration
===========

Severn-VSE serves one ingest stream, and the accelerator carries eight of
them. Each instance sits between the tokenizer on its west edge and the
columnar table writer on its east edge, and is programmed over APB from the
south. This page gives what you need to connect it, program it and read its
output. The ports and registers themselves are specified in the Interface
page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
     - Requirement
   * - ``clk``
     - Core clock
     - 1.0 GHz. Shared with the tokenizer and the table writer.
   * - ``pclk``
     - APB clock
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low
     - At least 40 ns with both clocks running. Falls within 200 ps after a ``clk`` edge at the pin, unless the tokenizer and the table writer are reset with it.
   * - ``presetn``
     - APB reset, active low
     - At least 40 ns with both clocks running. Resets the whole APB bus, master included. Falls within 200 ps after a ``pclk`` edge at the pin.

Both resets assert asynchronously and are released inside the block after
two edges of their own clock. Each minimum length covers the synchronizer on
the other clock and the four-phase handshake between the two domains.

While ``rst_n`` is low, ``tok_tready``, ``var_tvalid`` and ``col_tvalid`` are
forced low at once. The tokenizer uses ``tok_tready`` combinationally and
needs it settled 650 ps before its edge, and the table writer needs the two
valid signals 450 ps before its edge. A reset that falls late in a cycle
would change these signals inside your logic's setup window. Drive ``rst_n``
from a ``clk`` register in the reset controller, so that it falls within
200 ps after an edge, or reset the tokenizer's and the table writer's port
logic together with the block. In revisions A1 and B1 the three ports are
gated by the ``rst_n`` pin itself, and their constraints time each path from
the pin, arriving 200 ps after the edge, against the port's budget. The
``rst_n`` pin of these revisions stands at the west end of the south edge,
near ``tok_tready``. Their layout is not finished, and the path to
``tok_tready`` is not yet shown to meet its budget (Design review, F3). In
revisions A and B the ports are gated by the synchronized reset, and those
paths are not timed (Interface, Erratum of revisions A and B).

After ``rst_n`` is released, the block clears its dictionary (``STATUS``
bit 2) and then raises ``tok_tready``, at the edge that the Interface page
gives under Clocks and resets. A core reset alone returns
the schema table, ``NAME_MARK`` and ``BYTE_MARK`` to their reset values, and
the block has no input enable of its own. Hold the tokenizer after every core
reset until software has written the schema table and the marks again.
Otherwise the records in between are shredded against an empty schema. At
about 60 ns an access, a full schema table of 16 entries and the two marks
take at least 2 us.

An APB reset alone leaves the core running and the token traffic flowing. If
the master is not reset with the block and still holds an access phase when
``presetn`` is released, the block completes that access with
``apb_pslverr`` and no effect.

Programming the schema table
----------------------------

Each valid entry of the schema table is one node of the schema tree. The
record's root object has no entry, and its fields have parent 63. Write
``SCHEMA_i`` and ``SCHEMA_HASH_i`` for each entry while no record is in
flight. A leaf column's ID on the column output is its entry index.
The table holds 16 nodes in this build, objects and arrays included, so a
schema with more nodes must be cut down to the columns that you need. An
access to an entry above 15 completes with ``apb_pslverr``.

The hash is the CRC-32C of the field name's bytes, with the reflected
polynomial ``0x82F63B78``, initial value ``0xFFFFFFFF`` and final XOR
``0xFFFFFFFF``. The string ``123456789`` gives ``0xE3069283``. The block
matches a field by its parent, its name length and its CRC-32C, and never
compares the name bytes. Two schema names under one parent that share length
and CRC-32C are taken as one, so check your schema for that before you
program it. A record's field whose name collides with a schema name under
the same parent is shredded as that column. For names that are not chosen to
collide, this happens for about one name in 2\ :sup:`32`.

As an example, the schema for records like
``{"items":[{"price":1.5},{"price":2.0,"qty":3}]}``, with ``items`` an array
of objects, ``price`` a double and ``qty`` an integer, is written as follows:

.. list-table::
   :header-rows: 1

   * - Entry
     - Name
     - Kind
     - Type
     - Parent
     - ``SCHEMA_i``
     - ``SCHEMA_HASH_i``
   * - 0
     - ``items``
     - 3, array of objects
     - 0
     - 63
     - ``0x8300_3F05``
     - ``0x45EE_F316``
   * - 1
     - ``price``
     - 0, leaf
     - 1, double
     - 0
     - ``0x8001_0005``
     - ``0x9754_CC58``
   * - 2
     - ``qty``
     - 0, leaf
     - 0, integer
     - 0
     - ``0x8000_0003``
     - ``0x6B5F_0DD9``

That record then gives these column packets:

.. list-table::
   :header-rows: 1

   * - Packet
     - ``col_tid``
     - ``col_tuser``
     - Contents
   * - ``price`` of the first element
     - 1
     - ``0x003``
     - 1.5, repetition 0, definition 3
   * - Null beat at the first element's close
     - 62
     - 1
     - Entry 0 is ``0x02002``: ``qty``, repetition 0, definition 2
   * - ``price`` of the second element
     - 1
     - ``0x043``
     - 2.0, repetition 1, definition 3
   * - ``qty`` of the second element
     - 2
     - ``0x043``
     - 3, repetition 1, definition 3
   * - Record marker
     - 63
     - 1
     - Commit

Where one object holds a matched name more than once, only the first is
shredded, while the variant value keeps every occurrence.

High-water marks and the field-ID width
---------------------------------------

A batch holds at most 768 names and 8,192 bytes of names. The batch end is
armed when the name count reaches ``NAME_MARK`` or the name bytes reach
``BYTE_MARK``, and it is taken at the end of that record. A record can still
insert names after the mark is reached, and a record that needs a name that
no longer fits is dropped with reason 7. Set each mark below its capacity by
at least the new names (or name bytes) that one of your records can bring.
The reset values, 640 names and 7,168 bytes, leave 128 names and 1,024 bytes.

The field-ID width is fixed when a batch starts. It is one byte where
``NAME_MARK`` is at most 256, and the batch's name capacity is then 256 names,
so for one-byte IDs you would set ``NAME_MARK`` to about 224. Otherwise the
IDs take two bytes. A new mark takes effect at once, but a new width waits for
the next batch. When you change ``NAME_MARK`` across 256, write
``CTRL.FLUSH`` right after it, so that the batch in progress ends and the new
width starts. This also applies after a core reset, where the first batch
starts with the reset value of 640 and two-byte IDs.

The block ends a batch only on names, a drop for dictionary space or a flush.
Records that keep repeating the same names never reach a mark, and the table
writer cannot finish a record before its batch's metadata frame arrives.
Send a ``FLUSH`` token, or write ``CTRL.FLUSH``, at an interval that bounds
the table writer's buffer.

What the table writer must do
-----------------------------

Every record gives one frame on the variant output (a record frame or an
error frame) and ends with one record marker on the column output (commit or
cancel). The two streams keep record order, so pair them by count. Hold each
batch's records until its metadata frame has arrived, because the variant
values carry provisional IDs.

.. list-table::
   :header-rows: 1

   * - What arrives
     - What you do
   * - Record frame (``var_tuser`` 0)
     - Keep it with the batch. Its field IDs are provisional, at the batch's width.
   * - Metadata frame (``var_tuser`` 1)
     - Replace each provisional ID *i* in the batch's record frames with entry *i* of the remap, in place and at the same width. The frame gives the width, the name count, the sorted names and the remap. The count and the remap entries are little-endian. A frame with no names is normal, and can follow a flush that met a batch end.
   * - Error frame (``var_tuser`` 2)
     - The record was dropped. Byte 0 gives the reason. Its column marker is a cancel.
   * - Cancel marker (``col_tid`` 63, ``col_tuser`` 0)
     - Discard every column entry since the previous record marker.
   * - Commit marker (``col_tid`` 63, ``col_tuser`` 1)
     - The entries since the previous record marker form the record's row.
   * - Restart marker (``var_tuser`` 3, or ``col_tid`` 63 with ``col_tuser`` 2)
     - The core was reset. Discard every record since the last metadata frame, with its column rows, and any packet still open.

A restart marker can arrive while a packet is still open, because the reset
cut it without ``tlast``. Treat a restart beat as the start of a new packet
whatever came before it on that output.

Fields in an object keep their arrival order, and duplicate keys are kept.
If your table format needs the fields of an object in name order or unique,
sort them after the final IDs are in place, since final IDs follow the sorted
names.

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Signal pins
     - Outside delay
     - Left inside the block
   * - Token input
     - West
     - 152
     - 650 ps in, 650 ps on ``tok_tready``
     - 290 ps
   * - Variant output
     - East
     - 149
     - 450 ps out, 450 ps on ``var_tready``
     - 490 ps
   * - Column output
     - East
     - 165
     - 450 ps out, 450 ps on ``col_tready``
     - 490 ps
   * - APB
     - South
     - 81
     - 5 ns in and out, on ``pclk``
     - 4.94 ns
   * - Clocks and resets
     - South
     - 4
     - Resets bounded to one ``clk`` period inside
     - None
   * - Scan
     - South
     - 36
     - 3 ns in and out, in ``shift`` only
     - 6.94 ns

Budgets count from the mean clock arrival at the port registers, and are
timed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each port.
Hold ``scan_en`` and ``test_mode`` at 0 in functional use. The supply pins are
on M9.

Power
-----

The figures below are placeholders until the sign-off run measures them on
the workload at the slow corner. Macro power is the stated full-load value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macros at full load
     - 84 mW
     - Stated, 6 x 6 mW and 16 x 3 mW
   * - Logic on the workload
     - about 60 mW, placeholder
     - To be filled from the sign-off run (planned)
   * - Total
     - about 144 mW, placeholder
     - To be filled from the sign-off run (planned)
   * - Supply current at 0.63 V
     - about 0.23 A, placeholder
     - To be filled from the sign-off run (planned)
   * - Static drop per rail
     - at most 18.9 mV (3%), limit
     - To be filled from the sign-off run (planned)

The 3% is measured from the block's own M9 supply pins. Your grid above the
block must hold its own drop within its share, since the two drops add.

Revision B
----------

Both revisions are delivered, and they differ only in when a batch ends.
Revision B also ends a batch after a record in which a new name found no free
slot in the three dictionary rows that it probed first. The name still goes
in, and the record is encoded as usual. The revision is fixed when the block
is built. No register selects it or reports it, so your software must know
which netlist it drives.

Plainly, the rule ends batches by itself on wide records. A record whose own
names need a fourth probe in an empty dictionary ends its batch, and so does
every later record like it, because each of them starts again from an empty
dictionary. Such a stream gives a metadata frame after every record, and the
input stalls for a sort after every record. For random names the chance that
a record needs a fourth probe in an empty dictionary grows quickly with the
number of new names in it:

.. list-table:: Chance that a record needs a fourth probe in an empty dictionary, for random hashes
   :header-rows: 1

   * - New names in the record
     - 300
     - 400
     - 500
     - 600
     - 700
   * - Chance
     - 0.3%
     - 6%
     - 36%
     - 87%
     - nearly 100%

The table writer needs no change for revision B. It already takes a metadata
frame after any record, including one with no names, and it substitutes the
final IDs of each batch in the records since the previous metadata frame.
What changes is how often that happens. Expect more metadata frames, smaller
batches and shorter holds in your buffer, and a larger share of time in sorts.

The rule does not pay for itself on a wide schema. On 30 records of 64 fields
with the names drawn at random from 600, revision A took 565 beats per 1,000
cycles and revision B took 113. Revision B ended the batch once, after 509
names, and its sort and dictionary clear stalled the input for 27,217 cycles,
more than eight times the 3,223 cycles that revision A lost to dictionary
waits. If your records carry more than about 400 distinct names, use revision
A for that stream and bound its batches with ``FLUSH`` tokens as above.
