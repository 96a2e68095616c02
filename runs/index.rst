Runs
====

One row per run that decided something. Slack figures are worst values from
the sign-off command's slack check where the run reached routing, and from
the placement report (ideal clocks, estimated wires) where it did not. Paths
that touch the SRAM rest on its typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - :doc:`001 <001_bank_count>`
     - 8f1adc4
     - Synthesis at 9 to 12 banks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,188 at 12 banks
   * - :doc:`002 <002_placement>`
     - 8f1adc4
     - Placement
     - +124.0
     - 0
     - n/a
     - n/a
     - n/a
     - 8,937
   * - :doc:`003 <003_first_route>`
     - 8f1adc4 and the uncommitted back end
     - Routed, slack checked
     - -64.4 (``rst_n`` bound)
     - -175.5
     - -38.6 (shift)
     - 0
     - 0 router violations
     - 9,607
   * - :doc:`004 <004_first_signoff>`
     - 1a13a2a and the uncommitted back end
     - Whole sign-off, stopped early
     - +83.1
     - 0
     - +10.9
     - 0
     - 0
     - 9,607
   * - :doc:`005 <005_second_signoff>`
     - 438fe05
     - Whole sign-off, ir failed
     - +73.2
     - 0
     - +7.2
     - 0
     - 0
     - 9,502
   * - :doc:`006 <006_supply_pins_and_bank_pick>`
     - 1c0cbd1
     - Whole sign-off, stopped in the clocks check
     - n/a (slack check passed)
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - :doc:`007 <007_first_pass>`
     - a0536d1
     - Whole sign-off, SIGNOFF PASS
     - +75.2
     - 0
     - +7.3
     - 0
     - 0
     - 9,519
   * - :doc:`008 <008_bank_straps>`
     - 03389bb
     - Whole sign-off, SIGNOFF PASS
     - +38.5
     - 0
     - +12.1
     - 0
     - 0
     - 9,543
   * - :doc:`009 <009_port_clock>`
     - 1455f43 and 1aa7ef3, grids A and B
     - Routed, flow's own timing
     - +88.3 on grid A (+38.5 before)
     - 0
     - +7.7
     - 0
     - 0
     - not compared
   * - :doc:`010 <010_release>`
     - 6f2199d and 62845b7
     - Release 1.0: whole sign-off from a clean build, SIGNOFF PASS
     - +88.1
     - 0
     - +7.0
     - 0
     - 0
     - 9,461
   * - :doc:`011 <011_release_1_1>`
     - 0e91a62
     - Release 1.1: functional ECO on release 1.0's database, whole sign-off of both releases from a clean build, SIGNOFF PASS
     - +80.7
     - 0
     - +8.5
     - 0
     - 0
     - 9,456
   * - :doc:`012 <012_release_1_1_at_1ghz>`
     - 0e91a62 (layout) and 8ba313f
     - Release 1.1's layout timed at 1,000 ps: endpoints classed, row inputs' window measured
     - -95.3
     - -57,990
     - +8.5
     - 0
     - 0
     - 9,456
   * - :doc:`013 <013_grade_first_layout>`
     - 8ba313f
     - 1 GHz grade, first layout: LVT clock path, row-input hold in the ECO, grant regions; 17 row inputs miss setup
     - -16.9
     - -59.1
     - +3.4
     - 0
     - 0
     - 9,353 before the ECO
   * - :doc:`014 <014_grade_closed>`
     - 4a8427e to d1ca11e
     - 1 GHz grade closed: LVT delay cells and a 3 ps margin in the ECO; whole sign-off fails only the record, read-back 58 of 58
     - +2.6
     - 0
     - +3.6
     - 0
     - 0
     - 9,331
   * - :doc:`015 <015_release_2_0>`
     - d1ca11e
     - Release 2.0, the grade's part: whole sign-off from a clean build, SIGNOFF PASS; read-backs 58 of 58
     - +2.6
     - 0
     - +3.6
     - 0
     - 0
     - 9,331
   * - :doc:`016 <016_release_2_0_releases_1_0_1_1>`
     - d1ca11e; c95d2cb for the grade's bench runs
     - Release 2.0, releases 1.0 and 1.1: whole sign-off from a clean build, SIGNOFF PASS for both, figures equal to run 011's; the grade's bench runs at 1,000 ps through make
     - +88.1 and +80.7
     - 0
     - +7.0 and +8.5
     - 0
     - 0
     - 9,461 and 9,456
   * - :doc:`017 <017_power_breakdown>`
     - 2c381a1 (no design change)
     - Release 1.1's power by group and unit over the workload (73.90 mW) and its burst, cycles 48 to 408 (80.38 mW, IR drop 0.98% VDD, 1.28% VSS)
     - +80.7
     - 0
     - +8.5
     - 0
     - 0
     - 9,456
   * - :doc:`018 <018_release_1_2_first_layout>`
     - ba77b97 to aa3c23f
     - Release 1.2's first layouts: spare cells within 18 um, bank step retried under the floor, tree-stage hold only where it misses; 42.95 mW whole run, 64.72 mW burst; slack, electrical, power and IR passed
     - +126.2
     - 0
     - +2.4
     - 0
     - 0
     - 9,403
   * - :doc:`019 <019_release_1_2>`
     - b3b4368; 89a2c82 (views 0cfd93c)
     - Release 1.2's release run: the RTL check failed on the link table read as memories; packed, then SIGNOFF PASS with --record (30 checks), own checks passed; 42.89 mW whole run, 64.73 mW burst
     - +125.3
     - 0
     - +2.5
     - 0
     - 0
     - 9,392
   * - :doc:`020 <020_release_1_3_first_signoff>`
     - 6bc3fa8
     - Release 1.3's first sign-off: the metal-only ECO on release 1.2 with 16 spare cells; 30 checks passed, the record and the rerouted-net bound of 43 failed (47 rerouted); 42.88 mW
     - +46.7
     - 0
     - +2.5
     - 0
     - 0
     - 9,392
   * - :doc:`021 <021_release_1_3>`
     - fd1a85e, views b3c680e
     - Release 1.3's release run: the cap clamp and the grant register clear in metal, 40 spare cells; --record SIGNOFF FAIL on the Liberty views alone (30 passed), then --release SIGNOFF PASS, 32 checks passed, nothing open; 42.88 mW
     - +46.7
     - 0
     - +2.4
     - 0
     - 0
     - 9,392
