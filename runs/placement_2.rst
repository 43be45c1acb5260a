Second placement, with setup repair
===================================

This run took the re-pipelined serializer, variant output, dictionary and
name store (the RTL of commit 3649001) through ``make place`` with the flow of
commit 3efbab1, which splits global placement into its own stage and adds
setup repair after the first legalization. Placed timing came within the
50 ps aimed at for this stage, the global route estimate has no overflow,
and the static drop and the probe decision margin are still short.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Standard cells after synthesis
     - 95,511
     - 101,462
   * - Cell area (with scan flops, estimated)
     - 12,976 um2 (14,379)
     - 13,671 um2 (15,113)
   * - Core
     - 200.88 x 302.40 um, 51.5%
     - 203.04 x 306.72 um, 51.4%
   * - Setup WNS, TNS
     - -466 ps, -1,186 ns
     - -14.8 ps, -0.72 ns
   * - Hold WNS (ideal clocks)
     - -7.6 ps
     - -7.6 ps
   * - Probe decision slack
     - 91 ps (registers named s3_ only)
     - 78.9 ps (every register the decision writes)
   * - Global route estimate
     - 12.11%, no overflow
     - 12.39%, no overflow
   * - Static drop, VDD and VSS
     - 31.1 mV
     - 32.9 mV and 33.6 mV (5.2% and 5.3%)
   * - Run time, synthesis to placement
     - about 26 min
     - 24 min 35 s

The worst paths now start at the serializer's header builder output
register and end in its read-modify-write queue and header counts::

    -14.8  serializer.o_valid -> serializer.rmq_data[1][19]
    -14.3  serializer.o_valid -> serializer.count_term[0]

By unit the worst slacks are serializer -14.8 ps, top-level registers
+20.1 ps, dictionary +62.3 ps, column output +62.5 ps, dictionary sort
+69.5 ps, variant output +84.7 ps and shredder +105.8 ps. The crossings and
reset inputs keep more than 540 ps of their 1,000 ps bounds.

The probe decision report now covers every register that the decision
writes, because the dictionary names them ``s3_decision_*`` and
``decision_*``. Its worst path runs from the name counter into the batch
take, at 78.9 ps, 1.1 ps short of the 80 ps kept for revision B. The next
run repairs the decision against a bound 90 ps inside the period, held in
the placement session only.

The static drop is over the 3% (18.9 mV) limit on both rails. The M7 straps
that join M6 to the M8 and M9 mesh are 0.16 um wide at a 10.8 um pitch and
carry the whole current between them, so they are the first thing to widen.
This estimate uses the default activity and the kit's wire resistances, not
the sign-off tool's drop check.

Not run: scan stitching (the placed flops are still the non-scan
``DFFHQNx1``, so each path lacks the scan flop's extra delay), the clock tree,
hold repair and routing.
