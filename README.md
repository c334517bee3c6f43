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

<img src="runs/route_release_11c_small.png" width="400" alt="Routed layout of scs_chip">

The picture is the routed design of release 1.1 (run `release_1_1c`) on
the frozen outline of 2,680 um x 2,933.28 um, without the supply grid and
fill: the history macros in the west column, the record and accumulator
macros in the east column, each pair facing across its channel, and the
combiner in the spine between them.

## Release 1.1

Release 1.1 recovers power at the function, speed, outline and pads of
release 1.0.1 (specification, section 13; run record "Power recovery").
Release 1.1 is commit 764ea7e, built from nothing but its commit. On a
clean clone of 764ea7e with an empty `build/` folder (a plain folder, no
link to a cache) and the specification's lock beside it,
`SIGNOFF_RECORD=1 make signoff NUM_CORES=8` ran once, whole, from 10:36
to 13:05 on 2026-12-23 (run `release_1_1c`, 2 h 29 min):

    SIGNOFF OPEN scs_chip (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
    ...
    8 passed, 1 failed

Release 1.1 is not signed off: the one open item of the sign-off command
is `routing:top_layer`, on its `tool:` row (see "Open items"). `rebuilt`
passed: the views that the run built equal the committed ones. Of the
nine steps of `make signoff`, eight passed and the final report failed on
its outline proposal (below). A first release run of 5a4b611
(`release_1_1b`) was cut off in its ECO stage when its machine was shut
down; `release_1_1c` ran on a new machine of the same kind. Its databases
are not those of `recovery_c` byte for byte (`6_final.odb` 77f8e9c0e613
against 38af5690b97b), but every figure of its sign-off, its views, its
power split and its scan simulations equal those of `recovery_c`.

Against release 1.0.1 (same workload, mode and corner):

| Target of release 1.1 | Release 1.0.1 | Release 1.1 | Verdict |
|---|---|---|---|
| Clock power (`clock_power_mw`), at most 9.0 mW | 14.28 mW | 6.81 mW | met |
| Power at the aligned close (`power_mw`, SRAM accesses counted), at most 58.0 mW | 64.23 mW | 56.55 mW | met |
| Worst hold, every mode and corner, at least +0.020 ns | +0.0223 ns | +0.0464 ns (`res_valid`, fast) | met |
| Worst setup, `func` and `bist`, slow corner, at least +0.200 ns | +0.221 ns | +0.523 ns | met |
| Power of the cells that fix hold, lower than 1.0.1 | 0.572 mW | 0.483 mW | met |
| Everything else in the target table | as in the table | see the table | met, but for the final report's outline proposal (below) |

The clock tree is sized to its loads: of its 944 tree buffers 47 stay
`sg13g2_buf_16`, where release 1.0.1 had 940 at 16x, and the tree is built
without dummy loads. The tree buffers' power fell from 12.25 to 5.71 mW.
The balance pass delays early clock branches with 1x buffers where it
used 2x buffers, and its 213 delay cells cost 0.346 mW against 0.437 mW
in release 1.0.1. The ECO's first round runs the resizer's power recovery
(866 cells a size down) and repairs setup at once to +0.22 ns; hold repair
aims at 0.05 ns, from the correlation of the ECO's readings with
sign-off's by endpoint group, and keeps setup at 0.22 ns. No SRAM access is
left to stop, so the RTL and `power.macro_mw` are unchanged.

Every target of release 1.1 was met at the third attempt (`recovery_a`,
`recovery_b`, `recovery_c`; see "From release 1.0.1 to release 1.1"). One
step of `make signoff` fails, as in the release run of attempt 2: the
final report (`make final-report`) sizes a core for 53% utilization from
the cell area, for comparison with the frozen outline, and fails where
that core would leave less than a channel under the macro columns:
175.7 um against 180 um, with 32,000 um2 less cell area than in release
1.0.1. The outline is frozen by the specification and kept; the layout's
utilization is 51.9%, inside 51% to 55%. This is listed as a miss, and the
check is kept as it is.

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

## From release 1.0.1 to release 1.1

The runs and changes below led from release 1.0.1 to release 1.1; each is
recorded in the run record "Power recovery".

* Run `split_1_0_1`, `make signoff` on a clean clone of c82af3d with an
  empty build folder, rebuilt release 1.0.1 (every database but the
  global-route one with the SHA-1 of `release_1_0_1`) and split its power by
  part (`make power-split`): 14.28 mW of clock power, 12.25 mW of it in 940
  tree buffers that were all `sg13g2_buf_16`, leaves with 36 fF of load
  included; 227 dummy loads (0.44 mW); cells that fix hold 0.572 mW, three
  quarters of it in 135 clock delay cells; every SRAM enabled for the
  accesses that the function asks and no more.
* The tree stage sizes every buffer of the register tree to its loads
  (`flow/tcl/clock_resize.tcl`), by depth and then by name, before the
  balance pass and before the SRAM taps are aimed, and builds the tree
  without dummy loads. Scratch runs of the tree stage (`exp0` to `exp2`)
  took the clock tree from 48,102 to 13,873 um2 and its estimated power
  from 14.65 to 7.18 mW, with typical clock slew 117 ps at register pins.
* The ECO steps a clock buffer one size up where its routed load sees more
  than the slew aim, and reads the parasitics again after a resize or a
  split; it runs the resizer's power recovery in its first round and
  repairs setup to 0.22 ns at once; hold repair aims at 0.05 ns, from the
  correlation of its readings with sign-off's by endpoint group (`make
  hold-correlation`: within 0.1 ps on one database, and up to 29 ps lost at
  SRAM inputs between the last round and the final layout), and keeps
  setup at 0.22 ns.
* Attempt 1 (`recovery_a`, 24d98d1, sign-off stopped by hand before DRC and
  LVS): clock power 7.74 mW, power 57.49 mW, but setup +0.149 ns, below the
  floor of +0.200 ns, through a hold delay cell with no setup margin, and
  cells that fix hold 0.660 mW.
* Attempt 2 (`recovery_b`): a first build was lost with its machine; the
  build of e90a649 from an empty folder failed the kit's density rule
  MFil.h in one window over the spine (Metal3 24.935% against 25%).
  `scripts/gds_finish.py` now adds 2 um Metal3 filler squares over the
  standard cells (c4dd883, 25.04% in that window). Its sign-off met the
  four goals of release 1.1 (clock power 6.97 mW, power 56.67 mW, hold
  +0.0394 ns, setup +0.309 ns); `rebuilt` and `record` failed, as they had
  to, on the views and figures of release 1.0.1. Its final report found 31
  clock gates "not taking scan_en": the power recovery had swapped a
  repair buffer of the `scan_en` tree for a delay gate, which the trace did
  not follow. It follows the kit's delay gates now, and `make
  probe-scan-enable` shows it failing on an inverted test pin (a3c2c22).
  Its views and pad order are committed (caf96b3).
* The first release run of 1.1, on a clean clone of a3c2c22 (`release_1_1`,
  03:28 to 05:57 on 2026-12-23), built the same databases as `recovery_b`
  and gave SIGNOFF FAIL: `rebuilt` failed on the order of the Liberty
  timing groups alone (same values; OpenROAD's `write_timing_model` orders
  them differently from one session to the next), and `routing` was open
  on its `tool:` row. `scripts/liberty_order.py` puts each pin's groups in
  one order (8c9dfe6). The release run of 083e3db, which holds the ordered
  views (`rerun_1_1`, 06:31 to 08:45), built the same databases again and
  gave SIGNOFF OPEN (29 passed, `routing` open on its `tool:` row; 8 of
  the 9 steps of `make signoff`, the final report failing on its outline
  proposal). Attempt 2 thus rebuilds from its commit, but its cells that
  fix hold cost 0.651 mW against 0.572 mW: 239 of its 257 balance delay
  cells were 2x buffers, 0.477 mW.
* Attempt 3 (`recovery_c`, a clean clone of 285718d, 06:40 to 08:57, beside
  `rerun_1_1`): the balance pass takes a 1x buffer as its short delay
  step, which the kit's Liberty gives nearly the delay of a 2x buffer at
  these loads for 58% of its internal energy. It put in 213 delay cells
  (0.346 mW) in place of 257 (0.532 mW); the hold repair cells rose from
  789 to 1,029 (0.128 mW), and the cells that fix hold cost 0.483 mW. Its
  sign-off met every target of release 1.1 (clock power 6.81 mW, power
  56.55 mW, hold +0.0464 ns, setup +0.523 ns) and failed `rebuilt`, as it
  had to, on the Liberty views of `recovery_b` in its checkout. Its views
  and pad order are committed (5a4b611). Commit 764ea7e after it changes
  one comment of the flow, and the release run of 764ea7e is release 1.1
  (above).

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
results of release 1.1 (run `release_1_1c`, `SIGNOFF_RECORD=1 make signoff
NUM_CORES=8` on a clean clone of 764ea7e with an empty build folder) and of
release 1.0.1 (run `release_1_0_1`, the same on e16eafd). Rows that name
another run say so; the last five rows are the power targets of release
1.1 (specification, section 13). The figures of release 1.0 are in the run
record "Release run of the closure changes" (runs/); they are the cached
database's.

| Target | Specification | Release 1.1 | Release 1.0.1 | Run (1.1) |
|---|---|---|---|---|
| Setup, `func` and `bist`, slow corner, 5% OCV | slack >= 0 at 8.51 ns | met, worst +0.523 ns (`u_acc4` `sum` to `best_value`) | met, worst +0.221 ns (`u_acc2` `sum` to `best_value`) | release_1_1c |
| Hold, every mode, all corners | slack >= 0 | met, worst +0.0464 ns at `res_valid` at the fast corner, after the 50 ps hold uncertainty; inside the core +0.0508 ns | met, worst +0.0223 ns at `res_d[1]` at the fast corner, after the 50 ps hold uncertainty; inside the core +0.056 ns | release_1_1c |
| Hold, `shift` | slack >= 0 | met, worst +0.0509 ns at the fast corner | met, worst +0.056 ns at the fast corner | release_1_1c |
| Setup, `shift` at 25 MHz | slack >= 0 | met, +2.79 ns | met, +2.79 ns | release_1_1c |
| Port skew, `func` (link registers) | <= 0.6 ns | 0.120 ns | 0.327 ns | release_1_1c |
| Port skew, `shift` (every port register on `clk`) | <= 1.2 ns | 0.507 ns | 0.613 ns | release_1_1c |
| Clock slew at register pins, typical | <= 150 ps | 128 ps | 129 ps | release_1_1c |
| Slew, capacitance and fanout | Liberty and SDC limits | no miss | no miss | release_1_1c |
| Signal layers | Metal1 to Metal5 | router's wires on Metal2 to Metal5; the 30 port connections on the bond pads are on TopMetal2 | router's wires on Metal2 to Metal5; the 30 port connections on the bond pads are on TopMetal2 | release_1_1c, `scripts/top_layer_check.py` |
| Power, aligned close, slow corner | recorded | 56.55 mW: 39.72 mW of core with the SRAM accesses counted (12.54 mW of it as `power.macro_mw`) and 16.83 mW in the pads; clock power 6.81 mW | 64.23 mW: 47.41 mW of core with the SRAM accesses counted (12.54 mW of it as `power.macro_mw`) and 16.83 mW in the pads; clock power 14.28 mW | release_1_1c |
| Static IR drop at the aligned-close power | <= 1.6% (2% at 1.25 times) | VDD 0.35% (3.73 mV), VSS 0.29% (3.09 mV); 0.43% and 0.36% at 1.25 times | VDD 0.41% (4.39 mV), VSS 0.34% (3.67 mV); a static drop scales with the current, so 0.51% and 0.42% at 1.25 times | release_1_1c |
| Electromigration | < 70% of the LEF DC limit at 1.25 times | pass: worst 32.2% (VDD Metal1 rail), SRAMs at their counted power | pass: worst 39.0% (VDD Metal1 rail), SRAMs at their counted power | release_1_1c, `scripts/em_check.py` |
| BIST power, four groups of three macros | below the aligned close | 44.80 mW with the SRAM accesses counted (30.10 mW as sign-off prices them), against 56.55 mW | 49.77 mW with the SRAM accesses counted (35.07 mW as sign-off prices them), against 64.23 mW | release_1_1c, `scripts/bist_power.sh` |
| Aligned-close deadline, last result after last subsum | <= 25,000 ns | 20,578 ns (L1), 10,579 ns (L5) | 20,578 ns (L1), 10,579 ns (L5) | bench `test=aligned_close`, `test=aligned_close_l5` |
| Closing latency, FIFO read to result queue | <= 20 cycles | 18 (L1), 16 (L5); RTL assertion holds in every bench run | 18 (L1), 16 (L5); RTL assertion holds in every bench run | bench, all runs |
| Access in the first cycle after each reset | refused in reset, taken after | refused up to the first `lnk_clk` edge, taken from the second, at every release | refused up to the first `lnk_clk` edge, taken from the second, at every release | bench `test=reset_*` |
| Size | about 30,000 cells | 29,554 cells (sign-off `size`) | 29,554 cells (sign-off `size`); 29,624 logic cells at the first synthesis | release_1_1c |
| Core utilization | 53% (51% to 55%) | 51.9% (575,949 um2 of cells and 1,669,226 um2 of macros) | 52.6% (607,900 um2 of cells and 1,669,226 um2 of macros) | release_1_1c, `make final-report` |
| Outline | 2,680 um x 2,933.28 um | applied; the final report's core for 53% would leave 175.7 um under the macro columns, against 180 um (listed miss) | applied | release_1_1c |
| DRC and LVS | clean | pass: the kit's main and density rules give no counted marker (the extra rule parts were left out, see below); LVS 27 of 27 | pass: the kit's main and density rules give no counted marker (the extra rule parts were left out, see below); LVS 27 of 27 | release_1_1c |
| Density with fill | the kit's rules | pass: Metal2 36.91%, every layer within its bounds; Metal3 25.09% in the window at (800, 1200) um, the thinnest of the 30 windows of 800 um at a 400 um step from the south-west corner, against 25% (`scripts/density_windows.py`) | pass: Metal2 36.88%, every layer within its bounds | release_1_1c, `scripts/density_check.sh` |
| Scan shift, eight chains | every bit through | pass untimed (in `make signoff`), and at the slow and fast corners (`make scan-sim` on the final database of `release_1_1c`); `res_d` settles at most 10.176 ns (slow) and 4.189 ns (fast) after `clk` | pass untimed (in `make signoff`), and at the slow and fast corners (`make scan-sim` on the final database of `rebuild_d`, byte for byte that of `release_1_0_1`); `res_d` settles at most 9.385 ns (slow) and 4.030 ns (fast) after `clk` | release_1_1c |
| Memory BIST on the final netlist | all twelve macros pass, a fault is reported on its macro | pass at the slow and fast corners; a stuck read bit of `u_acc2` flags `u_acc2` alone | pass at the slow and fast corners; a stuck read bit of `u_acc2` flags `u_acc2` alone | release_1_1c |
| Testbench coverage | 90% lines and branches | pass: 99.5% of lines, 99.1% of branches | pass: 99.5% of lines, 99.1% of branches | release_1_1c |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (one more equivalent), 19 of 20 control; the survivors are first stages of synchronizers | 28 of 30 (one more equivalent), 19 of 20 control; the survivors are first stages of synchronizers | release_1_1c |
| Netlist against RTL (`rtl`) | proved equal | pass: 3,722 of 3,728 registers' next states proved, the other 6 over 64 random runs of 20,000 cycles (`u_sign_gen` counters) | pass: 14,364 of 14,370 compare points proved, 6 over 20,000 random cycles (`u_sign_gen` counters) | release_1_1c |
| Clock power (`clock_power_mw`), release 1.1 | at most 9.0 mW | met, 6.81 mW | 14.28 mW | release_1_1c |
| Power at the aligned close (`power_mw`), release 1.1 | at most 58.0 mW | met, 56.55 mW | 64.23 mW | release_1_1c |
| Worst hold, release 1.1 | at least +0.020 ns | met, +0.0464 ns | +0.0223 ns | release_1_1c |
| Worst setup, `func` and `bist`, release 1.1 | at least +0.200 ns | met, +0.523 ns | +0.221 ns | release_1_1c |
| Power of the cells that fix hold, release 1.1 | recorded, lower than 1.0.1 | met, 0.483 mW (213 balance delay cells 0.346 mW, 2 link edge delay cells 0.002 mW, 1,029 hold repair cells 0.128 mW, 8 port hold cells 0.007 mW) | 0.572 mW | release_1_1c, `make power-split` |

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the
full RTL with every unit and all 12 macros at H = 6, frozen, the
self-checking testbench (twelve runs, the reset-release sweeps among them,
passing on the RTL and on the synthesized and final netlists), the
constraints of the three modes, and the flow from synthesis to a routed,
filled and sealed GDS on the frozen outline with the rebuilt clock
structure and a clock tree sized to its loads, a scripted ECO of three
extraction and repair rounds with power recovery and a fast-corner session
for the result port and a port pass on the extracted layout. Releases
1.0.1 and 1.1 rebuild from their own commits. Every timing, clock,
electrical, power, drop, DRC and LVS item of sign-off passes in the
release run of 1.1, `rebuilt` included, and so do the four goals of release
1.1 (clock power, power, hold, setup), its fifth target (the power of the
cells that fix hold) and the project's own checks of electromigration,
SRAM access power, BIST power, scan and BIST. The hand-off views, the pad
order and the power-integrity records are in place.

Open, each in `signoff/pending` or below:

* `routing:top_layer` is a limitation of the command (`tool:`), tried again
  in the release runs of 1.1 (`release_1_1`, `rerun_1_1`, `release_1_1c`,
  all with `signoff` 1.6d), as in that of 1.0.1 and with `--only routing`
  on the final database of `rebuild_d`, where the other five routing items
  pass. `scripts/top_layer_check.py` stands in.
* The final report fails on its outline proposal: a core sized for 53%
  utilization from the cell area of release 1.1 would leave 175.7 um under
  the macro columns, where a channel needs 180 um. The outline is frozen
  by the specification and kept; the layout's utilization is 51.9%,
  inside 51% to 55%. In the release run `make signoff` ended with
  eight of its nine steps passing and the final report failing.
* The kit's extra DRC rule parts were not run on the release database.
  The sign-off configuration leaves them out (`[decks] extra_rules = false`),
  as sign-off does at a release of over 10,000 cells. On `eco_closure` parts
  1, 2, 3 and 5 gave no marker after 30 to 60 minutes each; parts 0 and 4
  (part 4 holds the latch-up rules) had not ended after four hours on that
  GDS, and no result of them exists.

Weak points found on the way, not failing any check:

* The Metal3 density of one 800 um window over the spine is 25.09%
  (`scripts/density_windows.py` on the GDS of `release_1_1c`),
  against the 25% of MFil.h, with the filler squares of the GDS stage; the
  squares of that stage are in the GDS only, so the extracted parasitics
  do not see them (each stands at least 1 um from any Metal3 wire).
* The power recovery put a delay gate (`sg13g2_dlygate4sd3_1`) on the
  `scan_en` tree, where a buffer stood; `scan_en` is held by case analysis
  in the functional modes, and shift meets setup by +2.92 ns.
* The tree stage repairs hold in the flow's own mode, with `test_mode`
  free and both corners loaded, on placement estimates; cells it adds in
  `u_result_port`, `u_subsum_fifo` and `u_spi` have 0.33 to 5.0 ns of hold
  slack in sign-off's modes (record "Power recovery", section 1.4). Their
  power is about 0.02 mW; the cause was not changed.
* The clock pins of two clock gates see up to 275 ps of slew at the
  typical corner (258 ps at three in `recovery_b`, 355 ps in release
  1.0.1); sign-off's clock slew figure reads register pins (128 ps).
* The hold repair cells rose from 789 in attempt 2 to 1,029 in release 1.1
  (954 in release 1.0.1), most at SRAM inputs and on scan paths; the
  gated branches' arrivals changed with the 1x delay cells, but the cause
  was not traced path by path. They cost 0.128 mW, against 0.186 mW saved
  in the delay cells.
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
  corner. In release 1.0.1 it was +22.3 ps (`res_d[1]`), in release 1.1 it
  is +46.4 ps (`res_valid`), after the 50 ps hold uncertainty.
* The combiner's constant first-stage bits are asserted by the bench only when
  it is built with `STAGE1_CHECK` (86,016 checks in `aligned_close`, all met),
  because the sign-off `design` check allows no reference into the design from
  the bench.
* `spi_miso` and `irq` drive the assumed 10 pF from `sg13g2_IOPadOut4mA`, whose
  Liberty limit is 0.66 pF; its tables reach 10 pF, and the pins are listed
  under `[[timing.macro_pin]]`.
* Decap cells are not placed ahead of the plain fillers.
* The SRAM clock taps lead their registers by 0.51 to 1.12 ns at the slow
  corner in release 1.1 (0.57 to 1.08 ns in 1.0.1), where the plan asked for about 0.5 ns: each tap is aimed from its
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
power checks, of the power split and hold correlation scripts and of the
Liberty ordering, the check
of the stage keys (`scripts/key_check.sh`),
`signoff run signoff/scs_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
guard and floorplan check (`make ci-flow`), `signoff run --early` on the placed
database, and the scan shift simulation of the placed netlist. It ends with a
line `N passed, N failed`, and took 9 minutes on a clean clone of 764ea7e
with an empty HOME (11 passed, 0 failed), beside the first minutes of the
release run `release_1_1c`.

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
(`make final-report`). It ends with a line `N passed, N failed`.
From an empty build folder, in run `release_1_1c` at `NUM_CORES=8`,
`make signoff` took 2 h 29 min, 1 h 47 min of it to the views;
`release_1_1` took 2 h 29 min and `release_1_0_1` 2 h 9 min.
`SIGNOFF_RECORD=1 make signoff` also renews `runs/signoff.csv` from the
run.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make final`, `make eco-rounds`, `make eco`,
`make gds` (the flow stages), `make key-STAGE` (the key that a stage is run
or kept by), `make flow-print-NAME` (a flow variable as the stages see it),
`make groute-picture` and `make route-picture` (pictures for `runs/`),
`make scan-sim` and `make bist-sim` (netlist simulations at the slow and fast
corners), `make xcheck` (four-state reset check), `make probe-scan-enable`
(the final report's `scan_en` trace on a database with one clock gate's
test pin inverted, which it must report), `make clock-survey` and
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

The release run of 1.1 (`release_1_1c`) started from an empty build
folder and took 2 h 29 min at `NUM_CORES=8`, 1 h 47 min of it to the views;
that of 1.0.1 (`release_1_0_1`) took 2 h 9 min. For release 1.1 the build
of step 1 was run `recovery_c` (2 h 17 min, to the end of its sign-off),
and for 1.0.1 run `rebuild_d` (4 h 1 min to the views on another machine,
with other builds beside it for part of the time). Release 1.0 was not built so: its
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
committed views with the built ones (`[[rebuilt]]`). The committed Liberty
views are those of `recovery_c` (commit 5a4b611), with each pin's timing
groups put in order by `scripts/liberty_order.py`; the release run of
764ea7e built the same views, byte for byte, and passed `rebuilt`. The LEF
and SDC views are those of release 1.0.1, which every build of 1.1 wrote
again unchanged.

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
root with `sha256sum -c build/views/SHA256SUMS`. For release 1.1 they are
those of run `release_1_1c`:

    677ba7ce5da5e469f24192c78b63fc7a0ae09d0be1235de8008230677f7e8035  build/gds/scs_chip.gds
    44c6ed8e03282d8fd70e9b14c4d01d5f69d55a937c364b289b5de4ce458f2917  build/views/scs_chip_slow_1p08V_125C.spef
    3475bac7f86b70d3582a881588d30c8d71a0c8b44d4ce8fbc7bf6ab355bd6442  build/views/scs_chip_typ_1p20V_25C.spef
    6b806968cc3cc462b9c2ac40bb26990620676ce72ab34ae28da16f38e694e4c3  build/views/scs_chip_fast_1p32V_m40C.spef
    8bab78356bbce5cd0d05f1ec29849ba6d4687f7bb09e3b588b30ece5f59aaeda  build/views/scs_chip_slow_1p08V_125C.lib
    1617e02d3619b9704430ac9046ed8536abff3643a8e5dcad90a68efede2c8919  build/views/scs_chip_typ_1p20V_25C.lib
    55fc6595875077d969d78b53577a3868796289b5de2a76c51e6f99e00a8e9e87  build/views/scs_chip_fast_1p32V_m40C.lib
    2d172ef92f2c08181f1554d533abaa82f40a8e287e5fc3dc464bcd5735e7b3ef  build/views/scs_chip_func.sdc
    04adbc2785eed79bd30172227ba9b9b2e9881a1e58aaeecd4f302facb7939c4a  build/views/scs_chip_shift.sdc
    19a0e38b332795c7e1b9ffeb19d3278a0313a735b88125928bbcbb470c2deb56  build/views/scs_chip_bist.sdc
    a96e8b4645dbc64142e5fddef0378d4c79f8f0f62b7d1785dc1c14af46cf134f  build/views/scs_chip.lef
    590f70ae932d185b788a39280e1c1f0a9a4873795ff55a04538bdfe3a6ed56c4  build/views/scs_chip.v
    c20a7741f28873610cd1a7125d8031fc0b13cf1c0783cb17e30b020c71d05b65  build/views/scs_chip.pg.v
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
"Release 1.1", of the table's Release 1.1 column and of the hand-off
checksums come from run `release_1_1c`, `SIGNOFF_RECORD=1 make signoff
NUM_CORES=8` on a clean clone of commit 764ea7e with an empty build
folder; later commits change records only. The scan simulations at the corners and the power split were
run on the final database of `release_1_1c` after its sign-off. The table's
Release 1.0.1 column and "Release 1.0.1" come from run `release_1_0_1`
(commit e16eafd); "From release 1.0.1 to release 1.1" from runs
`split_1_0_1` (c82af3d), `exp0` to `exp2`, `recovery_a` (24d98d1),
`recovery_b` (e90a649 and c4dd883), `release_1_1` (a3c2c22), `rerun_1_1`
(083e3db) and `recovery_c` (285718d). Those of "From release 1.0 to release 1.0.1" come from
`rebuild_a` (commit f3d1b6a) and its sign-off timing group, from
`rebuild_c` (commit 3e478a9), `rebuild_d` (ec2d397) and `rebuild_e`
(ec2d397); those of release 1.0 from runs `eco_release` and `rebuild_1_0`;
the synthesis count from c1adbde.
