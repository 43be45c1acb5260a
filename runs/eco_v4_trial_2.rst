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

Routed trial on the first detailed route
----------------------------------------

The stages then ran by hand on this rebuild's ``drt.odb``, with its own
extraction (``drt.spef``, the flow's, not the sign-off tool's) as
``ECO_SPEF``, at eight threads for the route and four for the rest, alone
on the machine. On the routed database the reset term and the compare
result run above M3, so the patch took the binding input ``C``:

::

    eco_v4: _174778_/A on net10233 (M2 M3 M4 M5 M6), setup slack 468.3 ps
    eco_v4: _174778_/B on _063211_ (M2 M3 M4 M5 M6), setup slack 309.3 ps
    eco_v4: _174778_/C on _043304_ (M2 M3), setup slack 260.1 ps
    eco_v4: the hold joins _174778_/C (_043304_), 260.1 ps of setup slack

The first attempt took ``spare_070`` and ``spare_071``, and the route
stage stopped on one M2 short between the new NAND net and ``_057790_``
at ``spare_070``, the spare whose pin blocked the second trial of
runs/eco_v4_trial_1 as well. With ``ECO_SKIP_SPARES=spare_070`` the patch
took ``spare_071`` and ``spare_072`` (67.0 and 68.0 um from the AND3), and
every stage passed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Patch
     - 5 nets changed, all on M1 to M3 before; 2.8 min, 3.1 GB
   * - Route of the changed nets
     - 112,078 nets held, 5 routed on M1 to M3, 0 violations; 5.1 min,
       10.1 GB
   * - Frozen check (``signoff run --only frozen``, start ``drt.odb``)
     - 19 of 19, ``nets_rerouted`` 5, 0 cells added, removed, resized or
       moved
   * - Own ECO count
     - metal only, 0 cells added, removed, resized or moved;
       ``spare_071`` and ``spare_072`` rewired
   * - Timing on the final database's extraction
     - spill register setup +0.7 ps at SS, hold +159.7 ps at FF; the
       rewired ``_043304_`` hold +66.9 ps at FF; the hold term setup
       +466.1 ps, hold +92.6 ps

::

    1126.7 ^ _174162_/Y (AND3x1_ASAP7_75t_L)
    1179.2 v spare_071/Y (AOI21x1_ASAP7_75t_L)
    1254.5 ^ spare_072/Y (AOI21x1_ASAP7_75t_L)
    1365.1 ^ _174778_/Y (AND3x1_ASAP7_75t_L)
       0.7   slack (MET)

The spares and their wires cost the binding input 259 ps, where the same
two gates in series had cost about 180 ps on the post-tree estimate. The
spill register met setup by 0.7 ps, and the series form of
runs/eco_v4_trial_1 missed by 58.3 ps on the first route of
runs/rebuild_1, whose figures equal this one's. That margin is too thin to rely on for the released
final database, whose second route differs. The slack-rich inputs can
take the hold only if their nets are allowed off M1 to M3, or if the
route session keeps such a net's wires and replaces only its branch to the
AND3.

Not run
-------

The form on a released final database, since none exists here, and every
sign-off group but the frozen check. Trimming a held net's branch is not
written, and no trial widened the frozen layers.
