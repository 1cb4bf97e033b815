Runs m2, m4, m6 and m8: release 1.3, metal-only ECO, 1.2 GHz grade
==================================================================

The 1.2 GHz grade's runs of ``flow/spare_eco.tcl``, built by ``make ECO=eco2 GRADE=1g2``
into ``build/dmdn_1g2_eco2`` from release 1.2's run o5 and judged by
``signoff/dmdn_1g2_eco2.toml``. They ran as the 1.06 GHz grade's
(``runs/m1_metal_eco_1g06.rst``), on o5 and its start f13, made by commit f9f5266.

What the stage changed
----------------------

.. code-block:: text

    start build/dmdn_1g2_eco1/final.odb equals runs/digest_o5.txt
    path net _34977_: 7.34 um at release 1.1, 7.40 um after eco1
    path net net4338: 71.17 um at release 1.1, 71.31 um after eco1
    eco1 net order_eco_net_6 runs beside net4328
    eco1 net order_eco_net_13 runs beside _14968_
    eco1 net order_eco_net_38 runs beside net2858
    eco1 net order_eco_net_46 runs beside net1413
    released reset (active low) _34975_ from _73624_ (OAI21x1_ASAP7_75t_L)
    spare spare_6_inv_4 (group 6, INVx1_ASAP7_75t_L) for the core reset inversion, 13.0 um from its target
    reset leaf net4352 driven by place4352, worst setup through it 288.2 ps, 4.5 um from the inverter
    order_eco_net_5 now driven by spare_6_inv_4; order_eco_5 left with its output open
    order_eco_3/A tied to spare_6_low
    _14403_ loads: _73625_/A1, _73624_/A1
    order_eco_24/A tied to spare_6_low
    order_eco_24/B tied to spare_6_low
    s_axi_rdata[2]_reg/D back on _14968_; order_eco_24 tied low with its output open
    merge on _35108_ into _73792_/A1 (AO21x1_ASAP7_75t_L)
    spare spare_6_ao22_7 (group 6, AO22x1_ASAP7_75t_L) for the read merge, 24.3 um from its target
    spare spare_6_inv_5 (group 6, INVx1_ASAP7_75t_L) for the read bit's inversion, 1.7 um from its target

At 1.2 GHz the synchronizer's last stage drives two released gates: ``_73624_`` (OAI21,
the active-low reset that the stage found by its function) and ``_73625_`` (OA21, its
complement). The nearest spare group to the ECO's reset gates is group 6 here, not 7 or 8.

.. list-table::
   :header-rows: 1

   * - pin or net
     - o5 (release 1.2)
     - eco2
   * - ``_14403_`` drives
     - ``_73624_/A1``, ``_73625_/A1``, ``order_eco_3/A``
     - ``_73624_/A1``, ``_73625_/A1``, as in f13's netlist
   * - reset of the shadow bits (``order_eco_net_5``)
     - ``order_eco_5`` (AOI21)
     - ``spare_6_inv_4`` from leaf ``net4352`` (``place4352`` under ``_73624_``)
   * - ``s_axi_rdata[2]_reg/D``
     - ``order_eco_24`` (OR2)
     - ``_14968_`` (``_73793_``, OAI21 of the released logic)
   * - ``_73792_/A1`` (AO21 of the read logic)
     - ``_35108_`` (OA22 reading GAIN_L1 and GAIN_L2 bit 2)
     - ``spare_6_ao22_7``: ``_35108_`` AND the inverted read bit (``spare_6_inv_5``)

During a read of CTRL the AO21's other term (``net2659``, NAND of the read strobe and the
address decode) is 0, so clearing ``_35108_`` sets the next state to 1. Equivalence with
o5's resynthesized netlist passed in m2, m4 and m6.

The path to ``m_pix_valid``
---------------------------

The plan put 6.8 ps of o5's loss on this path on released nets that eco1's router moved.
Their wires are the same point for point in f13, o5 and m2 (``net1413`` after ``_98882_`` and
``net2858`` after ``place2858``, decoded from each database). Their extra load is coupling to
two nets that eco1 added on the next track, read from the SPEF of f13 and m2:

.. code-block:: text

    net2858 total 10.12 fF (f13) -> 11.49 fF (m2)
       order_eco_net_38    0.00 -> 2.2 fF coupling
    net1413 total 1.04 fF -> 1.34 fF
       order_eco_net_46    0.00 -> 0.2 fF coupling

In the hand-off session (SS, the views' SPEF), from ``u_core_rst_sync.stage2_q_reg``:

.. list-table::
   :header-rows: 1

   * - stage of the path
     - f13
     - o5 / m2
     - m4 (coupling rule)
   * - ``_98882_/Y`` load, delay
     - 2.15 fF, 66.9 ps
     - 2.46 fF, 69.6 ps
     - 2.34 fF, 68.5 ps
   * - ``place2858/Y`` load, delay
     - 11.24 fF, 49.0 ps
     - 12.61 fF, 50.2 ps
     - 11.25 fF, 49.5 ps
   * - slack at ``m_pix_valid``
     - +19.6 ps
     - +4.2 ps (o5), +12.9 ps (m2)
     - +17.6 ps
   * - ``s_axi_rdata[2]_reg/D`` (core_clk to cfg_clk)
     - +69.5 ps
     - +18.0 ps (o5)
     - +68.6 ps (m4, ``order-paths``)

The trials
----------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - sign-off of ``dmdn_1g2_eco2``
   * - m2
     - as m1
     - SIGNOFF FAIL, routing and drc alone: 4 corner-spacing markers. WNS +13.4 ps at SS,
       hold +5.0 ps; frozen, equiv, rtl and goals passing; nets_rerouted 10
   * - m4
     - as m3
     - SIGNOFF FAIL, routing and drc: 6 corner-spacing markers. WNS +18.1 ps, window
       23.3 ps before to 114.4 ps after core_clk (floor 22.9 ps), every rewired leg at least
       +77.7 ps of hold at FF, nets_rerouted 14
   * - m6
     - as m5
     - two rounds, 6 and 0 markers. SIGNOFF FAIL on routing, lvs and parasitics: 6 opens,
       one on each freed net, whose pin had been taken off and put back; drc passed,
       so the rounds cleared the corner-spacing markers
   * - (stopped)
     - as at 1.06 GHz
     - 6, 4 and 1 markers in three rounds
   * - m8
     - the committed stage
     - running when this record was written

Still open
----------

- Sign-off of m8, its hand-off reports, the picture and the before-and-after table.
- The from-empty run of both grades and the release runs.
