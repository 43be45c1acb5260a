Specification
=============

Severn-VSE is one ingest stream of the data-lake writer accelerator. It takes
JSON-like records from the tokenizer as tokens, encodes each record as a
variant value against a field dictionary that it builds for each batch of
records, and shreds the same record into typed columns with repetition and
definition levels for the columnar table writer. The block is hardened flat
in ASAP7 at 1.0 GHz, with 22 SRAM macros. The plan called for about 52,000
standard cells. Trial synthesis with the schema table at 16 entries gave
about 103,000, and that is the level's planned size now. The
specification's cell ceiling is twice the planned size, 206,000, since
synthesis settings alone move the count by half. The outline stays the one
frozen at RTL freeze, die 209.52 x 313.20 um (65,622 um2).
Revision A is the frozen design. Revision B adds one functional ECO on the
routed revision A database. Revisions A1 and B1 are A and B with the
faults of their erratum mended, laid out again in the same outline.

The ports, frames, encodings and registers are given in the Interface page,
and the units, their buses and the memory layouts in the Microarchitecture
page. Where this page and the Interface page seem to differ, the Interface
page wins.

.. list-table:: Fixed names
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level, revision A
     - ``vse``
   * - Sign-off level, revision B
     - ``vse_b``
   * - Sign-off levels, revisions A1 and B1
     - ``vse_a1`` and ``vse_b1``
   * - Clocks
     - ``clk`` (core, 1.0 GHz) and ``pclk`` (APB, 100 MHz, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low and asserted asynchronously
   * - Modes
     - ``func`` and ``shift`` (scan shift, every clock at 100 MHz)
   * - Port prefixes
     - ``tok_`` token input, ``var_`` variant output, ``col_`` column output, ``apb_`` APB, ``scan_`` scan
   * - Sizing parameter
     - ``SCHEMA_ENTRIES``, schema table entries, 16 to 40, 16 in this build
   * - Throughput figure
     - The workload run prints ``FIGURE beats_per_kcycle N``

Records and batches
-------------------

A record is one top-level object, sent as one packet of tokens that opens
with a ``RECORD`` token and ends with ``tok_tlast`` on its root close. Each
record gives exactly one frame on the variant output (a record frame, or an
error frame if it was dropped) and ends with exactly one record marker on the
column output. The two outputs keep record order, so the table writer pairs
them by counting.

A batch is a run of records that share one field dictionary. Each new name
gets the next provisional ID, and record frames carry these provisional IDs.
When the dictionary reaches a high-water mark, or a flush is asked for, the
batch ends at the next record boundary. The input then stalls while the names
are sorted bytewise, and the variant output sends one metadata frame that
gives the sorted names and the final ID of every provisional ID. The table
writer substitutes the final IDs in place, which works because the field-ID
width is fixed for the whole batch. It is one byte where ``NAME_MARK`` is at
most 256 when the batch starts, and two bytes otherwise.

Pipeline
--------

Each unit is one module in one file. The table lists them in data-flow
order, from the west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Token input
     - ``vse_tok_in``
     - Two-entry skid buffer, so that ``tok_tready`` comes from a register
     - none
   * - Parser
     - ``vse_parser``
     - Token rules, 32-level stack of container kinds, record boundaries, drops and resynchronization
     - none
   * - Name hash
     - ``vse_name_hash``
     - CRC-32 and CRC-32C of each name, 16 bytes a beat, and the name length
     - none
   * - Field dictionary
     - ``vse_dict``
     - Four-bank probe, one-cycle probe decision, insert with a provisional ID, forwarding of recent inserts
     - dictionary
   * - Name store
     - ``vse_name_store``
     - Packs names bytewise, reads any 16-byte window in one cycle and compares it with the incoming name
     - name store
   * - Delay line
     - ``vse_value_delay``
     - Eight stages that keep each key aligned with its ID, stalled as a whole
     - none
   * - Serializer
     - ``vse_serializer``
     - Byte-aligned packing into staging, header back-patch at each close, record limits and verdicts
     - staging buffer, object stack
   * - Variant output
     - ``vse_var_out``
     - Record frames with headers spliced in, metadata, error and restart frames, output register slice
     - staging buffer (read)
   * - Dictionary sort
     - ``vse_dict_sort``
     - Merge sort of the batch's names at a batch end, final IDs, metadata frame
     - ID remap, object stack and name store (read)
   * - Shredder
     - ``vse_shredder``
     - Schema table, 32-level context stack, path matching, typed values, null entries and levels
     - column staging
   * - Column output
     - ``vse_col_out``
     - Column staging read-out, record and restart markers, output register slice
     - column staging (read)
   * - Registers
     - ``vse_apb_regs``
     - APB side on ``pclk``, core side on ``clk``, four-phase handshake between them
     - none

Every SRAM is used through its wrapper (``vse_sram_256x64``,
``vse_sram_256x128``, ``vse_sram_128x64`` or ``vse_sram_256x32``), and its
read data goes into a register before any logic. Clock gates are
``vse_clock_gate`` instances, synchronizers are ``vse_sync``, and each reset
enters through ``vse_reset_sync``. The top, ``vse``, holds only the instances
and the scan ports.

Token input and parser
~~~~~~~~~~~~~~~~~~~~~~

The skid buffer takes one beat a cycle and registers every input at the west
edge. The parser checks each token against the rules of the Interface page,
tracks the nesting depth and the name length, and turns the beats into
events. It holds only the kind of each open container and whether a key is
expected. Entry counts and value sizes are kept by the serializer, because a
value's size is known only once it is encoded (the integer width depends on
the value, and the string header on the length).

A token error inside a record drops the record with reason 1, and the parser
discards beats to the next ``tok_tlast``. After a core reset it discards
beats until the first ``RECORD`` token, so that the first complete record
after the reset is kept.

Name hash, dictionary and name store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The name hash computes two checksums of every name, continued over the beats
of a long name. The IEEE CRC-32 addresses the dictionary (row ``crc[7:0]``,
tag ``crc[31:8]``), and the CRC-32C is what the schema table matches. Both
come with the name length on the key's last beat.

A dictionary entry holds a valid bit, the 24-bit tag, the name length, the
13-bit name pointer and the 10-bit provisional ID. One probe reads the same
row in all four banks. The probe decision takes one cycle from the
registered bank data: four compares of tag and length, bank select, and
forwarding from the inserts still in flight, so that a second key with the
same new name hits on the first key's provisional ID and never inserts it
twice. On a tag match, the name store window at the pointer is compared with
the incoming name. A tag match whose name differs counts as an occupied slot,
and the key returns to the decision stage with that bank marked occupied.
When all four slots of a row are occupied and none matches, the next probe
reads row ``(row + 1) mod 256``. Revision A probes until it finds the name or
a free slot.

A spilled key goes once round the probe ring for each further probe, and keys
are decided strictly in order, so the keys behind it wait for that lap. The
decision holds every insert while an older key still waits for its name
compare, whatever the rows, because the older key may still miss and must then
take the earlier provisional ID. Revisions A1 and B1 hold a spill in the
same way. A failed compare sends that key and the younger keys round again.
The plan asked only for a hold where the rows are equal or adjacent, and the
wider hold costs a new name that follows a hit a few cycles. Single-port banks take inserts in cycles that carry no probe,
through a write buffer that the probe also reads. Each insert also writes the
name pointer and length into the ID remap word of its provisional ID, so that
the sorter can find every name.

.. list-table:: Probe path for a hit on a name of up to 16 bytes
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Input register (skid buffer)
   * - 1
     - Hash, driven to the dictionary address
   * - 2
     - Bank data registered
   * - 3
     - Probe decision registered
   * - 4
     - Name store address driven from the decision register
   * - 5
     - Window data registered
   * - 6
     - Window rotated and compared, ID registered
   * - 7
     - ID at the serializer, as the key leaves the eight-stage delay line

A name longer than 16 bytes is compared one window a cycle after its last
beat has been decided, so a hit on a name of *n* beats reaches the end of the
delay line about *n* - 1 cycles late, and the input stalls for that time. In
revisions A1 and B1 the compare streams one line of the candidate and one
of the name's copy at the store tail each cycle, from the two banks, and
registers the byte results before combining them, so the stall is one or
two cycles longer (2, 3, 5 and 17 cycles for 17, 32, 64 and 255 bytes, 2 at
32 bytes where the name's copy starts on a 16-byte line). The
next long name's first beat goes over the copy of a hit that still waits for
its result, and is undone if that compare fails, so long hits in a row each
stall as a single one does (41 cycles for a record of eight 20-byte hits).
Revisions A and B hold every later key out while the compare takes five
cycles a window (Interface, Erratum of revisions A and B).

Serializer, staging and variant output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The serializer packs each value byte-aligned into staging in the encoding of
the Interface page. The object stack holds the entries of the open
containers, two to a 64-bit word: provisional ID and value offset for a
field, value offset for an array element. Four banks of 128 words therefore
hold 1,024 entries. Because the serializer keeps each open container's entry
count and value size in registers, the header size and widths are known when
the close arrives, and the close stalls the input for at most three cycles.
The stack reads and the header write then finish behind the next values.

Two hazards follow from that early release. A new entry must never overwrite
a stack entry that a pending header has not read yet, and a later close must
not start its header before the earlier header is done. Both stall the
input. In ``{"a":[1,000 numbers],"b":[7],"c":8}`` the header of ``a`` reads
1,001 entries, and ``b`` would otherwise reuse their places.

Headers are finished in post-order, inner containers first, but they must go
out in pre-order, ahead of their values. Staging therefore keeps values and
headers apart, and the variant output splices each header in front of its
values. A record can leave only after its root has closed, so the block sets
two record limits from that:

* 8,192 bytes of encoded value, the half of the 16 KB staging that holds values and headers (the other half holds the descriptor slots), so that a record of over about 4 KB makes the next one wait until it has left,
* 512 containers, the size of the table that holds each header's position until the record has left.

A record that breaks a limit is dropped. The variant output sends an error
frame in its place, and the column output ends it with a cancel marker.
Output backpressure only stalls the input.

Dictionary sort
~~~~~~~~~~~~~~~

A batch end reaches the serializer as ``EV_BATCH`` after the last record of
the batch. The serializer finishes every header and hands the object stack,
which is empty at that point, to the sorter. The sorter merge-sorts the
provisional IDs by name, comparing 16 bytes a step, writes each final ID
beside the pointer in the ID remap, and streams the metadata frame to the
variant output. The sort takes about *N* log2 *N* compare steps of a few
cycles each. With ``var_tready`` high, 768 names of 1 to 20 bytes take about
45,000 to 45,400 cycles from the last input beat to the last beat of the
metadata frame.

Shredder and column output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shredder holds the schema table in clock-gated registers and keeps its
own 32-level context stack, with the schema node that each open container
matched. A field matches an entry by parent, name length and CRC-32C, as the
Interface page gives. Matching by provisional ID is not possible, because
those IDs change with every batch, and matching by name bytes would need the
schema's names stored and compared. Two names that share length and CRC-32C
are taken as one, which happens for about one pair in 2\ :sup:`32`. In
revisions A1 and B1 matching and the null rule read an active copy of the
table, which the shredder loads only between records, so every record is
shredded against one table (Interface, APB registers). The copy adds 51
flops an entry.

The schema table and the per-column state grow with the entry count, and the
closure rows that drive the null rule grow with its square, so the table sets
most of the shredder's area, while throughput does not depend on it. This
build has 16 entries, the smallest size that the plan allows, because trial
synthesis of the full design with 32 entries came to about 100,000 cells
against the first plan's 52,000.

The shredder writes value packets and null beats into column staging, and
``vse_col_out`` reads them out behind the serializer's verdict for the record
(commit or cancel). Two cases that the Interface page leaves open are settled
here:

* Where one object holds a matched name more than once, only the first is shredded. The later ones, and everything inside them, are skipped as if they matched nothing, while the variant value keeps them all. A second entry for a column inside one object would otherwise have no repetition level.
* A null entry counts as the column's entry for the event that made it. At the close of an element of a kind 3 array, the object-close rule and the element-end rule therefore give one null for each column, not two.

Registers
~~~~~~~~~

``vse_apb_regs`` answers ``ID`` in the ``pclk`` domain and passes every other
access to the core side through a four-phase request and acknowledge
handshake. The address, write data and write flag are held stable while the
request is high, and they cross through ``vse_sync``. The core side holds the
high-water marks, the counters and the schema write port.

Memories
--------

Every macro is single-port, with a 218 ps read and 50 ps of setup and hold in
a typical-only view. Sign-off derates it by 10%, and figures that rest on it
are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Words x bits
     - Capacity
     - Macro size (um)
     - Area (um2)
   * - Dictionary
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 1,024 entries
     - 16.72 x 42.0
     - 2,809
   * - Name store
     - ``fakeram_256x128``
     - 2
     - 256 x 128
     - 8 KB of names
     - 16.72 x 84.0
     - 2,809
   * - Object stack
     - ``fakeram7_128x64``
     - 4
     - 128 x 64
     - 1,024 entries
     - 16.72 x 21.6
     - 1,445
   * - Staging buffer
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 16 KB
     - 16.72 x 84.0
     - 5,618
   * - ID remap
     - ``fakeram7_256x32``
     - 4
     - 256 x 32
     - 1,024 words
     - 8.36 x 42.0
     - 1,404
   * - Column staging
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 8 KB, 512 beats
     - 16.72 x 42.0
     - 2,809

The 22 macros cover 16,894 um2. The dictionary has 1,024 slots for the 768
names that a batch may hold, so it is never more than 75% full.

Throughput
----------

With both outputs ready, the input takes one beat a cycle, and each object
close stalls it for at most three cycles. The close stall sets the figures:

.. list-table::
   :header-rows: 1

   * - Record
     - Beats
     - Closes
     - Cycles
     - Beats per 1,000 cycles
   * - Eight scalar fields
     - 1 + 8 x 2 + 1 = 18
     - 1
     - 18 + 3 = 21
     - 857
   * - Ten fields, one of them an object of six scalar fields
     - 1 + 10 + 9 + 1 + 12 + 1 + 1 = 35
     - 2
     - 35 + 6 = 41
     - 854

Both lie above the 800 beats per 1,000 cycles (four in five) that the block
owner asks for on a workload averaging eight fields per object. The figure is
measured by the workload run, outside batch ends.

The outputs keep up with these records. The eight-field record above needs
three variant beats, and against 16 columns it needs 8 value packets, 2 null
beats for the other 8 columns and a record marker, 11 beats in all, against
21 input cycles. Column staging holds 512 beats and absorbs bursts.

The one-beat-a-cycle rate does not hold where a record asks more of the
block than one beat of work for each input beat. You can expect stalls in
these cases:

* A hit on a name longer than 16 bytes stalls the input for about one cycle for every 16 bytes after the first 16, while the name store compares the rest.
* A key that needs more than one probe, a new name that follows a hit within a few keys, and a new name longer than 16 bytes each make the input wait a few cycles, as the Interface page gives. In a crowded dictionary these waits add up. A wide schema of 600 names drawn 64 to a record ran at 565 beats per 1,000 cycles in revision A and 530 in revision A1.
* An event that fills more than one null beat (more than seven leaf columns below an array with null or empty elements) writes more column beats than it takes input beats, and the input stalls once column staging is full.
* Arrays of strings. Within a record, 16-byte strings fill the serializer's packer every sixteenth string (941 beats per 1,000 cycles), and each string of 17 to 63 bytes waits about five cycles for its header fill. Between records the array's header build and the 8 KB value ring, which a record frees only at its frame end, add more. A run of records of 400 such 16-byte strings holds about 400 beats per 1,000 cycles, and strings of 32 bytes about 300 or less. Design review V3 gives the cause and a bound for such runs.

A batch end stalls the input for the sort and the metadata frame.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.0 ns (10 ns in ``shift``)
     - Everything but the APB side of the registers, the SRAM clock pins included
   * - ``pclk``
     - 10 ns
     - The APB side of ``vse_apb_regs``

The two clocks are asynchronous. Every crossing is the four-phase handshake of
the registers, through ``vse_sync``. Each reset enters through
``vse_reset_sync``, which asserts asynchronously and releases after two edges
of its clock. Every functional register resets synchronously, or not at all
in the data path, because no ASAP7 scan register has an asynchronous reset.
In revisions A1 and B1 the two registers that sample the APB setup phase
have no reset either, because they must follow the bus while the APB reset
is asserted, and they are defined two ``pclk`` edges after it.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 40 ns, with both clocks running
     - The APB side must see the core reset through a two-register synchronizer on ``pclk`` (up to 30 ns with the phase of the first edge), end a waiting access with ``apb_pslverr`` and lower its request before the core side leaves reset. Otherwise the core side would take the stale request. One ``pclk`` period is margin.
   * - ``presetn``
     - 40 ns, with both clocks running
     - The APB side's registers reset at the first ``pclk`` edge, the reset must reach the core side of the handshake through a two-register synchronizer on ``clk`` and clear it, and the request register must be low for a full ``pclk`` period. One further period is margin.

While a domain is in reset, no port of that domain accepts or offers a
transfer. ``tok_tready``, ``var_tvalid`` and ``col_tvalid`` are ANDed with the
synchronized core reset, and ``apb_pready`` with the synchronized APB reset.
These synchronizer outputs fall as soon as the reset pin falls, so a reset in
the middle of a transfer ends the handshake before the next edge. The
tokenizer uses ``tok_tready`` combinationally and the table writer needs
``var_tvalid`` and ``col_tvalid`` early in the cycle, so the reset must fall
early enough in the cycle for them, as the Integration page explains.

A core reset alone loses the dictionary, the batch in progress and every
record that has not left completely. It returns the core registers (the
high-water marks, the schema table and the counters) to their reset values
and keeps the ``pclk`` registers. After release, the core clears its
dictionary banks with ``tok_tready`` low, the parser discards beats until the
first ``RECORD`` token, and the first transfer on each output is a restart
marker. An APB access to a core register that meets a core reset completes
as the Interface page gives under Clocks and resets.

An APB reset alone returns the ``pclk`` side to idle. The core keeps running,
and token traffic flows on. A write that the core side had already sampled
takes effect, and whether a write that meets the reset in the last cycles of
its handshake takes effect is free. ``presetn`` is the reset of the whole APB
bus, master included. If a master that was not reset still holds an access
phase (``apb_psel`` and ``apb_penable`` high) when ``presetn`` is released,
the block completes it with ``apb_pslverr`` and no effect.

Modes and scan
--------------

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1
and runs every clock at 100 MHz. The scan ports stand in the RTL. There are
16 chains on ``clk`` and one on ``pclk``, each ordered by placement, and each
``scan_out`` bit is the last register of its chain ANDed with ``scan_en``, so
it is constant in ``func`` and needs no functional budget. ``test_mode``
bypasses the reset synchronizers, so both resets come straight from their
ports in test. The synchronizers' own registers are asynchronous and stay out
of the chains, and no chain ends on the first stage of a ``vse_sync``.

Clock gates (``vse_clock_gate``, with ``scan_en`` on the test enable) gate the
schema table entries, the pipeline stages that carry a valid bit and the
per-depth stack registers. In ``shift`` every gate is open.

Floorplan
---------

Outline
~~~~~~~

Utilization at the floorplan is the standard-cell area of the scan netlist
plus the macro area, over the core area, and starts at 52%. With about
7,300 um2 of cells and 16,894 um2 of macros:

* core area = (7,300 + 16,894) / 0.52 = 46,527 um2,
* width = sqrt(46,527 / 1.5) = 176.1 um, height = 1.5 x width = 264.2 um.

The core is therefore 176 um wide and 264 um tall, with the long edges west
and east. The outline is fixed at RTL freeze from the measured cell area with
the same formula. At RTL freeze the scan netlist had 15,269 um2 of cells
beside the macros, which gives a core of 205.20 um by 308.88 um and a die of
209.52 um by 313.20 um. The floorplan script applies this outline, and it
stops if a later netlist would need a larger core at 52%. The strips below keep their widths in proportion, so the
channels and bands grow with the core.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

The macros stand in five north-to-south columns, flush with the north edge of
the core. Each faces its pin edge (the west edge in R0) towards a logic
channel, and two pairs of columns stand back to back with no channel between
them. The strips add up to the core width:

.. list-table::
   :header-rows: 1

   * - Strip
     - x (um)
     - Width (um)
     - Contents
   * - Input band
     - 0 to 16.00
     - 16.00
     - Skid buffer, parser, name hash, core reset synchronizer
   * - Column 1
     - 16.00 to 32.72
     - 16.72
     - Dictionary 0 to 3, MY, pins east
   * - Channel A
     - 32.72 to 53.72
     - 21.00
     - Probe decision, insert, write buffer, name compare, sorter, revision B spare cells
   * - Column 2
     - 53.72 to 70.44
     - 16.72
     - Name store 0 and 1, R0, pins west
   * - Column 3
     - 70.44 to 87.16
     - 16.72
     - Object stack 0 to 3 and ID remap 0 and 1, MY, pins east
   * - Channel B
     - 87.16 to 108.16
     - 21.00
     - Delay line output, serializer, header patch, variant output engine
   * - Column 4
     - 108.16 to 124.88
     - 16.72
     - Staging 0 and 1, then column staging 0 and 1 below them, R0, pins west
   * - Column 5
     - 124.88 to 141.60
     - 16.72
     - Staging 2 and 3, then column staging 2 and 3 below them, MY, pins east
   * - East region
     - 141.60 to 176.00
     - 34.40
     - Staging read for the variant output, column output engine, output register slices

Five columns of 16.72 um take 83.6 um, and the two bands take 50.4 um, which
leaves 42 um for the two channels. Each channel carries the registers at the
pin edges on both of its sides and the logic between them.

The columns are 168 um tall (four 42 um or two 84 um macros), except column 3,
whose four 21.6 um stack banks and two 42 um remap banks make 170.4 um. The ID
remap 0 and 1 form a half-width stack against the east side of column 3. The
8.36 um pocket beside them has no pin edge and is a hard placement blockage.

Columns 4 and 5 go on south with the column staging banks in the same
orientations, so they are 252 um tall and end 12 um above the south edge.
Column staging 0 and 1 face the south end of channel B with their pins, and
column staging 2 and 3 face the east region, where the column output engine
reads them.

South band
~~~~~~~~~~

Below columns 1 to 3 lies a band about 94 um tall. ID remap 2 and 3 stand back
to back (R0 and MY) directly south of column 3, so remap 2 faces open area to
the west and remap 3 faces the south end of channel B. The rest of the band
holds the shredder with its schema table, the APB registers and the clock
entry, next to the south pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
     - Edge length per pin (um)
   * - West
     - ``tok_*``
     - 152
     - 1.74
   * - East
     - ``var_*`` (149) and ``col_*`` (165)
     - 314
     - 0.84
   * - South
     - ``apb_*`` (81), ``clk``, ``pclk``, ``rst_n``, ``presetn`` and ``scan_*`` (36)
     - 121
     - 1.45

Every edge has room for its pins on the horizontal or vertical pin layers. The
supply pins are on M9.

Blockages, spares and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement blockages keep the mouths of the channels clear for routing. About
150 spare gates of mixed types, inputs tied, stand in channel A beside the
probe decision registers for revision B. Signals route on M2 to M7, and M8 and
M9 carry only power.

This is a first arrangement. It is judged at global placement with the
congestion map, and macros are moved by script, not by hand.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps (M5 over every macro, to
reach its M4 supply pins), and an M8 and M9 mesh with the block's supply pins
on M9. Sign-off judges the static drop at the slow corner with every macro at
its full-load power:

* macros: 6 x 6 mW (256x128) + 16 x 3 mW = 84 mW,
* logic: about 60 mW, an estimate until the workload power run,
* current: (84 + 60) mW / 0.63 V = 0.229 A,
* limit: 3% of 0.63 V = 18.9 mV on each rail,
* resistance: 18.9 mV / 0.229 A = 0.083 ohm from the supply pins to the farthest cell.

The straps are sized to keep each rail within about 0.08 ohm, and the first
grid is checked against that before placement. The 3% is the block's own
share, measured from its M9 pins. The accelerator's grid above it must keep
its drop within its own share, since the two add.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, and
those registers lie within 30 ps of the mean. The block's part of each port
path is therefore the period less the outside delay, the 30 ps setup
uncertainty and the 30 ps skew allowance.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside delay
     - Left for the block
     - Consequence
   * - ``tok_*`` input to its first register
     - 1,000 ps
     - 650 ps
     - 290 ps
     - The input registers sit at the west edge.
   * - Register to ``tok_tready``
     - 1,000 ps
     - 650 ps
     - 290 ps
     - Only the reset and clear gating lies between the register and the pin.
   * - Register to ``var_*`` and ``col_*`` outputs
     - 1,000 ps
     - 450 ps
     - 490 ps
     - Output register slices in the east region.
   * - ``var_tready`` and ``col_tready`` into a register
     - 1,000 ps
     - 450 ps
     - 490 ps
     - The slices take ready into a register.
   * - APB in and out
     - 10,000 ps
     - 5,000 ps
     - 4,940 ps
     - No constraint on placement.
   * - Scan ports in ``shift``
     - 10,000 ps
     - 3,000 ps
     - 6,940 ps
     - No constraint on placement.

Inside the block, two paths set the floorplan:

* SRAM read into its register takes 218 ps plus the 10% derate, 240 ps, so each read register sits at its macro's pin edge.
* The probe decision takes one cycle from the registered bank data and keeps at least 80 ps of setup slack for revision B, which adds about three gate levels on that path.

The crossings and the asynchronous reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with
``set_false_path -hold``. No other exception is planned, and a multicycle path
would need a proof or a bench assertion.

Revision B
----------

Revision A ends a batch only at a high-water mark, on a flush or after a drop
for dictionary space. Revision B also arms a batch end when a new name needs a
fourth probe. That is the case when the name is in none of the rows *r*,
*r* + 1 and *r* + 2 (modulo 256) and all twelve slots of those rows are
occupied, *r* being the name's first row. The name is still inserted, at the
first free slot from row *r* + 3 on, exactly as in revision A, and its record
keeps its provisional IDs and is encoded as usual. The end is taken at the end
of that record, as for the other causes, so the metadata frame follows the
record and the next record starts a new batch. The rule was asked for to cut
collision stalls on wide schemas.

Each key carries a two-bit probe count round the probe ring, which counts the
spills up to 3. An insert made with a count of 3 arms the end as it commits,
beside the compare with the high-water marks. The insert arms it rather than
the third spill, because a key can spill while an older key, possibly of the
previous record, still waits for its name compare. If that compare fails, the
decision goes back to the older key and its record end, which would take the
end too early. An insert is made only when no older key waits. That alone
does not stop a younger key that has already spilled from entering the new
batch with a row of the old one, the fault that revision B1 fixes (Design
review page, finding V4). A hit never needs a fourth probe unless an insert
of the same batch needed one first, and that insert has armed the end
already, so arming on inserts alone loses nothing.

All causes arm the same end, so a new name that needs a fourth probe and also
reaches a high-water mark, meets a flush or finds no dictionary space gives one
batch end and one metadata frame. A name that finds no space is dropped with
reason 7, as in revision A. A ``FLUSH`` token or a flush write that reaches the
dictionary after the end was taken arms the next batch, as in revision A, so a
``FLUSH`` token right behind such a record gives a second metadata frame with
no names.

The revision is fixed at build. The RTL and synthesis read the define
``VSE_REVISION_B``, which the ``vse_b`` level sets, and no register selects or
reports the revision. The plan allowed about 60 gates and 3 flops in
``vse_dict``, on the probe decision path. The probe count needs 12 flops, two
in each of the six ring stages, which synthesis removes from revision A
because nothing reads them there.

The ECO is made on the routed revision A database with at most 300 cells
added or moved. Macros, all other placement and the clock tree stay frozen,
and the new flops join existing clock leaves and scan chains. Revision A keeps
the spare cells in channel A and the 80 ps of decision-path slack that this
needs. Revision B is proved equivalent to its changed RTL and signed off at
the same targets.

The rule stands as the block owner wrote it. A record whose own names need a
fourth probe in an empty dictionary ends its batch, and so does every later
record like it. For uniformly random hashes, the chance that a record of *N*
new names needs a fourth probe in an empty dictionary is about 0.3% at 300
names, 6% at 400, 36% at 500 and 87% at 600.

The fourth_probe run measures both revisions on the same wide-schema records
(30 records of 64 fields, the names drawn at random from 600 names of 4 to 14
bytes, from an empty dictionary). Revision B ends its batch once, after the
16th record with 509 names. The benches of revisions A1 and B1 run the same
records.

.. list-table:: Wide schema on each revision
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Revision A1
     - Revision B1
   * - Input beats
     - 3,900
     - 3,900
     - 3,900
     - 3,900
   * - Cycles
     - 6,896
     - 34,293
     - 7,352
     - 34,497
   * - Beats per 1,000 cycles
     - 565
     - 113
     - 530
     - 113
   * - Keys that needed more than one probe (model)
     - 106
     - 61
     - 106
     - 61
   * - Batch ends
     - 0
     - 1
     - 0
     - 1
   * - Input waits in batch ends (cycles)
     - 0
     - 27,217
     - 0
     - 27,223
   * - Other dictionary waits (cycles)
     - 3,223
     - 3,401
     - 3,679
     - 3,599

On this workload revision B halves the keys that need more than one probe but
not the dictionary waits, because every name goes in again after the batch end
and new names that follow hits wait for their compares. The sort and the
dictionary clear cost more than eight times the waits that revision A had.
Revision A1 runs about 6% slower than revision A, because a key that spills
right behind a hit waits one more lap. In revision B1 the batch end still
sets the rate.
