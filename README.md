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

<img src="runs/route_release_101_small.png" width="400" alt="Routed layout of scs_chip">

The picture is the routed design of release 1.0.1 (run `release_1_0_1`) on
the frozen outline of 2,680 um x 2,933.28 um, without the supply grid and
fill: the history macros in the west column, the record and accumulator
macros in the east column, each pair facing across its channel, and the
combiner in the spine between them.

## Release 1.0.1

Release 1.0.1 is commit e16eafd, built from nothing but its commit. On a
clean clone of e16eafd, with an empty `build/` folder (a plain folder, no
link to a cache) and the specification's lock beside it,
`SIGNOFF_RECORD=1 make signoff NUM_CORES=8` ran once, whole, from 13:18 to
15:27 on 2026-12-22 (run `release_1_0_1`, 2 h 9 min):

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    ...
    9 passed, 0 failed

The design is **not signed off**: SIGNOFF OPEN is not SIGNOFF PASS. The one
open item is `routing:top_layer`, a limitation of the sign-off command
(`tool:` row in `signoff/pending`): it counts the 30 signal ports, which lie
on the bond pads in TopMetal2 as in every padded chip, as nets above Metal5.
`scripts/top_layer_check.py` stands in and finds none of the router's
39,828 signal nets above Metal5. Every other check of the command passes,
`rebuilt` (the committed views equal those built), `lock`, DRC and LVS
included, and so do all nine steps of `make signoff`.

The worst hold of the chip is +0.0223 ns, at the result pin `res_d[1]` at
the fast corner in `func` and `bist`; setup is met by +0.221 ns. The run
built the same databases as `rebuild_d`, the build of ec2d397 from an empty
folder whose views the release commit holds, byte for byte from synthesis
to the final database, and the same views and GDS (run record "Repeatable
build from an empty folder", section 9). `runs/signoff.csv` was written by
this run; `record` is not applicable in a run that writes the figures
instead of comparing them. A first release run of e16eafd, started at
02:29 the same day on another machine, was cut off in its sign-off step
when that machine was shut down; its results are lost, and the run above
was made again from the start.

## Release 1.0

Release 1.0 is the database of the run `eco_release` with the views of
commit 6f43b98. On a clean tree of that commit (`git clean -xdf`, with
`build/` linked to the cache of stage databases), `SIGNOFF_RECORD=1 make
signoff NUM_CORES=8` ran once, whole, from 06:21 to 08:02 on 2026-12-21:

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing;
    not applicable: frozen, levels, faults, record
    ...
    9 passed, 0 failed

The design is **not signed off**: SIGNOFF OPEN is not SIGNOFF PASS. The one
open item is `routing:top_layer`, a limitation of the sign-off command
(`tool:` row in `signoff/pending`): it counts the 30 signal ports, which lie
on the bond pads in TopMetal2 as in every padded chip, as nets above Metal5.
`scripts/top_layer_check.py` stands in and finds none of the router's 39,726
signal nets above Metal5. Every other check of the command passes, DRC and
LVS included, and so do all nine steps of `make signoff`. The run is recorded
in "Release run of the closure changes" (runs/), and `runs/signoff.csv` was
written by it.

**Release 1.0 does not rebuild from its own checkout.** The figures above,
and those of the table below, are what the cached database gave: the stages
from synthesis to the routed database of `route_closure` were taken from the
cache for the release, and the base variant's results from synthesis to
global placement in that cache had been made by a run with another core
count. The stage keys of release 1.0 held the content of the inputs but not
the thread count, so `make` kept results that the committed files do not
produce. On a clean clone of e7482a1 with an empty `build/` (a plain folder,
no cache), `make signoff NUM_CORES=8` ran once, whole, from 09:05 to 13:28 on
2026-12-21 (run `rebuild_1_0`, 4 h 23 min). Its verdict was **SIGNOFF
FAIL**, and `make signoff` passed 8 of its 9 steps (the sign-off step
failed):

* `slack`: output hold of `res_d[3]` at the fast corner, -0.0127 ns in `func`
  and in `bist` (1 of 11 endpoints);
* `rebuilt`: the three committed Liberty views differ from those built, 118
  to 120 entries each (at the slow corner the `clk` arc's `cell_rise` is
  1.199 ns committed against 1.295 ns built);
* `routing:top_layer` open on its `tool:` row, as in the release run.

Its other figures: setup +0.352 ns, power 64.21 mW, clock power 14.26 mW, IR
drop VDD 0.41%; `drc`, `lvs` (27 of 27) and `record` pass, and so do the
project's own checks after sign-off. Synthesis gave the 31,264 cells of the
record; the builds diverge from placement on. The first ECO round of
`rebuild_1_0` already differed from that of `eco_release`: worst setup in the
flow 0.36 ns against 0.26 ns, 37 buffers on 79 nets against 35, 15 hold
buffers against 12, and 499 nets routed again against 210. The result port's
hold is a second cause: the ECO's port session read `res_d[3]` at +0.056 ns
after its repair where sign-off read -0.013 ns on the same database, a gap
of about 69 ps at the fast corner that the session's aim of 0.05 ns does not
cover; in `eco_release` the same gap left only +4.6 ps.

## From release 1.0 to release 1.0.1

The builds and changes below led from release 1.0 to release 1.0.1.

The release run of commit 3e478a9 (run `rebuild_c`, from 19:28 on
2026-12-21) built the databases of `rebuild_a` through placement, and then
another clock tree database from the same placed one: the same cells in the
same places, with the eight clock pins of one net of the link capture tree
in another order. Detailed routing and the ECO took another course from
there, so the committed views, those of `rebuild_a`, could not match; the
run was stopped in its third ECO round, with no verdict. The link capture
tree took its registers in the order of the session's handles, which follow
the addresses of the session and changed with the checkout's path. Since
commit ec2d397 it takes them, and removes the old nets, in the order of
their names. `scripts/cts_repeat.sh` runs the clock tree stage in two
checkouts at different paths: it failed on 3e478a9 and passed on ec2d397
(run record "Repeatable build from an empty folder", section 7).

Run `rebuild_d`, `make signoff NUM_CORES=8` on a clean clone of ec2d397
with an empty build folder (from 20:58, the first hours beside `rebuild_c`),
built the flow to the GDS and the views; the committed views and the pad
order are its own (commit f4cabe9). Its ECO's port pass read the worst
result-port hold on the extracted layout at +0.0223 ns (`res_d[1]`) after
three cells ahead of pads were stepped up. Its sign-off step (20:58 to
02:10 for the whole `make signoff`) gave SIGNOFF FAIL with `rebuilt` alone
failed, as it had to, since its checkout held the views of `rebuild_a`, and
`routing:top_layer` open on its `tool:` row; 28 checks passed, among them
`slack` (worst hold +0.0223 ns at the fast corner in `func` and `bist`,
setup +0.221 ns), `drc`, `lvs` (27 of 27) and `record`, and `lock` was not
applicable in that clone. Its power was 64.23 mW (clock 14.28 mW), IR drop
0.41%, port skew 0.613 ns, clock slew 129 ps, and the project's own checks
after sign-off passed (8 of the 9 steps of `make signoff`, the sign-off step
failed). A second build of ec2d397 at another
path (`rebuild_e`) gave the same databases through its second ECO round,
byte for byte, but for the global-route database, which differs in 692 bytes
with the same DEF and route guides (run record "Repeatable build from an
empty folder", section 8). The release run of e16eafd, which holds these
views, is release 1.0.1 (above).

What had landed before:

* Stage keys that hold the thread count, the tools, the flow, the kit and a
  pinned environment, with a check in `make ci` (`scripts/key_check.sh`).
  Two builds from empty folders at `NUM_CORES=8` (`rebuild_a`,
  `rebuild_b`) gave the same databases, byte for byte, from synthesis
  through detailed routing and the first ECO round, but for the global-route
  database, which differed in the numbers of its pin access points alone.
  Pin access now runs on one thread, and two runs of that stage then wrote
  the same bytes, those of `rebuild_a` (run record "Repeatable build from
  an empty folder").
* The ECO's detailed route no longer stops with DRT-1231 on a macro's
  off-grid pin: every net of a macro that a changed net reaches is routed
  again with it.
* The result port's hold at its cause: the port session timed the net that
  it splits ahead of a pad on placement estimates (0.060 pF against
  0.021 pF routed), and read +0.058 ns where sign-off read -0.008 ns. A
  second pass now times each result port on the extracted layout, as
  sign-off does, and aims at +20 ps (run record "Result-port hold at its
  cause").
* `signoff run --only timing` on the final database of `rebuild_a` (the ECO
  of commit f3d1b6a) passed its eight checks: worst hold +0.0263 ns at
  `res_d[2]`, fast corner, in `func` and in `bist`; setup +0.289 ns; port
  skew 0.630 ns; clock slew 123 ps. The other checks of sign-off were not
  run on it.
* The Liberty views and the pad order of `rebuild_a` were committed; those
  of `rebuild_d` replace them (f4cabe9).

## Targets and results

The RTL is frozen (commit 79b3b4c, with the two changes for the `rtl` check
listed in the specification), and the outline is frozen at 2,680 um x
2,933.28 um. The table gives each target of the specification beside the
result of release 1.0.1: run `release_1_0_1`, `SIGNOFF_RECORD=1 make signoff
NUM_CORES=8` on a clean clone of e16eafd with an empty build folder. Rows
that name another run say so. The figures of release 1.0 are in the run
record "Release run of the closure changes" (runs/); they are the cached
database's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist`, slow corner, 5% OCV | slack >= 0 at 8.51 ns | met, worst +0.221 ns (`u_acc2` `sum` to `best_value`) | `release_1_0_1` |
| Hold, every mode, all corners | slack >= 0 | met, worst +0.0223 ns at `res_d[1]` at the fast corner, after the 50 ps hold uncertainty; inside the core +0.056 ns | `release_1_0_1` |
| Hold, `shift` | slack >= 0 | met, worst +0.056 ns at the fast corner | `release_1_0_1` |
| Setup, `shift` at 25 MHz | slack >= 0 | met, +2.79 ns | `release_1_0_1` |
| Port skew, `func` (link registers) | <= 0.6 ns | 0.327 ns | `release_1_0_1` |
| Port skew, `shift` (every port register on `clk`) | <= 1.2 ns | 0.613 ns | `release_1_0_1` |
| Clock slew at register pins, typical | <= 150 ps | 129 ps | `release_1_0_1` |
| Slew, capacitance and fanout | Liberty and SDC limits | no miss | `release_1_0_1` |
| Signal layers | Metal1 to Metal5 | router's wires on Metal2 to Metal5; the 30 port connections on the bond pads are on TopMetal2 | `release_1_0_1`, `scripts/top_layer_check.py` |
| Power, aligned close, slow corner | recorded | 64.23 mW: 47.41 mW of core with the SRAM accesses counted (12.54 mW of it as `power.macro_mw`) and 16.83 mW in the pads; clock power 14.28 mW | `release_1_0_1` |
| Static IR drop at the aligned-close power | <= 1.6% (2% at 1.25 times) | VDD 0.41% (4.39 mV), VSS 0.34% (3.67 mV); a static drop scales with the current, so 0.51% and 0.42% at 1.25 times | `release_1_0_1` |
| Electromigration | < 70% of the LEF DC limit at 1.25 times | pass: worst 39.0% (VDD Metal1 rail), SRAMs at their counted power | `release_1_0_1`, `scripts/em_check.py` |
| BIST power, four groups of three macros | below the aligned close | 49.77 mW with the SRAM accesses counted (35.07 mW as sign-off prices them), against 64.23 mW | `release_1_0_1`, `scripts/bist_power.sh` |
| Aligned-close deadline, last result after last subsum | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | bench `test=aligned_close`, `test=aligned_close_l5` |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5); RTL assertion holds in every bench run | bench, all runs |
| Access in the first cycle after each reset | refused in reset, taken after | refused up to the first `lnk_clk` edge, taken from the second, at every release | bench `test=reset_*` |
| Size | about 30,000 cells | 29,554 cells (sign-off `size`); 29,624 logic cells at the first synthesis | `release_1_0_1`, `synth_h6` |
| Core utilization | 53% (51% to 55%) | 52.6% (607,900 um2 of cells and 1,669,226 um2 of macros) | `release_1_0_1`, `make final-report` |
| Outline | 2,680 um x 2,933.28 um | applied | `release_1_0_1` |
| DRC and LVS | clean | pass: the kit's main and density rules give no counted marker (the extra rule parts were left out, see below); LVS 27 of 27 | `release_1_0_1` |
| Density with fill | the kit's rules | pass: Metal2 36.88%, every layer within its bounds | `release_1_0_1`, `scripts/density_check.sh` |
| Scan shift, eight chains | every bit through | pass untimed (in `make signoff`), and at the slow and fast corners (`make scan-sim` on the final database of `rebuild_d`, byte for byte that of `release_1_0_1`); `res_d` settles at most 9.385 ns (slow) and 4.030 ns (fast) after `clk` | `release_1_0_1` |
| Memory BIST on the final netlist | all twelve macros pass, a fault is reported on its macro | pass at the slow and fast corners; a stuck read bit of `u_acc2` flags `u_acc2` alone | `release_1_0_1` |
| Testbench coverage | 90% lines and branches | pass: 99.5% of lines, 99.1% of branches | `release_1_0_1` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (one more equivalent), 19 of 20 control; the survivors are first stages of synchronizers | `release_1_0_1` |
| Netlist against RTL (`rtl`) | proved equal | pass: 14,364 of 14,370 compare points proved, 6 over 20,000 random cycles (`u_sign_gen` counters) | `release_1_0_1` |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the
full RTL with every unit and all 12 macros at H = 6, frozen, the
self-checking testbench (twelve runs, the reset-release sweeps among them,
passing on the RTL and on the synthesized and final netlists), the
constraints of the three modes, and the flow from synthesis to a routed,
filled and sealed GDS on the frozen outline with the rebuilt clock
structure, a scripted ECO of three extraction and repair rounds and a
fast-corner session for the result port and a port pass on the extracted
layout. Release 1.0.1 rebuilds from its own commit: built from an empty
folder on a clean clone, it equals the committed views. Every timing, clock,
electrical, power, drop, DRC and LVS item of sign-off passes, as do the
project's own checks of electromigration, SRAM access power, BIST power,
scan, BIST and the final layout. The hand-off views, the pad order and the
power-integrity records are in place.

Open, each in `signoff/pending` or below:

* `routing:top_layer` is a limitation of the command (`tool:`), tried again
  with `signoff` 1.6d in the release run of 1.0.1 and with `--only routing`
  on the final database of `rebuild_d`, where the other five routing items
  pass. `scripts/top_layer_check.py` stands in.
* The kit's extra DRC rule parts were not run on the release database.
  The sign-off configuration leaves them out (`[decks] extra_rules = false`),
  as sign-off does at a release of over 10,000 cells. On `eco_closure` parts
  1, 2, 3 and 5 gave no marker after 30 to 60 minutes each; parts 0 and 4
  (part 4 holds the latch-up rules) had not ended after four hours on that
  GDS, and no result of them exists.

Weak points found on the way, not failing any check:

* The global-route database is not the same, byte for byte, in every build
  from an empty folder: `rebuild_d` and `release_1_0_1` wrote one
  (a3062c094b7e), `rebuild_e` another (d16a02b93c8c), with the same DEF,
  route guides and metrics and the same detailed-route databases after
  them. The pins' preferred access points and the nets' and instances'
  flags are the same in both; the differing 692 bytes lie in records of
  131 bytes that differ in one flag bit, and in 472 bytes that look like
  lists of ids; of which kind of object these are was not found. They do
  not reach the routed layout (`5_route.odb` 884ac7f0a3b4 in all three
  builds), and `release_1_0_1` equals `rebuild_d` from synthesis to the
  views.
* The worst hold slack of release 1.0 was 4.6 ps in the cached database and
  -12.7 ps built from an empty folder, at the result port at the fast
  corner. In release 1.0.1 it is +22.3 ps (`res_d[1]`), after the 50 ps
  hold uncertainty: above the aim of +20 ps by 2.3 ps.
* The combiner's constant first-stage bits are asserted by the bench only when
  it is built with `STAGE1_CHECK` (86,016 checks in `aligned_close`, all met),
  because the sign-off `design` check allows no reference into the design from
  the bench.
* `spi_miso` and `irq` drive the assumed 10 pF from `sg13g2_IOPadOut4mA`, whose
  Liberty limit is 0.66 pF; its tables reach 10 pF, and the pins are listed
  under `[[timing.macro_pin]]`.
* Decap cells are not placed ahead of the plain fillers.
* The SRAM clock taps lead their registers by 0.57 to 1.08 ns at the slow
  corner, where the plan asked for about 0.5 ns: each tap is aimed from its
  macro's paths, and the macros' input hold keeps it as early as its trunk
  gives. The final report lists each lead with its read, write and hold
  slacks, all positive.
* Release 1.0: the base variant's results from synthesis to global
  placement were overwritten during an earlier session by a stray `make route-picture` with
  another core count, which was stopped; the synthesized netlist that
  sign-off reads comes from that rerun. The stage keys did not hold the core
  count, so the later stages were kept on those results.
* Release 1.0: its stages from synthesis to the routed database were taken
  from the cache, because their inputs had not changed since `route_closure`.
  `make` on an empty `build/` redoes them, and gives another database:
  release 1.0 does not rebuild (run `rebuild_1_0` above).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, the tests of the electromigration and SRAM
power checks and of the power split and hold correlation scripts, the check
of the stage keys (`scripts/key_check.sh`),
`signoff run signoff/scs_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
guard and floorplan check (`make ci-flow`), `signoff run --early` on the placed
database, and the scan shift simulation of the placed netlist. It ends with a
line `N passed, N failed`, and took 8 minutes on a clean clone of e16eafd with
the records of release 1.0.1 and an empty HOME (8 passed, 0 failed),
beside the release run.

The sign-off of the layout:

    make signoff

It builds everything from the sources (the base stages through detailed
routing, then `make eco` and `make gds`), builds the hand-off views, and runs `signoff run
signoff/scs_chip.toml` with scan shift through every chain, the four-state
reset check, the timed memory BIST simulation (`make bist-sim`) and the
top-layer check of the router's wires beside it. After it come the SRAM
access power against `power.macro_mw` (`scripts/sram_power.py`),
electromigration (`scripts/em_check.py`), BIST power
(`scripts/bist_power.sh`) and the floorplan, clock and macro-hold report
(`make final-report`). It ends with a line `N passed, N failed`. From an
From an empty build folder, in run `release_1_0_1` at `NUM_CORES=8`,
the base stages took 44 min to the routed database (13:18 to 14:02), the
three ECO rounds 26 min, the port session, port pass and final report
10 min, the GDS stage with its density check and the views 15 min (views at
14:53), and the sign-off step 34 min (to 15:27), 27 min of it in the
sign-off command (DRC the longest); `make ci` ran beside it from 14:15 to
14:23. `rebuild_d`, the same build on another machine, took 4 h 1 min to
the views. `SIGNOFF_RECORD=1 make signoff`
also renews `runs/signoff.csv` from the run.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make final`, `make eco-rounds`, `make eco`,
`make gds` (the flow stages), `make key-STAGE` (the key that a stage is run
or kept by), `make flow-print-NAME` (a flow variable as the stages see it),
`make groute-picture` and `make route-picture` (pictures for `runs/`),
`make scan-sim` and `make bist-sim` (netlist simulations at the slow and fast
corners), `make xcheck` (four-state reset check), `make clock-survey` and
`make power-split` (the clock network, the cells that fix hold and the
sign-off power split by part, after `make signoff`), `make
hold-correlation` (the ECO's and the tree stage's hold readings against
sign-off's by endpoint group) and `make clean`. Results go
to `build/`, which is never committed.

A stage is redone when anything that changes its result changes. Its key
holds the stamp of the stage before it, its own files and sections of
`flow/config.mk`, the flow targets it runs, the settings on make's command
line, the thread count (`NUM_CORES`, 8 unless given), the environment of the
flow steps and the tools, flow scripts and kit files
(`scripts/flow_key.sh`). Every flow step runs under `env -i` with a fixed
list of variables, so no other variable of the caller's reaches a stage.
The placer's and router's results depend on the thread count: a release is
built at `NUM_CORES=8`.

## Release procedure

A release is built from nothing but its commit:

1. Build the layout and the views from an empty `build/` at `NUM_CORES=8`
   (`make views NUM_CORES=8`), and commit the views and the pad order.
2. On a clean clone of that commit, with an empty `build/` folder (a plain
   folder, no link to a cache), run `SIGNOFF_RECORD=1 make signoff
   NUM_CORES=8` once, whole. Its verdict, its open rows and its figures are
   the release's, and `runs/signoff.csv` is renewed from it.

The release run of 1.0.1 (`release_1_0_1`) started from an empty build
folder and took 2 h 9 min at `NUM_CORES=8`, 1 h 35 min of it to the views,
with only `make ci` beside it for 8 minutes. The build of step 1 took
4 h 1 min to the views in run `rebuild_d` on another machine, with other
builds beside it for part of the time. Release 1.0 was not built so: its
stages up to routing came from a cache (see its section above). Built from
an empty folder, release 1.0 took 4 h 23 min (run `rebuild_1_0`).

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
those of `rebuild_d`, the build of commit ec2d397 from an empty folder, and
the release run of 1.0.1 built the same (`rebuilt` passed). The checksums
of release 1.0.1 are listed below.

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
root with `sha256sum -c build/views/SHA256SUMS`. At release 1.0.1 (run
`release_1_0_1`) they were:

    58f80d401f931bde4f04721a5da5d84bb60d61af5d11894a7d0bebd54120d310  build/gds/scs_chip.gds
    fb96928cacbc8f5668e20ee07298f81087a680fc17fdfdba1a86d2a47bb9ce78  build/views/scs_chip_slow_1p08V_125C.spef
    5ecc0d18c51a7e6f0237d8864a531950dd4ff60d46a0247593708593dabec006  build/views/scs_chip_typ_1p20V_25C.spef
    2ab6ff5eb97061130dedc08cac9d6d4df39b8cb1e6df0fe67bb6eb59a2b8da75  build/views/scs_chip_fast_1p32V_m40C.spef
    e2c023e820bb295928497b944040892de712b2105dd8c6c3166528700cb11bb6  build/views/scs_chip_slow_1p08V_125C.lib
    fec25e779ef79b7a129c5b8cae6ff0c4a9ca20da668a612b411e61984186c553  build/views/scs_chip_typ_1p20V_25C.lib
    f798704d9a381e10d90edbb156befdbca2bb0715152a4522eb50124d8f08872e  build/views/scs_chip_fast_1p32V_m40C.lib
    2d172ef92f2c08181f1554d533abaa82f40a8e287e5fc3dc464bcd5735e7b3ef  build/views/scs_chip_func.sdc
    04adbc2785eed79bd30172227ba9b9b2e9881a1e58aaeecd4f302facb7939c4a  build/views/scs_chip_shift.sdc
    19a0e38b332795c7e1b9ffeb19d3278a0313a735b88125928bbcbb470c2deb56  build/views/scs_chip_bist.sdc
    a96e8b4645dbc64142e5fddef0378d4c79f8f0f62b7d1785dc1c14af46cf134f  build/views/scs_chip.lef
    1d31ecabe5179aff9bd8cec7c27f8ffa65d38b9803225a5973a2b832e855bdda  build/views/scs_chip.v
    341baef9fba92306f2279090ef28cecb727cacf1ba5e373dd233bce4147a1e24  build/views/scs_chip.pg.v
    c066f57c0fbc2226272323d82d6f9910d9b6ac516e28e91bfe60b6b490434365  build/views/pad_order.rst

The GDS, the netlists and the SPEF are rebuilt by `make gds` and
`make views`; a rebuild on another machine may differ in these checksums
where the tools write dates or orders of their own.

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

Figures in this file come from the runs that each names. Those of
"Release 1.0.1", of the table and of the hand-off checksums come from run
`release_1_0_1`, `SIGNOFF_RECORD=1 make signoff NUM_CORES=8` on a clean
clone of commit e16eafd with an empty build folder; later commits change
only records. Those of "From release 1.0 to release 1.0.1" come from
`rebuild_a` (commit f3d1b6a) and its sign-off timing group, from
`rebuild_c` (commit 3e478a9), `rebuild_d` (ec2d397) and `rebuild_e`
(ec2d397); those of release 1.0 from runs `eco_release` and `rebuild_1_0`;
the synthesis count from c1adbde.
