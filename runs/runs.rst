Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty, in the func mode. A dash means that the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - logic cells
   * - :doc:`synth-1`
     - 4b8ca53
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 22,844
     - 147,158
   * - :doc:`place-1`
     - 1d8d377
     - detailed placement
     - -599
     - -1,308
     - -
     - -
     - -
     - 25,097
     - -
   * - :doc:`synth-2`
     - aa57460
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 22,719
     - 143,265
   * - :doc:`bench-1`
     - 7e440cd
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`bench-2`
     - 1349405
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`mutants-1`
     - 7e440cd
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place-2`
     - 7e440cd
     - detailed placement
     - -220
     - -67.5
     - -
     - -
     - -
     - 25,607
     - 145,913
   * - :doc:`coverage-1`
     - 7e440cd
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route-1`
     - 7e440cd
     - global routing, before repair
     - -350
     - -357
     - -108
     - 13,641
     - -
     - 26,893
     - 145,913
   * - :doc:`signoff-1`
     - 7e440cd
     - netlist checks on the clock-tree database
     - -
     - -
     - -
     - -
     - -
     - -
     - 145,913
   * - :doc:`place-3`
     - a842c5e
     - detailed placement
     - -203
     - -17.8
     - -
     - -
     - -
     - 25,834
     - 145,714
   * - :doc:`mutants-2`
     - 146986e
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place-4`
     - 146986e
     - detailed placement
     - -215
     - -21.2
     - -
     - -
     - -
     - 25,876
     - 145,714
   * - :doc:`place-5`
     - 146986e
     - detailed placement, global routing without clocks
     - -242
     - -14.9
     - -
     - 1,895
     - -
     - 25,896
     - 145,714
   * - :doc:`four-state-1`
     - 146986e
     - gate simulation of the synthesised netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - 145,714
   * - :doc:`place-6`
     - 146986e
     - detailed placement, global routing without clocks
     - -401
     - -25.4
     - -
     - 7,350
     - -
     - 25,803
     - 145,714
   * - :doc:`route-2`
     - 146986e
     - detailed routing, first pass
     - -335
     - -213
     - -78
     - 23,275
     - 351,796
     - 26,732
     - 145,714
   * - :doc:`place-7`
     - 146986e
     - detailed placement, global routing without clocks
     - -224
     - -17.6
     - -
     - 1,348
     - -
     - 25,697
     - 145,714
   * - :doc:`four-state-2`
     - 28c6c0b
     - gate simulation of the synthesised netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - 145,725
   * - :doc:`route-3`
     - 28c6c0b
     - detailed routing, first pass
     - -270
     - -128
     - -63
     - 2,474
     - 213,920
     - 26,617
     - 145,725
   * - :doc:`place-8`
     - 28c6c0b
     - detailed placement, global routing without clocks
     - -289
     - -89.6
     - -
     - 154,139
     - -
     - 27,043
     - 145,725
   * - :doc:`place-9`
     - abbb90b
     - detailed placement
     - -126
     - -4.2
     - -
     - -
     - -
     - 27,351
     - -
   * - :doc:`mutants-3`
     - abbb90b
     - RTL simulation, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place-10`
     - abbb90b
     - detailed placement with setup repair
     - 0
     - 0
     - -
     - -
     - -
     - 27,827
     - 158,240
   * - :doc:`route-4`
     - 628c6a9
     - detailed routing, first pass; fill, GDS, full sign-off run
     - -942
     - -932
     - -385
     - 26,161
     - 231,932
     - 29,037
     - 158,240
   * - :doc:`place-11`
     - 628c6a9
     - detailed placement, global routing without clocks (one pass)
     - 0
     - 0
     - -
     - 82,753 to 86,824
     - -
     - 27,808 to 27,849
     - 158,240
   * - :doc:`synth-3`
     - 7be1b34
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 22,055
     - 145,320
   * - :doc:`place-12`
     - 7be1b34
     - detailed placement, global routing without clocks (one pass); six trials
     - 0 to -7
     - 0 to -0.01
     - -
     - 43,065 to 95,921
     - -
     - 25,636 to 25,983
     - 145,320
   * - :doc:`route-5`
     - 7be1b34
     - global routing, eight passes; RTL comparison and gate simulation on the clock-tree netlist
     - -449
     - -378
     - -292
     - 14,666
     - -
     - 26,661
     - 145,320
   * - :doc:`place-13`
     - 7be1b34
     - clock trees on the memory columns; global routing without clocks (eight passes)
     - -12
     - -0.02
     - -1.5
     - 5,553
     - -
     - 26,554
     - 145,320
   * - :doc:`route-6`
     - db8a78e
     - global routing, eight passes, on the memory columns; RTL comparison on the clock-tree netlist
     - -823
     - -339
     - -132
     - 8,931
     - -
     - 26,727
     - 146,610
   * - :doc:`place-14`
     - db8a78e
     - global placement, three zone plans; global routing without clocks (eight passes)
     - -
     - -
     - -
     - 171
     - -
     - -
     - 146,610
   * - :doc:`route-7`
     - db8a78e
     - global routing, eight passes, with repair on its parasitics; RTL comparison on the clock-tree netlist
     - -225
     - -5.4
     - -4
     - 1,059
     - -
     - 27,214
     - 146,610
   * - :doc:`four-state-3`
     - db8a78e, then the derate matcher's change
     - synthesis; four-state and shift checks on the synthesised and placed netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route-8`
     - db8a78e
     - global routing, eight passes; stopped in the repair
     - -534
     - -163
     - -137
     - 8,454
     - -
     - 27,668
     - 146,610
   * - :doc:`route-9`
     - 4c466f9
     - global routing, eight passes; stopped before the repair
     - -471
     - -126
     - -31
     - 2,231
     - -
     - 26,915
     - 146,610
   * - :doc:`ir-1`
     - db8a78e
     - placement; static drop of a candidate grid by OpenROAD's analysis
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route-10`
     - 4c466f9
     - global routing, eight passes; stopped before the repair
     - -415
     - -134
     - -40
     - 2,061
     - -
     - 27,019
     - 146,610
   * - :doc:`place-15`
     - d41be39
     - placement without zones (the flow's zones do not fit)
     - -384
     - -596
     - -
     - -
     - -
     - 32,744
     - 219,275
   * - :doc:`ir-2`
     - 4c466f9
     - clock trees; static drop of the flow's grid by OpenROAD's analysis
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place-16`
     - abd73a9
     - placement
     - -267
     - -486
     - -
     - -
     - -
     - 29,676
     - 191,489
   * - :doc:`route-11`
     - 4c466f9
     - detailed routing, two passes; stopped
     - -55
     - -2.7
     - -12
     - 871
     - 59,975 markers
     - 27,350
     - 146,610
   * - :doc:`route-12`
     - 4c466f9
     - global routing; stopped in the hold repair
     - -144
     - -
     - -32
     - 712
     - -
     - -
     - 146,610
   * - :doc:`place-17`
     - 1349405
     - placement
     - +50 (margin 50)
     - 0
     - -
     - -
     - -
     - 30,618
     - 198,978
   * - :doc:`four-state-4`
     - 1349405
     - gate simulation, synthesised netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - 198,978
   * - :doc:`model-resume-1`
     - 1349405
     - schedule model
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`latency-1`
     - 1349405
     - latency table against RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`mutants-4`
     - 9252d9c
     - RTL simulation and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route-13`
     - 1349405
     - global routing; stopped in its repair
     - -333
     - -201
     - +3.7 (after the trees)
     - 117,151
     - -
     - 31,540
     - 198,978
   * - :doc:`bench-3`
     - 50e59b7
     - RTL simulation, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place-18`
     - 50e59b7
     - placement
     - +17.7 (margin 50)
     - 0
     - -
     - -
     - -
     - 26,717
     - 174,856
   * - :doc:`mutants-5`
     - 7a060ab
     - RTL simulation and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route-14`
     - 50e59b7
     - detailed routing: killed at 70% of its first pass (memory); with swap, 2 passes, then stopped
     - -92.5
     - -6.2
     - -7.3
     - 423
     - 47,357 markers after 2 passes
     - 27,886
     - 174,856
   * - :doc:`bench-4`
     - b861330
     - synthesis; RTL simulation, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - 24,498
     - 175,361
   * - :doc:`route-15`
     - b861330
     - global routing (second try); one pass of detailed routing (second try)
     - -30.3
     - -0.11
     - met (margin 0)
     - 533
     - 133,232 markers after 1 pass
     - 28,029
     - 175,361
   * - :doc:`route-16`
     - b861330
     - global routing (third try); four passes of detailed routing; sign-off timing on the routed database
     - -159.1
     - -30.1
     - -8.2 (SS), -8.0 (FF)
     - 533
     - 4,751 markers after 4 passes
     - 28,122
     - 175,361
   * - :doc:`eco-1`
     - b861330
     - ECO stage on route-16 (repair on extracted parasitics, new global and detailed route, via-stack repair); fill and GDS; sign-off of timing, layout, decks and logic
     - -147.9
     - -17.0
     - -114.9 (SS), -111.9 (FF)
     - 799
     - 6 markers after 12 passes, then 0; DRC, LVS and routing checks clean
     - 28,199
     - 175,361
   * - :doc:`bench-5`
     - 7a4d6db
     - synthesis; RTL simulation, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - 24,581
     - 175,423
   * - :doc:`route-17`
     - 7a4d6db
     - global routing with repair (-77.2 ps, TNS -0.24 ns, hold +1.1 ps); detailed routing, via-stack repair, Vt recovery, fill and GDS with no ECO stage; whole sign-off run and own checks on the final database
     - -158.4
     - -23.1
     - +10.2 (SS), -8.2 (FF)
     - 797
     - 0 markers after 14 passes; DRC and LVS checks clean
     - 28,238
     - 175,423
   * - :doc:`eco-2`
     - 7a4d6db
     - ECO stage on route-17 keeping untouched nets' wires (repair to +0.16 ps, hold met; incremental global route -1,308.6 ps); detailed routing clean, via-stack repair; stopped before Vt recovery
     - -1,507.7
     - -477.4
     - -
     - -
     - 0 markers after 11 passes
     - 28,299
     - 175,423
   * - :doc:`eco-3`
     - 7a4d6db
     - ECO stage on route-17: setup repair by sizing, Vt and pin swaps to +10.0 ps on the extraction, 52 hold buffers, no electrical repair, registers kept; detailed routing clean, via-stack repair, Vt recovery, fill and GDS; whole sign-off run and own checks on the final database
     - -47.4
     - -0.23
     - +14.9 (SS), +2.8 (FF)
     - -
     - 0 markers after 9 passes; DRC and LVS checks clean
     - 28,247
     - 175,423
   * - :doc:`route-18`
     - 7a4d6db
     - the estimates' wire capacitance raised by 16% to the extraction's; global placement to global routing with repair (-60.8 ps, TNS -0.42 ns, hold -0.7 ps on that estimate); not detail-routed
     - -
     - -
     - -
     - 927
     - -
     - 28,653
     - 175,423
   * - :doc:`place-19`
     - 7a4d6db
     - timing-driven global placement only (finished in 1 h 43 min on 4 threads)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`eco-4`
     - 7a4d6db
     - second pass of the ECO stage on eco-3's route: repair by sizing and pin swaps to +10.0 ps on the extraction, 1 hold buffer; detailed routing clean, via-stack repair, Vt recovery, fill and GDS; whole sign-off run and own checks on the final database
     - -38.0
     - -0.10
     - +14.9 (SS), +3.1 (FF)
     - -
     - 0 markers after 8 passes; DRC and LVS checks clean
     - 28,247
     - 175,423
   * - :doc:`eco-5`
     - 7a4d6db
     - scratch third pass on eco-4's route (before Vt recovery) with a buffer halfway on four long single-load crossbar nets, then detailed routing and extraction; no Vt recovery, hold check or sign-off
     - -12.4
     - -0.08
     - -
     - -
     - 0 markers after 6 passes
     - -
     - 175,423
