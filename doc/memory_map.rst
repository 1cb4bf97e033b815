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
by the bank index registered with the read, and feeds the 126-bit capture register, which is
loaded in the cycle after the read. The slack of that path for each bank is taken at SS with
propagated clocks after the clock tree (run c1 in ``runs/``), with placement parasitics and
the macros' typical-only view derated by 10%, so the figures are estimates until the routed
sign-off timing replaces them.

.. list-table::
   :header-rows: 1

   * - bank
     - worst read-path slack at SS (ps)
     - run
   * - ``u_delay.u_bank0``
     - +416 (estimate)
     - c1, after the clock tree
   * - ``u_delay.u_bank1``
     - +409 (estimate)
     - c1, after the clock tree
   * - ``u_delay.u_bank2``
     - +384 (estimate)
     - c1, after the clock tree
   * - ``u_delay.u_bank3``
     - +368 (estimate)
     - c1, after the clock tree
