e1: ECO repair round on the routed database
===========================================

The repair round of ``flow/eco.tcl`` was run on r1's routed database and extraction
(``route.odb``, ``route.spef``) with the SS, TT and FF corners loaded, 4 threads for repair
and 6 for the detailed router. It routed with no violation.

Cause of DRT-1231
-----------------

In r1 the round stopped in the router's third pass::

    [ERROR DRT-1231] Pin u_fwd_l1_c1.kind_pipe\[66\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_inv_l2.read_first\[3\]_reg/SI does not have access point

The placement was ruled out first. After legalization no unchanged cell had moved or
flipped, and the router's pin access run alone on the edited database gave every pin an
access point (``#stdCellPinNoAp = 0``), the same one as in ``route.odb`` for every
unmoved cell. The nearest new cell to ``read_first[3]_reg`` lies 3.8 um away.

The cause is in the old wires of the two nets. Both end on the pin's M2 shape at a gcell
line, where r1's router split them, a few nanometres short of the access point::

    net5312:                  NEW M2 ( 152757 104337 0 ) ( 152760 * )    SI pin to x=152762, access point x=152685
    scan_enable_leaf_303_net: NEW M2 ( 37050 103185 ) ( 37053 * 0 )     SE pin from x=37039, access point x=37053

Both lines (gcell 65 and 268) are worker edges of the third pass. A worker whose edge lies
there maps the wire's end to the pin once it rips the net up, but the pin's access point lies
outside the worker, and the router stops. The new cells only bring the rip-ups near.
A scan of r1's wires found 72 untouched nets with such a split on a pin shape, the two
above among them.

Fix
---

- Before routing, the ECO destroys the wires of every untouched net that has a wire point on
  a gcell line inside one of its own pin shapes (93 nets in this run), so they are routed
  again from their access points on their old guides.
- Legalization stops the flow if an unchanged cell moves or flips.
- Hold is repaired with a margin of 5 ps on the extraction. The flow's 15 ps took 2,010 hold
  buffers. ``repair_design`` runs again after hold repair.
- dont_touch is taken off the new buffers before ``global_connect``, which had skipped them
  (ODB-0383) and left their supply pins open.
- Port buffers and leaf splits act only where something is left to fix. The leaf split now
  uses the TT slew against 60 ps.

Results
-------

::

    ECO: 151 ports without a buffer of their own, buffered
    ECO: 7 clock leaves split
    [INFO RSZ-0032] Inserted 53 hold buffers.
    ECO: 65750 unchanged cells held in place
    ECO: 428 nets to route again
    ECO: 93 untouched nets with a wire split on a pin shape, routed again
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 06:56:44, elapsed time = 01:13:55, memory = 22760.95 (MB), peak = 24735.46 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - before (r1, route.spef)
     - after the ECO
   * - router violations per pass
     - stopped in pass 3 (DRT-1231)
     - 1043, 319, 311, 3, 0
   * - hold at FF, flow's repair
     - -31.1 ps
     - +5.0 ps (estimate, not extracted)
   * - setup at SS
     - +15.8 ps
     - no violation in repair (not extracted)
   * - clock pins over 60 ps at TT
     - 63, worst 182.4 ps
     - not measured
   * - max slew and cap, flow's repair
     - 6 slew, 0 cap
     - 0 left after repair_design (not extracted)
   * - ports without a buffer of their own
     - 151
     - 0

Not checked
-----------

``eco.odb`` has not been extracted or signed off, so every figure after the ECO is the
repair's own estimate on r1's extraction with unextracted new wires. The SPEF of r1 misses
parts of the 584 scan enable nets whose names clash with their buffers (STA-1652), so the
flow does not see their 730 ps slews. Port pins (BTerms) are not part of the wire scan.
