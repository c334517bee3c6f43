# Jabiru-SCS

Jabiru-SCS is a GNSS secondary-code synchronizer and long-coherence combiner in
IHP SG13G2. It takes one 1 ms coherent subsum (8-bit I, 8-bit Q) for each of 512
search cells over a DDR link from an L1/L5 correlator, tests each cell's 20 ms
window against every sign hypothesis (the 20 phases of the L5 pilot overlay, or
the 20 L1 bit-edge positions with both relative signs), accumulates the
magnitudes over up to 64 windows and returns the best phase of each cell on an
8-bit result port. Overlay patterns, modes and memory BIST are controlled over
SPI. The chip is one flat level, `scs_chip`, with 48 pads, 12 SRAM macros and
about 30,000 standard cells, clocked at 117.5 MHz.

<img src="runs/place_first_small.png" width="400" alt="Placed layout of scs_chip">

The picture is the placed design of the run `place_first` (commit e3ca67f):
the history macros in the west column, the record and accumulator macros in the
east column, each pair facing across its channel, and the combiner in the spine
between them.

## Targets and results

The design is **not signed off**. No routed database exists yet, so every check
that needs a layout after placement is open. The table below gives each target
of the specification beside the measured result, with the run and commit that
made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | slack >= 0 at 8.51 ns | +1.073 ns after placement, ideal clocks | `place_first`, e3ca67f |
| Hold at the fast corner | slack >= 0 | -0.286 ns before the clock tree, all at macro inputs | `place_first`, e3ca67f |
| Aligned-close deadline, last result after last subsum | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | bench `test=aligned_close`, `test=aligned_close_l5`, c78d062 |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5) by construction; RTL assertion holds in every bench run | bench, all runs, e3ca67f |
| Size | about 30,000 cells | 29,624 logic cells at H = 6 (buffers and ties apart) | `synth_h6`, c1adbde |
| Core utilization | 53% | 52.9% after placement | `place_first`, e3ca67f |
| Signal layers | Metal1 to Metal5 | held by the floorplan check | `place_first`, e3ca67f |
| Link, result and SPI port budgets | see the statement of work | in the SDC; early sign-off passes (sdc, constrained, exceptions) | `place_first`, e3ca67f |
| Static IR drop at 1.25 times the aligned-close power | <= 2% per rail | not run | |
| Electromigration | < 70% of the LEF DC limit | not run | |
| Modes `func`, `shift`, `bist` timed | slack >= 0 | not run (needs a routed database) | |
| Seal ring and fill, DRC, LVS | clean | not run | |
| Testbench coverage | 90% lines and branches | 99.5% lines, 99.1% branches | `signoff --only coverage`, e3ca67f |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, e3ca67f |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the
full RTL with every unit and all 12 macros at H = 6 (set from the first
synthesis count), the self-checking testbench with seven runs (all pass), the
constraints of the three modes, and the flow through placement with setup met at
the slow corner.

Under way: the eight scan chains are stitched by location in the placement
stage (seven of 457 flops, one of 456), and the flow has clock-tree, global-route
and detailed-route stages. With the plan's 100 um channels global routing did not
converge, so the channels are now 220 um high; a scratch run on that floorplan
routed to 0 DRC and 0 antenna violations (run table in `runs/README.rst`), but
its clock tree broke the fanout limit and its timing was not extracted. The
four-state reset check (`make xcheck`, Icarus) passes on the RTL and the
synthesized netlist.

Open: a clean routed run on the committed floorplan with extracted timing in
every mode and corner, GDS with seal ring and fill, the whole sign-off run, IR
drop and electromigration, the BIST power run, the scan shift simulation, the
shift-mode hold at the chain heads (the shift constraints launch the link pads on
the edge that the falling-edge capture flops use), the electrical limits seen on
the global routes (slew of `spi_miso` and `irq` into 10 pF, SRAM input slew,
fanout above 8 on some nets), and the outline fixed from the routed area. Three mutants survive because no behaviour at the pins can show them; the
reasons are in the run record "Testbench coverage and surviving mutants".

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, `signoff run signoff/scs_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
guard and floorplan check (`make ci-flow`), and `signoff run --early` on the
placed database. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route` (the flow stages, each redone only when the content
of its inputs changes), `make xcheck` (four-state reset check) and `make clean`.
Results go to `build/`, which is never committed.

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, KLayout, Python 3 and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `scs_pkg` holds H |
| `tb/` | chip testbench `scs_chip_tb` and its pending list |
| `model/` | bit-accurate reference model, its tests and the case generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | ORFS settings, constraints by mode, the Tcl library, the floorplan check |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records, pictures |

Figures in this file come from the runs named in the table; the commit of this
file's figures is e3ca67f unless a row names another.
