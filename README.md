# Jabiru-SCS

Jabiru-SCS is a GNSS secondary-code synchronizer and long-coherence combiner in
IHP SG13G2. Over a DDR link from an L1/L5 correlator it takes one 1 ms coherent
subsum (8-bit I, 8-bit Q) for each of 512 search cells, tests each cell's 20 ms
window against every sign hypothesis (the 20 phases of the L5 pilot overlay, or
the 20 L1 bit-edge positions with both relative signs), accumulates the
magnitudes over up to 64 windows and returns each cell's best phase on an 8-bit
result port. Overlay patterns, modes and memory BIST are controlled over SPI.
The chip is one flat level, `scs_chip`, with 48 pads, 12 SRAM macros and about
30,000 standard cells, clocked at 117.5 MHz.

<img src="runs/route_release_111_small.png" width="400" alt="Routed layout of scs_chip">

The picture is the routed layout of release 1.1.1 (run `rel_d`) on the
frozen outline of 2,680 um x 2,933.28 um, without grid and fill, with the
history macros in the west column, the record and accumulator macros in the
east column and the combiner in the spine between them.

## Targets and results

The table gives each target of the specification, with the power targets of
release 1.1 (specification, section 13), beside the results of release 1.1.1
(run `rel_d`, commit 311be4d) and release 1.1 (run `release_1_1c`, commit
764ea7e). Release 1.1.1 is release 1.1 with the queue resets repaired
(section "Queue reset repair" below), laid out again on the flow of 1.1.
Rows measured by a bench test or a project script name it. Figures in this
file come from run `rel_d` of commit 311be4d unless a row or sentence names
another run. The layout of the tree is not that of release 1.1.1, and what
has been measured of it is given under "Sign-off state".

| Target | Specification | Release 1.1.1 | Release 1.1 | Verdict |
|---|---|---|---|---|
| Setup, `func` and `bist`, slow corner | >= 0 at 8.51 ns, >= +0.200 ns from 1.1 | +0.398 ns | +0.523 ns | met |
| Hold, every mode and corner | >= 0, >= +0.020 ns from 1.1 | +0.0208 ns (`res_d[1]`, fast) | +0.0464 ns (`res_valid`, fast) | met |
| Hold, `shift` | >= 0 | +0.0355 ns | +0.0509 ns | met |
| Setup, `shift` at 25 MHz | >= 0 | +0.853 ns (`rst_n` to the subsum FIFO, bounded to 8.51 ns) | +2.79 ns | met |
| Port skew, `func` | <= 0.6 ns | 0.146 ns | 0.120 ns | met |
| Port skew, `shift` | <= 1.2 ns | 0.532 ns | 0.507 ns | met |
| Clock slew at register pins, typical | <= 150 ps | 117 ps | 128 ps | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no miss | no miss | met |
| Signal layers (`scripts/top_layer_check.py`) | Metal1 to Metal5 | router on Metal2 to Metal5, 30 ports on TopMetal2 bond pads | same | met, sign-off row open |
| Power at the aligned close, SRAM accesses counted (`power_mw`) | <= 58.0 mW from 1.1 | 56.24 mW | 56.55 mW | met |
| Clock power (`clock_power_mw`) | <= 9.0 mW from 1.1 | 6.52 mW | 6.81 mW | met |
| Power of the cells that fix hold (`make power-split`) | below 1.0.1 (0.572 mW) | 0.371 mW (`rel_c`) | 0.483 mW | met |
| Static IR drop | <= 1.6% (2% at 1.25 times) | VDD 0.34%, VSS 0.31% | VDD 0.35%, VSS 0.29% | met |
| Electromigration (`scripts/em_check.py`) | < 70% of LEF DC limit at 1.25 times | 28.6% | 32.2% | met |
| BIST power (`scripts/bist_power.sh`) | below the aligned close | 44.62 mW | 44.80 mW | met |
| Deadline (bench `aligned_close`, `aligned_close_l5`) | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | same | met |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5); the RTL assertion holds in every bench run | same | met |
| First access after each reset (bench `reset_*`) | refused in reset, taken after | refused to the first `lnk_clk` edge, taken from the second | same | met |
| Queue resets against traffic (bench `dropped_*`, `make reset-sweep`) | specification, section 6.2 | bench passes; sweep passes at both corners, no timing-check violation | sweep fails at both corners | met |
| Size | about 30,000 cells | 29,479 | 29,554 | met |
| Core utilization | 53% (51% to 55%) | 51.8% | 51.9% | met |
| Outline | 2,680 um x 2,933.28 um | applied, but the final report's core for 53% leaves 171.9 um under the macros (180 um needed) | applied, 175.7 um | met, final report a listed miss |
| DRC and LVS | clean | no counted marker, LVS 27 of 27; TM2.bR broken in 2 places (not in sign-off's deck, see "Known issues") | same; extra rule parts clean (`extra_drc_1_1c`) | met but TM2.bR, a known issue |
| Density with fill | the kit's rules | thinnest 800 um window Metal2 29.82%, Metal3 25.56% (`scripts/density_windows.py`, `rel_c`) | Metal2 36.91%, Metal3 25.09% in the thinnest window | met |
| Scan shift, eight chains | every bit through | pass at slow and fast corners (`rel_c`) | pass at slow and fast corners | met |
| Memory BIST, final netlist | twelve macros pass, a fault flags its macro | pass at slow and fast corners, a stuck bit flags `u_acc2` alone | same | met |
| Testbench coverage | 90% of lines and branches | 99.6%, 99.2% | 99.5%, 99.1% | met |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 28 of 30, 19 of 20 | met |
| Netlist against RTL (`rtl`) | proved equal | 3,747 of 3,747 proved | 3,722 of 3,728 proved, 6 by random simulation | met |

## Sign-off state

The layout of the tree is **not signed off** and is no release. It differs
from release 1.1.1 in three changes to the flow:

* From a9f1977 the core ring's two lines lie 5 um apart instead of 3 um,
  because release 1.1.1 breaks the kit's recommended rule TM2.bR along the
  south and north ring (see "Known issues", run record "Core ring spacing").
* From eb1b02f the SRAM clock trunk is a chain of 16x buffers up the spine
  between the macro columns, one at each channel that holds taps, with a
  feed buffer for each tap (run record "SRAM clock trunk"). The layout of
  a9f1977 (run `rel_e`) had three taps behind their registers at the fast
  corner and missed the hold goal of release 1.1 at a macro input (+0.0021
  ns against +0.020 ns), because the old trunk's long shared wires shrink far
  less from the slow corner to the fast one than the register tree's cells.
* From 75604be the ECO's setup repair leaves the nets into the SRAM inputs
  unbuffered, since buffering one stopped the repair with GRT-0703 on the new
  layout.

Run `trunk_b` built the new layout from the placement of `rel_e`, whose
stages up to placement are unchanged, with `make signoff` of 75604be in the
build folder of `rel_e`. Its final database, extracted as the ECO extracts
it and timed with the flow's SDC one corner and mode a session, reads
+0.414 ns of setup (slow, `func` and `bist`) and +0.031 ns of hold (fast,
`res_d[2]` and `res_valid`; +0.052 ns in `shift`), and the final report's
clock script (`flow/tcl/final_clock.tcl`) on that extraction finds every
SRAM clock tap ahead of its registers, by 0.188 ns at least at the fast
corner, and every macro input meeting hold by +0.057 ns or more (run record
"SRAM clock trunk", section 6). These are the flow's readings: the sign-off
of that database had not ended when this was written, so no sign-off figure
of the new layout is given here, and no `make signoff` of one commit on a
clean clone with an empty build folder has been run on it. The Liberty
views in `views/` are those that this run built from that database (LEF,
SDC and pad order unchanged).

Release 1.1.1 is **not signed off**. Run `rel_d`, `SIGNOFF_RECORD=1 make
signoff NUM_CORES=8` on a clean clone of commit 311be4d with an empty build
folder and the specification's lock beside it, gave the verdict below
(`runs/signoff.csv` now holds the figures of `rel_e`, the layout of
a9f1977, which gave SIGNOFF FAIL on the hold goal; run record "Core ring
spacing"):

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    ...
    10 passed, 1 failed

The one open row is `routing:top_layer`, a `tool:` row in `signoff/pending`.
The check counts the 30 signal ports on the TopMetal2 bond pads as nets above
Metal5, and `scripts/top_layer_check.py` stands in for it. Every other check
passes, `rebuilt` included. Of the eleven steps of `make signoff`, ten passed
and the final report failed on its outline proposal, a listed miss. The scan
simulations at the corners, the density windows and the power split were run
on the final database of `rel_c`, which is that of `rel_d` byte for byte,
after its sign-off.

### Queue reset repair

Release 1.1 let the queue reset (CTRL.core_reset, CTRL.link_reset or a BIST
run) clear the result port's output stage and the drop counters at any time
of their clock's cycle, and CNT_DROPPED judged the queue from a lagging read
pointer. From commit bf9e048 each CTRL reset bit and BIST running reach each
domain through a synchronizer that takes them as data, so the core, link and
queue resets assert on that domain's edges. The queue pointers are cleared by
a handshake once both sides have stopped, and CNT_DROPPED counts a queue
reset once, from where each result actually is (specification, sections 5
and 6). A link reset masks `res_valid` as it is written and each `res_d` bit
behind the masked `res_valid`, through kit AND cells; that mask is listed as
a crossing of its own (`signoff/scs_chip.toml`).

The bench runs `dropped_finished` and `dropped_cut` fail on the RTL of
release 1.1 and pass on the repair, and `dropped_queued` and
`dropped_isolated` kill three mutants that survived them. The reset sweep
(`make reset-sweep`, a step of `make signoff`, run record "Reset writes swept
across clock edges") writes the three requests in 50 ps (slow) and 20 ps
(fast) steps across the `lnk_clk` and `clk` edges at which a result starts
or a count is taken, on the final netlist with the extracted delays. It
fails on the netlist of release 1.1 at both corners and passes on that of
`rel_c`. The layout runs of the repair, from `rel_a` to `rel_d`, are in the
run record "Queue resets laid out again".

Spare cells for metal-only changes are deferred (specification, section
14). Their scripts stay in the tree outside the build and CI:
`flow/tcl/spare_cells.tcl`, `scripts/spare_sites.py`,
`flow/tcl/spare_check.tcl`, `flow/tcl/spare_report.tcl`,
`flow/tcl/probe_spare.tcl` and `flow/tcl/probe_place_guard.tcl`, and
`signoff/scs_chip_extra_drc.toml`. They run at commit 0002c16 (`make
spare-check`, `make probe-spare`, `make probe-place-guard`, `make
spare-picture`), whose flow also has the fourth ECO round of release 1.2.

The kit's extra DRC rule parts ran on the GDS of `release_1_1c` (run
`extra_drc_1_1c`, `signoff/scs_chip_extra_drc.toml`): all six parts ended
with no marker, and the `drc` check passed (run record "Spare cells",
section 9). They were not run on the GDS of release 1.1.1.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the unit tests of the model and scripts, the stage key check,
`signoff run signoff/scs_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (`make ci-flow`), `signoff run --early` and
the scan shift simulation of the placed design. It ends with a line `N
passed, N failed`. On a clean clone of 2d1da89 with an empty home folder it
gave 12 passed, 0 failed in 23 minutes, beside the end of run `rel_e`.

The sign-off of the layout:

    make signoff

It builds everything from the sources, builds the hand-off views and runs
`signoff run signoff/scs_chip.toml` with scan shift, the four-state reset
check, the BIST simulation, the reset sweep, the top-layer check and the
TopMetal2 rule check (`scripts/topmetal2_check.py`) beside it. Then come
SRAM access power, electromigration, BIST power and the final report (`make
final-report`). It ends with a line `N passed, N failed` over its twelve
steps. It took 2 h 14 min from an empty build folder in `rel_d` (eleven
steps) and 5 h 19 min in `rel_e` on a slower machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make final`, `make eco-rounds`, `make eco`,
`make gds`, `make key-STAGE`, `make flow-print-NAME`, `make groute-picture`,
`make route-picture`, `make scan-sim`, `make bist-sim`, `make reset-sweep`, `make xcheck`,
`make probe-scan-enable`, `make clock-survey`, `make power-split`,
`make hold-correlation` and `make clean`. Results go to `build/`, which is
never committed. A stage is redone when its key changes, and the key holds
the thread count (`NUM_CORES`, 8 unless given), so a release is built at
`NUM_CORES=8`.

A release is built from nothing but its commit:

1. Build the layout and the views from an empty `build/` at `NUM_CORES=8`
   (`make views NUM_CORES=8`), and commit the views and the pad order.
2. On a clean clone of that commit, with an empty `build/` folder (a plain
   folder, or a link to an empty folder of its own, never to a cache), and
   the specification's lock beside the clone, run `SIGNOFF_RECORD=1 make signoff
   NUM_CORES=8` once, whole. Its verdict, its open rows and its figures are
   the release's, and `runs/signoff.csv` is renewed from it.

Tools the project needs: the machine's `signoff` command (only SIGNOFF PASS
is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, make, rsync,
gawk, Magic and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Releases

A release is rebuilt on a clean clone with `git checkout COMMIT`, an empty
`build/` folder and `SIGNOFF_RECORD=1 make signoff NUM_CORES=8`. Their
history, the cut-off runs, the database comparisons and the view checksums
are in the run record "Releases".

Release 1.1.1 is commit 311be4d, run `rel_d`. It is release 1.1 with the
queue resets repaired, laid out again on the flow of 1.1 (run record "Queue
resets laid out again"). It gave SIGNOFF OPEN with the `routing` `tool:` row alone, and `make signoff` passed
10 of its 11 steps. It rebuilds from `git checkout 311be4d`.

Release 1.1 is commit 764ea7e, run `release_1_1c`. It recovers power at the
function, speed, outline and pads of 1.0.1 (run record "Power recovery"). It
gave SIGNOFF OPEN with the `routing` `tool:` row alone, and `make signoff`
passed 8 of its 9 steps. It rebuilds from `git checkout 764ea7e`. Its
netlist fails the reset sweep.

Release 1.0.1 is commit e16eafd, run `release_1_0_1`. It gave SIGNOFF OPEN
with the `routing` `tool:` row alone, and `make signoff` passed all 9 steps.
It rebuilds from `git checkout e16eafd`, with the databases of `rebuild_d`.

Release 1.0 is the database of run `eco_release` with the views of commit
6f43b98. Its release run gave SIGNOFF OPEN with the `tool:` row alone, on
stages taken from a cache. It does not rebuild: from an empty folder on a clean clone of e7482a1,
its records commit (run `rebuild_1_0`), it gave another database and SIGNOFF
FAIL, on the hold of `res_d[3]` (-0.0127 ns) and `rebuilt`.

## Known issues

* `scs_chip:drc:rule/TM2.bR` in release 1.1.1 (311be4d) and every earlier
  release: 2 places of "Min. space beside a line wider than 5.0 um, over a
  run of more than 50.0 um, is 5.0 um", at (1339.92, 347.38) and (1339.92,
  2585.90), the 3 um gap between the 10 um TopMetal2 lines of the core ring
  on the south and north edges. Sign-off's DRC does not mark it: the kit's
  KLayout form of TM2.bR gives no marker for this geometry even with the
  recommended rules on. The tree lays the ring 5 um apart from a9f1977, and
  `scripts/topmetal2_check.py` (the kit's Magic TopMetal2 rules, a step of
  `make signoff`) passes on the GDS of `rel_e`; its tests fail on the ring of
  1.1.1 at those two places.

## What is closed and what is open

Closed: specification, interface, reference model, RTL (H = 6) with the
queue reset repair, self-checking testbench, constraints of the three modes,
the flow to a sealed and filled GDS on the frozen outline, the scripted ECO,
the hand-off views, the pad order and the power-integrity records. In `rel_d`
every timing, clock, electrical, power, drop, crossing, DRC and LVS item of
sign-off passes, and so do the five targets of release 1.1 and the project's
own checks but the final report's outline proposal. The core ring keeps
TM2.bR's 5 um from a9f1977 (`rel_e`).

Open:

* The new layout is not signed off (section "Sign-off state"): the hold
  goal of release 1.1, the SRAM clock taps' lead in the final report and
  every other target are open on it until `make signoff` has run on a clean
  clone of one commit with an empty build folder, and its views are to be
  committed from that layout. The core ring's 5 um and the TopMetal2 check
  have been through no whole `make signoff` at one commit: `rel_e` ran the
  check's first form, and the second form passed on the GDS of `rel_e`, run
  by hand.
* `routing:top_layer` (`tool:`), tried again with `signoff` 1.6d with
  `--only routing` on the build folder of `rel_e`, in `rel_b`,
  `rel_c` and `rel_d`, in `release_1_1c`, `release_1_1`, `rerun_1_1` and
  `release_1_0_1`, and with `--only routing` on `rebuild_d`, where the other
  five routing items pass.
* The final report's outline proposal: a core for 53% from the cell area of
  1.1.1 leaves 171.9 um under the macro columns, against 180 um. The outline
  is frozen by the specification and kept.
* The kit's extra DRC rule parts are left out of the release runs
  (`extra_rules = false`, as sign-off does above 10,000 cells). They ran
  once on the GDS of `release_1_1c` (run `extra_drc_1_1c`) and passed, with
  no marker in any of the six parts; they were not run on a later database.
* The reset sweep leaves out a phase sweep of BIST against `lnk_clk`, the
  releasing writes, closing cells in flight and link traffic (run record
  "Reset writes swept across clock edges", section 9).
* A link reset written within a synchronizer's metastability window may be
  counted at either of two adjacent edges (specification, section 6.2).
* One mutant survives the bench: the first stage of the core domain's
  pad-reset synchronizer in the queue reset stuck at 1, which releases the
  handshake's registers one `clk` cycle early after `rst_n`. The only
  register that then differs, the core's stopped flag, is back to 0 within
  three `clk` cycles, before the link side samples it, so no pin shows it.

Weak points, failing no check. A figure marked `release_1_1c` was measured
on release 1.1 and not again.

* The hold target of release 1.1 (+0.020 ns) is met by 0.8 ps, at the output
  hold of `res_d[1]` at the fast corner (+0.0208 ns). The result port's hold
  was 4.6 ps in release 1.0's cached database and -12.7 ps built from an
  empty folder, +22.3 ps in 1.0.1 and +46.4 ps in 1.1.
* One 800 um window over the spine has 25.56% Metal3 against the 25% of
  MFil.h (`rel_c`). The filler squares are in the GDS only, not in the
  parasitics.
* In the `shift` mode the reset synchronizers are bypassed, so `rst_n`
  reaches the subsum FIFO's registers through the queue reset's clear logic.
  That path is bounded to 8.51 ns and met by +0.853 ns; the tester holds
  `rst_n` high while it shifts.
* A delay gate stands on the `scan_en` tree, which is held by case analysis in
  the functional modes (`release_1_1c`, where shift met setup there by
  +2.92 ns).
* The tree stage repairs hold in the flow's own mode, so some cells it adds
  have 0.33 to 5.0 ns of hold slack in sign-off's modes (about 0.02 mW,
  `release_1_1c`). The cause was not changed.
* Two clock gates see up to 303 ps of clock slew at the typical corner
  (`make clock-survey` on `rel_c`), the worst at `u_acc4` `u_sum_gate`,
  which sign-off's register-pin figure does not show. The split of long
  branches that took them to 151.9 ps was part of the deferred spare-cell
  flow (commit 0002c16).
* 773 hold repair cells take 0.106 mW and 150 balance delay cells 0.254 mW
  (`make power-split` on `rel_c`), against 1,029 and 213 in release 1.1.
  They were not traced path by path.
* The global-route database differs by 692 bytes between builds from an empty
  folder, in objects of a kind not found (release 1.0.1). The routed database
  does not.
* The combiner's constant first-stage bits are asserted only in a bench built
  with `STAGE1_CHECK`, since the `design` check allows no reference into the
  design.
* `spi_miso` and `irq` drive 10 pF from `sg13g2_IOPadOut4mA` (Liberty limit
  0.66 pF), listed under `[[timing.macro_pin]]`.
* Decap cells are not placed ahead of the plain fillers.
* Repeated code that `duplicates` still lists: the opening of
  `flow/tcl/eco_capacitance.tcl` repeats those of `flow/tcl/eco.tcl` and
  `flow/tcl/eco_port_hold.tcl`, which were left as they are because the ECO
  scripts are inputs of the layout; the dropped-result runs of
  `tb/scs_chip_tb.sv` repeat each other's set-up; and the netlist benches'
  headers and `scripts/bist_power.sh`'s kit list are alike in shape.
* The SRAM clock taps lead their registers by 0.51 to 1.12 ns (slow,
  `release_1_1c`), not about 0.5 ns, because the macros' input hold keeps
  them early. Every lead's slacks are positive.
* Release 1.0's results from synthesis to global placement were overwritten by
  a stray `make route-picture` with another core count, which its stage keys
  did not hold.
* Release 1.0's stages up to routing came from the cache, so it does not
  rebuild (run `rebuild_1_0`).

## Hand-off views and repository

`make views` builds the hand-off views from the final database into
`build/views/`, and copies the LEF, Liberty (slow, typical and fast) and SDC
(one per mode) views into `views/` and the pad order into `doc/pad_order.rst`.
The GDS, the netlists and the SPEF are rebuilt by `make gds` and `make views`
and never committed. Sign-off compares the committed views with the built ones
(`[[rebuilt]]`), and `sha256sum -c build/views/SHA256SUMS` checks every view
against its checksum.

The repository holds the folders below.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad order, design review |
| `rtl/`, `tb/`, `model/` | SystemVerilog, testbench `scs_chip_tb`, reference model |
| `tests/` | test inputs (`tests/cases/`), testbenches and tests of the own checks |
| `flow/` | ORFS settings, constraints by mode, Tcl library |
| `signoff/` | sign-off configuration, limits, open items (`pending`) |
| `views/` | committed LEF, Liberty and SDC views |
| `runs/` | run table, run records, pictures |
