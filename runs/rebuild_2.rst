Second rebuild of revision A
============================

The rebuild of runs/rebuild_1 ran again from a clean build folder on
another machine of the same kind (15 cores at 2.0 GHz, 47 GB, 16 GB of
swap added), with the flow of a7b7a4a and later and eight threads, while
short simulations ran beside it. Only ``make layout`` of revision A was
started, and the chain was stopped once the ECO repair had written its
database, since the new route that follows takes over four hours here and
could not end inside the session.

Stages
------

Every figure equals the released one (runs/closure_3 and closure_4) and
that of runs/rebuild_1. Detailed routing ran beside two CI runs and short
simulations, which may account for part of its 259.6 minutes (243.7 in
runs/rebuild_1).

.. list-table::
   :header-rows: 1

   * - Stage
     - This rebuild
     - Time, peak memory
   * - Synthesis
     - 101,823 cells (101,713 LVT, 110 RVT), 22 memories
     - 1.5 min
   * - Global placement
     - scan flops, spares and taps placed
     - 29.3 min, 1.2 GB
   * - Placement
     - setup +6.1 ps, hold +23.1 ps, probe decision 125.4 ps
     - 6.6 min, 2.7 GB
   * - Clock tree, post-tree repair
     - 4,770 hold buffers (2,443, 1,946, 322, 59), 149 driving another;
       setup -7.9 ps, TNS -17.0 ps; hold +15.3 (SS), +7.6 (FF); probe
       decision 27.1 ps
     - 9.0 and 7.9 min, 2.2 GB
   * - Global routing and repair
     - -37.9 ps before repair; setup +3.8 ps at SS, TNS 0; hold +13.8
       (SS), +9.1 (FF); 5,226 hold buffers (2,569, 2,210, 388, 59), 221
       driving another; registers 496.2 to 553.2 ps; probe decision
       116.4 ps
     - 35.0 min, 4.1 GB
   * - Detailed routing
     - 0 markers after 6 iterations (40,340, 5,588, 4,404, 169, 2, 0), no
       antenna violation, 1,040,360 um, 1,313,673 vias
     - 259.6 min, 44.0 GB
   * - ECO repair, on the first route's extraction
     - routed: setup -12.4 ps at SS, TNS -21.3, hold -2.3 (SS), -5.7
       (FF), 3,321 slew violations; repaired: +11.0 ps at SS, hold +13.1
       (SS), +5.0 (FF); 14 clock drivers, 325 data nets split, 276 nets
       by ``repair_design``, 772 cells new or resized; 5,442 hold buffers
       (2,594, 2,401, 388, 59), 326 driving another
     - extraction 2.7 min, 1.2 GB; repair 7.7 min, 4.5 GB

Sums
----

``place.def`` has the same sha256 sum as in both sessions of
runs/rebuild_1, so placement repeats byte for byte across machines.
The sums below, from ``make sums``, are the reference for the next
rebuild of these stages. Whether the databases (``.odb``) repeat across
sessions has not been compared yet.

::

    a86a3aeb63b441b04b630f58ab725628ae59f909745bc48f3171b87905453f21  build/flow/synth.v
    b5469715778abb437bc0b928c2334c987fe227c49d9bff4113549d0308379d9c  build/flow/gpl.def
    b3ff8e73649ec63cb764c78c745d1a2cdb41697ea8825fd4c509028c27e56943  build/flow/place.def
    0b537c6a395c044914d5a368115d282268ff3a4bfbf8005c0dc3f5c3efb7f198  build/flow/gpl.odb
    d6df27dfe2e9eb9d69ec48f866f69d0794459e6345fc82c60264b778456f99a9  build/flow/place.odb
    49ef851265efe1847ad1e88c673be31023d900d10b1340836b3326c50bddbe70  build/flow/cts.odb
    42dbc820c1e88bba8c98c9dac254589d07abb3b3103d02fee35087afd8836e85  build/flow/postcts.odb
    976eec509df1fe2c7669e03f00e35aac0f7e7bb96eca05d23cd7bc732d17e9c0  build/flow/grt.odb
    584af75a69df83952559a27e60dc4723238393b426ad4b4f9fa84e6fae2874f5  build/flow/drt.odb
    d87b68e77ba5bdcec9353812ecfd17ff7957213e6f8241d1112d6272851d626d  build/flow/drt.spef
    0c424455a946c9dbed4349cfc559da817ecf0c1fa68c786fa74596a47ea4d4c8  build/flow/eco_placed.odb
    98daf40c50530d04a432fb65cfbc699473b147d744a973244778b5c45bce60e2  build/flow_b/synth.v

Time of a whole rebuild
-----------------------

From the stage times of this rebuild and of runs/rebuild_1, revision A
takes about 12 hours to its sign-off on this machine kind: about 1.5 hours
to global routing, 4 hours of detailed routing, 4 more for the new route
after the ECO repair, and about 2 for the swaps, fill, GDS, views and the
sign-off run. Revision B adds its own new route and sign-off, about 6 hours.
A session here lasts at most eight hours on a machine whose build folder
starts empty, so ``make signoff`` of both levels cannot end inside one.
