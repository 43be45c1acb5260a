Interface
=========

Severn-VSE takes one ingest stream of JSON-like records as tokens, writes
each record as a variant value against a per-batch field dictionary, and
shreds the same record into typed columns. This page gives everything that
is seen at the ports and registers, fully enough to verify the block from
it. Every number that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Everything but the APB registers.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released synchronously inside.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released synchronously inside.

The minimum length of each reset is 40 ns (four ``pclk`` periods, forty
``clk`` periods), with both clocks running. The core reset must be seen by
the APB side, through a two-register synchronizer on ``pclk``, so that an
APB access that waits on the core ends with an error. The APB reset must
reach the core side of the register handshake through a two-register
synchronizer on ``clk`` and clear it. Four ``pclk`` periods cover the
synchronizer, the reset of the request register and one period of margin.

After ``rst_n`` rises, the core clears its dictionary banks, and
``tok_tready`` rises after the 259th ``clk`` edge that follows.

While ``rst_n`` is low, ``tok_tready``, ``var_tvalid`` and ``col_tvalid``
are low. While ``presetn`` is low, ``apb_pready`` is low. Each of these
outputs is gated by its domain's reset combinationally, so a reset that
asserts in the middle of a transfer ends the handshake before the next
edge.

A core reset alone:

* loses the dictionary, the batch in progress and every record that has not
  left the block completely,
* keeps every APB register value that lives in the ``pclk`` domain, and
  returns the core registers (high-water marks, schema table, counters) to
  their reset values,
* makes the parser discard tokens until the next ``RECORD`` token (a record's
  first beat), so that the rest of a record that the reset cut is never
  taken as a record,
* makes the first transfer on each output a restart marker.

An APB access to a core register that starts while ``rst_n`` is low
completes with ``apb_pslverr`` and has no effect. The APB side sees the core
reset through two ``pclk`` registers, so an access that is in progress when
``rst_n`` falls, or that starts within 40 ns after ``rst_n`` rises, can
complete either with ``apb_pslverr`` and no effect or as usual.

An APB reset alone ends any APB access without a transfer on the core side
that has not already been sampled there, and returns the ``pclk`` domain to
idle. A write whose request the core side had already sampled takes effect.
Whether a write that meets the reset in the last cycles of the handshake
takes effect is free. The core keeps running.

Token input
-----------

AXI4-Stream slave on the west edge. A record is one top-level object, sent
as one packet. Tokens arrive one per beat. A key or string longer than 16
bytes goes on over the following beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tok_tvalid``
     - 1
     - Beat valid.
   * - ``tok_tready``
     - 1
     - Beat accepted when high together with ``tok_tvalid``. Driven from a register, and gated by the core reset.
   * - ``tok_tdata``
     - 128
     - Token payload. Byte *i* is ``tok_tdata[8*i+7:8*i]``.
   * - ``tok_tkeep``
     - 16
     - Valid bytes of a key or string beat, contiguous from byte 0. Ignored for other tokens.
   * - ``tok_tuser``
     - 5
     - Bits 3 to 0: token type. Bit 4: the token goes on in the next beat (keys and strings only).
   * - ``tok_tlast``
     - 1
     - Last beat of a record (its root close), or of a flush packet.

.. list-table:: Token types
   :header-rows: 1

   * - Code
     - Name
     - Payload
   * - 0
     - ``RECORD``
     - Opens a record's root object. Every record begins with exactly one.
   * - 1
     - ``OBJECT``
     - Opens a nested object.
   * - 2
     - ``OBJECT_END``
     - Closes the innermost object. Closing the root carries ``tok_tlast``.
   * - 3
     - ``ARRAY``
     - Opens an array.
   * - 4
     - ``ARRAY_END``
     - Closes the innermost array.
   * - 5
     - ``KEY``
     - Field name bytes, 16 on every beat but the last and 1 to 16 on the last, with ``tok_tuser[4]`` set on every beat but the last.
   * - 6
     - ``STRING``
     - String bytes, continued as for keys. The last beat carries 0 to 16 bytes, or 1 to 16 where the string takes more than one beat. An empty string is one beat with ``tok_tkeep`` zero.
   * - 7
     - ``INT``
     - Signed 64-bit integer in ``tok_tdata[63:0]``.
   * - 8
     - ``DOUBLE``
     - IEEE 754 double in ``tok_tdata[63:0]``.
   * - 9
     - ``TRUE``
     - None.
   * - 10
     - ``FALSE``
     - None.
   * - 11
     - ``NULL``
     - None.
   * - 12
     - ``FLUSH``
     - Ends the batch. Sent alone, as a one-beat packet with ``tok_tlast``, between records.
   * - 13 to 15
     - reserved
     - Token error.

Inside an object, every value is preceded by exactly one key. Inside an
array, values follow each other with no key. A key beat has 1 to 16 bytes,
and a name has 1 to 255 bytes in all. A key or string beat with
``tok_tuser[4]`` set carries exactly 16 bytes, so only the last beat of a
name or string can be short. A name or string of *n* bytes therefore takes
*n*/16 beats, rounded up.

A token error is any of:

* a reserved code,
* a ``KEY`` where a value is expected, or a value where a key is expected,
* a close where a value is expected (``{"a":1,"b"}``), or a close that does not match the innermost open container,
* a beat that continues a key or string with another token type,
* ``tok_tlast`` on any beat other than the root close or a ``FLUSH``, or a root close without ``tok_tlast``,
* a ``RECORD`` or ``FLUSH`` inside a record,
* between records, a token other than ``RECORD`` or ``FLUSH``, a ``RECORD`` beat with ``tok_tlast``, or a ``RECORD`` or ``FLUSH`` beat with ``tok_tuser[4]`` set,
* ``tok_tuser[4]`` set on a token other than a key or string,
* a key beat with no bytes, a key or string beat with ``tok_tuser[4]`` set and fewer than 16 bytes, or a last string beat with no bytes after a continued one,
* on a key or string beat, ``tok_tkeep`` that is not contiguous from byte 0.

Between records, a ``FLUSH`` beat without ``tok_tlast`` ends the batch just
as one with ``tok_tlast`` does.

A token error inside a record drops that record. The parser then discards
beats up to and including the next ``tok_tlast``, or up to the next
``RECORD`` token, which starts a new record. A root close without
``tok_tlast`` therefore costs only its own record. A ``FLUSH`` inside a
record is only a token error. It arms no batch end, and its ``tok_tlast``
ends the discard.

A token error between records is counted in ``TOKEN_ERRORS`` and its
beats are discarded, with no error frame, up to and including the next
``tok_tlast``, or up to the next ``RECORD`` token, which starts a new
record. A stray beat between records therefore costs no record.
``TOKEN_ERRORS`` counts one for each such discard, and a stray beat that
carries ``tok_tlast`` ends its own discard. The count is made when the
parser takes the beat, so a batch end ahead of the beat can delay it.

After a core reset, the parser discards beats, a ``FLUSH`` included,
without counting them, until a ``RECORD`` beat arrives. A ``RECORD`` beat
with ``tok_tlast`` or ``tok_tuser[4]`` set is then a token error between
records. Discarded beats are accepted at full rate.

Records, limits and drops
-------------------------

A record may use at most 32 levels of nesting (the root object is level 1),
1,024 open container entries (fields and elements of containers that are
still open, a field counted from its key and an element from its value),
512 containers (objects and arrays, the root included), and
names of 255 bytes. Its variant value, as sent, may be at most 8,192
bytes long. A record that breaks a limit, or that needs a new name that
the dictionary cannot take, is dropped. The parser, or the unit that finds
the fault, discards the rest of the record, the variant output sends an
error frame in its place, the column output ends the record with a cancel
marker, and ``DROPPED`` counts it.

.. list-table:: Drop reasons (error frame byte 0)
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - token error
   * - 2
     - a 33rd level
   * - 3
     - more than 1,024 open container entries
   * - 4
     - variant value longer than 8,192 bytes
   * - 5
     - more than 512 containers
   * - 6
     - name longer than 255 bytes
   * - 7
     - no dictionary space for a new name

Where one record breaks more than one limit, the reason is that of the
first beat in stream order that breaks one. Where one beat breaks two,
the lower code is given.

Where the serializer finds the fault (reasons 3 to 5), the record's later
keys still enter the dictionary up to the record's end. They take
provisional IDs and dictionary space, appear in the metadata frame and can
arm a batch end.

Output backpressure only stalls the input. No record is ever dropped for
it.

Batches
-------

A batch is a run of records that share one field dictionary, with at most
768 names and 8,192 bytes of names. Each new name gets the next provisional
ID, from 0, in the order in which the dictionary first sees it.

The field-ID width of a batch is fixed when the batch starts. It is one
byte when ``NAME_MARK`` is at most 256, and two bytes otherwise. The width
is taken from ``NAME_MARK`` as it stands when the metadata frame of the
batch before has been sent, or, after a core reset, when the dictionary
clear ends. A ``NAME_MARK`` write that completes after the last beat of a
metadata frame has left the block therefore first reaches the batch after
the one that follows that frame. For a write that meets a batch end in
progress, which of the two batches it reaches first is free. With
one-byte IDs the name capacity of the batch is 256, so that every ID of the
batch fits the width.

A batch end is armed by any of:

* an insert after which the name count is at or above ``NAME_MARK`` or the name bytes are at or above ``BYTE_MARK``, also where the mark was written below them,
* a write of 1 to ``CTRL.FLUSH``,
* a ``FLUSH`` token,
* a record that is dropped for dictionary space,
* in revision B only, a new name that needs a fourth probe, as given below.

The batch end is taken at the end of the record during which it was
armed, in the dictionary's order of keys, or at once where it was armed
between records. A ``CTRL.FLUSH`` write that reaches the core while a
record is in the dictionary arms the end of that record. Which record that
is depends on how far the record has travelled, so the order is free.

At a batch end the input stalls, the names are sorted bytewise (shorter
first where one name is a prefix of the other), the final IDs are written,
and the variant output sends one metadata frame. The dictionary is then
empty, the next batch starts, and the input resumes. A batch end with an
empty dictionary still sends a metadata frame with no names. A ``FLUSH``
token or a flush write that arrives during a batch end arms the next batch.
A ``CTRL.FLUSH`` write during the dictionary clear after a core reset ends
the first batch, which sends a metadata frame with no names.

Record frames carry provisional IDs. The metadata frame that follows them
gives the final ID of each provisional ID, so the table writer can
substitute the final IDs in place.

Dictionary probes
~~~~~~~~~~~~~~~~~

The dictionary has 256 rows of four slots, and it is empty when a batch
starts. A name's first row is bits 7 to 0 of its CRC-32 (IEEE 802.3:
reflected polynomial ``0xEDB88320``, initial value and final XOR
``0xFFFFFFFF``, so ``123456789`` gives ``0xCBF43926``). Each further probe
reads the next row, modulo 256. A name of the batch is found in the first row
of that sequence that holds it, and a new name goes into the first row that
has a free slot. Slots are freed only when the batch ends.

In revision B, a new name that finds no free slot in its first three rows
arms a batch end. The name is still inserted, from its fourth row on, and its
record keeps its provisional IDs and is encoded as usual. The end follows
that record, as for the other causes, and one end is taken however many
causes arm it. A name that is already in the dictionary never arms it.

What the table writer sees does not change in kind. A batch that ends this
way is the record's frame, then the metadata frame, and the next record's
provisional IDs start again from 0. A record whose own names need a fourth
probe in an empty dictionary ends its batch every time, so a stream of such
records gives a metadata frame, and a sort stall, after every record.
Revision A never arms an end this way, and otherwise the two revisions behave
alike at every port. No register selects the revision or reports it. It is
fixed at build, and ``ID`` reads the same in both.

Revisions A1 and B1 are revisions A and B with the faults below mended.
They behave as their parents at every port, except that those faults are
gone, a hit on a long name stalls the input far less, and a key that spills
close behind a hit waits longer, as the Throughput section gives. ``ID``
reads the same in all four.

Erratum of revisions A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revisions A and B a batch can hold one name twice. Its metadata frame
then lists the name twice, and its name count is one too high. The first key of that name in the batch
carries one provisional ID and the later keys another, so the table writer
maps one field name to two final IDs.

It takes all of the following:

* a key K whose name has the CRC-32 and length of a name already in the batch but other bytes, so that its name compare fails,
* the end of K's record, the start of the next record and that record's first key reaching the probe decision on the cycles right after K, with that key's first row full of other names, so that it moves on to the next row while K's compare is pending,
* a batch end taken at the end of K's record, armed by a ``CTRL.FLUSH`` write that reaches the dictionary 3 to 8 cycles after K does, by K's insert reaching ``NAME_MARK`` or ``BYTE_MARK``, by K finding no dictionary space or, in revision B, by K needing a fourth probe.

A dropped record brings the requests this close, for example with a
``RECORD`` token right after K's name. Well-formed records do so as well
when K goes round the probe ring once behind an earlier key of its record
and the input stalls during that lap. A run of records of one field each
stalls the input in that way, with or without output backpressure, so you
should expect the fault in normal traffic. Revisions A1 and B1 fix it.

Revisions A and B also differ from this page in the following ways, which
revisions A1 and B1 mend:

* A hit on a name longer than 16 bytes holds every later key out of the dictionary until the name has been compared, at five cycles for each 16-byte window. The input then stalls about 30 cycles more than for a short name at 17 and 32 bytes, 40 at 64 bytes and 100 at 255 bytes, and records of eight fields whose 20-byte names are all in the dictionary run at about 141 beats per 1,000 cycles.
* An APB access phase that a master which was not reset holds through the release of ``presetn`` completes as a normal access, where Clocks and resets asks for ``apb_pslverr`` and no effect.
* A schema write that meets a record in flight can take effect for the record's matching before the null rule sees it, so that record can give a column entry mix that no token boundary gives (for example a null for one column of an object and none for its sibling, or the later values of an open leaf array going to its column after its entry has become an array of objects).
* A nested close (an ``ARRAY_END``, or an ``OBJECT_END`` below the root) that brings its record's values to exactly 8,192 bytes never completes, where the root's close must drop the record with reason 4. The block hangs: neither output sends anything more, and ``tok_tready`` stays low once the input buffers fill. One such record is ``{"c":["<8,177 bytes>",1]}``. Other nested closes whose header ends on a 16-byte boundary of the record wait until the earlier records have left the block.
* Some control registers of the serializer and the sort have no reset. Every output is correct after reset in a simulation of the RTL, but in a four-state simulation of the netlist ``tok_tready``, ``var_tvalid`` and ``col_tvalid`` and their sidebands are unknown from the first records on.
* The paths from ``rst_n`` to ``tok_tready``, ``var_tvalid`` and ``col_tvalid``, through the reset synchronizer's asynchronous clear, are not timed, so the 650 ps and 450 ps port budgets after a reset that falls 200 ps after an edge are not shown to hold.

``make erratum`` runs the cases of the duplicate name and of the first four items on all four levels.

Variant encoding
----------------

A value begins with a header byte whose bits 1 to 0 give the basic type.
Multi-byte numbers are little-endian.

.. list-table::
   :header-rows: 1

   * - Value
     - Bytes
   * - null
     - ``0x00``
   * - true, false
     - ``0x04``, ``0x08``
   * - integer
     - The smallest of int8 (``0x0C``), int16 (``0x10``), int32 (``0x14``) and int64 (``0x18``) that holds the value, then the value
   * - double
     - ``0x1C``, then 8 bytes
   * - string of 0 to 63 bytes
     - ``(length << 2) | 1``, then the bytes
   * - string of 64 bytes or more
     - ``0x40``, a 4-byte length, then the bytes
   * - object
     - header byte, count, field IDs, offsets, values
   * - array
     - header byte, count, offsets, values

Object header byte: bits 1 to 0 are 2, bits 3 to 2 are the offset size
minus one, bits 5 to 4 the field-ID size minus one, bit 6 is set where the
count takes 4 bytes. Array header byte: bits 1 to 0 are 3, bits 3 to 2 the
offset size minus one, bit 4 set where the count takes 4 bytes. Other bits
are zero.

The count is one byte for up to 255 entries and four bytes above. Field
IDs are the batch's provisional IDs at the batch's width, in the order in
which the fields arrived. Duplicate keys are kept. The offsets are
count + 1 values: offset *i* is the start of value *i* from the first value
byte, and the last is the size of all values. The offset size is one byte
where that size is at most 255, and two bytes otherwise.

Variant output
--------------

AXI4-Stream master on the east edge. Every frame is a packet. Every beat
but the last of a packet carries 16 bytes, and the last carries 1 to 16
bytes contiguous from byte 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``var_tvalid``
     - 1
     - Beat valid. Gated by the core reset.
   * - ``var_tready``
     - 1
     - Beat taken.
   * - ``var_tdata``
     - 128
     - Frame bytes, byte *i* in ``var_tdata[8*i+7:8*i]``.
   * - ``var_tkeep``
     - 16
     - Valid bytes.
   * - ``var_tuser``
     - 2
     - Frame kind, constant over a frame.
   * - ``var_tlast``
     - 1
     - Last beat of a frame.

.. list-table:: Frame kinds
   :header-rows: 1

   * - ``var_tuser``
     - Frame
     - Contents
   * - 0
     - record
     - The record's variant value (its root object).
   * - 1
     - metadata
     - Byte 0: field-ID width of the batch (1 or 2). Bytes 1 and 2: name count *N*. Then the *N* names in sorted order, each as a length byte and its bytes. Then *N* two-byte entries, entry *i* being the final ID of provisional ID *i*.
   * - 2
     - error
     - One byte, the drop reason.
   * - 3
     - restart marker
     - One byte, zero.

Frames leave in the order of the records that they stand for. A batch's
metadata frame follows its last record or error frame and precedes the next
batch's first.

The restart marker is the first frame after every core reset. The table
writer discards every record frame since the last metadata frame, and the
column rows of those records, because their provisional IDs refer to a
dictionary that the reset lost.

Column output
-------------

AXI4-Stream master on the east edge. Each entry is one packet.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``col_tvalid``
     - 1
     - Beat valid. Gated by the core reset.
   * - ``col_tready``
     - 1
     - Beat taken.
   * - ``col_tdata``
     - 128
     - Value or entries.
   * - ``col_tkeep``
     - 16
     - Valid bytes.
   * - ``col_tid``
     - 6
     - Column ID (the schema entry index of the leaf), or 62 for a null beat, or 63 for a marker.
   * - ``col_tuser``
     - 12
     - Value beats: repetition level in bits 11 to 6, definition level in bits 5 to 0. Null beats: entry count. Markers: kind.
   * - ``col_tlast``
     - 1
     - Last beat of the packet.

.. list-table:: Column packets
   :header-rows: 1

   * - Packet
     - Beats
   * - integer or double
     - One beat, the 64-bit value in ``col_tdata[63:0]``, ``col_tkeep`` = ``0x00FF``. Integers are the signed 64-bit token value.
   * - boolean
     - One beat, ``col_tdata[0]`` is the value, ``col_tkeep`` = ``0x0001``.
   * - string
     - The bytes, 16 a beat, the last beat with 1 to 16 bytes, so a string of 16\ *n* bytes takes *n* beats. An empty string is one beat with ``col_tkeep`` zero.
   * - null beat
     - ``col_tid`` = 62, one beat, ``col_tuser`` = 1 to 7 entries, ``col_tkeep`` = ``0xFFFF``. Entry *k* is ``col_tdata[18*k+17:18*k]``: column ID in bits 17 to 12, repetition level in bits 11 to 6, definition level in bits 5 to 0. Unused entries are zero.
   * - record marker
     - ``col_tid`` = 63, one beat, ``col_tkeep`` = ``0x0001``, ``col_tdata`` zero. ``col_tuser`` = 1 commits the record's entries, 0 cancels them.
   * - restart marker
     - ``col_tid`` = 63, ``col_tuser`` = 2, otherwise as a record marker. First packet after every core reset.

Every record, dropped or not, ends on the column output with one record
marker. A dropped record may have sent entries before it was dropped, and
the table writer discards every entry since the previous record marker when
it reads a cancel. Where a token error inside a string that is being
shredded drops the record, the string's packet ends with a beat of no bytes
(``col_tkeep`` zero, ``col_tlast`` set) ahead of the cancel marker. Only an
empty string, or a string cut in this way, ends with a beat of no bytes. A
string during which the variant value passes 8,192 bytes is sent whole
before the cancel marker.

Shredding
---------

The schema table has ``SCHEMA_ENTRIES`` entries (16 in this build), written
over APB at ``0x100`` to ``0x17C``. Each valid entry is one node of the
schema tree, and column IDs run from 0 to 15.

.. list-table:: Schema entry
   :header-rows: 1

   * - Field
     - Description
   * - valid
     - The entry takes part in matching.
   * - parent
     - Index of the parent entry, or 63 for the record's root object. An entry whose parent is 16 to 62 names no node and never matches.
   * - kind
     - 0 leaf, 1 object, 2 array of leaf values, 3 array of objects.
   * - type
     - Leaf type, for kinds 0 and 2: 0 integer, 1 double, 2 string, 3 boolean.
   * - length
     - Name length in bytes.
   * - hash
     - CRC-32C of the name (Castagnoli, reflected, initial value and final XOR ``0xFFFFFFFF``).

A field matches an entry when the entry is valid, its parent is the node
that the enclosing object matched (63 for the root object, or an entry of
kind 1, or an entry of kind 3 for the objects in that array), and its name
has the entry's length and CRC-32C. Where several entries match, the lowest
index wins. Names that collide under CRC-32C and length are taken as one,
so software must not put two such names under one parent. Fields that match
nothing are not shredded, nor is anything inside them. Only the first
occurrence of a matched name in one object is shredded. A later duplicate
and everything inside it are skipped here, while the variant value keeps
them all. Leaf columns are
the entries of kind 0 and 2, and the column ID is the entry index. Only
objects and arrays of objects hold fields, so an entry whose parent chain
meets a leaf entry or an entry that is not valid before it reaches the
root never matches and takes no null entries.

A value is emitted when it matches a leaf of kind 0 and its token type is
the leaf type (``TRUE`` and ``FALSE`` for booleans), or when it is an
element of an array that matched a kind 2 entry and has the leaf type. A
``NULL``, a value of another type, an object or an array in a leaf's place
emits nothing at that point. The null rule below then fills the gap.

Definition level. Counting along the path from the root: a matched object
field adds one where its value is an object, a matched leaf field adds one
where its value has the leaf type, a matched array field adds one where its
value is an array with at least one element, and each element of such an
array adds one more where it is a value of the leaf type (kind 2) or an
object (kind 3). A value's definition level is the count at the value.

Repetition level. Each array entry on a column's path counts one level,
from the root. An entry's repetition level is 0 for the column's first entry
in the record. For later entries it is the level of the outermost array on
the column's path that started a new element since the column's previous
entry in the record.

The null rule. A leaf column below a container that received no entry
between the container's start and its end gets one null entry at the end:

* at the close of every object that matched (the root, a kind 1 value, or an element of a kind 3 array), for the leaf columns below that node, with the object's definition level,
* at the end of every element of a matched array, whatever the element is, for the leaf columns below the array, with the definition level reached at that element: the array's own, plus one where the element matched.

Null entries take the repetition level that a value would have taken at
that point. The entries of one event go out in ascending column ID, seven
to a null beat. Value packets and null beats keep the order of the events
that made them.

An array's first element starts no new element. An element of an array
that holds no leaf column does nothing. Nested arrays (an array in an array
element) are not shredded, and their elements are not counted.

Throughput
----------

With both outputs ready, the input takes one beat a cycle between object
closes, for records whose names are at most 16 bytes long and found at
their first probe, whose strings are short, and whose events need no more
than one null beat each. A hit on a longer name stalls about one cycle for each further 16 bytes in revisions A1 and B1 (2, 3, 5 and 17 cycles for names of 17, 32, 64 and 255 bytes, 2 at 32 bytes where the name's copy starts on a 16-byte line), also right behind another long hit, an event
with many null entries stalls one cycle for each further null beat, and
arrays of strings of 16 bytes or more run well below one beat a cycle (about
400 beats per 1,000 cycles for records of 400 strings of 16 bytes, design
review V3). A close stalls the input for at most three cycles where no earlier
header is pending. A record of eight scalar fields (18 beats) takes at most
21 cycles. Batch ends stall the input for the sort and the metadata frame.

The dictionary makes the input wait in three more cases. The table gives
each for a key whose neighbours, ten keys on either side, are short names
found at their first probe.

.. list-table:: Dictionary waits
   :header-rows: 1

   * - Key
     - Input waits, revisions A and B
     - Input waits, revisions A1 and B1
   * - Found or inserted at probe *p*, *p* > 1
     - 6 (*p* - 1) + 1 cycles, one lap of the probe ring for each further probe
     - 6\ *p* + 1 cycles, one lap more while the hit ahead waits for its name compare
   * - New name that follows a hit within two keys
     - At most 8 cycles, while the hit waits for its name compare
     - At most 8 cycles
   * - New name longer than 16 bytes
     - At most 16 cycles
     - At most 16 cycles

The neighbours assumed above are hits, so every key of the table's first
row spills behind one. In revisions A1 and B1 a key that spills with only new
names ahead of it within two keys waits as in revisions A and B.

Where such keys follow each other closely, their waits do not simply add
up, and a crowded dictionary can cost more than their sum. In revision B, a
batch end that a fourth probe arms stalls the input for the sort and the
metadata frame like any other.

APB registers
-------------

APB3 slave on the south edge, 12-bit byte addresses, 32-bit registers.
Every access except to ``ID`` crosses to the core through a four-phase
handshake and takes about 60 ns. Reads of write-only bits return zero.
Writes to read-only registers are ignored. Bits that a register does not
list read as zero, and writes to them are ignored. An access to an address
that is not listed completes with ``apb_pslverr`` and no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5653_4501``
     - Block identifier, answered in the ``pclk`` domain.
   * - ``0x004``
     - ``CTRL``
     - WO
     - 0
     - Bit 0 ``FLUSH``: writing 1 arms a batch end.
   * - ``0x008``
     - ``STATUS``
     - RO
     - 4 during the dictionary clear after a core reset, then 2 (bit 1 from the reset value of ``NAME_MARK``)
     - Bit 0: a batch end is in progress. It is set when the sort starts, once the serializer has finished the batch's last header, and cleared when the last beat of the metadata frame enters the variant output's queue of five beats. Bit 1: the field-ID width of the current batch is two bytes. Bit 2: the core is clearing its dictionary after reset.
   * - ``0x00C``
     - ``NAME_MARK``
     - RW
     - 640
     - Name-count high-water mark, 1 to 768 (bits 9 to 0).
   * - ``0x010``
     - ``BYTE_MARK``
     - RW
     - 7,168
     - Name-byte high-water mark, 1 to 8,192 (bits 13 to 0).
   * - ``0x014``
     - ``RECORDS``
     - RO
     - 0
     - Record frames sent.
   * - ``0x018``
     - ``DROPPED``
     - RO
     - 0
     - Records dropped.
   * - ``0x01C``
     - ``BATCHES``
     - RO
     - 0
     - Metadata frames sent.
   * - ``0x020``
     - ``NAMES``
     - RO
     - 0
     - Names in the current dictionary (bits 9 to 0) and name bytes (bits 29 to 16).
   * - ``0x024``
     - ``TOKEN_ERRORS``
     - RO
     - 0
     - Token errors between records.
   * - ``0x100 + 8*i``
     - ``SCHEMA_i``
     - RW
     - 0
     - Entry *i* (0 to 15) word 0: bit 31 valid, bits 25 to 24 kind, bits 17 to 16 type, bits 13 to 8 parent, bits 7 to 0 length.
   * - ``0x104 + 8*i``
     - ``SCHEMA_HASH_i``
     - RW
     - 0
     - Entry *i* (0 to 15) word 1: CRC-32C of the name.

Counters are 32 bits and wrap. A ``NAME_MARK`` of 0 reads back as written
and arms a batch end at the first insert. The high-water marks and the
schema table should be written while no record is in flight. A write that
meets a record in flight takes effect at a token boundary, and which
tokens see the old value is free. In revisions A1 and B1 a schema write
that meets a record in flight takes effect after the record's last token,
so every record is shredded against one table. Where a schema write takes
effect, the input stalls for one cycle if it wrote CRC-32C words alone,
and for the rebuild of the null rule's rows if it wrote an entry's first
word (20 cycles for a table of 16 entries with two leaves under one object,
at most *N* (*N* + 2) for *N* entries).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - Bypasses the reset synchronizers, so that both resets come straight from their ports.
   * - ``scan_in``
     - 17
     - Chain inputs. Chains 0 to 15 on ``clk``, chain 16 on ``pclk``.
   * - ``scan_out``
     - 17
     - Chain outputs, each the last register of its chain ANDed with ``scan_en``, so zero in functional mode.

Both are held at 0 in functional use.
