Flow bring-up on a memory-only top
==================================

This run brought up synthesis, floorplan, power grid and placement before
the top module existed. You should read its figures as checks of the
scripts, not of the design. The top held the 22 memory wrappers under the
instance names that the units use, a 16,384-bit register table behind one
clock gate, and a pipeline of wide adders and a multiplier that feeds every
memory. Its cell area (7,273 um2 with 19,169 flops) is close to the plan's
7,300 um2, so the outline and the macro columns came out at full size.

Run with the development file list in ``RTL_FILES`` and ``make ci-flow``.

Floorplan
---------

The core was sized to 181.44 by 272.16 um from the measured area, at 51.8%
utilization with the scan flops counted. The channels came to 22.36 um and
the east band to 36.12 um.

The plan puts column staging in the south-east as two back-to-back pairs
side by side, with a channel between them. East of column 3 there is 89 um,
and two pairs with two channels of 21 um need 109 um. The pairs therefore
stand one above the other below columns 4 and 5, with pins west into
channel B and east into the east band, and a 20 um channel between them
that joins channel B to the east band.

A hard blockage fills the 8.36 um pocket west of ID remap 0 and 1. The
first placement failed there::

    [WARNING DPL-0004] Placed in rows check failed (373).
    [ERROR DPL-0033] detailed placement checks failed.

The channel mouth blockages had been partial (50% density), and the
detailed placer counts a tap inside a partial blockage as out of its row.
The mouths now have soft blockages, which only global placement obeys, and
the pocket blockage starts at the bottom of column 2 so that it covers no
legal row.

Placement
---------

Routability-driven global placement ran over 1,800 iterations without
settling, because the overflow returned to 0.6 after each inflation round.
Timing-driven placement alone finished in under two minutes, and the global
route estimate found no overflow, so routability mode is off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -1,777 ps, -146,130 ps (the stand-in multiplier)
   * - Hold WNS
     - -8.0 ps (ideal clocks, uncertainty only)
   * - Crossing paths
     - bounded at 1,000 ps, 908 ps slack
   * - Repair
     - 1,440 buffers on 506 nets for slew
   * - Global route estimate
     - 6.99% usage, no overflow
   * - Whole placement stage
     - 2 min 52 s at 4 threads

Power grid
----------

The first grid joined M6 to the M8 and M9 mesh with stacked vias, and
pdngen stopped because M6 and M8 both run east to west::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (183.6000, 274.3290) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Narrow M7 straps now join M6 to M8, with the cut pitches that the deck's
V6, V7 and V8 spacing needs.

The static drop is not met. With the macros at their stated power and the
default activity, the placement run read::

    Average IR drop  : 1.04e-02 V
    Worstcase IR drop: 1.02e-01 V
    Percentage drop  : 16.14 %

Spreading the planned 60 mW of logic over the cells by area gave the same
hot spot (107 mV), in channel B between y 120 and 160 um, so the cause is
in the grid and not in the stand-in logic. Halving the M7 pitch to 10.8 um
did not change it. The layer resistances in that analysis are the kit's
estimates for signal wires, which the sign-off drop check does not use, so
the next step is to compare this figure with sign-off's own drop check
before the straps are changed again.

Constraints
-----------

The sign-off tool's early run read the first shift constraints and stopped,
because OpenSTA has no ``remove_from_collection``. It also refused the zero
delays on the scan ports in the functional constraints, since no port budget
names them there. The shift constraints now list their ports by interface,
and the functional constraints leave the scan ports alone, because
``scan_en`` holds ``scan_out`` low. The early run on this placement then
gave::

    PASS  exceptions   3 of 3 items passed, 41 s
    PASS  constrained  19 of 19 items passed, 41 s
    PASS  sdc          21 of 21 items passed, 42 s
    SIGNOFF PARTIAL vse (not signed off): 5 passed

The flow's own checks were seen to fail once each. An unknown port name in
the functional constraints stopped the floorplan stage with
``STA-366 port 'tok_tbogus' not found``, and constraints without the column
output delays stopped it with ``There are 129 unconstrained endpoints``.
The shift constraints are not checked in the flow, because OpenSTA leaves
every register behind a clock gate unclocked while ``scan_en`` is held at 1.
