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

<img src="runs/route_closure_small.png" width="400" alt="Routed layout of scs_chip">

The picture is the routed design of the run `eco_closure` on the frozen
outline of 2,680 um x 2,933.28 um, without the supply grid and fill: the
history macros in the west column, the record and accumulator macros in the
east column, each pair facing across its channel, and the combiner in the spine
between them.

## Targets and results

The design is **not signed off**. The RTL is frozen (commit 79b3b4c, with the
two changes for the `rtl` check listed in the specification), and the outline is
frozen at 2,680 um x 2,933.28 um. The table below gives each target of the
specification beside the measured result of the run `eco_closure`: the flow,
constraints and RTL of commit f1b143d built its database (`make final`,
`make eco`, `make gds`), and `signoff run signoff/scs_chip.toml` judged it with
the configuration and pending list of commit f45187a. The steps of
`make signoff` were run one by one on that database, the own checks beside the
sign-off command. Rows that name another run say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner, 5% OCV | slack >= 0 at 8.51 ns | met, worst +0.238 ns (`eco_frozen`: +0.159 ns) | `eco_closure` |
| Hold, `func` and `bist`, all corners | slack >= 0 | met inside the chip, worst +0.016 ns at the fast corner | `eco_closure` |
| Result port output hold, fast corner | slack >= 0 | -0.0017 ns at `res_valid`, the other 8 ports +0.016 to +0.07 ns | `eco_closure` |
| Hold, `shift` | slack >= 0 | met, worst +0.077 ns at the fast corner (`eco_frozen`: -0.065 ns) | `eco_closure` |
| Setup, `shift` at 25 MHz | slack >= 0 | met | `eco_closure` |
| Port skew, `func` (link registers) | <= 0.6 ns | met (`eco_frozen`: 0.618 ns) | `eco_closure` |
| Port skew, `shift` (every port register on `clk`) | <= 1.2 ns | 1.258 ns: the 18 link registers arrive late, `fall_valid` at 3.6 ns against a mean of 2.342 ns | `eco_closure` |
| Clock slew at register pins, typical | <= 150 ps | met (`eco_frozen`: 439 ps behind one clock gate of `u_acc1`) | `eco_closure` |
| Slew, capacitance and fanout | Liberty and SDC limits | 1 capacitance miss, 318.3 fF against 300 fF at `u_hist4` `rdata[36]`; no slew or fanout miss (`eco_frozen`: 44 slew and 20 capacitance misses) | `eco_closure` |
| Signal layers | Metal1 to Metal5 | router's wires on Metal2 to Metal5; the 30 port connections on the bond pads are on TopMetal2 | `eco_closure`, `scripts/top_layer_check.py` |
| Power, aligned close, slow corner | recorded | 64.2 mW with the SRAM accesses counted: 51.7 mW priced by sign-off from the instances (16.8 mW in the pads), summed from its instance table since the run's report was not written at landing, and 12.5 mW of `power.macro_mw`; `scripts/sram_power.py` counts 47.4 mW of core power against 34.8 mW priced from the enables | `eco_closure` |
| Static IR drop at the aligned-close power | <= 1.6% (2% at 1.25 times) | VDD 0.41% (4.39 mV), VSS 0.34% (3.67 mV); 0.51% and 0.42% at 1.25 times | `eco_closure` |
| Electromigration | < 70% of the LEF DC limit at 1.25 times | pass: worst 38.7% (VDD Metal1 rail), SRAMs at their counted power | `eco_closure`, `scripts/em_check.py` |
| BIST power, four groups of three macros | below the aligned close | below: 49.8 mW with the SRAM accesses counted (35.1 mW as sign-off prices them) against 64.2 mW, compared by hand; the script stops without the run's report | `eco_closure`, `scripts/bist_power.sh` |
| Aligned-close deadline, last result after last subsum | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | bench `test=aligned_close`, `test=aligned_close_l5` |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5); RTL assertion holds in every bench run | bench, all runs |
| Access in the first cycle after each reset | refused in reset, taken after | refused up to the first `lnk_clk` edge, taken from the second, at every release | bench `test=reset_*` |
| Size | about 30,000 cells | 29,554 cells (sign-off `size`); 29,624 logic cells at the first synthesis | `eco_closure`, `synth_h6` |
| Core utilization | 53% (51% to 55%) | 52.6% (605,906 um2 of cells and 1,669,226 um2 of macros) | `eco_closure`, `make final-report` |
| Outline | 2,680 um x 2,933.28 um | applied | `eco_closure` |
| DRC and LVS | clean | LVS passes (27 of 27). DRC: the front-end, well and density rules and the extra rule parts 1, 2, 3 and 5 give no marker; the main back-end rules and extra parts 0 and 4 were still running when this landed | `eco_closure` |
| Density with fill | the kit's rules | pass: Metal2 36.9%, every layer within its bounds (`eco_frozen`: Metal2 29.6%) | `eco_closure`, `scripts/density_check.sh` |
| Scan shift, eight chains | every bit through | pass untimed and at the slow and fast corners | `eco_closure`, `make scan-sim` |
| Memory BIST on the final netlist | all twelve macros pass, a fault is reported on its macro | pass at both corners; a stuck read bit of `u_acc2` flags `u_acc2` alone | `eco_closure`, `make bist-sim` |
| Testbench coverage | 90% lines and branches | pass; 3 points in constant functions not counted | `eco_closure` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (one more equivalent), 19 of 20 control; the survivors are first stages of synchronizers | `eco_closure` |
| Netlist against RTL (`rtl`) | proved equal | pass (6 of 14,370 points rest on random cycles) | `eco_closure` |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the
full RTL with every unit and all 12 macros at H = 6, frozen, the self-checking
testbench (twelve runs, the reset-release sweeps among them, passing on the RTL
and on the synthesized and final netlists), the constraints of the three modes,
and the flow from synthesis to a routed, filled and sealed GDS on the frozen
outline, with the rebuilt clock structure, a scripted ECO of two extraction and
repair rounds and a fast-corner session for the result port. Setup in every
mode, hold inside the chip at every corner and in `shift`, the clock slew, the
`func` port skew, the fill density and the netlist simulations of scan and BIST
at both corners pass. So do the `rtl` proof and every check of structure,
equivalence, crossings, antennas, power, the grid, the macros, coverage and
mutants. The hand-off views (`make views`), the pad order and the
power-integrity records are in place.

Open, each with its figure in the table above and a row in `signoff/pending`:

* Output hold of `res_valid` at the fast corner, short by 1.7 ps. The ECO's
  port session put a buffer ahead of the pad and read +0.066 ns, with the
  nets of its new buffers unestimated; sign-off, on the extracted layout,
  reads -0.0017 ns. The session now makes placement estimates before it reads
  the SPEF (commit c80a05f). Tried on the routed database of `eco_closure`
  (variant `ecofix`, run record "Closure run with the rebuilt clock
  structure", section 6), it left every mode and corner holding in sign-off's
  `slack` check, worst +0.053 ns.
* One capacitance miss, 318.3 fF against 300 fF at a history read-data
  register (`u_hist4` `rdata[36]`), left after the second ECO round. A third
  round of the same script, tried in `ecofix`, did not repair it. The rounds
  now put a buffer beside each register output still over its limit (commit
  c80a05f), and the ECO runs three rounds again. Tried as one more round on
  `ecofix` (variant `ecofix2`), it buffered that one driver, and sign-off's
  `electrical` (28 of 28) and `slack` (60 of 60) checks passed on the result.
  No whole run has used it yet.
* Port skew in `shift`, 1.258 ns against 1.2 ns. In `shift` the link
  registers take `clk` through the link clock mux, and arrive about 1.2 ns
  after the other port registers; in `eco_frozen` this item passed. The cause
  in the rebuilt structure has not been traced.
* The `routing:top_layer` row is a limitation of the command (`tool:`): it
  counts the 30 signal ports on the bond pads, which lie on TopMetal2 in every
  padded chip, as nets above Metal5. It was tried again with `signoff` 1.6d on
  `eco_frozen` and in `eco_closure`, and still reports them.
  `scripts/top_layer_check.py` stands in and finds no router wire above
  Metal5.
* DRC has not been seen whole on `eco_closure`. The front-end, well and
  density rules and four of the six extra rule parts give no marker. The main
  back-end rules and extra parts 0 and 4 were still running when this landed,
  so the whole sign-off run had not ended and its report was not written. In
  `eco_frozen` the back-end rules gave only the bond pads' Pad.fR markers,
  which the check notes and does not count.

Weak points found on the way, not failing any check:

* The combiner's constant first-stage bits are asserted by the bench only when
  it is built with `STAGE1_CHECK` (86,016 checks in `aligned_close`, all met),
  because the sign-off `design` check allows no reference into the design from
  the bench.
* `spi_miso` and `irq` drive the assumed 10 pF from `sg13g2_IOPadOut4mA`, whose
  Liberty limit is 0.66 pF; its tables reach 10 pF, and the pins are listed
  under `[[timing.macro_pin]]`.
* Decap cells are not placed ahead of the plain fillers.
* The SRAM clock taps lead their registers by about 1 ns, where the plan asked
  for about 0.5 ns: each tap is aimed from its macro's paths, and the macros'
  input hold keeps it as early as its trunk gives. The final report lists each
  lead with its read, write and hold slacks.
* The base variant's results from synthesis to global placement were
  overwritten during this run by a stray `make route-picture` with another
  core count, which was stopped; the synthesized netlist that sign-off reads
  comes from that rerun. Yosys takes no core count, and `equiv` and `rtl`
  pass on it.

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
build the flow took 1 h 41 min to the routed database of `eco_closure` and
1 h 10 min for two ECO rounds and the port session at `NUM_CORES=8` (the ECO
now runs three rounds, about 30 minutes more). The sign-off command takes over
two hours, most of it in DRC. `SIGNOFF_RECORD=1 make signoff` also renews
`runs/signoff.csv` from the run.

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
those of `eco_closure`.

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
from `eco_closure` (database of commit f1b143d, sign-off configuration and
pending list of commit f45187a), the bench figures from the sign-off run of
`eco_closure`, and the synthesis count from c1adbde. The committed flow has
since gained the ECO changes of commit c80a05f (estimates in the port
session, buffers at drivers over their capacitance limit, three rounds),
which no whole run has used yet.
