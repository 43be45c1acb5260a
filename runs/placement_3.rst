Third placement, wider M7 straps and the widened packer
=======================================================

This run took commit bcf2fd2 through ``make place``. Against the second
placement it carries the serializer's 48-byte packer (commit 519c96a), the
M7 power straps widened from 0.16 um every 10.8 um to 0.544 um every 5.4 um,
and the probe decision repaired against a bound 90 ps inside the period.
Setup is met at placement, the probe decision keeps its margin for revision
B, and the static drop estimate is within 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - Placement 3
   * - Standard cells after synthesis
     - 101,462
     - 102,594 (102,484 LVT, 110 RVT clock gates)
   * - Cell area (with scan flops, estimated)
     - 13,671 um2 (15,113)
     - 13,823 um2 (15,275), 19,887 flops
   * - Core
     - 203.04 x 306.72 um, 51.4%
     - 205.20 x 308.88 um, 50.8%
   * - Setup WNS, TNS
     - -14.8 ps, -0.72 ns
     - +8.8 ps, 0
   * - Hold WNS (ideal clocks)
     - -7.6 ps
     - -7.6 ps
   * - Probe decision slack
     - 78.9 ps
     - 121.7 ps
   * - Global route estimate
     - 12.39%, no overflow
     - 12.62%, no overflow
   * - Static drop, VDD and VSS (own estimate)
     - 32.9 mV and 33.6 mV (5.2%, 5.3%)
     - 12.1 mV and 11.6 mV (1.9%, 1.8%)
   * - Run time, synthesis to placement
     - 24 min 35 s
     - 23 min 59 s

The worst setup paths are now the reset gating of the output handshakes,
which the design review's finding L5 asked for::

    +8.8   core_reset.stage2 -> col_tvalid
    +12.3  core_reset.stage2 -> tok_tready

The core reset synchronizer is a single register pair whose output reaches
the east and west edges, so a copy of its last stage beside each edge is the
next step if the clock tree eats this margin. By unit the worst slacks are
serializer +8.8 ps, top-level registers +12.3 ps, column output +31.3 ps,
apb_regs +72.5 ps, dictionary sort +74.5 ps, dictionary +83.3 ps, variant
output +91.4 ps, parser +96.9 ps and shredder +101.2 ps. The hold figure is
the 8 ps uncertainty on a token input register with ideal clocks, and hold
repair comes after the clock tree.

The drop estimate uses the default activity, 84 mW for the macros as the
limits state them, and the kit's wire resistances with 8.4 and 8.9 milliohm
a square on M8 and M9. It is not the sign-off tool's drop check, which has
not run.

The floorplan check first failed on this database in CI: five macros flush
with the north edge of the core were counted outside it, because the core
top was summed from row heights in floating point. The check now rounds
both to the database grid, and still rejects its bad floorplan with eleven
faults.

Not run: scan stitching (the placed flops are still the non-scan
``DFFHQNx1``), the clock tree, hold repair and routing.
