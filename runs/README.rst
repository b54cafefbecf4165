Runs
====

Each row is one run of the flow that decided something. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, 25 ps of
setup uncertainty, scan flops and clock gates in, ideal clocks and
placement parasitics, unless the record says otherwise. Hold is at the
same corner with ideal clocks, so it says little before the clock tree.
From r06 on, routed figures come from the sign-off run, with extracted
parasitics and propagated clocks, and hold is read at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 47,908 / 21,141
     - 11,700 / 3,560
   * - r02
     - ``pce_beam``
     - global placement
     - +0.9
     - 0
     - +18.8
     - not run
     - not run
     - 58,702
     - 24,047 (die)
   * - r03
     - ``pce_top``
     - global placement
     - +6.1
     - 0
     - +32.2
     - not run
     - not run
     - 24,361
     - 172,210 (die)
   * - r04
     - ``pce_top``
     - trial global route (revision B)
     -
     -
     -
     - 19,904, then 0
     - not run
     -
     -
   * - r05
     - ``pce_beam``
     - global placement
     - -3.7
     - -6.6
     - +19.1
     - not run
     - not run
     - 50,325
     - 23,390 (die)
   * - r05
     - ``pce_top``
     - global placement
     - -0.6
     - -0.6
     - +40.0
     - not run
     - not run
     - 24,752
     - 167,176 (die)
   * - r06
     - ``pce_beam``
     - routed, GDS, sign-off (second pass)
     - +3.1
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 49,757
     - 23,390 (die)
   * - r07
     - ``pce_beam``
     - rebuilt from the renamed netlist, routed, ECO, GDS, sign-off (PASS)
     - +20.5
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 50,572
     - 23,390 (die)
   * - r08
     - ``pce_top``
     - clock trees, global route (bus at four tracks a pin)
     - +37.7
     - 0
     - +8.7 (FF)
     - 1,478, then 0
     - not run
     - 34,525
     - 167,176 (die)
   * - r09
     - ``pce_top``
     - detailed route, final stage, sign-off without DRC (fixed pins and grid)
     - +44.6
     - 0
     - -2.4 (FF)
     - 0
     - 6 (router)
     - 33,537
     - 167,176 (die)
   * - r10
     - ``pce_top``
     - clock trees to GDS again, post-route ECO, sign-off with DRC
     - +50.2
     - 0
     - +2.5 (FF)
     - 0
     - 0 (router and drc)
     - 33,750
     - 167,176 (die)
   * - r11
     - ``pce_top``
     - placement to GDS again (scan order, port margin, port drivers), post-route ECO, sign-off with DRC
     - +46.5
     - 0
     - +4.1 (FF)
     - 0
     - 4 markers, 2 shorts (router)
     - 26,470
     - 167,176 (die)
   * - r12
     - ``pce_beam``, ``pce_top``
     - fresh clone to GDS and sign-off of both levels (``make signoff-base``), M7 strips inside the partitions' side edges
     - +37.8
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 26,460
     - 167,176 (die)
   * - r13
     - ``pce_top``
     - synthesis to GDS again (recording pins four free tracks apart, lower channels' M5 closed); flat timing, sign-off stopped after extraction
     - +20.5 (flat)
     - 0
     - +10.0 (flat, SS)
     - 0
     - 0 (router)
     - 26,929
     - 167,176 (die)
   * - r14
     - ``pce_top``
     - global route to GDS again (slew limit set for repair); own checks pass; sign-off stopped in its DRC, no verdict
     - +20.5 (flat)
     - 0
     - +1.9 (flat, FF)
     - 0
     - 0 (router)
     - 26,938
     - 167,176 (die)
   * - r15
     - both
     - release build (``make signoff``, fresh clone): ``pce_beam`` and ``pce_top`` SIGNOFF PASS in release runs, own checks pass; revision B's detailed route stopped three times (DRT-1231), no routed database
     - +50.5
     - 0
     - +2.95 (FF)
     - 0
     - 0
     - 26,941
     - 167,176 (die)
   * - r16
     - ``pce_top_rev_b``
     - release build, revision B: detailed route of every net anew (clean, no DRT-1231); two record runs failed (a net and an instance of one name; then -24.4 ps at the recording exit that the names had hidden), fixed by renaming and setup swaps; then ``[frozen]`` pin order excepting three pins and the feed points added; SIGNOFF PASS in its release run, own checks pass, 1,100 instances touched (4.08%); release 1.0
     - +21.6
     - 0
     - +3.12 (FF)
     - 0
     - 0
     - 27,564
     - 167,176 (die)
   * - r17
     - ``pce_top8``
     - eight-beam derivative, synthesis to GDS (own clock stage, own post-route ECO routing every net again); sign-off without DRC: setup met, no slew misses, IR 0.65%, LVS pass; hold -1.96 ps FF at two endpoints and clock slew 68 ps at TT left, hold swaps chosen; not signed off
     - +4.5
     - 0
     - -1.96 (FF)
     - 0
     - 0 (router)
     - 37,006
     - 222,680 (die)
   * - r18
     - ``pce_top8``
     - the derivative's clock leaves in its post-route ECO: leaves cut in groups (setup -155.8 ps, hold -133.4 ps, clock inputs at 452 ps: rejected), then drivers moved or made stronger (route clean; its final stage stopped by the session's end, build lost); no sign-off reading
     - -155.8 (first try)
     -
     - -133.4 (first try, SS)
     - 0
     - 0 (router)
     -
     - 222,680 (die)
   * - r19
     - all six-beam
     - the mended RTL laid out again (``make signoff DERIVATIVE=0``): ``pce_beam`` and ``pce_top`` SIGNOFF PASS in release runs, own checks pass; revision B routed with the clock nets held (router clean) fails sign-off's routing (291 rule items at clock wires, 2 opens); its repair stage not closed (DRT-1231)
     - +47.4
     - 0
     - +0.87 (FF)
     - 0
     - 0 (router)
     -
     - 167,176 (die)
   * - r20
     - ``pce_top_rev_b``
     - revision B of r19's base routed anew, every net from its global route, the clock nets too (router 0 after 8 iterations, 145 minutes); record run passes (routing clean); SIGNOFF PASS in its release run (31 checks), own checks pass; ``check-eco`` fails: 780 of 1,268 clock nets with other wires than the base's (requirement 11 missed), 1,157 instances touched (4.39%)
     - +21.0
     - 0
     - +0.31 (FF)
     - 0
     - 0
     - 27,036
     - 167,176 (die)
