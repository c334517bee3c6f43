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

<img src="runs/route_frozen_small.png" width="400" alt="Routed layout of scs_chip">

The picture is the routed design of the run `eco_frozen` on the frozen outline
of 2,680 um x 2,933.28 um, without the supply grid and fill: the history macros
in the west column, the record and accumulator macros in the east column, each
pair facing across its channel, and the combiner in the spine between them.

## Targets and results

The design is **not signed off**. The RTL is frozen (commit 79b3b4c, with the
two changes for the `rtl` check listed in the specification), and the outline is
frozen at 2,680 um x 2,933.28 um. The table below gives each target of the
specification beside the measured result of the run `eco_frozen`: the flow,
constraints and RTL of commit a573896 built its database (`make final`,
`make eco`, `make gds`), and `signoff run signoff/scs_chip.toml` judged it with
the configuration of commit 420a176 and the pending list of commit ecb08e7.
Rows that name another run say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner, 5% OCV | slack >= 0 at 8.51 ns | met, worst +0.159 ns (`eco_first`: -0.557 ns, 13 endpoints) | `eco_frozen` |
| Hold, `func` and `bist`, all corners | slack >= 0 | met | `eco_frozen` |
| Result port output hold, fast corner | slack >= 0 | met (`eco_first`: -0.012 ns at `res_valid`) | `eco_frozen` |
| Hold, `shift` | slack >= 0 | -0.065 ns at 2 scan inputs, fast corner (`eco_first`: -1.083 ns at the link data pins) | `eco_frozen` |
| Setup, `shift` at 25 MHz | slack >= 0 | met | `eco_frozen` |
| Port skew at the link registers | <= 0.6 ns | 0.618 ns (`eco_first`: 0.658 ns) | `eco_frozen` |
| Clock slew at register pins, typical | <= 150 ps | 439 ps at 10 pins behind one clock gate of `u_acc1` | `eco_frozen` |
| Slew, capacitance and fanout | Liberty and SDC limits | 44 slew and 20 capacitance misses at slow, no fanout miss (`eco_first`: 135, 44, 3) | `eco_frozen` |
| Signal layers | Metal1 to Metal5 | router's wires on Metal2 to Metal5; the 30 port connections on the bond pads are on TopMetal2 | `eco_frozen`, `scripts/top_layer_check.py` |
| Power, aligned close, slow corner | recorded | 67.1 mW with the SRAM accesses counted: 54.5 mW priced by sign-off from the instances (16.9 mW in the pads) and 12.5 mW of `power.macro_mw` | `eco_frozen` |
| Static IR drop at the aligned-close power | <= 1.6% (2% at 1.25 times) | VDD 0.44% (4.78 mV), VSS 0.40% (4.32 mV); 0.55% and 0.50% at 1.25 times | `eco_frozen` |
| Electromigration | < 70% of the LEF DC limit at 1.25 times | pass: worst 42.6% (VDD Metal1 rail), SRAMs at their counted power | `eco_frozen`, `scripts/em_check.py` |
| BIST power, four groups of three macros | below the aligned close | pass: 52.3 mW with the SRAM accesses counted (37.6 mW as sign-off prices them), against 67.1 mW (given by hand from sign-off's instance power and `power.macro_mw`, since the run's report was not yet written) | `eco_frozen`, `scripts/bist_power.sh` |
| Aligned-close deadline, last result after last subsum | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | bench `test=aligned_close`, `test=aligned_close_l5` |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5); RTL assertion holds in every bench run | bench, all runs |
| Access in the first cycle after each reset | refused in reset, taken after | refused up to the first `lnk_clk` edge, taken from the second, at every release | bench `test=reset_*` |
| Size | about 30,000 cells | 29,554 cells (sign-off `size`); 29,624 logic cells at the first synthesis | `eco_frozen`, `synth_h6` |
| Core utilization | 53% (51% to 55%) | 52.8% (613,478 um2 of cells and 1,669,226 um2 of macros) | `eco_frozen`, `make final-report` |
| Outline | 2,680 um x 2,933.28 um | applied | `eco_frozen` |
| DRC and LVS | clean | LVS passes (27 of 27). DRC: front end, wells and three extra rule parts clean, main back-end rules only the bond pads' Pad.fR markers (noted, not counted), density fails (next row); three extra rule parts still running when this landed | `eco_frozen` |
| Density with fill | the kit's rules | Metal2 29.6% against 35% (M2.j), 3 M1Fil.h, 6 M2Fil.h and 1 M3Fil.h markers | `eco_frozen`, `scripts/density_check.sh` |
| Scan shift, eight chains | every bit through | untimed and slow corner pass; fast corner fails from the flop after the shift hold miss (chain 0, flop 74) | `eco_frozen`, `make scan-sim` |
| Memory BIST on the final netlist | all twelve macros pass, a fault is reported on its macro | pass at both corners; a stuck read bit of `u_acc2` flags `u_acc2` alone | `eco_frozen`, `make bist-sim` |
| Testbench coverage | 90% lines and branches | pass; 3 points uncovered (the percentages are written at the end of the run, which had not ended when this landed) | `eco_frozen` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (one more equivalent), 19 of 20 control; the survivors are first stages of synchronizers | `eco_frozen` |
| Netlist against RTL (`rtl`) | proved equal | pass (6 of 14,370 points rest on random cycles) | `eco_frozen` |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the
full RTL with every unit and all 12 macros at H = 6, frozen, the self-checking
testbench (twelve runs, the reset-release sweeps among them, passing on the RTL
and on the synthesized and final netlists), the constraints of the three modes,
and the flow from synthesis to a routed, filled and sealed GDS on the frozen
outline, with a scripted ECO of two extraction and repair rounds and a
fast-corner session for the result port. Setup and hold in `func` and `bist`
and the result port's output hold are met at every corner, the `rtl` proof
passes, and so do every check of structure, equivalence, crossings, antennas,
power, drop, the grid, the macros, LVS, coverage and mutants. The hand-off views
(`make views`), the pad order, the netlist simulations of scan and BIST and
the power-integrity records are in place.

Open, each with its figure in the table above and a row in `signoff/pending`:

* Shift hold, 2 scan inputs at the fast corner. The ECO repairs hold in the
  `func` mode, where `scan_en` is held at 0, so the scan paths that its edits
  touched were not repaired again. The timed scan simulation at the fast corner
  fails at the same flop, which confirms the miss.
* Slew and capacitance at the slow corner, most at SRAM input pins just above
  their 0.595 ns limit and at the long `A_BM` mask nets of the history macros.
  The second ECO round's repairs were routed longer than estimated, and a third
  extraction and repair round is next.
* Port skew at the link registers (0.618 ns) and the clock slew behind one
  clock gate of `u_acc1`. A rebuilt clock structure (gate buffers, a local link
  tree, subtree balance) is committed and measured at the tree stage only: core
  skew 0.311 ns against 1.599 ns and link capture spread 0.052 ns against
  0.698 ns on the same placement (run record "Clock structure at the tree
  stage"). It has not been routed or signed off.
* Density. The platform sets `FILL_CONFIG` after the design's settings, so the
  denser fill rules were not used in this run. The Makefile now gives them on
  the command line.
* The `routing:top_layer` row is a limitation of the command (`tool:`): it
  counts the 30 signal ports on the bond pads, which lie on TopMetal2 in every
  padded chip, as nets above Metal5. It was tried again in `eco_frozen` and
  still reports them. `scripts/top_layer_check.py` stands in and finds no
  router wire above Metal5.
* DRC. The density rules fail (above). The front-end and well rules, which
  had not finished in the previous full run, are clean, and so are three of
  the six extra rule parts. The other three were still running when this
  landed, so the DRC of the chip has not yet been seen whole. LVS passes.

Weak points found on the way, not failing any check:

* The combiner's constant first-stage bits are asserted by the bench only when
  it is built with `STAGE1_CHECK` (86,016 checks in `aligned_close`, all met),
  because the sign-off `design` check allows no reference into the design from
  the bench.
* `spi_miso` and `irq` drive the assumed 10 pF from `sg13g2_IOPadOut4mA`, whose
  Liberty limit is 0.66 pF; its tables reach 10 pF, and the pins are listed
  under `[[timing.macro_pin]]`.
* Decap cells are not placed ahead of the plain fillers.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests and the tests of the electromigration and SRAM
power checks, `signoff run signoff/scs_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
guard and floorplan check (`make ci-flow`), `signoff run --early` on the placed
database, and the scan shift simulation of the placed netlist. It ends with a
line `N passed, N failed`, and took about 20 minutes on the last landing.

The sign-off of the layout:

    make signoff

It builds everything from the sources (`make final`, then `make eco` and
`make gds`), builds the hand-off views, runs `signoff run
signoff/scs_chip.toml` and then the project's own checks: the SRAM access
power against `power.macro_mw` (`scripts/sram_power.py`), electromigration
(`scripts/em_check.py`), scan shift through every chain and the four-state
reset check on the final netlist, the timed memory BIST simulation
(`make bist-sim`), BIST power (`scripts/bist_power.sh`), the top-layer check of
the router's wires, and the floorplan, clock and macro-hold report
(`make final-report`). It ends with a line `N passed, N failed`. From an empty
build the flow takes about 1 h 35 min to the routed database and 1 h 5 min for
the ECO at `NUM_CORES=8`, and the sign-off command about an hour and a half,
most of it in DRC.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make final`, `make eco`, `make gds` (the flow
stages, each redone only when the content of its inputs changes),
`make groute-picture` and `make route-picture` (pictures for `runs/`),
`make scan-sim` and `make bist-sim` (netlist simulations at the slow and fast
corners), `make xcheck` (four-state reset check) and `make clean`. Results go
to `build/`, which is never committed.

Tools the project needs: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Hand-off views

    make views

builds the hand-off views from the final database once the GDS stage has run,
writes them to `build/views/`, and copies the LEF, Liberty and SDC views into
`views/` and the pad order into `doc/pad_order.rst`. Sign-off compares the
committed views with the built ones (`[[rebuilt]]`). The committed views are
those of `eco_frozen`.

| View | Files | Committed in |
|---|---|---|
| GDS with seal ring and fill | `build/gds/scs_chip.gds` (`make gds`) | no |
| LEF abstract | `scs_chip.lef` | `views/` |
| Liberty, one per corner | `scs_chip_slow_1p08V_125C.lib`, `scs_chip_typ_1p20V_25C.lib`, `scs_chip_fast_1p32V_m40C.lib` | `views/` |
| Netlist, without and with supplies | `scs_chip.v`, `scs_chip.pg.v` | no |
| SPEF, one per corner | `scs_chip_slow_1p08V_125C.spef`, `scs_chip_typ_1p20V_25C.spef`, `scs_chip_fast_1p32V_m40C.spef` | no |
| SDC, one per mode | `scs_chip_func.sdc`, `scs_chip_shift.sdc`, `scs_chip_bist.sdc` | `views/` |
| Pad order | `pad_order.rst` | `doc/pad_order.rst` |

The checksums of every view, the GDS included, are checked from the project's
root with `sha256sum -c build/views/SHA256SUMS`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad order, design review table |
| `rtl/` | SystemVerilog, one module per file; `scs_pkg` holds H |
| `tb/` | chip testbench `scs_chip_tb` |
| `model/` | bit-accurate reference model, its tests and the case generator |
| `tests/` | test inputs (`tests/cases/`), the scan, BIST, reset and power testbenches and the own checks' tests |
| `flow/` | ORFS settings, constraints by mode, the Tcl library, the floorplan check, the views and simulation targets |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`pending`) |
| `views/` | LEF, Liberty and SDC views of the chip, written by `make views` |
| `runs/` | run table, run records, pictures |

Figures in this file come from the runs named in the table: the layout figures
from `eco_frozen` (database of commit a573896, sign-off configuration of
commit 420a176), the bench figures from the sign-off run of `eco_frozen`, and
the synthesis count from c1adbde. The committed flow has since gained the
rebuilt clock structure and the fill rules on the command line (commits
124d6e9 and ecb08e7), which no routed run has used yet.
