# Saurimo-PDEC

Saurimo-PDEC is the PDCCH polar list decoder of a 5G NR handset modem. It takes one
candidate at a time as a descriptor and its channel LLRs, undoes rate matching, decodes it
with a list of eight paths at the larger of two payload sizes, resumes from a checkpoint at
the smaller size, checks the CRC with the RNTI, and returns one result for each size. It is
one flat ASAP7 macro with ten SRAMs, clocked at 983.04 MHz. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

![routed design, units by colour](runs/route_units.png)

The picture shows the cells of the final database of run eco-4, each unit in its own
colour: the stage memories, channel buffer and checkpoint memory stand in two columns on the
west and east core edges, the front end in the south-west, the path units, metric sorter
and read crossbar in the west half, and the partial-sum array (north-east) and the
information-bit store with the CRC check (south-east) in placement zones of lower fill.
The same database with its wires is in [runs/route.png](runs/route.png), and its
globally routed database by unit in [runs/place_units.png](runs/place_units.png).

## Status

The design is not signed off. The RTL of commit 7a4d6db decodes with rate-1 and SPC nodes
special up to 32, overlapped F and G steps and node types looked up ahead, carries the
pipeline registers that its clock needs, and keeps the partial sums in one shared array per
path (8 x 263 flops with the contents of the requirements' 8 x 511, design review row 29,
for the requirements' authors to accept). It chooses the result's path by its metric,
forms no information sets for invalid candidates, and passes its testbench bit-exactly
against the reference model, with coverage and mutants (run bench-5). It meets the
full-decode, latency and slot goals and misses the resumed-decode goal (741 cycles against
660, run bench-2). It synthesises to 175,423 logic cells and starts at 56.2% of the
outline fixed at the freeze (core 272.86 x 168.48 um, die 277.18 x 172.80 um, 47,897 um2)
against the specification's 54%.

The layout of this RTL is run route-17 with two passes of the ECO stage on it (run eco-4).
Route-17's clock tree has a root buffer at the dclk pin, and its SRAM clock buffers hang
from the tree nets that bring them nearest the flops' mean arrival; its detailed route
ended with no marker after 14 passes (3 h 20 min on 14 threads) and read -158.4 ps at SS on
its extraction. Each pass of the ECO stage repairs setup on the route's extraction by
sizing, Vt and pin swaps alone, with the registers, clock gates and macros kept, and hold
with buffers, then routes the repaired nets again: the first pass (run eco-3) resized 699
cells and added 52 hold buffers and its route read -47.4 ps, the second resized 15 cells
and swapped pins on 13, and its route ended with no marker after 8 passes (1 h 8 min). The
final database, after via-stack repair, Vt recovery and fill, has run the whole sign-off
command (`signoff run signoff/pdec.toml -j 12 --record`) and the project's own checks. DRC
(on the deck's sample of 101 of the die's 504 windows), LVS, routing, grid, IR, power,
placement, macros, the SDC and constraint checks, the logic checks other than the RTL
comparison, and the own clock, scan, four-state, Vt and latency checks pass. The
sign-off's clock item misses on port-register skew (52.4 ps against 50.9 at SS) and on
clock slew at TT (162.7 ps against 60 on 43 path-unit clock pins). Two own checks miss as
well: the Liberty views read up to 90.0 ps more slack at the ports than the block's own
timing at SS (62.9 ps at TT, 48.9 ps at FF) against at most 5 ps, and the 4 um pin-side
strips of the channel buffer and of stage memory 5 are 60% and 64% full against at most
60%. Hold is met at every corner in both modes. Setup at SS misses by 38.0 ps on 8 of
34,206 endpoints (TNS -0.10 ns): four of the read crossbar's path words, each behind an
OR5x2 that drives one gate 78 to 92 um away, one LLR lane of path unit 2 and three bits of
path unit 7's flip mask; it is met at TT and FF and in mode shift. Each pass's repair ends
at +10.0 ps on timing that leaves out the extracted wire of the nets that it touches, so
its route reads less. 6,418 pins are over the slew limit at SS: the ECO stage repairs no
slew, since the incremental route of run eco-2 took its buffers' nets round the congestion
and read -1,507.7 ps. Vt recovery took SLVT from 29.6% to 13.1% and RVT from 53.3% to
67.2%, and standard-cell leakage at TT from 613.6 to 338.2 uW, with the clone's copy cones
kept at their Vt, on a database that misses setup by 38.0 ps. The RTL comparison still
fails on register arrays that synthesis renames, while the bench passes on both netlists.
The ECO stage now also puts a buffer halfway along each single-load net of over 50 um on
the failing paths. Tried as a third pass on eco-4's route (run eco-5, outside make), it
took the four crossbar words from -38.3 ps to met and the route read -12.4 ps at SS, now on
nine of path unit 7's flip-mask bits; that database has had no Vt recovery, hold check or
sign-off. No run has yet made the layout that make now builds.

The flow's estimates use the kit's wire capacitance, which is 16% below what the extraction
of route-17 gives its wires. A scratch copy of the flow with the estimates' capacitance
raised by 16% (run route-18, global routing only) reads -60.8 ps and 300 slew pins at the
end of global routing, where route-17's global route reads -158.5 ps and 2,881 on the same
estimate. It is not in the flow yet: every stage from global placement would run again,
and the second ECO pass on this layout comes first.

Every open item stands in [signoff/pending](signoff/pending) with its figure, and the runs
are recorded in [runs/runs.rst](runs/runs.rst). No row there is now a fault of a tool:
OpenROAD's timing-driven global placement, listed as one before, finished on 4 threads in
1 h 43 min (run place-19), and its row now says that the flow does not use it yet.

| target | limit | measured | run |
|---|---|---|---|
| full decode, N = 512, K = 164 (cycles) | 1,100 | 988 | bench-2 |
| resumed decode, worst pairing (cycles) | 660 | 741 | bench-2 |
| last LLR to first result, N = 512 (cycles) | 1,300 | 1,114 | bench-2 |
| 144 candidate pairs (cycles) | 491,520 | 232,848 | bench-2 |
| setup at SS, 983.04 MHz, 5% OCV | WNS 0 | -38.0 ps routed after two passes of the ECO stage (8 endpoints, TNS -0.10 ns), met at TT and FF; after one pass -47.4 ps (15 endpoints, eco-3), route-17 before it -158.4 ps (770 endpoints) | eco-4 |
| hold at SS and FF | met | met at SS, TT and FF, routed | eco-4 |
| global-route overflow (with clocks) | 0 | 797 | route-17 |
| router markers, DRC, LVS | 0, stock classes, clean | 0 markers after 8 passes of the second ECO pass's route (first pass: 9, route-17: 14); DRC and LVS checks clean | eco-4 |
| synthesised logic cells | 150,000 (x1.5) | 175,423 | bench-5 |
| starting utilisation of the fixed outline | 54% | 56.2% | route-17 |
| die area | at most 47,900 um2 | 47,897 um2 | route-7 |
| Vt mix (SLVT, RVT share of cells) | at most 32%, at least 35% | 13.1%, 67.2% after Vt recovery (29.6%, 53.3% before), on a database that misses setup by 38.0 ps | eco-4 |
| standard-cell leakage at TT | reported | 613.6 uW before and 338.2 uW after Vt recovery (SRAMs 1,289 uW, typical-only views, an estimate) | eco-4 |
| static IR drop per rail | 2% | 0.96% on VDD, 1.13% on VSS, sign-off IR check on the routed database | eco-4 |
| testbench, bit-exact against the model | pass | 12 of 12 runs (16 items) | bench-5 |
| four-state outputs after reset | none unknown | 0 unknown bits on the synthesised netlist | bench-5 |
| mutants caught (all, control) | 85%, 70% | 27 of 30, 20 of 20 | bench-5 |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants` beside
synthesis and global placement, then `signoff run --early` on the global placement and the
floorplan check with its own failing case. The landing check of commit 639c03d, on a clean
clone, took 17 minutes (1,041 s) against an aim of 20. Clean clones on a machine that was
also running the flow or the sign-off took 26 to 33 minutes (synthesis about 10, the
mutants about 7 beside it), among them 27 minutes (1,613 s) beside the sign-off run of run
eco-3, on a clone with run route-18's change to the wire capacitance in it. A clean clone
of commit ef95683, with nothing else running, took 23 minutes (1,361 s), and the landing
check of commit 8ac5f01 took 22 minutes (1,292 s). A clean clone of commit ba6715a took 23
minutes (1,374 s) beside the ECO stage's repair. The floorplan check reports a miss that
signoff/pending lists under `floorplan/NAME` as open, so that work can land with it listed.

The flow's stages are make targets, each writing a database under `build/flow`: `synth`,
`floorplan`, `pdn`, `global-place`, `place`, `cts`, `grt` (global routing with repair),
`route` (detailed routing), `eco` (a buffer halfway along each long single-load net on
the failing paths, setup repair by sizing and hold repair on the routed database's
extracted parasitics, then a new global and detailed route of the repaired nets,
which the stage refuses when setup on its global-routing parasitics is worse than before
the repair, and the removal of grid via stacks at the router's last markers; the stage
runs twice, the second pass on the first pass's route in `build/flow/eco_pass2`, or once
with `ECO_PASSES=1`, the setting of run eco-3; runs eco-3 and eco-4 were made before
the stage buffered long nets, by the flow of commit ba6715a; with `ROUTED=7_route` the via-stack repair
takes the first route and the ECO stage is left out),
`final` (fill) and `gds`; `vt` (Vt recovery,
between the ECO and fill) and `views` (GDS, LEF, Liberty and SPEF for each corner,
netlists, SDC for each mode) work on the routed and final databases. Detailed routing needs about 70 to 90 GB of memory and
swap space together, so on a 48 GB machine a swap file must be added first (for example
`fallocate -l 64G /var/cache/swapfile; mkswap` and `swapon` on it, as root). A stage reruns when the content of its scripts or inputs changes.
`make signoff` builds the GDS from a clean checkout, runs `signoff run signoff/pdec.toml`
(every check, both modes, slow and fast corners) and then the project's own checks:

| target | what it checks | failing case |
|---|---|---|
| `check-floorplan` | outline (its utilisation judged on the global placement and only printed on the final database), keep-outs, pin sides, macro orientation, scan chains, routing layers | `check-floorplan-fails` |
| `check-scan` | a pattern shifted through every chain of the final netlist (Icarus) | `check-scan-fails` |
| `check-four-state` | no output unknown after reset, four-state (Icarus) | `check-four-state-fails` |
| `check-vt` | Vt mix (SLVT at most 32%, RVT at least 35%) and standard-cell leakage at TT, by unit | `check-vt-fails` |
| `check-clocks` | insertion delay, and each SRAM on a clock buffer of its own balanced with the flops | `check-clocks-fails` |
| `check-latency` | the latency table against the bench's measured cycles | `check-latency-fails` |
| `views-readback` | the macro's LEF and Liberty on a wrapper against the block's own port timing, and each mode's SDC read alone | `views-readback-fails` |

Of the latency table's 13 worst-case figures, 4 are simulated by the bench and equal their
rows, and 9 are not run or not visible at the ports; all 90 decoded candidates of the bench
lie inside their rows (run latency-1).

Clock slew at TT, skew at the port registers and utilisation are measured by the sign-off
command and not again here. Other targets: `make picture-units` (the placed picture with
its units and the wire by unit), `make picture` and `make picture-routed`, `make
congestion` (global routing without clocks), `make guide-detour` (nets whose global-routing
guides are over three times their pins' half perimeter, a report), and `make model` (tables, vectors and the
latency table; a Python 3 environment with numpy, and py3gpp for the table generator).

## Tools

The project needs these tools of the machine: `signoff` (the sign-off command, which judges
every check), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus
Verilog (the gate-level own checks; CI installs the distribution's package when it is
missing), KLayout (Python module, for the pictures and the GDS) and Python 3 with numpy.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; nr_tables_pkg.sv is generated by model/gen_tables.py |
| models/ | behavioural models of the two SRAM macros |
| tb/ | top-level testbench; tb/unit/ holds unit benches of the front end and the decoder core |
| model/ | Python reference model, cycle schedule, vector generator |
| tests/cases/ | vectors written by the model and by tests/cases/large_penalty.py, and the own checks' failing cases |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS synthesis settings and the Tcl stages from floorplan to the final database and the views |
| checks/ | the project's own checks and their benches |
| signoff/ | sign-off configuration, the locked limits, the pending list |
| doc/ | specification, interface, integration notes, design review, latency table |
| runs/ | table of runs, run records, layout pictures |
