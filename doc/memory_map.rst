Delay-line memory map
=====================

The delay lines hold the nine details of each level-1 position from the row in which forward
level 1 emits them until inverse level 1 reads them, about 15 input rows later. The previous
netlist kept them in two 2048x39 instances. The SRAM release withdraws that shape, and the
run-time kit built by ``make kit`` leaves its views out, so a reference to it fails
synthesis. The delay lines now use four 256x128 banks with the same latency.

Withdrawn instances and their replacement
-----------------------------------------

Each withdrawn word held three details of one channel (HL, LH and HH) of one position of one
level-1 row. In the new banks the same three details form one field of a 128-bit word, in
the bank of its row. The field is 42 bits wide rather than 39, because level-1 details take
14 bits (see the specification, Widths).

.. list-table::
   :header-rows: 1

   * - withdrawn instance
     - rows held
     - replacement bank
     - address
     - field
   * - ``u_delay.u_dly0``
     - level-1 rows with (B + j) mod 4 = 0
     - ``u_delay.u_bank0``
     - position n
     - channel c in bits 42c+41:42c
   * - ``u_delay.u_dly0``
     - (B + j) mod 4 = 1
     - ``u_delay.u_bank1``
     - position n
     - channel c in bits 42c+41:42c
   * - ``u_delay.u_dly1``
     - (B + j) mod 4 = 2
     - ``u_delay.u_bank2``
     - position n
     - channel c in bits 42c+41:42c
   * - ``u_delay.u_dly1``
     - (B + j) mod 4 = 3
     - ``u_delay.u_bank3``
     - position n
     - channel c in bits 42c+41:42c

Within a field, HL is in the low 14 bits, LH in the next 14 and HH in the top 14. B is the
frame's bank base, which runs on from frame to frame so that a bank is always written four
level-1 rows after its previous write.

Read path
---------

Each bank's ``rd_out`` drives the 4:1 bank select without a register. The select is driven
by the bank index registered with the read, and feeds the 126-bit capture register
(``ig_coef``), which is loaded in the cycle after the read. The path starts at the macro's
clock pin, so it holds the macro's clock-to-output delay, the select and the wire from the
bank to the capture register.

The slacks below come from ``make memory-map`` (``scripts/memory_map.tcl``) on the signed-off
database of run r3 (stages to detailed routing on commit 573ed46, the ECO, finish and views
on 47fb62f; the release sign-off run is recorded in ``runs/r3_release.rst``), with the
view stage's extracted parasitics, in func mode with propagated clocks. For each bank the
worst setup path at SS is taken, and then the hold slack of that same path at FF. The last
column is the bank's worst hold at FF over all its read paths. The SRAM views are typical
only and carry a 10% derate each way, so every figure is an estimate.

Every worst path starts at the bank's clock pin and ends at the capture register bit of the
same index. On bank 0's path the macro's clock-to-output (239.8 ps at SS) is over half of the
data delay, and the select adds four cells (INV, AO21, OA211, AOI21) and 188.9 ps.

.. list-table::
   :header-rows: 1

   * - bank
     - replaces
     - worst setup path at SS
     - setup slack at SS (ps)
     - hold slack at FF, same path (ps)
     - worst hold slack at FF (ps)
   * - ``u_delay.u_bank0``
     - ``u_delay.u_dly0``
     - ``rd_out[91]`` to ``ig_coef[91]_reg/D``
     - +444.7 (estimate)
     - +254.5 (estimate)
     - +218.7 (estimate)
   * - ``u_delay.u_bank1``
     - ``u_delay.u_dly0``
     - ``rd_out[12]`` to ``ig_coef[12]_reg/D``
     - +435.6 (estimate)
     - +257.4 (estimate)
     - +217.9 (estimate)
   * - ``u_delay.u_bank2``
     - ``u_delay.u_dly1``
     - ``rd_out[97]`` to ``ig_coef[97]_reg/D``
     - +420.1 (estimate)
     - +270.2 (estimate)
     - +219.4 (estimate)
   * - ``u_delay.u_bank3``
     - ``u_delay.u_dly1``
     - ``rd_out[97]`` to ``ig_coef[97]_reg/D``
     - +405.9 (estimate)
     - +272.4 (estimate)
     - +220.2 (estimate)

In the 1.2 GHz grade (run f12, commit dd3717d, ``make memory-map GRADE=1g2``), with 110.1 ps
less in the period, the same paths still read in one cycle:

.. list-table::
   :header-rows: 1

   * - bank
     - worst setup path at SS
     - setup slack at SS (ps)
     - hold slack at FF, same path (ps)
     - worst hold slack at FF (ps)
   * - ``u_delay.u_bank0``
     - ``rd_out[92]`` to ``ig_coef[92]_reg/D``
     - +307.6 (estimate)
     - +294.0 (estimate)
     - +234.1 (estimate)
   * - ``u_delay.u_bank1``
     - ``rd_out[92]`` to ``ig_coef[92]_reg/D``
     - +276.7 (estimate)
     - +304.7 (estimate)
     - +247.0 (estimate)
   * - ``u_delay.u_bank2``
     - ``rd_out[92]`` to ``ig_coef[92]_reg/D``
     - +319.0 (estimate)
     - +286.6 (estimate)
     - +237.9 (estimate)
   * - ``u_delay.u_bank3``
     - ``rd_out[93]`` to ``ig_coef[93]_reg/D``
     - +335.1 (estimate)
     - +278.2 (estimate)
     - +230.6 (estimate)

On the 1.06 GHz grade's release 1.1 database (run r4, commit dd3717d) the banks read with
setup +395.6 to +439.2 ps at SS and hold at least +224.5 ps at FF (estimates).

In r1 (commit 599a59d) the same report gave +378.8 to +394.6 ps of setup and at least
+212.5 ps of hold. The banks and the select are the same in both runs; the placement and
the clock tree were rebuilt between them.

On release 1.4's databases (runs r7 and f15, ``make memory-map`` with and without
``GRADE=1g2``) the banks read with setup +389.4 to +434.6 ps at SS and hold at least
+220.5 ps at FF at 1.06 GHz, and +317.9 to +383.5 ps and at least +217.1 ps at 1.2 GHz
(estimates).

On release 1.5's 1.06 GHz database (run r9, ``make memory-map``) the banks read with setup
+381.0 to +449.3 ps at SS and hold at least +208.7 ps at FF (estimates).

The script also checks that each bank reaches exactly the 126 capture bits and nothing else,
and it fails on a negative slack.
