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

The picture is the placed design of run place-13: the frozen RTL on the outline of the
freeze, with the stage memories, the channel buffer and the checkpoint memory in two
columns on the west and east core edges, pins facing the centre. The routed design of
run route-4 (memories in rows, before the columns) is in [runs/route.png](runs/route.png).

## Status

The design is not signed off. The RTL is complete at full size, with the checkpoint and
resume of the second decode, and passes its testbench bit-exactly against the reference
model. It was frozen at commit 146986e. Since the freeze, the RTL has changed for a failing
four-state check (commit 28c6c0b), for the placed timing of run route-3 (commits d8ac6f5 to
abbb90b), for the size check that those changes then failed, and for the comparison of the
RTL with the netlist (both merged at commit 7be1b34, run synth-3, and commit db8a78e for
the comparison of run route-5). The RTL of commit
db8a78e has 146,610 logic cells and starts at 54.3% of the outline fixed at the freeze
(run route-6), a die of
277.18 x 172.80 um (47,897 um2) with a core of 272.86 x 168.48 um. Three cycle goals are
missed, because rate-1 and SPC nodes are special only up to 8 (planned 32) and F and G
steps are not overlapped.

The first routed database, GDS and sign-off run in every mode are those of run route-4, on
the RTL of commit 628c6a9 and the wider outline that it needed (core 284.09 x 174.96 um).
Global routing ends with 26,161 overflow, almost all of it horizontal, at two of the four
memory pairs and the dense logic beside them. Detailed routing ran its first pass only (114
minutes on 11 threads and 46 GB) and left 231,932 markers, so the layout is far from clean.
The complete sign-off run on it (4 hours 43 minutes) passes the testbench, coverage,
mutants, gate simulation, equivalence, crossings, structure, grid, placement and macros,
and power, corners, parasitics and the constraint checks once their pending rows, which
expected failures, are removed. Open are DRC, LVS (5,408 shorts), routing, timing (setup at
SS -942 ps, hold -385 ps, slew over its limit on 12,952 pins), clocks (port-register skew
74.5 ps against 50.9), IR drop (3.40% against 2%), the size check on that older RTL and the cycle goals.

The frozen RTL went through the clock trees and global routing (run route-5): hold takes
5,619 buffers, and global routing ends at 14,666 overflow, most of it over the memory
pairs, where only M6 runs horizontally. On that netlist the RTL comparison proves every
output and 17,463 of 17,465 registers, and gate simulation passes. Floorplan and placement
trials (run place-12) showed that the path units and the partial-sum array carry half of
the wire; moving the memories into two columns on the west and east edges halved the
overflow after eight passes, from 10,623 to 5,553 without clocks (run place-13), and the
floorplan now uses them. Repair on global-route parasitics took the frozen RTL from
-449 ps to -64 ps in 50 minutes (an experiment on the database of run route-5, not yet a
flow stage). The RTL change of commit db8a78e closes the RTL comparison on the
clock-tree netlist (run route-6). On the columns, with clocks and hold buffers, global
routing ends at 8,931 overflow, two thirds of it in the band west of the east column, and
setup on its parasitics is 823 ps short before repair (run route-6). The global-routing
stage now repairs on those parasitics; its first run had not ended when this was written.
Detailed routing of the new floorplan has not run.

Every open item stands in [signoff/pending](signoff/pending) with its figure, and the runs
are recorded in [runs/runs.rst](runs/runs.rst). One row there is a fault of a tool:
OpenROAD's timing-driven global placement does not finish at this size, so placement is
routability-driven and timing is repaired after it.

| target | limit | measured | run |
|---|---|---|---|
| full decode, N = 512, K = 164 (cycles) | 1,100 | 1,375 | bench-1 |
| resumed decode, worst pairing (cycles) | 660 | 1,085 | bench-1 |
| last LLR to first result, N = 512 (cycles) | 1,300 | 1,501 | bench-1 |
| 144 candidate pairs (cycles) | 491,520 | 332,208 | bench-1 |
| setup at SS, 983.04 MHz, 5% OCV | WNS 0 | -942 ps, TNS -932 ns (routed, one router pass, no repair after the tree; read from the sign-off command's reports) | route-4 |
| hold at SS and FF | met | -385 ps at SS, -375 ps at FF, worst on scan inputs (same run) | route-4 |
| synthesised logic cells | 150,000 | 146,610 (RTL db8a78e) | route-6 |
| core outline | 1.6:1 at 54% | 272.86 x 168.48 um (1.62:1), 54.3% at the start (RTL db8a78e) | route-6 |
| Vt mix (SLVT, RVT share of cells) | at most 32%, at least 35% | 32.0%, 51.1% on the routed database | route-4 |
| standard-cell leakage at TT | reported | 653.4 uW on the routed database, before any Vt recovery | route-4 |
| static IR drop per rail | 2% | 3.40% on VDD, 3.09% on VSS, worst at the checkpoint memory | route-4 |
| testbench, bit-exact against the model | pass | 14 of 14 runs pass (RTL db8a78e) | route-6 |
| coverage (lines, branches) | 90% | pass, 9 of 9 items (RTL db8a78e) | route-6 |
| mutants caught (all, control) | 85%, 70% | pass, 2 of 2 items (RTL db8a78e) | route-6 |

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants` beside
synthesis and placement (through detailed placement), then `signoff run --early` on the placed
database, and the floorplan check with its own failing case. A clean clone of commit a29243f
took 56 minutes, most of it synthesis, placement and the mutants, on a machine that was
also running a sign-off run, against an aim of 20 minutes.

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
command and not again here. Other targets: `make picture` and `make picture-routed` (the
layout pictures), `make model` (regenerates tables, vectors and the latency table; needs a
Python 3 environment with numpy, and py3gpp for the table generator).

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
