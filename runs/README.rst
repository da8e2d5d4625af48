Runs
====

Each run that decided something has a record in this folder. Slack is in ps
at the slow corner. Synthesis slack is the synthesis tool's estimate of the
layout, with ideal clocks and a 10% late derate, and that estimate gives no
total. Area is standard cells alone, in um2. A dash marks a figure that the
stage does not give.

The RTL is frozen at commit 628e460, as :doc:`rtl_freeze` records with the
runs that called for its last changes, the close command of release 1.6
and the repairs of release 1.7 among them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`synth_lane_first`
     - lane
     - synthesis, equivalence proved
     - +2
     - -
     - -
     - -
     - -
     - 3,619
   * - :doc:`synth_top_first`
     - top
     - synthesis
     - +6
     - -
     - -
     - -
     - -
     - 1,983
   * - :doc:`synth_codec_first`
     - codec
     - synthesis
     - -8
     - -
     - -
     - -
     - -
     - 4,350
   * - :doc:`place_first`
     - lane
     - detailed placement
     - +17.0
     - 0
     - -
     - -
     - -
     - -
   * - :doc:`place_first`
     - codec
     - detailed placement
     - +36.9
     - 0
     - -
     - -
     - -
     - -
   * - :doc:`place_first`
     - top
     - detailed placement
     - +90.8
     - 0
     - -
     - -
     - -
     - -
   * - :doc:`crossings_reset_bypass`
     - lane
     - global placement, crossings
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`early_signoff`
     - all
     - synthesis and global placement, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`synth_effort`
     - lane
     - synthesis
     - +4
     - -
     - -
     - -
     - -
     - 3,589
   * - :doc:`synth_effort`
     - codec
     - synthesis
     - -8
     - -
     - -
     - -
     - -
     - 4,350
   * - :doc:`synth_effort`
     - top
     - synthesis
     - +1
     - -
     - -
     - -
     - -
     - 1,969
   * - :doc:`lane_route_first`
     - lane
     - GDS, sign-off FAIL (routing, mutants, record)
     - +2.5
     - 0
     - +10.9
     - -
     - 7 router markers
     - 4,548
   * - :doc:`lane_signoff_pass`
     - lane
     - GDS, SIGNOFF PASS
     - +18.8
     - 0
     - +5.9
     - 0
     - 0
     - 4,551
   * - :doc:`codec_route_first`
     - codec
     - GDS, sign-off FAIL (rtl only)
     - +1.9
     - 0
     - +3.3
     - 0
     - 0
     - 4,638
   * - :doc:`final_signoff`
     - lane
     - GDS, SIGNOFF PASS
     - +7.3
     - 0
     - +8.0
     - 0
     - 0
     - 4,558
   * - :doc:`final_signoff`
     - codec
     - GDS, SIGNOFF PASS
     - +5.3
     - 0
     - +1.8
     - 0
     - 0
     - 4,670
   * - :doc:`final_signoff`
     - top
     - GDS, SIGNOFF PASS
     - +109.5
     - 0
     - +12.7
     - 0
     - 0
     - 2,831
   * - :doc:`checks_first`
     - all
     - the project's own checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`top_route`
     - top
     - GDS, sign-off FAIL (crossings, levels, record)
     - +63.1
     - 0
     - +12.4
     - 0
     - 0
     - 2,994
   * - :doc:`top_scan_order`
     - top
     - GDS, sign-off slack, electrical and clocks PASS
     - +64.8
     - 0
     - +11.9
     - 0
     - 0
     - 2,863
   * - :doc:`flat_parasitics`
     - all
     - flat timing in ``func``, parasitics of both levels joined
     - +45.3
     - 0
     - +12.4
     - -
     - -
     - -
   * - :doc:`flat_parasitics`
     - all
     - flat timing in ``shift``, parasitics of both levels joined
     - +726.3
     - 0
     - +12.4
     - -
     - -
     - -
   * - :doc:`partition_scan_order`
     - lane
     - GDS, sign-off slack, electrical and power PASS
     - +16.7
     - 0
     - +7.6
     - 0
     - 0
     - 4,343
   * - :doc:`partition_scan_order`
     - codec
     - GDS, sign-off slack, electrical and power PASS
     - +4.3
     - 0
     - +3.0
     - 0
     - 0
     - 4,521
   * - :doc:`partition_scan_order`
     - top
     - GDS, sign-off slack and electrical PASS
     - +108.0
     - 0
     - +12.9
     - 0
     - 0
     - 2,876
   * - :doc:`release_1_0`
     - lane
     - SIGNOFF PASS, recorded and at release
     - +16.7
     - 0
     - +7.6
     - 0
     - 0
     - 4,343
   * - :doc:`release_1_0`
     - codec
     - SIGNOFF PASS, recorded and at release
     - +4.3
     - 0
     - +3.0
     - 0
     - 0
     - 4,521
   * - :doc:`release_1_0`
     - top
     - SIGNOFF PASS, recorded and at release, levels included
     - +108.0
     - 0
     - +12.9
     - 0
     - 0
     - 2,876
   * - :doc:`release_1_0`
     - all
     - flat timing, both modes, own checks pass
     - +13.9
     - 0
     - +10.8
     - -
     - -
     - -
   * - :doc:`handoff`
     - all
     - every hand-off view built and read
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`area_recovery`
     - lane
     - SIGNOFF PASS, recorded, 54.24% utilization
     - +16.3
     - 0
     - +3.6
     - 0
     - 0
     - 4,230
   * - :doc:`area_recovery`
     - codec
     - SIGNOFF PASS, recorded, 45.89% on 71.136 x 169.152 um
     - +10.2
     - 0
     - +2.4
     - 0
     - 0
     - 4,397
   * - :doc:`area_recovery`
     - top
     - SIGNOFF PASS, recorded, levels included
     - +57.1
     - 0
     - +4.9
     - 0
     - 0
     - 2,722
   * - :doc:`area_recovery`
     - all
     - flat timing, both modes, own checks pass with the utilization check
     - +33.0
     - 0
     - +4.6
     - -
     - -
     - -
   * - :doc:`handoff_hold`
     - all
     - hand-off rebuilt on the release 1.1 build, every read equal to sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`handoff_hold`
     - top
     - rebuilt on the partition views with margins, sign-off timing passes, clock slew check fails at the trunk
     - +70.4
     - 0
     - +1.4
     - -
     - -
     - 2,724
   * - :doc:`handoff_hardening`
     - all
     - release 1.1 read on sign-off's parasitics with the 70 ps clock path limit, clock slew check fails at the top
     - +41.7
     - 0
     - +4.5
     - -
     - -
     - -
   * - :doc:`release_1_2`
     - lane
     - SIGNOFF PASS, recorded and released, clock slew 63.1 ps
     - +19.2
     - 0
     - +3.1
     - 0
     - 0
     - 4,227
   * - :doc:`release_1_2`
     - codec
     - SIGNOFF PASS, recorded and released
     - +9.5
     - 0
     - +2.6
     - 0
     - 0
     - 4,395
   * - :doc:`release_1_2`
     - top
     - SIGNOFF PASS, recorded and released, trunks behind relay buffers
     - +67.4
     - 0
     - +2.6
     - 0
     - 0
     - 2,729
   * - :doc:`release_1_2`
     - all
     - flat timing on sign-off's parasitics, own checks pass with the clock slew check and the per-level clock table
     - +41.2
     - 0
     - +3.7
     - -
     - -
     - -
   * - :doc:`mutants_survivors`
     - all
     - bench, coverage and mutants with the directed extra benches, 8 of 15 survivors caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`eco_rehearsal`
     - lane
     - metal-only ECO on spares, SIGNOFF PASS of the ECO'd lane, top and flat timing with it
     - +13.4
     - 0
     - +3.7
     - -
     - 0
     - 4,241
   * - :doc:`metal_eco_readiness`
     - lane
     - SIGNOFF PASS with 12 spare groups
     - +13.5
     - 0
     - +3.5
     - 0
     - 0
     - 4,241
   * - :doc:`metal_eco_readiness`
     - codec
     - SIGNOFF PASS with 8 spare groups
     - +8.2
     - 0
     - +3.0
     - 0
     - 0
     - 4,417
   * - :doc:`metal_eco_readiness`
     - top
     - SIGNOFF PASS with 7 spare groups in the hub, spare flops put on the clock after the tree
     - +64.6
     - 0
     - +3.1
     - 0
     - 0
     - 2,740
   * - :doc:`metal_eco_readiness`
     - all
     - flat timing and own checks with the spares, spare check passes
     - +24.9
     - 0
     - +3.7
     - -
     - -
     - -
   * - :doc:`release_1_3`
     - lane
     - SIGNOFF PASS, recorded and released, 12 spare groups
     - +13.5
     - 0
     - +3.5
     - 0
     - 0
     - 4,241
   * - :doc:`release_1_3`
     - codec
     - SIGNOFF PASS, recorded and released, 8 spare groups
     - +8.2
     - 0
     - +3.0
     - 0
     - 0
     - 4,417
   * - :doc:`release_1_3`
     - top
     - SIGNOFF PASS, recorded and released, 7 spare groups in the hub
     - +64.6
     - 0
     - +3.1
     - 0
     - 0
     - 2,740
   * - :doc:`release_1_3`
     - all
     - flat timing on sign-off's parasitics, own checks pass with the spare check, hand-off with the spare lists
     - +24.9
     - 0
     - +3.7
     - -
     - -
     - -
   * - :doc:`power_breakdown_1_3`
     - all
     - power by unit from the release 1.3 sign-off runs, 197.0 mW on the workload, leakage at SS
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`power_recovery`
     - all
     - memory clock gates, 127.2 mW on the workload (197.0 at release 1.3), figures of the release 1.4 build
     - +29.7
     - 0
     - +3.7
     - -
     - -
     - -
   * - :doc:`eco_rehearsal_1_4`
     - lane
     - metal-only ECO on spares of the release 1.4 candidate's lane, SIGNOFF PASS of the ECO'd lane, top and flat timing with it
     - +16.7
     - 0
     - +4.1
     - -
     - 0
     - 4,263
   * - :doc:`release_1_4`
     - lane
     - SIGNOFF PASS, recorded and released, memory clock gates, 27.28 mW
     - +16.3
     - 0
     - +3.8
     - 0
     - 0
     - 4,263
   * - :doc:`release_1_4`
     - codec
     - SIGNOFF PASS, recorded and released, memory clock gates, 11.30 mW
     - +10.6
     - 0
     - +3.6
     - 0
     - 0
     - 4,436
   * - :doc:`release_1_4`
     - top
     - SIGNOFF PASS, recorded and released, built again on lane views with a 3.5 ps hold margin, block 127.25 mW
     - +34.8
     - 0
     - +2.5
     - 0
     - 0
     - 2,709
   * - :doc:`release_1_4`
     - all
     - flat timing on sign-off's parasitics, own checks pass with the memory gate checks, hand-off with the power per level
     - +29.7
     - 0
     - +4.1
     - -
     - -
     - -
   * - :doc:`speed_grade`
     - lane
     - trial at 909 ps, release 1.4's RTL and flow, final layout
     - -70.8
     - -214.1
     - -12.4
     - -
     - -
     - -
   * - :doc:`speed_grade`
     - codec
     - trial at 909 ps, final layout
     - -65.8
     - -254.5
     - -12.0
     - -
     - -
     - -
   * - :doc:`speed_grade`
     - top
     - trial at 909 ps, on the trial partitions' views
     - +44.3
     - 0
     - +4.1
     - -
     - -
     - -
   * - :doc:`speed_grade`
     - all
     - closed at 909 ps (6befb4a): scan ports' setup out of func, memory gates at their place, area recovery; flow's timing, flat and clock figures from make checks
     - +21.6
     - 0
     - +2.5
     - -
     - -
     - -
   * - :doc:`eco_rehearsal_1_5`
     - lane
     - metal-only ECO on spares of the release 1.5 lane, at 1.0 GHz: SIGNOFF PASS of the ECO'd lane, top and flat timing with it
     - +34.8
     - 0
     - +2.5
     - -
     - -
     - 4,275
   * - :doc:`eco_rehearsal_1_5`
     - lane
     - the same at 1.1 GHz
     - +7.8
     - 0
     - +2.5
     - -
     - -
     - 4,275
   * - :doc:`release_1_5`
     - lane
     - SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 28.04 / 27.13 mW
     - +8.3
     - 0
     - +2.5
     - 0
     - 0
     - 4,275
   * - :doc:`release_1_5`
     - codec
     - SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 12.03 / 11.47 mW
     - +7.5
     - 0
     - +1.7
     - 0
     - 0
     - 4,438
   * - :doc:`release_1_5`
     - top
     - SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released (7f69af4), block 131.51 / 126.94 mW
     - +25.7
     - 0
     - +4.0
     - 0
     - 0
     - 2,732
   * - :doc:`release_1_5`
     - all
     - flat timing at 909 and 1000 ps on sign-off's parasitics, own checks pass at both periods
     - +21.6
     - 0
     - +2.5
     - -
     - -
     - -
   * - :doc:`functional_eco`
     - codec
     - metal-only ECO of the close on release 1.5's codec, 24 spares; SIGNOFF OPEN at 1.1 and 1.0 GHz on the locked case alone
     - +7.4
     - 0
     - +1.8
     - 0
     - 0
     - 4,438
   * - :doc:`functional_eco`
     - top
     - metal-only ECO of the close, proved and routed, missed setup at 909 ps
     - -294.0
     - -
     - +2.4
     - 0
     - 0
     - -
   * - :doc:`functional_eco`
     - top
     - rebuilt from the patched RTL; SIGNOFF OPEN at 1.1 and 1.0 GHz on the locked case alone, block 131.50 / 126.93 mW
     - +22.6
     - 0
     - +1.8
     - 0
     - 0
     - 2,762
   * - :doc:`release_1_6`
     - lane
     - release 1.5's layout byte for byte; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 28.04 / 27.13 mW
     - +8.3
     - 0
     - +2.5
     - 0
     - 0
     - 4,275
   * - :doc:`release_1_6`
     - codec
     - release 1.5's layout with the close in metal, 24 spares; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 12.04 / 11.48 mW
     - +7.4
     - 0
     - +1.8
     - 0
     - 0
     - 4,438
   * - :doc:`release_1_6`
     - top
     - built from rtl/ on the codec's ECO; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, block 131.50 / 126.93 mW
     - +22.6
     - 0
     - +1.8
     - 0
     - 0
     - 2,762
   * - :doc:`release_1_6`
     - all
     - flat timing at 909 and 1000 ps on sign-off's parasitics, own checks pass at both periods
     - +13.9
     - 0
     - +2.5
     - -
     - -
     - -
   * - :doc:`ring_repairs`
     - all
     - the repairs' directed runs: every run fails on release 1.6's sources, passes on rtl/ and on the final netlists
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release_1_7`
     - lane
     - laid out anew from rtl/, the held block's clock gate at LVT by the ECO stage; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 28.10 / 27.18 mW
     - +12.7
     - 0
     - +3.7
     - 0
     - 0
     - 4,258
   * - :doc:`release_1_7`
     - codec
     - laid out anew from rtl/; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, 11.92 / 11.37 mW
     - +14.4
     - 0
     - +2.5
     - 0
     - 0
     - 4,444
   * - :doc:`release_1_7`
     - top
     - laid out anew on the new views, 14 ps of hold behind its input ports; SIGNOFF PASS at 1.1 and 1.0 GHz, recorded and released, block 131.63 / 127.04 mW
     - +1.9
     - 0
     - +2.4
     - 0
     - 0
     - 2,749
   * - :doc:`release_1_7`
     - all
     - flat timing at 909 and 1000 ps on sign-off's parasitics, own checks pass at both periods
     - +32.6
     - 0
     - +4.4
     - -
     - -
     - -

Pictures
--------

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
     - build
   * - ``sgc_top_final.png``
     - the routed top with the partitions as blocks and its clock nets
     - release build of ac9d312 (:doc:`release_1_7`), ``make picture-final-top``
   * - ``sgc_top_gds.png``, ``sgc_lane_final.png``, ``sgc_codec_final.png``
     - M4 and M6 of each level's final GDS, the block's with the partitions
       merged
     - release build of ac9d312 (:doc:`release_1_7`), ``make
       picture-final-top``, ``-lane`` and ``-codec``
   * - ``sgc_top_rebuilt_final.png``, ``sgc_top_rebuilt_gds.png``, ``sgc_codec_eco_final.png``
     - release candidate 1.6: the rebuilt top with its clock nets and its GDS with the partitions merged, and M4
       and M6 of the codec's GDS after its metal-only ECO
     - candidate build of 0c2efcc (:doc:`functional_eco`), ``make candidate-pictures``
   * - ``sgc_lane_placed.png``, ``sgc_codec_placed.png``, ``sgc_top_placed.png``
     - the first placement of each level
     - :doc:`place_first`
