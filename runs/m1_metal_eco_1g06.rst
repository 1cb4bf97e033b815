Runs m1, m3, m5 and m7: release 1.3, metal-only ECO, 1.06 GHz grade
====================================================================

Release 1.3 rewires release 1.2's ECO database (run o4) with the spare cells that o4
placed and metal alone: ``flow/spare_eco.tcl``, built by ``make ECO=eco2`` into
``build/dmdn_eco2`` and judged by ``signoff/dmdn_eco2.toml``. Every run here ran in one
checkout whose ``build/`` held o4 and its start r5, made by commit f9f5266, which make found
up to date, so only the stage, the views, the own checks, ``domain-window`` with its floor,
``order-paths`` with the rewired legs and ``signoff run --record`` ran. Record of the
1.2 GHz grade: ``runs/m2_metal_eco_1g2.rst``.

What the stage changed
----------------------

The stage's report (``reports/spare_eco.txt``), the same in m3, m5 and m7 up to the routing
rounds:

.. code-block:: text

    start build/dmdn_eco1/final.odb equals runs/digest_o4.txt
    path net _34465_: 91.08 um at release 1.1, 91.02 um after eco1
    path net net2528: 73.22 um at release 1.1, 73.31 um after eco1
    path net net2522: 47.60 um at release 1.1, 47.82 um after eco1
    eco1 net order_eco_net_7 runs beside _34469_, net2522
    eco1 net order_eco_net_9 runs beside net2522
    eco1 net order_eco_net_48 runs beside net1346
    eco1 net order_eco_net_49 runs beside net1346
    eco1 net order_eco_net_54 runs beside net1346
    eco1 net order_eco_net_56 runs beside net1346
    released reset (active low) _34466_ from _72076_ (AO21x2_ASAP7_75t_L)
    spare spare_8_inv_4 (group 8, INVx1_ASAP7_75t_L) for the core reset inversion, 12.1 um from its target
    reset leaf net2811 driven by place2812, worst setup through it 352.9 ps, 7.9 um from the inverter
    order_eco_net_5 now driven by spare_8_inv_4; order_eco_5 left with its output open
    order_eco_3/A tied to spare_8_low
    _14403_ loads: _72074_/A
    order_eco_24/A tied to spare_8_low
    order_eco_24/B tied to spare_8_low
    s_axi_rdata[2]_reg/D back on _14968_; order_eco_24 tied low with its output open
    merge on _34599_ into _72241_/A1 (AO32x1_ASAP7_75t_L)
    spare spare_8_ao22_7 (group 8, AO22x1_ASAP7_75t_L) for the read merge, 16.0 um from its target
    spare spare_8_inv_5 (group 8, INVx1_ASAP7_75t_L) for the read bit's inversion, 9.2 um from its target

.. list-table::
   :header-rows: 1

   * - pin or net
     - o4 (release 1.2)
     - eco2
   * - ``u_core_rst_sync.stage2_q_reg/QN`` (``_14403_``) drives
     - ``_72074_/A``, ``order_eco_3/A`` (the tap buffer)
     - ``_72074_/A``, as in r5's netlist
   * - reset of the shadow bits (``order_eco_net_5``, into ``order_eco_25/B`` and the back
       set's NOR2)
     - ``order_eco_5`` (AOI21 of ``test_mode``, raw port, NOR2 of the tap)
     - ``spare_8_inv_4`` from leaf ``net2811`` of the released tree (``_72076_``, then
       ``place2815`` and ``place2812``)
   * - ``s_axi_rdata[2]_reg/D``
     - ``order_eco_24`` (OR2 of ``_14968_`` and the read bit)
     - ``_14968_``, the released logic's output
   * - ``_72241_/A1`` (AO32 of the read logic)
     - ``_34599_`` (OA222 reading GAIN_L1 and GAIN_L2 bit 2)
     - ``spare_8_ao22_7``: ``_34599_`` AND the inverted read bit (``spare_8_inv_5``)
   * - idle ECO cells
     -
     - ``order_eco_3/A`` and ``order_eco_24/A``, ``/B`` on ``spare_8_low``;
       ``order_eco_5/Y`` and ``order_eco_24/Y`` open

The stage found the released reset by its function: ``_72076_`` computes
``test_mode ? core_rst_n : stage2`` in all eight cases, from the Liberty functions of
``_72074_`` and ``_72076_``. Of the buffer tree under it, the leaves with at least 100 ps of
setup slack through their driver qualified; ``net2811`` (352.9 ps) had the pin nearest to
the inverter. Equivalence with eco1's resynthesized netlist passed in every sign-off run of
the stage (m1, m3), with ``test_mode`` a free port.

The trials
----------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - sign-off of ``dmdn_eco2``
   * - m1
     - the rewiring, and one route of the changed nets with every other wire held as special
       wiring (uncommitted, then 8f73864 without the coupling rule)
     - SIGNOFF FAIL, routing and drc alone: corner-to-corner spacing (20 nm on M2 and M3)
       between a new wire and a held one at 6 places. WNS +26.6 ps at SS, hold +4.9 ps at
       FF; frozen (base_layers), equiv, rtl, goals passing; nets_rerouted 10
   * - m3
     - the coupling rule added: six eco1 nets that ran on the next track beside nets of the
       synchronizer's worst paths routed again with those paths kept clear; the router's
       checker run in the stage's own session (8f73864 but for one comment)
     - SIGNOFF FAIL, routing and drc: 12 markers (corner spacing on M2 to M4, end-of-line
       keep-out and spacing on M4 between ``order_eco_net_56`` and ``_04301_``). The checker
       in the stage's session had found none, since the router keeps its first view of the
       nets. WNS +26.6 ps, window 24.1 ps before to 115.7 ps after core_clk, every rewired
       leg at least +83.5 ps of hold at FF, nets_rerouted 16
   * - m5
     - each round and the checker in sessions of their own; the other net of a marker kept
       its wire, with a pin taken off and put back so that the global router gave it guides
     - three rounds, 12, 1 and 0 markers; stopped by hand before sign-off once m6 showed
       that this variant leaves the freed nets open
   * - (stopped)
     - the other net of each marker routed again from scratch on a full global route
     - 12, 12 and 12 markers in three rounds: each rerouted neighbour met other held wires
   * - m7
     - the other net of each marker kept its wire and was left unheld, on a full global
       route (the committed stage)
     - running when this record was written

Trial m1's and m3's stage report shows the released nets on the synchronizer's worst paths
almost unchanged by eco1 (at most 0.22 um longer), so no net was routed again for length.

Timing of the paths that the change was for, in the hand-off session (SS and FF from the
views' SPEF, the functional SDC, no derate other than the SDC's), for r5, o4 and m3:

.. list-table::
   :header-rows: 1

   * - path at SS
     - r5
     - o4
     - m3
   * - ``u_core_rst_sync.stage2_q_reg`` to shrink lane 2's clock-gate enable (the block's
       worst in o4 and m3)
     - +29.5 ps
     - +20.3 ps
     - +26.6 ps
   * - ``u_core_rst_sync.stage2_q_reg`` to ``s_axi_rdata[2]_reg/D`` (core_clk to cfg_clk)
     - +139.8 ps
     - +92.8 ps (through ``order_eco_24``)
     - +134.9 ps

In o4 the stage's QN carried 2.6 fF and took 70.9 ps; in r5 1.8 fF and 64.8 ps. The rest of
the 2.9 ps that m3 still lacks on the enable path against r5 was not read.

Still open
----------

- Sign-off of m7, its hand-off reports, the picture and the before-and-after table.
- The from-empty run of both grades and the release runs.
