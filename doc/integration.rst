Saurimo-PDEC integration
========================

Saurimo-PDEC is delivered as one flat ASAP7 hard macro of 277.18 x 172.80 um. The LLR
input enters on the west edge and results leave on the east edge, both on ``dclk``. The
register port sits on the north edge on ``cfg_clk``, and ``dclk``, its reset and the scan
pins are on the south edge. Signals inside the macro route on M1 to M7, and its power grid
runs up to M8 and M9, where the supply pins are. Ports, registers and the behaviour at the
pins are specified in :doc:`interface`, and the design in :doc:`spec`.

The current floorplan has the memories in two columns on the west and east core edges. The
layout of the current RTL, run route-17 with two passes of the ECO stage (run eco-4), is
routed with no marker and has run the whole sign-off. It passes the sign-off's DRC (on a
sample of 101 of the die's 504 windows), LVS, grid and placement checks. It misses setup by
38.0 ps at SS on 8 endpoints inside the block (met at TT and FF), meets hold at every
corner, and 6,418 pins are over the slew limit at SS. Every figure below names the run it comes from, and a
figure that no run has measured is marked as such. Run route-4 ran on an older RTL and
floorplan (memories in rows, core 284.09 x 174.96 um), so its figures are not those of the
current layout.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/flow/views``, one
OpenROAD session for each corner and each mode. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pdec.gds``
     - layout, a copy of the flow's final GDS. The ten SRAMs (``fakeregfile_128x64``,
       ``fakeregfile_64x64``) have no layout in the kit and are empty cells, which the
       integrator fills with the memories' layout or replaces.
   * - ``pdec.lef``
     - abstract: pins on their edges and layers, supply pins, obstructions
   * - ``pdec.v``, ``pdec_pg.v``
     - final netlist, without and with supply pins, fill and tap cells left out
   * - ``pdec_SS.lib``, ``pdec_TT.lib``, ``pdec_FF.lib``
     - timing model of the functional mode, one corner each
   * - ``pdec_SS.spef``, ``pdec_TT.spef``, ``pdec_FF.spef``
     - parasitics extracted with the kit's extraction rules
   * - ``pdec_func.sdc``, ``pdec_shift.sdc``
     - constraints of each mode, for the netlist and SPEF of the block

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. Each Liberty model is written in a session that has only its own corner
loaded, because with several corners loaded the fast model takes the slow clock-to-output
delays, which hides hold misses at the level above. The models are written from the
functional constraints without ``set_driving_cell`` and ``set_load``. Otherwise a model
would count the clock port's driver into every arc, and would keep the block's assumed
output load of 10 fF inside its clock-to-output arcs, on top of the load that the level
above gives.

The SDC files read alone, without the support script that the project's constraints source. Port
delays there count from the clock pin of one register, given as ``-reference_pin``, the
register whose clock arrives nearest the mean arrival of all registers of that clock at SS.

The Liberty models carry nominal delays. ``write_timing_model`` leaves out the block's
5% derates, and each output arc has one clock-to-output delay, that of the slowest path,
for setup and hold alike. A model is therefore optimistic by the derate on the block's own
clock and data delays, and for hold at the outputs by the spread between the fastest and
slowest path to each pin. The models serve for planning and early timing of the level
above. For sign-off the ports are timed flat, with ``pdec.v``, the SPEF and the SDC of the
block.

``make views-readback`` checks the views as an integrator would use them. A wrapper that
instantiates the macro is read with the LEF and each corner's Liberty, every port gets the
block's own arrival or required time as its constraint, and the wrapper's slack is
compared with the block's flat slack, port by port. It fails where a model shows more than
5 ps more slack than the block, since that hides a miss. The same target reads each mode's
SDC alone with the netlist and the slow corner's SPEF, and the worst slack must equal the
block's within 1 ps. ``make views-readback-fails`` must see the fast model rejected
against the slow figures. On the final database of run route-17 the LEF shows the pins
on their edges and layers and both supply nets on M9, and each mode's SDC alone gives the
block's own worst slacks. The Liberty models fail the comparison: they show up to 90.0 ps
more slack than the block at SS (62.9 ps at TT, 48.8 ps at FF). ``write_timing_model`` leaves out the 5% derates and gives
each output arc one clock-to-output delay, so the flat timing remains the reference.

Outline and pins
----------------

The die is 277.18 x 172.80 um (47,897 um²), with a core of 272.86 x 168.48 um that
leaves 2.16 um between the core and the die edge on every side. Every signal pin is a
0.024 x 0.084 um shape at the die edge. The pin placer puts each group next to the logic
that it serves, within the region below, so the exact positions are read from the LEF of
the final database.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - region
     - pins
   * - ``llr_*``
     - west
     - M4
     - whole edge
     - 163
   * - ``res_*``
     - east
     - M4
     - whole edge
     - 162
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - M5
     - east quarter (x from 207.9 um)
     - 85
   * - ``dclk``, ``dclk_rst_n``, ``scan_*``, ``test_mode``
     - south
     - M5
     - middle fifth (x 110.9 to 166.3 um)
     - 36

The supply pins are the M9 straps of the block grid, 1.6 um wide and 168.5 um long,
running north to south between y = 2.151 and 170.649 um. VSS straps start at x = 3.36 um
and VDD straps at x = 6.56 um, each net every 10.8 um, so that VDD and VSS alternate. M8
straps of the same width and pitch cross them below. Both nets are single
grids that reach every standard cell and SRAM.

Keep-out and halo
-----------------

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over the whole
outline. The level above therefore routes no wire across the macro, and nets that pass it
go around. The block needs no placement halo of its own, because its outline already
holds the 2.16 um ring without cells between core and die edge. The pins are reached from
outside the outline on M4 (west and east) and M5 (north and south) at a pitch of
0.096 um, so the level above must keep its own straps on those layers clear of the pin
groups. No top level has been built with the macro yet, so the connection of a top grid to
the M9 supply pins has not been tried.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - mode ``func``
     - mode ``shift``
     - uncertainty (setup, hold)
   * - ``dclk``
     - south, M5
     - 1,017.2 ps (983.04 MHz)
     - 10 ns
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - north, M5
     - 10 ns, asynchronous to ``dclk``
     - 10 ns
     - 30 ps, 8 ps

The two clocks are asynchronous. Every crossing between them is inside the block and is
bounded to one ``dclk`` period in the constraints, so the level above needs no relation
between them. The ``dclk`` pin drives a single buffer beside it. Each SRAM's clock pins
hang on a buffer of their own, a sink of the ungated part of the tree.

The Liberty arcs count from the macro's clock pins, with the block's insertion delay
inside them. The port budgets count from the reference pin of the delivered SDC (see
Hand-off views). The level above must deliver the clock to its own registers at the ports
with that pin's arrival at each corner as latency, and reads it from the delivered
database. ``make views`` prints, for each clock and corner, the mean register arrival and
the register nearest it with its early and late arrival (lines
``handoff: dclk mean register clock arrival``). On the final database of run eco-4 the
mean ``dclk`` register arrival is 391.9 ps at SS, 298.0 ps at TT and 245.2 ps at FF, and
the ``cfg_clk`` one 97.1, 75.9 and 63.4 ps. On the extracted parasitics of that database
the ``dclk`` flops arrive from 365 to 496 ps at SS and the SRAM clock pins from 406 to 463
ps (``make check-clocks``); the ECO stage kept every clock net's wires.

The clock arrivals at the registers on port paths may differ from their mean by at most
50.9 ps (5% of the period) at each corner. Run eco-4 measured 52.4 ps at SS (28 of 341
port registers over) and met it at TT and FF, as runs route-17 and eco-3 before it, so the
limit is open.

Resets
------

Each clock domain has its own active-low reset pin, ``dclk_rst_n`` (south edge) and
``cfg_rst_n`` (north edge). Each pin is asserted asynchronously and released through a
two-flop synchroniser on its own clock. A pin must stay low for at least 16 cycles of its
clock, with the clock running, so that the reset reaches every flop, those behind clock
gates included. The domain is in reset from the first or second edge of its clock after
the pin falls until the second or third edge after it rises.

Either domain can be reset alone. A ``dclk`` reset drops queued and running candidates and
unsent results, clears the counters, and holds ``llr_ready`` and ``res_valid`` at 0,
while the register port keeps working and CLEAR waits for the release. A ``cfg_clk``
reset returns the registers to their reset values and holds ``reg_ack`` at 0, while
decoding goes on and results keep leaving. The outcome at each port is tabulated in
:doc:`interface`, section Resets. The pin-to-synchroniser delay is bounded to one
``dclk`` period in mode ``func`` and has no hold check. With ``test_mode`` at 1 the
synchronised resets follow the pins directly.

Port budgets
------------

The delay outside the block is the customer's, and the rest of the period less the 30 ps
setup uncertainty is the block's. The minimum delay outside is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
     - measured
   * - ``llr_*`` inputs, ``llr_ready``
     - ``dclk``
     - 410
     - 577
     - inputs: setup +69.1 ps at SS (``llr_desc[3]``), +354.2 ps at FF; hold +74.9 ps at
       SS, +8.8 ps at FF (``llr_desc[48]``). ``llr_ready``: setup +246.0 ps at SS,
       +400.4 ps at FF; hold +284.0 ps at SS, +144.7 ps at FF
   * - ``res_*`` outputs, ``res_ready``
     - ``dclk``
     - 460
     - 527
     - outputs: setup +233.5 ps at SS (``res_data[148]``), +383.6 ps at FF; hold +79.2 ps
       at SS, +34.1 ps at FF (``res_data[25]``). ``res_ready``: setup +15.6 ps at SS (the
       enable of the result register's clock gate), +257.3 ps at FF; its hold is not
       reported by port (see below)
   * - ``reg_*``
     - ``cfg_clk``
     - 4,000
     - 5,970
     - inputs: setup +5,799.3 ps at SS, +5,889.2 ps at FF; hold +27.6 ps at SS, +8.9 ps at
       FF. ``reg_rdata``: setup +5,654.8 ps at SS, +5,823.1 ps at FF; hold +144.1 ps at SS,
       +72.2 ps at FF
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 500 (chain 15: 5,000)
     - 487 (chain 15: 4,970)
     - ``scan_in``: setup +214.1 ps at SS, +317.4 ps at FF; hold +29.6 ps at SS, +8.9 ps
       at FF. ``scan_out``: setup +219.6 ps at SS, +335.1 ps at FF; hold +110.3 ps at SS,
       +49.2 ps at FF

The column "measured" gives the worst slack of each port group in run eco-4, read from the
sign-off command's timing reports of mode ``func`` at SS and FF, which list the worst path of
each endpoint. An output port is its own endpoint, and every input but ``res_ready`` drives
only flops that no other path reaches, so these figures are each group's worst. Mode
``shift`` gives the same hold figures, and over 7.4 ns of setup slack on every port.
``res_ready`` reaches six registers and the clock gate of the result register, which other
paths reach too: its setup figure is the worst endpoint at which it is the worst path, and at
none of them is it the worst hold path, so its hold is not reported.

Every other input bit goes straight into a flop and every output is a flop output.
``res_ready`` reaches the load enable of the result register through one gate level, and in
run eco-4 meets its 527 ps with 15.6 ps to spare at SS (run route-17, before the ECO stage,
missed by 3.5 ps). In mode ``shift`` every port has 2 ns outside, and the
functional ports are held by the tester.

Latency table
-------------

For every N, K and resume point a result leaves a fixed number of ``dclk`` cycles after
the candidate's last LLR beat, whatever the LLRs and whichever paths survive, as long as
the decoder was idle and ``res_ready`` stays high. Firmware schedules against these
numbers, which :doc:`latency_table` lists by N, mode and E, together with the worst
descriptor of each kind. A candidate that arrives while the decoder is busy with a valid
candidate waits for it and starts ``K_IN + 1`` cycles after the edge at which that
candidate's last result appears on ``res_data``, and the table gives the decoder cycles of
each candidate for that case. Candidates of the worst kind (E = 864, A1 = 130, A2 = 140)
sent back to back give their results every 1,914 cycles, the table's 1,871 decoder cycles
and 43 more (run bench-5). With
``res_ready`` held low the results are kept but the latencies no longer hold. The error
results of an invalid candidate leave 43 and 44 cycles after its last beat, and those of
an interrupted one as many cycles after the ``llr_sop`` beat that interrupts it, when no
other result is due. Otherwise they follow the results that are due, in order.

The bound of 1,300 cycles for a full decode at N = 512 is met: the table gives at most
1,114 cycles with the checkpoint stall, and the testbench measured the same (run bench-2).
The slot goal is met too: 144 candidates at two sizes take 232,848 of the 491,520 cycles of
a 0.5 ms slot (run bench-2).

Power
-----

The testbench's sustained workload, run on the final netlist of run route-4 with its
parasitics at the typical corner, gave 141.9 mW for the macro. That figure includes the
5 mW that the specification assumes in each of the ten SRAMs, 50 mW in all, on top of
what their typical views give. Standard-cell leakage at TT (0.7 V, 25 C) was 653.4 uW on the routed
database of run route-4, before any Vt recovery, and the SRAMs' typical views add
1,289 uW. On the routed database of run eco-4 the cells leak 613.6 uW before the Vt
recovery stage and 338.2 uW after it, and the sign-off's power check read 131.7 mW for the
macro on the same workload (run eco-3: 613.4 and 338.3 uW, 131.7 mW; run route-17: 609.9
and 344.5 uW, 131.71 mW); run eco-1 (RTL
before), whose recovery also took the clone's copy cones, read 615.9 and 209.7 uW and
132.4 mW. These databases miss timing, so these figures are estimates for the closed
design.

IR drop
-------

Static IR drop within the block is limited to 2% of the supply per rail (14 mV at
0.7 V), fed at the block's M9 supply pins, with 5 mW in each SRAM. The sign-off's static
analysis of the routed database reads 0.96% on VDD and 1.13% on VSS (6.7 and 7.9 mV, runs
eco-1, route-17, eco-3 and eco-4), on the workload's power at the signed-off period. Drops of the levels add, so the
grid of the level above, from its bumps to the block's M9 pins, may drop at most the
chip's own budget less the block's 2%. The measured drop leaves it 1.04% on VDD and 0.87%
on VSS more, if the block is held to its figures rather than to its limit. The database of
that figure still misses timing, so a closed database is to be measured again.

Figures on typical-only SRAM views
----------------------------------

The SRAM macros have typical views only. Their delays are derated by 10% each way at every
corner in place of slow and fast views, so every timing figure on a path into or out of
an SRAM, and the SRAM clock insertion delays, are estimates at SS and FF. The 1,289 uW of
SRAM leakage comes from their typical views, and the 5 mW of each SRAM in the power and
IR-drop figures is an assumption, not a figure of any view. The port arcs of the hand-off
Liberty begin and end at flops and do not pass through an SRAM, but the sign-off of the
block behind them rests on these estimates.

Not measured yet
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - status
   * - setup and hold at SS and FF in both modes
     - no timing-clean routed database; after two passes of the ECO stage, setup -38.0 ps
       at SS on 8 endpoints (met at TT and FF) and hold met at every corner (run eco-4)
   * - hand-off views and their read-back
     - written from a routed database that misses timing (run eco-4); the Liberty
       models read up to 90.0 ps optimistic at SS
   * - clock insertion delay and port-register spread of the current floorplan
     - measured only on a database that misses timing (run eco-4, see Clocks)
   * - leakage after Vt recovery
     - measured on a database that misses timing: 338.2 uW in cells at TT, against 613.6 uW
       before it (run eco-4)
   * - IR drop within the block
     - 0.96% on VDD and 1.13% on VSS in the sign-off's static analysis at 5 mW per SRAM
       (runs eco-1, route-17, eco-3 and eco-4), leaving 1.04% and 0.87% of the 2% for the level
       above
