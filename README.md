# Saurimo-PDEC

Saurimo-PDEC is the PDCCH polar list decoder of a 5G NR handset modem. It takes one
candidate at a time as a descriptor and its channel LLRs, undoes rate matching, decodes it
with a list of eight paths at the larger of two payload sizes, resumes from a checkpoint at
the smaller size, checks the CRC with the RNTI, and returns one result for each size. It is
one flat ASAP7 macro with ten SRAMs, clocked at 983.04 MHz. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst).

![placed design](runs/place.png)

The picture is the placed design of `route-3`: the channel buffer in the west band, the
eight stage memories in back-to-back pairs in the north and south rows, the checkpoint
memory in the east band.

## Status

The design is not signed off. The RTL is complete at full size, with the checkpoint and
resume of the second decode, and passes its testbench bit-exactly against the reference
model. It was frozen at commit 146986e. Since the freeze, the RTL has changed for a failing
four-state check (commit 28c6c0b) and for the placed timing of run route-3 (commits d8ac6f5
to abbb90b, run place-9), which added 9% of cell area. The outline is fixed at a die of
288.41 x 179.28 um (51,707 um2) with a core of 284.09 x 174.96 um, 54% of the cell and
macro area of commit abbb90b (run place-10). With setup repair in the placement stage, the
placed design meets setup at SS with ideal clocks (run place-10), but the timing changes
took the synthesised netlist to 158,240 cells, over the limit of 150,000. Three cycle
goals are missed, because rate-1 and SPC nodes are special only up to 8 (planned 32) and F
and G steps are not overlapped.

The flow runs through the clock trees, global routing and the first pass of detailed
routing (run route-3, RTL of commit 28c6c0b). The stage memories stand upright in
back-to-back pairs, and global routing ends with 2,474 overflow, a tenth of the single
columns' (run route-2). The router's first pass leaves 213,920 markers in 97 minutes on 12
threads and 47 GB, so no routed database, GDS or full sign-off run exists yet. The overflow
sits at two of the four pairs, where the odd path units lie on the far side of the pair
from their memories' pins. Holding the units beside their pins made it far worse (run
place-8). The layout, timing and deck checks of the sign-off command have not run on a
routed database. The netlist checks that need no routing pass on the clock-tree netlist of
an earlier RTL (equivalence, structure, crossings, gate simulation), except the comparison
with the RTL (run signoff-1). Every open item stands in [signoff/pending](signoff/pending)
with its figure, and the runs are recorded in [runs/runs.rst](runs/runs.rst). One row there
is a fault of a tool: OpenROAD's timing-driven global placement does not finish at this
size, so placement is routability-driven and timing is repaired after it.

| target | limit | measured | run |
|---|---|---|---|
| full decode, N = 512, K = 164 (cycles) | 1,100 | 1,375 | bench-1 |
| resumed decode, worst pairing (cycles) | 660 | 1,085 | bench-1 |
| last LLR to first result, N = 512 (cycles) | 1,300 | 1,501 | bench-1 |
| 144 candidate pairs (cycles) | 491,520 | 332,208 | bench-1 |
| setup at SS, 983.04 MHz, 5% OCV | WNS 0 | 0 ps placed with setup repair (ideal clocks, RTL abbb90b); -19 ps after the tree, -270 ps at global route (RTL 28c6c0b) | place-10, route-3 |
| hold at SS and FF | met | -0.7 ps after the tree, -63 ps at global route (RTL 28c6c0b) | route-3 |
| synthesised logic cells | 150,000 | 158,240 (RTL abbb90b), missed | place-10 |
| core outline | 1.6:1 at 54% | 284.09 x 174.96 um (1.62:1), 54.0% at the start, 56% placed | place-10 |
| Vt mix (SLVT, RVT share of cells) | at most 32%, at least 35% | 30.6%, 52.8% after the tree | route-1 |
| standard-cell leakage at TT | reported | 600.6 uW after the tree | route-1 |
| static IR drop per rail | 2% | not measured, no routed database | - |
| testbench, bit-exact against the model | pass | 14 of 14 runs pass | bench-1 |
| coverage (lines, branches) | 90% | 100%, 100% | coverage-1 |
| mutants caught (all, control) | 85%, 70% | 93.3%, 85% | mutants-2 |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants` beside
synthesis and placement (through detailed placement), then `signoff run --early` on the placed
database, and the floorplan check with its own failing case. A clean clone of commit abbb90b
took 54 minutes, most of it synthesis, placement and the mutants, against an aim of 20
minutes.

The flow's stages are make targets, each writing a database under `build/flow`: `synth`,
`floorplan`, `pdn`, `place`, `cts`, `grt` (global routing), `route` (detailed routing),
`final` (fill) and `gds`. A stage reruns when the content of its scripts or inputs changes.
`make signoff` builds the GDS from a clean checkout, runs `signoff run signoff/pdec.toml`
(every check, both modes, slow and fast corners) and then the project's own checks:

| target | what it checks | failing case |
|---|---|---|
| `check-floorplan` | outline, keep-outs, pin sides, macro orientation, scan chains, routing layers | `check-floorplan-fails` |
| `check-scan` | a pattern shifted through every chain of the final netlist (Icarus) | `check-scan-fails` |
| `check-four-state` | no control output unknown after reset, four-state (Icarus) | `check-four-state-fails` |
| `check-vt` | Vt mix (SLVT at most 32%, RVT at least 35%) and standard-cell leakage at TT | `check-vt-fails` |
| `check-clocks` | insertion delay, and each SRAM on a clock buffer of its own balanced with the flops | `check-clocks-fails` |
| `check-latency` | the latency table against the bench's measured cycles | `check-latency-fails` |

Clock slew at TT, skew at the port registers and utilisation are measured by the sign-off
command and not again here. Other targets: `make picture`, `make model` (regenerates tables,
vectors and the latency table; needs a Python 3 environment with numpy, and py3gpp for the
table generator).

## Tools

The project needs these tools of the machine: `signoff` (the sign-off command, which judges
every check), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus
Verilog (the gate-level own checks; CI installs the distribution's package when it is
missing), KLayout (Python module, for the picture and the GDS) and Python 3 with numpy.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; nr_tables_pkg.sv is generated by model/gen_tables.py |
| models/ | behavioural models of the two SRAM macros |
| tb/ | top-level testbench; tb/unit/ holds unit benches of the front end and the decoder core |
| model/ | Python reference model, cycle schedule, vector generator |
| tests/cases/ | vectors written by the model, and the own checks' failing cases |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS synthesis settings and the Tcl stages from floorplan to the final database |
| checks/ | the project's own checks and their benches |
| signoff/ | sign-off configuration, the locked limits, the pending list |
| doc/ | specification, interface, design review, latency table |
| runs/ | table of runs, run records, layout picture |
