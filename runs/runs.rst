===========
Run Table
===========

Every run that decided something is listed below, failed ones too. Slack is
in ps at SS for setup and at FF for hold, from the flow's own analysis for
R, A, C, E, G, M and T runs (E2's from the sign-off command) and from the
sign-off command for F and V runs. Area is the standard-cell area in um2.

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
   * - L1
     - Lock check of release 1.0 checkouts, ``cab836a`` fails, ``f54619e`` passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``l1_lock_release_1_0.rst``
   * - A1
     - ECO, delay cells, memories early, hold margins 0/12/12
     - +20.2
     - 0
     - +13.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A2
     - ECO, A1 and no placer repair kept
     - +22.8
     - 0
     - +12.8
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A3
     - ECO, A1 and hold repair of missed ends only
     - +29.3
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A4
     - ECO, A2 and A3
     - +19.9
     - 0
     - +12.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A5
     - ECO, setup repair on the legal placement, scan order, spares
     - +23.2
     - 0
     - +12.2
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A6
     - Tree stage, registers priced in placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - F7
     - Whole sign-off of A5, FAIL: logic power, skew 60.7 ps
     - +29.9
     - 0
     - +8.9
     - 0
     - 0
     - 8,690
     - ``a_release_1_1_trials.rst``
   * - A7
     - ECO, RTL power changes, gate moves up three levels
     - +20.9
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A8
     - ECO, A7 with release 1.0's scan order
     - +22.6
     - 0
     - +12.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A9
     - ECO, no memory on the top two tree levels, root trim
     - +15.7
     - 0
     - +12.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A10
     - ECO, setup repair behind the tree a few cells at a time
     - +28.8
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A11
     - Global routes, release 1.0's pins, clean checkout, refused by the route stage
     - -47.8
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - F8
     - Release 1.1 candidate, clean checkout, ``--record``; FAIL on the register skew of ``clk`` (65.8 ps), logic power open
     - +19.4
     - 0
     - +8.2
     - 0
     - 0
     - 8,688
     - ``f8_release_candidate.rst``
   * - A12
     - ECO, F8's flow with late clock gates sized up; clk skew 44.0 ps, 54,528 cells
     - +18.3
     - 0
     - +12.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A13
     - ECO, A12 with a sizing pass under -skip_buffering before buffering; 932 setup buffers still inserted, 54,391 cells
     - +19.1
     - 0
     - +12.1
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - A14
     - ECO, A12 with a sizing pass by named moves before buffering; no setup buffer behind the tree, 53,992 cells, clk skew 47.9 ps
     - +14.5
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - F9
     - Release 1.1, clean checkout of ``bba42fa``, ``--record``; OPEN on logic power alone (14.39 mW), 53,992 cells; release run FAIL on that goal alone
     - +22.7
     - 0
     - +9.4
     - 0
     - 0
     - 8,691
     - ``f9_release_1_1.rst``
   * - A15
     - ECO, F9's flow with the tree stage's trial loops as one procedure; DEFs byte-identical to F9's
     - +14.5
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - ``a_release_1_1_trials.rst``
   * - E1
     - Release 1.2 metal ECO, first route of the 48 changed nets on M2 to M5; abstract would change
     - +14.5
     - 0
     - +12.0
     - 0
     - 0
     - n/a
     - ``e_release_1_2_eco.rst``
   * - E2
     - ECO routed inside 1.1's abstract; sign-off of logic, timing, layout: equiv and rtl fail on read bit 2
     - +22.7
     - 0
     - +9.4
     - 0
     - n/a
     - n/a
     - ``e_release_1_2_eco.rst``
   * - E3
     - ECO with the core reset in read bit 2, 49 nets; sign-off equiv passes, abstract equal to 1.1's
     - +14.4
     - 0
     - +12.0
     - 0
     - 0
     - n/a
     - ``e_release_1_2_eco.rst``
   * - E4
     - Start check on a second checkout: a changed fill line in the ECO stage stops make before the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_release_1_2_eco.rst``
   * - F10
     - Releases 1.1 and 1.2, clean checkout of ``183e3fb``, ``--record``; 1.1 OPEN on logic power alone, 1.2 FAIL on the clear_wins fault's output line
     - +22.6
     - 0
     - +9.4
     - 0
     - 0
     - n/a
     - ``f11_release_1_2.rst``
   * - F11
     - Release 1.2, clean checkout of ``4859f81``, ``--record``; 1.1 and 1.2 OPEN on logic power alone (1.2: 14.39 mW, rise 0.006 mW), 49 nets rerouted; 1.2 release run FAIL on that goal alone
     - +22.6
     - 0
     - +9.4
     - 0
     - 0
     - n/a
     - ``f11_release_1_2.rst``
   * - G0
     - Release 1.1's routed block (F9) timed at 1.0 ns, SS, flow's extraction; 300 register endpoints fail
     - -96.8
     - -13,761
     - n/a
     - n/a
     - n/a
     - n/a
     - ``g0_1_1_at_1_0ns.rst``
   * - G1
     - Release 2.0 layout, release 1.1's flow at 1.0 ns; global route -13.6, routed and met; sign-off of layout and timing: setup +11.6, hold +9.4, 16.31 mW
     - +3.4
     - 0
     - +12.1
     - 0
     - 0
     - 8,765
     - ``g_release_2_0_trials.rst``
   * - C1
     - Release 1.1 placed with a raised density in a shared flow file: the CI hash check fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``g_release_2_0_trials.rst``
   * - C2
     - Release 2.0 rebuilt from the tree stage with a shorter clock buffer list: the final DEF hash check fails; a clean rebuild passes the checks of releases 1.1, 1.2 and 2.0
     - -3.7
     - -3.7
     - +12.0
     - n/a
     - 0
     - n/a
     - ``g_release_2_0_trials.rst``
   * - E5
     - Early sign-off of the grade's placement: ``clk`` at 1.0 ns from the grade's own constraints
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``g_release_2_0_trials.rst``
   * - F12
     - Release 2.0, clean checkout of ``0141264``, grade with ``--record``: 1.1 and 1.2 as F9 and F11, grade SIGNOFF PASS; release run PASS
     - +11.6
     - 0
     - +9.4
     - 0
     - 0
     - 8,765
     - ``f12_release_2_0.rst``
   * - T1
     - Release 3.0 layout in the upright floorplan; trial sign-off fails only on the clock slew of one leaf net pushed to a region's edge (65.9 ps at TT); setup +33.8, hold +10.4, 14.22 mW
     - +18.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,689
     - ``t_release_3_0_trials.rst``
   * - T2
     - T1 with the added buffers joined to their regions: the leaf buffers stay at the region's edges, clock report 52.0 ps skew at SS, slow pins kept
     - +22.6
     - 0
     - +12.2
     - 0
     - 0
     - n/a
     - ``t_release_3_0_trials.rst``
   * - T3
     - T2 with the tree buffers moved to their loads: largest clock slew 33.4 ps, skew 48.7 ps; sign-off of every check passes but the record (no row yet): setup +37.7, hold +7.7, 14.06 mW
     - +26.2
     - 0
     - +12.1
     - 0
     - 0
     - 8,678
     - ``t_release_3_0_trials.rst``
   * - F13
     - Release 3.0, clean checkout of ``20e00e6``, derivative with ``--record``: 1.1, 1.2 and 2.0 as F9, F11 and F12 with their DEF hashes, derivative SIGNOFF PASS; release run PASS
     - +37.7
     - 0
     - +7.7
     - 0
     - 0
     - 8,678
     - ``f13_release_3_0.rst``
   * - B1 to B4
     - Release 4.0 bench on its RTL and release 1.2's: 1.2 fails the many-error case (a listed miss), the derivative passes 19 runs, port traces equal 1.2's in 16 runs, planted cross-load delay caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b_release_4_0_bench.rst``
   * - V2
     - Release 1.2's timing models against its routed block: needs within 3.5 ps of the sign-off's extraction, early arcs up to 8.2 ps optimistic at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``v2_release_1_2_models.rst``
   * - M1
     - Release 4.0 layout with seven SRAMs; sign-off fails hold at FF (+5.0 ps at ``u_bank0``'s write data, memory clock later in the sign-off's extraction) and the bench's run count; setup +32.3, 14.51 mW
     - +20.6
     - 0
     - +12.0
     - 0
     - 0
     - 8,621
     - ``m_release_4_0_trials.rst``
   * - M2
     - M1 with the repairs aiming at 20 ps at the memories' inputs: sign-off of every check passes but the record (no row yet): setup +33.0, hold +9.9, 14.51 mW, 43.89 mW of memory power
     - +20.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,632
     - ``m_release_4_0_trials.rst``
   * - C3
     - CI on fresh clones with an empty home folder, each beside a whole sign-off run: 21.8 minutes at ``29a8452``, 20.2 at ``d422c3d`` (release 1.2's mutants left to the whole sign-off), 15.2 at ``4cc8ef9`` (early sign-offs side by side); all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f14_release_4_0.rst``
   * - F14
     - Release 4.0, clean checkout of ``29a8452``, seven-SRAM derivative with ``--record``: 1.1 to 3.0 as F9 to F13 with their DEF hashes, derivative SIGNOFF PASS with 14 faults, final DEF equal to M2's; release run PASS
     - +33.0
     - 0
     - +9.9
     - 0
     - 0
     - 8,631
     - ``f14_release_4_0.rst``
   * - E5
     - Release 1.3 metal ECO with the write enables at the macro pins: the hold step refuses a changed net wired on M6 and M7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_release_1_3_eco.rst``
   * - E6
     - Release 1.3 map on the inverted enables: the splice refuses the layout on the order of the region groups' members
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_release_1_3_eco.rst``
   * - E7
     - Release 1.3 routed, 13 nets changed and 2 removed, 171 um on M2 to M5; sign-off passes 28 checks, fails the logic power goal (14.392 mW), two faults' lines and the record
     - +14.4
     - 0
     - +12.2
     - 0
     - 0
     - n/a
     - ``e_release_1_3_eco.rst``
   * - E8
     - E7 with the release's bench patch and the faults' lines mended: function groups and 12 of 12 faults pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_release_1_3_eco.rst``
   * - V3
     - Release 1.3's timing models against its routed block on E7's extraction: needs within 3.5 ps of the sign-off's extraction, early arcs up to 8.1 ps optimistic at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_release_1_3_eco.rst``
   * - F15
     - Release 1.3, clean checkout of ``605e4f4``, release 1.3 with ``--record``: 1.1 to 4.0 as F9 to F14 with their DEF hashes, release 1.3 SIGNOFF OPEN on logic power alone with 12 faults and every own check, final DEF equal to E7's; release run SIGNOFF FAIL on the logic power goal alone; equivalence of the layout netlists of 1.2 and 1.3 proved
     - +22.6
     - 0
     - +9.4
     - 0
     - 0
     - 8,691
     - ``f15_release_1_3.rst``
   * - C4
     - CI on a fresh clone of ``605e4f4`` with an empty home folder, beside run F15: passed in 17.8 minutes; at ``983ee90`` (this record) in 13.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f15_release_1_3.rst``
   * - E9
     - Release 1.4 first map, request port on a new engine output: routed; sign-off fails the bench's idle check on 4 runs and leaves 194 multiplier registers undecided in the equivalence; frozen 17 of 17
     - +14.4
     - 0
     - +12.2
     - 0
     - 0
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - E10
     - Release 2.1 first map: reset into ``snd_ready`` from a late branch of the tree misses setup at 1 GHz
     - -107.0
     - -107.0
     - +12.1
     - 0
     - 0
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - E11
     - Releases 2.1, 3.1 and 4.1 routed, the gate on a reset beside the synchroniser
     - +3.4 to +24.0
     - 0
     - +12.1
     - 0
     - 0
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - E12
     - Release 1.4's RTL resynthesised with ``banks_done``: 48,899 cells against 49,300; the equivalence decides every multiplier register
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - E13
     - All four changes routed with ``banks_done`` on the first try; masks of 1.4 differ from 1.3's on M1 to M5 and V1 to V4 alone
     - +3.4 to +20.9
     - 0
     - +12.1
     - 0
     - 0
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - E14
     - Sign-offs of 3.1 and of the derivatives' equivalence: 28 checks pass, spare check refuses a non-spare pin on a tie net, equivalence undecided on 120 to 141 multiplier registers; ID bit 1 then held low by a spare buffer
     - +37.7
     - 0
     - +7.7
     - 0
     - 0
     - 8,678
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - B5
     - Benches of releases 1.4 and 4.1, 25 runs each, and the five runs of the mends failing on release 1.3's RTL; port traces of 1.4 and 4.1 equal in every run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e_releases_1_4_to_4_1_eco.rst``
   * - F16
     - Releases 1.4, 2.1, 3.1 and 4.1, clean checkout of ``975ce55`` with ``--record``: every start's DEF hash passes; 2.1, 3.1 and 4.1 SIGNOFF OPEN on the equivalence alone (pending), 1.4 SIGNOFF FAIL on the same equivalence (192 multiplier registers undecided) and open on logic power; 14 faults each and every own check pass; final DEFs equal E13's and E14's; the equivalence check alone, run again on this build at ``7a55a9f``, left the same registers undecided
     - +11.6 to +37.7
     - 0
     - +7.7 to +9.4
     - 0
     - 0
     - 8,678 (3.1)
     - ``f16_releases_1_4_to_4_1.rst``
   * - C5
     - CI on fresh clones with an empty home folder beside run F16's sign-offs: at ``af67ec1`` failed in the grade's early sign-off (no ``build/r12/design_1g.json``); at ``c17d473`` passed in 34 minutes beside F16, at ``1a6d18b`` in 31.5 minutes alone, over the 20-minute aim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f16_releases_1_4_to_4_1.rst``
