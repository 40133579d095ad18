Sign-off of the layout at freeze
================================

The layout of ``route-5`` and ``eco-2`` (outline 189.54 x 246.51 um, port buffers, the sensor's opened pin gaps and
the wider M8 spacing) went through a complete sign-off run::

    signoff run signoff/greenshank_pau.toml --out build/so_full2 -j 12

Every check that ``signoff-1`` failed on now passes on the design: port buffers, hold at the fast corner, crossings and
routing. Slack, electrical and routing still printed FAIL, but only on rows of the pending list under which nothing
failed any more, so the rows were removed. Gate-level simulation, mutants, DRC and LVS pass.

.. list-table:: Timing on sign-off's extraction, worst slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +1.6
     - +107.8
     - +155.3
     - +19.2
     - +12.6
     - +4.8
   * - shift
     - +473.5
     - +551.5
     - +593.1
     - +19.2
     - +12.6
     - +4.8

The static drop missed its limit on both core rails with the 25 um bump grid::

    fail drop/VDD: 2.538 % (at most 2.5), 17.8 mV at u_staging.g_macro[1].u_sram.u_macro (51.16, 229.824)
    fail drop/VSS: 2.7431 % (at most 2.5), 19.2 mV at g_lane[0].u_lane.u_order.g_macro[1].u_table.u_macro (51.16, 198.672)

``signoff-1`` had read 2.40% on VDD in the smaller outline. Both worst points sit at SRAMs of the second stack from the
west, where the staging and order-state macros draw 3 mW each far from a bump of their rail. The grid's geometry does
not depend on the bump pitch, so the bumps were moved to a 20 um pitch (104 bumps) with the layout unchanged, and the
drop was analysed again on the same layout.

.. list-table:: Static drop on the same layout
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
     - VDDA_TS
   * - 25 um pitch, 59 bumps
     - 2.54%
     - 2.74%
     - within limit
   * - 20 um pitch, 104 bumps
     - within 2.08%
     - within 2.08%
     - 0.31%

With the 20 um bumps the ir check passes on all three nets (``signoff run --only ir``, worst 2.08%, 14.5 mV), and the
project's own check holds ``VDDA_TS`` at 0.31% against its 2% limit.

The run ended ``SIGNOFF FAIL`` with 24 checks passed; clocks (skew 24 ps, port skew 12 ps, clock slew 34 ps), sdc,
constrained, exceptions and goals passed in its last hour. The failures were the three stale pending rows, the drop
above and ``record``, since ``runs/signoff.csv`` holds no recorded figures yet. The next full run is to be made with
``--record``; until then ``record`` stands in the pending list.
