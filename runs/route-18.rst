route-18: the estimates' wire capacitance raised to the extraction's, to global routing
=======================================================================================

The RTL of commit 7a4d6db, placed and routed globally by a scratch copy of the flow (a
working tree of commit 95c7209 with a build folder of its own) with one change: the wire RC
that every stage's estimates use has the kit's signal-wire capacitance raised by 16%, in
``flow/views.tcl`` (below). Synthesis, floorplan and grid are run route-17's (their inputs
are the same); global placement, placement, clock tree and global routing ran again on 8
threads (``make build/flow/6_grt.odb``). Not detail-routed. The change is not in the flow:
adopting it reruns every stage from global placement, and the second ECO pass on the
layout of record (runs route-17 and eco-3) comes first.

Why
---

Run route-17's global-routing stage ended at -77.2 ps on its parasitics, and its route read
-158.4 ps on the extraction, with 6,473 pins over the slew limit at SS against 148 at
global routing. Against the extraction of route-17's routed database (``7_route.spef``,
OpenRCX with the kit's rules, as the sign-off command extracts), the global-routing estimate
of the same netlist (``estimate_parasitics -global_routing -spef_file`` on ``6_grt.odb``)
gives, net by net over the 99,966 nets whose names the two files share:

.. code-block:: text

   wire capacitance, extraction / estimate: 1.161 in all, median 1.166,
                                            5% to 95% of nets 0.81 to 1.37
   wire resistance,  extraction / estimate: 0.95 in all, median 0.81

The estimate takes the kit's per-layer capacitance, which is 16% below the extraction's;
the resistance is about right. With each layer's capacitance raised by 16% the same global
route reads what the extraction read:

.. code-block:: text

   kit values:        wns max -77.22,   tns max -235.32
   capacitance x1.16: wns max -158.47,  tns max -18412.77, 2,881 pins over the slew limit
   extraction:        -158.4 ps, TNS -23.1 ns, 6,473 pins over the slew limit (sign-off, SS)

So the repairs at placement, after the clock tree and at global routing worked on loads 16%
lighter than the route gave them. The scratch copy's ``flow/views.tcl`` reads the kit's RC
file in place of only sourcing it, and sets each routing layer's capacitance, and the
signal-wire capacitance of the placement estimate, 16% higher; it stops if the file does
not give M2 to M7 and the signal wire, as it did on a copy of the file without its M4 line
(``views: the kit's wire RC file gave M2 M3 M5 M6 M7 signal, not M2 to M7 and the signal
wire``):

.. code-block:: tcl

   source $platform/setRC.tcl
   set wire_cap_scale 1.16
   set rc_file [open $platform/setRC.tcl]
   set scaled {}
   foreach line [split [read $rc_file] "\n"] {
     if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $line -> layer resistance capacitance]} {
       set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
       lappend scaled $layer
     } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $line -> resistance capacitance]} {
       set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
       lappend scaled signal
     }
   }
   close $rc_file
   if {[lsort $scaled] ne {M2 M3 M4 M5 M6 M7 signal}} {
     error "views: the kit's wire RC file gave [lsort $scaled], not M2 to M7 and the signal wire"
   }

A clean clone with this change passed CI (``.ci/run``) in 1,613 s beside the sign-off run of
run eco-3.

Result at each stage
--------------------

On each stage's own estimate (route-17 on the kit's capacitance, route-18 on the raised one):

.. list-table::
   :header-rows: 1

   * - stage
     - route-17
     - route-18
   * - placement: electrical repair
     - 4,033 buffers on 1,875 nets
     - 4,954 buffers on 2,398 nets
   * - placement: after setup repair
     - met, 27,051 um2
     - met, 27,333 um2
   * - clock tree: before repair, setup / hold
     - -80.0 / -79.1 ps
     - -142.8 / -80.2 ps
   * - clock tree: after repair
     - met / -2.2 ps, 27,786 um2
     - met / +2.1 ps, 28,092 um2
   * - global routing: first route, setup
     - -302.1 ps
     - -364.1 ps
   * - global routing: overflow of the first route
     - 797
     - 927
   * - global routing: after repair, setup / TNS / hold
     - -77.2 ps / -0.24 ns / +1.1 ps (on the raised capacitance: -158.5 ps / -18.4 ns)
     - -60.8 ps / -0.42 ns / -0.7 ps
   * - global routing: pins over the slew limit after repair
     - 148 (on the raised capacitance: 2,881)
     - 300
   * - area after global routing
     - 28,238 um2
     - 28,653 um2
   * - nets with guides over 3 x their half perimeter + 20 um (``make guide-detour``)
     - 312
     - 384

On the same estimate, the global route of this run is about 98 ps better in setup than run
route-17's and has about a tenth of its slew misses, for 415 um2 more cells, 130 more
overflow and 72 more detoured nets. Whether the route keeps this is known only from its
detailed route and extraction, which this run has not had: detailed routing takes about
3 h 20 min here, and the routing time went to run eco-3.
