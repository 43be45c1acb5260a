First closure pass of revision A
================================

This pass took the revision A RTL with the parser change of design review
F6 (commit f7ba495) from synthesis through the flow of commit 38dd500. The
flow of main at 69f50f6 is the same but for comments and the revision B
synthesis option, whose revision A netlist is byte-identical. The run used
four threads for every stage but detailed routing, which used ten, and ran
alone on the machine from detailed routing on.

What changed since the second pass
----------------------------------

Each change answers a line of the second pass's reports (runs/second_pass_1).

* Tree buffers that stand more than 40 um from the centre of their loads
  move there before legalization. In the second pass a level-7 buffer of
  the register tree stood at (107, 188) um, 100 to 118 um east of its 14
  leaf buffers in the west input band, across the dictionary's memories.
  Its net held the token input and probe decision registers 60 ps after
  the mean, which made the hold misses at ``tok_in.entry_valid``, the
  clock skew check's late port registers, and the short path into
  ``dict.s3_decision_take`` that hold repair padded at the cost of 50 ps
  of the probe decision's setup slack.
* Hold repair may use the kit's HB delay cells, and every stage counts
  hold buffers by class (scan input, functional, port, memory pin).
* Repair may use SLVT cells, which the Specification allows up to 35% of
  cells. Synthesis still maps to LVT alone.
* Slew and load repair before routing keep a 15% margin, and setup repair
  at global route keeps 20 ps, the loss measured between global route and
  extraction in the second pass.
* No clock balance on global route parasitics, which put the late end of
  the tree in the wrong place in the second pass.
* Detailed routing and the ECO session run with four malloc arenas. Each
  stage prints its peak memory and time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers (scan, functional, port, memory)
     - Notes
   * - Synthesis
     -
     -
     -
     - 102,300 LVT cells and 110 RVT clock gates, 1.5 min
   * - Floorplan
     -
     -
     -
     - core 203.04 x 306.72 um at 51.6%, die 207.36 x 311.04 um
   * - Placement
     - +5.6
     - +1.5
     -
     - probe decision 140.5 ps; 20 min of global placement
   * - Clock tree
     -
     -
     -
     - 19 tree buffers moved to their loads; 824 balance changes; registers
       482.5 to 550.1 ps, mean 498.7 ps, on placement parasitics; 5.5 min,
       1.4 GB
   * - Post-tree repair
     - +0.3 (SS)
     - +13.9 (SS), -9.5 (FF)
     - 4,696 (2,119, 2,211, 339, 27), all HB4xp67
     - probe decision 95.3 ps; 6.1 min, 2.2 GB
   * - Global routing and repair
     - +19.4 (SS), TNS 0
     - +13.6 (SS), +6.9 (FF)
     - 5,244 (2,234, 2,629, 355, 26), 201 driving another
     - 23.8% usage, no overflow; registers 474.8 to 554.3 ps on global
       route parasitics; probe decision 111.0 ps; 27.2 min, 4.0 GB
