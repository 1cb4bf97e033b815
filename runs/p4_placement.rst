p4: port buffers and scan enable tree at placement
==================================================

Placement was run again from the grid database of the locked outline, with the scan stage
and ``flow/place.tcl`` changed as below, at 3 threads in a folder of its own. The figures
before are those of the placement database of record (p3), measured again in one session
with SS, TT and FF loaded and placement parasitics. Every figure is an estimate, since the
SRAM views are typical only and nothing is routed.

Cause
-----

Sign-off of r1 found two electrical faults that start at placement:

- 70 SE pins over the 320 ps slew limit at SS (up to 730 ps). The scan stage built the
  enable tree in leaf groups of 24 along the chain order of its first placement. Once the
  final placement moved the cells, some groups spread across the block. Measured on p3 the
  worst SE pin reads 1,010 ps, and electrical repair had strung up to seven buffers in
  series on some leaves.
- 41 ports met logic with no buffer between. Placement buffered no port, and the ECO round
  that would have done so is off.

Fix
---

- The scan stage leaves every SE pin on the ``scan_en`` net. Placement takes the 13,216
  enable loads (SE pins of 13,174 flops and 42 clock gates) off the port before global
  placement and builds the tree on its result: recursive bisection at the median of the
  wider side gives compact groups, each driven by a buffer at its centroid, 32 pins to a
  BUFx4 leaf and 12 loads to each BUFx12 above, up to a BUFx12 root at the pin. The tree is
  413 leaves, 35 and 3 buffers above them and the root. Its nets are left to electrical
  repair. Net names differ from instance names (``scan_enable_0_net_12`` for
  ``scan_enable_0_12``), and placement now stops on any net that has an instance's name
  (seen to fail on the scan database of r1: ``net scan_enable_leaf_0 has the name of an
  instance``).
- With the loads left on the port through global placement, the repair inside
  timing-driven placement timed and estimated the 13,216-pin net again for every flop it
  resized, and did not finish its first pass in 20 minutes. That is why the loads are off
  the net until the tree is built.
- ``buffer_ports`` puts a BUFx4 on every input and output after global placement. It passes
  over ``test_mode``, which is under case analysis, so that port gets one by
  ``insert_buffer``. ``test_mode`` and ``scan_en`` are held in every mode that sign-off
  times, so its check does not count them, but both meet a buffer at the pin anyway. The
  clocks meet their root buffers at CTS. The resets switch and are buffered. Every port
  net is then kept from repair, so later repair cannot remove the buffers.

Results
-------

From ``build/h_place``, placement parasitics, SE slews as the worst of the three corners:

.. list-table::
   :header-rows: 1

   * - figure
     - p3 (before)
     - p4
   * - SE pins over their slew limit, SS / TT / FF
     - 24 / 22 / 22
     - 0 / 0 / 0
   * - worst SE slew
     - 1,010 ps
     - 178.5 ps (``sh_tag[24]_reg/SE``)
   * - other pins over slew or capacitance limits at SS
     - 17
     - 0
   * - buffers from pin to SE
     - 2 to 7
     - 4 to 5
   * - ports meeting logic (clocks included)
     - 113
     - 2 (``core_clk``, ``cfg_clk``)
   * - cells, taps and fill excluded
     - 59,682
     - 59,765
   * - utilization
     - 53.9%
     - 54.0%
   * - setup WNS at SS / TT / FF
     - +22.4 / +177.0 / +259.3 ps
     - -4.8 / +156.3 / +252.1 ps
   * - hold WNS at SS / TT / FF (ideal clocks)
     - -4.6 / -5.1 / -13.6 ps
     - +22.9 / +0.5 / -13.7 ps

The SE slews at SS fall into 100 to 125 ps (8,680 pins), 125 to 150 ps (4,365), 150 to
175 ps (116) and 175 to 200 ps (13). The worst setup path at SS runs from ``s_pix_valid``
(380 ps outside) through its new port buffer into ``u_pix_in.row[11]_reg``::

     1   11.68   43.74   41.02  423.99 ^ input4507/Y (BUFx4_ASAP7_75t_L)
    ...
                                 -4.77   slack (VIOLATED)

The same path read +22.4 ps in p3, where the port drove the logic directly. Placement does
no setup repair; the clock tree stage sizes the port buffer and the logic behind it. The
worst hold path at FF (-13.7 ps, ideal clocks) is on the scan SI paths, as in p3, which the
clock tree stage repairs.

The scan shift simulation passed on the scan netlist and on the netlist of this placement
(all eight chains, 400 bits each, no mismatch).

Scan enable setup in the flow
-----------------------------

With the flow's setup false path from ``scan_en`` taken out of a copy of the SDC, the
enable path at the core period meets by +60.8 ps at SS (ideal clocks). The tree takes
472 ps from the pin to the worst SE pin, since the upper levels span the block (repair
added a BUFx16f on the root net from the north-east pin). That margin would go to the
clock skew and the routed wire, and setup repair would then work on a path that sign-off
never times at that period (both modes hold ``scan_en``). The false path stays in the flow's
branch of the SDC, with its reason unchanged.

Not checked
-----------

- The final form of the port buffering (every port buffer moved to its pin, also where the
  repair inside global placement had already split the port net) was started as a second
  run and not measured for this record. In the run measured here, five ``scan_in`` ports
  met such a repair buffer 45 to 158 um from the pin, with no slew over its limit.
- SE slews after routing, and the enable hold checks after the clock tree.
