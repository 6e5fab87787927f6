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

![placed design, units by colour](runs/place_units.png)

The picture is the placed design of run route-15, each unit in its own colour: the stage
memories, channel buffer and checkpoint memory stand in two columns on the west and east
core edges, the front end in the south-west, the path units, metric sorter and read
crossbar in the west half, and the partial-sum array (north-east) and the
information-bit store with the CRC check (south-east) in placement zones of lower fill.
The cells of the routed database of run route-16 (4,751 router markers left), by unit and
without wires, are in [runs/route_units.png](runs/route_units.png). The last routed
picture with wires is of run route-4 (memories in rows), in [runs/route.png](runs/route.png).

## Status

The design is not signed off, and no routed database of the current RTL exists. The RTL
of commit b861330 decodes with rate-1 and SPC nodes special up to 32, overlapped F and G
steps and node types looked up ahead, carries the pipeline registers that its clock needs,
and keeps the partial sums in one shared array per path (8 x 263 flops with the contents
of the requirements' 8 x 511, design review row 29, for the requirements' authors to
accept). Its CRC check registers the read window a cycle ahead, with no change of cycles
(run bench-4). It passes its testbench bit-exactly against the reference model, with
coverage and mutants (run bench-4), meets the full-decode, latency and slot goals, and
misses the resumed-decode goal (741 cycles against 660, run bench-2). It synthesises to
175,361 logic cells, starts at 56.0% of the outline fixed at the freeze (core 272.86 x
168.48 um, die 277.18 x 172.80 um, 47,897 um2) against the specification's 54%, and meets
setup at placement (run route-15).

Global routing with clocks ends at 533 overflow, and after its repairs setup is -21.2 ps on
its parasitics (run route-16). Four detailed-routing passes on 14 threads take two hours and
leave 4,751 router markers (134,104, 50,844, 51,015, 4,751), with a peak of 47.7 GB of
memory and 19 GB of swap space, so a machine with less than about 70 GB of both needs a
swap file first. No route has yet ended without markers. On the database of the fourth
pass the sign-off reads setup -159.1 ps at SS (923 endpoints, met at TT and FF), hold
-8.2 ps at SS and -8.0 ps at FF on scan inputs, 6,277 pins over the slew limit at SS, and a
Vt mix of 29.9% SLVT and 53.2% RVT (run route-16). The ECO stage, which is to repair these
on the extracted parasitics, has not run yet. A route can go on from the database of an
earlier, shorter one (``ROUTE_FROM`` and ``ROUTE_PASSES`` of ``flow/detail_route.tcl``), with
the scan-enable nets routed again. DRC, LVS, the sign-off IR check and the views have not
been measured on this floorplan. Their last sign-off figures come from run route-4, on an
older RTL and the rows of memories that the columns replaced. OpenROAD's analysis of the
grid reads 0.96% / 1.13% static drop on a clock-tree database (run ir-2).

Every open item stands in [signoff/pending](signoff/pending) with its figure, and the runs
are recorded in [runs/runs.rst](runs/runs.rst). One row there is a fault of a tool:
OpenROAD's timing-driven global placement does not finish at this size.

| target | limit | measured | run |
|---|---|---|---|
| full decode, N = 512, K = 164 (cycles) | 1,100 | 988 | bench-2 |
| resumed decode, worst pairing (cycles) | 660 | 741 | bench-2 |
| last LLR to first result, N = 512 (cycles) | 1,300 | 1,114 | bench-2 |
| 144 candidate pairs (cycles) | 491,520 | 232,848 | bench-2 |
| setup at SS, 983.04 MHz, 5% OCV | WNS 0 | -159.1 ps routed, 4,751 markers, before the ECO stage (-21.2 ps on global-route parasitics) | route-16 |
| hold at SS and FF | met | -8.2 ps at SS, -8.0 ps at FF (105 endpoints), routed, before the ECO stage | route-16 |
| global-route overflow (with clocks) | 0 | 533 (423 on the RTL before the CRC window) | route-16, route-14 |
| router markers, DRC, LVS | 0, stock classes, clean | 4,751 markers after four passes (columns); 5,408 LVS shorts (rows floorplan) | route-16, route-4 |
| synthesised logic cells | 150,000 (x1.5) | 175,361 | bench-4 |
| starting utilisation of the fixed outline | 54% | 56.0% | route-16 |
| die area | at most 47,900 um2 | 47,897 um2 | route-7 |
| Vt mix (SLVT, RVT share of cells) | at most 32%, at least 35% | 29.9%, 53.2% on the routed database, before the ECO stage and Vt recovery | route-16 |
| standard-cell leakage at TT | reported | 611.7 uW on the routed database, before Vt recovery (SRAMs 1,289 uW, typical-only views, an estimate) | route-16 |
| static IR drop per rail | 2% | 3.40% on VDD, 3.09% on VSS (rows floorplan); 0.96% / 1.13% by OpenROAD's analysis of the current grid | route-4, ir-2 |
| testbench, bit-exact against the model | pass | 14 of 14 runs | bench-4 |
| four-state outputs after reset | none unknown | 0 unknown bits on the synthesised netlist | four-state-4 |
| mutants caught (all, control) | 85%, 70% | 27 of 30, 20 of 20 | bench-4 |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants` beside
synthesis and global placement, then `signoff run --early` on the global placement and the
floorplan check with its own failing case. The landing check of commit 639c03d, on a clean
clone, took 17 minutes (1,041 s) against an aim of 20; earlier clean clones took 26 to 33
minutes (synthesis about 10, the mutants about 7 beside it) on a machine that was also
running the flow. The floorplan check reports a miss that
signoff/pending lists under `floorplan/NAME` as open, so that work can land with it listed.

The flow's stages are make targets, each writing a database under `build/flow`: `synth`,
`floorplan`, `pdn`, `global-place`, `place`, `cts`, `grt` (global routing with repair),
`route` (detailed routing), `eco` (repair on the routed database's extracted parasitics,
then a new global and detailed route of the repaired netlist), `final` (fill) and `gds`; `vt` (Vt recovery,
between the ECO and fill) and `views` (GDS, LEF, Liberty and SPEF for each corner,
netlists, SDC for each mode) work on the routed and final databases. The ECO stage has not
run yet, since no detailed route has ended. Detailed routing needs about 70 to 90 GB of memory and
swap space together, so on a 48 GB machine a swap file must be added first (for example
`fallocate -l 64G /var/cache/swapfile; mkswap` and `swapon` on it, as root). A stage reruns when the content of its scripts or inputs changes.
`make signoff` builds the GDS from a clean checkout, runs `signoff run signoff/pdec.toml`
(every check, both modes, slow and fast corners) and then the project's own checks:

| target | what it checks | failing case |
|---|---|---|
| `check-floorplan` | outline, keep-outs, pin sides, macro orientation, scan chains, routing layers | `check-floorplan-fails` |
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
congestion` (global routing without clocks), and `make model` (tables, vectors and the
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
