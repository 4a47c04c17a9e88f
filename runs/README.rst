Runs
====

Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - nra_lane
     - synthesis
     -
     -
     -
     -
     -
     - 16,157 (cells 8,529)
     - ``synthesis-first.rst``
   * - first synthesis
     - nra
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``synthesis-first.rst``
   * - lane, RTL of 07:41
     - nra_lane
     - GDS
     - +16.5 (global route)
     - 0
     - +9.4
     - 0
     - 2 (router, M4 spacing)
     - 32,170 die (137.27 x 234.36 um)
     - ``lane-place-groute.rst``
   * - top, RTL of 07:20
     - nra
     - global route
     - -471
     - -224
     - -30
     - 0
     -
     - 301,592 die (694.66 x 434.16 um)
     - ``top-groute-first.rst``
   * - lane, commit 0bf28a3, whole sign-off
     - nra_lane
     - GDS, sign-off
     - +40.9 (SS, extracted)
     - 0
     - +6.7 (FF)
     - 0
     - 2 (routing check, M4 spacing); deck clean
     - 32,170 die
     - ``lane-signoff-first.rst``
   * - top, run 11
     - nra
     - global route
     - -235.6 (+13.7 placed)
     - -43.5
     - +3.4
     - 0
     -
     - 301,592 die
     - ``top-closure.rst``
   * - own checks, first trial
     - both
     - checks
     -
     -
     -
     -
     -
     -
     - ``checks-first.rst``
   * - top, commit c41cfff, first detailed route
     - nra
     - detailed route (stopped)
     - -225.6 (global route)
     - -3.6
     - +11.5
     - 0 over the tracks
     - 374,077 (router)
     - 301,592 die
     - ``top-route-first.rst``
   * - top, second route (flow of 589ce57)
     - nra
     - GDS
     - -8.9 (SS, extracted)
     - -0.039
     - -21.9 (``tdo``, shift)
     - 38,288 edges over the held-back capacity, 0 over the tracks
     - 0 (router)
     - 301,592 die
     - ``top-route-second.rst``, ``top-eco.rst``
   * - top after its second timing ECO, whole sign-off
     - nra
     - GDS, sign-off
     - -4.3 (SS, extracted)
     - -0.004
     - -55.9 (``tdo``, shift, FF); +15.8 in func
     - 0
     - router and deck checks not finished at the time of writing
     - 301,592 die
     - ``top-signoff-first.rst``
   * - lane, rebuilt with the flow of bf1a7f4, whole sign-off
     - nra_lane
     - GDS, sign-off PASS
     - +29.1 (SS, extracted)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 32,170 die
     - ``lane-signoff-second.rst``
   * - own checks on the routed layouts
     - both
     - checks
     - -13.1 (flat, SS)
     - -1.54
     - +4.4 (flat, FF)
     -
     -
     -
     - ``checks-second.rst``
   * - top after its third timing ECO, slack run
     - nra
     - GDS, slack and electrical
     - -3.7 (SS, extracted)
     - -0.004
     - +15.8 (FF); ``tdo`` +52.4 (shift, FF)
     - 0
     - 0 (router)
     - 301,592 die
     - ``top-eco.rst``
   * - top after its grid ECO, whole sign-off
     - nra
     - GDS, sign-off
     - -0.4 (SS, extracted)
     - -0.0004
     - +15.8 (FF); ``tdo`` +54.1 (shift, FF)
     - 0
     - 0 (router check); deck clean
     - 301,592 die
     - ``top-signoff-second.rst``, ``top-grid.rst``
   * - own checks on the final layouts
     - both
     - checks
     - -6.3 (flat, SS)
     - -0.006
     - +5.2 (flat, FF)
     -
     -
     -
     - ``checks-third.rst``
   * - BIST and TAP on the final netlists
     - both
     - netlist simulation
     -
     -
     -
     -
     -
     -
     - ``bist-netlist.rst``
   * - mutants of the top, before and after the START and BIST timing checks
     - nra
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``top-mutants.rst``
   * - top grid with M7 straps over the lanes and M8 by the descriptor SRAM (``ir1``), IR only
     - nra
     - IR: VDD 1.29%, VSS 1.30%
     -
     -
     -
     -
     -
     - 301,592 die
     - ``top-ir-paths.rst``
   * - top after its fourth timing ECO (``eco4a``), slack, electrical and clocks
     - nra
     - GDS, slack, electrical, clocks
     - +5.0 (SS, extracted)
     - 0
     - +15.8 (FF)
     - 0
     - 0 (router)
     - 301,592 die
     - ``top-fix.rst``
   * - lane with the new bench, whole sign-off stopped by a full disk
     - nra_lane
     - GDS, 26 checks passed, timing audits unfinished
     - slack passed (layout of bf1a7f4)
     - 0
     - slack passed
     - 0
     - deck clean
     - 32,170 die
     - ``lane-signoff-third.rst``
   * - top final layout (grid ECO on the fourth timing ECO), checks by part
     - nra
     - GDS, slack, electrical, gate-level bench, power, IR
     - +31.3 (SS, extracted)
     - 0
     - +13.3 (FF, shift)
     - 0
     - deck not finished
     - 301,592 die
     - ``top-final.rst``
   * - lane under the top's supply metal (``eco_topmetal``), slack and electrical
     - nra_lane
     - GDS, slack, electrical
     - +28.8 (SS, extracted)
     - 0
     - +7.6 (FF)
     - 0
     -
     - 32,170 die
     - ``lane-top-metal.rst``
   * - lane, whole sign-off with the release bars (commit 1659236)
     - nra_lane
     - GDS, SIGNOFF PASS
     - +29.1 (SS, extracted)
     - 0
     - +7.5 (FF)
     - 0
     - 0 (deck and router)
     - 32,170 die
     - ``signoff-release.rst``
   * - top, whole sign-off with the release bars (commit 1659236)
     - nra
     - GDS, SIGNOFF PASS
     - +31.3 (SS, extracted)
     - 0
     - +13.3 (FF, shift)
     - 0
     - 0 (deck and router)
     - 301,592 die
     - ``signoff-release.rst``
   * - own checks on the release runs' views
     - both
     - checks
     - +25.6 (flat, SS)
     - 0
     - +4.6 (flat, FF)
     -
     -
     -
     - ``checks-release.rst``
   * - lane, clean-checkout rebuild, whole sign-off (commit 1ec9d4d)
     - nra_lane
     - GDS, SIGNOFF PASS
     - +29.1 (SS, extracted)
     - 0
     - +7.5 (FF)
     - 0
     - 0 (deck and router)
     - 32,170 die
     - ``clean-rebuild.rst``
   * - top, clean-checkout rebuild, fourth round with the detour fix
     - nra
     - GDS, whole run stopped before its end
     - -1.3 (SS, extracted)
     - -0.0013
     - +13.6 (func, FF)
     -
     -
     - 301,592 die
     - ``clean-rebuild.rst``
   * - top, clean-checkout rebuild, revised fourth round
     - nra
     - GDS, slack and electrical
     - +1.9 (SS, extracted); 1 slew pin at 0.334 ns
     - 0
     - +12.7 (shift, FF)
     -
     - 0 (router)
     - 301,592 die
     - ``clean-rebuild.rst``
   * - top, clean-checkout rebuild, fifth round and grid ECO, whole sign-off
       (make signoff, commit d8da609)
     - nra
     - GDS, SIGNOFF PASS
     - +6.5 (SS, extracted)
     - 0
     - +12.6 (shift, FF)
     - 0
     - 0 (deck and router)
     - 301,592 die
     - ``clean-rebuild.rst``
   * - top, base layouts A and B of the flow for release 1.1 (commits f4c10b1,
       f2335e7), slack and electrical
     - nra
     - GDS
     - -13.5 (A), -20.6 (B) (SS, extracted)
     - -0.313 (A), -2.037 (B)
     - +7.2 (A, read without the trunk's wires), -76.2 (B, tdo, shift, FF)
     -
     - 0 (router)
     - 301,592 die
     - ``top-base-closure.rst``, ``top-repeatable.rst``
   * - top, layout B after its one timing ECO, slack and electrical
     - nra
     - GDS
     - +5.2 (SS, extracted)
     - 0
     - -76.1 (tdo, shift, FF)
     -
     - 0 (router)
     - 301,592 die
     - ``top-base-closure.rst``
   * - top, base layout D of the flow for release 1.1 (commit 99e62fa's
       scripts), slack and electrical
     - nra
     - GDS
     - -44.0 (SS, extracted)
     - -13.67
     - +11.1 (func, FF)
     -
     - 0 (router)
     - 301,592 die
     - ``top-base-closure.rst``
   * - top, layout D after its one timing ECO (commit 39d0c28), slack and
       electrical pass
     - nra
     - GDS
     - +1.3 (SS, extracted)
     - 0
     - +13.2 (func, FF)
     -
     - 0 (router)
     - 301,592 die
     - ``top-base-closure.rst``
   * - lane, RTL of aa553cb, slack and electrical
     - nra_lane
     - GDS
     - +29.1 (SS, extracted)
     - 0
     - +7.5
     -
     - 0 (router)
     - 32,170 die, 55,401 cells after synthesis
     - ``rtl-mends.rst``
   * - lane, mended RTL (commit dccfe20), slack and electrical
     - nra_lane
     - GDS
     - +33.7 (SS, extracted)
     - 0
     - +6.6
     -
     - 0 (router)
     - 32,170 die, 56,656 cells after synthesis
     - ``rtl-mends.rst``
   * - lane, mended RTL, whole run in ``make signoff`` (commit 1cd7bef)
     - nra_lane
     - signed off
     - +33.7 (SS, extracted)
     - 0
     - +6.6
     -
     - 0 (router), 0 (deck)
     - 32,170 die, 56,650 cells after synthesis
     - ``signoff-mended.rst``
   * - top, mended RTL, base layout, slack and electrical
     - nra
     - GDS
     - -40.4 (SS, extracted)
     - -22.1
     - +10.9
     -
     - 0 (router)
     - 301,592 die
     - ``signoff-mended.rst``
   * - top, mended RTL, after its timing ECO, whole run (commit e73c643),
       SIGNOFF OPEN on the mutant score
     - nra
     - signed off but for one open item
     - +3.1 (SS, extracted)
     - 0
     - +13.7
     -
     - 0 (router), 0 (deck)
     - 301,592 die, 40,242 cells after synthesis
     - ``signoff-mended.rst``
   * - lane, settling RTL, whole run in ``make signoff`` (commit d372572),
       again at 2d3befb
     - nra_lane
     - signed off
     - +46.8 (SS, extracted)
     - 0
     - +7.7
     -
     - 0 (router), 0 (deck)
     - 32,170 die, 56,243 cells after synthesis
     - ``missing-values.rst``
   * - top, settling RTL, base layout, slack and electrical
     - nra
     - GDS
     - -44.7 (SS, extracted)
     - -21.2
     - +6.8
     -
     - 0 (router)
     - 301,592 die
     - ``missing-values.rst``
   * - top, settling RTL, after its timing ECO, whole run (commit 816bee9),
       clocks failed on port skew
     - nra
     - GDS
     - +3.4 (SS, extracted)
     - 0
     - +13.2
     -
     - 0 (router)
     - 301,592 die, 39,274 cells after synthesis
     - ``missing-values.rst``
   * - top, ECO with three clock delay buffers, whole run (commit 2d3befb),
       SIGNOFF PASS; flat timing at SS failed
     - nra
     - signed off
     - +3.9 (SS, extracted)
     - 0
     - +13.2
     -
     - 0 (router), 0 (deck)
     - 301,592 die, 39,274 cells after synthesis
     - ``missing-values.rst``
   * - top, ECO with one clock delay buffer, whole run (commit 0bed755)
     - nra
     - signed off
     - +3.8 (SS, extracted)
     - 0
     - +13.3
     -
     - 0 (router), 0 (deck)
     - 301,592 die, 39,274 cells after synthesis
     - ``missing-values.rst``
   * - lane, RTL that settles both window words, whole run in ``make
       signoff`` (commit 8978a18)
     - nra_lane
     - signed off
     - +32.8 (SS, extracted)
     - 0
     - +6.3
     -
     - 0 (router), 0 (deck)
     - 32,170 die, 55,764 cells after synthesis
     - ``settle-both-words.rst``
   * - top, RTL that settles both window words, base layout, slack and
       electrical
     - nra
     - GDS
     - -48.0 (SS, extracted)
     - -21.3
     - +12.0
     -
     - 0 (router)
     - 301,592 die
     - ``settle-both-words.rst``
   * - top, after its timing ECO, whole run (commit 8978a18), clocks failed
       on port skew
     - nra
     - GDS
     - not kept (slack passed)
     -
     -
     -
     -
     - 301,592 die
     - ``settle-both-words.rst``
   * - top, after its timing ECO with the late port register step, whole run
       in ``make signoff`` (commit e3aaacb); flat timing at SS failed
     - nra
     - signed off
     - +2.3 (SS, extracted)
     - 0
     - +14.1
     -
     - 0 (router), 0 (deck)
     - 301,592 die, 39,323 cells after synthesis
     - ``settle-both-words.rst``
   * - probe of two Errors rows on the RTL of 55a10d3 (``make
       probe-errors``)
     - nra
     - simulation
     -
     -
     -
     -
     -
     -
     - ``errors-rows.rst``
   * - top, first of two timing ECO rounds, slack and electrical; slew
       failed on three pins of one net
     - nra
     - GDS
     - +6.5 (SS, extracted)
     - 0
     - +14.1
     -
     - 0 (router)
     - 301,592 die
     - ``flat-input-margin.rst``
   * - lane, whole run in ``make signoff`` from an empty build (commit
       f8ff5e0)
     - nra_lane
     - signed off
     - +32.8 (SS, extracted)
     - 0
     - +6.3
     -
     - 0 (router), 0 (deck)
     - 32,170 die, 55,764 cells after synthesis
     - ``flat-input-margin.rst``
   * - top, second timing ECO round, whole run in ``make signoff`` from an
       empty build (commit f8ff5e0); flat timing met
     - nra
     - signed off
     - +5.3 (SS, extracted)
     - 0
     - +16.0
     -
     - 0 (router), 0 (deck)
     - 301,592 die, 39,323 cells after synthesis
     - ``flat-input-margin.rst``
   * - both levels, ``--release`` runs on the layouts of commit f8ff5e0, at
       commit dadbe49
     - nra_lane, nra
     - signed off, release
     - +32.8 (lane), +5.3 (top)
     - 0
     - +6.3 (lane), +16.0 (top)
     -
     - 0 (router), 0 (deck)
     -
     - ``flat-input-margin.rst``
