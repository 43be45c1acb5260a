Spill fix on the slack-rich input
=================================

The trials of runs/eco_v4_trial_1 put the hold in series with the spill
register's next state, after the AND3 (``_174778_``) that forms it. Two
AOI21 spares and about 140 um of M2 and M3 to and from the spare array
then cost the binding path over 180 ps, and the routed trial missed setup
by 58.3 ps at SS. The AND3's three inputs do not arrive together, so the
hold can join the one with the most slack and leave the binding input, its
gates and its wires as they are.

The inputs are the synchronous reset term (``A``, a buffer net of the
reset tree with 19 loads), the compare result (``B``, a NOR2 of the row
matches) and the decision gate (``C``, ``~decision_dropping`` and the
probe state). The patch (``flow/eco_v4.tcl``) now reads the slack of each
input on the start database's own extraction, takes the input with the
most setup slack whose net stays on M1 to M3, and feeds the AND3 that
input ANDed with the hold term. The spill register's D net is no longer
touched. The timing stage (``flow/eco_v4_timing.tcl``) fails when any
path through a changed net misses setup at SS or hold at FF, since no
cell may be sized to mend it.

Estimate on the post-tree database
----------------------------------

Both forms were built by hand on ``postcts.odb`` of this session's rebuild
of revision A (runs/rebuild_2), with ``spare_071`` as the NAND2 and
``spare_072`` as the inverter, and timed with placement parasitics and the
built tree, at two threads. These are estimates: the series form with the same spares read 100.3 ps
here and -58.3 ps on the extraction of its routed trial (the third trial
of runs/eco_v4_trial_1).

.. list-table::
   :header-rows: 1

   * - Slack at SS (ps)
     - Before
     - Hold in series (trial 1 form)
     - Hold on input ``A``
   * - ``_174778_/A`` (reset term)
     - 476.1
     - 275.1
     - 371.0 (through the spares)
   * - ``_174778_/B`` (compare)
     - 358.4
     - 156.8
     - 358.1
   * - ``_174778_/C`` (decision)
     - 279.9
     - 100.3
     - 279.8
   * - Spill register D, setup at SS
     - 279.9
     - 100.3
     - 279.8
   * - Spill register D, hold at FF
     - 19.4
     - 96.9
     - 19.4

On input ``A`` the binding input keeps its slack to 0.1 ps, and the reset
term loses 105 ps of its 476. The patch session picked the same input by
itself on the same database (``eco_v4: the hold joins _174778_/A
(net10233), 476.1 ps of setup slack``); with no wires on that database
every tie net counted as low, so it took the AND2 ``spare_120``, which a
routed database rules out by its tie net's M4 shape.

Not run
-------

The route, splice, frozen check and timing of this form on a routed
database. The reset term's net has 19 loads, and the whole net is routed
again on M2 and M3 once a pin changes, so the patch uses it only where the
start database has it on M1 to M3; otherwise it takes the input with the
next most slack.
