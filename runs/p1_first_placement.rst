p1: first placement of the full design
======================================

The full RTL (commit 8a61a08, four shrink lanes, thirteen macros) was synthesized with the
SS libraries and placed on the designed floorplan: the macro row flush south, the 35.9 um band
above it and pins by edge. Scan flops were swapped and stitched into eight chains before
global placement. Only electrical repair ran, with no timing repair.

Lane count
----------

Both lane counts were synthesized from the same RTL, with only ``SHRINK_LANES`` changed.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - standard-cell area (um2)
   * - 4
     - 52,560
     - 7,746
   * - 3
     - 50,256
     - 7,068

The four-lane design placed with 55,519 cells (taps and fill excluded). The three-lane
placement was stopped in detailed placement and gave no count.

Timing
------

The flow's own placed report showed -480 ps, but its worst paths started at ``test_mode``,
``scan_en`` and the reset pins, which the flow had left free so that shift paths would get
hold repair. Timed again with the functional SDC alone (``scan_en`` and ``test_mode`` at
0), the placed database gave::

    tns max -15189.70
    wns max -139.83

382 endpoints failed. By unit: shrink 129, inverse level 2 67, inverse level 1 Y 54 and
C1 44, forward level 2 31, forward level 1 15, RGB 8. The worst paths were of one kind:

- a select register of high fanout (``pair_zero_2_reg`` in the vertical lifting step of
  forward level 1 and 2, ``step_a_high_reg`` in inverse level 2, ``pipe_prime_reg`` in
  inverse level 1, ``quad_last_reg`` in RGB) behind a buffer tree of four stages, ahead of an
  adder and a multiplexer in the same stage, for example -130 ps into the forward level-1
  macro's ``wd_in``
- ``m_pix_ready`` (425 ps outside) into the frame counter, -50 ps

The fix was taken into the RTL: the selects are decoded a stage earlier, the write-back of
the vertical steps moves from three to five ticks after the read (still on the odd tick), and
the frame counter counts a registered handshake.

Not checked in this run: clock tree, routing, hold with a built tree.
