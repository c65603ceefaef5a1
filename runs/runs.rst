===========
Run Table
===========

Every run that decided something is listed below, failed ones too. Slack is
in ps at SS for setup and at FF for hold, from the flow's own analysis for
R runs and from the sign-off command for F runs. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 10 10 10 10 8 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - Synthesis, LANES 4 and 5
     - +31.7 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,451
     - ``s1_first_synthesis.rst``
   * - P1
     - Placement, registers-only regions
     - -36.6 to -107.7
     - n/a
     - n/a
     - 192 edges after repair
     - n/a
     - n/a
     - ``p1_regions.rst``
   * - R2
     - Routed, ECO stage, GDS
     - +45.1
     - 0
     - +3.1
     - 0
     - 0
     - 19,426 (with macros)
     - ``r2_routed.rst``
   * - F1
     - Whole sign-off on R2
     - +55.5
     - 0
     - -143 (shift)
     - 0
     - 0
     - 8,943
     - ``f1_first_signoff.rst``
   * - F2
     - Whole sign-off, new build
     - +28.3
     - 0
     - -0.7
     - 0
     - 0
     - 9,052
     - ``f2_second_signoff.rst``
   * - F3
     - Whole sign-off, ECO stage active
     - +26.4
     - 0
     - +2.0
     - 0
     - 0
     - 8,956
     - ``f3_third_signoff.rst``
   * - F4
     - Whole sign-off, port registers moved in the tree stage
     - +31.6
     - 0
     - +9.7
     - 0
     - 0
     - 8,985
     - ``f4_fourth_signoff.rst``
   * - F5
     - Whole sign-off, balanced tree, nothing open
     - +34.1
     - 0
     - +5.2
     - 0
     - 0
     - 8,898
     - ``f5_fifth_signoff.rst``
   * - F6
     - Whole sign-off, clean rebuild, no unloaded tree buffer, faults judged
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 8,916
     - ``f6_sixth_signoff.rst``
   * - V1
     - Release 1.0, clean checkout, ``make signoff`` and ``--release``
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 8,916
     - ``v1_release.rst``
