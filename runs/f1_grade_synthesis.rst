f1 to f8 and f10: synthesis for the 1.2 GHz grade, judged at placement
=======================================================================

The 1.2 GHz grade (core_clk 833.3 ps) starts from release 1.0's flow. Each variant below was
synthesized and placed with ``make place GRADE=1g2`` at 4 threads in a folder of its own,
with the grade's constraints read by timing-driven placement. Figures are from the stage
summary (``reports/place_summary.txt``): ideal clocks, placement parasitics, 5% OCV, every
figure an estimate.

Release 1.0's netlist at the grade's period
-------------------------------------------

On release 1.0's placement (rebuilt from 7a69c7d, placed for 943.4 ps), timed at 833.3 ps,
the worst setup slack is -120.7 ps and TNS -1,375 ps. Over the 313 worst endpoints the data
arrival is 929.8 ps on average without wire parasitics and 1,006.9 ps with them, so the
wires that placement adds are 7.7% of the path.

ABC's delay target
------------------

The flow maps with ``abc -D``. ABC's default script passes the target only to its final
``&nf`` mapping, and on 7a69c7d's RTL every target from 50 to 943 ps gave the same netlist,
57,241 cells and 21,317.7 um2 (macros included). So no delay target, with or without a wire
allowance, changes the logic. The grade needs a script that restructures for delay:
``&syn2``, ``&if -g -K 6`` (SOP balancing) and ``&synch2`` between two ``&nf`` mappings. The
final mapping may relax the delay by 25% (``&nf -R 25``) to recover area, which the fixed die
needs (the floorplan check holds the placed design to 53% within 3 points).

Variants
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit, RTL
     - synthesis
     - cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - f1
     - 7148111, release 1.0
     - default ABC script
     - 57,241
     - -111.9
     - -546
     - 54.1%
   * - f2
     - 7148111, release 1.0
     - Booth multipliers (``synth -booth``)
     - 57,914
     - -114.8
     - -638
     - 54.6%
   * - f3
     - 7148111, release 1.0
     - delay script, three rounds
     - 61,664
     - +4.3
     - 0
     - 56.7%
   * - f4
     - 7148111, release 1.0
     - Booth and delay script, three rounds
     - 61,943
     - -89.9
     - -212
     - 56.9%
   * - f5
     - ffe0bde, reset copies and flush stall
     - delay script, one round
     - 60,967
     - +9.2
     - 0
     - 56.4%
   * - f6
     - ffe0bde
     - delay script, three rounds
     - 61,105
     - +1.1
     - 0
     - 56.4%
   * - f7
     - ffe0bde
     - delay script, one round, ``&nf -R 10``
     - 60,307
     - -35.2
     - -92
     - 56.0%
   * - f8
     - ffe0bde
     - delay script, one round, ``&nf -R 25``
     - 58,869
     - -32.5
     - -84
     - 55.1%

On f1 eleven endpoints fail: the input row count (``u_pix_in.row[11:5]``, -112 ps), the
handshake registers that the flush stall change removes (``ready_q``, ``hold``,
``m_pix_valid``), and one shrink product bit. Booth multipliers made the shrink lanes no
faster. A second and third round of restructuring added area without speed. Applying the
delay script only to the engines with failing paths (pix_in, shrink, inverse levels,
sequencer) cut the network at 6,981 inputs and gave more area (21,923 um2) than the whole
design mapped at once, so it was dropped before placement.

On f8 only ``u_pix_in.row[11]``, ``[10]`` and ``[9]`` fail, by 23.7 to 32.5 ps::

    -111.89 u_pix_in.row[11]_reg/D   (f1: s_pix_valid, input delay 380 ps, then 14 OR2/OR3 gates)
     -32.54 u_pix_in.row[11]_reg/D   (f8)

Synthesis folded ``s_pix_valid`` into the carry chain of the row incrementer. The RTL now
steps the count to a register that holds the row plus one (commit 00b3d14, with its row in
the design review), so the port's late input only selects between registers.

f5 was taken on through the clock tree and global route at 4 threads (6 for the router):
setup +1.9 ps after the tree and +0.8 ps at global route, hold +15.0 ps at FF, 3,890 hold
buffers at the tree, SLVT 1.6% of cells (the clock tree), utilization 61.8% after the tree.

The row count, second try
-------------------------

On f9 (:doc:`f9_grade_run`) synthesis folded ``s_pix_valid`` into the new increment register
instead (``u_pix_in.row_inc[11:6]``, -91.2 ps at placement). Run f10 counts the row one cycle
after the row's last beat, from a registered step flag, so the accept condition only clears
the count at a frame start. The count is read only together with beat 511, which never
directly follows a step, and an assertion holds that. The bench passed on it (14 runs, same
figures), and failed with the count stepped by two (start of frame taken inside the flush).
Placed at 4 threads from commit e1683bd with that change (not committed):

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - utilization
   * - f9
     - placement
     - -91.2
     - -454.5
     - -13.6
     - 55.1%
   * - f10
     - placement
     - +19.9
     - 0
     - -13.1
     - 55.1%
   * - f9
     - clock tree and repair
     - +0.3
     - 0
     - +15.0
     - 60.4%
   * - f10
     - clock tree and repair
     - +2.2
     - 0
     - +15.0
     - 60.6%

After repair at the tree the two differ by 1.9 ps, and f9 met setup by 21.3 ps once extracted,
so f10's change was held back from the release runs, which had started on f9's RTL.

Choice
------

The grade maps with the one-round script and ``&nf -R 25`` (``flow/abc_delay.script``,
selected in ``flow/settings.tcl`` for grade 1g2 only), and with the row increment
registered. The 1.06 GHz grade keeps ABC's default script. Run f9 is the grade's first full
run on these.

Not checked
-----------

- No variant was routed except f5, through global route only.
