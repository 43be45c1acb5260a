Trials of the spill fix in metal
================================

The metal-only stages of revisions A1 and B1 (``flow/eco_v4.tcl``,
``flow/eco_v4_route.tcl``, ``scripts/def_splice.py``,
``flow/eco_v4_final.tcl``, ``flow/eco_v4_timing.tcl``) were tried on the
detailed route of the rebuild of revision A (runs/rebuild_1), whose
figures equal the released first route's. That database is not a released
one, so these trials show the method and its limits, not revision A1.
Each ran by hand outside make, at four or eight threads, with the
sign-off command's frozen check against ``drt.odb`` in a configuration
that differs from ``signoff/vse_a1.toml`` only in its start and final
databases.

First trial: one AND2 spare
---------------------------

The patch took ``spare_120`` (AND2x2), 66.8 um from
``dict.s3_decision_spill``, and changed four nets. Before the change the
old next state and the hold term ran on M1 to M3, but the spares' tie net
``spare_tie_12_net`` ran on M4 as well:

::

    net_layers: _031954_: M1 M2 M3
    net_layers: _063204_: M1 M2 M3
    net_layers: spare_tie_12_net: M1 M2 M3 M4

The route session held 112,078 nets as special wiring and routed the four
nets on M2 and M3 with 0 violations (8.5 min, 12.4 GB). The splice, the
final database (0 cells added, removed, resized or moved; ``spare_120``
rewired) and the frozen check followed:

::

    PASS base_layers, ports, clock_tree, pins, pin_order, outline; layers V4 to V9
    fail layer/V3: 1 changes: spare_tie_12_net (VIA34 gone from 56.601 174.396)
    fail layer/M4: 1 changes: spare_tie_12_net (VIA34 gone from 56.601 174.396)
    nets_rerouted 4

Every other wire was held, and the check found the one M4 shape that the
tie net lost. On the extraction of the trial's final database the spill
register's new next state had +24.4 ps of setup at SS and +134.3 ps of hold
at FF, and the hold term +474.2 ps and +89.9 ps.

All ten AND2 spares share that tie net, so the patch now chooses spares
only where their tie net stays on M1 to M3 (7e6805f). Of the fifteen tie
nets, those of the NOR2 spares 040 to 049, the AOI21 spares 070 to 079
and the OR2 spares 130 to 139 do.

Second trial: two AOI21 spares
------------------------------

The patch took ``spare_070`` as a NAND2 and ``spare_071`` as an inverter
(their inputs left on ``spare_tie_7_net`` hold the AND terms low), 70.3
and 71.1 um from the register, and changed five nets, all on M1 to M3
before and after. The route session (13.4 min, 12.3 GB) ended with one
violation that 20 iterations did not clear:

::

    violation type: Short
        srcs: net:_063204_ net:net14707
        bbox = (48.6360, 171.5490) - (48.6540, 171.6530) on Layer M3

A held net cannot move, so the route stage now stops on any violation
that the router leaves (94256db), and ``ECO_SKIP_SPARES`` lets the patch
pass over a spare whose pin the held wiring blocks. The frozen check of
this trial's final database passed all 19 items, every layer from V3 up
unchanged, with 0 cells added, removed, resized or moved and 5 nets
rerouted. With ``ECO_SKIP_SPARES=spare_070`` a third trial took
``spare_071`` and ``spare_072`` (71.1 and 72.1 um away), whose five nets
routed on M2 and M3 with 0 violations (8.5 min at eight threads, 12.4 GB),
and whose final database passed the frozen check (19 of 19, 5 nets
rerouted) but missed setup on the spill path by 58.3 ps at SS.

The same trial's timing shows the larger problem. With two AOI21x1
gates and about 70 um of M2 and M3 to and from the spares, the spill
register's new next state missed setup at SS by 56.5 ps (hold +148.2 ps
at FF), where the single AND2x2 of the first trial had left +24.4 ps:

::

    eco_v4_timing: setup at slow through _031954_, slack -56.5 ps, to dict.s3_decision_spill$_SDFF_PN0_/D
    eco_v4_timing: setup at slow through _063204_, slack 470.5 ps, to dict.decision_seq[2]$_SDFFE_PN0P_/D

No cell may be sized in a metal-only change, so the fix must take a
faster structure. The hold term has over 400 ps to spare and the old next
state none, so the AND could move to an input of the AND3 that drives the
old next state where that input's own path has slack, or take an AND2
spare whose tie net is edited so that only its branch to the spare is
removed. Neither has been tried.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - Route
     - Frozen check
     - Spill path, setup at SS / hold at FF
   * - 1
     - ``spare_120`` (AND2x2)
     - 4 nets, 0 violations, 8.5 min, 12.4 GB
     - 17 of 19: the tie net's M4 shape (V3, M4)
     - +24.4 ps / +134.3 ps
   * - 2
     - ``spare_070``, ``spare_071`` (AOI21x1)
     - 5 nets, 1 short left, 13.4 min, 12.3 GB
     - 19 of 19, 5 nets rerouted
     - -56.5 ps / +148.2 ps
   * - 3
     - ``spare_071``, ``spare_072`` (AOI21x1)
     - 5 nets, 0 violations, 8.5 min, 12.4 GB
     - 19 of 19, 5 nets rerouted; own count 0 cells changed, 2 spares
       rewired
     - -58.3 ps / +147.2 ps

Not run in these trials: the sign-off command's other groups, the own
scan and ECO count checks of make, and any stage on a released database.
