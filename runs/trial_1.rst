Trial of the back-end stages
============================

This run tried the new back-end scripts on the RTL of commit 107347d (the
variant output fix, before the APB fix) in a worktree, ahead of the first
full pass. It is not a design result. Its placement and clock tree were
built with the flow of ae40010, which had neither the leaf balancing nor the
scan enable's false path, and its later stages ran with the scripts of
d099d02 and 35fb210 by hand. What it decided went into the first full pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - What it decided
   * - Post-tree repair, ae40010
     - setup -5,069 ps, TNS -14,953 ns, 19,188 setup endpoints, 13,360 hold buffers
     - the scan enable's own paths are left out of repair (d099d02)
   * - Post-tree repair, d099d02
     - setup -3.2 ps (SS), TNS -9.1 ps; hold -46.5 ps (SS), -63.1 ps (FF); 2,040 hold buffers
     - repair converges once the enable is out
   * - Global routing and repair
     - setup -8.5 ps, TNS -36.5 ps; hold +10.6 ps (SS), +2.8 ps (FF); 22.55% usage, no overflow
     - congestion leaves room, so routing can start
   * - Fill, GDS, views on the unrouted database
     - fill stopped on DPL-0050 (no RVT filler), then passed; GDS streamed; LEF abstract written, and an FF Liberty view from placement parasitics in a copy of the view script
     - RVT fillers added (35fb210)
   * - Restitch on its clock tree
     - steps into a later clock 2,359 to 311, chain wire 41 to 85 mm, 17 chains shift
     - the restitch stage (9f25b60)

The first post-tree repair of ae40010 timed the scan enable once its case
analysis was lifted, and its worst path ran from the enable's port into the
pclk output scan_out[16]::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[16] (output port clocked by pclk)
    -5069.0   slack (VIOLATED)

The worst hold paths of the d099d02 repair were scan-input paths across a
clock gate's branch, 114 ps apart at FF before any balancing::

    Startpoint: tok_in.entry1_user[2]$_DFF_P_
    Endpoint: tok_in.write_pointer$_SDFFE_PN0P_ (SI)
    -63.1   slack (VIOLATED)

Not run: detailed routing, SPEF and sign-off. The views' SPEF step found no
wires to extract on the unrouted database, as expected.
